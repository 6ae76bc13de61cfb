// Reset copy that asserts with the raw reset and releases one clock after its input.
module reset_stage (
    input  wire clk,
    input  wire arst_n,
    input  wire release_n,
    output reg  rst_n
);

    // Kept apart from identical copies, so that each is placed beside the
    // logic it resets instead of being merged into one.
    (* keep *)
    always @(posedge clk or negedge arst_n)
        if (!arst_n)
            rst_n <= 1'b0;
        else
            rst_n <= release_n;

endmodule
