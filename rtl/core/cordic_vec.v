// Iterative vectoring CORDIC, one micro-rotation per clock, angle with pi = 2^21.
module cordic_vec (
    input                clk,
    input                rst_n,
    input                start,
    input  signed [19:0] x_in,
    input  signed [19:0] y_in,
    output reg           busy,
    output reg           done,
    output reg signed [23:0] phi
);

    `include "rtl/gen/cordic_atan.vh"

    reg signed [21:0] x;
    reg signed [21:0] y;
    reg signed [23:0] z;
    reg        [4:0]  step;
    reg               zero_in;

    // ANGLE TABLE
    reg [23:0] angle;
    always @(*)
        case (step)
            5'd0:    angle = CORDIC_ATAN_0;
            5'd1:    angle = CORDIC_ATAN_1;
            5'd2:    angle = CORDIC_ATAN_2;
            5'd3:    angle = CORDIC_ATAN_3;
            5'd4:    angle = CORDIC_ATAN_4;
            5'd5:    angle = CORDIC_ATAN_5;
            5'd6:    angle = CORDIC_ATAN_6;
            5'd7:    angle = CORDIC_ATAN_7;
            5'd8:    angle = CORDIC_ATAN_8;
            5'd9:    angle = CORDIC_ATAN_9;
            5'd10:   angle = CORDIC_ATAN_10;
            5'd11:   angle = CORDIC_ATAN_11;
            5'd12:   angle = CORDIC_ATAN_12;
            5'd13:   angle = CORDIC_ATAN_13;
            5'd14:   angle = CORDIC_ATAN_14;
            5'd15:   angle = CORDIC_ATAN_15;
            5'd16:   angle = CORDIC_ATAN_16;
            5'd17:   angle = CORDIC_ATAN_17;
            5'd18:   angle = CORDIC_ATAN_18;
            default: angle = CORDIC_ATAN_19;
        endcase

    // MICRO-ROTATION
    wire signed [21:0] x_shift = x >>> step;
    wire signed [21:0] y_shift = y >>> step;
    wire               y_neg   = y[21];
    wire signed [21:0] x_next  = x + (y_shift ^ {22{y_neg}}) + {21'd0, y_neg};
    wire signed [21:0] y_next  = y + (x_shift ^ {22{~y_neg}}) + {21'd0, ~y_neg};
    wire signed [23:0] z_next  = z + (angle ^ {24{y_neg}}) + {23'd0, y_neg};

    // INPUT QUADRANT
    wire signed [21:0] x_wide = {{2{x_in[19]}}, x_in};
    wire signed [21:0] y_wide = {{2{y_in[19]}}, y_in};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy    <= 1'b0;
            done    <= 1'b0;
            phi     <= 24'sd0;
            x       <= 22'sd0;
            y       <= 22'sd0;
            z       <= 24'sd0;
            step    <= 5'd0;
            zero_in <= 1'b0;
        end else begin
            done <= 1'b0;

            if (start && !busy) begin
                busy    <= 1'b1;
                step    <= 5'd0;
                zero_in <= (x_in == 20'sd0) && (y_in == 20'sd0);
                if (x_in[19]) begin
                    x <= -x_wide;
                    y <= -y_wide;
                    z <= y_in[19] ? -24'sd2097152 : 24'sd2097152;
                end else begin
                    x <= x_wide;
                    y <= y_wide;
                    z <= 24'sd0;
                end
            end else if (busy) begin
                x    <= x_next;
                y    <= y_next;
                z    <= z_next;
                step <= step + 5'd1;
                if (step == 5'd19) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    phi  <= zero_in ? 24'sd0 : z_next;
                end
            end
        end

endmodule
