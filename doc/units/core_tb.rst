Core testbench
==============

``tb/core/tb_core.sv`` runs ``ofdma_sync_core`` under Verilator on one case
folder written by the model (``python3 -m model.cases``) and compares every
output of all four lanes with the folder's files. It is a SystemVerilog
testbench for ``verilator --binary --timing``. Every input changes and every
output is sampled on the falling edge of the clock, so the testbench never
races the core's rising edge.

Stimulus
--------

The testbench reads the whole folder before reset: ``lane<l>.in``,
``regs.txt``, ``counts.txt``, ``lane<l>.bins``, ``lane<l>.commits`` and
``lane<l>.ranging``. A file that is missing, or a line that does not parse,
is a failed check. ``lane<l>.commits`` is read by line, and every line must
hold exactly the specification's twelve fields, ``drift`` last. A file with
another number of fields therefore fails instead of parsing with its fields
shifted.

``counts.txt`` gives each lane's ``count_start`` and ``frame_start``, in
hexadecimal. The testbench forces the nets of those names in the lane's
``sym_timing``, which are constant zeros in the core, so a case can cross the
``2^32`` wrap of the lane's counts and the ``2^16`` wrap of its frame number.
Every case but ``count_wrap`` has zeros there. The end checks compare frame
numbers modulo ``2^15``, the width in the result records, so the order of
symbols holds across the wrap.

Reset is asserted by an edge before the first clock and released after four
clocks. The testbench then waits 300 clocks, which covers the 256-clock clear
of the ``ranged`` flags, before the first register access.

Sample port
~~~~~~~~~~~

Each lane gets its own stream on its 24 bits of ``sample_data``, with
``sample_valid`` held high. A lane starts counting samples at its own enable,
and the four ``CTRL`` writes land a few clocks apart, so the testbench
follows each lane separately. It probes the lane's ``CTRL`` enable bit
(``u_lane.enable``). A sample counts as taken when the clock after its
boundary load (``sample_phase`` high) finds the lane enabled, which is the
condition under which ``sym_timing`` accepts it. The next sample is then put
on the port, well before the next load.

After its last sample a lane gets valid zero samples until the end of the
run. They push the last listed symbol out of the FFT (the FFT outputs a
symbol only after the next one has entered), and they count no underrun.
The values of the listed symbols do not change, because their windows lie
inside the case's input.

Register bus
~~~~~~~~~~~~

``regs.txt`` is applied in file order, one access at a time. The lines of
sample ``s`` start when the leading lane presents sample ``s - 1``. The port
cannot pause, so a batch of accesses (a map page is up to 129 writes) runs on
while the samples go on. The model keeps its writes and reads far enough from
the events they affect that this delay does not matter. Lines at sample 0
are applied before any lane is enabled, because the enables are the last of
them.

Every access must be acknowledged within 64 clocks without ``reg_err``, and
every ``R`` line must return its expected value.

Checks
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Compared
     - Against
   * - ``reg``
     - acknowledge, error flag and read data of every ``regs.txt`` line
     - ``regs.txt``
   * - ``bin``
     - every trace word of a lane in order: frame (16 bits), symbol, bin, I and Q
     - ``lane<l>.bins``
   * - ``commit``
     - every commit record (type 1) of a lane in order: frame (15 bits), symbol, modem, ``eps21``, ``alpha``, ``phi_step[23:8]`` and ``phi_slope[23:8]``
     - ``lane<l>.commits``
   * - ``record``
     - every loop commit written to the ranging state (``lu_wr``, ``lu_wr_record``): modem and all record fields, ``drift`` included, ``ranged`` set
     - ``lane<l>.commits``
   * - ``ranging``
     - every ranging record (type 2): frame, owner, symbol 7, detected, candidate, ``tau_hat``, ``LM``, ``eps21`` and ``phi_P``
     - ``lane<l>.ranging``
   * - ``deadline``
     - clocks from each closing pilot to its record write, at most 256
     - the specification's loop budget
   * - ``hazard``
     - ``HAZARD_COUNT`` of each lane stays zero during the run and reads zero at the end
     - zero
   * - ``end``
     - all but the last two listed symbols arrived, no result record of an unknown type, no unlisted record for a listed symbol
     - the lists

The core-wide checks count separately: the parse of every file, equal input
lengths, the end read of ``RESULT_DROP_COUNT`` (must be zero) and unknown
values on ``trace_valid``, ``result_valid``, the trace words and the result
records.

Records are compared in arrival order per lane, so a lost, extra or
reordered record fails, as does every record after it. A commit or ranging
record of a symbol that arrived must have arrived itself. Records and bins
that come after the end of the model's lists belong to the zero samples of
the padding and are counted, not compared. A record past the end of the
lists whose symbol the model did list is a failure.

The record check reads the lane's own ``lu_wr`` port, so it also compares
``theta_ref``, ``t_ref``, ``dalpha``, ``stage`` and ``drift``, which the
result record does not carry.

``lane<l>.ranging`` has no candidate flag, although the ranging record
carries one. A detection needs a candidate, so the flag must be set with a
detection. Without a detection it is not compared.

The run ends when every lane has produced all listed bins and records, or
49,152 clocks after the last input sample, followed by 2,000 more clocks.
The testbench then reads ``HAZARD_COUNT`` of every lane and
``RESULT_DROP_COUNT``, prints the counts of passed and failed checks per lane
and kind, and closes with ``N passed, N failed``. It stops with a non-zero
status on any failure. The first eight failures of each lane and kind are
printed in full, with the frame, symbol, bin or record index and the expected
and actual values.

Next-symbol deadline
--------------------

For every commit the testbench measures the clocks from the modem's closing
pilot at the pilot estimator input (``r_valid`` with ``r_last``,
``r_eligible`` and ``r_bin[3:0] = 8``) to ``lu_wr_ack``, when both words of
the record are in the ranging state. Closing pilots and acknowledges are
paired in order and must name the same modem. Each latency must be at most
256 clocks. The log gives the minimum, mean, maximum and an 8-clock histogram
per lane and prefix, and the smallest margin from a record write to the
rotator's next read of that record.

Wrappers and initial values
---------------------------

The testbench is built twice with the same sources except for the wrappers:

- FPGA: ``rtl/wrap/`` (``clk_gate`` passes the clock through);
- ASIC: ``sim/asic/clk_gate.v`` (latch and AND), ``sim/asic/sram_2p.v`` and
  ``sim/asic/rom_1p.v``. The SRAM model stops the run on a read and a write
  of one address in one clock.

Both keep the FPGA divider, because the testbench drives the sample port on
the FPGA phase. Each run folds every trace word and result record into a
64-bit digest, bins beyond the case included, and the two digests of a case
must be equal.

Verilator has two states, so ``$isunknown`` never fires under it. Both
builds therefore use ``--x-assign unique --x-initial unique`` and run with
random initial values, the FPGA build with seed 1 and the ASIC build with
seed 2. An output that depends on an unreset register or on an unwritten
memory word shows up as a mismatch against the model or as a digest
difference.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make test-coretb``
     - writes every case in ``tests/cases/`` to ``build/coretb/cases/``, builds both testbenches and runs every case on both
   * - ``make test-coretb-asic``
     - the same runs, for use on its own
   * - ``make lint-coretb``
     - ``verilator --lint-only -Wall`` on the testbench with the core
   * - ``make ooc-coretb``
     - out-of-context place and route of one lane, see ``runs/lane_ooc.rst``

``tb/core/summary.py`` adds up the closing lines of all runs and the digest
comparisons. A run without a closing line, or with a non-zero exit status,
counts as failed. One run is bounded to 600 s by ``timeout``.

On this machine a build takes about 55 s and a case 10 to 15 s. The whole
target, thirteen cases written by the model, both builds and 26 runs, took
3 min 42 s with ``make -j 4`` (working tree on top of 7ef3e73). The ASIC
runs are therefore part of ``test-coretb``.

``tests/cases/deadline_minislots.json`` is written by
``tb/core/deadline_case.py``. Ports 0 to 2 carry 128 one-minislot modems at
prefixes 128, 256 and 512, so that a commit closes every 64 clocks, and port
3 alternates a full-band modem with the one-minislot frames at prefix 128.
The full-band case at every prefix is ``wide_grant``.

Faults the testbench catches
----------------------------

We planted each fault below in a scratch copy of the committed tree or of a
case folder and ran ``core_smoke`` (``deadline_minislots`` for the hazard,
``drift_ranging`` for the drift rows) with the same testbench. Every one
failed the run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failed checks
   * - rotator rounding constant one low (``rnd(., 15)``)
     - 443 ``bin``
   * - hazard raised for any pending commit instead of the read modem's
     - ``hazard`` on all four lanes (``core_smoke`` has too few modems to show it)
   * - correlator clock gate enabled only while searching, RTL unchanged
     - ASIC run: 11,451 checks, ``ranging`` first. The FPGA run passes, which is the point of the ASIC run.
   * - ``underrun_count`` left out of the reset
     - ``reg``, the end read of ``UNDERRUN_COUNT`` under random initial values
   * - loop budget lowered to 40 clocks (``-GBUDGET=40``)
     - 520 ``deadline``
   * - one bin value, one ``eps21``, one ``t_ref``, one ``phi_P`` and one read value changed in the expected files
     - one ``bin``, ``commit`` and ``record``, ``record`` only (``t_ref`` is not in the result record), ``ranging``, ``reg``
   * - a missing expected file, an unparsable input line, a short input file
     - ``core``, and the run stops before the reset
   * - ``count_wrap`` on the core of commit ``867b8cd`` with only the count preset added, whose window buffer and correlator take a zero count as a new enable
     - 256,286 failed checks with zeroed memories (``+verilator+rand+reset+0``), from the first ``bin`` after each port's wrap. Lane 0 loses frame 0 symbol 6, only 6 to 15 symbols per lane arrive, and lanes 0 and 2 count no detection. The same core passes the case with every count preset at zero.
   * - ``counts.txt`` of ``count_wrap`` set to zeros, so the preset is not forced
     - 31,741 failed checks, ``bin``, ``commit`` and ``record`` on every lane from frame 0, symbol 0, because ``T_s`` no longer matches the model's. Without ``counts.txt`` the run stops with ``core``. This and the row above were run before the case had frame presets.
   * - ``count_wrap`` on the core of commit ``e08a579`` with only the frame preset added, whose pilot estimator takes frame 0, symbol 0 for the first symbol after enable
     - 11,259 failed checks (FPGA build, ``+verilator+rand+reset+2``), ``bin``, ``commit`` and ``record`` on lanes 0 to 2 from the commits of frame 0, symbol 0, whose ``phi_step`` is 0 where the model has a step. Lane 3, which has no frame preset, passes.
   * - one ``drift`` in ``lane0.commits`` of ``drift_ranging`` raised by one
     - one ``record`` (the commit record carries no drift)
   * - ``lane2.commits`` of ``drift_ranging`` cut to eleven fields per line
     - ``core``, and the run stops before the reset
   * - ranging write with the drift shifted by ``c`` instead of ``1 + c`` at prefix 512, on ``drift_ranging``
     - 10,272 failed checks on lane 2, the port at prefix 512, from the first ``bin`` of frame 3 (after the re-ranging of modem 15), then ``commit`` and ``record``
   * - the ``frame_start`` fields of ``count_wrap``'s ``counts.txt`` set to zero
     - 254,066 failed checks, ``bin`` on lanes 0 to 2 from their first symbol, which the model numbers 65,533 or 65,535. Lane 3, which has no frame preset, passes. A ``counts.txt`` with one field per line stops the run with ``core``.

Two weaknesses remain. A ``$readmemh`` table that cannot be found is only a
Verilator warning, so the run goes on with random table contents and fails
on nearly every bin rather than with a clear message. Unknown values cannot
be seen directly under Verilator, and the random initial values only show
the ones that change an output of these cases.

Known failures
--------------

None. The end read of ``LATE_MAP_COUNT`` used to fail where a frame starts
inside the input but too late for its window read (``r2_groups`` lane 1,
frame 6 at input sample 111,792). The model now counts such a frame as the
lane does, and ``r2_groups`` expects 1 there.
