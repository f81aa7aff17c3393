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
     - presetn during an executing access and a waiting LEVEL write, APB during rst_smp_n, register accesses on scan_clk in test mode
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

R9 (scan shift through every chain) and R10 (clock trees in both modes) need the stitched and routed netlist, and R11 needs the SRAM read paths of a placed design, which runs/trial_placement.rst records.

Mutants
-------

The last mutant run drew 30 mutants over all modules and 20 more in control logic, and the bench caught 27 and 17 (the bars are 26 and 14). The survivors and why no test at the ports shows them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - tpi_correct assembly bit inverted (bit 5 of corrected sample 4 in pipe 1)
     - The bit toggles on every clock that the finished window is held, and a window is always held an even number of clocks, since the bisection takes a staged window within three clocks and windows come at least eight apart.
   * - tpi_correct advance and assembly_full_next logic (three mutants)
     - Same cause: the assembly register never waits, so its hold path is never used.
   * - tpi_correct scale_valid not reset
     - The pipe's clock gate is open while scale_valid is 1, so the flop clears on the first clock inside the reset, and every reset lasts at least 8 clocks.
   * - tpi_dispatch slot_high_minus_two
     - It is used only for a tag 0, lane 0 qualify captured at a slot that is a multiple of 512, which is always stale.

Known weaknesses
----------------

- Verilator simulates two states, so the bench's checks for unknown values on control outputs do nothing there. The four-state check after reset is still to be written.
- CTRL and HYST writes have no slot register, so the bench changes them only inside gaps in the sample stream, and it finds the effect of a CTRL.run stop from the records that come back.
- The counter clear beside an increment is checked only within a range, since the edge on which a register write lands is not visible at the ports.
- A lane-0 crossing straight after a gap cannot occur, because a gap clears the arming flags, so the lane-0 eligibility term is not exercised.
- Test-mode register access is checked only against the APB protocol on scan_clk.
