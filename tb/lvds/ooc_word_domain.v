// Out-of-context wrapper of the word domain: lane alignment, capture and the crossing to the capture writer.
module ooc_word_domain (
    input  wire         word_clk,
    input  wire         word_rst_n,
    input  wire [51:0]  lane_word,
    output wire         delay_loadn,
    output wire [12:0]  delay_move,
    output wire         train_req,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:2]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire         reg_err,
    output wire [31:0]  reg_rdata,

    input  wire         sdram_clk,
    input  wire         sdram_rst_n,
    input  wire         fifo_pop,
    output wire         fifo_empty,
    output wire [9:0]   fifo_level,
    output reg          fifo_out                  // all entry bits folded, so none is trimmed
);

    wire        trained;
    wire        cap_valid;
    wire [95:0] cap_data;
    wire        cap_frame_err;
    wire [61:0] fifo_a_data;
    wire [47:0] fifo_b_data;
    wire        fifo_a_gap;

    lvds_align align (
        .clk(word_clk), .rst_n(word_rst_n), .lane_word(lane_word),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .train_req(train_req), .trained(trained),
        .cap_valid(cap_valid), .cap_data(cap_data), .cap_frame_err(cap_frame_err),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_err(reg_err), .reg_rdata(reg_rdata)
    );

    capture_link u_link (
        .word_clk(word_clk), .word_rst_n(word_rst_n),
        .cap_valid(cap_valid), .cap_data(cap_data), .cap_frame_err(cap_frame_err), .lvds_trained(trained),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
        .fifo_a_data(fifo_a_data), .fifo_b_data(fifo_b_data), .fifo_a_gap(fifo_a_gap),
        .fifo_empty(fifo_empty),
        .fifo_level(fifo_level), .fifo_pop(fifo_pop)
    );

    always @(posedge sdram_clk)
        fifo_out <= ^{fifo_a_gap, fifo_a_data, fifo_b_data};

endmodule
