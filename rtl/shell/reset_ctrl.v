// Per-domain resets from the button, PLL lock, clock-loss hold and host requests.
module reset_ctrl #(
    parameter STRETCH = 16                      // reference clocks per host reset
) (
    input  wire       ref_clk,                  // 25.6 MHz oscillator, never stops
    input  wire       rst_btn_n,
    input  wire       pll_lock,

    input  wire       core_clk,
    input  wire [3:0] sys_reset_req,            // core domain strobes: word, sdram, usb, core
    input  wire       word_hold_n,              // clock-loss monitor holds the word domain

    input  wire       word_clk,
    input  wire       sdram_clk,
    input  wire       usb_clk,

    output wire       word_rst_n,
    output wire       sdram_rst_n,
    output wire       capture_rst_n,            // sdram_clk, a second synchronizer for capture and replay
    output wire       capture_arst_n,           // asynchronous, for the release copies of capture and replay
    output wire       core_rst_n,
    output wire       usb_rst_n
);

    // POWER-ON AND BUTTON
    wire ref_rst_n;
    reset_sync u_ref_sync (.clk(ref_clk), .arst_n(rst_btn_n & pll_lock), .rst_n(ref_rst_n));

    // HOST REQUESTS
    // The request toggles live on the core clock but are never reset by the
    // core reset itself, so a core reset asked by the host cannot cut its own
    // request short.
    reg  [3:0] request_toggle = 4'b0;
    integer request;
    always @(posedge core_clk)
        for (request = 0; request < 4; request = request + 1)
            if (sys_reset_req[request])
                request_toggle[request] <= ~request_toggle[request];

    wire [3:0] request_sync;
    cdc_sync #(.W(4)) u_request_sync (.clk(ref_clk), .d(request_toggle), .q(request_sync));

    // The toggles survive the button, so the first clock after the release
    // takes their synchronized state as already seen instead of acting on it.
    reg  [3:0] request_seen;
    reg        armed;
    reg  [7:0] stretch_count [0:3];
    reg  [3:0] domain_hold;
    integer i;
    always @(posedge ref_clk or negedge ref_rst_n)
        if (!ref_rst_n) begin
            request_seen <= 4'b0;
            armed        <= 1'b0;
            domain_hold  <= 4'b0;
            for (i = 0; i < 4; i = i + 1)
                stretch_count[i] <= 8'd0;
        end else begin
            request_seen <= request_sync;
            armed        <= 1'b1;
            for (i = 0; i < 4; i = i + 1)
                if (armed && request_sync[i] != request_seen[i]) begin
                    domain_hold[i]   <= 1'b1;
                    stretch_count[i] <= STRETCH[7:0];
                end else if (stretch_count[i] != 8'd0)
                    stretch_count[i] <= stretch_count[i] - 8'd1;
                else
                    domain_hold[i] <= 1'b0;
        end

    // DOMAIN RELEASE
    reset_sync u_word_sync  (.clk(word_clk),  .arst_n(ref_rst_n & ~domain_hold[0] & word_hold_n), .rst_n(word_rst_n));
    // Capture and replay get a synchronizer of their own, whose release is
    // copied to each of their groups, while the first serves the register
    // bank.
    assign capture_arst_n = ref_rst_n & ~domain_hold[1];

    reset_sync u_sdram_sync   (.clk(sdram_clk), .arst_n(ref_rst_n & ~domain_hold[1]),             .rst_n(sdram_rst_n));
    reset_sync u_capture_sync (.clk(sdram_clk), .arst_n(capture_arst_n),                           .rst_n(capture_rst_n));
    reset_sync u_usb_sync   (.clk(usb_clk),   .arst_n(ref_rst_n & ~domain_hold[2]),               .rst_n(usb_rst_n));
    reset_sync u_core_sync  (.clk(core_clk),  .arst_n(ref_rst_n & ~domain_hold[3]),               .rst_n(core_rst_n));

endmodule
