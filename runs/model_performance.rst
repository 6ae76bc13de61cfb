Model performance run
=====================

We measured the residual carrier offset of the bit-exact lane model at 20 dB
pilot SNR, as the requirements ask, at each prefix. Every burst is a ranging
frame with one modem on 16 minislots, the narrowest the specification allows
(8 in the first run below), followed by a data frame in which the same modem keeps its grant next to up to
four preset modems. ``tau`` is drawn over the whole prefix (``-B`` to
``L - B``) and ``eps`` over the open interval of half a spacing either way. The
residual is taken from the owner's last commit in the data frame, and a
missed detection counts as a burst above the limit.

Command and size:

- ``make perf``, which runs the slow tests in ``tests/model``. The same
  figures come from ``python3 -m model.perf`` (seed 1).
- 500 bursts per prefix, plus 100 one-minislot ranging bursts per prefix for
  the negative case of design-review finding R4.
- About 185 s of wall time for all three prefixes.

Results
-------

The first run (commit ``052c94f``) used 8-minislot ranging bursts and
detected on symbol 0 alone. It met the carrier target but failed the R4
negative case, and at prefix 128 it missed 8 bursts whose metric stayed just
under the threshold. Detection now confirms the symbol-0 candidate on the
sums over the frame's eight symbols, which removed every one-minislot
detection. With that rule and 8-minislot bursts, the symbol-0 search at
prefix 128 picked a noise peak in 20 of 500 bursts (``tau_hat`` up to 56
samples from ``tau``), and only 92.8% met the target. The narrowest ranging
burst was therefore raised to 16 minislots. The current run:

.. code-block:: text

   ======  ======  ========  ===========  =========  =========  ===========  ==================
   Prefix  Bursts  Detected  Ranging p95  Final p95  Worst p95  Final < 2%   One-minislot found
   ======  ======  ========  ===========  =========  =========  ===========  ==================
   128     500     500       0.0034       0.0121     0.0194     98.8%        0 of 100
   256     500     500       0.0024       0.0110     0.0189     99.6%        0 of 100
   512     500     500       0.0015       0.0107     0.0167     99.6%        0 of 100
   ======  ======  ========  ===========  =========  =========  ===========  ==================

.. list-table:: Before and after, prefix 128
   :header-rows: 1

   * - Run
     - Ranging width
     - Detection
     - Detected
     - Final below 2%
     - One-minislot found
   * - ``052c94f``
     - 8
     - symbol 0
     - 492 of 500
     - 95.6%
     - 7 of 100
   * - confirmation only
     - 8
     - symbol 0 and eight-symbol sums
     - 480 of 500
     - 92.8%
     - 0 of 100
   * - current
     - 16
     - symbol 0 and eight-symbol sums
     - 500 of 500
     - 98.8%
     - 0 of 100

Offsets are in subcarrier spacings. *Ranging* is the correlator's estimate
alone, *Final* the record after the data frame, and *Worst* the largest error
of any commit in the data frame.

- The target (below 2% on 95% of bursts) is met at all three prefixes.
- The R4 negative case passes at all three prefixes.

Carrier error after tracking
----------------------------

These figures are from the first run (commit ``052c94f``, 8-minislot
bursts). The ranging estimate is good at every offset, but the pilot loop
degrades it at large ``|eps|``. Every burst above 2% after the data frame has
``|eps| >= 0.37``. The rotator corrects phase after the FFT, so the
inter-carrier interference of the uncorrected offset stays in the pilots.

.. list-table::
   :header-rows: 1

   * - ``|eps|``
     - Ranging p95, L = 128
     - Final p95, L = 128
     - Final p95, L = 256
     - Final p95, L = 512
   * - 0 to 0.20
     - 0.0056
     - 0.0038
     - 0.0043
     - 0.0037
   * - 0.20 to 0.35
     - 0.0063
     - 0.0081
     - 0.0102
     - 0.0080
   * - 0.35 to 0.45
     - 0.0061
     - 0.0186
     - 0.0202
     - 0.0129
   * - 0.45 to 0.50
     - 0.0065
     - 0.0265
     - 0.0274
     - 0.0248

The result therefore depends on the spread of offsets. A population of modems
nearer the edge of the acquisition range would miss the target.

Full-band slope stages
----------------------

Case ``wide_grant`` puts one modem on all 128 minislots at 20 dB, preset with
a timing error of 0.4 to 0.8 samples. The phase error at the band edge is
taken from the rotated pilots, over pilot pairs 512 subcarriers apart. The
stage moves from 0 to 1 after symbol 0 and to 2 after symbol 1, and it stays
at 2.

.. list-table::
   :header-rows: 1

   * - Lane (prefix)
     - Symbol 0
     - Symbol 1
     - Symbol 2
     - Symbol 3
     - Frame 1
     - Last frame
   * - 0 (128)
     - +1.94
     - +0.82
     - +0.45
     - +0.28
     - -0.009
     - +0.001
   * - 1 (256)
     - -1.91
     - -0.73
     - -0.58
     - -0.20
     - +0.032
     - -0.031
   * - 2 (512)
     - +1.38
     - -2.83
     - -1.77
     - -0.87
     - +0.132
     - +0.056
   * - 3 (128)
     - +2.53
     - +1.11
     - +0.60
     - +0.24
     - +0.001
     - -0.005

Values are in radians. Symbol 0 shows the preset error. The stage-0 step of
lane 2, at ``eps = 0.44``, overshoots because the 8-subcarrier pairs are
disturbed by inter-carrier interference. From the second frame on, every frame
stays within 0.14 rad.

Not checked
-----------

- The RTL was not run. These are model figures only.
- Only 20 dB pilot SNR, one seed, and ranging bursts of the narrowest
  allowed width were run.
- The data frame is a single frame, so tracking over many frames is covered
  only by the case tests.
- Other modems in the data frame are preset close to their true offsets and
  were not scored.

Sampling-clock drift
--------------------

The drift run scores the bit-exact lane model on modems whose sample clock is
off the port's, at 20 dB pilot SNR, with every modem's drift drawn uniformly
from -50 to +50 ppm. The generator holds each modem's ``tau`` constant over a
symbol and lets it walk from symbol to symbol by the drift times the symbol
start (see the specification's Sampling-clock drift). The targets are
those of the specification, per prefix:

- residual carrier offset below 2% of a subcarrier spacing on 95% of bursts,
  as in release 1.0;
- residual slope error below 0.1 rad at the grant's outermost subcarrier, rms
  over the symbols after the modem's first 32 data symbols, on 95% of bursts;
- the same bursts with the drift held (``G_D = 15``) must miss the slope
  target.

Burst set
~~~~~~~~~

Each prefix gets 320 bursts. In every burst the scored modem holds one grant
of ``W`` minislots, ``W`` drawn from 16 to 128 and placed at random, and up to
four preset modems (4 to 16 minislots each, drifting as well) share its data
frames on the free minislots. ``eps`` is drawn over half a spacing either way
as in release 1.0, and ``tau_0`` over the part of the prefix that keeps the
modem inside it for the whole burst.

.. list-table::
   :header-rows: 1

   * - Set
     - Bursts
     - Frames
   * - main
     - 200
     - ranging frame, six data frames
   * - silence below and above 2^17
     - 20 each
     - ranging frame, four data frames, silent frames, six data frames
   * - silence below and above 2^20
     - 20 each
     - as above
   * - re-ranging
     - 40
     - ranging frame, four data frames, ranging frame, six data frames

The silence is the time from the modem's last symbol before it to its first
symbol after it, which is the elapsed time the record read sees. The silent
frames mix prefixes to land as close to each stage cap as the frame grid
allows:

.. list-table::
   :header-rows: 1

   * - Prefix
     - Below 2^17
     - Above 2^17
     - Below 2^20
     - Above 2^20
   * - 128
     - 130,176
     - 131,200
     - 1,047,680
     - 1,048,704
   * - 256
     - 130,304
     - 131,328
     - 1,047,808
     - 1,048,832
   * - 512
     - 130,560
     - 131,584
     - 1,048,064
     - 1,049,088

The gap case of design-review findings DR2 and DR5 is run apart from the set,
eight bursts at prefix 512: a full-band modem at +50 ppm whose record is
preset by host write at ``T_0`` with its true ``tau`` and ``eps``, ranged,
stage 2 and a drift of 43 ppm. The modem stays silent for 24 frames
(491,520 samples) and then sends six data frames. The case runs once with
the stage cap and once with ``model.state.stage_cap`` replaced by a function
that returns the stored stage.

Slope measure
~~~~~~~~~~~~~

The scored run is the six data frames after the modem's last entry, which is
its ranging frame, its return after the silence, or its second ranging frame.
For each data symbol of the run we take the slope the rotator applied,
``alpha_x`` (from the symbol's commit as ``alpha - dalpha``, which the run
checks against the model's own list of applied slopes), turn it into a
timing offset ``tau_applied = -alpha_x / 2^21 - B`` and compare it with the
generator's ``tau`` for that symbol. The error at the grant edge is

.. code-block:: text

   phi_s = 2 pi d (tau_applied - tau_true) / N,   d = 8 W

with ``d`` the distance from the modem's centre to its outermost subcarrier.
It is not wrapped, so a lock a whole number of samples off counts in full
(at ``W`` minislots, ``256 / W`` samples is one turn at the edge). A burst
meets the target if the rms of ``phi_s`` over symbols 33 to 48 of the run is
below 0.1 rad. The carrier offset is taken from the modem's last commit. A
missed detection or a missing commit counts as a miss of both targets.

With 320 bursts a share of 311 (97.2%) or more would put the true share above
95% at 95% confidence (one-sided Clopper-Pearson bound). The bound is listed
with each slope share below.

Command and size:

- ``make perf`` runs the drift set at each prefix with ``G_D = 4`` and
  ``G_D = 15`` (``test_drift_tracking``) and the gap case
  (``test_drift_gap_needs_the_stage_cap``), on ``PERF_PROCESSES`` processes
  (8 by default).
- ``python3 -m model.perf --drift`` gives the same figures. ``--drift-gains``
  selects the ``G_D`` values, ``--no-stage-cap`` runs the set without the cap,
  and ``--gap-bursts 0`` leaves the gap case out.

Baseline before the drift rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline is the first-order loop of release 1.0, with the model core as
committed at ``7ef3e73`` (no drift field, no extrapolation, no stage cap) and
the generator's drift and this run added uncommitted on top. It took 609 s on
8 processes of a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Bursts
     - Carrier below 2%
     - Carrier p95
     - Slope below 0.1 rad
     - Slope p95, main set
     - Locked off
   * - 128
     - 320
     - 94.7%
     - 0.0208
     - 16.6% (53)
     - 0.484 rad
     - 27
   * - 256
     - 320
     - 94.4%
     - 0.0209
     - 16.6% (53)
     - 0.566 rad
     - 28
   * - 512
     - 320
     - 95.6%
     - 0.0192
     - 14.1% (45)
     - 0.555 rad
     - 32

*Locked off* counts bursts whose mean edge error over the scored symbols is
beyond half a turn. All of them are silence bursts, on both sides of both
caps, and the worst are more than 100 rad off.

The first-order loop misses the carrier target at prefixes 128 and 256. It
keeps the phase at the modem's centre ``k_m`` when it moves the slope, so the
timing walk at ``k_m`` reaches ``eps21`` as a carrier offset of ``k_m`` times
the drift, up to 0.048 spacings at the band edge. Over the 320 bursts at
prefix 128 the carrier error follows ``|k_m * delta|`` with a correlation of
0.94, and 16 of the 17 misses have ``|k_m * delta| > 0.015``.

First drift rule
~~~~~~~~~~~~~~~~

The first rule of the specification (``7ef3e73``) gave the drift
``rnd(asr(d_alpha * RECIP(L_prev), 17), G_D)`` at every ``next``, whatever the
stage. Run on the working tree at ``7ef3e73`` with that rule in the model core,
uncommitted. ``G_D = 4`` is the reset value. The run with ``G_D`` 4 and 15 and
the gap case took 1,708 s on 8 processes, and the run with ``G_D`` 3 and 5
took 1,107 s, both on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Bursts
     - Carrier below 2%, tracked
     - Carrier p95, tracked
     - Slope below 0.1 rad, tracked
     - Slope p95, tracked
     - Slope below 0.1 rad, held
     - Slope p95, held
   * - 128
     - 320
     - 99.4%
     - 0.0056
     - 67.5% (216, bound 62.9%)
     - 0.273 rad
     - 17.2% (55)
     - 0.542 rad
   * - 256
     - 320
     - 99.1%
     - 0.0061
     - 71.9% (230, bound 67.4%)
     - 0.252 rad
     - 17.5% (56)
     - 0.598 rad
   * - 512
     - 320
     - 100.0%
     - 0.0051
     - 68.8% (220, bound 64.2%)
     - 0.268 rad
     - 14.7% (47)
     - 0.696 rad

*Tracked* is ``G_D = 4`` and *held* is ``G_D = 15``. The held loop misses the
slope target at every prefix, so the measure can fail, and its carrier shares
(94.7%, 94.4%, 95.6%) repeat the baseline's. The tracked loop meets the
carrier target and misses the slope target at every prefix.

.. list-table:: Slope below 0.1 rad per set, tracked and held
   :header-rows: 1

   * - Prefix
     - Main
     - Below 2^17
     - Above 2^17
     - Below 2^20
     - Above 2^20
     - Re-ranging
   * - 128
     - 131 and 33 of 200
     - 12 and 1 of 20
     - 15 and 7 of 20
     - 12 and 1 of 20
     - 12 and 3 of 20
     - 34 and 10 of 40
   * - 256
     - 144 and 33 of 200
     - 15 and 5 of 20
     - 15 and 5 of 20
     - 14 and 5 of 20
     - 15 and 0 of 20
     - 27 and 8 of 40
   * - 512
     - 143 and 31 of 200
     - 15 and 2 of 20
     - 12 and 5 of 20
     - 11 and 2 of 20
     - 14 and 2 of 20
     - 25 and 5 of 40

No tracked burst is locked off. The held loop locks off only below each cap
(9, 7 and 11 bursts at prefixes 128, 256 and 512), where the stage is kept
and the walk of the whole silence is left to it.

The misses of the tracked loop come with the carrier offset. The rotator
turns the bins after the FFT, so the inter-carrier interference of ``eps``
stays in the pilots, and the slope readings scatter with it:

.. list-table:: Slope below 0.1 rad by carrier offset, tracked
   :header-rows: 1

   * - ``|eps|``
     - L = 128
     - L = 256
     - L = 512
   * - 0 to 0.20
     - 99.1% of 116
     - 99.1% of 116
     - 98.5% of 136
   * - 0.20 to 0.35
     - 76.2% of 105
     - 85.5% of 110
     - 73.7% of 99
   * - 0.35 to 0.45
     - 33.3% of 63
     - 31.3% of 67
     - 22.0% of 59
   * - 0.45 to 0.50
     - 0% of 36
     - 0% of 27
     - 0% of 26

The drift estimate at the end of the run is off by 10.1 to 14.2 ppm at the
95th percentile (about 0.5 ppm median at ``|eps|`` below 0.2, and up to 38 ppm at
the 95th percentile above 0.45). That is beyond the 7 ppm bound from which
the specification derives the stage caps.

Because the tracked loop misses the slope target, the same set was run with
``G_D`` 3 and 5 under the first rule.

.. list-table::
   :header-rows: 1

   * - Prefix
     - ``G_D``
     - Carrier below 2%
     - Slope below 0.1 rad
     - Slope p95
     - Slope below 0.1 rad, ``|eps|`` below 0.2
     - Drift error p95
   * - 128
     - 3
     - 99.4%
     - 63.1%
     - 0.312 rad
     - 98.3%
     - 30.1 ppm
   * - 128
     - 4
     - 99.4%
     - 67.5%
     - 0.273 rad
     - 99.1%
     - 14.2 ppm
   * - 128
     - 5
     - 99.7%
     - 68.8%
     - 0.252 rad
     - 98.3%
     - 8.0 ppm
   * - 256
     - 3
     - 99.1%
     - 63.8%
     - 0.310 rad
     - 97.4%
     - 22.4 ppm
   * - 256
     - 4
     - 99.1%
     - 71.9%
     - 0.252 rad
     - 99.1%
     - 10.1 ppm
   * - 256
     - 5
     - 99.4%
     - 69.4%
     - 0.244 rad
     - 96.6%
     - 7.2 ppm
   * - 512
     - 3
     - 99.4%
     - 64.1%
     - 0.295 rad
     - 96.3%
     - 17.1 ppm
   * - 512
     - 4
     - 100.0%
     - 68.8%
     - 0.268 rad
     - 98.5%
     - 10.8 ppm
   * - 512
     - 5
     - 100.0%
     - 69.1%
     - 0.249 rad
     - 97.8%
     - 5.1 ppm

No gain meets the slope target. ``G_D`` 3 and 5 each lock one burst off at
prefix 128 just below 2^20 (``|eps|`` 0.44 and 0.47, 32 samples off, one turn
at ``D = 64``), where the drift estimate before the silence was far outside
the 7 ppm bound.

Gap case under the first rule:

.. list-table::
   :header-rows: 1

   * - Stage rule
     - Slope below 0.1 rad
     - Slope p95
   * - with the cap
     - 7 of 8
     - 0.120 rad
   * - without the cap
     - 0 of 8
     - 12.61 rad

Without the cap every burst returns 3.4 samples off at stage 2, reads about
-0.9 rad at ``D = 512`` and settles 4.00 samples off (12.5 to 12.7 rad at the
edge). With the cap the stage drops to 1 and the error is gone within 32
symbols. The one capped miss has ``eps = -0.40`` and an rms of 0.137 rad with
no offset, the scatter of the table above. The gap check asks for all eight,
so it fails.

The carrier run of release 1.0 (ranging frame and one data frame, no drift)
was repeated on the same tree under the first rule, at the reset gains and with ``LOOP_GAINS =
0xF21`` (``python3 -m model.perf --loop-gains 0xF21``):

.. list-table::
   :header-rows: 1

   * - Prefix
     - Final below 2%, ``G_D = 4``
     - Final p95, ``G_D = 4``
     - Final below 2%, ``G_D = 15``
     - Final p95, ``G_D = 15``
   * - 128
     - 65.6%
     - 0.0676
     - 98.8%
     - 0.0121
   * - 256
     - 67.4%
     - 0.0651
     - 99.6%
     - 0.0110
   * - 512
     - 74.0%
     - 0.0584
     - 99.6%
     - 0.0107

With the drift held the figures equal those of release 1.0 above. At the
reset gains the carrier target of release 1.0 is missed at every prefix, and
``test_residual_carrier_offset`` of ``make perf`` fails. The drift takes the
slope residual from the second commit after ranging on, while the stage is
still 0. A ranging error of half a sample (``tau_hat`` is a whole sample)
leaves about a quarter of a sample for that commit, which moves the drift by
7 ppm at prefix 128, and a noisy stage-0 reading saturates it at 122 ppm. ``eps21`` then takes up ``k_m`` times the drift error within the
frame. In the drift set the six data frames leave time for both to settle,
which is why its carrier figures pass.

Committed drift rule
~~~~~~~~~~~~~~~~~~~~

The first rule broke the carrier target of release 1.0, so the drift now
takes the residual weighted by ``D / 512``, only at ``D >= 64`` and below half
a sample (specification, Loop update, and design-review row D5). Run on a clean
checkout of ``c7c8c81``, ``python3 -m model.perf --drift --drift-gains 4 15
--gap-bursts 8 --processes 8`` (799 s) and ``python3 -m model.perf
--processes 8`` (89 s).

The carrier run of release 1.0 is back at its figures: 98.8%, 99.6% and
99.6% of 500 bursts below 2% at prefixes 128, 256 and 512 (p95 0.0120,
0.0108 and 0.0107), with no one-minislot burst detected.

.. list-table:: Drift set at the reset gains (``G_D = 4``) and held (``G_D = 15``)
   :header-rows: 1

   * - Prefix
     - Carrier below 2%, tracked
     - Slope below 0.1 rad, tracked
     - Slope p95, tracked
     - Drift error p95, tracked
     - Slope below 0.1 rad, held
   * - 128
     - 98.8%
     - 63.4% (203 of 320)
     - 0.289 rad
     - 24.2 ppm
     - 17.2%
   * - 256
     - 98.8%
     - 68.8% (220 of 320)
     - 0.242 rad
     - 21.0 ppm
     - 17.5%
   * - 512
     - 99.1%
     - 64.7% (207 of 320)
     - 0.284 rad
     - 25.5 ppm
     - 14.7%

The carrier target is met at every prefix and the slope target is missed at
every prefix. The held loop misses the slope target, so the measure can
fail. The gap case passes 7 of 8 bursts with the cap (the same miss at
``eps = -0.40``) and 0 of 8 without it, each settling 4.00 samples off
(12.61 rad p95).

.. list-table:: Slope below 0.1 rad, tracked, by carrier offset and grant width
   :header-rows: 1

   * - Bursts
     - L = 128
     - L = 256
     - L = 512
   * - ``|eps|`` below 0.20
     - 92.2% of 116
     - 88.8% of 116
     - 89.7% of 136
   * - ``|eps|`` 0.20 to 0.35
     - 72.4% of 105
     - 86.4% of 110
     - 73.7% of 99
   * - ``|eps|`` 0.35 to 0.45
     - 31.7% of 63
     - 32.8% of 67
     - 20.3% of 59
   * - ``|eps|`` 0.45 to 0.50
     - 0% of 36
     - 0% of 27
     - 0% of 26
   * - 16 to 31 minislots
     - 34.1% of 41
     - 48.9% of 47
     - 52.4% of 42
   * - 32 minislots or more, ``|eps|`` below 0.20
     - 96.0% of 99
     - 90.6% of 96
     - 91.5% of 118

Two causes remain. The inter-carrier interference of a large ``eps`` stays
in the pilots, because the rotator turns the bins after the FFT, and above
``|eps| = 0.35`` the slope readings scatter past the target whatever the
loop does (at ``eps = 0.3`` the interference is about 5 dB below the pilot).
Grants of 16 to 31 minislots have no pilot pairs at ``D = 512`` and read the
slope at ``D = 64``, where the weighting takes an eighth of it and the
half-sample limit drops most noisy readings, so their drift converges
slowly and the first-order lag stays near 0.1 rad at their edge.

Lower loop gains
~~~~~~~~~~~~~~~~

A third attempt halves the slope loop's proportional gain (``G_A = 2``) and
the drift gain (``G_D = 5``), which narrows the loop's noise bandwidth while
the integrator still removes the lag. Both are ``LOOP_GAINS`` settings
(``0x522``), so the reset values stay. Run with the committed rule on a copy
of the tree taken just before ``c7c8c81`` whose ``model/perf.py`` sets the
base gains to ``0x22`` (394 s):

.. list-table::
   :header-rows: 1

   * - Prefix
     - Carrier below 2%
     - Slope below 0.1 rad
     - ``|eps|`` above 0.4
     - 16 to 31 minislots
   * - 128
     - 97.5%
     - 73.8%
     - 47% of 66
     - 17% of 41
   * - 256
     - 97.8%
     - 74.7%
     - 39% of 59
     - 32% of 47
   * - 512
     - 97.8%
     - 74.1%
     - 42% of 57
     - 29% of 42

The gap case passes 8 of 8 with the cap and 0 of 8 without it. The lower
gain helps the bursts at large ``|eps|`` and costs the narrow grants, whose
first-order lag doubles. 74.7% is the best share of the three attempts.

Misses and open points
~~~~~~~~~~~~~~~~~~~~~~

- The slope target is missed at every prefix: 63.4%, 68.8% and 64.7% at the
  reset gains (``c7c8c81``), and at best 74.7% with ``LOOP_GAINS = 0x522``.
  Three attempts (the first rule, the weighted rule, lower gains) each
  missed it. The limits are the inter-carrier interference of a carrier
  offset that the rotator corrects only after the FFT, and the slope noise
  of grants too narrow for pilot pairs at ``D = 512``.
- The gap case passes 7 of 8 bursts at the reset gains, where all 8 are
  required.
- The drift estimate at the end of a burst exceeds the 7 ppm bound of the
  stage caps at the 95th percentile (21 to 26 ppm at the reset gains),
  mostly at large ``|eps|`` and on narrow grants.
- Only 20 dB pilot SNR and seed 1 were run, and ``eps`` and the drift are
  drawn independently, whereas a modem with one crystal has both.
- The generator leaves out the phase ramp within a symbol (see the
  specification), so the figures are optimistic for wide grants of
  fast-drifting modems.
- The RTL is checked against the model bit for bit on the drift cases
  (``tb/core``), not on the performance bursts.
