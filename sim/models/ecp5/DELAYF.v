`timescale 1ps / 1fs

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

localparam real TAP_PS = 25.0;
localparam integer LAST_TAP = 127;

integer tap = DEL_VALUE;

initial begin
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
        $fatal(1, "DELAYF %m: DEL_MODE %0s is not modelled", DEL_MODE);
end

// TAP CONTROL
always @(negedge LOADN)
    tap = DEL_VALUE;

always @(posedge MOVE) begin
    if (LOADN) begin
        if (!DIRECTION && tap < LAST_TAP)
            tap = tap + 1;
        else if (DIRECTION && tap > 0)
            tap = tap - 1;
    end
end

assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

// Transport delay, so every edge of A reaches Z
always @(A)
    Z <= #(tap * TAP_PS) A;

endmodule
