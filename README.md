# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/route_r14.png" width="240" alt="Routed block, release run r14: macros dark grey in the east column with their registers in bands along the pin edges, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green">

Routed block of the release run r14 after its ECO stage (cells coloured by unit, macros dark grey, fill left out).

## Status

Release 1.0 is commit c3465fa, built by run r14 (runs/release_r14.rst), with the annotated tag v1.0 on that commit. It is not signed off: its `make signoff` from a fresh clone ended SIGNOFF FAIL with 28 checks passed, failed on electrical and open on sdc.

- Signed off by the sign-off command in r14: setup, hold, recovery and removal in modes func and shift at the slow, typical and fast corners on the extracted layout (worst setup +0.097 ns and recovery +0.071 ns at func slow, worst hold +0.087 ns at func fast), clock slew and port skew, slew and fanout, DRC (main rules), LVS, antennas, routing, IR drop, power, placement, the outline goal, crossings, equivalence, the bench, coverage, mutants and the gate-level simulation.
- Failed: electrical, on one pin. u_history.read_data[144]/Q drives 311.8 fF at slow against 300 fF in both modes. The ECO stage did not see it before its change, and its own figures after the route show it. A run of the electrical group alone on r14's database with a pending row for it (`--only electrical`) ended OPEN on it. The row was taken off signoff/pending once r15's further ECO rounds left no pin over its limit.
- Open: sdc, on a gap in the specification's limits. They budget the scan ports in shift mode only, while func mode needs port delays on them, so no [[timing.port]] covers scan_in and scan_out in func.
- The hand-off views of r14 (`make views`) passed their own check: every view names the RTL's ports, the abstract's outline is the database's, and the slow models' arcs lie within 1.9 ps of flat timing (doc/integration.rst).
- The project's own checks in r14: clk_smp skew 0.581 ns and insertion 2.612 ns (both met, at every corner and in both modes), the hold buffers at 2.64% (met), the SRAM registers and paths, the scan chains, the floorplan and the four-state simulations pass. The SRAM clock lead is missed at three history macros (0.099 to 0.190 ns against 0.2 ns) and is pending.

After the release, run r15 (runs/eco_r15.rst) reran the ECO stage of commit 557207b on r14's layout, in r14's checkout with its base variant kept, and then sign-off, the own checks and the views. The stage now buffers every pin at 90% of its slew or capacitance limit and repeats on the eco layout's own extraction while any pin stays at that share, since each detailed route also reroutes nets that it did not touch (that is how r14's pin grew). It is not a run from a fresh clone, and no release has been made from it.

- Sign-off of r15: SIGNOFF OPEN, 29 passed, open only sdc on the limits' gap, and `make signoff` exited 0. Electrical passed. Setup +0.095 ns and recovery +0.089 ns at func slow, hold +0.146 / +0.137 / +0.085 ns in func and +0.266 / +0.185 / +0.109 ns in shift, slow / typical / fast. DRC main rules and LVS clean, IR drop 0.31%, power 87.0 mW, cell area 1.263 mm2.
- Own checks of r15: clk_smp skew 0.577 ns and insertion 2.605 ns (met), hold buffers 2.64% (met), the SRAM paths, scan chains, floorplan and four-state simulations pass; the SRAM clock lead still misses at u_hist_2 (0.096 ns), u_hist_4 (0.176) and u_hist_3 (0.183) and stays pending.

The figures below are from run r14 (RTL of commit 6905373; layout stages of commit f43c8a1, ECO stage of commit ee987fc; see the release record for how the run's checkout moved) unless the run column says otherwise.

RTL freeze: the RTL is frozen at commit 6905373 (rtl/ and design.json's files). The closure runs called for no RTL change, and r14's synthesized netlist is byte for byte that of r11 and r13.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | r14, bench test=workload, signoff goals |
| setup, every mode and corner, extracted | no violation | met: func +0.097 / +2.423 / +3.420 ns slow / typical / fast, recovery +0.071 ns at slow; shift +16.6 ns or more (r13 before the ECO stage: -0.399 ns) | r14, signoff slack |
| hold, every mode and corner, extracted | no violation | met: func +0.160 / +0.145 / +0.087 ns, shift +0.268 / +0.186 / +0.112 ns, output hold +0.187 ns or more (r13: -0.182 ns) | r14, signoff slack |
| clock slew and port skew | 150 ps at typical; port registers within the allowance | 103 ps; port skew 0.340 ns func (clk_smp, 0.5 ns allowed), 0.354 ns shift (1.2 ns allowed) | r14, signoff clocks |
| hold buffers | under 8% of standard-cell area | 2,038 cells, 2.64% (macro pins 0.35, sample port 0.42, scan chains 1.16, domain crossings 0.01, other 0.71) | r14, flow/hold_report.tcl |
| skew of each tree, every sink, both modes, every corner | 0.6 ns | clk_smp 0.581 ns at func slow (r13: 1.187 ns), clk_sys 0.077 ns, pclk 0.016 ns | r14, flow/clock_report.tcl, extracted |
| insertion delay of each tree | 3.0 ns | clk_smp 2.612 ns, clk_sys 2.687 ns, pclk 2.747 ns, all in shift at slow (r13: 3.197 ns) | r14, flow/clock_report.tcl, extracted |
| SRAM clock lead | 0.2 to 0.4 ns ahead of the flops | 0.237 to 0.325 ns at seven macros; u_hist_2 0.099, u_hist_4 0.179, u_hist_3 0.189 ns (missed) | r14, flow/clock_report.tcl, extracted |
| SRAM registers | in the band at the pin edge | every judged register in its band, read and write paths met | r14, flow/sram_paths.tcl |
| utilization | 52% (cells and macros over the core) | 51.97% at floorplan, 59.3% at the end (1.262 mm2 of standard cells) | r14, signoff placement |
| outline | the specification's, fixed at RTL freeze | die 1660.32 x 2491.02 um (4,135,890 um2), core 1640.16 x 2460.78 um | r14, signoff goals |
| pins | west group in the previous order, centred; scan_clk just north of it | checked on the placed and final databases | r14, flow/check_floorplan.py |
| routing | no DRC, no antenna, signals Metal2 to Metal5 | 0 router violations, 0 opens, 0 shorts, 0 antenna nets; 16,221 violations after the first detailed-routing pass, 0 global-route overflow | r14, signoff routing and antenna |
| electrical | Liberty and SDC slew, capacitance and fanout | slew and fanout met; capacitance over at one pin (u_history.read_data[144]/Q, 311.8 fF against 300 fF at slow), pending | r14, signoff electrical |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | VDD 0.30%, VSS 0.30% at 87.0 mW (bench workload) | r14, signoff ir and power |
| DRC and LVS | the kit's decks, no waiver | DRC main rules clean, LVS clean; the kit's extra rules (862 rules) clean on the released GDS of r14 (runs/drc_extra_r14.rst) and on r11's; the SRAMs are the kit's black boxes | r14, signoff drc and lvs |
| scan | eight chains, shift through every chain | 8,845 flops in 8 chains, every chain shifts | r14, flow/scan_trace.tcl, make scan-sim |
| four-state reset | no control output unknown after reset | none unknown, RTL and synthesized netlist | r14, make xsim, make xsim-gates |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | r14, signoff coverage |
| size | 32,000 cells planned, 64,000 sign-off ceiling | 51,773 cells in the synthesized netlist, 47,909 without buffers and ties | r14, signoff size |

The block is larger than planned because the two crossing pipes hold about 32,000 of the cells. Each pipe forms eight tap products every clock for its four interleaved crossings. Two pipes are kept (NUM_PIPES = 2), since one pipe gives one record every eight clocks and misses the throughput target. The reasons are in runs/trial_placement.rst.

What the closure runs changed, and why (runs/closure_r12.rst, runs/signoff_r13.rst, runs/eco_r13.rst, runs/tree_trials.rst, runs/grt_trial.rst, doc/design_review.rst): the flow times func and shift as the union of their constraints, the scan ports have port delays in func mode and every chain ends on a clk_smp flop, the clk_sys and pclk trees take scan_clk in shift mode through buffer legs that bring them to the clk_smp tree's mean arrival, clock gates are cloned into groups of four within 30 um and the tree builder clusters the clones eight within 50 um, each SRAM's own registers are moved into a 30 um band at its pin edge, global routing leaves Metal2 to pin access, and the ECO stage repairs the routed database on its extracted parasitics before sign-off.

Open items: a release run from a fresh clone with the ECO stage of r15 (r15 itself kept r14's base variant); the SRAM clock lead of three history macros; and the limits' gap for the func-mode scan port budgets. The kit's extra DRC rules ran clean on the released GDS; r15's GDS has had the main rules only.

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

`make signoff` builds everything to GDS (synthesis, floorplan, placement, tree, global and detailed route, fill, final report, GDS), repairs the routed database on its extracted parasitics in the ECO stage (`make eco`: buffers at every pin that stands at 90% of its slew or capacitance limit or more, and repair, in a session of three corners, then a session for each sign-off mode at the fast corner for the hold of port paths, an incremental route, antenna rounds, fill and a new GDS, written as the flow variant eco; then up to two further rounds, flow/eco_margin.tcl, each run only while the eco layout's own extraction shows a pin at that share, since every detailed route also reroutes nets that the round did not touch), runs `signoff run signoff/suining_tpi.toml` (every check, both modes, every corner), and then the project's own checks on the same database (`make own-checks`): the clock report of each tree in both modes at the slow, typical and fast corners with the sign-off run's extracted parasitics, by sink class and with the SRAM clock leads, the hold-buffer split, the scan chain trace, the SRAM paths, the floorplan, outline and pin check, the scan shift simulation through every chain (and its bad-input case), and the four-state simulations; beside the own checks it writes the hand-off views and runs their check (`make views`, log in build/views.log), and the target fails when they fail. Each own check ends with a PASS or FAIL line and fails the target on a miss unless its key stands in signoff/pending, and `make own-checks-bad` shows the clock, hold and SRAM checks failing on broken copies of the database. In the release run r14 the layout took 2 hours 11 minutes on 8 threads, the ECO stage 81 minutes and the sign-off run 38 minutes. In r15 the ECO stage took 158 minutes, 81 for its first round and 77 for the two further rounds, each with its own detailed route. Each stage reruns only when the content of its inputs changes. Sign-off and the own checks read the eco variant. `make views` alone builds the hand-off views into build/views and checks them (doc/integration.rst). Other targets: `make model` regenerates the committed test data and runs the model's self-check, `make place` runs the flow through placement with repair, and `make flow-report` prints the placed timing and size.

Flat timing across a hierarchy does not apply: the block is one flat layout with no hardened partition, so the sign-off command's own timing is the block's flat timing.

`build/` is a link to a folder outside the checkout, so that every build starts from the committed files.
