// Reset synchronizer for a clock that can stop

module reset_stop_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_in,
    input  logic clock_absent,
    output logic rst_out
);

    // While the clock runs, the reset follows its request on the clock edges
    // only, so every register it clears sees it in the same clock. Once the
    // clock has stopped there is no edge to race, and it asserts at once.
    (* keep *) logic [STAGES-1:0] chain;

    (* keep *) always_ff @(posedge clk or posedge clock_absent) begin
        if (clock_absent)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], rst_in};
    end

    assign rst_out = chain[STAGES-1];

endmodule
