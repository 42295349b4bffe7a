// Record log port crossing, px to eth_tx

module log_port #(
    parameter int DATA_LOG2 = 4
) (
    // px side: the log's streamer port
    input  logic        px_clk,
    input  logic        px_rst,
    output logic        log_read_valid,
    input  logic        log_read_ready,
    output logic [31:0] log_read_first,
    output logic [5:0]  log_read_count,
    input  logic        log_data_valid,
    output logic        log_data_ready,
    input  logic [31:0] log_data,
    input  logic        log_data_last,
    input  logic        log_data_error,
    output logic        log_ack_valid,
    output logic [31:0] log_ack_number,
    input  logic [31:0] log_start,
    input  logic [31:0] log_end,
    input  logic [31:0] log_next,

    // eth_tx side
    input  logic        eth_clk,
    input  logic        eth_rst,
    output logic        port_reset,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic [31:0] request_first,
    input  logic [5:0]  request_count,

    output logic        answer_valid,
    input  logic        answer_ready,
    output logic [31:0] answer_data,
    output logic        answer_last,
    output logic        answer_error,

    input  logic        ack_valid,
    output logic        ack_ready,
    input  logic [31:0] ack_number,

    output logic        status_valid,
    output logic [31:0] status_start,
    output logic [31:0] status_end,
    output logic [31:0] status_next
);

    // px ends of the four crossings in reset
    logic request_px_reset;
    logic data_px_reset;
    logic ack_px_reset;
    logic status_px_reset;
    logic crossing_reset;

    assign crossing_reset = request_px_reset || data_px_reset || ack_px_reset || status_px_reset;

    // eth ends of the four crossings in reset
    logic request_eth_reset;
    logic data_eth_reset;
    logic ack_eth_reset;
    logic status_eth_reset;

    assign port_reset = request_eth_reset || data_eth_reset || ack_eth_reset || status_eth_reset;

    // requests to the log
    logic        request_out_valid;
    logic [37:0] request_out;

    // One request crosses at a time and waits in a register on the px side
    // until the log takes it.
    logic        request_arrived;
    logic [37:0] request_arrival;

    value_cross #(.WIDTH(38)) request_cross (
        .source_clk     (eth_clk),
        .source_rst_req (eth_rst),
        .source_valid   (request_valid),
        .source_ready   (request_ready),
        .source_value   ({request_count, request_first}),
        .target_clk     (px_clk),
        .target_rst_req (px_rst),
        .target_ready   (!request_out_valid),
        .target_valid   (request_arrived),
        .target_value   (request_arrival),
        .source_in_reset(request_eth_reset),
        .target_in_reset(request_px_reset)
    );

    always_ff @(posedge px_clk) begin
        if (px_rst || crossing_reset)
            request_out_valid <= 1'b0;
        else if (request_arrived)
            request_out_valid <= 1'b1;
        else if (log_read_ready)
            request_out_valid <= 1'b0;
    end

    assign request_out = request_arrival;
    assign log_read_valid = request_out_valid && !crossing_reset;
    assign {log_read_count, log_read_first} = request_out;

    // Answers to requests taken before a crossing reset still come from the
    // log afterwards. They are counted out and dropped here, because the eth
    // side no longer expects them.
    logic [7:0] requests_taken;
    logic [7:0] answers_seen;
    logic [7:0] stale_answers;
    logic       discard;
    logic       data_move;

    // The discard flag is kept beside the count, and the room in the data
    // queue is judged from its level a clock late, with one entry spare for
    // the push of that clock, so that the log's ready waits for neither.
    logic [DATA_LOG2:0] data_level;
    logic               data_room;

    always_ff @(posedge px_clk)
        data_room <= data_level <= (DATA_LOG2 + 1)'((1 << DATA_LOG2) - 2);

    assign log_data_ready = !px_rst && !crossing_reset && (discard || data_room);
    assign data_move = log_data_valid && log_data_ready;

    always_ff @(posedge px_clk) begin
        if (px_rst) begin
            requests_taken <= '0;
            answers_seen <= '0;
            stale_answers <= '0;
            discard <= 1'b0;
        end else begin
            if (log_read_valid && log_read_ready)
                requests_taken <= requests_taken + 1'b1;
            if (data_move && log_data_last)
                answers_seen <= answers_seen + 1'b1;
            if (crossing_reset) begin
                stale_answers <= requests_taken - answers_seen;
                discard <= requests_taken != answers_seen;
            end else if (data_move && log_data_last && discard) begin
                stale_answers <= stale_answers - 1'b1;
                discard <= stale_answers != 8'd1;
            end
        end
    end

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(DATA_LOG2), .PUSH_CHECKED(1'b1)) data_fifo (
        .wr_clk     (px_clk),
        .wr_rst_req (px_rst),
        .wr_valid   (data_move && !discard),
        .wr_ready   (),
        .wr_data    ({log_data_error, log_data_last, log_data}),
        .wr_level   (data_level),
        .rd_clk     (eth_clk),
        .rd_rst_req (eth_rst),
        .rd_valid   (answer_valid),
        .rd_ready   (answer_ready),
        .rd_data    ({answer_error, answer_last, answer_data}),
        .rd_level   (),
        .wr_in_reset(data_px_reset),
        .rd_in_reset(data_eth_reset)
    );

    // the latest acknowledged number to the log, one clock each
    logic        ack_out_valid;
    logic [31:0] ack_out;

    value_cross #(.WIDTH(32)) ack_cross (
        .source_clk     (eth_clk),
        .source_rst_req (eth_rst),
        .source_valid   (ack_valid),
        .source_ready   (ack_ready),
        .source_value   (ack_number),
        .target_clk     (px_clk),
        .target_rst_req (px_rst),
        .target_ready   (1'b1),
        .target_valid   (ack_out_valid),
        .target_value   (ack_out),
        .source_in_reset(ack_eth_reset),
        .target_in_reset(ack_px_reset)
    );

    always_ff @(posedge px_clk) begin
        log_ack_valid <= !px_rst && !crossing_reset && ack_out_valid;
        log_ack_number <= ack_out;
    end

    // Send the log's numbers whenever they change and after a reset of the
    // crossing. The change is seen a cycle late, so a snapshot may go twice.
    logic        status_push;
    logic        status_push_ready;
    logic        status_due;
    logic        changed;
    logic [95:0] status_now;
    logic [95:0] status_sent;

    assign status_now = {log_next, log_end, log_start};
    assign status_push = status_due || changed;

    always_ff @(posedge px_clk) begin
        changed <= status_sent != status_now;
        if (px_rst || status_px_reset) begin
            status_due <= 1'b1;
        end else if (status_push && status_push_ready) begin
            status_due <= 1'b0;
            status_sent <= status_now;
        end
    end

    logic        status_pop_valid;
    logic [95:0] status_pop;

    value_cross #(.WIDTH(96)) status_cross (
        .source_clk     (px_clk),
        .source_rst_req (px_rst),
        .source_valid   (status_push),
        .source_ready   (status_push_ready),
        .source_value   (status_now),
        .target_clk     (eth_clk),
        .target_rst_req (eth_rst),
        .target_ready   (1'b1),
        .target_valid   (status_pop_valid),
        .target_value   (status_pop),
        .source_in_reset(status_px_reset),
        .target_in_reset(status_eth_reset)
    );

    // The numbers load with every pop. A pop never comes while the status
    // crossing is in reset, so only the valid flag needs the port reset.
    always_ff @(posedge eth_clk) begin
        if (port_reset)
            status_valid <= 1'b0;
        else if (status_pop_valid)
            status_valid <= 1'b1;
        if (status_pop_valid)
            {status_next, status_end, status_start} <= status_pop;
    end

endmodule
