// Behavioural model of a 256-Mbit x32 SDR SDRAM (4 banks, 4,096 rows, 512 columns) with timing checks.
`timescale 1ps/1ps

module sdram_model #(
    // Assumed figures for a 143 MHz (-7) part at CAS latency 3
    parameter int T_CK_MIN  = 7000,
    parameter int T_RCD     = 20000,
    parameter int T_RP      = 20000,
    parameter int T_RAS     = 42000,
    parameter longint T_RAS_MAX = 100_000_000,
    parameter int T_RC      = 63000,
    parameter int T_RFC     = 63000,
    parameter int T_RRD     = 14000,
    parameter int T_WR_CK   = 2,
    parameter int T_MRD_CK  = 2,
    parameter int T_IS      = 1500,
    parameter int T_IH      = 800,
    parameter int T_AC      = 5400,
    parameter int T_OH      = 2500,
    parameter longint T_INIT    = 100_000_000,
    parameter int INIT_REFRESHES = 2,
    parameter longint T_REFI    = 15_625_000,
    parameter int REFRESH_POSTPONE = 8,
    parameter longint T_RETAIN  = 64'd64_000_000_000,
    // Board delay added to the outputs: the controller's clock-to-out and
    // the flight time both ways, since the model sees its inputs undelayed
    parameter int T_BOARD   = 0,
    parameter string NAME = "sdram"
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam int ROWS = 4096;
    localparam int COLS = 512;

    // ERROR REPORTING
    int  error_count;
    int  refresh_count;
    int  unwritten_reads;
    bit  quiet = 1'b0;

    task automatic fail(string message);
        error_count++;
        if (error_count <= 20)
            $display("%t: %s error: %s", $time, NAME, message);
    endtask

    // SPARSE MEMORY
    // A page is allocated when it is first written, with a mask of the
    // columns that hold data.
    typedef logic [31:0] page_t [COLS];
    page_t              pages [int unsigned];
    logic [COLS-1:0]    written [int unsigned];

    function automatic int unsigned page_key(int bank, int row);
        return (bank << 12) | row;
    endfunction

    task automatic write_word(int bank, int row, int col, logic [31:0] value, logic [3:0] mask);
        int unsigned key = page_key(bank, row);
        logic [31:0] old;
        if (!pages.exists(key)) begin
            page_t fresh;
            foreach (fresh[i]) fresh[i] = 32'h0;
            pages[key]   = fresh;
            written[key] = '0;
        end
        old = pages[key][col];
        for (int b = 0; b < 4; b++)
            if (!mask[b]) old[8*b +: 8] = value[8*b +: 8];
        pages[key][col]   = old;
        written[key][col] = 1'b1;
    endtask

    function automatic logic [31:0] read_word(int bank, int row, int col);
        int unsigned key = page_key(bank, row);
        if (pages.exists(key) && written[key][col]) return pages[key][col];
        unwritten_reads++;
        return 32'hDEAD0000 | col;
    endfunction

    // COMMAND DECODE
    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};
    localparam logic [3:0] CMD_MRS = 4'b0000;
    localparam logic [3:0] CMD_REF = 4'b0001;
    localparam logic [3:0] CMD_PRE = 4'b0010;
    localparam logic [3:0] CMD_ACT = 4'b0011;
    localparam logic [3:0] CMD_WR  = 4'b0100;
    localparam logic [3:0] CMD_BST = 4'b0110;
    localparam logic [3:0] CMD_RD  = 4'b0101;

    // STATE
    longint now;
    longint last_edge = -1;
    longint cycle;
    bit     powered_refreshes_done;
    bit     precharged_once;
    bit     mode_set;
    int     init_refreshes;
    int     cas_latency;
    longint mode_cycle = -100;
    longint mode_time;

    bit     bank_active [4];
    int     bank_row [4];
    longint act_time [4];
    longint pre_time [4];
    longint last_write_cycle [4];
    longint last_act_any = -1_000_000_000;
    longint last_ref_time = -1_000_000_000;
    longint last_pre_any = -1_000_000_000;
    longint row_refreshed [4][ROWS];
    bit     row_holds_data [4][ROWS];
    int     refresh_row;

    // Burst in progress
    bit     burst_on;
    bit     burst_write;
    int     burst_bank;
    int     burst_row;
    int     burst_col;

    // Read output pipeline, indexed by cycles to go
    bit          out_valid [8];
    logic [31:0] out_data [8];
    logic [3:0]  dqm_history [2];

    initial begin
        for (int b = 0; b < 4; b++) begin
            bank_active[b]      = 1'b0;
            act_time[b]         = -1_000_000_000;
            pre_time[b]         = -1_000_000_000;
            last_write_cycle[b] = -100;
            for (int r = 0; r < ROWS; r++) begin
                row_refreshed[b][r]  = 0;
                row_holds_data[b][r] = 1'b0;
            end
        end
        foreach (out_valid[i]) out_valid[i] = 1'b0;
        if ($test$plusargs("sdram_quiet")) quiet = 1'b1;
    end

    // INPUT SETUP AND HOLD
    longint last_input_change;
    longint last_dq_change;

    always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
        last_input_change = $time;
        if (last_edge >= 0 && $time - last_edge < T_IH && $time != last_edge)
            fail($sformatf("hold time on command or address, %0d ps after the clock", $time - last_edge));
    end

    wire [31:0] dq_in = dq;

    always @(dq_in) begin
        last_dq_change = $time;
        if (burst_on && burst_write && last_edge >= 0 && $time - last_edge < T_IH && $time != last_edge)
            fail($sformatf("hold time on write data, %0d ps after the clock", $time - last_edge));
    end

    // OUTPUT DRIVER
    logic [31:0] dq_drive;
    logic        dq_enable;

    initial begin
        dq_drive  = '0;
        dq_enable = 1'b0;
    end

    assign dq = dq_enable ? dq_drive : 32'bz;

    // Data is held for tOH after the edge and is valid from tAC, with an
    // unrelated pattern in between, so a capture outside the window reads
    // wrong data.
    task automatic drive_output(bit valid, logic [31:0] value);
        #(T_OH + T_BOARD);
        if (valid) begin
            dq_enable = 1'b1;
            dq_drive  = ~value ^ 32'h3C3C3C3C;
            #(T_AC - T_OH);
            dq_drive  = value;
        end else begin
            dq_enable = 1'b0;
        end
    endtask

    // CLOCK EDGE
    always @(posedge clk) begin
        now = $time;
        if (last_edge >= 0 && now - last_edge < T_CK_MIN)
            fail($sformatf("clock period %0d ps", now - last_edge));
        last_edge = now;
        cycle++;

        if (!cke && mode_set)
            fail("CKE low, power-down and self refresh are not used");

        if (command[3] == 1'b0 && command != 4'b0111) begin
            if (now - last_input_change < T_IS)
                fail($sformatf("setup time on command or address, %0d ps", now - last_input_change));
        end
        if (burst_on && burst_write && command != CMD_BST && now - last_dq_change < T_IS)
            fail($sformatf("setup time on write data, %0d ps", now - last_dq_change));

        for (int b = 0; b < 4; b++)
            if (bank_active[b] && now - act_time[b] > T_RAS_MAX)
                fail($sformatf("bank %0d open longer than tRAS max", b));

        check_refresh_rate();

        // Read pipeline and the data mask with its two-clock latency
        for (int i = 0; i < 7; i++) begin
            out_valid[i] = out_valid[i + 1];
            out_data[i]  = out_data[i + 1];
        end
        out_valid[7] = 1'b0;
        dqm_history[1] = dqm_history[0];
        dqm_history[0] = dqm;

        // A write burst stores the word presented with this edge unless the
        // edge carries a command that ends it
        if (burst_on && burst_write && !(command inside {CMD_BST, CMD_WR, CMD_RD}) &&
            !(command == CMD_PRE && (a[10] || ba == burst_bank))) begin
            store_write();
        end

        // A read burst schedules one word per clock until it is ended
        if (burst_on && !burst_write && !(command inside {CMD_BST, CMD_WR, CMD_RD}) &&
            !(command == CMD_PRE && (a[10] || ba == burst_bank))) begin
            schedule_read();
        end

        if (command[3] == 1'b0 && command != 4'b0111)
            execute();

        fork
            drive_output(out_valid[0] && dqm_history[1] == 4'b0000, out_data[0]);
        join_none
    end

    task automatic store_write();
        write_word(burst_bank, burst_row, burst_col, dq_in, dqm);
        row_holds_data[burst_bank][burst_row] = 1'b1;
        last_write_cycle[burst_bank] = cycle;
        burst_col = (burst_col + 1) % COLS;
    endtask

    task automatic schedule_read();
        out_valid[cas_latency - 1] = 1'b1;
        out_data[cas_latency - 1]  = read_word(burst_bank, burst_row, burst_col);
        burst_col = (burst_col + 1) % COLS;
    endtask

    // REFRESH RATE
    // Refresh must keep pace with one command per tREFI from the end of
    // initialisation, with at most REFRESH_POSTPONE commands owed.
    longint refresh_start;
    int     refreshes_since_start;
    bit     refresh_starved_reported;

    task automatic check_refresh_rate();
        longint owed;
        if (!mode_set) return;
        owed = (now - refresh_start) / T_REFI - refreshes_since_start;
        if (owed > REFRESH_POSTPONE && !refresh_starved_reported) begin
            fail($sformatf("refresh starved, %0d commands owed", owed));
            refresh_starved_reported = 1'b1;
        end
        if (owed <= REFRESH_POSTPONE)
            refresh_starved_reported = 1'b0;
    endtask

    task automatic refresh_row_check(int bank, int row);
        if (row_holds_data[bank][row] && now - row_refreshed[bank][row] > T_RETAIN)
            fail($sformatf("bank %0d row %0d not refreshed for %0d us, data lost", bank, row,
                           (now - row_refreshed[bank][row]) / 1_000_000));
        row_refreshed[bank][row] = now;
    endtask

    // COMMANDS
    task automatic execute();
        int b = ba;
        if (!mode_set && command inside {CMD_ACT, CMD_RD, CMD_WR, CMD_BST})
            fail("command before the mode register was loaded");
        if (now < T_INIT)
            fail("command before the power-up wait");
        if (cycle - mode_cycle < T_MRD_CK)
            fail("tMRD after mode register load");

        case (command)
            CMD_MRS: begin
                for (int k = 0; k < 4; k++)
                    if (bank_active[k]) fail("mode register load with a bank open");
                if (now - last_pre_any < T_RP) fail("tRP before mode register load");
                if (now - last_ref_time < T_RFC) fail("tRFC before mode register load");
                if (!precharged_once || init_refreshes < INIT_REFRESHES)
                    fail("mode register load before precharge and initial refreshes");
                if (a[2:0] != 3'b111) fail($sformatf("burst length code %0d, the model supports full page only", a[2:0]));
                if (a[3] != 1'b0) fail("interleaved bursts are not supported");
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3) fail($sformatf("CAS latency code %0d", a[6:4]));
                if (a[9] != 1'b0) fail("single-location write mode is not supported");
                cas_latency = a[6:4];
                mode_cycle  = cycle;
                if (!mode_set) begin
                    refresh_start = now;
                    refreshes_since_start = 0;
                    for (int k = 0; k < 4; k++)
                        for (int r = 0; r < ROWS; r++) row_refreshed[k][r] = now;
                end
                mode_set = 1'b1;
            end

            CMD_REF: begin
                for (int k = 0; k < 4; k++)
                    if (bank_active[k]) fail($sformatf("refresh with bank %0d open", k));
                for (int k = 0; k < 4; k++) begin
                    if (now - pre_time[k] < T_RP) fail("tRP before refresh");
                    if (now - act_time[k] < T_RC) fail("tRC before refresh");
                end
                if (now - last_ref_time < T_RFC) fail("tRFC between refreshes");
                last_ref_time = now;
                refresh_count++;
                if (!mode_set) init_refreshes++;
                else refreshes_since_start++;
                for (int k = 0; k < 4; k++) refresh_row_check(k, refresh_row);
                refresh_row = (refresh_row + 1) % ROWS;
            end

            CMD_PRE: begin
                for (int k = 0; k < 4; k++) begin
                    if (a[10] || k == b) begin
                        if (bank_active[k]) begin
                            if (now - act_time[k] < T_RAS) fail($sformatf("tRAS on bank %0d", k));
                            if (cycle - last_write_cycle[k] < T_WR_CK)
                                fail($sformatf("tWR on bank %0d, %0d clocks", k, cycle - last_write_cycle[k]));
                            pre_time[k] = now;
                        end
                        bank_active[k] = 1'b0;
                        if (burst_on && burst_bank == k) burst_on = 1'b0;
                    end
                end
                precharged_once = 1'b1;
                last_pre_any    = now;
            end

            CMD_ACT: begin
                if (bank_active[b]) fail($sformatf("activate on open bank %0d", b));
                if (now - pre_time[b] < T_RP) fail($sformatf("tRP on bank %0d", b));
                if (now - act_time[b] < T_RC) fail($sformatf("tRC on bank %0d", b));
                if (now - last_act_any < T_RRD) fail("tRRD");
                if (now - last_ref_time < T_RFC) fail("tRFC before activate");
                bank_active[b] = 1'b1;
                bank_row[b]    = a;
                act_time[b]    = now;
                last_act_any   = now;
                refresh_row_check(b, a);
            end

            CMD_RD, CMD_WR: begin
                if (!bank_active[b]) fail($sformatf("read or write to closed bank %0d", b));
                else if (now - act_time[b] < T_RCD) fail($sformatf("tRCD on bank %0d", b));
                if (a[10]) fail("auto precharge is not supported");
                burst_on    = bank_active[b];
                burst_write = (command == CMD_WR);
                burst_bank  = b;
                burst_row   = bank_row[b];
                burst_col   = a[8:0];
                if (burst_on) begin
                    if (burst_write) store_write();
                    else schedule_read();
                end
            end

            CMD_BST: begin
                burst_on = 1'b0;
            end

            default: ;
        endcase
    endtask

    // SUMMARY
    final begin
        if (!quiet)
            $display("%s: %0d refreshes, %0d pages written, %0d errors, %0d reads of unwritten words",
                     NAME, refresh_count, pages.num(), error_count, unwritten_reads);
    end

endmodule
