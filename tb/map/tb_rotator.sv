// Rotator against the model's bins, with its own map and record responders.
module tb_rotator;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    string folder;

    logic         f_valid = 1'b0;
    logic  [10:0] f_bin = '0;
    logic  [17:0] f_i = '0, f_q = '0;
    logic  [72:0] f_tag = '0;
    logic   [2:0] mr_slot;
    logic   [6:0] mr_minislot;
    logic  [20:0] mr_entry = '0;
    logic         rs_rd;
    logic   [7:0] rs_rd_modem;
    logic         rs_rd_valid = 1'b0;
    logic [172:0] rs_rd_record = '0;
    logic         r_valid, r_eligible, r_last, r_symbol_done;
    logic  [10:0] r_bin, r_km;
    logic  [17:0] r_i, r_q;
    logic  [72:0] r_tag;
    logic   [7:0] r_owner;
    logic   [1:0] r_stage;
    logic  [31:0] r_dalpha;

    rotator dut (.*);

    // RESPONDERS
    logic  [20:0] map_mem [0:1023];
    logic [172:0] rec_mem [0:255];

    always @(posedge clk)
        mr_entry <= map_mem[{mr_slot, mr_minislot}];

    // A record comes back one or two clocks after the read, chosen at random.
    logic       late = 1'b0;
    logic [7:0] late_modem;

    always @(posedge clk) begin
        rs_rd_valid <= 1'b0;
        if (late) begin
            rs_rd_valid  <= 1'b1;
            rs_rd_record <= rec_mem[late_modem];
            late         <= 1'b0;
        end
        if (rs_rd) begin
            if ($urandom_range(1, 0) == 1) begin
                late       <= 1'b1;
                late_modem <= rs_rd_modem;
            end else begin
                rs_rd_valid  <= 1'b1;
                rs_rd_record <= rec_mem[rs_rd_modem];
            end
        end
    end

    // DRIVER
    int fin, fexp, nsym;
    int errors = 0, checked = 0, done_count = 0, expected_bins = 0;

    initial begin
        int wait_clocks, b, vi, vq, code;
        logic [72:0] tag;
        if (!$value$plusargs("dir=%s", folder))
            folder = "build/map/rotator";
        $readmemh({folder, "/map.hex"}, map_mem);
        $readmemh({folder, "/records.hex"}, rec_mem);
        fin = $fopen({folder, "/bins.txt"}, "r");
        fexp = $fopen({folder, "/expect.txt"}, "r");
        code = $fopen({folder, "/symbols.txt"}, "r");
        if (fin == 0 || fexp == 0 || code == 0)
            $fatal(1, "tb_rotator: missing vector files in %s", folder);
        void'($fscanf(code, "%d", nsym));

        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        while ($fscanf(fin, "%d %d %d %d %h", wait_clocks, b, vi, vq, tag) == 5) begin
            repeat (wait_clocks - 1) @(posedge clk);
            f_valid = 1'b1;
            f_bin   = b[10:0];
            f_i     = vi[17:0];
            f_q     = vq[17:0];
            f_tag   = tag;
            @(posedge clk);
            f_valid = 1'b0;
            expected_bins++;
        end
        repeat (40) @(posedge clk);

        if (checked != expected_bins)
            begin $display("tb_rotator: %0d bins out of %0d", checked, expected_bins); errors++; end
        if (done_count != nsym)
            begin $display("tb_rotator: %0d symbol ends, expected %0d", done_count, nsym); errors++; end
        if (errors == 0)
            $display("tb_rotator: PASS %0d bins", checked);
        else
            $fatal(1, "tb_rotator: FAIL %0d errors", errors);
        $finish;
    end

    // CHECKER
    always @(posedge clk) begin
        int b, ei, eq, el, ow, la, km, st, rd;
        logic [72:0] tag;
        longint da, ax;
        if (r_symbol_done)
            done_count++;
        if (r_valid) begin
            if ($fscanf(fexp, "%d %d %d %h %d %d %d %d %d %d %d %d", b, ei, eq, tag, el, ow, la, km, st, da, rd, ax) != 12) begin
                $display("tb_rotator: output beyond the expected bins");
                errors++;
            end else if (r_bin != b[10:0] || r_i != ei[17:0] || r_q != eq[17:0] || r_tag != tag
                         || r_eligible != el[0] || r_owner != ow[7:0] || r_last != la[0]
                         || r_km != km[10:0] || r_stage != st[1:0] || r_dalpha != da[31:0]) begin
                if (errors < 10)
                    $display("tb_rotator: bin %0d got %0d %0d el %0d own %0d last %0d km %0d st %0d da %0d, expected %0d %0d el %0d own %0d last %0d km %0d st %0d da %0d tag %s",
                             r_bin, r_i, r_q, r_eligible, r_owner, r_last, r_km, r_stage, r_dalpha,
                             ei, eq, el, ow, la, km, st, da, r_tag == tag ? "ok" : "differs");
                errors++;
            end
            // The extrapolated slope is also checked in the rotator's register,
            // because an error in its last bits rarely moves a sine index.
            if (rd != 0 && dut.alpha_group != ax[31:0]) begin
                if (errors < 10)
                    $display("tb_rotator: bin %0d alpha_x %0d, expected %0d", r_bin, dut.alpha_group, ax);
                errors++;
            end
            checked++;
        end
    end

    // WATCHDOG
    initial begin : watchdog
        string  stimulus_folder;
        integer stimulus_file, stimulus_char, stimulus_lines, watchdog_clocks;
        if (!$value$plusargs("dir=%s", stimulus_folder)) stimulus_folder = "";
        stimulus_lines = 0;
        stimulus_file = $fopen({stimulus_folder, "/bins.txt"}, "r");
        if (stimulus_file != 0)
            for (stimulus_char = $fgetc(stimulus_file); stimulus_char != -1; stimulus_char = $fgetc(stimulus_file))
                if (stimulus_char == "\n") stimulus_lines++;
        watchdog_clocks = 16 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_rotator did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
