// Value crossing by request and acknowledge

module value_cross #(
    parameter int WIDTH = 32
) (
    input  logic             source_clk,
    input  logic             source_rst_req,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_value,

    input  logic             target_clk,
    input  logic             target_rst_req,
    input  logic             target_ready,
    output logic             target_valid,
    output logic [WIDTH-1:0] target_value,

    output logic             source_in_reset,
    output logic             target_in_reset
);

    logic source_rst;
    logic target_rst;

    reset_bridge bridge (
        .a_clk(source_clk), .a_rst_req(source_rst_req),
        .b_clk(target_clk), .b_rst_req(target_rst_req),
        .a_rst(source_rst), .b_rst(target_rst)
    );

    // Report each end's reset from a flop of its own, a clock longer, so the
    // reset nets drive only resets.
    always_ff @(posedge source_clk or posedge source_rst) begin
        if (source_rst)
            source_in_reset <= 1'b1;
        else
            source_in_reset <= 1'b0;
    end

    always_ff @(posedge target_clk or posedge target_rst) begin
        if (target_rst)
            target_in_reset <= 1'b1;
        else
            target_in_reset <= 1'b0;
    end

    // The held value stays still from its request toggle until the toggle
    // has come back, so the target samples it two clocks after it settled.
    // The target acknowledges a value when it takes it. Between transfers
    // the held value follows the source, so its enable is the ready alone.
    logic             request;
    logic             acknowledge;
    logic             acknowledge_seen;
    logic             request_seen;
    logic [WIDTH-1:0] held;

    assign source_ready = !source_rst && request == acknowledge_seen;

    always_ff @(posedge source_clk or posedge source_rst) begin
        if (source_rst)
            request <= 1'b0;
        else if (source_valid && source_ready)
            request <= !request;
    end

    always_ff @(posedge source_clk) begin
        if (source_ready)
            held <= source_value;
    end

    sync_bit acknowledge_sync (.clk(source_clk), .rst(source_rst), .d(acknowledge), .q(acknowledge_seen));
    sync_bit request_sync (.clk(target_clk), .rst(target_rst), .d(request), .q(request_seen));

    logic take;

    assign take = request_seen != acknowledge && target_ready;

    always_ff @(posedge target_clk or posedge target_rst) begin
        if (target_rst) begin
            acknowledge <= 1'b0;
            target_valid <= 1'b0;
        end else begin
            target_valid <= take;
            if (take)
                acknowledge <= request_seen;
        end
    end

    always_ff @(posedge target_clk) begin
        if (take)
            target_value <= held;
    end

endmodule
