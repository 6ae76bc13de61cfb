// Controller for one 256-Mbit x32 SDR SDRAM with full-page bursts and registers in the I/O cells.
module sdram_ctrl #(
    parameter INIT_CYCLES      = 25600,          // 200 us power-up wait
    parameter INIT_REFRESHES   = 8,
    parameter REFRESH_INTERVAL = 1950,           // 4,201 refreshes per 64 ms
    parameter CAS_LATENCY      = 3,
    parameter READ_DELAY       = 5,              // read command register to input register
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RC             = 9,
    parameter T_RFC            = 9,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_MRD            = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pin_clk,

    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire        cmd_write,
    input  wire [22:0] cmd_addr,                 // {row, bank, column}
    input  wire [9:0]  cmd_len,                  // 1 to 512, within one row

    output wire        wr_pull,
    input  wire [31:0] wr_data,
    output reg         rd_valid,
    output reg  [31:0] rd_data,

    output reg         init_done,
    output reg  [31:0] refresh_count,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    localparam [3:0] CMD_NOP = 4'b0111;
    localparam [3:0] CMD_ACT = 4'b0011;
    localparam [3:0] CMD_RD  = 4'b0101;
    localparam [3:0] CMD_WR  = 4'b0100;
    localparam [3:0] CMD_BST = 4'b0110;
    localparam [3:0] CMD_PRE = 4'b0010;
    localparam [3:0] CMD_REF = 4'b0001;
    localparam [3:0] CMD_MRS = 4'b0000;

    // Full page, sequential, programmed write bursts
    localparam [2:0]  CAS_CODE  = CAS_LATENCY;
    localparam [11:0] MODE_WORD = {5'b00000, CAS_CODE, 1'b0, 3'b111};

    // Timer loads. Every command passes a choice register and an issue
    // register, and the bank flags are registered, so a timer loaded with L
    // when a command issues lets the next command on it issue L + 3 clocks
    // later. The pipeline alone keeps three clocks between commands.
    localparam [3:0] RCD_LOAD  = T_RCD > 3 ? T_RCD - 3 : 0;
    localparam [3:0] RP_LOAD   = T_RP > 3 ? T_RP - 3 : 0;
    localparam [3:0] RAS_LOAD  = T_RAS > 3 ? T_RAS - 3 : 0;
    localparam [3:0] RC_LOAD   = T_RC > 3 ? T_RC - 3 : 0;
    localparam [3:0] RFC_LOAD  = T_RFC > 3 ? T_RFC - 3 : 0;
    localparam [3:0] RRD_LOAD  = T_RRD > 3 ? T_RRD - 3 : 0;
    localparam [3:0] WR_LOAD   = T_WR > 3 ? T_WR - 3 : 0;
    localparam [3:0] TURN_LOAD = CAS_LATENCY;  // BURST TERMINATE of a read to the next WRITE

    // NEXT COMMAND SLOT
    reg        next_valid;
    reg        next_write;
    reg [1:0]  next_bank;
    reg [3:0]  next_select;                      // next_bank one-hot
    reg [11:0] next_row;
    reg [8:0]  next_col;
    reg [9:0]  next_left;                        // length - 1
    reg        next_single;                      // length 1
    reg        next_double;                      // length 2

    assign cmd_ready = init_done & ~next_valid;

    wire take_client = cmd_valid & cmd_ready;

    // BANK STATE
    reg [3:0]  bank_open;
    reg [47:0] bank_row;                         // four rows of 12 bits
    reg [15:0] act_wait;                         // tRC, four of 4 bits
    reg [15:0] rp_wait;                          // tRP
    reg [15:0] rw_wait;                          // tRCD
    reg [15:0] pre_wait;                         // tRAS
    reg [3:0]  recover;                          // tWR of the last bank written
    reg [1:0]  recover_bank;
    reg [3:0]  rrd_wait;
    reg [3:0]  ref_wait;                         // tRFC, and the init sequence
    reg [3:0]  turn_wait;                        // read data still on the bus

    // BURST STATE
    reg       burst_active;
    reg       burst_write;
    reg [1:0] burst_bank;
    reg [9:0] burst_left;                        // data clocks still to come
    reg       burst_last;                        // last data clock
    reg       burst_end;                         // slot after the last data clock

    wire end_slot   = burst_active & burst_end;
    wire data_clock = burst_active & ~burst_end;

    // REFRESH TIMER
    reg [11:0] refresh_timer;
    reg        refresh_due;

    // INITIALISATION
    // The power-up wait runs once after configuration. A later domain reset
    // ends any burst the part is still running, waits out tRAS and tWR and
    // repeats only the precharge, refresh and mode sequence, so the part
    // misses no more refreshes than the reset itself lasts.
    localparam WARM_CYCLES = 16;
    localparam INIT_WAIT = 3'd0;
    localparam INIT_PRE  = 3'd1;
    localparam INIT_REF  = 3'd2;
    localparam INIT_MODE = 3'd3;
    localparam INIT_END  = 3'd4;

    reg        warm = 1'b0;
    reg [2:0]  init_step;
    reg [14:0] init_count;
    reg [3:0]  init_refreshes_left;

    integer k;
    integer m;
    integer n;

    // BANK FLAGS
    // Registered from the timers and from the bank of the next command, so
    // they lag both by a clock. The choice waits for them with settled.
    reg       ready_start;                       // next command can start its burst now
    reg       ready_chain;                       // next command can follow the running burst
    reg       ready_pre;                         // next bank is open on another row and may close
    reg       ready_act;                         // next bank is closed and may open
    reg       ready_pre_all;
    reg       ready_refresh;
    reg       any_open;
    reg       settled;
    reg       taken;                             // client command taken in the clock before
    reg [3:0] row_match;                         // bank row equals next_row

    // Each bank's condition is formed first and the next bank's is selected
    // last, one-hot, to keep next_bank off the long compare paths. The row
    // compare has a register of its own, so a new client command waits one
    // more clock for it. An ACTIVE always opens the row of the next command,
    // so it sets the match at once.
    reg [3:0] pre_free;
    reg [3:0] act_free;
    reg [3:0] rw_free;
    reg [3:0] bank_hit;
    reg [3:0] in_burst;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            pre_free[k] = (pre_wait[k*4 +: 4] == 4'd0) & ((recover == 4'd0) | (recover_bank != k[1:0]));
            act_free[k] = (act_wait[k*4 +: 4] == 4'd0) & (rp_wait[k*4 +: 4] == 4'd0);
            rw_free[k]  = rw_wait[k*4 +: 4] == 4'd0;
            bank_hit[k] = bank_open[k] & row_match[k];
            in_burst[k] = burst_active & (burst_bank == k[1:0]);
        end
    end

    wire hit_ready = |(bank_hit & rw_free & next_select);

    // COMMAND CHOICE
    // One command is chosen a clock ahead of its issue and held in the issue
    // registers. The burst end slot is fixed by the burst counter, so a
    // choice is only made where its issue clock cannot be that slot, except
    // for a chained burst chosen in the last data clock.
    reg issue_burst;
    reg issue_pre_all;
    reg issue_refresh;
    reg issue_pre;
    reg issue_act;
    reg issue_any;

    wire choose     = settled & ~issue_any & ~end_slot;
    wire pick_chain = choose & burst_active & burst_last & next_valid & ~refresh_due & ready_chain;
    wire pick_start = choose & ~burst_active & next_valid & ~refresh_due & ready_start;
    wire pick_burst = pick_chain | pick_start;
    wire prepare    = choose & ~burst_last & next_valid & ~refresh_due;
    wire pick_pre   = prepare & ready_pre;
    wire pick_act   = prepare & ready_act;
    wire refreshing = choose & ~burst_active & refresh_due;
    wire pick_pre_all = refreshing & any_open & ready_pre_all;
    wire pick_refresh = refreshing & ~any_open & ready_refresh;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ready_start   <= 1'b0;
            ready_chain   <= 1'b0;
            ready_pre     <= 1'b0;
            ready_act     <= 1'b0;
            ready_pre_all <= 1'b0;
            ready_refresh <= 1'b0;
            any_open      <= 1'b0;
            settled       <= 1'b0;
            taken         <= 1'b0;
            row_match     <= 4'd0;
            issue_burst   <= 1'b0;
            issue_pre_all <= 1'b0;
            issue_refresh <= 1'b0;
            issue_pre     <= 1'b0;
            issue_act     <= 1'b0;
            issue_any     <= 1'b0;
        end else begin
            ready_start   <= hit_ready & (~next_write | (turn_wait == 4'd0));
            ready_chain   <= hit_ready & (next_write == burst_write);
            ready_pre     <= |(bank_open & ~bank_hit & pre_free & ~in_burst & next_select);
            ready_act     <= |(~bank_open & act_free & next_select) & (rrd_wait == 4'd0) & (ref_wait == 4'd0);
            ready_pre_all <= &(pre_free | ~bank_open);
            ready_refresh <= (&act_free) & (ref_wait == 4'd0);
            any_open      <= |bank_open;
            settled       <= init_done & ~issue_any & ~end_slot & ~take_client & ~taken;
            taken         <= take_client;
            for (m = 0; m < 4; m = m + 1)
                row_match[m] <= (issue_act & next_select[m]) | (bank_row[m*12 +: 12] == next_row);
            issue_burst   <= pick_burst;
            issue_pre_all <= pick_pre_all;
            issue_refresh <= pick_refresh;
            issue_pre     <= pick_pre;
            issue_act     <= pick_act;
            issue_any     <= pick_burst | pick_pre_all | pick_refresh | pick_pre | pick_act;
        end

    assign wr_pull = (issue_burst & next_write) | (data_clock & burst_write);

    wire read_clock = (issue_burst & ~next_write) | (data_clock & ~burst_write);

    // FABRIC STAGE OF THE PIN REGISTERS
    reg [3:0]  command_q;
    reg [1:0]  ba_q;
    reg [11:0] a_q;
    reg [3:0]  dqm_q;
    reg [31:0] dq_q;
    reg        dq_drive_q;

    // The masks open in the clock after init_done, well before the first
    // WRITE can issue.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            dqm_q      <= 4'hF;
            dq_drive_q <= 1'b0;
        end else begin
            dqm_q      <= {4{~init_done}};
            dq_drive_q <= wr_pull;
        end

    // COMMAND, ADDRESS AND BANK
    reg init_first;                              // first clock after reset

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            command_q <= CMD_NOP;
            ba_q      <= 2'd0;
            a_q       <= 12'd0;
        end else if (!init_done) begin
            command_q <= CMD_NOP;
            case (init_step)
                INIT_WAIT:
                    if (warm && init_first)
                        command_q <= CMD_BST;
                INIT_PRE: begin
                    command_q <= CMD_PRE;
                    a_q       <= 12'h400;
                end
                INIT_REF:
                    if (ref_wait == 4'd0 && init_refreshes_left != 4'd0)
                        command_q <= CMD_REF;
                INIT_MODE: begin
                    command_q <= CMD_MRS;
                    ba_q      <= 2'd0;
                    a_q       <= MODE_WORD;
                end
                default: ;
            endcase
        end else begin
            ba_q <= next_bank;
            if (issue_burst)
                command_q <= next_write ? CMD_WR : CMD_RD;
            else if (end_slot)
                command_q <= CMD_BST;
            else if (issue_pre_all | issue_pre)
                command_q <= CMD_PRE;
            else if (issue_refresh)
                command_q <= CMD_REF;
            else if (issue_act)
                command_q <= CMD_ACT;
            else
                command_q <= CMD_NOP;
            if (issue_burst)
                a_q <= {3'b000, next_col};
            else if (issue_act)
                a_q <= next_row;
            else
                a_q <= {1'b0, issue_pre_all, 10'd0};
        end

    // INITIALISATION SEQUENCE
    // These waits count from the command register itself, so they load the
    // full figure less one.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            init_first          <= 1'b1;
            init_step           <= INIT_WAIT;
            init_count          <= 15'd0;
            init_refreshes_left <= INIT_REFRESHES;
            init_done           <= 1'b0;
            ref_wait            <= 4'd0;
        end else begin
            init_first <= 1'b0;
            if (ref_wait != 4'd0)
                ref_wait <= ref_wait - 4'd1;

            if (!init_done) begin
                init_count <= init_count + 15'd1;
                case (init_step)
                    INIT_WAIT:
                        if (warm ? (init_count == WARM_CYCLES - 1) : (init_count == INIT_CYCLES - 1))
                            init_step <= INIT_PRE;
                    INIT_PRE: begin
                        ref_wait  <= T_RP - 1;
                        init_step <= INIT_REF;
                    end
                    INIT_REF:
                        if (ref_wait == 4'd0) begin
                            if (init_refreshes_left == 4'd0) begin
                                init_step <= INIT_MODE;
                            end else begin
                                ref_wait            <= T_RFC - 1;
                                init_refreshes_left <= init_refreshes_left - 4'd1;
                            end
                        end
                    INIT_MODE: begin
                        ref_wait  <= T_MRD - 1;
                        init_step <= INIT_END;
                    end
                    default:
                        if (ref_wait == 4'd0)
                            init_done <= 1'b1;
                endcase
            end

            if (issue_refresh)
                ref_wait <= RFC_LOAD;
        end

    // REFRESH
    // The count follows the command register, so it takes every refresh of
    // the initialisation and of normal operation alike.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            refresh_timer <= 12'd0;
            refresh_due   <= 1'b0;
            refresh_count <= 32'd0;
        end else begin
            if (init_done) begin
                if (refresh_timer == REFRESH_INTERVAL - 1) begin
                    refresh_timer <= 12'd0;
                    refresh_due   <= 1'b1;
                end else begin
                    refresh_timer <= refresh_timer + 12'd1;
                end
            end
            if (issue_refresh)
                refresh_due <= 1'b0;
            if (command_q == CMD_REF)
                refresh_count <= refresh_count + 32'd1;
        end

    // SEQUENCER STATE
    // Every change here follows a client command, a data clock or an issue,
    // and none of them can happen before init_done.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            next_valid   <= 1'b0;
            next_write   <= 1'b0;
            next_bank    <= 2'd0;
            next_select  <= 4'd0;
            bank_open    <= 4'd0;
            act_wait     <= 16'd0;
            rp_wait      <= 16'd0;
            rw_wait      <= 16'd0;
            pre_wait     <= 16'd0;
            recover      <= 4'd0;
            rrd_wait     <= 4'd0;
            turn_wait    <= 4'd0;
            burst_active <= 1'b0;
            burst_write  <= 1'b0;
            burst_bank   <= 2'd0;
            burst_last   <= 1'b0;
            burst_end    <= 1'b0;
        end else begin
            // TIMERS
            for (n = 0; n < 4; n = n + 1) begin
                if (act_wait[n*4 +: 4] != 4'd0) act_wait[n*4 +: 4] <= act_wait[n*4 +: 4] - 4'd1;
                if (rp_wait[n*4 +: 4]  != 4'd0) rp_wait[n*4 +: 4]  <= rp_wait[n*4 +: 4] - 4'd1;
                if (rw_wait[n*4 +: 4]  != 4'd0) rw_wait[n*4 +: 4]  <= rw_wait[n*4 +: 4] - 4'd1;
                if (pre_wait[n*4 +: 4] != 4'd0) pre_wait[n*4 +: 4] <= pre_wait[n*4 +: 4] - 4'd1;
            end
            if (recover   != 4'd0) recover   <= recover - 4'd1;
            if (rrd_wait  != 4'd0) rrd_wait  <= rrd_wait - 4'd1;
            if (turn_wait != 4'd0) turn_wait <= turn_wait - 4'd1;

            // CLIENT COMMAND
            if (take_client) begin
                next_valid  <= 1'b1;
                next_write  <= cmd_write;
                next_bank   <= cmd_addr[10:9];
                next_select <= 4'b0001 << cmd_addr[10:9];
            end

            // BURST PROGRESS
            if (data_clock) begin
                burst_last <= burst_left == 10'd2;
                burst_end  <= burst_last;
            end
            if (data_clock && burst_write)
                recover <= WR_LOAD;
            if (end_slot && !issue_burst) begin
                burst_active <= 1'b0;
                burst_end    <= 1'b0;
                if (!burst_write)
                    turn_wait <= TURN_LOAD;
            end

            // ISSUE
            if (issue_burst) begin
                burst_active <= 1'b1;
                burst_write  <= next_write;
                burst_bank   <= next_bank;
                burst_last   <= next_double;
                burst_end    <= next_single;
                next_valid   <= 1'b0;
                if (next_write)
                    recover <= WR_LOAD;
            end
            if (issue_pre_all) begin
                bank_open <= 4'd0;
                rp_wait   <= {4{RP_LOAD}};
            end
            if (issue_pre) begin
                bank_open[next_bank]             <= 1'b0;
                rp_wait[{next_bank, 2'b00} +: 4] <= RP_LOAD;
            end
            if (issue_act) begin
                bank_open[next_bank] <= 1'b1;
                rw_wait[{next_bank, 2'b00} +: 4]  <= RCD_LOAD;
                pre_wait[{next_bank, 2'b00} +: 4] <= RAS_LOAD;
                act_wait[{next_bank, 2'b00} +: 4] <= RC_LOAD;
                rrd_wait                          <= RRD_LOAD;
            end
        end

    // DATA REGISTERS
    // No reset, to keep the domain reset net small. Each is written before
    // any valid flag or command can use it.
    always @(posedge clk) begin
        if (take_client) begin
            next_row    <= cmd_addr[22:11];
            next_col    <= cmd_addr[8:0];
            next_left   <= cmd_len - 10'd1;
            next_single <= cmd_len == 10'd1;
            next_double <= cmd_len == 10'd2;
        end

        if (issue_act)
            case (next_bank)
                2'd0:    bank_row[11:0]  <= next_row;
                2'd1:    bank_row[23:12] <= next_row;
                2'd2:    bank_row[35:24] <= next_row;
                default: bank_row[47:36] <= next_row;
            endcase

        if (issue_burst)
            burst_left <= next_left;
        else if (data_clock)
            burst_left <= burst_left - 10'd1;

        if (issue_burst && next_write)
            recover_bank <= next_bank;
        else if (data_clock && burst_write)
            recover_bank <= burst_bank;

        if (wr_pull)
            dq_q <= wr_data;
    end

    always @(posedge clk)
        if (init_done)
            warm <= 1'b1;

    // READ RETURN
    reg [READ_DELAY:0] read_pipe;
    wire [31:0]          dq_in;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_pipe <= {(READ_DELAY + 1){1'b0}};
            rd_valid  <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[READ_DELAY-1:0], read_clock};
            rd_valid  <= read_pipe[READ_DELAY];
        end

    always @(posedge clk)
        rd_data <= dq_in;

    // PIN REGISTERS
    // Every command, address and data pin is driven from an output register
    // in its I/O cell and every data input is taken by an input register
    // there, so the pin timing does not depend on placement. The pin
    // registers have no reset: an asynchronous reset would move the pins
    // between clock edges and could form a command in the part's setup
    // window. They take the NOP of the reset fabric stage at the next edge.
    wire pin_reset = 1'b0;

    OFS1P3BX u_cke  (.PD(pin_reset), .D(1'b1),         .SP(1'b1), .SCLK(clk), .Q(sdram_cke));
    OFS1P3BX u_cs   (.PD(pin_reset), .D(command_q[3]), .SP(1'b1), .SCLK(clk), .Q(sdram_cs_n));
    OFS1P3BX u_ras  (.PD(pin_reset), .D(command_q[2]), .SP(1'b1), .SCLK(clk), .Q(sdram_ras_n));
    OFS1P3BX u_cas  (.PD(pin_reset), .D(command_q[1]), .SP(1'b1), .SCLK(clk), .Q(sdram_cas_n));
    OFS1P3BX u_we   (.PD(pin_reset), .D(command_q[0]), .SP(1'b1), .SCLK(clk), .Q(sdram_we_n));

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_ba
            OFS1P3DX u_reg (.CD(pin_reset), .D(ba_q[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_ba[i]));
        end
        for (i = 0; i < 12; i = i + 1) begin : g_a
            OFS1P3DX u_reg (.CD(pin_reset), .D(a_q[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_a[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : g_dqm
            OFS1P3BX u_reg (.PD(pin_reset), .D(dqm_q[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_dqm[i]));
        end
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            wire out_bit;
            wire tristate;
            wire in_bit;
            OFS1P3DX u_out (.CD(pin_reset), .D(dq_q[i]), .SP(1'b1), .SCLK(clk), .Q(out_bit));
            OFS1P3BX u_oe  (.PD(pin_reset), .D(~dq_drive_q), .SP(1'b1), .SCLK(clk), .Q(tristate));
            BB       u_pad (.I(out_bit), .T(tristate), .O(in_bit), .B(sdram_dq[i]));
            IFS1P3DX u_in  (.CD(pin_reset), .D(in_bit), .SP(1'b1), .SCLK(clk), .Q(dq_in[i]));
        end
    endgenerate

    // The clock pin toggles with pin_clk through an output DDR register, so
    // it leaves the device with the same I/O delay as the command pins.
    ODDRX1F u_clock (.SCLK(pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

endmodule
