// Bit-reversal reorder memory of the FFT, written in place and read in natural order.
module fft_reorder (
    input                    clk,
    input                    rst_n,
    input                    in_valid,
    input  signed [17:0]     in_re,
    input  signed [17:0]     in_im,
    input         [10:0]     in_pos,
    output reg               symbol_done,
    output reg               broken,
    input                    start,
    output reg               out_valid,
    output reg    [10:0]     out_bin,
    output reg signed [17:0] out_re,
    output reg signed [17:0] out_im
);

    function [10:0] reverse;
        input [10:0] value;
        integer i;
        begin
            for (i = 0; i < 11; i = i + 1)
                reverse[i] = value[10 - i];
        end
    endfunction

    // WRITE SIDE
    // Each symbol is written over the addresses that the previous symbol is read from, so the
    // address map alternates between natural and bit-reversed from one symbol to the next.
    // Writes stop from a break in the element sequence until the next element 0, which keeps
    // the symbol being read intact.
    reg         write_mode;
    reg         write_en;
    reg  [10:0] write_addr;
    reg  [35:0] write_data;
    reg  [10:0] expected_pos;
    reg         run_ok;
    reg         read_mode_next;

    wire continuous = (in_pos == expected_pos);
    wire run_next   = continuous && (run_ok || in_pos == 11'd0);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_mode     <= 1'b0;
            write_en       <= 1'b0;
            write_addr     <= 11'd0;
            expected_pos   <= 11'd1;
            run_ok         <= 1'b0;
            symbol_done    <= 1'b0;
            broken         <= 1'b0;
            read_mode_next <= 1'b0;
        end else begin
            write_en    <= in_valid && run_next;
            symbol_done <= 1'b0;
            broken      <= 1'b0;
            if (in_valid) begin
                write_addr   <= write_mode ? reverse(in_pos) : in_pos;
                expected_pos <= in_pos + 11'd1;
                broken       <= !continuous;
                run_ok       <= run_next;
                if (in_pos == 11'd2047) begin
                    write_mode     <= ~write_mode;
                    read_mode_next <= write_mode;
                    symbol_done    <= run_next;
                end
            end
        end

    always @(posedge clk)
        if (in_valid)
            write_data <= {in_re, in_im};

    // READ SEQUENCER
    reg         reading;
    reg         read_mode;
    reg  [1:0]  slot;
    reg  [10:0] read_bin;
    reg         read_issued;
    wire        read_now = reading && (slot == 2'd0);
    wire [35:0] read_data;

    sram_2p #(.DEPTH(2048), .WIDTH(36), .AW(11)) store (
        .clk(clk),
        .rd_en_n(~read_now), .rd_addr(read_mode ? read_bin : reverse(read_bin)), .rd_data(read_data),
        .wr_en_n(~write_en), .wr_addr(write_addr), .wr_data(write_data)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reading     <= 1'b0;
            read_mode   <= 1'b0;
            slot        <= 2'd0;
            read_bin    <= 11'd0;
            read_issued <= 1'b0;
            out_valid   <= 1'b0;
            out_bin     <= 11'd0;
        end else begin
            read_issued <= read_now;
            out_valid   <= read_issued;
            if (read_issued)
                out_bin <= read_bin - 11'd1;

            if (start) begin
                reading   <= 1'b1;
                read_mode <= read_mode_next;
                slot      <= 2'd0;
                read_bin  <= 11'd0;
            end else if (reading) begin
                slot <= slot + 2'd1;
                if (read_now) begin
                    read_bin <= read_bin + 11'd1;
                    if (read_bin == 11'd2047)
                        reading <= 1'b0;
                end
            end
        end

    always @(posedge clk)
        if (read_issued) begin
            out_re <= read_data[35:18];
            out_im <= read_data[17:0];
        end

endmodule
