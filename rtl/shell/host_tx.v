// Response serializer on the USB clock, with the results and trace bulk streams.
module host_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_down,              // core domain in reset, synchronized

    input  wire [61:0]  entry,
    input  wire         entry_empty,
    output wire         entry_pop,
    output reg          done_toggle,

    input  wire [127:0] results_data,
    input  wire         results_empty,
    input  wire [9:0]   results_level,
    output wire         results_pop,

    output wire         trace_rd_en,
    output wire [11:0]  trace_rd_addr,
    input  wire [35:0]  trace_rd_data,

    output reg          tx_valid,
    output reg  [7:0]   tx_data,
    input  wire         tx_ready,
    output wire         busy
);

    localparam KIND_SHORT   = 2'd0;
    localparam KIND_LONG    = 2'd1;
    localparam KIND_RESULTS = 2'd2;
    localparam KIND_TRACE   = 2'd3;

    localparam IDLE    = 3'd0;
    localparam HEAD    = 3'd1;
    localparam RESULTS = 3'd2;
    localparam FETCH   = 3'd3;
    localparam TRACE   = 3'd4;
    localparam FINISH  = 3'd5;
    localparam CHECK   = 3'd6;

    reg  [2:0]  state;
    reg  [1:0]  kind;
    reg  [7:0]  status;
    reg  [7:0]  opcode;
    reg  [31:0] word;
    reg  [15:0] remaining;
    reg  [3:0]  byte_index;
    reg  [11:0] trace_addr;                     // bin held in trace_rd_data
    reg  [18:0] first_tag;
    reg  [18:0] second_tag;
    reg         orphan;
    reg         tail;                           // the CRC being sent ends the response
    reg  [15:0] crc;

    wire accept = tx_valid & tx_ready;

    // ENTRY DECODE
    wire [1:0]  entry_kind   = entry[61:60];
    wire [15:0] results_ask  = entry[15:0];
    wire [15:0] results_have = {6'd0, results_level};
    wire [15:0] results_send = (results_ask < results_have) ? results_ask : results_have;
    wire [2:0]  entry_symbol = entry[27:25];
    wire [15:0] entry_frame  = entry[43:28];
    wire [15:0] frame_after  = entry_frame + {15'd0, (entry_symbol == 3'd7)};

    assign entry_pop = (state == IDLE) & ~entry_empty;
    assign busy      = (state != IDLE) | ~entry_empty;

    wire head_last    = (kind == KIND_LONG) ? (byte_index == 4'd5) :
                        (kind == KIND_SHORT) ? (byte_index == 4'd1) : (byte_index == 4'd3);
    wire results_last = (byte_index == 4'd15);
    wire trace_last   = (byte_index == 4'd8);
    wire check_last   = (byte_index == 4'd1);
    wire bulk         = (kind == KIND_RESULTS) | (kind == KIND_TRACE);

    assign results_pop   = (state == RESULTS) & accept & results_last & ~results_empty;
    assign trace_rd_en   = ((state == CHECK) & accept & check_last & ~tail & (kind == KIND_TRACE)) |
                           ((state == TRACE) & accept & trace_last & (remaining != 16'd1));
    assign trace_rd_addr = (state == CHECK) ? trace_addr : trace_addr + 12'd1;

    // BYTE SELECT
    reg [7:0] head_byte;

    always @(*)
        case (byte_index[2:0])
            3'd0:    head_byte = status;
            3'd1:    head_byte = opcode;
            3'd2:    head_byte = (kind == KIND_LONG) ? word[7:0]  : remaining[7:0];
            3'd3:    head_byte = (kind == KIND_LONG) ? word[15:8] : remaining[15:8];
            3'd4:    head_byte = word[23:16];
            default: head_byte = word[31:24];
        endcase

    wire [127:0] record = results_empty ? 128'd0 : results_data;
    wire [18:0]  bin_tag = trace_addr[11] ? second_tag : first_tag;
    wire [71:0]  bin_word = {6'd0, bin_tag[15:0], bin_tag[18:16], trace_addr[10:0], trace_rd_data};

    always @(*) begin
        case (state)
            HEAD:    tx_data = head_byte;
            RESULTS: tx_data = record[{byte_index, 3'b000} +: 8];
            TRACE:   tx_data = bin_word[{byte_index, 3'b000} +: 8];
            CHECK:   tx_data = byte_index[0] ? crc[7:0] : crc[15:8];
            default: tx_data = 8'd0;
        endcase
        tx_valid = (state == HEAD) | (state == RESULTS) | (state == TRACE) | (state == CHECK);
    end

    // FRAME CHECK
    // The header and the data part of a bulk response each end with the CRC
    // of their own bytes, high byte first.
    wire [15:0] crc_next;

    host_crc u_crc (.crc(crc), .data(tx_data), .next(crc_next));

    // SEQUENCE
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state       <= IDLE;
            kind        <= KIND_SHORT;
            status      <= 8'd0;
            opcode      <= 8'd0;
            word        <= 32'd0;
            remaining   <= 16'd0;
            byte_index  <= 4'd0;
            trace_addr  <= 12'd0;
            first_tag   <= 19'd0;
            second_tag  <= 19'd0;
            orphan      <= 1'b0;
            tail        <= 1'b0;
            crc         <= 16'hFFFF;
            done_toggle <= 1'b0;
        end else begin
            if (accept && state != CHECK)
                crc <= crc_next;

            if (core_down && (kind == KIND_RESULTS || kind == KIND_TRACE) && state != IDLE)
                orphan <= 1'b1;

            case (state)
                IDLE:
                    if (!entry_empty) begin
                        state      <= HEAD;
                        kind       <= entry_kind;
                        status     <= entry[59:52];
                        opcode     <= entry[51:44];
                        word       <= entry[31:0];
                        byte_index <= 4'd0;
                        orphan     <= 1'b0;
                        crc        <= 16'hFFFF;
                        trace_addr <= entry[24:13];
                        first_tag  <= {entry_symbol, entry_frame};
                        second_tag <= {entry_symbol + 3'd1, frame_after};
                        if (entry_kind == KIND_RESULTS)
                            remaining <= results_send;
                        else
                            remaining <= {3'd0, entry[12:0]};
                    end

                HEAD:
                    if (accept) begin
                        byte_index <= byte_index + 4'd1;
                        if (head_last) begin
                            byte_index <= 4'd0;
                            state      <= CHECK;
                            tail       <= ~bulk | (remaining == 16'd0);
                        end
                    end

                CHECK:
                    if (accept) begin
                        byte_index <= byte_index + 4'd1;
                        if (check_last) begin
                            byte_index <= 4'd0;
                            crc        <= 16'hFFFF;
                            if (!bulk)
                                state <= IDLE;
                            else if (tail)
                                state <= FINISH;
                            else if (kind == KIND_RESULTS)
                                state <= RESULTS;
                            else
                                state <= FETCH;
                        end
                    end

                // Empty only after a core reset, and the missing records go out as zeros.
                RESULTS:
                    if (accept) begin
                        byte_index <= byte_index + 4'd1;
                        if (results_last) begin
                            remaining <= remaining - 16'd1;
                            if (remaining == 16'd1) begin
                                state <= CHECK;
                                tail  <= 1'b1;
                            end
                        end
                    end

                FETCH:
                    state <= TRACE;

                TRACE:
                    if (accept) begin
                        byte_index <= byte_index + 4'd1;
                        if (trace_last) begin
                            byte_index <= 4'd0;
                            trace_addr <= trace_addr + 12'd1;
                            remaining  <= remaining - 16'd1;
                            if (remaining == 16'd1) begin
                                state <= CHECK;
                                tail  <= 1'b1;
                            end
                        end
                    end

                // A stream started before a core reset is not reported, so the
                // parser that came out of the reset never sees a stale finish.
                FINISH: begin
                    state <= IDLE;
                    if (!orphan && !core_down)
                        done_toggle <= ~done_toggle;
                end

                default: state <= IDLE;
            endcase
        end

endmodule
