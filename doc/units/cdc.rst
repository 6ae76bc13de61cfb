Clock-domain crossing library
=============================

Every crossing in the shell is built from five modules in ``rtl/shell``. They
treat every pair of clocks as asynchronous, including ``core_clk`` and
``sdram_clk``, which come from one PLL.

.. list-table::
   :header-rows: 1

   * - Module
     - Use
     - Latency
   * - ``cdc_sync #(W)``
     - levels and Gray-coded buses, two flops marked ``ASYNC_REG``
     - two destination clocks
   * - ``reset_sync``
     - domain reset, asynchronous assertion, synchronous release
     - release on the third clock
   * - ``cdc_async_fifo #(W, AW)``
     - sample streams, Gray pointers, first-word-fall-through read
     - a word is readable six to seven read clocks after it is written
   * - ``cdc_handshake #(WQ, WR, TIMEOUT)``
     - one request and its response, toggle protocol
     - about four clocks each way
   * - ``reg_cdc #(TIMEOUT)``
     - the register bus into another domain, built on ``cdc_handshake``
     - about nine near clocks for a far block that answers at once

Crossing reset
--------------

A crossing is reset as a whole, but each side takes the other side's reset on
its own clock. A side enters reset at once, without a clock, for its own
domain reset. For the other domain's reset it enters reset just after one of
its own clock edges, from a register, so that nothing it drives changes
part-way through its clock. Registers behind it that no reset clears
therefore see an ordinary change at an edge. Each side leaves reset three of
its own clocks after its own reset ends and two after it sees the other one
end.

``cdc_async_fifo`` does this with two ``ASYNC_REG`` flops per side
(``rrst_meta`` and ``wside_rst_n`` on the write side, ``wrst_meta`` and
``rside_rst_n`` on the read side), cleared by their own side's reset. The
first samples the other side's reset input. The second is the side reset
itself: it takes the AND of the first and of the side's own release chain
(``wown_stage``, ``rown_stage``, two flops), so it equals the AND of a
three-flop ``reset_sync`` and a two-flop synchronizer clock for clock, and it
drives the asynchronous clear of every register of the side from one flop. While either side is in reset ``wfull`` and
``rempty`` are high on that side. The memory keeps its contents, but no
pointer can reach them.

No side ever uses the other side's stale pointer. Take a write reset that
asserts at time T (the read reset is the same with the sides swapped):

- ``wgray`` clears at T, which can change many bits at once, so the read
  side's first synchronizer flop may take any mix of old and new bits.
- The read side sees the mix no earlier than in ``wgray_meta`` at its first
  edge after T, in ``wgray_sync`` at the second and in ``wbin_at_r`` at the
  third. ``wbin_at_r`` is first used by a register at the fourth edge.
- The reset passes ``wrst_meta`` and ``rside_rst_n``. Even if ``wrst_meta``
  misses the first edge, ``rside_rst_n`` falls at the third, and the read
  side is cleared a clock-to-out and a route after it, before the fourth.
- While the read side is in reset its synchronizer flops are held at zero,
  and ``wgray`` stays zero while the write side is in reset. On release the
  read side samples either zero or pointers of words written after the
  reset, which move one bit at a time.

The read side therefore computes its level and empty flag from pointers of
one moment only. The argument needs one condition from the user. A domain
reset must last at least three clocks of the other side, so that the other
side cannot miss it and enters reset before the reset side is released and
its pointer synchronized. ``reset_ctrl`` holds every domain reset for 16
reference clocks (625 ns), and ``capture_link`` holds the read reset of the
capture FIFOs for at least 16 ``sdram_clk`` clocks, well above three clocks
of the slowest domain (59 ns at 51.2 MHz). A side whose clock stops does not
follow the other side's reset until its clock runs again. The only clock
that stops is the LVDS word clock, and the clock-loss monitor then holds the
whole word domain in reset, which clears the write side of the capture FIFOs
by its own reset.

Up to three clocks after the other side's reset, a side still works on the
old contents. After a write reset the read side can still deliver words
written before it, in order. After a read reset the write side can still
accept up to three words, which its own reset then drops although they were
written after the read reset began. A writer that must not lose words across
a reset of the reading domain cannot rely on ``wfull`` alone. This is the
price of taking the other reset at a clock edge.

``cdc_handshake`` takes the other side's reset the same way, through
``drst_meta`` and ``drst_seen`` at the source and ``srst_meta`` and
``srst_seen`` at the destination. These side resets clear the protocol flops
(the toggles, ``seen``, the ready flag and its synchronizer). The flops that
face the application (``busy``, ``sdone``, ``stimeout``, ``sdown`` at the
source, ``serving`` and ``dvalid`` at the destination) run on their own
domain reset only, which keeps every request that a far reset catches
visible until it has been answered.

Each toggle passes three registers of the receiving clock before it is used
(``req_meta``, ``req_sync``, ``req_at_d`` and ``ack_meta``, ``ack_sync``,
``ack_at_s``), one more than the other side's reset. With two, a toggle
cleared by a reset could be acted on one clock before the reset arrives:

- A source reset clears ``req_toggle``. With the toggle through two flops,
  and the reset one clock late because ``srst_meta`` missed its first edge,
  the destination would see a changed toggle and deliver the previous
  request a second time.
- A destination reset clears ``ack_toggle``. The source would see the
  toggles equal while its ready flag was still high and end the request with
  ``sdone`` and the previous answer.

With the third register the side is in reset before the toggle is used. A
far reset reaches the source's ready flag through the side reset or through
``ready_meta`` and ``ready_sync`` no later than the third source clock, and
``busy`` tests the ready flag before the toggles, so the request ends with
``sdown``. The destination raises its ready flag one clock after its release
and takes the request toggle as seen, and the source launches a request only
while it sees that flag, so the toggles agree after every reset. The same
condition as for the FIFO applies: a domain reset must last at least three
clocks of the other side.

``capture_replay`` clears the underrun toggle of ``replay_output``, which
lives on ``core_clk`` but follows the SDRAM reset, through a ``cdc_sync`` of
``sdram_rst_n`` on ``core_clk``. The toggle therefore changes at a core clock
edge. The SDRAM reset lasts far longer than the two clocks of this path, so
the toggle is clear before the SDRAM side leaves reset and compares it with
its own cleared copy.

FIFO
----

The write side keeps a binary and a Gray pointer and sees the read pointer
through two ``ASYNC_REG`` flops and a Gray-to-binary register, and the read
side does the same in the other direction. ``wfull`` is registered. It is set
from the count and the write of the clock before, which bound the count, so
the FIFO still holds exactly ``2^AW`` entries in its memory. The read side
has two output stages after the memory, a fabric register behind the block
RAM's own and the ``rdata`` register, because the block RAM's clock-to-out
(about 4.1 ns) leaves too little of a 171 MHz clock for the logic that reads
``rdata``. The FIFO therefore holds up to ``2^AW + 2`` entries.

``wlevel`` and ``rlevel`` are registered and lag their side by one clock.
``wlevel`` counts entries in the memory as the write side sees them, which
can be more than are really there. ``rlevel`` counts entries the read side
can reach, the two output stages included, and can still include the entry
taken in the clock before. A user that sizes a transfer from a level keeps a
margin of a few entries for this.

Handshake
---------

A strobe on ``sreq`` while ``sbusy`` is low starts a transfer. The source
stores ``sdata`` and flips its request toggle. The destination sees the
toggle two clocks later and strobes ``dvalid`` with ``ddata``, which is the
source's held register and stays stable until the transfer ends. The
application answers with a ``dack`` strobe and ``drsp``. The destination
stores ``drsp`` and sets its acknowledge toggle equal to the request toggle.
When the source sees the two toggles equal it strobes ``sdone`` with ``srsp``.

Every accepted request ends in exactly one ``sdone`` or one ``stimeout``:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - answer within ``TIMEOUT`` source clocks
     - ``sdone`` with the answer to this request
   * - no answer within ``TIMEOUT`` clocks
     - ``stimeout``, and the source becomes stale
   * - request while stale
     - ``stimeout`` in the next clock, nothing is sent
   * - request while the destination is not ready
     - ``stimeout`` with ``sdown`` in the next clock, nothing is sent
   * - destination or crossing reset while a request is in flight
     - ``stimeout`` with ``sdown`` in the clock after the reset reaches the source
   * - source reset
     - the transfer is dropped together with its requester

A stale source keeps its request toggle and data and refuses new requests
until the late answer has come back. The late answer is dropped. We do this
because the destination may still be reading ``ddata`` for the late request,
and a new request would change it under the reader.

The destination answers an application that still owes a ``dack`` across a
crossing reset. It stays not ready until that ``dack`` arrives and then drops
it, so an old answer is never paired with a new request. In its first ready
clock it takes the synchronized request toggle as already seen (design
review finding R5). With both toggles cleared together this is always the
reset value, but it also holds if a toggle were ever left set.

Register bridge
---------------

``reg_cdc`` passes ``{reg_we, reg_addr, reg_wdata}`` as the request and
``{far_reg_err, far_reg_rdata}`` as the response. The near side has the
register bus ports of the core domain, and the far side the same names with
the prefix ``far_``. ``reg_req`` is still high in the clock of ``reg_ack``, so
the bridge takes a new request no earlier than the clock after it. A time-out,
a refused request and a far side in reset all give ``reg_ack`` with
``reg_err`` and zero read data. ``reg_down`` marks an error of a far side
that was not ready (``sdown``), and ``reg_late`` any other time-out, so that
the register bank can answer each with its own status. The far bus holds ``far_reg_req`` until
``far_reg_ack``, even across a near-side reset.

A write that ends in an error may still have been carried out, because the far
block can answer after the time-out. Software reads the register back when it
needs to know.

The time-out is set by the instance. With ``TIMEOUT`` 32 at 51.2 MHz the bridge
waits 625 ns. The far blocks of this design answer in one or two of their own
clocks, and a complete access takes about nine core clocks.

Timing of the crossings
-----------------------

nextpnr times no path between unrelated clocks, so every crossing carries a
routed-delay bound that the crossing check reads from the report:

- Gray pointers of ``cdc_async_fifo``: the skew between the bits of one
  pointer must stay below one period of the faster clock.
- ``cdc_handshake`` data (``data_hold`` to the destination reader, and
  ``rsp_hold`` to ``srsp``): the data is stable for at least two clocks of the
  reader before it is used, so the path must be shorter than two reader
  periods.
- Synchronizer inputs must have no logic between the launching flop and the
  first ``ASYNC_REG`` flop. Every module registers the signal it sends.
- The other side's reset reaches the clear pins of a side from the last flop
  of its synchronizer: directly in ``cdc_async_fifo`` (``wside_rst_n``,
  ``rside_rst_n``) and through one LUT in ``cdc_handshake`` (``drst_seen``,
  ``srst_seen``). That is a path of one clock, which nextpnr times to the
  ``LSR`` pins like any other, and it must settle within the clock for the
  argument of the crossing reset to hold.
- An asynchronous reset from another clock fails the check unless it is a
  domain reset from ``reset_ctrl`` or the clock-loss hold.

Verification
------------

The testbenches in ``tb/cdc`` run under Verilator with each clock at a random
period from 3 to 27 ns per seed. ``make test-cdc`` runs twelve seeds of each.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_cdc_sync``
     - two-clock latency, reset asserted without a clock, release on the third clock
   * - ``tb_cdc_fifo``
     - data in order with unique values (no stale, lost or repeated entry, and
       words written before a write reset only until the read side follows),
       full and empty from the third clock of the other side's reset, level
       bounds, drain, every output changing only at its own clock edge outside
       its own reset, a write and a read in the first clock after each reset
       ends
   * - ``tb_cdc_handshake``
     - every answer belongs to its own request, no answer without a request,
       every request answered within ``TIMEOUT`` plus eight clocks, no phantom
       or repeated request at the destination, late answers and ignored strobes,
       outputs and protocol flops changing only at their own clock edge outside
       their own reset, a request and a spurious ``dack`` in the first clock
       after each reset and after each side reset ends
   * - ``tb_reg_cdc``
     - read data against a shadow of the far registers, bus protocol on both
       sides, an acknowledge for every request, slow far answers, ``reg_down``
       for a request made while the far reset has been low for three near
       clocks, outputs and protocol flops changing only at their own clock
       edge, a request in the first clock after each reset and after each side
       reset ends

Each testbench resets each side alone, and both together, in mid-traffic,
30 times (``tb_cdc_fifo`` 24 times), each reset starting at a random point of
its clock and lasting at least three clocks of the other side. Each also
fails when its traffic did not reach the cases above. We checked that the
testbenches catch faults by breaking scratch copies of the RTL: a read side
that ignores the write reset, the FIFO reset of both sides from the AND of
both resets (outputs changing between clock edges on every seed), the other
side's reset through four flops instead of two (full and empty late, and a
stale entry on one seed in six), binary instead of Gray pointers, the handshake reset from the AND of both
resets (protocol flops changing between clock edges on every seed of both
handshake testbenches), a source that misses a far reset, a source that does not go stale,
a bridge that takes a request in the clock of ``reg_ack`` and a one-flop
synchronizer. Each of them failed. Taking zero instead of the synchronized
toggle at the destination's release was not caught, because both toggles are
cleared together and the two are equivalent. Two registers instead of three
on the handshake toggles, and a source that ignores the destination reset
(it keeps its toggle, which the destination takes as seen at its release),
passed every seed. The first loses only the clock that a late synchronizer
flop costs, which a simulation without metastability cannot show, and the
second behaves the same at the ports. Three flops for the other
side's reset were not tried, because without metastability or route delay a
simulation cannot show the clock that it loses, and the argument above
covers it.

Reset length check
~~~~~~~~~~~~~~~~~~

The condition on the length of a domain reset is checked in simulation.
``tb/top/cdc_reset_check.sv`` is bound to both sides of every
``cdc_async_fifo`` and ``cdc_handshake`` in the top-level testbench and in
``tb_cdc_fifo``, ``tb_cdc_handshake`` and ``tb_reg_cdc``, so the RTL is
unchanged. For each pulse of a side's reset input it counts the rising edges
of the other side's clock that fall strictly inside the pulse. An edge in the
same time step as the assertion or the release is not counted, because in
hardware it could sample either value. A pulse passes with three edges. It
also passes when the other side's own reset input is low at some time during
it, because that side is then cleared by its own reset. This covers the
stopped word clock, and a core reset, which resets the word domain through
the clock-loss monitor.

A short pulse is printed when it ends, with the instance, the reset, its
length in ns and its edge count, and it fails the run. At the end of a run
the testbench prints for each of the two modules the number of pulses, how
many were measured against the clock and the fewest edges among them, how
many were covered by the other side's reset, and how many were short. A run
in which no pulse of a module was measured against the other clock fails as
well. A rise at time zero is the two-state start value and is not counted as
a pulse, and a reset that is still low when the run ends is not checked. The
netlist smoke run has no crossing modules to bind to and runs without the
check.

In ``make test-toptb`` every pulse spanned at least 35 clocks of the other
side, and none relied on the other side's reset. The shortest was a
``SYS_RESET`` domain reset measured against ``core_clk``. The ``tb/cdc``
testbenches hold their resets just over three clocks of the other side and
reach exactly three edges. On some seeds the first reset, which both sides
start together, is covered by the other side's reset. We saw the check fail on
scratch copies: a write reset of one write clock in ``tb_cdc_fifo`` and a
destination reset of one destination clock in ``tb_cdc_handshake`` (8 to 16
short pulses on each of seeds 1 to 3), the read reset of the capture FIFOs cut
to one ``sdram_clk`` in ``capture_link`` in the R5 run (7.8 ns with one word
clock edge, on both FIFOs), and ``core_rst_n`` forced low for one core clock
in an R1 run (19.5 ns with one edge, on the results FIFO and both host bridge
FIFOs). With the bind lines removed, ``tb_cdc_fifo`` counted no pulse and
failed.
