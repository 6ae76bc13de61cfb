Floorplan
=========

The LFE5U-85F has 126 columns and 95 rows of tiles, with logic in columns 2
to 124. Its 208 EBR sit in rows 22, 46, 70 and 82 and its 156 multipliers in
rows 10, 34 and 58, each row across the whole width, so a band of columns
over the full height holds its share of every block RAM and multiplier row.
A lane needs 33 EBR and 19 multipliers (the plan's 26 before the shared
CORDIC), against 52 EBR and 39 multipliers in a quarter of the columns.

The I/O fixes three places on the die:

- the LVDS receiver beside bank 6, in the lower half of the left edge;
- the two SDRAM controllers and capture and replay beside banks 2 and 3,
  which take the whole right edge;
- the USB bridge, register bank, results FIFO and trace buffer beside bank 1
  on the top edge.

``flow/floorplan.py`` is a nextpnr pre-place script. It keeps the word
domain and the capture FIFOs in one rectangle beside bank 6, each lane in a
band of columns, and capture and replay beside the SDRAM pins. The host
blocks are left to the placer and follow the USB pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Columns
     - Rows
   * - ``lvds``
     - ``u_lvds``, and the far side of ``u_capture.u_link`` (its FIFOs, the refusal count and the credits)
     - 0 to 34
     - 36 to 94
   * - ``lane0``
     - ``u_core.g_lane[0]``
     - 0 to 42
     - 0 to 94
   * - ``lane1``
     - ``u_core.g_lane[1]``
     - 28 to 70
     - 0 to 94
   * - ``lane2``
     - ``u_core.g_lane[2]``
     - 56 to 98
     - 0 to 94
   * - ``lane3``
     - ``u_core.g_lane[3]``
     - 82 to 126
     - 0 to 94
   * - ``sdram_a``
     - ``u_capture.u_sdram_a``
     - 104 to 126
     - 0 to 56
   * - ``sdram_b``
     - ``u_capture.u_sdram_b``
     - 104 to 126
     - 46 to 94
   * - ``capture``
     - the rest of ``u_capture`` but the crossing ``u_capture.u_link``
     - 100 to 126
     - 26 to 78
   * - ``state0`` to ``state3``
     - ``u_core.g_lane[l].u_lane.u_state``, the ranging state of lane ``l``
     - the band of lane ``l``
     - 36 to 58
   * - ``record0`` to ``record3``
     - the three block RAMs of lane ``l``'s ``record_mem``
     - the band of lane ``l``
     - 44 to 48 (block RAM row 46)

The register hops of the capture crossing get bands of columns, chosen by
the name of each flop's output net: hop 1 stays in ``lvds``, and hops 2, 3
and 4 take columns 38 to 62, 62 to 86 and 86 to 110 over the whole height.
The credits and the reset chain of the crossing run the other way and take
the band of the hop they travel beside.

.. list-table::
   :header-rows: 1

   * - Region
     - Flops
     - Columns
   * - ``link2``
     - ``hop_data[2]``, ``hop_level[2]``, ``hop_valid[2]``, ``credit_hop[3]``, ``far_ready[3]``
     - 38 to 62
   * - ``link3``
     - ``hop_data[3]``, ``hop_level[3]``, ``hop_valid[3]``, ``credit_hop[2]``, ``far_ready[2]``
     - 62 to 86
   * - ``link4``
     - ``hop_data[4]``, ``hop_level[4]``, ``hop_valid[4]``, ``credit_hop[1]``, ``far_ready[1]``
     - 86 to 110

Without the bands the data hops spread across the die, but the valid,
credit and reset-chain flops of all four hops sat together in columns 19 to
24 on seed 1 of run 11. A chain of registers costs the placer the same wire
wherever it is cut, and these flops also share the reset chain, so nothing
pulled them apart, and the last hop reached the near end across 60 columns
in one clock (7.8 ns of routing). The script stops with an error if no flop
matches one of the bands. The first bands ended at column 90, and on seed 1
of run 18 the writer sat at column 123, so the last hop reached it through a
4.6 ns route; the bands were moved 14 to 20 columns to the right.

Lane bands
----------

The lanes share only the sample timing, the register bus and the result
merge, so each lane has a band of columns over the full height, with its
block RAM and multipliers. Bands of neighbouring lanes overlap by 15 to 17
columns, and the placer sets the boundary between two lanes inside the
overlap.

.. list-table::
   :header-rows: 1

   * - Region
     - LUT sites
     - EBR
     - Multipliers
   * - ``lane0``
     - 27,880
     - 72
     - 54
   * - ``lane1``
     - 29,240
     - 72
     - 54
   * - ``lane2``
     - 29,240
     - 72
     - 54
   * - ``lane3``
     - 29,240
     - 72
     - 54

A lane packs to 11,600 to 12,600 LUTs and 10,400 to 10,800 flip-flops, about
40% of its band. The die as a whole is 70% full in LUTs, so the bands
together must cover every column. When they ended at column 114 to leave the
right edge to capture and replay, the static placer did not spread the
lanes, its wirelength after legalisation rose by 23% to 40%, and router2
did not converge (run B of ``runs/pnr_regions.rst``).

Without the bands the placer mixed the lanes, and the middle 80% of a lane's
block RAM spread over 40 to 108 columns. On the two seeds that did not
converge in run 24 (``b5675e7``), the ranging state and loop update of one
or two lanes (the record memory, the commit engine and their 173-bit record
and 88-bit write buses) sat on block RAM row 22 beside the register bank,
the bridge and the clock monitor. On seed 4, 85% of router2's overuse at
iteration 25 lay in columns 32 to 79 and rows 8 to 47, and it grew there
until the time limit. With the bands every seed of runs A, C, D and E of
``runs/pnr_regions.rst`` converged.

Yosys merges identical logic of two lanes (parts of the symbol timing and of
the ranging state's result flags), and of the two SDRAM controllers (a carry
chain of 73 cells). These clusters have members in two regions, so the
script leaves them free: 277 cells, 198 of them in the lanes.

Ranging state
-------------

Each lane's ranging state writes its record memory through an 88-bit
multiplexer at the end of the commit engine's decision, about 15 logic
levels from the loop update's ``lu_modem``, and reads it through a 173-bit
record bus. It is also the longest path of a lane placed alone (70.0 to
78.6 MHz out of context at e48b1f5, ``runs/lane_ooc.rst``), so it has
little room for long routes. The ranging state therefore keeps to rows 36 to 58 of its
lane's band, and the three block RAMs of its record memory to row 46 in the
middle of that range.

Without these regions the placer split lane 0's record memory between rows
22 and 46 on seed 1 of run 27, and put lane 1's commit engine in rows 53 to
59, 13 rows above its memory. The write bus then took routes of 7.1 ns and
of up to 5.7 ns in a congested tile, and core_clk missed by 1.976 ns. On the
seeds that met core_clk every record block RAM was already on row 46. With
both regions all four seeds of the same netlist converged and met every
clock (``runs/pnr_closure.rst``, probe before run 28). Holding only the
block RAMs on row 46 was not enough: two seeds missed a clock.

The record memory's address and data logic takes its name from the memory,
so only the block RAM cells themselves go to the record regions.

Capture and replay
------------------

Capture and replay sit on the right edge between the SDRAM pins: SDRAM A in
rows 11 to 50 (data in rows 11 to 32) and SDRAM B in rows 53 to 92 (data in
rows 71 to 92). The last lane band reaches the edge, and three regions keep
the block by its pins:

- ``sdram_a`` and ``sdram_b`` hold each controller beside its own pins. The
  two overlap in rows 46 to 56.
- ``capture`` holds the writer, the reader, the replay FIFOs and the register
  block between the two controllers.
- The near FIFO of the capture crossing stays free and follows the writer,
  and the hops keep their bands.

Without these regions the lanes took the right edge, capture and replay
went to the bottom rows and as far left as column 60, and sdram_clk missed
on every seed by up to 1.3 ns through routes of up to 6.7 ns to SDRAM A's
data registers (run A). With ``capture`` alone over the full height, the
whole block followed the capture crossing into the bottom rows, which the
lanes leave free, and SDRAM A's controller sat in rows 68 to 86 (run C). With the two controller
regions added, the writer still sat near row 88, up to 40 rows from SDRAM
A's controller (run D), so ``capture`` is limited to rows 26 to 78. In
run E the writer sits against the lower edge of that region (median row 73
to 75), SDRAM A's controller in rows 38 to 54 and SDRAM B's in rows 55 to 92,
and sdram_clk met on all four seeds.

Regions are given to ``flow/pnr.sh`` with ``--pre-place flow/floorplan.py``.
Placement pictures of routed runs are in their records in ``runs/``.

Placement without the region
----------------------------

Without a region the static placer put the capture FIFOs in column 90, next
to the register hops that lead to the capture writer, and pulled the LVDS
alignment logic to column 45, away from its pins (run 6 of
``runs/pnr_closure.rst``), so the word domain reached across a third of the
die to its pins and the four hops shared the last 35 columns. With the region the word domain and the FIFOs sit in columns 2 to
34, and the hops spread from column 21 to 124 (run 8).

The SDRAM and host regions of the first version were dropped: without lane
bands the SDRAM side landed beside its pins without one, and with one the
router did not converge (3,112 and 5,037 wires still overused after 55 and
49 iterations, run 7). The lane bands changed that, and capture and replay
have regions again (above).

Clusters and regions
--------------------

The first version of the script constrained every logic cell whose name
began with a block's prefix. Neither placer legalized with it: the static
placer stayed in strict legalisation, and the heap placer stopped with
"Unable to find legal placement for cell '$nextpnr_CCU2C_1150$CCU2_COMB0'".

The cause is in the names. Yosys names each cell after a net that it drives
or reads, and a flip-flop after its output net, which often belongs to the
block it feeds. A carry chain of one block can hold cells named after a
top-level net, and the packer adds feed-in and feed-out cells of its own
(``$nextpnr_CCU2C_n``). A carry chain, a LUT RAM with its write port, and a
flip-flop with the LUT that drives its ``DI`` are each placed as one cluster.
A cluster whose members carried different regions, or a region on some
members and none on the rest, had no legal location. Runs with one region
at a time showed it: with the SDRAM region alone the heap placer stopped on a
free LUT of the LVDS receiver (``u_lvds.align.evaluating_LUT4_...``), and with
the host region alone on one of the clock-loss monitor, each packed with a
flip-flop named after a net of the constrained block.

The script now joins the cells of each carry chain (through their ``FCI``
and ``FCO`` nets), of each LUT RAM (through their common name) and each
flip-flop with the LUT on its ``DI``, and gives every cell of a cluster the
region of its constrained members. A cluster with members in two regions is
left free and counted. With these clusters the static placer legalized
every seed it placed from run 4 to run 22 but one: seed 3 of run 21 stayed in its second
strict legalisation for 100 minutes until the run's time limit stopped it,
with the same netlist and regions on which seeds 1, 2 and 4 legalized; the
cause was not found. The heap placer still stopped on a flip-flop of the
capture writer, and it was not used further. The script constrains
multipliers as well, and with the lane bands the static placer legalized
every seed of runs A to E of ``runs/pnr_regions.rst``.
