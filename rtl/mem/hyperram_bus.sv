// HyperRAM bus sequencer

module hyperram_bus #(
    parameter int DEVICES = 1,
    parameter int REQUESTERS = DEVICES + 1
) (
    input  logic clk,
    input  logic rst,

    // configuration
    input  logic [4*DEVICES-1:0] latency,
    input  logic [3:0] recovery,
    input  logic [9:0] cs_low_limit,
    input  logic [2:0] read_base,
    input  logic [3*DEVICES-1:0] capture_offset,
    input  logic serve_controllers,

    // requests, controllers first and the trainer last
    input  logic [REQUESTERS-1:0]    request_valid,
    output logic [REQUESTERS-1:0]    request_accept,
    input  logic [2*REQUESTERS-1:0]  request_kind,
    input  logic [24*REQUESTERS-1:0] request_address,
    input  logic [8*REQUESTERS-1:0]  request_beats,
    input  logic                     trainer_device,
    input  logic [15:0]              register_data,
    input  logic [REQUESTERS-1:0]    abort,
    input  logic                     drain,
    output logic                     quiet,

    // write beats, shown ahead
    input  logic [32*REQUESTERS-1:0] write_beat,
    output logic [REQUESTERS-1:0]    write_pop,

    // transaction end and read beats
    output logic [REQUESTERS-1:0] end_valid,
    output logic [7:0]            end_beats,
    output logic [REQUESTERS-1:0] busy,
    output logic [DEVICES-1:0]    read_valid,
    output logic [31:0]           read_data,
    output logic [DEVICES-1:0]    read_strobe_error,
    output logic                  reference_strobe,
    output logic [REQUESTERS-1:0] limit_hit,
    output logic [9:0]            cs_low_max,
    input  logic                  cs_low_max_clear,

    // CK enable and PHY slot outputs, then the captured samples
    output logic               ck_on,
    output logic [DEVICES-1:0] cs_n_rise,
    output logic [DEVICES-1:0] cs_n_fall,
    output logic [7:0]         dq_rise,
    output logic [7:0]         dq_fall,
    output logic               dq_enable,
    output logic               rwds_rise,
    output logic               rwds_fall,
    output logic               rwds_enable,
    input  logic [7:0]         dq_q0,
    input  logic [7:0]         dq_q1,
    input  logic               rwds_q0,
    input  logic               rwds_q1
);


    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_REGISTER = 2'd2;
    localparam int OWNER_BITS = $clog2(REQUESTERS);
    localparam int LINE = 12;
    localparam logic [9:0] GUARD = 10'd6;

    typedef enum logic [2:0] {
        IDLE,
        START,
        RUN,
        TAIL,
        FINISH
    } phase_t;

    (* fsm_encoding = "one-hot" *) phase_t phase;
    logic [OWNER_BITS-1:0] owner;
    logic                  device;
    logic [1:0]            kind;
    logic [23:0]           address;
    logic [15:0]           reg_data;
    logic [7:0]            beats, beats_done;
    logic [1:0]            ca_index;
    logic [8:0]            left;
    logic                  left_last, left_near, half;
    logic [9:0]            cs_low_count;
    logic [3:0]            recovery_count;
    logic                  near_limit, abort_now, cut_short, beat_seen;
    logic                  engaged;

    // Pick the next requester, the trainer ahead of the controllers
    logic [REQUESTERS-1:0] eligible;
    logic [OWNER_BITS-1:0] choice;
    logic                  choice_valid;
    logic                  last_controller;

    logic trainer_wants, first_wants, second_wants;

    assign eligible = request_valid & {1'b1, {DEVICES{serve_controllers}} & ~abort[DEVICES-1:0]};
    assign trainer_wants = eligible[DEVICES];
    assign first_wants = eligible[0];
    assign second_wants = (DEVICES == 2) && eligible[DEVICES-1];
    assign choice_valid = |eligible;

    // The two controllers of a shared bus take turns
    always_comb begin
        if (trainer_wants)
            choice = OWNER_BITS'(DEVICES);
        else if (first_wants && second_wants)
            choice = last_controller ? OWNER_BITS'(0) : OWNER_BITS'(1);
        else if (second_wants)
            choice = OWNER_BITS'(1);
        else
            choice = '0;
    end

    logic choice_device;
    assign choice_device = (choice == OWNER_BITS'(DEVICES)) ? trainer_device : choice[0];

    // Latency slots after the command, 2 x latency - 1, from each device's
    // latency of the clock before. A new latency applies only after the
    // trainer sees the end of its register write, and its next request
    // comes a clock after that, so START never finds a stale count.
    logic [8:0] latency_slots [DEVICES];

    always_ff @(posedge clk) begin
        for (int d = 0; d < DEVICES; d++)
            latency_slots[d] <= {4'd0, latency[4*d +: 4], 1'b0} - 9'd1;
    end

    // engaged is the registered form of a phase other than IDLE or of
    // recovery still running, so the accept decision starts from one
    // flip-flop
    logic accept;
    assign accept = !engaged && choice_valid && !drain;

    always_comb begin
        request_accept = '0;
        if (accept)
            request_accept[choice] = 1'b1;
    end

    assign quiet = !engaged;

    // Command and address: read flag, register space, linear burst
    logic [47:0] ca;
    assign ca = {kind == KIND_READ, kind == KIND_REGISTER, 1'b1,
                 8'd0, address[23:3], 13'd0, address[2:0]};

    // Stages of a transaction, each slot counted down with its end flagged
    // one slot ahead
    typedef enum logic [1:0] {
        ST_COMMAND,
        ST_REGISTER,
        ST_LATENCY,
        ST_DATA
    } stage_t;

    (* fsm_encoding = "one-hot" *) stage_t stage;
    logic   in_data, cut, cut_next, stop_now, near_ahead;
    logic [31:0] beat_stage;

    // An abort or a drain ends a transaction only at a beat boundary after
    // its first beat, so the device never sees a command or latency cut
    // short. The remaining write beats are masked. The stop is decided in
    // the slot before the boundary, from flip-flops only.
    assign in_data = (stage == ST_DATA);
    assign cut = cut_short || abort_now;
    assign cut_next = cut || abort[owner] || drain;

    // Stage the owner's head beat on every clock and pop it in the slot
    // before its first half goes out, so the pads see no requester
    // multiplexer. The second half waits here for its own slot.
    logic [15:0] beat_high;

    always_ff @(posedge clk) begin
        beat_stage <= write_beat[32*owner +: 32];
    end

    // Slot registers
    logic               slot_read, slot_half;
    logic [OWNER_BITS-1:0] slot_owner;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase <= IDLE;
            engaged <= 1'b0;
            owner <= '0;
            device <= 1'b0;
            kind <= KIND_READ;
            address <= '0;
            reg_data <= '0;
            beats <= '0;
            stage <= ST_COMMAND;
            ca_index <= '0;
            left <= '0;
            left_last <= 1'b0;
            left_near <= 1'b0;
            cs_low_count <= '0;
            recovery_count <= '0;
            cut_short <= 1'b0;
            last_controller <= 1'b0;
            cs_n_rise <= '1;
            cs_n_fall <= '1;
            ck_on <= 1'b0;
            dq_rise <= '0;
            dq_fall <= '0;
            dq_enable <= 1'b0;
            rwds_rise <= 1'b0;
            rwds_fall <= 1'b0;
            rwds_enable <= 1'b0;
            slot_read <= 1'b0;
            slot_half <= 1'b0;
            slot_owner <= '0;
            end_valid <= '0;
            end_beats <= '0;
            limit_hit <= '0;
            beat_high <= '0;
        end else begin
            end_valid <= '0;
            limit_hit <= '0;
            slot_read <= 1'b0;
            ck_on <= 1'b0;

            engaged <= 1'b1;

            case (phase)
                // The owner loads on every idle clock, so that only the phase
                // and the turn wait for the accept
                IDLE: begin
                    cs_n_rise <= '1;
                    cs_n_fall <= '1;
                    dq_enable <= 1'b0;
                    rwds_enable <= 1'b0;
                    if (recovery_count != '0)
                        recovery_count <= recovery_count - 1'b1;
                    engaged <= accept || (recovery_count > 4'd1);
                    owner <= choice;
                    device <= choice_device;
                    if (accept) begin
                        if (choice != OWNER_BITS'(DEVICES))
                            last_controller <= choice[0];
                        phase <= START;
                    end
                end

                // CS# falls in the middle of this slot, three quarters of a
                // clock ahead of the first CK rising edge. A shared CK may
                // pulse in this slot, and its rising edge comes while CS# is
                // still high.
                // Take the request from its owner, who holds it until the
                // transaction ends
                START: begin
                    kind <= request_kind[2*owner +: 2];
                    address <= request_address[24*owner +: 24];
                    reg_data <= register_data;
                    beats <= request_beats[8*owner +: 8];
                    left <= latency_slots[device];
                    cs_n_fall <= ~(DEVICES'(1) << device);
                    dq_enable <= 1'b1;
                    stage <= ST_COMMAND;
                    ca_index <= '0;
                    left_last <= 1'b0;
                    left_near <= 1'b0;
                    cut_short <= 1'b0;
                    cs_low_count <= 10'd1;
                    phase <= RUN;
                end

                // Every slot from here on carries a CK pulse while CS# is
                // low, so CK never pauses inside a transaction
                RUN: begin
                    cs_n_rise <= cs_n_fall;
                    cs_low_count <= cs_low_count + 1'b1;
                    rwds_rise <= 1'b0;
                    rwds_fall <= 1'b0;
                    if (abort_now)
                        cut_short <= 1'b1;

                    case (stage)
                        ST_COMMAND: begin
                            dq_rise <= ca[47 - 16*ca_index -: 8];
                            dq_fall <= ca[39 - 16*ca_index -: 8];
                        end
                        ST_REGISTER: begin
                            dq_rise <= reg_data[15:8];
                            dq_fall <= reg_data[7:0];
                        end
                        ST_LATENCY: begin
                            dq_enable <= (kind == KIND_WRITE);
                            rwds_enable <= (kind == KIND_WRITE) && left_near;
                        end
                        default: begin
                            if (kind == KIND_WRITE) begin
                                dq_rise <= half ? beat_high[7:0] : beat_stage[7:0];
                                dq_fall <= half ? beat_high[15:8] : beat_stage[15:8];
                                rwds_enable <= 1'b1;
                                rwds_rise <= cut;
                                rwds_fall <= cut;
                            end
                        end
                    endcase

                    // A read keeps CS# low for one more clock after its
                    // last word, so the last byte stays valid until the
                    // next CK edge like every other byte. A write ends with
                    // CS# rising at the start of this slot.
                    if (stop_now) begin
                        limit_hit[owner] <= !cut;
                        if (kind == KIND_READ) begin
                            ck_on <= 1'b1;
                        end else begin
                            cs_n_rise <= '1;
                            cs_n_fall <= '1;
                        end
                        phase <= FINISH;
                    end else begin
                        ck_on <= 1'b1;
                        if (stage != ST_COMMAND) begin
                            left <= left - 1'b1;
                            left_last <= (left == 9'd2);
                            left_near <= (left <= 9'd3);
                        end
                        case (stage)
                            ST_COMMAND: begin
                                ca_index <= ca_index + 1'b1;
                                if (ca_index == 2'd2 && kind == KIND_REGISTER)
                                    stage <= ST_REGISTER;
                                else if (ca_index == 2'd2)
                                    stage <= ST_LATENCY;
                            end

                            ST_REGISTER: phase <= FINISH;

                            ST_LATENCY: begin
                                if (left_last) begin
                                    stage <= ST_DATA;
                                    left <= {beats, 1'b0};
                                    left_last <= 1'b0;
                                end
                            end

                            default: begin
                                if (kind == KIND_WRITE && !half && !cut)
                                    beat_high <= beat_stage[31:16];
                                if (kind == KIND_READ) begin
                                    slot_read <= 1'b1;
                                    slot_half <= half;
                                    slot_owner <= owner;
                                end
                                if (left_last && kind == KIND_READ)
                                    phase <= TAIL;
                                else if (left_last)
                                    phase <= FINISH;
                            end
                        endcase
                    end
                end

                // The extra clock of a read, with CK running and nothing
                // captured
                TAIL: begin
                    cs_low_count <= cs_low_count + 1'b1;
                    ck_on <= 1'b1;
                    phase <= FINISH;
                end

                FINISH: begin
                    // Keep the drivers on for this slot to cover the ODDRX1F latency
                    cs_n_rise <= '1;
                    cs_n_fall <= '1;
                    end_valid[owner] <= 1'b1;
                    end_beats <= beats_done;
                    recovery_count <= (recovery == '0) ? '0 : recovery - 1'b1;
                    engaged <= (recovery > 4'd1);
                    phase <= IDLE;
                end

                default: phase <= IDLE;
            endcase
        end
    end

    // Count the halves and beats of the data stage. A stop only comes at a
    // first half, so every second half completes its beat.
    logic data_slot;
    assign data_slot = (phase == RUN) && in_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            half <= 1'b0;
            beats_done <= '0;
            beat_seen <= 1'b0;
        end else if (phase == START) begin
            half <= 1'b0;
            beats_done <= '0;
            beat_seen <= 1'b0;
        end else if (data_slot && half) begin
            half <= 1'b0;
            beats_done <= beats_done + 1'b1;
            beat_seen <= 1'b1;
        end else if (data_slot && !stop_now) begin
            half <= 1'b1;
        end
    end

    // One clock ahead, whether the next beat would take CS# too close to
    // the limit, and the owner's abort or the drain a clock late. The limit
    // is also judged two clocks ahead, which holds inside the data stage
    // because CS# low time counts every slot there.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            near_limit <= 1'b0;
            near_ahead <= 1'b0;
            abort_now <= 1'b0;
        end else begin
            near_limit <= (cs_low_count + GUARD + 10'd1 >= cs_low_limit);
            near_ahead <= (cs_low_count + GUARD + 10'd2 >= cs_low_limit);
            abort_now <= abort[owner] || drain;
        end
    end

    // Decide the stop at the next beat boundary and the pop of the next
    // write beat in the slot before them. A boundary follows every second
    // half that is not the last.
    logic boundary_next;
    assign boundary_next = (phase == RUN) && in_data && half && !left_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stop_now <= 1'b0;
            write_pop <= '0;
        end else begin
            stop_now <= boundary_next && (cut_next || near_ahead);
            write_pop <= '0;
            if ((phase == RUN) && (kind == KIND_WRITE) && !cut_next &&
                ((stage == ST_LATENCY && left_last) || (boundary_next && !near_ahead)))
                write_pop[owner] <= 1'b1;
        end
    end

    // CS# low time, worst case seen, taken in the clock after FINISH
    logic longest;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            longest <= 1'b0;
            cs_low_max <= '0;
        end else begin
            longest <= (phase == FINISH) && !cs_low_max_clear && (cs_low_count > cs_low_max);
            if (cs_low_max_clear)
                cs_low_max <= '0;
            else if (longest)
                cs_low_max <= cs_low_count;
        end
    end

    // Read capture delay lines, one per requester, so that each capture
    // point is a one-hot select. The capture decision is registered a clock
    // ahead from the lines' next contents. The taps change only between
    // transactions, before any capture of the next one.
    logic [LINE-1:0] line_read [REQUESTERS];
    logic [LINE-1:0] line_half;
    logic [LINE-1:0] tap [DEVICES];
    logic [LINE-1:0] reference_tap;
    logic [LINE-1:0] next_read [REQUESTERS];
    logic [LINE-1:0] next_half;
    logic [DEVICES-1:0] hit_at, half_at;
    logic               reference_at;

    always_comb begin
        for (int r = 0; r < REQUESTERS; r++)
            next_read[r] = {line_read[r][LINE-2:0], slot_read && slot_owner == OWNER_BITS'(r)};
        next_half = {line_half[LINE-2:0], slot_half};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int r = 0; r < REQUESTERS; r++)
                line_read[r] <= '0;
            line_half <= '0;
            hit_at <= '0;
            half_at <= '0;
            reference_at <= 1'b0;
        end else begin
            for (int r = 0; r < REQUESTERS; r++)
                line_read[r] <= next_read[r];
            line_half <= next_half;
            for (int d = 0; d < DEVICES; d++) begin
                hit_at[d] <= (next_read[d] & tap[d]) != '0;
                half_at[d] <= (next_half & tap[d]) != '0;
            end
            reference_at <= (next_read[DEVICES] & reference_tap) != '0;
        end
    end

    // Select each device's capture point
    logic [7:0]  dq_q1_prev;
    logic        rwds_q1_prev;
    logic        hit, hit_half, hit_strobe_ok, hit_device;
    logic [15:0] hit_pair;

    always_ff @(posedge clk) begin
        dq_q1_prev <= dq_q1;
        rwds_q1_prev <= rwds_q1;
    end

    // Decode the taps from settings that change only between transactions
    always_ff @(posedge clk) begin
        for (int d = 0; d < DEVICES; d++)
            tap[d] <= LINE'(1) << ({1'b0, read_base} + {2'b0, capture_offset[3*d + 1 +: 2]} +
                                   {3'b0, capture_offset[3*d]});
        reference_tap <= LINE'(1) << read_base;
    end

    always_comb begin
        hit = |hit_at;
        hit_half = |(hit_at & half_at);
        hit_device = 1'b0;
        for (int d = 0; d < DEVICES; d++)
            if (hit_at[d])
                hit_device = 1'(d);
        if (capture_offset[3*hit_device]) begin
            hit_pair = {dq_q0, dq_q1_prev};
            hit_strobe_ok = rwds_q1_prev && !rwds_q0;
        end else begin
            hit_pair = {dq_q1, dq_q0};
            hit_strobe_ok = rwds_q0 && !rwds_q1;
        end
    end

    assign reference_strobe = reference_at;

    // Register the captured pair, then assemble beats, first byte in bits 7:0
    logic        pair_valid, pair_half, pair_strobe_ok, pair_device;
    logic [15:0] pair, low_pair;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pair_valid <= 1'b0;
            pair_half <= 1'b0;
            pair_strobe_ok <= 1'b1;
            pair_device <= 1'b0;
            pair <= '0;
            read_valid <= '0;
            read_data <= '0;
            low_pair <= '0;
            read_strobe_error <= '0;
        end else begin
            pair_valid <= hit;
            pair_half <= hit_half;
            pair_strobe_ok <= hit_strobe_ok;
            pair_device <= hit_device;
            pair <= hit_pair;
            read_valid <= '0;
            read_strobe_error <= '0;
            if (pair_valid && !pair_strobe_ok)
                read_strobe_error[pair_device] <= 1'b1;
            if (pair_valid && !pair_half)
                low_pair <= pair;
            if (pair_valid && pair_half) begin
                read_valid[pair_device] <= 1'b1;
                read_data <= {pair, low_pair};
            end
        end
    end

    // Transaction or capture in flight, per requester, registered. A port
    // waits for it to fall only once after its own reset, so the late view
    // costs that port one clock and never lets it start early.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= '0;
        end else begin
            for (int r = 0; r < REQUESTERS; r++) begin
                busy[r] <= (phase != IDLE && owner == OWNER_BITS'(r)) || (line_read[r] != '0);
                if (r < DEVICES && (read_valid[r] || (pair_valid && pair_device == 1'(r))))
                    busy[r] <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // CS# must never stay low for the limit
    always @(posedge clk) begin
        if (cs_n_fall != '1 && phase != IDLE)
            assert (cs_low_count < cs_low_limit)
                else $error("hyperram_bus: CS# low for %0d clocks, limit %0d", cs_low_count, cs_low_limit);
    end

    // Check only after the first reset, because the flags start unknown
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge rst)
        reset_seen <= 1'b1;

    // The flags decided a clock ahead must match the rules they replace.
    // The reset is taken as in the flip-flops, so lint sees one use of it.
    always @(posedge clk or posedge rst) begin
        if (!rst && reset_seen) begin
            assert (engaged == (phase != IDLE || recovery_count != '0))
                else $error("hyperram_bus: engaged flag out of step with the phase");
            if (phase == START)
                assert (latency_slots[device] == {4'd0, latency[4*device +: 4], 1'b0} - 9'd1)
                    else $error("hyperram_bus: latency count taken before it settled");
            assert (stop_now == ((phase == RUN) && in_data && !half && beat_seen && (cut || near_limit)))
                else $error("hyperram_bus: early stop differs from the boundary rule");
            assert (write_pop == ((phase == RUN) && in_data && !half && !stop_now && kind == KIND_WRITE && !cut ?
                                  REQUESTERS'(1) << owner : '0))
                else $error("hyperram_bus: early pop differs from the beat sent");
        end
    end
`endif

endmodule
