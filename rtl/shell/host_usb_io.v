// Pin side of the USB FIFO chip in synchronous 245 mode.
module host_usb_io #(
    parameter BURST = 64                        // clocks per direction while the other one waits
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [7:0] usb_data_in,
    output wire [7:0] usb_data_out,
    output reg        usb_data_oe,              // fabric copy of the enable, for testbenches
    output wire [7:0] usb_data_tristate,        // per pin, high for high impedance
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n,
    output wire       usb_siwu_n,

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

    wire pin_reset = ~rst_n;

    // INPUT REGISTERS
    // The chip may change its outputs before our rising edge reaches the I/O
    // logic, so the pins are taken on the falling edge in the I/O cells and
    // moved to the rising edge in the fabric, which keeps the cycles. Only
    // TRELLIS_FF with CLKMUX "INV" gets the inversion into the I/O logic's
    // clock mux. IFS1P3DX on ~clk gets a LUT and a second global clock.
    wire [7:0] data_fall;
    wire       rxf_n_fall;
    wire       txe_n_fall;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : data_pin
            (* syn_useioff, ioff_dir = "input" *)
            TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("CE"), .CLKMUX("INV"), .LSRMUX("LSR"), .REGSET("RESET"),
                         .SRMODE("ASYNC"))
                u_in (.CLK(clk), .LSR(pin_reset), .CE(1'b1), .DI(usb_data_in[i]), .Q(data_fall[i]));
        end
    endgenerate

    (* syn_useioff, ioff_dir = "input" *)
    TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("CE"), .CLKMUX("INV"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("ASYNC"))
        u_rxf (.CLK(clk), .LSR(pin_reset), .CE(1'b1), .DI(usb_rxf_n), .Q(rxf_n_fall));

    (* syn_useioff, ioff_dir = "input" *)
    TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("CE"), .CLKMUX("INV"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("ASYNC"))
        u_txe (.CLK(clk), .LSR(pin_reset), .CE(1'b1), .DI(usb_txe_n), .Q(txe_n_fall));

    // rd_seen and wr_seen hold the strobe that was on the pins during the
    // clock just sampled, so each lines up with the RXF# or TXE# sample
    // that the chip used at the same edge.
    reg  [7:0] data_in_q;
    reg        rxf_n_q;
    reg        txe_n_q;
    reg        rd_seen;
    reg        wr_seen;
    reg        rd_n_q;                          // fabric copies of the pin registers
    reg        wr_n_q;
    reg        oe_n_q;
    reg  [7:0] data_out_q;

    always @(posedge clk)
        data_in_q <= data_fall;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rxf_n_q <= 1'b1;
            txe_n_q <= 1'b1;
            rd_seen <= 1'b0;
            wr_seen <= 1'b0;
        end else begin
            rxf_n_q <= rxf_n_fall;
            txe_n_q <= txe_n_fall;
            rd_seen <= ~rd_n_q;
            wr_seen <= ~wr_n_q;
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

    // NEXT PIN AND ARBITER STATE
    // Pin values are formed ahead of the clock edge so that the registers
    // in the I/O cells and their fabric copies take them at the same edge.
    reg  [2:0] state_next;
    reg  [6:0] burst_count_next;
    reg        prefer_rx_next;
    reg        unflushed_next;
    reg  [2:0] send_ptr_next;
    reg  [7:0] data_out_next;
    reg        data_oe_next;
    reg        rd_n_next;
    reg        wr_n_next;
    reg        oe_n_next;
    reg        siwu_n_next;

    always @* begin
        state_next       = state;
        burst_count_next = burst_count;
        prefer_rx_next   = prefer_rx;
        unflushed_next   = unflushed | taken;
        send_ptr_next    = send_ptr;
        data_out_next    = data_out_q;
        data_oe_next     = usb_data_oe;
        rd_n_next        = rd_n_q;
        wr_n_next        = wr_n_q;
        oe_n_next        = oe_n_q;
        siwu_n_next      = 1'b1;

        case (state)
            IDLE: begin
                burst_count_next = 7'd0;
                if (tx_wants && (!prefer_rx || !rx_wants)) begin
                    state_next    = WRITE;
                    data_oe_next  = 1'b1;
                    wr_n_next     = 1'b0;
                    data_out_next = stage[send_ptr[1:0]];
                    send_ptr_next = send_ptr + 3'd1;
                end else if (rx_wants) begin
                    state_next = OPEN;
                    oe_n_next  = 1'b0;
                end else if (held == 3'd0 && unflushed && !tx_valid && !tx_busy) begin
                    siwu_n_next    = 1'b0;
                    unflushed_next = 1'b0;
                end
            end

            WRITE: begin
                burst_count_next = burst_count + 7'd1;
                if (!can_send || (burst_end && rx_wants)) begin
                    state_next     = WDRAIN;
                    wr_n_next      = 1'b1;
                    prefer_rx_next = 1'b1;
                    if (refused)
                        send_ptr_next = ack_ptr;
                end else begin
                    wr_n_next     = 1'b0;
                    data_out_next = stage[send_ptr[1:0]];
                    send_ptr_next = send_ptr + 3'd1;
                end
            end

            // Last outcome arrives here. Every byte still held is resent.
            WDRAIN: begin
                state_next    = IDLE;
                data_oe_next  = 1'b0;
                send_ptr_next = ack_next;
            end

            OPEN: begin
                burst_count_next = 7'd0;
                if (rx_wants) begin
                    state_next = READ;
                    rd_n_next  = 1'b0;
                end else begin
                    state_next = CLOSE;
                    oe_n_next  = 1'b1;
                end
            end

            READ: begin
                burst_count_next = burst_count + 7'd1;
                if (!rx_wants || (burst_end && tx_wants)) begin
                    state_next     = CLOSE;
                    rd_n_next      = 1'b1;
                    oe_n_next      = 1'b1;
                    prefer_rx_next = 1'b0;
                end
            end

            default: state_next = IDLE;
        endcase
    end

    // FABRIC REGISTERS
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state       <= IDLE;
            burst_count <= 7'd0;
            prefer_rx   <= 1'b0;
            unflushed   <= 1'b0;
            fill_ptr    <= 3'd0;
            send_ptr    <= 3'd0;
            ack_ptr     <= 3'd0;
            data_out_q  <= 8'd0;
            usb_data_oe <= 1'b0;
            rd_n_q      <= 1'b1;
            wr_n_q      <= 1'b1;
            oe_n_q      <= 1'b1;
        end else begin
            state       <= state_next;
            burst_count <= burst_count_next;
            prefer_rx   <= prefer_rx_next;
            unflushed   <= unflushed_next;
            fill_ptr    <= fill_ptr + {2'b0, fill};
            send_ptr    <= send_ptr_next;
            ack_ptr     <= ack_next;
            data_out_q  <= data_out_next;
            usb_data_oe <= data_oe_next;
            rd_n_q      <= rd_n_next;
            wr_n_q      <= wr_n_next;
            oe_n_q      <= oe_n_next;
        end

    // OUTPUT REGISTERS IN THE I/O CELLS
    // Each data pin has its own enable register, so the enable is in the
    // I/O cell of the pin that it switches.
    generate
        for (i = 0; i < 8; i = i + 1) begin : data_out_pin
            OFS1P3DX u_out (.CD(pin_reset), .D(data_out_next[i]), .SP(1'b1), .SCLK(clk), .Q(usb_data_out[i]));
            OFS1P3BX u_oe  (.PD(pin_reset), .D(~data_oe_next), .SP(1'b1), .SCLK(clk), .Q(usb_data_tristate[i]));
        end
    endgenerate

    OFS1P3BX u_rd   (.PD(pin_reset), .D(rd_n_next),   .SP(1'b1), .SCLK(clk), .Q(usb_rd_n));
    OFS1P3BX u_wr   (.PD(pin_reset), .D(wr_n_next),   .SP(1'b1), .SCLK(clk), .Q(usb_wr_n));
    OFS1P3BX u_oen  (.PD(pin_reset), .D(oe_n_next),   .SP(1'b1), .SCLK(clk), .Q(usb_oe_n));
    OFS1P3BX u_siwu (.PD(pin_reset), .D(siwu_n_next), .SP(1'b1), .SCLK(clk), .Q(usb_siwu_n));

endmodule
