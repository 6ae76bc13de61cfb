// Out-of-context wrapper of capture_replay with registered serial stand-ins for its wide fabric ports.
module ooc_capture_replay (
    input  wire        word_clk,
    input  wire        sdram_clk,
    input  wire        sdram_pin_clk,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        word_in,
    input  wire        sdram_in,
    input  wire        core_in,
    output reg         sdram_out,
    output reg         core_out,

    output wire        sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [11:0] sdram_a_a,
    output wire [3:0]  sdram_a_dqm,
    inout  wire [31:0] sdram_a_dq,

    output wire        sdram_b_clk,
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [11:0] sdram_b_a,
    output wire [3:0]  sdram_b_dqm,
    inout  wire [31:0] sdram_b_dq
);

    // RESETS
    wire word_rst_n;
    wire sdram_rst_n;
    wire core_rst_n;

    reset_sync u_word_reset  (.clk(word_clk),  .arst_n(rst_n), .rst_n(word_rst_n));
    reset_sync u_sdram_reset (.clk(sdram_clk), .arst_n(rst_n), .rst_n(sdram_rst_n));
    reset_sync u_core_reset  (.clk(core_clk),  .arst_n(rst_n), .rst_n(core_rst_n));

    // WORD DOMAIN STAND-INS
    reg [97:0] word_shift;

    always @(posedge word_clk)
        word_shift <= {word_shift[96:0], word_in};

    // SDRAM DOMAIN STAND-INS
    reg  [56:0] sdram_shift;
    wire        reg_ack;
    wire        reg_err;
    wire [31:0] reg_rdata;

    always @(posedge sdram_clk) begin
        sdram_shift <= {sdram_shift[55:0], sdram_in};
        sdram_out   <= ^{reg_ack, reg_err, reg_rdata};
    end

    // CORE DOMAIN STAND-INS
    reg         phase_in;
    wire [3:0]  sample_valid;
    wire [95:0] sample_data;

    always @(posedge core_clk) begin
        phase_in <= core_in;
        core_out <= ^{sample_valid, sample_data};
    end

    capture_replay u_capture_replay (
        .word_clk(word_clk), .word_rst_n(word_rst_n),
        .cap_valid(word_shift[97]), .cap_data(word_shift[95:0]), .cap_frame_err(word_shift[96]),
        .lvds_trained(word_shift[0]),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n), .sdram_arst_n(rst_n), .sdram_pin_clk(sdram_pin_clk),
        .lvds_lost(sdram_shift[56]),
        .reg_req(sdram_shift[55]), .reg_we(sdram_shift[54]), .reg_addr(sdram_shift[53:32]),
        .reg_wdata(sdram_shift[31:0]), .reg_ack(reg_ack), .reg_err(reg_err), .reg_rdata(reg_rdata),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .sample_phase(phase_in),
        .sample_valid(sample_valid), .sample_data(sample_data),
        .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
        .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
        .sdram_a_ba(sdram_a_ba), .sdram_a_a(sdram_a_a), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq(sdram_a_dq),
        .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
        .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
        .sdram_b_ba(sdram_b_ba), .sdram_b_a(sdram_b_a), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq(sdram_b_dq)
    );

endmodule
