Out-of-context timing of one lane
=================================

We placed and routed one ``sync_lane`` on its own to see whether a lane
closes at 68 MHz, a third above the prototype's 51.2 MHz core clock, and how
its resources compare with the requirements' estimates. The units had each
closed alone between 82 and 172 MHz, so the lane run looks for paths that
cross unit boundaries.

The top is ``tb/core/lane_ooc.v``, the lane with the FPGA ``clk_div4`` in
front of it as in ``ofdma_sync_core``. The whole lane is then on one clock,
and the sample port's boundary registers are timed at one core period.

Command, with the seeds placed side by side on one core each (10 minutes
for two seeds, three seeds by default)::

    make -j 2 ooc-coretb CORETB_SEEDS="1 2"

which runs:

- ``yosys synth_ecp5 -top lane_ooc`` for the netlist, and a second
  synthesis with ``-noflatten`` whose ``stat`` gives the figures per unit;
- ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq
  68 --placer static --threads 1 --seed N`` for each seed;
- ``tb/core/ooc_report.py``, which reads the reports, the per-unit
  statistics and the netlist.

Timing
------

The units changed while we ran the lane, so it was run three times. The
first run used the tree before the shared CORDIC and the LUT-RAM queues, the
second commit 7813778 with uncommitted changes to five units, and the third
commit 42fed77.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Seed 3 (MHz)
     - COMB
     - FF
     - EBR
     - MULT18
   * - first
     - 63.30
     - 63.14
     - 57.82
     - 19,117
     - 13,143
     - 33
     - 19
   * - second
     - 69.28
     - stopped
     - not run
     - 12,598
     - 10,596
     - 33
     - 19
   * - 42fed77
     - 68.63
     - 73.39
     - not run
     - 12,913
     - 10,596
     - 33
     - 19

COMB is nextpnr's ``TRELLIS_COMB`` count, so it includes carry cells and
LUT RAM. In the second run the router of seed 2 still had 761 overused wires
after 40 minutes, and we stopped it. The lane at 42fed77 meets 68 MHz on
both seeds, with 0.6 MHz to spare on seed 1.

Every run has the same critical path, in three units and across two of their
boundaries without a register. Seed 1 at 42fed77::

    clk-to-q  4.26  4.26 u_lane.u_map.scanned_mem.mem.0.0.DOB17
    routing   0.84  5.10 u_lane.mr_entry[20]
    routing   0.84  6.12 u_lane.rs_rd_modem[1]
    logic     0.18  7.67 u_lane.u_rotator.grp1_LUT4_Z.F
    logic     0.18  8.77 u_lane.u_state.loop_go_LUT4_Z_D_...
    logic     0.13 11.97 u_lane.u_state.sel_rng_lower_PFUMX_Z_BLUT_LUT4_Z.OFX
    routing   1.06 14.37 u_lane.u_state.mem_wr_addr[1]
    setup     0.20 14.57 u_lane.u_state.record_mem.mem.0.2.ADA6
    6.40 ns logic, 8.17 ns routing

The burst map's scanned-page memory drives its read data straight out of the
EBR (4.26 ns clock to output). The rotator turns the entry into
``rs_rd_modem`` and ``rs_rd`` without a register. The ranging state then uses
``rs_rd`` in the same clock to choose the record memory's read address, to
decide which loop or host read goes ahead, and through ``read_blocks`` to
choose the commit engine's write, which ends at the record memory's write
address. The unit runs did not see the path, because each of them had
registered ports at its boundary.

The lane meets 68 MHz at 42fed77, but with 0.6 MHz to spare on seed 1 the
path is likely to fail again in the full device, where four lanes compete
for routing. It can be cut in two places:

- in the ranging state, by choosing the commit engine's write from
  registered state instead of from the rotator's read in the same clock
  (``read_blocks`` and the write multiplexer). That removes the write port
  from the path and leaves the read address, about 9 ns;
- in the rotator, by registering ``rs_rd`` and ``rs_rd_modem``, if its
  pipeline has a clock to spare before the record is needed.

Registering the map entry after the EBR would also take 4.26 ns off the path,
but it changes the one-clock map read of the lane notes. These are changes to
the rotator and the ranging state, which the core testbench would then
verify.

Resources
---------

Per unit, from the hierarchical synthesis at 42fed77. LUT counts
``LUT4`` plus two per ``CCU2C``. The hierarchical synthesis keeps every
boundary, so its lane total is above nextpnr's flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT18
     - Estimate (LUT, EBR, MULT18)
   * - Ranging correlator with CORDIC
     - 2,007
     - 1,443
     - 5
     - 4
     - 2,400, 5, 4
   * - Window buffer and FFT
     - 3,695
     - 3,959
     - 18
     - 5
     - 4,600, 20, 12
   * - Pilot estimators and loop update
     - 2,688
     - 2,073
     - 4
     - 6
     - 2,800, 3, 6
   * - Subcarrier rotator
     - 704
     - 891
     - 1
     - 4
     - 1,100, 1, 4
   * - Burst map and ranging state
     - 2,449
     - 1,307
     - 5
     - 0
     - 600, 4, 0
   * - Symbol timing
     - 544
     - 434
     - 0
     - 0
     - 
   * - Result merge
     - 164
     - 404
     - 0
     - 0
     - 
   * - Lane
     - 13,726
     - 10,842
     - 33
     - 19
     - 11,500, 33, 26

The lane's EBR count matches the plan. It uses 7 fewer multipliers, because
the FFT shares one multiplier per twiddle stage over the four clocks of a
sample. The burst map and ranging state are four times their estimate, as
their unit note explains. Four lanes at nextpnr's 12,913 COMB take 51,652
of the device's 83,640, against 46,000 in the requirements' table.

Divider-enabled registers
-------------------------

``ooc_report.py`` lists the flip-flops whose clock enable is the divider's
``phase`` (design-review finding R8). There are 26, all in ``sym_timing``
(``rtl/core/sym_timing.v``, the boundary process):

- 24 ``port_data`` bits and ``port_valid``, each loaded straight from its
  ``sample_data`` or ``sample_valid`` port bit with no logic between;
- ``port_toggle``, which loads its own inverse and tells the core clock that
  a sample arrived.

No other register takes ``phase`` as its enable, and none of the 26 is on
the critical path.

Synthesis warnings
------------------

yosys reports conflicting drivers on the 32 bits of ``n`` in
``range_state``. The integer is the loop variable of two combinational
blocks and of the reset branch of a clocked block, so synthesis builds a
register for it that a constant also drives. It does not reach an output,
but each block should have its own loop variable.

Not covered
-----------

- Seed 3 at 42fed77, and seed 2 of the second run.
- Hold timing, which we did not examine.
- Placement with three more lanes around it. The full-device run must show
  whether a lane per vertical quarter holds this figure.
