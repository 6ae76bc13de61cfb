Lane unit boundaries
====================

``sync_lane`` connects its units with the signals below. All run on the core
clock. A strobe is high for one clock. Tags are packed as in the
specification's symbol tag table (73 bits).

Symbol timing to correlator and window buffer
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``s_en``
     - 1
     - strobe, one input sample (one clock in four)
   * - ``s_i``, ``s_q``
     - 12 each
     - the sample, zero before enable and on underrun
   * - ``s_nin``
     - 32
     - samples since enable, counting this one from 0
   * - ``s_n``
     - 32
     - local index ``n`` (signed, negative during ``START_OFFSET``)
   * - ``s_sym_start``
     - 1
     - this sample starts a symbol (with ``s_en``)
   * - ``s_frame_start``
     - 1
     - this sample starts a frame (with ``s_en``)
   * - ``s_tag``
     - 73
     - tag of the symbol this sample belongs to, ``win_shift`` zero; valid from ``s_sym_start`` on

At a frame start, symbol timing asks the burst map for slot ``frame mod 8``
with ``map_latch`` and ``map_latch_frame``. The burst map answers in the same
clock with ``map_latch_ok`` and the header's ``map_ranging`` and
``map_ranging_owner``, and marks the slot in use when ``map_latch_ok`` is
high.

Correlator outputs
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``corr_win_valid``
     - 1
     - level, a detection holds for ``corr_win_frame``
   * - ``corr_win_frame``
     - 16
     - frame of the detection
   * - ``corr_win_shift``
     - 10
     - ``tau_hat``
   * - ``rr_valid``
     - 1
     - strobe, a ranging result is ready (after symbol 7's last needed sample)
   * - ``rr_frame``, ``rr_owner``, ``rr_detected``, ``rr_candidate``, ``rr_tau``, ``rr_lm``, ``rr_phi``
     - 16, 8, 1, 1, 10, 16, 24
     - the result

The correlator reads ``corr_thresh`` and ``corr_confirm`` (CORR_THRESH and
CORR_CONFIRM) at the ranging frame's first sample.

``corr_win_valid`` is high before the window read of the frame's symbol 0
starts (``n = T_0 + 3072``) and stays high until that frame's symbol 7 has
been read.

Window buffer to FFT
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``w_valid``
     - 1
     - strobe, one window sample
   * - ``w_i``, ``w_q``
     - 12 each
     - the sample
   * - ``w_first``
     - 1
     - first sample of a symbol's window
   * - ``w_tag``
     - 73
     - tag, with ``win_shift`` set, valid with ``w_first``

FFT to rotator
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``f_valid``
     - 1
     - strobe, one bin, at most one every four clocks
   * - ``f_bin``
     - 11
     - bin index, 0 to 2,047 in order
   * - ``f_i``, ``f_q``
     - 18 each
     - bin value
   * - ``f_tag``
     - 73
     - tag, valid with every bin

Rotator ports
-------------

The rotator reads the map with ``mr_slot[2:0]`` and ``mr_minislot[6:0]`` and
gets ``mr_entry`` one clock later: ``{owned, owner[7:0], last, km[10:0]}``
(21 bits, ``owned`` in the top bit). It reads a record with ``rs_rd`` and
``rs_rd_modem[7:0]`` and gets ``rs_rd_valid`` and ``rs_rd_record`` at most
two clocks later. The record is packed
``{ranged, stage[1:0], dalpha[31:0], alpha[31:0], eps21[23:0], t_ref[31:0],
theta_ref[31:0]}``, 155 bits, ``theta_ref`` in the low bits.

Rotator to pilot estimator and trace
------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``r_valid``
     - 1
     - strobe, one rotated bin
   * - ``r_bin``
     - 11
     - bin index
   * - ``r_i``, ``r_q``
     - 18 each
     - rotated value
   * - ``r_tag``
     - 73
     - tag
   * - ``r_eligible``
     - 1
     - owned by a ranged modem in a valid, non-ranging frame
   * - ``r_owner``, ``r_last``, ``r_km``
     - 8, 1, 11
     - map entry of the bin's minislot
   * - ``r_stage``, ``r_dalpha``
     - 2, 32
     - from the owner's record as read at its group start
   * - ``r_symbol_done``
     - 1
     - strobe after bin 2,047 of a symbol, with ``r_tag`` of that symbol

Pilot estimator to loop update
------------------------------

``cr_valid`` strobes one commit request: ``cr_modem[7:0]``,
``cr_zstep_i``, ``cr_zstep_q``, ``cr_zslope_i``, ``cr_zslope_q`` (40 bits
each), ``cr_nstep[8:0]``, ``cr_nslope[8:0]``, ``cr_stage[1:0]``,
``cr_km[10:0]``, ``cr_lprev[1:0]`` and ``cr_tag``. The same strobe marks the
modem's commit pending in the ranging state. The loop update takes one
request every 64 clocks. A request that arrives while one is being served
waits in a two-entry queue.

The pilot estimator strobes ``map_release`` with ``map_release_slot[2:0]``
when symbol 7 of a frame has left it.

Loop update and ranging state
-----------------------------

The loop update reads a record with ``lu_rd`` and ``lu_modem`` and gets
``lu_rd_valid`` and ``lu_record``. The read locks the record against host
writes. It writes with ``lu_wr``, ``lu_modem`` and ``lu_wr_record`` and gets
``lu_wr_ack``, which also clears the pending mark and the lock. It emits
commit result records on ``lu_res_valid`` and ``lu_res_data[127:0]``.

The ranging state queues correlator results (two entries) and applies one
when ``r_symbol_done`` shows symbol 7 of its frame. It emits the ranging
result record on ``rs_res_valid`` and ``rs_res_data[127:0]``.

Unit widths and counters
------------------------

Each unit exposes its counters as 16-bit or 32-bit outputs with a clear
strobe from the lane registers: the correlator its detection and miss counts,
the burst map ``LATE_MAP_COUNT`` and ``MAP_BUSY_COUNT``, the ranging state
``HAZARD_COUNT``, the loop update ``COMMIT_COUNT`` and symbol timing
``UNDERRUN_COUNT``.

Shared CORDIC
-------------

Each lane has one ``cordic_vec``, in ``cordic_share``, which serves the loop
update first and the correlator second, one angle at a time. A unit that needs
an angle raises ``<unit>_cordic_req`` with ``<unit>_cordic_x[19:0]`` and
``<unit>_cordic_y[19:0]`` and holds all three until ``<unit>_cordic_done``
strobes. ``cordic_phi[23:0]`` is valid in that clock and holds until the next
angle completes. The unit may raise its request again in the clock after the
strobe, with new inputs, for its next angle. One angle takes 24 clocks from
the start, plus the wait for an angle of the other unit in progress.

.. list-table::
   :header-rows: 1

   * - Unit
     - Request
     - Inputs
     - Done
   * - loop update
     - ``loop_cordic_req``
     - ``loop_cordic_x``, ``loop_cordic_y``
     - ``loop_cordic_done``
   * - ranging correlator
     - ``corr_cordic_req``
     - ``corr_cordic_x``, ``corr_cordic_y``
     - ``corr_cordic_done``
