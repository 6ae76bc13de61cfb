// Twiddle multiplier after a -j stage of the FFT, one shared multiplier over four clocks.
module fft_twiddle #(
    parameter STAGE     = 2,
    parameter ROM_FILE  = "rtl/gen/fft_twiddle_s2.hex"
) (
    input                    clk,
    input                    rst_n,
    input                    in_valid,
    input  signed [17:0]     in_re,
    input  signed [17:0]     in_im,
    input         [10:0]     in_pos,
    output reg               out_valid,
    output reg signed [17:0] out_re,
    output reg signed [17:0] out_im,
    output reg    [10:0]     out_pos
);

    localparam DELAY_BITS = 11 - STAGE;
    localparam DELAY      = 1 << DELAY_BITS;

    // EXPONENT
    // Quarters of a 4D block take exponents n*0, n*2, n*1 and n*3 of W_4D.
    wire [DELAY_BITS-1:0] index   = in_pos[DELAY_BITS-1:0];
    wire [1:0]            quarter = in_pos[DELAY_BITS+1:DELAY_BITS];
    wire [DELAY_BITS+1:0] index_wide = {2'b00, index};
    wire [DELAY_BITS+1:0] exponent =
        (quarter[1] ? index_wide : {(DELAY_BITS + 2){1'b0}}) +
        (quarter[0] ? {index_wide[DELAY_BITS:0], 1'b0} : {(DELAY_BITS + 2){1'b0}});

    // The table word and the quadrant hold from the clock after in_valid until the next
    // sample, at least four clocks, so the operands are taken from them directly.
    wire [35:0] rom_data;
    rom_1p #(.DEPTH(DELAY), .WIDTH(36), .AW(DELAY_BITS), .INIT(ROM_FILE)) table_rom (
        .clk(clk), .rd_en_n(~in_valid), .rd_addr(exponent[DELAY_BITS-1:0]), .rd_data(rom_data)
    );

    // SEQUENCE
    reg  [5:0]         step;
    reg  [1:0]         quadrant;                  // power of -j, 0 to 2
    reg  [10:0]        pos;
    reg  signed [17:0] x_re;
    reg  signed [17:0] x_im;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step      <= 6'd0;
            out_valid <= 1'b0;
            quadrant  <= 2'd0;
            pos       <= 11'd0;
            out_pos   <= 11'd0;
        end else begin
            step      <= {step[4:0], in_valid};
            out_valid <= step[5];
            if (in_valid) begin
                quadrant <= exponent[DELAY_BITS+1:DELAY_BITS];
                pos      <= in_pos;
            end
            if (step[3])
                out_pos <= pos;
        end

    always @(posedge clk)
        if (in_valid) begin
            x_re <= in_re;
            x_im <= in_im;
        end

    // OPERANDS
    // Steps 0 to 3 feed x_re*w_re, x_im*(-w_im), x_re*w_im and x_im*w_re. The rotated
    // twiddle is (a, b), (b, -a) or (-a, -b) for quadrant 0, 1 or 2, so each operand is
    // one table part, negated where needed. Table parts lie within +-2^16, so the
    // negation is exact and every product equals the one with the rotated twiddle.
    wire signed [17:0] table_re = rom_data[35:18];
    wire signed [17:0] table_im = rom_data[17:0];
    wire               real_twiddle = step[0] || step[3];
    wire               take_im = real_twiddle ? quadrant[0] : !quadrant[0];
    wire               negate  = real_twiddle ? quadrant[1] :
                                 step[2]      ? (quadrant != 2'd0) : (quadrant == 2'd0);
    wire        [17:0] chosen  = take_im ? table_im : table_re;

    reg  signed [17:0] operand_x;
    reg  signed [17:0] operand_w;
    reg  signed [35:0] product;

    always @(posedge clk) begin
        operand_x <= (step[0] || step[2]) ? x_re : x_im;
        operand_w <= (chosen ^ {18{negate}}) + {17'd0, negate};
        product   <= operand_x * operand_w;
    end

    // ACCUMULATE AND ROUND
    // The accumulator restarts at 2^15, the rounding constant, so bits 35 to 16 of the
    // second sum are rnd(., 16) of the exact sum of two products.
    reg  signed [35:0] partial;
    wire signed [35:0] total = partial + product;
    wire        [19:0] rounded = total[35:16];
    wire        [17:0] limited =
        (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111) ? rounded[17:0] :
        rounded[19] ? 18'h20000 : 18'h1ffff;

    always @(posedge clk) begin
        if (step[2] || step[4])
            partial <= total;
        else
            partial <= 36'sd32768;

        if (step[3])
            out_re <= limited;
        if (step[5])
            out_im <= limited;
    end

endmodule
