// Link receiver logic behind the I/O cells

module link_core #(
    parameter int CHECK_WORDS = 16,
    parameter int TRAIN_TIMEOUT_US = 120
) (
    // word domain, from the gearboxes
    input  logic            word_clk,
    input  logic [8:0][3:0] lane_nibbles,
    output logic [8:0]      delay_loadn,
    output logic [8:0]      delay_move,
    output logic            delay_direction,
    // The receiver reset also feeds two synchronizers as data, to tell the
    // registers and the ctrl domain that the receiver is held.
    /* verilator lint_off SYNCASYNCNET */
    output logic            word_rst,
    /* verilator lint_on SYNCASYNCNET */
    output logic            word_rst_req,
    output logic            window_rst,

    // ctrl domain
    input  logic            ctrl_clk,
    input  logic            ctrl_rst_req,
    input  logic            word_hold,
    output logic            eclk_stop,
    output logic            divider_rst,
    output logic            head_ctrl,

    // word window registers
    input  logic            rb_req,
    input  logic            rb_we,
    input  logic [11:0]     rb_addr,
    input  logic [31:0]     rb_wdata,
    output logic            rb_ack,
    output logic [31:0]     rb_rdata,
    output logic            rb_err,

    // link registers kept in ctrl
    input  logic            ctrl_rb_req,
    input  logic            ctrl_rb_we,
    input  logic [11:0]     ctrl_rb_addr,
    input  logic [31:0]     ctrl_rb_wdata,
    output logic            ctrl_rb_ack,
    output logic [31:0]     ctrl_rb_rdata,
    output logic            ctrl_rb_err,

    // px domain
    input  logic            px_clk,
    input  logic            px_rst_req,
    output logic            px_pixel_valid,
    input  logic            px_pixel_ready,
    output logic [32:0]     px_pixel_data,
    output logic            px_desc_valid,
    input  logic            px_desc_ready,
    output logic [95:0]     px_desc_data,
    output logic            px_link_rst
);

    // resets
    // The registers and the clock activity toggle keep their own reset, so
    // that a loss leaves the link window's settings and counters standing.
    logic ctrl_rst;
    logic register_rst;
    logic window_rst_req;

    reset_sync ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_req), .rst_out(ctrl_rst));
    reset_sync register_reset (.clk(word_clk), .rst_in(ctrl_rst_req), .rst_out(register_rst));
    reset_sync word_reset (.clk(word_clk), .rst_in(word_rst_req), .rst_out(word_rst));
    // The word window's reset acts on clock edges while the clock runs, so
    // that a register write and its answer are cut together or not at all
    logic clock_absent;

    reset_stop_sync window_reset (
        .clk(word_clk), .rst_in(window_rst_req), .clock_absent(clock_absent), .rst_out(window_rst)
    );

    // word clock activity
    logic [2:0] activity;

    always_ff @(posedge word_clk or posedge register_rst) begin
        if (register_rst)
            activity <= '0;
        else
            activity <= activity + 1'b1;
    end

    // LUT RAM slot of the lanes and the framer, one per word
    logic [3:0] slot;

    always_ff @(posedge word_clk or posedge word_rst) begin
        if (word_rst)
            slot <= '0;
        else
            slot <= slot + 1'b1;
    end

    // lanes
    logic             sweep;
    logic             window_start, window_active;
    logic [8:0]       period_pass, step_pass;
    logic [8:0][3:0]  slipped, aligned;
    logic [8:0][1:0]  slip;
    logic [8:0][2:0]  word_delay;

    for (genvar lane = 0; lane < 9; lane++) begin : g_lane
        link_lane lane_align (
            .clk          (word_clk),
            .rst          (word_rst),
            .nibble       (lane_nibbles[lane]),
            .slot         (slot),
            .window_start (window_start),
            .window_active(window_active),
            .period_pass  (period_pass[lane]),
            .step_pass    (step_pass[lane]),
            .sweep        (sweep),
            .slip         (slip[lane]),
            .word_delay   (word_delay[lane]),
            .slipped      (slipped[lane]),
            .aligned      (aligned[lane])
        );
    end

    // training
    logic            trained, train_failed;
    logic [3:0]      train_state;
    logic [3:0]      result_lane;
    logic [14:0]     lane_result;
    logic [8:0][3:0] lane_skew;

    link_train #(.CHECK_WORDS(CHECK_WORDS)) train (
        .clk            (word_clk),
        .rst            (word_rst),
        .window_start   (window_start),
        .window_active  (window_active),
        .period_pass    (period_pass),
        .step_pass      (step_pass),
        .slipped        (slipped),
        .aligned        (aligned),
        .sweep          (sweep),
        .slip           (slip),
        .word_delay     (word_delay),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .done           (trained),
        .failed         (train_failed),
        .state_code     (train_state),
        .lane_skew      (lane_skew),
        .result_lane    (result_lane),
        .result         (lane_result)
    );

    // frames
    logic        locked, framing_loss;
    logic        pixel_valid, pixel_first, pixel_last;
    logic [31:0] pixel_data;
    logic        verdict_valid, verdict_good, verdict_last, verdict_mirror;
    logic [15:0] verdict_swath;
    logic [31:0] verdict_line;
    logic [19:0] verdict_row;
    logic [7:0]  verdict_die;

    link_framer framer (
        .clk           (word_clk),
        .rst           (word_rst),
        .enable        (trained),
        .slot          (slot),
        .lanes         (aligned),
        .locked        (locked),
        .framing_loss  (framing_loss),
        .pixel_valid   (pixel_valid),
        .pixel_first   (pixel_first),
        .pixel_last    (pixel_last),
        .pixel_data    (pixel_data),
        .verdict_valid (verdict_valid),
        .verdict_good  (verdict_good),
        .verdict_last  (verdict_last),
        .verdict_mirror(verdict_mirror),
        .verdict_swath (verdict_swath),
        .verdict_line  (verdict_line),
        .verdict_row   (verdict_row),
        .verdict_die   (verdict_die)
    );

    // FIFO writer
    logic        enable, retrain;
    logic [6:0]  crc_limit;
    logic        pixel_push;
    logic [32:0] pixel_entry;
    logic [10:0] pixel_level;
    logic        desc_push;
    logic [89:0] desc_entry;
    logic [89:0] desc_out;
    logic        desc_out_valid;
    logic [4:0]  desc_level;
    logic        desc_out_ready;
    logic        pixel_wr_in_reset, desc_wr_in_reset;
    logic        pixel_rd_in_reset, desc_rd_in_reset;
    logic        loss;
    logic [4:0]  loss_cause;
    logic        swath_open;
    logic [31:0] last_line;
    logic [6:0]  crc_window;
    logic        event_line, event_crc_fail, event_dropped, event_swath;
    logic [7:0]  event_missing;

    link_writer writer (
        .clk           (word_clk),
        .rst           (word_rst),
        .crc_limit     (crc_limit),
        .pixel_valid   (pixel_valid),
        .pixel_first   (pixel_first),
        .pixel_last    (pixel_last),
        .pixel_data    (pixel_data),
        .verdict_valid (verdict_valid),
        .verdict_good  (verdict_good),
        .verdict_last  (verdict_last),
        .verdict_mirror(verdict_mirror),
        .verdict_swath (verdict_swath),
        .verdict_line  (verdict_line),
        .verdict_row   (verdict_row),
        .verdict_die   (verdict_die),
        .framing_loss  (framing_loss),
        .pixel_push    (pixel_push),
        .pixel_entry   (pixel_entry),
        .pixel_level   (pixel_level),
        .desc_push     (desc_push),
        .desc_entry    (desc_entry),
        .desc_level    (desc_level),
        .fifo_in_reset (pixel_wr_in_reset || desc_wr_in_reset),
        .loss          (loss),
        .loss_cause    (loss_cause),
        .swath_open    (swath_open),
        .last_line     (last_line),
        .crc_window    (crc_window),
        .event_line    (event_line),
        .event_crc_fail(event_crc_fail),
        .event_dropped (event_dropped),
        .event_swath   (event_swath),
        .event_missing (event_missing)
    );

    // FIFOs into the px domain
    // The word side resets with the word domain, so a loss empties both
    // FIFOs on both sides together.
    async_fifo_bram #(.WIDTH(33), .DEPTH_LOG2(10), .PUSH_CHECKED(1'b1)) pixel_fifo (
        .wr_clk     (word_clk),
        .wr_rst_req (word_rst_req),
        .wr_valid   (pixel_push),
        .wr_ready   (),
        .wr_data    (pixel_entry),
        .wr_level   (pixel_level),
        .rd_clk     (px_clk),
        .rd_rst_req (px_rst_req),
        .rd_valid   (px_pixel_valid),
        .rd_ready   (px_pixel_ready),
        .rd_data    (px_pixel_data),
        .wr_in_reset(pixel_wr_in_reset),
        .rd_in_reset(pixel_rd_in_reset)
    );

    // The writer judges the room in both FIFOs from their levels, so their
    // ready outputs are not needed and their write enables skip the ready
    // decode. The six zero bits of a descriptor are not stored.
    async_fifo #(.WIDTH(90), .DEPTH_LOG2(4), .PUSH_CHECKED(1'b1)) desc_fifo (
        .wr_clk     (word_clk),
        .wr_rst_req (word_rst_req),
        .wr_valid   (desc_push),
        .wr_ready   (),
        .wr_data    (desc_entry),
        .wr_level   (desc_level),
        .rd_clk     (px_clk),
        .rd_rst_req (px_rst_req),
        .rd_valid   (desc_out_valid),
        .rd_ready   (desc_out_ready),
        .rd_data    (desc_out),
        .rd_level   (),
        .wr_in_reset(desc_wr_in_reset),
        .rd_in_reset(desc_rd_in_reset)
    );

    assign px_link_rst = pixel_rd_in_reset || desc_rd_in_reset;

    // close the swath that a word reset cuts
    logic        px_rst;
    logic [89:0] desc_closed;

    reset_sync px_reset (.clk(px_clk), .rst_in(px_rst_req), .rst_out(px_rst));

    link_close close (
        .clk       (px_clk),
        .rst       (px_rst),
        .link_rst  (px_link_rst),
        .fifo_valid(desc_out_valid),
        .fifo_ready(desc_out_ready),
        .fifo_data (desc_out),
        .desc_valid(px_desc_valid),
        .desc_ready(px_desc_ready),
        .desc_data (desc_closed)
    );

    assign px_desc_data = {6'd0, desc_closed};

    // word window registers
    logic [8:0][1:0] lane_slip;
    logic [8:0][2:0] lane_delay;

    assign lane_slip = slip;
    assign lane_delay = word_delay;

    link_regs registers (
        .clk              (word_clk),
        .rst              (register_rst),
        .window_rst       (window_rst),
        .receiver_in_reset(word_rst),
        .rb_req           (rb_req),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack),
        .rb_rdata         (rb_rdata),
        .rb_err           (rb_err),
        .enable           (enable),
        .retrain          (retrain),
        .crc_limit        (crc_limit),
        .aligned          (trained),
        .locked           (locked),
        .train_failed     (train_failed),
        .train_state      (train_state),
        .swath_open       (swath_open),
        .crc_window       (crc_window),
        .last_line        (last_line),
        .lane_slip        (lane_slip),
        .lane_delay       (lane_delay),
        .lane_skew        (lane_skew),
        .lane_read        (result_lane),
        .lane_result      (lane_result),
        .event_line       (event_line),
        .event_crc_fail   (event_crc_fail),
        .event_dropped    (event_dropped),
        .event_swath      (event_swath),
        .event_missing    (event_missing)
    );

    // ctrl domain
    link_ctrl #(.TRAIN_TIMEOUT_US(TRAIN_TIMEOUT_US)) control (
        .clk          (ctrl_clk),
        .rst          (ctrl_rst),
        .word_hold    (word_hold),
        .word_activity(activity[2]),
        .word_in_reset(word_rst),
        .rx_enable    (enable),
        .rx_retrain   (retrain),
        .rx_aligned   (trained),
        .rx_failed    (train_failed),
        .rx_locked    (locked),
        .rx_loss      (loss),
        .rx_loss_cause(loss_cause),
        .word_rst_req (word_rst_req),
        .window_rst_req(window_rst_req),
        .clock_absent (clock_absent),
        .eclk_stop    (eclk_stop),
        .divider_rst  (divider_rst),
        .head_ctrl    (head_ctrl),
        .ctrl_rb_req  (ctrl_rb_req),
        .ctrl_rb_we   (ctrl_rb_we),
        .ctrl_rb_addr (ctrl_rb_addr),
        .ctrl_rb_wdata(ctrl_rb_wdata),
        .ctrl_rb_ack  (ctrl_rb_ack),
        .ctrl_rb_rdata(ctrl_rb_rdata),
        .ctrl_rb_err  (ctrl_rb_err)
    );

endmodule
