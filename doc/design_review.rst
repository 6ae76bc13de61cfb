Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second reading of the plan added
cases S1 to S4. Rows D1 to D4 are faults we found ourselves, in the plan
while fixing the formats (D1 to D3) and in the model's performance run (D4).
The changes we made to the plan (ranging detection and width, the
correlator's sums and the fixed window read, the clock-loss threshold and
link training, the step pivot, the shared CORDIC and result merge, and the
host-requested resets) were then reviewed by a reviewer who had no part in
them, which gave rows C1 to C5. The timing work on the full device moved the
capture crossing beside the LVDS pins, gave the word domain local resets and
pipelined the SDRAM command decision, and a reviewer who had no part in these
changes worked them through, which gave rows X1 to X4. The plan for the
sampling-clock drift change was read by a reviewer who had no part in it,
which gave rows DR1 to DR5, and rows D5 and D6 are faults we found ourselves
while building that change. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A clock-alive flop toggled every word clock is a 51.2 MHz square wave sampled at 51.2 MHz. At 100 ppm the synchronized level holds for about 98 us, and forever with a shared reference, so a 64-clock detector stops every capture.
     - high
     - The toggle comes from a counter bit and changes every 8 word clocks (4 core clocks). Loss is declared after 7 core clocks without an edge (S4).
     - ``tb/lvds`` clock-loss runs at 0 and +-100 ppm with no loss and a real loss flagged in bound; top-level run in ``tb/top``
   * - R2
     - A modem with two groups in a symbol (any grant across DC) is committed per group, so its second group is rotated with the first group's update and theta advances twice. At eps = 0.2 and L = 128 that is 1.34 rad.
     - high
     - Sums accumulate over all of a modem's groups, one commit follows its last group, and the rotator uses the record as it stood at symbol start.
     - case ``r2_groups`` bit-exact in ``tb/core``; ``tests/model`` pilot and lane tests
   * - R3
     - Units after the FFT run about three symbols behind the input, so switching map and prefix on the input counters gives symbols 5 to 7 the next frame's owners and the wrong phase step.
     - high
     - Every symbol carries frame, symbol, prefix and page through the window buffer and FFT, units after the FFT switch on the tag, and ranging results are applied when their frame's last symbol leaves the rotator.
     - case ``r3_changes`` bit-exact in ``tb/core``, with a prefix and a map change on every port and a ranging frame followed by the modem's data burst
   * - R4
     - The correlator sees the whole band. Data modems in the ranging symbols bias the estimate, and a 16-subcarrier burst at 20 dB pilot SNR has about -1 dB time-domain SNR, so the metric (0.19) never crosses the threshold.
     - high
     - Ranging frames are exclusive and at least 16 minislots wide. The search on symbol 0 uses M = 0.35, and detection is confirmed on P and R summed over the 8 symbols at M = 0.42 (derivation in ``doc/spec.rst``).
     - model performance run (``runs/model_performance.rst``) at all three prefixes, with the one-minislot negative case
   * - R5
     - A reset of one domain alone desynchronizes its crossings: a FIFO replays stale entries, a toggle receiver reruns the last request, a request caught by the reset is never answered.
     - high
     - A crossing is reset as a whole, both FIFO ends empty before either is released, toggle receivers take the request as seen at release, and a request caught by a reset times out with an error.
     - ``tb/cdc`` reset tests; reset tests in ``tb/sdram``, ``tb/host``, ``tb/lvds``; domain resets through SYS_RESET in ``tb/top``
   * - R6
     - Two map pages give the host one frame (1.36 ms) to load the next. A host pause leaves a half-written page and pilot updates land in the wrong records unflagged. Results drop silently.
     - medium
     - Eight frame pages per port indexed by frame number. A missing or incomplete page runs the frame with no owners and counts it. The results FIFO counts drops.
     - case ``late_map`` (model and ``tb/core``); results overflow in ``tb/host``
   * - R7
     - When alpha changes between two symbols, the pilot at bin k moves by k * dalpha. A 0.4-sample timing residual at bin 1,600 reads as a 0.295-spacing carrier error.
     - medium
     - The slope pivots at the modem's centre, and the step estimator removes (k - k_m) * dalpha before the angle.
     - case ``r7_timing_step`` in the model tests and ``tb/core``
   * - R8
     - nextpnr has no multicycle exception, so logic on the divided clock gets 19.5 ns instead of 78 ns.
     - medium
     - Only the sample port's boundary registers are on the divided clock, enabled by the divider's phase, with no logic between them. All processing runs on the core clock.
     - lane out-of-context run (``runs/lane_ooc.rst``) listing the phase-enabled registers
   * - S1
     - One modem on all 2,048 bins: a slope from adjacent pilot pairs was estimated at 9 rad rms at the band edge, so the rotated subcarriers would be useless while bit-exact tests pass.
     - medium
     - The figure is too high, because the sum of adjacent products telescopes: the model measures 0.086 rad rms per symbol. The slope spacing still widens with the modem's stage (8, 64, 512 bins) once the residual is small, which gives 0.017 rad.
     - ``test_slope_error_at_band_edge_by_stage`` in ``tests/model``; case ``wide_grant``
   * - S2
     - A data pair one bit later than the frame pair cannot be aligned from the frame pair alone, and a pair with constant data has no edges for the eye search.
     - high
     - The front end sends 0x2D on every data pair and 0xE0 on the frame pair while training, after its clock starts and while the FPGA raises ``lvds_train_req``. The frame pair returns to 0xF0 to end training.
     - ``tb/lvds`` alignment with random skew up to one bit period
   * - S3
     - A grant that widens moves the modem's centre, and a rotation pivoted at the old centre jumps by 16 * 2 pi * 100 / 2,048 rad, read as a 0.2-spacing carrier error. A minislot that passes to another modem gives a step product of two modems.
     - high
     - The rotation is theta + k * alpha, so a new centre needs no correction. The step estimator pivots at the centre of the previous commit, and skips pilots whose previous owner differs.
     - case ``grant_change`` in the model tests and ``tb/core``
   * - S4
     - A 1 us clock dropout is 51 core clocks and stays below a 64-clock limit, so about 51 samples per port vanish and capture joins the parts.
     - high
     - Loss after 7 core clocks without an edge, and capture checks the frame word of every sample and ends with the cause recorded on a mismatch.
     - ``tb/lvds`` 1 us dropout; frame-error end of capture in ``tb/sdram``
   * - D1
     - The phase step of the first symbol after a prefix change spans the old prefix, so dividing by the new N + L misreads the carrier offset.
     - medium
     - The loop update uses the previous symbol's prefix.
     - case ``r3_changes``
   * - D2
     - A ranging frame's last P value needs samples of the next frame. If the correlator restarted its sums at a prefix change, that value would be wrong.
     - medium
     - The correlator keeps the sums of all three prefixes and never restarts them.
     - case ``r3_changes``
   * - D3
     - A window read that starts N + 1.5 L after the symbol would overlap the previous read after a change from 512 to 128.
     - medium
     - Every read starts 3,072 samples after the symbol, whatever the prefix.
     - case ``r3_changes``
   * - D4
     - Detection on symbol 0 alone: one-minislot ranging bursts were detected in 7 of 100 runs at prefix 128, and 8 of 500 eight-minislot bursts were missed. A burst on 16W subcarriers has only about 16 W L / N independent products per symbol.
     - high
     - Confirmation on the eight-symbol sums of P and R, and a narrowest ranging burst of 16 minislots.
     - model performance run (``runs/model_performance.rst``), before-and-after table
   * - C1
     - The SYS_RESET request toggles survive the button, but the receiver cleared its seen flags on reset, so after a host reset and then the button every requested domain got a second, runt reset (sdram_rst_n high for two clocks, then low for 690 ns).
     - low
     - The first reference clock after the release takes the synchronized toggles as seen without acting on them.
     - Icarus run of ``reset_ctrl``: one SYS_RESET with bits 1 and 3, then the button, gives one release per domain
   * - C2
     - The specification still described four-deep result queues, and RESULT_DROP_COUNT summed five saturating counters into 18 bits while the interface said 16.
     - low
     - The specification describes one held record per source, and the register is the sum saturated at 0xFFFF.
     - ``tb/core`` register reads; specification text
   * - C3
     - The 32-bit count of samples since enable wraps after 2^32 samples, 84 s at 51.2 Msps in silicon. The window buffer and correlator take a zero count as a new enable, cut the read in progress, and the next symbol's phase step pairs with the wrong pilots (up to 0.11 of a spacing per modem).
     - medium
     - A registered strobe with the first sample after enable restarts the window buffer and the correlator, and the correlator masks samples from before enable with its own count that stops at 2,048. The counts then wrap freely. A step pairs only pilots of consecutive symbols in (frame, symbol) order. The prototype cannot reach the wrap (335 s at 12.8 Msps against a 437 ms replay), so the core testbench presets the count.
     - case ``count_wrap`` bit-exact in ``tb/core``, each port crossing 2^32 at a different prefix during a window read, a ranging search or a confirmation; the lost symbol in ``tb/pilot``
   * - C4
     - The performance record still said the bursts were 8 minislots wide.
     - low
     - Corrected.
     - ``runs/model_performance.rst``
   * - C5
     - The 16-bit frame number wraps every 65,536 frames, 22.3 s at prefix 128 in silicon. Frame 0, symbol 0 after the wrap follows frame 65,535, symbol 7, but the pilot estimator took sequence number 0 for the first symbol after enable and dropped its phase step, once per lane at every wrap.
     - low
     - The first-sample strobe marks the start of a stream in the pilot estimator, and the first symbol 0 after it has no steps, whatever its frame number. Symbols of the earlier stream still in the FFT come before it. The wrap then pairs like any other consecutive symbols. The prototype cannot reach it (89 s at 12.8 Msps against a 437 ms replay), so the core testbench presets the first frame number as well as the count.
     - case ``count_wrap`` bit-exact in ``tb/core``, ports 0, 1 and 2 crossing the frame number wrap at prefixes 128, 256 and 512; the chain mode of ``tb/pilot``; lane starts in ``tb/unit/tb_pilot_est.sv``
   * - X1
     - A word-domain reset asserted the capture FIFOs' read-side reset in the middle of an ``sdram_clk`` cycle. The credit count and the first hop of the crossing, which that reset does not clear, could take a mix of old and new values: with 0.6 ns more route to one flop and the reset 0.3 ns before an edge, the loop's credits went from 16 to 19 over three resets, and with 18 credits every capture skipped 16 samples unflagged.
     - high
     - Each side of the dual-clock FIFO, and of the register handshake, takes the other domain's reset through two flops on its own clock and keeps an asynchronous assertion only for its own reset. A push into a full near FIFO sets a sticky ``SDRAM_STATUS`` bit. The post-route crossing check bounds reset and enable pins too.
     - ``tb/cdc`` edge, order and refusal checks with resets at random sub-cycle offsets; credit total and overflow flag checked every clock in ``tb/sdram/tb_capture_replay.sv``; ``flow/check_crossings.py`` on every release seed
   * - X2
     - The note counted 534 entries held for the capture writer, but the hops and the near FIFO share the 16 credits.
     - low
     - Corrected to 530, and 183 entries (3.57 us) of room at a burst start.
     - ``doc/units/capture_replay.rst``
   * - X3
     - After a word reset the writer can act on a stale level for up to 8 clocks (4 hops, the level register and its 3-stage decision), not the 4 the note gave. The outcome, cause 3, is as documented.
     - low
     - Corrected in the note.
     - ``tb/sdram/tb_capture_replay.sv`` level check
   * - X4
     - The pilot estimator took sequence number 0 for the first symbol after enable, so the frame-number wrap lost one phase step per lane.
     - low
     - As row C5.
     - as row C5
   * - DR1
     - No clock for the extrapolation. The rotator drives its record read one clock after the map names the owner and takes the record two clocks later, so ``drift * elapsed`` cannot be formed after the request, and no ranging-state port carries ``t_start``.
     - high
     - The rotator forms ``alpha_x`` on its two group multipliers, two partial products ahead of ``k * alpha_x``, and its phase leaves two clocks later with the record read unchanged. The lookahead in the ranging state was set aside because its registers alone (113 flip-flops) nearly filled the 140 that the burst map and ranging state may grow by. Every changed unit meets the growth bar (``runs/unit_sizes.rst``).
     - cases ``drift_modems`` (one-minislot grants, record reads 64 clocks apart, a grant across DC), ``drift_host`` (host writes 28 and 68 clocks before a rotator read and one between a loop read and its write) and ``drift_ranging`` (a ranging write 499 clocks before the owner's next read) bit-exact in ``tb/core``; ``alpha_x`` checked in ``tb/map/tb_rotator.sv``; ``make unit-sizes``
   * - DR2
     - A modem at +50 ppm estimated at 43 ppm and silent for 24 frames at prefix 512 returns 3.38 samples off, which reads -0.97 rad at ``D = 512``, and the loop settles 4.00 samples off for good.
     - high
     - Every record read caps the stage by elapsed time, at ``2^17`` for stage 2 and ``2^20`` for stage 1 from a 7 ppm drift-error bound, and ``e = -2^31`` gets stage 0 and no extrapolation. The model follows the same rule.
     - gap case of the drift performance run (``runs/model_performance.rst``): with the cap the bursts settle, without it every one settles 4.00 samples off; case ``drift_host`` with elapsed times on both sides of each cap; ``tests/model`` cap tests; a removed cap planted in ``tb/unit``
   * - DR3
     - A drifting modem ranged again keeps its drift but gets the slope measured on symbol 0, eight symbols before it applies. At 50 ppm the modem has moved 0.87 to 1.02 samples, and the integrator overshoots to 66 to 105 ppm.
     - medium
     - The ranging write reads the record's ``ranged`` and ``drift`` in the commit engine's order and advances the slope by ``drift * (2^5 + 2^(1+c))``, the frame's walk, which is exact with nine fraction bits.
     - case ``drift_ranging`` bit-exact in ``tb/core`` at every prefix; re-ranging set of the drift performance run; ``tests/model`` ranging tests; the advance removed, planted in ``tb/unit``
   * - DR4
     - Read as unsigned, the elapsed time of a record whose ``t_ref`` is 5,000,000 samples ahead of the rotator adds ``2^31`` slope units (1,024 samples), a whole number of turns at every spacing, so the error is invisible and permanent.
     - medium
     - ``e`` is signed 32 bits, the product is formed modulo ``2^41`` before ``rnd(., 9)``, and ``e = -2^31`` gets no extrapolation.
     - case ``drift_host`` with ``t_ref`` 5,000,000 samples ahead, ``-2^31`` and ``2^31 - 1`` bit-exact in ``tb/core``; elapsed-time corners in ``tb/map/tb_rotator.sv``; unsigned elapsed planted in ``tb/unit`` and in the model tests
   * - DR5
     - The slope target passes a false lock, because the edge error of a ``W``-minislot grant is a whole number of turns when the timing error is a multiple of ``256 / W`` samples.
     - medium
     - The slope error is taken unwrapped, from the applied slope in samples against the generator's ``tau``, and the burst set includes silences on both sides of each cap.
     - drift performance run: the gap case without the cap fails at 12.6 rad rms where a wrapped measure would read near 0
   * - D5
     - The drift integrator as planned took every consecutive slope residual. A reading at ``D = 8`` carries 64 times the slope noise of one at ``D = 512``, so a narrow grant moved the drift by tens of ppm per commit up to the 122 ppm limit, and ``eps21`` took up ``k_m`` times the error. The release 1.0 carrier run fell from 98.8, 99.6 and 99.6% to 65.6, 67.4 and 74.0%.
     - high
     - The drift takes the residual weighted by ``D / 512``, only at ``D >= 64`` and below half a sample, which is twice the lag that a 50 ppm walk leaves in the first-order loop.
     - carrier performance run back at 98.8, 99.6 and 99.6% (``runs/model_performance.rst``); ``tests/model/test_loop.py`` weighting, spacing and half-sample tests
   * - D6
     - The commit engine of release 1.0 deadlocked when the loop update's read of a record came one clock after a host ``REC_FLAGS`` commit to that record was queued: the host waited for the loop's lock and the loop's read waited for the host.
     - high
     - A loop commit arrives at its read. Writes to that record queued before the read go first, and those that arrive after it wait for the loop's write, so neither waits for the other.
     - that clock in ``tb/map/tb_range_state.sv``
