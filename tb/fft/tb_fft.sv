// Self-checking testbench of fft2048 against bins from model/fft.py.
`timescale 1ns/1ps
module tb_fft;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic w_valid = 1'b0;
    logic signed [11:0] w_i = '0;
    logic signed [11:0] w_q = '0;
    logic w_first = 1'b0;
    logic [72:0] w_tag = '0;
    logic f_valid;
    logic [10:0] f_bin;
    logic signed [17:0] f_i;
    logic signed [17:0] f_q;
    logic [72:0] f_tag;

    always #5 clk = ~clk;

    fft2048 dut (
        .clk(clk), .rst_n(rst_n),
        .w_valid(w_valid), .w_i(w_i), .w_q(w_q), .w_first(w_first), .w_cut(1'b0), .w_tag(w_tag),
        .f_valid(f_valid), .f_bin(f_bin), .f_i(f_i), .f_q(f_q), .f_tag(f_tag)
    );

    string case_name;
    int in_fd, out_fd;
    int passed = 0;
    int failed = 0;
    int bins_seen = 0;
    int expected_bins = 0;
    bit input_done = 0;

    // STIMULUS
    initial begin : stimulus
        int gap, first, value_i, value_q;
        logic [72:0] tag;
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("ERROR: no +case= given");
            $fatal(1);
        end
        in_fd = $fopen({case_name, ".in"}, "r");
        out_fd = $fopen({case_name, ".out"}, "r");
        if (in_fd == 0 || out_fd == 0) begin
            $display("ERROR: cannot open %s.in or %s.out", case_name, case_name);
            $fatal(1);
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        while ($fscanf(in_fd, "%d %d %d %d %h", gap, first, value_i, value_q, tag) == 5) begin
            repeat (gap) @(posedge clk);
            w_valid <= 1'b1;
            w_first <= first[0];
            w_i     <= 12'(value_i);
            w_q     <= 12'(value_q);
            w_tag   <= tag;
            @(posedge clk);
            w_valid <= 1'b0;
            w_first <= 1'b0;
            w_i     <= 'x;
            w_q     <= 'x;
            w_tag   <= 'x;
        end
        input_done = 1;
    end

    // OUTPUT CHECK
    int last_valid_time = -100;
    int clock_count = 0;
    int last_bin = 2047;

    always @(posedge clk) begin
        clock_count <= clock_count + 1;
        if (f_valid) begin : check
            logic [72:0] tag;
            int bin, value_i, value_q;
            bins_seen++;
            if ($fscanf(out_fd, "%h %d %d %d", tag, bin, value_i, value_q) != 4) begin
                failed++;
                if (failed < 20) $display("FAIL extra bin %0d tag %h", f_bin, f_tag);
            end else begin
                expected_bins++;
                if (f_bin != bin || int'(f_i) != value_i || int'(f_q) != value_q || f_tag != tag) begin
                    failed++;
                    if (failed < 20 || f_bin == 0)
                        $display("FAIL bin %0d (%0d %0d) tag %h, expected bin %0d (%0d %0d) tag %h",
                                 f_bin, f_i, f_q, f_tag, bin, value_i, value_q, tag);
                end else
                    passed++;
            end

            // Bins of one symbol are contiguous, exactly four clocks apart.
            if (f_bin != 0 && (f_bin != 11'(last_bin + 1) || clock_count - last_valid_time != 4)) begin
                failed++;
                if (failed < 20) $display("FAIL bin %0d after bin %0d, %0d clocks apart", f_bin, last_bin, clock_count - last_valid_time);
            end
            if (f_bin == 0 && last_bin != 2047) begin
                failed++;
                $display("FAIL symbol started after bin %0d", last_bin);
            end
            if (clock_count - last_valid_time < 4) begin
                failed++;
                $display("FAIL bins less than four clocks apart");
            end
            last_bin = f_bin;
            last_valid_time = clock_count;
        end
    end

    // END
    initial begin : finish
        int remaining;
        logic [72:0] tag;
        int bin, value_i, value_q;
        wait (input_done);
        repeat (20000) @(posedge clk);
        remaining = 0;
        while ($fscanf(out_fd, "%h %d %d %d", tag, bin, value_i, value_q) == 4)
            remaining++;
        if (remaining != 0) begin
            failed++;
            $display("FAIL %0d expected bins never came out", remaining);
        end
        if (passed == 0) failed++;
        $display("tb_fft %s: %0d bins passed, %0d failed", case_name, passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    // WATCHDOG
    // The input takes gap + 1 clocks per sample and the drain 20,000, so the
    // run must end within twice their sum.
    initial begin : watchdog
        int          stimulus_file, gap, first, value_i, value_q;
        logic [72:0] tag;
        longint      input_clocks;
        #1;
        input_clocks = 0;
        stimulus_file = $fopen({case_name, ".in"}, "r");
        if (stimulus_file != 0)
            while ($fscanf(stimulus_file, "%d %d %d %d %h", gap, first, value_i, value_q, tag) == 5)
                input_clocks += gap + 1;
        repeat (2 * (input_clocks + 20100)) @(posedge clk);
        $display("FAIL watchdog: tb_fft %s did not end within %0d clocks", case_name, 2 * (input_clocks + 20100));
        $fatal(1);
    end

endmodule
