`timescale 1ns/1ps

module tb_range_corr;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;

    reg         s_en = 1'b0;
    reg  [11:0] s_i = 12'd0, s_q = 12'd0;
    reg  [31:0] s_nin = 32'd0;
    reg         s_frame_start = 1'b0;
    reg  [72:0] s_tag = 73'd0;
    reg  [31:0] corr_thresh = 32'hFFFFFE80;
    reg  [31:0] corr_confirm = 32'hFFFFFEC0;
    reg         count_clear = 1'b0;
    wire [15:0] detect_count, miss_count;

    wire        corr_win_valid;
    wire [15:0] corr_win_frame;
    wire  [9:0] corr_win_shift;
    wire        rr_valid;
    wire [15:0] rr_frame;
    wire  [7:0] rr_owner;
    wire        rr_detected, rr_candidate;
    wire  [9:0] rr_tau;
    wire [15:0] rr_lm;
    wire [23:0] rr_phi;

    wire        cordic_req, cordic_done;
    wire [19:0] cordic_x, cordic_y;
    wire [23:0] cordic_phi;
    integer     cordic_errors, cordic_angles;

    // the loop update is served first, so the correlator can wait two angles
    cordic_stub #(.MAX_WAIT (48)) cordic (
        .clk (clk), .rst_n (rst_n), .req (cordic_req), .x (cordic_x), .y (cordic_y), .done (cordic_done),
        .phi (cordic_phi), .errors (cordic_errors), .angles (cordic_angles)
    );

    range_corr dut (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .s_en (s_en), .s_i (s_i), .s_q (s_q), .s_nin (s_nin[10:0]), .s_first (s_nin == 32'd0),
        .s_frame_start (s_frame_start), .s_tag (s_tag),
        .corr_thresh (corr_thresh), .corr_confirm (corr_confirm), .count_clear (count_clear),
        .detect_count (detect_count), .miss_count (miss_count),
        .corr_win_valid (corr_win_valid), .corr_win_frame (corr_win_frame), .corr_win_shift (corr_win_shift),
        .rr_valid (rr_valid), .rr_frame (rr_frame), .rr_owner (rr_owner), .rr_detected (rr_detected),
        .rr_candidate (rr_candidate), .rr_tau (rr_tau), .rr_lm (rr_lm), .rr_phi (rr_phi),
        .corr_cordic_req (cordic_req), .corr_cordic_x (cordic_x), .corr_cordic_y (cordic_y),
        .corr_cordic_done (cordic_done), .cordic_phi (cordic_phi)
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

    // EXPECTED RESULTS
    typedef struct {
        integer      frame, owner, detected, candidate, last;
        logic  [9:0] tau;
        logic [15:0] lm;
        logic [23:0] phi;
    } result_t;

    result_t expected [$];
    longint  sent_at [0:262143];
    integer  results = 0, worst = 0;

    always @(posedge clk) if (rst_n && rr_valid) begin
        results++;
        if (expected.size() == 0)
            check(0, $sformatf("ranging result for frame %0d not expected", rr_frame));
        else begin
            result_t e;
            integer lag;
            e = expected.pop_front();
            check(rr_frame == e.frame && rr_owner == e.owner,
                  $sformatf("result for frame %0d owner %0d, expected %0d %0d", rr_frame, rr_owner, e.frame, e.owner));
            check(rr_detected == e.detected && rr_candidate == e.candidate,
                  $sformatf("frame %0d: detected %0d candidate %0d, expected %0d %0d", e.frame, rr_detected,
                            rr_candidate, e.detected, e.candidate));
            check(rr_tau == e.tau && rr_lm == e.lm && rr_phi == e.phi,
                  $sformatf("frame %0d: tau %0d LM %0d phi %0d, expected %0d %0d %0d", e.frame, $signed(rr_tau),
                            $signed(rr_lm), $signed(rr_phi), $signed(e.tau), $signed(e.lm), $signed(e.phi)));
            lag = cycle - sent_at[e.last];
            if (lag > worst)
                worst = lag;
            check(lag > 0 && lag <= 264, $sformatf("frame %0d: result %0d clocks after its last sample", e.frame, lag));
        end
    end

    // STIMULUS
    integer fd, code, gap, nin, start, clocks, frame, valid, shift, detects, misses;
    logic [31:0] thresh, confirm;
    logic [11:0] xi, xq;
    logic [72:0] tag;
    result_t r;
    bit after_reset = 0;
    bit shift_due = 0;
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
                "G": begin
                    code = $fscanf(fd, "%h %h", thresh, confirm);
                    corr_thresh = thresh;
                    corr_confirm = confirm;
                end
                "R": begin
                    code = $fscanf(fd, "%d %d %d %d %d %d %d %d", r.frame, r.owner, r.detected, r.candidate, r.tau,
                                   r.lm, r.phi, r.last);
                    expected.push_back(r);
                end
                "C": begin
                    // window shift in force in the clock of the next sample
                    code = $fscanf(fd, "%d %d %d", valid, frame, shift);
                    shift_due = 1;
                end
                "S": begin
                    code = $fscanf(fd, "%d %d %h %h %d %h", gap, nin, xi, xq, start, tag);
                    if (!after_reset) begin
                        repeat (gap) begin
                            @(negedge clk);
                            s_en = 1'b0;
                            s_frame_start = $urandom;
                            {s_i, s_q} = $urandom;
                        end
                        @(negedge clk);
                    end
                    after_reset = 0;
                    s_en = 1'b1;
                    s_i = xi;
                    s_q = xq;
                    s_nin = nin;
                    s_frame_start = start;
                    s_tag = tag;
                    sent_at[nin] = cycle + 1;
                    if (shift_due) begin
                        @(posedge clk);
                        check(corr_win_valid == valid && (!valid || (corr_win_frame == frame && corr_win_shift == shift)),
                              $sformatf("sample %0d: window shift valid %0d frame %0d shift %0d, expected %0d %0d %0d",
                                        nin, corr_win_valid, corr_win_frame, $signed(corr_win_shift), valid, frame,
                                        $signed(shift[9:0])));
                        shift_due = 0;
                    end
                end
                "N": begin
                    code = $fscanf(fd, "%d %d", detects, misses);
                    @(negedge clk);
                    s_en = 1'b0;
                    repeat (400) @(negedge clk);
                    check(expected.size() == 0, $sformatf("%0d ranging results never came", expected.size()));
                    check(detect_count == detects && miss_count == misses,
                          $sformatf("counts: %0d detections %0d misses, expected %0d %0d", detect_count, miss_count,
                                    detects, misses));
                    count_clear = 1'b1;
                    @(negedge clk);
                    count_clear = 1'b0;
                end
                "Z": begin
                    code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    s_en = 1'b0;
                    rst_n = 1'b0;
                    expected.delete();
                    repeat (clocks) @(negedge clk);
                    check(!corr_win_valid && detect_count == 0 && miss_count == 0, "reset left a shift or a count");
                    rst_n = 1'b1;
                    after_reset = 1;
                end
                default: begin
                    check(0, {"unknown stimulus line ", kind});
                    break;
                end
            endcase
        end
        @(negedge clk);
        s_en = 1'b0;
        repeat (400) @(negedge clk);

        check(expected.size() == 0, $sformatf("%0d ranging results never came", expected.size()));
        check(cordic_errors == 0, $sformatf("%0d CORDIC request errors", cordic_errors));
        $display("range_corr: %0d results, %0d angles, longest from the last needed sample %0d clocks", results,
                 cordic_angles, worst);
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
        watchdog_clocks = 16 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_range_corr did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
