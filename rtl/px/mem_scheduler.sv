// Memory scheduler

module mem_scheduler #(
    parameter int SLOTS = 66560,
    parameter int CHANNEL_BEATS = 512
) (
    input  logic          clk,
    input  logic          rst,

    // geometry, taken at the first line of every swath
    input  logic [16:0]   pitch,
    input  logic [16:0]   ring_slots,
    input  logic [15:0]   block_length,
    input  logic [15:0]   align_line,


    // A mem reset cuts every transfer in flight, and the scheduler holds
    // while the map is repaired.
    input  logic          mem_cut,
    input  logic          mem_hold,
    input  logic          mem_hold_next,
    input  logic          mem_reset_coming,
    // the controllers cannot serve, so the line's reads and write are dropped
    input  logic          mem_down,

    // ring write completions
    input  logic          write_full,
    input  logic [3:0]    write_sequence,
    input  logic          walk_write,
    input  logic [16:0]   walk_slot,

    // oldest line with its descriptor
    input  logic          head_valid,
    input  logic [95:0]   head_desc,
    input  logic          head_after_reset,
    output logic          head_release,
    output logic          head_drop,
    output logic          head_parity,
    output logic          head_written,
    output logic [16:0]   head_slot,

    // line-valid map
    output logic          map_read,
    output logic [16:0]   map_read_slot,
    input  logic          map_read_bit,
    output logic          map_write,
    output logic [16:0]   map_write_slot,
    output logic          map_write_bit,

    // offsets in effect: tables, correlator results and the seam update
    input  logic          correlator,
    input  logic [15:0]   corr_wait,
    output logic [3:0]    offset_index,
    input  logic [47:0]   offset_entry,
    input  logic [23:0]   seam_entry,
    input  logic          corr_result_valid,
    output logic          corr_result_ready,
    input  logic [73:0]   corr_result_data,
    output logic          seam_valid,
    input  logic          seam_ready,
    output logic [15:0]   seam_swath,
    output logic [31:0]   seam_line,
    output logic [10:0]   seam_x,
    output logic [12:0]   seam_y,
    output logic [71:0]   effect,

    // line descriptor to the registration
    output logic          line_valid,
    input  logic          line_ready,
    output logic [237:0]  line_data,

    // row order and read credits of the stream assembler
    output logic          test_row_push,
    output logic          early_row_push,
    output logic          row_parity,
    output logic          row_dead,
    input  logic          test_rows_room,
    input  logic          early_rows_room,
    input  logic [7:0]    test_taken,
    input  logic [7:0]    early_taken,

    // strip and record-log commands, to one or more controllers
    input  logic          aux_valid,
    output logic          aux_ready,
    input  logic [7:0]    aux_targets,
    input  logic          aux_write,
    input  logic          aux_reverse,
    input  logic [23:0]   aux_address,
    input  logic [7:0]    aux_beats,
    input  logic [5:0]    aux_row_beats,
    input  logic [7:0]    aux_tag,

    // strip traffic of the line in hand, planned before its reads
    output logic          strip_start,
    output logic [19:0]   strip_row,
    output logic          strip_first,
    output logic          strip_mirrored,
    output logic          strip_write,
    output logic          strip_good,
    output logic          strip_last,
    output logic [15:0]   strip_swath,
    input  logic          strip_ready,

    // write commands in issue order, for the write data order
    output logic          write_issue,
    output logic [7:0]    write_issue_targets,
    output logic          write_issue_aux,

    // line descriptor to the correlator
    output logic          corr_desc_valid,
    input  logic          corr_desc_ready,
    output logic [118:0]  corr_desc_data,

    // command channels of controllers 0 to 7
    output logic [7:0]    mem_cmd_valid,
    input  logic [7:0]    mem_cmd_ready,
    output logic [7:0]    mem_cmd_write,
    output logic [7:0]    mem_cmd_reverse,
    output logic [191:0]  mem_cmd_address,
    output logic [63:0]   mem_cmd_beats,
    output logic [47:0]   mem_cmd_row_beats,
    output logic [63:0]   mem_cmd_tag,

    // status and events
    output logic          swath_open,
    output logic          event_released,
    output logic          event_dropped,
    output logic          event_failed,
    output logic          event_missing,
    output logic          event_swath,
    output logic          event_read,
    output logic          event_write,
    output logic          event_result,
    output logic          event_late,
    output logic          order_error
);

    localparam logic [7:0] TOP_BEATS = 8'd87;
    localparam logic [7:0] BOTTOM_BEATS = 8'd82;
    localparam logic [9:0] ROOM = 10'(CHANNEL_BEATS);

    typedef enum logic [4:0] {
        S_IDLE,
        S_STEP,
        S_CLASSIFY,
        S_DROP,
        S_SLOT,
        S_LAG,
        S_BLOCK,
        S_SKIP,
        S_ADVANCE,
        S_PREPARE,
        S_OFFSET,
        S_OFFSET_WAIT,
        S_ROWS_1,
        S_ROWS_2,
        S_ROWS_3,
        S_SLOTS_1,
        S_SLOTS_2,
        S_MAP,
        S_STRIP,
        S_READ_TEST,
        S_READ_LOWER,
        S_READ_UPPER,
        S_RELEASE,
        S_WRITE
    } state_t;

    state_t state;

    // line in hand, descriptor bits 87 to 32
    logic [55:0] desc;
    logic [31:0] line, first_line, last_line;
    logic [15:0] swath;
    logic        line_good, line_last, line_start, line_invalid, opens;
    logic [19:0] desc_row;
    logic [15:0] desc_swath;
    logic [7:0]  desc_die;
    logic [6:0]  desc_missing;
    logic        desc_mirrored, desc_crc, desc_complete, desc_end, desc_lost;
    assign {desc_missing, desc_lost, desc_end, desc_complete, desc_crc, desc_mirrored,
            desc_die, desc_swath, desc_row} = desc;
    assign line_good = desc_crc && desc_complete;

    // Missing counts stop at 64 and bits 95 to 90 are zero.
    logic unused_desc;
    assign unused_desc = ^{head_desc[95:90], head_desc[88]};

    // swath state
    logic        swath_lost, desc_reset, desc_first;

    // After a reset a swath opens only at the line that the link receiver
    // flags as its first good line. The rest of a swath that the reset cut
    // is dropped like the rest of a lost swath. A link loss in that swath
    // makes the receiver flag its first good line after the relock, so the
    // number of the cut swath is kept and that line is dropped too.
    logic        restarted, cut_known;
    logic [15:0] cut_swath;
    logic [16:0] geo_pitch, geo_ring, ring_last;
    logic [15:0] geo_block, geo_align, block_last;

    // The state machine runs from a copy of the hold of its own, kept
    // inverted so that synthesis does not merge it with the port's.
    logic running;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            running <= 1'b1;
        else
            running <= !mem_hold_next;
    end

    // ring and block position of the line
    logic [16:0] slot, skip_left;
    logic        skip_done;
    logic [15:0] block_pos;
    logic [15:0] block_index, lag, released_block;
    logic        released_any, seam_pending, strip_started, aux_take;
    logic        have_previous, previous_valid, accept_previous;
    logic [15:0] previous_swath;

    // The classification is worked out in the step state, from the
    // descriptor taken in the idle state and a swath state that only the
    // classification and the write change.
    // A line marked by the line banks after a link reset ends an open swath
    // that no lost descriptor has ended, whatever its own swath number, so
    // it opens no swath itself.
    logic follows_open, follows_previous, ends_open;
    always_ff @(posedge clk) begin
        ends_open <= desc_reset && swath_open && !swath_lost;
        opens <= line_good && !desc_lost && (!swath_open || desc_swath != swath)
                 && (!restarted || (desc_first && !(cut_known && desc_swath == cut_swath)))
                 && !(desc_reset && swath_open && !swath_lost);
        follows_open <= swath == desc_swath - 1'b1;
        follows_previous <= previous_swath == desc_swath - 1'b1;
    end

    // offsets in effect
    logic signed [12:0] off_ty, off_ey, off_sy;
    logic signed [10:0] off_tx, off_ex, off_sx;
    logic               offsets_apply, offsets_busy;
    logic [15:0]        effect_block, block_now;

    // The offsets of block c take effect at its line D, those of block 0 at
    // the swath's first line.
    // The switch decision is registered over the two states before, its
    // compares in the first: the block of the line and the block in effect
    // stand still from there on.
    logic [15:0] block_target;
    logic        switch_due, prepared, before_align, same_block, same_before;
    assign block_now = before_align ? block_index - 1'b1 : block_index;

    always_ff @(posedge clk) begin
        before_align <= block_index != 16'd0 && block_pos < geo_align;
        same_block <= block_index == effect_block;
        same_before <= block_index - 1'b1 == effect_block;
        block_target <= block_now;
        switch_due <= line_start || !(before_align ? same_before : same_block);
    end
    assign offsets_apply = state == S_OFFSET && running && switch_due;

    sched_offsets offsets (
        .clk           (clk),
        .rst           (rst),
        .correlator    (correlator),
        .wait_clocks   (corr_wait),
        .swath_start   (event_swath),
        .swath         (swath),
        .lag           (lag),
        .apply         (offsets_apply),
        .first         (line_start),
        .target        (block_target),
        .released_block(released_block),
        .released_any  (released_any),
        .busy          (offsets_busy),
        .effect_block  (effect_block),
        .tx            (off_tx),
        .ty            (off_ty),
        .ex            (off_ex),
        .ey            (off_ey),
        .sx            (off_sx),
        .sy            (off_sy),
        .offset_index  (offset_index),
        .offset_entry  (offset_entry),
        .seam_entry    (seam_entry),
        .result_valid  (corr_result_valid),
        .result_ready  (corr_result_ready),
        .result_data   (corr_result_data),
        .event_result  (event_result),
        .event_late    (event_late)
    );

    assign effect = {off_sy, off_sx, off_ey, off_ex, off_ty, off_tx};
    logic signed [31:0] ty_int, ey_int;
    assign ty_int = 32'(off_ty >>> 4);
    assign ey_int = 32'(off_ey >>> 4);

    // rows and slots
    logic [31:0] test_line, early_line, upper_line, prev_upper;
    logic [31:0] test_back, early_back, twice_pitch;
    logic [17:0] test_slot_raw, early_slot_raw;
    logic [16:0] test_slot, prev_slot, early_slot, upper_slot;
    logic        prev_upper_valid, two_rows;
    logic        map_test, map_prev, map_lower, map_upper;
    logic [2:0]  map_step;

    // divider
    logic        div_start, div_busy, div_started;
    logic [31:0] div_dividend, div_quotient;
    logic [16:0] div_divisor, div_remainder;

    sched_divider divider (
        .clk      (clk),
        .rst      (rst),
        .start    (div_start),
        .dividend (div_dividend),
        .divisor  (div_divisor),
        .busy     (div_busy),
        .quotient (div_quotient),
        .remainder(div_remainder)
    );

    // command in flight to several controllers
    logic [7:0]  op_pending;
    logic        op_started;
    logic        op_write, op_reverse;
    logic [23:0] op_top_address, op_bottom_address;
    logic [7:0]  op_tag, op_aux_beats;
    logic [5:0]  op_row_beats;
    logic        op_aux;
    logic [23:0] op_aux_address;
    logic        op_idle;
    // The idle flag is a register that holds exactly op_pending == 0: the
    // pending set of the next clock is this one's without the commands
    // taken, unless a command starts or a mem reset cuts them.
    logic op_idle_next, op_start;
    assign op_idle_next = mem_cut || ((op_pending & ~mem_cmd_ready) == 8'd0 && !op_start);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            op_idle <= 1'b1;
        else
            op_idle <= op_idle_next;
    end

    // controllers holding the chunks of a slot
    function automatic logic [7:0] targets(input logic odd);
        return odd ? 8'b1010_1111 : 8'b0101_1111;
    endfunction

    // word addresses of a slot, 384 bytes a slot
    function automatic logic [23:0] top_address(input logic [16:0] s);
        return {s, 7'd0} + {1'b0, s, 6'd0};
    endfunction

    function automatic logic [23:0] bottom_address(input logic [15:0] pair);
        return top_address({1'b0, pair});
    endfunction


    // Read credits
    // A read is issued only when every controller of its slot has room for
    // it in the response channel, counting all beats issued and not yet
    // taken. A read can then never wait at the head of a command queue, so
    // the write queued behind it always drains.
    // Each controller keeps its spare room, less one read, as a signed
    // count, so a read fits while the count is not negative. The room is
    // judged from these registered counts, and a reservation reaches them a
    // clock after the read starts. Counts only fall between the scheduler's
    // own reservations, and the next read waits until the last reservation
    // has been judged, so the late judgement is safe.
    logic signed [10:0] test_space [8];
    logic signed [10:0] early_space [8];
    logic signed [10:0] test_change [8];
    logic signed [10:0] early_change [8];
    logic [7:0] test_mask, early_mask;
    logic [7:0] test_fits, early_fits;
    logic [16:0] early_read_slot;
    logic       test_room, early_room, read_start_test, read_start_early;
    logic       reserve_test, reserve_early;
    logic [1:0] reserve_wait;

    function automatic logic signed [10:0] read_beats(input int k);
        return 11'(k < 4 ? TOP_BEATS : BOTTOM_BEATS);
    endfunction

    function automatic logic signed [10:0] spare(input int k);
        return 11'(ROOM) - read_beats(k);
    endfunction

    // beat taken less the read reserved, a choice of four constants
    function automatic logic signed [10:0] change(input logic taken, input logic reserved, input int k);
        case ({reserved, taken})
            2'b00: return 11'sd0;
            2'b01: return 11'sd1;
            2'b10: return -read_beats(k);
            default: return 11'sd1 - read_beats(k);
        endcase
    endfunction

    assign early_read_slot = state == S_READ_LOWER ? early_slot : upper_slot;
    assign test_mask = targets(test_slot[0]);
    assign early_mask = targets(early_read_slot[0]);
    assign test_room = (test_fits & test_mask) == test_mask;
    assign early_room = (early_fits & early_mask) == early_mask;

    // Clear the counts synchronously, from the px reset until the clock
    // after it ends and in the clock after a cut, from a register of their
    // own that drives the flip-flops' clears directly. The hold of the map
    // repair keeps reads back for longer than the clock that the clear lags.
    logic credit_clear;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            credit_clear <= 1'b1;
        else
            credit_clear <= mem_cut;
    end

    always_ff @(posedge clk) begin
        if (credit_clear) begin
            test_fits <= '0;
            early_fits <= '0;
            reserve_wait <= '0;
            for (int k = 0; k < 8; k++) begin
                test_change[k] <= '0;
                early_change[k] <= '0;
                test_space[k] <= spare(k);
                early_space[k] <= spare(k);
            end
        end else begin
            if (reserve_test || reserve_early)
                reserve_wait <= 2'd3;
            else if (reserve_wait != 2'd0)
                reserve_wait <= reserve_wait - 1'b1;
            for (int k = 0; k < 8; k++) begin
                test_change[k] <= change(test_taken[k], reserve_test && test_mask[k], k);
                early_change[k] <= change(early_taken[k], reserve_early && early_mask[k], k);
                test_space[k] <= test_space[k] + test_change[k];
                early_space[k] <= early_space[k] + early_change[k];
                test_fits[k] <= !test_space[k][10];
                early_fits[k] <= !early_space[k][10];
            end
        end
    end

    // Reads and the release are decided a clock ahead, from registers and
    // the hold of the next clock. In the read and release states no other
    // command starts, and the room, the credits and the table only gain
    // space between the scheduler's own starts, so the decision still holds
    // a clock later. No decision follows one in the next clock.
    // While the controllers cannot serve, a read only pushes a row of zeros
    // flagged lost, and a release queues no write, so neither waits for
    // room in the controllers.
    logic read_go_test, read_go_early, release_go, go_any, line_room, go_dead;
    assign go_any = read_go_test || read_go_early || release_go;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_go_test <= 1'b0;
            read_go_early <= 1'b0;
            release_go <= 1'b0;
            go_dead <= 1'b0;
        end else begin
            go_dead <= mem_down;
            read_go_test <= state == S_READ_TEST && op_idle && !op_started
                            && (mem_down || (test_room && reserve_wait == 2'd0))
                            && test_rows_room && !go_any && !mem_hold_next;
            read_go_early <= (state == S_READ_LOWER || state == S_READ_UPPER) && op_idle
                             && !op_started && (mem_down || (early_room && reserve_wait == 2'd0))
                             && early_rows_room && !go_any && !mem_hold_next;
            release_go <= state == S_RELEASE && line_room && (mem_down || !write_full) && op_idle
                          && !go_any && !mem_hold_next;
        end
    end

    assign read_start_test = read_go_test;
    assign read_start_early = read_go_early;

    // reservations of the reads that go to the controllers
    assign reserve_test = read_start_test && !go_dead;
    assign reserve_early = read_start_early && !go_dead;

    // line descriptor queue to the registration
    logic [237:0] line_mem [8];
    logic [118:0] corr_mem [8];
    logic [3:0]   line_wr, line_rd, corr_rd;
    logic [118:0] corr_word;
    logic         line_push;
    logic [237:0] line_word;
    logic [7:0]   line_lost;
    logic         lost_now;
    assign line_valid = line_wr != line_rd;
    assign corr_desc_valid = line_wr != corr_rd;

    // A line queued before a cut lost its reads, so its read rows are
    // handed on as unusable.
    logic [237:0] line_head;
    assign line_head = line_mem[line_rd[2:0]];
    assign lost_now = line_lost[line_rd[2:0]] || mem_cut;
    assign line_data = {line_head[237:184], line_head[183] && !lost_now, line_head[182] && !lost_now,
                        line_head[181:180], line_head[179] && !lost_now, line_head[178:0]};

    // The correlator's copy loses its test row's usable bit the same way.
    logic [118:0] corr_head;
    logic         corr_lost_now;
    assign corr_head = corr_mem[corr_rd[2:0]];
    assign corr_lost_now = line_lost[corr_rd[2:0]] || mem_cut;
    assign corr_desc_data = {corr_head[118], corr_head[117] && !corr_lost_now, corr_head[116:0]};

    // The room is registered. A push is followed by several clocks without
    // one, so the late judgement cannot overfill the queue. The line is
    // pushed a clock after its release, while the line in hand still waits
    // for its write command to be taken, so the descriptor has not moved.
    // A cut in that clock lost its reads too.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            line_push <= 1'b0;
            line_wr <= '0;
            line_rd <= '0;
            corr_rd <= '0;
            line_room <= 1'b0;
            line_lost <= '0;
        end else begin
            line_push <= head_release;
            line_room <= (line_wr - line_rd) != 4'd8 && (line_wr - corr_rd) != 4'd8 && !line_push;
            if (corr_desc_valid && corr_desc_ready)
                corr_rd <= corr_rd + 1'b1;
            if (mem_cut)
                line_lost <= 8'hFF;
            if (line_push) begin
                line_wr <= line_wr + 1'b1;
                line_lost[line_wr[2:0]] <= mem_cut;
            end
            if (line_valid && line_ready)
                line_rd <= line_rd + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (line_push) begin
            line_mem[line_wr[2:0]] <= line_word;
            corr_mem[line_wr[2:0]] <= corr_word;
        end
    end

    // registration descriptor of the line in hand
    always_comb begin
        line_word = '0;
        line_word[31:0] = line;
        line_word[63:32] = first_line;
        line_word[95:64] = test_line;
        line_word[127:96] = early_line;
        line_word[143:128] = swath;
        line_word[163:144] = desc_row;
        line_word[171:164] = desc_die;
        line_word[178:172] = desc_missing;
        line_word[179] = map_test;
        line_word[180] = line_good;
        line_word[181] = map_prev;
        line_word[182] = map_lower;
        line_word[183] = map_upper;
        line_word[184] = two_rows;
        line_word[185] = line_start;
        line_word[186] = line_last;
        line_word[187] = line_invalid;
        line_word[200:188] = off_ty;
        line_word[213:201] = off_ey;
        line_word[224:214] = off_tx;
        line_word[235:225] = off_ex;
        line_word[236] = desc_mirrored;
        line_word[237] = desc_crc;
    end

    // correlator descriptor of the line in hand
    // Fields worked out from registers a clock ahead: the geometry is fixed
    // at the swath's first line and the test line several states before the
    // release.
    logic        odd_line, test_before, die_line;
    logic [13:0] seam_minimum, die_quarter, die_minimum;
    assign odd_line = line[0] ^ first_line[0];

    always_ff @(posedge clk) begin
        die_quarter <= 14'((geo_block - geo_align) >> 2);
        test_before <= 1'((test_line - first_line) >> 31);
        die_line <= !odd_line && block_pos >= geo_align;
        seam_minimum <= geo_block[15:2] == 14'd0 ? 14'd1 : geo_block[15:2];
        die_minimum <= die_quarter == 14'd0 ? 14'd1 : die_quarter;
    end

    assign corr_word = {accept_previous, map_test && !test_before, die_line,
                        line_good, line_invalid, line_last, line_start, die_minimum, seam_minimum,
                        off_ty[12:4], off_tx[10:4], test_line[15:0], block_index, desc_row, swath};

    // command channels
    always_comb begin
        mem_cmd_valid = op_pending;
        for (int k = 0; k < 8; k++) begin
            mem_cmd_write[k] = op_write;
            mem_cmd_reverse[k] = op_reverse;
            mem_cmd_row_beats[6*k +: 6] = op_row_beats;
            mem_cmd_tag[8*k +: 8] = op_tag;
            if (op_aux) begin
                mem_cmd_address[24*k +: 24] = op_aux_address;
                mem_cmd_beats[8*k +: 8] = op_aux_beats;
            end else begin
                mem_cmd_address[24*k +: 24] = k < 4 ? op_top_address : op_bottom_address;
                mem_cmd_beats[8*k +: 8] = k < 4 ? TOP_BEATS : BOTTOM_BEATS;
            end
        end
    end

    // Strip and log commands go out between lines and while the strip plan
    // of a line waits. The ready is registered, because the strip and log
    // units sit apart, and it drops for a clock after every take, so a
    // second command never meets one still pending. A command taken just
    // as a line arrives waits in the command registers, and every read or
    // write of the line waits for them to empty.
    // The ready also needs the state of the clock itself, because the
    // scheduler starts its own commands in every other state. It is low in
    // the clock that cuts the transfers, which the port reset announces a
    // clock ahead, so the strip and log units need not hold back then.
    logic aux_open;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            aux_open <= 1'b0;
        else
            aux_open <= ((state == S_IDLE && !head_valid) || state == S_STRIP) && op_idle && !op_started
                        && !mem_hold && !aux_take && !mem_reset_coming && !mem_down;
    end
    assign aux_ready = aux_open && (state == S_IDLE || state == S_STRIP);

    // Work out the addresses of the slot that the state reads or writes a
    // clock ahead, in the clock that decides the command.
    logic [16:0] pick_slot;
    logic [23:0] pick_top, pick_bottom;
    assign pick_slot = state == S_READ_TEST ? test_slot : state == S_READ_LOWER ? early_slot
                     : state == S_READ_UPPER ? upper_slot : slot;

    always_ff @(posedge clk) begin
        pick_top <= top_address(pick_slot);
        pick_bottom <= bottom_address(pick_slot[16:1]);
    end

    // line distances
    logic [31:0] step_lines, skip_line;


    // advance one line in the ring and the block
    // The next slot is kept in a register. While the slot steps it steps
    // too, otherwise it follows the slot a clock later, which the states
    // that load the slot leave time for.
    logic [16:0] slot_next;
    logic        slot_step, map_skip;
    assign slot_step = map_skip || (state == S_ADVANCE && running);

    always_ff @(posedge clk) begin
        if (slot_step)
            slot_next <= slot_next == ring_last ? 17'd0 : slot_next + 1'b1;
        else
            slot_next <= slot == ring_last ? 17'd0 : slot + 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= S_IDLE;
            desc <= '0;
            line <= '0;
            first_line <= '0;
            last_line <= '0;
            swath <= '0;
            skip_line <= '0;
            step_lines <= '0;
            line_last <= 1'b0;
            line_start <= 1'b0;
            line_invalid <= 1'b0;
            swath_open <= 1'b0;
            swath_lost <= 1'b0;
            desc_reset <= 1'b0;
            desc_first <= 1'b0;
            restarted <= 1'b1;
            cut_known <= 1'b0;
            cut_swath <= '0;
            geo_pitch <= '0;
            geo_ring <= 17'd2;
            ring_last <= 17'd1;
            block_last <= '0;
            geo_block <= 16'd1;
            geo_align <= '0;
            slot <= '0;
            skip_left <= '0;
            skip_done <= 1'b1;
            block_pos <= '0;
            block_index <= '0;
            lag <= 16'd1;
            released_block <= '0;
            released_any <= 1'b0;
            seam_pending <= 1'b0;
            strip_started <= 1'b0;
            have_previous <= 1'b0;
            previous_valid <= 1'b0;
            accept_previous <= 1'b0;
            previous_swath <= '0;
            seam_valid <= 1'b0;
            seam_swath <= '0;
            seam_line <= '0;
            seam_x <= '0;
            seam_y <= '0;
            test_line <= '0;
            early_line <= '0;
            upper_line <= '0;
            prev_upper <= '0;
            prev_upper_valid <= 1'b0;
            test_back <= '0;
            early_back <= '0;
            twice_pitch <= '0;
            test_slot_raw <= '0;
            early_slot_raw <= '0;
            test_slot <= '0;
            prev_slot <= '0;
            early_slot <= '0;
            upper_slot <= '0;
            two_rows <= 1'b0;
            map_test <= 1'b0;
            map_prev <= 1'b0;
            map_lower <= 1'b0;
            map_upper <= 1'b0;
            map_step <= '0;
            div_started <= 1'b0;
            prepared <= 1'b0;
            op_pending <= '0;
            op_write <= 1'b0;
            op_reverse <= 1'b0;
            op_top_address <= '0;
            op_bottom_address <= '0;
            op_tag <= '0;
            op_aux_beats <= '0;
            op_row_beats <= '0;
            op_aux <= 1'b0;
            op_aux_address <= '0;
            op_started <= 1'b0;
        end else begin
            // a controller takes its command
            op_pending <= op_pending & ~mem_cmd_ready;

            // the merge takes the seam update
            if (seam_valid && seam_ready)
                seam_valid <= 1'b0;

            if (head_release) begin
                released_block <= block_index;
                released_any <= 1'b1;
            end

            // Drop the commands not yet taken. The reads that the line in
            // hand has issued come back as zeros, so its read rows are
            // marked unusable, and map bits not yet captured are read again
            // after the repair.
            if (mem_cut) begin
                op_pending <= '0;
                if (state == S_MAP)
                    map_step <= '0;
                if (state == S_READ_TEST || state == S_READ_LOWER || state == S_READ_UPPER
                    || state == S_RELEASE) begin
                    map_test <= 1'b0;
                    map_lower <= 1'b0;
                    map_upper <= 1'b0;
                end
            end

            // strip and log commands
            if (aux_take) begin
                op_aux <= 1'b1;
                op_write <= aux_write;
                op_reverse <= aux_reverse;
                op_aux_address <= aux_address;
                op_aux_beats <= aux_beats;
                op_row_beats <= aux_row_beats;
                op_tag <= aux_tag;
                op_pending <= aux_targets;
            end

            if (running) case (state)
                S_IDLE: begin
                    op_started <= 1'b0;
                    if (head_valid) begin
                        desc <= head_desc[87:32];
                        desc_first <= head_desc[89];
                        desc_reset <= head_after_reset;
                        line <= head_desc[31:0];
                        state <= S_STEP;
                    end
                end

                S_STEP: begin
                    step_lines <= line - last_line;
                    state <= S_CLASSIFY;
                end

                // Classify: a good line of a new swath number starts a
                // swath, a line outside a swath is dropped, and after a
                // loss the rest of the swath is dropped.
                S_CLASSIFY: begin
                    line_start <= 1'b0;
                    line_last <= desc_end || desc_lost || desc_reset;
                    line_invalid <= desc_lost || desc_reset;
                    skip_line <= last_line + 1'b1;
                    div_started <= 1'b0;
                    if (opens) begin
                        restarted <= 1'b0;
                        // the swath just before, ended here if it had no last line
                        if (swath_open) begin
                            have_previous <= 1'b1;
                            previous_swath <= swath;
                            previous_valid <= !swath_lost;
                            accept_previous <= !swath_lost && follows_open;
                        end else begin
                            accept_previous <= have_previous && previous_valid && follows_previous;
                        end
                        swath_open <= 1'b1;
                        swath_lost <= 1'b0;
                        line_last <= desc_end;
                        line_invalid <= 1'b0;
                        line_start <= 1'b1;
                        swath <= desc_swath;
                        first_line <= line;
                        geo_pitch <= pitch;
                        geo_ring <= ring_slots;
                        ring_last <= ring_slots - 1'b1;
                        block_last <= block_length - 1'b1;
                        geo_block <= block_length;
                        geo_align <= align_line;
                        block_pos <= '0;
                        block_index <= '0;
                        released_any <= 1'b0;
                        prev_upper_valid <= 1'b0;
                        state <= S_SLOT;
                    end else if (!swath_open || swath_lost) begin
                        if (restarted && line_good && !desc_lost) begin
                            cut_known <= 1'b1;
                            cut_swath <= desc_swath;
                        end
                        if (desc_end) begin
                            cut_known <= 1'b0;
                            if (swath_open) begin
                                have_previous <= 1'b1;
                                previous_swath <= swath;
                                previous_valid <= 1'b0;
                            end
                            swath_open <= 1'b0;
                            swath_lost <= 1'b0;
                        end
                        state <= S_DROP;
                    end else if (ends_open && !desc_lost) begin
                        // Hand the marked line on as the lost descriptor of
                        // the swath, numbered after its last line, so no
                        // line is counted missing and the ring stays in step.
                        line <= last_line + 1'b1;
                        state <= S_ADVANCE;
                    end else begin
                        if (step_lines[31:7] == 25'd0 && step_lines[6:0] != 7'd0 && step_lines[6:0] <= 7'd65) begin
                            skip_left <= 17'(step_lines - 1'b1);
                            skip_done <= step_lines[6:0] == 7'd1;
                            state <= S_SKIP;
                        end else begin
                            state <= S_SLOT;
                        end
                    end
                end

                S_DROP: begin
                    state <= S_IDLE;
                end

                // slot of the line by division, at a swath start or a jump
                S_SLOT: begin
                    div_started <= 1'b1;
                    if (div_started && !div_busy) begin
                        slot <= div_remainder;
                        div_started <= 1'b0;
                        if (line_start)
                            state <= S_LAG;
                        else
                            state <= S_BLOCK;
                    end
                end

                // earlier lag k = max(1, (P + B/2) div B), once a swath
                S_LAG: begin
                    div_started <= 1'b1;
                    if (div_started && !div_busy) begin
                        lag <= div_quotient[31:16] != 16'd0 ? 16'hFFFF
                             : div_quotient[15:0] == 16'd0 ? 16'd1 : div_quotient[15:0];
                        div_started <= 1'b0;
                        state <= S_PREPARE;
                    end
                end

                S_BLOCK: begin
                    div_started <= 1'b1;
                    if (div_started && !div_busy) begin
                        block_pos <= div_remainder[15:0];
                        block_index <= div_quotient[31:16] != 16'd0 ? 16'hFFFF : div_quotient[15:0];
                        state <= S_PREPARE;
                    end
                end

                // skip the slots of missing lines, clearing their map bits
                S_SKIP: begin
                    if (skip_done) begin
                        state <= S_ADVANCE;
                    end else begin
                        skip_left <= skip_left - 1'b1;
                        skip_done <= skip_left == 17'd1;
                        skip_line <= skip_line + 1'b1;
                        slot <= slot_next;
                        if (block_pos == block_last) begin
                            block_pos <= '0;
                            block_index <= block_index + 1'b1;
                        end else begin
                            block_pos <= block_pos + 1'b1;
                        end
                    end
                end

                S_ADVANCE: begin
                    slot <= slot_next;
                    if (block_pos == block_last) begin
                        block_pos <= '0;
                        block_index <= block_index + 1'b1;
                    end else begin
                        block_pos <= block_pos + 1'b1;
                    end
                    state <= S_PREPARE;
                end

                // the switch decision settles in its registers, two clocks
                S_PREPARE: begin
                    prepared <= !prepared;
                    if (prepared)
                        state <= S_OFFSET;
                end

                // bring the offsets in effect up to the line's block
                S_OFFSET: begin
                    if (offsets_apply) begin
                        seam_pending <= 1'b1;
                        state <= S_OFFSET_WAIT;
                    end else begin
                        state <= S_ROWS_1;
                    end
                end

                S_OFFSET_WAIT: begin
                    if (!offsets_busy)
                        state <= S_ROWS_1;
                end

                // rows of the line
                S_ROWS_1: begin
                    test_back <= 32'(geo_pitch) - ty_int;
                    twice_pitch <= {14'd0, geo_pitch, 1'b0};
                    state <= S_ROWS_2;
                end

                S_ROWS_2: begin
                    test_line <= line - test_back;
                    early_back <= twice_pitch - ty_int - ey_int;
                    state <= S_ROWS_3;
                end

                // Send the seam in effect to the merge from the test line on,
                // once per swath start or switch.
                S_ROWS_3: begin
                    early_line <= line - early_back;
                    test_slot_raw <= {1'b0, slot} - test_back[17:0];
                    early_slot_raw <= {1'b0, slot} - early_back[17:0];
                    if (seam_pending && !seam_valid) begin
                        seam_valid <= 1'b1;
                        seam_swath <= swath;
                        seam_line <= test_line;
                        seam_x <= off_sx;
                        seam_y <= off_sy;
                        seam_pending <= 1'b0;
                    end
                    if (!seam_pending || !seam_valid)
                        state <= S_SLOTS_1;
                end

                S_SLOTS_1: begin
                    test_slot <= 17'(test_slot_raw[17] ? test_slot_raw + {1'b0, geo_ring} : test_slot_raw);
                    upper_line <= early_line + 1'b1;
                    early_slot <= 17'(early_slot_raw[17] ? early_slot_raw + {1'b0, geo_ring} : early_slot_raw);
                    prev_slot <= (slot == 17'd0) ? ring_last : slot - 1'b1;
                    two_rows <= line_start || !prev_upper_valid || early_line != prev_upper;
                    state <= S_SLOTS_2;
                end

                S_SLOTS_2: begin
                    upper_slot <= (early_slot == ring_last) ? 17'd0 : early_slot + 1'b1;
                    map_step <= '0;
                    state <= S_MAP;
                end

                // read four map bits, one a clock, each back three clocks later
                S_MAP: begin
                    map_step <= map_step + 1'b1;
                    case (map_step)
                        3'd3: map_test <= map_read_bit;
                        3'd4: map_prev <= map_read_bit;
                        3'd5: map_lower <= map_read_bit;
                        3'd6: map_upper <= map_read_bit;
                        default: ;
                    endcase
                    if (map_step == 3'd6)
                        state <= S_STRIP;
                end

                // plan the strip reads of the line, which go out first
                S_STRIP: begin
                    if (!strip_started) begin
                        strip_started <= 1'b1;
                    end else if (strip_ready) begin
                        strip_started <= 1'b0;
                        state <= S_READ_TEST;
                    end
                end

                // issue the reads, each to every controller of its slot
                S_READ_TEST: begin
                    if (read_start_test) begin
                        op_aux <= 1'b0;
                        op_write <= 1'b0;
                        op_reverse <= 1'b0;
                        op_row_beats <= '0;
                        op_tag <= {2'b00, test_line[5:0]};
                        op_top_address <= pick_top;
                        op_bottom_address <= pick_bottom;
                        op_pending <= go_dead ? 8'd0 : targets(test_slot[0]);
                        op_started <= 1'b1;
                        if (go_dead)
                            map_test <= 1'b0;
                    end
                    if (op_started && op_idle) begin
                        op_started <= 1'b0;
                        if (two_rows)
                            state <= S_READ_LOWER;
                        else
                            state <= S_READ_UPPER;
                    end
                end

                S_READ_LOWER: begin
                    if (read_start_early) begin
                        op_tag <= {2'b01, early_line[5:0]};
                        op_top_address <= pick_top;
                        op_bottom_address <= pick_bottom;
                        op_pending <= go_dead ? 8'd0 : targets(early_slot[0]);
                        op_started <= 1'b1;
                        if (go_dead)
                            map_lower <= 1'b0;
                    end
                    if (op_started && op_idle) begin
                        op_started <= 1'b0;
                        state <= S_READ_UPPER;
                    end
                end

                S_READ_UPPER: begin
                    if (read_start_early) begin
                        op_tag <= {2'b01, upper_line[5:0]};
                        op_top_address <= pick_top;
                        op_bottom_address <= pick_bottom;
                        op_pending <= go_dead ? 8'd0 : targets(upper_slot[0]);
                        op_started <= 1'b1;
                        if (go_dead)
                            map_upper <= 1'b0;
                    end
                    if (op_started && op_idle) begin
                        op_started <= 1'b0;
                        state <= S_RELEASE;
                    end
                end

                // Release the line and queue its write behind its reads, then
                // update the map.
                S_RELEASE: begin
                    if (head_release) begin
                        op_write <= 1'b1;
                        op_tag <= {4'b1000, write_sequence};
                        op_top_address <= pick_top;
                        op_bottom_address <= pick_bottom;
                        op_pending <= go_dead ? 8'd0 : targets(slot[0]);
                        state <= S_WRITE;
                    end
                end

                S_WRITE: begin
                    if (op_idle) begin
                        op_write <= 1'b0;
                        last_line <= line;
                        prev_upper <= upper_line;
                        prev_upper_valid <= 1'b1;
                        // After a loss the rest of the swath is dropped
                        // until its last line or a new swath number.
                        if (desc_end) begin
                            have_previous <= 1'b1;
                            previous_swath <= swath;
                            previous_valid <= !line_invalid;
                            swath_open <= 1'b0;
                            swath_lost <= 1'b0;
                        end else if (line_invalid) begin
                            swath_lost <= 1'b1;
                        end
                        state <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // divider operands
    assign div_start = (state == S_SLOT || state == S_LAG || state == S_BLOCK) && !div_started;
    assign div_dividend = state == S_SLOT ? line
                        : state == S_LAG ? 32'(geo_pitch) + 32'(geo_block[15:1]) : line - first_line;
    assign div_divisor = state == S_SLOT ? geo_ring : {1'b0, geo_block};

    // Map accesses leave through registers, a clock late, because the map's
    // block RAMs sit apart. No read follows a write within that clock.
    assign map_skip = state == S_SKIP && !skip_done && running;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            map_read <= 1'b0;
            map_read_slot <= '0;
            map_write <= 1'b0;
            map_write_slot <= '0;
            map_write_bit <= 1'b0;
        end else begin
            map_read <= state == S_MAP && map_step < 3'd4;
            case (map_step)
                3'd0: map_read_slot <= test_slot;
                3'd1: map_read_slot <= prev_slot;
                3'd2: map_read_slot <= early_slot;
                default: map_read_slot <= upper_slot;
            endcase
            map_write <= map_skip || head_release || walk_write;
            map_write_slot <= walk_write ? walk_slot : map_skip ? slot_next : slot;
            map_write_bit <= head_release && line_good && !line_invalid && !go_dead;
        end
    end

    // hand the line on
    assign head_drop = state == S_DROP && running;
    assign head_release = release_go;
    assign head_parity = slot[0];
    assign head_written = head_release && !go_dead;
    assign head_slot = slot;

    // strip plan of the line in hand
    assign strip_start = state == S_STRIP && !strip_started && running;
    assign strip_row = desc_row;
    assign strip_first = line_start;
    assign strip_mirrored = desc_mirrored;
    assign strip_write = !line_invalid && !mem_down;
    assign strip_good = line_good;
    assign strip_last = line_last;
    assign strip_swath = swath;

    // write commands as they are issued
    assign aux_take = aux_valid && aux_ready;
    assign write_issue = head_written || (aux_take && aux_write);
    assign op_start = reserve_test || reserve_early || head_written || aux_take;
    assign write_issue_targets = head_written ? targets(slot[0]) : aux_targets;
    assign write_issue_aux = !head_written;
    assign test_row_push = read_start_test;
    assign early_row_push = read_start_early;
    assign row_dead = go_dead;
    assign row_parity = state == S_READ_TEST ? test_slot[0]
                      : state == S_READ_LOWER ? early_slot[0] : upper_slot[0];

    // events
    assign event_released = head_release;
    assign event_dropped = head_drop;
    assign event_failed = head_release && !(line_good && !line_invalid);
    assign event_missing = map_skip;
    assign event_swath = state == S_CLASSIFY && running && opens;
    assign event_read = reserve_test || reserve_early;
    assign event_write = head_written;

`ifndef SYNTHESIS
    // Keep the line last queued to each slot, and flag a read of a row of the
    // swath whose slot holds another line.
    logic [31:0] shadow_line [SLOTS];
    logic [15:0] shadow_swath [SLOTS];
    logic [15:0] swath_count;
    logic        flagged;

    initial for (int s = 0; s < SLOTS; s++) shadow_swath[s] = 16'hFFFF;

    function automatic logic check_read(input logic [31:0] row, input logic [16:0] s);
        logic [31:0] held_ahead;
        logic        behind;
        {behind} = 1'((row - first_line) >> 31);
        held_ahead = shadow_line[s] - row;
        check_read = 1'b0;
        if (!behind) begin
            if (shadow_swath[s] != swath_count || held_ahead[31]) begin
                $error("read before its row was written: row %0d, slot %0d", row, s);
                check_read = 1'b1;
            end else if (held_ahead != 32'd0) begin
                $error("no read targets an overwritten slot: row %0d, slot %0d holds line %0d",
                       row, s, shadow_line[s]);
                check_read = 1'b1;
            end
        end
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            swath_count <= '0;
            flagged <= 1'b0;
        end else begin
            if (event_swath)
                swath_count <= swath_count + 1'b1;
            if (running == mem_hold) begin
                $error("the scheduler's running flag differs from the hold");
                flagged <= 1'b1;
            end
            if ((read_go_test || read_go_early || release_go) && mem_hold) begin
                $error("a command was decided for a clock of the hold");
                flagged <= 1'b1;
            end
            if (state == S_SKIP && skip_done != (skip_left == 17'd0)) begin
                $error("skip flag differs from the count");
                flagged <= 1'b1;
            end
            if (slot_step && slot_next != ((slot + 1'b1 == geo_ring) ? 17'd0 : slot + 1'b1)) begin
                $error("next slot register differs from the slot");
                flagged <= 1'b1;
            end
            if (op_idle != (op_pending == 8'd0)) begin
                $error("idle flag differs from the pending commands");
                flagged <= 1'b1;
            end
            if (read_start_test && check_read(test_line, test_slot))
                flagged <= 1'b1;
            if (read_start_early && check_read(state == S_READ_LOWER ? early_line : upper_line,
                                               early_read_slot))
                flagged <= 1'b1;
            if (map_skip) begin
                shadow_line[slot_next] <= skip_line;
                shadow_swath[slot_next] <= swath_count;
            end
            if (head_release) begin
                shadow_line[slot] <= line;
                shadow_swath[slot] <= swath_count;
            end
            if (state == S_ROWS_3 && test_back[31]) begin
                $error("read before its row was written: test row of line %0d ahead of it", line);
                flagged <= 1'b1;
            end
            // An earlier row more than the ring behind is held in a slot that
            // a later line has already written.
            if (state == S_ROWS_3 && early_back > 32'(geo_ring)) begin
                $error("no read targets an overwritten slot: earlier row %0d of line %0d",
                       line - early_back, line);
                flagged <= 1'b1;
            end
        end
    end

    assign order_error = flagged;
`else
    assign order_error = 1'b0;
`endif

endmodule
