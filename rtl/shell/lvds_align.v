// Lane alignment, sample capture and registers of the LVDS receiver.
module lvds_align #(
    parameter WAIT_TIME = 256,          // word clocks for the front end to switch to training
    parameter MIN_EYE   = 16            // narrowest eye accepted, in taps
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [51:0]  lane_word,      // lane l at [4l+3:4l], bit 3 received first
    output reg          delay_loadn,
    output wire [12:0]  delay_move,

    output reg          train_req,
    output reg          trained,

    output reg          cap_valid,
    output reg  [95:0]  cap_data,
    output reg          cap_frame_err,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:2]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg          reg_err,
    output reg  [31:0]  reg_rdata
);

localparam LANES = 13;
localparam FRAME = 12;

localparam [7:0] FRAME_TRAIN = 8'hE0;
localparam [7:0] FRAME_DATA  = 8'hF0;
localparam [7:0] DATA_TRAIN  = 8'h2D;

localparam [2:0] S_WAIT    = 3'd0;
localparam [2:0] S_SWEEP   = 3'd1;
localparam [2:0] S_CENTRE  = 3'd2;
localparam [2:0] S_FRAME   = 3'd3;
localparam [2:0] S_SLIP    = 3'd4;
localparam [2:0] S_TRAINED = 3'd5;
localparam [2:0] S_DATA    = 3'd6;

// Per-tap cycle of the sweep, lanes are evaluated one per clock
localparam [6:0] OBSERVE_START = 7'd8;
localparam [6:0] OBSERVE_END   = 7'd71;
localparam [6:0] EVALUATE      = 7'd72;
localparam [6:0] EVALUATE_END  = 7'd84;
localparam [6:0] MOVE_START    = 7'd88;
localparam [6:0] MOVE_END      = 7'd89;
localparam [6:0] TAP_END       = 7'd94;

reg  [2:0]  state;
reg  [15:0] timer;
reg  [6:0]  tap;                    // sweep tap, or moves issued to one lane while centring
reg  [3:0]  eye_lane;
reg         eye_fail;
reg  [6:0]  step;
reg         phase;                  // high in the clock that takes a sample word
reg         byte_valid;
reg  [1:0]  frame_offset;
reg  [3:0]  frame_count;
reg  [1:0]  frame_skip;
reg  [4:0]  frame_tries;
reg         frame_locked;
reg         override;
reg         retrain;
reg  [15:0] frame_errors;

wire [LANES-1:0] lane_stable;
wire [LANES-1:0] lane_trained;
wire [11:0]      lane_locked;
wire [7:0]       lane_byte [0:LANES-1];
wire [LANES-1:0] lane_is_train;
wire [LANES-1:0] lane_is_data;
wire [15:0]      lane_status [0:LANES-1];

// RESET GROUPS
// Each port's three pairs and the frame pair with the sequence get their own
// synchronizer, so no reset net spans the receiver. The register port stays
// on rst_n and answers from the first clock after the release. For the next
// three clocks it sees the sequence and the lanes still in reset, where a
// retrain write changes nothing.
wire [4:0] group_rst_n;
wire       ctrl_rst_n = group_rst_n[4];

genvar g;
generate
    for (g = 0; g < 5; g = g + 1) begin : group
        reset_sync sync (
            .clk(clk),
            .arst_n(rst_n),
            .rst_n(group_rst_n[g])
        );
    end
endgenerate

wire sweeping   = (state == S_SWEEP);
wire centring   = (state == S_CENTRE);
wire observing  = sweeping && step >= OBSERVE_START && step <= OBSERVE_END;
wire evaluating = sweeping && step >= EVALUATE && step <= EVALUATE_END;
wire frame_byte_train = lane_is_train[FRAME];
wire frame_byte_data  = lane_is_data[FRAME];

wire training_done = (state == S_TRAINED) || (state == S_DATA);

// EYE SEARCH
// One entry per lane holds the current run of stable taps, the widest run so
// far and its centre. Entries go through a read, an update and a write stage.
// The first tap ignores what an earlier search left.
reg  [22:0] eye_ram [0:15];
reg  [6:0]  centre;                 // centre of eye_lane, one clock behind it
reg  [22:0] eye_read;
reg         eye_read_stable;
reg  [3:0]  eye_read_lane;
reg         eye_read_valid;
reg  [22:0] eye_update;
reg  [3:0]  eye_update_lane;
reg         eye_write;
reg         eye_narrow;             // the entry written is below MIN_EYE
reg         first_tap;

wire [3:0]  reg_lane = reg_addr[5:2];
wire [22:0] eye_entry = eye_ram[eye_lane];
wire [14:0] reg_entry = eye_ram[reg_lane][14:0];
wire [7:0]  eye_run = first_tap ? 8'd0 : eye_read[22:15];
wire [7:0]  eye_best = first_tap ? 8'd0 : eye_read[14:7];
wire [6:0]  eye_best_centre = first_tap ? 7'd0 : eye_read[6:0];
wire [7:0]  eye_run_next = eye_run + 8'd1;
wire        eye_wider = eye_read_stable && (eye_run >= eye_best);
wire [7:0]  eye_best_next = eye_wider ? eye_run_next : eye_best;

always @(posedge clk) begin
    centre <= eye_entry[6:0];
    eye_read <= eye_entry;
    eye_read_stable <= lane_stable[eye_lane];
    eye_read_lane <= eye_lane;
    eye_update <= {eye_read_stable ? eye_run_next : 8'd0,
                   eye_best_next,
                   eye_wider ? tap - eye_run_next[7:1] : eye_best_centre};
    eye_narrow <= eye_best_next < MIN_EYE;
    eye_update_lane <= eye_read_lane;
end

always @(posedge clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
        eye_read_valid <= 1'b0;
        eye_write <= 1'b0;
    end else begin
        eye_read_valid <= evaluating;
        eye_write <= eye_read_valid;
    end
end

always @(posedge clk) begin
    if (eye_write)
        eye_ram[eye_update_lane] <= eye_update;
end

// LANES
genvar l;
generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
        reg  [11:0] history;        // newest bit in bit 0
        reg  [3:0]  aligned [1:3];  // earlier outputs of the bit selector
        reg         stable;
        reg  [2:0]  slip;           // signed, word taken slip bits earlier than the frame word
        reg  [3:0]  match_count;
        reg  [1:0]  skip;
        reg         locked;
        reg  [3:0]  index;
        reg  [7:0]  sample_byte;
        reg         byte_train;     // sample_byte is the training word of its lane
        reg         byte_data;      // sample_byte is the frame word of data mode

        wire        lane_rst_n = group_rst_n[l / 3];
        wire        periodic = (history[3:0] == history[11:8]);

        // The word index picks a bit offset in the newest word and a delay of
        // zero to two words. The selector output is pipelined, so the first two
        // sample words after an index change are mixed.
        wire [3:0]  word_index = (l == FRAME) ? {2'b01, frame_offset} : index;
        wire [3:0]  aligned_now = history[{2'b00, word_index[1:0]} +: 4];
        reg  [7:0]  byte_next;

        always @(*) begin
            case (word_index[3:2])
            2'd0:    byte_next = {aligned[1], aligned_now};
            2'd1:    byte_next = {aligned[2], aligned[1]};
            default: byte_next = {aligned[3], aligned[2]};
            endcase
        end

        // Data path, no reset
        always @(posedge clk) begin
            history <= {history[7:0], lane_word[4*l+3:4*l]};
            aligned[1] <= aligned_now;
            aligned[2] <= aligned[1];
            aligned[3] <= aligned[2];
            if (phase) begin
                sample_byte <= byte_next;
                byte_train <= byte_next == ((l == FRAME) ? FRAME_TRAIN : DATA_TRAIN);
                byte_data <= byte_next == FRAME_DATA;
            end
        end

        // Stable sampling over the observation window, started afresh at every tap
        always @(posedge clk) begin
            if (observing)
                stable <= (step == OBSERVE_START || stable) && periodic;
        end

        // Bit slip against the frame word
        wire [2:0]  slip_next = slip + 3'd1;

        always @(posedge clk or negedge lane_rst_n) begin
            if (!lane_rst_n) begin
                slip <= 3'd0;
                index <= 4'd4;
                match_count <= 4'd0;
                skip <= 2'd2;
                locked <= 1'b0;
            end else if (state != S_SLIP && !training_done) begin
                slip <= 3'd0;
                index <= {2'b01, frame_offset};
                match_count <= 4'd0;
                skip <= 2'd2;
                locked <= 1'b0;
            end else if (state == S_SLIP && byte_valid && !locked) begin
                if (skip != 2'd0)
                    skip <= skip - 2'd1;
                else if (byte_train) begin
                    match_count <= match_count + 4'd1;
                    if (match_count == 4'd15)
                        locked <= 1'b1;
                end else begin
                    match_count <= 4'd0;
                    skip <= 2'd2;
                    slip <= slip_next;
                    index <= {2'b01, frame_offset} + {slip_next[2], slip_next};
                end
            end
        end

        assign lane_byte[l] = sample_byte;
        assign lane_is_train[l] = byte_train;
        assign lane_is_data[l] = byte_data;
        assign lane_stable[l] = stable;
        assign lane_trained[l] = (l == FRAME) ? frame_locked : locked;
        if (l != FRAME) begin : data_lane
            assign lane_locked[l] = locked;
        end
        assign lane_status[l] = {7'd0, lane_trained[l], 4'd0,
                                 (l == FRAME) ? {2'b00, frame_offset} : {slip[2], slip}};

        // While centring, the move pulse comes in steps 5 and 6, after centre
        // has followed a change of eye_lane at step 7.
        reg move;

        always @(posedge clk or negedge lane_rst_n) begin
            if (!lane_rst_n)
                move <= 1'b0;
            else
                move <= (sweeping && step >= MOVE_START && step <= MOVE_END && tap != 7'd127) ||
                        (centring && step[2] && (step[1] ^ step[0]) && eye_lane == l && tap != centre);
        end

        assign delay_move[l] = move;
    end
endgenerate

// ALIGNMENT SEQUENCE
always @(posedge clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
        state <= S_WAIT;
        timer <= 16'd0;
        tap <= 7'd0;
        step <= 7'd0;
        phase <= 1'b0;
        byte_valid <= 1'b0;
        frame_offset <= 2'd0;
        frame_count <= 4'd0;
        frame_skip <= 2'd2;
        frame_tries <= 5'd0;
        frame_locked <= 1'b0;
        delay_loadn <= 1'b0;
        eye_lane <= 4'd0;
        eye_fail <= 1'b0;
        first_tap <= 1'b1;
        train_req <= 1'b1;
        trained <= 1'b0;
    end else begin
        phase <= ~phase;
        byte_valid <= phase;
        timer <= timer + 16'd1;
        train_req <= !training_done || override;

        // The level crosses to the core clock, so it leaves a flip-flop and not
        // the state decode, which can pulse as the state bits change.
        trained <= training_done;

        case (state)
        S_WAIT: begin
            delay_loadn <= 1'b0;
            frame_locked <= 1'b0;
            eye_fail <= 1'b0;
            first_tap <= 1'b1;
            if (timer >= WAIT_TIME - 1) begin
                state <= S_SWEEP;
                delay_loadn <= 1'b1;
                tap <= 7'd0;
                step <= 7'd0;
            end
        end

        S_SWEEP: begin
            step <= (step == TAP_END) ? 7'd0 : step + 7'd1;
            if (step == TAP_END)
                tap <= tap + 7'd1;
            if (step == EVALUATE - 7'd1)
                eye_lane <= 4'd0;
            else if (evaluating)
                eye_lane <= eye_lane + 4'd1;
            if (step == TAP_END)
                first_tap <= 1'b0;
            if (eye_write && tap == 7'd127 && eye_narrow)
                eye_fail <= 1'b1;
            if (step == MOVE_START && tap == 7'd127) begin
                step <= 7'd0;
                tap <= 7'd0;
                eye_lane <= 4'd0;
                delay_loadn <= 1'b0;
                state <= eye_fail ? S_WAIT : S_CENTRE;
                timer <= 16'd0;
            end
        end

        // Taps return to zero, then one lane after the other moves up to its centre
        S_CENTRE: begin
            if (step == 7'd3)
                delay_loadn <= 1'b1;
            step <= (step == 7'd7) ? 7'd4 : step + 7'd1;
            if (step == 7'd7) begin
                if (tap != centre)
                    tap <= tap + 7'd1;
                else begin
                    tap <= 7'd0;
                    eye_lane <= eye_lane + 4'd1;
                    if (eye_lane == LANES - 1) begin
                        state <= S_FRAME;
                        frame_offset <= 2'd0;
                        frame_count <= 4'd0;
                        frame_skip <= 2'd2;
                        frame_tries <= 5'd0;
                        timer <= 16'd0;
                    end
                end
            end
        end

        // Each miss moves the frame word one bit earlier
        S_FRAME: begin
            if (byte_valid && frame_skip != 2'd0)
                frame_skip <= frame_skip - 2'd1;
            else if (byte_valid) begin
                if (frame_byte_train) begin
                    frame_count <= frame_count + 4'd1;
                    if (frame_count == 4'd15) begin
                        frame_locked <= 1'b1;
                        state <= S_SLIP;
                        timer <= 16'd0;
                    end
                end else begin
                    frame_count <= 4'd0;
                    frame_skip <= 2'd2;
                    frame_tries <= frame_tries + 5'd1;
                    frame_offset <= frame_offset + 2'd1;
                    if (frame_offset == 2'd3)
                        phase <= phase;
                    if (frame_tries == 5'd31) begin
                        state <= S_WAIT;
                        timer <= 16'd0;
                    end
                end
            end
        end

        S_SLIP: begin
            if (&lane_locked)
                state <= S_TRAINED;
            else if (timer >= 16'd4095) begin
                state <= S_WAIT;
                timer <= 16'd0;
            end
        end

        // Training ends when the frame word turns to its data value
        S_TRAINED: begin
            if (byte_valid && frame_byte_data)
                state <= S_DATA;
            else if (byte_valid && !frame_byte_train) begin
                state <= S_WAIT;
                timer <= 16'd0;
            end
        end

        S_DATA: begin
            if (byte_valid && !frame_byte_data) begin
                state <= S_WAIT;
                timer <= 16'd0;
            end
        end

        default: begin
            state <= S_WAIT;
            timer <= 16'd0;
        end
        endcase

        if (retrain) begin
            state <= S_WAIT;
            timer <= 16'd0;
        end
    end
end

// CAPTURE
// Samples leave one sample period late. A data lane may lead the frame pair by
// up to four bits, so a break in the stream can corrupt the sample before the
// first bad frame word, and that sample is flagged too.
reg [95:0] held;

always @(posedge clk) begin
    if (byte_valid) begin
        held <= {lane_byte[9],  lane_byte[10], lane_byte[11],
                 lane_byte[6],  lane_byte[7],  lane_byte[8],
                 lane_byte[3],  lane_byte[4],  lane_byte[5],
                 lane_byte[0],  lane_byte[1],  lane_byte[2]};
        cap_data <= held;
    end
end

always @(posedge clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
        cap_valid <= 1'b0;
        cap_frame_err <= 1'b0;
    end else begin
        cap_valid <= byte_valid && state == S_DATA;
        cap_frame_err <= byte_valid && state == S_DATA && !frame_byte_data;
    end
end

// REGISTERS
wire        reg_is_lane = (reg_addr[15:6] == 10'd1) && (reg_lane < LANES);
wire        frame_error_event = (state == S_DATA) && byte_valid && !frame_byte_data;
wire        count_clear = reg_req && !reg_ack && reg_we && reg_addr[15:2] == 14'd2;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reg_ack <= 1'b0;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
        override <= 1'b0;
        retrain <= 1'b0;
    end else begin
        reg_ack <= reg_req && !reg_ack;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
        retrain <= 1'b0;
        if (reg_req && !reg_ack) begin
            if (reg_we) begin
                case (reg_addr[15:2])
                14'd0: begin
                    retrain <= reg_wdata[0];
                    override <= reg_wdata[1];
                end
                14'd2: ;
                default: reg_err <= 1'b1;
                endcase
            end else begin
                if (reg_addr[15:2] == 14'd0)
                    reg_rdata <= {30'd0, override, 1'b0};
                else if (reg_addr[15:2] == 14'd1)
                    reg_rdata <= {13'd0, train_req, state == S_DATA, training_done, 3'd0, lane_trained};
                else if (reg_addr[15:2] == 14'd2)
                    reg_rdata <= {16'd0, frame_errors};
                else if (reg_is_lane)
                    reg_rdata <= {lane_status[reg_lane],
                                  (sweeping || centring) ? 16'd0 : {reg_entry[14:7], 1'b0, reg_entry[6:0]}};
                else
                    reg_err <= 1'b1;
            end
        end
    end
end

// An error in the clock of a clear is counted after the clear
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        frame_errors <= 16'd0;
    else if (count_clear)
        frame_errors <= {15'd0, frame_error_event};
    else if (frame_error_event && frame_errors != 16'hFFFF)
        frame_errors <= frame_errors + 16'd1;
end

endmodule
