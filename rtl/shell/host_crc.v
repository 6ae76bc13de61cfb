// One byte step of the host link CRC-16/CCITT-FALSE, most significant bit first.
module host_crc (
    input  wire [15:0] crc,
    input  wire [7:0]  data,
    output reg  [15:0] next
);

    integer i;

    always @(*) begin
        next = crc ^ {data, 8'h00};
        for (i = 0; i < 8; i = i + 1)
            next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
    end

endmodule
