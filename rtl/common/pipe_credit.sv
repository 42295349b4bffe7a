// Registered stage in front of a port with early ready

module pipe_credit #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // The receiving port must lower its ready while fewer than four entries
    // are free (INPUT_STAGES = 3 on a HyperRAM FIFO), because a word can be in
    // this register and two more taken on the readies of the clocks before.
    // out_ready is registered twice on the way back, once beside the port and
    // once beside the sender, because the eight senders' readies meet in one
    // decision at the middle of the die. The word is written without a
    // check, so the stage has no data multiplexer and no path through it.
    logic ready_far, ready_near;

    assign in_ready = ready_near && !rst;

    always_ff @(posedge clk) begin
        ready_far <= out_ready && !rst;
        ready_near <= ready_far && !rst;
        out_valid <= in_valid && in_ready;
        out_data <= in_data;
    end

endmodule
