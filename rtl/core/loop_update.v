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
    // {t_start, symbol, frame[14:0], lprev, km, stage, nslope, nstep, zslope_q, zslope_i, zstep_q, zstep_i, modem}
    localparam RW = 251;

    wire [RW-1:0] request_in = {cr_tag[62:31], cr_tag[18:16], cr_tag[14:0], cr_lprev, cr_km,
                                cr_stage, cr_nslope, cr_nstep, cr_zslope_q, cr_zslope_i,
                                cr_zstep_q, cr_zstep_i, cr_modem};

    reg  [RW-1:0] queue_0;
    reg  [RW-1:0] queue_1;
    reg  [1:0]    queue_count;
    wire          pop;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_0     <= {RW{1'b0}};
            queue_1     <= {RW{1'b0}};
            queue_count <= 2'd0;
        end else begin
            case ({cr_valid, pop})
                2'b10: begin
                    if (queue_count == 2'd0)
                        queue_0 <= request_in;
                    if (queue_count == 2'd1)
                        queue_1 <= request_in;
                    if (queue_count != 2'd2)
                        queue_count <= queue_count + 2'd1;
                end
                2'b01: begin
                    queue_0     <= queue_1;
                    queue_count <= queue_count - 2'd1;
                end
                2'b11: begin
                    if (queue_count == 2'd1)
                        queue_0 <= request_in;
                    else begin
                        queue_0 <= queue_1;
                        queue_1 <= request_in;
                    end
                end
                default: ;
            endcase
        end

    // STATES
    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_NORM  = 3'd1;
    localparam [2:0] S_ANGLE = 3'd2;
    localparam [2:0] S_PRE   = 3'd3;
    localparam [2:0] S_READ  = 3'd4;
    localparam [2:0] S_POST  = 3'd5;
    localparam [2:0] S_WRITE = 3'd6;

    reg [2:0] state;
    reg [3:0] count;

    assign pop = (state == S_IDLE) && (queue_count != 2'd0);

    // WORKING REQUEST
    reg         [7:0]  modem;
    reg  signed [39:0] zstep_i, zstep_q, zslope_i, zslope_q;
    reg         [8:0]  nstep, nslope;
    reg         [1:0]  stage;
    reg  signed [10:0] km;
    reg         [1:0]  lprev;
    reg         [14:0] frame;
    reg         [2:0]  symbol;
    reg         [31:0] t_start;

    // NORMALISATION
    // norm() by repeated right shifts: 8 at a time while at least 8 are due, then 1.
    // The shift count follows the magnitudes, not the shifted signed values, as norm() does.
    function [39:0] magnitude;
        input signed [39:0] value;
        magnitude = value[39] ? -value : value;
    endfunction

    reg  [39:0] slope_span, step_span;
    wire        slope_wide   = |slope_span[39:17];
    wire        step_wide    = |step_span[39:17];
    wire        slope_eight  = |slope_span[39:24];
    wire        step_eight   = |step_span[39:24];
    wire        norm_ready   = (count != 4'd0) && !slope_wide && !step_wide;

    always @(posedge clk)
        if (state == S_NORM) begin
            if (count == 4'd0) begin
                slope_span <= magnitude(zslope_i) | magnitude(zslope_q);
                step_span  <= magnitude(zstep_i) | magnitude(zstep_q);
            end else begin
                if (slope_eight) begin
                    slope_span <= slope_span >> 8;
                    zslope_i   <= zslope_i >>> 8;
                    zslope_q   <= zslope_q >>> 8;
                end else if (slope_wide) begin
                    slope_span <= slope_span >> 1;
                    zslope_i   <= zslope_i >>> 1;
                    zslope_q   <= zslope_q >>> 1;
                end
                if (step_eight) begin
                    step_span <= step_span >> 8;
                    zstep_i   <= zstep_i >>> 8;
                    zstep_q   <= zstep_q >>> 8;
                end else if (step_wide) begin
                    step_span <= step_span >> 1;
                    zstep_i   <= zstep_i >>> 1;
                    zstep_q   <= zstep_q >>> 1;
                end
            end
        end else if (pop)
            {t_start, symbol, frame, lprev, km, stage, nslope, nstep,
             zslope_q, zslope_i, zstep_q, zstep_i, modem} <= queue_0;

    // ANGLES
    reg                cordic_start;
    wire               slope_busy, slope_done, step_busy, step_done;
    wire signed [23:0] slope_phi, step_phi;
    reg                slope_ready, step_ready;

    cordic_vec u_cordic_slope (
        .clk   (clk),
        .rst_n (rst_n),
        .start (cordic_start),
        .x_in  (zslope_i[19:0]),
        .y_in  (zslope_q[19:0]),
        .busy  (slope_busy),
        .done  (slope_done),
        .phi   (slope_phi)
    );

    cordic_vec u_cordic_step (
        .clk   (clk),
        .rst_n (rst_n),
        .start (cordic_start),
        .x_in  (zstep_i[19:0]),
        .y_in  (zstep_q[19:0]),
        .busy  (step_busy),
        .done  (step_done),
        .phi   (step_phi)
    );

    wire signed [23:0] phi_slope = (nslope != 9'd0) ? slope_phi : 24'sd0;
    wire signed [23:0] phi_step  = (nstep != 9'd0) ? step_phi : 24'sd0;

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
    wire [31:0]        dalpha_new   = (nslope != 9'd0) ? alpha_step[31:0] : 32'd0;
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
        if (state == S_PRE && count == 4'd0) begin
            ma_0 <= {{6{phi_step[23]}}, phi_step[23:12]};
            mb_0 <= {3'd0, recip};
            ma_1 <= {6'd0, phi_step[11:0]};
            mb_1 <= {3'd0, recip};
        end
        if (state == S_PRE && count == 4'd1) begin
            ma_0 <= {{7{km[10]}}, km};
            mb_0 <= {1'b0, dalpha_new[16:0]};
            ma_1 <= {{7{km[10]}}, km};
            mb_1 <= {3'd0, dalpha_new[31:17]};
        end
        if (state == S_POST && count == 4'd0) begin
            ma_0 <= {1'b0, eps21[16:0]};
            mb_0 <= {1'b0, elapsed[16:0]};
            ma_1 <= {{11{eps21[23]}}, eps21[23:17]};
            mb_1 <= {1'b0, elapsed[16:0]};
        end
        if (state == S_POST && count == 4'd1) begin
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
        if (state == S_PRE && count == 4'd2)
            eps_exact <= $signed({mp_0[27:0], 12'd0}) + $signed({{4{mp_1[35]}}, mp_1});
        if (state == S_PRE && count == 4'd3) begin
            km_dalpha <= mp_0[31:0] + {mp_1[14:0], 17'd0};
            d_eps21   <= eps_exact_round[39:16];
        end
        if (state == S_PRE && count == 4'd4)
            eps_step <= round_by({{9{d_eps21[23]}}, d_eps21}, gain_eps);
        if (state == S_POST && count == 4'd2) begin
            eps_low   <= mp_0[31:0];
            eps_cross <= mp_1[14:0];
        end
    end

    // NEW RECORD
    wire signed [24:0] eps_sum = {eps21[23], eps21} + eps_step[24:0];
    wire signed [23:0] eps_new = (nstep == 9'd0) ? eps21 :
                                 (eps_sum[24] != eps_sum[23]) ? {eps_sum[24], {23{!eps_sum[24]}}} :
                                 eps_sum[23:0];
    wire        [31:0] alpha_new = alpha + dalpha_new;
    wire        [31:0] theta_new = theta_ref + eps_elapsed - km_dalpha;

    wire [23:0] phi_slope_magnitude = phi_slope[23] ? -phi_slope : phi_slope;
    reg  [1:0]  stage_new;

    always @(*)
        if (nslope == 9'd0 && stage_old != 2'd0)
            stage_new = stage_old - 2'd1;
        else if (nslope >= 9'd16 && phi_slope_magnitude < 24'd262144 && stage_old < 2'd2)
            stage_new = stage_old + 2'd1;
        else if (phi_slope_magnitude > 24'd1048576 && stage_old != 2'd0)
            stage_new = stage_old - 2'd1;
        else
            stage_new = stage_old;

    // SEQUENCE
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= S_IDLE;
            count        <= 4'd0;
            cordic_start <= 1'b0;
            slope_ready  <= 1'b0;
            step_ready   <= 1'b0;
            lu_rd        <= 1'b0;
            lu_wr        <= 1'b0;
            lu_modem     <= 8'd0;
            lu_wr_record <= 155'd0;
            record       <= 155'd0;
            lu_res_valid <= 1'b0;
            lu_res_data  <= 128'd0;
        end else begin
            cordic_start <= 1'b0;
            lu_rd        <= 1'b0;
            lu_wr        <= 1'b0;
            lu_res_valid <= 1'b0;
            count        <= count + 4'd1;

            case (state)
                S_IDLE:
                    if (pop) begin
                        state <= S_NORM;
                        count <= 4'd0;
                    end

                S_NORM:
                    if (norm_ready) begin
                        state        <= S_ANGLE;
                        cordic_start <= 1'b1;
                        slope_ready  <= 1'b0;
                        step_ready   <= 1'b0;
                    end

                S_ANGLE: begin
                    if (slope_done)
                        slope_ready <= 1'b1;
                    if (step_done)
                        step_ready <= 1'b1;
                    if ((slope_ready || slope_done) && (step_ready || step_done)) begin
                        state <= S_PRE;
                        count <= 4'd0;
                    end
                end

                S_PRE:
                    if (count == 4'd4) begin
                        state    <= S_READ;
                        lu_rd    <= 1'b1;
                        lu_modem <= modem;
                    end

                S_READ:
                    if (lu_rd_valid) begin
                        state  <= S_POST;
                        count  <= 4'd0;
                        record <= lu_record;
                    end

                S_POST:
                    if (count == 4'd3) begin
                        state        <= S_WRITE;
                        lu_wr        <= 1'b1;
                        lu_wr_record <= {ranged, stage_new, dalpha_new, alpha_new, eps_new, t_start, theta_new};
                    end

                S_WRITE:
                    if (lu_wr_ack) begin
                        state        <= S_IDLE;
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
