Metal revision 1, trial t3
==========================

Trial t3 built and signed off metal revision 1 (doc/plan.rst, section Metal revision 1) on a copy of the build folder of the release run r21, whose base database (the variant eco, release 1.3) it starts from. It ran on 2026-12-23 from 06:20 to 08:45 UTC, first step by step and then, with the flow files and sign-off configuration of commit 64641ea, as `make eco1 FLOW_CORES=6` and `signoff run signoff/suining_tpi_eco1.toml -j 8 --record`. It is a trial, not the release run of the revision: release 1.4 is one `make signoff` of both levels from a fresh clone, and has not run yet.

Result
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 260 s
   PASS  frozen       13 of 13 items passed, 546 s
   PASS  routing      6 of 6 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 2100 s
   PASS  rtl          6 of 6 items passed, 2111 s
   PASS  lvs          12 of 12 items passed, 2265 s
   PASS  gatesim      24 of 24 items passed, 2443 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS suining_tpi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 24, and the frozen table (base layers, placement, pins, pin order, outline, ports, clock tree, and the wires of Via4 to TopMetal2) passed in full. Against the base (r21) the figures moved by about a picosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - base, r21
     - revision 1, t3
   * - setup, worst, func slow
     - +0.087764 ns
     - +0.086821 ns
   * - hold, worst, func fast
     - +0.108719 ns
     - +0.108719 ns
   * - power, bench workload
     - 86.635 mW
     - 86.638 mW
   * - wire length
     - 4,505,190 um
     - 4,507,170 um
   * - cell area
     - 1,298,417 um2
     - 1,298,417 um2
   * - synthesized cells (reference netlist)
     - 51,773
     - 51,763
   * - clocks (clock slew, skew, port skew)
     - 16 of 16
     - 16 of 16

Spares and nets
---------------

The apply step (flow/eco1.py apply) rewired nine spares of two groups, with the signals found by flow/eco1_nets.py:

.. code-block:: text

   spare_c04r08_mux2_0/S  to _03838_: signal clear_qdrop_stale, net _03838_ of 24.0 um, nearest pin 97.5 um away
   spare_c04r08_mux2_0/A1 to net10681: signal drop_stale, net net10681 of 74.8 um, nearest pin 61.6 um away
   spare_c04r08_a21oi_0/A1 to _05715_: signal clear_rec_count, net _05715_ of 90.7 um, nearest pin 90.5 um away
   spare_c04r08_a21oi_0/A2 to net5497: signal record_written, net net5497 of 72.3 um on Metal4, Via3_XY, nearest pin 103.4 um away
   spare_c04r08_o21ai_0/A1 to _03469_: signal clear_qdrop_full_n, net _03469_ of 2.5 um, nearest pin 160.6 um away
   spare_c04r08_o21ai_0/A2 to _03735_: signal drop_full_n, net _03735_ of 4.1 um, nearest pin 182.0 um away
   spare_c03r09_nand2_0/A to _03466_: signal capture, net _03466_ of 38.6 um, nearest pin 90.4 um away
   spare_c03r09_nand2_0/B to _01889_: signal address_id, net _01889_ of 102.1 um on Metal4, Via3_XY, nearest pin 142.4 um away
   spare_c03r09_inv_1/A   to _01852_: signal access_read, net _01852_ of 27.2 um, nearest pin 107.8 um away
   eco1: 9 spares of 2 groups (c03r09, c04r08), 24 nets touched, their wires removed
   eco1: 68975 nets held as special wires with 1051857 shapes, 24 nets left to route

The held copy routed the 24 nets on Metal2 and Metal3 alone: 2,923 um at global route, 2,581 um after detailed route with 0 violations in the ninth iteration. Routed lengths and slack on the revision's own extraction (flow/eco1_report.tcl, sign-off's rules, setup at slow and hold at fast through each net's driver):

.. list-table::
   :header-rows: 1

   * - net
     - role
     - pins
     - routed length (um)
     - setup (ns)
     - hold (ns)
   * - _00540_, eco1_qdrop_full_0_n, eco1_qdrop_full_0
     - qdrop_full[0]: base D, inverted, new D
     - 2, 2, 2
     - 130.6, 16.0, 149.5
     - +0.826
     - +0.474
   * - _03469_, _03735_
     - inverted clear and drop_full of QDROP_FULL
     - 3, 4
     - 166.4, 202.7
     - +2.034, +5.341
     - +0.601, +0.657
   * - _00583_, eco1_qdrop_stale_0
     - qdrop_stale[0]: base D, new D
     - 2, 2
     - 69.0, 81.1
     - +1.440
     - +0.415
   * - _03838_, net10681
     - clear and drop_stale
     - 4, 9
     - 122.7, 144.4
     - +2.014, +6.411
     - +0.836, +0.410
   * - _01503_, eco1_rec_count_0_n, eco1_rec_count_0
     - rec_count[0]: base D, a21oi output, new D
     - 2, 2, 2
     - 99.5, 20.3, 88.1
     - +1.658
     - +0.399
   * - _05715_, net5497
     - clear and record_written
     - 9, 6
     - 189.1, 199.8
     - +1.658, +2.491
     - +0.812, +0.908
   * - _01077_, eco1_answer_rdata_4_n, eco1_answer_rdata_4
     - answer_rdata[4]: base D, inverted, new D
     - 2, 2, 2
     - 93.0, 19.9, 65.2
     - +0.739
     - +0.526, +0.526, +0.472
   * - _03466_, _01889_, _01852_
     - capture, ID decode, read flag
     - 4, 4, 6
     - 135.3, 283.2, 141.1
     - +0.739, +0.617, +1.376
     - +0.528, +0.472, +0.530
   * - eco1_id_capture_n, eco1_access_write
     - NAND output, write flag
     - 2, 2
     - 33.5, 16.1
     - +3.510, +6.020
     - +0.472, +0.530
   * - spare_c04r08_lo, spare_c03r09_lo
     - tie nets
     - 19, 23
     - 66.0, 66.2
     - -
     - -

The worst changed path is the ID decode's, +0.617 ns at slow (+0.926 ns through the same net in the base). The layout's worst slack stays where it was: setup +0.087 ns at slow and hold +0.109 ns at fast in the revision's own extraction, as in the base. The ECO stage took 15 minutes 40 seconds, most of it the flow's final report and the GDS.

Masks
-----

flow/layer_xor.py on the base's and the revision's GDS:

.. code-block:: text

   Metal1.drawing         metal     9568814    9568819       17        0.168
   Metal2.drawing         metal     5038931    5039230     1749      233.119
   Via1.drawing           metal     3044714    3044719       87        1.133
   Via2.drawing           metal     1557443    1557589      240        8.664
   Metal3.drawing         metal     2039832    2040095      411      320.611
   Via3.drawing           metal      787640     787633        7        0.253
   Metal4.drawing         metal      185887     185876       11       14.790
   layer xor: PASS no base layer differs

Revision 1 therefore changes seven masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Via3 and Metal4 only lose shapes, those of the ID decode and of record_written's copy, which ran partly on Metal4 and were routed again whole. Via4, Metal5, the TopMetal layers and every base layer are the base's. runs/eco1_t3_closeup.png (flow/eco1_picture.py) shows the changed shapes in red over the revision's Metal2 and Metal3 between x 490 and 730 um and y 1210 and 1470 um, with group c03r09 at the upper left and c04r08 at the right.

What failed on the way
----------------------

- The router stopped with DRT-0155 on the base's global-route guides, which reach Metal4 and Metal5, and then ran out of memory after routing when the held copy came from a database. The hold step now clears every guide, and the held copy goes through DEF.
- The first sign-off of the revision, before the fixes below, failed frozen, equiv and routing. frozen failed on the five layers that the table listed as the ones that may change, since the check holds the layers it lists; the table now lists the ones that stay. equiv failed on u_regs.qdrop_full[0]: the signal search had taken _03477_, a copy of drop_full gated by QDROP_FULL below 0xFFFF, since no random state at even chances had the counter saturated. routing found four Metal3 shorts and four Metal2 spacing faults between new wires and the router's patches of held nets (for example _01889_ and the patch of _04869_ at 594.245, 1323.840 um), which the held copy had left out. The search now draws register bits at uneven chances too, and the held copy holds the 114,936 patches (doc/design_review.rst, M6, M8, M10).
- The only copy of drop_full with room for a load and no gating runs on Metal5, so QDROP_FULL's fix takes the inverted clear and drop_full into the group's o21ai.
- Keeping a tapped net's old wire and routing only a branch, which would keep Metal4 and Via3, was tried with an incremental global route on the held copy and stopped with an assertion in GRT (removeWireUsage).

Not run in t3: the own checks and views of the revision, which the `make signoff` that followed on the same build runs (below), and the kit's extra DRC rules, which run separately on the revision's GDS.

make signoff on the same build
------------------------------

`make signoff THREADS=8 SIGNOFF_FLAGS=--record` then ran on t3's build (09:00 to 11:42 UTC, the layout, ECO stage and ECO of revision 1 up to date): SIGNOFF PASS suining_tpi (29 passed) and SIGNOFF PASS suining_tpi_eco1 (30 passed), with runs/signoff.csv rewritten unchanged, and the views of both levels passed their check (views sta within 2 ps of sign-off). The target failed on the own checks: the base's scan_sim stopped in its Verilator build on object files left by r21's checkout (fixed in verify/scan_sim.sh; 8 of 8 chains then passed), and revision 1's four-state simulations (xsim, xsim_gates) failed 1 of 12 items each, since verify/xsim_tb.sv reads ID and expects the base's 0x5450_4902. That expectation is not yet given per level, so both items stand as misses of revision 1. Commit 5b47b06 gives the expected ID per level (XSIM_ID): with 0x5450_4912, revision 1's RTL and synthesized netlist pass 12 of 12 on t3's build, and with the base's ID they fail 1 of 12 as before. The other own checks passed on the eco1 database, the spare report with the nine used spares listed, and the bad inputs of revision 1 failed as intended (6 of 6, the used-spares case included).

The kit's extra DRC rules (862 rules) ran on t3's revision-1 GDS (SHA-256 9ef6013e...) with a copy of signoff/suining_tpi_eco1.toml that differs only in extra_rules = true and a name line, `signoff run <copy> --only drc -j 6`, from 07:58 to 10:40 UTC: PASS, 3 of 3 items, 9,748 s. The SRAM macros' insides and density were not checked.
