// Four-port upstream OFDMA burst synchronizer core.
module ofdma_sync_core (
    input          clk,
    input          rst_n,
    input          test_mode,

    // SAMPLE PORT
    output         sample_phase,
    input  [3:0]   sample_valid,
    input  [95:0]  sample_data,

    // REGISTER BUS
    input          reg_req,
    input          reg_we,
    input  [23:2]  reg_addr,
    input  [31:0]  reg_wdata,
    output reg     reg_ack,
    output reg     reg_err,
    output reg [31:0] reg_rdata,

    // RESULTS AND TRACE
    output         result_valid,
    output [127:0] result_data,
    output [3:0]   trace_valid,
    output [263:0] trace_data
);

    // SAMPLE CLOCK
    wire clk_div;
    clk_div4 u_div (.clk(clk), .rst_n(rst_n), .clk_div(clk_div), .phase(sample_phase));

    // LANES
    wire [3:0]   lane_ack;
    wire [3:0]   lane_err;
    wire [127:0] lane_rdata;
    wire [3:0]   lane_result_valid;
    wire [511:0] lane_result_data;
    wire [3:0]   lane_result_ready;
    wire [63:0]  lane_result_drops;
    reg  [3:0]   lane_req;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            sync_lane #(.LANE(lane)) u_lane (
                .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .clk_div(clk_div), .phase(sample_phase),
                .sample_valid(sample_valid[lane]), .sample_data(sample_data[24 * lane +: 24]),
                .reg_req(lane_req[lane]), .reg_we(reg_we), .reg_offset(reg_addr[17:2]), .reg_wdata(reg_wdata),
                .reg_ack(lane_ack[lane]), .reg_err(lane_err[lane]), .reg_rdata(lane_rdata[32 * lane +: 32]),
                .result_valid(lane_result_valid[lane]), .result_data(lane_result_data[128 * lane +: 128]),
                .result_ready(lane_result_ready[lane]), .result_drops(lane_result_drops[16 * lane +: 16]),
                .trace_valid(trace_valid[lane]), .trace_data(trace_data[66 * lane +: 66])
            );
        end
    endgenerate

    // RESULT MERGE
    wire [15:0] core_drops;
    result_merge #(.SOURCES(4)) u_merge (
        .clk(clk), .rst_n(rst_n),
        .in_valid(lane_result_valid), .in_data(lane_result_data),
        .out_valid(result_valid), .out_data(result_data), .out_ready(1'b1),
        .drop_count(core_drops)
    );
    assign lane_result_ready = 4'b1111;

    wire [17:0] all_drops = {2'd0, core_drops} + {2'd0, lane_result_drops[15:0]} + {2'd0, lane_result_drops[31:16]}
                          + {2'd0, lane_result_drops[47:32]} + {2'd0, lane_result_drops[63:48]};

    // REGISTER DECODE
    // Lanes answer from 0x100000 + 0x40000 * lane. The core-wide window at
    // 0x1F0000 takes the unused top quarter of lane 3's space.
    wire        in_core = reg_addr[23:20] == 4'h1;
    wire        in_wide = in_core && reg_addr[19:16] == 4'hF;
    wire [1:0]  lane_sel = reg_addr[19:18];
    reg         busy;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_req  <= 4'd0;
            busy      <= 1'b0;
            reg_ack   <= 1'b0;
            reg_err   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            if (busy) begin
                if (|lane_ack) begin
                    lane_req  <= 4'd0;
                    busy      <= 1'b0;
                    reg_ack   <= 1'b1;
                    reg_err   <= |(lane_ack & lane_err);
                    reg_rdata <= lane_rdata[32 * lane_sel +: 32];
                end
            end else if (reg_req && !reg_ack) begin
                if (in_wide) begin
                    reg_ack   <= 1'b1;
                    reg_err   <= reg_we || reg_addr[15:2] != 14'd0;
                    reg_rdata <= {16'd0, all_drops[17:16] != 2'd0 ? 16'hFFFF : all_drops[15:0]};
                end else if (in_core) begin
                    busy               <= 1'b1;
                    lane_req[lane_sel] <= 1'b1;
                end else begin
                    reg_ack <= 1'b1;
                    reg_err <= 1'b1;
                end
            end
        end

endmodule
