Release run r25: release 3.0, the new layout
============================================

Run r25 is the release run of release 3.0: one `make signoff` from a fresh clone of commit e7d48c3 with an empty build folder, with 8 threads (THREADS and FLOW_CORES at 8), on the machine's installed tools. Commit e7d48c3 builds what release run r24 built (commit 55e286e: the RTL with revision 1's counter rule, ID revision 2, the register bridge's answer kept through rst_smp_n and the discard count's two-sample rule; the released outline held by flow/config.mk; one level in `make signoff`), and adds the ECO stage's skew round (flow/eco_clock_skew.tcl, commit 7653fa6) and the SRAM clock slew bad input that takes the longest macro clock net (commit df40ced). The commits after it up to e7d48c3 change records and documents only.

.. code-block:: text

   git clone <project> r25; cd r25; git checkout e7d48c3; ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   signoff run signoff/suining_tpi.toml --release --out build/signoff_release -j 6

The run started at 20:10:35 UTC on 2026-12-24 and ended at 22:51:22 (2 hours 41 minutes; r24 took 2 hours 34 minutes without the skew round). `make signoff` exited 0: sign-off, own checks, their bad inputs and the views each exited 0. With --record sign-off wrote its figures to runs/signoff.csv, which is committed with this record. `signoff run --release` ran on the same build from 22:43:49 to 23:14:54 (31 minutes with 6 threads), beside the run's own checks and views.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS suining_tpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS suining_tpi: 30 passed; not applicable: frozen, rebuilt, levels, faults      (with --release)

Every group passed: lock, design, size, structure, bench (18 of 18), coverage, crossings (11 of 11), equiv, placement, parasitics, electrical (19 of 19), slack (42 of 42), corners, antenna, grid, clocks (16 of 16), constrained, exceptions, sdc (25 of 25), routing (0 router violations), macros, rtl, lvs (12 of 12), drc (main rules clean), power, gatesim (24 of 24), mutants (27 of 30 caught, 90%, and 17 of 20 control mutants, 85%; the survivors are the ones listed in doc/verification.rst, section Mutants, with their claim checkers; the control mutant of slot_high_minus_two survived in r25's sign-off run and was set aside by the tool in r24 and in r25's --release run, which therefore counted 18 of 20), ir and goals (5 of 5: clk_smp skew 0.461 ns against 0.55 ns, both die-area bounds, power and throughput).

Layout
------

Synthesis ended at 20:11:26, the floorplan at 20:12:16 (the released outline, die 1660.32 x 2491.02 um), placement at 20:17:04, the tree step at 20:24:16, global route at 20:29:25 (no overflow), and the detailed route at 21:01:23 with 0 violations. The ECO stage ran from 21:05 to 22:15:

- first round: extracted setup -0.243 ns and hold -0.034 ns at slow on the flow's SDC before repair; 15 macro pins and 34 drivers buffered, 967 hold cells added and 6 cells resized, port hold clean in both modes, detailed route of 2,063 touched nets and two antenna rounds;
- second round: 6 pins at 90% of a limit (1 macro pin and 5 drivers buffered), setup +0.001 ns and hold +0.062 ns on the flow's SDC, 12 nets routed again;
- third round and clock round: nothing to buffer, no register clock pin to move;
- skew round: 8,676 clk_smp sinks from 2.369 to 3.031 ns against a window of 0.50 ns; seven gate clock pins moved (six of pipe 1, one of pipe 0) past clock_leaf_delay_0_45, clkbuf_leaf_489, clkbuf_leaf_473 and clkbuf_leaf_391, the window delay clock_leaf_delay_0_45 and the leaf buffer clkbuf_leaf_473 removed with no load left, 0 late sinks left, 6 nets routed again (detailed route 323 s). The final database and GDS were written at 22:14.

Every moved pin, removed buffer and timing line of the skew round is the one of trial t18 (runs/eco_skew_t18.rst), and r25's GDS has the same shapes as t18's on every layer:

.. code-block:: text

   layer xor: PASS no base layer or held layer (Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2) differs

so the kit's extra DRC rules, run on t18's GDS, hold for r25 (runs/drc_extra_t18.rst: 862 rules, no marker). The picture runs/route_r25.png is drawn from r25's final database.

Figures
-------

From report.json: power 63.212 mW (internal 46.974, switching 16.220, leakage 0.018; clock 29.539, sequential 19.361, combinational 6.158, macro 8.155), setup +0.001382 ns (func slow, u_pipe_1.u_correct/capture_position[1] to offset_diff[13]; typical +2.324, fast +3.194 ns; shift +14.971 ns or more), hold +0.093091 ns (func fast; func slow +0.255, typical +0.155 ns; shift fast +0.094 ns), clock skew 0.461 ns, clock latency 2.598 ns (scan_clk, shift, slow, mean arrival), clock slew 110.41 ps, port skew 0.322 ns, IR drop 0.27% (3.20 mV), cell area 1,225,683 um2, 69,716 placed cells, 51,846 cells from synthesis, 8,876 registers, 53,922 timed endpoints, 362 excepted, wire 4,319,478 um.

Own checks
----------

.. code-block:: text

     tree     corner  sinks      min     mean      max     skew  gates aside  within 0.55 / 3.0 ns
     clk_smp  slow    10951    2.370    2.670    2.853    0.484        0.484  yes
     clk_sys  slow      118    1.146    1.178    1.218    0.072        0.072  yes
     pclk     slow       89    0.882    0.886    0.891    0.008        0.008  yes

     tree        skew at          insertion at           latest sink
     clk_smp    0.484 func slow       2.874 shift slow   u_pipe_1.u_correct/capture_coeff\[142\]$_DFFE_PN0P_/CLK

   own checks: 0 of 10 failed, 1 failed on the pending list only

The clock report met skew and insertion and failed only the SRAM clock lead, which is pending (signoff/pending): thirteen pins lead by 0.137 ns (u_hist_1) to 0.196 ns (u_cal) at slow against 0.2 to 0.4 ns, u_hist_0 by 0.272 and 0.273 ns. SRAM clock slew reached 47.2 ps at typical (u_hist_0's A_CLK). The other nine passed: hold buffers 1,814 cells, 2.49% (macro pins 0.42, sample port 0.44, scan chains 1.25, crossings 0.01, other 0.37), scan trace, SRAM paths, spare report, floorplan, scan shift (8 of 8) and the four-state simulations of the RTL and of the netlist (12 of 12 each).

own-checks-bad passed 5 of 5: a sink behind six delay cells (clock report), u_hist_0's clock driver made a delay cell (244.0 ps at typical), hold buffers at the macro pins (10.87%), a macro register moved 1,008 um away, and a removed spare group with a spare output driving a net.

The views passed their check and their comparison with sign-off, within 2 ps in func at slow:

.. code-block:: text

     func   slow   setup      0.001382   0.001382     0.00  judged    u_pipe_1.u_correct/capture_position[1]$_DFFE_PN0P_/Q to u_pipe_1.u_correct/offset_diff[13]$_DFFE_PN0P_/D
     func   slow   hold       0.254539   0.254539     0.00  judged    smp_valid to u_ingress/word_valid$_DFF_PN0_/D
   views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r23)
     - r24 (not a release)
     - release 3.0 (r25)
   * - setup, worst of modes and corners
     - +0.033 ns func slow
     - +0.001 ns func slow
     - +0.001 ns func slow
   * - hold, worst of modes and corners
     - +0.101 ns shift fast
     - +0.093 ns func fast
     - +0.093 ns func fast
   * - power
     - 63.983 mW, clock 30.352 mW
     - 63.291 mW, clock 29.617 mW
     - 63.212 mW, clock 29.539 mW
   * - clk_smp skew, sign-off / own report
     - 0.454 / 0.476 ns
     - 0.630 / 0.661 ns (missed)
     - 0.461 / 0.484 ns
   * - insertion, worst tree
     - 2.847 ns
     - 3.051 ns (missed)
     - 2.874 ns
   * - SRAM clock lead at slow
     - 0.121 to 0.292 ns (pending)
     - 0.137 to 0.274 ns (pending)
     - 0.137 to 0.273 ns (pending)
   * - hold buffers
     - 2.37%
     - 2.49%
     - 2.49%
   * - cell area, IR drop
     - 1.225 mm2, 0.35%
     - 1.226 mm2, 0.29%
     - 1.226 mm2, 0.27%
   * - `make signoff`, 8 threads
     - 2 hours 50 minutes, two levels
     - 2 hours 34 minutes, one level
     - 2 hours 41 minutes, one level with the skew round

Clock power
-----------

`make clock-power FLOW_STAGE=6_final REPORT_VARIANT=eco FLOW_CORES=4` ran on r25's build after the run (1 minute 17 seconds), with sign-off's activity and typical extraction: 63.212 mW in all, as sign-off, and 29.613 mW in the clock cells. The parts of the clk_smp tree:

.. code-block:: text

     clock     part         cells  internal  switching    total
     clk_smp   trunk          370     6.489      4.428   10.917
     clk_smp   leaf          1048     5.096      5.214   10.311
     clk_smp   delay           60     1.043      0.321    1.365
     clk_smp   SRAM chain      35     0.308      0.155    0.463
     clk_smp   gate clone    2257     4.631      0.724    5.356

The clk_smp flops take 17.625 mW of internal power (8,661 flops) and the SRAM clock pins 8.135 mW. Every trunk buffer of clk_smp is an sg13g2_buf_16 (370), and its leaves are 1,013 sg13g2_buf_4 and 35 sg13g2_buf_16.

Not run in r25: the kit's extra DRC rules (run on t18's GDS, the same shapes, runs/drc_extra_t18.rst).
