// One synchronizer lane with the FPGA sample-clock divider, for out-of-context timing.
module lane_ooc (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          sample_valid,
    input  [23:0]  sample_data,
    input          reg_req,
    input          reg_we,
    input  [17:2]  reg_offset,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output         reg_err,
    output [31:0]  reg_rdata,
    output         result_valid,
    output [127:0] result_data,
    input          result_ready,
    output [15:0]  result_drops,
    output         trace_valid,
    output [65:0]  trace_data
);

    wire clk_div;
    wire phase;

    clk_div4 u_div (.clk(clk), .rst_n(rst_n), .clk_div(clk_div), .phase(phase));

    sync_lane #(.LANE(0)) u_lane (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .clk_div(clk_div), .phase(phase),
        .sample_valid(sample_valid), .sample_data(sample_data),
        .reg_req(reg_req), .reg_we(reg_we), .reg_offset(reg_offset), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_err(reg_err), .reg_rdata(reg_rdata),
        .result_valid(result_valid), .result_data(result_data),
        .result_ready(result_ready), .result_drops(result_drops),
        .trace_valid(trace_valid), .trace_data(trace_data)
    );

endmodule
