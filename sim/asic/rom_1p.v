// Behavioural model of the ROM macro for ASIC-mode simulation.
module rom_1p #(
    parameter DEPTH = 1024,
    parameter WIDTH = 18,
    parameter AW    = 10,
    parameter INIT  = ""
) (
    input                  clk,
    input                  rd_en_n,
    input      [AW-1:0]    rd_addr,
    output reg [WIDTH-1:0] rd_data
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    generate
        if (INIT != "") begin : g_init
            initial $readmemh(INIT, mem);
        end
    endgenerate

    always @(posedge clk)
        if (!rd_en_n) begin
            if (^rd_addr === 1'bx) begin
                $display("ERROR: %m read with unknown address at %0t", $time);
                $fatal(1);
            end
            rd_data <= mem[rd_addr];
        end

endmodule
