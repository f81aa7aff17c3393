Suining-TPI plan
================

Suining-TPI is the trigger-time interpolator of one channel of a four-channel oscilloscope acquisition ASIC. It watches the channel's 960 MS/s sample stream, which arrives as eight 10-bit samples per 120 MHz clock, flags trigger crossings to the trigger sequencer, and times each crossing that the sequencer qualifies to 1/256 of a sample. The ASIC carries four copies. This document is the specification of the block's structure, floorplan and clocking. What is seen at the ports and registers, and the arithmetic, are in the interface specification (doc/interface.rst), and the chip-level requirements on the block are in the integration notes (doc/integration.rst).

We build one flat level, ``suining_tpi``, in IHP SG13G2 with OpenROAD-flow-scripts and our own floorplan, grid, clock, scan and repair scripts. The two crossing pipes are soft hierarchy (``u_pipe_0``, ``u_pipe_1``) and are kept together by placement, not hardened. Flat timing across a hierarchy therefore does not apply to this block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - clk_smp
     - 8.333 ns
     - deserializer, west edge
     - ingress, history, dispatch, calibration, pipes, registers, FIFO write side
   * - clk_sys
     - 10.0 ns
     - chip clock generator, west edge
     - FIFO read side and record port
   * - pclk
     - 20.0 ns
     - APB, north edge
     - APB half of the register bridge
   * - scan_clk
     - 40.0 ns
     - tester, west edge
     - every flop in shift mode

The functional clocks are asynchronous to each other. Each passes a clock mux (``tpi_clock_mux``) close to its pin, and test_mode selects scan_clk on all three. The modes are ``func`` (test_mode and scan_en at 0) and ``shift`` (both at 1, scan_clk alone). Setup uncertainty is 3% of each period and hold uncertainty 50 ps in both modes.

Every path between two functional clocks goes through a synchronizer, a Gray-coded pointer or a register whose enable follows a synchronized handshake. These paths are bounded with ``set_max_delay -ignore_clock_latency`` of at most 8.333 ns and have no hold check. The sign-off constraints have no clock group and no blanket false path.

Placement, the clock trees and every repair time both modes in one session, with the union of the two modes' constraints (constraints/flow.sdc). test_mode and scan_en stay open there, and nothing starts at either pin, since both modes hold them constant. scan_clk is exclusive with the functional clocks behind the muxes, the only clock group of the project. The kit's setup and hold checks on a scan flop's D and SCD pins carry no condition on the scan enable, so sign-off times both inputs in each mode, and the union does too. The resets keep their tester delays there, so the func-mode reset bounds are timed by sign-off alone. Each port carries its functional budget and its tester budget. In functional mode the scan ports keep port delays against clk_smp, and every chain ends on a clk_smp flop so that one clock serves all eight scan outputs.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - ingress
     - tpi_ingress
     - clk_smp
     - sample port register, level compare, arming, eligibility, first-crossing encoder, candidate port register, slot counter, history write
   * - history
     - tpi_history, five tpi_sram_2p512x32
     - clk_smp
     - ring of 512 entries of {previous word, word}, written every slot and read once per qualify
   * - dispatch
     - tpi_dispatch
     - clk_smp
     - qualify port register, age check, history read, window selection, level and calibration choice, queue of four, credit check, hand-off to a pipe
   * - calibration
     - tpi_cal, tpi_sram_1p256x64
     - clk_smp
     - 64 settings of four sub-converter words, loader, shadow bank and two active banks
   * - crossing pipe
     - tpi_pipe, tpi_correct, tpi_bisect, two tpi_sram_1p256x48
     - clk_smp, gated
     - correction, staging register, bisection with four interleaved crossings, output queue of four
   * - record FIFO
     - tpi_record_fifo
     - clk_smp, clk_sys
     - 16 records, Gray pointers, record port
   * - register port
     - tpi_apb_bridge, tpi_regs
     - pclk, clk_smp
     - APB3 slave, four-phase request and acknowledge, registers and memory access window

The register bridge follows the request and acknowledge handshake between the two clocks of the GRLIB VHDL IP library's pci_mt (Simple PCI master and target interface), in its target state machine and AHB back-end (the hreq and hreq_ack signals with their nsync synchronizing registers). The requesting side holds address, direction and data while its request is up, and the answering side holds read data while its acknowledge is up.

Pipeline
--------

Cycle numbers count clk_smp edges from the edge on which a word is captured at the port (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - ingress
   * - 0
     - word *n* captured in the port register
   * - 1
     - 32 level comparisons registered, history entry *n* written (word *n* - 1 and word *n*)
   * - 2
     - arming chain and crossing flags registered, word *n* + 1 validity known
   * - 3
     - eligibility and first-crossing encoding registered
   * - 4
     - candidate in the port register

The arming chain is the only logic that carries state from word to word. It is eight steps of a two-level AND-OR in one clock.

A qualify is captured at edge *Q*. Its entry address goes to port B of the history macros on edge *Q* + 1, and the 160-bit entry is registered beside the macros on edge *Q* + 2. The window is selected and enters the queue on edge *Q* + 3. A crossing leaves the queue for a pipe whose staging path is free, when the record FIFO has a credit for it, and its coefficients are taken from the chosen bank on the same edge.

The pipe needs a new window only every eight clocks, so it corrects one sample a clock with one gain and one skew multiplier, and the corrected window then waits in the staging register. The bisection loop has four stages, and each of the four slots occupies one of them in every clock. The slots' samples and state travel round a ring of four registers, one step a clock, instead of sitting in per-slot storage.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - A
     - sign of the previous sum, next phase address into the two phase-table macros
   * - T
     - table output into the tap register (no logic before it)
   * - P
     - eight tap by sample products, each kept as two partial rows
   * - S
     - sum of all rows with the level threshold subtracted, into a register

A slot's step therefore takes exactly four clocks and a crossing 32. A slot that makes its eighth decision in stage A loads the staged window in the same clock and issues its first address, so no turn is lost. One pipe finishes a crossing every eight clocks, and two pipes every four, which matches the sequencer's peak rate of one qualify every four clocks.

Arithmetic
----------

The widths follow from the ranges of the inputs, worked through once here. A raw sample is 0 to 1023 and is taken in quarter LSB (0 to 4092). The offset is 12-bit signed in quarter LSB, so the offset-free sample lies in -2047 to 6140 and needs 14 bits. The gain is 16-bit unsigned with 0x4000 as 1.0 (0 to 4.0), and after the shift by 14 the product lies in -8188 to 24559. The skew term is a 12-bit skew in 1/1024 sample times an 11-bit raw slope, shifted by 8 into quarter LSB, and lies in -8184 to 8184. The corrected sample therefore fits 16-bit signed with no saturation. A tap is 12-bit signed with 1024 as 1.0, each product fits 28 bits and the sum of eight fits 31 bits. The level is compared in the same scale (level times 4096).

The reference model (model/tpi_model.py) computes the same values with Python integers and checks these ranges.

Sizes and margins
-----------------

*History depth.* The sequencer may qualify a crossing up to 480 clocks after its word. The history is written every slot, so an entry is 480 slots old at most when the qualify arrives and is read one edge later. An entry is overwritten 512 slots after it was written, so the block accepts entries up to 500 slots old and leaves 11 slots of margin. Writing every slot, valid or not, makes the slot number the block's time base and keeps the age rule independent of gaps in the sample stream.

*Record FIFO depth.* A crossing holds a credit from dispatch until its record is written into the FIFO, and a FIFO row is free again once the read pointer has crossed back. A crossing spends about 49 clocks in a pipe, so at one crossing every four clocks about twelve are in the two pipes at once. The read pointer takes about three clk_sys and three clk_smp cycles to come back, which is two more records at one per four clocks. Sixteen rows cover the fourteen with two to spare, so credits never throttle the pipes while the record port takes a record every clk_sys cycle.

*Queue depth.* Dispatch hands a crossing to a pipe only when that pipe's staging path is free, which happens once every eight clocks per pipe. Qualifies that arrive exactly every four clocks can still bunch behind a pipe that has just been given one. Four places absorb that jitter at the planned rate, and a drop counter reports any overload.

*Level and calibration history.* Each keeps one previous value with the slot at which the current one started. A second change within 512 clk_smp cycles waits, so that every crossing that can still be qualified finds its own value. A wait is bounded by 512 cycles even when no samples arrive.

*Reset sequence.* Each reset is synchronized on assertion and on release. Two edges after the pin falls, ``stop`` freezes the memory enables and the FIFO pointer, and two edges later the domain's flops clear. The memories and the pointer therefore see no change inside their setup and hold window when a reset arrives at an arbitrary time.

Floorplan
---------

The outline is a 3:2 rectangle with the long west edge facing the deserializer and the acquisition memory controller. It is sized for 52% utilization, counting standard cells and macros over the core. The macros add 1.130 mm2:

.. list-table::
   :header-rows: 1

   * - macros
     - size (um)
     - area (mm2)
   * - five RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 0.753
   * - four RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 0.283
   * - one RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 0.093

With a first estimate of 0.60 mm2 of standard cells the core is (0.60 + 1.13) / 0.52 = 3.33 mm2, or 1,490 um wide and 2,235 um tall. The first synthesis replaces the estimate, and the outline is fixed at RTL freeze as a die of 1660.32 x 2491.02 um with the core 10.08 um in from the east and west edges and 15.12 um from the north and south. flow/config.mk holds both as DIE_AREA and CORE_AREA, so every later netlist keeps the outline and the pins on it whatever its cell area, and sign-off bounds the die area from both sides.

All ten macros stand in one column flush with the east core edge, so the whole west half is free for logic and nothing bound for the west pins crosses a macro. Every macro pin lies on the macro's bottom edge, so macros are paired with their pin edges facing across a shared channel of 80 um, the upper macro in R0 and the lower in MX. Pairs stand back to back 10 um apart. North to south:

.. list-table::
   :header-rows: 1

   * - pair
     - upper (R0)
     - lower (MX)
     - height (um)
   * - 1
     - u_pipe_0.u_phase_0
     - u_pipe_0.u_phase_1
     - 317.6
   * - 2
     - u_hist_0
     - u_hist_1
     - 519.5
   * - 3
     - u_hist_2
     - u_hist_3
     - 519.5
   * - 4
     - u_hist_4
     - u_cal
     - 418.6
   * - 5
     - u_pipe_1.u_phase_0
     - u_pipe_1.u_phase_1
     - 317.6

The stack is 2,133 um tall with its four gaps. The channels are closed to placement except for a 30 um band along each macro's pin edge, less the macro's 5 um keep-out. Each band holds that macro's own registers, found by query from its pins: every register whose output reaches an address or write-data pin and nothing else, or whose input is fed by a read-data pin, through buffers alone. A register that takes a block input stays at its port, so the sample registers (u_ingress/word), which also hold history write data, stay at the west pins. Every wrapper gates its macro's enables with logic, so no enable has a register of its own at the pin. They are moved next to their pins after global placement, so that only registered signals cross the channel and the macro's access time and setup do not share a cycle with the wire to the logic. The bands also hold the hold delay on the macro inputs, the tie cells of the BIST pins and the last buffers of the SRAM clocks. Placement filled 20 um bands to between a third and a half with ties and buffers before any register moved, and u_cal's 128 registers then overfilled its band, so the bands are 30 um wide. The middle of each channel stays closed, since pipe logic placed there had made the channel mouths overflow in global routing. A register that serves several macros, such as the history write address or a pipe's table write data, stays where the placer puts it. Logic that computes an address or enable without a register in between, such as the history read address, stays with its logic. The logic lies along the west half in the same order as the data flow: the APB bridge and registers under the north pins, pipe 0 beside its phase tables, ingress and history control beside the sample pins, dispatch and the calibration banks beside the history, the record FIFO beside the record pins, and pipe 1 in the south.

Signals route on Metal1 to Metal5, and only Metal5 crosses the macros. TopMetal2 belongs to the chip.

Pins
----

The west edge keeps the order of the previous revision, north to south, and the group is centred on the edge: rst_smp_n, clk_smp, smp_valid, smp_data[0] to [79], cand_valid, cand_tag, cand_lane, cand_slope, qual_valid, qual_tag, qual_lane, qual_slope, rec_valid, rec_ready, rec_data[0] to [63], clk_sys, rst_sys_n. scan_clk stands just north of the group, next to rst_smp_n, so that shift mode adds little insertion delay to the largest tree. The APB pins, pclk and presetn are on the north edge and the scan ports on the south edge.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east-west over the whole core and cross the SRAMs' Metal4 supply pins (VDD! and VDDARRAY! on VDD, VSS! on VSS). TopMetal1 straps run north-south and are the block's supply pins. The chip feeds them where its TopMetal2 straps cross, at the pitch stated in the integration notes, and the static drop budget is 3% on each rail.

Clock trees
-----------

Each functional clock has one tree below its mux. Within each tree the skew is at most 0.6 ns and the insertion delay at most 3.0 ns, counting every sink (flops, clock gates and macro clock pins), at every corner and in both modes. In shift mode the delay counts from the scan_clk pin. The SRAM clock pins are planned 0.2 to 0.4 ns ahead of the flops, which shortens the read path and eases hold at the macro inputs. The low-power base (release 2.0) keeps 50 ps of the skew as margin, so its own target is 0.55 ns, and it holds every SRAM clock pin to the 150 ps of clock slew at typical that sign-off holds register pins to.

The farthest clk_smp sink is about 2.6 mm of routing from the pin, so the tree is about 1.3 ns of wire and six buffer levels at the slow corner, well inside 3.0 ns. scan_clk enters beside clk_smp so that its mux adds little to that. The tree builder puts the clk_smp root at the middle of its sinks, about 0.8 ns of buffered wire from the mux. That path is common to every sink, so it adds to the insertion delay and not to the skew. No separate trunk is built.

Power
~~~~~

The clock networks draw most of the block's power, and the power table of the rebuild t4 of release 1.4 (runs/power_t4.rst) shows where. Of 86.6 mW on the bench workload at typical, 52.8 mW is clock power, the power of the clock cells and the wire and pins that they drive, and 51.8 mW of it lies in the clk_smp tree:

- every tree buffer was a sg13g2_buf_16, since the tree builder, given no list, characterizes and builds with the largest buffer. The 1,213 leaf buffers, each driving at most eight sinks, took 30.1 mW, and their input pins were the largest share of the trunk's load.
- 787 dummy loads, which the tree builder adds to balance its branches, took 3.3 mW and drive nothing.
- 2,968 gate clones took 6.9 mW. The gates are cloned to the leaves for skew (below), so a clone's clock pin toggles on every edge whatever its enable, while the pipes' enables are high in only 17% of the workload's cycles and a FIFO row's in 0.2%.

The flops' own clock pins (17.6 mW for 8,645 flops) and the SRAMs (8.1 mW) are fixed by the RTL. The scan_clk legs, which toggle at 25 MHz in the workload although no mux selects them in functional mode, take 0.07 mW.

The tree is therefore built from a buffer list of sg13g2_buf_2 to sg13g2_buf_16 with sg13g2_buf_4 leaves and no dummy loads. On the built tree (release run r23) the tree builder took sg13g2_buf_16 for all 391 trunk buffers and for 14 of the 1,030 leaves, so the trunk's 11.6 mW is as in release 1.4; smaller trunk buffers are left for a later base. A sg13g2_buf_4 drives eight flop clock pins (3 fF each) and 50 um of wire, about 35 fF, with an edge well under 100 ps at typical. On the same placement and activity, the tree step's estimate fell from 85.2 to 62.4 mW (trial t11, runs/tree_trials_t5.rst), so the block is expected near 64 mW at sign-off against the target of 78.0 mW. The clock nets keep the default width and spacing on Metal2 to Metal5. Their wire is 42 pF in t4, about a third of the clock cells' switching power, and a rule of double width would add to it.

The RTL stays as it is. Among the ungated groups, the dispatch, calibration control and ingress registers take 10.5 mW together, and a register enable that is low for most of the workload could gate some of them. The tree alone meets the target, so no clock gate was added.

Clock gates
~~~~~~~~~~~

The RTL has one clock gate for each enable, and flat synthesis keeps it so: each pipe's gate feeds 2,648 flops and each FIFO row's 64. A gate's clock pin counts as a sink and leads its flops by its own delay, so a gate that drove a buffered subtree would put the subtree's delay into the skew as well. The layout therefore clones each gate before the tree is built, so that each copy drives at most four sinks within 30 um and needs no buffer of its own. sg13g2_slgcp_1 drives like a unit buffer, and four flops with their wire keep its output edge near 160 ps at the slow corner at most and its delay between 0.17 and 0.26 ns there (trial t10). With eight flops within 60 um the copies had reached 208 ps at typical on the extracted layout (r13). The copies share the gate's enable and scan enable, so the function is unchanged. Scan chains are stitched before the gates are cloned, so that a lockup latch counts in the group of the copy that clocks it.

The sinks of a gate are packed greedily: each group starts at the westmost free sink and takes the nearest free sinks that keep it within 30 um. The earlier split by halves left groups of 2.4 sinks on average in the pipes and 1.2 in the FIFO rows. Packing gives 1,523 pipe clones for 2,120 and 722 FIFO row clones for 848, 2,245 in all (r22's placement). A FIFO row's flops stand with their bit of the write data and the read mux, seldom within 30 um of another flop of the same row, so those groups stay small.

The tree builder takes the gate clones for macro sinks and clusters them as it does the flops, at most eight within 50 um (CTS_ARGS in flow/config.mk). Left to itself it had clustered them in fours within 1,569 um in r13.

Skew
~~~~

The tree builder balances the gate clones' clock pins with the ungated flops, so the gated flops arrive a gate delay later than both. In r22 that put the gated flops 0.23 ns after the ungated ones at the slow corner, and the SRAM clock pins, which lead the flops' mean, were the earliest sinks: the skew was 0.511 ns on placement estimates at the tree and 0.598 ns on the extracted layout, 87 ps more. Two steps after the tree bring every clk_smp sink into a window of CLOCK_WINDOW = 0.40 ns at slow on placement estimates, so that the same growth leaves about 0.49 ns against 0.55:

- The ungated flops' subtree hangs from one buffer. Buffers of its size, taken as 0.14 ns each, are put in front of it, as many as fit into the gap between the ungated and the gated flops' means (one sg13g2_buf_16 of 0.10 ns for a gap of 0.235 ns on r22's placement). The subtree holds the 81 sample and 14 qualify registers, whose port budgets count from the clock pin, so their hold requirement grows by the same 0.10 ns at slow.
- A leaf net whose first sink arrives more than the window ahead of the latest flop gets one buffer of its driver's size, as long as its own latest flop stays 0.2 ns inside the latest. A stage that makes its leaf the latest is taken out again. Some tree buffers drive clock gates hundreds of um away, so a smaller stage at the driver would add more than a buffer's delay. On r22's placement 92 leaf nets took a stage.

Each buffer adds about 20 uW. Both steps run before the SRAM chains and the scan_clk legs, which are sized on the result. On r22's placement the skew at the tree fell from 0.511 to 0.399 ns at slow (trial t11).

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are held off the register tree while it is built. Each then takes its clock through a short chain of sg13g2_buf_8 from a tree net that arrives early enough, chosen near the macro, since the wire of a long chain was the largest error between the estimate at the tree and the extraction. The chain length is set so that the pin leads the mean of the clk_smp flops, gated and ungated, by SRAM_CLOCK_LEAD = 0.2 ns at the slow corner, and the clock report measures that SRAM clock lead on the extracted layout. The gates' own clock pins are left out of that mean, since they arrive a gate delay before their flops. A lone chain buffer stands at its tap and drives the wire to the macro, and as a sg13g2_buf_4 it left u_pipe_0.u_phase_1's clock pin at 155 ps in r21, so the chains use sg13g2_buf_8. A floor of two buffers, one at each end, was tried instead and left three phase-table macros up to 0.26 ns late (trial t12).

Skew counts every sink, so the 0.55 ns hold the SRAM clock lead of 0.2 ns below the flops' mean, the gate delay of up to 0.26 ns above the gates' pins, and the spread of the tree. The chain rounds stop once a lead lies within 0.05 ns of 0.2 ns, and a chain buffer moves a lead by 0.11 to 0.19 ns at slow, so a lead at the tree lies between about 0.13 and 0.26 ns (t13). A lead of 0.3 ns would stand 0.1 ns before the window and take the skew past 0.55 ns, which the clock report on the extracted layout would show. The SRAM clock lead therefore takes the lower end of the architecture's 0.2 to 0.4 ns. The cost is hold at the SRAM address and data pins. The macro captures a lead earlier than the register that launches the data, so every 0.1 ns of lead gives these pins 0.1 ns more hold slack, and a lead of 0.2 ns needs more delay cells there than one of 0.3 ns would. The ECO stage repairs them on the extracted layout at every corner, and the hold-buffer report gives their area for each run.

The window delays are sized on placement estimates, and extraction can turn a delayed leaf, or a leaf at the end of a long trunk net, into the latest branch of the tree: in r24 the same scripts as in r23 gave 0.630 ns of skew and 3.051 ns of insertion, from thirteen registers behind one window delay and three leaf buffers. The ECO stage therefore ends with a skew round (flow/eco_clock_skew.tcl). On its own extraction at func slow, every clk_smp register that arrives more than 0.50 ns after the earliest sink has its clock pin, or its gate's, moved to the input net of the leaf buffer or window delay ahead of it. A buffer left without loads is removed, and no target net goes past the fanout limit of 8. Only those pins and their nets' wires change. On r24's database this moved seven gate clock pins and took the skew to 0.484 ns and the insertion to 2.874 ns (trial t18), and release run r25 moved the same seven pins (0.461 ns by sign-off).

scan_clk legs
~~~~~~~~~~~~~

In functional mode the trees are not balanced against each other. In shift mode scan_clk drives all three, and the tester's port budgets count from one mean arrival over every register, so the clk_sys and pclk trees must arrive with the clk_smp tree there. scan_clk has an input buffer at its pin that drives the clk_smp mux directly, since that mux stands beside it. The clk_sys and pclk muxes take scan_clk through legs of sg13g2_buf_8 laid along the line from that buffer to the mux, and the number of buffers in each leg is set after the trees are built so that its tree's mean arrival at the slow corner comes within 0.1 ns of the clk_smp tree's. The delay steps above move the clk_smp flops' mean later, and the legs are sized after them. Functional mode never uses these legs. A scan chain that passes from one tree to another still does so through a lockup latch, and the hold repair covers the rest. Each clock pin gets an input buffer, and the buffer and the clock mux are fixed on the sites beside the pin, so that the tree starts at the edge.

Hold
----

Hold buffers must stay under 8% of the standard-cell area, reported by endpoint class.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - estimate
     - r22
   * - macro pins
     - about 570 address, data and enable pins, hold 0.85 to 1.18 ns at the slow corner and 0.34 to 0.40 ns at the fast one
     - up to two delay cells each (18,600 um2), at most 1.9% of the cell area
     - 0.32%
   * - sample port
     - 81 inputs whose data may change 0.4 ns after the clock at the pin
     - one or two delay cells each, about 0.2%
     - 0.42%
   * - scan chains
     - chain segments between trees, at lockup latches
     - small
     - 1.14%
   * - domain crossings
     - none, since set_false_path -hold goes with each bound
     - none
     - 0.01%
   * - other
     - paths within a tree, where the arrivals of launch and capture differ
     - small
     - 0.75%

Scan
----

All flops are scan flops in eight chains balanced by length. The flops are replaced after floorplan and stitched by location after placement. No chain ends on a synchronizer's first stage. In test mode each domain's reset follows its pin, the resets that cross between domains are held inactive so that no flop clears another during shift, the SRAM enables are held off, and the clock gates pass the clock while scan_en is high.

Spare cells
-----------

Four copies of the block sit on the ASIC, so a logic fix found after the base layers are made must be possible in metal alone. The layout therefore carries groups of spare cells of one make-up, spread over the standard-cell region.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - cell
     - count
     - use in a fix
   * - sg13g2_nand2_2
     - 2
     - a missing gating term or inversion, an inverter with one input on the group's tie-high, and with the other NAND an AND-OR
   * - sg13g2_nor2_2
     - 2
     - the same for OR terms and active-low enables
   * - sg13g2_inv_4
     - 2
     - a wrong polarity, or a strong driver for a net that a fix lengthens
   * - sg13g2_mux2_2
     - 1
     - a select, or a hold loop that makes a spare flop's enable
   * - sg13g2_xor2_1
     - 1
     - a parity or compare bit, or a conditional inversion
   * - sg13g2_a21oi_2
     - 1
     - a two-level AND-OR term, the form of the arming chain and the address decode
   * - sg13g2_o21ai_1
     - 1
     - the dual OR-AND term
   * - sg13g2_buf_4
     - 1
     - a split load or a long wire after a fix
   * - sg13g2_dlygate4sd3_1
     - 2
     - hold delay on a path that a fix shortens. The macro inputs need 0.34 to 0.40 ns of hold at the fast corner, and one cell gives about 0.26 ns there
   * - sg13g2_sdfrbpq_1
     - 1
     - a missing pipeline stage or a sticky status bit, the same scan flop as every other register of the block
   * - sg13g2_tielo, sg13g2_tiehi
     - 1 each
     - the group's constants

A group holds 16 cells and 249 um2 in two rows of 33 um. The make-up is set once, as SPARE_GROUP in flow/config.mk, and the spare report checks every group against it. No antenna diode is kept, since the router repairs an antenna on a new wire by changing layers.

*Grid.* Group centres lie on a square lattice of 150 um pitch over the core, anchored half a pitch in from its corner. In the macro column the only free places are the closed middles of the channels and the strips of rows beside, under and over the macros. Each channel therefore carries one line of groups along its middle, spread evenly at most 180 um apart and half a spacing in from its ends, since its bands reach 65 um to either side of that line. Those groups are placed first. A lattice point whose group would touch a macro, its keep-out or a pin-edge band then moves to the nearest free place within half a pitch, at least 120 um from the groups already placed, and is dropped where none is found. In trial s1 the lattice alone left two lines of groups in one channel, one of them at its mouth, and the global route overflowed 97 times there. The legalizer takes no site under a placement blockage, fixed cells included, so each channel's blockage is split around the groups that stand in it. No lattice or added group stands within 60 um of either end of a channel's closed middle, over the channel's height between the macros (SPARE_MOUTH_KEEPOUT): in trial s2 a group added for reach stood 16 um west of the mouth between u_hist_3 and u_hist_2, and the global route overflowed by one track twice just inside that mouth. Groups stay 40 um clear of the four clock pins, where the entry buffers and muxes are fixed later. Every row site outside the channel middles must then lie within 120 um of a group centre (the middle of the group's outline). Sites are sampled every 5 um along the rows and held to 117.5 um. A site out of reach gets a group of its own within reach of it, at the free place farthest from the other groups, and such groups are named by their lattice cell with a letter (c06r10b). The groups are placed and fixed after the rows are cut and before the power grid, so the supply connection reaches them and global placement places the logic around them. The outline is computed before they exist and stays as released. The spare report then judges the placed cells, not the sites, against the same 120 um. On the floorplan of release run r17 this gives 147 groups (20 in the channels, 117 from the lattice and 10 added for reach) with 2,352 cells and 36,540 um2, 2.9% of r17's cell area, and no row site farther than 106.0 um from a group.

*Ties.* Every input of a spare is on its group's sg13g2_tielo, and every output is open. The spare flop therefore sits in reset with its clock, data and scan inputs low, and it is in no scan chain. The tie-high's output stays open as the group's logic one, for a fix that needs it (releasing the flop's reset, or a NAND used as an inverter). The spare instances and their tie nets are marked do-not-touch in the database once the power grid's global connection has reached their supply pins, since that connection skips marked instances. From then on the repairs, the tree builder, the hold repair, buffer removal and the ECO stage leave them alone, and our own scripts that walk instances skip every name that starts with spare\_. Names carry the group and the kind, for example spare_c03r11_nand2_1 in column 3, row 11 of the lattice, and spare_k2n0_flop_0 in the third channel from the south.

*A metal-only fix.* A fix takes the nearest group that has a free spare of each kind it needs and clears the do-not-touch marks of those spares and of the tie net, since the database refuses any edit of a marked instance or net. Their inputs are taken off the tie net and joined to the signal nets, their outputs drive the loads that are cut from their old drivers, and the marks are set again. The wires of every touched net are then removed and routed again by an incremental global route and a detailed route, all on Metal1 and above. That run must make no other change: no repair, no fill removal and no diode, since the ECO stage's repair adds and moves cells and would change the base layers. Hold on a shortened path is mended with the group's delay cells in the same way. The reach is a straight line, so a routed leg can be about 170 um long, and a second fix of one kind nearby may have to go to a group up to 270 um away. A fix plans its timing margin from these lengths and is judged by a full sign-off run with the base layers frozen. flow/spare_fix.tcl carries out this procedure (`make spare-fix-trial` on a copy of a build), and flow/layer_xor.py compares the base layers of the GDS before and after; trial t2 (runs/spare_trials.rst) ran it.

*Spare flop clock.* A spare flop takes its clock only from a leaf net of the free part of its domain's tree, never from a clock gate's copy. A gate's copy drives up to four flops at about 17 fF, and the wire to a spare 120 um away takes its output past the 150 ps slew limit at the typical corner and its delay from 0.219 to 0.301 ns at slow. The leaf must have fewer than eight sinks, the Liberty fanout limit that binds the leaves, and is chosen for an arrival close to that of the flops that the new register talks to. An enable is made with the group's mux2 as a hold loop. In the tree of release run r17, 952 of the 1,166 free leaf nets have fewer than eight sinks, but the nearest is 398 um from the south-west group. Its reset comes from the domain's synchronized reset or the group's tie-high, and its scan enable stays on the tie-low unless the chains are stitched again.

*Checks.* The spare report on the final database counts the spares and their area by kind, gives the largest distance from any placed standard cell to the nearest group centre and to the nearest spare of each kind, and checks that every spare pin is on its tie net or open, so that a used spare fails it. The scan trace, the hold report and the floorplan check count spares apart. A fix would record the spares it uses, and those would then count with the logic. The first layout with spares holds about 3% more cell area than the sign-off record of the release before it, so its run writes a new record.

Metal revision 1
----------------

Revision 1 is the metal-only fix of the counters' clear and of the ID on the layouts of releases 1.3 to 2.0, whose RTL had a clearing write win over an increment. The current RTL holds revision 1's function (doc/interface.rst, section Registers), so its layout needs no such fix. The fix's patches (eco/), scripts (flow/eco1*) and sign-off configuration (signoff/suining_tpi_eco1.toml) are kept as the worked method for a later metal fix on the same spare grid. They are not part of the build or of CI, and they run at commit 0b3a47b, where flow/eco1.mk applied the patches to a copy of the sources (build/eco1/src) and the layout was a script on the base's final database, signed off as level ``suining_tpi_eco1``. The figures below are those of that fix.

*Logic.* Four registers change their next state, each in one bit, and nothing else changes. Equivalence compares every register from matching states, reachable or not, so the fix must give exactly these functions.

- Bit 0 of qdrop_full, qdrop_stale and rec_count. With *c* the clearing write of the counter (write_strobe at its address) and *i* its increment event (drop_full, drop_stale, record_written), the base's D input is 0 whenever *c* is 1. The revision's D input is therefore D_base OR (*c* AND *i*). The other fifteen bits of each counter still clear to 0 and keep their logic.
- Bit 4 of the bridge's answer register (answer_rdata[4]). A read of ID gives 0 on bit 4 in the base, so the revision's D input is D_base OR (capture AND address = ID AND NOT write), where capture is the bridge's answer enable (access AND access_done).

*Signals.* The synthesized names of the decodes are arbitrary, so flow/eco1_nets.py finds each signal by its function. It simulates the database's logic from 32,768 random register states, with the access address drawn mostly from the register index, and takes every net that equals the signal's definition over the register outputs on every vector. A third of the states draw each register bit at even chances, a third at nine in ten and a third at one in ten, so that saturated and empty counters occur. With even chances alone, a copy of drop_full that is gated by QDROP_FULL below 0xFFFF passed for drop_full, and the equivalence check of trial t3 failed on qdrop_full[0]. The equivalence check of sign-off proves the result. Among the nets found, each spare pin takes the one with fewer than eight loads that gives the least wire to route again (its routed length plus the distance from the spare to its nearest pin). For the read flag we use the decode's own inverted copy of access_write, 27 um long, and invert it in the group, instead of the flop's output, whose wire is about 400 um long.

*Spares.* Each fix takes the nearest group that holds every cell it needs. Group c04r08 is the nearest to all three counter flops (53, 70 and 88 um from its centre in a straight line, within the 120 um reach, and 61, 75 and 124 um along the axes) and holds a mux2, an a21oi, an o21ai and two inverters. Group c03r09 is the nearest to answer_rdata[4] (59 um in a straight line, 80 um along the axes). eco/rev1_spares.txt lists every pin that the fix connects, and the spare report holds the database to that list.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - register bit
     - group
     - cells and connections
   * - qdrop_stale[0]
     - c04r08
     - mux2_0: S on the clear, A1 on drop_stale, A0 on the base's D net, X to the flop's D
   * - rec_count[0]
     - c04r08
     - a21oi_0 (A1 the clear, A2 record_written, B1 the base's D net) and inv_0 to the flop's D
   * - qdrop_full[0]
     - c04r08
     - inv_1 on the base's D net and o21ai_0 (A1 the inverted clear, A2 the inverted drop_full, B1 the inverted D) to the flop's D. The copies of drop_full with room for a load are the flop's output, which runs on Metal5, and one gated by the counter's saturation, so the inverted signals serve
   * - answer_rdata[4]
     - c03r09
     - nand2_0 of capture and the ID decode, inv_1 of the read flag, inv_0 on the base's D net, o21ai_0 (A1 the NAND, A2 the write flag, B1 the inverted D) to the flop's D

Nine spares of two groups are used. c04r08 keeps its flop, buffer, two delay cells, both NANDs, both NORs and its XOR for a later fix, and c03r09 keeps all but four cells. No spare flop is used, so the clock trees are not touched.

*Nets and route.* The fix touches 24 nets: the four base D nets, which now end at a spare, the nine signal nets that gain a load, the two groups' tie nets, which lose the used pins, and nine new nets. Their wires are removed and routed again, and only theirs, together with the wires that cross a newly used output. A spare's output has no net in the base, so the base's router may run other nets' Metal2 across it; held, those wires can leave the new net no track to the pin, and on the low-power base three of them shorted to the new nets (review row C6). flow/eco1.py therefore also routes again every signal net whose Metal1 or Metal2 shapes cross the shapes of such a pin; a clock net stays, since the trees are frozen, and a net with a shape on a held layer stops the ECO. On the low-power base that adds 11 nets to the 24. In a scratch copy every other signal net is made special, with its wires, vias and the router's patches as special wires, so that the router sees it as fixed metal, and the touched nets are routed on Metal2 and Metal3 alone. The scratch copy goes through DEF, since the router runs out of memory on the same copy read from a database. Their new wiring is then written into the patched database, path by path. No cell is added, removed, moved or resized, the fill cells stay (the block has no metal fill), and there is no repair, no diode and no change of the trees. The global route estimated 2,923 um for the 24 nets, with legs of 60 to 180 um from the logic to the groups (the inverted clear and drop_full of QDROP_FULL lie 161 and 182 um from c04r08 along the axes).

*Timing.* On r21's layout with its own extraction, the four D pins have +1.446 (qdrop_full[0]), +1.856 (qdrop_stale[0]), +2.254 (rec_count[0]) and +1.557 ns (answer_rdata[4]) of setup slack at the slow corner, and the paths through the tapped nets +0.926 ns or more (the ID decode). A new path starts at a tapped net, so that slack sets its budget. The fix adds up to two gates, about 0.15 ns each at slow, two legs of up to about 145 um, which we allow 0.2 ns each, and the extra load and the new route of the tapped net itself, so the ID decode's path could come down to about 0.2 ns. Each tapped net also reaches its old loads through a new route, and new short paths appear from the tapped nets to the changed D pins, so hold is measured, not argued: flow/eco1_report.tcl gives setup at slow and hold at fast through every touched net on the revision's own extraction, and sign-off judges every path.

*Masks.* The new wires lie on Metal2 and Metal3 with Via1 and Via2, and their vias land on the Metal1 pins, so Metal1, Via1, Metal2, Via2 and Metal3 change. Signal nets that ran partly on Metal4 in the base (the ID decode and the nearest copy of record_written) lose those segments when they are routed again, so Metal4 and Via3 change as well: seven of the block's metal and via masks. Keeping a tapped net's old wire and routing only a branch to the spare would spare those two masks. The incremental global route needed for that stopped with an assertion on the held copy (GRT removeWireUsage), so this revision routes the tapped nets whole. The [frozen] table of sign-off holds every other metal and via layer (Via4 to TopMetal2) and every base layer, and the layer XOR of the two GDS files (flow/layer_xor.py) lists the layers that changed.

*Targets.* Revision 1's own targets are goals on sign-off's frozen figures: no cell added, removed, resized or moved, and at most the touched nets rerouted: 35 on the low-power base, the 24 of the mapping and the 11 that cross a newly used output.

Number of pipes
---------------

The number of crossing pipes (NUM_PIPES) is 2 as planned, and 1 is allowed. It is set from the first synthesis count and recorded in the run records.
