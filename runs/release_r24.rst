Release run r24: the new layout, not a release
==============================================

Run r24 is the release run of the new layout: one `make signoff` from a fresh clone of commit 55e286e with an empty build folder, with 8 threads (THREADS and FLOW_CORES at 8), on the machine's installed tools. Commit 55e286e changes the RTL (revision 1's counter rule and ID revision 2, the register bridge's answer kept through rst_smp_n, the discard count passed on only when two samples agree; doc/design_review.rst B1 and B2), holds the released outline in flow/config.mk (B3), and carries one level in `make signoff`. The constraints, floorplan, pin, macro, spare, grid and tree scripts are release 2.0's.

.. code-block:: text

   git clone <project> r24; cd r24; git checkout 55e286e; ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run started at 15:29:09 UTC on 2026-12-24 and ended at 18:02:50 (2 hours 34 minutes). `make signoff` exited 2. Sign-off failed on one goal, the clk_smp skew, and the own clock report failed on the same skew and on the insertion delay, so r24 is not a release and nothing was tagged.

Verdicts
--------

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL suining_tpi (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff exited 1
   signoff: own_checks exited 2
   signoff: own_checks_bad exited 2

The failed goal is ``clock_skew_ns``: 0.63001 ns against at most 0.55 ns. Every other group passed: lock, design, size, structure, bench (18 of 18), coverage, crossings (11 of 11, with the new reasons of the answer fields and the discard count), equiv, antenna, placement, parasitics, electrical, slack (42 of 42), corners, grid, routing (0 router violations), clocks, constrained, exceptions, sdc, power, macros, drc (main rules clean), ir, rtl, gatesim (24 of 24), lvs (12 of 12) and mutants (90% and 90%). The goals on the die area, new in the limits, passed: 4,135,890 um2 within 4,135,800 to 4,136,000 um2.

Layout
------

Synthesis took 48 s, global placement 2 min 14 s, the tree step 7 min 55 s, global route 5 min 34 s (no overflow) and the detailed route 33 min 49 s, which ended with 0 violations at 16:23:35. The floorplan kept the released outline:

.. code-block:: text

   Floorplan: 52407 standard cells of 969432 um2 after scan, 10 macros of 1129831 um2
   Floorplan: core 1640.16 x 2460.78 um, die 1660.32 x 2491.02 um, utilization 52.0%
   Floorplan: DIE_AREA = 0 0 1660.32 2491.02

The ECO stage ended at 17:20:59 after two rounds and a third and a clock round with nothing to do. Before it, setup on the extracted layout was -0.514 ns at slow (u_bridge.access_addr[9] to answer_rdata[28], behind an sg13g2_o21ai_1 that drove 0.199 pF at 2.9 ns of slew); its repair took setup to +0.001 ns and hold to +0.062 ns on the flow's SDC, with 967 hold cells, most of them on the shift-mode scan paths.

Figures
-------

From report.json: power 63.291 mW (internal 46.997, switching 16.276, leakage 0.018; clock 29.617, sequential 19.361, combinational 6.158, macro 8.155), setup +0.001381 ns (func slow; typical +2.324, fast +3.194 ns; shift +14.971 ns or more), hold +0.093043 ns (func fast; func slow +0.255, typical +0.159 ns; shift fast +0.094 ns), clock skew 0.630 ns, clock slew 110.41 ps, port skew 0.323 ns (scan_clk in shift; clk_smp 0.316 ns in func), IR drop 0.29% (3.49 mV), cell area 1,225,743 um2, 69,718 placed cells, 51,846 cells from synthesis, 8,876 registers, 53,922 timed endpoints, 362 excepted, wire 4,321,197 um.

Own checks
----------

.. code-block:: text

   clock_report: FAIL clock_tree_skew clk_smp 0.661 ns at func slow (u_ingress/threshold\[8\]$_DFF_PN0_/CLK to u_pipe_1.access_wdata\[44\]$_DFFE_PN0P_/CLK), also over at shift slow against 0.55 ns; clock_tree_insertion clk_smp 3.051 ns at shift slow (u_pipe_1.access_wdata\[44\]$_DFFE_PN0P_/CLK), also over at func slow against 3.0 ns (pending: sram_clock_lead)
   own checks: 1 of 10 failed, 0 failed on the pending list only

The other nine passed: hold buffers 1,814 cells, 2.49% (macro pins 0.42, sample port 0.44, scan chains 1.25, crossings 0.01, other 0.37), scan trace, SRAM paths, spare report, floorplan, scan shift (8 of 8) and the four-state simulations of the RTL and of the netlist (12 of 12 each, ID 0x5450_4922). SRAM clock slew reached 47.2 ps at typical, and the SRAM clock lead was 0.137 to 0.274 ns at slow, with 13 pins under 0.2 ns (pending).

own-checks-bad passed 4 of 5. The fifth broken copy did not break: it puts a delay cell in place of the buffer that drives u_pipe_1.u_phase_0's clock pin, whose net was long in r21, and on this layout the net is 12.7 um long and the pin's slew rose only to 59.6 ps, under the 150 ps that the check must catch. The check itself was right. The bad input now takes the SRAM clock net with the longest routed wire (u_hist_0's, 192.4 um on r24's layout), and on r24's database its two pins read 244.0 and 243.9 ps at typical and the check fails naming them.

The views passed their check and their comparison with sign-off within 2 ps in func at slow, the first release run with sign-off's clock drive in the views' SDC (review row C7).

Cause of the skew
-----------------

The sink classes at func slow:

.. code-block:: text

     tree     class            count      min     mean      max   spread
     clk_smp  ungated flop      2341    2.369    2.617    2.838    0.469
     clk_smp  gate clock pin    2275    2.400    2.520    2.849    0.449
     clk_smp  gated flop        6320    2.567    2.744    3.031    0.464
     clk_smp  SRAM pin            15    2.436    2.533    2.573    0.137

Thirteen registers, behind six gate clones of pipe 1 and one of pipe 0, arrive more than 0.5 ns after the earliest sink. The latest path runs through clkbuf_7_47__f_smp_clock, a last-level trunk buffer whose net carries 0.381 pF after extraction, and then through clock_leaf_delay_0_45, one of the window delays that flow/cts.tcl puts on leaves that are early on placement estimates:

.. code-block:: text

     3    0.381    0.136    0.186    2.440 ^ clkbuf_7_47__f_smp_clock/X (sg13g2_buf_16)
     3    0.305    0.115    0.207    2.647 ^ clock_leaf_delay_0_45/X (sg13g2_buf_16)
     1    0.003    0.049    0.384    3.031 ^ u_pipe_1.u_clock_gate.u_cell_clone_750/GCLK (sg13g2_slgcp_1)

The other late registers sit behind leaf buffers on the same trunk net (clkbuf_leaf_473, 0.407 ns with its wire) and behind clkbuf_leaf_391 in pipe 0 (2.870 ns). The tree step is release 2.0's; the new netlist moved the placement, and this branch came out longer than any in r23, where the same scripts gave 0.454 ns. The fix is a scripted ECO round on the routed database, flow/eco_clock_skew.tcl, tried on r24's database in trial t18 (runs/eco_skew_t18.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r23)
     - r24
   * - setup, worst of modes and corners
     - +0.033 ns func slow
     - +0.001 ns func slow
   * - hold, worst of modes and corners
     - +0.101 ns shift fast
     - +0.093 ns func fast
   * - power
     - 63.983 mW, clock 30.352 mW
     - 63.291 mW, clock 29.617 mW
   * - clk_smp skew, sign-off / own report
     - 0.454 / 0.476 ns
     - 0.630 / 0.661 ns (missed)
   * - insertion, worst tree
     - 2.847 ns
     - 3.051 ns (missed)
   * - SRAM clock lead at slow
     - 0.121 to 0.292 ns
     - 0.137 to 0.274 ns (pending)
   * - hold buffers
     - 2.37%
     - 2.49%
   * - cell area, IR drop
     - 1.225 mm2, 0.35%
     - 1.226 mm2, 0.29%
   * - die
     - 1660.32 x 2491.02 um, sized from the cell area
     - 1660.32 x 2491.02 um, held by flow/config.mk
   * - `make signoff`, 8 threads
     - 2 hours 50 minutes, two levels
     - 2 hours 34 minutes, one level

Not run: `signoff --release` (the run failed), the kit's extra DRC rules, and the clock power table.
