Host bridge, register bank, results FIFO and trace buffer
=========================================================

The host reaches the prototype through a USB FIFO chip in synchronous 245
mode (FT232H or one channel of an FT2232H). The chip drives a 60 MHz clock,
and everything on its side of the bridge runs on ``usb_clk``. Command bytes
cross into the core domain through an asynchronous FIFO, where a parser checks
each frame and runs it as a register access on the 32-bit register bus.
Responses come back through a second FIFO, one entry per response, and a
serializer on ``usb_clk`` turns them into bytes. Bulk reads of the results
FIFO and of the trace buffer are streamed by that serializer straight from
their dual-clock memories, so the bulk data never passes through the core
domain.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``host_bridge``
     - ``usb_clk``, ``core_clk``
     - ``host_usb_io``, ``host_tx``, ``host_cmd``, command and response FIFOs
   * - ``host_usb_io``
     - ``usb_clk``
     - pin registers, read and write sequencing, four-byte transmit staging
   * - ``host_tx``
     - ``usb_clk``
     - response serializer, results and trace streams
   * - ``host_cmd``
     - ``core_clk``
     - frame parser, register master, trace window check
   * - ``regbank``
     - ``core_clk``
     - system registers, address decoder, ``reg_cdc`` to the word and SDRAM domains
   * - ``results_fifo``
     - ``core_clk`` to ``usb_clk``
     - 512-record ``cdc_async_fifo`` in EBR, drop counter
   * - ``trace_buffer``
     - ``core_clk``, read on ``usb_clk``
     - lane select, trigger, 4,096-bin store

Command protocol
----------------

The frame formats, the CRC, the status codes and the order rules are given in
``doc/interface.rst`` (Host protocol). Here we note how the bridge implements
them.

- The CRC-16/CCITT-FALSE is computed in one module, ``host_crc``, a byte-wide
  combinational step. The parser on ``core_clk`` and the serializer on
  ``usb_clk`` each own one instance.
- The parser seeds its CRC with the header and steps it with every later byte
  of the frame, the two CRC bytes included, and executes the frame only if the
  result is zero after the last byte. The frame length comes from the opcode,
  so the CRC never decides where a frame ends.
- The serializer steps its CRC with every byte that the transmit staging
  takes, and after the header, and after the data part of a bulk response,
  sends the CRC high byte first and restarts it at 0xFFFF. The response FIFO
  entries therefore carry no CRC, and a response is still lost only as a whole
  entry.
- A results stream cut by a core reset is finished with zero records, and its
  data CRC covers those zeros, so the stream passes its check and the host
  recognizes the type-0 records.

Resynchronization
~~~~~~~~~~~~~~~~~

After a frame error the parser drops every byte up to the next 0xA5, and only
the first stray byte of a run is answered. A frame that was cut short ends
with status 0x13 once the link has been idle for the gap time-out. A frame
that absorbed bytes of its successor after a cut is rejected by its CRC
except with a probability of about 1 in 65,536. The host's procedure is in
``doc/interface.rst`` (Resynchronization).

Pin interface
-------------

All pins are driven from registers and sampled into registers with no logic
in between, so each can be placed in its I/O cell. The data bus is half-duplex
and the bridge alternates between reading and writing.

- Reading. ``OE#`` is asserted one clock before ``RD#``, as the chip requires.
  A byte is taken at each edge where ``RD#`` was low and ``RXF#`` was low, both
  as sampled at that edge. ``RD#`` stays low only while the command FIFO holds
  12 entries or fewer, because three bytes can be in flight between the
  decision and the FIFO write (16 entries in all).
- Writing. The outcome of a byte, taken or refused by ``TXE#``, is known one
  clock after the next byte is already on the pins. The four-byte staging
  keeps every byte until it is known to be taken. A refused byte is sent again
  together with its successor.
- Turnaround. The bridge releases the bus one clock before ``OE#`` falls and
  waits one clock after ``OE#`` rises before driving it.
- Arbitration. Each direction keeps the bus for at most 64 clocks while the
  other one has work, and otherwise for as long as it has bytes.
- ``SIWU#`` is strobed for one clock when the transmit side has gone idle
  after writing, so a short response is sent to the host at once instead of
  waiting for the chip's latency timer.

The resend scheme assumes that ``TXE#``, once high, stays high for at least
two clocks (assumed figure). The chip raises ``TXE#`` when its buffer is full
and lowers it only after a USB packet has left, which takes far longer. If a
single-clock ``TXE#`` pulse ever occurred, one byte could be written out of
order. The chip model enforces the two-clock minimum.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - command FIFO
     - 16 × 8 bits, LUT RAM
     - three bytes in flight at 60 MHz plus room for a full frame
   * - response FIFO
     - 16 × 62 bits, LUT RAM
     - one entry per response, so a core reset drops whole responses only
   * - transmit staging
     - 4 bytes
     - two bytes unconfirmed, two filling
   * - results FIFO
     - 512 records in 4 EBR (512 × 36 each), plus one in the output register
     - 128 bits per record
   * - trace store
     - 4,096 × 36 bits in 8 EBR
     - two symbols of ``i`` and ``q``, the tag rebuilt on readout

Storing the whole 66-bit trace word would take 270,336 bits, which is 15 EBR
at least. The trace buffer therefore keeps only ``i`` and ``q`` and rebuilds
frame, symbol and bin from the first bin's tag and the bin's position. That
needs the stored bins to be consecutive, so the capture stops at the first bin
that breaks the sequence. The four units together use about 2,655 LUTs and
12 EBR in the out-of-context run below (2,716 with its wrapper), against the
specification's estimate of 2,400 LUTs. The CRC
and the phase registers added about 290 LUTs to the 2,341 of ``867b8cd``.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``usb_clk``
     - ``core_clk``
     - command bytes
     - ``cdc_async_fifo``, 16 × 8
   * - ``core_clk``
     - ``usb_clk``
     - response entries, including the trace window and first tag
     - ``cdc_async_fifo``, 16 × 62
   * - ``core_clk``
     - ``usb_clk``
     - result records
     - ``cdc_async_fifo``, 512 × 128 in EBR
   * - ``core_clk``
     - ``usb_clk``
     - trace bins
     - dual-clock EBR. No bin is written while a capture is done, and the read is queued only after the done state has been seen on the core side.
   * - ``usb_clk``
     - ``core_clk``
     - stream finished (toggle), transmit side idle, USB reset
     - ``cdc_sync``
   * - ``core_clk``
     - ``usb_clk``
     - core reset
     - ``cdc_sync``
   * - any
     - ``core_clk``
     - ``SYS_STATUS`` inputs, word and SDRAM resets
     - ``cdc_sync``
   * - ``core_clk``
     - ``word_clk``, ``sdram_clk``
     - register requests and answers
     - ``reg_cdc`` with a 256-clock time-out

Ports
-----

``host_bridge``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``usb_clk``, ``usb_rst_n``
     - in
     - 1
     -
     - clock from the chip, USB domain reset
   * - ``usb_data_in``, ``usb_data_out``, ``usb_data_oe``
     - in, out, out
     - 8, 8, 1
     - usb
     - data bus through a bidirectional buffer at the top level (drive while ``usb_data_oe``)
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1
     - usb
     - chip status
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1
     - usb
     - chip strobes
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``host_req``, ``host_we``, ``host_addr[23:2]``, ``host_wdata``
     - out
     -
     - core
     - register request to ``regbank``, held until ``host_ack``
   * - ``host_ack``, ``host_status[2:0]``, ``host_rdata``
     - in
     -
     - core
     - answer from ``regbank``, status 0 to 4 as in the status table
   * - ``host_quiet``
     - out
     - 1
     - core
     - no response pending on the core side and the transmit side idle
   * - ``trace_done``, ``trace_length[12:0]``, ``trace_first[18:0]``
     - in
     -
     - core
     - capture state from ``trace_buffer``
   * - ``results_rinc``, ``results_rdata[127:0]``, ``results_rempty``, ``results_rlevel[9:0]``
     - out, in, in, in
     -
     - usb
     - read side of ``results_fifo``
   * - ``trace_rd_en``, ``trace_rd_addr[11:0]``, ``trace_rd_data[35:0]``
     - out, out, in
     -
     - usb
     - read port of the trace store, data one clock after ``trace_rd_en``

``regbank`` takes ``host_*`` and ``host_quiet`` from the bridge. It drives a
shared ``reg_we``, ``reg_addr`` and ``reg_wdata`` with one request line per
core-domain target (``core_reg_*``, ``clm_reg_*``, ``trace_reg_*``,
``results_reg_*``, each with its own ``ack``, ``err`` and ``rdata``). Its two
``reg_cdc`` instances give the far buses ``lvds_reg_*`` on ``word_clk`` and
``cr_reg_*`` on ``sdram_clk``. Targets receive the full address and decode
their own offset. The other ports are these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``sys_reset_req``
     - out
     - 4
     - one-clock requests on ``core_clk``: bit 0 word, 1 SDRAM, 2 USB, 3 core
   * - ``pll_locked``, ``lvds_ready``, ``lvds_lost``, ``lvds_trained``, ``capture_active``, ``replay_active``
     - in
     - 1 each
     - status levels from any clock, synchronized inside. ``lvds_ready`` is the monitor's flag for a running link with all lanes trained.
   * - ``sample_phase``, ``replay_first``
     - in
     - 1 each
     - on ``core_clk``: the core's sample phase, and the pop of the first entry of a replay from ``capture_replay``
   * - ``word_clk``, ``word_rst_n``, ``sdram_clk``, ``sdram_rst_n``
     - in
     - 1 each
     - far clocks and resets of the two crossings

``results_fifo`` takes ``result_valid`` and ``result_data[127:0]`` from the
core and ``rd_clk``, ``rd_rst_n`` (the USB clock and reset) for its read side.
``trace_buffer`` takes ``trace_valid[3:0]`` and ``trace_data[263:0]`` from
the core and ``rd_clk`` for its read port.

Registers
---------

The system, trace and results registers are listed in ``doc/interface.rst``
(System registers, Trace buffer, Results FIFO). ``regbank`` answers an
undefined offset of the system block with 0x01, like every other block, and
only block numbers without a block with 0x02.

The phase registers are kept in ``regbank`` on ``core_clk``. ``PHASE_COUNT``
increments in the clock after each ``sample_phase``. ``REPLAY_PHASE`` takes
the incremented count when ``replay_output`` pops the entry marked first, in
a ``sample_phase`` clock, because the lanes' input registers take that sample
at the next phase. ``LANE_PHASE l`` relies on the core's register timing: a
lane sets its enable in the clock before the core's ``reg_ack``, and its first
input sample is the one taken at the first phase clock at or after the clock
before that. ``regbank`` therefore stores the count as it stood two clocks
before the acknowledge, from a two-stage delay of the count. It keeps a copy of each lane's enable, built from the
accepted ``CTRL`` writes and cleared by the core reset, so that only an enable
of a disabled lane is recorded. A change of the core's register pipeline
breaks this relation, and the top-level replay test, which compares the lanes'
outputs with the model, is the check that catches it.

Normal operation
----------------

- A capture is armed with the lane and trigger set in the same ``TRACE_CTRL``
  write (``TRACE_TRIGGER`` first). It starts at bin 0 of the first symbol whose
  frame and symbol match, or of the next symbol when [8] is set, and stores the
  lane's next 4,096 rotated bins (two symbols). The host polls
  ``TRACE_STATUS`` and then reads with opcode 0x04, first bin 0 and 4,096 bins
  (36,864 bytes).
- Results collect in the FIFO while the core runs. Opcode 0x03 returns the
  records present when the serializer takes the command, up to the number
  asked for. A host that reads often enough never loses a record.
- The FIFO holds 514 records (512 in its memory and two output stages). A
  lane commits at most once per modem and symbol, and a symbol has at most 128 groups, so the worst case is 512
  records per 8,704 core clocks on four lanes (3.0 M records/s, 48 MB/s). That
  is more than the USB link carries, and such a load drops records and counts
  them. With 16 modems per lane the rate is 6 MB/s, and the FIFO covers 1.4 ms
  of host latency.
- ``SYS_RESET`` bits 0 and 1 go out one clock after the write. Bits 2 and 3 wait
  until ``host_quiet`` has been high for four clocks, so the write's own
  response has already reached the USB chip when the reset arrives.

Special cases
-------------

- A trace read while no completed capture is held answers status 0x05 with
  count 0. A window beyond the bins held is clipped, down to count 0.
- A capture that meets a bin out of sequence (a skipped bin or a symbol that
  does not follow) stops there with ``TRACE_STATUS[2]`` set. The bins before it
  are held and readable.
- A bulk read of results while results arrive returns exactly the announced
  count. Records arriving during the stream stay for the next read.
- A register request to the word or SDRAM block while that domain is in reset
  answers 0x03 at once. ``cdc_handshake`` reports whether a request ended
  because its far side was not ready (in reset, entering it, or not yet ready
  after the release) or because it timed out or found the crossing still
  waiting for a late answer, and ``reg_cdc`` passes this on as ``reg_down`` and
  ``reg_late``. ``regbank`` answers the first with 0x03, the second with 0x04
  and any other error with 0x01. A write that timed out can still take effect
  when the far clock returns, because the crossing delivers the request late
  rather than dropping it.
- The core-domain register watchdog (1,024 clocks) withdraws ``reg_req``
  without an acknowledge. No target in the design needs it, since the core
  answers within 64 clocks and the crossings within their time-out.

Resets
------

USB domain alone. The pin registers return to idle (strobes high, bus
released), the staging and the serializer are cleared, and both FIFOs are
emptied by their crossing reset. The results FIFO is a crossing too, so it is
emptied as well, and results that arrive while the USB side is in reset are
counted as drops. The core side sees the reset through a synchronizer. A parser
waiting on a register access lets it finish and drops its answer, any other
parser state returns to idle, and nothing pushed for a command from before the
reset reaches the host. The host may receive part of the response that was
being written, so it resynchronizes with a sync frame. Bytes still in the chip
are read in the first clocks after the crossing is released (within 8 clocks in
the testbench).

Core domain alone. The parser, the register bank, the trace buffer state and
the results FIFO (both ends) are reset, and the command and response FIFOs are
emptied. Responses are lost only as whole entries. A response or bulk stream
already taken by the serializer is finished, and records of a results stream
that the reset removed are sent as zeros (type 0, which no real record has).
Such a stream does not report its end to the new parser, so the first bulk
read after the reset cannot be released by it. System registers return to
their reset values, and any request pending in ``SYS_RESET`` is lost. The
trace store keeps its contents, but the capture state is idle, so a trace read
answers 0x05 until a new capture completes. While the core domain is in reset
the command FIFO reads full, and the bridge leaves the host's bytes in the
chip.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - core registers
     - host write and the core's own update
     - the core's rules in doc/spec.rst apply (for example, a record write during a loop commit is applied after it)
   * - RC registers
     - host read and a new event in the same clock
     - the event is counted after the clear, never lost
   * - results FIFO
     - bulk read and arriving results
     - the count is fixed when the serializer takes the command
   * - trace store
     - bulk read and a new capture
     - cannot meet, because the arm write is executed only after the read stream has ended
   * - trace control
     - arm and an incoming trigger bin in the same clock
     - the arm wins, and the bin is ignored
   * - ``SYS_RESET``
     - USB or core reset and its own response
     - the response is delivered first
   * - ``SYS_RESET``
     - core reset and commands sent right behind the write
     - they may execute before the reset or be lost with it, so the host waits for the answer
   * - far blocks
     - host write that timed out and the returning far clock
     - the write may take effect late

Verification
------------

The testbench (``tb/host``) drives the bridge through the USB chip model
(``sim/models/usb_fifo_model.sv``) with random ``TXE#`` busy periods, random
packet gaps and long host stalls. It checks every response byte against the
stub targets and sources, and the CRC of every response header and data part.
The chip model counts pin protocol errors (bus
driven by both sides, ``RD#`` without ``OE#`` the clock before, ``WR#`` with
``OE#`` low), and a watch in the testbench fails if the parser leaves a bulk
wait while its entry is still queued.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - CRC-16/CCITT-FALSE check value
     - 0x29B1 for "123456789" from the testbench's CRC and from ``host_crc``
   * - register write and read
     - system registers, core, clock-loss monitor, both crossings
   * - error status of register requests
     - 0x01 for undefined offsets of the system block and the other blocks, 0x02 for block numbers without a block, 0x03 with the word domain held in reset, caught by its reset while waiting, and out of reset with its crossing not yet ready, 0x04 for a stopped word clock and then at once while the crossing is stale
   * - system status inputs
     - ``SYS_STATUS`` bits
   * - sample phase registers
     - ``PHASE_COUNT`` against the testbench's count in the clock of the read, ``LANE_PHASE`` for enables of disabled lanes only (not for an enabled lane, a disable or a refused write), ``REPLAY_PHASE`` and ``SYS_STATUS[6]`` set by the first replayed sample and cleared by the read, all cleared by a core reset
   * - malformed commands and resynchronization
     - stray bytes, unknown opcode, wrong CRC (no side effect), cut frame, lone header
   * - corrupted frames
     - one bit flipped in each byte of a write frame in turn: answered 0x10, 0x11 or 0x12, nothing written, the next frame served
   * - cut frame followed at once by a frame
     - the cut frame absorbs the head of the next, 0x12, the rest dropped without answer up to the next header
   * - back-to-back frames with one damaged
     - 79 frames in one transfer, the damaged one answered 0x12 and every other one served in order
   * - results FIFO overflow and drop count
     - 600 records in 600 clocks: 514 kept in order, 86 counted, the count cleared by its read
   * - results read while results arrive
     - 400 records read in bulk reads of 37 while they are produced
   * - trace capture on frame and symbol, and readout
     - trigger match, refused read while armed, 4,096 bins compared, clipped window
   * - trace capture stopped by a gap in the bins
     - ``TRACE_STATUS[2]``, length and contents up to the gap
   * - long host stall during a trace readout
     - 40,000 clocks of host stall, ``TXE#`` refusals and resend
   * - USB domain reset in mid-traffic
     - reset during pipelined traffic, bytes waiting at release, no stray core write
   * - USB domain reset while a register request waits
     - the answer of the cut request never reaches the host
   * - core domain reset in mid-traffic
     - every response before the sync answer is whole, register and FIFO state after the reset
   * - core reset during a results stream
     - zero padding, the orphaned stream cannot release the next bulk wait
   * - ``SYS_RESET`` requests
     - all four bits, including USB and core requests queued behind a stalled stream
   * - USB pin protocol and bridge order
     - model error count, ``SIWU#`` use, no lost command byte, bulk order watch

``make test-host`` runs three seeds. A run with ``+flip_response=n`` inverts
one bit of the ``n``-th response byte and must fail its CRC check.
``make xcheck-host`` is a short four-state run in Icarus. It checks that no
control output is unknown after reset and sends one sync and one register read
through a minimal chip.

``make ooc-host`` places and routes the four units on their own, in a
wrapper that keeps the USB pins. The USB ports take their sites and I/O
standards from the board constraints when the run starts, so the pin
registers of ``host_usb_io`` are packed into the I/O cells as in the full
design. An ``--out-of-context`` run has no pins for these cells and does not
pack. The wrapper's other ports have no pin on the board. They are the core,
word and SDRAM clocks, one reset, and per domain a serial input and a
registered parity output that stand in for the units' fabric ports. These are
left to the placer with ``--lpf-allow-unconstrained``, which the full-device
flow never uses. The check therefore confirms that every USB port has its
site and I/O standard, so the option cannot hide a lost USB constraint.

The clocks run a third above their use: ``usb_clk`` at 80 MHz, ``core_clk``
at 68 MHz, ``word_clk`` at 137 MHz and ``sdram_clk`` at 171 MHz. The run uses
router2, seed 1 and one thread, and fails when:

- nextpnr exits with an error, or its report is missing or cannot be parsed;
- a clock misses its target, has no figure or is constrained at another
  frequency, or the report holds a clock without a target;
- a USB port lacks its site or I/O standard, or its registers are not in its
  I/O cell (the USB rows of the I/O register check in I/O timing budgets);
- the run uses more than 2,400 LUTs, wrapper included, or 12 EBR.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``6db1f6c``, seed 1
   * - ``usb_clk``
     - 80 MHz
     - 91.9 MHz
   * - ``core_clk``
     - 68 MHz
     - 115.4 MHz
   * - ``word_clk``
     - 137 MHz
     - 275.7 MHz
   * - ``sdram_clk``
     - 171 MHz
     - 281.2 MHz
   * - LUTs (``TRELLIS_COMB``)
     - 2,400
     - 2,716
   * - EBR
     - 12
     - 12
   * - I/O logic cells
     -
     - 14, holding 30 registers

The run fails on LUTs. The wrapper's parity trees take 61 of the 2,716
(yosys on the wrapper with the four units as black boxes), which leaves about
2,655 for the units. The last run without pins, with the CRC and phase
registers but ``host_usb_io`` and ``host_bridge`` of ``867b8cd``, reached
101.0 MHz on ``usb_clk`` and 126.3 MHz on ``core_clk``. With the pins in
place the ``usb_clk`` logic is placed near the pins at the top edge, and the
critical path runs from a trace store EBR output (4.26 ns clock to output)
through the transmit byte selection to the trace read address, with 5.4 of
its 10.9 ns in routing. nextpnr does not time the transfer of the falling-edge USB inputs to
the rising edge, and this run does not check it. The full-device flow checks
it from the SDF.

The check was seen to fail on bad inputs. With ``HOST_OOC_CLOCKS`` set to
500 MHz for ``usb_clk``, nextpnr exits with status 1 and the check fails both
the exit status and ``usb_clk`` (91.9 MHz against 500 MHz). Run on a folder
without ``report.json``, or on a report cut after 2,000 bytes, it fails as
unable to read the run. It also fails on constraints without the site of
``usb_rd_n``, on a missing routed netlist and on a clock left without a
target.

Line coverage has not been measured on these units alone.
