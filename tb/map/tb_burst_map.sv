// Burst map against the model's page states, scans and refusals.
module tb_burst_map;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic        host_req = 1'b0, host_we = 1'b0;
    logic [15:0] host_offset = '0;
    logic [31:0] host_wdata = '0;
    logic        host_ack, host_err;
    logic [31:0] host_rdata;
    logic        map_latch = 1'b0;
    logic [15:0] map_latch_frame = '0;
    logic        map_latch_ok, map_ranging;
    logic  [7:0] map_ranging_owner;
    logic  [2:0] mr_slot = '0;
    logic  [6:0] mr_minislot = '0;
    logic [20:0] mr_entry;
    logic        map_release = 1'b0;
    logic  [2:0] map_release_slot = '0;
    logic        late_map_count_clr = 1'b0, map_busy_count_clr = 1'b0;
    logic [31:0] late_map_count, map_busy_count;

    burst_map dut (.*);

    int errors = 0;
    int checks = 0;
    bit probe = 1'b0;      // the rotator port is driven by a check, not at random

    task automatic fail(input string text);
        if (errors < 20)
            $display("tb_burst_map: %s", text);
        errors++;
    endtask

    // SAME-ADDRESS ACCESS
    // The design must never read and write one memory word in the same clock.
    always @(posedge clk)
        if (rst_n && !dut.aux_mem.rd_en_n && !dut.aux_mem.wr_en_n && dut.aux_mem.rd_addr == dut.aux_mem.wr_addr)
            fail($sformatf("aux_mem read and written at %h", dut.aux_mem.wr_addr));
    always @(posedge clk)
        if (rst_n && !dut.scanned_mem.rd_en_n && !dut.scanned_mem.wr_en_n && dut.scanned_mem.rd_addr == dut.scanned_mem.wr_addr)
            fail($sformatf("scanned_mem read and written at %h", dut.scanned_mem.wr_addr));

    // A table clear in the memory clock of a host entry access would be lost.
    always @(posedge clk)
        if (rst_n && dut.b_clear && dut.req_c)
            fail("table clear lost to a host entry access");

    // The rotator port reads at random whenever no check drives it, so
    // that scan writes meet rotator reads.
    always @(negedge clk)
        if (!probe) begin
            mr_slot     = 3'($urandom);
            mr_minislot = 7'($urandom);
        end

    // Every input changes at a falling edge.
    task automatic access(input bit we, input logic [15:0] offset, input logic [31:0] wdata,
                          output bit err, output logic [31:0] rdata);
        int clocks = 0;
        @(negedge clk);
        host_req    = 1'b1;
        host_we     = we;
        host_offset = offset;
        host_wdata  = wdata;
        @(negedge clk);
        host_req = 1'b0;
        while (!host_ack && clocks < 64) begin
            @(negedge clk);
            clocks++;
        end
        if (!host_ack)
            fail($sformatf("no answer at %h", offset));
        err   = host_err;
        rdata = host_rdata;
    endtask

    initial begin
        string folder, line, op;
        int fd, a, b, c, d, n;
        bit err;
        logic [31:0] rdata;
        longint header_time = 0;

        if (!$value$plusargs("dir=%s", folder))
            folder = "build/map/burst_map";
        fd = $fopen({folder, "/ops.txt"}, "r");
        if (fd == 0)
            $fatal(1, "tb_burst_map: missing %s/ops.txt", folder);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        while ($fgets(line, fd)) begin
            n = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
            checks++;
            case (op)
                "W": begin
                    access(1'b1, a[15:0], b, err, rdata);
                    if (err != c[0])
                        fail($sformatf("write %h err %0d, expected %0d", a, err, c));
                    if ((a & 'h3FF) == 'h200 && !err)
                        header_time = $time / 10;
                end
                "R": begin
                    access(1'b0, a[15:0], 0, err, rdata);
                    if (err != c[0] || (!err && rdata != b))
                        fail($sformatf("read %h got %h err %0d, expected %h err %0d", a, rdata, err, b, c));
                end
                "S": begin
                    int polls;
                    polls = 0;
                    do begin
                        access(1'b0, a[15:0], 0, err, rdata);
                        polls++;
                    end while (rdata == 32'd1 && polls < 500);
                    if (rdata != 32'd2)
                        fail($sformatf("page at %h status %0d after the scan", a, rdata));
                    if (b[0]) begin
                        $display("tb_burst_map: scan at %h done within %0d clocks", a, $time / 10 - header_time);
                        if ($time / 10 - header_time > 600 + 8)
                            fail($sformatf("scan at %h took %0d clocks", a, $time / 10 - header_time));
                    end
                end
                "L": begin
                    @(negedge clk);
                    map_latch       = 1'b1;
                    map_latch_frame = a[15:0];
                    #1;
                    if (map_latch_ok != b[0] || map_ranging != c[0] || map_ranging_owner != d[7:0])
                        fail($sformatf("latch %h got %0d %0d %h, expected %0d %0d %h", a,
                                       map_latch_ok, map_ranging, map_ranging_owner, b, c, d));
                    @(negedge clk);
                    map_latch = 1'b0;
                end
                "X": begin
                    @(negedge clk);
                    map_release      = 1'b1;
                    map_release_slot = a[2:0];
                    @(negedge clk);
                    map_release = 1'b0;
                end
                "M": begin
                    @(negedge clk);
                    probe = 1'b1;
                    #1;
                    mr_slot     = a[2:0];
                    mr_minislot = b[6:0];
                    @(negedge clk);
                    if (mr_entry != c[20:0])
                        fail($sformatf("slot %0d minislot %0d entry %h, expected %h", a, b, mr_entry, c));
                    probe = 1'b0;
                end
                "C": begin
                    if (late_map_count != a || map_busy_count != b)
                        fail($sformatf("counts %0d %0d, expected %0d %0d", late_map_count, map_busy_count, a, b));
                end
                "Z": begin
                    @(negedge clk);
                    late_map_count_clr = 1'b1;
                    map_busy_count_clr = 1'b1;
                    @(negedge clk);
                    late_map_count_clr = 1'b0;
                    map_busy_count_clr = 1'b0;
                end
                "I": repeat (a) @(negedge clk);
                default: fail({"unknown operation ", line});
            endcase
        end

        if (checks < 100)
            fail($sformatf("only %0d operations", checks));
        if (errors == 0)
            $display("tb_burst_map: PASS %0d operations", checks);
        else
            $fatal(1, "tb_burst_map: FAIL %0d errors", errors);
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
        $display("FAIL watchdog: tb_burst_map did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
