Design review
=============

The plan was reviewed against the requirements before design work started, and again later by reading the plan and the requirements alone. Each row is a fault that the reviewers showed with a concrete case, the fix now in the plan or the specification, and the test or run that covers it. Rows M1 to M9 come from the review of metal revision 1 (doc/plan.rst, section Metal revision 1), and M10 and M11 from runs of it. Rows C1 to C4 come from the review of the low-power clock trees of release 2.0 (doc/plan.rst, section Clock trees), C5 and C6 from trial t13, and C7 from the release run r23. Rows B1 to B4 are faults of release 2.0 shown with directed inputs at its resets and by reading its flow, and B5 comes from the release run r24. Bench runs are named by their plusargs (tb/suining_tpi_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slot that finishes its eighth decision waits a full loop turn for its next window, because correction starts only after dispatch. Each slot then turns over in 36 clocks, two pipes give one record per 4.5 clocks, and the queue overflows at one qualify every four clocks.
     - serious
     - Each pipe corrects its next window ahead into a staging register, and a slot loads it in the clock of its eighth decision.
     - test=workload (zero drops, FIGURE clocks_per_record)
   * - R2
     - A sub-converter 4 LSB low on an edge of 20 LSB per sample moves the corrected crossing below window sample 3. Every decision then takes the lower half and the record reports a clean 0/256.
     - serious
     - The pipe checks that corrected samples 3 and 4 bracket the level and sets no_bracket when they do not. The specification states the fraction reported then.
     - test=bracket
   * - R3
     - The level moves from 512 to 540 while a crossing detected at 512 waits for its qualify. The pipe bisects at 540 and reports 255/256.
     - serious
     - The previous level is kept with the slot at which the new one started, and each crossing uses the level of its word's slot.
     - test=level
   * - R4
     - The single-port calibration macro gives one word a clock, so for three clocks after a setting change the active bank mixes two settings, and most changes catch a dispatch.
     - serious
     - The loader fills a shadow bank and commits all four words in one clock.
     - test=cal
   * - R5
     - The phase-table macros behind the pipe's clock gate see no clock while the pipe is disabled, so software's table load completes but writes nothing.
     - minor
     - The phase tables take the clock ahead of the pipe's gate.
     - every bench run loads the tables with the pipes disabled and reads words back
   * - R6
     - With the FIFO empty at pointer 13, a clk_smp reset that clears the write pointer lets the read side see 0 against 13 and offer a record sixteen records old.
     - serious
     - A reset of one side never moves a pointer. The read side steps up to the write pointer after its own reset, and both clear only while both resets are asserted.
     - test=reset_smp, test=reset_sys
   * - R7
     - Both bridge halves reset with rst_smp_n, so a register access during that reset hangs the bus or completes silently.
     - serious
     - presetn alone resets the APB half, the clk_smp half's reset reaches pclk as a synchronized flag, and every access ends with PSLVERR while it is set.
     - test=reset_apb
   * - R8
     - A qualify for a lane-6 candidate from before a clk_smp reset reads an entry written 512 words before the reset and gives a wrong time with no error.
     - serious
     - The sequencer shares rst_smp_n and discards its candidates, and the block drops and counts any qualify whose entry was not written since the last reset.
     - test=reset_smp, test=age
   * - R9
     - The synchronizers that carry one domain's reset into another sit in the scan chains, so every 0 shifted through them clears logic in mid-shift.
     - serious
     - Every reset that crosses into another domain is held inactive in test mode.
     - the scan shift simulation through every chain on the final netlist
   * - R10
     - With scan_clk on the south edge, shift mode adds about 0.95 ns ahead of the clk_smp mux and insertion reaches 3.6 to 3.7 ns against 3.0.
     - serious
     - scan_clk enters on the west edge beside clk_smp, and skew and insertion are held within each tree in both modes.
     - the clock report of each tree in both modes at every corner, after the tree and at sign-off
   * - R11
     - The SRAM read access was quoted from the Liberty table's first entry (8 ps slew, 0.8 fF).
     - minor
     - The plan quotes 6.62 ns and 5.32 ns at realistic slew and load, and places each read register within about 100 um of its macro.
     - the placed slow-corner path report of every SRAM read path in the run records
   * - S1
     - With the converter stopped, a second LEVEL write within 512 words waits for words that never arrive, and the APB bus hangs.
     - serious
     - The slot counter advances on every clk_smp cycle, so the wait is 512 clk_smp cycles at most, and the previous level is retired when it ends.
     - test=level (second write with smp_valid held low)
   * - S2
     - presetn during an access clears the held address and data while the clk_smp half still sees the request, so it can write the wrong register, and a waiting LEVEL write can later acknowledge the next read.
     - serious
     - presetn does not reset the held address, direction and data. A waiting access is cancelled when its request falls, and after presetn no request starts until the clk_smp half reports idle.
     - test=reset_apb
   * - S3
     - An asynchronous reset that clears address registers inside an SRAM's hold window, with the enable active, can disturb stored words, and a FIFO pointer caught mid-step can land anywhere.
     - serious
     - Reset assertion is synchronized. The stop signal freezes memory enables and the FIFO pointer two edges before the flops clear.
     - test=reset_smp and test=reset_sys (tables and calibration read back after the reset); timing of the stop paths at sign-off
   * - S4
     - A crossing sampled under one calibration setting and qualified after a change is corrected with the new one, up to half a sample wrong with the bracket check passing.
     - serious
     - Calibration is chosen by slot like the level. Two banks are kept with the commit slot, and a commit waits until no queued crossing needs the bank it replaces.
     - test=cal
   * - S5
     - After a gap in smp_valid, samples on either side of the gap are treated as neighbours and a crossing across it is timed to 1/256 sample with a clean status.
     - serious
     - A gap disarms both slopes, no candidate is issued whose window spans a gap, and the slot counter advances on every cycle.
     - test=gaps

Layout plan change
------------------

The change of the clock structure, the flow's constraints and the SRAM register placement for the closure runs (doc/plan.rst, sections Clocks and modes, Floorplan and Clock trees) was reviewed against the requirements by a reader who had no part in it, while run r12 was under way. Each row gives the concrete case, the fix and the run or check that covers it. Rows marked *r13* are fixed in the scripts after run r12 and take effect from the next run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The tree script read flow.sdc a second time after building the scan_clk legs, and OpenSTA stopped: smp_valid already had an input delay with a reference pin, since func.sdc sets the sample-port delays without -add_delay.
     - critical
     - The tree script reads the SDC once, after the SRAM chains and the scan_clk legs stand. func.sdc gives the sample-port delays -add_delay, so that a second read also passes (r13).
     - r12 tree stage
   * - L2
     - The shift balance read clock arrivals right after estimate_parasitics had cleared them, and stopped with "scan_clk does not reach u_ingress/compare_tag[8]/CLK". A read after a netlist edit returned the value from before the edit.
     - critical
     - Each round updates the timing graph before it reads arrivals.
     - r12 tree stage log (shift rounds)
   * - L3
     - u_ingress/word, the register that takes smp_data at the west pins, also drives history write data, one macro for each bit, so the band move took all 80 sample registers 1.1 to 1.4 mm east, leaving the sample inputs unregistered across the die and adding about 160 long nets through the channel mouths of pairs 3 and 4.
     - high
     - A register moves only if its D is not fed from a port and, for a write-side register, its Q reaches nothing but that macro's pins (r13). The plan names the history write address as the only shared history register.
     - sram_registers log of r13; sram_paths own check
   * - L4
     - The worst setup path of r11 (u_pipe_1.access_table to u_pipe_1.u_phase_1 A_MEN, -0.439 ns at slow) loses the whole SRAM clock lead, and no enable register can move into a band, since every wrapper gates its enable with logic.
     - high
     - The plan no longer says that enables move. The ECO stage repairs setup on these paths on the extracted layout. The SRAM clock lead stays within the architecture's 0.2 to 0.4 ns, and is set to 0.2 ns from r13 on (see L6).
     - r12 ECO stage and sign-off slack
   * - L5
     - flow.sdc false-pathed D under scan_clk and SCD under the functional clocks, but the kit's setup and hold checks on D and SCD carry no condition, so sign-off times both, and the flow was blind to shift-mode hold between trees (for example u_fifo/u_write_ptr_sync.meta[0]/D, clk_smp to clk_sys).
     - medium
     - Both false paths are removed, so the flow's union times what sign-off times. The ECO stage of r12 already reads the corrected flow.sdc.
     - sign-off slack, shift mode, r12 after the ECO stage
   * - L6
     - Skew counts every sink, so the SRAM lead (0.3 ns) and the gate clone's delay (0.294 ns at slow measured in r11) already take 0.59 of the 0.6 ns before any spread of the tree.
     - medium
     - The plan states the budget as SRAM clock lead plus gate delay plus tree spread, and the SRAM clock lead target is 0.2 ns from r13 on. Gate groups of four within 30 um reduce the gate delay.
     - own clock report (clock_tree_skew, sram_clock_lead)
   * - L7
     - The first scan_clk legs took 0.2 ns a buffer and ended 0.27 ns (pclk) and 0.20 ns (clk_sys) early of the clk_smp mean, and the stage went on without an error.
     - medium
     - The legs take the delay that each change gave and run up to seven rounds, and r12 ended within 0.02 ns. A leg that ends more than 0.1 ns off is named in the stage log (r13), and the own clock report and sign-off's port skew judge the result.
     - r12 tree stage log; own clock report in shift mode; sign-off port skew
   * - L8
     - Near the macros the only tree nets are late leaves, so the SRAM clock chains took 6 to 8 buffers from early nets, and the earlier-tap rule left u_pipe_1's tables 0.002 and -0.059 ns ahead against 0.3 ns, with no error.
     - medium
     - The chain rounds use the delay that each change gave and run up to six rounds, and a lead that ends more than 0.1 ns off its target is named in the stage log (r13). The own clock report fails on a lead outside 0.2 to 0.4 ns.
     - own clock report (sram_clock_lead)
   * - L9
     - The 20 um bands overfilled (u_cal's registers alone take 92% of its band rows) and detailed placement failed (DPL-0036). The script printed 69%, dividing by the band's height rather than its rows.
     - medium
     - Bands of 30 um and a legalizer reach of 1,000 um (r12); the fill is counted over the band's rows (r13).
     - r12 placement
   * - L10
     - In the flow the tester delay on each reset pin belongs to scan_clk, which is exclusive with the functional clocks, so the func-mode reset bounds of func.sdc time no path there.
     - low
     - Kept as a stated difference: the reset bounds are timed by sign-off in func mode, and the flow times the resets against scan_clk.
     - sign-off slack and constrained, func mode
   * - L11
     - scan_in carries a clk_smp budget in func mode, while six of eight chains start on a clk_sys or pclk flop, so its path to the first SCD pin is a crossing.
     - low
     - The crossing is bounded by the clock-to-clock bounds of func.sdc and has no hold check. The interface specification's scan_clk entry stands for shift mode.
     - sign-off slack and crossings, func mode
   * - L12
     - Three pending rows covered the old scan-port false paths, and the plan said "no clock group" while flow.sdc has one.
     - low
     - The rows are removed once sign-off passes the items, and the plan says that the sign-off constraints have no clock group and the flow's union has one behind the muxes.
     - the pending list of the r12 record
   * - L13
     - Gate groups of four within 30 um added about 1,300 more gates than groups of eight within 60 um, about 40,000 um2.
     - low
     - The cost is recorded against the clock slew and skew it bought (runs/closure_r12.rst), and a buffer below each gate is the alternative if the skew target stays missed.
     - runs/closure_r12.rst

Spare cells
-----------

The spare-cell plan (doc/plan.rst, section Spare cells) was reviewed against the requirements by a reader who had no part in it, from the plan, the flow scripts and the databases of release run r17, before the first layout with spares. Each row gives the concrete case, the fix and the run or check that covers it. Where no run covers a row yet, the row says so. Rows P3, P4, P5 and P8 are covered by trial t2, a functionally neutral fix on a copy of trial s3's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A fixed cell inside a closed channel middle fails check_placement (DPL-0004 and DPL-0033), for example at (1300.32, 1198.26) between u_hist_2 and u_hist_3, and without the channel middles 3,958 band cells of r17 lie over 120 um from any free place (_06997_ at 311 um).
     - serious
     - flow/spares.tcl splits each channel blockage around the groups that stand in it.
     - legalization and check_placement of the placement stage in the spare trial runs and in CI, and the spare report's largest distance on the placement (make sparecheck)
   * - P2
     - Rows run the full core width under u_pipe_1.u_phase_1 (y 15 to 45 um) and over u_pipe_0.u_phase_0 (y 2461 to 2476 um), inside a 40 um core-edge clearance, so a site at (1507.6, 17.0) is 236 um from any free place and the spare step stops.
     - serious
     - The clearance applies to the four clock pins only, where the entry cells are fixed, and the plan states that the report judges placed cells against the group centre.
     - the spare report's largest distance on the placement and the final database
   * - P3
     - A fix sent through the ECO stage's repair changes the base layers (in r17 that stage added 743 hold cells and 131 buffers, and the layout holds 371 diodes), and the group had no cell that gives the 0.34 to 0.40 ns of hold that the macro inputs need at fast.
     - serious
     - A fix is a metal-only run with no repair, fill removal or diode, judged with the base layers frozen, and each group carries two sg13g2_dlygate4sd3_1.
     - the spare report by kind, and trial t2 (runs/spare_trials.rst, flow/spare_fix.tcl): a fix routed with no repair, fill change or diode left all 427,588 instances as they were, and the layer XOR (flow/layer_xor.py) found no base layer changed. The delay cells were not used in t2
   * - P4
     - A spare flop hung on a clock gate's copy 120 um away takes the copy's output slew past 150 ps at typical and its delay from 0.219 to 0.301 ns at slow, with the clk_smp skew at 0.577 of 0.6 ns.
     - serious
     - A spare flop is clocked only from a free leaf of its tree with fewer than eight sinks, chosen by arrival, with its enable made by the group's mux2.
     - trial t2 (runs/spare_trials.rst): a spare flop on a free clk_smp leaf of seven sinks, 78.7 um from the leaf's buffer, with its hold loop through the group's mux2; the leaf's clock slew at typical rose from 22.9 to 24.9 ps and its arrival by 2 ps
   * - P5
     - The database refuses to edit a do-not-touch spare or tie net (ODB-0369, ODB-0370, ODB-0372), and the plan did not say how a fix gets past that.
     - minor
     - The fix clears the marks on the spares and the tie net it uses and sets them again.
     - trial t2 (runs/spare_trials.rst): ODB-0370 refused the first edit of a marked spare; the script clears the marks of the spares and tie net it uses and sets them again
   * - P6
     - The own checks had no notion of a used spare, so a used spare flop left off the chains would pass the scan trace, counted apart by name, and one spare added to a chain of 1,090 would break the chain balance.
     - minor
     - The spare report fails on any spare pin that is not on its tie net or open. A fix would record its spares so that they count with the logic, which is not built yet.
     - the spare report's bad case (tests/cases/own_checks, a spare's output connected)
   * - P7
     - The plan called sg13g2_sdfrbp_1 the block's own flop, while the block uses sg13g2_sdfrbpq_1 only (8,713 in r17).
     - minor
     - The group takes sg13g2_sdfrbpq_1.
     - the spare report by kind
   * - P8
     - A fix was said to add at most about 240 um of wire, while a routed leg within the 120 um reach can be 170 um long and a second fix of one kind may go to a group 270 um away.
     - minor
     - The plan gives these lengths, and a fix plans its margin from them.
     - trial t2 (runs/spare_trials.rst): a driver 104 um from its group gave legs of 114.7 and 115.3 um; a second fix of one kind at a farther group has not been tried
   * - P9
     - The plan gave no group count or area, and the sign-off record check holds the cell area to 2% of the last record, which the spares exceed.
     - minor
     - The plan gives the count and area, and the first release with spares writes a new record.
     - the record check of the release run with spares
   * - M1
     - Metal revision 1: QDROP_FULL holds 5 and is read at edge E0; a queue-full drop at E0 + 3 takes it to 6, and the driver's clearing write reaches the counter about 20 edges later, on an edge without an increment, so it leaves 0 and the driver has lost one count. The specification promised that a read and then a clear never lose a count.
     - serious
     - The interface specification (section Registers) now says that only the increment on the write's own edge is kept, and that a driver that needs every count reads without clearing and takes differences. A read that loses nothing needs clear-on-read or a subtracting write, a new function outside this revision.
     - test=collide (a clear on an increment's edge reads 1, without one 0)
   * - M2
     - The table of requests that meet still gave 0 for a counter write on an increment's edge, against 1 in revision 1.
     - minor
     - The row gives both.
     - test=collide
   * - M3
     - The setup budget of revision 1 counted from the D pins' slack, while a new path starts at a tapped net: the ID decode's path at +0.926 ns could lose 0.7 ns to two gates, two legs, the extra load and its own new route.
     - minor
     - The plan budgets from the tapped nets, and flow/eco1_report.tcl prints setup at slow and hold at fast through every touched net on the revision's extraction.
     - trial t3 (runs/eco1_t3.rst), sign-off slack of suining_tpi_eco1
   * - M4
     - The plan gave 124 um from group c04r08 to the qdrop_full[0] flop, beyond the 120 um reach that should give a nearer group.
     - minor
     - The distances are now given both in a straight line (88 um, within the reach, as the reach is measured) and along the axes (124 um); c04r08 is the nearest group by either measure.
     - the apply step's log of trial t3
   * - M5
     - The plan argued that hold only improves, while each tapped signal gets a new and possibly shorter path to a changed D pin.
     - minor
     - The claim is dropped; hold is measured through every touched net at fast.
     - trial t3, sign-off slack of suining_tpi_eco1
   * - M6
     - The held copy for the route gave the router every held wire and via but none of the router's 114,936 patches (RECT in DEF), which the path walk leaves out: the first route of trial t3 drew new Metal3 wires over four patches of held nets, and sign-off's routing check found four shorts and four Metal2 spacing faults. The review had asked the same of fill, which this block has only as fill cells, instances that the router sees.
     - serious
     - The held copy takes each held net's patches from the database's DEF and holds them as special wires too.
     - trial t3's second route and sign-off routing of suining_tpi_eco1
   * - M7
     - Two tapped nets ran partly on Metal4 in the base, and routing them again whole changes Metal4 and Via3, two masks more than the new wires need.
     - minor
     - Not fixed: keeping the old wire and routing only a branch needs an incremental global route, which stopped with an assertion on the held copy (GRT removeWireUsage). The plan states the cost, and nets that run above Metal4 are taken last.
     - the layer XOR of trial t3 (runs/eco1_t3.rst)
   * - M8
     - The [frozen] table listed the layers that the fix may change, but the check holds the wires of the layers it lists, so it failed on all five and would have passed a change on Metal5.
     - minor
     - The table lists the layers that revision 1 keeps (Via4 to TopMetal2), with the base layers, placement, pins and clock tree.
     - sign-off frozen of suining_tpi_eco1 (trial t3's first run failed on the five listed layers)
   * - M9
     - Revision 1 had no targets of its own, and one sentence gave the legs' lengths twice over.
     - minor
     - Goals on the frozen figures: no cell added, removed, resized or moved, at most the 24 touched nets rerouted. The sentence is mended.
     - sign-off goals of suining_tpi_eco1
   * - M10
     - Found by equivalence in trial t3, not by the review: the signal search took a copy of drop_full that is gated by QDROP_FULL below 0xFFFF, since a saturated counter never came up in random states at even chances; qdrop_full[0] then kept 0 on a clear at 0xFFFF with a drop, and equiv failed on that register.
     - serious
     - A third of the states draw register bits at nine in ten and a third at one in ten, and QDROP_FULL takes the inverted clear and drop_full, whose copies have room for a load below Metal5.
     - sign-off equiv of suining_tpi_eco1, and the bench's clear at 0xFFFF (test=collide)
   * - M11
     - Found by a run, not by the review: `make signoff` on trial t3's build failed revision 1's four-state simulations (xsim and xsim_gates, 1 of 12 items each), since their testbench read ID and expected the base's 0x5450_4902 on both levels.
     - minor
     - The expected ID is given per level (XSIM_ID, passed as +id; revision 1's own checks set 0x5450_4912), and a run without it fails.
     - own checks xsim and xsim_gates of both levels in `make signoff`; each level's RTL and netlist fail 1 of 12 on the other level's ID (commit 5b47b06)
   * - C1
     - The window of 0.40 ns is formed before the SRAM chains exist, and a chain is sized by its length alone, in steps of 0.11 to 0.19 ns at slow. A chain that falls one buffer short of 0.2 ns and lands at a lead of 0.32 ns meets the lead target, but its pins then stand 0.1 ns before the window and the skew reaches about 0.61 ns.
     - major
     - The chain rounds stop within 0.05 ns of a lead of 0.2 ns, which bounds a lead at the tree to about 0.13 to 0.26 ns (t13), and the plan states that a larger lead costs skew.
     - the own clock report (skew over every sink, SRAM pins included, and the lead per pin, extracted, both modes, three corners) of trial t13 and of the release run
   * - C2
     - The plan said that a larger SRAM lead needs more hold delay at the macro inputs. The macro captures a lead earlier than the launching register, so each 0.1 ns of lead gives 0.1 ns more hold slack, and at a lead of 0.2 ns an A_DIN pin at slow needs a second delay cell where 0.3 ns needs one.
     - minor
     - The sentence is corrected. The lead stays at the lower end for the skew, and the macro-pin hold cells are the cost.
     - the hold-buffer report, macro-pin class, of t13 and of the release run against r22's 0.32%
   * - C3
     - The delay ahead of the ungated subtree also delays the 81 sample and 14 qualify registers, whose budgets count from the clock pin, so their hold requirement grows by 0.10 ns at slow. The plan also gave the flops' mean a shift of about 0.1 ns, where one buffer on 2,325 of 8,645 flops moves it by less.
     - minor
     - The plan states the cost and the rule (as many buffers of 0.14 ns as fit into the gap). The port registers stay in the subtree unless their hold cells grow.
     - the hold-buffer report, sample-port class, of t13 and of the release run against r22's 0.42%
   * - C4
     - The hold table's estimates did not follow from its own counts: two delay cells on 570 macro pins are 1.5 to 1.9% of the cell area, not 2.8%, and 1.6% at the sample port would mean 15 delay cells on each input.
     - minor
     - The estimates are recomputed and r22's measured split is given beside them.
     - the hold-buffer report of each release run
   * - C5
     - Found by a run, not by the review: the delay ahead of the ungated subtree also delays the registers that drive the gate clones' enables, while the clones' clock pins stay early. In trial t13 the worst setup path, u_regs.pipe_mem_req[0] to a pipe-0 clone's enable, fell from +0.088 to +0.033 ns at func slow.
     - minor
     - Open: the enable registers' leaves can be fed from above the delay, as C3 proposes for the port registers. A setup margin in the repair does not recover it: in r23 the ECO stage's repair, with 0.05 ns of margin, ended with this endpoint as its worst at a WNS of 0.054 ns in its own table after 303 iterations, 10 resized cells and 2 buffers (+0.033 ns extracted).
     - sign-off slack of trial t13 (runs/trial_t13.rst) and of the release run r23 (runs/release_r23.rst: +0.033130 ns). On the new layout (r24, t18 and release run r25) the worst setup path is another, u_pipe_1.u_correct/capture_position[1] to offset_diff[13] at +0.001382 ns, and the margin stays open
   * - C6
     - Found by a run, not by the review: on t13's base the new base routes mem_addr[6], _05752_ and _05779_ over spare group c04r08 on Metal2, and revision 1's ECO, which holds every untouched wire, shorted three of its new nets to them at the spares' outputs.
     - major
     - flow/eco1.py apply routes again, with the touched nets, every signal net whose Metal1 or Metal2 shapes cross a newly used spare output, stops on one with a shape on a held layer, and leaves clock nets; nets_rerouted is bounded by the 35 nets that this gives on the low-power base (doc/plan.rst, section Metal revision 1).
     - sign-off LVS and routing of suining_tpi_eco1 on t13 (failed, 3 shorts), then on trial t14 with the fix (runs/eco1_t14.rst: LVS and routing passed, 11 nets added) and the release run
   * - C7
     - Found by a run, not by the review: the views' SDC gave the clock pins no driving cell while sign-off drives them from an sg13g2_buf_8, so the views' clocks reach the registers 23 ps earlier. A port budgeted from a clock pin itself keeps that difference: in the release run r23 the worst hold in func at slow, smp_valid to u_ingress/word_valid, read 24.16 ps better in the views, and the views' comparison failed on both levels.
     - major
     - The views' SDC keeps sign-off's driving cell on the clock pins and its arrivals are measured with it, while the timing models are still written without it (flow/views/session.tcl, model.tcl, sdc.py).
     - views comparison of r23 (failed), trial t15 on r23's database (runs/views_t15.rst: 0.00 ps in both judged figures), release runs r24 and r25 and trial t18 (within 2 ps in func at slow)
   * - B1
     - An ID read in revision 1: rst_smp_n falls 48.6 ns after the setup edge, after the clk_smp half has executed the read and raised its acknowledge. The clk_smp reset clears answer_rdata and answer_error, the acknowledge reaches pclk one edge ahead of the reset flag, and the transfer ends OKAY with prdata 0. A write to ID cut 50.2 ns after its setup edge ends without PSLVERR.
     - major
     - The answer fields take no reset. They are written before the acknowledge rises and no access starts again before the request falls, so they hold while pclk can take them. The sign-off crossing reason says so, and the interface specification (section Resets) says what a transfer caught by rst_smp_n ends with.
     - test=reset_apb, rst_smp_n falling at 69 points 2.5 ns apart across ID reads and across ID writes: on the earlier bridge 32 points failed (falls at 50.0 to 87.5 ns), with the fix all pass; the release runs r24 and r25
   * - B2
     - The same cause in the record FIFO: rst_sys_n clears the Gray-coded discard count on one clk_sys edge, several bits at once, while clk_smp samples it, so REC_DISCARDS can read for one cycle a value that is neither the old count nor 0.
     - minor
     - clk_smp passes the synchronized count on only when two successive samples agree.
     - A zero-delay bench samples every bit of the clear on the same edge and never shows the mixed value, so test=torn_discard (built by make claims-bad) makes one: after a first rst_sys_n has counted 16 discards (Gray 18), the synchronizer's first stage takes Gray 10 on the first clk_smp edge after the second rst_sys_n clears the count, and REC_DISCARDS must take only values that the clk_sys count held within 6 clk_smp periods. The RTL passes; a copy with the filter's condition taken out fails with REC_DISCARDS at Gray 10. Sign-off's crossing check of r24.
   * - B3
     - flow/config.mk set neither DIE_AREA nor CORE_AREA, so every build sized the die again from its cell area at 52%, and the only check, die_area_um2 at most 4,136,000 um2, let the die shrink. A new netlist would have moved every edge and pin with nothing failing.
     - major
     - flow/config.mk gives the released die and core, which the floorplan keeps, and the limits bound die_area_um2 from 4,135,800 to 4,136,000 um2.
     - floorplan log and sign-off size check of the release runs r24 and r25 (runs/release_r24.rst, runs/release_r25.rst)
   * - B4
     - Two single resets close together: rst_sys_n low for 10 clk_sys cycles, then rst_smp_n falling 10 to 20 ns after its release. The write side still reads clk_sys as in reset and clears the write pointer, and the read side offers 10 to 20 records again that had already passed. With rst_smp_n first and rst_sys_n 0 to 3 clk_sys cycles after its release, the read pointer alone clears and REC_DISCARDS counts records that had passed.
     - minor
     - A rule of use: single resets of clk_smp and clk_sys at least 8 clk_sys cycles apart, from the release of one to the assertion of the other. Each side reads the other's reset through a four-stage chain and a two-stage synchronizer, so it can still see the other domain in reset for up to 57 ns after its release (interface specification and integration notes, section Resets).
     - no test: a stated rule of use
   * - B5
     - Found by a run, not by the review: in r24 the new netlist moved the placement, and the same tree scripts left one last-level trunk net at 0.381 pF with a window delay and leaf buffers behind it. Thirteen registers of seven gate clones arrived up to 3.031 ns at func slow, so the clk_smp skew read 0.630 ns by sign-off against 0.55 ns and the insertion 3.051 ns against 3.0 ns.
     - major
     - The ECO stage ends with a skew round (flow/eco_clock_skew.tcl): a register later than 0.50 ns after the earliest sink has its clock pin, or its gate's, moved past the leaf buffer or window delay ahead of it, an emptied buffer is removed, and no net goes past a fanout of 8 (doc/plan.rst, section Clock trees).
     - trials t16, t17 and t18 on r24's database (runs/eco_skew_t18.rst: 0.461 ns by sign-off, insertion 2.874 ns, every goal met); release run r25 (runs/release_r25.rst: the same seven pins moved, 0.461 ns by sign-off, 0.484 ns and insertion 2.874 ns by the own report, SIGNOFF PASS)
