Runs
====

Releases
--------

Each release is a tag on the commit that its release run built from a fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - version
     - commit
     - run
     - verdicts
     - what it added
   * - 1.0 (v1.0)
     - c3465fa
     - r14
     - SIGNOFF FAIL suining_tpi, 28 passed, electrical failed (one capacitance pin that the ECO detailed route had lengthened), sdc open
     - the first layout to GDS with its ECO stage, own checks and views
   * - 1.1 (v1.1)
     - c4856f1
     - r17
     - SIGNOFF OPEN suining_tpi, 29 passed, sdc open (the limits gave the scan ports no budget in func mode)
     - the ECO stage buffers every pin at 90% of its slew or capacitance limit; views written and checked by make signoff
   * - 1.2 (v1.2)
     - 3b0bd89
     - r18
     - SIGNOFF PASS suining_tpi, 30 passed
     - the limits' func-mode budgets of the scan ports
   * - 1.3 (v1.3)
     - 550d940
     - r21
     - SIGNOFF PASS suining_tpi, 29 passed (30 with --release)
     - 144 spare-cell groups, the wire model fitted to extraction, the ECO stage's clock round (r20, commit cca1607, had failed on the clock slew at two registers)
   * - 1.4 (v1.4)
     - 5b47b06
     - r22
     - SIGNOFF PASS suining_tpi, 29 passed, and SIGNOFF PASS suining_tpi_eco1, 30 passed (30 and 31 with --release)
     - metal revision 1 (the counters' clear and the ID) on release 1.3's layout, in seven masks
   * - 2.0 (v2.0)
     - 5ccf821
     - r23
     - SIGNOFF PASS suining_tpi, 29 passed, and SIGNOFF PASS suining_tpi_eco1, 30 passed (30 and 31 with --release); `make signoff` exited 2 on the views' comparison of both levels (24 ps of hold at the sample port, fixed after the tag, t15)
     - the low-power base: clock trees rebuilt for power (63.983 mW for 86.635, clock 30.352 mW for 52.849) and a clk_smp skew margin (0.454 ns for 0.598), SRAM clock slew 42.8 ps at most; revision 1 carried onto it with the nets across its spare outputs routed again
   * - 3.0 (v3.0)
     - e7d48c3
     - r25
     - SIGNOFF PASS suining_tpi, 29 passed (30 with --release); `make signoff` exited 0
     - a new layout on release 2.0's floorplan: RTL with revision 1's counter rule and ID revision 2 (0x5450_4922), the register bridge's answer kept through rst_smp_n, the discard count's two-sample rule, the outline held by flow/config.mk, and the ECO stage's skew round (clk_smp skew 0.461 ns; r24, without it, 0.630 ns); one level, revision 1's metal fix no longer built

Run table
---------

One line for each run of the flow on the real RTL. Timing at placement uses ideal clocks, the slow corner for setup and the fast one for hold, with 5% OCV and 3% setup uncertainty (constraints/flow.sdc). Overflow up to r6 is from a quick global route of the placed database (five congestion iterations). Runs r11 and r13 reached GDS, and their figures after the tree come from the sign-off run on the extracted layout.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (clk_smp / clk_sys / pclk)
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - r1
     - placement
     - -0.393 / +0.022 / +8.10 ns
     - -1.97 ns
     - -0.293 ns
     - not run
     - not run
     - 1.011 mm2
     - trial_placement.rst
   * - r2
     - placement
     - -0.029 / +0.042 / +8.09 ns
     - -0.079 ns
     - -0.293 ns
     - 4,322
     - not run
     - 1.011 mm2
     - trial_placement.rst
   * - r3
     - placement
     - -0.052 / +0.016 / +7.48 ns
     - -0.169 ns
     - -0.291 ns
     - 431
     - not run
     - 1.013 mm2
     - trial_placement.rst
   * - r5
     - placement
     - -0.070 / +0.001 / +8.49 ns
     - -0.288 ns
     - -0.291 ns
     - 571
     - not run
     - 1.013 mm2
     - trial_placement.rst
   * - r6
     - placement
     - -0.004 / -0.003 / +8.10 ns
     - -0.019 ns
     - -0.296 ns
     - not run
     - not run
     - 1.023 mm2
     - trial_placement.rst
   * - r7 to r10
     - tree, global route (stopped)
     - r9: +0.000 ns after the tree's repair
     - r9: 0.00 ns
     - +0.050 ns
     - 204 to 520, not converging
     - not run
     - not recorded
     - tree_trials.rst
   * - r11
     - GDS and sign-off
     - extracted: -0.439 ns func slow (clk_smp), clk_sys and pclk met
     - -3.78 ns
     - -0.471 ns slow, -0.094 ns fast
     - 0 (global route), 0 router violations
     - see signoff_r11.rst
     - 1.176 mm2
     - signoff_r11.rst
   * - a65, b30
     - first detailed-routing pass on the r11 tree
     - not timed
     - not timed
     - not timed
     - 0 and 0
     - 14,287 and 28,544 after the first pass
     - as r11
     - grt_trial.rst
   * - r12
     - global route, stopped
     - union of both modes, estimated: +0.03 ns after the tree's repair
     - 0.00 ns
     - +0.05 ns (with the 0.05 ns margin)
     - 3,542 after ten extra iterations, not converging
     - not run
     - not recorded
     - closure_r12.rst
   * - r13
     - GDS and sign-off
     - extracted: -0.399 ns func slow (clk_smp, 131 endpoints), clk_sys and pclk met, shift met
     - -12.08 ns
     - -0.182 ns func slow, -0.134 ns shift slow, -0.025 ns func fast
     - 0 (global route, Metal3 at 0.4), 0 router violations
     - main rules clean
     - 1.243 mm2
     - signoff_r13.rst
   * - t13c
     - tree, on the r13 placement
     - not timed (clock trial: clk_smp skew 0.743 / 0.599 / 0.522 ns slow / typical / fast on placement estimates, r13 1.134 ns at slow)
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - tree_trials.rst
   * - r13e
     - ECO stage on r13, GDS and sign-off
     - extracted: +0.014 ns func slow, every mode and corner met
     - 0.00 ns
     - +0.103 ns func slow, -0.016 ns shift fast (2 APB inputs), every other mode and corner met
     - 0 router violations, 0 antenna nets
     - main rules clean
     - 1.260 mm2
     - eco_r13.rst
   * - r14
     - release run from a fresh clone: GDS, ECO stage, sign-off, own checks, views
     - extracted: +0.097 ns func slow (recovery +0.071 ns), every mode and corner met
     - 0.00 ns
     - +0.087 ns func fast, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets
     - main rules clean
     - 1.262 mm2
     - release_r14.rst
   * - r14m
     - a further ECO round alone on r14's eco layout, no sign-off
     - extracted (the round's own figures): +0.093 ns at slow
     - 0.00 ns
     - +0.039 ns at slow (r14: +0.087 ns at fast)
     - 0 router violations, 0 antenna nets
     - not run
     - not recorded
     - eco_r15.rst
   * - r15
     - ECO stage of 557207b (limit share, three rounds) on r14's layout, sign-off, own checks, views
     - extracted: +0.095 ns func slow (recovery +0.089 ns), every mode and corner met
     - 0.00 ns
     - +0.085 ns func fast, every mode and corner met
     - 0 router violations, 0 antenna nets
     - main rules clean
     - 1.263 mm2
     - eco_r15.rst
   * - r16
     - release run from a fresh clone of 25adca3, ended in its detailed route when the machine's processes were stopped
     - not reached
     - not reached
     - not reached
     - 0 (global route)
     - not run
     - not recorded
     - release_r17.rst
   * - r17
     - release run from a fresh clone of c4856f1: GDS, ECO stage (three rounds), sign-off, own checks, views; the same databases as r14's layout and r15's ECO stage
     - extracted: +0.095 ns func slow (recovery +0.089 ns), every mode and corner met
     - 0.00 ns
     - +0.085 ns func fast, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets
     - main rules clean; extra rules clean on the same GDS (r15)
     - 1.263 mm2
     - release_r17.rst
   * - r18
     - release run from a fresh clone of 3b0bd89 (limits with func-mode scan port budgets): GDS, ECO stage, sign-off (SIGNOFF PASS), own checks, views; --release run on the same build, SIGNOFF PASS
     - extracted: setup slack figure +0.089039 ns (r17's), every mode and corner met
     - 0.00 ns
     - +0.084652 ns (r17's), every mode and corner met
     - 0 router violations, 0 antenna nets
     - main rules clean
     - 1.263 mm2
     - release_r18.rst
   * - s1, s2
     - trials of the spare-cell groups, floorplan to global route at four threads
     - s1: +0.01 ns at placement; s2: -0.02 ns at placement, 0.00 ns after the tree
     - s2: 0.00 ns after the tree
     - +0.05 ns after the tree (estimate)
     - s1: 97; s2: 2 (between u_hist_3 and u_hist_2, at the channel's mouth)
     - not run
     - not recorded
     - spare_trials.rst
   * - r19
     - fresh clone of cca1607, stopped in its tree stage after 11 minutes so that the release run could carry --record
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not recorded
     - release_r20.rst
   * - r20
     - release run of release 1.3 from a fresh clone of cca1607 (144 spare groups): GDS, ECO stage (three rounds), sign-off SIGNOFF FAIL on clock slew at two register pins (161.8 ps at typical against 150 ps), own checks, views; not a release
     - extracted: +0.010 ns func slow (routed base -0.814 ns), every mode and corner met
     - 0.00 ns
     - +0.117 ns func fast, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets
     - main rules clean
     - 1.295 mm2
     - release_r20.rst
   * - s3
     - trial beside r20: the same commit with the fitted wire model (flow/set_rc.tcl), to the ECO stage's end at four threads, then sign-off
     - extracted: routed base -0.391 ns, +0.088 ns after the ECO stage (own extraction)
     - 0.00 ns
     - +0.109 ns (own extraction)
     - 0 (global route), 0 router violations
     - main rules clean; sign-off: 29 groups passed, record failed on the area and excepted endpoints that the spares move (no --record)
     - 1.298 mm2
     - spare_trials.rst
   * - t1
     - trial on a copy of r20's build: the two register clock pins over the slew limit moved to the nearest leaf buffer's net, one ECO route round, sign-off
     - extracted: +0.010 ns func slow (r20's)
     - 0.00 ns
     - +0.117 ns func fast (r20's)
     - 0 router violations, 0 antenna nets
     - main rules clean; sign-off: 29 groups passed, clocks among them (115.1 ps), record failed on the area and excepted endpoints that the spares move (no --record)
     - 1.295 mm2
     - spare_trials.rst
   * - r21
     - release run of release 1.3 (commit 550d940, fresh clone, 8 threads, --record): GDS, ECO stage (two rounds, then a round and the clock round with nothing to do), sign-off, own checks, views
     - extracted: +0.088 ns func slow (routed base -0.391 ns, as s3), every mode and corner met
     - 0.00 ns
     - +0.109 ns func fast, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets
     - main rules clean; SIGNOFF PASS, 29 groups passed, record written (runs/signoff.csv)
     - 1.298 mm2
     - release_r21.rst
   * - t2
     - trial on a copy of s3's build: a functionally neutral metal-only fix with one group's inverters and flop (flow/spare_fix.tcl), routed with no repair, fill change or diode, then sign-off
     - extracted: +0.087 ns (own), +0.086574 ns func slow in sign-off
     - 0.00 ns
     - +0.109 ns (own), +0.10872 ns func fast in sign-off
     - 0 router violations, 0 antenna nets; all 427,588 instances unchanged, no base layer changed (layer XOR)
     - main rules clean; sign-off: 29 groups passed, equivalence, LVS and clocks (107.85 ps) among them, record failed on the area and excepted endpoints that the spares move (no --record); the spare report fails on the used spares, as planned
     - 1.298 mm2
     - spare_trials.rst
   * - t3
     - metal revision 1 on a copy of r21's build: nine spares of two groups rewired (flow/eco1.py), 24 nets routed on Metal2 and Metal3 with every other net held, GDS, sign-off of suining_tpi_eco1 with --record
     - extracted: +0.087 ns (own), +0.086821 ns func slow in sign-off; changed paths +0.617 ns or more
     - 0.00 ns
     - +0.109 ns (own), +0.108719 ns func fast in sign-off; changed paths +0.399 ns or more
     - 0 router violations, 0 antenna nets; no cell added, removed, resized or moved, 24 nets rerouted, no base layer changed (layer XOR), Metal1 to Metal4 and Via1 to Via3 changed
     - main rules clean; SIGNOFF PASS suining_tpi_eco1, 30 passed, record written; the first sign-off before its fixes failed frozen, equiv and routing
     - 1.298 mm2
     - eco1_t3.rst
   * - r22
     - release run of release 1.4 (commit 5b47b06, fresh clone, 8 threads, --record): the base to GDS with its ECO stage, revision 1's ECO on the base's database, sign-off, own checks and views of both levels
     - extracted: +0.088 ns func slow (base, as r21), +0.087 ns (revision 1, as t3), every mode and corner met
     - 0.00 ns
     - +0.109 ns func fast, both levels, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets; revision 1: no cell added, removed, resized or moved, 24 nets rerouted, no base layer changed (layer XOR), Metal1 to Metal4 and Via1 to Via3 changed
     - main rules clean; SIGNOFF PASS suining_tpi (29 passed) and suining_tpi_eco1 (30 passed), records written unchanged; with --release 30 and 31 passed
     - 1.298 mm2
     - release_r22.rst
   * - t4
     - rebuild of release 1.4's base (commit 3f9cddd, fresh clone, 8 threads) to the ECO stage, then sign-off's power, IR, clocks and slack checks, and the clock power table
     - extracted: +0.088 ns func slow, as r22
     - 0.00 ns
     - +0.109 ns func fast, as r22
     - as r22
     - power 86.635 mW (clock 52.849 mW), IR 0.43%, clock skew 0.598 ns, as r22; other checks not run
     - 1.298 mm2
     - power_t4.rst
   * - t5 to t12
     - the tree step on t4's placement with the low-power tree's parts one by one (t12 stopped in its detailed route)
     - t11 at the tree: 0.00 ns (placement estimates)
     - 0.00 ns
     - +0.05 ns (repair margin)
     - not run
     - not run; clk_smp skew at the tree 0.511 ns (t4) to 0.399 ns (t11), power at the tree 85.2 to 62.4 mW
     - not measured
     - tree_trials_t5.rst
   * - t13
     - the low-power base (commit 22a5f6d) from t4's placement to the ECO stage, sign-off and own checks; revision 1's ECO on it
     - extracted: +0.033 ns func slow, every mode and corner met
     - 0.00 ns
     - +0.101 ns shift fast, every mode and corner met
     - 0 router violations, 0 antenna nets; revision 1: 7 router violations, 3 shorts
     - base: main rules clean, LVS clean, 29 passed, record failed (power 63.983 mW, cell area and endpoints past release 1.4's record); clock skew 0.454 ns; revision 1 failed LVS (3 shorts)
     - 1.225 mm2
     - trial_t13.rst
   * - t14
     - revision 1's ECO of commit 5ccf821 on t13's build, with the nets that cross the used spare outputs routed again; sign-off of suining_tpi_eco1
     - extracted: +0.035 ns func slow, every mode and corner met; touched nets +0.316 ns or more
     - 0.00 ns
     - +0.101 ns shift fast, every mode and corner met; touched nets +0.222 ns or more
     - router of the held copy: 2 spacing violations (clock non-default spacing, held line end), sign-off routing 0; no cell added, removed, resized or moved, 35 nets routed again (34 by the frozen check), no base or held layer changed (layer XOR)
     - main rules clean, LVS clean; 30 passed, record failed (release 1.4's figures)
     - 1.225 mm2
     - eco1_t14.rst
   * - r23
     - release run of release 2.0 (commit 5ccf821, fresh clone, 8 threads, --record): the low-power base to GDS with its ECO stage, revision 1's ECO on it, sign-off, own checks and views of both levels; the same shapes as t13 and t14
     - extracted: +0.033 ns func slow (base), +0.035 ns (revision 1), every mode and corner met
     - 0.00 ns
     - +0.101 ns shift fast, both levels, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets; revision 1: no cell added, removed, resized or moved, 35 nets routed again (34 by the frozen check), no base or held layer changed (layer XOR)
     - main rules clean (extra rules clean on the same shapes, t13); SIGNOFF PASS suining_tpi (29 passed) and suining_tpi_eco1 (30 passed), records written; power 63.983 mW, clock skew 0.454 ns; views' comparison failed on both levels (24 ps, clock pins without driving cell)
     - 1.225 mm2
     - release_r23.rst
   * - t15
     - the views of r23's base written again with sign-off's clock drive in their SDC (the main line after release 2.0), views check, comparison and their bad inputs
     - views: +0.033130 ns func slow, as sign-off
     - not applicable
     - views: +0.141674 ns func slow, as sign-off
     - not applicable
     - views check and comparison passed (0.00 ps in both judged figures); both bad inputs failed as intended
     - as r23
     - views_t15.rst
   * - r24
     - release run of the new layout (commit 55e286e, fresh clone, 8 threads, --record): RTL with revision 1's counters, ID revision 2, the bridge's answer through rst_smp_n and the discard count's two-sample rule, outline held by flow/config.mk; one level to GDS with its ECO stage, sign-off, own checks and views
     - extracted: +0.001 ns func slow (u_pipe_1.u_correct/offset_diff[13]), every mode and corner met
     - 0.00 ns
     - +0.093 ns func fast, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets
     - main rules clean, LVS clean; SIGNOFF FAIL, goals: clk_smp skew 0.630 ns against 0.55 ns; own clock report missed skew (0.661 ns) and insertion (3.051 ns); own-checks-bad 4 of 5 (the SRAM slew bad input did not break); views passed within 2 ps; not a release
     - 1.226 mm2
     - release_r24.rst
   * - t16
     - skew round on a copy of r24's build, pins moved only past window delays
     - as r24
     - not applicable
     - as r24
     - not applicable
     - 3 gate clock pins moved, 10 late registers left; own report 0.661 ns
     - as r24
     - eco_skew_t18.rst
   * - t17
     - skew round on a copy of r24's build, pins moved past leaf buffers and window delays, no fanout guard
     - +0.001 ns (flow's SDC)
     - not applicable
     - +0.093 ns fast (flow's SDC)
     - not applicable
     - 7 gate clock pins moved; own report 0.486 ns; one trunk net at 9 loads, over the fanout limit
     - as r24
     - eco_skew_t18.rst
   * - t18
     - skew round (flow/eco_clock_skew.tcl, commit 7653fa6) on a copy of r24's build, with emptied buffers removed and the fanout guard; sign-off, own checks, their bad inputs and views
     - extracted: +0.001 ns func slow, every mode and corner met
     - 0.00 ns
     - +0.093 ns func fast, every mode and corner met
     - 0 router violations, 0 antenna nets
     - main rules clean, LVS clean; 29 passed, every goal met (clk_smp skew 0.461 ns, power 63.212 mW), record failed (release 2.0's figures); own checks 0 of 10 failed (lead pending), own-checks-bad 5 of 5, views passed; the kit's extra DRC rules on its GDS clean (862 rules, drc_extra_t18.rst)
     - 1.226 mm2
     - eco_skew_t18.rst
   * - r25
     - release run of release 3.0 (commit e7d48c3, fresh clone, 8 threads, --record): r24's build with the ECO stage's skew round; one level to GDS, sign-off, own checks and views, then signoff --release on the same build; the same shapes as t18 on every layer
     - extracted: +0.001 ns func slow (u_pipe_1.u_correct/offset_diff[13]), every mode and corner met
     - 0.00 ns
     - +0.093 ns func fast, every mode and corner met
     - 0 (global route), 0 router violations, 0 antenna nets
     - main rules clean (extra rules clean on the same shapes, t18), LVS clean; SIGNOFF PASS suining_tpi (29 passed), record written; SIGNOFF PASS with --release (30 passed, record 18 of 18); clk_smp skew 0.461 ns, power 63.212 mW; own checks 0 of 10 failed (lead pending), own-checks-bad 5 of 5, views passed within 2 ps
     - 1.226 mm2
     - release_r25.rst

The trial runs past placement (c1 to c3 for the clock trees, g1 to g3 for global route) are on the placement of r5 and have their own record, cts_trial.rst. The best of them, c3, reached setup -0.156 ns (TNS -0.67 ns) and hold +0.050 ns after the tree, with hold buffers at 1.88% of the cell area, and a quick global route of it overflowed 916 times.

Run r4 repeated r3 on the same inputs after a change of settings that does not reach the netlist, and gave the same figures to the picosecond. Hold is not repaired before the clock tree, so the hold figures are those of ideal clocks.
