`timescale 1ps/1ps

module tb_host;

    typedef byte unsigned bytes_t[$];

    localparam int GAP_CLOCKS = 2048;

    localparam logic [7:0] OP_WRITE   = 8'h01;
    localparam logic [7:0] OP_READ    = 8'h02;
    localparam logic [7:0] OP_RESULTS = 8'h03;
    localparam logic [7:0] OP_TRACE   = 8'h04;
    localparam logic [7:0] OP_SYNC    = 8'h05;

    localparam int A_ID       = 32'h000000;
    localparam int A_VERSION  = 32'h000004;
    localparam int A_SCRATCH  = 32'h000008;
    localparam int A_STATUS   = 32'h00000C;
    localparam int A_RESET    = 32'h000010;
    localparam int A_PHASE    = 32'h000014;
    localparam int A_RPHASE   = 32'h000018;
    localparam int A_LPHASE   = 32'h000020;
    localparam int A_CLM      = 32'h000100;
    localparam int A_LVDS     = 32'h010000;
    localparam int A_CR       = 32'h020000;
    localparam int A_TCTRL    = 32'h030000;
    localparam int A_TTRIG    = 32'h030004;
    localparam int A_TSTATUS  = 32'h030008;
    localparam int A_TFIRST   = 32'h03000C;
    localparam int A_RLEVEL   = 32'h040000;
    localparam int A_RDROPS   = 32'h040004;
    localparam int A_CORE     = 32'h100000;

    // CLOCKS
    logic core_clk  = 1'b0;
    logic word_clk  = 1'b0;
    logic sdram_clk = 1'b0;
    bit   word_clock_on = 1'b1;
    int   word_half = 4883;                     // ps
    wire  usb_clk;

    initial forever #9766 core_clk = ~core_clk;
    initial forever #3906 sdram_clk = ~sdram_clk;
    initial forever begin
        #(word_half);
        if (word_clock_on)
            word_clk = ~word_clk;
    end

    // RESETS
    // The resets fall at 1 ps so that every flop sees the edge of its reset.
    logic usb_arst_n   = 1'b1;
    logic core_arst_n  = 1'b1;
    logic word_arst_n  = 1'b1;
    logic sdram_arst_n = 1'b1;

    initial begin
        #1;
        usb_arst_n   = 1'b0;
        core_arst_n  = 1'b0;
        word_arst_n  = 1'b0;
        sdram_arst_n = 1'b0;
    end
    logic host_usb_hold   = 1'b0;
    logic host_core_hold  = 1'b0;
    logic host_word_hold  = 1'b0;
    logic host_sdram_hold = 1'b0;
    wire  usb_rst_n, core_rst_n, word_rst_n, sdram_rst_n;

    reset_sync u_usb_reset   (.clk(usb_clk),   .arst_n(usb_arst_n & ~host_usb_hold),     .rst_n(usb_rst_n));
    reset_sync u_core_reset  (.clk(core_clk),  .arst_n(core_arst_n & ~host_core_hold),   .rst_n(core_rst_n));
    reset_sync u_word_reset  (.clk(word_clk),  .arst_n(word_arst_n & ~host_word_hold),   .rst_n(word_rst_n));
    reset_sync u_sdram_reset (.clk(sdram_clk), .arst_n(sdram_arst_n & ~host_sdram_hold), .rst_n(sdram_rst_n));

    // USB FIFO CHIP
    wire [7:0] usb_data_in;
    wire [7:0] usb_data_out;
    wire       usb_data_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

    usb_fifo_model usb (
        .clk               (usb_clk),
        .data_to_fpga      (usb_data_in),
        .data_from_fpga    (usb_data_out),
        .data_from_fpga_oe (usb_data_oe),
        .rxf_n             (usb_rxf_n),
        .txe_n             (usb_txe_n),
        .rd_n              (usb_rd_n),
        .wr_n              (usb_wr_n),
        .oe_n              (usb_oe_n),
        .siwu_n            (usb_siwu_n)
    );

    // DESIGN
    wire         host_req, host_we, host_ack, host_quiet;
    wire [23:2]  host_addr;
    wire [31:0]  host_wdata, host_rdata;
    wire [2:0]   host_status;
    wire         trace_done;
    wire [12:0]  trace_length;
    wire [18:0]  trace_first;
    wire         results_rinc, results_rempty;
    wire [127:0] results_rdata;
    wire [9:0]   results_rlevel;
    wire         trace_rd_en;
    wire [11:0]  trace_rd_addr;
    wire [35:0]  trace_rd_data;

    host_bridge #(.GAP_CLOCKS(GAP_CLOCKS)) u_bridge (
        .usb_clk        (usb_clk),
        .usb_rst_n      (usb_rst_n),
        .usb_data_in    (usb_data_in),
        .usb_data_out   (usb_data_out),
        .usb_data_oe    (usb_data_oe),
        .usb_rxf_n      (usb_rxf_n),
        .usb_txe_n      (usb_txe_n),
        .usb_rd_n       (usb_rd_n),
        .usb_wr_n       (usb_wr_n),
        .usb_oe_n       (usb_oe_n),
        .usb_siwu_n     (usb_siwu_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .host_req       (host_req),
        .host_we        (host_we),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_ack       (host_ack),
        .host_status    (host_status),
        .host_rdata     (host_rdata),
        .host_quiet     (host_quiet),
        .trace_done     (trace_done),
        .trace_length   (trace_length),
        .trace_first    (trace_first),
        .results_rinc   (results_rinc),
        .results_rdata  (results_rdata),
        .results_rempty (results_rempty),
        .results_rlevel (results_rlevel),
        .trace_rd_en    (trace_rd_en),
        .trace_rd_addr  (trace_rd_addr),
        .trace_rd_data  (trace_rd_data)
    );

    logic        pll_locked = 1'b1, lvds_ready = 1'b1, lvds_lost = 1'b0;
    logic        lvds_trained = 1'b0, capture_active = 1'b0, replay_active = 1'b0;
    wire  [3:0]  sys_reset_req;
    wire         reg_we;
    wire  [23:2] reg_addr;
    wire  [31:0] reg_wdata;
    wire         core_reg_req, clm_reg_req, trace_reg_req, results_reg_req;
    logic        core_reg_ack, core_reg_err, clm_reg_ack, clm_reg_err;
    logic [31:0] core_reg_rdata, clm_reg_rdata;
    wire         trace_reg_ack, trace_reg_err, results_reg_ack, results_reg_err;
    wire  [31:0] trace_reg_rdata, results_reg_rdata;
    wire         lvds_reg_req, lvds_reg_we, cr_reg_req, cr_reg_we;
    wire  [23:2] lvds_reg_addr, cr_reg_addr;
    wire  [31:0] lvds_reg_wdata, cr_reg_wdata;
    logic        lvds_reg_ack, lvds_reg_err, cr_reg_ack, cr_reg_err;
    logic [31:0] lvds_reg_rdata, cr_reg_rdata;

    // SAMPLE PHASES
    // One core clock in four, restarted by the core reset as in the core's
    // divider. The testbench keeps its own phase numbers to check against.
    logic [1:0]  phase_divider;
    logic        sample_phase;
    int unsigned phase_number;
    int unsigned phase_number_d1, phase_number_d2;
    bit          first_armed = 1'b0;
    int unsigned first_expected;
    wire         replay_first = first_armed & sample_phase;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            phase_divider   <= 2'd0;
            sample_phase    <= 1'b0;
            phase_number    <= 0;
            phase_number_d1 <= 0;
            phase_number_d2 <= 0;
        end else begin
            phase_divider   <= phase_divider + 2'd1;
            sample_phase    <= (phase_divider == 2'd2);
            phase_number    <= phase_number + sample_phase;
            phase_number_d1 <= phase_number;
            phase_number_d2 <= phase_number_d1;
            if (replay_first) begin
                first_armed    <= 1'b0;
                first_expected <= phase_number + 1;
            end
        end

    regbank u_regbank (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .host_req           (host_req),
        .host_we            (host_we),
        .host_addr          (host_addr),
        .host_wdata         (host_wdata),
        .host_ack           (host_ack),
        .host_status        (host_status),
        .host_rdata         (host_rdata),
        .sys_reset_req      (sys_reset_req),
        .host_quiet         (host_quiet),
        .pll_locked         (pll_locked),
        .lvds_ready         (lvds_ready),
        .lvds_lost          (lvds_lost),
        .lvds_trained       (lvds_trained),
        .capture_active     (capture_active),
        .replay_active      (replay_active),
        .sample_phase       (sample_phase),
        .replay_first       (replay_first),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .core_reg_req       (core_reg_req),
        .core_reg_ack       (core_reg_ack),
        .core_reg_err       (core_reg_err),
        .core_reg_rdata     (core_reg_rdata),
        .clm_reg_req        (clm_reg_req),
        .clm_reg_ack        (clm_reg_ack),
        .clm_reg_err        (clm_reg_err),
        .clm_reg_rdata      (clm_reg_rdata),
        .trace_reg_req      (trace_reg_req),
        .trace_reg_ack      (trace_reg_ack),
        .trace_reg_err      (trace_reg_err),
        .trace_reg_rdata    (trace_reg_rdata),
        .results_reg_req    (results_reg_req),
        .results_reg_ack    (results_reg_ack),
        .results_reg_err    (results_reg_err),
        .results_reg_rdata  (results_reg_rdata),
        .word_clk           (word_clk),
        .word_rst_n         (word_rst_n),
        .lvds_reg_req       (lvds_reg_req),
        .lvds_reg_we        (lvds_reg_we),
        .lvds_reg_addr      (lvds_reg_addr),
        .lvds_reg_wdata     (lvds_reg_wdata),
        .lvds_reg_ack       (lvds_reg_ack),
        .lvds_reg_err       (lvds_reg_err),
        .lvds_reg_rdata     (lvds_reg_rdata),
        .sdram_clk          (sdram_clk),
        .sdram_rst_n        (sdram_rst_n),
        .cr_reg_req         (cr_reg_req),
        .cr_reg_we          (cr_reg_we),
        .cr_reg_addr        (cr_reg_addr),
        .cr_reg_wdata       (cr_reg_wdata),
        .cr_reg_ack         (cr_reg_ack),
        .cr_reg_err         (cr_reg_err),
        .cr_reg_rdata       (cr_reg_rdata)
    );

    logic         result_valid = 1'b0;
    logic [127:0] result_data  = '0;

    results_fifo u_results (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .result_valid (result_valid),
        .result_data  (result_data),
        .reg_req   (results_reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (results_reg_ack),
        .reg_err   (results_reg_err),
        .reg_rdata (results_reg_rdata),
        .rd_clk    (usb_clk),
        .rd_rst_n  (usb_rst_n),
        .rd_inc    (results_rinc),
        .rd_data   (results_rdata),
        .rd_empty  (results_rempty),
        .rd_level  (results_rlevel)
    );

    logic [3:0]   trace_valid = '0;
    logic [263:0] trace_data  = '0;

    trace_buffer u_trace (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .trace_valid  (trace_valid),
        .trace_data   (trace_data),
        .reg_req      (trace_reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (trace_reg_ack),
        .reg_err      (trace_reg_err),
        .reg_rdata    (trace_reg_rdata),
        .trace_done   (trace_done),
        .trace_length (trace_length),
        .trace_first  (trace_first),
        .rd_clk       (usb_clk),
        .rd_en        (trace_rd_en),
        .rd_addr      (trace_rd_addr),
        .rd_data      (trace_rd_data)
    );

    // STUB TARGETS
    // The core stub holds 64 registers from 0x100000 and answers after a
    // random delay. It loses its contents with the core reset.
    logic [31:0] core_regs [0:63];
    int          core_delay;
    bit          core_busy;
    wire [21:0]  core_index = reg_addr - 22'h040000;
    wire         lane_ctrl  = (reg_addr[23:20] == 4'h1) && (reg_addr[17:2] == 16'd0) && (reg_addr[19:18] != 2'd0);
    bit          core_refuse = 1'b0;            // the next lane CTRL write is refused
    logic [3:0]  lane_enable;
    int unsigned lane_expected [4];             // phase number due for a lane's sample 0

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            core_reg_ack <= 1'b0;
            core_reg_err <= 1'b0;
            core_busy    <= 1'b0;
            core_delay   <= 0;
            lane_enable  <= 4'd0;
            for (int i = 0; i < 64; i++)
                core_regs[i] <= 32'd0;
            for (int l = 0; l < 4; l++)
                lane_expected[l] <= 0;
        end else begin
            // A lane enable acts one clock before the acknowledge, as in the
            // core, and its sample 0 is taken at the first phase from the
            // clock before that on.
            if (core_reg_ack && !core_reg_err && reg_we && reg_addr[23:20] == 4'h1 && reg_addr[17:2] == 16'd0) begin
                if (reg_wdata[0] && !lane_enable[reg_addr[19:18]])
                    lane_expected[reg_addr[19:18]] <= phase_number_d2;
                lane_enable[reg_addr[19:18]] <= reg_wdata[0];
            end
            core_reg_ack <= 1'b0;
            if (core_reg_req && !core_busy && !core_reg_ack) begin
                core_busy  <= 1'b1;
                core_delay <= $urandom_range(0, 20);
            end else if (core_busy) begin
                if (core_delay == 0) begin
                    core_busy      <= 1'b0;
                    core_reg_ack   <= 1'b1;
                    core_reg_err   <= (core_index >= 64) && !lane_ctrl || lane_ctrl && core_refuse;
                    core_reg_rdata <= 32'd0;
                    if (lane_ctrl)
                        core_refuse <= 1'b0;
                    if (core_index < 64) begin
                        if (reg_we)
                            core_regs[core_index[5:0]] <= reg_wdata;
                        else
                            core_reg_rdata <= core_regs[core_index[5:0]];
                    end
                end else
                    core_delay <= core_delay - 1;
            end
        end

    logic [31:0] clm_value;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            clm_reg_ack <= 1'b0;
            clm_reg_err <= 1'b0;
            clm_value   <= 32'd0;
        end else begin
            clm_reg_ack <= clm_reg_req & ~clm_reg_ack;
            if (clm_reg_req && !clm_reg_ack) begin
                clm_reg_err   <= (reg_addr != 22'h000040);
                clm_reg_rdata <= clm_value;
                if (reg_we && reg_addr == 22'h000040)
                    clm_value <= reg_wdata;
            end
        end

    logic [31:0] lvds_value;
    logic        lvds_wait;

    always @(posedge word_clk or negedge word_rst_n)
        if (!word_rst_n) begin
            lvds_reg_ack <= 1'b0;
            lvds_reg_err <= 1'b0;
            lvds_wait    <= 1'b0;
            lvds_value   <= 32'd0;
        end else begin
            lvds_reg_ack <= 1'b0;
            lvds_wait    <= lvds_reg_req & ~lvds_reg_ack & ~lvds_wait;
            if (lvds_wait) begin
                lvds_reg_ack   <= 1'b1;
                lvds_reg_err   <= (lvds_reg_addr[23:3] != 21'h002000) || (lvds_reg_we && lvds_reg_addr[2]);
                lvds_reg_rdata <= lvds_reg_addr[2] ? 32'h1A2B3C4D : lvds_value;
                if (lvds_reg_we && lvds_reg_addr == 22'h004000)
                    lvds_value <= lvds_reg_wdata;
            end
        end

    logic [31:0] cr_value;

    always @(posedge sdram_clk or negedge sdram_rst_n)
        if (!sdram_rst_n) begin
            cr_reg_ack <= 1'b0;
            cr_reg_err <= 1'b0;
            cr_value   <= 32'd0;
        end else begin
            cr_reg_ack <= cr_reg_req & ~cr_reg_ack;
            if (cr_reg_req && !cr_reg_ack) begin
                cr_reg_err   <= (cr_reg_addr != 22'h008000);
                cr_reg_rdata <= cr_value;
                if (cr_reg_we && cr_reg_addr == 22'h008000)
                    cr_value <= cr_reg_wdata;
            end
        end

    // HOST RESET REQUESTS
    // Each request holds its domain in reset for about 0.6 us after a short
    // delay, as the reset controller does.
    int reset_requests [4];

    for (genvar d = 0; d < 4; d++) begin : g_reset_request
        always @(posedge core_clk)
            if (sys_reset_req[d]) begin
                reset_requests[d]++;
                fork
                    begin
                        #150000;
                        case (d)
                            0: host_word_hold  = 1'b1;
                            1: host_sdram_hold = 1'b1;
                            2: host_usb_hold   = 1'b1;
                            default: host_core_hold = 1'b1;
                        endcase
                        #625000;
                        case (d)
                            0: host_word_hold  = 1'b0;
                            1: host_sdram_hold = 1'b0;
                            2: host_usb_hold   = 1'b0;
                            default: host_core_hold = 1'b0;
                        endcase
                    end
                join_none
            end
    end

    // RTL CRC STEP
    // The design's own CRC step, driven by the check-value test.
    logic [15:0] crc_probe_in = 16'hFFFF;
    logic [7:0]  crc_probe_data = 8'h00;
    wire  [15:0] crc_probe_out;

    host_crc u_crc_probe (.crc(crc_probe_in), .data(crc_probe_data), .next(crc_probe_out));

    // RESULT SOURCE
    int unsigned results_made = 0;

    function automatic logic [127:0] result_record(int unsigned n);
        return {32'h3000_0000 + n, 32'h2000_0000 ^ (n * 7), 32'h1000_0000 + n * 3, 32'h1 << 28 | n};
    endfunction

    // The source changes on the falling edge. Verilator may let a process
    // that resumes at the rising edge commit its update before the FIFO
    // samples it.
    task automatic make_results(input int count, input int spacing);
        for (int k = 0; k < count; k++) begin
            @(negedge core_clk);
            result_valid = 1'b1;
            result_data  = result_record(results_made);
            results_made++;
            @(negedge core_clk);
            result_valid = 1'b0;
            repeat (spacing) @(negedge core_clk);
        end
    endtask

    task automatic make_results_burst(input int count);
        for (int k = 0; k < count; k++) begin
            @(negedge core_clk);
            result_valid = 1'b1;
            result_data  = result_record(results_made);
            results_made++;
        end
        @(negedge core_clk);
        result_valid = 1'b0;
    endtask

    // TRACE SOURCE
    // Every lane sends a bin every second clock, with a gap after each
    // symbol. Lane l counts frames from 100 + 1000 l.
    int  gen_frame  [4];
    int  gen_symbol [4];
    int  gen_bin     = 0;
    int  gen_gap     = 0;
    bit  gen_phase   = 1'b0;
    int  glitch_lane = -1;
    int  glitch_at   = 0;

    function automatic logic [35:0] trace_iq(int lane, int frame, int symbol, int bin);
        logic [31:0] h;
        h = (lane * 32'h9E3779B1) ^ (frame * 32'h85EBCA77) ^ (symbol * 32'hC2B2AE3D) ^ (bin * 32'h27D4EB2F);
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        return {h[17:0], h[31:14]};
    endfunction

    function automatic logic [65:0] trace_word(int lane, int frame, int symbol, int bin);
        return {frame[15:0], symbol[2:0], bin[10:0], trace_iq(lane, frame, symbol, bin)};
    endfunction

    initial
        for (int l = 0; l < 4; l++) begin
            gen_frame[l]  = 100 + 1000 * l;
            gen_symbol[l] = 0;
        end

    always @(posedge core_clk) begin
        trace_valid <= 4'd0;
        gen_phase   <= ~gen_phase;
        if (gen_gap > 0)
            gen_gap <= gen_gap - 1;
        else if (gen_phase) begin
            for (int l = 0; l < 4; l++) begin
                int bin;
                bin = gen_bin;
                if (l == glitch_lane && bin == glitch_at)
                    bin = bin + 1;
                trace_data[66 * l +: 66] <= trace_word(l, gen_frame[l], gen_symbol[l], bin);
            end
            trace_valid <= 4'hF;
            if (gen_bin == 2047) begin
                gen_bin <= 0;
                gen_gap <= 64;
                for (int l = 0; l < 4; l++) begin
                    if (gen_symbol[l] == 7) begin
                        gen_symbol[l] <= 0;
                        gen_frame[l]  <= (gen_frame[l] + 1) & 16'hFFFF;
                    end else
                        gen_symbol[l] <= gen_symbol[l] + 1;
                end
            end else
                gen_bin <= gen_bin + 1;
        end
    end

    // COMMAND FIFO WATCH
    int unsigned lost_bytes = 0;

    always @(posedge usb_clk)
        if (usb_rst_n && core_rst_n && u_bridge.rx_valid && u_bridge.cmd_full)
            lost_bytes++;

    // BULK ORDER WATCH
    // The parser may leave WAIT_BULK only once its own entry has left the
    // response FIFO, or because the USB side was reset.
    int unsigned early_releases = 0;

    always @(posedge core_clk)
        if (core_rst_n && u_bridge.u_cmd.state == 4'd8 && u_bridge.usb_up_at_core &&
            u_bridge.done_at_core != u_bridge.u_cmd.done_seen && u_bridge.rsp_level != 0)
            early_releases++;

    // FRAMES
    function automatic bytes_t frame_of(logic [7:0] op, bytes_t payload);
        bytes_t f;
        f.push_back(8'hA5);
        f.push_back(op);
        foreach (payload[i])
            f.push_back(payload[i]);
        return usb.with_crc(f);
    endfunction

    function automatic bytes_t le(logic [31:0] value, int count);
        bytes_t b;
        for (int i = 0; i < count; i++)
            b.push_back(value[8 * i +: 8]);
        return b;
    endfunction

    function automatic bytes_t write_frame(int addr, logic [31:0] data);
        return frame_of(OP_WRITE, {le(addr, 3), le(data, 4)});
    endfunction

    function automatic bytes_t read_frame(int addr);
        return frame_of(OP_READ, le(addr, 3));
    endfunction

    function automatic bytes_t sync_frame(logic [31:0] token);
        return frame_of(OP_SYNC, le(token, 4));
    endfunction

    function automatic bytes_t results_frame(int count);
        return frame_of(OP_RESULTS, le(count, 2));
    endfunction

    function automatic bytes_t trace_frame(int start, int count);
        return frame_of(OP_TRACE, {le(start, 2), le(count, 2)});
    endfunction

    // RECEIVE
    // +flip_response=n inverts bit 0 of the n-th byte received, to show
    // that the CRC checks catch a damaged response.
    bit          rx_timeout = 1'b0;
    int unsigned rx_bytes = 0;
    int unsigned flip_at = 0;
    int unsigned crc_errors = 0;

    initial
        void'($value$plusargs("flip_response=%d", flip_at));

    task automatic get_byte(output byte unsigned value);
        bit ok;
        value = 8'h00;
        if (rx_timeout)
            return;
        usb.receive(value, ok, 200000);
        if (!ok) begin
            rx_timeout = 1'b1;
            $display("%t no byte from the USB chip", $time);
            return;
        end
        rx_bytes++;
        if (rx_bytes == flip_at)
            value = value ^ 8'h01;
    endtask

    // Reads the two CRC bytes behind a header or data part and checks them.
    task automatic check_crc(bytes_t part, string what);
        byte unsigned high, low;
        get_byte(high);
        get_byte(low);
        if (!rx_timeout && usb.crc16({part, high, low}) != 16'd0) begin
            crc_errors++;
            expect_that(1'b0, $sformatf("CRC of the %s wrong", what));
        end
    endtask

    task automatic get_response(output byte unsigned status, output byte unsigned op, output bytes_t body);
        byte unsigned b;
        bytes_t data;
        int n;
        body = {};
        get_byte(status);
        get_byte(op);
        if (status >= 8'h10) begin
            check_crc({status, op}, "frame error response");
            return;
        end
        case (op)
            OP_WRITE:
                check_crc({status, op}, "write response");
            OP_READ, OP_SYNC: begin
                repeat (4) begin
                    get_byte(b);
                    body.push_back(b);
                end
                check_crc({status, op, body}, "read or sync response");
            end
            OP_RESULTS, OP_TRACE: begin
                repeat (2) begin
                    get_byte(b);
                    body.push_back(b);
                end
                check_crc({status, op, body}, "bulk response header");
                n = body[0] | (body[1] << 8);
                data = {};
                repeat (n * (op == OP_RESULTS ? 16 : 9)) begin
                    get_byte(b);
                    data.push_back(b);
                end
                if (n > 0)
                    check_crc(data, "bulk data");
                body = {body, data};
            end
            default: begin
                $display("%t response with unknown opcode %02x", $time, op);
                rx_timeout = 1'b1;
            end
        endcase
    endtask

    // TEST ACCOUNTING
    int    passed = 0;
    int    failed = 0;
    bit    test_ok;
    string test_name;

    task automatic begin_test(string name);
        test_name  = name;
        test_ok    = 1'b1;
        rx_timeout = 1'b0;
        crc_errors = 0;
    endtask

    task automatic expect_that(bit condition, string what);
        if (!condition) begin
            test_ok = 1'b0;
            $display("  %s: %s", test_name, what);
        end
    endtask

    task automatic end_test();
        if (rx_timeout)
            test_ok = 1'b0;
        if (test_ok)
            passed++;
        else
            failed++;
        $display("%s %s", test_ok ? "PASS" : "FAIL", test_name);
    endtask

    // REGISTER ACCESS
    task automatic reg_write(int addr, logic [31:0] data, output byte unsigned status);
        byte unsigned op;
        bytes_t body;
        usb.send(write_frame(addr, data));
        get_response(status, op, body);
        expect_that(op == OP_WRITE, $sformatf("write to %06x answered with opcode %02x", addr, op));
    endtask

    task automatic reg_read(int addr, output logic [31:0] data, output byte unsigned status);
        byte unsigned op;
        bytes_t body;
        usb.send(read_frame(addr));
        get_response(status, op, body);
        data = 32'd0;
        expect_that(op == OP_READ && body.size() == 4, $sformatf("read of %06x answered with opcode %02x", addr, op));
        if (body.size() == 4)
            data = {body[3], body[2], body[1], body[0]};
    endtask

    task automatic write_ok(int addr, logic [31:0] data);
        byte unsigned status;
        reg_write(addr, data, status);
        expect_that(status == 8'h00, $sformatf("write to %06x gave status %02x", addr, status));
    endtask

    task automatic read_expect(int addr, logic [31:0] value, byte unsigned want_status = 8'h00);
        byte unsigned status;
        logic [31:0]  data;
        reg_read(addr, data, status);
        expect_that(status == want_status, $sformatf("read of %06x gave status %02x, expected %02x", addr, status, want_status));
        if (want_status == 8'h00)
            expect_that(data == value, $sformatf("read of %06x gave %08x, expected %08x", addr, data, value));
    endtask

    task automatic read_value(int addr, output logic [31:0] data);
        byte unsigned status;
        reg_read(addr, data, status);
        expect_that(status == 8'h00, $sformatf("read of %06x gave status %02x", addr, status));
    endtask

    // Scans the byte stream for the answer to a SYNC with this token and a
    // correct CRC.
    task automatic find_sync(logic [31:0] token, input int limit, output bit found);
        byte unsigned window [8];
        byte unsigned b;
        found = 1'b0;
        for (int i = 0; i < 8; i++)
            window[i] = 8'hFF;
        for (int n = 0; n < limit && !rx_timeout; n++) begin
            get_byte(b);
            for (int i = 0; i < 7; i++)
                window[i] = window[i + 1];
            window[7] = b;
            if (window[0] == 8'h00 && window[1] == OP_SYNC &&
                {window[5], window[4], window[3], window[2]} == token &&
                usb.crc16({window[0], window[1], window[2], window[3], window[4], window[5], window[6], window[7]}) == 16'd0) begin
                found = 1'b1;
                return;
            end
        end
    endtask

    task automatic resync();
        logic [31:0] token;
        bit found;
        repeat (3) begin
            token = $urandom;
            rx_timeout = 1'b0;
            usb.send(sync_frame(token));
            find_sync(token, 100000, found);
            if (found)
                break;
            repeat (3 * GAP_CLOCKS) @(posedge usb_clk);
        end
        rx_timeout = 1'b0;
        expect_that(found, "no answer to SYNC");
    endtask

    task automatic wait_core(int clocks);
        repeat (clocks) @(posedge core_clk);
    endtask

    // BULK READS
    task automatic read_results(input int ask, output int count, output logic [127:0] records[$]);
        byte unsigned status, op;
        bytes_t body;
        records = {};
        usb.send(results_frame(ask));
        get_response(status, op, body);
        expect_that(status == 8'h00 && op == OP_RESULTS, $sformatf("results read answered %02x %02x", status, op));
        count = 0;
        if (body.size() >= 2)
            count = body[0] | (body[1] << 8);
        for (int r = 0; r < count && body.size() >= 2 + 16 * (r + 1); r++) begin
            logic [127:0] rec;
            for (int i = 0; i < 16; i++)
                rec[8 * i +: 8] = body[2 + 16 * r + i];
            records.push_back(rec);
        end
    endtask

    task automatic read_trace(input int start, input int ask, output byte unsigned status,
                              output int count, output logic [65:0] words[$]);
        byte unsigned op;
        bytes_t body;
        words = {};
        usb.send(trace_frame(start, ask));
        get_response(status, op, body);
        expect_that(op == OP_TRACE, $sformatf("trace read answered opcode %02x", op));
        count = 0;
        if (body.size() >= 2)
            count = body[0] | (body[1] << 8);
        for (int r = 0; r < count && body.size() >= 2 + 9 * (r + 1); r++) begin
            logic [71:0] w;
            for (int i = 0; i < 9; i++)
                w[8 * i +: 8] = body[2 + 9 * r + i];
            expect_that(w[71:66] == 6'd0, "trace padding bits not zero");
            words.push_back(w[65:0]);
        end
    endtask

    `include "tb_host_tests.svh"

endmodule
