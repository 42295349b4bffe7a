// Record delivery with acknowledge and resend

module delivery #(
    parameter int CLOCKS_PER_US = 125,
    parameter int FRAME_RECORDS = 40,
    parameter int REFUSAL_WAIT_US = 1
) (
    input  logic        clk,
    input  logic        rst,

    // the log's numbers as last seen
    input  logic        log_valid,
    input  logic [31:0] log_start,
    input  logic [31:0] log_end,

    // runs requested from the log
    output logic        request_valid,
    input  logic        request_ready,
    output logic [31:0] request_first,
    output logic [5:0]  request_count,
    input  logic [5:0]  room,
    input  logic        queue_room,

    // reader control
    output logic        flush,
    output logic        hold,
    input  logic        refused_valid,
    output logic        refused_ready,
    input  logic [31:0] refused_first,
    input  logic [5:0]  refused_count,
    input  logic        answered,

    // frames taken by the frame builder
    input  logic        frame_valid,
    input  logic [31:0] frame_first,
    input  logic [5:0]  frame_count,

    // acknowledged number to the log
    output logic        ack_valid,
    input  logic        ack_ready,
    output logic [31:0] ack_number,

    // acknowledge and resend requests from the host
    input  logic        event_valid,
    output logic        event_ready,
    input  logic        event_resend,
    input  logic [31:0] event_number,

    input  logic [15:0] timeout_us,

    // state and events
    output logic [31:0] acked,
    output logic [31:0] send_next,
    output logic [31:0] sent_top,
    output logic        timeout_event,
    output logic        resend_event,
    output logic        ignored_event,
    output logic        refused_event
);

    typedef enum logic [1:0] {WAIT, DIFFERENCE, JUDGE, APPLY} step_t;

    logic  tracking;
    step_t step;

    // Numbers are compared by the sign of their difference, which holds
    // while they lie within 2^31 of each other. The log's own numbers lie
    // within 2^20, so their differences keep 22 bits. An event takes three steps
    // while no request is offered, so send_next holds still meanwhile.
    logic        capture;
    logic        capture_host;
    logic        resend;
    logic        refusal;
    logic [31:0] number;
    logic [5:0]  refused_run;
    logic        behind;
    logic        beyond;
    logic        forward;
    logic [3:0]  same_part;
    logic        same;
    logic        accept;
    logic        to_number;
    logic        to_acked;
    logic        progress;

    // resend timer and refusal wait in microseconds
    logic [6:0]  prescale;
    logic [15:0] elapsed;
    logic        tick;
    logic [3:0]  outstanding_part;
    logic        outstanding;
    logic        expired;
    logic        restart;
    logic        restarting;
    logic [1:0]  refusal_wait;

    // A request is offered only into known room in the request queue, so
    // every offer is taken. The room is a cycle old, which the quiet time
    // after each take covers.
    logic        request_room;
    logic        request_take;

    assign request_take = request_valid;
    assign event_ready = tracking && step == WAIT && !request_valid && !expired;
    assign capture_host = event_valid && event_ready;
    assign refused_ready = tracking && step == WAIT && !request_valid && !expired && !event_valid
                           && refused_valid;
    assign capture = capture_host || refused_ready;
    assign tick = prescale == 7'(CLOCKS_PER_US - 1);
    assign restart = restarting;
    // The equalities are judged in bytes, and an accept that moves the
    // acknowledged number is flagged as JUDGE ends, for the timer in APPLY.
    logic progressing;

    assign same = &same_part;
    assign outstanding = |outstanding_part;
    assign progress = progressing;
    assign hold = step != WAIT || expired;
    assign flush = restart || to_number || to_acked;

    // Offer the next run from registers. The offer waits three cycles after
    // every move of send_next, which is as long as its inputs take to
    // settle. A run is as long as the log allows, up to the run limit, and
    // waits until the reader has room for all of it.
    logic [5:0]  run_limit;
    logic [21:0] available;
    logic        above_start;
    logic        none_left;
    logic        few_left;
    logic [5:0]  left;
    logic [5:0]  wanted_now;
    logic [5:0]  wanted;
    logic        fits;
    logic [2:0]  quiet;
    logic        moved;
    logic        offer;
    logic [31:0] request_end;

    assign wanted_now = none_left ? 6'd0 : few_left && left < run_limit ? left : run_limit;
    assign moved = request_take || step != WAIT || restart || !tracking;
    assign offer = tracking && log_valid && quiet == '0 && !moved && !event_valid && !refused_valid
                   && !expired && refusal_wait == '0 && wanted != '0 && above_start && fits
                   && queue_room && request_room;

    always_ff @(posedge clk) begin
        available <= log_end[21:0] - send_next[21:0];
        none_left <= available[21] || available == '0;
        few_left <= available[21:6] == '0;
        left <= available[5:0];
        above_start <= $signed(send_next[21:0] - log_start[21:0]) >= 0;
        wanted <= wanted_now;
        fits <= room >= wanted_now;
        quiet <= moved ? 3'b111 : {1'b0, quiet[2:1]};
        request_room <= request_ready;
        request_valid <= !rst && offer;
        request_first <= send_next;
        request_count <= wanted;
        request_end <= send_next + {26'd0, wanted};
    end

    // The frame builder's takes move sent_top four cycles later, after the
    // end, its distance from sent_top and the sign of that distance, each
    // in a cycle of its own.
    logic        frame_seen;
    logic        frame_measured;
    logic        frame_judged;
    logic        frame_later;
    logic [31:0] frame_end;
    logic [21:0] frame_ahead;

    always_ff @(posedge clk) begin
        frame_seen <= !rst && frame_valid;
        frame_measured <= !rst && frame_seen;
        frame_judged <= !rst && frame_measured;
        frame_end <= frame_valid ? frame_first + {26'd0, frame_count} : frame_end;
        frame_ahead <= frame_end[21:0] - sent_top[21:0];
        frame_later <= !frame_ahead[21] && frame_ahead != '0;
    end

    // The delivery halts a cycle after the log's numbers go, from a flop,
    // to keep the status flag off the reset of every register below. No
    // request is offered in that cycle, because the offer looks at the flag
    // itself.
    logic halt;

    always_ff @(posedge clk)
        halt <= rst || !log_valid;

    always_ff @(posedge clk) begin
        if (halt) begin
            tracking <= 1'b0;
            to_number <= 1'b0;
            to_acked <= 1'b0;
            restarting <= 1'b0;
            step <= WAIT;
            prescale <= '0;
            elapsed <= '0;
            outstanding_part <= '0;
            expired <= 1'b0;
            refusal_wait <= '0;
            run_limit <= 6'(FRAME_RECORDS);
        end else if (!tracking) begin
            // start from the oldest record that the log holds
            tracking <= 1'b1;
            send_next <= log_start;
            sent_top <= log_start;
        end else begin
            // A time-out restarts the runs from a flop, a clock after it
            // expired. Nothing is captured or offered while it is expired.
            restarting <= step == WAIT && expired && !request_valid && !restarting;
            prescale <= tick ? 7'd0 : prescale + 1'b1;
            for (int part = 0; part < 4; part++)
                outstanding_part[part] <= acked[8*part +: 8] != sent_top[8*part +: 8];
            expired <= outstanding && elapsed >= timeout_us && !restart && !progress;
            if (progress || restart || !outstanding)
                elapsed <= '0;
            else if (tick && !expired)
                elapsed <= elapsed + 1'b1;
            if (tick && refusal_wait != '0)
                refusal_wait <= refusal_wait - 1'b1;

            // A refused run is tried again at half its length, so the
            // readable records ahead of one that is not still go out. Each
            // run answered in full doubles the limit back towards a frame.
            if (step == APPLY && refusal)
                run_limit <= refused_run > 6'd1 ? refused_run >> 1 : 6'd1;
            else if (answered)
                run_limit <= run_limit >= 6'(FRAME_RECORDS / 2) ? 6'(FRAME_RECORDS) : run_limit << 1;

            if (frame_judged && frame_later)
                sent_top <= frame_end;

            if (request_take)
                send_next <= request_end;
            else if (to_number)
                send_next <= number;
            else if (to_acked || restart)
                send_next <= acked;

            // The fields follow the offers in every waiting cycle, so only
            // the step waits for the capture. A refusal is taken only while
            // no event is offered. The moves of send_next are set only for
            // APPLY, so they need no step decode.
            to_number <= 1'b0;
            to_acked <= 1'b0;
            case (step)
                WAIT: begin
                    number <= event_valid ? event_number : refused_first;
                    refused_run <= refused_count;
                    resend <= event_valid && event_resend;
                    refusal <= !event_valid;
                    if (capture)
                        step <= DIFFERENCE;
                end

                DIFFERENCE: begin
                    behind <= $signed(number - acked) < 0;
                    beyond <= $signed(sent_top - number) < 0;
                    forward <= $signed(send_next - number) < 0;
                    for (int part = 0; part < 4; part++)
                        same_part[part] <= number[8*part +: 8] == acked[8*part +: 8];
                    step <= JUDGE;
                end

                // A refused run is asked for again from its first record,
                // or from the oldest unacknowledged one if that is later.
                JUDGE: begin
                    accept <= !refusal && !behind && !beyond;
                    to_number <= refusal ? !behind : !behind && !beyond && (resend || forward);
                    to_acked <= behind && (resend || refusal);
                    step <= APPLY;
                end

                default: begin
                    if (refusal)
                        refusal_wait <= 2'(REFUSAL_WAIT_US);
                    step <= WAIT;
                end
            endcase
        end
    end

    // The acknowledged number has an enable of its own, from a flag of the
    // accept set with the judgement, to keep the step decode off its flops.
    logic accepting;

    always_ff @(posedge clk) begin
        accepting <= !rst && log_valid && tracking && step == JUDGE && !refusal && !behind && !beyond;
        progressing <= !halt && tracking && step == JUDGE && !refusal && !behind && !beyond && !same;
        if (!rst && log_valid && (!tracking || accepting))
            acked <= tracking ? number : log_start;
    end

    // pass the acknowledged number to the log whenever it moves
    logic ack_due;

    always_ff @(posedge clk) begin
        if (rst || !log_valid || !tracking)
            ack_due <= 1'b0;
        else if (progress)
            ack_due <= 1'b1;
        else if (ack_valid && ack_ready)
            ack_due <= 1'b0;
    end

    assign ack_valid = ack_due;
    assign ack_number = acked;

    logic unused;
    assign unused = ^log_end[31:22];

    // count time-outs, resend requests, numbers out of range and refusals
    always_ff @(posedge clk) begin
        timeout_event <= !rst && restart;
        resend_event <= !rst && tracking && step == APPLY && resend;
        ignored_event <= !rst && tracking && step == APPLY && !refusal && !accept && !to_acked;
        refused_event <= !rst && tracking && step == APPLY && refusal;
    end

endmodule
