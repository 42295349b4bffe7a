// Ring write completions and the map repair after a mem reset

module sched_completions (
    input  logic         clk,
    input  logic         rst,

    // ring write queued, one per released line
    input  logic         release_write,
    input  logic [16:0]  release_slot,
    input  logic [7:0]   release_targets,
    output logic [3:0]   release_sequence,
    output logic         full,

    // completion beats of the other response channels
    input  logic [7:0]   done_valid,
    input  logic [63:0]  done_tag,

    // a mem reset has dropped every transfer in flight
    input  logic         cut,
    input  logic         cut_next,
    output logic         walking,
    output logic         walking_next,
    output logic         walk_write,
    output logic [16:0]  walk_slot,
    output logic         event_lost
);

    // One entry per ring write, with its slot. A released line holds a line
    // buffer until its data has left, and then waits in at most five lines
    // of a controller's write FIFO, so sixteen entries are seldom all in
    // use, and a full table holds the release.
    logic [16:0] slots [16];
    logic [15:0] entry_odd;
    logic [3:0]  newest, oldest;

    assign release_sequence = newest;
    assign full = 4'(newest + 1'b1) == oldest;

    always_ff @(posedge clk) begin
        if (release_write) begin
            slots[newest] <= release_slot;
            entry_odd[newest] <= release_slot[0];
        end
    end

    // Register the completions before they meet the table, because the
    // response channels arrive from the controllers at the chip edges.
    logic [7:0] done_r;
    logic [3:0] done_entry [8];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            done_r <= '0;
            for (int k = 0; k < 8; k++)
                done_entry[k] <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                done_r[k] <= done_valid[k] && done_tag[8*k+4 +: 4] == 4'b1000;
                done_entry[k] <= done_tag[8*k +: 4];
            end
        end
    end

    // A controller completes its writes in command order, so the last entry
    // that it completed tells which entries of the table it still owes. Its
    // mark is dropped when that entry retires, so an old mark is never taken
    // for an entry sixteen writes later.
    logic [3:0] last_done [8];
    logic [7:0] marked;

    function automatic logic [7:0] targets(input logic odd);
        return odd ? 8'b1010_1111 : 8'b0101_1111;
    endfunction

    // The walk and the retiring never look at an entry in the same clock.
    // Whether the entry looked at is still owed is worked out over two
    // registers, each controller's completion first, so it is judged two
    // clocks after the look. An entry only stops being owed while it waits,
    // so the retiring skips two clocks after each change of look, and the
    // walk takes the judgement two clocks after it reads the entry.
    logic       walk_active, walk_read, walk_read_late, look_odd, looked_once, looked_steady;
    logic [3:0] walk_entry, look;
    logic [1:0] walk_tail;
    logic [7:0] covered;
    logic       owed;
    logic [16:0] walk_slot_read;
    assign look = walk_active ? walk_entry : oldest;

    logic retire;
    assign retire = !walk_active && looked_steady && oldest != newest && !owed;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++)
            covered[k] <= marked[k] && 4'(last_done[k] - look) < 4'(newest - look);
        look_odd <= entry_odd[look];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            marked <= '0;
            for (int k = 0; k < 8; k++)
                last_done[k] <= '0;
            newest <= '0;
            oldest <= '0;
            walk_active <= 1'b0;
            walk_entry <= '0;
            walk_tail <= '0;
            walk_read <= 1'b0;
            walk_read_late <= 1'b0;
            owed <= 1'b1;
            looked_once <= 1'b0;
            looked_steady <= 1'b0;
            walk_slot_read <= '0;
            walk_slot <= '0;
        end else begin
            walk_read <= 1'b0;
            walk_read_late <= walk_read;
            walk_slot <= walk_slot_read;
            owed <= (~covered & targets(look_odd)) != 8'd0;
            looked_once <= !walk_active && !retire;
            looked_steady <= looked_once && !walk_active && !retire;

            if (release_write)
                newest <= newest + 1'b1;

            // retire completed entries in order
            if (retire) begin
                oldest <= oldest + 1'b1;
                for (int k = 0; k < 8; k++)
                    if (last_done[k] == oldest)
                        marked[k] <= 1'b0;
            end

            // each controller moves its own mark
            for (int k = 0; k < 8; k++) begin
                if (done_r[k]) begin
                    last_done[k] <= done_entry[k];
                    marked[k] <= 1'b1;
                end
            end

            // Walk from the oldest entry to the newest, one a clock, and
            // forget every entry once the map writes are out.
            if (cut && !walk_active) begin
                walk_active <= 1'b1;
                walk_entry <= oldest;
                walk_tail <= 2'd0;
            end else if (walk_active) begin
                if (walk_entry != newest) begin
                    walk_read <= 1'b1;
                    walk_slot_read <= slots[walk_entry];
                    walk_entry <= walk_entry + 1'b1;
                end else if (walk_tail != 2'd3) begin
                    walk_tail <= walk_tail + 1'b1;
                end else begin
                    walk_active <= 1'b0;
                    oldest <= newest;
                    marked <= '0;
                end
            end
        end
    end

`ifndef SYNTHESIS
    // check that each controller completes its ring writes in order
    always @(posedge clk or posedge rst) begin
        if (!rst) begin
            for (int k = 0; k < 8; k++) begin
                if (done_r[k] && 4'(done_entry[k] - oldest) >= 4'(newest - oldest))
                    $error("ring write completion outside the table: controller %0d, entry %0d", k, done_entry[k]);
                else if (done_r[k] && marked[k] && 4'(done_entry[k] - oldest) <= 4'(last_done[k] - oldest)
                         && 4'(last_done[k] - oldest) < 4'(newest - oldest))
                    $error("ring write completed out of order: controller %0d, entry %0d", k, done_entry[k]);
            end
        end
    end
`endif

    assign walking = walk_active || cut;
    // The tail only counts once every entry has been read, and no line is
    // released during the walk, so the count alone tells its last clock.
    assign walking_next = cut_next || (walk_active ? walk_tail != 2'd3 : cut);
    assign walk_write = walk_read_late && owed;
    assign event_lost = walk_write;

    // The targets follow from each entry's slot parity.
    logic unused_targets;
    assign unused_targets = ^release_targets;

endmodule
