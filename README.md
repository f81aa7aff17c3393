# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/route_r21.png" width="240" alt="Routed block, release run r21: macros dark grey in the east column with their registers in bands along the pin edges, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green, spare-cell groups black">

Routed block of the release run r21 after its ECO stage (cells coloured by unit, macros dark grey, spare-cell groups black, fill left out).

## Status

Release 1.4 is commit 5b47b06 (tag v1.4), built by run r22 (runs/release_r22.rst): one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, which built the base, suining_tpi, and metal revision 1, suining_tpi_eco1, on one build, signed off both, ran the own checks and wrote and checked the hand-off views of both, and exited 0 after 5 hours 18 minutes. The sign-off command ended SIGNOFF PASS suining_tpi (29 passed) and SIGNOFF PASS suining_tpi_eco1 (30 passed), each writing its record unchanged (runs/signoff.csv), and `signoff run --release` on the same build then printed SIGNOFF PASS with 30 and 31 passed, the record included. The base's layout and figures equal release 1.3's (r21) on every layer and to the last digit, and revision 1's equal those of trial t3. Release 1.4 adds revision 1 (below) to release 1.3; nothing that builds the base changed.

Release 1.3 is commit 550d940 (tag v1.3), built by run r21 (runs/release_r21.rst): one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, which also ran the own checks, wrote the hand-off views and checked them, and exited 0. The block is signed off: the sign-off command ended SIGNOFF PASS for suining_tpi with the specification's limits in both modes at every corner (29 passed; frozen, rebuilt, levels, faults and record not applicable, since the run wrote the record, runs/signoff.csv, that later runs are held to), and `signoff run --release` on the same build then printed SIGNOFF PASS with 30 passed, record included. Release 1.3 adds to release 1.2 (commit 3b0bd89, run r18, tag v1.2) 144 groups of spare cells for metal-only fixes (doc/plan.rst, section Spare cells), the wire model fitted to sign-off's extraction for placement, the tree, repair and global route (flow/set_rc.tcl), and the ECO stage's clock round (flow/eco_clock_sinks.tcl). The RTL, the constraints, the outline, the pins and the macro placement are release 1.2's. Its first release run, r20, had failed on the clock slew at two registers (runs/release_r20.rst); with the fitted wire model, r21's tree has its worst register clock slew at 107.85 ps, and the clock round found nothing to move. A metal-only fix with the spares was carried out on a copy of the same layout (trial t2, runs/spare_trials.rst): every instance and every base layer stayed as it was, and sign-off passed all but the record it was not run to renew.

- Signed off by the sign-off command in r22 (base, as in r21): setup, hold, recovery and removal in modes func and shift at the slow, typical and fast corners on the extracted layout (worst setup +0.088 ns at func slow, worst hold +0.109 ns at func fast, recovery +0.297 ns at slow), clock slew and port skew, slew, capacitance and fanout, DRC (main rules), LVS, antennas, routing, IR drop, power, placement, the outline goal, crossings, equivalence, the bench, coverage, mutants and the gate-level simulation.
- Open: the SRAM clock lead, an own check, misses its 0.2 to 0.4 ns window at four macros in r21 (u_pipe_1.u_phase_1 0.061, u_hist_2 0.151, u_pipe_0.u_phase_0 0.193 and u_hist_4 0.408 ns at slow), and stands in signoff/pending after three attempts.
- The other own checks pass on r22 as on r21: clk_smp skew 0.600 ns as printed, not over the 0.6 ns limit (sign-off's clock skew 0.598 ns), so the tree has no skew margin left; insertion 2.790 ns; hold buffers 2.63%; the SRAM registers and paths; the scan chains and their shift simulation; the floorplan; the four-state simulations; and the spare report (2,304 spares, every pin tied or open, no placed cell farther than 117.3 um from a group). The views check passed: the slow models' arcs lie within 1.74 ps of flat timing (doc/integration.rst).
- Open since r21 was measured again (and the same in r22): the clock slew at the SRAM clock pins, which sign-off does not judge (it counts register pins only), is now an own check of the clock report. On r21's layout u_pipe_0.u_phase_1/u_macro/A_CLK has 155.1 ps at typical against 150 ps (the other fourteen 33.5 to 128.9 ps), and the item stands in signoff/pending. The kit's extra DRC rules, which sign-off leaves out above 10,000 cells, last ran clean on r15's GDS, a layout without spares.

### Metal revision 1

Revision 1 (level suining_tpi_eco1) changes the counters' clear and the ID in metal alone, on release 1.3's layout: a write to QDROP_FULL, QDROP_STALE or REC_COUNT on the edge of an increment leaves 1, and ID reads 0x5450_4912 (doc/interface.rst, section Metal revision 1). The RTL and bench change is a patch in eco/ that make applies to a copy (build/eco1/src), the layout change a script on the base's final database that rewires nine spares of two groups and routes the 24 touched nets with every other net held (doc/plan.rst, section Metal revision 1; flow/eco1.py). The base's RTL, bench, constraints and flow scripts are release 1.3's, and `make` still rebuilds and signs off the base.

Release run r22 (runs/release_r22.rst) ended SIGNOFF PASS for suining_tpi_eco1 with 30 passed (31 with --release, the record of trial t3 included), and its own checks and views passed as the base's do: the spare report with the nine used spares listed, the four-state simulations with the revision's ID 0x5450_4912, and the bad inputs, the used-spares case among them. The layer XOR of r22's two GDS files shows Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed and no other layer, so revision 1 changes seven masks. Trial t3 (runs/eco1_t3.rst), on a copy of r21's build, built the revision first and gave the same layout on every layer; the kit's extra DRC rules ran clean on its GDS.

| target of revision 1 | specification | measured | run |
|---|---|---|---|
| function | the revised registers, every test of the base | bench 12 runs, equivalence with the patched RTL's synthesis and with the patched RTL, gate-level simulation: passed | r22 and t3, signoff bench, equiv, rtl, gatesim |
| cells | no cell added, removed, resized or moved | 0, 0, 0, 0 | r22 and t3, signoff frozen and goals |
| wires | only the touched nets routed again | 24 nets rerouted (goal at most 24) | r22 and t3, signoff goals |
| base layers, placement, pins, clock tree | as release 1.3 | unchanged | r22 and t3, signoff frozen; flow/layer_xor.py |
| masks | metal and via layers only | Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed; Via4 to TopMetal2 held | r22 and t3, flow/layer_xor.py, signoff frozen |
| spares | nearest groups, listed | 9 spares of c04r08 and c03r09, as eco/rev1_spares.txt lists | r22 and t3, flow/eco1.py |
| timing | no violation, every mode and corner | setup +0.087 ns func slow, hold +0.109 ns func fast; changed paths +0.617 ns setup and +0.399 ns hold or more | r22 and t3, signoff slack, flow/eco1_report.tcl |
| DRC, LVS, antennas, IR | as the base | main rules clean, LVS clean, 0 antenna nets, IR as the base | r22 and t3, signoff drc, lvs, antenna, ir |

Release 1.0 (commit c3465fa, run r14, tag v1.0, runs/release_r14.rst) failed electrical on one capacitance pin, which an ECO detailed route had lengthened. The ECO stage now buffers every pin at 90% of its slew or capacitance limit and repeats on the eco layout's own extraction while any pin stays at that share (runs/eco_r15.rst).

The figures below are from the release run r21 (commit 550d940; RTL of commit 6905373) unless the run column says otherwise. Release run r22 (commit 5b47b06) gave the same base layout on every layer and the same sign-off figures to the last digit.

RTL freeze: the RTL is frozen at commit 6905373 (rtl/ and design.json's files). The closure runs called for no RTL change, and r21's synthesized netlist has the same 51,773 cells as r17's.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | r21, bench test=workload, signoff goals |
| setup, every mode and corner, extracted | no violation | met: func +0.088 / +2.216 / +3.067 ns slow / typical / fast, recovery +0.297 ns at slow; shift +14.37 ns or more (routed base before the ECO stage: -0.391 ns) | r21, signoff slack |
| hold, every mode and corner, extracted | no violation | met: func +0.142 / +0.129 / +0.109 ns, shift +0.426 / +0.240 / +0.131 ns, output hold +0.159 ns or more at fast | r21, signoff slack |
| clock slew and port skew | 150 ps at typical; port registers within the allowance | 107.85 ps; port skew 0.344 ns func (clk_smp, 0.5 ns allowed), 0.345 ns shift (1.2 ns allowed) | r21, signoff clocks |
| hold buffers | under 8% of standard-cell area | 2,036 cells, 2.63% (macro pins 0.32, sample port 0.42, scan chains 1.14, domain crossings 0.01, other 0.75), spares counted apart | r21, flow/hold_report.tcl |
| skew of each tree, every sink, both modes, every corner | 0.6 ns | clk_smp 0.600 ns at func and shift slow (not over the limit; sign-off 0.598 ns), clk_sys 0.063 ns, pclk 0.014 ns | r21, flow/clock_report.tcl, extracted |
| insertion delay of each tree | 3.0 ns | clk_smp 2.790 ns, clk_sys 2.610 ns, pclk 2.641 ns, all in shift at slow | r21, flow/clock_report.tcl, extracted |
| SRAM clock lead | 0.2 to 0.4 ns ahead of the flops | 0.218 to 0.362 ns at six macros; u_pipe_1.u_phase_1 0.061, u_hist_2 0.151, u_pipe_0.u_phase_0 0.193, u_hist_4 0.408 ns (missed, pending) | r21, flow/clock_report.tcl, extracted |
| SRAM registers | in the band at the pin edge | every judged register in its band, read and write paths met | r21, flow/sram_paths.tcl |
| utilization | 52% (cells and macros over the core) | 51.97% at floorplan (r14; the outline and floorplan are unchanged), 60.16% at the end (1.298 mm2 of standard cells, spares included) | r21, signoff placement |
| outline | the specification's, fixed at RTL freeze | die 1660.32 x 2491.02 um (4,135,890 um2), core 1640.16 x 2460.78 um | r21, signoff goals |
| pins | west group in the previous order, centred; scan_clk just north of it | checked on the final database | r21, flow/check_floorplan.py |
| routing | no DRC, no antenna, signals Metal2 to Metal5 | 0 router violations, 0 opens, 0 shorts, 0 antenna nets, 0 global-route overflow | r21, signoff routing and antenna |
| electrical | Liberty and SDC slew, capacitance and fanout | met at every corner in both modes (worst slew u_hist_4 A_ADDR[8] 0.533 of 0.595 ns at slow) | r21, signoff electrical |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | VDD 0.43%, VSS 0.29% at 86.6 mW (bench workload) | r21, signoff ir and power |
| DRC and LVS | the kit's decks, no waiver | DRC main rules clean, LVS clean; the SRAMs are the kit's black boxes. The kit's extra rules (862 rules) ran clean on r15's, r14's and r11's GDS, layouts without spares, and were not run on r21's | r21, signoff drc and lvs; r15 for the extra rules |
| scan | eight chains, shift through every chain | 8,845 flops in 8 chains, every chain shifts; the 144 spare flops on none | r21, flow/scan_trace.tcl, make scan-sim |
| four-state reset | no control output unknown after reset | none unknown, RTL and synthesized netlist | r21, make xsim, make xsim-gates |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | r21, signoff coverage |
| spare cells | groups within 120 um of every placed standard cell (plan) | 144 groups, 2,304 cells, 35,794 um2 (2.83% of the other standard cells), farthest placed cell 117.3 um from a group; every spare pin tied or open | r21, make spare-report |
| size | about 32,000 placed cells estimated in the statement of work; 64,000 cells in the limits, at most 96,000 at sign-off | 51,773 cells in the synthesized netlist, 47,909 without buffers and ties; 71,745 placed cells with the tree, repair, hold, antenna, tap and spare cells | r21, signoff size and placement |

The block is larger than planned because the two crossing pipes hold about 32,000 of the cells. Each pipe forms eight tap products every clock for its four interleaved crossings. Two pipes are kept (NUM_PIPES = 2), since one pipe gives one record every eight clocks and misses the throughput target. The reasons are in runs/trial_placement.rst.

What the closure runs changed, and why (runs/closure_r12.rst, runs/signoff_r13.rst, runs/eco_r13.rst, runs/tree_trials.rst, runs/grt_trial.rst, doc/design_review.rst): the flow times func and shift as the union of their constraints, the scan ports have port delays in func mode and every chain ends on a clk_smp flop, the clk_sys and pclk trees take scan_clk in shift mode through buffer legs that bring them to the clk_smp tree's mean arrival, clock gates are cloned into groups of four within 30 um and the tree builder clusters the clones eight within 50 um, each SRAM's own registers are moved into a 30 um band at its pin edge, global routing leaves Metal2 to pin access, and the ECO stage repairs the routed database on its extracted parasitics before sign-off.

Open items: the SRAM clock lead of four macros (r21); the clock slew at u_pipe_0.u_phase_1's SRAM clock pin (155.1 ps, r21); the hold cost of the limit-share rule at SRAM data pins, seen in the trial r14m and not addressed (runs/eco_r15.rst). The comparison of the views in OpenSTA with sign-off's figures agrees to 0.00 ps at func slow on r21's views (runs/release_r21.rst).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan (specification of structure, floorplan and clocking), interface specification, integration notes, design review, verification notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench and its reference package |
| model/ | Python reference model, phase-table and vector generators |
| tests/cases/ | phase table and arithmetic vectors written by model/, bad-input cases of the floorplan check, scan shift and four-state simulations, generated cases of the layer XOR |
| constraints/ | SDC for modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration, hook scripts, floorplan check, clock, hold, SRAM-path, spare and congestion reports, the metal-only fix procedure and layer XOR, the ECO of metal revision 1 (eco1*), layout pictures |
| eco/ | metal revision 1: the RTL and bench patches and the list of spare pins that the ECO connects |
| verify/ | scan shift simulation and four-state reset simulation |
| signoff/ | sign-off configurations of the base (suining_tpi) and of revision 1 (suining_tpi_eco1), and the specification's limits |
| runs/ | run table, run records and pictures |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3 with NumPy and KLayout's Python module (klayout), with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on lock, design, bench, mutants and coverage, the four-state reset simulation and its bad-input case, the bench with the claim checkers of the mutant survivors and their bad states (`make claims-bad`), takes the flow through placement, runs `signoff --early` on the placed database, checks the placed floorplan against its targets and that check against a broken floorplan, reports the spares on the placement (`make sparecheck`), runs the layer XOR on generated layouts, where it must pass a metal-only change and fail a moved cell (`make layerxor-bad`), and applies revision 1's patches to a copy and runs `signoff` on lock, design and bench of suining_tpi_eco1 (`make eco1-check`). It took 13 minutes 3 seconds on a clean clone of commit 60cbd2b with an empty HOME, the revision's bench included, on an idle machine (10 minutes 33 seconds on commit 5b47b06, beside the start of release run r22).

`make signoff` builds everything to GDS (synthesis, floorplan, placement, tree, global and detailed route, fill, final report, GDS), repairs the routed database on its extracted parasitics in the ECO stage (`make eco`: buffers at every pin that stands at 90% of its slew or capacitance limit or more, and repair, in a session of three corners, then a session for each sign-off mode at the fast corner for the hold of port paths, an incremental route, antenna rounds, fill and a new GDS, written as the flow variant eco; then up to two further rounds, flow/eco_margin.tcl, each run only while the eco layout's own extraction shows a pin at that share, since every detailed route also reroutes nets that the round did not touch; and a last round, flow/eco_clock_sinks.tcl, that moves any register clock pin at 90% of the clock slew limit or more at typical to the nearest leaf buffer's net and routes again only when one moved), runs `signoff run signoff/suining_tpi.toml` (every check, both modes, every corner), and then the project's own checks on the same database (`make own-checks`): the clock report of each tree in both modes at the slow, typical and fast corners with the sign-off run's extracted parasitics, by sink class and with the SRAM clock leads, the hold-buffer split, the scan chain trace, the SRAM paths, the floorplan, outline and pin check, the scan shift simulation through every chain (and its bad-input case), and the four-state simulations; beside the own checks it writes the hand-off views and runs their check (`make views`, log in build/views.log), and the target fails when they fail. Each own check ends with a PASS or FAIL line and fails the target on a miss unless its key stands in signoff/pending, and `make own-checks-bad` shows the clock, hold and SRAM checks failing on broken copies of the database. In the release run r21 (8 threads, a fresh clone) the layout took 1 hour 28 minutes, the ECO stage 1 hour 39 minutes (two rounds with a detailed route each, then a round and the clock round that found nothing), the sign-off run 38 minutes, and the own checks with the views beside them 18 minutes: 4 hours 3 minutes in all (r17: 5 hours 10 minutes). Each stage reruns only when the content of its inputs changes. Sign-off and the own checks read the eco variant. `make views` alone builds the hand-off views into build/views and checks them (doc/integration.rst). After the base, `make signoff` does the same for revision 1 on the same build: it applies eco/ to a copy of the sources and synthesizes it (`make eco1-synth`), runs the revision's ECO on the base's final database (`make eco1`, flow/eco1.mk, written as the variant eco1 with its GDS), runs `signoff run signoff/suining_tpi_eco1.toml`, the own checks on the eco1 database with the used spares listed (build/own_checks_eco1) and their bad inputs, and the views into build/views_eco1. The target fails when any part of either level fails. In the release run r22 both levels took 5 hours 18 minutes, revision 1's ECO 7 minutes and its sign-off 47 minutes of them. The layer XOR of the two levels' GDS files (flow/layer_xor.py) is not part of `make signoff`; for r22 it ran as a separate command on the same build (runs/release_r22.rst). Other targets: `make model` regenerates the committed test data and runs the model's self-check, `make place` runs the flow through placement with repair, and `make flow-report` prints the placed timing and size.

Flat timing across a hierarchy does not apply: the block is one flat layout with no hardened partition, so the sign-off command's own timing is the block's flat timing.

`build/` is a link to a folder outside the checkout, so that every build starts from the committed files.
