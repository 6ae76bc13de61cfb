// Result records from the core to the USB clock, with a count of what was dropped.
module results_fifo (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         result_valid,
    input  wire [127:0] result_data,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [23:2]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg          reg_err,
    output reg  [31:0]  reg_rdata,

    input  wire         rd_clk,
    input  wire         rd_rst_n,
    input  wire         rd_inc,
    output wire [127:0] rd_data,
    output wire         rd_empty,
    output wire [9:0]   rd_level
);

    wire       full;
    wire [9:0] level;

    cdc_async_fifo #(.W(128), .AW(9)) u_fifo (
        .wclk   (clk),
        .wrst_n (rst_n),
        .winc   (result_valid),
        .wdata  (result_data),
        .wfull  (full),
        .wlevel (level),
        .rclk   (rd_clk),
        .rrst_n (rd_rst_n),
        .rinc   (rd_inc),
        .rdata  (rd_data),
        .rempty (rd_empty),
        .rlevel (rd_level)
    );

    // DROP COUNT
    // A drop in the clock of the clearing read is kept as the first count
    // after the clear.
    reg  [31:0] drops;

    wire access   = reg_req & ~reg_ack;
    wire known    = (reg_addr[15:4] == 12'd0) && (reg_addr[3:2] <= 2'd1);
    wire clearing = access & ~reg_we & known & (reg_addr[3:2] == 2'd1);
    wire dropped  = result_valid & full;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            drops <= 32'd0;
        else if (clearing)
            drops <= {31'd0, dropped};
        else if (dropped && drops != 32'hFFFF_FFFF)
            drops <= drops + 32'd1;

    // REGISTER ACCESS
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_err   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= access;
            if (access) begin
                reg_err   <= ~known | reg_we;
                reg_rdata <= 32'd0;
                if (!reg_we && known)
                    reg_rdata <= (reg_addr[3:2] == 2'd0) ? {22'd0, level} : drops;
            end
        end

endmodule
