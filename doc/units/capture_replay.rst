Capture and replay
==================

``capture_replay`` writes the four sample streams from the LVDS capture into
two 256-Mbit x32 SDR SDRAMs at full rate and plays them back to the core at a
quarter of the rate. Ports 0 and 1 go to SDRAM A and ports 2 and 3 to SDRAM
B. Capture only writes and replay only reads, and the two never run at the
same time.

The unit has four parts:

- ``capture_link``, the crossing from the word domain: two capture FIFOs
  (``cdc_async_fifo``, 512 entries each, lvds_word to sdram_clk) beside the
  LVDS pins, four registered hops across the die and a 16-entry FIFO beside
  the writer;
- ``capture_writer``, which packs sample pairs into 3-word groups and writes
  them in full-page bursts;
- ``replay_reader`` and two replay FIFOs (sdram_clk to core_clk), which read
  the groups back and unpack them, and ``replay_output`` in the core domain;
- two ``sdram_ctrl`` instances, one per SDRAM, which receive the same
  commands in the same clock and run in lockstep.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``word_clk``, ``word_rst_n``
     - in
     - 1
     -
     - lvds_word clock and its reset
   * - ``cap_valid``, ``cap_data``, ``cap_frame_err``
     - in
     - 1, 96, 1
     - word
     - one sample per port, port ``p`` at ``[24p+23:24p]``, with the frame error of that sample
   * - ``lvds_trained``
     - in
     - 1
     - word
     - lanes aligned, low from any stop of the stream until the lanes align again
   * - ``sdram_clk``, ``sdram_rst_n``
     - in
     - 1
     -
     - 128 MHz controller clock and its reset
   * - ``sdram_pin_clk``
     - in
     - 1
     -
     - 128 MHz at 135 degrees, drives only the two SDRAM clock pins
   * - ``lvds_lost``
     - in
     - 1
     - any
     - high while the word domain is held in reset for a lost LVDS clock, synchronized inside
   * - ``reg_req``, ``reg_we``, ``reg_addr[23:2]``, ``reg_wdata``
     - in
     -
     - sdram
     - register bus from the far side of ``reg_cdc``, block 0x020000
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     -
     - sdram
     - answer one clock after the request
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and its reset
   * - ``sample_phase``
     - in
     - 1
     - core
     - the core's one-in-four phase
   * - ``sample_valid``, ``sample_data``
     - out
     - 4, 96
     - core
     - presented on the clock after ``sample_phase`` and held until the next one
   * - ``sdram_a_*``, ``sdram_b_*``
     - out, inout
     - 56 pins each
     - sdram
     - ``clk``, ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba[1:0]``, ``a[11:0]``, ``dqm[3:0]``, ``dq[31:0]``

Registers
---------

Offsets are from 0x020000. RC registers clear when read. A write to an
undefined offset or to an RO or RC register is refused with ``reg_err``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CAP_CTRL``
     - RW
     - 0
     - ``[0]`` start (write 1), ``[1]`` stop (write 1), ``[2]`` auto-restart after end cause 3 or 6. Reads ``[2]`` only.
   * - 0x04
     - ``CAP_STATUS``
     - RO
     - 0
     - ``[1:0]`` state: 0 idle, 1 waiting for the LVDS clock, 2 capturing, 3 finishing. ``[6:4]`` end cause: 0 none, 1 host stop, 2 memory full, 3 LVDS clock lost or a burst left without samples, 4 frame error, 5 FIFO overflow, 6 word stream restarted.
   * - 0x08
     - ``CAP_LENGTH``
     - RO
     - 0
     - samples per port held in the SDRAMs, always even
   * - 0x0C
     - ``OVERFLOW_COUNT``
     - RC
     - 0
     - samples refused by the capture FIFOs before the entry that ended a capture for overflow, up to 4,095 per capture
   * - 0x10
     - ``REPLAY_CTRL``
     - RW
     - 0
     - ``[0]`` start (write 1), ``[1]`` stop (write 1). Reads 0.
   * - 0x14
     - ``REPLAY_START``
     - RW
     - 0
     - first sample per port
   * - 0x18
     - ``REPLAY_LENGTH``
     - RW
     - 0
     - samples per port. Zero, or a length past the end of the capture, replays to the end.
   * - 0x1C
     - ``REPLAY_STATUS``
     - RO
     - 0
     - ``[0]`` running, ``[1]`` done, ``[2]`` stopped by the host or by a core reset
   * - 0x20
     - ``UNDERRUN_COUNT``
     - RC
     - 0
     - sample phases of a running replay that found no sample
   * - 0x24
     - ``REFRESH_COUNT_A``
     - RO
     - 0
     - refresh commands sent to SDRAM A since the sdram reset, the eight of initialisation included
   * - 0x28
     - ``REFRESH_COUNT_B``
     - RO
     - 0
     - the same for SDRAM B
   * - 0x2C
     - ``SDRAM_STATUS``
     - RO
     - 0
     - ``[0]`` SDRAM A initialised, ``[1]`` SDRAM B initialised, ``[2]`` sticky lockstep error, ``[3]`` sticky near FIFO overflow

Crossing
--------

The LVDS pins are on the left edge of the die (bank 6) and the SDRAMs on the
right, 126 columns apart. ``capture_link`` keeps the whole crossing from the
word clock at the left edge, with the capture FIFOs in EBR beside the word
domain, and crosses the die on ``sdram_clk`` in registered hops:

- The far end pops a pair of entries from the capture FIFOs whenever both
  hold one and it has a credit. Nothing flows back to it in the same clock.
- The pair, 110 bits, goes right through 4 registers into a 16-entry
  LUT-memory FIFO beside the writer (the near FIFO), which has two
  registered output slots and a first-word-fall-through head. A slot is
  filled whenever one is free, and a pop only moves the head, so the
  writer's pop reaches no slot enable and no count except through one LUT.
  The slots still give one entry per clock.
- Every entry the writer pops from the near FIFO returns a credit to the far
  end through 4 registers. The far end starts with 16 credits, so the near
  FIFO never overflows.
- The level of the capture FIFOs (the lower of the two) travels right beside
  the entries. The writer sees the sum of that level and the near FIFO's
  count less the entry written in the clock before, which counts every entry
  held between the capture FIFOs and the writer exactly once.

The writer sees the same interface as before (data, empty, level and pop),
with both halves from one FIFO.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Span to cross
     - about 120 columns
     - capture FIFOs beside bank 6, writer beside banks 2 and 3
   * - Hops each way (``STAGES``)
     - 4
     - 120 / 4 = 30 columns per hop, inside the 30 to 40 columns that one route covers comfortably in 7.8 ns
   * - Credit round trip
     - 11 clocks
     - 4 hops right, fetch into an output slot, pop, 4 hops back, credit count
   * - Near FIFO depth
     - 16 entries
     - above the round trip, so the far end can pop one pair per clock, and one LUT memory deep
   * - Entries held for the writer
     - 530
     - 514 in the capture FIFOs, and 16 between them and the writer, because the hops and the near FIFO share the 16 credits

The credits, the entries in the hops and the near FIFO and the credits on
their way back always add up to 16. The near FIFO therefore never holds
more than 16 entries, and a push that finds it holding 16 with no pop in the
same clock sets the sticky ``near_overflow`` flag (``SDRAM_STATUS`` bit 3).
The flag can only rise when the loop has gained a credit, so a broken loop
never passes unseen. A lost credit shows as a lower rate, and with no
credit left every later capture ends with cause 3.

The level the writer sees never exceeds the entries held by more than the
one it may pop while the level is registered (checked in every clock of
``tb_capture_replay``). A word-domain reset empties the capture FIFOs under
the levels already in the hops. The stale level reaches the writer's level
register through the 4 hops and ``fifo_level`` (5 clocks), and the writer's
3-stage burst decision can act on it for 3 clocks more, so a burst can be
issued on a level that is too high for up to 8 clocks after the reset
reaches the read side of the capture FIFOs. Such a burst runs dry and ends
the capture with cause 3, as a burst in flight during that reset always
could.

The capture FIFOs take the word reset on ``sdram_clk`` through the two-flop
reset synchronizer of ``cdc_async_fifo`` (``doc/units/cdc.rst``), so
``far_pop`` falls just after an ``sdram_clk`` edge. ``credits`` and
``hop_valid``, which the word reset does not clear, always see one value of
it at their next edge. The two FIFOs may enter reset one clock apart, and
``far_pop`` needs both, so the entries stay paired.

Capture
-------

Both capture FIFOs take a sample in the same clock, and only when both have
room, so their entries stay paired. Entry A is ``{restarted, refused[11:0],
frame_err, port 1, port 0}`` and entry B is ``{port 3, port 2}``. ``refused``
counts samples that arrived while the FIFOs were full, and ``restarted`` marks
the first entry after any stop of the stream: a word-domain reset, or
``lvds_trained`` low (a retrain or a loss of alignment).

In the SDRAM, two entries (times ``t`` and ``t + 1``) make one group of three
words. For SDRAM A the 96 bits are ``{p1[t+1], p0[t+1], p1[t], p0[t]}``, word 0
holds bits 31 to 0, and SDRAM B holds ports 3 and 2 in the same way. Group
``g`` occupies words ``3g`` to ``3g + 2``. A word address is ``{row[11:0],
bank[1:0], column[8:0]}``, so consecutive 512-word pages rotate through the
four banks.

While idle the writer drains the FIFOs and discards the entries. A start makes
it keep them. The writer issues a full-page write burst when the FIFOs hold
the words of that burst and of every burst still owed (``1.5 x level >= owed
+ 512 + 8``), so a burst never runs out of data. The next page is always in
the next bank, and the controller precharges and activates it during the
current burst and continues with a new WRITE in the clock after the last word.
A capture ends at its last complete group:

- host stop: bursts already issued finish, and the FIFO contents are dropped;
- memory full: after the last page, word 2^23 - 1;
- lost LVDS clock (``lvds_lost``), cause 3;
- an entry marked ``restarted``, which is not written, cause 6;
- an entry with ``frame_err``, which is not written;
- an entry with ``refused`` above zero, which is not written.

A burst that loses its data source to a word-domain reset is completed with
filler words, which ``CAP_LENGTH`` does not count, and the capture ends with
cause 3. With auto-restart set, a capture ended by a lost clock waits in
state 1 and starts again from word 0 when ``lvds_lost`` falls, and one ended
with cause 6 starts again at once.

Replay
------

A replay start computes the first group ``REPLAY_START / 2`` and the last
group, reads ``3 x`` (groups) words from word ``3 x`` (first group) in reads of
at most 256 words that never cross a page, and drops the first entry when the
start is odd. The last entry carries a mark, and the first one too.
``replay_output`` pops one entry from each replay FIFO on ``sample_phase``
when both have one, and presents ``sample_valid = 4'hF`` with the four samples
on the next clock. Without an entry it presents ``sample_valid = 0``, and
between the first and the last entry of a running replay that counts as an
underrun.

The reader issues a read only when ``level + words in flight + read length +
6 <= 512``. Words bound entries from above, so the replay FIFOs never fill and
replay never runs ahead of the core. The margin covers the levels, which lag
by two clocks, and the entry in the register that every entry passes before
the replay FIFOs, which keeps the full flags and the FIFOs' write enables
out of one path to the block RAMs. A stalled core (no ``sample_phase``) only
pauses the reads.

Rates and depths
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Capture rate per SDRAM
     - 76.8 Mword/s
     - 2 ports x 51.2 Msps x 24 bits / 32
   * - Share of the SDRAM clock
     - 60.0%
     - 76.8 / 128
   * - Capture FIFO fill per sdram clock
     - 0.4 entry
     - 51.2 M entries/s / 128 MHz
   * - Burst start level
     - 347 entries
     - (512 + 8) / 1.5 with nothing owed
   * - Room at a burst start
     - 183 entries, 3.57 us
     - 530 - 347, at 0.4 entry per clock
   * - Longest stall of the write stream
     - 18 clocks
     - refresh (BST, tWR, precharge-all, tRP, REF, tRFC, ACT, tRCD)
   * - Samples per port at full depth
     - 5,592,404
     - 2 x floor(2^23 / 3) groups, the last 2 words of each SDRAM unused
   * - Capture time at full depth
     - 109.2 ms
     - 5,592,404 / 51.2 Msps
   * - Replay time at full depth
     - 436.9 ms
     - 5,592,404 / 12.8 Msps
   * - Replay read rate per SDRAM
     - 19.2 Mword/s
     - 12.8 M entries/s x 1.5

The write stream loses 18 clocks per refresh interval of 1,950 clocks and a
few clocks when a burst cannot chain. ``make rate-sdram`` measured 99.08% of
the clocks carrying data on a full-depth sweep, while capture needs 60.0%.

SDRAM controller
----------------

``sdram_ctrl`` drives one SDRAM at 128 MHz with CAS latency 3 and a full-page
sequential burst. It takes one command at a time (``cmd_write``, word address,
length 1 to 512 within one page) into a one-entry slot, and works on the next
command's bank while the current burst runs. Write data is pulled with
``wr_pull`` in the clock it is needed, and read data returns with ``rd_valid``.
Bursts end with BURST TERMINATE, or with the next READ or WRITE when the next
command continues in the same direction and its row is open.

We assume a 143 MHz (-7) 8M x 32 part. None of these figures is from a
specific data sheet, and each must be checked against the part that is fitted.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed value
     - Clocks at 128 MHz
   * - tRCD, tRP
     - 20 ns
     - 3
   * - tRAS
     - 42 ns (max 100 us)
     - 6
   * - tRC, tRFC
     - 63 ns
     - 9
   * - tRRD
     - 14 ns
     - 2
   * - tWR, tMRD
     - 2 clocks
     - 2
   * - Refresh
     - 4,096 per 64 ms (15.625 us)
     - every 1,950 clocks, 4,201 per 64 ms
   * - Power-up wait
     - 100 us
     - 200 us (25,600 clocks) used

Initialisation after configuration waits 200 us with CKE high and NOPs, then
sends PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE (full page, sequential,
CAS latency 3). The controller runs its own refresh timer in every state,
capture, replay, idle and a lost LVDS clock alike. A refresh waits for the
current burst, at most 512 clocks, so it is never more than one interval late.

Command pipeline
~~~~~~~~~~~~~~~~

A command passes three registered stages before it reaches the fabric stage
of the pin registers:

- bank flags: each bank's conditions (row open and matching the next command,
  tRCD, tRP, tRAS, tRC and tWR counters expired, bank not in the running
  burst) are formed from the timers, and the next command's bank is selected
  from them one-hot (``next_select``) and registered;
- choice: one command (READ or WRITE, PRECHARGE, PRECHARGE ALL, AUTO REFRESH
  or ACTIVE) is chosen from the flags and the registered refresh request, and
  held in the issue registers;
- issue: the held command is written into ``command_q``, ``ba_q`` and
  ``a_q``, and the bank state, burst counter and timers are updated.

The flags show the state of the clock before, so no choice is made in the
clock after an issue (``settled`` low). Chosen commands are therefore at least
three clocks apart. The row compare of each bank against the next command has
a register of its own, so a new client command waits two clocks. An ACTIVE
always opens the row of the next command and sets its match at once.

The end of a burst is fixed by its counter. BURST TERMINATE goes out in the
clock after the last data word, unless a READ or WRITE chosen in the last data
clock continues the burst. Nothing else is chosen in the last data clock, so
no command can meet the end slot.

The client command fields, the open rows, the burst counter and the data
registers have no reset, which keeps the domain reset net small. Each is
written before any valid flag or command uses it.

A timer loaded with L at an issue lets the next command that waits on it issue
L + 3 clocks later. Each timer is therefore loaded with its figure less three,
and figures of three clocks or less are met by the pipeline alone.

.. list-table::
   :header-rows: 1

   * - Wait
     - Clocks
     - Load
     - Spacing given
   * - tRCD, tRP
     - 3
     - 0
     - 3
   * - tRAS
     - 6
     - 3
     - 7 (ACTIVE, READ or WRITE, one word, BURST TERMINATE, PRECHARGE)
   * - tRC
     - 9
     - 6
     - 10 (through tRAS and tRP)
   * - tRFC
     - 9
     - 6
     - 9
   * - tRRD
     - 2
     - 0
     - 3
   * - tWR, last write word to PRECHARGE
     - 2
     - 0
     - 4
   * - BURST TERMINATE of a read to the next WRITE
     - 6
     - 3
     - 6

Latencies are counted from the clock in which a client command is taken
(``cmd_valid`` and ``cmd_ready`` high) to the clock whose edge writes the
command into ``command_q``. The pin follows one clock later.

.. list-table::
   :header-rows: 1

   * - Case
     - Clocks
   * - Row open and matching: READ or WRITE
     - 4
   * - Bank closed: ACTIVE, then READ or WRITE
     - 4, 7
   * - Other row open: PRECHARGE, ACTIVE, then READ or WRITE
     - 4, 7, 10
   * - ``wr_pull`` and the first word into ``dq_q``
     - in the clock that writes the WRITE
   * - ``rd_valid`` after the READ is written into ``command_q``
     - READ_DELAY + 1 = 6
   * - ``cmd_ready`` after the READ or WRITE of the command in the slot
     - 1

A burst continues into the next one without a gap when the next command is
taken at least three clocks before the last data word and its row is open, or
nine clocks before when its bank needs PRECHARGE and ACTIVE first. Capture
bursts are 512 words long, so every capture burst chains unless a refresh is
due.

Write efficiency
~~~~~~~~~~~~~~~~

Two 32-bit SDRAMs at 128 MHz carry 8,192 Mb/s. Capture needs 4,915.2 Mb/s,
which is 60.0% of the data bus, and the requirements plan for 70% (5,734
Mb/s). Capture writes full pages in address order, so each burst goes to the
next bank and chains onto the one before. The stream stops only for refresh:
BURST TERMINATE, PRECHARGE ALL three clocks later, AUTO REFRESH three clocks
after that, ACTIVE after tRFC and the first WRITE after tRCD. That is 18
clocks without data in every refresh interval of 1,950 clocks, or 99.1%.

``make rate-sdram`` measures it on one controller and the part model. The
testbench writes all 16,384 pages (2^23 words, every row of every bank) with
no idle clock at the client, counts the clocks with a write word on the bus
from the first word to the last, refresh included, and fails below 60.0%.
The plusargs ``rate_pages`` and ``rate_gap`` shorten the sweep and add idle
clocks after each burst.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make rate-sdram``, working tree on top of ``be5b245``
     - 4 passed, 0 failed: 8,388,608 busy clocks of 8,466,746, 99.08%, 4,349 refreshes, no model error, 59 s
   * - ``make rate-sdram SDRAM_RATE_ARGS="rate_gap=900 rate_pages=2000"``
     - 3 passed, 1 failed as intended: 1,024,000 busy clocks of 1,803,610, 56.78%

Every command, address, mask and data pin is driven by an output register in
its I/O cell (``OFS1P3BX``, ``OFS1P3DX``) and every data input is taken by an
input register there (``IFS1P3DX``). The data output enable is a register in
the I/O cell too. The pin registers have no reset, because an asynchronous
reset would move the pins between clock edges and could form a command in the
part's setup window. The out-of-context run places all 110 pin registers and
both clock ``ODDRX1F`` in IOLOGIC (112 IOLOGIC sites).

Interface timing budget
-----------------------

The SDRAM clock pin is driven by ``ODDRX1F`` from ``sdram_pin_clk``, so it
leaves the device through the same kind of I/O cell and delay as the command
pins. The budget is written relative to the ``sdram_clk`` edge at the I/O
registers, with T = 7.8125 ns and the pin clock phase φ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - I/O register clock to pad, LVCMOS33 fast slew
     - 3.0 to 4.5 ns
     - assumed
   * - Skew between the clock pin and a command or data pin at the part
     - 0.6 ns
     - assumed (output delay mismatch and trace length)
   * - Board flight time, each way
     - 0.4 ns
     - assumed (about 6 cm)
   * - Part input setup and hold, tIS and tIH
     - 1.5 ns and 0.8 ns
     - assumed
   * - Part access time and output hold at CL 3, tAC and tOH
     - 5.4 ns and 2.5 ns
     - assumed
   * - FPGA input register setup and hold
     - 1.0 ns and 0.5 ns
     - assumed

Commands and write data reach the part with the skew s around its clock edge:

- setup margin = φ - s - tIS = 2.93 - 0.6 - 1.5 = 0.83 ns;
- hold margin = T - φ - s - tIH = 7.81 - 2.93 - 0.6 - 0.8 = 3.48 ns.

For a READ launched from the pins at edge k, word i is driven after the part's
edge k + 3 + i - 1 and held until tOH after edge k + 3 + i. At the FPGA input,
relative to edge k + 3 + i, the word is valid from φ + 4.5 + 0.4 + 5.4 + 0.4
- T = 5.82 ns to φ + 3.0 + 0.4 + 2.5 + 0.4 = 9.23 ns. The input register
takes it at edge k + 4 + i, 7.81 ns:

- read setup margin = 7.81 - 5.82 - 1.0 = 0.99 ns;
- read hold margin = 9.23 - 7.81 - 0.5 = 0.92 ns.

We chose φ = 135 degrees (2.93 ns), which balances the command setup margin
against the two read margins. The controller's ``READ_DELAY`` is 5 clocks from
the READ in its command register to the input register edge: one to the pin
register, CAS latency 3 and one more. The PLL sets 135 degrees in steps of
1/8 of the 512 MHz VCO period (0.24 ns), so the phase can be moved by the
measured board delay.

The testbenches model the budget with the pin clock at 2.93 ns and 4.55 ns
of clock-to-out and flight added to the part's outputs. The part model drives
an unrelated pattern between tOH and tAC, so a capture at the wrong edge
reads wrong data.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``sdram_rst_n``
     - Capture and replay stop and every register returns to its reset value, so the old capture is no longer replayable. Both crossings' FIFOs empty at both ends. The controllers end any burst (BST), wait 16 clocks for tRAS and tWR, and repeat precharge, refresh and mode load without the power-up wait. Refresh pauses for the reset, so the SDRAM contents survive a reset shorter than about 100 us. Register accesses return ``reg_err`` through ``reg_cdc`` until the crossing is ready.
   * - ``word_rst_n``
     - The capture FIFOs empty, the write side at once and the read side two or three ``sdram_clk`` clocks later, while the hops and the near FIFO keep their entries and the credit count. A running capture ends with cause 6 at the entry marked ``restarted``, or with cause 3 at a burst that runs dry, whichever comes first. Replay is not affected.
   * - ``core_rst_n``
     - The replay FIFOs empty, the read side at once and the write side two or three ``sdram_clk`` clocks later, and the reader sees them full from then on for the reset, which stops a running replay (``REPLAY_STATUS`` 0xC, bits 2 and 3). The core receives no sample after the reset. Capture is not affected.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Capture start while capturing, finishing or replaying, or before both SDRAMs are initialised
     - refused with ``reg_err``, nothing changes
   * - Replay start while a capture is not idle (waiting included), while replaying, or with ``REPLAY_START`` not below ``CAP_LENGTH``
     - refused with ``reg_err``
   * - Start and stop in one write
     - refused with ``reg_err``
   * - Stop while idle
     - accepted, no effect. A capture stop in state 1 cancels the auto-restart.
   * - Host start while waiting for the LVDS clock
     - starts a new capture at once
   * - ``REPLAY_START`` or ``REPLAY_LENGTH`` written during a replay
     - accepted, used by the next start
   * - RC read in the clock of an increment
     - the read returns the old value and the increment is kept
   * - Refresh due during a burst
     - the burst finishes first, and no new burst starts until the refresh is sent
   * - Writer and reader on the controllers
     - never both active, the registers refuse the second start

Verification
------------

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``tb_sdram_ctrl``
     - one controller and the part model: consecutive full pages, reads split in pages, random mixed bursts, four sdram resets in mid-traffic, 40,000 idle clocks, read-back of everything written, refresh rate, no model violation
   * - ``tb_capture_replay``
     - a counting pattern ``{port, n}`` through capture and replay: host stop, replays of the whole capture, an odd start and length, one sample, a length past the end, core stalls, controller stalls with the underrun count, a lost LVDS clock, auto-restart, a frame error, a FIFO overflow, sdram resets in capture and in replay with an access in the first clock after, a word reset in capture (cause 6, or cause 3 when a burst runs dry), a word reset held for 1 to 3 us just after a burst, which must end the capture with a dry pull and cause 3, a stop of the stream without a reset as on a retrain (cause 6, and with auto-restart a new capture that starts after the gap), the level seen by the writer against the entries held in the crossing in every clock, 16 credits in the link and no near FIFO overflow in every clock and in ``SDRAM_STATUS`` at the end, capture and replay FIFO flags that change only at an edge of the clock that reads them (outside that clock's own reset), a core reset in replay with an access in the first clock after, refusals, refresh in every state, all eight reset groups entering reset with ``sdram_arst_n`` and leaving it in the same clock two clocks after ``sdram_rst_n``, every replay read against the words left and the room in both replay FIFOs (entries taken from the FIFO pointers and words owed counted by the testbench), no refused push in a replay that no core reset met, and no burst or entry after a dry pull, which ends the capture with cause 3 unless a cause was set before
   * - ``make fulldepth``
     - a full-depth capture of the counting pattern (2^23 words per SDRAM, cause 2, 5,592,404 samples per port), replayed with every sample checked

The part model checks tRCD, tRP, tRAS (min and max), tRC, tRFC, tRRD, tWR,
tMRD, the clock period, input setup and hold, the initialisation order, the
mode word, CKE, and the refresh rate (no more than eight refreshes owed at
one per 15.625 us). It also checks that no row with data goes 64 ms without a
refresh or an activate. It stores only the pages that were written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - CDC testbenches, 12 seeds each
     - ``make test-cdc``
     - 240 passed, 0 failed, ``b5c459c``
   * - Controller and capture/replay testbenches, 3 seeds each
     - ``make test-capture``
     - 51 passed, 0 failed, 14.1 ms simulated per seed, with a dry pull ending a capture on every seed
   * - Full-depth capture and replay
     - ``make fulldepth``
     - 9 passed, 0 failed, 3 not run (the refresh, sdram reset and retrain checks of other scenarios), ``b5c459c``: cause 2 after 5,592,404 samples per port, all 5,592,404 replayed in order, no dry pull, 546 ms simulated in 1,437 s and 97 MB, 35,861 refreshes per SDRAM, no model error
   * - Out-of-context place and route, seed 1
     - ``make ooc-sdram``
     - sdram_clk 141.4 MHz (target 171), word_clk 195.9 MHz (137), core_clk 176.6 MHz (68), 112 IOLOGIC, 8 EBR, 3,643 LUTs

Each check was shown to fail on a broken copy of the RTL: a read capture one
clock early, tRCD of one clock, tRFC of five clocks, a refresh interval of
2,600 clocks and a replay that ignores an odd start. Lowering tRCD, tWR or the
refresh interval by one step was not caught, because the controller waits one
clock after every command and so keeps a clock of margin on each timer. The
mark on the first entry after a word reset is backed up by the refused count
of that entry, and removing the mark alone was not caught either. The level
check caught a near FIFO count that kept the entry written in the clock
before (a level two above the entries held). A far end that starts with 17
credits failed the credit check from the first clock out of reset, and
``SDRAM_STATUS`` read 0x0000000B at the end, with the overflow bit set.
FIFOs that reset both sides from the AND of both resets failed the edge
check on seed 1, at word resets, at an sdram reset and at the core reset. A
writer that leaves the end cause unset at a dry pull failed the dry-pull
check on seed 2 (``cause 0 after a dry pull``), where no dry pull had ended a
capture before the held word reset was added.

Known issues
------------

- The out-of-context run does not meet 171 MHz on ``sdram_clk``. The seeds
  gave 141 to 153 MHz, and the worst paths are 75 to 80% routing between the
  logic of controller B and its pins, which span rows 47 to 92 of bank 3. The
  design meets its 128 MHz clock in every run. A placement region for each
  controller beside its bank is the next step.
- The out-of-context run uses 3,550 to 3,650 LUTs (about 45 of them in the
  wrapper) against a budget of 3,400. The two controllers take about 1,150.
- Every SDRAM and board figure in the budget is assumed and must be replaced
  by the fitted part's data sheet and the board's trace lengths. The
  testbenches check the budget only at its nominal delays.
- On every seed of ``make test-capture`` a word reset held for 1 to 3 us
  just after a burst ends the capture with a dry pull. The clock right after
  such a dry pull, in which the writer must not issue a burst, is still never
  reached with a burst ready, so a writer whose burst test leaves out
  ``dry_pulled`` passes. We found no port sequence that reaches it. A dry
  pull in capture needs the word reset held until the hops, the near FIFO and
  the write queue have drained, which takes 20 clocks or more, while the
  stale level reaches the burst test for 8 clocks only. A sweep of 900 random
  word resets, run once outside the committed testbench, gave 599 dry pulls
  that ended a capture and none with a burst ready. With the burst test
  forced true in that clock, the check failed on the faulty writer on all
  three seeds and passed on the writer as written.
- The part model has no unknown values, so it cannot show contention when the
  FPGA and the part drive the data bus together. It supports full-page bursts
  only, and the read mask latency is modelled but not exercised.
