`timescale 1ps / 1fs

module tb_ecp5_models;

int passed = 0;
int failed = 0;

task automatic check(bit condition, string name);
    if (condition)
        passed++;
    else begin
        failed++;
        $display("FAIL: %s", name);
    end
endtask

function automatic bit near(real value, real expected, real tolerance);
    return value > expected - tolerance && value < expected + tolerance;
endfunction

// PLL
logic osc = 1'b0;
logic osc_run = 1'b1;
logic pll_rst = 1'b0;
wire  clkop;
wire  clkos;
wire  clkos2;
wire  lock;

always begin
    #(19531.25);
    if (osc_run)
        osc = ~osc;
end

EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_DIV(4),
    .CLKOS_DIV(4),
    .CLKOS2_DIV(10),
    .CLKOP_CPHASE(3),
    .CLKOS_CPHASE(4),
    .CLKOS2_CPHASE(9),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
) pll (
    .CLKI(osc), .CLKFB(clkop),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
);

realtime op_rise = 0.0;
realtime op_period = 0.0;
realtime os_rise = 0.0;
realtime os_period = 0.0;
realtime os2_rise = 0.0;
realtime os2_period = 0.0;

always @(posedge clkop) begin
    op_period = $realtime - op_rise;
    op_rise = $realtime;
end

always @(posedge clkos) begin
    os_period = $realtime - os_rise;
    os_rise = $realtime;
end

always @(posedge clkos2) begin
    os2_period = $realtime - os2_rise;
    os2_rise = $realtime;
end

task automatic test_pll();
    real shift;

    #(2.0e6);
    check(lock, "PLL locked within 2 us");
    check(near(op_period, 7812.5, 0.01), $sformatf("CLKOP period %0.3f ps", op_period));
    check(near(os_period, 7812.5, 0.01), $sformatf("CLKOS period %0.3f ps", os_period));
    check(near(os2_period, 19531.25, 0.01), $sformatf("CLKOS2 period %0.3f ps", os2_period));
    @(posedge clkop);
    shift = $realtime;
    @(posedge clkos);
    shift = $realtime - shift;
    check(near(shift, 1953.125, 0.01), $sformatf("CLKOS %0.3f ps after CLKOP, one VCO period", shift));
    @(posedge clkos2);
    #1;
    check(near(os2_rise - op_rise, 0.0, 0.01) || near(os2_rise - op_rise, 7812.5 * 2, 0.01) ||
          near(os2_rise - op_rise, 7812.5 * 4, 0.01), "CLKOS2 edges on CLKOP edges");

    osc_run = 1'b0;
    #(200.0e3);
    check(!lock, "lock drops when the reference stops");
    osc_run = 1'b1;
    #(2.0e6);
    check(lock, "lock returns with the reference");

    pll_rst = 1'b1;
    #(100.0e3);
    check(!lock, "lock low in reset");
    pll_rst = 1'b0;
    #(2.0e6);
    check(lock && near(op_period, 7812.5, 0.01), "relock after reset");
endtask

// DELAYF
logic delay_in = 1'b0;
logic loadn = 1'b0;
logic move = 1'b0;
logic direction = 1'b0;
wire  delay_out;
wire  cflag;

DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(0)
) delay (
    .A(delay_in), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delay_out), .CFLAG(cflag)
);

task automatic pulse_move(int count);
    repeat (count) begin
        #(5000.0) move = 1'b1;
        #(5000.0) move = 1'b0;
    end
endtask

task automatic measure_delay(output real delay_ps);
    realtime launched;

    #(10000.0);
    delay_in = ~delay_in;
    launched = $realtime;
    @(delay_out);
    delay_ps = $realtime - launched;
endtask

task automatic test_delay();
    real measured;

    #(10000.0) loadn = 1'b1;
    measure_delay(measured);
    check(near(measured, 0.0, 0.01), $sformatf("tap 0 delay %0.1f ps", measured));
    pulse_move(1);
    measure_delay(measured);
    check(near(measured, 25.0, 0.01), $sformatf("tap 1 delay %0.1f ps", measured));
    check(!cflag, "no flag below the last tap");
    pulse_move(126);
    measure_delay(measured);
    check(near(measured, 3175.0, 0.01), $sformatf("tap 127 delay %0.1f ps", measured));
    check(cflag, "flag at the last tap");
    pulse_move(3);
    measure_delay(measured);
    check(near(measured, 3175.0, 0.01), "tap holds at 127");
    direction = 1'b1;
    #(1000.0);
    check(!cflag, "no flag moving down from 127");
    pulse_move(2);
    measure_delay(measured);
    check(near(measured, 3125.0, 0.01), $sformatf("two taps down %0.1f ps", measured));
    loadn = 1'b0;
    #(1000.0);
    loadn = 1'b1;
    measure_delay(measured);
    check(near(measured, 0.0, 0.01) && cflag, "LOADN returns to tap 0");
endtask

// EDGE CLOCK, DIVIDER AND DESERIALIZER
localparam real ECLK_HALF = 2441.40625;

logic eclk_in = 1'b0;
logic stop = 1'b0;
logic div_rst = 1'b1;
logic serial = 1'b0;
wire  eclk;
wire  sclk;
wire  [3:0] q;

always #(ECLK_HALF) eclk_in = ~eclk_in;

ECLKSYNCB edge_sync (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));
CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));
IDDRX2F deserializer (
    .D(serial), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
    .Q0(q[0]), .Q1(q[1]), .Q2(q[2]), .Q3(q[3])
);

realtime eclk_high = -1.0;
real     shortest_pulse = 1.0e9;
int      eclk_edges = 0;

always @(eclk) begin
    if (eclk)
        eclk_high = $realtime;
    else if (eclk_high >= 0.0 && $realtime - eclk_high < shortest_pulse)
        shortest_pulse = $realtime - eclk_high;
    eclk_edges++;
end

task automatic test_edge_clock();
    int edges;
    realtime rise;
    real sclk_period;

    // The divider leaves reset only while the edge clock is stopped
    stop = 1'b1;
    #(50.0e3);
    div_rst = 1'b0;
    #(50.0e3);
    stop = 1'b0;
    #(50.0e3);
    @(posedge sclk);
    rise = $realtime;
    @(posedge sclk);
    sclk_period = $realtime - rise;
    check(near(sclk_period, 4.0 * ECLK_HALF, 0.01), $sformatf("CDIVX period %0.3f ps", sclk_period));

    // Random stops must never cut a pulse short
    for (int trial = 0; trial < 40; trial++) begin
        #($urandom_range(1000, 30000) * 1.0);
        stop = 1'b1;
        #(5.0 * 2.0 * ECLK_HALF);
        edges = eclk_edges;
        #(20.0e3);
        if (trial == 0)
            check(eclk_edges == edges && !eclk, "edge clock stopped low within five cycles");
        #($urandom_range(1000, 30000) * 1.0);
        stop = 1'b0;
    end
    #(20.0e3);
    check(shortest_pulse > ECLK_HALF - 0.01, $sformatf("shortest edge clock pulse %0.1f ps", shortest_pulse));

    div_rst = 1'b1;
    #(20.0e3);
    check(!sclk, "CDIVX low in reset");
    stop = 1'b1;
    #(50.0e3);
    div_rst = 1'b0;
    #(50.0e3);
    stop = 1'b0;
endtask

// Bits change midway between edges, and Q0 must carry the earliest bit of each word
task automatic test_deserializer();
    logic [3:0] words [$];
    logic [3:0] sent_bits;
    bit         sent [$];
    int         start;
    bit         found;

    fork
        begin
            @(posedge eclk);
            #(ECLK_HALF / 2.0);
            for (int i = 0; i < 400; i++) begin
                serial = $urandom_range(0, 1);
                sent.push_back(serial);
                #(ECLK_HALF);
            end
        end
        begin
            repeat (110) begin
                @(posedge sclk);
                #1;
                words.push_back(q);
            end
        end
    join

    // Find the word boundary in the sent stream, then compare every word
    found = 1'b0;
    for (start = -16; start < 16 && !found; start++) begin
        bit all_equal;
        all_equal = 1'b1;
        for (int w = 10; w < 90; w++) begin
            sent_bits = {sent[start + 4 * w], sent[start + 4 * w + 1], sent[start + 4 * w + 2], sent[start + 4 * w + 3]};
            if (words[w] != {sent_bits[0], sent_bits[1], sent_bits[2], sent_bits[3]})
                all_equal = 1'b0;
        end
        found = all_equal;
    end
    check(found, "deserializer words match the serial stream with Q0 first");

endtask

initial begin
    fork
        test_pll();
        begin
            test_delay();
            test_edge_clock();
            test_deserializer();
        end
    join
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
        $fatal(1, "tb_ecp5_models failed");
    $finish;
end

// WATCHDOG
// The tests take about 6 us together.
initial begin
    #(20.0e6);
    check(1'b0, "watchdog: finished within 20 us of simulated time");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "tb_ecp5_models timed out");
end

endmodule
