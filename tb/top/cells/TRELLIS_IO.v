// Simulation model of the ECP5 I/O buffer for Verilator, which cannot take the unknown-state test of the Yosys model.
module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    parameter DIR = "INPUT";

    assign B = (DIR != "INPUT" && !T) ? I : 1'bz;
    assign O = B;

endmodule
