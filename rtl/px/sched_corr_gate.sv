// Correlator port of one px stream

module sched_corr_gate (
    input  logic       clk,
    input  logic       rst,

    // corr held in reset, registered, and its value for the next clock
    input  logic       hold,
    input  logic       hold_next,

    // lines that every stream drops for the hold, the latest of the four
    // drop counts, settled three clocks after the hold
    input  logic [7:0] target,
    output logic [7:0] dropped,

    // the source beat, offered when every other consumer is ready
    input  logic       offer,
    input  logic       last,
    output logic       pass,

    output logic       port_valid,
    input  logic       port_ready
);

    // While corr is held the source moves without the port, a whole line at
    // a time. The intake restarts each stream at the first line that none of
    // its streams had begun and counts lines by their beats, so every stream
    // drops the same number of whole lines, and the line that a stream had
    // begun on the port is completed with filler beats, which the intake
    // drops with it.
    logic       connected, free, filling, in_line, partial;
    logic [1:0] settle;
    logic [8:0] owed;

    assign pass = connected ? port_ready : free;
    assign port_valid = connected ? offer : filling;

    // next state
    logic       move, begin_line, fill_move;
    logic       in_line_next, partial_next, below_next, connected_next, catch_next;
    logic [1:0] settle_next;
    logic [7:0] dropped_next;
    logic [8:0] owed_next;

    assign move = offer && pass;
    assign begin_line = move && !connected && !in_line;
    assign fill_move = filling && port_ready;

    assign in_line_next = move ? !last : in_line;
    assign dropped_next = dropped + 8'(begin_line);
    assign owed_next = owed + 9'(move && !connected && partial) - 9'(fill_move);
    assign below_next = dropped_next != target;
    assign settle_next = hold ? 2'd3 : settle == 2'd0 ? 2'd0 : settle - 1'b1;
    assign catch_next = !hold_next && settle_next == 2'd0;

    always_comb begin
        partial_next = partial;
        if (hold && connected)
            partial_next = in_line_next;
        else if (move && last)
            partial_next = 1'b0;
    end

    assign connected_next = hold ? 1'b0
                          : connected || (catch_next && !in_line_next && !below_next && owed_next == 9'd0);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            connected <= 1'b1;
            free <= 1'b0;
            filling <= 1'b0;
            in_line <= 1'b0;
            partial <= 1'b0;
            settle <= '0;
            dropped <= '0;
            owed <= '0;
        end else begin
            connected <= connected_next;
            free <= !connected_next && (hold_next || (catch_next && (in_line_next || below_next)));
            filling <= !connected_next && !hold_next && catch_next && !in_line_next && !below_next
                       && owed_next != 9'd0;
            in_line <= in_line_next;
            partial <= partial_next;
            settle <= settle_next;
            dropped <= dropped_next;
            owed <= owed_next;
        end
    end

endmodule
