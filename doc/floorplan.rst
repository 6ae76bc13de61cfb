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

``flow/floorplan.py`` is a nextpnr pre-place script that keeps these blocks
in rectangles beside their banks. The core is left free: the placer spreads
its four lanes over the rest of the die.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Columns
     - Rows
   * - ``lvds``
     - ``u_lvds``
     - 0 to 34
     - 36 to 94
   * - ``sdram``
     - ``u_capture``
     - 92 to 126
     - 2 to 94
   * - ``host``
     - ``u_bridge``, ``u_regbank``, ``u_results``, ``u_trace``
     - 36 to 90
     - 0 to 24

Regions are given to ``flow/pnr.sh`` with ``--pre-place flow/floorplan.py``.
The placement picture of each routed run is in its record in ``runs/``.

Clusters and regions
--------------------

The first version of the script constrained every logic cell whose name
began with a block's prefix. Neither placer legalized with it: the static
placer stayed in strict legalisation, and the heap placer stopped with
"Unable to find legal placement for cell '$nextpnr_CCU2C_1150$CCU2_COMB0'".

The cause is in the names. Yosys names each cell after a net that it drives
or reads, so a carry chain of one block can hold cells named after a
top-level net (``lvds_ready_LUT4_..._CCU2C_S0$CCU2_COMB1``), and the packer
adds feed-in and feed-out cells of its own (``$nextpnr_CCU2C_n``). A carry
chain and a LUT RAM with its write port are each placed as one cluster, and
both placers choose the cluster's location from its root cell alone. A
cluster whose root was free while some of its members were bound to a region
therefore had no legal location in most of the die, and the legaliser kept
trying.

The script now joins the cells of each carry chain (through their ``FCI``
and ``FCO`` nets) and of each LUT RAM (through their common name), and gives
every cell of a cluster the region of its constrained members. A cluster
with members in two regions would be left free and counted; there are none.
On the netlist of commit ``2327024`` it constrains 2,108 cells to ``lvds``,
5,844 to ``sdram`` and 3,617 to ``host``.
