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
     - a word is readable five to six read clocks after it is written
   * - ``cdc_handshake #(WQ, WR, TIMEOUT)``
     - one request and its response, toggle protocol
     - about three clocks each way
   * - ``reg_cdc #(TIMEOUT)``
     - the register bus into another domain, built on ``cdc_handshake``
     - about eight near clocks for a far block that answers at once

Crossing reset
--------------

A crossing is reset as a whole. Each crossing module takes both domain resets
and drives its own ``reset_sync`` in each clock from their AND. A reset of
either domain therefore clears the state on both sides at once, without a
clock, and each side leaves reset three of its own clocks after the later of
the two resets ends. We use this for every module with state on both sides:

- ``cdc_async_fifo`` clears both pointers and both synchronized copies, so
  both ends are empty before either is released. While either side is in
  reset ``wfull`` is high and ``rempty`` is high. The memory keeps its
  contents, but no pointer can reach them.
- ``cdc_handshake`` clears both toggles and a ready flag that the destination
  raises one clock after its release. The source launches a request only while
  it sees that flag, so the toggles can never disagree after a reset.

The flops that face the application (``busy``, ``sdone``, ``stimeout`` at the
source, ``serving`` and ``dvalid`` at the destination) run on their own domain
reset only. This keeps every request that a far reset catches visible until it
has been answered.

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
   * - request while stale, or while the destination is not ready
     - ``stimeout`` in the next clock, nothing is sent
   * - destination or crossing reset while a request is in flight
     - ``stimeout`` in the clock after the reset reaches the source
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
``reg_err`` and zero read data. The far bus holds ``far_reg_req`` until
``far_reg_ack``, even across a near-side reset.

A write that ends in an error may still have been carried out, because the far
block can answer after the time-out. Software reads the register back when it
needs to know.

The time-out is set by the instance. With ``TIMEOUT`` 32 at 51.2 MHz the bridge
waits 625 ns. The far blocks of this design answer in one or two of their own
clocks, and a complete access takes about eight core clocks.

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
     - data in order with unique values (no stale, lost or repeated entry), full
       and empty while either side is in reset, level bounds, drain, a write
       and a read in the first clock after each reset ends
   * - ``tb_cdc_handshake``
     - every answer belongs to its own request, no answer without a request,
       every request answered within ``TIMEOUT`` plus eight clocks, no phantom
       or repeated request at the destination, late answers and ignored strobes,
       a request and a spurious ``dack`` in the first clock after each reset
   * - ``tb_reg_cdc``
     - read data against a shadow of the far registers, bus protocol on both
       sides, an acknowledge for every request, slow far answers, a request in
       the first clock after each reset

Each testbench resets each side alone, and both together, thirty times in
mid-traffic. Each also fails when its traffic did not reach the cases above.
We checked that the testbenches catch faults by breaking scratch copies of the
RTL: a read side that ignores the write reset, binary instead of Gray
pointers, a source that misses a far reset, a source that does not go stale,
a bridge that takes a request in the clock of ``reg_ack`` and a one-flop
synchronizer. Each of them failed. Taking zero instead of the synchronized
toggle at the destination's release was not caught, because both toggles are
cleared together and the two are equivalent.
