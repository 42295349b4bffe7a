// Row history and crop capture

module extract_crop #(
    parameter int SLOTS = 32
) (
    input  logic        clk,
    input  logic        rst,

    // compared rows
    input  logic        hw_valid,
    input  logic        hw_first,
    input  logic        hw_last,
    input  logic [4:0]  hw_slot,
    input  logic [15:0] hw_index,
    input  logic [3:0]  hw_seq,
    input  logic        hw_inspected,
    input  logic [31:0] hw_test_line,
    input  logic [31:0] hw_t,
    input  logic [31:0] hw_rl,

    // requests from the labeller
    input  logic        crop_new,
    input  logic [31:0] crop_number,
    input  logic [15:0] crop_top,
    input  logic [4:0]  crop_slot,
    input  logic [10:0] crop_left,
    input  logic [3:0]  crop_seq,
    input  logic [31:0] crop_top_line,
    input  logic        swath_done,
    input  logic [3:0]  swath_done_seq,

    // next row of the registration
    input  logic [15:0] next_index,

    // crops
    output logic        crop_valid,
    input  logic        crop_ready,
    output logic [31:0] crop_data,
    output logic        crop_last,

    output logic        crop_made,
    output logic        crop_late,
    output logic        crops_idle
);

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] diff;
        diff = a - b;
        return diff[15];
    endfunction

    // ------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------

    // T in bits 31:0 and Rl in bits 63:32, one row of 512 beats per slot, eight slots to a
    // group of blocks. Each group registers its own write and read ports, because one
    // register cannot reach blocks spread over the whole device in a clock.
    localparam int GROUPS = (SLOTS + 7) / 8;

    logic        advance;
    logic [4:0]  tag_valid;
    logic [3:0]  outstanding;
    logic [8:0]  read_word;
    logic [4:0]  read_slot;
    logic        read_image;
    logic [31:0] word_q;
    logic [64*GROUPS-1:0] hist_q, hist_near, hist_far;

    logic [8:0]  hw_word;
    logic [8:0]  write_word;
    assign write_word = hw_first ? 9'd0 : hw_word;

    // Each block reads zero unless it holds the word asked for, through the read reset of
    // the block, so the words of all blocks are simply ORed, with no select routed across
    // the device. The block output has two plain registers before the OR, so the first
    // has no load but the second and can sit beside the block, whose clock to output
    // leaves little time for routing.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        for (genvar h = 0; h < 2; h++) begin : g_half
            (* no_rw_check *) logic [31:0] rows [4096];
            (* keep *) logic        write_enable;
            (* keep *) logic [11:0] write_address, read_address;
            (* keep *) logic        hit_address;
            logic [31:0] write_data;

            (* keep *) always_ff @(posedge clk) begin
                write_enable <= hw_valid && hw_slot[4:3] == 2'(g);
                if (hw_valid && hw_slot[4:3] == 2'(g)) begin
                    write_address <= {hw_slot[2:0], write_word};
                    write_data <= h == 0 ? hw_t : hw_rl;
                end
                if (write_enable)
                    rows[write_address] <= write_data;

                if (read_slot[4:3] == 2'(g))
                    read_address <= {read_slot[2:0], read_word};
                hit_address <= read_slot[4:3] == 2'(g) && read_image == 1'(h);
                if (hit_address)
                    hist_q[64*g + 32*h +: 32] <= rows[read_address];
                else
                    hist_q[64*g + 32*h +: 32] <= 32'd0;
                hist_near[64*g + 32*h +: 32] <= hist_q[64*g + 32*h +: 32];
                hist_far[64*g + 32*h +: 32] <= hist_near[64*g + 32*h +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [31:0] any;
        any = '0;
        for (int k = 0; k < 2 * GROUPS; k++)
            any = any | hist_far[32*k +: 32];
        word_q <= any;
    end

    // slot information: test line, inspected, swath sequence, row index
    (* ram_style = "block", no_rw_check *) logic [52:0] slot_info [32];
    logic [SLOTS-1:0] slot_written;
    logic [15:0] written_index;
    logic        written_any;
    logic [4:0]  look_slot;
    logic [52:0] info_q, info_q2;

    always_ff @(posedge clk) begin
        if (hw_valid && hw_first)
            slot_info[hw_slot] <= {hw_test_line, hw_inspected, hw_seq, hw_index};
        info_q <= slot_info[look_slot];
        info_q2 <= info_q;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hw_word <= '0;
            written_any <= 1'b0;
            written_index <= '0;
            slot_written <= '0;
        end else if (hw_valid) begin
            hw_word <= write_word + 1'b1;
            if (hw_first)
                slot_written[hw_slot] <= 1'b1;
            if (hw_last) begin
                written_index <= hw_index;
                written_any <= 1'b1;
            end
        end
    end

    function automatic logic slot_match(input logic [52:0] info, input logic written,
                                        input logic [15:0] index, input logic [3:0] swath_seq);
        return written && info[15:0] == index && info[19:16] == swath_seq;
    endfunction

    // ------------------------------------------------------------------
    // Pending crops
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [31:0] number;
        logic [31:0] top_line;
        logic [15:0] top;
        logic [4:0]  slot;
        logic [10:0] left;
        logic [3:0]  seq;
    } entry_t;

    // Crops wait in record order. The labeller's crop limit keeps far fewer than 512 waiting.
    (* no_rw_check *) logic [$bits(entry_t)-1:0] queue [512];
    logic [9:0]  queue_wp, queue_rp;
    logic [$bits(entry_t)-1:0] queue_q, queue_q2;
    logic        queue_any;
    entry_t      entry, queued;
    assign queue_any = queue_wp != queue_rp;
    assign queued = entry_t'(queue_q2);

    always_ff @(posedge clk) begin
        if (crop_new)
            queue[queue_wp[8:0]] <= {crop_number, crop_top_line, crop_top, crop_slot, crop_left,
                                     crop_seq};
        queue_q <= queue[queue_rp[8:0]];
        queue_q2 <= queue_q;
    end

    typedef enum logic [2:0] {C_IDLE, C_FETCH, C_LOAD, C_WAIT, C_SEND} capture_t;
    capture_t    capture;
    logic [1:0]  fetch_wait;
    logic [3:0]  done_seq;
    logic        done_any;
    logic [15:0] bottom, deadline;
    logic        bottom_in, overtaken;

    // A crop is sent only while the registration has not finished the row SLOTS - 2 below
    // its top, so a whole row of at least 513 clocks passes before its top row is
    // overwritten, against about 173 clocks to send it. The labeller's lead and the crop
    // allowance keep every crop inside that bound. A crop past it would be dropped whole
    // and counted rather than sent with overwritten rows.
    always_ff @(posedge clk) begin
        bottom <= entry.top + 16'd15;
        bottom_in <= written_any && !earlier(written_index, bottom);
        deadline <= entry.top + 16'(SLOTS - 2);
        overtaken <= earlier(deadline, next_index);
    end

    // ------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------

    // A crop leaves as three header beats, then 16 rows of T and 16 of Rl. Each row is read
    // as five history words, and each word after the first completes one beat. The slot
    // information of the row after the current one is looked up while the current row is
    // read, so its keep flag is ready when the row starts.
    logic        issue, last_op;
    logic [1:0]  header;
    logic        in_rows;
    logic        image;
    logic [3:0]  row;
    logic [2:0]  word;
    logic [9:0]  column;
    logic [4:0]  slot_now;
    logic        keep_now;
    logic [15:0] look_index;
    logic        look_same, look_keep;
    logic [31:0] top_line;

    assign issue = capture == C_SEND && advance;
    assign last_op = in_rows && image && row == 4'd15 && word == 3'd4;

    always_ff @(posedge clk) begin
        look_same <= slot_match(info_q2, slot_written[look_slot], look_index, entry.seq);
        look_keep <= slot_match(info_q2, slot_written[look_slot], look_index, entry.seq) && info_q2[20];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            capture <= C_IDLE;
            fetch_wait <= '0;
            queue_wp <= '0;
            queue_rp <= '0;
            done_any <= 1'b0;
            done_seq <= '0;
            header <= '0;
            in_rows <= 1'b0;
            image <= 1'b0;
            row <= '0;
            word <= '0;
            column <= '0;
            slot_now <= '0;
            look_slot <= '0;
            look_index <= '0;
            keep_now <= 1'b0;
            crop_made <= 1'b0;
            crop_late <= 1'b0;
        end else begin
            crop_made <= 1'b0;
            crop_late <= 1'b0;
            if (crop_new)
                queue_wp <= queue_wp + 1'b1;
            if (swath_done) begin
                done_any <= 1'b1;
                done_seq <= swath_done_seq;
            end

            case (capture)
                // the beats still in the read pipeline carry what they need in their tags
                C_IDLE: begin
                    if (queue_any) begin
                        fetch_wait <= 2'd2;
                        capture <= C_FETCH;
                    end
                end

                C_FETCH: begin
                    if (fetch_wait == 2'd0)
                        capture <= C_LOAD;
                    else
                        fetch_wait <= fetch_wait - 1'b1;
                end

                C_LOAD: begin
                    entry <= queued;
                    look_slot <= queued.slot;
                    look_index <= queued.top;
                    queue_rp <= queue_rp + 1'b1;
                    fetch_wait <= 2'd3;
                    capture <= C_WAIT;
                end

                // wait until the crop's last row is in, or its swath has ended
                C_WAIT: begin
                    top_line <= look_same ? info_q2[52:21] : entry.top_line;
                    if (fetch_wait != 2'd0) begin
                        fetch_wait <= fetch_wait - 1'b1;
                    end else if (overtaken) begin
                        crop_late <= 1'b1;
                        capture <= C_IDLE;
                    end else if (bottom_in || (done_any && done_seq == entry.seq)) begin
                        header <= '0;
                        in_rows <= 1'b0;
                        image <= 1'b0;
                        row <= '0;
                        word <= '0;
                        column <= 10'(entry.left[10:2]);
                        slot_now <= entry.slot;
                        keep_now <= look_keep;
                        look_slot <= entry.slot == 5'(SLOTS - 1) ? 5'd0 : entry.slot + 1'b1;
                        look_index <= entry.top + 16'd1;
                        capture <= C_SEND;
                    end
                end

                C_SEND: begin
                    if (issue) begin
                        if (!in_rows) begin
                            header <= header + 1'b1;
                            if (header == 2'd2)
                                in_rows <= 1'b1;
                        end else if (word == 3'd4) begin
                            word <= '0;
                            column <= 10'(entry.left[10:2]);
                            row <= row + 1'b1;
                            slot_now <= look_slot;
                            keep_now <= look_keep;
                            if (row == 4'd14) begin
                                look_slot <= entry.slot;
                                look_index <= entry.top;
                            end else begin
                                look_slot <= look_slot == 5'(SLOTS - 1) ? 5'd0 : look_slot + 1'b1;
                                look_index <= look_index + 1'b1;
                            end
                            if (row == 4'd15)
                                image <= 1'b1;
                        end else begin
                            word <= word + 1'b1;
                            column <= column + 1'b1;
                        end
                        if (last_op) begin
                            crop_made <= 1'b1;
                            capture <= C_IDLE;
                        end
                    end
                end

                default: capture <= C_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && capture == C_SEND && earlier(entry.top + 16'(SLOTS - 1), next_index))
            $error("crop of row %0d read after the registration reached row %0d", entry.top, next_index);
        if (!rst && crop_late)
            $error("granted crop of row %0d overtaken before its capture", entry.top);
    end
`endif

    // The history word of the read is counted beside the word within the row, so no adder
    // sits in front of the address registers of the blocks.

    // operation tags through the address register, the block, its two registers and the OR
    typedef struct packed {
        logic       beat;
        logic       header;
        logic [1:0] field;
        logic       image;
        logic       keep;
        logic       last;
        logic [1:0] sub;
    } tag_t;

    tag_t tag_issue, tag_address, tag_block, tag_near, tag_far, tag_out;

    always_comb begin
        tag_issue.beat = !(in_rows && word == 3'd0);
        tag_issue.header = !in_rows;
        tag_issue.field = header;
        tag_issue.image = image;
        tag_issue.keep = keep_now;
        tag_issue.last = last_op;
        tag_issue.sub = entry.left[1:0];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            tag_valid <= '0;
        else
            tag_valid <= {tag_valid[3:0], issue};
    end

    assign read_slot = slot_now;
    assign read_image = image;
    assign read_word = column[9] ? 9'd511 : column[8:0];

    always_ff @(posedge clk) begin
        tag_address <= tag_issue;
        tag_block <= tag_address;
        tag_near <= tag_block;
        tag_far <= tag_near;
        tag_out <= tag_far;
    end

    // Assemble each beat from two neighbouring words, and register it before the queue.
    // The header word is formed a clock ahead from the entry, which holds still from
    // the first header beat of its crop to the last.
    logic [31:0] word_prev, header_word;
    logic [63:0] pair;
    logic        beat_valid;
    logic [32:0] beat_data;
    assign pair = {word_q, word_prev};

    always_ff @(posedge clk) begin
        case (tag_far.field)
            2'd0: header_word <= entry.number;
            2'd1: header_word <= top_line;
            default: header_word <= {21'd0, entry.left};
        endcase
        beat_data <= {tag_out.last,
                      tag_out.header ? header_word : (tag_out.keep ? pair[8*tag_out.sub +: 32] : 32'd0)};
        if (tag_valid[4])
            word_prev <= word_q;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= tag_valid[4] && tag_out.beat;
    end

    // Beats wait in a small queue, so the block reads never stop. A beat is issued only
    // while the queue has room for it and for every beat still in flight.
    logic [32:0] waiting [8];
    logic [2:0]  waiting_wp, waiting_rp;
    logic [3:0]  waiting_count;
    logic        pop;

    assign pop = crop_valid && crop_ready;
    assign crop_valid = waiting_count != 4'd0;
    assign crop_data = waiting[waiting_rp][31:0];
    assign crop_last = waiting[waiting_rp][32];
    assign advance = outstanding < 4'd8;

    always_ff @(posedge clk)
        if (beat_valid)
            waiting[waiting_wp] <= beat_data;

    // The labeller waits for eight idle clocks in a row, and nothing but its own requests
    // can make the crops busy again, so the idle flag can come a clock late.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            waiting_wp <= '0;
            waiting_rp <= '0;
            waiting_count <= '0;
            outstanding <= '0;
            crops_idle <= 1'b1;
        end else begin
            crops_idle <= capture == C_IDLE && !queue_any && outstanding == 4'd0 && !crop_new;
            outstanding <= outstanding + ((issue && tag_issue.beat) ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
            waiting_count <= waiting_count + (beat_valid ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
            if (pop)
                waiting_rp <= waiting_rp + 1'b1;
            if (beat_valid)
                waiting_wp <= waiting_wp + 1'b1;
        end
    end

endmodule
