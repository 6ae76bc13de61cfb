// Self-checking testbench of the technology wrappers, FPGA versions or ASIC models.
`timescale 1ns/1ps
module tb_wrap;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // SRAM
    logic        rd_en_n = 1'b1;
    logic [9:0]  rd_addr = '0;
    logic [17:0] rd_data;
    logic        wr_en_n = 1'b1;
    logic [9:0]  wr_addr = '0;
    logic [17:0] wr_data = '0;

    sram_2p #(.DEPTH(1024), .WIDTH(18), .AW(10)) ram (
        .clk(clk), .rd_en_n(rd_en_n), .rd_addr(rd_addr), .rd_data(rd_data),
        .wr_en_n(wr_en_n), .wr_addr(wr_addr), .wr_data(wr_data)
    );

    // ROM
    logic [9:0]  rom_addr = '0;
    logic        rom_en_n = 1'b1;
    logic [15:0] rom_data;

    rom_1p #(.DEPTH(1024), .WIDTH(16), .AW(10), .INIT("rtl/gen/sine_q15.hex")) rom (
        .clk(clk), .rd_en_n(rom_en_n), .rd_addr(rom_addr), .rd_data(rom_data)
    );

    // CLOCK GATE AND DIVIDER
    logic en = 1'b0;
    logic test_en = 1'b0;
    logic gclk;
    logic clk_div;
    logic phase;

    clk_gate gate (.clk(clk), .en(en), .test_en(test_en), .gclk(gclk));
    clk_div4 divider (.clk(clk), .rst_n(rst_n), .clk_div(clk_div), .phase(phase));

    int gated_edges = 0;
    int div_edges = 0;
    always @(posedge gclk) gated_edges++;
    always @(posedge clk_div) div_edges++;

    // Stimulus changes on the falling edge, checks follow the rising edge.
    initial begin
        int phase_count;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // registered read, data held while disabled
        for (int a = 0; a < 16; a++) begin
            @(negedge clk);
            wr_en_n = 1'b0;
            wr_addr = 10'(a * 37);
            wr_data = 18'(a * 4099 + 5);
        end
        @(negedge clk);
        wr_en_n = 1'b1;
        for (int a = 0; a < 16; a++) begin
            rd_en_n = 1'b0;
            rd_addr = 10'(a * 37);
            @(negedge clk);
            rd_en_n = 1'b1;
            rd_addr = 10'(a * 37 + 1);
            check(rd_data == 18'(a * 4099 + 5), "sram read data");
            @(negedge clk);
            check(rd_data == 18'(a * 4099 + 5), "sram read data held");
        end

        if ($test$plusargs("collide")) begin
            rd_en_n = 1'b0;
            wr_en_n = 1'b0;
            rd_addr = 10'd74;
            wr_addr = 10'd74;
            @(negedge clk);
            rd_en_n = 1'b1;
            wr_en_n = 1'b1;
        end

        // ROM contents from the generated file
        for (int a = 1; a < 1024; a += 256) begin
            rom_en_n = 1'b0;
            rom_addr = 10'(a);
            @(negedge clk);
            rom_en_n = 1'b1;
            check(int'(rom_data) == $rtoi(32767.0 * $sin(2.0 * 3.14159265358979 * a / 4096.0) + 0.5), "rom data");
        end

        // divider phase and clock gate over 64 clocks closed and 16 open
        phase_count = 0;
        div_edges = 0;
        gated_edges = 0;
        for (int c = 0; c < 64; c++) begin
            @(negedge clk);
            phase_count += phase;
        end
        en = 1'b1;
        repeat (16) @(negedge clk);
`ifdef ASIC_MODELS
        check(phase_count == 64, "phase tied high");
        check(div_edges == 20, "clock divided by four");
        check(gated_edges == 16, "gated clock runs only with en");
`else
        check(phase_count == 16, "phase high one clock in four");
        check(div_edges == 80, "clk_div is clk");
        check(gated_edges == 80, "gclk is clk");
`endif
        test_en = 1'b1;
        en = 1'b0;
        gated_edges = 0;
        repeat (8) @(negedge clk);
        check(gated_edges == 8, "test_en opens the gate");

        $display("tb_wrap: %0d checks passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) $fatal(1);
        $finish;
    end

    // WATCHDOG
    // The sequence takes about 150 clocks.
    initial begin
        repeat (1000) @(posedge clk);
        $display("FAIL watchdog: tb_wrap did not end within 1000 clocks");
        $fatal(1);
    end

endmodule
