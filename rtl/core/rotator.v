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
    input        [154:0] rs_rd_record,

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
    // least four clocks apart, so at most four are in flight.
    localparam OUT = 15;

    // STAGE FLAGS
    reg [OUT:1]  v;             // bin present
    reg [OUT:2]  grp;           // first bin of a group, record read
    reg [OUT:2]  cand;          // owned bin of a valid data frame
    reg [9:2]    wrap;          // group continues across bin 1024
    reg [OUT:10] rot;           // rotated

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
            wrap <= 8'd0;
        end else begin
            v    <= {v[OUT-1:1], f_valid};
            grp  <= {grp[OUT-1:2], grp1};
            cand <= {cand[OUT-1:2], v[1] & cand1};
            wrap <= {wrap[8:2], wrap1};
        end

    // BIN QUEUE
    // Written at stage 1 and read at stages 13 to 15. Bins are four clocks
    // apart, so one read pointer serves the multiply and the outputs.
    reg  [66:0] queue [0:3];
    reg   [1:0] queue_wr, queue_rd;

    always @(posedge clk)
        if (v[1])
            queue[queue_wr] <= {km1, last1, owner1, xq1, xi1, bin1};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_wr <= 2'd0;
            queue_rd <= 2'd0;
        end else begin
            if (v[1])
                queue_wr <= queue_wr + 2'd1;
            if (v[OUT])
                queue_rd <= queue_rd + 2'd1;
        end

    wire [66:0] entry = queue[queue_rd];

    // RECORD
    reg  [154:0] record;
    reg   [10:0] group_bin;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            record <= 155'd0;
        else if (rs_rd_valid)
            record <= rs_rd_record;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            group_bin <= 11'd0;
        else if (grp1)
            group_bin <= bin1;

    wire [31:0] theta_ref = record[31:0];
    wire [31:0] t_ref     = record[63:32];
    wire [23:0] eps21     = record[87:64];
    wire [31:0] alpha     = record[119:88];
    wire [31:0] dalpha    = record[151:120];
    wire  [1:0] stage     = record[153:152];
    wire        ranged    = record[154];

    // GROUP PHASE
    // rho = theta_ref + eps21 * (t_start - t_ref) + k * alpha, modulo 2^32,
    // from five 16-bit partial products on two multipliers over three clocks.
    // The operands are left free outside stages 5 to 7, so the second
    // multiplier always takes k and each port selects from two values only.
    reg  [31:0] elapsed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            elapsed <= 32'd0;
        else if (grp[4])
            elapsed <= t_start - (rs_rd_valid ? rs_rd_record[63:32] : t_ref);

    wire [31:0] eps32 = {{8{eps21[23]}}, eps21};
    wire [17:0] k18   = {{7{group_bin[10]}}, group_bin};

    wire signed [17:0] pa0 = grp[7] ? {2'b00, eps32[31:16]} : {2'b00, eps32[15:0]};
    wire signed [17:0] pb0 = grp[6] ? {2'b00, elapsed[31:16]} : {2'b00, elapsed[15:0]};
    wire signed [17:0] pa1 = k18;
    wire signed [17:0] pb1 = grp[5] ? {2'b00, alpha[15:0]} : {2'b00, alpha[31:16]};
    reg  signed [31:0] pp0, pp1;       // products modulo 2^32

    always @(posedge clk) begin
        pp0 <= pa0 * pb0;
        pp1 <= pa1 * pb1;
    end

    reg  [31:0] group_rho;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            group_rho <= 32'd0;
        else if (grp[6])
            group_rho <= theta_ref + pp0[31:0] + pp1[31:0];
        else if (grp[7])
            group_rho <= group_rho + {pp0[15:0] + pp1[15:0], 16'd0};
        else if (grp[8])
            group_rho <= group_rho + {pp0[15:0], 16'd0};

    // BIN PHASE
    reg  [31:0] rho_prev;
    reg  [31:0] alpha_group;
    reg         ranged_group;

    wire [31:0] rho_step = rho_prev + alpha_group;
    wire [31:0] rho9     = grp[9]  ? group_rho :
                           wrap[9] ? rho_step - {alpha_group[20:0], 11'd0} :
                                     rho_step;
    wire        rot9     = cand[9] & (grp[9] ? ranged : ranged_group);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rho_prev     <= 32'd0;
            alpha_group  <= 32'd0;
            ranged_group <= 1'b0;
        end else begin
            if (cand[9])
                rho_prev <= rho9;
            if (grp[9]) begin
                alpha_group  <= alpha;
                ranged_group <= ranged;
            end
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rot <= {(OUT-9){1'b0}};
        else
            rot <= {rot[OUT-1:10], rot9};

    // SINE TABLE
    reg  [11:0] idx;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            idx <= 12'd0;
        else if (v[9])
            idx <= rho9[31:20] + {11'd0, rho9[19]};

    // Sine at stage 10, cosine at stage 11 and the negated sine at stage 12,
    // so that both outputs come from one sum of two products.
    wire  [1:0] quadrant = v[11] ? idx[11:10] + 2'd1 : idx[11:10];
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
        .rd_en_n (~(v[10] | v[11] | v[12])),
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
            if (v[10] || v[11] || v[12]) begin
                peak   <= quadrant[0] && offset == 10'd0;
                negate <= quadrant[1] ^ v[12];
            end
            if (v[11] || v[13])
                sin_val <= table_val;
            if (v[12])
                cos_val <= table_val;
        end

    // COMPLEX MULTIPLY
    // One bin uses both multipliers for two clocks, I products at stage 13
    // and Q products at stage 14, when sin_val already holds the negated sine.
    wire signed [17:0] xi = entry[28:11];
    wire signed [17:0] xq = entry[46:29];

    wire signed [17:0] ma0 = v[13] ? xi : xq;
    wire signed [17:0] ma1 = v[13] ? xq : xi;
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
        else if (v[14])
            out_i <= product;

    // GROUP FIELDS AT THE OUTPUT
    // Taken from the record at stage 14 of a group's first bin. The previous
    // group's bins have left by then and the next record is at least 64
    // clocks away.
    reg   [1:0] stage_group;
    reg  [31:0] dalpha_group;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_group  <= 2'd0;
            dalpha_group <= 32'd0;
        end else if (grp[OUT-1]) begin
            stage_group  <= stage;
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
