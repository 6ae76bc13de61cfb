// One port's synchronizer lane: timing, ranging, window, FFT, rotator, pilot loop and state.
module sync_lane #(
    parameter LANE = 0
) (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          clk_div,
    input          phase,

    // SAMPLE PORT
    input          sample_valid,
    input  [23:0]  sample_data,

    // REGISTER ACCESS
    input          reg_req,
    input          reg_we,
    input  [17:2]  reg_offset,
    input  [31:0]  reg_wdata,
    output reg     reg_ack,
    output reg     reg_err,
    output reg [31:0] reg_rdata,

    // RESULTS AND TRACE
    output         result_valid,
    output [127:0] result_data,
    input          result_ready,
    output [15:0]  result_drops,
    output         trace_valid,
    output [65:0]  trace_data
);

    // LANE REGISTERS
    reg        enable;
    reg [1:0]  prefix_code;
    reg [31:0] start_offset;
    reg [31:0] corr_thresh;
    reg [31:0] corr_confirm;
    reg [11:0] loop_gains;

    // SYMBOL TIMING
    wire        map_latch;
    wire [15:0] map_latch_frame;
    wire        map_latch_ok;
    wire        map_ranging;
    wire [7:0]  map_ranging_owner;
    wire        s_en;
    wire [11:0] s_i;
    wire [11:0] s_q;
    wire [31:0] s_nin;
    wire [31:0] s_n;
    wire        s_first;
    wire        s_sym_start;
    wire        s_frame_start;
    wire [72:0] s_tag;
    wire [31:0] underrun_count;
    wire        underrun_clear;

    sym_timing u_timing (
        .clk(clk), .rst_n(rst_n), .clk_div(clk_div), .phase(phase),
        .sample_valid(sample_valid), .sample_data(sample_data),
        .enable(enable), .prefix_code(prefix_code), .start_offset(start_offset),
        .underrun_clear(underrun_clear), .underrun_count(underrun_count),
        .map_latch(map_latch), .map_latch_frame(map_latch_frame), .map_latch_ok(map_latch_ok),
        .map_ranging(map_ranging), .map_ranging_owner(map_ranging_owner),
        .s_en(s_en), .s_i(s_i), .s_q(s_q), .s_nin(s_nin), .s_n(s_n), .s_first(s_first),
        .s_sym_start(s_sym_start), .s_frame_start(s_frame_start), .s_tag(s_tag)
    );

    // SHARED CORDIC
    wire               loop_cordic_req;
    wire signed [19:0] loop_cordic_x;
    wire signed [19:0] loop_cordic_y;
    wire               loop_cordic_done;
    wire               corr_cordic_req;
    wire signed [19:0] corr_cordic_x;
    wire signed [19:0] corr_cordic_y;
    wire               corr_cordic_done;
    wire signed [23:0] cordic_phi;

    cordic_share u_cordic (
        .clk(clk), .rst_n(rst_n),
        .loop_req(loop_cordic_req), .loop_x(loop_cordic_x), .loop_y(loop_cordic_y), .loop_done(loop_cordic_done),
        .corr_req(corr_cordic_req), .corr_x(corr_cordic_x), .corr_y(corr_cordic_y), .corr_done(corr_cordic_done),
        .phi(cordic_phi)
    );

    // RANGING CORRELATOR
    wire        corr_win_valid;
    wire [15:0] corr_win_frame;
    wire [9:0]  corr_win_shift;
    wire        rr_valid;
    wire [15:0] rr_frame;
    wire [7:0]  rr_owner;
    wire        rr_detected;
    wire        rr_candidate;
    wire [9:0]  rr_tau;
    wire [15:0] rr_lm;
    wire [23:0] rr_phi;
    wire [15:0] detect_count;
    wire [15:0] miss_count;
    wire        ranging_clear;

    range_corr u_corr (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .s_en(s_en), .s_i(s_i), .s_q(s_q), .s_nin(s_nin[10:0]), .s_first(s_first), .s_frame_start(s_frame_start),
        .s_tag(s_tag),
        .corr_thresh(corr_thresh), .corr_confirm(corr_confirm), .count_clear(ranging_clear),
        .detect_count(detect_count), .miss_count(miss_count),
        .corr_win_valid(corr_win_valid), .corr_win_frame(corr_win_frame), .corr_win_shift(corr_win_shift),
        .rr_valid(rr_valid), .rr_frame(rr_frame), .rr_owner(rr_owner), .rr_detected(rr_detected),
        .rr_candidate(rr_candidate), .rr_tau(rr_tau), .rr_lm(rr_lm), .rr_phi(rr_phi),
        .corr_cordic_req(corr_cordic_req), .corr_cordic_x(corr_cordic_x), .corr_cordic_y(corr_cordic_y),
        .corr_cordic_done(corr_cordic_done), .cordic_phi(cordic_phi)
    );

    // WINDOW BUFFER
    wire        w_valid;
    wire [11:0] w_i;
    wire [11:0] w_q;
    wire        w_first;
    wire        w_cut;
    wire [72:0] w_tag;

    window_buf u_window (
        .clk(clk), .rst_n(rst_n),
        .s_en(s_en), .s_i(s_i), .s_q(s_q), .s_n(s_n), .s_first(s_first), .s_sym_start(s_sym_start), .s_tag(s_tag),
        .corr_win_valid(corr_win_valid), .corr_win_frame(corr_win_frame), .corr_win_shift(corr_win_shift),
        .w_valid(w_valid), .w_i(w_i), .w_q(w_q), .w_first(w_first), .w_cut(w_cut), .w_tag(w_tag)
    );

    // FFT
    wire        f_valid;
    wire [10:0] f_bin;
    wire [17:0] f_i;
    wire [17:0] f_q;
    wire [72:0] f_tag;

    fft2048 u_fft (
        .clk(clk), .rst_n(rst_n),
        .w_valid(w_valid), .w_i(w_i), .w_q(w_q), .w_first(w_first), .w_cut(w_cut), .w_tag(w_tag),
        .f_valid(f_valid), .f_bin(f_bin), .f_i(f_i), .f_q(f_q), .f_tag(f_tag)
    );

    // ROTATOR
    wire [2:0]   mr_slot;
    wire [6:0]   mr_minislot;
    wire [20:0]  mr_entry;
    wire         rs_rd;
    wire [7:0]   rs_rd_modem;
    wire         rs_rd_valid;
    wire [172:0] rs_rd_record;
    wire         r_valid;
    wire [10:0]  r_bin;
    wire [17:0]  r_i;
    wire [17:0]  r_q;
    wire [72:0]  r_tag;
    wire         r_eligible;
    wire [7:0]   r_owner;
    wire         r_last;
    wire [10:0]  r_km;
    wire [1:0]   r_stage;
    wire [31:0]  r_dalpha;
    wire         r_symbol_done;

    rotator u_rotator (
        .clk(clk), .rst_n(rst_n),
        .f_valid(f_valid), .f_bin(f_bin), .f_i(f_i), .f_q(f_q), .f_tag(f_tag),
        .mr_slot(mr_slot), .mr_minislot(mr_minislot), .mr_entry(mr_entry),
        .rs_rd(rs_rd), .rs_rd_modem(rs_rd_modem), .rs_rd_valid(rs_rd_valid), .rs_rd_record(rs_rd_record),
        .r_valid(r_valid), .r_bin(r_bin), .r_i(r_i), .r_q(r_q), .r_tag(r_tag),
        .r_eligible(r_eligible), .r_owner(r_owner), .r_last(r_last), .r_km(r_km),
        .r_stage(r_stage), .r_dalpha(r_dalpha), .r_symbol_done(r_symbol_done)
    );

    assign trace_valid = r_valid;
    assign trace_data  = {r_tag[15:0], r_tag[18:16], r_bin, r_i, r_q};

    // PILOT ESTIMATORS
    wire         cr_valid;
    wire [7:0]   cr_modem;
    wire [39:0]  cr_zstep_i;
    wire [39:0]  cr_zstep_q;
    wire [39:0]  cr_zslope_i;
    wire [39:0]  cr_zslope_q;
    wire [8:0]   cr_nstep;
    wire [8:0]   cr_nslope;
    wire [1:0]   cr_stage;
    wire [10:0]  cr_km;
    wire [1:0]   cr_lprev;
    wire [72:0]  cr_tag;
    wire         map_release;
    wire [2:0]   map_release_slot;

    pilot_est u_pilots (
        .clk(clk), .rst_n(rst_n),
        .r_valid(r_valid), .r_bin(r_bin), .r_i(r_i), .r_q(r_q), .r_tag(r_tag),
        .r_eligible(r_eligible), .r_owner(r_owner), .r_last(r_last), .r_km(r_km),
        .r_stage(r_stage), .r_dalpha(r_dalpha), .r_symbol_done(r_symbol_done), .lane_start(s_en && s_first),
        .cr_valid(cr_valid), .cr_modem(cr_modem),
        .cr_zstep_i(cr_zstep_i), .cr_zstep_q(cr_zstep_q), .cr_zslope_i(cr_zslope_i), .cr_zslope_q(cr_zslope_q),
        .cr_nstep(cr_nstep), .cr_nslope(cr_nslope), .cr_stage(cr_stage), .cr_km(cr_km),
        .cr_lprev(cr_lprev), .cr_tag(cr_tag),
        .map_release(map_release), .map_release_slot(map_release_slot)
    );

    // LOOP UPDATE
    wire         lu_rd;
    wire [7:0]   lu_modem;
    wire         lu_rd_valid;
    wire [172:0] lu_record;
    wire         lu_wr;
    wire [172:0] lu_wr_record;
    wire         lu_wr_ack;
    wire         lu_res_valid;
    wire [127:0] lu_res_data;
    wire [31:0]  commit_count;
    wire         commit_clear;

    loop_update #(.LANE(LANE)) u_loop (
        .clk(clk), .rst_n(rst_n),
        .cr_valid(cr_valid), .cr_modem(cr_modem),
        .cr_zstep_i(cr_zstep_i), .cr_zstep_q(cr_zstep_q), .cr_zslope_i(cr_zslope_i), .cr_zslope_q(cr_zslope_q),
        .cr_nstep(cr_nstep), .cr_nslope(cr_nslope), .cr_stage(cr_stage), .cr_km(cr_km),
        .cr_lprev(cr_lprev), .cr_tag(cr_tag),
        .loop_gains(loop_gains),
        .loop_cordic_req(loop_cordic_req), .loop_cordic_x(loop_cordic_x), .loop_cordic_y(loop_cordic_y),
        .loop_cordic_done(loop_cordic_done), .cordic_phi(cordic_phi),
        .lu_rd(lu_rd), .lu_modem(lu_modem), .lu_rd_valid(lu_rd_valid), .lu_record(lu_record),
        .lu_wr(lu_wr), .lu_wr_record(lu_wr_record), .lu_wr_ack(lu_wr_ack),
        .lu_res_valid(lu_res_valid), .lu_res_data(lu_res_data),
        .commit_count_clr(commit_clear), .commit_count(commit_count)
    );

    // BURST MAP
    reg         map_req;
    wire        map_ack;
    wire        map_err;
    wire [31:0] map_rdata;
    wire [31:0] late_map_count;
    wire [31:0] map_busy_count;
    wire        late_map_clear;
    wire        map_busy_clear;

    burst_map u_map (
        .clk(clk), .rst_n(rst_n),
        .host_req(map_req), .host_we(reg_we), .host_offset({reg_offset[15:2], 2'b00}), .host_wdata(reg_wdata),
        .host_ack(map_ack), .host_err(map_err), .host_rdata(map_rdata),
        .map_latch(map_latch), .map_latch_frame(map_latch_frame), .map_latch_ok(map_latch_ok),
        .map_ranging(map_ranging), .map_ranging_owner(map_ranging_owner),
        .mr_slot(mr_slot), .mr_minislot(mr_minislot), .mr_entry(mr_entry),
        .map_release(map_release), .map_release_slot(map_release_slot),
        .late_map_count_clr(late_map_clear), .late_map_count(late_map_count),
        .map_busy_count_clr(map_busy_clear), .map_busy_count(map_busy_count)
    );

    // RANGING STATE
    reg          state_req;
    wire         state_ack;
    wire         state_err;
    wire [31:0]  state_rdata;
    wire         rs_res_valid;
    wire [127:0] rs_res_data;
    wire [31:0]  hazard_count;
    wire         hazard_clear;
    wire         state_clearing;

    range_state #(.LANE(LANE)) u_state (
        .clk(clk), .rst_n(rst_n),
        .host_req(state_req), .host_we(reg_we), .host_offset({reg_offset[15:2], 2'b00}), .host_wdata(reg_wdata),
        .host_ack(state_ack), .host_err(state_err), .host_rdata(state_rdata),
        .rs_clearing(state_clearing),
        .rs_rd(rs_rd), .rs_rd_modem(rs_rd_modem), .rs_rd_valid(rs_rd_valid), .rs_rd_record(rs_rd_record),
        .cr_valid(cr_valid), .cr_modem(cr_modem),
        .lu_rd(lu_rd), .lu_modem(lu_modem), .lu_rd_valid(lu_rd_valid), .lu_record(lu_record),
        .lu_wr(lu_wr), .lu_wr_record(lu_wr_record), .lu_wr_ack(lu_wr_ack),
        .rr_valid(rr_valid), .rr_frame(rr_frame), .rr_owner(rr_owner), .rr_detected(rr_detected),
        .rr_candidate(rr_candidate), .rr_tau(rr_tau), .rr_lm(rr_lm), .rr_phi(rr_phi),
        .r_symbol_done(r_symbol_done), .r_tag(r_tag),
        .rs_res_valid(rs_res_valid), .rs_res_data(rs_res_data),
        .hazard_count_clr(hazard_clear), .hazard_count(hazard_count)
    );

    // RESULT MERGE
    // Commit and ranging records can arrive in the same clock, so each
    // source has a small queue in front of the lane's output.
    result_merge #(.SOURCES(2)) u_merge (
        .clk(clk), .rst_n(rst_n),
        .in_valid({rs_res_valid, lu_res_valid}), .in_data({rs_res_data, lu_res_data}),
        .out_valid(result_valid), .out_data(result_data), .out_ready(result_ready),
        .drop_count(result_drops)
    );

    // REGISTER DECODE
    localparam [15:0] OFF_CTRL         = 16'h0000 >> 2;
    localparam [15:0] OFF_PREFIX       = 16'h0004 >> 2;
    localparam [15:0] OFF_START_OFFSET = 16'h0008 >> 2;
    localparam [15:0] OFF_CORR_THRESH  = 16'h000C >> 2;
    localparam [15:0] OFF_LOOP_GAINS   = 16'h0010 >> 2;
    localparam [15:0] OFF_CORR_CONFIRM = 16'h0014 >> 2;
    localparam [15:0] OFF_IN_POS       = 16'h0020 >> 2;
    localparam [15:0] OFF_OUT_POS      = 16'h0024 >> 2;
    localparam [15:0] OFF_LATE_MAP     = 16'h0030 >> 2;
    localparam [15:0] OFF_MAP_BUSY     = 16'h0034 >> 2;
    localparam [15:0] OFF_HAZARD       = 16'h0038 >> 2;
    localparam [15:0] OFF_UNDERRUN     = 16'h003C >> 2;
    localparam [15:0] OFF_RANGING      = 16'h0040 >> 2;
    localparam [15:0] OFF_COMMIT       = 16'h0044 >> 2;

    wire       region_local = reg_offset[17:16] == 2'd0;
    wire       region_map   = reg_offset[17:16] == 2'd1;
    wire       region_state = reg_offset[17:16] == 2'd2;
    wire [15:0] word        = {2'b00, reg_offset[15:2]};

    reg        busy;
    reg [15:0] in_frame;

    // Clear-on-read strobes act in the clock that samples the count, so an
    // event in that clock stays in the counter for the next read.
    wire local_read = reg_req && !reg_ack && !busy && !state_clearing && region_local && !reg_we;
    assign late_map_clear = local_read && word == OFF_LATE_MAP;
    assign map_busy_clear = local_read && word == OFF_MAP_BUSY;
    assign hazard_clear   = local_read && word == OFF_HAZARD;
    assign underrun_clear = local_read && word == OFF_UNDERRUN;
    assign ranging_clear  = local_read && word == OFF_RANGING;
    assign commit_clear   = local_read && word == OFF_COMMIT;
    reg [2:0]  in_symbol;
    reg [15:0] out_frame;
    reg [2:0]  out_symbol;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_frame   <= 16'd0;
            in_symbol  <= 3'd0;
            out_frame  <= 16'd0;
            out_symbol <= 3'd0;
        end else begin
            if (s_en && s_sym_start) begin
                in_frame  <= s_tag[15:0];
                in_symbol <= s_tag[18:16];
            end
            if (r_valid && r_bin == 11'd0) begin
                out_frame  <= r_tag[15:0];
                out_symbol <= r_tag[18:16];
            end
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            enable         <= 1'b0;
            prefix_code    <= 2'd0;
            start_offset   <= 32'd0;
            corr_thresh    <= 32'hFFFFFE80;
            corr_confirm   <= 32'hFFFFFEC0;
            loop_gains     <= 12'h421;
            reg_ack        <= 1'b0;
            reg_err        <= 1'b0;
            reg_rdata      <= 32'd0;
            busy           <= 1'b0;
            map_req        <= 1'b0;
            state_req      <= 1'b0;
        end else begin
            reg_ack        <= 1'b0;
            reg_err        <= 1'b0;
            map_req        <= 1'b0;
            state_req      <= 1'b0;

            if (busy) begin
                if (map_ack || state_ack) begin
                    busy      <= 1'b0;
                    reg_ack   <= 1'b1;
                    reg_err   <= map_ack ? map_err : state_err;
                    reg_rdata <= map_ack ? map_rdata : state_rdata;
                end
            end else if (reg_req && !reg_ack) begin
                // The post-reset clear of the ranging flags refuses every
                // access to the lane until it ends.
                if (state_clearing) begin
                    reg_ack <= 1'b1;
                    reg_err <= 1'b1;
                end else if (region_map) begin
                    busy    <= 1'b1;
                    map_req <= 1'b1;
                end else if (region_state) begin
                    busy      <= 1'b1;
                    state_req <= 1'b1;
                end else begin
                    reg_ack   <= 1'b1;
                    reg_rdata <= 32'd0;
                    if (!region_local)
                        reg_err <= 1'b1;
                    else if (reg_we)
                        case (word)
                            OFF_CTRL:         enable <= reg_wdata[0];
                            OFF_PREFIX:       if (reg_wdata[1:0] == 2'd3) reg_err <= 1'b1;
                                              else prefix_code <= reg_wdata[1:0];
                            OFF_START_OFFSET: start_offset <= reg_wdata;
                            OFF_CORR_THRESH:  corr_thresh <= reg_wdata;
                            OFF_LOOP_GAINS:   loop_gains <= reg_wdata[11:0];
                            OFF_CORR_CONFIRM: corr_confirm <= reg_wdata;
                            default:          reg_err <= 1'b1;
                        endcase
                    else
                        case (word)
                            OFF_CTRL:         reg_rdata <= {31'd0, enable};
                            OFF_PREFIX:       reg_rdata <= {30'd0, prefix_code};
                            OFF_START_OFFSET: reg_rdata <= start_offset;
                            OFF_CORR_THRESH:  reg_rdata <= corr_thresh;
                            OFF_LOOP_GAINS:   reg_rdata <= {20'd0, loop_gains};
                            OFF_CORR_CONFIRM: reg_rdata <= corr_confirm;
                            OFF_IN_POS:       reg_rdata <= {13'd0, in_symbol, in_frame};
                            OFF_OUT_POS:      reg_rdata <= {13'd0, out_symbol, out_frame};
                            OFF_LATE_MAP:     reg_rdata <= late_map_count;
                            OFF_MAP_BUSY:     reg_rdata <= map_busy_count;
                            OFF_HAZARD:       reg_rdata <= hazard_count;
                            OFF_UNDERRUN:     reg_rdata <= underrun_count;
                            OFF_RANGING:      reg_rdata <= {miss_count, detect_count};
                            OFF_COMMIT:       reg_rdata <= commit_count;
                            default:          reg_err <= 1'b1;
                        endcase
                end
            end
        end

endmodule
