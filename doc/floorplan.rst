Floorplan
=========

The LFE5U-85F has 126 columns and 95 rows of tiles. Its 208 EBR sit in rows
22, 46, 70 and 82 and its 156 multipliers in rows 10, 34 and 58, each row
across the whole width, so every lane can reach block RAM and multipliers in
whatever columns it is placed. A lane needs 33 EBR and 19 multipliers (the
plan's 26 before the shared CORDIC), against 52 EBR and 39 multipliers in a
quarter of the columns.

The I/O fixes three places on the die:

- the LVDS receiver beside bank 6, in the lower half of the left edge;
- the two SDRAM controllers and capture and replay beside banks 2 and 3,
  which take the whole right edge;
- the USB bridge, register bank, results FIFO and trace buffer beside bank 1
  on the top edge.

``flow/floorplan.py`` is a nextpnr pre-place script. It keeps the word
domain and the capture FIFOs in one rectangle beside bank 6, and leaves the
rest to the placer: the SDRAM side and the host blocks follow their pins, and
the core spreads its four lanes over the rest of the die.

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

Regions are given to ``flow/pnr.sh`` with ``--pre-place flow/floorplan.py``.
The placement picture of each routed run is in its record in ``runs/``.

Placement without the region
----------------------------

Without a region the static placer put the capture FIFOs in column 90, next
to the register hops that lead to the capture writer, and pulled the LVDS
alignment logic to column 45, away from its pins (run 6 of
``runs/pnr_closure.rst``), so the word domain reached across a third of the
die to its pins and the four hops shared the last 35 columns. With the region the word domain and the FIFOs sit in columns 2 to
34, and the hops spread from column 21 to 124 (run 8).

The SDRAM and host regions of the first version are gone. The SDRAM side
lands beside its pins without one, and with one the router did not converge:
3,112 and 5,037 wires were still overused after 55 and 49 iterations (run 7).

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
capture writer, and it was not used further.
