`timescale 1ns/1ps

module cordic_stub #(
    parameter MAX_WAIT = 24,
    parameter WAIT_PERCENT = 100
) (
    input                clk,
    input                rst_n,
    input                req,
    input  signed [19:0] x,
    input  signed [19:0] y,
    output               done,
    output signed [23:0] phi,
    output integer       errors,
    output integer       angles
);

    reg          start = 1'b0;
    wire         busy, cordic_done;
    integer      wait_left = -1;
    bit          serving = 0;
    bit          done_seen = 0;
    reg  [19:0]  held_x, held_y;

    cordic_vec engine (
        .clk (clk), .rst_n (rst_n), .start (start), .x_in (x), .y_in (y),
        .busy (busy), .done (cordic_done), .phi (phi)
    );

    assign done = cordic_done && serving;

    initial begin
        errors = 0;
        angles = 0;
    end

    // REQUEST CHECKS AND SERVICE
    // A request must hold its inputs until done and fit the CORDIC's input range.
    always @(posedge clk) begin
        if (!rst_n) begin
            wait_left <= -1;
            serving   <= 0;
            done_seen <= 0;
        end else begin
            done_seen <= done;
            if (req && serving && (x != held_x || y != held_y)) begin
                errors = errors + 1;
                $display("FAIL cordic_stub: request inputs changed before done");
            end
            if (done && !req) begin
                errors = errors + 1;
                $display("FAIL cordic_stub: request dropped before done");
            end
            if (done) begin
                serving <= 0;
                angles = angles + 1;
            end else if (req && !serving && wait_left < 0 && !done_seen) begin
                wait_left <= ($urandom % 100 < WAIT_PERCENT) ? $urandom % (MAX_WAIT + 1) : 0;
                held_x    <= x;
                held_y    <= y;
                if (x >= 20'sd262144 || x <= -20'sd262144 || y >= 20'sd262144 || y <= -20'sd262144) begin
                    errors = errors + 1;
                    $display("FAIL cordic_stub: input (%0d, %0d) outside |x|, |y| < 2^18", x, y);
                end
            end else if (wait_left > 0)
                wait_left <= wait_left - 1;
            else if (wait_left == 0) begin
                wait_left <= -1;
                serving   <= 1;
            end
        end
    end

    always @(negedge clk)
        start <= rst_n && wait_left == 0 && !busy;

endmodule
