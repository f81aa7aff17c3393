Spare-cell trials
=================

The trials s1 and s2 add the spare-cell groups of doc/plan.rst (section Spare cells) to the released design and run it from the floorplan to global route, at four threads, on r17's synthesized netlist. They are judged at global route, as any layout change is, before a detailed route is paid for.

s1: lattice only
----------------

s1 placed 159 groups of the first make-up (sg13g2_sdfrbp_1 and no delay cells), 35,196 um2, with the lattice alone. A lattice point in a macro moved to the nearest free place, so the channel between u_hist_2 and u_hist_3 took groups from two lattice rows, five at the bottom edge of its closed middle and four more added for reach at its top edge, and one group stood at the channel's mouth (x 970 um).

.. list-table::
   :header-rows: 1

   * - stage
     - r17 (no spares)
     - s1
   * - placement, worst setup / TNS (estimate, slow)
     - -0.04 / -0.13 ns
     - +0.01 / 0.00 ns
   * - tree, worst setup / TNS / hold (estimate)
     - -0.00 / -0.00 / +0.05 ns
     - -0.03 / -0.16 / +0.05 ns
   * - hold buffers at the tree
     - 1,247
     - 1,093
   * - global route, overflow
     - 0
     - 97 (Metal5 62, Metal4 26, Metal3 9)
   * - global route, wire length
     - 5.79 m
     - 6.02 m

The spare report passed on s1's placement (159 groups, no placed cell farther than 111.9 um from a group), and sign-off's structure, equivalence and crossings checks passed on its tree database with no entry for the spares: equivalence counts 8,845 registers, as in r17, since the tied spare flops are constant. The global route failed (GRT-0116). flow/congestion_report.tcl placed 44 of the 97 overflows in the channel between u_hist_3 and u_hist_2 and 44 over those two macros, all in the tiles from x 800 to 1200 um, that is at the channel's mouth, where the macros' wires turn west.

s1 also showed that the power grid's global connection skips do-not-touch instances (ODB-0383), so its spares had no supply connection.

Fixes for s2: each channel carries one line of groups along its middle, placed before the lattice, at most 180 um apart and half a spacing in from the channel's ends, and the do-not-touch marks are set after the global connection. The group takes the block's own flop (sg13g2_sdfrbpq_1) and two sg13g2_dlygate4sd3_1 (doc/design_review.rst, P3 and P7).

s2: channel lines
-----------------

s2 placed 147 groups of the second make-up (20 on the channel lines, 117 on the lattice, 10 added for reach), 2,352 cells of 36,540 um2, every one powered and marked do-not-touch, on the wire model fitted to sign-off's extraction (flow/set_rc.tcl, not yet on the main line). Placement -0.02 / -0.02 ns (worst setup / TNS, estimate at slow); after the tree 0.00 / 0.00 ns, hold +0.05 ns, 918 hold buffers. The global route failed (GRT-0116) with an overflow of 2 (one on Metal4, one on Metal5), wire length 5.87 m.

flow/congestion_report.tcl placed both overflows between u_hist_3 and u_hist_2, in the tiles at x 979 to 986 um, y 1138 to 1145 and 1224 to 1231 um: 15 to 50 um inside the channel's mouth (the macro column's west edge is at x 964.3 um), one over capacity each (18 of 17 and 22 of 21 tracks). The group c06r07b, added for reach, stands 16 to 52 um west of that mouth on the channel's middle line (x 912 to 948 um, y 1209.6 um), in the path of the wires that leave the channel to the west.

Not yet tried: a keep-out at each channel's mouth for lattice and added groups (the channel's span in y, some tens of um west of the column), so that the reach is made up farther west. Since s2 also changed the wire model, its effect and the spares' on this margin of two tracks have not been told apart.

Mouth keep-out: r20 and s3
--------------------------

Both runs place the groups with the mouth keep-out of doc/plan.rst (section Spare cells): no lattice or added group within 60 um of either end of a closed channel middle. That gives 144 groups (20 in the channels, 117 from the lattice, 7 added for reach), 2,304 cells of 35,794 um2, and no row site farther than 117.2 um from a group centre. r20 is the release run of release 1.3 (runs/release_r20.rst), on the platform's wire model, at eight threads. s3 is the same commit with the wire model of flow/set_rc.tcl (below) in placement, the tree, repair and global route, at four threads, run to the ECO stage beside r20 to tell the wire model's effect apart from the spares'.

.. list-table::
   :header-rows: 1

   * - stage
     - r20 (platform wire model)
     - s3 (fitted wire model)
   * - placement, worst setup / TNS (estimate, slow)
     - -0.04 / -0.05 ns
     - -0.01 / -0.01 ns
   * - tree, worst setup / TNS / hold (estimate)
     - -0.00 / -0.00 / +0.05 ns
     - 0.00 / 0.00 / +0.05 ns
   * - hold buffers at the tree
     - 1,073
     - 932
   * - global route, overflow
     - 0
     - 0
   * - global route, wire length
     - 5.85 m
     - 5.83 m
   * - global route, worst setup before / after its repair (estimate)
     - -0.459 / +0.006 ns
     - -0.174 / +0.003 ns
   * - routed base, extracted (sign-off's rules), slow: worst setup / TNS
     - -0.814 / -31.98 ns
     - -0.391 / -7.40 ns
   * - routed base, extracted, slow: worst hold / TNS
     - -0.126 / -3.13 ns
     - -0.005 / -0.005 ns

The groups with the mouth keep-out routed globally without overflow on both wire models, so the overflow of s2 came from the group at the mouth. The spares cost the placement little: r20's estimates at placement and after the tree are within 0.04 ns of r17's, and the tree needed fewer hold buffers (1,073 against 1,247).

Wire model
----------

The platform's wire model, which placement, the tree builder, repair and global route use for their estimates, gives Metal2 to Metal5 1.4 to 10 times the resistance of the model fitted to sign-off's extraction of r17's routed layout (Metal2 ten times, Metal3 3.5 times), Metal5 less than half its capacitance, and Via1 to Via4 a tenth of their resistance. In r17 and again in r20 the routed base therefore stood about 0.8 to 0.9 ns worse once extracted than the repair at global route had left it (r17: -0.901 ns, r20: -0.814 ns, TNS -31.98 ns), and the ECO stage had to make up the difference in detailed-route rounds. flow/set_rc.tcl holds that fitted model: layer by layer and for each corner, resistance and capacitance from the kit's extraction rules, the capacitance scaled by corner (1.0, 0.893 and 0.786 at slow, typical and fast), 20 ohm a cut on Via1 to Via4, and Metal2's capacitance lowered to make up for global route's longer Metal2 estimate, as its header says.

In s3, with that model, global route started its repair from -0.174 ns instead of -0.459 ns, and the routed base stood at -0.391 ns (TNS -7.40 ns) once extracted, against r20's -0.814 ns (TNS -31.98 ns), with hold nearly met before the ECO stage (-0.005 ns against -0.126 ns). The gap between the last estimate and the extraction thus fell from 0.82 ns to 0.39 ns. What remains is not yet traced. s3 then ended its ECO stage in two rounds instead of r20's three, at +0.088 ns setup and +0.109 ns hold on its own extraction (r20: +0.010 and +0.117 ns), although its first round added more hold cells (1,097 against 755). s3's build then went through `signoff run signoff/suining_tpi.toml -j 6` (not a fresh clone, and without --record): SIGNOFF FAIL with 29 groups passed and only record failed, on the cell area (1.2984e6 um2 against the recorded 1.243e6) and the excepted endpoints (354 against 358), the figures that the spares move and that a release run with --record renews. clocks passed 16 of 16 there (clock slew 107.9 ps at typical), as did slack (setup +0.087764 ns, hold +0.108719 ns), electrical, routing, antenna, drc, lvs, ir (0.43%), power (86.635 mW) and the rest. So the clock slew that r20 missed did not occur on s3's tree, which the wire model placed differently. The model is on the main line from the commit after r20's records; r20 used the platform's model, and no release run has used the fitted one yet.

Clock slew at two registers: t1
-------------------------------

The release run r20 failed two sign-off items, the clock slew in modes func and shift at the same pins: two SRAM read registers in the channel between u_hist_3 and u_hist_2 hang directly on nets of the tree's last level whose buffers stand 667 and 873 um west of them, and their clock slew at typical is 161.8 and 159.4 ps against 150 ps (runs/release_r20.rst). flow/eco_clock_sinks.tcl finds every register clock pin at 90% of that limit or more on the ECO layout's own typical extraction, in a session of the typical corner alone, and moves it to the net of the nearest clock buffer on the same net that has fewer than eight sinks, so that the register joins the leaf level of its own branch. Only the wires of the nets it touches change. The script writes eco_repaired.odb, which one round of the ECO stage's route, report, GDS and extraction (flow/eco_route.tcl and the make recipe's round) turns into a new eco/6_final.odb.

Trial t1 ran it on a copy of r20's build folder at 23:08 UTC:

.. code-block:: text

   eco clock: u_history.read_data\[121\]$_DFF_P_/CLK moved from clknet_7_59__leaf_smp_clock_regs to clknet_leaf_314_smp_clock_regs, 19.6 um away
   eco clock: u_history.read_data\[89\]$_DFF_P_/CLK moved from clknet_7_62__leaf_smp_clock_regs to clknet_leaf_306_smp_clock_regs, 26.3 um away
   eco clock: 4 nets touched, their wires removed

The round's route and extraction gave the same figures as r20's last round (setup +0.010 ns at slow, hold +0.117 ns at fast, no pin over a limit). `signoff run signoff/suining_tpi.toml -j 8` on t1's build (without --record) then ended SIGNOFF FAIL with 29 groups passed and only record failed, on the same two figures as s3 (cell area 1.2953e6 um2 against the recorded 1.243e6, excepted endpoints 354 against 358), which the spares move. clocks passed 16 of 16 with a worst register clock slew of 115.1 ps at typical (r20: 161.8 ps); setup +0.009977 ns and hold +0.117118 ns equal r20's, and routing, drc, lvs, antenna, electrical, equivalence and the gate-level simulation passed. So the move clears r20's only sign-off miss without touching timing elsewhere. It does not reach the SRAM clock pin u_pipe_0.u_phase_1/u_macro/A_CLK at 162.8 ps (runs/release_r20.rst), which has no leaf buffer to move to and which sign-off does not judge.

The script was then made the ECO stage's last round (flow/flow.mk, ECO_CLOCK_ROUND; `make eco-clock-round` runs it alone on a build whose ECO stage has run). It routes again only when a pin stands at 90% of the limit or more; on s3's layout it found none and left the layout as it was, in 44 s. A pin without a leaf buffer with room is left as it is, with a NOT MOVED line, and sign-off still judges it.

Metal-only fix: t2
------------------

The plan (doc/plan.rst, section Spare cells, "A metal-only fix" and "Spare flop clock") describes how a fix reaches the spares, and review rows P3, P4, P5 and P8 (doc/design_review.rst) had no run behind them. flow/spare_fix.tcl carries out that procedure with a fix that leaves the function as it is, so that equivalence still judges the result: one register output net gets two of a group's sg13g2_inv_4 in series ahead of its loads, and the same group's sg13g2_sdfrbpq_1 is clocked from a free leaf of its tree, its reset released by the group's tie-high, with the group's mux2 as a hold loop whose select stays on the tie-low. Nothing reads that flop, so it adds a register that nothing observes. `make spare-fix-trial SPARE_FIX_COPY=1` runs the steps in order on a copy of a build whose ECO stage has run; trial t2 ran the same steps one by one, at four threads, on a copy of s3's build folder (s3's signed-off eco layout, above), from 00:53 UTC, beside the release run r21.

Choice (step find, on s3's own extraction at three corners):

.. code-block:: text

   spare fix: net _00010_ from u_history.written_none$_DFFE_PN1P_/Q, 3 loads, setup slack 6.466 ns at slow; group c02r11, 104.1 um from the driver
   spare fix: driver clock clknet_leaf_153_smp_clock_regs from u_clk_mux_smp.u_cell (gated 0), arrival 2.410 ns at slow
   spare fix: 388 free leaf nets of u_clk_mux_smp.u_cell with fewer than eight sinks; leaf clknet_leaf_160_smp_clock_regs (7 sinks), buffer 78.7 um from the spare flop, arrival 2.411 ns

The net is the first by name among register outputs with one to three loads on standard cells, 1 ns of setup slack or more at slow, and a driver 80 to 110 um from its nearest group, so that the legs have the length that the plan allows for. The leaf is the nearest net of the clk_smp register tree's free part (no clock gate on its way up to the clock mux) with fewer than eight sinks and an arrival within 50 ps of the driver's clock pin.

Edit and route (step apply, 24 minutes):

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_c02r11_inv_0
   spare fix: the marked tie net refused the edit as planned: ODB-0370
   spare fix: 8 nets touched, their wires removed: _00010_, spare_c02r11_lo, clknet_leaf_160_smp_clock_regs, spare_c02r11_fix_mid, spare_c02r11_fix_out, spare_c02r11_hi, spare_c02r11_fix_q, spare_c02r11_fix_d
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

The refusal came from the instance's mark (ODB-0370), not the tie net's as the message of that version of the script said; the script's message now names the marks in general. The marks of the five spares used and of the tie net were then cleared, the pins reconnected and the marks set again. The route took the eight nets through an incremental global route and a detailed route with no repair, no fill change and no diode; the antenna check found nothing to repair, and check_placement passed. The final report, GDS, net renaming and extraction then followed as in an ECO round.

What stayed and what changed:

- Instances: the lists of all 427,588 instances before and after (name, master, place, orientation, status) are equal (cmp).
- Base layers: flow/layer_xor.py found no difference on any layer other than the metals and vias, and differences on Metal1 to Metal5 and Via1 to Via4 only (the largest, Metal3, 61 shapes of 79.2 um2). The same script failed s3's layout against r20's on six base layers, Activ, GatPoly and Cont among them, and passed t1 against r20, which changed wires only.
- Wires (routed lengths): _00010_ from 31.7 um to 114.7 um (driver to the first inverter), 1.0 um between the inverters, 115.3 um from the second inverter to the three loads; the leaf from 63.9 to 128.4 um; the tie-low net from 64.4 to 55.0 um; the new tie-high net 26.7 um, the flop's output 6.3 um and its data 23.8 um. A leg of 115 um for a driver 104 um from the group centre agrees with the plan's allowance of about 170 um for a leg within the 120 um reach (review row P8).
- Timing on the layout's own extraction: setup +0.087 ns at slow, hold +0.109 ns at fast, no pin over a limit (s3: +0.088 and +0.109 ns). At typical, the leaf's sinks went from 22.9 to 24.9 ps of clock slew and their arrival by 2 ps (1.494 to 1.496 ns); the spare flop's clock pin has 25.0 ps.

`signoff run signoff/suining_tpi.toml -j 4` on t2's build (without --record, 57 minutes beside r21) then ended SIGNOFF FAIL with 29 groups passed and only record failed, on the same two figures as s3 (cell area 1.2984e6 um2 against the recorded 1.243e6, excepted endpoints 354 against 358), which the spares move and which the release run's --record renews. Equivalence passed 6 of 6, so the double inversion is proven equal to the RTL, and structure 7 of 7 with the used spares; LVS 12 of 12, drc, routing, antenna, crossings, gatesim, mutants and slack 42 of 42 passed. Against s3 the figures moved by at most about a picosecond: setup +0.086574 ns (s3 +0.087764), hold +0.10872 ns (+0.108719), clock slew 107.85 ps and clock skew 0.598 ns (both as s3's), power 86.641 mW (86.635), IR drop 0.43%. The spare report, run on t2's layout as `make spare-report FLOW_STAGE=6_final REPORT_VARIANT=eco`, failed as the plan says it must on a used spare, naming all eleven pins of the five spares and the tie-high that the fix took off their tie net or connected.

Not shown by t2: the group's delay cells (review row P3's hold repair), a second fix of one kind at a farther group (row P8), and a fix that changes the function, whose RTL, equivalence and tests would change with it. The skew of 0.598 ns against 0.6 ns on s3's tree leaves little room for a spare flop whose leaf arrival differs from the registers it talks to; t2's was within 2 ps.
