`timescale 1ns/1ps

module tb_fft2048;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         w_valid = 1'b0;
    reg  [11:0] w_i = 12'd0;
    reg  [11:0] w_q = 12'd0;
    reg         w_first = 1'b0;
    reg         w_cut = 1'b0;
    reg  [72:0] w_tag = 73'd0;
    wire        f_valid;
    wire [10:0] f_bin;
    wire [17:0] f_i, f_q;
    wire [72:0] f_tag;

    fft2048 dut (
        .clk (clk), .rst_n (rst_n), .w_valid (w_valid), .w_i (w_i), .w_q (w_q), .w_first (w_first), .w_cut (w_cut),
        .w_tag (w_tag), .f_valid (f_valid), .f_bin (f_bin), .f_i (f_i), .f_q (f_q), .f_tag (f_tag)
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

    // EXPECTED SYMBOLS
    integer      exp_id [$];
    logic [72:0] exp_tag [$];
    integer      exp_slot [$];
    logic [35:0] exp_values [0:32*2048-1];
    integer      cut_id [$];
    logic [72:0] cut_tag [$];
    integer      efd;

    task automatic load_expected;
        string kind;
        integer id, k, code;
        logic [72:0] tag;
        logic [17:0] re, im;
        integer slot = 0;
        forever begin
            code = $fscanf(efd, "%s", kind);
            if (code != 1 || kind == "E")
                break;
            code = $fscanf(efd, "%d %h", id, tag);
            if (kind == "X") begin
                cut_id.push_back(id);
                cut_tag.push_back(tag);
                continue;
            end
            for (k = 0; k < 2048; k++) begin
                code = $fscanf(efd, "%h %h", re, im);
                exp_values[slot * 2048 + k] = {re, im};
            end
            exp_id.push_back(id);
            exp_tag.push_back(tag);
            exp_slot.push_back(slot);
            slot++;
        end
    endtask

    // OUTPUT MONITOR
    // Bins of a symbol leave in natural order, four clocks apart, each with
    // its symbol's tag.
    integer next_bin = 0;
    integer symbols_out = 0;
    longint last_bin_cycle = 0;

    always @(posedge clk) if (rst_n && f_valid) begin
        if (f_bin == 0)
            foreach (cut_tag[c])
                check(f_tag != cut_tag[c], $sformatf("symbol %0d came out, though cut", cut_id[c]));
        if (exp_id.size() == 0)
            check(0, $sformatf("bin %0d with no symbol expected", f_bin));
        else begin
            check(f_bin == next_bin, $sformatf("symbol %0d: bin %0d, expected %0d", exp_id[0], f_bin, next_bin));
            check(f_tag == exp_tag[0], $sformatf("symbol %0d bin %0d: tag %h, expected %h", exp_id[0], f_bin,
                                                 f_tag, exp_tag[0]));
            if (next_bin > 0)
                check(cycle - last_bin_cycle == 4, $sformatf("symbol %0d bin %0d: %0d clocks after the previous",
                                                             exp_id[0], f_bin, cycle - last_bin_cycle));
            check({f_i, f_q} == exp_values[exp_slot[0] * 2048 + next_bin],
                  $sformatf("symbol %0d bin %0d: (%0d, %0d), expected (%0d, %0d)", exp_id[0], next_bin,
                            $signed(f_i), $signed(f_q), $signed(exp_values[exp_slot[0] * 2048 + next_bin][35:18]),
                            $signed(exp_values[exp_slot[0] * 2048 + next_bin][17:0])));
            last_bin_cycle = cycle;
            next_bin++;
            if (next_bin == 2048) begin
                next_bin = 0;
                symbols_out++;
                void'(exp_id.pop_front());
                void'(exp_tag.pop_front());
                void'(exp_slot.pop_front());
            end
        end
    end

    // STIMULUS
    integer fd, code, idle, first, cut, id, clocks, next_id;
    logic [11:0] xi, xq;
    logic [72:0] tag;
    bit after_reset = 0;
    integer dropped = 0;
    integer fed = 0;
    string kind, dir;

    initial begin
        if (!$value$plusargs("dir=%s", dir))
            dir = "";
        fd = $fopen({dir, "/stimulus.txt"}, "r");
        efd = $fopen({dir, "/expected.txt"}, "r");
        if (fd == 0 || efd == 0) begin
            $display("FAIL: no vectors");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        load_expected();
        check(exp_id.size() > 10, $sformatf("only %0d expected symbols", exp_id.size()));
        check(cut_id.size() >= 4, $sformatf("only %0d cut symbols", cut_id.size()));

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
                "T": begin
                    code = $fscanf(fd, "%d %h", id, tag);
                    fed++;
                end
                "D": begin
                    code = $fscanf(fd, "%d %d %d %h %h", idle, first, cut, xi, xq);
                    repeat (idle) begin
                        @(negedge clk);
                        w_valid = 1'b0;
                        w_first = $urandom;
                        w_cut = $urandom;
                        w_i = $urandom;
                        w_q = $urandom;
                        w_tag = {$urandom, $urandom, $urandom};
                    end
                    if (!after_reset)
                        @(negedge clk);
                    after_reset = 0;
                    w_valid = 1'b1;
                    w_first = first;
                    w_cut = cut;
                    w_i = xi;
                    w_q = xq;
                    w_tag = first ? tag : {$urandom, $urandom, $urandom};
                end
                "Z": begin
                    // symbols not wholly out before the reset are lost
                    code = $fscanf(fd, "%d %d", clocks, next_id);
                    @(negedge clk);
                    w_valid = 1'b0;
                    w_cut = 1'b0;
                    rst_n = 1'b0;
                    while (exp_id.size() > 0 && exp_id[0] < next_id) begin
                        $display("symbol %0d lost to the reset, %0d of its bins out", exp_id[0], next_bin);
                        dropped++;
                        void'(exp_id.pop_front());
                        void'(exp_tag.pop_front());
                        void'(exp_slot.pop_front());
                    end
                    next_bin = 0;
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
        w_valid = 1'b0;
        repeat (2048 * 4 + 200) @(negedge clk);

        check(exp_id.size() == 0, $sformatf("%0d symbols never came out", exp_id.size()));
        check(dropped <= 2, $sformatf("%0d symbols lost to the reset", dropped));
        $display("fft2048: %0d symbols fed, the last numbered %0d, %0d out, %0d cut", fed, id, symbols_out,
                 cut_id.size());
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
        watchdog_clocks = 24 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_fft2048 did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
