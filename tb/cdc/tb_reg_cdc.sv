`timescale 1ps/1ps

module tb_reg_cdc;

    localparam int TIMEOUT = 32;
    localparam int NREGS   = 16;

    // CLOCKS
    int unsigned seed;
    int          chalf;
    int          fhalf;
    logic        clk = 1'b0;
    logic        far_clk = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        chalf = 3000 + $urandom_range(0, 9000);
        fhalf = 1500 + $urandom_range(0, 9000);
        $display("seed %0d: near period %0d ps, far period %0d ps", seed, 2 * chalf, 2 * fhalf);
    end

    initial begin
        #3;
        forever #(chalf) clk = ~clk;
    end

    initial begin
        #(3 + $urandom_range(0, 3000));
        forever #(fhalf) far_clk = ~far_clk;
    end

    // DUT
    logic        rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [23:2] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic        reg_err;
    logic        reg_down;
    logic        reg_late;
    logic [31:0] reg_rdata;
    logic        far_rst_n = 1'b0;
    logic        far_reg_req;
    logic        far_reg_we;
    logic [23:2] far_reg_addr;
    logic [31:0] far_reg_wdata;
    logic        far_reg_ack = 1'b0;
    logic        far_reg_err = 1'b0;
    logic [31:0] far_reg_rdata = '0;

    reg_cdc #(.TIMEOUT(TIMEOUT)) dut (.*);

    // CROSSING RESET CHECKS
    bind cdc_handshake cdc_reset_check #(.KIND("cdc_handshake"), .RESET("srst_n"), .FAR_CLOCK("dclk"))
        u_srst_check (.rst_n(srst_n), .far_clk(dclk), .far_rst_n(drst_n));
    bind cdc_handshake cdc_reset_check #(.KIND("cdc_handshake"), .RESET("drst_n"), .FAR_CLOCK("sclk"))
        u_drst_check (.rst_n(drst_n), .far_clk(sclk), .far_rst_n(srst_n));

    function automatic logic [31:0] reset_value(int index);
        return 32'hC0DE0000 + index;
    endfunction

    // CHECK COUNTERS
    int err_data;
    int err_protocol;
    int err_unanswered;
    int err_edge;
    int err_coverage;
    int ok_reads;
    int ok_writes;
    int error_acks;
    int first_near;
    int first_far;
    int down_acks;

    // FAR REGISTER FILE
    // Registers 0 to 15 exist; other addresses answer with an error. Most
    // accesses answer within a few clocks, some after the near time-out.
    logic [31:0] far_regs[NREGS];
    bit          far_first;

    always @(posedge far_rst_n) far_first = 1'b1;
    always @(posedge dut.u_handshake.dside_rst_n) far_first = 1'b1;

    bit          far_reset_seen;
    int          far_epoch;

    always @(negedge far_rst_n) begin
        for (int i = 0; i < NREGS; i++) far_regs[i] = reset_value(i);
        far_reset_seen = 1'b1;
        far_epoch++;
    end

    initial begin
        forever begin
            @(posedge far_clk);
            #1;
            far_reg_ack = 1'b0;
            if (!far_rst_n) begin
                far_first = 1'b0;
            end else if (far_first) begin
                far_reg_ack   = 1'b1;
                far_reg_rdata = 32'hBAD0BAD0;
                far_first     = 1'b0;
                first_far++;
            end else if (far_reg_req) begin
                serve();
            end
        end
    end

    task automatic serve();
        logic        we    = far_reg_we;
        logic [21:0] addr  = far_reg_addr;
        logic [31:0] wdata = far_reg_wdata;
        int          delay = ($urandom_range(0, 19) == 0) ? 4 * TIMEOUT * chalf / fhalf + 2 : $urandom_range(0, 4);
        far_reset_seen = 1'b0;
        repeat (delay) begin
            @(posedge far_clk);
            #1;
            if (!far_rst_n || far_reset_seen) return;
            if (far_reg_we !== we || far_reg_addr !== addr || far_reg_wdata !== wdata || !far_reg_req)
                err_protocol++;
        end
        far_reg_ack = 1'b1;
        far_reg_err = addr >= NREGS;
        if (addr < NREGS) begin
            far_reg_rdata = far_regs[addr];
            if (we) far_regs[addr] = wdata;
        end else begin
            far_reg_rdata = 32'hDEADBEEF;
        end
    endtask

    // NEAR REQUESTER
    // The shadow follows accepted writes. A write answered with an error, or
    // one that met a far reset, may or may not have landed, so its register
    // is unknown until the next accepted write or far reset.
    logic [31:0] shadow[NREGS];
    bit          known[NREGS];
    bit          near_first;
    bit          pending;
    bit          holding;
    int          age;
    int          issue_epoch;

    always @(negedge far_rst_n)
        for (int i = 0; i < NREGS; i++) begin
            shadow[i] = reset_value(i);
            known[i]  = 1'b1;
        end

    always @(posedge rst_n) near_first = 1'b1;
    always @(posedge dut.u_handshake.sside_rst_n) near_first = 1'b1;

    // OUTPUTS MOVE ONLY AT OWN CLOCK EDGES
    time last_edge = 0;
    time last_far_edge = 0;

    always @(posedge clk) last_edge = $time;
    always @(posedge far_clk) last_far_edge = $time;

    always @(reg_ack or reg_err or reg_down or reg_late or reg_rdata or
             dut.u_handshake.req_toggle or dut.u_handshake.ready_sync)
        if (rst_n && $time != last_edge && $time > 0) begin
            err_edge++;
            $display("%t: near signal changed between near clock edges", $time);
        end

    always @(far_reg_req or far_reg_we or far_reg_addr or far_reg_wdata or
             dut.u_handshake.dest_ready or dut.u_handshake.ack_toggle)
        if (far_rst_n && $time != last_far_edge && $time > 0) begin
            err_edge++;
            $display("%t: far signal changed between far clock edges", $time);
        end

    // A request made after the far reset has been low for three near clocks
    // must end with reg_down.
    int  far_low_edges = 0;
    bit  issue_down;

    always @(posedge clk) far_low_edges = far_rst_n ? 0 : far_low_edges + 1;

    always @(negedge rst_n) begin
        if (pending && reg_we && reg_addr < NREGS) known[reg_addr] = 1'b0;
        reg_req = 1'b0;
        pending = 1'b0;
        holding = 1'b0;
    end

    initial begin
        forever begin
            @(posedge clk);
            #1;
            if (rst_n) begin
                if (reg_ack && !pending) err_protocol++;
                if (reg_ack && ((reg_down && reg_late) || ((reg_down || reg_late) && !reg_err))) err_protocol++;
                // A registered requester still holds reg_req in the clock of
                // reg_ack and drops it, or presents the next request, after it.
                if (holding) begin
                    holding = 1'b0;
                    reg_req = 1'b0;
                end
                if (reg_ack && pending) begin
                    pending = 1'b0;
                    holding = 1'b1;
                    if (issue_down) begin
                        down_acks++;
                        if (!reg_err || !reg_down) begin
                            err_protocol++;
                            $display("%t: request during a far reset answered without reg_down", $time);
                        end
                    end
                    if (issue_epoch != far_epoch) begin
                        if (reg_we && reg_addr < NREGS) known[reg_addr] = 1'b0;
                    end else if (reg_err) begin
                        error_acks++;
                        // Registers below NREGS never refuse, so their errors carry a cause.
                        if (reg_addr < NREGS && !reg_down && !reg_late) err_data++;
                        if (reg_we && reg_addr < NREGS) known[reg_addr] = 1'b0;
                    end else if (reg_addr >= NREGS) begin
                        err_data++;
                    end else if (reg_we) begin
                        shadow[reg_addr] = reg_wdata;
                        known[reg_addr]  = 1'b1;
                        ok_writes++;
                    end else begin
                        ok_reads++;
                        if (known[reg_addr] && reg_rdata !== shadow[reg_addr]) begin
                            err_data++;
                            $display("%t: read %0d gave %h, expected %h", $time, reg_addr, reg_rdata, shadow[reg_addr]);
                        end
                    end
                end else if (pending) begin
                    age++;
                    if (age > TIMEOUT + 8) begin
                        err_unanswered++;
                        pending = 1'b0;
                        reg_req = 1'b0;
                    end
                end else if (!holding && (near_first || $urandom_range(0, 3) == 0)) begin
                    if (near_first) first_near++;
                    reg_req   = 1'b1;
                    reg_we    = $urandom_range(0, 1);
                    reg_addr  = $urandom_range(0, NREGS + 1);
                    reg_wdata = $urandom;
                    pending     = 1'b1;
                    age         = 0;
                    issue_epoch = far_epoch;
                    issue_down  = far_low_edges >= 3;
                end
                near_first = 1'b0;
            end
        end
    end

    // RESETS IN MID-TRAFFIC
    // A reset starts at a random point of its clock, never on an edge, and
    // lasts at least three clocks of the other side.
    task automatic reset_side(bit near);
        int  half  = near ? chalf : fhalf;
        int  other = near ? fhalf : chalf;
        int  offset = $urandom_range(1, 2 * half - 2);
        int  cycles = $urandom_range(1, 8);
        time start;
        if (offset == half) offset++;
        if (near) @(negedge clk); else @(negedge far_clk);
        #(offset);
        if (near) rst_n = 1'b0; else far_rst_n = 1'b0;
        start = $time;
        repeat (cycles) if (near) @(posedge clk); else @(posedge far_clk);
        while ($time - start <= 3 * 2 * other) if (near) @(posedge clk); else @(posedge far_clk);
        if (near) rst_n <= 1'b1; else far_rst_n <= 1'b1;
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge far_clk);
        far_rst_n <= 1'b1;

        for (int round = 0; round < 30; round++) begin
            repeat ($urandom_range(200, 800)) @(posedge clk);
            reset_side(round % 2 == 0);
        end
        repeat (200) @(posedge clk);

        if (ok_reads < 100 || ok_writes < 100 || error_acks == 0 || first_near == 0 || first_far == 0 || down_acks == 0)
            err_coverage++;
        $display("reads %0d, writes %0d, error answers %0d, answers during far resets %0d, first-cycle requests %0d, first-cycle far acks %0d",
                 ok_reads, ok_writes, error_acks, down_acks, first_near, first_far);
        report();
        $finish;
    end

    // WATCHDOG
    // Each round lasts at most 809 periods of the slower clock and the drain
    // 200, so the run must end within twice their sum.
    initial begin
        #3;
        #(longint'(2 * (30 * 809 + 200)) * 2 * (chalf > fhalf ? chalf : fhalf));
        $display("FAIL watchdog: no end after %0t", $time);
        $fatal(1, "tb_reg_cdc timed out");
    end

    // REPORT
    task automatic report();
        int passed = 0;
        int failed = 0;
        check("read data matches the far registers", err_data, passed, failed);
        check("bus protocol on both sides", err_protocol, passed, failed);
        check("every request acknowledged", err_unanswered, passed, failed);
        check("outputs and protocol flops change only at their own clock edges", err_edge, passed, failed);
        check("traffic reached errors, resets and first-cycle accesses", err_coverage, passed, failed);
        $display("%s", cdc_reset_check_pkg::summary("cdc_handshake"));
        check("reset pulses over three clocks of the other side", cdc_reset_check_pkg::misses("cdc_handshake"), passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_reg_cdc failed");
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
