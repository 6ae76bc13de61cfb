// Prototype top level: pins, clocks, resets, LVDS capture, SDRAM capture and replay, USB bridge and the core.
module gowanda_top #(
    parameter PIN_CLK_CPHASE = 4,                // sdram_pin_clk 135 degrees: 1.5 VCO cycles after CLKOP
    parameter PIN_CLK_FPHASE = 4,
    parameter SDRAM_INIT     = 25600,            // SDRAM power-up wait, sdram clocks
    parameter STEADY_TIME    = 5120              // LVDS clock steady before restart, core clocks
) (
    // REFERENCE AND BOARD
    input  wire        clk_ref,
    input  wire        rst_btn_n,
    output wire [3:0]  led,
    output wire        lvds_lost_flag,

    // LVDS FRONT END
    input  wire        lvds_clk_p,
    input  wire        lvds_frame_p,
    input  wire [11:0] lvds_data_p,
    output wire        lvds_train_req,

    // SDRAM A
    output wire        sda_clk,
    output wire        sda_cke,
    output wire        sda_cs_n,
    output wire        sda_ras_n,
    output wire        sda_cas_n,
    output wire        sda_we_n,
    output wire [1:0]  sda_ba,
    output wire [11:0] sda_a,
    output wire [3:0]  sda_dqm,
    inout  wire [31:0] sda_dq,

    // SDRAM B
    output wire        sdb_clk,
    output wire        sdb_cke,
    output wire        sdb_cs_n,
    output wire        sdb_ras_n,
    output wire        sdb_cas_n,
    output wire        sdb_we_n,
    output wire [1:0]  sdb_ba,
    output wire [11:0] sdb_a,
    output wire [3:0]  sdb_dqm,
    inout  wire [31:0] sdb_dq,

    // USB FIFO
    input  wire        usb_clk,
    inout  wire [7:0]  usb_d,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n
);

    // PLL
    // 25.6 MHz x 20 = 512 MHz VCO: 128 MHz on CLKOP and CLKOS, 51.2 MHz on CLKOS2.
    wire sdram_clk;
    wire sdram_pin_clk;
    wire core_clk;
    wire pll_lock;

    (* FREQUENCY_PIN_CLKI = "25.6", FREQUENCY_PIN_CLKOP = "128", FREQUENCY_PIN_CLKOS = "128", FREQUENCY_PIN_CLKOS2 = "51.2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(PIN_CLK_CPHASE), .CLKOS_FPHASE(PIN_CLK_FPHASE),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(0)
    ) u_pll (
        .CLKI(clk_ref), .CLKFB(sdram_clk),
        .CLKOP(sdram_clk), .CLKOS(sdram_pin_clk), .CLKOS2(core_clk), .CLKOS3(),
        .LOCK(pll_lock), .INTLOCK(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .REFCLK(), .CLKINTFB()
    );

    // RESETS
    wire       word_clk;
    wire       word_rst_n;
    wire       sdram_rst_n;
    wire       capture_rst_n;
    wire       capture_arst_n;
    wire       core_rst_n;
    wire       usb_rst_n;
    wire [3:0] sys_reset_req;
    wire       word_hold_n;
    wire       alive_rst_n;

    reset_ctrl u_resets (
        .ref_clk(clk_ref), .rst_btn_n(rst_btn_n), .pll_lock(pll_lock),
        .core_clk(core_clk), .sys_reset_req(sys_reset_req), .word_hold_n(word_hold_n),
        .word_clk(word_clk), .sdram_clk(sdram_clk), .usb_clk(usb_clk),
        .word_rst_n(word_rst_n), .sdram_rst_n(sdram_rst_n), .capture_rst_n(capture_rst_n),
        .capture_arst_n(capture_arst_n),
        .core_rst_n(core_rst_n), .usb_rst_n(usb_rst_n)
    );

    // The LVDS alive counter runs from power-on so that a returning clock is
    // seen while the word domain is still held in reset.
    reset_sync u_alive_sync (.clk(word_clk), .arst_n(rst_btn_n), .rst_n(alive_rst_n));

    // LVDS CAPTURE AND CLOCK-LOSS MONITOR
    wire        eclk_stop;
    wire        eclk_div_rst;
    wire        lvds_alive;
    wire        lvds_trained;
    wire        lvds_lost;
    wire        lvds_ready;
    wire        cap_valid;
    wire [95:0] cap_data;
    wire        cap_frame_err;

    wire        lvds_reg_req;
    wire        lvds_reg_we;
    wire [23:2] lvds_reg_addr;
    wire [31:0] lvds_reg_wdata;
    wire        lvds_reg_ack;
    wire        lvds_reg_err;
    wire [31:0] lvds_reg_rdata;

    lvds_rx u_lvds (
        .lvds_clk(lvds_clk_p), .lvds_frame(lvds_frame_p), .lvds_data(lvds_data_p),
        .lvds_train_req(lvds_train_req),
        .eclk_stop(eclk_stop), .eclk_div_rst(eclk_div_rst),
        .word_clk(word_clk), .word_rst_n(word_rst_n), .alive_arst_n(alive_rst_n),
        .lvds_alive(lvds_alive), .trained(lvds_trained),
        .cap_valid(cap_valid), .cap_data(cap_data), .cap_frame_err(cap_frame_err),
        .reg_req(lvds_reg_req), .reg_we(lvds_reg_we), .reg_addr(lvds_reg_addr[15:2]), .reg_wdata(lvds_reg_wdata),
        .reg_ack(lvds_reg_ack), .reg_err(lvds_reg_err), .reg_rdata(lvds_reg_rdata)
    );

    wire        reg_we;
    wire [23:2] reg_addr;
    wire [31:0] reg_wdata;
    wire        clm_reg_req;
    wire        clm_reg_ack;
    wire        clm_reg_err;
    wire [31:0] clm_reg_rdata;

    lvds_clock_monitor #(.STEADY_TIME(STEADY_TIME)) u_monitor (
        .clk(core_clk), .rst_n(core_rst_n),
        .lvds_alive(lvds_alive), .lvds_trained(lvds_trained),
        .word_arst_n(word_hold_n), .eclk_stop(eclk_stop), .eclk_div_rst(eclk_div_rst),
        .lvds_lost(lvds_lost), .lvds_ready(lvds_ready),
        .reg_req(clm_reg_req), .reg_we(reg_we), .reg_offset(reg_addr[7:2]), .reg_wdata(reg_wdata),
        .reg_ack(clm_reg_ack), .reg_err(clm_reg_err), .reg_rdata(clm_reg_rdata)
    );

    // CAPTURE AND REPLAY
    wire        capture_active;
    wire        replay_running;
    wire        replay_first;
    wire        sample_phase;
    wire [3:0]  sample_valid;
    wire [95:0] sample_data;
    wire        cr_reg_req;
    wire        cr_reg_we;
    wire [23:2] cr_reg_addr;
    wire [31:0] cr_reg_wdata;
    wire        cr_reg_ack;
    wire        cr_reg_err;
    wire [31:0] cr_reg_rdata;

    capture_replay #(.INIT_CYCLES(SDRAM_INIT)) u_capture (
        .word_clk(word_clk), .word_rst_n(word_rst_n),
        .cap_valid(cap_valid), .cap_data(cap_data), .cap_frame_err(cap_frame_err), .lvds_trained(lvds_trained),
        .sdram_clk(sdram_clk), .sdram_rst_n(capture_rst_n), .sdram_arst_n(capture_arst_n),
        .sdram_pin_clk(sdram_pin_clk), .lvds_lost(lvds_lost),
        .reg_req(cr_reg_req), .reg_we(cr_reg_we), .reg_addr(cr_reg_addr), .reg_wdata(cr_reg_wdata),
        .reg_ack(cr_reg_ack), .reg_err(cr_reg_err), .reg_rdata(cr_reg_rdata),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .sample_phase(sample_phase),
        .sample_valid(sample_valid), .sample_data(sample_data),
        .capture_active(capture_active), .replay_running(replay_running),
        .replay_first_taken(replay_first),
        .sdram_a_clk(sda_clk), .sdram_a_cke(sda_cke), .sdram_a_cs_n(sda_cs_n), .sdram_a_ras_n(sda_ras_n),
        .sdram_a_cas_n(sda_cas_n), .sdram_a_we_n(sda_we_n), .sdram_a_ba(sda_ba), .sdram_a_a(sda_a),
        .sdram_a_dqm(sda_dqm), .sdram_a_dq(sda_dq),
        .sdram_b_clk(sdb_clk), .sdram_b_cke(sdb_cke), .sdram_b_cs_n(sdb_cs_n), .sdram_b_ras_n(sdb_ras_n),
        .sdram_b_cas_n(sdb_cas_n), .sdram_b_we_n(sdb_we_n), .sdram_b_ba(sdb_ba), .sdram_b_a(sdb_a),
        .sdram_b_dqm(sdb_dqm), .sdram_b_dq(sdb_dq)
    );

    // SYNCHRONIZER CORE
    wire         core_reg_req;
    wire         core_reg_ack;
    wire         core_reg_err;
    wire [31:0]  core_reg_rdata;
    wire         result_valid;
    wire [127:0] result_data;
    wire [3:0]   trace_valid;
    wire [263:0] trace_data;

    // The core's reset reaches about 22,000 flops over the whole die. It is
    // carried on a global line, active high as the flops' LSR pins take it,
    // instead of a fabric net that needs routing in every tile of the core.
    // Its release still comes from the one synchronizer flop, so every flop
    // of the core leaves reset on the same clock. The other blocks of the
    // core domain keep the fabric net, which also feeds the crossings that
    // read the reset.
    wire core_rst_global;
    wire core_lanes_rst_n = ~core_rst_global;

    DCCA u_core_reset_buffer (.CLKI(~core_rst_n), .CE(1'b1), .CLKO(core_rst_global));

    ofdma_sync_core u_core (
        .clk(core_clk), .rst_n(core_lanes_rst_n), .test_mode(1'b0),
        .sample_phase(sample_phase), .sample_valid(sample_valid), .sample_data(sample_data),
        .reg_req(core_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(core_reg_ack), .reg_err(core_reg_err), .reg_rdata(core_reg_rdata),
        .result_valid(result_valid), .result_data(result_data),
        .trace_valid(trace_valid), .trace_data(trace_data)
    );

    // RESULTS AND TRACE
    wire         results_reg_req;
    wire         results_reg_ack;
    wire         results_reg_err;
    wire [31:0]  results_reg_rdata;
    wire         results_rinc;
    wire [127:0] results_rdata;
    wire         results_rempty;
    wire [9:0]   results_rlevel;

    results_fifo u_results (
        .clk(core_clk), .rst_n(core_rst_n),
        .result_valid(result_valid), .result_data(result_data),
        .reg_req(results_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(results_reg_ack), .reg_err(results_reg_err), .reg_rdata(results_reg_rdata),
        .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_inc(results_rinc),
        .rd_data(results_rdata), .rd_empty(results_rempty), .rd_level(results_rlevel)
    );

    wire         trace_reg_req;
    wire         trace_reg_ack;
    wire         trace_reg_err;
    wire [31:0]  trace_reg_rdata;
    wire         trace_done;
    wire [12:0]  trace_length;
    wire [18:0]  trace_first;
    wire         trace_rd_en;
    wire [11:0]  trace_rd_addr;
    wire [35:0]  trace_rd_data;

    trace_buffer u_trace (
        .clk(core_clk), .rst_n(core_rst_n),
        .trace_valid(trace_valid), .trace_data(trace_data),
        .reg_req(trace_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(trace_reg_ack), .reg_err(trace_reg_err), .reg_rdata(trace_reg_rdata),
        .trace_done(trace_done), .trace_length(trace_length), .trace_first(trace_first),
        .rd_clk(usb_clk), .rd_en(trace_rd_en), .rd_addr(trace_rd_addr), .rd_data(trace_rd_data)
    );

    // USB BRIDGE AND REGISTER BANK
    wire        host_req;
    wire        host_we;
    wire [23:2] host_addr;
    wire [31:0] host_wdata;
    wire        host_ack;
    wire [2:0]  host_status;
    wire [31:0] host_rdata;
    wire        host_quiet;
    wire [7:0]  usb_data_in;
    wire [7:0]  usb_data_out;
    wire        usb_data_oe;
    wire [7:0]  usb_data_tristate;

    // The registers of every USB pin are in host_usb_io, in the pin's I/O cell.
    genvar usb_bit;
    generate
        for (usb_bit = 0; usb_bit < 8; usb_bit = usb_bit + 1) begin : usb_pad
            BB u_pad (.I(usb_data_out[usb_bit]), .T(usb_data_tristate[usb_bit]), .O(usb_data_in[usb_bit]),
                      .B(usb_d[usb_bit]));
        end
    endgenerate

    host_bridge u_bridge (
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n),
        .usb_data_in(usb_data_in), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
        .usb_data_tristate(usb_data_tristate),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
        .host_ack(host_ack), .host_status(host_status), .host_rdata(host_rdata), .host_quiet(host_quiet),
        .trace_done(trace_done), .trace_length(trace_length), .trace_first(trace_first),
        .results_rinc(results_rinc), .results_rdata(results_rdata), .results_rempty(results_rempty),
        .results_rlevel(results_rlevel),
        .trace_rd_en(trace_rd_en), .trace_rd_addr(trace_rd_addr), .trace_rd_data(trace_rd_data)
    );

    regbank u_regbank (
        .clk(core_clk), .rst_n(core_rst_n),
        .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
        .host_ack(host_ack), .host_status(host_status), .host_rdata(host_rdata),
        .sys_reset_req(sys_reset_req), .host_quiet(host_quiet),
        .pll_locked(pll_lock), .lvds_ready(lvds_ready), .lvds_lost(lvds_lost),
        .lvds_trained(lvds_trained), .capture_active(capture_active), .replay_active(replay_running),
        .sample_phase(sample_phase), .replay_first(replay_first),
        .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .core_reg_req(core_reg_req), .core_reg_ack(core_reg_ack), .core_reg_err(core_reg_err),
        .core_reg_rdata(core_reg_rdata),
        .clm_reg_req(clm_reg_req), .clm_reg_ack(clm_reg_ack), .clm_reg_err(clm_reg_err),
        .clm_reg_rdata(clm_reg_rdata),
        .trace_reg_req(trace_reg_req), .trace_reg_ack(trace_reg_ack), .trace_reg_err(trace_reg_err),
        .trace_reg_rdata(trace_reg_rdata),
        .results_reg_req(results_reg_req), .results_reg_ack(results_reg_ack), .results_reg_err(results_reg_err),
        .results_reg_rdata(results_reg_rdata),
        .word_clk(word_clk), .word_rst_n(word_rst_n),
        .lvds_reg_req(lvds_reg_req), .lvds_reg_we(lvds_reg_we), .lvds_reg_addr(lvds_reg_addr),
        .lvds_reg_wdata(lvds_reg_wdata), .lvds_reg_ack(lvds_reg_ack), .lvds_reg_err(lvds_reg_err),
        .lvds_reg_rdata(lvds_reg_rdata),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
        .cr_reg_req(cr_reg_req), .cr_reg_we(cr_reg_we), .cr_reg_addr(cr_reg_addr),
        .cr_reg_wdata(cr_reg_wdata), .cr_reg_ack(cr_reg_ack), .cr_reg_err(cr_reg_err),
        .cr_reg_rdata(cr_reg_rdata)
    );

    // BOARD OUTPUTS
    assign led            = {lvds_lost, lvds_trained, core_rst_n, pll_lock};
    assign lvds_lost_flag = lvds_lost;

endmodule
