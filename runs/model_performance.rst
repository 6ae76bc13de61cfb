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
  figures come from ``python3 -m model.perf`` (seed 1, four processes).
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
