Verification
============

The testbench (tb/suining_tpi_tb.sv) was written from the interface specification, not from the RTL. It drives every port at its own clock, carries its own reference model of the ingress rules, the qualify rules and the record arithmetic (tb/suining_tpi_model.sv), and checks every candidate on its exact edge and every record by content. At the start of each run the bench's arithmetic is checked against the 2,000 vectors that the Python reference model wrote (tests/cases/record_vectors.hex). Every run loads both pipes' phase tables over APB with the pipes disabled and reads words back before enabling them.

The sign-off tool runs the bench on the RTL (`signoff run signoff/suining_tpi.toml --only design,bench`) and draws mutants of the RTL against it (`--only mutants`). Both run in CI.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review items
   * - test=workload
     - one qualify every four clk_smp clocks from real candidates, zero drops, every record checked, FIGURE clocks_per_record
     - R1
   * - test=reset_smp
     - rst_smp_n alone in traffic with the FIFO empty and full, at five phases of the pipes' work, no record invented or repeated, a stale qualify from before the reset, a transfer at every port in the first cycle after it
     - R6, R8, S3
   * - test=reset_sys
     - rst_sys_n alone in traffic with the FIFO empty and full, discards counted, no record repeated or invented
     - R6, S3
   * - test=reset_apb
     - presetn during an executing access, a waiting LEVEL write and a MEM_CMD at several points of its table access (in functional and test mode), APB during rst_smp_n, rst_smp_n falling at 69 points 2.5 ns apart across ID reads and across ID writes (a read without PSLVERR must return ID, a write must end with PSLVERR), register accesses on scan_clk in test mode
     - R7, S2
   * - test=level
     - LEVEL changes under traffic, every record against the level of its word's slot, a second write that waits, also with smp_valid held low
     - R3, S1
   * - test=cal
     - setting changes under traffic, every record against one setting, a crossing sampled before and qualified after a change, the CAL_SEL wait bounded from both sides, PSLVERR during a pending commit
     - R4, S4
   * - test=bracket
     - a sub-converter offset that moves the crossing out of samples 3 and 4
     - R2
   * - test=stall
     - rec_ready low until FIFO and queue fill, drops counted, every accepted crossing delivered once, full-rate drain
     -
   * - test=age
     - qualifies at 480 slots, at the 500 and 501 boundary, before any write after reset, and on both sides of a CTRL.run stop
     - R8
   * - test=gaps
     - gaps in smp_valid, no candidate whose window spans a gap, first eligible crossing, hysteresis and slope enables
     - S5
   * - test=collide
     - MEM_CMD to a running pipe's table, unmapped and read-only addresses, counter write beside an increment, qualifies on consecutive edges, one pipe disabled
     - R5
   * - test=random
     - a random mix with a fixed seed
     -

R9 is covered by the scan shift simulation through every chain on the final database, R10 by the clock report of each tree in both modes at every corner, and R11 by the report of each macro's worst read path with the distance of its end register from the pin. All three run in make signoff, and runs/signoff_r11.rst keeps their figures.

Coverage
--------

The sign-off tool measures line and branch coverage of the RTL over all twelve runs (`signoff run signoff/suining_tpi.toml --only coverage`). The last run reached 100% of lines (833 of 833) and 100% of branches (298 of 298), against a bar of 90% for each. No code is excluded.

The last branch to be reached was the wait in tpi_regs for a memory access that no register access owns. It needs presetn to drop the bridge's request while a MEM_CMD's table access is still running, which takes three or four clk_smp cycles. In functional mode presetn passes a four-stage synchronizer on pclk and the master has left the bus by then, so the cut always comes too late. In test mode presetn acts on the bridge directly, so test=reset_apb cuts a MEM_CMD just after each of the first five scan_clk edges from the rise of its request, and three of those cuts fall inside the table access.

Mutants
-------

The last mutant run (``make mutants``, after test=age gained the qualify described below) drew 30 mutants over all modules and 20 more in control logic, and the bench caught 27 and 17 (the bars are 26 and 14). The run took 592 s. The survivors, why no test at the ports shows them, and the checker that tests the reason in every bench run of ``make claims-bad``:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
     - checker
   * - tpi_correct assembly bit inverted (bit 5 of corrected sample 4 in pipe 1)
     - The bit toggles on every clock that the finished window is held, and a window is always held an even number of clocks, since the bisection takes a staged window within three clocks and windows come at least eight apart.
     - window_held_even
   * - tpi_correct advance and assembly_full_next logic (three mutants)
     - Same cause: the assembly register never waits, so its hold path is never used.
     - window_never_waits
   * - tpi_correct scale_valid not reset
     - The pipe's clock gate is open while scale_valid is 1, so the flop clears on the first clock inside the reset, and every reset lasts at least 8 clocks.
     - scale_valid_reset
   * - tpi_dispatch slot_high_minus_two
     - It is used only for a tag 0, lane 0 qualify captured at a slot that is a multiple of 512, which is always stale.
     - minus_two_stale

The checkers are modules of the testbench that read the RTL through hierarchical references into dut, one instance for each pipe where the claim is per pipe. A checker failure goes through the bench's own error count, prints ``ERROR`` with ``claim`` and the checker's name, and ends the run with BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - checker
     - what must hold
   * - window_held_even
     - In each pipe, a finished window (assembly_full) waits an even number of gated clocks with the staging register full before it is staged.
   * - window_never_waits
     - In each pipe, advance is 1 on every gated clock, and assembly_full and staged_valid are never 1 together.
   * - scale_valid_reset
     - In each pipe, the gate enable (or scan_en) is 1 whenever scale_valid is 1, and every reset of the pipe lasts at least 8 clocks of its ungated clock.
   * - minus_two_stale
     - A tag 0, lane 0 qualify captured at a slot that is a multiple of 512 is found stale one clock later.

The sign-off command does not take a bench that reaches inside the design, because its gate-level and mutant runs replace dut with a flat netlist. The checkers are therefore compiled only with CLAIMS defined, and the sign-off runs do not contain them. ``make claims-bad`` builds the bench with CLAIMS, using Verilator with the sign-off command's build options and the cell models of the four-state check, and runs all twelve runs of design.json, which must pass. It then runs test=claims four times with +bad_claim=1 to 4. That test starts traffic without loading tables and forces the RTL of one pipe or of the dispatch for a few clocks into a state that breaks one claim, and each run must fail with that claim's message.

.. list-table::
   :header-rows: 1

   * - +bad_claim
     - forced state
     - expected failure
   * - 1
     - the bisection of pipe 0 refuses a staged window until the next finished window has waited one clock
     - window_held_even (and window_never_waits)
   * - 2
     - the same for two clocks, which window_held_even accepts
     - window_never_waits
   * - 3
     - the gate enable of pipe 1 held at 0 for four clocks while scale_valid is 1, then the reset of pipe 1 pulled low for three clocks
     - scale_valid_reset, both parts
   * - 4
     - the stale flag of the dispatch held at 0 for the clock of a tag 0, lane 0 qualify at a multiple of 512
     - minus_two_stale

In an earlier run of ``make claims-bad``, before the torn discard sample below was added, all twelve runs passed with the checkers, and each broken claim failed with its expected messages within 600 clk_smp cycles, and no other checker failed. The target took 131 s, of which the Verilator build took about 90 s.

A reset that holds from time 0 gives the simulator no edge, and with the gate shut the pipe's flops keep their start values until the first gated clock. The window checks therefore start one gated clock after a reset. No test drove a tag 0, lane 0 qualify at a multiple of 512 before, so test=age now issues one after its ages around the limits, and minus_two_stale acts once in every run of test=age.

Torn discard sample
~~~~~~~~~~~~~~~~~~~

rst_sys_n clears the record FIFO's Gray-coded discard count on one clk_sys edge, several bits at once, and a clk_smp sample taken across that edge may hold a mix of the old and the new bits. clk_smp therefore passes the synchronized count to REC_DISCARDS only when two successive samples agree. A zero-delay simulation samples every bit of the clear on the same edge, so ``make claims-bad`` also runs test=torn_discard, which makes such a sample by force. After a first rst_sys_n with the FIFO full has counted 16 discards (Gray 18), the synchronizer's first stage is forced to Gray 10 (one set bit cleared) for the first clk_smp edge after the second rst_sys_n clears the count. A watch on REC_DISCARDS' Gray value accepts only values that the clk_sys count held within the last 6 clk_smp periods, and the bench checks that the torn value stood in the second stage for exactly one clk_smp clock, so that the run cannot pass without the torn sample. The target also builds the bench with a copy of the record FIFO whose filter condition is taken out, as before the two-sample rule, and that run must fail with REC_DISCARDS at Gray 10.

In the clean-clone CI run of commit becb021 the RTL kept the torn value out, and the copy without the rule failed at 470,804 ns with REC_DISCARDS at Gray 10 (the clk_sys count had been cleared at 470,791 ns). The two Verilator builds run side by side, and the whole target, the four broken claims included, took 227 s there.

Scan shift simulation
---------------------

``make scan-sim`` shifts patterns through all eight chains of the final netlist. OpenROAD writes the netlist from the database named by SCAN_ODB (build/flow/results/ihp-sg13g2/suining_tpi/base/6_final.odb unless given), leaving out the cells that drive no signal, and Verilator simulates it with zero-delay cell models that verify/liberty_models.py generates from the kit's typical Liberty. The Liberty gives the clock gate cells only as state tables, so verify/clock_gates.v models them by hand. The SRAMs are stubs with their outputs at 0, since test mode holds them off. The bench holds test_mode and scan_en at 1 and the three resets at 1, leaves the functional clocks at 0 and clocks scan_clk, so every flop and lockup latch runs from scan_clk through the clock muxes and gates.

Each chain takes its own random pattern, then alternating ones and zeros, then all ones, each 64 bits longer than the longest chain. The length of each chain comes from flow/scan_trace.tcl on the same database. A chain passes when the random pattern reappears at its scan_out after exactly that many scan_clk cycles and at no other delay, and the other two patterns return after the same count. ``make scan-sim-bad`` ties the scan enable of one flop in chain 3 to a new tie-low cell in a copy of the database. The trace still finds every chain whole, and the simulation must fail on chain 3 alone.

The first run was on the clock tree database of a trial (4_cts.odb). In make signoff of run r11 it ran on the final database: all eight chains (1,105 and 1,106 flops) passed every pattern, the Verilator build took 82 s, the 4,680 scan_clk cycles ran in 1.2 s and the whole target took 100 s. The bad case failed on chain 3 as intended.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - simulated length
     - result
   * - 0
     - 1105
     - 1
     - 1105
     - pass
   * - 1
     - 1105
     - 1
     - 1105
     - pass
   * - 2
     - 1105
     - 1
     - 1105
     - pass
   * - 3
     - 1106
     - 1
     - 1106
     - pass
   * - 4
     - 1106
     - 1
     - 1106
     - pass
   * - 5
     - 1106
     - 0
     - 1106
     - pass
   * - 6
     - 1106
     - 0
     - 1106
     - pass
   * - 7
     - 1106
     - 1
     - 1106
     - pass

The simulation checks the connection and the function of the chains, not their timing.

Four-state reset simulation
---------------------------

``make xsim`` runs the RTL in Icarus Verilog with every input known and test_mode at 0. Icarus does not take the RTL as written, since it has no named assignment patterns for packed structs (tpi_correct) and no indexing of multidimensional packed arrays by a loop variable (tpi_bisect). Yosys therefore elaborates the files of design.json with its slang front end and runs only ``proc``, with no optimization, before Icarus reads the result. A condition that is unknown then selects between both values as a multiplexer does, which is more pessimistic than an ``if`` in the RTL. The check may therefore report an unknown that the RTL would not hold, but it cannot hide one. The kit's behavioural SRAM models compile in Icarus when FUNCTIONAL is defined and are used as they are, so no stand-ins are needed. Their outputs are unknown until the first read. sg13g2_mux2_2 comes from the Liberty generator and the clock gate from verify/clock_gates.v, because the kit's cell models clock through timing checks whose delayed signals Icarus 12 leaves undriven.

All three resets are low from time 0 for 24 rising edges of pclk, which are 47 of clk_sys and 57 of clk_smp, and are released together. The bench then idles for 600 clk_smp cycles and reads ID, LEVEL, HYST, STATUS and the unmapped address 0x0FC. ID, LEVEL and HYST must read the design's ID, 512 and 8, and the read of 0x0FC must end with PSLVERR. The expected ID comes from verify/xsim.sh (XSIM_ID, passed as +id, 0x5450_4922), and a run without +id fails. Each output is sampled on the falling edge of its clock from the release on. It fails on any unknown or high-impedance bit. ``make xsim-bad`` runs the same bench with a copy of tpi_record_fifo.sv from which a script removes the reset of the output register's offered flag, and expects rec_valid to fail.

.. list-table::
   :header-rows: 1

   * - output
     - checked
     - samples in the last run
     - unknown
   * - cand_valid, scan_out
     - always
     - 793
     - 0
   * - cand_tag, cand_lane, cand_slope
     - when cand_valid is 1
     - 0
     - 0
   * - rec_valid
     - always
     - 660
     - 0
   * - rec_data
     - when rec_valid is 1
     - 0
     - 0
   * - pready, pslverr
     - always
     - 330
     - 0
   * - prdata
     - when pready is 1 in a read
     - 5
     - 0

No output was unknown in the last run, which took 4 s. The five reads returned their expected values, and the data outputs were known outside their valid cycles as well. In the bad case rec_valid was unknown in 657 of 660 samples from 510 ns on.

``make xsim-gates`` runs the same bench on the synthesized netlist (1_2_yosys.v) with the kit's Verilog cell models. Those models work in Icarus 13 but not in Icarus 12, which leaves the delayed signals of their timing checks undriven, and the script fails when Icarus warns of that. The kit's flops are zero-delay primitives, so this run shows that no output is unknown after reset. It does not show that data passes correctly between flops behind different clock gates. The last run passed with the same sample counts in 12 s. ``make xsim-gates-bad`` ties the reset pin of the offered flop high in a copy of the netlist and expects rec_valid to fail, and it did.

Layout checks and own measurements
----------------------------------

make signoff runs every check of the sign-off command on the final database and GDS, in modes func and shift at the slow, typical and fast corners, and then the project's own measurements of what the command does not judge: skew and insertion delay of each clock tree in both modes at every corner with the run's extracted parasitics (flow/clock_report.tcl), the hold-buffer split by endpoint class (flow/hold_report.tcl), the SRAM read paths (flow/sram_paths.tcl), outline, utilization, macros and pins (flow/check_floorplan.py), and the scan and four-state simulations above. Flat timing across a hierarchy does not apply: the block is one flat layout with no hardened partition, so the command's timing is already flat. runs/signoff_r11.rst keeps the figures of the first full pass.

Own checks
----------

``make own-checks`` runs the project's checks of the final database one after another, also after one of them has failed, and keeps each log in build/own_checks. Each check ends with one verdict line, ``name: PASS`` or ``name: FAIL`` followed by the figures that missed, and exits non-zero on a miss. A miss whose key stands in signoff/pending prints ``name: FAIL (pending: key)`` and exits 0. The target then prints the verdict lines together and fails if any check failed outside the pending list. The floorplan check and the simulations print no such line, so their exit status is their verdict.

.. list-table::
   :header-rows: 1

   * - check
     - key
     - target
   * - clock_report
     - clock_tree_skew
     - at most 0.6 ns in each tree, every sink, both modes, slow, typical and fast
   * - clock_report
     - clock_tree_insertion
     - at most 3.0 ns from the clock pin, from scan_clk in shift mode
   * - clock_report
     - sram_clock_lead
     - each SRAM clock pin 0.2 to 0.4 ns ahead of the mean flop arrival of its tree
   * - clock_report
     - sram_clock_slew
     - at most 150 ps of clock slew at each SRAM clock pin, both modes, typical
   * - hold_report
     - hold_buffer_area
     - hold buffers under 8% of the standard-cell area
   * - sram_paths
     - sram_registers
     - within 100 um of its pin, each register linked through buffers alone to an address, enable, write-data or read-data pin of one macro, unless it takes a block input or its output also feeds logic
   * - sram_paths
     - sram_path_slack
     - positive setup slack at slow on the worst path of every address, enable, write-data and read-data pin
   * - scan_trace
     -
     - eight balanced chains, a lockup latch at each change of tree

The clock and SRAM checks read the sign-off run's extracted parasitics, and with estimated ones they fail. The SRAM registers are those of the Floorplan section of the Suining-TPI plan. Registers that serve several macros (the phase tables' write data) and registers behind logic on an address or enable are therefore not held to the band, but their paths still count for the slack. The clock report runs one OpenROAD process per mode and corner. Each prints the spread of arrivals by sink class (ungated flop, gate clock pin, gated flop, SRAM pin, lockup latch) and how far each SRAM clock pin arrives ahead of the flops, and writes its figures to a file. A last step reads all six files, prints the worst skew and insertion delay of each tree, and gives the verdict. The SRAM clock lead is judged in func mode at the slow corner, where the flow sets it. It shrinks with every delay at the faster corners, so a window in ns cannot hold at all three, and the other corners are only printed. The clock slew at each SRAM clock pin, the worse of rise and fall, is judged in both modes at the typical corner against 150 ps, the bar of the sign-off command's clock check, which counts register clock pins only. A key whose corner was not run fails, also when it stands in signoff/pending.

``make own-checks-bad`` runs in make signoff after the own checks. It writes broken copies of the final database to build/own_bad and runs each check on its copy without the pending list. It passes only if each check exits non-zero with a verdict that names the cause.

.. list-table::
   :header-rows: 1

   * - check
     - broken copy
     - expected verdict
   * - clock_report
     - six sg13g2_dlygate4sd3_1 in front of the clock pin of the first ungated clk_smp flop, slow corner only
     - clock_tree_skew ending at that flop's clock pin
   * - clock_report
     - sg13g2_dlygate4sd3_1 in place of the buffer that drives u_pipe_1.u_phase_0/u_macro/A_CLK, typical corner only
     - sram_clock_slew naming that pin
   * - hold_report
     - chains of delay cells named as hold buffers in front of every macro input, to 10% of the cell area
     - hold_buffer_area, with the macro pin share at 8% or more
   * - sram_paths
     - the u_cal read capture flop nearest its pin moved 1 mm farther away
     - sram_registers, with that flop named as the farthest u_cal capture register at 1,000 um or more

On a copy of the database of run r11 with its extracted parasitics, all three broken copies failed as intended: the skew ended at the delayed flop (3.731 ns), the hold buffers took 10.36% of the cell area, and the moved flop stood 1,017 um from its pin.

Known weaknesses
----------------

- Verilator simulates two states, so the bench's checks for unknown values on control outputs do nothing there. The four-state check after reset therefore runs in Icarus (make xsim).
- CTRL and HYST writes have no slot register, so the bench changes them only inside gaps in the sample stream, and it finds the effect of a CTRL.run stop from the records that come back.
- The counter clear beside an increment is checked only within a range, since the edge on which a register write lands is not visible at the ports.
- A lane-0 crossing straight after a gap cannot occur, because a gap clears the arming flags, so the lane-0 eligibility term is not exercised.
- Test-mode register access is checked only against the APB protocol on scan_clk.
- In test mode the SRAM enables are held off, so the bench tells a MEM_CMD cut inside its table access from one cut before its request crossed only by MEM_ADDR. A cut access that failed to advance the address would pass as a cancelled one.
