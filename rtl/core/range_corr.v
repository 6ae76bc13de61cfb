// Cyclic-prefix ranging correlator, peak search, confirmation and carrier angle of a ranging frame.
module range_corr (
    input             clk,
    input             rst_n,
    input             test_mode,

    // samples from symbol timing
    input             s_en,
    input      [11:0] s_i,
    input      [11:0] s_q,
    input      [10:0] s_nin,
    input             s_first,
    input             s_frame_start,
    input      [72:0] s_tag,

    // lane registers
    input      [31:0] corr_thresh,
    input      [31:0] corr_confirm,
    input             count_clear,
    output reg [15:0] detect_count,
    output reg [15:0] miss_count,

    // window shift to the window buffer
    output reg        corr_win_valid,
    output reg [15:0] corr_win_frame,
    output reg [9:0]  corr_win_shift,

    // ranging result to the ranging state
    output reg        rr_valid,
    output     [15:0] rr_frame,
    output     [7:0]  rr_owner,
    output            rr_detected,
    output            rr_candidate,
    output     [9:0]  rr_tau,
    output     [15:0] rr_lm,
    output     [23:0] rr_phi,

    // shared CORDIC
    output reg               corr_cordic_req,
    output reg signed [19:0] corr_cordic_x,
    output reg signed [19:0] corr_cordic_y,
    input                    corr_cordic_done,
    input      signed [23:0] cordic_phi
);

    localparam N        = 2048;
    localparam PUBLISH  = 12'd3071;      // one sample before the window read of symbol 0
    localparam LM_NONE  = 16'h8000;

    function [10:0] prefix_of;
        input [1:0] code;
        case (code)
            2'd0:    prefix_of = 11'd128;
            2'd1:    prefix_of = 11'd256;
            default: prefix_of = 11'd512;
        endcase
    endfunction

    function [17:0] sat18;
        input signed [18:0] v;
        sat18 = (v[18] != v[17]) ? {v[18], {17{~v[18]}}} : v[17:0];
    endfunction

    // PER-SAMPLE SCHEDULE
    // stage[k] is high k + 1 clocks after s_en. Samples must come at least four clocks apart.
    reg  [8:0] stage;
    wire       restart = s_en && s_first;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage <= 9'd0;
        else
            stage <= {stage[7:0], s_en};

    // SEARCH FRAME
    reg        armed;
    reg [11:0] frame_k;                  // samples since the ranging frame's start
    reg [15:0] srch_frame;
    reg [7:0]  srch_owner;
    reg [1:0]  srch_lcode;
    reg [31:0] srch_thresh;

    wire        ranging_start = s_en && s_frame_start && s_tag[22];
    wire [10:0] srch_prefix   = prefix_of(srch_lcode);
    wire [11:0] first_k       = N + srch_prefix - 12'd65;
    wire [11:0] last_k        = N + {srch_prefix, 1'b0} - 12'd66;
    wire        in_window     = armed && frame_k >= first_k && frame_k <= last_k;

    // SAMPLES SINCE ENABLE
    // Delayed samples and old products from before the enable are taken as zero. The
    // count stops at 2,048 because the sample count itself wraps.
    reg  [11:0] filled;
    wire [11:0] filled_now = restart ? 12'd0 : filled;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            filled <= 12'd0;
        else if (s_en)
            filled <= filled_now + {11'd0, !filled_now[11]};

    // CONTEXT A, from s_en to stage[3]
    reg signed [11:0] x_i;
    reg signed [11:0] x_q;
    reg        [10:0] base;
    reg               first_a;
    reg               zero_delay;
    reg               zero_128_a;
    reg               zero_256_a;
    reg               zero_512_a;
    reg               pos_a;
    reg               first_pos_a;
    reg               last_pos_a;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            x_i         <= 12'sd0;
            x_q         <= 12'sd0;
            base        <= 11'd0;
            first_a     <= 1'b0;
            zero_delay  <= 1'b1;
            zero_128_a  <= 1'b1;
            zero_256_a  <= 1'b1;
            zero_512_a  <= 1'b1;
            pos_a       <= 1'b0;
            first_pos_a <= 1'b0;
            last_pos_a  <= 1'b0;
        end else if (s_en) begin
            x_i         <= s_i;
            x_q         <= s_q;
            base        <= s_nin;
            first_a     <= restart;
            zero_delay  <= !filled_now[11];
            zero_128_a  <= (filled_now[11:7] == 5'd0);
            zero_256_a  <= (filled_now[11:8] == 4'd0);
            zero_512_a  <= (filled_now[11:9] == 3'd0);
            pos_a       <= in_window && !restart;
            first_pos_a <= in_window && !restart && frame_k == first_k;
            last_pos_a  <= in_window && !restart && frame_k == last_k;
        end

    // CONTEXT B, from stage[3] to stage[7]
    reg [8:0] base_b;
    reg       first_b;
    reg       zero_128;
    reg       zero_256;
    reg       zero_512;
    reg       pos_b;
    reg       first_pos_b;
    reg       last_pos_b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            base_b      <= 9'd0;
            first_b     <= 1'b0;
            zero_128    <= 1'b1;
            zero_256    <= 1'b1;
            zero_512    <= 1'b1;
            pos_b       <= 1'b0;
            first_pos_b <= 1'b0;
            last_pos_b  <= 1'b0;
        end else if (stage[3]) begin
            base_b      <= base[8:0];
            first_b     <= first_a;
            zero_128    <= zero_128_a;
            zero_256    <= zero_256_a;
            zero_512    <= zero_512_a;
            pos_b       <= pos_a;
            first_pos_b <= first_pos_a;
            last_pos_b  <= last_pos_a;
        end

    // DELAY LINE
    wire [23:0] delay_data;

    sram_2p #(.DEPTH(2048), .WIDTH(24), .AW(11)) delay_line (
        .clk     (clk),
        .rd_en_n (~s_en),
        .rd_addr (s_nin),
        .rd_data (delay_data),
        .wr_en_n (~stage[0]),
        .wr_addr (base),
        .wr_data ({x_i, x_q})
    );

    reg signed [11:0] y_i;
    reg signed [11:0] y_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            y_i <= 12'sd0;
            y_q <= 12'sd0;
        end else if (stage[0]) begin
            y_i <= zero_delay ? 12'sd0 : delay_data[23:12];
            y_q <= zero_delay ? 12'sd0 : delay_data[11:0];
        end

    // PRODUCT MULTIPLIERS
    // Two multipliers serve the energy and both correlation components in three clocks.
    reg signed [11:0] mul_a1;
    reg signed [11:0] mul_a2;
    reg signed [11:0] mul_b1;
    reg signed [11:0] mul_b2;

    always @(*)
        if (stage[1]) begin
            mul_a1 = x_i;  mul_a2 = x_i;
            mul_b1 = x_q;  mul_b2 = x_q;
        end else if (stage[2]) begin
            mul_a1 = y_i;  mul_a2 = x_i;
            mul_b1 = y_q;  mul_b2 = x_q;
        end else begin
            mul_a1 = y_i;  mul_a2 = x_q;
            mul_b1 = y_q;  mul_b2 = x_i;
        end

    reg signed [23:0] prod_a;
    reg signed [23:0] prod_b;
    reg        [17:0] e_new;
    reg        [17:0] cre_new;
    reg        [17:0] c_re;
    reg        [17:0] c_im;
    reg        [17:0] e;

    wire signed [24:0] prod_sum  = prod_a + prod_b;
    wire signed [24:0] prod_diff = prod_a - prod_b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            prod_a  <= 24'sd0;
            prod_b  <= 24'sd0;
            e_new   <= 18'd0;
            cre_new <= 18'd0;
            c_re    <= 18'd0;
            c_im    <= 18'd0;
            e       <= 18'd0;
        end else begin
            if (stage[1] || stage[2] || stage[3]) begin
                prod_a <= mul_a1 * mul_a2;
                prod_b <= mul_b1 * mul_b2;
            end
            if (stage[2])
                e_new <= prod_sum[23:6];
            if (stage[3])
                cre_new <= sat18(prod_sum[24:6]);
            if (stage[4]) begin
                c_re <= cre_new;
                c_im <= sat18(prod_diff[24:6]);
                e    <= e_new;
            end
        end

    // PRODUCT HISTORY
    // Products of the last 512 samples, read at lags 128, 256 and 512 on three
    // consecutive clocks, one for each sliding sum.
    wire [53:0] hist_data;
    reg  [8:0]  hist_rd_addr;

    always @(*)
        if (stage[4])
            hist_rd_addr = base_b - 9'd128;
        else if (stage[5])
            hist_rd_addr = base_b - 9'd256;
        else
            hist_rd_addr = base_b;

    // The lag-512 product shares its address with the new one, so the write waits for that read.
    sram_2p #(.DEPTH(512), .WIDTH(54), .AW(9)) history (
        .clk     (clk),
        .rd_en_n (~(stage[4] | stage[5] | stage[6])),
        .rd_addr (hist_rd_addr),
        .rd_data (hist_data),
        .wr_en_n (~stage[7]),
        .wr_addr (base_b),
        .wr_data ({c_re, c_im, e})
    );

    // SLIDING SUMS
    // The sums of all three prefixes run on every sample, so a prefix change never restarts
    // them. Each component keeps its three sums in a ring that turns once per clock while
    // the lag-128, 256 and 512 products arrive, so one adder serves all three.
    function [26:0] slide;
        input [26:0] sum;
        input        clear;
        input [17:0] new_value;
        input [17:0] old_value;
        input        is_signed;
        reg   [18:0] step;
        begin
            if (is_signed)
                step = {new_value[17], new_value} - {old_value[17], old_value};
            else
                step = {1'b0, new_value} - {1'b0, old_value};
            slide = (clear ? 27'd0 : sum) + {{8{step[18]}}, step};
        end
    endfunction

    wire        ring_turn = stage[5] | stage[6] | stage[7];
    wire        old_zero  = (stage[5] & zero_128) | (stage[6] & zero_256) | (stage[7] & zero_512);
    wire [53:0] old       = old_zero ? 54'd0 : hist_data;

    reg [26:0] ring_re [0:2];            // at rest P128, P256, P512
    reg [26:0] ring_im [0:2];
    reg [26:0] ring_r  [0:2];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ring_re[0] <= 27'd0;  ring_re[1] <= 27'd0;  ring_re[2] <= 27'd0;
            ring_im[0] <= 27'd0;  ring_im[1] <= 27'd0;  ring_im[2] <= 27'd0;
            ring_r[0]  <= 27'd0;  ring_r[1]  <= 27'd0;  ring_r[2]  <= 27'd0;
        end else if (ring_turn) begin
            ring_re[0] <= ring_re[1];
            ring_re[1] <= ring_re[2];
            ring_re[2] <= slide(ring_re[0], first_b, c_re, old[53:36], 1'b1);
            ring_im[0] <= ring_im[1];
            ring_im[1] <= ring_im[2];
            ring_im[2] <= slide(ring_im[0], first_b, c_im, old[35:18], 1'b1);
            ring_r[0]  <= ring_r[1];
            ring_r[1]  <= ring_r[2];
            ring_r[2]  <= slide(ring_r[0], first_b, e, old[17:0], 1'b0);
        end

    // search flags of the sample whose sums are in the ring
    reg sum_pos;
    reg sum_first;
    reg sum_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sum_pos   <= 1'b0;
            sum_first <= 1'b0;
            sum_last  <= 1'b0;
        end else if (stage[5]) begin
            sum_pos   <= pos_b;
            sum_first <= first_pos_b;
            sum_last  <= last_pos_b;
        end

    // METRIC ENGINE CONTROL
    // One engine serves a position every four clocks at most. The new sum of the selected
    // prefix is at the ring tail one, two or three clocks after the turn starts, and the
    // engine takes it there. After the last capture it takes the eight-symbol sums instead,
    // once for LM_sum and, with a detection, once more to normalize P for the CORDIC.
    // metric_valid[j] marks engine clock j of a ring position.
    reg        sums_wait;                // a pass on the eight-symbol sums is due
    reg        sums_norm;                // that pass is the norm pass
    reg  [1:0] sel_lcode;
    reg  [2:0] recent;                   // loads in the last three clocks
    wire       engine_free = recent == 3'd0;
    wire       ring_load   = (sel_lcode == 2'd0) ? stage[6] : (sel_lcode == 2'd1) ? stage[7] : stage[8];
    wire       sums_load   = sums_wait && engine_free;
    reg  confirming;
    wire       ring_take   = ring_load && !sums_wait && !confirming && engine_free;
    wire       g1_load     = ring_take || sums_load;
    wire       confirm_go  = sums_load && !sums_norm;
    wire       norm_go     = sums_load && sums_norm;
    reg  [7:0] metric_valid;
    reg  [7:0] metric_pos;
    reg  [7:0] metric_first;
    reg  [7:0] metric_last;
    reg  [7:0] metric_confirm;
    reg  [4:0] metric_norm;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            recent         <= 3'd0;
            metric_valid   <= 8'd0;
            metric_pos     <= 8'd0;
            metric_first   <= 8'd0;
            metric_last    <= 8'd0;
            metric_confirm <= 8'd0;
            metric_norm    <= 5'd0;
        end else begin
            recent         <= {recent[1:0], g1_load};
            metric_valid   <= {metric_valid[6:0],   ring_take};
            metric_pos     <= {metric_pos[6:0],     ring_take & sum_pos};
            metric_first   <= {metric_first[6:0],   ring_take & sum_first};
            metric_last    <= {metric_last[6:0],    ring_take & sum_last};
            metric_confirm <= {metric_confirm[6:0], confirm_go};
            metric_norm    <= {metric_norm[3:0],    norm_go};
        end

    wire [6:0] engine = metric_valid[6:0] | metric_confirm[6:0] | {2'd0, metric_norm};

    // CLOCK GATE
    reg  searching;
    reg  capture_active;
    wire gate_en = searching | capture_active | confirming;
    wire gclk;

    clk_gate metric_gate (
        .clk     (clk),
        .en      (gate_en),
        .test_en (test_mode),
        .gclk    (gclk)
    );

    // METRIC ENGINE
    reg  [1:0] res_lcode;

    always @(*)
        sel_lcode = capture_active ? res_lcode : srch_lcode;

    function [4:0] top_bit30;
        input [29:0] v;
        integer b;
        begin
            top_bit30 = 5'd0;
            for (b = 0; b < 30; b = b + 1)
                if (v[b])
                    top_bit30 = b[4:0];
        end
    endfunction

    function [5:0] top_bit36;
        input [35:0] v;
        integer b;
        begin
            top_bit36 = 6'd0;
            for (b = 0; b < 36; b = b + 1)
                if (v[b])
                    top_bit36 = b[5:0];
        end
    endfunction

    function [17:0] sat31_18;
        input signed [30:0] v;
        sat31_18 = (v[30:17] == {14{v[30]}}) ? v[17:0] : {v[30], {17{~v[30]}}};
    endfunction

    // Engine clocks of one position, counted from the load:
    //   0  sh from the leading one of R, or of |P_re| OR |P_im| in the norm pass
    //   1  Rn through the shifter
    //   2  Pn_re through the shifter
    //   3  Pn_im through the shifter, log2q(Rn) through the normalizer, sums to the hold registers
    //   4  squares
    //   5  num
    //   6  log2q(num) through the normalizer
    //   7  LM, tracking and captures
    // Loads are at least four clocks apart, so no shared part is used twice in one clock.
    reg signed [29:0] g1_re, g1_im;      // loaded sums
    reg        [29:0] g1_r;
    reg        [3:0]  shift;
    reg signed [17:0] pn_re, pn_im;
    reg        [16:0] rn;
    reg               rn_zero;
    reg        [12:0] log_r;
    reg        [34:0] sq_re, sq_im;
    reg        [35:0] num;
    reg        [13:0] log_num;
    reg               num_zero;
    reg signed [15:0] lm_max;
    reg signed [17:0] lm_bar;            // lm_max + 2 log_r, the level log_num must pass
    reg signed [29:0] hold_re, hold_im; // sums of the position in clocks 4 to 7
    reg        [29:0] hold_r;

    reg signed [29:0] acc_re, acc_im;    // eight-symbol sums
    reg        [29:0] acc_r;

    // The norm pass shifts by the size of |P| instead of R, and the saturation then changes nothing.
    wire [29:0]        abs_re    = g1_re[29] ? -g1_re : g1_re;
    wire [29:0]        abs_im    = g1_im[29] ? -g1_im : g1_im;
    wire [4:0]         size_top  = top_bit30(metric_norm[0] ? abs_re | abs_im : g1_r);
    wire [3:0]         excess    = (size_top > 5'd16) ? size_top[3:0] : 4'd0;

    wire signed [30:0] operand   = engine[1] ? {1'b0, g1_r} : engine[2] ? {g1_re[29], g1_re} : {g1_im[29], g1_im};
    wire signed [30:0] shifted   = operand >>> shift;

    wire [35:0]        log_in    = engine[3] ? {19'd0, rn} : num;
    wire [5:0]         log_top   = top_bit36(log_in);
    wire [35:0]        log_norm  = log_in << (6'd35 - log_top);
    wire [13:0]        log_value = {log_top, log_norm[34:27]};

    wire signed [15:0] lm_value  = $signed({2'b00, log_num}) - $signed({2'b00, log_r, 1'b0});
    wire signed [15:0] lm        = (rn_zero || num_zero) ? LM_NONE : lm_value;

    always @(posedge gclk)
        if (gate_en) begin
            if (g1_load) begin
                if (sums_load) begin
                    g1_re <= acc_re;
                    g1_im <= acc_im;
                    g1_r  <= acc_r;
                end else begin
                    g1_re <= {{3{ring_re[2][26]}}, ring_re[2]};
                    g1_im <= {{3{ring_im[2][26]}}, ring_im[2]};
                    g1_r  <= {3'd0, ring_r[2]};
                end
            end

            if (engine[0])
                shift <= excess;
            if (engine[1]) begin
                rn      <= shifted[16:0];
                rn_zero <= shifted[16:0] == 17'd0;
            end
            if (engine[2])
                pn_re <= sat31_18(shifted);
            if (engine[3]) begin
                pn_im   <= sat31_18(shifted);
                log_r   <= log_value[12:0];
                hold_re <= g1_re;
                hold_im <= g1_im;
                hold_r  <= g1_r;
            end
            if (engine[4]) begin
                sq_re <= pn_re * pn_re;
                sq_im <= pn_im * pn_im;
            end
            if (engine[5])
                num <= sq_re + sq_im;
            if (engine[6]) begin
                log_num  <= log_value;
                num_zero <= num == 36'd0;
                lm_bar   <= $signed({{2{lm_max[15]}}, lm_max}) + $signed({4'd0, log_r, 1'b0});
            end
        end

    // PEAK TRACKING
    // The first strict maximum over the window equals the threshold, track-maximum sequence,
    // because every position before the first crossing lies at or below the threshold.
    reg signed [29:0] best_re, best_im;
    reg        [29:0] best_r;
    reg signed [9:0]  best_tau;
    reg signed [9:0]  tau_next;
    reg               decided;           // the clock after the last position

    wire               track     = metric_pos[7];
    wire signed [9:0]  tau_now   = metric_first[7] ? -10'sd64 : tau_next;
    // lm > lm_max is tested as log_num > lm_max + 2 log_r, with the sum taken
    // in engine clock 6. Positions are at least four clocks apart, so lm_max
    // has taken the last position's peak by then.
    wire               better    = metric_first[7] || (!rn_zero && !num_zero && $signed({4'd0, log_num}) > lm_bar);
    wire               decide    = track && metric_last[7];
    wire               candidate = $signed({{16{lm_max[15]}}, lm_max}) > $signed(srch_thresh);

    // CARRIER CAPTURE
    reg        [11:0] since;             // samples since the best position or the last capture
    reg        [2:0]  captures;

    wire [11:0] capture_gap   = N + prefix_of(res_lcode);
    wire        capture_point = metric_valid[7] && capture_active && (since + 12'd1 == capture_gap);

    always @(posedge gclk)
        if (gate_en) begin
            if (track) begin
                tau_next <= tau_now + 10'sd1;
                if (better) begin
                    lm_max   <= lm;
                    best_re  <= hold_re;
                    best_im  <= hold_im;
                    best_r   <= hold_r;
                    best_tau <= tau_now;
                end
            end
            if (decided) begin
                acc_re <= best_re;
                acc_im <= best_im;
                acc_r  <= best_r;
            end else if (capture_point) begin
                acc_re <= acc_re + hold_re;
                acc_im <= acc_im + hold_im;
                acc_r  <= acc_r + hold_r;
            end
        end

    // SEARCH, CAPTURE AND CONFIRMATION CONTROL
    // The result fields are the result registers, which hold from the result strobe
    // until the next ranging frame's search ends.
    reg        res_detected;
    reg        res_candidate;
    reg [15:0] res_frame;
    reg [7:0]  res_owner;
    reg [9:0]  res_tau;
    reg [15:0] res_lm;
    reg [23:0] res_phi;
    reg [31:0] res_confirm;
    reg [31:0] srch_confirm;

    wire confirm_done = metric_confirm[7];
    wire confirmed    = $signed({{16{lm[15]}}, lm}) > $signed(res_confirm);
    wire detected     = confirm_done && confirmed;
    wire missed       = (decided && !candidate) || (confirm_done && !confirmed);

    assign rr_frame     = res_frame;
    assign rr_owner     = res_owner;
    assign rr_detected  = res_detected;
    assign rr_candidate = res_candidate;
    assign rr_tau       = res_tau;
    assign rr_lm        = res_lm;
    assign rr_phi       = res_phi;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            armed           <= 1'b0;
            searching       <= 1'b0;
            decided         <= 1'b0;
            frame_k         <= 12'd0;
            srch_frame      <= 16'd0;
            srch_owner      <= 8'd0;
            srch_lcode      <= 2'd0;
            srch_thresh     <= 32'd0;
            srch_confirm    <= 32'd0;
            capture_active  <= 1'b0;
            confirming      <= 1'b0;
            sums_wait       <= 1'b0;
            sums_norm       <= 1'b0;
            since           <= 12'd0;
            captures        <= 3'd0;
            res_detected    <= 1'b0;
            res_candidate   <= 1'b0;
            res_frame       <= 16'd0;
            res_owner       <= 8'd0;
            res_lcode       <= 2'd0;
            res_tau         <= 10'd0;
            res_lm          <= 16'd0;
            res_phi         <= 24'd0;
            res_confirm     <= 32'd0;
            corr_cordic_req <= 1'b0;
            corr_cordic_x   <= 20'sd0;
            corr_cordic_y   <= 20'sd0;
            corr_win_valid  <= 1'b0;
            corr_win_frame  <= 16'd0;
            corr_win_shift  <= 10'd0;
            rr_valid        <= 1'b0;
            detect_count    <= 16'd0;
            miss_count      <= 16'd0;
        end else begin
            rr_valid <= 1'b0;
            decided  <= decide;
            if (sums_load)
                sums_wait <= 1'b0;

            // frame counter and window publication
            if (s_en && armed) begin
                frame_k <= frame_k + 12'd1;
                if (frame_k == first_k)
                    searching <= 1'b1;
                if (frame_k == PUBLISH) begin
                    armed          <= 1'b0;
                    corr_win_valid <= res_candidate;
                    corr_win_frame <= res_frame;
                    corr_win_shift <= res_tau;
                end
            end

            // position counter for the captures
            if (metric_valid[7]) begin
                if ((track && better) || capture_point)
                    since <= 12'd0;
                else if (track || capture_active)
                    since <= since + 12'd1;
            end

            // candidate after the last position
            if (decided) begin
                searching     <= 1'b0;
                res_detected  <= 1'b0;
                res_candidate <= candidate;
                res_frame     <= srch_frame;
                res_owner     <= srch_owner;
                res_lcode     <= srch_lcode;
                res_tau       <= best_tau;
                res_lm        <= lm_max;
                res_phi       <= 24'd0;
                res_confirm   <= srch_confirm;
                captures      <= 3'd0;
                if (candidate)
                    capture_active <= 1'b1;
                else
                    rr_valid <= 1'b1;
            end

            if (capture_point) begin
                captures <= captures + 3'd1;
                if (captures == 3'd6) begin
                    capture_active <= 1'b0;
                    confirming     <= 1'b1;
                    sums_wait      <= 1'b1;
                    sums_norm      <= 1'b0;
                end
            end

            // confirmation on the eight-symbol sums, then the norm pass
            if (confirm_done) begin
                res_lm <= lm;
                if (confirmed) begin
                    sums_wait <= 1'b1;
                    sums_norm <= 1'b1;
                end else begin
                    confirming <= 1'b0;
                    rr_valid   <= 1'b1;
                end
            end
            if (metric_norm[4]) begin
                confirming      <= 1'b0;
                corr_cordic_x   <= {{2{pn_re[17]}}, pn_re};
                corr_cordic_y   <= {{2{pn_im[17]}}, pn_im};
                corr_cordic_req <= 1'b1;
            end

            if (corr_cordic_done && corr_cordic_req) begin
                corr_cordic_req <= 1'b0;
                res_detected    <= 1'b1;
                res_phi         <= cordic_phi;
                rr_valid        <= 1'b1;
            end

            // counters
            if (count_clear)
                detect_count <= {15'd0, detected};
            else if (detected && detect_count != 16'hFFFF)
                detect_count <= detect_count + 16'd1;
            if (count_clear)
                miss_count <= {15'd0, missed};
            else if (missed && miss_count != 16'hFFFF)
                miss_count <= miss_count + 16'd1;

            // a new ranging frame, and enable, which drops everything in flight
            if (ranging_start) begin
                armed        <= 1'b1;
                frame_k      <= 12'd1;
                srch_frame   <= s_tag[15:0];
                srch_owner   <= s_tag[30:23];
                srch_lcode   <= s_tag[20:19];
                srch_thresh  <= corr_thresh;
                srch_confirm <= corr_confirm;
            end
            if (restart) begin
                armed           <= ranging_start;
                searching       <= 1'b0;
                decided         <= 1'b0;
                capture_active  <= 1'b0;
                confirming      <= 1'b0;
                sums_wait       <= 1'b0;
                corr_cordic_req <= 1'b0;
                corr_win_valid  <= 1'b0;
            end
        end

endmodule
