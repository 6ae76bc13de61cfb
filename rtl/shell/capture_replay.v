// Capture of the four sample streams into two SDRAMs and their replay to the core at a quarter of the rate.
module capture_replay #(
    parameter INIT_CYCLES      = 25600,
    parameter REFRESH_INTERVAL = 1950
) (
    input  wire        word_clk,
    input  wire        word_rst_n,
    input  wire        cap_valid,
    input  wire [95:0] cap_data,
    input  wire        cap_frame_err,
    input  wire        lvds_trained,             // word_clk

    input  wire        sdram_clk,
    input  wire        sdram_rst_n,
    input  wire        sdram_arst_n,             // asynchronous, asserted with sdram_rst_n
    input  wire        sdram_pin_clk,
    input  wire        lvds_lost,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [23:2] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_err,
    output reg  [31:0] reg_rdata,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        sample_phase,
    output wire [3:0]  sample_valid,
    output wire [95:0] sample_data,
    output wire        capture_active,           // sdram_clk
    output wire        replay_running,           // core_clk
    output wire        replay_first_taken,       // core_clk

    output wire        sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [11:0] sdram_a_a,
    output wire [3:0]  sdram_a_dqm,
    inout  wire [31:0] sdram_a_dq,

    output wire        sdram_b_clk,
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [11:0] sdram_b_a,
    output wire [3:0]  sdram_b_dqm,
    inout  wire [31:0] sdram_b_dq
);

    // RESET RELEASE
    // Each group of the SDRAM domain takes its reset from two copies of the
    // synchronizer's output, which assert at once with the raw reset and
    // release in the same clock everywhere, so the two controllers stay in
    // lockstep. The copies keep every reset route short at the cost of two
    // clocks of release.
    localparam LINK   = 0;
    localparam WRITER = 1;
    localparam READER = 2;
    localparam CTRL_A = 3;
    localparam CTRL_B = 4;
    localparam FIFO_A = 5;
    localparam FIFO_B = 6;
    localparam REGS   = 7;
    localparam GROUPS = 8;

    wire [GROUPS-1:0] release_near;
    wire [GROUPS-1:0] group_rst_n;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : reset_group
            reset_stage u_near  (.clk(sdram_clk), .arst_n(sdram_arst_n), .release_n(sdram_rst_n),
                                 .rst_n(release_near[g]));
            reset_stage u_local (.clk(sdram_clk), .arst_n(sdram_arst_n), .release_n(release_near[g]),
                                 .rst_n(group_rst_n[g]));
        end
    endgenerate

    wire regs_rst_n = group_rst_n[REGS];

    // CROSSING TO THE SDRAM SIDE
    wire [61:0] capture_a_data;
    wire [47:0] capture_b_data;
    wire        capture_a_gap;
    wire        capture_empty;
    wire [9:0]  capture_level;
    wire        capture_pop;
    wire        near_overflow;

    capture_link u_link (
        .word_clk(word_clk), .word_rst_n(word_rst_n),
        .cap_valid(cap_valid), .cap_data(cap_data), .cap_frame_err(cap_frame_err), .lvds_trained(lvds_trained),
        .sdram_clk(sdram_clk), .sdram_rst_n(group_rst_n[LINK]),
        .fifo_a_data(capture_a_data), .fifo_b_data(capture_b_data), .fifo_a_gap(capture_a_gap),
        .fifo_empty(capture_empty),
        .fifo_level(capture_level), .fifo_pop(capture_pop), .near_overflow(near_overflow)
    );

    // SDRAM DOMAIN SYNCHRONIZERS
    wire lost_sync;
    wire underrun_sync;

    cdc_sync #(.W(1)) u_lost_sync (.clk(sdram_clk), .d(lvds_lost), .q(lost_sync));

    // CONTROL STROBES FROM REGISTERS
    reg        capture_start;
    reg        capture_stop;
    reg        auto_restart;
    reg        replay_start;
    reg        replay_stop;
    reg [22:0] replay_first;
    reg [22:0] replay_count;

    // CAPTURE ENGINE
    wire        writer_cmd_valid;
    wire [22:0] writer_cmd_addr;
    wire        writer_busy;
    wire [1:0]  writer_state;
    wire [2:0]  writer_cause;
    wire [21:0] writer_groups;
    wire [11:0] writer_drops;
    wire        writer_drops_strobe;
    wire [31:0] writer_data_a;
    wire [31:0] writer_data_b;
    wire        cmd_ready;
    wire        wr_pull;

    capture_writer u_writer (
        .clk(sdram_clk), .rst_n(group_rst_n[WRITER]),
        .start(capture_start), .stop(capture_stop), .auto_restart(auto_restart), .lvds_lost(lost_sync),
        .fifo_a_data(capture_a_data), .fifo_a_gap(capture_a_gap), .fifo_a_empty(capture_empty),
        .fifo_a_level(capture_level),
        .fifo_b_data(capture_b_data), .fifo_b_empty(capture_empty), .fifo_b_level(capture_level),
        .fifo_pop(capture_pop),
        .cmd_valid(writer_cmd_valid), .cmd_ready(cmd_ready), .cmd_addr(writer_cmd_addr),
        .wr_pull(wr_pull), .wr_data_a(writer_data_a), .wr_data_b(writer_data_b),
        .busy(writer_busy), .state(writer_state), .end_cause(writer_cause), .groups(writer_groups),
        .drops_seen(writer_drops), .drops_strobe(writer_drops_strobe)
    );

    // REPLAY ENGINE
    wire        reader_cmd_valid;
    wire [22:0] reader_cmd_addr;
    wire [9:0]  reader_cmd_len;
    wire        rd_valid;
    wire [31:0] rd_data_a;
    wire [31:0] rd_data_b;
    wire        replay_push;
    wire [49:0] replay_a_in;
    wire [47:0] replay_b_in;
    wire        replay_a_full;
    wire        replay_b_full;
    wire [9:0]  replay_a_level;
    wire [9:0]  replay_b_level;
    wire        reader_busy;
    wire        reader_done;
    wire        reader_stopped;
    wire        reader_cut;

    replay_reader u_reader (
        .clk(sdram_clk), .rst_n(group_rst_n[READER]),
        .start(replay_start), .stop(replay_stop), .first_sample(replay_first), .sample_count(replay_count),
        .cmd_valid(reader_cmd_valid), .cmd_ready(cmd_ready), .cmd_addr(reader_cmd_addr), .cmd_len(reader_cmd_len),
        .rd_valid(rd_valid), .rd_data_a(rd_data_a), .rd_data_b(rd_data_b),
        .fifo_push(replay_push), .fifo_a_data(replay_a_in), .fifo_b_data(replay_b_in),
        .fifo_a_full(replay_a_full), .fifo_b_full(replay_b_full),
        .fifo_a_level(replay_a_level), .fifo_b_level(replay_b_level),
        .busy(reader_busy), .done(reader_done), .stopped(reader_stopped), .cut(reader_cut)
    );

    // SDRAM CONTROLLERS
    // Both controllers get the same commands in the same clock and run in
    // lockstep. Each takes a command on its own ready, which avoids a path
    // between the two banks, and any difference in their handshakes is kept
    // as a sticky error.
    wire        cmd_ready_a;
    wire        cmd_ready_b;
    wire        wr_pull_a;
    wire        wr_pull_b;
    wire        rd_valid_a;
    wire        rd_valid_b;
    wire        init_done_a;
    wire        init_done_b;
    wire [31:0] refresh_count_a;
    wire [31:0] refresh_count_b;

    wire        cmd_valid = writer_cmd_valid | reader_cmd_valid;
    wire [22:0] cmd_addr  = writer_cmd_valid ? writer_cmd_addr : reader_cmd_addr;
    wire [9:0]  cmd_len   = writer_cmd_valid ? 10'd512 : reader_cmd_len;

    assign cmd_ready = cmd_ready_a & cmd_ready_b;
    assign wr_pull   = wr_pull_a;
    assign rd_valid  = rd_valid_a;

    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL)) u_sdram_a (
        .clk(sdram_clk), .rst_n(group_rst_n[CTRL_A]), .pin_clk(sdram_pin_clk),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready_a), .cmd_write(writer_cmd_valid),
        .cmd_addr(cmd_addr), .cmd_len(cmd_len),
        .wr_pull(wr_pull_a), .wr_data(writer_data_a), .rd_valid(rd_valid_a), .rd_data(rd_data_a),
        .init_done(init_done_a), .refresh_count(refresh_count_a),
        .sdram_clk(sdram_a_clk), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n),
        .sdram_ras_n(sdram_a_ras_n), .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n),
        .sdram_ba(sdram_a_ba), .sdram_a(sdram_a_a), .sdram_dqm(sdram_a_dqm), .sdram_dq(sdram_a_dq)
    );

    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL)) u_sdram_b (
        .clk(sdram_clk), .rst_n(group_rst_n[CTRL_B]), .pin_clk(sdram_pin_clk),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready_b), .cmd_write(writer_cmd_valid),
        .cmd_addr(cmd_addr), .cmd_len(cmd_len),
        .wr_pull(wr_pull_b), .wr_data(writer_data_b), .rd_valid(rd_valid_b), .rd_data(rd_data_b),
        .init_done(init_done_b), .refresh_count(refresh_count_b),
        .sdram_clk(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
        .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
        .sdram_ba(sdram_b_ba), .sdram_a(sdram_b_a), .sdram_dqm(sdram_b_dqm), .sdram_dq(sdram_b_dq)
    );

    reg lockstep_error;

    always @(posedge sdram_clk or negedge regs_rst_n)
        if (!regs_rst_n)
            lockstep_error <= 1'b0;
        else if (cmd_ready_a != cmd_ready_b || wr_pull_a != wr_pull_b || rd_valid_a != rd_valid_b ||
                 init_done_a != init_done_b)
            lockstep_error <= 1'b1;

    // REPLAY FIFOS AND CORE SIDE
    wire [49:0] replay_a_out;
    wire        replay_a_empty;
    wire [47:0] replay_b_out;
    wire        replay_b_empty;
    wire        replay_pop;
    wire        replay_active;
    wire        underrun_toggle;

    // The reader's entries pass one register before the replay FIFOs, so
    // that the full flags, the reader's push and the FIFOs' write enables
    // are not in series before the block RAMs. An entry that meets a core
    // reset in that register is lost, and the reader then stops the replay
    // on the full flag, as it does for a reset that empties the FIFOs.
    reg         replay_push_q;
    reg  [49:0] replay_a_q;
    reg  [47:0] replay_b_q;

    always @(posedge sdram_clk or negedge group_rst_n[READER])
        if (!group_rst_n[READER])
            replay_push_q <= 1'b0;
        else
            replay_push_q <= replay_push;

    always @(posedge sdram_clk) begin
        replay_a_q <= replay_a_in;
        replay_b_q <= replay_b_in;
    end

    cdc_async_fifo #(.W(50), .AW(9)) u_replay_fifo_a (
        .wclk(sdram_clk), .wrst_n(group_rst_n[FIFO_A]), .winc(replay_push_q),
        .wdata(replay_a_q), .wfull(replay_a_full), .wlevel(replay_a_level),
        .rclk(core_clk), .rrst_n(core_rst_n), .rinc(replay_pop),
        .rdata(replay_a_out), .rempty(replay_a_empty), .rlevel()
    );

    cdc_async_fifo #(.W(48), .AW(9)) u_replay_fifo_b (
        .wclk(sdram_clk), .wrst_n(group_rst_n[FIFO_B]), .winc(replay_push_q),
        .wdata(replay_b_q), .wfull(replay_b_full), .wlevel(replay_b_level),
        .rclk(core_clk), .rrst_n(core_rst_n), .rinc(replay_pop),
        .rdata(replay_b_out), .rempty(replay_b_empty), .rlevel()
    );

    // STATUS LEVELS
    // The replay and capture levels cross to the core clock from flip-flops
    // of their own, because the state decodes behind them can pulse while
    // two state bits change.
    reg reader_level;
    reg writer_level;

    always @(posedge sdram_clk or negedge regs_rst_n)
        if (!regs_rst_n) begin
            reader_level <= 1'b0;
            writer_level <= 1'b0;
        end else begin
            reader_level <= reader_busy;
            writer_level <= writer_busy;
        end

    cdc_sync #(.W(1)) u_active_sync (.clk(core_clk), .d(reader_level), .q(replay_active));
    assign replay_running = replay_active;

    wire underrun_rst_n;

    // The SDRAM reset clears the underrun toggle from a core_clk flop, so the
    // toggle changes only at a core clock edge.
    cdc_sync #(.W(1)) u_underrun_reset (.clk(core_clk), .d(regs_rst_n), .q(underrun_rst_n));

    replay_output u_output (
        .clk(core_clk), .rst_n(core_rst_n), .count_rst_n(underrun_rst_n), .sample_phase(sample_phase),
        .replay_active(replay_active), .fifo_a_data(replay_a_out), .fifo_a_empty(replay_a_empty),
        .fifo_b_data(replay_b_out), .fifo_b_empty(replay_b_empty), .fifo_pop(replay_pop),
        .sample_valid(sample_valid), .sample_data(sample_data), .first_taken(replay_first_taken),
        .underrun_toggle(underrun_toggle)
    );

    cdc_sync #(.W(1)) u_underrun_sync (.clk(sdram_clk), .d(underrun_toggle), .q(underrun_sync));

    // COUNTERS
    reg        underrun_seen;
    reg [31:0] overflow_count;
    reg [31:0] underrun_count;

    wire [22:0] capture_length = {writer_groups, 1'b0};
    wire        underrun_event = underrun_sync ^ underrun_seen;

    // REGISTERS
    localparam [3:0] CAP_CTRL        = 4'd0;
    localparam [3:0] CAP_STATUS      = 4'd1;
    localparam [3:0] CAP_LENGTH      = 4'd2;
    localparam [3:0] OVERFLOW_COUNT  = 4'd3;
    localparam [3:0] REPLAY_CTRL     = 4'd4;
    localparam [3:0] REPLAY_START    = 4'd5;
    localparam [3:0] REPLAY_LENGTH   = 4'd6;
    localparam [3:0] REPLAY_STATUS   = 4'd7;
    localparam [3:0] UNDERRUN_COUNT  = 4'd8;
    localparam [3:0] REFRESH_COUNT_A = 4'd9;
    localparam [3:0] REFRESH_COUNT_B = 4'd10;
    localparam [3:0] SDRAM_STATUS    = 4'd11;

    reg [22:0] replay_start_reg;
    reg [22:0] replay_length_reg;

    // REGISTER ACCESS
    // A request is taken into registers before it is decoded, and the start
    // checks are registered every clock, so no register-bus path reaches the
    // control registers in one clock. A check is at most two clocks old, and
    // a start that became legal in those clocks is refused, never the reverse.
    // The window registers change only by register writes, which come tens of
    // clocks apart through the register crossing.
    reg        access;
    reg        answer;                          // the access is done, the acknowledge follows
    reg        answer_err;
    reg        read_use_low;                    // the read answers from read_low
    reg        read_use_high;                   // the read answers from read_high
    reg [31:0] read_low;                        // registers 0 to 7 by index[2:0]
    reg [31:0] read_high;                       // registers 8 to 11 by index[1:0]
    reg        access_we;
    reg [3:0]  index;
    reg        decoded;
    reg [22:0] access_data;
    reg        select_cap_ctrl;
    reg        select_replay_ctrl;
    reg        select_replay_start;
    reg        select_replay_length;
    reg        select_read_only;
    reg        clear_overflow;                  // this access reads OVERFLOW_COUNT
    reg        clear_underrun;                  // this access reads UNDERRUN_COUNT

    wire access_next = reg_req & ~reg_ack & ~access & ~answer;
    wire valid_next  = (reg_addr[15:6] == 10'd0) & ~reg_we;

    // The counter clears are decoded with the request, so that a single flop
    // selects the clear ahead of each 32-bit adder.
    always @(posedge sdram_clk or negedge regs_rst_n)
        if (!regs_rst_n) begin
            access         <= 1'b0;
            clear_overflow <= 1'b0;
            clear_underrun <= 1'b0;
        end else begin
            access         <= access_next;
            clear_overflow <= access_next & valid_next & (reg_addr[5:2] == OVERFLOW_COUNT);
            clear_underrun <= access_next & valid_next & (reg_addr[5:2] == UNDERRUN_COUNT);
        end

    always @(posedge sdram_clk) begin
        access_we   <= reg_we;
        index       <= reg_addr[5:2];
        decoded     <= (reg_addr[15:6] == 10'd0) & (reg_addr[5:2] <= SDRAM_STATUS);
        access_data <= reg_wdata[22:0];

        select_cap_ctrl      <= reg_addr[5:2] == CAP_CTRL;
        select_replay_ctrl   <= reg_addr[5:2] == REPLAY_CTRL;
        select_replay_start  <= reg_addr[5:2] == REPLAY_START;
        select_replay_length <= reg_addr[5:2] == REPLAY_LENGTH;
        select_read_only     <= reg_addr[5:2] == CAP_STATUS || reg_addr[5:2] == CAP_LENGTH ||
                                reg_addr[5:2] == OVERFLOW_COUNT || reg_addr[5:2] == REPLAY_STATUS ||
                                reg_addr[5:2] == UNDERRUN_COUNT || reg_addr[5:2] == REFRESH_COUNT_A ||
                                reg_addr[5:2] == REFRESH_COUNT_B || reg_addr[5:2] == SDRAM_STATUS;
    end

    wire writes = access & access_we & decoded;
    wire reads  = access & ~access_we & decoded;
    wire ready  = init_done_a & init_done_b;

    // Replay start is checked against the capture length, and a length of
    // zero or one past the end replays to the end of the capture.
    reg [23:0] replay_end;
    reg        replay_whole;
    reg        replay_ok;
    reg        capture_ok;
    reg [22:0] replay_rest;

    // The end of the window takes a clock of its own before its compare.
    always @(posedge sdram_clk) begin
        replay_end   <= {1'b0, replay_start_reg} + {1'b0, replay_length_reg};
        replay_whole <= (replay_length_reg == 23'd0) | (replay_end > {1'b0, capture_length});
        replay_ok    <= ready & ~writer_busy & (writer_state == 2'd0) & ~reader_busy &
                        (replay_start_reg < capture_length);
        capture_ok   <= ready & ~writer_busy & ~reader_busy;
        replay_rest  <= capture_length - replay_start_reg;
    end

    // A start that cannot run is refused with an error and changes nothing
    wire refuse = writes & (
        (select_cap_ctrl    & access_data[0] & (~capture_ok | access_data[1])) |
        (select_replay_ctrl & access_data[0] & (~replay_ok  | access_data[1])) |
        select_read_only);
    wire accept = writes & ~refuse;

    always @(posedge sdram_clk or negedge regs_rst_n)
        if (!regs_rst_n) begin
            reg_ack           <= 1'b0;
            reg_err           <= 1'b0;
            reg_rdata         <= 32'd0;
            answer            <= 1'b0;
            answer_err        <= 1'b0;
            read_use_low      <= 1'b0;
            read_use_high     <= 1'b0;
            capture_start     <= 1'b0;
            capture_stop      <= 1'b0;
            auto_restart      <= 1'b0;
            replay_start      <= 1'b0;
            replay_stop       <= 1'b0;
            replay_first      <= 23'd0;
            replay_count      <= 23'd0;
            replay_start_reg  <= 23'd0;
            replay_length_reg <= 23'd0;
            overflow_count    <= 32'd0;
            underrun_count    <= 32'd0;
            underrun_seen     <= 1'b0;
        end else begin
            answer        <= access;
            answer_err    <= access & (~decoded | refuse);
            read_use_low  <= reads & ~index[3];
            read_use_high <= reads & index[3];
            reg_ack       <= answer;
            reg_err       <= answer_err;
            reg_rdata     <= read_use_low ? read_low : read_use_high ? read_high : 32'd0;
            capture_start <= 1'b0;
            capture_stop  <= 1'b0;
            replay_start  <= 1'b0;
            replay_stop   <= 1'b0;
            underrun_seen <= underrun_sync;

            // Counters clear on read and never lose an event in that clock
            overflow_count <= (clear_overflow ? 32'd0 : overflow_count) +
                              (writer_drops_strobe ? {20'd0, writer_drops} : 32'd0);
            underrun_count <= (clear_underrun ? 32'd0 : underrun_count) +
                              {31'd0, underrun_event};

            if (accept && select_cap_ctrl) begin
                capture_start <= access_data[0];
                capture_stop  <= access_data[1];
                auto_restart  <= access_data[2];
            end
            if (accept && select_replay_ctrl) begin
                replay_start <= access_data[0];
                replay_stop  <= access_data[1];
                replay_first <= replay_start_reg;
                replay_count <= replay_whole ? replay_rest : replay_length_reg;
            end
            if (accept && select_replay_start)
                replay_start_reg <= access_data[22:0];
            if (accept && select_replay_length)
                replay_length_reg <= access_data[22:0];
        end

    // The read sources are taken in the clock of the access, as the counter
    // clears assume, in two halves by index, and the answer picks a half a
    // clock later, so the index reaches the read data through one mux only.
    always @(posedge sdram_clk) begin
        case (index[2:0])
            3'd0:    read_low <= {29'd0, auto_restart, 2'b00};                               // CAP_CTRL
            3'd1:    read_low <= {25'd0, writer_cause, 2'b00, writer_state};                 // CAP_STATUS
            3'd2:    read_low <= {9'd0, capture_length};                                     // CAP_LENGTH
            3'd3:    read_low <= overflow_count;                                             // OVERFLOW_COUNT
            3'd4:    read_low <= 32'd0;                                                      // REPLAY_CTRL
            3'd5:    read_low <= {9'd0, replay_start_reg};                                   // REPLAY_START
            3'd6:    read_low <= {9'd0, replay_length_reg};                                  // REPLAY_LENGTH
            default: read_low <= {28'd0, reader_cut, reader_stopped, reader_done, reader_busy}; // REPLAY_STATUS
        endcase
        case (index[1:0])
            2'd0:    read_high <= underrun_count;                                            // UNDERRUN_COUNT
            2'd1:    read_high <= refresh_count_a;                                           // REFRESH_COUNT_A
            2'd2:    read_high <= refresh_count_b;                                           // REFRESH_COUNT_B
            default: read_high <= {28'd0, near_overflow, lockstep_error, init_done_b, init_done_a}; // SDRAM_STATUS
        endcase
    end

    assign capture_active = writer_level;

endmodule
