// Sensor head stimulus for the link unit tests

`timescale 1ns / 1ps

module link_head
    import link_tb_pkg::*;
(
    output logic       link_clk,
    output logic [7:0] link_data,
    output logic       link_frame,
    input  logic       head_ctrl
);

    localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;

    // frame kinds and faults
    localparam int KIND_LINE = 1;
    localparam int KIND_TRAILER = 2;

    // queues hold frames as plain vectors
    typedef logic [$bits(frame_t)-1:0] frame_bits_t;

    frame_bits_t queue [$];

    // per-lane delay on the board, lanes 0 to 7 data, 8 framing
    real lane_delay_ns [9];

    // head state
    typedef enum int { IDLE, TRAIN, FRAMES } mode_t;

    mode_t       mode = IDLE;
    logic        resume_pending = 1'b0;
    logic        clock_stopped = 1'b0;
    int          train_phase = 0;
    logic [3:0]  word_nibbles [9];

    // current frame
    frame_t      frame;
    logic        frame_busy = 1'b0;
    int          frame_word = 0;
    int          frame_length = 0;
    logic [7:0]  frame_bytes [20];
    logic        have_previous = 1'b0;
    logic [31:0] previous_crc = '0;
    logic [15:0] previous_swath = '0;

    // log of the frames that went out on the wire in full
    frame_bits_t sent [$];
    frame_bits_t dropped [$];
    int          commands_seen [256];

    // the training cycle, first nibble in the top bits
    localparam logic [63:0] TRAINING = 64'h1248_36C9_5A7E_DB0F;

    // pixel word w of line n
    function automatic logic [31:0] pixel_word(input logic [31:0] number, input int w);
        logic [31:0] value;
        value = number * 32'h9E3779B1 ^ (32'(w) * 32'h85EBCA77);
        value = value ^ (value >> 13) ^ (32'(w) << 20);
        return value;
    endfunction

    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        return next;
    endfunction

    // zlib CRC of the current frame's pixels and header bytes 4 to 15
    function automatic logic [31:0] line_crc(input logic [31:0] number);
        logic [31:0] crc;
        logic [31:0] word;
        crc = '1;
        for (int w = 0; w < 512; w++) begin
            word = pixel_word(number, w);
            for (int b = 0; b < 4; b++)
                crc = crc_byte(crc, word[8*b +: 8]);
        end
        for (int b = 4; b < 16; b++)
            crc = crc_byte(crc, frame_bytes[b]);
        return ~crc;
    endfunction

    // queue the lines of a swath, then its trailer
    task automatic add_swath(input logic [31:0] first, input int lines, input logic [15:0] swath,
                             input logic [19:0] first_row, input logic mirror);
        frame_t line;
        add_lines(first, lines, swath, first_row, mirror);
        line = '0;
        line.kind = 2'(KIND_TRAILER);
        line.number = first + 32'(lines - 1);
        line.swath = swath;
        queue.push_back(line);
    endtask

    // queue the lines of a swath without its trailer
    task automatic add_lines(input logic [31:0] first, input int lines, input logic [15:0] swath,
                             input logic [19:0] first_row, input logic mirror);
        frame_t line;
        for (int i = 0; i < lines; i++) begin
            line = '0;
            line.kind = 2'(KIND_LINE);
            line.number = first + 32'(i);
            line.swath = swath;
            line.row = mirror ? first_row - 20'(i) : first_row + 20'(i);
            line.die = 8'(i / 16);
            line.mirror = mirror;
            queue.push_back(line);
        end
    endtask

    // fault of a queued line, found by its number
    task automatic mark(input logic [31:0] number, input string fault);
        frame_t line;
        for (int i = 0; i < queue.size(); i++) begin
            line = queue[i];
            if (line.kind == 2'(KIND_LINE) && line.number == number) begin
                if (fault == "pixel") line.bad_pixel = 1'b1;
                else if (fault == "number") line.bad_number = 1'b1;
                else if (fault == "sync") line.bad_sync = 1'b1;
                else if (fault == "renumber") line.number = line.number - 32'd3;
                else if (fault != "skip") $fatal(1, "head: unknown fault %s", fault);
                if (fault == "skip")
                    queue.delete(i);
                else
                    queue[i] = line;
                return;
            end
        end
        $fatal(1, "head: line %0d is not queued", number);
    endtask

    // start the next frame from the queue
    task automatic start_frame();
        frame_busy = 1'b0;
        if (queue.size() == 0)
            return;
        frame = queue.pop_front();
        frame_busy = 1'b1;
        frame_word = 0;
        frame_length = (frame.kind == 2'(KIND_LINE)) ? 512 : 64;
        for (int b = 0; b < 20; b++)
            frame_bytes[b] = 8'h00;
        {frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3]} = SYNC_WORD;
        frame_bytes[4] = (frame.kind == 2'(KIND_LINE)) ? 8'h01 : 8'h02;
        frame_bytes[5] = {6'd0, have_previous && previous_swath == frame.swath, frame.mirror};
        {frame_bytes[6], frame_bytes[7]} = frame.swath;
        {frame_bytes[8], frame_bytes[9], frame_bytes[10], frame_bytes[11]} = frame.number;
        {frame_bytes[12], frame_bytes[13], frame_bytes[14]} = {4'd0, frame.row};
        frame_bytes[15] = frame.die;
        {frame_bytes[16], frame_bytes[17], frame_bytes[18], frame_bytes[19]} = previous_crc;
        if (frame.kind == 2'(KIND_LINE)) begin
            previous_crc = line_crc(frame.number);
            previous_swath = frame.swath;
            have_previous = 1'b1;
        end else begin
            have_previous = 1'b0;
        end
        if (frame.bad_number)
            frame_bytes[11] = frame_bytes[11] ^ 8'h01;
        if (frame.bad_sync)
            frame_bytes[2] = 8'h00;
    endtask

    // next word of the current frame, with the faults applied on the wire
    task automatic frame_word_out();
        logic [31:0] word;
        logic [7:0]  frame_byte;
        int          k;
        word = (frame.kind == 2'(KIND_LINE)) ? pixel_word(frame.number, frame_word) : 32'd0;
        if (frame.bad_pixel && frame_word == 100)
            word = word ^ 32'h00000008;
        for (int j = 0; j < 4; j++) begin
            word_nibbles[2*j + 1] = word[8*j + 4 +: 4];
            word_nibbles[2*j] = word[8*j +: 4];
        end
        k = frame_word / 2;
        frame_byte = (k < 20) ? frame_bytes[k] : 8'h00;
        word_nibbles[8] = (frame_word % 2 == 0) ? frame_byte[7:4] : frame_byte[3:0];
    endtask

    // produce one word: training, idle or frames
    task automatic next_word();
        logic show;

        for (int i = 0; i < 9; i++)
            word_nibbles[i] = 4'h0;

        // frames keep their own time while the head trains
        if (!frame_busy && (mode != IDLE || resume_pending))
            start_frame();
        if (resume_pending && (!frame_busy || frame_word == 0)) begin
            mode = FRAMES;
            resume_pending = 1'b0;
        end

        show = (mode == FRAMES) && frame_busy;
        if (frame_busy) begin
            if (show)
                frame_word_out();
            frame_word++;
            if (frame_word == frame_length) begin
                if (show)
                    sent.push_back(frame);
                else
                    dropped.push_back(frame);
                frame_busy = 1'b0;
            end
        end

        if (mode == TRAIN) begin
            for (int i = 0; i < 9; i++)
                word_nibbles[i] = TRAINING[60 - 4 * train_phase +: 4];
            train_phase = (train_phase + 1) % 16;
        end
    endtask

    // bit and clock generator, data centred between clock edges
    logic [8:0] lane_bits;
    logic [8:0] lane_out;
    int         bit_index = 0;
    event       bit_tick;

    initial begin
        link_clk = 1'b0;
        lane_bits = '0;
        for (int i = 0; i < 9; i++)
            word_nibbles[i] = 4'h0;
        forever begin
            #1.25;
            if (!clock_stopped) begin
                if (bit_index == 0)
                    next_word();
                for (int i = 0; i < 9; i++)
                    lane_bits[i] = word_nibbles[i][3 - bit_index];
                bit_index = (bit_index + 1) % 4;
                -> bit_tick;
            end
            #1.25;
            if (!clock_stopped)
                link_clk = !link_clk;
        end
    end

    // Every bit is driven by a process of its own, its lane's board delay
    // after it was made, which stays exact for delays of many bits.
    for (genvar i = 0; i < 9; i++) begin : g_lane
        task automatic drive_later(input logic value, input real delay_ns);
            #(delay_ns) lane_out[i] = value;
        endtask

        initial lane_out[i] = 1'b0;

        always @(bit_tick)
            fork
                drive_later(lane_bits[i], lane_delay_ns[i]);
            join_none
    end

    assign link_data = lane_out[7:0];
    assign link_frame = lane_out[8];

    // head control receiver, 1 Mbaud 8N1
    initial begin
        logic [7:0] command;
        for (int i = 0; i < 256; i++)
            commands_seen[i] = 0;
        forever begin
            @(negedge head_ctrl);
            #500;
            if (head_ctrl == 1'b0) begin
                for (int b = 0; b < 8; b++) begin
                    #1000;
                    command[b] = head_ctrl;
                end
                #1000;
                if (head_ctrl != 1'b1)
                    $display("%0t head: framing error on head_ctrl", $time);
                commands_seen[command]++;
                $display("%0t head: command 0x%02h", $time, command);
                case (command)
                    8'h54: begin
                        mode = TRAIN;
                        resume_pending = 1'b0;
                    end
                    8'h4E: if (mode == TRAIN) resume_pending = 1'b1;
                    8'h52: begin
                        mode = IDLE;
                        resume_pending = 1'b0;
                    end
                    default: $display("%0t head: unknown command 0x%02h", $time, command);
                endcase
            end
        end
    end

endmodule
