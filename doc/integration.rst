Suining-TPI integration notes
=============================

Suining-TPI is placed four times on the acquisition ASIC, once for each channel. Every copy is the same hard block, one flat layout in IHP SG13G2 with ten SRAM macros, its signals on Metal1 to Metal5 and its supply pins on TopMetal1. These notes give what the chip must provide around each copy and what the block's views assume of it. The ports and registers are specified in the interface specification and the structure in the plan.

The figures here come from run r17, the release run of release 1.1 (runs/release_r17.rst), whose views passed their own check, unless a table or line names another run. The last release is 3.0, signed off in its release run r25 (commit e7d48c3, runs/release_r25.rst), a new layout with the outline, pins and macro placement of release 1.1 and the spare-cell groups of release 1.3, and its views are the ones to hand over (section New layout, release 3.0). Later layouts differ from r17's in their cells and wires, so their timing, clock and power figures differ from r17's in this note; the README's table gives each release's own.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - outline (die)
     - 1660.32 x 2491.02 um, 4.136 mm2, origin at the south-west corner
     - r17
   * - core
     - 1640.16 x 2460.78 um, 10.08 um inside the outline on the west and east edges and 15.12 um on the north and south edges
     - r17
   * - standard cells
     - 1.263 mm2 (sign-off's cell area), 69,376 placed cells
     - r17
   * - SRAM macros
     - ten, 1.130 mm2, in one column along the east core edge
     - r17
   * - hold buffers
     - 2,041 cells, 33,329 um2, 2.64% of the 1.263 mm2 of standard cells (macro pins 0.35%, sample port 0.42%, scan chains 1.15%, domain crossings 0.01%, other 0.71%), against 8%
     - r17, flow/hold_report.tcl on the handed-over database

The block may be placed in R0, MX, MY or R180, and the abstract says so with SYMMETRY X Y. A rotation by 90 degrees is not allowed, since it would turn the TopMetal1 straps east to west, parallel to the chip's TopMetal2 straps, and leave the block without feed points. Mirroring changes the pin edges as follows:

- MX reverses the west group, so that rst_sys_n is its northernmost pin and scan_clk its southernmost, and it puts the APB pins on the south edge and the scan ports on the north edge.
- MY puts the west group on the east edge in its own order.
- R180 does both.

The timing views hold for every orientation.

Keep-out
--------

- Metal1 to Metal5 are obstructed over the whole outline. The chip routes nothing of its own there.
- TopMetal1 inside the outline carries the block's supply straps, which are its supply pins. The chip lands its TopVia2 on them and routes no signal of its own on TopMetal1 above the block, because the block's extraction has nothing there.
- TopMetal2 belongs to the chip.
- The block needs no halo for its own rules, since only its pins and the ends of its supply straps lie in the margin between its core and its outline. We ask for a placement halo of 10 um on the west, north and south edges, so that the pins can be reached on their own layers. The east edge has no pins, and chip cells may abut it.

Pins
----

Every signal pin is a rectangle of 1.0 um (into the block) by 0.3 um at the outline. The coordinates are pin centres in the block's own frame (R0), from run r17 (abstract of the final database); the abstracts of r13 and r14 have the same pins and straps.

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
     - edge
     - layer
     - centres (um)
     - pitch (um)
   * - scan clock
     - scan_clk
     - west
     - Metal3
     - y = 2001.72
     - 8.4 to rst_smp_n
   * - west group
     - rst_smp_n to rst_sys_n, north to south, listed below
     - west
     - Metal3
     - y = 1993.32 down to 498.12, centred on the edge
     - 8.4
   * - APB
     - pclk, presetn, psel, penable, pwrite, paddr[0] to [11], pwdata[0] to [31], prdata[0] to [31], pready, pslverr, west to east
     - north
     - Metal2
     - x = 122.88 to 752.64
     - 7.68
   * - scan
     - scan_en, test_mode, scan_in[0] to [7], scan_out[0] to [7], west to east
     - south
     - Metal2
     - x = 274.56 to 600.96
     - 19.2

The west group keeps the order of the previous revision, which the deserializer and the acquisition memory controller are laid out for. North to south:

.. list-table::
   :header-rows: 1

   * - order
     - pins
     - centres, y (um)
   * - 1
     - rst_smp_n, clk_smp, smp_valid
     - 1993.32, 1984.92, 1976.52
   * - 2
     - smp_data[0] to smp_data[79]
     - 1968.12 to 1304.52
   * - 3
     - cand_valid, cand_tag[0] to [8], cand_lane[0] to [2], cand_slope
     - 1296.12 to 1186.92
   * - 4
     - qual_valid, qual_tag[0] to [8], qual_lane[0] to [2], qual_slope
     - 1178.52 to 1069.32
   * - 5
     - rec_valid, rec_ready, rec_data[0] to rec_data[63]
     - 1060.92 to 514.92
   * - 6
     - clk_sys, rst_sys_n
     - 506.52, 498.12

Power
-----

The block's supply pins are its TopMetal1 straps. They are 4 um wide and run north to south over the core, one strap of each net every 100 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - strap centres, x (um)
     - extent, y (um)
     - run
   * - VDD
     - 17
     - 35.08, then every 100 um to 1635.08
     - 14.90 to 2476.53
     - r17
   * - VSS
     - 16
     - 85.08, then every 100 um to 1585.08
     - 14.49 to 2476.12
     - r17

The chip feeds the block where its TopMetal2 straps cross the block's straps of the same net. The IR analysis assumes that the chip's TopMetal2 straps run east to west with one strap of each net every 200 um, VDD 50 um and VSS 150 um above the block's south edge, so that every TopMetal1 strap is fed every 200 um along its length. That gives 221 feed points on VDD and 192 on VSS (run r17), written by flow/power_sources.py into signoff/power_sources.toml. For a copy placed in MX or R180 the same feed points are reached with the chip's VDD straps 41.02 um and its VSS straps 141.02 um above the copy's lower edge, and then every 200 um.

The block's share of the static IR budget is 3% of the supply on each rail, counted from those feed points with ideal supplies there. The drop in the chip's grid down to the feed points comes on top of the block's own, so the chip's budget must hold the sum.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power of one copy
     - 87.0 mW (internal 66.1 mW, switching 20.9 mW, leakage 0.02 mW, of which the clock trees take 53.2 mW and the SRAMs 8.2 mW)
     - r17, signoff power
   * - static drop at that power
     - VDD 0.30% (3.64 mV), VSS 0.31% (3.68 mV), limit 3% each
     - r17, signoff ir

The power figure is the bench's test=workload run on the final netlist with extracted parasitics, in mode func at the typical corner (1.2 V, 25 C). It qualifies one crossing every four clk_smp clocks, and clk_smp, clk_sys and pclk run at 8.333, 10 and 20 ns. Activity comes from a simulation without cell delays, so glitch power is left out. Four copies draw about 348 mW.

Clocks
------

clk_smp comes from the deserializer (the converter clock divided by 8), clk_sys from the chip clock generator and pclk from the APB clock. The three are asynchronous to each other, and the block needs no phase relation between them. Every crossing between them is synchronized inside the block.

Each functional clock pin drives an sg13g2_buf_8 and the block's clock mux (sg13g2_mux2_2), both fixed beside the pin, and the block's tree starts at the mux output. scan_clk enters 8.4 um north of rst_smp_n and reaches all three muxes, which select it while test_mode is 1.

The views count every arc from the clock edge at the block's pin and take it to be ideal there, with no driver and no slew. The chip's insertion up to the pin comes on top. The block's own arrival at its registers is in the models as min_clock_tree_path and max_clock_tree_path arcs, and its mean is what the port budgets count from:

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period (ns)
     - mean arrival at the registers, slow / typical / fast (ns)
     - insertion at slow, first to last sink (ns)
     - run
   * - clk_smp
     - west
     - 8.333
     - 2.145 / 1.379 / 0.950
     - 1.905 to 2.482
     - r17, views and clock report
   * - clk_sys
     - west
     - 10.0
     - 1.056 / 0.663 / 0.443
     - 1.094 to 1.164
     - r17, views and clock report
   * - pclk
     - north
     - 20.0
     - 0.828 / 0.519 / 0.347
     - 0.885 to 0.901
     - r17, views and clock report
   * - scan_clk (shift mode)
     - west
     - 40.0
     - 2.269 / not built / 0.988
     - 2.028 to 2.746
     - r17, views and clock report

The sample port counts from the clk_smp pin, since the deserializer launches each word on the edge that it forwards with it. Every other port budget counts from the mean arrival, so the chip's registers at the far end of the candidate, qualify, record and APB ports must be clocked at that time. The chip's tree must therefore reach the block's clock pin earlier than those registers by the block's mean arrival, for example by 2.145 ns for clk_smp at slow. The insertion arcs of the models give a tree builder that latency for the pin.

The sign-off constraints drive each clock pin from an sg13g2_buf_8, which puts clk_smp's mean arrival 23 ps later at slow than the timing models do (2.168 ns in the sign-off run against 2.145 ns, run r17). Up to release 2.0 the views' SDC gave the clock pins no driving cell either, and its arrivals were the models'; a port budgeted from a clock pin itself, such as the sample port, then read its hold 24 ps better in the views than in sign-off (release run r23, runs/release_r23.rst), and the views of release 2.0 carry that difference. On the main line after release 2.0 the views' SDC keeps sign-off's driving cell on the clock pins and its arrivals are measured with it, so that the views time the ports as sign-off does (trial t15, runs/views_t15.rst); the models are still written without it.

Port budgets
------------

The budgets are those of the interface specification, as the sign-off constraints state them. The views' SDC writes each as a delay at the pin, and one number must hold at every corner. An input therefore takes the latest mean arrival for its -min delay and the earliest for its -max delay, which gives the narrowest window that the block accepts at any corner. An output takes the earliest arrival for its -min delay and the latest for its -max delay, which gives the widest window in which it may change.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - delay at the pin, min / max (ns), run r17
   * - smp_valid, smp_data (in)
     - clk_smp
     - 0.4 min and 3.8 max after the edge at the pin
     - 0.4 / 3.8
   * - qual_* (in), and scan_in in func mode
     - clk_smp
     - 0 min and 3.3 max after the mean arrival
     - 2.145 / 4.250
   * - cand_* (out), and scan_out in func mode
     - clk_smp
     - output delay 0 min and 4.2 max from the mean arrival
     - -0.950 / 2.055
   * - rec_ready (in)
     - clk_sys
     - 0 min and 4.0 max after the mean arrival
     - 1.056 / 4.443
   * - rec_valid, rec_data (out)
     - clk_sys
     - output delay 0 min and 5.0 max from the mean arrival
     - -0.443 / 3.944
   * - psel, penable, pwrite, paddr, pwdata (in)
     - pclk
     - 0 min and 8.0 max after the mean arrival
     - 0.828 / 8.347
   * - prdata, pready, pslverr (out)
     - pclk
     - output delay 0 min and 8.0 max from the mean arrival
     - -0.347 / 7.172
   * - every port in shift mode
     - scan_clk
     - 0 min and 10.0 max from the mean arrival, in and out
     - in 2.269 / 10.988, out -0.988 / 7.731

Inputs are driven by sg13g2_buf_2 and outputs carry 20 fF in the sign-off constraints, and the views' SDC keeps both. Its clock pins keep sign-off's sg13g2_buf_8 from the main line after release 2.0, and had none up to it, as described above.

Resets
------

Each domain has its own active-low reset, and each is synchronized inside on assertion and on release. The chip must observe the following rules.

- Each clock must run while its reset is low, for at least 8 cycles.
- The trigger sequencer shares rst_smp_n and must discard its outstanding candidates with it. A qualify for a candidate from before the reset is dropped and counted in QDROP_STALE, but the block cannot tell every such qualify from a new one.
- At power-up rst_smp_n and rst_sys_n must be asserted together and overlap for at least 16 clk_sys cycles, so that both record FIFO pointers clear. The same holds whenever both are asserted together later.
- rst_smp_n or rst_sys_n alone keeps the FIFO pointers, as the interface specification describes in its section Resets.
- Single resets of clk_smp and clk_sys must be at least 8 clk_sys cycles apart, from the release of one to the assertion of the other. Closer together, the side that is not released can still read the other domain as in reset and clear its pointer alone, so that records which had already passed are offered again or counted as discarded.
- presetn resets only the APB half of the register bridge.
- The SRAMs are never reset, so calibration settings and phase tables survive every reset.

In test mode each reset reaches its domain's flops directly, past its synchronizer. The tester must hold all three reset pins inactive (high) while the chains shift.

Test mode and scan
------------------

test_mode must be 0 in functional operation, and scan_en with it. In test mode scan_clk replaces all three functional clocks, and the SRAM enables are held off, so memory contents are neither tested nor disturbed by scan.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - chains
     - eight, scan_in[i] to scan_out[i]
     - r17
   * - chain lengths
     - 1,105 flops (chains 0 to 2) and 1,106 flops (chains 3 to 7), 8,845 in all
     - r17, flow/scan_trace.tcl and make scan-sim
   * - lockup latches
     - 6 sg13g2_dllrq_1, where a chain passes from one clock tree to another (chains 0 to 4 from clk_sys to clk_smp, chain 7 from pclk to clk_smp)
     - r17
   * - shift clock
     - scan_clk, 40 ns period (25 MHz), setup uncertainty 1.2 ns
     - constraints
   * - pins held during shift
     - test_mode = 1, scan_en = 1, rst_smp_n, rst_sys_n and presetn high
     - constraints
   * - shift simulation
     - every chain shifts random, alternating and all-ones patterns on the final database
     - r17, make scan-sim

In run r11 the APB outputs changed up to 0.85 ns earlier in shift mode than their 0 ns hold budget allows, because the pclk tree reached its registers 1.4 ns before the scan_clk mean arrival that the budget counts from. From run r13 on, scan_clk reaches the clk_sys and pclk trees through buffer legs that bring them to the clk_smp tree's mean arrival, and the outputs meet their shift-mode hold at every corner. The APB inputs missed hold in shift mode by up to 0.134 ns at slow in r13 before its ECO stage. In r17 every path meets hold in shift mode at every corner (+0.109 ns or more), the ports included.

Spare cells
-----------

From release 1.3 each copy carries 144 groups of spare cells for metal-only fixes, fixed on a lattice of 150 um over the standard-cell region and on one line along each closed channel between the SRAMs (doc/plan.rst, section Spare cells). Every spare input is on its group's sg13g2_tielo, every output is open, and the spare flops are in reset and in no scan chain. Their instance names are spare_<group>_<kind>_<n>, for example spare_c03r11_nand2_1 and spare_k2n0_flop_0, and the tie nets are spare_<group>_lo. A fix in one copy is a fix in all four, since the copies share their masks.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - area (um2)
     - farthest placed cell from a spare of the kind (um)
   * - flop
     - sg13g2_sdfrbpq_1
     - 144
     - 9,145
     - 117.4
   * - buf
     - sg13g2_buf_4
     - 144
     - 2,090
     - 116.5
   * - delay
     - sg13g2_dlygate4sd3_1
     - 288
     - 4,703
     - 115.4
   * - nand2
     - sg13g2_nand2_2
     - 288
     - 3,135
     - 117.9
   * - nor2
     - sg13g2_nor2_2
     - 288
     - 3,135
     - 117.2
   * - inv
     - sg13g2_inv_4
     - 288
     - 3,135
     - 117.2
   * - mux2
     - sg13g2_mux2_2
     - 144
     - 2,874
     - 117.7
   * - xor2
     - sg13g2_xor2_1
     - 144
     - 2,090
     - 116.9
   * - a21oi
     - sg13g2_a21oi_2
     - 144
     - 2,090
     - 117.6
   * - o21ai
     - sg13g2_o21ai_1
     - 144
     - 1,306
     - 117.1
   * - tielo, tiehi
     - sg13g2_tielo, sg13g2_tiehi
     - 144 each
     - 1,045 each
     - 117.7, 117.5
   * - total
     -
     - 2,304
     - 35,794 (2.83% of the other standard cells)
     - 117.3 to the nearest group centre (at most 120)

The figures are the spare report's (flow/spare_report.py, `make spare-report`, one of the own checks) on the final database of the release run r21 (runs/release_r21.rst), after the ECO stage: 144 groups (20 in the channels, 117 from the lattice, 7 added for reach), and 2.83% of that database's 1,262,623 um2 of other standard cells. The groups' places come from flow/spares.tcl on the floorplan, before placement, where r20 had the same 144 groups. A fix that uses them follows doc/plan.rst (section Spare cells); trial t2 (runs/spare_trials.rst) carried one out on a copy of this layout.

New layout, release 3.0
-----------------------

The main line's RTL is laid out anew on release 2.0's floorplan: the outline and core that flow/config.mk now holds, the pins that flow/pins.tcl places from the die alone, so every pin keeps its place, the macro placement, the spare lattice and the tree scripts. What software sees changes in four ways:

- ID reads 0x5450_4922 with two pipes. ID[7:4] gives the design revision: 0 in the layouts up to release 2.0, 1 in their metal revision 1, and 2 in this layout.
- A write to QDROP_FULL, QDROP_STALE or REC_COUNT on the edge of an increment leaves 1, as in revision 1 (interface specification, section Registers). A driver that needs every count reads REC_COUNT without clearing it and takes differences modulo 2^16.
- A transfer that rst_smp_n catches ends either with PSLVERR or as executed, with the register's value (interface specification, section Resets). In revisions 0 and 1 such a read could end without PSLVERR and return 0, so a driver for them retries a read that returns 0 during a sample-port reset.
- REC_DISCARDS follows the clk_sys count two clk_smp cycles later than before, since clk_smp now takes the count only when two successive samples agree.

This layout is release 3.0, signed off in release run r25 (runs/release_r25.rst), and its views replace release 2.0's. Its figures against release 2.0: power 63.2 mW (clock 29.5 mW) for 64.0 mW, clk_smp skew 0.461 ns for 0.454 ns, worst setup +0.001 ns for +0.033 ns at func slow, worst hold +0.093 ns for +0.101 ns, IR drop 0.27% for 0.35%. Revision 1's metal fix of the earlier layouts is described in doc/plan.rst (section Metal revision 1). Its scripts run at commit 0b3a47b.

Low-power base, release 2.0
---------------------------

Release 2.0, the low-power base, rebuilds the clock trees for power and for a skew margin and changes nothing at the pins: the ports, their order and shapes, the outline, the macro placement, the register map and the ID values of release 1.4 (0x5450_4902 in the base, 0x5450_4912 with revision 1) stay as they are. What the chip sees changes in its figures only. The figures below are from its release run r23 (commit 5ccf821, runs/release_r23.rst), whose layout is trial t13's shape for shape, against release 1.4's run r22.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r22)
     - release 2.0 (r23)
   * - power on the bench workload at typical
     - 86.6 mW, of which 52.8 mW in the clock trees
     - 64.0 mW, of which 30.4 mW in the clock trees
   * - four copies
     - 347 mW
     - 256 mW
   * - static IR drop at that power
     - 0.43%
     - 0.35%
   * - clk_smp mean arrival at the registers, func, slow / typical / fast
     - 2.455 / 1.542 / 1.034 ns
     - 2.517 / 1.575 / 1.052 ns
   * - clk_sys and pclk mean arrival at slow
     - 1.101 and 0.850 ns
     - 1.103 and 0.843 ns
   * - scan_clk mean arrival in shift mode at slow
     - 2.474 ns
     - 2.536 ns
   * - clk_smp skew, sign-off
     - 0.598 ns
     - 0.454 ns

The chip's clk_smp tree must reach the block's pin earlier than the registers at the far end of the candidate, qualify, record and APB ports by the block's mean arrival, so that latency grows by 62 ps at slow, and the views of the release carry the new figure.

Estimates
---------

These figures rest on typical-only data or on the SRAMs' abstract views, and they are estimates:

- The power figure and the IR drop, which are computed at the typical corner only. There is no power figure at slow or fast.
- The SRAMs' share of the power (8.2 mW), which comes from the kit's Liberty tables and not from a simulation of the macros.
- DRC and LVS, which treat the SRAMs as the kit's black boxes and check nothing inside them.

The SRAMs' timing comes from the kit's Liberty at every corner, so the timing figures are not estimates in this sense.

Views
-----

`make views` builds the views of a routed database into build/views; `make signoff` runs it after the sign-off command, beside the own checks, and fails when the views or their check fail. VIEWS_ODB, VIEWS_GDS, VIEWS_SPEF_DIR and VIEWS_OUT name another database, its GDS, its extraction and the output folder. By default these are the final database of the flow, the GDS beside it and the sign-off run's extraction.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - suining_tpi.gds
     - a copy of the GDS that sign-off read
   * - suining_tpi.lef
     - abstract with the outline, the signal pins on their edges and layers, VDD and VSS on the TopMetal1 straps, and obstructions over the whole outline on Metal1 to Metal5
   * - suining_tpi_func_{slow,typ,fast}.lib, suining_tpi_shift_{slow,fast}.lib
     - timing models of modes func and shift, with VDD and VSS as pg_pins
   * - suining_tpi.v
     - flat netlist of the final database without fill, with the SRAMs under the kit's cell names and its 371 antenna diodes kept (run r17)
   * - suining_tpi_{slow,typ,fast}.spef
     - copies of the sign-off run's extraction, one extraction with the capacitance scaled by 1.12 at slow and 0.88 at fast
   * - suining_tpi_func.sdc, suining_tpi_shift.sdc
     - constraints of each mode at the block's pins, without the sign-off command's SDC procedures

The netlist, the SPEF and the SDC serve flat timing of the chip. Read as they are into OpenSTA with the kit's slow Liberty files, the netlist, the slow SPEF and the func SDC gave the worst setup and hold slack that sign-off found in mode func at slow in run r11 (-0.439 and -0.471 ns). That comparison was not repeated on r14 or r17.

Each timing model is written in an OpenROAD session of its own, with the extraction of its corner and the sign-off constraints of its mode, since a session with several corners gives a fast model the slow corner's clock-to-output. The constraints there have no driving cell on the clock pins while the model is written, because write_timing_model counts it into every arc; the session then drives them as sign-off does to measure the arrivals for the views' SDC (from the main line after release 2.0).

The models differ from sign-off's flat timing in ways that the chip must allow for:

- They carry no OCV derate and no clock uncertainty. The views' SDC brings the uncertainty, but a setup or hold arc of the model is not derated at the chip. At slow, the flat figures with the 5% derate exceed the model's by up to 0.29 ns for input setup, 0.24 ns for input hold and 0.24 ns for clock-to-output in func mode, and by up to 0.55, 0.24 and 0.21 ns in shift mode (run r17). The chip must keep that margin at the block's ports.
- Each input arc holds the delay of the sign-off driver, an sg13g2_buf_2, into the pin (about 20 ps at slow). With the chip's own driver counted at the chip, that delay is counted twice, which errs against hold.
- With ideal clocks at the chip, OpenSTA takes the block's clock insertion out of its clock-to-output arcs, so the chip must be timed with propagated clocks.
- An output pin's capacitance in a model is the block's own load on that pin, and the clock-to-output tables are read at that capacitance plus the chip's load, as OpenSTA does.
- In shift mode rst_sys_n has a combinational arc to rec_valid through the test-mode reset bypass.

`make views` ends with `make views-check`, which runs flow/views_check.py. It checks that every view names the ports of the RTL's top module with their directions (the GDS by its labels, which carry no direction), that the abstract's outline equals the database's die, and that the slow models' setup, hold and clock-to-output arcs agree with flat timing of the database at slow. The flat figures are measured in an OpenROAD session of the same kind as the model's, from the worst paths of each input as report_checks finds them and from the arrivals at each output. Like the model, they leave out the derate and the clock uncertainty. The tolerance is 5 ps on every arc. The flat timing leaves out the SDC's hold false paths between two clocks, since a model arc counts from the pin whatever clock launches the data there: in func mode scan_in is budgeted against clk_smp, and the first flops of chains 0 to 4 and 7 are on clk_sys and pclk. For run r17 the check compared 304 setup, 298 hold and 242 clock-to-output arcs in func mode and 304, 304 and 242 in shift mode, and the largest difference was 1.90 ps, on a clock-to-output arc.

`make views-check-bad` copies the views, takes pin rec_ready out of the abstract and expects the check to fail naming that pin.
