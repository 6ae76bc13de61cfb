`timescale 1ps / 1fs

module tb_lvds;

localparam real CORE_PS = 19531.25;
localparam real LOSS_BOUND_PS = 12 * CORE_PS;
localparam [23:0] LVDS_BASE = 24'h010000;
localparam [23:0] MONITOR_BASE = 24'h000100;

// LVDS registers
localparam [23:0] CTRL = 24'h000;
localparam [23:0] STATUS = 24'h004;
localparam [23:0] FRAME_ERR_COUNT = 24'h008;
localparam [23:0] LANE_STATUS = 24'h040;

// Monitor registers
localparam [23:0] MON_STATUS = 24'h00;
localparam [23:0] MON_LOST = 24'h04;
localparam [23:0] MON_LOSS_COUNT = 24'h08;
localparam [23:0] MON_RESTART_COUNT = 24'h0C;

// CHECKS
int passed = 0;
int failed = 0;

task automatic check(bit condition, string name);
    if (condition)
        passed++;
    else begin
        failed++;
        $display("FAIL at %0.3f us: %s", $realtime / 1.0e6, name);
    end
endtask

// CLOCKS AND RESETS
logic osc = 1'b0;
always #(19531.25) osc = ~osc;

logic       rst_btn_n = 1'b0;
logic [3:0] sys_reset_req = 4'b0;
wire        pll_lock;
wire        sdram_clk;
wire        core_clk;
wire        word_clk;
wire        word_rst_n;
wire        core_rst_n;
wire        sdram_rst_n;
wire        usb_rst_n;
wire        word_arst_n;

EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_DIV(4),
    .CLKOS2_DIV(10),
    .CLKOP_CPHASE(3),
    .CLKOS2_CPHASE(9),
    .CLKOS2_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
) pll (
    .CLKI(osc), .CLKFB(sdram_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(sdram_clk), .CLKOS(), .CLKOS2(core_clk), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
);

reset_ctrl resets (
    .ref_clk(osc),
    .rst_btn_n(rst_btn_n),
    .pll_lock(pll_lock),
    .core_clk(core_clk),
    .sys_reset_req(sys_reset_req),
    .word_hold_n(word_arst_n),
    .word_clk(word_clk),
    .sdram_clk(sdram_clk),
    .usb_clk(osc),
    .word_rst_n(word_rst_n),
    .sdram_rst_n(sdram_rst_n),
    .core_rst_n(core_rst_n),
    .usb_rst_n(usb_rst_n)
);

// FRONT END AND RECEIVER
wire        lvds_clk;
wire        lvds_frame;
wire [11:0] lvds_data;
wire        lvds_train_req;
wire        eclk_stop;
wire        eclk_div_rst;
wire        lvds_alive;
wire        trained;
wire        cap_valid;
wire [95:0] cap_data;
wire        cap_frame_err;
wire        lvds_lost;
wire        lvds_ready;

lvds_source source (
    .clk_out(lvds_clk),
    .frame_out(lvds_frame),
    .data_out(lvds_data),
    .train_req(lvds_train_req)
);

// Word-side register port, from reg_cdc or driven directly
logic        direct = 1'b0;
logic        direct_req = 1'b0;
logic        direct_we = 1'b0;
logic [23:2] direct_addr = '0;
wire         far_req;
wire         far_we;
wire  [23:2] far_addr;
wire  [31:0] far_wdata;
wire         word_reg_ack;
wire         word_reg_err;
wire  [31:0] word_reg_rdata;

lvds_rx dut (
    .lvds_clk(lvds_clk),
    .lvds_frame(lvds_frame),
    .lvds_data(lvds_data),
    .lvds_train_req(lvds_train_req),
    .eclk_stop(eclk_stop),
    .eclk_div_rst(eclk_div_rst),
    .word_clk(word_clk),
    .word_rst_n(word_rst_n),
    .alive_arst_n(rst_btn_n & pll_lock),
    .lvds_alive(lvds_alive),
    .trained(trained),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .cap_frame_err(cap_frame_err),
    .reg_req(direct ? direct_req : far_req),
    .reg_we(direct ? direct_we : far_we),
    .reg_addr(direct ? direct_addr[15:2] : far_addr[15:2]),
    .reg_wdata(direct ? 32'd0 : far_wdata),
    .reg_ack(word_reg_ack),
    .reg_err(word_reg_err),
    .reg_rdata(word_reg_rdata)
);

// Core-side register bus, decoded here as the register bank would
logic        bus_req = 1'b0;
logic        bus_we = 1'b0;
logic [23:2] bus_addr = '0;
logic [31:0] bus_wdata = '0;
wire         bridge_ack;
wire         bridge_err;
wire  [31:0] bridge_rdata;
wire         monitor_ack;
wire         monitor_err;
wire  [31:0] monitor_rdata;
wire         to_lvds = (bus_addr[23:16] == 8'h01);
wire         to_monitor = (bus_addr[23:8] == 16'h0001);

reg_cdc #(
    .TIMEOUT(64)
) bridge (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reg_req(bus_req & to_lvds),
    .reg_we(bus_we),
    .reg_addr(bus_addr),
    .reg_wdata(bus_wdata),
    .reg_ack(bridge_ack),
    .reg_err(bridge_err),
    .reg_rdata(bridge_rdata),
    .far_clk(word_clk),
    .far_rst_n(word_rst_n),
    .far_reg_req(far_req),
    .far_reg_we(far_we),
    .far_reg_addr(far_addr),
    .far_reg_wdata(far_wdata),
    .far_reg_ack(word_reg_ack & ~direct),
    .far_reg_err(word_reg_err),
    .far_reg_rdata(word_reg_rdata)
);

lvds_clock_monitor monitor (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lvds_alive(lvds_alive),
    .lvds_trained(trained),
    .word_arst_n(word_arst_n),
    .eclk_stop(eclk_stop),
    .eclk_div_rst(eclk_div_rst),
    .lvds_lost(lvds_lost),
    .lvds_ready(lvds_ready),
    .reg_req(bus_req & to_monitor),
    .reg_we(bus_we),
    .reg_offset(bus_addr[7:2]),
    .reg_wdata(bus_wdata),
    .reg_ack(monitor_ack),
    .reg_err(monitor_err),
    .reg_rdata(monitor_rdata)
);

// REGISTER ACCESS
task automatic bus_access(input bit we, input logic [23:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err);
    int waited;

    @(posedge core_clk);
    bus_req <= 1'b1;
    bus_we <= we;
    bus_addr <= address[23:2];
    bus_wdata <= wdata;
    waited = 0;
    do begin
        @(posedge core_clk);
        waited++;
    end while (!(bridge_ack || monitor_ack) && waited < 1000);
    bus_req <= 1'b0;
    err = (waited >= 1000) || (to_lvds ? bridge_err : monitor_err);
    rdata = to_lvds ? bridge_rdata : monitor_rdata;
    if (waited >= 1000)
        $display("register access to %h never answered", address);
endtask

task automatic reg_read(input logic [23:0] address, output logic [31:0] rdata, output bit err);
    bus_access(1'b0, address, 32'd0, rdata, err);
endtask

task automatic reg_write(input logic [23:0] address, input logic [31:0] wdata, output bit err);
    logic [31:0] unused;
    bus_access(1'b1, address, wdata, unused, err);
endtask

// Retries until the word side answers, because reg_cdc refuses while it settles
task automatic lvds_read(input logic [23:0] offset, output logic [31:0] rdata);
    bit err;
    for (int attempt = 0; attempt < 20; attempt++) begin
        reg_read(LVDS_BASE + offset, rdata, err);
        if (!err)
            return;
    end
    check(1'b0, $sformatf("LVDS register %h readable", offset));
endtask

task automatic monitor_read(input logic [23:0] offset, output logic [31:0] rdata);
    bit err;
    reg_read(MONITOR_BASE + offset, rdata, err);
    check(!err, $sformatf("monitor register %h readable", offset));
endtask

// SAMPLE CHECKER
// Every unflagged sample must be the next one the source sent after its last training sample.
bit     checking = 1'b1;
longint matched = 0;
longint mismatched = 0;
longint flagged = 0;
longint unflagged_after_flag = 0;
bit     after_flag = 1'b0;

always @(posedge word_clk) begin
    if (checking && cap_valid) begin
        if (cap_frame_err) begin
            flagged++;
            after_flag = 1'b1;
        end else if (source.sent.size() == 0) begin
            mismatched++;
            if (mismatched <= 4)
                $display("sample %h received with nothing sent", cap_data);
        end else begin
            logic [95:0] expected;
            expected = source.sent.pop_front();
            if (after_flag)
                unflagged_after_flag++;
            if (expected == cap_data)
                matched++;
            else begin
                mismatched++;
                if (mismatched <= 4)
                    $display("sample %h received, %h sent", cap_data, expected);
            end
        end
    end
    if (source.training)
        after_flag = 1'b0;
end

// Capture marks the first sample after a stop of the stream on the trained
// level, so every gap of more than one sample period must see trained low or
// the word reset.
int  stream_gaps = 0;
int  unmarked_gaps = 0;
int  idle_clocks = 0;
bit  stop_seen = 1'b0;
bit  stream_seen = 1'b0;

always @(posedge word_clk) begin
    if (!trained || !word_rst_n)
        stop_seen = 1'b1;
    if (cap_valid) begin
        if (stream_seen && idle_clocks > 1) begin
            stream_gaps++;
            if (!stop_seen)
                unmarked_gaps++;
        end
        stream_seen = 1'b1;
        idle_clocks = 0;
        stop_seen = 1'b0;
    end else begin
        idle_clocks++;
    end
end

// A loss raised while the test does not expect one
bit     loss_expected = 1'b0;
int     unexpected_losses = 0;

always @(posedge core_clk) begin
    if (monitor.loss && !loss_expected)
        unexpected_losses++;
end

// Time from the clock stop to the loss flag
realtime lost_seen = 0.0;
always @(posedge lvds_lost)
    lost_seen = $realtime;

// SETUP
string   test_name;
int      seed = 1;
real     ppm = 0.0;
int      train_min = 2048;
real     run_us = 3000.0;
string   files;
int      rng;

function automatic int next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >>> 17);
    rng = rng ^ (rng << 5);
    return rng & 32'h7FFF_FFFF;
endfunction

task automatic setup_source();
    real skew [14];
    string line;

    rng = seed * 7919 + 17;
    line = "";
    for (int pair = 0; pair < 14; pair++) begin
        skew[pair] = (next_random() % 2442);
        source.skew_ps[pair] = skew[pair];
        line = {line, $sformatf(" %0.0f", skew[pair])};
    end
    source.ppm = ppm;
    source.train_min = train_min;
    $display("test %s seed %0d ppm %0.1f train_min %0d skew ps:%s", test_name, seed, ppm, train_min, line);
endtask

// Power-up to the first data sample
task automatic boot(realtime limit_ps);
    realtime start;

    setup_source();
    if (files.len() > 0)
        source.load_files(files);
    #(1000000.0 + (seed % 97) * 1373.0);
    source.start();
    rst_btn_n = 1'b1;
    start = $realtime;
    wait_data(limit_ps, "link up after power-up");
    $display("first data sample at %0.1f us", $realtime / 1.0e6);
endtask

task automatic wait_data(realtime limit_ps, string name);
    realtime start;
    start = $realtime;
    while (!(lvds_ready && cap_valid && !cap_frame_err) && $realtime - start < limit_ps)
        @(posedge core_clk or posedge word_clk);
    check(lvds_ready && cap_valid, name);
endtask

task automatic wait_samples(longint count);
    longint  target;
    realtime start;

    target = matched + count;
    start = $realtime;
    while (matched < target && mismatched == 0 && $realtime - start < count * 60.0e3 + 1.0e9)
        @(posedge core_clk);
endtask

// The stop time is set when the source schedules the dropout
task automatic wait_stop();
    while (source.stop_time == 0.0)
        @(posedge core_clk);
    while ($realtime < source.stop_time)
        @(posedge core_clk);
endtask

task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
endtask

// Link status through the registers
task automatic check_link(string name);
    logic [31:0] value;
    int narrow;
    int slip;

    lvds_read(STATUS, value);
    check(value[12:0] == 13'h1FFF && value[16] && value[17] && !value[18],
          $sformatf("%s: all lanes trained and in data mode (status %h)", name, value));
    narrow = 0;
    for (int lane = 0; lane < 13; lane++) begin
        lvds_read(LANE_STATUS + 4 * lane, value);
        slip = (lane == 12) ? int'(value[19:16]) : int'($signed(value[19:16]));
        $display("lane %2d: tap %3d eye %3d slip %2d trained %0d", lane, value[6:0], value[15:8],
                 slip, value[24]);
        if (value[15:8] < 16 || !value[24])
            narrow++;
    end
    check(narrow == 0, $sformatf("%s: every lane trained with an eye of 16 taps or more", name));
endtask

task automatic check_monitor(int losses, int restarts, bit sticky, string name);
    logic [31:0] value;

    monitor_read(MON_LOSS_COUNT, value);
    check(value == losses, $sformatf("%s: loss count %0d, expected %0d", name, value, losses));
    monitor_read(MON_RESTART_COUNT, value);
    check(value == restarts, $sformatf("%s: restart count %0d, expected %0d", name, value, restarts));
    monitor_read(MON_LOST, value);
    check(value[0] == sticky, $sformatf("%s: sticky lost flag %0d", name, value[0]));
endtask

task automatic check_samples(string name);
    check(mismatched == 0, $sformatf("%s: %0d samples matched, %0d mismatched", name, matched, mismatched));
endtask

// TESTS
task automatic test_align();
    logic [31:0] value;
    bit err;

    boot(400.0e6 + train_min * 19531.25);
    wait_samples(4000);
    check_samples("alignment");
    check(matched >= 4000, "alignment: 4000 samples received");
    check(flagged == 0, "alignment: no frame error");
    check_link("alignment");
    check_monitor(0, 1, 1'b0, "alignment");

    // Register decode
    reg_read(LVDS_BASE + 24'h00C, value, err);
    check(err, "LVDS undefined offset refused");
    reg_write(LVDS_BASE + STATUS, 32'd0, err);
    check(err, "LVDS status write refused");
    reg_write(MONITOR_BASE + MON_LOSS_COUNT, 32'd0, err);
    check(err, "monitor count write refused");
    reg_read(MONITOR_BASE + 24'h10, value, err);
    check(err, "monitor undefined offset refused");
    monitor_read(MON_STATUS, value);
    check(value[1:0] == 2'b11 && !value[2], $sformatf("monitor status %h shows link up and ready", value));

    // Training held by the override, then released
    reg_write(LVDS_BASE + CTRL, 32'h3, err);
    check(!err, "retrain with override accepted");
    wait_core(20000);
    lvds_read(STATUS, value);
    check(value[16] && !value[17] && value[18], $sformatf("override holds training after alignment (status %h)", value));
    check(!cap_valid && lvds_train_req && source.training, "no sample while training is held");
    matched = 0;
    reg_write(LVDS_BASE + CTRL, 32'h0, err);
    wait_data(100.0e6, "data after the override is cleared");
    wait_samples(2000);
    check_samples("after retrain");
    check(matched >= 2000, "after retrain: 2000 samples received");
    check(unexpected_losses == 0, "no loss flagged");
endtask

// Design-review R1: no false loss over a long run, then a real loss within the bound
task automatic test_long();
    realtime run_start;

    boot(500.0e6 + train_min * 19531.25);
    run_start = $realtime;
    while ($realtime - run_start < run_us * 1.0e6 && mismatched == 0)
        @(posedge core_clk);
    $display("long run: %0d samples in %0.0f us", matched, run_us);
    check_samples("long run");
    check(matched > longint'(run_us * 51.2 * 0.99), $sformatf("long run: %0d samples in %0.0f us", matched, run_us));
    check(unexpected_losses == 0 && !lvds_lost, "long run: no loss flagged");
    check_monitor(0, 1, 1'b0, "long run");

    loss_expected = 1'b1;
    checking = 1'b0;
    source.dropout(20.0e6, 0, 1'b1);
    wait_stop();
    wait_core(100);
    $display("loss flagged %0.1f ns after the clock stopped", (lost_seen - source.stop_time) / 1000.0);
    check(lvds_lost && lost_seen > source.stop_time && lost_seen - source.stop_time <= LOSS_BOUND_PS,
          $sformatf("real loss flagged %0.1f ns after the clock stopped", (lost_seen - source.stop_time) / 1000.0));
    check_monitor(1, 1, 1'b1, "after loss");
endtask

// A 1 us dropout, then recovery and retraining without reconfiguration
task automatic test_dropout();
    logic [31:0] value;
    bit err;

    boot(400.0e6 + train_min * 19531.25);
    wait_samples(1000);
    check_samples("before dropout");

    loss_expected = 1'b1;
    source.dropout(1.0e6, 0, 1'b0);
    wait_stop();
    wait_core(200);
    $display("loss flagged %0.1f ns after the clock stopped", (lost_seen - source.stop_time) / 1000.0);
    check(lvds_lost && lost_seen > source.stop_time && lost_seen - source.stop_time <= LOSS_BOUND_PS,
          $sformatf("1 us dropout flagged %0.1f ns after the clock stopped", (lost_seen - source.stop_time) / 1000.0));
    check(!word_rst_n, "word domain held in reset");
    check_samples("up to the dropout");

    matched = 0;
    wait_data(500.0e6, "data after recovery");
    loss_expected = 1'b0;
    wait_samples(2000);
    check_samples("after recovery");
    check(matched >= 2000, "after recovery: 2000 samples received");
    check_link("after recovery");
    check_monitor(1, 2, 1'b1, "after recovery");

    reg_write(MONITOR_BASE + MON_LOST, 32'h1, err);
    check(!err, "sticky flag write accepted");
    monitor_read(MON_LOST, value);
    check(value[0] == 1'b0, "sticky flag cleared by write");
    check(unexpected_losses == 0, "no further loss flagged");
endtask

// A short dropout that shifts the stream by three bits
task automatic test_slip();
    logic [31:0] value;

    boot(400.0e6 + train_min * 19531.25);
    wait_samples(1000);
    check_samples("before the slip");

    source.dropout(10.0e3, 3, 1'b0);
    wait_stop();
    while (flagged == 0 && $realtime < source.stop_time + 10.0e6)
        @(posedge core_clk);
    check(flagged == 1, "three-bit slip flagged by a frame error");
    check_samples("up to the frame error");

    matched = 0;
    wait_data(200.0e6, "data after the frame error");
    wait_samples(2000);
    check_samples("after the frame error");
    check(matched >= 2000, "after the frame error: 2000 samples received");
    check(unflagged_after_flag == 0, "no sample between the frame error and retraining");
    lvds_read(FRAME_ERR_COUNT, value);
    check(value == 1, $sformatf("frame error count %0d", value));
    check_monitor(0, 1, 1'b0, "after the slip");
    check(unexpected_losses == 0, "no loss flagged for a 10 ns dropout");
endtask

// Word-domain reset alone in mid-traffic, with accesses in the first clock after it
task automatic test_word_reset();
    logic [31:0] value;
    bit err;
    int stray;

    boot(400.0e6 + train_min * 19531.25);
    wait_samples(1000);
    check_samples("before the word reset");

    // Reset through reg_cdc
    @(posedge core_clk);
    sys_reset_req[0] <= 1'b1;
    @(posedge core_clk);
    sys_reset_req[0] <= 1'b0;
    wait (!word_rst_n);
    stray = 0;
    fork
        begin
            reg_read(LVDS_BASE + CTRL, value, err);
            check(err, "access during the word reset refused");
        end
        begin
            while (!word_rst_n) begin
                @(posedge word_clk);
                if (cap_valid)
                    stray++;
            end
        end
    join
    check(stray == 0, "no sample during the word reset");
    wait (word_rst_n);
    reg_read(LVDS_BASE + CTRL, value, err);
    check(err || value == 32'd0, $sformatf("first access after the word reset: err %0d value %h", err, value));
    lvds_read(CTRL, value);
    check(value == 32'd0, "control register back at its reset value");
    lvds_read(FRAME_ERR_COUNT, value);
    check(value == 32'd0, "frame error count back at zero");

    matched = 0;
    wait_data(300.0e6, "data after the word reset");
    wait_samples(1000);
    check_samples("after the word reset");

    // Reset with a direct access in the first word clock after it
    @(posedge core_clk);
    sys_reset_req[0] <= 1'b1;
    @(posedge core_clk);
    sys_reset_req[0] <= 1'b0;
    wait (!word_rst_n);
    direct = 1'b1;
    @(posedge word_rst_n);
    direct_req <= 1'b1;
    direct_we <= 1'b0;
    direct_addr <= STATUS[23:2];
    @(posedge word_clk);
    @(negedge word_clk);
    check(word_reg_ack && !word_reg_err && word_reg_rdata[18] && word_reg_rdata[12:0] == 13'd0,
          $sformatf("status read in the first word clock after reset: ack %0d err %0d data %h",
                    word_reg_ack, word_reg_err, word_reg_rdata));
    direct_req <= 1'b0;
    @(posedge word_clk);
    direct = 1'b0;

    matched = 0;
    wait_data(300.0e6, "data after the second word reset");
    wait_samples(1000);
    check_samples("after the second word reset");
    check_monitor(0, 1, 1'b0, "word resets");
    check(unexpected_losses == 0, "word reset not taken for a lost clock");
endtask

// Samples from lane<l>.in files
task automatic test_files();
    boot(400.0e6 + train_min * 19531.25);
    wait_samples(6000);
    check_samples("file samples");
    check(matched >= 6000, "file samples: 6000 received");
    check(source.use_files, "source read the sample files");
endtask

initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "align";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("train_min=%d", train_min));
    void'($value$plusargs("run_us=%f", run_us));
    if (!$value$plusargs("files=%s", files))
        files = "";

    case (test_name)
    "align":      test_align();
    "long":       test_long();
    "dropout":    test_dropout();
    "slip":       test_slip();
    "word_reset": test_word_reset();
    "files":      test_files();
    default:      check(1'b0, {"known test name ", test_name});
    endcase

    check(unmarked_gaps == 0, $sformatf("%0d of %0d gaps in the sample stream without trained low",
                                        unmarked_gaps, stream_gaps));
    if (test_name == "dropout" || test_name == "slip" || test_name == "word_reset")
        check(stream_gaps > 0, "the sample stream stopped and resumed");
    $display("%0d gaps in the sample stream", stream_gaps);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
        $fatal(1, "tb_lvds %s failed", test_name);
    $finish;
end

// WATCHDOG
// Every test boots and trains within 1 ms plus the training pattern, and the
// long test then runs for run_us, so twice that is never reached.
initial begin
    realtime limit;
    #1;
    limit = 2.0 * (1.0e9 + train_min * 19531.25 + (test_name == "long" ? run_us * 1.0e6 : 0.0));
    #(limit);
    check(1'b0, $sformatf("watchdog: finished within %0.0f us of simulated time", limit / 1.0e6));
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "tb_lvds timed out");
end

endmodule
