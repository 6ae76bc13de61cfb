    // INTERFACE RULES
    // Runs iface_capture and iface_host check rules of doc/interface.rst
    // that the main, R1 and R5 runs leave open. Each group ends with one
    // line that names it and says PASS or FAIL.
`ifndef NETLIST
    localparam int A_PHASE_COUNT  = 'h000014;
    localparam int A_REPLAY_PHASE = 'h000018;
    localparam int A_LANE_PHASE   = 'h000020;

    localparam logic [7:0] ST_NO_BLOCK  = 8'h02;
    localparam logic [7:0] ST_NO_TRACE  = 8'h05;
    localparam logic [7:0] ST_STRAY     = 8'h10;
    localparam logic [7:0] ST_UNKNOWN   = 8'h11;
    localparam logic [7:0] ST_CRC       = 8'h12;
    localparam logic [7:0] ST_CUT       = 8'h13;

    localparam int  CAUSE_RESTART = 6;
    localparam real CORE_PS       = 19531.25;
    localparam real PHASE_PS      = 4.0 * CORE_PS;
    localparam real SAMPLE_PS     = 8.0 * UI_PS;

    // GROUP VERDICTS
    string group_name;
    int    group_failed_before;
    string group_lines[$];

    task automatic group_begin(string name);
        group_name = name;
        group_failed_before = failed;
        $display("%s ---- %s", us_now(), name);
    endtask

    task automatic group_end();
        string line;
        line = $sformatf("%s: %s (%0d failed checks)", (failed == group_failed_before) ? "PASS" : "FAIL",
                         group_name, failed - group_failed_before);
        group_lines.push_back(line);
        $display("%s %s", us_now(), line);
    endtask

    task automatic group_summary();
        foreach (group_lines[i])
            $display("group %s", group_lines[i]);
    endtask

    // FRONT END BOOKKEEPING
    // The source does not advance its sample count while it trains, so the
    // count at a rise of the training request separates the samples sent
    // before a stop of the word stream from those sent after it.
    realtime sent_at[$];
    realtime train_rise_time = 0.0;
    longint  train_rise_index = 0;
    realtime train_fall_time = 0.0;
    longint  train_fall_index = 0;

    always @(lvds.data_samples)
        while (sent_at.size() < lvds.data_samples)
            sent_at.push_back($realtime);

    always @(posedge lvds_train_req) begin
        train_rise_time = $realtime;
        train_rise_index = lvds.data_samples;
    end

    always @(negedge lvds_train_req) begin
        train_fall_time = $realtime;
        train_fall_index = lvds.data_samples;
    end

    // REGISTER BUS LOG
    // Each access of the core-side register bus, from its request to its
    // answer, for timing the answers around a reset.
    typedef struct {
        realtime     start;
        realtime     done;
        int          addr;
        bit          write;
        int          status;
        logic [31:0] rdata;
    } bus_access_t;

    bus_access_t bus_log[$];
    bit          bus_armed = 1'b0;
    bit          bus_open = 1'b0;
    bus_access_t bus_current;

    always @(posedge dut.core_clk)
        if (bus_armed) begin
            if (dut.host_req && !bus_open) begin
                bus_open = 1'b1;
                bus_current.start = $realtime;
                bus_current.addr = int'({dut.host_addr, 2'b00});
                bus_current.write = dut.host_we;
            end
            if (dut.host_ack && bus_open) begin
                bus_current.done = $realtime;
                bus_current.status = int'(dut.host_status);
                bus_current.rdata = dut.host_rdata;
                bus_log.push_back(bus_current);
                bus_open = 1'b0;
            end
        end

    // SAMPLE PORT COUNTS
    // Phases with and without a replayed sample at the core's port, and
    // samples that reach the core after a core reset.
    bit      port_count_armed = 1'b0;
    int      port_samples = 0;
    int      port_gaps_seen = 0;
    int      port_window = 0;
    bit      after_core_armed = 1'b0;
    int      after_core_samples = 0;

    always @(posedge dut.core_clk) begin
        if (port_count_armed && dut.sample_phase) begin
            if (dut.sample_valid[0])
                port_samples++;
            else if (port_samples > 0 && port_samples < port_window)
                port_gaps_seen++;
        end
        if (after_core_armed && dut.core_rst_n && dut.sample_phase && dut.sample_valid != 4'd0)
            after_core_samples++;
    end

    // State at the fall of the core reset, which can come before the host
    // has the answer to the SYS_RESET write.
    bit core_reset_watch = 1'b0;
    int samples_at_core_reset = 0;
    int words_at_core_reset = 0;

    always @(negedge dut.core_rst_n)
        if (core_reset_watch) begin
            samples_at_core_reset = port_samples;
            words_at_core_reset = replay_word_count;
            port_count_armed = 1'b0;
            after_core_samples = 0;
            after_core_armed = 1'b1;
        end

    // Replayed samples at the core port: waits until the raw watch has seen
    // the whole window, or for a time limit.
    task automatic wait_replay_delivered(int limit_us_here);
        realtime deadline;
        deadline = $realtime + limit_us_here * 1.0e6;
        while (raw_pos < raw_limit && $realtime < deadline)
            #(1_000_000);
    endtask

    int lane0_bins = 0;

    always @(posedge dut.core_clk)
        if (dut.trace_valid[0])
            lane0_bins++;

    // LANE INPUT WATCH
    // Per lane: input samples taken since the enable, the first valid one and
    // its data, and the underrun events with the clear strobes that met them.
    wire [3:0] lane_enable_probe;
    wire [3:0] lane_clear_probe;

    for (genvar l = 0; l < 4; l++) begin : g_iface_lane
        assign lane_enable_probe[l] = dut.u_core.g_lane[l].u_lane.u_timing.enable;
        assign lane_clear_probe[l]  = dut.u_core.g_lane[l].u_lane.u_timing.underrun_clear;
    end

    bit          lane_watch_armed = 1'b0;
    bit [3:0]    lane_enable_seen;
    int          lane_inputs [4];
    int          lane_first_valid [4];
    logic [23:0] lane_first_data [4];
    logic [23:0] lane_input0_data [4];
    bit          lane_input0_valid [4];
    int          lane_events [4];
    int          lane_clear_hits [4];
    int          lane_clears [4];

    task automatic arm_lane_watch();
        for (int l = 0; l < 4; l++) begin
            lane_inputs[l] = 0;
            lane_first_valid[l] = -1;
            lane_events[l] = 0;
            lane_clear_hits[l] = 0;
            lane_clears[l] = 0;
        end
        lane_enable_seen = lane_enable_probe;
        lane_watch_armed = 1'b1;
    endtask

    always @(posedge dut.core_clk)
        if (lane_watch_armed)
            for (int l = 0; l < 4; l++) begin
                bit event_now;
                if (lane_enable_probe[l] && !lane_enable_seen[l]) begin
                    lane_inputs[l] = 0;
                    lane_first_valid[l] = -1;
                    lane_events[l] = 0;
                end
                lane_enable_seen[l] = lane_enable_probe[l];
                event_now = lane_enable_probe[l] && accept_probe[l] && !valid_probe[l];
                if (lane_enable_probe[l] && accept_probe[l]) begin
                    if (lane_inputs[l] == 0) begin
                        lane_input0_data[l] = data_probe[l];
                        lane_input0_valid[l] = valid_probe[l];
                    end
                    if (valid_probe[l] && lane_first_valid[l] < 0) begin
                        lane_first_valid[l] = lane_inputs[l];
                        lane_first_data[l] = data_probe[l];
                    end
                    lane_inputs[l]++;
                end
                if (event_now)
                    lane_events[l]++;
                if (lane_clear_probe[l]) begin
                    lane_clears[l]++;
                    if (event_now)
                        lane_clear_hits[l]++;
                end
            end

    // RAW HOST FRAMES
    function automatic bytes_t crc_command(logic [7:0] op, bytes_t payload);
        bytes_t body;
        body.push_back(8'hA5);
        body.push_back(op);
        foreach (payload[i])
            body.push_back(payload[i]);
        return usb.with_crc(body);
    endfunction

    task automatic take_bytes(int count, output bytes_t got, output bit ok);
        byte unsigned value;
        got = {};
        ok = 1'b1;
        for (int i = 0; i < count && ok; i++) begin
            get_byte(value, ok);
            if (ok)
                got.push_back(value);
        end
    endtask

    function automatic string hex_bytes(bytes_t bytes);
        string text;
        text = "";
        foreach (bytes[i])
            text = {text, $sformatf(" %02x", bytes[i])};
        return text;
    endfunction

    function automatic bit crc_clean(bytes_t bytes);
        return usb.crc16(bytes) == 16'd0;
    endfunction

    // Takes one response of known length and checks its header, its CRC and
    // the bytes given, all of which lie in the header.
    task automatic expect_response(int length, bytes_t head, string what, output bytes_t got);
        bit ok;
        bit same;
        take_bytes(length, got, ok);
        same = ok;
        foreach (head[i])
            if (ok && got[i] != head[i])
                same = 1'b0;
        check(ok && same && crc_clean(got),
              $sformatf("%s: response%s, expected %0d bytes starting%s with a clean CRC", what, hex_bytes(got),
                        length, hex_bytes(head)));
    endtask

    // Keeps 1.3 ms of silence after the last bytes sent, sends a sync frame
    // and drops every byte before its answer with a correct CRC.
    task automatic resynchronize(logic [31:0] token, realtime last_sent, string what);
        bytes_t window;
        bytes_t want;
        byte unsigned value;
        bit     ok;
        bit     found;
        int     dropped;
        if ($realtime < last_sent + 1.3e9)
            #(last_sent + 1.3e9 - $realtime);
        want = {8'h00, OP_SYNC, le(token, 4)};
        usb.send(crc_command(OP_SYNC, le(token, 4)));
        found = 1'b0;
        dropped = 0;
        window = {};
        while (!found && dropped < 4096) begin
            get_byte(value, ok);
            if (!ok)
                break;
            window.push_back(value);
            if (window.size() > 8) begin
                void'(window.pop_front());
                dropped++;
            end
            if (window.size() == 8 && crc_clean(window)) begin
                found = 1'b1;
                for (int i = 0; i < 6; i++)
                    if (window[i] != want[i])
                        found = 1'b0;
            end
        end
        check(found, $sformatf("%s: sync answer found after %0d dropped bytes", what, dropped));
        $display("%s %s: resynchronized, %0d bytes dropped", us_now(), what, dropped);
    endtask

    // HOST LINK CRC
    task automatic crc_checks();
        bytes_t      got;
        bytes_t      frame;
        bytes_t      stream;
        bytes_t      ascii;
        bytes_t      unknown;
        bytes_t      none;
        bytes_t      stray;
        logic [31:0] value;
        bit          ok;
        realtime     taken;
        realtime     answered;

        group_begin("host link CRC");
        ascii = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        check(usb.crc16(ascii) == 16'h29B1, $sformatf("host CRC of \"123456789\" is %04x, check value 0x29B1",
                                                      usb.crc16(ascii)));

        // Good frames
        usb.send(crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h1234_5678, 4)}));
        expect_response(4, {8'h00, OP_WRITE}, "good write", got);
        usb.send(crc_command(OP_READ, le(A_SCRATCH, 3)));
        expect_response(8, {8'h00, OP_READ, le(32'h1234_5678, 4)}, "good read", got);
        usb.send(crc_command(OP_SYNC, le(32'hC0FF_EE01, 4)));
        expect_response(8, {8'h00, OP_SYNC, le(32'hC0FF_EE01, 4)}, "sync", got);
        usb.send(crc_command(OP_TRACE, {le(0, 2), le(16, 2)}));
        expect_response(6, {ST_NO_TRACE, OP_TRACE, 8'h00, 8'h00}, "trace read with no trace held", got);
        usb.send(crc_command(OP_RESULTS, le(4, 2)));
        expect_response(6, {8'h00, OP_RESULTS, 8'h00, 8'h00}, "results read with no record held", got);

        // Damaged command bytes
        frame = crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'hDEAD_0001, 4)});
        frame[5] = frame[5] ^ 8'h04;
        usb.send(frame);
        expect_response(4, {ST_CRC, OP_WRITE}, "write with one data bit flipped", got);
        frame = crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'hDEAD_0002, 4)});
        frame[10] = frame[10] ^ 8'h80;
        usb.send(frame);
        expect_response(4, {ST_CRC, OP_WRITE}, "write with its CRC damaged", got);
        frame = crc_command(OP_READ, le(A_ID, 3));
        frame[2] = frame[2] ^ 8'h01;
        usb.send(frame);
        expect_response(4, {ST_CRC, OP_READ}, "read with a damaged address", got);
        usb.send(crc_command(OP_READ, le(A_SCRATCH, 3)));
        expect_response(8, {8'h00, OP_READ, le(32'h1234_5678, 4)}, "scratch unchanged by the damaged writes", got);

        // Back-to-back frames, one damaged and one unknown among them
        unknown = crc_command(8'h07, none);
        stray = {8'h33, 8'h34};
        frame = crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h0BAD_0003, 4)});
        frame[8] = frame[8] ^ 8'h20;
        stream = {crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h0000_1111, 4)}),
                  crc_command(OP_READ, le(A_SCRATCH, 3)),
                  crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h0000_2222, 4)}),
                  frame,
                  crc_command(OP_READ, le(A_SCRATCH, 3)),
                  unknown,
                  crc_command(OP_SYNC, le(32'h5151_0002, 4)),
                  stray,
                  crc_command(OP_READ, le(A_ID, 3)),
                  crc_command(OP_TRACE, {le(0, 2), le(1, 2)})};
        check(unknown[2] != 8'hA5 && unknown[3] != 8'hA5, "unknown-opcode frame carries no 0xA5 after its opcode");
        usb.send(stream);
        expect_response(4, {8'h00, OP_WRITE}, "back to back 1, write", got);
        expect_response(8, {8'h00, OP_READ, le(32'h0000_1111, 4)}, "back to back 2, read", got);
        expect_response(4, {8'h00, OP_WRITE}, "back to back 3, write", got);
        expect_response(4, {ST_CRC, OP_WRITE}, "back to back 4, damaged write", got);
        expect_response(8, {8'h00, OP_READ, le(32'h0000_2222, 4)}, "back to back 5, damaged write not executed",
                        got);
        expect_response(4, {ST_UNKNOWN, 8'h07}, "back to back 6, unknown opcode", got);
        expect_response(8, {8'h00, OP_SYNC, le(32'h5151_0002, 4)}, "back to back 7, sync", got);
        expect_response(4, {ST_STRAY, 8'h33}, "back to back 8, first of two stray bytes", got);
        expect_response(8, {8'h00, OP_READ, le(32'h474F_5741, 4)}, "back to back 9, ID", got);
        expect_response(6, {ST_NO_TRACE, OP_TRACE, 8'h00, 8'h00}, "back to back 10, refused trace read", got);

        // A cut frame absorbs the head of the frame behind it, fails its CRC,
        // and the rest of that frame is dropped up to the next 0xA5.
        frame = crc_command(OP_READ, le(A_SCRATCH, 3));
        void'(frame.pop_back());
        void'(frame.pop_back());
        stream = crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h0000_3333, 4)});
        check(usb.crc16({frame, stream[0], stream[1]}) != 16'd0, "cut read frame fails on the bytes it absorbs");
        begin
            bit clean_tail;
            clean_tail = 1'b1;
            for (int i = 2; i < stream.size(); i++)
                if (stream[i] == 8'hA5)
                    clean_tail = 1'b0;
            check(clean_tail, "absorbed write frame carries no further 0xA5");
        end
        usb.send({frame, stream});
        expect_response(4, {ST_CRC, OP_READ}, "cut read followed by a write", got);

        // A response damaged on the link is caught by the host's CRC check.
        usb.send(crc_command(OP_READ, le(A_SCRATCH, 3)));
        while (usb.received_count() < 8 && !link_broken)
            @(posedge usb_clk);
        usb.chip_to_host[3] = usb.chip_to_host[3] ^ 8'h10;
        take_bytes(8, got, ok);
        check(ok && !crc_clean(got), $sformatf("read response with a flipped bit%s fails its CRC", hex_bytes(got)));
        usb.send(crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h0000_4444, 4)}));
        while (usb.received_count() < 4 && !link_broken)
            @(posedge usb_clk);
        usb.chip_to_host[0] = usb.chip_to_host[0] ^ 8'h01;
        take_bytes(4, got, ok);
        check(ok && !crc_clean(got), $sformatf("write response with a flipped bit%s fails its CRC", hex_bytes(got)));

        // A frame cut by the host and left alone is answered after 65,536
        // core clocks without a byte.
        frame = crc_command(OP_WRITE, {le(A_SCRATCH, 3), le(32'h0000_5555, 4)});
        while (frame.size() > 5)
            void'(frame.pop_back());
        usb.send(frame);
        while (usb.pending_to_fpga() > 0)
            @(posedge usb_clk);
        taken = $realtime;
        expect_response(4, {ST_CUT, OP_WRITE}, "frame cut after its address", got);
        answered = $realtime;
        check(answered - taken >= 65536.0 * CORE_PS && answered - taken <= 65536.0 * CORE_PS + 20.0e6,
              $sformatf("cut frame answered %0.1f us after its last byte was taken, 65,536 core clocks are %0.1f us",
                        (answered - taken) / 1.0e6, 65536.0 * CORE_PS / 1.0e6));
        resynchronize(32'h5EC0_0003, taken, "after the cut frames");
        read_expect(A_SCRATCH, 32'h0000_4444, 32'hFFFF_FFFF,
                    "scratch holds the last whole write, the absorbed and the cut writes did nothing");
        group_end();
    endtask

    // STATUS CODES OF THE REGISTER MAP
    task automatic expect_status(bit write, int addr, logic [7:0] want, string what);
        byte unsigned status;
        logic [31:0]  value;
        access(write, addr, 32'hFFFF_FFFF, status, value);
        check(status == want && value == 32'd0,
              $sformatf("%s %s %06x answered %02x with data %08x, expected %02x with zero data", what,
                        write ? "write" : "read", addr, status, value, want));
    endtask

    task automatic map_status_checks();
        int undefined[$];
        int no_block[$];
        group_begin("status of undefined offsets and absent blocks");
        write_ok(A_SCRATCH, 32'h0005_CAFE);
        undefined = {'h00001C, 'h000030, 'h0000FC, 'h000200, 'h000FFC, 'h00FFFC, 'h000110, 'h0001FC,
                     'h01000C, 'h01FFFC, 'h020030, 'h02FFFC, 'h030010, 'h040008, 'h100048, 'h13FFFC,
                     'h1F0004, 'h1FFFFC};
        foreach (undefined[i]) begin
            expect_status(1'b0, undefined[i], ST_TARGET, "undefined offset");
            expect_status(1'b1, undefined[i], ST_TARGET, "undefined offset");
        end
        no_block = {'h050000, 'h0F0000, 'h0FFFFC, 'h200000, 'hFFFFFC};
        foreach (no_block[i]) begin
            expect_status(1'b0, no_block[i], ST_NO_BLOCK, "no block");
            expect_status(1'b1, no_block[i], ST_NO_BLOCK, "no block");
        end
        expect_status(1'b1, A_ID, ST_TARGET, "read-only ID");
        expect_status(1'b1, A_PHASE_COUNT, ST_TARGET, "read-only PHASE_COUNT");
        expect_status(1'b1, A_LINK, ST_TARGET, "read-only LINK_STATUS");
        expect_status(1'b1, A_LVDS_STAT, ST_TARGET, "read-only LVDS STATUS");
        expect_status(1'b1, A_CAP_LENGTH, ST_TARGET, "read-only CAP_LENGTH");
        read_expect(A_ID, 32'h474F5741, 32'hFFFF_FFFF, "ID unchanged by the refused write");
        read_expect(A_SCRATCH, 32'h0005_CAFE, 32'hFFFF_FFFF, "scratch unchanged by the refused writes");
        read_expect(A_CAP_LENGTH, 0, 32'hFFFF_FFFF, "CAP_LENGTH unchanged by the refused write");
        group_end();
    endtask

    // CLEAR-ON-READ COUNT
    // An enabled lane without samples counts an underrun at every phase.
    // Reads at drifting offsets meet an event in the clock of the clear now
    // and then, and the counts returned must add up to every event.
    task automatic clear_on_read_checks();
        logic [31:0] value;
        longint      total;
        int          reads;
        int          base;
        group_begin("clear-on-read count keeps the event of the clearing clock");
        base = A_CORE;
        arm_lane_watch();
        write_ok(base + L_CTRL, 32'h1);
        total = 0;
        reads = 0;
        for (int i = 0; i < 96; i++) begin
            #($urandom_range(0, 977) * 1000);
            read_ok(base + L_UNDERRUNS, value);
            total += value;
            reads++;
        end
        write_ok(base + L_CTRL, 32'h0);
        #(2_000_000);
        read_ok(base + L_UNDERRUNS, value);
        total += value;
        reads++;
        $display("%s lane 0: %0d reads returned %0d underruns in all, %0d events at the lane, %0d clear strobes, %0d of them in the clock of an event",
                 us_now(), reads, total, lane_events[0], lane_clears[0], lane_clear_hits[0]);
        record("rc_events", $sformatf("%0d", lane_events[0]));
        record("rc_clear_hits", $sformatf("%0d", lane_clear_hits[0]));
        check(lane_clears[0] == reads, $sformatf("one clear strobe per read (%0d strobes, %0d reads)",
                                                 lane_clears[0], reads));
        check(lane_clear_hits[0] > 0, $sformatf("the run placed an event in the clock of a clear (%0d times)",
                                                lane_clear_hits[0]));
        check(total == lane_events[0], $sformatf("sum of the counts read (%0d) equals the underrun events (%0d)",
                                                 total, lane_events[0]));
        lane_watch_armed = 1'b0;
        group_end();
    endtask

    // REPLAY PLACEMENT
    // Lanes 0 and 1 are enabled before the replay and lanes 2 and 3 after
    // its first sample. The registers must place the replayed samples in
    // each lane's input count exactly.
    task automatic replay_placement_checks(int capture_length);
        logic [31:0] value;
        logic [31:0] replay_phase;
        logic [31:0] lane_phase [4];
        logic [31:0] underruns;
        int          start;
        int          length;
        realtime     first_read;
        realtime     second_read;
        logic [31:0] phase_first;
        logic [31:0] phase_second;
        int          addrs[$];
        logic [31:0] values[$];
        logic [95:0] first_entry;
        int          bins_at_arm;

        group_begin("replay placement by REPLAY_PHASE and LANE_PHASE");
        start = 1001;
        length = 6000;
        check(start + length <= capture_length, $sformatf("capture of %0d holds the replay window", capture_length));

        // PHASE_COUNT against time
        bus_log.delete();
        bus_armed = 1'b1;
        read_ok(A_PHASE_COUNT, phase_first);
        #(10_000_000);
        read_ok(A_PHASE_COUNT, phase_second);
        bus_armed = 1'b0;
        if (bus_log.size() == 2) begin
            real want;
            want = (bus_log[1].start - bus_log[0].start) / PHASE_PS;
            check(phase_second - phase_first >= want - 1.5 && phase_second - phase_first <= want + 1.5,
                  $sformatf("PHASE_COUNT advanced %0d phases in %0.3f us, one per %0.2f ns gives %0.1f",
                            phase_second - phase_first, (bus_log[1].start - bus_log[0].start) / 1.0e6,
                            PHASE_PS / 1000.0, want));
        end else
            check(1'b0, $sformatf("two register bus accesses logged for PHASE_COUNT, %0d seen", bus_log.size()));
        read_expect(A_STATUS, 32'h0, 32'h40, "SYS_STATUS[6] low before any replay");

        // Trace on lane 0 at its next symbol, for a bulk read with data
        write_ok(A_TR_TRIGGER, 0);
        write_ok(A_TR_CTRL, 32'h101);
        bins_at_arm = lane0_bins;

        arm_lane_watch();
        arm_raw_watch(start, start + length);
        port_samples = 0;
        port_gaps_seen = 0;
        port_window = length;
        port_count_armed = 1'b1;
        read_ok(A_UNDERRUNS, value);
        write_ok(A_REP_START, start);
        write_ok(A_REP_LENGTH, length);
        addrs = {A_CORE + L_CTRL, A_CORE + LANE_SPAN + L_CTRL, A_REP_CTRL};
        values = {32'h1, 32'h1, 32'h1};
        write_burst(addrs, values, "lanes 0 and 1 enabled, replay started");
        poll(A_STATUS, 32'h40, 32'h40, 50, "SYS_STATUS[6] rises with the first replayed sample", value);
        addrs = {A_CORE + 2 * LANE_SPAN + L_CTRL, A_CORE + 3 * LANE_SPAN + L_CTRL};
        values = {32'h1, 32'h1};
        write_burst(addrs, values, "lanes 2 and 3 enabled after the first sample");
        read_ok(A_REPLAY_PHASE, replay_phase);
        read_expect(A_STATUS, 32'h0, 32'h40, "SYS_STATUS[6] cleared by the REPLAY_PHASE read");
        for (int l = 0; l < 4; l++)
            read_ok(A_LANE_PHASE + 4 * l, lane_phase[l]);
        $display("%s REPLAY_PHASE %0d, LANE_PHASE %0d %0d %0d %0d", us_now(), replay_phase, lane_phase[0],
                 lane_phase[1], lane_phase[2], lane_phase[3]);

        // Enabling an enabled lane restarts nothing
        write_ok(A_CORE + L_CTRL, 32'h1);
        read_expect(A_LANE_PHASE, lane_phase[0], 32'hFFFF_FFFF, "LANE_PHASE 0 kept by a write to the enabled lane");

        poll(A_REP_STATUS, 32'h7, 32'h2, 700, "replay done", value);
        wait_replay_delivered(100);
        #(2_000_000);
        port_count_armed = 1'b0;
        read_ok(A_UNDERRUNS, underruns);
        check(underruns == port_gaps_seen, $sformatf("replay UNDERRUN_COUNT %0d, %0d phases without a sample seen",
                                                     underruns, port_gaps_seen));
        check(raw_bad == 0 && raw_pos == start + length,
              $sformatf("replay at the core port: %0d of %0d samples in order, %0d wrong", raw_pos - start, length,
                        raw_bad));
        raw_armed = 1'b0;

        // Lanes enabled before the replay: the first replayed sample is input
        // sample REPLAY_PHASE - LANE_PHASE.
        first_entry = captured_entry(start);
        for (int l = 0; l < 2; l++) begin
            int want_index;
            want_index = int'(replay_phase - lane_phase[l]);
            check(lane_first_valid[l] == want_index,
                  $sformatf("lane %0d: first replayed sample taken as input sample %0d, REPLAY_PHASE - LANE_PHASE gives %0d",
                            l, lane_first_valid[l], want_index));
            check(lane_first_data[l] === first_entry[24 * l +: 24],
                  $sformatf("lane %0d: first valid input %06x is capture entry %0d (%06x)", l, lane_first_data[l],
                            start, first_entry[24 * l +: 24]));
        end

        // Lanes enabled later: input sample 0 is replayed sample
        // LANE_PHASE - REPLAY_PHASE.
        for (int l = 2; l < 4; l++) begin
            int          want_sample;
            logic [95:0] entry;
            want_sample = int'(lane_phase[l] - replay_phase);
            entry = captured_entry(start + want_sample);
            check(want_sample > 0 && lane_input0_valid[l] && lane_input0_data[l] === entry[24 * l +: 24],
                  $sformatf("lane %0d: input sample 0 is %06x (valid %0d), replayed sample %0d is %06x", l,
                            lane_input0_data[l], lane_input0_valid[l], want_sample, entry[24 * l +: 24]));
        end
        lane_watch_armed = 1'b0;

        // The trace read returns data in a second CRC part.
        begin
            bytes_t got;
            bit     ok;
            int bins_before;
            bins_before = lane0_bins;
            poll(A_TR_STATUS, 32'h3, 32'h3, 1000, "trace of lane 0 done", value);
            $display("%s TRACE_STATUS %08x, lane 0 gave %0d rotated bins since the arm, %0d of them during the poll",
                     us_now(), value, lane0_bins - bins_at_arm, lane0_bins - bins_before);
            if (value[1:0] == 2'd3) begin
                usb.send(crc_command(OP_TRACE, {le(0, 2), le(16, 2)}));
                expect_response(6, {8'h00, OP_TRACE, 8'd16, 8'h00}, "trace read of 16 bins, header", got);
                take_bytes(16 * 9 + 2, got, ok);
                check(ok && crc_clean(got), "trace read of 16 bins, data part with its own CRC");
            end
        end
        for (int l = 0; l < 4; l++)
            write_ok(A_CORE + LANE_SPAN * l + L_CTRL, 32'h0);
        group_end();
    endtask

    // CORE RESET DURING A REPLAY
    task automatic core_reset_checks(int capture_length);
        logic [31:0] value;
        int          words_before;
        int          delivered;
        int          need_words;
        realtime     asked;

        group_begin("core reset during a replay");
        read_ok(A_UNDERRUNS, value);

        // Still reading
        write_ok(A_REP_START, 0);
        write_ok(A_REP_LENGTH, 0);
        arm_raw_watch(0, capture_length);
        port_samples = 0;
        port_gaps_seen = 0;
        port_window = capture_length;
        port_count_armed = 1'b1;
        after_core_samples = 0;
        write_ok(A_REP_CTRL, 32'h1);
        #(40_000_000);
        expect_link = 1'b0;
        asked = $realtime;
        core_reset_watch = 1'b1;
        write_ok(A_SYS_RESET, 1 << D_CORE);
        wait (reset_rise[D_CORE] > asked);
        core_reset_watch = 1'b0;
        $display("%s core reset after %0d replayed samples, %0d phases without one", us_now(),
                 samples_at_core_reset, port_gaps_seen);
        check(samples_at_core_reset > 0 && samples_at_core_reset < capture_length,
              $sformatf("the reset fell inside the replay (%0d of %0d samples delivered)", samples_at_core_reset,
                        capture_length));
        poll(A_REP_STATUS, 32'h1, 32'h0, 100, "replay no longer running after the core reset", value);
        check(value[3:0] == 4'hC, $sformatf("REPLAY_STATUS %0x after a core reset while reading, expected C",
                                            value[3:0]));
        read_ok(A_UNDERRUNS, value);
        check(value == port_gaps_seen, $sformatf("UNDERRUN_COUNT %0d across the core reset, %0d real underruns seen",
                                                 value, port_gaps_seen));
        read_expect(A_REPLAY_PHASE, 0, 32'hFFFF_FFFF, "REPLAY_PHASE returned to 0 by the core reset");
        for (int l = 0; l < 4; l++)
            read_expect(A_LANE_PHASE + 4 * l, 0, 32'hFFFF_FFFF,
                        $sformatf("LANE_PHASE %0d returned to 0 by the core reset", l));
        read_expect(A_STATUS, 32'h0, 32'h60, "SYS_STATUS replay active and phase held low after the core reset");
        bus_log.delete();
        bus_armed = 1'b1;
        read_ok(A_PHASE_COUNT, value);
        bus_armed = 1'b0;
        if (bus_log.size() == 1) begin
            real want;
            want = (bus_log[0].start - reset_rise[D_CORE]) / PHASE_PS;
            check(real'(value) <= want + 1.5 && real'(value) >= want - 4.0,
                  $sformatf("PHASE_COUNT %0d counted from the core reset (%0.1f phases since the release)", value, want));
        end else
            check(1'b0, "PHASE_COUNT read logged on the register bus");
        #(30_000_000);
        check(raw_bad == 0, $sformatf("%0d samples at the core were not the next of the replay", raw_bad));
        check(after_core_samples == 0, $sformatf("%0d samples of the old replay reached the core after the reset",
                                                 after_core_samples));
        raw_armed = 1'b0;
        after_core_armed = 1'b0;
        poll(A_LINK, 32'h7, 32'h3, 1500, "link trained again after the core reset", value);
        expect_link = 1'b1;

        // Last sample already read: the samples queued for the core are lost
        // and REPLAY_STATUS[1] stays.
        after_core_samples = 0;
        port_samples = 0;
        port_gaps_seen = 0;
        port_window = 128;
        port_count_armed = 1'b1;
        expect_link = 1'b0;
        write_ok(A_REP_START, 0);
        write_ok(A_REP_LENGTH, 128);
        need_words = 3 * 128 / 2;
        words_before = replay_word_count;
        write_ok(A_REP_CTRL, 32'h1);
        asked = $realtime;
        core_reset_watch = 1'b1;
        write_ok(A_SYS_RESET, 1 << D_CORE);
        wait (reset_rise[D_CORE] > asked);
        core_reset_watch = 1'b0;
        delivered = samples_at_core_reset;
        begin
            bit read_all;
            read_all = words_at_core_reset - words_before >= need_words;
            $display("%s second core reset: %0d of 128 samples delivered, %0d of %0d words read", us_now(), delivered,
                     words_at_core_reset - words_before, need_words);
            check(delivered < 128, $sformatf("samples still queued at the reset (%0d of 128 delivered)", delivered));
            check(read_all, "the replay had read its last sample before the reset");
            poll(A_REP_STATUS, 32'h1, 32'h0, 100, "short replay no longer running", value);
            if (read_all)
                check(value[1] && !value[3], $sformatf("REPLAY_STATUS %0x after a core reset with the last sample read, [1] set and [3] clear",
                                                       value[3:0]));
            else
                check(value[3:0] == 4'hC, $sformatf("REPLAY_STATUS %0x after a core reset while reading, expected C",
                                                    value[3:0]));
            record("core_reset_done_status", $sformatf("%0x", value[3:0]));
        end
        #(30_000_000);
        check(after_core_samples == 0, $sformatf("%0d queued samples reached the core after the reset",
                                                 after_core_samples));
        after_core_armed = 1'b0;
        poll(A_LINK, 32'h7, 32'h3, 1500, "link trained again after the second core reset", value);
        expect_link = 1'b1;

        // A later replay is whole
        arm_raw_watch(500, 2500);
        write_ok(A_REP_START, 500);
        write_ok(A_REP_LENGTH, 2000);
        write_ok(A_REP_CTRL, 32'h1);
        poll(A_REP_STATUS, 32'h7, 32'h2, 300, "replay after the core resets done", value);
        wait_replay_delivered(100);
        #(2_000_000);
        check(raw_bad == 0 && raw_skips == 0 && raw_pos == 2500,
              $sformatf("replay after the core resets: %0d of 2000 samples in order, %0d wrong", raw_pos - 500, raw_bad));
        raw_armed = 1'b0;
        read_expect(A_UNDERRUNS, 0, 32'hFFFF_FFFF, "no underrun in the replay after the core resets");
        group_end();
    endtask

    // FAR DOMAIN RESETS
    // A reset request followed by reads of the far block and of SYS_STATUS,
    // all back to back. Each answer is judged by the time its request
    // reached the register bus.
    task automatic far_reset_checks(int d, int addr, string what);
        bytes_t       stream;
        byte unsigned status;
        bytes_t       body;
        bit           ok;
        int           statuses[$];
        logic [31:0]  datas[$];
        bit           far_read[$];
        int           far_index;
        int           matched;
        int           in_reset;
        realtime      last_reset_answer;
        int           status_bit;

        status_bit = (d == D_WORD) ? 8 : 9;
        group_begin($sformatf("status codes around a %s reset", what));
        bus_log.delete();
        bus_armed = 1'b1;
        stream = write_frame(A_SYS_RESET, 1 << d);
        for (int i = 0; i < 24; i++) begin
            stream = {stream, read_frame(addr), read_frame(A_STATUS)};
            far_read.push_back(1'b1);
            far_read.push_back(1'b0);
        end
        usb.send(stream);
        get_response(OP_WRITE, status, body, ok);
        check(ok && status == ST_OK, $sformatf("%s: SYS_RESET write answered %02x", what, status));
        foreach (far_read[i]) begin
            get_response(OP_READ, status, body, ok);
            statuses.push_back(ok ? int'(status) : -1);
            datas.push_back((ok && body.size() == 4) ? {body[3], body[2], body[1], body[0]} : 32'd0);
        end
        #(2_000_000);
        bus_armed = 1'b0;

        matched = 0;
        in_reset = 0;
        last_reset_answer = 0.0;
        far_index = 0;
        foreach (bus_log[i]) begin
            realtime t;
            if (bus_log[i].addr != addr && bus_log[i].addr != A_STATUS)
                continue;
            if (far_index >= statuses.size())
                break;
            t = bus_log[i].start;
            if ((bus_log[i].addr == addr) != far_read[far_index]) begin
                check(1'b0, $sformatf("%s: register bus order differs from the requests at %0d", what, far_index));
                break;
            end
            matched++;
            if (far_read[far_index]) begin
                int s;
                s = statuses[far_index];
                check(s == ST_OK || s == ST_RESET,
                      $sformatf("%s: read %0d answered %02x, only 00 or 03 allowed", what, far_index / 2, s));
                if (t >= reset_fall[d] + 4.0 * CORE_PS && t <= reset_rise[d]) begin
                    in_reset++;
                    check(s == ST_RESET, $sformatf("%s: read decoded %0.0f ns into the reset answered %02x, expected 03",
                                                   what, (t - reset_fall[d]) / 1000.0, s));
                end
                if (t > reset_rise[d] + 6.0 * CORE_PS)
                    check(s == ST_OK, $sformatf("%s: read decoded %0.1f core clocks after the release answered %02x, expected 00",
                                                what, (t - reset_rise[d]) / CORE_PS, s));
                if (t + 40.0 * CORE_PS < reset_fall[d])
                    check(s == ST_OK, $sformatf("%s: read decoded before the reset answered %02x", what, s));
                if (s == ST_RESET && t > last_reset_answer)
                    last_reset_answer = t;
            end else begin
                logic [31:0] v;
                v = datas[far_index];
                if (t >= reset_fall[d] + 4.0 * CORE_PS && t <= reset_rise[d])
                    check(v[status_bit] == 1'b1, $sformatf("%s: SYS_STATUS %08x during the reset, bit %0d expected high",
                                                           what, v, status_bit));
                if (t > reset_rise[d] + 4.0 * CORE_PS || t + 4.0 * CORE_PS < reset_fall[d])
                    check(v[status_bit] == 1'b0, $sformatf("%s: SYS_STATUS %08x outside the reset, bit %0d expected low",
                                                           what, v, status_bit));
            end
            far_index++;
        end
        check(matched == far_read.size(), $sformatf("%s: %0d of %0d reads found on the register bus", what, matched,
                                                    far_read.size()));
        check(in_reset > 0, $sformatf("%s: %0d reads decoded inside the reset", what, in_reset));
        $display("%s %s: reset %0.0f ns, %0d reads inside it, last 03 answer decoded %0.1f core clocks after the release",
                 us_now(), what, (reset_rise[d] - reset_fall[d]) / 1000.0, in_reset,
                 last_reset_answer > 0.0 ? (last_reset_answer - reset_rise[d]) / CORE_PS : -1.0);
        group_end();
    endtask

    // SDRAM RESET WITH A CAPTURE HELD
    task automatic sdram_reset_checks();
        logic [31:0]  value;
        byte unsigned status;
        int           length;
        int           regs[$];

        group_begin("SDRAM reset with a capture held");
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length > 0, $sformatf("a capture of %0d samples is held", length));
        write_ok(A_REP_START, 10);
        write_ok(A_REP_LENGTH, 100);
        write_ok(A_CAP_CTRL, 32'h4);
        write_ok(A_SYS_RESET, 1 << D_SDRAM);
        poll(A_STATUS, 32'h200, 32'h0, 50, "SYS_STATUS[9] clear after the SDRAM reset", value);
        poll(A_SDRAM_STAT, 32'h7, 32'h3, 300, "SDRAMs initialized again", value);
        read_expect(A_CAP_LENGTH, 0, 32'hFFFF_FFFF, "CAP_LENGTH cleared by the SDRAM reset");
        read_expect(A_CAP_STATUS, 0, 32'hFFFF_FFFF, "CAP_STATUS at its reset value");
        read_expect(A_CAP_CTRL, 0, 32'hFFFF_FFFF, "CAP_CTRL at its reset value, auto-restart included");
        read_expect(A_REP_START, 0, 32'hFFFF_FFFF, "REPLAY_START at its reset value");
        read_expect(A_REP_LENGTH, 0, 32'hFFFF_FFFF, "REPLAY_LENGTH at its reset value");
        read_expect(A_REP_STATUS, 0, 32'hFFFF_FFFF, "REPLAY_STATUS at its reset value");
        after_core_samples = 0;
        after_core_armed = 1'b1;
        reg_write(A_REP_CTRL, 32'h1, status);
        check(status == ST_TARGET, $sformatf("replay of the old capture refused (answered %02x)", status));
        #(20_000_000);
        read_expect(A_REP_STATUS, 0, 32'hFFFF_FFFF, "no replay runs after the refused start");
        check(after_core_samples == 0, $sformatf("%0d samples reached the core after the refused replay",
                                                 after_core_samples));
        after_core_armed = 1'b0;

        // A capture cut by the reset holds nothing either
        write_ok(A_CAP_CTRL, 32'h1);
        #(30_000_000);
        write_ok(A_SYS_RESET, 1 << D_SDRAM);
        poll(A_STATUS, 32'h200, 32'h0, 50, "SYS_STATUS[9] clear after the second SDRAM reset", value);
        poll(A_SDRAM_STAT, 32'h7, 32'h3, 300, "SDRAMs initialized again", value);
        read_expect(A_CAP_STATUS, 0, 32'hFFFF_FFFF, "capture cut by the SDRAM reset: CAP_STATUS 0");
        read_expect(A_CAP_LENGTH, 0, 32'hFFFF_FFFF, "capture cut by the SDRAM reset: CAP_LENGTH 0");
        group_end();
    endtask

    // THE HOST RUN
    task automatic test_iface_host();
        logic [31:0] value;
        int          length;
        longint      first;

        start_front_end();
        wait_usb_up();
        crc_checks();
        map_status_checks();
        clear_on_read_checks();
        wait_link_and_sdram();
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned and in data mode", value);
        capture_window(170, CAUSE_HOST, "capture for the replays", length);
        replay_placement_checks(length);
        core_reset_checks(length);
        far_reset_checks(D_SDRAM, A_CAP_STATUS, "SDRAM");
        far_reset_checks(D_WORD, A_LVDS_STAT, "word");
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned again after the word reset", value);
        group_summary();
    endtask

    // CAPTURE AND THE WORD STREAM
    // Starts a capture, lets it run and returns the capture state.
    task automatic retrain(string what);
        realtime asked;
        asked = $realtime;
        write_ok(A_LVDS_CTRL, 32'h1);
        wait (train_rise_time > asked);
        $display("%s %s: training request rose at source sample %0d", us_now(), what, train_rise_index);
    endtask

    task automatic word_reset(string what);
        realtime asked;
        asked = $realtime;
        write_ok(A_SYS_RESET, 1 << D_WORD);
        wait (train_rise_time > asked);
        $display("%s %s: training request rose at source sample %0d", us_now(), what, train_rise_index);
    endtask

    // Checks the end of a capture cut by a stop of the word stream: cause 6,
    // or 3 where a burst ran dry, and only consecutive samples from before
    // the stop.
    task automatic check_cut_capture(string what, longint stop_index);
        logic [31:0] value;
        int          length;
        longint      first;
        poll(A_CAP_STATUS, 32'h3, 32'h0, 400, {what, ": capture ended"}, value);
        record({what, " cause"}, $sformatf("%0d", value[6:4]));
        check(value[6:4] == CAUSE_RESTART || value[6:4] == CAUSE_LOST,
              $sformatf("%s: end cause %0d, expected 6 (or 3 for a burst that ran dry)", what, value[6:4]));
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length > 0 && length % 2 == 0, $sformatf("%s: capture length %0d", what, length));
        verify_capture(length, what, first);
        check(first >= 0 && first + length <= stop_index,
              $sformatf("%s: samples %0d to %0d held, the word stream stopped before sample %0d", what, first,
                        first + length - 1, stop_index));
        $display("%s %s: %0d samples from source sample %0d, stream stopped at %0d", us_now(), what, length, first,
                 stop_index);
    endtask

    task automatic check_first_sample_timing();
        logic [31:0] value;
        int          length;
        longint      first;
        realtime     request;
        realtime     answer;
        real         before_periods;
        real         after_periods;

        group_begin("first captured sample tied to the CAP_CTRL write");
        bus_log.delete();
        bus_armed = 1'b1;
        write_ok(A_CAP_CTRL, 32'h1);
        bus_armed = 1'b0;
        #(30_000_000);
        write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, CAUSE_HOST << 4, 100, "capture stopped by the host", value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        verify_capture(length, "capture from a CAP_CTRL write", first);
        request = 0.0;
        answer = 0.0;
        foreach (bus_log[i])
            if (bus_log[i].addr == A_CAP_CTRL && bus_log[i].write) begin
                request = bus_log[i].start;
                answer = bus_log[i].done;
            end
        check(request > 0.0 && first >= 0 && first < sent_at.size(), "start write and first sample located");
        if (request > 0.0 && first >= 0 && first < sent_at.size()) begin
            before_periods = (request - sent_at[first]) / SAMPLE_PS;
            after_periods = (sent_at[first] - answer) / SAMPLE_PS;
            $display("%s first captured sample %0d sent %0.1f sample periods before the write request, the write took %0.1f periods",
                     us_now(), first, before_periods, (answer - request) / SAMPLE_PS);
            record("first_sample_periods_before_request", $sformatf("%0.1f", before_periods));
            check(before_periods <= 32.0 && after_periods <= 32.0,
                  $sformatf("first captured sample sent within 32 sample periods of the write (%0.1f before the request, %0.1f after the answer)",
                            before_periods, after_periods));
        end
        group_end();
    endtask

    task automatic test_iface_capture();
        logic [31:0] value;
        logic [31:0] link;
        int          length;
        longint      first;
        longint      stop_index;
        logic [7:0]  status;

        start_front_end();
        wait_usb_up();

        group_begin("SYS_STATUS[1] is the link ready flag");
        read_ok(A_STATUS, value);
        read_ok(A_LINK, link);
        check(value[1] == 1'b0 && link[1] == 1'b0,
              $sformatf("before the link starts: SYS_STATUS %03x, LINK_STATUS %02x, ready low in both", value, link));
        wait_link_and_sdram();
        read_ok(A_STATUS, value);
        read_ok(A_LINK, link);
        check(value[1] == 1'b1 && link[1:0] == 2'b11 && value[3] == 1'b1,
              $sformatf("link up: SYS_STATUS %03x, LINK_STATUS %02x, ready high in both with the lanes trained", value,
                        link));
        retrain("retrain for SYS_STATUS");
        read_ok(A_STATUS, value);
        read_ok(A_LVDS_STAT, link);
        check(link[16] == 1'b0, $sformatf("lanes still aligning when read (STATUS %08x)", link));
        check(value[1] == 1'b0 && value[3] == 1'b0,
              $sformatf("during a retrain: SYS_STATUS %03x, link ready and lanes trained low", value));
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned again", value);
        poll(A_STATUS, 32'h0A, 32'h0A, 20, "SYS_STATUS ready and trained again after the retrain", value);
        group_end();

        check_first_sample_timing();

        group_begin("retrain in mid-capture ends it with cause 6");
        write_ok(A_CAP_CTRL, 32'h1);
        #(40_000_000);
        retrain("retrain in mid-capture");
        stop_index = train_rise_index;
        read_ok(A_CAP_STATUS, value);
        read_ok(A_LVDS_STAT, link);
        check(link[16] == 1'b1 || value[6:4] != CAUSE_RESTART,
              $sformatf("cause 6 not seen before the lanes align again (CAP_STATUS %02x, STATUS %08x)", value, link));
        check_cut_capture("capture cut by a retrain", stop_index);
        group_end();

        group_begin("retrain with auto-restart starts again at word 0");
        write_ok(A_CAP_CTRL, 32'h5);
        #(40_000_000);
        retrain("retrain with auto-restart");
        stop_index = train_rise_index;
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned after the retrain", value);
        #(30_000_000);
        read_ok(A_CAP_STATUS, value);
        record("auto_restart_status", $sformatf("%02x", value));
        check(value[1:0] == 2'd2, $sformatf("capture running again after the gap (CAP_STATUS %02x)", value));
        write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, CAUSE_HOST << 4, 100, "restarted capture stopped by the host", value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length > 64, $sformatf("restarted capture holds %0d samples", length));
        verify_capture(length, "restarted capture", first);
        check(first >= stop_index, $sformatf("restarted capture starts at source sample %0d, after the gap at %0d",
                                             first, stop_index));
        group_end();

        group_begin("word reset in mid-capture ends it with cause 6 or 3");
        write_ok(A_CAP_CTRL, 32'h1);
        #(40_000_000);
        word_reset("word reset in mid-capture");
        stop_index = train_rise_index;
        check_cut_capture("capture cut by a word reset", stop_index);
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned after the word reset", value);
        group_end();

        group_begin("capture started during realignment keeps running");
        retrain("retrain before a capture");
        read_ok(A_LVDS_STAT, link);
        write_ok(A_CAP_CTRL, 32'h1);
        stop_index = train_rise_index;
        check(link[16] == 1'b0, $sformatf("capture started while the lanes align (STATUS %08x)", link));
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned", value);
        #(40_000_000);
        read_ok(A_CAP_STATUS, value);
        check(value[1:0] == 2'd2, $sformatf("capture started during a retrain still running (CAP_STATUS %02x)", value));
        capture_stop_and_check("capture started during a retrain", stop_index);
        word_reset("word reset before a capture");
        stop_index = train_rise_index;
        write_ok(A_CAP_CTRL, 32'h1);
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned", value);
        #(40_000_000);
        read_ok(A_CAP_STATUS, value);
        check(value[1:0] == 2'd2,
              $sformatf("capture started during a word reset still running (CAP_STATUS %02x)", value));
        capture_stop_and_check("capture started during a word reset", stop_index);
        group_end();

        loss_status_checks();
        sdram_reset_checks();
        group_summary();
    endtask

    // A stream of reads of the word block spans a stop of the LVDS clock.
    // Reads decoded while the monitor holds the word domain in reset answer
    // 0x03, and a read caught between the stop and that reset 0x03 or 0x04.
    task automatic loss_status_checks();
        bytes_t       stream;
        byte unsigned status;
        bytes_t       body;
        bit           ok;
        int           statuses[$];
        int           answers [int];
        int           caught;
        int           matched;
        realtime      asked;
        logic [31:0]  value;
        string        summary;

        group_begin("status codes while the LVDS clock is lost");
        expect_link = 1'b0;
        bus_log.delete();
        bus_armed = 1'b1;
        stream = {};
        for (int i = 0; i < 40; i++)
            stream = {stream, read_frame(A_LVDS_STAT)};
        asked = $realtime;
        usb.send(stream);
        #(3_000_000);
        lvds.dropout(20.0e6, 0, 1'b1);
        for (int i = 0; i < 40; i++) begin
            get_response(OP_READ, status, body, ok);
            statuses.push_back(ok ? int'(status) : -1);
        end
        bus_armed = 1'b0;
        read_ok(A_STATUS, value);
        check(value[1] == 1'b0 && value[2] == 1'b1 && value[8] == 1'b1,
              $sformatf("SYS_STATUS %03x during the loss: link ready low, lost and word reset high", value));
        check(lvds.stop_time > asked && reset_fall[D_WORD] > lvds.stop_time,
              "the clock stopped inside the stream and the monitor reset the word domain");

        matched = 0;
        caught = 0;
        foreach (bus_log[i]) begin
            realtime t;
            int      s;
            if (bus_log[i].addr != A_LVDS_STAT || matched >= statuses.size())
                continue;
            t = bus_log[i].start;
            s = statuses[matched];
            answers[s] = answers.exists(s) ? answers[s] + 1 : 1;
            if (t + 40.0 * CORE_PS < lvds.stop_time)
                check(s == ST_OK, $sformatf("read decoded before the clock stopped answered %02x", s));
            else if (t >= reset_fall[D_WORD] + 4.0 * CORE_PS)
                check(s == ST_RESET, $sformatf("read decoded %0.0f ns into the loss reset answered %02x, expected 03",
                                               (t - reset_fall[D_WORD]) / 1000.0, s));
            else begin
                caught++;
                check(s == ST_OK || s == ST_RESET || s == ST_TIMEOUT,
                      $sformatf("read decoded between the clock stop and the reset answered %02x", s));
            end
            matched++;
        end
        check(matched == statuses.size(), $sformatf("%0d of %0d reads found on the register bus", matched,
                                                    statuses.size()));
        summary = "";
        foreach (answers[code])
            summary = {summary, $sformatf(" %02x:%0d", code, answers[code])};
        $display("%s clock stopped %0.0f ns before the word reset, %0d reads between them, answers (status:count)%s",
                 us_now(), (reset_fall[D_WORD] - lvds.stop_time) / 1000.0, caught, summary);
        record("loss_answers", summary);

        poll(A_LINK, 32'h7, 32'h3, 1500, "link trained again after the loss", value);
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 500, "lanes aligned after the loss", value);
        for (int i = 0; i < 4; i++)
            read_expect(A_LVDS_STAT, 32'h30000, 32'h30000, "word block answers after the loss");
        write_ok(A_LOST, 32'h1);
        expect_link = 1'b1;
        group_end();
    endtask

    task automatic capture_stop_and_check(string what, longint stop_index);
        logic [31:0] value;
        int          length;
        longint      first;
        write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, CAUSE_HOST << 4, 100, {what, ": stopped by the host"}, value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length > 64, $sformatf("%s: %0d samples held", what, length));
        verify_capture(length, what, first);
        check(first >= stop_index, $sformatf("%s: starts at source sample %0d, after the gap at %0d", what, first,
                                             stop_index));
    endtask
`else
    task automatic test_iface_host();
        check(1'b0, "the interface runs need the probes of the RTL");
    endtask

    task automatic test_iface_capture();
        check(1'b0, "the interface runs need the probes of the RTL");
    endtask
`endif
