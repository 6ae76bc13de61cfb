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

    wire [35:0] rom_data;
    rom_1p #(.DEPTH(DELAY), .WIDTH(36), .AW(DELAY_BITS), .INIT(ROM_FILE)) table_rom (
        .clk(clk), .rd_en_n(~in_valid), .rd_addr(exponent[DELAY_BITS-1:0]), .rd_data(rom_data)
    );

    // QUADRANT ROTATION
    reg        [1:0]  quadrant;
    wire signed [17:0] table_re = rom_data[35:18];
    wire signed [17:0] table_im = rom_data[17:0];
    wire signed [17:0] twiddle_re = quadrant[1] ? -table_re : quadrant[0] ? table_im : table_re;
    wire signed [17:0] twiddle_im = quadrant[1] ? -table_im : quadrant[0] ? -table_re : table_im;

    // SEQUENCE
    reg  [6:0]  step;
    reg         [10:0] pos;
    reg         [10:0] pos_hold;
    reg  signed [17:0] x_re;
    reg  signed [17:0] x_im;
    reg  signed [17:0] w_re;
    reg  signed [17:0] w_im;
    reg  signed [17:0] operand_x;
    reg  signed [17:0] operand_w;
    reg  signed [35:0] product;
    reg  signed [35:0] partial;
    reg  signed [20:0] real_sum;                  // bits 35 to 15, the sums stay below 2^34
    reg  signed [20:0] imag_sum;
    wire signed [35:0] real_next = partial - product;
    wire signed [35:0] imag_next = partial + product;

    function [17:0] round_sat;
        input signed [20:0] value;
        reg   signed [19:0] rounded;
        begin
            rounded = value[20:1] + {19'd0, value[0]};
            if (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111)
                round_sat = rounded[17:0];
            else
                round_sat = rounded[19] ? 18'h20000 : 18'h1ffff;
        end
    endfunction

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step      <= 7'd0;
            out_valid <= 1'b0;
            quadrant  <= 2'd0;
            pos       <= 11'd0;
            pos_hold  <= 11'd0;
            out_pos   <= 11'd0;
        end else begin
            step      <= {step[5:0], in_valid};
            out_valid <= step[6];
            if (in_valid) begin
                quadrant <= exponent[DELAY_BITS+1:DELAY_BITS];
                pos      <= in_pos;
            end
            if (step[2])
                pos_hold <= pos;
            if (step[6])
                out_pos <= pos_hold;
        end

    // Products xr*wr, xi*wi, xr*wi, xi*wr leave the multiplier in steps 2 to 5.
    always @(posedge clk) begin
        if (in_valid) begin
            x_re <= in_re;
            x_im <= in_im;
        end

        if (step[0]) begin
            w_re      <= twiddle_re;
            w_im      <= twiddle_im;
            operand_x <= x_re;
            operand_w <= twiddle_re;
        end else if (step[1]) begin
            operand_x <= x_im;
            operand_w <= w_im;
        end else if (step[2]) begin
            operand_x <= x_re;
            operand_w <= w_im;
        end else if (step[3]) begin
            operand_x <= x_im;
            operand_w <= w_re;
        end

        product <= operand_x * operand_w;

        if (step[2] || step[4])
            partial <= product;
        if (step[3])
            real_sum <= real_next[35:15];
        if (step[5])
            imag_sum <= imag_next[35:15];

        if (step[6]) begin
            out_re <= round_sat(real_sum);
            out_im <= round_sat(imag_sum);
        end
    end

endmodule
