Lane unit sizes before the drift change
=======================================

The drift change may grow the pilot estimators with the loop update, the
burst map with the ranging state, and the rotator by a tenth of their LUTs
and FFs, and none of them may gain a block RAM or a multiplier. We measured
each unit alone at ``a45fbd1`` (release 1.0) before any RTL changed, with::

    make unit-sizes

which runs ``flow/unit_sizes.py``. Each unit is synthesized on its own with
``synth_ecp5 -nowidelut`` (Yosys 0.69) and packed by ``nextpnr-ecp5
--out-of-context --pack-only`` (nextpnr 0.11.1). LUTs are the packed
``TRELLIS_COMB`` cells, so every LUT4, both halves of each carry cell and the
LUTs of LUT RAM are counted. The figures are in
``runs/unit_sizes_a45fbd1.json``, written by the same script with
``--write``, and the target compares every later run against them. It fails
when a group passes 110% of its LUTs or FFs, or gains an EBR or a
multiplier. A baseline with the rotator at 700 LUTs made it fail (886 against
a limit of 770), as it should.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT18
   * - ``pilot_est``
     - 1,664
     - 1,079
     - 4
     - 4
   * - ``loop_update`` with ``loop_norm``
     - 1,486
     - 1,012
     - 0
     - 2
   * - ``burst_map``
     - 863
     - 372
     - 2
     - 0
   * - ``range_state``
     - 1,016
     - 1,034
     - 3
     - 0
   * - ``rotator``
     - 886
     - 899
     - 1
     - 4

.. list-table::
   :header-rows: 1

   * - Group
     - LUT (limit)
     - FF (limit)
     - EBR
     - MULT18
   * - Pilot estimators and loop update
     - 3,150 (3,465)
     - 2,091 (2,300)
     - 4
     - 6
   * - Burst map and ranging state
     - 1,879 (2,066)
     - 1,406 (1,546)
     - 5
     - 0
   * - Subcarrier rotator
     - 886 (974)
     - 899 (988)
     - 1
     - 4

The CORDIC that the loop update shares with the correlator is not part of
any group, because the change does not touch it.

After the drift change
----------------------

``make unit-sizes`` in run 26 (``make release`` at ``ca2ae58``), against the
figures above:

.. list-table::
   :header-rows: 1

   * - Group
     - LUT before, after (limit)
     - FF before, after (limit)
     - EBR
     - MULT18
   * - Pilot estimators and loop update
     - 3,150, 3,362 (3,465)
     - 2,091, 2,152 (2,300)
     - 4, 4
     - 6, 6
   * - Burst map and ranging state
     - 1,879, 2,032 (2,066)
     - 1,406, 1,466 (1,546)
     - 5, 5
     - 0, 0
   * - Subcarrier rotator
     - 886, 904 (974)
     - 899, 938 (988)
     - 1, 1
     - 4, 4

Every group is within its limit, and no group gained a block RAM or a
multiplier. ``pilot_est`` did not change, so the first group's growth is the
loop update's (1,486 to 1,698 LUTs). The burst map with the ranging state
keeps the least margin, 34 LUTs.
