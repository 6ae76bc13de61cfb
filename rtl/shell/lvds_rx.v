// LVDS receiver with edge clock, per-pair delay and 4:1 deserializers.
module lvds_rx (
    input  wire         lvds_clk,           // forwarded clock, PCLKT6_0
    input  wire         lvds_frame,
    input  wire [11:0]  lvds_data,
    output wire         lvds_train_req,

    input  wire         eclk_stop,          // restart sequence of lvds_clock_monitor
    input  wire         eclk_div_rst,
    output wire         word_clk,           // lvds_word, 102.4 MHz
    input  wire         word_rst_n,
    input  wire         alive_arst_n,       // power-on reset, never the word reset
    output wire         lvds_alive,

    output wire         trained,
    output wire         cap_valid,
    output wire [95:0]  cap_data,
    output wire         cap_frame_err,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:2]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire         reg_err,
    output wire [31:0]  reg_rdata
);

wire        eclk;
wire        delay_loadn;
wire [12:0] delay_move;
wire [51:0] lane_word;
wire [12:0] lane_pin = {lvds_frame, lvds_data};

// EDGE AND WORD CLOCKS
ECLKSYNCB edge_sync (
    .ECLKI(lvds_clk),
    .STOP(eclk_stop),
    .ECLKO(eclk)
);

CLKDIVF #(
    .DIV("2.0")
) word_divider (
    .CLKI(eclk),
    .RST(eclk_div_rst),
    .ALIGNWD(1'b0),
    .CDIVX(word_clk)
);

// DESERIALIZERS
genvar l;
generate
    for (l = 0; l < 13; l = l + 1) begin : pair
        wire delayed;
        wire [3:0] q;

        DELAYF #(
            .DEL_MODE("USER_DEFINED"),
            .DEL_VALUE(0)
        ) delay (
            .A(lane_pin[l]),
            .LOADN(delay_loadn),
            .MOVE(delay_move[l]),
            .DIRECTION(1'b0),
            .Z(delayed),
            .CFLAG()
        );

        IDDRX2F deserializer (
            .D(delayed),
            .SCLK(word_clk),
            .ECLK(eclk),
            .RST(eclk_div_rst),
            .ALIGNWD(1'b0),
            .Q0(q[0]),
            .Q1(q[1]),
            .Q2(q[2]),
            .Q3(q[3])
        );

        assign lane_word[4*l+3:4*l] = {q[0], q[1], q[2], q[3]};
    end
endgenerate

// ALIGNMENT AND CAPTURE
lvds_align align (
    .clk(word_clk),
    .rst_n(word_rst_n),
    .lane_word(lane_word),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .train_req(lvds_train_req),
    .trained(trained),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .cap_frame_err(cap_frame_err),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata)
);

// ALIVE TOGGLE
// Runs outside the word reset, so the monitor sees the clock during recovery
// and a word reset alone is never taken for a lost clock.
wire      alive_rst_n;
reg [3:0] alive_count;

reset_sync alive_reset (
    .clk(word_clk),
    .arst_n(alive_arst_n),
    .rst_n(alive_rst_n)
);

always @(posedge word_clk or negedge alive_rst_n) begin
    if (!alive_rst_n)
        alive_count <= 4'd0;
    else
        alive_count <= alive_count + 4'd1;
end

assign lvds_alive = alive_count[3];

endmodule
