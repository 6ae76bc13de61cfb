Pin and bank plan
=================

The LFE5U-85F in CABGA756 has 365 user I/O. The prototype uses 163 of them:
14 LVDS pairs and the training request on the left side, both SDRAMs on the
right side, and the USB bridge, reference clock and board signals on the top.
``constraints/gowanda.lpf`` holds every location and I/O standard, and
``flow/check_pins.py`` checks them against the top level's ports and the
Trellis database (``iodb.json``) on every CI run. The timing budget of each
interface is in ``doc/io_timing.rst``.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used / bonded
   * - 6
     - left
     - 2.5 V
     - 14 LVDS25 input pairs with 100 ohm on-chip termination, training request
     - 29 / 64
   * - 7
     - left
     - 2.5 V
     - spare
     - 0 / 48
   * - 2
     - right
     - 3.3 V
     - SDRAM A data, masks and address
     - 48 / 48
   * - 3
     - right
     - 3.3 V
     - SDRAM A bank and command, all of SDRAM B
     - 64 / 64
   * - 1
     - top
     - 3.3 V
     - USB FIFO, 25.6 MHz reference
     - 16 / 48
   * - 0
     - top
     - 3.3 V
     - reset button, LEDs, lost-clock flag
     - 6 / 56

The right side is completely used. SDRAM A's 56 pins do not fit bank 2 (48),
so its bank address and command pins sit in the top rows of bank 3, next to
bank 2, and SDRAM B takes the other 56 pins of bank 3.

LVDS front end
--------------

Every pair uses the true pin (PIO A or C) with its complement in the same
row. The Trellis database marks R7/T7 as PCLKT6_0/PCLKC6_0, the primary clock
input of bank 6 that can reach the bank's edge clock (ECLKSYNCB). The pins of
a left-side bank carry the IDDRX2F gearing logic, and all 14 pairs sit in rows
47 to 68 of bank 6 (DQS groups LDQ53 and LDQ65), so they share one ECLKSYNCB
and one CLKDIVF.

.. list-table::
   :header-rows: 1

   * - Signal
     - True pin
     - Complement
     - Row, PIO
   * - ``lvds_clk_p``
     - R7
     - T7
     - 47 C (PCLKT6_0)
   * - ``lvds_frame_p``
     - R6
     - T6
     - 50 A
   * - ``lvds_data_p[0]``
     - U6
     - U7
     - 50 C
   * - ``lvds_data_p[1]``
     - R4
     - T5
     - 53 A
   * - ``lvds_data_p[2]``
     - T4
     - U5
     - 53 C
   * - ``lvds_data_p[3]``
     - U4
     - V4
     - 56 A
   * - ``lvds_data_p[4]``
     - V6
     - V7
     - 56 C
   * - ``lvds_data_p[5]``
     - P2
     - P3
     - 59 A
   * - ``lvds_data_p[6]``
     - R3
     - T3
     - 59 C
   * - ``lvds_data_p[7]``
     - N1
     - P1
     - 62 A
   * - ``lvds_data_p[8]``
     - U2
     - U3
     - 62 C
   * - ``lvds_data_p[9]``
     - R1
     - T2
     - 65 A
   * - ``lvds_data_p[10]``
     - W3
     - Y3
     - 65 C
   * - ``lvds_data_p[11]``
     - T1
     - U1
     - 68 A

Port ``p`` uses data pairs ``3p`` to ``3p + 2``. V4 doubles as VREF1_6, which
is free because bank 6 has no referenced standard. ``lvds_train_req``
(LVCMOS25) is on V1, row 68 C, in the same bank.

SDRAM
-----

The SDRAM pins follow the row order of the banks so that each bus stays in
consecutive rows.

.. list-table::
   :header-rows: 1

   * - Bus
     - SDRAM A
     - SDRAM B
   * - ``dq[31:0]``
     - bank 2, rows 11 to 32
     - bank 3, rows 71 to 92
   * - ``dqm[3:0]``
     - bank 2, row 35
     - bank 3, row 68
   * - ``a[11:0]``
     - bank 2, rows 38 to 44
     - bank 3, rows 59 to 65
   * - ``clk``, ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba[1:0]``
     - bank 3, rows 47 and 50
     - bank 3, rows 53 and 56

Every SDRAM pin is LVCMOS33 with fast slew. The pin-by-pin list is in
``constraints/gowanda.lpf``.

Top banks
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Pin
     - Standard
     - Note
   * - ``clk_ref``
     - B29
     - LVCMOS33
     - URC_GPLL1T_IN, dedicated input of the upper right PLL
   * - ``usb_clk``
     - A18
     - LVCMOS33
     - PCLKT1_0
   * - ``usb_d[7:0]``
     - A19, B19, C19, D19, E19, F19, A20, C20
     - LVCMOS33
     - 
   * - ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - D20, F20, A22, B22, C22, D22
     - LVCMOS33
     - 
   * - ``rst_btn_n``
     - A2
     - LVCMOS33
     - pull-up
   * - ``led[3:0]``
     - A3, A4, A5, D7
     - LVCMOS33
     - 
   * - ``lvds_lost_flag``
     - C7
     - LVCMOS33
     - 
