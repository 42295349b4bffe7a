// Overlap strip traffic on the bottom buses

module sched_strip (
    input  logic         clk,
    input  logic         rst,

    // line in hand, before its reads
    input  logic         line_start,
    input  logic [19:0]  line_row,
    input  logic         line_first,
    input  logic         line_mirrored,
    input  logic         line_write,
    input  logic         line_good,
    input  logic         line_last,
    input  logic [15:0]  line_swath,
    output logic         line_ready,

    // the line in hand is released
    input  logic         release_in,

    // commands to controllers 4 to 7
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic         cmd_write,
    output logic [23:0]  cmd_address,
    output logic [7:0]   cmd_tag,

    // read data of controllers 4 to 7
    input  logic [3:0]   resp_valid,
    output logic [3:0]   resp_ready,
    input  logic [127:0] resp_data,
    input  logic [7:0]   resp_slot,

    // live row beats as they are streamed
    input  logic         capture_valid,
    input  logic [8:0]   capture_beat,
    input  logic [31:0]  capture_data,

    // write data to controllers 4 to 7
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [1:0]   wr_device,
    output logic         wr_last,
    output logic [31:0]  wr_data,

    // strip groups to the correlator
    output logic         group_valid,
    input  logic         group_ready,
    output logic [31:0]  group_data,

    // a mem reset dropped every command in flight
    input  logic         cut,
    // the controllers cannot serve, so reads wait and planned lines go on
    input  logic         mem_down,

    output logic         event_read,
    output logic         event_write
);

    localparam logic [23:0] STRIP_BASE = 24'h640000;

    // The release is taken a clock late. The line's stream starts several
    // clocks after it, and the next line is planned later still.
    logic release_line;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            release_line <= 1'b0;
        else
            release_line <= release_in;
    end

    // ------------------------------------------------------------------
    // Batch slots
    // ------------------------------------------------------------------

    // A slot holds one batch of eight wafer rows: the old half rows read
    // from the four devices and the new strip columns of the rows that the
    // swath writes. A slot is freed when the swath has left its batch,
    // every group has taken its rows and its write-back data has left.
    logic [3:0]  busy, current, closed, read_issued, queued, pushed;
    logic [3:0]  read_done [4];
    logic [16:0] batch [4];
    logic [7:0]  written [4], good [4];
    logic [15:0] swath_tag [4];
    logic [3:0]  group_rows [4];

    function automatic logic [23:0] batch_address(input logic [16:0] b);
        return STRIP_BASE + {1'b0, b, 6'd0} + {4'd0, b, 3'd0};
    endfunction

    // first slot of the current swath holding a batch
    function automatic logic [2:0] find(input logic [3:0] hits);
        if (hits[0]) return 3'd4;
        if (hits[1]) return 3'd5;
        if (hits[2]) return 3'd6;
        if (hits[3]) return 3'd7;
        return 3'd0;
    endfunction

    // lowest set bit of four
    function automatic logic [1:0] lowest(input logic [3:0] v);
        return v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : v[3] ? 2'd3 : 2'd0;
    endfunction

    logic       any_free;
    logic [1:0] first_free;
    assign any_free = busy != 4'hF;
    assign first_free = lowest(~busy);

    // ------------------------------------------------------------------
    // Line planning
    // ------------------------------------------------------------------

    typedef enum logic [3:0] {
        P_IDLE,
        P_AHEAD,
        P_DISTANCE,
        P_RANGE,
        P_CLOSE,
        P_FIND,
        P_FIRST,
        P_SECOND,
        P_WAIT
    } pstate_t;

    pstate_t     pstate;
    logic        up, have_frontier;
    logic [19:0] frontier, row, low_row, high_row, start_row, next_row;
    logic signed [20:0] distance;
    logic [15:0] swath_now;
    logic [4:0]  count;
    logic [3:0]  first_count, second_count;
    logic [1:0]  slot_low, slot_high, slot_row;
    logic        plan_write, plan_good, plan_last;
    logic [3:0]  left_behind, holds_low, holds_high, holds_row;

    // distance from a to b along the direction of travel
    function automatic logic signed [20:0] ahead(input logic [19:0] a, input logic [19:0] b,
                                                 input logic dir_up);
        logic [19:0] d;
        d = dir_up ? b - a : a - b;
        return 21'(signed'(d));
    endfunction

    function automatic logic behind(input logic [16:0] b, input logic [16:0] now, input logic dir_up);
        logic [16:0] d;
        d = b - now;
        return dir_up ? d[16] : d != 17'd0 && (!d[16] || d[15:0] == 16'd0);
    endfunction

    // The start is taken a clock late, from a register, and the line's
    // fields wait in the scheduler's registers until the plan is ready.
    logic start_seen;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            start_seen <= 1'b0;
        else
            start_seen <= line_start;
    end

    assign line_ready = pstate == P_IDLE && !start_seen;


    // group and capture of the planned line, queued at its release
    logic [19:0] group_low;
    logic [3:0]  group_count;

    // ------------------------------------------------------------------
    // Write-back jobs, one per slot at most, in command order
    // ------------------------------------------------------------------

    logic [1:0] job_slot [4];
    logic [7:0] job_need [4];
    logic [2:0] job_issue;
    logic [2:0] job_wr, job_rd;
    logic [7:0] released_count, captured_count;

    // a closed slot with written rows gets its job
    logic       job_add;
    logic [1:0] job_add_slot;
    logic [3:0] job_wanted, has_written;
    for (genvar j = 0; j < 4; j++) begin : g_written
        assign has_written[j] = written[j] != 8'd0;
    end
    // Candidates are registered and masked with the queued flags of the
    // clock, so a slot never gets two jobs.
    logic [3:0] job_candidates;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            job_wanted <= '0;
        else
            job_wanted <= busy & closed & ~queued & has_written;
    end
    assign job_candidates = job_wanted & ~queued & busy;
    assign job_add = job_candidates != 4'd0;
    assign job_add_slot = lowest(job_candidates);

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    // A read waits while a write-back of the same batch has not been
    // issued, so a new swath reads what the previous one wrote. A write
    // waits for its slot's read, so every row is read before it is written.
    // Jobs are issued in order: those from job_rd up to job_issue have
    // their commands out, and those from job_issue up to job_wr wait.
    logic [3:0] job_waiting, read_wanted, read_blocked;
    logic       read_pick, write_pick, write_found;
    logic [1:0] read_slot_pick, write_job;
    logic [2:0] waiting_count;

    assign waiting_count = job_wr - job_issue;

    for (genvar q = 0; q < 4; q++) begin : g_job
        logic [1:0] offset;
        assign offset = 2'(q) - job_issue[1:0];
        assign job_waiting[q] = {1'b0, offset} < waiting_count;
    end

    // The jobs waiting and the blocks are registered. A write-back job is
    // made at least four clocks before a new swath can ask for a slot, so
    // they are never late.
    logic [3:0] write_waiting, waiting_seen;
    always_comb begin
        write_waiting = '0;
        for (int q = 0; q < 4; q++)
            if (job_waiting[q])
                write_waiting[job_slot[q]] = 1'b1;
    end

    // compare each pair of slots once
    logic [3:0] same_batch_as [4];
    for (genvar j = 0; j < 4; j++) begin : g_pair
        for (genvar i = 0; i < 4; i++) begin : g_other
            if (i == j) begin : g_self
                assign same_batch_as[j][i] = 1'b0;
            end else if (i < j) begin : g_low
                assign same_batch_as[j][i] = same_batch_as[i][j];
            end else begin : g_high
                assign same_batch_as[j][i] = batch[i] == batch[j];
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            waiting_seen <= '0;
            read_blocked <= '0;
        end else begin
            waiting_seen <= write_waiting;
            for (int j = 0; j < 4; j++)
                read_blocked[j] <= (waiting_seen & same_batch_as[j]) != 4'd0;
        end
    end

    assign read_wanted = busy & ~read_issued & ~read_blocked;
    assign read_pick = read_wanted != 4'd0;
    assign read_slot_pick = lowest(read_wanted);

    // the oldest job whose command is not out yet
    assign write_found = job_issue != job_wr;
    assign write_job = job_issue[1:0];
    assign write_pick = !read_pick && write_found && read_issued[job_slot[write_job]];

    // The choice is registered. A command taken is dropped from the register
    // in the same clock, and the next choice is made from the state that the
    // take has updated.
    logic        cmd_offer, cmd_read;
    logic [1:0]  cmd_slot;
    logic [16:0] cmd_batch;
    assign cmd_address = batch_address(cmd_batch);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd_offer <= 1'b0;
            cmd_read <= 1'b0;
            cmd_slot <= '0;
            cmd_batch <= '0;
        end else begin
            cmd_offer <= (read_pick || write_pick) && !(cmd_offer && cmd_ready) && !cut;
            cmd_read <= read_pick;
            cmd_slot <= read_pick ? read_slot_pick : job_slot[write_job];
            cmd_batch <= batch[read_pick ? read_slot_pick : job_slot[write_job]];
        end
    end

    assign cmd_valid = cmd_offer;
    assign cmd_write = !cmd_read;
    assign cmd_tag = {3'b101, !cmd_read, 2'b00, cmd_slot};
    assign event_read = cmd_valid && cmd_ready && cmd_read;
    assign event_write = cmd_valid && cmd_ready && !cmd_read;

    // ------------------------------------------------------------------
    // Groups and captures queued at release
    // ------------------------------------------------------------------

    // A group names the slots of its two batches, so it never meets a slot
    // of another swath that holds the same batch.
    logic [28:0] group_queue [8];
    logic [3:0]  group_wr, group_rd;
    logic [5:0]  capture_queue [8];
    logic [3:0]  capture_wr, capture_rd;
    logic        capture_enable;
    logic [1:0]  capture_slot;
    logic [2:0]  capture_row;
    logic        capture_end;

    always_ff @(posedge clk) begin
        if (release_line) begin
            group_queue[group_wr[2:0]] <= {up, slot_high, slot_low, group_count, group_low};
            capture_queue[capture_wr[2:0]] <= {plan_write, slot_row, row[2:0]};
        end
    end

    assign {capture_enable, capture_slot, capture_row} = capture_queue[capture_rd[2:0]];
    // The stream's beats are taken through a register, because the stream
    // handshake is decided at the controllers' write ports.
    logic        seen_valid, seen_tail, seen_last, capture_pending, capture_armed;
    logic [3:0]  seen_beat;
    logic [31:0] seen_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            seen_valid <= 1'b0;
        else
            seen_valid <= capture_valid;
    end

    // The capture queue's head is judged a clock late. It moves only at a
    // line's last beat and at a release, both far from the last sixteen
    // beats of the next line.
    always_ff @(posedge clk) begin
        seen_beat <= capture_beat[3:0];
        seen_tail <= capture_beat >= 9'd496;
        seen_last <= capture_beat == 9'd511;
        seen_data <= capture_data;
        capture_pending <= capture_wr != capture_rd;
        capture_armed <= capture_wr != capture_rd && capture_enable;
    end

    assign capture_end = seen_valid && seen_last && capture_pending;

    // ------------------------------------------------------------------
    // Strip RAM: one row is 32 words, 16 old and 16 new, and the old tag
    // words of both buses sit in the upper half
    // ------------------------------------------------------------------

    logic        ram_we;
    logic [10:0] ram_waddr, ram_raddr, read_addr;
    logic [31:0] ram_wdata, ram_q, ram_q_out;
    // A row is read for a group only once its reads are done, the new half
    // of a row only once its slot is closed, so no read meets a write of
    // its address.
    (* no_rw_check *) logic [31:0] strip_ram [2048];

    function automatic logic [10:0] tag_address(input logic [1:0] slot, input logic [2:0] batch_row,
                                                input logic bus);
        return {1'b1, 4'd0, slot, batch_row, bus};
    endfunction

    always_ff @(posedge clk) begin
        if (ram_we)
            strip_ram[ram_waddr] <= ram_wdata;
        ram_q <= strip_ram[ram_raddr];
        ram_q_out <= ram_q;
    end

    // Responses share the write port with the capture, which goes first.
    logic        capture_write;
    logic [1:0]  resp_turn, resp_pick, turn_next;
    logic        resp_take;
    logic [1:0]  resp_half [4];
    logic [3:0]  resp_word [4];
    logic [31:0] resp_beat;
    logic [1:0]  resp_beat_slot;
    logic [2:0]  resp_row;
    logic [3:0]  resp_word_now, capture_word;
    logic        resp_tag_word, resp_bus;

    assign capture_write = seen_valid && seen_tail && capture_armed;
    assign capture_word = seen_beat;

    // Round robin over the four devices, picked a clock ahead from the one
    // after the last taken. A response stays valid until it is taken or a
    // cut drops it, so the take only checks the valid of the pick. Both
    // picks, after a take and without one, are worked out before the take
    // chooses between them.
    function automatic logic [1:0] first_from(input logic [3:0] valid, input logic [1:0] from);
        logic [3:0] rotated;
        rotated = {valid[from + 2'd3], valid[from + 2'd2], valid[from + 2'd1], valid[from]};
        return from + lowest(rotated);
    endfunction

    logic [1:0] pick_taken, pick_kept;
    assign turn_next = resp_take ? resp_pick + 1'b1 : resp_turn;
    assign pick_taken = first_from(resp_valid, resp_pick + 1'b1);
    assign pick_kept = first_from(resp_valid, resp_turn);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            resp_turn <= '0;
            resp_pick <= '0;
        end else begin
            resp_turn <= turn_next;
            resp_pick <= resp_take ? pick_taken : pick_kept;
        end
    end

    // A beat taken waits in a register for the write port, which the
    // capture may hold, and its device's read counts as done only when its
    // last beat has been written.
    logic        held, held_write, held_tag_word, held_bus, held_last;
    logic [1:0]  held_slot, held_device;
    logic [2:0]  held_row;
    logic [2:0]  held_word;
    logic [31:0] held_beat;

    assign held_write = held && !capture_write;
    assign resp_take = resp_valid[resp_pick] && (!held || held_write);
    assign resp_ready = resp_take ? 4'd1 << resp_pick : 4'd0;
    assign resp_beat = resp_data[32*resp_pick +: 32];
    assign resp_beat_slot = resp_slot[2*resp_pick +: 2];
    assign resp_bus = resp_pick[1];
    assign resp_row = {resp_half[resp_pick], resp_pick[0]};
    assign resp_word_now = resp_word[resp_pick];
    assign resp_tag_word = resp_word_now == 4'd8;

    assign ram_we = capture_write || held_write;
    assign ram_waddr = capture_write ? {1'b0, capture_slot, capture_row, 1'b1, capture_word}
                     : held_tag_word ? tag_address(held_slot, held_row, held_bus)
                     : {1'b0, held_slot, held_row, 1'b0, held_bus, held_word};
    assign ram_wdata = capture_write ? seen_data : held_beat;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            held <= 1'b0;
        else if (cut)
            held <= 1'b0;
        else if (resp_take)
            held <= 1'b1;
        else if (held_write)
            held <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (resp_take) begin
            held_beat <= resp_beat;
            held_slot <= resp_beat_slot;
            held_device <= resp_pick;
            held_row <= resp_row;
            held_bus <= resp_bus;
            held_word <= resp_word_now[2:0];
            held_tag_word <= resp_tag_word;
            held_last <= resp_tag_word && resp_half[resp_pick] == 2'd3;
        end
    end

    // ------------------------------------------------------------------
    // Read port: groups and write-back share it
    // ------------------------------------------------------------------

    // group emitter request
    logic        g_req, g_grant;
    logic [10:0] g_addr;
    logic [2:0]  g_kind;
    // write-back request
    logic        w_req, w_grant;
    logic [10:0] w_addr;
    logic [2:0]  w_kind;

    // kinds: 0 RAM word, 1 old tag bus 4, 2 old tag bus 5, 3 new tag, 4 row number
    logic        rd_turn;

    logic        g_space, w_space;
    assign g_grant = g_req && (!w_req || rd_turn);
    assign w_grant = w_req && !g_grant;
    assign read_addr = g_grant ? g_addr : w_addr;

    // The read address is registered, because the grant decides it late,
    // and the word comes back three clocks after the grant.
    always_ff @(posedge clk)
        ram_raddr <= read_addr;

    logic       p1_g, p1_w, p2_g, p2_w, p3_g, p3_w;
    logic [2:0] p1_kind, p2_kind, p3_kind;
    logic [31:0] p1_value, p2_value, p3_value;
    logic [31:0] p3_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            p1_g <= 1'b0;
            p1_w <= 1'b0;
            p2_g <= 1'b0;
            p2_w <= 1'b0;
            p3_g <= 1'b0;
            p3_w <= 1'b0;
            rd_turn <= 1'b0;
        end else begin
            p1_g <= g_grant;
            p1_w <= w_grant;
            p2_g <= p1_g;
            p2_w <= p1_w;
            p3_g <= p2_g;
            p3_w <= p2_w;
            if (g_grant || w_grant)
                rd_turn <= !g_grant;
            if (cut) begin
                p1_w <= 1'b0;
                p2_w <= 1'b0;
                p3_w <= 1'b0;
            end
        end
    end

    // word values that do not come from the RAM travel beside the read
    logic [31:0] g_value, w_value;
    always_ff @(posedge clk) begin
        p1_kind <= g_grant ? g_kind : w_kind;
        p1_value <= g_grant ? g_value : w_value;
        p2_kind <= p1_kind;
        p2_value <= p1_value;
        p3_kind <= p2_kind;
        p3_value <= p2_value;
    end

    assign p3_data = p3_kind <= 3'd2 ? ram_q_out : p3_value;

    // ------------------------------------------------------------------
    // Group emitter
    // ------------------------------------------------------------------

    logic [31:0] gq_data [4];
    logic [2:0]  gq_wr, gq_rd, gq_room;
    logic [1:0]  g_inflight;
    logic        g_active, g_header;
    logic [19:0] g_row;
    logic [16:0] g_low;
    logic [3:0]  g_left;
    logic [4:0]  g_beat;
    logic        g_up;
    logic [1:0]  g_slot, g_slot_low, g_slot_high;
    logic        g_ready_row;

    // The row's slot and readiness are registered, so the emitter waits two
    // clocks after every change of row.
    logic       g_row_ready;
    logic [1:0] g_settle;

    always_ff @(posedge clk) begin
        g_slot <= g_row[19:3] == g_low ? g_slot_low : g_slot_high;
        g_row_ready <= read_done[g_slot] == 4'hF && read_issued[g_slot];
    end
    // While the controllers cannot serve, the rows of a group whose batch
    // read was cut go out from the slot as it stands, because the read is
    // issued again only when they serve and the groups behind would wait.
    assign g_ready_row = (g_row_ready || mem_down) && g_settle == 2'd0;
    assign gq_room = 3'd4 - (gq_wr - gq_rd) - 3'(g_inflight);
    assign g_req = g_active && g_space && (g_header || g_ready_row);

    // header, then per row: the row number, bus 4's eight words and tag
    // word, bus 5's eight words and tag word
    logic [2:0] g_row_low, g_word;
    logic       g_bus;
    assign g_row_low = g_row[2:0];
    assign g_bus = g_beat >= 5'd10;
    assign g_word = g_bus ? 3'(g_beat - 5'd10) : 3'(g_beat - 5'd1);
    assign g_kind = g_header || g_beat == 5'd0 ? 3'd4 : g_beat == 5'd9 ? 3'd1 : g_beat == 5'd18 ? 3'd2
                  : 3'd0;
    assign g_value = g_header ? {28'd0, g_left} : {12'd0, g_row};
    assign g_addr = g_kind == 3'd0 ? {1'b0, g_slot, g_row_low, 1'b0, g_bus, g_word}
                                   : tag_address(g_slot, g_row_low, g_kind == 3'd2);

    assign group_valid = gq_wr != gq_rd;
    assign group_data = gq_data[gq_rd[1:0]];

    always_ff @(posedge clk) begin
        if (p3_g)
            gq_data[gq_wr[1:0]] <= p3_data;
    end

    // rows of the slot still owed to groups, counted down as they leave
    logic       g_row_done;
    assign g_row_done = g_grant && !g_header && g_beat == 5'd18;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            gq_wr <= '0;
            gq_rd <= '0;
            g_inflight <= '0;
            g_active <= 1'b0;
            g_header <= 1'b0;
            g_row <= '0;
            g_low <= '0;
            g_left <= '0;
            g_beat <= '0;
            g_up <= 1'b1;
            g_slot_low <= '0;
            g_slot_high <= '0;
            g_settle <= '0;
            group_rd <= '0;
        end else begin
            g_inflight <= g_inflight + 2'(g_grant) - 2'(p3_g);
            if (p3_g)
                gq_wr <= gq_wr + 1'b1;
            if (group_valid && group_ready)
                gq_rd <= gq_rd + 1'b1;
            if (g_settle != 2'd0)
                g_settle <= g_settle - 1'b1;

            if (!g_active) begin
                if (group_rd != group_wr) begin
                    {g_up, g_slot_high, g_slot_low, g_left} <= group_queue[group_rd[2:0]][28:20];
                    g_low <= group_queue[group_rd[2:0]][19:3];
                    g_row <= group_queue[group_rd[2:0]][19:0];
                    g_active <= 1'b1;
                    g_header <= 1'b1;
                    g_beat <= '0;
                    g_settle <= 2'd2;
                    group_rd <= group_rd + 1'b1;
                end
            end else if (g_grant) begin
                if (g_header) begin
                    g_header <= 1'b0;
                    if (g_left == 4'd0)
                        g_active <= 1'b0;
                end else if (g_beat != 5'd18) begin
                    g_beat <= g_beat + 1'b1;
                end else begin
                    g_beat <= '0;
                    g_settle <= 2'd2;
                    g_row <= g_row + (g_up ? 20'd1 : -20'd1);
                    g_left <= g_left - 1'b1;
                    if (g_left == 4'd1)
                        g_active <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------

    // Each device gets its four half rows, nine words each: rows 2i + p of
    // the batch, p the device's row parity, and the bus's 32 columns.
    logic        w_active, w_finished;
    logic [1:0]  w_slot, w_device, w_half;
    logic [3:0]  w_word;
    logic [2:0]  w_row;
    logic        w_new;
    logic [31:0] wq_data [4];
    logic [2:0]  wq_meta [4];
    logic [2:0]  wq_wr, wq_rd, wq_room;
    logic [1:0]  w_inflight;
    logic        w_start_ok;
    logic [1:0]  p1_wmeta_device, p2_wmeta_device, p3_wmeta_device;
    logic        p1_wmeta_last, p2_wmeta_last, p3_wmeta_last;
    logic        w_last_beat;
    logic [7:0]  w_need;

    logic [7:0] w_written_rows;
    assign w_row = {w_half, w_device[0]};
    assign w_written_rows = written[w_slot];
    assign w_new = w_written_rows[w_row];
    assign wq_room = 3'd4 - (wq_wr - wq_rd) - 3'(w_inflight);
    assign w_req = w_active && w_space;
    assign w_last_beat = w_half == 2'd3 && w_word == 4'd8;
    assign w_need = job_need[job_rd[1:0]];
    // The start is judged a clock ahead. Its conditions only come true
    // while the emitter waits, except that a cut takes the job back.
    logic w_start;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            w_start <= 1'b0;
        else
            w_start <= w_start_ok && !w_active && !cut;
    end

    assign w_start_ok = job_rd != job_issue && !w_finished
                        && read_done[job_slot[job_rd[1:0]]] == 4'hF
                        && $signed(captured_count - w_need) >= 0;

    // A written row gets the swath tag and its flag word, bit 0 for a good
    // line. Any other row goes back as it was read.
    logic       w_bus, w_tag_word, w_row_good;
    logic [2:0] w_word_low;
    logic [7:0] w_good_rows;
    assign w_bus = w_device[1];
    assign w_word_low = w_word[2:0];
    assign w_tag_word = w_word == 4'd8;
    assign w_good_rows = good[w_slot];
    assign w_row_good = w_good_rows[w_row];
    assign w_kind = !w_tag_word ? 3'd0 : w_new ? 3'd3 : w_bus ? 3'd2 : 3'd1;
    assign w_value = {15'd0, w_row_good, swath_tag[w_slot]};
    assign w_addr = w_tag_word ? tag_address(w_slot, w_row, w_bus) : {1'b0, w_slot, w_row, w_new, w_bus, w_word_low};

    always_ff @(posedge clk) begin
        p1_wmeta_device <= w_device;
        p1_wmeta_last <= w_last_beat;
        p2_wmeta_device <= p1_wmeta_device;
        p2_wmeta_last <= p1_wmeta_last;
        p3_wmeta_device <= p2_wmeta_device;
        p3_wmeta_last <= p2_wmeta_last;
        if (p3_w) begin
            wq_data[wq_wr[1:0]] <= p3_data;
            wq_meta[wq_wr[1:0]] <= {p3_wmeta_last, p3_wmeta_device};
        end
    end

    // The head of the write-back queue, whether it is there, its device and
    // its last flag, is kept in registers worked out from the next clock's
    // pointers, with the word being written passed straight on.
    logic       wq_head;
    logic [2:0] wq_head_meta;
    logic [2:0] wq_rd_next;
    assign wq_rd_next = wq_rd + 3'(wr_valid && wr_ready);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            wq_head <= 1'b0;
        else
            wq_head <= !cut && wq_wr + 3'(p3_w) != wq_rd_next;
    end

    always_ff @(posedge clk) begin
        if (p3_w && wq_wr[1:0] == wq_rd_next[1:0])
            wq_head_meta <= {p3_wmeta_last, p3_wmeta_device};
        else
            wq_head_meta <= wq_meta[wq_rd_next[1:0]];
    end

    assign wr_valid = wq_head;

    // Whether each queue has room is registered, worked out from the room,
    // the grant and the pop of the clock before.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            g_space <= 1'b1;
            w_space <= 1'b1;
        end else begin
            g_space <= gq_room - 3'(g_grant) + 3'(group_valid && group_ready) != 3'd0;
            w_space <= cut || wq_room - 3'(w_grant) + 3'(wr_valid && wr_ready) != 3'd0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst)
        if (!rst && (g_space != (gq_room != 3'd0) || w_space != (wq_room != 3'd0)))
            $error("strip queue room differs from its register");
        else if (!rst && ram_we && (p1_g || p1_w) && ram_waddr == ram_raddr)
            $error("a strip word was read where it was written");
        else if (!rst && (wq_head != (wq_wr != wq_rd) || (wq_head && wq_head_meta != wq_meta[wq_rd[1:0]])))
            $error("strip write queue head differs from the queue");
`endif
    assign wr_data = wq_data[wq_rd[1:0]];
    assign {wr_last, wr_device} = wq_head_meta;

    // ------------------------------------------------------------------
    // Slot and queue state
    // ------------------------------------------------------------------

    // slots of the range's ends and of the line's own row, looked up a
    // clock before they are used
    logic [2:0] found_low, found_high, found_row;
    logic       same_batch, row_in_low;

    logic allocate;
    assign allocate = any_free && ((pstate == P_FIRST && !found_low[2])
                                   || (pstate == P_SECOND && !same_batch && !found_high[2]));

    // The job's last beat is taken a clock late. w_finished keeps the next
    // job waiting until then.
    logic write_done;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            write_done <= 1'b0;
        else
            write_done <= wr_valid && wr_ready && wr_last && wr_device == 2'd3;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= '0;
            current <= '0;
            closed <= '0;
            read_issued <= '0;
            queued <= '0;
            pushed <= '0;
            for (int j = 0; j < 4; j++) begin
                read_done[j] <= '0;
                batch[j] <= '0;
                written[j] <= '0;
                good[j] <= '0;
                swath_tag[j] <= '0;
                group_rows[j] <= '0;
                job_slot[j] <= '0;
                job_need[j] <= '0;
                resp_half[j] <= '0;
                resp_word[j] <= '0;
            end
            job_issue <= '0;
            job_wr <= '0;
            job_rd <= '0;
            released_count <= '0;
            captured_count <= '0;
            pstate <= P_IDLE;
            up <= 1'b1;
            have_frontier <= 1'b0;
            frontier <= '0;
            row <= '0;
            low_row <= '0;
            high_row <= '0;
            start_row <= '0;
            next_row <= '0;
            distance <= '0;
            swath_now <= '0;
            count <= '0;
            first_count <= '0;
            second_count <= '0;
            slot_low <= '0;
            slot_high <= '0;
            slot_row <= '0;
            found_low <= '0;
            found_high <= '0;
            found_row <= '0;
            same_batch <= 1'b0;
            row_in_low <= 1'b0;
            plan_write <= 1'b0;
            left_behind <= '0;
            holds_low <= '0;
            holds_high <= '0;
            holds_row <= '0;
            plan_good <= 1'b0;
            plan_last <= 1'b0;
            group_low <= '0;
            group_count <= '0;
            group_wr <= '0;
            capture_wr <= '0;
            capture_rd <= '0;
            w_active <= 1'b0;
            w_finished <= 1'b0;
            w_slot <= '0;
            w_device <= '0;
            w_half <= '0;
            w_word <= '0;
            wq_wr <= '0;
            wq_rd <= '0;
            w_inflight <= '0;
        end else begin
            // plan the reads of the line in hand
            case (pstate)
                P_IDLE: begin
                    if (start_seen) begin
                        row <= line_row;
                        plan_write <= line_write;
                        plan_good <= line_good;
                        plan_last <= line_last;
                        if (line_first) begin
                            up <= !line_mirrored;
                            swath_now <= line_swath;
                            have_frontier <= 1'b0;
                            closed <= closed | current;
                            current <= '0;
                        end
                        pstate <= P_AHEAD;
                    end
                end

                // the far end of the read-ahead and its distance from the
                // last row read
                P_AHEAD: begin
                    high_row <= row + (up ? 20'd4 : -20'd4);
                    start_row <= row + (up ? -20'd4 : 20'd4);
                    next_row <= frontier + (up ? 20'd1 : -20'd1);
                    pstate <= P_DISTANCE;
                end

                P_DISTANCE: begin
                    distance <= ahead(frontier, high_row, up);
                    pstate <= P_RANGE;
                end

                // rows r - 4t to r + 4t at a start or after a long gap,
                // otherwise from the row after the last one read
                P_RANGE: begin
                    for (int j = 0; j < 4; j++)
                        left_behind[j] <= behind(batch[j], row[19:3], up);
                    if (!have_frontier || distance > 21'sd9) begin
                        low_row <= start_row;
                        count <= 5'd9;
                    end else if (distance <= 21'sd0) begin
                        low_row <= next_row;
                        count <= 5'd0;
                    end else begin
                        low_row <= next_row;
                        count <= 5'(distance);
                    end
                    if (!plan_write)
                        count <= 5'd0;
                    pstate <= P_CLOSE;
                end

                // the swath has left every batch behind the line's own
                P_CLOSE: begin
                    for (int j = 0; j < 4; j++)
                        if (current[j] && left_behind[j]) begin
                            closed[j] <= 1'b1;
                            current[j] <= 1'b0;
                        end
                    first_count <= low_row[19:3] == high_row[19:3] ? count[3:0]
                                 : up ? 4'(5'd8 - {2'd0, low_row[2:0]}) : 4'(5'd1 + {2'd0, low_row[2:0]});
                    second_count <= low_row[19:3] == high_row[19:3] ? 4'd0
                                  : up ? 4'(5'd1 + {2'd0, high_row[2:0]}) : 4'(5'd8 - {2'd0, high_row[2:0]});
                    for (int j = 0; j < 4; j++) begin
                        holds_low[j] <= batch[j] == low_row[19:3];
                        holds_high[j] <= batch[j] == high_row[19:3];
                        holds_row[j] <= batch[j] == row[19:3];
                    end
                    same_batch <= low_row[19:3] == high_row[19:3];
                    row_in_low <= row[19:3] == low_row[19:3];
                    pstate <= P_FIND;
                end

                // The batches were compared in the state before, and only
                // the slots of the current swath count.
                P_FIND: begin
                    found_low <= find(current & holds_low);
                    found_high <= find(current & holds_high);
                    found_row <= find(current & holds_row);
                    if (count == 5'd0)
                        pstate <= P_WAIT;
                    else
                        pstate <= P_FIRST;
                end

                // a slot for the batch of each end of the range
                P_FIRST: begin
                    if (found_low[2]) begin
                        slot_low <= found_low[1:0];
                        pstate <= P_SECOND;
                    end else if (any_free) begin
                        slot_low <= first_free;
                        pstate <= P_SECOND;
                    end else if (mem_down) begin
                        count <= '0;
                        plan_write <= 1'b0;
                        pstate <= P_WAIT;
                    end
                end

                P_SECOND: begin
                    if (same_batch) begin
                        slot_high <= slot_low;
                        pstate <= P_WAIT;
                    end else if (found_high[2]) begin
                        slot_high <= found_high[1:0];
                        pstate <= P_WAIT;
                    end else if (any_free) begin
                        slot_high <= first_free;
                        pstate <= P_WAIT;
                    end else if (mem_down) begin
                        count <= '0;
                        plan_write <= 1'b0;
                        pstate <= P_WAIT;
                    end
                end

                // Wait until the reads of the range are issued, so they
                // reach the devices ahead of the line's own ring write.
                P_WAIT: begin
                    if (count == 5'd0 || mem_down || (read_issued[slot_low] && read_issued[slot_high])) begin
                        group_low <= low_row;
                        group_count <= count[3:0];
                        slot_row <= found_row[2] ? found_row[1:0] : row_in_low ? slot_low : slot_high;
                        if (count != 5'd0) begin
                            frontier <= high_row;
                            have_frontier <= 1'b1;
                        end
                        pstate <= P_IDLE;
                    end
                end

                default: pstate <= P_IDLE;
            endcase

            // take a free slot for the batch of one end of the range
            if (allocate) begin
                busy[first_free] <= 1'b1;
                current[first_free] <= 1'b1;
                closed[first_free] <= 1'b0;
                read_issued[first_free] <= 1'b0;
                read_done[first_free] <= '0;
                queued[first_free] <= 1'b0;
                pushed[first_free] <= 1'b0;
                batch[first_free] <= pstate == P_FIRST ? low_row[19:3] : high_row[19:3];
                written[first_free] <= '0;
                good[first_free] <= '0;
                swath_tag[first_free] <= swath_now;
            end

            // release: group rows owed, row written, capture queued
            if (release_line) begin
                group_wr <= group_wr + 1'b1;
                capture_wr <= capture_wr + 1'b1;
                released_count <= released_count + 1'b1;
                if (group_count != 4'd0) begin
                    group_rows[slot_low] <= group_rows[slot_low] + first_count;
                    if (second_count != 4'd0)
                        group_rows[slot_high] <= group_rows[slot_high] + second_count;
                end
                if (plan_write) begin
                    written[slot_row][row[2:0]] <= 1'b1;
                    good[slot_row][row[2:0]] <= plan_good;
                end
                // the last line of a swath leaves every batch
                if (plan_last) begin
                    closed <= closed | current;
                    current <= '0;
                end
            end

            // rows handed to the correlator
            if (g_row_done)
                group_rows[g_slot] <= group_rows[g_slot] - 1'b1;

            // captures leave with the line's last beat
            if (capture_end) begin
                capture_rd <= capture_rd + 1'b1;
                captured_count <= captured_count + 1'b1;
            end

            // read data
            if (resp_take) begin
                if (resp_word[resp_pick] != 4'd8) begin
                    resp_word[resp_pick] <= resp_word[resp_pick] + 1'b1;
                end else begin
                    resp_word[resp_pick] <= '0;
                    resp_half[resp_pick] <= resp_half[resp_pick] + 1'b1;
                end
            end
            if (held_write && held_last)
                read_done[held_slot][held_device] <= 1'b1;

            // commands taken
            if (cmd_valid && cmd_ready) begin
                if (cmd_read)
                    read_issued[cmd_slot] <= 1'b1;
                else
                    job_issue <= job_issue + 1'b1;
            end

            // new write-back job
            if (job_add && job_wr - job_rd != 3'd4) begin
                queued[job_add_slot] <= 1'b1;
                job_slot[job_wr[1:0]] <= job_add_slot;
                job_need[job_wr[1:0]] <= released_count;
                job_wr <= job_wr + 1'b1;
            end

            // write-back data, device 4 to 7 in turn
            w_inflight <= w_inflight + 2'(w_grant) - 2'(p3_w);
            if (p3_w)
                wq_wr <= wq_wr + 1'b1;
            if (wr_valid && wr_ready)
                wq_rd <= wq_rd + 1'b1;
            if (!w_active) begin
                if (w_start) begin
                    w_active <= 1'b1;
                    w_slot <= job_slot[job_rd[1:0]];
                    w_device <= '0;
                    w_half <= '0;
                    w_word <= '0;
                end
            end else if (w_grant) begin
                if (w_word != 4'd8) begin
                    w_word <= w_word + 1'b1;
                end else begin
                    w_word <= '0;
                    w_half <= w_half + 1'b1;
                    if (w_half == 2'd3) begin
                        w_device <= w_device + 1'b1;
                        if (w_device == 2'd3) begin
                            w_active <= 1'b0;
                            w_finished <= 1'b1;
                        end
                    end
                end
            end
            // the job leaves with its last beat
            if (write_done) begin
                pushed[job_slot[job_rd[1:0]]] <= 1'b1;
                job_rd <= job_rd + 1'b1;
                w_finished <= 1'b0;
            end

            // free a finished slot
            for (int j = 0; j < 4; j++)
                if (busy[j] && closed[j] && group_rows[j] == 4'd0 && (written[j] == 8'd0 || pushed[j])
                    && read_done[j] == 4'hF)
                    busy[j] <= 1'b0;

            // A mem reset loses the reads and writes in flight. Reads not
            // complete are issued again, and so are the write-backs whose
            // data had not all left.
            if (cut) begin
                for (int j = 0; j < 4; j++) begin
                    resp_half[j] <= '0;
                    resp_word[j] <= '0;
                    if (read_done[j] != 4'hF) begin
                        read_issued[j] <= 1'b0;
                        read_done[j] <= '0;
                    end
                end
                job_issue <= job_rd + 3'(write_done);
                w_active <= 1'b0;
                w_finished <= 1'b0;
                wq_wr <= '0;
                wq_rd <= '0;
                w_inflight <= '0;
            end
        end
    end

    logic unused_strip;
    assign unused_strip = ^{gq_room[2], wq_room[2]};

endmodule
