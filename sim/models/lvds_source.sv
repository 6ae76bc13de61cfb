`timescale 1ps / 1fs

module lvds_source (
    output logic        clk_out,
    output logic        frame_out,
    output logic [11:0] data_out,
    input  logic        train_req
);

localparam real UI_PS = 1.0e6 / 409.6;

// SETTINGS
// Pair 0 is the clock, pair 1 the frame, pairs 2 to 13 carry data lanes 0 to 11.
real skew_ps [14];
real ppm = 0.0;
real jitter_ps = 30.0;               // peak, uniform, on every data and frame edge
int  train_min = 65536;              // samples of training after the clock starts
bit  use_files = 1'b0;

// STATE SEEN BY THE TESTBENCH
bit          running = 1'b0;
bit          training = 1'b1;
longint      data_samples = 0;       // data-mode samples sent
realtime     stop_time = 0.0;        // clock stop of the last dropout
logic [95:0] sent[$];                // data samples since the last training period
bit          sent_stale = 1'b0;      // training was sent, the next data sample starts a new queue

// Samples read from lane<l>.in, one queue per port
logic [23:0] file_sample [4][$];

real    pause_ps = 0.0;
int     pause_slip = 0;
bit     pause_replug = 1'b0;
int     train_left;
int     bit_index = 0;
logic [7:0] pair_byte [13];

initial begin
    foreach (skew_ps[i])
        skew_ps[i] = 0.0;
    clk_out = 1'b0;
    frame_out = 1'b0;
    data_out = '0;
end

// CONTROL
task automatic start();
    running = 1'b1;
endtask

// The clock and every pair hold for length_ps, then the stream continues
// slip_bits later. A replug restarts the training that follows clock start.
task automatic dropout(real length_ps, int slip_bits, bit replug);
    pause_slip = slip_bits;
    pause_replug = replug;
    pause_ps = length_ps;
endtask

task automatic load_files(string folder);
    for (int port = 0; port < 4; port++) begin
        int fd;
        int i_value;
        int q_value;
        string name;

        name = $sformatf("%s/lane%0d.in", folder, port);
        fd = $fopen(name, "r");
        if (fd == 0)
            $fatal(1, "lvds_source: cannot open %s", name);
        file_sample[port].delete();
        while ($fscanf(fd, "%d %d", i_value, q_value) == 2)
            file_sample[port].push_back({i_value[11:0], q_value[11:0]});
        $fclose(fd);
        if (file_sample[port].size() == 0)
            $fatal(1, "lvds_source: %s holds no sample", name);
    end
    use_files = 1'b1;
endtask

// SAMPLE CONTENT
function automatic logic [23:0] port_sample(int port, longint index);
    if (use_files)
        return file_sample[port][index % file_sample[port].size()];
    return 24'(index * 64'h010101 + port * 64'h404040 + 64'h005AA5);
endfunction

function automatic void next_sample(bit send);
    if (train_left > 0 || train_req === 1'b1) begin
        training = 1'b1;
        if (train_left > 0)
            train_left--;
        pair_byte[0] = 8'hE0;
        for (int lane = 0; lane < 12; lane++)
            pair_byte[lane + 1] = 8'h2D;
        if (send)
            sent_stale = 1'b1;
    end else begin
        logic [95:0] all_ports;

        training = 1'b0;
        for (int port = 0; port < 4; port++)
            all_ports[24 * port +: 24] = port_sample(port, data_samples);
        data_samples++;
        pair_byte[0] = 8'hF0;
        for (int lane = 0; lane < 12; lane++)
            pair_byte[lane + 1] = all_ports[24 * (lane / 3) + 16 - 8 * (lane % 3) +: 8];
        if (send) begin
            if (sent_stale)
                sent.delete();
            sent_stale = 1'b0;
            sent.push_back(all_ports);
        end
    end
endfunction

// BIT SCHEDULE
// The schedule runs LEAD_PS ahead of the pins. Each pair replays it with its
// own skew, so edges of one pair never pass each other.
localparam int  RING = 64;
localparam real LEAD_PS = 4.0 * UI_PS;

realtime     bit_time [RING];
logic [12:0] bit_value [RING];       // frame in bit 12, data lane l in bit l
longint      scheduled = 0;

initial begin
    realtime next_time;
    realtime last_edge;

    while (!running)
        #(1000.0);
    train_left = train_min;
    next_time = $realtime + LEAD_PS;
    last_edge = 0.0;

    forever begin
        real period;
        int  bit_number;
        int  slot;

        period = UI_PS / (1.0 + ppm * 1.0e-6);

        if (pause_ps > 0.0) begin
            stop_time = last_edge;
            next_time = next_time + pause_ps;
            pause_ps = 0.0;
            for (int skipped = 0; skipped < pause_slip; skipped++) begin
                if (bit_index % 8 == 0)
                    next_sample(1'b0);
                bit_index++;
            end
            if (pause_replug)
                train_left = train_min;
        end

        if (bit_index % 8 == 0)
            next_sample(1'b1);
        bit_number = 7 - bit_index % 8;
        slot = scheduled % RING;
        bit_time[slot] = next_time;
        bit_value[slot][12] = pair_byte[0][bit_number];
        for (int lane = 0; lane < 12; lane++)
            bit_value[slot][lane] = pair_byte[lane + 1][bit_number];
        last_edge = next_time + period / 2.0 + skew_ps[0];
        scheduled++;
        bit_index++;

        next_time = next_time + period;
        #(next_time - LEAD_PS - $realtime);
    end
end

// PAIRS
// The clock is centre-aligned at the source, its edges half a bit after each data edge.
initial begin
    longint bit_count;

    bit_count = 0;
    forever begin
        real period;

        while (scheduled <= bit_count)
            #(UI_PS);
        period = UI_PS / (1.0 + ppm * 1.0e-6);
        #(bit_time[bit_count % RING] + period / 2.0 + skew_ps[0] - $realtime);
        clk_out = ~clk_out;
        bit_count++;
    end
end

genvar pair;
generate
    for (pair = 0; pair < 13; pair = pair + 1) begin : data_pair
        initial begin
            longint bit_count;

            bit_count = 0;
            forever begin
                real jitter;
                int  draw;

                while (scheduled <= bit_count)
                    #(UI_PS);
                draw = $urandom_range(0, 2000);
                jitter = jitter_ps * draw / 1000.0;
                #(bit_time[bit_count % RING] + skew_ps[(pair == 12) ? 1 : pair + 2] + jitter - $realtime);
                if (pair == 12)
                    frame_out = bit_value[bit_count % RING][12];
                else
                    data_out[pair] = bit_value[bit_count % RING][pair];
                bit_count++;
            end
        end
    end
endgenerate

endmodule
