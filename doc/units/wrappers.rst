Technology wrappers and the CORDIC
==================================

The core reaches memories, clock gates and the sample-clock divider only
through four wrappers. Their ports are those of the ASIC cells, so the core
RTL is the same for silicon and for the FPGA. Each wrapper has two versions:
the FPGA mapping in ``rtl/wrap/`` and a behavioural model of the ASIC cell in
``sim/asic/``. A testbench selects one set or the other by file list.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Parameters
     - Ports
   * - ``sram_2p``
     - ``DEPTH``, ``WIDTH``, ``AW``, ``INIT``
     - ``clk``, ``rd_en_n``, ``rd_addr``, ``rd_data``, ``wr_en_n``, ``wr_addr``, ``wr_data``
   * - ``rom_1p``
     - ``DEPTH``, ``WIDTH``, ``AW``, ``INIT``
     - ``clk``, ``rd_en_n``, ``rd_addr``, ``rd_data``
   * - ``clk_gate``
     - none
     - ``clk``, ``en``, ``test_en``, ``gclk``
   * - ``clk_div4``
     - none
     - ``clk``, ``rst_n``, ``clk_div``, ``phase``

Memories
--------

Both memories read synchronously. ``rd_data`` changes in the clock after
``rd_en_n`` was low and holds until the next read. A write takes effect at
the clock edge where ``wr_en_n`` is low. ``INIT`` names a ``$readmemh`` file
relative to the repository root. ``rom_1p`` always has one, and for
``sram_2p`` it is optional.

A read of the address being written in the same clock returns undefined data,
and the design must never do it. The FPGA ``sram_2p`` marks its array
``no_rw_check`` for this reason. Without the attribute yosys registers the
write port and adds a bypass, so that the old data would be returned. That
costs about 50 LUTs and 80 flip-flops per block RAM and buys nothing. With
it, a memory maps to block RAM with no logic around it:

.. list-table::
   :header-rows: 1

   * - Size
     - EBR
     - LUTs
   * - 1,024 x 36
     - 2
     - 2
   * - 2,048 x 36
     - 4
     - 2
   * - 4,096 x 24
     - 6
     - 2

Memories of 32 words or fewer become distributed RAM. yosys chooses the
mapping, and the wrapper does not force it.

The ASIC ``sram_2p`` model stops the simulation with ``$fatal`` on a read and
a write of one address in one clock. The ASIC ``rom_1p`` model stops on a
read with an unknown address, which only a four-state simulator can see.

Clock gate
----------

The FPGA ``clk_gate`` passes ``clk`` straight to ``gclk``. Every register
clocked by ``gclk`` must also test ``en`` in its own RTL, so the logic never
relies on the gate. The ASIC model is a latch that is open while ``clk`` is
low and holds ``en | test_en``, followed by an AND with ``clk``. A run with
the ASIC models therefore shows any register that depends on the gate for
its function.

Divider
-------

In silicon ``clk_div4`` divides the 204.8 MHz core clock by four into the
sample clock and ties ``phase`` high. The FPGA version returns ``clk`` as
``clk_div`` and raises ``phase`` for one clock in four. ``phase`` is low in
reset and first high in the fourth clock after ``rst_n`` is released.
Registers on ``clk_div`` take ``phase`` as their enable, so they sample once
every four core clocks in both versions. The ASIC model counts with two
flip-flops and gives bit 1 of the count as ``clk_div``.

Vectoring CORDIC
----------------

``cordic_vec`` is shared by the correlator and the loop update. It carries out
the specification's algorithm (CORDIC arctangent) with one micro-rotation per
clock. ``x`` and ``y`` are 22 bits, which holds the whole 20-bit input range
with its gain of 1.65, not only the ``|x|, |y| < 2^18`` that the users give
it. The angles come from ``rtl/gen/cordic_atan.vh``.

.. list-table::
   :header-rows: 1

   * - After clock edge
     - ``busy``
     - ``done``
     - ``phi``
   * - 0, which samples ``start`` high with ``busy`` low
     - high
     - low
     - previous result
   * - 1 to 19
     - high
     - low
     - previous result
   * - 20
     - low
     - high for one clock
     - new result, held until the next result

A ``start`` while ``busy`` is high is ignored. A zero vector takes the same
20 clocks and gives 0. A new ``start`` can come in the clock where ``done`` is
high.

The micro-rotations truncate, so the error grows for short vectors. The model
test bounds it by ``4 + 4e6 / |v|`` counts of ``pi / 2^21``. That is about 27
counts (0.00004 rad) at ``|v| = 2^17`` and 1,000 counts at ``|v| = 4,000``.
For the same reason ``phi`` can pass ``+-2^21`` by far more than a few counts
when the vector is short. Small inputs give overshoots of up to 115,000
counts, which still fit the 24 bits. The users normalize
their vectors with ``norm`` before the CORDIC, so a large input keeps 17
significant bits.

Verification
------------

``tb_cordic`` compares ``phi`` with ``model/cordic.py`` on 2,000 vectors,
among them both axes, zero and the extremes of the 20-bit range. It also
checks the latency, the single ``done`` strobe and that ``phi`` holds.

``tb_wrap`` runs with either file set (``-DASIC_MODELS`` for the ASIC
models) and checks the following:

- the registered read and the hold of ``rd_data``;
- ``rom_1p`` contents against the sine table;
- the number of ``clk_div`` edges and ``phase`` pulses in 80 clocks;
- that ``gclk`` runs only while ``en`` or ``test_en`` is high (ASIC model)
  or always (FPGA).

A third run (``+collide``) makes a read and a write of one address in one
clock, and it passes only if the ASIC model stops the simulation.
