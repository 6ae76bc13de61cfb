`timescale 1ps/1ps

module tb_cdc_fifo;

    localparam int W     = 20;
    localparam int AW    = 4;
    localparam int DEPTH = 1 << AW;

    // CLOCKS
    int unsigned seed;
    int          whalf;
    int          rhalf;
    logic        wclk = 1'b0;
    logic        rclk = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        whalf = 1500 + $urandom_range(0, 12000);
        rhalf = 1500 + $urandom_range(0, 12000);
        $display("seed %0d: write period %0d ps, read period %0d ps", seed, 2 * whalf, 2 * rhalf);
    end

    initial begin
        #1;
        forever #(whalf) wclk = ~wclk;
    end

    initial begin
        #(1 + $urandom_range(0, 3000));
        forever #(rhalf) rclk = ~rclk;
    end

    // DUT
    logic          wrst_n = 1'b0;
    logic          rrst_n = 1'b0;
    logic          winc = 1'b0;
    logic [W-1:0]  wdata = '0;
    logic          wfull;
    logic [AW:0]   wlevel;
    logic          rinc = 1'b0;
    logic [W-1:0]  rdata;
    logic          rempty;
    logic [AW:0]   rlevel;

    cdc_async_fifo #(.W(W), .AW(AW)) dut (.*);

    // CROSSING RESET CHECKS
    bind cdc_async_fifo cdc_reset_check #(.KIND("cdc_async_fifo"), .RESET("wrst_n"), .FAR_CLOCK("rclk"))
        u_wrst_check (.rst_n(wrst_n), .far_clk(rclk), .far_rst_n(rrst_n));
    bind cdc_async_fifo cdc_reset_check #(.KIND("cdc_async_fifo"), .RESET("rrst_n"), .FAR_CLOCK("wclk"))
        u_rrst_check (.rst_n(rrst_n), .far_clk(wclk), .far_rst_n(wrst_n));

    // CHECK COUNTERS
    int err_order;
    int err_refuse;
    int err_level;
    int err_drain;
    int err_edge;
    int err_coverage;
    int pushes;
    int pops;
    int full_seen;
    int first_write_taken;
    int first_read_tried;
    int wresets;
    int rresets;

    // SCOREBOARD
    // A reset of either side drops the contents. The other side follows on
    // its own clock, so after a write reset the reader may still take the
    // entries written before it (leftover) until its own side is in reset,
    // and after a read reset the writer may still add entries that its own
    // reset then drops.
    logic [W-1:0] expected[$];
    logic [W-1:0] leftover[$];
    logic [W-1:0] next_value = 1;

    initial wdata = next_value;

    always @(negedge dut.wside_rst_n) begin
        if (dut.rside_rst_n)
            foreach (expected[i]) leftover.push_back(expected[i]);
        expected.delete();
    end

    always @(negedge dut.rside_rst_n) begin
        expected.delete();
        leftover.delete();
    end

    // OUTPUTS MOVE ONLY AT OWN CLOCK EDGES
    // Outside its own reset no output of a side may change between that
    // side's clock edges, because the registers behind it may have no reset.
    time last_wedge = 0;
    time last_redge = 0;

    always @(posedge wclk) last_wedge = $time;
    always @(posedge rclk) last_redge = $time;

    always @(wfull or wlevel)
        if (wrst_n && $time != last_wedge && $time > 0) begin
            err_edge++;
            $display("%t: write-side output changed between write clock edges", $time);
        end

    always @(rempty or rlevel or rdata)
        if (rrst_n && $time != last_redge && $time > 0) begin
            err_edge++;
            $display("%t: read-side output changed between read clock edges", $time);
        end

    // The other side's reset takes effect within three clocks of this side.
    int rrst_low_wedges = 0;
    int wrst_low_redges = 0;

    // TRAFFIC
    int  wrate = 50;
    int  rrate = 50;
    bit  writing = 1'b1;
    bit  first_write = 1'b0;
    bit  first_read = 1'b0;
    bit  wside_prev = 1'b0;
    bit  rside_prev = 1'b0;

    always @(posedge wclk) begin
        rrst_low_wedges = rrst_n ? 0 : rrst_low_wedges + 1;
        if (winc && !wfull) begin
            expected.push_back(wdata);
            pushes++;
            if (first_write) first_write_taken++;
        end
        if (wfull && wrst_n && rrst_n) full_seen++;
        if ((!wrst_n || rrst_low_wedges >= 3) && !wfull) err_refuse++;
        if (wlevel > DEPTH) err_level++;

        first_write = (wrst_n && !wside_prev) || (dut.wside_rst_n && !wside_prev);
        wside_prev  = wrst_n && dut.wside_rst_n;
        first_write = first_write && wrst_n;
        if (winc && !wfull) next_value = next_value + 1;
        winc  <= writing && (first_write || $urandom_range(0, 99) < wrate);
        wdata <= next_value;
    end

    always @(posedge rclk) begin
        if (rlevel > DEPTH + 2) err_level++;
        // rlevel is registered and may still count the entry read at the
        // previous edge
        wrst_low_redges = wrst_n ? 0 : wrst_low_redges + 1;
        if (wrst_n && rrst_n && rlevel > expected.size() + leftover.size() + 1) err_level++;
        if (rinc && !rempty) begin
            pops++;
            if (leftover.size() != 0) begin
                if (rdata !== leftover[0]) begin
                    err_order++;
                    $display("%t: read %h, expected %h written before a write reset", $time, rdata, leftover[0]);
                end
                void'(leftover.pop_front());
            end else if (expected.size() == 0) begin
                err_order++;
                $display("%t: read %h with nothing expected", $time, rdata);
            end else begin
                if (rdata !== expected[0]) begin
                    err_order++;
                    $display("%t: read %h, expected %h", $time, rdata, expected[0]);
                end
                void'(expected.pop_front());
            end
        end
        if ((!rrst_n || wrst_low_redges >= 3) && !rempty) err_refuse++;

        first_read = (rrst_n && !rside_prev) || (dut.rside_rst_n && !rside_prev);
        rside_prev = rrst_n && dut.rside_rst_n;
        first_read = first_read && rrst_n;
        if (first_read) first_read_tried++;
        rinc <= first_read || $urandom_range(0, 99) < rrate;
    end

    // RESETS IN MID-TRAFFIC
    // A reset starts at a random point of its clock, never on an edge, and
    // lasts at least three clocks of the other side.
    task automatic reset_write(int cycles);
        int offset = $urandom_range(1, 2 * whalf - 2);
        time start;
        if (offset == whalf) offset++;
        @(negedge wclk);
        #(offset);
        wrst_n = 1'b0;
        start = $time;
        wresets++;
        repeat (cycles) @(posedge wclk);
        while ($time - start <= 3 * 2 * rhalf) @(posedge wclk);
        wrst_n <= 1'b1;
    endtask

    task automatic reset_read(int cycles);
        int offset = $urandom_range(1, 2 * rhalf - 2);
        time start;
        if (offset == rhalf) offset++;
        @(negedge rclk);
        #(offset);
        rrst_n = 1'b0;
        start = $time;
        rresets++;
        repeat (cycles) @(posedge rclk);
        while ($time - start <= 3 * 2 * whalf) @(posedge rclk);
        rrst_n <= 1'b1;
    endtask

    initial begin
        repeat (4) @(posedge wclk);
        wrst_n <= 1'b1;
        repeat (4) @(posedge rclk);
        rrst_n <= 1'b1;

        for (int round = 0; round < 24; round++) begin
            wrate = $urandom_range(5, 100);
            rrate = $urandom_range(5, 100);
            #($urandom_range(50, 400) * 2 * (whalf > rhalf ? whalf : rhalf));
            case (round % 3)
                0: reset_write($urandom_range(1, 12));
                1: reset_read($urandom_range(1, 12));
                2: fork
                       reset_write($urandom_range(1, 12));
                       reset_read($urandom_range(1, 12));
                   join
            endcase
        end

        // DRAIN
        repeat (300) @(posedge wclk);
        writing = 1'b0;
        rrate = 100;
        repeat (100) @(posedge wclk);
        repeat (100) @(posedge rclk);
        if (expected.size() != 0 || leftover.size() != 0) begin
            err_drain++;
            $display("%0d entries never arrived", expected.size() + leftover.size());
        end

        if (full_seen == 0 || wresets == 0 || rresets == 0 || first_write_taken == 0 ||
            first_read_tried == 0 || pops < 500)
            err_coverage++;

        $display("pushes %0d, pops %0d, full cycles %0d, first-cycle writes %0d, first-cycle read attempts %0d",
                 pushes, pops, full_seen, first_write_taken, first_read_tried);
        report();
        $finish;
    end

    // WATCHDOG
    // Each round lasts at most 412 periods of the slower clock and the drain
    // 500, so the run must end within twice their sum.
    initial begin
        #1;
        #(longint'(2 * (24 * 412 + 500)) * 2 * (whalf > rhalf ? whalf : rhalf));
        $display("FAIL watchdog: no end after %0t", $time);
        $fatal(1, "tb_cdc_fifo timed out");
    end

    // REPORT
    task automatic report();
        int passed = 0;
        int failed = 0;
        check("data in order, no stale or lost entry", err_order, passed, failed);
        check("full and empty while either side is in reset", err_refuse, passed, failed);
        check("levels within bounds", err_level, passed, failed);
        check("every accepted entry delivered", err_drain, passed, failed);
        check("outputs change only at their own clock edges", err_edge, passed, failed);
        check("traffic reached full, resets and first-cycle accesses", err_coverage, passed, failed);
        $display("%s", cdc_reset_check_pkg::summary("cdc_async_fifo"));
        check("reset pulses over three clocks of the other side", cdc_reset_check_pkg::misses("cdc_async_fifo"), passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_cdc_fifo failed");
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
