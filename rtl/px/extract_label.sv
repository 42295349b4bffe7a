// Blob labeller and record maker

module extract_label #(
    parameter int LABELS = 512,
    parameter int SLOTS = 32,
    parameter int CROP_BURST = 12,
    parameter int CROP_RATE = 2
) (
    input  logic         clk,
    input  logic         rst,

    // runs, in raster order, with a marker at each row end
    input  logic         run_valid,
    input  logic [58:0]  run_data,
    output logic         run_pop,

    // one entry per row, available once the row has ended
    input  logic         row_valid,
    input  logic [255:0] row_data,
    output logic         row_pop,
    input  logic [15:0]  crops_dropped,
    input  logic         log_overflow,
    input  logic [31:0]  record_base,
    input  logic         crops_idle,

    // records
    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [31:0]  rec_data,
    output logic         rec_last,

    // crop requests
    output logic         crop_new,
    output logic [31:0]  crop_number,
    output logic [15:0]  crop_top,
    output logic [4:0]   crop_slot,
    output logic [10:0]  crop_left,
    output logic [3:0]   crop_seq,
    output logic [31:0]  crop_top_line,
    output logic         swath_done,
    output logic [3:0]   swath_done_seq,

    // progress and events
    output logic [15:0]  done_index,
    output logic [31:0]  next_number,
    output logic         defect_record,
    output logic         swath_record,
    output logic         crop_dropped,
    output logic         label_overflow
);

    localparam int LW = $clog2(LABELS);

    // row entry fields
    localparam int R_INDEX = 0;
    localparam int R_SLOT = 16;
    localparam int R_SEQ = 21;
    localparam int R_INVALID = 25;
    localparam int R_END = 26;
    localparam int R_TEST_LINE = 27;
    localparam int R_WAFER = 59;
    localparam int R_DIE = 79;
    localparam int R_SWATH = 87;
    localparam int R_FIRST = 103;
    localparam int R_RELEASED = 135;
    localparam int R_CRC = 167;
    localparam int R_MISSING = 183;
    localparam int R_SUPPRESSED = 199;
    localparam int R_DIES = 231;

    typedef struct packed {
        logic [7:0]  peak_die;
        logic [19:0] peak_wafer;
        logic [31:0] peak_line;
        logic        bright;
        logic [11:0] peak_n;
        logic [10:0] peak_col;
        logic [15:0] peak_row;
        logic [11:0] peak_strength;
        logic [15:0] count;
        logic [10:0] last_col;
        logic [10:0] first_col;
        logic [15:0] last_row;
        logic [15:0] first_row;
    } blob_t;

    localparam int BLOB_W = $bits(blob_t);

    typedef struct packed {
        logic [LW-1:0] label;
        logic [10:0]   last;
        logic [10:0]   first;
    } run_entry_t;

    localparam int ENTRY_W = $bits(run_entry_t);

    // ------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------

    // run lists of the previous and the current row, 256 places each, far more than the
    // runs a row may have
    logic               list_we;
    logic [8:0]         list_waddr, list_raddr;
    logic [ENTRY_W-1:0] list_wbits;
    run_entry_t         list_wdata, list_q;
    (* no_rw_check *) logic [ENTRY_W-1:0] list_mem [512];
    logic [ENTRY_W-1:0] list_q_int, list_q_reg;

    // label to label merge map
    logic               map_we;
    logic [LW-1:0]      map_waddr, map_raddr;
    logic [LW:0]        map_wdata, map_q;
    (* no_rw_check *) logic [LW:0] map_mem [LABELS];
    logic [LW:0]        map_q_int;

    // blob features
    logic               data_we;
    logic [LW-1:0]      data_waddr, data_raddr;
    blob_t              data_q;
    (* no_rw_check *) logic [BLOB_W-1:0] data_mem [LABELS];
    logic [BLOB_W-1:0]  data_q_int, data_q_reg;

    // released labels
    logic               free_we;
    logic [LW-1:0]      free_wdata, free_q;
    logic [BLOB_W-1:0]  data_wbits;
    logic [LW:0]        free_wp, free_rp, free_boundary;
    (* no_rw_check *) logic [LW-1:0] free_mem [LABELS];
    logic [LW-1:0]      free_q_int;

    initial begin
        for (int i = 0; i < 512; i++) list_mem[i] = '0;
        for (int i = 0; i < LABELS; i++) begin
            map_mem[i] = '0;
            data_mem[i] = '0;
            free_mem[i] = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (list_we)
            list_mem[list_waddr] <= list_wbits;
        list_q_int <= list_mem[list_raddr];
        list_q_reg <= list_q_int;
        if (map_we)
            map_mem[map_waddr] <= map_wdata;
        map_q_int <= map_mem[map_raddr];
        map_q <= map_q_int;
        if (data_we)
            data_mem[data_waddr] <= data_wbits;
        data_q_int <= data_mem[data_raddr];
        data_q_reg <= data_q_int;
        if (free_we)
            free_mem[free_wp[LW-1:0]] <= free_wdata;
        free_q_int <= free_mem[free_rp[LW-1:0]];
        free_q <= free_q_int;
    end

    assign list_q = list_q_reg;
    assign data_q = data_q_reg;
    assign list_wbits = list_wdata;

    // ------------------------------------------------------------------
    // Feature arithmetic
    // ------------------------------------------------------------------

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] diff;
        diff = a - b;
        return diff[15];
    endfunction

    // Merging is split in three clocks: compare the fields, decide, then select them.
    typedef struct packed {
        logic        first_row;
        logic        last_row;
        logic        first_col;
        logic        last_col;
        logic        strength_above;
        logic        strength_same;
        logic        row_earlier;
        logic        row_same;
        logic        col_left;
        logic [16:0] total;
    } compare_t;

    // where b stands against a
    function automatic compare_t merge_compare(input blob_t a, input blob_t b);
        compare_t c;
        c.first_row = earlier(b.first_row, a.first_row);
        c.last_row = earlier(a.last_row, b.last_row);
        c.first_col = b.first_col < a.first_col;
        c.last_col = b.last_col > a.last_col;
        c.strength_above = b.peak_strength > a.peak_strength;
        c.strength_same = b.peak_strength == a.peak_strength;
        c.row_earlier = earlier(b.peak_row, a.peak_row);
        c.row_same = b.peak_row == a.peak_row;
        c.col_left = b.peak_col < a.peak_col;
        c.total = 17'(a.count) + 17'(b.count);
        return c;
    endfunction

    typedef struct packed {
        logic        first_row;
        logic        last_row;
        logic        first_col;
        logic        last_col;
        logic        peak;
        logic [15:0] count;
    } merge_t;

    // With take set, b replaces a whole. Otherwise b takes the peak if it is stronger, or
    // as strong and in an earlier row, or in the same row and further left.
    function automatic merge_t merge_flags(input compare_t c, input blob_t b, input logic take);
        merge_t f;
        f.first_row = take || c.first_row;
        f.last_row = take || c.last_row;
        f.first_col = take || c.first_col;
        f.last_col = take || c.last_col;
        f.peak = take || c.strength_above
                 || (c.strength_same && (c.row_earlier || (c.row_same && c.col_left)));
        f.count = take ? b.count : (c.total[16] ? 16'hFFFF : c.total[15:0]);
        return f;
    endfunction

    function automatic blob_t merge_apply(input blob_t a, input blob_t b, input merge_t f, input logic whole);
        blob_t v;
        v = a;
        if (f.first_row)
            v.first_row = b.first_row;
        if (f.last_row)
            v.last_row = b.last_row;
        if (f.first_col)
            v.first_col = b.first_col;
        if (f.last_col)
            v.last_col = b.last_col;
        v.count = whole ? b.count : f.count;
        if (f.peak) begin
            v.peak_strength = b.peak_strength;
            v.peak_row = b.peak_row;
            v.peak_col = b.peak_col;
            v.peak_n = b.peak_n;
            v.bright = b.bright;
            v.peak_line = b.peak_line;
            v.peak_wafer = b.peak_wafer;
            v.peak_die = b.peak_die;
        end
        return v;
    endfunction

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------

    // Table read addresses are registers, so read data is valid from the third clock
    // after an address is set and stays valid while the address is held.
    typedef enum logic [4:0] {
        S_IDLE, S_ROW, S_FETCH, S_SCAN, S_SCAN_CHECK, S_FIND, S_FIND_CHECK, S_CONNECT, S_TAKE,
        S_ASSIGN, S_COMPARE, S_FLAGS, S_APPLY, S_WRITE, S_CLOSE, S_CLOSE_ROOT, S_CLOSE_CHECK, S_PREPARE,
        S_REFILL, S_RECORD,
        S_RESOLVE, S_RESOLVE_ROOT, S_RESOLVE_WRITE, S_ROW_END, S_SWATH, S_SETTLE
    } state_t;

    // Where a root search returns to is kept as a code, so every next state is a constant
    // and Yosys can recode the state machine one-hot.
    typedef enum logic [1:0] {F_CONNECT, F_CLOSE, F_RESOLVE} find_t;

    state_t        state;
    find_t         find_return;
    logic [1:0]    wait_count;
    logic [255:0]  row;
    logic          half;
    logic [10:0]   prev_count, cur_count, scan_start, scan, walk;
    logic [10:0]   run_first, run_last, run_peak;
    logic [11:0]   run_strength, run_n;
    logic          run_bright;
    logic [LW-1:0] survivor, find_label;
    logic          have_survivor, take, root_open;
    logic          row_take, merged, resolving;
    logic          record_commit, swath_commit;
    logic [2:0]    settle;
    run_entry_t    walk_entry;
    blob_t         acc, run_blob, closing;
    logic [LW:0]   fresh;
    logic [31:0]   number;
    logic [31:0]   swath_defects;
    logic [255:0]  defect_hold, swath_hold;
    logic          record_swath;
    logic [2:0]    record_beat;
    logic [3:0]    record_fill;
    logic          load_defect, load_swath;
    logic [255:0]  defect_stage, swath_stage;
    logic [15:0]   done_row;
    logic [4:0]    credit, credit_now;
    logic [5:0]    credit_sum;
    logic [3:0]    credit_gap, quiet_rows;
    logic          runs_lost;

    logic [15:0] row_index;
    logic [4:0]  row_slot;
    assign data_wbits = acc;
    assign row_index = row[R_INDEX +: 16];
    assign row_slot = row[R_SLOT +: 5];

    // The run's length is first needed in the clock after S_ASSIGN, at least two clocks
    // after the run is taken, so it is registered to keep its two carry chains apart.
    logic [15:0] run_length;
    always_ff @(posedge clk)
        run_length <= 16'(run_last - run_first) + 16'd1;

    // blob of the run being placed
    always_comb begin
        run_blob = '0;
        run_blob.first_row = row_index;
        run_blob.last_row = row_index;
        run_blob.first_col = run_first;
        run_blob.last_col = run_last;
        run_blob.count = run_length;
        run_blob.peak_strength = run_strength;
        run_blob.peak_row = row_index;
        run_blob.peak_col = run_peak;
        run_blob.peak_n = run_n;
        run_blob.bright = run_bright;
        run_blob.peak_line = row[R_TEST_LINE +: 32];
        run_blob.peak_wafer = row[R_WAFER +: 20];
        run_blob.peak_die = row[R_DIE +: 8];
    end

    // one merge unit serves both the touching blobs and the run itself
    blob_t  merge_in;
    merge_t flags;
    logic   merge_to_write;

    assign credit_sum = 6'(credit) + 6'(CROP_RATE) * 6'(credit_gap);

    // crop window of the closing blob
    logic [15:0] top_by_peak, top_by_last, top_row, top_depth, peak_depth;
    logic [15:0] by_peak, by_last;
    logic [10:0] left_col;
    logic [4:0]  top_slot;
    assign top_by_peak = closing.peak_row - 16'd8;
    assign top_by_last = closing.last_row - 16'd14;
    assign top_slot = row_slot >= top_depth[4:0] ? row_slot - top_depth[4:0]
                                                  : row_slot + 5'(SLOTS) - top_depth[4:0];
    assign left_col = closing.peak_col < 11'd8 ? 11'd0
                      : (closing.peak_col > 11'd2040 ? 11'd2032 : closing.peak_col - 11'd8);

    // record layouts
    function automatic logic [255:0] defect_words(input blob_t b, input logic [31:0] n,
                                                  input logic [15:0] swath);
        logic [15:0] to_peak, rows;
        to_peak = b.peak_row - b.first_row;
        rows = b.last_row - b.first_row + 16'd1;
        return {4'd0, b.peak_n, 4'd0, b.peak_strength,
                b.count, rows,
                to_peak, 5'd0, b.last_col,
                5'd0, b.first_col, 5'd0, b.peak_col,
                4'd0, b.peak_die, b.peak_wafer,
                b.peak_line,
                swath, 6'd0, b.peak_col < 11'd64 || b.peak_col >= 11'd1984, b.bright, 8'd1,
                n};
    endfunction

    function automatic logic [255:0] swath_words(input logic [255:0] r, input logic [31:0] n,
                                                 input logic [31:0] defects, input logic [15:0] dropped,
                                                 input logic overflow, input logic lost);
        return {r[R_DIES +: 16], dropped,
                defects,
                r[R_SUPPRESSED +: 32],
                r[R_MISSING +: 16], r[R_CRC +: 16],
                r[R_RELEASED +: 32],
                r[R_FIRST +: 32],
                r[R_SWATH +: 16], 5'd0, lost, overflow, !r[R_INVALID] && !lost, 8'd2,
                n};
    endfunction

    logic run_marker;
    assign run_marker = run_data[58];

    // The previous-row run read last clock is behind the current run, or touches it.
    logic signed [11:0] first_before;
    logic [11:0]        last_after;
    logic               scan_behind, scan_touch;
    always_ff @(posedge clk) begin
        first_before <= 12'(run_first) - 12'sd1;
        last_after <= 12'(run_last) + 12'd1;
        scan_behind <= $signed({1'b0, list_q.last}) < first_before;
        scan_touch <= 12'(list_q.first) <= last_after;
    end

    // The label sources are looked at only in S_ASSIGN, and they change only in S_ASSIGN
    // and S_ROW_END, never in the clock before S_ASSIGN, so registered copies are exact.
    logic free_ready, fresh_left;
    always_ff @(posedge clk) begin
        free_ready <= free_rp != free_boundary;
        fresh_left <= fresh != (LW+1)'(LABELS);
    end

    // S_CONNECT is entered only from S_FIND_CHECK, which changes neither the found label
    // nor the survivor on that transition, so the compare can be registered.
    logic same_survivor;
    always_ff @(posedge clk)
        same_survivor <= have_survivor && find_label == survivor;

    // Whether a scan or a walk has entries left is kept in a flag beside its index, set
    // from these compares when the index moves. Each index and its bound hold still in
    // the clock before the move, so the registered compares are exact.
    logic scan_more, walk_more;
    logic start_more, scan_next_more, walk_next_prev, walk_next_cur, prev_any, cur_any;
    always_ff @(posedge clk) begin
        start_more <= scan_start < prev_count;
        scan_next_more <= scan + 1'b1 < prev_count;
        walk_next_prev <= walk + 1'b1 < prev_count;
        walk_next_cur <= walk + 1'b1 < cur_count;
        prev_any <= prev_count != '0;
        cur_any <= cur_count != '0;
    end

    // A record may be made once the record buffer is empty. The flag is a clock late, which
    // only delays a record, because the buffer is never refilled in the clock before
    // S_RECORD.
    logic record_go;
    always_ff @(posedge clk)
        record_go <= row[R_INVALID] || record_fill == 4'd0;

    // The root's features are valid in the clock that finds the root and held in the one
    // after it, S_CLOSE_CHECK, which reads this compare.
    logic continued;
    always_ff @(posedge clk)
        continued <= data_q.last_row == row_index;

    // The compares and the flags are formed every clock, from the merge input in
    // S_COMPARE and from the compares in S_FLAGS, and used only in the clock after S_TAKE
    // or S_FLAGS. With take set the flags are all ones, which is what a blob taken whole
    // needs.
    compare_t compares;

    always_ff @(posedge clk) begin
        compares <= merge_compare(acc, merge_in);
        flags <= merge_flags(compares, merge_in, take);
    end

    assign row_pop = row_take;
    assign run_pop = state == S_FETCH && run_valid;
    assign rec_valid = record_fill != 4'd0 && !load_defect && !load_swath;

    // The record loads and the record events follow the commits a clock later. The loads
    // reach the record buffer and the events the counters far away, so each pair is kept
    // apart from the other.
    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            load_defect <= 1'b0;
            load_swath <= 1'b0;
        end else begin
            load_defect <= record_commit;
            load_swath <= swath_commit;
        end
    end

    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            defect_record <= 1'b0;
            swath_record <= 1'b0;
        end else begin
            defect_record <= record_commit;
            swath_record <= swath_commit;
        end
    end
    assign record_beat = 3'(4'd8 - record_fill);
    assign rec_data = record_swath ? swath_hold[32*record_beat +: 32] : defect_hold[32*record_beat +: 32];
    assign rec_last = record_fill == 4'd1;
    assign done_index = done_row;
    assign next_number = number;

    // Until its first record after a reset, the numbering follows the record
    // log's next number, which a px reset does not restart, so crops keep
    // the numbers of their records.
    logic        numbered;
    logic [31:0] base_q;
    // The wide registers load on registered enables, a clock after the decision, to keep
    // the state decode off their clock enables.
    // The run list is written a clock after S_WRITE or S_RESOLVE_WRITE, from values that
    // hold still for that clock.
    assign data_waddr = survivor;

    always_ff @(posedge clk) begin
        list_waddr <= {half, resolving ? walk[7:0] : cur_count[7:0]};
        list_wdata <= resolving ? {find_label, walk_entry.last, walk_entry.first}
                                : {survivor, run_last, run_first};
    end

    // Each wide register loads in four parts, each on its own kept copy of the enable, so
    // no single enable has to reach 182 or 256 registers spread over the unit. The copies
    // decode the same states as the pulses of the control process.
    localparam int PART = (BLOB_W + 3) / 4;

    logic  merge_start, apply_start, closing_start, row_start;
    blob_t acc_next;
    assign merge_start = (state == S_CONNECT && !same_survivor) || state == S_ASSIGN;
    assign apply_start = (state == S_TAKE && take) || state == S_FLAGS;
    assign closing_start = state == S_FIND_CHECK && wait_count == 2'd0 && map_q[LW-1:0] == find_label
                           && find_return == F_CLOSE;
    assign row_start = state == S_IDLE && row_valid;
    assign acc_next = merge_apply(acc, merge_in, flags, take);

    for (genvar q = 0; q < 4; q++) begin : g_part
        localparam int LO = q * PART;
        localparam int W = q == 3 ? BLOB_W - 3 * PART : PART;
        (* keep *) logic merge_load, merge_from_run, apply_now, closing_load, row_load;

        (* keep *) always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                merge_load <= 1'b0;
                merge_from_run <= 1'b0;
                apply_now <= 1'b0;
                closing_load <= 1'b0;
                row_load <= 1'b0;
            end else begin
                merge_load <= merge_start;
                merge_from_run <= state == S_ASSIGN;
                apply_now <= apply_start;
                closing_load <= closing_start;
                row_load <= row_start;
            end
        end

        always_ff @(posedge clk) begin
            if (merge_load)
                merge_in[LO +: W] <= merge_from_run ? run_blob[LO +: W] : data_q[LO +: W];
            if (apply_now)
                acc[LO +: W] <= acc_next[LO +: W];
            if (closing_load)
                closing[LO +: W] <= data_q[LO +: W];
            if (row_load)
                row[64*q +: 64] <= row_data[64*q +: 64];
        end
    end

    // Both record layouts are formed every clock and loaded by a registered pulse, one
    // clock after the labeller decides to make the record.
    always_ff @(posedge clk) begin
        defect_stage <= defect_words(closing, number, row[R_SWATH +: 16]);
        swath_stage <= swath_words(row, number, swath_defects, crops_dropped, log_overflow, runs_lost);
        if (load_defect) begin
            defect_hold <= defect_stage;
            record_swath <= 1'b0;
        end
        if (load_swath) begin
            swath_hold <= swath_stage;
            record_swath <= 1'b1;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= S_IDLE;
            find_return <= F_CONNECT;
            wait_count <= '0;
            half <= 1'b0;
            prev_count <= '0;
            cur_count <= '0;
            scan_start <= '0;
            scan <= '0;
            walk <= '0;
            scan_more <= 1'b0;
            walk_more <= 1'b0;
            have_survivor <= 1'b0;
            fresh <= '0;
            free_wp <= '0;
            free_rp <= '0;
            free_boundary <= '0;
            number <= '0;
            numbered <= 1'b0;
            swath_defects <= '0;
            record_fill <= '0;
            done_row <= 16'hFFFF;
            list_we <= 1'b0;
            map_we <= 1'b0;
            data_we <= 1'b0;
            free_we <= 1'b0;
            crop_new <= 1'b0;
            swath_done <= 1'b0;
            crop_dropped <= 1'b0;
            row_take <= 1'b0;
            merged <= 1'b0;
            resolving <= 1'b0;
            record_commit <= 1'b0;
            swath_commit <= 1'b0;
            credit <= 5'(CROP_BURST);
            quiet_rows <= '0;
            runs_lost <= 1'b0;
            label_overflow <= 1'b0;
        end else begin
            base_q <= record_base;
            if (!numbered)
                number <= base_q;
            list_we <= 1'b0;
            map_we <= 1'b0;
            data_we <= 1'b0;
            free_we <= 1'b0;
            crop_new <= 1'b0;
            swath_done <= 1'b0;
            crop_dropped <= 1'b0;
            label_overflow <= 1'b0;
            row_take <= 1'b0;
            if (wait_count != 2'd0)
                wait_count <= wait_count - 1'b1;
            if (free_we)
                free_wp <= free_wp + 1'b1;

            // shift the record out
            if (rec_valid && rec_ready)
                record_fill <= record_fill - 1'b1;

            // Make a record a clock after the decision, on a registered enable, because
            // it loads many registers. The values it uses hold still for that clock.
            record_commit <= 1'b0;
            swath_commit <= 1'b0;
            if (record_commit) begin
                record_fill <= 4'd8;
                number <= number + 1'b1;
                numbered <= 1'b1;
                swath_defects <= swath_defects + 1'b1;
                crop_new <= credit_now != 5'd0;
                crop_dropped <= credit_now == 5'd0;
                credit <= credit_now - 5'(credit_now != 5'd0);
                quiet_rows <= '0;
                crop_number <= number;
                crop_top <= top_row;
                crop_slot <= top_slot;
                crop_left <= left_col;
                crop_seq <= row[R_SEQ +: 4];
                crop_top_line <= closing.peak_line - 32'(peak_depth);
            end
            if (swath_commit) begin
                record_fill <= 4'd8;
                number <= number + 1'b1;
                numbered <= 1'b1;
                swath_defects <= '0;
                credit <= 5'(CROP_BURST);
                runs_lost <= 1'b0;
                prev_count <= '0;
            end

            case (state)
                S_IDLE: begin
                    if (row_valid) begin
                        row_take <= 1'b1;
                        scan_start <= '0;
                        state <= S_ROW;
                    end
                end

                S_ROW: state <= S_FETCH;

                // take the next run or the row marker
                S_FETCH: begin
                    if (run_valid) begin
                        if (run_marker) begin
                            if (run_data[0])
                                runs_lost <= 1'b1;
                            walk <= '0;
                            walk_more <= prev_any;
                            state <= S_CLOSE;
                        end else begin
                            run_first <= run_data[57:47];
                            run_last <= run_data[46:36];
                            run_strength <= run_data[35:24];
                            run_peak <= run_data[23:13];
                            run_n <= run_data[12:1];
                            run_bright <= run_data[0];
                            have_survivor <= 1'b0;
                            scan <= scan_start;
                            scan_more <= start_more;
                            state <= S_SCAN;
                        end
                    end
                end

                // walk the previous row's runs that can touch this one
                S_SCAN: begin
                    if (scan_more) begin
                        list_raddr <= {!half, scan[7:0]};
                        wait_count <= 2'd3;
                        state <= S_SCAN_CHECK;
                    end else begin
                        state <= S_ASSIGN;
                    end
                end

                S_SCAN_CHECK: begin
                    if (wait_count == 2'd0) begin
                        if (scan_behind) begin
                            scan <= scan + 1'b1;
                            scan_more <= scan_next_more;
                            scan_start <= scan + 1'b1;
                            state <= S_SCAN;
                        end else if (scan_touch) begin
                            find_label <= list_q.label;
                            find_return <= F_CONNECT;
                            state <= S_FIND;
                        end else begin
                            state <= S_ASSIGN;
                        end
                    end
                end

                // follow the merge map to the root label
                // Read the blob features along with the map, so they are ready when the
                // root is found.
                S_FIND: begin
                    map_raddr <= find_label;
                    data_raddr <= find_label;
                    wait_count <= 2'd2;
                    state <= S_FIND_CHECK;
                end

                S_FIND_CHECK: begin
                    if (wait_count == 2'd0) begin
                        root_open <= map_q[LW];
                        if (map_q[LW-1:0] == find_label) begin
                            case (find_return)
                                F_CONNECT: state <= S_CONNECT;
                                F_CLOSE: state <= S_CLOSE_CHECK;
                                default: state <= S_RESOLVE_WRITE;
                            endcase
                        end else begin
                            find_label <= map_q[LW-1:0];
                            state <= S_FIND;
                        end
                    end
                end

                // join the touching blob to the run's blob
                S_CONNECT: begin
                    if (same_survivor) begin
                        scan <= scan + 1'b1;
                        scan_more <= scan_next_more;
                        state <= S_SCAN;
                    end else begin
                        take <= !have_survivor;
                        merge_to_write <= 1'b0;
                        scan <= scan + 1'b1;
                        scan_more <= scan_next_more;
                        state <= S_TAKE;
                        if (!have_survivor) begin
                            survivor <= find_label;
                            have_survivor <= 1'b1;
                        end else begin
                            map_we <= 1'b1;
                            map_waddr <= find_label;
                            map_wdata <= {1'b0, survivor};
                            merged <= 1'b1;
                            free_we <= 1'b1;
                            free_wdata <= find_label;
                        end
                    end
                end

                // a blob taken whole needs no comparison
                S_TAKE: begin
                    if (take)
                        state <= S_APPLY;
                    else
                        state <= S_COMPARE;
                end

                S_COMPARE: state <= S_FLAGS;

                S_FLAGS: state <= S_APPLY;

                S_APPLY: begin
                    if (merge_to_write)
                        state <= S_WRITE;
                    else
                        state <= S_SCAN;
                end

                // label the run
                S_ASSIGN: begin
                    take <= !have_survivor;
                    merge_to_write <= 1'b1;
                    if (have_survivor) begin
                        state <= S_TAKE;
                    end else if (free_ready) begin
                        survivor <= free_q;
                        free_rp <= free_rp + 1'b1;
                        map_we <= 1'b1;
                        map_waddr <= free_q;
                        map_wdata <= {1'b1, free_q};
                        state <= S_TAKE;
                    end else if (fresh_left) begin
                        survivor <= fresh[LW-1:0];
                        fresh <= fresh + 1'b1;
                        map_we <= 1'b1;
                        map_waddr <= fresh[LW-1:0];
                        map_wdata <= {1'b1, fresh[LW-1:0]};
                        state <= S_TAKE;
                    end else begin
                        label_overflow <= 1'b1;
                        runs_lost <= 1'b1;
                        state <= S_FETCH;
                    end
                end

                S_WRITE: begin
                    data_we <= 1'b1;
                    list_we <= 1'b1;
                    cur_count <= cur_count + 1'b1;
                    state <= S_FETCH;
                end

                // close the blobs of the previous row that did not continue
                S_CLOSE: begin
                    if (walk_more) begin
                        list_raddr <= {!half, walk[7:0]};
                        wait_count <= 2'd2;
                        state <= S_CLOSE_ROOT;
                    end else begin
                        walk <= '0;
                        walk_more <= cur_any;
                        resolving <= merged;
                        if (merged)
                            state <= S_RESOLVE;
                        else
                            state <= S_ROW_END;
                    end
                end

                S_CLOSE_ROOT: begin
                    if (wait_count == 2'd0) begin
                        find_label <= list_q.label;
                        find_return <= F_CLOSE;
                        state <= S_FIND;
                    end
                end

                S_CLOSE_CHECK: begin
                    if (root_open && !continued) begin
                        state <= S_PREPARE;
                    end else begin
                        walk <= walk + 1'b1;
                        walk_more <= walk_next_prev;
                        state <= S_CLOSE;
                    end
                end

                // The walk moves on here, as every close ends in S_CLOSE after its record, so
                // the wait for the record buffer loads no index.
                S_PREPARE: begin
                    walk <= walk + 1'b1;
                    walk_more <= walk_next_prev;
                    by_peak <= top_by_peak;
                    by_last <= top_by_last;
                    credit_gap <= quiet_rows;
                    state <= S_REFILL;
                end

                // refill the crop allowance by the rows since the previous record
                S_REFILL: begin
                    top_row <= earlier(by_peak, by_last) ? by_last : by_peak;
                    if (credit_sum > 6'(CROP_BURST))
                        credit_now <= 5'(CROP_BURST);
                    else
                        credit_now <= credit_sum[4:0];
                    state <= S_RECORD;
                end

                S_RECORD: begin
                    top_depth <= row_index - top_row;
                    peak_depth <= closing.peak_row - top_row;
                    map_waddr <= find_label;
                    map_wdata <= {1'b0, find_label};
                    free_wdata <= find_label;
                    if (record_go) begin
                        record_commit <= !row[R_INVALID];
                        map_we <= 1'b1;
                        free_we <= 1'b1;
                        state <= S_CLOSE;
                    end
                end

                // point this row's runs at their roots before they become the previous row
                S_RESOLVE: begin
                    if (walk_more) begin
                        list_raddr <= {half, walk[7:0]};
                        wait_count <= 2'd2;
                        state <= S_RESOLVE_ROOT;
                    end else begin
                        state <= S_ROW_END;
                    end
                end

                S_RESOLVE_ROOT: begin
                    if (wait_count == 2'd0) begin
                        walk_entry <= list_q;
                        find_label <= list_q.label;
                        find_return <= F_RESOLVE;
                        state <= S_FIND;
                    end
                end

                S_RESOLVE_WRITE: begin
                    if (find_label != walk_entry.label) begin
                        list_we <= 1'b1;
                    end
                    walk <= walk + 1'b1;
                    walk_more <= walk_next_cur;
                    state <= S_RESOLVE;
                end

                // the runs of a row without merges already point at their roots
                S_ROW_END: begin
                    merged <= 1'b0;
                    resolving <= 1'b0;
                    prev_count <= cur_count;
                    cur_count <= '0;
                    half <= !half;
                    free_boundary <= free_wp;
                    done_row <= row_index;
                    if (quiet_rows != 4'(CROP_BURST))
                        quiet_rows <= quiet_rows + 1'b1;
                    if (row[R_END])
                        state <= S_SWATH;
                    else
                        state <= S_IDLE;
                end

                // Release the swath's last crops, and make the swath record only once they
                // have all gone to the crop queue, so that it counts the queue's drops too.
                S_SWATH: begin
                    swath_done <= 1'b1;
                    swath_done_seq <= row[R_SEQ +: 4];
                    settle <= '0;
                    state <= S_SETTLE;
                end

                S_SETTLE: begin
                    if (!crops_idle)
                        settle <= '0;
                    else if (settle != 3'd7)
                        settle <= settle + 1'b1;
                    else if (record_fill == 4'd0) begin
                        swath_commit <= 1'b1;
                        state <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule
