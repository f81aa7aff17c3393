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
