// Clock gate, a pass-through on the FPGA because every gated register also tests en.
module clk_gate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    assign gclk = clk;

endmodule
