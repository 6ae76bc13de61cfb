// Simulation model of the ECP5 ODDRX1F output DDR register, D0 in the high half of SCLK and D1 in the low half.
module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    parameter GSR = "ENABLED";

    reg high_half;
    reg low_half;

    initial begin
        high_half = 1'b0;
        low_half  = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            high_half <= 1'b0;
            low_half  <= 1'b0;
        end else begin
            high_half <= D0;
            low_half  <= D1;
        end

    assign Q = SCLK ? high_half : low_half;

endmodule
