// Sample port boundary, lane sample counters, symbol and frame timing and the symbol tag.
module sym_timing (
    input             clk,
    input             rst_n,
    input             clk_div,
    input             phase,

    // sample port
    input             sample_valid,
    input      [23:0] sample_data,

    // lane registers
    input             enable,
    input      [1:0]  prefix_code,
    input      [31:0] start_offset,
    input             underrun_clear,
    output reg [31:0] underrun_count,

    // burst map latch
    output reg        map_latch,
    output reg [15:0] map_latch_frame,
    input             map_latch_ok,
    input             map_ranging,
    input      [7:0]  map_ranging_owner,

    // samples to the correlator and window buffer
    output reg        s_en,
    output reg [11:0] s_i,
    output reg [11:0] s_q,
    output reg [31:0] s_nin,
    output reg [31:0] s_n,
    output reg        s_first,
    output reg        s_sym_start,
    output reg        s_frame_start,
    output reg [72:0] s_tag
);

    localparam N = 2048;

    // BOUNDARY REGISTERS
    // Only these registers are on clk_div. The load toggle tells the core clock that a
    // sample has arrived, because in silicon phase is tied high and clk_div is slower.
    reg [23:0] port_data;
    reg        port_valid;
    reg        port_toggle;

    always @(posedge clk_div or negedge rst_n)
        if (!rst_n) begin
            port_data   <= 24'd0;
            port_valid  <= 1'b0;
            port_toggle <= 1'b0;
        end else if (phase) begin
            port_data   <= sample_data;
            port_valid  <= sample_valid;
            port_toggle <= ~port_toggle;
        end

    // COUNT PRESETS
    // Zero in silicon. The core testbench forces them to start a lane's counts and
    // frame number just below their wrap.
    wire [31:0] count_start = 32'd0;
    wire [15:0] frame_start = 16'd0;

    // COUNTERS
    reg        seen_toggle;
    reg        running;
    reg        started;                  // symbol 0 of frame 0 has begun
    reg [31:0] nin_next;
    reg [31:0] n_next;
    reg [31:0] next_start;
    reg [2:0]  symbol;
    reg [15:0] frame;
    reg [1:0]  lcode;

    wire        take       = (port_toggle != seen_toggle);
    wire        accept     = take && enable;
    wire [31:0] n_now      = running ? n_next : (count_start - start_offset);
    wire [31:0] start_now  = running ? next_start : count_start;
    wire        sym_now    = (n_now == start_now);
    wire        frame_now  = sym_now && (!running || !started || symbol == 3'd7);
    wire [1:0]  lcode_now  = frame_now ? prefix_code : lcode;

    reg [10:0] prefix_now;
    always @(*)
        case (lcode_now)
            2'd0:    prefix_now = 11'd128;
            2'd1:    prefix_now = 11'd256;
            default: prefix_now = 11'd512;
        endcase

    // stage 1, one clock after the boundary registers load
    reg        st_en;
    reg [11:0] st_i;
    reg [11:0] st_q;
    reg [31:0] st_nin;
    reg [31:0] st_n;
    reg        st_first;
    reg        st_sym;
    reg        st_frame;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            seen_toggle     <= 1'b0;
            running         <= 1'b0;
            started         <= 1'b0;
            nin_next        <= 32'd0;
            n_next          <= 32'd0;
            next_start      <= 32'd0;
            symbol          <= 3'd0;
            frame           <= 16'd0;
            lcode           <= 2'd0;
            st_en           <= 1'b0;
            st_i            <= 12'd0;
            st_q            <= 12'd0;
            st_nin          <= 32'd0;
            st_n            <= 32'd0;
            st_first        <= 1'b0;
            st_sym          <= 1'b0;
            st_frame        <= 1'b0;
            map_latch       <= 1'b0;
            map_latch_frame <= 16'd0;
            underrun_count  <= 32'd0;
        end else begin
            seen_toggle <= port_toggle;
            st_en       <= accept;
            map_latch   <= 1'b0;

            if (take && !enable)
                running <= 1'b0;

            if (accept) begin
                running  <= 1'b1;
                st_i     <= port_valid ? port_data[23:12] : 12'd0;
                st_q     <= port_valid ? port_data[11:0] : 12'd0;
                st_nin   <= running ? nin_next : count_start;
                st_n     <= n_now;
                st_first <= !running;
                st_sym   <= sym_now;
                st_frame <= frame_now;
                nin_next <= (running ? nin_next : count_start) + 32'd1;
                n_next   <= n_now + 32'd1;
                if (!running) begin
                    started    <= 1'b0;
                    next_start <= count_start;
                end

                if (sym_now) begin
                    started    <= 1'b1;
                    next_start <= n_now + N + {21'd0, prefix_now};
                    symbol     <= frame_now ? 3'd0 : symbol + 3'd1;
                    lcode      <= lcode_now;
                    if (frame_now) begin
                        frame           <= (running && started) ? frame + 16'd1 : frame_start;
                        map_latch       <= 1'b1;
                        map_latch_frame <= (running && started) ? frame + 16'd1 : frame_start;
                    end
                end
            end

            // UNDERRUN COUNT
            if (underrun_clear)
                underrun_count <= {31'd0, accept && !port_valid};
            else if (accept && !port_valid && underrun_count != 32'hFFFFFFFF)
                underrun_count <= underrun_count + 32'd1;
        end

    // OUTPUT STAGE
    // The burst map answers map_latch in the same clock, so the tag is built here.
    reg       page_valid;
    reg       ranging;
    reg [7:0] ranging_owner;

    wire       ranging_now = map_latch_ok && map_ranging;
    wire       page_next   = st_frame ? map_latch_ok : page_valid;
    wire       range_next  = st_frame ? ranging_now : ranging;
    wire [7:0] owner_next  = st_frame ? (ranging_now ? map_ranging_owner : 8'd0) : ranging_owner;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s_en          <= 1'b0;
            s_i           <= 12'd0;
            s_q           <= 12'd0;
            s_nin         <= 32'd0;
            s_n           <= 32'd0;
            s_first       <= 1'b0;
            s_sym_start   <= 1'b0;
            s_frame_start <= 1'b0;
            s_tag         <= 73'd0;
            page_valid    <= 1'b0;
            ranging       <= 1'b0;
            ranging_owner <= 8'd0;
        end else begin
            s_en          <= st_en;
            s_sym_start   <= st_en && st_sym;
            s_frame_start <= st_en && st_frame;
            if (st_en) begin
                s_i     <= st_i;
                s_q     <= st_q;
                s_nin   <= st_nin;
                s_n     <= st_n;
                s_first <= st_first;
                if (st_frame) begin
                    page_valid    <= page_next;
                    ranging       <= range_next;
                    ranging_owner <= owner_next;
                end
                if (st_sym)
                    s_tag <= {10'd0, st_n, owner_next, range_next, page_next, lcode, symbol, frame};
            end
        end

endmodule
