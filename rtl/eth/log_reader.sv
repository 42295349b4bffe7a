// Record runs from the log for the frame builder

module log_reader #(
    parameter int BUFFER_LOG2 = 10,
    parameter int QUEUE_LOG2 = 2,
    parameter int FRAME_RECORDS = 40
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        cut,

    // requests as they leave for the log
    input  logic        request_take,
    input  logic [31:0] request_first,
    input  logic [5:0]  request_count,
    output logic [5:0]  room,
    output logic        queue_room,

    // answers from the log, in request order
    input  logic        answer_valid,
    output logic        answer_ready,
    input  logic [31:0] answer_data,
    input  logic        answer_last,
    input  logic        answer_error,

    // delivery control
    input  logic        flush,
    input  logic        hold,
    output logic        refused_valid,
    input  logic        refused_ready,
    output logic [31:0] refused_first,
    output logic [5:0]  refused_count,
    output logic        answered,

    // frame builder
    output logic        send_valid,
    output logic [31:0] send_first,
    output logic [5:0]  send_count,
    input  logic        fetch_valid,
    output logic        fetch_ready,
    input  logic [5:0]  fetch_count,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data
);

    localparam int WORDS = 1 << BUFFER_LOG2;
    localparam int PW = BUFFER_LOG2 + 1;
    localparam int ENTRIES = 1 << QUEUE_LOG2;
    localparam int QW = QUEUE_LOG2 + 1;
    localparam int FRAME_WORDS = 8 * FRAME_RECORDS;

    // A run that can never fit would stall delivery for good.
    if (WORDS < FRAME_WORDS || BUFFER_LOG2 < 9 || BUFFER_LOG2 > 11) begin : size_check
        $error("log_reader: the buffer must hold a whole frame in 512 to 2,048 words");
    end

    // Every request has a queue entry from its take until its words are
    // sent or skipped, and a region of eight words per record in the
    // buffer, in request order. An answer of one error beat uses the first
    // word of its region.
    logic [31:0]        entry_first [ENTRIES];
    logic [5:0]         entry_count [ENTRIES];
    logic [ENTRIES-1:0] entry_stale;
    logic [ENTRIES-1:0] entry_error;

    logic [QW-1:0] issue_pointer;
    logic [QW-1:0] answer_pointer;
    logic [QW-1:0] head_pointer;
    logic [PW-1:0] reserve_end;
    logic [PW-1:0] write_base;
    logic [PW-1:0] write_pointer;
    logic [PW-1:0] read_base;

    logic [QUEUE_LOG2-1:0] answer_index;
    logic [QUEUE_LOG2-1:0] head_index;
    logic [PW-1:0]         answer_words;
    logic [PW-1:0]         head_words;
    logic [PW-1:0]         read_end;
    logic [QW-1:0]         head_next;
    logic                  answer_open;
    logic                  head_answered;

    assign answer_index = answer_pointer[QUEUE_LOG2-1:0];
    assign head_index = head_pointer[QUEUE_LOG2-1:0];
    assign answer_words = PW'({entry_count[answer_index], 3'd0});
    assign head_words = PW'({entry_count[head_index], 3'd0});
    assign answer_open = answer_pointer != issue_pointer;
    assign head_answered = head_pointer != answer_pointer;
    assign head_next = head_pointer + 1'b1;

    // register each answer beat before it is written
    logic        beat_valid;
    logic [31:0] beat_data;
    logic        beat_last;
    logic        beat_error;
    logic        write_here;

    assign answer_ready = 1'b1;
    assign write_here = beat_valid && answer_open;

    always_ff @(posedge clk) begin
        beat_valid <= !rst && !cut && answer_valid;
        beat_data <= answer_data;
        beat_last <= answer_last;
        beat_error <= answer_error;
    end

    // head of the queue: offer, skip or report
    logic reading;
    logic finishing;
    logic offered;
    logic keep_head;
    logic skip;
    logic release_head;
    logic last_pop;

    // The run being read stays at the head until the cycle after its last
    // word. The end of the head's region is registered, so it is a cycle
    // old after each release, and a skip waits for that cycle. A kept run
    // is never released in the cycle before. A stale head is found a cycle
    // ahead, and only the conditions that can change in a cycle are looked
    // at again. Only a release or a cut ends an answered, stale head, and a
    // cut clears the flag.
    logic released;
    logic stale_head;

    assign keep_head = reading || finishing || fetch_valid;
    assign skip = stale_head && !cut && !keep_head && !send_valid && !offered && !released;
    assign release_head = skip || finishing;

    // A refused run is marked stale a cycle after its refusal is taken,
    // from a flop. The head stays, and nothing is offered meanwhile,
    // because the delivery holds while it judges the refusal.
    logic refused_taken;

    always_ff @(posedge clk) begin
        refused_taken <= !rst && refused_ready;
        released <= !rst && release_head;
        read_end <= read_base + head_words;
        stale_head <= !rst && !cut && head_answered && entry_stale[head_index];
    end

    always_ff @(posedge clk) begin
        offered <= send_valid;
        send_valid <= !rst && !cut && !hold && head_answered && !keep_head
                      && !entry_stale[head_index] && !entry_error[head_index];
        send_first <= entry_first[head_index];
        send_count <= entry_count[head_index];
        refused_valid <= !rst && !cut && !hold && head_answered && !keep_head && !refused_ready
                         && !entry_stale[head_index] && entry_error[head_index];
        refused_first <= entry_first[head_index];
        refused_count <= entry_count[head_index];
        answered <= !rst && !cut && write_here && beat_last && !beat_error
                    && !entry_stale[answer_index];
    end

    always_ff @(posedge clk) begin
        if (request_take) begin
            entry_first[issue_pointer[QUEUE_LOG2-1:0]] <= request_first;
            entry_count[issue_pointer[QUEUE_LOG2-1:0]] <= request_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_pointer <= '0;
            answer_pointer <= '0;
            head_pointer <= '0;
            reserve_end <= '0;
            write_base <= '0;
            write_pointer <= '0;
            read_base <= '0;
            entry_stale <= '0;
        end else begin
            if (release_head) begin
                head_pointer <= head_next;
                read_base <= read_end;
            end

            // Keep only the run being read when the px side goes away. Its
            // answers are complete, so the other regions can be reused.
            // The sums are formed before the choice, so that a take in the
            // same cycle only selects.
            if (cut) begin
                issue_pointer <= keep_head ? head_next : head_pointer;
                answer_pointer <= keep_head ? head_next : head_pointer;
                reserve_end <= keep_head ? read_end : read_base;
                write_base <= keep_head ? read_end : read_base;
                write_pointer <= keep_head ? read_end : read_base;
            end else begin
                if (request_take) begin
                    issue_pointer <= issue_pointer + 1'b1;
                    reserve_end <= reserve_end + PW'({request_count, 3'd0});
                end

                if (write_here) begin
                    write_pointer <= write_pointer + 1'b1;
                    if (beat_last) begin
                        answer_pointer <= answer_pointer + 1'b1;
                        write_base <= write_base + answer_words;
                        write_pointer <= write_base + answer_words;
                    end
                end
            end

            if (flush)
                entry_stale <= '1;
            if (refused_taken)
                entry_stale[head_index] <= 1'b1;
            if (request_take && !cut)
                entry_stale[issue_pointer[QUEUE_LOG2-1:0]] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_here && beat_last)
            entry_error[answer_index] <= beat_error;
    end

`ifndef SYNTHESIS
    // An answer longer than its run would write into the next region.
    always @(posedge clk) begin
        if (!rst && !cut && write_here)
            assert (write_pointer - write_base < answer_words)
                else $error("log_reader: answer longer than its run of %0d words", answer_words);
    end
`endif

    // Room for the next request, two cycles after a take. Adding WORDS to
    // the difference of the pointers only flips their top bit.
    logic [PW-1:0] free_words;

    always_ff @(posedge clk) begin
        free_words <= (read_base - reserve_end) ^ PW'(WORDS);
        room <= free_words >= PW'(FRAME_WORDS) ? 6'(FRAME_RECORDS) : 6'(free_words >> 3);
        queue_room <= issue_pointer - head_pointer != QW'(ENTRIES);
    end

    // Read the taken run into a four-word queue, through one register after
    // the block's output register.
    logic [PW-1:0]        read_address;
    logic [8:0]           remaining;
    logic [8:0]           to_pop;
    logic                 more;
    logic [2:0]           occupied;
    logic                 issue;
    logic                 ram_valid;
    logic                 near_valid;
    logic                 read_valid;
    logic [31:0]          read_data;
    logic [31:0]          ram_out;
    logic [31:0]          queue [4];
    logic [1:0]           queue_write;
    logic [1:0]           queue_read;
    logic [2:0]           queue_count;
    logic                 pop;

    assign issue = more && occupied <= 3'd2;
    assign word_valid = queue_count != '0;
    assign word_data = queue[queue_read];
    assign pop = word_valid && word_ready;
    assign last_pop = pop && to_pop == 9'd1;

    block_ram #(.DEPTH_LOG2(BUFFER_LOG2)) ram (
        .write_clk    (clk),
        .write_enable (write_here),
        .write_address(write_pointer[BUFFER_LOG2-1:0]),
        .write_data   (beat_data),
        .read_clk     (clk),
        .read_enable  (issue),
        .read_address (read_address[BUFFER_LOG2-1:0]),
        .read_data    (ram_out)
    );

    always_ff @(posedge clk) begin
        read_data <= ram_out;
        if (read_valid)
            queue[queue_write] <= read_data;
    end

    always_ff @(posedge clk)
        fetch_ready <= !rst && !keep_head;

    always_ff @(posedge clk) begin
        finishing <= !rst && last_pop;
        if (rst) begin
            reading <= 1'b0;
            remaining <= '0;
            to_pop <= '0;
            more <= 1'b0;
            occupied <= '0;
            ram_valid <= 1'b0;
            near_valid <= 1'b0;
            read_valid <= 1'b0;
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (fetch_valid && !reading) begin
                reading <= fetch_count != '0;
                read_address <= read_base;
                remaining <= {fetch_count, 3'd0};
                to_pop <= {fetch_count, 3'd0};
                more <= fetch_count != '0;
            end else begin
                if (issue) begin
                    read_address <= read_address + 1'b1;
                    remaining <= remaining - 1'b1;
                    more <= remaining != 9'd1;
                end
                if (pop)
                    to_pop <= to_pop - 1'b1;
                if (last_pop)
                    reading <= 1'b0;
            end
            occupied <= occupied + {2'd0, issue} - {2'd0, pop};

            ram_valid <= issue;
            near_valid <= ram_valid;
            read_valid <= near_valid;
            if (read_valid)
                queue_write <= queue_write + 1'b1;
            if (pop)
                queue_read <= queue_read + 1'b1;
            queue_count <= queue_count + {2'd0, read_valid} - {2'd0, pop};
        end
    end

endmodule
