I/O timing budgets
==================

nextpnr does not time paths to pins. In the SDF of ``make pnr SEED=4`` at
commit ``2327024`` (nextpnr 0.11) the I/O logic also carries placeholder
figures only (100 ps setup, 500 ps from clock to input register output, no
pad delay), and every global clock connection has zero delay. Each external
interface therefore has its budget here. The I/O cell figures come from the
Trellis timing database for speed grade 8,
``/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json``, by cell
key and arc. Every other figure is marked assumed, with its reason. Times are
in ns.

Where a budget needs the register in the I/O cell, ``flow/check_io_regs.py``
checks the routed design for it (last section).

Device figures
--------------

The database gives each figure at three corners. We use the smallest and
largest, and where two pins of the same standard are compared, we take both
at the same corner and add the assumed on-die mismatch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Output register, clock to output
     - 1.018
     - ``IOLOGIC:MODE=OREG``, ``CLK`` to ``IOLDO``
   * - Tristate register, clock to enable
     - 0.763
     - ``IOLOGIC:MODE=TSREG``, ``CLK`` to ``IOLTO``
   * - ``ODDRX1F``, clock to output
     - 0.739 to 0.743
     - ``IOLOGIC:MODE=ODDRX1F``, ``CLK`` to ``IOLDO``
   * - Input register setup and hold
     - 0.317 and 0.258
     - ``IOLOGIC:MODE=IREG``, ``DI`` to ``CLK``
   * - ``IDDRX2F`` setup and hold
     - 0.284 and 0.098
     - ``IOLOGIC:MODE=IDDRX2F``, ``DI`` to ``ECLK``
   * - ``IDDRX2F`` edge clock high and low time
     - 1.250 minimum
     - ``IOLOGIC:MODE=IDDRX2F``, ``Width`` of ``ECLK``
   * - LVCMOS33 output buffer
     - 1.819 to 2.193
     - ``PIO:IOTYPE=LVCMOS33``, ``PADDO`` to ``PAD``
   * - LVCMOS33 output enable
     - 2.113 to 2.542
     - ``PIO:IOTYPE=LVCMOS33``, ``PADDT`` to ``PAD``
   * - LVCMOS33 input buffer
     - 0.921 to 0.970
     - ``PIO:IOTYPE=LVCMOS33``, ``PAD`` to ``PADDI``
   * - LVDS input buffer
     - 0.437
     - ``PIO:IOTYPE=LVDS``, ``PAD`` to ``PADDI``
   * - Clock network from an input buffer to the I/O logic
     - 1.5 to 3.0
     - assumed, because neither the database nor nextpnr models the primary clock network
   * - Skew between ``sdram_clk`` and ``sdram_pin_clk`` at the right-side I/O logic
     - 0.3
     - assumed (two PLL outputs on two primary clock networks of the same kind)
   * - Mismatch between two output pins of one bank at one corner
     - 0.15
     - assumed, because the database has one figure per standard, with no term for slew rate, drive or load
   * - Mismatch between two output pins of two banks at one corner
     - 0.35
     - assumed, the one-bank figure plus half the database's corner spread of the LVCMOS33 output buffer (0.374), because each bank has its own VCCIO supply and the two can sit at opposite ends of their tolerance

The buffer figures do not depend on ``SLEWRATE``. The SDRAM and USB outputs
are set to fast slew in ``constraints/gowanda.lpf``, and the default slew may
be slower than the database figure.

SDRAM
-----

Each controller drives its command, address, mask and data pins from output
registers and takes read data in input registers, all clocked by
``sdram_clk``. The SDRAM clock pin is an ``ODDRX1F`` on ``sdram_pin_clk``,
which is ``PIN_CLK_CPHASE`` 4 and ``PIN_CLK_FPHASE`` 4 in ``gowanda_top``,
135 degrees or φ = 2.930 after ``sdram_clk``. T = 7.8125.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Part access time at CAS latency 3, tAC
     - 5.4 maximum
     - assumed, the worse of the -6 and -7 grades of a common 256-Mbit x32 SDR SDRAM
   * - Part output hold, tOH
     - 2.5 minimum
     - assumed, same part
   * - Part input setup and hold, tIS and tIH
     - 1.5 and 0.8
     - assumed, same part
   * - Board flight time, each way
     - 0.3 to 0.5
     - assumed (5 to 8 cm)
   * - Trace mismatch between the clock and any other pin
     - 0.1
     - assumed

The output paths are 1.018 + (1.819 to 2.193) = 2.837 to 3.211 for a
register, 2.876 to 3.305 for the data enable and 2.558 to 2.936 for the clock
pin. At one corner the clock reaches the part d = φ + 0.739 − 1.018 = 2.651
after the command (2.655 at the slow corner).

The skews add up to s = 0.3 + m + 0.1, where m is the pin mismatch. SDRAM B
and the command pins of SDRAM A sit in bank 3 with their clock pins, so m =
0.15 and s = 0.55. SDRAM A's address, mask and data pins sit in bank 2 while
its clock pin is in bank 3 (``doc/pins.rst``), so for them m = 0.35 and s =
0.75.

- Command setup at the part: d − s − tIS = 2.651 − 0.55 − 1.5 = 0.60, and
  0.40 for SDRAM A's address and mask pins.
- Command hold at the part: T − d − s − tIH = 7.8125 − 2.655 − 0.55 − 0.8 =
  3.81, and 3.61 for SDRAM A's address and mask pins.
- Setup of the first word of a write burst, which waits for the enable:
  φ + 2.936 − 3.305 − s − tIS = 0.51, and 0.31 for SDRAM A.

For a read, take the ``sdram_clk`` edge that launches the part's clock edge n
as time 0. The part drives a word from tAC after its edge n − 1 until tOH
after its edge n, so at the FPGA's input buffer the word is valid from
φ + t_ck + 2 t_fl + tAC − T until φ + t_ck + 2 t_fl + tOH, where t_ck is the
clock pin's output path and t_fl one flight. The input register takes it at
T. The clock pin and the input buffer are both taken at their slowest figure
for setup and their fastest for hold, which also covers two banks at
different supplies.

- Read setup: 2T − φ − 2.936 − 2 × 0.5 − tAC − 0.970 − 0.317 − 0.3 = 1.77.
- Read hold: φ + 2.558 + 2 × 0.3 + tOH + 0.921 − T − 0.258 − 0.3 = 1.14.

The worst SDRAM margin is 0.31, on the first word of a write to SDRAM A. The
margins move with the PLL phase in steps of 0.244 (1/8 of the 512 MHz VCO
period). The SDRAM A figures are given where they differ.

.. list-table::
   :header-rows: 1

   * - Phase (degrees)
     - Command setup (A)
     - First write word (A)
     - Command hold (A)
     - Read setup
     - Read hold
   * - 135 (used)
     - 0.60 (0.40)
     - 0.51 (0.31)
     - 3.81 (3.61)
     - 1.77
     - 1.14
   * - 157.5
     - 0.85 (0.65)
     - 0.76 (0.56)
     - 3.56 (3.36)
     - 1.53
     - 1.38
   * - 180
     - 1.09 (0.89)
     - 1.00 (0.80)
     - 3.32 (3.12)
     - 1.28
     - 1.63
   * - 202.5
     - 1.33 (1.13)
     - 1.24 (1.04)
     - 3.08 (2.88)
     - 1.04
     - 1.87

With the database figures the smallest margin is largest at 202.5 degrees
(1.04, read setup and SDRAM A's first write word). Two flight times enter the
read margins and none the command margins, so the best phase moves one step
earlier for about every 0.5 of added round trip. The phase should be set from
the board's measured flight times.

Notes:

- tAC and tOH are specified at the part's test load, which is heavier than
  one FPGA pin. A lighter load makes the data earlier, which helps read setup
  and takes from read hold.
- The turnaround from a read to a write (the part's tHZ against the first
  driven word) is not budgeted here.

LVDS
----

Each pair goes through a ``DELAYF`` into an ``IDDRX2F`` on the 204.8 MHz edge
clock, and ``lvds_align`` centres every lane in its eye by searching the
delay taps (``doc/units/lvds_rx.rst``). Fixed skew between a pair and the
clock is therefore taken out by the search, and the budget is about the eye
that is left and the reach of the delay line. The bit period is UI = 2.441
(409.6 Mb/s), and the forwarded clock edges are centred in the data bits at
the source. Clock and data pass the same LVDS input buffer (0.437), which
therefore cancels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Jitter and duty-cycle distortion of the data against the clock at the source
     - 0.30 peak to peak
     - assumed, front end not yet specified
   * - Intersymbol interference and crosstalk on the board
     - 0.20
     - assumed
   * - Jitter added by the edge clock path
     - 0.10
     - assumed
   * - Duty-cycle distortion of the forwarded clock
     - 0.10
     - assumed
   * - ``IDDRX2F`` setup plus hold
     - 0.382
     - database, as above
   * - ``DELAYF`` tap
     - 0.025
     - assumed, as in ``doc/units/lvds_rx.rst``, because the database has no delay-line figure
   * - Drift between the data path and the edge clock after training
     - 0.10 either way
     - assumed
   * - Skew between pairs
     - up to one UI
     - assumed in the requirements

The register sees a stable region of S = 2.441 − 0.30 − 0.20 − 0.10 − 0.382 =
1.459 (58 taps) in every bit, and 0.982 where it may take either value. The
search finds the region to within one tap and centres on it:

- margin each side = S / 2 − 0.025 − 0.10 = 0.60.

The delay line spans 128 taps, 3.2 or UI + 0.759. If it begins inside a
stable region, the search sees the rest of that region, a transition, and a
second region cut short by the end of the line. The longer of the two pieces
is shortest when the line begins 0.35 into a region, where both are 1.109
(44 taps). The lane is then centred in a piece of which one edge is the end
of the line, not the edge of the eye:

- margin each side = 1.109 / 2 − 0.025 − 0.10 = 0.43.

This 0.43 is the worst LVDS margin. The fragment is far above the 16 taps
that the search asks for before it accepts a lane. The edge clock's high and
low times are 2.441 less an assumed 0.10 of duty-cycle distortion, against
the 1.250 minimum, so 1.09 is left. The word clock comes from ``CLKDIVF`` on
the same edge clock, and the database gives the ``IDDRX2F`` word clock to
edge clock check as zero. The reach of the bit slip against the skew of one
UI is derived in ``doc/units/lvds_rx.rst`` (at most 2.3 UI between two lanes
against slips of −4 to +3 bits).

The front end trains for at least 1.28 ms after its clock starts and for as
long as ``lvds_train_req`` is high. After a clock start the monitor waits
100 us, restarts the edge clock in 80 core clocks (1.6 us) and releases the
word domain, and alignment takes at most 24,400 word clocks (238 us). The
lanes are therefore trained 0.34 ms after the clock starts, 0.94 ms inside
the front end's minimum. ``lvds_train_req`` is high from the word reset until
every lane is trained, so a slower alignment is covered too.
``lvds_train_req`` is a level from a fabric register, and the front end is
assumed to synchronize it.

USB FIFO bridge
---------------

The USB chip drives ``usb_clk``. Status and read data leave the chip after
its clock edge and are registered by the FPGA at the next edge, and the
FPGA's strobes and write data must reach the chip a setup time before the
edge after the one that launched them. T = 16.667.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Chip clock high and low time
     - 7.5 minimum
     - assumed, FT232H-class synchronous 245 FIFO
   * - Chip clock to ``RXF#``, ``TXE#`` and read data valid
     - 1.0 to 7.15
     - assumed, same part
   * - ``RD#``, ``WR#``, ``OE#`` and write data setup and hold at the chip
     - 8.0 and 0
     - assumed, same part
   * - Board flight time, each trace
     - 0.2 to 0.5
     - assumed (short traces on one side of the board)

From the FPGA's clock pin to its I/O logic the clock takes 0.921 + 1.5 = 2.42
to 0.970 + 3.0 = 3.97 (``t_clk``). With input and output registers in the I/O
cells, all on the rising edge:

- Input setup: T + 0.2 + 2.42 − (7.15 + 0.5 + 0.970) − 0.317 = 10.35.
- Input hold: 1.0 + 0.2 + 0.921 − (0.5 + 3.97) − 0.258 = −2.61.
- Output setup at the chip: T − 8.0 − (0.5 + 3.97 + 1.018 + 2.193 + 0.5) = 0.49.
- Setup of the first byte of a write, which waits for the enable:
  T − 8.0 − (0.5 + 3.97 + 0.763 + 2.542 + 0.5) = 0.39.
- Output hold at the chip: 0.2 + 2.42 + 1.018 + 1.819 + 0.2 = 5.66.

The input hold is negative. The chip may change its outputs 1.0 after its
clock edge, which is sooner than the FPGA's clock reaches its registers, so
a rising-edge register in the I/O cell does not close it. We therefore take
``usb_d``, ``usb_rxf_n`` and ``usb_txe_n`` on the falling edge of
``usb_clk`` in the I/O cell, and a fabric register moves each bit to the
following rising edge. The data reach the fabric at the same rising edge as
before, so the bridge's cycles do not change.

- Input setup: 7.5 + 0.2 + 2.42 − (7.15 + 0.5 + 0.970) − 0.317 = 1.18.
- Input hold: 16.667 + 1.0 + 0.2 + 0.921 − (9.17 + 0.5 + 3.97) − 0.258 = 4.89.
- Transfer from the falling-edge register to the fabric register, within the
  clock's low time: 7.5 − 0.364 − 1.59 = 5.55. The 0.364 is
  ``IOLOGIC:MODE=IREG``, ``CLK`` to ``INFF``, and 1.59 is the longest
  routed delay of these connections on the two routed seeds of run 23
  (``usb_txe_n``, 1.586 on seed 2, and ``usb_pad[6]``, 1.280 on seed 1). The
  fabric flip-flop's setup from ``M`` is zero in the database.

nextpnr has no falling-edge path for these registers, so it neither checks
nor reports this half-period transfer. ``flow/check_fall_transfer.py`` does,
on every routed seed from ``make pnr`` and ``make pnr-seeds``. It finds the
ten input registers whose I/O logic has ``CLKIMUX`` "INV", takes the routed
delay of each ``INFF`` connection from the SDF and fails when one exceeds
7.5 − 0.364 − 0, when a register or its connection is missing, or on an
unparsed line. Like the budget, it takes the clock to reach the I/O logic and
the fabric register at the same time, and nextpnr writes no delay for the
global clock routes that would show a difference.

We chose this over an input delay. A ``DELAYG`` with ``DEL_MODE``
"USER_DEFINED" and ``DEL_VALUE`` 120 would give an input hold of 0.39 and a
setup of 7.35, but only at the assumed 25 ps per tap, which is in neither
the database nor nextpnr. At 20 ps per tap the hold would be −0.21.
nextpnr's "SCLK_ZEROHOLD" setting gives 59 taps and would leave −1.13. The
falling-edge capture needs one more figure, the chip's clock high and low
time, but that is a figure of the part's data sheet, whereas the tap delay
can only be measured on the board. Its smaller margin is on setup, which
grows with the clock network delay, whereas with the input delay that
delay takes directly from a hold margin of 0.39.

The inversion is in the I/O logic's input clock mux (``CLKIMUX`` "INV"). An
``IFS1P3DX`` on ``~usb_clk`` gets a LUT inverter and a second global clock
in yosys and nextpnr, so ``host_usb_io`` instantiates the flip-flop as
nextpnr's ``TRELLIS_FF`` with ``CLKMUX`` "INV" and the ``syn_useioff``
attribute that yosys puts on ``IFS1P3DX``. nextpnr then packs it into the
pin's ``SIOLOGIC`` with ``CLKIMUX`` "INV" on the one global ``usb_clk``.

The clock's high time enters the setup, and its low time the hold and the
transfer, so the chip's duty cycle must be confirmed together with its
clock-to-output times.

The outputs and the per-pin enables are registers in the I/O cells
(``OFS1P3DX`` for the data bits, ``OFS1P3BX`` for the strobes and for each
data pin's enable), and each pin has its own ``BB``. Each register takes
the value that its fabric copy takes at the same edge. The fabric copies
remain because the arbiter holds the pin values and ``rd_seen`` and
``wr_seen`` read the strobes back. ``usb_data_oe`` remains as a fabric
register that only the testbenches read.

The table gives the routed delays of ``make pnr SEED=4`` at commit
``2327024``, where every USB register was in the fabric and the eight
enables came from one register through one LUT each. With the fabric
flip-flop's 0.395 clock to output, 0.231 hold and 0.180 LUT from that run's
SDF, the margins were:

.. list-table::
   :header-rows: 1

   * - Path
     - Routed delay at ``2327024``
     - Margin with fabric registers
     - Margin now
   * - pad to ``data_in_q``, shortest (``usb_d[4]``)
     - 0.629
     - input hold −1.95
     - 4.89 (setup 1.18)
   * - ``usb_data_out`` to pad, longest (``usb_d[0]``)
     - 1.840
     - output setup −0.73
     - 0.49
   * - ``usb_data_oe`` to enable of ``usb_d[2]``
     - 1.043 + 0.180 + 0.886
     - first write byte −1.35
     - 0.39
   * - ``usb_siwu_n`` to pad
     - 1.151
     - output setup −0.04
     - 0.49
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` to pad
     - 0.914, 0.908, 0.740
     - output setup 0.20, 0.20, 0.37
     - 0.49

The smallest USB margin is now 0.39, on the first byte of a write. It
depends almost entirely on the assumed clock network delay, and each 0.1
more of that delay takes 0.1 from it. The outputs are set to fast slew in
``constraints/gowanda.lpf`` so that the buffer is the one that the database
figure describes.

I/O register check
------------------

``flow/check_io_regs.py`` reads a routed nextpnr netlist (``--write``) and
this table. For every port it finds the pin's ``TRELLIS_IO`` and the I/O
logic cell at the same site (``IOLOGIC`` or ``SIOLOGIC``), and checks that
the cells listed are there and wired to the pin, and that the I/O logic runs
on the clock given. ``IREG``, ``OREG`` and ``TSREG`` are the input, output
and tristate registers (``IFS1P3*`` and ``OFS1P3*`` after packing). The
check fails on a missing netlist, section, table or port and on an unparsed
row. ``make check-io SEED=n`` runs it on ``$(BUILD)/pnr/seedn/routed.json``.

.. list-table::
   :header-rows: 1

   * - Ports
     - I/O cells
     - Clock
   * - ``sda_dq[31:0]``, ``sdb_dq[31:0]``
     - IREG OREG TSREG
     - ``sdram_clk``
   * - ``sda_a[11:0]``, ``sda_ba[1:0]``, ``sda_dqm[3:0]``, ``sda_cke``, ``sda_cs_n``, ``sda_ras_n``, ``sda_cas_n``, ``sda_we_n``
     - OREG
     - ``sdram_clk``
   * - ``sdb_a[11:0]``, ``sdb_ba[1:0]``, ``sdb_dqm[3:0]``, ``sdb_cke``, ``sdb_cs_n``, ``sdb_ras_n``, ``sdb_cas_n``, ``sdb_we_n``
     - OREG
     - ``sdram_clk``
   * - ``sda_clk``, ``sdb_clk``
     - ODDRX1F
     - ``sdram_pin_clk``
   * - ``lvds_data_p[11:0]``, ``lvds_frame_p``
     - IDDRX2F DELAYF
     - ``word_clk``
   * - ``usb_d[7:0]``
     - IREG OREG TSREG
     - ``usb_clk``
   * - ``usb_rxf_n``, ``usb_txe_n``
     - IREG
     - ``usb_clk``
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - OREG
     - ``usb_clk``

``make check-io BUILD=build SEED=4`` (working tree on top of ``867b8cd``, on
the routed design of ``make pnr SEED=4`` at commit ``2327024``) passes the
112 SDRAM and 13 LVDS ports and fails all 14 USB ports, as described above.
On a copy of that netlist in which the output register of ``sda_a[3]`` was
moved into the fabric, it also reports ``sda_a[3]`` as driven by the fabric
flip-flop ``a_q``.

With the USB registers in the I/O cells (working tree on top of
``e08a579``), we routed a small top level that holds ``host_bridge``, the
eight ``BB`` and four LED outputs (``flow/pnr.sh`` seed 4 with ``NETLIST``
set, nextpnr 0.11). The check passes all 14 USB ports there. In that run
each data pin's ``SIOLOGIC`` has ``CLKIMUX`` "INV", ``CLKOMUX`` "CLK" and
input, output and tristate registers, and the design has one ``DCCA``. The
small top level is not kept in the repository, and the full design has not
been routed with this change.

Limits
------

- Every assumed figure must be replaced by the fitted parts' data sheets and
  the board's measured flight times and clock network delay before the
  margins can be relied on.
- Not budgeted: the SDRAM turnaround from read to write, the jitter of
  ``clk_ref`` at the PLL, and the board pins (``rst_btn_n``, ``led``,
  ``lvds_lost_flag``, ``lvds_train_req``), which are asynchronous levels.
- The check confirms where the registers are, not their timing. No tool in
  the flow times these paths.
