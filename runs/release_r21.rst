Release run r21 (release 1.3)
=============================

Run r21 is the release run of release 1.3, the first release with spare cells: one `make signoff` from a fresh clone of commit 550d940 with an empty build folder, with 8 threads (THREADS and FLOW_CORES at 8), on the machine's installed tools. Commit 550d940 adds to r20's commit (cca1607) the wire model fitted to sign-off's extraction (flow/set_rc.tcl, trial s3) for placement, the tree, repair and global route, and the clock sink move of trial t1 (flow/eco_clock_sinks.tcl) as the ECO stage's last round (runs/spare_trials.rst). Nothing in the RTL, the constraints or the limits changed.

.. code-block:: text

   git clone <project> r21; cd r21; git checkout 550d940; ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

SIGNOFF_FLAGS=--record makes the sign-off command write the run's figures to runs/signoff.csv, since the spares move the cell area and the excepted endpoints past what the record check allows against release 1.2's record (doc/design_review.rst, P9). The file that r21 wrote is committed after the run.

The run started at 00:49:26 UTC on 2026-12-23. Trial t2 ran beside it at four threads (runs/spare_trials.rst).

Layout
------

Every database from placement to the routed base (3_place.odb to base/6_final.odb) is byte for byte that of trial s3, which ran the same flow files at four threads (runs/spare_trials.rst), and the ECO stage gave s3's figures in every round.

- 144 spare groups (20 in the channels, 117 from the lattice, 7 added for reach), 2,304 cells of 35,794 um2; no row site farther than 117.2 um from a group centre.
- Placement -0.01 / -0.01 ns (worst setup / TNS, estimate at slow); after the tree 0.00 / 0.00 ns, hold +0.05 ns, 932 hold buffers.
- Global route: overflow 0, wire length 5.83 m; its repair took worst setup from -0.174 to +0.003 ns (estimate).
- Detailed route with two antenna repair rounds (35 violations, then 4, then none; 74 diodes).
- Routed base on sign-off's extraction rules, slow: setup -0.391 ns (TNS -7.40 ns), hold -0.005 ns; 18 slew and 4 capacitance pins over their limits (r20, on the platform's wire model: -0.814 ns, TNS -31.98 ns).
- ECO stage round 1: 23 macro pins and 47 drivers buffered, 1,097 hold cells added, 3 resized, 2,337 nets rerouted (detailed route 1,205 s, one antenna round of 975 s); after it, on its own extraction: setup +0.098 / +2.196 / +3.102 ns and hold +0.183 / +0.141 / +0.109 ns at slow / typical / fast, with one capacitance pin at 90% of its limit or more.
- Round 2 buffered one macro pin and two drivers, added no hold cell and rerouted 6 nets (detailed route 814 s): setup +0.088 ns at slow, hold +0.109 ns at fast, no pin over its limit. Round 3 found no pin at 90% of a limit and left the layout as it was, and the clock round found no register clock pin at 90% of the clock slew limit (the worst on the eco layout's extraction is below 135 ps) and left it as well.

The base layout was finished at 02:17 (1 hour 28 minutes after the start), and the ECO stage's final database at 03:56, 3 hours 7 minutes after the start (r20: 4 hours 20 minutes), with trial t2 and a clean-clone CI check running beside it.
The sign-off run took 38 minutes and ended at 04:34; the own checks, with the views beside them, ended at 04:52, and `make signoff` exited 0 (4 hours 3 minutes in all; r17: 5 hours 10 minutes).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  bench        18 of 18 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  crossings    10 of 10 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  placement    3 of 3 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 379 s
   PASS  electrical   19 of 19 items passed, 379 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  corners      12 of 12 items passed, 393 s
   PASS  grid         7 of 7 items passed, 751 s
   PASS  exceptions   3 of 3 items passed, 866 s
   PASS  constrained  19 of 19 items passed, 867 s
   PASS  clocks       16 of 16 items passed, 868 s
   PASS  sdc          25 of 25 items passed, 877 s
   PASS  routing      6 of 6 items passed, 1144 s
   PASS  power        6 of 6 items passed, 1226 s
   PASS  macros       15 of 15 items passed, 1426 s
   PASS  rtl          6 of 6 items passed, 1691 s
   PASS  lvs          12 of 12 items passed, 1734 s
   PASS  gatesim      24 of 24 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 2095 s
   PASS  ir           2 of 2 items passed, 2258 s
   PASS  mutants      2 of 2 items passed, 2291 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  floorplan utilization 51.97%, target 52%
   PASS  core 1640.16 x 2460.78 um, height/width 1.5003 against 1.5 (west edge long)
   PASS  die 1660.32 x 2491.02 um, height/width 1.5003 against 1.5 (west edge long)
   PASS  10 macros, 10 planned
   PASS  u_pipe_0.u_phase_0/u_macro is a RM_IHPSG13_1P_256x48_c2_bm_bist
   SIGNOFF PASS suining_tpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With --record, the record group wrote its 16 figures to runs/signoff.csv instead of comparing them; that file is committed with this record, and later runs are held to it. The group count is 29 where release 1.2 had 30 because record is not applicable in a run that writes it.

Figures of the report: setup slack +0.087764 ns (func slow; typical +2.216, fast +3.067 ns; shift +14.37 ns or more), hold slack +0.108719 ns (func fast; slow +0.142, typical +0.129 ns; shift +0.131 ns or more), clock slew 107.85 ps at typical (limit 150 ps; r20: 161.8 ps), clock skew 0.598 ns (limit 0.6 ns), port skew 0.345 ns, 86.635 mW, IR drop 0.43% (5.19 mV), cell area 1,298,417 um2 (r18: 1,262,744 um2, +2.8%, of which the spares are 35,794 um2), utilisation 60.16%, 71,745 placed cells, wire length 4.51 m, 8,860 registers, 55,310 timed endpoints, 354 excepted, 0 router and 0 DRC violations, lines and branches 100%, mutants 90%. These equal trial s3's sign-off figures (runs/spare_trials.rst) to the last digit, as its databases do.

Worst paths of the slack group (register and port paths; the output checks are items of their own):

.. code-block:: text

   setup/func/slow_1p08V_125C 0.087764 ns (at least 0), u_regs.pipe_mem_req[0]$_DFF_PN0_/Q to u_pipe_0.u_clock_gate.u_cell_clone_416/GATE
   hold/func/slow_1p08V_125C 0.14192 ns (at least 0), u_ingress/word[9]$_DFF_P_/Q to u_hist_2/u_macro/A_DIN[25]
   hold/func/fast_1p32V_m40C 0.10872 ns (at least 0), u_pipe_1.access_wdata[19]$_DFFE_PN0P_/Q to u_pipe_1.u_phase_1/u_macro/A_DIN[19]
   setup/shift/slow_1p08V_125C 16.8 ns (at least 0), scan_lockup_7_0/Q to u_ingress/word[4]$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C 0.1308 ns (at least 0), qual_tag[5] to u_dispatch/port_tag[5]$_DFF_PN0_/D
   recovery/func/slow_1p08V_125C 0.29742 ns (at least 0), u_rst_smp.stage[3]$_DFF_P_/Q to u_cal_ctrl.bank_coeff_0[82]$_DFFE_PN0P_/RESET_B
   slew/func/typ_1p20V_25C 107.85 ps (at most 150), u_pipe_0.u_bisect/record[23]$_DFF_PN0_/CLK; 0 of 8850 pins over

The worst setup path is the clk_smp enable of a pipe's clock gate copy, and the worst hold paths in func end at SRAM data pins.

Release run of the command
--------------------------

After `make signoff`, `signoff run signoff/suining_tpi.toml --release --out build/signoff_release -j 8` ran on the same build, with the record that the run had written (04:54 to 05:28). It printed the same 29 groups passed, and record passed 18 of 18 against that record, and ended:

.. code-block:: text

   SIGNOFF PASS suining_tpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report has release true, verdict PASS and an empty not-run list, and its figures equal those of the run above (setup +0.087764 ns, hold +0.108719 ns, 86.635 mW, clock slew 107.85 ps). Its drc group notes that the kit's extra rules were not run, as the release has over 10,000 cells.

Own checks and views
--------------------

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

Spare report on the final database (144 groups, 69,441 placed standard cells outside them):

.. code-block:: text

     kind    cell                count   area um2  farthest cell um
     flop    sg13g2_sdfrbpq_1      144       9145             117.4
     buf     sg13g2_buf_4          144       2090             116.5
     delay   sg13g2_dlygate4sd3_1    288       4703             115.4
     tielo   sg13g2_tielo          144       1045             117.7
     tiehi   sg13g2_tiehi          144       1045             117.5
     nand2   sg13g2_nand2_2        288       3135             117.9
     nor2    sg13g2_nor2_2         288       3135             117.2
     inv     sg13g2_inv_4          288       3135             117.2
     mux2    sg13g2_mux2_2         144       2874             117.7
     xor2    sg13g2_xor2_1         144       2090             116.9
     a21oi   sg13g2_a21oi_2        144       2090             117.6
     o21ai   sg13g2_o21ai_1        144       1306             117.1
     total                        2304      35794   2.83% of 1262623 um2 other standard cells
     farthest cell from a group: u_pipe_1.u_bisect/hold14882, 117.3 um (at most 120)
   spare_report: PASS

Every spare pin is on its group's tie net or open, and every spare is marked do-not-touch. Hold buffers: 2,036 cells, 33,247 um2, 2.63% of 1,262,623 um2 of standard cells, with the spares counted apart (macro pins 0.32%, sample port 0.42%, scan chains 1.14%, domain crossings 0.01%, other 0.75%; r18: 2,041 cells, 2.64%). Scan: 8,845 flops in 8 chains, the 144 spare flops on none. Clock trees at slow on the sign-off run's extraction: clk_smp skew 0.600 ns as printed in func and in shift, not over the 0.6 ns limit (sign-off's clock skew figure is 0.598 ns; r18: 0.577 ns), clk_sys 0.063 ns, pclk 0.014 ns; insertion at most 2.790 ns (clk_smp, shift), 2.610 ns (clk_sys) and 2.641 ns (pclk), limit 3.0 ns.

The SRAM clock lead, on the pending list, moved again. At func slow six macros lead by 0.218 to 0.362 ns, within 0.2 to 0.4 ns (u_cal, u_hist_0, u_hist_1, u_hist_3, u_pipe_0.u_phase_1, u_pipe_1.u_phase_0); u_pipe_1.u_phase_1 leads by 0.061 ns, u_hist_2 by 0.151 ns and u_pipe_0.u_phase_0 by 0.193 ns, and u_hist_4 by 0.408 ns, 8 ps over the upper end (r18: u_hist_2 0.096, u_hist_4 0.176, u_hist_3 0.183 ns). The pending row now gives these figures.

own-checks-bad: 4 passed, 0 failed (each bad copy of the database was failed by its check: the clock report on a register behind six delay cells, the hold report on 12 buffers before each macro pin, the SRAM paths on a register moved 1,000 um from its macro, the spare report on a copy without group c05r08 and with a spare's output connected). The views check ended "views check: PASS" (the slow models' setup, hold and clock-to-output arcs within 1.74 ps of flat timing), and the views' OpenSTA comparison ended "views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported" (func slow setup 0.087764 ns and hold 0.141925 ns in both).

Weaknesses and what was not run
-------------------------------

- SRAM clock pins are judged neither by sign-off's clock slew item, which counts register pins, nor by an own check. r20 had u_pipe_0.u_phase_1/u_macro/A_CLK at 162.8 ps at typical; r21's SRAM clock pins were not measured against 150 ps. The macros' own Liberty limit on A_CLK is 0.476 ns.
- clk_smp's skew stands at the limit (0.600 ns against 0.6 ns in the own check, 0.598 ns in sign-off), so any change to the clk_smp tree, a spare flop on it included, has almost no skew margin.
- The kit's extra DRC rules were not run on r21's GDS (sign-off leaves them out above 10,000 cells). They ran clean on r15's GDS (runs/drc_extra_r15.rst), but r21's layout is a new one with spare cells and has not been run through them.
