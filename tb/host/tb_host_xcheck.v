`timescale 1ps/1ps

module tb_host_xcheck;

    // CLOCKS AND RESETS
    reg usb_clk = 1'b0, core_clk = 1'b0, word_clk = 1'b0, sdram_clk = 1'b0;
    reg arst_n = 1'b1;

    always #8333 usb_clk   = ~usb_clk;
    always #9766 core_clk  = ~core_clk;
    always #4883 word_clk  = ~word_clk;
    always #3906 sdram_clk = ~sdram_clk;

    wire usb_rst_n, core_rst_n, word_rst_n, sdram_rst_n;
    reset_sync u_usb_reset   (.clk(usb_clk),   .arst_n(arst_n), .rst_n(usb_rst_n));
    reset_sync u_core_reset  (.clk(core_clk),  .arst_n(arst_n), .rst_n(core_rst_n));
    reset_sync u_word_reset  (.clk(word_clk),  .arst_n(arst_n), .rst_n(word_rst_n));
    reset_sync u_sdram_reset (.clk(sdram_clk), .arst_n(arst_n), .rst_n(sdram_rst_n));

    // MINIMAL CHIP
    // Holds two frames for the FPGA and records what it writes back.
    reg  [7:0] to_fpga [0:15];
    reg  [7:0] from_fpga [0:15];
    integer    read_index = 0;
    integer    write_index = 0;
    wire [7:0] usb_data_out;
    wire       usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    reg        usb_rxf_n = 1'b1;
    reg  [7:0] usb_data_in = 8'h00;
    reg        chip_on = 1'b0;

    initial begin
        // sync, token 0x44332211, and a read of ID, each with its CRC-16/CCITT-FALSE
        to_fpga[0] = 8'hA5; to_fpga[1] = 8'h05; to_fpga[2] = 8'h11; to_fpga[3] = 8'h22;
        to_fpga[4] = 8'h33; to_fpga[5] = 8'h44; to_fpga[6] = 8'h52; to_fpga[7] = 8'h5D;
        to_fpga[8] = 8'hA5; to_fpga[9] = 8'h02; to_fpga[10] = 8'h00; to_fpga[11] = 8'h00;
        to_fpga[12] = 8'h00; to_fpga[13] = 8'hF5; to_fpga[14] = 8'h57;
    end

    always @(posedge usb_clk) begin
        if (chip_on && !usb_rd_n && !usb_rxf_n)
            read_index = read_index + 1;
        if (chip_on && !usb_wr_n && write_index < 16) begin
            from_fpga[write_index] = usb_data_out;
            write_index = write_index + 1;
        end
        #7000;
        usb_rxf_n   = !(chip_on && read_index < 15);
        usb_data_in = (!usb_oe_n && read_index < 15) ? to_fpga[read_index] : 8'hxx;
    end

    // DESIGN
    wire        host_req, host_we, host_ack, host_quiet;
    wire [23:2] host_addr;
    wire [31:0] host_wdata, host_rdata;
    wire [2:0]  host_status;
    wire        trace_done;
    wire [12:0] trace_length;
    wire [18:0] trace_first;
    wire        results_rinc, results_rempty;
    wire [127:0] results_rdata;
    wire [9:0]  results_rlevel;
    wire        trace_rd_en;
    wire [11:0] trace_rd_addr;
    wire [35:0] trace_rd_data;
    wire [3:0]  sys_reset_req;
    wire        reg_we;
    wire [23:2] reg_addr;
    wire [31:0] reg_wdata;
    wire        core_reg_req, clm_reg_req, trace_reg_req, results_reg_req;
    wire        trace_reg_ack, trace_reg_err, results_reg_ack, results_reg_err;
    wire [31:0] trace_reg_rdata, results_reg_rdata;
    wire        lvds_reg_req, lvds_reg_we, cr_reg_req, cr_reg_we;
    wire [23:2] lvds_reg_addr, cr_reg_addr;
    wire [31:0] lvds_reg_wdata, cr_reg_wdata;

    host_bridge u_bridge (
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .usb_data_in(usb_data_in), .usb_data_out(usb_data_out),
        .usb_data_oe(usb_data_oe), .usb_rxf_n(usb_rxf_n), .usb_txe_n(1'b0), .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .host_req(host_req), .host_we(host_we),
        .host_addr(host_addr), .host_wdata(host_wdata), .host_ack(host_ack), .host_status(host_status),
        .host_rdata(host_rdata), .host_quiet(host_quiet), .trace_done(trace_done),
        .trace_length(trace_length), .trace_first(trace_first), .results_rinc(results_rinc),
        .results_rdata(results_rdata), .results_rempty(results_rempty), .results_rlevel(results_rlevel),
        .trace_rd_en(trace_rd_en), .trace_rd_addr(trace_rd_addr), .trace_rd_data(trace_rd_data)
    );

    regbank u_regbank (
        .clk(core_clk), .rst_n(core_rst_n), .host_req(host_req), .host_we(host_we), .host_addr(host_addr),
        .host_wdata(host_wdata), .host_ack(host_ack), .host_status(host_status), .host_rdata(host_rdata),
        .sys_reset_req(sys_reset_req), .host_quiet(host_quiet),
        .pll_locked(1'b1), .lvds_ready(1'b1), .lvds_lost(1'b0), .lvds_trained(1'b0),
        .capture_active(1'b0), .replay_active(1'b0), .sample_phase(1'b0), .replay_first(1'b0),
        .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .core_reg_req(core_reg_req), .core_reg_ack(1'b0), .core_reg_err(1'b0), .core_reg_rdata(32'd0),
        .clm_reg_req(clm_reg_req), .clm_reg_ack(1'b0), .clm_reg_err(1'b0), .clm_reg_rdata(32'd0),
        .trace_reg_req(trace_reg_req), .trace_reg_ack(trace_reg_ack), .trace_reg_err(trace_reg_err),
        .trace_reg_rdata(trace_reg_rdata), .results_reg_req(results_reg_req), .results_reg_ack(results_reg_ack),
        .results_reg_err(results_reg_err), .results_reg_rdata(results_reg_rdata),
        .word_clk(word_clk), .word_rst_n(word_rst_n), .lvds_reg_req(lvds_reg_req), .lvds_reg_we(lvds_reg_we),
        .lvds_reg_addr(lvds_reg_addr), .lvds_reg_wdata(lvds_reg_wdata), .lvds_reg_ack(1'b0),
        .lvds_reg_err(1'b0), .lvds_reg_rdata(32'd0),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n), .cr_reg_req(cr_reg_req), .cr_reg_we(cr_reg_we),
        .cr_reg_addr(cr_reg_addr), .cr_reg_wdata(cr_reg_wdata), .cr_reg_ack(1'b0), .cr_reg_err(1'b0),
        .cr_reg_rdata(32'd0)
    );

    results_fifo u_results (
        .clk(core_clk), .rst_n(core_rst_n), .result_valid(1'b0), .result_data(128'd0),
        .reg_req(results_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(results_reg_ack), .reg_err(results_reg_err), .reg_rdata(results_reg_rdata),
        .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_inc(results_rinc), .rd_data(results_rdata),
        .rd_empty(results_rempty), .rd_level(results_rlevel)
    );

    trace_buffer u_trace (
        .clk(core_clk), .rst_n(core_rst_n), .trace_valid(4'd0), .trace_data(264'd0),
        .reg_req(trace_reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(trace_reg_ack), .reg_err(trace_reg_err), .reg_rdata(trace_reg_rdata),
        .trace_done(trace_done), .trace_length(trace_length), .trace_first(trace_first),
        .rd_clk(usb_clk), .rd_en(trace_rd_en), .rd_addr(trace_rd_addr), .rd_data(trace_rd_data)
    );

    // UNKNOWN CONTROL OUTPUTS
    wire [15:0] controls = {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_data_oe, sys_reset_req,
                            core_reg_req, clm_reg_req, lvds_reg_req, cr_reg_req, host_req, host_quiet, trace_done};
    integer unknown = 0;

    always @(posedge usb_clk)
        if (usb_rst_n === 1'b1 && core_rst_n === 1'b1 && ^controls === 1'bx)
            unknown = unknown + 1;

    always @(posedge core_clk)
        if (usb_rst_n === 1'b1 && core_rst_n === 1'b1 && ^controls === 1'bx)
            unknown = unknown + 1;

    // SEQUENCE
    integer passed = 0;
    integer failed = 0;
    integer wrong = 0;
    integer i;
    reg [7:0] expected [0:15];

    initial begin
        expected[0] = 8'h00; expected[1] = 8'h05; expected[2] = 8'h11; expected[3] = 8'h22;
        expected[4] = 8'h33; expected[5] = 8'h44; expected[6] = 8'hF0; expected[7] = 8'h74;
        expected[8] = 8'h00; expected[9] = 8'h02; expected[10] = 8'h41; expected[11] = 8'h57;
        expected[12] = 8'h4F; expected[13] = 8'h47; expected[14] = 8'hAC; expected[15] = 8'h34;
        #1 arst_n = 1'b0;
        #200000 arst_n = 1'b1;
        #400000 chip_on = 1'b1;
        #20000000;

        if (unknown == 0) begin
            passed = passed + 1;
            $display("PASS no unknown control output after reset");
        end else begin
            failed = failed + 1;
            $display("FAIL %0d clocks with an unknown control output", unknown);
        end

        for (i = 0; i < 16; i = i + 1)
            if (from_fpga[i] !== expected[i])
                wrong = wrong + 1;
        if (write_index == 16 && wrong == 0) begin
            passed = passed + 1;
            $display("PASS sync and ID read answered");
        end else begin
            failed = failed + 1;
            $display("FAIL %0d response bytes, %0d wrong", write_index, wrong);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "four-state run failed");
        $finish;
    end

endmodule
