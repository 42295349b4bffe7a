// Crop queue from px to eth_tx

module crop_queue #(
    parameter int DEPTH_LOG2 = 10
) (
    // px side, 131 beats per crop
    input  logic        px_clk,
    input  logic        px_rst,
    input  logic        crop_valid,
    output logic        crop_ready,
    input  logic [31:0] crop_data,
    input  logic        crop_granted,
    input  logic        crop_withdrawn,
    output logic        crop_dropped,

    // eth_tx side
    input  logic        eth_clk,
    input  logic        eth_rst,
    output logic        crop_available,
    input  logic        crop_take,
    input  logic        crop_sent,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,
    output logic        drop_event,
    output logic        kept_event
);

    localparam int BEATS = 131;
    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int CROPS_LOG2 = $clog2(DEPTH / BEATS + 1);
    localparam int PW = DEPTH_LOG2 + 1;

    if (DEPTH_LOG2 < 9 || DEPTH_LOG2 > 11) begin : size_check
        $error("crop_queue: the ring holds 512 to 2,048 words");
    end

    // A ring of words in block RAM. Only whole crops cross: px publishes
    // its write position after the last beat of a crop, eth_tx publishes
    // its read position after the last word, each through a small queue.
    // The positions carry on through every reset, so that after a crossing
    // reset px learns from the read position how many crops were lost.
    /* verilator lint_off PROCASSINIT */
    logic [PW-1:0] write_position = '0;
    logic [PW-1:0] committed = '0;
    logic [PW-1:0] read_seen = '0;
    /* verilator lint_on PROCASSINIT */
    logic [7:0]    beat;
    logic          keep;
    logic          keep_now;
    logic          room;
    logic          take;
    logic          first;
    logic          last;
    logic          crossing_reset;
    logic          crop_kept;
    logic          drop_now;
    logic          settled;
    logic          emptying;
    logic          empty_step;
    logic          tail_pop_valid;
    logic [PW-1:0] tail_pop;
    logic          tail_px_in_reset;

    assign crop_ready = !px_rst;
    assign take = crop_valid && crop_ready;
    assign first = beat == 8'd0;
    assign last = beat == 8'(BEATS - 1);

    // A crossing reset in mid-crop abandons the rest of that crop.
    assign keep_now = (first ? room : keep) && !crossing_reset;

    // The room is a cycle old and one more beat may have been written
    // meanwhile. Only this side fills the ring.
    always_ff @(posedge px_clk)
        room <= settled && write_position - read_seen <= PW'(DEPTH - BEATS - 1);

    // After a crossing reset the ring takes no crop until eth_tx has
    // reported where it stopped reading, because the crop it was sending
    // goes out whole. The crops between that point and the last whole crop
    // are then dropped and counted, one a clock.
    assign empty_step = emptying && !px_rst && committed != read_seen;

    always_ff @(posedge px_clk) begin
        if (px_rst || crossing_reset || tail_px_in_reset) begin
            settled <= 1'b0;
            emptying <= 1'b0;
        end else if (!settled) begin
            if (tail_pop_valid) begin
                emptying <= 1'b1;
            end else if (emptying && !empty_step) begin
                emptying <= 1'b0;
                settled <= 1'b1;
            end
        end
    end

    always_ff @(posedge px_clk)
        if (tail_pop_valid)
            read_seen <= tail_pop;

    // The beat count follows the px framing through a crossing reset. A
    // crop cut by either reset after its first beat was kept is dropped.
    always_ff @(posedge px_clk) begin
        drop_now <= 1'b0;
        crop_kept <= 1'b0;
        if (px_rst || crossing_reset) begin
            drop_now <= first ? take : keep;
            keep <= 1'b0;
        end else if (take) begin
            keep <= keep_now;
            drop_now <= first && !keep_now;
        end
        if (px_rst)
            beat <= '0;
        else if (take)
            beat <= last ? 8'd0 : beat + 1'b1;

        if (!settled)
            write_position <= committed;
        else if (take && keep_now)
            write_position <= write_position + 1'b1;

        if (empty_step) begin
            committed <= committed - PW'(BEATS);
        end else if (take && keep_now && last) begin
            committed <= write_position + 1'b1;
            crop_kept <= 1'b1;
        end
    end

    // publish whole crops to eth_tx, take back its read position
    logic          head_push_ready;
    logic          head_pop_valid;
    logic [PW-1:0] head_pop;
    logic          head_eth_in_reset;
    logic          tail_push;
    logic          tail_push_ready;
    logic          tail_eth_in_reset;
    /* verilator lint_off PROCASSINIT */
    logic [PW-1:0] tail = '0;
    /* verilator lint_on PROCASSINIT */

    async_fifo #(.WIDTH(PW), .DEPTH_LOG2(CROPS_LOG2)) head_fifo (
        .wr_clk     (px_clk),
        .wr_rst_req (px_rst),
        .wr_valid   (crop_kept),
        .wr_ready   (head_push_ready),
        .wr_data    (committed),
        .wr_level   (),
        .rd_clk     (eth_clk),
        .rd_rst_req (eth_rst),
        .rd_valid   (head_pop_valid),
        .rd_ready   (1'b1),
        .rd_data    (head_pop),
        .rd_level   (),
        .wr_in_reset(crossing_reset),
        .rd_in_reset(head_eth_in_reset)
    );

    async_fifo #(.WIDTH(PW), .DEPTH_LOG2(1)) tail_fifo (
        .wr_clk     (eth_clk),
        .wr_rst_req (eth_rst),
        .wr_valid   (tail_push),
        .wr_ready   (tail_push_ready),
        .wr_data    (tail),
        .wr_level   (),
        .rd_clk     (px_clk),
        .rd_rst_req (px_rst),
        .rd_valid   (tail_pop_valid),
        .rd_ready   (1'b1),
        .rd_data    (tail_pop),
        .rd_level   (),
        .wr_in_reset(tail_eth_in_reset),
        .rd_in_reset(tail_px_in_reset)
    );

    // Crops dropped at the queue or lost to a reset cross to eth_tx one
    // pulse every eight clocks, so that each one is its own toggle. The
    // count survives the px reset, which is when most of it arises.
    /* verilator lint_off PROCASSINIT */
    logic [7:0] drops_due = '0;
    logic [2:0] spacing = '0;
    logic [5:0] granted = '0;
    /* verilator lint_on PROCASSINIT */
    logic       send_drop;
    logic [5:0] lost;

    // pulses wait for the crossing, so that eth_tx counts them too
    assign send_drop = spacing == '0 && drops_due != '0 && !crossing_reset;

    // Granted crops that have not reached the queue die with the
    // extraction in a px reset, so they are counted here.
    assign lost = px_rst ? granted : 6'(empty_step);

    always_ff @(posedge px_clk) begin
        crop_dropped <= 1'b0;
        if (px_rst)
            granted <= '0;
        else
            granted <= granted + 6'(crop_granted) - 6'(take && first) - 6'(crop_withdrawn);

        spacing <= spacing - 3'(spacing != '0);
        if (send_drop) begin
            crop_dropped <= 1'b1;
            spacing <= '1;
        end
        drops_due <= drops_due + 8'(lost) + 8'(drop_now) - 8'(send_drop);
    end

`ifndef SYNTHESIS
    always @(posedge px_clk)
        if (take && first && granted == '0 && !crop_granted)
            $error("%m: a crop arrived that the extraction had not granted");
`endif

    // The head queue holds more entries than the ring holds crops, so a
    // push always finds room.
    logic unused_ready;

    assign unused_ready = head_push_ready;

    // eth side: read one crop at a time into a four-word queue, through one
    // register after the block's output register
    /* verilator lint_off PROCASSINIT */
    logic [PW-1:0] read_position = '0;
    /* verilator lint_on PROCASSINIT */
    logic [PW-1:0] head;
    logic [7:0]    remaining;
    logic [7:0]    delivered;
    logic          final_beat;
    logic [2:0]    occupied;
    logic          issue;
    logic          ram_valid;
    logic          near_valid;
    logic          read_valid;
    logic [31:0]   ram_out;
    logic [31:0]   read_data;
    logic [31:0]   queue [4];
    logic [1:0]    queue_write;
    logic [1:0]    queue_read;
    logic [2:0]    queue_count;
    logic          pop;
    logic          busy;
    logic          ending;
    logic          report;

    assign issue = remaining != '0 && occupied <= 3'd2;
    assign word_valid = queue_count != '0;
    assign word_data = queue[queue_read];
    assign pop = word_valid && word_ready;

    block_ram #(.DEPTH_LOG2(DEPTH_LOG2)) ram (
        .write_clk    (px_clk),
        .write_enable (take && keep_now),
        .write_address(write_position[DEPTH_LOG2-1:0]),
        .write_data   (crop_data),
        .read_clk     (eth_clk),
        .read_enable  (issue),
        .read_address (read_position[DEPTH_LOG2-1:0]),
        .read_data    (ram_out)
    );

    always_ff @(posedge eth_clk) begin
        read_data <= ram_out;
        if (read_valid)
            queue[queue_write] <= read_data;
    end

    // A crossing reset alone leaves the crop being sent to finish, because
    // px writes nothing into the ring until it has the report.
    always_ff @(posedge eth_clk) begin
        tail_push <= 1'b0;
        if (eth_rst) begin
            read_position <= tail;
            remaining <= '0;
            delivered <= '0;
            final_beat <= 1'b0;
            busy <= 1'b0;
            ending <= 1'b0;
            report <= 1'b1;
            crop_available <= 1'b0;
            occupied <= '0;
            ram_valid <= 1'b0;
            near_valid <= 1'b0;
            read_valid <= 1'b0;
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (head_pop_valid)
                head <= head_pop;
            crop_available <= !busy && !ending && !crop_take && !report && head != tail;

            if (crop_take && !busy) begin
                busy <= 1'b1;
                remaining <= 8'(BEATS);
                delivered <= '0;
                final_beat <= 1'b0;
            end else if (issue) begin
                remaining <= remaining - 1'b1;
            end
            if (issue)
                read_position <= read_position + 1'b1;

            // Hand a crop's place back to px only once its frame has left
            // the MAC, so a crop cut off by an eth reset counts as lost. The
            // last beat is flagged a beat ahead.
            if (pop) begin
                delivered <= delivered + 1'b1;
                final_beat <= delivered == 8'(BEATS - 2);
                if (final_beat) begin
                    busy <= 1'b0;
                    ending <= 1'b1;
                end
            end
            if (ending && crop_sent) begin
                ending <= 1'b0;
                tail <= tail + PW'(BEATS);
                tail_push <= !report;
            end

            // report the read position once the crossing is back
            if (head_eth_in_reset || tail_eth_in_reset) begin
                report <= 1'b1;
            end else if (report && !busy && !ending && !crop_take && tail_push_ready) begin
                report <= 1'b0;
                head <= tail;
                tail_push <= 1'b1;
            end

            ram_valid <= issue;
            near_valid <= ram_valid;
            read_valid <= near_valid;
            if (read_valid)
                queue_write <= queue_write + 1'b1;
            if (pop)
                queue_read <= queue_read + 1'b1;
            queue_count <= queue_count + {2'd0, read_valid} - {2'd0, pop};
            occupied <= occupied + {2'd0, issue} - {2'd0, pop};
        end
    end

    event_toggle drop_cross (
        .source_clk  (px_clk),
        .source_event(crop_dropped),
        .target_clk  (eth_clk),
        .target_rst  (eth_rst),
        .target_event(drop_event)
    );

    event_toggle kept_cross (
        .source_clk  (px_clk),
        .source_event(crop_kept),
        .target_clk  (eth_clk),
        .target_rst  (eth_rst),
        .target_event(kept_event)
    );

endmodule
