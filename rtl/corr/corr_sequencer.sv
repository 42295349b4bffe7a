// Correlator line sequencer

module corr_sequencer (
    input  logic         clk,
    input  logic         rst,
    input  logic         enable,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [118:0] desc_data,

    output logic         seam_valid,
    input  logic         seam_taken,
    output logic         die_valid,
    input  logic         die_taken,

    output logic         record_has_data,
    output logic         record_is_line,
    output logic         record_end,
    output logic         record_measure,
    output logic         record_candidate,
    output logic         record_usable,
    output logic         record_previous,
    output logic [15:0]  record_swath,
    output logic [15:0]  record_block,
    output logic [19:0]  record_row,
    output logic [15:0]  record_test_row,
    output logic [6:0]   record_tx,
    output logic [8:0]   record_ty,
    output logic [13:0]  record_seam_minimum,
    output logic [13:0]  record_die_minimum,

    output logic         line_seen,
    output logic         active,
    output logic         skip
);

    // descriptor fields
    logic [15:0] d_swath, d_block, d_test_row;
    logic [19:0] d_row;
    logic [6:0]  d_tx;
    logic [8:0]  d_ty;
    logic [13:0] d_seam_minimum, d_die_minimum;
    logic        d_first, d_last, d_lost, d_good, d_die_line, d_usable, d_previous;
    logic [118:0] held;

    assign {d_previous, d_usable, d_die_line, d_good, d_lost, d_last, d_first, d_die_minimum, d_seam_minimum,
            d_ty, d_tx, d_test_row, d_block, d_row, d_swath} = held;

    typedef enum logic [1:0] {S_IDLE, S_LINE, S_WAIT} state_t;
    state_t state, after_wait;

    logic [15:0] swath;
    logic        swath_open;
    logic        ended;
    logic        waiting_first;
    logic [15:0] skip_swath, skip_block;
    logic        new_swath;
    logic        skip_now;

    assign desc_ready = state == S_IDLE && !rst;
    assign new_swath = d_first || !swath_open || d_swath != swath;
    assign active = swath_open && !ended;

    // After a reset the block in progress is skipped, because its start was lost.
    always_comb begin
        skip_now = skip;
        if (waiting_first)
            skip_now = !d_first;
        else if (skip && (d_first || d_swath != skip_swath || d_block != skip_block))
            skip_now = 1'b0;
    end

    always_ff @(posedge clk) begin
        line_seen <= 1'b0;
        if (rst) begin
            state <= S_IDLE;
            seam_valid <= 1'b0;
            die_valid <= 1'b0;
            swath_open <= 1'b0;
            ended <= 1'b0;
            skip <= 1'b1;
            waiting_first <= 1'b1;
        end else begin
            if (seam_taken)
                seam_valid <= 1'b0;
            if (die_taken)
                die_valid <= 1'b0;

            case (state)
                S_IDLE: if (desc_valid) begin
                    held <= desc_data;
                    line_seen <= 1'b1;
                    state <= S_LINE;
                end

                S_LINE: begin
                    // end the swath before when this line starts another
                    if (new_swath && swath_open && !ended) begin
                        record_has_data <= 1'b0;
                        record_is_line <= 1'b0;
                        record_end <= 1'b1;
                        record_measure <= 1'b0;
                        record_candidate <= 1'b0;
                        ended <= 1'b1;
                        seam_valid <= 1'b1;
                        die_valid <= 1'b1;
                        after_wait <= S_LINE;
                        state <= S_WAIT;
                    end else begin
                        if (new_swath) begin
                            swath_open <= 1'b1;
                            swath <= d_swath;
                        end
                        if (waiting_first || skip) begin
                            skip_swath <= d_swath;
                            skip_block <= d_block;
                        end
                        waiting_first <= 1'b0;
                        skip <= skip_now;

                        // lines after a loss or after the last line only drain their data
                        record_has_data <= 1'b1;
                        record_is_line <= (new_swath || !ended) && !d_lost;
                        record_end <= (new_swath || !ended) && (d_lost || d_last);
                        record_measure <= enable && !skip_now && d_good;
                        record_candidate <= enable && !skip_now && d_good && d_die_line;
                        ended <= (new_swath ? 1'b0 : ended) || d_lost || d_last;
                        seam_valid <= 1'b1;
                        die_valid <= 1'b1;
                        after_wait <= S_IDLE;
                        state <= S_WAIT;
                    end
                    record_usable <= d_usable;
                    record_previous <= d_previous;
                    record_swath <= d_swath;
                    record_block <= d_block;
                    record_row <= d_row;
                    record_test_row <= d_test_row;
                    record_tx <= d_tx;
                    record_ty <= d_ty;
                    record_seam_minimum <= d_seam_minimum;
                    record_die_minimum <= d_die_minimum;
                end

                S_WAIT: if ((!seam_valid || seam_taken) && (!die_valid || die_taken))
                    state <= after_wait;

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule
