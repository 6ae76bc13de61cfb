// Trace capture of one lane's rotated bins, read out on the USB clock.
module trace_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   trace_valid,
    input  wire [263:0] trace_data,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [23:2]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg          reg_err,
    output reg  [31:0]  reg_rdata,

    output wire         trace_done,
    output wire [12:0]  trace_length,
    output wire [18:0]  trace_first,            // {symbol, frame} of bin 0

    input  wire         rd_clk,
    input  wire         rd_en,
    input  wire [11:0]  rd_addr,
    output reg  [35:0]  rd_data
);

    localparam IDLE    = 2'd0;
    localparam ARMED   = 2'd1;
    localparam CAPTURE = 2'd2;
    localparam DONE    = 2'd3;

    // REGISTER ACCESS
    reg  [1:0]  state;
    reg  [1:0]  lane;
    reg         any_symbol;
    reg  [15:0] trigger_frame;
    reg  [2:0]  trigger_symbol;
    reg         cut;
    reg  [12:0] length;
    reg  [18:0] first_tag;
    reg  [18:0] second_tag;

    wire [4:0] offset = reg_addr[6:2];
    wire       access = reg_req & ~reg_ack;
    wire       known  = (reg_addr[15:7] == 9'd0) && (offset <= 5'd3);
    wire       arm    = access & reg_we & known & (offset == 5'd0) & reg_wdata[0];
    wire       abort  = access & reg_we & known & (offset == 5'd0) & ~reg_wdata[0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reg_ack        <= 1'b0;
            reg_err        <= 1'b0;
            reg_rdata      <= 32'd0;
            lane           <= 2'd0;
            any_symbol     <= 1'b0;
            trigger_frame  <= 16'd0;
            trigger_symbol <= 3'd0;
        end else begin
            reg_ack <= access;
            if (access) begin
                reg_err   <= ~known | (reg_we & offset[1]);
                reg_rdata <= 32'd0;
                if (!reg_we)
                    case (offset[1:0])
                        2'd0: reg_rdata <= {23'd0, any_symbol, 2'd0, lane, 3'd0, (state == ARMED) | (state == CAPTURE)};
                        2'd1: reg_rdata <= {13'd0, trigger_symbol, trigger_frame};
                        2'd2: reg_rdata <= {3'd0, length, 13'd0, cut, state};
                        2'd3: reg_rdata <= {13'd0, first_tag};
                    endcase
                if (reg_we && known && offset == 5'd0) begin
                    lane       <= reg_wdata[5:4];
                    any_symbol <= reg_wdata[8];
                end
                if (reg_we && known && offset == 5'd1) begin
                    trigger_frame  <= reg_wdata[15:0];
                    trigger_symbol <= reg_wdata[18:16];
                end
            end
        end

    // LANE SELECT
    // The selected sample is cleared on arming so that a bin of the lane
    // chosen before cannot fire the trigger.
    reg         sel_valid;
    reg  [65:0] sel_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            sel_valid <= 1'b0;
        else
            sel_valid <= trace_valid[lane] & ~arm;

    always @(posedge clk)
        sel_data <= trace_data[66 * lane +: 66];

    wire [15:0] in_frame  = sel_data[65:50];
    wire [2:0]  in_symbol = sel_data[49:47];
    wire [10:0] in_bin    = sel_data[46:36];
    wire [18:0] in_tag    = {in_symbol, in_frame};

    // CAPTURE
    wire trigger  = (state == ARMED) & sel_valid & (in_bin == 11'd0) &
                    (any_symbol | ((in_frame == trigger_frame) & (in_symbol == trigger_symbol)));
    wire in_order = (in_bin == length[10:0]) & (in_tag == (length[11] ? second_tag : first_tag));
    wire store    = trigger | ((state == CAPTURE) & sel_valid & in_order);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state      <= IDLE;
            cut        <= 1'b0;
            length     <= 13'd0;
            first_tag  <= 19'd0;
            second_tag <= 19'd0;
        end else if (arm) begin
            state  <= ARMED;
            cut    <= 1'b0;
            length <= 13'd0;
        end else if (abort) begin
            state  <= IDLE;
            length <= 13'd0;
        end else if (trigger) begin
            state      <= CAPTURE;
            length     <= 13'd1;
            first_tag  <= in_tag;
            second_tag <= {in_symbol + 3'd1, in_frame + {15'd0, (in_symbol == 3'd7)}};
        end else if (state == CAPTURE && sel_valid) begin
            if (!in_order) begin
                state <= DONE;
                cut   <= 1'b1;
            end else begin
                length <= length + 13'd1;
                if (length == 13'd4095)
                    state <= DONE;
            end
        end

    assign trace_done   = (state == DONE);
    assign trace_length = length;
    assign trace_first  = first_tag;

    // STORAGE
    reg [35:0] memory [0:4095];

    always @(posedge clk)
        if (store)
            memory[trigger ? 12'd0 : length[11:0]] <= sel_data[35:0];

    always @(posedge rd_clk)
        if (rd_en)
            rd_data <= memory[rd_addr];

endmodule
