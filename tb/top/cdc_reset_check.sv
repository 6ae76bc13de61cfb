`timescale 1ps / 1fs

/* verilator lint_off DECLFILENAME */
package cdc_reset_check_pkg;

    typedef struct {
        int pulses;
        int by_clock;                              // three far clock edges inside the pulse
        int by_far_reset;                          // far side in its own reset during the pulse
        int short_pulses;
        int fewest_edges;                          // among pulses not covered by a far reset
    } tally_t;

    tally_t tally [string];

    function automatic void count(string kind, int edges, bit far_reset);
        tally_t t;
        if (tally.exists(kind))
            t = tally[kind];
        else
            t = '{0, 0, 0, 0, -1};
        t.pulses++;
        if (edges >= 3)
            t.by_clock++;
        else if (far_reset)
            t.by_far_reset++;
        else
            t.short_pulses++;
        if (edges >= 3 || !far_reset)
            if (t.fewest_edges < 0 || edges < t.fewest_edges)
                t.fewest_edges = edges;
        tally[kind] = t;
    endfunction

    function automatic tally_t get(string kind);
        if (tally.exists(kind))
            return tally[kind];
        return '{0, 0, 0, 0, -1};
    endfunction

    function automatic string summary(string kind);
        tally_t t = get(kind);
        return $sformatf("%s reset pulses: %0d, %0d over three far clocks (fewest %0d), %0d inside a far reset, %0d short",
                         kind, t.pulses, t.by_clock, t.fewest_edges, t.by_far_reset, t.short_pulses);
    endfunction

    // A run with no pulse measured against the far clock counts as a miss.
    function automatic int misses(string kind);
        tally_t t = get(kind);
        return t.short_pulses + (t.by_clock == 0 ? 1 : 0);
    endfunction

endpackage
/* verilator lint_on DECLFILENAME */

// Only far edges strictly inside a pulse count, because an edge that meets
// either end of it can sample the reset either way. A pulse that meets the
// far side's own reset needs no far edges, since that reset clears the far
// side by itself, as when the word clock stops.
module cdc_reset_check #(
    parameter string KIND      = "crossing",
    parameter string RESET     = "rst_n",
    parameter string FAR_CLOCK = "far_clk"
) (
    input wire rst_n,
    input wire far_clk,
    input wire far_rst_n
);

    bit      asserted = 1'b1;                      // low from time zero until the first rise
    realtime start_time = 0.0;
    realtime last_edge = -1.0;
    int      edges = 0;
    bit      far_reset = 1'b0;

    // PULSE START
    always @(negedge rst_n) begin
        asserted   = 1'b1;
        start_time = $realtime;
        last_edge  = -1.0;
        edges      = 0;
        far_reset  = !far_rst_n;
    end

    // FAR EDGES AND FAR RESET
    always @(posedge far_clk)
        if (asserted && $realtime > start_time) begin
            edges++;
            last_edge = $realtime;
        end

    always @(far_rst_n)
        if (asserted && $realtime > 0.0)
            far_reset = 1'b1;

    // PULSE END
    // A rise at time zero is the two-state start value giving way to the
    // configuration reset, not the end of an assertion.
    always @(posedge rst_n) begin
        if (asserted && $realtime > 0.0) begin
            if (last_edge == $realtime)
                edges--;
            if (!far_rst_n)
                far_reset = 1'b1;
            cdc_reset_check_pkg::count(KIND, edges, far_reset);
            if (edges < 3 && !far_reset)
                $display("%0t FAIL reset pulse %m: %s low for %0.3f ns with %0d rising edges of %s inside, 3 needed",
                         $time, RESET, ($realtime - start_time) / 1000.0, edges, FAR_CLOCK);
        end
        asserted = 1'b0;
    end

endmodule
