Release run r18 (release 1.2)
=============================

Run r18 is the release run of release 1.2: one `make signoff` from a fresh clone of commit 3b0bd89 with an empty build folder, with 8 threads (THREADS and FLOW_CORES at their defaults), on the machine's installed tools. Commit 3b0bd89 differs from release 1.1 (c4856f1, run r17) only in the specification's limits, which now budget scan_in and scan_out in mode func as well (input 0 to 3.3 ns, output 0 to 4.2 ns, the budgets that the func SDC applies), and in the pending list, which lost the two sdc rows that those budgets cover. Nothing in the RTL, the constraints or the flow changed.

.. code-block:: text

   git clone <project> rel18; cd rel18; git checkout 3b0bd89; ln -s <empty folder> build
   make signoff THREADS=8

The run started at 09:56:37 UTC on 2026-12-22. The ECO stage's final database was written at 11:39, the sign-off report at 12:01 and the views' status at 12:09; `make signoff` exited 0. A trial layout ran beside it at four threads from 11:40.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 32 s
   PASS  bench        18 of 18 items passed, 33 s
   PASS  crossings    10 of 10 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  placement    3 of 3 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        42 of 42 items passed, 129 s
   PASS  corners      12 of 12 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  constrained  19 of 19 items passed, 261 s
   PASS  exceptions   3 of 3 items passed, 262 s
   PASS  sdc          25 of 25 items passed, 262 s
   PASS  routing      6 of 6 items passed, 354 s
   PASS  lvs          12 of 12 items passed, 684 s
   PASS  macros       15 of 15 items passed, 836 s
   PASS  power        6 of 6 items passed, 908 s
   PASS  rtl          6 of 6 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1255 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS suining_tpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the report: setup slack 0.089039 ns, hold slack 0.084652 ns, 87.007 mW, cell area 1.2627e6 um2, wire length 4.4495e6 um, 51,773 synthesized cells, 55,196 timed endpoints, 18 exceptions over 358 endpoints, bench_clocks_per_record 4.

Release run of the command
--------------------------

After `make signoff`, `signoff run signoff/suining_tpi.toml --release --out build/signoff_release -j 8` ran on the same build. It printed the same 30 groups passed and the same four not applicable, and ended:

.. code-block:: text

   SIGNOFF PASS suining_tpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report has release true, verdict PASS and an empty not-run list. Its drc group notes that the kit's extra rules were not run, as the release has over 10,000 cells; those rules ran clean on r15's GDS (runs/drc_extra_r15.rst), whose shapes and cells r17 repeated. Whether r18's GDS has the same shapes has not been compared (see below). Its figures equal those of the run above.

Own checks and views
--------------------

.. code-block:: text

   OWN CHECKS, build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.odb
     clock_report: FAIL (pending: sram_clock_lead)
     hold_report: PASS
     scan_trace: PASS
     sram_paths: PASS
     floorplan: PASS
     scan_sim: PASS
     scan_sim_bad: PASS
     xsim: PASS
     xsim_gates: PASS
   own checks: 0 of 9 failed, 1 failed on the pending list only

own-checks-bad: 3 passed, 0 failed (each bad copy of the database was failed by its check). The views check ended "views check: PASS".

The SRAM clock lead at func slow is u_hist_2 0.096, u_hist_3 0.183 and u_hist_4 0.176 ns, against 0.2 ns at the low end; it stays in signoff/pending. clk_smp skew 0.577 ns at func slow; hold buffers 2,041 cells, 33,329 um2, 2.64% of 1,262,744 um2; 8,845 flops in 8 chains.

Comparison with r17
-------------------

r17's build folder was lost when the machine it ran on was replaced, so no database, GDS or report of r18 could be compared with r17's byte for byte. The comparison is with the figures that runs/release_r17.rst records:

- equal: every group's verdict except sdc (r17: 23 of 25, r18: 25 of 25, as the limits now cover the two scan port items); setup slack 0.089039 ns, hold slack 0.084652 ns, 87.007 mW, cell area 1,262,744 um2, wire length 4.45 m, 51,773 synthesized cells; the own checks' verdicts; the clock report's clk_smp row at func slow (11,588 sinks, 1.905 / 2.243 / 2.482 ns, skew 0.577 ns) and the three missed SRAM clock leads to the picosecond; the hold report's 2,041 cells and 33,329 um2; 8,845 scan flops in 8 chains.
- moved: none of the figures read.
- not compared: the databases, the GDS and each of the 308 report items one by one.

The layout took 1 hour 43 minutes to the ECO stage's end, against 4 hours 18 minutes in r17, which ran beside other work.

OpenSTA comparison of the views
-------------------------------

After the run, `make views-sta` of commit 5767ae2 (flow/views/sta_flat.tcl and sta_compare.py, which came into the project after 3b0bd89) read r18's views: the netlist, each corner's SPEF and each mode's SDC in plain OpenSTA, against the sign-off report's worst setup and hold.

.. code-block:: text

     mode   corner check   sign-off ns   views ns  diff ps
     func   slow   setup      0.089039   0.089038    -0.00  judged
     func   slow   hold       0.145785   0.145785     0.00  judged
     func   typ    setup      2.374381   2.677444   303.06  reported
     func   typ    hold       0.136940   0.136940     0.00  reported
     func   fast   setup      3.129868   3.475776   345.91  reported
     func   fast   hold       0.084652   0.084652     0.00  reported
     shift  slow   setup     14.556958  15.837962  1281.00  reported
     shift  slow   hold       0.266327   0.293863    27.54  reported
     shift  typ    setup     16.258133  17.466949  1208.82  reported
     shift  typ    hold       0.185187   0.197484    12.30  reported
     shift  fast   setup     17.206688  17.973573   766.88  reported
     shift  fast   hold       0.108502   0.108518     0.02  reported
   views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported

Func hold agrees at every corner. Setup at typical and fast and the shift mode differ by design: the views' SDC gives each port a single delay taken from the clock arrival's extremes, and no driving cell on the clock pins. These are the figures r17's views gave.
