`timescale 1ps/1ps

module usb_fifo_model #(
    parameter int HALF_PERIOD    = 8333,        // ps, 60 MHz
    parameter int T_CO           = 7000,        // ps, clock to RXF#, TXE# and data
    parameter int RX_DEPTH       = 1024,
    parameter int TX_DEPTH       = 1024,
    parameter int PACKET         = 512,
    parameter int TXE_MIN_HIGH   = 2,           // clocks, see the bridge notes
    parameter int LATENCY_CLOCKS = 0            // flush timer, 0 leaves flushing to SIWU#
) (
    output logic       clk,
    output logic [7:0] data_to_fpga,
    input  logic [7:0] data_from_fpga,
    input  logic       data_from_fpga_oe,
    output logic       rxf_n,
    output logic       txe_n,
    input  logic       rd_n,
    input  logic       wr_n,
    input  logic       oe_n,
    input  logic       siwu_n
);

    typedef byte unsigned bytes_t[$];

    // HOST SIDE QUEUES
    byte unsigned host_to_chip[$];
    byte unsigned rx_buffer[$];
    byte unsigned tx_buffer[$];
    byte unsigned chip_to_host[$];

    int unsigned errors        = 0;
    int unsigned bytes_read    = 0;
    int unsigned bytes_written = 0;
    int unsigned siwu_count    = 0;
    int unsigned txe_refusals  = 0;

    // BACK PRESSURE SETTINGS
    int unsigned txe_busy_per_mille = 0;
    int unsigned txe_busy_max       = 40;
    int unsigned rx_gap_max         = 200;     // clocks between packets from the host
    int unsigned tx_poll_max        = 120;     // clocks between IN requests of the host
    longint unsigned stall_left     = 0;

    // CLOCK
    initial begin
        clk = 1'b0;
        forever #(HALF_PERIOD) clk = ~clk;
    end

    // PIN STATE
    logic chip_drives = 1'b0;
    logic oe_was_low  = 1'b0;
    int   txe_busy    = 0;
    int   txe_high_for = 0;
    int   rx_wait     = 0;
    int   tx_wait     = 0;
    int   idle_clocks = 0;
    bit   flush_pending = 1'b0;

    initial begin
        rxf_n        = 1'b1;
        txe_n        = 1'b1;
        data_to_fpga = 8'h00;
    end

    // The first edge finds the FPGA pins at their power-up value, before
    // any flop has seen its reset, so pin checks start at the second edge.
    bit started = 1'b0;

    always @(posedge clk) begin : edge_work
        bit rd, wr, oe, siwu;
        bit next_txe_n;
        rd   = !rd_n && started;
        wr   = !wr_n && started;
        oe   = !oe_n && started;
        siwu = !siwu_n && started;
        started = 1'b1;

        // BUS CHECKS
        if (chip_drives && data_from_fpga_oe) begin
            $display("%t usb model: data bus driven by both sides", $time);
            errors++;
        end
        if (rd && !oe_was_low) begin
            $display("%t usb model: RD# low without OE# low in the clock before", $time);
            errors++;
        end
        if (wr && oe) begin
            $display("%t usb model: WR# low while OE# low", $time);
            errors++;
        end

        // TRANSFERS AT THIS EDGE
        if (rd && !rxf_n) begin
            if (rx_buffer.size() == 0) begin
                $display("%t usb model: read with an empty buffer", $time);
                errors++;
            end else begin
                void'(rx_buffer.pop_front());
                bytes_read++;
            end
        end
        if (wr && !txe_n) begin
            if (!data_from_fpga_oe) begin
                $display("%t usb model: WR# low with the data bus not driven", $time);
                errors++;
            end
            tx_buffer.push_back(data_from_fpga);
            bytes_written++;
            idle_clocks = 0;
        end else if (wr) begin
            txe_refusals++;
        end
        if (siwu) begin
            flush_pending = 1'b1;
            siwu_count++;
        end
        oe_was_low = oe;

        // HOST TO CHIP PACKETS
        if (rx_wait > 0)
            rx_wait--;
        else if (host_to_chip.size() > 0 && rx_buffer.size() + PACKET <= RX_DEPTH) begin
            for (int i = 0; i < PACKET && host_to_chip.size() > 0; i++)
                rx_buffer.push_back(host_to_chip.pop_front());
            rx_wait = $urandom_range(0, rx_gap_max);
        end

        // CHIP TO HOST PACKETS
        idle_clocks++;
        if (LATENCY_CLOCKS > 0 && idle_clocks >= LATENCY_CLOCKS && tx_buffer.size() > 0)
            flush_pending = 1'b1;
        if (stall_left > 0)
            stall_left--;
        else if (tx_wait > 0)
            tx_wait--;
        else begin
            if (tx_buffer.size() >= PACKET || (flush_pending && tx_buffer.size() > 0)) begin
                for (int i = 0; i < PACKET && tx_buffer.size() > 0; i++)
                    chip_to_host.push_back(tx_buffer.pop_front());
                if (tx_buffer.size() == 0)
                    flush_pending = 1'b0;
            end
            tx_wait = $urandom_range(1, tx_poll_max);
        end

        // TXE# WITH A MINIMUM HIGH TIME
        if (txe_busy > 0)
            txe_busy--;
        else if (txe_busy_per_mille > 0 && $urandom_range(0, 999) < txe_busy_per_mille)
            txe_busy = $urandom_range(TXE_MIN_HIGH, txe_busy_max);
        next_txe_n = (tx_buffer.size() >= TX_DEPTH) || (txe_busy > 0);
        if (!next_txe_n && txe_n && txe_high_for < TXE_MIN_HIGH)
            next_txe_n = 1'b1;
        txe_high_for = next_txe_n ? txe_high_for + 1 : 0;

        // OUTPUTS AFTER THE CLOCK-TO-OUTPUT DELAY
        #(T_CO);
        rxf_n       = (rx_buffer.size() == 0);
        txe_n       = next_txe_n;
        chip_drives = oe;
        if (oe && rx_buffer.size() > 0)
            data_to_fpga = rx_buffer[0];
        else
            data_to_fpga = 8'($urandom);
    end

    // HOST FRAME CHECK
    // CRC-16/CCITT-FALSE of the host protocol, for the testbenches that act
    // as the host. A frame followed by its CRC, high byte first, gives zero.
    function automatic logic [15:0] crc16(input byte unsigned bytes[$]);
        logic [15:0] crc;
        crc = 16'hFFFF;
        foreach (bytes[i]) begin
            crc = crc ^ {bytes[i], 8'h00};
            repeat (8)
                crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
        end
        return crc;
    endfunction

    function automatic bytes_t with_crc(input byte unsigned bytes[$]);
        logic [15:0] crc;
        bytes_t      framed;
        crc = crc16(bytes);
        framed = bytes;
        framed.push_back(crc[15:8]);
        framed.push_back(crc[7:0]);
        return framed;
    endfunction

    // TESTBENCH API
    task automatic send(input byte unsigned bytes[$]);
        foreach (bytes[i])
            host_to_chip.push_back(bytes[i]);
    endtask

    // Places bytes straight into the chip buffer, as if their packet had just arrived.
    task automatic send_now(input byte unsigned bytes[$]);
        foreach (bytes[i])
            rx_buffer.push_back(bytes[i]);
    endtask

    task automatic receive(output byte unsigned value, output bit ok, input int max_clocks);
        ok = 1'b0;
        value = 8'h00;
        for (int i = 0; i < max_clocks; i++) begin
            if (chip_to_host.size() > 0) begin
                value = chip_to_host.pop_front();
                ok = 1'b1;
                return;
            end
            @(posedge clk);
        end
    endtask

    task automatic stall_host(input longint unsigned clocks);
        stall_left = clocks;
    endtask

    task automatic set_back_pressure(input int unsigned txe_per_mille, input int unsigned rx_gap,
                                     input int unsigned tx_poll);
        txe_busy_per_mille = txe_per_mille;
        rx_gap_max         = rx_gap;
        tx_poll_max        = tx_poll;
    endtask

    task automatic discard_received();
        chip_to_host.delete();
    endtask

    function automatic int received_count();
        return chip_to_host.size();
    endfunction

    function automatic int pending_to_fpga();
        return host_to_chip.size() + rx_buffer.size();
    endfunction

endmodule
