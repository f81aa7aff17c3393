Release run r14 (release 1.0)
============================

Run r14 is the release run: one `make signoff` from a fresh clone with an empty build folder, followed by `make views`, with 8 threads (THREADS and FLOW_CORES at their defaults), on the machine's installed tools. It started at 09:59 UTC on 2026-12-21 and its sign-off ended at 14:08.

.. code-block:: text

   git clone <project> rel; cd rel; ln -s <empty folder> build
   make signoff; make views

The checkout
------------

The clone was taken at commit f43c8a1. Twice while the run went on, the checkout was brought forward by `git pull`, between stages and before the stage that the new commits touch:

- at 11:47 to ee987fc and then 96a139f, before the ECO stage started at 12:10: the ECO stage's port-hold sessions (flow/eco_hold.tcl, the end of flow/eco.tcl, the stage's stamp list) and the pending list;
- at 11:59 to c3cc26a (the sign-off record renewed from r13e's slack figures, and the pending list), and at 13:41 and 13:43, during sign-off, to f9793ed and c3465fa (a pending row for the capacitance miss that the ECO stage's own figures showed).

None of these commits changes an input of synthesis, floorplan, placement, the tree or the routes (their stamps take the same content at f43c8a1 and at c3465fa), so the base variant is that of f43c8a1. The ECO stage ran with the scripts of ee987fc. Electrical was judged at 13:35 and failed; the capacitance row was added at 13:41, and the verdict at the end did not take it. The release is commit c3465fa, the state of the checkout at the end of the run.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis, floorplan
     - 10:01
     - 51,773 cells (47,909 without buffers and ties), netlist identical to r11 and r13
   * - placement
     - 10:10
     - SRAM registers moved into their bands
   * - tree
     - 10:25
     - gate clones clustered eight within 50 um (722 gate clusters)
   * - global route
     - 10:46
     - 0 overflow, global routing 2 min 36 s
   * - detailed route, antennas, fill
     - 12:03
     - 16,221 violations after the first pass, 0 at the end; three antenna rounds (44, 3 and 2 nets)
   * - final report, GDS
     - 12:10
     -
   * - ECO stage
     - 13:31
     - see below
   * - sign-off
     - 14:08
     - SIGNOFF FAIL, 28 passed, failed electrical, open sdc

The ECO stage
-------------

Before the change, on the union SDC with three corners: setup -0.901 / +2.390 / +3.077 ns slow / typical / fast (TNS -28.47 ns at slow, u_pipe_1.access_table to u_pipe_1.u_phase_1/u_macro/A_MEN, and the clock-gate enables of u_pipe_0), hold -0.151 / -0.088 / -0.070 ns, slew 17 / 11 / 9 pins, capacitance 27 / 11 / 0 pins. It buffered 13 SRAM pins and 76 drivers on the extracted timing (slow setup -0.206 ns after them), added 740 hold cells and 117 buffers, resized 7 cells and took the wires off 1,721 nets. The port-hold sessions at fast found no port endpoint under 0.05 ns in either mode and changed nothing. The route ended with 0 violations (4,452 after its first pass), and two antenna rounds (34 and 2 nets) left none. After the change: setup +0.071 / +2.388 / +3.153 ns, hold +0.160 / +0.145 / +0.087 ns, no slew or fanout miss, and one capacitance pin at slow. The sessions took 4 min 39 s (figures before), 10 min 46 s (repair and the port-hold sessions), 53 min 26 s (route, antennas, fill), 6 min 54 s (final report and GDS) and 3 min 59 s (figures after).

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 256 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history.read_data[144]$_DFF_P_/Q 311.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_history.read_data[144]$_DFF_P_/Q 311.8 fF (at most 300)
   PASS  slack        42 of 42 items passed, 263 s
   OPEN  sdc          23 of 25 items passed, 629 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL suining_tpi (not signed off): 28 passed; failed: electrical; open: sdc; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, bench, coverage, crossings, equiv, placement, parasitics, slack, corners, antenna, grid, exceptions, constrained, clocks, power, routing, lvs, rtl, gatesim, mutants, macros, ir, drc, goals and record. sdc is open on the two rows of the limits' gap (scan_in and scan_out have no [[timing.port]] in func mode).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst hold path
   * - func, slow
     - +0.097 (recovery +0.071)
     - +0.160
     - u_ingress/word[15] to u_hist_2/u_macro/A_DIN[31]
   * - func, typical
     - +2.423
     - +0.145
     - u_ingress/word[15] to u_hist_2/u_macro/A_DIN[31]
   * - func, fast
     - +3.420
     - +0.087
     - u_ingress/word[19] to u_hist_3/u_macro/A_DIN[3]
   * - shift, slow
     - +16.596
     - +0.268
     - scan_in[7] to u_rst_p.stage[0]/SCD
   * - shift, typical
     - +17.468
     - +0.186
     - scan_in[7] to u_rst_p.stage[0]/SCD
   * - shift, fast
     - +17.974
     - +0.112
     - scan_in[7] to u_rst_p.stage[0]/SCD

The worst setup path at func slow is u_pipe_0.u_correct/advance to u_pipe_0.u_correct/capture_coeff[100]/D, and the worst recovery path u_rst_smp.stage[3] to u_pipe_1.mem_rdata[30]/RESET_B. Output hold: +0.187 ns or more. Clock-pin slew 103 ps at typical, port skew 0.340 ns (func, clk_smp) and 0.354 ns (shift). Power 87.0 mW on the bench workload (clock 53.2 mW, SRAMs 8.2 mW), IR drop 0.30% on each rail. DRC ran the 590 main rules with no violation; the kit's extra rules were not run in this run, and ran clean on its GDS afterwards (runs/drc_extra_r14.rst). LVS compared 433,966 instances, 69,699 nets and 283 ports with no fault. Cell area 1.262 mm2 (59.3% with the macros), 69,311 placed cells, 4.45 m of wire.

After the run, `signoff run signoff/suining_tpi.toml --only electrical -j 4 --out build/signoff/elec_check` on the same database with the list of c3465fa ended with electrical OPEN (SIGNOFF PARTIAL). A whole run with that list was not made.

The capacitance pin was not among the 44 slew and capacitance violators that the ECO stage read before its change, and the stage did not take its wires off, so the route, the antenna rounds or the loads that moved on it made it grow; which of them has not been read. The ECO stage's own figures after the route counted it (capacitance 1 pin at slow).

Own checks
----------

.. code-block:: text

   clock_report: FAIL (pending: sram_clock_lead)
   hold_report: PASS
   scan_trace: PASS
   sram_paths: PASS

clk_smp: skew 0.581 ns at func slow, the worst of both modes and every corner, and insertion 2.612 ns in shift at slow (both met; r13: 1.187 and 3.197 ns). clk_sys 0.077 ns and 2.687 ns, pclk 0.016 ns and 2.747 ns. At func slow the ungated flops arrive at 1.908 to 2.271 ns, the gate clock pins at 1.971 to 2.297 ns, the gated flops at 2.132 to 2.490 ns and the SRAM pins at 1.954 to 2.180 ns.

SRAM clock lead at slow: u_cal 0.265, u_hist_0 0.272, u_hist_1 0.283, u_hist_2 0.099, u_hist_3 0.189, u_hist_4 0.179, u_pipe_0's tables 0.298 and 0.278, u_pipe_1's tables 0.237 and 0.325 ns. Three history macros miss the 0.2 ns low end, which stays in signoff/pending.

Hold buffers: 2,038 cells, 33,280 um2, 2.64% of the 1.262 mm2 of standard cells (macro pins 0.35%, sample port 0.42%, scan chains 1.16%, domain crossings 0.01%, other 0.71%), against 8%.

Views
-----

`make views` ran after `make signoff` in the same checkout (c3465fa) and took 13 minutes 46 s. It wrote the GDS, the abstract, the netlist (350 antenna diodes kept, no fill), the five timing models (func at slow, typical and fast, shift at slow and fast, each in a session of its own corner), the three SPEF copies and the two SDC files, and ended with its check:

.. code-block:: text

   PASS  suining_tpi_func_slow.lib: 304 setup arcs within +0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.287 to -0.067 ns
   PASS  suining_tpi_func_slow.lib: 298 hold arcs within +0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.235 to -0.067 ns
   PASS  suining_tpi_func_slow.lib: 242 clock-to-output arcs within -1.90 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.238 to -0.081 ns
   PASS  suining_tpi_shift_slow.lib: 304 setup arcs within -0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.545 to -0.120 ns
   PASS  suining_tpi_shift_slow.lib: 304 hold arcs within -0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.241 to -0.113 ns
   PASS  suining_tpi_shift_slow.lib: 242 clock-to-output arcs within -1.90 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.211 to -0.154 ns
   PASS  suining_tpi.lef: outline 1660.320 x 2491.020 um, database die 1660.320 x 2491.020 um
   views check: PASS

Every view names the RTL's 281 ports with their directions (the GDS by its labels). The abstract's 283 pins, supply straps included, are those of r13's abstract. After the run, the check's bad case (`make views-check-bad`, a copy of r14's views whose abstract lacks rec_ready) failed as intended: "FAIL  suining_tpi.lef: lacks port rec_ready".

Not run
-------

- The kit's extra DRC rules on the released GDS. They ran once on the GDS of r11 (runs/drc_extra_r11.rst), and take about three hours at this size.
- The comparison of the views' netlist, SPEF and SDC in OpenSTA against sign-off's flat figures, made on r11 only.
