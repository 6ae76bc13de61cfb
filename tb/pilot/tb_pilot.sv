`timescale 1ns / 1ps

module tb_pilot;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    string folder;
    string mode;
    int    rd_delay;
    int    wr_delay;
    logic [11:0] gains;
    logic  [7:0] gains_low;
    bit          gains_given;
    int          gain_changes = 0;
    int    errors = 0;
    int    checks = 0;

    // ROTATOR SIDE
    logic               r_valid = 1'b0;
    logic        [10:0] r_bin = '0;
    logic signed [17:0] r_i = '0;
    logic signed [17:0] r_q = '0;
    logic        [72:0] r_tag = '0;
    logic               r_eligible = 1'b0;
    logic         [7:0] r_owner = '0;
    logic               r_last = 1'b0;
    logic        [10:0] r_km = '0;
    logic         [1:0] r_stage = '0;
    logic        [31:0] r_dalpha = '0;
    logic               r_symbol_done = 1'b0;

    // REQUESTS
    logic        pe_valid;
    logic  [7:0] pe_modem;
    logic [39:0] pe_zstep_i, pe_zstep_q, pe_zslope_i, pe_zslope_q;
    logic  [8:0] pe_nstep, pe_nslope;
    logic  [1:0] pe_stage, pe_lprev;
    logic [10:0] pe_km;
    logic [72:0] pe_tag;
    logic        map_release;
    logic  [2:0] map_release_slot;

    logic        tb_valid = 1'b0;
    logic  [7:0] tb_modem = '0;
    logic [39:0] tb_zstep_i = '0, tb_zstep_q = '0, tb_zslope_i = '0, tb_zslope_q = '0;
    logic  [8:0] tb_nstep = '0, tb_nslope = '0;
    logic  [1:0] tb_stage = '0, tb_lprev = '0;
    logic [10:0] tb_km = '0;
    logic [72:0] tb_tag = '0;

    logic        chain;
    logic        lane_start = 1'b0;

    pilot_est u_pilot (
        .clk (clk), .rst_n (rst_n),
        .r_valid (r_valid), .r_bin (r_bin), .r_i (r_i), .r_q (r_q), .r_tag (r_tag),
        .r_eligible (r_eligible), .r_owner (r_owner), .r_last (r_last), .r_km (r_km),
        .r_stage (r_stage), .r_dalpha (r_dalpha), .r_symbol_done (r_symbol_done), .lane_start (lane_start),
        .cr_valid (pe_valid), .cr_modem (pe_modem),
        .cr_zstep_i (pe_zstep_i), .cr_zstep_q (pe_zstep_q),
        .cr_zslope_i (pe_zslope_i), .cr_zslope_q (pe_zslope_q),
        .cr_nstep (pe_nstep), .cr_nslope (pe_nslope), .cr_stage (pe_stage),
        .cr_km (pe_km), .cr_lprev (pe_lprev), .cr_tag (pe_tag),
        .map_release (map_release), .map_release_slot (map_release_slot)
    );

    // LOOP UPDATE
    logic         lu_rd, lu_wr, lu_rd_valid = 1'b0, lu_wr_ack = 1'b0;
    logic   [7:0] lu_modem;
    logic [172:0] lu_record = '0, lu_wr_record;
    logic         lu_res_valid;
    logic [127:0] lu_res_data;
    logic         commit_count_clr = 1'b0;
    logic  [31:0] commit_count;

    logic               loop_cordic_req, loop_cordic_done;
    logic signed [19:0] loop_cordic_x, loop_cordic_y;
    logic signed [23:0] cordic_phi;

    loop_update #(.LANE(2)) u_loop (
        .clk (clk), .rst_n (rst_n),
        .cr_valid    (chain ? pe_valid    : tb_valid),
        .cr_modem    (chain ? pe_modem    : tb_modem),
        .cr_zstep_i  (chain ? pe_zstep_i  : tb_zstep_i),
        .cr_zstep_q  (chain ? pe_zstep_q  : tb_zstep_q),
        .cr_zslope_i (chain ? pe_zslope_i : tb_zslope_i),
        .cr_zslope_q (chain ? pe_zslope_q : tb_zslope_q),
        .cr_nstep    (chain ? pe_nstep    : tb_nstep),
        .cr_nslope   (chain ? pe_nslope   : tb_nslope),
        .cr_stage    (chain ? pe_stage    : tb_stage),
        .cr_km       (chain ? pe_km       : tb_km),
        .cr_lprev    (chain ? pe_lprev    : tb_lprev),
        .cr_tag      (chain ? pe_tag      : tb_tag),
        .loop_gains  (gains),
        .loop_cordic_req (loop_cordic_req), .loop_cordic_x (loop_cordic_x), .loop_cordic_y (loop_cordic_y),
        .loop_cordic_done (loop_cordic_done), .cordic_phi (cordic_phi),
        .lu_rd (lu_rd), .lu_modem (lu_modem), .lu_rd_valid (lu_rd_valid), .lu_record (lu_record),
        .lu_wr (lu_wr), .lu_wr_record (lu_wr_record), .lu_wr_ack (lu_wr_ack),
        .lu_res_valid (lu_res_valid), .lu_res_data (lu_res_data),
        .commit_count_clr (commit_count_clr), .commit_count (commit_count)
    );

    // SHARED CORDIC
    // With +corr_load the correlator port asks for an angle now and then, so that loop
    // angles also wait behind one in progress.
    logic               corr_req = 1'b0, corr_done;
    logic signed [19:0] corr_x = '0, corr_y = '0;
    int                 corr_load;
    int                 corr_angles = 0;

    cordic_share u_share (
        .clk (clk), .rst_n (rst_n),
        .loop_req (loop_cordic_req), .loop_x (loop_cordic_x), .loop_y (loop_cordic_y), .loop_done (loop_cordic_done),
        .corr_req (corr_req), .corr_x (corr_x), .corr_y (corr_y), .corr_done (corr_done),
        .phi (cordic_phi)
    );

    // the loop must hold its request and inputs until its angle is done
    logic               loop_req_seen = 1'b0;
    logic signed [19:0] loop_x_seen, loop_y_seen;
    always @(posedge clk) begin
        if (loop_cordic_req && loop_req_seen && !loop_cordic_done)
            check(loop_cordic_x == loop_x_seen && loop_cordic_y == loop_y_seen, "CORDIC inputs changed before done");
        if (loop_req_seen && !loop_cordic_req && !loop_cordic_done)
            check(0, "CORDIC request dropped before done");
        loop_req_seen <= loop_cordic_req && !loop_cordic_done;
        loop_x_seen   <= loop_cordic_x;
        loop_y_seen   <= loop_cordic_y;
    end

    initial begin
        if (!$value$plusargs("corr_load=%d", corr_load)) corr_load = 0;
        if (corr_load != 0) begin
            @(posedge rst_n);
            forever begin
                int wait_clocks;
                wait_clocks = $urandom_range(100, 900);
                repeat (wait_clocks) @(posedge clk);
                corr_req <= 1'b1;
                corr_x   <= 20'($urandom_range(0, 262143)) - 20'sd131072;
                corr_y   <= 20'($urandom_range(0, 262143)) - 20'sd131072;
                wait_clocks = 0;
                do begin
                    @(posedge clk);
                    wait_clocks++;
                end while (!corr_done);
                // behind both angles of one loop request at most
                check(wait_clocks <= 80, $sformatf("correlator angle took %0d clocks", wait_clocks));
                corr_angles++;
                corr_req <= 1'b0;
            end
        end
    end

    // RANGING STATE STAND-IN
    logic [172:0] records [0:255];
    int rd_wait = -1;
    int wr_wait = -1;

    function automatic logic [172:0] pack_record(longint theta, longint t_ref, longint eps, longint alpha,
                                                 longint dalpha, int stage, int ranged, longint drift);
        return {drift[17:0], ranged[0], stage[1:0], dalpha[31:0], alpha[31:0], eps[23:0], t_ref[31:0], theta[31:0]};
    endfunction

    always @(posedge clk) begin
        lu_rd_valid <= 1'b0;
        lu_wr_ack   <= 1'b0;
        if (lu_rd)
            rd_wait <= rd_delay;
        else if (rd_wait > 0)
            rd_wait <= rd_wait - 1;
        if (rd_wait == 0) begin
            lu_rd_valid <= 1'b1;
            lu_record   <= records[lu_modem];
            rd_wait     <= -1;
        end
        if (lu_wr)
            wr_wait <= wr_delay;
        else if (wr_wait > 0)
            wr_wait <= wr_wait - 1;
        if (wr_wait == 0) begin
            lu_wr_ack         <= 1'b1;
            records[lu_modem] <= lu_wr_record;
            wr_wait           <= -1;
        end
    end

    // CHECKS
    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors < 20)
                $display("MISMATCH %s at %0t", what, $time);
        end
    endtask

    int request_file, commit_file, release_file;
    int requests_seen = 0, commits_seen = 0, releases_seen = 0, writes_seen = 0;
    int commits_since_clear = 0;
    longint trigger_times[$];
    longint max_latency = 0;
    longint min_latency = 1 << 30;
    longint now = 0;
    always @(posedge clk) now <= now + 1;

    always @(posedge clk) if (chain && pe_valid) begin
        longint m, zi, zq, si, sq, ns, nl, st, km, lp, fr, sy;
        if ($fscanf(request_file, "%d %d %d %d %d %d %d %d %d %d %d %d",
                    m, zi, zq, si, sq, ns, nl, st, km, lp, fr, sy) != 12)
            check(0, "request beyond the expected list");
        else begin
            check(pe_modem == m[7:0] && pe_zstep_i == zi[39:0] && pe_zstep_q == zq[39:0]
                  && pe_zslope_i == si[39:0] && pe_zslope_q == sq[39:0] && pe_nstep == ns[8:0]
                  && pe_nslope == nl[8:0] && pe_stage == st[1:0] && pe_km == km[10:0]
                  && pe_lprev == lp[1:0] && pe_tag[15:0] == fr[15:0] && pe_tag[18:16] == sy[2:0],
                  $sformatf("request %0d modem %0d", requests_seen, m));
        end
        requests_seen++;
    end

    logic [172:0] expected_record;
    logic [127:0] expected_result;

    always @(posedge clk) if (lu_wr) begin
        longint m, th, tr, ep, al, da, st, rg, dr, w0, w1, w2, w3;
        if ($fscanf(commit_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                    m, th, tr, ep, al, da, st, rg, dr, w0, w1, w2, w3) != 13)
            check(0, "record write beyond the expected list");
        else begin
            expected_record = pack_record(th, tr, ep, al, da, st, rg, dr);
            expected_result = {w3[31:0], w2[31:0], w1[31:0], w0[31:0]};
            check(lu_modem == m[7:0] && lu_wr_record == expected_record,
                  $sformatf("record write %0d modem %0d", writes_seen, m));
        end
        writes_seen++;
        if (chain) begin
            if (trigger_times.size() == 0)
                check(0, "record write without a closing pilot");
            else begin
                longint latency;
                latency = now - trigger_times.pop_front();
                if (latency > max_latency)
                    max_latency = latency;
                if (latency < min_latency)
                    min_latency = latency;
                check(latency < 256, $sformatf("latency %0d", latency));
            end
        end
    end

    always @(posedge clk) begin
        if (lu_res_valid) begin
            check(lu_res_data == expected_result, $sformatf("result record %0d", commits_seen));
            commits_seen++;
        end
        if (commit_count_clr)
            commits_since_clear <= lu_res_valid ? 1 : 0;
        else if (lu_res_valid)
            commits_since_clear <= commits_since_clear + 1;
    end

    always @(posedge clk) if (map_release) begin
        int slot;
        if ($fscanf(release_file, "%d", slot) != 1)
            check(0, "release beyond the expected list");
        else
            check(map_release_slot == slot[2:0], $sformatf("release %0d", releases_seen));
        releases_seen++;
    end

    // COMMIT COUNT CLEAR
    task automatic clear_count();
        @(posedge clk);
        commit_count_clr <= 1'b1;
        @(posedge clk);
        commit_count_clr <= 1'b0;
    endtask

    // STIMULUS
    task automatic run_chain();
        int f = $fopen({folder, "/stimulus.txt"}, "r");
        string kind;
        longint a [0:9];
        if (f == 0) begin
            check(0, "stimulus file missing");
            return;
        end
        while ($fscanf(f, "%s", kind) == 1) begin
            if (kind == "S") begin
                void'($fscanf(f, "%d %d %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7]));
                r_tag <= {a[7][9:0], a[6][31:0], a[5][7:0], a[4][0], a[3][0], a[2][1:0], a[1][2:0], a[0][15:0]};
            end else if (kind == "B") begin
                void'($fscanf(f, "%d %d %d %d %d %d %d %d %d %d",
                              a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8], a[9]));
                repeat (a[0] - 1) @(posedge clk);
                r_valid    <= 1'b1;
                r_bin      <= a[1][10:0];
                r_i        <= a[2][17:0];
                r_q        <= a[3][17:0];
                r_eligible <= a[4][0];
                r_owner    <= a[5][7:0];
                r_last     <= a[6][0];
                r_km       <= a[7][10:0];
                r_stage    <= a[8][1:0];
                r_dalpha   <= a[9][31:0];
                if (a[4][0] && a[6][0] && a[1][3:0] == 4'd8)
                    trigger_times.push_back(now + 1);
                @(posedge clk);
                r_valid <= 1'b0;
            end else if (kind == "D") begin
                void'($fscanf(f, "%d %d", a[0], a[1]));
                repeat (a[0] - 1) @(posedge clk);
                r_symbol_done <= 1'b1;
                @(posedge clk);
                r_symbol_done <= 1'b0;
                repeat (a[1]) @(posedge clk);
                if (releases_seen == 3)
                    clear_count();
            end
        end
        $fclose(f);
    endtask

    // LOOP_GAINS comes with every request. It changes only while the loop is
    // idle, after the record writes of all earlier requests, and its low eight
    // bits must match the command line's where one is given.
    task automatic run_loop();
        int f = $fopen({folder, "/loop_requests.txt"}, "r");
        longint a [0:14];
        int driven = 0;
        if (f == 0) begin
            check(0, "request file missing");
            return;
        end
        while ($fscanf(f, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4],
                       a[5], a[6], a[7], a[8], a[9], a[10], a[11], a[12], a[13], a[14]) == 15) begin
            if (driven == 0 && gains_given)
                check(a[14][7:0] == gains[7:0], $sformatf("request file gains %h against +gains=%h", a[14], gains[7:0]));
            if (a[14][11:0] != gains) begin
                while (writes_seen < driven) @(posedge clk);
                gains <= a[14][11:0];
                gain_changes++;
            end
            repeat (a[0] - 1) @(posedge clk);
            tb_valid    <= 1'b1;
            tb_modem    <= a[1][7:0];
            tb_zstep_i  <= a[2][39:0];
            tb_zstep_q  <= a[3][39:0];
            tb_zslope_i <= a[4][39:0];
            tb_zslope_q <= a[5][39:0];
            tb_nstep    <= a[6][8:0];
            tb_nslope   <= a[7][8:0];
            tb_stage    <= a[8][1:0];
            tb_km       <= a[9][10:0];
            tb_lprev    <= a[10][1:0];
            tb_tag      <= {10'd0, a[13][31:0], 12'd0, a[12][2:0], a[11][15:0]};
            @(posedge clk);
            tb_valid <= 1'b0;
            driven++;
            if (a[1] == 42 && commits_seen > 100 && commits_seen < 110)
                clear_count();
        end
        $fclose(f);
    endtask

    initial begin
        int f;
        longint th, tr, ep, al, da, st, rg, dr;
        if (!$value$plusargs("dir=%s", folder)) folder = "build/pilot/chain";
        if (!$value$plusargs("mode=%s", mode)) mode = "chain";
        if (!$value$plusargs("rd_delay=%d", rd_delay)) rd_delay = 2;
        if (!$value$plusargs("wr_delay=%d", wr_delay)) wr_delay = 2;
        gains_given = $value$plusargs("gains=%h", gains_low);
        gains = gains_given ? {4'h4, gains_low} : 12'h421;
        chain = (mode == "chain");

        f = $fopen({folder, "/records.txt"}, "r");
        if (f == 0) begin
            $display("missing %s/records.txt", folder);
            $display("0 passed, 1 failed");
            $finish;
        end
        for (int m = 0; m < 256; m++) begin
            if ($fscanf(f, "%d %d %d %d %d %d %d %d", th, tr, ep, al, da, st, rg, dr) != 8)
                check(0, "short record line");
            records[m] = pack_record(th, tr, ep, al, da, st, rg, dr);
        end
        $fclose(f);
        request_file = $fopen({folder, "/requests.txt"}, "r");
        commit_file  = $fopen({folder, "/commits.txt"}, "r");
        release_file = $fopen({folder, "/releases.txt"}, "r");
        if (commit_file == 0 || (chain && (request_file == 0 || release_file == 0)))
            check(0, "expected files missing");

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        if (chain)
            run_chain();
        else
            run_loop();
        repeat (2000) @(posedge clk);

        // everything expected must have arrived
        begin
            longint m;
            check($fscanf(commit_file, "%d", m) != 1, "fewer record writes than expected");
            if (chain) begin
                check($fscanf(request_file, "%d", m) != 1, "fewer requests than expected");
                check($fscanf(release_file, "%d", m) != 1, "fewer releases than expected");
            end
        end
        check(commit_count == commits_since_clear, $sformatf("COMMIT_COUNT %0d, expected %0d",
                                                              commit_count, commits_since_clear));
        check(commits_seen > 0, "no commits at all");

        $display("%s: %0d requests, %0d record writes, %0d results, %0d releases", mode,
                 requests_seen, writes_seen, commits_seen, releases_seen);
        if (chain)
            $display("%s: latency from closing pilot to record write %0d to %0d clocks", mode,
                     min_latency, max_latency);
        else
            $display("%s: LOOP_GAINS changed %0d times, last %h", mode, gain_changes, gains);
        if (corr_load != 0) begin
            check(corr_angles > 10, "too few correlator angles");
            $display("%s: %0d correlator angles in between", mode, corr_angles);
        end
        $display("%s: %0d checks, %0d mismatches", mode, checks, errors);
        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        $finish;
    end

    // WATCHDOG
    // A chain run takes about five clocks per stimulus line and a loop run
    // about seventy per request.
    initial begin : watchdog
        reg     [8*1024-1:0] stimulus_text;
        integer stimulus_file, stimulus_lines, watchdog_clocks;
        #1;
        stimulus_lines = 0;
        if (chain)
            stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
        else
            stimulus_file = $fopen({folder, "/loop_requests.txt"}, "r");
        if (stimulus_file != 0)
            while ($fgets(stimulus_text, stimulus_file) != 0) stimulus_lines = stimulus_lines + 1;
        watchdog_clocks = (chain ? 16 : 256) * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: %s run did not end within %0d clocks for %0d stimulus lines", mode, watchdog_clocks, stimulus_lines);
        $display("0 passed, 1 failed");
        $fatal(1);
    end

endmodule
