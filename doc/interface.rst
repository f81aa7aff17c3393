Suining-TPI interface
=====================

Suining-TPI takes one channel's sample stream, flags trigger crossings to the trigger sequencer, and for every crossing that the sequencer qualifies it returns a 64-bit time record with the crossing time to 1/256 of a sample. This document states what is seen at the ports and registers, in enough detail to write a testbench and a reference model from it. The architecture and its derivations are in the plan (doc/plan.rst).

Clocks and slots
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - clk_smp
     - 8.333 ns
     - ingress, history, dispatch, calibration, pipes, registers, record FIFO write side
   * - clk_sys
     - 10.0 ns
     - record FIFO read side and the record port
   * - pclk
     - 20.0 ns
     - APB half of the register bridge
   * - scan_clk
     - 40.0 ns
     - every flop while test_mode is 1

The three functional clocks are asynchronous to each other. All times below are counted in rising edges of the clock named.

Every clk_smp cycle out of reset is a *slot*. Slots are numbered from 0 after each release of the clk_smp reset, and the slot number advances on every rising edge of clk_smp whether or not a sample word is valid. Slot *n* is the word that the sample port register captures on edge 5 + *n*, where edge 1 is the first rising edge of clk_smp at which rst_smp_n is sampled high (see `Resets`_). A word's samples have the absolute sample indices 8 *n* + *k* for lane *k* = 0 to 7. Sample indices and slot numbers are kept modulo 2^48 and 2^45.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_smp
     - in
     - 1
     -
     - sample clock from the deserializer (converter clock divided by 8)
   * - rst_smp_n
     - in
     - 1
     - async
     - clk_smp domain reset, active low
   * - smp_valid
     - in
     - 1
     - clk_smp
     - sample word valid
   * - smp_data
     - in
     - 80
     - clk_smp
     - eight 10-bit unsigned samples, lane *k* in bits 10 *k* + 9 to 10 *k*, lane 0 oldest
   * - cand_valid
     - out
     - 1
     - clk_smp
     - candidate crossing, high for one cycle
   * - cand_tag
     - out
     - 9
     - clk_smp
     - slot number of the crossing's word, modulo 512
   * - cand_lane
     - out
     - 3
     - clk_smp
     - lane of the first sample at or past the level
   * - cand_slope
     - out
     - 1
     - clk_smp
     - 0 rising, 1 falling
   * - qual_valid
     - in
     - 1
     - clk_smp
     - qualify request, one per cycle at most
   * - qual_tag, qual_lane, qual_slope
     - in
     - 9, 3, 1
     - clk_smp
     - the crossing to time, as a candidate gives it
   * - clk_sys
     - in
     - 1
     -
     - system clock
   * - rst_sys_n
     - in
     - 1
     - async
     - clk_sys domain reset, active low
   * - rec_valid
     - out
     - 1
     - clk_sys
     - a time record is offered
   * - rec_data
     - out
     - 64
     - clk_sys
     - the time record
   * - rec_ready
     - in
     - 1
     - clk_sys
     - the consumer takes the record
   * - pclk, presetn
     - in
     - 1, 1
     -
     - APB clock and reset (active low, asynchronous)
   * - psel, penable, pwrite, paddr, pwdata
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - APB3 request
   * - prdata, pready, pslverr
     - out
     - 32, 1, 1
     - pclk
     - APB3 response
   * - scan_clk
     - in
     - 1
     -
     - test clock
   * - test_mode
     - in
     - 1
     - static
     - 0 in functional operation
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - eight scan chains

In functional operation test_mode and scan_en are 0 and scan_clk may be stopped. scan_out is 0 in the RTL and is driven by the chains once they are stitched.

Sample port and candidates
--------------------------

The sample word is captured on every clk_smp edge. A word with smp_valid low is a *gap*. Each word is compared with the trigger level *V* and hysteresis *H* (registers LEVEL and HYST) sample by sample in lane order, with two arming flags that carry over from word to word:

.. code-block:: text

   for k in 0..7:
       rise[k] = arm_rise and s[k] >= V
       fall[k] = arm_fall and s[k] <  V
       arm_rise = rise_en and ((arm_rise and not rise[k]) or s[k] < V - H)
       arm_fall = fall_en and ((arm_fall and not fall[k]) or s[k] > V + H)

The comparisons are between unsigned integers, and V - H and V + H are not wrapped (V - H may be negative). A gap, a slot captured while CTRL.run is 0 and a reset clear both arming flags, and such a slot has no crossings. A slope whose enable (CTRL.rise_en, CTRL.fall_en) is 0 does not re-arm, so it stops crossing after the first sample compared with the enable at 0. CTRL writes take effect from the next slot compared, and no slot number is kept for them, so a check avoids crossings within a few slots of a CTRL write. A crossing in lane *k* of slot *n* therefore always has s[k-1] on the other side of the level, where s[-1] is the last sample of slot *n* - 1.

A crossing's window is the eight samples from lane *k* - 4 to lane *k* + 3, which reach into slot *n* - 1 for lanes 0 to 3 and into slot *n* + 1 for lanes 5 to 7. A crossing is *eligible* when its window lies in valid words and its history entry is written: lanes 0 to 3 need smp_valid in slot *n* - 1, lane 4 needs slot *n* + 1 captured while CTRL.run is 1, and lanes 5 to 7 need both for slot *n* + 1. Slot -1 counts as a gap. The candidate of slot *n* is its lowest-lane eligible crossing, of either slope. It is registered at the port on edge 5 + *n* + 4, that is four edges after the word was captured, and cand_valid is high for that one cycle. No candidate is issued while CTRL.run is 0.

Level and hysteresis
--------------------

A LEVEL write takes effect at a slot boundary. LEVEL_SLOT is the slot captured on the clk_smp edge after the one that writes the register. Every word of slot LEVEL_SLOT and later is compared with the new level, and so is every crossing detected in those words when it is timed. Earlier words keep the previous level, for detection and for timing. The block keeps one previous level for 512 clk_smp cycles after each change. A further LEVEL write within those 512 cycles waits with PREADY low until they have passed and then takes effect, so a LEVEL write never waits longer than 512 clk_smp cycles plus the bridge latency. A reset is no change, so the first LEVEL write after a reset does not wait. A LEVEL write of the value already in force is a change like any other.

A HYST write takes effect from the same slot as a LEVEL write on that edge would, and does not change the arming flags.

History and qualifies
---------------------

Every slot's word is written into the history while CTRL.run is 1. A qualify is captured at the port on some edge *Q*, and *m* is the slot captured on the same edge. The entry that the crossing needs is *r* = tag for lanes 0 to 3 and *r* = tag + 1 (modulo 512) for lanes 4 to 7, and its age is

.. code-block:: text

   a = (m - 1 - r) mod 512

The qualify is *stale*, and is dropped and counted in QDROP_STALE, when *a* > 500 or when entry *r* is not among the slots written since the last reset of clk_smp or the last rise of CTRL.run. Those slots form one unbroken run, since the history is written in every slot while CTRL.run is 1, so a crossing detected before CTRL.run fell can still be timed afterwards. A qualify whose crossing is at most 480 slots old therefore always finds its entry. The block does not check that a qualify matches a candidate, so any tag, lane and slope is timed as given.

A qualify that is not stale takes one of four places in the dispatch queue. When all four are taken it is dropped and counted in QDROP_FULL. A place that is freed on the same edge counts as taken. Qualifies may arrive on consecutive edges.

Each accepted qualify is timed with the level, and corrected with the calibration setting, in force for its word's slot *n* (*n* = *m* - 1 - ((*m* - 1 - tag) mod 512)).

Calibration
-----------

The calibration memory holds 64 settings of four 64-bit words, one per sub-converter, at addresses 4 *s* + *c* for setting *s* and sub-converter *c*. Sample index *i* comes from sub-converter *i* mod 4.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - gain
     - unsigned, 0x4000 is 1.0
   * - 27:16
     - offset
     - signed, in quarter LSB
   * - 39:28
     - skew
     - signed, in 1/1024 sample, positive when the sub-converter samples late
   * - 63:40
     - unused
     - stored and read back, not used

A CAL_SEL write of setting *s* loads the four words into a shadow bank and then makes them active in one clock (a *commit*). CAL_SLOT is the slot captured on the commit edge. Every word of slot CAL_SLOT and later is corrected with the new setting, and earlier words with the previous one. CAL_SEL reads back the active setting, so a new value shows only after its commit. After reset both the active and the previous setting are number 0 with gain 0x4000, offset 0 and skew 0 (not read from memory).

- A CAL_SEL write within 512 clk_smp cycles of the last commit waits with PREADY low until those cycles have passed. A reset is no commit, so the first CAL_SEL write after a reset does not wait.
- If the previous load has not committed yet, the write ends with PSLVERR and changes nothing. A load commits when no queued crossing still needs the setting that it replaces, which delays it while such a crossing is queued, because the record port is stalled or no pipe is enabled.
- The loader reads the memory one word a clock and has priority over register access to it.

Time records
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - slope, 0 rising, 1 falling
   * - 62
     - no_bracket, corrected samples 3 and 4 do not bracket the level
   * - 61:56
     - calibration setting used
   * - 55:8
     - sample index of window sample 3, that is 8 *n* + *k* - 1 modulo 2^48
   * - 7:0
     - fraction in 1/256 sample after window sample 3

The record is computed as follows, with all arithmetic in two's complement and ``>>>`` an arithmetic shift (rounding toward minus infinity).

.. code-block:: text

   window  x[j], j = 0..7      raw samples k-4 .. k+3 of the crossing
   phase   p0 = k mod 4        sub-converter of window sample 0
   coeff   c[j] = setting word (p0 + j) mod 4
   slope_raw = x[4] - x[3]                                  11-bit signed
   d[j]  = 4 * x[j] - offset[j]                             14-bit signed
   g[j]  = (d[j] * gain[j]) >>> 14                          16-bit signed
   y[j]  = g[j] - ((skew[j] * slope_raw) >>> 8)             16-bit signed, quarter LSB
   L4    = 4 * V
   bracket = rising ? (y[3] < L4 and y[4] >= L4) : (y[3] >= L4 and y[4] < L4)
   T     = V * 4096
   lo = 0
   for step in 0..7:
       p = lo + (128 >> step)
       v = sum over j of h[p][j] * y[j]                    31-bit signed
       crossed = rising ? (v >= T) : (v < T)
       if not crossed: lo = p
   fraction = lo

No intermediate value overflows its stated width for any input, so no saturation is applied. The bisection runs whatever the bracket check says. Without a bracket the fraction is what the bisection gives, usually 0 or 255, and no_bracket is set.

Phase table
-----------

h[p][j] is tap *j* of phase *p*, a 12-bit signed value with 1024 as 1.0. Each pipe has two tables of 256 words of 48 bits, addressed by *p*. Table 0 holds taps 0 to 3 and table 1 taps 4 to 7, tap *j* in bits 12 (*j* mod 4) + 11 to 12 (*j* mod 4). The contents are loaded over APB. The shipped table (tests/cases/phase_table.hex, written by model/phase_table.py) is an 8-tap sinc at positions 3 + *p*/256 under a Hann window of half-width 4 centred on the same position. Each tap is rounded to the nearest integer with halves rounded up, and the residue that keeps the phase's sum at exactly 1024 is added to its largest tap (the lower-numbered one of a tie). The bisection never reads phase 0.

Record port
-----------

rec_valid and rec_data follow the usual valid and ready rule, and the port runs at full rate: while records wait in the FIFO and rec_ready is high, rec_valid stays high and a record passes on every clk_sys edge. A record passes on a rising edge of clk_sys at which rec_valid and rec_ready are both high, rec_data does not change while rec_valid is high and rec_ready low, and rec_valid does not fall until the record has passed. The record FIFO holds 16 records. A crossing is sent to a pipe only when the FIFO has room for its record, so no record is ever lost to a full FIFO. While rec_ready is low the FIFO fills, the dispatch queue fills behind it, and further qualifies are dropped and counted.

Records of one pipe leave in the order in which its crossings were qualified. Records of different pipes may leave in either order, so a checker matches records by content.

Throughput is one record every 4 clk_smp cycles with two pipes enabled and one every 8 with one pipe.

Registers
---------

The registers are in the clk_smp domain behind the register bridge. paddr[1:0] is ignored. An access to an address not in the table, and a write to a read-only register, ends with PSLVERR and changes nothing. Reads of those addresses return 0. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 0x5450_4920 plus the number of pipes. Bits [7:4] give the design revision, 2.
   * - 0x004
     - CTRL
     - RW
     - [0] run, [1] rise_en, [2] fall_en, [5:4] pipe_en (one bit a pipe; bits of absent pipes read 0). Reset 0.
   * - 0x008
     - LEVEL
     - RW
     - [9:0] trigger level. Reset 512. A write may wait (see `Level and hysteresis`_).
   * - 0x00C
     - HYST
     - RW
     - [9:0] hysteresis. Reset 8.
   * - 0x010
     - CAL_SEL
     - RW
     - [5:0] active calibration setting. A write may wait or fail (see `Calibration`_).
   * - 0x014
     - STATUS
     - RO
     - [0] cal_pending, [1] level_recent (the previous level is kept, for 512 clk_smp cycles after a LEVEL change, so a LEVEL write would wait), [2] cal_recent (the same for 512 cycles after a commit), [5:4] pipe_busy, [8] queue_empty (the queue and the qualify stages in front of it)
   * - 0x018
     - LEVEL_SLOT
     - RO
     - [15:0] slot number, modulo 2^16, from which the current level applies
   * - 0x01C
     - CAL_SLOT
     - RO
     - [15:0] slot number, modulo 2^16, from which the active setting applies
   * - 0x020
     - QDROP_FULL
     - RW
     - [15:0] qualifies dropped because the queue was full, stops at 0xFFFF. A write clears it.
   * - 0x024
     - QDROP_STALE
     - RW
     - [15:0] qualifies dropped as stale, stops at 0xFFFF. A write clears it.
   * - 0x028
     - REC_COUNT
     - RW
     - [15:0] records written into the FIFO, wraps. A write clears it.
   * - 0x02C
     - REC_DISCARDS
     - RO
     - [7:0] records discarded by the record port since rst_sys_n was last released, wraps
   * - 0x030
     - MEM_ADDR
     - RW
     - [7:0] word address, [10:8] target: 0 calibration, 1 pipe 0 table 0, 2 pipe 0 table 1, 3 pipe 1 table 0, 4 pipe 1 table 1. Reset 0.
   * - 0x034
     - MEM_WDATA_LO
     - RW
     - [31:0] bits 31:0 of the word to write. Reset 0.
   * - 0x038
     - MEM_WDATA_HI
     - RW
     - [31:0] bits 63:32 of the word to write (phase tables use [15:0]). Reset 0.
   * - 0x03C
     - MEM_CMD
     - WO
     - bit 0 of the write data: 1 writes the target word, 0 reads it into MEM_RDATA. Reads return 0 without an error.
   * - 0x040
     - MEM_RDATA_LO
     - RO
     - [31:0] bits 31:0 of the last word read. Reset 0.
   * - 0x044
     - MEM_RDATA_HI
     - RO
     - [31:0] bits 63:32 of the last word read (phase tables give [15:0], upper bits 0). Reset 0.

After each MEM_CMD write the word address advances by one (modulo 256, the target unchanged), so a table loads with one MEM_ADDR write and then pairs of data writes and a command. A MEM_CMD with target 5 to 7, with a table of an absent pipe, or with a table of a running pipe ends with PSLVERR, accesses nothing and leaves the address unchanged. A pipe is running while its pipe_en bit is 1 or it still holds a crossing (STATUS.pipe_busy). A calibration access waits with PREADY low while the loader reads the memory.

A write to QDROP_FULL, QDROP_STALE or REC_COUNT on the same clk_smp edge as an increment of that counter leaves the counter at 1, so that the increment on the clearing write's own edge is kept. A write on an edge without an increment leaves 0. The increment that counts here is the event itself (a qualify dropped for that reason, or a record written into the FIFO), also when QDROP_FULL or QDROP_STALE stands at 0xFFFF. Without a write the QDROP counters stop at 0xFFFF and REC_COUNT wraps. A write clears only the counter that it addresses, so an increment of another counter on the same edge counts as usual.

.. list-table::
   :header-rows: 1

   * - counter before the edge
     - write on the edge
     - increment on the edge
     - counter after the edge
   * - n
     - yes
     - no
     - 0
   * - n
     - yes
     - yes
     - 1
   * - 0xFFFF (QDROP_FULL, QDROP_STALE)
     - no
     - yes
     - 0xFFFF
   * - 0xFFFF (REC_COUNT)
     - no
     - yes
     - 0

Note that a read followed by a clearing write still loses the increments that land between the edge that captures the read and the edge of the write, about 20 clk_smp edges at the least, since the write crosses the register bridge afterwards. Only the increment on the write's own edge is kept. A driver that needs every count reads REC_COUNT without clearing it and takes differences modulo 2^16, and reads the QDROP counters the same way while they stay below 0xFFFF.

Register bridge
---------------

APB3 transfers follow the protocol: a setup cycle with psel high and penable low, then access cycles with penable high until pready is high. Every transfer takes at least two access cycles while the request crosses to clk_smp and the acknowledge comes back, and longer when the register makes it wait. pslverr is valid only in the cycle in which pready is high, and prdata only in that cycle of a read.

Resets
------

Each domain has its own active-low reset, and each is synchronized inside in both directions. Assertion and release both take effect on clk edges, so every clock must run while its reset is asserted, for at least 8 cycles.

- rst_smp_n low stops sample capture, candidates, qualify acceptance, history writes and FIFO writes within 2 clk_smp edges, and clears the domain's logic 2 edges later. The last candidate can be registered on the second edge that samples rst_smp_n low. Memory enables and the FIFO write pointer are frozen first, so the memories and the pointer keep their contents. After rst_smp_n is sampled high on edge 1, the logic leaves reset after edge 4 and slot 0 is captured on edge 5. A qualify captured in the first slots after a reset finds no written entry and is dropped as stale.
- rst_smp_n alone keeps the FIFO write pointer. The crossings in flight are lost, records already in the FIFO are still delivered, and the register counters other than REC_DISCARDS, CTRL, LEVEL, HYST, the memory window registers (MEM_ADDR, MEM_WDATA, MEM_RDATA) and the calibration banks return to their reset values. The trigger sequencer shares rst_smp_n and must discard its outstanding candidates with it.
- rst_sys_n low drops rec_valid right after the second clk_sys edge, and no record passes until it is released. The record in the output register is one of the 16 places and counts as discarded if it did not pass. The FIFO read pointer is not moved by the reset itself. After release the read side steps its pointer up to the write pointer that it sees on release, one record per clk_sys cycle with rec_valid low, discards those records and counts them in REC_DISCARDS. rec_valid can be high from the cycle after the last step.
- Both pointers clear only while both resets are asserted together. The two must then overlap for at least 16 clk_sys cycles so that each side sees the other in reset. Single resets of clk_smp and clk_sys must be at least 8 clk_sys cycles apart, from the release of one to the assertion of the other, or one pointer can clear alone. Each side reads the other domain's reset through that domain's four-stage chain and its own two-stage synchronizer, so for up to four cycles of the released domain's clock and two of its own, 57 ns with clk_sys released first, it still takes the other domain to be in reset. The pointers and their synchronizers have no reset of their own, so at power-up both resets must be asserted together in this way.
- presetn resets the APB half of the register bridge alone. A transfer on the bus is abandoned with the master. The held address, direction and write data are not reset, so a request that the clk_smp half is already executing completes with the values that software wrote, and a request that is still waiting (a LEVEL or CAL_SEL write, or a calibration MEM_CMD behind the loader) is cancelled when its request falls. A MEM_CMD whose memory access has started completes, and its address still advances. After presetn the bridge starts no request until the clk_smp half reports that it is idle.
- While the clk_smp half is in reset, every APB transfer ends with pready and pslverr high without waiting for the clk_smp half. One that starts in reset takes two access cycles. In functional mode presetn reaches the APB half through a four-stage synchronizer on pclk, so that half stays in reset, with pready low, until the fourth pclk edge that samples presetn high: a transfer whose setup cycle begins on the first such edge takes four access cycles, and one whose setup cycle begins on the second takes three. One already waiting ends in the access cycle after pclk sees the reset, which is three pclk edges after the clk_smp half enters reset. A transfer that rst_smp_n catches ends either with PSLVERR, which does not tell whether its access took place, or as executed, so a read without PSLVERR returns the register's value and a write to a read-only register still ends with PSLVERR. The flag that says so clears about four clk_smp edges and two pclk edges after rst_smp_n rises, so a transfer in the first pclk cycles after the release still ends with PSLVERR and changes nothing. After that reset a new request starts only when the clk_smp half is idle.
- The SRAMs are never reset. Calibration settings and phase tables survive every reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - calibration memory
     - loader read and MEM_CMD
     - the loader goes first and the MEM_CMD waits
   * - phase table
     - MEM_CMD and a running pipe
     - PSLVERR, nothing written or read
   * - history entry
     - write of slot *m* - 1 and read for a qualify captured on the same edge
     - the read happens one edge later and sees the written word
   * - trigger level
     - LEVEL write and crossings in flight
     - each crossing keeps the level of its word's slot
   * - calibration bank
     - commit and crossings queued or in flight
     - each crossing keeps the setting of its word's slot
   * - dispatch queue
     - qualifies on consecutive edges
     - each takes a place, and records of one pipe keep their order
   * - counters
     - register write and an increment on one edge
     - the counter reads 1, keeping the increment
   * - LEVEL, CAL_SEL
     - two writes within 512 clk_smp cycles
     - the second waits (CAL_SEL fails if the first has not committed)
   * - record port
     - rst_sys_n with a record offered
     - rec_valid falls within 2 clk_sys edges, and the record is counted as discarded if it did not pass
   * - register bridge
     - rst_smp_n with a transfer waiting
     - the transfer ends with PSLVERR

Scan
----

In test mode all three functional clocks are replaced by scan_clk, each domain's reset follows its pin directly, and the resets that cross between domains are held inactive. The SRAM enables are held off. The clock gates pass the clock while scan_en is high. Eight chains run from scan_in[*i*] to scan_out[*i*].
