// Link receiver unit testbench

`timescale 1ns / 1ps

module tb_link;

    import link_tb_pkg::*;

    localparam realtime LINE_TIME = 5120.0;
    localparam realtime RELOCK_LIMIT = 64 * LINE_TIME;

    // ctrl sequencer states, as in the LINK_STATE register
    localparam int STATE_LOCKED = 7;

    string   test = "basic";
    int      errors = 0;
    int      seed = 1;

    // clocks and resets
    logic ctrl_clk = 1'b0;
    logic px_clk = 1'b0;
    logic ctrl_rst_req = 1'b1;
    logic px_rst_req = 1'b1;

    always #10.0 ctrl_clk = !ctrl_clk;
    always #4.545 px_clk = !px_clk;

    // head and receiver
    wire        link_clk;
    wire [7:0]  link_data;
    wire        link_frame;
    wire        head_ctrl;

    logic        word_clk, word_rst, word_rst_req, window_rst;
    logic        rb_req, rb_we;
    logic [11:0] rb_addr;
    logic [31:0] rb_wdata, rb_rdata;
    logic        rb_ack, rb_err;
    logic        ctrl_rb_req = 1'b0, ctrl_rb_we = 1'b0;
    logic [11:0] ctrl_rb_addr = '0;
    logic [31:0] ctrl_rb_wdata = '0;
    logic [31:0] ctrl_rb_rdata;
    logic        ctrl_rb_ack, ctrl_rb_err;
    logic        px_pixel_valid, px_pixel_ready;
    logic [32:0] px_pixel_data;
    logic        px_desc_valid, px_desc_ready;
    logic [95:0] px_desc_data;
    logic        px_link_rst;

    link_head head (
        .link_clk  (link_clk),
        .link_data (link_data),
        .link_frame(link_frame),
        .head_ctrl (head_ctrl)
    );

    // return the divided clock through a global buffer, as the clock generator does
    logic word_divided;

    DCCA word_buffer (.CLKI(word_divided), .CE(1'b1), .CLKO(word_clk));

    link_rx dut (
        .link_clk      (link_clk),
        .link_data     (link_data),
        .link_frame    (link_frame),
        .head_ctrl     (head_ctrl),
        .word_divided  (word_divided),
        .word_clk      (word_clk),
        .word_rst      (word_rst),
        .word_rst_req  (word_rst_req),
        .window_rst    (window_rst),
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst_req  (ctrl_rst_req),
        .word_hold     (1'b0),
        .rb_req        (rb_req),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack),
        .rb_rdata      (rb_rdata),
        .rb_err        (rb_err),
        .ctrl_rb_req   (ctrl_rb_req),
        .ctrl_rb_we    (ctrl_rb_we),
        .ctrl_rb_addr  (ctrl_rb_addr),
        .ctrl_rb_wdata (ctrl_rb_wdata),
        .ctrl_rb_ack   (ctrl_rb_ack),
        .ctrl_rb_rdata (ctrl_rb_rdata),
        .ctrl_rb_err   (ctrl_rb_err),
        .px_clk        (px_clk),
        .px_rst_req    (px_rst_req),
        .px_pixel_valid(px_pixel_valid),
        .px_pixel_ready(px_pixel_ready),
        .px_pixel_data (px_pixel_data),
        .px_desc_valid (px_desc_valid),
        .px_desc_ready (px_desc_ready),
        .px_desc_data  (px_desc_data),
        .px_link_rst   (px_link_rst)
    );

    // register crossing from ctrl into the word window, as the bus has it
    logic        ctrl_rst;
    logic        cdc_req = 1'b0, cdc_we = 1'b0;
    logic [11:0] cdc_addr = '0;
    logic [31:0] cdc_wdata = '0;
    logic        cdc_rsp_valid, cdc_busy;
    logic [1:0]  cdc_rsp_status;
    logic [31:0] cdc_rsp_rdata;
    logic        cdc_rb_req, cdc_rb_we;
    logic [11:0] cdc_rb_addr;
    logic [31:0] cdc_rb_wdata;

    reset_sync tb_ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_req), .rst_out(ctrl_rst));

    reg_cdc word_window (
        .ctrl_clk  (ctrl_clk),
        .ctrl_rst  (ctrl_rst),
        .req_valid (cdc_req),
        .req_we    (cdc_we),
        .req_addr  (cdc_addr),
        .req_wdata (cdc_wdata),
        .rsp_valid (cdc_rsp_valid),
        .rsp_status(cdc_rsp_status),
        .rsp_rdata (cdc_rsp_rdata),
        .busy      (cdc_busy),
        .dom_clk   (word_clk),
        .dom_rst   (window_rst),
        .rb_req    (cdc_rb_req),
        .rb_we     (cdc_rb_we),
        .rb_addr   (cdc_rb_addr),
        .rb_wdata  (cdc_rb_wdata),
        .rb_ack    (rb_ack),
        .rb_rdata  (rb_rdata),
        .rb_err    (rb_err)
    );

    // the port is driven by the crossing or, for exact cycles, directly
    logic        direct = 1'b0;
    logic        direct_req = 1'b0, direct_we = 1'b0;
    logic [11:0] direct_addr = '0;
    logic [31:0] direct_wdata = '0;

    assign rb_req = direct ? direct_req : cdc_rb_req;
    assign rb_we = direct ? direct_we : cdc_rb_we;
    assign rb_addr = direct ? direct_addr : cdc_rb_addr;
    assign rb_wdata = direct ? direct_wdata : cdc_rb_wdata;

    // checks
    task automatic fail(input string message);
        errors++;
        $display("%0t ERROR: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input longint got, input longint want);
        if (got != want)
            fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
    endtask

    // register access through the crossing
    task automatic word_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output logic [1:0] status);
        @(posedge ctrl_clk);
        while (cdc_busy) @(posedge ctrl_clk);
        #1;
        cdc_req = 1'b1;
        cdc_we = we;
        cdc_addr = addr;
        cdc_wdata = wdata;
        @(posedge ctrl_clk);
        #1;
        cdc_req = 1'b0;
        while (!cdc_rsp_valid) @(posedge ctrl_clk);
        rdata = cdc_rsp_rdata;
        status = cdc_rsp_status;
    endtask

    task automatic word_read(input logic [11:0] addr, output logic [31:0] rdata);
        logic [1:0] status;
        word_access(1'b0, addr, 32'd0, rdata, status);
        if (status != 2'd0)
            fail($sformatf("word window read of 0x%03h ended with status %0d", addr, status));
    endtask

    task automatic word_write(input logic [11:0] addr, input logic [31:0] wdata);
        logic [1:0]  status;
        logic [31:0] rdata;
        word_access(1'b1, addr, wdata, rdata, status);
        if (status != 2'd0)
            fail($sformatf("word window write of 0x%03h ended with status %0d", addr, status));
    endtask

    // register access to the link registers kept in ctrl
    logic ctrl_rb_err_seen = 1'b0;

    task automatic ctrl_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
        @(posedge ctrl_clk);
        #1;
        ctrl_rb_req = 1'b1;
        ctrl_rb_we = we;
        ctrl_rb_addr = addr;
        ctrl_rb_wdata = wdata;
        @(posedge ctrl_clk);
        #1;
        ctrl_rb_req = 1'b0;
        while (!ctrl_rb_ack) @(posedge ctrl_clk);
        rdata = ctrl_rb_rdata;
        ctrl_rb_err_seen = ctrl_rb_err;
    endtask

    task automatic ctrl_read(input logic [11:0] addr, output logic [31:0] rdata);
        ctrl_access(1'b0, addr, 32'd0, rdata);
        if (ctrl_rb_err_seen)
            fail($sformatf("ctrl link register 0x%03h answered with an error", addr));
    endtask

    // px side: collect lines and descriptors
    // The k-th line start pairs with the k-th descriptor, as in the line
    // banks. Lines still unpaired when a link reset ends are dropped.
    typedef struct packed {
        logic [95:0] desc;
        logic [31:0] number;
        logic [15:0] words;
        logic        content_ok;
        logic        known;
    } line_t;

    logic [31:0] rx_number [$];
    int          rx_words [$];
    logic        rx_ok [$];
    logic        rx_known [$];
    logic        rx_bad_pixel [$];
    logic [95:0] rx_desc [$];
    int          pair_line [$];
    int          pair_desc [$];
    int          next_line = 0;
    int          next_desc = 0;
    line_t       got [$];
    logic        stall = 1'b0;
    int          stall_percent = 0;
    logic        saw_link_reset = 1'b0;
    logic        link_reset_seen = 1'b0;
    int          closed_in_reset = 0;

    // A descriptor is taken only for a line whose first word was taken, but
    // from the start of a link reset to the next pairing a lost descriptor
    // with no line waiting goes on without one, and no line starts while it
    // waits, as in the line banks.
    int          lines_waiting = 0;
    logic        reset_window = 1'b0;
    logic        lost_alone;

    assign lost_alone = reset_window && px_desc_valid && px_desc_data[80] && lines_waiting == 0;
    assign px_pixel_ready = !stall && ($urandom_range(99) >= 32'(stall_percent))
                            && !(lost_alone && px_pixel_data[32]);
    assign px_desc_ready = lines_waiting > 0 || lost_alone;

    // find the head's line by its first word
    task automatic identify(input logic [31:0] first_word, output logic [31:0] number,
                            output logic known, output logic bad_pixel);
        frame_t line;
        known = 1'b0;
        number = '0;
        bad_pixel = 1'b0;
        for (int i = head.sent.size() - 1; i >= 0 && i >= head.sent.size() - 8; i--) begin
            line = head.sent[i];
            if (line.kind == 2'd1 && head.pixel_word(line.number, 0) == first_word) begin
                number = line.number;
                bad_pixel = line.bad_pixel;
                known = 1'b1;
            end
        end
        if (!known && head.frame_busy && head.frame.kind == 2'd1
            && head.pixel_word(head.frame.number, 0) == first_word) begin
            number = head.frame.number;
            bad_pixel = head.frame.bad_pixel;
            known = 1'b1;
        end
    endtask

    task automatic pair_up();
        while (next_line < rx_number.size() && next_desc < rx_desc.size()) begin
            pair_line.push_back(next_line);
            pair_desc.push_back(next_desc);
            $display("%0t px: descriptor of line %0d good %0b complete %0b last %0b lost %0b missing %0d",
                     $time, rx_desc[next_desc][31:0], rx_desc[next_desc][77], rx_desc[next_desc][78],
                     rx_desc[next_desc][79], rx_desc[next_desc][80], rx_desc[next_desc][88:81]);
            next_line++;
            next_desc++;
        end
    endtask

    always @(posedge px_clk) begin
        logic [31:0] want;
        logic [31:0] number;
        logic        known, bad_pixel;
        int          last;
        if (px_link_rst) begin
            if (!link_reset_seen)
                $display("%0t px: link FIFOs in reset", $time);
            saw_link_reset <= 1'b1;
            if (px_pixel_valid && px_pixel_ready)
                fail("pixel word taken while the link FIFOs are in reset");
            if (px_desc_valid && px_desc_ready) begin
                closed_in_reset++;
                $display("%0t px: descriptor of line %0d closed in the link reset", $time, px_desc_data[31:0]);
                if (!px_desc_data[80])
                    fail("descriptor without the lost flag during a link reset");
            end
        end else if (link_reset_seen) begin
            if (next_desc < rx_desc.size())
                fail("descriptor without a line when the link reset ended");
            if (next_line < rx_number.size())
                $display("%0t px: %0d unpaired lines dropped at the end of the link reset", $time,
                         rx_number.size() - next_line);
            next_line = rx_number.size();
            next_desc = rx_desc.size();
        end
        if (px_link_rst && !link_reset_seen)
            reset_window = 1'b1;
        link_reset_seen = px_link_rst;
        if (px_desc_valid && px_desc_ready && lines_waiting == 0) begin
            $display("%0t px: lost descriptor of line %0d without a line", $time, px_desc_data[31:0]);
            rx_number.push_back(px_desc_data[31:0]);
            rx_words.push_back(0);
            rx_ok.push_back(1'b1);
            rx_known.push_back(1'b0);
            rx_bad_pixel.push_back(1'b0);
        end
        if (px_desc_valid && px_desc_ready)
            reset_window = 1'b0;
        if (px_pixel_valid && px_pixel_ready) begin
            if (px_pixel_data[32]) begin
                identify(px_pixel_data[31:0], number, known, bad_pixel);
                if (!known)
                    fail($sformatf("line start 0x%08h matches no line the head sent", px_pixel_data[31:0]));
                rx_number.push_back(number);
                rx_words.push_back(0);
                rx_ok.push_back(1'b1);
                rx_known.push_back(known);
                rx_bad_pixel.push_back(bad_pixel);
            end
            last = rx_number.size() - 1;
            if (last < next_line) begin
                fail("pixel word without a line start");
            end else begin
                if (rx_known[last]) begin
                    want = head.pixel_word(rx_number[last], rx_words[last]);
                    if (rx_bad_pixel[last] && rx_words[last] == 100)
                        want = want ^ 32'h8;
                    if (px_pixel_data[31:0] != want)
                        rx_ok[last] = 1'b0;
                end
                rx_words[last] = rx_words[last] + 1;
            end
        end
        if (px_desc_valid && px_desc_ready)
            rx_desc.push_back(px_desc_data);
        pair_up();
        lines_waiting = rx_number.size() - next_line;
    end

    // gather the pairs with their final word counts
    task automatic collect();
        line_t entry;
        got.delete();
        for (int i = 0; i < pair_line.size(); i++) begin
            entry.desc = rx_desc[pair_desc[i]];
            entry.number = rx_number[pair_line[i]];
            entry.words = 16'(rx_words[pair_line[i]]);
            entry.content_ok = rx_ok[pair_line[i]];
            entry.known = rx_known[pair_line[i]];
            got.push_back(entry);
        end
        if (next_desc < rx_desc.size())
            fail($sformatf("%0d descriptors without a line", rx_desc.size() - next_desc));
    endtask

    // descriptor room is reserved when a line is admitted
    always @(posedge word_clk) begin
        if (dut.core.desc_push && !dut.core.desc_fifo.wr_ready && !dut.core.desc_fifo.wr_in_reset)
            fail("descriptor pushed into a full FIFO");
    end

    // progress
    int state_seen = -1;

    always @(posedge ctrl_clk) begin
        if (int'(dut.core.control.state) != state_seen) begin
            state_seen = int'(dut.core.control.state);
            $display("%0t ctrl: sequencer state %0d", $time, state_seen);
        end
    end

    int train_seen = -1;

    function automatic int tap_of(input int lane);
        case (lane)
            0: return dut.g_lane[0].delay.tap;
            1: return dut.g_lane[1].delay.tap;
            2: return dut.g_lane[2].delay.tap;
            3: return dut.g_lane[3].delay.tap;
            4: return dut.g_lane[4].delay.tap;
            5: return dut.g_lane[5].delay.tap;
            6: return dut.g_lane[6].delay.tap;
            7: return dut.g_lane[7].delay.tap;
            default: return dut.g_lane[8].delay.tap;
        endcase
    endfunction

    always @(posedge word_clk) begin
        if (int'(dut.core.train.state) != train_seen) begin
            train_seen = int'(dut.core.train.state);
            if (train_seen == 3 && (dut.core.train.tap % 16) == 0)
                $display("%0t word: evaluate tap %0d model tap %0d pass %b", $time, dut.core.train.tap, dut.g_lane[0].delay.tap, dut.core.period_pass);
            if (train_seen != 1 && train_seen != 2 && train_seen != 3 && train_seen != 4)
                $display("%0t word: training state %0d", $time, train_seen);
            if (train_seen == 14 || train_seen == 13)
                for (int i = 0; i < 9; i++)
                    $display("%0t word: lane %0d tap %0d model %0d eye %0d slips found %b skew %0d", $time, i,
                             dut.core.train.results[i][6:0], tap_of(i), dut.core.train.results[i][14:7],
                             dut.core.train.slip_found[i], $signed(dut.core.train.lane_skew[i]));
        end
    end

    // first sign of a loss, in the word domain or in ctrl
    realtime loss_seen_at = 0;
    logic    loss_armed = 1'b0;

    always @(posedge ctrl_clk) begin
        if (int'(dut.core.control.state) == STATE_LOCKED)
            loss_armed <= 1'b1;
        else if (loss_armed && loss_seen_at == 0)
            loss_seen_at = $realtime;
    end

    always @(posedge word_clk) begin
        if (loss_armed && loss_seen_at == 0 && int'(dut.core.writer.state) != 0)
            loss_seen_at = $realtime;
    end

    // helpers
    task automatic wait_locked(input realtime limit, output realtime took);
        realtime start;
        start = $realtime;
        while (int'(dut.core.control.state) != STATE_LOCKED && $realtime - start < limit)
            @(posedge ctrl_clk);
        took = $realtime - start;
        if (int'(dut.core.control.state) != STATE_LOCKED)
            fail($sformatf("no lock within %0.1f us", limit / 1000.0));
        else
            $display("%0t tb: locked after %0.1f us", $time, took / 1000.0);
    endtask

    task automatic wait_unlocked(input realtime limit);
        realtime start;
        start = $realtime;
        while (int'(dut.core.control.state) == STATE_LOCKED && $realtime - start < limit)
            @(posedge ctrl_clk);
        if (int'(dut.core.control.state) == STATE_LOCKED)
            fail("the loss was not detected");
    endtask

    task automatic wait_sent(input int count, input realtime limit);
        realtime start;
        start = $realtime;
        while (head.sent.size() < count && $realtime - start < limit)
            #100;
        #2000;
    endtask

    task automatic wait_queue_empty(input realtime limit);
        realtime start;
        start = $realtime;
        while ((head.queue.size() != 0 || head.frame_busy) && $realtime - start < limit)
            #100;
        #3000;
        collect();
    endtask

    function automatic int find_line(input logic [31:0] number);
        for (int i = 0; i < got.size(); i++)
            if (got[i].desc[31:0] == number)
                return i;
        return -1;
    endfunction

    // every line the head sent in full arrives good, complete and intact
    task automatic check_clean(input logic [31:0] first, input int count, input logic last_flag);
        int index;
        for (int n = 0; n < count; n++) begin
            index = find_line(first + 32'(n));
            if (index < 0) begin
                fail($sformatf("line %0d missing at the px side", first + 32'(n)));
            end else begin
                expect_equal($sformatf("line %0d CRC good", first + 32'(n)), got[index].desc[77], 1);
                expect_equal($sformatf("line %0d complete", first + 32'(n)), got[index].desc[78], 1);
                expect_equal($sformatf("line %0d lost", first + 32'(n)), got[index].desc[80], 0);
                expect_equal($sformatf("line %0d words", first + 32'(n)), got[index].words, 512);
                expect_equal($sformatf("line %0d pixels intact", first + 32'(n)), got[index].content_ok, 1);
                expect_equal($sformatf("line %0d content matches its number", first + 32'(n)),
                             got[index].number, first + 32'(n));
                expect_equal($sformatf("line %0d last", first + 32'(n)), got[index].desc[79],
                             (last_flag && n == count - 1) ? 1 : 0);
            end
        end
    endtask

    task automatic check_fields(input int index, input logic [31:0] number, input logic [15:0] swath,
                                input logic [19:0] row, input logic mirror);
        expect_equal("descriptor line number", got[index].desc[31:0], number);
        expect_equal("descriptor wafer row", got[index].desc[51:32], row);
        expect_equal("descriptor swath", got[index].desc[67:52], swath);
        expect_equal("descriptor mirror", got[index].desc[76], mirror);
        expect_equal("descriptor zero bits", got[index].desc[95:90], 0);
    endtask

    task automatic show_lanes();
        logic [31:0] value;
        for (int lane = 0; lane < 9; lane++) begin
            word_read(12'h010 + 12'(4 * lane), value);
            $display("%0t tb: lane %0d tap %0d slip %0d word delay %0d skew %0d eye %0d", $time,
                     lane, value[6:0], value[9:8], value[14:12], $signed(value[19:16]), value[31:24]);
            if (value[31:24] < 8'd16)
                fail($sformatf("lane %0d eye of %0d taps", lane, value[31:24]));
        end
    endtask

    // bring the receiver up with skewed lanes
    task automatic start_up();
        realtime took;
        release_resets();
        wait_locked(400000.0, took);
    endtask

    task automatic release_resets();
        #1;
        head.lane_delay_ns[0] = 0.0;
        head.lane_delay_ns[1] = 0.3;
        head.lane_delay_ns[2] = 1.1;
        head.lane_delay_ns[3] = 22.6;
        head.lane_delay_ns[4] = 5.3;
        head.lane_delay_ns[5] = 10.4;
        head.lane_delay_ns[6] = 0.7;
        head.lane_delay_ns[7] = 13.0;
        head.lane_delay_ns[8] = 2.0;
        #200;
        ctrl_rst_req = 1'b0;
        px_rst_req = 1'b0;
    endtask

    // tests
    task automatic test_basic();
        logic [31:0] value;
        logic [1:0]  status;
        start_up();
        show_lanes();
        head.add_swath(32'd1000, 8, 16'd3, 20'd500, 1'b1);
        wait_queue_empty(100000.0);
        check_clean(32'd1000, 8, 1'b1);
        check_fields(find_line(32'd1003), 32'd1003, 16'd3, 20'd497, 1'b1);
        word_read(12'h040, value);
        expect_equal("LINES", value, 8);
        word_read(12'h050, value);
        expect_equal("SWATHS", value, 1);
        word_read(12'h044, value);
        expect_equal("CRC_FAILS", value, 0);
        ctrl_read(12'h008, value);
        expect_equal("RELOCKS", value, 1);
        ctrl_read(12'h004, value);
        expect_equal("LOSSES", value, 0);

        // register conventions
        word_read(12'h000, value);
        expect_equal("CONTROL reset value", value, 32'h0000_0401);
        word_read(12'h004, value);
        expect_equal("STATUS when locked", value & 32'h0001_000F, 32'h0000_0003);
        word_write(12'h040, 32'd5);
        word_read(12'h040, value);
        expect_equal("LINES after a write of 5", value, 5);
        word_access(1'b0, 12'h0FC, 32'd0, value, status);
        expect_equal("status of an unused address", status, 2);
        word_access(1'b0, 12'h002, 32'd0, value, status);
        expect_equal("status of a misaligned address", status, 2);
        ctrl_access(1'b0, 12'h018, 32'd0, value);
        expect_equal("error of an unused ctrl link address", ctrl_rb_err_seen, 1);
        ctrl_read(12'h000, value);
        expect_equal("LINK_STATE when locked", value & 32'h3FF, 32'h177);
    endtask

    task automatic test_crc();
        logic [31:0] value;
        int          index;
        start_up();
        head.add_swath(32'd2000, 10, 16'd4, 20'd100, 1'b0);
        head.mark(32'd2003, "pixel");
        head.mark(32'd2006, "number");
        wait_queue_empty(100000.0);
        for (int n = 0; n < 10; n++) begin
            index = find_line(32'd2000 + 32'(n));
            if (index < 0) begin
                fail($sformatf("line %0d not delivered", 2000 + n));
            end else begin
                expect_equal($sformatf("line %0d CRC good", 2000 + n), got[index].desc[77],
                             (n == 3 || n == 6) ? 0 : 1);
                check_fields(index, 32'd2000 + 32'(n), 16'd4, 20'd100 + 20'(n), 1'b0);
                expect_equal("last flag", got[index].desc[79], n == 9 ? 1 : 0);
                expect_equal("first line flag", got[index].desc[89], n == 0 ? 1 : 0);
            end
        end
        word_read(12'h044, value);
        expect_equal("CRC_FAILS", value, 2);
        word_read(12'h004, value);
        expect_equal("STATUS CRC window", value[14:8], 2);
        word_read(12'h008, value);
        expect_equal("LAST_LINE", value, 2009);
    endtask

    task automatic test_missing();
        logic [31:0] value;
        int          index;
        start_up();
        head.add_swath(32'd3000, 12, 16'd5, 20'd900, 1'b1);
        head.mark(32'd3004, "skip");
        head.mark(32'd3008, "skip");
        head.mark(32'd3009, "skip");
        head.mark(32'd3007, "pixel");
        wait_queue_empty(100000.0);
        index = find_line(32'd3005);
        if (index >= 0) expect_equal("missing before 3005", got[index].desc[88:81], 1);
        else fail("line 3005 not delivered");
        index = find_line(32'd3007);
        if (index >= 0) expect_equal("line 3007 CRC good", got[index].desc[77], 0);
        else fail("line 3007 not delivered");
        index = find_line(32'd3010);
        if (index >= 0) expect_equal("missing before 3010", got[index].desc[88:81], 2);
        else fail("line 3010 not delivered");
        word_read(12'h048, value);
        expect_equal("MISSING", value, 3);
        expect_equal("lines delivered", got.size(), 9);
    endtask

    // relock time runs from the loss to the lock
    task automatic check_relock(input realtime since, input string cause);
        realtime took;
        logic [31:0] value;
        wait_locked(RELOCK_LIMIT + 50000.0, took);
        took = $realtime - since;
        $display("%0t tb: relock after %0s took %0.1f us, %0.1f line times (limit 64)", $time,
                 cause, took / 1000.0, took / LINE_TIME);
        if (took > RELOCK_LIMIT)
            fail($sformatf("relock took %0.1f line times", took / LINE_TIME));
        ctrl_read(12'h010, value);
        $display("%0t tb: RELOCK_TIME last %0d us, max %0d us", $time, value[15:0], value[31:16]);
    endtask

    task automatic lost_lines_flagged();
        int lost_seen = 0;
        for (int i = 0; i < got.size(); i++) begin
            if (got[i].desc[80]) begin
                lost_seen++;
                expect_equal("lost line CRC good", got[i].desc[77], 0);
            end
        end
        if (lost_seen == 0 && !saw_link_reset)
            fail("the loss reached the px side neither as a lost flag nor as a FIFO reset");
    endtask

    task automatic test_loss_clock();
        logic [31:0] value;
        realtime     back;
        start_up();
        head.add_swath(32'd4000, 60, 16'd6, 20'd0, 1'b0);
        wait_sent(10, 200000.0);
        head.clock_stopped = 1'b1;
        #3000;
        head.clock_stopped = 1'b0;
        back = $realtime;
        wait_unlocked(5000.0);
        check_relock(back, "a 3 us clock stop");
        wait_queue_empty(400000.0);
        lost_lines_flagged();
        check_clean(32'd4000, 8, 1'b0);
        ctrl_read(12'h004, value);
        expect_equal("LOSSES", value, 1);
        ctrl_read(12'h008, value);
        expect_equal("RELOCKS", value, 2);
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE clock bit", value[0], 1);
        ctrl_access(1'b1, 12'h014, 32'h1, value);
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE clock bit after a write of 1", value[0], 0);
        if (find_line(32'd4059) < 0)
            fail("the swath's last line did not arrive after the relock");
        else
            expect_equal("last line flag after relock", got[find_line(32'd4059)].desc[79], 1);
    endtask

    // stop the head's clock at a word of a line, for 3 us
    task automatic stop_clock_at(input logic [31:0] number, input int word);
        while (!(head.frame_busy && head.frame.kind == 2'd1 && head.frame.number == number
                 && head.frame_word >= word))
            #1;
        $display("%0t tb: head clock stopped at word %0d of line %0d", $time, head.frame_word, number);
        head.clock_stopped = 1'b1;
        #3000;
        head.clock_stopped = 1'b0;
    endtask

    // the only lost descriptor of a clock stop closes the given line
    task automatic check_closed(input logic [31:0] number, input logic [15:0] swath,
                                input logic [19:0] row, input logic mirror, input int words);
        int index = -1;
        int lost = 0;
        for (int i = 0; i < got.size(); i++) begin
            if (got[i].desc[80] && got[i].desc[67:52] == swath) begin
                lost++;
                index = i;
            end
        end
        expect_equal("lost descriptors of the swath", lost, 1);
        if (index < 0)
            return;
        check_fields(index, number, swath, row, mirror);
        expect_equal("lost line CRC good", got[index].desc[77], 0);
        expect_equal("lost line complete", got[index].desc[78], 0);
        expect_equal("lost line last", got[index].desc[79], 0);
        expect_equal("lost line missing", got[index].desc[88:81], 0);
        expect_equal("lost line first flag", got[index].desc[89], 0);
        expect_equal("lost line die", got[index].desc[75:68], 0);
        expect_equal("lost line paired with its own words", got[index].number, number);
        expect_equal("words of the lost line", got[index].words, words);
        expect_equal("lost descriptors made in the link reset", closed_in_reset, 1);
    endtask

    // words of a cut line as the px side saw them
    int cut_words = 0;

    task automatic index_words_cut(input logic [31:0] number);
        cut_words = 0;
        for (int i = 0; i < rx_number.size(); i++)
            if (rx_number[i] == number)
                cut_words = rx_words[i];
        $display("%0t tb: line %0d reached the px side with %0d words", $time, number, cut_words);
        if (cut_words <= 40 || cut_words >= 512)
            fail($sformatf("line %0d reached the px side with %0d words", number, cut_words));
    endtask

    // A clock stop before the verdict of line n - 1 in line n, and one after
    // it, each close exactly one line with the lost flag on the px side.
    task automatic test_loss_clock_line();
        start_up();
        head.add_swath(32'd4100, 40, 16'd20, 20'd600, 1'b0);
        stop_clock_at(32'd4110, 35);
        wait_unlocked(5000.0);
        check_relock($realtime, "a clock stop before the verdict");
        wait_queue_empty(400000.0);
        check_clean(32'd4100, 9, 1'b0);
        check_closed(32'd4109, 16'd20, 20'd609, 1'b0, 512);
        expect_equal("descriptor of the cut line 4110", find_line(32'd4110), -1);

        closed_in_reset = 0;
        head.add_swath(32'd4200, 40, 16'd21, 20'd900, 1'b1);
        stop_clock_at(32'd4210, 100);
        wait_unlocked(5000.0);
        check_relock($realtime, "a clock stop after the verdict");
        wait_queue_empty(400000.0);
        check_clean(32'd4200, 10, 1'b0);
        index_words_cut(32'd4210);
        check_closed(32'd4210, 16'd21, 20'd890, 1'b1, cut_words);
    endtask

    task automatic test_loss_framing();
        logic [31:0] value;
        int          index;
        start_up();
        head.add_swath(32'd5000, 50, 16'd7, 20'd0, 1'b0);
        head.mark(32'd5010, "sync");
        wait_sent(10, 200000.0);
        wait_unlocked(20000.0);
        check_relock(loss_seen_at, "a missing sync word");
        wait_queue_empty(400000.0);
        index = find_line(32'd5009);
        if (index < 0) begin
            fail("line 5009 has no descriptor");
        end else begin
            expect_equal("line 5009 lost", got[index].desc[80], 1);
            expect_equal("line 5009 complete", got[index].desc[78], 1);
        end
        check_clean(32'd5000, 9, 1'b0);
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE framing bit", value[1], 1);
        ctrl_read(12'h004, value);
        expect_equal("LOSSES", value, 1);
    endtask

    task automatic test_crc_window();
        logic [31:0] value;
        start_up();
        head.add_swath(32'd6000, 40, 16'd8, 20'd0, 1'b0);
        for (int n = 5; n < 10; n++)
            head.mark(32'd6000 + 32'(n), "pixel");
        wait_sent(9, 200000.0);
        wait_unlocked(20000.0);
        check_relock(loss_seen_at, "five CRC failures");
        wait_queue_empty(400000.0);
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE CRC bit", value[4], 1);
        word_read(12'h044, value);
        expect_equal("CRC_FAILS", value, 5);
        lost_lines_flagged();
    endtask

    task automatic test_backward();
        logic [31:0] value;
        start_up();
        head.add_swath(32'd7000, 30, 16'd9, 20'd0, 1'b0);
        head.mark(32'd7006, "renumber");
        wait_sent(8, 200000.0);
        wait_unlocked(20000.0);
        check_relock(loss_seen_at, "a line number going backwards");
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE backward bit", value[2], 1);
    endtask

    // reset the word domain in mid-traffic and use the port in the first cycle after
    task automatic test_word_reset();
        logic [31:0] value;
        logic        answered;
        start_up();
        word_write(12'h000, 32'h0000_0701);
        head.add_swath(32'd8000, 40, 16'd10, 20'd0, 1'b0);
        wait_sent(5, 200000.0);
        #1500;
        word_write(12'h000, 32'h0000_0703);
        direct = 1'b1;
        if (!word_rst)
            @(posedge word_rst);
        $display("%0t tb: word domain in reset", $time);
        @(negedge word_rst);
        #1;
        direct_req = 1'b1;
        direct_we = 1'b0;
        direct_addr = 12'h000;
        @(posedge word_clk);
        #1;
        direct_req = 1'b0;
        answered = 1'b0;
        for (int i = 0; i < 8 && !answered; i++) begin
            @(posedge word_clk);
            if (rb_ack) begin
                answered = 1'b1;
                expect_equal("CONTROL read in the first cycle after the reset", rb_rdata, 32'h0000_0701);
                expect_equal("error flag of that read", rb_err, 0);
            end
        end
        if (!answered)
            fail("no answer to the access in the first cycle after the word reset");
        direct = 1'b0;
        check_relock($realtime, "a forced retrain");
        wait_queue_empty(400000.0);
        word_read(12'h000, value);
        expect_equal("CONTROL after the retrain", value, 32'h0000_0701);
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE retrain bit", value[6], 1);
        ctrl_read(12'h004, value);
        expect_equal("LOSSES after a forced retrain", value, 0);
        lost_lines_flagged();
    endtask

    // reset the px side in mid-traffic
    task automatic test_px_reset();
        int index;
        start_up();
        head.add_swath(32'd9000, 16, 16'd11, 20'd0, 1'b0);
        wait_sent(4, 200000.0);
        #2600;
        px_rst_req = 1'b1;
        #300;
        px_rst_req = 1'b0;
        @(negedge px_link_rst);
        @(posedge px_clk);
        if (px_pixel_valid || px_desc_valid)
            fail("stale data at the px side in the first cycle after its reset");
        wait_queue_empty(200000.0);
        check_clean(32'd9006, 10, 1'b1);
        for (int i = 0; i < got.size(); i++)
            if (got[i].desc[31:0] == 32'd9004 && got[i].words != 16'd512)
                fail("line 9004 was cut by the px reset but delivered");
        expect_equal("lines lost to the px reset stay lost", find_line(32'd9004), -1);
    endtask

    // hold the px side until the pixel FIFO overflows
    task automatic test_overflow();
        logic [31:0] value;
        start_up();
        head.add_swath(32'd10000, 30, 16'd12, 20'd0, 1'b0);
        wait_sent(2, 200000.0);
        stall = 1'b1;
        wait_unlocked(40000.0);
        stall = 1'b0;
        check_relock(loss_seen_at, "a pixel FIFO overflow and the drain time-out");
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE overflow bit", value[5], 1);
        wait_queue_empty(400000.0);
        check_clean(32'd10000, 2, 1'b0);
        if (find_line(32'd10029) < 0)
            fail("the swath did not resume after the overflow");
    endtask

    // An eye of 24 taps on one lane fails training, and the link locks once
    // the lane's eye is back to its usual width.
    task automatic test_narrow_eye();
        logic [31:0] value;
        realtime     took;
        int          failures = 0;
        int          previous = -1;
        #1;
        dut.g_lane[3].gearbox.window_ns = 1.9;
        $display("%0t tb: lane 3 eye narrowed to 0.6 ns, 24 DELAYF steps", $time);
        release_resets();
        while ($realtime < 300000.0) begin
            @(posedge ctrl_clk);
            if (int'(dut.core.train.state) == 14 && previous != 14)
                failures++;
            previous = int'(dut.core.train.state);
            if (int'(dut.core.control.state) == STATE_LOCKED)
                fail("locked with a lane eye of 24 steps");
        end
        $display("%0t tb: training failed %0d times", $time, failures);
        if (failures == 0)
            fail("training did not fail with a lane eye of 24 steps");
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE training bit", value[7], 1);
        ctrl_read(12'h00C, value);
        if (value == 0)
            fail("no head reset after the failed training");
        dut.g_lane[3].gearbox.window_ns = 0.4;
        $display("%0t tb: lane 3 eye back to 2.1 ns", $time);
        wait_locked(400000.0, took);
    endtask

    // a request absorbed by a word reset must not disturb the next one
    task automatic test_cdc_reset();
        logic [31:0] value;
        logic [1:0]  status;
        start_up();
        word_write(12'h000, 32'h0000_0601);
        head.clock_stopped = 1'b1;
        #1500;
        word_access(1'b0, 12'h000, 32'd0, value, status);
        expect_equal("status of a read while the word clock is stopped", status, 1);
        head.clock_stopped = 1'b0;
        wait_unlocked(5000.0);
        check_relock($realtime, "a clock stop");
        word_access(1'b0, 12'h004, 32'd0, value, status);
        expect_equal("status of the next read", status, 0);
        expect_equal("STATUS locked bit of the next read", value[1], 1);
        word_access(1'b0, 12'h000, 32'd0, value, status);
        expect_equal("CONTROL read after the reset", value, 32'h0000_0601);
    endtask

    // Swaths follow each other without trailers, and the first line of each
    // new swath is 5, 100 and -2,000 numbers from the last line before it.
    // The last line of every swath but the final one has no CRC verdict,
    // because the next frame's CRC field belongs to another swath, so it is
    // not checked.
    localparam int SWATH_LINES = 24;

    task automatic test_new_swath();
        logic [31:0] value;
        logic [31:0] first [4];
        logic [19:0] row [4];
        int          index;
        int          lost = 0;
        start_up();
        first[0] = 32'd20000;
        first[1] = first[0] + 32'(SWATH_LINES - 1) + 32'd5;
        first[2] = first[1] + 32'(SWATH_LINES - 1) + 32'd100;
        first[3] = first[2] + 32'(SWATH_LINES - 1) - 32'd2000;
        for (int s = 0; s < 4; s++) begin
            row[s] = (s % 2 == 1) ? 20'(1000 * s + SWATH_LINES - 1) : 20'(1000 * s);
            if (s == 3) begin
                $display("%0t tb: swath %0d from line %0d, %0d lines and a trailer", $time, 20 + s,
                         first[s], SWATH_LINES);
                head.add_swath(first[s], SWATH_LINES, 16'(20 + s), row[s], s % 2 == 1);
            end else begin
                $display("%0t tb: swath %0d from line %0d, %0d lines", $time, 20 + s, first[s],
                         SWATH_LINES);
                head.add_lines(first[s], SWATH_LINES, 16'(20 + s), row[s], s % 2 == 1);
            end
        end
        wait_queue_empty(1000000.0);

        // every swath opens at its first line
        for (int s = 0; s < 4; s++) begin
            index = find_line(first[s]);
            if (index < 0) begin
                fail($sformatf("first line %0d of swath %0d missing at the px side", first[s], 20 + s));
            end else begin
                check_fields(index, first[s], 16'(20 + s), row[s], s % 2 == 1);
                expect_equal($sformatf("first-line flag of line %0d, swath %0d", first[s], 20 + s),
                             got[index].desc[89], 1);
                expect_equal($sformatf("missing lines before line %0d, swath %0d", first[s], 20 + s),
                             got[index].desc[88:81], 0);
                expect_equal($sformatf("line %0d CRC good", first[s]), got[index].desc[77], 1);
                expect_equal($sformatf("line %0d lost", first[s]), got[index].desc[80], 0);
            end
            check_clean(first[s] + 1, SWATH_LINES - (s == 3 ? 1 : 2), s == 3);
        end

        // no loss and nothing missing
        for (int i = 0; i < got.size(); i++)
            if (got[i].desc[80])
                lost++;
        expect_equal("lost descriptors", lost, 0);
        word_read(12'h048, value);
        expect_equal("MISSING", value, 0);
        ctrl_read(12'h004, value);
        expect_equal("LOSSES", value, 0);
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE", value, 0);
        ctrl_read(12'h008, value);
        expect_equal("RELOCKS", value, 1);
    endtask

    // A swath whose second frame lacks its synchronization word loses the
    // link before its first line has a verdict, so that line gets no
    // descriptor, neither from the word domain nor from the px side.
    task automatic test_loss_first();
        logic [31:0] value;
        int          lost = 0;
        int          index = -1;
        start_up();
        head.add_swath(32'd11000, 8, 16'd13, 20'd100, 1'b0);
        head.add_swath(32'd12000, 60, 16'd14, 20'd300, 1'b1);
        head.mark(32'd12001, "sync");
        wait_sent(9, 200000.0);
        wait_unlocked(20000.0);
        check_relock(loss_seen_at, "a missing sync word before the swath's first verdict");
        wait_queue_empty(600000.0);
        check_clean(32'd11000, 8, 1'b1);

        // nothing for the swath before its first good line
        for (int i = 0; i < got.size(); i++) begin
            if (got[i].desc[80]) begin
                lost++;
                $display("%0t tb: lost descriptor of line %0d swath %0d", $time, got[i].desc[31:0],
                         got[i].desc[67:52]);
            end
        end
        expect_equal("lost descriptors", lost, 0);
        expect_equal("lost descriptors made in the link reset", closed_in_reset, 0);
        if (find_line(32'd12000) >= 0)
            fail("line 12000, whose verdict never came, has a descriptor");
        if (find_line(32'd11008) >= 0)
            fail("line 11008, the guess after the last line of swath 13, has a descriptor");

        // the swath opens again at its first good line after the relock
        for (int i = 0; i < got.size() && index < 0; i++)
            if (got[i].desc[67:52] == 16'd14)
                index = i;
        if (index < 0) begin
            fail("no line of swath 14 after the relock");
        end else begin
            $display("%0t tb: swath 14 opens at line %0d after the relock", $time, got[index].desc[31:0]);
            expect_equal("first-line flag of the first line after the relock", got[index].desc[89], 1);
            expect_equal("missing lines before it", got[index].desc[88:81], 0);
            check_clean(got[index].desc[31:0], 32'd12060 - got[index].desc[31:0], 1'b1);
        end

        // every descriptor pushed belongs to a line placed
        word_read(12'h040, value);
        expect_equal("LINES", value, got.size());
        ctrl_read(12'h014, value);
        expect_equal("LOSS_CAUSE framing bit", value[1], 1);
        ctrl_read(12'h004, value);
        expect_equal("LOSSES", value, 1);
    endtask

    // run
    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("tb: test %s", test);
        case (test)
            "basic":        test_basic();
            "crc":          test_crc();
            "missing":      test_missing();
            "loss_clock":   test_loss_clock();
            "loss_clock_line": test_loss_clock_line();
            "loss_framing": test_loss_framing();
            "crc_window":   test_crc_window();
            "backward":     test_backward();
            "word_reset":   test_word_reset();
            "px_reset":     test_px_reset();
            "overflow":     test_overflow();
            "cdc_reset":    test_cdc_reset();
            "narrow_eye":   test_narrow_eye();
            "new_swath":    test_new_swath();
            "loss_first":   test_loss_first();
            default:        fail($sformatf("unknown test %s", test));
        endcase
        if (errors == 0)
            $display("tb: test %s PASS", test);
        else
            $display("tb: test %s FAIL with %0d errors", test, errors);
        $finish;
    end

    // give up on a hung test
    initial begin
        #5ms;
        fail("time-out");
        $display("tb: test %s FAIL with %0d errors", test, errors);
        $finish;
    end

endmodule
