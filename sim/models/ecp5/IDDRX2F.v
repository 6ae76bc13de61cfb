`timescale 1ps / 1fs

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

// Sampling window around each ECLK edge
localparam real SETUP_PS = 100.0;
localparam real HOLD_PS  = 100.0;

reg  [4:0] shift = 5'b0;          // newest bit in bit 0
reg        hold_broken = 1'b0;    // the newest bit saw D move inside the hold time
realtime   last_change = -1.0e9;
realtime   last_edge = -1.0e9;

initial begin
    {Q0, Q1, Q2, Q3} = 4'b0;
end

function random_bit;
    input unused;
    reg [31:0] draw;
    begin
        draw = $random;
        random_bit = draw[0];
    end
endfunction

always @(posedge ALIGNWD)
    $fatal(1, "IDDRX2F %m: ALIGNWD is not modelled and must stay low");

// EDGE SAMPLING
// A bit whose setup or hold window is broken takes a random value.
always @(D) begin
    last_change = $realtime;
    if ($realtime - last_edge < HOLD_PS)
        hold_broken = 1'b1;
end

always @(posedge ECLK or negedge ECLK) begin : sample
    reg newest;
    reg previous;

    newest = ($realtime - last_change < SETUP_PS) ? random_bit(1'b0) : D;
    previous = hold_broken ? random_bit(1'b0) : shift[0];
    last_edge = $realtime;
    hold_broken = 1'b0;
    shift <= {shift[3:1], previous, newest};
end

// WORD TRANSFER
// The bit of the coinciding ECLK edge still sits in its hold window, so it goes into the next word.
always @(posedge SCLK or posedge RST) begin
    if (RST)
        {Q0, Q1, Q2, Q3} <= 4'b0;
    else
        {Q0, Q1, Q2, Q3} <= shift[4:1];
end

endmodule
