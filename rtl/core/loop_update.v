// Loop update: pilot angles to a committed ranging record, once per modem and symbol.
module loop_update #(
    parameter LANE = 0
) (
    input                clk,
    input                rst_n,

    input                cr_valid,
    input          [7:0] cr_modem,
    input         [39:0] cr_zstep_i,
    input         [39:0] cr_zstep_q,
    input         [39:0] cr_zslope_i,
    input         [39:0] cr_zslope_q,
    input          [8:0] cr_nstep,
    input          [8:0] cr_nslope,
    input          [1:0] cr_stage,
    input         [10:0] cr_km,
    input          [1:0] cr_lprev,
    input         [72:0] cr_tag,

    input         [11:0] loop_gains,   // [3:0] G_A, [7:4] G_F, [11:8] G_D

    output               loop_cordic_req,
    output signed [19:0] loop_cordic_x,
    output signed [19:0] loop_cordic_y,
    input                loop_cordic_done,
    input  signed [23:0] cordic_phi,

    output reg           lu_rd,
    output reg     [7:0] lu_modem,
    input                lu_rd_valid,
    input        [172:0] lu_record,
    output reg           lu_wr,
    output reg   [172:0] lu_wr_record,
    input                lu_wr_ack,

    output reg           lu_res_valid,
    output reg   [127:0] lu_res_data,

    input                commit_count_clr,
    output reg    [31:0] commit_count
);

    localparam [3:0] COMMIT_TYPE = 4'd1;
    localparam [1:0] LANE_ID     = LANE;

    // REQUEST QUEUE
    // LUT RAM rows, at most five in use: the record stage, the angles, the slope
    // normaliser and two waiting. Counters run modulo 16 and the row is their low three bits.
    reg  [3:0] written;      // requests accepted
    reg  [3:0] finished;     // requests written back
    reg  [3:0] slope_loads;  // requests loaded into the slope normaliser
    reg  [3:0] step_loads;   // requests loaded into the step normaliser

    wire [3:0] waiting = written - slope_loads;
    wire       slope_load;
    wire       push = cr_valid && (waiting < 4'd2 || slope_load);

    // {t_start, symbol, frame[14:0], lprev, km, stage, nslope >= 16, nslope > 0, nstep > 0, modem}
    reg  [75:0] field_ram [0:7];
    reg  [79:0] slope_ram [0:7];
    reg  [79:0] step_ram  [0:7];

    always @(posedge clk)
        if (push) begin
            field_ram[written[2:0]] <= {cr_tag[62:31], cr_tag[18:16], cr_tag[14:0], cr_lprev, cr_km, cr_stage,
                                        cr_nslope >= 9'd16, cr_nslope != 9'd0, cr_nstep != 9'd0, cr_modem};
            slope_ram[written[2:0]] <= {cr_zslope_q, cr_zslope_i};
            step_ram[written[2:0]]  <= {cr_zstep_q, cr_zstep_i};
        end

    wire [79:0] slope_sums = slope_ram[slope_loads[2:0]];
    wire [79:0] step_sums  = step_ram[step_loads[2:0]];
    wire [75:0] fields     = field_ram[finished[2:0]];

    wire        [7:0]  modem       = fields[7:0];
    wire               nstep_any   = fields[8];
    wire               nslope_any  = fields[9];
    wire               nslope_many = fields[10];
    wire        [1:0]  stage       = fields[12:11];
    wire signed [10:0] km          = fields[23:13];
    wire        [1:0]  lprev       = fields[25:24];
    wire        [14:0] frame       = fields[40:26];
    wire        [2:0]  symbol      = fields[43:41];
    wire        [31:0] t_start     = fields[75:44];

    // NORMALISER
    // One normaliser takes the slope and then the step vector of each request. The
    // CORDIC works from a copy, so the normaliser can start on the next vector.
    reg                norm_full;
    reg                norm_step;       // the vector in the normaliser is a step sum
    reg                next_step;       // the next vector to load is a step sum
    wire               norm_ready;
    wire signed [19:0] norm_x, norm_y;
    wire               norm_load = !norm_full && (next_step || written != slope_loads);
    wire [79:0]        norm_sums = next_step ? step_sums : slope_sums;
    assign             slope_load = norm_load && !next_step;

    loop_norm u_norm (
        .clk   (clk),
        .load  (norm_load),
        .x_in  (norm_sums[39:0]),
        .y_in  (norm_sums[79:40]),
        .x_out (norm_x),
        .y_out (norm_y),
        .ready (norm_ready)
    );

    // ANGLES
    localparam [1:0] A_IDLE  = 2'd0;
    localparam [1:0] A_SLOPE = 2'd1;
    localparam [1:0] A_STEP  = 2'd2;
    localparam [1:0] A_HAND  = 2'd3;

    reg  [1:0]         angle_state;
    reg                step_wait;
    reg  signed [23:0] angle_slope, angle_step;
    reg  signed [19:0] angle_x, angle_y;
    wire               record_idle;

    wire   slope_ready     = norm_full && !norm_step && norm_ready;
    wire   step_ready      = norm_full && norm_step && norm_ready;
    wire   angle_start     = (angle_state == A_IDLE) && slope_ready;
    wire   step_take       = (angle_state == A_SLOPE && loop_cordic_done) || (angle_state == A_STEP && step_wait);
    assign loop_cordic_req = (angle_state == A_SLOPE) || (angle_state == A_STEP && !step_wait);
    assign loop_cordic_x   = angle_x;
    assign loop_cordic_y   = angle_y;
    wire   hand_over       = (angle_state == A_HAND) && record_idle;

    always @(posedge clk)
        if (angle_start || (step_take && step_ready)) begin
            angle_x <= norm_x;
            angle_y <= norm_y;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            written     <= 4'd0;
            slope_loads <= 4'd0;
            step_loads  <= 4'd0;
            norm_full   <= 1'b0;
            norm_step   <= 1'b0;
            next_step   <= 1'b0;
            angle_state <= A_IDLE;
            step_wait   <= 1'b0;
            angle_slope <= 24'sd0;
            angle_step  <= 24'sd0;
        end else begin
            if (push)
                written <= written + 4'd1;
            if (norm_load) begin
                norm_full <= 1'b1;
                norm_step <= next_step;
                next_step <= !next_step;
                if (next_step)
                    step_loads <= step_loads + 4'd1;
                else
                    slope_loads <= slope_loads + 4'd1;
            end
            if (angle_start || (step_take && step_ready))
                norm_full <= 1'b0;

            case (angle_state)
                A_IDLE:
                    if (angle_start)
                        angle_state <= A_SLOPE;

                A_SLOPE:
                    if (loop_cordic_done) begin
                        angle_slope <= cordic_phi;
                        angle_state <= A_STEP;
                        step_wait   <= !step_ready;
                    end

                A_STEP:
                    if (step_wait)
                        step_wait <= !step_ready;
                    else if (loop_cordic_done) begin
                        angle_step  <= cordic_phi;
                        angle_state <= A_HAND;
                    end

                default:
                    if (record_idle)
                        angle_state <= A_IDLE;
            endcase
        end

    // RECORD STAGE
    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_PRE   = 3'd1;
    localparam [2:0] S_READ  = 3'd2;
    localparam [2:0] S_POST  = 3'd3;
    localparam [2:0] S_WRITE = 3'd4;

    reg        [2:0]  state;
    reg        [2:0]  count;
    reg signed [23:0] held_slope, held_step;

    assign record_idle = (state == S_IDLE);

    // An angle without pairs is cleared as it is taken over, so phi_slope and
    // phi_step need no masking where they are used.
    always @(posedge clk) begin
        if (hand_over && !nslope_any)
            held_slope <= 24'sd0;
        else if (hand_over)
            held_slope <= angle_slope;
        if (hand_over && !nstep_any)
            held_step <= 24'sd0;
        else if (hand_over)
            held_step <= angle_step;
    end

    wire signed [23:0] phi_slope = held_slope;
    wire signed [23:0] phi_step  = held_step;

    // CORRECTIONS
    // rnd(x, G) is formed one bit per clock. x shifts right G times and the last bit
    // shifted out is added back. The slope shift starts at the hand-over and the
    // carrier shift after d_eps21, and the sequence waits for them only with large gains.
    wire [3:0] gain_alpha = loop_gains[3:0];
    wire [3:0] gain_eps   = loop_gains[7:4];
    wire [3:0] gain_drift = loop_gains[11:8];

    // Stage 3 is not produced by the loop and is taken as stage 2.
    wire [2:0]         slope_scale = (stage == 2'd0) ? 3'd7 : (stage == 2'd1) ? 3'd4 : 3'd1;
    wire signed [32:0] d_alpha     = $signed({{9{angle_slope[23]}}, angle_slope}) <<< slope_scale;
    wire [14:0]        recip       = (lprev == 2'd0) ? 15'd30840 : (lprev == 2'd1) ? 15'd29127 : 15'd26214;

    reg  signed [32:0] alpha_shift;
    reg         [3:0]  alpha_count;
    reg                alpha_carry;
    reg  signed [23:0] eps_shift;
    reg         [3:0]  eps_count;
    reg                eps_carry;
    reg  signed [23:0] d_eps21;
    reg  signed [27:0] drift_shift;
    reg         [4:0]  drift_count;
    reg                drift_carry;
    wire               alpha_busy = (alpha_count != 4'd0);
    wire               eps_load   = (state == S_PRE) && (count == 3'd4);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            alpha_count <= 4'd0;
            eps_count   <= 4'd0;
        end else begin
            if (hand_over)
                alpha_count <= gain_alpha;
            else if (alpha_busy)
                alpha_count <= alpha_count - 4'd1;
            if (eps_load)
                eps_count <= gain_eps;
            else if (eps_count != 4'd0)
                eps_count <= eps_count - 4'd1;
        end

    always @(posedge clk) begin
        if (hand_over && !nslope_any) begin
            alpha_shift <= 33'sd0;
            alpha_carry <= 1'b0;
        end else if (hand_over) begin
            alpha_shift <= d_alpha;
            alpha_carry <= 1'b0;
        end else if (alpha_busy) begin
            alpha_shift <= alpha_shift >>> 1;
            alpha_carry <= alpha_shift[0];
        end
        if (eps_load) begin
            eps_shift <= d_eps21;
            eps_carry <= 1'b0;
        end else if (eps_count != 4'd0) begin
            eps_shift <= eps_shift >>> 1;
            eps_carry <= eps_shift[0];
        end
    end

    // The slope shifter starts from zero without pairs, because rnd(0, G) = 0.
    wire [31:0] dalpha_new = alpha_shift[31:0] + {31'd0, alpha_carry};

    // SHARED MULTIPLIERS
    reg  signed [17:0] ma_0, mb_0, ma_1, mb_1;
    reg  signed [35:0] mp_0, mp_1;

    reg         [172:0] record;
    reg         [31:0]  elapsed;             // t_start - t_ref, taken with the record
    wire        [31:0]  theta_ref = record[31:0];
    wire signed [23:0]  eps21     = record[87:64];
    wire        [31:0]  alpha     = record[119:88];
    wire        [1:0]   stage_old = record[153:152];
    wire                ranged    = record[154];
    wire signed [17:0]  drift     = record[172:155];

    // RECORD READ
    // |elapsed| >= 2^17 and >= 2^20 cap the stage. At elapsed = -2^31 the
    // drift product's high half is not formed, so alpha_x = alpha.
    wire low_zero    = elapsed[16:0] == 17'd0;
    wire mid_zero    = elapsed[19:17] == 3'd0;
    wire far17       = elapsed[31] ? (~&elapsed[30:17] | low_zero) : |elapsed[30:17];
    wire far20       = elapsed[31] ? (~&elapsed[30:20] | (mid_zero & low_zero)) : |elapsed[30:20];
    wire elapsed_min = elapsed[31] & elapsed[30:20] == 11'd0 & mid_zero & low_zero;
    wire [1:0] stage_x = far20 ? 2'd0 : far17 ? {1'b0, |stage_old} : stage_old;
    wire next_symbol = elapsed == 32'd2048 + (32'd128 << lprev);

    always @(posedge clk) begin
        ma_0 <= 18'sd0;
        mb_0 <= 18'sd0;
        ma_1 <= 18'sd0;
        mb_1 <= 18'sd0;
        if (state == S_PRE && count == 3'd0) begin
            ma_0 <= {{6{phi_step[23]}}, phi_step[23:12]};
            mb_0 <= {3'd0, recip};
            ma_1 <= {6'd0, phi_step[11:0]};
            mb_1 <= {3'd0, recip};
        end
        if (state == S_PRE && count == 3'd1) begin
            ma_0 <= {{7{km[10]}}, km};
            mb_0 <= {1'b0, dalpha_new[16:0]};
            ma_1 <= {{7{km[10]}}, km};
            mb_1 <= {3'd0, dalpha_new[31:17]};
        end
        if (state == S_PRE && count == 3'd2) begin
            ma_0 <= {{6{phi_slope[23]}}, phi_slope[23:12]};
            mb_0 <= {3'd0, recip};
            ma_1 <= {6'd0, phi_slope[11:0]};
            mb_1 <= {3'd0, recip};
        end
        if (state == S_POST && count == 3'd0) begin
            ma_0 <= drift;
            if (!elapsed_min)
                mb_0 <= {{3{elapsed[31]}}, elapsed[31:17]};
            ma_1 <= drift;
            mb_1 <= {1'b0, elapsed[16:0]};
        end
        if (state == S_POST && count == 3'd1) begin
            ma_0 <= {1'b0, eps21[16:0]};
            mb_0 <= {1'b0, elapsed[16:0]};
            ma_1 <= {{11{eps21[23]}}, eps21[23:17]};
            mb_1 <= {1'b0, elapsed[16:0]};
        end
        if (state == S_POST && count == 3'd2) begin
            ma_0 <= {1'b0, eps21[16:0]};
            mb_0 <= {3'd0, elapsed[31:17]};
        end
        mp_0 <= ma_0 * mb_0;
        mp_1 <= ma_1 * mb_1;
    end

    // PRODUCT SUMS
    // Sums of three terms are chains of two-input adders, the second one
    // starting above the bits that the first term alone sets, which keeps
    // synthesis from building carry-save trees.
    reg         [24:0] eps_exact;          // phi_step * RECIP, bits 39:15
    reg         [31:0] km_dalpha;
    reg         [31:0] theta_part;         // theta_ref and two of the three eps21 * elapsed products
    wire        [27:0] eps_rounding = mp_0[27:0] + {4'd0, mp_1[35:12]};
    wire        [31:0] theta_low = theta_ref + mp_0[31:0];

    // phi_slope * RECIP without its ten low bits, which no drift step reaches.
    // It is shifted right by 6 for d_drift and then by G_D for the rounding,
    // in one run of 6 to 20 clocks that starts with the carrier shift. Only
    // the G_D part rounds.
    wire        [27:0] drift_product = {mp_0[25:0] + {11'd0, mp_1[26:12]}, mp_1[11:10]};

    // residual under half a sample: |phi_slope| < 2^16 at D = 64, 2^19 at D = 512
    wire half_64  = phi_slope[23] ? (&phi_slope[23:16] && |phi_slope[15:0]) : !(|phi_slope[23:16]);
    wire half_512 = phi_slope[23] ? (&phi_slope[23:19] && |phi_slope[18:0]) : !(|phi_slope[23:19]);

    // The shifter is cleared in the first clock after the read unless the drift
    // is updated, so that the sum below then keeps it.
    wire drift_take = next_symbol && gain_drift != 4'd15 && stage != 2'd0 && (stage == 2'd1 ? half_64 : half_512);
    wire drift_keep = !drift_take;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            drift_count <= 5'd0;
        else if (state == S_POST && count == 3'd0 && drift_keep)
            drift_count <= 5'd0;
        else if (eps_load)
            drift_count <= gain_drift == 4'd15 ? 5'd0 : {1'b0, gain_drift} + 5'd6;
        else if (drift_count != 5'd0)
            drift_count <= drift_count - 5'd1;

    always @(posedge clk)
        if (state == S_POST && count == 3'd0 && drift_keep) begin
            drift_shift <= 28'sd0;
            drift_carry <= 1'b0;
        end else if (eps_load) begin
            drift_shift <= drift_product;
            drift_carry <= 1'b0;
        end else if (drift_count != 5'd0) begin
            drift_shift <= drift_shift >>> 1;
            drift_carry <= drift_shift[0];
        end

    // alpha_x + dalpha', with rnd(drift * elapsed, 9) from the signed high and
    // the unsigned low product. The rounding bit enters as the carry.
    wire        [31:0] alpha_drift = alpha + {{6{mp_1[34]}}, mp_1[34:9]} + {31'd0, mp_1[8]};
    wire        [31:0] alpha_x     = {alpha_drift[31:8] + mp_0[23:0], alpha_drift[7:0]};
    wire        [31:0] alpha_new   = alpha_x + dalpha_new;

    always @(posedge clk) begin
        if (state == S_PRE && count == 3'd2)
            eps_exact <= eps_rounding[27:3];
        if (state == S_PRE && count == 3'd3) begin
            km_dalpha <= {mp_0[31:17] + mp_1[14:0], mp_0[16:0]};
            d_eps21   <= eps_exact[24:1] + {23'd0, eps_exact[0]};
        end
        if (state == S_POST && count == 3'd3)
            theta_part <= {theta_low[31:17] + mp_1[14:0], theta_low[16:0]};
    end

    // NEW RECORD
    wire signed [25:0] eps_carried = $signed({eps21[23], eps21, 1'b1}) + $signed({eps_shift[23], eps_shift, eps_carry});
    wire signed [24:0] eps_sum     = eps_carried[25:1];
    wire signed [23:0] eps_new = (eps_sum[24] != eps_sum[23]) ? {eps_sum[24], {23{!eps_sum[24]}}} : eps_sum[23:0];
    wire        [31:0] theta_sum = {theta_part[31:17] + mp_0[14:0], theta_part[16:0]};
    wire        [31:0] theta_new = theta_sum - km_dalpha;

    // sat(drift + rnd(d_drift, G_D), 18). A step outside 19 bits saturates
    // with its own sign, so the sum needs only 20 bits.
    wire               step_fits = drift_shift[27:18] == {10{drift_shift[18]}};
    wire        [19:0] drift_sum = {{2{drift[17]}}, drift} + {drift_shift[18], drift_shift[18:0]}
                                   + {19'd0, drift_carry & gain_drift != 4'd0};
    wire               drift_over = !step_fits || drift_sum[19:17] != {3{drift_sum[17]}};
    wire               drift_sign = step_fits ? drift_sum[19] : drift_shift[27];
    wire        [17:0] drift_new  = drift_over ? {drift_sign, {17{!drift_sign}}} : drift_sum[17:0];

    // |phi_slope| < 2^18 and |phi_slope| > 2^20, read from the top bits
    wire slope_small = phi_slope[23] ? (&phi_slope[23:18] && |phi_slope[17:0]) : !(|phi_slope[23:18]);
    wire slope_large = phi_slope[23] ? !(&phi_slope[23:20]) : (|phi_slope[23:21] || (phi_slope[20] && |phi_slope[19:0]));
    reg  [1:0]  stage_new;

    always @(*)
        if (!nslope_any && stage_x != 2'd0)
            stage_new = stage_x - 2'd1;
        else if (nslope_many && slope_small && stage_x < 2'd2)
            stage_new = stage_x + 2'd1;
        else if (slope_large && stage_x != 2'd0)
            stage_new = stage_x - 2'd1;
        else
            stage_new = stage_x;

    // SEQUENCE
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= S_IDLE;
            count        <= 3'd0;
            finished     <= 4'd0;
            lu_rd        <= 1'b0;
            lu_wr        <= 1'b0;
            lu_modem     <= 8'd0;
            lu_wr_record <= 173'd0;
            record       <= 173'd0;
            elapsed      <= 32'd0;
            lu_res_valid <= 1'b0;
            lu_res_data  <= 128'd0;
        end else begin
            lu_rd        <= 1'b0;
            lu_wr        <= 1'b0;
            lu_res_valid <= 1'b0;
            count        <= count + 3'd1;

            case (state)
                S_IDLE:
                    if (hand_over) begin
                        state <= S_PRE;
                        count <= 3'd0;
                    end

                S_PRE:
                    if (count == 3'd0 && alpha_busy)
                        count <= 3'd0;
                    else if (count == 3'd4) begin
                        state    <= S_READ;
                        lu_rd    <= 1'b1;
                        lu_modem <= modem;
                    end

                S_READ:
                    if (lu_rd_valid) begin
                        state   <= S_POST;
                        count   <= 3'd0;
                        record  <= lu_record;
                        elapsed <= t_start - lu_record[63:32];
                    end

                // The shifters need not be done before the products, only at
                // the write four clocks later.
                S_POST:
                    if (count == 3'd0 && (eps_count > 4'd4 || drift_count > 5'd4))
                        count <= 3'd0;
                    else if (count == 3'd2)
                        lu_wr_record[119:88] <= alpha_new;
                    else if (count == 3'd4) begin
                        state        <= S_WRITE;
                        lu_wr        <= 1'b1;
                        lu_wr_record <= {drift_new, ranged, stage_new, dalpha_new, lu_wr_record[119:88],
                                         eps_new, t_start, theta_new};
                    end

                S_WRITE:
                    if (lu_wr_ack) begin
                        state        <= S_IDLE;
                        finished     <= finished + 4'd1;
                        lu_res_valid <= 1'b1;
                        lu_res_data  <= {phi_step[23:8], phi_slope[23:8],
                                         lu_wr_record[119:88],
                                         {{8{lu_wr_record[87]}}, lu_wr_record[87:64]},
                                         COMMIT_TYPE, LANE_ID, symbol, modem, frame};
                    end

                default:
                    state <= S_IDLE;
            endcase
        end

    // COMMIT COUNT
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            commit_count <= 32'd0;
        else if (commit_count_clr)
            commit_count <= {31'd0, lu_res_valid};
        else if (lu_res_valid)
            commit_count <= commit_count + 32'd1;

endmodule
