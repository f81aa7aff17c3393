Clock-tree and global-route trials on the r6 placement (runs r7 to r10)
=====================================================================

These runs took the placement of run r6 (RTL of commit 6905373, flow of commit d02de4d) through scan stitching, the clock trees with setup and hold repair, and global route, with 8 threads (r10 with 6). Clock figures are from flow/clock_report.tcl with placement parasitics, one corner a session, late arrival of the rising edge at every sink of the tree, the gate and macro clock pins included.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock gates
     - clk_smp at slow (min / mean / max)
     - skew slow / typ / fast
     - setup / hold after repair
     - hold buffers
   * - r7
     - each gate cloned to groups of at most eight sinks
     - 790
     - 2.13 / 2.85 / 3.21 ns
     - 1.09 / 0.76 / 0.56 ns
     - +0.011 / +0.050 ns
     - 831
   * - r8
     - trees on the mux outputs only, mux fixed at the pin (off its sites, rejected by legalization in the first try)
     - 790
     - 2.13 / 2.60 / 3.71 ns
     - 1.59 at slow
     - +0.007 / +0.050 ns
     - 1,268
   * - r9
     - as r8, the mux on sites, gate groups within 60 um
     - 1,609
     - 2.16 / 2.62 / 3.04 ns
     - 0.88 / 0.81 / 0.76 ns
     - +0.000 / +0.050 ns
     - 1,238
   * - r10
     - as r9 with 150 um between tree buffers instead of 300
     - 1,609
     - 2.78 / 3.27 / 3.65 ns
     - 0.87 at slow
     - -0.000 / +0.050 ns
     - 1,459

In r7 each gate copy still had a tree of its own, two buffer levels below the gate, and the gate's clock pin led its flops by up to 0.86 ns. The clock path to a late flop also showed that repair_design had moved the clk_smp mux from the pin to the middle of the die, so 0.85 ns passed between the pin and the mux output.

From r8 on, trees are built on the mux outputs and scan_clk only, so a gate drives its flops itself and leads them by about 0.27 ns. In r8 a few groups of eight spanned several hundred microns and their gates drove 0.26 pF at 1.6 ns of slew, which set the 3.71 ns maximum; r9 splits every group wider than 60 um. The tree builder still places its root buffer at the middle of the sinks, so the mux drives about 800 um of wire to it, and the H-tree below spreads the gate pins over 0.55 ns at the slow corner. r9 meets the insertion target at the typical and fast corners and misses it at slow by 0.04 ns; its skew misses at every corner. r10 made the tree deeper and slower without narrowing the spread, and was dropped.

clk_sys and pclk meet both targets at every corner in all four runs (r9 slow: 0.06 / 1.27 ns and 0.02 / 0.98 ns).

Global route
------------

Global route used 0.3 on Metal2 and Metal3 and 0.15 on Metal4 and Metal5 (flow/grt.tcl), and 50 congestion iterations. On the r6 placement alone, 30 iterations at 0.3 on every layer ended at 361 overflow and at 0.15 on Metal4 and Metal5 at 9.

On the trees of r7 and r9 it did not converge. On r9 the overflow went 232, 204, 520, 363 at iterations 10, 20, 30 and 40, every unit of it at the mouth of the u_hist_4 and u_cal channel and over those two macros. That channel held 342 cells of pipe 1 (bisection and correction) besides the macros' tie cells, so nets of logic that has nothing to do with the macros left the channel through its west mouth. Both runs were stopped.

The next run (r11) puts a placement blockage over every channel except a 20 um band along each macro's pin edge, which keeps the ties, the macros' own registers and their clock buffers, and moves the rest of the logic west of the column.

Gate-clone clustering on the r13 placement (trial t13c)
-------------------------------------------------------

Run r13 missed the clk_smp skew (1.187 ns at slow, extracted). The tree step's log showed the cause: the tree builder takes the gate clones for macro sinks, and with no limit of our own it clustered them in fours within a diameter of 1,569 um (CTS-0029, CTS-0204), so that clkbuf_leaf_560_smp_clock drove four gate pins spread over 1,685 um and 732 leaf buffers drove four gate pins each. Trial t13c took the placement of r13 (3_place.odb, flow commit 48cad66) through the tree step again with 4 threads and `-macro_clustering_size 8 -macro_clustering_max_diameter 50` added to CTS_ARGS, which gave 722 gate clusters. Both columns are from flow/clock_report.tcl on the tree database with placement estimates (`make clock-report FLOW_STAGE=4_cts`), mode func. r13's own estimate at the tree (1.134 ns) lay within 0.06 ns of its extracted figure at slow.

.. list-table::
   :header-rows: 1

   * - clk_smp, func
     - r13 at the tree (min / mean / max, ns)
     - t13c at the tree (min / mean / max, ns)
   * - ungated flops, slow
     - 2.220 / 2.459 / 2.621
     - 2.219 / 2.457 / 2.617
   * - gate clock pins, slow
     - 2.480 / 2.568 / 3.075
     - 2.369 / 2.575 / 2.754
   * - gated flops, slow
     - 2.620 / 2.761 / 3.354
     - 2.542 / 2.770 / 2.962
   * - SRAM pins, slow
     - 2.332 / 2.386 / 2.426
     - 2.344 / 2.379 / 2.416
   * - skew, slow / typical / fast
     - 1.134 / 0.960 / 0.902
     - 0.743 / 0.599 / 0.522
   * - insertion, slow, func / shift
     - 3.354 / 3.465
     - 2.962 / 3.073

The tail of the gated flops is gone, and every class now spreads by about 0.4 ns at slow. The skew left is the sum of that spread and of the order of the classes: the gate pins arrive about 0.1 ns after the ungated flops instead of a gate delay ahead of them, so the gated flops end 0.3 ns after the ungated ones. With the SRAM chains also sized on this tree, the chains now start from tree nets near the macros (one to five buffers) instead of the root net. The change went into flow/config.mk for the release run; it is the third attempt at the clk_smp skew target after r11 (gate groups) and r13 (gate groups of four within 30 um).

In the release run r14 (runs/release_r14.rst) the same tree step, on a placement of the same inputs, gave on the extracted layout a clk_smp skew of 0.581 ns at func slow, the worst of both modes and every corner, and an insertion of 2.612 ns in shift at slow: both targets are met. The classes at func slow: ungated flops 1.908 to 2.271 ns, gate clock pins 1.971 to 2.297 ns, gated flops 2.132 to 2.490 ns, SRAM pins 1.954 to 2.180 ns.
