Model performance run
=====================

We measured the residual carrier offset of the bit-exact lane model at 20 dB
pilot SNR, as the requirements ask, at each prefix. Every burst is a ranging
frame with one modem on 8 minislots, the narrowest the specification allows,
followed by a data frame in which the same modem keeps its grant next to up to
four preset modems. ``tau`` is drawn over the whole prefix (``-B`` to
``L - B``) and ``eps`` over the open interval of half a spacing either way. The
residual is taken from the owner's last commit in the data frame, and a
missed detection counts as a burst above the limit.

Command and size:

- ``make perf``, which runs the slow tests in ``tests/model``. The same
  figures come from ``python3 -m model.perf`` (seed 1, four processes).
- 500 bursts per prefix, plus 100 one-minislot ranging bursts per prefix for
  the negative case of design-review finding R4.
- 152 s of wall time for all three prefixes.

Results
-------

.. code-block:: text

   ======  ======  ========  ===========  =========  =========  ===========  ==================
   Prefix  Bursts  Detected  Ranging p95  Final p95  Worst p95  Final < 2%   One-minislot found
   ======  ======  ========  ===========  =========  =========  ===========  ==================
   128     500     492       0.0076       0.0179     0.0293     95.6%        7 of 100
   256     500     500       0.0037       0.0169     0.0260     97.0%        1 of 100
   512     500     500       0.0027       0.0134     0.0222     98.6%        0 of 100
   ======  ======  ========  ===========  =========  =========  ===========  ==================

Offsets are in subcarrier spacings. *Ranging* is the correlator's estimate
alone, *Final* the record after the data frame, and *Worst* the largest error
of any commit in the data frame.

- The target (below 2% on 95% of bursts) is met at all three prefixes, with
  little margin at 128.
- The R4 negative case fails at 128 and 256, where one-minislot bursts were
  detected in 7 and 1 of 100 runs.

Misses and false detections
---------------------------

All 8 missed bursts at prefix 128 have ``LM_max`` between -405 and -256, just
under the threshold. The 8-minislot metric at 128 has its 1st percentile at
-263, and the one-minislot metric reaches -193. The specification's width
derivation counts the 128 products of the prefix as independent. A burst on
``16W`` of 2,048 subcarriers decorrelates only every ``2048 / 16W`` samples, so
the prefix holds about ``16 W L / N`` independent products (8 at ``W = 8`` and
``L = 128``, one at ``W = 1``). The metric therefore spreads far more than the
derivation's standard deviation of 0.04, and the margin shrinks with the
prefix. Detection uses symbol 0 alone. Summing ``P`` and ``R`` over the
frame's symbols for the detection, as is already done for the angle, would
give eight times as many terms. That needs a change of the specification, so
we did not try it in the model.

Carrier error after tracking
----------------------------

The ranging estimate is good at every offset, but the pilot loop degrades it
at large ``|eps|``. Every burst above 2% after the data frame has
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
- Only 20 dB pilot SNR, one seed, and 8-minislot ranging bursts were run.
- The data frame is a single frame, so tracking over many frames is covered
  only by the case tests.
- Other modems in the data frame are preset close to their true offsets and
  were not scored.
