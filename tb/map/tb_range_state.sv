// Ranging state against the model's records, results and refusals.
module tb_range_state;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic         host_req = 1'b0, host_we = 1'b0;
    logic  [15:0] host_offset = '0;
    logic  [31:0] host_wdata = '0;
    logic         host_ack, host_err;
    logic  [31:0] host_rdata;
    logic         rs_clearing;
    logic         rs_rd = 1'b0;
    logic   [7:0] rs_rd_modem = '0;
    logic         rs_rd_valid;
    logic [172:0] rs_rd_record;
    logic         lu_rd = 1'b0;
    logic   [7:0] lu_modem = '0;
    logic         lu_rd_valid;
    logic [172:0] lu_record;
    logic         lu_wr = 1'b0;
    logic [172:0] lu_wr_record = '0;
    logic         lu_wr_ack;
    logic         cr_valid = 1'b0;
    logic   [7:0] cr_modem = '0;
    logic         rr_valid = 1'b0;
    logic  [15:0] rr_frame = '0;
    logic   [7:0] rr_owner = '0;
    logic         rr_detected = 1'b0;
    logic         rr_candidate = 1'b0;
    logic   [9:0] rr_tau = '0;
    logic  [15:0] rr_lm = '0;
    logic  [23:0] rr_phi = '0;
    logic         r_symbol_done = 1'b0;
    logic  [72:0] r_tag = '0;
    logic         rs_res_valid;
    logic [127:0] rs_res_data;
    logic         hazard_count_clr = 1'b0;
    logic  [31:0] hazard_count;

    range_state #(.LANE(1)) dut (.*);

    int errors = 0;
    int checks = 0;
    int results = 0;

    task automatic fail(input string text);
        if (errors < 20)
            $display("tb_range_state: line %0d: %s", checks, text);
        errors++;
    endtask

    // SAME-ADDRESS ACCESS
    // The design must never read and write one memory word in the same clock.
    always @(posedge clk)
        if (rst_n && !dut.record_mem.rd_en_n && !dut.record_mem.wr_en_n && dut.record_mem.rd_addr == dut.record_mem.wr_addr)
            fail($sformatf("record_mem read and written at %h", dut.record_mem.wr_addr));

    int acks = 0, writes = 0;

    always @(negedge clk) begin
        if (rs_res_valid)
            results++;
        if (lu_wr_ack)
            acks++;
    end

    // Every input changes at a falling edge.
    task automatic access(input bit we, input int modem, input int word, input logic [31:0] wdata,
                          output bit err, output logic [31:0] rdata);
        int clocks = 0;
        @(negedge clk);
        host_req    = 1'b1;
        host_we     = we;
        host_offset = 16'(modem * 32 + word * 4);
        host_wdata  = wdata;
        @(negedge clk);
        host_req = 1'b0;
        while (!host_ack && clocks < 64) begin
            @(negedge clk);
            clocks++;
        end
        if (!host_ack)
            fail($sformatf("no answer for modem %0d word %0d", modem, word));
        err   = host_err;
        rdata = host_rdata;
    endtask

    task automatic rotator_read(input int modem, output logic [172:0] record);
        int clocks = 0;
        @(negedge clk);
        rs_rd       = 1'b1;
        rs_rd_modem = 8'(modem);
        @(negedge clk);
        rs_rd = 1'b0;
        while (!rs_rd_valid && clocks < 4) begin
            @(negedge clk);
            clocks++;
        end
        if (!rs_rd_valid || clocks > 1)
            fail($sformatf("record %0d not back within two clocks", modem));
        record = rs_rd_record;
    endtask

    task automatic words(input logic [172:0] record, output logic [31:0] word [7]);
        word[0] = record[31:0];
        word[1] = record[63:32];
        word[2] = {{8{record[87]}}, record[87:64]};
        word[3] = record[119:88];
        word[4] = record[151:120];
        word[5] = {29'd0, record[153:152], record[154]};
        word[6] = {{14{record[172]}}, record[172:155]};
    endtask

    // BACKGROUND OPERATIONS
    // Each starts at the falling edge after its line is read, so a line "W n"
    // between two of them sets their distance in clocks. The count is raised
    // before the fork.
    int running = 0;

    task automatic loop_read_later(input int modem, input logic [172:0] expected);
        int clocks = 0;
        @(negedge clk);
        lu_rd    = 1'b1;
        lu_modem = 8'(modem);
        @(negedge clk);
        lu_rd = 1'b0;
        while (!lu_rd_valid && clocks < 100) begin
            @(negedge clk);
            clocks++;
        end
        if (!lu_rd_valid)
            fail($sformatf("loop read of %0d not answered", modem));
        else if (lu_record !== expected)
            fail($sformatf("loop read of %0d is %h, expected %h", modem, lu_record, expected));
        running--;
    endtask

    task automatic loop_write_later(input int modem, input logic [172:0] record);
        @(negedge clk);
        lu_wr        = 1'b1;
        lu_modem     = 8'(modem);
        lu_wr_record = record;
        @(negedge clk);
        lu_wr = 1'b0;
        running--;
    endtask

    task automatic host_write_later(input int modem, input int word, input logic [31:0] data);
        bit err;
        logic [31:0] rdata;
        access(1'b1, modem, word, data, err, rdata);
        if (err)
            fail($sformatf("write %0d.%0d refused", modem, word));
        running--;
    endtask

    task automatic rotator_read_later(input int modem, input logic [172:0] old_record,
                                      input logic [172:0] new_record);
        logic [172:0] record;
        rotator_read(modem, record);
        if (record !== old_record && record !== new_record)
            fail($sformatf("record %0d read around a ranging write is torn: %h", modem, record));
        running--;
    endtask

    task automatic symbol_done_later(input logic [72:0] tag, input int want, input logic [127:0] expected);
        symbol_done_check(tag, want, expected);
        running--;
    endtask

    task automatic symbol_done_check(input logic [72:0] tag, input int want, input logic [127:0] expected);
        int count_before, clocks;
        count_before = results;
        @(negedge clk);
        r_symbol_done = 1'b1;
        r_tag         = tag;
        @(negedge clk);
        r_symbol_done = 1'b0;
        clocks = 0;
        while (!rs_res_valid && clocks < 3) begin
            @(negedge clk);
            clocks++;
        end
        if (want != 0 && !rs_res_valid)
            fail("no ranging result");
        else if (want != 0 && rs_res_data !== expected)
            fail($sformatf("ranging result %h, expected %h", rs_res_data, expected));
        else if (want == 0 && results != count_before)
            fail("unexpected ranging result");
    endtask

    task automatic wait_ack;
        int clocks = 0;
        while (acks < writes && clocks < 100) begin
            @(negedge clk);
            clocks++;
        end
        if (acks != writes)
            fail($sformatf("%0d write acknowledges for %0d writes", acks, writes));
    endtask

    initial begin
        string folder, line, op;
        int fd, n, a, b;
        logic [191:0] c, d;
        bit err;
        logic [31:0] rdata;
        logic [172:0] record;

        if (!$value$plusargs("dir=%s", folder))
            folder = "build/map/range_state";
        fd = $fopen({folder, "/ops.txt"}, "r");
        if (fd == 0)
            $fatal(1, "tb_range_state: missing %s/ops.txt", folder);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        while ($fgets(line, fd)) begin
            n = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
            checks++;
            case (op)
                "HW": begin
                    access(1'b1, a, b, c[31:0], err, rdata);
                    if (err != d[0])
                        fail($sformatf("write %0d.%0d err %0d, expected %0d", a, b, err, d[0]));
                end
                "HR": begin
                    access(1'b0, a, b, 0, err, rdata);
                    if (err != d[0] || (!err && rdata != c[31:0]))
                        fail($sformatf("read %0d.%0d got %h err %0d, expected %h err %0d", a, b, rdata, err, c[31:0], d[0]));
                end
                "HS": access(1'b0, a, 0, 0, err, rdata);
                "RD": begin
                    n = $sscanf(line, "%s %h %h", op, a, c);
                    rotator_read(a, record);
                    if (record !== c[172:0])
                        fail($sformatf("record %0d is %h, expected %h", a, record, c[172:0]));
                end
                "LR": begin
                    int clocks;
                    clocks = 0;
                    n = $sscanf(line, "%s %h %h", op, a, c);
                    @(negedge clk);
                    lu_rd    = 1'b1;
                    lu_modem = 8'(a);
                    @(negedge clk);
                    lu_rd = 1'b0;
                    while (!lu_rd_valid && clocks < 40) begin
                        @(negedge clk);
                        clocks++;
                    end
                    if (!lu_rd_valid)
                        fail($sformatf("loop read of %0d not answered", a));
                    else if (lu_record !== c[172:0])
                        fail($sformatf("loop read of %0d is %h, expected %h", a, lu_record, c[172:0]));
                end
                "LW": begin
                    n = $sscanf(line, "%s %h %h", op, a, c);
                    @(negedge clk);
                    lu_wr        = 1'b1;
                    lu_modem     = 8'(a);
                    lu_wr_record = c[172:0];
                    writes++;
                    @(negedge clk);
                    lu_wr = 1'b0;
                end
                "LA": wait_ack();
                "RX": begin
                    logic [172:0] old_record, new_record;
                    n = $sscanf(line, "%s %h %h %h %h", op, a, b, old_record, new_record);
                    @(negedge clk);
                    lu_wr        = 1'b1;
                    lu_modem     = 8'(a);
                    lu_wr_record = new_record;
                    writes++;
                    @(negedge clk);
                    lu_wr = 1'b0;
                    repeat (b) @(negedge clk);
                    rs_rd       = 1'b1;
                    rs_rd_modem = 8'(a);
                    @(negedge clk);
                    rs_rd = 1'b0;
                    if (!rs_rd_valid)
                        @(negedge clk);
                    if (!rs_rd_valid)
                        fail($sformatf("record %0d not back within two clocks", a));
                    record = rs_rd_record;
                    if (record !== old_record && record !== new_record)
                        fail($sformatf("record %0d read %0d clocks after a write is torn: %h", a, b, record));
                    wait_ack();
                end
                "SX": begin
                    // A snapshot split by rotator reads every third clock, with a loop
                    // write to the same record landing b clocks after the request.
                    logic [172:0] old_record, new_record;
                    logic [31:0] got [7];
                    logic [31:0] old_words [7];
                    logic [31:0] new_words [7];
                    n = $sscanf(line, "%s %h %h %h %h", op, a, b, old_record, new_record);
                    fork
                        access(1'b0, a, 0, 0, err, got[0]);
                        begin
                            repeat (b) @(negedge clk);
                            lu_wr        = 1'b1;
                            lu_modem     = 8'(a);
                            lu_wr_record = new_record;
                            writes++;
                            @(negedge clk);
                            lu_wr = 1'b0;
                        end
                        for (int k = 0; k < 4; k++) begin
                            @(negedge clk);
                            rs_rd       = 1'b1;
                            rs_rd_modem = 8'(a) ^ 8'h01;
                            @(negedge clk);
                            rs_rd = 1'b0;
                            @(negedge clk);
                        end
                    join
                    wait_ack();
                    for (int w = 1; w < 7; w++)
                        access(1'b0, a, w, 0, err, got[w]);
                    words(old_record, old_words);
                    words(new_record, new_words);
                    if (got != old_words && got != new_words)
                        fail($sformatf("snapshot of %0d with a write %0d clocks in is torn", a, b));
                end
                "CR": begin
                    @(negedge clk);
                    cr_valid = 1'b1;
                    cr_modem = 8'(a);
                    @(negedge clk);
                    cr_valid = 1'b0;
                end
                "RR": begin
                    int f, o, dt, t, l, p, cd;
                    n = $sscanf(line, "%s %h %h %h %h %h %h %h", op, f, o, dt, t, l, p, cd);
                    if (n != 8)
                        fail({"unreadable line ", line});
                    @(negedge clk);
                    rr_valid    = 1'b1;
                    rr_frame    = 16'(f);
                    rr_owner    = 8'(o);
                    rr_detected = dt[0];
                    rr_candidate = cd[0];
                    rr_tau      = 10'(t);
                    rr_lm       = 16'(l);
                    rr_phi      = 24'(p);
                    @(negedge clk);
                    rr_valid = 1'b0;
                end
                "SD": begin
                    logic [72:0] tag;
                    logic [127:0] expected;
                    int want;
                    n = $sscanf(line, "%s %h %d %h", op, tag, want, expected);
                    symbol_done_check(tag, want, expected);
                    repeat (4) @(negedge clk);
                end
                "W": repeat (a) @(negedge clk);
                "LRB": begin
                    n = $sscanf(line, "%s %h %h", op, a, c);
                    running++;
                    fork
                        automatic int modem = a;
                        automatic logic [172:0] expected = c[172:0];
                        loop_read_later(modem, expected);
                    join_none
                end
                "LWB": begin
                    n = $sscanf(line, "%s %h %h", op, a, c);
                    running++;
                    writes++;
                    fork
                        automatic int modem = a;
                        automatic logic [172:0] record = c[172:0];
                        loop_write_later(modem, record);
                    join_none
                end
                "HWB": begin
                    running++;
                    fork
                        automatic int modem = a;
                        automatic int word = b;
                        automatic logic [31:0] data = c[31:0];
                        host_write_later(modem, word, data);
                    join_none
                end
                "RDB": begin
                    logic [172:0] old_record, new_record;
                    n = $sscanf(line, "%s %h %h %h", op, a, old_record, new_record);
                    running++;
                    fork
                        automatic int modem = a;
                        automatic logic [172:0] old_now = old_record;
                        automatic logic [172:0] new_now = new_record;
                        rotator_read_later(modem, old_now, new_now);
                    join_none
                end
                "SDB": begin
                    logic [72:0] tag;
                    logic [127:0] expected;
                    int want;
                    expected = '0;
                    n = $sscanf(line, "%s %h %d %h", op, tag, want, expected);
                    running++;
                    fork
                        automatic logic [72:0] tag_now = tag;
                        automatic int want_now = want;
                        automatic logic [127:0] expected_now = expected;
                        symbol_done_later(tag_now, want_now, expected_now);
                    join_none
                end
                "JOIN": begin
                    int clocks;
                    clocks = 0;
                    while (running != 0 && clocks < 300) begin
                        @(negedge clk);
                        clocks++;
                    end
                    if (running != 0)
                        fail($sformatf("%0d background operations unfinished", running));
                    wait_ack();
                    // a ranging write may still be queued behind the last acknowledge
                    repeat (16) @(negedge clk);
                end
                "HZ": if (hazard_count != a)
                    fail($sformatf("hazard count %0d, expected %0d", hazard_count, a));
                "HC": begin
                    @(negedge clk);
                    hazard_count_clr = 1'b1;
                    @(negedge clk);
                    hazard_count_clr = 1'b0;
                end
                "CL": begin
                    int clocks;
                    clocks = 0;
                    if (!rs_clearing)
                        fail("not clearing after reset");
                    while (rs_clearing && clocks < 400) begin
                        @(negedge clk);
                        clocks++;
                    end
                    if (clocks < 250 || clocks > 258)
                        fail($sformatf("clear took %0d clocks", clocks));
                end
                "RST": begin
                    @(negedge clk);
                    rst_n = 1'b0;
                    @(negedge clk);
                    rst_n = 1'b1;
                end
                default: fail({"unknown operation ", line});
            endcase
        end

        if (checks < 100)
            fail($sformatf("only %0d operations", checks));
        if (errors == 0)
            $display("tb_range_state: PASS %0d operations", checks);
        else
            $fatal(1, "tb_range_state: FAIL %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin : watchdog
        string  stimulus_folder;
        integer stimulus_file, stimulus_char, stimulus_lines, watchdog_clocks;
        if (!$value$plusargs("dir=%s", stimulus_folder)) stimulus_folder = "";
        stimulus_lines = 0;
        stimulus_file = $fopen({stimulus_folder, "/ops.txt"}, "r");
        if (stimulus_file != 0)
            for (stimulus_char = $fgetc(stimulus_file); stimulus_char != -1; stimulus_char = $fgetc(stimulus_file))
                if (stimulus_char == "\n") stimulus_lines++;
        watchdog_clocks = 16 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_range_state did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
