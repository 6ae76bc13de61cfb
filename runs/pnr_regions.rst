Lane bands and router2 convergence
==================================

Since run 11 of ``runs/pnr_closure.rst`` about half of the seeds did not
converge in router2. Runs 23 and 24 (``b5c459c`` and ``b5675e7``) routed
seeds 1 and 2 and stopped seeds 3 and 4 at the 110-minute limit. This record
finds the cause in the reports and gives each lane a band of columns and
capture and replay regions beside their SDRAM pins (``doc/floorplan.rst``).
Runs A to E placed the netlist of ``a45fbd1``, which has the RTL and flow of
``b5675e7`` and synthesizes to a netlist identical to that of run 24, with
``make pnr-seeds`` (nextpnr-ecp5 0.11.1, static placer, router2, one core per
seed, four seeds side by side). Only ``flow/floorplan.py`` differs between
them, and run E used the committed version.

Cause
-----

Seeds 3 and 4 of run 24 were placed again with the same netlist and
floorplan. The placements repeated exactly (wirelength 499,090 and 544,496),
and seed 4, routed with ``--router2-heatmap``, had the overused wire count
of run 24 at every iteration up to 37. The overuse sits in one place:

.. code-block:: text

   seed 4, iteration 25: 1,766 overused wires
     columns 32 to 79, rows 8 to 47 (16% of the die)         85% of the overuse
     nets of lanes 0 and 2                                    69%
       ranging state and loop update (u_state, u_loop, lu_record)   34%
     register bank, bridge, clock monitor, trace, results FIFO     13%
     overused wire types: H02 434, V02 337, V06 263, H06 204, H01 121
   seed 4, iteration 37: 5,154 overused wires, 86% in the same area

The area is not full: its 18,272 LUTs and flip-flops take 66% of the sites,
against 65% for the whole die, so the shortage is in wiring. It holds 96% of lane
0's ranging state and 70% of its loop update, 68% of lane 2's ranging state,
41% of its loop update and 37% of its correlator, and 57% of the register
bank, beside the bridge and the clock monitor. Each ranging state reads its
record memory through a 173-bit record bus and writes it through an 88-bit
multiplexer, so the record memories and commit engines of two lanes on block
RAM row 22, next to the host blocks, need more routing than that stretch of
the row has.

The four seeds of run 24 differ in the same way. We estimated the routing
demand of each placement from the bounding box of every net (half-perimeter
over area, weighted up for nets with many pins, summed per tile) and took
the hottest window of 8 by 8 tiles, in arbitrary units:

.. list-table::
   :header-rows: 1

   * - Seed
     - Wirelength
     - Router2
     - Hottest window
     - What lies there
   * - 1
     - 463,543
     - converged, iteration 90
     - 112
     - lane 2 pilot estimator and rotator
   * - 2
     - 495,918
     - converged, iteration 90
     - 123
     - lane 1 pilot estimator
   * - 3
     - 499,090
     - 6,393 overused at iteration 39, stopped
     - 186
     - lane 0 ranging state, burst map and loop update, on row 22
   * - 4
     - 544,496
     - 15,487 overused at iteration 46, stopped
     - 157
     - lane 2 correlator and ranging state, lane 3 correlator, on row 22

Nothing in the floorplan kept the lanes apart. On every seed the middle 80%
of a lane's block RAM spread over 40 to 108 columns, 90% of a lane's logic
took 45 to 64 windows of 8 by 8 tiles, and only 81% to 86% of the lane logic
in a window belonged to the window's main lane. The register bank, results
FIFO and clock monitor sat in rows 44 to 57 (median) on the converging
seeds, away from row 22, and in rows 27 to 39 on seeds 3 and 4, beside the
record memories there. Wirelength follows the same pattern, which is why it
predicted the outcome in earlier runs, but the congestion is local.

Fix
---

Each lane now has a band of 43 columns over the full height (45 for lane 3),
so it reaches its share of all four block RAM rows and all three multiplier
rows, and no two lanes can stack their memories on one stretch of a row.
Neighbouring bands overlap by 15 to 17 columns. The multipliers are
constrained with their lane. Five runs led to the floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Outcome
   * - A
     - lane bands in columns 0 to 42, 28 to 70, 56 to 98 and 82 to 126
     - all four seeds converged; sdram_clk 109.6 to 114.5 MHz on every seed
   * - B
     - lane bands in columns 0 to 38, 24 to 62, 50 to 88 and 76 to 114
     - placer did not spread the lanes; stopped after 47 minutes
   * - C
     - bands of A, capture and replay in columns 100 to 126
     - all four converged; seeds 3 and 4 meet every clock
   * - D
     - C, with each SDRAM controller beside its own pins
     - all four converged; seed 3 meets every clock
   * - E
     - D, with capture and replay in rows 26 to 78
     - all four converged and meet every clock

In run A the last band took the right edge, and capture and replay were
pushed to the bottom rows and as far left as column 60 (seed 1: median row
90 for the top level, 83 for the writer). Every seed missed sdram_clk
on capture paths, the worst to SDRAM A, whose data pins are in rows 11 to
32:

.. code-block:: text

   run A seed 1, sdram_clk                  slack  ends levels  largest route
   u_capture.read_low -> u_sdram_a.dq_q     -1.309     9      3  6.668 (103,91) -> (123,20)
   u_capture.read_low -> read_low           -0.880    12      3  2.893 (122,74) -> (97,91)

Run B kept the bands left of column 115 to leave the edge to capture and
replay. The static placer then did not spread the lanes: its potential
stayed at 5,300 to 8,900, against about 2,400 in run A, and the wirelength
after legalisation was 581,054 to 698,389 (474,327 to 533,469 in run A).
Router2 had 19,928 to 26,414 overused wires at iterations 6 to 8 on seeds 1,
3 and 4, and 7,682, growing, at iteration 56 on seed 2, and the run was
stopped to free the cores for run C. The die is 70% full in LUTs, so the
bands must cover every column.

Run C kept the bands of run A and held capture and replay (but the near side
of the crossing, which stays free) in columns 100 to 126. All four seeds
converged in 98 to 123 iterations, and seeds 3 and 4 meet every clock. The
block followed the crossing into the bottom rows, which the lanes leave
free, with SDRAM A's controller in rows 68 to 86, and seeds 1 and 2 missed
sdram_clk by 0.40 and 0.64 ns. Run D added a region for each SDRAM controller
beside its pins, and SDRAM A's moved up to median row 50 or 51, but the
writer's median stayed at row 87 or 88, and seeds 1, 2 and 4 missed
sdram_clk by 0.17 to 0.47 ns:

.. code-block:: text

   run C seed 1, sdram_clk                     slack  ends levels  largest route
   u_sdram_a.next_single -> u_writer.busy      -0.404    10     14  4.334 (120,78) -> (101,90)
   run C seed 2
   u_capture.access_data -> replay_first       -0.639    39      5  2.818 (102,87) -> (102,87)
   run D seed 4
   u_sdram_a.next_write -> u_writer.take       -0.467     1      4  3.123 (121,50) -> (111,90)

Run E limits the capture region to rows 26 to 78. The writer sits at its
lower edge (median row 73 to 75), SDRAM A's controller in rows 38 to 54 and
SDRAM B's in rows 55 to 92, and 94% to 96% of the lane logic in a window
belongs to its main lane. Run 26 of ``runs/pnr_closure.rst`` then placed the
drift netlist with the same bands, and its seed 1 is the placement picture.

Results
-------

.. code-block:: text

   make pnr-seeds, run E (flow/check_seeds.py)
   build/pnr/seed1: timing met, crossings in bound, I/O registers in place, falling-edge transfers in bound, passed
   build/pnr/seed2: timing met, crossings in bound, I/O registers in place, falling-edge transfers in bound, passed
   build/pnr/seed3: timing met, crossings in bound, I/O registers in place, falling-edge transfers in bound, passed
   build/pnr/seed4: timing met, crossings in bound, I/O registers in place, falling-edge transfers in bound, passed
   seeds passing: build/pnr/seed1, build/pnr/seed2, build/pnr/seed3, build/pnr/seed4
   2 passed, 0 failed

   make endpoints, run E, sdram_clk
   seed 1  endpoints 7208  failing 0  worst slack 1.381 ns
   seed 2  endpoints 7208  failing 0  worst slack 0.556 ns
   seed 3  endpoints 7208  failing 0  worst slack 0.089 ns
   seed 4  endpoints 7208  failing 0  worst slack 0.755 ns

   make bitstream, run E
   -rw-r--r-- 1 root root 1645373 Dec 21 22:40 build/pnr/seed1/gowanda_top.bit

.. list-table:: Before (runs 23 and 24) and after (run E), maximum frequency in MHz
   :header-rows: 1

   * - Seed
     - Run
     - Router2
     - Minutes
     - Wirelength
     - word_clk
     - sdram_clk
     - core_clk
     - usb_clk
   * - 1
     - 23, 24
     - converged, iteration 90
     - 23, 28
     - 463,543
     - 127.5
     - 133.9
     - 60.5
     - 80.3
   * - 1
     - E
     - converged, iteration 82
     - 28
     - 450,348
     - 141.5
     - 155.5
     - 54.8
     - 77.7
   * - 2
     - 23, 24
     - converged, iteration 90
     - 24, 30
     - 495,918
     - 135.7
     - 152.0
     - 61.0
     - 77.5
   * - 2
     - E
     - converged, iteration 106
     - 28
     - 428,564
     - 144.3
     - 137.8
     - 58.8
     - 69.1
   * - 3
     - 23, 24
     - 7,039 and 6,393 overused at iterations 40 and 39
     - 110, stopped
     - 499,090
     - not routed
     - not routed
     - not routed
     - not routed
   * - 3
     - E
     - converged, iteration 103
     - 28
     - 429,406
     - 126.2
     - 129.5
     - 58.4
     - 76.6
   * - 4
     - 23, 24
     - 17,255 and 15,487 overused at iterations 47 and 46
     - 110, stopped
     - 544,496
     - not routed
     - not routed
     - not routed
     - not routed
   * - 4
     - E
     - converged, iteration 96
     - 22
     - 450,556
     - 133.3
     - 141.7
     - 61.3
     - 83.5

The targets are 102.4, 128, 51.2 and 60 MHz. Minutes run from the start of
the four seeds to the routed result. Seeds 1 and 2 of runs 23 and 24 had
their crossings and I/O registers in bound and in place, and run 24 their
falling-edge transfers too; seeds 3 and 4 had no result to check. On every
seed of run E the crossing check found no failure, all 139 ports have their
registers in their I/O cells, and the longest falling-edge transfer is
1.575, 1.979, 1.601 and 1.828 ns against 7.136 ns. No nextpnr log of run E
reports a hold violation.

.. list-table:: Runs A, C and D, maximum frequency in MHz (all routed)
   :header-rows: 1

   * - Run and seed
     - Iterations
     - Wirelength
     - word_clk
     - sdram_clk
     - core_clk
     - usb_clk
   * - A 1
     - 100
     - 441,899
     - 128.2
     - 109.6
     - 64.3
     - 82.2
   * - A 2
     - 117
     - 423,365
     - 133.7
     - 113.2
     - 63.2
     - 74.8
   * - A 3
     - 69
     - 463,174
     - 124.4
     - 114.5
     - 53.5
     - 71.6
   * - A 4
     - 77
     - 477,822
     - 123.9
     - 112.2
     - 60.6
     - 71.0
   * - C 1
     - 108
     - 448,271
     - 131.2
     - 121.7
     - 58.4
     - 81.2
   * - C 2
     - 112
     - 437,466
     - 138.1
     - 118.3
     - 53.7
     - 72.5
   * - C 3
     - 98
     - 450,715
     - 128.9
     - 138.4
     - 59.5
     - 74.2
   * - C 4
     - 123
     - 464,696
     - 144.3
     - 130.9
     - 61.9
     - 77.7
   * - D 1
     - 106
     - 459,388
     - 135.9
     - 125.2
     - 61.0
     - 72.1
   * - D 2
     - 109
     - 435,180
     - 138.5
     - 123.1
     - 63.3
     - 76.0
   * - D 3
     - 84
     - 456,767
     - 132.6
     - 132.4
     - 60.2
     - 72.8
   * - D 4
     - 126
     - 474,975
     - 129.1
     - 120.8
     - 52.8
     - 68.4

In runs A, C and D the crossings, I/O registers and falling-edge transfers
were in bound and in place on every seed, and every failing seed failed on
sdram_clk alone.

Open points
-----------

- Seed 3 of run E meets sdram_clk by 0.089 ns. Core_clk has 1.292 ns of
  slack on seed 1 (54.8 MHz), on lane 1's record memory write: from the
  ranging state's ``take_modem`` through the loop update to ``mem_wr_data``
  at block RAM row 46, with routes of 2.9 and 4.7 ns around the memory. The
  lanes will grow in the rotator, loop update and ranging state. Each band
  still has more than half of its sites free, but this path and the capture
  writer's position set the margin, not free sites.
- Every run here is one netlist. Runs C and D show that sdram_clk moves by
  10 to 20 MHz from seed to seed with the same regions, so one run with four
  passing seeds does not show that the next netlist will have three.
- ``make endpoints`` failed on run C because ``flow/endpoint_report.py``
  counts a tie as a wrong critical path: on seed 4 its path to
  ``g_dq[31]`` had the same 7.638 ns as nextpnr's to ``g_dq[30]``. The
  target stopped before ``flow/check_seeds.py``, which was run by hand.
- The heatmap run covered seed 4 of run 24 only. Seed 3's overuse location
  was not measured; its demand estimate and placement point to the same
  cause.
- Run B was stopped at 47 minutes, not at the limit, so its seeds have no
  final figures.
