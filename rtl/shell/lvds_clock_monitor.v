// Detects a lost LVDS word clock and restarts the edge clock when it returns.
module lvds_clock_monitor #(
    parameter GAP_LIMIT   = 7,          // core clocks without an alive edge
    parameter STEADY_TIME = 5120,       // 100 us
    parameter STEP_TIME   = 16          // core clocks between restart steps
) (
    input  wire         clk,            // core_clk
    input  wire         rst_n,

    input  wire         lvds_alive,
    input  wire         lvds_trained,

    output reg          word_arst_n,
    output reg          eclk_stop,
    output reg          eclk_div_rst,
    output reg          lvds_lost,
    output wire         lvds_ready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:2]   reg_offset,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg          reg_err,
    output reg  [31:0]  reg_rdata
);

localparam GAP_WIDTH = $clog2(GAP_LIMIT + 1);

localparam [2:0] M_WAIT    = 3'd0;
localparam [2:0] M_STOP    = 3'd1;
localparam [2:0] M_RESET   = 3'd2;
localparam [2:0] M_RELEASE = 3'd3;
localparam [2:0] M_START   = 3'd4;
localparam [2:0] M_RUN     = 3'd5;

reg  [2:0]  state;
reg  [12:0] timer;
reg  [GAP_WIDTH-1:0] gap;
reg         alive_last;
reg         lost_flag;
reg  [15:0] loss_count;
reg  [15:0] restart_count;

wire        alive_sync;
wire        trained_sync;

// ALIVE EDGES
cdc_sync #(
    .W(2)
) input_sync (
    .clk(clk),
    .d({lvds_trained, lvds_alive}),
    .q({trained_sync, alive_sync})
);

wire alive_edge = alive_sync ^ alive_last;
wire clock_gone = (gap == GAP_LIMIT);
wire loss = (state == M_RUN) && clock_gone;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        alive_last <= 1'b0;
        gap <= {GAP_WIDTH{1'b0}};
    end else begin
        alive_last <= alive_sync;
        if (alive_edge || (state == M_RELEASE))
            gap <= {GAP_WIDTH{1'b0}};
        else if (!clock_gone)
            gap <= gap + 1'b1;
    end
end

// RESTART SEQUENCE
// CLKDIVF leaves reset while the edge clock is stopped, so both start on the
// same ECLK edge and the word clock phase is fixed.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= M_WAIT;
        timer <= 13'd0;
        word_arst_n <= 1'b0;
        eclk_stop <= 1'b0;
        eclk_div_rst <= 1'b0;
        lvds_lost <= 1'b1;
    end else begin
        timer <= timer + 13'd1;

        case (state)
        M_WAIT: begin
            if (clock_gone)
                timer <= 13'd0;
            else if (timer == STEADY_TIME - 1) begin
                state <= M_STOP;
                eclk_stop <= 1'b1;
                timer <= 13'd0;
            end
        end

        M_STOP: begin
            if (timer == STEP_TIME - 1) begin
                state <= M_RESET;
                eclk_div_rst <= 1'b1;
                timer <= 13'd0;
            end
        end

        M_RESET: begin
            if (timer == STEP_TIME - 1) begin
                state <= M_RELEASE;
                eclk_div_rst <= 1'b0;
                timer <= 13'd0;
            end
        end

        M_RELEASE: begin
            if (timer == STEP_TIME - 1) begin
                state <= M_START;
                eclk_stop <= 1'b0;
                timer <= 13'd0;
            end
        end

        // The first alive edge after a restart can take longer than GAP_LIMIT, so the
        // clock is judged only at the end of this step.
        M_START: begin
            if (timer == 2 * STEP_TIME - 1) begin
                timer <= 13'd0;
                if (clock_gone)
                    state <= M_WAIT;
                else begin
                    state <= M_RUN;
                    word_arst_n <= 1'b1;
                    lvds_lost <= 1'b0;
                end
            end
        end

        M_RUN: begin
            if (clock_gone) begin
                state <= M_WAIT;
                word_arst_n <= 1'b0;
                lvds_lost <= 1'b1;
                timer <= 13'd0;
            end
        end

        default: begin
            state <= M_WAIT;
            word_arst_n <= 1'b0;
            eclk_stop <= 1'b0;
            eclk_div_rst <= 1'b0;
            lvds_lost <= 1'b1;
            timer <= 13'd0;
        end
        endcase
    end
end

assign lvds_ready = (state == M_RUN) && trained_sync;

// REGISTERS
wire restart_done = (state == M_START) && !clock_gone && (timer == 2 * STEP_TIME - 1);
wire flag_clear = reg_req && !reg_ack && reg_we && reg_offset == 6'd1 && reg_wdata[0];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        lost_flag <= 1'b0;
        loss_count <= 16'd0;
        restart_count <= 16'd0;
    end else begin
        if (loss)
            lost_flag <= 1'b1;
        else if (flag_clear)
            lost_flag <= 1'b0;
        if (loss && loss_count != 16'hFFFF)
            loss_count <= loss_count + 16'd1;
        if (restart_done && restart_count != 16'hFFFF)
            restart_count <= restart_count + 16'd1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reg_ack <= 1'b0;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
    end else begin
        reg_ack <= reg_req && !reg_ack;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
        if (reg_req && !reg_ack) begin
            case (reg_offset)
            6'd0: begin
                if (reg_we)
                    reg_err <= 1'b1;
                else
                    reg_rdata <= {27'd0, !clock_gone, state != M_WAIT && state != M_RUN,
                                  lvds_lost, lvds_ready, state == M_RUN};
            end
            6'd1: reg_rdata <= reg_we ? 32'd0 : {31'd0, lost_flag};
            6'd2: begin
                if (reg_we)
                    reg_err <= 1'b1;
                else
                    reg_rdata <= {16'd0, loss_count};
            end
            6'd3: begin
                if (reg_we)
                    reg_err <= 1'b1;
                else
                    reg_rdata <= {16'd0, restart_count};
            end
            default: reg_err <= 1'b1;
            endcase
        end
    end
end

endmodule
