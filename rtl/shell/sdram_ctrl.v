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

    localparam [3:0] RP_WAIT  = T_RP - 1;
    localparam [3:0] RC_WAIT  = T_RC - 1;
    localparam [3:0] RAS_WAIT = T_RAS - 1;
    localparam [3:0] WR_WAIT  = T_WR - 1;

    // NEXT COMMAND SLOT
    reg        next_valid;
    reg        next_write;
    reg [1:0]  next_bank;
    reg [11:0] next_row;
    reg [8:0]  next_col;
    reg [9:0]  next_len;

    assign cmd_ready = init_done & ~next_valid;

    // BANK STATE
    reg [3:0]  bank_open;
    reg [47:0] bank_row;                         // four rows of 12 bits
    reg [15:0] act_wait;                         // tRC, four of 4 bits
    reg [15:0] rp_wait;                          // tRP
    reg [15:0] rw_wait;                          // tRCD
    reg [15:0] pre_wait;                         // tRAS
    reg [3:0]  recover;                          // tWR of the last bank written
    reg [1:0]  recover_bank;
    reg [1:0]  rrd_wait;
    reg [3:0]  ref_wait;                         // tRFC, tRP of precharge-all, tMRD
    reg [2:0]  turn_wait;                        // read data still on the bus

    function [11:0] row_of;
        input [47:0] rows;
        input [1:0]  bank;
        case (bank)
            2'd0:    row_of = rows[11:0];
            2'd1:    row_of = rows[23:12];
            2'd2:    row_of = rows[35:24];
            default: row_of = rows[47:36];
        endcase
    endfunction

    // BURST STATE
    reg       burst_active;
    reg       burst_write;
    reg [1:0] burst_bank;
    reg [9:0] burst_left;                        // data clocks still to come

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
    integer n;

    // COMMAND CHOICE
    // The bank conditions are registered, so they show the state of the
    // clock before. Counters only count down between commands, so a late
    // condition can only delay a command. After any command, and after a
    // new client command is taken, one clock passes before the next
    // decision, which lets the conditions catch up.
    reg       settled;
    reg [3:0] bank_hit;                          // open with the row of the next command
    reg [3:0] rw_free;
    reg [3:0] act_free;
    reg [3:0] pre_free;
    reg       rrd_free;
    reg       ref_free;
    reg       turned;
    reg       burst_end;                         // no data clock left in the burst

    wire cond_hit           = bank_hit[next_bank];
    wire cond_open          = bank_open[next_bank];
    wire cond_rw_ready      = rw_free[next_bank];
    wire cond_act_ready     = act_free[next_bank] & rrd_free & ref_free;
    wire cond_pre_ready     = pre_free[next_bank];
    wire cond_all_pre_ready = &(pre_free | ~bank_open);
    wire cond_all_act_ready = (&act_free) & ref_free;

    wire end_slot    = burst_active & burst_end;
    wire chain       = settled & end_slot & next_valid & (next_write == burst_write) & cond_hit &
                       cond_rw_ready & ~refresh_due;
    wire start       = settled & ~burst_active & next_valid & ~refresh_due & cond_hit & cond_rw_ready &
                       (~next_write | turned);
    wire begin_burst = chain | start;
    wire refreshing  = settled & refresh_due & ~burst_active;
    wire do_pre_all  = refreshing & (|bank_open) & cond_all_pre_ready;
    wire do_refresh  = refreshing & ~(|bank_open) & cond_all_act_ready;
    wire prepare     = settled & next_valid & ~refresh_due & ~end_slot;
    wire do_pre      = prepare & ~begin_burst & cond_open & ~cond_hit & cond_pre_ready &
                       ~(burst_active & (burst_bank == next_bank));
    wire do_act      = prepare & ~begin_burst & ~cond_open & cond_act_ready;
    wire data_clock  = burst_active & ~burst_end;

    wire issue_any   = begin_burst | end_slot | do_pre_all | do_refresh | do_pre | do_act;
    wire take_client = cmd_valid & ~next_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            settled  <= 1'b0;
            bank_hit <= 4'd0;
            rw_free  <= 4'd0;
            act_free <= 4'd0;
            pre_free <= 4'd0;
            rrd_free <= 1'b0;
            ref_free <= 1'b0;
            turned   <= 1'b0;
        end else begin
            settled <= init_done & ~issue_any & ~take_client;
            for (k = 0; k < 4; k = k + 1) begin
                bank_hit[k] <= bank_open[k] & (bank_row[k*12 +: 12] == next_row);
                rw_free[k]  <= rw_wait[k*4 +: 4] == 4'd0;
                act_free[k] <= (act_wait[k*4 +: 4] == 4'd0) & (rp_wait[k*4 +: 4] == 4'd0);
                pre_free[k] <= (pre_wait[k*4 +: 4] == 4'd0) & ((recover == 4'd0) | ({30'd0, recover_bank} != k));
            end
            rrd_free <= rrd_wait == 2'd0;
            ref_free <= ref_wait == 4'd0;
            turned   <= turn_wait == 3'd0;
        end

    assign wr_pull = init_done & ((begin_burst & next_write) | (data_clock & burst_write));

    wire read_clock = init_done & ((begin_burst & ~next_write) | (data_clock & ~burst_write));

    // FABRIC STAGE OF THE PIN REGISTERS
    reg [3:0]  command_q;
    reg [1:0]  ba_q;
    reg [11:0] a_q;
    reg [3:0]  dqm_q;
    reg [31:0] dq_q;
    reg        dq_drive_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            next_valid          <= 1'b0;
            next_write          <= 1'b0;
            next_bank           <= 2'd0;
            next_row            <= 12'd0;
            next_col            <= 9'd0;
            next_len            <= 10'd0;
            bank_open           <= 4'd0;
            bank_row            <= 48'd0;
            act_wait            <= 16'd0;
            rp_wait             <= 16'd0;
            rw_wait             <= 16'd0;
            pre_wait            <= 16'd0;
            recover             <= 4'd0;
            recover_bank        <= 2'd0;
            rrd_wait            <= 2'd0;
            ref_wait            <= 4'd0;
            turn_wait           <= 3'd0;
            burst_active        <= 1'b0;
            burst_write         <= 1'b0;
            burst_bank          <= 2'd0;
            burst_left          <= 10'd0;
            burst_end           <= 1'b0;
            refresh_timer       <= 12'd0;
            refresh_due         <= 1'b0;
            refresh_count       <= 32'd0;
            init_step           <= INIT_WAIT;
            init_count          <= 15'd0;
            init_refreshes_left <= INIT_REFRESHES;
            init_done           <= 1'b0;
            command_q           <= CMD_NOP;
            ba_q                <= 2'd0;
            a_q                 <= 12'd0;
            dqm_q               <= 4'hF;
            dq_q                <= 32'd0;
            dq_drive_q          <= 1'b0;
        end else begin
            // TIMERS
            for (n = 0; n < 4; n = n + 1) begin
                if (act_wait[n*4 +: 4] != 4'd0) act_wait[n*4 +: 4] <= act_wait[n*4 +: 4] - 4'd1;
                if (rp_wait[n*4 +: 4]  != 4'd0) rp_wait[n*4 +: 4]  <= rp_wait[n*4 +: 4] - 4'd1;
                if (rw_wait[n*4 +: 4]  != 4'd0) rw_wait[n*4 +: 4]  <= rw_wait[n*4 +: 4] - 4'd1;
                if (pre_wait[n*4 +: 4] != 4'd0) pre_wait[n*4 +: 4] <= pre_wait[n*4 +: 4] - 4'd1;
            end
            if (recover   != 4'd0) recover   <= recover - 4'd1;
            if (rrd_wait  != 2'd0) rrd_wait  <= rrd_wait - 2'd1;
            if (ref_wait  != 4'd0) ref_wait  <= ref_wait - 4'd1;
            if (turn_wait != 3'd0) turn_wait <= turn_wait - 3'd1;

            command_q  <= CMD_NOP;
            dq_drive_q <= 1'b0;

            if (!init_done) begin
                // INITIALISATION SEQUENCE
                init_count <= init_count + 15'd1;
                case (init_step)
                    INIT_WAIT: begin
                        if (warm && init_count == 15'd0)
                            command_q <= CMD_BST;
                        if (warm ? (init_count == WARM_CYCLES - 1) : (init_count == INIT_CYCLES - 1))
                            init_step <= INIT_PRE;
                    end
                    INIT_PRE: begin
                        command_q <= CMD_PRE;
                        a_q       <= 12'h400;
                        ref_wait  <= T_RP - 1;
                        init_step <= INIT_REF;
                    end
                    INIT_REF:
                        if (ref_wait == 4'd0) begin
                            if (init_refreshes_left == 4'd0) begin
                                init_step <= INIT_MODE;
                            end else begin
                                command_q           <= CMD_REF;
                                ref_wait            <= T_RFC - 1;
                                init_refreshes_left <= init_refreshes_left - 4'd1;
                                refresh_count       <= refresh_count + 32'd1;
                            end
                        end
                    INIT_MODE: begin
                        command_q <= CMD_MRS;
                        ba_q      <= 2'd0;
                        a_q       <= MODE_WORD;
                        ref_wait  <= T_MRD - 1;
                        init_step <= INIT_END;
                    end
                    default:
                        if (ref_wait == 4'd0) begin
                            init_done <= 1'b1;
                            dqm_q     <= 4'h0;
                        end
                endcase
            end else begin
                // REFRESH TIMER
                if (refresh_timer == REFRESH_INTERVAL - 1) begin
                    refresh_timer <= 12'd0;
                    refresh_due   <= 1'b1;
                end else begin
                    refresh_timer <= refresh_timer + 12'd1;
                end

                // CLIENT COMMAND
                if (take_client) begin
                    next_valid <= 1'b1;
                    next_write <= cmd_write;
                    next_row   <= cmd_addr[22:11];
                    next_bank  <= cmd_addr[10:9];
                    next_col   <= cmd_addr[8:0];
                    next_len   <= cmd_len;
                end

                // BURST PROGRESS
                if (data_clock) begin
                    burst_left <= burst_left - 10'd1;
                    burst_end  <= burst_left == 10'd1;
                end
                if (data_clock && burst_write) begin
                    recover      <= WR_WAIT;
                    recover_bank <= burst_bank;
                end

                if (begin_burst) begin
                    command_q    <= next_write ? CMD_WR : CMD_RD;
                    ba_q         <= next_bank;
                    a_q          <= {3'b000, next_col};
                    burst_active <= 1'b1;
                    burst_write  <= next_write;
                    burst_bank   <= next_bank;
                    burst_left   <= next_len - 10'd1;
                    burst_end    <= next_len == 10'd1;
                    next_valid   <= 1'b0;
                    if (next_write) begin
                        recover      <= WR_WAIT;
                        recover_bank <= next_bank;
                    end
                end else if (end_slot) begin
                    command_q    <= CMD_BST;
                    burst_active <= 1'b0;
                    if (!burst_write)
                        turn_wait <= CAS_LATENCY + 1;
                end else if (do_pre_all) begin
                    command_q <= CMD_PRE;
                    a_q       <= 12'h400;
                    bank_open <= 4'd0;
                    rp_wait   <= {4{RP_WAIT}};
                end else if (do_refresh) begin
                    command_q     <= CMD_REF;
                    ref_wait      <= T_RFC - 1;
                    refresh_due   <= 1'b0;
                    refresh_count <= refresh_count + 32'd1;
                end else if (do_pre) begin
                    command_q                    <= CMD_PRE;
                    ba_q                         <= next_bank;
                    a_q                          <= 12'h000;
                    bank_open[next_bank]         <= 1'b0;
                    rp_wait[{next_bank, 2'b00} +: 4] <= RP_WAIT;
                end else if (do_act) begin
                    command_q                     <= CMD_ACT;
                    ba_q                          <= next_bank;
                    a_q                           <= next_row;
                    bank_open[next_bank]          <= 1'b1;
                    case (next_bank)
                        2'd0:    bank_row[11:0]  <= next_row;
                        2'd1:    bank_row[23:12] <= next_row;
                        2'd2:    bank_row[35:24] <= next_row;
                        default: bank_row[47:36] <= next_row;
                    endcase
                    rw_wait[{next_bank, 2'b00} +: 4]  <= T_RCD - 1;
                    pre_wait[{next_bank, 2'b00} +: 4] <= RAS_WAIT;
                    act_wait[{next_bank, 2'b00} +: 4] <= RC_WAIT;
                    rrd_wait                      <= T_RRD - 1;
                end

                if (wr_pull) begin
                    dq_q       <= wr_data;
                    dq_drive_q <= 1'b1;
                end
            end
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
            rd_data   <= 32'd0;
        end else begin
            read_pipe <= {read_pipe[READ_DELAY-1:0], read_clock};
            rd_valid  <= read_pipe[READ_DELAY];
            rd_data   <= dq_in;
        end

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
