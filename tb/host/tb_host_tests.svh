    // REGISTERS THROUGH THE BRIDGE
    task automatic test_registers();
        logic [31:0] value;
        begin_test("register write and read");
        resync();
        read_expect(A_ID, 32'h474F5741);
        read_expect(A_VERSION, 32'h0002_0000);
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
        read_expect(32'h0F0000, 0, 8'h02);
        read_expect(32'h200000, 0, 8'h02);
        read_expect(32'hFF0000, 0, 8'h02);
        read_expect(32'h00001C, 0, 8'h01);
        read_expect(32'h000030, 0, 8'h01);
        read_expect(32'h0000FC, 0, 8'h01);
        read_expect(32'h000200, 0, 8'h01);
        read_expect(32'h00FFFC, 0, 8'h01);
        reg_write(A_PHASE, 32'h1, status);
        expect_that(status == 8'h01, $sformatf("write to PHASE_COUNT gave %02x", status));
        reg_write(32'h000030, 32'h1, status);
        expect_that(status == 8'h01, $sformatf("write to an undefined system offset gave %02x", status));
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

        // Word clock stopped without a reset: a time-out, then the crossing
        // answers at once with 0x04 until the late answer has arrived
        word_clock_on = 1'b0;
        read_expect(A_LVDS + 4, 0, 8'h04);
        begin
            int waited;
            waited = 0;
            usb.send(read_frame(A_LVDS + 4));
            wait (u_regbank.state == 1'b1);
            while (u_regbank.state == 1'b1 && waited < 1000) begin
                wait_core(1);
                waited++;
            end
            expect_that(waited < 8, $sformatf("stale crossing answered after %0d clocks", waited));
            begin
                byte unsigned op;
                bytes_t body;
                get_response(status, op, body);
            end
            expect_that(status == 8'h04, $sformatf("stale crossing answered %02x", status));
        end
        word_clock_on = 1'b1;
        wait_core(64);
        read_expect(A_LVDS + 4, 32'h1A2B3C4D);

        // Word domain entering reset while a request waits for its answer
        word_clock_on = 1'b0;
        begin
            byte unsigned op;
            bytes_t body;
            usb.send(read_frame(A_LVDS + 4));
            wait (u_regbank.state == 1'b1);
            wait_core(20);
            word_arst_n = 1'b0;
            get_response(status, op, body);
            expect_that(status == 8'h03, $sformatf("request caught by the word reset answered %02x", status));
        end
        word_clock_on = 1'b1;
        wait_core(8);
        word_arst_n = 1'b1;
        wait_core(64);
        read_expect(A_LVDS + 4, 32'h1A2B3C4D);

        // Word domain out of reset but its crossing not yet ready. A slow
        // word clock stretches the four far clocks that the ready flag needs.
        word_half = 2_000_000;
        word_arst_n = 1'b0;
        wait_core(400);
        word_arst_n = 1'b1;
        @(posedge word_rst_n);
        wait_core(4);
        begin
            byte unsigned op;
            bytes_t body;
            usb.send_now(read_frame(A_LVDS + 4));
            get_response(status, op, body);
            expect_that(status == 8'h03, $sformatf("request before the crossing is ready answered %02x", status));
            expect_that(u_regbank.word_down == 1'b0, "word reset still seen at decode");
        end
        word_half = 4883;
        wait_core(400);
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
        pll_locked = 1'b1; lvds_ready = 1'b0; lvds_lost = 1'b1;
        lvds_trained = 1'b0; capture_active = 1'b1; replay_active = 1'b0;
        wait_core(4);
        read_expect(A_STATUS, 32'h0000_0015);
        lvds_ready = 1'b1; lvds_lost = 1'b0; lvds_trained = 1'b1;
        capture_active = 1'b0; replay_active = 1'b1;
        wait_core(4);
        read_expect(A_STATUS, 32'h0000_002B);
        replay_active = 1'b0; lvds_trained = 1'b0;
        end_test();
    endtask

    // CRC
    task automatic test_crc_value();
        bytes_t check;
        begin_test("CRC-16/CCITT-FALSE check value");
        check = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        expect_that(usb.crc16(check) == 16'h29B1, $sformatf("testbench CRC of 123456789 is %04x", usb.crc16(check)));
        crc_probe_in = 16'hFFFF;
        foreach (check[i]) begin
            crc_probe_data = check[i];
            #1;
            crc_probe_in = crc_probe_out;
        end
        expect_that(crc_probe_in == 16'h29B1, $sformatf("RTL CRC of 123456789 is %04x", crc_probe_in));
        expect_that(usb.crc16(usb.with_crc(check)) == 16'd0, "a frame with its CRC does not give zero");
        end_test();
    endtask

    function automatic bit holds_header(bytes_t b, int from);
        for (int i = from; i < b.size(); i++)
            if (b[i] == 8'hA5)
                return 1'b1;
        return 1'b0;
    endfunction

    // True if a flipped opcode names another command whose shorter frame
    // happens to pass its CRC, which would execute it.
    function automatic bit opcode_flip_passes(bytes_t good);
        int lengths [6] = '{0, 11, 7, 6, 8, 8};
        for (int b = 0; b < 8; b++) begin
            bytes_t bad;
            logic [7:0] op;
            op = good[1] ^ (8'h01 << b);
            if (op >= 8'h01 && op <= 8'h05) begin
                bad = good;
                bad[1] = op;
                bad = bad[0:lengths[op] - 1];
                if (usb.crc16(bad) == 16'd0)
                    return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Every single-bit error of a write frame is caught and nothing is
    // written. The frame's bytes hold no 0xA5 beyond the header, so the
    // parser is back at a frame start right after the damaged frame.
    task automatic test_corrupted();
        bytes_t good, bad;
        logic [31:0] value;
        byte unsigned status, op;
        bytes_t body;
        int bit_number;
        begin_test("corrupted frames");
        resync();
        write_ok(A_SCRATCH, 32'h13572468);
        do begin
            value = $urandom;
            good = write_frame(A_SCRATCH, value);
        end while (holds_header(good, 1) || opcode_flip_passes(good));
        for (int position = 0; position < good.size(); position++) begin
            bad = good;
            bit_number = $urandom_range(0, 7);
            bad[position] = bad[position] ^ (8'h01 << bit_number);
            usb.send({bad, read_frame(A_SCRATCH)});
            get_response(status, op, body);
            if (position == 0)
                expect_that(status == 8'h10 && op == bad[0],
                            $sformatf("damaged header answered %02x %02x", status, op));
            else if (position == 1)
                expect_that((status == 8'h11 && op == bad[1]) || (status == 8'h12 && op == bad[1]),
                            $sformatf("damaged opcode %02x answered %02x %02x", bad[1], status, op));
            else
                expect_that(status == 8'h12 && op == OP_WRITE,
                            $sformatf("bit %0d of byte %0d flipped, answered %02x %02x", bit_number, position, status, op));
            get_response(status, op, body);
            expect_that(status == 8'h00 && op == OP_READ && body.size() == 4 &&
                        {body[3], body[2], body[1], body[0]} == 32'h13572468,
                        $sformatf("after the damaged byte %0d the read answered %02x %02x", position, status, op));
            if (!test_ok)
                resync();
        end
        expect_that(crc_errors == 0, $sformatf("%0d response CRC errors", crc_errors));
        write_ok(A_SCRATCH, 32'h11111111);
        end_test();
    endtask

    // A frame cut by the host swallows the head of the next one, which the
    // CRC then rejects, and the rest of it is dropped up to the next header.
    task automatic test_cut_then_frame();
        bytes_t cut, next, taken;
        logic [31:0] value;
        byte unsigned status, op;
        bytes_t body;
        logic [31:0] token;
        begin_test("cut frame followed at once by a frame");
        resync();
        write_ok(A_SCRATCH, 32'h24681357);
        cut = {8'hA5, OP_READ, 8'h08};
        do begin
            value = $urandom;
            next = write_frame(A_SCRATCH, value);
            taken = {cut, next[0:3]};
        end while (holds_header(next, 4) || usb.crc16(taken) == 16'd0);
        token = $urandom;
        usb.send({cut, next, sync_frame(token)});
        get_response(status, op, body);
        expect_that(status == 8'h12 && op == OP_READ, $sformatf("cut frame answered %02x %02x", status, op));
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_SYNC && body.size() == 4 && {body[3], body[2], body[1], body[0]} == token,
                    $sformatf("sync after the cut answered %02x %02x", status, op));
        read_expect(A_SCRATCH, 32'h24681357);
        write_ok(A_SCRATCH, 32'h11111111);
        end_test();
    endtask

    // Frames back to back in one transfer, one damaged in the middle
    task automatic test_back_to_back();
        bytes_t stream, bad;
        logic [31:0] values [40];
        byte unsigned status, op;
        bytes_t body;
        int damaged;
        begin_test("back-to-back frames with one damaged");
        resync();
        damaged = $urandom_range(5, 34);
        stream = {};
        for (int i = 0; i < 40; i++) begin
            values[i] = $urandom;
            if (i == damaged) begin
                bad = write_frame(A_CORE + 4 * (i % 16), values[i]);
                bad[bad.size() - 1] = bad[bad.size() - 1] ^ 8'h80;
                stream = {stream, bad};
            end else
                stream = {stream, write_frame(A_CORE + 4 * (i % 16), values[i]), read_frame(A_CORE + 4 * (i % 16))};
        end
        usb.send(stream);
        for (int i = 0; i < 40; i++) begin
            get_response(status, op, body);
            if (i == damaged) begin
                expect_that(status == 8'h12 && op == OP_WRITE, $sformatf("damaged frame %0d answered %02x %02x", i, status, op));
                continue;
            end
            expect_that(status == 8'h00 && op == OP_WRITE, $sformatf("write %0d answered %02x %02x", i, status, op));
            get_response(status, op, body);
            expect_that(status == 8'h00 && op == OP_READ && body.size() == 4 &&
                        {body[3], body[2], body[1], body[0]} == values[i],
                        $sformatf("read %0d answered %02x %02x", i, status, op));
        end
        expect_that(crc_errors == 0, $sformatf("%0d response CRC errors", crc_errors));
        end_test();
    endtask

    // SAMPLE PHASE REGISTERS
    task automatic test_phases();
        logic [31:0] value, earlier, later, sys;
        byte unsigned status;
        begin_test("sample phase registers");
        resync();

        // PHASE_COUNT read in the clock that regbank takes the request
        for (int i = 0; i < 3; i++) begin
            int unsigned at_read;
            fork
                begin
                    @(posedge core_clk iff (u_regbank.start && u_regbank.local_hit && u_regbank.offset == 14'd5));
                    at_read = phase_number;
                end
            join_none
            read_value(A_PHASE, value);
            expect_that(value == at_read, $sformatf("PHASE_COUNT read %0d, expected %0d", value, at_read));
            wait_core($urandom_range(1, 500));
        end

        // Lane enables: only an enable of a disabled lane is recorded
        for (int l = 0; l < 4; l++)
            write_ok(A_CORE + 32'h40000 * l, 32'h0);
        for (int l = 0; l < 4; l++) begin
            write_ok(A_CORE + 32'h40000 * l, 32'h1);
            read_expect(A_LPHASE + 4 * l, lane_expected[l]);
        end
        read_value(A_LPHASE + 4, earlier);
        write_ok(A_CORE + 32'h40000, 32'h1);
        read_expect(A_LPHASE + 4, earlier);
        write_ok(A_CORE + 32'h40000, 32'h0);
        read_expect(A_LPHASE + 4, earlier);
        core_refuse = 1'b1;
        reg_write(A_CORE + 32'h40000, 32'h1, status);
        expect_that(status == 8'h01, $sformatf("refused enable answered %02x", status));
        read_expect(A_LPHASE + 4, earlier);
        write_ok(A_CORE + 32'h40000, 32'h1);
        read_value(A_LPHASE + 4, later);
        expect_that(later != earlier && later == lane_expected[1],
                    $sformatf("LANE_PHASE 1 is %0d after a new enable, expected %0d", later, lane_expected[1]));

        // First replayed sample, and SYS_STATUS[6] cleared by the read
        read_value(A_STATUS, sys);
        expect_that(sys[6] == 1'b0, "replay phase flag set before any replay");
        @(negedge core_clk);
        first_armed = 1'b1;
        wait (first_armed == 1'b0);
        wait_core(2);
        read_value(A_STATUS, sys);
        expect_that(sys[6] == 1'b1, "replay phase flag not set");
        read_expect(A_RPHASE, first_expected);
        read_value(A_STATUS, sys);
        expect_that(sys[6] == 1'b0, "replay phase flag not cleared by the read");
        read_expect(A_RPHASE, first_expected);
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

        // Wrong CRC, and the write must not happen
        bad = write_frame(A_SCRATCH, 32'h22222222);
        bad[bad.size() - 1] = bad[bad.size() - 1] + 8'd1;
        usb.send(bad);
        usb.send(read_frame(A_SCRATCH));
        get_response(status, op, body);
        expect_that(status == 8'h12 && op == OP_WRITE, $sformatf("bad CRC answered %02x %02x", status, op));
        get_response(status, op, body);
        expect_that(status == 8'h00 && body.size() == 4 && {body[3], body[2], body[1], body[0]} == 32'h11111111,
                    "write with a bad CRC took effect");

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
        for (int l = 0; l < 4; l++)
            read_expect(A_LPHASE + 4 * l, 32'h0);
        read_expect(A_RPHASE, 32'h0);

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
        test_crc_value();
        test_registers();
        test_errors();
        test_status();
        test_phases();
        test_framing();
        test_corrupted();
        test_cut_then_frame();
        test_back_to_back();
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

    // WATCHDOG
    // The test sequence takes about 4 ms.
    initial begin
        #12_000_000_000;
        $display("FAIL watchdog: no end within 12 ms");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "host testbench timed out");
    end
