`timescale 1ns/1ps

module tb_burst_map;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;

    reg         host_req = 1'b0;
    reg         host_we = 1'b0;
    reg  [15:0] host_offset = 16'd0;
    reg  [31:0] host_wdata = 32'd0;
    wire        host_ack, host_err;
    wire [31:0] host_rdata;

    reg         map_latch = 1'b0;
    reg  [15:0] map_latch_frame = 16'd0;
    wire        map_latch_ok, map_ranging;
    wire  [7:0] map_ranging_owner;

    reg   [2:0] mr_slot = 3'd0;
    reg   [6:0] mr_minislot = 7'd0;
    wire [20:0] mr_entry;

    reg         map_release = 1'b0;
    reg   [2:0] map_release_slot = 3'd0;

    reg         late_map_count_clr = 1'b0;
    reg         map_busy_count_clr = 1'b0;
    wire [31:0] late_map_count, map_busy_count;

    burst_map dut (
        .clk (clk), .rst_n (rst_n),
        .host_req (host_req), .host_we (host_we), .host_offset (host_offset), .host_wdata (host_wdata),
        .host_ack (host_ack), .host_err (host_err), .host_rdata (host_rdata),
        .map_latch (map_latch), .map_latch_frame (map_latch_frame), .map_latch_ok (map_latch_ok),
        .map_ranging (map_ranging), .map_ranging_owner (map_ranging_owner),
        .mr_slot (mr_slot), .mr_minislot (mr_minislot), .mr_entry (mr_entry),
        .map_release (map_release), .map_release_slot (map_release_slot),
        .late_map_count_clr (late_map_count_clr), .late_map_count (late_map_count),
        .map_busy_count_clr (map_busy_count_clr), .map_busy_count (map_busy_count)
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

    // ROTATOR READS
    // Random reads every clock. A slot's entries are compared only while the
    // slot is known to be stable.
    reg  [20:0] expect_entry [0:1023];
    bit         stable [0:7];
    bit         sweeping = 0;
    integer     sweep_slot = 0;
    integer     sweep_j = 0;
    integer     compared = 0;
    reg   [9:0] read_addr;
    bit         read_live = 0;

    function automatic bit entry_match(input [20:0] got, input [20:0] want);
        return want[20] ? got == want : got[20] == 1'b0;
    endfunction

    always @(posedge clk) begin
        if (rst_n && read_live && stable[read_addr[9:7]]) begin
            compared++;
            check(entry_match(mr_entry, expect_entry[read_addr]),
                  $sformatf("mr_entry slot %0d minislot %0d is %h, expected %h", read_addr[9:7],
                            read_addr[6:0], mr_entry, expect_entry[read_addr]));
        end
        read_addr <= {mr_slot, mr_minislot};
        read_live <= rst_n;
    end

    always @(negedge clk)
        if (sweeping) begin
            mr_slot     <= sweep_slot;
            mr_minislot <= sweep_j;
        end else begin
            mr_slot     <= $urandom;
            mr_minislot <= $urandom;
        end

    // HOST ACCESS
    // Returns the answer and its latency in clocks after the request clock.
    task automatic host(input bit we, input [15:0] offset, input [31:0] data,
                        output bit err, output [31:0] rdata, output integer latency);
        @(negedge clk);
        host_req    = 1'b1;
        host_we     = we;
        host_offset = offset;
        host_wdata  = data;
        @(negedge clk);
        host_req    = 1'b0;
        host_we     = $urandom;
        host_offset = $urandom;
        host_wdata  = $urandom;
        latency = 0;
        forever begin
            @(posedge clk);
            latency++;
            if (host_ack) begin
                err   = host_err;
                rdata = host_rdata;
                break;
            end
            if (latency > 64) begin
                err = 1;
                rdata = 0;
                latency = 999;
                break;
            end
        end
    endtask

    // COMMANDS
    integer fd, code, slot, frame, ok, ranging, owner, limit, latency, maxlat, delay, clocks;
    integer late, busy, experr, j;
    integer scan_max = 0;
    logic [31:0] offset, data, mask, rdata, late0, busy0;
    logic [20:0] word;
    bit err, wrote, refused;
    bit release_next = 0;
    string kind, dir;

    initial begin
        for (j = 0; j < 8; j++)
            stable[j] = 0;
        if (!$value$plusargs("dir=%s", dir))
            dir = "";
        fd = $fopen({dir, "/stimulus.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: no stimulus");
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        forever begin
            code = $fscanf(fd, "%s", kind);
            if (code != 1) begin
                check(0, "stimulus ends without E");
                break;
            end
            if (kind == "E")
                break;
            if (release_next && kind != "W" && kind != "R" && kind != "U") begin
                rst_n = 1'b1;
                release_next = 0;
            end

            case (kind)
                "X", "RX": begin
                    // reset, with a host write cut off by it for RX
                    if (kind == "RX") begin
                        code = $fscanf(fd, "%h %d", offset, clocks);
                        @(negedge clk);
                        host_req = 1'b1;
                        host_we = 1'b1;
                        host_offset = offset;
                        host_wdata = 32'h1AB;
                        @(negedge clk);
                        host_req = 1'b0;
                    end else
                        code = $fscanf(fd, "%d", clocks);
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (clocks) @(negedge clk);
                    release_next = 1;
                end

                "I": begin
                    code = $fscanf(fd, "%d", clocks);
                    repeat (clocks) @(negedge clk);
                end

                "W", "R": begin
                    if (kind == "W")
                        code = $fscanf(fd, "%h %h %d %d", offset, data, experr, maxlat);
                    else
                        code = $fscanf(fd, "%h %h %h %d %d", offset, data, mask, experr, maxlat);
                    if (release_next) begin
                        // request in the first clock after the reset ends
                        rst_n = 1'b1;
                        release_next = 0;
                        host_req = 1'b1;
                        host_we = kind == "W";
                        host_offset = offset;
                        host_wdata = data;
                        @(negedge clk);
                        host_req = 1'b0;
                        latency = 0;
                        forever begin
                            @(posedge clk);
                            latency++;
                            if (host_ack || latency > 64)
                                break;
                        end
                        err = host_err;
                        rdata = host_rdata;
                    end else
                        host(kind == "W", offset, data, err, rdata, latency);
                    check(err == experr, $sformatf("%s %h err %0d, expected %0d", kind, offset, err, experr));
                    check(latency <= maxlat, $sformatf("%s %h answered after %0d clocks, limit %0d", kind,
                                                       offset, latency, maxlat));
                    if (kind == "R" && !experr)
                        check((rdata & mask) == data,
                              $sformatf("R %h read %h, expected %h under %h", offset, rdata, data, mask));
                end

                "S": begin
                    // poll the status until the scan completes
                    code = $fscanf(fd, "%d %d", slot, limit);
                    clocks = 0;
                    forever begin
                        host(0, 16'h204 + 16'h400 * slot, 0, err, rdata, latency);
                        clocks += latency + 1;
                        if (!err && rdata[1:0] == 2'd2)
                            break;
                        if (err || rdata[1:0] != 2'd1 || clocks > limit + 200)
                            break;
                    end
                    if (clocks > scan_max)
                        scan_max = clocks;
                    check(!err && rdata[1:0] == 2'd2 && clocks <= limit,
                          $sformatf("slot %0d scan ended with status %0d after %0d clocks, limit %0d",
                                    slot, rdata[1:0], clocks, limit));
                end

                "P": begin
                    code = $fscanf(fd, "%d", slot);
                    for (j = 0; j < 128; j++) begin
                        code = $fscanf(fd, "%h", word);
                        expect_entry[slot * 128 + j] = word;
                    end
                    stable[slot] = 1;
                    sweep_slot = slot;
                    sweep_j = 0;
                    @(negedge clk);
                    sweeping = 1;
                    for (j = 0; j < 130; j++) begin
                        sweep_j = (j + 1) % 128;
                        @(negedge clk);
                    end
                    sweeping = 0;
                end

                "U": begin
                    code = $fscanf(fd, "%d", slot);
                    stable[slot] = 0;
                end

                "L", "LK": begin
                    // frame start, answered in the same clock
                    if (kind == "L")
                        code = $fscanf(fd, "%d %d %d %d", frame, ok, ranging, owner);
                    else begin
                        code = $fscanf(fd, "%d", frame);
                        ok = 0;
                        ranging = 0;
                        owner = 0;
                    end
                    @(negedge clk);
                    map_latch = 1'b1;
                    map_latch_frame = frame;
                    late_map_count_clr = kind == "LK";
                    map_busy_count_clr = kind == "LK";
                    @(posedge clk);
                    check(map_latch_ok == ok && map_ranging == ranging && map_ranging_owner == owner,
                          $sformatf("latch of frame %0d gave ok %0d ranging %0d owner %0d, expected %0d %0d %0d",
                                    frame, map_latch_ok, map_ranging, map_ranging_owner, ok, ranging, owner));
                    @(negedge clk);
                    map_latch = 1'b0;
                    map_latch_frame = $urandom;
                    late_map_count_clr = 1'b0;
                    map_busy_count_clr = 1'b0;
                end

                "Q": begin
                    code = $fscanf(fd, "%d", slot);
                    @(negedge clk);
                    map_release = 1'b1;
                    map_release_slot = slot;
                    @(negedge clk);
                    map_release = 1'b0;
                    map_release_slot = $urandom;
                end

                "C": begin
                    code = $fscanf(fd, "%d %d", late, busy);
                    @(negedge clk);
                    check(late_map_count == late && map_busy_count == busy,
                          $sformatf("counts late %0d busy %0d, expected %0d %0d", late_map_count,
                                    map_busy_count, late, busy));
                end

                "K": begin
                    @(negedge clk);
                    late_map_count_clr = 1'b1;
                    map_busy_count_clr = 1'b1;
                    @(negedge clk);
                    late_map_count_clr = 1'b0;
                    map_busy_count_clr = 1'b0;
                end

                "H": begin
                    // host entry write against a frame start on its slot
                    code = $fscanf(fd, "%h %h %d %d", offset, data, delay, frame);
                    @(negedge clk);
                    late0 = late_map_count;
                    busy0 = map_busy_count;
                    fork
                        host(1, offset, data, err, rdata, latency);
                        begin
                            @(negedge clk);
                            repeat (delay) @(negedge clk);
                            map_latch = 1'b1;
                            map_latch_frame = frame;
                            @(posedge clk);
                            ok = map_latch_ok;
                            @(negedge clk);
                            map_latch = 1'b0;
                        end
                    join
                    @(negedge clk);
                    wrote = !err && map_busy_count == busy0 && !ok && late_map_count == late0 + 1;
                    refused = err && map_busy_count == busy0 + 1 && ok && late_map_count == late0;
                    check(wrote || refused,
                          $sformatf("write %0d clocks before a frame start: err %0d latch ok %0d, late +%0d busy +%0d",
                                    delay, err, ok, late_map_count - late0, map_busy_count - busy0));
                    $display("write at frame start, latch %0d clocks after the request: %s", delay,
                             refused ? "write refused" : wrote ? "write taken, frame late" : "inconsistent");
                end

                default: begin
                    check(0, {"unknown command ", kind});
                    break;
                end
            endcase
        end

        repeat (5) @(negedge clk);
        check(compared > 1000, $sformatf("only %0d rotator reads compared", compared));
        $display("burst_map: %0d rotator reads compared, longest single wait for a scan %0d clocks",
                 compared, scan_max);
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
        watchdog_clocks = 32 * stimulus_lines + 20000;
        repeat (watchdog_clocks) @(posedge clk);
        $display("FAIL watchdog: tb_burst_map did not end within %0d clocks for %0d stimulus lines", watchdog_clocks, stimulus_lines);
        $fatal(1);
    end

endmodule
