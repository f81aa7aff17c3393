# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/route_r13.png" width="240" alt="Routed block, run r13: macros dark grey in the east column with their registers in bands along the pin edges, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green">

Routed block of run r13 (cells coloured by unit, macros dark grey, fill left out).

## Status

The block is not signed off. Run r13, the second full pass, took the frozen RTL to GDS with the closure changes that the r11 sign-off called for, and `make signoff` ran every check of `signoff` in modes func and shift at the slow, typical and fast corners, and then the project's own checks. Its verdict is in runs/signoff_r13.rst. The constraints, shift-mode balance and clock-slew classes now pass sign-off: constrained, exceptions and clocks pass (shift-mode port skew and clock slew included), and the APB output hold of shift mode is met. Setup and hold at the SRAM enables and write data, an APB input hold in shift mode, and slew and capacitance on some long nets remain, because the flow repairs on estimated wires and the ECO stage on the extracted layout is written but not yet part of `make signoff`. The clk_smp skew target is missed (1.187 ns), and the cause is known (see below). Every miss is listed in signoff/pending with its figure and cause. The sign-off command's sdc check also fails on the func-mode port delays that the scan ports now carry, because the specification's limits budget the scan ports in shift mode only; that is a gap in the limits and is listed as such. A run of the failing groups with the new list ended OPEN on slack, electrical and sdc and PASS on clocks, constrained and exceptions.

The figures below are from run r13 (RTL of commit 6905373, flow of commit 48cad66) unless the run column says otherwise.

RTL freeze: the RTL is frozen at commit 6905373 (rtl/ and design.json's files). The closure runs called for no RTL change, and r13's synthesized netlist is byte for byte that of r11.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | bench, test=workload |
| setup, every mode and corner, extracted | no violation | func slow -0.399 ns (131 endpoints, TNS -12.08 ns, u_pipe_1 phase-table enables); typical and fast met; shift met | r13, signoff |
| hold, every mode and corner, extracted | no violation | func -0.182 / -0.080 / -0.025 ns slow / typical / fast at phase-table write data; shift -0.134 / -0.078 / -0.066 ns at APB inputs; shift output hold met (r11: -0.85 ns) | r13, signoff |
| clock slew and port skew | 150 ps at typical; port registers within the allowance | met in both modes (r11: 208 ps, shift port skew 1.39 ns) | r13, signoff clocks |
| hold buffers | under 8% of standard-cell area | 1,318 cells, 1.83% in r11 (r13 in runs/signoff_r13.rst) | r13, flow/hold_report.tcl |
| skew of each tree, every sink, both modes, every corner | 0.6 ns | clk_smp 1.187 ns at slow (missed); clk_sys 0.047 ns, pclk 0.016 ns | r13, flow/clock_report.tcl, extracted |
| insertion delay of each tree | 3.0 ns | clk_smp 3.082 ns at slow (missed by 82 ps at one gate clone); clk_sys and pclk under 1.2 ns in func, about 2.8 ns in shift | r13, flow/clock_report.tcl, extracted |
| SRAM clock lead | 0.2 to 0.4 ns ahead of the flops | 0.113 to 0.307 ns at eight macros, u_pipe_0's tables -0.048 and -0.204 ns (missed) | r13, flow/clock_report.tcl, extracted |
| SRAM registers | in the band at the pin edge | 486 registers moved into the bands, 10 to 12 um from their pins on average in placement (r11: 780 to 1,090 um) | r13, flow/sram_paths.tcl |
| utilization | 52% (cells and macros over the core) | 51.97% at floorplan, 58.8% at the end (1.243 mm2 of standard cells) | r13 |
| outline | the specification's, fixed at RTL freeze | die 1660.32 x 2491.02 um (4,135,890 um2), core 1640.16 x 2460.78 um | r13, signoff goals |
| pins | west group in the previous order, centred; scan_clk just north of it | checked on the placed and final databases | r13, flow/check_floorplan.py |
| routing | no DRC, no antenna, signals Metal2 to Metal5 | 0 router violations after antenna repair; detailed routing 35 minutes, 15,596 violations after its first pass (r11: 57 minutes, 29,329) | r13 |
| electrical | Liberty and SDC slew, capacitance and fanout | slew 18 pins at slow (r11: 36), capacitance 22 pins (r11: 70), fanout met | r13, signoff electrical |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | VDD 0.39%, VSS 0.33% at 86.3 mW (bench workload; r11: 71.9 mW, the gate clones and scan_clk legs add clock power) | r13, signoff ir and power |
| DRC and LVS | the kit's decks, no waiver | DRC main rules clean, LVS clean; the kit's extra rules clean on the r11 GDS (runs/drc_extra_r11.rst), not yet run on r13; the SRAMs are the kit's black boxes | r13, signoff drc and lvs |
| scan | eight chains, shift through every chain | r11: 1,105 to 1,106 flops a chain, every chain shifts (r13 in runs/signoff_r13.rst) | r13, make scan-sim |
| four-state reset | no control output unknown after reset | none unknown, RTL and synthesized netlist | make xsim, make xsim-gates |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | CI |
| size | 32,000 cells planned, 64,000 sign-off ceiling | 51,773 cells in the synthesized netlist (buffers left out) | r13, signoff size |

The block is larger than planned because the two crossing pipes hold about 32,000 of the cells. Each pipe forms eight tap products every clock for its four interleaved crossings. Two pipes are kept (NUM_PIPES = 2), since one pipe gives one record every eight clocks and misses the throughput target. The reasons are in runs/trial_placement.rst.

What the closure runs changed, and why (runs/closure_r12.rst, runs/signoff_r13.rst, runs/grt_trial.rst, doc/design_review.rst): the flow now times func and shift as the union of their constraints, the scan ports have port delays in func mode and every chain ends on a clk_smp flop, the clk_sys and pclk trees take scan_clk in shift mode through buffer legs that bring them to the clk_smp tree's mean arrival, clock gates are cloned into groups of four within 30 um, each SRAM's own registers are moved into a 30 um band at its pin edge, and global routing leaves Metal2 to pin access.

Open items, in the order they will be taken: the ECO stage on the extracted layout (flow/eco.tcl, runs/eco_r11.rst: on a copy of r11 it took setup from -0.439 to -0.375 ns and hold from -0.471 to -0.106 ns at slow, not yet run on r13) into `make signoff` for setup, hold, slew and capacitance; the clk_smp skew, whose tail comes from leaf nets of up to 0.43 pF that reach gate clones with a slow edge (a limit on the tree builder's cluster diameter is the next attempt); the SRAM clock leads of u_pipe_0's tables; the hand-off views of the signed-off database, whose own check passed on r11 and failed on r13 because the func-mode model holds hold arcs from scan_in that flat timing does not (the check must leave out arcs that an exception removes), and release 1.0; and the kit's extra DRC rules on the released GDS.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan (specification of structure, floorplan and clocking), interface specification, integration notes, design review, verification notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench and its reference package |
| model/ | Python reference model, phase-table and vector generators |
| tests/cases/ | phase table and arithmetic vectors written by model/, bad-input cases of the floorplan check, scan shift and four-state simulations |
| constraints/ | SDC for modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration, hook scripts, floorplan check, clock, hold, SRAM-path and congestion reports, layout picture |
| verify/ | scan shift simulation and four-state reset simulation |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table, run records and pictures |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on lock, design, bench, mutants and coverage, the four-state reset simulation and its bad-input case, the bench with the claim checkers of the mutant survivors and their bad states (`make claims-bad`), takes the flow through placement, runs `signoff --early` on the placed database, and checks the placed floorplan against its targets and that check against a broken floorplan. It took 16 minutes on a clean clone of commit 79be982 with an empty HOME, beside a layout run.

`make signoff` builds everything to GDS (synthesis, floorplan, placement, tree, global and detailed route, fill, final report, GDS), repairs the routed database on its extracted parasitics in the ECO stage (`make eco`: buffers and repair in a session of three corners, then a session for each sign-off mode at the fast corner for the hold of port paths, an incremental route, antenna rounds, fill and a new GDS, written as the flow variant eco), runs `signoff run signoff/suining_tpi.toml` (every check, both modes, every corner), and then the project's own checks on the same database (`make own-checks`): the clock report of each tree in both modes at the slow, typical and fast corners with the sign-off run's extracted parasitics, by sink class and with the SRAM leads, the hold-buffer split, the scan chain trace, the SRAM paths, the floorplan, outline and pin check, the scan shift simulation through every chain (and its bad-input case), and the four-state simulations. Each own check ends with a PASS or FAIL line and fails the target on a miss unless its key stands in signoff/pending, and `make own-checks-bad` shows the clock, hold and SRAM checks failing on broken copies of the database. In run r13 the layout took about two hours and a quarter on 8 threads and the sign-off run about 40 minutes. Each stage reruns only when the content of its inputs changes. Sign-off and the own checks read the eco variant. `make views` builds the hand-off views into build/views and checks them (doc/integration.rst). Other targets: `make model` regenerates the committed test data and runs the model's self-check, `make place` runs the flow through placement with repair, and `make flow-report` prints the placed timing and size.

Flat timing across a hierarchy does not apply: the block is one flat layout with no hardened partition, so the sign-off command's own timing is the block's flat timing.

`build/` is a link to a folder outside the checkout, so that every build starts from the committed files.
