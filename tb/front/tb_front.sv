// Self-check of symbol timing, correlator and window buffer against model/ vectors.
`timescale 1ns/1ps
module tb_front;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // DIVIDER
    wire clk_div;
    wire phase;

    clk_div4 divider (.clk(clk), .rst_n(rst_n), .clk_div(clk_div), .phase(phase));

    // LANE REGISTERS AND SAMPLE PORT
    logic        sample_valid = 1'b0;
    logic [23:0] sample_data  = 24'd0;
    logic        enable       = 1'b0;
    logic [1:0]  prefix_code  = 2'd0;
    logic [31:0] start_offset = 32'd0;
    logic [31:0] corr_thresh  = 32'd0;
    logic [31:0] corr_confirm = 32'd0;

    // MAP STUB
    wire        map_latch;
    wire [15:0] map_latch_frame;
    logic       map_ok [0:255];
    logic       map_rng [0:255];
    logic [7:0] map_owner [0:255];
    bit         stream_live = 1'b0;          // no valid page during the pre-pass
    wire        in_map          = stream_live && map_latch_frame < 16'd256;
    wire        map_latch_ok    = map_latch && in_map && map_ok[map_latch_frame[7:0]];
    wire        map_ranging     = in_map && map_rng[map_latch_frame[7:0]];
    wire [7:0]  map_ranging_owner = in_map ? map_owner[map_latch_frame[7:0]] : 8'd0;

    // DUT
    wire        s_en, s_first, s_sym_start, s_frame_start;
    wire [11:0] s_i, s_q;
    wire [31:0] s_nin, s_n;
    wire [72:0] s_tag;
    wire [31:0] underrun_count;

    sym_timing timing (
        .clk(clk), .rst_n(rst_n), .clk_div(clk_div), .phase(phase),
        .sample_valid(sample_valid), .sample_data(sample_data),
        .enable(enable), .prefix_code(prefix_code), .start_offset(start_offset),
        .underrun_clear(1'b0), .underrun_count(underrun_count),
        .map_latch(map_latch), .map_latch_frame(map_latch_frame),
        .map_latch_ok(map_latch_ok), .map_ranging(map_ranging), .map_ranging_owner(map_ranging_owner),
        .s_en(s_en), .s_i(s_i), .s_q(s_q), .s_nin(s_nin), .s_n(s_n), .s_first(s_first),
        .s_sym_start(s_sym_start), .s_frame_start(s_frame_start), .s_tag(s_tag)
    );

    // CORRELATOR OUTPUTS
    // Correlator 0 takes the lane's samples and places the windows. Correlator 1 takes them
    // from the spaced feed below.
    wire [1:0]  corr_win_valid;
    wire [15:0] corr_win_frame [2];
    wire [9:0]  corr_win_shift [2];

    wire        w_valid, w_first, w_cut;
    wire [11:0] w_i, w_q;
    wire [72:0] w_tag;

    window_buf buffer (
        .clk(clk), .rst_n(rst_n),
        .s_en(s_en), .s_i(s_i), .s_q(s_q), .s_n(s_n), .s_first(s_first),
        .s_sym_start(s_sym_start), .s_tag(s_tag),
        .corr_win_valid(corr_win_valid[0]), .corr_win_frame(corr_win_frame[0]), .corr_win_shift(corr_win_shift[0]),
        .w_valid(w_valid), .w_i(w_i), .w_q(w_q), .w_first(w_first), .w_cut(w_cut), .w_tag(w_tag)
    );

    // VECTORS
    string folder;
    int    stream_i[$], stream_q[$], stream_v[$];
    int    write_at[$], write_code[$];
    int    rr_expect[$][12];
    int    tag_expect[$][8];
    int    win_i[$], win_q[$];
    int    expect_offset, expect_thresh, expect_confirm, expect_underruns, expect_detections, expect_misses;

    int passed = 0;
    int failed = 0;
    int failures_shown = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            failures_shown++;
            if (failures_shown < 20)
                $display("FAIL %s at %0t", what, $time);
        end
    endtask

    function automatic int open_vector(input string name);
        int fd = $fopen({folder, "/", name}, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %s/%s", folder, name);
            $fatal(1);
        end
        return fd;
    endfunction

    task automatic load_vectors;
        int fd, a, b, c, d, e, f, g, h, r, x, y, z;
        fd = open_vector("stream.txt");
        while ($fscanf(fd, "%d %d %d", a, b, c) == 3) begin
            stream_i.push_back(a);
            stream_q.push_back(b);
            stream_v.push_back(c);
        end
        $fclose(fd);
        fd = open_vector("prefix.txt");
        while ($fscanf(fd, "%d %d", a, b) == 2) begin
            write_at.push_back(a);
            write_code.push_back(b);
        end
        $fclose(fd);
        for (int k = 0; k < 256; k++) begin
            map_ok[k] = 1'b0;
            map_rng[k] = 1'b0;
            map_owner[k] = 8'd0;
        end
        fd = open_vector("map.txt");
        while ($fscanf(fd, "%d %d %d %d", a, b, c, d) == 4) begin
            map_ok[a] = b[0];
            map_rng[a] = c[0];
            map_owner[a] = d[7:0];
        end
        $fclose(fd);
        fd = open_vector("ranging.txt");
        while ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d", a, b, c, d, e, f, g, h, r, x, y, z) == 12)
            rr_expect.push_back('{a, b, c, d, e, f, g, h, r, x, y, z});
        $fclose(fd);
        fd = open_vector("win_tags.txt");
        while ($fscanf(fd, "%d %d %d %d %d %d %d %d", a, b, c, d, e, f, g, h) == 8)
            tag_expect.push_back('{a, b, c, d, e, f, g, h});
        $fclose(fd);
        fd = open_vector("win_samples.txt");
        while ($fscanf(fd, "%d %d", a, b) == 2) begin
            win_i.push_back(a);
            win_q.push_back(b);
        end
        $fclose(fd);
        fd = open_vector("counts.txt");
        if ($fscanf(fd, "%d %d %d %d %d %d", expect_offset, expect_thresh, expect_confirm,
                    expect_underruns, expect_detections, expect_misses) != 6) begin
            $display("ERROR: counts.txt unreadable");
            $fatal(1);
        end
        $fclose(fd);
        if (stream_i.size() == 0 || tag_expect.size() == 0 || rr_expect.size() == 0
                || win_i.size() != 2048 * tag_expect.size()) begin
            $display("ERROR: incomplete vectors in %s", folder);
            $fatal(1);
        end
    endtask

    // SAMPLE FEED
    // The shell presents the next sample after each clk_div edge with phase high, so the
    // boundary registers take the previous one. A pre-pass of full-scale random samples,
    // then a disabled gap, leaves stale data in every memory before the stream is enabled.
    localparam int PRE = 3000;
    localparam int GAP = 3;

    int  feed_step = 0;
    int  write_index = 0;
    bit  feed_go = 1'b0;
    bit  feed_done = 1'b0;
    int  stream_from;

    task automatic present(input int index);
        while (write_index < write_at.size() && write_at[write_index] <= index) begin
            prefix_code <= write_code[write_index][1:0];
            write_index++;
        end
        sample_data  <= {stream_i[index][11:0], stream_q[index][11:0]};
        sample_valid <= stream_v[index][0];
    endtask

    task automatic present_random;
        sample_data  <= 24'($urandom());
        sample_valid <= 1'($urandom_range(0, 1));
    endtask

    always @(posedge clk_div)
        if (phase && feed_go && !feed_done) begin
            stream_from = PRE + GAP + 1;
            feed_step <= feed_step + 1;
            if (feed_step < PRE) begin
                enable       <= (feed_step >= 1);
                sample_data  <= 24'($urandom());
                sample_valid <= 1'b1;
            end else if (feed_step < stream_from) begin
                enable <= (feed_step == PRE);
                present_random();
            end else if (feed_step - stream_from < stream_i.size()) begin
                enable      <= (feed_step > stream_from);
                stream_live <= 1'b1;
                present(feed_step - stream_from);
            end else if (feed_step - stream_from == stream_i.size()) begin
                sample_data  <= 24'd0;
                sample_valid <= 1'b0;
            end else begin
                enable    <= 1'b0;
                feed_done <= 1'b1;
            end
        end else if (phase)
            present_random();

    // MAP LATCH SEQUENCE
    int next_latch = 0;
    bit enable_d = 1'b0;

    always @(posedge clk) begin
        enable_d <= enable;
        if (enable && !enable_d)
            next_latch = 0;
        if (map_latch) begin
            check(int'(map_latch_frame) == next_latch, $sformatf("map latch frame %0d, expected %0d", map_latch_frame, next_latch));
            next_latch++;
        end
    end

    // SPACED FEED
    // Symbol timing gives exactly four clocks per sample, the least the correlator allows.
    // Correlator 1 takes the same samples with wider gaps, because only then does the engine
    // clock in which the peak threshold is registered change its decisions.
    typedef struct packed {
        logic [11:0] i;
        logic [11:0] q;
        logic [10:0] nin;
        logic        first;
        logic        frame_start;
        logic [72:0] tag;
    } sample_t;

    sample_t     spaced_queue[$];
    sample_t     spaced = '0;
    logic        spaced_en = 1'b0;
    int          spaced_wait = 0;
    int          spaced_clocks = 0;
    int          gap_counts[4] = '{0, 0, 0, 0};  // 4, 5 to 8, 9 to 40, longer
    int unsigned gap_state = 32'h2545_F491;      // xorshift, apart from $urandom
    int          gap;

    always @(posedge clk) begin
        if (s_en)
            spaced_queue.push_back('{s_i, s_q, s_nin[10:0], s_first, s_frame_start, s_tag});

        spaced_en <= 1'b0;
        if (spaced_wait > 1)
            spaced_wait <= spaced_wait - 1;
        else if (spaced_queue.size() > 0) begin
            gap_state = gap_state ^ (gap_state << 13);
            gap_state = gap_state ^ (gap_state >> 17);
            gap_state = gap_state ^ (gap_state << 5);
            if (gap_state[9:0] == 10'd0) begin
                gap = 41 + int'(gap_state[31:21]) % 2000;
                gap_counts[3]++;
            end else if (gap_state[7:0] < 8'd128) begin
                gap = 4;
                gap_counts[0]++;
            end else if (gap_state[7:0] < 8'd224) begin
                gap = 5 + int'(gap_state[17:16]);
                gap_counts[1]++;
            end else begin
                gap = 9 + int'(gap_state[20:16]);
                gap_counts[2]++;
            end
            spaced        <= spaced_queue.pop_front();
            spaced_en     <= 1'b1;
            spaced_wait   <= gap;
            spaced_clocks += gap;
        end
    end

    // CORRELATORS
    int  corr_closed = 0;
    bit  closing = 1'b0;
    int  clock_count = 0;

    always @(posedge clk)
        clock_count++;

    for (genvar c = 0; c < 2; c++) begin : correlator
        localparam string FEED = (c == 0) ? "lane feed" : "spaced feed";

        wire        en          = (c == 0) ? s_en : spaced_en;
        wire [11:0] i           = (c == 0) ? s_i : spaced.i;
        wire [11:0] q           = (c == 0) ? s_q : spaced.q;
        wire [10:0] nin         = (c == 0) ? s_nin[10:0] : spaced.nin;
        wire        first       = (c == 0) ? s_first : spaced.first;
        wire        frame_start = (c == 0) ? s_frame_start : spaced.frame_start;
        wire [72:0] tag         = (c == 0) ? s_tag : spaced.tag;

        wire        rr_valid, rr_detected, rr_candidate;
        wire [15:0] rr_frame, rr_lm;
        wire [7:0]  rr_owner;
        wire [9:0]  rr_tau;
        wire [23:0] rr_phi;
        wire [15:0] detect_count, miss_count;

        wire        corr_cordic_req, corr_cordic_done;
        wire [19:0] corr_cordic_x, corr_cordic_y;
        wire [23:0] cordic_phi;

        range_corr corr (
            .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
            .s_en(en), .s_i(i), .s_q(q), .s_nin(nin), .s_first(first),
            .s_frame_start(frame_start), .s_tag(tag),
            .corr_thresh(corr_thresh), .corr_confirm(corr_confirm), .count_clear(1'b0),
            .detect_count(detect_count), .miss_count(miss_count),
            .corr_win_valid(corr_win_valid[c]), .corr_win_frame(corr_win_frame[c]), .corr_win_shift(corr_win_shift[c]),
            .rr_valid(rr_valid), .rr_frame(rr_frame), .rr_owner(rr_owner), .rr_detected(rr_detected),
            .rr_candidate(rr_candidate), .rr_tau(rr_tau), .rr_lm(rr_lm), .rr_phi(rr_phi),
            .corr_cordic_req(corr_cordic_req), .corr_cordic_x(corr_cordic_x), .corr_cordic_y(corr_cordic_y),
            .corr_cordic_done(corr_cordic_done), .cordic_phi(cordic_phi)
        );

        // SHARED CORDIC
        // A stand-in for the loop update asks for angles at random, so the correlator's
        // request often waits behind one of them.
        logic        loop_req = 1'b0;
        logic [19:0] loop_x = 20'd0;
        logic [19:0] loop_y = 20'd0;
        wire         loop_done;
        int          loop_angles = 0;

        cordic_share share (
            .clk(clk), .rst_n(rst_n),
            .loop_req(loop_req), .loop_x(loop_x), .loop_y(loop_y), .loop_done(loop_done),
            .corr_req(corr_cordic_req), .corr_x(corr_cordic_x), .corr_y(corr_cordic_y), .corr_done(corr_cordic_done),
            .phi(cordic_phi)
        );

        always @(posedge clk)
            if (loop_done) begin
                loop_req <= 1'b0;
                loop_angles++;
            end else if (!loop_req && $urandom_range(0, 15) == 0) begin
                loop_req <= 1'b1;
                loop_x   <= 20'($urandom_range(0, 262143));
                loop_y   <= 20'($urandom_range(0, 262143));
            end

        // RANGING RESULTS
        int rr_index = 0;

        always @(posedge clk)
            if (rr_valid) begin
                if (rr_index >= rr_expect.size())
                    check(1'b0, $sformatf("%s: extra ranging result for frame %0d", FEED, rr_frame));
                else begin
                    check(int'(rr_frame) == rr_expect[rr_index][0]
                          && int'(rr_owner) == rr_expect[rr_index][1]
                          && int'(rr_detected) == rr_expect[rr_index][2]
                          && int'(rr_candidate) == rr_expect[rr_index][3]
                          && int'($signed(rr_tau)) == rr_expect[rr_index][4]
                          && int'($signed(rr_lm)) == rr_expect[rr_index][5]
                          && int'($signed(rr_phi)) == rr_expect[rr_index][6],
                          $sformatf("%s: ranging result frame %0d owner %0d detected %0d candidate %0d tau %0d lm %0d phi %0d, expected %p",
                                    FEED, rr_frame, rr_owner, rr_detected, rr_candidate, $signed(rr_tau),
                                    $signed(rr_lm), $signed(rr_phi), rr_expect[rr_index]));
                    rr_index++;
                end
            end

        // EIGHT-SYMBOL SUMS AND CORDIC INPUT
        // These internal checks catch a normalization fault that moves the angle by a count or less.
        int confirm_index = 0;
        int cordic_index = 0;
        bit cordic_req_d = 1'b0;

        always @(posedge clk) begin
            if (corr.confirm_go) begin
                while (confirm_index < rr_expect.size() && rr_expect[confirm_index][3] == 0)
                    confirm_index++;
                if (confirm_index >= rr_expect.size())
                    check(1'b0, $sformatf("%s: confirmation without a candidate", FEED));
                else begin
                    check(int'(corr.acc_re) == rr_expect[confirm_index][7]
                          && int'(corr.acc_im) == rr_expect[confirm_index][8]
                          && int'(corr.acc_r) == rr_expect[confirm_index][9],
                          $sformatf("%s: eight-symbol sums %0d %0d %0d, expected %p", FEED, corr.acc_re, corr.acc_im,
                                    corr.acc_r, rr_expect[confirm_index]));
                    confirm_index++;
                end
            end
            cordic_req_d <= corr_cordic_req;
            if (corr_cordic_req && !cordic_req_d) begin
                while (cordic_index < rr_expect.size() && rr_expect[cordic_index][2] == 0)
                    cordic_index++;
                if (cordic_index >= rr_expect.size())
                    check(1'b0, $sformatf("%s: CORDIC started without a detection", FEED));
                else begin
                    check(int'($signed(corr_cordic_x)) == rr_expect[cordic_index][10]
                          && int'($signed(corr_cordic_y)) == rr_expect[cordic_index][11],
                          $sformatf("%s: CORDIC input %0d %0d, expected %p", FEED, $signed(corr_cordic_x),
                                    $signed(corr_cordic_y), rr_expect[cordic_index]));
                    cordic_index++;
                end
            end
        end

        // PEAK DECISION
        // The correlator tests log_num against lm_bar, summed in engine clock 6. This holds only
        // while lm_max and log_r keep their values up to the tracking clock, so compare with lm > lm_max.
        // A decision counts as sensitive when log_r of the previous position would reverse it and
        // the next position comes five or more clocks later, which only the spaced feed gives.
        int          peak_checks = 0;
        int          peak_misses = 0;
        int          sensitive = 0;
        bit          peak_reference;
        bit          previous_log_r_valid = 1'b0;
        logic [12:0] previous_log_r;
        bit          previous_sensitive = 1'b0;
        int          previous_track = 0;

        always @(posedge clk)
            if (corr.gate_en && corr.track) begin
                peak_reference = corr.metric_first[7] || ($signed(corr.lm) > $signed(corr.lm_max));
                // a wrong decision usually repeats along the peak, so only the first few are shown
                if (corr.better != peak_reference) begin
                    failed++;
                    peak_misses++;
                    if (peak_misses <= 8)
                        $display("FAIL %s: peak decision %0d, expected %0d (lm %0d, lm_max %0d, first %0d, log_num %0d, log_r %0d, lm_bar %0d) at %0t",
                                 FEED, corr.better, peak_reference, $signed(corr.lm), $signed(corr.lm_max),
                                 corr.metric_first[7], corr.log_num, corr.log_r, $signed(corr.lm_bar), $time);
                end
                peak_checks++;

                if (previous_sensitive && clock_count - previous_track >= 5)
                    sensitive++;
                previous_sensitive = !corr.metric_first[7] && previous_log_r_valid
                    && (!corr.rn_zero && !corr.num_zero
                        && int'(corr.log_num) > int'($signed(corr.lm_max)) + 2 * int'(previous_log_r))
                       != ($signed(corr.lm) > $signed(corr.lm_max));
                previous_log_r_valid = !corr.metric_last[7];
                previous_log_r = corr.log_r;
                previous_track = clock_count;
            end

        // CLOSING CHECKS
        always @(posedge clk)
            if (closing && corr_closed == c) begin
                check(rr_index == rr_expect.size(),
                      $sformatf("%s: %0d ranging results, expected %0d", FEED, rr_index, rr_expect.size()));
                check(int'(detect_count) == expect_detections && int'(miss_count) == expect_misses,
                      $sformatf("%s: detections %0d misses %0d, expected %0d %0d", FEED, detect_count, miss_count,
                                expect_detections, expect_misses));
                check(loop_angles > 0, $sformatf("%s: no competing CORDIC requests", FEED));
                check(peak_checks > 0, $sformatf("%s: no peak decision checked", FEED));
                if (c == 1)
                    check(sensitive > 0, $sformatf("%s: no sensitive peak decision", FEED));
                $display("%s: peak decisions checked %0d, wrong %0d, sensitive to the threshold clock %0d",
                         FEED, peak_checks, peak_misses, sensitive);
                corr_closed++;
            end
    end

    // WINDOWS
    int  window_index = -1;
    int  window_sample = 0;
    int  window_errors = 0;
    int  window_position;
    bit  window_open = 1'b0;

    task automatic close_window;
        if (window_open) begin
            check(window_sample == 2048 && window_errors == 0,
                  $sformatf("window %0d: %0d samples, %0d wrong", window_index, window_sample, window_errors));
            window_open = 1'b0;
        end
    endtask

    always @(posedge clk)
        if (w_valid) begin
            if (w_first) begin
                close_window();
                window_index++;
                window_sample = 0;
                window_errors = 0;
                window_open = 1'b1;
                // the read starts with input sample T_s + 3072, still the newest one here
                check(s_n == w_tag[62:31] + 32'd3072,
                      $sformatf("window %0d read started at n = %0d, T_s = %0d", window_index, $signed(s_n), w_tag[62:31]));
                if (window_index >= tag_expect.size())
                    check(1'b0, $sformatf("extra window, frame %0d symbol %0d", w_tag[15:0], w_tag[18:16]));
                else
                    check(int'(w_tag[15:0]) == tag_expect[window_index][0]
                          && int'(w_tag[18:16]) == tag_expect[window_index][1]
                          && int'(w_tag[20:19]) == tag_expect[window_index][2]
                          && int'(w_tag[21]) == tag_expect[window_index][3]
                          && int'(w_tag[22]) == tag_expect[window_index][4]
                          && int'(w_tag[30:23]) == tag_expect[window_index][5]
                          && w_tag[62:31] == 32'(tag_expect[window_index][6])
                          && int'($signed(w_tag[72:63])) == tag_expect[window_index][7],
                          $sformatf("window %0d tag frame %0d symbol %0d lcode %0d page %0d ranging %0d owner %0d t_start %0d shift %0d, expected %p",
                                    window_index, w_tag[15:0], w_tag[18:16], w_tag[20:19], w_tag[21],
                                    w_tag[22], w_tag[30:23], w_tag[62:31], $signed(w_tag[72:63]),
                                    tag_expect[window_index]));
            end
            if (!window_open)
                check(1'b0, "window sample without a first sample");
            else begin
                window_position = 2048 * window_index + window_sample;
                if (window_sample >= 2048 || window_position >= win_i.size()
                        || int'($signed(w_i)) != win_i[window_position] || int'($signed(w_q)) != win_q[window_position]) begin
                    if (window_errors == 0)
                        $display("window %0d sample %0d: %0d %0d, expected %0d %0d", window_index,
                                 window_sample, $signed(w_i), $signed(w_q),
                                 window_position < win_i.size() ? win_i[window_position] : 0,
                                 window_position < win_q.size() ? win_q[window_position] : 0);
                    window_errors++;
                end
                window_sample++;
            end
        end

    // RUN
    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $display("ERROR: no +case= given");
            $fatal(1);
        end
        load_vectors();
        start_offset = 32'(expect_offset);
        corr_thresh  = 32'(expect_thresh);
        corr_confirm = 32'(expect_confirm);

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);
        feed_go = 1'b1;

        wait (feed_done);
        while (spaced_queue.size() > 0 || spaced_wait > 1)
            @(posedge clk);
        repeat (200) @(posedge clk);
        close_window();

        check(window_index + 1 == tag_expect.size(),
              $sformatf("%0d windows, expected %0d", window_index + 1, tag_expect.size()));
        check(int'(underrun_count) == expect_underruns,
              $sformatf("underrun count %0d, expected %0d", underrun_count, expect_underruns));

        closing = 1'b1;
        while (corr_closed < 2)
            @(posedge clk);

        $display("spaced feed: gaps of 4 clocks %0d, 5 to 8 %0d, 9 to 40 %0d, longer %0d",
                 gap_counts[0], gap_counts[1], gap_counts[2], gap_counts[3]);
        $display("tb_front: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // WATCHDOG
    // The lane feed takes four clocks per sample and the spaced feed adds its own gaps, so a
    // run still going after twice the lane feed time plus every gap drawn has hung.
    always @(posedge clk)
        if (stream_i.size() > 0 && clock_count > 8 * (PRE + GAP + int'(stream_i.size()) + 8) + 1000 + spaced_clocks) begin
            $display("FAIL watchdog: no end within twice the feed time of %0d samples and %0d clocks of gaps",
                     stream_i.size(), spaced_clocks);
            $fatal(1);
        end

endmodule
