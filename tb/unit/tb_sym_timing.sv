`timescale 1ns/1ps

module tb_sym_timing;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    wire        clk_div, phase;

    reg         sample_valid = 1'b0;
    reg  [23:0] sample_data = 24'd0;
    reg         enable = 1'b0;
    reg   [1:0] prefix_code = 2'd0;
    reg  [31:0] start_offset = 32'd0;
    reg         underrun_clear = 1'b0;
    wire [31:0] underrun_count;

    wire        map_latch;
    wire [15:0] map_latch_frame;
    wire        map_latch_ok, map_ranging;
    wire  [7:0] map_ranging_owner;

    wire        s_en;
    wire [11:0] s_i, s_q;
    wire [31:0] s_nin, s_n;
    wire        s_first, s_sym_start, s_frame_start;
    wire [72:0] s_tag;

    clk_div4 divider (.clk (clk), .rst_n (rst_n), .clk_div (clk_div), .phase (phase));

    sym_timing dut (
        .clk (clk), .rst_n (rst_n), .clk_div (clk_div), .phase (phase),
        .sample_valid (sample_valid), .sample_data (sample_data),
        .enable (enable), .prefix_code (prefix_code), .start_offset (start_offset),
        .underrun_clear (underrun_clear), .underrun_count (underrun_count),
        .map_latch (map_latch), .map_latch_frame (map_latch_frame), .map_latch_ok (map_latch_ok),
        .map_ranging (map_ranging), .map_ranging_owner (map_ranging_owner),
        .s_en (s_en), .s_i (s_i), .s_q (s_q), .s_nin (s_nin), .s_n (s_n), .s_first (s_first),
        .s_sym_start (s_sym_start), .s_frame_start (s_frame_start), .s_tag (s_tag)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic check(input bit good, input string what);
        if (good)
            passed++;
        else begin
            failed++;
            if (failed <= 30)
                $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    // BURST MAP STAND-IN
    // Answers in the latch clock, and gives no ranging header without a valid page.
    reg        page_ok [0:15];
    reg        page_ranging [0:15];
    reg  [7:0] page_owner [0:15];
    wire [3:0] slot = map_latch_frame[3:0];

    assign map_latch_ok      = map_latch_frame < 16'd12 && page_ok[slot];
    assign map_ranging       = map_latch_ok && page_ranging[slot];
    assign map_ranging_owner = map_ranging ? page_owner[slot] : 8'd0;

    // EXPECTED STREAM
    typedef struct {
        bit          latch;
        integer      frame;
        logic [31:0] nin, n;
        bit          sym, frame_start, has_tag;
        logic [11:0] i, q;
        logic [72:0] tag;
        integer      segment;
    } event_t;

    event_t expected [$];
    integer efd, latches = 0, accepted = 0;

    task automatic load_expected;
        string kind;
        integer code, segment = 0;
        event_t e;
        forever begin
            code = $fscanf(efd, "%s", kind);
            if (code != 1 || kind == "E")
                break;
            e = '{default: 0};
            e.segment = segment;
            case (kind)
                "G": code = $fscanf(efd, "%d", segment);
                "L": begin
                    e.latch = 1;
                    code = $fscanf(efd, "%d", e.frame);
                    e.segment = segment;
                    expected.push_back(e);
                end
                default: begin
                    code = $fscanf(efd, "%d %d %d %d %h %h %d %h", e.nin, e.n, e.sym, e.frame_start, e.i, e.q,
                                   e.has_tag, e.tag);
                    e.segment = segment;
                    expected.push_back(e);
                end
            endcase
        end
    endtask

    always @(posedge clk) if (rst_n) begin
        if (map_latch) begin
            latches++;
            if (expected.size() == 0 || !expected[0].latch)
                check(0, $sformatf("map_latch of frame %0d not expected", map_latch_frame));
            else begin
                event_t e;
                e = expected.pop_front();
                check(map_latch_frame == e.frame, $sformatf("map_latch of frame %0d, expected %0d",
                                                            map_latch_frame, e.frame));
            end
        end
        if (s_en) begin
            accepted++;
            if (expected.size() == 0 || expected[0].latch)
                check(0, $sformatf("s_en for sample %0d not expected", s_nin));
            else begin
                event_t e;
                e = expected.pop_front();
                check(s_nin == e.nin && s_n == e.n, $sformatf("s_nin %0d s_n %0d, expected %0d %0d", s_nin,
                                                             $signed(s_n), e.nin, $signed(e.n)));
                check(s_first == (e.nin == 0), $sformatf("sample %0d: s_first %0d", e.nin, s_first));
                check(s_i == e.i && s_q == e.q, $sformatf("sample %0d is (%h, %h), expected (%h, %h)", e.nin,
                                                          s_i, s_q, e.i, e.q));
                check(s_sym_start == e.sym && s_frame_start == e.frame_start,
                      $sformatf("sample %0d: symbol start %0d frame start %0d, expected %0d %0d", e.nin,
                                s_sym_start, s_frame_start, e.sym, e.frame_start));
                if (e.has_tag)
                    check(s_tag == e.tag, $sformatf("sample %0d tag %h, expected %h", e.nin, s_tag, e.tag));
            end
        end
    end

    // STIMULUS
    // A sample goes on the port in the clock after the phase that took the
    // previous one. Enable, prefix and offset follow one clock later, so each
    // sample is accepted under its own settings.
    integer fd, code, valid, en, prefix, offset, clocks, count, frame, ok, ranging, owner, cut, presented = 0;
    logic [11:0] xi, xq;
    bit after_reset = 0;
    string kind, dir;

    task automatic wait_take;
        do
            @(posedge clk);
        while (!phase);
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", dir))
            dir = "";
        fd = $fopen({dir, "/stimulus.txt"}, "r");
        efd = $fopen({dir, "/expected.txt"}, "r");
        if (fd == 0 || efd == 0) begin
            $display("FAIL: no vectors");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        load_expected();
        check(expected.size() > 90000, $sformatf("only %0d expected events", expected.size()));

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        after_reset = 1;

        forever begin
            code = $fscanf(fd, "%s", kind);
            if (code != 1) begin
                check(0, "stimulus ends without E");
                break;
            end
            if (kind == "E")
                break;
            case (kind)
                "P": begin
                    code = $fscanf(fd, "%d %d %d %d", frame, ok, ranging, owner);
                    page_ok[frame] = ok;
                    page_ranging[frame] = ranging;
                    page_owner[frame] = owner;
                end
                "S": begin
                    code = $fscanf(fd, "%d %h %h %d %d %d", valid, xi, xq, en, prefix, offset);
                    if (!after_reset) begin
                        wait_take();
                        @(negedge clk);
                    end
                    after_reset = 0;
                    sample_valid = valid;
                    sample_data  = {xi, xq};
                    @(negedge clk);
                    enable       = en;
                    prefix_code  = prefix;
                    start_offset = offset;
                    presented++;
                end
                "C": begin
                    code = $fscanf(fd, "%d", count);
                    wait_take();
                    repeat (6) @(negedge clk);
                    check(underrun_count == count, $sformatf("UNDERRUN_COUNT %0d, expected %0d", underrun_count,
                                                             count));
                end
                "K": begin
                    @(negedge clk);
                    underrun_clear = 1'b1;
                    @(negedge clk);
                    underrun_clear = 1'b0;
                end
                "Z": begin
                    // expected samples of the cut stream are lost
                    code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    rst_n = 1'b0;
                    cut = expected.size() > 0 ? expected[0].segment : -1;
                    while (expected.size() > 0 && expected[0].segment == cut)
                        void'(expected.pop_front());
                    repeat (clocks) @(negedge clk);
                    rst_n = 1'b1;
                    after_reset = 1;
                    check(underrun_count == 0 && !s_en, "counters or strobes survive the reset");
                end
                default: begin
                    check(0, {"unknown stimulus line ", kind});
                    break;
                end
            endcase
        end
        wait_take();
        repeat (20) @(negedge clk);

        check(expected.size() == 0, $sformatf("%0d expected samples or latches never came", expected.size()));
        $display("sym_timing: %0d samples presented, %0d accepted, %0d map latches", presented, accepted, latches);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed)
            $fatal(1);
        $finish;
    end

    // WATCHDOG
    initial begin : watchdog
        string  stimulus_folder;
        integer stimulus_file, stimulus_char, stimulus_lines, watchdog_clocks;
        if (!$value$plusargs("dir=%s", stimulus_folder)) stimulus_folder = "";
        stimulus_lines = 0;
        stimulus_file = $fopen({stimulus_folder, "/stimulus.txt"}, "r");
        if (stimulus_file != 0)
            for (stimulus_char = $fgetc(stimulus_file); stimulus_char != -1; stimulus_char = $fgetc(stimulus_file))
                if (stimulus_char == "\n") stimulus_lines++;
        watchdog_clocks = 16 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_sym_timing did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
