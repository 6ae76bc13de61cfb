// Core-side replay output that hands one sample per lane to the core on each sample phase.
module replay_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        count_rst_n,             // SDRAM-domain reset on this clock, for the underrun toggle
    input  wire        sample_phase,
    input  wire        replay_active,           // synchronized from the replay engine

    input  wire [49:0] fifo_a_data,             // {last, first, port 1, port 0}
    input  wire        fifo_a_empty,
    input  wire [47:0] fifo_b_data,             // {port 3, port 2}
    input  wire        fifo_b_empty,
    output wire        fifo_pop,

    output reg  [3:0]  sample_valid,
    output reg  [95:0] sample_data,
    output wire        first_taken,             // the first entry of a replay is popped
    output reg         underrun_toggle
);

    reg playing;

    wire available = ~fifo_a_empty & ~fifo_b_empty;
    wire underrun  = sample_phase & ~available & playing & replay_active;

    assign fifo_pop    = sample_phase & available;
    assign first_taken = fifo_pop & fifo_a_data[48];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            playing      <= 1'b0;
            sample_valid <= 4'h0;
            sample_data  <= 96'd0;
        end else begin
            if (sample_phase) begin
                sample_valid <= available ? 4'hF : 4'h0;
                if (available)
                    sample_data <= {fifo_b_data, fifo_a_data[47:0]};
            end

            // A replay plays from its first entry to its last, and stops
            // counting underruns when the engine is stopped.
            if (first_taken)
                playing <= 1'b1;
            if ((fifo_pop && fifo_a_data[49]) || !replay_active && !first_taken)
                playing <= 1'b0;
        end

    // UNDERRUN TOGGLE
    // The toggle is reset with the counter on the SDRAM side, never by a
    // core reset, so a core reset in the middle of a replay cannot show up
    // there as an underrun.
    always @(posedge clk or negedge count_rst_n)
        if (!count_rst_n)
            underrun_toggle <= 1'b0;
        else if (underrun)
            underrun_toggle <= ~underrun_toggle;

endmodule
