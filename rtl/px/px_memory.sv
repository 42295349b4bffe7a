// Line banks, line-valid map and memory scheduler of the px domain

module px_memory #(
    parameter int SLOTS = 66560,
    parameter int CHANNEL_BEATS = 512
) (
    input  logic         clk,
    // The px reset is also the record log's synchronous hold.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rst,
    /* verilator lint_on SYNCASYNCNET */
    input  logic         log_rst,
    input  logic         link_rst,
    input  logic [7:0]   mem_port_rst,
    input  logic         corr_held,
    input  logic         mem_waking,

    input  logic         pixel_valid,
    output logic         pixel_ready,
    input  logic [32:0]  pixel_data,
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [95:0]  desc_data,

    output logic         line_valid,
    input  logic         line_ready,
    output logic [237:0] line_data,
    output logic         live_valid,
    input  logic         live_ready,
    output logic [31:0]  live_data,
    output logic         test_valid,
    input  logic         test_ready,
    output logic [31:0]  test_data,
    output logic         test_lost,
    output logic         early_valid,
    input  logic         early_ready,
    output logic [31:0]  early_data,
    output logic         early_lost,

    output logic [3:0]   offset_index,
    input  logic [47:0]  offset_entry,

    input  logic         corr_result_valid,
    output logic         corr_result_ready,
    input  logic [73:0]  corr_result_data,
    output logic         seam_valid,
    input  logic         seam_ready,
    output logic [15:0]  seam_swath,
    output logic [31:0]  seam_line,
    output logic [10:0]  seam_x,
    output logic [12:0]  seam_y,

    output logic         corr_desc_valid,
    input  logic         corr_desc_ready,
    output logic [118:0] corr_desc_data,
    output logic         corr_live_valid,
    input  logic         corr_live_ready,
    output logic [31:0]  corr_live_data,
    output logic         corr_test_valid,
    input  logic         corr_test_ready,
    output logic [31:0]  corr_test_data,
    output logic         corr_strip_valid,
    input  logic         corr_strip_ready,
    output logic [31:0]  corr_strip_data,

    input  logic         rec_in_valid,
    output logic         rec_in_ready,
    input  logic [31:0]  rec_in_data,
    input  logic         rec_in_last,
    output logic         log_overflow,
    input  logic         log_read_valid,
    output logic         log_read_ready,
    input  logic [31:0]  log_read_first,
    input  logic [5:0]   log_read_count,
    output logic         log_data_valid,
    input  logic         log_data_ready,
    output logic [31:0]  log_data,
    output logic         log_data_last,
    output logic         log_data_error,
    input  logic         log_ack_valid,
    input  logic [31:0]  log_ack_number,
    output logic [31:0]  log_start,
    output logic [31:0]  log_end,
    output logic [31:0]  log_next,

    output logic [7:0]   mem_cmd_valid,
    input  logic [7:0]   mem_cmd_ready,
    output logic [7:0]   mem_cmd_write,
    output logic [7:0]   mem_cmd_reverse,
    output logic [191:0] mem_cmd_address,
    output logic [63:0]  mem_cmd_beats,
    output logic [47:0]  mem_cmd_row_beats,
    output logic [63:0]  mem_cmd_tag,
    output logic [7:0]   mem_wr_valid,
    input  logic [7:0]   mem_wr_ready,
    output logic [255:0] mem_wr_data,
    input  logic [7:0]   mem_test_valid,
    output logic [7:0]   mem_test_ready,
    input  logic [255:0] mem_test_data,
    input  logic [63:0]  mem_test_tag,
    input  logic [7:0]   mem_test_last,
    input  logic [7:0]   mem_earlier_valid,
    output logic [7:0]   mem_earlier_ready,
    input  logic [255:0] mem_earlier_data,
    input  logic [63:0]  mem_earlier_tag,
    input  logic [7:0]   mem_earlier_last,
    input  logic [7:0]   mem_other_valid,
    output logic [7:0]   mem_other_ready,
    input  logic [255:0] mem_other_data,
    input  logic [63:0]  mem_other_tag,
    input  logic [7:0]   mem_other_last,
    input  logic [7:0]   mem_other_write,

    input  logic         rb_req,
    input  logic         rb_we,
    input  logic [11:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,
    output logic         rb_err
);

    // line banks
    logic        head_valid, head_release, head_drop, head_parity, head_after_reset;
    logic [95:0] head_desc;
    logic        stream_valid, stream_ready;
    logic [31:0] stream_data;
    logic [2:0]  stream_target;
    logic [8:0]  stream_beat;
    logic        stream_last;
    logic        bank_stream_valid, bank_stream_ready, bank_stream_last;
    logic [31:0] bank_stream_data;
    logic [2:0]  bank_stream_target;
    logic [8:0]  bank_stream_beat;
    logic [3:0]  buffers_used;
    logic        partial_dropped;

    line_banks banks (
        .clk            (clk),
        .rst            (rst),
        .link_rst       (link_rst),
        .swath_end      (log_overflow),
        .pixel_valid    (pixel_valid),
        .pixel_ready    (pixel_ready),
        .pixel_data     (pixel_data),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .head_valid     (head_valid),
        .head_desc      (head_desc),
        .head_after_reset(head_after_reset),
        .head_release   (head_release),
        .head_drop      (head_drop),
        .head_parity    (head_parity),
        .stream_valid   (bank_stream_valid),
        .stream_ready   (bank_stream_ready),
        .stream_data    (bank_stream_data),
        .stream_target  (bank_stream_target),
        .stream_beat    (bank_stream_beat),
        .stream_last    (bank_stream_last),
        .buffers_used   (buffers_used),
        .partial_dropped(partial_dropped)
    );

    // Register the stream between the line banks and the write path. The
    // beat's controller and the order queues decide the handshake, and
    // without the stage the line banks' pop waited for that decision.
    // The stage clears synchronously, from a register that holds it through
    // the px reset and the clock after.
    logic stage_rst;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            stage_rst <= 1'b1;
        else
            stage_rst <= 1'b0;
    end

    // The stage also carries whether the beat is the last of its
    // controller's chunk of the line.
    logic bank_chunk_last, stream_chunk_last;
    assign bank_chunk_last = bank_stream_beat == 9'd86 || bank_stream_beat == 9'd173 || bank_stream_beat == 9'd260
                             || bank_stream_beat == 9'd347 || bank_stream_beat == 9'd429 || bank_stream_last;

    pipe_skid #(.WIDTH(46)) stream_stage (
        .clk      (clk),
        .rst      (stage_rst),
        .in_valid (bank_stream_valid),
        .in_ready (bank_stream_ready),
        .in_data  ({bank_chunk_last, bank_stream_last, bank_stream_beat, bank_stream_target, bank_stream_data}),
        .out_valid(stream_valid),
        .out_ready(stream_ready),
        .out_data ({stream_chunk_last, stream_last, stream_beat, stream_target, stream_data})
    );

    // line-valid map
    logic        map_read, map_read_bit, map_write, map_write_bit;
    logic [16:0] map_read_slot, map_write_slot;

    line_valid_map #(.SLOTS(SLOTS)) map (
        .clk       (clk),
        .read      (map_read),
        .read_slot (map_read_slot),
        .read_bit  (map_read_bit),
        .write     (map_write),
        .write_slot(map_write_slot),
        .write_bit (map_write_bit)
    );

    // Mem reset
    // The controllers' px ports are held while the mem domain is in reset,
    // and every transfer that they had taken is gone. The first clock of the
    // reset cuts the transfers in flight and starts the map repair.
    logic mem_reset, mem_cut, mem_hold;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            mem_reset <= 1'b0;
        else
            mem_reset <= |mem_port_rst;
    end

    // The cut is itself a register, a clock after the reset is seen,
    // because it reaches every part of the unit. The ports are still held
    // then, as a reset bridge holds its ends for at least three clocks.
    logic mem_reset_seen, cut_next;
    assign cut_next = mem_reset && !mem_reset_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mem_reset_seen <= 1'b0;
            mem_cut <= 1'b0;
        end else begin
            mem_reset_seen <= mem_reset;
            mem_cut <= cut_next;
        end
    end

    // Give the log its own copy of the cut, placed beside the logic that it
    // clears. The copy is kept inverted, because Yosys merges flip-flops of
    // equal input.
    logic log_cut, log_keep;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            log_keep <= 1'b1;
        else
            log_keep <= !cut_next;
    end
    assign log_cut = !log_keep;

    // Controllers waking
    // From the cut until every controller serves again, the lines go on
    // without their reads and ring writes. A training that the host starts
    // sets no cut, so the scheduler waits for it as before. The waking flag
    // asserts asynchronously, so it passes one more flip-flop here.
    logic mem_waking_seen, mem_down;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mem_waking_seen <= 1'b0;
            mem_down <= 1'b0;
        end else begin
            mem_waking_seen <= mem_waking;
            mem_down <= mem_cut || (mem_down && mem_waking_seen);
        end
    end

    // registers
    logic [16:0] pitch, ring_slots;
    logic [15:0] block_length, align_line, corr_wait, log_wait;
    logic [3:0]  log_events;
    logic        log_wr_ready;
    logic        correlator;
    logic [23:0] seam_entry;
    logic [71:0] effect;
    logic        swath_open, order_error;
    logic [14:0] events;
    logic [3:0]  completions;

    sched_regs regs (
        .clk         (clk),
        .rst         (rst),
        .rb_req      (rb_req),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (rb_ack),
        .rb_rdata    (rb_rdata),
        .rb_err      (rb_err),
        .pitch       (pitch),
        .ring_slots  (ring_slots),
        .block_length(block_length),
        .align_line  (align_line),
        .correlator  (correlator),
        .corr_wait   (corr_wait),
        .log_wait    (log_wait),
        .log_start   (log_start),
        .log_end     (log_end),
        .log_next    (log_next),
        .log_events  (log_events),
        .seam_index  (offset_index),
        .seam_entry  (seam_entry),
        .effect      (effect),
        .buffers_used(buffers_used),
        .swath_open  (swath_open),
        .order_error (order_error),
        .mem_in_reset(mem_reset),
        .events      (events),
        .completions (completions)
    );

    // ring writes in flight
    logic        write_full, walking, walking_next, walk_write, write_lost;
    logic [3:0]  write_sequence;
    logic [16:0] walk_slot, release_slot;
    logic [7:0]  release_targets;
    logic        head_release_seen, head_written, row_dead;

    sched_completions completions_table (
        .clk             (clk),
        .rst             (rst),
        .release_write   (head_written),
        .release_slot    (release_slot),
        .release_targets (release_targets),
        .release_sequence(write_sequence),
        .full            (write_full),
        .done_valid      (mem_other_valid & mem_other_write),
        .done_tag        (mem_other_tag),
        .cut             (mem_cut),
        .cut_next        (cut_next),
        .walking         (walking),
        .walking_next    (walking_next),
        .walk_write      (walk_write),
        .walk_slot       (walk_slot),
        .event_lost      (write_lost)
    );

    // The scheduler's hold is a register of its own, worked out a clock
    // ahead, so the scheduler can take its decisions a clock early.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            mem_hold <= 1'b0;
        else
            mem_hold <= walking_next;
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst)
        if (!rst && mem_hold != walking)
            $error("scheduler hold differs from the map repair");
`endif

    // streams to the correlator, before their gates
    logic       desc_offer, desc_pass, live_offer, live_pass, test_offer, test_pass;
    logic       strip_offer, strip_pass;

    // scheduler
    logic       test_row_push, early_row_push, row_parity, test_rows_room, early_rows_room;
    logic       test_rows_valid, test_rows_ready, strip_read_issued, strip_write_issued;
    logic [7:0] test_taken, early_taken;

    // strip and log commands
    logic        aux_valid, aux_ready, aux_write;
    logic [7:0]  aux_targets, aux_tag;
    logic [23:0] aux_address;
    logic [7:0]  aux_beats;

    // strip plan of the line in hand and write order
    logic        strip_start, strip_first, strip_mirrored, strip_write, strip_good, strip_last;
    logic        strip_ready;
    logic [19:0] strip_row;
    logic [15:0] strip_swath;
    logic        write_issue, write_issue_aux;
    logic [7:0]  write_issue_targets;

    mem_scheduler #(.SLOTS(SLOTS), .CHANNEL_BEATS(CHANNEL_BEATS)) scheduler (
        .clk              (clk),
        .rst              (rst),
        .pitch            (pitch),
        .ring_slots       (ring_slots),
        .block_length     (block_length),
        .align_line       (align_line),
        .mem_cut          (mem_cut),
        .mem_hold         (mem_hold),
        .mem_hold_next    (walking_next),
        .mem_reset_coming (|mem_port_rst),
        .mem_down         (mem_down),
        .write_full       (write_full),
        .write_sequence   (write_sequence),
        .walk_write       (walk_write),
        .walk_slot        (walk_slot),
        .head_valid       (head_valid),
        .head_desc        (head_desc),
        .head_after_reset (head_after_reset),
        .head_release     (head_release),
        .head_drop        (head_drop),
        .head_parity      (head_parity),
        .head_written     (head_written),
        .head_slot        (release_slot),
        .map_read         (map_read),
        .map_read_slot    (map_read_slot),
        .map_read_bit     (map_read_bit),
        .map_write        (map_write),
        .map_write_slot   (map_write_slot),
        .map_write_bit    (map_write_bit),
        .correlator       (correlator),
        .corr_wait        (corr_wait),
        .offset_index     (offset_index),
        .offset_entry     (offset_entry),
        .seam_entry       (seam_entry),
        .corr_result_valid(corr_result_valid),
        .corr_result_ready(corr_result_ready),
        .corr_result_data (corr_result_data),
        .seam_valid       (seam_valid),
        .seam_ready       (seam_ready),
        .seam_swath       (seam_swath),
        .seam_line        (seam_line),
        .seam_x           (seam_x),
        .seam_y           (seam_y),
        .effect           (effect),
        .line_valid       (line_valid),
        .line_ready       (line_ready),
        .line_data        (line_data),
        .test_row_push    (test_row_push),
        .early_row_push   (early_row_push),
        .row_parity       (row_parity),
        .row_dead         (row_dead),
        .test_rows_room   (test_rows_room),
        .early_rows_room  (early_rows_room),
        .test_taken       (test_taken),
        .early_taken      (early_taken),
        .aux_valid        (aux_valid),
        .aux_ready        (aux_ready),
        .aux_targets      (aux_targets),
        .aux_write        (aux_write),
        .aux_reverse      (1'b0),
        .aux_address      (aux_address),
        .aux_beats        (aux_beats),
        .aux_row_beats    (6'd0),
        .aux_tag          (aux_tag),
        .strip_start      (strip_start),
        .strip_row        (strip_row),
        .strip_first      (strip_first),
        .strip_mirrored   (strip_mirrored),
        .strip_write      (strip_write),
        .strip_good       (strip_good),
        .strip_last       (strip_last),
        .strip_swath      (strip_swath),
        .strip_ready      (strip_ready),
        .write_issue      (write_issue),
        .write_issue_targets(write_issue_targets),
        .write_issue_aux  (write_issue_aux),
        .corr_desc_valid  (desc_offer),
        .corr_desc_ready  (desc_pass),
        .corr_desc_data   (corr_desc_data),
        .mem_cmd_valid    (mem_cmd_valid),
        .mem_cmd_ready    (mem_cmd_ready),
        .mem_cmd_write    (mem_cmd_write),
        .mem_cmd_reverse  (mem_cmd_reverse),
        .mem_cmd_address  (mem_cmd_address),
        .mem_cmd_beats    (mem_cmd_beats),
        .mem_cmd_row_beats(mem_cmd_row_beats),
        .mem_cmd_tag      (mem_cmd_tag),
        .swath_open       (swath_open),
        .event_released   (events[0]),
        .event_dropped    (events[1]),
        .event_failed     (events[2]),
        .event_missing    (events[3]),
        .event_swath      (events[4]),
        .event_read       (events[5]),
        .event_write      (events[6]),
        .event_result     (events[11]),
        .event_late       (events[12]),
        .order_error      (order_error)
    );

    assign events[7] = 1'b0;
    assign events[8] = partial_dropped;
    assign events[9] = mem_cut;
    assign events[10] = write_lost;
    assign events[13] = strip_read_issued;
    assign events[14] = strip_write_issued;

    // slot and controllers of the ring write just queued
    assign head_release_seen = head_release;
    assign release_targets = head_parity ? 8'b1010_1111 : 8'b0101_1111;

    // test and earlier rows in column order
    sched_assembler test_rows (
        .clk       (clk),
        .rst       (rst),
        .cut       (mem_cut),
        .row_push  (test_row_push),
        .row_parity(row_parity),
        .row_dead  (row_dead),
        .row_room  (test_rows_room),
        .in_valid  (mem_test_valid),
        .in_ready  (mem_test_ready),
        .in_data   (mem_test_data),
        .taken     (test_taken),
        .out_valid (test_rows_valid),
        .out_ready (test_rows_ready),
        .out_data  (test_data),
        .out_lost  (test_lost)
    );

    // The registration and the correlator take each test beat together,
    // unless the correlator's stream is dropped.
    assign test_valid = test_rows_valid && test_pass;
    assign test_offer = test_rows_valid && test_ready;
    assign corr_test_data = test_data;
    assign test_rows_ready = test_ready && test_pass;

    sched_assembler early_rows (
        .clk       (clk),
        .rst       (rst),
        .cut       (mem_cut),
        .row_push  (early_row_push),
        .row_parity(row_parity),
        .row_dead  (row_dead),
        .row_room  (early_rows_room),
        .in_valid  (mem_earlier_valid),
        .in_ready  (mem_earlier_ready),
        .in_data   (mem_earlier_data),
        .taken     (early_taken),
        .out_valid (early_valid),
        .out_ready (early_ready),
        .out_data  (early_data),
        .out_lost  (early_lost)
    );

    // Correlator hold
    // The correlator's ports take nothing while corr is held, so its four
    // streams are dropped there, whole lines at a time, and px goes on.
    // The hold comes from a reset synchronizer and asserts asynchronously,
    // so it passes one more flip-flop before the gates use it.
    logic corr_hold_seen, corr_hold_near, corr_hold;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            corr_hold_seen <= 1'b0;
            corr_hold_near <= 1'b0;
            corr_hold <= 1'b0;
        end else begin
            corr_hold_seen <= corr_held;
            corr_hold_near <= corr_hold_seen;
            corr_hold <= corr_hold_near;
        end
    end

    logic [7:0] desc_dropped, live_dropped, test_dropped, strip_dropped;
    logic [7:0] target_low, target_high, drop_target;

    // latest of two drop counts, which stay within a few lines of each other
    function automatic logic [7:0] later(input logic [7:0] a, input logic [7:0] b);
        return $signed(a - b) < 0 ? b : a;
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            target_low <= '0;
            target_high <= '0;
            drop_target <= '0;
        end else begin
            target_low <= later(desc_dropped, live_dropped);
            target_high <= later(test_dropped, strip_dropped);
            drop_target <= later(target_low, target_high);
        end
    end

    // line ends of the test rows and the strip groups
    logic [8:0] test_beat, strip_left;
    logic       test_last, strip_in_group, group_last;
    assign test_last = test_beat == 9'd511;
    assign group_last = strip_in_group ? strip_left == 9'd1 : corr_strip_data[3:0] == 4'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            test_beat <= '0;
            strip_left <= '0;
            strip_in_group <= 1'b0;
        end else begin
            if (test_rows_valid && test_rows_ready)
                test_beat <= test_beat + 1'b1;
            if (strip_offer && strip_pass) begin
                if (!strip_in_group) begin
                    strip_left <= 9'(corr_strip_data[3:0]) * 9'd19;
                    strip_in_group <= corr_strip_data[3:0] != 4'd0;
                end else begin
                    strip_left <= strip_left - 1'b1;
                    strip_in_group <= strip_left != 9'd1;
                end
            end
        end
    end

    sched_corr_gate desc_gate (
        .clk(clk), .rst(rst), .hold(corr_hold), .hold_next(corr_hold_near),
        .target(drop_target), .dropped(desc_dropped),
        .offer(desc_offer), .last(1'b1), .pass(desc_pass),
        .port_valid(corr_desc_valid), .port_ready(corr_desc_ready)
    );

    sched_corr_gate live_gate (
        .clk(clk), .rst(rst), .hold(corr_hold), .hold_next(corr_hold_near),
        .target(drop_target), .dropped(live_dropped),
        .offer(live_offer), .last(stream_last), .pass(live_pass),
        .port_valid(corr_live_valid), .port_ready(corr_live_ready)
    );

    sched_corr_gate test_gate (
        .clk(clk), .rst(rst), .hold(corr_hold), .hold_next(corr_hold_near),
        .target(drop_target), .dropped(test_dropped),
        .offer(test_offer), .last(test_last), .pass(test_pass),
        .port_valid(corr_test_valid), .port_ready(corr_test_ready)
    );

    sched_corr_gate strip_gate (
        .clk(clk), .rst(rst), .hold(corr_hold), .hold_next(corr_hold_near),
        .target(drop_target), .dropped(strip_dropped),
        .offer(strip_offer), .last(group_last), .pass(strip_pass),
        .port_valid(corr_strip_valid), .port_ready(corr_strip_ready)
    );

    // Count the released lines not yet streamed. A cut drops their write
    // commands, so their write data must not reach the restarted FIFOs.
    // Whether any line is to be skipped is kept in a register of its own.
    // Each count is worked out both ways, with a line streamed and without,
    // so that the stream's handshake only chooses between them.
    logic [3:0] unstreamed, skip_lines, unstreamed_kept, unstreamed_less, skip_kept, skip_less;
    logic       line_streamed, skipping;
    assign line_streamed = stream_valid && stream_ready && stream_last;
    assign unstreamed_kept = unstreamed + 4'(head_release_seen);
    assign unstreamed_less = unstreamed_kept - 1'b1;
    // A line released without its write is skipped too. Such lines follow
    // every written line still unstreamed, because the controllers stop
    // serving only with a cut.
    logic [3:0] skip_added;
    assign skip_added = 4'(head_release_seen && !head_written);
    assign skip_kept = (mem_cut ? unstreamed : skip_lines) + skip_added;
    assign skip_less = (mem_cut ? unstreamed - 1'b1 : skipping ? skip_lines - 1'b1 : skip_lines) + skip_added;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            unstreamed <= '0;
            skip_lines <= '0;
            skipping <= 1'b0;
        end else begin
            unstreamed <= line_streamed ? unstreamed_less : unstreamed_kept;
            skip_lines <= line_streamed ? skip_less : skip_kept;
            skipping <= (line_streamed ? skip_less : skip_kept) != 4'd0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst)
        if (!rst && skipping != (skip_lines != 4'd0))
            $error("skip flag differs from the lines to skip");
`endif

    // overlap strip
    logic         strip_cmd_valid, strip_cmd_ready, strip_cmd_write;
    logic [23:0]  strip_cmd_address;
    logic [7:0]   strip_cmd_tag;
    logic [3:0]   strip_resp_valid, strip_resp_ready;
    logic [7:0]   strip_resp_slot;
    logic         strip_wr_valid, strip_wr_ready, strip_wr_last;
    logic [1:0]   strip_wr_device;
    logic [31:0]  strip_wr_data;

    sched_strip strip (
        .clk          (clk),
        .rst          (rst),
        .line_start   (strip_start),
        .line_row     (strip_row),
        .line_first   (strip_first),
        .line_mirrored(strip_mirrored),
        .line_write   (strip_write),
        .line_good    (strip_good),
        .line_last    (strip_last),
        .line_swath   (strip_swath),
        .line_ready   (strip_ready),
        .release_in   (head_release_seen),
        .cmd_valid    (strip_cmd_valid),
        .cmd_ready    (strip_cmd_ready),
        .cmd_write    (strip_cmd_write),
        .cmd_address  (strip_cmd_address),
        .cmd_tag      (strip_cmd_tag),
        .resp_valid   (strip_resp_valid),
        .resp_ready   (strip_resp_ready),
        .resp_data    (mem_other_data[255:128]),
        .resp_slot    (strip_resp_slot),
        .capture_valid(stream_valid && stream_ready),
        .capture_beat (stream_beat),
        .capture_data (stream_data),
        .wr_valid     (strip_wr_valid),
        .wr_ready     (strip_wr_ready),
        .wr_device    (strip_wr_device),
        .wr_last      (strip_wr_last),
        .wr_data      (strip_wr_data),
        .group_valid  (strip_offer),
        .group_ready  (strip_pass),
        .group_data   (corr_strip_data),
        .cut          (mem_cut),
        .mem_down     (mem_down),
        .event_read   (strip_read_issued),
        .event_write  (strip_write_issued)
    );

    // strip commands to controllers 4 to 7, 36 beats each
    // record log in the top devices
    logic         log_cmd_valid, log_cmd_ready, log_cmd_write;
    logic [1:0]   log_cmd_device;
    logic [23:0]  log_cmd_address;
    logic [7:0]   log_cmd_beats, log_cmd_tag;
    logic         log_wr_valid, log_wr_last;
    logic [1:0]   log_wr_device;
    logic [31:0]  log_wr_data;
    logic [3:0]   log_done, log_resp_valid, log_resp_ready;

    // The log keeps its numbers and records through a px reset, which only
    // restarts its ports.
    record_log log (
        .clk           (clk),
        .rst           (log_rst),
        .hold          (rst),
        .write_wait    (log_wait),
        .rec_valid     (rec_in_valid),
        .rec_ready     (rec_in_ready),
        .rec_data      (rec_in_data),
        .rec_last      (rec_in_last),
        .read_valid    (log_read_valid),
        .read_ready    (log_read_ready),
        .read_first    (log_read_first),
        .read_count    (log_read_count),
        .data_valid    (log_data_valid),
        .data_ready    (log_data_ready),
        .data          (log_data),
        .data_last     (log_data_last),
        .data_error    (log_data_error),
        .ack_valid     (log_ack_valid),
        .ack_number    (log_ack_number),
        .log_start     (log_start),
        .log_end       (log_end),
        .log_next      (log_next),
        .cmd_valid     (log_cmd_valid),
        .cmd_ready     (log_cmd_ready),
        .cmd_device    (log_cmd_device),
        .cmd_write     (log_cmd_write),
        .cmd_address   (log_cmd_address),
        .cmd_beats     (log_cmd_beats),
        .cmd_tag       (log_cmd_tag),
        .wr_valid      (log_wr_valid),
        .wr_ready      (log_wr_ready),
        .wr_device     (log_wr_device),
        .wr_last       (log_wr_last),
        .wr_data       (log_wr_data),
        .done_valid    (log_done),
        .resp_valid    (log_resp_valid),
        .resp_ready    (log_resp_ready),
        .resp_data     (mem_other_data[127:0]),
        .cut           (log_cut),
        .cut_next      (cut_next),
        .overflow      (log_overflow),
        .event_accepted(log_events[0]),
        .event_dropped (log_events[1]),
        .event_write   (log_events[2]),
        .event_read    (log_events[3])
    );

    // Hold each log command in a register before the aux port, so the log's
    // take depends on a flip-flop alone and not on the scheduler's ready,
    // which the log's wide command state cannot follow in one clock. A cut
    // drops the held command with the others, and the log issues it again.
    logic        log_held, log_held_write;
    logic [1:0]  log_held_device;
    logic [23:0] log_held_address;
    logic [7:0]  log_held_beats, log_held_tag;
    logic        log_held_take;

    assign log_cmd_ready = !rst && !log_held;
    assign log_held_take = log_held && aux_ready && !strip_cmd_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            log_held <= 1'b0;
        else if (mem_cut)
            log_held <= 1'b0;
        else if (log_cmd_valid && log_cmd_ready)
            log_held <= 1'b1;
        else if (log_held_take)
            log_held <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (log_cmd_valid && log_cmd_ready) begin
            log_held_write <= log_cmd_write;
            log_held_device <= log_cmd_device;
            log_held_address <= log_cmd_address;
            log_held_beats <= log_cmd_beats;
            log_held_tag <= log_cmd_tag;
        end
    end

    // Strip and log commands share the scheduler's aux port. The strip goes
    // first, because the line in hand waits for its reads.
    assign aux_valid = strip_cmd_valid || log_held;
    assign strip_cmd_ready = aux_ready;
    assign aux_targets = strip_cmd_valid ? 8'hF0 : 8'd1 << log_held_device;
    assign aux_write = strip_cmd_valid ? strip_cmd_write : log_held_write;
    assign aux_address = strip_cmd_valid ? strip_cmd_address : log_held_address;
    assign aux_beats = strip_cmd_valid ? 8'd36 : log_held_beats;
    assign aux_tag = strip_cmd_valid ? strip_cmd_tag : log_held_tag;

    // Other response channels: write completions are always taken, strip
    // read data when the strip RAM takes it.
    for (genvar k = 0; k < 8; k++) begin : g_other
        if (k < 4) begin : g_top
            assign log_done[k] = mem_other_valid[k] && mem_other_write[k] && mem_other_tag[8*k+5 +: 3] == 3'b110;
            assign log_resp_valid[k] = mem_other_valid[k] && !mem_other_write[k]
                                       && mem_other_tag[8*k+5 +: 3] == 3'b111;
            assign mem_other_ready[k] = !rst && (mem_other_write[k] || log_resp_ready[k]);
        end else begin : g_bottom
            assign strip_resp_valid[k-4] = mem_other_valid[k] && !mem_other_write[k]
                                           && mem_other_tag[8*k+5 +: 3] == 3'b101;
            assign strip_resp_slot[2*(k-4) +: 2] = mem_other_tag[8*k +: 2];
            assign mem_other_ready[k] = !rst && (mem_other_write[k] || strip_resp_ready[k-4]);
        end
    end

    // released line to the registration and the correlator, and the write
    // data of every source in each controller's command order
    assign corr_live_data = stream_data;

    sched_write_path write_path (
        .clk            (clk),
        .rst            (rst),
        .issue          (write_issue),
        .issue_targets  (write_issue_targets),
        .issue_aux      (write_issue_aux),
        .cut            (mem_cut),
        .stream_valid   (stream_valid),
        .stream_ready   (stream_ready),
        .stream_data    (stream_data),
        .stream_target  (stream_target),
        .stream_chunk_last(stream_chunk_last),
        .skip           (skipping),
        .live_valid     (live_valid),
        .live_ready     (live_ready),
        .live_data      (live_data),
        .corr_live_valid(live_offer),
        .corr_live_ready(live_pass),
        .low_valid      (log_wr_valid),
        .low_ready      (log_wr_ready),
        .low_device     (log_wr_device),
        .low_last       (log_wr_last),
        .low_data       (log_wr_data),
        .high_valid     (strip_wr_valid),
        .high_ready     (strip_wr_ready),
        .high_device    (strip_wr_device),
        .high_last      (strip_wr_last),
        .high_data      (strip_wr_data),
        .mem_wr_valid   (mem_wr_valid),
        .mem_wr_ready   (mem_wr_ready),
        .mem_wr_data    (mem_wr_data)
    );

    always_comb begin
        completions = '0;
        for (int k = 0; k < 8; k++)
            completions = completions + 4'(mem_other_valid[k] && mem_other_write[k]);
    end

    // Tags, last flags and other read data are not needed.
    logic unused_response;
    assign unused_response = ^{mem_test_tag, mem_test_last, mem_earlier_tag, mem_earlier_last,
                               mem_other_data, mem_other_tag, mem_other_last};

endmodule
