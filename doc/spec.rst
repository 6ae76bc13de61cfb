Burst synchronizer core specification
=====================================

The core synchronizes four upstream OFDMA ports. Each port has its own lane,
and every lane runs the same units on the core clock at four clocks per
sample: symbol timing, the ranging correlator, the window buffer and FFT, the
subcarrier rotator, the pilot estimators with the loop update, and the burst
map with the ranging state. Silicon clocks the core at 204.8 MHz and the
prototype at 51.2 MHz, so one sample per port every four clocks holds in both.

This document fixes the upstream format, every unit's arithmetic and the
core's ports. The bit-exact model (``model/``) and the RTL implement exactly
what is written here. Unit notes in ``doc/units/`` add the internal pipeline of
each unit but never change its arithmetic.

Fixed-point conventions
-----------------------

Formats follow the Q notation of SAMURAI deliverable D5.2, *Documentation of
dlsim.c*, Section 2 (Fixed-point Arithmetic): a sum of two values keeps the
fractional bits and may need one more magnitude bit, a product adds both
magnitude and fraction bits, and a result narrower than its exact width is
shifted right and saturated. Every value is two's complement unless marked
unsigned. Three operators are used throughout.

.. list-table::
   :header-rows: 1

   * - Operator
     - Definition
   * - ``asr(x, s)``
     - arithmetic shift right, ``floor(x / 2^s)``
   * - ``rnd(x, s)``
     - round half up, ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``x`` for ``s = 0``
   * - ``sat(x, w)``
     - clamp to ``[-2^(w-1), 2^(w-1) - 1]``

Phases and angles use two scales.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Scale
     - Source
   * - CORDIC angle (``phi``)
     - 24-bit signed, ``pi = 2^21``
     - La and Stopar, *Evolution of a Monostatic RFSoC Platform to a Quasi-Bistatic Radar with Over-the-Air Synchronization*, Section 3.3.3.1
   * - Rotator phase, slope and accumulated phase
     - 32-bit unsigned, wraps, one turn ``= 2^32``
     - the same thesis, Section 3.3.4.1, widened from 24 to 32 bits
   * - Carrier offset ``eps21``
     - 24-bit signed, one subcarrier spacing ``= 2^21``
     - chosen so that ``eps21 * (N + L)`` is the phase advance per symbol in turns ``* 2^32``

Upstream format
---------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Sample rate per port
     - 51.2 Msps (12.8 Msps in the prototype)
   * - FFT size ``N``
     - 2,048, subcarrier spacing 25 kHz
   * - Prefix ``L``
     - 128, 256 or 512 samples (prefix code 0, 1, 2)
   * - Symbol length
     - ``N + L`` samples
   * - Frame
     - 8 symbols
   * - Minislot
     - 16 consecutive subcarriers for the 8 symbols of one frame
   * - Minislots per frame
     - 128
   * - Modems per port
     - 256 (modem identifier 0 to 255)
   * - Window back-off ``B``
     - 64 samples

Subcarrier ``k`` runs from -1,024 to 1,023, and FFT bin ``b = k mod 2048``.
Minislot ``j`` (0 to 127) covers ``k = -1024 + 16j`` to ``-1024 + 16j + 15``,
so it starts at bin ``16 * ((j + 64) mod 128)``. Bins leave the FFT in natural
order, 0 to 2,047, so the processing position of minislot ``j`` is
``q = (j + 64) mod 128``. Minislot 64 holds DC and comes first.

Samples are 12-bit I and 12-bit Q, Q1.11, packed as ``{I[11:0], Q[11:0]}``.

Pilots
~~~~~~

Every bin with ``b mod 8 = 0`` carries a pilot in every symbol, two per
minislot. The pilot is real, ``c(b) * A``, where ``A`` is the data
constellation's amplitude and ``c(b) = +1`` when ``b`` has an even number of
one bits and ``-1`` otherwise. The other 14 subcarriers of a minislot carry
data.

Grants and groups
~~~~~~~~~~~~~~~~~

A frame's burst map gives each minislot an owner or none. A group is a run of
minislots with the same owner that is contiguous in processing order, so a
grant across DC (minislots 63 and 64) is two groups, the first and the last of
the symbol. The modem's centre is the midpoint of the span from its lowest to
its highest minislot in the frame,
``k_m = -1024 + 8 * (j_min + j_max + 1)``.

Ranging frames
~~~~~~~~~~~~~~

A ranging frame belongs to one modem, which sends a ranging burst on its
minislots in all 8 symbols. No other modem transmits on that port during the
frame. The burst must be at least 16 minislots (256 subcarriers) wide. The
derivation is in `Ranging width and threshold`_.

Sampling-clock drift
~~~~~~~~~~~~~~~~~~~~

A modem's sample clock can run off the port's by up to 50 ppm. An offset
``delta`` turns subcarrier ``k`` by ``2 pi k delta t / N`` at time ``t``, a
slope about DC that grows with time, so the modem's timing offset walks by
``delta (N + L)`` samples per symbol, 0.109 samples at prefix 128 and 0.128
at prefix 512 for 50 ppm. The phase at DC is untouched. The model's generator
applies the offset as a timing offset ``tau = tau_0 + delta t`` that it holds
constant over each symbol, with ``t`` the symbol's first sample. It leaves out
the phase ramp within the symbol, whose mean square at subcarrier ``k`` is
``(2 pi k delta)^2 / 12``. At 50 ppm that is -20.6 dB of the subcarrier's
power at the band edge and -25.4 dB averaged over the band, against the
pilots' -20 dB noise at 20 dB pilot SNR, so the model is optimistic for wide
grants of fast-drifting modems near the band edge.

Lane timing
-----------

A lane counts its input samples from the moment it is enabled. Input sample
0 is the one taken at the first ``sample_phase`` in or after the clock before
the ``CTRL`` write's ``reg_ack``. The first ``START_OFFSET`` samples are stored but start no symbol. The local sample
index ``n`` is zero at the first sample after them, and symbol 0 of frame 0
starts at ``n = 0``. Each symbol starts ``N + L`` samples after the previous
one, with the ``L`` of its own frame. ``T_s`` is the local index at which symbol
``s`` starts, kept to 32 bits.

The count since enable, ``n`` and ``T_s`` wrap freely at ``2^32``, which a lane
reaches after 84 s in silicon. They are only compared for equality or
subtracted modulo ``2^32``, and no value of them means a new enable. The first
sample after enable is marked by a strobe that travels with it, and only that
strobe restarts the window buffer and the correlator and starts a new stream
in the pilot estimator. The frame number wraps freely at ``2^16`` as well.

At the first sample of every frame the lane latches:

- the prefix code from ``PREFIX``, so a new prefix takes effect at the next
  frame boundary;
- the map page status. The page in slot ``frame mod 8`` is valid only if it is
  complete and its header carries this frame number (16 bits). A valid page is
  marked in use until a symbol 7 on its slot has left the pilot estimator
  (see `Burst map`_).
  An invalid page makes the frame run with no owners and increments
  ``LATE_MAP_COUNT``;
- the ranging flag and ranging owner from the page header.

Any sample before the lane's first input sample after enable is taken as zero.
A sample that is missing at its phase (``sample_valid`` low) is taken as zero
and increments ``UNDERRUN_COUNT``.

Symbol tag
~~~~~~~~~~

Every symbol carries a tag from the window buffer through the FFT and the
rotator to the pilot estimator. Units after the FFT switch prefix, map page
and state on the tag, never on the input counters.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``frame``
     - 16
     - frame number
   * - ``symbol``
     - 3
     - symbol index in the frame
   * - ``lcode``
     - 2
     - prefix code of the frame
   * - ``page_valid``
     - 1
     - map page latched valid at frame start
   * - ``ranging``
     - 1
     - ranging frame
   * - ``ranging_owner``
     - 8
     - modem of the ranging frame
   * - ``t_start``
     - 32
     - ``T_s``
   * - ``win_shift``
     - 10
     - signed window shift applied to this symbol, ``tau_hat`` or 0

The packed order is ``{win_shift, t_start, ranging_owner, ranging,
page_valid, lcode, symbol, frame}``, 73 bits, ``frame`` in the low bits.

Window buffer
-------------

The window buffer is a 4,096-sample circular memory written with every input
sample at address ``n mod 4096``. For symbol ``s`` it reads ``N`` samples
starting at window start ``W_s`` and feeds them to the FFT, one every four
clocks.

- Data symbols: ``W_s = T_s + L - B``.
- Symbols of a ranging frame in which the correlator found a candidate:
  ``W_s = T_s + tau_hat + L - B``. Without a candidate the data window is
  used.

The read of symbol ``s`` starts when the input reaches ``n = T_s + 3072``. At
that point the correlator has decided, because its last search position
``T_0 - B + L - 1`` needs samples up to ``T_0 + N + 2L - B - 2``, which is at
most ``T_0 + 3,006`` and leaves 66 samples (264 clocks) for its pipeline. The
oldest sample read is at most 3,072 samples old, inside the 4,096 of the
buffer. The read
start does not depend on ``L``, so a prefix change never makes two reads
overlap.

A symbol whose read a disable cuts is dropped. Its read still runs on to its
2,048th sample with the next stream's first samples, which keeps the FFT's
input sequence unbroken, so every symbol read completely before the disable
is output.

A modem whose symbol starts ``tau`` samples after ``T_s`` is free of
inter-symbol interference in the window when ``-B <= tau <= L - B``. These are
the timing offsets inside the prefix that the format allows.

Ranging correlator
------------------

The correlator implements the cyclic-prefix form of the Schmidl-Cox estimator
(La and Stopar, Sections 2.3.2.1 and 3.3.1), with lag ``N`` and window ``L``,
and the peak sequence of Section 3.3.2. It runs on every sample and keeps the
sliding sums for all three prefixes at once, so a prefix change never
restarts them. A ranging frame uses the sums of its own prefix.

Products, for the sample ``r(n)`` just received::

    c_re(n) = sat(asr(I(n-N)*I(n) + Q(n-N)*Q(n), 6), 18)
    c_im(n) = sat(asr(I(n-N)*Q(n) - Q(n-N)*I(n), 6), 18)
    e(n)    = asr(I(n)^2 + Q(n)^2, 6)                      (18 bits unsigned)

Sliding sums for each ``L``, valid for position ``d = n - N - L + 1``::

    P(d) = sum of c(n - i) for i = 0 .. L-1     (27 bits, exact)
    R(d) = sum of e(n - i) for i = 0 .. L-1     (27 bits unsigned, exact)

Metric. The reference metric is ``M = |P|^2 / R^2`` (Section 3.3.1.4). The
core compares it in a base-2 logarithm with 8 fraction bits, which keeps the
threshold and the track-maximum step free of division::

    sh   = max(0, bitlen(R) - 17)
    Pn   = sat(asr(P, sh), 18)   for each component
    Rn   = asr(R, sh)
    num  = Pn_re^2 + Pn_im^2
    LM   = log2q(num) - 2 * log2q(Rn)       (16 bits signed)

``log2q(x) = 256 * e + f`` for ``x >= 1``, where ``e = bitlen(x) - 1`` and ``f``
is the 8 bits after the leading one (``floor(x * 256 / 2^e) - 256``). If
``num`` or ``Rn`` is zero, ``LM = -32768``.

Search. In the first symbol of a ranging frame the correlator examines the
``L`` positions ``d = T_0 - B`` to ``T_0 - B + L - 1``, in order:

1. Idle: the first ``d`` with ``LM(d) > CORR_THRESH`` becomes the candidate
   (``LM``, ``d`` and ``P`` are kept) and the search moves to tracking.
2. Tracking: a later ``d`` with ``LM(d) > LM_max`` replaces the candidate.
3. After the last position, a candidate gives ``tau_hat = d_hat - T_0``,
   which places the window of the frame's symbols. The correlator then holds
   off until the end of the frame.

Confirmation. After a candidate the correlator adds the eight values
``P(d_hat + s(N + L))`` and ``R(d_hat + s(N + L))``, ``s = 0 .. 7``, one from
each symbol of the frame (30 bits each), and computes ``LM_sum`` from the
sums with the metric above. The candidate is a detection only if
``LM_sum > CORR_CONFIRM``. The sums hold eight times as many independent
products as one symbol, which is what separates a burst of the allowed width
from a narrower one at the shortest prefix (see `Ranging width and
threshold`_).

``CORR_THRESH`` resets to -384 (``M = 0.35``) and ``CORR_CONFIRM`` to -320
(``M = 0.42``).

Carrier offset. With a detection the correlator normalizes the sum of ``P``
with ``norm`` and takes its angle with the CORDIC, ``phi_P``. Because the lag
is ``N``, ``phi_P`` is ``2 pi eps``, so ``eps21 = rnd(phi_P, 1)`` and the
acquisition range is half a subcarrier spacing either way (Section 3.3.3).

Result. The result is queued with the frame number and applied to the ranging
state when the frame's symbol 7 has left the rotator, in the gap before the
next symbol's first bin. With a detection the owner's record becomes::

    theta_ref = 0
    t_ref     = T_7 + N + L          (start of the next symbol)
    eps21     = rnd(phi_P, 1)
    alpha     = -(B + tau_hat) * 2^21 + adv              (mod 2^32)
    dalpha    = 0
    stage     = 0
    ranged    = 1
    drift     = ranged_old ? drift_old : 0
    adv       = ranged_old ? drift_old * (2^5 + 2^(1+c)) : 0

where ``ranged_old`` and ``drift_old`` are the record's fields as the commit
engine finds them and ``c`` is the frame's prefix code. The drift belongs to
the modem's clock, not to one burst, so a ranged record keeps it. The window
is placed on symbol 0, but the new slope applies from ``t_ref``, eight symbols
later, when a drifting modem has moved by ``drift * 8(N + L)``. ``adv`` is
that walk, exact because ``8(N + L) / 2^9 = 2^5 + 2^(1+c)``. Without it the
loop would read the walk as a drift error and overshoot.

Without a detection no record changes. Both outcomes produce a ranging
result record, which leaves the lane when the result is applied.

CORDIC arctangent
-----------------

One vectoring CORDIC serves the correlator and the loop update. Inputs are
signed with ``|x|, |y| < 2^18``. The output angle uses ``pi = 2^21``
(La and Stopar, Section 3.3.3.1, equations 3.13 and 3.14)::

    if x = 0 and y = 0:   phi = 0, done
    if x < 0:  x, y = -x, -y;  z = (y_in >= 0) ? 2^21 : -2^21
    else:      z = 0
    for i = 0 .. 19:
        if y >= 0:  x, y, z = x + asr(y, i), y - asr(x, i), z + a_i
        else:       x, y, z = x - asr(y, i), y + asr(x, i), z - a_i
    phi = z

``a_i = round(atan(2^-i) * 2^21 / pi)``: 524288, 309505, 163534, 83012,
41667, 20854, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.
``x`` and ``y`` need 22 bits inside. ``phi`` is not wrapped. It can pass
``+-2^21`` near the negative real axis, by up to about 115,000 counts for
the shortest vectors, and always fits 24 bits.

``norm(x, y)`` prepares a wide vector for the CORDIC:
``sh = max(0, bitlen(max(|x|, |y|)) - 17)`` and both components become
``asr(., sh)``.

FFT
---

The FFT is a 2,048-point radix-2\ :sup:`2` single-path delay feedback
decimation-in-frequency pipeline with a reorder memory, so bins leave in
natural order, one every four clocks, each symbol's 2,048 bins contiguous and
with their tag. Input samples are 12-bit. Data inside and at the output are
18 bits per component, twiddles are 18-bit with ``1.0 = 2^16``, each twiddle
product is ``sat(rnd(x * w, 16), 18)``, and butterfly sums are saturated to
18 bits. The output of stages 1, 3, 5, 7 and 9 (of 11) is halved with
``rnd(., 1)``, so the output is the DFT scaled by 1/32. A full-scale tone
(2,047 amplitude) gives about 131,000 and still fits. The exact order of
stages and the points where rounding is applied are in ``doc/units/fft.rst``
and are shared by the model and the RTL.

The delay feedback pipeline advances only on valid samples, so a symbol's
last bins are pushed out by the next symbol's samples. A stream's last symbol
is therefore output only after one more symbol has entered.

Subcarrier rotator
------------------

For bin ``b`` of a symbol with tag ``t`` the rotator looks up minislot
``j = ((b >> 4) + 64) mod 128`` in page ``t.frame mod 8``. The bin passes
unrotated if the page is invalid, the frame is a ranging frame, the entry has
no owner, or the owner's record has ``ranged = 0``. Otherwise, with
``k = b`` for ``b < 1024`` and ``b - 2048`` above::

    rho   = theta_ref + eps21 * (t_start - t_ref) + k * alpha_x    (mod 2^32)
    idx   = asr(rho + 2^19, 20) mod 4096
    out_i = sat(rnd(x_i * cos(idx) + x_q * sin(idx), 15), 18)
    out_q = sat(rnd(x_q * cos(idx) - x_i * sin(idx), 15), 18)

which multiplies the bin by ``exp(-j rho)``. ``alpha_x`` is the slope
extrapolated to ``t_start`` (see `Record read`_). The products ``eps21 *
(...)`` and ``k * alpha_x`` are taken modulo ``2^32``. An implementation may
compute ``rho`` once per group and add ``alpha_x`` per bin, but ``k`` jumps
from 1,023 to -1,024 at bin 1,024, so a group that holds minislots 127 and 0
must subtract ``2048 * alpha_x`` there.

The sine table holds ``S[i] = round(32767 * sin(2 pi i / 4096))`` for
``i = 0 .. 1023`` (``rtl/gen/sine_q15.hex``, written by
``model/gen_tables.py``)::

    sin(idx): q = idx >> 10, r = idx & 1023
      q = 0: S[r]       q = 1: r = 0 ? 32767 : S[1024 - r]
      q = 2: -S[r]      q = 3: -(r = 0 ? 32767 : S[1024 - r])
    cos(idx) = sin((idx + 1024) mod 4096)

The rotator reads an owner's record at the first bin of each of its groups.
The record is the one in force at the start of the symbol, because a modem's
loop commit comes only after its last group. The estimators receive the
record's ``dalpha`` and its capped stage ``stage_x`` with every bin of the
group.

Pilot estimators
----------------

The pilot estimators take the rotated bins. A pilot at bin ``b`` is eligible
if the symbol's page is valid, the frame is not a ranging frame, the entry has
an owner ``m`` and ``m``'s record is ranged. Its value is
``p(b) = c(b) * rot(b)`` (19 bits). Every pilot, eligible or not, is stored as
the previous-symbol pilot of its bin together with its owner, or with no
owner when it is not eligible, and with the owner's centre ``k_m``. The
first symbol 0 to reach the estimator after lane enable has no previous
pilots. Symbols of the earlier stream that were still in the FFT reach the
estimator before it, and the first symbol 0 among them takes its place, so
frame 0, symbol 0 of a new stream never pairs with pilots of an earlier
stream. Any other symbol has previous pilots only if the symbol that left the
estimator just before it has the sequence number ``8 * frame + symbol`` one
lower, modulo ``2^19``. Frame 0, symbol 0 after the frame number wraps
therefore pairs with frame 65,535, symbol 7. A symbol lost upstream costs
the next symbol its phase step, and a step never spans two symbols.

Phase step. For an eligible pilot whose previous-symbol pilot has the same
owner::

    u   = p(b) * conj(p_prev(b))                    (each component rnd(., 8))
    psi = (k - k_m_prev) * dalpha_m                 (mod 2^32)
    idx = asr(psi + 2^19, 20) mod 4096
    v_i = sat(rnd(u_i * cos(idx) - u_q * sin(idx), 15), 32)
    v_q = sat(rnd(u_q * cos(idx) + u_i * sin(idx), 15), 32)
    Z_step += v,  n_step += 1

The rotation by ``+psi`` removes the ``(k - k_m) * dalpha`` that the slope
update between the two symbols added. It leaves the drift's extrapolation
alone, because that follows a real slope change, which the rotator has
already removed from both symbols. ``k_m_prev`` is the centre stored with
the previous-symbol pilot, because the last commit pivoted there. A grant
change that moves the centre would otherwise read as a carrier step of
``(k_m - k_m_prev) * dalpha``.

Phase slope. The spacing ``D`` is 8, 64 or 512 for ``stage_x`` 0, 1 or 2 of
the owner's record. For an eligible pilot at ``b`` whose bin ``b - D`` holds an
eligible pilot of the same owner in this symbol, with ``b - D >= 0`` and not
``b >= 1024 > b - D``::

    w = p(b) * conj(p(b - D))                       (each component rnd(., 8))
    Z_slope += w,  n_slope += 1

Sums are kept per modem, 40 bits per component with saturating adds in bin
order, and the counts in 9 bits. Because ``|u| <= 2^27``, ``|v| < 2^28`` and at
most 256 terms enter a sum, neither the 32-bit saturation of ``v`` nor the
40-bit saturation of the sums can act. The model keeps both, and an
implementation may leave them out. When the modem's last pilot of the symbol has
been added (the second pilot of the minislot marked last), the estimator
sends a commit request to the loop update with ``m``, both sums and counts,
``D``, ``k_m`` and the symbol's tag, and clears the sums. Sums never carry
past the end of the symbol, and a modem whose last pilot is not eligible
sends no commit request.

Loop update
-----------

The loop update commits once per modem and symbol, for symbol ``s`` of the
request's tag. It reads the record, forms ``alpha_x`` and ``stage_x`` for the
request's ``t_start`` as the rotator does (see `Record read`_), and
computes::

    phi_slope = n_slope > 0 ? cordic(norm(Z_slope)) : 0
    phi_step  = n_step  > 0 ? cordic(norm(Z_step))  : 0
    d_alpha   = phi_slope * 1024 / D                 (shift left by 7, 4 or 1)
    d_eps21   = rnd(phi_step * RECIP(L_prev), 16)    RECIP = 30840, 29127, 26214
    eps21'    = n_step  > 0 ? sat(eps21 + rnd(d_eps21, G_F), 24) : eps21
    alpha'    = n_slope > 0 ? alpha_x + rnd(d_alpha, G_A) : alpha_x    (mod 2^32)
    dalpha'   = alpha' - alpha_x                                       (mod 2^32)
    theta_ref'= theta_ref + eps21 * (t_start - t_ref) - k_m * dalpha'  (mod 2^32)
    t_ref'    = t_start
    d_drift   = asr(phi_slope * RECIP(L_prev), 16)
    drift'    = take ? sat(drift + rnd(d_drift, G_D), 18) : drift
    take      = next && G_D != 15 && D >= 64 && |phi_slope| < 1024 * D
    next      = (t_start - t_ref) mod 2^32 = N + L_prev

``RECIP(L) = round(2^26 / (N + L))``, so ``d_eps21`` is ``phi_step`` turned
from a phase step into ``eps21`` units. ``d_drift`` is ``d_alpha * D / 512``
over the symbol span, turned into a slope per sample with the drift's nine
fraction bits (``2^26 / 2^9 = 2^17``, and ``d_alpha * D / 512 = 2 *
phi_slope``). The step spans ``T_s - T_(s-1) =
N + L_prev`` samples, where ``L_prev`` is the prefix of the previous symbol,
so the first symbol after a prefix change uses the old prefix. The pilot
estimator passes ``L_prev`` with the request. It is the prefix of the symbol
that left the estimator just before, when that symbol is the predecessor in
sequence (``8 * frame + symbol`` one lower, modulo ``2^19``), and the symbol's
own prefix otherwise. The earlier stream's symbol that takes the first symbol
0's place therefore keeps the prefix of its predecessor. A stream's first
symbol takes its own prefix as ``L_prev``, except after an earlier stream whose
last symbol out was frame 65,535, symbol 7. ``G_A``, ``G_F`` and ``G_D``
come from ``LOOP_GAINS`` and reset to 1, 2 and 4.

The drift is a second integrator on the slope residual. It takes the
residual only when the record was last written at the start of the previous
symbol (``next``), which after a commit means that the modem's previous
commit was for symbol ``s - 1``, the pairing that the phase step also needs.
After a silence, a ranging write or a host write that left ``t_ref``
elsewhere the residual spans an unknown time, so the drift is kept. ``G_D =
15`` holds the drift at its value, which with a drift of 0 gives the first
order loop of release 1.0.

The residual is weighted by ``D / 512`` and taken only at ``D >= 64`` and
below half a sample (``|phi_slope| < 1024 * D``). The noise of ``phi_slope``
barely depends on ``D``, so a reading at ``D = 8`` carries 64 times the slope
noise of one at ``D = 512``. Unweighted, one noisy reading of a narrow grant
at ``D = 8`` moved the drift by tens of ppm, and the carrier estimate then
took up ``k_m`` times that error. Half a sample is twice the lag that a
50 ppm walk leaves in the first-order loop, so a larger residual is a timing
step or the ranging estimate's own error, not a drift, and the first-order
path alone removes it. A modem whose carrier and sample clock come from
one crystal has a walk of 0.109 samples per symbol at 50 ppm and prefix 128.
The first order loop lags that walk by about the walk divided by its gain,
0.22 samples at ``G_A = 1``, or 0.69 rad at the edge of a full-band grant,
while the second integrator takes the lag to zero.

The slope pivots at the modem's centre: the term ``-k_m * dalpha'`` keeps the
phase at ``k_m`` unchanged when the slope changes. Because the rotation is
``theta + k * alpha``, a grant change that moves ``k_m`` needs no correction
of ``theta_ref``.

Stage, which sets the slope spacing, starts from ``stage_x``:

- ``n_slope = 0`` and stage above 0: stage - 1;
- ``n_slope >= 16``, ``|phi_slope| < 2^18`` (pi/8) and stage below 2:
  stage + 1;
- ``|phi_slope| > 2^20`` (pi/2) and stage above 0: stage - 1;
- otherwise unchanged.

Adjacent pilots (``D = 8``) acquire any slope for ``|tau| < 128`` samples.
A full-band modem at 20 dB pilot SNR has 255 pairs at ``D = 8``. Their sum
largely telescopes, so the noise of the inner pilots cancels and the slope
error per symbol at the band edge is 0.086 rad rms. At ``D = 64`` it is
0.030 rad and at ``D = 512``, with 128 pairs, 0.017 rad (model test
``test_slope_error_at_band_edge_by_stage``). A one-minislot grant stays at
``D = 8``, where ``|k - k_m|`` is at most 8.

The timing state is the slope: the window advance over the modem's symbol
body is ``e = -alpha / 2^21`` samples and ``tau = e - B``.

Ranging state
-------------

Each lane has 256 records, one per modem.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``theta_ref``
     - 32
     - phase at ``t_ref``, one turn ``= 2^32``
   * - ``t_ref``
     - 32
     - local sample index at which ``theta_ref`` holds
   * - ``eps21``
     - 24
     - carrier offset
   * - ``alpha``
     - 32
     - phase slope per subcarrier
   * - ``dalpha``
     - 32
     - slope change at the last commit
   * - ``stage``
     - 2
     - slope spacing stage
   * - ``ranged``
     - 1
     - record holds a ranging result
   * - ``drift``
     - 18
     - slope change per sample, signed, 9 fraction bits

The record is 173 bits, ``{drift, ranged, stage, dalpha, alpha, eps21,
t_ref, theta_ref}`` from the top, and its memory holds it in two 88-bit
words, ``{eps21, t_ref, theta_ref}`` and ``{drift, ranged, stage, dalpha,
alpha}``. One sample of timing offset is a slope of ``2^21`` (``2^32 / N``),
so 50 ppm is 104.9 slope units per sample, or 53,687 in ``drift``. The field
holds 122 ppm either way, and its step of 0.00093 ppm is far below the noise
of one commit's residual. For a full-band modem at 20 dB pilot SNR that noise
is 0.017 rad at the band edge (see `Loop update`_), a slope of 11,350 over a
symbol span of 2,176 samples, or 2.5 ppm, and narrower grants are noisier.

Three sources write records, through one commit engine that serves them in
arrival order and never has two writes to one record in flight: ranging
results, loop commits and host writes. A host write that arrives while a loop
commit to the same record is between its read and its write is applied after
that commit. The engine accepts one commit every 64 clocks without a growing
queue.

A ranging result reads the record's ``ranged`` and ``drift`` in the commit
engine's order, after every write that arrived before it and before any that
arrived after it, and writes the record as in `Ranging correlator`_. A host
write sets every field, ``drift`` included. The post-reset clear writes the
second word, so it clears ``drift`` with ``ranged``, ``stage``, ``alpha`` and
``dalpha``.

If the rotator reads a record while a commit from an earlier symbol to the
same record is still pending, ``HAZARD_COUNT`` increments. The testbench fails
on any increment.

Record read
~~~~~~~~~~~

The rotator and the loop update apply a record at a symbol start
``t_start``. Both extrapolate the slope to that time and cap the stage by the
time since ``t_ref``::

    e       = (t_start - t_ref) mod 2^32, read as signed 32 bits
    alpha_x = e = -2^31 ? alpha : alpha + rnd(drift * e, 9)   (mod 2^32)
    stage_x = |e| >= 2^20 ? 0 : |e| >= 2^17 ? min(stage, 1) : stage

``rnd(drift * e, 9)`` is taken on the exact product. Only its bits 0 to 40
reach the result, so an implementation forms the product modulo ``2^41``.
``e`` must be signed. A record written ahead of the rotator (a host write, or
a lane enabled again without a core reset) has ``t_ref`` after ``t_start``,
and reading ``e`` as unsigned would add ``drift * 2^32 / 2^9``, a whole number
of turns at every pilot spacing that no estimator could see. ``e = -2^31`` is
the one value whose sign is ambiguous, so it gets no extrapolation and stage
0. Every other field is applied as stored.

The stage cap bounds what a drift error can do over a silence. With a drift
error ``delta``, a modem silent for ``e`` samples returns ``delta * e``
samples off. Stage ``s`` reads the slope from pilots ``D`` apart and drops a
stage only above a quarter turn, which is ``N / (4D)`` samples, 1 sample at
``D = 512`` and 8 at ``D = 64``. Beyond half a turn it locks a whole number
of turns off for good (a 50 ppm modem estimated at 43 ppm and silent for 24
frames at prefix 512 returns 3.4 samples off and settles 4 samples off). We
bound the drift error by 7 ppm, and each cap is the largest power of two for
which ``7e-6 * e`` stays inside the quarter turn: ``2^17`` (0.92 samples) for
stage 2 and ``2^20`` (7.3 samples) for stage 1. A commit after a longer
silence measures at a spacing where the error cannot wrap, and the stage
climbs again one commit at a time.

The rotator forms ``alpha_x``. Its group multipliers take ``drift * e`` as
two more partial products before ``k * alpha_x``. That delays the group's
phase by a few clocks inside the rotator, not the record read, and costs no
multiplier or block RAM. The alternative
was a lookahead in the ranging state, which would take the next group's
owner from the burst map at least 40 clocks ahead, read the record and hold
the product until the rotator's read, coherent with every write in between.
Its registers alone (owner, ``t_start``, a 41-bit product and the held slope,
113 flip-flops) nearly fill the 140 that the burst map and ranging
state may grow by, before the ranging read of ``drift`` and the host's drift
register.

Next-symbol deadline
~~~~~~~~~~~~~~~~~~~~

A full-band modem's last pilot is bin 2,040. Its symbol's last bin follows 28
clocks later, then the FFT output is idle for ``4L`` clocks before the next
symbol's bin 0, where the rotator reads the record.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Idle gap (clocks)
     - Time from last pilot to next read (clocks)
     - Loop budget (clocks)
   * - 128
     - 512
     - 540
     - 256
   * - 256
     - 1,024
     - 1,052
     - 256
   * - 512
     - 2,048
     - 2,076
     - 256

The budget is half of the shortest gap. Modems can end every 16 bins, one
commit every 64 clocks, which the engine sustains. The drift adds the record
read's product and the drift update to the loop update's sequence, and both
limits still hold (``runs/core_deadline.rst``).

Burst map
---------

Each lane has 8 page slots. Slot ``p`` holds the page for frames with
``frame mod 8 = p``. The host writes the 128 minislot entries and then the
header, which commits the page. The lane then scans the page (at most 600
clocks) and stores for each minislot its owner, whether it is the owner's last
minislot in processing order, and the owner's ``k_m``. The page is complete
after the scan.

.. list-table::
   :header-rows: 1

   * - Page state
     - Entered when
     - Host entry write
     - Host header write
   * - empty
     - reset, or an entry written after completion
     - accepted
     - accepted, starts scan
   * - scanning
     - header written
     - refused
     - refused
   * - complete
     - scan done
     - accepted, page becomes empty
     - accepted, rescans
   * - in use
     - latched valid at frame start
     - refused
     - refused

A refused write returns an error and increments ``MAP_BUSY_COUNT``. An
in-use page becomes complete when a symbol 7 of any frame on its slot leaves
the pilot estimator. A frame that a disable cuts before its symbol 7 therefore
keeps its page in use, and the next frame on that slot runs without owners
and counts in ``LATE_MAP_COUNT``. That frame's symbol 7 releases the page.

Results and trace
-----------------

The core emits 128-bit result records with no back pressure. Word ``w`` is
``result_data[32w+31:32w]``, so word 0 is in the low bits.

.. list-table::
   :header-rows: 1

   * - Word
     - Commit record (type 1)
     - Ranging record (type 2)
   * - 0
     - ``{type[3:0], lane[1:0], symbol[2:0], modem[7:0], frame[14:0]}``
     - the same, modem is the ranging owner, symbol 7
   * - 1
     - ``eps21'`` sign-extended
     - ``{detected, candidate, 4'b0, tau_hat[9:0], LM[15:0]}``, ``LM`` is ``LM_sum`` after a candidate and ``LM_max`` without one
   * - 2
     - ``alpha'``
     - ``eps21`` sign-extended, 0 without detection
   * - 3
     - ``{phi_step[23:8], phi_slope[23:8]}``
     - ``phi_P`` sign-extended, 0 without detection

Each lane also drives a trace port with every rotated bin:
``{frame[15:0], symbol[2:0], bin[10:0], i[17:0], q[17:0]}``, 66 bits.

Ranging width and threshold
---------------------------

The correlator sees the whole port band. At 20 dB pilot SNR the noise of all
2,048 subcarriers is in the time domain, while a burst of ``W`` minislots puts
signal in ``16W`` of them, so the time-domain SNR is
``rho = 100 * 16W / 2048 = 0.78 W``. The normalized correlation is about
``rho / (1 + rho)`` and the metric its square.

.. list-table::
   :header-rows: 1

   * - Width (minislots)
     - rho
     - rho / (1 + rho)
     - Metric
   * - 1
     - 0.78
     - 0.44
     - 0.19
   * - 2
     - 1.56
     - 0.61
     - 0.37
   * - 4
     - 3.1
     - 0.76
     - 0.57
   * - 8
     - 6.25
     - 0.86
     - 0.74
   * - 16
     - 12.5
     - 0.93
     - 0.86

The spread of the estimate decides the margins. A burst on ``16W`` of the
2,048 subcarriers decorrelates only every ``2048 / 16W`` samples, so one
symbol's ``L`` products hold about ``16 W L / N`` independent terms, 8 for an
8-minislot burst at ``L = 128`` and one for a one-minislot burst. A
threshold on one symbol alone therefore both misses allowed bursts and
accepts narrow ones at the shortest prefix. The search uses a low threshold
(``M = 0.35``) on symbol 0, where the window must be placed, and the
detection a higher one (``M = 0.42``) on the sums over the frame's eight
symbols, which rejects one-minislot bursts. At 8 minislots and ``L = 128``
the search still picks a noise peak often enough to miss 4% of bursts, so the
narrowest ranging burst is 16 minislots (256 subcarriers), with 16
independent terms per symbol at the shortest prefix. The performance run
(``runs/model_performance.rst``) gives the detection rates and the residual
carrier offsets.

Core ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 51.2 MHz (204.8 MHz in silicon)
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assert, release synchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - clock-gate test enable, 0 in operation
   * - ``sample_phase``
     - out
     - 1
     - the divider's one-in-four phase, high in the clock that takes a sample
   * - ``sample_valid``
     - in
     - 4
     - a sample is present for each lane
   * - ``sample_data``
     - in
     - 96
     - lane ``l`` at ``[24l+23:24l]``, ``{I, Q}``
   * - ``reg_req``, ``reg_we``, ``reg_addr[23:2]``, ``reg_wdata[31:0]``
     - in
     - 
     - register request, held until ``reg_ack``
   * - ``reg_ack``, ``reg_err``, ``reg_rdata[31:0]``
     - out
     - 
     - one-clock acknowledge, error flag and read data
   * - ``result_valid``, ``result_data[127:0]``
     - out
     - 
     - one result record per valid clock
   * - ``trace_valid[3:0]``, ``trace_data[263:0]``
     - out
     - 
     - rotated bins, lane ``l`` at ``[66l+65:66l]``

The boundary registers of the sample port take ``sample_data`` and
``sample_valid`` only in the clock where ``sample_phase`` is high. The shell
presents the next sample on the clock after ``sample_phase``.

The register bus carries one request at a time and acknowledges within 64
clocks. Addresses below are byte addresses. The core answers from 0x100000 to
0x1FFFFF, lane ``l`` at ``0x100000 + 0x40000 * l``.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 enable. Enabling restarts the lane's counters at zero.
   * - 0x0004
     - ``PREFIX``
     - RW
     - 0
     - prefix code, taken at the next frame boundary. Code 3 is refused.
   * - 0x0008
     - ``START_OFFSET``
     - RW
     - 0
     - samples stored before symbol 0 of frame 0
   * - 0x000C
     - ``CORR_THRESH``
     - RW
     - 0xFFFFFE80
     - signed search threshold, ``log2 M`` with 8 fraction bits
   * - 0x0010
     - ``LOOP_GAINS``
     - RW
     - 0x421
     - ``[3:0] G_A``, ``[7:4] G_F``, ``[11:8] G_D``, 15 holds the drift
   * - 0x0014
     - ``CORR_CONFIRM``
     - RW
     - 0xFFFFFEC0
     - signed confirmation threshold on the eight-symbol sums
   * - 0x0020
     - ``IN_POS``
     - RO
     - 0
     - ``{13'b0, symbol[2:0], frame[15:0]}`` at the input
   * - 0x0024
     - ``OUT_POS``
     - RO
     - 0
     - the same at the rotator output
   * - 0x0030
     - ``LATE_MAP_COUNT``
     - RC
     - 0
     - frames run without a valid page
   * - 0x0034
     - ``MAP_BUSY_COUNT``
     - RC
     - 0
     - refused map writes
   * - 0x0038
     - ``HAZARD_COUNT``
     - RC
     - 0
     - records read with a pending commit
   * - 0x003C
     - ``UNDERRUN_COUNT``
     - RC
     - 0
     - missing input samples
   * - 0x0040
     - ``RANGING_COUNT``
     - RC
     - 0
     - ``[15:0]`` detections, ``[31:16]`` misses
   * - 0x0044
     - ``COMMIT_COUNT``
     - RC
     - 0
     - loop commits
   * - 0x10000 + 0x400 p + 4 j
     - ``MAP_ENTRY``
     - RW
     - 0
     - page ``p``, minislot ``j``: ``[8]`` owned, ``[7:0]`` owner
   * - 0x10200 + 0x400 p
     - ``MAP_HEADER``
     - RW
     - 0
     - ``[15:0]`` frame, ``[16]`` ranging, ``[31:24]`` ranging owner. Writing commits the page.
   * - 0x10204 + 0x400 p
     - ``MAP_STATUS``
     - RO
     - 0
     - ``[1:0]`` 0 empty, 1 scanning, 2 complete, 3 in use
   * - 0x20000 + 0x20 m
     - ``REC_THETA``
     - RW
     - 
     - ``theta_ref``. A read snapshots the whole record for the reads below.
   * - 0x20004 + 0x20 m
     - ``REC_TREF``
     - RW
     - 
     - ``t_ref``
   * - 0x20008 + 0x20 m
     - ``REC_EPS``
     - RW
     - 
     - ``eps21`` sign-extended
   * - 0x2000C + 0x20 m
     - ``REC_ALPHA``
     - RW
     - 
     - ``alpha``
   * - 0x20010 + 0x20 m
     - ``REC_DALPHA``
     - RW
     - 
     - ``dalpha``
   * - 0x20014 + 0x20 m
     - ``REC_FLAGS``
     - RW
     - 0
     - ``[0]`` ranged, ``[2:1]`` stage. Writing commits the six staged words and this one as one host write.
   * - 0x20018 + 0x20 m
     - ``REC_DRIFT``
     - RW
     - 0
     - ``drift``, sign-extended on reads, ``[17:0]`` written

RC registers clear when read. A write to an undefined address, or to an RO
or RC register, is refused with ``reg_err``.

One core-wide register sits at 0x1F0000, in the unused top quarter of lane 3's
window. ``RESULT_DROP_COUNT`` (RO) is the sum of the records lost in the
lanes' merges and in the core's merge, saturating at 0xFFFF. Each lane holds
one commit record and one ranging record, and the core holds one record per
lane and merges them round robin, one record per clock. A source's next
record comes at least 64 clocks later, so a record is lost only if its
source's previous one is still held.

Core reset
~~~~~~~~~~

A core reset stops every lane (``CTRL`` returns to 0), empties all page slots,
clears every counter and restores every register's reset value. After the
release the core clears the ``ranged`` flag of all 1,024 records, which takes
256 clocks. During the clear, and while the core is in reset, register
accesses to the lanes are refused. The sample port ignores ``sample_valid``
until a lane is enabled. Results in flight are lost.

Wrappers
--------

The core reaches technology cells through three wrappers with the ASIC cells'
ports.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - FPGA mapping
   * - ``sram_2p``
     - ``clk``, ``rd_en_n``, ``rd_addr``, ``rd_data``, ``wr_en_n``, ``wr_addr``, ``wr_data``
     - inferred EBR, registered read one clock after ``rd_en_n`` low
   * - ``clk_gate``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - ``gclk = clk``. Every register on ``gclk`` also tests ``en``.
   * - ``clk_div4``
     - ``clk``, ``rst_n``, ``clk_div``, ``phase``
     - ``clk_div = clk``, ``phase`` high one clock in four

A read and a write of the same ``sram_2p`` address in one clock give
undefined read data, and the design never does it. The simulation model
checks this. In silicon ``clk_div`` is the 51.2 MHz sample clock and
``phase`` is tied high. Only the sample port's boundary registers are on
``clk_div``.

Model and testbench files
-------------------------

The model writes each test case into one folder. All files are text, one
record per line, fields separated by single spaces, numbers in decimal.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``lane<l>.in``
     - ``<I> <Q>``, one input sample, signed
   * - ``lane<l>.resume``
     - as ``lane<l>.in``, the stream that the lane takes when it is enabled again, only for a lane that the case disables
   * - ``regs.txt``
     - ``<sample> W <addr hex> <data hex>`` or ``<sample> R <addr hex> <expected hex>``, applied before the port's sample ``sample`` is presented, in file order
   * - ``lane<l>.bins``
     - ``<frame> <symbol> <bin> <I> <Q>`` for every rotated bin
   * - ``lane<l>.commits``
     - ``<frame> <symbol> <modem> <eps21> <alpha> <phi_step> <phi_slope> <theta_ref> <t_ref> <dalpha> <stage> <drift>`` after each loop commit, unsigned fields as unsigned, ``drift`` signed
   * - ``lane<l>.ranging``
     - ``<frame> <modem> <detected> <tau_hat> <LM> <eps21> <phi_P>``, fields as in the ranging record
   * - ``case.json``
     - the generator's parameters, for reference

The model lists every symbol it processed. The RTL can hold back the last
symbol of a stream, so a testbench compares what the RTL produced, in order,
and fails if fewer than all but the last two symbols of each lane arrived.

The port's sample count times ``regs.txt``. It counts every sample phase
from the first sample that any lane takes, and it runs on while lanes are
disabled. A lane's own input position follows it, a few samples behind when
the lane's enable landed later, until the lane is first disabled. From the
disable on, the testbench presents the first sample of
``lane<l>.resume``, so a lane whose ``CTRL`` enable lands at count ``R``
takes line ``j`` of that file at about count ``R + j``. Pages written before
the first enable must be complete by then, so the testbench waits 640 clocks
before the first ``CTRL`` write that enables a lane.

A lane can be disabled once and enabled again. The generator takes it from
a port's ``restart`` entry in the case file.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``disable``
     - ``{"frame", "symbol", "offset"}``, the ``CTRL`` write that disables the lane lands ``offset`` samples after the window read of that symbol starts
   * - ``gap``
     - samples from the disable to the ``CTRL`` write that enables the lane again, at least 8
   * - ``start_offset``
     - ``START_OFFSET`` of the new stream, written during the gap with ``PREFIX`` for its frame 0
   * - ``frames``
     - the new stream's frames, as the port's own, with the same modems

The generator writes the pages of the port's own frames before the enable, so
such a port has at most 8 frames, and it writes no page for the new stream.
Each frame of the new stream latches whatever its slot holds, and its grants
must match that page. The model refuses a disable within 16 samples of a
window read's start or end or of a frame start, and a symbol that reaches
the pilot estimator within 16 samples of the enable. It also refuses ranging
frames on such a lane. The lists hold the earlier stream's symbols and
results first, the last symbol read before the disable included, and then
the new stream's.

A read in the case file's ``reads`` can name ``MAP_STATUS`` with a ``slot``,
and any read can be placed with ``after_restart``, in samples after the
enable that starts the new stream, instead of ``sample``. A negative
``sample`` counts back from the end of the input.
