Next-symbol deadline in the core
================================

The specification gives the loop from a modem's last pilot to its record
write 256 core clocks, half of the 512-clock gap before the next symbol at
the shortest prefix. We measured it in the core testbench for every commit of
every case, from the closing pilot at the pilot estimator input
(``r_valid`` with ``r_last``, ``r_eligible`` and ``r_bin[3:0] = 8``) to
``lu_wr_ack``, when both words of the record are in the ranging state. The
testbench fails any commit above 256 clocks, so the limit is checked on every
CI run.

Command::

    make test-coretb

The figures below come from the FPGA-wrapper runs of two cases:

- ``wide_grant``, one modem on all 128 minislots of each port at prefix 128
  (ports 0 and 3), 256 (port 1) and 512 (port 2);
- ``deadline_minislots``, 128 one-minislot modems back to back at prefix 128,
  256 and 512 (ports 0 to 2), so that a modem closes every 64 clocks, and on
  port 3 a full-band modem and the one-minislot frames in turn at prefix 128.

Results
-------

Commit 42fed77, FPGA wrappers:

.. list-table::
   :header-rows: 1

   * - Case and port
     - Modems
     - Prefix
     - Commits
     - Latency (clocks)
     - Smallest margin to the next read (clocks)
   * - ``wide_grant`` 0 and 3
     - full band
     - 128
     - 96
     - 86 to 87
     - 442
   * - ``wide_grant`` 1
     - full band
     - 256
     - 40
     - 86 to 87
     - 954
   * - ``wide_grant`` 2
     - full band
     - 512
     - 40
     - 86
     - 1,979
   * - ``deadline_minislots`` 0
     - one minislot, back to back
     - 128
     - 3,072
     - 86
     - 8,571
   * - ``deadline_minislots`` 1
     - one minislot, back to back
     - 256
     - 3,072
     - 86
     - 9,083
   * - ``deadline_minislots`` 2
     - one minislot, back to back
     - 512
     - 3,072
     - 86
     - 10,107
   * - ``deadline_minislots`` 3
     - full band and one minislot in turn
     - 128
     - 2,064
     - 86 to 87
     - 442

Lines from the ``deadline_minislots`` log::

    deadline lane 0 prefix 128: 3072 commits, min 86 mean 86.0 max 86 clocks, smallest margin to the next read 8571 clocks
    deadline lane 0 prefix 128 histogram 80-87:3072
    deadline lane 3 prefix 128: 2064 commits, min 86 mean 86.0 max 87 clocks, smallest margin to the next read 442 clocks

The distribution is a single 8-clock bin in every case. One-minislot modems
closing every 64 clocks never queue, because the engine serves a request in
less than 64 clocks, so back-to-back commits take exactly as long as a
lone one. The margin is counted from the record write to the rotator's next
read of that modem. For a full-band modem it is the tight one, 442 clocks at
prefix 128, which matches the 540 clocks of the specification's table less
the loop latency and the rotator's read lead.

Over all nine cases of ``make test-coretb`` the 13,928 commits took 86 to 87
clocks, and ``HAZARD_COUNT`` stayed at zero.

Burst map scan pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The burst map scan was pipelined so that the auxiliary memory's read data
no longer reaches its own ports in one clock (``runs/lane_ooc.rst``). The
scan is not in the loop, and we measured again to confirm that. Working tree
on top of 867b8cd (only the burst map and the ranging state's loop
variables changed), FPGA wrappers, ``make test-coretb``:

.. list-table::
   :header-rows: 1

   * - Case and port
     - Commits
     - Latency (clocks)
     - Smallest margin to the next read (clocks)
   * - ``wide_grant`` 0 and 3
     - 96
     - 86 to 87
     - 443
   * - ``wide_grant`` 1
     - 40
     - 86 to 87
     - 955
   * - ``wide_grant`` 2
     - 40
     - 86
     - 1,980
   * - ``deadline_minislots`` 0
     - 3,072
     - 86
     - 8,572
   * - ``deadline_minislots`` 1
     - 3,072
     - 86
     - 9,084
   * - ``deadline_minislots`` 2
     - 3,072
     - 86
     - 10,108
   * - ``deadline_minislots`` 3
     - 2,064
     - 86 to 87
     - 443

::

    deadline lane 0 prefix 128: 3072 commits, min 86 mean 86.0 max 86 clocks, smallest margin to the next read 8572 clocks
    deadline lane 3 prefix 128: 2064 commits, min 86 mean 86.0 max 87 clocks, smallest margin to the next read 443 clocks
    deadline prefix 128: 6208 commits, 86 to 87 clocks
    deadline prefix 256: 4016 commits, 86 to 87 clocks
    deadline prefix 512: 3704 commits, 86 to 86 clocks
    6532989 passed, 0 failed

The latency is unchanged, 86 to 87 clocks over the same 13,928 commits,
against the budget of 256. Every margin is one clock larger than at 42fed77.
Commit 2327024 registered the rotator's record read, which moves the read
one clock later. We did not run 867b8cd on its own to confirm that this is
the cause. ``HAZARD_COUNT`` stayed at zero, and the ASIC-wrapper runs gave
the same output digests.

Drift change
~~~~~~~~~~~~

The drift change lengthens both ends of the loop. The rotator forms
``drift * elapsed`` and ``alpha_x`` before ``k * alpha_x`` and takes 17
clocks instead of 15, so every pilot reaches the estimator two clocks later
while the next symbol's record read stays where it was. The loop update
forms ``drift * elapsed`` in its record stage, one more clock before the
write, and a stage 2 request waits for the drift's rounding shift, 10 shifts
at the reset gains, when the read is short. We measured again with the whole
core of the change (working tree on top of 23b4f2d, the rotator, loop
update, ranging state and lane of the drift change), FPGA wrappers, ``make
test-coretb``. That run used a copy of the tree whose ``model/loop.py``
applied the first drift rule of the specification, 7ef3e73
(``d_drift = asr(d_alpha * RECIP(L_prev), 17)``, taken at every ``next``),
and the table below comes from it. The committed rule (``c7c8c81``) weights
the residual by ``D / 512`` and takes it only at ``D >= 64``, and its
``make test-coretb`` gave 88 to 90 clocks at every prefix (7,248, 4,600 and
3,960 commits at prefixes 128, 256 and 512), with ``HAZARD_COUNT`` at zero.

``deadline_minislots`` now gives every modem a drift of 50 ppm, positive
and negative in turn, and timing offsets that stay 24 samples inside the
prefix, so each commit after a modem's first also updates its drift
(``tb/core/deadline_case.py``).

.. list-table::
   :header-rows: 1

   * - Case and port
     - Commits
     - Latency at 867b8cd (clocks)
     - Latency with drift (clocks)
     - Smallest margin with drift (clocks)
   * - ``wide_grant`` 0 and 3
     - 96
     - 86 to 87
     - 88 to 90
     - 438
   * - ``wide_grant`` 1
     - 40
     - 86 to 87
     - 88 to 89
     - 951
   * - ``wide_grant`` 2
     - 40
     - 86
     - 87 to 89
     - 1,975
   * - ``deadline_minislots`` 0
     - 3,072
     - 86
     - 87
     - 8,569
   * - ``deadline_minislots`` 1
     - 3,072
     - 86
     - 87
     - 9,081
   * - ``deadline_minislots`` 2
     - 3,072
     - 86
     - 87
     - 10,105
   * - ``deadline_minislots`` 3
     - 2,064
     - 86 to 87
     - 87 to 89
     - 439

::

    deadline lane 0 prefix 128: 3072 commits, min 87 mean 87.0 max 87 clocks, smallest margin to the next read 8569 clocks
    deadline lane 3 prefix 128: 2064 commits, min 87 mean 87.0 max 89 clocks, smallest margin to the next read 439 clocks
    deadline lane 3 prefix 128: 48 commits, min 88 mean 89.0 max 90 clocks, smallest margin to the next read 438 clocks
    deadline prefix 128: 7248 commits, 87 to 90 clocks
    deadline prefix 256: 4600 commits, 87 to 89 clocks
    deadline prefix 512: 3960 commits, 87 to 89 clocks
    9651699 passed, 0 failed

The third line is ``wide_grant``. Over the 13 cases of ``make test-coretb``,
the three drift cases among them, the 15,808 commits took 87 to 90 clocks
against the budget of 256, and ``HAZARD_COUNT`` stayed at zero. The
one-minislot modems still commit every 64 clocks at a constant 87 clocks, so
the engine keeps up with the highest commit rate without a queue. The
smallest margin to the next read fell from 443 to 438 clocks, two of them
from the rotator and the rest from the loop. The ASIC-wrapper runs gave the
same output digests.

In ``deadline_minislots`` the one-minislot modems' drift runs to the field's
limits within a few symbols. One pair of pilots at ``D = 8`` measures the
slope with several samples of noise per symbol, and ``G_D = 4`` passes a
sixteenth of that to the drift. The loop's timing does not depend on the
values.

History
-------

The latency changed with the loop update while we measured it:

.. list-table::
   :header-rows: 1

   * - Loop update
     - Latency (clocks)
   * - two CORDIC instances of its own
     - 56 to 58
   * - shared CORDIC, normalization in ``loop_norm`` (commit a94e93c)
     - 82
   * - shared CORDIC, one rotating adder for the pilot sums (commit 42fed77)
     - 86 to 87
   * - drift extrapolation and second integrator (working tree on top of 23b4f2d)
     - 87 to 90

Each version leaves more than 160 clocks of the budget.

Not covered
-----------

- Host record writes and ranging results that compete with loop commits for
  the engine. The cases write records only before the enable, and a ranging
  result lands in the gap after a ranging frame, where no loop commit is
  pending. Neither delayed a commit in these runs.
- Modems with several groups closing back to back. The one-minislot case
  closes one modem per minislot, which is the highest commit rate the format
  allows, but each modem has one group.
- The ASIC-wrapper runs give the same outputs bit for bit, and their latency
  was not tabulated separately.
