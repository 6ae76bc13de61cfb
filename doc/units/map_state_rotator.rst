Burst map, ranging state and rotator
====================================

These three units sit between the FFT and the pilot estimator of every lane.
The burst map holds the host's pages and answers the rotator with each
minislot's owner. The ranging state holds the 256 records and serializes every
write to them. The rotator turns each owned bin back by its owner's phase. The
arithmetic is the one in the specification's sections on the rotator, the
ranging state and the burst map. This note adds the pipelines, the memory
layouts and the register-side port.

Rotator
-------

The rotator is a fixed pipeline of 17 clocks from ``f_valid`` to ``r_valid``.
Bins arrive at most one every four clocks, so at most five are in flight and
the bin values wait in an eight-entry queue instead of a long shift register.
The queue is LUT RAM with one read pointer, because stages 15 to 17 of one bin
never overlap those of another.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - ``mr_slot`` and ``mr_minislot`` from ``f_tag`` and ``f_bin``
   * - 1
     - map entry back, group start decided, ``k - 1`` of every minislot start registered
   * - 2
     - ``rs_rd`` for a group's first bin, from a register
   * - 3, 4
     - record captured on ``rs_rd_valid``, ``t_ref`` taken from the read data at stage 4
   * - 4
     - ``elapsed = t_start - t_ref``
   * - 5, 6
     - ``drift`` against the unsigned low and the signed high half of ``elapsed``
   * - 7
     - ``alpha_x`` into ``alpha_group``
   * - 7 to 9
     - the three partial products of ``eps21 * elapsed``
   * - 8, 9
     - ``(k - 1) * alpha_x``, on the second multiplier
   * - 9, 10
     - upper halves summed, then the phase of the bin before the group's first into ``rho_prev``
   * - 11
     - bin phase ``rho_prev + alpha_x`` and the sine index
   * - 12 to 14
     - sine, cosine and negated sine from the one-port quarter-wave table
   * - 15, 16
     - I products, then Q products, on the other two multipliers
   * - 16
     - ``r_stage`` (capped) and ``r_dalpha`` of a group's first bin taken from the record
   * - 17
     - outputs registered, ``r_symbol_done`` one clock after bin 2,047

A group starts at a minislot whose owner differs from the previous minislot's,
and always at bin 0. We form the phase once per group, as the specification
allows, and add ``alpha_x`` per bin. The group's phase is formed with
``k - 1`` in place of ``k``, so ``rho_prev`` starts as the phase of the bin
before the first, and every bin of the group, the first included, takes
``rho_prev + alpha_x``. The sine index then needs no multiplexer. ``k - 1``
is registered at every minislot start, whether a group starts there or not,
so that the map entry does not reach its enable. A phase uses it before the
next minislot starts. ``k``
jumps from 1,023 to -1,024 at bin 1,024, so a group that runs from minislot
127 into minislot 0 forms its phase again at bin 1,024 from the record it
already holds, without a read. The multipliers, ``elapsed`` and the record
register are free then, because that group started at least 64 clocks
before and the next starts at least 64 clocks later. The model evaluates the
formula for every bin, and the testbench has a page with that grant.

Bins that are not rotated (invalid page, ranging frame, no owner, or
``ranged = 0``) leave exactly as they came in. ``r_owner``, ``r_last`` and
``r_km`` are zero for unowned bins and for invalid pages. ``r_stage`` and
``r_dalpha`` come from the record for every owned bin of a valid data frame,
ranged or not, and are zero otherwise. ``r_stage`` is the stage capped by
``|elapsed|`` as in the specification's record read.

Drift extrapolation
~~~~~~~~~~~~~~~~~~~

``alpha_x = alpha + rnd(drift * elapsed, 9)`` joins the group's phase
products. The first multiplier takes ``drift`` against the unsigned low half
of ``elapsed`` at stage 5 (``A``) and against the signed high half at stage
6 (``B``). Only the product's bits 8 to 40 reach ``alpha_x``, so
``alpha_x = alpha + asr(A, 9) + (B << 7)`` modulo ``2^32``, with ``A[8]`` as
the carry into the first adder. ``A`` waits one clock in ``pp0_last``. At
``elapsed = -2^31`` the low half is zero and is used in place of the high
half, so both products vanish and ``alpha_x = alpha``. That test is
registered at stage 5 (``far_min``), because its zero detection in front of
the multiplier was the lane's worst path on one seed (72.2 MHz).

``alpha_x`` is written into ``alpha_group`` at stage 7 of the group's first
bin. The previous group's last bin is then at stage 11 or later and has read
``alpha_group`` for the last time. ``rho_prev`` is written at stage 10 for
the same reason.

Group start costs five clocks of the first multiplier and two of the second,
and the next group cannot start within 64 clocks. The first multiplier's A
port selects ``drift`` or the low or high part of ``eps21``, its B port a half
of ``elapsed``. The second takes ``k - 1`` against a half of ``alpha_group``.
The record register holds for at least 64 clocks after a group starts. The
group's capped ``stage`` and ``dalpha`` are therefore taken from it and from
``elapsed`` at stage 16, after the previous group's bins have left.

Sums of three or more terms are chains of two-input adders, each later adder
starting above a bit that is formed apart. Synthesis otherwise builds them
as carry-save trees, which take about three LUTs per bit instead of two.

The complex multiply uses one adder for both outputs. Stage 16 multiplies by
the negated sine, so both outputs are a sum of two products (``x_q cos +
x_i (-sin)`` for Q), rounded and saturated by the same logic. The products
stay below ``2^32`` in magnitude. The sine table is one EBR.

The rotator's 17 clocks add to the pilot-to-rotator loop, and the next
symbol's record read still happens at stage 2 of its bin 0, as before the
drift change.

Burst map
---------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Contents
   * - ``scanned_mem``
     - 1,024 x 18
     - per slot and minislot ``{owned, owner, last, s}`` with ``k_m = 8 s - 1024``
   * - ``aux_mem`` words 0 to 255
     - 256 x 36
     - the host's entries, four per word
   * - ``aux_mem`` words 256 to 511
     - 256 x 22
     - the scan's table per owner, ``{valid, j_last, j_max, j_min}``

``k_m = -1024 + 8 (j_min + j_max + 1)``, so the stored ``s = j_min + j_max + 1``
fits 8 bits and an entry fits one 18-bit word. The read port of
``scanned_mem`` belongs to the rotator, so ``mr_entry`` always comes one clock
after the address. If a scan write meets the rotator's read address in one
clock the read is skipped. That can only happen on a page that is not in use,
whose entries the rotator ignores.

Scan
~~~~

A header write queues the slot. The scan then makes two passes over the
entries in ascending ``j``:

- The first pass builds each owner's ``j_min``, ``j_max`` and ``j_last`` in the
  table. The owner of the previous entry is held in registers, so a run of one
  owner costs one clock per entry and a change of owner two.
- The second pass reads the table for each owned entry, writes the scanned
  entry and clears the owner's table word at its ``j_max``. The table is empty
  again when the scan ends.

``j_last`` is the largest ``j`` below 64 if the owner has one, and otherwise
its largest ``j``, which is the owner's last minislot in processing order.

The scan never drives the auxiliary memory's ports from its read data in the
same clock. Every read lands in a register first (``word`` for entries,
``aux_q`` for table words), and every write, the host's included, leaves from
the ``aux_wr`` registers one clock after it is decided. A read therefore takes
two clocks before the scan can use it:

- The next entry word is fetched in a spare port clock while entry 2 of the
  current word is handled. Entry 3 is kept in ``tail`` while the new word lands,
  so a word costs one fetch clock at most and often none.
- In the first pass a run of one owner costs one clock per entry and a change
  of owner three (table read, landing, merge). The previous owner's table word
  is written in the clock after the read of the new one.
- In the second pass every entry takes one clock. The table word arrives two
  clocks after its read, when the scanned entry is written and, at the owner's
  ``j_max``, the table clear is decided.

The worst page, two owners alternating, takes 555 clocks in ``tb_burst_map``
(from the header write's answer to the status read that shows the page
complete), against the specification's 600. The single-cycle read path of
the previous version took 453. Every host entry access during a scan delays it
by at most three clocks, and scans of several slots run one after the other.

A second-pass table read waits while an entry access is requested, because its
table clear would otherwise be decided in the access's memory clock and be
lost. ``tb_burst_map`` fails on any clock where a clear meets an entry access.

After a reset the map clears the entry words in 256 clocks, while the lane
refuses register accesses, and then the table words in 256 more. Host accesses
are served during the second half and a header write waits for it to finish.

Page headers
~~~~~~~~~~~~

The eight headers (frame, ranging flag and ranging owner, 25 bits each) sit
in a small memory with asynchronous reads, one read by the frame start latch
and one by the host. It maps to LUT RAM. The memory has no reset, so the
post-reset clear writes zero to every slot in its first eight clocks, long
before host accesses are served. The page states stay in registers, because
several events write them in one clock.

Frame start and release
~~~~~~~~~~~~~~~~~~~~~~~

``map_latch_ok`` is high when the slot ``frame mod 8`` is complete and its
header frame equals ``map_latch_frame``. ``map_ranging`` and
``map_ranging_owner`` are given only with ``map_latch_ok`` and are zero
otherwise. A latch that fails increments ``LATE_MAP_COUNT``. A host write that
is decided in the same clock as a frame start on its slot sees the slot in use
and is refused. ``map_release`` returns an in-use slot to complete.

Ranging state
-------------

Record memory
~~~~~~~~~~~~~

Each record is two words of a 512 x 88 memory (three EBR). Word 0 holds
``{eps21, t_ref, theta_ref}`` and word 1 holds ``{3'b0, drift, ranged, stage,
dalpha, alpha}``, with ``drift`` in bits 84 to 67. A full record of 173 bits
would take five EBR. Reads and writes take both words on consecutive clocks.

- The rotator's read starts in the ``rs_rd`` clock, and ``rs_rd_valid`` comes
  exactly two clocks later. ``rs_rd_record`` is valid only in that clock.
  ``rs_rd`` must be at least two clocks apart.
- The loop update's and the host's reads take the port when the rotator does
  not, and each keeps its own first word, so a rotator read may split them.
  ``lu_record`` is valid only with ``lu_rd_valid``.
- A ranging result reads word 1 of its record alone, when no other read wants
  the port (see Ranging write).
- A write never starts on a record whose first word is read in the same clock
  or whose split read is waiting for its second word. A read therefore sees a
  record either wholly before or wholly after a write.

Commit engine
~~~~~~~~~~~~~

Three slots feed the engine, and the engine writes one record every two
clocks.

.. list-table::
   :header-rows: 1

   * - Slot
     - Filled by
     - Waits for
   * - ranging
     - ``r_symbol_done`` with symbol 7 of the queued result's frame
     - an older host slot, the loop's lock if it is behind it, then its own read of word 1
   * - loop
     - ``lu_wr``, with ``lu_modem`` and ``lu_wr_record`` held until ``lu_wr_ack``
     - nothing
   * - host
     - a ``REC_FLAGS`` write
     - an older ranging slot, and the loop's lock if it is behind it

The engine serves the oldest slot that may start. Slots that arrive in the
same clock are taken as ranging, loop, host. A slot may not start while the
rotator, loop or host read of its record has its first word on the port or
its second word still to come. These checks compare the modem registers of the
reads directly, not the port address. A host read of a record waits while
any write to it is queued, so the host reads back its own writes.

The loop's lock runs from ``lu_rd`` to its write. A ranging or host slot that
arrives while the lock is held is marked behind it (``rng_behind``,
``host_behind``), and so is a host slot queued in the clock of ``lu_rd``. A
slot behind the lock waits for the loop's write if its record is the locked
one, so a host write that meets a loop commit lands after it, as the
specification requires. A loop read waits only for the queued writes to its
record that are not behind it. The two waits therefore never close a loop.
Before the drift change every slot waited for a lock on its record, and the
loop read for every queued write, which deadlocked when ``lu_rd`` met a host
commit to the same record queued one clock earlier. ``tb_range_state`` runs
that case.

Each source holds its record until both words are written (the loop update
holds ``lu_wr_record`` until ``lu_wr_ack``, and the ranging and host slots
cannot be refilled before the second word), so the engine picks each word
straight from the source registers and keeps no copy of the second word.

``lu_wr_ack`` comes three clocks after ``lu_wr`` when nothing else is queued.
The pending marks are four entries of modem numbers, set by ``cr_valid`` and
cleared by the loop's write of that modem. The loop update holds at most three
requests (one served and two queued), so four entries suffice. A fifth mark is
not recorded. ``HAZARD_COUNT`` counts rotator reads of a marked record.

Ranging results are queued two deep in two registers, each written only from
the correlator, with read and write pointers. A result without a detection is
queued with a zero angle, so words 2 and 3 of its record are zero without
further gating. The head is applied when
``r_symbol_done`` shows symbol 7 of its frame, with
``t_ref = t_start + 2048 + L`` from that tag. A head whose frame has already
passed is dropped without a result record, and a third result while two wait
is dropped. ``rs_res_valid`` strobes in the clock after the match, detected or
not. Result words are packed with word 0 in ``rs_res_data[31:0]``, as the loop
update does.

After a reset the unit writes word 1 of every record to zero in 256 clocks,
which clears ``ranged``, ``stage``, ``alpha``, ``dalpha`` and ``drift`` and
leaves word 0 as it was. ``rs_clearing`` is high meanwhile, and ``sync_lane`` refuses every
register access while it is high.

Ranging write
~~~~~~~~~~~~~

A detection writes ``drift`` and the slope from the record's old ``ranged``
and ``drift``, read after every write that arrived before the result and
before any that arrived after it. The ranging slot does its own
read-modify-write:

- It reads word 1 of its record in a clock when the rotator, the loop and the
  host leave the port free and no second word is written, once no older host
  slot is queued and the slot is not behind the loop's lock on its record.
- The next clock it keeps ``drift``, or zero if ``ranged`` was clear, in
  ``rng_drift``. These 18 flip-flops have no reset, so the zero comes from
  their synchronous reset instead of a gate per bit.
- It then starts like any other slot. Host and ranging slots keep their
  arrival order whatever records they hold, so no younger host write can come
  between the read and the write. A younger loop read of the record waits for
  the slot.

Word 1 is ``{3'b0, rng_drift, 1, 0, 0, alpha}``. The walk
``drift * (2^5 + 2^(1+c))`` is one 19-bit add of the drift and the drift
shifted by ``1 + c``, and the back-off goes into ``alpha[31:21]`` with an
11-bit add, ``c`` being the prefix code of the tag that applied the result.
The second word is written four clocks after the match at the earliest, far
inside the 64 clocks before another result can come.

Register-side port
------------------

Both units take the same request port from ``sync_lane``'s decoder. The
decoder strips the region base (0x10000 for the map, 0x20000 for records).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``host_req``
     - in
     - 1
     - strobe, one request, no new one before ``host_ack``
   * - ``host_we``
     - in
     - 1
     - write
   * - ``host_offset``
     - in
     - 16
     - byte offset in the region, bits 1:0 ignored
   * - ``host_wdata``
     - in
     - 32
     - write data
   * - ``host_ack``
     - out
     - 1
     - strobe, answer
   * - ``host_err``
     - out
     - 1
     - refused, with ``host_ack``
   * - ``host_rdata``
     - out
     - 32
     - read data, with ``host_ack``

The request fields are sampled with the strobe.

.. list-table::
   :header-rows: 1

   * - Access
     - Answer after ``host_req``
   * - map header, status or refused write
     - 2 clocks
   * - map entry read or write
     - 3 clocks
   * - record staged word write, record read of words 1 to 6
     - 2 clocks
   * - ``REC_THETA`` read
     - about 5 clocks, longer while a write to the record is queued
   * - ``REC_FLAGS`` write
     - 2 clocks, or when the previous host commit has been written
   * - offset outside the region's map, or during the post-reset clear
     - 1 clock, with ``host_err``

A host commit that waits for the loop's lock, itself or behind an older
ranging slot, holds the next record write for at most the loop update's
read-to-write time and a few clocks. If that is longer than about 60
clocks, ``sync_lane`` cannot answer within the bus's 64 clocks for a second
commit that follows at once. The counters leave the units as 32-bit outputs
with clear strobes (``late_map_count``, ``map_busy_count``, ``hazard_count``).
An event in the clock of a clear is counted in the new value.

Resources and timing
--------------------

Out of context on LFE5U-85F-8 at 68 MHz. Synthesis uses ``synth_ecp5
-nowidelut`` as the full-design flow does, and nextpnr runs with the static
placer (``make ooc-map``). COMB is the hierarchical synthesis count, LUT4 plus
two per CCU2C, without LUT RAM. The nextpnr column is its ``TRELLIS_COMB``
count, which also holds the LUT RAM and the feed-through cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - COMB
     - nextpnr COMB
     - FF
     - LUT RAM (16 x 4)
     - EBR
     - MULT18
     - fmax (MHz)
   * - rotator
     - 740
     - 904
     - 938
     - 17
     - 1
     - 4
     - 119.1
   * - burst_map
     - 753
     - 863
     - 372
     - 14
     - 2
     - 0
     - 122.7
   * - range_state
     - 1,135
     - 1,169
     - 1,094
     - 0
     - 3
     - 0
     - 98.7

The previous version of the three units used 1,001, 763 and 1,119 COMB
(1,198, 870 and 1,153 in nextpnr), 27 LUT RAM in the rotator and reached
109.8, 87.0 and 84.8 MHz. The savings come from these changes:

- The rotator computes I and Q with one adder, rounding and saturation, by
  reading the negated sine as a third table value. Its bin queue has one read
  pointer instead of two, its phase multipliers select from two operands each,
  and ``r_stage`` and ``r_dalpha`` no longer pass through a second copy of the
  group fields.
- The ranging state merges the record write data as an AND-OR of six one-hot
  word selects, checks reads against writes with comparisons that the two
  waiting reads share, and zeroes the angle of an undetected result when it is
  queued. The shorter decision path also gives the higher fmax.
- The burst map scan picked a fresh word's first entry straight from the
  memory output. That path now goes through ``word`` (see Scan).

The range_state row is from the drift change (working tree on top of
7ef3e73, ``make ooc-map`` for the ranging state only). Before it the unit
read 979 COMB, 1,016 in nextpnr, 1,034 flip-flops and 113.5 MHz. The drift
costs 156 COMB and 60 flip-flops: the walk adds and their shift select, the
drift bits of the write merge and of the snapshot read, the staged drift and
the slot's read. The worst path at 98.7 MHz runs from the engine's selects
through the write merge into the memory's data input.

The rotator row is from the drift extrapolation (working tree on top of
23b4f2d). At a45fbd1, before it, ``flow/unit_sizes.py`` counted 886 LUTs and
899 flip-flops for the rotator (``runs/unit_sizes_a45fbd1.json``), so the
extrapolation and the stage cap cost 18 LUTs and 39 flip-flops against an
allowance of 88 and 89. The phase formed again at bin 1,024 replaces a
21-bit subtractor and a three-way choice on 32 bits, and ``rho_prev``
started one bin early replaces the choice between the group's and the
stepped phase. A first version with these counted 1,000 LUTs nonetheless,
because synthesis built its sums of three and four terms as carry-save
trees. Chains of two-input adders brought it to 906.

The burst map row is from the pipelined scan (working tree on top of
867b8cd, ``make ooc-map`` for the burst map only). The row before it read
719 COMB, 823 in nextpnr, 273 flip-flops and 92.5 MHz, with the worst path
from the auxiliary memory's output back to its own address. The same
synthesis of the unpipelined file gives 717 COMB today, so the pipeline costs
36 COMB and 99 flip-flops.

Together the burst map and the ranging state use 1,888 COMB against an
estimate of 600, and 5 EBR against 4. The drift change may grow the pair by a
tenth of its size at a45fbd1 (``make unit-sizes``, packed cells). The pair
has 2,032 LUTs and 1,466 flip-flops against limits of 2,066 and 1,546 (1,879
and 1,406 before), with no new EBR or multiplier. The EBR follow from the layouts above:
two for the map (the rotator needs its own read port) and three for the
records. The largest remaining parts are the record write merge (six sources
on 85 of the 88 bits), the snapshot read multiplexer and the ranging result
queue in the ranging state, and the entry merge, the page state decoders and
the two 32-bit counters in the burst map. The rotator is below its estimate of
1,100.

Verification
------------

``make test-map`` runs three testbenches and the model's tests. Each testbench
reads vectors that ``tb/map/gen_*.py`` writes from the model into
``build/map/<unit>/vectors``.

- ``tb_rotator`` runs ten symbols, with grants across DC and across bin 1,024,
  a full-band owner, unranged owners, an invalid page, a ranging frame, extreme
  bins that saturate and irregular bin spacing. Its record responder answers
  in one or two clocks at random. Records carry random drifts, and at the
  first data symbol that reads one of 24 modems its ``elapsed`` sits at a
  corner: either side of each stage cap, 0, +-1, +-511, 2,176, -2,560,
  +-40,000,000, -2^31, -2^31 + 1 and 2^31 - 1, each with a drift at a field
  end, +-1 or about +-50 ppm and a stage of 0 to 3. The generator stops if fewer than
  eight of these reads cap the stage. The testbench also compares
  ``alpha_x`` in the rotator's register with the model at the first bin of
  every owned minislot, because an error in its last bit rarely moves a
  sine index.
- ``tb_burst_map`` covers refusals, scans with host traffic (entry reads
  through both passes) and random rotator reads, the worst-case scan time
  (600 clocks), frame starts with good and bad frame numbers, release,
  reopening and readback.
- ``tb_range_state`` covers host commits and snapshots, ``REC_DRIFT`` with
  junk above bit 17 and drift at both ends of its range, loop commits with a
  host write to the locked record, reads that race a loop write, snapshots
  split by rotator reads while a loop write to the same record lands at ten
  offsets, hazards,
  ranging results (found, candidate without detection, missed, stale) with
  ``rr_candidate`` in bit 30 of word 1 and a nonzero angle on the results
  without a detection, a reset in mid-commit and the post-reset clear.
- For the drift it runs a ranging result on a ranged and on an unranged
  record at each prefix code, and a result that meets another write to its
  record at set clock offsets: a loop commit (``lu_rd`` at 0, the result from
  3 clocks before to 11 after, before, during and after the loop's write), a
  host commit (from 2 clocks before the ``REC_FLAGS`` request to 5 after), and
  both behind one loop commit. It also runs a host commit against ``lu_rd``
  of the same record from one clock before to three after, and rotator reads
  at eight offsets around a ranging write. The expected records follow the
  arrival order, with ties taken as ranging, loop, host, and a wrong order or
  a deadlock fails. Ten faults planted in scratch copies of the ranging
  state, among them a lock that holds every slot of its record whenever it
  arrived, a drift kept for an unranged record,
  a walk shifted one place, a sign lost in the back-off add and a ranging
  read that does not wait for an older host commit, each failed the run.

The map and ranging testbenches also fail on any clock that reads and writes
one memory word, because the wrapper's simulation model does not check it.

Faults planted in scratch copies of the rotator with drift were each caught
by ``tb_rotator``: the rounding carry of ``drift * elapsed`` left out (only
by the ``alpha_x`` comparison), the high half of ``elapsed`` taken unsigned,
the zeroing at ``elapsed = -2^31`` left out, the cap tests for negative
``elapsed`` without their low-bit terms (wrong at ``-2^17`` and near
``-2^20``), ``min(stage, 1)`` left out and ``k`` not reloaded at bin 1,024.
