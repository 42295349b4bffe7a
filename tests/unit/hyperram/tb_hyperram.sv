// HyperRAM controllers unit testbench

`timescale 1ps / 1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off INITIALDLY */

module tb_hyperram;

    localparam int MEM_HALF = 3332;
    localparam int PX_HALF = 4545;
    localparam int REGION = 256;

    // Test selection
    string  test_name;
    string  fault;
    integer operations;
    integer errors = 0;
    integer delay_base, delay_step;
    reg     verbose = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "basic";
        if (!$value$plusargs("operations=%d", operations))
            operations = 40;
        verbose = $test$plusargs("verbose");
        // CK edge to read data, per device
        if (!$value$plusargs("delay_base=%d", delay_base))
            delay_base = 1500;
        if (!$value$plusargs("delay_step=%d", delay_step))
            delay_step = 300;
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
    end

    // Clocks, mem90 a quarter period behind mem
    reg mem_clk = 1'b0, mem90_clk = 1'b0, px_clk = 1'b0;

    always #(MEM_HALF) mem_clk = ~mem_clk;
    initial begin
        #(MEM_HALF / 2);
        forever #(MEM_HALF) mem90_clk = ~mem90_clk;
    end
    always #(PX_HALF) px_clk = ~px_clk;

    // Resets as the reset controller gives them
    reg  mem_rst_req = 1'b1, px_rst_req = 1'b1;
    wire mem_rst, px_rst;

    reset_sync mem_sync (.clk(mem_clk), .rst_in(mem_rst_req), .rst_out(mem_rst));
    reset_sync px_sync (.clk(px_clk), .rst_in(px_rst_req), .rst_out(px_rst));

    // Controller ports
    wire [7:0]   cmd_ready, wr_ready;
    reg  [7:0]   cmd_valid = '0, cmd_write = '0, cmd_reverse = '0, wr_valid = '0;
    reg  [191:0] cmd_address = '0;
    reg  [63:0]  cmd_beats = '0, cmd_tag = '0;
    reg  [47:0]  cmd_row_beats = '0;
    reg  [255:0] wr_data = '0;
    wire [7:0]   test_valid, test_last, earlier_valid, earlier_last, other_valid, other_last, other_write;
    reg  [7:0]   test_ready = '0, earlier_ready = '0, other_ready = '0;
    wire [255:0] test_data, earlier_data, other_data;
    wire [63:0]  test_tag, earlier_tag, other_tag;

    reg         rb_req = 1'b0, rb_we = 1'b0;
    reg  [11:0] rb_addr = '0;
    reg  [31:0] rb_wdata = '0;
    wire        rb_ack, rb_err;
    wire [31:0] rb_rdata;

    wire [3:0]  hr_ck, hr_ck_n, hr_cs_n, hb_cs_n;
    wire [3:0]  hr_rwds;
    wire [31:0] hr_dq;
    wire        hr_reset_top_n, hr_reset_bot_n, hb_ck, hb_ck_n;
    wire [1:0]  hb_rwds;
    wire [15:0] hb_dq;

    hyperram_top #(
        .RESET_CLOCKS(150),
        .WAIT_CLOCKS (300)
    ) dut (
        .mem_clk       (mem_clk),
        .mem90_clk     (mem90_clk),
        .mem_rst       (mem_rst),
        .mem_rst_req   (mem_rst_req),
        .px_clk        (px_clk),
        .px_rst_req    (px_rst_req),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_write     (cmd_write),
        .cmd_reverse   (cmd_reverse),
        .cmd_address   (cmd_address),
        .cmd_beats     (cmd_beats),
        .cmd_row_beats (cmd_row_beats),
        .cmd_tag       (cmd_tag),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_data       (wr_data),
        .test_valid    (test_valid),
        .test_ready    (test_ready),
        .test_data     (test_data),
        .test_tag      (test_tag),
        .test_last     (test_last),
        .earlier_valid (earlier_valid),
        .earlier_ready (earlier_ready),
        .earlier_data  (earlier_data),
        .earlier_tag   (earlier_tag),
        .earlier_last  (earlier_last),
        .other_valid   (other_valid),
        .other_ready   (other_ready),
        .other_data    (other_data),
        .other_tag     (other_tag),
        .other_last    (other_last),
        .other_write   (other_write),
        .rb_req        (rb_req),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack),
        .rb_rdata      (rb_rdata),
        .rb_err        (rb_err),
        .hr_ck         (hr_ck),
        .hr_ck_n       (hr_ck_n),
        .hr_cs_n       (hr_cs_n),
        .hr_rwds       (hr_rwds),
        .hr_dq         (hr_dq),
        .hr_reset_top_n(hr_reset_top_n),
        .hr_reset_bot_n(hr_reset_bot_n),
        .hb_ck         (hb_ck),
        .hb_ck_n       (hb_ck_n),
        .hb_cs_n       (hb_cs_n),
        .hb_rwds       (hb_rwds),
        .hb_dq         (hb_dq)
    );

    // Planted pin faults on the bottom buses: CS# of device 4 arriving
    // 2 ns late, or one CK pulse missing in the command of device 4
    reg  cs_late = 1'b0, ck_pause = 1'b0, ck_gate = 1'b0, cs4_late = 1'b1;
    wire hb_ck_pin = hb_ck && !ck_gate;
    wire hb_ck_n_pin = hb_ck_n || ck_gate;
    wire [3:0] hb_cs_n_pin = {hb_cs_n[3:1], cs_late ? cs4_late : hb_cs_n[0]};

    task automatic delay_cs(input reg level);
        #2000 cs4_late = level;
    endtask

    always @(hb_cs_n[0]) begin
        fork
            delay_cs(hb_cs_n[0]);
        join_none
    end

    always @(negedge hb_cs_n[0]) begin
        if (ck_pause && !ck_gate && !mem_rst) begin
            repeat (3) @(posedge mem_clk);
            ck_gate = 1'b1;
            @(posedge mem_clk);
            ck_gate = 1'b0;
        end
    end

    // Devices 0 to 3 on their own buses, 4 to 7 in pairs on the shared CK.
    // The project's independent device model can stand in for the unit's own.
`ifdef HR_SHARED_MODEL
    `define HR_DEVICE hyperram_model #(.DEVICE
    `define HR_DEVICE_END , .ADDRESS_BITS(17))
`else
    `define HR_DEVICE hr_test_device #(.INDEX
    `define HR_DEVICE_END )
`endif
    `HR_DEVICE(0) `HR_DEVICE_END device0 (.ck(hr_ck[0]), .ck_n(hr_ck_n[0]), .cs_n(hr_cs_n[0]),
        .reset_n(hr_reset_top_n), .dq(hr_dq[7:0]), .rwds(hr_rwds[0]));
    `HR_DEVICE(1) `HR_DEVICE_END device1 (.ck(hr_ck[1]), .ck_n(hr_ck_n[1]), .cs_n(hr_cs_n[1]),
        .reset_n(hr_reset_top_n), .dq(hr_dq[15:8]), .rwds(hr_rwds[1]));
    `HR_DEVICE(2) `HR_DEVICE_END device2 (.ck(hr_ck[2]), .ck_n(hr_ck_n[2]), .cs_n(hr_cs_n[2]),
        .reset_n(hr_reset_top_n), .dq(hr_dq[23:16]), .rwds(hr_rwds[2]));
    `HR_DEVICE(3) `HR_DEVICE_END device3 (.ck(hr_ck[3]), .ck_n(hr_ck_n[3]), .cs_n(hr_cs_n[3]),
        .reset_n(hr_reset_top_n), .dq(hr_dq[31:24]), .rwds(hr_rwds[3]));
    `HR_DEVICE(4) `HR_DEVICE_END device4 (.ck(hb_ck_pin), .ck_n(hb_ck_n_pin), .cs_n(hb_cs_n_pin[0]),
        .reset_n(hr_reset_bot_n), .dq(hb_dq[7:0]), .rwds(hb_rwds[0]));
    `HR_DEVICE(5) `HR_DEVICE_END device5 (.ck(hb_ck_pin), .ck_n(hb_ck_n_pin), .cs_n(hb_cs_n_pin[1]),
        .reset_n(hr_reset_bot_n), .dq(hb_dq[7:0]), .rwds(hb_rwds[0]));
    `HR_DEVICE(6) `HR_DEVICE_END device6 (.ck(hb_ck_pin), .ck_n(hb_ck_n_pin), .cs_n(hb_cs_n_pin[2]),
        .reset_n(hr_reset_bot_n), .dq(hb_dq[15:8]), .rwds(hb_rwds[1]));
    `HR_DEVICE(7) `HR_DEVICE_END device7 (.ck(hb_ck_pin), .ck_n(hb_ck_n_pin), .cs_n(hb_cs_n_pin[3]),
        .reset_n(hr_reset_bot_n), .dq(hb_dq[15:8]), .rwds(hb_rwds[1]));

    // Register access on the mem clock
    task automatic reg_access(input reg write, input [11:0] address, input [31:0] value,
                              output [31:0] result, output reg error);
        // Drive and sample away from the rising edge
        @(negedge mem_clk);
        rb_req = 1'b1;
        rb_we = write;
        rb_addr = address;
        rb_wdata = value;
        @(negedge mem_clk);
        rb_req = 1'b0;
        rb_we = 1'b0;
        @(negedge mem_clk);
        @(negedge mem_clk);
        if (!rb_ack) begin
            errors = errors + 1;
            $display("%0t ps ERROR register %03h not acknowledged on the third clock", $time, address);
        end
        result = rb_rdata;
        error = rb_err;
    endtask

    task automatic reg_read(input [11:0] address, output [31:0] result);
        reg error;
        reg_access(1'b0, address, 32'd0, result, error);
        if (error) begin
            errors = errors + 1;
            $display("%0t ps ERROR register %03h answered with an error", $time, address);
        end
    endtask

    task automatic reg_write(input [11:0] address, input [31:0] value);
        reg [31:0] ignored;
        reg error;
        reg_access(1'b1, address, value, ignored, error);
        if (error) begin
            errors = errors + 1;
            $display("%0t ps ERROR register %03h refused a write", $time, address);
        end
    endtask

    // Per-controller stimulus and checking
    event   go;
    reg [7:0] port_done = '0;
    reg [7:0] port_idle = '0;
    reg       flush = 1'b0;
    integer   region = 0;

    for (genvar k = 0; k < 8; k++) begin : g_port
        reg [47:0] cmd_queue [$];
        reg [31:0] data_queue [$];
        reg [41:0] expect_test [$];
        reg [41:0] expect_earlier [$];
        reg [41:0] expect_other [$];
        reg [7:0]  shadow [0:(1 << 18) - 1];
        integer    seed = 1000 + k;
        integer    checked = 0;
        integer    ii;

        initial begin
            for (ii = 0; ii < (1 << 18); ii = ii + 1)
                shadow[ii] = 8'(ii * 7) ^ 8'(ii >> 8) ^ 8'(k * 16'h35);
        end

        function automatic [31:0] shadow_beat(input integer word);
            shadow_beat = {shadow[2*word + 3], shadow[2*word + 2], shadow[2*word + 1], shadow[2*word]};
        endfunction

        // Queue a write and remember its data
        task automatic write(input integer word, input integer beats, input [7:0] tag);
            reg [31:0] value;
            integer b;
            cmd_queue.push_back({1'b1, 1'b0, 24'(word), 8'(beats), 6'd0, tag});
            for (b = 0; b < beats; b = b + 1) begin
                value = $random(seed);
                data_queue.push_back(value);
                {shadow[2*word + 4*b + 3], shadow[2*word + 4*b + 2],
                 shadow[2*word + 4*b + 1], shadow[2*word + 4*b]} = value;
            end
            expect_other.push_back({1'b1, tag, 1'b1, 32'd0});
        endtask

        // Queue a read of rows rows of row_beats beats, last row first when
        // reversed
        task automatic read(input integer word, input integer rows, input integer row_beats,
                            input reg reverse, input [7:0] tag);
            integer r, b, beats, row, position;
            reg [41:0] entry;
            beats = rows * row_beats;
            cmd_queue.push_back({1'b0, reverse, 24'(word), 8'(beats), reverse ? 6'(row_beats) : 6'd0, tag});
            position = 0;
            for (r = 0; r < rows; r = r + 1) begin
                row = reverse ? rows - 1 - r : r;
                for (b = 0; b < row_beats; b = b + 1) begin
                    entry = {1'b0, tag, position == beats - 1,
                             shadow_beat(word + 2 * (row * row_beats + b))};
                    if (tag[7:6] == 2'b00)
                        expect_test.push_back(entry);
                    else if (tag[7:6] == 2'b01)
                        expect_earlier.push_back(entry);
                    else
                        expect_other.push_back(entry);
                    position = position + 1;
                end
            end
        endtask

        // Drive commands and write data
        always @(posedge px_clk) begin
            if (flush) begin
                cmd_valid[k] <= 1'b0;
                wr_valid[k] <= 1'b0;
                cmd_queue.delete();
                data_queue.delete();
            end else begin
                // The head of each queue is the one on offer
                if (cmd_valid[k] && cmd_ready[k]) begin
                    if (verbose)
                        $display("%0t ps port %0d command %012h", $time, k, cmd_queue[0]);
                    void'(cmd_queue.pop_front());
                end
                if (!cmd_valid[k] || cmd_ready[k]) begin
                    cmd_valid[k] <= cmd_queue.size() != 0;
                    if (cmd_queue.size() != 0)
                        {cmd_write[k], cmd_reverse[k], cmd_address[24*k +: 24], cmd_beats[8*k +: 8],
                         cmd_row_beats[6*k +: 6], cmd_tag[8*k +: 8]} <= cmd_queue[0];
                end
                if (wr_valid[k] && wr_ready[k])
                    void'(data_queue.pop_front());
                if (!wr_valid[k] || wr_ready[k]) begin
                    wr_valid[k] <= data_queue.size() != 0;
                    if (data_queue.size() != 0)
                        wr_data[32*k +: 32] <= data_queue[0];
                end
            end
        end

        // Check responses with random back-pressure
        task automatic check(input integer channel, input reg [41:0] got);
            reg [41:0] want;
            integer size;
            size = (channel == 0) ? expect_test.size() :
                   (channel == 1) ? expect_earlier.size() : expect_other.size();
            if (verbose)
                $display("%0t ps port %0d channel %0d response %h", $time, k, channel, got);
            if (size == 0) begin
                errors = errors + 1;
                $display("%0t ps ERROR controller %0d channel %0d: unexpected beat %h", $time, k, channel, got);
            end else begin
                if (channel == 0)
                    want = expect_test.pop_front();
                else if (channel == 1)
                    want = expect_earlier.pop_front();
                else
                    want = expect_other.pop_front();
                checked = checked + 1;
                if (got !== want) begin
                    errors = errors + 1;
                    $display("%0t ps ERROR controller %0d channel %0d: got write %b tag %02h last %b data %08h, want write %b tag %02h last %b data %08h",
                             $time, k, channel, got[41], got[40:33], got[32], got[31:0],
                             want[41], want[40:33], want[32], want[31:0]);
                end
            end
        endtask

        always @(posedge px_clk) begin
            if (flush) begin
                expect_test.delete();
                expect_earlier.delete();
                expect_other.delete();
            end else begin
                if (test_valid[k] && test_ready[k])
                    check(0, {1'b0, test_tag[8*k +: 8], test_last[k], test_data[32*k +: 32]});
                if (earlier_valid[k] && earlier_ready[k])
                    check(1, {1'b0, earlier_tag[8*k +: 8], earlier_last[k], earlier_data[32*k +: 32]});
                if (other_valid[k] && other_ready[k])
                    check(2, {other_write[k], other_tag[8*k +: 8], other_last[k], other_data[32*k +: 32]});
            end
            test_ready[k] <= ($random(seed) & 3) != 0;
            earlier_ready[k] <= ($random(seed) & 3) != 0;
            other_ready[k] <= ($random(seed) & 7) != 0;
            port_idle[k] <= (cmd_queue.size() == 0) && (data_queue.size() == 0) &&
                            (expect_test.size() == 0) && (expect_earlier.size() == 0) &&
                            (expect_other.size() == 0);
        end

        // Random traffic in the port's region, one region before and one after a reset
        task automatic traffic(input integer count);
            integer n, choice, beats, rows, row_beats, word, base;
            base = REGION + region * 20_000;
            for (n = 0; n < count; n = n + 1) begin
                choice = $random(seed) & 7;
                word = base + 2 * (($random(seed) & 32'h7fff) % 7_800);
                if (choice < 3) begin
                    beats = 1 + (($random(seed) & 32'h7fff) % 96);
                    if (choice == 0 && (n % 5) == 0)
                        beats = 255;
                    write(word, beats, 8'($random(seed)));
                end else if (choice < 6) begin
                    beats = 1 + (($random(seed) & 32'h7fff) % 96);
                    if ((n % 7) == 3)
                        beats = 255;
                    read(word, 1, beats, 1'b0, 8'($random(seed)));
                end else begin
                    case ($random(seed) & 3)
                        0: row_beats = 1;
                        1: row_beats = 4;
                        2: row_beats = 9;
                        default: row_beats = 16;
                    endcase
                    rows = 1 + (($random(seed) & 32'h7fff) % (255 / row_beats));
                    read(word, rows, row_beats, 1'b1, 8'($random(seed)));
                end
            end
        endtask

        initial begin
            forever begin
                @(go);
                port_done[k] = 1'b0;
                traffic(operations);
                port_done[k] = 1'b1;
            end
        end
    end

    // Wait for every queue to drain
    task automatic wait_idle(input integer limit_us);
        integer waited;
        waited = 0;
        repeat (4) @(posedge px_clk);
        while (port_idle != 8'hFF && waited < limit_us * 110) begin
            @(posedge px_clk);
            waited = waited + 1;
        end
        if (port_idle != 8'hFF) begin
            errors = errors + 1;
            $display("%0t ps ERROR traffic did not drain, idle ports %08b", $time, port_idle);
        end
    endtask

    // Bus status after training
    task automatic check_training(input integer controller, input reg want_fail);
        reg [31:0] status, training, eye;
        reg_read(12'(controller * 256 + 'h00), status);
        reg_read(12'(controller * 256 + 'h08), training);
        reg_read(12'(controller * 256 + 'h0C), eye);
        $display("controller %0d: status %02h, delay %0d, offset %0d, bus eye %0d+%0d, own eye %0d+%0d",
                 controller, status[7:0], training[6:0], training[10:8], training[22:16], training[31:24],
                 eye[6:0], eye[23:16]);
        if (!status[0] || status[1]) begin
            errors = errors + 1;
            $display("ERROR controller %0d not ready after training", controller);
        end
        if (status[2] != want_fail) begin
            errors = errors + 1;
            $display("ERROR controller %0d training %s, expected %s", controller,
                     status[2] ? "failed" : "passed", want_fail ? "a failure" : "a pass");
        end
    endtask

    task automatic wait_trained;
        reg [31:0] status;
        integer c;
        for (c = 0; c < 8; c = c + 1) begin
            status = '0;
            while (!status[0]) begin
                repeat (50) @(posedge mem_clk);
                reg_read(12'(c * 256), status);
            end
        end
    endtask

`ifdef HR_SHARED_MODEL
    // The shared model takes its delays in DELAYF steps and starts with no
    // contents, so it is filled with the pattern the shadows expect
    task automatic device_errors;
        errors = errors + device0.error_count + device1.error_count + device2.error_count +
                 device3.error_count + device4.error_count + device5.error_count +
                 device6.error_count + device7.error_count;
    endtask

    task automatic set_device(input integer index, input integer ck_to_dq, input integer eye);
        case (index)
            0: begin device0.read_delay_taps = ck_to_dq / 25; device0.eye_taps = eye / 25; end
            1: begin device1.read_delay_taps = ck_to_dq / 25; device1.eye_taps = eye / 25; end
            2: begin device2.read_delay_taps = ck_to_dq / 25; device2.eye_taps = eye / 25; end
            3: begin device3.read_delay_taps = ck_to_dq / 25; device3.eye_taps = eye / 25; end
            4: begin device4.read_delay_taps = ck_to_dq / 25; device4.eye_taps = eye / 25; end
            5: begin device5.read_delay_taps = ck_to_dq / 25; device5.eye_taps = eye / 25; end
            6: begin device6.read_delay_taps = ck_to_dq / 25; device6.eye_taps = eye / 25; end
            default: begin device7.read_delay_taps = ck_to_dq / 25; device7.eye_taps = eye / 25; end
        endcase
    endtask

    task automatic set_tcsm(input integer ps);
        device0.cs_low_max_ps = ps; device1.cs_low_max_ps = ps; device2.cs_low_max_ps = ps;
        device3.cs_low_max_ps = ps; device4.cs_low_max_ps = ps; device5.cs_low_max_ps = ps;
        device6.cs_low_max_ps = ps; device7.cs_low_max_ps = ps;
    endtask

    task automatic set_power_up(input integer ps);
        integer w;
        for (w = 0; w < (1 << 17); w = w + 1) begin
            device0.memory[w] = {fill_byte(2*w, 0), fill_byte(2*w + 1, 0)};
            device1.memory[w] = {fill_byte(2*w, 1), fill_byte(2*w + 1, 1)};
            device2.memory[w] = {fill_byte(2*w, 2), fill_byte(2*w + 1, 2)};
            device3.memory[w] = {fill_byte(2*w, 3), fill_byte(2*w + 1, 3)};
            device4.memory[w] = {fill_byte(2*w, 4), fill_byte(2*w + 1, 4)};
            device5.memory[w] = {fill_byte(2*w, 5), fill_byte(2*w + 1, 5)};
            device6.memory[w] = {fill_byte(2*w, 6), fill_byte(2*w + 1, 6)};
            device7.memory[w] = {fill_byte(2*w, 7), fill_byte(2*w + 1, 7)};
        end
    endtask

    function automatic [7:0] fill_byte(input integer index, input integer device);
        fill_byte = 8'(index * 7) ^ 8'(index >> 8) ^ 8'(device * 16'h35);
    endfunction
`else
    task automatic device_errors;
        $display("CK pauses inside transactions of devices 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
                 device0.pauses, device1.pauses, device2.pauses, device3.pauses,
                 device4.pauses, device5.pauses, device6.pauses, device7.pauses);
        errors = errors + device0.errors + device1.errors + device2.errors + device3.errors +
                 device4.errors + device5.errors + device6.errors + device7.errors;
    endtask

    // Per-device delays: CK edge to data in ps, and the width of the eye
    task automatic set_device(input integer index, input integer ck_to_dq, input integer eye);
        case (index)
            0: begin device0.ck_to_dq_ps = ck_to_dq; device0.eye_ps = eye; end
            1: begin device1.ck_to_dq_ps = ck_to_dq; device1.eye_ps = eye; end
            2: begin device2.ck_to_dq_ps = ck_to_dq; device2.eye_ps = eye; end
            3: begin device3.ck_to_dq_ps = ck_to_dq; device3.eye_ps = eye; end
            4: begin device4.ck_to_dq_ps = ck_to_dq; device4.eye_ps = eye; end
            5: begin device5.ck_to_dq_ps = ck_to_dq; device5.eye_ps = eye; end
            6: begin device6.ck_to_dq_ps = ck_to_dq; device6.eye_ps = eye; end
            default: begin device7.ck_to_dq_ps = ck_to_dq; device7.eye_ps = eye; end
        endcase
    endtask

    task automatic set_tcsm(input integer ps);
        device0.tcsm_ps = ps; device1.tcsm_ps = ps; device2.tcsm_ps = ps; device3.tcsm_ps = ps;
        device4.tcsm_ps = ps; device5.tcsm_ps = ps; device6.tcsm_ps = ps; device7.tcsm_ps = ps;
    endtask

    task automatic set_power_up(input integer ps);
        device0.power_up_ps = ps; device1.power_up_ps = ps; device2.power_up_ps = ps; device3.power_up_ps = ps;
        device4.power_up_ps = ps; device5.power_up_ps = ps; device6.power_up_ps = ps; device7.power_up_ps = ps;
    endtask
`endif

    // Reset one domain in mid-traffic and access every port in the first
    // cycle after the reset ends. The accesses wait in the queues, so each
    // command is offered while the port is still held.
    task automatic reset_in_traffic(input reg mem_domain);
        time released, first_ready;
        -> go;
        repeat (3000) @(posedge px_clk);
        if (mem_domain)
            $display("%0t ps: asserting the mem reset in mid-traffic", $time);
        else
            $display("%0t ps: asserting the px reset in mid-traffic", $time);
        if (mem_domain)
            mem_rst_req = 1'b1;
        else
            px_rst_req = 1'b1;
        flush = 1'b1;

        // The buses drain before RESET# falls, within 45 mem clocks and the
        // three of the synchronizers
        if (mem_domain) begin
            time requested;
            requested = $time;
            wait (!hr_reset_top_n);
            $display("%0t ps: RESET# fell %0d mem clocks after the reset request, CS# %04b %04b",
                     $time, ($time - requested) / (2 * MEM_HALF), hr_cs_n, hb_cs_n);
            if ($time - requested > 48 * 2 * MEM_HALF || hr_cs_n != 4'hF || hb_cs_n != 4'hF) begin
                errors = errors + 1;
                $display("%0t ps ERROR RESET# fell late or with a device selected", $time);
            end
        end
        repeat (8) @(posedge px_clk);
        if (cmd_ready != '0 || wr_ready != '0) begin
            errors = errors + 1;
            $display("%0t ps ERROR ports ready while in reset: cmd %08b write %08b", $time, cmd_ready, wr_ready);
        end
        if (test_valid != '0 || earlier_valid != '0 || other_valid != '0) begin
            errors = errors + 1;
            $display("%0t ps ERROR responses valid while in reset", $time);
        end
        repeat (20) @(posedge px_clk);
        @(posedge px_clk);
        flush <= 1'b0;
        region = region + 1;
        @(posedge px_clk);
        g_port[0].write(61_000 + 2_000 * region, 4, 8'hA5);
        g_port[0].read(61_000 + 2_000 * region, 1, 4, 1'b0, 8'h11);
        g_port[4].write(61_000 + 2_000 * region, 3, 8'h5A);
        g_port[4].read(61_000 + 2_000 * region, 3, 1, 1'b1, 8'h52);
        mem_rst_req = 1'b0;
        px_rst_req = 1'b0;
        released = $time;
        while (!(cmd_valid[0] && cmd_ready[0])) @(posedge px_clk);
        first_ready = $time;
        $display("%0t ps: port 0 took its first command %0d ps after the reset request ended, in its first ready cycle",
                 $time, first_ready - released);
        while (mem_rst) @(posedge mem_clk);
        wait_trained();
        wait_idle(400);
        -> go;
        wait_idle(1000);
    endtask

    // Sequence
    reg [31:0] value;
    integer    c;

    initial begin
        // Let the device models set their own defaults first
        #1;
        set_power_up(2_000_000);
        for (c = 0; c < 8; c = c + 1)
            set_device(c, delay_base + delay_step * c, 2400);

        if (test_name == "narrow") begin
            // Devices 4 and 5 share one delay but their eyes overlap by 4
            // steps, devices 6 and 7 by 22 steps
            set_device(4, 2700, 700);
            set_device(5, 3300, 700);
            set_device(6, 2700, 700);
            set_device(7, 2850, 700);
        end

        if (test_name == "tcsm")
            set_tcsm(1_300_000);

        // Planted faults, each of which the test must report
`ifndef HR_SHARED_MODEL
        if (fault == "data")
            device2.corrupt = 1;
`endif
        if (fault == "tcsm")
            set_tcsm(1_300_000);
        cs_late = (fault == "cs_late");
        ck_pause = (fault == "ck_pause");
        if (fault != "none")
            $display("planted fault: %s", fault);

        $display("hyperram unit test %s, %0d operations per port", test_name, operations);
        repeat (5) @(posedge mem_clk);
        mem_rst_req = 1'b0;
        px_rst_req = 1'b0;
        while (mem_rst) @(posedge mem_clk);

        if (test_name == "tcsm") begin
            // A short CS# limit and long bursts on every controller
            for (c = 0; c < 8; c = c + 1) begin
                reg_write(12'(c * 256 + 'h18), {8'd10, 8'd20, 6'd0, 10'd190});
                reg_write(12'(c * 256 + 'h14), {8'd0, 8'd255, 5'd0, 3'd3, 4'd0, 4'd6});
            end
        end

        wait_trained();
        for (c = 0; c < 8; c = c + 1)
            check_training(c, test_name == "narrow" && (c == 4 || c == 5));

        if (test_name == "reset") begin
            reset_in_traffic(1'b1);
            reset_in_traffic(1'b0);
        end else begin
            -> go;
            wait_idle(test_name == "tcsm" ? 2000 : 1000);
        end

        // Counters and limits
        for (c = 0; c < 8; c = c + 1) begin
            reg [31:0] transfers, cs_max, errs;
            reg_read(12'(c * 256 + 'h20), transfers);
            reg_read(12'(c * 256 + 'h1C), cs_max);
            reg_read(12'(c * 256 + 'h24), errs);
            $display("controller %0d: %0d reads, %0d writes, %0d split by the CS# limit, longest CS# low %0d clocks, strobe errors %0d",
                     c, transfers[15:0], transfers[31:16], errs[7:0], cs_max[9:0], errs[15:8]);
            if (test_name == "tcsm" && errs[7:0] == 0) begin
                errors = errors + 1;
                $display("ERROR controller %0d: no burst was split by the CS# limit", c);
            end
            if (test_name != "tcsm" && errs[7:0] != 0) begin
                errors = errors + 1;
                $display("ERROR controller %0d: bursts split by the CS# limit", c);
            end
            if (errs[15:8] != 0) begin
                errors = errors + 1;
                $display("ERROR controller %0d: read strobe errors", c);
            end
            if (cs_max[9:0] >= (test_name == "tcsm" ? 10'd190 : 10'd590)) begin
                errors = errors + 1;
                $display("ERROR controller %0d: CS# low for %0d clocks", c, cs_max[9:0]);
            end
        end

        // Clearing a counter by writing zero
        reg_write(12'h020, 32'd0);
        begin
            reg [31:0] transfers;
            reg_read(12'h020, transfers);
            if (transfers != 0) begin
                errors = errors + 1;
                $display("ERROR controller 0: transfer counts not cleared, %08h", transfers);
            end
        end

        // An address without a register answers with an error
        begin
            reg [31:0] ignored;
            reg error;
            reg_access(1'b0, 12'h830, 32'd0, ignored, error);
            if (!error) begin
                errors = errors + 1;
                $display("ERROR register 830 answered without an error");
            end
        end

        $display("beats checked per port: %0d %0d %0d %0d %0d %0d %0d %0d",
                 g_port[0].checked, g_port[1].checked, g_port[2].checked, g_port[3].checked,
                 g_port[4].checked, g_port[5].checked, g_port[6].checked, g_port[7].checked);
        device_errors();
        if (errors == 0)
            $display("PASS hyperram %s", test_name);
        else
            $display("FAIL hyperram %s: %0d errors", test_name, errors);
        $finish;
    end

    // Waveform on request
    initial begin
        string dump_file;
        if ($value$plusargs("dump=%s", dump_file)) begin
            $dumpfile(dump_file);
            $dumpvars(0, tb_hyperram);
        end
    end

    // Give up on a hang
    initial begin
        #(64'd20_000_000_000);
        $display("FAIL hyperram %s: time-out", test_name);
        $finish;
    end

endmodule
