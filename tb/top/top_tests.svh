    // MAIN PATH
    // Capture the case through the front end, replay it into the lanes and
    // collect every result over USB.
    task automatic configure_lanes();
        int          addrs[$];
        logic [31:0] values[$];
        foreach (setup_addr[i]) begin
            int lane   = (setup_addr[i] - A_CORE) / LANE_SPAN;
            int offset = (setup_addr[i] - A_CORE) % LANE_SPAN;
            if (setup_addr[i] >= A_CORE && offset == L_CTRL)
                continue;
            addrs.push_back(setup_addr[i]);
            if (setup_addr[i] >= A_CORE && offset == L_START) begin
                values.push_back(setup_data[i] + lane_lead[lane]);
                record($sformatf("start_offset%0d", lane), $sformatf("%0d", setup_data[i] + lane_lead[lane]));
            end else
                values.push_back(setup_data[i]);
        end
        write_burst(addrs, values, "lane set-up");
    endtask

    task automatic read_trace_window(int lane);
        logic [31:0]  value;
        byte unsigned status;
        logic [65:0]  words[$];
        int           fd;
        int           length;
        poll(A_TR_STATUS, 32'h3, 32'h3, 100, "trace buffer done", value);
        length = int'(value[28:16]);
        check(length == 4096 && value[2] == 1'b0, $sformatf("trace holds %0d bins, cut %0d", length, value[2]));
        fd = $fopen({out_dir, "/trace_usb.txt"}, "w");
        $fdisplay(fd, "lane %0d", lane);
        for (int start = 0; start < length; start += 512) begin
            read_trace(start, 512, status, words);
            check(status == ST_OK && words.size() == 512,
                  $sformatf("trace read from %0d: status %02x, %0d bins", start, status, words.size()));
            foreach (words[i])
                $fdisplay(fd, "%0d %0d %0d %0d %0d", words[i][65:50], words[i][49:47], words[i][46:36],
                          $signed(words[i][35:18]), $signed(words[i][17:0]));
        end
        $fclose(fd);
    endtask

    // RECORD SNAPSHOTS
    // A lane's OUT_POS is read before and after each batch, which tells the
    // model comparison the symbols whose commits may have landed meanwhile.
    int record_fd = 0;

    task automatic snapshot_records(int lane, int modems[$], string when);
        int          base = A_CORE + LANE_SPAN * lane;
        logic [31:0] pos_first;
        logic [31:0] pos_last;
        string       words[$];
        read_ok(base + L_OUT_POS, pos_first);
        foreach (modems[i]) begin
            string text;
            text = "";
            for (int w = 0; w < 7; w++) begin
                logic [31:0] value;
                read_ok(base + L_RECORDS + 'h20 * modems[i] + 4 * w, value);
                text = {text, $sformatf(" %08x", value)};
            end
            words.push_back(text);
        end
        read_ok(base + L_OUT_POS, pos_last);
        foreach (modems[i])
            $fdisplay(record_fd, "%s %0d %0d %08x %08x%s", when, lane, modems[i], pos_first, pos_last, words[i]);
        $fflush(record_fd);
    endtask

    task automatic write_results();
        int fd;
        fd = $fopen({out_dir, "/results.txt"}, "w");
        foreach (usb_results[i])
            $fdisplay(fd, "%08x %08x %08x %08x", usb_results[i][31:0], usb_results[i][63:32],
                      usb_results[i][95:64], usb_results[i][127:96]);
        $fclose(fd);
    endtask

    task automatic final_counts();
        logic [31:0] value;
        for (int l = 0; l < 4; l++) begin
            int base = A_CORE + LANE_SPAN * l;
            read_expect(base + L_HAZARDS, 0, 32'hFFFF_FFFF, $sformatf("lane %0d HAZARD_COUNT", l));
            read_expect(base + L_MAP_BUSY, 0, 32'hFFFF_FFFF, $sformatf("lane %0d MAP_BUSY_COUNT", l));
            if (expected_read.exists(base + L_RANGING) && replay_cut == 0)
                read_expect(base + L_RANGING, expected_read[base + L_RANGING], 32'hFFFF_FFFF,
                            $sformatf("lane %0d RANGING_COUNT", l));
            read_ok(base + L_COMMITS, value);
            record($sformatf("commit_count%0d", l), $sformatf("%0d", value));
        end
        read_expect(A_CORE_DROPS, 0, 32'hFFFF_FFFF, "RESULT_DROP_COUNT");
        read_expect(A_RES_DROPS, 0, 32'hFFFF_FFFF, "results FIFO drops");
        read_expect(A_UNDERRUNS, 0, 32'hFFFF_FFFF, "replay underruns");
        read_expect(A_OVERFLOWS, 0, 32'hFFFF_FFFF, "capture overflows");
        read_expect(A_FRAME_ERRS, 0, 32'hFFFF, "LVDS frame errors");
        read_expect(A_LOSSES, 0, 32'hFFFF, "LVDS LOSS_COUNT");
        read_expect(A_LOST, 0, 32'h1, "LVDS sticky lost flag");
        read_expect(A_LINK, 32'h3, 32'h7, "LINK_STATUS running and ready, not lost");
        read_expect(A_SDRAM_STAT, 32'h3, 32'h7, "SDRAM initialized, controllers in lockstep");
        check(unexpected_losses == 0, $sformatf("lost flag raised %0d times", unexpected_losses));
    endtask

    // A write frame with a wrong CRC must be answered with the CRC error
    // and change nothing.
    task automatic bad_checksum_write();
        bytes_t       frame;
        bytes_t       body;
        byte unsigned status;
        bit           ok;
        frame = write_frame(A_SCRATCH, 32'hBAD0_0000);
        frame[frame.size() - 1] = frame[frame.size() - 1] + 8'd1;
        usb.send(frame);
        get_response(OP_WRITE, status, body, ok);
        check(ok && status == 8'h12, $sformatf("frame with a bad CRC answered %02x", ok ? status : 8'hFF));
    endtask

    task automatic test_main();
        logic [31:0] value;
        int          length;
        longint      first;
        int          replay_start;
        int          replay_length;
        int          addrs[$];
        logic [31:0] values[$];
        int          tail_reads;                 // result reads every 40 us after the replay
        bit          mid_done;

        load_case();
        check(later_writes == 0, $sformatf("case has %0d writes after sample 0", later_writes));
        record_fd = $fopen({out_dir, "/records.txt"}, "w");
        if (mid_lane >= 0)
            record("mid_record", $sformatf("%0d %0d %0d %0d", mid_lane, mid_modem, mid_frame, mid_symbol));
        lvds.load_files(case_dir);
`ifndef NETLIST
        open_core_watch();
`endif
        start_front_end();
        wait_usb_up();
        write_ok(A_SCRATCH, 32'h5EED_0000 | seed);
        read_expect(A_SCRATCH, 32'h5EED_0000 | seed, 32'hFFFF_FFFF, "scratch register");
        bad_checksum_write();
        read_expect(A_SCRATCH, 32'h5EED_0000 | seed, 32'hFFFF_FFFF, "scratch register after a refused frame");

        // The chip refuses bytes now and then for the rest of the run.
        usb.set_back_pressure(20, 200, 120);
        wait_link_and_sdram();
        read_expect(A_STATUS, 32'h0B, 32'h3FF, "system status: PLL locked, link ready and trained");

        capture_case((replay_cut > 0 && replay_cut < case_length) ? replay_cut : case_length, length, first);
        if (first < 0)
            return;
        if (first != 0)
            $display("note: capture starts at source sample %0d", first);
        replay_start = int'((case_length - first % case_length) % case_length);
        replay_length = (replay_cut > 0 && replay_cut < case_length) ? replay_cut : case_length;
        if (replay_start + replay_length > length) begin
            check(1'b0, "capture too short to hold the case after its first sample");
            return;
        end
        record("replay_start", $sformatf("%0d", replay_start));
        record("replay_length", $sformatf("%0d", replay_length));

        configure_lanes();
        write_ok(A_TR_TRIGGER, (trace_symbol << 16) | trace_frame);
        write_ok(A_TR_CTRL, 32'h1 | (trace_lane << 4));
        record("trace", $sformatf("%0d %0d %0d", trace_lane, trace_frame, trace_symbol));
        write_ok(A_REP_START, replay_start);
        write_ok(A_REP_LENGTH, replay_length);
        for (int l = 0; l < 4; l++)
            read_expect(A_CORE + LANE_SPAN * l + L_UNDERRUNS, 0, 32'hFFFF_FFFF,
                        $sformatf("lane %0d UNDERRUN_COUNT before enable", l));

        // The lanes count phases from their enable, so the phases before the
        // first replayed sample are read back and given to the model.
`ifndef NETLIST
        arm_port_watch(replay_length);
`endif
        for (int l = 0; l < 4; l++) begin
            addrs.push_back(A_CORE + LANE_SPAN * l + L_CTRL);
            values.push_back(1);
        end
        addrs.push_back(A_REP_CTRL);
        values.push_back(1);
        write_burst(addrs, values, "lane enables and replay start");
        $display("%s replay of %0d samples from %0d started", us_now(), replay_length, replay_start);
        #(60_000_000);
        read_expect(A_STATUS, 32'h20, 32'h30, "SYS_STATUS shows replay active");
        for (int l = 0; l < 4; l++) begin
            read_ok(A_CORE + LANE_SPAN * l + L_UNDERRUNS, value);
            record($sformatf("lead%0d", l), $sformatf("%0d", value));
`ifndef NETLIST
            check(int'(value) == port_lead[l], $sformatf("lane %0d: UNDERRUN_COUNT %0d, %0d phases seen before the first sample",
                                                        l, value, port_lead[l]));
`endif
            $display("lane %0d: %0d phases before the first sample", l, value);
        end

        // Results are read while the replay runs, and for a while after it so
        // that the symbols the lanes hold back are pushed out by the underruns.
        mid_done = 1'b0;
        forever begin
            int count;
            read_results(256, count);
            if (mid_lane >= 0 && !mid_done) begin
                read_ok(A_CORE + LANE_SPAN * mid_lane + L_OUT_POS, value);
                if (value[15:0] > mid_frame || (value[15:0] == mid_frame && value[18:16] >= mid_symbol)) begin
                    int modems[$];
                    modems.push_back(mid_modem);
                    snapshot_records(mid_lane, modems, "mid");
                    mid_done = 1'b1;
                end
            end
            read_ok(A_REP_STATUS, value);
            if (value[1] || value[2] || link_broken)
                break;
            #(40_000_000);
        end
        if (mid_lane >= 0)
            check(mid_done, $sformatf("lane %0d modem %0d record read from frame %0d symbol %0d on, during the replay",
                                      mid_lane, mid_modem, mid_frame, mid_symbol));
        check(value[2:0] == 3'b010, $sformatf("replay ends done and not stopped, status %0x", value[2:0]));
        $display("%s replay done, %0d results so far", us_now(), usb_results.size());
        if (!$value$plusargs("tail_reads=%d", tail_reads))
            tail_reads = 25;
        for (int t = 0; t < tail_reads; t++) begin
            int count;
            #(40_000_000);
            read_results(256, count);
        end
        drain_results();

`ifndef NETLIST
        for (int l = 0; l < 4; l++) begin
            check(port_bad[l] == 0, $sformatf("lane %0d: %0d samples differ from the case", l, port_bad[l]));
            check(port_gaps[l] == 0, $sformatf("lane %0d: %0d samples missing in the stream", l, port_gaps[l]));
            check(port_pos[l] == replay_length, $sformatf("lane %0d: %0d of %0d samples reached the core",
                                                         l, port_pos[l], replay_length));
            check(port_extra[l] == 0, $sformatf("lane %0d: %0d samples after the replay", l, port_extra[l]));
        end
        port_armed = 1'b0;
        check(replay_word_bad == 0, $sformatf("replay engine received %0d of %0d words different from the SDRAM contents",
                                              replay_word_bad, replay_word_count));
`endif

        // Records of every owner
        for (int l = 0; l < 4; l++) begin
            int modems[$];
            for (int m = 0; m < 256; m++)
                if (case_owner[l][m])
                    modems.push_back(m);
            snapshot_records(l, modems, "end");
        end
        $fclose(record_fd);

        read_trace_window(trace_lane);
        final_counts();
        write_results();
        record("results", $sformatf("%0d", usb_results.size()));
        $display("%s %0d results read over USB", us_now(), usb_results.size());
    endtask

    // LINK LOSS AND CLOCK OFFSET (design-review R1)
    // The front end sends its counting pattern. A capture runs at the set
    // offset with no loss allowed, then an optional real loss stops capture,
    // and capture must start again after the link returns with nothing but
    // a new start.
    task automatic capture_window(int run_us, int cause, string what, output int length, input bit held = 1'b0);
        logic [31:0] value;
        longint      first;
        write_ok(A_CAP_CTRL, 32'h1);
        if (held)
            write_ok(A_LVDS_CTRL, 32'h0);
        #(run_us * 1.0e6);
        if (cause == CAUSE_HOST)
            write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, cause << 4, 300, {what, ": capture idle with its cause"}, value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length > 64 && length % 2 == 0, $sformatf("%s: capture length %0d", what, length));
        verify_capture(length, what, first);
        if (held)
            check(first == 0, $sformatf("%s: capture starts at the first data sample, found %0d", what, first));
        $display("%s %s: %0d samples from source sample %0d", us_now(), what, length, first);
    endtask

    task automatic test_r1();
        logic [31:0] value;
        int          length;
        bit          loss = $test$plusargs("loss");
        bit          held = $test$plusargs("held");
        realtime     flag_time;

        // With the training held from power-up, capture starts before the
        // first data sample and must hold it.
        start_front_end();
        wait_usb_up();
        if (held)
            hold_training();
        wait_link_and_sdram();
        read_expect(A_RESTARTS, 1, 32'hFFFF, "power-up start counted as the first restart");
        capture_window(250, CAUSE_HOST, "capture at the set offset", length, held);
        read_expect(A_LOSSES, 0, 32'hFFFF, "LOSS_COUNT with a running front end");
        read_expect(A_LOST, 0, 32'h1, "sticky lost flag with a running front end");
        read_expect(A_FRAME_ERRS, 0, 32'hFFFF, "no frame error");
        read_expect(A_LINK, 32'h3, 32'h7, "LINK_STATUS running and ready, not lost");
        check(unexpected_losses == 0, $sformatf("lost flag raised %0d times while the link ran", unexpected_losses));
        record("lvds_ppm", $sformatf("%0.1f", lvds_ppm));
        if (!loss)
            return;

        // Real loss in mid-capture: the clock stops for 20 us and the front
        // end trains again when it returns, as after a replug.
        write_ok(A_CAP_CTRL, 32'h1);
        #(40_000_000);
        expect_link = 1'b0;
        lvds.dropout(20.0e6, 0, 1'b1);
        wait (lvds.stop_time > 0.0);
        check(lvds_lost_flag === 1'b0, "lost flag low before the clock stops");
        flag_time = 0.0;
        fork
            begin
                wait (lvds_lost_flag === 1'b1);
                flag_time = $realtime;
            end
            #(2_000_000);
        join_any
        disable fork;
        check(flag_time >= lvds.stop_time && flag_time - lvds.stop_time <= 234_400.0,
              $sformatf("loss flagged %0.1f ns after the last clock edge, bound 234 ns",
                        (flag_time - lvds.stop_time) / 1000.0));
        record("loss_delay_ns", $sformatf("%0.1f", (flag_time - lvds.stop_time) / 1000.0));
        poll(A_CAP_STATUS, 32'h73, CAUSE_LOST << 4, 100, "capture ended by the loss", value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length > 0 && length % 2 == 0, $sformatf("capture before the loss holds %0d samples", length));
        begin
            longint first;
            verify_capture(length, "capture before the loss", first);
        end
        read_expect(A_LINK, 32'h4, 32'h4, "LINK_STATUS shows the link lost");
        read_expect(A_LOST, 1, 32'h1, "sticky lost flag set");

        // Recovery without reconfiguration
        poll(A_LINK, 32'h7, 32'h3, 1500, "link running and trained again", value);
        expect_link = 1'b1;
        read_expect(A_LOSSES, 1, 32'hFFFF, "LOSS_COUNT after one loss");
        read_expect(A_RESTARTS, 2, 32'hFFFF, "RESTART_COUNT after one loss");
        write_ok(A_LOST, 1);
        read_expect(A_LOST, 0, 32'h1, "sticky lost flag cleared by writing 1");
        capture_window(150, CAUSE_HOST, "capture after the link returned", length);
        check(unexpected_losses == 0, $sformatf("lost flag raised %0d times after the recovery", unexpected_losses));
    endtask

    // DOMAIN RESETS (design-review R5)
    // Each domain is reset alone through SYS_RESET while traffic crosses it,
    // and a register access is waiting for the first clocks after the reset
    // ends. Every access must be answered with success or one of the
    // documented errors, and the traffic must resume with no stale entry.
`ifndef NETLIST
    localparam int D_WORD  = 0;
    localparam int D_SDRAM = 1;
    localparam int D_USB   = 2;
    localparam int D_CORE  = 3;

    realtime reset_fall [4];
    realtime reset_rise [4];
    realtime access_after [4];
    realtime near_after [4];
    wire [3:0] domain_rst_n = {dut.core_rst_n, dut.usb_rst_n, dut.sdram_rst_n, dut.word_rst_n};
    wire [3:0] domain_clk   = {dut.core_clk, usb_clk, dut.sdram_clk, dut.word_clk};
    wire [3:0] domain_req   = {dut.host_req, ~usb_rd_n, dut.cr_reg_req, dut.lvds_reg_req};

    for (genvar d = 0; d < 4; d++) begin : g_reset_watch
        always @(negedge domain_rst_n[d]) reset_fall[d] = $realtime;
        always @(posedge domain_rst_n[d]) begin
            reset_rise[d] = $realtime;
            access_after[d] = 0.0;
            near_after[d] = 0.0;
        end
        always @(posedge dut.core_clk)
            if (domain_rst_n[d] && dut.host_req && near_after[d] == 0.0 && reset_rise[d] > 0.0)
                near_after[d] = $realtime;
        always @(posedge domain_clk[d])
            if (domain_rst_n[d] && domain_req[d] && access_after[d] == 0.0 && reset_rise[d] > 0.0)
                access_after[d] = $realtime;
    end

    // Clocks of the domain between its reset release and the first access there.
    function automatic int clocks_after_release(int d, real period_ps);
        return int'((access_after[d] - reset_rise[d]) / period_ps + 0.5);
    endfunction

    // RAW SAMPLE PORT WATCH
    // Every valid sample at the core's port must be the next capture entry
    // of the running replay. Across a reset the stream may skip forward but
    // never repeat or go back.
    bit  raw_armed = 1'b0;
    bit  raw_skip_ok = 1'b0;
    int  raw_pos = 0;
    int  raw_limit = 0;
    int  raw_count = 0;
    int  raw_bad = 0;
    int  raw_skips = 0;

    always @(posedge dut.core_clk)
        if (raw_armed && dut.sample_phase && dut.sample_valid[0]) begin
            if (raw_pos < raw_limit && dut.sample_data === captured_entry(raw_pos)) begin
                raw_pos++;
                raw_count++;
            end else begin
                int found;
                found = -1;
                if (raw_skip_ok)
                    for (int e = raw_pos + 1; e < raw_limit && e < raw_pos + 4096; e++)
                        if (dut.sample_data === captured_entry(e)) begin
                            found = e;
                            break;
                        end
                if (found >= 0) begin
                    raw_skips++;
                    raw_pos = found + 1;
                    raw_count++;
                end else begin
                    raw_bad++;
                    if (raw_bad <= 4)
                        $display("%0t sample port: %024x is not capture entry %0d or a later one", $time,
                                 dut.sample_data, raw_pos);
                end
            end
        end

    int  raw_after_core = 0;
    bit  core_reset_done = 1'b0;

    always @(posedge dut.core_clk)
        if (raw_armed && core_reset_done && dut.sample_phase && dut.sample_valid[0])
            raw_after_core++;

    task automatic arm_raw_watch(int start, int limit);
        raw_pos = start;
        raw_limit = limit;
        raw_count = 0;
        raw_bad = 0;
        raw_skips = 0;
        raw_skip_ok = 1'b0;
        raw_armed = 1'b1;
    endtask

    // Answers allowed while a far domain is in reset or its crossing settles.
    function automatic bit documented(byte unsigned status);
        return status == ST_OK || status == ST_TARGET || status == ST_RESET || status == ST_TIMEOUT;
    endfunction

    // Requests a reset of one domain, with a stream of reads to addr that
    // spans the reset and its release.
    task automatic reset_with_reads(int d, int addr, int reads, string what);
        byte unsigned status;
        bytes_t       body;
        bit           ok;
        bytes_t       stream;
        int           answers [byte unsigned];
        string        summary;
        stream = write_frame(A_SYS_RESET, 1 << d);
        for (int i = 0; i < reads; i++)
            stream = {stream, read_frame(addr)};
        usb.send(stream);
        get_response(OP_WRITE, status, body, ok);
        check(ok && status == ST_OK, $sformatf("%s: SYS_RESET write answered %02x", what, status));
        for (int i = 0; i < reads; i++) begin
            get_response(OP_READ, status, body, ok);
            check(ok && documented(status), $sformatf("%s: read %0d of %06x answered %02x", what, i, addr,
                                                      ok ? status : 8'hFF));
            if (ok)
                answers[status] = answers.exists(status) ? answers[status] + 1 : 1;
        end
        summary = "";
        foreach (answers[code])
            summary = {summary, $sformatf(" %02x:%0d", code, answers[code])};
        $display("%s %s: reset %0.0f ns, first register request %0.0f ns after the release, reads answered (status:count)%s",
                 us_now(), what, (reset_rise[d] - reset_fall[d]) / 1000.0, (near_after[d] - reset_rise[d]) / 1000.0,
                 summary);
        record($sformatf("r5_%0d_near_ns", d), $sformatf("%0.0f", (near_after[d] - reset_rise[d]) / 1000.0));
        record($sformatf("r5_%0d_answers", d), summary);
    endtask

    task automatic test_r5();
        logic [31:0]  value;
        int           length;
        longint       first;
        byte unsigned status;
        bytes_t       body;
        bit           ok;
        int           clocks;
        realtime      asked;

        start_front_end();
        wait_usb_up();
        hold_training();
        wait_link_and_sdram();

        // WORD DOMAIN IN MID-CAPTURE
        write_ok(A_CAP_CTRL, 32'h1);
        write_ok(A_LVDS_CTRL, 32'h0);
        #(60_000_000);
        reset_with_reads(D_WORD, A_LVDS_STAT, 24, "word reset in mid-capture");
        check(reset_rise[D_WORD] > reset_fall[D_WORD] && reset_fall[D_WORD] > 0.0, "word domain was reset");
        clocks = clocks_after_release(D_WORD, 9765.6);
        check(access_after[D_WORD] > 0.0, "an access reached the word domain after its reset");
        $display("word domain: first access %0d word clocks after the reset ended", clocks);
        record("r5_word_first_access_clocks", $sformatf("%0d", clocks));
        poll(A_CAP_STATUS, 32'h3, 32'h0, 100, "capture ended by the word reset", value);
        record("r5_word_capture_cause", $sformatf("%0d", value[6:4]));
        check(value[6:4] == 3'd3, $sformatf("capture ends with cause 3 after the word reset (%0d)", value[6:4]));
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        verify_capture(length, "capture before the word reset", first);
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes trained again after the word reset", value);
        read_expect(A_LOSSES, 0, 32'hFFFF, "a word reset is not taken for a lost clock");
        capture_window(100, CAUSE_HOST, "capture after the word reset", length);

        // SDRAM DOMAIN IN MID-REPLAY
        write_ok(A_REP_START, 0);
        write_ok(A_REP_LENGTH, 0);
        arm_raw_watch(0, length);
        write_ok(A_REP_CTRL, 32'h1);
        #(30_000_000);
        raw_skip_ok = 1'b1;
        reset_with_reads(D_SDRAM, A_CAP_STATUS, 24, "SDRAM reset in mid-replay");
        clocks = clocks_after_release(D_SDRAM, 7812.5);
        check(access_after[D_SDRAM] > 0.0, "an access reached the SDRAM domain after its reset");
        $display("SDRAM domain: first access %0d clocks after the reset ended", clocks);
        record("r5_sdram_first_access_clocks", $sformatf("%0d", clocks));
        poll(A_SDRAM_STAT, 32'h7, 32'h3, 300, "SDRAMs initialized again", value);
        read_expect(A_REP_STATUS, 0, 32'h1, "replay stopped by the SDRAM reset");
        read_expect(A_CAP_LENGTH, 0, 32'hFFFF_FFFF, "capture length cleared by the SDRAM reset");
        #(20_000_000);
        check(raw_bad == 0, $sformatf("SDRAM reset: %0d samples at the core were not the next replayed ones", raw_bad));
        check(raw_count > 0, $sformatf("SDRAM reset: %0d samples replayed before it", raw_count));
        raw_armed = 1'b0;
        capture_window(100, CAUSE_HOST, "capture after the SDRAM reset", length);
        arm_raw_watch(0, length);
        write_ok(A_REP_CTRL, 32'h1);
        poll(A_REP_STATUS, 32'h7, 32'h2, 400, "replay after the SDRAM reset done", value);
        #(50_000_000);
        check(raw_bad == 0 && raw_skips == 0 && raw_pos == length,
              $sformatf("replay after the SDRAM reset: %0d of %0d samples in order, %0d wrong, %0d skips",
                        raw_pos, length, raw_bad, raw_skips));

        // CORE DOMAIN IN MID-REPLAY
        // The monitor restarts the link after a core reset, so the lost flag
        // may rise here.
        arm_raw_watch(0, length);
        write_ok(A_REP_CTRL, 32'h1);
        #(30_000_000);
        raw_skip_ok = 1'b1;
        expect_link = 1'b0;
        // The reset can fall before the answer to its write reaches the host,
        // so the reads go into the chip at the reset edge.
        asked = $realtime;
        fork
            begin
                @(negedge domain_rst_n[D_CORE]);
                usb.send_now({read_frame(A_ID), read_frame(A_CORE + L_CTRL)});
            end
        join_none
        write_ok(A_SYS_RESET, 1 << D_CORE);
        wait (reset_fall[D_CORE] > asked && domain_rst_n[D_CORE] === 1'b1);
        core_reset_done = 1'b1;
        get_response(OP_READ, status, body, ok);
        check(ok && status == ST_OK && body.size() == 4 && {body[3], body[2], body[1], body[0]} == 32'h474F5741,
              $sformatf("core reset: ID read waiting at the release answered %02x", ok ? status : 8'hFF));
        get_response(OP_READ, status, body, ok);
        check(ok && (status == ST_OK || status == ST_TARGET),
              $sformatf("core reset: lane register read right after the release answered %02x", ok ? status : 8'hFF));
        record("r5_core_lane_read", $sformatf("%02x", status));
        clocks = clocks_after_release(D_CORE, 19531.25);
        $display("core domain: reset %0.0f ns, first register request %0d clocks after the release, lane read %02x",
                 (reset_rise[D_CORE] - reset_fall[D_CORE]) / 1000.0, clocks, status);
        record("r5_core_first_access_clocks", $sformatf("%0d", clocks));
        poll(A_CORE + L_CTRL, 32'h1, 32'h0, 50, "lane registers answer after the core reset", value);
        poll(A_REP_STATUS, 32'h7, 32'h4, 100, "replay stopped by the core reset", value);
        #(50_000_000);
        check(raw_bad == 0, $sformatf("core reset: %0d samples at the core were not the next replayed ones", raw_bad));
        check(raw_after_core == 0, $sformatf("core reset: %0d samples reached the core after the reset", raw_after_core));
        raw_armed = 1'b0;
        poll(A_LINK, 32'h7, 32'h3, 1500, "link trained again after the core reset", value);
        expect_link = 1'b1;

        // USB DOMAIN BETWEEN COMMANDS
        // The bridge holds the reset until the answer to the write has left,
        // so the reset falls between commands. A read placed in the chip
        // during the reset is taken in the first clocks after it.
        write_ok(A_SCRATCH, 32'hC0DE_0005);
        asked = $realtime;
        fork
            begin
                @(negedge domain_rst_n[D_USB]);
                usb.send_now(read_frame(A_SCRATCH));
            end
        join_none
        write_ok(A_SYS_RESET, 1 << D_USB);
        wait (reset_fall[D_USB] > asked && domain_rst_n[D_USB] === 1'b1);
        get_response(OP_READ, status, body, ok);
        check(ok && status == ST_OK && body.size() == 4 && {body[3], body[2], body[1], body[0]} == 32'hC0DE_0005,
              $sformatf("USB reset: read waiting at the release answered %02x", ok ? status : 8'hFF));
        clocks = clocks_after_release(D_USB, 16666.0);
        check(access_after[D_USB] > 0.0, "the bridge read the chip after its reset");
        $display("USB domain: reset %0.0f ns, first RD# %0d clocks after the release",
                 (reset_rise[D_USB] - reset_fall[D_USB]) / 1000.0, clocks);
        record("r5_usb_first_access_clocks", $sformatf("%0d", clocks));

        read_expect(A_RES_DROPS, 0, 32'hFFFF_FFFF, "results FIFO drops");
        check(unexpected_losses == 0, $sformatf("lost flag raised %0d times outside the core reset", unexpected_losses));
    endtask
`else
    task automatic test_r5();
        check(1'b0, "the reset cases need the probes of the RTL");
    endtask
`endif
