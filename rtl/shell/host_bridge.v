// USB FIFO bridge between the host and the core-domain register bus.
module host_bridge #(
    parameter GAP_CLOCKS = 65536
) (
    // USB FIFO CHIP
    input  wire         usb_clk,
    input  wire         usb_rst_n,
    input  wire [7:0]   usb_data_in,
    output wire [7:0]   usb_data_out,
    output wire         usb_data_oe,
    output wire [7:0]   usb_data_tristate,
    input  wire         usb_rxf_n,
    input  wire         usb_txe_n,
    output wire         usb_rd_n,
    output wire         usb_wr_n,
    output wire         usb_oe_n,
    output wire         usb_siwu_n,

    // CORE DOMAIN
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         host_req,
    output wire         host_we,
    output wire [23:2]  host_addr,
    output wire [31:0]  host_wdata,
    input  wire         host_ack,
    input  wire [2:0]   host_status,
    input  wire [31:0]  host_rdata,
    output wire         host_quiet,             // no response left on the core side
    input  wire         trace_done,
    input  wire [12:0]  trace_length,
    input  wire [18:0]  trace_first,

    // BULK SOURCES ON THE USB CLOCK
    output wire         results_rinc,
    input  wire [127:0] results_rdata,
    input  wire         results_rempty,
    input  wire [9:0]   results_rlevel,
    output wire         trace_rd_en,
    output wire [11:0]  trace_rd_addr,
    input  wire [35:0]  trace_rd_data
);

    // RESET VIEWS ACROSS THE CROSSING
    wire usb_up_at_core;
    wire core_up_at_usb;

    cdc_sync u_usb_reset_view  (.clk(core_clk), .d(usb_rst_n),  .q(usb_up_at_core));
    cdc_sync u_core_reset_view (.clk(usb_clk),  .d(core_rst_n), .q(core_up_at_usb));

    // USB PINS
    wire       rx_valid;
    wire [7:0] rx_data;
    wire       tx_valid;
    wire [7:0] tx_data;
    wire       tx_ready;
    wire       tx_busy;
    wire       tx_idle;
    wire       cmd_full;
    wire [4:0] cmd_level;

    // Three bytes can be in flight between the RD# decision and the FIFO write.
    wire rx_space = ~cmd_full & (cmd_level <= 5'd12);

    host_usb_io u_io (
        .clk          (usb_clk),
        .rst_n        (usb_rst_n),
        .usb_data_in  (usb_data_in),
        .usb_data_out (usb_data_out),
        .usb_data_oe  (usb_data_oe),
        .usb_data_tristate (usb_data_tristate),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .rx_space     (rx_space),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .tx_ready     (tx_ready),
        .tx_busy      (tx_busy),
        .tx_idle      (tx_idle)
    );

    // COMMAND BYTES TO THE CORE
    wire [7:0] cmd_data;
    wire       cmd_empty;
    wire       cmd_pop;

    cdc_async_fifo #(.W(8), .AW(4)) u_cmd_fifo (
        .wclk   (usb_clk),
        .wrst_n (usb_rst_n),
        .winc   (rx_valid),
        .wdata  (rx_data),
        .wfull  (cmd_full),
        .wlevel (cmd_level),
        .rclk   (core_clk),
        .rrst_n (core_rst_n),
        .rinc   (cmd_pop),
        .rdata  (cmd_data),
        .rempty (cmd_empty),
        .rlevel ()
    );

    // PARSER
    wire [61:0] rsp_entry;
    wire        rsp_push;
    wire        rsp_full;
    wire [4:0]  rsp_level;
    wire        done_toggle;
    wire        done_at_core;
    wire        parser_busy;

    cdc_sync u_done_sync (.clk(core_clk), .d(done_toggle), .q(done_at_core));

    host_cmd #(.GAP_CLOCKS(GAP_CLOCKS)) u_cmd (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .usb_down      (~usb_up_at_core),
        .cmd_data      (cmd_data),
        .cmd_empty     (cmd_empty),
        .cmd_pop       (cmd_pop),
        .rsp_entry     (rsp_entry),
        .rsp_push      (rsp_push),
        .rsp_full      (rsp_full),
        .done_toggle   (done_at_core),
        .host_req      (host_req),
        .host_we       (host_we),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_ack      (host_ack),
        .host_status   (host_status),
        .host_rdata    (host_rdata),
        .trace_done    (trace_done),
        .trace_length  (trace_length),
        .trace_first   (trace_first),
        .busy          (parser_busy)
    );

    // RESPONSES TO THE USB SIDE
    wire [61:0] entry;
    wire        entry_empty;
    wire        entry_pop;

    cdc_async_fifo #(.W(62), .AW(4)) u_rsp_fifo (
        .wclk   (core_clk),
        .wrst_n (core_rst_n),
        .winc   (rsp_push),
        .wdata  (rsp_entry),
        .wfull  (rsp_full),
        .wlevel (rsp_level),
        .rclk   (usb_clk),
        .rrst_n (usb_rst_n),
        .rinc   (entry_pop),
        .rdata  (entry),
        .rempty (entry_empty),
        .rlevel ()
    );

    host_tx u_tx (
        .clk           (usb_clk),
        .rst_n         (usb_rst_n),
        .core_down     (~core_up_at_usb),
        .entry         (entry),
        .entry_empty   (entry_empty),
        .entry_pop     (entry_pop),
        .done_toggle   (done_toggle),
        .results_data  (results_rdata),
        .results_empty (results_rempty),
        .results_level (results_rlevel),
        .results_pop   (results_rinc),
        .trace_rd_en   (trace_rd_en),
        .trace_rd_addr (trace_rd_addr),
        .trace_rd_data (trace_rd_data),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .tx_ready      (tx_ready),
        .busy          (tx_busy)
    );

    // QUIET FLAG FOR HOST RESETS
    // A response counts as delivered once the chip has taken its last byte
    // and the flush strobe has gone out. Four quiet clocks in a row cover
    // the skew between the pointer and flag synchronizers.
    wire       tx_idle_at_core;
    reg  [2:0] quiet_count;

    cdc_sync u_idle_sync (.clk(core_clk), .d(tx_idle & ~tx_busy), .q(tx_idle_at_core));

    wire quiet_now = ~parser_busy & (rsp_level == 5'd0) & tx_idle_at_core;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            quiet_count <= 3'd0;
        else if (!quiet_now)
            quiet_count <= 3'd0;
        else if (quiet_count != 3'd4)
            quiet_count <= quiet_count + 3'd1;

    assign host_quiet = (quiet_count == 3'd4);

endmodule
