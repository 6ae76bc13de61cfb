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

    input          [7:0] loop_gains,   // [3:0] G_A, [7:4] G_F

    output               loop_cordic_req,
    output signed [19:0] loop_cordic_x,
    output signed [19:0] loop_cordic_y,
    input                loop_cordic_done,
    input  signed [23:0] cordic_phi,

    output reg           lu_rd,
    output reg     [7:0] lu_modem,
    input                lu_rd_valid,
    input        [154:0] lu_record,
    output reg           lu_wr,
    output reg   [154:0] lu_wr_record,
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

    // NORMALISERS
    // One per sum, each loaded as soon as the previous vector has left the CORDIC.
    reg                slope_full, step_full;
    wire               slope_ready, step_ready;
    wire signed [19:0] slope_x, slope_y, step_x, step_y;
    assign             slope_load = !slope_full && (written != slope_loads);
    wire               step_load  = !step_full && (written != step_loads);

    loop_norm u_norm_slope (
        .clk   (clk),
        .load  (slope_load),
        .x_in  (slope_sums[39:0]),
        .y_in  (slope_sums[79:40]),
        .x_out (slope_x),
        .y_out (slope_y),
        .ready (slope_ready)
    );

    loop_norm u_norm_step (
        .clk   (clk),
        .load  (step_load),
        .x_in  (step_sums[39:0]),
        .y_in  (step_sums[79:40]),
        .x_out (step_x),
        .y_out (step_y),
        .ready (step_ready)
    );

    // ANGLES
    localparam [1:0] A_IDLE  = 2'd0;
    localparam [1:0] A_SLOPE = 2'd1;
    localparam [1:0] A_STEP  = 2'd2;
    localparam [1:0] A_HAND  = 2'd3;

    reg  [1:0]         angle_state;
    reg                step_wait;
    reg  signed [23:0] angle_slope, angle_step;
    wire               record_idle;
    wire               angle_start;

    assign angle_start     = (angle_state == A_IDLE) && slope_full && slope_ready;
    assign loop_cordic_req = (angle_state == A_SLOPE) || (angle_state == A_STEP && !step_wait);
    assign loop_cordic_x   = (angle_state == A_STEP) ? step_x : slope_x;
    assign loop_cordic_y   = (angle_state == A_STEP) ? step_y : slope_y;
    wire   hand_over       = (angle_state == A_HAND) && record_idle;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            written     <= 4'd0;
            slope_loads <= 4'd0;
            step_loads  <= 4'd0;
            slope_full  <= 1'b0;
            step_full   <= 1'b0;
            angle_state <= A_IDLE;
            step_wait   <= 1'b0;
            angle_slope <= 24'sd0;
            angle_step  <= 24'sd0;
        end else begin
            if (push)
                written <= written + 4'd1;
            if (slope_load) begin
                slope_full  <= 1'b1;
                slope_loads <= slope_loads + 4'd1;
            end
            if (step_load) begin
                step_full  <= 1'b1;
                step_loads <= step_loads + 4'd1;
            end

            case (angle_state)
                A_IDLE:
                    if (angle_start)
                        angle_state <= A_SLOPE;

                A_SLOPE:
                    if (loop_cordic_done) begin
                        angle_slope <= cordic_phi;
                        slope_full  <= 1'b0;
                        angle_state <= A_STEP;
                        step_wait   <= !(step_full && step_ready);
                    end

                A_STEP:
                    if (step_wait)
                        step_wait <= !(step_full && step_ready);
                    else if (loop_cordic_done) begin
                        angle_step  <= cordic_phi;
                        step_full   <= 1'b0;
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

    always @(posedge clk)
        if (hand_over) begin
            held_slope <= angle_slope;
            held_step  <= angle_step;
        end

    wire signed [23:0] phi_slope = nslope_any ? held_slope : 24'sd0;
    wire signed [23:0] phi_step  = nstep_any ? held_step : 24'sd0;

    // CORRECTIONS
    // rnd(value, shift) with a run-time shift of 0 to 15.
    function signed [32:0] round_by;
        input signed [32:0] value;
        input        [3:0]  shift;
        reg   signed [33:0] biased;
        begin
            biased   = {value[32], value} + ((shift == 4'd0) ? 34'sd0 : (34'sd1 <<< (shift - 4'd1)));
            biased   = biased >>> shift;
            round_by = biased[32:0];
        end
    endfunction

    wire [3:0] gain_alpha = loop_gains[3:0];
    wire [3:0] gain_eps   = loop_gains[7:4];

    // Stage 3 is not produced by the loop and is taken as stage 2.
    wire [2:0]         slope_scale  = (stage == 2'd0) ? 3'd7 : (stage == 2'd1) ? 3'd4 : 3'd1;
    wire signed [32:0] d_alpha      = $signed({{9{phi_slope[23]}}, phi_slope}) <<< slope_scale;
    wire signed [32:0] alpha_step   = round_by(d_alpha, gain_alpha);
    wire [31:0]        dalpha_new   = nslope_any ? alpha_step[31:0] : 32'd0;
    wire [14:0]        recip        = (lprev == 2'd0) ? 15'd30840 : (lprev == 2'd1) ? 15'd29127 : 15'd26214;

    // SHARED MULTIPLIERS
    reg  signed [17:0] ma_0, mb_0, ma_1, mb_1;
    reg  signed [35:0] mp_0, mp_1;

    reg         [154:0] record;
    wire        [31:0]  theta_ref = record[31:0];
    wire        [31:0]  t_ref     = record[63:32];
    wire signed [23:0]  eps21     = record[87:64];
    wire        [31:0]  alpha     = record[119:88];
    wire        [1:0]   stage_old = record[153:152];
    wire                ranged    = record[154];
    wire        [31:0]  elapsed   = t_start - t_ref;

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
        if (state == S_POST && count == 3'd0) begin
            ma_0 <= {1'b0, eps21[16:0]};
            mb_0 <= {1'b0, elapsed[16:0]};
            ma_1 <= {{11{eps21[23]}}, eps21[23:17]};
            mb_1 <= {1'b0, elapsed[16:0]};
        end
        if (state == S_POST && count == 3'd1) begin
            ma_0 <= {1'b0, eps21[16:0]};
            mb_0 <= {3'd0, elapsed[31:17]};
        end
        mp_0 <= ma_0 * mb_0;
        mp_1 <= ma_1 * mb_1;
    end

    // PRODUCT SUMS
    reg  signed [39:0] eps_exact;
    reg  signed [23:0] d_eps21;
    reg  signed [32:0] eps_step;
    reg         [31:0] km_dalpha;
    reg         [31:0] eps_low;
    reg         [14:0] eps_cross;
    wire signed [39:0] eps_exact_round = eps_exact + 40'sd32768;
    wire        [31:0] eps_elapsed = eps_low + {eps_cross + mp_0[14:0], 17'd0};

    always @(posedge clk) begin
        if (state == S_PRE && count == 3'd2)
            eps_exact <= $signed({mp_0[27:0], 12'd0}) + $signed({{4{mp_1[35]}}, mp_1});
        if (state == S_PRE && count == 3'd3) begin
            km_dalpha <= mp_0[31:0] + {mp_1[14:0], 17'd0};
            d_eps21   <= eps_exact_round[39:16];
        end
        if (state == S_PRE && count == 3'd4)
            eps_step <= round_by({{9{d_eps21[23]}}, d_eps21}, gain_eps);
        if (state == S_POST && count == 3'd2) begin
            eps_low   <= mp_0[31:0];
            eps_cross <= mp_1[14:0];
        end
    end

    // NEW RECORD
    wire signed [24:0] eps_sum = {eps21[23], eps21} + eps_step[24:0];
    wire signed [23:0] eps_new = !nstep_any ? eps21 :
                                 (eps_sum[24] != eps_sum[23]) ? {eps_sum[24], {23{!eps_sum[24]}}} :
                                 eps_sum[23:0];
    wire        [31:0] alpha_new = alpha + dalpha_new;
    wire        [31:0] theta_new = theta_ref + eps_elapsed - km_dalpha;

    wire [23:0] phi_slope_magnitude = phi_slope[23] ? -phi_slope : phi_slope;
    reg  [1:0]  stage_new;

    always @(*)
        if (!nslope_any && stage_old != 2'd0)
            stage_new = stage_old - 2'd1;
        else if (nslope_many && phi_slope_magnitude < 24'd262144 && stage_old < 2'd2)
            stage_new = stage_old + 2'd1;
        else if (phi_slope_magnitude > 24'd1048576 && stage_old != 2'd0)
            stage_new = stage_old - 2'd1;
        else
            stage_new = stage_old;

    // SEQUENCE
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= S_IDLE;
            count        <= 3'd0;
            finished     <= 4'd0;
            lu_rd        <= 1'b0;
            lu_wr        <= 1'b0;
            lu_modem     <= 8'd0;
            lu_wr_record <= 155'd0;
            record       <= 155'd0;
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
                    if (count == 3'd4) begin
                        state    <= S_READ;
                        lu_rd    <= 1'b1;
                        lu_modem <= modem;
                    end

                S_READ:
                    if (lu_rd_valid) begin
                        state  <= S_POST;
                        count  <= 3'd0;
                        record <= lu_record;
                    end

                S_POST:
                    if (count == 3'd3) begin
                        state        <= S_WRITE;
                        lu_wr        <= 1'b1;
                        lu_wr_record <= {ranged, stage_new, dalpha_new, alpha_new, eps_new, t_start, theta_new};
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
