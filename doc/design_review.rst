Design review
=============

The plan was reviewed against the requirements before design work started, and again later by reading the plan and the requirements alone. Each row is a fault that the reviewers showed with a concrete case, the fix now in the plan or the specification, and the test or run that covers it. Bench runs are named by their plusargs (tb/suining_tpi_tb.sv).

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
