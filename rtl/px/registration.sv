// Sub-pixel registration

module registration #(
    parameter int DESC_W = 238,
    parameter int INFO_W = 151
) (
    input  logic              clk,
    input  logic              rst,

    // line descriptor and streams from the scheduler
    input  logic              desc_valid,
    output logic              desc_ready,
    input  logic [DESC_W-1:0] desc_data,
    input  logic              live_valid,
    output logic              live_ready,
    input  logic [31:0]       live_data,
    input  logic              test_valid,
    output logic              test_ready,
    input  logic [31:0]       test_data,
    input  logic              test_lost,
    input  logic              early_valid,
    output logic              early_ready,
    input  logic [31:0]       early_data,
    input  logic              early_lost,

    // pacing from extraction
    input  logic              line_gate,
    input  logic              hold,
    output logic [15:0]       next_index,

    // registered rows, four pixels a beat
    output logic              out_valid,
    output logic              out_first,
    output logic              out_last,
    output logic [INFO_W-1:0] out_info,
    output logic [31:0]       out_t,
    output logic [31:0]       out_rl,
    output logic [31:0]       out_re
);

    // descriptor fields
    localparam int D_LINE = 0;
    localparam int D_FIRST = 32;
    localparam int D_TEST = 64;
    localparam int D_EARLY = 96;
    localparam int D_SWATH = 128;
    localparam int D_WAFER = 144;
    localparam int D_DIE = 164;
    localparam int D_MISSING = 172;
    localparam int D_MAP_TEST = 179;
    localparam int D_MAP_LIVE = 180;
    localparam int D_MAP_LIVE_PREV = 181;
    localparam int D_MAP_EARLY0 = 182;
    localparam int D_MAP_EARLY1 = 183;
    localparam int D_EARLY_TWO = 184;
    localparam int D_START = 185;
    localparam int D_END = 186;
    localparam int D_INVALID = 187;
    localparam int D_TY = 188;
    localparam int D_EY = 201;
    localparam int D_TX = 214;
    localparam int D_EX = 225;
    localparam int D_MIRRORED = 236;
    localparam int D_CRC_GOOD = 237;

    // row information fields
    localparam int I_PHANTOM = 0;
    localparam int I_START = 1;
    localparam int I_END = 2;
    localparam int I_INVALID = 3;
    localparam int I_VALID = 4;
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

    // ------------------------------------------------------------------
    // Input side
    // ------------------------------------------------------------------

    logic [2:0]        in_count, rd_count;
    logic              in_busy;
    logic [DESC_W-1:0] line_desc [4];
    logic [1:0]        line_live_buf [4];
    logic              line_test_buf [4];
    logic [3:0]        line_early_last [4];
    logic [9:0]        live_count, test_count;
    logic [8:0]        early_count;
    logic [3:0]        early_rows, early_need, early_last;
    logic              early_spare;
    logic [1:0]        live_wbuf;
    logic              test_wbuf;
    logic [31:0]       early_tag [4];
    logic [3:0]        early_tag_ok;
    logic [2:0]        lines_ahead;

    assign lines_ahead = in_count - rd_count;
    assign desc_ready = !rst && !in_busy && lines_ahead <= 3'd1;
    logic       live_open, test_open, early_open;
    assign live_ready = !rst && live_open;
    assign test_ready = !rst && test_open;
    assign early_ready = !rst && early_open;

    logic       live_we, test_we, early_we;

    // Buffers that took a beat of a read lost to a mem reset. Every row
    // that uses such a buffer is invalid, also when a later line reuses an
    // earlier row.
    logic [1:0] test_buf_lost;
    logic [3:0] early_buf_lost;
    logic       rd_lost;
    logic [1:0] early_wbuf;
    assign live_we = live_valid && live_ready;
    assign test_we = test_valid && test_ready;
    assign early_we = early_valid && early_ready;
    assign early_wbuf = early_rows[1:0];

    // Take the earlier stream row by row into the buffer of the row's number,
    // also ahead of its descriptor, up to two rows past the line being read and
    // three once that line is done. The two rows of a step are then usually in
    // before the line ahead of the step has been read, so the readout need not wait.
    logic [3:0] early_ahead;
    logic       early_row_end, early_room, early_room_after;
    assign early_ahead = early_rows - early_last;
    assign early_row_end = early_we && early_count == 9'd511;
    assign early_room = early_ahead <= 4'd2 + 4'(early_spare);
    assign early_room_after = early_ahead <= 4'd1 + 4'(early_spare);

    // A descriptor is written into the line table a clock after it is taken, from a
    // register that follows the input while no line is being taken.
    logic              desc_write;
    logic [DESC_W-1:0] desc_hold;
    logic [1:0]        desc_slot;
    logic [1:0]        desc_tag_buf;
    always_ff @(posedge clk) begin
        if (!in_busy) begin
            desc_hold <= desc_data;
            desc_slot <= in_count[1:0];
            desc_tag_buf <= early_need[1:0] + 2'(desc_data[D_EARLY_TWO]);
        end
        if (desc_write) begin
            line_desc[desc_slot] <= desc_hold;
            early_tag[desc_tag_buf] <= desc_hold[D_EARLY +: 32] + 32'd1;
        end
    end

    // The line closes a clock after its last beat. The flag seen just after a close is
    // stale, but in_busy is clear then, so it has no effect.
    logic       input_full, input_done;
    logic [3:0] early_short;
    assign early_short = early_rows - early_need;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            input_full <= 1'b0;
        else
            input_full <= in_busy && live_count == 10'd512 && test_count == 10'd512
                          && !early_short[3];
    end
    assign input_done = in_busy && input_full;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_count <= '0;
            in_busy <= 1'b0;
            live_count <= '0;
            test_count <= '0;
            early_count <= '0;
            early_rows <= '0;
            early_need <= '0;
            live_wbuf <= '0;
            test_wbuf <= 1'b0;
            early_tag_ok <= '0;
            test_buf_lost <= '0;
            early_buf_lost <= '0;
            desc_write <= 1'b0;
            live_open <= 1'b0;
            test_open <= 1'b0;
            early_open <= 1'b0;
        end else begin
            desc_write <= 1'b0;

            // Each stream stays open until its last beat, a registered form of
            // in_busy && count != last.
            if (live_we && live_count == 10'd511)
                live_open <= 1'b0;
            if (test_we && test_count == 10'd511)
                test_open <= 1'b0;
            early_open <= early_row_end ? early_room_after : early_room;

            // accept a descriptor
            if (desc_valid && desc_ready) begin
                test_buf_lost[test_wbuf] <= 1'b0;
                live_open <= 1'b1;
                test_open <= 1'b1;
                desc_write <= 1'b1;
                line_live_buf[in_count[1:0]] <= live_wbuf;
                line_test_buf[in_count[1:0]] <= test_wbuf;
                line_early_last[in_count[1:0]] <= early_need + 4'(desc_data[D_EARLY_TWO]);
                early_need <= early_need + 4'(desc_data[D_EARLY_TWO]) + 4'd1;
                in_busy <= 1'b1;
                live_count <= '0;
                test_count <= '0;
            end
            if (desc_write)
                early_tag_ok[desc_tag_buf] <= 1'b1;

            // count beats
            if (live_we)
                live_count <= live_count + 1'b1;
            if (test_we)
                test_count <= test_count + 1'b1;
            if (test_we && test_lost)
                test_buf_lost[test_wbuf] <= 1'b1;
            if (early_we) begin
                early_count <= early_count + 1'b1;
                if (early_count == 9'd0)
                    early_buf_lost[early_wbuf] <= early_lost;
                else if (early_lost)
                    early_buf_lost[early_wbuf] <= 1'b1;
            end
            if (early_row_end)
                early_rows <= early_rows + 1'b1;

            // close the line
            if (input_done) begin
                in_busy <= 1'b0;
                in_count <= in_count + 1'b1;
                live_wbuf <= (live_wbuf == 2'd2) ? 2'd0 : live_wbuf + 1'b1;
                test_wbuf <= !test_wbuf;
            end
        end
    end

    // ------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------

    logic [8:0]  live_raddr, early_raddr, test_raddr;
    logic        rd_en;
    logic [31:0] live_q [3];
    logic [31:0] early_q [4];
    logic [31:0] test_q [2];

    for (genvar b = 0; b < 3; b++) begin : g_live
        (* no_rw_check *) logic [31:0] mem [512];
        logic [31:0] q_int;
        initial for (int i = 0; i < 512; i++) mem[i] = '0;
        always_ff @(posedge clk) begin
            if (live_we && live_wbuf == 2'(b))
                mem[live_count[8:0]] <= live_data;
            if (rd_en)
                q_int <= mem[live_raddr];
            live_q[b] <= q_int;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_early
        (* no_rw_check *) logic [31:0] mem [512];
        logic [31:0] q_int;
        initial for (int i = 0; i < 512; i++) mem[i] = '0;
        always_ff @(posedge clk) begin
            if (early_we && early_wbuf == 2'(b))
                mem[early_count] <= early_data;
            if (rd_en)
                q_int <= mem[early_raddr];
            early_q[b] <= q_int;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_test
        (* no_rw_check *) logic [31:0] mem [512];
        logic [31:0] q_int;
        initial for (int i = 0; i < 512; i++) mem[i] = '0;
        always_ff @(posedge clk) begin
            if (test_we && test_wbuf == 1'(b))
                mem[test_count[8:0]] <= test_data;
            if (rd_en)
                q_int <= mem[test_raddr];
            test_q[b] <= q_int;
        end
    end

    // ------------------------------------------------------------------
    // Readout control
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {R_IDLE, R_START, R_FRACTIONS, R_PARTIAL, R_PRODUCT, R_SETUP, R_BEATS} read_state_t;
    read_state_t       read_state;
    logic              phantom_pending;
    logic              swath_open;
    logic              reading_phantom;
    logic [DESC_W-1:0] rd_desc;
    logic [9:0]        beat_k;
    logic              beat_last;
    logic [15:0]       row_index;
    logic [4:0]        row_slot;
    logic [1:0]        lbuf_cur, lbuf_prev, tbuf_cur, ebuf0, ebuf1;

    // previous line and swath state
    logic        prev_present;
    logic [31:0] prev_line;
    logic        invalid_sticky;

    // per-line constants
    logic [1:0]         live_sub, early_sub;
    logic [8:0]         lw00, lw01, lw10, lw11, ew00, ew01, ew10, ew11;
    logic [INFO_W-1:0]  info_arr [4];
    logic [INFO_W-1:0]  info_next, info_last;

    logic [DESC_W-1:0] next_desc;
    logic              line_ready_to_read;
    logic              drained;
    assign next_desc = line_desc[rd_count[1:0]];
    assign line_ready_to_read = in_count != rd_count;

    assign next_index = row_index;

    // offsets of the line about to be read
    logic signed [12:0] d_ty, d_ey;
    logic signed [10:0] d_tx, d_ex;
    logic signed [11:0] neg_tx;
    logic signed [7:0]  live_shift, early_shift;
    logic [3:0]         live_fx, live_fy, early_fx, early_fy;
    assign d_ty = rd_desc[D_TY +: 13];
    assign d_ey = rd_desc[D_EY +: 13];
    assign d_tx = rd_desc[D_TX +: 11];
    assign d_ex = rd_desc[D_EX +: 11];
    assign neg_tx = -12'(d_tx);
    assign live_shift = 8'(neg_tx >>> 4);
    assign live_fx = neg_tx[3:0];
    assign live_fy = d_ty[3:0];
    assign early_shift = 8'(d_ex >>> 4);
    assign early_fx = d_ex[3:0];
    assign early_fy = d_ey[3:0];

    // fractions and their product, registered a clock before the weights
    logic [3:0] lfx, lfy, efx, efy;
    logic [7:0] lprod, eprod;
    logic signed [7:0] lshift, eshift;

    // partial products of the low and high halves of b
    logic [7:0] lpart_lo, lpart_hi, epart_lo, epart_hi;

    function automatic logic [7:0] half_product(input logic [3:0] a, input logic [1:0] b);
        return (b[0] ? 8'(a) : 8'd0) + (b[1] ? 8'(a) << 1 : 8'd0);
    endfunction

    // row validity and inspection
    logic [31:0] r_line, r_first, r_test, r_early;
    logic        row_valid_r, row_inspected_r;
    logic [19:0] test_wafer_r;
    logic        live_prev_ok, early_ok, row_valid, row_inspected;
    logic [19:0] test_wafer;
    logic [31:0] line_gap;
    logic [31:0] r_test_diff, r_prev_diff, r_early_diff;
    assign r_line = rd_desc[D_LINE +: 32];
    assign r_first = rd_desc[D_FIRST +: 32];
    assign r_test = rd_desc[D_TEST +: 32];
    assign r_early = rd_desc[D_EARLY +: 32];
    // The row checks compare against values formed a clock earlier.
    logic [31:0] line_before, early_after;
    assign live_prev_ok = prev_present && prev_line == line_before;
    logic [31:0] tag0, tag1;
    // Only the last row of each line is tagged, so the lower row of a step
    // is checked against its own descriptor.
    assign early_ok = early_tag_ok[ebuf1] && tag1 == early_after
                      && (rd_desc[D_EARLY_TWO] || (early_tag_ok[ebuf0] && tag0 == r_early));
    assign row_valid = rd_desc[D_MAP_TEST] && rd_desc[D_MAP_LIVE] && rd_desc[D_MAP_LIVE_PREV]
                       && rd_desc[D_MAP_EARLY0] && rd_desc[D_MAP_EARLY1] && live_prev_ok && early_ok
                       && !rd_lost;
    assign row_inspected = !r_test_diff[31] && !r_prev_diff[31] && !r_early_diff[31];
    assign r_test_diff = r_test - r_first;
    assign r_prev_diff = r_line - 32'd1 - r_first;
    assign r_early_diff = r_early - r_first;
    assign line_gap = r_line - r_test;

    // wafer rows run down on mirrored swaths
    assign test_wafer = rd_desc[D_MIRRORED] ? rd_desc[D_WAFER +: 20] + line_gap[19:0]
                                            : rd_desc[D_WAFER +: 20] - line_gap[19:0];

    logic issue;
    assign issue = read_state == R_BEATS && !hold;
    assign rd_en = issue;

    logic start_phantom, start_line, take_line;
    // The per-line selections and weights change only once the previous line has left the
    // read pipeline, which costs about eight clocks a line.
    assign start_phantom = read_state == R_IDLE && line_gate && drained
                           && (phantom_pending || (line_ready_to_read && next_desc[D_START] && swath_open));
    assign start_line = read_state == R_IDLE && line_gate && drained && !start_phantom
                        && line_ready_to_read;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_state <= R_IDLE;
            rd_count <= '0;
            phantom_pending <= 1'b0;
            swath_open <= 1'b0;
            reading_phantom <= 1'b0;
            beat_k <= '0;
            beat_last <= 1'b0;
            row_index <= '0;
            row_slot <= '0;
            prev_present <= 1'b0;
            prev_line <= '0;
            invalid_sticky <= 1'b0;
            lbuf_prev <= '0;
            lbuf_cur <= 2'd2;
            rd_desc <= '0;
            rd_lost <= 1'b0;
            take_line <= 1'b0;
            early_last <= '0;
            early_spare <= 1'b1;
        end else begin
            if (take_line)
                rd_desc <= next_desc;

            case (read_state)
                // decide a clock ahead of the wide loads
                R_IDLE: begin
                    take_line <= start_line;
                    if (start_phantom) begin
                        reading_phantom <= 1'b1;
                        read_state <= R_FRACTIONS;
                    end else if (start_line) begin
                        reading_phantom <= 1'b0;
                        read_state <= R_START;
                    end
                end

                R_START: begin
                    take_line <= 1'b0;
                    rd_lost <= test_buf_lost[line_test_buf[rd_count[1:0]]]
                               || early_buf_lost[line_early_last[rd_count[1:0]][1:0] - 2'd1]
                               || early_buf_lost[line_early_last[rd_count[1:0]][1:0]];
                    lbuf_prev <= lbuf_cur;
                    lbuf_cur <= line_live_buf[rd_count[1:0]];
                    tbuf_cur <= {1'b0, line_test_buf[rd_count[1:0]]};
                    ebuf0 <= line_early_last[rd_count[1:0]][1:0] - 2'd1;
                    ebuf1 <= line_early_last[rd_count[1:0]][1:0];
                    early_last <= line_early_last[rd_count[1:0]];
                    early_spare <= 1'b0;
                    read_state <= R_FRACTIONS;
                end

                R_FRACTIONS: begin
                    lfx <= live_fx;
                    lfy <= live_fy;
                    efx <= early_fx;
                    efy <= early_fy;
                    lshift <= live_shift;
                    eshift <= early_shift;
                    line_before <= r_line - 32'd1;
                    early_after <= r_early + 32'd1;
                    tag0 <= early_tag[ebuf0];
                    tag1 <= early_tag[ebuf1];
                    row_inspected_r <= row_inspected;
                    test_wafer_r <= test_wafer;
                    read_state <= R_PARTIAL;
                end

                R_PARTIAL: begin
                    row_valid_r <= row_valid;
                    lpart_lo <= half_product(lfx, lfy[1:0]);
                    lpart_hi <= half_product(lfx, lfy[3:2]);
                    epart_lo <= half_product(efx, efy[1:0]);
                    epart_hi <= half_product(efx, efy[3:2]);
                    read_state <= R_PRODUCT;
                end

                // form the row information a clock before it is written
                R_PRODUCT: begin
                    lprod <= lpart_lo + (lpart_hi << 2);
                    eprod <= epart_lo + (epart_hi << 2);
                    if (reading_phantom)
                        info_next <= phantom_info(info_last, row_index, row_slot);
                    else
                        info_next <= line_info(
                            rd_desc, row_valid_r, row_inspected_r,
                            (invalid_sticky && swath_open && !rd_desc[D_START]) || rd_desc[D_INVALID],
                            !swath_open || rd_desc[D_START], test_wafer_r, row_index, row_slot);
                    read_state <= R_SETUP;
                end

                R_SETUP: begin
                    live_sub <= lshift[1:0];
                    early_sub <= eshift[1:0];
                    lw11 <= {1'b0, lprod};
                    lw01 <= {1'b0, lfx, 4'd0} - {1'b0, lprod};
                    lw10 <= {1'b0, lfy, 4'd0} - {1'b0, lprod};
                    lw00 <= 9'd256 - {1'b0, lfx, 4'd0} - {1'b0, lfy, 4'd0} + {1'b0, lprod};
                    ew11 <= {1'b0, eprod};
                    ew01 <= {1'b0, efx, 4'd0} - {1'b0, eprod};
                    ew10 <= {1'b0, efy, 4'd0} - {1'b0, eprod};
                    ew00 <= 9'd256 - {1'b0, efx, 4'd0} - {1'b0, efy, 4'd0} + {1'b0, eprod};

                    info_arr[row_index[1:0]] <= info_next;
                    info_last <= info_next;
                    if (reading_phantom) begin
                        phantom_pending <= 1'b0;
                        swath_open <= 1'b0;
                    end else begin
                        invalid_sticky <= (invalid_sticky && swath_open && !rd_desc[D_START])
                                          || rd_desc[D_INVALID];
                        swath_open <= 1'b1;
                        // the row checks of this line are done, and only the next line reads these
                        prev_present <= 1'b1;
                        prev_line <= r_line;
                        if (rd_desc[D_END])
                            phantom_pending <= 1'b1;
                    end
                    beat_k <= '0;
                    beat_last <= 1'b0;
                    read_state <= R_BEATS;
                end

                // the last beat is flagged a beat ahead, off the issue path
                R_BEATS: begin
                    if (issue) begin
                        beat_k <= beat_k + 1'b1;
                        beat_last <= beat_k == 10'd511;
                        if (beat_last) begin
                            read_state <= R_IDLE;
                            row_index <= row_index + 1'b1;
                            row_slot <= row_slot + 1'b1;
                            if (!reading_phantom) begin
                                rd_count <= rd_count + 1'b1;
                                early_spare <= 1'b1;
                            end
                        end
                    end
                end

                default: read_state <= R_IDLE;
            endcase
        end
    end

    // Build the information of a real row
    function automatic logic [INFO_W-1:0] line_info(
        input logic [DESC_W-1:0] d, input logic valid, input logic inspected, input logic invalid,
        input logic start, input logic [19:0] wafer, input logic [15:0] index, input logic [4:0] slot);
        logic [INFO_W-1:0] v;
        v = '0;
        v[I_START] = start;
        v[I_END] = d[D_END];
        v[I_INVALID] = invalid;
        v[I_VALID] = valid;
        v[I_INSPECTED] = inspected && !invalid;
        v[I_LIVE_GOOD] = d[D_CRC_GOOD];
        v[I_MISSING +: 7] = d[D_MISSING +: 7];
        v[I_TEST_LINE +: 32] = d[D_TEST +: 32];
        v[I_WAFER +: 20] = wafer;
        v[I_DIE +: 8] = d[D_DIE +: 8] == 8'd0 ? 8'd0 : d[D_DIE +: 8] - 8'd1;
        v[I_SWATH +: 16] = d[D_SWATH +: 16];
        v[I_FIRST +: 32] = d[D_FIRST +: 32];
        v[I_LIVE_DIE +: 8] = d[D_DIE +: 8];
        v[I_INDEX +: 16] = index;
        v[I_SLOT +: 5] = slot;
        return v;
    endfunction

    // A phantom row keeps the swath fields of the row before it
    function automatic logic [INFO_W-1:0] phantom_info(input logic [INFO_W-1:0] last,
                                                       input logic [15:0] index, input logic [4:0] slot);
        logic [INFO_W-1:0] v;
        v = last;
        v[I_PHANTOM] = 1'b1;
        v[I_START] = 1'b0;
        v[I_END] = 1'b1;
        v[I_VALID] = 1'b0;
        v[I_INSPECTED] = 1'b0;
        v[I_INDEX +: 16] = index;
        v[I_SLOT +: 5] = slot;
        return v;
    endfunction

    // ------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------

    // Word addresses are clamped at the line ends. Each address is prepared a clock ahead,
    // so the line buffers see a register.
    logic signed [11:0] live_word, early_word, live_next, early_next;
    logic [1:0]         live_clamp, early_clamp;

    function automatic logic [1:0] clamp_of(input logic signed [11:0] w);
        return w < 0 ? 2'd1 : (w > 511 ? 2'd2 : 2'd0);
    endfunction

    function automatic logic [8:0] address_of(input logic signed [11:0] w);
        return w < 0 ? 9'd0 : (w > 511 ? 9'd511 : w[8:0]);
    endfunction

    assign live_next = read_state == R_SETUP ? 12'(signed'(lshift >>> 2)) : live_word + 12'sd1;
    assign early_next = read_state == R_SETUP ? 12'(signed'(eshift >>> 2)) : early_word + 12'sd1;

    // the clamp of the next word follows from the current one without the adder
    function automatic logic [1:0] clamp_after(input logic signed [11:0] w);
        return w < -12'sd1 ? 2'd1 : (w > 12'sd510 ? 2'd2 : 2'd0);
    endfunction

    always_ff @(posedge clk) begin
        if (read_state == R_SETUP || issue) begin
            live_word <= live_next;
            early_word <= early_next;
            live_clamp <= read_state == R_SETUP ? clamp_of(live_next) : clamp_after(live_word);
            early_clamp <= read_state == R_SETUP ? clamp_of(early_next) : clamp_after(early_word);
            live_raddr <= read_state == R_SETUP ? address_of(live_next)
                          : (clamp_after(live_word) == 2'd0 ? live_next[8:0]
                             : (clamp_after(live_word) == 2'd1 ? 9'd0 : 9'd511));
            early_raddr <= read_state == R_SETUP ? address_of(early_next)
                           : (clamp_after(early_word) == 2'd0 ? early_next[8:0]
                              : (clamp_after(early_word) == 2'd1 ? 9'd0 : 9'd511));
            test_raddr <= read_state == R_SETUP ? 9'd511 : test_raddr + 9'd1;
        end
    end

    logic       s1_valid, s2_valid, s1_prime, s2_prime, s1_last, s2_last, s1_phantom, s2_phantom;
    logic [1:0] s1_lclamp, s2_lclamp, s1_eclamp, s2_eclamp, s1_tag, s2_tag;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_prime <= beat_k == 10'd0;
        s1_last <= beat_k == 10'd512;
        s1_phantom <= reading_phantom;
        s1_lclamp <= live_clamp;
        s1_eclamp <= early_clamp;
        s1_tag <= row_index[1:0];
        s2_prime <= s1_prime;
        s2_last <= s1_last;
        s2_phantom <= s1_phantom;
        s2_lclamp <= s1_lclamp;
        s2_eclamp <= s1_eclamp;
        s2_tag <= s1_tag;
    end

    function automatic logic [31:0] edge_fill(input logic [31:0] w, input logic [1:0] clamp);
        case (clamp)
            2'd1: return {4{w[7:0]}};
            2'd2: return {4{w[31:24]}};
            default: return w;
        endcase
    endfunction

    // select buffers by role
    logic        s3_valid, s3_prime, s3_last;
    logic [1:0]  s3_tag;
    logic [31:0] s3_la, s3_lb, s3_ea, s3_eb, s3_t;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always_ff @(posedge clk) begin
        s3_prime <= s2_prime;
        s3_last <= s2_last;
        s3_tag <= s2_tag;
        s3_la <= s2_phantom ? 32'd0 : edge_fill(live_q[lbuf_cur], s2_lclamp);
        s3_lb <= s2_phantom ? 32'd0 : edge_fill(live_q[lbuf_prev], s2_lclamp);
        s3_ea <= s2_phantom ? 32'd0 : edge_fill(early_q[ebuf0], s2_eclamp);
        s3_eb <= s2_phantom ? 32'd0 : edge_fill(early_q[ebuf1], s2_eclamp);
        s3_t <= s2_phantom ? 32'd0 : test_q[tbuf_cur[0]];
    end

    // slide the two-word window and pick each lane's pixels
    logic [31:0] hold_la, hold_lb, hold_ea, hold_eb;
    logic [63:0] win_la, win_lb, win_ea, win_eb;
    assign win_la = {s3_la, hold_la};
    assign win_lb = {s3_lb, hold_lb};
    assign win_ea = {s3_ea, hold_ea};
    assign win_eb = {s3_eb, hold_eb};

    function automatic logic [7:0] pick(input logic [63:0] w, input logic [2:0] i);
        return w[8*i +: 8];
    endfunction

    logic       s4_valid, s4_first, s4_last;
    logic [1:0] s4_tag;
    logic [7:0] op_la0 [4], op_la1 [4], op_lb0 [4], op_lb1 [4];
    logic [7:0] op_ea0 [4], op_ea1 [4], op_eb0 [4], op_eb1 [4];
    logic [31:0] s4_t;
    logic        s3_beat;
    logic [9:0]  s3_count;
    assign s3_beat = s3_valid && !s3_prime;
    assign drained = !s1_valid && !s2_valid && !s3_valid && !s4_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_beat;
    end

    always_ff @(posedge clk) begin
        if (s3_valid) begin
            hold_la <= s3_la;
            hold_lb <= s3_lb;
            hold_ea <= s3_ea;
            hold_eb <= s3_eb;
        end
        if (s3_valid && s3_prime)
            s3_count <= '0;
        else if (s3_beat)
            s3_count <= s3_count + 1'b1;
        s4_first <= s3_prime ? 1'b0 : s3_count == 10'd0;
        s4_last <= s3_last;
        s4_tag <= s3_tag;
        s4_t <= s3_t;
        for (int j = 0; j < 4; j++) begin
            op_la0[j] <= pick(win_la, 3'(live_sub) + 3'(j));
            op_la1[j] <= pick(win_la, 3'(live_sub) + 3'(j) + 3'd1);
            op_lb0[j] <= pick(win_lb, 3'(live_sub) + 3'(j));
            op_lb1[j] <= pick(win_lb, 3'(live_sub) + 3'(j) + 3'd1);
            op_ea0[j] <= pick(win_ea, 3'(early_sub) + 3'(j));
            op_ea1[j] <= pick(win_ea, 3'(early_sub) + 3'(j) + 3'd1);
            op_eb0[j] <= pick(win_eb, 3'(early_sub) + 3'(j));
            op_eb1[j] <= pick(win_eb, 3'(early_sub) + 3'(j) + 3'd1);
        end
    end

    // kernels
    logic [3:0] lane_valid;
    logic [7:0] lane_rl [4], lane_re [4];

    for (genvar j = 0; j < 4; j++) begin : g_lane
        registration_lane lane (
            .clk      (clk),
            .in_valid (s4_valid),
            .live_a0  (op_la0[j]),
            .live_a1  (op_la1[j]),
            .live_b0  (op_lb0[j]),
            .live_b1  (op_lb1[j]),
            .early_a0 (op_ea0[j]),
            .early_a1 (op_ea1[j]),
            .early_b0 (op_eb0[j]),
            .early_b1 (op_eb1[j]),
            .live_w00 (lw00),
            .live_w01 (lw01),
            .live_w10 (lw10),
            .live_w11 (lw11),
            .early_w00(ew00),
            .early_w01(ew01),
            .early_w10(ew10),
            .early_w11(ew11),
            .out_valid(lane_valid[j]),
            .out_rl   (lane_rl[j]),
            .out_re   (lane_re[j])
        );
    end

    // align the test pixels and markers with the kernels
    logic [31:0] t_pipe [4];
    logic [3:0]  first_pipe, last_pipe;
    logic [1:0]  tag_pipe [4];

    always_ff @(posedge clk) begin
        t_pipe[0] <= s4_t;
        tag_pipe[0] <= s4_tag;
        for (int i = 1; i < 4; i++) begin
            t_pipe[i] <= t_pipe[i-1];
            tag_pipe[i] <= tag_pipe[i-1];
        end
        first_pipe <= {first_pipe[2:0], s4_first};
        last_pipe <= {last_pipe[2:0], s4_last};
    end

    assign out_valid = lane_valid[0] && !rst;
    assign out_first = first_pipe[3];
    assign out_last = last_pipe[3];
    assign out_info = info_arr[tag_pipe[3]];
    assign out_t = t_pipe[3];
    assign out_rl = {lane_rl[3], lane_rl[2], lane_rl[1], lane_rl[0]};
    assign out_re = {lane_re[3], lane_re[2], lane_re[1], lane_re[0]};

endmodule
