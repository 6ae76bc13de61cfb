Interface specification
=======================

The prototype meets the outside world at four interfaces. The front end sends
four ports of samples over an LVDS link, two SDRAMs hold the capture, a USB
FIFO chip connects the host, and a few board pins show status. The host sees
the design only through the USB byte protocol. Each command frame becomes one
32-bit access on the register bus, whose 24-bit byte address space reaches
every block, or a bulk read of the results FIFO or the trace buffer. The
synchronizer core's arithmetic and its registers are defined in
``doc/spec.rst``, and this document refers to its sections by name.

We took the facts from the RTL in ``rtl/shell`` and ``rtl/core`` and from the
unit notes. The capture and replay block and the SDRAM controllers have no
unit note yet, so their sections follow the RTL as it stands. Where a note and
the RTL disagree, the text gives the RTL's behaviour, marked "as implemented",
and the difference is listed under `Open points`_.

Pins
----

Locations, banks and I/O standards are in ``doc/pins.rst`` and
``constraints/gowanda.lpf``, and the clocks in ``doc/clocks.rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Standard
     - Clock
     - Description
   * - ``clk_ref``
     - in
     - 1
     - LVCMOS33
     - 
     - PLL reference and reset controller clock, 25.6 MHz (assumed figure)
   * - ``rst_btn_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - asynchronous
     - low resets all domains and the LVDS alive counter
   * - ``led[3:0]``
     - out
     - 4
     - LVCMOS33
     - levels
     - [0] PLL locked, [1] core domain out of reset, [2] lanes trained, [3] ``lvds_lost``, each high while true
   * - ``lvds_lost_flag``
     - out
     - 1
     - LVCMOS33
     - ``core_clk``
     - ``lvds_lost``, high from a clock loss until the word domain is released, and from power-up until the first link start
   * - ``lvds_clk_p``
     - in
     - 1 pair
     - LVDS, 100 ohm on chip
     - 
     - forwarded clock, 204.8 MHz
   * - ``lvds_frame_p``
     - in
     - 1 pair
     - LVDS, 100 ohm on chip
     - ``lvds_clk_p``
     - frame pair
   * - ``lvds_data_p[11:0]``
     - in
     - 12 pairs
     - LVDS, 100 ohm on chip
     - ``lvds_clk_p``
     - sample data, port ``p`` on pairs ``3p`` to ``3p + 2``
   * - ``lvds_train_req``
     - out
     - 1
     - LVCMOS25
     - ``word_clk``
     - training request to the front end
   * - ``sda_clk``, ``sdb_clk``
     - out
     - 1 each
     - LVCMOS33, fast slew
     - ``sdram_pin_clk``
     - SDRAM clocks, 128 MHz
   * - ``sda_cke``, ``sdb_cke``
     - out
     - 1 each
     - LVCMOS33, fast slew
     - ``sdram_clk``
     - clock enable, always high
   * - ``sd?_cs_n``, ``sd?_ras_n``, ``sd?_cas_n``, ``sd?_we_n``
     - out
     - 1 each
     - LVCMOS33, fast slew
     - ``sdram_clk``
     - command
   * - ``sd?_ba[1:0]``, ``sd?_a[11:0]``
     - out
     - 2, 12
     - LVCMOS33, fast slew
     - ``sdram_clk``
     - bank and address
   * - ``sd?_dqm[3:0]``
     - out
     - 4
     - LVCMOS33, fast slew
     - ``sdram_clk``
     - high until initialization ends, then low
   * - ``sd?_dq[31:0]``
     - inout
     - 32
     - LVCMOS33, fast slew
     - ``sdram_clk``
     - data
   * - ``usb_clk``
     - in
     - 1
     - LVCMOS33
     - 
     - 60 MHz from the USB FIFO chip
   * - ``usb_d[7:0]``
     - inout
     - 8
     - LVCMOS33
     - ``usb_clk``
     - half-duplex data bus
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - LVCMOS33
     - ``usb_clk``
     - the chip holds a byte for the FPGA, the chip can take a byte
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - LVCMOS33
     - ``usb_clk``
     - read, write, output enable and send-immediate strobes

``sd?`` stands for ``sda`` (SDRAM A, ports 0 and 1) and ``sdb`` (SDRAM B,
ports 2 and 3).

LVDS link
~~~~~~~~~

Each pair runs at 409.6 Mb/s, two bits per cycle of the forwarded clock, whose
edges are centred in the data bits at the source. A sample period is 8 bits,
most significant bit first, so each port carries 51.2 Msps. Port ``p`` sends
bits [23:16], [15:8] and [7:0] of its sample ``{I[11:0], Q[11:0]}`` on pairs
``3p``, ``3p + 1`` and ``3p + 2``, and the frame pair sends one word per
sample period.

.. list-table::
   :header-rows: 1

   * - Mode
     - Frame word
     - Data words
   * - data
     - 0xF0
     - sample bits
   * - training
     - 0xE0
     - 0x2D on every data pair

The front end must obey these rules:

- It trains for at least 2^16 sample periods (1.28 ms) after its forwarded
  clock starts, and for as long as ``lvds_train_req`` is high.
- It changes mode only at a sample boundary. Training ends when the frame word
  returns to 0xF0, and the receiver takes data from that sample on.
- Pair-to-pair skew stays within one bit period (2.44 ns, assumed figure).

``lvds_train_req`` is high while the word domain is in reset, from the start
of each alignment until all 13 lanes are aligned, and while the LVDS
``CTRL[1]`` override is set. It comes from a register on ``word_clk`` and is
asynchronous to the front end. Alignment takes about 150 us and at most about
240 us. Its steps are in ``doc/units/lvds_rx.rst`` (Alignment).

In data mode the frame word of each sample must be 0xF0. Any other value
counts one frame error, flags the previous sample as bad, ends data mode and
starts a new alignment. A capture in progress ends at its last complete group
before the flagged sample, with end cause 4, which is seen when the stream
resumes after the alignment.

A stop of the forwarded clock is flagged on ``lvds_lost_flag`` at most 234 ns
after its last edge. A dropout of 98 ns or more is always flagged and one
shorter than 59 ns never is. When the clock has run without a gap for 100 us
the receiver restarts its edge clock and retrains without reconfiguration.

SDRAM
~~~~~

Both controllers receive the same commands in the same ``sdram_clk`` cycle, so
the two parts see identical command, address and timing sequences and differ
only in their data. Each command, address, mask and data pin is driven from an
output register in its I/O cell, and each data input is taken by an input
register there. The pins change only on rising edges of ``sdram_clk``.

The clock pins are driven through ``ODDRX1F`` from ``sdram_pin_clk``, the
PLL's CLKOS output. ``PIN_CLK_CPHASE`` 4 and ``PIN_CLK_FPHASE`` 4 (3 and 0
are zero phase at a divider of 4) delay it by one and a half VCO periods of
the 512 MHz VCO, which is 135 degrees, so the part samples each command
2.93 ns after the edge that launched it, plus the pin delays. A READ is on the pins from edge ``e``, and its first data word is
taken by the input registers at edge ``e + 4``. Later words follow one per
clock. The margin of that edge depends on the board's round trip, which the
testbenches take as 4.55 ns (assumed figure).

The controller assumes a 256-Mbit x32 part (4 banks, 4,096 rows, 512 columns)
with the timing below, at 7.8125 ns per clock. The figures are assumed, from a
143 MHz (-7) part.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Clocks
     - Parameter
     - Clocks
   * - CAS latency
     - 3
     - tRC
     - 9
   * - tRCD
     - 3
     - tRFC
     - 9
   * - tRP
     - 3
     - tRRD
     - 2
   * - tRAS
     - 6
     - tWR
     - 2
   * - tMRD
     - 2
     - refresh interval
     - 1,950

Initialization after configuration waits 25,600 clocks (200 us) with NOP
commands, then issues PRECHARGE ALL (A10 high), eight AUTO REFRESH commands
tRFC apart and LOAD MODE with 0x037 (full page, sequential, CAS latency 3,
programmed write bursts). The controller is ready tMRD later. After a later
reset of the SDRAM domain the controller issues BURST TERMINATE in its first
clock, waits 16 clocks and repeats only the precharge, refresh and mode
sequence. DQM is high from a reset of the SDRAM domain until the controller is
ready, after either sequence.

The client address is 23 bits, ``{row[11:0], bank[1:0], column[8:0]}``. Each
access is one full-page burst that starts at a column and runs for 1 to 512
words inside the row, ended by BURST TERMINATE after its last data clock. A
following access of the same direction to an open row can be chained instead,
with its READ or WRITE in place of the BURST TERMINATE. Rows of other banks
are opened during a burst. Capture writes whole pages of 512 words from column
0, and replay reads up to 256 words at a time without crossing a page. Write
data is on the pins in the clock of the WRITE and in each following data
clock, and DQ is driven only in those clocks. DQM stays low.

A refresh falls due every 1,950 clocks, which gives 4,201 refreshes per 64 ms.
It waits for the current burst to end, then closes any open bank with
PRECHARGE ALL and issues AUTO REFRESH. Refresh runs whether or not a capture
or replay is active, and during a loss of the LVDS clock.

Capture writes only, and replay reads only. The layout of the data is in
`Capture memory layout`_.

USB FIFO
~~~~~~~~

The chip runs in synchronous FIFO mode and drives ``usb_clk``. All outputs
come from registers on ``usb_clk`` and all inputs are registered at the first
edge, with no logic in between, which lets the pins use their I/O registers.
The data bus is half-duplex and the bridge alternates between reading and
writing.

- Reading. ``usb_oe_n`` falls one clock before ``usb_rd_n``. A byte is taken
  at each rising edge at which ``usb_rd_n`` and ``usb_rxf_n`` are both low.
  ``usb_rd_n`` falls only while the command FIFO holds 12 bytes or fewer.
- Writing. The chip takes the byte on ``usb_d`` at each rising edge at which
  ``usb_wr_n`` and ``usb_txe_n`` are both low. The bridge learns the outcome
  one clock later and sends a refused byte again. The chip thus receives each
  response byte once and in order. This assumes that ``usb_txe_n``, once high,
  stays high for at least two clocks (assumed figure).
- Turnaround. The bridge stops driving ``usb_d`` at least one clock before
  ``usb_oe_n`` falls, and drives it again no earlier than two clocks after
  ``usb_oe_n`` rises.
- Arbitration. A direction keeps the bus for at most 64 clocks while the other
  has work.
- ``usb_siwu_n`` is low for one clock when the transmit side has gone idle
  after writing, so a short response leaves the chip at once.

While the USB domain is in reset all strobes are high and the bus is released.
While the core domain is in reset the command FIFO reads full, so ``usb_rd_n``
stays high and the host's bytes wait in the chip.

Host protocol
-------------

Commands and responses are frames of bytes. Multi-byte fields are
little-endian, except the CRC. Addresses are byte addresses of the register
map, three bytes long, and bits 1:0 are ignored.

Every frame is protected by a CRC-16/CCITT-FALSE: polynomial 0x1021, initial
value 0xFFFF, no reflection and no final XOR, with the check value 0x29B1 for
the nine ASCII bytes "123456789". The two CRC bytes follow the bytes they
protect, high byte first, so the CRC computed over the protected bytes and
the two CRC bytes together is zero.

.. list-table::
   :header-rows: 1

   * - Byte
     - Command content
   * - 0
     - header, 0xA5
   * - 1
     - opcode
   * - 2 to ``n - 3``
     - payload
   * - ``n - 2``, ``n - 1``
     - CRC of bytes 0 to ``n - 3``

A response starts with a header of the status, the opcode and the opcode's
fixed fields, followed by the CRC of that header. A bulk response whose count
is not zero continues with its ``count`` records or bins and a second CRC,
computed afresh over those data bytes alone. With a count of zero the response
ends after the header CRC.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Payload
     - Frame bytes
     - Response header
     - Header bytes with CRC
   * - 0x01
     - register write
     - address (3), data (4)
     - 11
     - status, 0x01
     - 4
   * - 0x02
     - register read
     - address (3)
     - 7
     - status, 0x02, data (4)
     - 8
   * - 0x03
     - results read
     - records wanted (2)
     - 6
     - 0x00, 0x03, count (2), then ``count`` records of 16 bytes
     - 6
   * - 0x04
     - trace read
     - first bin (2), bins wanted (2)
     - 8
     - status, 0x04, count (2), then ``count`` bins of 9 bytes
     - 6
   * - 0x05
     - sync
     - token (4)
     - 8
     - 0x00, 0x05, token (4)
     - 8

A results read of ``c`` records is therefore ``6 + 16 c + 2`` bytes long, and
a trace read of ``c`` bins ``6 + 9 c + 2`` bytes, for ``c`` above zero. The
data of a failed read is zero. A refused trace read has count 0.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the target refused the access (see `Register access outcomes`_)
   * - 0x02
     - no block at this address
   * - 0x03
     - the word or SDRAM domain is in reset, or its crossing is not yet ready after the release
   * - 0x04
     - no answer in time (see `Register access outcomes`_)
   * - 0x05
     - trace read while no completed trace is held
   * - 0x10
     - a byte other than 0xA5 where a frame must start
   * - 0x11
     - unknown opcode
   * - 0x12
     - CRC wrong, nothing executed
   * - 0x13
     - frame incomplete after 65,536 core clocks (1.28 ms) without a byte

A response to a frame error is exactly four bytes: the status, a second byte
and the CRC of those two. The second byte is the stray byte for 0x10 and the
opcode for 0x11 and 0x12. For 0x13 it is the opcode, or 0x00 if the frame was
cut right after its header. Every other response has the length given by its
opcode's row and count, so a host can split the response stream without
knowing which commands succeeded.

The parser tests the CRC when the last byte of a frame arrives, and the frame
is executed only if the CRC is correct. Otherwise it answers 0x12 with the
opcode and then drops bytes as after any frame error (see
`Resynchronization`_). The host checks the CRC of every response header and
of every data part. A failed check, or a header with an unknown status or
opcode, means that bytes were lost or damaged on the USB link, and the host
resynchronizes.

The CRC detects every error of an odd number of bits and every burst of up to
16 bits in a frame. Up to 4,093 protected bytes it also detects every pair of
bit errors. A data part above that length (more than 255 records or 454 bins)
can pass a double bit error, and other random damage passes with a
probability of about 1 in 65,536. A host that wants the stronger check reads
in smaller parts.

Order
~~~~~

The host may send any number of frames back to back. They are executed
strictly one after another, in the order sent. A command starts only after the
response of the one before has been queued for the USB side, and after a bulk
read only when the last byte of the stream has been handed to the transmit
staging. Responses therefore come back in command order and never interleave,
and a register write that follows a bulk read never acts during its stream.

Resynchronization
~~~~~~~~~~~~~~~~~

After a frame error the parser drops all bytes up to the next 0xA5 without an
answer. A stray byte that arrives between frames is answered with 0x10, but
only the first of a run. A frame is taken by its length, so a frame cut short
by the host absorbs bytes of the frame behind it, and an 0xA5 inside a frame
can later be taken as a header. Such misaligned frames are rejected by their
CRC, and one passes with a probability of about 1 in 65,536. To
resynchronize, the host waits at least 1.3 ms, sends a sync frame with a fresh
token and discards everything before the matching answer whose CRC is
correct.

Results read
~~~~~~~~~~~~

``count`` is the smaller of the records wanted and the records held on the USB
side when the serializer takes the command, at most 514 as implemented (512 in
the FIFO memory and two in its output stages). Exactly ``count`` records
follow. A record leaves the FIFO when its last byte has been taken by the
staging.

Trace read
~~~~~~~~~~

A trace read is refused with status 0x05 unless ``TRACE_STATUS`` shows a
completed trace. The window starts at bin index ``first`` (0 to 4,095 within
the trace), and ``count`` is the smaller of the bins wanted and the bins held
from ``first`` on, down to 0 with status 0x00 when ``first`` is beyond them.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Range
     - Block
     - Domain
     - Path
   * - 0x000000 to 0x00002C
     - system registers
     - ``core_clk``
     - ``regbank``
   * - 0x000100 to 0x0001FC
     - clock-loss monitor
     - ``core_clk``
     - ``regbank``
   * - 0x010000 to 0x01FFFC
     - LVDS capture and lane alignment
     - ``word_clk``
     - ``reg_cdc``, 256-clock time-out
   * - 0x020000 to 0x02FFFC
     - capture and replay
     - ``sdram_clk``
     - ``reg_cdc``, 256-clock time-out
   * - 0x030000 to 0x03FFFC
     - trace buffer
     - ``core_clk``
     - ``regbank``
   * - 0x040000 to 0x04FFFC
     - results FIFO
     - ``core_clk``
     - ``regbank``
   * - 0x100000 to 0x1FFFFC
     - synchronizer core
     - ``core_clk``
     - ``regbank``

Every other address answers 0x02. The rest of 0x000000 to 0x00FFFF belongs to
the system block, and inside a block an undefined offset or a write to an RO
or RC register answers 0x01 and changes nothing. The register bus carries one
request at a time. An access that ends with a nonzero status returns zero read
data.

RC registers return their count and clear it. An event in the clock in which
the read samples the count is not in the value returned and is the first
event of the new count, so no event is lost or counted twice. W1C bits clear
where a 1 is written. A strobe bit acts once per write and reads 0.

System registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000000
     - ``ID``
     - RO
     - 0x474F5741
     - "GOWA" in ASCII
   * - 0x000004
     - ``VERSION``
     - RO
     - 0x00020000
     - 
   * - 0x000008
     - ``SCRATCH``
     - RW
     - 0
     - 
   * - 0x00000C
     - ``SYS_STATUS``
     - RO
     - 
     - [0] PLL locked, [1] link ready, [2] ``lvds_lost``, [3] lanes trained, [4] capture active, [5] replay active, [6] replay phase held, [8] word domain in reset, [9] SDRAM domain in reset
   * - 0x000010
     - ``SYS_RESET``
     - W, strobes
     - 0
     - [0] word, [1] SDRAM, [2] USB, [3] core. A 1 requests a reset of that domain.
   * - 0x000014
     - ``PHASE_COUNT``
     - RO
     - 0
     - number of the present sample phase, counted from 0 after the core-domain reset, wrapping
   * - 0x000018
     - ``REPLAY_PHASE``
     - RO
     - 0
     - number of the sample phase at which the lanes took the first sample of the latest replay. Reading it clears ``SYS_STATUS[6]``.
   * - 0x000020 + 4 l
     - ``LANE_PHASE``
     - RO
     - 0
     - lane ``l`` (0 to 3): number of the sample phase at which the lane took its input sample 0 after its latest enable

Bit 1 of ``SYS_STATUS`` is the monitor's ``lvds_ready``: the link is running
and all lanes are trained. Bit 6 and ``REPLAY_PHASE`` are written in the clock
after the shell takes the first sample of a replay from its FIFO, one sample
phase before the lanes take that sample, and bit 6 falls when
``REPLAY_PHASE`` is read. If both happen in the same clock, the read returns
the previous phase and bit 6 stays high. Every other
bit passes through a two-flop synchronizer and lags its source by two to three
core clocks. Offsets 0x00001C and 0x000030 to 0x0000FC, and 0x000200 to
0x00FFFC, are undefined.

Bits 0 and 1 of ``SYS_RESET`` leave ``regbank`` one clock after the write.
Bits 2 and 3 wait until no response is pending on the core side and the
transmit side has been idle for four clocks, which lets the write's response
reach the chip before the reset. The reset can therefore take place before
the host has read that response from the chip. The reset controller holds the domain in
reset for 16 reference clocks and releases it through the domain's reset
synchronizer (``doc/clocks.rst``, Resets).

Clock-loss monitor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000100
     - ``LINK_STATUS``
     - RO
     - 0x14
     - [0] link running, [1] ready, [2] ``lvds_lost``, [3] restart in progress, [4] alive toggle seen within 7 core clocks
   * - 0x000104
     - ``LOST``
     - W1C
     - 0
     - [0] sticky lost flag
   * - 0x000108
     - ``LOSS_COUNT``
     - RO
     - 0
     - [15:0] losses, saturating
   * - 0x00010C
     - ``RESTART_COUNT``
     - RO
     - 0
     - [15:0] completed restart sequences, the power-up start included, saturating

LVDS capture and lane alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x010000
     - ``CTRL``
     - RW
     - 0
     - [0] strobe, restart alignment, [1] hold ``lvds_train_req`` high
   * - 0x010004
     - ``STATUS``
     - RO
     - 0x00040000
     - [12:0] lane aligned (lane 12 is the frame pair), [16] all lanes aligned, [17] data mode, [18] ``lvds_train_req``
   * - 0x010008
     - ``FRAME_ERR_COUNT``
     - RW
     - 0
     - [15:0] frame errors in data mode, saturating. A write of any value clears it.
   * - 0x010040 + 4 l
     - ``LANE_STATUS``
     - RO
     - 
     - lane ``l`` (0 to 12): [6:0] tap of the eye centre, [15:8] eye width in taps, [19:16] slip, signed, [24] lane aligned

For the frame lane, [17:16] hold its bit offset within the 4-bit word. Tap and
eye width keep the result of the last eye search and read as 0 during the eye
search and centring. Slip and aligned are 0 after a word reset.

Capture and replay
~~~~~~~~~~~~~~~~~~

As implemented. Sample counts and positions are per port, and a capture holds
the same samples of all four ports.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x020000
     - ``CAP_CTRL``
     - RW
     - 0
     - [0] strobe, start a capture, [1] strobe, stop it, [2] auto-restart after end cause 3 or 6
   * - 0x020004
     - ``CAP_STATUS``
     - RO
     - 0
     - [1:0] 0 idle, 1 waiting for the link (auto-restart), 2 capturing, 3 finishing, [6:4] end cause
   * - 0x020008
     - ``CAP_LENGTH``
     - RO
     - 0
     - [22:0] samples held, always even, growing during a capture
   * - 0x02000C
     - ``OVERFLOW_COUNT``
     - RC
     - 0
     - samples refused at the capture FIFOs, added when the entry that reports them ends the capture
   * - 0x020010
     - ``REPLAY_CTRL``
     - W, strobes
     - 0
     - [0] start a replay, [1] stop it
   * - 0x020014
     - ``REPLAY_START``
     - RW
     - 0
     - [22:0] first sample to replay
   * - 0x020018
     - ``REPLAY_LENGTH``
     - RW
     - 0
     - [22:0] samples to replay, 0 for all up to the end of the capture
   * - 0x02001C
     - ``REPLAY_STATUS``
     - RO
     - 0
     - [0] running, [1] done, [2] stopped before its end, by the host or by a core-domain reset, [3] stopped by a core-domain reset
   * - 0x020020
     - ``UNDERRUN_COUNT``
     - RC
     - 0
     - sample phases inside a replay with no sample ready for the core
   * - 0x020024
     - ``REFRESH_COUNT_A``
     - RO
     - 0
     - AUTO REFRESH commands to SDRAM A since the SDRAM domain reset, initialization included
   * - 0x020028
     - ``REFRESH_COUNT_B``
     - RO
     - 0
     - the same for SDRAM B
   * - 0x02002C
     - ``SDRAM_STATUS``
     - RO
     - 0
     - [0] SDRAM A initialized, [1] SDRAM B initialized, [2] the controllers' handshakes differed once (sticky), [3] an entry reached the capture crossing's near FIFO while it held 16 (sticky, a broken credit loop)

.. list-table::
   :header-rows: 1

   * - End cause
     - Meaning
   * - 0
     - none yet
   * - 1
     - stopped by the host
   * - 2
     - memory full
   * - 3
     - LVDS link lost, or the capture FIFOs emptied under a burst
   * - 4
     - frame error
   * - 5
     - samples refused at the capture FIFOs (overrun)
   * - 6
     - word stream restarted (retrain or word-domain reset)

A ``CAP_CTRL`` write with [0] set is refused unless both controllers are
initialized, no capture is running or finishing and no replay is running. A
``REPLAY_CTRL`` write with [0] set is refused unless both controllers are
initialized, the capture is idle (state 0), no replay is running and
``REPLAY_START`` is below ``CAP_LENGTH``. A write with [0] and [1] both set is
refused too. A refused write changes nothing, ``CAP_CTRL[2]`` included.

Trace buffer
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x030000
     - ``TRACE_CTRL``
     - RW
     - 0
     - [0] arm, [5:4] lane, [8] trigger on any symbol. Writing 1 to [0] arms a new trace, writing 0 returns to idle. [0] reads 1 while armed or capturing.
   * - 0x030004
     - ``TRACE_TRIGGER``
     - RW
     - 0
     - [15:0] frame, [18:16] symbol
   * - 0x030008
     - ``TRACE_STATUS``
     - RO
     - 0
     - [1:0] 0 idle, 1 armed, 2 capturing, 3 done, [2] stopped by a bin out of sequence, [28:16] bins held
   * - 0x03000C
     - ``TRACE_FIRST``
     - RO
     - 0
     - ``{symbol[2:0], frame[15:0]}`` of the first bin held

An armed trace starts at bin 0 of the first symbol of the selected lane whose
frame and symbol match ``TRACE_TRIGGER``, or of the next symbol when [8] is
set. It stores the lane's next 4,096 rotated bins, which are two symbols, and
is then done. A bin that does not follow its predecessor (a skipped bin or a
symbol that does not follow) stops it early with ``TRACE_STATUS[2]`` set, and
the bins before it stay readable. As implemented, a ``TRACE_CTRL`` write with
[0] clear returns a done trace to idle as well, after which trace reads answer
0x05.

Results FIFO
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x040000
     - ``RESULTS_LEVEL``
     - RO
     - 0
     - records in the FIFO memory as seen from the core side, at most 512. The output stages hold two more.
   * - 0x040004
     - ``RESULTS_DROPS``
     - RC
     - 0
     - records dropped because the FIFO was full, saturating

Synchronizer core
~~~~~~~~~~~~~~~~~

Lane ``l`` answers at ``0x100000 + 0x40000 l``. The meaning of each register
is given in ``doc/spec.rst`` (Lane registers, Burst map, Ranging state), and
the table below adds absolute offsets and what the RTL does.

.. list-table::
   :header-rows: 1

   * - Offset in the lane
     - Name
     - Access
     - Reset
     - Description
   * - 0x00000
     - ``CTRL``
     - RW
     - 0
     - [0] enable. Enabling restarts the lane's counters at zero.
   * - 0x00004
     - ``PREFIX``
     - RW
     - 0
     - [1:0] prefix code, taken at the next frame start. Code 3 is refused.
   * - 0x00008
     - ``START_OFFSET``
     - RW
     - 0
     - samples stored before symbol 0 of frame 0
   * - 0x0000C
     - ``CORR_THRESH``
     - RW
     - 0xFFFFFE80
     - signed search threshold
   * - 0x00010
     - ``LOOP_GAINS``
     - RW
     - 0x421
     - [3:0] ``G_A``, [7:4] ``G_F``, [11:8] ``G_D`` (15 holds the drift)
   * - 0x00014
     - ``CORR_CONFIRM``
     - RW
     - 0xFFFFFEC0
     - signed confirmation threshold
   * - 0x00020
     - ``IN_POS``
     - RO
     - 0
     - ``{symbol[2:0], frame[15:0]}`` at the input
   * - 0x00024
     - ``OUT_POS``
     - RO
     - 0
     - the same at the rotator output
   * - 0x00030
     - ``LATE_MAP_COUNT``
     - RC
     - 0
     - frames run without a valid page
   * - 0x00034
     - ``MAP_BUSY_COUNT``
     - RC
     - 0
     - refused map writes
   * - 0x00038
     - ``HAZARD_COUNT``
     - RC
     - 0
     - records read with a pending commit
   * - 0x0003C
     - ``UNDERRUN_COUNT``
     - RC
     - 0
     - sample phases of an enabled lane without a sample
   * - 0x00040
     - ``RANGING_COUNT``
     - RC
     - 0
     - [15:0] detections, [31:16] misses, each saturating
   * - 0x00044
     - ``COMMIT_COUNT``
     - RC
     - 0
     - loop commits
   * - 0x10000 + 0x400 p + 4 j
     - ``MAP_ENTRY``
     - RW
     - 0
     - page ``p`` (0 to 7), minislot ``j`` (0 to 127): [8] owned, [7:0] owner
   * - 0x10200 + 0x400 p
     - ``MAP_HEADER``
     - RW
     - 0
     - [15:0] frame, [16] ranging, [31:24] ranging owner. Writing commits the page.
   * - 0x10204 + 0x400 p
     - ``MAP_STATUS``
     - RO
     - 0
     - [1:0] 0 empty, 1 scanning, 2 complete, 3 in use
   * - 0x20000 + 0x20 m
     - ``REC_THETA``
     - RW
     - 
     - record of modem ``m`` (0 to 255), ``theta_ref``. A read snapshots the record.
   * - 0x20004 + 0x20 m
     - ``REC_TREF``
     - RW
     - 
     - ``t_ref``
   * - 0x20008 + 0x20 m
     - ``REC_EPS``
     - RW
     - 
     - ``eps21``, sign-extended on reads
   * - 0x2000C + 0x20 m
     - ``REC_ALPHA``
     - RW
     - 0
     - ``alpha``
   * - 0x20010 + 0x20 m
     - ``REC_DALPHA``
     - RW
     - 0
     - ``dalpha``
   * - 0x20014 + 0x20 m
     - ``REC_FLAGS``
     - RW
     - 0
     - [0] ranged, [2:1] stage. Writing commits the staged words to record ``m``.
   * - 0x20018 + 0x20 m
     - ``REC_DRIFT``
     - RW
     - 0
     - ``drift``, [17:0] written, sign-extended on reads

The lane counters are 32 bits. ``UNDERRUN_COUNT`` and the two halves of
``RANGING_COUNT`` saturate, and the other counters wrap. A ``MAP_ENTRY`` read
returns the host's entry, and a ``MAP_HEADER`` read the header last accepted.
Every other offset in the lane's 0x40000 bytes answers 0x01.

The record registers behave as follows, as implemented:

- A lane has one set of staged words, not one per record. Writes of
  ``REC_THETA`` to ``REC_DALPHA`` and ``REC_DRIFT`` go to it whatever modem they address, and a
  ``REC_FLAGS`` write of modem ``m`` commits the set as it stands to record
  ``m``. The set keeps its values after the commit.
- A ``REC_THETA`` read of modem ``m`` takes a snapshot of the whole record
  ``m``. Reads of ``REC_TREF`` to ``REC_DRIFT`` return words of the last
  snapshot whatever modem they address.
- A core reset clears ``ranged``, ``stage``, ``alpha``, ``dalpha`` and
  ``drift`` of all records. ``theta_ref``, ``t_ref`` and ``eps21`` keep their contents, which
  are undefined after power-up.

0x1F0000 holds ``RESULT_DROP_COUNT`` (RO, reset 0), the records lost in the
core's merge of the four lanes, saturating at 0xFFFF. Every other address from
0x1F0004 to 0x1FFFFC answers 0x01, and lane 3 answers only up to 0x1EFFFC.

Register access outcomes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - 0x01, refused
     - 0x03, domain in reset
     - 0x04, no answer in time
   * - system registers
     - undefined offset, write to a read-only register
     - never
     - never
   * - clock-loss monitor, trace, results
     - undefined offset, write to a read-only register
     - never
     - no answer in 1,024 core clocks, which no present block needs
   * - core lanes
     - undefined offset, write to an RO or RC register, ``PREFIX`` of 3, map write refused by the page state, any access during the 256 clocks after a core reset
     - never
     - as above
   * - LVDS, capture and replay
     - undefined offset, read-only register, refused start
     - the domain's reset is seen at decode (``SYS_STATUS[8]`` or ``[9]``), the crossing is not ready, or the domain enters reset before it answers
     - no answer in 256 core clocks, or the crossing is still waiting for the late answer to an earlier request

A crossing is not ready from the assertion of its far domain's reset until
both sides have left the crossing reset and the far side's ready flag has
crossed back. The flag rises four far clocks after the far reset is released
and takes two to three core clocks to cross, while the near side leaves its
own crossing reset three to four core clocks after the release. The crossing
is therefore ready at most 6 core clocks after the release for both far
clocks.
After a time-out the crossing answers every further request with 0x04 at once
until the late answer has arrived, and the late answer is dropped. A request
answered 0x03 or 0x04 may have taken effect in the far domain, because the
request may have been delivered before the reset or the far side may serve it
late. The host reads the register back. A request answered 0x03 at decode has
not been sent.

The core answers within the 64 clocks of ``doc/spec.rst`` (Core ports), and
the other core-domain blocks in one clock. An access through ``reg_cdc`` takes
about 9 core clocks when the far block runs.

Results and trace formats
-------------------------

The core emits 128-bit result records in the formats of ``doc/spec.rst``
(Results and trace). On USB a record is 16 bytes, ``result_data[7:0]`` first,
so word ``w`` of the record occupies bytes ``4w`` to ``4w + 3``, low byte
first.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Commit record (type 1)
     - Ranging record (type 2)
   * - 0 to 3
     - ``{type[3:0], lane[1:0], symbol[2:0], modem[7:0], frame[14:0]}``
     - the same, with the ranging owner and symbol 7
   * - 4 to 7
     - ``eps21'``, sign-extended
     - ``{detected, candidate, 4'b0, tau_hat[9:0], LM[15:0]}``
   * - 8 to 11
     - ``alpha'``
     - ``eps21``, sign-extended, 0 without detection
   * - 12 to 15
     - ``{phi_step[23:8], phi_slope[23:8]}``
     - ``phi_P``, sign-extended, 0 without detection

A record of 16 zero bytes (type 0) is never produced by the core. It fills a
results stream whose records were removed by a core reset.

A trace bin is 9 bytes, the 72-bit word below sent low byte first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - ``q``
   * - 35:18
     - ``i``
   * - 46:36
     - bin, 0 to 2,047
   * - 49:47
     - symbol
   * - 65:50
     - frame
   * - 71:66
     - zero

The buffer stores only ``i`` and ``q``. Bin index ``a`` of the trace holds bin
``a mod 2048`` of the first symbol for ``a`` below 2,048 and of the next
symbol above, and frame and symbol are rebuilt from ``TRACE_FIRST``.

Capture memory layout
~~~~~~~~~~~~~~~~~~~~~

SDRAM A holds ports 0 and 1 and SDRAM B ports 2 and 3, each as a 48-bit pair
``s(n) = {sample of the higher port, sample of the lower port}`` for sample
``n``. Samples ``2g`` and ``2g + 1`` form group ``g`` of 96 bits, ``G = {s(2g
+ 1), s(2g)}``, stored in words ``3g`` (``G[31:0]``), ``3g + 1``
(``G[63:32]``) and ``3g + 2`` (``G[95:64]``) of both parts. Word address ``w``
maps to row ``w[22:11]``, bank ``w[10:9]`` and column ``w[8:0]``. A capture
always starts at word 0 and writes whole 512-word pages upwards, so
consecutive pages visit banks 0 to 3 of one row before the next row. A full
capture is 2^23 words per part and holds 5,592,404 samples. The last two words
belong to a group that is not counted in ``CAP_LENGTH``.

Operation
---------

Bring-up
~~~~~~~~

After configuration and PLL lock all domains leave reset. The SDRAM
controllers initialize (``SDRAM_STATUS[1:0]``), and the monitor starts the
link as after a loss: 100 us of steady alive toggle, the edge clock restart
and then alignment. ``SYS_STATUS`` reads 0x0B once the PLL is locked and the
link is ready and trained.

Capture
~~~~~~~

``CAP_CTRL[0]`` starts a capture at word 0 and sets ``CAP_LENGTH`` to 0. The
first sample captured is the first one that the capture engine takes from the
capture FIFOs after the start has reached it, so it arrived at the word side a
few sample periods before or after the write. From that sample on, the
capture holds consecutive samples of the front end's stream, the same sample
periods for all four ports, until its end cause. The position of the first
sample in the front end's stream is deliberately left free. The LVDS link
carries no sample number, so no register value could name that position to
the host, and the synchronizer finds bursts in the replay by itself. A
capture of a known pattern is located by its contents. The capture runs until
one of the end causes and then stays in state 3 until its last burst has been
written. With ``CAP_CTRL[2]`` set, a capture that ends
by a link loss waits in state 1 and starts again at word 0 when the link is
back, which overwrites the capture that was cut. A capture that ends with
cause 6 starts again at word 0 at once.

Every stop of the word stream (a retrain, a loss of alignment or a
word-domain reset) marks the first sample that reaches the SDRAM side after
it. A marked sample that is not the first of a capture ends the capture at
its last complete group with cause 6, and the marked sample is not stored.
The end is therefore seen only when the stream resumes, after the lanes have
aligned again.

Replay
~~~~~~

A replay delivers ``REPLAY_LENGTH`` samples from ``REPLAY_START`` on, both
taken when ``REPLAY_CTRL[0]`` is written. A length of 0, or a window that runs
past ``CAP_LENGTH``, replays to the end of the capture. The core gets one
sample of all four ports in each sample phase (one core clock in four, 12.8
Msps per port) for which a sample is ready, with ``sample_valid`` all ones and
``sample_data`` ``{port 3, port 2, port 1, port 0}``, and ``sample_valid`` all
zeros otherwise. ``REPLAY_STATUS[1]`` rises when the last sample has been read
from the SDRAM.

Sample phases are numbered from 0 after the core-domain reset, and
``PHASE_COUNT`` reads the number of the present one. The lanes' input
registers take a sample at every phase. The sample taken at phase ``n`` is
the one that the shell presents in the clock after phase ``n - 1``, or none.
An enabled lane takes one input sample at every phase, with a missing sample
taken as zero and counted in its ``UNDERRUN_COUNT``. Lane ``l``'s input sample
``i`` is therefore taken at phase ``LANE_PHASE l + i``. All phase arithmetic
is modulo 2^32.

``LANE_PHASE l`` is written when the core accepts, with status 0x00, a
``CTRL`` write of lane ``l`` with bit 0 set while the lane is disabled. Such a
write restarts the lane's count. A write with bit 0 set to an enabled lane
restarts nothing and leaves ``LANE_PHASE l`` unchanged. ``REPLAY_PHASE`` is
written at the phase at which the lanes take the first sample of a replay
(sample ``REPLAY_START``), and ``SYS_STATUS[6]`` rises with it. Replayed sample
``j``, counted from 0 at ``REPLAY_START``, is taken at phase ``REPLAY_PHASE + j
+ u``, where ``u`` is the number of underruns of the replay before it
(``UNDERRUN_COUNT`` of the capture and replay block). It is thus lane
``l``'s input sample ``REPLAY_PHASE - LANE_PHASE l + j + u``, provided that
the lane was enabled at or before phase ``REPLAY_PHASE``. For a lane enabled
later, input sample 0 is replayed sample ``LANE_PHASE l - REPLAY_PHASE - u``.

To place a replay, the host enables the lanes, starts the replay, waits for
``SYS_STATUS[6]`` and reads ``REPLAY_PHASE`` and each ``LANE_PHASE``. The
values stay valid until the next enable of that lane or the next replay, and
a core-domain reset returns all of them to 0.

Results and trace
~~~~~~~~~~~~~~~~~

Results collect in the FIFO while the core runs and are read with opcode 0x03.
A lane commits at most once per modem and symbol, and the FIFO holds 514
records, which covers about 1.4 ms of host latency with 16 modems per lane. A
trace is armed with the lane and trigger set in the same ``TRACE_CTRL`` write
(``TRACE_TRIGGER`` first), polled in ``TRACE_STATUS`` and read with opcode
0x04.

Domain resets
-------------

Each domain reset is requested by one ``SYS_RESET`` bit. The button and a PLL
unlock reset all domains together. What a reset of one domain alone does as
seen from the host:

- Word domain. The LVDS registers return to their reset values, the stream of
  captured samples stops, ``lvds_train_req`` rises and the lanes align again.
  Data resumes after the alignment time. The monitor takes no loss. Accesses
  to 0x010000 answer 0x03 from the assertion until the crossing is ready
  again, at most 6 core clocks after the release. A capture in progress ends at
  its last complete group, with cause 6 when the first sample after the reset
  arrives, or with cause 3 if a burst already issued runs out of samples
  first. With ``CAP_CTRL[2]`` set it then starts again at word 0. Replay and
  the core are not affected.
- SDRAM domain. The capture and replay registers return to their reset values,
  ``CAP_LENGTH`` included, so a capture held before the reset can no longer be
  replayed, although the SDRAMs may still hold its data. We chose this
  because refresh stops while the reset is held, and the reset can be held for
  any time (the button, a PLL unlock), so after it the controllers cannot
  vouch for the data. A capture cut by the reset also loses its last burst. A
  capture or replay in progress stops. Both sides of the capture and replay
  FIFOs are emptied, and the core receives no samples until a new replay. The
  controllers repeat their short initialization. Accesses to 0x020000 answer
  as for the word domain, with ``SYS_STATUS[9]``.
- USB domain. The pins return to idle and the command, response and results
  FIFOs are emptied. The results held are lost, and results that arrive during
  the reset are counted in ``RESULTS_DROPS``. A register access that the
  parser has started completes, and its answer is dropped. No response to a
  command from before the reset reaches the host, but part of a response that
  was being written may, so the host resynchronizes. Bytes still in the chip
  are read soon after the release.
- Core domain. The core (``doc/spec.rst``, Core reset), ``regbank``
  (``SCRATCH`` included), the trace state and the results FIFO return to
  reset, the command and response FIFOs are emptied and results in flight are
  lost. Responses are lost only as whole entries. A response or bulk stream
  that the serializer has already taken is finished, with zero records in
  place of those the reset removed. Lane accesses answer 0x01 during the
  post-reset clear. The trace store keeps its contents but is no longer
  readable (0x05). The monitor restarts the link as at power-up, which holds
  the word domain in reset for at least 100 us, raises ``lvds_lost``, clears
  ``LOST``, ``LOSS_COUNT`` and ``RESTART_COUNT``, and ends a capture in
  progress with cause 3. The reset empties the replay FIFOs and the replay
  engine sees them full, so a replay that is still reading stops delivering at
  once, finishes the reads it has issued without using their data, and then
  reads ``REPLAY_STATUS`` 0xC. A replay that has
  already read its last sample keeps ``REPLAY_STATUS[1]``, and the samples it
  had queued for the core are lost. No sample of a replay from before the
  reset reaches the core after it, ``UNDERRUN_COUNT`` does not change because
  of the reset, and ``PHASE_COUNT``, ``REPLAY_PHASE``, ``LANE_PHASE`` and
  ``SYS_STATUS[6]`` return to 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - host commands
     - two or more frames in flight
     - executed one at a time in the order sent, responses in the same order
   * - ranging record
     - host ``REC_FLAGS`` commit during a loop commit to the same record
     - applied after the loop commit
   * - ranging record
     - host commit, loop commit and ranging result becoming ready for one record in the same clock
     - written in the order ranging, loop, host, otherwise in arrival order
   * - ranging record
     - host ``REC_THETA`` read while a write to that record is queued
     - the read waits and sees the record after the write
   * - ranging record
     - rotator or loop read during a write
     - the read sees the record wholly before or wholly after the write
   * - ranging record
     - ranging result while a loop commit or host commit to that record is queued or between its read and write
     - the ranging result reads ``ranged`` and ``drift`` after the writes that arrived before it, and writes before those that arrived after it
   * - map page
     - host entry or header write while the page is scanning or in use
     - refused (0x01), ``MAP_BUSY_COUNT`` increments, the page is unchanged
   * - map page
     - host write decided in the clock of a frame start that latches the page valid
     - refused as for a page in use
   * - map page
     - frame start on a page that is empty, scanning or holds another frame number
     - the frame runs with no owners and ``LATE_MAP_COUNT`` increments
   * - map page
     - host entry write to a complete page
     - accepted, the page becomes empty
   * - every RC count (lane counters, ``RESULTS_DROPS``, ``OVERFLOW_COUNT``, ``UNDERRUN_COUNT``)
     - host read and an event in the clock in which the read samples the count
     - the read returns the count without the event, and the new count starts at 1
   * - ``REPLAY_PHASE``, ``SYS_STATUS[6]``
     - host read and the first sample of a replay in the same clock
     - the read returns the previous phase, and bit 6 stays high with the new one
   * - ``FRAME_ERR_COUNT``
     - clearing write and a frame error in the same clock
     - the count reads 1 afterwards
   * - ``LOST``
     - clearing write and a loss in the same clock
     - the flag stays set
   * - ``PREFIX``
     - write near a frame start
     - taken at the first frame start after the clock of the write. The host cannot place that clock, and the model's timing rules therefore keep such writes 64 samples away from a frame start (``doc/units/model.rst``).
   * - ``CORR_THRESH``, ``CORR_CONFIRM``
     - write during a ranging frame
     - used from the next ranging frame on, because the correlator latches both at a ranging frame's first sample (``doc/units/front.rst``)
   * - ``SYS_RESET``
     - USB or core reset and its own response
     - the response is delivered first, and so is any stream of a later command that has started
   * - ``SYS_RESET``
     - USB or core reset and commands sent right behind the write
     - they may execute before the reset or be lost with it, so the host waits for the answer
   * - ``SYS_RESET``
     - word or SDRAM reset and the next access to that domain
     - the access is served before the reset or answered 0x03, also in the first clock after the release while the crossing settles. The host waits for ``SYS_STATUS[9:8]`` to clear.
   * - word or SDRAM block
     - access while the domain is in reset or without its clock
     - answered as in `Register access outcomes`_, 0x03 in reset and 0x04 without a clock. After a time-out the crossing answers further requests with 0x04 until the late answer has arrived.
   * - word or SDRAM block
     - write that ended in an error and the far domain answering late
     - the write may still take effect. The host reads the register back.
   * - core lanes
     - access during the post-reset clear
     - answered 0x01
   * - results FIFO
     - bulk read while results arrive
     - the count is fixed when the serializer takes the command, later records stay for the next read
   * - results FIFO
     - record arriving while the FIFO is full or its USB side is in reset
     - dropped and counted in ``RESULTS_DROPS``
   * - trace buffer
     - arm while a trace is armed or capturing
     - the trace restarts from the arm, the bins already stored are abandoned
   * - trace buffer
     - arm and a trigger bin in the same clock
     - the arm wins, and the bin is ignored
   * - trace buffer
     - bulk read and a new arm
     - cannot meet, because the arm is executed only after the stream has ended
   * - SDRAM
     - capture start while a replay runs
     - refused (0x01), nothing changes
   * - SDRAM
     - replay start while a capture runs, finishes or waits for the link
     - refused (0x01), nothing changes
   * - SDRAM
     - capture stop while idle or waiting for the link
     - the capture returns to idle
   * - capture
     - LVDS retrain (``CTRL[0]``) or word reset during a capture
     - as a word reset in `Domain resets`_
   * - capture
     - link loss during a capture
     - the capture ends with cause 3 at its last complete group, or waits to restart with ``CAP_CTRL[2]``
   * - lane sample index
     - lane enable and replay start
     - in either order, the positions follow from ``REPLAY_PHASE`` and ``LANE_PHASE`` as in `Replay`_
   * - replay
     - core-domain reset during a replay
     - the replay stops with ``REPLAY_STATUS[3]`` if it was still reading, no underrun is counted, and no sample from before the reset reaches the core
   * - host command
     - frame with a wrong CRC
     - answered 0x12, nothing executed, bytes dropped up to the next 0xA5
   * - LVDS alignment
     - retrain written during an alignment
     - the alignment restarts from its first step
   * - ``lvds_train_req``
     - override bit and alignment
     - either keeps the request high

Open points
-----------

The point below is left free on purpose.

- The position of the first captured sample in the front end's stream is left
  free, for the reason given in `Capture`_.
