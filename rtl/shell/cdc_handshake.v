// Toggle handshake that carries one request and its response between two clocks.
module cdc_handshake #(
    parameter WQ      = 32,
    parameter WR      = 32,
    parameter TIMEOUT = 64
) (
    input  wire          sclk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          srst_n,                // also sampled by the other side's reset synchronizer
    /* verilator lint_on SYNCASYNCNET */
    input  wire          sreq,
    input  wire [WQ-1:0] sdata,
    output wire          sbusy,
    output reg           sdone,
    output reg  [WR-1:0] srsp,
    output reg           stimeout,
    output reg           sdown,                 // with stimeout: the far side was not ready

    input  wire          dclk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          drst_n,                // also sampled by the other side's reset synchronizer
    /* verilator lint_on SYNCASYNCNET */
    output reg           dvalid,
    output wire [WQ-1:0] ddata,
    input  wire          dack,
    input  wire [WR-1:0] drsp
);

    localparam CW = $clog2(TIMEOUT + 1);

    // CROSSING RESET
    // As in cdc_async_fifo, each side takes the other side's reset through
    // two flops on its own clock. Each toggle passes three registers before
    // it is used, one more than the reset, so a side is in reset before it
    // can act on a toggle cleared by the other side's reset.
    wire sown_rst_n;
    wire down_rst_n;
    (* ASYNC_REG = "TRUE" *) reg drst_meta;
    (* ASYNC_REG = "TRUE" *) reg drst_seen;     // destination reset as seen by the source, low in reset
    (* ASYNC_REG = "TRUE" *) reg srst_meta;
    (* ASYNC_REG = "TRUE" *) reg srst_seen;     // source reset as seen by the destination, low in reset

    reset_sync u_sside_reset (.clk(sclk), .arst_n(srst_n), .rst_n(sown_rst_n));
    reset_sync u_dside_reset (.clk(dclk), .arst_n(drst_n), .rst_n(down_rst_n));

    always @(posedge sclk or negedge srst_n)
        if (!srst_n) begin
            drst_meta <= 1'b0;
            drst_seen <= 1'b0;
        end else begin
            drst_meta <= drst_n;
            drst_seen <= drst_meta;
        end

    always @(posedge dclk or negedge drst_n)
        if (!drst_n) begin
            srst_meta <= 1'b0;
            srst_seen <= 1'b0;
        end else begin
            srst_meta <= srst_n;
            srst_seen <= srst_meta;
        end

    wire sside_rst_n = sown_rst_n & drst_seen;
    wire dside_rst_n = down_rst_n & srst_seen;

    reg          req_toggle;
    reg [WQ-1:0] data_hold;
    reg          ack_toggle;
    reg [WR-1:0] rsp_hold;
    reg          dest_ready;

    // SOURCE PROTOCOL
    // The toggle and the ready flag follow the crossing reset. The
    // synchronizer flops carry no reset so that they always show the far
    // side's present value.
    (* ASYNC_REG = "TRUE" *) reg ack_meta;
    (* ASYNC_REG = "TRUE" *) reg ack_sync;
    reg                          ack_at_s;      // acknowledge toggle used by the source
    (* ASYNC_REG = "TRUE" *) reg ready_meta;
    (* ASYNC_REG = "TRUE" *) reg ready_sync;

    always @(posedge sclk) begin
        ack_meta <= ack_toggle;
        ack_sync <= ack_meta;
        ack_at_s <= ack_sync;
    end

    always @(posedge sclk or negedge sside_rst_n)
        if (!sside_rst_n) begin
            ready_meta <= 1'b0;
            ready_sync <= 1'b0;
        end else begin
            ready_meta <= dest_ready;
            ready_sync <= ready_meta;
        end

    // SOURCE FRONT
    // The front runs on the source reset only, so a request caught by a far
    // reset still ends with stimeout, marked by sdown. After a time-out the
    // source stays stale, holding its data and refusing requests without
    // sdown, until the late answer has arrived.
    reg          busy;
    reg          stale;
    reg [CW-1:0] wait_count;

    wire answered = (ack_at_s == req_toggle);
    wire accept   = sreq & ~busy;
    wire launch   = accept & ready_sync & ~stale;

    assign sbusy = busy;

    always @(posedge sclk or negedge sside_rst_n)
        if (!sside_rst_n)
            req_toggle <= 1'b0;
        else if (launch)
            req_toggle <= ~req_toggle;

    always @(posedge sclk)
        if (launch)
            data_hold <= sdata;

    always @(posedge sclk or negedge srst_n)
        if (!srst_n) begin
            busy       <= 1'b0;
            stale      <= 1'b0;
            wait_count <= 0;
            sdone      <= 1'b0;
            stimeout   <= 1'b0;
            sdown      <= 1'b0;
            srsp       <= 0;
        end else begin
            sdone    <= 1'b0;
            stimeout <= 1'b0;
            sdown    <= 1'b0;

            if (busy) begin
                if (!ready_sync) begin
                    busy     <= 1'b0;
                    stimeout <= 1'b1;
                    sdown    <= 1'b1;
                end else if (answered) begin
                    busy  <= 1'b0;
                    sdone <= 1'b1;
                    srsp  <= rsp_hold;
                end else if (wait_count == TIMEOUT - 1) begin
                    busy     <= 1'b0;
                    stale    <= 1'b1;
                    stimeout <= 1'b1;
                end else begin
                    wait_count <= wait_count + 1'b1;
                end
            end

            if (!ready_sync || answered)
                stale <= 1'b0;

            if (accept) begin
                if (launch) begin
                    busy       <= 1'b1;
                    wait_count <= 0;
                end else begin
                    stimeout <= 1'b1;
                    sdown    <= ~ready_sync;
                end
            end
        end

    // DESTINATION PROTOCOL
    // In the first clock after its reset the receiver takes the synchronized
    // toggle as already seen, so a request from before the reset never runs.
    // It waits for an answer still owed to the application before it
    // reports ready, and that answer is dropped.
    (* ASYNC_REG = "TRUE" *) reg req_meta;
    (* ASYNC_REG = "TRUE" *) reg req_sync;
    reg                          req_at_d;      // request toggle used by the destination
    reg seen;
    reg serving;

    assign ddata = data_hold;

    always @(posedge dclk) begin
        req_meta <= req_toggle;
        req_sync <= req_meta;
        req_at_d <= req_sync;
    end

    wire take = dest_ready & ~serving & (req_at_d != seen);

    always @(posedge dclk or negedge dside_rst_n)
        if (!dside_rst_n) begin
            dest_ready <= 1'b0;
            seen       <= 1'b0;
            ack_toggle <= 1'b0;
        end else if (!dest_ready) begin
            if (!serving) begin
                dest_ready <= 1'b1;
                seen       <= req_at_d;
                ack_toggle <= req_at_d;
            end
        end else begin
            if (take)
                seen <= req_at_d;
            if (serving && dack)
                ack_toggle <= seen;
        end

    // DESTINATION FRONT
    always @(posedge dclk or negedge drst_n)
        if (!drst_n) begin
            serving <= 1'b0;
            dvalid  <= 1'b0;
        end else begin
            dvalid <= take;
            if (take)
                serving <= 1'b1;
            else if (dack)
                serving <= 1'b0;
        end

    always @(posedge dclk)
        if (serving && dack && dest_ready)
            rsp_hold <= drsp;

endmodule
