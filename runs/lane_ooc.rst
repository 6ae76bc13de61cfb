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

Command, with the seeds placed side by side on one core each (about 14
minutes for three seeds on a loaded machine)::

    make -j 3 ooc-coretb

which runs:

- ``yosys synth_ecp5 -top lane_ooc`` for the netlist, and a second
  synthesis with ``-noflatten`` whose ``stat`` gives the figures per unit;
- ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq
  68 --placer static --router router2 --threads 1 --seed N`` for each seed;
- ``tb/core/ooc_report.py``, which reads the reports, the per-unit
  statistics and the netlist. It fails a seed below 68 MHz or without a clock
  in its report, and fails the run if any block RAM's read data reaches the
  same RAM's address, data or enables through logic alone.

The runs up to 42fed77 used nextpnr's default router (router1). From 867b8cd
on, the lane uses router2 as the full-device flow does.

Timing
------

The units changed while we ran the lane, so it was run several times. The
first run used the tree before the shared CORDIC and the LUT-RAM queues, the
second commit 7813778 with uncommitted changes to five units, and the third
commit 42fed77. The last two rows are the burst map scan before and after
its pipeline (see below), both with router2.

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
   * - 867b8cd
     - 73.58
     - 77.08
     - 74.15
     - 12,635
     - 10,604
     - 33
     - 19
   * - commit a8d3aea plus the burst map and ranging state changes of the following commit
     - 85.38
     - 80.03
     - 83.84
     - 12,749
     - 10,703
     - 33
     - 19
   * - e48b1f5 (drift, restart and crossing RTL)
     - 77.53
     - 78.65
     - 70.04
     - 13,281
     - 10,859
     - 33
     - 19

COMB is nextpnr's ``TRELLIS_COMB`` count, so it includes carry cells and
LUT RAM. The lane RTL of e48b1f5 was run with ``make -j 4 ooc-coretb`` on a
checkout of 94c9246, whose core RTL is the same. The drift change took the
lane from 80 to 85 MHz down to 70 to 79 MHz, and the ranging state's record
write is again the worst path on all three seeds: from the loop update's
``lu_rd`` or the commit engine's modem compare, through the loop and
snapshot read grants and the slot choice, to the write data or address of
``record_mem`` (12.9, 12.7 and 14.3 ns, of which 9.9, 9.9 and 11.2 ns
routing). Seed 3 meets 68 MHz by 2.0 MHz. In the second run the router of seed 2 still had 761 overused wires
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
verify. Commit 2327024 registered the rotator's record read, and the path
has not been critical since.

Burst map scan
~~~~~~~~~~~~~~

At 867b8cd every seed's critical path ran from the burst map's auxiliary
memory back into the same memory. It was also the worst core_clk path of the
full device (18.6 ns on seed 4 at 2327024). Seed 1 at 867b8cd::

    clk-to-q  4.10  4.10 u_lane.u_map.aux_mem.mem.0.0.DOA6
    routing   1.49  5.59 u_lane.u_map.aux_rd_data[6]
    logic     0.13  5.89 u_lane.u_map.raw_PFUMX_Z_4_BLUT_LUT4_Z.OFX
    logic     0.18  9.75 u_lane.u_map.aux_rd_LUT4_Z_C_LUT4_Z_1.F
    routing   1.29 13.42 u_lane.u_map.aux_rd_addr[5]
    setup     0.17 13.59 u_lane.u_map.aux_mem.mem.0.0.ADB10
    6.20 ns logic, 7.39 ns routing

The scan took the entry straight from the memory output (``raw``), compared
its owner with the current one, and from that chose the table read address
and the flush or table-clear write in the same clock. The post-reset clear
counter's step also depended on it. The memory's 4.1 ns clock to output
therefore sat at the head of 10 to 11 logic levels that ended at its own
address, data and enables.

We pipelined the scan (``rtl/core/burst_map.v``, described in the unit note
on the burst map):

- every read lands in a register (``word`` and ``tail`` for entries,
  ``aux_q`` for table words) before any logic uses it;
- every write, the host's read-modify-write included, is decided one clock
  and made from the ``aux_wr`` registers in the next;
- the next entry word is fetched in a spare port clock, so most pages scan
  faster than before. The worst page (two owners alternating) rises from
  453 to 555 clocks in ``tb_burst_map``, against 600 in the specification.

``ooc_report.py`` now fails a netlist in which any block RAM's read data
reaches its own inputs through logic alone. On the 867b8cd netlist it lists
``aux_mem`` with 59 such pins, and on the new netlist none.

.. list-table::
   :header-rows: 1

   * - Seed
     - 867b8cd (MHz)
     - Worst path
     - After (MHz)
     - Worst path
   * - 1
     - 73.58
     - ``aux_mem`` to ``aux_mem``, 11 levels, 13.59 ns
     - 85.38
     - rotator ``rs_rd`` register to ranging state record write data, 10
       levels, 11.71 ns (9.35 ns routing)
   * - 2
     - 77.08
     - ``aux_mem`` to ``aux_mem``, 10 levels, 12.97 ns
     - 80.03
     - ``map_latch_frame`` register through the page header LUT RAM read,
       ``latch_take`` and ``header_ok`` to the same LUT RAM's write
       address, 13 levels, 12.49 ns (9.91 ns routing)
   * - 3
     - 74.15
     - ``aux_mem`` to ``aux_mem``, 11 levels, 13.49 ns
     - 83.84
     - FFT stage 2 line memory to the butterfly's saturated output
       register, through one 16-bit carry chain, 11.93 ns

Both runs used ``make -j 3 ooc-coretb`` with router2. The "after" run used
commit 867b8cd with only the burst map, ``mk/coretb.mk`` and
``tb/core/ooc_report.py`` changed, so the changes that other units had in
the working tree at the time are not in it. The lane now meets 68 MHz on
all three seeds with at least 12 MHz to spare. The next three paths are
each in a different unit, and none starts at an EBR output feeding the same
EBR. They can be cut as follows, if the full device needs it:

- seed 1, by choosing the commit engine's write in the ranging state from
  registered state instead of from ``rs_rd`` in the same clock;
- seed 2, by registering the page header write (slot, data and strobe), since
  a header written one clock later is still written before the slot can be
  latched, because the slot is scanning;
- seed 3, by registering the FFT line memory's read data before the
  butterfly's shared adder and saturation, if its four-clock schedule has
  room for the extra clock.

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

Drift change
------------

The drift change adds ``drift * elapsed`` and ``alpha_x`` to the rotator, the
drift update to the loop update and the ranging read of ``drift`` to the
ranging state. ``make -j 3 ooc-coretb`` on a clean checkout of ``c7c8c81``:

.. code-block:: text

   report_s1.json: clk achieved 76.3 MHz against 68.0, COMB 13512, FF 10856, EBR 33, MULT18 19
   report_s2.json: clk achieved 82.7 MHz against 68.0, COMB 13512, FF 10856, EBR 33, MULT18 19
   report_s3.json: clk achieved 81.4 MHz against 68.0, COMB 13512, FF 10856, EBR 33, MULT18 19
   4 passed, 0 failed

The lane keeps its 33 EBR and 19 multipliers. Runs on the RTL of the working
tree before that commit, with the first drift rule in the loop update, gave
76.9, 78.7 and 68.4 MHz. Their worst paths ran from the rotator's registered
record request into the ranging state's memory address, 12.3 of 14.6 ns in
routing on seed 3, and one earlier run at 67.2 MHz had a host write into the
record memory's data as its worst path. Those paths sit between units that
the full device places apart, so the closure run must show them again.

Synthesis warnings
------------------

Up to 867b8cd yosys reported conflicting drivers on the 32 bits of ``n`` in
``range_state``. The integer was the loop variable of two combinational
blocks and of the reset branch of a clocked block, so synthesis built a
register for it that a constant also drove. Each block now has its own loop
variable, and ``synth_ecp5 -nowidelut -top range_state`` gives the same
counts (864 LUT4, 63 CCU2C, 1,034 flip-flops) without the warning. The
"after" lane run was synthesized before this change.

Not covered
-----------

- Seed 3 at 42fed77, and seed 2 of the second run.
- The lane with the other units' uncommitted changes of the same working
  tree (symbol timing, correlator, window buffer, pilot estimator).
- Hold timing, which we did not examine.
- Placement with three more lanes around it. The full-device run must show
  whether a lane per vertical quarter holds this figure.
