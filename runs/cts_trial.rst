Trial scan stitching, clock trees and global route (runs c1 to c3, g1 to g3)
============================================================================

These runs took the placement of run r5 (RTL of commit a3d4032, byte for byte the same 3_place.odb) through scan stitching, the clock trees with setup and hold repair, and global route, with the scripts of this commit (flow/scan_stitch.tcl, flow/cts_prepare.tcl, flow/cts.tcl, flow/clock_report.tcl, flow/hold_report.tcl, flow/congestion_report.tcl). They are on the RTL before the path fixes of commit 6905373, so their setup figures are not those of the current RTL. Each used 8 threads.

Scan chains
-----------

Eight chains of 1,081 or 1,082 flops are stitched by location before the tree. Four lockup latches (sg13g2_dllrq_1) stand where a chain passes from clk_smp to clk_sys (three) or to pclk (one). The design has 27 synchronizer first stages, and no chain ends on one. flow/scan_trace.tcl walks every chain back from its scan_out pin and fails on the unstitched placement, where scan_out is still tied low.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS, slow
     - hold WNS, fast
     - hold buffers
     - SRAM clock lead
   * - c1
     - -0.178 / -0.71 ns
     - +0.050 ns
     - 1,501 (2.09%)
     - -0.36 to +0.01 ns
   * - c2
     - -0.218 / -0.77 ns
     - +0.050 ns
     - 1,362 (1.90%)
     - +0.19 to +0.40 ns
   * - c3
     - -0.156 / -0.67 ns
     - +0.050 ns
     - 1,350 (1.88%)
     - +0.22 to +0.36 ns

In c1 the SRAMs hung on single buffers from nearby tree nets, which are all late near the macro column, so the macros were clocked up to 0.36 ns after the registers. From c2 on, each SRAM takes its clock from a short chain of sg13g2_buf_4 that starts on an early net of the register tree and is tuned over three rounds to lead the registers' mean by 0.3 ns at the slow corner. In c2 the chains hung their first wire on the register trunk and made the registers later, so c3 places the first buffer at its tap. Hold buffers at macro pins fell from 270 in c1 to 117.

The clock report of c3 (late arrival of the rising edge at every sink, slow corner, ns):

.. code-block:: text

   mode   tree     sinks   min     mean    max     skew    skew, gates aside
   func   clk_smp  8486    1.60    3.16    3.32    1.72    0.70
   func   clk_sys   112    0.87    0.92    0.95    0.09    0.09
   func   pclk       88    0.69    0.73    0.76    0.07    0.07
   shift  clk_smp  8486    1.74    3.31    3.46    1.72    0.70

clk_sys and pclk meet 0.6 ns of skew and 3.0 ns of insertion in both modes at both corners. clk_smp misses both at the slow corner. The register tree is balanced to the two pipe clock gates, which feed about 2,900 flops each. Their clock pins are reached at 1.6 ns, and the fanout limit of 8 puts six buffer levels below each gate, so the tree sits at 3.1 to 3.4 ns. The same depth makes each gate's own clock pin lead its flops by more than 1 ns, and the plan counts gate pins as sinks. No tree meets 0.6 ns over all sinks with gates this large. Smaller gated groups in the RTL (one gate per slice of a pipe, two levels below each) would meet both targets, and that is the next change.

Hold buffers of c3 by endpoint class (flow/hold_report.tcl):

.. code-block:: text

   class             cells   area um2   share of std cells
   macro pin           137      2,237   0.19 %
   sample port         431      7,038   0.60 %
   scan chain          476      7,773   0.66 %
   domain crossing      55        898   0.08 %
   other               251      4,099   0.35 %
   total             1,350     22,045   1.88 %   (limit 8 %)

The crossing class comes from flow.sdc leaving scan_en free, so the flow repairs scan-clock hold on functional crossings that the sign-off modes do not time. The sample port needs 2.4 ns of delay at the slow corner, since its hold counts from the clock at the pin and the tree adds 3.1 ns.

The setup misses are the register window paths of r5 (u_regs.mem_rdata, u_bridge.access_wdata), which commit 6905373 reworked in the RTL.

Global route
------------

The stock global route of ORFS (g1, on c2) did not converge. After 29 extra iterations it took the non-default rule off a clock net and started a second round:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_pipe_1.gclk
   [INFO GRT-0102] Start extra iteration 1/30

It was stopped after 22 minutes. The quick route of the trial runs (five congestion iterations) gave:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
   * - r5
     - placement
     -
     -
     -
     -
     - 571
   * - g2
     - c2
     - 103
     - 175
     - 262
     - 352
     - 892
   * - g3
     - c3
     - 115
     - 203
     - 260
     - 338
     - 916

All of it lies in the macro column: 267 in the u_hist_2 and u_hist_3 channel, 122 in the u_hist_4 and u_cal channel, and the rest on Metal5 over the history macros, the only layer that crosses them. The logic area has none. The tree, the scan_en buffers and the hold buffers added about 320 to the placement's figure. Detailed routing and antenna repair were not started, since the route overflows and setup was 0.16 ns short.

What follows from these runs
----------------------------

- Split the pipes' clock gates into smaller groups in the RTL, so that the clk_smp tree can meet 0.6 ns and 3.0 ns.
- Widen the history channels or move Metal5 straps off the channel mouths and macro tops, and judge it at global route.
- Rerun on the RTL of commit 6905373, whose placed setup is -0.004 ns.
- flow.sdc leaves scan_en free and so repairs hold on crossings that no sign-off mode times; the shift-mode repair should use its own constraints.
- CTS_BUF_DISTANCE is 300 um: at 100 the tree was 15 buffers deep with a mean clk_smp arrival of 3.8 ns, and 300 gave 3.12 ns with the least skew on clk_sys. Every tree buffer is sg13g2_buf_16, and a buffer list would cut the tree's area of 0.104 mm2.
