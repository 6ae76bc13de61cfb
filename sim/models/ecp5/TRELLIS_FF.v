// Simulation model of the ECP5 slice or I/O logic flip-flop as nextpnr names it, with its clock, enable and set or reset muxes (no preload).
module TRELLIS_FF (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    output reg  Q
);

    parameter GSR    = "ENABLED";
    parameter CEMUX  = "1";
    parameter CLKMUX = "CLK";
    parameter LSRMUX = "LSR";
    parameter SRMODE = "LSR_OVER_CE";
    parameter REGSET = "RESET";

    // MUXES
    // Settings are strings of different lengths, compared as numbers.
    /* verilator lint_off WIDTHEXPAND */
    wire clock  = (CLKMUX == "INV") ? ~CLK : CLK;
    wire enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
    wire reset  = (LSRMUX == "INV") ? ~LSR : LSR;
    wire value  = (REGSET == "SET");
    /* verilator lint_on WIDTHEXPAND */

    // Configuration leaves the register at its set or reset value
    initial Q = value;

    // REGISTER
    generate
        if (SRMODE == "ASYNC") begin : async_reset
            always @(posedge clock or posedge reset)
                if (reset)
                    Q <= value;
                else if (enable)
                    Q <= DI;
        end else begin : sync_reset
            always @(posedge clock)
                if (reset)
                    Q <= value;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule
