`timescale 1ps / 1fs

module tb_xcheck;

    localparam real UI_PS    = 1.0e6 / 409.6;
    localparam real END_US = 300.0;

    // CLOCKS AND BUTTON
    reg clk_ref   = 1'b0;
    reg usb_clk   = 1'b0;
    reg rst_btn_n;

    always #(1.0e6 / 25.6 / 2.0) clk_ref = ~clk_ref;
    always #(8333.0) usb_clk = ~usb_clk;

    // The button is held from power-up. Its fall from unknown at 1 ps is the
    // edge that resets every flop behind an asynchronous reset.
    initial begin
        #1 rst_btn_n = 1'b0;
        #(2_000_000) rst_btn_n = 1'b1;
    end

    // FRONT END
    // Training words on every pair, the clock centred in the bits.
    reg        lvds_clk   = 1'b0;
    reg        lvds_frame = 1'b0;
    reg [11:0] lvds_data  = 12'd0;
    integer    bit_number = 0;
    reg  [7:0] frame_word = 8'hE0;
    reg  [7:0] data_word  = 8'h2D;

    initial begin
        #(5_000_000);
        forever begin
            lvds_frame = frame_word[7 - bit_number % 8];
            lvds_data  = {12{data_word[7 - bit_number % 8]}};
            #(UI_PS / 2.0);
            lvds_clk = ~lvds_clk;
            #(UI_PS / 2.0);
            bit_number = bit_number + 1;
        end
    end

    // USB FIFO CHIP
    // One read of the ID register, then idle. The chip drives the bus only
    // while OE# is low.
    reg  [7:0] command [0:6];
    integer    command_left = 0;
    integer    command_index = 0;
    reg  [7:0] answer [0:15];
    integer    answer_count = 0;
    wire       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [7:0] usb_d;
    reg        usb_rxf_n = 1'b1;
    reg        usb_txe_n = 1'b1;
    reg  [7:0] chip_data = 8'h00;

    assign usb_d = usb_oe_n ? 8'bz : chip_data;

    initial begin
        command[0] = 8'hA5;
        command[1] = 8'h02;
        command[2] = 8'h00;
        command[3] = 8'h00;
        command[4] = 8'h00;
        command[5] = 8'hF5;                    // CRC-16/CCITT-FALSE of A5 02 00 00 00
        command[6] = 8'h57;
        #(30_000_000);
        command_left = 7;
    end

    always @(posedge usb_clk) begin
        if (!usb_rd_n && !usb_rxf_n) begin
            command_index = command_index + 1;
            command_left  = command_left - 1;
        end
        if (!usb_wr_n && !usb_txe_n && answer_count < 16) begin
            answer[answer_count] = usb_d;
            answer_count = answer_count + 1;
        end
        #(7000);
        usb_rxf_n = (command_left == 0);
        usb_txe_n = 1'b0;
        chip_data = (command_left > 0) ? command[command_index] : 8'h00;
    end

    // DESIGN
    wire        lvds_train_req, lvds_lost_flag;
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

    gowanda_top dut (
        .clk_ref(clk_ref), .rst_btn_n(rst_btn_n), .led(led), .lvds_lost_flag(lvds_lost_flag),
        .lvds_clk_p(lvds_clk), .lvds_frame_p(lvds_frame), .lvds_data_p(lvds_data),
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

    // CONTROL OUTPUTS
    // Data buses count only while the design drives them, which the SDRAM
    // and USB pads show on their tristate controls.
    wire [31:0] sda_driven = ~dut.u_capture.u_sdram_a.g_dq[0].tristate ? sda_dq : 32'd0;
    wire [31:0] sdb_driven = ~dut.u_capture.u_sdram_b.g_dq[0].tristate ? sdb_dq : 32'd0;
    wire [7:0]  usb_driven = ~dut.usb_data_tristate & usb_d;

    wire [75:0] pins = {led, lvds_lost_flag, lvds_train_req,
                        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_ba, sda_a, sda_dqm,
                        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a, sdb_dqm,
                        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, dut.result_valid, dut.trace_valid};
    wire [71:0] buses = {sda_driven, sdb_driven, usb_driven};

    reg     checking = 1'b0;
    integer pin_events = 0;
    integer bus_events = 0;
    integer checks = 0;

    // Checks start when the core, SDRAM and USB domains leave reset. The word
    // domain follows once the link has been steady for 100 us.
    realtime check_start = 0.0;
    realtime word_release = 0.0;

    initial begin
        wait (dut.core_rst_n === 1'b1 && dut.sdram_rst_n === 1'b1 && dut.usb_rst_n === 1'b1);
        check_start = $realtime;
        checking = 1'b1;
    end

    always @(posedge dut.word_rst_n)
        if (word_release == 0.0)
            word_release = $realtime;

    always @(pins or checking)
        if (checking) begin
            checks = checks + 1;
            if ((^pins) === 1'bx) begin
                pin_events = pin_events + 1;
                if (pin_events <= 10)
                    $display("%0t control output unknown: %b", $time, pins);
            end
        end

    // A pad takes its new value a delta after its enable, so the buses are
    // read 1 ps after they change.
    always @(buses or checking) begin
        #1;
        if (checking && (^buses) === 1'bx) begin
            bus_events = bus_events + 1;
            if (bus_events <= 10)
                $display("%0t driven data bus unknown: %b", $time, buses);
        end
    end

    // END
    integer passed = 0;
    integer failed = 0;
    integer i;

    task result(input ok, input [8 * 80 - 1:0] what);
        if (ok) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s", what);
        end
    endtask

    initial begin
        #(END_US * 1.0e6);
        result(pin_events == 0, "no control output unknown after reset");
        result(bus_events == 0, "no driven data bus unknown");
        result(checks > 0, "outputs were watched");
        result(checking, "core, SDRAM and USB domains left reset");
        result(word_release > 0.0, "word domain left reset");
        $display("checks from %0.2f us, word domain released at %0.2f us, run ends at %0.0f us",
                 check_start / 1.0e6, word_release / 1.0e6, END_US);
        result(answer_count == 8 && answer[0] == 8'h00 && answer[1] == 8'h02 && answer[2] == 8'h41 &&
               answer[3] == 8'h57 && answer[4] == 8'h4F && answer[5] == 8'h47 && answer[6] == 8'hAC &&
               answer[7] == 8'h34, "ID read answered over USB");
        $display("response bytes: %0d", answer_count);
        for (i = 0; i < answer_count && i < 16; i = i + 1)
            $display("  %02x", answer[i]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
