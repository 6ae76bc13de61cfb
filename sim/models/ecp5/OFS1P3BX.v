// Simulation model of the ECP5 output register in the I/O cell, with clock enable and asynchronous preset.
module OFS1P3BX (
    input  wire PD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    parameter GSR = "ENABLED";

    // Configuration leaves the register at its set or reset value
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;

endmodule
