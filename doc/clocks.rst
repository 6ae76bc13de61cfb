Clock and reset plan
====================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``lvds_eclk``
     - 204.8 MHz
     - forwarded clock on PCLKT6_0 (R7), ECLKSYNCB in ``lvds_rx``
     - IDDRX2F of the 13 data and frame pairs
   * - ``word_clk``
     - 102.4 MHz
     - CLKDIVF divide by 2 of ``lvds_eclk``
     - lane alignment, capture FIFO write side, alive counter
   * - ``sdram_clk``
     - 128 MHz
     - EHXPLLL CLKOP, VCO 512 MHz / 4, feedback from CLKOP
     - both SDRAM controllers, capture and replay
   * - ``sdram_pin_clk``
     - 128 MHz, shifted
     - EHXPLLL CLKOS, ``PIN_CLK_CPHASE`` and ``PIN_CLK_FPHASE``
     - the ODDRX1F of the two SDRAM clock pins only
   * - ``core_clk``
     - 51.2 MHz
     - EHXPLLL CLKOS2, VCO / 10
     - core, register bank, results FIFO and trace buffer write sides, clock-loss monitor
   * - ``usb_clk``
     - 60 MHz
     - USB FIFO chip's clock output on PCLKT1_0 (A18)
     - USB bridge, results and trace read sides
   * - ``clk_ref``
     - 25.6 MHz
     - board oscillator on the PLL input B29 (assumed frequency)
     - PLL reference, reset controller

``constraints/gowanda.lpf`` gives every clock its frequency and
``flow/check_constraints.py`` checks them against this table. The LVDS path
has no PLL, so nothing relocks when a front end returns. ``core_clk`` and
``sdram_clk`` share the PLL, but every crossing between them is asynchronous,
because nextpnr takes no exception for them and the logic must not depend on
their phase. The phase of ``sdram_pin_clk`` and the pin timing of every
interface are budgeted in ``doc/io_timing.rst``.

Resets
------

``reset_ctrl`` makes one active-low reset per domain, each asserted
asynchronously and released after three clocks of its own domain
(``reset_sync``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
   * - ``word_rst_n``
     - button, PLL unlock, SYS_RESET bit 0, clock-loss monitor (``word_hold_n``)
   * - ``sdram_rst_n``
     - button, PLL unlock, SYS_RESET bit 1
   * - ``usb_rst_n``
     - button, PLL unlock, SYS_RESET bit 2
   * - ``core_rst_n``
     - button, PLL unlock, SYS_RESET bit 3
   * - alive counter reset
     - button only, so that a returning LVDS clock is seen while the word domain is held

A SYS_RESET write toggles a request flop on ``core_clk`` that no reset
clears. The reference clock domain sees the toggle through ``cdc_sync``,
holds the domain's reset for 16 reference clocks and releases it. The write
that asks for a core reset is acknowledged before the reset arrives.

Inside a domain a reset net is kept short where its logic spreads:

- The word reset enters ``lvds_align`` through five ``reset_sync`` stages,
  one for each port's three pairs and one for the frame pair with the
  alignment sequence. The register port and the write side of the capture
  crossing take ``word_rst_n`` itself. The lane history, the bit selectors,
  the sample bytes and the captured sample have no reset, because each of
  them is overwritten before it is used.
- Capture and replay take ``capture_rst_n``, a second ``sdram_clk``
  synchronizer, through two ``reset_stage`` copies per group: the crossing's
  near end, the writer, the reader, each controller, each replay FIFO and the
  register block. A copy asserts at once with the raw reset
  (``capture_arst_n``, on ``clk_ref``) and releases one clock after its
  input, so every group leaves reset in the same clock, two clocks after the
  synchronizer, and the two controllers stay in lockstep. The routes from the
  synchronizer to the copies and from the copies to their flops are paths of
  ``sdram_clk`` and stay short, where one net to every flop of the domain
  spanned the die (10.5 ns, run 11 of ``runs/pnr_closure.rst``).
- The SDRAM reset reaches the far end of the capture crossing through one
  register per hop (``capture_link``). It is held for 16 clocks after
  ``sdram_rst_n`` rises, so all hops are in reset together for at least 12
  clocks and no entry or credit survives it.
- The core (``ofdma_sync_core``) takes ``core_rst_n`` through a ``DCCA``
  onto a global line, inverted, so that the flops' reset pins take it active
  high and no inverter stands between the global line and them. Its 21,330
  reset pins spread over most of the die, and the fabric net that fed them
  and the rest of the core domain (22,373 pins) took 41,087 routed wires,
  3.2% of the design's (run 21 seed 1), and had the most
  overused wires of any net in a router2 run that did not converge
  (``runs/pnr_closure.rst``). The release still comes from the one
  synchronizer flop. nextpnr gives the global line no delay in its timing
  (it writes 0 ns for the ``DCCA`` and its routes in the SDF), so the slack it
  reports for the release is optimistic by the global line's insertion
  delay. On seed 1 of run 22 the release reaches the ``DCCA`` 5.4 ns after
  the clock edge and has 14.1 ns of slack in the 19.5 ns ``core_clk``
  period. The other core-domain blocks and the crossings that read the
  core reset keep the fabric net.

Crossings
---------

Every crossing is reset as a whole. Each FIFO side takes its own domain's
reset at once and the other domain's reset through two flops on its own
clock, so it never changes part-way through its clock for a reset of the
other domain, and both ends are empty before either is released. The first
of the two flops reaches the second through one LUT, which ANDs it with the
side's own reset stage. This
needs every domain reset to last at least three clocks of the other side,
which ``reset_ctrl`` (16 reference clocks) and ``capture_link`` (16
``sdram_clk`` clocks) give. Each handshake receiver takes a request as seen
when its reset ends, and a request that meets a reset is answered by a
time-out with an error.

A level that crosses leaves a flip-flop of its own clock, never a decode of
several state bits, because such a decode can pulse while the bits change
and the far side may sample the pulse. The replay and capture active levels
are registered in ``capture_replay`` and the trained level in
``lvds_align`` for that reason, and the two domain-reset levels are
synchronized with their own polarity and inverted after ``cdc_sync``. The
transmit idle level of ``host_bridge`` is the one exception. It is decoded
from ``usb_clk`` flops of the USB interface, the transmitter and the
response FIFO (``tx_idle`` and not ``tx_busy``), and a pulse on it is
ignored because the quiet flag needs it for four core clocks in a row. The
core-side terms join it after the synchronizer.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Module
   * - ``word_clk``
     - ``sdram_clk``
     - captured samples, two FIFOs
     - ``cdc_async_fifo`` in EBR beside bank 6, Gray pointers, then registered hops on ``sdram_clk``
     - ``capture_link``
   * - ``sdram_clk``
     - ``word_clk``
     - read pointers and SDRAM-side reset of the capture FIFOs
     - Gray pointers and the far reset, each through two flops
     - ``capture_link``
   * - ``sdram_clk``
     - ``core_clk``
     - replay samples, two FIFOs
     - ``cdc_async_fifo``, Gray pointers
     - ``capture_replay``
   * - ``core_clk``
     - ``sdram_clk``
     - replay underrun toggle, LVDS lost level
     - ``cdc_sync``
     - ``capture_replay``
   * - ``sdram_clk``
     - ``core_clk``
     - replay active level (``SYS_STATUS[5]`` and the replay output), SDRAM-domain reset level that clears the replay underrun toggle
     - ``cdc_sync``
     - ``capture_replay``
   * - ``sdram_clk``
     - ``core_clk``
     - capture active level and SDRAM-domain reset level (``SYS_STATUS[4]`` and ``[9]``)
     - ``cdc_sync``
     - ``regbank``
   * - ``usb_clk``
     - ``core_clk``
     - command bytes
     - ``cdc_async_fifo``
     - ``host_bridge``
   * - ``core_clk``
     - ``usb_clk``
     - responses, result records
     - ``cdc_async_fifo``
     - ``host_bridge``, ``results_fifo``
   * - ``usb_clk``
     - ``core_clk``
     - USB-domain reset view, bulk read done toggle, transmit idle level
     - ``cdc_sync``, the idle level filtered by four quiet clocks
     - ``host_bridge``
   * - ``core_clk``
     - ``usb_clk``
     - core-domain reset view
     - ``cdc_sync``
     - ``host_bridge``
   * - ``core_clk``
     - ``usb_clk``
     - trace samples
     - dual-clock EBR, complete before the response that reports the trace done enters the response FIFO
     - ``trace_buffer``, ``host_bridge``
   * - ``core_clk``
     - ``sdram_clk``, and back
     - capture and replay registers
     - ``reg_cdc`` toggle handshake, data held stable
     - ``regbank``
   * - ``core_clk``
     - ``word_clk``, and back
     - LVDS registers
     - ``reg_cdc`` with time-out, so a lost word clock gives an error
     - ``regbank``
   * - ``word_clk``
     - ``core_clk``
     - alive toggle, trained status, word-domain reset level (``SYS_STATUS[8]``)
     - ``cdc_sync`` (synthesis merges the two trained synchronizers into one)
     - ``lvds_clock_monitor``, ``regbank``
   * - PLL (asynchronous)
     - ``core_clk``
     - lock level (``SYS_STATUS[0]``)
     - ``cdc_sync``
     - ``regbank``
   * - ``core_clk``
     - ``clk_ref``
     - SYS_RESET requests
     - toggle and ``cdc_sync``
     - ``reset_ctrl``
   * - each reset source
     - every domain
     - reset release
     - ``reset_sync``
     - ``reset_ctrl``

Routed delays
-------------

After routing, ``flow/crossings.py`` (a nextpnr post-route script) lists the
routed delay of every connection between flip-flops on different clocks,
directly or through any depth of LUT and carry cells, into a data pin
(``M``, ``DI``, ``CE``) or the set/reset pin (``LSR``). A connection through
logic gives the number of cells passed (``levels``) and the number of source
flops of that clock and file (``sources``, counted up to 32). The contents
of distributed RAM and the data of block RAM are not traced, only the
addresses and pointers, so the data words of the FIFOs and the trace memory
do not appear. Neither does the PLL lock level, whose source is not a flop.
``flow/check_crossings.py`` fails on a clock pair that this table does not
list, on any connection longer than the period of the faster clock, and on
a data or synchronous reset connection through logic into any flop other
than those of the transmit idle synchronizer. It checks clock pairs only,
not the module of each row. It also fails on a
list with no connection, or with a connection that lacks its pin kind or
logic depth. That bounds a Gray pointer's bit-to-bit skew, and a
handshake's data path, which is held stable for at least two destination
clocks before the request is seen. The results are in the place-and-route
records in ``runs/``.

An asynchronous reset from another clock is allowed only where a domain
reset is asserted, from ``reset_ctrl`` on ``clk_ref`` (its own flops and its
``reset_sync`` and ``cdc_sync`` stages, matched by source file) or from the
clock-loss hold of ``lvds_clock_monitor`` on ``core_clk``, and its delay is
bounded like any other connection. Each such reset passes one LUT that
combines the domain's reset sources, which the check allows because all of
them assert the reset. The check fails on any other, because the
flops it clears would change part-way through a clock of registers that it
does not clear. A synchronous reset from another clock is checked like a
data pin.

For the capture crossing the bound stays one ``sdram_clk`` period (7.8 ns),
against the 9.8 ns of ``word_clk``. Both sides of the capture FIFOs now sit
beside bank 6, so a pointer bit only crosses the few columns between the
write and read logic. The span of the die is covered after the crossing by
four registered hops on ``sdram_clk``, which are ordinary paths of one clock
and are timed by nextpnr like any other (``doc/units/capture_replay.rst``).
