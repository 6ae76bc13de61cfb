`timescale 1ns/1ps

module tb_range_state;

    localparam LANE = 2;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          host_req = 1'b0;
    reg          host_we = 1'b0;
    reg   [15:0] host_offset = 16'd0;
    reg   [31:0] host_wdata = 32'd0;
    wire         host_ack, host_err;
    wire  [31:0] host_rdata;
    wire         rs_clearing;

    reg          rs_rd = 1'b0;
    reg    [7:0] rs_rd_modem = 8'd0;
    wire         rs_rd_valid;
    wire [172:0] rs_rd_record;

    reg          lu_rd = 1'b0;
    reg    [7:0] lu_modem = 8'd0;
    wire         lu_rd_valid;
    wire [172:0] lu_record;
    reg          lu_wr = 1'b0;
    reg  [172:0] lu_wr_record = 173'd0;
    wire         lu_wr_ack;

    reg          cr_valid = 1'b0;
    reg    [7:0] cr_modem = 8'd0;

    reg          rr_valid = 1'b0;
    reg   [15:0] rr_frame = 16'd0;
    reg    [7:0] rr_owner = 8'd0;
    reg          rr_detected = 1'b0;
    reg          rr_candidate = 1'b0;
    reg    [9:0] rr_tau = 10'd0;
    reg   [15:0] rr_lm = 16'd0;
    reg   [23:0] rr_phi = 24'd0;

    reg          r_symbol_done = 1'b0;
    reg   [72:0] r_tag = 73'd0;

    wire         rs_res_valid;
    wire [127:0] rs_res_data;

    reg          hazard_count_clr = 1'b0;
    wire  [31:0] hazard_count;

    range_state #(.LANE (LANE)) dut (
        .clk (clk), .rst_n (rst_n),
        .host_req (host_req), .host_we (host_we), .host_offset (host_offset), .host_wdata (host_wdata),
        .host_ack (host_ack), .host_err (host_err), .host_rdata (host_rdata), .rs_clearing (rs_clearing),
        .rs_rd (rs_rd), .rs_rd_modem (rs_rd_modem), .rs_rd_valid (rs_rd_valid), .rs_rd_record (rs_rd_record),
        .lu_rd (lu_rd), .lu_modem (lu_modem), .lu_rd_valid (lu_rd_valid), .lu_record (lu_record),
        .lu_wr (lu_wr), .lu_wr_record (lu_wr_record), .lu_wr_ack (lu_wr_ack),
        .cr_valid (cr_valid), .cr_modem (cr_modem),
        .rr_valid (rr_valid), .rr_frame (rr_frame), .rr_owner (rr_owner), .rr_detected (rr_detected), .rr_candidate (rr_candidate),
        .rr_tau (rr_tau), .rr_lm (rr_lm), .rr_phi (rr_phi),
        .r_symbol_done (r_symbol_done), .r_tag (r_tag),
        .rs_res_valid (rs_res_valid), .rs_res_data (rs_res_data),
        .hazard_count_clr (hazard_count_clr), .hazard_count (hazard_count)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic check(input bit good, input string what);
        if (good)
            passed++;
        else begin
            failed++;
            if (failed <= 40)
                $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    function automatic string show(input [172:0] r);
        return $sformatf("{theta %h tref %h eps %h alpha %h dalpha %h stage %0d ranged %0d drift %0d}",
                         r[31:0], r[63:32], r[87:64], r[119:88], r[151:120], r[153:152], r[154],
                         $signed(r[172:155]));
    endfunction

    logic [172:0] shadow [0:255];

    // RESULT MONITOR
    logic [127:0] results [$];
    longint       result_cycle [$];

    always @(posedge clk)
        if (rst_n && rs_res_valid) begin
            results.push_back(rs_res_data);
            result_cycle.push_back(cycle);
        end

    // HOST PORT
    // One request at a time, shared by the script and the parallel tasks.
    semaphore host_lock = new(1);
    longint   flags_cycle = -1;     // clock of the last REC_FLAGS write request

    task automatic host(input bit we, input [15:0] offset, input [31:0] data,
                        output bit err, output [31:0] rdata, output integer latency);
        host_lock.get(1);
        @(negedge clk);
        host_req    = 1'b1;
        host_we     = we;
        host_offset = offset;
        host_wdata  = data;
        if (we && offset[4:0] == 5'h14)
            flags_cycle = cycle;
        @(negedge clk);
        host_req    = 1'b0;
        host_we     = $urandom;
        host_offset = $urandom;
        host_wdata  = $urandom;
        latency = 0;
        err = 1;
        rdata = 0;
        forever begin
            @(posedge clk);
            latency++;
            if (host_ack) begin
                err   = host_err;
                rdata = host_rdata;
                break;
            end
            if (latency > 64) begin
                latency = 999;
                break;
            end
        end
        host_lock.put(1);
    endtask

    function automatic [15:0] word_offset(input integer m, input integer w);
        return 16'h20 * m + 16'h4 * w;
    endfunction

    // REC_DRIFT carries junk above bit 17, which the write must ignore
    task automatic host_stage(input integer m, input [172:0] r, input bit upper_first = 0);
        bit err;
        logic [31:0] rdata;
        integer latency, w, k;
        integer order [0:5];
        logic [31:0] words [0:6];
        logic [13:0] junk;
        junk = 14'($urandom);
        words[0] = r[31:0];
        words[1] = r[63:32];
        words[2] = {8'd0, r[87:64]};
        words[3] = r[119:88];
        words[4] = r[151:120];
        words[6] = {junk, r[172:155]};
        order = upper_first ? '{3, 4, 6, 0, 1, 2} : '{0, 1, 2, 3, 4, 6};
        for (k = 0; k < 6; k++) begin
            w = order[k];
            host(1, word_offset(m, w), words[w], err, rdata, latency);
            check(!err && latency <= 64, $sformatf("record %0d word %0d write err %0d after %0d clocks",
                                                   m, w, err, latency));
        end
    endtask

    task automatic host_flags(input integer m, input [172:0] r);
        bit err;
        logic [31:0] rdata;
        integer latency;
        host(1, word_offset(m, 5), {29'd0, r[153:152], r[154]}, err, rdata, latency);
        check(!err && latency <= 64, $sformatf("record %0d REC_FLAGS write err %0d after %0d clocks",
                                               m, err, latency));
    endtask

    task automatic host_set(input integer m, input [172:0] r, input bit upper_first = 0);
        host_stage(m, r, upper_first);
        host_flags(m, r);
    endtask

    task automatic host_get(input integer m, output [172:0] r, output bit bad);
        bit err;
        logic [31:0] rdata;
        integer latency, w;
        bad = 0;
        for (w = 0; w < 7; w++) begin
            host(0, word_offset(m, w), 0, err, rdata, latency);
            bad |= err || latency > 64;
            case (w)
                0: r[31:0] = rdata;
                1: r[63:32] = rdata;
                2: begin
                    r[87:64] = rdata[23:0];
                    bad |= rdata[31:24] != {8{rdata[23]}};
                end
                3: r[119:88] = rdata;
                4: r[151:120] = rdata;
                6: begin
                    r[172:155] = rdata[17:0];
                    bad |= rdata[31:18] != {14{rdata[17]}};
                end
                default: begin
                    r[154] = rdata[0];
                    r[153:152] = rdata[2:1];
                end
            endcase
        end
    endtask

    // ROTATOR PORT
    longint last_rot = -10;

    task automatic rot_read(input integer m, output [172:0] r, output integer latency);
        @(negedge clk);
        while (cycle - last_rot < 2)
            @(negedge clk);
        rs_rd = 1'b1;
        rs_rd_modem = m;
        last_rot = cycle;
        @(negedge clk);
        rs_rd = 1'b0;
        rs_rd_modem = $urandom;
        latency = 0;
        r = 0;
        forever begin
            @(posedge clk);
            latency++;
            if (rs_rd_valid) begin
                r = rs_rd_record;
                break;
            end
            if (latency > 8)
                break;
        end
    endtask

    // LOOP UPDATE PORT
    task automatic loop_read(input integer m, output [172:0] r, output integer latency);
        @(negedge clk);
        lu_rd = 1'b1;
        lu_modem = m;
        @(negedge clk);
        lu_rd = 1'b0;
        latency = 0;
        r = 0;
        forever begin
            @(posedge clk);
            latency++;
            if (lu_rd_valid) begin
                r = lu_record;
                break;
            end
            if (latency > 40)
                break;
        end
    endtask

    longint loop_write_cycle = -1;

    task automatic loop_write(input integer m, input [172:0] r, output integer latency);
        @(negedge clk);
        lu_wr = 1'b1;
        loop_write_cycle = cycle;
        lu_modem = m;
        lu_wr_record = r;
        latency = 0;
        forever begin
            @(posedge clk);
            latency++;
            if (lu_wr_ack || latency > 40)
                break;
            @(negedge clk);
            lu_wr = 1'b0;
        end
        @(negedge clk);
        lu_wr = 1'b0;
        lu_wr_record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        lu_modem = $urandom;
    endtask

    task automatic loop_commit(input integer m, input [172:0] old, input [172:0] new_record,
                               input integer hold);
        logic [172:0] got;
        integer latency;
        loop_read(m, got, latency);
        check(latency <= 9, $sformatf("lu_rd of record %0d answered after %0d clocks", m, latency));
        check(got == old, $sformatf("lu_record %0d is %s, expected %s", m, show(got), show(old)));
        repeat (hold) @(negedge clk);
        loop_write(m, new_record, latency);
        check(latency <= 9, $sformatf("lu_wr of record %0d acknowledged after %0d clocks", m, latency));
    endtask

    // SYMBOL DONE
    task automatic symbol_done(input integer frame, input integer symbol, input integer lcode,
                               input [31:0] t_start, input bit want, input [127:0] expected,
                               input integer window = 4);
        longint strobe;
        @(negedge clk);
        r_symbol_done = 1'b1;
        r_tag = {10'd0, t_start, 8'd0, 1'b0, 1'b1, lcode[1:0], symbol[2:0], frame[15:0]};
        strobe = cycle;
        @(negedge clk);
        r_symbol_done = 1'b0;
        r_tag = {$urandom, $urandom, $urandom};
        repeat (4) @(negedge clk);
        while (want && results.size() == 0 && cycle - strobe < window + 2)
            @(negedge clk);
        if (want) begin
            check(results.size() == 1 && result_cycle[0] - strobe <= window + 1,
                  $sformatf("frame %0d symbol 7: %0d ranging result records", frame, results.size()));
            if (results.size() > 0)
                check(results[0] == expected, $sformatf("ranging result %h, expected %h", results[0], expected));
        end else
            check(results.size() == 0, $sformatf("frame %0d symbol %0d: unexpected ranging result %h",
                                                 frame, symbol, results.size() ? results[0] : 128'd0));
        results.delete();
        result_cycle.delete();
    endtask

    // COMMANDS
    task automatic compare_record(input string what, input integer m, input [172:0] got,
                                  input [172:0] want, input [6:0] mask);
        logic [172:0] keep;
        keep = {{18{mask[6]}}, {1{mask[5]}}, {2{mask[5]}}, {32{mask[4]}}, {32{mask[3]}}, {24{mask[2]}},
                {32{mask[1]}}, {32{mask[0]}}};
        check((got & keep) == (want & keep), $sformatf("%s of record %0d is %s, expected %s", what, m,
                                                       show(got), show(want)));
    endtask

    initial begin : script
        integer fd, code, m, m2, w, hold, delay, clocks, n, latency, frame, symbol, lcode, want;
        integer owner, detected, candidate;
        logic [31:0] data, t_start, offset, tau, lm, phi, rdata;
        logic [172:0] record, old, new_record, host_record, got;
        logic [127:0] result;
        logic [6:0] mask;
        integer offset_sd, strict;
        longint start;
        logic [172:0] first_record;
        bit err, bad, release_next;
        string kind, dir;

        release_next = 0;

        if (!$value$plusargs("dir=%s", dir))
            dir = "";
        fd = $fopen({dir, "/stimulus.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: no stimulus");
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        forever begin
            code = $fscanf(fd, "%s", kind);
            if (code != 1) begin
                check(0, "stimulus ends without E");
                break;
            end
            if (kind == "E")
                break;

            // a command after a reset starts in the releasing clock
            if (release_next) begin
                @(negedge clk);
                rst_n = 1'b1;
                release_next = 0;
                if (kind == "HR" || kind == "HW") begin
                    code = $fscanf(fd, "%d %d %h %d", m, w, data, want);
                    host_req = 1'b1;
                    host_we = kind == "HW";
                    host_offset = word_offset(m, w);
                    host_wdata = data;
                    @(posedge clk);
                    check(rs_clearing, "rs_clearing low in the first clock after reset");
                    @(negedge clk);
                    host_req = 1'b0;
                    latency = 0;
                    forever begin
                        @(posedge clk);
                        latency++;
                        if (host_ack || latency > 64)
                            break;
                    end
                    check(host_ack && host_err == want, $sformatf("%s in the first clock after reset: ack %0d err %0d",
                                                                  kind, host_ack, host_err));
                    continue;
                end
            end

            case (kind)
                "X": begin
                    code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (clocks) @(negedge clk);
                    release_next = 1;
                end

                "RESETMID": begin
                    // loop read of one record, host commit of another, reset before either write
                    code = $fscanf(fd, "%d %h %d %d", m, old, m2, clocks);
                    loop_read(m, got, latency);
                    check(got == old, $sformatf("lu_record %0d before the reset", m));
                    fork
                        host_set(m2, {18'h2AAAA, 1'b1, 2'd2, 152'h5});
                        begin
                            repeat (6) @(negedge clk);
                            rst_n = 1'b0;
                        end
                    join_any
                    repeat (clocks) @(negedge clk);
                    disable fork;
                    host_req = 1'b0;
                    host_lock = new(1);
                    release_next = 1;
                end

                "CLEAR": begin
                    // the post-reset clear ends, with every access refused meanwhile
                    code = $fscanf(fd, "%d", clocks);
                    n = 0;
                    while (rs_clearing && n < 2 * clocks) begin
                        host(0, word_offset(n % 256, 0), 0, err, rdata, latency);
                        check(err || !rs_clearing, "host read accepted during the post-reset clear");
                        n += latency + 1;
                    end
                    check(!rs_clearing && n <= clocks + 8, $sformatf("post-reset clear took %0d clocks", n));
                end

                "FLAGS": begin
                    code = $fscanf(fd, "%d %h", m, data);
                    host_get(m, got, bad);
                    check(!bad && {got[153:152], got[154]} == data[2:0],
                          $sformatf("REC_FLAGS of record %0d after reset: ranged %0d stage %0d", m, got[154],
                                    got[153:152]));
                    check(got[172:155] == 18'd0 && got[151:88] == 64'd0,
                          $sformatf("record %0d after reset: drift %0d alpha %h dalpha %h", m,
                                    $signed(got[172:155]), got[119:88], got[151:120]));
                end

                "I": begin
                    code = $fscanf(fd, "%d", clocks);
                    repeat (clocks) @(negedge clk);
                end

                "HW", "HR": begin
                    code = $fscanf(fd, "%d %d %h %d", m, w, data, want);
                    host(kind == "HW", word_offset(m, w), data, err, rdata, latency);
                    check(err == want && latency <= 64, $sformatf("%s record %0d word %0d: err %0d after %0d clocks",
                                                                  kind, m, w, err, latency));
                    if (kind == "HR" && !want)
                        check(rdata == data, $sformatf("HR record %0d word %0d read %h, expected %h", m, w,
                                                       rdata, data));
                end

                "HRAW": begin
                    code = $fscanf(fd, "%h %h %d", offset, data, want);
                    host(0, offset, data, err, rdata, latency);
                    check(err == want, $sformatf("read of offset %h err %0d", offset, err));
                    host(1, offset, data, err, rdata, latency);
                    check(err == want, $sformatf("write of offset %h err %0d", offset, err));
                end

                "SET": begin
                    code = $fscanf(fd, "%d %h", m, record);
                    host_set(m, record);
                end

                "REC": begin
                    code = $fscanf(fd, "%d %h %h", m, record, mask);
                    host_get(m, got, bad);
                    check(!bad, $sformatf("snapshot read of record %0d refused or malformed", m));
                    compare_record("snapshot", m, got, record, mask);
                end

                "ROT": begin
                    code = $fscanf(fd, "%d %h", m, record);
                    rot_read(m, got, latency);
                    check(latency <= 2, $sformatf("rs_rd of record %0d answered after %0d clocks", m, latency));
                    compare_record("rotator read", m, got, record, 6'h3F);
                end

                "LOOP": begin
                    code = $fscanf(fd, "%d %h %h %d", m, old, new_record, hold);
                    loop_commit(m, old, new_record, hold);
                end

                "LOOPSET": begin
                    code = $fscanf(fd, "%d %h %h %d %d %h", m, old, new_record, hold, delay, host_record);
                    fork
                        loop_commit(m, old, new_record, hold);
                        begin
                            repeat (delay + 1) @(negedge clk);
                            host_set(m, host_record);
                        end
                    join
                end

                "LOOPSET2": begin
                    // a second host commit, staging REC_ALPHA and REC_DALPHA first,
                    // right behind a host commit that waits for the loop's lock
                    code = $fscanf(fd, "%d %h %h %d %d %h %d %h", m, old, new_record, hold, delay, host_record,
                                   m2, record);
                    fork
                        loop_commit(m, old, new_record, hold);
                        begin
                            repeat (delay + 1) @(negedge clk);
                            host_set(m, host_record);
                            host_set(m2, record, 1);
                        end
                    join
                end

                "SETLOOP": begin
                    // the host commit is acknowledged, then the loop reads at once
                    code = $fscanf(fd, "%d %h %h %h", m, host_record, old, new_record);
                    host_set(m, host_record);
                    loop_commit(m, old, new_record, 2);
                end

                "LOOPSD": begin
                    code = $fscanf(fd, "%d %h %h %d %d %d %d %d %d %h", m, old, new_record, hold, delay,
                                   frame, symbol, lcode, t_start, result);
                    fork
                        loop_commit(m, old, new_record, hold);
                        begin
                            repeat (delay + 1) @(negedge clk);
                            symbol_done(frame, symbol, lcode, t_start, 1, result);
                        end
                    join
                end

                "LOOPSETSD": begin
                    // host commit queued behind the loop's lock, ranging result two clocks after it
                    code = $fscanf(fd, "%d %h %h %d %h %d %d %d %h", m, old, new_record, hold, host_record,
                                   frame, lcode, t_start, result);
                    flags_cycle = -1;
                    start = cycle;
                    fork
                        loop_commit(m, old, new_record, hold);
                        begin
                            @(negedge clk);
                            host_set(m, host_record);
                        end
                        begin
                            while (flags_cycle < 0)
                                @(negedge clk);
                            repeat (1) @(negedge clk);
                            check(loop_write_cycle < start, "the loop write came before the ranging result");
                            symbol_done(frame, 7, lcode, t_start, 1, result, 80);
                        end
                    join
                end

                "LOOPSDSET": begin
                    // ranging result during the loop's lock, host commit right after it
                    code = $fscanf(fd, "%d %h %h %d %h %d %d %d %h", m, old, new_record, hold, host_record,
                                   frame, lcode, t_start, result);
                    fork
                        loop_commit(m, old, new_record, hold);
                        begin
                            repeat (3) @(negedge clk);
                            fork
                                symbol_done(frame, 7, lcode, t_start, 1, result, 80);
                                begin
                                    @(negedge clk);
                                    host_set(m, host_record);
                                end
                            join
                        end
                    join
                end

                "SETSD": begin
                    // staged words first, then REC_FLAGS and the ranging result offset_sd
                    // clocks apart, the ranging result later for a positive offset
                    code = $fscanf(fd, "%d %h %d %d %d %d %h %h %d", m, host_record, offset_sd, frame, lcode,
                                   t_start, result, first_record, strict);
                    host_stage(m, host_record);
                    fork
                        begin
                            repeat (offset_sd < 0 ? -offset_sd : 0) @(negedge clk);
                            host_flags(m, host_record);
                        end
                        begin
                            repeat (offset_sd > 0 ? offset_sd : 0) @(negedge clk);
                            symbol_done(frame, 7, lcode, t_start, 1, result, 80);
                        end
                    join
                    host_get(m, got, bad);
                    check(!bad, $sformatf("snapshot read of record %0d refused or malformed", m));
                    if (got == first_record)
                        $display("host commit and ranging result %0d clocks apart: host first", offset_sd);
                    else if (got == host_record)
                        $display("host commit and ranging result %0d clocks apart: ranging first", offset_sd);
                    if (strict)
                        compare_record("record after host commit and ranging result", m, got,
                                       offset_sd > 0 ? first_record : host_record, 7'h7F);
                    else
                        check(got == first_record || got == host_record,
                              $sformatf("record %0d after a host commit and a ranging result %0d clocks apart is %s, expected %s or %s",
                                        m, offset_sd, show(got), show(first_record), show(host_record)));
                end

                "SDLOOP": begin
                    // lu_rd delay clocks after r_symbol_done, wholly before or after the ranging write
                    code = $fscanf(fd, "%d %h %h %h %d %d %d %h", m, old, first_record, new_record, delay, frame,
                                   t_start, result);
                    fork
                        symbol_done(frame, 7, 0, t_start, 1, result, 80);
                        begin
                            repeat (delay) @(negedge clk);
                            loop_read(m, got, latency);
                            check(latency <= 9, $sformatf("lu_rd of record %0d answered after %0d clocks", m,
                                                          latency));
                            check(got == old || got == first_record,
                                  $sformatf("lu_record %0d right after a ranging result is %s, expected %s or %s",
                                            m, show(got), show(old), show(first_record)));
                            if (got == first_record)
                                $display("loop read %0d clocks after a ranging result: after its write", delay);
                            else if (got == old)
                                $display("loop read %0d clocks after a ranging result: before its write", delay);
                            loop_write(m, new_record, latency);
                            check(latency <= 9, $sformatf("lu_wr of record %0d acknowledged after %0d clocks",
                                                          m, latency));
                        end
                    join
                end

                "RACE": begin
                    code = $fscanf(fd, "%d %h %h %d", m, old, new_record, hold);
                    race(m, old, new_record, hold);
                end

                "STREAM": begin
                    code = $fscanf(fd, "%d %d", n, clocks);
                    stream(n, clocks);
                end

                "CR": begin
                    code = $fscanf(fd, "%d", m);
                    @(negedge clk);
                    cr_valid = 1'b1;
                    cr_modem = m;
                    @(negedge clk);
                    cr_valid = 1'b0;
                    cr_modem = $urandom;
                end

                "HZ": begin
                    code = $fscanf(fd, "%d", n);
                    @(negedge clk);
                    check(hazard_count == n, $sformatf("HAZARD_COUNT %0d, expected %0d", hazard_count, n));
                end

                "HZK": begin
                    @(negedge clk);
                    hazard_count_clr = 1'b1;
                    @(negedge clk);
                    hazard_count_clr = 1'b0;
                end

                "HZKROT": begin
                    code = $fscanf(fd, "%d %h", m, record);
                    @(negedge clk);
                    hazard_count_clr = 1'b1;
                    rs_rd = 1'b1;
                    rs_rd_modem = m;
                    last_rot = cycle;
                    @(negedge clk);
                    hazard_count_clr = 1'b0;
                    rs_rd = 1'b0;
                    repeat (3) @(negedge clk);
                end

                "RR": begin
                    code = $fscanf(fd, "%d %d %d %d %d %d %d", frame, owner, detected, candidate, tau, lm, phi);
                    @(negedge clk);
                    rr_valid = 1'b1;
                    rr_frame = frame;
                    rr_owner = owner;
                    rr_detected = detected;
                    rr_candidate = candidate;
                    rr_tau = tau;
                    rr_lm = lm;
                    rr_phi = phi;
                    @(negedge clk);
                    rr_valid = 1'b0;
                    {rr_frame, rr_owner, rr_detected, rr_candidate, rr_tau, rr_lm, rr_phi} = {$urandom, $urandom, $urandom};
                end

                "SD": begin
                    code = $fscanf(fd, "%d %d %d %d %d", frame, symbol, lcode, t_start, want);
                    if (want)
                        code = $fscanf(fd, "%h", result);
                    symbol_done(frame, symbol, lcode, t_start, want, result);
                end

                default: begin
                    check(0, {"unknown command ", kind});
                    break;
                end
            endcase
        end

        repeat (10) @(negedge clk);
        check(results.size() == 0, "ranging result records left over at the end");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed)
            $fatal(1);
        $finish;
    end

    // RACING READS
    // A loop commit from old to new while the rotator and the host read the
    // same record. Every read must be wholly old or wholly new, and never old
    // again once new was seen.
    task automatic race(input integer m, input [172:0] old, input [172:0] new_record, input integer hold);
        bit running = 1;
        bit seen_new_rot = 0, seen_new_host = 0;
        integer rot_reads = 0, host_reads = 0;
        fork
            begin
                repeat (3 + 3 * hold) @(negedge clk);
                loop_commit(m, old, new_record, hold);
                repeat (40) @(negedge clk);
                running = 0;
            end
            begin
                logic [172:0] r;
                integer latency;
                while (running) begin
                    rot_read(m, r, latency);
                    rot_reads++;
                    check(r == old || r == new_record, $sformatf("rotator read of record %0d mixes old and new: %s",
                                                                 m, show(r)));
                    check(!(seen_new_rot && r == old), "rotator read went back to the old record");
                    seen_new_rot |= r == new_record;
                    repeat ($urandom % 2) @(negedge clk);
                end
            end
            begin
                logic [172:0] r;
                bit bad;
                while (running) begin
                    host_get(m, r, bad);
                    host_reads++;
                    check(!bad && (r == old || r == new_record),
                          $sformatf("host snapshot of record %0d mixes old and new: %s", m, show(r)));
                    check(!(seen_new_host && r == old), "host snapshot went back to the old record");
                    seen_new_host |= r == new_record;
                end
            end
        join
        check(seen_new_rot && seen_new_host && rot_reads > 4, $sformatf("race on record %0d: %0d rotator reads, %0d snapshots",
                                                                        m, rot_reads, host_reads));
    endtask

    // COMMIT STREAM
    // Loop commits every period clocks, with host commits and rotator reads
    // in the gaps, checked against a shadow of what was written.
    task automatic stream(input integer count, input integer period);
        integer k, mm, latency, worst_read = 0, worst_ack = 0;
        logic [172:0] r, fresh;
        longint start;
        for (k = 200; k < 240; k++) begin
            shadow[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            host_set(k, shadow[k]);
        end
        for (k = 0; k < count; k++) begin
            start = cycle;
            mm = 200 + $urandom % 40;
            fork
                begin
                    loop_read(mm, r, latency);
                    if (latency > worst_read)
                        worst_read = latency;
                    check(r == shadow[mm], $sformatf("stream lu_record %0d is %s, expected %s", mm, show(r),
                                                      show(shadow[mm])));
                    repeat (4) @(negedge clk);
                    fresh = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                    loop_write(mm, fresh, latency);
                    if (latency > worst_ack)
                        worst_ack = latency;
                    shadow[mm] = fresh;
                end
                begin
                    integer other, j;
                    logic [172:0] r2;
                    for (j = 0; j < 3; j++) begin
                        other = 200 + $urandom % 40;
                        if (other != mm) begin
                            rot_read(other, r2, latency);
                            check(r2 == shadow[other] && latency <= 2,
                                  $sformatf("stream rotator read %0d is %s, expected %s", other, show(r2),
                                            show(shadow[other])));
                        end
                        repeat (2 + $urandom % 6) @(negedge clk);
                    end
                end
            join
            if (k % 8 == 3) begin
                mm = 200 + $urandom % 40;
                fresh = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                host_set(mm, fresh);
                shadow[mm] = fresh;
            end
            while (cycle - start < period)
                @(negedge clk);
        end
        check(worst_read <= 9 && worst_ack <= 9, $sformatf("stream worst lu_rd %0d, lu_wr_ack %0d clocks",
                                                           worst_read, worst_ack));
        $display("commit stream: %0d commits, worst read %0d, worst acknowledge %0d clocks", count,
                 worst_read, worst_ack);
    endtask

    // WATCHDOG
    initial begin : watchdog
        string  stimulus_folder;
        integer stimulus_file, stimulus_char, stimulus_lines, watchdog_clocks;
        if (!$value$plusargs("dir=%s", stimulus_folder)) stimulus_folder = "";
        stimulus_lines = 0;
        stimulus_file = $fopen({stimulus_folder, "/stimulus.txt"}, "r");
        if (stimulus_file != 0)
            for (stimulus_char = $fgetc(stimulus_file); stimulus_char != -1; stimulus_char = $fgetc(stimulus_file))
                if (stimulus_char == "\n") stimulus_lines++;
        watchdog_clocks = 128 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_range_state did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
