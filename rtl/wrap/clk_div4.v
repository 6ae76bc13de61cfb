// Divide-by-four sample clock, given on the FPGA as the core clock plus a one-in-four phase.
module clk_div4 (
    input      clk,
    input      rst_n,
    output     clk_div,
    output reg phase
);

    reg [1:0] count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= 2'd0;
            phase <= 1'b0;
        end else begin
            count <= count + 2'd1;
            phase <= (count == 2'd2);
        end

    assign clk_div = clk;

endmodule
