// Register bus bridge into another clock domain over a toggle handshake.
module reg_cdc #(
    parameter TIMEOUT = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [23:2] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_err,
    output reg         reg_down,                // with reg_err: far domain in reset or not ready
    output reg         reg_late,                // with reg_err: no answer in time, or still waiting for one
    output reg  [31:0] reg_rdata,

    input  wire        far_clk,
    input  wire        far_rst_n,
    output reg         far_reg_req,
    output reg         far_reg_we,
    output reg  [23:2] far_reg_addr,
    output reg  [31:0] far_reg_wdata,
    input  wire        far_reg_ack,
    input  wire        far_reg_err,
    input  wire [31:0] far_reg_rdata
);

    wire        start;
    wire        done;
    wire        timed_out;
    wire        far_down;
    wire [32:0] response;
    wire        far_valid;
    wire [54:0] far_request;
    wire        far_answer;

    cdc_handshake #(
        .WQ(55),
        .WR(33),
        .TIMEOUT(TIMEOUT)
    ) u_handshake (
        .sclk     (clk),
        .srst_n   (rst_n),
        .sreq     (start),
        .sdata    ({reg_we, reg_addr, reg_wdata}),
        .sbusy    (),
        .sdone    (done),
        .srsp     (response),
        .stimeout (timed_out),
        .sdown    (far_down),
        .dclk     (far_clk),
        .drst_n   (far_rst_n),
        .dvalid   (far_valid),
        .ddata    (far_request),
        .dack     (far_answer),
        .drsp     ({far_reg_err, far_reg_rdata})
    );

    // NEAR SIDE
    // reg_req is still high in the clock of reg_ack, so a new request is
    // taken one clock later.
    reg active;

    assign start = reg_req & ~active & ~reg_ack;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            active    <= 1'b0;
            reg_ack   <= 1'b0;
            reg_err   <= 1'b0;
            reg_down  <= 1'b0;
            reg_late  <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= 1'b0;
            if (start)
                active <= 1'b1;
            if (active && (done || timed_out)) begin
                active    <= 1'b0;
                reg_ack   <= 1'b1;
                reg_err   <= timed_out | response[32];
                reg_down  <= timed_out & far_down;
                reg_late  <= timed_out & ~far_down;
                reg_rdata <= timed_out ? 32'd0 : response[31:0];
            end
        end

    // FAR SIDE
    assign far_answer = far_reg_req & far_reg_ack;

    always @(posedge far_clk or negedge far_rst_n)
        if (!far_rst_n) begin
            far_reg_req   <= 1'b0;
            far_reg_we    <= 1'b0;
            far_reg_addr  <= 22'd0;
            far_reg_wdata <= 32'd0;
        end else if (far_valid) begin
            far_reg_req   <= 1'b1;
            far_reg_we    <= far_request[54];
            far_reg_addr  <= far_request[53:32];
            far_reg_wdata <= far_request[31:0];
        end else if (far_reg_ack) begin
            far_reg_req <= 1'b0;
        end

endmodule
