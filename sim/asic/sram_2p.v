// Behavioural model of the two-port SRAM macro for ASIC-mode simulation.
module sram_2p #(
    parameter DEPTH = 1024,
    parameter WIDTH = 18,
    parameter AW    = 10,
    parameter INIT  = ""
) (
    input                  clk,
    input                  rd_en_n,
    input      [AW-1:0]    rd_addr,
    output reg [WIDTH-1:0] rd_data,
    input                  wr_en_n,
    input      [AW-1:0]    wr_addr,
    input      [WIDTH-1:0] wr_data
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    generate
        if (INIT != "") begin : g_init
            initial $readmemh(INIT, mem);
        end
    endgenerate

    // The macro returns undefined data on a read of the address being written.
    always @(posedge clk) begin
        if (!rd_en_n && !wr_en_n && rd_addr == wr_addr) begin
            $display("ERROR: %m read and write of address %0d in one clock at %0t", rd_addr, $time);
            $fatal(1);
        end
        if (!wr_en_n)
            mem[wr_addr] <= wr_data;
        if (!rd_en_n)
            rd_data <= mem[rd_addr];
    end

endmodule
