# Suining-TPI

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It takes the channel's 960 MS/s stream as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and for each crossing that the sequencer qualifies it corrects the four interleaved sub-converters' gain, offset and skew and bisects an 8-tap sinc interpolation to 1/256 of a sample. It is one flat block in IHP SG13G2 with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan and repair scripts.

<img src="runs/route_r23.png" width="240" alt="Routed block of release 2.0: macros dark grey in the east column with their registers in bands along the pin edges, pipe 0 red in the north, pipe 1 orange in the south, dispatch and history blue, record FIFO green, spare-cell groups black">

Routed block of release run r23 (release 2.0) after its ECO stage (cells coloured by unit, macros dark grey, spare-cell groups black, fill left out).

## Status

The last release is 2.0 (tag v2.0, commit 5ccf821, release run r23, runs/release_r23.rst): SIGNOFF PASS for the base, suining_tpi, and for metal revision 1, suining_tpi_eco1, from one `make signoff` of a fresh clone. Release 2.0 is the low-power base: release 1.4's RTL, constraints, outline, pins, macro placement, scan chains and spare grid, with the clock trees rebuilt for power and for a skew margin (doc/plan.rst, section Clock trees), and revision 1 carried onto it. Every release, with its commit, run and verdicts, is in runs/README.rst.

Closed in release 2.0 (figures from r23, commit 5ccf821): the power target (63.983 mW against at most 78.0 mW), the clk_smp skew target (0.454 ns by sign-off, 0.476 ns by the own report, against 0.55 ns), the SRAM clock slew (42.8 ps at most against 150 ps, no longer pending), and revision 1 on the new base (SIGNOFF PASS, with the nets across its spare outputs routed again, doc/design_review.rst C6).

Open:

- `make signoff` of r23 exited 2: the views of both levels failed their comparison with sign-off, reading the sample port's hold 24 ps better, since their SDC gave the clock pins no driving cell (doc/design_review.rst C7). The main line fixes the views (trial t15, runs/views_t15.rst); the next release run will show it on both levels.
- Setup margin fell from +0.088 to +0.033 ns on the clock gates' enable paths (doc/design_review.rst C5).
- The SRAM clock lead misses 0.2 ns at seven macro pins (0.121 to 0.198 ns at slow), pending in signoff/pending.
- Every clk_smp trunk buffer is an sg13g2_buf_16 (11.6 mW of the 30.4 mW of clock power).

## Targets and results

Base, suining_tpi: release 1.4 from r22 (and r21 where marked), release 2.0 from r23.

| target | specification | release 1.4 (r22) | release 2.0 (r23) |
|---|---|---|---|
| throughput | at most 4.0 clk_smp clocks per record | 4.00 | 4.00 |
| power, bench workload, typical | at most 78.0 mW (release 2.0) | 86.6 mW, clock 52.8 mW | 64.0 mW, clock 30.4 mW |
| setup, every mode and corner, extracted | no violation | +0.088 ns | +0.033 ns |
| hold, every mode and corner, extracted | no violation | +0.109 ns | +0.101 ns |
| clk_smp skew, every sink, mode and corner | 0.6 ns; 0.55 ns in release 2.0 | 0.600 ns own report, 0.598 ns sign-off | 0.476 ns own report, 0.454 ns sign-off |
| insertion delay of each tree | 3.0 ns | 2.790 ns | 2.847 ns |
| clock slew, typical | 150 ps at register and SRAM clock pins | 107.85 ps at registers, 155.1 ps at one SRAM pin (r21, pending) | 110.18 ps at registers, 42.8 ps at SRAM pins |
| SRAM clock lead at slow | 0.2 to 0.4 ns | 0.061 to 0.408 ns (r21, pending) | 0.121 to 0.292 ns (pending) |
| hold buffers | under 8% of standard-cell area | 2.63% (r21) | 2.37% |
| port skew | 0.5 ns func, 1.2 ns shift | 0.344 ns func (r21) | 0.262 ns |
| electrical, routing, antennas | Liberty and SDC limits, no router violation, no antenna | met | met |
| static IR drop | 3% per rail | 0.43% | 0.35% |
| DRC and LVS | the kit's decks | main rules clean, LVS clean | main rules clean (extra rules clean on the same shapes, t13), LVS clean |
| utilization | 52% at floorplan | 51.97% (floorplan of r14), 1.298 mm2 of cells at the end | the same floorplan, 1.225 mm2 of cells at the end |
| outline | die 1660.32 x 2491.02 um | met | met |
| scan, four-state reset, bench, coverage, mutants, equivalence, gate-level simulation | eight chains shift; no unknown control output; every run passes; 90% coverage | met | met |

Metal revision 1, suining_tpi_eco1: release 1.4 from r22, release 2.0 from r23.

| target | specification | release 1.4 (r22) | release 2.0 (r23) |
|---|---|---|---|
| cells added, removed, resized, moved | none | 0 | 0 |
| nets routed again | only those that the change touches | 24 | 35 (the 24 of the mapping and 11 across the used spare outputs; 34 by the frozen check) |
| masks changed | Metal1 to Metal4 and Via1 to Via3 at most | met (layer XOR) | met (layer XOR) |
| setup and hold, every mode and corner | no violation | +0.087 / +0.109 ns | +0.035 / +0.101 ns |
| power, skew, every base limit | as the base | met | met, 63.985 mW, 0.454 ns |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3 with NumPy and KLayout's Python module (klayout), with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on lock, design, bench, mutants and coverage, the four-state simulations and their bad inputs, the mutant survivors' claim checkers (`make claims-bad`), the flow through placement with `signoff --early` and the floorplan check on good and broken floorplans, the spare report, the layer XOR on generated layouts (`make layerxor-bad`, which must pass a metal-only change and fail a moved cell and a change on a held metal layer), and revision 1's patched sources through lock, design and bench (`make eco1-check`). It took 7 minutes 36 seconds on a clean clone of commit 83e0220 with an empty HOME.

`make signoff` builds the base to GDS with its ECO stage (`make eco`), signs it off, runs the own checks (`make own-checks`: clock report with the SRAM leads and slews, hold-buffer split, scan trace, SRAM paths, floorplan, scan shift and four-state simulations), their bad inputs (`make own-checks-bad`) and the hand-off views (`make views`), then does the same for revision 1 on the same build, and ends with the layer XOR of the two levels' GDS files, which fails on a change outside revision 1's layers. Every part runs, also after another has failed, and the target fails when any part fails. An own check's miss that stands in signoff/pending prints FAIL (pending) and does not fail the target. Each stage reruns only when the content of its inputs changes, and `build/` is a link to a folder outside the checkout, so that every build starts from the committed files. Once the base's sign-off has written its record, the revision's sign-off, the layer XOR and the base's views run beside the base's own checks. In release run r23 everything took 2 hours 50 minutes at 8 threads, 1 hour 43 minutes of it to the base's ECO database.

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
| flow/ | ORFS configuration, hook scripts, floorplan check, clock, clock-power, hold, SRAM-path, spare and congestion reports, the metal-only fix procedure and layer XOR, the ECO of metal revision 1 (eco1*), layout pictures |
| eco/ | metal revision 1: the RTL and bench patches and the list of spare pins that the ECO connects |
| verify/ | scan shift simulation and four-state reset simulation |
| signoff/ | sign-off configurations of the base (suining_tpi) and of revision 1 (suining_tpi_eco1), and the specification's limits |
| runs/ | releases and their commits, run table, run records and pictures |
