`timescale 1ps/1ps

module tb_cdc_handshake;

    localparam int WQ      = 24;
    localparam int WR      = 24;
    localparam int TIMEOUT = 40;

    // CLOCKS
    int unsigned seed;
    bit          verbose = $test$plusargs("verbose");
    int          shalf;
    int          dhalf;
    logic        sclk = 1'b0;
    logic        dclk = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        shalf = 1500 + $urandom_range(0, 12000);
        dhalf = 1500 + $urandom_range(0, 12000);
        $display("seed %0d: source period %0d ps, destination period %0d ps", seed, 2 * shalf, 2 * dhalf);
    end

    initial begin
        #3;
        forever #(shalf) sclk = ~sclk;
    end

    initial begin
        #(3 + $urandom_range(0, 3000));
        forever #(dhalf) dclk = ~dclk;
    end

    // DUT
    logic          srst_n = 1'b0;
    logic          drst_n = 1'b0;
    logic          sreq = 1'b0;
    logic [WQ-1:0] sdata = '0;
    logic          sbusy;
    logic          sdone;
    logic [WR-1:0] srsp;
    logic          stimeout;
    logic          sdown;
    logic          dvalid;
    logic [WQ-1:0] ddata;
    logic          dack = 1'b0;
    logic [WR-1:0] drsp = '0;

    cdc_handshake #(.WQ(WQ), .WR(WR), .TIMEOUT(TIMEOUT)) dut (.*);

    // CROSSING RESET CHECKS
    bind cdc_handshake cdc_reset_check #(.KIND("cdc_handshake"), .RESET("srst_n"), .FAR_CLOCK("dclk"))
        u_srst_check (.rst_n(srst_n), .far_clk(dclk), .far_rst_n(drst_n));
    bind cdc_handshake cdc_reset_check #(.KIND("cdc_handshake"), .RESET("drst_n"), .FAR_CLOCK("sclk"))
        u_drst_check (.rst_n(drst_n), .far_clk(sclk), .far_rst_n(srst_n));

    // The destination answers with a function of the request, so an answer
    // paired with the wrong request is seen at the source.
    function automatic logic [WR-1:0] answer_of(logic [WQ-1:0] request);
        return {request[11:0], ~request[23:12]} ^ 24'h5A5A5A;
    endfunction

    // CHECK COUNTERS
    int err_answer;
    int err_unexpected;
    int err_unanswered;
    int err_phantom;
    int err_edge;
    int err_coverage;
    int done_count;
    int timeout_count;
    int late_count;
    int ignored_count;
    int first_source_requests;
    int first_dest_acks;
    int sresets;
    int dresets;

    // SOURCE REQUESTER
    bit            outstanding;
    logic [WQ-1:0] out_data;
    int            out_age;
    logic [15:0]   serial;
    logic [15:0]   last_served = '0;
    bit            dest_released;
    bit            source_released;

    always @(posedge drst_n) dest_released = 1'b1;
    always @(posedge srst_n) source_released = 1'b1;
    always @(posedge dut.sside_rst_n) source_released = 1'b1;
    always @(negedge srst_n) begin
        outstanding = 1'b0;
        sreq        = 1'b0;
    end

    initial begin
        serial = 1;
        forever begin
            @(posedge sclk);
            #1;
            sreq = 1'b0;
            if (srst_n) begin
                if (verbose && (sreq || sdone || stimeout))
                    $display("%t: sreq %b sdata %h sdone %b stimeout %b srsp %h busy %b", $time, sreq, sdata, sdone, stimeout, srsp, sbusy);
                if (sdone && stimeout) err_answer++;
                if (sdown && !stimeout) err_answer++;
                if ((sdone || stimeout) && !outstanding) begin
                    err_unexpected++;
                    $display("%t: answer with no request outstanding", $time);
                end else if (sdone) begin
                    done_count++;
                    outstanding = 1'b0;
                    if (srsp !== answer_of(out_data)) begin
                        err_answer++;
                        $display("%t: response %h for request %h", $time, srsp, out_data);
                    end
                end else if (stimeout) begin
                    timeout_count++;
                    outstanding = 1'b0;
                end

                if (outstanding) begin
                    out_age++;
                    if (out_age > TIMEOUT + 8) begin
                        err_unanswered++;
                        $display("%t: request %h unanswered", $time, out_data);
                        outstanding = 1'b0;
                    end
                end

                if (!outstanding && (source_released || dest_released || $urandom_range(0, 9) < 3)) begin
                    if (source_released) first_source_requests++;
                    sreq        = 1'b1;
                    sdata       = {1'b0, serial, 7'($urandom)};
                    out_data    = sdata;
                    out_age     = 0;
                    outstanding = 1'b1;
                    serial++;
                end else if (outstanding && sbusy && $urandom_range(0, 9) == 0) begin
                    sreq  = 1'b1;
                    sdata = {1'b1, 23'($urandom)};
                    ignored_count++;
                end
                source_released = 1'b0;
                dest_released   = 1'b0;
            end
        end
    end

    // DESTINATION RESPONDER
    bit dest_first;

    always @(posedge drst_n) dest_first = 1'b1;
    always @(posedge dut.dside_rst_n) dest_first = 1'b1;

    // OUTPUTS MOVE ONLY AT OWN CLOCK EDGES
    // Outside its own reset nothing a side drives, its protocol flops
    // included, may change between that side's clock edges, because the
    // registers behind it may have no reset.
    time last_sedge = 0;
    time last_dedge = 0;

    always @(posedge sclk) last_sedge = $time;
    always @(posedge dclk) last_dedge = $time;

    always @(sbusy or sdone or srsp or stimeout or sdown or dut.req_toggle or dut.ready_sync or dut.stale)
        if (srst_n && $time != last_sedge && $time > 0) begin
            err_edge++;
            $display("%t: source signal changed between source clock edges", $time);
        end

    always @(dvalid or dut.dest_ready or dut.seen or dut.ack_toggle or dut.serving)
        if (drst_n && $time != last_dedge && $time > 0) begin
            err_edge++;
            $display("%t: destination signal changed between destination clock edges", $time);
        end

    initial begin
        forever begin
            @(posedge dclk);
            #1;
            dack = 1'b0;
            if (drst_n && dest_first) begin
                dack = 1'b1;
                drsp = 24'($urandom);
                first_dest_acks++;
                dest_first = 1'b0;
            end else if (drst_n && dvalid) begin
                if (ddata[23] || ddata[22:7] <= last_served || ddata[22:7] >= serial) begin
                    err_phantom++;
                    $display("%t: destination got %h, last served %0d", $time, ddata, last_served);
                end
                last_served = ddata[22:7];
                respond(ddata);
            end
        end
    end

    task automatic respond(logic [WQ-1:0] request);
        int  wait_ps;
        bit  reset_seen = 1'b0;
        if ($urandom_range(0, 9) == 0) begin
            wait_ps = (TIMEOUT + 4 + $urandom_range(0, 20)) * 2 * shalf;
            late_count++;
        end else begin
            wait_ps = $urandom_range(0, 6) * 2 * dhalf;
        end
        fork
            #(wait_ps);
            @(negedge drst_n) reset_seen = 1'b1;
        join_any
        disable fork;
        if (reset_seen || !drst_n) return;
        @(posedge dclk);
        #1;
        if (!drst_n) return;
        dack = 1'b1;
        drsp = answer_of(request);
    endtask

    // RESETS IN MID-TRAFFIC
    // A reset starts at a random point of its clock, never on an edge, and
    // lasts at least three clocks of the other side.
    task automatic reset_source(int cycles);
        int  offset = $urandom_range(1, 2 * shalf - 2);
        time start;
        if (offset == shalf) offset++;
        @(negedge sclk);
        #(offset);
        srst_n = 1'b0;
        start = $time;
        sresets++;
        if (verbose) $display("%t: source reset", $time);
        repeat (cycles) @(posedge sclk);
        while ($time - start <= 3 * 2 * dhalf) @(posedge sclk);
        srst_n <= 1'b1;
    endtask

    task automatic reset_dest(int cycles);
        int  offset = $urandom_range(1, 2 * dhalf - 2);
        time start;
        if (offset == dhalf) offset++;
        @(negedge dclk);
        #(offset);
        drst_n = 1'b0;
        start = $time;
        dresets++;
        if (verbose) $display("%t: destination reset", $time);
        repeat (cycles) @(posedge dclk);
        while ($time - start <= 3 * 2 * shalf) @(posedge dclk);
        drst_n <= 1'b1;
    endtask

    initial begin
        repeat (4) @(posedge sclk);
        srst_n <= 1'b1;
        repeat (4) @(posedge dclk);
        drst_n <= 1'b1;

        for (int round = 0; round < 30; round++) begin
            repeat ($urandom_range(100, 600)) @(posedge sclk);
            case (round % 3)
                0: reset_source($urandom_range(1, 10));
                1: reset_dest($urandom_range(1, 10));
                2: fork
                       reset_source($urandom_range(1, 10));
                       reset_dest($urandom_range(1, 10));
                   join
            endcase
        end
        repeat (200) @(posedge sclk);
        repeat (200) @(posedge dclk);

        if (done_count < 50 || timeout_count == 0 || late_count == 0 || ignored_count == 0 ||
            first_source_requests == 0 || first_dest_acks == 0)
            err_coverage++;
        $display("done %0d, time-outs %0d, late answers %0d, ignored strobes %0d, first-cycle requests %0d, first-cycle acks %0d",
                 done_count, timeout_count, late_count, ignored_count, first_source_requests, first_dest_acks);
        report();
        $finish;
    end

    // WATCHDOG
    // Each round lasts at most 610 periods of the slower clock and the drain
    // 400, so the run must end within twice their sum.
    initial begin
        #3;
        #(longint'(2 * (30 * 610 + 400)) * 2 * (shalf > dhalf ? shalf : dhalf));
        $display("FAIL watchdog: no end after %0t", $time);
        $fatal(1, "tb_cdc_handshake timed out");
    end

    // REPORT
    task automatic report();
        int passed = 0;
        int failed = 0;
        check("answer belongs to its own request", err_answer, passed, failed);
        check("no answer without a request", err_unexpected, passed, failed);
        check("every request answered or timed out", err_unanswered, passed, failed);
        check("no phantom, repeated or ignored request delivered", err_phantom, passed, failed);
        check("outputs and protocol flops change only at their own clock edges", err_edge, passed, failed);
        check("traffic reached time-outs, resets and first-cycle accesses", err_coverage, passed, failed);
        $display("%s", cdc_reset_check_pkg::summary("cdc_handshake"));
        check("reset pulses over three clocks of the other side", cdc_reset_check_pkg::misses("cdc_handshake"), passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_cdc_handshake failed");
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
