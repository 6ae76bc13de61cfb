// Self-checking testbench of cordic_vec against vectors from model/cordic.py.
`timescale 1ns/1ps
module tb_cordic;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic start = 1'b0;
    logic signed [19:0] x_in = '0;
    logic signed [19:0] y_in = '0;
    logic busy;
    logic done;
    logic signed [23:0] phi;

    always #5 clk = ~clk;

    cordic_vec dut (
        .clk(clk), .rst_n(rst_n), .start(start), .x_in(x_in), .y_in(y_in),
        .busy(busy), .done(done), .phi(phi)
    );

    string vector_file;
    int fd;
    int x_value, y_value, phi_expected;
    int passed = 0;
    int failed = 0;
    int latency;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("ERROR: no +vectors= given");
            $fatal(1);
        end
        fd = $fopen(vector_file, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %s", vector_file);
            $fatal(1);
        end

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        while ($fscanf(fd, "%d %d %d", x_value, y_value, phi_expected) == 3) begin
            x_in  <= 20'(x_value);
            y_in  <= 20'(y_value);
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            x_in  <= 'x;
            y_in  <= 'x;

            // done must come within 24 clocks of the start edge
            latency = 0;
            do begin
                @(posedge clk);
                latency++;
            end while (!done && latency < 30);

            if (!done || latency > 24 || int'(phi) != phi_expected || busy) begin
                failed++;
                if (failed < 10)
                    $display("FAIL x=%0d y=%0d phi=%0d expected %0d latency %0d", x_value, y_value, phi, phi_expected, latency);
            end else
                passed++;

            // a second clock without done, phi held
            @(posedge clk);
            if (done || int'(phi) != phi_expected) begin
                failed++;
                $display("FAIL done repeated or phi not held for x=%0d y=%0d", x_value, y_value);
            end
        end
        $fclose(fd);

        if (passed == 0) failed++;
        $display("tb_cordic: %0d vectors passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    // WATCHDOG
    // A vector takes at most 33 clocks.
    initial begin : watchdog
        int     stimulus_file, x_read, y_read, phi_read;
        longint vectors;
        #1;
        vectors = 0;
        stimulus_file = $fopen(vector_file, "r");
        if (stimulus_file != 0)
            while ($fscanf(stimulus_file, "%d %d %d", x_read, y_read, phi_read) == 3)
                vectors++;
        repeat (2 * (33 * vectors + 10)) @(posedge clk);
        $display("FAIL watchdog: tb_cordic did not end within %0d clocks for %0d vectors", 2 * (33 * vectors + 10), vectors);
        $fatal(1);
    end

endmodule
