// HyperRAM configuration and read-capture training

module hyperram_train #(
    parameter int DEVICES = 1,
    parameter logic [23:0] PATTERN_ADDRESS = 24'd174
) (
    input  logic clk,
    input  logic rst,

    input  logic                  powered,
    input  logic                  start,
    input  logic [16*DEVICES-1:0] cr0,
    input  logic [7:0]            eye_min,
    input  logic [7:0]            edge_min,

    // sequencer port
    output logic        request_valid,
    input  logic        request_accept,
    output logic [1:0]  request_kind,
    output logic [23:0] request_address,
    output logic [7:0]  request_beats,
    output logic        request_device,
    output logic [15:0] register_data,
    output logic [31:0] write_beat,
    input  logic        write_pop,
    input  logic        end_valid,

    // captured samples
    input  logic        reference_strobe,
    input  logic [7:0]  dq_q0,
    input  logic [7:0]  dq_q1,
    input  logic        rwds_q0,
    input  logic        rwds_q1,

    // input delays of the bus
    output logic        delay_load_n,
    output logic        delay_move,

    // results
    output logic [16*DEVICES-1:0] cr0_applied,
    output logic                  active,
    output logic                  ready,
    output logic                  failed,
    output logic [6:0]            delay,
    output logic [3*DEVICES-1:0]  capture_offset,
    output logic [7*DEVICES-1:0]  eye_start,
    output logic [8*DEVICES-1:0]  eye_width,
    output logic [3*DEVICES-1:0]  eye_offset,
    output logic [6:0]            shared_start,
    output logic [7:0]            shared_width
);

    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_REGISTER = 2'd2;
    localparam logic [23:0] CR0_ADDRESS = 24'h000800;
    localparam logic [7:0] PATTERN_BEATS = 8'd8;
    localparam logic [5:0] SETTLE = 6'd8;
    localparam logic [5:0] DRAIN = 6'd24;

    typedef enum logic [4:0] {
        WAIT_POWER,
        CONFIG,
        CONFIG_WAIT,
        PATTERN,
        PATTERN_WAIT,
        SWEEP_LOAD,
        SWEEP_SETTLE,
        READ,
        READ_WAIT,
        READ_DRAIN,
        EVALUATE,
        UPDATE,
        BEST,
        STEP,
        CHOOSE,
        APPLY_LOAD,
        APPLY_STEP,
        APPLY_GAP,
        DONE
    } state_t;

    state_t state;
    logic   dev;
    logic [6:0] tap;
    logic [5:0] wait_count;
    logic       waiting;
    logic   pending;
    logic [2:0] beat_index;

`ifndef SYNTHESIS
    // Check the registered flags only after the first reset, because they
    // start unknown
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge rst)
        reset_seen <= 1'b1;
`endif

    // Pattern byte j: an odd multiplier makes every shift of the sequence
    // differ from itself in every byte
    function automatic logic [7:0] pattern_byte(input logic [4:0] j);
        logic [7:0] index;
        index = 8'(j);
        return (index << 5) + (index << 2) + index + 8'd90;
    endfunction

    // Beats and expected pairs come from constant tables, because the
    // pattern arithmetic on a variable index would cost carry chains
    logic [31:0] beat_table [8];
    logic [15:0] pair_table [16];

    always_comb begin
        for (int i = 0; i < 8; i++)
            for (int b = 0; b < 4; b++)
                beat_table[i][8*b +: 8] = pattern_byte(5'(4*i + b));
        for (int i = 0; i < 16; i++)
            pair_table[i] = {pattern_byte(5'(2*i + 1)), pattern_byte(5'(2*i))};
    end


    // Hold the current beat in a register, because the sequencer adds its
    // own multiplexer before the pads
    logic [2:0] beat_next;

    assign beat_next = (state == PATTERN) ? 3'd0 : beat_index + {2'd0, write_pop};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            beat_index <= '0;
            write_beat <= beat_table[0];
        end else begin
            beat_index <= beat_next;
            write_beat <= beat_table[beat_next];
        end
    end

    // Requests to the sequencer, set from flip-flops as each request state
    // is entered and held until it is accepted. The state moves on a clock
    // after the accept, which only shortens the wait for the end that
    // follows, so training keeps its clock count.
    logic request_config, accepted;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            accepted <= 1'b0;
        else
            accepted <= request_accept;
    end

    assign request_address = request_config ? CR0_ADDRESS : PATTERN_ADDRESS;
    assign request_beats = PATTERN_BEATS;
    assign request_device = dev;
    assign register_data = cr0[16*dev +: 16];

    // Compare every capture offset at once
    logic [3:0]  reference_index;
    logic [5:0]  line_strobe;
    logic [15:0] line_pair [6];
    logic [7:0]  sample_q0, sample_q1, sample_q1_prev;
    logic        sample_r0, sample_r1, sample_r1_prev;
    logic [7:0]  mismatch;

    // The expected pair of the next strobe waits in a register
    logic [15:0] next_pair;

    always_comb begin
        line_strobe[0] = reference_strobe;
        line_pair[0] = next_pair;
    end

    // Offset o reads its first byte at half-clock o after the reference.
    // The samples are copied here first, so the compare is a clock later
    // and takes the strobe and pair one place further down the line. Each
    // byte is compared in one clock and the offset judged in the next, and
    // the misses are registered again before they join the mismatch, all
    // well inside the drain that follows every read.
    logic [7:0] offset_miss, offset_miss_q, low_match, high_match, strobe_ok, judged;

    always_ff @(posedge clk) begin
        for (int o = 0; o < 8; o++) begin
            int k;
            logic odd;
            logic [7:0] first, second;
            logic rwds_first, rwds_second;
            odd = (o % 2) == 1;
            k = o / 2 + o % 2;
            first = odd ? sample_q1_prev : sample_q0;
            second = odd ? sample_q0 : sample_q1;
            rwds_first = odd ? sample_r1_prev : sample_r0;
            rwds_second = odd ? sample_r0 : sample_r1;
            low_match[o] <= (first == line_pair[k + 1][7:0]);
            high_match[o] <= (second == line_pair[k + 1][15:8]);
            strobe_ok[o] <= rwds_first && !rwds_second;
            judged[o] <= line_strobe[k + 1];
        end
    end

    assign offset_miss = judged & ~(low_match & high_match & strobe_ok);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reference_index <= '0;
            next_pair <= '0;
            line_strobe[5:1] <= '0;
            for (int k = 1; k < 6; k++)
                line_pair[k] <= '0;
            sample_q0 <= '0;
            sample_q1 <= '0;
            sample_q1_prev <= '0;
            sample_r0 <= 1'b0;
            sample_r1 <= 1'b0;
            sample_r1_prev <= 1'b0;
            offset_miss_q <= '0;
            mismatch <= '0;
        end else begin
            offset_miss_q <= offset_miss;
            sample_q0 <= dq_q0;
            sample_q1 <= dq_q1;
            sample_q1_prev <= sample_q1;
            sample_r0 <= rwds_q0;
            sample_r1 <= rwds_q1;
            sample_r1_prev <= sample_r1;
            line_strobe[5:1] <= line_strobe[4:0];
            for (int k = 1; k < 6; k++)
                line_pair[k] <= line_pair[k-1];
            if (state == READ) begin
                reference_index <= '0;
                next_pair <= pair_table[0];
                mismatch <= '0;
            end else begin
                if (reference_strobe) begin
                    reference_index <= reference_index + 1'b1;
                    next_pair <= pair_table[reference_index + 1'b1];
                end
                mismatch <= mismatch | offset_miss_q;
            end
        end
    end

    // First passing offset of this read
    logic       read_pass;
    logic [2:0] read_offset;

    // Encode from a copy of the mismatch, which is final long before
    // EVALUATE
    logic [7:0] mismatch_seen;

    always_ff @(posedge clk) begin
        mismatch_seen <= mismatch;
    end

    always_comb begin
        read_pass = 1'b0;
        read_offset = '0;
        for (int o = 7; o >= 0; o--) begin
            if (!mismatch_seen[o]) begin
                read_pass = 1'b1;
                read_offset = 3'(o);
            end
        end
    end

    // Eye tracking for the bus
    logic [DEVICES-1:0]   tap_pass, tap_same;
    logic [3*DEVICES-1:0] tap_offset;
    logic [7:0]           bus_width, best_bus_width;
    logic [6:0]           bus_start, best_bus_start;
    logic [3*DEVICES-1:0] bus_offset, best_bus_offset;
    logic                 read_pass_q;
    logic [2:0]           read_offset_q;

    // Register the result of each read, final long before EVALUATE. The
    // widths only change in SWEEP_LOAD, UPDATE and BEST, so their compares
    // are also taken from registers in UPDATE.
    logic bus_running, bus_reaches, best_empty;

    always_ff @(posedge clk) begin
        read_pass_q <= read_pass;
        read_offset_q <= read_offset;
        bus_running <= (bus_width != '0);
        bus_reaches <= (bus_width >= best_bus_width);
        best_empty <= (best_bus_width == '0);
    end

    // A run grows while every device passes with the offset it started with
    logic [7:0] next_bus_width;
    logic       bus_grows, bus_restart, bus_wider;

    assign bus_grows = &tap_pass && bus_running && &tap_same;

    // Decide in UPDATE whether the grown run will be the widest, without the
    // increment: width + 1 beats the best exactly when width reaches it
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            bus_wider <= 1'b0;
        else if (state == UPDATE)
            bus_wider <= bus_grows ? bus_reaches : (&tap_pass && best_empty);
    end

    always_comb begin
        bus_restart = 1'b0;
        if (bus_grows) begin
            next_bus_width = bus_width + 1'b1;
        end else if (&tap_pass) begin
            next_bus_width = 8'd1;
            bus_restart = 1'b1;
        end else begin
            next_bus_width = '0;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tap_pass <= '0;
            tap_same <= '0;
            tap_offset <= '0;
            bus_width <= '0;
            bus_start <= '0;
            bus_offset <= '0;
            best_bus_width <= '0;
            best_bus_start <= '0;
            best_bus_offset <= '0;
        end else if (state == SWEEP_LOAD) begin
            bus_width <= '0;
            best_bus_width <= '0;
        end else if (state == EVALUATE) begin
            tap_pass[dev] <= read_pass_q;
            tap_offset[3*dev +: 3] <= read_offset_q;
            tap_same[dev] <= (read_offset_q == bus_offset[3*dev +: 3]);
        end else if (state == UPDATE) begin
            bus_width <= next_bus_width;
            if (bus_restart) begin
                bus_start <= tap;
                bus_offset <= tap_offset;
            end
        end else if (state == BEST) begin
            // Keep the widest run, one clock after the runs grow
            if (bus_wider) begin
                best_bus_width <= bus_width;
                best_bus_start <= bus_start;
                best_bus_offset <= bus_offset;
            end
        end
    end

    // Eye tracking per device. A bus with one device has its own eye.
    if (DEVICES == 1) begin : g_single
        assign eye_width = best_bus_width;
        assign eye_start = best_bus_start;
        assign eye_offset = best_bus_offset;
    end else begin : g_shared
        logic [8*DEVICES-1:0] run_width, next_width;
        logic [7*DEVICES-1:0] run_start;
        logic [3*DEVICES-1:0] run_offset;
        logic [DEVICES-1:0]   restart, run_wider, run_same, run_running, run_reaches, eye_empty;

        always_ff @(posedge clk) begin
            for (int d = 0; d < DEVICES; d++) begin
                run_running[d] <= (run_width[8*d +: 8] != '0);
                run_reaches[d] <= (run_width[8*d +: 8] >= eye_width[8*d +: 8]);
                eye_empty[d] <= (eye_width[8*d +: 8] == '0);
            end
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                run_same <= '0;
            else if (state == EVALUATE)
                run_same[dev] <= (read_offset_q == run_offset[3*dev +: 3]);
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                run_wider <= '0;
            end else if (state == UPDATE) begin
                for (int d = 0; d < DEVICES; d++)
                    run_wider[d] <= (tap_pass[d] && !restart[d]) ? run_reaches[d] : (tap_pass[d] && eye_empty[d]);
            end
        end

        always_comb begin
            for (int d = 0; d < DEVICES; d++) begin
                restart[d] = 1'b0;
                if (tap_pass[d] && run_running[d] && run_same[d]) begin
                    next_width[8*d +: 8] = run_width[8*d +: 8] + 1'b1;
                end else if (tap_pass[d]) begin
                    next_width[8*d +: 8] = 8'd1;
                    restart[d] = 1'b1;
                end else begin
                    next_width[8*d +: 8] = '0;
                end
            end
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                run_width <= '0;
                run_start <= '0;
                run_offset <= '0;
                eye_offset <= '0;
                eye_start <= '0;
                eye_width <= '0;
            end else if (state == SWEEP_LOAD) begin
                run_width <= '0;
                eye_width <= '0;
            end else if (state == UPDATE) begin
                for (int d = 0; d < DEVICES; d++) begin
                    run_width[8*d +: 8] <= next_width[8*d +: 8];
                    if (restart[d]) begin
                        run_start[7*d +: 7] <= tap;
                        run_offset[3*d +: 3] <= tap_offset[3*d +: 3];
                    end
                end
            end else if (state == BEST) begin
                for (int d = 0; d < DEVICES; d++) begin
                    if (run_wider[d]) begin
                        eye_width[8*d +: 8] <= run_width[8*d +: 8];
                        eye_start[7*d +: 7] <= run_start[7*d +: 7];
                        eye_offset[3*d +: 3] <= run_offset[3*d +: 3];
                    end
                end
            end
        end

`ifndef SYNTHESIS
        always @(posedge clk or posedge rst) begin
            if (!rst && reset_seen && state == UPDATE)
                for (int d = 0; d < DEVICES; d++)
                    assert (run_same[d] == (tap_offset[3*d +: 3] == run_offset[3*d +: 3]) &&
                            run_running[d] == (run_width[8*d +: 8] != '0) &&
                            run_reaches[d] == (run_width[8*d +: 8] >= eye_width[8*d +: 8]) &&
                            eye_empty[d] == (eye_width[8*d +: 8] == '0))
                        else $error("hyperram_train: registered device run compares out of step");
        end
`endif
    end

    assign shared_start = best_bus_start;

    // Steps from the centre of the eye to the first failing step above it,
    // the end of the DELAYF range counting as a failing step. Only this side
    // is checked, because the centre is rounded down and the failing step
    // below is always at least as far.
    // The edge is the rounded-up half of the width, so it falls short of
    // EDGE_MIN exactly when the width is below twice EDGE_MIN less one. The
    // limits are set up from the settings ahead of CHOOSE, which then needs
    // only two compares side by side.
    logic [8:0] edge_limit;
    logic       edge_short, width_short;

    always_ff @(posedge clk) begin
        edge_limit <= (edge_min == '0) ? '0 : {edge_min, 1'b0} - 9'd1;
    end

    assign edge_short = ({1'b0, best_bus_width} < edge_limit);
    assign width_short = (best_bus_width < eye_min);
    assign shared_width = best_bus_width;

    // Compare the tap a clock ahead. It only moves in BEST and APPLY_STEP,
    // and is never compared in the clock after it moves.
    logic tap_last, tap_reached;

    always_ff @(posedge clk) begin
        tap_last <= (tap == 7'd127);
        tap_reached <= (tap == delay);
    end

    // Count every wait down in any state and load it where a wait starts.
    // Only the waiting states look at it, each is entered through a load,
    // and every other state finds it at zero.
    logic wait_settle, wait_drain;

    assign wait_settle = (state == SWEEP_LOAD) || (state == BEST && !tap_last) || (state == CHOOSE) ||
                         (state == APPLY_STEP && tap_reached);
    assign wait_drain = (state == READ_WAIT);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            wait_count <= '0;
            waiting <= 1'b0;
        end else if (wait_settle) begin
            wait_count <= SETTLE;
            waiting <= 1'b1;
        end else if (wait_drain) begin
            wait_count <= DRAIN;
            waiting <= 1'b1;
        end else if (waiting) begin
            wait_count <= wait_count - 1'b1;
            waiting <= (wait_count != 6'd1);
        end
    end

    // Sequence
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= WAIT_POWER;
            dev <= 1'b0;
            tap <= '0;
            pending <= 1'b0;
            active <= 1'b1;
            ready <= 1'b0;
            failed <= 1'b0;
            delay <= '0;
            capture_offset <= '0;
            delay_load_n <= 1'b1;
            delay_move <= 1'b0;
            cr0_applied <= {DEVICES{16'h8F1F}};
            request_valid <= 1'b0;
            request_kind <= KIND_READ;
            request_config <= 1'b0;
        end else begin
            delay_move <= 1'b0;
            if (start)
                pending <= 1'b1;
            if (request_accept)
                request_valid <= 1'b0;

            case (state)
                WAIT_POWER: begin
                    dev <= 1'b0;
                    if (powered) begin
                        state <= CONFIG;
                        request_valid <= 1'b1;
                        request_kind <= KIND_REGISTER;
                        request_config <= 1'b1;
                    end
                end

                CONFIG: begin
                    active <= 1'b1;
                    pending <= 1'b0;
                    if (accepted)
                        state <= CONFIG_WAIT;
                end

                CONFIG_WAIT: begin
                    if (end_valid) begin
                        cr0_applied[16*dev +: 16] <= cr0[16*dev +: 16];
                        request_valid <= 1'b1;
                        if (32'(dev) == DEVICES - 1) begin
                            dev <= 1'b0;
                            state <= PATTERN;
                            request_kind <= KIND_WRITE;
                            request_config <= 1'b0;
                        end else begin
                            dev <= 1'b1;
                            state <= CONFIG;
                        end
                    end
                end

                PATTERN: begin
                    if (accepted)
                        state <= PATTERN_WAIT;
                end

                PATTERN_WAIT: begin
                    if (end_valid) begin
                        if (32'(dev) == DEVICES - 1) begin
                            dev <= 1'b0;
                            state <= SWEEP_LOAD;
                        end else begin
                            dev <= 1'b1;
                            state <= PATTERN;
                            request_valid <= 1'b1;
                        end
                    end
                end

                SWEEP_LOAD: begin
                    delay_load_n <= 1'b0;
                    tap <= '0;
                    state <= SWEEP_SETTLE;
                end

                SWEEP_SETTLE: begin
                    delay_load_n <= 1'b1;
                    if (!waiting) begin
                        state <= READ;
                        request_valid <= 1'b1;
                        request_kind <= KIND_READ;
                    end
                end

                READ: begin
                    if (accepted)
                        state <= READ_WAIT;
                end

                READ_WAIT: begin
                    if (end_valid)
                        state <= READ_DRAIN;
                end

                READ_DRAIN: begin
                    if (!waiting)
                        state <= EVALUATE;
                end

                EVALUATE: begin
                    if (32'(dev) == DEVICES - 1) begin
                        dev <= 1'b0;
                        state <= UPDATE;
                    end else begin
                        dev <= 1'b1;
                        state <= READ;
                        request_valid <= 1'b1;
                    end
                end

                UPDATE: state <= BEST;

                BEST: begin
                    if (tap_last) begin
                        state <= CHOOSE;
                    end else begin
                        delay_move <= 1'b1;
                        tap <= tap + 1'b1;
                        state <= SWEEP_SETTLE;
                    end
                end

                CHOOSE: begin
                    failed <= (best_bus_width == '0) || width_short || edge_short;
                    delay <= best_bus_start + best_bus_width[7:1];
                    tap <= '0;
                    capture_offset <= best_bus_offset;
                    delay_load_n <= 1'b0;
                    state <= APPLY_LOAD;
                end

                APPLY_LOAD: begin
                    delay_load_n <= 1'b1;
                    if (!waiting)
                        state <= APPLY_STEP;
                end

                // Step the delays up from zero to the chosen delay, counting
                // the steps in tap
                APPLY_STEP: begin
                    if (tap_reached) begin
                        state <= DONE;
                    end else begin
                        delay_move <= 1'b1;
                        tap <= tap + 1'b1;
                        state <= APPLY_GAP;
                    end
                end

                APPLY_GAP: state <= APPLY_STEP;

                DONE: begin
                    if (!waiting) begin
                        active <= 1'b0;
                        ready <= 1'b1;
                        if (pending || start) begin
                            active <= 1'b1;
                            state <= CONFIG;
                            request_valid <= 1'b1;
                            request_kind <= KIND_REGISTER;
                            request_config <= 1'b1;
                        end
                    end
                end

                default: state <= WAIT_POWER;
            endcase
        end
    end

`ifndef SYNTHESIS
    // The registered compares must equal the live ones where they are used.
    // The reset is taken as in the flip-flops, so lint sees one use of it.
    always @(posedge clk or posedge rst) begin
        if (!rst && reset_seen && state == UPDATE)
            assert (bus_grows == (&tap_pass && bus_width != '0 && tap_offset == bus_offset) &&
                    bus_reaches == (bus_width >= best_bus_width) && best_empty == (best_bus_width == '0))
                else $error("hyperram_train: registered run compares out of step");
        if (!rst && reset_seen && state == EVALUATE)
            assert (read_pass_q == read_pass && read_offset_q == read_offset && mismatch_seen == mismatch)
                else $error("hyperram_train: read result still changing in EVALUATE");
        if (!rst && reset_seen && state == CHOOSE)
            assert (edge_short == ((best_bus_width - {1'b0, best_bus_width[7:1]}) < edge_min))
                else $error("hyperram_train: edge limit differs from the half width rule");
        if (!rst && reset_seen && (state == BEST || state == APPLY_STEP))
            assert (tap_last == (tap == 7'd127) && tap_reached == (tap == delay))
                else $error("hyperram_train: tap compare taken while the tap moves");
    end

    // The registered request must follow the state, which leaves its request
    // state in the clock after the accept
    always @(posedge clk or posedge rst) begin
        if (!rst && reset_seen)
            assert (waiting == (wait_count != '0))
                else $error("hyperram_train: wait flag out of step with the count");
        if (!rst && reset_seen)
            assert ((request_valid || accepted) == (state == CONFIG || state == PATTERN || state == READ) &&
                    (!request_valid || request_kind == ((state == CONFIG) ? KIND_REGISTER :
                                                        (state == PATTERN) ? KIND_WRITE : KIND_READ)) &&
                    (!request_valid || request_config == (state == CONFIG)))
                else $error("hyperram_train: request flags out of step with the state");
    end
`endif

endmodule
