// Dual-clock FIFO with Gray pointers and a first-word-fall-through read side.
module cdc_async_fifo #(
    parameter W  = 32,
    parameter AW = 4
) (
    input  wire          wclk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          wrst_n,                      // also sampled by the other side's reset synchronizer
    /* verilator lint_on SYNCASYNCNET */
    input  wire          winc,
    input  wire [W-1:0]  wdata,
    output wire          wfull,
    output reg  [AW:0]   wlevel,

    input  wire          rclk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rrst_n,                      // also sampled by the other side's reset synchronizer
    /* verilator lint_on SYNCASYNCNET */
    input  wire          rinc,
    output reg  [W-1:0]  rdata,
    output wire          rempty,
    output reg  [AW:0]   rlevel
);

    localparam DEPTH = 1 << AW;

    function [AW:0] gray_to_bin;
        input [AW:0] gray;
        integer i;
        begin
            gray_to_bin[AW] = gray[AW];
            for (i = AW - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

    // CROSSING RESET
    // Each side enters reset at once for its own reset, but only at its own
    // clock edge for the other side's, so that nothing it drives changes
    // part-way through its clock. The other side's reset passes two flops,
    // one fewer than that side's pointer (two flops and the binary
    // register), so this side is in reset before a pointer cleared by that
    // reset can be used. Either reset must last three clocks of the other
    // side, or the other side may miss it or release too early.
    // The second of those flops takes the AND with the side's own release
    // one clock early and is the side reset itself, so the clear pins are
    // driven from one flop and not through a LUT.
    (* ASYNC_REG = "TRUE" *) reg [1:0] wown_stage;
    (* ASYNC_REG = "TRUE" *) reg       rrst_meta;   // read reset as seen by the write side
    (* ASYNC_REG = "TRUE" *) reg       wside_rst_n;
    (* ASYNC_REG = "TRUE" *) reg [1:0] rown_stage;
    (* ASYNC_REG = "TRUE" *) reg       wrst_meta;   // write reset as seen by the read side
    (* ASYNC_REG = "TRUE" *) reg       rside_rst_n;

    (* keep *)
    always @(posedge wclk or negedge wrst_n)
        if (!wrst_n) begin
            wown_stage  <= 2'b00;
            rrst_meta   <= 1'b0;
            wside_rst_n <= 1'b0;
        end else begin
            wown_stage  <= {wown_stage[0], 1'b1};
            rrst_meta   <= rrst_n;
            wside_rst_n <= wown_stage[1] & rrst_meta;
        end

    (* keep *)
    always @(posedge rclk or negedge rrst_n)
        if (!rrst_n) begin
            rown_stage  <= 2'b00;
            wrst_meta   <= 1'b0;
            rside_rst_n <= 1'b0;
        end else begin
            rown_stage  <= {rown_stage[0], 1'b1};
            wrst_meta   <= wrst_n;
            rside_rst_n <= rown_stage[1] & wrst_meta;
        end

    reg [W-1:0] mem [0:DEPTH-1];

    // WRITE SIDE
    // The full flag is registered. It is set from the count and the write of
    // the clock before, which bound the count of the next clock, so no
    // capacity is lost. Both levels are registered and lag by one clock.
    reg  [AW:0] wbin;
    reg  [AW:0] wgray;
    reg  [AW:0] rbin_at_w;                        // read pointer seen by the write side
    reg  [AW:0]  rgray;
    (* ASYNC_REG = "TRUE" *) reg [AW:0] rgray_meta;
    (* ASYNC_REG = "TRUE" *) reg [AW:0] rgray_sync;

    reg         full_seen;

    wire [AW:0] wbin_next = wbin + 1'b1;
    wire [AW:0] wused     = wbin - rbin_at_w;
    wire        wpush     = winc & ~wfull;

    assign wfull = ~wside_rst_n | full_seen;

    always @(posedge wclk or negedge wside_rst_n)
        if (!wside_rst_n) begin
            wbin       <= 0;
            wgray      <= 0;
            rgray_meta <= 0;
            rgray_sync <= 0;
            rbin_at_w  <= 0;
            full_seen  <= 1'b0;
            wlevel     <= 0;
        end else begin
            full_seen  <= (wused >= DEPTH - 1) & (wpush | (wused == DEPTH));
            wlevel     <= wused;
            rgray_meta <= rgray;
            rgray_sync <= rgray_meta;
            rbin_at_w  <= gray_to_bin(rgray_sync);
            if (wpush) begin
                wbin  <= wbin_next;
                wgray <= wbin_next ^ (wbin_next >> 1);
            end
        end

    always @(posedge wclk)
        if (wpush)
            mem[wbin[AW-1:0]] <= wdata;

    // READ SIDE
    // The memory output is registered once more in the fabric, because the
    // block RAM's own clock-to-out leaves little of the clock for the logic
    // that reads rdata. rbin counts words taken from the memory, so the two
    // output stages hold two entries beyond the memory depth. The memory
    // read is enabled from a registered flag rather than from the pointer
    // compare, so a word written to an empty FIFO is fetched one clock later.
    reg  [AW:0]  rbin;
    reg  [AW:0]  wbin_at_r;                       // write pointer seen by the read side
    reg  [W-1:0] ram_data;
    reg          ram_valid;
    reg          out_valid;
    reg          rhas;                            // the memory holds a word not yet fetched
    (* ASYNC_REG = "TRUE" *) reg [AW:0] wgray_meta;
    (* ASYNC_REG = "TRUE" *) reg [AW:0] wgray_sync;

    wire [AW:0] rbin_next = rbin + 1'b1;
    wire [AW:0] rstored   = wbin_at_r - rbin;
    wire        advance   = ram_valid & (~out_valid | rinc);
    wire        fetch     = rhas & (~ram_valid | advance);

    assign rempty = ~out_valid;

    always @(posedge rclk or negedge rside_rst_n)
        if (!rside_rst_n) begin
            rbin       <= 0;
            rgray      <= 0;
            wgray_meta <= 0;
            wgray_sync <= 0;
            wbin_at_r  <= 0;
            ram_valid  <= 1'b0;
            out_valid  <= 1'b0;
            rhas       <= 1'b0;
            rlevel     <= 0;
        end else begin
            rlevel     <= rstored + ram_valid + out_valid;
            wgray_meta <= wgray;
            wgray_sync <= wgray_meta;
            wbin_at_r  <= gray_to_bin(wgray_sync);
            if (fetch) begin
                rbin  <= rbin_next;
                rgray <= rbin_next ^ (rbin_next >> 1);
            end
            rhas      <= (rstored[AW:1] != 0) | (rstored[0] & ~fetch);
            ram_valid <= fetch | (ram_valid & ~advance);
            out_valid <= advance | (out_valid & ~rinc);
        end

    always @(posedge rclk)
        if (fetch)
            ram_data <= mem[rbin[AW-1:0]];

    always @(posedge rclk)
        if (advance)
            rdata <= ram_data;

endmodule
