// System registers and address decoder for host register requests.
module regbank #(
    parameter VERSION     = 32'h0002_0000,
    parameter CDC_TIMEOUT = 256,                // core clocks before a crossing gives up
    parameter WATCHDOG    = 1024                // core clocks before a local target is abandoned
) (
    input  wire        clk,
    input  wire        rst_n,

    // HOST REQUESTS
    input  wire        host_req,
    input  wire        host_we,
    input  wire [23:2] host_addr,
    input  wire [31:0] host_wdata,
    output reg         host_ack,
    output reg  [2:0]  host_status,
    output reg  [31:0] host_rdata,

    // RESET REQUESTS
    output reg  [3:0]  sys_reset_req,           // word, sdram, usb, core
    input  wire        host_quiet,

    // STATUS FROM THE TOP LEVEL, ANY CLOCK
    input  wire        pll_locked,
    input  wire        lvds_ready,              // link running and all lanes trained
    input  wire        lvds_lost,
    input  wire        lvds_trained,
    input  wire        capture_active,
    input  wire        replay_active,

    // SAMPLE PHASES, CORE CLOCK
    input  wire        sample_phase,
    input  wire        replay_first,            // first entry of a replay taken for the core

    // CORE-DOMAIN TARGETS
    output reg         reg_we,
    output reg  [23:2] reg_addr,
    output reg  [31:0] reg_wdata,
    output reg         core_reg_req,
    input  wire        core_reg_ack,
    input  wire        core_reg_err,
    input  wire [31:0] core_reg_rdata,
    output reg         clm_reg_req,
    input  wire        clm_reg_ack,
    input  wire        clm_reg_err,
    input  wire [31:0] clm_reg_rdata,
    output reg         trace_reg_req,
    input  wire        trace_reg_ack,
    input  wire        trace_reg_err,
    input  wire [31:0] trace_reg_rdata,
    output reg         results_reg_req,
    input  wire        results_reg_ack,
    input  wire        results_reg_err,
    input  wire [31:0] results_reg_rdata,

    // LVDS CAPTURE, WORD CLOCK
    input  wire        word_clk,
    input  wire        word_rst_n,
    output wire        lvds_reg_req,
    output wire        lvds_reg_we,
    output wire [23:2] lvds_reg_addr,
    output wire [31:0] lvds_reg_wdata,
    input  wire        lvds_reg_ack,
    input  wire        lvds_reg_err,
    input  wire [31:0] lvds_reg_rdata,

    // CAPTURE AND REPLAY, SDRAM CLOCK
    input  wire        sdram_clk,
    input  wire        sdram_rst_n,
    output wire        cr_reg_req,
    output wire        cr_reg_we,
    output wire [23:2] cr_reg_addr,
    output wire [31:0] cr_reg_wdata,
    input  wire        cr_reg_ack,
    input  wire        cr_reg_err,
    input  wire [31:0] cr_reg_rdata
);

    localparam ST_OK      = 3'd0;
    localparam ST_TARGET  = 3'd1;
    localparam ST_DECODE  = 3'd2;
    localparam ST_RESET   = 3'd3;
    localparam ST_TIMEOUT = 3'd4;

    localparam T_NONE    = 3'd0;
    localparam T_CORE    = 3'd1;
    localparam T_CLM     = 3'd2;
    localparam T_TRACE   = 3'd3;
    localparam T_RESULTS = 3'd4;
    localparam T_LVDS    = 3'd5;
    localparam T_CR      = 3'd6;

    localparam IDLE = 1'b0;
    localparam WAIT = 1'b1;

    // STATUS SYNCHRONIZERS
    wire [7:0] status_sync;

    cdc_sync #(.W(8)) u_status_sync (
        .clk (clk),
        .d   ({sdram_rst_n, word_rst_n, replay_active, capture_active,
               lvds_trained, lvds_lost, lvds_ready, pll_locked}),
        .q   (status_sync)
    );

    reg         phase_held;

    wire        word_down  = ~status_sync[6];
    wire        sdram_down = ~status_sync[7];
    wire [31:0] sys_status = {22'd0, sdram_down, word_down, 1'b0, phase_held, status_sync[5:0]};

    // CROSSINGS
    reg         lvds_near_req;
    wire        lvds_near_ack;
    wire        lvds_near_err;
    wire        lvds_near_down;
    wire        lvds_near_late;
    wire [31:0] lvds_near_rdata;
    reg         cr_near_req;
    wire        cr_near_ack;
    wire        cr_near_err;
    wire        cr_near_down;
    wire        cr_near_late;
    wire [31:0] cr_near_rdata;

    reg_cdc #(.TIMEOUT(CDC_TIMEOUT)) u_lvds_cdc (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_req       (lvds_near_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (lvds_near_ack),
        .reg_err       (lvds_near_err),
        .reg_down      (lvds_near_down),
        .reg_late      (lvds_near_late),
        .reg_rdata     (lvds_near_rdata),
        .far_clk       (word_clk),
        .far_rst_n     (word_rst_n),
        .far_reg_req   (lvds_reg_req),
        .far_reg_we    (lvds_reg_we),
        .far_reg_addr  (lvds_reg_addr),
        .far_reg_wdata (lvds_reg_wdata),
        .far_reg_ack   (lvds_reg_ack),
        .far_reg_err   (lvds_reg_err),
        .far_reg_rdata (lvds_reg_rdata)
    );

    reg_cdc #(.TIMEOUT(CDC_TIMEOUT)) u_cr_cdc (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_req       (cr_near_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (cr_near_ack),
        .reg_err       (cr_near_err),
        .reg_down      (cr_near_down),
        .reg_late      (cr_near_late),
        .reg_rdata     (cr_near_rdata),
        .far_clk       (sdram_clk),
        .far_rst_n     (sdram_rst_n),
        .far_reg_req   (cr_reg_req),
        .far_reg_we    (cr_reg_we),
        .far_reg_addr  (cr_reg_addr),
        .far_reg_wdata (cr_reg_wdata),
        .far_reg_ack   (cr_reg_ack),
        .far_reg_err   (cr_reg_err),
        .far_reg_rdata (cr_reg_rdata)
    );

    // DECODE
    wire [7:0]  block = host_addr[23:16];
    reg  [2:0]  target;
    reg         far_down;

    always @(*) begin
        target   = T_NONE;
        far_down = 1'b0;
        if (block == 8'h00 && host_addr[15:8] == 8'h01)
            target = T_CLM;
        else if (block == 8'h01) begin
            target   = T_LVDS;
            far_down = word_down;
        end else if (block == 8'h02) begin
            target   = T_CR;
            far_down = sdram_down;
        end else if (block == 8'h03)
            target = T_TRACE;
        else if (block == 8'h04)
            target = T_RESULTS;
        else if (block[7:4] == 4'h1)
            target = T_CORE;
    end

    // SYSTEM REGISTERS
    reg  [31:0] scratch;
    reg  [3:0]  reset_pending;
    reg  [31:0] phase_count;
    reg  [31:0] replay_phase;
    reg  [31:0] lane_phase [0:3];                // LUT RAM, read as 0 until written
    reg  [3:0]  lane_phase_held;
    reg         local_known;
    reg         local_writable;
    reg  [31:0] local_rdata;

    wire [13:0] offset    = host_addr[15:2];
    wire        local_hit = (block == 8'h00) && (host_addr[15:8] != 8'h01);

    always @(*) begin
        local_known    = (offset[13:4] == 10'd0) && (offset[3:0] != 4'd7) && (offset[3:0] <= 4'd11);
        local_writable = (offset[3:0] == 4'd2) || (offset[3:0] == 4'd4);
        case (offset[3:0])
            4'd0:    local_rdata = 32'h474F5741;
            4'd1:    local_rdata = VERSION;
            4'd2:    local_rdata = scratch;
            4'd3:    local_rdata = sys_status;
            4'd5:    local_rdata = phase_count;
            4'd6:    local_rdata = replay_phase;
            4'd8, 4'd9, 4'd10, 4'd11: local_rdata = lane_phase_held[offset[1:0]] ? lane_phase[offset[1:0]] : 32'd0;
            default: local_rdata = 32'd0;
        endcase
    end

    // REQUEST SEQUENCE
    reg         state;
    reg  [2:0]  active;
    reg  [10:0] wait_count;

    wire start = host_req & ~host_ack & (state == IDLE);

    reg        target_ack;
    reg        target_err;
    reg [31:0] target_rdata;

    always @(*) begin
        case (active)
            T_CORE:    {target_ack, target_err, target_rdata} = {core_reg_ack, core_reg_err, core_reg_rdata};
            T_CLM:     {target_ack, target_err, target_rdata} = {clm_reg_ack, clm_reg_err, clm_reg_rdata};
            T_TRACE:   {target_ack, target_err, target_rdata} = {trace_reg_ack, trace_reg_err, trace_reg_rdata};
            T_RESULTS: {target_ack, target_err, target_rdata} = {results_reg_ack, results_reg_err, results_reg_rdata};
            T_LVDS:    {target_ack, target_err, target_rdata} = {lvds_near_ack, lvds_near_err, lvds_near_rdata};
            T_CR:      {target_ack, target_err, target_rdata} = {cr_near_ack, cr_near_err, cr_near_rdata};
            default:   {target_ack, target_err, target_rdata} = 34'd0;
        endcase
    end

    // Crossing errors carry their cause
    wire       target_down = (active == T_LVDS) ? lvds_near_down : (active == T_CR) & cr_near_down;
    wire       target_late = (active == T_LVDS) ? lvds_near_late : (active == T_CR) & cr_near_late;
    wire [2:0] refusal     = target_down ? ST_RESET : target_late ? ST_TIMEOUT : ST_TARGET;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state           <= IDLE;
            active          <= T_NONE;
            wait_count      <= 11'd0;
            host_ack        <= 1'b0;
            host_status     <= ST_OK;
            host_rdata      <= 32'd0;
            reg_we          <= 1'b0;
            reg_addr        <= 22'd0;
            reg_wdata       <= 32'd0;
            core_reg_req    <= 1'b0;
            clm_reg_req     <= 1'b0;
            trace_reg_req   <= 1'b0;
            results_reg_req <= 1'b0;
            lvds_near_req   <= 1'b0;
            cr_near_req     <= 1'b0;
            scratch         <= 32'd0;
            reset_pending   <= 4'd0;
            sys_reset_req   <= 4'd0;
        end else begin
            host_ack <= 1'b0;

            case (state)
                IDLE:
                    if (start) begin
                        reg_we    <= host_we;
                        reg_addr  <= host_addr;
                        reg_wdata <= host_wdata;
                        if (local_hit) begin
                            host_ack    <= 1'b1;
                            host_rdata  <= (host_we || !local_known) ? 32'd0 : local_rdata;
                            host_status <= (!local_known || (host_we && !local_writable)) ? ST_TARGET : ST_OK;
                            if (host_we && offset == 14'd2)
                                scratch <= host_wdata;
                            if (host_we && offset == 14'd4)
                                reset_pending <= reset_pending | host_wdata[3:0];
                        end else if (target == T_NONE) begin
                            host_ack    <= 1'b1;
                            host_rdata  <= 32'd0;
                            host_status <= ST_DECODE;
                        end else if (far_down) begin
                            host_ack    <= 1'b1;
                            host_rdata  <= 32'd0;
                            host_status <= ST_RESET;
                        end else begin
                            state           <= WAIT;
                            active          <= target;
                            wait_count      <= 11'd0;
                            core_reg_req    <= (target == T_CORE);
                            clm_reg_req     <= (target == T_CLM);
                            trace_reg_req   <= (target == T_TRACE);
                            results_reg_req <= (target == T_RESULTS);
                            lvds_near_req   <= (target == T_LVDS);
                            cr_near_req     <= (target == T_CR);
                        end
                    end

                WAIT: begin
                    wait_count <= wait_count + 11'd1;
                    if (target_ack || wait_count == WATCHDOG - 1) begin
                        state           <= IDLE;
                        host_ack        <= 1'b1;
                        host_rdata      <= (target_ack && !target_err && !reg_we) ? target_rdata : 32'd0;
                        host_status     <= !target_ack ? ST_TIMEOUT : target_err ? refusal : ST_OK;
                        core_reg_req    <= 1'b0;
                        clm_reg_req     <= 1'b0;
                        trace_reg_req   <= 1'b0;
                        results_reg_req <= 1'b0;
                        lvds_near_req   <= 1'b0;
                        cr_near_req     <= 1'b0;
                    end
                end
            endcase

            // Word and SDRAM resets go out at once. USB and core resets wait
            // until the response to the write has reached the USB chip.
            sys_reset_req <= 4'd0;
            if (reset_pending[1:0] != 2'd0) begin
                sys_reset_req[1:0]  <= reset_pending[1:0];
                reset_pending[1:0]  <= 2'd0;
            end
            if (reset_pending[3:2] != 2'd0 && host_quiet) begin
                sys_reset_req[3:2]  <= reset_pending[3:2];
                reset_pending[3:2]  <= 2'd0;
            end
        end

    // SAMPLE PHASE NUMBERS
    // A lane sets its enable one clock before the core acknowledges the
    // CTRL write, and its input sample 0 is taken at the first phase from
    // the clock before that on. The number recorded is therefore the count
    // as it stood two clocks before the acknowledge.
    reg  [31:0] phase_earlier;
    reg  [31:0] phase_lane;                     // the count two clocks back
    reg  [3:0]  lane_enabled;                   // copy of the lanes' CTRL[0]

    wire [31:0] phase_next = phase_count + {31'd0, sample_phase};

    wire [1:0] ctrl_lane  = reg_addr[19:18];
    wire       ctrl_write = (state == WAIT) & (active == T_CORE) & core_reg_ack & ~core_reg_err & reg_we &
                            (reg_addr[23:20] == 4'h1) & (reg_addr[17:2] == 16'd0);
    wire       phase_read = start & local_hit & ~host_we & (offset == 14'd6);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase_count   <= 32'd0;
            phase_earlier <= 32'd0;
            phase_lane    <= 32'd0;
            replay_phase  <= 32'd0;
            phase_held    <= 1'b0;
            lane_enabled    <= 4'd0;
            lane_phase_held <= 4'd0;
        end else begin
            phase_count   <= phase_next;
            phase_earlier <= phase_count;
            phase_lane    <= phase_earlier;

            if (replay_first) begin
                replay_phase <= phase_next;
                phase_held   <= 1'b1;
            end else if (phase_read)
                phase_held <= 1'b0;

            if (ctrl_write) begin
                lane_enabled[ctrl_lane] <= reg_wdata[0];
                if (reg_wdata[0] && !lane_enabled[ctrl_lane])
                    lane_phase_held[ctrl_lane] <= 1'b1;
            end
        end

    always @(posedge clk)
        if (ctrl_write && reg_wdata[0] && !lane_enabled[ctrl_lane])
            lane_phase[ctrl_lane] <= phase_lane;

endmodule
