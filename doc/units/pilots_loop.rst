Pilot estimators and loop update
================================

``pilot_est`` takes every rotated bin from the rotator, keeps the pilots of
the current and the previous symbol, and adds each eligible pilot's step and
slope products to its owner's sums. After the owner's last pilot of the
symbol it sends a commit request. ``loop_update`` turns a request into two
CORDIC angles, reads the owner's record, computes the new record and writes
it back through the ranging state, then emits the commit result record. The
arithmetic is the specification's (Pilot estimators, Loop update). This note
gives the pipelines, memories and timing, which the specification leaves
open.

Pilot estimator
---------------

A pilot (``r_bin[2:0] = 0``) starts a job of 20 clocks. Pilots are at least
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
   * - 13
     - saturating adds of ``v`` and ``w`` into the record, counts incremented
   * - 14
     - ``cr_valid`` if this pilot closes an eligible owner
   * - 14 to 19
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

Loop update
-----------

The loop update is a two-stage pipeline around the lane's shared CORDIC, so
that one request can take its angles while the one before it reads and
writes its record.

- Queue. Requests go into LUT RAM (eight rows of 236 bits). The sums are
  stored in two rows of 80 bits, one per vector, and the other fields in a
  row of 76 bits, with the counts reduced to the three flags the update uses
  (``n_step > 0``, ``n_slope > 0``, ``n_slope >= 16``). At most five rows are
  in use: the record stage, the angle stage, the slope normaliser and two
  waiting requests. A request that arrives with two already waiting is
  dropped.
- Normalisers. ``loop_norm`` applies ``norm()`` to one vector by shifting
  both components right by one bit per clock, at most 23 clocks. There is one
  for ``Z_slope`` and one for ``Z_step``. Each loads the next request's
  vector as soon as its previous vector has left the CORDIC, so
  normalisation overlaps the angles of the request ahead.
- Angles. The slope angle is requested first and the step angle in the clock
  after its done strobe. The request and its inputs are held until done.
  Both angles are always taken, and ``phi`` is forced to zero afterwards
  where the count is zero.
- Record stage. It runs the steps below and takes the next request's angles
  only when it is idle.

``loop_norm`` never forms a magnitude. A negative component still needs a
shift while it is below ``-2^17``, or equal to ``-2^17`` with no one bit
shifted out so far, which gives the shift count of ``norm()`` exactly.

.. list-table::
   :header-rows: 1

   * - State
     - Clocks
     - Work
   * - corrections
     - 5
     - ``d_eps21``, ``rnd(d_alpha, G_A)`` and ``k_m * dalpha'``
   * - read
     - 1 + read latency
     - ``lu_rd`` strobe, wait for ``lu_rd_valid``
   * - new record
     - 4
     - ``eps21 * (t_start - t_ref)``, new record
   * - write
     - 1 + acknowledge latency
     - ``lu_wr`` strobe, wait for ``lu_wr_ack``, then ``lu_res_valid``

Two 18 x 18 multipliers serve four passes in the record stage:
``phi_step * RECIP`` and ``k_m * dalpha'`` before the read, and the three
partial products of ``eps21 * (t_start - t_ref)`` modulo 2^32 after it. Only
the last two passes depend on the record, so the record is locked for the
read latency, 4 clocks and the acknowledge latency.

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
request, which sets the throughput. The record stage takes about
``12 + read latency + acknowledge latency`` clocks and therefore keeps up
while both latencies stay within 18 clocks. A correlator angle already in
progress delays the loop by up to 24 clocks, and a correlator request waits
at most for both angles of one loop request.

The commit request leaves ``pilot_est`` 14 clocks after the closing pilot.
The self-check measures, from the closing pilot to ``lu_wr``:

.. list-table::
   :header-rows: 1

   * - Read and acknowledge latency (clocks)
     - Correlator angles in between
     - Latency to ``lu_wr`` (clocks)
   * - 3 and 3
     - no
     - 79 to 94
   * - 7 and 7
     - no
     - 83 to 98
   * - 9 and 9
     - yes
     - 85 to 119

The upper figures include waiting in the queue when 64 modems close one
minislot apart. Against the 256 clocks of the next-symbol budget this leaves
at least 137 clocks.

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
     - 8
     - ``LOOP_GAINS[7:0]``: ``[3:0] G_A``, ``[7:4] G_F``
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
  in ``d_alpha``. The stage rule starts from the stage in the record read.
- ``L_prev`` is the prefix code of the last symbol that left the estimator.
  Before the first one it is the current symbol's.
- A commit keeps the ``ranged`` bit that it read.
- ``map_release`` strobes for every symbol 7 of a frame, whether or not its
  page was valid.

Resources and timing
--------------------

Out-of-context runs (``make ooc-pilot``) on LFE5U-85F-8 at 68 MHz. Since the
CORDIC moved into ``cordic_share``, ``loop_update`` no longer contains one.
The earlier figures include its two CORDIC instances (about 640 LUTs each).

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT18
     - fmax (MHz)
   * - ``pilot_est``, before
     - 2,585
     - 1,083
     - 4
     - 4
     - 107.4
   * - ``pilot_est``
     - 2,314
     - 1,083
     - 4
     - 4
     - 114.5
   * - ``loop_update`` with two CORDICs, before
     - 3,886
     - 1,737
     - 0
     - 2
     - 89.0
   * - ``loop_update``
     - 1,905
     - 1,012
     - 0
     - 2
     - 96.0

The LUT figure of ``loop_update`` includes the 59 LUT RAM blocks of the
queue, about 350 LUTs. A hierarchical synthesis (``synth_ecp5 -nowidelut
-noflatten``) gives, in LUT4 plus two per CCU2C:

.. list-table::
   :header-rows: 1

   * - Module
     - Before
     - Now
   * - ``pilot_est``
     - 2,409
     - 2,145
   * - ``loop_update``, without LUT RAM
     - 2,772
     - 1,175
   * - ``loop_norm``, two instances
     - 
     - 256

In ``pilot_est`` the conjugate and rotation products share one adder per
component, the rounding of ``u`` and ``w`` shares another, and the slot
record is written back from the low word of the shifting record register.
Its largest remaining items are the four 40-bit saturating accumulators and
the 64-slot allocation. In ``loop_update`` they are the two run-time rounding
shifts (about 340 LUTs) and the queue RAM.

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

- chain: ``pilot_est`` feeds ``loop_update`` from 72 symbols of rotated bins
  with several groups per modem, a grant across DC, grants that move ``k_m``
  between frames, 64 modems open at once,
  96 slot allocations in one symbol, an unranged modem, an invalid page, a
  ranging frame, prefix changes and full-scale pilots. Requests, record
  writes, result records, releases and ``COMMIT_COUNT`` are compared with the
  model, and every latency from closing pilot to ``lu_wr`` must stay below
  256 clocks.
- loop: 400 requests with extreme sums, sums at and next to every power of
  two from 2^16 to 2^39, zero counts and every stage, 300 of them 64 clocks
  apart and the rest in bursts of three.

Both modes run with ranging-state latencies of 3 and 7 clocks, and again at 9
clocks with ``+corr_load=1``, which lets the correlator port of the
testbench's ``cordic_share`` ask for an angle every 100 to 900 clocks. The
testbench uses the real ``cordic_share`` and ``cordic_vec``. It checks that
the loop holds its CORDIC request and inputs until the done strobe and that a
correlator angle completes within 80 clocks. The ranging state is a stand-in
inside the testbench. The loop mode also runs in Icarus.

Faults planted in scratch copies were each caught: a rounding constant, the
slope sign, the step pivot, a ``RECIP`` value, the stage threshold, a slot
never freed, one wrong expected record, and in the model the pilot sign, the
conjugate product, a ``RECIP`` value and the step pivot. After the CORDIC
moved to the shared port, two more were caught: ``loop_norm`` ignoring the
bits already shifted out (caught only once the power-of-two sums were added
to the loop mode) and the slope product rounded as negated for every pilot.
