// Scheduler register window

module sched_regs (
    input  logic        clk,
    input  logic        rst,

    input  logic        rb_req,
    input  logic        rb_we,
    input  logic [11:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    output logic [16:0] pitch,
    output logic [16:0] ring_slots,
    output logic [15:0] block_length,
    output logic [15:0] align_line,
    output logic        correlator,
    output logic [15:0] corr_wait,

    // record log
    output logic [15:0] log_wait,
    input  logic [31:0] log_start,
    input  logic [31:0] log_end,
    input  logic [31:0] log_next,
    input  logic [3:0]  log_events,

    // seam table, one clock behind the index
    input  logic [3:0]  seam_index,
    output logic [23:0] seam_entry,

    input  logic [3:0]  buffers_used,
    input  logic        swath_open,
    input  logic        order_error,
    input  logic        mem_in_reset,
    input  logic [71:0] effect,
    input  logic [14:0] events,
    input  logic [3:0]  completions
);

    // 15 scheduler counters, then the 4 of the record log
    localparam int COUNTERS = 19;
    localparam int LAST = COUNTERS - 1;

    // decode
    logic       is_control, is_status, is_effect, is_counter, is_seam, is_log, is_log_counter;
    logic [3:0] index;
    logic [4:0] counter_index;
    assign index = rb_addr[5:2];
    assign is_control = rb_addr[11:5] == 7'd0 && rb_addr[1:0] == 2'd0 && rb_addr[4:2] != 3'd4
                        && rb_addr[4:2] != 3'd7;
    assign is_status = rb_addr == 12'h010;
    assign is_effect = rb_addr[11:4] == 8'h02 && rb_addr[1:0] == 2'd0 && rb_addr[3:2] != 2'd3;
    assign is_counter = rb_addr[11:6] == 6'd1 && rb_addr[1:0] == 2'd0 && index != 4'd15;
    assign is_seam = rb_addr[11:6] == 6'd2 && rb_addr[1:0] == 2'd0;
    assign is_log = rb_addr[11:5] == 7'h06 && rb_addr[1:0] == 2'd0;
    assign is_log_counter = is_log && rb_addr[4];
    assign counter_index = is_log_counter ? 5'd15 + 5'(rb_addr[3:2]) : {1'b0, index};

    // offsets in effect, sign-extended to 16 bits
    logic [10:0] tx, ex, sx;
    logic [12:0] ty, ey, sy;
    assign {sy, sx, ey, ex, ty, tx} = effect;

    function automatic logic [31:0] pair(input logic [10:0] x, input logic [12:0] y);
        return {{3{y[12]}}, y, {5{x[10]}}, x};
    endfunction

    // Seam table
    // The entries are LUT RAM without a reset, so a flag per entry, cleared
    // by the px reset, makes an entry read 0 until it is written again.
    logic [23:0] seam_table [16];
    logic [15:0] seam_written;

    always_ff @(posedge clk) begin
        if (rb_req && rb_we && is_seam)
            seam_table[index] <= {rb_wdata[28:16], rb_wdata[10:0]};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            seam_written <= '0;
            seam_entry <= '0;
        end else begin
            seam_entry <= seam_written[seam_index] ? seam_table[seam_index] : 24'd0;
            if (rb_req && rb_we && is_seam)
                seam_written[index] <= 1'b1;
        end
    end

    // offsets in effect or seam table entry, y above x
    logic [23:0] offset_pair;
    always_comb begin
        if (is_seam)
            offset_pair = seam_written[index] ? seam_table[index] : 24'd0;
        else if (rb_addr[3:2] == 2'd0)
            offset_pair = {ty, tx};
        else if (rb_addr[3:2] == 2'd1)
            offset_pair = {ey, ex};
        else
            offset_pair = {sy, sx};
    end

    // Counters
    // The counts live in one block RAM. Events gather in short counters,
    // and a sweep that visits one counter a clock adds them to the count in
    // the RAM. A host access to a counter waits for the sweep to reach it,
    // up to 22 clocks, and reads or loads the count as it is written back.
    (* ram_style = "block" *) logic [31:0] count_ram [32];
    logic [4:0]  sweep, sweep_read, sweep_add, sweep_write;
    logic [31:0] count_q, count_held, count_sum, count_new;
    logic [4:0]  gathered [COUNTERS];
    logic [7:0]  gathered_done, taken, taken_held;
    logic [COUNTERS-1:0] event_bits;
    logic [3:0]  completions_r;

    always_ff @(posedge clk) begin
        count_q <= count_ram[sweep];
        count_held <= count_q;
        if (sweep_write != 5'd31)
            count_ram[sweep_write] <= count_new;
    end

    // The RAM has no reset, so the first sweep after a px reset writes the
    // gathered events alone into every counter.
    logic clearing;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep <= '0;
            sweep_read <= 5'd31;
            sweep_add <= 5'd31;
            sweep_write <= 5'd31;
            clearing <= 1'b1;
            event_bits <= '0;
            completions_r <= '0;
            gathered_done <= '0;
            taken <= '0;
            taken_held <= '0;
            for (int c = 0; c < COUNTERS; c++)
                gathered[c] <= '0;
        end else begin
            sweep <= sweep == 5'(LAST) ? 5'd0 : sweep + 1'b1;
            sweep_read <= sweep;
            sweep_add <= sweep_read;
            sweep_write <= sweep_add;
            if (sweep_add == 5'(LAST))
                clearing <= 1'b0;

            // count events a clock late
            event_bits <= {log_events, events};
            completions_r <= completions;

            // hand the gathered events of the counter being read to the sweep
            taken <= sweep == 5'd7 ? gathered_done : 8'(gathered[sweep]);
            taken_held <= taken;
            for (int c = 0; c < COUNTERS; c++)
                if (c != 7)
                    gathered[c] <= (sweep == 5'(c) ? 5'd0 : gathered[c]) + 5'(event_bits[c]);
            gathered_done <= (sweep == 5'd7 ? 8'd0 : gathered_done) + 8'(completions_r);
        end
    end

    // Host access to a counter. It is answered a clock after the sweep
    // reaches it, with the count as the sweep writes it back.
    logic        access, access_we, access_done;
    logic [4:0]  access_index;
    logic [31:0] access_data;
    logic        access_hit;
    assign access_hit = access && access_index == sweep_add;
    assign count_sum = clearing ? 32'(taken_held) : count_held + 32'(taken_held);

    always_ff @(posedge clk) begin
        count_new <= access_hit && access_we ? access_data : count_sum;
    end

    // Register window
    // Every other register answers a clock after its request.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pitch <= 17'd32768;
            ring_slots <= 17'd66560;
            block_length <= 16'd4096;
            align_line <= 16'd16;
            correlator <= 1'b0;
            corr_wait <= 16'd1024;
            log_wait <= 16'd563;
            rb_ack <= 1'b0;
            rb_err <= 1'b0;
            rb_rdata <= '0;
            access <= 1'b0;
            access_we <= 1'b0;
            access_done <= 1'b0;
            access_index <= '0;
            access_data <= '0;
        end else begin
            rb_ack <= 1'b0;
            rb_err <= 1'b0;
            access_done <= access_hit;

            if (rb_req && (is_counter || is_log_counter)) begin
                access <= 1'b1;
                access_we <= rb_we;
                access_index <= counter_index;
                access_data <= rb_wdata;
            end else if (rb_req) begin
                rb_ack <= 1'b1;
                rb_err <= !(is_control || is_status || is_effect || is_seam || is_log);
                rb_rdata <= '0;
            end

            if (access_hit)
                access <= 1'b0;
            if (access_done) begin
                rb_ack <= 1'b1;
                rb_rdata <= count_new;
            end

            if (rb_req && is_control) begin
                case (rb_addr[4:2])
                    3'd0: rb_rdata <= {15'd0, pitch};
                    3'd1: rb_rdata <= {15'd0, ring_slots};
                    3'd2: rb_rdata <= {16'd0, block_length};
                    3'd3: rb_rdata <= {16'd0, align_line};
                    3'd5: rb_rdata <= {31'd0, correlator};
                    default: rb_rdata <= {16'd0, corr_wait};
                endcase
                if (rb_we) begin
                    case (rb_addr[4:2])
                        3'd0: pitch <= rb_wdata[16:0];
                        3'd1: ring_slots <= {rb_wdata[16:1], 1'b0};
                        3'd2: block_length <= rb_wdata[15:0];
                        3'd3: align_line <= rb_wdata[15:0];
                        3'd5: correlator <= rb_wdata[0];
                        default: corr_wait <= rb_wdata[15:0];
                    endcase
                end
            end
            if (rb_req && is_status)
                rb_rdata <= {25'd0, mem_in_reset, order_error, swath_open, buffers_used};
            if (rb_req && (is_effect || is_seam))
                rb_rdata <= pair(offset_pair[10:0], offset_pair[23:11]);

            // record log numbers and wait
            if (rb_req && is_log && !rb_addr[4]) begin
                case (rb_addr[3:2])
                    2'd0: rb_rdata <= log_start;
                    2'd1: rb_rdata <= log_end;
                    2'd2: rb_rdata <= log_next;
                    default: rb_rdata <= {16'd0, log_wait};
                endcase
                if (rb_we && rb_addr[3:2] == 2'd3)
                    log_wait <= rb_wdata[15:0];
            end
        end
    end

endmodule
