Trial t13: the low-power base to sign-off
=========================================

Trial t13 is the low-power tree of commit 22a5f6d (doc/plan.rst, section Clock trees) taken from run t4's placement to the ECO stage's final database, sign-off and the own checks. It ran in a fresh clone of 22a5f6d whose build folder held t4's stages up to placement, which the flow's content stamps accepted unchanged, since nothing before the tree step differs from release 1.4. `make eco THREADS=8` ran from 21:54 to 23:40 UTC on 2026-12-23 (1 hour 46 minutes, the detailed route 37 minutes of it) and exited 0. `signoff run signoff/suining_tpi.toml -j 6` followed (29 minutes), and `make own-checks` on the same database (about 10 minutes), with revision 1's ECO and the kit's extra DRC rules beside them.

Sign-off
--------

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 1.2252e+06, recorded as 1.2984e+06 (within 2.6e+04)
           fail power_mw: 63.983, recorded as 86.635 (within 1.73)
           fail timed_endpoints: 53864, recorded as 55310 (within 1.11e+03)
   SIGNOFF FAIL suining_tpi (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record, which compares the run with release 1.4's figures in runs/signoff.csv and fails on the changes that the low-power base was built for: 26% less power, 5.6% less cell area (the tree's smaller buffers and 723 fewer gate clones) and 1,446 fewer timed endpoints (the clones' gating checks). The release run writes the new record with --record, as releases 1.3 and 1.4 did. The goals, power_mw at most 78.0 mW and clock_skew_ns at most 0.55 ns among them, passed.

Own checks, on the sign-off run's extraction:

.. code-block:: text

   clock_tree_skew: met
   clock_tree_insertion: met
   sram_clock_lead: missed, pending: u_pipe_1.u_phase_0/u_macro/A_CLK 0.121 ns, u_hist_3/u_macro/B_CLK 0.135 ns, u_hist_3/u_macro/A_CLK 0.135 ns and 7 more pins at slow against 0.2 to 0.4 ns
   sram_clock_slew: met
   own checks: 0 of 10 failed, 1 failed on the pending list only

Before and after
----------------

Release 1.4's figures are run t4's, which equal r22's to the last digit (runs/power_t4.rst). Power is on the bench workload at typical, by the sign-off command. Clock power by part, wire and cell counts are from `make clock-power` on each database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (t4, r22)
     - low-power base (t13)
   * - power
     - 86.635 mW
     - 63.983 mW
   * - internal, switching, leakage
     - 65.494, 21.121, 0.020 mW
     - 47.444, 16.521, 0.018 mW
   * - clock, sequential, combinational, macro
     - 52.849, 19.389, 6.241, 8.155 mW
     - 30.352, 19.237, 6.238, 8.156 mW
   * - clk_smp tree cells: trunk, leaf, delay, dummy, SRAM chain, gate clones
     - 11.07, 30.07, 0, 3.32, 0.35, 6.88 mW
     - 11.59, 9.77, 2.07, 0, 0.44, 5.33 mW
   * - clk_smp tree buffers
     - 305 trunk and 1,213 leaf sg13g2_buf_16, 787 dummy loads, 24 sg13g2_buf_4 in SRAM chains
     - 391 trunk sg13g2_buf_16, 1,016 sg13g2_buf_4 and 14 sg13g2_buf_16 leaves, 93 sg13g2_buf_16 delay stages, 35 sg13g2_buf_8 in SRAM chains (corrected from the clock-power table's cell counts by master: the tree builder took sg13g2_buf_16 for every trunk buffer although its list starts at sg13g2_buf_2)
   * - gate clones
     - 2,968
     - 2,245
   * - clock wire, every tree
     - 262.0 mm, 41.9 pF at typical
     - 257.0 mm, 41.1 pF at typical
   * - clk_smp skew, sign-off
     - 0.598 ns
     - 0.454 ns
   * - clk_smp skew, own report (worst of modes and corners)
     - 0.600 ns, func slow
     - 0.476 ns, func slow
   * - insertion, worst tree
     - 2.790 ns (clk_smp, shift slow)
     - 2.847 ns (clk_smp, shift slow)
   * - clock slew at register pins, typical
     - 107.85 ps
     - 110.18 ps
   * - clock slew at SRAM pins, typical
     - 33.5 to 155.1 ps (r21)
     - 24.2 to 42.8 ps
   * - SRAM clock lead at slow
     - 0.061 to 0.408 ns (r21)
     - 0.121 to 0.292 ns
   * - hold buffers
     - 2,036 cells, 2.63% (r21)
     - 1,728 cells, 2.37% (macro pins 0.41, sample port 0.44, scan chains 1.18, crossings 0.01, other 0.33)
   * - setup, worst of modes and corners
     - +0.088 ns func slow
     - +0.033 ns func slow
   * - hold, worst of modes and corners
     - +0.109 ns func fast
     - +0.101 ns shift fast
   * - cell area
     - 1.298 mm2
     - 1.225 mm2
   * - IR drop
     - 0.43%
     - 0.35%
   * - run time, 8 threads
     - 91 minutes to the ECO stage's database (t4)
     - 8 minutes of placement (t4's) and 106 minutes from the tree to the ECO stage's database; sign-off 29 minutes

What the run shows:

- The power target holds with 14 mW to spare. The leaves, the dummy loads and the gate clones give 25.2 mW, and the delay stages, the larger trunk and the sg13g2_buf_8 chains take back 2.7 mW.
- The skew has 96 ps of margin by sign-off and 74 ps by the own report. The gated flops are still the latest sinks (2.827 ns at func slow), and the earliest is u_hist_0's clock pin at 2.351 ns.
- The worst setup path is the same as in release 1.4, u_regs.pipe_mem_req[0] to the enable of a pipe-0 gate clone, now +0.033 ns for +0.088 ns. The launching register lies in the ungated subtree, which now starts 0.12 ns later, while the gate clones' clock pins stayed early. The delay ahead of the ungated subtree costs every such enable path about 0.1 ns, and the margin given away there is open (below).
- As the review foresaw (doc/design_review.rst, C2 and C3), the smaller SRAM leads cost macro-pin hold cells (0.32% to 0.41%) and the later sample registers cost sample-port hold cells (0.42% to 0.44%). The total fell, since the other class went from 0.75% to 0.33%.
- Seven SRAM pins lead by less than 0.2 ns on the extracted layout. The row sram_clock_lead stays in signoff/pending with these figures, and sram_clock_slew leaves it.
- Insertion grew by 57 ps to 2.847 ns against 3.0 ns.

Revision 1 on the new base
--------------------------

`make eco1-synth eco1` then ran revision 1's ECO on t13's final database. It chose the same nine spares of groups c04r08 and c03r09 as on release 1.4 (eco/rev1_spares.txt), and the router of the touched nets ended with 7 violations after its last iteration: six shorts on Metal2 where the new nets leave the outputs of spare_c04r08_o21ai_0, spare_c04r08_inv_0 and spare_c04r08_mux2_0 (at y = 1290.9 um), through held wires of mem_addr[6], _05752_ and _05779_ that the new base routes over that group, and one Metal2 spacing fault to the clock net clknet_leaf_123_smp_clock_regs. On release 1.4 the same nets routed clean. Its sign-off run (`signoff run signoff/suining_tpi_eco1.toml -j 4`) passed frozen (13 of 13), slack and electrical, and failed LVS on the three shorts:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 1402 s
           fail shorts: 3 shorts: mem_addr[6] [_06428_/A (679.92, 1298.43)] with eco1_qdrop_full_0 [spare_c04r08_o21ai_0/Y (699.12, 1290.87)], _05752_ [_11571_/Y (680.88, 1279.53)] with eco1_rec_count_0 [spare_c04r08_inv_0/Y (680.64, 1290.87)], _05779_ [_11608_/Y (689.28, 1283.31)] with eco1_qdrop_stale_0 [spare_c04r08_mux2_0/X (687.60, 1290.87)]

Revision 1 is therefore not yet carried onto the new base. It needs the three blocking nets in its touched set, with nets_rerouted bounded by them, or other spares of the group whose outputs are free.

Not run or not finished
-----------------------

- The kit's extra DRC rules on t13's GDS (a copy of the configuration with extra_rules = true, `--only drc -j 3`) were started at 23:40 and had not ended when this record was written.
- The views and own-checks-bad of t13 were not run; `make signoff` runs them in the release run.
- t13 is a trial: the release run of release 2.0, one `make signoff` from a fresh clone, is still to come.
