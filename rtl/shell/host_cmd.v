// Host command parser and register master on the core clock.
module host_cmd #(
    parameter GAP_CLOCKS = 65536                // idle clocks that end an incomplete frame
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        usb_down,                // USB domain in reset, synchronized

    input  wire [7:0]  cmd_data,
    input  wire        cmd_empty,
    output wire        cmd_pop,

    output reg  [61:0] rsp_entry,
    output wire        rsp_push,
    input  wire        rsp_full,
    input  wire        done_toggle,             // synchronized from the serializer

    output reg         host_req,
    output reg         host_we,
    output reg  [23:2] host_addr,
    output reg  [31:0] host_wdata,
    input  wire        host_ack,
    input  wire [2:0]  host_status,
    input  wire [31:0] host_rdata,

    input  wire        trace_done,
    input  wire [12:0] trace_length,
    input  wire [18:0] trace_first,             // {symbol, frame} of the first bin

    output wire        busy
);

    localparam HEADER = 8'hA5;

    localparam OP_WRITE   = 8'h01;
    localparam OP_READ    = 8'h02;
    localparam OP_RESULTS = 8'h03;
    localparam OP_TRACE   = 8'h04;
    localparam OP_SYNC    = 8'h05;

    localparam ST_OK        = 8'h00;
    localparam ST_BUSY      = 8'h05;
    localparam ST_HEADER    = 8'h10;
    localparam ST_OPCODE    = 8'h11;
    localparam ST_CHECK     = 8'h12;
    localparam ST_TRUNCATED = 8'h13;

    localparam KIND_SHORT   = 2'd0;
    localparam KIND_LONG    = 2'd1;
    localparam KIND_RESULTS = 2'd2;
    localparam KIND_TRACE   = 2'd3;

    localparam IDLE       = 4'd0;
    localparam HUNT       = 4'd1;
    localparam OPCODE     = 4'd2;
    localparam PAYLOAD    = 4'd3;
    localparam CHECK_HIGH = 4'd4;
    localparam EXECUTE    = 4'd5;
    localparam WAIT_ACK   = 4'd6;
    localparam PUSH       = 4'd7;
    localparam WAIT_BULK  = 4'd8;
    localparam CHECK_LOW  = 4'd9;

    reg  [3:0]  state;
    reg  [3:0]  after_push;
    reg  [7:0]  opcode;
    reg  [55:0] payload;
    reg  [2:0]  payload_index;
    reg  [2:0]  payload_last;
    reg  [15:0] crc;
    reg  [16:0] gap_count;
    reg         flushed;
    reg         done_seen;

    wire hunting    = (state == IDLE) | (state == HUNT);
    wire checking   = (state == CHECK_HIGH) | (state == CHECK_LOW);
    wire in_frame   = (state == OPCODE) | (state == PAYLOAD) | checking;
    wire collecting = hunting | in_frame;
    wire take       = collecting & ~cmd_empty & ~usb_down;
    wire gap_over   = in_frame & cmd_empty & (gap_count == GAP_CLOCKS - 1);

    assign cmd_pop  = take;
    assign rsp_push = (state == PUSH) & ~rsp_full & ~flushed;
    assign busy     = (state == EXECUTE) | (state == WAIT_ACK) | (state == PUSH);

    // FRAME CHECK
    // The CRC restarts at every header, and a frame with its two CRC bytes
    // leaves the register at zero.
    wire [15:0] crc_next;

    host_crc u_crc (.crc(hunting ? 16'hFFFF : crc), .data(cmd_data), .next(crc_next));

    // FRAME LENGTHS
    reg       known;
    reg [2:0] last_index;

    always @(*) begin
        known      = 1'b1;
        last_index = 3'd0;
        case (cmd_data)
            OP_WRITE:   last_index = 3'd6;
            OP_READ:    last_index = 3'd2;
            OP_RESULTS: last_index = 3'd1;
            OP_TRACE:   last_index = 3'd3;
            OP_SYNC:    last_index = 3'd3;
            default:    known = 1'b0;
        endcase
    end

    // TRACE WINDOW
    wire [15:0] trace_start = payload[15:0];
    wire [15:0] trace_ask   = payload[31:16];
    wire [15:0] trace_have  = (trace_start < {3'd0, trace_length}) ? {3'd0, trace_length} - trace_start : 16'd0;
    wire [15:0] trace_send  = (trace_ask < trace_have) ? trace_ask : trace_have;

    // PARSER
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= IDLE;
            after_push    <= IDLE;
            opcode        <= 8'd0;
            payload       <= 56'd0;
            payload_index <= 3'd0;
            payload_last  <= 3'd0;
            crc           <= 16'hFFFF;
            gap_count     <= 17'd0;
            flushed       <= 1'b0;
            done_seen     <= 1'b0;
            rsp_entry     <= 62'd0;
            host_req      <= 1'b0;
            host_we       <= 1'b0;
            host_addr     <= 22'd0;
            host_wdata    <= 32'd0;
        end else begin
            if (!cmd_empty)
                gap_count <= 17'd0;
            else if (in_frame)
                gap_count <= gap_count + 17'd1;

            if (state != WAIT_BULK)
                done_seen <= done_toggle;

            if (usb_down)
                flushed <= 1'b1;

            case (state)
                IDLE, HUNT: begin
                    flushed <= usb_down;
                    if (usb_down)
                        state <= IDLE;
                    else if (take) begin
                        if (cmd_data == HEADER) begin
                            state <= OPCODE;
                            crc   <= crc_next;
                        end else if (state == IDLE) begin
                            rsp_entry  <= {KIND_SHORT, ST_HEADER, cmd_data, 44'd0};
                            state      <= PUSH;
                            after_push <= HUNT;
                        end
                    end
                end

                OPCODE:
                    if (usb_down)
                        state <= IDLE;
                    else if (gap_over) begin
                        rsp_entry  <= {KIND_SHORT, ST_TRUNCATED, 8'd0, 44'd0};
                        state      <= PUSH;
                        after_push <= HUNT;
                    end else if (take) begin
                        opcode        <= cmd_data;
                        crc           <= crc_next;
                        payload_index <= 3'd0;
                        payload_last  <= last_index;
                        if (known)
                            state <= PAYLOAD;
                        else begin
                            rsp_entry  <= {KIND_SHORT, ST_OPCODE, cmd_data, 44'd0};
                            state      <= PUSH;
                            after_push <= HUNT;
                        end
                    end

                PAYLOAD:
                    if (usb_down)
                        state <= IDLE;
                    else if (gap_over) begin
                        rsp_entry  <= {KIND_SHORT, ST_TRUNCATED, opcode, 44'd0};
                        state      <= PUSH;
                        after_push <= HUNT;
                    end else if (take) begin
                        payload[{payload_index, 3'b000} +: 8] <= cmd_data;
                        crc           <= crc_next;
                        payload_index <= payload_index + 3'd1;
                        if (payload_index == payload_last)
                            state <= CHECK_HIGH;
                    end

                CHECK_HIGH, CHECK_LOW:
                    if (usb_down)
                        state <= IDLE;
                    else if (gap_over) begin
                        rsp_entry  <= {KIND_SHORT, ST_TRUNCATED, opcode, 44'd0};
                        state      <= PUSH;
                        after_push <= HUNT;
                    end else if (take) begin
                        crc <= crc_next;
                        if (state == CHECK_HIGH)
                            state <= CHECK_LOW;
                        else if (crc_next == 16'd0)
                            state <= EXECUTE;
                        else begin
                            rsp_entry  <= {KIND_SHORT, ST_CHECK, opcode, 44'd0};
                            state      <= PUSH;
                            after_push <= HUNT;
                        end
                    end

                EXECUTE: begin
                    after_push <= IDLE;
                    case (opcode)
                        OP_WRITE, OP_READ: begin
                            state      <= WAIT_ACK;
                            host_req   <= 1'b1;
                            host_we    <= (opcode == OP_WRITE);
                            host_addr  <= payload[23:2];
                            host_wdata <= payload[55:24];
                        end
                        OP_RESULTS: begin
                            rsp_entry  <= {KIND_RESULTS, ST_OK, OP_RESULTS, 28'd0, payload[15:0]};
                            state      <= PUSH;
                            after_push <= WAIT_BULK;
                        end
                        OP_TRACE: begin
                            if (trace_done)
                                rsp_entry <= {KIND_TRACE, ST_OK, OP_TRACE, trace_first[15:0], trace_first[18:16],
                                              trace_start[11:0], trace_send[12:0]};
                            else
                                rsp_entry <= {KIND_TRACE, ST_BUSY, OP_TRACE, 44'd0};
                            state      <= PUSH;
                            after_push <= WAIT_BULK;
                        end
                        default: begin
                            rsp_entry <= {KIND_LONG, ST_OK, OP_SYNC, 12'd0, payload[31:0]};
                            state     <= PUSH;
                        end
                    endcase
                end

                // The register access always runs to its acknowledge, and the
                // answer is dropped if the USB side was reset meanwhile.
                WAIT_ACK:
                    if (host_ack) begin
                        host_req <= 1'b0;
                        state    <= PUSH;
                        if (opcode == OP_WRITE)
                            rsp_entry <= {KIND_SHORT, 5'd0, host_status, OP_WRITE, 44'd0};
                        else
                            rsp_entry <= {KIND_LONG, 5'd0, host_status, OP_READ, 12'd0,
                                          (host_status == 3'd0) ? host_rdata : 32'd0};
                    end

                PUSH:
                    if (flushed) begin
                        state <= IDLE;
                    end else if (!rsp_full)
                        state <= after_push;

                WAIT_BULK:
                    if (usb_down || done_toggle != done_seen)
                        state <= IDLE;

                default: state <= IDLE;
            endcase
        end

endmodule
