# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/route_r17.png" width="240" alt="Routed block, release run r17: macros dark grey in the east column with their registers in bands along the pin edges, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green">

Routed block of the release run r17 after its ECO stage (cells coloured by unit, macros dark grey, fill left out).

## Status

Release 1.2 is commit 3b0bd89, built by run r18 (runs/release_r18.rst): one `make signoff` from a fresh clone with an empty build folder, which also wrote the hand-off views and checked them. The block is signed off: the sign-off command ended SIGNOFF PASS for suining_tpi with the specification's limits (30 passed; frozen, rebuilt, levels and faults not applicable), and `signoff run --release` on the same build printed SIGNOFF PASS as well. Release 1.2 differs from release 1.1 (commit c4856f1, run r17, tag v1.1, runs/release_r17.rst) only in the limits, which now budget scan_in and scan_out in mode func, and in the pending list; r18's figures equal r17's. The commits after 3b0bd89 on the main line add spare cells for metal-only fixes (doc/plan.rst, section Spare cells). Their release run r20 (a fresh clone of commit cca1607, runs/release_r20.rst) ended SIGNOFF FAIL on two items of one group (clocks, the same pins in modes func and shift): the clock slew at two SRAM read registers, 161.8 and 159.4 ps at typical against 150 ps, which the tree builder hung directly on nets of its last level 550 to 870 um from their buffers. Every other group passed, setup at +0.010 ns and hold at +0.117 ns among them. Release 1.3 is therefore not made, and the signed-off layout is still release 1.2's. A fix, flow/eco_clock_sinks.tcl, moves such a register to the nearest leaf buffer's net; on a copy of r20's build (trial t1) it brought the worst register clock slew to 115.1 ps and sign-off then failed only its record check, on the area and excepted endpoints that the spares move (runs/spare_trials.rst). It is not yet a step of the ECO stage, so a clean build does not run it. The main line also carries, from the commit after r20's records, the wire model of trial s3 (flow/set_rc.tcl) for placement, the tree, repair and global route, which r20 did not use: in s3 the routed base stood at -0.391 ns once extracted against r20's -0.814 ns, and its sign-off passed every group but record, clocks included (runs/spare_trials.rst). No release run has used it yet.

- Signed off by the sign-off command in r18 (the same figures as r17): setup, hold, recovery and removal in modes func and shift at the slow, typical and fast corners on the extracted layout (worst setup +0.095 ns and recovery +0.089 ns at func slow, worst hold +0.085 ns at func fast), clock slew and port skew, slew, capacitance and fanout, DRC (main rules), LVS, antennas, routing, IR drop, power, placement, the outline goal, crossings, equivalence, the bench, coverage, mutants and the gate-level simulation.
- sdc passes 25 of 25 items in r18: the limits' func-mode budgets for the scan ports (input 0 to 3.3 ns, output 0 to 4.2 ns) match the func SDC.
- Open: the SRAM clock lead, an own check, misses its 0.2 ns low end at three history macros (u_hist_2 0.096 ns, u_hist_4 0.176 ns, u_hist_3 0.183 ns at slow) after three attempts, and stands in signoff/pending.
- The other own checks pass: clk_smp skew 0.577 ns and insertion 2.605 ns (met at every corner in both modes), hold buffers 2.64%, the SRAM registers and paths, the scan chains and their shift simulation, the floorplan and the four-state simulations. The views check passed: every view names the RTL's ports, the abstract's outline is the database's, and the slow models' arcs lie within 1.9 ps of flat timing (doc/integration.rst).
- r17's databases are r14's layout and r15's ECO result byte for byte, and its GDS differs from r15's only in its date records, so the kit's extra DRC rules, which ran clean on r15's GDS (runs/drc_extra_r15.rst), hold for the release's shapes and cells.

Release 1.0 (commit c3465fa, run r14, tag v1.0, runs/release_r14.rst) failed electrical on one capacitance pin, which an ECO detailed route had lengthened. The ECO stage now buffers every pin at 90% of its slew or capacitance limit and repeats on the eco layout's own extraction while any pin stays at that share (runs/eco_r15.rst); r15 showed that stage on r14's layout, and r17 repeated it from a fresh clone.

The figures below are from run r17 (commit c4856f1; RTL of commit 6905373) unless the run column says otherwise. The release run r18 (commit 3b0bd89) repeated every figure that its record compares (runs/release_r18.rst): setup, hold, power, area, wire length, skew, SRAM clock lead, hold buffers and scan.

RTL freeze: the RTL is frozen at commit 6905373 (rtl/ and design.json's files). The closure runs called for no RTL change, and r17's synthesized netlist is byte for byte that of r11, r13 and r14.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | r17, bench test=workload, signoff goals |
| setup, every mode and corner, extracted | no violation | met: func +0.095 / +2.423 / +3.421 ns slow / typical / fast, recovery +0.089 ns at slow; shift +16.6 ns or more (r13 before the ECO stage: -0.399 ns) | r17, signoff slack |
| hold, every mode and corner, extracted | no violation | met: func +0.146 / +0.137 / +0.085 ns, shift +0.266 / +0.185 / +0.109 ns, output hold +0.187 ns or more (r13: -0.182 ns) | r17, signoff slack |
| clock slew and port skew | 150 ps at typical; port registers within the allowance | 103 ps; port skew 0.340 ns func (clk_smp, 0.5 ns allowed), 0.355 ns shift (1.2 ns allowed) | r17, signoff clocks |
| hold buffers | under 8% of standard-cell area | 2,041 cells, 2.64% (macro pins 0.35, sample port 0.42, scan chains 1.15, domain crossings 0.01, other 0.71) | r17, flow/hold_report.tcl |
| skew of each tree, every sink, both modes, every corner | 0.6 ns | clk_smp 0.577 ns at func slow (r13: 1.187 ns), clk_sys 0.077 ns, pclk 0.015 ns | r17, flow/clock_report.tcl, extracted |
| insertion delay of each tree | 3.0 ns | clk_smp 2.605 ns, clk_sys 2.687 ns, pclk 2.746 ns, all in shift at slow (r13: 3.197 ns) | r17, flow/clock_report.tcl, extracted |
| SRAM clock lead | 0.2 to 0.4 ns ahead of the flops | 0.236 to 0.334 ns at seven macros; u_hist_2 0.096, u_hist_4 0.176, u_hist_3 0.183 ns (missed, pending) | r17, flow/clock_report.tcl, extracted |
| SRAM registers | in the band at the pin edge | every judged register in its band, read and write paths met | r17, flow/sram_paths.tcl |
| utilization | 52% (cells and macros over the core) | 51.97% at floorplan (r14, whose floorplan r17 repeats), 59.3% at the end (1.263 mm2 of standard cells) | r17, signoff placement |
| outline | the specification's, fixed at RTL freeze | die 1660.32 x 2491.02 um (4,135,890 um2), core 1640.16 x 2460.78 um | r17, signoff goals |
| pins | west group in the previous order, centred; scan_clk just north of it | checked on the final database | r17, flow/check_floorplan.py |
| routing | no DRC, no antenna, signals Metal2 to Metal5 | 0 router violations, 0 opens, 0 shorts, 0 antenna nets; 16,221 violations after the first detailed-routing pass, 0 global-route overflow | r17, signoff routing and antenna |
| electrical | Liberty and SDC slew, capacitance and fanout | met at every corner in both modes (r14: one capacitance pin at 311.8 fF against 300 fF) | r17, signoff electrical |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | VDD 0.30%, VSS 0.31% at 87.0 mW (bench workload) | r17, signoff ir and power |
| DRC and LVS | the kit's decks, no waiver | DRC main rules clean, LVS clean; the kit's extra rules (862 rules) clean on r15's GDS, which has r17's shapes and cells (runs/drc_extra_r15.rst), and on r14's and r11's; the SRAMs are the kit's black boxes | r17, signoff drc and lvs; r15 for the extra rules |
| scan | eight chains, shift through every chain | 8,845 flops in 8 chains, every chain shifts | r17, flow/scan_trace.tcl, make scan-sim |
| four-state reset | no control output unknown after reset | none unknown, RTL and synthesized netlist | r17, make xsim, make xsim-gates |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | r17, signoff coverage |
| spare cells | groups within 120 um of every placed standard cell (plan) | 144 groups, 2,304 cells, 35,794 um2 (2.88% of the other standard cells), farthest placed cell 116.7 um from a group; every spare pin tied or open | r20 (not signed off: clock slew), make spare-report |
| size | about 32,000 placed cells estimated in the statement of work; 64,000 cells in the limits, at most 96,000 at sign-off | 51,773 cells in the synthesized netlist, 47,909 without buffers and ties; 69,376 placed cells with the tree, repair, hold, antenna and tap cells | r17, signoff size and placement |

The block is larger than planned because the two crossing pipes hold about 32,000 of the cells. Each pipe forms eight tap products every clock for its four interleaved crossings. Two pipes are kept (NUM_PIPES = 2), since one pipe gives one record every eight clocks and misses the throughput target. The reasons are in runs/trial_placement.rst.

What the closure runs changed, and why (runs/closure_r12.rst, runs/signoff_r13.rst, runs/eco_r13.rst, runs/tree_trials.rst, runs/grt_trial.rst, doc/design_review.rst): the flow times func and shift as the union of their constraints, the scan ports have port delays in func mode and every chain ends on a clk_smp flop, the clk_sys and pclk trees take scan_clk in shift mode through buffer legs that bring them to the clk_smp tree's mean arrival, clock gates are cloned into groups of four within 30 um and the tree builder clusters the clones eight within 50 um, each SRAM's own registers are moved into a 30 um band at its pin edge, global routing leaves Metal2 to pin access, and the ECO stage repairs the routed database on its extracted parasitics before sign-off.

Open items: the SRAM clock lead of three history macros; the hold cost of the limit-share rule at SRAM data pins, seen in the trial r14m and not addressed (runs/eco_r15.rst); while the comparison of the views in OpenSTA with sign-off's flat figures now agrees within 0.001 ps at func slow on r18's views (runs/release_r18.rst).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan (specification of structure, floorplan and clocking), interface specification, integration notes, design review, verification notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench and its reference package |
| model/ | Python reference model, phase-table and vector generators |
| tests/cases/ | phase table and arithmetic vectors written by model/, bad-input cases of the floorplan check, scan shift and four-state simulations, generated cases of the layer XOR |
| constraints/ | SDC for modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration, hook scripts, floorplan check, clock, hold, SRAM-path, spare and congestion reports, the metal-only fix procedure and layer XOR, layout picture |
| verify/ | scan shift simulation and four-state reset simulation |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table, run records and pictures |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3 with NumPy and KLayout's Python module (klayout), with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on lock, design, bench, mutants and coverage, the four-state reset simulation and its bad-input case, the bench with the claim checkers of the mutant survivors and their bad states (`make claims-bad`), takes the flow through placement, runs `signoff --early` on the placed database, checks the placed floorplan against its targets and that check against a broken floorplan, reports the spares on the placement (`make sparecheck`), and runs the layer XOR on generated layouts, where it must pass a metal-only change and fail a moved cell (`make layerxor-bad`). It took 12 minutes 49 seconds on a clean clone of commit 5c2b063 with an empty HOME, beside the ECO stage of a layout run.

`make signoff` builds everything to GDS (synthesis, floorplan, placement, tree, global and detailed route, fill, final report, GDS), repairs the routed database on its extracted parasitics in the ECO stage (`make eco`: buffers at every pin that stands at 90% of its slew or capacitance limit or more, and repair, in a session of three corners, then a session for each sign-off mode at the fast corner for the hold of port paths, an incremental route, antenna rounds, fill and a new GDS, written as the flow variant eco; then up to two further rounds, flow/eco_margin.tcl, each run only while the eco layout's own extraction shows a pin at that share, since every detailed route also reroutes nets that the round did not touch; and a last round, flow/eco_clock_sinks.tcl, that moves any register clock pin at 90% of the clock slew limit or more at typical to the nearest leaf buffer's net and routes again only when one moved), runs `signoff run signoff/suining_tpi.toml` (every check, both modes, every corner), and then the project's own checks on the same database (`make own-checks`): the clock report of each tree in both modes at the slow, typical and fast corners with the sign-off run's extracted parasitics, by sink class and with the SRAM clock leads, the hold-buffer split, the scan chain trace, the SRAM paths, the floorplan, outline and pin check, the scan shift simulation through every chain (and its bad-input case), and the four-state simulations; beside the own checks it writes the hand-off views and runs their check (`make views`, log in build/views.log), and the target fails when they fail. Each own check ends with a PASS or FAIL line and fails the target on a miss unless its key stands in signoff/pending, and `make own-checks-bad` shows the clock, hold and SRAM checks failing on broken copies of the database. In the release run r17 (8 threads, a fresh clone) the layout took 1 hour 54 minutes, the ECO stage 2 hours 24 minutes (three rounds, each with its own detailed route), the sign-off run 37 minutes, and the own checks with the views beside them 15 minutes: 5 hours 10 minutes in all. Each stage reruns only when the content of its inputs changes. Sign-off and the own checks read the eco variant. `make views` alone builds the hand-off views into build/views and checks them (doc/integration.rst). Other targets: `make model` regenerates the committed test data and runs the model's self-check, `make place` runs the flow through placement with repair, and `make flow-report` prints the placed timing and size.

Flat timing across a hierarchy does not apply: the block is one flat layout with no hardened partition, so the sign-off command's own timing is the block's flat timing.

`build/` is a link to a folder outside the checkout, so that every build starts from the committed files.
