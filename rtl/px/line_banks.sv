// Column-reversal line banks

module line_banks #(
    parameter int BUFFERS = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        link_rst,
    input  logic        swath_end,

    // pixel and descriptor FIFOs of the link receiver
    input  logic        pixel_valid,
    output logic        pixel_ready,
    input  logic [32:0] pixel_data,
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [95:0] desc_data,

    // oldest line with its descriptor, handled by the scheduler
    output logic        head_valid,
    output logic [95:0] head_desc,
    output logic        head_after_reset,
    input  logic        head_release,
    input  logic        head_drop,
    input  logic        head_parity,

    // released lines in die column order
    output logic        stream_valid,
    input  logic        stream_ready,
    output logic [31:0] stream_data,
    output logic [2:0]  stream_target,
    output logic [8:0]  stream_beat,
    output logic        stream_last,

    output logic [3:0]  buffers_used,
    output logic        partial_dropped
);

    localparam int BW = $clog2(BUFFERS);

    // buffer states
    logic [BUFFERS-1:0] used, has_desc, handed, mirrored, parity, after_reset;
    logic [95:0]        desc_mem [BUFFERS];

    // filling
    logic          fill_active;
    logic [BW-1:0] fill_buf, fill_next;
    logic [9:0]    fill_count;
    logic          word_first, word_take, word_write;
    logic [8:0]    word_addr;

    // The link reset drops the lines still without a descriptor in the
    // clock after it ends, so no word is taken in that clock either.
    logic link_held, link_start, link_end;
    assign link_start = link_rst && !link_held;
    assign link_end = link_held && !link_rst;

    // Whether the next buffer is free is registered. A buffer only frees
    // itself while it waits, and the flag is low in the clock after the
    // next buffer changes.
    logic next_free;
    assign word_first = pixel_data[32];
    assign pixel_ready = !rst && !link_rst && !link_held && (!word_first || next_free);
    assign word_take = pixel_valid && pixel_ready;
    assign word_write = word_take && (word_first || (fill_active && fill_count != 10'd512));
    assign word_addr = word_first ? 9'd0 : fill_count[8:0];

    // Descriptors pair with lines in arrival order. The room is registered
    // and low in the clock after each pairing. A buffer of the pairing
    // pointer only leaves use at the end of a link reset, which the ready
    // also waits for.
    // The lost descriptor that the link's px side sends for a reset can
    // find no line without a descriptor, when that line never left the
    // pixel FIFO. From the start of the reset to the next pairing, such a
    // descriptor takes the next buffer empty once it is free, and no line
    // starts while it waits, so a later line never carries it.
    logic [BW-1:0] pair_ptr;
    logic          pair_open, empty_open, reset_window, lost_waiting, desc_take;
    assign lost_waiting = reset_window && desc_valid && desc_data[80];
    assign desc_ready = (pair_open || empty_open) && !link_end;
    assign desc_take = desc_valid && desc_ready;

    // head of the scheduler
    // A descriptor can overtake the last words of its line, so a line is
    // handed on only once its buffer takes no more words. The head can come
    // round to a buffer that was released and still waits for the stream,
    // after dropped lines or a stream eight lines behind, so a buffer
    // handed on is never offered again.
    // The scheduler gets the head's valid from a register. A head only
    // stops being valid when the scheduler moves it on, so the register is
    // low in the clock after each move and the new head's valid follows.
    // The scheduler moves only a head that it has seen valid.
    logic [BW-1:0] head_ptr;
    logic          head_closed, head_ready, head_move;
    assign head_closed = !fill_active || fill_buf != head_ptr || fill_count == 10'd512
                         || !desc_mem[head_ptr][78];
    assign head_ready = used[head_ptr] && has_desc[head_ptr] && !handed[head_ptr] && head_closed;
    assign head_move = head_release || head_drop;
    assign head_desc = desc_mem[head_ptr];
    assign head_after_reset = after_reset[head_ptr];

    // The first descriptor paired after a link reset starts, or after a
    // request to end the swath (a record log overflow), is marked, and the
    // scheduler ends the open swath invalid at that line.
    logic reset_mark;

    // released lines waiting for the stream
    logic [BW-1:0] queue [BUFFERS];
    logic [BW:0]   queue_wr, queue_rd;

    // stream read side
    logic          reading;
    logic [BW-1:0] read_buf;
    logic [9:0]    read_count;
    logic          read_issue, read_done_line;
    logic [3:0]    out_count, in_flight;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            used <= '0;
            has_desc <= '0;
            handed <= '0;
            after_reset <= '0;
            reset_mark <= 1'b0;
            reset_window <= 1'b0;
            mirrored <= '0;
            parity <= '0;
            fill_active <= 1'b0;
            fill_buf <= '0;
            fill_next <= '0;
            next_free <= 1'b0;
            fill_count <= '0;
            pair_ptr <= '0;
            pair_open <= 1'b0;
            empty_open <= 1'b0;
            head_ptr <= '0;
            head_valid <= 1'b0;
            queue_wr <= '0;
            partial_dropped <= 1'b0;
            link_held <= 1'b0;
        end else begin
            partial_dropped <= 1'b0;
            link_held <= link_rst;

            // start or continue a line, or take an empty buffer
            next_free <= !used[fill_next] && !(word_take && word_first) && !link_end && !lost_waiting;
            if ((word_take && word_first) || (desc_take && empty_open)) begin
                used[fill_next] <= 1'b1;
                fill_next <= BW'(fill_next + 1'b1);
            end
            if (word_take && word_first) begin
                fill_buf <= fill_next;
                fill_active <= 1'b1;
                fill_count <= 10'd1;
            end else if (word_write) begin
                fill_count <= fill_count + 1'b1;
            end

            // pair a descriptor
            if (link_start || swath_end)
                reset_mark <= 1'b1;
            if (link_start)
                reset_window <= 1'b1;
            pair_open <= used[pair_ptr] && !has_desc[pair_ptr] && !desc_take && !link_end;
            empty_open <= lost_waiting && !used[pair_ptr] && !desc_take && !link_end;
            if (desc_take) begin
                has_desc[pair_ptr] <= 1'b1;
                mirrored[pair_ptr] <= desc_data[76];
                after_reset[pair_ptr] <= reset_mark || link_start || swath_end;
                pair_ptr <= BW'(pair_ptr + 1'b1);
                if (!link_start && !swath_end)
                    reset_mark <= 1'b0;
                reset_window <= 1'b0;
            end

            // hand the head on
            head_valid <= head_ready && !head_move;
            if (head_move) begin
                head_ptr <= BW'(head_ptr + 1'b1);
                if (head_release) begin
                    queue_wr <= queue_wr + 1'b1;
                    parity[head_ptr] <= head_parity;
                    handed[head_ptr] <= 1'b1;
                end else begin
                    used[head_ptr] <= 1'b0;
                    has_desc[head_ptr] <= 1'b0;
                end
            end

            // free a streamed buffer
            if (read_done_line) begin
                used[read_buf] <= 1'b0;
                has_desc[read_buf] <= 1'b0;
                handed[read_buf] <= 1'b0;
            end

            // Keep the lines without a descriptor through a link reset,
            // because the link's px side closes the oldest of them with a
            // lost descriptor while the reset lasts. Drop the rest when it
            // ends and reuse their buffers, so the buffers stay allocated in
            // descriptor order.
            if (link_rst)
                fill_active <= 1'b0;
            if (link_end) begin
                for (int b = 0; b < BUFFERS; b++)
                    if (!has_desc[b])
                        used[b] <= 1'b0;
                fill_next <= pair_ptr;
                partial_dropped <= (used & ~has_desc) != '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (desc_take)
            desc_mem[pair_ptr] <= desc_data;
        if (head_release)
            queue[queue_wr[BW-1:0]] <= head_ptr;
    end

    // count buffers in use
    always_comb begin
        buffers_used = '0;
        for (int b = 0; b < BUFFERS; b++)
            buffers_used = buffers_used + 4'(used[b]);
    end

    // Line memories, one DP16KD each. Each output register holds zeros
    // unless its own buffer was read, so the word is the OR of the eight.
    // A buffer is read only once its line is complete and written again
    // only once the read is done, so a read that meets a write is never
    // used, and Yosys need not guard against it.
    logic [BUFFERS-1:0][31:0] bank_q;
    logic [8:0]               read_addr;
    logic                     stage0;
    logic [BW-1:0]            stage0_buf;

    // Each word is written a clock after it is taken, from registers, so
    // the block RAMs' enables do not wait for the link's valid. A line is
    // handed on only after its last word, and read many clocks later.
    logic          store;
    logic [BW-1:0] store_buf;
    logic [8:0]    store_addr;
    logic [31:0]   store_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            store <= 1'b0;
        else
            store <= word_write;
    end

    always_ff @(posedge clk) begin
        store_buf <= word_first ? fill_next : fill_buf;
        store_addr <= word_addr;
        store_word <= pixel_data[31:0];
    end

    for (genvar b = 0; b < BUFFERS; b++) begin : g_bank
        (* no_rw_check *) logic [31:0] mem [512];
        logic [31:0] q, q_out;
        always_ff @(posedge clk) begin
            if (store && store_buf == BW'(b))
                mem[store_addr] <= store_word;
            if (read_issue)
                q <= mem[read_addr];
            q_out <= stage0 && stage0_buf == BW'(b) ? q : '0;
        end
        assign bank_q[b] = q_out;
    end

    // Read a mirrored line from its last word down, so die column 4c + j
    // comes from arrival word 511 - c, pixel 3 - j. The direction is taken
    // into a register with the line.
    logic       read_mirror;
    logic [8:0] read_beat;
    assign read_beat = read_count[8:0];
    assign read_addr = read_mirror ? ~read_beat : read_beat;
    // The room of the output queue is registered, worked out from the beats
    // in the read pipeline and the queue, the issue and the pop.
    logic read_room;
    assign read_issue = reading && !read_count[9] && read_room;
    assign read_done_line = reading && read_count == 10'd512 && in_flight == 4'd0;

    // Read pipeline: memory, memory output register, then the OR of the
    // banks. The block RAM's clock-to-output leaves no room for more in the
    // same clock.
    logic          stage1, stage2;
    logic          stage0_mirror, stage0_parity, stage1_mirror, stage1_parity;
    logic [8:0]    stage0_beat, stage1_beat;
    logic [2:0]    stage2_target;
    logic [8:0]    stage2_beat;

    logic [31:0]   stage1_word, stage2_word;

    assign in_flight = 4'(stage0) + 4'(stage1) + 4'(stage2);
    always_comb begin
        stage1_word = '0;
        for (int b = 0; b < BUFFERS; b++)
            stage1_word = stage1_word | bank_q[b];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reading <= 1'b0;
            read_buf <= '0;
            read_mirror <= 1'b0;
            read_count <= '0;
            queue_rd <= '0;
            stage0 <= 1'b0;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            // take the next released line
            if (!reading && queue_rd != queue_wr) begin
                reading <= 1'b1;
                read_buf <= queue[queue_rd[BW-1:0]];
                read_mirror <= mirrored[queue[queue_rd[BW-1:0]]];
                read_count <= '0;
                queue_rd <= queue_rd + 1'b1;
            end else if (read_done_line) begin
                reading <= 1'b0;
            end
            if (read_issue)
                read_count <= read_count + 1'b1;
            stage0 <= read_issue;
            stage1 <= stage0;
            stage2 <= stage1;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            stage0_mirror <= read_mirror;
            stage0_parity <= parity[read_buf];
            stage0_beat <= read_beat;
            stage0_buf <= read_buf;
        end
        stage1_mirror <= stage0_mirror;
        stage1_parity <= stage0_parity;
        stage1_beat <= stage0_beat;
        if (stage1) begin
            stage2_word <= stage1_mirror ? {stage1_word[7:0], stage1_word[15:8],
                                            stage1_word[23:16], stage1_word[31:24]}
                                         : stage1_word;
            stage2_target <= target_of(stage1_beat, stage1_parity);
            stage2_beat <= stage1_beat;
        end
    end

    // Controller of a beat: 87 beats to each top device, then 82 to the
    // bottom device of the slot's parity on each bottom bus.
    function automatic logic [2:0] target_of(input logic [8:0] beat, input logic odd);
        if (beat < 9'd87)
            return 3'd0;
        else if (beat < 9'd174)
            return 3'd1;
        else if (beat < 9'd261)
            return 3'd2;
        else if (beat < 9'd348)
            return 3'd3;
        else if (beat < 9'd430)
            return {2'b10, odd};
        return {2'b11, odd};
    endfunction

    // output queue of eight beats
    logic [43:0] out_mem [8];
    logic [2:0]  out_wr, out_rd;
    logic        out_pop;

    assign out_pop = stream_valid && stream_ready;
    assign stream_valid = out_count != 4'd0;
    assign {stream_beat, stream_target, stream_data} = out_mem[out_rd];
    assign stream_last = stream_beat == 9'd511;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_count <= '0;
            read_room <= 1'b1;
            out_wr <= '0;
            out_rd <= '0;
        end else begin
            out_count <= out_count + 4'(stage2) - 4'(out_pop);
            read_room <= out_count + in_flight + 4'(read_issue) - 4'(out_pop) < 4'd8;
            if (stage2)
                out_wr <= out_wr + 1'b1;
            if (out_pop)
                out_rd <= out_rd + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (stage2)
            out_mem[out_wr] <= {stage2_beat, stage2_target, stage2_word};
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst)
        if (!rst && head_move && !head_ready)
            $error("a line bank head was moved that was not valid");
        else if (!rst && read_issue && store && store_buf == read_buf && store_addr == read_addr)
            $error("a line buffer was read where it was written");
        else if (!rst && desc_take && empty_open && fill_next != pair_ptr)
            $error("a lost line took an empty buffer out of order");
`endif

endmodule
