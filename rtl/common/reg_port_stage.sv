// Register port pipeline stage

module reg_port_stage #(
    parameter bit ANSWER_STAGE = 1'b1
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        up_req,
    input  logic        up_we,
    input  logic [11:0] up_addr,
    input  logic [31:0] up_wdata,
    output logic        up_ack,
    output logic [31:0] up_rdata,
    output logic        up_err,

    output logic        down_req,
    output logic        down_we,
    output logic [11:0] down_addr,
    output logic [31:0] down_wdata,
    input  logic        down_ack,
    input  logic [31:0] down_rdata,
    input  logic        down_err
);

    // one clock down; the port allows any latency between request and ack
    always_ff @(posedge clk) begin
        if (rst)
            down_req <= 1'b0;
        else
            down_req <= up_req;
    end

    // Pass the answer without a register where the register block performs
    // a write in its answer clock, because the crossing must record that
    // answer at the same edge.
    if (ANSWER_STAGE) begin : g_answer
        always_ff @(posedge clk) begin
            if (rst)
                up_ack <= 1'b0;
            else
                up_ack <= down_ack;
            up_rdata <= down_rdata;
            up_err <= down_err;
        end
    end else begin : g_direct
        assign up_ack = down_ack;
        assign up_rdata = down_rdata;
        assign up_err = down_err;
    end

    // Keep the request registers of parallel stages apart, because each
    // copy serves the units in its own part of the die
    (* keep *) always_ff @(posedge clk) begin
        down_we <= up_we;
        down_addr <= up_addr;
        down_wdata <= up_wdata;
    end

endmodule
