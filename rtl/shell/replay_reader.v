// Replay engine that reads 3-word groups from both SDRAMs and unpacks them into the core-side FIFOs.
module replay_reader (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        stop,
    input  wire [22:0] first_sample,             // per port
    input  wire [22:0] sample_count,             // per port, at least 1

    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg  [22:0] cmd_addr,
    output reg  [9:0]  cmd_len,
    input  wire        rd_valid,
    input  wire [31:0] rd_data_a,
    input  wire [31:0] rd_data_b,

    output wire        fifo_push,
    output wire [49:0] fifo_a_data,              // {last, first, port 1, port 0}
    output wire [47:0] fifo_b_data,              // {port 3, port 2}
    input  wire        fifo_a_full,
    input  wire        fifo_b_full,
    input  wire [9:0]  fifo_a_level,
    input  wire [9:0]  fifo_b_level,

    output wire        busy,
    output reg         done,
    output reg         stopped,
    output reg         cut                       // stopped by a core-domain reset
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] RUN   = 2'd1;
    localparam [1:0] DRAIN = 2'd2;
    localparam [1:0] SETUP = 2'd3;

    localparam [9:0] CHUNK = 10'd256;
    localparam [9:0] DEPTH = 10'd512;

    reg [1:0]  mode;
    reg [22:0] read_address;
    reg [23:0] words_left;
    reg [9:0]  words_owed;                       // words of issued reads not yet returned
    reg [22:0] entries_left;
    reg        entries_last;                     // entries_left is one
    reg        entries_done;                     // entries_left is zero
    reg        skip_first;
    reg        first_pending;

    assign busy = mode != IDLE;

    // START ARITHMETIC
    // The range is turned into words over three clocks of the setup state,
    // while first_sample and sample_count are held.
    reg [22:0] last_sample;
    reg [21:0] group_count;
    reg [22:0] start_address;
    reg [23:0] start_words;
    reg [1:0]  setup_count;

    wire [21:0] first_group = first_sample[22:1];

    always @(posedge clk) begin
        last_sample   <= first_sample + sample_count - 23'd1;
        group_count   <= last_sample[22:1] - first_group + 22'd1;
        start_address <= {first_group, 1'b0} + {1'b0, first_group};
        start_words   <= {1'b0, group_count, 1'b0} + {2'b00, group_count};
    end

    // READ ISSUE
    // A read is issued only when both FIFOs have room for every entry it
    // and the reads still in flight can bring, so the FIFOs never overflow
    // and replay never runs ahead of the core. The length and room tests
    // are pipelined, and a pause of three clocks after each read lets them
    // see that read. The room test also holds the test of a nonzero length,
    // which is zero once no words are left.
    // The margin covers the levels, which lag the FIFOs by two clocks, and
    // the entry in the register before the FIFOs.
    localparam [11:0] MARGIN = 12'd6;

    reg [9:0] chunk_page;                        // read length allowed by the page
    reg [9:0] chunk;
    reg [9:0] level_max;
    reg       room;                              // room for chunk, and chunk is not zero
    reg       words_short;                       // words_left below 1024
    reg [1:0] pause;

    wire [9:0] page_left  = DEPTH - {1'b0, read_address[8:0]};
    wire       can_issue  = (mode == RUN) & ~cmd_valid & room & (pause == 2'd0);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            chunk_page <= 10'd0;
            chunk      <= 10'd0;
            level_max  <= 10'd0;
            room       <= 1'b0;
            words_short <= 1'b0;
            pause      <= 2'd0;
        end else begin
            chunk_page <= (page_left < CHUNK) ? page_left : CHUNK;
            words_short <= words_left[23:10] == 14'd0;
            chunk      <= (words_short && words_left[9:0] < chunk_page) ? words_left[9:0] : chunk_page;
            level_max  <= (fifo_a_level > fifo_b_level) ? fifo_a_level : fifo_b_level;
            room       <= ({2'b00, level_max} + {2'b00, words_owed} + {2'b00, chunk} + MARGIN <= {2'b00, DEPTH}) &
                          (chunk != 10'd0);
            pause      <= (can_issue || start || mode == SETUP) ? 2'd3 : (pause != 2'd0) ? pause - 2'd1 : 2'd0;
        end

    // UNPACKER
    reg [1:0]  word_phase;
    reg [31:0] word0_a;
    reg [31:0] word0_b;
    reg [15:0] word1_a;                          // upper half of the second word
    reg [15:0] word1_b;

    wire        have_entry = rd_valid & (word_phase != 2'd0);
    wire [47:0] entry_a    = (word_phase == 2'd1) ? {rd_data_a[15:0], word0_a} : {rd_data_a, word1_a};
    wire [47:0] entry_b    = (word_phase == 2'd1) ? {rd_data_b[15:0], word0_b} : {rd_data_b, word1_b};
    wire        deliver    = have_entry & ~skip_first & ~entries_done & (mode == RUN | mode == DRAIN) & ~stopped;

    // Only entries that the FIFOs take are counted
    assign fifo_push   = deliver & ~fifo_a_full & ~fifo_b_full;
    assign fifo_a_data = {entries_last, first_pending, entry_a};
    assign fifo_b_data = entry_b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            mode           <= IDLE;
            read_address   <= 23'd0;
            words_left     <= 24'd0;
            words_owed     <= 10'd0;
            entries_left   <= 23'd0;
            entries_last   <= 1'b0;
            entries_done   <= 1'b1;
            skip_first     <= 1'b0;
            first_pending  <= 1'b0;
            done           <= 1'b0;
            stopped        <= 1'b0;
            cut            <= 1'b0;
            cmd_valid      <= 1'b0;
            cmd_addr       <= 23'd0;
            cmd_len        <= 10'd0;
            word_phase     <= 2'd0;
            word0_a        <= 32'd0;
            word0_b        <= 32'd0;
            word1_a        <= 16'd0;
            word1_b        <= 16'd0;
            setup_count    <= 2'd0;
        end else begin
            // COMMANDS TO BOTH CONTROLLERS
            if (cmd_valid && cmd_ready)
                cmd_valid <= 1'b0;
            if (can_issue) begin
                cmd_valid    <= 1'b1;
                cmd_addr     <= read_address;
                cmd_len      <= chunk;
                read_address <= read_address + {13'd0, chunk};
                words_left   <= words_left - {14'd0, chunk};
            end
            words_owed <= words_owed + (can_issue ? chunk : 10'd0) - {9'd0, rd_valid};

            // WORDS INTO ENTRIES
            if (rd_valid) begin
                word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
                if (word_phase == 2'd0) begin
                    word0_a <= rd_data_a;
                    word0_b <= rd_data_b;
                end
                if (word_phase == 2'd1) begin
                    word1_a <= rd_data_a[31:16];
                    word1_b <= rd_data_b[31:16];
                end
            end
            if (have_entry && skip_first)
                skip_first <= 1'b0;
            if (fifo_push) begin
                entries_left   <= entries_left - 23'd1;
                entries_last   <= entries_left == 23'd2;
                entries_done   <= entries_last;
                first_pending  <= 1'b0;
            end

            // The room test keeps the FIFOs below full, so a full FIFO
            // during a replay means that a core-domain reset emptied it.
            // The replay then stops, and the core never receives a stream
            // with a hole in it.
            if (busy && (fifo_a_full || fifo_b_full)) begin
                stopped <= 1'b1;
                cut     <= 1'b1;
            end

            // REPLAY STATE
            case (mode)
                IDLE:
                    if (start) begin
                        mode           <= SETUP;
                        setup_count    <= 2'd0;
                        entries_left   <= sample_count;
                        entries_last   <= sample_count == 23'd1;
                        entries_done   <= sample_count == 23'd0;
                        skip_first     <= first_sample[0];
                        first_pending  <= 1'b1;
                        word_phase     <= 2'd0;
                        done           <= 1'b0;
                        stopped        <= 1'b0;
                        cut            <= 1'b0;
                    end
                SETUP: begin
                    setup_count <= setup_count + 2'd1;
                    if (stop) begin
                        mode    <= IDLE;
                        stopped <= 1'b1;
                    end else if (setup_count == 2'd3) begin
                        mode         <= RUN;
                        read_address <= start_address;
                        words_left   <= start_words;
                    end
                end
                RUN:
                    if (stop || stopped) begin
                        mode    <= DRAIN;
                        stopped <= 1'b1;
                    end else if (words_left == 24'd0 && !cmd_valid) begin
                        mode <= DRAIN;
                    end
                default:
                    if (words_owed == 10'd0 && !cmd_valid) begin
                        mode <= IDLE;
                        done <= ~stopped;
                    end
            endcase
        end

endmodule
