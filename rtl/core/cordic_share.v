// One vectoring CORDIC shared by the loop update and the ranging correlator of a lane.
module cordic_share (
    input                clk,
    input                rst_n,

    // LOOP UPDATE, SERVED FIRST
    input                loop_req,
    input  signed [19:0] loop_x,
    input  signed [19:0] loop_y,
    output reg           loop_done,

    // RANGING CORRELATOR
    input                corr_req,
    input  signed [19:0] corr_x,
    input  signed [19:0] corr_y,
    output reg           corr_done,

    output signed [23:0] phi
);

    reg                owner_loop;
    reg                running;
    reg  signed [19:0] x_start;
    reg  signed [19:0] y_start;
    reg                start;
    wire               busy;
    wire               done;

    cordic_vec u_cordic (
        .clk(clk), .rst_n(rst_n), .start(start), .x_in(x_start), .y_in(y_start),
        .busy(busy), .done(done), .phi(phi)
    );

    // A requester holds its request until its done strobe, so the arbiter
    // waits one clock after a done before it looks at the requests again.
    reg settle;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            owner_loop <= 1'b0;
            running    <= 1'b0;
            x_start    <= 20'sd0;
            y_start    <= 20'sd0;
            start      <= 1'b0;
            settle     <= 1'b0;
            loop_done  <= 1'b0;
            corr_done  <= 1'b0;
        end else begin
            start     <= 1'b0;
            loop_done <= 1'b0;
            corr_done <= 1'b0;
            settle    <= 1'b0;

            if (running) begin
                if (done) begin
                    running   <= 1'b0;
                    settle    <= 1'b1;
                    loop_done <= owner_loop;
                    corr_done <= !owner_loop;
                end
            end else if (!settle && !start && !busy) begin
                if (loop_req) begin
                    owner_loop <= 1'b1;
                    running    <= 1'b1;
                    start      <= 1'b1;
                    x_start    <= loop_x;
                    y_start    <= loop_y;
                end else if (corr_req) begin
                    owner_loop <= 1'b0;
                    running    <= 1'b1;
                    start      <= 1'b1;
                    x_start    <= corr_x;
                    y_start    <= corr_y;
                end
            end
        end

endmodule
