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

    // px side: keep a crop only if all of it fits, otherwise drop it whole
    logic [PW-1:0] write_position;
    logic [PW-1:0] committed;
    logic [PW-1:0] read_seen;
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

    assign crop_ready = !px_rst;
    assign take = crop_valid && crop_ready;
    assign first = beat == 8'd0;
    assign last = beat == 8'(BEATS - 1);

    // A crossing reset in mid-crop abandons the rest of that crop.
    assign keep_now = (first ? room : keep) && !crossing_reset;

    // The room is a cycle old and one more beat may have been written
    // meanwhile. Only this side fills the ring.
    always_ff @(posedge px_clk)
        room <= write_position - read_seen <= PW'(DEPTH - BEATS - 1);

    // The beat count follows the px framing through a crossing reset, which
    // only empties the ring.
    always_ff @(posedge px_clk) begin
        drop_now <= 1'b0;
        crop_kept <= 1'b0;
        if (px_rst) begin
            beat <= '0;
            keep <= 1'b0;
            write_position <= '0;
            committed <= '0;
        end else begin
            if (crossing_reset) begin
                write_position <= '0;
                committed <= '0;
            end
            if (take) begin
                beat <= last ? 8'd0 : beat + 1'b1;
                keep <= keep_now;
                drop_now <= (first || keep) && !keep_now;
                if (keep_now) begin
                    write_position <= write_position + 1'b1;
                    if (last) begin
                        committed <= write_position + 1'b1;
                        crop_kept <= 1'b1;
                    end
                end
            end
        end
    end

    // publish whole crops to eth_tx, take back its read position
    logic          head_push_ready;
    logic          head_pop_valid;
    logic [PW-1:0] head_pop;
    logic          head_eth_in_reset;
    logic          tail_push;
    logic          tail_push_ready;
    logic [PW-1:0] tail;
    logic          tail_pop_valid;
    logic [PW-1:0] tail_pop;
    logic          tail_px_in_reset;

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
        .wr_in_reset(),
        .rd_in_reset(tail_px_in_reset)
    );

    always_ff @(posedge px_clk) begin
        if (px_rst || crossing_reset || tail_px_in_reset)
            read_seen <= '0;
        else if (tail_pop_valid)
            read_seen <= tail_pop;
    end

    // Crops in the ring when the crossing resets never reach the host. Count
    // them with the drops, one pulse every eight clocks, so that each one
    // crosses to eth_tx as its own toggle.
    logic [3:0] queued;
    logic [7:0] drops_due;
    logic [2:0] spacing;
    logic       tail_returned;
    logic       send_drop;

    // pulses wait for the crossing, so that eth_tx counts them too
    assign tail_returned = tail_pop_valid && !crossing_reset;
    assign send_drop = spacing == '0 && drops_due != '0 && !crossing_reset;

    always_ff @(posedge px_clk) begin
        crop_dropped <= 1'b0;
        if (px_rst) begin
            queued <= '0;
            drops_due <= '0;
            spacing <= '0;
        end else begin
            if (crossing_reset)
                queued <= '0;
            else
                queued <= queued + 4'(crop_kept) - 4'(tail_returned);

            spacing <= spacing - 3'(spacing != '0);
            if (send_drop) begin
                crop_dropped <= 1'b1;
                spacing <= '1;
            end
            drops_due <= drops_due + 8'(drop_now) - 8'(send_drop)
                         + (crossing_reset ? 8'(queued) + 8'(crop_kept) : 8'd0);
        end
    end

    // The head queue holds more entries than the ring holds crops, so a
    // push always finds room.
    logic unused_ready;

    assign unused_ready = head_push_ready;

    // eth side: read one crop at a time into a four-word queue, through one
    // register after the block's output register
    logic [PW-1:0] head;
    logic [PW-1:0] read_position;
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

    always_ff @(posedge eth_clk) begin
        tail_push <= 1'b0;
        if (eth_rst || head_eth_in_reset) begin
            head <= '0;
            read_position <= '0;
            tail <= '0;
            remaining <= '0;
            delivered <= '0;
            final_beat <= 1'b0;
            busy <= 1'b0;
            ending <= 1'b0;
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
            crop_available <= !busy && !ending && !crop_take && head != tail;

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
            // the MAC, so a crop cut off by a reset counts as lost. The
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

    // The tail queue takes one position per crop, far slower than it drains.
    logic unused_tail_ready;

    assign unused_tail_ready = tail_push_ready;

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
