// Two-flop synchronizer for levels and Gray-coded buses.
module cdc_sync #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);

    (* ASYNC_REG = "TRUE" *) reg [W-1:0] meta;
    (* ASYNC_REG = "TRUE" *) reg [W-1:0] sync;

    always @(posedge clk) begin
        meta <= d;
        sync <= meta;
    end

    assign q = sync;

endmodule
