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

The buffer figures do not depend on ``SLEWRATE``. The SDRAM pins are set to
fast slew, but the USB pins have no ``SLEWRATE`` in ``constraints/gowanda.lpf``
and so take the default, which may be slower than the database figure.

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
after the command (2.655 at the slow corner), and the skews add up to
s = 0.3 + 0.15 + 0.1 = 0.55.

- Command setup at the part: d − s − tIS = 2.651 − 0.55 − 1.5 = 0.60.
- Command hold at the part: T − d − s − tIH = 7.8125 − 2.655 − 0.55 − 0.8 = 3.81.
- Setup of the first word of a write burst, which waits for the enable:
  φ + 2.936 − 3.305 − s − tIS = 0.51.

For a read, take the ``sdram_clk`` edge that launches the part's clock edge n
as time 0. The part drives a word from tAC after its edge n − 1 until tOH
after its edge n, so at the FPGA's input buffer the word is valid from
φ + t_ck + 2 t_fl + tAC − T until φ + t_ck + 2 t_fl + tOH, where t_ck is the
clock pin's output path and t_fl one flight. The input register takes it at
T. The clock pin and the input buffer are taken at one corner.

- Read setup: 2T − φ − 2.936 − 2 × 0.5 − tAC − 0.970 − 0.317 − 0.3 = 1.77.
- Read hold: φ + 2.558 + 2 × 0.3 + tOH + 0.921 − T − 0.258 − 0.3 = 1.14.

The worst SDRAM margin is 0.51, on the first word of a write. The margins
move with the PLL phase in steps of 0.244 (1/8 of the 512 MHz VCO period).

.. list-table::
   :header-rows: 1

   * - Phase (degrees)
     - Command setup
     - First write word
     - Command hold
     - Read setup
     - Read hold
   * - 135 (used)
     - 0.60
     - 0.51
     - 3.81
     - 1.77
     - 1.14
   * - 157.5
     - 0.85
     - 0.76
     - 3.56
     - 1.53
     - 1.38
   * - 180
     - 1.09
     - 1.00
     - 3.32
     - 1.28
     - 1.63
   * - 202.5
     - 1.33
     - 1.24
     - 3.08
     - 1.04
     - 1.87

With the database figures the smallest margin is largest at 180 and 202.5
degrees (1.00 and 1.04). Two flight times enter the read margins and none the
command margins, so the best phase moves one step earlier for about every 0.5
of added round trip. The phase should be set from the board's measured flight
times.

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
cells:

- Input setup: T + 0.2 + 2.42 − (7.15 + 0.5 + 0.970) − 0.317 = 10.35.
- Input hold: 1.0 + 0.2 + 0.921 − (0.5 + 3.97) − 0.258 = −2.61.
- Output setup at the chip: T − 8.0 − (0.5 + 3.97 + 1.018 + 2.193 + 0.5) = 0.49.
- Setup of the first byte of a write, which waits for the enable:
  T − 8.0 − (0.5 + 3.97 + 0.763 + 2.542 + 0.5) = 0.39.
- Output hold at the chip: 0.2 + 2.42 + 1.018 + 1.819 + 0.2 = 5.66.

The input hold is negative. The chip may change its outputs 1.0 after its
clock edge, which is sooner than the FPGA's clock reaches its registers, so
the register in the I/O cell alone does not close it. Either of two changes
would:

- An input delay of about 3.0 (``DELAYG``, ``DEL_MODE`` "USER_DEFINED",
  ``DEL_VALUE`` 120 at the assumed 25 ps) gives an input hold of 0.39 and a
  setup of 7.35. In a small test design yosys and nextpnr pack such a
  ``DELAYG`` and an ``IFS1P3DX`` into one ``SIOLOGIC`` of the top bank, but
  the tap delay is not in the database, so the setting must be confirmed on
  the board. nextpnr turns ``DEL_MODE`` "SCLK_ZEROHOLD" into 59 taps (about
  1.5), which would leave the hold at −1.13.
- Capture on the falling edge of ``usb_clk`` gives an input setup of
  7.5 + 0.2 + 2.42 − (7.15 + 0.5 + 0.970) − 0.317 = 1.18 and a hold of
  16.667 + 1.0 + 0.2 + 0.921 − (9.17 + 0.5 + 3.97) − 0.258 = 4.89. The I/O
  logic's input clock mux has an inverting setting (``CLKIMUX`` ``INV`` in
  the Trellis tile database), but in the same test design an ``IFS1P3DX``
  on ``~usb_clk`` got a LUT inverter and a second global clock instead, so
  this needs more than an RTL change.

The output setup of 0.39 is thin and depends almost entirely on the assumed
clock network delay. Each 0.1 more of it takes 0.1 from the margin.

None of the USB pins has its register in the I/O cell in the routed design of
``make pnr SEED=4`` at commit ``2327024``. ``host_usb_io`` keeps
``data_in_q``, ``rxf_n_q``, ``txe_n_q``, ``usb_data_out``, ``usb_rd_n``,
``usb_wr_n``, ``usb_oe_n`` and ``usb_siwu_n`` in fabric flip-flops, and the
eight tristate enables come from the single ``usb_data_oe`` register through
one LUT each. From that run's SDF, with the fabric flip-flop's 0.395 clock to
output, 0.231 hold and 0.180 LUT:

.. list-table::
   :header-rows: 1

   * - Path
     - Routed delay
     - Margin today
     - Margin with I/O registers
   * - pad to ``data_in_q``, shortest (``usb_d[4]``)
     - 0.629
     - input hold −1.95
     - −2.61, or 0.39 with the input delay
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

To put the registers in the I/O cells, ``host_usb_io`` would instantiate them:
``IFS1P3DX`` for ``usb_d`` and ``IFS1P3BX`` (preset by the reset) for
``usb_rxf_n`` and ``usb_txe_n``, each behind the ``DELAYG`` above,
``OFS1P3BX`` for the four strobes, ``OFS1P3DX`` for each data output bit and
one ``OFS1P3BX`` per data pin for its enable, with a ``BB`` per pin in place
of the top level's
``assign usb_d = usb_data_oe ? usb_data_out : 8'bz``. Each register takes
the value that the fabric register takes today, at the same edge, so the
protocol timing does not change. The fabric copies of the strobes stay for
``rd_seen`` and ``wr_seen``, which read them back.

The USB bridge therefore misses its budget today, by 1.95 on input hold and
1.35 on output setup. With the registers in the I/O cells the outputs pass
with 0.39, and the input hold still needs the input delay or the capture on
the falling edge.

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
