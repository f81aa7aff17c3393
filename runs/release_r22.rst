Release run r22 (release 1.4)
=============================

Run r22 is the release run of release 1.4: one `make signoff` from a fresh clone of commit 5b47b06 with an empty build folder, with 8 threads (THREADS and FLOW_CORES at 8), on the machine's installed tools. It builds and signs off both levels on one build: the base, suining_tpi (release 1.3's RTL, constraints and flow, rebuilt), and then metal revision 1, suining_tpi_eco1 (doc/plan.rst, section Metal revision 1), whose ECO runs on the base's final database of the same build. Commit 5b47b06 adds to release 1.3 (commit 550d940) the revision's patches and ECO scripts (eco/, flow/eco1.mk and the flow/eco1 scripts), its sign-off configuration (signoff/suining_tpi_eco1.toml), the SRAM clock slew of the clock report, the used-spares list of the spare report, and the four-state check's expected ID per level. Nothing that builds the base changed.

.. code-block:: text

   git clone <project> r22; cd r22; git checkout 5b47b06; ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run started at 13:16:30 UTC on 2026-12-23. With --record each sign-off run writes its level's figures to runs/signoff.csv instead of comparing them; the file that r22 left is byte for byte the committed one (r21's base rows and t3's revision rows), so `git status` showed no change after the run. A clean-clone CI check ran beside the start of the run, and `signoff run --release` ran on each level on the same build once its database stood, beside the run's later steps (below).

Layout of the base
------------------

The flow gave r21's figures in every stage: global route with no overflow, two antenna repair rounds in the detailed route, the ECO stage's first round (1,097 hold cells, detailed route), a second round that buffered one macro pin and two drivers and rerouted 6 nets, a third round with no pin at 90% of a limit, and the clock round with no register clock pin at 90% of the clock slew limit. The routed base was written at 14:53:50 (1 hour 37 minutes after the start; r21: 1 hour 28 minutes), and the ECO stage's final database at 16:23:13 (3 hours 7 minutes after the start, as in r21).

Revision 1
----------

`make eco1-synth` synthesized the patched copy by 16:30:13, and `make eco1` wrote the eco1 database at 16:32:54 and its GDS at 16:37:39. The signal search found the same nets as in trial t3, the same nine spares of groups c04r08 and c03r09 were rewired (eco/rev1_spares.txt), 68,975 nets were held as special wires with 1,051,857 shapes, and the 24 touched nets were routed to the lengths of t3 (runs/eco1_t3.rst), net for net, from 16.0 um (eco1_qdrop_full_0_n) to 283.2 um (_01889_, the ID decode). On the revision's own extraction (flow/eco1_report.tcl) the layout has setup +0.087 ns at slow and hold +0.109 ns at fast, and the paths through the touched nets have setup +0.617 ns or more (the ID decode, _01889_) and hold +0.399 ns or more (rec_count[0]), each net's figure as in t3.

flow/layer_xor.py on r22's two GDS files (the base's eco and the revision's eco1), run as a separate command after the run, since `make signoff` does not call it:

.. code-block:: text

   Metal1.drawing         metal     9568814    9568819       17        0.168
   Metal2.drawing         metal     5038931    5039230     1749      233.119
   Via1.drawing           metal     3044714    3044719       87        1.133
   Via2.drawing           metal     1557443    1557589      240        8.664
   Metal3.drawing         metal     2039832    2040095      411      320.611
   Via3.drawing           metal      787640     787633        7        0.253
   Metal4.drawing         metal      185887     185876       11       14.790
   layer xor: PASS no base layer differs

Every other layer of the 29 compared shows no difference. Revision 1 changes seven masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, as in t3. Via4, Metal5, TopVia1, TopMetal1 and every base layer are the base's.

Sign-off of the base
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  crossings    10 of 10 items passed, 181 s
   PASS  placement    3 of 3 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  electrical   19 of 19 items passed, 298 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  corners      12 of 12 items passed, 314 s
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  grid         7 of 7 items passed, 610 s
   PASS  constrained  19 of 19 items passed, 652 s
   PASS  clocks       16 of 16 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  sdc          25 of 25 items passed, 708 s
   PASS  power        6 of 6 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  lvs          12 of 12 items passed, 1611 s
   PASS  macros       15 of 15 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  rtl          6 of 6 items passed, 1766 s
   PASS  gatesim      24 of 24 items passed, 1840 s
   PASS  ir           2 of 2 items passed, 1933 s
   PASS  mutants      2 of 2 items passed, 2022 s
   SIGNOFF PASS suining_tpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 36 minutes (16:38 to 17:14). Its figures equal r21's to the last digit (runs/release_r21.rst): setup +0.087764 ns (func slow; typical +2.216211, fast +3.067046 ns; shift +14.366037 ns or more), hold +0.108719 ns (func fast; slow +0.141925, typical +0.129182 ns; shift +0.130804 ns or more), clock slew 107.85 ps, clock skew 0.597971 ns, port skew 0.345 ns, 86.635 mW, IR drop 0.43% (5.19 mV), cell area 1,298,417 um2, 71,745 placed cells, 8,860 registers, 55,310 timed endpoints, 354 excepted, 0 router and 0 DRC violations, lines and branches 100%, mutants 90%. The drc group notes that the kit's extra rules were not run, as the design has over 10,000 cells.

Own checks of the base
----------------------

.. code-block:: text

   OWN CHECKS, build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.odb
     clock_report: FAIL (pending: sram_clock_lead, sram_clock_slew)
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

The clock report misses only on its two pending keys: the SRAM clock lead (the figures of r21) and the SRAM clock slew (u_pipe_0.u_phase_1/u_macro/A_CLK at 155.1 ps at typical against 150 ps). clk_smp skew at slow reads 0.600 ns (sinks 2.171 to 2.770 ns), clk_sys 0.063 ns, pclk 0.014 ns. The four-state simulations passed 12 of 12 items on the RTL and on the synthesized netlist with the base's ID, 0x5450_4902. own-checks-bad passed 5 of 5: each broken copy of the database was failed by its check, the SRAM clock slew's slowed SRAM clock among them. The views check passed, and its OpenSTA comparison ended "views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported" (0.00 ps in func slow setup and hold). The own checks, their bad inputs and the views ended at 17:31.

Sign-off of revision 1
----------------------

`signoff run signoff/suining_tpi_eco1.toml -j 8 --record` ran from 17:31 to 18:18 (47 minutes, beside the base's release run):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  bench        18 of 18 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  crossings    10 of 10 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  placement    3 of 3 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  electrical   19 of 19 items passed, 243 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  corners      12 of 12 items passed, 262 s
   PASS  antenna      1 of 1 items passed, 301 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  frozen       13 of 13 items passed, 555 s
   PASS  clocks       16 of 16 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 633 s
   PASS  sdc          25 of 25 items passed, 635 s
   PASS  routing      6 of 6 items passed, 1070 s
   PASS  power        6 of 6 items passed, 1109 s
   PASS  macros       15 of 15 items passed, 1362 s
   PASS  lvs          12 of 12 items passed, 1996 s
   PASS  rtl          6 of 6 items passed, 2025 s
   PASS  ir           2 of 2 items passed, 2086 s
   PASS  gatesim      24 of 24 items passed, 2195 s
   PASS  mutants      2 of 2 items passed, 2298 s
   PASS  drc          3 of 3 items passed, 2808 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS suining_tpi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table (start: the base's eco/6_final.odb of the same build; ports, pins, pin order, outline, placement, base layers, clock tree, and the wires of Via4 to TopMetal2) passed 13 of 13, with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 24, and the goals on them passed. The figures equal t3's: setup +0.086821 ns at func slow, hold +0.108719 ns at func fast, 86.638 mW, wire length 4,507,170 um, clock slew 107.85 ps, clock skew 0.597971 ns, cell area 1,298,417 um2.

Own checks of revision 1
------------------------

The own checks ran on the eco1 database with the used spares listed (SPARE_USED=eco/rev1_spares.txt) and the revision's ID:

.. code-block:: text

   OWN CHECKS, build/flow/results/ihp-sg13g2/suining_tpi/eco1/6_final.odb
     clock_report: FAIL (pending: sram_clock_lead, sram_clock_slew)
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

The clock report gives the base's tree figures, since revision 1 leaves the tree as it is; it misses only on the two pending keys. The spare report listed the nine used spares of c03r09 and c04r08 with their 27 pins and new nets (for example spare_c03r09_nand2_0/B on _01889_, signal address_id, and spare_c04r08_o21ai_0/Y on eco1_qdrop_full_0, the data of u_regs.qdrop_full[0]), judged the other 2,295 spares as before and passed. The scan chains (8,845 flops in 8 chains, 144 spare flops on none) shifted clean through all eight chains, the changed flops among them. The four-state simulations read ID 0x5450_4912 and passed 12 of 12 items on the patched RTL and on the patched copy's synthesized netlist.

own-checks-bad on the eco1 database passed 6 of 6: the five broken copies of the base's cases, and a copy on which a used spare is left out of the list, which the spare report failed as intended ("spare_c04r08_mux2_0 is connected and not listed"). The views of revision 1 were written to build/views_eco1 and passed their check; their OpenSTA comparison ended "views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported" (func slow setup 0.086821 ns and hold 0.141925 ns in both).

`make signoff` exited 0 at 18:34:22, 5 hours 18 minutes after the start, with every part's exit status 0 (signoff, own_checks, own_checks_bad, views, signoff_eco1, own_checks_eco1, own_checks_bad_eco1, views_eco1).

Release runs of the command
---------------------------

`signoff run signoff/suining_tpi_eco1.toml --release --out build/signoff_release_eco1 -j 6` ran on the same build from 16:40 to 17:26, beside the base's sign-off, once the eco1 database and GDS stood. It compared the revision against its record (t3's rows of runs/signoff.csv) and ended:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 601 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS suining_tpi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its report has release true, verdict PASS and an empty not-run list. The frozen figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 24; setup +0.086821 ns, hold +0.108719 ns, 86.638 mW, wire length 4,507,170 um, clock slew 107.85 ps and clock skew 0.597971 ns, as in t3.

`signoff run signoff/suining_tpi.toml --release --out build/signoff_release -j 6` ran from 17:31 to 18:17, once the base's own checks had ended, beside the revision's sign-off. It printed the same 29 groups passed, record passed 18 of 18 against release 1.3's record, and it ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS suining_tpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report has release true, verdict PASS and an empty not-run list, and its figures are those of the run above.

Layouts against earlier runs
----------------------------

flow/layer_xor.py, run separately on every layer that it lists (29, base and metal), found no difference at all between r21's and r22's base GDS (eco variant) and none between trial t3's and r22's revision-1 GDS (eco1 variant). The GDS files differ in their bytes only, not in their shapes, so the kit's extra DRC rules that ran clean on t3's revision-1 GDS (runs/eco1_t3.rst) and the pictures of r21 (runs/route_r21.png) and t3 (runs/eco1_t3_closeup.png) show r22's layouts too.

Weaknesses and what was not run
-------------------------------

- The kit's extra DRC rules were not run on r22's GDS files themselves. They ran clean on t3's revision-1 GDS, which the layer XOR finds equal to r22's on every layer; on the base layout of r21 and r22 they have not run (last clean on r15's, a layout without spares).
- The SRAM clock lead and the SRAM clock slew stay pending (signoff/pending), and revision 1 may not change the tree. clk_smp skew stands at 0.600 ns in the own check against 0.6 ns (0.598 ns in sign-off).
- Revision 1 does not give a read-then-clear loop that never loses a count: increments between the read and the clearing write are still lost (doc/design_review.rst, M1).
- `make signoff` does not run the layer XOR; it ran as a separate command on r22's GDS files, as above.
