Symbol timing, ranging correlator and window buffer
===================================================

The lane input has three units. ``sym_timing`` owns the sample port boundary
and turns every accepted sample into one strobe ``s_en`` with its counters and
symbol tag. ``range_corr`` and ``window_buf`` both take that stream.
``range_corr`` searches the first symbol of each ranging frame, and
``window_buf`` reads every symbol's FFT window with the shift that the
correlator found. All three run on ``clk`` and spend four clocks per sample.
The lane signals between them are in ``doc/units/lane.rst``. This note gives
each unit's pipeline and its own ports.

Symbol timing
-------------

The boundary registers take ``sample_data`` and ``sample_valid`` at the
``clk_div`` edge in which ``phase`` is high, with nothing in front of them.
With them sits a load toggle that flips at every load. The core clock sees the
toggle change in the next clock and takes the sample. We use the toggle rather
than ``phase`` because in silicon ``phase`` is tied high and ``clk_div`` runs
at a quarter of ``clk``, so ``phase`` alone would take the same sample four
times. The FPGA and the silicon divider models both pass the testbench.

The sample reaches the ``s_*`` outputs two clocks after the boundary load:

- clock 1: the toggle differs, the counters advance and a frame start raises
  ``map_latch`` with ``map_latch_frame``;
- clock 2: the burst map answers in the same clock, the tag is built and
  ``s_en`` is registered.

Counters:

- ``s_nin`` restarts at 0 on the first sample after ``enable`` rises, and a
  sample taken with ``enable`` low stops the lane. ``s_first`` is high with
  that first sample and low with every other one.
- ``s_n = s_nin - START_OFFSET``. ``START_OFFSET`` is read at that first
  sample.
- The next symbol starts at ``next_start``, which is 0 after enable and
  advances by ``N + L`` at every symbol start. ``L`` is latched from
  ``PREFIX`` at each frame start.
- ``symbol`` counts 0 to 7 and ``frame`` wraps at 16 bits.
- ``s_nin``, ``s_n`` and ``next_start`` wrap at ``2^32``. Only ``s_first``
  marks a new stream, so a count of zero after the wrap is an ordinary
  sample.

The start value of the counts is the net ``count_start`` (``s_nin`` and
``next_start``, and ``s_n`` less ``START_OFFSET``), tied to zero. The first
frame number is the net ``frame_start``, also tied to zero. Only the core
testbench forces them, to run a lane across the wraps without 2^32 samples
or 2^16 frames of input. They are no registers and no ports.

A missing sample is replaced by zero and counts in ``UNDERRUN_COUNT``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk_div``, ``phase``
     - in
     - 1 each
     - from ``clk_div4``
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 24
     - the lane's sample port
   * - ``enable``, ``prefix_code``, ``start_offset``
     - in
     - 1, 2, 32
     - ``CTRL[0]``, ``PREFIX``, ``START_OFFSET``
   * - ``underrun_clear``
     - in
     - 1
     - strobe, clears the count when ``UNDERRUN_COUNT`` is read
   * - ``underrun_count``
     - out
     - 32
     - saturating count of missing samples
   * - ``map_latch``, ``map_latch_frame``
     - out
     - 1, 16
     - slot request at a frame start
   * - ``map_latch_ok``, ``map_ranging``, ``map_ranging_owner``
     - in
     - 1, 1, 8
     - the burst map's answer in the same clock

Ranging correlator
------------------

Sample pipeline
~~~~~~~~~~~~~~~

Every sample passes a fixed schedule counted in clocks from its ``s_en``.
Samples must come at least four clocks apart, and then no resource is used
twice in one clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Action
   * - 0
     - latch ``r(n)``, read the delay line at ``n_in mod 2048``
   * - 1
     - delay line output becomes ``r(n-N)``, write ``r(n)``
   * - 2
     - multipliers: ``I(n)^2``, ``Q(n)^2``
   * - 3
     - multipliers: ``I(n-N) I(n)``, ``Q(n-N) Q(n)``; ``e(n)`` formed
   * - 4
     - multipliers: ``I(n-N) Q(n)``, ``Q(n-N) I(n)``; ``c_re(n)`` formed
   * - 5
     - ``c_im(n)`` formed; history read at lag 128
   * - 6, 7, 8
     - ring turns for ``L`` = 128, 256, 512; history reads at lags 256 and 512
   * - 8
     - history write of ``{c_re, c_im, e}`` at ``n_in mod 512``
   * - 7, 8, 9
     - the metric engine loads the new sums of ``L`` = 128, 256 or 512

The lag-512 product sits at the address of the new product. The history write
therefore waits for that read in clock 7. The simulation model of the SRAM
stops on a read and write of one address in one clock, and it never fires.

.. list-table::
   :header-rows: 1

   * - Memory
     - Organisation
     - EBR
     - Contents
   * - delay line
     - 2,048 x 24
     - 3
     - ``{I, Q}`` at ``n_in mod 2048``
   * - product history
     - 512 x 54
     - 2
     - ``{c_re, c_im, e}`` at ``n_in mod 512``

Two multipliers form the six products in clocks 2 to 4. Two more square the
normalized ``P`` in engine clock 4. That makes four per lane, all 18 x 18.

Values from before enable must read as zero. A count of samples since
``s_first``, which stops at 2,048, zeroes the delay line output for the first
2,048 samples and the history output for the first ``L``. The sample with
``s_first`` clears the sums. The count is separate from ``s_nin`` because
``s_nin`` wraps. Only the low 11 bits of ``s_nin`` reach the correlator, as
the delay line and history addresses, and they run on through the wrap.

Sliding sums
~~~~~~~~~~~~

Each component (``P_re``, ``P_im``, ``R``) keeps its three sums in a ring of
three 27-bit registers. The ring turns once in each of clocks 6, 7 and 8. In
every turn the head gets ``c(n) - c(n-L)`` for the ``L`` whose old product the
history returns in that clock, and moves to the tail. One adder per component
then serves all three prefixes, and after the third turn the ring is back at
``P128, P256, P512``. The new sum of ``L`` is at the tail one, two or three
clocks after the first turn. The metric engine loads from the tail in that
clock, so no select multiplexer is needed. Wrapping 27-bit arithmetic is exact,
because every true sum fits in 27 bits.

Metric engine
~~~~~~~~~~~~~

Only the frame's own prefix needs the metric, so one position arrives every
four clocks at most. A single engine therefore serves it sequentially, with
one right shifter for ``R``, ``P_re`` and ``P_im`` in turn and one
normalizer for both logarithms. Clocks are counted from the load.

.. list-table::
   :header-rows: 1

   * - Clock
     - Work
   * - 0
     - ``sh = max(0, bitlen(R) - 17)`` from the loaded sums (30 bits)
   * - 1
     - shifter: ``Rn = asr(R, sh)``
   * - 2
     - shifter: ``Pn_re = sat(asr(P_re, sh), 18)``
   * - 3
     - shifter: ``Pn_im``. Normalizer: ``log2q(Rn)``. The sums move to the hold registers.
   * - 4
     - ``Pn_re^2`` and ``Pn_im^2``
   * - 5
     - ``num``
   * - 6
     - normalizer: ``log2q(num)``
   * - 7
     - ``LM``, tracking, capture and the threshold comparisons

A position uses the shifter in clocks 1 to 3 and the normalizer in clocks 3
and 6, so loads four clocks apart never meet. A load within three clocks of
the previous one is dropped. That only happens when the selected prefix
changes between captures and a new search, where no result is used. The
loaded sums wait in the hold registers from clock 4 to 7, so the tracking
stage can store them with a new maximum or add them at a capture. ``LM`` of a
search position is ready 15, 16 or 17 clocks after its ``s_en`` for the three
prefixes.

Search
~~~~~~

A ranging frame's first sample (``s_frame_start`` with the tag's ranging bit)
arms the search and latches the frame, owner, prefix, ``CORR_THRESH`` and
``CORR_CONFIRM``. A sample counter ``k`` runs from the frame start. The
positions ``d = T_0 - B`` to ``T_0 - B + L - 1`` are complete at
``k = N + L - 65`` to ``N + 2L - 66``, the last at most ``k = 3006``.

The tracking stage keeps the first strict maximum of ``LM`` over the window.
This matches the threshold and track-maximum sequence of La and Stopar,
Section 3.3.2. Every position before the first crossing has ``LM`` at or below
the threshold, so the candidate found by the sequence is the first maximum of
the whole window. The test ``test_search_equals_first_maximum`` shows the two
agree. One clock after the last position the maximum is compared with
``CORR_THRESH``. The decision is ready at most 18 clocks after the last
search sample arrives, far inside the 264 clocks that the read schedule
leaves.

Confirmation and carrier offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a candidate, a counter of positions since the best one triggers a
capture every ``N + L`` samples. Each capture adds the ``P`` and ``R`` that
reach the tracking stage. After the seventh capture, which is the sample
``T_0 + tau_hat + 8(N + L) - 1``, the 30-bit sums go through the metric
engine once more. Ring loads stop while these passes wait and run, and a
pass waits for the engine to be free, at most three clocks. Clock 7 then
gives ``LM_sum``, which is compared with ``CORR_CONFIRM``.

With a detection the sums pass through the engine a third time. This pass
takes ``sh`` from ``|P_re| OR |P_im|`` instead of ``R``, which is the
specification's ``norm``, and in clock 4 the vector goes to the lane's
shared CORDIC. Saturation cannot act in this pass, because ``norm`` leaves
both components within 18 bits. The correlator raises ``corr_cordic_req``
with ``corr_cordic_x`` and ``corr_cordic_y`` and holds them until
``corr_cordic_done``, when ``cordic_phi`` is taken as ``phi_P``. The
``cordic_share`` arbiter serves the loop update first, so an angle of the
loop update in progress delays the request by up to 26 clocks. ``rr_valid``
follows the last capture after about 40 clocks, or about 66 with that wait.

Results and window shift
~~~~~~~~~~~~~~~~~~~~~~~~

``rr_valid`` strobes once per ranging frame. Without a candidate it comes
right after the search, and otherwise after the confirmation or the CORDIC.
The ``rr_*`` fields are the result registers themselves. They hold until the
next ranging frame's search ends.

.. list-table::
   :header-rows: 1

   * - Outcome
     - ``rr_detected``
     - ``rr_candidate``
     - ``rr_tau``
     - ``rr_lm``
     - ``rr_phi``
   * - no candidate
     - 0
     - 0
     - best position
     - ``LM_max``
     - 0
   * - candidate, not confirmed
     - 0
     - 1
     - ``tau_hat``
     - ``LM_sum``
     - 0
   * - detection
     - 1
     - 1
     - ``tau_hat``
     - ``LM_sum``
     - ``phi_P``

``corr_win_*`` is updated at ``k = 3071``, one sample before the window read
of symbol 0. It then holds the candidate's frame and ``tau_hat``, or is low
without a candidate. ``window_buf`` takes the shift at the start of each read.
Any earlier update could overwrite a shift that the previous ranging frame's
symbol 7 still needs. That read starts at most 3,072 - 128 samples after
``T_0``.

The metric, tracking and capture registers run on ``gclk`` from
``clk_gate``. The gate is enabled from the first search position to the
candidate decision, through the captures, and through the confirmation and
norm passes. Each of those registers also tests the same enable. Outside
ranging frames only the products and sums toggle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - clock-gate test enable
   * - ``corr_thresh``, ``corr_confirm``
     - in
     - 32 each
     - ``CORR_THRESH`` and ``CORR_CONFIRM``, taken at the ranging frame's start
   * - ``count_clear``
     - in
     - 1
     - strobe, clears both counts when ``RANGING_COUNT`` is read
   * - ``detect_count``, ``miss_count``
     - out
     - 16 each
     - saturating counts of detections and of frames without one
   * - ``rr_candidate``
     - out
     - 1
     - a candidate placed the window, with the other ``rr_*`` fields
   * - ``corr_cordic_req``
     - out
     - 1
     - angle request, held until ``corr_cordic_done``
   * - ``corr_cordic_x``, ``corr_cordic_y``
     - out
     - 20 each
     - normalized ``P`` of the eight-symbol sums, held with the request
   * - ``corr_cordic_done``
     - in
     - 1
     - strobe from ``cordic_share``, the angle is on ``cordic_phi``
   * - ``cordic_phi``
     - in
     - 24
     - angle of the shared CORDIC

Window buffer
-------------

The buffer is one ``sram_2p`` of 4,096 x 24 bits (6 EBR), written with every
sample at ``n mod 4096`` in its ``s_en`` clock. The unit keeps the tags of the
current and the previous symbol, because the read of symbol ``s`` starts at
``n = T_s + 3072``, which always lies inside symbol ``s + 1``. At that sample
it starts 2,048 reads from ``W_s = T_s + L - B + shift``, one per sample. The
shift is ``corr_win_shift`` when ``corr_win_valid`` is high and
``corr_win_frame`` equals the symbol's frame, and 0 otherwise. The read runs
one clock after the write and never touches the sample being written.
``w_valid`` follows the ``s_en`` of input sample ``T_s + 3072 + k`` by three
clocks, and ``w_first`` and ``w_tag`` (with ``win_shift``) come with the first
sample.

A sample with ``s_first`` ends any read in progress and drops both tags,
so the first read after enable is that of symbol 0. The read start
compares ``s_n`` with ``T_s + 3072`` for equality, which holds through the
wrap.

The read never reaches a sample from before enable, so no masking is
needed. The earliest window start is ``T_s + L - 2B >= T_s >= 0``, and
``n >= -START_OFFSET`` holds for every stored sample. The oldest sample read
is ``3072 - tau_hat - L + B <= 3072`` samples old, inside the 4,096 of the
buffer.

Resources and timing
--------------------

Out-of-context runs of each unit alone (yosys ``synth_ecp5 -nowidelut`` and
nextpnr at 68 MHz, static placer) give the figures below. COMB counts every
LUT4 and both halves of each carry cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - COMB
     - FF
     - EBR
     - MULT18
     - fmax (MHz)
   * - ``sym_timing``
     - 570
     - 434
     - 0
     - 0
     - 106.2
   * - ``range_corr``
     - 1,934
     - 1,443
     - 5
     - 4
     - 79.2
   * - ``window_buf``
     - 218
     - 289
     - 6
     - 0
     - 171.6

The correlator no longer holds a CORDIC. With its own ``cordic_vec`` it took
2,711 COMB and 2,054 FF (101.9 MHz), of which the CORDIC was about 590 COMB.
The sequential metric engine removed about 180 COMB and 610 FF from the rest.
The lane's shared CORDIC is counted once, with the loop update. The 1,934
COMB are still above the 1,500 we aimed at for the correlator without the
CORDIC. The largest remaining parts are the six carry chains of the sliding
sums, the two 30-bit negations of the norm pass, the accumulator and load
multiplexers and the priority encoders.

Verification
------------

``tests/model/test_corr.py`` and ``tests/model/test_window.py`` check the
model against direct evaluation of the specification's formulas. They also
check it against float references. The ``eps`` estimate of synthetic CP-OFDM
bursts must be within 0.01 of a spacing, ``tau_hat`` near the true start, and
the FFT of a window must show the symbol's spectrum with the back-off's linear
phase.

``tb/front`` runs the three units against the model on two streams, once with
the FPGA wrappers and once with the silicon models of the gate, divider and
SRAM:

- ``main``: a prefix change mid-stream, underruns, and detections at
  ``L = 128`` and 512 with known offsets. It also has a noise-only ranging
  frame, an invalid page with a ranging header, and a burst in symbol 0 only,
  which is a candidate without confirmation. A frame with a plateau of equal
  metrics checks the saturation of ``Pn`` and the first-maximum rule, and
  full-scale samples near a capture saturate ``c_re``.
- ``early``: ``START_OFFSET`` 20, so the first search reaches products from
  before enable. ``CORR_THRESH`` and ``CORR_CONFIRM`` equal one frame's
  ``LM_max`` and another's ``LM_sum``, and both must miss.

Before each stream the testbench runs 3,000 full-scale random samples and
then disables the lane, so every memory holds stale data. The correlator
reaches the CORDIC through ``cordic_share``, and a stand-in for the loop
update requests angles at random, so the correlator's request often waits. It compares the
ranging results, the eight-symbol sums, the CORDIC input, every window sample
and tag, the read start, the map latch sequence and the counters. ``make
test-front`` prints the totals.

Symbol timing gives the correlator exactly one sample in four clocks, while
the correlator's own schedule allows any spacing of four clocks or more. At
four clocks, engine clock 2 of a position is clock 6 of the one before. A peak
threshold (``lm_max + 2 log_r``) loaded in engine clock 0, 1 or 2 instead of 6
then gives the same decisions, and the lane feed cannot tell them apart. A
second correlator therefore takes the same samples from a queue. Half of its
gaps are four clocks, the rest 5 to 40, and one in 1,024 is a stall of up to
2,040 clocks. It must give the model's ranging results, eight-symbol sums and
CORDIC inputs. Every peak decision of both correlators is compared with
``lm > lm_max``. The testbench also counts the decisions that ``log_r`` of the
previous position would reverse and that are followed by a gap of five clocks
or more, and a run without one fails. ``main`` has 66 of them and ``early``
16.

With the threshold loaded in engine clock 2, the lane feed still passes and
the spaced feed fails 56 checks in ``main`` and 18 in ``early``. Loads in
clocks 0 and 1 fail as well. A load in clock 4 or 5 is correct at
every spacing of four clocks or more, and it passes. Only the lane feed
reaches the window buffer.

The streams of ``tb/front`` start their counts at zero and never reach the
wrap. The wrap of ``s_nin``, ``s_n`` and ``T_s`` is covered in the core
testbench by the case ``count_wrap`` (``doc/units/core_tb.rst``).
