// Ranging records of one lane and the commit engine that writes them.
module range_state #(
    parameter LANE = 0
) (
    input                clk,
    input                rst_n,

    input                host_req,
    input                host_we,
    input         [15:0] host_offset,
    input         [31:0] host_wdata,
    output reg           host_ack,
    output reg           host_err,
    output reg    [31:0] host_rdata,
    output               rs_clearing,

    input                rs_rd,
    input          [7:0] rs_rd_modem,
    output reg           rs_rd_valid,
    output       [172:0] rs_rd_record,

    input                lu_rd,
    input          [7:0] lu_modem,
    output               lu_rd_valid,
    output       [172:0] lu_record,
    input                lu_wr,
    input        [172:0] lu_wr_record,
    output reg           lu_wr_ack,

    input                cr_valid,
    input          [7:0] cr_modem,

    input                rr_valid,
    input         [15:0] rr_frame,
    input          [7:0] rr_owner,
    input                rr_detected,
    input                rr_candidate,
    input          [9:0] rr_tau,
    input         [15:0] rr_lm,
    input         [23:0] rr_phi,

    input                r_symbol_done,
    input         [72:0] r_tag,

    output reg           rs_res_valid,
    output reg   [127:0] rs_res_data,

    input                hazard_count_clr,
    output reg    [31:0] hazard_count
);

    localparam [1:0] LANE_ID = LANE;
    localparam [3:0] RANGING_TYPE = 4'd2;

    // RECORD MEMORY
    // Record m is two words: {m, 0} holds {eps21, t_ref, theta_ref} and
    // {m, 1} holds {drift, ranged, stage, dalpha, alpha}. A read takes both words on
    // consecutive clocks and a write does the same, so a write never starts
    // on a record whose first word is read in that clock or whose read was
    // interrupted between its words.
    reg         mem_rd;
    reg   [8:0] mem_rd_addr;
    wire [87:0] mem_rd_data;
    reg         mem_wr;
    reg   [8:0] mem_wr_addr;
    reg  [87:0] mem_wr_data;

    sram_2p #(
        .DEPTH (512),
        .WIDTH (88),
        .AW    (9)
    ) record_mem (
        .clk     (clk),
        .rd_en_n (~mem_rd),
        .rd_addr (mem_rd_addr),
        .rd_data (mem_rd_data),
        .wr_en_n (~mem_wr),
        .wr_addr (mem_wr_addr),
        .wr_data (mem_wr_data)
    );

    // POST-RESET CLEAR
    reg  [8:0] clear_count;

    assign rs_clearing = !clear_count[8];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_count <= 9'd0;
        else if (rs_clearing)
            clear_count <= clear_count + 9'd1;

    // READ REQUESTERS
    // The rotator owns the port whenever it asks, the loop update comes
    // next and the host last. Loop and host reads may be split by a rotator
    // read, and each keeps its own first word.
    reg        rot_second;
    reg  [7:0] rot_modem;
    reg        loop_wait, loop_second;
    reg  [7:0] loop_modem;
    reg        snap_wait, snap_second;
    reg  [7:0] snap_modem;

    // engine slots
    // The loop update holds lu_modem and lu_wr_record until lu_wr_ack, and
    // the staged words stay put while a host commit waits.
    reg          rng_valid, loop_valid, host_valid;
    reg    [7:0] rng_modem, host_modem;
    reg   [31:0] rng_tref;
    reg   [23:0] rng_eps;
    reg   [10:0] rng_backoff;
    reg    [1:0] rng_code;                  // prefix code of the ranging frame
    reg          rng_fetch, rng_have;        // drift read issued, read back
    reg   [17:0] rng_drift;                 // drift kept, 0 if the record was unranged
    reg          rng_behind, host_behind;   // arrived behind the loop's lu_rd
    reg    [2:0] host_flags;
    wire   [7:0] loop_wr_modem = lu_modem;
    reg          wr_second;
    reg    [7:0] wr_modem;

    // modem comparisons, shared by the read and write checks
    wire loop_is_rng  = loop_modem == rng_modem;
    wire loop_is_host = loop_modem == host_modem;
    wire loop_is_lu   = loop_modem == loop_wr_modem;
    wire loop_is_wr   = loop_modem == wr_modem;
    wire snap_is_rng  = snap_modem == rng_modem;
    wire snap_is_host = snap_modem == host_modem;
    wire snap_is_lu   = snap_modem == loop_wr_modem;
    wire snap_is_wr   = snap_modem == wr_modem;
    wire rot_is_rng   = rs_rd_modem == rng_modem;
    wire rot_is_host  = rs_rd_modem == host_modem;
    wire rot_is_lu    = rs_rd_modem == loop_wr_modem;

    // A loop read waits for the writes to its record queued before its lu_rd.
    // Slots that arrived behind the lu_rd wait for the loop's write instead,
    // so the two never wait for each other.
    wire loop_due = (rng_valid && !rng_behind && loop_is_rng) || (host_valid && !host_behind && loop_is_host)
                    || (loop_valid && loop_is_lu) || (wr_second && loop_is_wr);
    wire snap_due = (rng_valid && snap_is_rng) || (host_valid && snap_is_host)
                    || (loop_valid && snap_is_lu) || (wr_second && snap_is_wr);

    wire loop_go = !rs_rd && !rot_second && loop_wait && (loop_second || !loop_due);
    wire snap_go = !rs_rd && !rot_second && !loop_go && snap_wait && (snap_second || !snap_due);
    wire rng_go;

    always @* begin
        mem_rd      = 1'b1;
        mem_rd_addr = 9'd0;
        if (rs_rd)
            mem_rd_addr = {rs_rd_modem, 1'b0};
        else if (rot_second)
            mem_rd_addr = {rot_modem, 1'b1};
        else if (loop_go)
            mem_rd_addr = {loop_modem, loop_second};
        else if (snap_go)
            mem_rd_addr = {snap_modem, snap_second};
        else if (rng_go)
            mem_rd_addr = {rng_modem, 1'b1};
        else
            mem_rd = 1'b0;
    end

    // first word of a read, sent from the clock after it was issued
    reg        rot_data, loop_data, snap_data;
    reg        data_second;
    reg [87:0] rot_lower, loop_lower, snap_lower;
    reg [84:0] snap_upper;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rot_second  <= 1'b0;
            rot_modem   <= 8'd0;
            loop_wait   <= 1'b0;
            loop_second <= 1'b0;
            loop_modem  <= 8'd0;
            snap_second <= 1'b0;
            rot_data    <= 1'b0;
            loop_data   <= 1'b0;
            snap_data   <= 1'b0;
            data_second <= 1'b0;
            rs_rd_valid <= 1'b0;
            rot_lower   <= 88'd0;
            loop_lower  <= 88'd0;
            snap_lower  <= 88'd0;
            snap_upper  <= 85'd0;
        end else begin
            rot_second <= rs_rd;
            if (rs_rd)
                rot_modem <= rs_rd_modem;

            if (lu_rd) begin
                loop_wait  <= 1'b1;
                loop_modem <= lu_modem;
            end else if (loop_go && loop_second)
                loop_wait <= 1'b0;
            if (loop_go)
                loop_second <= !loop_second;

            if (snap_go)
                snap_second <= !snap_second;

            rot_data    <= rs_rd || rot_second;
            loop_data   <= loop_go;
            snap_data   <= snap_go;
            data_second <= rs_rd ? 1'b0 : rot_second ? 1'b1 : loop_go ? loop_second : snap_second;

            rs_rd_valid <= rot_second;

            if (rot_data && !data_second)
                rot_lower <= mem_rd_data;
            if (loop_data && !data_second)
                loop_lower <= mem_rd_data;
            if (snap_data && !data_second)
                snap_lower <= mem_rd_data;
            if (snap_data && data_second)
                snap_upper <= mem_rd_data[84:0];
        end

    assign rs_rd_record = {mem_rd_data[84:0], rot_lower};
    assign lu_rd_valid  = loop_data && data_second;
    assign lu_record    = {mem_rd_data[84:0], loop_lower};

    // LOCK AND PENDING MARKS
    // The lock covers a loop commit from its read to its write. Pending marks
    // cover a commit request until its write; the loop update holds at most
    // three requests, so four marks are kept.
    reg        lock_valid;                  // on loop_modem
    reg  [3:0] mark_valid;
    reg  [7:0] mark_modem [0:3];

    reg  [31:0] staged_theta, staged_tref, staged_alpha, staged_dalpha;
    reg  [23:0] staged_eps;
    reg  [17:0] staged_drift;

    // COMMIT ENGINE
    // Three slots served oldest first among those that may start. older_xy
    // is set while slot x has waited longer than slot y.
    reg older_rl, older_rh, older_lh;

    // A read blocks a write while its first word is read in this clock or
    // its second word is still to come.
    wire loop_reading = loop_wait && (loop_second || loop_go);
    wire snap_reading = snap_wait && (snap_second || snap_go);
    wire rng_blocked  = (rs_rd && rot_is_rng) || (loop_reading && loop_is_rng) || (snap_reading && snap_is_rng);
    wire loop_blocked = (rs_rd && rot_is_lu) || (loop_reading && loop_is_lu) || (snap_reading && snap_is_lu);
    wire host_blocked = (rs_rd && rot_is_host) || (loop_reading && loop_is_host) || (snap_reading && snap_is_host);

    // A ranging result reads the drift of its record once every write that
    // arrived before it is done, and no later write to the record may start
    // until its own has. Host and ranging slots therefore keep their arrival
    // order whatever records they hold, and a younger loop read waits in loop_due.
    wire rng_host_first = host_valid && !older_rh;
    wire host_rng_first = rng_valid && older_rh;

    assign rng_go = !rs_rd && !rot_second && !loop_go && !snap_go && rng_valid && !rng_fetch && !rng_have
                    && !(rng_behind && loop_is_rng) && !rng_host_first && !wr_second;

    wire rng_ready  = rng_valid && rng_have && !rng_blocked;
    wire loop_ready = loop_valid && !loop_blocked;
    wire host_ready = host_valid && !(host_behind && loop_is_host) && !host_blocked && !host_rng_first;

    wire engine_free = !wr_second && !rs_clearing;
    wire take_rng  = engine_free && rng_ready && !(loop_ready && !older_rl) && !(host_ready && !older_rh);
    wire take_loop = engine_free && loop_ready && !(rng_ready && older_rl) && !(host_ready && !older_lh);
    wire take_host = engine_free && host_ready && !(rng_ready && older_rh) && !(loop_ready && older_lh);

    wire   [7:0] take_modem  = take_rng ? rng_modem  : take_loop ? loop_wr_modem : host_modem;
    wire         take_any    = take_rng || take_loop || take_host;

    // RANGING SLOPE
    // The kept drift advances the slope by its walk over the frame,
    // drift * (2^5 + 2^(1+c)), before the back-off is added to the top bits.
    wire [20:0] walk_short = rng_code[1] ? {rng_drift, 3'd0}
                           : rng_code[0] ? {rng_drift[17], rng_drift, 2'd0}
                           : {{2{rng_drift[17]}}, rng_drift, 1'b0};
    wire [18:0] walk_high  = {rng_drift[17], rng_drift} + {{3{walk_short[20]}}, walk_short[20:5]};
    wire [23:0] walk       = {walk_high, walk_short[4:0]};
    wire [31:0] rng_alpha  = {rng_backoff + {{8{walk[23]}}, walk[23:21]}, walk[20:0]};

    // WRITE DATA
    // Every source holds its record until both words are written, so each word is picked
    // straight from the sources. A ranging word is mostly constant. The six word selects
    // are one-hot and all low during the clear, which keeps the merge to an AND-OR per bit.
    reg wr_rng, wr_loop, wr_host;

    wire sel_rng_lower  = take_rng;
    wire sel_loop_lower = take_loop;
    wire sel_host_lower = take_host;
    wire sel_rng_upper  = wr_second && wr_rng;
    wire sel_loop_upper = wr_second && wr_loop;
    wire sel_host_upper = wr_second && wr_host;

    always @* begin
        mem_wr      = 1'b0;
        mem_wr_addr = 9'd0;
        mem_wr_data = ({88{sel_rng_lower}}  & {rng_eps, rng_tref, 32'd0})
                    | ({88{sel_rng_upper}}  & {3'd0, rng_drift, 1'b1, 2'd0, 32'd0, rng_alpha})
                    | ({88{sel_loop_lower}} & lu_wr_record[87:0])
                    | ({88{sel_loop_upper}} & {3'd0, lu_wr_record[172:88]})
                    | ({88{sel_host_lower}} & {staged_eps, staged_tref, staged_theta})
                    | ({88{sel_host_upper}} & {3'd0, staged_drift, host_flags[0], host_flags[2:1], staged_dalpha,
                                               staged_alpha});
        if (rs_clearing) begin
            mem_wr      = 1'b1;
            mem_wr_addr = {clear_count[7:0], 1'b1};
        end else if (wr_second) begin
            mem_wr      = 1'b1;
            mem_wr_addr = {wr_modem, 1'b1};
        end else if (take_any) begin
            mem_wr      = 1'b1;
            mem_wr_addr = {take_modem, 1'b0};
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wr_second <= 1'b0;
            wr_modem  <= 8'd0;
            wr_rng    <= 1'b0;
            wr_loop   <= 1'b0;
            wr_host   <= 1'b0;
            lu_wr_ack <= 1'b0;
        end else begin
            wr_second <= take_any;
            lu_wr_ack <= wr_second && wr_loop;
            if (take_any) begin
                wr_modem <= take_modem;
                wr_rng   <= take_rng;
                wr_loop  <= take_loop;
                wr_host  <= take_host;
            end
        end

    wire loop_done = wr_second && wr_loop;

    // RANGING RESULTS
    // Two entries, each written only from the correlator, with the head picked by pointer.
    // The angle is stored as zero without a detection, which also makes eps_found zero.
    reg  [75:0] rr_queue [0:1];
    reg   [1:0] rr_count;
    reg         rr_read, rr_write;
    wire [75:0] rr_head = rr_queue[rr_read];

    wire [15:0] head_frame  = rr_head[15:0];
    wire  [7:0] head_owner  = rr_head[23:16];
    wire        head_found  = rr_head[24];
    wire  [9:0] head_tau    = rr_head[34:25];
    wire [15:0] head_lm     = rr_head[50:35];
    wire [23:0] head_phi    = rr_head[74:51];
    wire        head_cand   = rr_head[75];

    wire [15:0] tag_frame   = r_tag[15:0];
    wire [15:0] frame_ahead = tag_frame - head_frame;
    wire        symbol7     = r_symbol_done && r_tag[18:16] == 3'd7 && rr_count != 2'd0;
    wire        apply       = symbol7 && frame_ahead == 16'd0 && !rng_valid;
    wire        stale       = symbol7 && frame_ahead != 16'd0 && !frame_ahead[15];
    wire        pop         = apply || stale;
    wire        push        = rr_valid && (rr_count != 2'd2 || pop);

    wire [31:0] t_next    = r_tag[62:31] + 32'd2048 + ({22'd0, r_tag[20:19] == 2'd2, r_tag[20:19] == 2'd1,
                                                         r_tag[20:19] == 2'd0, 7'd0});
    wire [23:0] eps_found = ($signed(head_phi) + 24'sd1) >>> 1;
    wire [10:0] backoff   = 11'd0 - (11'd64 + {head_tau[9], head_tau});

    // A push into a full queue that pops in the same clock overwrites the head being applied.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rr_count    <= 2'd0;
            rr_read     <= 1'b0;
            rr_write    <= 1'b0;
            rr_queue[0] <= 76'd0;
            rr_queue[1] <= 76'd0;
        end else begin
            if (push) begin
                rr_queue[rr_write] <= {rr_candidate, rr_detected ? rr_phi : 24'd0, rr_lm, rr_tau, rr_detected,
                                       rr_owner, rr_frame};
                rr_write           <= !rr_write;
            end
            if (pop)
                rr_read <= !rr_read;
            rr_count <= rr_count + {1'b0, push} - {1'b0, pop};
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rs_res_valid <= 1'b0;
            rs_res_data  <= 128'd0;
        end else begin
            rs_res_valid <= apply;
            if (apply)
                rs_res_data <= {{8{head_phi[23]}}, head_phi, {8{eps_found[23]}}, eps_found,
                                head_found, head_cand, 4'd0, head_tau, head_lm,
                                RANGING_TYPE, LANE_ID, 3'd7, head_owner, head_frame[14:0]};
        end

    // HOST PORT
    reg         req_busy;
    reg         req_we;
    reg   [7:0] req_modem;
    reg   [2:0] req_word;
    reg  [31:0] req_wdata;

    wire        host_good = host_offset[15:13] == 3'd0 && host_offset[4:2] != 3'd7;
    wire [172:0] snapshot = {snap_upper, snap_lower};
    wire        commit_host = req_busy && req_we && req_word == 3'd5 && !host_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            req_busy      <= 1'b0;
            req_we        <= 1'b0;
            req_modem     <= 8'd0;
            req_word      <= 3'd0;
            req_wdata     <= 32'd0;
            snap_wait     <= 1'b0;
            snap_modem    <= 8'd0;
            staged_theta  <= 32'd0;
            staged_tref   <= 32'd0;
            staged_eps    <= 24'd0;
            staged_alpha  <= 32'd0;
            staged_dalpha <= 32'd0;
            staged_drift  <= 18'd0;
            host_ack      <= 1'b0;
            host_err      <= 1'b0;
            host_rdata    <= 32'd0;
        end else begin
            host_ack   <= 1'b0;
            host_err   <= 1'b0;

            if (host_req) begin
                if (rs_clearing || !host_good) begin
                    host_ack <= 1'b1;
                    host_err <= 1'b1;
                end else begin
                    req_busy  <= 1'b1;
                    req_we    <= host_we;
                    req_modem <= host_offset[12:5];
                    req_word  <= host_offset[4:2];
                    req_wdata <= host_wdata;
                    if (!host_we && host_offset[4:2] == 3'd0) begin
                        snap_wait  <= 1'b1;
                        snap_modem <= host_offset[12:5];
                    end
                end
            end

            if (snap_go && snap_second)
                snap_wait <= 1'b0;

            if (req_busy && req_we && !host_valid) begin
                case (req_word)
                    3'd0: staged_theta  <= req_wdata;
                    3'd1: staged_tref   <= req_wdata;
                    3'd2: staged_eps    <= req_wdata[23:0];
                    3'd3: staged_alpha  <= req_wdata;
                    3'd4: staged_dalpha <= req_wdata;
                    3'd6: staged_drift  <= req_wdata[17:0];
                    default: ;
                endcase
                req_busy <= 1'b0;
                host_ack <= 1'b1;
            end

            if (req_busy && !req_we && !snap_wait && !snap_data) begin
                req_busy <= 1'b0;
                host_ack <= 1'b1;
                case (req_word)
                    3'd0: host_rdata <= snapshot[31:0];
                    3'd1: host_rdata <= snapshot[63:32];
                    3'd2: host_rdata <= {{8{snapshot[87]}}, snapshot[87:64]};
                    3'd3: host_rdata <= snapshot[119:88];
                    3'd4: host_rdata <= snapshot[151:120];
                    3'd5: host_rdata <= {29'd0, snapshot[153:152], snapshot[154]};
                    default: host_rdata <= {{14{snapshot[172]}}, snapshot[172:155]};
                endcase
            end
        end

    // SLOTS
    wire rng_new  = apply && head_found;
    wire loop_new = lu_wr;
    wire host_new = commit_host;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rng_valid     <= 1'b0;
            loop_valid    <= 1'b0;
            host_valid    <= 1'b0;
            rng_modem     <= 8'd0;
            host_modem    <= 8'd0;
            rng_tref      <= 32'd0;
            rng_eps       <= 24'd0;
            rng_backoff   <= 11'd0;
            rng_code      <= 2'd0;
            rng_fetch     <= 1'b0;
            rng_have      <= 1'b0;
            rng_behind    <= 1'b0;
            host_behind   <= 1'b0;
            host_flags    <= 3'd0;
            older_rl      <= 1'b0;
            older_rh      <= 1'b0;
            older_lh      <= 1'b0;
        end else begin
            if (take_rng)
                rng_valid <= 1'b0;
            if (take_loop)
                loop_valid <= 1'b0;
            if (take_host)
                host_valid <= 1'b0;

            if (rng_new) begin
                rng_valid   <= 1'b1;
                rng_modem   <= head_owner;
                rng_tref    <= t_next;
                rng_eps     <= eps_found;
                rng_backoff <= backoff;
                rng_code    <= r_tag[20:19];
            end
            if (loop_new)
                loop_valid <= 1'b1;
            if (host_new) begin
                host_valid <= 1'b1;
                host_modem <= req_modem;
                host_flags <= req_wdata[2:0];
            end

            // drift read back one clock after rng_go
            rng_fetch <= rng_go;
            if (rng_fetch)
                rng_have <= 1'b1;
            if (take_rng)
                rng_have <= 1'b0;

            // A slot that arrives while the loop holds a record, or a host write
            // in the clock of lu_rd, is behind that loop commit. It waits for
            // it only if the records match.
            if (rng_new)
                rng_behind <= lock_valid && !loop_done;
            else if (loop_done)
                rng_behind <= 1'b0;
            if (host_new)
                host_behind <= (lock_valid && !loop_done) || lu_rd;
            else if (loop_done)
                host_behind <= 1'b0;

            // arrival order, ties taken as ranging, loop, host
            if (rng_new)
                older_rl <= !(loop_valid && !take_loop);
            else if (loop_new)
                older_rl <= 1'b1;
            if (rng_new)
                older_rh <= !(host_valid && !take_host);
            else if (host_new)
                older_rh <= 1'b1;
            if (loop_new)
                older_lh <= !(host_valid && !take_host);
            else if (host_new)
                older_lh <= 1'b1;
        end

    // The kept drift has no reset, so that an unranged record clears it
    // through the flip-flops' own synchronous reset.
    always @(posedge clk)
        if (rng_fetch)
            rng_drift <= mem_rd_data[66] ? mem_rd_data[84:67] : 18'd0;

    // LOCK, MARKS AND HAZARDS
    reg [1:0] free_mark;
    reg       mark_free;
    reg [3:0] mark_hit;
    integer   n, m, r;

    always @* begin
        free_mark = 2'd0;
        mark_free = 1'b0;
        for (n = 3; n >= 0; n = n - 1)
            if (!mark_valid[n]) begin
                free_mark = n[1:0];
                mark_free = 1'b1;
            end
        for (n = 0; n < 4; n = n + 1)
            mark_hit[n] = mark_valid[n] && mark_modem[n] == rs_rd_modem;
    end

    // the first mark of the written modem is cleared
    reg [3:0] mark_done;

    always @* begin
        mark_done = 4'd0;
        for (m = 3; m >= 0; m = m - 1)
            if (mark_valid[m] && mark_modem[m] == wr_modem) begin
                mark_done    = 4'd0;
                mark_done[m] = loop_done;
            end
    end

    wire hazard = rs_rd && mark_hit != 4'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lock_valid <= 1'b0;
            mark_valid <= 4'd0;
            for (r = 0; r < 4; r = r + 1)
                mark_modem[r] <= 8'd0;
            hazard_count <= 32'd0;
        end else begin
            if (lu_rd)
                lock_valid <= 1'b1;
            else if (loop_done)
                lock_valid <= 1'b0;

            mark_valid <= mark_valid & ~mark_done;
            if (cr_valid && mark_free) begin
                mark_valid[free_mark] <= 1'b1;
                mark_modem[free_mark] <= cr_modem;
            end

            if (hazard_count_clr)
                hazard_count <= {31'd0, hazard};
            else if (hazard)
                hazard_count <= hazard_count + 32'd1;
        end

endmodule
