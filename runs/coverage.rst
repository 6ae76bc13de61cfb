Line coverage of the RTL
========================

We measured line coverage of every file under ``rtl/`` with Verilator's
``--coverage-line`` on the core testbench (all nine cases of ``tests/cases``)
and the top-level testbench (runs ``main`` and ``r5``), merged with
``verilator_coverage`` and counted by ``flow/coverage_report.py``. The target
is 90% of the lines.

Command: ``make coverage`` at commit ``dd246f4`` (RTL unchanged since
``0d6a5c6``), about 12 minutes.

.. code-block:: text

   file                                       lines     hit percent
   rtl/core/sync_lane.v                          79      65   82.3%
   rtl/shell/host_cmd.v                         136     102   75.0%
   rtl/shell/lvds_clock_monitor.v               105      80   76.2%
   rtl/shell/trace_buffer.v                      65      57   87.7%
   total                                       3544    3340   94.2%

The target is met. The least covered files are the host command parser
(malformed frames and resynchronization are exercised only by the unit
testbench in ``tb/host``, which this run does not include), the clock-loss
monitor (its restart sequence runs in ``tb/lvds`` and in the top-level R1
runs, which were not part of this measurement) and the lane's register
decode (refused accesses during the post-reset clear).

Release run
-----------

``make release`` from a clean checkout of commit ``905ec21`` ran ``make
coverage`` again, on the ten core cases and the same two top-level runs, with
the word domain, the capture crossing, the host-link CRC and the interface
changes in place:

.. code-block:: text

   file                                       lines     hit percent
   rtl/core/sync_lane.v                          79      65   82.3%
   rtl/shell/capture_replay.v                    79      71   89.9%
   rtl/shell/host_cmd.v                         139     105   75.5%
   rtl/shell/lvds_clock_monitor.v               105      80   76.2%
   rtl/shell/trace_buffer.v                      65      57   87.7%
   total                                       3826    3630   94.9%

The target is met. The least covered files are the same, for the same
reasons.

Run 23, ``make release`` from a clean checkout of ``b5c459c``, ran it again
on the RTL of the timing closure (capture link, writer, replay reader and the
core reset's global line):

.. code-block:: text

   file                                       lines     hit percent
   rtl/core/ofdma_sync_core.v                    28      25   89.3%
   rtl/core/sync_lane.v                          79      65   82.3%
   rtl/shell/host_cmd.v                         139     105   75.5%
   rtl/shell/lvds_align.v                       236     211   89.4%
   rtl/shell/lvds_clock_monitor.v               105      80   76.2%
   rtl/shell/trace_buffer.v                      65      57   87.7%
   total                                       3882    3695   95.2%

The target is met. ``lvds_align.v`` and ``ofdma_sync_core.v`` are new in the
list, just under 90%.

Not measured: toggle and branch coverage, and the unit testbenches.
