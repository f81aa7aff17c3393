Release run r20 (release 1.3)
=============================

Run r20 is the release run of release 1.3, the first layout with spare cells: one `make signoff` from a fresh clone of commit cca1607 with an empty build folder, with 8 threads (THREADS and FLOW_CORES at 8), on the machine's installed tools. Commit cca1607 adds to release 1.2 (3b0bd89, run r18) the spare-cell groups of doc/plan.rst (section Spare cells) with the mouth keep-out that trial s2 called for, the spare report among the own checks, and the spare cells in the picture, the hold, scan and floorplan checks. Nothing in the RTL, the constraints or the limits changed.

.. code-block:: text

   git clone <project> r20; cd r20; git checkout cca1607; ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

SIGNOFF_FLAGS=--record makes the sign-off command write the run's figures to runs/signoff.csv, since the spares move the cell area and power past the 2% that the record check allows against release 1.2's record (doc/design_review.rst, P9). The file that r20 wrote is committed after the run. A first clone of the same commit, r19, started at 18:02 UTC without that flag and was stopped in its tree stage at 18:13 so that r20 could carry it; r19 decided nothing.

The run started at 18:13:37 UTC on 2026-12-22. A trial, s3, ran beside it at four threads from 18:04 (runs/spare_trials.rst).

Layout
------

- 144 spare groups (20 in the channels, 117 from the lattice, 7 added for reach), 2,304 cells of 35,794 um2; no row site farther than 117.2 um from a group centre.
- Placement -0.04 / -0.05 ns (worst setup / TNS, estimate at slow); after the tree -0.00 / -0.00 ns, hold +0.05 ns, 1,073 hold buffers.
- Global route: overflow 0, wire length 5.85 m; its repair took worst setup from -0.459 to +0.006 ns (estimate).
- Detailed route with two antenna repair rounds (33 violations, then 2, then none).
- Routed base on sign-off's extraction rules, slow: setup -0.814 ns (TNS -31.98 ns), hold -0.126 ns (TNS -3.13 ns); 22 slew and 21 capacitance pins over their limits.
- ECO stage round 1: 23 macro pins and 79 drivers buffered, 755 hold cells added, 6 resized, 1,747 nets rerouted (detailed route 961 s, antenna rounds 1,044 and 835 s); after it, on its own extraction: setup +0.010 / +2.318 / +2.988 ns and hold +0.132 / +0.143 / +0.118 ns at slow / typical / fast, with one slew and two capacitance pins at 90% of their limit or more.
- Round 2 buffered those and rerouted (detailed route 770 s, one antenna round of 854 s): setup +0.010 ns, hold +0.117 ns at fast, no pin over its limit. Round 3 found two pins still at 90% of a limit or more, buffered one macro pin and one driver, added no hold cell and rerouted 4 nets.

The ECO stage's final database was written at 22:33, 4 hours 20 minutes after the start (r18: 1 hour 43 minutes), of which the ECO stage took 2 hours 19 minutes in three rounds, with s3 running beside it at four threads. The sign-off run took 37 minutes and ended at 23:11.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  bench        18 of 18 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    10 of 10 items passed, 155 s
   PASS  placement    3 of 3 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  antenna      1 of 1 items passed, 319 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  slack        42 of 42 items passed, 330 s
   PASS  corners      12 of 12 items passed, 332 s
   PASS  grid         7 of 7 items passed, 531 s
   PASS  constrained  19 of 19 items passed, 857 s
   FAIL  clocks       14 of 16 items passed, 857 s
   PASS  exceptions   3 of 3 items passed, 858 s
   PASS  sdc          25 of 25 items passed, 859 s
   PASS  power        6 of 6 items passed, 960 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1525 s
   PASS  lvs          12 of 12 items passed, 1661 s
   PASS  rtl          6 of 6 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  macros       15 of 15 items passed, 1910 s
   PASS  gatesim      24 of 24 items passed, 1987 s
   PASS  mutants      2 of 2 items passed, 2208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL suining_tpi (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The two failed items of clocks:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 161.81 ps (at most 150), u_history.read_data[121]$_DFF_P_/CLK; 2 of 8850 pins over
   fail slew/shift/typ_1p20V_25C: 161.81 ps (at most 150), u_history.read_data[121]$_DFF_P_/CLK; 2 of 8850 pins over

r20 is therefore not a release: release 1.3 is not made, and release 1.2 (r18) stays the signed-off layout. Every other group passed, among them slack (42 of 42), electrical, routing, antenna, drc (main rules), lvs, ir, power, placement, equiv, crossings, structure and gatesim, with the spares in the layout and no entry for them in the sign-off configuration. With --record, the record group wrote its 16 figures instead of comparing them; that file is not committed, since it comes from a run that is not signed off.

Figures of the report: setup slack +0.009977 ns (func slow; typical +2.335, fast +2.964 ns; shift +14.58 ns or more), hold slack +0.117118 ns (func fast; shift +0.135 ns or more), clock slew 161.8 ps, port skew 0.367 ns, 86.705 mW, IR drop 0.34%, cell area 1,295,280 um2 (r18: 1,262,744 um2, +2.6%), utilisation 60.09%, 71,547 placed cells, wire length 4.49 m, 8,860 registers, 55,322 timed endpoints, 0 router and 0 DRC violations.

Cause of the clock slew
-----------------------

Both pins over the limit are SRAM read registers in the pin-edge band of the channel between u_hist_3 and u_hist_2, read on r20's final database with the sign-off run's typical extraction (a session of the typical corner alone):

.. code-block:: text

   pin                                      slew ps  net                               driver at (um)
   u_history.read_data[121]$_DFF_P_/CLK      161.8   clknet_7_59__leaf_smp_clock_regs  (899, 1111)
   u_history.read_data[89]$_DFF_P_/CLK       159.4   clknet_7_62__leaf_smp_clock_regs  (751, 1168)

Each register hangs directly on a net of the tree's last level, whose buffer stands west of the macro column (its west edge is at x 964 um) while its loads, three or four leaf buffers and the register, lie 550 to 870 um east of it, at x 1515 to 1637 um. read_data[121]'s net carries 0.18 pF of wire. The tree database (4_cts.odb) already has that structure, so the tree builder and its legalization made it, not the ECO stage, which keeps clock nets out of repair. On the same database 27 registers hang on such a net more than 150 um (Manhattan) from its buffer, 6 of them more than 500 um; only these two reach 150 ps. Whether the spares made the band's free sites scarcer than in r17, so that the buffer was legalized that far, was not traced: r17's database is lost. Two clock gate copies on clknet_7_47__leaf_smp_clock stand at 151.6 and 152.2 ps at typical as well; sign-off's slew item counts only the 8,850 register pins. The same probe over the SRAM clock pins found one more: u_pipe_0.u_phase_1/u_macro/A_CLK at 162.8 ps at typical, driven by the last buffer of its own SRAM clock chain at (903, 2174) um, west of the macro column. Sign-off does not judge SRAM clock pins against the 150 ps, and no own check does either, so this is a weakness of the checks as well as a miss of the layout; it is listed here and not yet covered.

The fix tried after the run (trial t1, runs/spare_trials.rst) moves each register clock pin at 90% of the limit or more to the nearest leaf buffer's net on the same net, a wire-only change in the ECO stage's last round.

Own checks
----------

.. code-block:: text

   OWN CHECKS, build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.odb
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

Spare report on the final database:

.. code-block:: text

   SPARE CELLS, build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.odb
     144 groups, 69243 placed standard cells outside them
     total                        2304      35794   2.84% of 1259486 um2 other standard cells
     farthest cell from a group: u_cal/u_macro_137, 116.7 um (at most 120)
   spare_report: PASS

The farthest placed cell from a spare of each kind is 115.9 to 117.5 um, as on the routed base (doc/integration.rst, section Spare cells). Hold buffers: 1,842 cells, 30,079 um2, 2.39% of 1,259,486 um2 of standard cells, with the 35,794 um2 of spares counted apart (r18: 2,041 cells, 2.64%). Scan: 8,845 flops in 8 chains, the 144 spare flops on none. clk_smp skew 0.583 ns at func slow (limit 0.6 ns; r18: 0.577 ns), insertion 2.608 ns (limit 3.0 ns).

The SRAM clock lead, on the pending list, moved: at func slow u_pipe_1.u_phase_1 leads by 0.070 ns, u_hist_3 by 0.139 ns and u_hist_2 by 0.167 ns, against 0.2 to 0.4 ns (r18: u_hist_2 0.096, u_hist_3 0.183, u_hist_4 0.176 ns). The pending row keeps r17's figures, since r20 is not a release.

own-checks-bad: 4 passed, 0 failed (each bad copy of the database, the spare report's among them, was failed by its check). The views check ended "views check: PASS", and the views' OpenSTA comparison ended "views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported" (func slow setup 0.009976 against 0.009977 ns, hold equal). `make signoff` then stopped with "signoff: the command exited 1".
