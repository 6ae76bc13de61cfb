// Reset synchronizer, asynchronous assertion and release three clocks later.
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    (* ASYNC_REG = "TRUE" *) reg [2:0] stage;

    // Kept apart from identical synchronizers, so that each is placed beside
    // the logic it releases instead of being merged into one.
    (* keep *)
    always @(posedge clk or negedge arst_n)
        if (!arst_n)
            stage <= 3'b000;
        else
            stage <= {stage[1:0], 1'b1};

    assign rst_n = stage[2];

endmodule
