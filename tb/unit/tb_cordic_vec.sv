`timescale 1ns/1ps

module tb_cordic_vec;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    reg  [19:0] x_in = 20'd0;
    reg  [19:0] y_in = 20'd0;
    wire        busy, done;
    wire [23:0] phi;

    cordic_vec dut (
        .clk (clk), .rst_n (rst_n), .start (start), .x_in (x_in), .y_in (y_in),
        .busy (busy), .done (done), .phi (phi)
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

    // HOLD AND STROBE MONITOR
    // phi may change only in a done clock, and done is a single strobe.
    logic [23:0] held = 24'd0;
    bit          was_done = 0;

    always @(posedge clk) begin
        if (rst_n && was_done)
            check(!done, "done high for two clocks");
        if (rst_n && phi != held && !done)
            check(0, $sformatf("phi changed from %h to %h without done", held, phi));
        held <= phi;
        was_done <= done;
    end

    // ONE VECTOR
    // Starts when busy is low, optionally pokes start again while busy with
    // other inputs, and waits for done.
    integer latency, worst = 0;

    task automatic run(input [19:0] x, input [19:0] y, input [23:0] expected, input bit poke);
        @(negedge clk);
        check(!busy, "busy high before a start");
        start = 1'b1;
        x_in  = x;
        y_in  = y;
        @(negedge clk);
        start = 1'b0;
        x_in  = $urandom;
        y_in  = $urandom;
        latency = 1;
        while (!done && latency < 40) begin
            if (poke && latency == 5) begin
                start = 1'b1;
                @(negedge clk);
                start = 1'b0;
                latency++;
                continue;
            end
            @(negedge clk);
            latency++;
        end
        if (latency > worst)
            worst = latency;
        check(done && latency <= 24, $sformatf("(%0d, %0d): done after %0d clocks", $signed(x), $signed(y),
                                               latency));
        check(phi == expected, $sformatf("(%0d, %0d): phi %0d, expected %0d", $signed(x), $signed(y),
                                         $signed(phi), $signed(expected)));
    endtask

    integer fd, count = 0, k;
    logic [19:0] xs [0:4095];
    logic [19:0] ys [0:4095];
    logic [23:0] phis [0:4095];
    string dir;

    initial begin
        if (!$value$plusargs("dir=%s", dir))
            dir = "";
        fd = $fopen({dir, "/vectors.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: no vectors");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        while ($fscanf(fd, "%h %h %h", xs[count], ys[count], phis[count]) == 3)
            count++;
        check(count > 800, $sformatf("only %0d vectors read", count));

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // every vector, with random gaps and ignored starts
        for (k = 0; k < count; k++) begin
            repeat ($urandom % 3) @(negedge clk);
            run(xs[k], ys[k], phis[k], k % 7 == 3);
        end

        // back to back, a start in the done clock
        for (k = 0; k < 20; k++) begin
            @(negedge clk);
            start = 1'b1;
            x_in  = xs[k + 20];
            y_in  = ys[k + 20];
            @(negedge clk);
            start = 1'b0;
            while (!done)
                @(negedge clk);
            check(phi == phis[k + 20], $sformatf("back-to-back vector %0d: phi %h, expected %h", k, phi,
                                                 phis[k + 20]));
            start = 1'b1;
            x_in  = xs[k + 40];
            y_in  = ys[k + 40];
            @(negedge clk);
            start = 1'b0;
            while (!done)
                @(negedge clk);
            check(phi == phis[k + 40], $sformatf("start in the done clock %0d: phi %h, expected %h", k, phi,
                                                 phis[k + 40]));
        end

        // reset in mid-iteration, start in the first clock after release
        for (k = 0; k < 8; k++) begin
            @(negedge clk);
            start = 1'b1;
            x_in  = xs[k + 100];
            y_in  = ys[k + 100];
            @(negedge clk);
            start = 1'b0;
            repeat (1 + k * 2) @(negedge clk);
            rst_n = 1'b0;
            @(negedge clk);
            check(!busy && !done && phi == 24'd0, "busy, done or phi not cleared by reset");
            rst_n = 1'b1;
            start = 1'b1;
            x_in  = xs[k + 200];
            y_in  = ys[k + 200];
            @(negedge clk);
            start = 1'b0;
            latency = 1;
            while (!done && latency < 40) begin
                @(negedge clk);
                latency++;
            end
            check(done && phi == phis[k + 200], $sformatf("start right after reset: phi %h, expected %h",
                                                          phi, phis[k + 200]));
        end

        repeat (30) @(negedge clk);
        $display("cordic_vec: %0d vectors, longest start to done %0d clocks", count, worst);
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
        stimulus_file = $fopen({stimulus_folder, "/vectors.txt"}, "r");
        if (stimulus_file != 0)
            for (stimulus_char = $fgetc(stimulus_file); stimulus_char != -1; stimulus_char = $fgetc(stimulus_file))
                if (stimulus_char == "\n") stimulus_lines++;
        watchdog_clocks = 80 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_cordic_vec did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
