// Behavioural model of the clock-gate cell, a latch open while clk is low and an AND.
module clk_gate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    reg enable_latched;

    always @(clk or en or test_en)
        if (!clk)
            enable_latched = en | test_en;

    assign gclk = clk & enable_latched;

endmodule
