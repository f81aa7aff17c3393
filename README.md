# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/place_r6.png" width="240" alt="Placed block, run r6: macros dark grey in the east column, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green">

Placed block of run r6 (cells coloured by unit, macros dark grey).

## Status

The specification, reference model, RTL, testbench, constraints and the flow through placement are complete at full size, and CI passes on them. Nothing is signed off: there is no routed database or GDS yet, so the timing, layout and deck checks of `signoff` have not run, and RTL freeze is not declared. The figures below are from commit 6905373 (RTL) with the flow of commit d02de4d, and each run has a record in runs/.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | bench, test=workload |
| clk_smp setup, slow corner, 5% OCV, 3% uncertainty | 8.333 ns, within 5% (-0.42 ns) at placement | -0.004 ns WNS, ideal clocks | r6 placement |
| clk_sys and pclk setup at placement | within 5% (-0.50 ns, -1.0 ns) | -0.003 ns, +8.10 ns | r6 placement |
| hold in both modes at every corner, hold buffers | no violation, under 8% of cell area | +0.050 ns at the fast corner after the tree and repair, 1.88% of cell area, placement parasitics | c3 (trial, earlier RTL) |
| skew and insertion delay of each tree | 0.6 ns, 3.0 ns | clk_sys 0.09 / 0.95 ns, pclk 0.07 / 0.76 ns, clk_smp 1.72 / 3.32 ns (missed), slow corner, func mode | c3 (trial, earlier RTL) |
| utilization | 52% (cells and macros over the core) | 51.97% at floorplan, 53.34% placed | r6 |
| outline | 3:2, west edge long, fixed at RTL freeze | die 1660.32 x 2491.02 um, core 1640.16 x 2460.78 um | r6 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow, checked on the placed database | r6 |
| static IR drop | 3% per rail | not analysed (grid sized on paper in flow/pdn.tcl) | open |
| size | 32,000 cells planned, 64,000 sign-off ceiling | 52,294 cells after scan replacement (buffers left out) | r6 |
| sign-off | SIGNOFF PASS in modes func and shift | lock, design, bench and mutants pass, early sign-off passes at placement; the rest not run | CI |

The block is larger than planned because the two crossing pipes hold about 32,000 of the cells. Each pipe forms eight tap products every clock for its four interleaved crossings. Two pipes are kept (NUM_PIPES = 2), since one pipe gives one record every eight clocks and misses the throughput target. The reasons are in runs/trial_placement.rst.

A trial past placement (runs/cts_trial.rst, on the RTL before the path fixes) stitched eight scan chains with four lockup latches and built the clock trees with hold repair. clk_sys and pclk meet their skew and insertion targets in both modes, hold buffers came to 1.88% of the cell area, and setup after the tree was -0.156 ns. The clk_smp tree misses 0.6 ns of skew and 3.0 ns of insertion (1.72 ns and 3.32 ns at the slow corner), because each pipe has one clock gate for 2,900 flops, and a quick global route still overflows 916 times in the history channels.

Open items, in the order they will be taken: smaller clock-gate groups in the pipes, wider history channels, global and detailed routing, the full sign-off in both modes at every corner, coverage, the scan shift and four-state simulations, and RTL freeze.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan (specification of structure, floorplan and clocking), interface specification, integration notes, design review, verification notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench and its reference package |
| model/ | Python reference model, phase-table and vector generators |
| tests/cases/ | phase table and arithmetic vectors written by model/, floorplan check cases |
| constraints/ | SDC for modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration, hook scripts, floorplan check, layout picture |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table, run records and pictures |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, and Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on lock, design, bench and mutants, takes the flow through placement, runs `signoff --early` on the placed database, and checks the placed floorplan against its targets and that check against a broken floorplan. It takes about 35 minutes on a loaded 15-core machine. Other targets: `make model` regenerates the committed test data and runs the model's self-check, `make place` runs the flow through placement with repair, and `make flow-report` prints the placed timing and size.

`build/` is a link to a folder outside the checkout, so that every build starts from the committed files.
