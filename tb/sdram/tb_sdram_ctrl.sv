`timescale 1ps/1ps

module tb_sdram_ctrl;

    localparam int HALF       = 3906;            // 128 MHz
    localparam int PHASE      = 2930;            // sdram_pin_clk, 135 degrees
    localparam int INIT       = 1000;            // shortened power-up wait in clocks
    localparam int PAGE       = 512;

    // CLOCKS AND RESET
    int unsigned seed;
    bit          verbose = $test$plusargs("verbose");
    logic clk = 1'b0;
    logic pin_clk = 1'b0;
    logic rst_n = 1'b1;

    // Configuration sets every register to its reset value, which the
    // falling reset at 1 ps stands for.
    initial #1 rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
    end

    initial forever #(HALF) clk = ~clk;

    initial begin
        #(PHASE);
        forever #(HALF) pin_clk = ~pin_clk;
    end

    // DUT AND PART
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic        cmd_write = 1'b0;
    logic [22:0] cmd_addr = '0;
    logic [9:0]  cmd_len = '0;
    logic        wr_pull;
    logic [31:0] wr_data = '0;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic        init_done;
    logic [31:0] refresh_count;
    wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]   sdram_ba;
    wire [11:0]  sdram_a;
    wire [3:0]   sdram_dqm;
    wire [31:0]  sdram_dq;

    sdram_ctrl #(.INIT_CYCLES(INIT)) dut (.*);

    sdram_model #(
        .T_INIT  (INIT * 2 * HALF - 100000),
        .T_BOARD (4550),
        .NAME    ("sdram")
    ) part (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // REFERENCE
    logic [31:0] reference [int unsigned];
    int unsigned epoch = 1;

    function automatic logic [31:0] pattern(int unsigned address, int unsigned stamp);
        logic [31:0] x = address * 32'h9E3779B1 + stamp * 32'h85EBCA6B;
        return x ^ (x >> 15);
    endfunction

    // CHECK COUNTERS
    int err_data;
    int err_hang;
    int err_model;
    int err_refresh;
    int err_coverage;
    int words_written;
    int words_read;
    int words_checked;
    int chains;
    int resets;

    // CLIENT
    typedef struct {
        bit          write;
        int unsigned address;
        int          length;
    } burst_t;

    burst_t          plan [$];
    logic [31:0]     write_words [$];
    int unsigned     read_addresses [$];
    bit              read_known [$];
    logic [31:0]     read_expected [$];
    int unsigned     recent_pages [$];
    bit              pulled;
    bit              offered;
    int              idle_clocks;

    always @(negedge rst_n) begin
        // Everything in flight is lost, and the part may have kept writing
        // the page of the last write burst.
        if (verbose) $display("%t: reset, recent pages %p", $time, recent_pages);
        foreach (recent_pages[i])
            for (int c = 0; c < PAGE; c++) reference.delete(recent_pages[i] * PAGE + c);
        write_words.delete();
        read_addresses.delete();
        read_known.delete();
        read_expected.delete();
        cmd_valid = 1'b0;
        pulled    = 1'b0;
        offered   = 1'b0;
    end

    initial begin
        forever begin
            @(posedge clk);
            #1;
            if (!rst_n) continue;

            if (pulled && write_words.size() > 0) void'(write_words.pop_front());
            pulled = wr_pull;
            wr_data = write_words.size() > 0 ? write_words[0] : 32'hBADBAD00;

            // A command offered with cmd_ready high was taken at this edge
            if (offered) begin
                cmd_valid = 1'b0;
                offered   = 1'b0;
            end

            if (rd_valid) begin
                words_read++;
                if (read_addresses.size() == 0) begin
                    err_data++;
                    $display("%t: read data with no read outstanding", $time);
                end else begin
                    int unsigned address;
                    bit          known;
                    logic [31:0] expected;
                    address  = read_addresses.pop_front();
                    known    = read_known.pop_front();
                    expected = read_expected.pop_front();
                    if (known) begin
                        words_checked++;
                        if (rd_data !== expected) begin
                            err_data++;
                            if (err_data < 10)
                                $display("%t: address %h read %h, expected %h", $time, address,
                                         rd_data, expected);
                        end
                    end
                end
            end

            if (!cmd_valid && !offered && plan.size() > 0 && init_done) begin
                burst_t b;
                b = plan.pop_front();
                cmd_valid = 1'b1;
                cmd_write = b.write;
                cmd_addr  = b.address;
                cmd_len   = b.length;
                if (b.write) begin
                    epoch++;
                    for (int i = 0; i < b.length; i++) begin
                        write_words.push_back(pattern(b.address + i, epoch));
                        if (!rate_mode) reference[b.address + i] = pattern(b.address + i, epoch);
                    end
                    words_written += b.length;
                    if (verbose) $display("%t: write %h length %0d epoch %0d", $time, b.address, b.length, epoch);
                    recent_pages.push_back(b.address / PAGE);
                    if (recent_pages.size() > 3) void'(recent_pages.pop_front());
                end else begin
                    // The expected data is what was written before this read was offered
                    for (int i = 0; i < b.length; i++) begin
                        read_addresses.push_back(b.address + i);
                        read_known.push_back(reference.exists(b.address + i));
                        read_expected.push_back(reference.exists(b.address + i) ? reference[b.address + i] : 32'h0);
                    end
                end
            end
            if (cmd_valid && cmd_ready) offered = 1'b1;
            if (verbose && init_done)
                $display("%t: valid %b ready %b offered %b next %b burst %b left %0d cmd %b pull %b rd %b plan %0d", $time,
                         cmd_valid, cmd_ready, offered, dut.next_valid, dut.burst_active, dut.burst_left, dut.command_q, wr_pull, rd_valid, plan.size());
            if (dut.issue_burst && dut.end_slot) chains++;
        end
    end

    // TRAFFIC PLANS
    task automatic plan_burst(bit write, int unsigned address, int length);
        burst_t b;
        b.write   = write;
        b.address = address;
        b.length  = length;
        plan.push_back(b);
    endtask

    task automatic wait_plan(int limit);
        int waited = 0;
        while ((plan.size() > 0 || write_words.size() > 0 || read_addresses.size() > 0 || cmd_valid) &&
               waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            err_hang++;
            $display("%t: traffic did not finish, %0d bursts left", $time, plan.size());
            plan.delete();
        end
    endtask

    task automatic random_bursts(int count, int pages_used);
        for (int i = 0; i < count; i++) begin
            int unsigned page   = $urandom_range(0, pages_used - 1) * 37 % 16384;
            int          column = $urandom_range(0, PAGE - 1);
            int          length = $urandom_range(1, PAGE - column);
            bit          write  = $urandom_range(0, 2) != 0;
            if (!write) begin
                // Reads go to words that hold data.
                int unsigned address = page * PAGE + column;
                if (!reference.exists(address)) write = 1'b1;
            end
            plan_burst(write, page * PAGE + column, length);
        end
    endtask

    task automatic sdram_reset();
        #($urandom_range(1, 2 * HALF - 1));
        rst_n = 1'b0;
        resets++;
        repeat ($urandom_range(1, 20)) @(posedge clk);
        rst_n <= 1'b1;
    endtask

    // WRITE RATE
    // A capture needs 4,915.2 Mb/s from two 32-bit parts at 128 MHz, which
    // is 60.0% of the raw data bus.
    localparam longint NEED_NUMERATOR   = 49152;
    localparam longint NEED_DENOMINATOR = 81920;

    bit      rate_mode = $test$plusargs("rate");
    int      rate_pages;
    int      rate_gap;
    longint  bus_busy;
    longint  bus_clocks;
    longint  bus_idle;
    int      err_rate;

    initial begin
        if (!$value$plusargs("rate_pages=%d", rate_pages)) rate_pages = 16384;
        if (!$value$plusargs("rate_gap=%d", rate_gap)) rate_gap = 0;
    end

    // The window runs from the first write word to the last one
    always @(posedge clk)
        if (rate_mode && rst_n && (bus_busy != 0 || wr_pull)) begin
            if (wr_pull) begin
                bus_busy++;
                bus_clocks = bus_clocks + 1 + bus_idle;
                bus_idle = 0;
            end else begin
                bus_idle++;
            end
        end

    task automatic rate_run();
        // Full pages in capture order, every row of every bank once
        for (int p = 0; p < rate_pages; p++) begin
            plan_burst(1'b1, p * PAGE, PAGE);
            while (plan.size() > 0 || cmd_valid) @(posedge clk);
            repeat (rate_gap) @(posedge clk);
        end
        wait_plan(4 * PAGE);

        if (part.error_count != 0) err_model++;
        if (part.refresh_count < ($time / 15_625_000) - 8) err_refresh++;
        if (bus_busy * NEED_DENOMINATOR < bus_clocks * NEED_NUMERATOR) err_rate++;
        $display("written %0d words in %0d pages, data bus busy %0d of %0d clocks, efficiency %.2f%%, needed 60.00%%, refreshes %0d",
                 words_written, rate_pages, bus_busy, bus_clocks, 100.0 * bus_busy / bus_clocks, refresh_count);
        rate_report();
    endtask

    task automatic rate_report();
        int passed = 0;
        int failed = 0;
        check("every burst completed", err_hang, passed, failed);
        check("SDRAM model saw no timing or protocol violation", err_model, passed, failed);
        check("refresh count keeps the rate and matches the part", err_refresh, passed, failed);
        check("write efficiency at least what the capture needs", err_rate, passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_sdram_ctrl failed");
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        wait (init_done);

        if (rate_mode) begin
            rate_run();
            $finish;
        end

        // Consecutive full pages as capture writes them, then read back
        for (int p = 0; p < 24; p++) plan_burst(1'b1, p * PAGE, PAGE);
        wait_plan(40000);
        for (int p = 0; p < 24; p++) plan_burst(1'b0, p * PAGE, PAGE);
        wait_plan(40000);

        // Reads split inside pages, as replay issues them
        for (int p = 0; p < 24; p++)
            for (int part = 0; part < 4; part++) plan_burst(1'b0, p * PAGE + part * 128, 128);
        wait_plan(40000);

        // Random mixed traffic with resets in mid-traffic
        for (int round = 0; round < 8; round++) begin
            random_bursts(60, 40);
            repeat ($urandom_range(200, 3000)) @(posedge clk);
            if (round % 2 == 1) sdram_reset();
            wait (init_done);
            wait_plan(200000);
            repeat ($urandom_range(0, 5000)) @(posedge clk);
        end

        // Idle long enough for many refreshes
        repeat (40000) @(posedge clk);

        // Everything written is read back at the end
        foreach (reference[address])
            if (address % PAGE == 0) plan_burst(1'b0, address, PAGE);
        wait_plan(400000);

        if (part.error_count != 0) err_model++;
        if (part.refresh_count < ($time / 15_625_000) - 8) err_refresh++;
        if (chains < 20 || resets == 0 || words_checked < 20000) err_coverage++;
        $display("written %0d, read %0d, checked %0d, chained bursts %0d, resets %0d, refreshes %0d",
                 words_written, words_read, words_checked, chains, resets, refresh_count);
        report();
        $finish;
    end

    // WATCHDOG
    // The mixed traffic ends within about 190,000 clocks, and a rate run
    // takes about one page time per page plus its gap.
    initial begin
        int pages;
        int gap;
        if (!$value$plusargs("rate_pages=%d", pages)) pages = 16384;
        if (!$value$plusargs("rate_gap=%d", gap)) gap = 0;
        if ($test$plusargs("rate"))
            repeat (2 * longint'(pages) * (PAGE + gap + 64) + 100000) @(posedge clk);
        else
            repeat (512000) @(posedge clk);
        $display("FAIL watchdog: no end after %0t", $time);
        $fatal(1, "tb_sdram_ctrl timed out");
    end

    // REPORT
    task automatic report();
        int passed = 0;
        int failed = 0;
        check("read data matches what was written", err_data, passed, failed);
        check("every burst completed", err_hang, passed, failed);
        check("SDRAM model saw no timing or protocol violation", err_model, passed, failed);
        check("refresh count keeps the rate and matches the part", err_refresh, passed, failed);
        check("traffic reached chained bursts, resets and read-back volume", err_coverage, passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_sdram_ctrl failed");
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
