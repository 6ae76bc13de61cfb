// One single-path delay feedback butterfly stage of the 2,048-point FFT.
module fft_bf #(
    parameter STAGE = 1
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
    localparam HALVE      = (STAGE % 2 == 1) && (STAGE < 11);
    localparam ROTATE     = (STAGE % 2 == 0);

    reg signed [17:0] x_re;
    reg signed [17:0] x_im;
    reg        [10:0] pos;
    reg               busy;

    reg        [35:0] write_data;
    reg               write_en;
    wire       [35:0] read_data;

    // DELAY LINE
    generate
        if (DELAY >= 16) begin : g_sram
            sram_2p #(.DEPTH(DELAY), .WIDTH(36), .AW(DELAY_BITS)) line (
                .clk(clk),
                .rd_en_n(~in_valid), .rd_addr(in_pos[DELAY_BITS-1:0]), .rd_data(read_data),
                .wr_en_n(~write_en), .wr_addr(pos[DELAY_BITS-1:0]), .wr_data(write_data)
            );
        end else begin : g_shift
            // Shifted once per sample after the read, so the tail is the value from DELAY samples ago.
            reg [35:0] taps [0:DELAY-1];
            integer i;
            always @(posedge clk)
                if (write_en) begin
                    taps[0] <= write_data;
                    for (i = 1; i < DELAY; i = i + 1)
                        taps[i] <= taps[i-1];
                end
            assign read_data = taps[DELAY-1];
        end
    endgenerate

    // BUTTERFLY
    // Real parts are formed in the first clock after the read and imaginary parts in the second,
    // so one adder pair serves both.
    reg               imag_turn;
    wire signed [17:0] u_re = read_data[35:18];
    wire signed [17:0] u_im = read_data[17:0];
    wire               second_half = pos[DELAY_BITS];
    wire               lower_block = ROTATE && pos[(DELAY_BITS + 1) % 11];

    // -j on the lower input swaps its parts and negates the real part it adds to the imaginary sum
    wire signed [17:0] u_part = imag_turn ? u_im : u_re;
    wire signed [17:0] x_part = imag_turn ? x_im : x_re;
    wire signed [17:0] y_part = (lower_block ^ imag_turn) ? x_im : x_re;
    wire               negate = lower_block && imag_turn;

    wire signed [19:0] u_wide = {{2{u_part[17]}}, u_part};
    wire signed [19:0] y_wide = {{2{y_part[17]}}, y_part};
    wire signed [19:0] sum    = u_wide + (y_wide ^ {20{negate}}) + {19'd0, negate};
    wire signed [19:0] diff   = u_wide + (y_wide ^ {20{~negate}}) + {19'd0, ~negate};

    function [17:0] scale;
        input signed [19:0] value;
        reg   signed [19:0] halved;
        begin
            halved = (value + 20'sd1) >>> 1;
            if (HALVE)
                scale = halved[17:0];
            else if (value[19:17] == 3'b000 || value[19:17] == 3'b111)
                scale = value[17:0];
            else
                scale = value[19] ? 18'h20000 : 18'h1ffff;
        end
    endfunction

    wire [17:0] out_part   = second_half ? scale(sum) : u_part;
    wire [17:0] write_part = second_half ? scale(diff) : x_part;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy      <= 1'b0;
            imag_turn <= 1'b0;
            out_valid <= 1'b0;
            write_en  <= 1'b0;
            pos       <= 11'd0;
            out_pos   <= 11'd0;
        end else begin
            busy      <= in_valid;
            imag_turn <= busy;
            out_valid <= imag_turn;
            write_en  <= imag_turn;
            if (in_valid)
                pos <= in_pos;
            if (imag_turn)
                out_pos <= pos - DELAY[10:0];
        end

    always @(posedge clk) begin
        if (in_valid) begin
            x_re <= in_re;
            x_im <= in_im;
        end
        if (busy) begin
            out_re            <= out_part;
            write_data[35:18] <= write_part;
        end
        if (imag_turn) begin
            out_im            <= out_part;
            write_data[17:0]  <= write_part;
        end
    end

endmodule
