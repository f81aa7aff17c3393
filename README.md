# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/place_r4.png" width="240" alt="Placed block, run r4: macros dark grey in the east column, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green">

Placed block of run r4 (cells coloured by unit, macros dark grey).

## Status

The RTL, its testbench and the flow through placement are complete at full size. Nothing is signed off yet: there is no clock tree, routing or GDS, so the timing, layout and deck checks of `signoff` have not been run. The figures below come from commit shown in `git log` for the run named, and each run has a record in runs/.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | bench, test=workload |
| clk_smp setup at the slow corner, 5% OCV, 3% uncertainty | 8.333 ns, within 5% (-0.42 ns) at placement | -0.052 ns WNS, ideal clocks | r4 placement |
| clk_sys, pclk setup at placement | within 5% (-0.50 ns, -1.0 ns) | +0.016 ns, +7.48 ns | r4 placement |
| hold, both modes, every corner | no violation, hold buffers under 8% of cell area | not measured (no clock tree) | open |
| skew and insertion delay per tree | 0.6 ns, 3.0 ns | not measured (no clock tree) | open |
| utilization | 52% (cells and macros over the core) | 52.00% at floorplan, 53.40% placed | r4 |
| outline | 3:2, west edge long | die 1656.00 x 2483.46 um, core 1635.84 x 2453.22 um | r4 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow and checked at placement | r4 |
| static IR drop | 3% per rail | not measured | open |
| size | 32,000 cells planned, 64,000 sign-off ceiling | 53,037 cells after synthesis (buffers left out) | r4 synthesis |
| sign-off | SIGNOFF PASS in modes func and shift | lock, design, bench and mutants pass; the rest not run | CI |

The block is larger than planned because the two crossing pipes hold about 32,000 of the cells. Each pipe computes eight tap products every clock for its four interleaved crossings. Two pipes are kept, since one pipe gives one record every eight clocks and misses the throughput target.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan (specification of structure, floorplan and clocking), interface specification, integration notes, design review |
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

It runs `signoff` on lock, design, bench and mutants, takes the flow through global placement, runs `signoff --early` on the placed database, and checks the placed floorplan against its targets. Other targets: `make model` (regenerates the committed test data and runs the model's self-check), `make place` (placement with repair), `make flow-report`.

`build/` is a link to a folder outside the checkout, so that every build starts from the committed files.
