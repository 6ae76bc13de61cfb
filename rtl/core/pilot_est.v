// Pilot phase-step and phase-slope estimator with per-modem sums.
module pilot_est #(
    parameter SINE_FILE = "rtl/gen/sine_q15.hex"
) (
    input                clk,
    input                rst_n,

    input                r_valid,
    input         [10:0] r_bin,
    input  signed [17:0] r_i,
    input  signed [17:0] r_q,
    input         [72:0] r_tag,
    input                r_eligible,
    input          [7:0] r_owner,
    input                r_last,
    input         [10:0] r_km,
    input          [1:0] r_stage,
    input         [31:0] r_dalpha,
    input                r_symbol_done,
    input                lane_start,

    output reg           cr_valid,
    output         [7:0] cr_modem,
    output        [39:0] cr_zstep_i,
    output        [39:0] cr_zstep_q,
    output        [39:0] cr_zslope_i,
    output        [39:0] cr_zslope_q,
    output         [8:0] cr_nstep,
    output         [8:0] cr_nslope,
    output         [1:0] cr_stage,
    output        [10:0] cr_km,
    output         [1:0] cr_lprev,
    output        [72:0] cr_tag,

    output reg           map_release,
    output reg     [2:0] map_release_slot
);

    // STEPS OF A PILOT JOB
    localparam [4:0] ST_IDLE   = 5'd0;
    localparam [4:0] ST_ADD    = 5'd13;
    localparam [4:0] ST_CLOSE  = 5'd16;
    localparam [4:0] ST_WRITE  = 5'd17;
    localparam [4:0] ST_LAST   = 5'd22;

    // JOB REGISTERS
    reg  [4:0]         step;
    reg  [7:0]         index;          // pilot number, bin / 8
    reg  signed [17:0] rot_i;
    reg  signed [17:0] rot_q;
    reg  [72:0]        tag;
    reg                eligible;
    reg  [7:0]         owner;
    reg                last;
    reg  signed [10:0] km;
    reg  [1:0]         stage;
    reg  [31:0]        dalpha;

    wire job_start = r_valid && (r_bin[2:0] == 3'd0) && (step == ST_IDLE);
    wire second    = index[0];         // second pilot of its minislot
    wire closes    = last && second;

    // SYMBOL STATE
    // The first symbol 0 after the lane starts takes no steps, because symbols of the
    // earlier stream can still leave the FFT after the start. Every other symbol pairs
    // only with the one just before it in {frame, symbol} order, modulo 2^19, so the
    // frame number wrap keeps its step and a lost symbol gives none.
    reg         have_prev;
    reg  [1:0]  lcode_prev;
    reg  [18:0] sequence_prev;
    reg         awaiting_first;          // no symbol 0 since the lane started
    reg         first_symbol;
    wire        symbol_begin = r_valid && (r_bin == 11'd0);
    wire [18:0] sequence_now = {tag[15:0], tag[18:16]};
    wire        follows      = have_prev && (sequence_now == sequence_prev + 19'd1);
    wire        prev_usable  = follows && !first_symbol;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            have_prev        <= 1'b0;
            lcode_prev       <= 2'd0;
            sequence_prev    <= 19'd0;
            awaiting_first   <= 1'b1;
            first_symbol     <= 1'b0;
            map_release      <= 1'b0;
            map_release_slot <= 3'd0;
        end else begin
            map_release <= 1'b0;
            if (lane_start)
                awaiting_first <= 1'b1;
            else if (symbol_begin && r_tag[18:16] == 3'd0)
                awaiting_first <= 1'b0;
            if (symbol_begin)
                first_symbol <= awaiting_first && (r_tag[18:16] == 3'd0);
            if (r_symbol_done) begin
                have_prev        <= 1'b1;
                lcode_prev       <= r_tag[20:19];
                sequence_prev    <= {r_tag[15:0], r_tag[18:16]};
                map_release      <= (r_tag[18:16] == 3'd7);
                map_release_slot <= r_tag[2:0];
            end
        end

    // CAPTURE
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step     <= ST_IDLE;
            index    <= 8'd0;
            rot_i    <= 18'sd0;
            rot_q    <= 18'sd0;
            tag      <= 73'd0;
            eligible <= 1'b0;
            owner    <= 8'd0;
            last     <= 1'b0;
            km       <= 11'sd0;
            stage    <= 2'd0;
            dalpha   <= 32'd0;
        end else begin
            if (job_start) begin
                step     <= 5'd1;
                index    <= r_bin[10:3];
                rot_i    <= r_i;
                rot_q    <= r_q;
                tag      <= r_tag;
                eligible <= r_eligible;
                owner    <= r_owner;
                last     <= r_last;
                km       <= r_km;
                stage    <= r_stage;
                dalpha   <= r_dalpha;
            end else if (step == ST_LAST)
                step <= ST_IDLE;
            else if (step != ST_IDLE)
                step <= step + 5'd1;
        end

    // SLOPE PARTNER
    // Stage 3 is not produced by the loop and is taken as stage 2.
    wire [8:0] partner_distance = (stage == 2'd0) ? 9'd1 : (stage == 2'd1) ? 9'd8 : 9'd64;
    wire [8:0] partner_wide     = {1'b0, index} - partner_distance;
    wire [7:0] partner          = partner_wide[7:0];
    wire       partner_in_range = !partner_wide[8] && (partner[7] == index[7]);
    wire       partner_negate   = (^index) ^ (^partner);

    // PILOT MEMORY
    // Two words per pilot: {rot_i, rot_q} at even addresses, {km, owned, owner} at odd ones.
    reg        pm_rd_en;
    reg  [8:0] pm_rd_addr;
    reg        pm_wr_en;
    reg  [8:0] pm_wr_addr;
    reg [35:0] pm_wr_data;
    wire [35:0] pm_rd_data;

    always @(*) begin
        pm_rd_en   = 1'b0;
        pm_rd_addr = {index, 1'b1};
        pm_wr_en   = 1'b0;
        pm_wr_addr = {index, 1'b0};
        pm_wr_data = {rot_i, rot_q};
        case (step)
            5'd1: begin pm_rd_en = 1'b1; pm_rd_addr = {index, 1'b1};   end
            5'd2: begin pm_rd_en = 1'b1; pm_rd_addr = {index, 1'b0};   end
            5'd3: begin pm_rd_en = 1'b1; pm_rd_addr = {partner, 1'b1}; pm_wr_en = 1'b1; end
            5'd4: begin
                pm_rd_en   = 1'b1;
                pm_rd_addr = {partner, 1'b0};
                pm_wr_en   = 1'b1;
                pm_wr_addr = {index, 1'b1};
                pm_wr_data = {16'd0, km, eligible, owner};
            end
            default: ;
        endcase
    end

    sram_2p #(.DEPTH(512), .WIDTH(36), .AW(9)) u_pilot_mem (
        .clk     (clk),
        .rd_en_n (!pm_rd_en),
        .rd_addr (pm_rd_addr),
        .rd_data (pm_rd_data),
        .wr_en_n (!pm_wr_en),
        .wr_addr (pm_wr_addr),
        .wr_data (pm_wr_data)
    );

    // PAIR CONDITIONS
    reg step_ok;
    reg slope_ok;
    reg slope_negate;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step_ok      <= 1'b0;
            slope_ok     <= 1'b0;
            slope_negate <= 1'b0;
        end else begin
            if (step == 5'd2)
                step_ok <= eligible && prev_usable && pm_rd_data[8] && (pm_rd_data[7:0] == owner);
            if (step == 5'd4) begin
                slope_ok     <= eligible && partner_in_range && pm_rd_data[8] && (pm_rd_data[7:0] == owner);
                slope_negate <= partner_negate;
            end
        end

    // SHARED MULTIPLIERS
    // Four 18x18 products per pass: a_re*b_re, a_im*b_im, a_im*b_re, a_re*b_im.
    // Passes: psi in step 2, step product in 3, slope product in 5, rotation in 8 and 9.
    reg  signed [17:0] a_re, a_im, b_re, b_im;
    reg  signed [35:0] prod_0, prod_1, prod_2, prod_3;
    reg  signed [28:0] u_re, u_im;
    reg  signed [16:0] cos_value, sin_value;

    // The step pivots at the centre the previous commit used, stored with the previous pilot.
    wire signed [10:0] km_previous = pm_rd_data[19:9];
    wire signed [11:0] k_offset = $signed({index[7], index, 3'd0}) - $signed({km_previous[10], km_previous});

    always @(posedge clk) begin
        a_re <= 18'sd0;
        a_im <= 18'sd0;
        b_re <= 18'sd0;
        b_im <= 18'sd0;
        case (step)
            5'd2: begin
                a_re <= {{6{k_offset[11]}}, k_offset};
                b_re <= {1'b0, dalpha[16:0]};
                b_im <= {3'd0, dalpha[31:17]};
            end
            5'd3: begin
                a_re <= rot_i;
                a_im <= rot_q;
                b_re <= $signed(pm_rd_data[35:18]);
                b_im <= $signed(pm_rd_data[17:0]);
            end
            5'd5: begin
                a_re <= rot_i;
                a_im <= rot_q;
                b_re <= $signed(pm_rd_data[35:18]);
                b_im <= $signed(pm_rd_data[17:0]);
            end
            5'd8: begin
                a_re <= u_re[28:11];
                a_im <= u_im[28:11];
                b_re <= {cos_value[16], cos_value};
                b_im <= {sin_value[16], sin_value};
            end
            5'd9: begin
                a_re <= {7'd0, u_re[10:0]};
                a_im <= {7'd0, u_im[10:0]};
                b_re <= {cos_value[16], cos_value};
                b_im <= {sin_value[16], sin_value};
            end
            default: ;
        endcase
        prod_0 <= a_re * b_re;
        prod_1 <= a_im * b_im;
        prod_2 <= a_im * b_re;
        prod_3 <= a_re * b_im;
    end

    // One adder per component serves the conjugate products and the rotation passes.
    wire               rotate_pass = (step == 5'd10) || (step == 5'd11);
    wire        [36:0] term_re = {prod_1[35], prod_1} ^ {37{rotate_pass}};
    wire        [36:0] term_im = {prod_3[35], prod_3} ^ {37{!rotate_pass}};
    wire signed [36:0] pair_re = $signed({prod_0[35], prod_0} + term_re + {36'd0, rotate_pass});
    wire signed [36:0] pair_im = $signed({prod_2[35], prod_2} + term_im + {36'd0, !rotate_pass});

    // STEP ROTATION ANGLE
    reg  [11:0] psi_index;
    wire [14:0] psi_high  = prod_0[31:17] + prod_3[14:0];
    wire [12:0] psi_round = psi_high[14:2] + 13'd1;

    always @(posedge clk)
        if (step == 5'd4)
            psi_index <= psi_round[12:1];

    // SINE LOOKUP
    // Quarter-wave table: odd quadrants read S[1024 - r], and r = 0 there is the peak 32767.
    wire [11:0] cos_index = psi_index + 12'd1024;
    wire [11:0] look_index = (step == 5'd5) ? psi_index : cos_index;
    wire [9:0]  look_addr  = look_index[10] ? (10'd0 - look_index[9:0]) : look_index[9:0];
    reg         look_peak;
    reg         look_negate;
    wire [15:0] sine_word;
    wire signed [16:0] look_magnitude = look_peak ? 17'sd32767 : $signed({1'b0, sine_word});
    wire signed [16:0] look_value = look_negate ? -look_magnitude : look_magnitude;

    rom_1p #(.DEPTH(1024), .WIDTH(16), .AW(10), .INIT(SINE_FILE)) u_sine (
        .clk     (clk),
        .rd_en_n (!(step == 5'd5 || step == 5'd6)),
        .rd_addr (look_addr),
        .rd_data (sine_word)
    );

    always @(posedge clk) begin
        look_peak   <= look_index[10] && (look_index[9:0] == 10'd0);
        look_negate <= look_index[11];
        if (step == 5'd6)
            sin_value <= look_value;
        if (step == 5'd7)
            cos_value <= look_value;
    end

    // STEP AND SLOPE PRODUCTS
    // u and w share the rounding adders. A negated slope product rounds as ~x + 129,
    // which equals -x + 128.
    reg  signed [28:0] w_re, w_im;
    wire               round_negate = (step == 5'd7) && slope_negate;
    wire signed [36:0] round_re = (pair_re ^ {37{round_negate}}) + (round_negate ? 37'sd129 : 37'sd128);
    wire signed [36:0] round_im = (pair_im ^ {37{round_negate}}) + (round_negate ? 37'sd129 : 37'sd128);

    always @(posedge clk) begin
        if (step == 5'd5) begin
            u_re <= round_re[36:8];
            u_im <= round_im[36:8];
        end
        if (step == 5'd7) begin
            w_re <= slope_ok ? round_re[36:8] : 29'sd0;
            w_im <= slope_ok ? round_im[36:8] : 29'sd0;
        end
    end

    // ROTATION BY +PSI
    // v stays below 2^28 because |u| <= 2^27 and |cos|, |sin| < 2^15. Its 32-bit
    // saturation can never act and is left out.
    reg  signed [32:0] v_high_re, v_high_im;
    reg  signed [43:0] v_exact_re, v_exact_im;
    reg  signed [28:0] v_re, v_im;
    wire signed [43:0] v_round_re = v_exact_re + 44'sd16384;
    wire signed [43:0] v_round_im = v_exact_im + 44'sd16384;

    always @(posedge clk) begin
        if (step == 5'd10) begin
            v_high_re <= pair_re[32:0];
            v_high_im <= pair_im[32:0];
        end
        if (step == 5'd11) begin
            v_exact_re <= $signed({v_high_re, 11'd0}) + $signed({{7{pair_re[36]}}, pair_re});
            v_exact_im <= $signed({v_high_im, 11'd0}) + $signed({{7{pair_im[36]}}, pair_im});
        end
        if (step == 5'd12) begin
            v_re <= step_ok ? v_round_re[43:15] : 29'sd0;
            v_im <= step_ok ? v_round_im[43:15] : 29'sd0;
        end
    end

    // MODEM TO SLOT MAP
    // Sums live in 64 slots, enough for every modem that can be open at one time.
    // Any map value is safe, but the map is zeroed after reset so that a four-state
    // simulation never indexes the busy bits with an unknown slot.
    reg        map_wr_en;
    wire [5:0] map_slot;
    reg  [5:0] slot;
    reg  [8:0] map_clear;
    wire       map_clearing = !map_clear[8];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            map_clear <= 9'd0;
        else if (map_clearing)
            map_clear <= map_clear + 9'd1;

    sram_2p #(.DEPTH(256), .WIDTH(6), .AW(8)) u_slot_map (
        .clk     (clk),
        .rd_en_n (!(step == 5'd1)),
        .rd_addr (owner),
        .rd_data (map_slot),
        .wr_en_n (!(map_wr_en || map_clearing)),
        .wr_addr (map_clearing ? map_clear[7:0] : owner),
        .wr_data (map_clearing ? 6'd0 : slot)
    );

    // SLOT MEMORY
    // Six words per slot: {owner, nstep, nslope, zstep_i, zstep_q, zslope_i, zslope_q} from the low bits.
    reg  [5:0]   slot_read;
    reg  [215:0] sums;
    wire [35:0]  sums_rd_data;
    wire [2:0]   sums_rd_word = step[2:0] - 3'd2;
    wire [2:0]   sums_wr_word = step[2:0] - 3'd1;
    wire         sums_rd_en = (step >= 5'd2) && (step <= 5'd7);
    wire         sums_wr_en = (step >= ST_WRITE) && (step <= ST_LAST) && eligible && !closes;
    wire [35:0]  sums_wr_data = sums[35:0];

    sram_2p #(.DEPTH(512), .WIDTH(36), .AW(9)) u_sums (
        .clk     (clk),
        .rd_en_n (!sums_rd_en),
        .rd_addr ({(step == 5'd2) ? map_slot : slot_read, sums_rd_word}),
        .rd_data (sums_rd_data),
        .wr_en_n (!sums_wr_en),
        .wr_addr ({slot, sums_wr_word}),
        .wr_data (sums_wr_data)
    );

    always @(posedge clk)
        if (step == 5'd2)
            slot_read <= map_slot;

    // SLOT ALLOCATION
    reg  [63:0] slot_busy;
    reg  [5:0]  free_slot;
    reg         slot_found;
    integer     n;

    always @(posedge clk) begin
        free_slot <= 6'd0;
        for (n = 63; n >= 0; n = n - 1)
            if (!slot_busy[n])
                free_slot <= n[5:0];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot       <= 6'd0;
            slot_found <= 1'b0;
        end else if (step == 5'd9) begin
            slot_found <= slot_busy[slot_read] && (sums[7:0] == owner);
            slot       <= (slot_busy[slot_read] && (sums[7:0] == owner)) ? slot_read : free_slot;
        end

    // ACCUMULATE
    // One adder serves the four sums. In steps 13 to 16 the sums rotate down by one
    // field per clock and the lowest one takes v_re, v_im, w_re and w_im in turn.
    // At most 256 terms a symbol cannot reach the 40-bit saturation, which is left out.
    reg  signed [28:0] term;
    wire signed [39:0] sum_next = $signed(sums[65:26]) + {{11{term[28]}}, term};

    always @(*)
        case (step[1:0])
            2'd1:    term = v_re;
            2'd2:    term = v_im;
            2'd3:    term = w_re;
            default: term = w_im;
        endcase

    // The record shifts by one word per clock, in while it is read and out while it is written.
    always @(posedge clk)
        if ((step >= 5'd3 && step <= 5'd8) || step >= ST_WRITE)
            sums <= {sums_rd_data, sums[215:36]};
        else if (step == 5'd10 && !slot_found)
            sums[215:8] <= 208'd0;
        else if (step >= ST_ADD && step <= ST_CLOSE) begin
            sums[185:26] <= {sum_next, sums[185:66]};
            if (step == ST_ADD) begin
                sums[7:0]   <= owner;
                sums[16:8]  <= sums[16:8]  + {8'd0, step_ok};
                sums[25:17] <= sums[25:17] + {8'd0, slope_ok};
            end
        end

    // COMMIT AND SLOT RELEASE
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot_busy <= 64'd0;
            cr_valid  <= 1'b0;
            map_wr_en <= 1'b0;
        end else begin
            cr_valid  <= 1'b0;
            map_wr_en <= 1'b0;
            if (step == ST_CLOSE) begin
                if (closes) begin
                    cr_valid <= eligible;
                    if (slot_found)
                        slot_busy[slot] <= 1'b0;
                end else if (eligible) begin
                    slot_busy[slot] <= 1'b1;
                    map_wr_en       <= !slot_found;
                end
            end
            // Sums left open by a changed eligibility are dropped with the symbol.
            if (r_symbol_done)
                slot_busy <= 64'd0;
        end

    // REQUEST
    assign cr_modem    = owner;
    assign cr_zstep_i  = sums[65:26];
    assign cr_zstep_q  = sums[105:66];
    assign cr_zslope_i = sums[145:106];
    assign cr_zslope_q = sums[185:146];
    assign cr_nstep    = sums[16:8];
    assign cr_nslope   = sums[25:17];
    assign cr_stage    = stage;
    assign cr_km       = km;
    assign cr_lprev    = follows ? lcode_prev : tag[20:19];
    assign cr_tag      = tag;

endmodule
