Run r13: second full pass and sign-off
======================================

Run r13 took the frozen RTL (commit 6905373) to GDS with the flow of commit 48cad66: the changes of r12 (runs/closure_r12.rst) and the fixes of the review of the changed plan (doc/design_review.rst, L1 to L9). The synthesized netlist was byte for byte that of r11. `make signoff` then ran every check of the sign-off command in modes func and shift at the slow, typical and fast corners, and the project's own checks.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - r11
     - r13
   * - placement
     - 9 min
     - 6 min; 486 registers moved into the macro bands, 10 to 12 um from their pins on average (168 to 784 um before)
   * - clock trees
     - 8 min, 1,591 gate clones
     - 11 min, 2,896 gate clones; SRAM clock leads 0.126 to 0.219 ns on the estimate; scan_clk legs of 17 and 12 buffers, 0.044 and 0.013 ns from the clk_smp mean on the estimate
   * - global route
     - 25 min, 0 overflow
     - 25 min, 0 overflow with Metal3 at 0.4 (the first attempt at 0.5 ended with 12 horizontal overflows at the west mouths of the history channels, GRT-0116); setup met and hold -0.059 ns with its 0.05 ns margin at one scan input after the repair
   * - detailed route
     - 84 min, 29,329 violations after the first pass
     - 61 min with two antenna rounds, 15,596 after the first pass, 0 at the end
   * - final report and GDS
     - 7 min
     - 6 min

Sign-off
--------

The whole run ended SIGNOFF FAIL. Every failing item is now a row of signoff/pending with its figure and cause:

- slack: setup func slow -0.399 ns at 131 endpoints (TNS -12.08 ns), u_pipe_1 queue and table logic into the phase-table enables (A_MEN); hold func -0.182 / -0.080 / -0.025 ns at the phase-table write data (u_pipe_1.access_wdata to A_DIN); hold shift -0.134 / -0.078 / -0.066 ns from the APB inputs (paddr to u_bridge.held_addr), since the pclk tree now arrives with the clk_smp tree in shift mode. The flow's repair ran on estimated wires, and the ECO stage that repairs on the extracted layout is not yet part of `make signoff`.
- electrical: slew on 18 pins at slow (worst 0.970 ns against 0.595 ns at the phase-table A_WEN) and capacitance on 22 pins (worst 388 fF against 300 fF at u_history.read_data[145]/Q, a band register driving the logic to the west). r11 had 36 and 70.
- sdc: the func-mode port delays that the scan ports now carry are covered by no [[timing.port]] entry of the specification's limits, which budget the scan ports in shift mode only. This is a gap in the limits and is listed as such.
- Rows of the old list that the command reported as covering nothing, and which were removed: output_hold/shift (the APB outputs now meet hold in shift mode), clocks port_skew/shift and clocks slew (met in both modes), constrained input_delay and output_delay in func, and exceptions paths (the scan false paths are gone).

Passing: lock, design, size, structure, coverage, bench, equiv, antenna, crossings, placement, parasitics, corners, grid, routing, power, macros, rtl, and the checks listed under "Later checks" below. constrained, exceptions and clocks passed every item, and failed only on the rows of the old pending list that now cover nothing. The whole run took 33 minutes with ten threads.

Own checks
----------

Clock report, extracted, clk_smp at slow in func mode, by sink class:

.. list-table::
   :header-rows: 1

   * - class
     - count
     - min
     - mean
     - max
   * - ungated flop
     - 2,325
     - 1.895
     - 2.094
     - 2.268
   * - gate clock pin
     - 2,928
     - 2.055
     - 2.147
     - 2.741
   * - gated flop
     - 6,320
     - 2.193
     - 2.343
     - 3.082

Skew clk_smp 1.187 / 0.867 / 0.659 ns at slow / typical / fast (r11: 0.897 / 0.620 / 0.460), clk_sys 0.047 ns, pclk 0.016 ns. Insertion clk_smp 3.082 ns in func and 3.197 ns in shift at slow. In shift mode the clk_sys and pclk means are 2.681 and 2.719 ns against clk_smp's 2.358 ns on the extracted layout, within sign-off's port-skew allowance.

The tail is one kind of path. The latest sink, u_pipe_0.access_wdata[40], is clocked through clkbuf_leaf_559_smp_clock, a leaf buffer that drives four sinks on 0.43 pF of wire (0.47 ns), and then through u_pipe_0.u_clock_gate.u_cell_clone_1019, which sees that slow edge and adds 0.61 ns into a load of 0.01 pF. The gate clock pins themselves spread by 0.686 ns. Smaller gate groups brought the clock slew under 150 ps, but the tree builder clustered far-apart gate pins behind single leaf buffers. The next attempt limits the cluster diameter of the tree builder.

SRAM clock leads at slow, extracted (target 0.2 to 0.4 ns): u_cal 0.305, u_hist_0 0.290, u_hist_1 0.307, u_hist_2 0.178, u_hist_3 0.215, u_hist_4 0.113, u_pipe_0.u_phase_0 -0.048, u_pipe_0.u_phase_1 -0.204, u_pipe_1.u_phase_0 0.291, u_pipe_1.u_phase_1 0.260 ns. u_pipe_0's tables hang on chains of seven and eight buffers from an early net, whose wire the estimate missed.

Worst paths
-----------

The worst path of each mode and corner, from the sign-off run's timing reports (extracted parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - worst setup path
     - hold (ns)
     - worst hold path
   * - func, slow
     - -0.399
     - u_pipe_1.queue_count[2] to u_pipe_1.u_phase_1/u_macro/A_MEN
     - -0.182
     - u_pipe_1.access_wdata[33] to u_pipe_1.u_phase_1/u_macro/A_DIN[33]
   * - func, typical
     - +2.283
     - u_rst_sys.stage[3] to rec_valid
     - -0.081
     - u_pipe_1.access_wdata[33] to u_pipe_1.u_phase_1/u_macro/A_DIN[33]
   * - func, fast
     - +3.019
     - u_pipe_1.u_correct/capture_coeff[141] to scan_out[3]
     - -0.025
     - u_pipe_1.access_wdata[33] to u_pipe_1.u_phase_1/u_macro/A_DIN[33]
   * - shift, slow
     - +14.365
     - rst_sys_n to rec_valid (test-mode reset bypass)
     - -0.134
     - paddr[11] to u_bridge.held_addr[9]/D
   * - shift, typical
     - +16.151
     - rst_sys_n to rec_valid
     - -0.078
     - paddr[11] to u_bridge.held_addr[9]/D
   * - shift, fast
     - +17.145
     - rst_sys_n to rec_valid
     - -0.066
     - paddr[11] to u_bridge.held_addr[9]/D

The func-mode setup miss starts in the queue and table logic of u_pipe_1, about a millimetre west of the phase tables, and ends at the enable behind the wrapper's gate, which has no register of its own at the pin. The func-mode hold miss is the table write data, a register shared by both tables of the pipe, which stays at its logic. The shift-mode hold miss is the APB input against the pclk tree, which arrives 0.36 ns after the scan_clk mean in shift mode on the extracted layout.

Pending list
------------

After the whole run, the rows that covered nothing were removed and the new misses listed (signoff/pending). A run of the failing groups with the new list and --record (``signoff run signoff/suining_tpi.toml --only slack,clocks,electrical,constrained,exceptions,sdc,placement,routing,power --record -j 6 --out build/signoff/r13_pending``, 13 minutes) gave::

    OPEN  electrical   7 of 19 items passed, 292 s
    OPEN  slack        35 of 42 items passed, 294 s
    PASS  placement    3 of 3 items passed, 296 s
    PASS  power        6 of 6 items passed, 605 s
    PASS  clocks       16 of 16 items passed, 663 s
    PASS  constrained  19 of 19 items passed, 663 s
    PASS  exceptions   3 of 3 items passed, 663 s
    OPEN  sdc          23 of 25 items passed, 664 s
    PASS  routing      6 of 6 items passed, 762 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared

So every failing item of r13 stands in the list, and runs/signoff.csv holds r13's figures. A whole run with the new list was not made in this pass.

The own checks of make signoff on the final database ended with one failure, sram_paths, since its enable-path miss had no row yet when they ran; with the row in place the check prints ``sram_paths: FAIL (pending: sram_path_slack)``. The other results: clock_report FAIL on its three pending rows (clock_tree_skew, clock_tree_insertion, sram_clock_lead), hold_report PASS (1,296 hold cells, 21,163 um2, 1.70% of 1.243 mm2: macro pin 0.35%, sample port 0.42%, scan chain 0.51%, domain crossing 0.01%, other 0.41%), scan_trace PASS, sram_registers met (every read capture register 28 to 45 um from its pin; read paths +0.718 ns or more at slow, r11: -0.054 ns), floorplan PASS, scan_sim PASS through all eight chains and its bad case failing as intended, xsim and xsim_gates PASS. make own-checks-bad failed each check on its broken database copy as intended.

Later checks
------------

gatesim (the bench on the final netlist from four seeds), mutants (27 of 30 and 17 of 20 caught, the same six survivors), ir (VDD 0.39%, VSS 0.33% against 3%, fed at the 221 and 192 TopMetal2 crossings), drc (the kit's main rules; the extra rules are left out at this size and ran on the r11 GDS), lvs and goals passed. Power was 86.3 mW on the workload at typical, of which 52.6 mW is clock power (r11: 71.9 mW); the 2,896 gate clones and the scan_clk legs account for the rise. The run's figures differ from runs/signoff.csv, which held r11's, so the record check failed; the figures were renewed with --record.

Not run or not done
-------------------

- The ECO stage on the extracted layout (flow/eco.tcl) was developed on the database of r11 beside this run, and was not run on r13.
- The hand-off views of r13 were built, and their own check failed: the func-mode Liberty model holds hold arcs from scan_in to clk_sys registers that flat timing does not have, since the func-mode crossing from clk_smp to clk_sys has no hold check. The check's comparison must leave out arcs that an exception removes from flat timing.
- The kit's extra DRC rules ran on the GDS of r11 (runs/drc_extra_r11.rst), not of r13.
