Closing timing on the full device
=================================

The first full-size runs (``runs/pnr_first.rst``) met core_clk and usb_clk
but missed word_clk (87.2 of 102.4 MHz) and sdram_clk (112.5 of 128 MHz) on
seed 4. This record follows the runs that closed them. Every run used
nextpnr-ecp5 0.11.1 with the static placer and router2, one core each, and
seeds ran side by side. Runs 1 to 5 placed the netlist of commit ``867b8cd``
to find why the placement regions did not legalize. Runs 6 to 9 placed
snapshots of the working tree while the RTL changes below were in progress,
so their figures point the way but are not reproducible from a commit. The
release seeds (last section) ran from a clean checkout with ``make release``.

Changes between the first runs and the release
----------------------------------------------

- word_clk. The capture FIFOs moved from the SDRAM side to the LVDS
  receiver, and their read side crosses the die in four registered hops on
  sdram_clk into a 16-entry FIFO beside the capture writer, with credits
  returned the same way (``doc/units/capture_replay.rst``). The word domain
  has five local reset synchronizers and resets only its control state, and
  the eye search is pipelined (``doc/units/lvds_rx.rst``). Out of context the
  word domain went from 148.0, 125.7 and 118.9 MHz to 151.0, 161.2 and
  150.9 MHz on seeds 1 to 3 (target 136).
- sdram_clk. The SDRAM controller chooses its next command a clock ahead from
  registered per-bank flags. The controller alone went from 160.9, 163.5 and
  162.8 MHz to 213.3, 186.9 and 218.3 MHz on seeds 1 to 3, and its write
  efficiency on a full-depth sweep is 99.08% (``make rate-sdram``, 60.0% of
  the bus needed). The capture and replay register block takes each request
  into registers before decoding it, and registers its start checks (run 6).
  Capture and replay synchronize the SDRAM domain's reset beside their own
  logic (run 8).
- core_clk. The burst map registers its page memory's reads and writes. The
  lane alone went from 73.6, 77.1 and 74.2 MHz to 85.4, 80.0 and 83.8 MHz on
  seeds 1 to 3 (``runs/lane_ooc.rst``).
- Placement. ``flow/floorplan.py`` gives each placement cluster one region,
  and keeps only the word domain and the capture FIFOs in a region
  (``doc/floorplan.rst``).

Runs 1 to 5: why the regions did not legalize
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Regions and placer
     - Outcome
   * - 1
     - three regions by name prefix, static, seeds 4 and 5
     - still in strict legalisation of 68,448 cells after 10 minutes, stopped
   * - 2
     - carry chains joined, heap, seed 5
     - "Unable to find legal placement for cell 'u_regbank.u_cr_cdc.u_handshake.u_dside_reset...LUT4_Z_9'"
   * - 3
     - one region at a time, heap, seed 7
     - ``lvds`` alone legalized; ``sdram`` alone stopped on a free LUT of ``u_lvds.align``, ``host`` alone on one of ``u_monitor``
   * - 4
     - LUT and flip-flop pairs joined as well, static, seed 4
     - legalized; router2 still had 5,181 overused wires at iteration 32, stopped
   * - 5
     - as run 4, heap, seed 4, also with ``--placer-heap-cell-placement-timeout 400000``
     - "Unable to find legal placement for cell 'u_capture.u_writer.queue_a[1]_TRELLIS_FF_Q_9'"

Run 3 showed that the failing cells were not in any region: they were
packed with flip-flops named after a net of the constrained block. Joining
carry chains, LUT RAMs and LUT and flip-flop pairs (run 4) made the static
placer legalize, which it did on every seed of runs 6 to 22 except seed 3 of
run 21, which stayed in its second strict legalisation (run 21 below).

Runs 6 to 9: the working tree
-----------------------------

Run 6 placed the working tree of 21:01 on top of ``e08a579`` (word domain,
crossing and burst map changes) without regions, seed 3. It routed with
word_clk at 127.0 MHz, but the placement put the LVDS alignment logic in
column 45 and the capture FIFOs in column 90. sdram_clk reached 108.2 MHz,
limited by the capture and replay register block: from ``reg_ack`` through
the request decode and the start checks to the enable of
``replay_start_reg``, 12 LUT levels.

Run 7 placed the same netlist with the three regions of the new rules, seeds
1 and 2. It legalized, but the router did not converge (5,037 and 3,112
overused wires after 49 and 55 iterations) and we stopped it. The SDRAM and
host regions were then dropped.

Run 8 kept only the ``lvds`` region, seeds 1 and 2. Seed 1 routed with
word_clk at 135.5 MHz, core_clk 57.0 and usb_clk 72.4. sdram_clk reached
108.0 MHz on seed 1 and 80.4 MHz on seed 2, limited both times by the SDRAM
domain's reset: its synchronizer was placed in columns 12 to 15, beside the
capture FIFOs' read side, and its route to the capture writer in column 118
or 124 took 8.4 and 10.3 ns. Capture and replay now have a synchronizer of
their own, and synchronizers are kept from being merged, so each is placed by
the logic it releases.

Run 9 placed the working tree of 22:17 (with the SDRAM command pipeline, the
USB I/O registers and the registered request decode) with the same region,
seeds 3 and 4. Seed 4 routed with sdram_clk at 92.0 MHz: the near FIFO's
counters had joined the ``lvds`` region through the crossing's catch-all
rule, so the path from the capture writer's ``busy`` to ``near_held`` crossed
80 columns. The rules now name only the far side of the crossing. Seed 3 was
stopped.

.. list-table:: Routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Run 4 of the first record, seed 4
     - Run 6, seed 3
     - Run 8, seed 1
     - Run 8, seed 2
     - Run 9, seed 4
   * - word_clk
     - 102.4
     - 87.2
     - 127.0
     - 135.5
     - 136.8
     - 129.6
   * - sdram_clk
     - 128
     - 112.5
     - 108.2
     - 108.0
     - 80.4
     - 92.0
   * - core_clk
     - 51.2
     - 53.7
     - 57.5
     - 57.0
     - 55.4
     - 56.5
   * - usb_clk
     - 60
     - 90.9
     - 81.3
     - 72.4
     - 66.5
     - 78.6

Run 10: release run at 905ec21
------------------------------

``make release`` from a clean checkout of ``905ec21`` into an empty build
folder. CI passed every test but the planted-fault check (row 12, shown
equivalent afterwards, ``runs/planted_faults.rst``). The side-by-side stages
passed: ``xcheck-toptb`` 6 of 6, ``rate-sdram`` 99.08%, ``rates-toptb`` 52
of 52 (409.6 Mb/s per pair, 4,915.2 Mb/s captured, write efficiency 98.62%,
12.8 Msps on every lane, four core clocks apart), ``r6-toptb`` 878 of 878,
``fulldepth`` 5,592,404 samples per port in 954 s, ``coverage`` 94.9%, and
``smoke-toptb`` 319 of 319 on this commit's netlist.

The seeds missed sdram_clk. Seeds 2 and 4 routed with sdram_clk at 73.3 and
76.8 MHz. Both worst paths end at ``replay_whole``, the registered start
check of the replay window, which added the window's start and length and
compared the sum with the capture length in one clock (23 logic levels).
core_clk reached 50.1 and 52.0 MHz, limited by the correlator's peak
tracking: from ``rn_zero`` through the metric ``lm`` and its compare with
``lm_max`` to the enables of ``best_tau`` and the held sums (20 logic levels,
with routes of up to 4.3 ns across the lane).

.. list-table:: Run 10, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 2
     - Seed 4
   * - word_clk
     - 102.4
     - 124.8
     - 130.3
   * - sdram_clk
     - 128
     - 73.3
     - 76.8
   * - core_clk
     - 51.2
     - 50.1
     - 52.0
   * - usb_clk
     - 60
     - 78.5
     - 75.2

Seeds 1 and 3 were still routing after 61 minutes, with 3,433 and 1,152 wires
overused at router2 iterations 22 and 100, and we stopped them to free their
cores for the next run. On seeds 2 and 4 the crossing check found every
documented pair in bound (data, enable and reset pins, the largest 2.0 ns
from ``clk_ref`` to ``word_clk``), and the I/O register check found all 139
ports' registers in their I/O cells.

The window's end now gets a register of its own before the compare (commit
``aae94b1``).

Run 11: seeds at aae94b1
------------------------

The RTL of ``aae94b1`` (run 10 with the replay window check split over two
clocks) from a clean checkout, ``make synth`` and then ``make -j 3
pnr-seeds smoke-toptb``: the settings of ``flow/pnr.sh``, four seeds side by
side. The netlist smoke test ran on the same netlist. In the placement of
seed 1 the word domain sat beside bank 6 in columns 2 to 25, capture and
replay on the right edge, and the host blocks below the USB pins.

.. list-table:: Run 11, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - word_clk
     - 102.4
     - 133.7
     - 145.5
     - not routed
     - not routed
   * - sdram_clk
     - 128
     - 92.4
     - 95.6
     - not routed
     - not routed
   * - core_clk
     - 51.2
     - 57.3
     - 60.4
     - not routed
     - not routed
   * - usb_clk
     - 60
     - 71.6
     - 79.4
     - not routed
     - not routed

Seeds 3 and 4 did not finish routing in the time left: router2 still had
1,694 overused wires at iteration 154 on seed 3, growing again, and 3,621 at
iteration 20 on seed 4, and both were stopped. Their placement estimates were
54.3 and 80.3 MHz for sdram_clk and 55.2 and 58.6 MHz for core_clk, against
60.9 and 63.0, and 64.2 and 57.5 MHz, on seeds 1 and 2.

sdram_clk still misses, by 28% and 25%. The report excerpts of the two
limiting paths:

.. code-block:: text

   seed 1, sdram_clk, 1 logic level
     clk-to-q 0.40  u_capture.u_underrun_reset.d_TRELLIS_FF_Q   (18, 29)
     routing  6.06  -> u_capture.u_underrun_reset.d_LUT4_D      (112, 74)
     routing  3.90  -> u_capture.u_replay_fifo_a.rrst_meta      (70, 36)
   seed 2, sdram_clk, 15 logic levels
     clk-to-q 0.40  u_capture.u_reader.chunk ...                (123, 83)
     routing  1.68  -> u_capture.u_reader.can_issue ...         (112, 76)
     routing  1.87  -> u_capture.u_writer.cmd_valid CE          (115, 80)

On seed 1 a register of the SDRAM domain that nextpnr names after the
underrun synchronizer (a merged name) was placed in column 18 and reaches the
replay FIFO's reset flops in the middle of the die through a LUT beside the
right edge: 10 ns of routing on one net. The register is most likely the
capture and replay reset synchronizer, whose output also feeds the underrun
synchronizer, and the flops are reset by it asynchronously. On seed 2 the
path runs from the replay reader's ``chunk`` through its command decision
(``can_issue``, with the FIFO room compare) to a register that nextpnr names
after the capture writer's ``cmd_valid``, 15 levels. Both are in capture and replay's control, not in
the controllers or the crossing, whose paths no longer show.

On seeds 1 and 2 the crossing check found the nine documented pairs and the
asynchronous resets from ``clk_ref`` and the monitor in bound (largest data
connection 4.27 ns from ``sdram_clk`` to ``core_clk`` against 7.81 ns), and
all 139 ports have their registers in their I/O cells.

core_clk met on both seeds, by 12% and 18%. Its worst paths are the
correlator's peak tracking (seed 1, 21 levels) and the ranging state's
record memory address (seed 2, with a 6.9 ns route across the die).

Every endpoint of run 11
------------------------

nextpnr reports one path per clock, so each run above fixed one path.
``flow/endpoint_report.py`` times every endpoint of a routed seed from its
routed netlist, its SDF and the Trellis speed-8 cell delays, and matches
nextpnr's worst path and its arrival at every endpoint on both seeds of run 11
(``make endpoints`` writes it beside each seed). On sdram_clk 1,422 endpoints
failed on seed 1 and 912 on seed 2, and 1,229 and 749 of them were clear pins
reached from the one capture reset synchronizer across the die. The rest, in
groups:

.. code-block:: text

   seed 1                                                slack  ends levels
   capture_rst_n -> clear pins of every group            -3.008  1229   1
   u_link.hop_valid -> near FIFO (7.8 ns route)          -1.960    19   2-5
   u_sdram_a.next_single -> wr_pull -> writer state      -1.878    22   5-8
   u_reader.chunk -> can_issue -> command registers      -1.570    60   5-15
   index -> register block enables                       -1.198    40   7-8
   capture_a_data -> writer carry enables                -0.699    26   5
   seed 2
   u_reader.chunk -> can_issue -> command registers      -2.644    12  15
   access -> clear-on-read counters (32-bit adders)      -1.519    61  30
   index -> register block enables                       -0.605    21   7-8

The hops of the capture crossing had spread their data flops across the die,
but their valid, credit and reset-chain flops sat together in columns 19 to
24 (``doc/floorplan.rst``).

Runs 12 and 13: every group at once
-----------------------------------

Run 12 placed the working tree of 02:00 on top of ``a537ddd``: the reset
copies (``doc/clocks.rst``) and the replay reader's issue test from
registered flags. Seed 3 routed with sdram_clk at 83.2 MHz, and its 147
failing endpoints started at the replay FIFOs' view of the core reset, an
AND of two flops that cleared the write side and set the full flag (5.1 ns
route). Seeds 1, 2 and 4 were stopped with router2 diverging (4,410, 6,273
and 2,424 overused wires at iterations 22, 25 and 80).

Run 13 placed ``aae0316``, which acts on every group of run 11 and run 12:
the reset copies, each FIFO side reset from one flop, the reader's room and
length tests registered, a dry pull acted on a clock later, the register
selects and counter clears decoded with the request, the writer's carry
enable clear of the entry checks, and the hop bands. A first start of run 13
was stopped during placement and restarted with the FIFO reset change.

.. list-table:: Runs 12 and 13, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Run 12 seed 3
     - Run 13 seed 1
     - Run 13 seed 4
   * - word_clk
     - 102.4
     - 112.7
     - 126.4
     - 124.2
   * - sdram_clk
     - 128
     - 83.2
     - 107.3
     - 121.6
   * - core_clk
     - 51.2
     - 53.5
     - 50.3
     - 54.8
   * - usb_clk
     - 60
     - 76.0
     - 74.6
     - 77.6

Seeds 2 and 3 of run 13 were still routing after 45 minutes (5,906 and
4,467 overused wires at iterations 11 and 16). On the routed seeds the
crossing check and the I/O register check passed. Seed 4 leaves one failing
endpoint on sdram_clk and seed 1 eight, all in capture and replay control:

.. code-block:: text

   seed 1                                                slack  ends levels
   writer state -> end cause and mode (via the link)     -1.512     4   6-11
   writer state -> carry and queue enables               -0.139     1   4
   index -> reg_rdata                                    -0.052     1   5
   reader delivery -> replay FIFO A byte enables         -0.042     2   5
   seed 4
   writer state -> end cause and mode (via the link)     -0.411     1  11
   seed 1, core_clk
   u_state.take_modem -> record_mem write data           -0.350     7  14

The writer's end cause was a chain of priority assignments, and the reader's
delivery test compared 23 bits. ``6581177`` computes the end cause from flat
conditions and keeps registered last and done flags for the reader. Core_clk
missed on seed 1 by 0.35 ns on the ranging state's record memory write (a
3.3 ns route to the block RAM), a path that met by 2.1 ns on seed 4.

Run 14: end cause and delivery flags
------------------------------------

Run 14 placed ``6581177``. Seeds 1 and 4 routed; seeds 2 and 3 did not
converge (below).

.. list-table:: Run 14, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 4
   * - word_clk
     - 102.4
     - 126.6
     - 129.8
   * - sdram_clk
     - 128
     - 115.5
     - 120.1
   * - core_clk
     - 51.2
     - 58.4
     - 55.1
   * - usb_clk
     - 60
     - 75.9
     - 75.3

The placement estimates of sdram_clk were 147.2 and 118.9 MHz. Every
failing endpoint of both seeds is in one group, the writer's pop reaching
the near FIFO of the capture crossing:

.. code-block:: text

   seed 1                                                slack  ends levels
   writer state -> pop -> near_count                     -0.843     5  11
   seed 4
   writer state -> pop -> near_count                     -0.513     4  11
   writer state -> pop -> near_out enable (2.9 ns route) -0.069    23   6
   writer state -> pop -> capture_a_data enable          -0.005    18   6

The ``ends`` column counts the group's endpoints with less than 0.8 ns of
slack; 5 endpoints fail on seed 1 and 12 on seed 4.

The near FIFO's counts added the push and subtracted the fetch or take in
two adders after the pop. ``fc291dd`` forms both results from registers and
lets the pop select one. The output register's enable (six levels, with a
route of 2.9 ns to flops that span 60 rows between the two SDRAM queues) is
left as it is, with 0.07 ns to find.

Router convergence
------------------

Seeds 2 and 3 have not converged in runs 13 and 14, while seeds 1 and 4
converged in 69 to 155 iterations. On seed 2 of run 14 router2 came down to
551 overused wires at iteration 27 and then grew again (5,780 at iteration
62). The same placement routed with ``--router2-alt-weights`` (outside the
recorded flow, to learn whether the weights matter) used 4% fewer wires and
ran more iterations in the same time, but stayed near 1,000 overused wires
from iteration 85 to 127, and on seed 3 it was not better than the default.
The weights are therefore not adopted, and the cause of the congestion on
these seeds is not known.

Because such a seed never ends, ``make pnr-seeds`` now stops each seed after
``PNR_LIMIT`` (110 minutes) and counts a stopped seed as failed.
``flow/check_seeds.py`` checks timing, crossings and I/O registers on every
seed and prints one line per seed; it failed on the folders of run 14 (no
seed passing, two without a routed result).

Runs 15 and 16: first seeds meeting every clock
-----------------------------------------------

Run 15 placed ``fc291dd``, and run 16, started while run 15 routed,
``d6b7492``, whose near FIFO has two output slots filled whenever one is
free, so that the writer's pop moves only the head and reaches no slot
enable or count.

.. list-table:: Runs 15 and 16, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Run 15 seed 2
     - Run 15 seed 4
     - Run 16 seed 1
     - Run 16 seed 3
     - Run 16 seed 4
   * - word_clk
     - 102.4
     - 113.7
     - 119.5
     - 139.5
     - 139.5
     - 130.4
   * - sdram_clk
     - 128
     - 128.6
     - 119.5
     - 123.3
     - 133.7
     - 121.6
   * - core_clk
     - 51.2
     - 55.9
     - 54.4
     - 50.8
     - 62.6
     - 55.4
   * - usb_clk
     - 60
     - 60.7
     - 72.5
     - 79.6
     - 73.4
     - 78.3

Seed 2 of run 15 and seed 3 of run 16 meet every clock, with their crossings
and I/O registers in bound (``flow/check_seeds.py``). Seed 2 of run 15 took
280 router iterations; seeds 1 and 3 of run 15 and seed 2 of run 16 were
stopped with router2 diverging (3,063, 2,496 and 1,368 overused wires at
iterations 40, 22 and 50). The failing groups of the other routed seeds:

.. code-block:: text

   run 15 seed 4                                         slack  ends levels
   writer state -> pop -> near_out_valid (2.8 ns route)  -0.555     1   7
   writer state -> pop -> near_count                     -0.417     5   7
   writer state -> pop -> near_out enable                -0.274    28   6
   run 16 seed 4
   writer reset copy -> word_b_q clear (4.6 ns route)    -0.415     1   1
   run 16 seed 1
   writer reset copy -> word_a_q clear (4.5 ns route)    -0.300    15   1
   link slot_head -> writer state (slot data mux)        -0.134    15   6
   access -> clear-on-read counters                      -0.111    12  33
   u_sdram_a.next_single -> register block               -0.083     5   5
   run 16 seed 1, core_clk
   u_corr.rn_zero -> best_tau enable (3.4 ns route)      -0.142    10  20

The ``ends`` column counts endpoints with less than 0.3 ns of slack; 18,
1 and 20 endpoints fail on these three seeds. The two slots removed the pop
group of run 15. The writer's word, carry and
queue registers needed no reset, and their clear net spanned both SDRAM
queues (``ff9d41e``). The counter clears are now decoded with the request,
and the correlator's peak test compares ``log_num`` with a threshold
``lm_max + 2 log_r`` registered in engine clock 6, which takes the 16-bit
subtraction out of the path to the 116 enables of the peak registers; the
core testbench, the front-end and the unit testbenches pass unchanged with
it (7,226,212, 669 and 1,128,733 checks).

Runs 17 and 18
--------------

Run 17 placed ``ff9d41e`` (writer data without reset) and run 18
``63aa606`` (with the counter clears and the correlator's registered peak
threshold). Seed 3 of run 17 and seeds 1 and 4 of run 18 routed; seeds 1, 2
and 4 of run 17 and seeds 2 and 3 of run 18 were stopped with router2
diverging (1,970, 4,225 and 5,763 overused wires at iterations 62, 39 and
21, and 1,595 and 3,676 at iterations 41 and 178).

.. list-table:: Runs 17 and 18, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Run 17 seed 3
     - Run 18 seed 1
     - Run 18 seed 4
   * - word_clk
     - 102.4
     - 129.8
     - 133.4
     - 115.3
   * - sdram_clk
     - 128
     - 124.7
     - 123.8
     - 123.9
   * - core_clk
     - 51.2
     - 56.7
     - 58.9
     - 52.7
   * - usb_clk
     - 60
     - 74.8
     - 80.0
     - 79.4

Each of these seeds misses sdram_clk on one to three endpoints, each time on
a long route inside capture and replay:

.. code-block:: text

   run 17 seed 3                                         slack  ends levels
   reader entry -> replay FIFO A block RAM data (2.8 ns) -0.207     1   2
   run 18 seed 1
   hop_valid[4] -> near_count (4.6 ns route)             -0.265     3   6
   run 18 seed 4
   replay FIFO A wbin -> its own flops (3.7 ns route)    -0.261     1   9

On seed 1 of run 18 the last hop of the capture crossing sat in its band at
column 72 and the writer at column 123. ``729e722`` moves the bands to
columns 38 to 110. The other two are routes between the replay FIFOs' block
RAMs and their logic, which the floorplan does not place.

Run 19: hop bands to the right
------------------------------

Run 19 placed the netlist of run 18 (``63aa606``) with the floorplan of
``729e722``, whose hop bands end at column 110. Seeds 1 and 2 routed; seeds
3 and 4 were stopped with router2 diverging (2,708 and 6,206 overused wires
at iterations 69 and 28).

.. list-table:: Run 19, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
   * - word_clk
     - 102.4
     - 119.5
     - 135.7
   * - sdram_clk
     - 128
     - 127.3
     - 128.9
   * - core_clk
     - 51.2
     - 58.9
     - 58.4
   * - usb_clk
     - 60
     - 78.4
     - 61.7

Seed 2 meets every clock with its crossings and I/O registers in bound.
Seed 1 misses sdram_clk on one endpoint by 45 ps, the byte enable of a
replay FIFO's block RAM:

.. code-block:: text

   seed 1, sdram_clk, slack -0.045 ns
     clk-to-q 0.40  u_replay_fifo_a side reset / full flop   (113, 68)
     routing  2.20  -> full flag LUT
     routing  0.67  -> u_reader push LUT
     routing  1.16  -> u_replay_fifo_a write enable LUT
     routing  2.69  -> u_replay_fifo_a.mem.0.1 ADA1           (109, 46)
     setup    0.20

The full flag, the reader's push and the FIFO's write enable are three LUTs
in series before a block RAM 22 rows away. A registered write into the
replay FIFOs' memory would end this path at a flop, but it changes the
FIFO's write timing against its pointers and was not done in this run.

Run 20: registered replay write
-------------------------------

Run 20 placed ``6feb072``, whose replay entries pass one register before the
replay FIFOs, with the floorplan of run 19. Seeds 1, 3 and 4 routed; seed 2
was still routing when this record was written (821 overused wires at
iteration 48).

.. list-table:: Run 20, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 3
     - Seed 4
   * - word_clk
     - 102.4
     - 128.7
     - 125.5
     - 108.2
   * - sdram_clk
     - 128
     - 141.2
     - 127.3
     - 114.4
   * - core_clk
     - 51.2
     - 59.8
     - 57.1
     - 57.1
   * - usb_clk
     - 60
     - 80.2
     - 81.8
     - 70.8

Seed 1, the committed seed, meets every clock with its crossings and I/O
registers in bound, and ``make bitstream`` packed its routed result after
checking its key and timing (1,652,700 bytes). Its placement picture is
``pnr_release_placement.png`` (one colour per lane, the LVDS receiver
purple, capture and replay cyan, the host blocks grey). Seed 3 misses
sdram_clk by 43 ps, and seed 4 by 0.93 ns:

.. code-block:: text

   seed 3                                                slack  ends levels
   link slot_head -> writer state enables (2.1 ns route) -0.043     6   6
   seed 4
   writer state -> carry enables (2.4 ns route)          -0.929    16   5
   index -> reg_rdata                                    -0.231     1   4
   writer state -> carry_b enables                       -0.181     6   5

Run 21: carry, gap flag and register read
-----------------------------------------

Run 21 placed ``f2028a1``, which acts on the three misses of run 20: the
writer's carry is bits 47:16 of the FIFO heads sampled every clock and kept
a clock later when taken, so no carry register has the take in its enable
(seed 4 missed by 0.93 ns there); the near FIFO stores a flag for a refused
count above zero with each entry, so the writer's entry checks take one bit
from the head slot instead of a 12-bit test (seed 3 missed by 43 ps); and
the capture register read takes its sources in two halves by index and
answers a clock later (seed 4 missed by 0.23 ns).

Seed 1 met every clock with its crossings and I/O registers in bound:
word_clk 113.0, sdram_clk 130.7, core_clk 62.7 and usb_clk 78.5 MHz. Its
worst sdram_clk group was the replay reader's room test (read length into
a three-term sum and compare, nine levels, 0.16 ns slack). The other three
seeds failed: router2 did not converge on seeds 2 and 4 (overuse fell to
1,236 and 3,422 wires and rose again to 8,727 at iteration 55 and 6,194 at
iteration 34 when the 110-minute limit stopped them), and seed 3 was still
in the static placer's second strict legalisation after 100 minutes, the
first time in runs 13 to 21 that a seed stopped there.

.. code-block:: text

   make pnr-seeds, run 21 (flow/check_seeds.py)
   build/pnr/seed1: timing met, crossings in bound, I/O registers in place, passed
   build/pnr/seed2: no routed result, failed
   build/pnr/seed3: no routed result, failed
   build/pnr/seed4: no routed result, failed

Router2 congestion
------------------

Half of the seeds of runs 13 to 21 did not converge, so the release
criterion depended on the router as much as on timing. Seed 2 of run 20 was
placed again with the netlist of run 20 and routed with ``--router2-heatmap``,
which writes the overused wires of each iteration by tile, by wire type and
by net:

- The overuse stays in two places, columns 52 to 74 around rows 14 to 30
  (block RAM row 22) and columns 74 to 100 around rows 44 to 70 (multiplier
  row 58). A placement-only run of the same seed (``--no-route --write``)
  put lane 1's record memory and commit engine (``u_state``, ``u_loop``)
  in the first, at about 650 to 700 cells per 8 by 8 tiles. The overuse is
  spread thinly over many nets, most with one or two overused wires.
- The one net with the most overused wires at iterations 50 and 60 was the
  core reset (19 and 27): one inverter in fabric drove 22,373 pins of the
  core domain, 21,330 of them reset pins in the core, and the net took
  41,087 routed wires on seed 1 of run 21, 3.2% of all the design's routed
  wires and the most of any net after ``core_clk``.
- Placement wirelength decides most of the outcome. Of the 31 seeds of runs
  14 to 21 that left the placer, the 9 whose wirelength after refinement
  was below 470,000 all converged, 6 of the 15 between 470,000 and 500,000
  converged, and 1 of the 7 above 500,000 (at 500,197).
- The same placement was routed again from the placed netlist: router2 as
  in the flow stayed at 626 overused wires at iteration 50;
  ``--router2-alt-weights`` had 4,304 at iteration 36; ``--tmg-ripup`` 922 at
  iteration 54; router1 still had 216,807 arcs to route after 11 minutes.
  None was adopted.

``b5c459c`` therefore takes the core's reset onto a global line through a
``DCCA`` (``doc/clocks.rst``), and yosys connects that line to the 21,330 LSR
pins with no inverter between; the other core-domain blocks keep the fabric
net. nextpnr promoted it as a global and routed it on
global 6, whose spine wires reach the slices' LSR inputs directly.

Run 22: core reset on a global line
-----------------------------------

Run 22 placed ``b5c459c``. Seeds 1 and 2 converged at iteration 90, seed 2
with a wirelength of 495,918, in the band where half of the seeds had failed
before. Both meet every clock with their crossings and I/O registers in
bound.

.. list-table:: Run 22, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
   * - word_clk
     - 102.4
     - 127.5
     - 135.7
   * - sdram_clk
     - 128
     - 133.9
     - 152.0
   * - core_clk
     - 51.2
     - 60.5
     - 61.0
   * - usb_clk
     - 60
     - 80.3
     - 77.5

.. code-block:: text

   seed 1, sdram_clk (make endpoints)
     endpoints 7208  failing 0  worst slack 0.343 ns
     nextpnr critical path 7.469 ns, this analysis 7.469 ns (-0.00%), start/end same -> PASS
     slack  ends levels  start -> end
     0.343    11      6  writer state -> capture register read_low
     0.505     7      5  replay_ok -> replay_first
   seed 1, core_clk: endpoints 122835 (the core's LSR pins through the DCCA
   included), worst slack 3.002 ns; the core reset release 14.100 ns
   seed 2, sdram_clk: worst slack 1.232 ns, no group under 1 ns

``make bitstream`` packed seed 1 after checking its key and timing
(1,651,498 bytes). Its placement picture was ``pnr_release_placement.png``
until run 26, whose seed 1 the picture now shows.

Seeds 3 and 4 were still in router2 when the machine running the run was
shut down, before the 110-minute limit (seed 3 at a wirelength of 499,000
with 2,894 overused wires at iteration 17, seed 4 at 544,000 with 3,538 at
iteration 34). They have no result, and ``make endpoints`` and
``flow/check_seeds.py`` did not run, so the checks of seeds 1 and 2 above
were run by hand with the same scripts.

Run 23: release run
-------------------

Run 23 is ``make release`` on a clean checkout of ``b5c459c`` with an empty
build folder, on a new machine, from 11:05 to 13:14. CI passed first, then
the four seeds ran side by side beside the long simulation stages, every one
of which passed (``README.md``). Seeds 1 and 2 gave exactly the placement,
routing and figures of run 22, so the flow repeats from committed files.
Seeds 3 and 4 placed with wirelengths of 499,090 and 544,496 and did not
converge: seed 3 had 7,039 overused wires at iteration 40 and seed 4 17,255
at iteration 47 when the 110-minute limit stopped them.

.. list-table:: Run 23, routed maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - word_clk
     - 102.4
     - 127.5
     - 135.7
     - not routed
     - not routed
   * - sdram_clk
     - 128
     - 133.9
     - 152.0
     - not routed
     - not routed
   * - core_clk
     - 51.2
     - 60.5
     - 61.0
     - not routed
     - not routed
   * - usb_clk
     - 60
     - 80.3
     - 77.5
     - not routed
     - not routed

.. code-block:: text

   make pnr-seeds, run 23 (flow/check_seeds.py)
   build/pnr/seed1: timing met, crossings in bound, I/O registers in place, passed
   build/pnr/seed2: timing met, crossings in bound, I/O registers in place, passed
   build/pnr/seed3: no routed result, failed
   build/pnr/seed4: no routed result, failed
   seeds passing: build/pnr/seed1, build/pnr/seed2

   make endpoints, seed 1
   Clock $glbnet$sdram_clk  period 7.812 ns
     endpoints 7208  failing 0  worst slack 0.343 ns  total negative slack 0.000 ns
   Clock $glbnet$core_clk  period 19.531 ns
     endpoints 122835  failing 0  worst slack 3.002 ns  total negative slack 0.000 ns

   make bitstream
   -rw-r--r-- 1 root root 1651498 Dec 21 13:14 build/pnr/seed1/gowanda_top.bit

nextpnr reported no hold violation on either routed seed. The longest
routed crossing on seed 1 is the button reset into the near FIFO's reset
group on sdram_clk (5.160 ns), within its bound. ``flow/check_fall_transfer.py``
was written after the run and then run on its routed seeds. It passes on
both, and the longest transfer from a falling-edge USB input register is
1.586 ns (``usb_txe_n``, seed 2) against 7.136 ns.

Run 24: release run with the new checks
---------------------------------------

Run 24 is ``make release`` on a clean checkout of ``b5675e7``, from 13:40 to
15:57. It has the RTL, constraints and flow of ``b5c459c``, so its routed
seeds have the same key, together with the new capture testbench in the
full-depth run and ``flow/check_fall_transfer.py`` in ``flow/check_seeds.py``.
Seeds 1 and 2 gave the figures of runs 22 and 23 again, and seeds 3 and 4
stopped at the limit without converging (6,393 overused wires at iteration
39 and 15,487 at iteration 46). Every stage passed, and ``make bitstream``
packed seed 1 (1,651,498 bytes).

.. code-block:: text

   make pnr-seeds, run 24 (flow/check_seeds.py)
   build/pnr/seed1: timing met, crossings in bound, I/O registers in place, falling-edge transfers in bound, passed
   build/pnr/seed2: timing met, crossings in bound, I/O registers in place, falling-edge transfers in bound, passed
   build/pnr/seed3: no routed result, failed
   build/pnr/seed4: no routed result, failed
   seeds passing: build/pnr/seed1, build/pnr/seed2
   2 passed, 0 failed

Release criterion
-----------------

The committed seed (1) and one other must meet every clock in the same run,
with all four seeds reported. Run 22 first had two passing seeds, and run 23,
the release run from a clean checkout of ``b5c459c``, repeated them: seeds 1
and 2 meet every clock, setup and hold, with their crossings and I/O registers
in bound, and ``make bitstream`` packed seed 1. Run 24 repeated this at
``b5675e7`` with the falling-edge transfer check added. The criterion is met. Seeds 3
and 4 did not route, which leaves router2's convergence as the open weakness
of the flow (Router2 congestion above).

Before run 22, four single seeds had met every clock with their crossings and
I/O registers in bound: seed 2 of run 15 (``fc291dd``, sdram_clk 128.6 MHz),
seed 3 of run 16 (``d6b7492``, 133.7 MHz), seed 2 of run 19 (``63aa606``
with the floorplan of ``729e722``, 128.9 MHz) and seed 1 of run 20
(``6feb072``, 141.2 MHz).

.. list-table:: sdram_clk by run, best routed seed (MHz)
   :header-rows: 1

   * - Run
     - Commit
     - Best seed
     - Failing endpoints on the best seed
   * - 11
     - ``aae94b1``
     - 95.6
     - 912
   * - 12
     - working tree
     - 83.2
     - 147
   * - 13
     - ``aae0316``
     - 121.6
     - 1
   * - 14
     - ``6581177``
     - 120.1
     - 12
   * - 15
     - ``fc291dd``
     - 128.6
     - 0
   * - 16
     - ``d6b7492``
     - 133.7
     - 0
   * - 17
     - ``ff9d41e``
     - 124.7
     - 1
   * - 18
     - ``63aa606``
     - 123.9
     - 1
   * - 19
     - ``729e722``
     - 128.9
     - 0
   * - 20
     - ``6feb072``
     - 141.2
     - 0
   * - 21
     - ``f2028a1``
     - 130.7
     - 0
   * - 22
     - ``b5c459c``
     - 152.0
     - 0
   * - 23
     - ``b5c459c``
     - 152.0
     - 0

The fixes since run 11 each removed a group that the endpoint report showed.
On seed 1 of run 23 four sdram_clk groups have less than 0.7 ns of slack:
the writer's ``busy`` into the capture register's low half and into ``take``
(0.343 and 0.539 ns, six levels), and ``replay_ok`` into ``replay_first``
and replay FIFO B's push (0.505 and 0.609 ns, five levels), each with about
80% of its delay in routing (``flow/endpoint_report.py --below 0.7``).
About half of the seeds of runs 11 to 23 did not converge in router2.

Hold from the routed SDF
------------------------

nextpnr prints a hold section only when it finds a violation, so up to run 24
the only sign of met hold was the absence of that section.
``flow/endpoint_report.py`` now also gives the hold slack of every endpoint
from the routed SDF, and ``flow/check_timing.py`` (in ``make pnr``,
``make bitstream`` and
``flow/check_seeds.py``) fails on a negative hold slack, on a clock with no
hold figure and on an SDF line that it cannot parse.

- Data paths take the minimum of every min:typ:max triple, routes and cells
  alike. For the I/O logic, where nextpnr writes a fixed 0.5 ns clock to
  output, the smaller Trellis speed-8 figure is taken (0.353 ns for the LVDS
  IDDRX2F, 0.364 ns for an input register).
- Each check takes the largest hold time of its cell.
- nextpnr writes 0 ns for the global clock lines, so the clock reaches every
  register at the same time, as in the setup figures. The slack is the
  shortest data arrival less the hold time on the same edge, and it carries
  no clock skew.
- The 10 falling-edge USB input registers are timed as if launched on the
  rising edge, which gives away half a period.

To check the timing graph, a second pass takes the shortest cell delays with
the longest routes, which is how nextpnr forms its own minimum arrival, and
compares it endpoint by endpoint. On both seeds every endpoint agrees except
the 126 launched from I/O logic, where the database figure differs by design.

Left out of the hold figures, on both seeds:

- 318 endpoints on paths between clocks (13 clock pairs), because every
  crossing is asynchronous (``doc/clocks.rst``) and has no hold relation;
- pad inputs (the reset button's 6 endpoints, and the 13 LVDS inputs after
  their delay lines, to which nextpnr gives a clock-to-output arc) and pad
  outputs, which the budgets in ``doc/io_timing.rst`` cover;
- 2,167 endpoints fed only from constants or unconnected inputs;
- the LVDS edge clock and ``sdram_pin_clk``, whose I/O logic takes only pad
  data or constants.

We ran the report on the routed seeds of run 24 (``make release`` at
``b5675e7``). Setup is as recorded for run 24, and every hold slack is
positive.

.. list-table:: Run 24, routed maximum frequency (MHz) and worst hold slack (ns)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1 setup
     - Seed 1 hold
     - Seed 2 setup
     - Seed 2 hold
   * - word_clk
     - 102.4
     - 127.5
     - 0.359
     - 135.7
     - 0.359
   * - sdram_clk
     - 128
     - 133.9
     - 0.359
     - 152.0
     - 0.359
   * - core_clk
     - 51.2
     - 60.5
     - 0.317
     - 61.0
     - 0.359
   * - usb_clk
     - 60
     - 80.3
     - 0.359
     - 77.5
     - 0.359
   * - clk_ref
     - 25.6
     - 254.5
     - 0.361
     - 263.9
     - 0.361

The 0.359 ns figures are a flip-flop driving the M input of its neighbour
over the shortest route (0.329 ns out, 0.261 ns route, 0.231 ns hold). On
seed 1 the worst core_clk endpoint is a block RAM address pin, whose hold
time is only 0.086 ns but whose route is 0.074 ns. The I/O registers have
more margin.

.. code-block:: text

   flow/endpoint_report.py, run 24 seed 1
   Clock $glbnet$core_clk  period 19.531 ns
     hold: endpoints 122835  failing 0  worst slack 0.317 ns  (u_core.g_lane[1].u_lane.u_timing.s_nin_TRELLIS_FF_Q_1 -> u_core.g_lane[1].u_lane.u_corr.delay_line.mem.0.0.ADB12)
   Clock $glbnet$sdram_clk  period 7.812 ns
     hold at I/O registers: endpoints 170  worst slack 0.719 ns  (u_capture.u_sdram_b.g_dq[6].u_pad$IOL.TXDATA0)
   Clock $glbnet$usb_clk$TRELLIS_IO_IN  period 16.666 ns
     hold at I/O registers: endpoints 34  worst slack 1.151 ns  (usb_pad[5].u_pad$IOL.TXDATA0)
   Clock $glbnet$word_clk  period 9.765 ns
     hold at I/O registers: endpoints 26  worst slack 0.453 ns  (lvds_data_p[0]$tr_io$IOL.MOVE)

A copy of seed 1 whose SDF gave the ``usb_wr_n`` output register a 3 ns hold
time failed the check (usb_clk hold slack -1.295 ns), and so did a copy with
one unreadable route delay.

The SDF has no skew for the global clock network, so clock skew is not
checked. The smallest slack (0.317 ns) is the most skew that the closest
pair of registers could take.

Run 25: the drift RTL with the release 1.0 floorplan
----------------------------------------------------

Run 25 is ``make synth`` and ``make pnr-seeds`` on a clean checkout of
``b477eca``, the drift RTL with the constraints, floorplan and flow of
release 1.0, to see whether the change moved the closure before the release
run. It is not the release criterion, because only place and route ran.

.. list-table:: Run 25, routed maximum frequency (MHz) and worst hold slack (ns)
   :header-rows: 1

   * - Seed
     - Placement wirelength
     - Outcome
     - word_clk
     - sdram_clk
     - core_clk
     - usb_clk
   * - 1
     - 493,355
     - routed in 27 min, every check passed
     - 122.7, hold 0.359
     - 140.1, hold 0.359
     - 58.7, hold 0.263
     - 79.8, hold 0.359
   * - 2
     - 521,211
     - 5,293 overused wires at iteration 34, growing, stopped after 40 min
     -
     -
     -
     -
   * - 3
     - 534,677
     - 5,403 at iteration 39, growing, stopped after 40 min
     -
     -
     -
     -
   * - 4
     - 504,941
     - 4,492 at iteration 35, growing, stopped after 40 min
     -
     -
     -
     -

Seed 1 meets every clock, setup and hold, with its crossings, I/O registers
and falling-edge transfers in bound (``flow/check_seeds.py``, "1 passed").
Its worst hold slack is 0.263 ns on ``core_clk``, into the write address of
an FFT delay line's LUT RAM. The three other seeds placed above 500,000 and
diverged in router2, as seeds above about 495,000 have since run 11, so we
stopped them to free the machine. The drift change therefore leaves the
closure where release 1.0 had it: the committed seed closes, and the
convergence of the others is the open item of the floorplan work.

Run 26: release 1.1
-------------------

Run 26 is ``make release`` on a clean checkout of ``ca2ae58`` with an empty
build folder: the drift RTL with the lane bands of ``runs/pnr_regions.rst``
(22:47 to 23:38 on this machine, rc 0). It is the first release run in which
every seed converged in router2, all four within about 35 minutes, so the
whole run took 51 minutes.

.. list-table:: Run 26, routed maximum frequency (MHz) and worst hold slack (ns)
   :header-rows: 1

   * - Seed
     - Wirelength
     - word_clk (102.4)
     - sdram_clk (128)
     - core_clk (51.2)
     - usb_clk (60)
     - Outcome
   * - 1
     - 430,894
     - 131.2, hold 0.359
     - 143.6, hold 0.359
     - 57.8, hold 0.263
     - 82.7, hold 0.359
     - every check passed
   * - 2
     - 433,721
     - 136.7, hold 0.359
     - 133.0, hold 0.359
     - 53.8, hold 0.317
     - 84.4, hold 0.359
     - every check passed
   * - 3
     - 451,477
     - 143.9, hold 0.359
     - 126.6, hold 0.359
     - 56.8, hold 0.317
     - 70.0, hold 0.359
     - sdram_clk missed by 0.088 ns
   * - 4
     - 440,498
     - 134.3, hold 0.359
     - 137.3, hold 0.359
     - 53.7, hold 0.263
     - 81.5, hold 0.359
     - every check passed

.. code-block:: text

   build/pnr/seed3: setup and hold missed, crossings in bound, I/O registers in place, falling-edge transfers in bound, failed
     ERROR: build/pnr/seed3: $glbnet$sdram_clk at 126.6 MHz, needs 128.0
   seeds passing: build/pnr/seed1, build/pnr/seed2, build/pnr/seed4
   2 passed, 0 failed

   seed 3, sdram_clk     slack  ends levels  largest route
   u_capture.select_cap_ctrl -> u_capture.replay_whole   -0.088  1  6  3.247 (112,76) -> (111,75)  81%

Seeds 1, 2 and 4 meet every clock, setup and hold, with crossings, I/O
registers and falling-edge transfers in bound, which meets the release
criterion and the aim of three seeds of four. Seed 3 misses ``sdram_clk`` by
0.088 ns on one path from the capture writer's control select into the
replay reader's ``replay_whole``, 81% of it routing, and is reported as
failed. The worst ``sdram_clk`` slack of the passing seeds is 0.291 ns
(seed 2) and the worst ``core_clk`` slack 0.910 ns (seed 4), against 1.292 ns
in run E on the release 1.0 netlist. The drift change therefore costs
``core_clk`` margin (57.8, 53.8, 56.8 and 53.7 MHz against 54.8 to 61.3 in run
E), which the lane bands still hold.

Every other stage passed in the same run:

- CI stage: every check as in CI, 11 planted faults caught;
- ``make unit-sizes``: 12 passed;
- ``make rates-toptb``: 54 passed; ``make r6-toptb``: 880 passed;
- ``make rate-sdram``: 99.08%;
- ``make fulldepth``: 5,592,404 samples per port replayed in order, 9
  passed, 3 not run by design;
- ``make coverage``: 95.8% (3,783 of 3,950 lines);
- ``make xcheck-toptb``: 6 passed;
- ``make smoke-toptb`` on the netlist that went to place and route: 421
  passed;
- ``make bitstream`` packed seed 1 after checking its key and timing
  (1,654,637 bytes).

The placement of seed 1 is ``pnr_release_placement.png`` (one colour per
lane, capture and replay cyan, the host blocks grey, the LVDS receiver
purple).

Probe: the restart RTL of the core alone
----------------------------------------

Before the crossing changes, ``make synth`` and ``make pnr-seeds`` ran on a
working tree of ``fca4758`` with the four core files that ``ee9b6ac``
commits (the cut window read and the ``L_prev`` rule), so the RTL is that
of ``ee9b6ac``. Every seed met every check (word, sdram, core and usb clock
in MHz, worst hold slack): seed 1 137.9, 143.8, 56.5, 63.8, hold 0.317 ns;
seed 2 109.8, 129.0, 55.4, 80.2, hold 0.263 ns; seed 3 119.1, 132.1, 60.7,
79.0, hold 0.263 ns; seed 4 135.2, 139.2, 58.0, 81.7, hold 0.317 ns, with
59,716 TRELLIS_COMB. The build folder of that probe did not survive, so
only these figures remain.

Run 27: the restart and crossing changes
----------------------------------------

Run 27 is ``make release`` on a clean checkout of ``e48b1f5`` with an empty
build folder (14:26 to 16:32, rc 2). It failed three ways.

.. list-table:: Run 27, routed maximum frequency (MHz) and worst hold slack (ns)
   :header-rows: 1

   * - Seed
     - word_clk (102.4)
     - sdram_clk (128)
     - core_clk (51.2)
     - usb_clk (60)
     - Outcome
   * - 1
     - 132.7, hold 0.359
     - 146.9, hold 0.359
     - 46.5, hold 0.317
     - 66.2, hold 0.359
     - core_clk missed by 1.976 ns
   * - 2
     - 115.7, hold 0.359
     - 135.5, hold 0.317
     - 55.1, hold 0.263
     - 81.8, hold 0.359
     - every check passed
   * - 3
     - 
     - 
     - 
     - 
     - router2 diverged (23,515 overused wires at iteration 116), no routed result
   * - 4
     - 145.8, hold 0.359
     - 129.8, hold 0.359
     - 54.4, hold 0.263
     - 82.0, hold 0.359
     - every check passed

.. code-block:: text

   Clock $glbnet$core_clk  period 19.531 ns
     endpoints 125139  failing 60  worst slack -1.976 ns  total negative slack -46.711 ns
         slack  ends levels  route largest route (from -> to)   share  start -> end
        -1.976    30     16  5.697 (55,59) -> (55,59)           84%  u_core.g_lane[1].u_lane.u_loop.lu_modem -> u_core.g_lane[1].u_lane.u_state.record_mem.mem.0.1
        -0.902     2     26  7.056 (10,26) -> (18,32)           84%  u_core.g_lane[0].u_lane.u_state.mem_wr_data -> u_core.g_lane[0].u_lane.u_state.record_mem.mem.0.0

- The committed seed 1 misses ``core_clk`` on the record write of lanes 1
  and 0, with 84% of the path in routing and one 5.7 ns route inside a
  single tile, which is a congested placement rather than logic depth. The
  same core RTL met every clock on all four seeds of the probe above, so
  the added crossing flops moved the placement of seed 1. No fix was run.
- The CI stage failed in ``make test-fft``: ``tb/fft/tb_fft.sv`` did not
  connect the new ``w_cut`` input, and Verilator's lint warning stopped the
  build (16 passed, 2 failed). The next commit connects it, and
  ``make test-fft`` then passed 20 of 20 on the working tree.
- ``make bitstream`` refused seed 1 because its timing failed.

Every other stage passed: the rest of the CI stage (``make test-toptb``
1,508 passed, 11 planted faults caught), ``make unit-sizes``,
``make rates-toptb`` 54 passed, ``make r6-toptb`` 880 passed,
``make smoke-toptb`` 421 passed, ``make xcheck-toptb`` 6 passed,
``make fulldepth`` 9 passed, ``make coverage`` 95.8% (3,797 of 3,965 lines)
and ``make rate-sdram``. The crossing check passed on seeds 1, 2 and 4 with
only the filtered transmit idle synchronizer fed through logic. The same
check on a seed-1 place and route of ``fca4758``'s RTL, run with the new
``flow/crossings.py``, fails four times: ``u_active_sync`` and three bits of
``u_status_sync`` (the trained bits and both inverted domain resets).

Run 27 therefore does not meet the release criterion, and the image of run
26 remains the last one that did.
