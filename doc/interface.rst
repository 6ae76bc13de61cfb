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
before the flagged sample, with end cause 4.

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
PLL's CLKOS output. ``PIN_CLK_CPHASE`` 5 (3 is zero phase at a divider of 4)
delays it by two VCO periods of the 512 MHz VCO, which is half a period, so
the part samples each command 3.9 ns after the edge that launched it, plus the
pin delays. A READ is on the pins from edge ``e``, and its first data word is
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
programmed write bursts). The controller is ready tMRD later, and DQM falls
then. After a later reset of the SDRAM domain the controller issues BURST
TERMINATE in its first clock, waits 16 clocks and repeats only the precharge,
refresh and mode sequence.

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

A command is a frame of bytes. Multi-byte fields are little-endian. Addresses
are byte addresses of the register map, three bytes long, and bits 1:0 are
ignored.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header, 0xA5
   * - 1
     - opcode
   * - 2 to ``n - 2``
     - payload
   * - ``n - 1``
     - check byte, chosen so that the sum of all ``n`` bytes is 0 modulo 256

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Payload
     - Frame bytes
     - Response bytes
   * - 0x01
     - register write
     - address (3), data (4)
     - 10
     - status, 0x01
   * - 0x02
     - register read
     - address (3)
     - 6
     - status, 0x02, data (4)
   * - 0x03
     - results read
     - records wanted (2)
     - 5
     - 0x00, 0x03, count (2), then ``count`` records of 16 bytes
   * - 0x04
     - trace read
     - first bin (2), bins wanted (2)
     - 7
     - status, 0x04, count (2), then ``count`` bins of 9 bytes
   * - 0x05
     - sync
     - token (4)
     - 7
     - 0x00, 0x05, token (4)

The data of a failed read is zero. A refused trace read has count 0.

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
     - the word or SDRAM domain was in reset when the request was decoded
   * - 0x04
     - no answer in time (see `Register access outcomes`_)
   * - 0x05
     - trace read while no completed trace is held
   * - 0x10
     - a byte other than 0xA5 where a frame must start
   * - 0x11
     - unknown opcode
   * - 0x12
     - check byte wrong, nothing executed
   * - 0x13
     - frame incomplete after 65,536 core clocks (1.28 ms) without a byte

A response to a frame error is exactly two bytes, the status and a second
byte. The second byte is the stray byte for 0x10 and the opcode for 0x11 and
0x12. For 0x13 it is the opcode, or 0x00 if the frame was cut right after its
header. Every other response has the length of its opcode's table row, so a
host can split the response stream without knowing which commands succeeded.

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
only the first of a run. An 0xA5 inside a cut frame can be taken as a header,
and the frame that follows is then almost always rejected by its check byte
(one false acceptance in 256). To resynchronize, the host waits at least 1.3
ms, sends a sync frame with a fresh token and discards everything before the
matching answer.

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
   * - 0x000000 to 0x000010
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

Every other address answers 0x02, including the rest of 0x000000 to 0x00FFFF
as implemented. Inside a block, an undefined offset or a write to a read-only
register answers 0x01 and changes nothing. The register bus carries one
request at a time. An access that ends with a nonzero status returns zero read
data.

RC registers return their count and clear it. W1C bits clear where a 1 is
written. A strobe bit acts once per write and reads 0.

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
     - 0x00010000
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
     - [0] PLL locked, [1] link ready, [2] ``lvds_lost``, [3] lanes trained, [4] capture active, [5] replay active, [8] word domain in reset, [9] SDRAM domain in reset
   * - 0x000010
     - ``SYS_RESET``
     - W, strobes
     - 0
     - [0] word, [1] SDRAM, [2] USB, [3] core. A 1 requests a reset of that domain.

Each ``SYS_STATUS`` bit passes through a two-flop synchronizer and lags its
source by two to three core clocks. As implemented, bit 1 is the monitor's
``lvds_ready`` (link running and all lanes trained), and bits 4 and 5 always
read 0.

Bits 0 and 1 of ``SYS_RESET`` leave ``regbank`` one clock after the write.
Bits 2 and 3 wait until no response is pending on the core side and the
transmit side has been idle for four clocks, which lets the write's response
reach the chip before the reset. The reset controller holds the domain in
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
     - [0] strobe, start a capture, [1] strobe, stop it, [2] auto-restart after a link loss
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
     - [0] running, [1] done, [2] stopped by the host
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
     - [0] SDRAM A initialized, [1] SDRAM B initialized, [2] the controllers' handshakes differed once (sticky)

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
     - 0x21
     - [3:0] ``G_A``, [7:4] ``G_F``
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

The lane counters are 32 bits. ``UNDERRUN_COUNT`` and the two halves of
``RANGING_COUNT`` saturate, and the other counters wrap. A ``MAP_ENTRY`` read
returns the host's entry, and a ``MAP_HEADER`` read the header last accepted.
Every other offset in the lane's 0x40000 bytes answers 0x01.

The record registers behave as follows, as implemented:

- A lane has one set of staged words, not one per record. Writes of
  ``REC_THETA`` to ``REC_DALPHA`` go to it whatever modem they address, and a
  ``REC_FLAGS`` write of modem ``m`` commits the set as it stands to record
  ``m``. The set keeps its values after the commit.
- A ``REC_THETA`` read of modem ``m`` takes a snapshot of the whole record
  ``m``. Reads of ``REC_TREF`` to ``REC_FLAGS`` return words of the last
  snapshot whatever modem they address.
- A core reset clears ``ranged``, ``stage``, ``alpha`` and ``dalpha`` of all
  records. ``theta_ref``, ``t_ref`` and ``eps21`` keep their contents, which
  are undefined after power-up.

0x1F0000 holds ``RESULT_DROP_COUNT`` (RO, reset 0), the records lost in the
core's merge of the four lanes, saturating at 0xFFFF. Every other address from
0x1F0004 to 0x1FFFFC answers 0x01, and lane 3 answers only up to 0x1EFFFC.

Register access outcomes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Answered 0x01 when
     - Answered 0x03 or 0x04 when
   * - system registers
     - write to a read-only register
     - never
   * - clock-loss monitor, trace, results
     - undefined offset, write to a read-only register
     - 0x04 if no answer in 1,024 core clocks, which no present block needs
   * - core lanes
     - undefined offset, read-only register, ``PREFIX`` of 3, map write refused by the page state, any access during the 256 clocks after a core reset
     - 0x04 as above
   * - LVDS, capture and replay
     - undefined offset, read-only register, refused start, and as implemented any error from ``reg_cdc`` within 128 core clocks
     - 0x03 if the domain's reset is seen at decode, 0x04 for an error from ``reg_cdc`` after 128 core clocks or more

The core answers within the 64 clocks of ``doc/spec.rst`` (Core ports), and
the other core-domain blocks in one clock. An access through ``reg_cdc`` takes
about 8 core clocks when the far block runs.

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
first sample captured is the first one to reach the SDRAM side after the
start, and its position in the front end's stream is not defined any closer.
The capture runs until one of the end causes and then stays in state 3 until
its last burst has been written. With ``CAP_CTRL[2]`` set, a capture that ends
by a link loss waits in state 1 and starts again at word 0 when the link is
back, which overwrites the capture that was cut.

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

A lane counts sample phases from its enable, and each phase without a sample
counts in its ``UNDERRUN_COUNT``. Where the first replayed sample falls in a
lane's input count is therefore set by the time between the lane's enable and
the replay start, which the host does not control to the clock. The host
enables the lanes first and, before any real underrun, reads that position
back as each lane's ``UNDERRUN_COUNT`` (see `Where requests meet`_).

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
  to 0x010000 answer 0x03 while ``SYS_STATUS[8]`` is high and 0x01 for the few
  clocks the crossing needs after the release. A capture in progress ends with
  cause 3 if a burst was in flight, and with ``CAP_CTRL[2]`` set it then
  starts again at word 0. Otherwise, as implemented, it joins the samples
  before and after the gap (see `Open points`_). Replay and the core are not
  affected.
- SDRAM domain. The capture and replay registers return to their reset values,
  ``CAP_LENGTH`` included, so a capture held before the reset can no longer be
  replayed. A capture or replay in progress stops. Both sides of the capture
  and replay FIFOs are emptied, and the core receives no samples until a new
  replay. The controllers repeat their short initialization, and refresh
  pauses only for the length of the reset. Accesses to 0x020000 answer as for
  the word domain, with ``SYS_STATUS[9]``.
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
  progress with cause 3. A replay in progress goes on, and the samples it
  delivers during the reset are lost.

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
   * - map page
     - host entry or header write while the page is scanning or in use
     - refused (0x01), ``MAP_BUSY_COUNT`` increments, the page is unchanged
   * - map page
     - host write decided in the clock of a frame start on its slot
     - refused as for a page in use
   * - map page
     - frame start on a page that is empty, scanning or holds another frame number
     - the frame runs with no owners and ``LATE_MAP_COUNT`` increments
   * - map page
     - host entry write to a complete page
     - accepted, the page becomes empty
   * - lane RC counter
     - host read and an event in the clock the lane decodes the read
     - as implemented the event is lost (see `Open points`_), and an event in the clock after it is counted in the new value
   * - ``RESULTS_DROPS``, ``OVERFLOW_COUNT``, ``UNDERRUN_COUNT`` (capture and replay)
     - host read and an event in the same clock
     - the read returns the count without the event, which is counted after the clear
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
     - the access is served before the reset, answered 0x03, or answered 0x01 while the crossing settles. The host waits for ``SYS_STATUS[9:8]`` to clear.
   * - word or SDRAM block
     - access while the domain is in reset or without its clock
     - answered as in `Register access outcomes`_. After a time-out the crossing refuses further requests with 0x01 until the late answer has arrived.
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
     - with the enable first, the first replayed sample is the lane's input sample number ``k``, where ``k`` is the number of sample phases between the two and reads as the lane's ``UNDERRUN_COUNT`` until the first real underrun. With the replay first, the lane starts at a replayed sample that no register shows.
   * - LVDS alignment
     - retrain written during an alignment
     - the alignment restarts from its first step
   * - ``lvds_train_req``
     - override bit and alignment
     - either keeps the request high

Open points
-----------

These differ between the notes, the specification and the RTL, or are
specified in neither.

- ``SYS_STATUS[1]`` is called "LVDS clock present" in
  ``doc/units/host_bridge.rst``, but ``rtl/shell/gowanda_top.v`` connects the
  monitor's ``lvds_ready`` (link running and lanes trained).
- ``rtl/shell/regbank.v`` answers 0x01 for any ``reg_cdc`` error that comes
  within 128 core clocks. A far domain that is in reset but not yet seen at
  decode, or not yet ready after its release, or a crossing that is stale
  after a time-out, therefore gives the same status as an undefined offset.
  ``doc/units/host_bridge.rst`` (Special cases) says 0x03 or 0x04.
- Undefined offsets of the system block (0x000014 to 0x0000FC and 0x000200 to
  0x00FFFC) answer 0x02, not the 0x01 that ``doc/units/host_bridge.rst`` gives
  for undefined offsets.
- The lane's clear-on-read strobes now act in the clock that samples the
  count. A unit that replaces its count by zero on a clear, rather than by the
  event of that clock, still loses an event that falls in exactly that clock.
- The capture side is not told when the word side stops without a frame error,
  which happens on an LVDS retrain and on a word-domain reset. If no burst is
  in flight, the capture continues after the realignment and joins the two
  parts with no end cause and no count.
- A core reset during a replay resets ``underrun_toggle`` in
  ``rtl/shell/replay_output.v``. If it was high, ``capture_replay`` counts one
  underrun that did not happen. During the same reset ``replay_reader`` counts
  samples as delivered although the full FIFO refused them.
- What an SDRAM-domain reset should do to a held capture is specified nowhere.
  As implemented it clears ``CAP_LENGTH``, although the SDRAM keeps its data.
- The first captured sample and the lane position of the first replayed sample
  are not tied to any register write (see `Capture`_ and `Replay`_). The
  top-level testbench works around the second by reading the lanes'
  ``UNDERRUN_COUNT``.
