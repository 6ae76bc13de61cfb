`timescale 1ps / 1fs

// ECP5 global buffer. The design ties CE high, so the output follows the
// input; the clock gating by CE is not modelled and stops the run if used.
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

always @(negedge CE)
    $fatal(1, "DCCA %m: gating by CE is not modelled and CE must stay high");

assign CLKO = CLKI;

endmodule
