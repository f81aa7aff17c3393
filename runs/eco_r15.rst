ECO stage with a limit share and further rounds (runs r14m and r15)
===================================================================

Run r14 ended SIGNOFF FAIL on one pin: u_history.read_data[144]/Q drove 311.8 fF at slow against the 300 fF of its flop (runs/release_r14.rst). These two runs find its cause and show the fix.

Cause
-----

The net was not among the nets that r14's ECO stage changed (its touched-net list does not name it), and its pins did not change. Its routes in the DEF of the base and of the eco variant differ: the detailed route of the ECO round ripped it up beside the nets that it did route, and laid it again with new jogs on Metal4 and Metal5 and four more vias. Its extracted wire capacitance at slow went from 0.2517 to 0.2734 pF in the SPEF's units (282 to 306 fF with the slow factor of 1.12), and the pin then stood over its limit. Before the change it was at about 96% of the limit, and the first round buffered only pins over their limit (`report_check_types -violators` at slow). The flop (sg13g2_sdfrbpq_1, a read-capture register of the history band) drives a nand2 in u_dispatch about 1,040 um away and the next flop of its scan chain beside it.

The fix (commit 557207b)
------------------------

- Both rounds take every pin at 90% of its slew or capacitance limit or more, at any of the three corners, on the extracted values (flow/eco_buffers.tcl, read from a `report_check_types -max_count` list of every pin with a limit; a line that does not parse stops the round). A macro pin gets a sg13g2_buf_4 just outside the macro, the weak driver of any other such pin a sg13g2_buf_8 beside it, as before.
- Further rounds (flow/eco_margin.tcl, ECO_MARGIN_ROUNDS = 2 3 in flow/flow.mk) read the eco layout with its own extraction, buffer the pins at that share, repair the setup and hold that the buffers change (setup margin 0, hold margin 0.05 ns), legalize with every other cell locked, and route, fill and stream the eco variant again. A round that finds no pin at the share writes nothing, and the rounds stop.

Run r14m: a further round alone on r14's eco layout
---------------------------------------------------

flow/eco_margin.tcl, flow/eco_route.tcl, flow/rename_nets.tcl and flow/eco_report.tcl of commit 557207b on a copy of r14's eco variant in a scratch work folder, with 3 threads beside other runs. No sign-off run was made of it.

- 31 pins at 90% or more of a limit (capacitance at the read-capture flops of the history, calibration and pipe SRAMs, and at five SRAM pins); 5 SRAM pins and 21 drivers buffered; no setup or hold repair was needed in the round; legalization moved one buffer 104.6 um; 52 nets lost their wires.
- The route took 38 min at 3 threads (941 violations after its first pass, 0 at the end), one antenna round 38 min more.
- After, on its own extraction (slow / typical / fast): setup +0.093 / +2.388 / +3.153 ns, hold +0.039 / +0.058 / +0.055 ns, no slew or capacitance miss (r14: one capacitance pin, hold +0.160 / +0.145 / +0.087 ns).

The capacitance pin was mended, and hold fell by up to 0.12 ns at slow. The worst hold endpoints after the round (its own report at slow) are u_pipe_0.u_phase_1/u_macro/A_DIN[33] and u_pipe_0.u_phase_0/u_macro/A_DIN[33] at +0.04 and +0.07 ns, whose driver u_pipe_0.access_wdata[33]/Q is one of the 21 that got a sg13g2_buf_8. The buffer drives the SRAM data pins with a sharper slew and less delay, and the macro's hold time grows as its input slew falls; the round's placement estimate of the new nets saw +0.081 ns at slow and added no hold cell. This is a weakness of the rule, which puts a strong buffer in front of every load of a net, SRAM data pins included; it is not addressed yet.

Run r15: the ECO stage of 557207b on r14's layout
------------------------------------------------

Run r15 is `make signoff` and then `make views`, 8 threads, in the checkout of the release run r14, with its build folder, after `git pull` to 557207b. The stamps of synthesis, floorplan, placement, the tree and the routes take the same content at 557207b as at f43c8a1, so make kept the base variant of r14 and reran the ECO stage (its stamp list now names the two new scripts), sign-off and the own checks. The pending list of commit 206ac9e, without the capacitance row, was pulled in at 17:30, as the third round started and before sign-off started at 18:00. It is not a run from a fresh clone: the base variant is r14's. It started at 15:23 UTC on 2026-12-21.

.. list-table::
   :header-rows: 1

   * - round
     - pins at 90% or more
     - buffered
     - hold cells
     - nets rerouted
     - route (8 threads)
     - after, on its own extraction
   * - 1 (flow/eco.tcl)
     - read on the base variant's extraction, with the setup path drivers as before
     - 17 SRAM pins, 114 drivers
     - 743
     - 1,776
     - 18 min, then antenna rounds of 19 and 16 min (5,088 violations after the first pass, 0 at the end)
     - setup +0.095 / +2.388 / +3.134 ns, hold +0.146 / +0.137 / +0.086 ns; capacitance 2 / 2 / 0 pins (hold15077/X 368 fF and hold15094/X 352 fF at slow, two hold cells that repair put on long nets)
   * - 2 (flow/eco_margin.tcl)
     - 10: the two hold cells, six read-capture flops, u_hist_2 A_DIN[24] (slew 0.538 against 0.595 ns)
     - 1 SRAM pin, 8 drivers
     - 0
     - 18
     - 13 min, one antenna round of 14 min (381 violations after the first pass)
     - setup +0.089 / +2.388 / +3.134 ns, hold +0.146 / +0.137 / +0.085 ns; no slew, capacitance or fanout miss
   * - 3
     - 1: u_history.read_data[60]/Q at 270.6 fF (90.2%)
     - 1 driver
     - 0
     - 2
     - 15 min, no antenna round (59 violations after the first pass)
     - unchanged from round 2

The first round took 81 min (figures before 4 min 36 s, repair and the port-hold sessions 10 min 37 s, route and antennas 53 min 24 s, final report and GDS 7 min 46 s, figures after 4 min), the two further rounds 77 min together. The first round's figures before the change equal r14's, since the base variant is the same.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 274 s
   PASS  slack        42 of 42 items passed, 284 s
   OPEN  sdc          23 of 25 items passed, 902 s
   PASS  drc          3 of 3 items passed, 2207 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN suining_tpi (not signed off): 29 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults

sdc stays open on the two rows of the limits' gap (scan_in and scan_out have no [[timing.port]] in func mode). Every other check passed.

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

The worst setup path at func slow is u_pipe_1.u_correct/capture_position[0] to u_pipe_1.u_correct/offset_diff[13]/D, and the worst recovery path u_rst_smp.stage[3] to u_pipe_1.mem_rdata[30]/RESET_B. Output hold +0.187 ns or more. Clock-pin slew 103 ps at typical; port skew 0.340 ns (func, clk_smp, 0.5 ns allowed) and 0.355 ns (shift, 1.2 ns allowed). Power 87.0 mW on the bench workload (clock 53.2 mW, SRAMs 8.2 mW), IR drop 0.31% (VSS) and 0.30% (VDD). DRC ran the 590 main rules with no violation; LVS compared 433,741 instances, 69,743 nets and 283 ports with no fault; 0 router violations, 0 antenna nets. Cell area 1.263 mm2 (1,262,744 um2), 69,376 placed cells.

Own checks
----------

.. code-block:: text

   clock_report: FAIL (pending: sram_clock_lead)
   hold_report: PASS
   scan_trace: PASS
   sram_paths: PASS

- clk_smp skew 0.577 ns (func slow, the worst of both modes and every corner) and insertion 2.605 ns (shift slow), both met; clk_sys 0.077 / 2.687 ns, pclk 0.015 / 2.746 ns.
- SRAM clock lead at slow: u_hist_2 0.096 ns, u_hist_4 0.176 ns and u_hist_3 0.183 ns against 0.2 ns (missed, pending); the other seven macros 0.236 to 0.334 ns.
- Hold buffers 2,041 cells, 2.64% of the standard-cell area (macro pins 0.35, sample port 0.42, scan chains 1.15, domain crossings 0.01, other 0.71).
- scan_trace: 8,845 flops in 8 chains. sram_paths: every judged register in its band, read and write paths met.
- floorplan, scan_sim (8 chains), scan_sim_bad, xsim and xsim_gates: PASS. own checks: 0 of 9 failed, 1 failed on the pending list only; own-checks-bad: the clock, hold and SRAM checks fail on their broken copies as intended. `make signoff` exited 0 at 18:54.

Views
-----

`make views` (18:54 to 19:08) built all six kinds from r15's eco database and the sign-off run's parasitics, and the views check passed: every view names the RTL's 281 ports with their directions (the func and shift SDCs name 280 and 278 of them, each in the RTL and on the right direction), the LEF outline is the database's 1660.320 x 2491.020 um, and the slow models' arcs lie within 1.90 ps of flat timing (304 setup, 298 hold and 242 clock-to-output arcs in func; 304, 304 and 242 in shift; 5 ps allowed).

What remains
------------

- r15 kept r14's base variant, so it is not the fresh-clone release run that the ECO change still needed. That run is r17 (runs/release_r17.rst, release 1.1), whose databases equal r14's layout and r15's ECO result byte for byte.
- The further rounds cost 77 minutes, and round 3 ran for one pin at 90.2% of its limit.
- In r14m a strong buffer in front of SRAM data pins took their hold down to +0.04 ns at slow. r15's rounds 2 and 3 did not move hold (+0.146 / +0.137 / +0.085 ns before and after), but a rule that keeps SRAM data pins behind a weaker stage, or leaves hold repair to judge them on the extracted route, has not been written or tried.

Report excerpts
---------------

Worst setup and hold path of each mode and corner (sign-off's slack group, r15):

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

Clock report (flow/clock_report.tcl, r15, on the sign-off run's extraction):

.. code-block:: text

   CLOCK TREES, worst of modes func and shift at corners slow, typ, fast
     tree        skew at          insertion at           latest sink
     clk_smp    0.577 func slow       2.605 shift slow   u_pipe_0.u_correct/capture_coeff\[21\]$_DFFE_PN0P_/CLK
     clk_sys    0.077 func fast       2.687 shift slow   u_fifo/rec_data\[55\]$_DFFE_PN0P_/CLK
     pclk       0.015 func slow       2.746 shift slow   u_bridge.held_wdata\[12\]$_DFFE_PP_/CLK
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
