// Two-entry skid buffer

module skid_buffer #(
    parameter int WIDTH = 9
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

    // in_ready is a register, so no path runs from out_ready to the source
    logic             skid_valid;
    logic [WIDTH-1:0] skid;

    assign in_ready = !rst && !skid_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_ready || !out_valid) begin
            out_valid <= skid_valid || in_valid;
            out_data <= skid_valid ? skid : in_data;
            skid_valid <= 1'b0;
        end else if (in_valid && in_ready) begin
            skid_valid <= 1'b1;
            skid <= in_data;
        end
    end

endmodule
