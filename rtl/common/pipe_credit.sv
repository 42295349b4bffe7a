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
    // out_ready is registered twice on the way back, and the second register
    // is kept as two copies, one for the sender's decision and one for this
    // stage's own valid, so that the placer can put each beside its loads.
    // The eight senders' readies meet in one decision in the middle of the
    // die, while the stages sit beside the controllers. The word is written
    // without a check, so the stage has no data multiplexer.
    logic ready_far, ready_send, ready_stage;

    assign in_ready = ready_send && !rst;

    always_ff @(posedge clk) begin
        ready_far <= out_ready && !rst;
        out_valid <= in_valid && ready_stage && !rst;
        out_data <= in_data;
    end

    (* keep *) always_ff @(posedge clk)
        ready_send <= ready_far && !rst;

    (* keep *) always_ff @(posedge clk)
        ready_stage <= ready_far && !rst;

endmodule
