// Circular sample buffer that reads each symbol's FFT window with its tag.
module window_buf (
    input             clk,
    input             rst_n,

    // samples from symbol timing
    input             s_en,
    input      [11:0] s_i,
    input      [11:0] s_q,
    input      [31:0] s_n,
    input             s_first,
    input             s_sym_start,
    input      [72:0] s_tag,

    // window shift from the correlator
    input             corr_win_valid,
    input      [15:0] corr_win_frame,
    input      [9:0]  corr_win_shift,

    // window samples to the FFT
    output reg        w_valid,
    output reg [11:0] w_i,
    output reg [11:0] w_q,
    output reg        w_first,
    output reg        w_cut,
    output reg [72:0] w_tag
);

    localparam B          = 64;
    localparam READ_DELAY = 3072;

    // SYMBOL TAGS
    // The read of symbol s starts inside symbol s + 1, so the previous tag is kept.
    reg [62:0] tag_cur;
    reg [62:0] tag_prev;
    reg        cur_ok;
    reg        prev_ok;
    reg [31:0] read_at;                  // T_s + 3072 of the previous symbol
    reg [11:0] base_prev;                // T_s + L - B of the previous symbol

    reg [10:0] prefix_cur;
    always @(*)
        case (tag_cur[20:19])
            2'd0:    prefix_cur = 11'd128;
            2'd1:    prefix_cur = 11'd256;
            default: prefix_cur = 11'd512;
        endcase

    wire restart    = s_en && s_first;
    wire shifted    = corr_win_valid && (corr_win_frame == tag_prev[15:0]);
    wire [9:0] shift = shifted ? corr_win_shift : 10'd0;
    wire read_start = s_en && prev_ok && !restart && (s_n == read_at);

    // READ SCHEDULE
    reg        reading;
    reg [10:0] remaining;
    reg [11:0] rd_addr;
    reg        rd_fire;
    reg        rd_first;
    reg        cut;                      // read cut by a restart

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_cur   <= 63'd0;
            tag_prev  <= 63'd0;
            cur_ok    <= 1'b0;
            prev_ok   <= 1'b0;
            read_at   <= 32'd0;
            base_prev <= 12'd0;
            reading   <= 1'b0;
            remaining <= 11'd0;
            rd_addr   <= 12'd0;
            rd_fire   <= 1'b0;
            rd_first  <= 1'b0;
            cut       <= 1'b0;
            w_tag     <= 73'd0;
        end else begin
            rd_fire  <= 1'b0;
            rd_first <= 1'b0;

            if (read_start) begin
                reading   <= 1'b1;
                remaining <= 11'd2047;
                rd_addr   <= base_prev + {{2{shift[9]}}, shift};
                rd_fire   <= 1'b1;
                rd_first  <= 1'b1;
                cut       <= 1'b0;
                w_tag     <= {shift, tag_prev};
            end else if (s_en && reading) begin
                rd_addr   <= rd_addr + 12'd1;
                remaining <= remaining - 11'd1;
                rd_fire   <= 1'b1;
                if (remaining == 11'd1)
                    reading <= 1'b0;
            end

            if (s_en && s_sym_start) begin
                tag_cur   <= s_tag[62:0];
                tag_prev  <= tag_cur;
                cur_ok    <= 1'b1;
                prev_ok   <= cur_ok && !restart;
                read_at   <= tag_cur[62:31] + READ_DELAY;
                base_prev <= tag_cur[42:31] + prefix_cur - B;
            end

            // A read cut by a restart runs on to its 2,048th sample over the new
            // stream's input and is marked, so the FFT keeps its sequence and drops it.
            if (restart) begin
                if (reading)
                    cut <= 1'b1;
                if (!s_sym_start) begin
                    cur_ok  <= 1'b0;
                    prev_ok <= 1'b0;
                end
            end
        end

    // BUFFER
    wire [23:0] rd_data;

    sram_2p #(.DEPTH(4096), .WIDTH(24), .AW(12)) buffer (
        .clk     (clk),
        .rd_en_n (~rd_fire),
        .rd_addr (rd_addr),
        .rd_data (rd_data),
        .wr_en_n (~s_en),
        .wr_addr (s_n[11:0]),
        .wr_data ({s_i, s_q})
    );

    // OUTPUT
    reg fire_d;
    reg first_d;
    reg cut_d;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fire_d  <= 1'b0;
            first_d <= 1'b0;
            cut_d   <= 1'b0;
            w_valid <= 1'b0;
            w_first <= 1'b0;
            w_cut   <= 1'b0;
            w_i     <= 12'd0;
            w_q     <= 12'd0;
        end else begin
            fire_d  <= rd_fire;
            first_d <= rd_first;
            cut_d   <= cut;
            w_valid <= fire_d;
            w_first <= fire_d && first_d;
            w_cut   <= fire_d && cut_d;
            if (fire_d) begin
                w_i <= rd_data[23:12];
                w_q <= rd_data[11:0];
            end
        end

endmodule
