`timescale 1ps / 1fs

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

reg divided = 1'b0;

initial begin
    if (DIV != "2.0")
        $fatal(1, "CLKDIVF %m: DIV %0s is not modelled", DIV);
end

// Word alignment by clock slip is not modelled, so any use of it must stop the run
always @(posedge ALIGNWD)
    $fatal(1, "CLKDIVF %m: ALIGNWD is not modelled and must stay low");

// The divider must leave reset while its input is stopped, or its phase
// against the edge clock is left to chance
realtime last_input_edge = -1.0e9;

always @(posedge CLKI)
    last_input_edge = $realtime;

always @(negedge RST) begin
    if ($realtime - last_input_edge < 20000.0)
        $fatal(1, "CLKDIVF %m: RST released while CLKI runs");
end

always @(posedge CLKI or posedge RST) begin
    if (RST)
        divided <= 1'b0;
    else
        divided <= ~divided;
end

assign CDIVX = divided;

endmodule
