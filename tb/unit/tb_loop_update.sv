`timescale 1ns/1ps

module tb_loop_update;

    localparam LANE = 1;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          cr_valid = 1'b0;
    reg    [7:0] cr_modem = 8'd0;
    reg   [39:0] cr_zstep_i = 40'd0, cr_zstep_q = 40'd0, cr_zslope_i = 40'd0, cr_zslope_q = 40'd0;
    reg    [8:0] cr_nstep = 9'd0, cr_nslope = 9'd0;
    reg    [1:0] cr_stage = 2'd0;
    reg   [10:0] cr_km = 11'd0;
    reg    [1:0] cr_lprev = 2'd0;
    reg   [72:0] cr_tag = 73'd0;
    reg   [11:0] loop_gains = 12'h421;

    wire         lu_rd;
    wire   [7:0] lu_modem;
    reg          lu_rd_valid = 1'b0;
    reg  [172:0] lu_record = 173'd0;
    wire         lu_wr;
    wire [172:0] lu_wr_record;
    wire         lu_wr_ack;
    wire         lu_res_valid;
    wire [127:0] lu_res_data;
    wire         commit_count_clr;
    wire  [31:0] commit_count;

    wire        cordic_req, cordic_done;
    wire [19:0] cordic_x, cordic_y;
    wire [23:0] cordic_phi;
    integer     cordic_errors, cordic_angles;

    // The loop update is served first, so it waits at most for one correlator
    // angle, and the correlator needs one angle per ranging frame.
    cordic_stub #(.MAX_WAIT (24), .WAIT_PERCENT (5)) cordic (
        .clk (clk), .rst_n (rst_n), .req (cordic_req), .x (cordic_x), .y (cordic_y), .done (cordic_done),
        .phi (cordic_phi), .errors (cordic_errors), .angles (cordic_angles)
    );

    loop_update #(.LANE (LANE)) dut (
        .clk (clk), .rst_n (rst_n),
        .cr_valid (cr_valid), .cr_modem (cr_modem), .cr_zstep_i (cr_zstep_i), .cr_zstep_q (cr_zstep_q),
        .cr_zslope_i (cr_zslope_i), .cr_zslope_q (cr_zslope_q), .cr_nstep (cr_nstep), .cr_nslope (cr_nslope),
        .cr_stage (cr_stage), .cr_km (cr_km), .cr_lprev (cr_lprev), .cr_tag (cr_tag), .loop_gains (loop_gains),
        .loop_cordic_req (cordic_req), .loop_cordic_x (cordic_x), .loop_cordic_y (cordic_y),
        .loop_cordic_done (cordic_done), .cordic_phi (cordic_phi),
        .lu_rd (lu_rd), .lu_modem (lu_modem), .lu_rd_valid (lu_rd_valid), .lu_record (lu_record),
        .lu_wr (lu_wr), .lu_wr_record (lu_wr_record), .lu_wr_ack (lu_wr_ack),
        .lu_res_valid (lu_res_valid), .lu_res_data (lu_res_data),
        .commit_count_clr (commit_count_clr), .commit_count (commit_count)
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
            if (failed <= 30)
                $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    function automatic string show(input [172:0] r);
        return $sformatf("{theta %h tref %h eps %h alpha %h dalpha %h stage %0d ranged %0d drift %0d}",
                         r[31:0], r[63:32], r[87:64], r[119:88], r[151:120], r[153:152], r[154],
                         $signed(r[172:155]));
    endfunction

    // RECORD STAND-IN
    // Reads answer after 1 to 7 clocks, writes are acknowledged after 0 to 7
    // clocks, 0 meaning in the strobe's own clock.
    reg  [172:0] records [0:255];
    integer      read_due = -1;
    integer      ack_due = -1;
    bit          ack_same = 0;
    reg          ack_reg = 1'b0;
    reg    [7:0] write_modem;
    reg  [172:0] write_record;

    assign lu_wr_ack = ack_reg || (lu_wr && ack_same);

    // EXPECTED COMMITS
    logic  [7:0] exp_modem [$];
    logic [172:0] exp_record [$];
    logic [127:0] exp_result [$];
    longint      req_cycle [$];
    integer      writes = 0, results = 0, worst = 0;
    integer      expected_count = 0;
    bit          clear_armed = 0;

    assign commit_count_clr = clear_armed && lu_res_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_due <= -1;
            ack_due  <= -1;
            ack_reg  <= 1'b0;
        end else begin
            // reads
            if (lu_rd) begin
                check(read_due <= 0 && ack_due < 0, "lu_rd while a read or write is open");
                read_due <= 1 + $urandom % 7;
                check(!$isunknown(lu_modem), "lu_modem unknown at lu_rd");
            end else if (read_due > 0)
                read_due <= read_due - 1;

            // writes
            ack_reg <= 1'b0;
            if (lu_wr) begin
                writes++;
                if (exp_modem.size() == 0)
                    check(0, $sformatf("lu_wr of record %0d with no commit expected", lu_modem));
                else begin
                    check(lu_modem == exp_modem[0], $sformatf("lu_wr of record %0d, expected %0d", lu_modem,
                                                              exp_modem[0]));
                    check(lu_wr_record == exp_record[0], $sformatf("record %0d written %s, expected %s",
                                                                   lu_modem, show(lu_wr_record), show(exp_record[0])));
                    if (cycle - req_cycle[0] > worst)
                        worst = cycle - req_cycle[0];
                    check(cycle - req_cycle[0] <= 242, $sformatf("request to lu_wr took %0d clocks",
                                                                 cycle - req_cycle[0]));
                    void'(exp_modem.pop_front());
                    void'(exp_record.pop_front());
                    void'(req_cycle.pop_front());
                end
                records[lu_modem] <= lu_wr_record;
                write_modem  <= lu_modem;
                write_record <= lu_wr_record;
                if (!ack_same) begin
                    ack_due <= 1 + $urandom % 7;
                end
            end else if (ack_due > 1)
                ack_due <= ack_due - 1;
            else if (ack_due == 1) begin
                ack_reg <= 1'b1;
                ack_due <= -1;
            end
            if (ack_due > 0 && !lu_wr)
                check(lu_modem == write_modem && lu_wr_record == write_record,
                      "lu_modem or lu_wr_record changed before lu_wr_ack");
            if (lu_wr_ack)
                ack_same <= ($urandom % 4) == 0;

            // results
            if (lu_res_valid) begin
                results++;
                if (exp_result.size() == 0)
                    check(0, "result record with no commit expected");
                else begin
                    check(lu_res_data == exp_result[0], $sformatf("result %h, expected %h", lu_res_data,
                                                                  exp_result[0]));
                    void'(exp_result.pop_front());
                end
            end
            expected_count = commit_count_clr ? (lu_res_valid ? 1 : 0) : expected_count + lu_res_valid;
        end
    end

    always @(negedge clk) begin
        lu_rd_valid <= rst_n && read_due == 1;
        lu_record   <= read_due == 1 ? records[lu_modem] : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    always @(negedge clk)
        if (rst_n)
            check(commit_count == expected_count, $sformatf("COMMIT_COUNT %0d, expected %0d", commit_count,
                                                            expected_count));

    // STIMULUS
    integer fd, code, idle, modem, nstep, nslope, stage, lprev, clocks, n = 0;
    logic [39:0] zsi, zsq, zli, zlq;
    logic [10:0] km;
    logic [72:0] tag;
    logic [172:0] record;
    logic [127:0] result;
    logic [11:0] gains;
    bit after_reset = 0;
    string kind, dir;

    initial begin
        if (!$value$plusargs("dir=%s", dir))
            dir = "";
        fd = $fopen({dir, "/stimulus.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: no stimulus");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        forever begin
            code = $fscanf(fd, "%s", kind);
            if (code != 1) begin
                check(0, "stimulus ends without E");
                break;
            end
            if (kind == "E")
                break;
            case (kind)
                "R": begin
                    code = $fscanf(fd, "%d %h", modem, record);
                    records[modem] = record;
                end
                "G": begin
                    code = $fscanf(fd, "%h", gains);
                    @(negedge clk);
                    loop_gains = gains;
                end
                "W": begin
                    code = $fscanf(fd, "%d", clocks);
                    repeat (clocks) @(negedge clk);
                    check(exp_modem.size() == 0 && exp_result.size() == 0,
                          $sformatf("%0d commits outstanding after a pause", exp_modem.size()));
                end
                "X": begin
                    code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    rst_n = 1'b0;
                    cr_valid = 1'b0;
                    exp_modem.delete();
                    exp_record.delete();
                    exp_result.delete();
                    req_cycle.delete();
                    expected_count = 0;
                    repeat (clocks) @(negedge clk);
                    rst_n = 1'b1;
                    after_reset = 1;
                end
                "Q": begin
                    code = $fscanf(fd, "%d %d %h %h %h %h %d %d %d %h %d %h %h %h", idle, modem, zsi, zsq, zli,
                                   zlq, nstep, nslope, stage, km, lprev, tag, record, result);
                    if (code != 14) begin
                        check(0, "unparsed Q line");
                        break;
                    end
                    repeat (idle > 0 ? idle - 1 : 0) begin
                        @(negedge clk);
                        cr_valid = 1'b0;
                        {cr_zstep_i, cr_zstep_q, cr_zslope_i, cr_zslope_q} = {$urandom, $urandom, $urandom,
                                                                              $urandom, $urandom};
                        cr_modem = $urandom;
                    end
                    if (!after_reset)
                        @(negedge clk);
                    after_reset = 0;
                    cr_valid    = 1'b1;
                    cr_modem    = modem;
                    cr_zstep_i  = zsi;
                    cr_zstep_q  = zsq;
                    cr_zslope_i = zli;
                    cr_zslope_q = zlq;
                    cr_nstep    = nstep;
                    cr_nslope   = nslope;
                    cr_stage    = stage;
                    cr_km       = km;
                    cr_lprev    = lprev;
                    cr_tag      = tag;
                    exp_modem.push_back(modem);
                    exp_record.push_back(record);
                    exp_result.push_back(result);
                    req_cycle.push_back(cycle + 1);
                    n++;
                    clear_armed = n % 37 == 5;
                    @(negedge clk);
                    cr_valid = 1'b0;
                end
                default: begin
                    check(0, {"unknown stimulus line ", kind});
                    break;
                end
            endcase
        end
        repeat (600) @(negedge clk);

        check(exp_modem.size() == 0 && exp_result.size() == 0,
              $sformatf("%0d writes and %0d results never came", exp_modem.size(), exp_result.size()));
        check(cordic_errors == 0, $sformatf("%0d CORDIC request errors", cordic_errors));
        $display("loop_update: %0d requests, %0d writes, %0d results, %0d angles, longest request to lu_wr %0d clocks",
                 n, writes, results, cordic_angles, worst);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed)
            $fatal(1);
        $finish;
    end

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
        $display("FAIL watchdog: tb_loop_update did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
