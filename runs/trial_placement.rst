Trial netlist through placement (runs r1 to r5)
===============================================

These runs took the full RTL through synthesis, floorplan, scan flop replacement, power grid and placement with setup repair, at 8.333 ns from the first run. The last one, r5, is on the RTL of commit a3d4032 with the flow of commit 6f16278. Each run used 8 threads.

Size and the number of pipes
----------------------------

The first synthesis gave 48,685 cells and 0.800 mm2 without buffers (52,526 cells and 0.841 mm2 with them), 8,662 of them flops. After scan replacement the placed design holds 53,037 cells and 0.958 mm2 without buffers. The plan expected 32,000 cells and 0.60 mm2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (each)
   * - u_pipe_0, u_pipe_1: u_bisect
     - 10,400 to 10,700
   * - u_pipe_0, u_pipe_1: u_correct
     - 5,400
   * - u_dispatch, u_fifo, u_ingress, u_regs and the rest
     - about 16,000 together

The two pipes hold about 32,000 of the cells, twice the plan's share. Each bisection engine forms eight tap products every clock for its four interleaved crossings, and each product is kept as two partial rows to meet the clock. NUM_PIPES stays at 2, since one pipe gives one record every eight clocks and would miss the specification's throughput of one record every four clocks. The planned size is corrected to 53,000 cells rather than trimmed, and stays under the sign-off ceiling of 64,000.

The outline follows from 52% utilization: a core of 1635.84 by 2453.22 um in a die of 1656.00 by 2483.46 um (3:2, west edge long). The flow prints it at every floorplan, and it is to be fixed at RTL freeze.

r1: window select in dispatch
-----------------------------

Setup at placement missed by 0.393 ns on clk_smp, inside the 5% allowed (-0.42 ns). The worst four endpoints were the dispatch window register, where one lane bit fans out to the whole 160-bit window mux (1.6 ns on one o21ai), followed by the 48-bit slot subtraction of the qualify age. Setup repair reached +0.011 ns before legalization, and legalization then cost 0.4 ns.

Fix for r2: setup repair moved after legalization, with an incremental detailed placement behind it. WNS went from -0.43 ns after legalization to -0.03 ns, for 83 buffers and 166 resized cells.

r2: history channels overflow
-----------------------------

A quick global route of the placed database overflowed 4,322 times (Metal4 1,682, Metal5 1,425). The overflow lay inside the channels between the facing history macros, which carry 376 signal pins a pair across 80 um, and along the west edge of the macro column.

Fix for r3: the spare core height goes to the channels in proportion to the signal pins facing them, instead of lying at the ends of the column. The channels are now 119 to 136 um. Overflow fell to 431, of which 288 is in the u_hist_2 and u_hist_3 channel. The same route with the per-layer adjustments of 0.65, 0.5, 0.15 and 0.15 gave 1,205, so the flow keeps 0.3 on every layer for now.

.. list-table::
   :header-rows: 1

   * - run
     - channels (um)
     - overflow
   * - r2
     - 80
     - 4,322
   * - r3
     - 119.4, 135.6, 135.6, 134.5, 119.4
     - 431

r5: final trial placement
-------------------------

The report of r5 (flow/report.tcl):

.. code-block:: text

   clk_smp       setup slow    -0.070 ns
   clk_smp       hold  fast    -0.291 ns
   clk_sys       setup slow     0.001 ns
   pclk          setup slow     8.485 ns
   asynchronous  setup slow     0.406 ns
   path delay    setup slow     0.480 ns
   setup WNS -0.070 ns, TNS -0.288 ns at slow
   SIZE 59381 cells, 1013161 um2; without buffers 53037 cells, 957920 um2

The worst paths are within 70 ps and fall into four groups. Each has an RTL fix that is still to be made.

- The register window into the phase tables reads flags that start in the pipes, at the north and south ends of the block, and muxes them into u_regs in the same clock (-0.070 ns, an a21oi driving 0.18 pF over the block). The pipe's table request, busy flag and read data should be registered at the pipe boundary.
- The dispatch lane select into the window register (-0.028 ns) wants a registered one-hot lane select.
- The 45-bit slot counter carry (-0.032 ns) wants a split counter.
- The pipe's staging handshake enables the wide assembly register (-0.026 ns) and wants a duplicated enable.

The SRAM read paths at placement, with ideal clocks: history read +0.30 to +0.75 ns, calibration read +1.96 ns, phase-table read +1.8 to +2.1 ns. The phase-table address, which is the bisection's decision and next address, has +0.15 to +0.54 ns. The history read is the tightest, so the tree must clock the SRAMs 0.2 to 0.4 ns ahead of their read registers, as planned.

The domain reset from the synchronizer's last stage meets recovery by +0.406 ns through a 6 ns buffer tree. That path is what the synchronized reset assertion relies on, since it makes every flop clear on a timed edge.

check_floorplan passed every item on r5, and `signoff --early` passed lock, sdc, constrained and exceptions. Its one note is that the false paths on the scan ports match no path until the chains are stitched.

r6: the four paths shortened in the RTL
---------------------------------------

Commit 6905373 took the four path groups of r5 out of single clocks: the pipe's table read word and busy flag come from registers at the pipe boundary, a MEM_CMD refusal is decided a clock ahead, the window mux takes a registered one-hot lane select, the slot and sample index of a qualify come from copies of the slot's high bits instead of 36- and 48-bit subtractions, the slot counter's high part steps on a registered carry, and the correction's wide load enables are registers. Ports, registers and record timing are unchanged, and the bench passes. Run r6 is commit 6905373 with the flow of commit d02de4d.

.. code-block:: text

   clk_smp       setup slow    -0.004 ns
   clk_smp       hold  fast    -0.296 ns
   clk_sys       setup slow    -0.003 ns
   pclk          setup slow     8.104 ns
   asynchronous  setup slow     0.327 ns
   path delay    setup slow     0.098 ns
   setup WNS -0.004 ns, TNS -0.019 ns at slow
   SIZE 58605 cells, 1022962 um2; without buffers 52294 cells, 968084 um2

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
   * - clk_smp WNS
     - -0.070 ns
     - -0.004 ns
   * - clk_sys WNS
     - +0.001 ns
     - -0.003 ns
   * - TNS
     - -0.288 ns
     - -0.019 ns
   * - cells without buffers
     - 53,037
     - 52,294
   * - core (um)
     - 1635.84 x 2453.22
     - 1640.16 x 2460.78

The floorplan check passed every item on r6 (51.97% at floorplan, 53.34% placed), and CI's early sign-off passed on the placement of commit d02de4d. The worst remaining paths are the domain reset's buffer tree (recovery +0.327 ns) and a few register-file and record-port endpoints within 5 ps of the clock.

Not run or not met
------------------

- Hold is not repaired before the clock tree, and the figure above (-0.291 ns, fast corner) is with ideal clocks.
- No clock tree, routing, parasitic extraction or sign-off timing was run. Figures at placement are estimates.
- The quick global route stopped after five congestion iterations.
- The static IR drop of the grid was derived in flow/pdn.tcl, not analysed.
