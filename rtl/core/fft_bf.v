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
    reg        [3:0]  slot;                       // clocks 1 to 4 after in_valid

    reg        [35:0] write_data;
    reg               write_en;
    wire       [35:0] read_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot <= 4'd0;
            pos  <= 11'd0;
        end else begin
            slot <= {slot[2:0], in_valid};
            if (in_valid)
                pos <= in_pos;
        end

    always @(posedge clk)
        if (in_valid) begin
            x_re <= in_re;
            x_im <= in_im;
        end

    // DELAY LINE
    generate
        if (DELAY >= 16) begin : g_sram
            sram_2p #(.DEPTH(DELAY), .WIDTH(36), .AW(DELAY_BITS)) line (
                .clk(clk),
                .rd_en_n(~in_valid), .rd_addr(in_pos[DELAY_BITS-1:0]), .rd_data(read_data),
                .wr_en_n(~write_en), .wr_addr(pos[DELAY_BITS-1:0]), .wr_data(write_data)
            );
        end else begin : g_shift
            // Shifted once per sample after the last use of the tail, so the tail is the value from DELAY samples ago.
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

    wire signed [17:0] u_re        = read_data[35:18];
    wire signed [17:0] u_im        = read_data[17:0];
    wire               second_half = pos[DELAY_BITS];

    generate
        if (HALVE) begin : g_halve
            // BUTTERFLY WITH HALVING
            // Real parts are formed in the first clock after the read and imaginary parts in the
            // second, so one adder pair serves both. The sum carries its rounding one in from the
            // low end, which leaves a separate increment on the difference only.
            wire               imag_turn = slot[1];
            wire signed [17:0] u_part = imag_turn ? u_im : u_re;
            wire signed [17:0] x_part = imag_turn ? x_im : x_re;

            wire signed [19:0] u_wide = {{2{u_part[17]}}, u_part};
            wire signed [19:0] x_wide = {{2{x_part[17]}}, x_part};
            wire        [20:0] sum    = {u_wide, 1'b1} + {x_wide, 1'b1};
            wire signed [19:0] diff   = u_wide - x_wide;
            wire signed [19:0] halved = (diff + 20'sd1) >>> 1;

            wire [17:0] out_part   = second_half ? sum[19:2] : u_part;
            wire [17:0] write_part = second_half ? halved[17:0] : x_part;

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    out_valid <= 1'b0;
                    write_en  <= 1'b0;
                    out_pos   <= 11'd0;
                end else begin
                    out_valid <= slot[1];
                    write_en  <= slot[1];
                    if (slot[1])
                        out_pos <= pos - DELAY[10:0];
                end

            always @(posedge clk) begin
                if (slot[0]) begin
                    out_re            <= out_part;
                    write_data[35:18] <= write_part;
                end
                if (slot[1]) begin
                    out_im            <= out_part;
                    write_data[17:0]  <= write_part;
                end
            end
        end else begin : g_saturate
            // BUTTERFLY WITH SATURATION
            // One adder takes the four real additions in turn: the line's real and imaginary
            // parts in clocks 1 and 2, the outputs in clocks 3 and 4. In the first half the
            // line takes x through the adder with u held at zero, and the output takes u.
            // -j on the lower input swaps the parts of x and negates the real part that
            // reaches the imaginary sum.
            wire lower_block = ROTATE && pos[(DELAY_BITS + 1) % 11];
            wire imag_turn   = slot[1] || slot[3];
            wire to_line     = slot[0] || slot[1];
            wire take_im     = imag_turn ^ (second_half && lower_block);
            wire negate      = second_half && (to_line ? !(lower_block && slot[1]) : (lower_block && slot[3]));

            wire signed [17:0] u_part  = imag_turn ? u_im : u_re;
            wire signed [17:0] a_part  = (to_line && !second_half) ? 18'sd0 : u_part;
            wire signed [17:0] b_part  = take_im ? x_im : x_re;
            wire signed [19:0] a_wide  = {{2{a_part[17]}}, a_part};
            wire signed [19:0] b_wide  = {{2{b_part[17]}}, b_part} ^ {20{negate}};
            wire        [20:0] total   = {a_wide, 1'b1} + {b_wide, negate};
            wire        [19:0] result  = total[20:1];
            wire        [17:0] limited =
                (result[19:17] == 3'b000 || result[19:17] == 3'b111) ? result[17:0] :
                result[19] ? 18'h20000 : 18'h1ffff;
            wire        [17:0] out_part = second_half ? limited : u_part;

            // A shift line moves after its tail was used in clock 4. A memory line is written in
            // clock 3, because the next sample can read it in clock 4.
            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    out_valid <= 1'b0;
                    write_en  <= 1'b0;
                    out_pos   <= 11'd0;
                end else begin
                    out_valid <= slot[3];
                    write_en  <= (DELAY >= 16) ? slot[1] : slot[2];
                    if (slot[3])
                        out_pos <= pos - DELAY[10:0];
                end

            always @(posedge clk) begin
                if (slot[0])
                    write_data[35:18] <= limited;
                if (slot[1])
                    write_data[17:0]  <= limited;
                if (slot[2])
                    out_re <= out_part;
                if (slot[3])
                    out_im <= out_part;
            end
        end
    endgenerate

endmodule
