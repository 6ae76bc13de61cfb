`timescale 1ps/1ps

module tb_cdc_sync;

    int unsigned seed;
    int          half;
    logic        clk = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        half = 2000 + $urandom_range(0, 8000);
    end

    initial begin
        #1;
        forever #(half) clk = ~clk;
    end

    logic [7:0] d = '0;
    logic [7:0] q;
    logic       arst_n = 1'b0;
    logic       rst_n;

    cdc_sync #(.W(8)) u_sync (.clk(clk), .d(d), .q(q));
    reset_sync u_reset (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

    int err_latency;
    int err_assert;
    int err_release;
    bit latency_done;
    bit reset_done;

    // SYNCHRONIZER LATENCY
    initial begin
        repeat (3) @(posedge clk);
        for (int i = 0; i < 200; i++) begin
            logic [7:0] value;
            value = d ^ 8'(1 + $urandom_range(0, 254));
            #($urandom_range(1, 2 * half - 2));
            d = value;
            @(posedge clk);
            #1;
            if (q === value) err_latency++;
            @(posedge clk);
            #1;
            if (q !== value) err_latency++;
        end
        latency_done = 1'b1;
    end

    // RESET ASSERTION AND RELEASE
    initial begin
        for (int i = 0; i < 50; i++) begin
            #($urandom_range(1, 2 * half - 2));
            arst_n = 1'b0;
            #1;
            if (rst_n !== 1'b0) err_assert++;
            repeat ($urandom_range(0, 4)) @(posedge clk);
            #($urandom_range(1, 2 * half - 2));
            arst_n = 1'b1;
            for (int k = 1; k <= 3; k++) begin
                @(posedge clk);
                #1;
                if (rst_n !== (k == 3)) err_release++;
            end
            repeat (2) @(posedge clk);
        end
        reset_done = 1'b1;
    end

    // WATCHDOG
    // Both sequences take under 1,000 periods of the slowest clock, and the
    // report comes after 2,000.
    initial begin
        #(2000 * 2 * 10000);
        if (!latency_done || !reset_done) begin
            $display("FAIL watchdog: stimulus still running at %0t", $time);
            $fatal(1, "tb_cdc_sync timed out");
        end
        report();
        $finish;
    end

    task automatic report();
        int passed = 0;
        int failed = 0;
        check("data after two clocks", err_latency, passed, failed);
        check("reset asserts without a clock", err_assert, passed, failed);
        check("reset releases on the third clock", err_release, passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_cdc_sync failed");
    endtask

    task automatic check(string name, int errors, inout int passed, inout int failed);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
    endtask

endmodule
