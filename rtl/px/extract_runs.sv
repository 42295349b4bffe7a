// Run extractor

module extract_runs #(
    parameter int RUNS_PER_ROW = 12
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [3:0]  in_defect,
    input  logic [47:0] in_strength,
    input  logic [47:0] in_n,
    input  logic [3:0]  in_bright,
    output logic [1:0]  out_count,
    output logic [58:0] out_run0,
    output logic [58:0] out_run1,
    output logic [1:0]  out_dropped
);

    typedef struct packed {
        logic        marker;
        logic [10:0] first;
        logic [10:0] last;
        logic [11:0] strength;
        logic [10:0] peak;
        logic [11:0] n;
        logic        bright;
    } run_t;

    // ------------------------------------------------------------------
    // Stage 1: column, masks of the beat's two segments, pairwise strengths
    // ------------------------------------------------------------------

    // A beat holds at most two segments of defect pixels. Segment A is the first one and
    // segment B the second.
    logic [8:0]  word;
    logic [8:0]  word_now;
    logic [3:0]  mask_a, mask_b;
    assign word_now = in_first ? 9'd0 : word;

    always_comb begin
        logic in_a, done_a;
        mask_a = '0;
        mask_b = '0;
        in_a = 1'b0;
        done_a = 1'b0;
        for (int j = 0; j < 4; j++) begin
            if (in_defect[j]) begin
                if (!done_a) begin
                    mask_a[j] = 1'b1;
                    in_a = 1'b1;
                end else begin
                    mask_b[j] = 1'b1;
                end
            end else if (in_a) begin
                done_a = 1'b1;
            end
        end
    end

    logic        s1_valid, s1_first, s1_last;
    logic [8:0]  s1_word;
    logic [3:0]  s1_mask_a, s1_mask_b;
    logic [47:0] s1_strength;
    logic [47:0] s1_n;
    logic [3:0]  s1_bright;
    logic [5:0]  s1_beats;

    // s1_beats[k] tells that pixel i of pair k is at least as strong as pixel j, for the
    // pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), i left of j
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        s1_first <= in_first;
        s1_last <= in_last;
        s1_word <= word_now;
        s1_mask_a <= mask_a;
        s1_mask_b <= mask_b;
        s1_bright <= in_bright;
        s1_strength <= in_strength;
        s1_n <= in_n;
        s1_beats[0] <= in_strength[11:0] >= in_strength[23:12];
        s1_beats[1] <= in_strength[11:0] >= in_strength[35:24];
        s1_beats[2] <= in_strength[11:0] >= in_strength[47:36];
        s1_beats[3] <= in_strength[23:12] >= in_strength[35:24];
        s1_beats[4] <= in_strength[23:12] >= in_strength[47:36];
        s1_beats[5] <= in_strength[35:24] >= in_strength[47:36];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            word <= '0;
        else if (in_valid)
            word <= word_now + 1'b1;
    end

    // ------------------------------------------------------------------
    // Stage 2: each segment's span and its peak, leftmost among equals
    // ------------------------------------------------------------------

    // pixel i wins over pixel j
    function automatic logic wins(input logic [5:0] b, input int i, input int j);
        if (i < j) begin
            case ({i[1:0], j[1:0]})
                4'b0001: return b[0];
                4'b0010: return b[1];
                4'b0011: return b[2];
                4'b0110: return b[3];
                4'b0111: return b[4];
                default: return b[5];
            endcase
        end
        case ({j[1:0], i[1:0]})
            4'b0001: return !b[0];
            4'b0010: return !b[1];
            4'b0011: return !b[2];
            4'b0110: return !b[3];
            4'b0111: return !b[4];
            default: return !b[5];
        endcase
    endfunction

    function automatic run_t segment(input logic [3:0] mask, input logic [5:0] b, input logic [8:0] w,
                                     input logic [47:0] strength, input logic [47:0] n,
                                     input logic [3:0] bright);
        run_t r;
        logic found;
        r = '0;
        found = 1'b0;
        for (int j = 0; j < 4; j++) begin
            if (mask[j]) begin
                if (!found)
                    r.first = {w, 2'(j)};
                r.last = {w, 2'(j)};
                found = 1'b1;
            end
        end
        for (int j = 0; j < 4; j++) begin
            logic best;
            best = mask[j];
            for (int k = 0; k < 4; k++)
                if (k != j && mask[k] && !wins(b, j, k))
                    best = 1'b0;
            if (best) begin
                r.strength = strength[12*j +: 12];
                r.peak = {w, 2'(j)};
                r.n = n[12*j +: 12];
                r.bright = bright[j];
            end
        end
        return r;
    endfunction

    logic       s2_valid, s2_first, s2_last;
    logic       s2_has_a, s2_has_b, s2_a_left, s2_a_right, s2_b_right;
    logic       s2_carry_a, s2_carry_b, s2_joinable, s2_group_always, s2_group_if;
    run_t       s2_a, s2_b;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always_ff @(posedge clk) begin
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_has_a <= s1_mask_a != 4'd0;
        s2_has_b <= s1_mask_b != 4'd0;
        s2_a_left <= s1_mask_a[0];
        s2_a_right <= s1_mask_a[3];
        s2_b_right <= s1_mask_b[3];
        s2_carry_b <= s1_mask_b[3];
        s2_carry_a <= s1_mask_a[3] && s1_mask_b == 4'd0;
        s2_joinable <= !s1_first && s1_mask_a[0];
        s2_group_always <= s1_mask_b[3] || (s1_mask_a[3] && s1_mask_b == 4'd0 && !(!s1_first && s1_mask_a[0]));
        s2_group_if <= s1_mask_a[3] && s1_mask_b == 4'd0 && !s1_first && s1_mask_a[0];
        s2_a <= segment(s1_mask_a, s1_beats, s1_word, s1_strength, s1_n, s1_bright);
        s2_b <= segment(s1_mask_b, s1_beats, s1_word, s1_strength, s1_n, s1_bright);
    end

    // ------------------------------------------------------------------
    // Stage 3: join the run carried in from the previous beat, emit closed runs
    // ------------------------------------------------------------------

    logic open;
    run_t carry;
    logic tail_pending, tail_run;

    // runs closed in this beat, and the run left open
    logic open_in, joined, next_open;
    run_t first_seg;

    // The strength compare of a join is the one late signal of this stage. It has two
    // copies, one for the joined segment and one for the load of the open run, whose
    // other conditions come from stage 2, so one LUT follows each compare.
    logic carry_peak_first, carry_peak_load, group_load;
    assign carry_peak_first = !(s2_a.strength > carry.strength);
    assign carry_peak_load = carry.strength >= s2_a.strength;
    assign group_load = s2_group_always || (s2_group_if && !(open && carry_peak_load));

    always_comb begin
        open_in = open && !s2_first;
        joined = open && s2_joinable;

        first_seg = s2_a;
        if (joined) begin
            first_seg.first = carry.first;
            if (carry_peak_first) begin
                first_seg.strength = carry.strength;
                first_seg.peak = carry.peak;
                first_seg.n = carry.n;
                first_seg.bright = carry.bright;
            end
        end
        next_open = s2_carry_a || s2_carry_b;
    end

    // the run left open at the right edge
    always_ff @(posedge clk) begin
        if (s2_valid) begin
            carry.marker <= 1'b0;
            if (s2_carry_b)
                carry.first <= s2_b.first;
            else if (s2_carry_a && !joined)
                carry.first <= s2_a.first;
            if (s2_carry_b)
                carry.last <= s2_b.last;
            else if (s2_carry_a)
                carry.last <= s2_a.last;
            if (group_load) begin
                carry.strength <= s2_carry_b ? s2_b.strength : s2_a.strength;
                carry.peak <= s2_carry_b ? s2_b.peak : s2_a.peak;
                carry.n <= s2_carry_b ? s2_b.n : s2_a.n;
                carry.bright <= s2_carry_b ? s2_b.bright : s2_a.bright;
            end
        end
    end

    // A beat closes at most two runs: the carried run before pixel 0, segment A and
    // segment B cannot all close at once.
    logic t_valid, t_tail, t_first, t_tail_run;
    logic t_carry_close, t_a_close, t_b_close;
    logic t_pick_carry, t_pick_first, t_second_first;
    run_t t_carry, t_first_seg, t_b;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            open <= 1'b0;
            tail_pending <= 1'b0;
            tail_run <= 1'b0;
            t_valid <= 1'b0;
            t_tail <= 1'b0;
        end else begin
            t_valid <= s2_valid;
            t_tail <= !s2_valid && tail_pending;
            if (s2_valid) begin
                open <= next_open && !s2_last;
                // the row's last run and the row marker follow on the next clock
                tail_pending <= s2_last;
                tail_run <= next_open;
            end else if (tail_pending) begin
                tail_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        t_first <= s2_first;
        t_carry_close <= open_in && !joined;
        t_a_close <= s2_has_a && !s2_a_right;
        t_b_close <= s2_has_b && !s2_b_right;
        t_carry <= carry;
        t_first_seg <= first_seg;
        t_b <= s2_b;
        t_tail_run <= tail_run;

        // output selects, so stage 4 only muxes
        t_pick_carry <= !s2_valid || (open_in && !joined);
        t_pick_first <= s2_valid && !(open_in && !joined) && s2_has_a && !s2_a_right;
        t_second_first <= s2_valid && open_in && !joined && s2_has_a && !s2_a_right;
    end

    // ------------------------------------------------------------------
    // Stage 4: pack the closed runs, and keep a row's first runs only
    // ------------------------------------------------------------------

    localparam int RW = $clog2(RUNS_PER_ROW + 1);
    logic [1:0]    closed;
    logic [RW-1:0] row_runs, runs_before, room;
    logic [1:0]    kept;
    logic          row_lost, row_full, tail_keep, tail_lost;
    logic [RW-1:0] runs_after;
    assign closed = 2'(t_carry_close) + 2'(t_a_close) + 2'(t_b_close);
    assign runs_before = t_first ? '0 : row_runs;
    assign room = RW'(RUNS_PER_ROW) - runs_before;
    assign kept = RW'(closed) > room ? 2'(room) : closed;
    assign runs_after = runs_before + RW'(kept);
    assign tail_keep = t_tail_run && !row_full;
    assign tail_lost = row_lost || (t_tail_run && row_full);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_count <= '0;
            out_dropped <= '0;
            row_runs <= '0;
            row_full <= 1'b0;
            row_lost <= 1'b0;
        end else begin
            out_count <= '0;
            out_dropped <= '0;
            if (t_valid) begin
                out_count <= kept;
                out_dropped <= closed - kept;
                row_runs <= runs_after;
                row_full <= runs_after == RW'(RUNS_PER_ROW);
                row_lost <= (row_lost && !t_first) || kept != closed;
            end else if (t_tail) begin
                if (tail_keep) begin
                    out_count <= 2'd2;
                    row_runs <= row_runs + 1'b1;
                    row_full <= row_runs + 1'b1 == RW'(RUNS_PER_ROW);
                end else begin
                    out_count <= 2'd1;
                    out_dropped <= 2'(t_tail_run);
                end
            end
        end
    end

    // The row marker carries in bit 0 whether any run of its row was dropped.
    always_ff @(posedge clk) begin
        if (t_tail && !tail_keep)
            out_run0 <= {1'b1, 57'd0, tail_lost};
        else
            out_run0 <= t_pick_carry ? t_carry : (t_pick_first ? t_first_seg : t_b);
        if (t_tail)
            out_run1 <= {1'b1, 57'd0, tail_lost};
        else
            out_run1 <= t_second_first ? t_first_seg : t_b;
    end

endmodule
