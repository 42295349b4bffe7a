// Short link receiver test for four-state simulation

`timescale 1ns / 1ps

module tb_link_short;

    import link_tb_pkg::*;

    int errors = 0;

    logic ctrl_clk = 1'b0;
    logic px_clk = 1'b0;
    logic ctrl_rst_req = 1'b1;
    logic px_rst_req = 1'b1;

    always #10.0 ctrl_clk = !ctrl_clk;
    always #4.545 px_clk = !px_clk;

    wire        link_clk;
    wire [7:0]  link_data;
    wire        link_frame;
    wire        head_ctrl;
    logic       word_clk, word_rst, word_rst_req;
    logic       rb_ack, rb_err, ctrl_rb_ack, ctrl_rb_err;
    logic [31:0] rb_rdata, ctrl_rb_rdata;
    logic       px_pixel_valid, px_desc_valid, px_link_rst;
    logic [32:0] px_pixel_data;
    logic [95:0] px_desc_data;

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
        .window_rst    (),
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst_req  (ctrl_rst_req),
        .word_hold     (1'b0),
        .rb_req        (1'b0),
        .rb_we         (1'b0),
        .rb_addr       (12'd0),
        .rb_wdata      (32'd0),
        .rb_ack        (rb_ack),
        .rb_rdata      (rb_rdata),
        .rb_err        (rb_err),
        .ctrl_rb_req   (1'b0),
        .ctrl_rb_we    (1'b0),
        .ctrl_rb_addr  (12'd0),
        .ctrl_rb_wdata (32'd0),
        .ctrl_rb_ack   (ctrl_rb_ack),
        .ctrl_rb_rdata (ctrl_rb_rdata),
        .ctrl_rb_err   (ctrl_rb_err),
        .px_clk        (px_clk),
        .px_rst_req    (px_rst_req),
        .px_pixel_valid(px_pixel_valid),
        .px_pixel_ready(1'b1),
        .px_pixel_data (px_pixel_data),
        .px_desc_valid (px_desc_valid),
        .px_desc_ready (1'b1),
        .px_desc_data  (px_desc_data),
        .px_link_rst   (px_link_rst)
    );

    // control outputs must be known once the resets have run
    logic checking = 1'b0;

    always @(posedge ctrl_clk) begin
        if (checking && (^{head_ctrl, word_rst_req, ctrl_rb_ack, px_link_rst}) === 1'bx) begin
            errors++;
            $display("%0t ERROR: unknown ctrl-side output %b %b %b %b", $time, head_ctrl, word_rst_req, ctrl_rb_ack, px_link_rst);
        end
    end

    always @(posedge px_clk) begin
        if (checking && (^{px_pixel_valid, px_desc_valid}) === 1'bx) begin
            errors++;
            $display("%0t ERROR: unknown px-side valid %b %b", $time, px_pixel_valid, px_desc_valid);
        end
    end

    // count the lines and check their pixels
    int          lines = 0;
    int          descriptors = 0;
    int          words = 0;
    logic [31:0] number = '0;
    int          bad_words = 0;

    always @(posedge px_clk) begin
        if (px_pixel_valid) begin
            if (px_pixel_data[32]) begin
                if (lines > 0 && words != 512) begin
                    errors++;
                    $display("%0t ERROR: line %0d has %0d words", $time, number, words);
                end
                number = 32'd100 + 32'(lines);
                lines++;
                words = 0;
            end
            if (px_pixel_data[31:0] != head.pixel_word(number, words))
                bad_words++;
            words++;
        end
        if (px_desc_valid) begin
            $display("%0t px: line %0d good %0b complete %0b last %0b", $time,
                     px_desc_data[31:0], px_desc_data[77], px_desc_data[78], px_desc_data[79]);
            if (px_desc_data[31:0] != 32'd100 + 32'(descriptors) || !px_desc_data[77] || !px_desc_data[78]) begin
                errors++;
                $display("%0t ERROR: descriptor %0d is wrong", $time, descriptors);
            end
            descriptors++;
        end
    end

    initial begin
        $display("tb_link_short: training, lock and a swath of three lines");
        #1;
        head.lane_delay_ns[3] = 3.1;
        head.lane_delay_ns[5] = 11.0;
        head.lane_delay_ns[8] = 1.0;
        #300;
        ctrl_rst_req = 1'b0;
        px_rst_req = 1'b0;
        #3000;
        checking = 1'b1;
        wait (dut.core.control.state == 4'd7);
        $display("%0t tb_link_short: locked", $time);
        head.add_swath(32'd100, 3, 16'd1, 20'd7, 1'b0);
        #25000;
        if (descriptors != 3 || lines != 3) begin
            errors++;
            $display("ERROR: %0d lines and %0d descriptors, expected 3 of each", lines, descriptors);
        end
        if (bad_words != 0) begin
            errors++;
            $display("ERROR: %0d pixel words differ", bad_words);
        end
        if (errors == 0)
            $display("tb_link_short: PASS");
        else
            $display("tb_link_short: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #400us;
        $display("tb_link_short: FAIL, time-out");
        $finish;
    end

endmodule
