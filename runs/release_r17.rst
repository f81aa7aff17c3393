Release run r17 (release 1.1)
=============================

Run r17 is the release run: one `make signoff` from a fresh clone with an empty build folder, with 8 threads (THREADS and FLOW_CORES at their defaults), on the machine's installed tools. Since commit c4856f1 `make signoff` also writes the hand-off views and runs their check, beside the own checks, so no separate `make views` was run. The run started at 20:10:45 UTC on 2026-12-21 and `make signoff` ended at 01:21 UTC on 2026-12-22 (01:20:57), with exit status 0 (18,611 s).

.. code-block:: text

   git clone <project> rel3; cd rel3; ln -s <empty folder> build
   make signoff THREADS=8

The clone was taken at commit c4856f1 and was not moved while the run went on. The commits after it on the main line change records and documents only. The run before it, r16 (a fresh clone of 25adca3 at 19:15), was ended in its detailed route when the machine's processes were stopped, and decided nothing.

Same result as r15
------------------

The run reproduced r14's layout and r15's ECO stage exactly:

- The synthesized netlist, the placement, the tree, the route guides, the detailed route (5_2_route.odb), the base variant's final DEF and netlist are byte for byte those of r14. The base variant's SPEF differs only in its date line. The global-route database (5_1_grt.odb) differs from r14's in 999 bytes, and is byte for byte that of r16; its guides are r14's, and the detailed route that follows it is r14's, so the difference reaches no later stage. What those bytes hold has not been read.
- The ECO stage's figures in all three rounds equal r15's, and the final database (eco/6_final.odb) is byte for byte r15's. The final GDS differs from r15's only in the 399 date records (BGNLIB and BGNSTR) of its 9,944,886 records, compared record by record; the same comparison between r14's and r15's GDS found 8,193,387 other records that differ.
- The sign-off report equals r15's in each of its 308 items (status and text) and in every figure but the RTL simulation's run time.

So the extra-rule DRC of r15's GDS (runs/drc_extra_r15.rst: 862 rules, no violation) applies to the released GDS, whose shapes and cells are the same.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis, floorplan
     - 20:12
     - 51,773 cells (47,909 without buffers and ties)
   * - placement
     - 20:19
     - SRAM registers moved into their bands
   * - tree
     - 20:30
     -
   * - global route
     - 20:48
     - 0 overflow
   * - detailed route, antennas, fill
     - 21:56
     - 16,221 violations after the first pass, 0 at the end (detailed route 29 min); three antenna rounds (44, 3 and 2 nets)
   * - final report, GDS
     - 22:04
     -
   * - ECO stage, three rounds
     - 00:28
     - round 1: 17 SRAM pins and 114 drivers buffered, 743 hold cells, 1,776 nets rerouted; round 2: 1 SRAM pin and 8 drivers, 18 nets; round 3: 1 driver (a pin at 90.2% of its capacitance limit), 2 nets
   * - sign-off
     - 01:06
     - SIGNOFF OPEN, 29 passed, open sdc
   * - own checks and views
     - 01:21
     -

The layout took 1 hour 54 minutes and the ECO stage 2 hours 24 minutes, against 2 hours 11 minutes and 158 minutes in r14 and r15, which ran beside other work.

The ECO stage
-------------

On the base variant's extraction, before the change (slow / typical / fast, union SDC): setup -0.901 / +2.390 / +3.077 ns (TNS -28.47 ns at slow), hold -0.151 / -0.088 / -0.070 ns, slew 17 / 11 / 9 pins, capacitance 27 / 11 / 0 pins. After round 1: setup +0.095 / +2.388 / +3.134 ns, hold +0.146 / +0.137 / +0.086 ns, capacitance 2 / 2 / 0 pins (two hold cells on long nets). After round 2 and after round 3: setup +0.089 / +2.388 / +3.134 ns, hold +0.146 / +0.137 / +0.085 ns, no slew, capacitance or fanout miss. Round 1's detailed route took 16.8 min, then antenna rounds of 12.4 and 13.8 min; round 2's 13.5 min and one antenna round of 13.8 min; round 3's 12.5 min with no antenna round.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        42 of 42 items passed, 248 s
   OPEN  sdc          23 of 25 items passed, 629 s
           fail input_delay/func: scan_in[5], scan_in[6]: no [[timing.port]] gives input_ns (the SDC has [0, 3.3] ns against the mean clock arrival at slow_1p08V_125C) [open: ...]
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 4.2] ns against the mean clock arrival at slow_1p08V_125C) [open: ...]
   PASS  drc          3 of 3 items passed, 2068 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN suining_tpi (not signed off): 29 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, bench, coverage, crossings, equiv, placement, parasitics, electrical, slack, corners, antenna, grid, constrained, clocks, exceptions, routing, power, macros, rtl, lvs, gatesim, drc, ir, mutants, goals and record. sdc is open only on the two rows of the limits' gap: the specification's limits give scan_in and scan_out no [[timing.port]] budget in func mode, where the SDC gives them port delays. The sign-off run took 37 minutes.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst hold path
   * - func, slow
     - +0.095 (recovery +0.089)
     - +0.146
     - u_ingress/word[15] to u_hist_2/u_macro/A_DIN[31]
   * - func, typical
     - +2.423
     - +0.137
     - u_ingress/word[15] to u_hist_2/u_macro/A_DIN[31]
   * - func, fast
     - +3.421
     - +0.085
     - u_ingress/word[19] to u_hist_3/u_macro/A_DIN[3]
   * - shift, slow
     - +16.595
     - +0.266
     - scan_in[7] to u_rst_p.stage[0]/SCD
   * - shift, typical
     - +17.467
     - +0.185
     - scan_in[7] to u_rst_p.stage[0]/SCD
   * - shift, fast
     - +17.974
     - +0.109
     - u_bridge.answer_rdata[25] to u_bridge.prdata[25]/D

The worst setup path at func slow is u_pipe_1.u_correct/capture_position[0] to u_pipe_1.u_correct/offset_diff[13]/D, and the worst recovery path u_rst_smp.stage[3] to u_pipe_1.mem_rdata[30]/RESET_B. Output hold +0.187 ns or more. Clock-pin slew 103 ps at typical; port skew 0.340 ns (func, clk_smp, 0.5 ns allowed) and 0.355 ns (shift, 1.2 ns allowed). Power 87.0 mW on the bench workload (clock trees 53.2 mW, SRAMs 8.2 mW), IR drop 0.31% (VSS) and 0.30% (VDD). DRC ran the 590 main rules with no violation; LVS compared 433,741 instances, 69,743 nets and 283 ports with no fault; 0 router violations, 0 antenna nets. Cell area 1.263 mm2 (1,262,744 um2, 59.3% with the macros), 69,376 placed cells, 4.45 m of wire.

Own checks
----------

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

- clk_smp skew 0.577 ns (func slow, the worst of both modes and every corner) and insertion 2.605 ns (shift slow), both met; clk_sys 0.077 / 2.687 ns, pclk 0.015 / 2.746 ns.
- SRAM clock lead at slow: u_cal 0.265, u_hist_0 0.271 to 0.272, u_hist_1 0.283, u_hist_2 0.096, u_hist_3 0.183, u_hist_4 0.176, u_pipe_0's tables 0.299 and 0.280, u_pipe_1's tables 0.236 and 0.334 ns. Three history macros miss the 0.2 ns low end, which stays in signoff/pending.
- Hold buffers: 2,041 cells, 33,329 um2, 2.64% of the 1,262,744 um2 of standard cells (macro pins 0.35%, sample port 0.42%, scan chains 1.15%, domain crossings 0.01%, other 0.71%), against 8%.
- scan_trace: 8,845 flops in 8 chains (1,105 in chains 0 to 2, 1,106 in chains 3 to 7), 6 lockup latches. scan_sim: every chain shifts random, alternating and all-ones patterns. sram_paths: every judged register in its band, read and write paths met. floorplan, xsim and xsim_gates pass.
- own-checks-bad: the clock, hold and SRAM checks fail on their broken copies of the database, as intended (3 passed, 0 failed).

These are the figures of r15's own checks, as its database is the same.

Views
-----

`make signoff` wrote the views from 01:05 to 01:19, beside the own checks: the GDS, the abstract, the netlist, the five timing models (func at slow, typical and fast, shift at slow and fast, each in an OpenROAD session of its own corner), the three SPEF copies and the two SDC files, and then ran the views check:

.. code-block:: text

   PASS  suining_tpi_func_slow.lib: 304 setup arcs within +0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.287 to -0.067 ns
   PASS  suining_tpi_func_slow.lib: 298 hold arcs within +0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.235 to -0.067 ns
   PASS  suining_tpi_func_slow.lib: 242 clock-to-output arcs within -1.90 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.238 to -0.081 ns
   PASS  suining_tpi_shift_slow.lib: 304 setup arcs within +0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.545 to -0.120 ns
   PASS  suining_tpi_shift_slow.lib: 304 hold arcs within -0.01 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.241 to -0.113 ns
   PASS  suining_tpi_shift_slow.lib: 242 clock-to-output arcs within -1.90 ps of flat timing at slow (at most 5 ps); against the derated flat figures -0.213 to -0.154 ns
   views check: PASS

Every view names the RTL's 281 ports with their directions (the GDS by its labels; the func and shift SDCs name 280 and 278 of them, each in the RTL and on the right direction), and the abstract's outline is the database's 1660.320 x 2491.020 um. After the run, the check's bad case (`make views-check-bad`, a copy of r17's views whose abstract lacks rec_ready) failed as intended: "FAIL  suining_tpi.lef: lacks port rec_ready".

What is open
------------

- SIGNOFF PASS is blocked by the limits' gap (sdc: input_delay/func and output_delay/func on the scan ports), which the project cannot close without a [[timing.port]] budget for scan_in and scan_out in func mode.
- The SRAM clock lead misses its 0.2 ns low end at u_hist_2 (0.096 ns), u_hist_4 (0.176 ns) and u_hist_3 (0.183 ns) at slow, after three attempts, and stays in signoff/pending; the skew of 0.6 ns that counts the SRAM pins is met.
- The hold cost of the limit-share rule at SRAM data pins (seen in the trial r14m, runs/eco_r15.rst) is not addressed; in r17 hold is +0.085 ns or more.
- The OpenSTA comparison of the views' netlist, SPEF and SDC with sign-off's flat figures was made on r11 only.

Report excerpts
---------------

Worst setup and hold path of each mode and corner (sign-off's slack group, r17):

.. code-block:: text

   setup/func/slow_1p08V_125C       0.095229 ns (at least 0), u_pipe_1.u_correct/capture_position[0]$_DFFE_PN0P_/Q to u_pipe_1.u_correct/offset_diff[13]$_DFFE_PN0P_/D
   hold/func/slow_1p08V_125C        0.14578 ns (at least 0), u_ingress/word[15]$_DFF_P_/Q to u_hist_2/u_macro/A_DIN[31]
   setup/func/typ_1p20V_25C         2.4227 ns (at least 0), rec_ready to u_fifo/rec_data[2]$_DFFE_PN0P_/D
   hold/func/typ_1p20V_25C          0.13694 ns (at least 0), u_ingress/word[15]$_DFF_P_/Q to u_hist_2/u_macro/A_DIN[31]
   setup/func/fast_1p32V_m40C       3.4206 ns (at least 0), scan_in[4] to u_fifo/discard_count[5]$_DFFE_PN0P_/SCD
   hold/func/fast_1p32V_m40C        0.084652 ns (at least 0), u_ingress/word[19]$_DFF_P_/Q to u_hist_3/u_macro/A_DIN[3]
   setup/shift/slow_1p08V_125C      16.595 ns (at least 0), scan_lockup_7_0/Q to u_ingress/word[4]$_DFF_P_/SCD
   hold/shift/slow_1p08V_125C       0.26633 ns (at least 0), scan_in[7] to u_rst_p.stage[0]$_DFF_P_/SCD
   setup/shift/typ_1p20V_25C        17.467 ns (at least 0), scan_lockup_7_0/Q to u_ingress/word[4]$_DFF_P_/SCD
   hold/shift/typ_1p20V_25C         0.18519 ns (at least 0), scan_in[7] to u_rst_p.stage[0]$_DFF_P_/SCD
   setup/shift/fast_1p32V_m40C      17.974 ns (at least 0), scan_lockup_7_0/Q to u_ingress/word[4]$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C       0.1085 ns (at least 0), u_bridge.answer_rdata[25]$_DFFE_PN0P_/Q to u_bridge.prdata[25]$_DFFE_PN0P_/D

Clock report (flow/clock_report.tcl, r17, on the sign-off run's extraction), mode func at slow:

.. code-block:: text

   CLOCK TREES, mode func, corner slow, 6_final, parasitics extracted, slow_1p08V_125C.spef
     tree     corner  sinks      min     mean      max     skew  gates aside  within 0.6 / 3.0 ns
     clk_smp  slow    11588    1.905    2.243    2.482    0.577        0.577  yes
     clk_sys  slow      117    1.094    1.132    1.164    0.070        0.070  yes
     pclk     slow       89    0.885    0.893    0.901    0.015        0.015  yes
   SINK CLASSES, mode func, corner slow
     tree     class            count      min     mean      max   spread
     clk_smp  ungated flop      2325    1.905    2.109    2.283    0.378
     clk_smp  gate clock pin    2928    1.970    2.143    2.289    0.319
     clk_smp  gated flop        6320    2.130    2.339    2.482    0.353
     clk_smp  SRAM pin            15    1.943    2.048    2.181    0.238
     clk_sys  ungated flop       112    1.094    1.132    1.164    0.070
     clk_sys  lockup latch         5    1.119    1.136    1.164    0.044
     pclk     ungated flop        88    0.885    0.893    0.901    0.015
     pclk     lockup latch         1    0.897    0.897    0.897    0.000
   SRAM CLOCK LEAD, mode func, corner slow
     tree     pin                                   arrival    flops     lead  within 0.2 to 0.4 ns
     clk_smp  u_cal/u_macro/A_CLK                     2.012    2.277    0.265  yes
     clk_smp  u_hist_0/u_macro/A_CLK                  2.005    2.277    0.272  yes
     clk_smp  u_hist_0/u_macro/B_CLK                  2.006    2.277    0.271  yes
     clk_smp  u_hist_1/u_macro/A_CLK                  1.994    2.277    0.283  yes
     clk_smp  u_hist_1/u_macro/B_CLK                  1.994    2.277    0.283  yes
     clk_smp  u_hist_2/u_macro/A_CLK                  2.181    2.277    0.096  no
     clk_smp  u_hist_2/u_macro/B_CLK                  2.181    2.277    0.096  no
     clk_smp  u_hist_3/u_macro/A_CLK                  2.094    2.277    0.183  no
     clk_smp  u_hist_3/u_macro/B_CLK                  2.094    2.277    0.183  no
     clk_smp  u_hist_4/u_macro/A_CLK                  2.101    2.277    0.176  no
     clk_smp  u_hist_4/u_macro/B_CLK                  2.101    2.277    0.176  no
     clk_smp  u_pipe_0.u_phase_0/u_macro/A_CLK        1.978    2.277    0.299  yes
     clk_smp  u_pipe_0.u_phase_1/u_macro/A_CLK        1.997    2.277    0.279  yes
     clk_smp  u_pipe_1.u_phase_0/u_macro/A_CLK        2.041    2.277    0.236  yes
     clk_smp  u_pipe_1.u_phase_1/u_macro/A_CLK        1.943    2.277    0.334  yes
