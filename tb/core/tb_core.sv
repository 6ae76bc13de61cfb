`timescale 1ns / 1ps

module tb_core #(
    parameter int BUDGET = 256                      // next-symbol loop budget, core clocks
);

    localparam int LANES        = 4;
    localparam int KINDS        = 8;
    localparam int BUCKET       = 8;
    localparam int BUCKETS      = 40;
    localparam int MAX_SAMPLES  = 1 << 20;
    localparam int MAX_REGS     = 1 << 16;
    localparam int MAX_COMMITS  = 1 << 14;
    localparam int MAX_RANGING  = 256;
    localparam int DRAIN_CLOCKS = 4 * 12288;
    localparam int SHOWN        = 8;                // failures printed per lane and kind
    localparam int SCAN_WAIT    = 640;              // clocks for the page scans before the first enable

    // check kinds
    localparam int K_REG      = 0;
    localparam int K_BIN      = 1;
    localparam int K_COMMIT   = 2;
    localparam int K_RECORD   = 3;
    localparam int K_RANGING  = 4;
    localparam int K_DEADLINE = 5;
    localparam int K_HAZARD   = 6;
    localparam int K_END      = 7;

    // CLOCK AND RESET
    // Inputs change and outputs are sampled on the falling edge, away from
    // the core's rising edge.
    logic   clk = 1'b0;
    logic   rst_n;
    longint cycle = 0;

    always #5 clk = ~clk;

    // Reset is asserted by an edge before the first clock, so that no memory
    // sees the random power-up state of its controls.
    initial begin
        rst_n = 1'b1;
        #1 rst_n = 1'b0;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // DEVICE UNDER TEST
    logic         sample_phase;
    logic   [3:0] sample_valid;
    logic  [95:0] sample_data;
    logic         reg_req;
    logic         reg_we;
    logic  [23:2] reg_addr;
    logic  [31:0] reg_wdata;
    logic         reg_ack;
    logic         reg_err;
    logic  [31:0] reg_rdata;
    logic         result_valid;
    logic [127:0] result_data;
    logic   [3:0] trace_valid;
    logic [263:0] trace_data;

    ofdma_sync_core dut (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .sample_phase (sample_phase), .sample_valid (sample_valid), .sample_data (sample_data),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (reg_rdata),
        .result_valid (result_valid), .result_data (result_data),
        .trace_valid (trace_valid), .trace_data (trace_data)
    );

    // LANE PROBES
    // The CTRL enable bit shows which phase takes a lane's first sample. The
    // others are lane unit boundary signals for the deadline and record checks.
    logic   [3:0] lane_enable;
    logic   [3:0] pe_valid;
    logic   [3:0] pe_last;
    logic   [3:0] pe_eligible;
    logic  [10:0] pe_bin [LANES];
    logic   [7:0] pe_owner [LANES];
    logic   [1:0] pe_lcode [LANES];
    logic   [3:0] lu_wr;
    logic   [3:0] lu_wr_ack;
    logic   [3:0] rs_rd;
    logic   [7:0] lu_modem [LANES];
    logic   [7:0] rs_rd_modem [LANES];
    logic [172:0] lu_wr_record [LANES];
    logic  [31:0] hazard_count [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_probe
        assign lane_enable[l]  = dut.g_lane[l].u_lane.enable;
        assign pe_valid[l]     = dut.g_lane[l].u_lane.r_valid;
        assign pe_bin[l]       = dut.g_lane[l].u_lane.r_bin;
        assign pe_last[l]      = dut.g_lane[l].u_lane.r_last;
        assign pe_eligible[l]  = dut.g_lane[l].u_lane.r_eligible;
        assign pe_owner[l]     = dut.g_lane[l].u_lane.r_owner;
        assign pe_lcode[l]     = dut.g_lane[l].u_lane.r_tag[20:19];
        assign lu_wr[l]        = dut.g_lane[l].u_lane.lu_wr;
        assign lu_wr_ack[l]    = dut.g_lane[l].u_lane.lu_wr_ack;
        assign lu_modem[l]     = dut.g_lane[l].u_lane.lu_modem;
        assign lu_wr_record[l] = dut.g_lane[l].u_lane.lu_wr_record;
        assign rs_rd[l]        = dut.g_lane[l].u_lane.rs_rd;
        assign rs_rd_modem[l]  = dut.g_lane[l].u_lane.rs_rd_modem;
        assign hazard_count[l] = dut.g_lane[l].u_lane.hazard_count;
    end

    // COUNT PRESETS
    // A wrap case starts a lane's sample counts just below 2^32 and its frame
    // number just below 2^16. The timing unit's preset nets are constant zeros
    // in the core and are forced here.
    logic [31:0] count_start [LANES];
    logic [15:0] frame_start [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_preset
        initial begin
            count_start[l] = 32'd0;
            frame_start[l] = 16'd0;
            force dut.g_lane[l].u_lane.u_timing.count_start = count_start[l];
            force dut.g_lane[l].u_lane.u_timing.frame_start = frame_start[l];
        end
    end

    // CHECK COUNTS
    int    passed [LANES][KINDS];
    int    failed [LANES][KINDS];
    int    core_passed;
    int    core_failed;
    string kind_name [KINDS] = '{"reg", "bin", "commit", "record", "ranging", "deadline", "hazard", "end"};

    function automatic void check(int lane, int kind, bit good, string text);
        if (good)
            passed[lane][kind]++;
        else begin
            failed[lane][kind]++;
            if (failed[lane][kind] <= SHOWN)
                $display("FAIL lane %0d %s: %s", lane, kind_name[kind], text);
        end
    endfunction

    function automatic void check_core(bit good, string text);
        if (good)
            core_passed++;
        else begin
            core_failed++;
            $display("FAIL core: %s", text);
        end
    endfunction

    // CASE FILES
    string       folder;
    int          length;
    logic [23:0] samples [LANES][];
    logic [65:0] bins_exp [LANES][];                // {frame[15:0], symbol, bin, i, q}, as on the trace port
    int          bins_total [LANES];
    longint      commit_exp [LANES][MAX_COMMITS][12];
    int          commit_total [LANES];
    longint      ranging_exp [LANES][MAX_RANGING][7];
    int          ranging_total [LANES];
    int          commit_symbol [LANES][MAX_COMMITS]; // index of the listed symbol of each result
    int          ranging_symbol [LANES][MAX_RANGING];
    int          resume_at [LANES];                 // first sample of lane<l>.resume, -1 without one
    int          resume_end [LANES];

    int          reg_count;
    int          reg_sample [MAX_REGS];
    bit          reg_write [MAX_REGS];
    logic [23:0] reg_address [MAX_REGS];
    logic [31:0] reg_value [MAX_REGS];

    function automatic int open_file(string name);
        int fd;
        fd = $fopen(name, "r");
        if (fd == 0) begin
            $display("FAIL core: cannot open %s", name);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        return fd;
    endfunction

    // OUTPUT POSITION
    // OUT_POS takes a symbol's frame and symbol number in the clock after the
    // symbol's first bin leaves the rotator.
    for (genvar l = 0; l < LANES; l++) begin : g_out_pos
        logic        first_bin;
        logic [18:0] first_tag;

        always @(posedge clk or negedge rst_n)
            if (!rst_n)
                first_bin <= 1'b0;
            else
                first_bin <= pe_valid[l] && pe_bin[l] == 11'd0;

        always @(posedge clk) begin
            if (first_bin)
                check(l, 0, {dut.g_lane[l].u_lane.out_symbol, dut.g_lane[l].u_lane.out_frame} == first_tag,
                      $sformatf("OUT_POS %h after a first bin tagged %h",
                                {dut.g_lane[l].u_lane.out_symbol, dut.g_lane[l].u_lane.out_frame}, first_tag));
            first_tag <= dut.g_lane[l].u_lane.r_tag[18:0];
        end
    end

    function automatic int words_in(string line);
        int  count;
        bit  blank;
        count = 0;
        blank = 1'b1;
        for (int n = 0; n < line.len(); n++) begin
            if (blank && !(line[n] inside {" ", "\t", "\n", "\r"}))
                count++;
            blank = line[n] inside {" ", "\t", "\n", "\r"};
        end
        return count;
    endfunction

    // index of the first listed symbol from 'from' on with this frame and
    // symbol number, -1 if there is none
    function automatic int find_listed(int lane, int from, longint frame, longint symbol);
        for (int found = from; found < bins_total[lane] / 2048; found++)
            if (bins_exp[lane][2048 * found][65:47] == {frame[15:0], symbol[2:0]})
                return found;
        return -1;
    endfunction

    task automatic load_case();
        int          fd, count;
        int          sample_i, sample_q, sample;
        longint      frame, symbol, bin, value_i, value_q;
        longint      fields [12];
        string       kind, line;
        logic [31:0] address, data;

        // input samples, one length for every lane
        for (int lane = 0; lane < LANES; lane++) begin
            samples[lane] = new[MAX_SAMPLES];
            fd = open_file($sformatf("%s/lane%0d.in", folder, lane));
            count = 0;
            while (count < MAX_SAMPLES && $fscanf(fd, "%d %d\n", sample_i, sample_q) == 2) begin
                samples[lane][count] = {sample_i[11:0], sample_q[11:0]};
                count++;
            end
            check_core($feof(fd) != 0, $sformatf("lane%0d.in line %0d does not parse", lane, count + 1));
            $fclose(fd);
            if (lane == 0)
                length = count;
            check_core(count == length && count > 0, $sformatf("lane%0d.in has %0d samples", lane, count));

            // the stream after a re-enable, kept behind the first one
            resume_at[lane] = -1;
            fd = $fopen($sformatf("%s/lane%0d.resume", folder, lane), "r");
            if (fd != 0) begin
                resume_at[lane] = count;
                while (count < MAX_SAMPLES && $fscanf(fd, "%d %d\n", sample_i, sample_q) == 2) begin
                    samples[lane][count] = {sample_i[11:0], sample_q[11:0]};
                    count++;
                end
                check_core($feof(fd) != 0, $sformatf("lane%0d.resume line %0d does not parse", lane,
                                                     count - resume_at[lane] + 1));
                check_core(count > resume_at[lane], $sformatf("lane%0d.resume is empty", lane));
                $fclose(fd);
            end
            resume_end[lane] = count;
        end

        // register accesses
        fd = open_file({folder, "/regs.txt"});
        reg_count = 0;
        while (reg_count < MAX_REGS && $fscanf(fd, "%d %s %h %h\n", sample, kind, address, data) == 4) begin
            check_core(kind == "W" || kind == "R", $sformatf("regs.txt line %0d has kind %s", reg_count + 1, kind));
            reg_sample[reg_count]  = sample;
            reg_write[reg_count]   = kind == "W";
            reg_address[reg_count] = address[23:0];
            reg_value[reg_count]   = data;
            reg_count++;
        end
        check_core($feof(fd) != 0, $sformatf("regs.txt line %0d does not parse", reg_count + 1));
        $fclose(fd);

        // count and frame presets, one line per lane
        fd = open_file({folder, "/counts.txt"});
        for (int lane = 0; lane < LANES; lane++)
            check_core($fscanf(fd, "%h %h\n", count_start[lane], frame_start[lane]) == 2,
                       $sformatf("counts.txt line %0d does not parse", lane + 1));
        check_core($feof(fd) != 0, "counts.txt has more than one line per lane");
        $fclose(fd);

        for (int lane = 0; lane < LANES; lane++) begin
            // rotated bins
            bins_exp[lane] = new[MAX_SAMPLES];
            fd = open_file($sformatf("%s/lane%0d.bins", folder, lane));
            count = 0;
            while (count < MAX_SAMPLES &&
                   $fscanf(fd, "%d %d %d %d %d\n", frame, symbol, bin, value_i, value_q) == 5) begin
                bins_exp[lane][count] = {frame[15:0], symbol[2:0], bin[10:0], value_i[17:0], value_q[17:0]};
                count++;
            end
            check_core($feof(fd) != 0, $sformatf("lane%0d.bins line %0d does not parse", lane, count + 1));
            check_core(count > 0 && count % 2048 == 0, $sformatf("lane%0d.bins has %0d lines", lane, count));
            bins_total[lane] = count;
            $fclose(fd);

            // commits, read by line, because a file with another number of
            // fields could otherwise parse with its fields shifted
            fd = open_file($sformatf("%s/lane%0d.commits", folder, lane));
            count = 0;
            while (count < MAX_COMMITS && $fgets(line, fd) != 0) begin
                if (words_in(line) != 12 ||
                    $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                            fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                            fields[11]) != 12)
                    break;
                for (int field = 0; field < 12; field++)
                    commit_exp[lane][count][field] = fields[field];
                count++;
            end
            check_core($feof(fd) != 0, $sformatf("lane%0d.commits line %0d does not parse", lane, count + 1));
            commit_total[lane] = count;
            $fclose(fd);

            // ranging results
            fd = open_file($sformatf("%s/lane%0d.ranging", folder, lane));
            count = 0;
            while (count < MAX_RANGING &&
                   $fscanf(fd, "%d %d %d %d %d %d %d\n", fields[0], fields[1], fields[2], fields[3],
                           fields[4], fields[5], fields[6]) == 7) begin
                for (int field = 0; field < 7; field++)
                    ranging_exp[lane][count][field] = fields[field];
                count++;
            end
            check_core($feof(fd) != 0, $sformatf("lane%0d.ranging line %0d does not parse", lane, count + 1));
            ranging_total[lane] = count;
            $fclose(fd);

            // the listed symbol of every result, in list order
            count = 0;
            for (int n = 0; n < commit_total[lane]; n++) begin
                commit_symbol[lane][n] = find_listed(lane, count, commit_exp[lane][n][0], commit_exp[lane][n][1]);
                check_core(commit_symbol[lane][n] >= 0,
                           $sformatf("lane%0d.commits line %0d names no listed symbol", lane, n + 1));
                count = commit_symbol[lane][n] >= 0 ? commit_symbol[lane][n] : count;
            end
            count = 0;
            for (int n = 0; n < ranging_total[lane]; n++) begin
                ranging_symbol[lane][n] = find_listed(lane, count, ranging_exp[lane][n][0], 7);
                check_core(ranging_symbol[lane][n] >= 0,
                           $sformatf("lane%0d.ranging line %0d names no listed symbol", lane, n + 1));
                count = ranging_symbol[lane][n] >= 0 ? ranging_symbol[lane][n] : count;
            end
        end
    endtask

    // SAMPLE PORT
    // A sample is consumed when the clock after its boundary load finds the
    // lane enabled, so every lane's stream starts at its own enable. After
    // the case each lane gets valid zero samples. They push the last symbols
    // out of the FFT without counting underruns. A lane with a resume file
    // moves to it when it is disabled, so its next enable takes the new stream.
    // The register lines are timed by the port's sample count, which runs
    // from the first sample any lane takes, on every sample phase, whether
    // lanes are enabled or not.
    int next_sample [LANES];                        // index of the sample on the port
    int stream_end [LANES];
    bit loading [LANES];
    bit was_enabled [LANES];
    bit resumed [LANES];
    bit enabled_again [LANES];
    bit input_done;
    int port_sample;
    bit port_counting;

    always @(negedge clk)
        if (rst_n) begin
            bit done;
            done = 1'b1;
            if (loading[0] && (port_counting || lane_enable != '0)) begin
                port_sample++;
                port_counting = 1'b1;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (loading[lane] && lane_enable[lane] && next_sample[lane] < stream_end[lane])
                    next_sample[lane]++;

                if (lane_enable[lane]) begin
                    enabled_again[lane] = resumed[lane];
                    was_enabled[lane] = 1'b1;
                end else if (enabled_again[lane]) begin
                    check(lane, K_END, 0, $sformatf("lane disabled a second time at clock %0d", cycle));
                    enabled_again[lane] = 1'b0;
                end else if (was_enabled[lane] && !resumed[lane]) begin
                    resumed[lane] = 1'b1;
                    if (resume_at[lane] < 0)
                        check(lane, K_END, 0, $sformatf("lane disabled at clock %0d without a lane%0d.resume", cycle,
                                                        lane));
                    else begin
                        next_sample[lane] = resume_at[lane];
                        stream_end[lane]  = resume_end[lane];
                    end
                end

                loading[lane] = sample_phase;
                sample_data[24 * lane +: 24] = next_sample[lane] < stream_end[lane] ? samples[lane][next_sample[lane]]
                                                                                    : 24'd0;
                if (next_sample[lane] < stream_end[lane] || (resume_at[lane] >= 0 && !resumed[lane]))
                    done = 1'b0;
            end
            input_done = done;
        end

    // REGISTER BUS
    task automatic bus_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit err, output bit timeout);
        int waited;
        @(negedge clk);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address[23:2];
        reg_wdata = data;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!reg_ack && waited < 64);
        timeout = !reg_ack;
        err     = reg_err;
        rdata   = reg_rdata;
        reg_req = 1'b0;
    endtask

    function automatic int lane_of(logic [23:0] address);
        if (address[23:20] == 4'h1 && address[19:16] != 4'hF)
            return int'(address[19:18]);
        return -1;
    endfunction

    // Lines of one sample start when the port's count reaches the sample
    // before it. A long batch runs on while the samples go on, because the
    // port cannot pause. The first enable waits for the scans of the pages
    // written before it.
    task automatic apply_regs();
        logic [31:0] rdata;
        bit          err, timeout;
        int          lane;
        bit          enabling;
        enabling = 1'b1;
        for (int n = 0; n < reg_count; n++) begin
            while (port_sample < reg_sample[n] - 1 && !input_done)
                @(negedge clk);
            check_core(reg_sample[n] < length, $sformatf("regs.txt line %0d is past the input", n + 1));
            if (enabling && reg_write[n] && lane_of(reg_address[n]) >= 0 && reg_address[n][17:0] == 18'd0 &&
                reg_value[n][0]) begin
                repeat (SCAN_WAIT) @(negedge clk);
                enabling = 1'b0;
            end
            bus_access(reg_write[n], reg_address[n], reg_value[n], rdata, err, timeout);
            lane = lane_of(reg_address[n]);
            if (lane < 0) begin
                check_core(!err && !timeout, $sformatf("regs.txt line %0d: access to %06x failed", n + 1,
                                                       reg_address[n]));
                continue;
            end
            check(lane, K_REG, !timeout, $sformatf("regs.txt line %0d: no acknowledge within 64 clocks", n + 1));
            check(lane, K_REG, !err, $sformatf("regs.txt line %0d: %s of %06x refused", n + 1,
                                               reg_write[n] ? "write" : "read", reg_address[n]));
            if (!reg_write[n])
                check(lane, K_REG, rdata == reg_value[n],
                      $sformatf("regs.txt line %0d: read of %06x at sample %0d gave %08x, expected %08x", n + 1,
                                reg_address[n], reg_sample[n], rdata, reg_value[n]));
        end
    endtask

    // TRACE
    int bins_compared [LANES];
    int bins_beyond [LANES];
    int symbols_arrived [LANES];

    function automatic string bin_text(logic [65:0] word);
        logic        [15:0] frame;
        logic         [2:0] symbol;
        logic        [10:0] bin;
        logic signed [17:0] value_i, value_q;
        {frame, symbol, bin, value_i, value_q} = word;
        return $sformatf("frame %0d symbol %0d bin %0d (%0d, %0d)", frame, symbol, bin, value_i, value_q);
    endfunction

    function automatic void compare_bin(int lane, logic [65:0] word);
        logic [65:0] expected;
        if (bins_compared[lane] >= bins_total[lane]) begin
            bins_beyond[lane]++;
            return;
        end
        expected = bins_exp[lane][bins_compared[lane]];
        check(lane, K_BIN, word == expected, $sformatf("expected %s, got %s", bin_text(expected), bin_text(word)));
        bins_compared[lane]++;
        if (word[65:36] == expected[65:36] && expected[46:36] == 11'd2047)
            symbols_arrived[lane]++;
    endfunction

    // RESULT RECORDS
    int     commits_seen [LANES];
    int     ranging_seen [LANES];
    int     records_seen [LANES];
    int     late_records [LANES];                   // past the end of the model's lists
    longint late_frame [LANES];
    longint late_symbol [LANES];

    function automatic void note_late(int lane, longint frame, longint symbol);
        if (late_records[lane] == 0 || after(late_frame[lane], late_symbol[lane], frame, symbol)) begin
            late_frame[lane]  = frame;
            late_symbol[lane] = symbol;
        end
        late_records[lane]++;
    endfunction

    function automatic void compare_commit(int lane, logic [127:0] data);
        logic  [2:0] symbol;
        logic  [7:0] modem;
        logic [14:0] frame;
        int          n;
        bit          good;
        {symbol, modem, frame} = data[25:0];
        n = commits_seen[lane];
        if (n >= commit_total[lane]) begin
            note_late(lane, longint'(frame), longint'(symbol));
            return;
        end
        good = frame == commit_exp[lane][n][0][14:0] && symbol == commit_exp[lane][n][1][2:0] &&
               modem == commit_exp[lane][n][2][7:0] &&
               data[63:32] == commit_exp[lane][n][3][31:0] &&
               data[95:64] == commit_exp[lane][n][4][31:0] &&
               data[127:112] == commit_exp[lane][n][5][23:8] &&
               data[111:96] == commit_exp[lane][n][6][23:8];
        check(lane, K_COMMIT, good,
              $sformatf("commit %0d, expected frame %0d symbol %0d modem %0d eps21 %08x alpha %08x phi %04x %04x, got frame %0d symbol %0d modem %0d eps21 %08x alpha %08x phi %04x %04x",
                        n, commit_exp[lane][n][0], commit_exp[lane][n][1], commit_exp[lane][n][2],
                        commit_exp[lane][n][3][31:0], commit_exp[lane][n][4][31:0],
                        commit_exp[lane][n][5][23:8], commit_exp[lane][n][6][23:8],
                        frame, symbol, modem, data[63:32], data[95:64], data[127:112], data[111:96]));
        commits_seen[lane]++;
    endfunction

    function automatic void compare_ranging(int lane, logic [127:0] data);
        logic  [2:0] symbol;
        logic  [7:0] owner;
        logic [14:0] frame;
        logic        detected, candidate;
        int          n;
        bit          good;
        {symbol, owner, frame} = data[25:0];
        n = ranging_seen[lane];
        if (n >= ranging_total[lane]) begin
            note_late(lane, longint'(frame), longint'(symbol));
            return;
        end
        // The file has no candidate flag. A detection needs a candidate, so the
        // flag is checked only with a detection.
        detected = ranging_exp[lane][n][2][0];
        candidate = detected ? 1'b1 : data[62];
        good = frame == ranging_exp[lane][n][0][14:0] && symbol == 3'd7 &&
               owner == ranging_exp[lane][n][1][7:0] &&
               data[63:32] == {detected, candidate, 4'd0, ranging_exp[lane][n][3][9:0],
                               ranging_exp[lane][n][4][15:0]} &&
               data[95:64] == ranging_exp[lane][n][5][31:0] &&
               data[127:96] == ranging_exp[lane][n][6][31:0];
        check(lane, K_RANGING, good,
              $sformatf("ranging %0d, expected frame %0d owner %0d detected %0d tau %0d LM %0d eps21 %0d phi %0d, got frame %0d symbol %0d owner %0d words %08x %08x %08x",
                        n, ranging_exp[lane][n][0], ranging_exp[lane][n][1], ranging_exp[lane][n][2],
                        ranging_exp[lane][n][3], ranging_exp[lane][n][4], ranging_exp[lane][n][5],
                        ranging_exp[lane][n][6], frame, symbol, owner, data[63:32], data[95:64], data[127:96]));
        ranging_seen[lane]++;
    endfunction

    function automatic void compare_result(logic [127:0] data);
        int lane;
        lane = int'(data[27:26]);
        case (data[31:28])
            4'd1:    compare_commit(lane, data);
            4'd2:    compare_ranging(lane, data);
            default: check(lane, K_END, 0, $sformatf("result record of type %0d: %032x", data[31:28], data));
        endcase
    endfunction

    // Loop commits as the ranging state receives them, with every record field.
    function automatic void compare_record(int lane, logic [7:0] modem, logic [172:0] record);
        int n;
        bit good;
        n = records_seen[lane];
        records_seen[lane]++;
        if (n >= commit_total[lane])
            return;
        good = modem == commit_exp[lane][n][2][7:0] &&
               record[31:0] == commit_exp[lane][n][7][31:0] &&
               record[63:32] == commit_exp[lane][n][8][31:0] &&
               record[87:64] == commit_exp[lane][n][3][23:0] &&
               record[119:88] == commit_exp[lane][n][4][31:0] &&
               record[151:120] == commit_exp[lane][n][9][31:0] &&
               record[153:152] == commit_exp[lane][n][10][1:0] &&
               record[154] &&
               longint'($signed(record[172:155])) == commit_exp[lane][n][11];
        check(lane, K_RECORD, good,
              $sformatf("commit %0d frame %0d symbol %0d modem %0d, expected theta %08x tref %08x eps21 %06x alpha %08x dalpha %08x stage %0d drift %0d, got modem %0d theta %08x tref %08x eps21 %06x alpha %08x dalpha %08x stage %0d ranged %0d drift %0d",
                        n, commit_exp[lane][n][0], commit_exp[lane][n][1], commit_exp[lane][n][2],
                        commit_exp[lane][n][7][31:0], commit_exp[lane][n][8][31:0], commit_exp[lane][n][3][23:0],
                        commit_exp[lane][n][4][31:0], commit_exp[lane][n][9][31:0], commit_exp[lane][n][10],
                        commit_exp[lane][n][11], modem, record[31:0], record[63:32], record[87:64], record[119:88],
                        record[151:120], record[153:152], record[154], $signed(record[172:155])));
    endfunction

    // NEXT-SYMBOL DEADLINE
    // Clocks from a modem's closing pilot at the pilot estimator input to
    // lu_wr_ack, when both words of its record are written.
    int     pending_time [LANES][64];
    int     pending_modem [LANES][64];
    int     pending_code [LANES][64];
    int     pending_head [LANES];
    int     pending_tail [LANES];
    int     latency_count [LANES][3];
    int     latency_min [LANES][3];
    int     latency_max [LANES][3];
    longint latency_sum [LANES][3];
    int     latency_hist [LANES][3][BUCKETS];
    int     margin_min [LANES][3];                  // record write to the rotator's next read
    longint written_at [LANES][256];
    int     written_code [LANES][256];
    bit     written [LANES][256];

    function automatic void deadline_step(int lane);
        int slot, code, latency, margin;

        if (pe_valid[lane] && pe_last[lane] && pe_eligible[lane] && pe_bin[lane][3:0] == 4'd8) begin
            if (pending_tail[lane] - pending_head[lane] == 64)
                check(lane, K_DEADLINE, 0, "more than 64 closing pilots wait for their record write");
            slot = pending_tail[lane] % 64;
            pending_time[lane][slot]  = int'(cycle);
            pending_modem[lane][slot] = int'(pe_owner[lane]);
            pending_code[lane][slot]  = pe_lcode[lane] == 2'd3 ? 2 : int'(pe_lcode[lane]);
            pending_tail[lane]++;
        end

        if (lu_wr_ack[lane]) begin
            if (pending_head[lane] == pending_tail[lane]) begin
                check(lane, K_DEADLINE, 0, $sformatf("record write of modem %0d without a closing pilot",
                                                     lu_modem[lane]));
                return;
            end
            slot = pending_head[lane] % 64;
            pending_head[lane]++;
            code    = pending_code[lane][slot];
            latency = int'(cycle) - pending_time[lane][slot];
            check(lane, K_DEADLINE, pending_modem[lane][slot] == int'(lu_modem[lane]) && latency <= BUDGET,
                  $sformatf("modem %0d closed at clock %0d, record of modem %0d written %0d clocks later",
                            pending_modem[lane][slot], pending_time[lane][slot], lu_modem[lane], latency));
            latency_count[lane][code]++;
            latency_sum[lane][code] += longint'(latency);
            if (latency_count[lane][code] == 1 || latency < latency_min[lane][code])
                latency_min[lane][code] = latency;
            if (latency > latency_max[lane][code])
                latency_max[lane][code] = latency;
            latency_hist[lane][code][latency / BUCKET < BUCKETS ? latency / BUCKET : BUCKETS - 1]++;
            written_at[lane][lu_modem[lane]]   = cycle;
            written_code[lane][lu_modem[lane]] = code;
            written[lane][lu_modem[lane]]      = 1'b1;
        end

        if (rs_rd[lane] && written[lane][rs_rd_modem[lane]]) begin
            code   = written_code[lane][rs_rd_modem[lane]];
            margin = int'(cycle - written_at[lane][rs_rd_modem[lane]]);
            if (margin_min[lane][code] < 0 || margin < margin_min[lane][code])
                margin_min[lane][code] = margin;
            written[lane][rs_rd_modem[lane]] = 1'b0;
        end
    endfunction

    // OUTPUT DIGEST
    // Every trace word and result record is folded in, bins beyond the case
    // included, so that two builds can be compared bit for bit.
    logic [63:0] digest;
    longint      digest_words;

    function automatic void fold(logic [127:0] word);
        digest = (digest ^ word[63:0]) * 64'h100000001b3;
        digest = (digest ^ word[127:64]) * 64'h100000001b3;
        digest_words++;
    endfunction

    // MONITORS
    bit hazard_seen [LANES];

    always @(negedge clk)
        if (rst_n) begin
            if ($isunknown(trace_valid) || $isunknown(result_valid))
                check_core(0, $sformatf("unknown trace_valid or result_valid at clock %0d", cycle));

            for (int lane = 0; lane < LANES; lane++) begin
                if (trace_valid[lane]) begin
                    fold({60'd0, 2'(lane), trace_data[66 * lane +: 66]});
                    if ($isunknown(trace_data[66 * lane +: 66]))
                        check(lane, K_BIN, 0, $sformatf("unknown trace data at clock %0d", cycle));
                    else
                        compare_bin(lane, trace_data[66 * lane +: 66]);
                end
                if (lu_wr[lane])
                    compare_record(lane, lu_modem[lane], lu_wr_record[lane]);
                deadline_step(lane);
                if (hazard_count[lane] != 0 && !hazard_seen[lane]) begin
                    hazard_seen[lane] = 1'b1;
                    $display("FAIL lane %0d hazard: HAZARD_COUNT is %0d at clock %0d", lane, hazard_count[lane], cycle);
                end
            end

            if (result_valid) begin
                fold(result_data);
                if ($isunknown(result_data))
                    check_core(0, $sformatf("unknown result data at clock %0d", cycle));
                else
                    compare_result(result_data);
            end
        end

    // END OF CASE
    // Frames are compared modulo 2^15, the width in the result records, because
    // a wrap case crosses frame 0. A case spans far fewer frames than that.
    function automatic bit after(longint frame, longint symbol, longint ref_frame, longint ref_symbol);
        logic [14:0] ahead;
        ahead = 15'(frame - ref_frame);
        return (ahead != 15'd0 && !ahead[14]) || (ahead == 15'd0 && symbol > ref_symbol);
    endfunction

    function automatic bit all_arrived();
        for (int lane = 0; lane < LANES; lane++)
            if (bins_compared[lane] < bins_total[lane] || commits_seen[lane] < commit_total[lane] ||
                ranging_seen[lane] < ranging_total[lane])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic final_checks();
        logic [31:0] rdata;
        bit          err, timeout;
        int          listed, missing;
        longint      listed_frame, listed_symbol;
        logic [65:0] word;

        for (int lane = 0; lane < LANES; lane++) begin
            bus_access(1'b0, 24'h100038 + 24'h040000 * 24'(lane), 32'd0, rdata, err, timeout);
            check(lane, K_HAZARD, !err && !timeout && rdata == 0,
                  $sformatf("HAZARD_COUNT read at the end gave %0d (error %0d)", rdata, err));
            check(lane, K_HAZARD, !hazard_seen[lane], "HAZARD_COUNT rose above zero during the run");

            // all but the last two listed symbols
            listed = bins_total[lane] / 2048;
            check(lane, K_END, symbols_arrived[lane] + 2 >= listed,
                  $sformatf("%0d of %0d symbols arrived", symbols_arrived[lane], listed));
            word = bins_exp[lane][bins_total[lane] - 1];
            listed_frame  = longint'(word[65:50]);
            listed_symbol = longint'(word[49:47]);

            // every result of an arrived symbol
            missing = 0;
            for (int n = commits_seen[lane]; n < commit_total[lane]; n++)
                if (commit_symbol[lane][n] < symbols_arrived[lane])
                    missing++;
            check(lane, K_COMMIT, missing == 0, $sformatf("%0d commit records of arrived symbols are missing", missing));
            missing = 0;
            for (int n = ranging_seen[lane]; n < ranging_total[lane]; n++)
                if (ranging_symbol[lane][n] < symbols_arrived[lane])
                    missing++;
            check(lane, K_RANGING, missing == 0,
                  $sformatf("%0d ranging records of arrived symbols are missing", missing));
            check(lane, K_END, resumed[lane] == (resume_at[lane] >= 0),
                  resumed[lane] ? "lane disabled without a resume file" : "lane never moved to its resume file");
            check(lane, K_RECORD, records_seen[lane] >= commits_seen[lane],
                  $sformatf("%0d record writes for %0d commit records", records_seen[lane], commits_seen[lane]));

            // records past the lists must belong to symbols the model did not list
            check(lane, K_END, late_records[lane] == 0 ||
                  after(late_frame[lane], late_symbol[lane], listed_frame % 32768, listed_symbol),
                  $sformatf("unexpected result record for frame %0d symbol %0d", late_frame[lane], late_symbol[lane]));

            missing = 0;
            for (int n = pending_head[lane]; n < pending_tail[lane]; n++)
                if (cycle - longint'(pending_time[lane][n % 64]) > longint'(BUDGET))
                    missing++;
            check(lane, K_DEADLINE, missing == 0, $sformatf("%0d closing pilots without a record write", missing));

            $display("lane %0d: %0d of %0d symbols, %0d of %0d commits, %0d of %0d ranging results, %0d record writes, beyond the case %0d bins and %0d records",
                     lane, symbols_arrived[lane], listed, commits_seen[lane], commit_total[lane],
                     ranging_seen[lane], ranging_total[lane], records_seen[lane], bins_beyond[lane], late_records[lane]);
        end

        bus_access(1'b0, 24'h1F0000, 32'd0, rdata, err, timeout);
        check_core(!err && !timeout && rdata == 0,
                   $sformatf("RESULT_DROP_COUNT read at the end gave %0d (error %0d)", rdata, err));
    endtask

    task automatic report_deadline();
        int    prefix [3] = '{128, 256, 512};
        string text;
        for (int lane = 0; lane < LANES; lane++)
            for (int code = 0; code < 3; code++) begin
                if (latency_count[lane][code] == 0)
                    continue;
                $display("deadline lane %0d prefix %0d: %0d commits, min %0d mean %0.1f max %0d clocks, smallest margin to the next read %0d clocks",
                         lane, prefix[code], latency_count[lane][code], latency_min[lane][code],
                         real'(latency_sum[lane][code]) / latency_count[lane][code], latency_max[lane][code],
                         margin_min[lane][code]);
                text = "";
                for (int bucket = 0; bucket < BUCKETS; bucket++)
                    if (latency_hist[lane][code][bucket] != 0)
                        text = {text, $sformatf(" %0d-%0d:%0d", bucket * BUCKET, bucket * BUCKET + BUCKET - 1,
                                                latency_hist[lane][code][bucket])};
                $display("deadline lane %0d prefix %0d histogram%s", lane, prefix[code], text);
            end
    endtask

    task automatic report();
        int total_passed, total_failed;
        string text;
        total_passed = core_passed;
        total_failed = core_failed;
        for (int lane = 0; lane < LANES; lane++) begin
            text = "";
            for (int kind = 0; kind < KINDS; kind++) begin
                text = {text, $sformatf(" %s %0d/%0d", kind_name[kind], passed[lane][kind], failed[lane][kind])};
                total_passed += passed[lane][kind];
                total_failed += failed[lane][kind];
            end
            $display("lane %0d passed/failed:%s", lane, text);
        end
        $display("core passed/failed: %0d/%0d", core_passed, core_failed);
        $display("output digest %016x over %0d words", digest, digest_words);
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0)
            $fatal(1);
        $finish;
    endtask

    // WATCHDOG
    // The sequence below bounds the stream, the register accesses and the
    // drain on its own, so a run past twice the sum of those bounds has hung.
    task automatic watchdog();
        int limit = int'(2 * (4 * longint'(length) + 100000 + longint'(DRAIN_CLOCKS) + 2300 + 70 * longint'(reg_count)));
        repeat (limit) @(negedge clk);
        $display("FAIL core: watchdog, no end within %0d clocks", limit);
        $display("0 passed, 1 failed");
        $fatal(1);
    endtask

    // MAIN SEQUENCE
    // Every counter is cleared here, because a run with random initial
    // values would otherwise start them anywhere.
    longint limit;

    initial begin
        sample_valid = '0;
        sample_data  = '0;
        reg_req      = 1'b0;
        reg_we       = 1'b0;
        reg_addr     = '0;
        reg_wdata    = '0;
        core_passed  = 0;
        core_failed  = 0;
        input_done   = 1'b0;
        digest       = 64'hcbf29ce484222325;
        digest_words = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                passed[lane][kind] = 0;
                failed[lane][kind] = 0;
            end
            next_sample[lane] = 0;
            loading[lane] = 1'b0;
            bins_compared[lane] = 0;
            bins_beyond[lane] = 0;
            symbols_arrived[lane] = 0;
            commits_seen[lane] = 0;
            ranging_seen[lane] = 0;
            records_seen[lane] = 0;
            late_records[lane] = 0;
            pending_head[lane] = 0;
            pending_tail[lane] = 0;
            hazard_seen[lane] = 1'b0;
            for (int code = 0; code < 3; code++) begin
                latency_count[lane][code] = 0;
                latency_min[lane][code] = 0;
                latency_max[lane][code] = 0;
                latency_sum[lane][code] = 0;
                margin_min[lane][code] = -1;
                for (int bucket = 0; bucket < BUCKETS; bucket++)
                    latency_hist[lane][code][bucket] = 0;
            end
            for (int modem = 0; modem < 256; modem++)
                written[lane][modem] = 1'b0;
        end

        if (!$value$plusargs("case=%s", folder)) begin
            $display("FAIL core: no +case=<folder>");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        load_case();
        port_sample   = 0;
        port_counting = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            stream_end[lane]    = length;
            was_enabled[lane]   = 1'b0;
            resumed[lane]       = 1'b0;
            enabled_again[lane] = 1'b0;
        end
        fork watchdog(); join_none
        $display("case %s: %0d samples per lane, %0d register accesses, counts from %08x %08x %08x %08x, frames from %0d %0d %0d %0d",
                 folder, length, reg_count, count_start[0], count_start[1], count_start[2], count_start[3],
                 frame_start[0], frame_start[1], frame_start[2], frame_start[3]);
        if (core_failed != 0)
            report();

        // reset, then the 256-clock clear of the ranging flags
        repeat (4) @(negedge clk);
        sample_valid = 4'b1111;
        rst_n = 1'b1;
        repeat (300) @(negedge clk);
        apply_regs();

        limit = cycle + 4 * longint'(length) + 100000;
        while (!input_done && cycle < limit)
            @(negedge clk);
        check_core(input_done, "the sample stream did not finish");

        limit = cycle + longint'(DRAIN_CLOCKS);
        while (cycle < limit && !all_arrived())
            @(negedge clk);
        repeat (2000) @(negedge clk);

        final_checks();
        report_deadline();
        report();
    end

endmodule
