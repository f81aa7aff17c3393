ECO stage on the routed database of run r13 (run r13e)
=====================================================

Run r13 left setup, hold, slew and capacitance misses that only the extracted layout shows (runs/signoff_r13.rst). Run r13e is the ECO stage of flow commit f43c8a1 (`make eco`, with `make signoff` now running it) on the base variant of r13 in build/flow, with 8 threads beside other runs, followed by a whole sign-off run of the eco variant with 6 threads:

.. code-block:: text

   make eco -o build/flow/results/ihp-sg13g2/suining_tpi/base/6_final.odb FLOW_CORES=8
   signoff run signoff/suining_tpi.toml -j 6 --out build/signoff/r13e

`-o` keeps make from rebuilding the base variant, whose stamps a dry run cannot show. The stage is round 2 of runs/eco_r11.rst (buffers chosen on the extracted timing, hold margin 0.15 ns, global route opened before the first edit), with the global-route layer adjustments of flow/grt.tcl (Metal2 0.65, Metal3 0.4, Metal4 and Metal5 0.15) in place of 0.3 and 0.15.

The stage
---------

- Before: the stage's own figures on the union SDC with its three corners loaded (slow / typical / fast): setup -0.399 / +2.298 / +3.219 ns (TNS -12.08 ns at slow), hold -0.182 / -0.153 / -0.153 ns, slew 18 / 6 / 3 pins, capacitance 24 / 7 / 1 pins.
- Buffers on the extracted timing: 12 SRAM pins and 56 drivers. On the extracted parasitics slow setup then stood at -0.012 ns and hold at -0.221 ns before repair started.
- Repair: 891 sg13g2_dlygate4sd3_1 from hold repair, and 96 buffers (14 sg13g2_buf_1, 3 sg13g2_buf_2, 13 sg13g2_buf_4, 66 sg13g2_buf_8) from the step above and repair_design; 8 cells resized, none removed. Legalization moved the 995 new and resized cells by up to 129.9 um with every other cell locked. 1,980 nets lost their wires.
- Route: the detailed route took 991 s (4,562 violations after its first pass, 0 at the end). Antenna repair took two rounds (26 nets, then 1), each with a route of 1,123 and 974 s, and left no antenna violation.
- After: setup +0.014 / +2.286 / +3.213 ns, hold +0.103 / +0.109 / +0.087 ns, no slew, capacitance or fanout miss.

.. list-table::
   :header-rows: 1

   * - session (8 threads, beside other runs)
     - time
   * - figures before
     - 4 min 15 s
   * - repair
     - 8 min 28 s
   * - detailed route, two antenna rounds, fill
     - 52 min 5 s
   * - final report and GDS
     - 6 min 36 s
   * - net names
     - 15 s
   * - figures after
     - 5 min 1 s

Sign-off of the eco variant
---------------------------

.. code-block:: text

   SIGNOFF FAIL suining_tpi (not signed off): 26 passed; failed: slack, electrical, record; open: sdc

Every setup and hold check in func mode is met at every corner, as is electrical: slack and electrical failed only because the pending rows for setup at slow, hold in func and electrical found nothing left to cover ("remove the row"). record failed because the setup figure moved from -0.399 to +0.014 ns. sdc stays open on the limits' gap for the func-mode scan port budgets. The other groups passed: antenna, placement, parasitics, corners, exceptions, constrained, clocks, power, lvs, grid, rtl, routing, macros, ir, drc and mutants among them.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst hold path
   * - func, slow
     - +0.014
     - +0.103
     - u_pipe_1.access_wdata[32] to u_pipe_1.u_phase_1/u_macro/A_DIN[32]
   * - func, typical
     - +2.357
     - +0.109
     - u_pipe_1.access_wdata[44] to u_pipe_1.u_phase_1/u_macro/A_DIN[44]
   * - func, fast
     - +3.568
     - +0.085
     - qual_tag[1] to u_dispatch/port_tag[1]
   * - shift, slow
     - +16.588
     - +0.018
     - pwdata[5] to u_bridge.held_wdata[5]
   * - shift, typical
     - +17.458
     - +0.015
     - pwdata[5] to u_bridge.held_wdata[5]
   * - shift, fast
     - +17.966
     - -0.016 (2 endpoints)
     - pwdata[5] to u_bridge.held_wdata[5]

The worst setup path at slow is u_pipe_0.queue_count[2] to u_pipe_0.u_phase_1/u_macro/A_MEN. Output hold is met in both modes (shift, fast: +0.394 ns). Power is 86.37 mW, the cell area 1.2598 mm2.

The shift-mode miss at fast
---------------------------

The stage saw +0.18 ns of hold at pwdata[5] at fast, and sign-off -0.016 ns. Both paths are the same wire and cells; the input delay is not. Shift-mode port delays count from the mean arrival of scan_clk at the registers (at_mean_arrival), which takes a reference pin when the SDC is read. The stage reads the union SDC with three corners loaded and before any parasitics, and took u_pipe_0.access_wdata[33], whose clock arrives at 1.15 ns at fast; sign-off reads shift.sdc at one corner with its extraction and took u_pipe_1.u_correct/assembly[25], at 0.945 ns. A session with the fast corner alone that read shift.sdc before the parasitics still took the first pin (+0.18 ns); one that read it after them took sign-off's (-0.02 ns at pwdata[5] and pwdata[12], -0.007 and -0.005 ns at two scan inputs).

flow/eco_hold.tcl therefore runs after the repair session, once for each sign-off mode, with the fast corner, the parasitics and then that mode's SDC, and puts a delay cell at the data pin of each endpoint whose hold from an input port stays under 0.05 ns, where the setup slack of that mode at fast is at least 2 ns. On a copy of r13e's repaired database the shift session put one cell at each of 23 endpoints when its margin was 0.15 ns, and timed none under 0 ns after them; the func session found none under 0.05 ns. The session was added to flow/eco.tcl (commit ee987fc) before the release run reached its ECO stage, and this run did not have it.

Not run
-------

- The own checks ran on the eco variant afterwards (their figures are in runs/README.rst); the views were not built from it.
- The hold margin of 0.15 ns costs cells: 891 against 309 in round 1 on r11. Most sit on paths that had between 0.05 and 0.15 ns.
