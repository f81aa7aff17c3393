Metal revision 1 on the low-power base, trial t14
=================================================

Trial t14 is revision 1's ECO of commit 5ccf821 (doc/plan.rst, section Metal revision 1) on the build folder of trial t13, whose final database is the low-power base (runs/trial_t13.rst). It is the second attempt of the revision on that base: the first, recorded in runs/trial_t13.rst, shorted three new nets to held Metal2 wires at the spares' outputs (doc/design_review.rst, C6). Commit 5ccf821 changes only the ECO's first step, flow/eco1.py apply: every signal net whose Metal1 or Metal2 shapes cross the shapes of a newly used spare output is routed again with the touched nets. `make eco1 FLOW_CORES=4 ECO1_THREADS=4` ran from 00:43 to 00:58 UTC on 2026-12-24, and `signoff run signoff/suining_tpi_eco1.toml -j 4` from 00:58 to 01:39 (41 minutes), beside the release run r23 and the kit's extra DRC rules on t13's GDS.

What the ECO did
----------------

It chose the same nine spares of groups c04r08 and c03r09 as on release 1.4 (eco/rev1_spares.txt), with the same signal nets. Of the outputs that the revision uses, five are crossed by other nets' Metal2, and eleven signal nets joined the touched set:

.. code-block:: text

   eco1: _05738_ crosses spare_c04r08_inv_0/Y and is routed again
   eco1: _05752_ crosses spare_c04r08_inv_0/Y and is routed again
   eco1: _05779_ crosses spare_c04r08_mux2_0/X and is routed again
   eco1: clock net clknet_7_22__leaf_smp_clock_regs crosses spare_c04r08_a21oi_0/Y and stays
   eco1: clock net clknet_leaf_422_smp_clock_regs crosses spare_c04r08_a21oi_0/Y and stays
   eco1: mem_addr\[6\] crosses spare_c04r08_o21ai_0/Y and is routed again
   eco1: net4775 crosses spare_c04r08_inv_0/Y and is routed again
   eco1: net4784 crosses spare_c04r08_inv_1/Y and is routed again
   eco1: net4796 crosses spare_c04r08_inv_0/Y and is routed again
   eco1: u_pipe_0.u_correct/_3021_ crosses spare_c03r09_inv_0/Y and is routed again
   eco1: u_pipe_0.u_correct/_4805_ crosses spare_c03r09_inv_0/Y and is routed again
   eco1: u_pipe_0.u_correct/_4806_ crosses spare_c03r09_inv_0/Y and is routed again
   eco1: u_pipe_0.u_correct/_4807_ crosses spare_c03r09_inv_1/Y and is routed again
   eco1: 67679 nets held as special wires with 1024092 shapes, 35 nets left to route

None of the eleven has a shape on a held layer. The two clock nets stay, and spare_c04r08_a21oi_0/Y was reached beside them: the tie net's track over that pin is free once its wires are removed, as in the first attempt, which shorted only at the other three outputs.

The router of the held copy ended with 2 violations, both Metal2 spacing and neither a short: eco1_qdrop_full_0 at the D pin of u_regs.qdrop_full[0] against clknet_leaf_123_smp_clock_regs (as in the first attempt), and net4796 at the output of fanout4797 against cal_macro_wdata[41]. Sign-off's routing check of the spliced database found no violation (router_violations 0), and its DRC passed. From the geometry, the first is judged against the clock net's non-default spacing, which sign-off's routing check does not apply (its note: "nets with a non-default rule were held to the LEF's spacing, not to that rule's"), and in the second the held wire of cal_macro_wdata[41] is a set of separate rectangles, so the router sees a line end at 661.54 um where the drawn wire turns; net4796 sits on the same track and via as in the base, which routed clean. These two readings were not tested further.

The touched nets' timing on the revision's own extraction (flow/eco1_report.tcl): setup +0.035 ns at slow, hold +0.110 ns at fast, as the base (t13: +0.033 and +0.101 ns in sign-off, the latter in shift). Every touched net has setup of +0.316 ns (net4784) or more and hold of +0.222 ns (mem_addr[6]) or more.

Sign-off
--------

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 506 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  routing      6 of 6 items passed, 1274 s
   PASS  lvs          12 of 12 items passed, 1360 s
   PASS  goals        9 of 9 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 1.2252e+06, recorded as 1.2984e+06 (within 2.6e+04)
           fail power_mw: 63.985, recorded as 86.638 (within 1.73)
           fail timed_endpoints: 53864, recorded as 55310 (within 1.11e+03)
   SIGNOFF FAIL suining_tpi_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but the record, which holds release 1.4's revision and fails on the low-power base's figures, as t13's base did; the release run writes the new record with --record. The frozen figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 34 (the goal's bound is 35, the touched nets; which of them the frozen check did not count as rerouted was not read).

.. list-table::
   :header-rows: 1

   * - figure
     - base, t13
     - revision 1, first attempt (t13)
     - revision 1, t14
   * - router violations of the held copy
     - 0
     - 7 (6 shorts, 1 spacing)
     - 2 (spacing, above)
   * - LVS
     - clean
     - 3 shorts
     - clean
   * - nets routed again
     - -
     - 24
     - 35 (34 by the frozen check)
   * - setup, worst, func slow
     - +0.033 ns
     - not read
     - +0.034720 ns
   * - hold, worst
     - +0.101 ns shift fast
     - not read
     - +0.100986 ns shift fast
   * - power, bench workload
     - 63.983 mW
     - not read
     - 63.985 mW
   * - clock skew, clock slew
     - 0.454 ns, 110.18 ps
     - not read
     - 0.454 ns, 110.18 ps
   * - wire length
     - not read
     - not read
     - 4,427,594 um
   * - run time, 4 threads
     - -
     - 15 minutes (ECO); sign-off stopped after 35 minutes, when the machine's processes were stopped, once LVS and routing had failed
     - 15 minutes (ECO), 41 minutes (sign-off)

The close-up runs/eco1_t14_closeup.png (flow/eco1_picture.py, window 650 to 720 um by 1260 to 1310 um, group c04r08 in the middle) shows the changed shapes of t14's GDS against the base in red.

flow/layer_xor.py on t13's base GDS and t14's GDS (`--held Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 --threads 2`, 3 minutes) ended "layer xor: PASS no base layer or held layer (Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2) differs". Metal1 to Metal4 and Via1 to Via3 changed (Metal2 311.6 um2 and Metal3 401.4 um2 of XOR).

Not run
-------

The own checks and views of the revision were not run on t14; the release run runs them.
