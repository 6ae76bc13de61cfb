// Subcarrier rotator, turning each owned bin back by its modem's phase.
module rotator #(
    parameter SINE_FILE = "rtl/gen/sine_q15.hex"
) (
    input                clk,
    input                rst_n,

    input                f_valid,
    input         [10:0] f_bin,
    input         [17:0] f_i,
    input         [17:0] f_q,
    input         [72:0] f_tag,

    output         [2:0] mr_slot,
    output         [6:0] mr_minislot,
    input         [20:0] mr_entry,

    output reg           rs_rd,
    output reg     [7:0] rs_rd_modem,
    input                rs_rd_valid,
    input        [172:0] rs_rd_record,

    output reg           r_valid,
    output reg    [10:0] r_bin,
    output reg    [17:0] r_i,
    output reg    [17:0] r_q,
    output reg    [72:0] r_tag,
    output reg           r_eligible,
    output reg     [7:0] r_owner,
    output reg           r_last,
    output reg    [10:0] r_km,
    output reg     [1:0] r_stage,
    output reg    [31:0] r_dalpha,
    output reg           r_symbol_done
);

    // Stage numbers below count clocks from the f_valid cycle. Bins are at
    // least four clocks apart, so at most five are in flight.
    localparam BIN = 11;        // bin phase
    localparam OUT = 17;

    // STAGE FLAGS
    reg [OUT:1]   v;            // bin present
    reg [OUT:2]   grp;          // group phase formed for this bin
    reg [OUT:2]   cand;         // owned bin of a valid data frame
    reg [OUT:BIN+1] rot;        // rotated

    // MAP LOOKUP
    assign mr_slot     = f_tag[2:0];
    assign mr_minislot = {~f_bin[10], f_bin[9:4]};

    reg  [72:0] tag_in;
    reg  [10:0] bin1;
    reg  [17:0] xi1, xq1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_in <= 73'd0;
            bin1   <= 11'd0;
            xi1    <= 18'd0;
            xq1    <= 18'd0;
        end else if (f_valid) begin
            tag_in <= f_tag;
            bin1   <= f_bin;
            xi1    <= f_i;
            xq1    <= f_q;
        end

    wire        page_valid = tag_in[21];
    wire        ranging    = tag_in[22];
    wire [31:0] t_start    = tag_in[62:31];

    wire        owned1 = page_valid & mr_entry[20];
    wire  [7:0] owner1 = owned1 ? mr_entry[19:12] : 8'd0;
    wire        last1  = owned1 & mr_entry[11];
    wire [10:0] km1    = owned1 ? mr_entry[10:0] : 11'd0;
    wire        cand1  = owned1 & ~ranging;

    // GROUP START
    reg        prev_cand;
    reg  [7:0] prev_owner;

    wire slot_start = bin1[3:0] == 4'd0;
    wire same_group = prev_cand && prev_owner == owner1 && bin1 != 11'd0;
    wire grp1       = v[1] & cand1 & slot_start & ~same_group;

    // k jumps from 1,023 to -1,024 at bin 1,024. A group that runs across it
    // forms its phase again there from the same record, without a read.
    wire wrap1      = v[1] & cand1 & ~grp1 & bin1 == 11'd1024;

    // The record read leaves from a register, one clock after the group
    // start, so the map memory's output never reaches the ranging state's
    // arbitration in the same clock. The record then arrives at stage 4,
    // where t_ref is taken straight from the read data.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rs_rd       <= 1'b0;
            rs_rd_modem <= 8'd0;
        end else begin
            rs_rd       <= grp1;
            rs_rd_modem <= owner1;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            prev_cand  <= 1'b0;
            prev_owner <= 8'd0;
        end else if (v[1] && slot_start) begin
            prev_cand  <= cand1;
            prev_owner <= owner1;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            v    <= {OUT{1'b0}};
            grp  <= {(OUT-1){1'b0}};
            cand <= {(OUT-1){1'b0}};
        end else begin
            v    <= {v[OUT-1:1], f_valid};
            grp  <= {grp[OUT-1:2], grp1 | wrap1};
            cand <= {cand[OUT-1:2], v[1] & cand1};
        end

    // BIN QUEUE
    // Written at stage 1 and read at stages 15 to 17. Bins are four clocks
    // apart, so one read pointer serves the multiply and the outputs.
    reg  [66:0] queue [0:7];
    reg   [2:0] queue_wr, queue_rd;

    always @(posedge clk)
        if (v[1])
            queue[queue_wr] <= {km1, last1, owner1, xq1, xi1, bin1};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_wr <= 3'd0;
            queue_rd <= 3'd0;
        end else begin
            if (v[1])
                queue_wr <= queue_wr + 3'd1;
            if (v[OUT])
                queue_rd <= queue_rd + 3'd1;
        end

    wire [66:0] entry = queue[queue_rd];

    // RECORD
    reg  [172:0] record;
    reg   [11:0] group_k;           // k - 1 of the last minislot start

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            record <= 173'd0;
        else if (rs_rd_valid)
            record <= rs_rd_record;

    // Taken at every minislot start, so that the map entry does not reach
    // its enable. A phase starts only there, and it uses group_k before the
    // next minislot starts. k - 1 then ends in four ones.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            group_k <= 12'd0;
        else if (v[1] && slot_start)
            group_k <= {{bin1[10], bin1[10:4]} - 8'd1, 4'hF};

    wire [31:0] theta_ref = record[31:0];
    wire [31:0] t_ref     = record[63:32];
    wire [23:0] eps21     = record[87:64];
    wire [31:0] alpha     = record[119:88];
    wire [31:0] dalpha    = record[151:120];
    wire  [1:0] stage     = record[153:152];
    wire        ranged    = record[154];
    wire [17:0] drift     = record[172:155];

    // ELAPSED TIME
    reg  [31:0] elapsed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            elapsed <= 32'd0;
        else if (grp[4])
            elapsed <= t_start - (rs_rd_valid ? rs_rd_record[63:32] : t_ref);

    // |elapsed| >= 2^17 and >= 2^20, and elapsed = -2^31
    wire low_zero    = elapsed[16:0] == 17'd0;
    wire mid_zero    = elapsed[19:17] == 3'd0;
    wire far17       = elapsed[31] ? (~&elapsed[30:17] | low_zero) : |elapsed[30:17];
    wire far20       = elapsed[31] ? (~&elapsed[30:20] | (mid_zero & low_zero)) : |elapsed[30:20];
    wire elapsed_min = elapsed[31] & elapsed[30:20] == 11'd0 & mid_zero & low_zero;

    // GROUP PHASE
    // rho = theta_ref + eps21 * elapsed + k * alpha_x, modulo 2^32, with
    // alpha_x = alpha + rnd(drift * elapsed, 9). The first multiplier forms
    // drift * elapsed from an unsigned low and a signed high half of
    // elapsed (stages 5, 6) and then eps21 * elapsed (stages 7 to 9). The
    // second takes k - 1 against the halves of alpha_x (stages 8, 9). The
    // operands are left free outside these stages, so each port selects
    // from at most three values.
    wire [17:0] eps_low   = {2'b00, eps21[15:0]};
    wire [17:0] eps_high  = {{10{eps21[23]}}, eps21[23:16]};
    wire [17:0] time_low  = {2'b00, elapsed[15:0]};
    wire [17:0] time_high = {{2{elapsed[31]}}, elapsed[31:16]};

    reg  [31:0] alpha_group;           // alpha_x
    reg         far_min;                // elapsed = -2^31, one clock late

    // At elapsed = -2^31 the low half is zero and takes the place of the
    // high half, so both drift products vanish and alpha_x = alpha. The test
    // is registered because its zero detection would otherwise lie in front
    // of the multiplier.
    wire signed [17:0] pa0 = grp[5] | grp[6] ? drift : grp[8] ? eps_high : eps_low;
    wire signed [17:0] pb0 = grp[6] & ~far_min | grp[7] ? time_high : time_low;
    wire signed [17:0] pa1 = {{6{group_k[11]}}, group_k};
    wire signed [17:0] pb1 = grp[9] ? {2'b00, alpha_group[15:0]} : {2'b00, alpha_group[31:16]};
    reg  signed [33:0] pp0;
    reg  signed [31:0] pp1;             // modulo 2^32
    reg         [33:0] pp0_last;        // previous clock's product

    always @(posedge clk) begin
        pp0      <= pa0 * pb0;
        pp1      <= pa1 * pb1;
        pp0_last <= pp0;
        far_min  <= elapsed_min;
    end

    // Sums of three or more terms are chains of two-input adders, the later
    // ones starting above a bit that is formed apart, which keeps synthesis
    // from building them as carry-save trees. The rounding bit of
    // drift * elapsed enters as the carry.
    wire [31:0] alpha_drift = alpha + {{7{pp0_last[33]}}, pp0_last[33:9]} + {31'd0, pp0_last[8]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            alpha_group <= 32'd0;
        else if (grp[7])
            alpha_group <= {alpha_drift[31:7] + pp0[24:0], alpha_drift[6:0]};

    // upper halves of eps21 * elapsed and k * alpha_x
    wire [15:0] upper_two = pp0_last[15:0] + pp0[15:0];
    reg  [15:0] upper_sum;

    always @(posedge clk)
        upper_sum <= {upper_two[15:1] + pp1[15:1] + {14'd0, upper_two[0] & pp1[0]}, upper_two[0] ^ pp1[0]};

    // BIN PHASE
    // rho_prev holds the phase of the group's bin before the first, so every
    // bin adds alpha_x. The previous group's bins have left stage 11 before
    // stage 7 of a new group.
    wire [31:0] rho_theta = theta_ref + pp0[31:0];
    wire [31:0] rho_lower = {rho_theta[31:1] + pp1[31:1] + {30'd0, rho_theta[0] & pp1[0]}, rho_theta[0] ^ pp1[0]};
    wire [31:0] rho_group = {rho_lower[31:16] + upper_sum, rho_lower[15:0]};

    reg  [31:0] rho_prev;
    reg         ranged_group;

    wire [31:0] rho_step = rho_prev + alpha_group;
    wire        rot_bin  = cand[BIN] & (grp[BIN] ? ranged : ranged_group);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rho_prev     <= 32'd0;
            ranged_group <= 1'b0;
        end else begin
            if (grp[BIN-1])
                rho_prev <= rho_group;
            else if (cand[BIN])
                rho_prev <= rho_step;
            if (grp[BIN])
                ranged_group <= ranged;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rot <= {(OUT-BIN){1'b0}};
        else
            rot <= {rot[OUT-1:BIN+1], rot_bin};

    // SINE TABLE
    reg  [11:0] idx;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            idx <= 12'd0;
        else if (v[BIN])
            idx <= rho_step[31:20] + {11'd0, rho_step[19]};

    // Sine at stage 12, cosine at stage 13 and the negated sine at stage 14,
    // so that both outputs come from one sum of two products.
    wire  [1:0] quadrant = v[BIN+2] ? idx[11:10] + 2'd1 : idx[11:10];
    wire  [9:0] offset   = idx[9:0];
    wire  [9:0] rom_addr = quadrant[0] ? 10'd0 - offset : offset;
    wire [15:0] rom_data;

    rom_1p #(
        .DEPTH (1024),
        .WIDTH (16),
        .AW    (10),
        .INIT  (SINE_FILE)
    ) sine_rom (
        .clk     (clk),
        .rd_en_n (~(v[BIN+1] | v[BIN+2] | v[BIN+3])),
        .rd_addr (rom_addr),
        .rd_data (rom_data)
    );

    reg         peak, negate;    // quadrant of the read in flight
    reg  signed [16:0] sin_val, cos_val;

    wire [15:0] magnitude = peak ? 16'd32767 : rom_data;
    wire signed [16:0] table_val = negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            peak    <= 1'b0;
            negate  <= 1'b0;
            sin_val <= 17'sd0;
            cos_val <= 17'sd0;
        end else begin
            if (v[BIN+1] || v[BIN+2] || v[BIN+3]) begin
                peak   <= quadrant[0] && offset == 10'd0;
                negate <= quadrant[1] ^ v[BIN+3];
            end
            if (v[BIN+2] || v[BIN+4])
                sin_val <= table_val;
            if (v[BIN+3])
                cos_val <= table_val;
        end

    // COMPLEX MULTIPLY
    // One bin uses both multipliers for two clocks, I products at stage 15
    // and Q products at stage 16, when sin_val already holds the negated sine.
    wire signed [17:0] xi = entry[28:11];
    wire signed [17:0] xq = entry[46:29];

    wire signed [17:0] ma0 = v[BIN+4] ? xi : xq;
    wire signed [17:0] ma1 = v[BIN+4] ? xq : xi;
    reg  signed [34:0] mp0, mp1;

    always @(posedge clk) begin
        mp0 <= ma0 * cos_val;
        mp1 <= ma1 * sin_val;
    end

    wire signed [34:0] sum     = mp0 + mp1;
    wire signed [19:0] rounded = sum[34:15] + {19'd0, sum[14]};
    wire        [17:0] product = rounded > 20'sd131071  ? 18'h1FFFF :
                                 rounded < -20'sd131072 ? 18'h20000 : rounded[17:0];

    reg  [17:0] out_i;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            out_i <= 18'd0;
        else if (v[OUT-1])
            out_i <= product;

    // GROUP FIELDS AT THE OUTPUT
    // Taken from the record at stage 16 of a group's first bin, with the
    // stage capped by the elapsed time. The previous group's bins have left
    // by then and the next record is at least 64 clocks away.
    reg   [1:0] stage_group;
    reg  [31:0] dalpha_group;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_group  <= 2'd0;
            dalpha_group <= 32'd0;
        end else if (grp[OUT-1]) begin
            stage_group  <= far20 ? 2'd0 : far17 ? {1'b0, |stage} : stage;
            dalpha_group <= dalpha;
        end

    // OUTPUT
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            r_valid       <= 1'b0;
            r_bin         <= 11'd0;
            r_i           <= 18'd0;
            r_q           <= 18'd0;
            r_tag         <= 73'd0;
            r_eligible    <= 1'b0;
            r_owner       <= 8'd0;
            r_last        <= 1'b0;
            r_km          <= 11'd0;
            r_stage       <= 2'd0;
            r_dalpha      <= 32'd0;
            r_symbol_done <= 1'b0;
        end else begin
            r_valid       <= v[OUT];
            r_symbol_done <= r_valid && r_bin == 11'd2047;
            if (v[OUT]) begin
                r_bin      <= entry[10:0];
                r_i        <= rot[OUT] ? out_i : entry[28:11];
                r_q        <= rot[OUT] ? product : entry[46:29];
                r_owner    <= entry[54:47];
                r_last     <= entry[55];
                r_km       <= entry[66:56];
                r_eligible <= rot[OUT];
                r_stage    <= cand[OUT] ? stage_group  : 2'd0;
                r_dalpha   <= cand[OUT] ? dalpha_group : 32'd0;
                if (entry[10:0] == 11'd0)
                    r_tag <= tag_in;
            end
        end

endmodule
