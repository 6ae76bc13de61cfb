// 2,048-point radix-2^2 single-path delay feedback FFT with natural-order output.
module fft2048 (
    input                    clk,
    input                    rst_n,
    input                    w_valid,
    input  signed [11:0]     w_i,
    input  signed [11:0]     w_q,
    input                    w_first,
    input                    w_cut,
    input         [72:0]     w_tag,
    output                   f_valid,
    output        [10:0]     f_bin,
    output signed [17:0]     f_i,
    output signed [17:0]     f_q,
    output reg    [72:0]     f_tag
);

    // INPUT
    reg               in_valid;
    reg signed [17:0] in_re;
    reg signed [17:0] in_im;
    reg        [10:0] in_pos;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_pos   <= 11'd2047;
        end else begin
            in_valid <= w_valid;
            if (w_valid)
                in_pos <= w_first ? 11'd0 : in_pos + 11'd1;
        end

    always @(posedge clk)
        if (w_valid) begin
            in_re <= {{6{w_i[11]}}, w_i};
            in_im <= {{6{w_q[11]}}, w_q};
        end

    // STAGES
    wire               stage_valid [0:11];
    wire signed [17:0] stage_re    [0:11];
    wire signed [17:0] stage_im    [0:11];
    wire        [10:0] stage_pos   [0:11];

    assign stage_valid[0] = in_valid;
    assign stage_re[0]    = in_re;
    assign stage_im[0]    = in_im;
    assign stage_pos[0]   = in_pos;

    genvar s;
    generate
        for (s = 1; s <= 11; s = s + 1) begin : g_stage
            if (s % 2 == 0) begin : g_twiddled
                wire               bf_valid;
                wire signed [17:0] bf_re;
                wire signed [17:0] bf_im;
                wire        [10:0] bf_pos;

                fft_bf #(.STAGE(s)) bf (
                    .clk(clk), .rst_n(rst_n),
                    .in_valid(stage_valid[s-1]), .in_re(stage_re[s-1]), .in_im(stage_im[s-1]), .in_pos(stage_pos[s-1]),
                    .out_valid(bf_valid), .out_re(bf_re), .out_im(bf_im), .out_pos(bf_pos)
                );

                fft_twiddle #(
                    .STAGE(s),
                    .ROM_FILE(s == 2 ? "rtl/gen/fft_twiddle_s2.hex" :
                              s == 4 ? "rtl/gen/fft_twiddle_s4.hex" :
                              s == 6 ? "rtl/gen/fft_twiddle_s6.hex" :
                              s == 8 ? "rtl/gen/fft_twiddle_s8.hex" : "rtl/gen/fft_twiddle_s10.hex")
                ) twiddle (
                    .clk(clk), .rst_n(rst_n),
                    .in_valid(bf_valid), .in_re(bf_re), .in_im(bf_im), .in_pos(bf_pos),
                    .out_valid(stage_valid[s]), .out_re(stage_re[s]), .out_im(stage_im[s]), .out_pos(stage_pos[s])
                );
            end else begin : g_plain
                fft_bf #(.STAGE(s)) bf (
                    .clk(clk), .rst_n(rst_n),
                    .in_valid(stage_valid[s-1]), .in_re(stage_re[s-1]), .in_im(stage_im[s-1]), .in_pos(stage_pos[s-1]),
                    .out_valid(stage_valid[s]), .out_re(stage_re[s]), .out_im(stage_im[s]), .out_pos(stage_pos[s])
                );
            end
        end
    endgenerate

    // REORDER
    wire symbol_done;
    wire broken;
    reg  start;

    fft_reorder reorder (
        .clk(clk), .rst_n(rst_n),
        .in_valid(stage_valid[11]), .in_re(stage_re[11]), .in_im(stage_im[11]), .in_pos(stage_pos[11]),
        .symbol_done(symbol_done), .broken(broken), .start(start),
        .out_valid(f_valid), .out_bin(f_bin), .out_re(f_i), .out_im(f_q)
    );

    // TAG QUEUE
    // Every symbol whose 2,048 samples arrived in sequence is queued when its last sample enters
    // and taken when its last element has been reordered. Symbols that did not start with w_first,
    // and reads cut by a restart, are queued as well, marked untagged, so the queue stays in step
    // with the reorder memory. The pipeline holds at most two complete symbols.
    reg        [72:0] tag_in;
    reg               in_ok;
    reg        [73:0] queue [0:1];
    reg        [1:0]  queue_count;

    wire        push  = w_valid && !w_first && (in_pos == 11'd2046);
    wire        pop   = symbol_done && (queue_count != 2'd0);
    wire [73:0] entry = {in_ok && !w_cut, tag_in};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_ok       <= 1'b0;
            queue_count <= 2'd0;
            start       <= 1'b0;
            f_tag       <= 73'd0;
        end else begin
            if (w_valid && w_first)
                in_ok <= 1'b1;
            else if (w_valid && (in_pos == 11'd2047 || w_cut))
                in_ok <= 1'b0;

            start <= pop && queue[0][73];
            if (pop && queue[0][73])
                f_tag <= queue[0][72:0];

            if (broken)
                queue_count <= 2'd0;
            else if (push && !pop)
                queue_count <= queue_count + 2'd1;
            else if (pop && !push)
                queue_count <= queue_count - 2'd1;
        end

    always @(posedge clk) begin
        if (w_valid && w_first)
            tag_in <= w_tag;

        if (pop)
            queue[0] <= queue[1];
        if (push) begin
            if (queue_count == 2'd0 || (queue_count == 2'd1 && pop))
                queue[0] <= entry;
            else
                queue[1] <= entry;
        end
    end

endmodule
