Lane model, burst generator and test cases
==========================================

The model in ``model/`` is the reference for the core's RTL. Every unit of a
lane has its own bit-exact model, and ``model/lane.py`` chains them in the
order the lane does, one symbol at a time. ``model/core.py`` runs four lanes
from one register file. ``model/burst_gen.py`` synthesizes the upstream
signal, ``model/cases.py`` turns a case description into the files of the
specification's *Model and testbench files*, and ``model/perf.py`` runs the
performance measurement. Every bit-exact path uses Python integers or int64
NumPy arrays. Only the generator, which stands for the channel, works in
floating point.

Lane model
----------

The lane model is not cycle-accurate. It reproduces what the RTL computes,
symbol by symbol, and takes the timing of register effects from the rules of
the specification. We run a lane in these steps:

- Register writes before the enable set ``START_OFFSET``, ``CORR_THRESH``,
  ``LOOP_GAINS`` and the host records. Map and ``PREFIX`` writes, and record
  writes and reads after the enable, are kept with their sample index.
- The symbol schedule walks the frames from ``n = 0``. At each frame start the
  lane applies the map writes up to that sample, latches ``PREFIX`` and
  decides whether the page is valid. An invalid page counts in
  ``LATE_MAP_COUNT`` and the frame runs with no owners.
- A ranging frame on a valid page runs ``corr.ranging_search``. A detection
  sets ``win_shift`` for all eight symbols.
- Each symbol gets its tag, its window, the FFT, the rotator with the records
  as they stand at the start of the symbol, and the pilot estimator. The loop
  update then applies the commit requests in the order the estimator issues
  them.
- After symbol 7 of a ranging frame the result is applied with
  ``state.apply_ranging`` and written to the ranging list.
- Before each of these record events, the host accesses to that record that
  land earlier are applied in file order. Accesses left at the end are
  applied after the last symbol.

The rotator and the loop update both read a record through
``state.record_read``, which extrapolates the slope with the drift and caps
the stage by the time since ``t_ref``. The stage cap is the separate function
``state.stage_cap``, looked up at every call, so that a run can replace it to
show what the cap prevents. ``LaneResult.applied`` lists, for every ranged
owner of a rotated symbol, the ``alpha_x`` and ``stage_x`` that the rotator
applied.

A symbol is listed only when its window read completes inside the input
(``window.read_complete``). Because the RTL holds back the last symbol or two
of a stream, the testbench compares a prefix of the listed symbols.

Timing rules
~~~~~~~~~~~~

A register effect that depends on timing is modelled only when it falls well
away from the boundary it affects. The lane model records a violation for any
write or read that comes too close, and the case writer refuses the case.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
   * - ``PREFIX`` write after enable
     - at least 64 samples from every frame start
   * - Page header or entry write
     - at least 1,000 samples before the frame that uses the slot, pages
       written before the enable included
   * - Write to a slot in use
     - after the release, which the model places 8,192 samples after the
       start of the frame's symbol 7, plus 4,096 samples of margin
   * - ``CTRL``, ``START_OFFSET``, ``CORR_THRESH``, ``LOOP_GAINS``
     - before the enable only, with the enable at sample 0
   * - ``REC_FLAGS`` write or ``REC_THETA`` read after the enable
     - at least 16 samples from every event on that record (below), or the
       margin the case gives, and not queued behind earlier register lines
   * - Read of ``RANGING_COUNT``
     - outside the span from ``T_0 + 2,900`` to 4,096 samples after the frame
   * - Read of ``COMMIT_COUNT``
     - outside the span in which any listed symbol may still commit
   * - Read of ``LATE_MAP_COUNT``
     - at least 64 samples from every frame start

The 1,000-sample rule for pages written before the enable means that every
case starts its lanes with ``START_OFFSET`` of at least 1,000. The page scan
(600 clocks) then ends well before frame 0.

Record events
~~~~~~~~~~~~~

A host record write or snapshot takes effect between two events on that
record, and the model places the events from the RTL's pipeline. The FFT puts
out symbol ``s`` once symbol ``s + 1`` has been read, so the times below
count input samples from ``T_(s+1)``. ``b`` is the first bin of the owner's
group, or its closing pilot for the loop update.

.. list-table::
   :header-rows: 1

   * - Event
     - Input sample
     - Host access that lands before it
   * - rotator read of a group
     - ``START_OFFSET + T_(s+1) + 5,142 + b``
     - is seen by the symbol. A write between two groups of one modem is refused.
   * - loop update read
     - ``START_OFFSET + T_(s+1) + 5,146 + b + 19``
     - is read by the commit. A write after the read is applied after the commit.
   * - ranging result
     - ``START_OFFSET + T_8 + 5,146 + 2,047``, symbol 7's last bin
     - is read by the ranging write (``ranged``, ``drift``)

We measured these times in the core testbench with a probe on the record
ports. At 7ef3e73 the rotator read came at 5,141.5 and the closing pilot at
5,145, the loop update read 75 clocks after the closing pilot and its write
9 clocks after the read. The drift RTL in the working tree on top of
7ef3e73 moves the rotator output by 4 clocks and holds the record for 10 to
12 clocks, and the table follows it. A ``regs.txt`` line of sample ``S``
lands between ``S - 3`` and ``S`` of each lane when no earlier line is
queued. The model refuses a timed access that would queue, because the
testbench applies the lines one at a time and a map page alone is up to 129
lines.

Decisions where the specification is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ranging flag is taken only from a valid page, and ``ranging_owner`` is 0
  in a frame that is not a ranging frame.
- A ranging line without a detection carries the ``tau_hat`` and ``LM_max`` of
  the largest metric in the search, and zero for ``eps21`` and ``phi_P``.
- All four lanes get the same number of samples. A frame after a port's
  last planned frame carries noise only, and it gets a valid empty page
  when it starts at least 5,120 samples (``READ_DELAY + N``) before the end
  of the input. A frame that starts later gets no page and raises
  ``LATE_MAP_COUNT``, and so does every frame of a restarted stream
  numbered beyond the earlier stream's frames, because a lane that restarts
  has its pages written only before the enable. A restarted stream with
  fewer frames than the earlier one runs its noise frames on the earlier
  stream's pages, with their grants. The end reads of 11 of the
  15 cases count such frames, and the core testbench compares them with the
  RTL like any other read.
- The phase-step removal ``(k - k_m) * dalpha`` takes ``k_m`` from the
  previous-symbol pilot, which is the centre the last commit pivoted on. With
  the current page's ``k_m``, a grant change that moves the centre leaves
  ``(k_m,new - k_m,old) * dalpha`` in the step, and ``grant_change`` sees a
  carrier jump of 0.040 of a spacing (modem 7 of port 2).
- End-of-stream reads (``LATE_MAP_COUNT``, ``MAP_BUSY_COUNT``,
  ``HAZARD_COUNT``, ``UNDERRUN_COUNT``, ``RANGING_COUNT``) are placed before
  the last input sample. ``COMMIT_COUNT`` is not read at the end, because the
  RTL may not have finished the last symbols.
- A record read before any ``REC_THETA`` read returns zeros, the reset value
  of the snapshot.
- ``CTRL`` enables every lane at sample 0, and a lane can then be disabled
  and enabled again once (the ``restart`` entry of a case). A record with
  ``t_ref`` ahead of the rotator comes from a host write or from such a
  restart.

Upstream signal
---------------

Each modem sends, in every symbol of a frame where it holds a grant, QPSK data
of amplitude ``A`` on its subcarriers and the pilot ``c(b) * A`` on every bin
with ``b mod 8 = 0``. The body is placed ``tau + L`` samples after ``T_s``
with its cyclic prefix in front. A fractional ``tau`` is applied as a phase
ramp before the inverse FFT, and the first sample of the symbol is the first
whole sample at or after ``T_s + tau``. The carrier offset multiplies the
modem's samples by ``exp(j(2 pi eps n / N + phase))`` with ``n`` the local
index, so the phase runs on across symbols and frames.

Complex Gaussian noise is added to the whole stream with a variance of
``N A^2 / 10^(SNR/10)`` per sample, where ``A`` is the port's amplitude. A
pilot of that amplitude then has the set SNR in its FFT bin. The sum is
rounded to 12 bits, and every clipped component is counted.

We use ``A = 8`` by default, which puts a bin at 512 after the FFT's 1/32
scaling. A full-band modem then has an RMS level of 362 (15 dB below full
scale), an 8-minislot burst 91, and the noise at 20 dB is 36. None of the
cases clips.

A random generator seeded from the case's ``seed`` and the port number draws
the data and the noise, and any modem parameter that the case leaves out. The
output is the same on every run with the same NumPy version.

Case files
----------

A case in ``tests/cases/`` is a JSON object with exactly four ports. Missing
fields take the defaults below.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``seed``
     - 1
     - seed of the generator
   * - ``corr_thresh``, ``loop_gains``
     - reset values
     - written before the enable (``loop_gains`` as ``{"g_a", "g_f", "g_d"}``,
       a missing gain at its reset value)
   * - ``record_writes``
     - none
     - host record writes after the enable, see below
   * - ``record_reads``
     - none
     - snapshot reads, ``{"port", "modem"}`` and a place, all seven words
   * - ``reads``
     - none
     - extra reads, ``{"port", "sample", "register"}``
   * - ``page_samples``
     - see below
     - sample of a page write, ``{"port", "frame", "sample"}``
   * - ``min_ranging_width``
     - 8
     - narrowest ranging burst the generator accepts

Per port:

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``start_offset``
     - 1,024
     - ``START_OFFSET``, at least 1,000
   * - ``count_start``
     - 0
     - lane counts at the first sample after enable, see below
   * - ``frame_start``
     - 0
     - number of the lane's first frame, see below
   * - ``snr_db``
     - 20
     - pilot SNR per subcarrier
   * - ``amplitude``
     - 8
     - reference amplitude ``A`` of data and pilots
   * - ``frames``
     - 
     - list of frames, see below
   * - ``modems``
     - 
     - modem parameters by modem number

Per frame, ``prefix`` (128, 256 or 512), ``grants`` (modem number to a list
of inclusive minislot ranges ``[first, last]``), ``ranging`` (the owner of a
ranging frame) and ``page``. The page is ``valid`` by default. ``missing``
writes nothing for the frame, ``incomplete`` writes the entries without the
header, and ``reopened`` rewrites an entry 600 samples after the header, which
empties the page again. The modems transmit by their grants whatever the page
says.

Per modem, ``tau`` (samples, ``-B <= tau <= L - B`` in every frame it uses),
``eps`` (spacings, inside half a spacing), ``drift_ppm`` (the modem's clock
against the port's, positive makes ``tau`` grow), ``amplitude``, ``phase``,
``steps`` (``{"frame", "symbol", "delta"}``, a change of ``tau`` from that
symbol on) and ``preset``. A preset modem is written to its record before the
enable with ``eps21``, ``alpha`` and ``drift`` of its true offsets plus
``eps_error``, ``tau_error`` and ``drift_error_ppm``, and with ``stage``
(default 0). A drift of ``p`` ppm is ``-round(p * 2^30 / 10^6)`` in the
record.

A record write or read is placed by ``"sample"`` (negative counts back from
the end of the input) or by ``"at": {"frame", "symbol", "event", "offset"}``,
an offset in samples from the modem's ``read``, ``loop read`` or ``ranging``
event of that symbol (see `Record events`_). ``"margin"`` narrows the
16-sample margin for one access. A record write takes the record as it
stands when it lands and changes it as the entry says:

- ``"elapsed": {"frame", "symbol", "value"}`` moves ``t_ref`` so that the
  read of that symbol sees ``e = value``. ``theta_ref`` and ``alpha`` move
  with it, so the phase and the extrapolated slope at that symbol stay as
  they were (to one LSB of rounding). This stands for a silence or a
  ``t_ref`` ahead of the rotator far longer than a case can run.
- ``"fields"`` sets record fields outright, ``drift_ppm`` in ppm.

The case writer runs the model and then writes the values into
``regs.txt``, the six staged words 32 samples before the ``REC_FLAGS`` line.

Pages go in at sample 0 while their slot is free, and otherwise right after
the margin that follows the release of the slot's previous frame.

``count_start`` is a testbench preset, not a register. The lane's count since
enable starts at it, and ``T_0`` of frame 0 is ``count_start`` instead of 0,
so every ``T_s`` in the tags and ``t_ref`` of a ranging result move by the
same amount modulo ``2^32``. Preset records get ``t_ref = count_start``, which
keeps their phase where it would be without the preset. A value just below
``2^32`` makes the lane cross the wrap inside the case. ``frame_start`` is
the same kind of preset for the frame number. The lane's first frame takes
that number, and its map page goes to slot ``frame_start mod 8``, so a value
just below ``2^16`` makes the frame number wrap inside the case. Every case
folder has ``counts.txt``, one line per lane with ``count_start`` and
``frame_start`` in hexadecimal, which the core testbench reads.

``python3 -m model.cases tests/cases/<name>.json <folder>`` writes the folder,
and ``make cases-model`` writes every case under ``build/model/cases/``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Model test
   * - ``core_smoke``
     - prefixes 128, 256, 512 and 256 to 128, preset modems, one ranging frame
       per port followed by the owner's data
     - detection, ``tau_hat`` within 8 samples, ``eps`` within 0.01, owner
       rotated from the next frame, last-frame error below 2%
   * - ``r2_groups``
     - modems with two and three groups, grants across DC, 0.05 preset error
     - one commit per modem and symbol, same record for all groups,
       convergence to the true offset
   * - ``r3_changes``
     - a prefix change and a map change on every port, ranging followed by
       data
     - commits and ``k_m`` follow the frame's own page, frame-mean error below
       2% in every frame
   * - ``r7_timing_step``
     - a timing step far from DC (``k_m = -896, 960, -960``, and a split grant
       at both band edges)
     - carrier error below 0.01 for two frames after the step, timing
       estimate follows the step within one sample
   * - ``grant_change``
     - grants that widen and move ``k_m``, minislots passing to another modem
     - change of the carrier estimate across the boundary not above 2% or the
       modem's largest change between two symbols
   * - ``late_map``
     - missing, incomplete and reopened pages
     - ``LATE_MAP_COUNT`` of 2 for the case's own pages (3 on lanes 1 and 3
       with a frame after the plan), no eligible bin and no commit in those frames,
       bins equal to the FFT output, no phase step after them
   * - ``wide_grant``
     - one modem on all 128 minislots per port
     - stage 2 from the second symbol, band-edge phase error per frame
       falling below 0.3 rad
   * - ``drift_modems``
     - drifting modems of both signs up to 50 ppm at every prefix, sixteen
       one-minislot modems in a row (a record read every 64 clocks), a grant
       across DC whose commit comes 441 clocks before its next read, and a
       drifting modem through two prefix changes (port 3)
     - wide modems end within 15 ppm of their drift, half a sample and 2%
       of a spacing
   * - ``drift_ranging``
     - a ranged drifting modem ranged again at each prefix, a fresh drifting
       modem ranged, a ranging write 499 clocks before its owner's next read,
       host writes of the drift 20 samples before and after a ranging result,
       and on port 3 the count and frame number wraps with a ranging across
       them
     - ranging write of ``alpha`` with the walk and ``drift`` kept, timing
       within half a sample at the end, drift kept across the wraps
   * - ``drift_host``
     - elapsed times of ``2^17 - 1``, ``2^17``, ``2^20 - 1``, ``2^20`` and
       their negatives, -5,000,000, ``-2^31`` and ``2^31 - 1`` from host
       writes, a silence of two frames, host writes 28 and 68 clocks before a
       rotator read, one landing 5 clocks after a loop read and before its
       write, one before a loop read, and snapshot reads
     - ``stage_x`` at every cap, commits and reads in the order of the record
       events
   * - ``count_wrap``
     - every port crosses the ``2^32`` wrap of its counts, at prefix 128
       during a ranging search, at 256 during a window read, at 512 during a
       confirmation, and at 128 to 256 during the first read after a prefix
       change, with a later ranging frame. Ports 0 to 2 also cross the
       frame number wrap, between two frames with the same grants.
     - one wrap of ``T_s`` per port, detection with ``eps`` within 2%,
       frame-mean error below 2% for every modem in every frame, steps for
       every modem at frame 0, symbol 0 after the frame number wrap
   * - ``restart_cut``
     - ports 0 and 1 disabled 900 samples into the window read of frame 1
       symbol 1 and symbol 0, enabled again 500 samples later with a new
       stream and ``START_OFFSET`` 80, ports 2 and 3 streaming beside them
     - the symbol read completely before the cut leaves first and commits,
       the cut symbol is dropped, a symbol 7 pushed out by the cut read
       releases its page, ``COMMIT_COUNT`` and ``MAP_STATUS`` as listed
   * - ``restart_lprev``
     - ranged drifting modems at stage 2, frame 0 at one prefix and frame 1
       at another (512 to 128, 128 to 256, 256 to 512), disabled 24 samples
       after the read of frame 1 symbol 0, port 3 disabled after a symbol 7
     - the earlier stream's symbol 0 that leaves after the new enable takes
       the held ``L_prev`` and updates ``drift``

The clock figures of the drift cases come from the probe run of `Record
events`_, on the drift RTL in the working tree on top of 7ef3e73.

The timing step in ``r7_timing_step`` is a whole number of turns at the
modem's centre (``N / |k_m|`` samples, or any step when ``k_m = 0``). A
real timing step also turns the phase at ``k_m`` once, which the phase-step
estimator cannot tell from a carrier phase jump. Choosing the step this way
leaves only the slope and the ``alpha`` updates that follow, which is the
effect the test checks.

Performance run
---------------

``make perf`` runs the slow tests, which call ``perf.measure`` for each
prefix. Every burst is its own stream: a ranging frame with one modem on 8
minislots, then a data frame in which that modem keeps its grant next to up
to four preset modems, then the noise-only tail. ``tau`` is drawn over the
whole prefix and ``eps`` over the open interval of half a spacing either way.
The residual is ``|eps - eps21 / 2^21|`` of the owner's last commit in the
data frame. A burst without a detection counts as above the limit. The same
run sends one-minislot ranging bursts, which must not be detected.
``python3 -m model.perf`` gives the same figures as one table. The results are
in ``runs/model_performance.rst``.

Known issues
------------

- Modems at large ``|eps|`` carry inter-carrier interference into their
  pilots, because the rotator corrects phase after the FFT. At 0.45 of a
  spacing only ``sinc^2(0.45) = 0.53`` of a pilot's power stays in its bin.
  Narrow grants then show carrier errors near 0.01 and timing wander of
  several samples.
- With detection on symbol 0 alone, one-minislot ranging bursts were
  detected in 7 and 1 of 100 runs at prefixes 128 and 256. The eight-symbol
  confirmation and the 16-minislot ranging width removed this
  (``runs/model_performance.rst``).
- The drift integrator takes every residual that follows the previous
  symbol as a rate, noise included. A residual of one sample is 28.7 ppm
  at ``G_D = 4`` and prefix 128. A one-minislot modem, whose slope at
  ``D = 8`` is several samples off per symbol, holds a saturated drift
  (``drift_modems`` port 0), and a 26-minislot modem wanders by 20 to 40 ppm
  (modem 12 of ``drift_ranging``). A drift error ``d`` (as a fraction)
  turns the modem's centre like a carrier offset of ``k_m d`` spacings,
  which the carrier loop takes up, so ``eps21`` moves off the true offset by
  that much. A saturated drift at ``k_m = 784`` costs 0.08 of a spacing in
  ``test_perf``'s single burst at prefix 128.
- A ranging write leaves the whole-sample error of ``tau_hat``, which the
  integrator then reads as drift. In ``drift_ranging`` the drift estimates of
  the modems ranged again move 20 to 60 ppm away within the next frame.
- With the drift integrator at its reset gain, five model checks of the
  earlier cases miss their limits: the frame-mean carrier error of
  ``r3_changes``, ``late_map`` and ``count_wrap`` (0.026 to 0.031 against
  0.02), the carrier error after the step of ``r7_timing_step`` (0.073
  against 0.01) and the band-edge phase of ``wide_grant`` (0.41 rad against
  0.3). All five pass with ``G_D = 15``, and all but ``r7_timing_step``
  with ``G_D = 8``. A timing step is read as drift at any ``G_D`` below 15.
- A grant of 12 to 32 minislots climbs to stage 2 from ``D = 64`` and then
  finds no pair at ``D = 512``, so its stage alternates between 1 and 2 and
  its slope, and with it the drift, is measured only every other symbol.
