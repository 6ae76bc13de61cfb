// Bridge, register bank, results FIFO and trace buffer on the USB pins, with registered serial stand-ins for the fabric ports.
module host_ooc (
    input  wire        usb_clk,
    inout  wire [7:0]  usb_d,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,

    input  wire        core_clk,
    input  wire        word_clk,
    input  wire        sdram_clk,
    input  wire        rst_n,
    input  wire        core_in,
    input  wire        word_in,
    input  wire        sdram_in,
    output reg         core_out,
    output reg         word_out,
    output reg         sdram_out
);

    // RESETS
    wire usb_rst_n;
    wire core_rst_n;
    wire word_rst_n;
    wire sdram_rst_n;

    reset_sync u_usb_reset   (.clk(usb_clk),   .arst_n(rst_n), .rst_n(usb_rst_n));
    reset_sync u_core_reset  (.clk(core_clk),  .arst_n(rst_n), .rst_n(core_rst_n));
    reset_sync u_word_reset  (.clk(word_clk),  .arst_n(rst_n), .rst_n(word_rst_n));
    reset_sync u_sdram_reset (.clk(sdram_clk), .arst_n(rst_n), .rst_n(sdram_rst_n));

    // USB DATA PADS
    wire [7:0] usb_data_in;
    wire [7:0] usb_data_out;
    wire [7:0] usb_data_tristate;

    genvar usb_bit;
    generate
        for (usb_bit = 0; usb_bit < 8; usb_bit = usb_bit + 1) begin : usb_pad
            BB u_pad (.I(usb_data_out[usb_bit]), .T(usb_data_tristate[usb_bit]), .O(usb_data_in[usb_bit]),
                      .B(usb_d[usb_bit]));
        end
    endgenerate

    // CORE DOMAIN STAND-INS
    reg  [472:0] core_shift;

    wire [5:0]   status_in      = core_shift[5:0];
    wire         sample_phase   = core_shift[6];
    wire         replay_first   = core_shift[7];
    wire         core_reg_ack   = core_shift[8];
    wire         core_reg_err   = core_shift[9];
    wire [31:0]  core_reg_rdata = core_shift[41:10];
    wire         clm_reg_ack    = core_shift[42];
    wire         clm_reg_err    = core_shift[43];
    wire [31:0]  clm_reg_rdata  = core_shift[75:44];
    wire         result_valid   = core_shift[76];
    wire [127:0] result_data    = core_shift[204:77];
    wire [3:0]   trace_valid    = core_shift[208:205];
    wire [263:0] trace_data     = core_shift[472:209];

    wire [3:0]   sys_reset_req;
    wire         reg_we;
    wire [23:2]  reg_addr;
    wire [31:0]  reg_wdata;
    wire         core_reg_req;
    wire         clm_reg_req;

    always @(posedge core_clk) begin
        core_shift <= {core_shift[471:0], core_in};
        core_out   <= ^{sys_reset_req, reg_we, reg_addr, reg_wdata, core_reg_req, clm_reg_req};
    end

    // WORD DOMAIN STAND-INS
    reg  [33:0]  word_shift;
    wire         lvds_reg_req;
    wire         lvds_reg_we;
    wire [23:2]  lvds_reg_addr;
    wire [31:0]  lvds_reg_wdata;

    always @(posedge word_clk) begin
        word_shift <= {word_shift[32:0], word_in};
        word_out   <= ^{lvds_reg_req, lvds_reg_we, lvds_reg_addr, lvds_reg_wdata};
    end

    // SDRAM DOMAIN STAND-INS
    reg  [33:0]  sdram_shift;
    wire         cr_reg_req;
    wire         cr_reg_we;
    wire [23:2]  cr_reg_addr;
    wire [31:0]  cr_reg_wdata;

    always @(posedge sdram_clk) begin
        sdram_shift <= {sdram_shift[32:0], sdram_in};
        sdram_out   <= ^{cr_reg_req, cr_reg_we, cr_reg_addr, cr_reg_wdata};
    end

    // HOST UNITS
    wire         host_req, host_we, host_ack, host_quiet;
    wire [23:2]  host_addr;
    wire [31:0]  host_wdata, host_rdata;
    wire [2:0]   host_status;
    wire         trace_done;
    wire [12:0]  trace_length;
    wire [18:0]  trace_first;
    wire         results_rinc, results_rempty;
    wire [127:0] results_rdata;
    wire [9:0]   results_rlevel;
    wire         trace_rd_en;
    wire [11:0]  trace_rd_addr;
    wire [35:0]  trace_rd_data;
    wire         trace_reg_req, trace_reg_ack, trace_reg_err;
    wire [31:0]  trace_reg_rdata;
    wire         results_reg_req, results_reg_ack, results_reg_err;
    wire [31:0]  results_reg_rdata;

    host_bridge u_bridge (
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n),
        .usb_data_in(usb_data_in), .usb_data_out(usb_data_out), .usb_data_oe(),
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
        .pll_locked(status_in[0]), .lvds_ready(status_in[1]), .lvds_lost(status_in[2]),
        .lvds_trained(status_in[3]), .capture_active(status_in[4]), .replay_active(status_in[5]),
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
        .lvds_reg_wdata(lvds_reg_wdata),
        .lvds_reg_ack(word_shift[33]), .lvds_reg_err(word_shift[32]), .lvds_reg_rdata(word_shift[31:0]),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
        .cr_reg_req(cr_reg_req), .cr_reg_we(cr_reg_we), .cr_reg_addr(cr_reg_addr), .cr_reg_wdata(cr_reg_wdata),
        .cr_reg_ack(sdram_shift[33]), .cr_reg_err(sdram_shift[32]), .cr_reg_rdata(sdram_shift[31:0])
    );

    results_fifo u_results (
        .clk(core_clk), .rst_n(core_rst_n),
        .result_valid(result_valid), .result_data(result_data),
        .reg_req(results_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(results_reg_ack), .reg_err(results_reg_err), .reg_rdata(results_reg_rdata),
        .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_inc(results_rinc),
        .rd_data(results_rdata), .rd_empty(results_rempty), .rd_level(results_rlevel)
    );

    trace_buffer u_trace (
        .clk(core_clk), .rst_n(core_rst_n),
        .trace_valid(trace_valid), .trace_data(trace_data),
        .reg_req(trace_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(trace_reg_ack), .reg_err(trace_reg_err), .reg_rdata(trace_reg_rdata),
        .trace_done(trace_done), .trace_length(trace_length), .trace_first(trace_first),
        .rd_clk(usb_clk), .rd_en(trace_rd_en), .rd_addr(trace_rd_addr), .rd_data(trace_rd_data)
    );

endmodule
