    // REGISTERS THROUGH THE BRIDGE
    task automatic test_registers();
        logic [31:0] value;
        begin_test("register write and read");
        resync();
        read_expect(A_ID, 32'h474F5741);
        read_expect(A_VERSION, 32'h0001_0000);
        write_ok(A_SCRATCH, 32'hDEADBEEF);
        read_expect(A_SCRATCH, 32'hDEADBEEF);
        for (int i = 0; i < 16; i++) begin
            value = $urandom;
            write_ok(A_CORE + 4 * i, value);
            read_expect(A_CORE + 4 * i, value);
        end
        write_ok(A_CLM, 32'h0BADF00D);
        read_expect(A_CLM, 32'h0BADF00D);
        write_ok(A_CR, 32'h12345678);
        read_expect(A_CR, 32'h12345678);
        write_ok(A_LVDS, 32'hCAFE0001);
        read_expect(A_LVDS, 32'hCAFE0001);
        read_expect(A_LVDS + 4, 32'h1A2B3C4D);
        end_test();
    endtask

    task automatic test_errors();
        byte unsigned status;
        begin_test("error status of register requests");
        resync();
        read_expect(A_CORE + 4 * 64, 0, 8'h01);
        read_expect(32'h050000, 0, 8'h02);
        read_expect(32'h000014, 0, 8'h02);
        read_expect(32'h0000FC, 0, 8'h02);
        read_expect(32'h200000, 0, 8'h02);
        reg_write(A_ID, 32'h1, status);
        expect_that(status == 8'h01, $sformatf("write to ID gave %02x", status));
        read_expect(A_LVDS + 8, 0, 8'h01);
        read_expect(A_TSTATUS + 32'h100, 0, 8'h01);
        read_expect(A_RLEVEL + 8, 0, 8'h01);

        // Word domain held in reset
        word_arst_n = 1'b0;
        wait_core(8);
        read_expect(A_LVDS, 0, 8'h03);
        read_expect(A_STATUS, 32'h0000_0103);
        word_arst_n = 1'b1;
        wait_core(8);
        read_expect(A_LVDS + 4, 32'h1A2B3C4D);

        // Word clock stopped without a reset
        word_clock_on = 1'b0;
        read_expect(A_LVDS + 4, 0, 8'h04);
        word_clock_on = 1'b1;
        wait_core(64);
        read_expect(A_LVDS + 4, 32'h1A2B3C4D);
        sdram_arst_n = 1'b0;
        wait_core(8);
        read_expect(A_CR, 0, 8'h03);
        sdram_arst_n = 1'b1;
        wait_core(8);
        read_expect(A_CR, 32'd0);
        end_test();
    endtask

    task automatic test_status();
        begin_test("system status inputs");
        resync();
        pll_locked = 1'b1; lvds_clock_present = 1'b0; lvds_lost = 1'b1;
        lvds_trained = 1'b0; capture_active = 1'b1; replay_active = 1'b0;
        wait_core(4);
        read_expect(A_STATUS, 32'h0000_0015);
        lvds_clock_present = 1'b1; lvds_lost = 1'b0; lvds_trained = 1'b1;
        capture_active = 1'b0; replay_active = 1'b1;
        wait_core(4);
        read_expect(A_STATUS, 32'h0000_002B);
        replay_active = 1'b0; lvds_trained = 1'b0;
        end_test();
    endtask

    // FRAMING ERRORS AND RESYNCHRONIZATION
    task automatic test_framing();
        byte unsigned status, op;
        bytes_t body;
        bytes_t bad;
        logic [31:0] token;
        begin_test("malformed commands and resynchronization");
        resync();
        write_ok(A_SCRATCH, 32'h11111111);

        // Stray bytes give one error and are then skipped
        token = $urandom;
        usb.send({8'h00, 8'h11, 8'h22, 8'h33});
        usb.send(sync_frame(token));
        get_response(status, op, body);
        expect_that(status == 8'h10 && op == 8'h00, $sformatf("stray byte answered %02x %02x", status, op));
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_SYNC && body.size() == 4 &&
                    {body[3], body[2], body[1], body[0]} == token, "SYNC after stray bytes");

        // Unknown opcode
        usb.send({8'hA5, 8'h7E, 8'h01, 8'h02});
        usb.send(read_frame(A_SCRATCH));
        get_response(status, op, body);
        expect_that(status == 8'h11 && op == 8'h7E, $sformatf("unknown opcode answered %02x %02x", status, op));
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_READ && body.size() == 4 && body[0] == 8'h11, "read after unknown opcode");

        // Wrong check byte, and the write must not happen
        bad = write_frame(A_SCRATCH, 32'h22222222);
        bad[bad.size() - 1] = bad[bad.size() - 1] + 8'd1;
        usb.send(bad);
        usb.send(read_frame(A_SCRATCH));
        get_response(status, op, body);
        expect_that(status == 8'h12 && op == OP_WRITE, $sformatf("bad check answered %02x %02x", status, op));
        get_response(status, op, body);
        expect_that(status == 8'h00 && body.size() == 4 && {body[3], body[2], body[1], body[0]} == 32'h11111111,
                    "write with a bad check byte took effect");

        // Frame cut short, ended by the gap time-out
        usb.send({8'hA5, OP_READ, 8'h08});
        get_response(status, op, body);
        expect_that(status == 8'h13 && op == OP_READ, $sformatf("truncated frame answered %02x %02x", status, op));
        read_expect(A_SCRATCH, 32'h11111111);

        // Header alone
        usb.send({8'hA5});
        get_response(status, op, body);
        expect_that(status == 8'h13 && op == 8'h00, $sformatf("lone header answered %02x %02x", status, op));
        read_expect(A_SCRATCH, 32'h11111111);
        end_test();
    endtask

    // RESULTS
    task automatic drain_results();
        int count;
        logic [127:0] records[$];
        logic [31:0] drops;
        do
            read_results(1000, count, records);
        while (count != 0 && !rx_timeout);
        read_value(A_RDROPS, drops);
    endtask

    task automatic test_results_overflow();
        int first, count;
        logic [127:0] records[$];
        begin_test("results FIFO overflow and drop count");
        resync();
        drain_results();
        first = results_made;
        make_results_burst(600);
        wait_core(20);
        read_expect(A_RLEVEL, 512);
        read_expect(A_RDROPS, 86);
        read_expect(A_RDROPS, 0);
        read_results(1000, count, records);
        expect_that(count == 514, $sformatf("bulk read returned %0d records, expected 514", count));
        for (int r = 0; r < records.size(); r++)
            if (records[r] != result_record(first + r)) begin
                expect_that(1'b0, $sformatf("record %0d is %032x", r, records[r]));
                break;
            end
        read_results(1000, count, records);
        expect_that(count == 0, "records left after the full read");
        read_expect(A_RLEVEL, 0);
        end_test();
    endtask

    task automatic test_results_stream();
        int first, count, received;
        logic [127:0] records[$];
        begin_test("results read while results arrive");
        resync();
        drain_results();
        first = results_made;
        received = 0;
        fork
            make_results(400, 6);
            begin
                while (received < 400 && !rx_timeout) begin
                    read_results(37, count, records);
                    expect_that(count <= 37, "more records than asked");
                    foreach (records[r]) begin
                        if (records[r] != result_record(first + received))
                            expect_that(1'b0, $sformatf("record %0d out of order", received));
                        received++;
                    end
                end
            end
        join
        expect_that(received == 400, $sformatf("received %0d of 400 records", received));
        read_expect(A_RDROPS, 0);
        end_test();
    endtask

    // TRACE
    task automatic wait_trace_done(output logic [31:0] trace_status);
        for (int i = 0; i < 400; i++) begin
            read_value(A_TSTATUS, trace_status);
            if (trace_status[1:0] == 2'd3 || rx_timeout)
                return;
            wait_core(200);
        end
        expect_that(1'b0, "trace capture never finished");
    endtask

    task automatic check_trace(int lane, logic [31:0] first_tag, int start, logic [65:0] words[$]);
        int frame, symbol, bad;
        bad = 0;
        foreach (words[k]) begin
            int pos;
            pos    = start + k;
            frame  = first_tag[15:0];
            symbol = first_tag[18:16];
            if (pos >= 2048) begin
                symbol = symbol + 1;
                if (symbol == 8) begin
                    symbol = 0;
                    frame  = (frame + 1) & 16'hFFFF;
                end
            end
            if (words[k] != trace_word(lane, frame, symbol, pos % 2048)) begin
                if (bad < 4)
                    $display("  bin %0d: %017x, expected %017x", pos, words[k], trace_word(lane, frame, symbol, pos % 2048));
                bad++;
            end
        end
        expect_that(bad == 0, $sformatf("%0d trace words differ", bad));
    endtask

    task automatic test_trace();
        logic [31:0] trace_status, first_tag;
        logic [65:0] words[$];
        byte unsigned status;
        int count, frame, symbol;
        begin_test("trace capture on frame and symbol, and readout");
        resync();

        // Trigger two symbols ahead of lane 2
        frame  = gen_frame[2];
        symbol = gen_symbol[2] + 2;
        if (symbol >= 8) begin
            symbol = symbol - 8;
            frame  = frame + 1;
        end
        write_ok(A_TTRIG, {13'd0, symbol[2:0], frame[15:0]});
        write_ok(A_TCTRL, 32'h0000_0021);
        read_expect(A_TCTRL, 32'h0000_0021);
        read_trace(0, 16, status, count, words);
        expect_that(status == 8'h05 && count == 0, $sformatf("read while armed gave %02x with %0d bins", status, count));

        wait_trace_done(trace_status);
        expect_that(trace_status == {3'd0, 13'd4096, 13'd0, 1'b0, 2'd3}, $sformatf("trace status %08x", trace_status));
        read_value(A_TFIRST, first_tag);
        expect_that(first_tag == {13'd0, symbol[2:0], frame[15:0]}, $sformatf("first tag %08x", first_tag));
        read_expect(A_TCTRL, 32'h0000_0020);

        read_trace(0, 4096, status, count, words);
        expect_that(status == 8'h00 && count == 4096, $sformatf("full read gave %02x with %0d bins", status, count));
        check_trace(2, first_tag, 0, words);

        read_trace(4000, 500, status, count, words);
        expect_that(count == 96, $sformatf("read past the end returned %0d bins", count));
        check_trace(2, first_tag, 4000, words);

        read_trace(5000, 10, status, count, words);
        expect_that(status == 8'h00 && count == 0, "read beyond the capture");
        end_test();
    endtask

    task automatic test_trace_cut();
        logic [31:0] trace_status, first_tag;
        logic [65:0] words[$];
        byte unsigned status;
        int count;
        begin_test("trace capture stopped by a gap in the bins");
        resync();
        write_ok(A_TCTRL, 32'h0000_0111);
        wait (gen_bin == 10);
        glitch_at   = 700;
        glitch_lane = 1;
        wait_trace_done(trace_status);
        glitch_lane = -1;
        expect_that(trace_status[2] == 1'b1, "cut flag not set");
        expect_that(trace_status[28:16] > 0 && trace_status[28:16] < 2048, $sformatf("length %0d", trace_status[28:16]));
        read_value(A_TFIRST, first_tag);
        read_trace(0, 4096, status, count, words);
        expect_that(count == trace_status[28:16], "read length differs from the capture length");
        check_trace(1, first_tag, 0, words);
        if (count > 0)
            expect_that(count % 2048 == 700, $sformatf("capture cut at %0d", count));
        end_test();
    endtask

    // HOST STALL
    task automatic test_stall();
        logic [31:0] first_tag;
        logic [65:0] words[$];
        byte unsigned status;
        int count, refusals;
        begin_test("long host stall during a trace readout");
        resync();
        write_ok(A_TCTRL, 32'h0000_0101);
        begin
            logic [31:0] trace_status;
            wait_trace_done(trace_status);
        end
        read_value(A_TFIRST, first_tag);
        refusals = usb.txe_refusals;
        usb.stall_host(40000);
        read_trace(0, 4096, status, count, words);
        expect_that(count == 4096, $sformatf("stalled read returned %0d bins", count));
        check_trace(0, first_tag, 0, words);
        expect_that(usb.txe_refusals > refusals, "TXE# never refused a byte");
        read_expect(A_SCRATCH, 32'h11111111);
        end_test();
    endtask

    // DOMAIN RESETS IN MID-TRAFFIC
    task automatic send_traffic(int commands);
        for (int i = 0; i < commands; i++)
            case ($urandom_range(0, 3))
                0: usb.send(write_frame(A_CORE + 4 * (i % 32), 32'hA000_0000 + i));
                1: usb.send(read_frame(A_CORE + 4 * (i % 32)));
                2: usb.send(results_frame(8));
                default: usb.send(read_frame(A_SCRATCH));
            endcase
    endtask

    task automatic strict_parse_until_sync(logic [31:0] token, output bit found, output int responses);
        byte unsigned status, op;
        bytes_t body;
        found = 1'b0;
        responses = 0;
        while (!found && !rx_timeout && responses < 2000) begin
            get_response(status, op, body);
            responses++;
            if (status == 8'h00 && op == OP_SYNC && body.size() == 4 &&
                {body[3], body[2], body[1], body[0]} == token)
                found = 1'b1;
            else
                expect_that((status < 8'h06 && op >= 8'h01 && op <= 8'h05) || status >= 8'h10,
                            $sformatf("malformed response %02x %02x", status, op));
        end
    endtask

    task automatic test_usb_reset();
        logic [31:0] token, value;
        logic [31:0] snapshot [32];
        longint start;
        int latency;
        bit found;
        begin_test("USB domain reset in mid-traffic");
        resync();
        write_ok(A_SCRATCH, 32'h5C5C5C5C);
        for (int i = 0; i < 32; i++)
            snapshot[i] = core_regs[i];
        make_results(40, 2);
        usb.set_back_pressure(10, 50, 60);
        send_traffic(120);
        repeat ($urandom_range(400, 1500)) @(posedge usb_clk);

        usb_arst_n = 1'b0;
        repeat (20) @(posedge usb_clk);
        token = $urandom;
        usb.send_now({sync_frame(token), read_frame(A_SCRATCH), write_frame(A_SCRATCH, 32'h600D600D), read_frame(A_SCRATCH)});
        usb_arst_n = 1'b1;
        @(posedge usb_rst_n);
        start = $time;
        @(negedge usb_oe_n);
        latency = ($time - start) / 16666;
        expect_that(latency <= 8, $sformatf("first read %0d clocks after the reset", latency));

        find_sync(token, 1000000, found);
        expect_that(found, "no SYNC answer after the reset");
        read_expect_pipelined(32'h5C5C5C5C);
        expect_write_answer();
        read_expect_pipelined(32'h600D600D);
        for (int i = 0; i < 32; i++) begin
            value = core_regs[i];
            expect_that(value == snapshot[i] || (value[31:24] == 8'hA0 && value[23:0] % 32 == i),
                        $sformatf("core register %0d holds %08x", i, value));
        end
        expect_that(lost_bytes == 0, "command bytes lost");
        usb.set_back_pressure(0, 200, 120);
        end_test();
    endtask

    // The answer to a request caught by the reset must never appear after it.
    task automatic test_usb_reset_waiting();
        logic [31:0] token;
        byte unsigned status, op;
        bytes_t body;
        begin_test("USB domain reset while a register request waits");
        resync();
        word_clock_on = 1'b0;
        usb.send(read_frame(A_LVDS));
        wait (u_regbank.state == 1'b1);
        wait_core(20);
        usb_arst_n = 1'b0;
        repeat (10) @(posedge usb_clk);
        usb_arst_n = 1'b1;
        wait (u_regbank.state == 1'b0);
        wait_core(20);
        word_clock_on = 1'b1;
        wait_core(64);
        token = $urandom;
        usb.send(sync_frame(token));
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_SYNC && body.size() == 4 && {body[3], body[2], body[1], body[0]} == token,
                    $sformatf("first answer after the reset is %02x %02x", status, op));
        read_expect(A_LVDS + 4, 32'h1A2B3C4D);
        end_test();
    endtask

    task automatic read_expect_pipelined(logic [31:0] value);
        byte unsigned status, op;
        bytes_t body;
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_READ && body.size() == 4 &&
                    {body[3], body[2], body[1], body[0]} == value,
                    $sformatf("pipelined read answered %02x %02x", status, op));
    endtask

    task automatic expect_write_answer();
        byte unsigned status, op;
        bytes_t body;
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_WRITE, $sformatf("pipelined write answered %02x %02x", status, op));
    endtask

    task automatic test_core_reset();
        logic [31:0] token;
        longint start;
        int latency, responses, count;
        logic [127:0] records[$];
        bit found;
        begin_test("core domain reset in mid-traffic");
        resync();
        write_ok(A_SCRATCH, 32'h5C5C5C5C);
        write_ok(A_CORE + 4 * 40, 32'h1);
        make_results(60, 2);
        usb.set_back_pressure(10, 50, 60);
        send_traffic(120);
        repeat ($urandom_range(400, 1500)) @(posedge usb_clk);

        core_arst_n = 1'b0;
        repeat (30) @(posedge core_clk);
        token = $urandom;
        usb.send_now({sync_frame(token), read_frame(A_SCRATCH), read_frame(A_CORE + 4 * 40), results_frame(10),
                      read_frame(A_RLEVEL), write_frame(A_SCRATCH, 32'h600D600D), read_frame(A_SCRATCH)});
        core_arst_n = 1'b1;
        @(posedge core_rst_n);
        start = $time;
        @(posedge core_clk iff u_bridge.cmd_pop);
        latency = ($time - start) / 19531;
        expect_that(latency <= 72, $sformatf("first command byte %0d clocks after the reset", latency));

        strict_parse_until_sync(token, found, responses);
        expect_that(found, "no SYNC answer after the reset");
        read_expect_pipelined(32'h0);
        read_expect_pipelined(32'h0);
        begin
            byte unsigned status, op;
            bytes_t body;
            get_response(status, op, body);
            count = (body.size() >= 2) ? (body[0] | (body[1] << 8)) : -1;
            expect_that(status == 8'h00 && op == OP_RESULTS && count == 0,
                        $sformatf("results after the reset: %02x %02x count %0d", status, op, count));
        end
        read_expect_pipelined(32'h0);
        expect_write_answer();
        read_expect_pipelined(32'h600D600D);
        expect_that(lost_bytes == 0, "command bytes lost");
        usb.set_back_pressure(0, 200, 120);
        read_results(100, count, records);
        end_test();
    endtask

    task automatic test_bulk_across_core_reset();
        logic [31:0] token;
        int responses;
        bit found;
        begin_test("core reset during a results stream");
        resync();
        drain_results();
        make_results_burst(400);
        usb.stall_host(3000);
        usb.send(results_frame(400));
        repeat (2500) @(posedge usb_clk);
        core_arst_n = 1'b0;
        repeat (30) @(posedge core_clk);
        core_arst_n = 1'b1;
        token = $urandom;
        usb.send({sync_frame(token), trace_frame(0, 4), write_frame(A_SCRATCH, 32'h77), read_frame(A_SCRATCH)});
        strict_parse_until_sync(token, found, responses);
        expect_that(found && responses == 2, $sformatf("%0d responses before SYNC", responses));
        begin
            byte unsigned status, op;
            bytes_t body;
            get_response(status, op, body);
            expect_that(status == 8'h05 && op == OP_TRACE, "trace read after the reset not refused");
        end
        expect_write_answer();
        read_expect_pipelined(32'h77);
        end_test();
    endtask

    task automatic test_host_resets();
        byte unsigned status;
        int snapshot [4];
        begin_test("SYS_RESET requests");
        resync();
        for (int d = 0; d < 4; d++)
            snapshot[d] = reset_requests[d];
        write_ok(A_LVDS, 32'h0000_00AA);
        write_ok(A_CR, 32'h0000_00BB);
        write_ok(A_RESET, 32'h3);
        wait_core(200);
        expect_that(reset_requests[0] == snapshot[0] + 1 && reset_requests[1] == snapshot[1] + 1,
                    "word and SDRAM requests missing");
        read_expect(A_LVDS, 32'h0);
        read_expect(A_CR, 32'h0);
        read_expect(A_RESET, 32'h0);

        write_ok(A_SCRATCH, 32'h0000_1234);
        reg_write(A_RESET, 32'h8, status);
        expect_that(status == 8'h00, "core reset write not acknowledged");
        wait_core(200);
        expect_that(reset_requests[3] == snapshot[3] + 1, "core request missing");
        read_expect(A_SCRATCH, 32'h0);

        reg_write(A_RESET, 32'h4, status);
        expect_that(status == 8'h00, "USB reset write not acknowledged");
        wait_core(200);
        expect_that(reset_requests[2] == snapshot[2] + 1, "USB request missing");
        resync();
        read_expect(A_SCRATCH, 32'h0);

        // Requests queued behind a stalled results stream wait for it
        for (int d = 2; d < 4; d++) begin
            int count;
            byte unsigned op;
            bytes_t body;
            drain_results();
            make_results_burst(300);
            usb.stall_host(6000);
            usb.send({results_frame(300), write_frame(A_RESET, 32'h1 << d)});
            get_response(status, op, body);
            count = (body.size() >= 2) ? (body[0] | (body[1] << 8)) : -1;
            expect_that(status == 8'h00 && op == OP_RESULTS && count == 300,
                        $sformatf("stream before reset %0d: %02x %02x count %0d", d, status, op, count));
            get_response(status, op, body);
            expect_that(status == 8'h00 && op == OP_WRITE, $sformatf("reset %0d write answered %02x %02x", d, status, op));
            wait_core(200);
            expect_that(reset_requests[d] == snapshot[d] + 2, $sformatf("reset %0d request missing", d));
            resync();
        end
        end_test();
    endtask

    task automatic test_pins();
        begin_test("USB pin protocol and bridge order");
        expect_that(usb.errors == 0, $sformatf("%0d pin protocol errors", usb.errors));
        expect_that(usb.siwu_count > 0, "SIWU# never strobed");
        expect_that(lost_bytes == 0, "command bytes lost");
        expect_that(early_releases == 0, $sformatf("parser left a bulk wait early %0d times", early_releases));
        $display("  %0d bytes read, %0d written, %0d refused by TXE#, %0d SIWU# strobes",
                 usb.bytes_read, usb.bytes_written, usb.txe_refusals, usb.siwu_count);
        end_test();
    endtask

    // SEQUENCE
    initial begin
        string only;
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("only=%s", only))
            only = "";

        #200000;
        usb_arst_n   = 1'b1;
        core_arst_n  = 1'b1;
        word_arst_n  = 1'b1;
        sdram_arst_n = 1'b1;
        #1000000;

        usb.set_back_pressure(5, 200, 120);
        test_registers();
        test_errors();
        test_status();
        test_framing();
        test_results_overflow();
        test_results_stream();
        test_trace();
        test_trace_cut();
        test_stall();
        test_usb_reset();
        test_usb_reset_waiting();
        test_core_reset();
        test_bulk_across_core_reset();
        test_host_resets();
        test_pins();

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "host testbench failed");
        $finish;
    end

    initial begin
        #400_000_000_000;
        $display("time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "host testbench timed out");
    end
