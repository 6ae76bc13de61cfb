`timescale 1ps/1ps

module tb_capture_replay;

    localparam int WORD_HALF  = 4883;            // 102.4 MHz
    localparam int SDRAM_HALF = 3906;            // 128 MHz
    localparam int PHASE      = 2930;            // sdram_pin_clk, 135 degrees
    localparam int CORE_HALF  = 9766;            // 51.2 MHz
    localparam int INIT       = 1000;

    localparam logic [23:2] CAP_CTRL        = 22'h8000;
    localparam logic [23:2] CAP_STATUS      = 22'h8001;
    localparam logic [23:2] CAP_LENGTH      = 22'h8002;
    localparam logic [23:2] OVERFLOW_COUNT  = 22'h8003;
    localparam logic [23:2] REPLAY_CTRL     = 22'h8004;
    localparam logic [23:2] REPLAY_START    = 22'h8005;
    localparam logic [23:2] REPLAY_LENGTH   = 22'h8006;
    localparam logic [23:2] REPLAY_STATUS   = 22'h8007;
    localparam logic [23:2] UNDERRUN_COUNT  = 22'h8008;
    localparam logic [23:2] REFRESH_COUNT_A = 22'h8009;
    localparam logic [23:2] REFRESH_COUNT_B = 22'h800A;
    localparam logic [23:2] SDRAM_STATUS    = 22'h800B;

    localparam int CAUSE_HOST    = 1;
    localparam int CAUSE_FULL    = 2;
    localparam int CAUSE_LOST    = 3;
    localparam int CAUSE_FRAME   = 4;
    localparam int CAUSE_OVERRUN = 5;
    localparam int CAUSE_RESTART = 6;

    int unsigned seed;
    bit          fulldepth = $test$plusargs("fulldepth");

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
    end

    // CLOCKS
    logic word_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic sdram_pin_clk = 1'b0;
    logic core_clk = 1'b0;
    bit   word_clock_on = 1'b1;

    initial forever begin
        #(WORD_HALF);
        if (word_clock_on) word_clk = ~word_clk;
    end

    initial forever #(SDRAM_HALF) sdram_clk = ~sdram_clk;

    initial begin
        #(PHASE);
        forever #(SDRAM_HALF) sdram_pin_clk = ~sdram_pin_clk;
    end

    initial begin
        #(1234);
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    // RESETS
    // Configuration sets every register to its reset value, which the
    // falling resets at 1 ps stand for.
    logic word_rst_n = 1'b1;
    logic sdram_rst_n = 1'b1;
    logic core_rst_n = 1'b1;

    initial begin
        #1;
        word_rst_n  = 1'b0;
        sdram_rst_n = 1'b0;
        core_rst_n  = 1'b0;
    end

    // The release copies of the SDRAM reset start at zero in two-state
    // simulation, so they are pulsed from high to low at 1 ps as well.
    for (genvar g = 0; g < 8; g++) begin : reset_copies
        initial begin
            force dut.reset_group[g].u_near.rst_n  = 1'b1;
            force dut.reset_group[g].u_local.rst_n = 1'b1;
            #1;
            force dut.reset_group[g].u_near.rst_n  = 1'b0;
            force dut.reset_group[g].u_local.rst_n = 1'b0;
            #1;
            release dut.reset_group[g].u_near.rst_n;
            release dut.reset_group[g].u_local.rst_n;
        end
    end

    // DUT
    logic        cap_valid;
    logic [95:0] cap_data;
    logic        cap_frame_err;
    logic        lvds_trained = 1'b1;
    bit          stream_on = 1'b1;
    logic        lvds_lost = 1'b0;
    logic        sample_phase = 1'b0;
    logic [3:0]  sample_valid;
    logic [95:0] sample_data;

    logic        far_req;
    logic        far_we;
    logic [23:2] far_addr;
    logic [31:0] far_wdata;
    logic        far_ack;
    logic        far_err;
    logic [31:0] far_rdata;

    wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
    wire [1:0]  sdram_a_ba;
    wire [11:0] sdram_a_a;
    wire [3:0]  sdram_a_dqm;
    wire [31:0] sdram_a_dq;
    wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
    wire [1:0]  sdram_b_ba;
    wire [11:0] sdram_b_a;
    wire [3:0]  sdram_b_dqm;
    wire [31:0] sdram_b_dq;

    capture_replay #(.INIT_CYCLES(INIT)) dut (
        .word_clk(word_clk), .word_rst_n(word_rst_n), .cap_valid(cap_valid), .cap_data(cap_data),
        .cap_frame_err(cap_frame_err), .lvds_trained(lvds_trained),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n), .sdram_arst_n(sdram_rst_n), .sdram_pin_clk(sdram_pin_clk), .lvds_lost(lvds_lost),
        .reg_req(far_req), .reg_we(far_we), .reg_addr(far_addr), .reg_wdata(far_wdata),
        .reg_ack(far_ack), .reg_err(far_err), .reg_rdata(far_rdata),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .sample_phase(sample_phase),
        .sample_valid(sample_valid), .sample_data(sample_data),
        .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
        .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
        .sdram_a_ba(sdram_a_ba), .sdram_a_a(sdram_a_a), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq(sdram_a_dq),
        .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
        .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
        .sdram_b_ba(sdram_b_ba), .sdram_b_a(sdram_b_a), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq(sdram_b_dq)
    );

    sdram_model #(.T_INIT(INIT * 2 * SDRAM_HALF - 100000), .T_BOARD(4550), .NAME("sdram A")) part_a (
        .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n),
        .cas_n(sdram_a_cas_n), .we_n(sdram_a_we_n), .ba(sdram_a_ba), .a(sdram_a_a),
        .dqm(sdram_a_dqm), .dq(sdram_a_dq)
    );

    sdram_model #(.T_INIT(INIT * 2 * SDRAM_HALF - 100000), .T_BOARD(4550), .NAME("sdram B")) part_b (
        .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n),
        .cas_n(sdram_b_cas_n), .we_n(sdram_b_we_n), .ba(sdram_b_ba), .a(sdram_b_a),
        .dqm(sdram_b_dqm), .dq(sdram_b_dq)
    );

    // REGISTER BUS FROM THE CORE DOMAIN
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [23:2] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic        reg_err;
    logic [31:0] reg_rdata;

    reg_cdc #(.TIMEOUT(64)) u_bridge (
        .clk(core_clk), .rst_n(core_rst_n),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_err(reg_err), .reg_rdata(reg_rdata),
        .far_clk(sdram_clk), .far_rst_n(sdram_rst_n),
        .far_reg_req(far_req), .far_reg_we(far_we), .far_reg_addr(far_addr), .far_reg_wdata(far_wdata),
        .far_reg_ack(far_ack), .far_reg_err(far_err), .far_reg_rdata(far_rdata)
    );

    // CHECK COUNTERS
    int err_register;
    int err_capture;
    int err_replay;
    int err_refresh;
    int err_reset;
    int err_model;
    int err_coverage;
    int err_level;
    int err_restart;
    int err_credit;
    int err_release;
    int err_issue;
    int err_dry_pull;

    // REGISTER ACCESS
    // A requester in the core domain, registered as the bridge expects.
    task automatic reg_access(bit write, logic [23:2] address, logic [31:0] data,
                              output logic [31:0] value, output bit error);
        @(posedge core_clk);
        #1;
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        forever begin
            @(posedge core_clk);
            #1;
            if (reg_ack) break;
        end
        value = reg_rdata;
        error = reg_err;
        @(posedge core_clk);
        #1;
        reg_req = 1'b0;
    endtask

    task automatic reg_write(logic [23:2] address, logic [31:0] data, bit expect_error = 1'b0);
        logic [31:0] value;
        bit          error;
        reg_access(1'b1, address, data, value, error);
        if (error != expect_error) begin
            err_register++;
            $display("%t: write %h to %h gave error %b", $time, data, {address, 2'b00}, error);
        end
    endtask

    task automatic reg_read(logic [23:2] address, output logic [31:0] value);
        bit error;
        reg_access(1'b0, address, 32'h0, value, error);
        if (error) begin
            err_register++;
            $display("%t: read of %h gave an error", $time, {address, 2'b00});
        end
    endtask

    // SAMPLE SOURCE
    // Port p carries {p, n} with n counting samples, so a lost, repeated or
    // shifted sample and a port mixed with another are all visible.
    int unsigned source_n;
    int unsigned frame_error_at = 32'hFFFFFFFF;
    bit          word_phase;

    function automatic logic [23:0] sample_of(int port, int unsigned n);
        return {port[1:0], n[21:0]};
    endfunction

    // A sample is presented in the first word clock after the word reset
    // ends, and every second clock after that.
    always @(posedge word_clk or negedge word_rst_n)
        if (!word_rst_n) begin
            word_phase <= 1'b1;
        end else begin
            word_phase <= ~word_phase;
            if (word_phase) source_n <= source_n + 1;
        end

    always_comb begin
        cap_valid     = word_rst_n && word_phase && stream_on;
        cap_frame_err = (source_n == frame_error_at);
        for (int p = 0; p < 4; p++) cap_data[24*p +: 24] = sample_of(p, source_n);
    end

    // CORE SIDE
    // The core takes sample_valid and sample_data in the clock of
    // sample_phase. A stall holds sample_phase low, as back pressure.
    int  phase_count;
    bit  core_stall;
    int  received;
    int  missing;
    bit  receiving;
    int unsigned received_n [$];
    int  received_bad;
    int  gap_run;
    logic [31:0] last_underruns;

    always @(posedge core_clk) begin
        if (sample_phase && core_rst_n) begin
            if (sample_valid == 4'hF) begin
                logic [21:0] n0;
                n0 = sample_data[21:0];
                for (int p = 0; p < 4; p++)
                    if (sample_data[24*p +: 24] !== sample_of(p, n0)) received_bad++;
                if (receiving) received_n.push_back(n0);
                received++;
                missing += gap_run;
                gap_run = 0;
            end else if (sample_valid != 4'h0) begin
                received_bad++;
            end else if (receiving && received_n.size() > 0) begin
                gap_run++;
            end
        end
        phase_count <= (phase_count + 1) % 4;
        sample_phase <= (phase_count == 2) && !core_stall;
    end

    // CAPTURE AND REPLAY STEPS
    int unsigned capture_base;                   // n of the first captured sample
    int          capture_length;
    int          capture_cause;

    task automatic wait_capture_end(int limit_us);
        logic [31:0] status;
        for (int i = 0; i < limit_us; i++) begin
            #1_000_000;
            reg_read(CAP_STATUS, status);
            if (status[1:0] == 2'd0 || status[1:0] == 2'd1) break;
        end
        reg_read(CAP_STATUS, status);
        capture_cause = status[6:4];
        reg_read(CAP_LENGTH, status);
        capture_length = status;
    endtask

    // Replays [first, first + length) and checks every sample against the
    // capture, which must start at capture_base.
    task automatic replay_and_check(int first, int length, int expect_count, string name,
                                    bit learn_base = 1'b0, int stall_every = 0, bit gaps_allowed = 1'b0);
        logic [31:0] status;
        int          before_missing;
        int          waited;
        logic [31:0] underruns;
        received_n.delete();
        receiving = 1'b1;
        gap_run = 0;
        before_missing = missing;
        reg_read(UNDERRUN_COUNT, underruns);
        reg_write(REPLAY_START, first);
        reg_write(REPLAY_LENGTH, length);
        reg_write(REPLAY_CTRL, 32'h1);
        waited = 0;
        while (received_n.size() < expect_count && waited < expect_count / 1000 * 400 + 2000) begin
            #1_000_000;
            waited++;
            if (stall_every != 0 && waited % stall_every == 0) begin
                core_stall = 1'b1;
                #(30_000_000);
                core_stall = 1'b0;
            end
        end
        #5_000_000;
        receiving = 1'b0;
        reg_read(REPLAY_STATUS, status);
        reg_read(UNDERRUN_COUNT, underruns);
        last_underruns = underruns;
        if (learn_base && received_n.size() > 0) capture_base = received_n[0];
        if (received_n.size() != expect_count || status[1:0] != 2'b10) begin
            err_replay++;
            $display("%t: %s: %0d samples replayed, %0d expected, status %h", $time, name,
                     received_n.size(), expect_count, status);
        end
        for (int k = 0; k < received_n.size(); k++)
            if (received_n[k] != ((capture_base + first + k) & 22'h3FFFFF)) begin
                err_replay++;
                $display("%t: %s: sample %0d is n %0d, expected %0d", $time, name, k, received_n[k],
                         (capture_base + first + k) & 22'h3FFFFF);
                break;
            end
        if (!gaps_allowed && (missing != before_missing || underruns != 0)) begin
            err_replay++;
            $display("%t: %s: %0d missing samples, %0d underruns", $time, name, missing - before_missing, underruns);
        end
        $display("%t: %s: %0d samples from %0d checked", $time, name, received_n.size(), first);
    endtask

    // The parts count the refreshes they receive, so this check needs no
    // register access and can run beside one.
    task automatic check_refresh(string state, int us);
        int before_a;
        int before_b;
        int after_a;
        int after_b;
        before_a = part_a.refresh_count;
        before_b = part_b.refresh_count;
        #(us * 1_000_000);
        after_a = part_a.refresh_count;
        after_b = part_b.refresh_count;
        if (after_a - before_a < us * 1000 / 15625 - 1 || after_b - before_b < us * 1000 / 15625 - 1) begin
            err_refresh++;
            $display("%t: %0d and %0d refreshes in %0d us %s", $time, after_a - before_a,
                     after_b - before_b, us, state);
        end
    endtask

    task automatic start_capture();
        logic [31:0] value;
        reg_write(CAP_CTRL, 32'h1);
    endtask

    // SDRAM RESET WITH AN ACCESS IN THE FIRST CLOCK AFTER
    task automatic sdram_reset_in_traffic();
        logic [31:0] value;
        bit          error;
        #($urandom_range(1, 7000));
        sdram_rst_n = 1'b0;
        repeat ($urandom_range(8, 40)) @(posedge sdram_clk);
        #1 sdram_rst_n = 1'b1;
        @(posedge core_clk);
        #1;
        reg_req   = 1'b1;
        reg_we    = 1'b0;
        reg_addr  = CAP_LENGTH;
        forever begin
            @(posedge core_clk);
            #1;
            if (reg_ack) break;
        end
        if (!reg_err && reg_rdata != 0) begin
            err_reset++;
            $display("%t: first access after the sdram reset read %h", $time, reg_rdata);
        end
        @(posedge core_clk);
        #1;
        reg_req = 1'b0;
        wait (dut.init_done_a && dut.init_done_b);
        repeat (100) @(posedge core_clk);
        reg_read(CAP_LENGTH, value);
        if (value != 0) err_reset++;
        reg_read(CAP_STATUS, value);
        if (value != 0) err_reset++;
    endtask

    // LOST LVDS CLOCK
    // The clock stops, the word domain is held in reset and lvds_lost is
    // raised, as the clock-loss monitor does.
    task automatic lose_word_clock(int us);
        word_clock_on = 1'b0;
        #(300_000);
        word_rst_n = 1'b0;
        lvds_lost  = 1'b1;
        #(us * 1_000_000);
        word_clock_on = 1'b1;
        repeat (3) @(posedge word_clk);
        word_rst_n <= 1'b1;
        #(2_000_000);
        lvds_lost = 1'b0;
    endtask

    // SCENARIOS
    initial begin
        logic [31:0] value;

        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (4) @(posedge word_clk);
        word_rst_n <= 1'b1;
        // The SDRAM reset rises 1 ps after the edge, as from a synchronizer
        // flop. Verilator lets a flop take a testbench NBA made at the same
        // edge, which would release the reset copies one clock early.
        repeat (4) @(posedge sdram_clk);
        #1 sdram_rst_n = 1'b1;
        wait (dut.init_done_a && dut.init_done_b);
        reg_read(SDRAM_STATUS, value);
        if (value[1:0] != 2'b11) err_register++;

        if (fulldepth) begin
            // FULL DEPTH
            start_capture();
            wait_capture_end(120_000);
            if (capture_cause != CAUSE_FULL || capture_length != 5_592_404) begin
                err_capture++;
                $display("full-depth capture ended with cause %0d after %0d samples", capture_cause, capture_length);
            end
            replay_and_check(0, 0, capture_length, "full-depth replay", 1'b1);
            finish_run();
        end

        // Refresh while idle, and register errors
        check_refresh("while idle", 200);
        reg_write(CAP_STATUS, 32'h0, 1'b1);
        reg_write(22'h8040, 32'h0, 1'b1);
        reg_write(REPLAY_CTRL, 32'h1, 1'b1);

        // CAPTURE STOPPED BY THE HOST, REPLAYS OF PARTS
        start_capture();
        reg_write(CAP_CTRL, 32'h1, 1'b1);
        check_refresh("while capturing", 300);
        reg_write(CAP_CTRL, 32'h2);
        wait_capture_end(100);
        if (capture_cause != CAUSE_HOST || capture_length < 10000) begin
            err_capture++;
            $display("host stop: cause %0d, length %0d", capture_cause, capture_length);
        end
        replay_and_check(0, 0, capture_length, "whole capture", 1'b1);
        reg_read(UNDERRUN_COUNT, value);
        fork
            check_refresh("while replaying", 100);
            replay_and_check(1001, 777, 777, "odd start and length");
        join
        replay_and_check(4096, 1, 1, "single sample");
        replay_and_check(capture_length - 300, 1000, 300, "length past the end");
        reg_write(REPLAY_START, capture_length);
        reg_write(REPLAY_CTRL, 32'h1, 1'b1);

        // Back pressure: the core stalls and the replay must wait for it
        replay_and_check(2, 12000, 12000, "core stalls", 1'b0, 150);

        // Underruns: the controllers stall and the core sees missing samples
        begin
            int missing_before;
            missing_before = missing;
            fork
                replay_and_check(500, 9000, 9000, "controller stall", 1'b0, 0, 1'b1);
                begin
                    #(300_000_000);
                    force dut.cmd_ready = 1'b0;
                    force dut.cmd_valid = 1'b0;
                    #(40_000_000);
                    release dut.cmd_ready;
                    release dut.cmd_valid;
                end
            join
            if (last_underruns == 0 || last_underruns != missing - missing_before) begin
                err_replay++;
                $display("underrun count %0d, %0d samples missing", last_underruns, missing - missing_before);
            end
        end

        // CLOCK LOSS IN MID-CAPTURE
        reg_write(CAP_CTRL, 32'h1);
        #(250_000_000);
        lose_word_clock(100);
        wait_capture_end(50);
        if (capture_cause != CAUSE_LOST || capture_length == 0) begin
            err_capture++;
            $display("clock loss: cause %0d, length %0d", capture_cause, capture_length);
        end
        check_refresh("after the clock loss", 100);
        replay_and_check(0, 0, capture_length, "capture cut by clock loss", 1'b1);

        // AUTO RESTART AFTER A CLOCK LOSS
        reg_write(CAP_CTRL, 32'h5);
        #(100_000_000);
        fork
            lose_word_clock(60);
            check_refresh("while the LVDS clock is lost", 60);
        join
        #(150_000_000);
        reg_read(CAP_STATUS, value);
        if (value[1:0] != 2'd2) begin
            err_capture++;
            $display("auto restart: status %h", value);
        end
        reg_write(CAP_CTRL, 32'h2);
        wait_capture_end(50);
        replay_and_check(0, 0, capture_length, "restarted capture", 1'b1);

        // FRAME ERROR
        reg_write(CAP_CTRL, 32'h1);
        #(200_000_000);
        frame_error_at = source_n + 2000;
        wait_capture_end(100);
        if (capture_cause != CAUSE_FRAME || capture_length == 0) begin
            err_capture++;
            $display("frame error: cause %0d, length %0d", capture_cause, capture_length);
        end
        replay_and_check(0, 0, capture_length, "capture ended by a frame error", 1'b1);
        if (capture_base + capture_length > frame_error_at) begin
            err_capture++;
            $display("frame error at %0d inside the capture", frame_error_at);
        end
        frame_error_at = 32'hFFFFFFFF;

        // FIFO OVERFLOW
        reg_write(CAP_CTRL, 32'h1);
        #(200_000_000);
        force dut.cmd_ready = 1'b0;
        force dut.cmd_valid = 1'b0;
        #(40_000_000);
        release dut.cmd_ready;
        release dut.cmd_valid;
        wait_capture_end(100);
        reg_read(OVERFLOW_COUNT, value);
        if (capture_cause != CAUSE_OVERRUN || value == 0) begin
            err_capture++;
            $display("overflow: cause %0d, count %0d", capture_cause, value);
        end
        replay_and_check(0, 0, capture_length, "capture ended by an overflow", 1'b1);

        // SDRAM RESET ALONE, IN CAPTURE AND IN REPLAY
        reg_write(CAP_CTRL, 32'h1);
        #(150_000_000);
        sdram_reset_in_traffic();
        reg_write(CAP_CTRL, 32'h1);
        #(300_000_000);
        reg_write(CAP_CTRL, 32'h2);
        wait_capture_end(100);
        replay_and_check(0, 0, capture_length, "capture after an sdram reset", 1'b1);
        reg_write(REPLAY_START, 0);
        reg_write(REPLAY_LENGTH, 0);
        reg_write(REPLAY_CTRL, 32'h1);
        #(200_000_000);
        sdram_reset_in_traffic();
        reg_read(REPLAY_STATUS, value);
        if (value != 0) err_reset++;

        // WORD RESET ALONE IN MID-CAPTURE
        // Once at a random time, which often catches a burst in flight, and
        // once with no burst owed, where only the mark on the first entry
        // after the reset can end the capture. The third reset falls within
        // 300 clocks of a burst being taken and lasts 1 to 3 us, longer than
        // the entries left in the link, so the burst runs dry before the
        // marked entry arrives and the dry pull ends the capture.
        for (int round = 0; round < 3; round++) begin
            int dry_ends_before;
            reg_write(CAP_CTRL, 32'h1);
            #(150_000_000);
            if (round == 0) begin
                #($urandom_range(1, 9000));
            end else if (round == 1) begin
                do @(posedge sdram_clk);
                while (dut.u_writer.owed != 0 || dut.u_writer.cmd_valid || dut.u_writer.level_min >= 330);
            end else begin
                do @(posedge sdram_clk);
                while (!(dut.u_writer.cmd_valid && dut.u_writer.cmd_ready));
                repeat ($urandom_range(0, 300)) @(posedge sdram_clk);
            end
            dry_ends_before = dry_ends;
            word_rst_n = 1'b0;
            repeat ((round == 2) ? $urandom_range(100, 300) : $urandom_range(4, 10)) @(posedge word_clk);
            word_rst_n <= 1'b1;
            wait_capture_end(100);
            if (!(capture_cause == CAUSE_RESTART || (round != 1 && capture_cause == CAUSE_LOST)) ||
                capture_length == 0) begin
                err_reset++;
                $display("word reset: cause %0d, length %0d", capture_cause, capture_length);
            end
            if (round == 2 && (capture_cause != CAUSE_LOST || dry_ends == dry_ends_before)) begin
                err_dry_pull++;
                $display("word reset held past a burst: cause %0d, %0d dry pulls ending the capture",
                         capture_cause, dry_ends - dry_ends_before);
            end
            replay_and_check(0, 0, capture_length, "capture cut by a word reset", 1'b1);
        end

        // RETRAIN IN MID-CAPTURE
        // The stream stops without a reset or a frame error, as on a retrain,
        // and resumes after a gap.
        retrain_in_capture(1'b0);
        retrain_in_capture(1'b1);

        // CORE RESET ALONE IN MID-REPLAY
        core_reset_in_replay();

        finish_run();
    end

    // Without auto-restart the capture ends with cause 6 before the gap. With
    // it, the capture starts again at word 0 on the samples after the gap.
    task automatic retrain_in_capture(bit auto_restart);
        logic [31:0] value;
        int unsigned stop_n;
        int unsigned resume_n;
        reg_write(CAP_CTRL, auto_restart ? 32'h5 : 32'h1);
        // Sample stop_n still leaves in the clock that stops the stream when
        // that clock is a sample clock.
        #(150_000_000);
        #($urandom_range(1, 9000));
        @(posedge word_clk);
        stream_on    <= 1'b0;
        lvds_trained <= 1'b0;
        stop_n = source_n + (word_phase ? 1 : 0);
        #($urandom_range(2_000_000, 20_000_000));
        @(posedge word_clk);
        lvds_trained <= 1'b1;
        repeat ($urandom_range(0, 30)) @(posedge word_clk);
        stream_on <= 1'b1;
        resume_n = source_n;
        if (auto_restart) begin
            #(100_000_000);
            reg_read(CAP_STATUS, value);
            if (value[1:0] != 2'd2 || value[6:4] != 3'd0) begin
                err_restart++;
                $display("retrain with auto-restart: status %h", value);
            end
            reg_write(CAP_CTRL, 32'h2);
        end
        wait_capture_end(100);
        if (capture_cause != (auto_restart ? CAUSE_HOST : CAUSE_RESTART) || capture_length == 0) begin
            err_restart++;
            $display("retrain: cause %0d, length %0d", capture_cause, capture_length);
        end
        replay_and_check(0, 0, capture_length, auto_restart ? "capture restarted after a retrain" :
                         "capture ended by a retrain", 1'b1);
        if (!auto_restart && capture_base + capture_length > stop_n) begin
            err_restart++;
            $display("retrain: capture from %0d to %0d runs past the stop at %0d", capture_base,
                     capture_base + capture_length, stop_n);
        end
        if (auto_restart && capture_base < resume_n) begin
            err_restart++;
            $display("retrain: restarted capture begins at %0d, before the resume at %0d", capture_base, resume_n);
        end
    endtask

    // LEVEL SEEN BY THE WRITER
    // The level may lag the entries held between the capture FIFOs and the
    // writer, but must never exceed them by more than the one entry the
    // writer can take while it is registered. A reset of either side voids
    // the levels in flight for a few clocks.
    int holdoff;
    int level_checks;

    function automatic int entries_held();
        logic [9:0] far_stored;
        logic [4:0] near_stored;
        far_stored  = dut.u_link.u_fifo_a.wbin - dut.u_link.u_fifo_a.rbin;
        near_stored = dut.u_link.near_write - dut.u_link.near_read;
        return int'(far_stored) + int'(dut.u_link.u_fifo_a.ram_valid) + int'(dut.u_link.u_fifo_a.out_valid) +
               $countones(dut.u_link.hop_valid) + int'(near_stored) + $countones(dut.u_link.slot_valid);
    endfunction

    always @(posedge sdram_clk) begin
        int held;
        held = entries_held();
        if (!dut.u_link.u_fifo_a.rside_rst_n || !dut.u_link.u_fifo_a.wside_rst_n || !dut.u_link.near_ready ||
            !dut.u_link.reset_chain[4])
            holdoff = 12;
        else if (holdoff > 0)
            holdoff--;
        else begin
            level_checks++;
            if (dut.u_link.fifo_level > held + 1 || dut.u_link.fifo_level + 8 < held) begin
                err_level++;
                if (err_level < 5)
                    $display("%t: writer sees a level of %0d with %0d entries held", $time,
                             dut.u_link.fifo_level, held);
            end
        end
    end

    // CREDIT LOOP
    // Far credits, entries in the hops and the near FIFO, and credits on
    // their way back always add up to the near FIFO depth once every hop is
    // out of reset. The overflow flag must never rise.
    int credit_checks;

    always @(posedge sdram_clk) begin
        int total;
        total = int'(dut.u_link.credits) + $countones(dut.u_link.hop_valid) + int'(dut.u_link.near_held) +
                $countones(dut.u_link.credit_hop);
        if (&dut.u_link.reset_chain) begin
            credit_checks++;
            if (total != 16) begin
                err_credit++;
                if (err_credit < 5)
                    $display("%t: %0d credits in the capture link, expected 16", $time, total);
            end
        end
        if (dut.u_link.near_overflow) begin
            err_credit++;
            if (err_credit < 5)
                $display("%t: near FIFO overflow flag set", $time);
        end
    end

    // SDRAM RESET ENTRY AND RELEASE
    // Every reset group of capture and replay enters reset in the time step
    // in which sdram_arst_n falls, and all leave it in the second sdram_clk
    // edge after sdram_rst_n rises, so the two controllers stay in lockstep.
    int        reset_entries;
    int        reset_releases;
    time       group_fall [8];
    time       group_rise [8];
    wire [7:0] group_rst_n;

    for (genvar g = 0; g < 8; g++) begin : reset_taps
        assign group_rst_n[g] = dut.reset_group[g].u_local.rst_n;
        always @(negedge dut.reset_group[g].u_local.rst_n) group_fall[g] = $time;
        always @(posedge dut.reset_group[g].u_local.rst_n) group_rise[g] = $time;
    end

    always @(negedge dut.sdram_arst_n) begin
        time entry;
        entry = $time;
        #1;
        reset_entries++;
        for (int g = 0; g < 8; g++)
            if (group_fall[g] != entry || group_rst_n[g]) begin
                err_release++;
                $display("%t: reset group %0d entered reset at %0t, sdram_arst_n fell at %0t", $time, g,
                         group_fall[g], entry);
            end
    end

    // The value given at time zero is no release
    always @(posedge dut.sdram_rst_n)
        if ($time > 0) begin
            time second_edge;
            @(posedge sdram_clk);
            @(negedge sdram_clk);
            if (group_rst_n != 8'h00) begin
                err_release++;
                $display("%t: reset groups %b released one sdram_clk edge after sdram_rst_n", $time, group_rst_n);
            end
            @(posedge sdram_clk);
            second_edge = $time;
            @(negedge sdram_clk);
            reset_releases++;
            for (int g = 0; g < 8; g++)
                if (group_rise[g] != second_edge || !group_rst_n[g]) begin
                    err_release++;
                    $display("%t: reset group %0d released at %0t, expected %0t", $time, g, group_rise[g],
                             second_edge);
                end
        end

    // REPLAY READ ISSUE
    // A read is seen at the edge that raises the reader's command or loads a
    // new one after a handshake. The words owed are counted here from the
    // reads and the returned words, and the FIFO contents from the pointers,
    // so the check does not lean on the reader's own room test.
    int          issue_checks;
    int          owed_words;
    bit          reader_valid_before;
    bit          reader_ready_before;
    logic [23:0] words_left_before;
    logic [9:0]  stored_before [2];
    bit          returned_before;
    bit          replay_reset_by_core;           // a core reset met the running replay

    always @(posedge sdram_clk) begin
        reader_valid_before = dut.u_reader.cmd_valid;
        reader_ready_before = dut.u_reader.cmd_ready;
        words_left_before   = dut.u_reader.words_left;
        stored_before[0]    = dut.u_replay_fifo_a.wbin - dut.u_replay_fifo_a.rbin;
        stored_before[1]    = dut.u_replay_fifo_b.wbin - dut.u_replay_fifo_b.rbin;
        returned_before     = dut.rd_valid;

        if (!dut.u_reader.busy)
            replay_reset_by_core = !core_rst_n;
        else if (!core_rst_n)
            replay_reset_by_core = 1'b1;
        if (dut.u_reader.rst_n && dut.u_reader.deliver && (dut.replay_a_full || dut.replay_b_full) &&
            !replay_reset_by_core) begin
            err_issue++;
            if (err_issue < 5)
                $display("%t: a replay FIFO refused an entry", $time);
        end
    end

    always @(negedge sdram_clk)
        if (!dut.u_reader.rst_n) begin
            owed_words = 0;
        end else begin
            if (dut.u_reader.cmd_valid && (!reader_valid_before || reader_ready_before)) begin
                issue_checks++;
                if (words_left_before == 24'd0 || dut.u_reader.cmd_len == 10'd0 ||
                    int'(stored_before[0]) + owed_words + int'(dut.u_reader.cmd_len) > 512 ||
                    int'(stored_before[1]) + owed_words + int'(dut.u_reader.cmd_len) > 512) begin
                    err_issue++;
                    if (err_issue < 5)
                        $display("%t: read of %0d words issued with %0d words left, %0d owed, %0d and %0d stored",
                                 $time, dut.u_reader.cmd_len, words_left_before, owed_words, stored_before[0],
                                 stored_before[1]);
                end
                owed_words += int'(dut.u_reader.cmd_len);
            end
            owed_words -= int'(returned_before);
        end

    // DRY PULL
    // A pull from the empty write queue of a busy writer stops bursts and
    // entries from the next clock until the capture ends. The capture ends
    // with cause 3 in that clock unless it already had a cause.
    // The clock after a dry pull that ends a capture is counted apart when
    // the link holds the words of a burst and of those owed (1.5 x entries
    // >= owed + 520), since only then could a faulty writer issue there.
    int         dry_pulls;
    int         dry_ends;                        // dry pulls that end a capture
    int         ready_after_dry;                 // of those, a burst's words held in the clock after
    int         writer_owed;                     // words of accepted bursts not yet pulled
    bit         dry_end_before;
    bit         dry_before;
    bit         dry_last;                        // the last edge took a dry pull
    bit         writer_valid_before;
    bit         writer_ready_before;
    bit         push_before;
    bit         after_dry;
    logic [2:0] cause_at_pull;

    always @(posedge sdram_clk) begin
        bit dry;
        if (dry_end_before &&
            3 * entries_held() >= 2 * (writer_owed + 512 * int'(dut.u_writer.cmd_valid) + 520))
            ready_after_dry++;

        dry                 = dut.u_writer.busy && dut.u_writer.wr_pull && dut.u_writer.queue_count == 3'd0;
        dry_end_before      = dry && !dry_before && dut.u_writer.end_cause == 3'd0;
        dry_before          = dry;
        writer_valid_before = dut.u_writer.cmd_valid;
        writer_ready_before = dut.u_writer.cmd_ready;
        push_before         = dut.u_writer.push;

        if (!dut.u_writer.rst_n)
            writer_owed = 0;
        else
            writer_owed += 512 * int'(dut.u_writer.cmd_valid && dut.u_writer.cmd_ready) -
                           int'(dut.u_writer.wr_pull);
    end

    always @(negedge sdram_clk)
        if (!dut.u_writer.rst_n) begin
            dry_last  = 1'b0;
            after_dry = 1'b0;
        end else begin
            if (after_dry && (push_before ||
                              (dut.u_writer.cmd_valid && (!writer_valid_before || writer_ready_before)))) begin
                err_dry_pull++;
                $display("%t: burst issued or entry taken after a dry pull", $time);
            end
            if (dry_last && dut.u_writer.end_cause != ((cause_at_pull == 3'd0) ? 3'(CAUSE_LOST) : cause_at_pull)) begin
                err_dry_pull++;
                $display("%t: cause %0d after a dry pull, %0d before it", $time, dut.u_writer.end_cause,
                         cause_at_pull);
            end
            if (dry_before) begin
                if (!dry_last) dry_pulls++;
                if (dut.u_writer.end_cause == 3'd0) dry_ends++;
                cause_at_pull = dut.u_writer.end_cause;
                after_dry     = 1'b1;
            end
            dry_last = dry_before;
            if (!dut.u_writer.busy) after_dry = 1'b0;
        end

    // FIFO OUTPUTS MOVE ONLY AT EDGES
    // A reset of the other domain must reach the capture and replay FIFO
    // flags at an edge of the clock that reads them, because the credit
    // count, the hops and the reader's registers are not cleared with it.
    time last_sdram_edge = 0;
    time last_core_edge = 0;

    always @(posedge sdram_clk) last_sdram_edge = $time;
    always @(posedge core_clk) last_core_edge = $time;

    always @(dut.u_link.far_pop or dut.u_link.far_a_level or dut.u_link.far_b_level or
             dut.replay_a_full or dut.replay_b_full or dut.replay_a_level or dut.replay_b_level)
        if (sdram_rst_n && $time != last_sdram_edge && $time > 0) begin
            err_credit++;
            $display("%t: an sdram_clk FIFO flag changed between sdram_clk edges", $time);
        end

    always @(dut.replay_a_empty or dut.replay_b_empty)
        if (core_rst_n && $time != last_core_edge && $time > 0) begin
            err_credit++;
            $display("%t: a core_clk FIFO flag changed between core_clk edges", $time);
        end

    // The replay must stop rather than deliver a stream with a hole, and a
    // register access in the first core clock after the reset is answered.
    task automatic core_reset_in_replay();
        logic [31:0] value;
        int          count;
        received_n.delete();
        receiving = 1'b1;
        reg_write(REPLAY_START, 0);
        reg_write(REPLAY_LENGTH, 0);
        reg_write(REPLAY_CTRL, 32'h1);
        #(100_000_000);
        #($urandom_range(1, 19000));
        core_rst_n = 1'b0;
        repeat ($urandom_range(3, 10)) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        #1;
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = REPLAY_STATUS;
        count    = 0;
        while (!reg_ack && count < 200) begin
            @(posedge core_clk);
            #1;
            count++;
        end
        if (!reg_ack) begin
            err_reset++;
            $display("no answer to the first access after the core reset");
        end
        @(posedge core_clk);
        #1;
        reg_req = 1'b0;
        #(50_000_000);
        receiving = 1'b0;
        reg_read(REPLAY_STATUS, value);
        if (value[2:0] != 3'b100) begin
            err_reset++;
            $display("replay status after the core reset %h", value);
        end
        for (int k = 0; k < received_n.size(); k++)
            if (received_n[k] != ((capture_base + k) & 22'h3FFFFF)) begin
                err_reset++;
                $display("core reset: sample %0d is n %0d, expected %0d", k, received_n[k],
                         (capture_base + k) & 22'h3FFFFF);
                break;
            end
        $display("%t: core reset: %0d samples before it in order", $time, received_n.size());
    endtask

    task automatic finish_run();
        logic [31:0] value;
        reg_read(SDRAM_STATUS, value);
        if (value[3]) begin
            err_credit++;
            $display("SDRAM_STATUS %h reports a near FIFO overflow", value);
        end
        if (part_a.error_count != 0 || part_b.error_count != 0) err_model++;
        if (received_bad != 0) begin
            err_replay++;
            $display("%0d samples with ports out of line", received_bad);
        end
        if (dut.lockstep_error) err_model++;
        $display("refreshes %0d and %0d, simulated %0d us", part_a.refresh_count, part_b.refresh_count,
                 $time / 1_000_000);
        report();
        $finish;
    endtask

    // WATCHDOG
    // The scenarios take 14.1 ms. A full-depth run captures 5,592,404 samples
    // per port in 109 ms and replays them at 12.8 Msps, 546 ms in all.
    initial begin
        if (fulldepth)
            #(64'd1_200_000_000_000);
        else
            #(64'd24_000_000_000);
        $display("FAIL watchdog: no end after %0t", $time);
        $fatal(1, "tb_capture_replay timed out");
    end

    // REPORT
    task automatic report();
        int passed = 0;
        int failed = 0;
        check("register accesses and refusals", err_register, passed, failed);
        check("capture length and end cause", err_capture, passed, failed);
        check("replay without lost, repeated or shifted samples", err_replay, passed, failed);
        // The full-depth scenario is one capture to the end and its replay,
        // so the checks of the other scenarios are reported as not run.
        if (fulldepth) begin
            not_run("refresh in every state");
            not_run("sdram reset alone and the access after it");
            not_run("capture ended or restarted by a retrain");
        end else begin
            check("refresh in every state", err_refresh, passed, failed);
            check("sdram reset alone and the access after it", err_reset, passed, failed);
            check("capture ended or restarted by a retrain", err_restart, passed, failed);
        end
        check("capture level never above the entries held", err_level + (level_checks == 0), passed, failed);
        check("SDRAM models and controller lockstep", err_model, passed, failed);
        check("capture link keeps 16 credits, no near FIFO overflow, FIFO flags move only at edges",
              err_credit + (credit_checks == 0), passed, failed);
        $display("%0d sdram reset entries, %0d releases, %0d replay reads, %0d dry pulls (%0d ending a capture, %0d of those with a burst held in the clock after) checked",
                 reset_entries, reset_releases, issue_checks, dry_pulls, dry_ends, ready_after_dry);
        check("sdram reset groups enter reset with sdram_arst_n and leave it together two clocks after sdram_rst_n",
              err_release + (reset_entries == 0) + (reset_releases == 0), passed, failed);
        check("replay reads issued with words left, a nonzero length and room for the words owed, no FIFO refusal",
              err_issue + (issue_checks == 0), passed, failed);
        if (fulldepth)
            check("no dry pull in the full-depth capture, whose word side is never reset",
                  dry_pulls + err_dry_pull, passed, failed);
        else
            check("a capture ended by a dry pull, no burst or entry after a dry pull, which ends the capture with cause 3",
                  err_dry_pull + (dry_pulls == 0) + (dry_ends == 0), passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_capture_replay failed");
    endtask

    task automatic not_run(string name);
        $display("NOT RUN %s (not part of the full-depth scenario)", name);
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
