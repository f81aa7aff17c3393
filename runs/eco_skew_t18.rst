Trial t18: the ECO stage's skew round on r24's database
=======================================================

Trial t18 runs the new last round of the ECO stage, flow/eco_clock_skew.tcl (commit 7653fa6), on a copy of release run r24's build, whose ECO stage had ended with the clk_smp skew at 0.630 ns by sign-off against 0.55 ns and the insertion at 3.051 ns against 3.0 ns (runs/release_r24.rst). It is a trial on a copied build, not a release run.

.. code-block:: text

   cp -a <r24 build>/flow <r24 build>/signoff <t18 build>/
   make eco-skew-round FLOW_CORES=8
   signoff run signoff/suining_tpi.toml -j 8 --out build/signoff/t18
   make own-checks own-checks-bad views SIGNOFF_OUT=build/signoff/t18

The round took 12 minutes (find and move 3 min, detailed route 5 min, report and GDS, extraction and the eco report), sign-off 34 minutes, and the own checks and views ran after it.

Cause and fix
-------------

The tree step delays leaves that are early on placement estimates by a buffer each, and it leaves some leaves at the end of long trunk nets. In r24 one last-level trunk net, clknet_7_47__leaf_smp_clock, carried 0.381 pF after extraction, and the six latest gate clones of pipe 1 hung behind it through clock_leaf_delay_0_45 or through leaf buffers of up to 0.407 ns with their wire. One gate clone of pipe 0 sat behind clkbuf_leaf_391. The round takes each clk_smp register that arrives more than 0.50 ns after the earliest sink at func slow, on the eco layout's own extraction, and moves its gate's clock pin (or its own, if ungated) to the input net of the leaf buffer or window delay ahead of it. A buffer left with no load is removed, and the target net keeps the fanout limit of 8.

.. code-block:: text

   eco skew: 8676 clk_smp sinks, earliest u_ingress/threshold\[8\]$_DFF_PN0_/CLK at 2.369 ns, latest u_pipe_1.access_wdata\[44\]$_DFFE_PN0P_/CLK at 3.031 ns, window 0.50 ns
   eco skew: 7 clock pins to move, 0 late sinks left
   eco skew: clock_leaf_delay_0_45 removed with its net clock_leaf_delay_0_45_net, no load left
   eco skew: clkbuf_leaf_473_smp_clock removed with its net clknet_leaf_473_smp_clock, no load left
   eco skew: 6 nets touched, their wires removed

Two earlier tries on the same database showed why each rule is there. Trial t16 moved pins only past window delays: 3 pins moved and 10 late registers stayed, and the skew stayed at 0.661 ns by the own report. Trial t17 moved past leaf buffers too, without removing emptied buffers: the skew fell to 0.486 ns, but the trunk net took 9 loads and broke the fanout limit once.

Verdicts
--------

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL suining_tpi (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed, and so did every goal: clock_skew_ns 0.461 ns (at most 0.55), power 63.212 mW (at most 78.0), the die area and the throughput. The record check compares with runs/signoff.csv, which holds release 2.0's figures from r23, and two of them moved with the new netlist: 362 excepted endpoints against 354 and 4,319,500 um of wire against 4,425,600 um. A release run of the new layout writes its own record with --record, so this item is the layout's change from release 2.0 and not a fault of the trial, but it is a failed item and t18 is not signed off.

Own checks: 0 of 10 failed, with the SRAM clock lead on the pending list only (13 pins at 0.137 to 0.196 ns at slow, u_hist_0 0.273 ns). The own report reads clk_smp skew 0.484 ns at func slow and insertion 2.874 ns at shift slow, both met. At func slow the gate clock pins now spread over 0.260 ns and the gated flops end at 2.853 ns (3.031 ns in r24). Hold buffers 2.49%, SRAM clock slew 47.2 ps at most.

own-checks-bad passed 5 of 5, the SRAM clock slew's broken copy now on u_hist_0's clock net (commit df40ced). The views passed their check and their comparison with sign-off within 2 ps in func at slow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - t18
   * - clk_smp skew, sign-off / own report
     - 0.630 / 0.661 ns
     - 0.461 / 0.484 ns
   * - insertion, worst tree
     - 3.051 ns
     - 2.874 ns
   * - gated flops at func slow, latest
     - 3.031 ns
     - 2.853 ns
   * - setup / hold, worst of modes and corners
     - +0.001381 / +0.093043 ns
     - +0.001382 / +0.093091 ns
   * - power, clock power
     - 63.291 / 29.617 mW
     - 63.212 / 29.539 mW
   * - wire
     - 4,321,197 um
     - 4,319,500 um

The picture runs/route_t18.png shows t18's routed block.

Not run or not shown here: the round inside a full `make eco` from an empty build (the next release run does that), `signoff --release`, and the kit's extra DRC rules.
