# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/route_r25.png" width="240" alt="Routed block of release run r25 (release 3.0): macros dark grey in the east column with their registers in bands along the pin edges, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green, spare-cell groups black">

Routed block of release run r25, release 3.0 (cells coloured by unit, macros dark grey, spare-cell groups black, fill left out).

## Status

The last release is 3.0 (tag v3.0, commit e7d48c3, release run r25, runs/release_r25.rst): SIGNOFF PASS for the one level, suining_tpi, from one `make signoff` of a fresh clone, and again with `signoff run --release` on the same build. Its views are the ones to hand over. Every release, with its commit, run and verdicts, is in runs/README.rst.

Release 3.0 is a new layout on release 2.0's floorplan. Its RTL carries revision 1's counter rule and ID revision 2 (ID 0x5450_4922), keeps the register bridge's answer through rst_smp_n, and passes the discard count to clk_smp only when two samples agree (doc/design_review.rst B1, B2). flow/config.mk holds the released outline (B3). The first release run of this layout, r24 (runs/release_r24.rst), missed the clk_smp skew (0.630 ns against 0.55 ns); the ECO stage's skew round (flow/eco_clock_skew.tcl, B5) took it to 0.461 ns in r25. The commits after e7d48c3 change the bench's torn-sample test, its test script and documents only; the RTL, constraints and flow are release 3.0's.

Revision 1's metal fix of the earlier layouts, with its patches (eco/), scripts (flow/eco1*, flow/eco1.mk), sign-off configuration (signoff/suining_tpi_eco1.toml) and the checks of its patched sources, is no longer part of the build or of CI. Those files run at commit 0b3a47b.

Open:

- Setup margin: +0.001 ns in r25 at func slow (u_pipe_1.u_correct/offset_diff[13]), against +0.033 ns in r23 (doc/design_review.rst C5 on the enable paths).
- The SRAM clock lead misses 0.2 ns at thirteen macro pins in r25 (0.137 to 0.196 ns at slow), pending in signoff/pending.
- Every clk_smp trunk buffer is an sg13g2_buf_16.

## Targets and results

Release 2.0 from its release run r23, the new layout's first release run r24 (not a release), and release 3.0 from its release run r25, which has the same shapes on every layer as trial t18 on r24's database with the skew round.

| target | specification | release 2.0 (r23) | new layout (r24, not a release) | release 3.0 (r25) |
|---|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | 4.00 | 4.00 |
| power, bench workload, typical | at most 78.0 mW | 64.0 mW, clock 30.4 mW | 63.3 mW, clock 29.6 mW | 63.2 mW, clock 29.5 mW |
| setup, every mode and corner, extracted | no violation | +0.033 ns | +0.001 ns | +0.001 ns |
| hold, every mode and corner, extracted | no violation | +0.101 ns | +0.093 ns | +0.093 ns |
| clk_smp skew, every sink, mode and corner | 0.6 ns; 0.55 ns from release 2.0 | 0.454 ns sign-off, 0.476 ns own report | 0.630 ns sign-off, 0.661 ns own report (missed) | 0.461 ns sign-off, 0.484 ns own report |
| insertion delay of each tree | 3.0 ns | 2.847 ns | 3.051 ns (missed) | 2.874 ns |
| clock slew, typical | 150 ps at register and SRAM clock pins | 110.18 ps at registers, 42.8 ps at SRAM pins | 110.41 ps, 47.2 ps | 110.41 ps, 47.2 ps |
| SRAM clock lead at slow | 0.2 to 0.4 ns | 0.121 to 0.292 ns (pending) | 0.137 to 0.274 ns (pending) | 0.137 to 0.273 ns (pending) |
| hold buffers | under 8% of standard-cell area | 2.37% | 2.49% | 2.49% |
| port skew | 0.5 ns func, 1.2 ns shift | 0.262 ns | 0.316 ns func, 0.323 ns shift | 0.316 ns func, 0.322 ns shift |
| electrical, routing, antennas | Liberty and SDC limits, no router violation, no antenna | met | met | met |
| static IR drop | 3% per rail | 0.35% | 0.29% | 0.27% |
| DRC and LVS | the kit's decks | main rules clean, LVS clean | main rules clean, LVS clean | main rules clean, LVS clean; extra rules clean on the same shapes (t18, runs/drc_extra_t18.rst) |
| outline | die 1660.32 x 2491.02 um, fixed | met, sized from the cell area | met, held by flow/config.mk | met |
| scan, four-state reset, bench, coverage, mutants, equivalence, gate-level simulation | eight chains shift; no unknown control output; every run passes; 90% coverage | met | met | met |
| sign-off | SIGNOFF PASS | PASS (both levels) | FAIL, goals (skew) | PASS, 29 passed; PASS with --release |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3 with NumPy and KLayout's Python module (klayout), with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on lock, design, bench, mutants and coverage, the four-state simulations and their bad inputs, the mutant survivors' claim checkers and the torn discard sample, which must pass on the RTL and fail on a copy without the two-sample rule (`make claims-bad`), the flow through placement with `signoff --early` and the floorplan check on good and broken floorplans, the spare report, and the layer XOR on generated layouts (`make layerxor-bad`, which must pass a metal-only change and fail a moved cell and a change on a held metal layer). It took 7 minutes 47 seconds on a clean clone of commit becb021 with an empty HOME; the later commits change records and documents only.

`make signoff` builds the layout to GDS with its ECO stage (`make eco`, whose last rounds move clock pins off long leaves and, for skew, past late leaf buffers), signs it off, and runs the own checks (`make own-checks`: clock report with the SRAM leads and slews, hold-buffer split, scan trace, SRAM paths, floorplan, scan shift and four-state simulations), their bad inputs (`make own-checks-bad`) and the hand-off views (`make views`) beside them. Every part runs, also after another has failed, and the target fails when any part fails. An own check's miss that stands in signoff/pending prints FAIL (pending) and does not fail the target. Each stage reruns only when the content of its inputs changes, and `build/` is a link to a folder outside the checkout, so that every build starts from the committed files. In release run r25 everything took 2 hours 41 minutes at 8 threads.

Other targets: `make clock-power` sums a database's power by clock, part of the tree, load and unit from the sign-off command's activity and instance power (flow/power_table.py); `make model` regenerates the committed test data; `make place` runs the flow through placement; `make flow-report` prints the placed timing and size.

Flat timing across a hierarchy does not apply: the block is one flat layout with no hardened partition, so the sign-off command's own timing is the block's flat timing.

## Folders

| folder | contents |
|---|---|
| doc/ | plan (specification of structure, floorplan and clocking), interface specification, integration notes, design review, verification notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench and its reference package |
| model/ | Python reference model, phase-table and vector generators |
| tests/cases/ | phase table and arithmetic vectors written by model/, bad-input cases of the floorplan check, scan shift and four-state simulations, generated cases of the layer XOR |
| constraints/ | SDC for modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration, hook scripts, ECO stage with its clock and skew rounds, floorplan check, clock, clock-power, hold, SRAM-path, spare and congestion reports, the metal-only fix procedure and layer XOR, the ECO of metal revision 1 of the earlier layouts (eco1*, run at 0b3a47b), layout pictures |
| eco/ | metal revision 1 of the layouts up to release 2.0: the RTL and bench patches and the list of spare pins that its ECO connects (run at 0b3a47b; the RTL now holds the change) |
| verify/ | scan shift simulation and four-state reset simulation |
| signoff/ | sign-off configuration of suining_tpi, the specification's limits, the pending list, and the configuration of revision 1 (suining_tpi_eco1, run at 0b3a47b) |
| runs/ | releases and their commits, run table, run records and pictures |
