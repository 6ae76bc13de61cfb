`timescale 1ns/1ps

module tb_rotator;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          f_valid = 1'b0;
    reg   [10:0] f_bin = 11'd0;
    reg   [17:0] f_i = 18'd0;
    reg   [17:0] f_q = 18'd0;
    reg   [72:0] f_tag = 73'd0;

    wire   [2:0] mr_slot;
    wire   [6:0] mr_minislot;
    reg   [20:0] mr_entry = 21'd0;

    wire         rs_rd;
    wire   [7:0] rs_rd_modem;
    reg          rs_rd_valid = 1'b0;
    reg  [172:0] rs_rd_record = 173'd0;

    wire         r_valid;
    wire  [10:0] r_bin;
    wire  [17:0] r_i, r_q;
    wire  [72:0] r_tag;
    wire         r_eligible;
    wire   [7:0] r_owner;
    wire         r_last;
    wire  [10:0] r_km;
    wire   [1:0] r_stage;
    wire  [31:0] r_dalpha;
    wire         r_symbol_done;

    rotator dut (
        .clk (clk), .rst_n (rst_n),
        .f_valid (f_valid), .f_bin (f_bin), .f_i (f_i), .f_q (f_q), .f_tag (f_tag),
        .mr_slot (mr_slot), .mr_minislot (mr_minislot), .mr_entry (mr_entry),
        .rs_rd (rs_rd), .rs_rd_modem (rs_rd_modem), .rs_rd_valid (rs_rd_valid),
        .rs_rd_record (rs_rd_record),
        .r_valid (r_valid), .r_bin (r_bin), .r_i (r_i), .r_q (r_q), .r_tag (r_tag),
        .r_eligible (r_eligible), .r_owner (r_owner), .r_last (r_last), .r_km (r_km),
        .r_stage (r_stage), .r_dalpha (r_dalpha), .r_symbol_done (r_symbol_done)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    longint cycle = 0;

    task automatic check(input bit good, input string what);
        if (good)
            passed++;
        else begin
            failed++;
            if (failed <= 30)
                $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    // MAP AND RECORDS
    reg  [20:0] map_mem [0:1023];
    reg [172:0] records [0:255];

    always @(posedge clk)
        mr_entry <= map_mem[{mr_slot, mr_minislot}];

    // RECORD RESPONDER
    // Answers one or two clocks after rs_rd with the record as it stood in
    // the rs_rd clock, and drives junk on the data lines otherwise.
    reg  [172:0] answer_record;
    integer      answer_due = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (answer_due > 0)
            answer_due <= answer_due - 1;
        if (!rst_n)
            answer_due <= -1;
        else if (rs_rd) begin
            answer_record <= records[rs_rd_modem];
            answer_due    <= 1 + ($urandom % 2);
        end
    end

    always @(negedge clk) begin
        rs_rd_valid  <= answer_due == 1 && rst_n;
        rs_rd_record <= answer_due == 1 ? answer_record : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // EXPECTED BINS
    typedef struct {
        logic [10:0] bin;
        logic [17:0] oi, oq;
        logic        eligible;
        logic  [7:0] owner;
        logic        last;
        logic [10:0] km;
        logic  [1:0] stage;
        logic [31:0] dalpha;
        logic [72:0] tag;
        longint      sent;
    } bin_t;

    bin_t   queue [$];
    integer latency = -1;
    integer outputs = 0;
    bit     done_due = 0;
    logic [72:0] done_tag;

    // group start of the last bin sent, for the read check
    bit     read_due = 0;
    logic [7:0] read_modem;
    longint read_sent;
    longint last_read = -10;
    integer reads = 0;

    always @(posedge clk) if (rst_n) begin
        // record reads only at a group's first bin, at least two clocks apart
        if (rs_rd) begin
            check(read_due && rs_rd_modem == read_modem && cycle - read_sent <= 2,
                  $sformatf("rs_rd for modem %0d not at a group start (due %0d, modem %0d)",
                            rs_rd_modem, read_due, read_modem));
            check(cycle - last_read >= 2, "rs_rd strobes less than two clocks apart");
            last_read = cycle;
            read_due = 0;
            reads++;
        end else if (read_due && cycle - read_sent > 2) begin
            check(0, $sformatf("no rs_rd for the group of modem %0d", read_modem));
            read_due = 0;
        end

        if (r_symbol_done) begin
            check(done_due && r_tag == done_tag, "r_symbol_done without bin 2047 before it or with a wrong tag");
            done_due = 0;
        end else if (done_due) begin
            check(0, "no r_symbol_done in the clock after bin 2047");
            done_due = 0;
        end

        if (r_valid) begin
            outputs++;
            if (queue.size() == 0)
                check(0, $sformatf("unexpected bin %0d", r_bin));
            else begin
                bin_t e;
                e = queue.pop_front();
                if (latency < 0)
                    latency = cycle - e.sent;
                check(cycle - e.sent == latency, $sformatf("bin %0d latency %0d, earlier %0d",
                                                         e.bin, cycle - e.sent, latency));
                check(r_bin == e.bin, $sformatf("bin number %0d, expected %0d", r_bin, e.bin));
                check(r_i == e.oi && r_q == e.oq,
                      $sformatf("bin %0d value (%0d, %0d), expected (%0d, %0d)", e.bin,
                                $signed(r_i), $signed(r_q), $signed(e.oi), $signed(e.oq)));
                check(r_eligible == e.eligible && r_owner == e.owner && r_last == e.last && r_km == e.km,
                      $sformatf("bin %0d map fields elig %0d owner %0d last %0d km %0d, expected %0d %0d %0d %0d",
                                e.bin, r_eligible, r_owner, r_last, r_km, e.eligible, e.owner, e.last, e.km));
                check(r_stage == e.stage && r_dalpha == e.dalpha,
                      $sformatf("bin %0d stage %0d dalpha %h, expected %0d %h", e.bin, r_stage, r_dalpha,
                                e.stage, e.dalpha));
                check(r_tag == e.tag, $sformatf("bin %0d tag %h, expected %h", e.bin, r_tag, e.tag));
                if (e.bin == 11'd2047) begin
                    done_due = 1;
                    done_tag = e.tag;
                end
            end
        end
    end

    // STIMULUS
    integer fd, code, idle, bin, elig, owner, last, stage, grp, modem, slot, minislot, clocks;
    logic [17:0] xi, xq, oi, oq;
    logic [10:0] km;
    logic [31:0] dalpha;
    logic [72:0] tag;
    logic [172:0] record;
    logic [20:0] entry;
    string kind, dir;
    integer sent = 0;
    bit     after_reset = 0;

    task automatic idle_clock;
        @(negedge clk);
        f_valid = 1'b0;
        f_bin   = $urandom;
        f_i     = $urandom;
        f_q     = $urandom;
        f_tag   = {$urandom, $urandom, $urandom};
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL: no +dir");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        fd = $fopen({dir, "/stimulus.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open %s/stimulus.txt", dir);
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) idle_clock();

        forever begin
            code = $fscanf(fd, "%s", kind);
            if (code != 1) begin
                check(0, "stimulus ends without E");
                break;
            end
            if (kind == "E")
                break;
            case (kind)
                "M": begin
                    code = $fscanf(fd, "%d %d %h", slot, minislot, entry);
                    map_mem[slot * 128 + minislot] = entry;
                end
                "R": begin
                    code = $fscanf(fd, "%d %h", modem, record);
                    records[modem] = record;
                end
                "T": code = $fscanf(fd, "%h", tag);
                "Z": begin
                    code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    f_valid = 1'b0;
                    rst_n = 1'b0;
                    queue.delete();
                    read_due = 0;
                    done_due = 0;
                    repeat (clocks) @(negedge clk);
                    rst_n = 1'b1;
                    after_reset = 1;
                end
                "B": begin
                    code = $fscanf(fd, "%d %d %h %h %h %h %d %d %d %h %d %h %d", idle, bin, xi, xq, oi, oq,
                                   elig, owner, last, km, stage, dalpha, grp);
                    if (code != 13) begin
                        check(0, "unparsed B line");
                        break;
                    end
                    // right after a reset the bin is driven in the releasing clock
                    repeat (idle) idle_clock();
                    if (!after_reset)
                        @(negedge clk);
                    after_reset = 0;
                    f_valid = 1'b1;
                    f_bin   = bin;
                    f_i     = xi;
                    f_q     = xq;
                    f_tag   = tag;
                    queue.push_back('{bin: bin, oi: oi, oq: oq, eligible: elig, owner: owner, last: last,
                                      km: km, stage: stage, dalpha: dalpha, tag: tag, sent: cycle + 1});
                    if (grp) begin
                        if (read_due)
                            check(0, $sformatf("no rs_rd for the group of modem %0d", read_modem));
                        read_due   = 1;
                        read_modem = owner;
                        read_sent  = cycle + 1;
                    end
                    sent++;
                end
                default: begin
                    check(0, {"unknown stimulus line ", kind});
                    break;
                end
            endcase
        end
        idle_clock();
        repeat (40) idle_clock();

        check(queue.size() == 0, $sformatf("%0d bins never came out", queue.size()));
        $display("rotator: %0d bins sent, %0d out, %0d record reads, latency %0d clocks",
                 sent, outputs, reads, latency);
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
        $display("FAIL watchdog: tb_rotator did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
