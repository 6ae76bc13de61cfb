// Behavioural model of the silicon divider, a real divide-by-four with the phase tied high.
module clk_div4 (
    input  clk,
    input  rst_n,
    output clk_div,
    output phase
);

    reg [1:0] count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            count <= 2'd0;
        else
            count <= count + 2'd1;

    assign clk_div = count[1];
    assign phase   = 1'b1;

endmodule
