`timescale 1ns/1ps

module tb_window_buf;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;

    reg         s_en = 1'b0;
    reg  [11:0] s_i = 12'd0, s_q = 12'd0;
    reg  [31:0] s_nin = 32'd0, s_n = 32'd0;
    reg         s_sym_start = 1'b0;
    reg  [72:0] s_tag = 73'd0;
    reg         corr_win_valid = 1'b0;
    reg  [15:0] corr_win_frame = 16'd0;
    reg   [9:0] corr_win_shift = 10'd0;

    wire        w_valid;
    wire [11:0] w_i, w_q;
    wire        w_first;
    wire        w_cut;
    wire [72:0] w_tag;

    window_buf dut (
        .clk (clk), .rst_n (rst_n),
        .s_en (s_en), .s_i (s_i), .s_q (s_q), .s_n (s_n), .s_first (s_nin == 32'd0), .s_sym_start (s_sym_start),
        .s_tag (s_tag), .corr_win_valid (corr_win_valid), .corr_win_frame (corr_win_frame),
        .corr_win_shift (corr_win_shift),
        .w_valid (w_valid), .w_i (w_i), .w_q (w_q), .w_first (w_first), .w_cut (w_cut), .w_tag (w_tag)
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

    // INPUT HISTORY
    logic [23:0] samples [0:131071];
    longint      sent_at [0:131071];

    // EXPECTED WINDOWS
    // A restart cuts a window after win_whole samples. The rest is read with
    // the next stream's inputs from 0 and holds the words in cut_words.
    integer      win_start [$];
    integer      read_start [$];
    logic [72:0] win_tag [$];
    integer      win_whole [$];
    logic [23:0] cut_words [$];
    integer      k = 0, windows = 0, cut_windows = 0, worst = 0, best = 99;

    always @(posedge clk) if (rst_n && w_valid) begin
        if (win_start.size() == 0)
            check(0, "window sample with no window expected");
        else begin
            integer lag, input_at;
            bit     marked;
            marked = k >= win_whole[0];
            input_at = marked ? k - win_whole[0] : read_start[0] + k;
            lag = cycle - sent_at[input_at];
            if (lag > worst)
                worst = lag;
            if (lag < best)
                best = lag;
            check(lag >= 1 && lag <= 4, $sformatf("window sample %0d came %0d clocks after input %0d", k, lag,
                                                  input_at));
            check(w_cut == marked, $sformatf("window from %0d, sample %0d: w_cut %0d, the read cut after %0d",
                                             win_start[0], k, w_cut, win_whole[0]));
            if (!marked)
                check({w_i, w_q} == samples[win_start[0] + k],
                      $sformatf("window from %0d, sample %0d is %h, expected %h", win_start[0], k, {w_i, w_q},
                                samples[win_start[0] + k]));
            else if (cut_words.size() == 0)
                check(0, $sformatf("window from %0d, sample %0d after the cut with no word expected",
                                   win_start[0], k));
            else begin
                logic [23:0] word;
                word = cut_words.pop_front();
                check({w_i, w_q} == word, $sformatf("window from %0d, sample %0d after the cut is %h, expected %h",
                                                    win_start[0], k, {w_i, w_q}, word));
            end
            check(w_first == (k == 0), $sformatf("w_first %0d at window sample %0d", w_first, k));
            if (k == 0)
                check(w_tag == win_tag[0], $sformatf("window from %0d: tag %h, expected %h", win_start[0], w_tag,
                                                     win_tag[0]));
            k++;
            if (k == 2048) begin
                k = 0;
                windows++;
                if (win_whole[0] < 2048)
                    cut_windows++;
                void'(win_start.pop_front());
                void'(read_start.pop_front());
                void'(win_tag.pop_front());
                void'(win_whole.pop_front());
            end
        end
    end

    // STIMULUS
    integer fd, code, gap, nin, sym, offset, clocks, valid, frame, shift, start, first, whole;
    logic [11:0] xi, xq;
    logic [23:0] word;
    logic [72:0] tag;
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
                "G": code = $fscanf(fd, "%d", offset);
                "W": begin
                    code = $fscanf(fd, "%d %d %h %d", start, first, tag, whole);
                    win_start.push_back(start);
                    read_start.push_back(first);
                    win_tag.push_back(tag);
                    win_whole.push_back(whole);
                end
                "Q": begin
                    code = $fscanf(fd, "%h", word);
                    cut_words.push_back(word);
                end
                "V": begin
                    code = $fscanf(fd, "%d %d %d", valid, frame, shift);
                    corr_win_valid = valid;
                    corr_win_frame = frame;
                    corr_win_shift = shift;
                end
                "S": begin
                    code = $fscanf(fd, "%d %d %h %h %d %h", gap, nin, xi, xq, sym, tag);
                    if (!after_reset)
                        repeat (gap) begin
                            @(negedge clk);
                            s_en = 1'b0;
                            s_sym_start = $urandom;
                            {s_i, s_q} = $urandom;
                        end
                    if (!after_reset)
                        @(negedge clk);
                    after_reset = 0;
                    s_en = 1'b1;
                    s_i = xi;
                    s_q = xq;
                    s_nin = nin;
                    s_n = nin - offset;
                    s_sym_start = sym;
                    s_tag = tag;
                    samples[nin] = {xi, xq};
                    sent_at[nin] = cycle + 1;
                end
                "Z": begin
                    // windows of the cut stream that were not read are lost
                    code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    s_en = 1'b0;
                    repeat (3) @(negedge clk);
                    rst_n = 1'b0;
                    corr_win_valid = 1'b0;
                    check(k == 0, $sformatf("reset inside a window read at sample %0d", k));
                    win_start.delete();
                    read_start.delete();
                    win_tag.delete();
                    win_whole.delete();
                    cut_words.delete();
                    k = 0;
                    repeat (clocks) @(negedge clk);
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
        repeat (20) @(negedge clk);

        check(win_start.size() == 0, $sformatf("%0d windows never came", win_start.size()));
        check(cut_words.size() == 0, $sformatf("%0d samples of cut reads never came", cut_words.size()));
        check(cut_windows >= 3, $sformatf("only %0d cut windows", cut_windows));
        $display("window_buf: %0d windows, %0d of them cut, %0d to %0d clocks from input to window sample", windows,
                 cut_windows, best, worst);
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
        $display("FAIL watchdog: tb_window_buf did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
