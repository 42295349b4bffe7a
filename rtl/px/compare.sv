// Difference, noise, threshold and arbitration

module compare #(
    parameter int INFO_W = 151,
    parameter int REGION_BITS = 3
) (
    input  logic                            clk,
    input  logic                            rst,

    // registered rows
    input  logic                            in_valid,
    input  logic                            in_first,
    input  logic                            in_last,
    input  logic [INFO_W-1:0]               in_info,
    input  logic [31:0]                     in_t,
    input  logic [31:0]                     in_rl,
    input  logic [31:0]                     in_re,

    // thresholds
    input  logic [8*(1<<REGION_BITS)-1:0]   gain_table,
    input  logic [12*(1<<REGION_BITS)-1:0]  floor_table,

    // compared rows, one row behind the input
    output logic                            out_valid,
    output logic                            out_first,
    output logic                            out_last,
    output logic [INFO_W-1:0]               out_info,
    output logic [3:0]                      out_defect,
    output logic [3:0]                      out_suppressed,
    output logic [3:0]                      out_bright,
    output logic [47:0]                     out_strength,
    output logic [47:0]                     out_n,
    output logic [31:0]                     out_t,
    output logic [31:0]                     out_rl
);

    localparam int I_PHANTOM = 0;
    localparam int I_END = 2;
    localparam int I_VALID = 4;
    localparam int I_INSPECTED = 5;

    // Line buffer entry: the two rows above the input row, per pixel d1, d2 and n,
    // and the test and later reference pixels of the nearer one.
    localparam int FIELD_W = 26;
    localparam int ENTRY_W = 8 * FIELD_W + 64;

    // ------------------------------------------------------------------
    // Row bookkeeping
    // ------------------------------------------------------------------

    logic              have_prev;
    logic              prev_phantom;
    logic [1:0]        flags_up, flags_mid;
    logic              emit_row;
    logic              window_valid, window_inspected;
    logic [INFO_W-1:0] prev_info;
    logic [INFO_W-1:0] emit_info [2];
    logic              emit_parity;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            have_prev <= 1'b0;
            prev_phantom <= 1'b0;
            flags_up <= '0;
            flags_mid <= '0;
            emit_row <= 1'b0;
            window_valid <= 1'b0;
            window_inspected <= 1'b0;
            emit_parity <= 1'b0;
        end else if (in_valid && in_first) begin
            // the row above the input row becomes the emitted row
            emit_row <= have_prev && !prev_phantom;
            window_inspected <= flags_up[1] && flags_mid[1] && in_info[I_INSPECTED];
            window_valid <= flags_up[1] && flags_mid[1] && in_info[I_INSPECTED]
                            && flags_up[0] && flags_mid[0] && in_info[I_VALID];
            emit_info[!emit_parity] <= end_mark(prev_info, in_info[I_PHANTOM]);
            emit_parity <= !emit_parity;
            flags_up <= flags_mid;
            flags_mid <= {in_info[I_INSPECTED], in_info[I_VALID]};
            have_prev <= 1'b1;
            prev_phantom <= in_info[I_PHANTOM];
        end
    end

    always_ff @(posedge clk)
        if (in_valid && in_first)
            prev_info <= in_info;

    function automatic logic [INFO_W-1:0] end_mark(input logic [INFO_W-1:0] info, input logic next_phantom);
        logic [INFO_W-1:0] v;
        v = info;
        v[I_END] = next_phantom;
        return v;
    endfunction

    // ------------------------------------------------------------------
    // Differences and the line buffer
    // ------------------------------------------------------------------

    logic [8:0]         column;
    logic [8:0]         addr_a1, addr_a2;
    logic               valid_a1, valid_a2, first_a1, first_a2, last_a1, last_a2;
    logic [FIELD_W-1:0] new_a1 [4], new_a2 [4];
    logic [31:0]        t_a1, t_a2, rl_a1, rl_a2;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            column <= '0;
            valid_a1 <= 1'b0;
            valid_a2 <= 1'b0;
        end else begin
            if (in_valid)
                column <= in_last ? 9'd0 : (in_first ? 9'd1 : column + 1'b1);
            valid_a1 <= in_valid;
            valid_a2 <= valid_a1;
        end
    end

    always_ff @(posedge clk) begin
        addr_a1 <= in_first ? 9'd0 : column;
        first_a1 <= in_first;
        last_a1 <= in_last;
        t_a1 <= in_t;
        rl_a1 <= in_rl;
        for (int j = 0; j < 4; j++)
            new_a1[j] <= fields(in_t[8*j +: 8], in_rl[8*j +: 8], in_re[8*j +: 8]);
        addr_a2 <= addr_a1;
        first_a2 <= first_a1;
        last_a2 <= last_a1;
        t_a2 <= t_a1;
        rl_a2 <= rl_a1;
        for (int j = 0; j < 4; j++)
            new_a2[j] <= new_a1[j];
    end

    function automatic logic [FIELD_W-1:0] fields(input logic [7:0] t, input logic [7:0] rl,
                                                  input logic [7:0] re);
        logic signed [8:0] d1, d2, dn;
        d1 = 9'(t) - 9'(rl);
        d2 = 9'(t) - 9'(re);
        dn = 9'(rl) - 9'(re);
        return {d1, d2, dn[8] ? 8'(-dn) : dn[7:0]};
    endfunction

    (* no_rw_check *) logic [ENTRY_W-1:0] lb_mem [512];
    logic [ENTRY_W-1:0] lb_q_int, lb_q;
    logic [ENTRY_W-1:0] lb_wdata;
    logic [8:0]         lb_raddr;
    assign lb_raddr = in_first ? 9'd0 : column;

    initial for (int i = 0; i < 512; i++) lb_mem[i] = '0;

    always_ff @(posedge clk) begin
        if (in_valid)
            lb_q_int <= lb_mem[lb_raddr];
        lb_q <= lb_q_int;
        if (valid_a2)
            lb_mem[addr_a2] <= lb_wdata;
    end

    // shift the rows: the near row moves up, the input row becomes the near row
    logic [FIELD_W-1:0] far_row [4], near_row [4];
    logic [31:0]        near_t, near_rl;
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            far_row[j] = lb_q[FIELD_W*j +: FIELD_W];
            near_row[j] = lb_q[4*FIELD_W + FIELD_W*j +: FIELD_W];
        end
        near_t = lb_q[8*FIELD_W +: 32];
        near_rl = lb_q[8*FIELD_W + 32 +: 32];
        for (int j = 0; j < 4; j++) begin
            lb_wdata[FIELD_W*j +: FIELD_W] = near_row[j];
            lb_wdata[4*FIELD_W + FIELD_W*j +: FIELD_W] = new_a2[j];
        end
        lb_wdata[8*FIELD_W +: 32] = t_a2;
        lb_wdata[8*FIELD_W + 32 +: 32] = rl_a2;
    end

    // ------------------------------------------------------------------
    // Vertical sums
    // ------------------------------------------------------------------

    logic               valid_b, first_b, last_b;
    logic signed [10:0] v1_b [4], v2_b [4];
    logic [9:0]         vn_b [4];
    logic [31:0]        t_b, rl_b;

    function automatic logic signed [10:0] d1_of(input logic [FIELD_W-1:0] f);
        return 11'(signed'(f[25:17]));
    endfunction
    function automatic logic signed [10:0] d2_of(input logic [FIELD_W-1:0] f);
        return 11'(signed'(f[16:8]));
    endfunction
    function automatic logic [9:0] n_of(input logic [FIELD_W-1:0] f);
        return 10'(f[7:0]);
    endfunction

    // The valid flag loads about 230 held registers, so the holding control gets a copy
    // of its own. Both are kept, or Yosys merges them.
    (* keep *) logic valid_b_copy;

    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst)
            valid_b <= 1'b0;
        else
            valid_b <= valid_a2 && emit_row;
    end

    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst)
            valid_b_copy <= 1'b0;
        else
            valid_b_copy <= valid_a2 && emit_row;
    end

    always_ff @(posedge clk) begin
        first_b <= first_a2;
        last_b <= last_a2;
        t_b <= near_t;
        rl_b <= near_rl;
        for (int j = 0; j < 4; j++) begin
            v1_b[j] <= d1_of(far_row[j]) + d1_of(near_row[j]) + d1_of(new_a2[j]);
            v2_b[j] <= d2_of(far_row[j]) + d2_of(near_row[j]) + d2_of(new_a2[j]);
            vn_b[j] <= n_of(far_row[j]) + n_of(near_row[j]) + n_of(new_a2[j]);
        end
    end

    // ------------------------------------------------------------------
    // Horizontal neighbours
    // ------------------------------------------------------------------

    // Each beat waits for the next one to learn its right neighbour. The last beat of a
    // row goes out on the following clock, which the registration always leaves idle.
    logic               held_valid, held_first, held_last;
    logic signed [10:0] held_v1 [4], held_v2 [4];
    logic [9:0]         held_vn [4];
    logic signed [10:0] held_left1, held_left2;
    logic [9:0]         held_leftn;
    logic [31:0]        held_t, held_rl;
    logic               emit;

    assign emit = held_valid && (valid_b_copy || held_last);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            held_valid <= 1'b0;
        else if (valid_b_copy)
            held_valid <= 1'b1;
        else if (emit)
            held_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (valid_b) begin
            held_first <= first_b;
            held_last <= last_b;
            for (int j = 0; j < 4; j++) begin
                held_v1[j] <= v1_b[j];
                held_v2[j] <= v2_b[j];
                held_vn[j] <= vn_b[j];
            end
            held_t <= t_b;
            held_rl <= rl_b;
            held_left1 <= first_b ? v1_b[0] : held_v1[3];
            held_left2 <= first_b ? v2_b[0] : held_v2[3];
            held_leftn <= first_b ? vn_b[0] : held_vn[3];
        end
    end

    logic               valid_e, first_e, last_e, parity_e, wvalid_e, winsp_e;
    logic signed [10:0] e_left1 [4], e_mid1 [4], e_right1 [4];
    logic signed [10:0] e_left2 [4], e_mid2 [4], e_right2 [4];
    logic [9:0]         e_leftn [4], e_midn [4], e_rightn [4];
    logic [31:0]        t_e, rl_e;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            valid_e <= 1'b0;
        else
            valid_e <= emit;
    end

    always_ff @(posedge clk) begin
        first_e <= held_first;
        last_e <= held_last;
        parity_e <= emit_parity;
        wvalid_e <= window_valid;
        winsp_e <= window_inspected;
        t_e <= held_t;
        rl_e <= held_rl;
        for (int j = 0; j < 4; j++) begin
            e_mid1[j] <= held_v1[j];
            e_mid2[j] <= held_v2[j];
            e_midn[j] <= held_vn[j];
            e_left1[j] <= j == 0 ? held_left1 : held_v1[j-1];
            e_left2[j] <= j == 0 ? held_left2 : held_v2[j-1];
            e_leftn[j] <= j == 0 ? held_leftn : held_vn[j-1];
            if (j == 3) begin
                e_right1[j] <= held_last ? held_v1[3] : v1_b[0];
                e_right2[j] <= held_last ? held_v2[3] : v2_b[0];
                e_rightn[j] <= held_last ? held_vn[3] : vn_b[0];
            end else begin
                e_right1[j] <= held_v1[j+1];
                e_right2[j] <= held_v2[j+1];
                e_rightn[j] <= held_vn[j+1];
            end
        end
    end

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    logic [3:0] lane_valid;
    logic [11:0] lane_strength [4], lane_n [4];

    for (genvar j = 0; j < 4; j++) begin : g_lane
        compare_lane #(.REGION_BITS(REGION_BITS)) lane (
            .clk             (clk),
            .in_valid        (valid_e),
            .left_d1         (e_left1[j]),
            .centre_d1       (e_mid1[j]),
            .right_d1        (e_right1[j]),
            .left_d2         (e_left2[j]),
            .centre_d2       (e_mid2[j]),
            .right_d2        (e_right2[j]),
            .left_n          (e_leftn[j]),
            .centre_n        (e_midn[j]),
            .right_n         (e_rightn[j]),
            .centre_t        (t_e[8*j +: 8]),
            .window_valid    (wvalid_e),
            .window_inspected(winsp_e),
            .gain_table      (gain_table),
            .floor_table     (floor_table),
            .out_valid       (lane_valid[j]),
            .out_defect      (out_defect[j]),
            .out_suppressed  (out_suppressed[j]),
            .out_bright      (out_bright[j]),
            .out_strength    (lane_strength[j]),
            .out_n           (lane_n[j])
        );
        assign out_strength[12*j +: 12] = lane_strength[j];
        assign out_n[12*j +: 12] = lane_n[j];
    end

    // align markers and pixels with the lanes
    logic [31:0] t_pipe [4], rl_pipe [4];
    logic [3:0]  first_pipe, last_pipe, parity_pipe;

    always_ff @(posedge clk) begin
        t_pipe[0] <= t_e;
        rl_pipe[0] <= rl_e;
        for (int i = 1; i < 4; i++) begin
            t_pipe[i] <= t_pipe[i-1];
            rl_pipe[i] <= rl_pipe[i-1];
        end
        first_pipe <= {first_pipe[2:0], first_e};
        last_pipe <= {last_pipe[2:0], last_e};
        parity_pipe <= {parity_pipe[2:0], parity_e};
    end

    assign out_valid = lane_valid[0] && !rst;
    assign out_first = first_pipe[3];
    assign out_last = last_pipe[3];
    assign out_info = emit_info[parity_pipe[3]];
    assign out_t = t_pipe[3];
    assign out_rl = rl_pipe[3];

endmodule
