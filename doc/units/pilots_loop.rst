Pilot estimators and loop update
================================

``pilot_est`` takes every rotated bin from the rotator, keeps the pilots of
the current and the previous symbol, and adds each eligible pilot's step and
slope products to its owner's sums. After the owner's last pilot of the
symbol it sends a commit request. ``loop_update`` turns a request into two
CORDIC angles, reads the owner's record, extrapolates its slope and caps its
stage as the rotator does, computes the new record with the drift's second
integrator and writes it back through the ranging state, then emits the
commit result record. The
arithmetic is the specification's (Pilot estimators, Loop update). This note
gives the pipelines, memories and timing, which the specification leaves
open.

Pilot estimator
---------------

A pilot (``r_bin[2:0] = 0``) starts a job of 23 clocks. Pilots are at least
32 clocks apart, so one job never overlaps the next and the memories need no
arbitration. Bins that are not pilots are ignored. The job steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 0
     - pilot captured with its map entry, ``r_stage`` and ``r_dalpha``
   * - 1 to 2
     - previous-symbol owner and value of this bin read, modem-to-slot map read
   * - 3 to 4
     - owner and value of the slope partner (bin ``b - D``) read, this pilot written back
   * - 2 to 12
     - products ``psi``, ``u``, ``w`` and the rotation of ``u`` by ``+psi`` (see below)
   * - 2 to 8
     - owner's slot record read, six words
   * - 9
     - slot hit or allocation decided
   * - 10
     - sums and counts cleared on a miss
   * - 13 to 16
     - ``v_re``, ``v_im``, ``w_re`` and ``w_im`` added into the record, counts incremented
   * - 17
     - ``cr_valid`` if this pilot closes an eligible owner
   * - 17 to 22
     - slot record written back, unless the owner closed

``c(b)`` never needs a multiplier. The step product uses the same bin twice,
so ``c(b)^2 = 1`` and ``u = rot(b) * conj(rot_prev(b))``. For the slope
product the sign ``c(b) * c(b - D)`` is the parity of the two pilot numbers,
and it is applied to the exact product before ``rnd(., 8)``, so the result is
the one the specification gives for ``p = c(b) * rot(b)``.

The sine and cosine of the ``psi`` index are two reads of the module's own
quarter-wave table (``rtl/gen/sine_q15.hex``) in steps 5 and 6, with the
rotator's lookup rule.

The rotation by ``+psi`` pivots at the ``k_m`` that the previous symbol's
pilot was stored with, not at the current one. The commit after the previous
symbol turned ``theta_ref`` by ``-k_m * dalpha'`` with that symbol's centre,
so after a grant change that moves ``k_m`` the current centre would leave
``(k_m,new - k_m,old) * dalpha`` in the step. At ``dalpha`` of about 2^22 and
a move of 32 subcarriers that is 0.04 of a spacing in ``eps21`` after the
gain. Without a grant change both centres are equal and the result is the
specification's.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Organisation
     - Contents
     - EBR
   * - pilot memory
     - 512 x 36, two words per pilot
     - ``{rot_i, rot_q}`` and ``{k_m, owned, owner}`` of every pilot
     - 1
   * - slot memory
     - 512 x 36, eight words per slot, six used
     - owner, ``n_step``, ``n_slope`` and the four 40-bit sums of one open modem
     - 1
   * - modem-to-slot map
     - 256 x 6
     - slot last given to each modem
     - 1
   * - sine table
     - 1,024 x 16 ROM
     - quarter-wave sine
     - 1

The pilot memory serves both products. Before pilot ``i`` is written it
still holds the previous symbol's pilot ``i``, which the step product needs.
Pilots ``i - 1``, ``i - 8`` and ``i - 64`` have already been overwritten in
this symbol, so the same memory is the delay line for the slope at
``D = 8, 64, 512``. The memory is only trusted after the first
``r_symbol_done`` following reset, because every symbol rewrites all 256
entries.

With each ``r_symbol_done`` the estimator also keeps the symbol's sequence
number ``{frame, symbol}`` (19 bits). The next symbol uses the stored pilots
for steps only if its own sequence number is one higher, modulo ``2^19``, and
it is not the first symbol of a stream. One register per symbol is enough
because every symbol that reaches the estimator rewrites all 256 pilots. A
symbol that never arrives then leaves the next symbol with no steps, instead
of a step across two symbols. ``cr_lprev`` is still the prefix of the symbol
stored last, which has no effect without steps. Frame 65,535, symbol 7 and
frame 0, symbol 0 are consecutive, so the wrap of the frame number keeps its
step.

The first symbol of a stream is found with ``lane_start``, which
``sync_lane`` drives with ``s_en && s_first``, the first sample after
enable. The strobe sets ``awaiting_first``. At bin 0 of every symbol the
estimator latches ``first_symbol = awaiting_first && symbol == 0`` for the
whole symbol, and a symbol 0 clears ``awaiting_first``. The strobe cannot
clear the stored pilots directly, because the last symbols of the earlier
stream are still in the FFT when the new stream starts. They reach the
estimator first, since the new stream's samples push them out. A left-over
symbol other than symbol 0 pairs as it would have before the start. A
left-over symbol 0 takes the first symbol's place, and the new stream's frame
0, symbol 0 still cannot pair because it does not follow that symbol. It
could only follow a left-over frame 65,535, symbol 7 if eight symbols of the
earlier stream were left over, and the FFT holds at most two complete
symbols. A strobe in the same clock as bin 0 acts from the next symbol on.
``awaiting_first`` resets to 1.

A stream that loses its frame 0, symbol 0 between the window buffer and the
estimator keeps ``awaiting_first`` until its next symbol 0, which then has no
steps. That costs one more step.

Sums per modem
~~~~~~~~~~~~~~

Sums are held in 64 slots rather than 256 modem entries. A modem needs a slot
from its first eligible pilot to its last pilot in the symbol. At any point
of the symbol, every open modem other than the current one has a minislot
before and a minislot after that point, so at most
``1 + min(q, 127 - q) <= 64`` modems are open at minislot position ``q``.

A slot is valid for a modem when its busy bit is set and the owner stored in
its first word matches. The map entry therefore needs no clearing, and a
stale entry simply misses. On a miss the lowest free slot is taken and the
sums start from zero. The second pilot of a minislot marked last frees the
owner's slot and, if that pilot is eligible, sends the request. All busy bits
clear at ``r_symbol_done``, so sums that a mid-symbol change of ``ranged``
left open never reach the next symbol. The model drops them in the same way.

Multiplier sharing
~~~~~~~~~~~~~~~~~~

Four 18 x 18 multipliers form ``a_re*b_re``, ``a_im*b_im``, ``a_im*b_re`` and
``a_re*b_im`` from registered operands, with the products registered one
clock later. Each job makes five passes:

.. list-table::
   :header-rows: 1

   * - Step
     - Operands
     - Result
   * - 2
     - ``k - k_m`` (previous pilot's) with ``dalpha[16:0]`` and ``dalpha[31:17]``
     - ``psi`` modulo 2^32
   * - 3
     - this pilot with the previous-symbol pilot
     - ``u``
   * - 5
     - this pilot with the slope partner
     - ``w``
   * - 8
     - ``u[28:11]`` with cosine and sine
     - upper part of ``v``
   * - 9
     - ``u[10:0]`` with cosine and sine
     - lower part of ``v``

``u`` is 29 bits at most (``|rot| <= 2^17``), so the rotation is split into a
signed upper and an unsigned lower part and recombined exactly before
``rnd(., 15)``.

Accumulation
~~~~~~~~~~~~

One 40-bit adder serves all four sums. In steps 13 to 16 the four sum fields
of the record register rotate down by one field per clock, and the field at the
bottom takes ``v_re``, ``v_im``, ``w_re`` and ``w_im`` in turn. After four
clocks every field is back in place. A term whose pair condition failed is
zeroed when it is formed, and the record is zeroed in step 10 when the slot
missed, so the adder needs no masking.

The specification's saturations of ``v`` to 32 bits and of the sums to 40
bits are not built, because they can never act:

- ``|u| <= 2^27`` and ``|cos|, |sin| <= 32767``, so ``|v| < 2^28``.
- A slot lives for at most one symbol, so a sum has at most 256 terms and
  stays below ``2^36``. Even 2,048 terms of ``2^28`` would not reach ``2^39``.

The model keeps both saturations, and the tests compare against it.

Loop update
-----------

The loop update is a two-stage pipeline around the lane's shared CORDIC, so
that one request can take its angles while the one before it reads and
writes its record.

- Queue. Requests go into LUT RAM (eight rows of 236 bits). The sums are
  stored in two rows of 80 bits, one per vector, and the other fields in a
  row of 76 bits, with the counts reduced to the three flags the update uses
  (``n_step > 0``, ``n_slope > 0``, ``n_slope >= 16``). Every field is used
  after the angles, so the width cannot shrink. At most five rows are in
  use: the record stage, the angle stage, the normaliser and two waiting
  requests. A request that arrives with two already waiting is dropped.
- Normaliser. ``loop_norm`` applies ``norm()`` to one vector by shifting
  both components right by one bit per clock, at most 23 clocks. One
  instance takes the slope and the step vector of each request in turn. The
  angle stage copies the ready vector into the CORDIC input register, so the
  step vector normalises while the slope angle runs, and the next request's
  slope vector while the step angle runs.
- Angles. The slope angle is requested first and the step angle in the clock
  after its done strobe, or as soon as the step vector is ready. The request
  and its inputs are held until done. Both angles are always taken, and
  ``phi`` is forced to zero afterwards where the count is zero.
- Record stage. It runs the steps below and takes the next request's angles
  only when it is idle. An angle whose count is zero is cleared as it is
  taken over, and so is the slope shifter, so ``phi_step``, ``phi_slope``
  and ``dalpha'`` need no masking afterwards (``rnd(0, G) = 0``).

``loop_norm`` never forms a magnitude. A negative component still needs a
shift while it is below ``-2^17``, or equal to ``-2^17`` with no one bit
shifted out so far, which gives the shift count of ``norm()`` exactly.

.. list-table::
   :header-rows: 1

   * - State
     - Clocks
     - Work
   * - corrections
     - 5 + ``G_A``
     - ``d_eps21``, ``k_m * dalpha'``, ``phi_slope * RECIP``
   * - read
     - 1 + read latency
     - ``lu_rd`` strobe, wait for ``lu_rd_valid``
   * - new record
     - 5, plus what remains of the carrier and drift shifts beyond 4
     - ``drift * elapsed`` and ``alpha'``, ``eps21 * elapsed``, new record
   * - write
     - 1 + acknowledge latency
     - ``lu_wr`` strobe, wait for ``lu_wr_ack``, then ``lu_res_valid``

The run-time roundings ``rnd(d_alpha, G_A)``, ``rnd(d_eps21, G_F)`` and
``rnd(d_drift, G_D)`` are formed one bit per clock. The value shifts right
``G`` times and the last bit shifted out is added back. For ``G >= 1`` that
is ``floor(x / 2^G) + x[G-1]``, which equals ``rnd(x, G)``. The slope shifter
loads at the hand-over and the record stage waits for it before
``k_m * dalpha'``. The carrier and drift shifters load after ``d_eps21`` and
run during the read. The new record waits for them only while either has
more than four shifts left, because they are needed only at the write four
clocks later. The carrier's rounding bit enters the ``eps21`` sum as a carry.

The drift shifter does the floor shift and the rounding of ``d_drift`` in one
run. ``d_drift = asr(phi_slope * RECIP, 17 - s)``, with ``s`` = 7, 4 or 1 the
slope shift of ``d_alpha``, and ``rnd(asr(x, a), G) = rnd(x, a + G)`` for
``G >= 1``. The shifter therefore takes ``phi_slope * RECIP`` without its ten
low bits, which neither rounding reaches, shifts it ``7 - s + G_D`` times (0 to
20 clocks) and adds the last bit shifted out only when ``G_D > 0``. In the
first clock after the read it is cleared instead when ``next`` is false or
``G_D = 15``, so that the sum then keeps the drift. A shifted step outside 19
bits saturates with its own sign, so the saturating sum is 20 bits wide.

Two 18 x 18 multipliers serve six passes in the record stage:
``phi_step * RECIP``, ``k_m * dalpha'`` and ``phi_slope * RECIP`` before the
read, then ``drift * elapsed`` (the signed high and the unsigned low half of
``elapsed`` at once) and the three partial products of ``eps21 * elapsed``
modulo 2^32 after it. With ``A`` the low and ``B`` the high drift product,
``alpha' = alpha + asr(A, 9) + (B << 8) + dalpha'`` modulo 2^32, with
``A[8]`` as a carry. ``elapsed`` is taken from the read data into a register
with the record. At ``elapsed = -2^31``
the high half is not formed and the low half is zero, so ``alpha_x =
alpha``. Only the last three passes depend on the record, so the record is
locked for the read latency, 5 clocks, what remains of the shifts and the
acknowledge latency.

Sums of three or more terms are chains of two-input adders, each later adder
starting above a bit that is formed apart, because synthesis otherwise builds
carry-save trees.

The result record on ``lu_res_data`` has word 0 in bits 31:0 and word 3 in
bits 127:96. ``COMMIT_COUNT`` counts result records.

CORDIC port
~~~~~~~~~~~

The ports are those of the lane's shared CORDIC table in
``doc/units/lane.rst``, with the loop update served first.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``loop_cordic_req``
     - out
     - 1
     - an angle is wanted, held until ``loop_cordic_done``
   * - ``loop_cordic_x``, ``loop_cordic_y``
     - out
     - 20 each
     - normalised vector, held with the request
   * - ``loop_cordic_done``
     - in
     - 1
     - strobe, the angle is in ``cordic_phi``
   * - ``cordic_phi``
     - in
     - 24
     - angle, read in the clock of ``loop_cordic_done``

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The angle stage needs two angles of 24 clocks each, about 50 clocks per
request, which sets the throughput. At the reset gains the record stage takes
about ``14 + read latency + acknowledge latency`` clocks, and up to four
clocks more for a stage 2 request whose drift shift outlasts a short read. It
therefore keeps up while both latencies stay within 15 clocks. At
``LOOP_GAINS`` 0xEFF (the longest shifts) it takes about ``40 + acknowledge
latency`` clocks. A correlator angle already in
progress delays the loop by up to 24 clocks, and a correlator request waits
at most for both angles of one loop request.

The commit request leaves ``pilot_est`` 17 clocks after the closing pilot.
The self-check measures, from the closing pilot to ``lu_wr``, at the reset
gains:

.. list-table::
   :header-rows: 1

   * - Read and acknowledge latency (clocks)
     - Correlator angles in between
     - Latency to ``lu_wr`` (clocks)
   * - 3 and 3
     - no
     - 84 to 99
   * - 7 and 7
     - no
     - 88 to 103
   * - 9 and 9
     - yes
     - 90 to 122

The upper figures include waiting in the queue when 64 modems close one
minislot apart. Against the 256 clocks of the next-symbol budget this leaves
at least 134 clocks. Before the drift change (a45fbd1) the runs gave 83 to
98, 87 to 102 and 89 to 123 clocks, from vectors with other sums. On the
a45fbd1 vectors with every drift zero, the first run now takes 84 to 99
clocks, one more for the drift product. A stage 2 request can also wait for
its drift shift (10 shifts at the reset gains) when the read is short.

Ports beyond the lane signals
-----------------------------

The lane signals are in ``doc/units/lane.rst``. Both units also have ``clk``
and ``rst_n``, and the loop update has these:

.. list-table::
   :header-rows: 1

   * - Port or parameter
     - Dir
     - Bits
     - Description
   * - ``loop_gains``
     - in
     - 12
     - ``LOOP_GAINS[11:0]``: ``[3:0] G_A``, ``[7:4] G_F``, ``[11:8] G_D``
   * - ``commit_count``
     - out
     - 32
     - ``COMMIT_COUNT``
   * - ``commit_count_clr``
     - in
     - 1
     - clears the count (a result in the same clock counts 1)
   * - ``LANE``
     - parameter
     - 
     - lane number for word 0 of the result record
   * - ``SINE_FILE``
     - parameter of ``pilot_est``
     - 
     - sine table path, ``rtl/gen/sine_q15.hex``

``lu_rd`` and ``lu_wr`` are one-clock strobes. ``lu_modem`` and
``lu_wr_record`` hold until ``lu_wr_ack``, which may come in the strobe's own
clock or later.

Decisions where the specification is silent
-------------------------------------------

- Stage 3 can only come from a host write. It is taken as stage 2
  (``D = 512``) in both units, and the stage rule then only lowers it.
- The request carries the stage of the owner's last pilot, which sets ``D``
  in ``d_alpha`` and so in ``d_drift``. The stage rule starts from
  ``stage_x`` of the loop's own record read.
- ``L_prev`` is the prefix code of the last symbol that left the estimator.
  Before the first one it is the current symbol's.
- A commit keeps the ``ranged`` bit that it read.
- ``map_release`` strobes for every symbol 7 of a frame, whether or not its
  page was valid.

Resources and timing
--------------------

Out-of-context runs (``make ooc-pilot``) on LFE5U-85F-8 at 68 MHz. The
figures before this revision are kept for comparison.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - LUT RAM
     - EBR
     - MULT18
     - fmax (MHz)
   * - ``pilot_est``, before
     - 2,314
     - 1,083
     - 0
     - 4
     - 4
     - 114.5
   * - ``pilot_est``
     - 1,681
     - 1,061
     - 0
     - 4
     - 4
     - 104.0
   * - ``loop_update``, before
     - 1,905
     - 1,012
     - 59
     - 0
     - 2
     - 96.0
   * - ``loop_update``
     - 1,503
     - 1,012
     - 59
     - 0
     - 2
     - 165.3
   * - ``loop_update``, drift
     - 1,723
     - 1,073
     - 59
     - 0
     - 2
     - 152.9

The LUT figure of ``loop_update`` includes the 59 LUT RAM blocks of the
queue, about 350 LUTs. The drift row is from the working tree on top of
23b4f2d. Its worst path, 6.54 ns, runs from the drift products through
the two ``alpha'`` adders into ``lu_wr_record``. Before ``elapsed`` had its
own register, the queue's LUT RAM, the subtraction and the tests on
``elapsed`` formed one path of 8.34 ns (119.9 MHz), with 2.6 ns of slack
in the lane. A hierarchical synthesis (``synth_ecp5 -nowidelut
-noflatten``) gives, in LUT4 plus two per CCU2C:

.. list-table::
   :header-rows: 1

   * - Module
     - Before
     - Now
   * - ``pilot_est``
     - 2,145
     - 1,523
   * - ``loop_update``, without LUT RAM
     - 1,175
     - 955
   * - ``loop_norm``
     - 256 (two)
     - 128 (one)

We saved the most with these changes:

- ``pilot_est``: one shared adder for the four sums instead of four
  saturating ones, and ``v`` narrowed to 29 bits (about 590 LUTs).
- ``loop_update``: serial rounding shifts instead of two barrel shifters
  (about 190 LUTs), and one normaliser instead of two (about 100).
- Both units: sums whose low operand bits are zero formed only over the bits
  that carry (``psi``, ``k_m * dalpha'`` and ``eps21 * (t_start - t_ref)``,
  about 60).
- ``loop_update``: the stage thresholds read from the top bits of
  ``phi_slope`` instead of its magnitude (about 25).

With the drift, ``loop_update`` without LUT RAM comes to 1,115 (679 LUT4
and 218 CCU2C), 160 more than before, and ``loop_norm`` is unchanged. The
first working version with the drift counted 1,862 LUTs in
``flow/unit_sizes.py``, 376 more than at a45fbd1. These changes, none of
which changes a result, brought it to 1,676, and the ``elapsed`` register
then to 1,689:

- The drift products moved to ports that already held a half of
  ``elapsed``, ``rnd(d_eps21, 16)`` became a carry into the upper 24 bits
  instead of a 40-bit adder, and the ``theta_ref'`` and ``alpha'`` sums
  became chains of two-input adders instead of carry-save trees (55 LUTs).
- ``phi_step``, ``phi_slope`` and ``dalpha'`` are cleared at the hand-over
  instead of masked where they are used, the carrier sum no longer chooses
  between ``eps21`` and the new value, because ``d_eps21`` is then zero, and
  the drift shifter is cleared when the drift is kept instead of a choice
  after a 29-bit saturating sum that is now 20 bits (131 LUTs).

``flow/unit_sizes.py`` counts 1,689 LUTs and 1,073 flip-flops for
``loop_update`` and 3,353 and 2,152 for the pilot estimators with the loop
update, against 3,150 and 2,091 at a45fbd1 and the limits of 3,465 and
2,300.

The largest remaining items in ``pilot_est`` are the shifting record register,
the operand multiplexers of the four multipliers and the 64-slot allocation
(about 85 LUTs for the lowest-free search). The sine lookup spends about 60
LUTs on its two negations. In ``loop_update`` the queue RAM stays the largest
item.

Loop behaviour in the model
---------------------------

``tests/model/test_loop.py`` closes the loop in the model with a float
channel and rotator around the bit-exact estimator and loop update, at 20 dB
pilot SNR with the reset gains (``G_A = 1``, ``G_F = 2``). The modem starts
0.05 of a spacing and 2 samples away from its true carrier offset and timing.

.. list-table::
   :header-rows: 1

   * - Case
     - Largest residual carrier offset over the last 16 symbols (spacings)
   * - full band, eps 0.31, L = 128 / 256 / 512
     - 0.0003 / 0.0002 / 0.0003
   * - 8 minislots, eps -0.45 / 0.12 / 0.44, L = 256
     - 0.0015 / 0.0009 / 0.0010

The full-band modem reaches stage 2 in two symbols. With the state held at
the true values, the slope measured in one symbol has these errors at the
band edge (rms over 40 symbols):

.. list-table::
   :header-rows: 1

   * - Stage
     - D
     - Pairs per symbol
     - Error at the band edge (rad)
   * - 0
     - 8
     - 254
     - 0.086
   * - 1
     - 64
     - 240
     - 0.030
   * - 2
     - 512
     - 128
     - 0.017

Adjacent pairs share pilots, so the noise of a chain of pairs largely
cancels, and the error at ``D = 8`` is an order below the specification's
estimate of 0.8 rad. Note that the pair rule excludes pairs that straddle
bin 1,024, which leaves 128 pairs at ``D = 512``, not 192.

Verification
------------

``make test-pilot`` writes vectors with ``tb/pilot/vectors.py`` and runs
``tb/pilot/tb_pilot.sv`` in Verilator in two modes:

- chain: ``pilot_est`` feeds ``loop_update`` from 71 symbols of rotated bins
  with several groups per modem, a grant across DC, grants that move ``k_m``
  between frames, 64 modems open at once,
  96 slot allocations in one symbol, an unranged modem, an invalid page, a
  ranging frame, prefix changes and full-scale pilots. Most records were
  written less than 2^17 samples before the first symbol or just after it,
  so their stage passes the caps at the first read, and the requests cover
  stages 0 to 3. The frames are
  numbered from 65,532, so the frame number wraps between two full-band
  frames, at a prefix change from 512 to 128. ``vectors.py`` stops if frame
  0, symbol 0 comes without steps or without ``L_prev`` = 512. Symbol 5 of the
  third frame is left out, so symbol 6 must come without steps. Requests, record
  writes, result records, releases and ``COMMIT_COUNT`` are compared with the
  model, and every latency from closing pilot to ``lu_wr`` must stay below
  256 clocks.
- loop: 400 requests with extreme sums, sums at and next to every power of
  two from 2^16 to 2^39, zero counts and every stage, 300 of them 64 clocks
  apart and the rest in bursts of three. Records carry drifts at and next to
  the field's ends, +-50 ppm and random ones. Each request's ``t_start`` sits
  at ``N + L_prev`` after the record's ``t_ref`` (40%), one or 128 samples off
  it (10%), at an elapsed-time corner (30%: either side of each stage cap,
  -2^31, -2^31 + 1, 2^31 - 1, 0, -1, -2,176) or anywhere. ``G_D`` changes
  every 50 requests between the case's own value, 15 and 0 or 4. The
  request file carries ``LOOP_GAINS``, and the testbench changes it only
  after every earlier request's record write.

Both modes run at the reset gains with ranging-state latencies of 3 and 7
clocks, and again at 9 clocks with ``+corr_load=1``, which lets the correlator port of the
testbench's ``cordic_share`` ask for an angle every 100 to 900 clocks. The
testbench uses the real ``cordic_share`` and ``cordic_vec``. It checks that
the loop holds its CORDIC request and inputs until the done strobe and that a
correlator angle completes within 80 clocks. The ranging state is a stand-in
inside the testbench. The loop mode also runs in Icarus, and with its own
vectors at ``LOOP_GAINS`` 0xEFF (3 and 9 clocks, the latter with correlator
angles) and 0x070 (7 clocks), which covers the longest and the shortest
rounding shifts. The command line gives the low eight bits (``+gains=ff``,
``+gains=70``), and the testbench fails if they differ from the request
file's. In the chain mode the stage that the stand-in rotator passes is
``stage_x`` of the model's record read.

Faults planted in scratch copies were each caught: a rounding constant, the
slope sign, the step pivot, a ``RECIP`` value, the stage threshold, a slot
never freed, one wrong expected record, and in the model the pilot sign, the
conjugate product, a ``RECIP`` value and the step pivot. After the CORDIC
moved to the shared port, two more were caught: ``loop_norm`` ignoring the
bits already shifted out (caught only once the power-of-two sums were added
to the loop mode) and the slope product rounded as negated for every pilot.
A slope shifter that ignored the top bit of ``G_A`` passed every run at the
reset gains and was caught by the 0xFF run.

With the drift, eight more faults planted in scratch copies of
``loop_update`` were each caught by the loop mode at 3 clocks and at
0xEFF and 0x070 with 7 clocks: ``next`` compared with ``N + 256`` for every
prefix, the high drift product formed at ``elapsed = -2^31``, the stage cap
left out, the drift updated at ``G_D = 15``, the rounding bit added at ``G_D =
0``, seven instead of six floor shifts at stage 2, the rounding bit of
``drift * elapsed`` left out, and the saturation taking the sum's sign for a
step outside 19 bits. The chain mode caught four of them. It runs at the
reset gains only, never reads a record at ``elapsed = -2^31``, and its 27
stage 2 requests gave the same drifts with the extra shift.

The ``pilot_est`` of commit ``867b8cd``, which has no sequence check, fails
the chain mode on the lost symbol at 2 and 6 clocks and with correlator
angles (1,344 of 64,910 checks at 2 clocks, from the requests of frame 2,
symbol 6 on, with the frames then numbered from 0). The model of that commit
fails ``test_step_pairs_consecutive_symbols_only`` in ``tests/model``.

The ``pilot_est`` of commit ``e08a579``, with only the ``lane_start`` port
added, takes frame 0, symbol 0 for the first symbol of a stream. It fails
the chain mode at 2 and 6 clocks with 33 of 64,910 checks, every one from the
request of modem 77 at the frame number wrap on. The model of that commit fails
``test_frame_number_wrap_keeps_the_step`` in ``tests/model``. The lane
starts, with left-over symbols before the new stream's first, are covered by
``tb/unit/tb_pilot_est.sv`` (``doc/units/unit_tests.rst``).
