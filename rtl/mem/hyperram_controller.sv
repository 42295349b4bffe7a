// HyperRAM controller port and transaction planner

module hyperram_controller #(
    parameter int INPUT_STAGES = 0
) (
    // px side
    input  logic        px_clk,
    input  logic        px_rst_req,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic        cmd_write,
    input  logic        cmd_reverse,
    input  logic [23:0] cmd_address,
    input  logic [7:0]  cmd_beats,
    input  logic [5:0]  cmd_row_beats,
    input  logic [7:0]  cmd_tag,

    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [31:0] wr_data,

    output logic        test_valid,
    input  logic        test_ready,
    output logic [31:0] test_data,
    output logic [7:0]  test_tag,
    output logic        test_last,

    output logic        earlier_valid,
    input  logic        earlier_ready,
    output logic [31:0] earlier_data,
    output logic [7:0]  earlier_tag,
    output logic        earlier_last,

    output logic        other_valid,
    input  logic        other_ready,
    output logic [31:0] other_data,
    output logic [7:0]  other_tag,
    output logic        other_last,
    output logic        other_write,

    // mem side
    input  logic        mem_clk,
    input  logic        mem_rst_req,
    input  logic [7:0]  max_beats,

    output logic        request_valid,
    input  logic        request_accept,
    output logic [1:0]  request_kind,
    output logic [23:0] request_address,
    output logic [7:0]  request_beats,
    output logic        abort,
    output logic [31:0] write_beat,
    input  logic        write_pop,
    input  logic        end_valid,
    input  logic [7:0]  end_beats,
    input  logic        busy,
    input  logic        read_valid,
    input  logic [31:0] read_data,

    output logic        port_in_reset,
    output logic        read_started,
    output logic        write_started,
    output logic        protocol_error
);

    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] CHANNEL_TEST = 2'd0;
    localparam logic [1:0] CHANNEL_EARLIER = 2'd1;
    localparam logic [1:0] CHANNEL_OTHER = 2'd2;

    // Command FIFO
    logic        cmd_fifo_valid, cmd_fifo_ready, cmd_rd_in_reset, cmd_wr_in_reset;
    logic [47:0] cmd_fifo_data;

    hyperram_fifo #(.WIDTH(48), .DEPTH_LOG2(4), .INPUT_STAGES(INPUT_STAGES)) cmd_fifo (
        .wr_clk     (px_clk),
        .wr_rst_req (px_rst_req),
        .wr_valid   (cmd_valid),
        .wr_ready   (cmd_ready),
        .wr_data    ({cmd_write, cmd_reverse, cmd_address, cmd_beats, cmd_row_beats, cmd_tag}),
        .rd_clk     (mem_clk),
        .rd_rst_req (mem_rst_req),
        .rd_valid   (cmd_fifo_valid),
        .rd_ready   (cmd_fifo_ready),
        .rd_data    (cmd_fifo_data),
        .rd_level   (),
        .wr_in_reset(cmd_wr_in_reset),
        .rd_in_reset(cmd_rd_in_reset)
    );

    // Write data FIFO
    logic       wd_valid, wd_rd_in_reset, wd_wr_in_reset;
    logic [9:0] wd_level;

    hyperram_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .INPUT_STAGES(INPUT_STAGES)) write_fifo (
        .wr_clk     (px_clk),
        .wr_rst_req (px_rst_req),
        .wr_valid   (wr_valid),
        .wr_ready   (wr_ready),
        .wr_data    (wr_data),
        .rd_clk     (mem_clk),
        .rd_rst_req (mem_rst_req),
        .rd_valid   (wd_valid),
        .rd_ready   (write_pop),
        .rd_data    (write_beat),
        .rd_level   (wd_level),
        .wr_in_reset(wd_wr_in_reset),
        .rd_in_reset(wd_rd_in_reset)
    );

    // Response FIFOs: test, earlier, other
    logic [2:0]  resp_tag_room, resp_room, resp_reserve, resp_place, resp_in_reset, resp_px_in_reset;
    logic [9:0]  resp_commit [3];
    logic [8:0]  reserve_beats;
    logic [8:0]  reserve_tag;
    logic [9:0]  place_pointer;
    logic [32:0] place_data;
    logic [2:0]  place_q;
    logic [8:0]  place_pointer_q;
    logic [32:0] place_data_q;
    logic [9:0]  commit_next [3];
    logic [9:0]  commit_value;
    logic [2:0]  commit_strobe;
    logic [2:0]  resp_valid, resp_ready, resp_last, resp_write;
    logic [31:0] resp_data [3];
    logic [7:0]  resp_tag [3];

    for (genvar ch = 0; ch < 3; ch++) begin : g_response
        // Test and earlier bursts are reads of tags 0x00 to 0x3F and 0x40 to
        // 0x7F, so they store six tag bits
        localparam int TAG_BITS = (ch == CHANNEL_OTHER) ? 9 : 6;
        localparam logic [8:0] TAG_FIXED = (ch == CHANNEL_EARLIER) ? 9'h040 : 9'h000;

        hyperram_response_fifo #(
            .DEPTH_LOG2    (9),
            .TAG_DEPTH_LOG2(4),
            .TAG_BITS      (TAG_BITS),
            .TAG_FIXED     (TAG_FIXED)
        ) response_fifo (
            .wr_clk         (mem_clk),
            .wr_rst_req     (mem_rst_req),
            .wr_room        (resp_room[ch]),
            .wr_tag_room    (resp_tag_room[ch]),
            .reserve        (resp_reserve[ch]),
            .reserve_beats  (reserve_beats),
            .reserve_tag    (reserve_tag),
            .place          (place_q[ch]),
            .place_pointer  (place_pointer_q),
            .place_data     (place_data_q),
            .commit_pointer (resp_commit[ch]),
            .rd_clk         (px_clk),
            .rd_rst_req     (px_rst_req),
            .rd_valid       (resp_valid[ch]),
            .rd_ready       (resp_ready[ch]),
            .rd_data        (resp_data[ch]),
            .rd_tag         (resp_tag[ch]),
            .rd_last        (resp_last[ch]),
            .rd_write       (resp_write[ch]),
            .wr_in_reset    (resp_in_reset[ch]),
            .rd_in_reset    (resp_px_in_reset[ch])
        );
    end

    assign test_valid = resp_valid[0];
    assign test_data = resp_data[0];
    assign test_tag = resp_tag[0];
    assign test_last = resp_last[0];
    assign resp_ready[0] = test_ready;

    assign earlier_valid = resp_valid[1];
    assign earlier_data = resp_data[1];
    assign earlier_tag = resp_tag[1];
    assign earlier_last = resp_last[1];
    assign resp_ready[1] = earlier_ready;

    assign other_valid = resp_valid[2];
    assign other_data = resp_data[2];
    assign other_tag = resp_tag[2];
    assign other_last = resp_last[2];
    assign other_write = resp_write[2];
    assign resp_ready[2] = other_ready;

    // The port logic restarts whenever either end of any of its FIFOs is held
    logic port_rst;
    assign port_rst = cmd_rd_in_reset | wd_rd_in_reset | (|resp_in_reset);
    assign port_in_reset = port_rst;

    // Hold the sequencer off this port while it restarts. Copies of the
    // same flag reset the port's own logic a clock after the FIFO ends,
    // whose read sides stay empty for longer than that. Synthesis keeps
    // every copy apart, so that no single flip-flop releases the logic of a
    // whole bus.
    (* keep *)
    always_ff @(posedge mem_clk or posedge port_rst) begin
        if (port_rst)
            abort <= 1'b1;
        else
            abort <= 1'b0;
    end

    // Release the planner and the receiver
    logic plan_hold, receive_hold;

    (* keep *)
    always_ff @(posedge mem_clk or posedge port_rst) begin
        if (port_rst)
            plan_hold <= 1'b1;
        else
            plan_hold <= 1'b0;
    end

    (* keep *)
    always_ff @(posedge mem_clk or posedge port_rst) begin
        if (port_rst)
            receive_hold <= 1'b1;
        else
            receive_hold <= 1'b0;
    end

    // px-side reset flags and spare response bits
    logic unused_px;
    assign unused_px = cmd_wr_in_reset ^ wd_wr_in_reset ^ (^resp_px_in_reset) ^ wd_valid ^
                       (^resp_write[1:0]) ^ place_pointer[9];

    // Command fields
    logic        c_write, c_reverse;
    logic [23:0] c_address;
    logic [7:0]  c_beats, c_tag;
    logic [5:0]  c_row_beats;
    logic [1:0]  c_channel;
    logic [7:0]  limit_beats;

    // Hold the head command in a register, away from the FIFO's pointer logic
    logic        cmd_held, cmd_take;
    logic [47:0] cmd_head;

    assign cmd_fifo_ready = !cmd_held;

    always_ff @(posedge mem_clk or posedge plan_hold) begin
        if (plan_hold)
            cmd_held <= 1'b0;
        else if (cmd_fifo_valid && !cmd_held)
            cmd_held <= 1'b1;
        else if (cmd_take)
            cmd_held <= 1'b0;
    end

    // Decode the head as it is loaded, so the planner's take starts from
    // flip-flops
    logic        f_write, f_reverse;
    logic [7:0]  f_beats, f_tag;
    logic [5:0]  f_row_beats;
    logic        c_empty, c_grouped, c_misused;

    assign {f_write, f_reverse} = cmd_fifo_data[47:46];
    assign f_beats = cmd_fifo_data[21:14];
    assign f_row_beats = cmd_fifo_data[13:8];
    assign f_tag = cmd_fifo_data[7:0];

    always_ff @(posedge mem_clk) begin
        if (cmd_fifo_valid && !cmd_held) begin
            cmd_head <= cmd_fifo_data;
            c_channel <= f_write ? CHANNEL_OTHER :
                         (f_tag[7:6] == 2'b00) ? CHANNEL_TEST :
                         (f_tag[7:6] == 2'b01) ? CHANNEL_EARLIER : CHANNEL_OTHER;
            c_empty <= (f_beats == '0);
            c_grouped <= !f_write && f_reverse && f_row_beats != '0;
            c_misused <= f_reverse && !f_write;
        end
    end

    assign {c_write, c_reverse, c_address, c_beats, c_row_beats, c_tag} = cmd_head;

    always_ff @(posedge mem_clk or posedge plan_hold) begin
        if (plan_hold)
            limit_beats <= 8'd1;
        else
            limit_beats <= (max_beats == '0) ? 8'd1 : max_beats;
    end

    // Context queue from planner to receiver. A write is marked by its own
    // channel code, and a forward read by zero row beats.
    localparam int CONTEXTS = 4;
    localparam logic [1:0] CONTEXT_WRITE = 2'd3;
    logic [23:0] ctx [CONTEXTS];
    logic [1:0]  ctx_channel;
    logic [7:0]  ctx_beats, ctx_group_beats;
    logic [5:0]  ctx_row_beats;
    logic [2:0]  ctx_wr, ctx_rd;
    logic        ctx_push, ctx_pop, ctx_full, ctx_empty;

    assign {ctx_channel, ctx_beats, ctx_row_beats, ctx_group_beats} = ctx[ctx_rd[1:0]];
    assign ctx_full = (ctx_wr[2] != ctx_rd[2]) && (ctx_wr[1:0] == ctx_rd[1:0]);
    assign ctx_empty = (ctx_wr == ctx_rd);

    // Planner. Every transaction is sized over a few clocks while the bus
    // recovers, so no clock carries more than one carry chain.
    typedef enum logic [3:0] {
        P_WAIT,
        P_GROUP,
        P_SIZE,
        P_SPLIT,
        P_REQUEST,
        P_LIMIT,
        P_ROOM,
        P_ISSUE,
        P_END,
        P_CHECK
    } plan_t;

    plan_t       plan;
    logic        settled, reserved, room;
    logic        p_write, p_reverse;
    logic [1:0]  p_channel;
    logic [23:0] p_start, p_address;
    logic [7:0]  p_beats, p_remaining, p_group_beats, p_left, p_request_beats;
    logic [7:0]  p_below, p_offset;
    logic [5:0]  p_row_beats;
    logic [7:0]  p_tag;
    logic [7:0]  p_rows_left, p_group_left, p_limit;
    logic [8:0]  rows_less, group_less, rows_diff, group_diff;
    logic        rows_done, group_done;
    logic        size_short, left_zero, below_zero;
    logic [7:0]  size_rest;

    // Rows are taken off the burst and off the limit one per clock, the
    // borrow of each subtraction ending its search. Each remainder keeps the
    // next one, one row less, beside it, so the borrow that decides the step
    // comes from a flip-flop.
    assign rows_diff = {1'b0, rows_less[7:0]} - {3'd0, p_row_beats};
    assign group_diff = {1'b0, group_less[7:0]} - {3'd0, p_row_beats};

    // Judge the search from registers. Each remainder stops in the clock
    // its borrow is seen, so both are final one clock before both searches
    // are done.
    logic       rows_over, group_full;
    logic [7:0] group_fill;

    always_ff @(posedge mem_clk) begin
        below_zero <= (p_below == '0);
        rows_over <= (p_rows_left != '0);
        group_full <= (p_group_left == p_limit);
        group_fill <= p_limit - p_group_left;
    end

    assign cmd_take = (plan == P_WAIT) && settled && cmd_held;
    assign reserve_beats = p_write ? 9'd1 : {1'b0, p_beats};
    assign reserve_tag = {p_write, p_tag};

    assign request_valid = (plan == P_ISSUE);
    assign request_kind = p_write ? KIND_WRITE : KIND_READ;
    assign request_beats = p_request_beats;
    assign request_address = p_address;

    // Room for the whole burst and a tag entry. The context is pushed and
    // the room reserved from registers, in the clock after the room is seen.
    logic write_ready;

    always_ff @(posedge mem_clk) begin
        write_ready <= (wd_level >= {2'b0, p_beats});
    end

    // The queue is judged full from the clock before. Only the push that
    // ends P_ROOM fills it, so a late view is never less full than the
    // queue.
    logic ctx_full_seen;

    always_ff @(posedge mem_clk) begin
        ctx_full_seen <= ctx_full;
    end

    assign room = !ctx_full_seen && (p_write ? write_ready && resp_room[CHANNEL_OTHER] &&
                                          resp_tag_room[CHANNEL_OTHER]
                                        : resp_room[p_channel] && resp_tag_room[p_channel]);

    // The room is registered before the push decision. Only this planner
    // takes room away, and only by the push that ends P_ROOM, so a room seen
    // a clock late is never more than there is.
    logic room_seen;

    always_ff @(posedge mem_clk or posedge plan_hold) begin
        if (plan_hold) begin
            room_seen <= 1'b0;
            ctx_push <= 1'b0;
            resp_reserve <= '0;
        end else begin
            room_seen <= room;
            ctx_push <= (plan == P_ROOM) && !ctx_push && room_seen;
            for (int ch = 0; ch < 3; ch++)
                resp_reserve[ch] <= (plan == P_ROOM) && !ctx_push && room_seen && p_channel == 2'(ch);
        end
    end

    always_ff @(posedge mem_clk or posedge plan_hold) begin
        if (plan_hold) begin
            plan <= P_WAIT;
            settled <= 1'b0;
            reserved <= 1'b0;
            p_write <= 1'b0;
            p_reverse <= 1'b0;
            p_channel <= CHANNEL_TEST;
            p_start <= '0;
            p_address <= '0;
            p_below <= '0;
            p_offset <= '0;
            p_beats <= '0;
            p_remaining <= '0;
            p_group_beats <= '0;
            p_left <= '0;
            p_request_beats <= '0;
            p_row_beats <= '0;
            p_tag <= '0;
            p_rows_left <= '0;
            p_group_left <= '0;
            rows_less <= '0;
            group_less <= '0;
            size_short <= 1'b0;
            size_rest <= '0;
            left_zero <= 1'b0;
            p_limit <= '0;
            rows_done <= 1'b0;
            group_done <= 1'b0;
            read_started <= 1'b0;
            write_started <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            read_started <= 1'b0;
            write_started <= 1'b0;
            protocol_error <= 1'b0;
            if (!busy)
                settled <= 1'b1;

            case (plan)
                // Load the head on every waiting clock, so that only the
                // state and the error wait for the take
                P_WAIT: begin
                    reserved <= 1'b0;
                    p_write <= c_write;
                    p_channel <= c_channel;
                    p_beats <= c_beats;
                    p_remaining <= c_beats;
                    p_row_beats <= c_row_beats;
                    p_tag <= c_tag;
                    p_start <= c_address;
                    p_rows_left <= c_beats;
                    p_group_left <= limit_beats;
                    rows_less <= {1'b0, c_beats} - {3'd0, c_row_beats};
                    group_less <= {1'b0, limit_beats} - {3'd0, c_row_beats};
                    p_limit <= limit_beats;
                    rows_done <= 1'b0;
                    group_done <= 1'b0;
                    p_reverse <= c_grouped;
                    p_group_beats <= c_beats;
                    if (cmd_take) begin
                        if (c_empty) begin
                            // Drop an empty command, it has no response to give
                            protocol_error <= 1'b1;
                        end else if (c_grouped) begin
                            plan <= P_GROUP;
                        end else begin
                            protocol_error <= c_misused;
                            plan <= P_SIZE;
                        end
                    end
                end

                // Find the rows per group and check that the rows fill the
                // burst
                P_GROUP: begin
                    if (!rows_done) begin
                        if (rows_less[8]) begin
                            rows_done <= 1'b1;
                        end else begin
                            p_rows_left <= rows_less[7:0];
                            rows_less <= rows_diff;
                        end
                    end
                    if (!group_done) begin
                        if (group_less[8]) begin
                            group_done <= 1'b1;
                        end else begin
                            p_group_left <= group_less[7:0];
                            group_less <= group_diff;
                        end
                    end
                    if (rows_done && group_done) begin
                        if (rows_over) begin
                            protocol_error <= 1'b1;
                            p_reverse <= 1'b0;
                            p_group_beats <= p_beats;
                        end else if (group_full) begin
                            p_group_beats <= {2'b0, p_row_beats};
                        end else begin
                            p_group_beats <= group_fill;
                        end
                        plan <= P_SIZE;
                    end
                end

                // Size the group. The beats not yet done lie below the
                // group, so a group starts p_below beats above the command's
                // address, and each request p_offset beats above it.
                P_SIZE: begin
                    size_short <= (p_group_beats < p_remaining);
                    size_rest <= p_remaining - p_group_beats;
                    plan <= P_SPLIT;
                end

                // Take the group from the sizes registered in P_SIZE, in the
                // clock that P_REQUEST would otherwise spend
                P_SPLIT: begin
                    if (size_short) begin
                        p_left <= p_group_beats;
                        p_below <= size_rest;
                        p_offset <= size_rest;
                    end else begin
                        p_left <= p_remaining;
                        p_below <= '0;
                        p_offset <= '0;
                    end
                    plan <= P_LIMIT;
                end

                P_REQUEST: plan <= P_LIMIT;

                P_LIMIT: begin
                    p_address <= p_start + {15'd0, p_offset, 1'b0};
                    p_request_beats <= (p_left < limit_beats) ? p_left : limit_beats;
                    if (reserved)
                        plan <= P_ISSUE;
                    else
                        plan <= P_ROOM;
                end

                P_ROOM: begin
                    if (ctx_push) begin
                        reserved <= 1'b1;
                        read_started <= !p_write;
                        write_started <= p_write;
                        plan <= P_ISSUE;
                    end
                end

                P_ISSUE: begin
                    if (request_accept)
                        plan <= P_END;
                end

                P_END: begin
                    if (end_valid) begin
                        p_left <= p_left - end_beats;
                        left_zero <= (p_left == end_beats);
                        p_offset <= p_offset + end_beats;
                        plan <= P_CHECK;
                    end
                end

                P_CHECK: begin
                    if (left_zero) begin
                        p_remaining <= p_below;
                        if (below_zero)
                            plan <= P_WAIT;
                        else
                            plan <= P_SIZE;
                    end else begin
                        plan <= P_REQUEST;
                    end
                end

                default: plan <= P_WAIT;
            endcase
        end
    end

    // Write completions waiting for the receiver
    logic [2:0] writes_done;
    logic       write_finished, write_completed;

    assign write_finished = (plan == P_CHECK) && p_write && left_zero && below_zero;

    // Keep a flag beside the count, so the receiver's completion starts
    // from flip-flops. A completion needs a pending write, so the flag stays
    // set after a finish, and otherwise while two are pending or one is
    // pending and not completed.
    logic [2:0] writes_next;
    logic       writes_pending;

    assign writes_next = writes_done + {2'b0, write_finished} - {2'b0, write_completed};

    always_ff @(posedge mem_clk or posedge plan_hold) begin
        if (plan_hold) begin
            writes_done <= '0;
            writes_pending <= 1'b0;
        end else begin
            writes_done <= writes_next;
            writes_pending <= write_finished || (writes_done[2:1] != '0) ||
                              (writes_done[0] && !write_completed);
        end
    end

    // Context queue
    always_ff @(posedge mem_clk or posedge receive_hold) begin
        if (receive_hold) begin
            ctx_wr <= '0;
            ctx_rd <= '0;
        end else begin
            if (ctx_push)
                ctx_wr <= ctx_wr + 1'b1;
            if (ctx_pop)
                ctx_rd <= ctx_rd + 1'b1;
        end
    end

    always_ff @(posedge mem_clk) begin
        if (ctx_push) begin
            ctx[ctx_wr[1:0]] <= {p_write ? CONTEXT_WRITE : p_channel, p_beats,
                                 p_reverse ? p_row_beats : 6'd0, p_group_beats};
        end
    end

    // Receiver. A reversed group arrives row by row in ascending memory
    // order and is placed from its last row backwards. A new context or
    // group is set up over a few clocks, while the bus is still busy with
    // command and latency. Positions are absolute FIFO addresses, and every
    // end of row and group is flagged one beat ahead. A group starts where
    // its channel was last committed, because each channel reserves and
    // completes its bursts in order.
    typedef enum logic [2:0] {
        R_IDLE,
        R_SIZE,
        R_SPLIT,
        R_END,
        R_ROW,
        R_START,
        R_RUN
    } receive_t;

    receive_t   receive;
    logic       r_write, r_reverse;
    logic [1:0] r_channel;
    logic [7:0] r_group_beats, r_remaining, r_gb, r_below, r_group_left, r_size_rest;
    logic       r_size_short;
    logic [5:0] r_row_beats, r_row_left;
    logic [9:0] r_group_start, r_group_end, r_position, r_next_row, r_row_start;
    logic       r_group_last, r_row_last, r_last, r_final_group, r_first_row;

    // The burst's last beat is its last position. A reversed read places
    // the first row of its final group there, so it does not deliver it last.
    assign r_last = r_final_group && (r_reverse ? (r_first_row && r_row_last) : r_group_last);

    // Take read beats through a register, because the sequencer sits by
    // the pads. A second copy of the valid flag, kept apart by synthesis,
    // steps the receiver, so neither copy drives every enable of a beat.
    logic        beat_valid, beat_step;
    logic [31:0] beat_data;

    always_ff @(posedge mem_clk or posedge receive_hold) begin
        if (receive_hold)
            beat_valid <= 1'b0;
        else
            beat_valid <= read_valid;
    end

    (* keep *)
    always_ff @(posedge mem_clk or posedge receive_hold) begin
        if (receive_hold)
            beat_step <= 1'b0;
        else
            beat_step <= read_valid;
    end

    always_ff @(posedge mem_clk) begin
        beat_data <= read_data;
    end

    assign write_completed = (receive == R_RUN) && r_write && writes_pending;
    assign ctx_pop = write_completed ||
                     ((receive == R_RUN) && !r_write && beat_valid && r_group_last && r_final_group);

    always_comb begin
        resp_place = '0;
        place_pointer = r_position;
        place_data = {r_last, beat_data};
        if (write_completed) begin
            resp_place[CHANNEL_OTHER] = 1'b1;
            place_data = {1'b1, 32'd0};
        end else if (receive == R_RUN && !r_write && beat_valid) begin
            resp_place[r_channel] = 1'b1;
        end
    end

    // Write the response FIFOs from registers, and commit a clock later so
    // that every committed entry is already written. The receiver decides a
    // commit in the beat's clock and the committed end moves in the next,
    // so its own reads of the committed ends take the decided value.
    always_ff @(posedge mem_clk or posedge receive_hold) begin
        if (receive_hold) begin
            place_q <= '0;
            for (int ch = 0; ch < 3; ch++)
                resp_commit[ch] <= '0;
        end else begin
            place_q <= resp_place;
            for (int ch = 0; ch < 3; ch++)
                if (commit_strobe[ch])
                    resp_commit[ch] <= commit_value;
        end
    end

    always_comb begin
        for (int ch = 0; ch < 3; ch++)
            commit_next[ch] = commit_strobe[ch] ? commit_value : resp_commit[ch];
    end

    always_ff @(posedge mem_clk) begin
        place_pointer_q <= place_pointer[8:0];
        place_data_q <= place_data;
    end

    always_ff @(posedge mem_clk or posedge receive_hold) begin
        if (receive_hold) begin
            receive <= R_IDLE;
            r_write <= 1'b0;
            r_reverse <= 1'b0;
            r_channel <= CHANNEL_TEST;
            r_group_beats <= '0;
            r_remaining <= '0;
            r_gb <= '0;
            r_below <= '0;
            r_group_left <= '0;
            r_row_beats <= '0;
            r_row_left <= '0;
            r_group_start <= '0;
            r_group_end <= '0;
            r_position <= '0;
            r_next_row <= '0;
            r_row_start <= '0;
            r_size_short <= 1'b0;
            r_size_rest <= '0;
            r_group_last <= 1'b0;
            r_row_last <= 1'b0;
            r_final_group <= 1'b0;
            r_first_row <= 1'b0;
            commit_strobe <= '0;
            commit_value <= '0;
        end else begin
            // A forward read publishes beat by beat, and a whole group is
            // published up to its end
            commit_strobe <= '0;
            commit_value <= (!r_write && r_group_last) ? r_group_end : r_position + 1'b1;

            case (receive)
                // Load the head context on every idle clock, so that only
                // the state waits for the queue
                R_IDLE: begin
                    r_write <= (ctx_channel == CONTEXT_WRITE);
                    r_reverse <= (ctx_row_beats != '0);
                    r_channel <= (ctx_channel == CONTEXT_WRITE) ? CHANNEL_OTHER : ctx_channel;
                    r_remaining <= ctx_beats;
                    r_group_beats <= ctx_group_beats;
                    r_row_beats <= ctx_row_beats;
                    r_row_start <= commit_next[CHANNEL_OTHER];
                    if (!ctx_empty) begin
                        if (ctx_channel == CONTEXT_WRITE)
                            receive <= R_START;
                        else
                            receive <= R_SIZE;
                    end
                end

                R_SIZE: begin
                    r_size_short <= (r_group_beats < r_remaining);
                    r_size_rest <= r_remaining - r_group_beats;
                    r_group_start <= commit_next[r_channel];
                    receive <= R_SPLIT;
                end

                // Take the group from the sizes registered in R_SIZE
                R_SPLIT: begin
                    if (r_size_short) begin
                        r_gb <= r_group_beats;
                        r_below <= r_size_rest;
                    end else begin
                        r_gb <= r_remaining;
                        r_below <= '0;
                    end
                    receive <= R_END;
                end

                R_END: begin
                    r_group_end <= r_group_start + {2'd0, r_gb};
                    r_group_left <= r_gb;
                    r_group_last <= (r_gb == 8'd1);
                    r_final_group <= (r_below == '0);
                    r_row_left <= r_row_beats;
                    r_row_last <= (r_row_beats == 6'd1);
                    r_first_row <= 1'b1;
                    receive <= R_ROW;
                end

                // The first row to arrive is the last one of the group
                R_ROW: begin
                    if (r_reverse) begin
                        r_row_start <= r_group_end - {4'd0, r_row_beats};
                        r_next_row <= r_group_end - {3'd0, r_row_beats, 1'b0};
                    end else begin
                        r_row_start <= r_group_start;
                    end
                    receive <= R_START;
                end

                // The position loads from one register only, so its input
                // keeps a short multiplexer
                R_START: begin
                    r_position <= r_row_start;
                    receive <= R_RUN;
                end

                R_RUN: begin
                    if (write_completed) begin
                        commit_strobe[CHANNEL_OTHER] <= 1'b1;
                        receive <= R_IDLE;
                    end else if (!r_write && beat_step) begin
                        if (!r_reverse || r_group_last)
                            commit_strobe[r_channel] <= 1'b1;
                        if (r_reverse && r_row_last) begin
                            r_first_row <= 1'b0;
                            r_position <= r_next_row;
                            r_next_row <= r_next_row - {4'd0, r_row_beats};
                            r_row_left <= r_row_beats;
                            r_row_last <= (r_row_beats == 6'd1);
                        end else begin
                            r_position <= r_position + 1'b1;
                            r_row_left <= r_row_left - 1'b1;
                            r_row_last <= (r_row_left == 6'd2);
                        end
                        r_group_left <= r_group_left - 1'b1;
                        r_group_last <= (r_group_left == 8'd2);

                        if (r_group_last) begin
                            r_remaining <= r_below;
                            if (r_final_group)
                                receive <= R_IDLE;
                            else
                                receive <= R_SIZE;
                        end
                    end
                end

                default: receive <= R_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // The flags and remainders kept a clock ahead must match the values they
    // stand for where they are used
    always @(posedge mem_clk or posedge plan_hold) begin
        if (!plan_hold) begin
            assert (writes_pending == (writes_done != '0))
                else $error("hyperram_controller: write flag out of step with the count");
            if (plan == P_GROUP && !rows_done)
                assert (rows_less == {1'b0, p_rows_left} - {3'd0, p_row_beats})
                    else $error("hyperram_controller: next row remainder out of step");
            if (plan == P_GROUP && !group_done)
                assert (group_less == {1'b0, p_group_left} - {3'd0, p_row_beats})
                    else $error("hyperram_controller: next limit remainder out of step");
            if (plan == P_CHECK)
                assert (left_zero == (p_left == '0) && below_zero == (p_below == '0))
                    else $error("hyperram_controller: burst end flags out of step");
            if (plan == P_GROUP && rows_done && group_done)
                assert (rows_over == (p_rows_left != '0) && group_full == (p_group_left == p_limit) &&
                        group_fill == p_limit - p_group_left)
                    else $error("hyperram_controller: group search judged before it settled");
        end
    end

    // Every read beat must find its context
    always @(posedge mem_clk) begin
        if (settled && !abort && beat_valid)
            assert (receive == R_RUN && !r_write)
                else $error("hyperram_controller: read beat without a read context");
        if (ctx_push)
            assert (!ctx_full) else $error("hyperram_controller: context queue overflow");
    end
`endif

endmodule
