// Two-port SRAM with registered read, inferred as block RAM on the FPGA.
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

    // A read of the address being written is undefined, as in the macro. Without no_rw_check
    // yosys registers the write port and adds a bypass to return the old data instead.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    generate
        if (INIT != "") begin : g_init
            initial $readmemh(INIT, mem);
        end
    endgenerate

    always @(posedge clk) begin
        if (!wr_en_n)
            mem[wr_addr] <= wr_data;
        if (!rd_en_n)
            rd_data <= mem[rd_addr];
    end

endmodule
