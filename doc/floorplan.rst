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
