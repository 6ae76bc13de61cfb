    // RELEASE RUNS
    // Both runs take milliseconds of replay, so they run only at a release.
    // The front end sends its counting pattern at 0 ppm.
`ifndef NETLIST
    localparam int  FRAME_SAMPLES = 8 * (2048 + 128);
    localparam real PAIR_MBPS     = 409.6;
    localparam real CAPTURE_MBPS  = 4915.2;
    localparam real REPLAY_MSPS   = 12.8;
    localparam real SDRAM_NEED    = 0.70;

    // Watchdog bounds: start-up, capture at 51.2 Msps and replay at 12.8 Msps.
    function automatic int release_limit_us(int samples);
        return int'(2.0 * (2500.0 + samples / 51.2 + samples / REPLAY_MSPS));
    endfunction

    task automatic capture_pattern(int need, output int length, output longint first);
        logic [31:0] value;
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned and in data mode", value);
        write_ok(A_CAP_CTRL, 32'h1);
        do begin
            #(50_000_000);
            read_ok(A_CAP_LENGTH, value);
        end while (int'(value) < need && !link_broken);
        write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, CAUSE_HOST << 4, 200, "capture stopped by the host", value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length >= need, $sformatf("capture holds %0d samples, %0d needed", length, need));
        verify_capture(length, "capture", first);
    endtask

    // CAPTURE INPUT AND LVDS CLOCK
    bit      input_armed = 1'b0;
    longint  input_entries;
    realtime input_first;
    realtime input_last;
    longint  pair_edges;
    realtime pair_first;
    realtime pair_last;

    always @(posedge dut.word_clk)
        if (input_armed && dut.u_capture.cap_valid) begin
            if (input_entries == 0)
                input_first = $realtime;
            input_last = $realtime;
            input_entries++;
        end

    always @(posedge lvds_clk_p)
        if (input_armed) begin
            if (pair_edges == 0)
                pair_first = $realtime;
            pair_last = $realtime;
            pair_edges++;
        end

    // SDRAM WRITE TRAFFIC
    // Controller A stands for both, which run in lockstep. A clock is busy
    // while a page write waits for the controller or still owes data, so
    // refresh, activate and precharge time inside a write counts against it.
    bit     sdram_armed = 1'b0;
    longint sdram_clocks;
    longint sdram_busy;
    longint sdram_words;
    int     sdram_owed;

    always @(posedge dut.sdram_clk)
        if (sdram_armed) begin
            sdram_clocks++;
            if (dut.u_capture.writer_cmd_valid || sdram_owed > 0)
                sdram_busy++;
            if (dut.u_capture.wr_pull)
                sdram_words++;
            if (dut.u_capture.writer_cmd_valid && dut.u_capture.cmd_ready)
                sdram_owed += 512;
            if (dut.u_capture.wr_pull)
                sdram_owed--;
        end

    // REPLAY AT THE LANE PORTS
    // Every sample a lane takes must be the next one of the pattern, exactly
    // four core clocks after the one before.
    bit      lanes_armed = 1'b0;
    longint  lanes_first_index;
    longint  core_clock = 0;
    int      lane_taken [4];
    int      lane_wrong [4];
    int      lane_gaps [4];
    int      lane_step_min [4];
    int      lane_step_max [4];
    longint  lane_clock [4];
    realtime lane_first [4];
    realtime lane_last [4];

    always @(posedge dut.core_clk) begin
        core_clock++;
        if (lanes_armed)
            for (int l = 0; l < 4; l++)
                if (accept_probe[l] && valid_probe[l]) begin
                    if (data_probe[l] !== lvds.port_sample(l, lanes_first_index + lane_taken[l])) begin
                        lane_wrong[l]++;
                        if (lane_wrong[l] <= 3)
                            $display("%0t lane %0d: sample %0d is %06x, pattern %06x", $time, l, lane_taken[l],
                                     data_probe[l], lvds.port_sample(l, lanes_first_index + lane_taken[l]));
                    end
                    if (lane_taken[l] == 0)
                        lane_first[l] = $realtime;
                    else begin
                        lane_step_min[l] = (core_clock - lane_clock[l] < lane_step_min[l]) ?
                                           int'(core_clock - lane_clock[l]) : lane_step_min[l];
                        lane_step_max[l] = (core_clock - lane_clock[l] > lane_step_max[l]) ?
                                           int'(core_clock - lane_clock[l]) : lane_step_max[l];
                    end
                    lane_clock[l] = core_clock;
                    lane_last[l] = $realtime;
                    lane_taken[l]++;
                end else if (accept_probe[l] && lane_taken[l] > 0 && lane_taken[l] < port_expect_len)
                    lane_gaps[l]++;
    end

    task automatic arm_lanes(longint first_index, int length);
        for (int l = 0; l < 4; l++) begin
            lane_taken[l] = 0;
            lane_wrong[l] = 0;
            lane_gaps[l] = 0;
            lane_step_min[l] = 1 << 30;
            lane_step_max[l] = 0;
        end
        lanes_first_index = first_index;
        port_expect_len = length;
        lanes_armed = 1'b1;
    endtask

    task automatic start_lanes_and_replay(int start, int length);
        int          addrs[$];
        logic [31:0] values[$];
        write_ok(A_REP_START, start);
        write_ok(A_REP_LENGTH, length);
        for (int l = 0; l < 4; l++) begin
            addrs.push_back(A_CORE + LANE_SPAN * l + L_CTRL);
            values.push_back(1);
        end
        addrs.push_back(A_REP_CTRL);
        values.push_back(1);
        write_burst(addrs, values, "lane enables and replay start");
    endtask

    // STATED RATES
    // A long capture at the full LVDS rate is checked sample by sample, then
    // replayed into all four lanes.
    task automatic test_rates();
        int          capture_us;
        int          length;
        longint      first;
        logic [31:0] value;
        real         pair_mbps;
        real         capture_mbps;
        real         efficiency;
        real         share;
        real         lowest_msps;

        if (!$value$plusargs("capture_us=%d", capture_us))
            capture_us = 2000;
        start_front_end();
        wait_usb_up();
        wait_link_and_sdram();

        // CAPTURE
        input_entries = 0;
        pair_edges = 0;
        sdram_clocks = 0;
        sdram_busy = 0;
        sdram_words = 0;
        sdram_owed = 0;
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned and in data mode", value);
        input_armed = 1'b1;
        sdram_armed = 1'b1;
        write_ok(A_CAP_CTRL, 32'h1);
        #(capture_us * 1.0e6);
        write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, CAUSE_HOST << 4, 200, "capture stopped by the host", value);
        input_armed = 1'b0;
        #(20_000_000);
        sdram_armed = 1'b0;
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        verify_capture(length, "long capture", first);
        check(sdram_owed == 0, $sformatf("%0d words of a page write still owed after the capture", sdram_owed));
        read_expect(A_OVERFLOWS, 0, 32'hFFFF_FFFF, "capture overflows");
        read_expect(A_FRAME_ERRS, 0, 32'hFFFF, "LVDS frame errors");
        read_expect(A_LOSSES, 0, 32'hFFFF, "LVDS LOSS_COUNT");

        pair_mbps = 2.0 * (pair_edges - 1) / ((pair_last - pair_first) / 1.0e6);
        capture_mbps = 96.0 * (input_entries - 1) / ((input_last - input_first) / 1.0e6);
        efficiency = 1.0 * sdram_words / sdram_busy;
        share = 1.0 * sdram_words / sdram_clocks;
        $display("%s LVDS pair %0.4f Mb/s (%0d clock edges), capture input %0.4f Mb/s (%0d samples per port)",
                 us_now(), pair_mbps, pair_edges, capture_mbps, input_entries);
        $display("%s capture of %0d samples per port, %0d words per SDRAM, bus busy %0d of %0d clocks, write efficiency %0.2f%%, data share %0.2f%%",
                 us_now(), length, sdram_words, sdram_busy, sdram_clocks, 100.0 * efficiency, 100.0 * share);
        check(pair_mbps >= PAIR_MBPS * (1.0 - 1.0e-6), $sformatf("LVDS pair at %0.4f Mb/s, specified %0.1f", pair_mbps, PAIR_MBPS));
        check(capture_mbps >= CAPTURE_MBPS * (1.0 - 1.0e-6),
              $sformatf("capture input at %0.4f Mb/s, specified %0.1f", capture_mbps, CAPTURE_MBPS));
        check(length >= int'(capture_us * 51.2 * 0.99) && input_entries >= length,
              $sformatf("capture holds %0d samples of the %0d that arrived in %0d us", length, input_entries, capture_us));
        check(efficiency >= SDRAM_NEED, $sformatf("SDRAM write efficiency %0.2f%%, needed %0.0f%%",
                                                   100.0 * efficiency, 100.0 * SDRAM_NEED));
        record("pair_mbps", $sformatf("%0.4f", pair_mbps));
        record("capture_mbps", $sformatf("%0.4f", capture_mbps));
        record("capture_length", $sformatf("%0d", length));
        record("sdram_efficiency", $sformatf("%0.4f", efficiency));
        record("sdram_share", $sformatf("%0.4f", share));

        // REPLAY
        arm_lanes(first, length);
        start_lanes_and_replay(0, length);
        // Done comes with the last SDRAM read, and the output FIFO drains after it
        poll(A_REP_STATUS, 32'h7, 32'h2, capture_us * 5 + 500, "replay of the long capture done", value);
        for (int wait_us = 0; wait_us < 200 && lane_taken[0] < length; wait_us += 10)
            #(10_000_000);
        #(10_000_000);
        lanes_armed = 1'b0;
        read_expect(A_UNDERRUNS, 0, 32'hFFFF_FFFF, "replay underruns");
        lowest_msps = 1.0e9;
        for (int l = 0; l < 4; l++) begin
            real msps;
            msps = (lane_taken[l] - 1) / ((lane_last[l] - lane_first[l]) / 1.0e6);
            lowest_msps = (msps < lowest_msps) ? msps : lowest_msps;
            $display("lane %0d: %0d samples at %0.4f Msps, %0d to %0d core clocks apart, %0d gaps, %0d wrong",
                     l, lane_taken[l], msps, lane_step_min[l], lane_step_max[l], lane_gaps[l], lane_wrong[l]);
            check(lane_taken[l] == length, $sformatf("lane %0d: %0d of %0d samples taken", l, lane_taken[l], length));
            check(lane_wrong[l] == 0, $sformatf("lane %0d: %0d samples differ from the pattern", l, lane_wrong[l]));
            check(lane_gaps[l] == 0, $sformatf("lane %0d: %0d phases without a sample", l, lane_gaps[l]));
            check(lane_step_min[l] == 4 && lane_step_max[l] == 4,
                  $sformatf("lane %0d: samples %0d to %0d core clocks apart", l, lane_step_min[l], lane_step_max[l]));
            check(msps >= REPLAY_MSPS * (1.0 - 1.0e-6), $sformatf("lane %0d: replay at %0.4f Msps, specified %0.1f",
                                                                 l, msps, REPLAY_MSPS));
        end
        record("replay_msps", $sformatf("%0.4f", lowest_msps));
    endtask

    // MAP QUEUE OVERFLOW (design-review R6)
    // The host loads pages for frames 0 to 7 and then stalls. Frames 8 and 9
    // find stale pages and must be counted late, and a page loaded again in
    // time must run its frame normally.
    task automatic read_frame_in(int lane, output int frame);
        logic [31:0] value;
        read_ok(A_CORE + LANE_SPAN * lane + 'h20, value);
        frame = int'(value[15:0]);
    endtask

    task automatic wait_frame(int frame, int limit_us_here);
        realtime deadline;
        int      now_frame;
        deadline = $realtime + limit_us_here * 1.0e6;
        do begin
            #(20_000_000);
            read_frame_in(0, now_frame);
        end while (now_frame < frame && $realtime < deadline && !link_broken);
        check(now_frame == frame, $sformatf("lane 0 reached frame %0d, waited for %0d", now_frame, frame));
    endtask

    task automatic late_counts(int want, string what);
        for (int l = 0; l < 4; l++) begin
            logic [31:0] value;
            read_ok(A_CORE + LANE_SPAN * l + 'h30, value);
            check(value == want, $sformatf("%s: lane %0d LATE_MAP_COUNT %0d, expected %0d", what, l, value, want));
            record($sformatf("r6_late_%s_%0d", what, l), $sformatf("%0d", value));
            $display("%s %s: lane %0d LATE_MAP_COUNT %0d", us_now(), what, l, value);
        end
    endtask

    task automatic test_r6();
        int          length;
        longint      first;
        int          need;
        int          addrs[$];
        logic [31:0] values[$];
        logic [31:0] value;

        start_front_end();
        wait_usb_up();
        wait_link_and_sdram();

        // Samples for frames 0 to 11 and a margin
        need = 12 * FRAME_SAMPLES + 4096;
        capture_pattern(need, length, first);

        // PAGES FOR FRAMES 0 TO 7
        for (int l = 0; l < 4; l++)
            for (int page = 0; page < 8; page++) begin
                addrs.push_back(A_CORE + LANE_SPAN * l + 'h10200 + 'h400 * page);
                values.push_back(page);
            end
        write_burst(addrs, values, "map headers of frames 0 to 7");
        for (int l = 0; l < 4; l++)
            for (int page = 0; page < 8; page++)
                poll(A_CORE + LANE_SPAN * l + 'h10204 + 'h400 * page, 32'h3, 32'h2, 100,
                     $sformatf("lane %0d page %0d complete", l, page), value);

        arm_lanes(first, need);
        start_lanes_and_replay(0, need);

        // The queue covers frames 0 to 7
        wait_frame(7, 12000);
        late_counts(0, "frame7");

        // Frames 8 and 9 find the pages of frames 0 and 1. Page 3 is loaded
        // again for frame 11 while frame 9 runs.
        wait_frame(9, 4000);
        for (int l = 0; l < 4; l++)
            write_ok(A_CORE + LANE_SPAN * l + 'h10200 + 'h400 * 3, 11);
        late_counts(2, "frame9");

        // Frame 10 is late again, frame 11 runs on its page
        wait_frame(11, 4000);
        late_counts(1, "frame11");
        for (int l = 0; l < 4; l++)
            read_expect(A_CORE + LANE_SPAN * l + 'h10204 + 'h400 * 3, 3, 32'h3,
                        $sformatf("lane %0d page 3 in use by frame 11", l));
        read_expect(A_CORE + L_MAP_BUSY, 0, 32'hFFFF_FFFF, "lane 0 MAP_BUSY_COUNT");

        lanes_armed = 1'b0;
        for (int l = 0; l < 4; l++) begin
            check(lane_wrong[l] == 0, $sformatf("lane %0d: %0d samples differ from the pattern", l, lane_wrong[l]));
            check(lane_gaps[l] == 0, $sformatf("lane %0d: %0d phases without a sample", l, lane_gaps[l]));
        end
        read_expect(A_UNDERRUNS, 0, 32'hFFFF_FFFF, "replay underruns");
    endtask
`else
    function automatic int release_limit_us(int samples);
        return 1000;
    endfunction

    task automatic test_rates();
        check(1'b0, "the rate runs need the probes of the RTL");
    endtask

    task automatic test_r6();
        check(1'b0, "the map queue run needs the probes of the RTL");
    endtask
`endif
