Release run r23: release 2.0, the low-power base
================================================

Run r23 is the release run of release 2.0: one `make signoff` from a fresh clone of commit 5ccf821 with an empty build folder, with 8 threads (THREADS and FLOW_CORES at 8), on the machine's installed tools. It builds and signs off both levels on one build: the base, suining_tpi, with the low-power clock trees (doc/plan.rst, section Clock trees), and metal revision 1, suining_tpi_eco1, whose ECO runs on the base's final database of the same build. Commit 5ccf821 adds to the tree of trial t13 (commit 22a5f6d) only the revision's route of the nets that cross its spare outputs (runs/eco1_t14.rst), the bound of nets_rerouted and the parallel tail of `make signoff`; nothing that builds the base changed.

.. code-block:: text

   git clone <project> r23; cd r23; git checkout 5ccf821; ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run started at 00:42:41 UTC on 2026-12-24 and ended at 03:32:49 (2 hours 50 minutes; r22 took 5 hours 18 minutes). With --record each sign-off run wrote its level's figures to runs/signoff.csv, which is committed with this record. `make signoff` exited 2, since the views of both levels failed their OpenSTA comparison (below); every other part exited 0. `signoff run --release` ran on each level on the same build once its record stood, beside the run's later steps.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS suining_tpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS suining_tpi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: views exited 2
   signoff: views_eco1 exited 2

Every part's status: signoff 0, own_checks 0, own_checks_bad 0, views 2, signoff_eco1 0, own_checks_eco1 0, own_checks_bad_eco1 0, views_eco1 2, layer_xor 0.

Layout of the base
------------------

Synthesis ended at 00:43:18, placement at 00:47:03, the tree step at 00:53:29, global route at 01:00:20 (no overflow), the detailed route at 01:33:50 (51 minutes after the start), and the ECO stage's final database at 02:25:51 (1 hour 43 minutes after the start; r22: 3 hours 7 minutes). The ECO stage ran its first round (hold and repair, 20 minutes with its detailed route), a second round of 20 minutes, a third round with no pin at 90% of a limit and the clock round with no register clock pin to move. The tree step printed the same 56 report lines as trial t13's, and the base's GDS has the same shapes as t13's on every layer (flow/layer_xor.py with every layer held: "PASS no base layer or held layer ... differs"; the files differ only in their time stamps), so t13's figures, its extra-rules DRC (runs/drc_extra_t13.rst) and its power table hold for r23.

Revision 1
----------

`make eco1-synth` synthesized the patched copy by 02:31:04, and `make eco1` wrote the eco1 database at 02:36:39 and its GDS at 02:40:06 (11 minutes for the ECO). As in trial t14, the ECO chose the same nine spares of groups c04r08 and c03r09 (eco/rev1_spares.txt), found 11 signal nets across five of the used outputs and routed them with the 24 of the mapping (35 nets, 67,679 held as special wires with 1,024,092 shapes). The router of the held copy ended with t14's two spacing violations (the clock net's non-default spacing and a held line end, runs/eco1_t14.rst), and sign-off's routing check of the spliced database found none. Every touched net has t14's routed length and timing on the revision's own extraction, line for line: setup +0.035 ns at slow and hold +0.110 ns at fast, the touched nets +0.316 ns setup (net4784) and +0.222 ns hold (mem_addr[6]) or more. The revision's GDS has the same shapes as t14's on every layer.

The layer XOR of `make signoff` (03:01 to 03:04):

.. code-block:: text

   layer xor: PASS no base layer or held layer (Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2) differs

Sign-off of the base
--------------------

`signoff run signoff/suining_tpi.toml -j 8 --record` ran from 02:40 to 03:01 (21 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  slack        42 of 42 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  routing      6 of 6 items passed, 394 s
   PASS  power        6 of 6 items passed, 639 s
   PASS  lvs          12 of 12 items passed, 897 s
   PASS  drc          3 of 3 items passed, 999 s
   PASS  ir           2 of 2 items passed, 1055 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_traffic_start_ns=4.6541e+05 bench_clocks_per_record=4 bench_traffic_end_ns=5.3683e+05 synth_cells=51773 die_area_um2=4.1359e+06 core_area_um2=4.0361e+06 cell_area_um2=1.2252e+06 wire_length_um=4.4256e+06 power_mw=63.983 period_ns=8.333 setup_slack_ns=0.03313 hold_slack_ns=0.10101 timed_endpoints=53864 exceptions=18 excepted_endpoints=354 max_delays_ns=8.333
   SIGNOFF PASS suining_tpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other groups (design, size, structure, coverage, crossings, placement, parasitics, electrical, corners, antenna, grid, constrained, exceptions, sdc, macros, rtl, gatesim, mutants) passed as well. The lock group compares tb/ with the locked bench, which passed unchanged. The goals are power_mw at most 78.0 mW and clock_skew_ns at most 0.55 ns with the limits' own. The drc group notes that the kit's extra rules were not run (over 10,000 cells); they ran on the same shapes in t13 (runs/drc_extra_t13.rst).

Figures (report.json): power 63.983 mW (internal 47.444, switching 16.521, leakage 0.018; clock 30.352, sequential 19.237, combinational 6.238, macro 8.156), setup +0.033130 ns (func slow; typical +2.097426, fast +3.075912 ns; shift +14.226451 ns or more), hold +0.101009 ns (shift fast; func slow +0.141674, typical +0.167582, fast +0.111867 ns), clock skew 0.454457 ns, clock slew 110.182 ps, port skew 0.262 ns, IR drop 0.35% (4.14 mV), cell area 1,225,221 um2, 69,619 placed cells, 8,860 registers, 53,864 timed endpoints, 354 excepted, wire 4,425,601 um, 0 router and 0 DRC violations, lines and branches 100%, mutants 90%.

Own checks, views and their bad inputs of the base ran from 03:01 beside the revision's sign-off:

.. code-block:: text

   clock_report: FAIL (pending: sram_clock_lead)
   hold_report: PASS
   scan_trace: PASS
   sram_paths: PASS
   spare_report: PASS
   floorplan: PASS
   scan_sim: PASS
   scan_sim_bad: PASS
   xsim: PASS
   xsim_gates: PASS
   own checks: 0 of 10 failed, 1 failed on the pending list only

The clock report gives clk_smp skew 0.476 ns (func slow), insertion 2.847 ns (shift slow), clk_sys 0.063 ns and pclk 0.013 ns of skew, SRAM clock slew 24.2 to 42.8 ps at typical (met), and SRAM leads of 0.121 to 0.292 ns at slow, seven pins under 0.2 ns (pending, signoff/pending). The hold buffers are 1,728 cells, 2.37% (macro pins 0.41, sample port 0.44, scan chains 1.18, crossings 0.01, other 0.33). own-checks-bad passed 5 of 5: each broken copy of the database was failed by its check.

Sign-off of revision 1
----------------------

`signoff run signoff/suining_tpi_eco1.toml -j 8 --record` ran from 03:01 to 03:22 (21 minutes), after the base's run, so that the two --record writes did not overlap:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 213 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  lvs          12 of 12 items passed, 786 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS suining_tpi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 34 (bound 35). Setup +0.034720 ns (func slow), hold +0.100986 ns (shift fast), 63.985 mW, clock skew 0.454 ns, clock slew 110.18 ps, wire 4,427,594 um, cell area as the base. Its own checks passed 0 of 10 failed with the same pending SRAM lead, the spare report with the nine used spares listed, the four-state simulations with the revision's ID 0x5450_4912, and own-checks-bad of the revision passed 6 of 6, the sixth a copy on which a used spare is left out of the list ("spare_c04r08_mux2_0 is connected and not listed").

Views: failed
-------------

Both levels' views were written and passed their structural check ("views check: PASS"), and both failed the OpenSTA comparison of flat timing on the views against sign-off in func at slow:

.. code-block:: text

     mode   corner check   sign-off ns   views ns  diff ps            path
     func   slow   setup      0.033130   0.033267     0.14  judged    u_regs.pipe_mem_req[0]$_DFF_PN0_/Q to u_pipe_0.u_clock_gate.u_cell_clone_389/GATE
     func   slow   hold       0.141674   0.165836    24.16  judged    smp_valid to u_ingress/word_valid$_DFF_PN0_/D
   views sta: FAIL hold in func at slow: views 0.165836 ns, sign-off 0.141674 ns

The views' SDC gave the clock pins no driving cell, while sign-off drives each from an sg13g2_buf_8; the views' clocks therefore reach the registers 23 ps earlier (clk_smp 2.494 against 2.517 ns at slow, the offset that doc/integration.rst has noted since r17). A port budgeted from the mean arrival moves with it, but the sample port counts from the clk_smp pin itself, so its hold reads 24 ps better in the views. On release 1.4 the worst hold in func at slow was not a sample-port path, and the comparison passed within 2 ps; on the low-power base the later sample registers (review row C3) make smp_valid's path the worst, and the comparison caught the difference. The fix, on the main line after this release, keeps sign-off's driving cell on the clock pins in the views' SDC and measures its arrivals with it, while the timing models are still written without it; on r23's database it gives 0.00 ps in both judged figures (trial t15, runs/views_t15.rst). The views of r23 are those of the release, and this difference stands in them: their SDC reads the sample port's hold 24 ps better than sign-off.

Release runs
------------

`signoff run signoff/suining_tpi.toml --release --out build/signoff_release -j 3` ran from 03:06 to 03:55 (49 minutes), once the base's record stood, and `signoff run signoff/suining_tpi_eco1.toml --release --out build/signoff_release_eco1 -j 4` from 03:23 to 04:04 (41 minutes), each in the release run's checkout against the record that r23 had written, beside the run's later steps:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS suining_tpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       13 of 13 items passed, 281 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS suining_tpi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each report has release true, verdict PASS and an empty not-run list. After the run, `git status` in the release run's checkout showed runs/signoff.csv changed and nothing else; that file is committed with this record.

Before and after
----------------

Release 1.4's figures are r22's (and t4's, equal to them; runs/power_t4.rst), release 2.0's are r23's. Power is on the bench workload at typical by the sign-off command; clock power by part, wire and cell counts from `make clock-power` on each database (flow/power_table.py).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r22)
     - release 2.0 (r23)
   * - power
     - 86.635 mW
     - 63.983 mW
   * - internal, switching, leakage
     - 65.494, 21.121, 0.020 mW
     - 47.444, 16.521, 0.018 mW
   * - clock, sequential, combinational, macro
     - 52.849, 19.389, 6.241, 8.155 mW
     - 30.352, 19.237, 6.238, 8.156 mW
   * - clk_smp tree cells: trunk, leaf, delay, dummy, SRAM chain, gate clones
     - 11.07, 30.07, 0, 3.32, 0.35, 6.88 mW
     - 11.59, 9.77, 2.07, 0, 0.44, 5.33 mW
   * - clk_smp tree cells
     - 305 trunk and 1,213 leaf sg13g2_buf_16, 787 dummy loads, 24 sg13g2_buf_4 in SRAM chains, 2,968 gate clones
     - 391 trunk sg13g2_buf_16, 1,016 sg13g2_buf_4 and 14 sg13g2_buf_16 leaves, 93 sg13g2_buf_16 delay stages, 35 sg13g2_buf_8 in SRAM chains, 2,245 gate clones
   * - clock wire, every tree
     - 262.0 mm, 41.9 pF at typical
     - 257.0 mm, 41.1 pF at typical
   * - clk_smp skew, sign-off / own report
     - 0.598 / 0.600 ns
     - 0.454 / 0.476 ns
   * - insertion, worst tree
     - 2.790 ns
     - 2.847 ns
   * - clock slew at register pins, typical
     - 107.85 ps
     - 110.18 ps
   * - clock slew at SRAM pins, typical
     - 33.5 to 155.1 ps (r21)
     - 24.2 to 42.8 ps
   * - SRAM clock lead at slow
     - 0.061 to 0.408 ns (r21)
     - 0.121 to 0.292 ns
   * - hold buffers
     - 2,036 cells, 2.63% (r21)
     - 1,728 cells, 2.37%
   * - setup, worst of modes and corners
     - +0.088 ns func slow
     - +0.033 ns func slow
   * - hold, worst of modes and corners
     - +0.109 ns func fast
     - +0.101 ns shift fast
   * - cell area
     - 1.298 mm2
     - 1.225 mm2
   * - IR drop
     - 0.43%
     - 0.35%
   * - revision 1: nets rerouted, setup, hold
     - 24, +0.087 ns, +0.109 ns
     - 35 routed (34 by the frozen check), +0.035 ns, +0.101 ns
   * - `make signoff`, 8 threads
     - 5 hours 18 minutes
     - 2 hours 50 minutes (base to its ECO database 1 hour 43 minutes)

`make clock-power` on r23's database (excerpt of its output):

.. code-block:: text

   total 63.983 mW (internal 47.444, switching 16.521, leakage 0.0183)

   CLOCK CELLS BY PART, mW
     clock     part         cells  internal  switching    total
     clk_smp   entry            2     0.012      0.038    0.050
     clk_smp   trunk          391     6.858      4.731   11.589
     clk_smp   leaf          1030     4.742      5.027    9.769
     clk_smp   delay           93     1.616      0.456    2.072
     clk_smp   SRAM chain      35     0.307      0.135    0.443
     clk_smp   gate            18     0.033      0.001    0.034
     clk_smp   gate clone    2245     4.607      0.723    5.331
     clk_sys   entry            2     0.010      0.014    0.024
     clk_sys   trunk            5     0.075      0.142    0.217
     clk_sys   leaf            32     0.458      0.133    0.591
     pclk      entry            2     0.005      0.004    0.009
     pclk      trunk            5     0.037      0.033    0.070
     pclk      leaf            16     0.116      0.037    0.153
     scan_clk  entry            1     0.002      0.001    0.003
     scan_clk  scan leg        30     0.055      0.017    0.072
     all                                                 30.426

   CLOCK WIRE, um and fF (gated: behind a clock gate)
     clk_smp   free         179806 um      28863 fF
     clk_smp   gated         65617 um      10613 fF
     clk_sys   free           6589 um       1020 fF
     pclk      free           2858 um        393 fF
     scan_clk  free           2093 um        224 fF

The clock parts add up to 30.43 mW, 0.07 mW over the tool's clock group, since the table counts the clock muxes as entry cells, as in t4.

Open
----

- The views' comparison failed on both levels (above); fixed after the release (runs/views_t15.rst).
- Setup margin on the clock gates' enable paths: +0.033 ns against release 1.4's +0.088 ns (doc/design_review.rst, C5). The ECO stage's setup repair, which keeps a margin of 0.05 ns, worked on this endpoint for 303 iterations (10 cells resized, 2 buffers inserted) and ended with it as its worst endpoint at a WNS of 0.054 ns in its own table, on its estimate; sizing did not recover it, and 0.033 ns remained once extracted; the launch register's clock, 0.12 ns behind the clones' clock pins, does.
- The SRAM clock lead: seven pins under 0.2 ns at slow, pending in signoff/pending.
- Every clk_smp trunk buffer is an sg13g2_buf_16 (11.6 mW): the tree builder took the largest buffer of its list for the whole trunk.
