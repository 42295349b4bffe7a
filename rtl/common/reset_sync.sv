// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_in,
    output logic rst_out
);

    // assert asynchronously, release on the clock
    (* keep *) logic [STAGES-1:0] chain;

    // Keep every synchronizer apart, because synthesis would otherwise merge
    // all those with the same request into one net across the die
    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst_out = chain[STAGES-1];

endmodule
