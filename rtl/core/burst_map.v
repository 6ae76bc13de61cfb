// Burst map page slots, with the scan that prepares each page for the rotator.
module burst_map (
    input             clk,
    input             rst_n,

    input             host_req,
    input             host_we,
    input      [15:0] host_offset,
    input      [31:0] host_wdata,
    output reg        host_ack,
    output reg        host_err,
    output reg [31:0] host_rdata,

    input             map_latch,
    input      [15:0] map_latch_frame,
    output            map_latch_ok,
    output            map_ranging,
    output      [7:0] map_ranging_owner,

    input       [2:0] mr_slot,
    input       [6:0] mr_minislot,
    output     [20:0] mr_entry,

    input             map_release,
    input       [2:0] map_release_slot,

    input             late_map_count_clr,
    output reg [31:0] late_map_count,
    input             map_busy_count_clr,
    output reg [31:0] map_busy_count
);

    localparam EMPTY = 2'd0, SCANNING = 2'd1, COMPLETE = 2'd2, IN_USE = 2'd3;

    // PAGE STATES AND HEADERS
    // Headers {owner, ranging, frame} sit in a small memory with asynchronous reads, which
    // maps to LUT RAM. It has no reset, so the post-reset clear writes zero to every slot.
    reg  [1:0] page_state [0:7];
    reg [24:0] page_header [0:7];
    reg        header_wr;
    reg  [2:0] header_wr_slot;
    reg [24:0] header_wr_data;

    always @(posedge clk)
        if (header_wr)
            page_header[header_wr_slot] <= header_wr_data;

    // FRAME START LATCH
    wire [2:0]  latch_slot   = map_latch_frame[2:0];
    wire [24:0] latch_header = page_header[latch_slot];
    wire        latch_good   = page_state[latch_slot] == COMPLETE && latch_header[15:0] == map_latch_frame;
    wire        latch_take   = map_latch && latch_good;

    assign map_latch_ok      = latch_good;
    assign map_ranging       = latch_good && latch_header[16];
    assign map_ranging_owner = map_ranging ? latch_header[24:17] : 8'd0;

    // AUXILIARY MEMORY
    // Words 0 to 255 hold the host's entries, four per word. Words 256 to 511
    // hold the scan's table per owner: {valid, j_last, j_max, j_min}.
    reg        aux_rd;
    reg  [8:0] aux_rd_addr;
    reg        aux_wr;
    reg  [8:0] aux_wr_addr;
    reg [35:0] aux_wr_data;
    wire [35:0] aux_rd_data;

    sram_2p #(
        .DEPTH (512),
        .WIDTH (36),
        .AW    (9)
    ) aux_mem (
        .clk     (clk),
        .rd_en_n (~aux_rd),
        .rd_addr (aux_rd_addr),
        .rd_data (aux_rd_data),
        .wr_en_n (~aux_wr),
        .wr_addr (aux_wr_addr),
        .wr_data (aux_wr_data)
    );

    // SCANNED ENTRIES
    // {owned, owner, last, s} with k_m = 8 s - 1024. The read port belongs to
    // the rotator. A read that meets the scan's write on one address is
    // skipped, which only happens on a page that is not in use.
    reg        scan_wr;
    reg  [9:0] scan_wr_addr;
    reg [17:0] scan_wr_data;
    wire [17:0] scanned;
    wire [9:0] mr_addr = {mr_slot, mr_minislot};

    sram_2p #(
        .DEPTH (1024),
        .WIDTH (18),
        .AW    (10)
    ) scanned_mem (
        .clk     (clk),
        .rd_en_n (scan_wr && scan_wr_addr == mr_addr),
        .rd_addr (mr_addr),
        .rd_data (scanned),
        .wr_en_n (~scan_wr),
        .wr_addr (scan_wr_addr),
        .wr_data (scan_wr_data)
    );

    assign mr_entry = scanned[17] ? {scanned[17:8], ~scanned[7], scanned[6:0], 3'b000} : 21'd0;

    // POST-RESET CLEAR
    reg  [9:0] clear_count;
    wire       entries_clear = clear_count[9] | clear_count[8];
    wire       table_clear   = clear_count[9];

    // HOST REQUEST
    reg        req_b, req_c;         // request decided, memory cycle
    reg        req_we;
    reg [15:0] req_offset;
    reg [31:0] req_wdata;

    wire [2:0] req_slot   = req_offset[12:10];
    wire [6:0] req_j      = req_offset[8:2];
    wire       req_page   = req_offset[15:13] == 3'd0;
    wire       req_entry  = req_page && !req_offset[9];
    wire       req_header = req_page && req_offset[9:2] == 8'h80;
    wire       req_status = req_page && req_offset[9:2] == 8'h81;

    // The slot's state as the host sees it, with a frame start in the same
    // clock taking precedence.
    wire [1:0] req_state  = (latch_take && latch_slot == req_slot) ? IN_USE : page_state[req_slot];
    wire       req_locked = req_state == SCANNING || req_state == IN_USE;
    wire       req_write  = req_b && req_we && (req_entry || req_header);
    wire       refuse     = req_write && req_locked;
    wire       header_ok  = req_b && req_we && req_header && !req_locked;
    wire       entry_ok   = req_b && req_we && req_entry && !req_locked;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            req_b      <= 1'b0;
            req_c      <= 1'b0;
            req_we     <= 1'b0;
            req_offset <= 16'd0;
            req_wdata  <= 32'd0;
        end else begin
            req_b <= host_req && entries_clear;
            req_c <= req_b && req_entry && !(req_we && req_locked);
            if (host_req) begin
                req_we     <= host_we;
                req_offset <= host_offset;
                req_wdata  <= host_wdata;
            end
        end

    // The host uses the auxiliary memory in clocks b and c of an entry access.
    wire host_mem = (req_b && req_entry) || req_c;

    reg  [1:0] lane_c;
    reg        write_c;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_c  <= 2'd0;
            write_c <= 1'b0;
        end else if (req_b) begin
            lane_c  <= req_j[1:0];
            write_c <= entry_ok;
        end

    wire [35:0] merged = {
        lane_c == 2'd3 ? req_wdata[8:0] : aux_rd_data[35:27],
        lane_c == 2'd2 ? req_wdata[8:0] : aux_rd_data[26:18],
        lane_c == 2'd1 ? req_wdata[8:0] : aux_rd_data[17:9],
        lane_c == 2'd0 ? req_wdata[8:0] : aux_rd_data[8:0]};

    reg  [8:0] entry_c;

    always @* begin
        case (lane_c)
            2'd0: entry_c = aux_rd_data[8:0];
            2'd1: entry_c = aux_rd_data[17:9];
            2'd2: entry_c = aux_rd_data[26:18];
            default: entry_c = aux_rd_data[35:27];
        endcase
    end

    wire [24:0] req_header_word = page_header[req_slot];

    // Answer one clock after the decision, or after the memory clock.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            host_ack   <= 1'b0;
            host_err   <= 1'b0;
            host_rdata <= 32'd0;
        end else begin
            host_ack   <= 1'b0;
            host_err   <= 1'b0;
            host_rdata <= 32'd0;
            if (host_req && !entries_clear) begin
                host_ack <= 1'b1;
                host_err <= 1'b1;
            end else if (req_b && !(req_entry && !refuse)) begin
                host_ack <= 1'b1;
                if (refuse || !(req_entry || req_header || req_status) || (req_we && req_status))
                    host_err <= 1'b1;
                else if (req_header)
                    host_rdata <= {req_header_word[24:17], 7'd0, req_header_word[16:0]};
                else
                    host_rdata <= {30'd0, page_state[req_slot]};
            end else if (req_c) begin
                host_ack <= 1'b1;
                if (!write_c)
                    host_rdata <= {23'd0, entry_c};
            end
        end

    // SCAN
    // The scan reads the auxiliary memory only through registers (word, tail,
    // aux_q), and every write to it leaves from registers, so no path runs from
    // the memory's output to its own address or data in one clock.
    localparam S_IDLE = 4'd0, S_START = 4'd1, S_LAND = 4'd2, S_AHEAD = 4'd3, S_ENTRY1 = 4'd4,
               S_WAIT1 = 4'd5, S_TABLE1 = 4'd6, S_FLUSH1 = 4'd7, S_ENTRY2 = 4'd8, S_DRAIN = 4'd9,
               S_DONE = 4'd10;

    reg  [3:0] scan_state;
    reg  [2:0] scan_slot;
    reg  [7:0] scan_wanted;
    reg        second;               // second pass
    reg  [6:0] j;
    reg [35:0] word;
    reg  [8:0] tail;                 // entry 3 of the word, kept while the next word lands
    reg        ahead;                // next word already asked for
    reg        landing;
    reg [21:0] aux_q;
    reg        cur_valid;
    reg  [7:0] cur_owner;
    reg [21:0] cur_info;
    reg        a_valid, a_owned;     // second pass, table read in flight
    reg  [6:0] a_j;
    reg  [7:0] a_owner;
    reg        b_valid, b_owned;     // second pass, table word in aux_q
    reg  [6:0] b_j;
    reg  [7:0] b_owner;

    wire go = !host_mem;

    // A second-pass table read waits while an entry access arrives, because the
    // table clear that may follow it would meet the access's write two clocks later.
    wire host_next = host_req && host_offset[15:13] == 3'd0 && !host_offset[9];

    reg   [8:0] raw;

    always @* begin
        case (j[1:0])
            2'd0: raw = word[8:0];
            2'd1: raw = word[17:9];
            2'd2: raw = word[26:18];
            default: raw = tail;
        endcase
    end

    wire       raw_owned = raw[8];
    wire [7:0] raw_owner = raw[7:0];

    function [21:0] widen;
        input [21:0] info;
        input  [6:0] jj;
        begin
            if (!info[21])
                widen = {1'b1, jj, jj, jj};
            else if (!jj[6] || info[6])
                widen = {1'b1, jj, jj, info[6:0]};
            else
                widen = {1'b1, info[20:14], jj, info[6:0]};
        end
    endfunction

    wire [2:0] next_slot = scan_wanted[0] ? 3'd0 : scan_wanted[1] ? 3'd1 : scan_wanted[2] ? 3'd2 :
                           scan_wanted[3] ? 3'd3 : scan_wanted[4] ? 3'd4 : scan_wanted[5] ? 3'd5 :
                           scan_wanted[6] ? 3'd6 : 3'd7;
    wire       scan_done = scan_state == S_DONE;

    // Entry steps
    wire       same_owner = cur_valid && raw_owner == cur_owner;
    wire       change     = scan_state == S_ENTRY1 && raw_owned && !same_owner && go;
    wire       step1      = (scan_state == S_ENTRY1 && (!raw_owned || same_owner)) || scan_state == S_TABLE1;
    wire       step2      = scan_state == S_ENTRY2 && (!raw_owned || (go && !host_next));
    wire       table_rd   = change || (step2 && raw_owned);

    // The next word is fetched in a spare port clock while entry 2 is handled,
    // and lands while entry 3 is taken from tail. The last word only saves its tail.
    wire       last_j      = j == 7'd127;
    wire       last_word   = j[6:2] == 5'd31;
    wire       port_spare  = step1 || (step2 && !raw_owned) || scan_state == S_WAIT1;
    wire       fetch_ahead = !ahead && (go || last_word) &&
                             (scan_state == S_AHEAD || (j[1:0] == 2'd2 && port_spare));
    wire       fetch       = (scan_state == S_START && go) || (fetch_ahead && !last_word);
    wire [4:0] fetch_word  = scan_state == S_START ? 5'd0 : j[6:2] + 5'd1;

    wire [3:0] entry_state = second ? S_ENTRY2 : S_ENTRY1;
    wire [3:0] advance     = last_j ? (second ? S_DRAIN : S_FLUSH1) :
                             (j[1:0] == 2'd2 && !ahead && !fetch_ahead) ? S_AHEAD : entry_state;

    wire [21:0] b_info = aux_q;
    wire  [7:0] b_sum  = {1'b0, b_info[6:0]} + {1'b0, b_info[13:7]} + 8'd1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scan_state <= S_IDLE;
            scan_slot  <= 3'd0;
            second     <= 1'b0;
            j          <= 7'd0;
            word       <= 36'd0;
            tail       <= 9'd0;
            ahead      <= 1'b0;
            landing    <= 1'b0;
            aux_q      <= 22'd0;
            cur_valid  <= 1'b0;
            cur_owner  <= 8'd0;
            cur_info   <= 22'd0;
            a_valid    <= 1'b0;
            a_owned    <= 1'b0;
            a_j        <= 7'd0;
            a_owner    <= 8'd0;
            b_valid    <= 1'b0;
            b_owned    <= 1'b0;
            b_j        <= 7'd0;
            b_owner    <= 8'd0;
        end else begin
            landing <= fetch;
            if (landing)
                word <= aux_rd_data;
            aux_q <= aux_rd_data[21:0];
            if (fetch_ahead) begin
                tail  <= word[35:27];
                ahead <= 1'b1;
            end
            if ((step1 || step2) && j[1:0] == 2'd3)
                ahead <= 1'b0;

            a_valid <= step2;
            if (step2) begin
                a_owned <= raw_owned;
                a_owner <= raw_owner;
                a_j     <= j;
            end
            b_valid <= a_valid;
            b_owned <= a_owned;
            b_owner <= a_owner;
            b_j     <= a_j;

            case (scan_state)
                S_IDLE:
                    if (table_clear && scan_wanted != 8'd0) begin
                        scan_slot  <= next_slot;
                        scan_state <= S_START;
                        second     <= 1'b0;
                        j          <= 7'd0;
                        ahead      <= 1'b0;
                        cur_valid  <= 1'b0;
                    end

                S_START:
                    if (go)
                        scan_state <= S_LAND;

                S_LAND:
                    scan_state <= entry_state;

                S_AHEAD:
                    if (go || last_word)
                        scan_state <= entry_state;

                // first pass, spans per owner
                S_ENTRY1:
                    if (!raw_owned) begin
                        j          <= j + 7'd1;
                        scan_state <= advance;
                    end else if (same_owner) begin
                        cur_info   <= widen(cur_info, j);
                        j          <= j + 7'd1;
                        scan_state <= advance;
                    end else if (go) begin
                        cur_owner  <= raw_owner;
                        scan_state <= S_WAIT1;
                    end

                S_WAIT1:
                    scan_state <= S_TABLE1;

                S_TABLE1: begin
                    cur_info   <= widen(aux_q, j);
                    cur_valid  <= 1'b1;
                    j          <= j + 7'd1;
                    scan_state <= advance;
                end

                S_FLUSH1:
                    if (go) begin
                        cur_valid  <= 1'b0;
                        second     <= 1'b1;
                        j          <= 7'd0;
                        ahead      <= 1'b0;
                        scan_state <= S_START;
                    end

                // second pass, entries out two clocks after their table read
                S_ENTRY2:
                    if (step2) begin
                        j          <= j + 7'd1;
                        scan_state <= advance;
                    end

                S_DRAIN:
                    scan_state <= S_DONE;

                default:
                    scan_state <= S_IDLE;
            endcase
        end

    // Memory ports. The host takes the auxiliary memory first, then the scan,
    // then the post-reset clear of the owner table.
    wire flush   = go && cur_valid && (change || scan_state == S_FLUSH1);
    wire b_clear = b_valid && b_owned && b_j == b_info[13:7];

    reg        wr_next;
    reg  [8:0] wr_next_addr;
    reg [35:0] wr_next_data;

    always @* begin
        aux_rd       = 1'b0;
        aux_rd_addr  = 9'd0;
        wr_next      = 1'b0;
        wr_next_addr = 9'd0;
        wr_next_data = 36'd0;

        if (req_b && req_entry) begin
            aux_rd      = 1'b1;
            aux_rd_addr = {1'b0, req_slot, req_j[6:2]};
        end else if (fetch) begin
            aux_rd      = 1'b1;
            aux_rd_addr = {1'b0, scan_slot, fetch_word};
        end else if (table_rd) begin
            aux_rd      = 1'b1;
            aux_rd_addr = {1'b1, raw_owner};
        end

        if (req_c) begin
            wr_next      = write_c;
            wr_next_addr = {1'b0, req_offset[12:10], req_offset[8:4]};
            wr_next_data = merged;
        end else if (flush) begin
            wr_next      = 1'b1;
            wr_next_addr = {1'b1, cur_owner};
            wr_next_data = {14'd0, cur_info};
        end else if (b_clear) begin
            wr_next      = 1'b1;
            wr_next_addr = {1'b1, b_owner};
        end else if (!entries_clear || !table_clear) begin
            wr_next      = 1'b1;
            wr_next_addr = clear_count[8:0];
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            aux_wr      <= 1'b0;
            aux_wr_addr <= 9'd0;
            aux_wr_data <= 36'd0;
        end else begin
            aux_wr      <= wr_next;
            aux_wr_addr <= wr_next_addr;
            aux_wr_data <= wr_next_data;
        end

    wire clear_step = !table_clear && !req_c && !flush && !b_clear;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_count <= 10'd0;
        else if (clear_step)
            clear_count <= clear_count + 10'd1;

    always @* begin
        scan_wr      = b_valid;
        scan_wr_addr = {scan_slot, b_j};
        scan_wr_data = b_owned ? {1'b1, b_owner, b_j == b_info[20:14], b_sum} : 18'd0;
    end

    // PAGE STATE
    integer p;

    always @* begin
        header_wr      = header_ok || clear_count[9:3] == 7'd0;
        header_wr_slot = header_ok ? req_slot : clear_count[2:0];
        header_wr_data = header_ok ? {req_wdata[31:24], req_wdata[16:0]} : 25'd0;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scan_wanted <= 8'd0;
            for (p = 0; p < 8; p = p + 1)
                page_state[p] <= EMPTY;
        end else begin
            if (scan_state == S_IDLE && table_clear && scan_wanted != 8'd0)
                scan_wanted[next_slot] <= 1'b0;
            if (scan_done)
                page_state[scan_slot] <= COMPLETE;
            if (map_release && page_state[map_release_slot] == IN_USE)
                page_state[map_release_slot] <= COMPLETE;
            if (latch_take)
                page_state[latch_slot] <= IN_USE;
            if (entry_ok)
                page_state[req_slot] <= EMPTY;
            if (header_ok) begin
                page_state[req_slot]  <= SCANNING;
                scan_wanted[req_slot] <= 1'b1;
            end
        end

    // COUNTERS
    wire late = map_latch && !latch_good;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            late_map_count <= 32'd0;
            map_busy_count <= 32'd0;
        end else begin
            if (late_map_count_clr)
                late_map_count <= {31'd0, late};
            else if (late)
                late_map_count <= late_map_count + 32'd1;
            if (map_busy_count_clr)
                map_busy_count <= {31'd0, refuse};
            else if (refuse)
                map_busy_count <= map_busy_count + 32'd1;
        end

endmodule
