// Round-robin merge of result records from two or four sources, one record held per source.
module result_merge #(
    parameter SOURCES = 2,
    parameter WIDTH   = 128
) (
    input                          clk,
    input                          rst_n,
    input      [SOURCES-1:0]       in_valid,
    input      [SOURCES*WIDTH-1:0] in_data,
    output reg                     out_valid,
    output reg [WIDTH-1:0]         out_data,
    input                          out_ready,
    output reg [15:0]              drop_count
);

    // Sources produce at most one record every few tens of clocks and the
    // merge serves one per clock, so one held record per source is enough.
    // A record that finds its source's slot still full is dropped and counted.
    reg [SOURCES-1:0]       held;
    reg [SOURCES*WIDTH-1:0] slot;
    reg [1:0]               last;
    wire [3:0]              held_any = {{(4 - SOURCES){1'b0}}, held};

    // ROUND-ROBIN PICK
    integer   step;
    reg       found;
    reg [1:0] chosen;
    reg [1:0] candidate;

    always @(*) begin
        found  = 1'b0;
        chosen = 2'd0;
        for (step = 1; step <= SOURCES; step = step + 1) begin
            candidate = (SOURCES == 4) ? last + step[1:0] : {1'b0, last[0] ^ step[0]};
            if (!found && held_any[candidate]) begin
                found  = 1'b1;
                chosen = candidate;
            end
        end
    end

    wire take = found && (!out_valid || out_ready);

    // SLOTS AND OUTPUT
    integer s;
    wire [SOURCES-1:0] freed;
    wire [SOURCES-1:0] dropped;

    genvar g;
    generate
        for (g = 0; g < SOURCES; g = g + 1) begin : g_source
            assign freed[g]   = take && chosen == g;
            assign dropped[g] = in_valid[g] && held[g] && !freed[g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            held       <= {SOURCES{1'b0}};
            out_valid  <= 1'b0;
            last       <= 2'd0;
            drop_count <= 16'd0;
        end else begin
            if (out_valid && out_ready)
                out_valid <= 1'b0;
            if (take) begin
                out_valid <= 1'b1;
                last      <= chosen;
            end

            for (s = 0; s < SOURCES; s = s + 1)
                if (in_valid[s])
                    held[s] <= 1'b1;
                else if (freed[s])
                    held[s] <= 1'b0;
            if (|dropped && drop_count != 16'hFFFF)
                drop_count <= drop_count + 16'd1;
        end

    integer w;
    always @(posedge clk) begin
        if (take)
            out_data <= slot[chosen * WIDTH +: WIDTH];
        for (w = 0; w < SOURCES; w = w + 1)
            if (in_valid[w] && !dropped[w])
                slot[w * WIDTH +: WIDTH] <= in_data[w * WIDTH +: WIDTH];
    end

endmodule
