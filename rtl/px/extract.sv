// Defect extraction and crop capture

module extract #(
    parameter int INFO_W = 151,
    parameter int SLOTS = 32,
    parameter int RUNS_PER_ROW = 12
) (
    input  logic              clk,
    input  logic              rst,

    // compared rows
    input  logic              in_valid,
    input  logic              in_first,
    input  logic              in_last,
    input  logic [INFO_W-1:0] in_info,
    input  logic [3:0]        in_defect,
    input  logic [3:0]        in_suppressed,
    input  logic [3:0]        in_bright,
    input  logic [47:0]       in_strength,
    input  logic [47:0]       in_n,
    input  logic [31:0]       in_t,
    input  logic [31:0]       in_rl,

    // pacing of the registration
    input  logic [15:0]       next_index,
    output logic              line_gate,
    output logic              hold,

    // records and crops
    output logic              rec_valid,
    input  logic              rec_ready,
    output logic [31:0]       rec_data,
    output logic              rec_last,
    output logic              crop_valid,
    input  logic              crop_ready,
    output logic [31:0]       crop_data,
    output logic              crop_last,
    output logic              crop_granted,
    output logic              crop_withdrawn,

    // events from the result path
    input  logic              crop_drop_in,
    input  logic              log_overflow_in,
    input  logic [31:0]       record_base,

    // counters
    output logic [255:0]      counters
);

    localparam int I_START = 1;
    localparam int I_END = 2;
    localparam int I_INVALID = 3;
    localparam int I_INSPECTED = 5;
    localparam int I_LIVE_GOOD = 6;
    localparam int I_MISSING = 7;
    localparam int I_TEST_LINE = 14;
    localparam int I_WAFER = 46;
    localparam int I_DIE = 66;
    localparam int I_SWATH = 74;
    localparam int I_FIRST = 90;
    localparam int I_LIVE_DIE = 122;
    localparam int I_INDEX = 130;
    localparam int I_SLOT = 146;

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] diff;
        diff = a - b;
        return diff[15];
    endfunction

    function automatic logic [2:0] ones(input logic [3:0] v);
        return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
    endfunction

    // ------------------------------------------------------------------
    // Row bookkeeping
    // ------------------------------------------------------------------

    logic [INFO_W-1:0] info;
    logic [3:0]        seq;
    logic [31:0]       released, suppressed;
    logic [15:0]       crc_failed, missing, dies;
    logic [2:0]        beat_suppressed;
    logic [31:0]       suppressed_now;
    logic [3:0]        seq_now;

    assign beat_suppressed = ones(in_suppressed);
    assign seq_now = (in_first && in_info[I_START]) ? seq + 1'b1 : seq;

    // row entries for the labeller
    logic [3:0]   row_wp, row_rp;
    logic [255:0] row_data;
    logic         row_push, row_pop, row_ready;
    logic [255:0] row_entry;

    assign suppressed_now = suppressed + 32'(beat_suppressed);
    assign row_push = in_valid && in_last;

    always_comb begin
        row_entry = '0;
        row_entry[0 +: 16] = info[I_INDEX +: 16];
        row_entry[16 +: 5] = info[I_SLOT +: 5];
        row_entry[21 +: 4] = seq;
        row_entry[25] = info[I_INVALID];
        row_entry[26] = info[I_END];
        row_entry[27 +: 32] = info[I_TEST_LINE +: 32];
        row_entry[59 +: 20] = info[I_WAFER +: 20];
        row_entry[79 +: 8] = info[I_DIE +: 8];
        row_entry[87 +: 16] = info[I_SWATH +: 16];
        row_entry[103 +: 32] = info[I_FIRST +: 32];
        row_entry[135 +: 32] = released;
        row_entry[167 +: 16] = crc_failed;
        row_entry[183 +: 16] = missing;
        row_entry[199 +: 32] = suppressed_now;
        row_entry[231 +: 16] = dies;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            seq <= '0;
            released <= '0;
            suppressed <= '0;
            crc_failed <= '0;
            missing <= '0;
            dies <= '0;
            row_wp <= '0;
            info <= '0;
        end else if (in_valid) begin
            if (in_first) begin
                info <= in_info;
                seq <= seq_now;
                if (in_info[I_START]) begin
                    released <= 32'(!in_info[I_INVALID]);
                    crc_failed <= 16'(!in_info[I_INVALID] && !in_info[I_LIVE_GOOD]);
                    missing <= in_info[I_INVALID] ? 16'd0 : 16'(in_info[I_MISSING +: 7]);
                    dies <= in_info[I_INVALID] ? 16'd0 : 16'(in_info[I_LIVE_DIE +: 8]) + 16'd1;
                    suppressed <= 32'(beat_suppressed);
                end else if (!in_info[I_INVALID]) begin
                    released <= released + 1'b1;
                    crc_failed <= crc_failed + 16'(!in_info[I_LIVE_GOOD]);
                    missing <= missing + 16'(in_info[I_MISSING +: 7]);
                    if (16'(in_info[I_LIVE_DIE +: 8]) + 16'd1 > dies)
                        dies <= 16'(in_info[I_LIVE_DIE +: 8]) + 16'd1;
                    suppressed <= suppressed_now;
                end else begin
                    suppressed <= suppressed_now;
                end
            end else begin
                suppressed <= suppressed_now;
            end
            if (row_push)
                row_wp <= row_wp + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    logic [1:0]  run_count, run_drops;
    logic [58:0] run0, run1;

    extract_runs #(.RUNS_PER_ROW(RUNS_PER_ROW)) runs (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (in_valid),
        .in_first   (in_first),
        .in_last    (in_last),
        .in_defect  (in_defect),
        .in_strength(in_strength),
        .in_n       (in_n),
        .in_bright  (in_bright),
        .out_count  (run_count),
        .out_run0   (run0),
        .out_run1   (run1),
        .out_dropped(run_drops)
    );

    // two runs a word
    (* no_rw_check *) logic [118:0] run_mem [512];
    logic [9:0]   run_wp, run_rp, run_wp_seen;
    logic [118:0] run_q_int, run_q;
    logic [9:0]   run_used;

    initial for (int i = 0; i < 512; i++) run_mem[i] = '0;

    always_ff @(posedge clk) begin
        if (run_count != 2'd0)
            run_mem[run_wp[8:0]] <= {run_count[1], run1, run0};
        run_q_int <= run_mem[run_rp[8:0]];
        run_q <= run_q_int;
    end

    // The registration stops issuing beats well before the run store fills, leaving room
    // for every beat already in the registration and compare pipelines.
    assign run_used = run_wp - run_rp;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            hold <= 1'b1;
        else
            hold <= run_used >= 10'd448;
    end

    // hand runs to the labeller one at a time
    logic         word_valid, word_second;
    logic [118:0] word;
    logic [1:0]   fetch_wait;
    logic         fetching;
    logic         lab_run_valid, lab_run_pop;
    logic [58:0]  lab_run;

    assign lab_run_valid = word_valid;
    assign lab_run = word_second ? word[117:59] : word[58:0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            run_wp <= '0;
            run_wp_seen <= '0;
            run_rp <= '0;
            word_valid <= 1'b0;
            word_second <= 1'b0;
            fetching <= 1'b0;
            fetch_wait <= '0;
        end else begin
            if (run_count != 2'd0)
                run_wp <= run_wp + 1'b1;
            run_wp_seen <= run_wp;

            if (!word_valid && !fetching && run_wp_seen != run_rp) begin
                fetching <= 1'b1;
                fetch_wait <= 2'd3;
            end else if (fetching) begin
                if (fetch_wait == 2'd0) begin
                    fetching <= 1'b0;
                    word_valid <= 1'b1;
                    word_second <= 1'b0;
                    run_rp <= run_rp + 1'b1;
                end else begin
                    fetch_wait <= fetch_wait - 1'b1;
                end
            end

            if (lab_run_pop) begin
                if (!word_second && word[118])
                    word_second <= 1'b1;
                else
                    word_valid <= 1'b0;
            end
        end
    end

    // The run word loads on two kept pulses registered a clock ahead, one for each run,
    // so its 119 enables come straight from registers near them.
    for (genvar h = 0; h < 2; h++) begin : g_word
        (* keep *) logic load;

        (* keep *) always_ff @(posedge clk or posedge rst) begin
            if (rst)
                load <= 1'b0;
            else
                load <= fetching && fetch_wait == 2'd1;
        end

        always_ff @(posedge clk)
            if (load)
                word[59*h +: 59 + h] <= run_q[59*h +: 59 + h];
    end

    // ------------------------------------------------------------------
    // Labeller
    // ------------------------------------------------------------------

    logic        crop_new, swath_done;
    logic [31:0] crop_number;
    logic [15:0] crop_top;
    logic [4:0]  crop_slot;
    logic [10:0] crop_left;
    logic [3:0]  crop_seq, swath_done_seq;
    logic [31:0] crop_top_line;
    logic [15:0] done_index;
    logic [31:0] next_number;
    logic        defect_record, swath_record, label_overflow;
    logic [15:0] swath_crop_drops;
    logic        swath_log_overflow;
    logic        crop_made, crop_dropped, crop_late, crops_idle;

    extract_label #(.SLOTS(SLOTS)) label (
        .clk           (clk),
        .rst           (rst),
        .run_valid     (lab_run_valid),
        .run_data      (lab_run),
        .run_pop       (lab_run_pop),
        .row_valid     (row_ready),
        .row_data      (row_data),
        .row_pop       (row_pop),
        .crops_dropped (swath_crop_drops),
        .log_overflow  (swath_log_overflow),
        .record_base   (record_base),
        .crops_idle    (crops_idle),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .rec_data      (rec_data),
        .rec_last      (rec_last),
        .crop_new      (crop_new),
        .crop_number   (crop_number),
        .crop_top      (crop_top),
        .crop_slot     (crop_slot),
        .crop_left     (crop_left),
        .crop_seq      (crop_seq),
        .crop_top_line (crop_top_line),
        .swath_done    (swath_done),
        .swath_done_seq(swath_done_seq),
        .done_index    (done_index),
        .next_number   (next_number),
        .defect_record (defect_record),
        .swath_record  (swath_record),
        .crop_dropped  (crop_dropped),
        .label_overflow(label_overflow)
    );

    // The row entries are written and read through four copies of the pointers, each
    // beside its quarter of the LUT RAM, because one pointer cannot reach all 64 of them in
    // a clock. The copies are kept, or Yosys merges them.
    for (genvar q = 0; q < 4; q++) begin : g_row_part
        logic [63:0] part [8];
        (* keep *) logic [2:0] write_pointer, read_pointer;

        always_ff @(posedge clk)
            if (in_valid && row_push)
                part[write_pointer] <= row_entry[64*q +: 64];

        (* keep *) always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                write_pointer <= '0;
                read_pointer <= '0;
            end else begin
                if (in_valid && row_push)
                    write_pointer <= write_pointer + 1'b1;
                if (row_pop)
                    read_pointer <= read_pointer + 1'b1;
            end
        end

        assign row_data[64*q +: 64] = part[read_pointer];
    end

    // The labeller takes a row at least two clocks after its previous one, so a row
    // flag a clock late is exact for the read side and only delays a new row.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            row_rp <= '0;
            row_ready <= 1'b0;
        end else begin
            if (row_pop)
                row_rp <= row_rp + 1'b1;
            row_ready <= row_wp != row_rp;
        end
    end

    // per-swath drops and overflow, restarted by each swath record
    logic [1:0] drops_now;
    assign drops_now = 2'(crop_dropped) + 2'(crop_drop_in) + 2'(crop_late);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            swath_crop_drops <= '0;
            swath_log_overflow <= 1'b0;
        end else if (swath_record) begin
            swath_crop_drops <= 16'(drops_now);
            swath_log_overflow <= log_overflow_in;
        end else begin
            if (swath_crop_drops != 16'hFFFF)
                swath_crop_drops <= swath_crop_drops + 16'(drops_now);
            if (log_overflow_in)
                swath_log_overflow <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Crops
    // ------------------------------------------------------------------

    extract_crop #(.SLOTS(SLOTS)) crop (
        .clk           (clk),
        .rst           (rst),
        .hw_valid      (in_valid),
        .hw_first      (in_first),
        .hw_last       (in_last),
        .hw_slot       (in_info[I_SLOT +: 5]),
        .hw_index      (in_info[I_INDEX +: 16]),
        .hw_seq        (seq_now),
        .hw_inspected  (in_info[I_INSPECTED]),
        .hw_test_line  (in_info[I_TEST_LINE +: 32]),
        .hw_t          (in_t),
        .hw_rl         (in_rl),
        .crop_new      (crop_new),
        .crop_number   (crop_number),
        .crop_top      (crop_top),
        .crop_slot     (crop_slot),
        .crop_left     (crop_left),
        .crop_seq      (crop_seq),
        .crop_top_line (crop_top_line),
        .swath_done    (swath_done),
        .swath_done_seq(swath_done_seq),
        .next_index    (next_index),
        .crop_valid    (crop_valid),
        .crop_ready    (crop_ready),
        .crop_data     (crop_data),
        .crop_last     (crop_last),
        .crop_made     (crop_made),
        .crop_late     (crop_late),
        .crops_idle    (crops_idle)
    );

    // A row may be registered once the labeller has finished the row LABEL_LEAD before it.
    // The crops never hold the registration back. The lead and the history depth together
    // leave every granted crop at least 6 rows to be captured after its blob closes.
    localparam int LABEL_LEAD = 9;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            line_gate <= 1'b0;
        else
            line_gate <= !earlier(done_index, next_index - 16'(LABEL_LEAD));
    end

    // mark every granted crop for the host link, and every granted crop
    // dropped here before its first beat, which the host link must not count
    // again at a px reset
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            crop_granted <= 1'b0;
            crop_withdrawn <= 1'b0;
        end else begin
            crop_granted <= crop_new;
            crop_withdrawn <= crop_late;
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    logic [31:0] defect_pixels, suppressed_pixels, defect_records, swath_records;
    logic [31:0] crops_made, crops_dropped, label_drops;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            defect_pixels <= '0;
            suppressed_pixels <= '0;
            defect_records <= '0;
            swath_records <= '0;
            crops_made <= '0;
            crops_dropped <= '0;
            label_drops <= '0;
        end else begin
            if (in_valid) begin
                defect_pixels <= defect_pixels + 32'(ones(in_defect));
                suppressed_pixels <= suppressed_pixels + 32'(beat_suppressed);
            end
            if (defect_record)
                defect_records <= defect_records + 1'b1;
            if (swath_record)
                swath_records <= swath_records + 1'b1;
            if (crop_made)
                crops_made <= crops_made + 1'b1;
            crops_dropped <= crops_dropped + 32'(crop_dropped) + 32'(crop_late);
            label_drops <= label_drops + 32'(run_drops) + 32'(label_overflow);
        end
    end

    assign counters = {next_number, label_drops, crops_dropped, crops_made, swath_records,
                       defect_records, suppressed_pixels, defect_pixels};

endmodule
