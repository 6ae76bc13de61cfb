// Sequential norm() of one 40-bit vector for the shared CORDIC, one shift per clock.
module loop_norm (
    input                clk,
    input                load,
    input  signed [39:0] x_in,
    input  signed [39:0] y_in,
    output signed [19:0] x_out,
    output signed [19:0] y_out,
    output               ready
);

    reg signed [39:0] x, y;
    reg               x_lost, y_lost;   // a one bit has been shifted out

    // A negative value still needs a shift while its magnitude is 2^17 or more. After s
    // shifts that is value < -2^17, or value = -2^17 with nothing lost, so the test needs
    // no negation.
    function wide;
        input [39:0] value;
        input        lost;
        wide = value[39] ? (!(&value[39:17]) || (value[16:0] == 17'd0 && !lost)) : (|value[38:17]);
    endfunction

    assign ready = !wide(x, x_lost) && !wide(y, y_lost);
    assign x_out = x[19:0];
    assign y_out = y[19:0];

    always @(posedge clk)
        if (load) begin
            x      <= x_in;
            y      <= y_in;
            x_lost <= 1'b0;
            y_lost <= 1'b0;
        end else if (!ready) begin
            x      <= x >>> 1;
            y      <= y >>> 1;
            x_lost <= x_lost | x[0];
            y_lost <= y_lost | y[0];
        end

endmodule
