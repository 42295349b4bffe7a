// Line numbering and FIFO writer

module link_writer #(
    parameter int DESC_DEPTH_LOG2 = 4,
    parameter int PIXEL_DEPTH_LOG2 = 10,
    parameter int DRAIN_LIMIT = 2048
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [6:0]  crc_limit,

    // framer
    input  logic        pixel_valid,
    input  logic        pixel_first,
    input  logic        pixel_last,
    input  logic [31:0] pixel_data,
    input  logic        verdict_valid,
    input  logic        verdict_good,
    input  logic        verdict_last,
    input  logic        verdict_mirror,
    input  logic [15:0] verdict_swath,
    input  logic [31:0] verdict_line,
    input  logic [19:0] verdict_row,
    input  logic [7:0]  verdict_die,
    input  logic        framing_loss,

    // FIFO write sides
    output logic        pixel_push,
    output logic [32:0] pixel_entry,
    input  logic [PIXEL_DEPTH_LOG2:0] pixel_level,
    output logic        desc_push,
    output logic [89:0] desc_entry,
    input  logic [DESC_DEPTH_LOG2:0] desc_level,
    input  logic        fifo_in_reset,

    // loss report, raised once the FIFOs are drained
    output logic        loss,
    output logic [4:0]  loss_cause,

    // status and counter events
    output logic        swath_open,
    output logic [31:0] last_line,
    output logic [6:0]  crc_window,
    output logic        event_line,
    output logic        event_crc_fail,
    output logic        event_dropped,
    output logic        event_swath,
    output logic [7:0]  event_missing
);

    localparam int DESC_DEPTH = 1 << DESC_DEPTH_LOG2;
    localparam int PIXEL_DEPTH = 1 << PIXEL_DEPTH_LOG2;
    localparam int CAUSE_FRAMING = 0;
    localparam int CAUSE_BACKWARD = 1;
    localparam int CAUSE_GAP = 2;
    localparam int CAUSE_CRC = 3;
    localparam int CAUSE_OVERFLOW = 4;

    typedef enum logic [2:0] {
        RUN       = 3'd0,
        FLUSH_OLD = 3'd1,
        FLUSH_NEW = 3'd2,
        DRAIN     = 3'd3,
        LOST      = 3'd4
    } state_t;

    state_t state;

    // numbering state of the last placed line
    logic        have_good;
    logic [31:0] last_number;
    logic [19:0] last_row;
    logic [15:0] last_swath;
    logic [7:0]  last_die;
    logic        last_mirror;

    // line receiving pixels and line waiting for its verdict
    logic        new_active, new_admitted;
    logic        old_valid, old_admitted, old_complete;
    logic        room, space;
    logic        pixel_want;
    logic        overflow, overflowed, drained;

    // Judge the room in both FIFOs from registered levels, a clock late, so
    // the FIFO pointer logic stays out of the push path. The margins cover
    // that clock. A line enters only with room for its own descriptor and
    // the one still owed, so a descriptor push never meets a full FIFO.
    // An overflow raises the loss a clock later, and no word is pushed in
    // that clock, to keep the FIFO levels out of the loss decision.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            room <= 1'b0;
            space <= 1'b0;
            drained <= 1'b0;
            overflowed <= 1'b0;
        end else begin
            room <= desc_level <= (DESC_DEPTH_LOG2 + 1)'(DESC_DEPTH - 4);
            space <= pixel_level <= (PIXEL_DEPTH_LOG2 + 1)'(PIXEL_DEPTH - 8);
            drained <= pixel_level == '0 && desc_level == '0;
            overflowed <= overflow;
        end
    end

    assign pixel_want = pixel_valid && state == RUN && !fifo_in_reset && !overflowed
                      && (pixel_first ? room : new_admitted);
    assign pixel_push = pixel_want && space;
    assign pixel_entry = {pixel_first, pixel_data};
    assign overflow = (pixel_want && !space)
                    || (pixel_valid && pixel_first && state == RUN && !fifo_in_reset && !room);

    // verdict, first stage
    // The framer holds the verdict and the judged header until the next
    // frame ends, so both stages read them without copies.
    logic        judge;
    logic        judge_good, judge_last, judge_mirror;
    logic [31:0] judge_line;
    logic [19:0] judge_row;
    logic [15:0] judge_swath;
    logic [7:0]  judge_die;
    logic [32:0] judge_ahead;
    logic        judge_same;
    logic [31:0] guess_number;
    logic [19:0] guess_row;

    assign judge_good = verdict_good;
    assign judge_last = verdict_last;
    assign judge_mirror = verdict_mirror;
    assign judge_line = verdict_line;
    assign judge_row = verdict_row;
    assign judge_swath = verdict_swath;
    assign judge_die = verdict_die;

    // step the row down on a mirrored swath and up otherwise
    assign guess_number = last_number + 1'b1;
    assign guess_row = last_row + (last_mirror ? 20'hFFFFF : 20'd1);

    // The guess holds only within one swath number, so the swath compare is
    // registered with the step from the guess.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            judge <= 1'b0;
            judge_ahead <= '0;
            judge_same <= 1'b0;
        end else begin
            judge <= verdict_valid && old_valid && state == RUN;
            if (verdict_valid) begin
                judge_ahead <= {1'b0, verdict_line} - {1'b0, guess_number};
                judge_same <= verdict_swath == last_swath;
            end
        end
    end

    // verdict, second stage: compare with the guess and the CRC window
    logic        decide;
    logic        behind, jump;
    logic [7:0]  missing;
    logic        judge_fail;
    logic [6:0]  window_next;
    logic        window_over, over_ahead, jump_ahead, decide_loss;
    logic [63:0] window_bits;

    // The window can only step by one, so its three possible compares with
    // the limit are registered ahead. The window moves only when a line is
    // placed, long before the next verdict.
    logic window_up_over, window_over_now, window_down_over;

    always_ff @(posedge clk) begin
        window_up_over <= 7'(crc_window + 1'b1) > crc_limit;
        window_over_now <= crc_window > crc_limit;
        window_down_over <= 7'(crc_window - 1'b1) > crc_limit;
    end

    assign judge_fail = !judge_good;
    assign jump_ahead = !judge_ahead[32] && (judge_ahead[31:7] != '0 || (judge_ahead[6] && judge_ahead[5:0] != '0));
    assign over_ahead = judge_fail == window_bits[63] ? window_over_now
                      : judge_fail ? window_up_over : window_down_over;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decide <= 1'b0;
            behind <= 1'b0;
            jump <= 1'b0;
            missing <= '0;
            window_next <= '0;
            window_over <= 1'b0;
            decide_loss <= 1'b0;
        end else begin
            decide <= judge && state == RUN;
            behind <= judge_same && judge_ahead[32];
            jump <= judge_same && jump_ahead;
            missing <= (have_good && judge_good && judge_same && !judge_ahead[32] && judge_ahead[31:7] == '0)
                       ? judge_ahead[7:0] : 8'd0;
            window_next <= crc_window + judge_fail - window_bits[63];
            window_over <= over_ahead;
            decide_loss <= over_ahead
                           || (judge_good && have_good && judge_same && (judge_ahead[32] || jump_ahead));
        end
    end

    // Raise a loss. The verdict's own loss was decided a clock earlier with
    // the same header and numbering state, so the transition need not wait
    // for the cause bits.
    logic       loss_now;
    logic [4:0] cause_now;

    always_comb begin
        cause_now = '0;
        cause_now[CAUSE_FRAMING] = framing_loss;
        cause_now[CAUSE_OVERFLOW] = overflowed;
        cause_now[CAUSE_CRC] = decide && window_over;
        cause_now[CAUSE_BACKWARD] = decide && !window_over && judge_good && have_good && behind;
        cause_now[CAUSE_GAP] = decide && !window_over && judge_good && have_good && jump;
        loss_now = state == RUN && (framing_loss || overflowed || (decide && decide_loss));
    end

    // Build every descriptor from one set of fields. A good line and a line
    // that cannot be placed keep their own header, a failed or lost line
    // follows the last placed one. Bits 95 to 90 are zero and not kept.
    // Bit 89 marks the line that starts a swath, so that the px side can
    // tell it from a later line of a swath that a px reset cut.
    logic        place, flush_old, flush_new;
    logic        from_guess;
    logic [31:0] desc_number;
    logic [19:0] desc_row;
    logic        starts_swath;

    // A line is placed unless its own verdict loses the link. A loss from
    // the framing or an overflow in the same clock follows it, so the loss
    // decision stays out of the placing.
    assign place = decide && state == RUN && !decide_loss;
    assign flush_old = state == FLUSH_OLD && have_good && old_valid && old_admitted && !fifo_in_reset;
    assign flush_new = state == FLUSH_NEW && have_good && new_active && new_admitted && !fifo_in_reset;
    // A flush state always takes the guess. Only a flush pushes or places
    // in those states, so the FIFO reset need not reach the selection.
    assign from_guess = state != RUN || (!judge_good && have_good);
    assign desc_number = from_guess ? guess_number : judge_line;
    assign desc_row = from_guess ? guess_row : judge_row;
    assign starts_swath = place && judge_good && (!have_good || !judge_same);

    // The numbering moves with a placed line that follows a good one and
    // with a flushed line, always to the number and row of the entry.
    logic number_write;

    assign number_write = place ? judge_good || have_good : flush_old;

    logic [11:0] drain_count;
    logic [3:0]  drain_quiet;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= RUN;
            have_good <= 1'b0;
            last_number <= '0;
            last_row <= '0;
            last_swath <= '0;
            last_die <= '0;
            last_mirror <= 1'b0;
            new_active <= 1'b0;
            new_admitted <= 1'b0;
            old_valid <= 1'b0;
            old_admitted <= 1'b0;
            old_complete <= 1'b0;
            desc_push <= 1'b0;
            desc_entry <= '0;
            crc_window <= '0;
            window_bits <= '0;
            loss <= 1'b0;
            loss_cause <= '0;
            drain_count <= '0;
            drain_quiet <= '0;
            event_line <= 1'b0;
            event_crc_fail <= 1'b0;
            event_dropped <= 1'b0;
            event_swath <= 1'b0;
            event_missing <= '0;
        end else begin
            desc_push <= 1'b0;
            event_line <= 1'b0;
            event_crc_fail <= 1'b0;
            event_dropped <= 1'b0;
            event_swath <= 1'b0;
            event_missing <= '0;

            // follow the lines through the FIFO
            if (pixel_valid && pixel_first) begin
                new_active <= 1'b1;
                new_admitted <= pixel_push;
            end
            if (pixel_valid && pixel_last) begin
                new_active <= 1'b0;
                old_valid <= 1'b1;
                old_admitted <= (new_admitted || pixel_first) && pixel_push;
                old_complete <= (new_admitted || pixel_first) && pixel_push;
            end
            // place the judged line
            if (decide && state == RUN) begin
                crc_window <= window_next;
                window_bits <= {window_bits[62:0], judge_fail};
                event_crc_fail <= judge_fail;
                event_swath <= judge_last;
            end

            if (number_write) begin
                last_number <= desc_number;
                last_row <= desc_row;
            end

            if (place) begin
                old_valid <= 1'b0;
                event_missing <= missing;
                event_dropped <= !old_admitted || (judge_fail && !have_good);
                if (old_admitted) begin
                    desc_push <= 1'b1;
                    event_line <= 1'b1;
                end
                if (judge_good || have_good)
                    have_good <= !judge_last;
                if (judge_good) begin
                    last_swath <= judge_swath;
                    last_die <= judge_die;
                    last_mirror <= judge_mirror;
                end
            end

            // The entry is rebuilt every clock, so the loss decision does
            // not reach a clock enable of its 90 flops. Only the entry of a
            // clock with a push is written into the FIFO.
            desc_entry <= {starts_swath, place ? missing : 8'd0, !place, place && judge_last,
                           !flush_new && old_complete, place && judge_good,
                           from_guess ? last_mirror : judge_mirror,
                           from_guess ? last_die : judge_die,
                           from_guess ? last_swath : judge_swath,
                           desc_row, desc_number};

            // A loss flushes a lost descriptor for every line that has its
            // first word in the FIFO, unless the swath has no good line yet,
            // then waits for the px side to drain both FIFOs before the
            // domain reset empties them.
            case (state)
                RUN: begin
                    if (loss_now) begin
                        state <= FLUSH_OLD;
                        loss_cause <= cause_now;
                    end
                end

                FLUSH_OLD: begin
                    if (flush_old) begin
                        desc_push <= 1'b1;
                        event_line <= 1'b1;
                    end
                    old_valid <= 1'b0;
                    state <= FLUSH_NEW;
                end

                FLUSH_NEW: begin
                    if (flush_new) begin
                        desc_push <= 1'b1;
                        event_line <= 1'b1;
                    end
                    new_active <= 1'b0;
                    new_admitted <= 1'b0;
                    drain_count <= '0;
                    drain_quiet <= '0;
                    state <= DRAIN;
                end

                // The block RAM FIFO holds two words past its level, so both
                // levels must stay empty for a while before the reset.
                DRAIN: begin
                    drain_count <= drain_count + 1'b1;
                    if (drained)
                        drain_quiet <= drain_quiet + 1'b1;
                    else
                        drain_quiet <= '0;
                    if (drain_quiet == 4'd15 || drain_count == 12'(DRAIN_LIMIT - 1))
                        state <= LOST;
                end

                LOST: loss <= 1'b1;

                default: state <= LOST;
            endcase

            // a FIFO reset empties both FIFOs, so no descriptor is owed
            if (fifo_in_reset) begin
                new_admitted <= 1'b0;
                old_admitted <= 1'b0;
            end
        end
    end

    assign swath_open = have_good;
    assign last_line = last_number;

endmodule
