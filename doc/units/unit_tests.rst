Independent unit testbenches
============================

Every core unit has a second testbench in ``tb/unit``. It is written from the
specification and the lane unit boundaries, not from the unit's RTL or its
model, and it is there to find the places where the RTL, the model and the
specification disagree.

Each unit has two parts:

- A generator (``tb/unit/gen_<unit>.py``) writes the stimulus and the expected
  values into ``build/utest/<unit>``. The key formulas are coded again in
  ``tb/unit/spec_math.py`` and the generators, together with ``asr``, ``rnd``
  and ``sat``. The generators of ``rotator``, ``loop_update`` and
  ``range_state`` import nothing from ``model/``. The other generators take
  ``log2q`` and some operators from ``model/fixed.py``, call the unit's model
  on the same input and count every disagreement as a failed check.
- A SystemVerilog testbench (``tb/unit/tb_<unit>.sv``) drives the unit's ports
  clock by clock, stands in for the units around it and compares every output.
  Inputs carry random values in clocks where they are not valid.

Memories and clock gates use the ASIC models in ``sim/asic``, so a read and a
write of one address in one clock stops the run. The lane's shared CORDIC is
replaced by ``tb/unit/cordic_stub.sv``, which runs ``cordic_vec`` after a
random wait for the other unit. It fails a request that changes its inputs or
drops before ``done``, and inputs outside ``|x|, |y| < 2^18``. Every
generator and testbench ends with ``N passed, N failed`` and exits non-zero on
a failure. ``tb/unit/run.py`` counts a missing closing line, a crash or a
time-out as a failure, and skips a testbench whose generator did not finish.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make test-utest``
     - builds the ten testbenches one after another (Verilator, two jobs), runs them and sums the checks, in about 2.5 min, of which the runs take 30 s
   * - ``make lint-utest``
     - ``verilator --lint-only -Wall`` on the testbenches, with the waivers in ``mk/utest.vlt``
   * - ``make faults-utest``
     - plants one fault per unit in a scratch copy of its RTL under ``build/utest/faults``, and requires more failures than the unchanged RTL gives

What is computed independently
------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Computed from the specification
   * - ``sym_timing``
     - ``T_s`` from the prefix latched at each frame start, ``n`` against ``START_OFFSET``, the tag fields and the latch sequence
   * - ``range_corr``
     - products, sliding sums with zeros before enable, ``LM`` with ``log2q``, the threshold and track-maximum search, the eight-symbol confirmation and ``phi_P`` from ``norm`` and the CORDIC
   * - ``window_buf``
     - ``W_s = T_s + L - B`` plus ``tau_hat`` in a ranging frame with a candidate, and the read from ``n = T_s + 3072``
   * - ``fft2048``
     - a direct DFT divided by 32 for every bin of the unsaturated symbols
   * - ``rotator``
     - ``rho`` for every bin from the formula (never per group) with ``alpha_x``, ``stage_x`` from the signed elapsed time, ``idx``, the quarter-wave lookup, ``rnd`` and ``sat``, and the group starts in processing order
   * - ``pilot_est``
     - ``c(b)``, ``u``, ``psi`` with ``k_m_prev``, ``v``, ``w``, the pair rule, 40-bit saturating sums and the closing pilot
   * - ``loop_update``
     - both angles, ``d_alpha`` as ``phi_slope * 1024 / D``, ``RECIP`` from ``2^26 / (N + L)``, the record read, the new record with ``drift'`` and its ``take`` rule, the stage rule from ``stage_x`` and the result words
   * - ``burst_map``
     - ``k_m`` from ``j_min`` and ``j_max``, ``last`` at the largest processing position, and the page state table
   * - ``range_state``
     - the ranging record (``t_ref = T_7 + N + L``, ``eps21 = rnd(phi_P, 1)``, ``alpha = -(B + tau_hat) 2^21 + adv``, ``drift`` kept only from a ranged record), ``REC_DRIFT`` and both result records
   * - ``cordic_vec``
     - the iteration, its angle table and the quadrant step, with the iteration checked against ``atan2``

The committed tables ``rtl/gen/sine_q15.hex`` and ``rtl/gen/cordic_atan.vh``
are compared with the specification's formulas. FFT values must also match
``model/fft.py`` bit for bit, because the rounding points are only given in
``doc/units/fft.rst``. The model is held to the limits of that note against
the direct DFT, with every component within 40 LSB and an RMS error below
3.5 LSB.

Coverage by unit
----------------

Lane input
~~~~~~~~~~

- ``sym_timing`` gets its samples through the FPGA ``clk_div4``, one per
  phase. It sees disabled samples before enable, a ``START_OFFSET`` of 3,000,
  prefix changes inside frames (taken at the next frame), a page that fails
  to latch, a ranging header, 1% random and five consecutive underruns, a
  disable and re-enable with ``START_OFFSET`` 0, and a reset. Every accepted
  sample is checked for ``s_nin``, ``s_n``, its value (zero on an underrun),
  the symbol and frame starts and the tag, together with every ``map_latch``
  and ``UNDERRUN_COUNT``.
- ``range_corr`` takes synthetic CP-OFDM ranging bursts with known offsets,
  20 dB above the noise in the time domain. The cases are detections at ``L = 128`` and 512 (``eps`` 0.23 and
  -0.41), a burst in symbol 0 only that is a candidate without confirmation,
  a noise-only frame with no candidate, and a data frame between them. A
  second stream with ``START_OFFSET`` 20 reaches products from before enable
  with raised thresholds. Every result field is compared, and the result must
  come within 264 clocks of the last sample it needs. We also check the
  window shift at the first read of symbol 0 and the last read of symbol 7,
  and the detection and miss counts.
- ``window_buf`` reads 54 windows over prefix changes, shifts of -64 and
  ``L - 65``, data frames while the correlator still holds an older frame's
  shift, a ranging frame without a candidate, and streams restarted after a
  reset. Every window sample is compared
  with the input at ``W_s + k``, and must come 1 to 4 clocks after input
  sample ``T_s + 3072 + k``.

FFT and rotator
~~~~~~~~~~~~~~~

- ``fft2048`` takes thirteen symbols (random, tone, four tones, DC, impulse,
  alternating, small and saturating square waves) with regular and irregular
  sample spacing and gaps from 4 to 2,048 clocks. Bins must come in natural
  order, four clocks apart, each with its tag.
- ``rotator`` takes twenty symbols on six pages and an invalid one. The
  pages hold grants across DC (minislots 63 and 64) and across bin 1,024
  (minislots 127 and 0, one group), two and three groups of one modem, a
  full-band modem, a new owner every minislot, minislots 127 and 0 with
  different owners, an unranged owner and a ranging frame. Values include
  full-scale bins that saturate. The record stand-in answers in one or two
  clocks, and records change between symbols and also in mid-symbol for
  modems whose last group has passed. Before each symbol most owners get a
  record whose ``t_ref`` puts the elapsed time ``e`` at a corner: 0, +-1,
  +-256 and +-257 (the rounding of ``drift * e``), ``2^17 - 1``, ``2^17``,
  ``2^20 - 1``, ``2^20`` and their negatives, ``2^31 - 1``, ``-2^31`` and
  ``-2^31 + 1``, or a random value. Drifts include 0, +-1, +-50 ppm and both
  limits of the field, and stored stages run from 0 to 3. The generator fails
  unless some group reads have a negative ``e`` with a drift, ``e = -2^31``, a
  capped stage and a drift at a limit. Every output is compared, with its
  tag and a constant latency, and ``r_symbol_done`` must follow bin 2,047. A
  record read must come at the first bin of every group of a valid data frame
  and nowhere else. We expect no reads in ranging frames or on invalid pages,
  because a needless read of a marked record would raise ``HAZARD_COUNT``.

Pilots and loop
~~~~~~~~~~~~~~~

- ``pilot_est`` takes 26 symbols. They cover grants across DC and bin
  1,024, three groups of one modem, grants that move ``k_m``, 64 modems open
  at once, every stage, an unranged modem that becomes ranged, an invalid
  page, a ranging frame, prefix changes and the frame number wrapping from
  0xFFFF to frame 0 symbol 0, which pairs with frame 0xFFFF symbol 7. Two
  ``lane_start`` strobes follow, one in the middle of a left-over symbol 7
  that still pairs, and one before a left-over symbol 0. The new stream's
  frame 0 symbol 0 has no steps after either. Requests must come
  in order within 64 clocks of the closing pilot, and releases after symbol 7.
- ``loop_update`` takes 769 requests with extreme and zero sums, every count
  class, the stage thresholds on both sides, nine gain settings with ``G_D``
  0, 1, 4, 14 and 15, bursts of three and one modem three times in a row. Each
  request's ``t_start`` lies at an elapsed-time corner of the record it reads,
  at ``N + L_prev`` and one sample either side of it, at another prefix's
  ``N + L`` or at random. Every stored stage meets both sides of each cap and
  ``-2^31``. Drifts next to both limits take residuals at ``D = 64`` and 512
  that saturate them or just stay inside, and chains of twelve following
  symbols take residuals small enough that ``rnd(d_drift, G_D)`` is not lost
  in the saturation. At each spacing the slope angles closest to the
  half-sample limit ``1024 D`` are used on both sides and with both signs
  (8,189 and 8,197, 65,535 and 65,537, 524,287 and 524,289, since CORDIC
  angles are odd). The generator fails unless each of these classes occurs,
  and following symbols at ``D = 8`` too. A record is replaced in the
  stand-in only after a pause with no commit in flight. The record stand-in
  answers in 1 to 7 clocks and acknowledges in 0 to 7. One angle in twenty
  waits up to 24 clocks for the correlator. Every write, result record and
  ``COMMIT_COUNT`` value is compared. A request must reach ``lu_wr`` within
  242 clocks, which is the loop budget of 256 less the estimator's 14.

Map and records
~~~~~~~~~~~~~~~

- ``burst_map`` runs a script of host accesses, frame starts and releases
  against the page state table. It covers refusals while scanning and in use,
  the two-owner page that scans longest, four scans queued together, a scan
  with host reads of another slot, latches with a wrong frame number and on
  an empty slot, release, reopening a complete page, ranging headers,
  undefined and read-only offsets, and a counter clear in the clock of a late
  frame. Random rotator reads run every clock and are compared with the
  independently scanned entries whenever the slot is stable. A host entry
  write also races a frame start on its slot at 0 to 3 clocks, and the outcome
  must be consistent: either the write is refused with the page in use, or
  the page is written and the frame runs late.
- ``range_state`` covers host commits through ``REC_FLAGS``, staged words that
  stay invisible until then, snapshots that hold while the record changes,
  sign extension of ``REC_EPS`` and refused offsets. It covers loop commits
  with holds of 0 to 9 clocks, host commits 0 to 12 clocks into a loop's lock
  (which must land after the loop commit), and staged ``REC_ALPHA`` and
  ``REC_DALPHA`` writes for another record right behind a commit that waits
  for the lock. Rotator and host reads race loop writes and must each be
  wholly old or wholly new. A stream runs 200 loop commits 64 clocks apart,
  with rotator reads and host commits between them. Pending marks and
  ``HAZARD_COUNT`` are tested with two marks for one modem and a hazard in the
  clock of a clear. Ranging results are found, candidates without
  confirmation, missed, queued two deep, dropped as a third, stale, waiting
  for a later frame, and applied during a loop lock.
- ``range_state`` also covers the drift. ``REC_DRIFT`` writes carry junk
  above bit 17 and read back sign-extended, a staged drift stays invisible
  until ``REC_FLAGS``, word 7 is refused and the post-reset clear leaves
  ``drift``, ``alpha`` and ``dalpha`` at zero. Ranging writes run at every
  prefix code from ranged and unranged records with drifts at 0, +-1, +-50 ppm,
  both limits and a random value. Ranging results race writes to the same
  record: a loop commit between the queued result and symbol 7, the result
  during a loop's lock, a host commit queued behind that lock before the
  result (loop, host, ranging) and after it (loop, ranging, host), a loop read
  in the clock of the result or up to 3 clocks after it, which must see the
  record wholly before or after the ranging write, and a host ``REC_FLAGS``
  write from 6 clocks before to 6 clocks after the result.
- ``cordic_vec`` takes 820 vectors (axes, zero, the 20-bit extremes, short
  vectors near the negative real axis and random ones). It also gets ignored
  starts while busy and starts in the ``done`` clock. ``phi`` must hold, and
  ``done`` must strobe once within 24 clocks.

Resets
~~~~~~

Every testbench resets its unit in mid-traffic and presents its next transfer
in the first clock after the reset ends. The traffic cut by the reset is:

- samples and bins in flight, and a scan;
- a host write, a loop commit, a host commit and a queued ranging result;
- CORDIC iterations and commit requests.

Register accesses in that clock must be refused. The record clear must end
within 256 clocks with every access refused meanwhile, and the map must have
emptied every slot when it takes accesses again. No ranging result, hazard,
count or ``ranged`` flag may survive the reset.

Results
-------

A run of ``make test-utest`` on the working tree at b477eca, with the
testbench changes for the drift not yet committed, gave 1,273,407 passed and
0 failed. The RTL of every unit was that of b477eca. ``make faults-utest`` on
the same tree caught all eighteen faults.

.. list-table::
   :header-rows: 1

   * - Unit
     - Generator checks
     - Testbench checks
     - Failed
   * - ``sym_timing``
     - 5
     - 467,965
     - 0
   * - ``range_corr``
     - 11
     - 52
     - 0
   * - ``window_buf``
     - 149
     - 331,833
     - 0
   * - ``fft2048``
     - 27
     - 97,135
     - 0
   * - ``rotator``
     - 6
     - 250,177
     - 0
   * - ``pilot_est``
     - 38
     - 2,325
     - 0
   * - ``loop_update``
     - 10
     - 103,984
     - 0
   * - ``burst_map``
     - 16
     - 9,639
     - 0
   * - ``range_state``
     - 7
     - 4,441
     - 0
   * - ``cordic_vec``
     - 2,202
     - 3,385
     - 0

In the race between a host entry write and a frame start on its slot, the
write was refused when the latch came 0 or 1 clocks after the request. At 2
or 3 clocks it was taken and the frame ran late.

In the race between a host ``REC_FLAGS`` write and a ranging result, the
ranging write came first when ``r_symbol_done`` came up to 6 clocks before
the request, in the same clock or 1 clock after it. From 2 clocks after it
the host commit came first and the ranging write took its drift. A loop read
in the clock of the result or up to 3 clocks after it always saw the record
after the ranging write.

The rotator, loop update and ranging state agreed with the specification's
drift rules on every check.

Two disagreements came up during the work and were settled in the
specification before this run:

- ``pilot_est`` and ``model/pilots.py`` drop the previous-symbol pilots at
  every frame 0 symbol 0, including after the 16-bit frame number wraps, while
  the specification said this only of the first symbol after lane enable. The
  specification then stated the frame 0 symbol 0 rule. Review row C5 later
  restored the first-symbol rule, so the wrap keeps its step, and the test
  follows it.
- ``model/state.py`` did not set the candidate bit of the ranging result
  record after the specification added it. The model now sets it.

Faults planted
--------------

``make faults-utest`` builds a scratch copy of a unit with one change. A
fault counts only if it raises the failure count above that of the unchanged
RTL. There is one general fault per unit and eight more for the drift rules.
All eighteen were caught (see `Results`_ for the run).

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault
     - First caught by
   * - ``sym_timing``
     - prefix taken at every symbol instead of at the frame start
     - tags after the prefix change inside frame 0
   * - ``range_corr``
     - captures replace the eight-symbol sums instead of adding to them
     - ``LM_sum`` and ``phi_P`` of the first detection
   * - ``window_buf``
     - the correlator's shift applied whatever its frame
     - the first window after a ranging frame
   * - ``fft2048``
     - twiddle products truncated instead of rounded
     - bin 1 of the first symbol
   * - ``rotator``
     - no new phase at bin 1,024, so ``k`` runs on to 1,024
     - bin 1,024 of the group across minislots 127 and 0
   * - ``pilot_est``
     - slope pairs allowed across bin 1,024
     - slope sums of the full-band modem
   * - ``loop_update``
     - ``RECIP`` for ``L = 256`` off by one
     - ``eps21'`` written for a request with ``L_prev = 256``
   * - ``burst_map``
     - ``last`` set at ``j_max`` instead of the last processing position
     - rotator-port reads of the grant across bin 1,024
   * - ``range_state``
     - host commits ignore the loop's lock
     - a host commit during a lock, which the loop write overwrote
   * - ``cordic_vec``
     - ``z`` starts with the wrong sign for ``x < 0``
     - every vector in the left half-plane

The drift faults are tied to the design review rows that they guard.

.. list-table::
   :header-rows: 1

   * - Review row
     - Unit
     - Fault
     - First caught by
   * - DR1
     - ``rotator``
     - no extrapolation, ``alpha`` used for ``alpha_x``
     - bin 1 of the first symbol
   * - DR1
     - ``range_state``
     - a host commit writes ``drift`` as 0
     - the snapshot after the first host commit
   * - DR2
     - ``rotator``
     - stage cap removed
     - ``r_stage`` of the first group read past a cap with a stored stage above 0
   * - DR2
     - ``loop_update``
     - stage cap removed
     - the stage written for the first request past a cap
   * - DR3
     - ``range_state``
     - ranging write without the advance
     - the snapshot after the first ranging write of a ranged record with a drift
   * - DR4
     - ``rotator``
     - ``e`` read as unsigned in the extrapolation
     - bin 1 of the first symbol, whose first owner has ``t_ref`` ahead
   * - DR4
     - ``loop_update``
     - ``e`` read as unsigned in the extrapolation
     - ``alpha'`` written for a request with ``t_ref`` ahead of ``t_start``
   * - 
     - ``loop_update``
     - drift updated at every commit, without the ``next`` rule
     - ``drift'`` of the first request that does not follow its record

DR5 concerns the model's performance measure and has no unit fault. Some
faults were also tried once by hand and caught:

- the rotator without the rounding bit of ``drift * e``, by two bins only,
  because one LSB of ``alpha_x`` moves ``rho`` by at most 1,024 against an
  ``idx`` step of ``2^20``. The loop update compares ``alpha'`` exactly, so
  the same fault there shows at once;
- ``e = -2^31`` extrapolated like any other value, in both units;
- ``rnd(d_drift, G_D)`` without its rounding, with a rounding at ``G_D = 0``,
  the ``next`` test one sample off and ``drift'`` wrapped instead of
  saturated. The rounding at ``G_D = 0`` was missed until the chains of small
  residuals were added, because large residuals saturate the drift;
- a ranging result that reads the drift during the loop's lock, one that
  reads it ahead of a queued host commit, and the advance of prefix code 1
  used for code 2.

Staged writes that do not wait for a pending host commit were also tried once
by hand, and only the case of staged upper words behind a locked commit
caught them.

Decisions and limits
--------------------

Where the specification leaves a point open we read it as follows:

- Reads of ``REC_TREF`` to ``REC_DRIFT`` are only checked after a ``REC_THETA``
  read of the same record, because which record they return otherwise is not
  specified. The staging registers are one set per lane. Words staged for one
  record and committed with another record's ``REC_FLAGS`` are not tested.
- A write to an undefined or read-only map offset is answered with an error
  and does not count in ``MAP_BUSY_COUNT``.
- ``cr_lprev`` at the first symbol 0 after a lane start is the current
  symbol's code. It has no effect, because that symbol has no step products.
- Without a candidate, ``rr_tau`` and ``rr_lm`` are the first maximum of the
  search, as the front-end note gives them.
- The rotator passes ``stage_x`` with the bins of an unranged owner as well,
  because the specification caps the stage at every record read.
- A stored stage of 3 is read with the rules as written, so it becomes 1
  under the first cap and 0 under the second, and the loop update's stage
  rule starts from it. ``D`` is only requested for stages 0 to 2.
- A host ``REC_FLAGS`` write arrives in the clock of its request and a
  ranging result in the clock of ``r_symbol_done`` for symbol 7. The unit
  may register either, so when the two are 3 clocks apart or less the record
  may follow either order, but it must be wholly one of them. From 4 clocks
  apart the specification's arrival order must hold.
- Latency limits come from the unit notes where the specification gives
  none. A record read must be answered within 2 clocks and a loop read or
  write within 9. A map access must be answered within 1 to 3 clocks and a
  record access within 64.

With every angle of the loop update waiting up to 24 clocks, requests 64
clocks apart overflowed its queue and commits were dropped. The test
therefore lets one angle in twenty wait, because the correlator needs one
angle per ranging frame. The margin of the one-per-64-clocks rate against
CORDIC contention is not measured here.

The following are not covered:

- ``sym_timing`` with the silicon divider model, and its 16-bit frame wrap;
- ``range_corr`` with ``test_mode`` high, and the per-position metric, which
  is only visible through the result;
- a ``range_corr`` peak threshold loaded one position early. One sample in
  twenty comes 5 to 7 clocks after the last, which exposes it, but only the
  results are compared, and a copy with the threshold loaded in engine clock 2
  passed. The front-end testbench checks every decision and catches it;
- rotator reads during the post-reset clear, which a reset lane cannot issue;
- stage 3 sent to the pilot estimators, a fifth pending mark and host record
  writes in mid-symbol, which the specification excludes or leaves open;
- a ranging result, a loop write and a host commit to one record becoming
  ready in the same clock, whose order the unit ports cannot place exactly
  (see the race above);
- the rounding bit of ``drift * e`` in the rotator, beyond the two bins that
  show it.
