Run r12: closure changes up to global route
===========================================

Run r12 was the first layout with the changes that the r11 sign-off called for (commits 33ac2bd to f23345d): the flow times func and shift as the union of their constraints, every scan chain ends on a clk_smp flop, the scan ports have port delays in func mode, the clk_sys and pclk muxes take scan_clk through buffer legs that balance their trees with the clk_smp tree in shift mode, clock gates are cloned into groups of four sinks within 30 um, scan chains are stitched before the gates are cloned, each SRAM's registers are moved into the band at its pin edge, and global routing leaves Metal2 to pin access (runs/grt_trial.rst). The synthesized netlist was byte for byte that of r11. The run was stopped in global routing.

Placement
---------

The first placement stopped in detailed placement::

    [INFO DPL-0035]  u_ingress/word\[45\]$_DFF_P_
    [INFO DPL-0035]  u_pipe_0.access_wdata\[33\]$_DFFE_PN0P_
    [ERROR DPL-0036] Detailed placement failed.

Ties, buffers and shared registers already filled the 20 um bands to between a third and a half before any register moved, and u_cal's 128 registers took 92% of its band's rows. The bands were widened to 30 um and the legalizer's reach set to 1,000 um (commit 25b1362). Placement then passed with 630 registers in the bands, each within 10 to 14 um of its pin on average, against 252 to 1,369 um before the move. Setup after placement was -0.03 ns (TNS -0.07 ns) on estimated parasitics in the union of both modes.

Clock trees
-----------

Two stops in the tree script, both found by the first run of its new parts, are in doc/design_review.rst (L1 and L2). The third attempt built the trees:

.. list-table::
   :header-rows: 1

   * - item
     - r11
     - r12
   * - clock gate clones
     - 1,591 (eight sinks within 60 um)
     - 2,896 (four sinks within 30 um)
   * - clk_sys tree mean in shift mode, slow, estimated
     - 1.46 ns (extracted)
     - 1.84 ns before the leg, 2.80 ns with a leg of 12 buffers
   * - pclk tree mean in shift mode
     - 1.15 ns (extracted)
     - 1.21 ns before the leg, 2.83 ns with a leg of 17 buffers
   * - clk_smp tree mean in shift mode
     - 2.60 ns (extracted)
     - 2.81 ns
   * - SRAM clock leads at slow, estimated (target 0.3 ns)
     - 0.156 to 0.358 ns
     - -0.059 to 0.383 ns; u_pipe_1's tables 0.002 and -0.059 ns
   * - hold buffers added at the tree
     - not recorded
     - 930 for 877 endpoints
   * - setup and hold after the tree's repair
     - not recorded
     - +0.03 ns and +0.05 ns (margin included)

The first rounds of the scan_clk legs assumed 0.2 ns a buffer, and each buffer gave 0.08 to 0.1 ns. Sized from the delay that each change gave, the legs ended 0.017 ns late and 0.013 ns early of the clk_smp mean.

Global route
------------

Global routing did not converge. After ten extra iterations 3,542 overflow units remained, 1,814 vertical and 1,728 horizontal, and they grew no smaller over the next eight::

    [INFO GRT-0102] Start extra iteration 18/50

Two thirds of the overflow lay within 200 um of the west ends of the history channels (x 900 to 1,100 um, y 1,000 to 1,400 um) and of the u_cal and u_pipe_1 channels (y 400 to 700 um), with the history read data among the sources. The band move had taken u_ingress/word, the register that takes smp_data at the west pins, into the u_hist_2, u_hist_3 and u_hist_4 bands, since each of its bits is also history write data for one macro. That added 80 unregistered sample inputs and 80 register outputs through those channel mouths (review finding L3). The run was stopped and r13 started with the register rule of commit a104f3f: a register fed from a port, or whose Q also feeds logic, stays in place. The same commit takes the review's other fixes into the flow: the union keeps the D and SCD checks that sign-off times (L5), the SRAM lead target is 0.2 ns (L6), and the chains and legs are sized from measured delay (L7, L8).

Not run: detailed routing, extraction and sign-off.
