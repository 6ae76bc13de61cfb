// Crossing of the captured samples from the word domain beside the LVDS pins to the capture writer beside the SDRAMs.
module capture_link #(
    parameter STAGES = 4,                        // registered hops across the die, each way
    parameter NEAR_AW = 4                        // near FIFO beside the writer, 2^NEAR_AW entries
) (
    input  wire         word_clk,
    input  wire         word_rst_n,
    input  wire         cap_valid,
    input  wire [95:0]  cap_data,
    input  wire         cap_frame_err,
    input  wire         lvds_trained,

    input  wire         sdram_clk,
    input  wire         sdram_rst_n,
    output wire [61:0]  fifo_a_data,             // {restarted, refused, frame_err, port 1, port 0}
    output wire [47:0]  fifo_b_data,             // {port 3, port 2}
    output wire         fifo_a_gap,              // refused count of the head entry above zero
    output wire         fifo_empty,
    output reg  [9:0]   fifo_level,
    input  wire         fifo_pop,
    output reg          near_overflow            // sticky, a push found the near FIFO full
);

    localparam NEAR_DEPTH = 1 << NEAR_AW;

    // WORD DOMAIN
    // Both capture FIFOs take a sample only when both have room, so their
    // entries stay paired. A refused sample is counted, and the count
    // travels with the next accepted entry. The first entry after any stop
    // of the stream (word reset, retrain or lost alignment) is marked,
    // because samples may be missing before it.
    wire        far_a_full;
    wire        far_b_full;
    wire        capture_take = cap_valid & ~far_a_full & ~far_b_full;
    reg  [11:0] refused;
    reg         restarted;

    always @(posedge word_clk or negedge word_rst_n)
        if (!word_rst_n) begin
            refused   <= 12'd0;
            restarted <= 1'b1;
        end else if (capture_take) begin
            refused   <= 12'd0;
            restarted <= 1'b0;
        end else begin
            if (cap_valid && refused != 12'hFFF)
                refused <= refused + 12'd1;
            if (!lvds_trained)
                restarted <= 1'b1;
        end

    // LINK RESET
    // The SDRAM reset reaches the far end through one register per hop and
    // is held for 16 clocks after sdram_rst_n, longer than the chain, so
    // that every hop is in reset together for a while and no entry or
    // credit survives it. reset_chain[0] is beside the writer and
    // reset_chain[STAGES] beside the capture FIFOs.
    reg [3:0]      reset_hold;
    reg            near_ready;
    reg [STAGES:1] far_ready;

    always @(posedge sdram_clk or negedge sdram_rst_n)
        if (!sdram_rst_n) begin
            reset_hold <= 4'd0;
            near_ready <= 1'b0;
        end else begin
            if (reset_hold != 4'hF)
                reset_hold <= reset_hold + 4'd1;
            near_ready <= reset_hold == 4'hF;
        end

    always @(posedge sdram_clk)
        far_ready <= {far_ready[STAGES-1:1], near_ready};

    wire [STAGES:0] reset_chain = {far_ready, near_ready};

    wire far_rst_n = reset_chain[STAGES];

    // FAR END: CAPTURE FIFOS
    wire [61:0] far_a_data;
    wire        far_a_empty;
    wire [9:0]  far_a_level;
    wire [47:0] far_b_data;
    wire        far_b_empty;
    wire [9:0]  far_b_level;
    wire        far_pop;

    cdc_async_fifo #(.W(62), .AW(9)) u_fifo_a (
        .wclk(word_clk), .wrst_n(word_rst_n), .winc(capture_take),
        .wdata({restarted, refused, cap_frame_err, cap_data[47:0]}), .wfull(far_a_full), .wlevel(),
        .rclk(sdram_clk), .rrst_n(far_rst_n), .rinc(far_pop),
        .rdata(far_a_data), .rempty(far_a_empty), .rlevel(far_a_level)
    );

    cdc_async_fifo #(.W(48), .AW(9)) u_fifo_b (
        .wclk(word_clk), .wrst_n(word_rst_n), .winc(capture_take),
        .wdata(cap_data[95:48]), .wfull(far_b_full), .wlevel(),
        .rclk(sdram_clk), .rrst_n(far_rst_n), .rinc(far_pop),
        .rdata(far_b_data), .rempty(far_b_empty), .rlevel(far_b_level)
    );

    // FAR END: CREDITS
    // An entry leaves the capture FIFOs only against a credit, one per free
    // place in the near FIFO, so the hops carry no back pressure.
    reg [NEAR_AW:0] credits;
    reg [STAGES:1]  credit_hop;                  // credit_hop[1] beside the writer

    assign far_pop = ~far_a_empty & ~far_b_empty & (credits != 0);

    always @(posedge sdram_clk)
        if (!far_rst_n)
            credits <= NEAR_DEPTH[NEAR_AW:0];
        else
            credits <= credits - {{NEAR_AW{1'b0}}, far_pop} + {{NEAR_AW{1'b0}}, credit_hop[STAGES]};

    // HOPS
    // Entries go right through STAGES registers and credits come back
    // through as many. The level of the capture FIFOs travels beside the
    // entries, so the near end adds up counts of the same moment. Entries
    // and levels are data and take no reset.
    reg [109:0] hop_data  [1:STAGES];
    reg [9:0]   hop_level [1:STAGES];
    reg [STAGES:1] hop_valid;

    wire near_take;

    always @(posedge sdram_clk) begin
        hop_data[1]   <= {far_a_data, far_b_data};
        hop_level[1]  <= (far_a_level < far_b_level) ? far_a_level : far_b_level;
        hop_valid[1]  <= far_pop & reset_chain[STAGES];
        credit_hop[1] <= near_take & reset_chain[0];
    end

    genvar h;
    generate
        for (h = 2; h <= STAGES; h = h + 1) begin : hop
            always @(posedge sdram_clk) begin
                hop_data[h]   <= hop_data[h-1];
                hop_level[h]  <= hop_level[h-1];
                hop_valid[h]  <= hop_valid[h-1] & reset_chain[STAGES+1-h];
                credit_hop[h] <= credit_hop[h-1] & reset_chain[h-1];
            end
        end
    endgenerate

    // NEAR FIFO
    // LUT memory with two output slots, first word fall through. It holds
    // at most NEAR_DEPTH entries while the credit loop is intact, so a push
    // beyond that sets a sticky flag instead of passing unseen.
    // A slot is filled whenever one is free, and the writer's pop only
    // moves the head, so the pop reaches no slot's enable and no count
    // except through one LUT. The slots still give one entry per clock.
    wire near_rst_n = reset_chain[0];
    wire near_push  = hop_valid[STAGES];

    // Each entry is stored with a flag for a refused count above zero, formed
    // from the last hop's register, so the writer's entry checks take a
    // flag from the head slot instead of a 12-bit test.
    reg [110:0]     near_mem [0:NEAR_DEPTH-1];
    reg [NEAR_AW:0] near_write;
    reg [NEAR_AW:0] near_read;
    reg [110:0]     near_slot0;
    reg [110:0]     near_slot1;
    reg [1:0]       slot_valid;
    reg             slot_head;
    reg             near_out_valid;              // the head slot is valid
    reg [NEAR_AW:0] near_held;                   // entries in the memory and the slots
    reg [NEAR_AW:0] near_older;                  // near_held less the entry written in the last clock
    reg [NEAR_AW:0] near_count;                  // entries in the memory only
    reg             near_stored;                 // near_count above zero

    wire near_fetch = near_stored & ~&slot_valid;
    wire fill_slot  = slot_valid[slot_head] ? ~slot_head : slot_head;
    wire other_valid = slot_head ? slot_valid[0] : slot_valid[1];

    // The counts are formed both ways from registers, and the writer's pop
    // only selects one, so the pop path ends in a LUT.
    wire [NEAR_AW:0] count_pushed = near_count + {{NEAR_AW{1'b0}}, near_push};
    wire [NEAR_AW:0] held_pushed  = near_held + {{NEAR_AW{1'b0}}, near_push};
    wire [NEAR_AW:0] count_less   = count_pushed - 1'b1;
    wire [NEAR_AW:0] held_less    = held_pushed - 1'b1;
    wire [NEAR_AW:0] older_less   = near_held - 1'b1;

    assign near_take   = fifo_pop & near_out_valid;
    assign fifo_empty  = ~near_out_valid;
    wire [110:0] near_out = slot_head ? near_slot1 : near_slot0;

    assign fifo_a_gap  = near_out[110];
    assign fifo_a_data = near_out[109:48];
    assign fifo_b_data = near_out[47:0];

    wire [109:0] near_in = hop_data[STAGES];

    always @(posedge sdram_clk)
        if (near_push)
            near_mem[near_write[NEAR_AW-1:0]] <= {near_in[108:97] != 12'd0, near_in};

    always @(posedge sdram_clk) begin
        if (near_fetch && !fill_slot)
            near_slot0 <= near_mem[near_read[NEAR_AW-1:0]];
        if (near_fetch && fill_slot)
            near_slot1 <= near_mem[near_read[NEAR_AW-1:0]];
    end

    // The far level counts every entry that has left the capture FIFOs in
    // the last STAGES clocks, the one written into the near FIFO in the
    // clock before included, so the near count leaves that entry out. The
    // level lags by one clock, as the FIFO levels did before.
    always @(posedge sdram_clk)
        if (!near_rst_n) begin
            near_write     <= 0;
            near_read      <= 0;
            near_out_valid <= 1'b0;
            slot_valid     <= 2'b00;
            slot_head      <= 1'b0;
            near_count     <= 0;
            near_stored    <= 1'b0;
            near_held      <= 0;
            near_older     <= 0;
            fifo_level     <= 10'd0;
            near_overflow  <= 1'b0;
        end else begin
            if (near_push)
                near_write <= near_write + 1'b1;
            if (near_fetch)
                near_read <= near_read + 1'b1;
            near_out_valid <= near_fetch | (near_take ? other_valid : near_out_valid);
            if (near_fetch)
                slot_valid[fill_slot] <= 1'b1;
            if (near_take) begin
                slot_valid[slot_head] <= 1'b0;
                slot_head             <= ~slot_head;
            end
            near_count     <= near_fetch ? count_less : count_pushed;
            near_stored    <= near_push | (near_count[NEAR_AW:1] != 0) | (near_count[0] & ~near_fetch);
            near_held      <= near_take ? held_less : held_pushed;
            near_older     <= near_take ? older_less : near_held;
            fifo_level     <= hop_level[STAGES] + {{(9-NEAR_AW){1'b0}}, near_older};
            if (near_push && !near_take && near_held == NEAR_DEPTH[NEAR_AW:0])
                near_overflow <= 1'b1;
        end

endmodule
