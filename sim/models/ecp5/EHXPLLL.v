`timescale 1ps / 1fs

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter integer DTR_TEMP = 25
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

// Reference edges with a steady period before lock
localparam integer LOCK_EDGES = 8;

// FEEDBACK DIVIDER
function integer feedback_div;
    input unused;
    begin
        if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP")
            feedback_div = CLKOP_DIV;
        else if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
            feedback_div = CLKOS_DIV;
        else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
            feedback_div = CLKOS2_DIV;
        else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
            feedback_div = CLKOS3_DIV;
        else
            feedback_div = 0;
    end
endfunction

initial begin
    if (feedback_div(1'b0) == 0)
        $fatal(1, "EHXPLLL %m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
end

// Output delay after the VCO start edge. A CPHASE of DIV - 1 is zero phase, and
// FPHASE adds eighths of a VCO period.
function real output_delay;
    input integer cphase;
    input integer fphase;
    input integer div;
    input real vco;
    real delay;
    begin
        delay = ((cphase - (div - 1)) + fphase / 8.0) * vco;
        while (delay < 0.0)
            delay = delay + div * vco;
        output_delay = delay;
    end
endfunction

// REFERENCE TRACKING
realtime last_ref = 0.0;
real     ref_period = 0.0;
real     vco_period = 0.0;
integer  steady_edges = 0;
integer  run_id = 0;
reg      running = 1'b0;

initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b0;
end

always @(posedge CLKI) begin : reference
    real period;

    if (last_ref > 0.0) begin
        period = $realtime - last_ref;
        if (ref_period > 0.0 && period > 0.999 * ref_period && period < 1.001 * ref_period)
            steady_edges = steady_edges + 1;
        else
            steady_edges = 0;
        ref_period = period;
    end
    last_ref = $realtime;

    if (!RST && !running && steady_edges >= LOCK_EDGES) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * feedback_div(1'b0));
        run_id = run_id + 1;
        running = 1'b1;
        LOCK = 1'b1;
    end
end

// Lock drops on reset or when the reference stops for two periods
always @(posedge RST) begin
    running = 1'b0;
    LOCK = 1'b0;
    steady_edges = 0;
end

always begin
    wait (running);
    #(2.0 * ref_period);
    if ($realtime - last_ref > 1.5 * ref_period) begin
        running = 1'b0;
        LOCK = 1'b0;
        steady_edges = 0;
    end
end

// OUTPUT GENERATORS
always begin : generate_op
    integer id;
    real half;

    wait (running);
    id = run_id;
    half = vco_period * CLKOP_DIV / 2.0;
    #(output_delay(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV, vco_period));
    while (running && id == run_id && CLKOP_ENABLE == "ENABLED") begin
        CLKOP = 1'b1;
        #(half);
        CLKOP = 1'b0;
        #(half);
    end
    if (CLKOP_ENABLE != "ENABLED")
        wait (!running || id != run_id);
end

always begin : generate_os
    integer id;
    real half;

    wait (running);
    id = run_id;
    half = vco_period * CLKOS_DIV / 2.0;
    #(output_delay(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV, vco_period));
    while (running && id == run_id && CLKOS_ENABLE == "ENABLED") begin
        CLKOS = 1'b1;
        #(half);
        CLKOS = 1'b0;
        #(half);
    end
    if (CLKOS_ENABLE != "ENABLED")
        wait (!running || id != run_id);
end

always begin : generate_os2
    integer id;
    real half;

    wait (running);
    id = run_id;
    half = vco_period * CLKOS2_DIV / 2.0;
    #(output_delay(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV, vco_period));
    while (running && id == run_id && CLKOS2_ENABLE == "ENABLED") begin
        CLKOS2 = 1'b1;
        #(half);
        CLKOS2 = 1'b0;
        #(half);
    end
    if (CLKOS2_ENABLE != "ENABLED")
        wait (!running || id != run_id);
end

always begin : generate_os3
    integer id;
    real half;

    wait (running);
    id = run_id;
    half = vco_period * CLKOS3_DIV / 2.0;
    #(output_delay(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV, vco_period));
    while (running && id == run_id && CLKOS3_ENABLE == "ENABLED") begin
        CLKOS3 = 1'b1;
        #(half);
        CLKOS3 = 1'b0;
        #(half);
    end
    if (CLKOS3_ENABLE != "ENABLED")
        wait (!running || id != run_id);
end

assign INTLOCK = LOCK;
assign REFCLK = CLKI;
assign CLKINTFB = (FEEDBK_PATH == "INT_OS") ? CLKOS :
                  (FEEDBK_PATH == "INT_OS2") ? CLKOS2 :
                  (FEEDBK_PATH == "INT_OS3") ? CLKOS3 : CLKOP;

endmodule
