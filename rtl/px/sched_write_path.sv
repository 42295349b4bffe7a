// Released line to the registration and the controllers' write data

module sched_write_path (
    input  logic         clk,
    input  logic         rst,

    // write commands in the order the scheduler issues them, and a mem
    // reset that drops them all
    input  logic         issue,
    input  logic [7:0]   issue_targets,
    input  logic         issue_aux,
    input  logic         cut,

    // released line in die column order
    input  logic         stream_valid,
    output logic         stream_ready,
    input  logic [31:0]  stream_data,
    input  logic [2:0]   stream_target,
    input  logic         stream_chunk_last,

    // write data of lines whose commands a mem reset dropped
    input  logic         skip,

    // live row of the registration and of the correlator
    output logic         live_valid,
    input  logic         live_ready,
    output logic [31:0]  live_data,
    output logic         corr_live_valid,
    input  logic         corr_live_ready,

    // write data of the record log (controllers 0 to 3) and of the strip
    // (controllers 4 to 7)
    input  logic         low_valid,
    output logic         low_ready,
    input  logic [1:0]   low_device,
    input  logic         low_last,
    input  logic [31:0]  low_data,
    input  logic         high_valid,
    output logic         high_ready,
    input  logic [1:0]   high_device,
    input  logic         high_last,
    input  logic [31:0]  high_data,

    // write data of controllers 0 to 7
    output logic [7:0]   mem_wr_valid,
    input  logic [7:0]   mem_wr_ready,
    output logic [255:0] mem_wr_data
);

    // Write order of each controller
    // A controller takes write data in the order of its write commands, so
    // every write command leaves a mark, ring or other, and the data of the
    // other sources waits for its mark to reach the head. Whether the head
    // is a ring or another mark is kept in registers, a clock behind the
    // pointers, so the handshakes do not wait for the mark RAM. A controller
    // whose queue changed in the clock before moves no data, which costs a
    // clock after the last beat of each write.
    logic [5:0] order_wr [8];
    logic [5:0] order_rd [8];
    logic [7:0] push, pop, ring_head, other_head, settled, push_targets;
    logic       push_any, push_aux;
    logic       order_clear;

    // Each command's marks are queued a clock after it is issued. Its data
    // cannot move before the mark has reached the head, and the marks keep
    // the order of the commands.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            push_any <= 1'b0;
        else
            push_any <= issue;
    end

    always_ff @(posedge clk) begin
        push_targets <= issue_targets;
        push_aux <= issue_aux;
    end

    for (genvar k = 0; k < 8; k++) begin : g_order
        logic marks [32];
        logic head_mark, filled;
        assign head_mark = marks[order_rd[k][4:0]];
        assign filled = order_wr[k] != order_rd[k];

        always_ff @(posedge clk) begin
            if (push[k])
                marks[order_wr[k][4:0]] <= push_aux;
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                ring_head[k] <= 1'b0;
                other_head[k] <= 1'b0;
                settled[k] <= 1'b0;
            end else begin
                ring_head[k] <= filled && !head_mark;
                other_head[k] <= filled && head_mark;
                settled[k] <= !cut && !order_clear && !push[k] && !pop[k];
            end
        end
    end

    // Both consumers of the line take each beat together with its write
    // data, because the line buffer has one read port.
    logic ring_room;
    assign ring_room = skip || (ring_head[stream_target] && settled[stream_target] && mem_wr_ready[stream_target]);
    assign live_valid = stream_valid && ring_room && corr_live_ready;
    assign corr_live_valid = stream_valid && ring_room && live_ready;
    assign live_data = stream_data;
    assign stream_ready = ring_room && live_ready && corr_live_ready;

    logic [2:0] low_target, high_target;
    assign low_target = {1'b0, low_device};
    assign high_target = {1'b1, high_device};
    assign low_ready = other_head[low_target] && settled[low_target] && mem_wr_ready[low_target];
    assign high_ready = other_head[high_target] && settled[high_target] && mem_wr_ready[high_target];

    // Each controller's moves are decoded from its own flags, so the beats
    // and pops need no selection by the source's controller.
    logic [7:0] ring_here, other_here, open_here;
    logic       ring_offer;
    assign ring_offer = stream_valid && !skip && live_ready && corr_live_ready;

    for (genvar k = 0; k < 8; k++) begin : g_moves
        assign open_here[k] = settled[k] && mem_wr_ready[k];
        assign ring_here[k] = ring_offer && stream_target == 3'(k) && ring_head[k] && open_here[k];
        if (k < 4) begin : g_low
            assign other_here[k] = low_valid && low_device == 2'(k) && other_head[k] && open_here[k];
            assign pop[k] = (ring_here[k] && stream_chunk_last) || (other_here[k] && low_last);
        end else begin : g_high
            assign other_here[k] = high_valid && high_device == 2'(k - 4) && other_head[k] && open_here[k];
            assign pop[k] = (ring_here[k] && stream_chunk_last) || (other_here[k] && high_last);
        end
        assign push[k] = push_any && push_targets[k];
        assign mem_wr_valid[k] = ring_here[k] || other_here[k];
        assign mem_wr_data[32*k +: 32] = !other_head[k] ? stream_data : k < 4 ? low_data : high_data;
    end

    // Clear the pointers synchronously, from the px reset until the clock
    // after it ends and in the clock after a cut, from a register of their
    // own that drives the flip-flops' clears directly. Nothing is queued or
    // moved in that clock, because the scheduler holds and every controller
    // is unsettled.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            order_clear <= 1'b1;
        else
            order_clear <= cut;
    end

    always_ff @(posedge clk) begin
        if (order_clear) begin
            for (int k = 0; k < 8; k++) begin
                order_wr[k] <= '0;
                order_rd[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (push[k])
                    order_wr[k] <= order_wr[k] + 1'b1;
                if (pop[k])
                    order_rd[k] <= order_rd[k] + 1'b1;
            end
        end
    end

endmodule
