`timescale 1ns/1ps

module tb_pilot_est;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          r_valid = 1'b0;
    reg   [10:0] r_bin = 11'd0;
    reg   [17:0] r_i = 18'd0, r_q = 18'd0;
    reg   [72:0] r_tag = 73'd0;
    reg          r_eligible = 1'b0;
    reg    [7:0] r_owner = 8'd0;
    reg          r_last = 1'b0;
    reg   [10:0] r_km = 11'd0;
    reg    [1:0] r_stage = 2'd0;
    reg   [31:0] r_dalpha = 32'd0;
    reg          r_symbol_done = 1'b0;
    reg          lane_start = 1'b0;

    wire         cr_valid;
    wire   [7:0] cr_modem;
    wire  [39:0] cr_zstep_i, cr_zstep_q, cr_zslope_i, cr_zslope_q;
    wire   [8:0] cr_nstep, cr_nslope;
    wire   [1:0] cr_stage;
    wire  [10:0] cr_km;
    wire   [1:0] cr_lprev;
    wire  [72:0] cr_tag;
    wire         map_release;
    wire   [2:0] map_release_slot;

    pilot_est dut (
        .clk (clk), .rst_n (rst_n),
        .r_valid (r_valid), .r_bin (r_bin), .r_i (r_i), .r_q (r_q), .r_tag (r_tag), .r_eligible (r_eligible),
        .r_owner (r_owner), .r_last (r_last), .r_km (r_km), .r_stage (r_stage), .r_dalpha (r_dalpha),
        .r_symbol_done (r_symbol_done), .lane_start (lane_start),
        .cr_valid (cr_valid), .cr_modem (cr_modem), .cr_zstep_i (cr_zstep_i), .cr_zstep_q (cr_zstep_q),
        .cr_zslope_i (cr_zslope_i), .cr_zslope_q (cr_zslope_q), .cr_nstep (cr_nstep), .cr_nslope (cr_nslope),
        .cr_stage (cr_stage), .cr_km (cr_km), .cr_lprev (cr_lprev), .cr_tag (cr_tag),
        .map_release (map_release), .map_release_slot (map_release_slot)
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

    // EXPECTED REQUESTS AND RELEASES
    typedef struct {
        bit          is_release;
        integer      symbol;
        integer      closing;
        logic  [7:0] modem;
        logic [39:0] zsi, zsq, zli, zlq;
        logic  [8:0] nstep, nslope;
        logic  [1:0] stage;
        logic [10:0] km;
        logic  [1:0] lprev;
        logic [72:0] tag;
        logic  [2:0] slot;
    } event_t;

    event_t expected [$];
    integer efd;

    task automatic load_expected;
        string kind;
        integer code;
        event_t e;
        forever begin
            code = $fscanf(efd, "%s", kind);
            if (code != 1 || kind == "E")
                break;
            e = '{default: 0};
            if (kind == "C") begin
                e.is_release = 0;
                code = $fscanf(efd, "%d %d %d %h %h %h %h %d %d %d %h %d %h", e.symbol, e.closing, e.modem, e.zsi,
                               e.zsq, e.zli, e.zlq, e.nstep, e.nslope, e.stage, e.km, e.lprev, e.tag);
            end else begin
                e.is_release = 1;
                code = $fscanf(efd, "%d %d", e.symbol, e.slot);
            end
            expected.push_back(e);
        end
    endtask

    // pilot sent with each bin, for the request latency
    longint pilot_cycle [0:2047];
    integer requests = 0, releases = 0, worst = 0;

    always @(posedge clk) if (rst_n) begin
        if (cr_valid) begin
            requests++;
            if (expected.size() == 0 || expected[0].is_release)
                check(0, $sformatf("unexpected request for modem %0d", cr_modem));
            else begin
                event_t e;
                e = expected.pop_front();
                check(cr_modem == e.modem && cr_tag == e.tag,
                      $sformatf("symbol %0d: request for modem %0d, expected %0d (closing pilot %0d)", e.symbol,
                                cr_modem, e.modem, e.closing));
                check({cr_zstep_i, cr_zstep_q} == {e.zsi, e.zsq} && cr_nstep == e.nstep,
                      $sformatf("symbol %0d modem %0d: step sums (%0d, %0d) n %0d, expected (%0d, %0d) n %0d",
                                e.symbol, e.modem, $signed(cr_zstep_i), $signed(cr_zstep_q), cr_nstep,
                                $signed(e.zsi), $signed(e.zsq), e.nstep));
                check({cr_zslope_i, cr_zslope_q} == {e.zli, e.zlq} && cr_nslope == e.nslope,
                      $sformatf("symbol %0d modem %0d: slope sums (%0d, %0d) n %0d, expected (%0d, %0d) n %0d",
                                e.symbol, e.modem, $signed(cr_zslope_i), $signed(cr_zslope_q), cr_nslope,
                                $signed(e.zli), $signed(e.zlq), e.nslope));
                check(cr_stage == e.stage && cr_km == e.km && cr_lprev == e.lprev,
                      $sformatf("symbol %0d modem %0d: stage %0d km %0d lprev %0d, expected %0d %0d %0d", e.symbol,
                                e.modem, cr_stage, $signed(cr_km), cr_lprev, e.stage, $signed(e.km), e.lprev));
                if (cycle - pilot_cycle[e.closing] > worst)
                    worst = cycle - pilot_cycle[e.closing];
                check(cycle - pilot_cycle[e.closing] <= 64,
                      $sformatf("request %0d clocks after its closing pilot", cycle - pilot_cycle[e.closing]));
            end
        end
        if (map_release) begin
            releases++;
            if (expected.size() == 0 || !expected[0].is_release)
                check(0, $sformatf("unexpected map_release of slot %0d", map_release_slot));
            else begin
                event_t e;
                e = expected.pop_front();
                check(map_release_slot == e.slot, $sformatf("map_release of slot %0d, expected %0d",
                                                            map_release_slot, e.slot));
            end
        end
    end

    // STIMULUS
    integer fd, code, idle, bin, elig, owner, last, stage, clocks, cut;
    logic [17:0] xi, xq;
    logic [10:0] km;
    logic [31:0] dalpha;
    logic [72:0] tag;
    integer id, symbols_fed = 0;
    bit after_reset = 0;
    string kind, dir;

    task automatic quiet;
        r_valid = 1'b0;
        r_symbol_done = 1'b0;
        {r_bin, r_i, r_q, r_eligible, r_owner, r_last, r_km, r_stage} = {$urandom, $urandom, $urandom};
        r_dalpha = $urandom;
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
        check(expected.size() > 40, $sformatf("only %0d expected events", expected.size()));

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        forever begin
            code = $fscanf(fd, "%s", kind);
            if (code != 1) begin
                check(0, "stimulus ends without E");
                break;
            end
            if (kind == "E")
                break;
            case (kind)
                "T": begin
                    code = $fscanf(fd, "%d %h", id, tag);
                    symbols_fed++;
                end
                "B": begin
                    code = $fscanf(fd, "%d %d %h %h %d %d %d %h %d %h", idle, bin, xi, xq, elig, owner, last, km,
                                   stage, dalpha);
                    repeat (idle) begin
                        @(negedge clk);
                        quiet();
                    end
                    if (!after_reset)
                        @(negedge clk);
                    after_reset = 0;
                    r_valid = 1'b1;
                    r_symbol_done = 1'b0;
                    r_bin = bin;
                    r_i = xi;
                    r_q = xq;
                    r_tag = tag;
                    r_eligible = elig;
                    r_owner = owner;
                    r_last = last;
                    r_km = km;
                    r_stage = stage;
                    r_dalpha = dalpha;
                    pilot_cycle[bin] = cycle + 1;
                end
                "S": begin
                    // lane start strobe, one clock between bins or symbols
                    @(negedge clk);
                    quiet();
                    lane_start = 1'b1;
                    @(negedge clk);
                    lane_start = 1'b0;
                end
                "D": begin
                    // symbol done in the clock after bin 2047, as the rotator gives it
                    @(negedge clk);
                    quiet();
                    r_symbol_done = 1'b1;
                    r_tag = tag;
                    @(negedge clk);
                    quiet();
                end
                "Z": begin
                    code = $fscanf(fd, "%d %d", clocks, cut);
                    @(negedge clk);
                    quiet();
                    rst_n = 1'b0;
                    while (expected.size() > 0 && expected[0].symbol == cut)
                        void'(expected.pop_front());
                    repeat (clocks) @(negedge clk);
                    rst_n = 1'b1;
                    after_reset = 1;
                end
                default: begin
                    check(0, {"unknown stimulus line ", kind});
                    break;
                end
            endcase
        end
        repeat (200) @(negedge clk);

        check(expected.size() == 0, $sformatf("%0d requests or releases never came", expected.size()));
        $display("pilot_est: %0d symbols up to number %0d, %0d requests, %0d releases, longest closing pilot to request %0d clocks",
                 symbols_fed, id, requests, releases, worst);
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
        watchdog_clocks = 20 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_pilot_est did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
