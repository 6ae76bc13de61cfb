Planted faults
==============

``flow/mutate.py`` draws lines from the RTL and the constraints and plants
one fault from a fixed operator list in a copy of the tree, then runs the
check that covers that file and expects it to fail. The table is
``tests/mutations.tsv``. CI runs every live row with ``make mutate``.

The first table (six rows) was committed before any run. The area work then
rewrote three of its lines (rows 2, 4 and 6, marked ``line gone``), and three
rows were drawn to replace them. The first run of the live rows, at commit
``f2f8d30``:

.. code-block:: text

   mutation 1 constraints/gowanda.lpf:295 drop_site -> caught (check-constraints)
   mutation 3 rtl/core/cordic_vec.v:92 one_to_zero -> caught (test-fft)
   mutation 5 rtl/core/window_buf.v:106 zero_to_one -> missed (test-front)

Row 5 is equivalent. It sets ``cur_ok`` instead of clearing it when a lane is
enabled on a sample that does not start a symbol. At the next symbol start,
``prev_ok`` becomes 1 with the stale symbol's read time,
``T_stale + 3072``. The following symbol start, at most 2,560 samples later,
replaces both with the correct values, and the stale read time is at least
3,072 samples after the new origin, so no read can start from it (only a
stale start within 3,072 of 2^32 would, which takes 84 s of one stream). The
row stays listed as ``equivalent`` and row 10 was drawn in its place.

The remaining live rows, in the same run and, for row 10, alone:

.. code-block:: text

   mutation 7 rtl/shell/sdram_ctrl.v:323 and_to_or -> test-sdram failed
              (tb_sdram_ctrl 1 passed, 4 failed on every seed)
   mutation 8 rtl/core/fft_bf.v:132 one_to_zero -> caught (test-fft, 16 passed, 4 failed)
   mutation 9 rtl/core/fft_twiddle.v:27 zero_to_one -> caught (test-fft, 16 passed, 4 failed)
   mutation 10 rtl/core/loop_norm.v:35 asr_to_lsr -> caught (test-pilot)

Row 7's check then ran the capture testbench, which the fault hangs until
each seed's own 20-minute time-out, and we stopped it after 20 minutes. The
runner now gives every row 20 minutes and counts a check still running then
as caught, since it has not passed. ``make ci`` at commit ``2b89218`` then
ran the final table in 30 minutes with every live row caught:

.. code-block:: text

   mutation 1 constraints/gowanda.lpf:295 drop_site -> caught (check-constraints)
   mutation 3 rtl/core/cordic_vec.v:92 one_to_zero -> caught (test-fft)
   mutation 7 rtl/shell/sdram_ctrl.v:323 and_to_or -> caught (time-out) (test-sdram)
   mutation 8 rtl/core/fft_bf.v:132 one_to_zero -> caught (test-fft)
   mutation 9 rtl/core/fft_twiddle.v:27 zero_to_one -> caught (test-fft)
   mutation 10 rtl/core/loop_norm.v:35 asr_to_lsr -> caught (test-pilot)
   6 passed, 0 failed


Watchdogs and the CI time
-------------------------

At ``2b89218`` row 7 held ``make ci`` for the whole 20-minute row limit,
because its fault hangs the capture testbench and the runner then counted the
time-out as a catch. Every testbench now has a watchdog in simulated time,
with a bound taken from its own stimulus, which prints a FAIL line and exits
with an error. We changed the runner in three ways:

- A row still running at its 20-minute limit is undecided and fails ``make
  mutate``. Only a failed check counts as caught.
- Rows in the SDRAM controller and the capture and replay files run
  ``test-capture``, the part of ``test-sdram`` that builds those files. The
  clock-crossing testbenches of ``test-sdram`` build none of them.
- A row's line is found by its number or, when edits above it have moved it,
  by its text, taking the nearest match. A row whose text is gone is reported
  as ``line gone`` and fails the run until the table marks it and a new row is
  drawn. ``flow/mutate.py status`` lists where each row stands. In a scratch
  clone with two lines added at the top of the constraints and row 9's line
  edited, ``flow/mutate.py run --ids 1,9`` found row 1 at line 297 and caught
  it, and reported row 9 as ``line gone`` (1 passed, 1 failed).

``make ci`` now starts synthesis first and runs the planted faults beside it,
since each row builds its own checks in a copy of the tree. It then ran from
a clean clone of ``9982fc7`` with these changes on top (``time .ci/run``).
Every row was caught, and row 7's six runs all ended at their watchdogs:

.. code-block:: text

   mutation 1 constraints/gowanda.lpf:295 drop_site -> caught (check-constraints)
   mutation 3 rtl/core/cordic_vec.v:92 one_to_zero -> caught (test-fft)
   mutation 7 rtl/shell/sdram_ctrl.v:323 and_to_or -> caught (test-capture)
   mutation 8 rtl/core/fft_bf.v:132 one_to_zero -> caught (test-fft)
   mutation 9 rtl/core/fft_twiddle.v:27 zero_to_one -> caught (test-fft)
   mutation 10 rtl/core/loop_norm.v:35 asr_to_lsr -> caught (test-pilot)
   6 passed, 0 failed

   tb_sdram_ctrl seed 1: 0 passed, 1 failed
   FAIL watchdog: no end after 3999740094
   tb_capture_replay seed 1: 0 passed, 1 failed
   FAIL watchdog: no end after 24000000000

.. list-table::
   :header-rows: 1

   * - Run
     - ``make ci``
     - Planted faults
     - Longest step
   * - ``2b89218``, faults after synthesis and pack
     - 30 min
     - 20 min, row 7 held to the row limit
     - the planted faults
   * - ``e08a579`` and changes, faults after synthesis and pack, load
       average 14 to 48
     - 33 min 54 s
     - 3 min 27 s, row 7 3 min 23 s
     - synthesis, 23 min on the loaded machine
   * - ``9982fc7`` and changes, faults beside synthesis, load average 6 to 16
     - 10 min 45 s
     - 3 min 20 s, row 7 3 min 20 s
     - synthesis, 10 min 25 s

The machine was shared with other place-and-route runs and builds in both of
the later runs, so the figures vary with the load. The planted faults now lie
off the critical path, which is synthesis.

Rows 11 to 13
-------------

The SDRAM controller's command pipeline rewrote row 7's line, and the release
run at ``905ec21`` reported it as ``line gone``. Three rows were drawn after
it, each with the next seed of ``flow/mutate.py draw``:

- Row 11 (``host_usb_io.v``, a generate loop counting down) does not build:
  Verilator stops with "Unrolling generate loop took too long". It is marked
  ``does not build``.
- Row 12 (``lvds_clock_monitor.v``, ``eclk_stop`` set in the state machine's
  ``default`` branch) was missed by ``test-lvds``. The branch cannot be
  reached: the state register is only ever loaded with the six defined
  states and resets to ``M_WAIT``, so codes 6 and 7 never occur. It is marked
  ``equivalent``.
- Row 13 (``sync_lane.v``, ``OUT_POS`` latched on every bin but the first)
  was missed by ``test-coretb``. The register then changes one clock late in
  each symbol, and no register read fell in that clock. The core testbench
  now checks ``OUT_POS`` in the clock after every first bin at the rotator
  output, which the specification's "the same at the rotator output" means.

Rows 14 to 17, shell faults
---------------------------

Every live row up to 13 sat in the core or the constraints, so we drew the
next rows from the shell alone with ``flow/mutate.py draw --within``, one
call per block and a seed of its own, and committed the table (``ff3c9e0``)
before running them. Each row ran alone on a clean checkout with ``flow/mutate.py run
--ids``:

.. code-block:: text

   mutation 14 rtl/shell/capture_link.v:226 one_to_zero -> caught (test-capture)
   mutation 15 rtl/shell/host_tx.v:75 eq_to_ne -> caught (test-host)
   mutation 16 rtl/shell/lvds_rx.v:123 plus_to_minus -> missed (test-lvds)
   mutation 17 rtl/shell/lvds_align.v:444 eq_to_ne -> caught (test-lvds)

Row 16 makes the clock-alive counter count down. Bit 3 of a 4-bit counter
then still toggles every 8 word clocks, and only its phase moves by 7 word
clocks. The monitor in the core domain looks only for edges within its gap
limit and for a steady toggle over 100 us, so no decision changes. Loss
detection and recovery move by at most those 7 word clocks (68 ns), far
inside the bounds that the specification gives them. The row is marked ``equivalent``, and row 17
was drawn from the LVDS receiver in its place.

Row 18, a flow setting
----------------------

Row 1 is the only live row in the constraints, and no row sat in the flow's
own scripts. ``flow/mutate.py`` now has a fixed operator list for the flow's
check scripts (comparisons and signs), and ``make test-flow`` runs their
tests. Row 18 was drawn from ``flow/`` with a seed of its own and committed
(``a98be30``) before its run on a clean checkout:

.. code-block:: text

   mutation 18 flow/check_timing.py:114 lt_to_le -> caught (test-flow)

Row 19, the drift RTL
---------------------

Row 19 was drawn from the lines of the rotator, the loop update and the
ranging state that the drift change wrote (``flow/mutate.py draw --within``
with ``--matching`` on the drift's signal names), committed (``1aa832f``)
and then run on a clean checkout:

.. code-block:: text

   mutation 19 rtl/core/loop_update.v:492 eq_to_ne -> caught (test-pilot)
