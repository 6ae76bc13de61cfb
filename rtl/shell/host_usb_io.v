// Pin side of the USB FIFO chip in synchronous 245 mode.
module host_usb_io #(
    parameter BURST = 64                        // clocks per direction while the other one waits
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [7:0] usb_data_in,
    output reg  [7:0] usb_data_out,
    output reg        usb_data_oe,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output reg        usb_rd_n,
    output reg        usb_wr_n,
    output reg        usb_oe_n,
    output reg        usb_siwu_n,

    output wire       rx_valid,
    output wire [7:0] rx_data,
    input  wire       rx_space,                 // room for three more bytes

    input  wire       tx_valid,
    input  wire [7:0] tx_data,
    output wire       tx_ready,
    input  wire       tx_busy,                  // more bytes will follow without a new command
    output wire       tx_idle
);

    localparam IDLE   = 3'd0;
    localparam WRITE  = 3'd1;
    localparam WDRAIN = 3'd2;
    localparam OPEN   = 3'd3;
    localparam READ   = 3'd4;
    localparam CLOSE  = 3'd5;

    // INPUT REGISTERS
    // rd_seen and wr_seen hold the strobe that was on the pins during the
    // clock just sampled, so each lines up with the RXF# or TXE# sample
    // that the chip used at the same edge.
    reg  [7:0] data_in_q;
    reg        rxf_n_q;
    reg        txe_n_q;
    reg        rd_seen;
    reg        wr_seen;

    always @(posedge clk)
        data_in_q <= usb_data_in;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rxf_n_q <= 1'b1;
            txe_n_q <= 1'b1;
            rd_seen <= 1'b0;
            wr_seen <= 1'b0;
        end else begin
            rxf_n_q <= usb_rxf_n;
            txe_n_q <= usb_txe_n;
            rd_seen <= ~usb_rd_n;
            wr_seen <= ~usb_wr_n;
        end

    assign rx_valid = rd_seen & ~rxf_n_q;
    assign rx_data  = data_in_q;

    // TRANSMIT STAGING
    // A byte is known to be taken only one clock after the next one is
    // already on the pins. Four bytes are held until the chip has taken
    // them, and a refused byte is sent again together with its successor.
    reg  [7:0] stage [0:3];
    reg  [2:0] fill_ptr;
    reg  [2:0] send_ptr;
    reg  [2:0] ack_ptr;

    wire [2:0] held     = fill_ptr - ack_ptr;
    wire       taken    = wr_seen & ~txe_n_q;
    wire       refused  = wr_seen & txe_n_q;
    wire [2:0] ack_next = ack_ptr + {2'b0, taken};
    wire       fill     = tx_valid & tx_ready;

    assign tx_ready = (held != 3'd4);

    always @(posedge clk)
        if (fill)
            stage[fill_ptr[1:0]] <= tx_data;

    // ARBITRATION
    reg  [2:0] state;
    reg  [6:0] burst_count;
    reg        prefer_rx;
    reg        unflushed;

    wire rx_wants  = ~rxf_n_q & rx_space;
    wire tx_wants  = (held != 3'd0) & ~txe_n_q;
    wire burst_end = (burst_count == BURST - 1);
    wire can_send  = (send_ptr != fill_ptr) & ~txe_n_q;

    assign tx_idle = (held == 3'd0) & ~unflushed & (state != WRITE) & (state != WDRAIN);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= IDLE;
            burst_count  <= 7'd0;
            prefer_rx    <= 1'b0;
            unflushed    <= 1'b0;
            fill_ptr     <= 3'd0;
            send_ptr     <= 3'd0;
            ack_ptr      <= 3'd0;
            usb_data_out <= 8'd0;
            usb_data_oe  <= 1'b0;
            usb_rd_n     <= 1'b1;
            usb_wr_n     <= 1'b1;
            usb_oe_n     <= 1'b1;
            usb_siwu_n   <= 1'b1;
        end else begin
            usb_siwu_n <= 1'b1;
            ack_ptr    <= ack_next;
            if (fill)
                fill_ptr <= fill_ptr + 3'd1;
            if (taken)
                unflushed <= 1'b1;

            case (state)
                IDLE: begin
                    burst_count <= 7'd0;
                    if (tx_wants && (!prefer_rx || !rx_wants)) begin
                        state        <= WRITE;
                        usb_data_oe  <= 1'b1;
                        usb_wr_n     <= 1'b0;
                        usb_data_out <= stage[send_ptr[1:0]];
                        send_ptr     <= send_ptr + 3'd1;
                    end else if (rx_wants) begin
                        state    <= OPEN;
                        usb_oe_n <= 1'b0;
                    end else if (held == 3'd0 && unflushed && !tx_valid && !tx_busy) begin
                        usb_siwu_n <= 1'b0;
                        unflushed  <= 1'b0;
                    end
                end

                WRITE: begin
                    burst_count <= burst_count + 7'd1;
                    if (!can_send || (burst_end && rx_wants)) begin
                        state     <= WDRAIN;
                        usb_wr_n  <= 1'b1;
                        prefer_rx <= 1'b1;
                        if (refused)
                            send_ptr <= ack_ptr;
                    end else begin
                        usb_wr_n     <= 1'b0;
                        usb_data_out <= stage[send_ptr[1:0]];
                        send_ptr     <= send_ptr + 3'd1;
                    end
                end

                // Last outcome arrives here. Every byte still held is resent.
                WDRAIN: begin
                    state       <= IDLE;
                    usb_data_oe <= 1'b0;
                    send_ptr    <= ack_next;
                end

                OPEN: begin
                    burst_count <= 7'd0;
                    if (rx_wants) begin
                        state    <= READ;
                        usb_rd_n <= 1'b0;
                    end else begin
                        state    <= CLOSE;
                        usb_oe_n <= 1'b1;
                    end
                end

                READ: begin
                    burst_count <= burst_count + 7'd1;
                    if (!rx_wants || (burst_end && tx_wants)) begin
                        state     <= CLOSE;
                        usb_rd_n  <= 1'b1;
                        usb_oe_n  <= 1'b1;
                        prefer_rx <= 1'b0;
                    end
                end

                default: state <= IDLE;
            endcase
        end

endmodule
