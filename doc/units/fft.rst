FFT
===

``fft2048`` is a 2,048-point radix-2\ :sup:`2` single-path delay feedback
(SDF) pipeline in decimation in frequency. Eleven butterfly stages run in a
chain, five of them followed by a twiddle multiplier. A reorder memory then
turns the bit-reversed pipeline order into natural order. The ports are the
``w_*`` inputs and ``f_*`` outputs of the lane unit boundaries, with ``clk``
and ``rst_n``. Every stage advances once per valid input sample, and it has
four clocks in which to do so.

Stream positions
----------------

Each sample carries an 11-bit position through the pipeline. ``w_first``
sets the position to 0, and every further ``w_valid`` adds one. A stage
with delay ``D`` passes a position on as ``p - D`` (mod 2,048), because its
output is the element that entered ``D`` samples earlier. At the output of
stage 11 the position is the element index ``i``, and element ``i`` holds
bin ``bitrev11(i)``.

All control comes from the position bits at a stage's input, so the model can
write the whole transform as in-place array operations in which an array index
is a stream position. ``model/fft.py`` does exactly that.

Stages
------

Stage ``s`` has delay ``D = 2^(11-s)``. We view the stream in blocks of
``2D``. In the first half of a block (``p`` bit ``log2 D`` clear) the stage
writes its input into the delay line and outputs what the line returns. In
the second half it forms the butterfly of ``u``, the line output, and ``x``,
the input. It outputs ``u + y`` and writes ``u - y`` back into the line.
``y`` is ``x`` itself, or ``-j x`` in the cases given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - D
     - -j on the lower input
     - Scaling of both results
     - Twiddle after the stage
   * - 1, 3, 5, 7, 9
     - 1024, 256, 64, 16, 4
     - no
     - ``rnd(., 1)``
     - no
   * - 2, 4, 6, 8, 10
     - 512, 128, 32, 8, 2
     - when ``p`` bit ``log2 D + 1`` is set
     - ``sat(., 18)``
     - ``W_(4D)``
   * - 11
     - 1
     - no
     - ``sat(., 18)``
     - no

The -j is folded into the butterfly, so ``u + (-j x)`` is
``(u_re + x_im, u_im - x_re)`` computed exactly and then scaled. Nothing is
rounded or saturated between the swap and the sum. The halved stages need no
saturation, because ``rnd(a + b, 1)`` of two 18-bit values always fits 18
bits. Stage 1 sees the 12-bit input sign-extended, and every later value is
18 bits per component.

Twiddles
~~~~~~~~

After stage ``s = 2, 4, .., 10`` each element is multiplied by
``W_(4D)^(n e)``, where ``W_M = exp(-2 pi j / M)``. With ``q`` the position
at the stage output, ``n = q mod D`` and the quarter ``t = (q / D) mod 4``
gives ``e``:

.. list-table::
   :header-rows: 1

   * - Quarter ``t``
     - 0
     - 1
     - 2
     - 3
   * - Exponent factor ``e``
     - 0
     - 2
     - 1
     - 3

The product is::

    re = sat(rnd(x_re * w_re - x_im * w_im, 16), 18)
    im = sat(rnd(x_re * w_im + x_im * w_re, 16), 18)

with each part rounded once from the exact sum of two products. The table of
stage ``s`` holds ``D`` entries ``(round(2^16 cos a), round(-2^16 sin a))``
with ``a = 2 pi r / (4D)`` and ``r < D``. The exponent ``m = n e`` is below
``3D``, so the twiddle is the entry ``r = m mod D`` multiplied by
``(-j)^(m / D)``. The multiplication by ``(-j)^1`` gives ``(w_im, -w_re)``
and by ``(-j)^2`` gives ``(-w_re, -w_im)``. Both are exact, because table
values lie between ``-2^16`` and ``2^16``. Python's ``round`` is used, and
no table value falls on a half.

The tables are ``rtl/gen/fft_twiddle_s<s>.hex``, one 36-bit word
``{w_re[17:0], w_im[17:0]}`` per line, written by ``python3 -m model.fft
rtl/gen``. ``make tables-fft`` rewrites them and fails if they differ from
the committed files.

Reorder and output
------------------

The reorder memory holds one symbol (2,048 x 36 bits). A symbol is written
over the addresses that the previous one is being read from, so no second
buffer is needed. A symbol written with element ``i`` at address ``i`` is
read from ``bitrev(k)`` for bin ``k``, and the next one is then written with
element ``i`` at ``bitrev(i)`` and read from ``k``. The two maps alternate.

Reading starts when the last element of a symbol has been written, and then
one bin is read every four clocks whatever the input does. Element ``i`` of
the next symbol is written at least ``4(i + 1)`` clocks after that point,
because samples are at least four clocks apart. Bin ``i`` is read ``4i + 3``
clocks after it. A read therefore always comes before the write to its
address, and the two never meet in one clock.

Bin 0 of symbol ``s`` leaves 86 clocks after the ``w_valid`` of sample 2,046
of symbol ``s + 1``. Bins then follow exactly four clocks apart, so the
output repeats the input gaps. With the window buffer's timing the output is
idle for ``4L`` clocks between symbols.

``f_tag`` is the tag of the symbol whose bins are being output. It changes
only at bin 0. Tags wait in a two-entry queue from the last input sample of
their symbol until its last element is reordered.

Symbol rules
~~~~~~~~~~~~

A symbol is output when both of these hold:

- its 2,048 samples arrived in sequence, starting with ``w_first``;
- the 2,047 samples after it also arrived in sequence, with ``w_first``
  only at a position where a new symbol starts.

A ``w_first`` anywhere else restarts the positions at 0. The jump reaches
the reorder memory as a break in the element sequence. The queue is cleared,
and writes stop until the next element 0. The symbol being read still
completes, but the symbol being written is lost. Samples that follow a full
symbol without ``w_first`` form an untagged symbol, which is processed but
never output.

Flush
~~~~~

A stream's last symbol needs the 2,047 samples after it. To push it out
without a next symbol, the window buffer can send one symbol of zero
samples with ``w_first`` low. These samples are an untagged symbol, so
nothing extra comes out. The last symbol leaves on the normal schedule and
its values do not change, because an SDF stage never mixes two symbols. The
next real symbol can then start with ``w_first`` at the usual position. The
testbench ends every case this way.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Clocks
     - Notes
   * - input register
     - 1
     - position counter, tag capture
   * - halving stage (1, 3, 5, 7, 9)
     - 3
     - delay line read, real parts, imaginary parts, and the write one clock later
   * - saturating stage (2, 4, 6, 8, 10, 11)
     - 5
     - delay line read, four additions in one adder, output register
   * - twiddle multiplier
     - 7
     - table read, four products through one multiplier, two accumulations
   * - reorder
     - 5
     - write, start, read, output register

A halving stage has one adder pair, which forms the real parts in one clock
and the imaginary parts in the next. The sum takes its rounding one as the
carry into the adder, and only the difference has a separate increment.

A saturating stage has a single adder, followed by one saturation, for all
four real additions of a butterfly. The two parts written back to the line
come first, in clocks 1 and 2, and the two outputs in clocks 3 and 4. In the
first half of a block the adder passes ``x`` to the line with ``u`` forced to
zero, and the output takes ``u`` directly. The sign and the swap of ``-j``
are applied to ``x`` on its way into the adder, with the carry completing
the negation.

The twiddle multiplier feeds ``x_re w_re``, ``x_im (-w_im)``, ``x_re w_im``
and ``x_im w_re`` to one 18 x 18 multiplier in four consecutive clocks. The
quadrant rotation never forms the rotated twiddle. Each operand is a table
part (``a`` or ``b``) that is negated on its way into the multiplier when
needed, because ``(-j)^m (a + jb)`` is ``(a, b)``, ``(b, -a)`` or
``(-a, -b)``. Table parts lie within ``+-2^16``, so the negation is exact and
each product equals the one with the rotated twiddle. One 36-bit adder
accumulates the two products of each part. It starts from ``2^15`` instead
of zero, so bits 35 to 16 of the second sum are already ``rnd(., 16)``, and
one saturation serves both parts. The table word and the quadrant hold from
the clock after ``in_valid`` until the next sample, four clocks at least, so
the operands are taken from them without a holding register.

The delay lines of 16 samples and more use ``sram_2p`` (EBR from 64 samples,
LUT RAM for 16 and 32). The shorter ones are shift registers of flip-flops.
Each ``sram_2p`` is read in the clock that takes a sample and written three
clocks later, so a read and a write of one address never fall in one clock.
A shift register in a saturating stage moves in clock 4, after the last use
of its tail.

Model
-----

``fft2048(xi, xq)`` returns the natural-order bins. ``fft2048_stream`` returns
them in pipeline order. Both run the stages above on numpy int64 arrays.
Values stay within 18 bits between stages, and a product is at most
``2 * 2^17 * 2^16 = 2^34`` in magnitude, so nothing can overflow.

Against ``numpy.fft.fft(x) / 32`` on full-scale random symbols, the model's
RMS error over a symbol stays below 3.5 LSB and every component within 40
LSB. Over 1,000 symbols we measured at most 3.09 and 34.9. The errors come
from the five halvings and the five twiddle roundings.

Verification
------------

``make test-fft`` runs the model tests and the testbenches in ``tb/fft``.
``tb_fft`` feeds two generated streams and compares every bin, its bin number
and its tag with ``model/fft.py``. It also checks that bins of a symbol are
exactly four clocks apart, and that every expected bin comes out.

- ``regular``: one sample every four clocks and a gap of ``4L`` before each
  symbol. It contains random, tone, four-tone, small and saturating square-wave
  symbols.
- ``irregular``: sample spacing of 4 to 10 clocks and random symbol gaps. It
  contains constant full-scale, alternating and square-wave symbols, two cut
  symbols with a ``w_first`` out of place, an untagged symbol and a short
  flush.

Both cases also run with the ASIC memory models, whose ``sram_2p`` stops the
simulation on a read and write of one address in one clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT (COMB)
     - FF
     - LUT RAM (RAMW)
     - EBR
     - MULT18
     - fmax (MHz)
   * - ``fft2048``
     - 3,345
     - 3,658
     - 27
     - 12
     - 5
     - 104.6
   * - ``cordic_vec``
     - 626
     - 100
     - 0
     - 0
     - 0
     - 132.4

These figures are from nextpnr out of context on LFE5U-85F-8, with the static
placer at 68 MHz (``make ooc-fft``). The window buffer is not included.
The EBR are the delay lines of stages 1 to 5 (2, 1, 1, 1, 1), the reorder
memory (4) and the stage 2 and 4 twiddle tables (1 each).
A hierarchical synthesis (``synth_ecp5 -nowidelut -noflatten``) counts
2,726 COMB (LUT4 plus two per CCU2C) for ``fft2048``. The butterflies take
about 120 COMB per saturating stage and 157 per halving stage, the twiddle
multipliers 115 to 155 each, the stage 6 table in LUTs 127 and the tag
queue and input register 187.
