// Offsets in effect, from the table or the correlator

module sched_offsets (
    input  logic         clk,
    input  logic         rst,

    input  logic         correlator,
    input  logic [15:0]  wait_clocks,

    // swath in progress and the earlier lag k in blocks
    input  logic         swath_start,
    input  logic [15:0]  swath,
    input  logic [15:0]  lag,

    // Bring the offsets up to the switch of block target. The first line of
    // a swath loads table entry 0 whatever the mode.
    input  logic         apply,
    input  logic         first,
    input  logic [15:0]  target,
    input  logic [15:0]  released_block,
    input  logic         released_any,
    output logic         busy,
    output logic [15:0]  effect_block,

    output logic signed [10:0] tx,
    output logic signed [12:0] ty,
    output logic signed [10:0] ex,
    output logic signed [12:0] ey,
    output logic signed [10:0] sx,
    output logic signed [12:0] sy,

    // offsets and seam tables in the registers, one clock behind the index
    output logic [3:0]   offset_index,
    input  logic [47:0]  offset_entry,
    input  logic [23:0]  seam_entry,

    // block results of the correlator
    input  logic         result_valid,
    output logic         result_ready,
    input  logic [73:0]  result_data,

    output logic         event_result,
    output logic         event_late
);

    // Results are taken into a register with their swath compared, and
    // stored a clock later. A result taken in the clock of a swath start
    // belongs to the swath before and is dropped.
    logic        held_valid, held_match;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            held_valid <= 1'b0;
        else
            held_valid <= result_valid;
    end

    // result fields
    logic [15:0] result_swath, result_block;
    logic        result_die, result_seam;
    logic [10:0] result_tx;
    logic [12:0] result_ty;
    logic [7:0]  result_sx, result_sy;
    logic [57:0] held_data;
    assign result_swath = result_data[15:0];
    assign {result_sy, result_sx, result_seam, result_ty, result_tx, result_die, result_block} = held_data;

    always_ff @(posedge clk) begin
        held_data <= result_data[73:16];
        held_match <= result_swath == swath && !swath_start;
    end

    // Results of the last 32 blocks of the swath. An entry is known by its
    // arrival flag and the upper bits of its block number.
    (* ram_style = "block" *) logic [52:0] history [32];
    logic [31:0] arrived;
    logic        result_take;

    assign result_ready = !rst;
    assign result_take = held_valid && held_match;

    always_ff @(posedge clk) begin
        if (result_take)
            history[result_block[4:0]] <= {result_block[15:5], result_die, result_tx, result_ty,
                                           result_seam, result_sx, result_sy};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            arrived <= '0;
        else if (swath_start)
            arrived <= '0;
        else if (result_take)
            arrived[result_block[4:0]] <= 1'b1;
    end

    assign event_result = result_take;

    // entry read by the switch
    logic [15:0] read_block;
    logic [52:0] entry_held, entry_read;
    logic [41:0] entry;
    logic        known_read, known_held;
    logic        entry_valid, entry_die, entry_seam;
    logic [10:0] entry_tx;
    logic [12:0] entry_ty;
    logic [7:0]  entry_sx, entry_sy;

    // The block RAM's output goes through a second register, because its
    // clock-to-output alone takes most of a clock, and the entry's block is
    // checked into a third.
    logic [10:0] held_tag;
    assign held_tag = entry_held[52:42];

    always_ff @(posedge clk) begin
        entry_read <= history[read_block[4:0]];
        entry_held <= entry_read;
        entry <= entry_held[41:0];
        known_read <= arrived[read_block[4:0]];
        known_held <= known_read;
        entry_valid <= known_held && held_tag == read_block[15:5];
    end
    assign {entry_die, entry_tx, entry_ty, entry_seam, entry_sx, entry_sy} = entry;

    // The compares of the wait and the switch are registered. Their blocks
    // stand still from the read of an entry on, and no line is released
    // while the scheduler waits for the offsets.
    logic released_before, at_target;
    always_ff @(posedge clk) begin
        released_before <= !released_any || released_block < read_block;
        at_target <= effect_block == target;
    end

    typedef enum logic [3:0] {
        O_IDLE,
        O_TABLE,
        O_TABLE_TAKE,
        O_WAIT_READ,
        O_WAIT_SETTLE,
        O_WAIT_CHECK,
        O_WAIT,
        O_LIVE,
        O_EARLIER_READ,
        O_EARLIER_SETTLE,
        O_EARLIER_CHECK,
        O_EARLIER
    } ostate_t;

    ostate_t     ostate;
    logic [15:0] wait_left;
    logic        lag_reached;
    assign busy = ostate != O_IDLE || apply;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ostate <= O_IDLE;
            effect_block <= '0;
            read_block <= '0;
            wait_left <= '0;
            lag_reached <= 1'b0;
            offset_index <= '0;
            tx <= '0;
            ty <= '0;
            ex <= '0;
            ey <= '0;
            sx <= '0;
            sy <= '0;
            event_late <= 1'b0;
        end else begin
            event_late <= 1'b0;
            case (ostate)
                O_IDLE: begin
                    if (apply) begin
                        if (first || !correlator) begin
                            effect_block <= first ? 16'd0 : target;
                            offset_index <= first ? 4'd0 : target[3:0];
                            ostate <= O_TABLE;
                        end else begin
                            effect_block <= effect_block + 1'b1;
                            read_block <= effect_block;
                            wait_left <= wait_clocks;
                            ostate <= O_WAIT_READ;
                        end
                    end
                end

                // table entry and seam entry of the block
                O_TABLE: ostate <= O_TABLE_TAKE;

                O_TABLE_TAKE: begin
                    {ey, ex, ty, tx} <= offset_entry;
                    sy <= seam_entry[23:11];
                    sx <= seam_entry[10:0];
                    ostate <= O_IDLE;
                end

                // the history entry follows its address a clock later
                O_WAIT_READ: ostate <= O_WAIT_SETTLE;

                O_WAIT_SETTLE: ostate <= O_WAIT_CHECK;

                O_WAIT_CHECK: ostate <= O_WAIT;

                // Wait for the result of block c - 1, unless no line of that
                // block was released, and give up after wait_clocks.
                O_WAIT: begin
                    if (entry_valid || released_before) begin
                        ostate <= O_LIVE;
                    end else if (wait_left == 16'd0) begin
                        event_late <= 1'b1;
                        ostate <= O_LIVE;
                    end else begin
                        wait_left <= wait_left - 1'b1;
                    end
                end

                // TX, TY and the seam from block c - 1
                O_LIVE: begin
                    if (entry_valid && entry_die) begin
                        tx <= entry_tx;
                        ty <= entry_ty;
                    end
                    if (entry_valid && entry_seam) begin
                        sx <= 11'(signed'(entry_sx));
                        sy <= 13'(signed'(entry_sy));
                    end
                    read_block <= effect_block - lag;
                    lag_reached <= effect_block >= lag;
                    ostate <= O_EARLIER_READ;
                end

                O_EARLIER_READ: ostate <= O_EARLIER_SETTLE;

                O_EARLIER_SETTLE: ostate <= O_EARLIER_CHECK;

                O_EARLIER_CHECK: ostate <= O_EARLIER;

                // EX and EY from block c - k, measured while the test die was live
                O_EARLIER: begin
                    if (lag_reached && entry_valid && entry_die) begin
                        ex <= entry_tx;
                        ey <= entry_ty;
                    end
                    if (at_target) begin
                        ostate <= O_IDLE;
                    end else begin
                        effect_block <= effect_block + 1'b1;
                        read_block <= effect_block;
                        wait_left <= wait_clocks;
                        ostate <= O_WAIT_READ;
                    end
                end

                default: ostate <= O_IDLE;
            endcase
        end
    end

endmodule
