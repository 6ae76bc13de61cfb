// Capture engine that packs sample pairs into 3-word groups and writes them to both SDRAMs in full pages.
module capture_writer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        stop,
    input  wire        auto_restart,
    input  wire        lvds_lost,

    input  wire [61:0] fifo_a_data,              // {restarted, drops, frame_err, port 1, port 0}
    input  wire        fifo_a_gap,               // drops of the head entry above zero
    input  wire        fifo_a_empty,
    input  wire [9:0]  fifo_a_level,
    input  wire [47:0] fifo_b_data,              // {port 3, port 2}
    input  wire        fifo_b_empty,
    input  wire [9:0]  fifo_b_level,
    output wire        fifo_pop,

    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg  [22:0] cmd_addr,
    input  wire        wr_pull,
    output wire [31:0] wr_data_a,
    output wire [31:0] wr_data_b,

    output wire        busy,
    output wire [1:0]  state,
    output reg  [2:0]  end_cause,
    output reg  [21:0] groups,
    output reg  [11:0] drops_seen,
    output reg         drops_strobe
);

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] WAIT_LINK = 2'd1;
    localparam [1:0] CAPTURE   = 2'd2;
    localparam [1:0] FINISH    = 2'd3;

    localparam [2:0] CAUSE_NONE    = 3'd0;
    localparam [2:0] CAUSE_HOST    = 3'd1;
    localparam [2:0] CAUSE_FULL    = 3'd2;
    localparam [2:0] CAUSE_LOST    = 3'd3;
    localparam [2:0] CAUSE_FRAME   = 3'd4;
    localparam [2:0] CAUSE_OVERRUN = 3'd5;
    localparam [2:0] CAUSE_RESTART = 3'd6;

    localparam [9:0] PAGE = 10'd512;

    reg [1:0]  mode;
    reg [23:0] write_address;                    // next page, 2^23 when full
    reg [10:0] owed;                             // words of issued bursts not yet pulled
    reg        stream_ended;

    assign state = mode;
    assign busy  = (mode == CAPTURE) | (mode == FINISH);

    // PACKER
    // Two entries make three words: the low 32 bits of the first, its high
    // 16 bits with the low 16 of the second, and the high 32 bits of the
    // second. The packer writes one word per clock into a 4-word queue per
    // SDRAM, and the controllers pull from the queue, so the pull reaches
    // only the queue pointers. The last word of each group is marked. The
    // write into the queue is registered once, because the queue of SDRAM B
    // is placed near its far bank.
    // The carry is bits 47:16 of the last entry taken. The heads are sampled
    // every clock and kept a clock later when they were taken, so no carry
    // register has the take in its enable; the words take the sampled heads
    // directly in the clock after a take.
    reg [1:0]  phase;
    reg        take_q;                           // the heads were taken in the clock before
    reg [31:0] head_a_q;                         // bits 47:16 of the heads in the clock before
    reg [31:0] head_b_q;
    reg [31:0] held_a;                           // bits 47:16 of the last entry taken before that clock
    reg [31:0] held_b;
    (* mem2reg *) reg [32:0] queue_a [0:3];
    (* mem2reg *) reg [31:0] queue_b [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    reg [2:0]  queue_count;
    reg        push_q;
    reg [32:0] word_a_q;
    reg [31:0] word_b_q;
    reg        dry_pulled;                       // a pull found the queue empty in the clock before

    wire both_ready  = ~fifo_a_empty & ~fifo_b_empty;
    wire feeding     = busy & ~stream_ended & ~dry_pulled;
    wire entry_gap   = fifo_a_gap;
    wire entry_error = fifo_a_data[48];
    wire entry_restart = fifo_a_data[61];
    // A restart mark or a gap before the capture's first entry belongs to
    // the stream before the capture started, so only a later one ends it.
    reg  took_entry;
    wire entry_bad   = entry_error | ((entry_gap | entry_restart) & took_entry);
    wire room        = queue_count + {2'b00, push_q} <= 3'd2;
    wire pull        = wr_pull & (queue_count != 3'd0);
    wire dry_pull    = wr_pull & (queue_count == 3'd0);
    wire needs_entry = phase != 2'd2;

    assign fifo_pop = both_ready & (feeding ? (room & needs_entry) : 1'b1);

    wire        push   = feeding & room & (needs_entry ? (both_ready & ~entry_bad) : 1'b1);
    wire        take   = feeding & room & needs_entry & both_ready;
    wire [31:0] carry_a = take_q ? head_a_q : held_a;
    wire [31:0] carry_b = take_q ? head_b_q : held_b;
    wire [31:0] word_a = (phase == 2'd0) ? fifo_a_data[31:0] :
                         (phase == 2'd1) ? {fifo_a_data[15:0], carry_a[31:16]} : carry_a;
    wire [31:0] word_b = (phase == 2'd0) ? fifo_b_data[31:0] :
                         (phase == 2'd1) ? {fifo_b_data[15:0], carry_b[31:16]} : carry_b;

    assign wr_data_a = queue_a[queue_read][31:0];
    assign wr_data_b = queue_b[queue_read];

    // BURST ISSUE
    // A burst is issued only when the FIFOs already hold its words and those
    // of every burst still owed, so a burst never runs out of data unless
    // the word side is reset under it. The test compares three times the
    // entries with twice the words and is pipelined. A pause of three clocks
    // after each burst lets it see that burst, and the margin covers entries
    // taken while the level lags.
    localparam [12:0] MARGIN = 13'd16;

    reg [9:0]  level_min;
    reg [11:0] words_held;                       // three halves per entry, doubled
    reg [12:0] words_need;
    reg        enough;
    reg [1:0]  pause;

    // END CAUSE
    // The first cause of a capture is kept. Of causes found in the same
    // clock the state's own comes first, then a dry pull, then the entry.
    wire       starting    = (mode == IDLE || mode == WAIT_LINK) && (start || (mode == WAIT_LINK && !lvds_lost));
    wire       state_end   = (mode == CAPTURE) && (stop || lvds_lost || write_address[23] || stream_ended);
    wire [2:0] state_cause = stop ? CAUSE_HOST : lvds_lost ? CAUSE_LOST : CAUSE_FULL;
    wire       entry_end   = take & entry_bad;
    wire [2:0] entry_cause = (entry_restart && took_entry) ? CAUSE_RESTART : entry_error ? CAUSE_FRAME : CAUSE_OVERRUN;

    wire can_issue = (mode == CAPTURE) & ~stream_ended & ~dry_pulled & ~write_address[23] & enough &
                     ~cmd_valid & (pause == 2'd0);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            level_min  <= 10'd0;
            words_held <= 12'd0;
            words_need <= 13'd0;
            enough     <= 1'b0;
            pause      <= 2'd0;
        end else begin
            level_min  <= (fifo_a_level < fifo_b_level) ? fifo_a_level : fifo_b_level;
            words_held <= {2'b00, level_min} + {1'b0, level_min, 1'b0};
            words_need <= {1'b0, owed, 1'b0} + {2'b00, PAGE, 1'b0} + MARGIN;
            enough     <= {1'b0, words_held} >= words_need;
            pause      <= (can_issue || start) ? 2'd3 : (pause != 2'd0) ? pause - 2'd1 : 2'd0;
        end

    // WORD DATA
    // The words, the carry and the queues take no reset, because each is
    // written before it is read, and their reset net would span both
    // queues. A bad entry is taken too, which ends the stream, so the carry
    // stays clear of the entry checks.
    always @(posedge clk) begin
        word_a_q <= {phase == 2'd2, word_a};
        word_b_q <= word_b;
        if (push_q) begin
            queue_a[queue_write] <= word_a_q;
            queue_b[queue_write] <= word_b_q;
        end
        head_a_q <= fifo_a_data[47:16];
        head_b_q <= fifo_b_data[47:16];
        held_a   <= carry_a;
        held_b   <= carry_b;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            mode          <= IDLE;
            end_cause     <= CAUSE_NONE;
            write_address <= 24'd0;
            owed          <= 11'd0;
            stream_ended  <= 1'b0;
            groups        <= 22'd0;
            cmd_valid     <= 1'b0;
            cmd_addr      <= 23'd0;
            phase         <= 2'd0;
            queue_write   <= 2'd0;
            queue_read    <= 2'd0;
            queue_count   <= 3'd0;
            push_q        <= 1'b0;
            drops_seen    <= 12'd0;
            drops_strobe  <= 1'b0;
            took_entry    <= 1'b0;
            dry_pulled    <= 1'b0;
            take_q        <= 1'b0;
        end else begin
            drops_strobe <= 1'b0;
            take_q       <= take;
            if (mode == IDLE || mode == WAIT_LINK)
                took_entry <= 1'b0;
            else if (take && !entry_bad)
                took_entry <= 1'b1;

            // COMMANDS TO BOTH CONTROLLERS
            if (cmd_valid && cmd_ready)
                cmd_valid <= 1'b0;
            if (can_issue) begin
                cmd_valid     <= 1'b1;
                cmd_addr      <= write_address[22:0];
                write_address <= write_address + {14'd0, PAGE};
            end
            owed <= owed + (can_issue ? {1'b0, PAGE} : 11'd0) - {10'd0, wr_pull};

            // ENTRIES INTO WORDS
            if (entry_end) begin
                stream_ended <= 1'b1;
                if (entry_gap && !entry_restart) begin
                    drops_seen   <= fifo_a_data[60:49];
                    drops_strobe <= 1'b1;
                end
            end
            push_q <= push;
            if (push_q)
                queue_write <= queue_write + 2'd1;
            if (push)
                phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

            // WORDS TO THE CONTROLLERS
            if (pull) begin
                queue_read <= queue_read + 2'd1;
                if (queue_a[queue_read][32])
                    groups <= groups + 22'd1;
            end
            queue_count <= queue_count + {2'b00, push_q} - {2'b00, pull};

            // A pull from an empty queue means the FIFOs were emptied by a
            // reset of the word side, which only a lost or reset LVDS link
            // does. The burst is finished with whatever the queue holds. The
            // pull is acted on a clock later, which keeps the controller's
            // pull off the end logic, and feeding stops in that clock.
            dry_pulled <= dry_pull & feeding;
            if (dry_pulled)
                stream_ended <= 1'b1;

            if (starting)
                end_cause <= CAUSE_NONE;
            else if (end_cause == CAUSE_NONE) begin
                if (state_end)
                    end_cause <= state_cause;
                else if (dry_pulled)
                    end_cause <= CAUSE_LOST;
                else if (entry_end)
                    end_cause <= entry_cause;
            end

            // CAPTURE STATE
            case (mode)
                IDLE, WAIT_LINK:
                    if (starting) begin
                        mode          <= CAPTURE;
                        write_address <= 24'd0;
                        stream_ended  <= 1'b0;
                        groups        <= 22'd0;
                        phase         <= 2'd0;
                        queue_write   <= 2'd0;
                        queue_read    <= 2'd0;
                        queue_count   <= 3'd0;
                        push_q        <= 1'b0;
                    end else if (stop) begin
                        mode <= IDLE;
                    end
                CAPTURE:
                    if (state_end)
                        mode <= FINISH;
                default:
                    if (owed == 11'd0 && !cmd_valid) begin
                        mode         <= (auto_restart && (end_cause == CAUSE_LOST || end_cause == CAUSE_RESTART)) ?
                                        WAIT_LINK : IDLE;
                        stream_ended <= 1'b1;
                    end
            endcase
        end

endmodule
