// Record log in the top HyperRAM devices

module record_log #(
    // entries of each top device, fewer only in the testbench
    parameter logic [17:0] ENTRIES = 18'd245760
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         hold,

    input  logic [15:0]  write_wait,

    // records from the merge, eight beats each
    input  logic         rec_valid,
    output logic         rec_ready,
    input  logic [31:0]  rec_data,
    input  logic         rec_last,

    // streamer port
    input  logic         read_valid,
    output logic         read_ready,
    input  logic [31:0]  read_first,
    input  logic [5:0]   read_count,
    output logic         data_valid,
    input  logic         data_ready,
    output logic [31:0]  data,
    output logic         data_last,
    output logic         data_error,
    input  logic         ack_valid,
    input  logic [31:0]  ack_number,
    output logic [31:0]  log_start,
    output logic [31:0]  log_end,
    output logic [31:0]  log_next,

    // commands to one top controller at a time
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [1:0]   cmd_device,
    output logic         cmd_write,
    output logic [23:0]  cmd_address,
    output logic [7:0]   cmd_beats,
    output logic [7:0]   cmd_tag,

    // write data to controllers 0 to 3
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [1:0]   wr_device,
    output logic         wr_last,
    output logic [31:0]  wr_data,

    // other response channels of controllers 0 to 3
    input  logic [3:0]   done_valid,
    input  logic [3:0]   resp_valid,
    output logic [3:0]   resp_ready,
    input  logic [127:0] resp_data,

    // a mem reset dropped every command in flight, announced a clock ahead
    input  logic         cut,
    input  logic         cut_next,

    output logic         overflow,
    output logic         event_accepted,
    output logic         event_dropped,
    output logic         event_write,
    output logic         event_read
);

    localparam logic [31:0] CAPACITY = {12'd0, ENTRIES, 2'd0};
    localparam logic [23:0] LOG_BASE = 24'hC40000;
    localparam logic [10:0] STAGING = 11'd1024;
    localparam logic [10:0] SWATH_RESERVE = 11'd16;
    localparam logic [6:0]  BATCH = 7'd64;

    // Records between the acknowledged end and the next number lie within
    // 2^20 of each other, so numbers inside the log keep their low 22 bits
    // and are compared by the sign of a 22-bit difference.
    localparam int NB = 22;
    typedef logic [NB-1:0] number_t;

    function automatic logic [1:0] lowest(input logic [3:0] v);
        return v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : v[3] ? 2'd3 : 2'd0;
    endfunction

    // records of device d from the span's first record up to its end
    function automatic logic [4:0] count_on(input logic [6:0] span, input logic [1:0] offset);
        return span > 7'(offset) ? 5'((span - 7'(offset) + 7'd3) >> 2) : 5'd0;
    endfunction

    function automatic logic [17:0] entry_plus(input logic [17:0] e, input logic [4:0] k);
        logic [18:0] sum;
        sum = {1'b0, e} + 19'(k);
        return sum >= {1'b0, ENTRIES} ? 18'(sum - {1'b0, ENTRIES}) : sum[17:0];
    endfunction

    // A px reset restarts the streamer port and drops every memory transfer
    // in flight, like a mem reset. Numbers, staging and log stay.
    logic restart;
    assign restart = cut || hold;

    // ------------------------------------------------------------------
    // Readable end
    // ------------------------------------------------------------------

    // Each device counts its completed records at or above the readable end,
    // which steps over one completed record a clock. A completion is added a
    // clock after it arrives, and whether a count is zero is registered with
    // the count. readable_entry is the entry of the readable end's row of
    // four.
    logic [31:0] readable;
    logic [17:0] readable_entry;
    logic [8:0]  done_count [4];
    logic [8:0]  done_next [4];
    logic [4:0]  done_add [4];
    logic [3:0]  done_any;
    logic [4:0]  done_run [4];
    logic [3:0]  done_take;
    logic        step, step_any;

    // A restart clears the counts whatever they step by, so only the
    // readable end waits for it.
    assign step_any = done_any[readable[1:0]];
    assign step = !restart && step_any;

    always_comb begin
        for (int d = 0; d < 4; d++)
            done_next[d] = done_count[d] + 9'(done_add[d]) - 9'(step_any && readable[1:0] == 2'(d));
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            readable <= '0;
            readable_entry <= '0;
            log_end <= '0;
            done_any <= '0;
            for (int d = 0; d < 4; d++) begin
                done_count[d] <= '0;
                done_add[d] <= '0;
            end
        end else begin
            log_end <= readable;
            if (step) begin
                readable <= readable + 1'b1;
                if (readable[1:0] == 2'd3)
                    readable_entry <= readable_entry == ENTRIES - 18'd1 ? '0 : readable_entry + 1'b1;
            end
            for (int d = 0; d < 4; d++) begin
                done_count[d] <= restart ? '0 : done_next[d];
                done_any[d] <= !restart && done_next[d] != '0;
                done_add[d] <= done_take[d] ? done_run[d] : '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Intake into the staging buffer
    // ------------------------------------------------------------------

    // The log numbers its records itself: beat 0 is written with the
    // record's place in the log, so a dropped record leaves no gap.
    // A staged record is read only while the staging is not full, so it
    // is never written in the clock that reads it. The read buffer is
    // written again for a record being delivered only when a cut reads
    // that record again, with the same words.
    (* no_rw_check *) logic [31:0] staging [8192];
    logic [2:0]  in_beat;
    logic        in_keep, in_take, type_beat, keep_now;
    logic [10:0] staging_free;
    logic        free_any, free_spare, log_full;
    logic [12:0] staging_raddr;
    logic [31:0] staging_q, staging_q_out;

    // The free places are counted from registers a clock late, so a record
    // is taken only while two are free.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            staging_free <= STAGING;
            free_any <= 1'b1;
            free_spare <= 1'b1;
            log_full <= 1'b0;
        end else begin
            staging_free <= STAGING - (log_next[10:0] - readable[10:0]);
            free_any <= staging_free > 11'd2;
            free_spare <= staging_free > SWATH_RESERVE + 11'd2;
            log_full <= log_next[20:0] - log_start[20:0] >= 21'(CAPACITY);
        end
    end

    assign type_beat = in_beat == 3'd1;

    // A defect record is dropped, and the swath ended with the overflow
    // flag, when no more than sixteen places are free. Waiting here would
    // hold the pipeline whose ring writes the queued log writes wait
    // behind. The last places are kept for swath records.
    assign keep_now = free_spare || rec_data[7:0] == 8'd2;
    assign rec_ready = !rst && (in_beat != 3'd0 || free_any);
    assign in_take = rec_valid && rec_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            log_next <= '0;
            in_beat <= '0;
            in_keep <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow <= 1'b0;
            if (in_take) begin
                in_beat <= rec_last ? 3'd0 : in_beat + 1'b1;
                if (type_beat) begin
                    in_keep <= keep_now;
                    if (!keep_now || log_full)
                        overflow <= 1'b1;
                end
                if (rec_last && (type_beat ? keep_now : in_keep))
                    log_next <= log_next + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_take)
            staging[{log_next[9:0], in_beat}] <= in_beat == 3'd0 ? log_next : rec_data;
        staging_q <= staging[staging_raddr];
        staging_q_out <= staging_q;
    end

    assign event_accepted = in_take && rec_last && in_keep;
    assign event_dropped = in_take && type_beat && !keep_now;

    // ------------------------------------------------------------------
    // Write batches
    // ------------------------------------------------------------------

    // A batch takes up to 64 staged records whose entries are free, once
    // 64 wait or the oldest has waited write_wait clocks, and writes each
    // device's share as one burst, split where it passes the last entry.
    typedef enum logic [2:0] {W_IDLE, W_PLAN, W_CHOOSE, W_DEVICE, W_ROOM, W_SPLIT, W_ISSUE} wstate_t;

    wstate_t     wstate;
    logic [15:0] waited;
    number_t     issued, batch_end, free_end, pending;
    logic [17:0] issued_entry, batch_entry;
    logic [4:0]  batch_rows;
    logic [1:0]  w_device;
    logic [4:0]  device_count, run_count, run_left;
    logic        run_split;
    logic [17:0] run_room;
    logic [1:0]  wrun_slot;
    logic [17:0] run_entry;
    logic [9:0]  run_first;
    logic        pending_any, pending_full, backlog, entries_free, waited_out;
    number_t     plan_next, plan_free;
    logic        free_first, free_short, next_short;

    // The first entry not yet free moves a clock after the acknowledged end,
    // and the records pending and the free entries are judged from
    // registered differences, a clock later still. Both only delay writes,
    // and a batch planned on a late judgement is planned from a snapshot.
    number_t pending_seen, free_seen;
    assign pending = number_t'(log_next) - issued;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending_any <= 1'b0;
            pending_full <= 1'b0;
            backlog <= 1'b0;
            entries_free <= 1'b1;
            waited_out <= 1'b0;
            free_end <= number_t'(CAPACITY);
            pending_seen <= '0;
            free_seen <= number_t'(CAPACITY);
        end else begin
            free_end <= number_t'(log_start) + number_t'(CAPACITY);
            pending_seen <= pending;
            free_seen <= free_end - issued;
            pending_any <= pending_seen != '0;
            pending_full <= pending_seen >= number_t'(BATCH);
            backlog <= pending_seen >= number_t'(2 * BATCH) && $signed(free_seen) >= $signed(NB'(2 * BATCH));
            entries_free <= $signed(free_seen) > 0;
            waited_out <= waited >= write_wait;
        end
    end

    // runs in flight per device, for the completions, and runs waiting for
    // their data, in issue order
    logic [4:0]  wrun_count [4][4];
    logic [2:0]  wrun_wr [4];
    logic [2:0]  wrun_rd [4];
    logic [3:0]  wrun_room;
    logic [9:0]  wdata_first [8];
    logic [4:0]  wdata_count [8];
    logic [1:0]  wdata_device [8];
    logic [3:0]  wdata_wr, wdata_rd;

    for (genvar d = 0; d < 4; d++) begin : g_wrun
        assign wrun_room[d] = wrun_wr[d] - wrun_rd[d] <= 3'd2;
        assign done_take[d] = done_valid[d] && wrun_wr[d] != wrun_rd[d] && !restart;
        assign done_run[d] = wrun_count[d][wrun_rd[d][1:0]];
    end

    // ------------------------------------------------------------------
    // Read requests of the streamer
    // ------------------------------------------------------------------

    // Records are read into a buffer of 64, slot n mod 64, and a request is
    // taken only when it fits, so the other response channels always
    // drain. A request may run ahead of delivery only when it continues the
    // one before, so each device's records arrive in number order.
    logic [9:0]  req_first [4];
    logic [5:0]  req_count [4];
    logic [3:0]  req_error;
    logic [2:0]  req_wr, req_rd;
    logic [31:0] read_end;
    logic [7:0]  deliver_next;
    logic        read_in_range, reading_idle;
    logic [7:0]  arrived_next [4];

    typedef enum logic [2:0] {R_IDLE, R_DEVICE, R_BACK, R_ENTRY, R_WRAP, R_ROOM, R_SPLIT, R_ISSUE} rstate_t;

    rstate_t     rstate;
    number_t     r_from;
    logic [NB-1:2] r_device_row;
    logic [6:0]  r_span;
    logic [1:0]  r_device;
    logic [4:0]  r_device_count, r_run_count, r_run_left;
    logic        r_split;
    logic [17:0] r_room;
    logic [17:0] r_reference;
    logic [18:0] r_back;
    logic [18:0] r_entry_raw;
    logic [17:0] r_entry;
    logic [23:0] r_address, run_address;


    // A request waits in a register for two clocks while its checks are
    // worked out from registers. The bounds only move up and the streamer
    // acknowledges only what it has, so the late checks are safe.
    logic        hold_valid, hold_take;
    logic [1:0]  hold_age;
    logic [31:0] hold_first;
    logic [5:0]  hold_count;
    number_t     hold_end;
    logic        hold_count_ok, hold_above_start, hold_below_end, hold_follows, hold_fits, idle_seen;

    assign reading_idle = read_end[7:0] == deliver_next;
    assign read_ready = !rst && !hold && !hold_valid;
    assign read_in_range = hold_count_ok && hold_above_start && hold_below_end;

    // While two batches or more wait for their writes and have free
    // entries, reads for sending wait too, so that a burst gets the memory
    // time first. A full log must keep sending, or no acknowledgement would
    // ever free an entry. The take is
    // decided a clock ahead. Only a take or a restart changes its conditions
    // the wrong way, the request register is empty in the clock after a
    // take, a cut is announced a clock ahead and a px reset is checked
    // again.
    logic take_ok;

    assign hold_take = take_ok && hold_valid && !hold && rstate == R_IDLE;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_valid <= 1'b0;
            hold_age <= '0;
            hold_first <= '0;
            hold_count <= '0;
            idle_seen <= 1'b1;
            take_ok <= 1'b0;
        end else begin
            idle_seen <= reading_idle;
            take_ok <= hold_valid && hold_age == 2'd2 && !restart && !cut_next && req_wr - req_rd != 3'd4
                       && rstate == R_IDLE
                       && (!read_in_range || (!backlog && (hold_follows || idle_seen) && (idle_seen || hold_fits)));
            if (read_valid && read_ready) begin
                hold_valid <= 1'b1;
                hold_age <= '0;
                hold_first <= read_first;
                hold_count <= read_count;
            end else begin
                if (hold_age != 2'd2)
                    hold_age <= hold_age + 1'b1;
                if (hold_take || hold)
                    hold_valid <= 1'b0;
            end
        end
    end

    // first record of each device in the request, for a take while idle
    logic [7:0] arrive_first [4];
    logic [31:0] hold_ahead;

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++)
            arrive_first[d] <= hold_first[7:0] + 8'(2'(2'(d) - hold_first[1:0]));
        hold_ahead <= hold_first - log_start;
        hold_above_start <= hold_ahead < 32'h0020_0000;
        hold_end <= number_t'(hold_first) + NB'(hold_count);
        hold_below_end <= $signed(number_t'(log_end) - hold_end) >= 0;
        hold_count_ok <= hold_count != 6'd0 && hold_count <= 6'd40;
        hold_follows <= hold_first == read_end;
        hold_fits <= 8'(read_end[7:0] - deliver_next) + 8'(hold_count) <= 8'd64;
    end

    // ------------------------------------------------------------------
    // Commands: writes first, then reads of the streamer
    // ------------------------------------------------------------------

    logic read_cmd, write_cmd;
    assign write_cmd = wstate == W_ISSUE;
    assign read_cmd = rstate == R_ISSUE && !write_cmd;
    assign cmd_valid = !hold && (read_cmd || write_cmd);
    assign cmd_write = !read_cmd;
    assign cmd_device = read_cmd ? r_device : w_device;
    assign cmd_address = read_cmd ? r_address : run_address;
    assign cmd_beats = {read_cmd ? r_run_count : run_count, 3'd0};
    assign cmd_tag = read_cmd ? 8'hE0 : 8'hC0;
    assign event_write = cmd_valid && cmd_ready && !read_cmd;
    assign event_read = cmd_valid && cmd_ready && read_cmd;

    // ------------------------------------------------------------------
    // Writer: staged records to the controllers' write data
    // ------------------------------------------------------------------

    logic        wr_active;
    logic [9:0]  wr_record;
    logic [4:0]  wr_left;
    logic [2:0]  wr_beat;
    logic [1:0]  wr_run_device;
    logic [31:0] wq_word [4];
    logic [2:0]  wq_meta [4];
    logic [2:0]  wq_wr, wq_rd, wq_room;
    logic        s1, s2, s1_last, s2_last, wr_issue;
    logic [1:0]  s1_device, s2_device;

    // Whether the queue has room is registered, worked out from the room,
    // the issue and the pop of the clock before.
    logic wq_space;
    assign wq_room = 3'd4 - (wq_wr - wq_rd) - 3'(s1) - 3'(s2);
    assign wr_issue = wr_active && wq_space;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            wq_space <= 1'b1;
        else
            wq_space <= restart || wq_room - 3'(wr_issue) + 3'(wr_valid && wr_ready) != 3'd0;
    end
    assign staging_raddr = {wr_record, wr_beat};
    assign wr_data = wq_word[wq_rd[1:0]];

    // The head of the queue, whether it is there, its device and its last
    // flag, is kept in registers worked out from the next clock's pointers,
    // with the word being written passed straight on.
    logic       wq_head;
    logic [2:0] wq_head_meta;
    logic [2:0] wq_rd_next;
    assign wq_rd_next = wq_rd + 3'(wr_valid && wr_ready);
    assign wr_valid = !hold && wq_head;
    assign {wr_last, wr_device} = wq_head_meta;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            wq_head <= 1'b0;
        else
            wq_head <= !restart && wq_wr + 3'(s2) != wq_rd_next;
    end

    always_ff @(posedge clk) begin
        if (s2 && wq_wr[1:0] == wq_rd_next[1:0])
            wq_head_meta <= {s2_last, s2_device};
        else
            wq_head_meta <= wq_meta[wq_rd_next[1:0]];
    end

    always_ff @(posedge clk) begin
        s1_last <= wr_left == 5'd1 && wr_beat == 3'd7;
        s1_device <= wr_run_device;
        s2_last <= s1_last;
        s2_device <= s1_device;
        if (s2) begin
            wq_word[wq_wr[1:0]] <= staging_q_out;
            wq_meta[wq_wr[1:0]] <= {s2_last, s2_device};
        end
    end

    // ------------------------------------------------------------------
    // Read data: responses into the buffer, records out in order
    // ------------------------------------------------------------------

    (* no_rw_check *) logic [31:0] buffer [512];
    logic [2:0]  resp_beat [4];
    logic [1:0]  resp_turn, resp_pick;
    logic [3:0]  resp_rotated;
    logic        resp_take;
    logic [5:0]  resp_record;
    logic [31:0] resp_word;
    logic [2:0]  resp_beat_now;
    logic [31:0] buffer_q, buffer_q_out;
    logic [8:0]  buffer_raddr;

    // Round robin over the four devices, picked a clock ahead from the one
    // after the last taken. A response stays valid until it is taken or a
    // restart drops it, so the take only checks the valid of the pick.
    logic [1:0] turn_next;
    assign turn_next = resp_take ? resp_pick + 1'b1 : resp_turn;
    assign resp_rotated = {resp_valid[turn_next + 2'd3], resp_valid[turn_next + 2'd2],
                           resp_valid[turn_next + 2'd1], resp_valid[turn_next]};
    assign resp_take = resp_valid[resp_pick] && !hold;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            resp_turn <= '0;
            resp_pick <= '0;
        end else begin
            resp_turn <= turn_next;
            resp_pick <= turn_next + lowest(resp_rotated);
        end
    end
    assign resp_ready = resp_take ? 4'd1 << resp_pick : 4'd0;
    assign resp_record = arrived_next[resp_pick][5:0];
    assign resp_beat_now = resp_beat[resp_pick];
    assign resp_word = resp_data[32*resp_pick +: 32];

    always_ff @(posedge clk) begin
        if (resp_take)
            buffer[{resp_record, resp_beat_now}] <= resp_word;
        buffer_q <= buffer[buffer_raddr];
        buffer_q_out <= buffer_q;
    end

    // delivery of the request at the head
    logic        d_active, d_error, d_issue, d_record_here;
    logic [7:0]  d_record;
    logic [5:0]  d_left;
    logic [2:0]  d_beat;
    logic        t1, t2, t1_last, t2_last, t1_error, t2_error;
    logic [31:0] oq_word [4];
    logic [1:0]  oq_meta [4];
    logic [2:0]  oq_wr, oq_rd, oq_room;

    // Records in the buffer are at most 64 apart, so eight bits of the
    // difference tell whether the record has arrived.
    logic [7:0] d_ahead;
    assign d_ahead = arrived_next[d_record[1:0]] - d_record;

    // The arrival flag is registered, so a record waits a clock after the
    // record number changes, until the flag belongs to it.
    logic d_here, d_settle;
    assign d_record_here = d_here && !d_settle;
    logic oq_space;
    assign oq_room = 3'd4 - (oq_wr - oq_rd) - 3'(t1) - 3'(t2);
    assign d_issue = d_active && oq_space && d_record_here;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            oq_space <= 1'b1;
        else
            oq_space <= hold || oq_room - 3'(d_issue) + 3'(data_valid && data_ready) != 3'd0;
    end
    assign buffer_raddr = {d_record[5:0], d_beat};
    assign data_valid = !hold && oq_wr != oq_rd;
    assign data = oq_word[oq_rd[1:0]];
    assign {data_error, data_last} = oq_meta[oq_rd[1:0]];

    always_ff @(posedge clk) begin
        t1_last <= d_error || (d_left == 6'd1 && d_beat == 3'd7);
        t1_error <= d_error;
        t2_last <= t1_last;
        t2_error <= t1_error;
        if (t2) begin
            oq_word[oq_wr[1:0]] <= t2_error ? 32'd0 : buffer_q_out;
            oq_meta[oq_wr[1:0]] <= {t2_error, t2_last};
        end
    end

    // the request queue and the runs of the write queue
    always_ff @(posedge clk) begin
        if (hold_take) begin
            req_first[req_wr[1:0]] <= hold_first[9:0];
            req_count[req_wr[1:0]] <= hold_count;
        end
        // The run's entries are written while it waits in the issue state,
        // into the next free places, which only its take moves on.
        if (wstate == W_ISSUE) begin
            wrun_count[w_device][wrun_slot] <= run_count;
            wdata_first[wdata_wr[2:0]] <= run_first;
            wdata_count[wdata_wr[2:0]] <= run_count;
            wdata_device[wdata_wr[2:0]] <= w_device;
        end
    end

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            log_start <= '0;
            issued <= '0;
            issued_entry <= '0;
            batch_entry <= '0;
            batch_rows <= '0;
            for (int d = 0; d < 4; d++) begin
                arrived_next[d] <= 8'(d);
                wrun_wr[d] <= '0;
                wrun_rd[d] <= '0;
                resp_beat[d] <= '0;
            end
            wstate <= W_IDLE;
            waited <= '0;
            batch_end <= '0;
            plan_next <= '0;
            plan_free <= '0;
            free_first <= 1'b0;
            free_short <= 1'b0;
            next_short <= 1'b0;
            w_device <= '0;
            device_count <= '0;
            run_first <= '0;
            run_count <= '0;
            run_left <= '0;
            run_split <= 1'b0;
            run_room <= '0;
            wrun_slot <= '0;
            run_entry <= '0;
            wdata_wr <= '0;
            wdata_rd <= '0;
            rstate <= R_IDLE;
            r_from <= '0;
            r_span <= '0;
            r_device <= '0;
            r_device_row <= '0;
            r_device_count <= '0;
            r_back <= '0;
            r_reference <= '0;
            r_entry_raw <= '0;
            r_run_count <= '0;
            r_run_left <= '0;
            r_split <= 1'b0;
            r_room <= '0;
            r_entry <= '0;
            r_address <= '0;
            run_address <= '0;
            req_wr <= '0;
            req_rd <= '0;
            req_error <= '0;
            read_end <= '0;
            deliver_next <= '0;
            wr_active <= 1'b0;
            wr_record <= '0;
            wr_left <= '0;
            wr_beat <= '0;
            wr_run_device <= '0;
            wq_wr <= '0;
            wq_rd <= '0;
            s1 <= 1'b0;
            s2 <= 1'b0;
            d_active <= 1'b0;
            d_here <= 1'b0;
            d_settle <= 1'b0;
            d_error <= 1'b0;
            d_record <= '0;
            d_left <= '0;
            d_beat <= '0;
            oq_wr <= '0;
            oq_rd <= '0;
            t1 <= 1'b0;
            t2 <= 1'b0;
        end else begin
            // an acknowledgement frees records up to the readable end
            if (ack_valid && !hold && $signed(ack_number - log_start) > 0 && $signed(log_end - ack_number) >= 0)
                log_start <= ack_number;

            // a completion ends the oldest run of its device
            for (int d = 0; d < 4; d++)
                if (done_take[d])
                    wrun_rd[d] <= wrun_rd[d] + 1'b1;

            // write batches
            case (wstate)
                W_IDLE: begin
                    if (!pending_any)
                        waited <= '0;
                    else if (waited != 16'hFFFF)
                        waited <= waited + 1'b1;
                    if (pending_any && entries_free && (pending_full || waited_out)
                        && wdata_wr == wdata_rd && wrun_room == 4'hF)
                        wstate <= W_PLAN;
                end

                // The batch ends at the first of 64 on, the records taken in
                // and the first entry not yet free, compared from a snapshot.
                W_PLAN: begin
                    plan_next <= number_t'(log_next);
                    plan_free <= free_end;
                    free_first <= $signed(free_end - number_t'(log_next)) < 0;
                    free_short <= $signed(free_end - issued) < $signed(NB'(BATCH));
                    next_short <= $signed(number_t'(log_next) - issued) < $signed(NB'(BATCH));
                    wstate <= W_CHOOSE;
                end

                W_CHOOSE: begin
                    if (free_first && free_short)
                        batch_end <= plan_free;
                    else if (next_short)
                        batch_end <= plan_next;
                    else
                        batch_end <= issued + NB'(BATCH);
                    w_device <= '0;
                    wstate <= W_DEVICE;
                end

                // The device's share from its first record in the batch,
                // whose entry is one further when it lies past the row of
                // four that holds the batch's first record. The entry after
                // the batch is worked out over the first two devices.
                W_DEVICE: begin
                    batch_rows <= 5'(batch_end[6:2] - issued[6:2]);
                    batch_entry <= entry_plus(issued_entry, batch_rows);
                    device_count <= count_on(7'(batch_end - issued), 2'(w_device - issued[1:0]));
                    run_first <= 10'(issued + NB'(2'(w_device - issued[1:0])));
                    run_entry <= w_device < issued[1:0] ? entry_plus(issued_entry, 5'd1) : issued_entry;
                    wstate <= W_ROOM;
                end

                // entries left before the end of the log
                W_ROOM: begin
                    run_room <= ENTRIES - run_entry;
                    wstate <= W_SPLIT;
                end

                W_SPLIT: begin
                    run_address <= LOG_BASE + {2'd0, run_entry, 4'd0};
                    run_left <= device_count;
                    run_split <= 18'(device_count) > run_room;
                    wrun_slot <= wrun_wr[w_device][1:0];
                    run_count <= 18'(device_count) > run_room ? 5'(run_room) : device_count;
                    if (device_count == 5'd0) begin
                        w_device <= w_device + 1'b1;
                        if (w_device == 2'd3) begin
                            issued <= batch_end;
                            issued_entry <= batch_entry;
                            waited <= '0;
                            wstate <= W_IDLE;
                        end else begin
                            wstate <= W_DEVICE;
                        end
                    end else begin
                        wstate <= W_ISSUE;
                    end
                end

                W_ISSUE: begin
                    if (cmd_ready && !restart) begin
                        wrun_wr[w_device] <= wrun_wr[w_device] + 1'b1;
                        wrun_slot <= wrun_slot + 1'b1;
                        wdata_wr <= wdata_wr + 1'b1;
                        if (run_split) begin
                            // the rest of a run split at the last entry
                            run_split <= 1'b0;
                            run_first <= run_first + {3'd0, run_count, 2'd0};
                            run_entry <= '0;
                            run_address <= LOG_BASE;
                            run_left <= run_left - run_count;
                            run_count <= run_left - run_count;
                        end else begin
                            w_device <= w_device + 1'b1;
                            if (w_device == 2'd3) begin
                                issued <= batch_end;
                                issued_entry <= batch_entry;
                                waited <= '0;
                                wstate <= W_IDLE;
                            end else begin
                                wstate <= W_DEVICE;
                            end
                        end
                    end
                end

                default: wstate <= W_IDLE;
            endcase

            // writer
            s1 <= wr_issue;
            s2 <= s1;
            if (s2)
                wq_wr <= wq_wr + 1'b1;
            if (wr_valid && wr_ready)
                wq_rd <= wq_rd + 1'b1;
            if (!wr_active) begin
                if (wdata_wr != wdata_rd) begin
                    wr_active <= 1'b1;
                    wr_record <= wdata_first[wdata_rd[2:0]];
                    wr_left <= wdata_count[wdata_rd[2:0]];
                    wr_run_device <= wdata_device[wdata_rd[2:0]];
                    wr_beat <= '0;
                    wdata_rd <= wdata_rd + 1'b1;
                end
            end else if (wr_issue) begin
                wr_beat <= wr_beat + 1'b1;
                if (wr_beat == 3'd7) begin
                    wr_record <= wr_record + 10'd4;
                    wr_left <= wr_left - 1'b1;
                    if (wr_left == 5'd1)
                        wr_active <= 1'b0;
                end
            end

            // read requests
            if (hold_take) begin
                req_error[req_wr[1:0]] <= !read_in_range;
                req_wr <= req_wr + 1'b1;
                if (read_in_range) begin
                    if (idle_seen) begin
                        deliver_next <= hold_first[7:0];
                        for (int d = 0; d < 4; d++)
                            arrived_next[d] <= arrive_first[d];
                    end
                    r_from <= number_t'(hold_first);
                    r_span <= 7'(hold_count);
                    read_end <= hold_first + 32'(hold_count);
                    r_device <= '0;
                    rstate <= R_DEVICE;
                end
            end

            case (rstate)
                R_DEVICE: begin
                    r_device_row <= r_from[NB-1:2] + (NB-2)'(r_device < r_from[1:0]);
                    r_device_count <= count_on(r_span, 2'(r_device - r_from[1:0]));
                    rstate <= R_BACK;
                end

                // the entry is counted back from the readable end's, both
                // taken in one clock because either may step at any clock
                R_BACK: begin
                    r_back <= 19'(readable[NB-1:2] - r_device_row);
                    r_reference <= readable_entry;
                    rstate <= R_ENTRY;
                end

                R_ENTRY: begin
                    r_entry_raw <= {1'b0, r_reference} - 19'(r_back);
                    rstate <= R_WRAP;
                end

                R_WRAP: begin
                    r_entry <= r_entry_raw[18] ? 18'(r_entry_raw + {1'b0, ENTRIES}) : r_entry_raw[17:0];
                    rstate <= R_ROOM;
                end

                R_ROOM: begin
                    r_room <= ENTRIES - r_entry;
                    rstate <= R_SPLIT;
                end

                R_SPLIT: begin
                    r_address <= LOG_BASE + {2'd0, r_entry, 4'd0};
                    r_run_left <= r_device_count;
                    r_split <= 18'(r_device_count) > r_room;
                    r_run_count <= 18'(r_device_count) > r_room ? 5'(r_room) : r_device_count;
                    if (r_device_count == 5'd0) begin
                        r_device <= r_device + 1'b1;
                        if (r_device == 2'd3)
                            rstate <= R_IDLE;
                        else
                            rstate <= R_DEVICE;
                    end else begin
                        rstate <= R_ISSUE;
                    end
                end

                R_ISSUE: begin
                    if (cmd_ready && read_cmd && !restart) begin
                        if (r_split) begin
                            r_split <= 1'b0;
                            r_address <= LOG_BASE;
                            r_run_left <= r_run_left - r_run_count;
                            r_run_count <= r_run_left - r_run_count;
                        end else begin
                            r_device <= r_device + 1'b1;
                            if (r_device == 2'd3)
                                rstate <= R_IDLE;
                            else
                                rstate <= R_DEVICE;
                        end
                    end
                end

                default: ;
            endcase

            // responses, each device's records in number order
            for (int d = 0; d < 4; d++)
                if (resp_ready[d]) begin
                    resp_beat[d] <= resp_beat[d] + 1'b1;
                    if (resp_beat[d] == 3'd7)
                        arrived_next[d] <= arrived_next[d] + 8'd4;
                end

            // delivery
            d_here <= d_error || (!d_ahead[7] && d_ahead != 8'd0);
            d_settle <= 1'b0;
            t1 <= d_issue;
            t2 <= t1;
            if (t2)
                oq_wr <= oq_wr + 1'b1;
            if (data_valid && data_ready)
                oq_rd <= oq_rd + 1'b1;
            if (!d_active) begin
                if (req_wr != req_rd) begin
                    d_active <= 1'b1;
                    d_record <= req_first[req_rd[1:0]][7:0];
                    d_left <= req_count[req_rd[1:0]];
                    d_error <= req_error[req_rd[1:0]];
                    d_beat <= '0;
                    d_settle <= 1'b1;
                    req_rd <= req_rd + 1'b1;
                end
            end else if (d_issue) begin
                if (d_error) begin
                    d_active <= 1'b0;
                end else begin
                    d_beat <= d_beat + 1'b1;
                    if (d_beat == 3'd7) begin
                        d_settle <= 1'b1;
                        d_record <= d_record + 1'b1;
                        deliver_next <= d_record + 1'b1;
                        d_left <= d_left - 1'b1;
                        if (d_left == 6'd1)
                            d_active <= 1'b0;
                    end
                end
            end

            // A mem or px reset loses the writes and reads in flight. Each
            // device writes again from the readable end.
            if (restart) begin
                issued <= number_t'(readable);
                issued_entry <= readable_entry;
                wstate <= W_IDLE;
                waited <= write_wait;
                wdata_wr <= '0;
                wdata_rd <= '0;
                wr_active <= 1'b0;
                wq_wr <= '0;
                wq_rd <= '0;
                s1 <= 1'b0;
                s2 <= 1'b0;
                for (int d = 0; d < 4; d++) begin
                    wrun_wr[d] <= '0;
                    wrun_rd[d] <= '0;
                    resp_beat[d] <= '0;
                    arrived_next[d] <= deliver_next + 8'(2'(2'(d) - deliver_next[1:0]));
                end
            end

            // After a mem reset every record not yet delivered is read
            // again. A px reset restarts the streamer port, so its requests
            // and the records not yet delivered are dropped.
            if (hold) begin
                rstate <= R_IDLE;
                req_wr <= '0;
                req_rd <= '0;
                d_active <= 1'b0;
                oq_wr <= '0;
                oq_rd <= '0;
                t1 <= 1'b0;
                t2 <= 1'b0;
                deliver_next <= read_end[7:0];
            end else if (cut) begin
                if (!reading_idle) begin
                    r_from <= number_t'(read_end) - NB'(8'(read_end[7:0] - deliver_next));
                    r_span <= 7'(read_end[7:0] - deliver_next);
                    r_device <= '0;
                    rstate <= R_DEVICE;
                end else begin
                    rstate <= R_IDLE;
                end
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst)
        if (!rst && hold_take && cut)
            $error("a read request was taken in the clock of a cut");
        else if (!rst && (wq_space != (wq_room != 3'd0) || oq_space != (oq_room != 3'd0)))
            $error("log queue room differs from its register");
        else if (!rst && in_take && wr_issue && {log_next[9:0], in_beat} == staging_raddr)
            $error("a staged record was read where it was written");
        else if (!rst && (wq_head != (wq_wr != wq_rd) || (wq_head && wq_head_meta != wq_meta[wq_rd[1:0]])))
            $error("log write queue head differs from the queue");
`endif

endmodule
