// Simulation model of the ECP5 input register in the I/O cell, with clock enable and asynchronous clear.
module IFS1P3DX (
    input  wire CD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    parameter GSR = "ENABLED";

    // Configuration leaves the register at its set or reset value
    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule
