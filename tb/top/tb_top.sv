`timescale 1ps / 1fs

`include "cdc_reset_check.sv"

module tb_top;

    typedef byte unsigned bytes_t[$];

    localparam real REF_MHZ   = 25.6;
    localparam real UI_PS     = 1.0e6 / 409.6;
    localparam int  RX_CLOCKS = 300000;        // USB clocks to wait for one response byte

    localparam logic [7:0] OP_WRITE   = 8'h01;
    localparam logic [7:0] OP_READ    = 8'h02;
    localparam logic [7:0] OP_RESULTS = 8'h03;
    localparam logic [7:0] OP_TRACE   = 8'h04;
    localparam logic [7:0] OP_SYNC    = 8'h05;

    localparam logic [7:0] ST_OK      = 8'h00;
    localparam logic [7:0] ST_TARGET  = 8'h01;
    localparam logic [7:0] ST_RESET   = 8'h03;
    localparam logic [7:0] ST_TIMEOUT = 8'h04;

    // ADDRESS MAP
    localparam int A_ID         = 'h000000;
    localparam int A_SCRATCH    = 'h000008;
    localparam int A_STATUS     = 'h00000C;
    localparam int A_SYS_RESET  = 'h000010;
    localparam int A_LINK       = 'h000100;
    localparam int A_LOST       = 'h000104;
    localparam int A_LOSSES     = 'h000108;
    localparam int A_RESTARTS   = 'h00010C;
    localparam int A_LVDS_CTRL  = 'h010000;
    localparam int A_LVDS_STAT  = 'h010004;
    localparam int A_FRAME_ERRS = 'h010008;
    localparam int A_CAP_CTRL   = 'h020000;
    localparam int A_CAP_STATUS = 'h020004;
    localparam int A_CAP_LENGTH = 'h020008;
    localparam int A_OVERFLOWS  = 'h02000C;
    localparam int A_REP_CTRL   = 'h020010;
    localparam int A_REP_START  = 'h020014;
    localparam int A_REP_LENGTH = 'h020018;
    localparam int A_REP_STATUS = 'h02001C;
    localparam int A_UNDERRUNS  = 'h020020;
    localparam int A_SDRAM_STAT = 'h02002C;
    localparam int A_TR_CTRL    = 'h030000;
    localparam int A_TR_TRIGGER = 'h030004;
    localparam int A_TR_STATUS  = 'h030008;
    localparam int A_RES_DROPS  = 'h040004;
    localparam int A_CORE       = 'h100000;
    localparam int LANE_SPAN    = 'h040000;
    localparam int A_CORE_DROPS = 'h1F0000;

    localparam int L_CTRL       = 'h0000;
    localparam int L_START      = 'h0008;
    localparam int L_MAP_BUSY   = 'h0034;
    localparam int L_HAZARDS    = 'h0038;
    localparam int L_UNDERRUNS  = 'h003C;
    localparam int L_RANGING    = 'h0040;
    localparam int L_COMMITS    = 'h0044;
    localparam int L_OUT_POS    = 'h0024;
    localparam int L_MAPS       = 'h10000;
    localparam int L_RECORDS    = 'h20000;

    localparam int CAUSE_HOST = 1;
    localparam int CAUSE_LOST = 3;

    // SETTINGS
    string   test_name;
    string   case_dir;
    string   out_dir;
    real     lvds_ppm;
    real     ref_ppm;
    int      seed;
    int      limit_us;
    int      replay_cut;
    int      lane_lead [4];
    int      trace_lane;
    int      trace_frame;
    int      trace_symbol;
    real     jitter_ps;
    int      skew_levels;
    int      mid_lane;                         // record read while the replay runs, -1 for none
    int      mid_modem;
    int      mid_frame;
    int      mid_symbol;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "main";
        if (!$value$plusargs("case=%s", case_dir)) case_dir = "";
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        if (!$value$plusargs("lvds_ppm=%f", lvds_ppm)) lvds_ppm = 250.0;
        if (!$value$plusargs("ref_ppm=%f", ref_ppm)) ref_ppm = -20.0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 0;
        if (!$value$plusargs("replay_cut=%d", replay_cut)) replay_cut = 0;
        if (!$value$plusargs("trace_lane=%d", trace_lane)) trace_lane = 1;
        if (!$value$plusargs("trace_frame=%d", trace_frame)) trace_frame = 1;
        if (!$value$plusargs("trace_symbol=%d", trace_symbol)) trace_symbol = 0;
        if (!$value$plusargs("jitter_ps=%f", jitter_ps)) jitter_ps = 30.0;
        if (!$value$plusargs("skew_levels=%d", skew_levels)) skew_levels = 0;
        if (!$value$plusargs("mid_lane=%d", mid_lane)) mid_lane = -1;
        if (!$value$plusargs("mid_modem=%d", mid_modem)) mid_modem = 0;
        if (!$value$plusargs("mid_frame=%d", mid_frame)) mid_frame = 0;
        if (!$value$plusargs("mid_symbol=%d", mid_symbol)) mid_symbol = 0;
        for (int l = 0; l < 4; l++)
            if (!$value$plusargs($sformatf("lead%0d=%%d", l), lane_lead[l])) lane_lead[l] = 0;
        void'($urandom(seed));
    end

    // REFERENCE AND BUTTON
    logic clk_ref = 1'b0;
    logic rst_btn_n = 1'b0;

    initial begin
        real half_ps;
        #1;
        half_ps = 1.0e6 / REF_MHZ / 2.0 / (1.0 + ref_ppm * 1.0e-6);
        forever #(half_ps) clk_ref = ~clk_ref;
    end

    initial #(2_000_000) rst_btn_n = 1'b1;

`ifndef NETLIST
    // CONFIGURATION RESET
    // Configuration leaves every flop at its reset value. Two-state RTL flops
    // start at zero instead, so each reset synchronizer is pulsed from high to
    // low at 1 ps, which lets every asynchronous reset act before the first
    // clock edge. The netlist's flop models start at their reset value.
    initial begin
        force dut.u_resets.u_ref_sync.stage   = 3'b111;
        force dut.u_resets.u_word_sync.stage  = 3'b111;
        force dut.u_resets.u_sdram_sync.stage = 3'b111;
        force dut.u_resets.u_capture_sync.stage = 3'b111;
        force dut.u_resets.u_usb_sync.stage   = 3'b111;
        force dut.u_resets.u_core_sync.stage  = 3'b111;
        force dut.u_alive_sync.stage          = 3'b111;
        #1;
        force dut.u_resets.u_ref_sync.stage   = 3'b000;
        force dut.u_resets.u_word_sync.stage  = 3'b000;
        force dut.u_resets.u_sdram_sync.stage = 3'b000;
        force dut.u_resets.u_capture_sync.stage = 3'b000;
        force dut.u_resets.u_usb_sync.stage   = 3'b000;
        force dut.u_resets.u_core_sync.stage  = 3'b000;
        force dut.u_alive_sync.stage          = 3'b000;
        #1;
        release dut.u_resets.u_ref_sync.stage;
        release dut.u_resets.u_word_sync.stage;
        release dut.u_resets.u_sdram_sync.stage;
        release dut.u_resets.u_capture_sync.stage;
        release dut.u_resets.u_usb_sync.stage;
        release dut.u_resets.u_core_sync.stage;
        release dut.u_alive_sync.stage;
    end

    for (genvar g = 0; g < 8; g++) begin : reset_copies
        initial begin
            force dut.u_capture.reset_group[g].u_near.rst_n  = 1'b1;
            force dut.u_capture.reset_group[g].u_local.rst_n = 1'b1;
            #1;
            force dut.u_capture.reset_group[g].u_near.rst_n  = 1'b0;
            force dut.u_capture.reset_group[g].u_local.rst_n = 1'b0;
            #1;
            release dut.u_capture.reset_group[g].u_near.rst_n;
            release dut.u_capture.reset_group[g].u_local.rst_n;
        end
    end

    // CROSSING RESET CHECKS
    bind cdc_async_fifo cdc_reset_check #(.KIND("cdc_async_fifo"), .RESET("wrst_n"), .FAR_CLOCK("rclk"))
        u_wrst_check (.rst_n(wrst_n), .far_clk(rclk), .far_rst_n(rrst_n));
    bind cdc_async_fifo cdc_reset_check #(.KIND("cdc_async_fifo"), .RESET("rrst_n"), .FAR_CLOCK("wclk"))
        u_rrst_check (.rst_n(rrst_n), .far_clk(wclk), .far_rst_n(wrst_n));
    bind cdc_handshake cdc_reset_check #(.KIND("cdc_handshake"), .RESET("srst_n"), .FAR_CLOCK("dclk"))
        u_srst_check (.rst_n(srst_n), .far_clk(dclk), .far_rst_n(drst_n));
    bind cdc_handshake cdc_reset_check #(.KIND("cdc_handshake"), .RESET("drst_n"), .FAR_CLOCK("sclk"))
        u_drst_check (.rst_n(drst_n), .far_clk(sclk), .far_rst_n(srst_n));
`endif

    // PINS
    wire        lvds_clk_p, lvds_frame_p, lvds_train_req, lvds_lost_flag;
    wire [11:0] lvds_data_p;
    wire [3:0]  led;
    wire        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
    wire [1:0]  sda_ba;
    wire [11:0] sda_a;
    wire [3:0]  sda_dqm;
    wire [31:0] sda_dq;
    wire        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
    wire [1:0]  sdb_ba;
    wire [11:0] sdb_a;
    wire [3:0]  sdb_dqm;
    wire [31:0] sdb_dq;
    wire        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [7:0]  usb_d;
    wire [7:0]  usb_chip_data;

    // DESIGN
    gowanda_top dut (
        .clk_ref(clk_ref), .rst_btn_n(rst_btn_n), .led(led), .lvds_lost_flag(lvds_lost_flag),
        .lvds_clk_p(lvds_clk_p), .lvds_frame_p(lvds_frame_p), .lvds_data_p(lvds_data_p),
        .lvds_train_req(lvds_train_req),
        .sda_clk(sda_clk), .sda_cke(sda_cke), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
        .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dqm(sda_dqm),
        .sda_dq(sda_dq),
        .sdb_clk(sdb_clk), .sdb_cke(sdb_cke), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
        .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dqm(sdb_dqm),
        .sdb_dq(sdb_dq),
        .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
    );

    // FRONT END
    lvds_source lvds (
        .clk_out(lvds_clk_p), .frame_out(lvds_frame_p), .data_out(lvds_data_p), .train_req(lvds_train_req)
    );

    // SDRAMS
    // The board delay stands for the controller's clock-to-out and the flight
    // time both ways, with the pin clock phase of the top level.
    localparam int T_BOARD = 4550;

    sdram_model #(.T_BOARD(T_BOARD), .NAME("sdram A")) sdram_a (
        .clk(sda_clk), .cke(sda_cke), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n),
        .we_n(sda_we_n), .ba(sda_ba), .a(sda_a), .dqm(sda_dqm), .dq(sda_dq)
    );

    sdram_model #(.T_BOARD(T_BOARD), .NAME("sdram B")) sdram_b (
        .clk(sdb_clk), .cke(sdb_cke), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n),
        .we_n(sdb_we_n), .ba(sdb_ba), .a(sdb_a), .dqm(sdb_dqm), .dq(sdb_dq)
    );

    // USB FIFO CHIP
    wire usb_fpga_oe;

`ifdef NETLIST
    // The netlist has no usable name for the bridge's output enable, so the
    // write strobe stands for it.
    assign usb_fpga_oe = ~usb_wr_n;
`else
    assign usb_fpga_oe = dut.usb_data_oe;
`endif

    usb_fifo_model usb (
        .clk(usb_clk), .data_to_fpga(usb_chip_data), .data_from_fpga(usb_d),
        .data_from_fpga_oe(usb_fpga_oe), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
        .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
    );

    assign usb_d = usb.chip_drives ? usb_chip_data : 8'bz;

    // CHECK ACCOUNTING
    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string what);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("%0t FAIL %s", $time, what);
        end
    endtask

    function automatic string us_now();
        return $sformatf("%0.1f us", $realtime / 1.0e6);
    endfunction

    // RUN RECORD
    int run_fd;

    initial begin
        #1;
        run_fd = $fopen({out_dir, "/run.txt"}, "w");
        if (run_fd == 0)
            $fatal(1, "cannot write %s/run.txt", out_dir);
    end

    task automatic record(string key, string value);
        $fdisplay(run_fd, "%s %s", key, value);
        $fflush(run_fd);
    endtask

    // HOST PROTOCOL
    bit link_broken = 1'b0;                     // a response went missing

    function automatic bytes_t le(logic [31:0] value, int count);
        bytes_t b;
        for (int i = 0; i < count; i++)
            b.push_back(value[8 * i +: 8]);
        return b;
    endfunction

    function automatic bytes_t frame_of(logic [7:0] op, bytes_t payload);
        bytes_t f;
        f.push_back(8'hA5);
        f.push_back(op);
        foreach (payload[i])
            f.push_back(payload[i]);
        return usb.with_crc(f);
    endfunction

    function automatic bytes_t write_frame(int addr, logic [31:0] data);
        return frame_of(OP_WRITE, {le(addr, 3), le(data, 4)});
    endfunction

    function automatic bytes_t read_frame(int addr);
        return frame_of(OP_READ, le(addr, 3));
    endfunction

    task automatic get_byte(output byte unsigned value, output bit ok);
        usb.receive(value, ok, RX_CLOCKS);
        if (!ok && !link_broken) begin
            link_broken = 1'b1;
            $display("%0t no response byte from the USB chip", $time);
        end
    endtask

    // Two CRC bytes behind a header or data part. A wrong CRC fails the
    // response, like a missing byte.
    task automatic check_crc(bytes_t part, inout bit ok);
        byte unsigned high, low;
        if (ok) get_byte(high, ok);
        if (ok) get_byte(low, ok);
        if (ok && usb.crc16({part, high, low}) != 16'd0) begin
            $display("%0t response CRC wrong", $time);
            ok = 1'b0;
        end
    endtask

    // One response: status, opcode and the body that the opcode implies.
    task automatic get_response(input logic [7:0] want_op, output byte unsigned status,
                                output bytes_t body, output bit ok);
        byte unsigned op;
        byte unsigned b;
        bytes_t       data;
        int           count;
        body = {};
        get_byte(status, ok);
        if (ok) get_byte(op, ok);
        if (!ok)
            return;
        if (status >= 8'h10) begin
            check_crc({status, op}, ok);
            return;
        end
        if (op != want_op) begin
            $display("%0t response opcode %02x, expected %02x", $time, op, want_op);
            ok = 1'b0;
            return;
        end
        case (op)
            OP_WRITE:
                check_crc({status, op}, ok);
            OP_READ, OP_SYNC: begin
                repeat (4) begin
                    get_byte(b, ok);
                    body.push_back(b);
                end
                check_crc({status, op, body}, ok);
            end
            default: begin
                repeat (2) begin
                    get_byte(b, ok);
                    body.push_back(b);
                end
                check_crc({status, op, body}, ok);
                count = body[0] | (body[1] << 8);
                data = {};
                repeat (count * (op == OP_RESULTS ? 16 : 9)) begin
                    get_byte(b, ok);
                    data.push_back(b);
                end
                if (count > 0)
                    check_crc(data, ok);
                body = {body, data};
            end
        endcase
    endtask

    // REGISTER ACCESS
    // One process owns the request and response code and serves every
    // register access of the tests. Verilator copies a task into each place
    // that calls it, which made the bench slow to compile.
    typedef struct {
        bit          write;
        int          addr;
        logic [31:0] data;
    } access_t;

    access_t      access_queue[$];
    int           access_done = 0;
    byte unsigned access_status;
    logic [31:0]  access_data;
    event         access_posted;
    event         access_finished;

    // Events rather than wait conditions, because Verilator tests a wait
    // condition on queue contents in every time step.
    initial forever begin
        access_t      request;
        bytes_t       body;
        bit           ok;
        byte unsigned status;
        while (access_queue.size() == 0)
            @(access_posted);
        request = access_queue.pop_front();
        usb.send(request.write ? write_frame(request.addr, request.data) : read_frame(request.addr));
        get_response(request.write ? OP_WRITE : OP_READ, status, body, ok);
        access_status = ok ? status : 8'hFF;
        access_data = (ok && body.size() == 4) ? {body[3], body[2], body[1], body[0]} : 32'd0;
        access_done++;
        ->access_finished;
    end

    task automatic access(bit write, int addr, logic [31:0] data, output byte unsigned status,
                          output logic [31:0] value);
        access_t request;
        int      ticket;
        request.write = write;
        request.addr = addr;
        request.data = data;
        ticket = access_done + access_queue.size() + 1;
        access_queue.push_back(request);
        ->access_posted;
        while (access_done < ticket)
            @(access_finished);
        status = access_status;
        value = access_data;
    endtask

    task automatic reg_write(int addr, logic [31:0] data, output byte unsigned status);
        logic [31:0] unused;
        access(1'b1, addr, data, status, unused);
    endtask

    task automatic reg_read(int addr, output logic [31:0] data, output byte unsigned status);
        access(1'b0, addr, 32'd0, status, data);
    endtask

    task automatic write_ok(int addr, logic [31:0] data);
        byte unsigned status;
        reg_write(addr, data, status);
        check(status == ST_OK, $sformatf("write %06x = %08x gave status %02x", addr, data, status));
    endtask

    task automatic read_ok(int addr, output logic [31:0] data);
        byte unsigned status;
        reg_read(addr, data, status);
        check(status == ST_OK, $sformatf("read %06x gave status %02x", addr, status));
    endtask

    task automatic read_expect(int addr, logic [31:0] want, logic [31:0] mask, string what);
        logic [31:0] data;
        read_ok(addr, data);
        check((data & mask) == (want & mask),
              $sformatf("%s: %06x reads %08x, expected %08x under mask %08x", what, addr, data, want, mask));
    endtask

    // Polls a register until (value & mask) == want, with a time limit.
    task automatic poll(int addr, logic [31:0] mask, logic [31:0] want, int limit_us_here, string what,
                        output logic [31:0] value);
        realtime      deadline;
        byte unsigned status;
        deadline = $realtime + limit_us_here * 1.0e6;
        forever begin
            reg_read(addr, value, status);
            if (status == ST_OK && (value & mask) == want) begin
                check(1'b1, what);
                return;
            end
            if (link_broken || $realtime > deadline) begin
                check(1'b0, $sformatf("%s: %06x still %08x (status %02x) after %0d us",
                                      what, addr, value, status, limit_us_here));
                return;
            end
            #(2_000_000);
        end
    endtask

    // Writes sent back to back, answers collected afterwards.
    task automatic write_burst(int addrs[$], logic [31:0] values[$], string what);
        byte unsigned status;
        bytes_t       body;
        bit           ok;
        int           bad;
        bytes_t       stream;
        stream = {};
        foreach (addrs[i])
            stream = {stream, write_frame(addrs[i], values[i])};
        usb.send(stream);
        bad = 0;
        foreach (addrs[i]) begin
            get_response(OP_WRITE, status, body, ok);
            if (!ok || status != ST_OK) begin
                bad++;
                if (bad <= 4)
                    $display("%0t %s: write %06x gave status %02x", $time, what, addrs[i], ok ? status : 8'hFF);
            end
        end
        check(bad == 0, $sformatf("%s: %0d of %0d writes refused", what, bad, addrs.size()));
    endtask

    // RESULTS AND TRACE READOUT
    logic [127:0] usb_results[$];

    task automatic read_results(int ask, output int count);
        byte unsigned status;
        bytes_t       body;
        bit           ok;
        usb.send(frame_of(OP_RESULTS, le(ask, 2)));
        get_response(OP_RESULTS, status, body, ok);
        count = 0;
        check(ok && status == ST_OK, $sformatf("results read answered %02x", status));
        if (!ok || body.size() < 2)
            return;
        count = body[0] | (body[1] << 8);
        for (int r = 0; r < count; r++) begin
            logic [127:0] value;
            for (int i = 0; i < 16; i++)
                value[8 * i +: 8] = body[2 + 16 * r + i];
            usb_results.push_back(value);
        end
    endtask

    task automatic drain_results();
        int count;
        do
            read_results(256, count);
        while (count > 0 && !link_broken);
    endtask

    task automatic read_trace(int start, int ask, output byte unsigned status, output logic [65:0] words[$]);
        bytes_t body;
        bit     ok;
        int     count;
        int     padding;
        words = {};
        usb.send(frame_of(OP_TRACE, {le(start, 2), le(ask, 2)}));
        get_response(OP_TRACE, status, body, ok);
        if (!ok) begin
            status = 8'hFF;
            return;
        end
        count = body[0] | (body[1] << 8);
        padding = 0;
        for (int r = 0; r < count; r++) begin
            logic [71:0] value;
            for (int i = 0; i < 9; i++)
                value[8 * i +: 8] = body[2 + 9 * r + i];
            if (value[71:66] != 6'd0)
                padding++;
            words.push_back(value[65:0]);
        end
        check(padding == 0, $sformatf("trace read from %0d: %0d words with padding bits set", start, padding));
    endtask

    // CASE FILES
    logic [23:0] case_sample [4][$];
    int          case_length;
    int          setup_addr[$];
    logic [31:0] setup_data[$];
    int          later_writes;
    logic [31:0] expected_read [int];
    bit          case_owner [4][256];          // modems the case's pages grant or range

    // Owners named by map entries and headers
    function automatic void note_owner(int addr, logic [31:0] data);
        int lane;
        int offset;
        if (addr < A_CORE || addr >= A_CORE + 4 * LANE_SPAN)
            return;
        lane = (addr - A_CORE) / LANE_SPAN;
        offset = (addr - A_CORE) % LANE_SPAN - L_MAPS;
        if (offset < 0 || offset >= 8 * 'h400)
            return;
        if (offset % 'h400 < 'h200 && data[8])
            case_owner[lane][data[7:0]] = 1'b1;
        else if (offset % 'h400 == 'h200 && data[16])
            case_owner[lane][data[31:24]] = 1'b1;
    endfunction

    task automatic load_case();
        int    fd;
        int    sample;
        string kind;
        int    addr;
        int    data;
        int    i_value;
        int    q_value;

        for (int l = 0; l < 4; l++) begin
            fd = $fopen($sformatf("%s/lane%0d.in", case_dir, l), "r");
            if (fd == 0)
                $fatal(1, "cannot open %s/lane%0d.in", case_dir, l);
            while ($fscanf(fd, "%d %d", i_value, q_value) == 2)
                case_sample[l].push_back({i_value[11:0], q_value[11:0]});
            $fclose(fd);
        end
        case_length = case_sample[0].size();
        for (int l = 1; l < 4; l++)
            if (case_sample[l].size() != case_length)
                $fatal(1, "lane files of different lengths");

        // Writes before the stream set the lanes up. Reads and later writes
        // need a sample index, which a replay cannot give.
        fd = $fopen({case_dir, "/regs.txt"}, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s/regs.txt", case_dir);
        later_writes = 0;
        while ($fscanf(fd, "%d %s %h %h", sample, kind, addr, data) == 4) begin
            if (kind == "W" && sample == 0) begin
                setup_addr.push_back(addr);
                setup_data.push_back(data);
                note_owner(addr, data);
            end else if (kind == "W")
                later_writes++;
            else
                expected_read[addr] = data;
        end
        $fclose(fd);
        $display("case %s: %0d samples per lane, %0d set-up writes, %0d later writes",
                 case_dir, case_length, setup_addr.size(), later_writes);
    endtask

    // SDRAM CONTENTS
    // Capture entry e sits in the 3-word group e / 2, word address {row, bank, column}.
    function automatic logic [31:0] sdram_word(int second, int address);
        int bank = (address >> 9) & 3;
        int row  = address >> 11;
        int col  = address & 511;
        return (second != 0) ? sdram_b.read_word(bank, row, col) : sdram_a.read_word(bank, row, col);
    endfunction

    function automatic logic [95:0] captured_entry(int e);
        logic [95:0] value;
        int          base = 3 * (e / 2);
        for (int side = 0; side < 2; side++) begin
            logic [31:0] w0, w1, w2;
            w0 = sdram_word(side, base);
            w1 = sdram_word(side, base + 1);
            w2 = sdram_word(side, base + 2);
            value[48 * side +: 48] = (e % 2 == 0) ? {w1[15:0], w0} : {w2, w1[31:16]};
        end
        return value;
    endfunction

    function automatic logic [95:0] case_entry(longint index);
        logic [95:0] value;
        for (int p = 0; p < 4; p++)
            value[24 * p +: 24] = lvds.port_sample(p, index);
        return value;
    endfunction

    // Checks that capture entries 0 .. count-1 are consecutive source samples
    // and gives the source index of entry 0.
    task automatic check_capture(int count, longint first_index, string what);
        int bad;
        bad = 0;
        for (int e = 0; e < count; e++) begin
            logic [95:0] got;
            logic [95:0] want;
            got  = captured_entry(e);
            want = case_entry(first_index + e);
            if (got !== want) begin
                bad++;
                if (bad <= 4)
                    $display("%0t %s: capture entry %0d is %024x, source sample %0d is %024x",
                             $time, what, e, got, first_index + e, want);
            end
        end
        check(bad == 0, $sformatf("%s: %0d of %0d captured samples differ from the source", what, bad, count));
    endtask

    // Finds the source index of capture entry 0 among the samples sent so far.
    task automatic find_capture_start(output longint first_index);
        logic [95:0] head [4];
        for (int e = 0; e < 4; e++)
            head[e] = captured_entry(e);
        first_index = -1;
        for (longint i = lvds.data_samples; i >= 0; i--)
            if (head[0] == case_entry(i) && head[1] == case_entry(i + 1) &&
                head[2] == case_entry(i + 2) && head[3] == case_entry(i + 3)) begin
                first_index = i;
                return;
            end
    endtask

    // CAPTURE CHECK PROCESS
    // The capture checks read the SDRAM models word by word. They run in one
    // process for the same reason as the register accesses.
    int     verify_length;
    string  verify_what;
    longint verify_first;
    int     verify_asked = 0;
    int     verify_done = 0;
    event   verify_posted;
    event   verify_finished;

    initial forever begin
        while (verify_asked == verify_done)
            @(verify_posted);
        find_capture_start(verify_first);
        if (verify_length > 0) begin
            check(verify_first >= 0, {verify_what, ": first captured sample found in the source stream"});
            if (verify_first >= 0)
                check_capture(verify_length, verify_first, verify_what);
        end
        verify_done++;
        ->verify_finished;
    end

    // Finds the source sample of capture entry 0 and, for a length above
    // zero, checks that many entries against the source.
    task automatic verify_capture(int length, string what, output longint first);
        verify_length = length;
        verify_what = what;
        verify_asked++;
        ->verify_posted;
        while (verify_done != verify_asked)
            @(verify_finished);
        first = verify_first;
    endtask

    // LINK WATCH
    // Counts rises of the lost flag pin while the run says the link must stay up.
    bit expect_link = 1'b0;
    int unexpected_losses = 0;

    always @(posedge lvds_lost_flag) begin
        if (expect_link) begin
            unexpected_losses++;
            $display("%0t lost flag raised while the link is expected up", $time);
        end
    end

`ifndef NETLIST
    // SAMPLE PORT WATCH
    // Every sample a lane accepts must be the next one of the replay, from the
    // first valid sample on, with no gap until the replay ends.
    int  port_expect_len = 0;
    int  port_pos [4];
    int  port_lead [4];
    int  port_gaps [4];
    int  port_bad [4];
    int  port_extra [4];
    bit  port_armed = 1'b0;
    wire [3:0] accept_probe;
    wire [3:0] valid_probe;
    wire [23:0] data_probe [4];

    for (genvar l = 0; l < 4; l++) begin : g_port
        assign accept_probe[l] = dut.u_core.g_lane[l].u_lane.u_timing.accept;
        assign valid_probe[l]  = dut.u_core.g_lane[l].u_lane.u_timing.port_valid;
        assign data_probe[l]   = dut.u_core.g_lane[l].u_lane.u_timing.port_data;
    end

    task automatic arm_port_watch(int length);
        for (int l = 0; l < 4; l++) begin
            port_pos[l]   = 0;
            port_lead[l]  = 0;
            port_gaps[l]  = 0;
            port_bad[l]   = 0;
            port_extra[l] = 0;
        end
        port_expect_len = length;
        port_armed = 1'b1;
    endtask

    always @(posedge dut.core_clk)
        if (port_armed)
            for (int l = 0; l < 4; l++)
                if (accept_probe[l]) begin
                    if (!valid_probe[l]) begin
                        if (port_pos[l] == 0)
                            port_lead[l]++;
                        else if (port_pos[l] < port_expect_len) begin
                            port_gaps[l]++;
                            if (port_gaps[l] <= 2)
                                $display("%0t lane %0d: no sample at its phase after %0d samples", $time, l, port_pos[l]);
                        end
                    end else if (port_pos[l] >= port_expect_len)
                        port_extra[l]++;
                    else begin
                        if (data_probe[l] !== case_sample[l][port_pos[l]]) begin
                            port_bad[l]++;
                            if (port_bad[l] <= 3)
                                $display("%0t lane %0d: sample %0d is %06x, sent %06x", $time, l, port_pos[l],
                                         data_probe[l], case_sample[l][port_pos[l]]);
                        end
                        port_pos[l]++;
                    end
                end

    // REPLAY READ WATCH
    // Every word the replay engine receives is compared with the SDRAM
    // contents at the address of its read command.
    int replay_word_bad = 0;
    int replay_word_count = 0;
    int replay_cmd_addr[$];
    int replay_cmd_len[$];
    int replay_next = 0;
    int replay_left = 0;

    always @(posedge dut.sdram_clk) begin
        if (dut.u_capture.u_reader.cmd_valid && dut.u_capture.cmd_ready && !dut.u_capture.writer_cmd_valid) begin
            replay_cmd_addr.push_back(dut.u_capture.u_reader.cmd_addr);
            replay_cmd_len.push_back(dut.u_capture.u_reader.cmd_len);
        end
        if (dut.u_capture.rd_valid) begin
            logic [31:0] want_a;
            logic [31:0] want_b;
            if (replay_left == 0 && replay_cmd_addr.size() > 0) begin
                replay_next = replay_cmd_addr.pop_front();
                replay_left = replay_cmd_len.pop_front();
            end
            want_a = sdram_word(1'b0, replay_next);
            want_b = sdram_word(1'b1, replay_next);
            if (dut.u_capture.rd_data_a !== want_a || dut.u_capture.rd_data_b !== want_b) begin
                replay_word_bad++;
                if (replay_word_bad <= 6)
                    $display("%0t replay read of word %0d gave %08x %08x, SDRAM holds %08x %08x", $time,
                             replay_next, dut.u_capture.rd_data_a, dut.u_capture.rd_data_b, want_a, want_b);
            end
            replay_word_count++;
            replay_next++;
            replay_left--;
        end
    end

    // CORE OUTPUT WATCH
    // Results and rotated bins straight from the core, to tell a core fault
    // from a fault in the path to the host.
    int core_results_fd = 0;
    int core_bins_fd [4];

    task automatic open_core_watch();
        core_results_fd = $fopen({out_dir, "/core_results.txt"}, "w");
        for (int l = 0; l < 4; l++)
            core_bins_fd[l] = $fopen($sformatf("%s/core_bins%0d.txt", out_dir, l), "w");
    endtask

    always @(posedge dut.core_clk) begin
        if (core_results_fd != 0 && dut.result_valid)
            $fdisplay(core_results_fd, "%08x %08x %08x %08x", dut.result_data[31:0], dut.result_data[63:32],
                      dut.result_data[95:64], dut.result_data[127:96]);
        for (int l = 0; l < 4; l++)
            if (core_results_fd != 0 && dut.trace_valid[l])
                $fdisplay(core_bins_fd[l], "%0d %0d %0d %0d %0d", dut.trace_data[66 * l + 50 +: 16],
                          dut.trace_data[66 * l + 47 +: 3], dut.trace_data[66 * l + 36 +: 11],
                          $signed(dut.trace_data[66 * l + 18 +: 18]), $signed(dut.trace_data[66 * l +: 18]));
    end
`endif

    // START-UP
    // The PLL, the link restart sequence and the SDRAM initialization all run
    // from power-up, and the host waits for each through its registers.
    task automatic start_front_end();
        // Skews drawn from a few levels let edges of several pairs share one
        // time step, which shortens the run without narrowing the skew range.
        for (int pair = 0; pair < 14; pair++)
            if (pair == 0)
                lvds.skew_ps[pair] = 0.0;
            else if (skew_levels > 1)
                lvds.skew_ps[pair] = UI_PS * $urandom_range(0, skew_levels - 1) / (skew_levels - 1);
            else
                lvds.skew_ps[pair] = UI_PS * $urandom_range(0, 1000) / 1000.0;
        lvds.jitter_ps = jitter_ps;
        lvds.ppm = lvds_ppm;
        lvds.train_min = 2048;
        lvds.start();
        $display("front end: %0.0f ppm, reference %0.0f ppm, skew ps %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f",
                 lvds_ppm, ref_ppm, lvds.skew_ps[1], lvds.skew_ps[2], lvds.skew_ps[3], lvds.skew_ps[4],
                 lvds.skew_ps[5], lvds.skew_ps[6], lvds.skew_ps[7], lvds.skew_ps[8], lvds.skew_ps[9],
                 lvds.skew_ps[10], lvds.skew_ps[11], lvds.skew_ps[12], lvds.skew_ps[13]);
    endtask

    task automatic wait_usb_up();
        logic [31:0]  value;
        byte unsigned status;
        // Requests sent before the core domain leaves reset stay in the chip.
        wait (rst_btn_n === 1'b1);
        #(5_000_000);
        reg_read(A_ID, value, status);
        check(status == ST_OK && value == 32'h474F5741, $sformatf("ID reads %08x, status %02x", value, status));
    endtask

    // The training request is held from the first access the word domain
    // answers, long before the lanes align, so the front end sends no data
    // until capture runs.
    task automatic hold_training();
        byte unsigned status;
        realtime      deadline;
        deadline = $realtime + 1000.0e6;
        do begin
            reg_write(A_LVDS_CTRL, 32'h2, status);
            if (status != ST_OK)
                #(2_000_000);
        end while (status != ST_OK && $realtime < deadline && !link_broken);
        check(status == ST_OK, $sformatf("training hold written, status %02x", status));
        check(lvds.data_samples == 0, $sformatf("front end sent %0d data samples before the hold", lvds.data_samples));
    endtask

    task automatic wait_link_and_sdram();
        logic [31:0] value;
        poll(A_LINK, 32'h3, 32'h3, 1500, "link running and trained", value);
        poll(A_SDRAM_STAT, 32'h7, 32'h3, 1500, "both SDRAMs initialized", value);
        check(led === 4'b0111, $sformatf("LEDs read %b: PLL locked, core running, trained, not lost", led));
        expect_link = 1'b1;
    endtask

    // CAPTURE
    // Capture starts while the front end sends the case in a loop, and runs
    // until the capture holds one whole copy of the case from its sample 0.
    task automatic capture_case(int need, output int length, output longint first_index);
        logic [31:0] value;
        poll(A_LVDS_STAT, 32'h30000, 32'h30000, 1500, "lanes aligned and in data mode", value);
        write_ok(A_CAP_CTRL, 32'h1);
        read_expect(A_STATUS, 32'h10, 32'h30, "SYS_STATUS shows capture active");
        first_index = -1;
        forever begin
            logic [31:0] state;
            read_ok(A_CAP_LENGTH, value);
            if (first_index < 0 && int'(value) >= 64) begin
                verify_capture(0, "", first_index);
                if (first_index > 0)
                    need = need + int'((case_length - first_index % case_length) % case_length);
            end
            if ((first_index >= 0 && int'(value) >= need) || link_broken)
                break;
            read_ok(A_CAP_STATUS, state);
            if (state[1:0] == 2'd0) begin
                check(1'b0, $sformatf("capture ended by itself with cause %0d after %0d samples, before the host stopped it",
                                      state[6:4], value));
                length = int'(value);
                first_index = -1;
                return;
            end
            #(20_000_000);
        end
        write_ok(A_CAP_CTRL, 32'h2);
        poll(A_CAP_STATUS, 32'h73, CAUSE_HOST << 4, 200, "capture stopped by the host", value);
        read_ok(A_CAP_LENGTH, value);
        length = int'(value);
        check(length >= need, $sformatf("capture holds %0d samples, %0d needed", length, need));
        verify_capture(length, "capture", first_index);
        record("capture_length", $sformatf("%0d", length));
        record("capture_first", $sformatf("%0d", first_index));
        $display("%s capture of %0d samples, first source sample %0d", us_now(), length, first_index);
    endtask

    `include "top_tests.svh"
    `include "release_tests.svh"
    `include "interface_tests.svh"

    // TEST SELECTION AND END
    initial begin
        #2;
        if (test_name == "main")
            test_main();
        else if (test_name == "r1")
            test_r1();
        else if (test_name == "r5")
            test_r5();
        else if (test_name == "smoke")
            test_main();
        else if (test_name == "rates")
            test_rates();
        else if (test_name == "r6")
            test_r6();
        else if (test_name == "iface_capture")
            test_iface_capture();
        else if (test_name == "iface_host")
            test_iface_host();
        else
            $fatal(1, "unknown test %s", test_name);
        finish_run();
    end

    // WATCHDOG
    // Start-up and the reads after a replay take about 2.5 ms. The main test
    // captures two copies of the case at 51.2 Msps and replays one at
    // 12.8 Msps, so a run past twice that has hung. The case is loaded at 2 ps.
    // A test without its own bound here stops at 20 ms.
    initial begin
        int capture_us;
        #3;
        if (!$value$plusargs("capture_us=%d", capture_us))
            capture_us = 2000;
        if (limit_us == 0)
            case (test_name)
            "r1":    limit_us = 3000;
            "r5":    limit_us = 6000;
            "rates": limit_us = release_limit_us(int'(capture_us * 51.2));
            "r6":    limit_us = release_limit_us(12 * 17408 + 4096);
            "main", "smoke":
                     limit_us = int'(2.0 * (2500.0 + case_length * (2.0 / 51.2 + 1.0 / 12.8)));
            default: limit_us = 20000;
            endcase
        #(limit_us * 1.0e6 - 3.0);
        check(1'b0, $sformatf("watchdog: no end within %0d us", limit_us));
        finish_run();
    end

    task automatic finish_run();
        string crossing_kinds[2] = '{"cdc_async_fifo", "cdc_handshake"};
        check(usb.errors == 0, $sformatf("USB chip model saw %0d pin errors", usb.errors));
        check(sdram_a.error_count == 0, $sformatf("SDRAM A model saw %0d timing errors", sdram_a.error_count));
        check(sdram_b.error_count == 0, $sformatf("SDRAM B model saw %0d timing errors", sdram_b.error_count));
        check(!link_broken, "every USB request answered");
`ifndef NETLIST
        foreach (crossing_kinds[k]) begin
            string line = cdc_reset_check_pkg::summary(crossing_kinds[k]);
            $display("%s", line);
            record({crossing_kinds[k], "_reset_pulses"},
                   $sformatf("%0d", cdc_reset_check_pkg::get(crossing_kinds[k]).pulses));
            check(cdc_reset_check_pkg::misses(crossing_kinds[k]) == 0, line);
        end
`endif
        record("tb_passed", $sformatf("%0d", passed));
        record("tb_failed", $sformatf("%0d", failed));
        $fclose(run_fd);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "testbench failed");
        $finish;
    endtask

endmodule
