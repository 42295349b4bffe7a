// Sensor link receiver

module link_rx #(
    parameter int CHECK_WORDS = 16,
    parameter int TRAIN_TIMEOUT_US = 120
) (
    // sensor head pins
    input  logic        link_clk,
    input  logic [7:0]  link_data,
    input  logic        link_frame,
    output logic        head_ctrl,

    // word domain, divided here and returned through a global buffer
    output logic        word_divided,
    input  logic        word_clk,
    output logic        word_rst,
    output logic        word_rst_req,
    output logic        window_rst,

    // ctrl domain
    input  logic        ctrl_clk,
    input  logic        ctrl_rst_req,
    input  logic        word_hold,

    // word window registers
    input  logic        rb_req,
    input  logic        rb_we,
    input  logic [11:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    // link registers kept in ctrl
    input  logic        ctrl_rb_req,
    input  logic        ctrl_rb_we,
    input  logic [11:0] ctrl_rb_addr,
    input  logic [31:0] ctrl_rb_wdata,
    output logic        ctrl_rb_ack,
    output logic [31:0] ctrl_rb_rdata,
    output logic        ctrl_rb_err,

    // px domain, to the line banks
    input  logic        px_clk,
    input  logic        px_rst_req,
    output logic        px_pixel_valid,
    input  logic        px_pixel_ready,
    output logic [32:0] px_pixel_data,
    output logic        px_desc_valid,
    input  logic        px_desc_ready,
    output logic [95:0] px_desc_data,
    output logic        px_link_rst
);

    logic eclk;
    logic eclk_stop, divider_rst;
    logic [8:0] delay_loadn, delay_move;
    logic delay_direction;
    logic [8:0] lane_pad, lane_delayed;
    logic [8:0][3:0] lane_nibbles;

    // edge and word clocks
    ECLKSYNCB edge_sync (
        .ECLKI(link_clk),
        .STOP (eclk_stop),
        .ECLKO(eclk)
    );

    CLKDIVF #(.DIV("2.0")) word_divider (
        .CLKI   (eclk),
        .RST    (divider_rst),
        .ALIGNWD(1'b0),
        .CDIVX  (word_divided)
    );

    // delay and gear down every lane, the framing lane last
    assign lane_pad = {link_frame, link_data};

    for (genvar lane = 0; lane < 9; lane++) begin : g_lane
        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
            .A        (lane_pad[lane]),
            .LOADN    (delay_loadn[lane]),
            .MOVE     (delay_move[lane]),
            .DIRECTION(delay_direction),
            .Z        (lane_delayed[lane]),
            .CFLAG    ()
        );

        // Q0 is the first bit on the wire, the most significant of the nibble
        IDDRX2F gearbox (
            .D      (lane_delayed[lane]),
            .SCLK   (word_clk),
            .ECLK   (eclk),
            .RST    (divider_rst),
            .ALIGNWD(1'b0),
            .Q0     (lane_nibbles[lane][3]),
            .Q1     (lane_nibbles[lane][2]),
            .Q2     (lane_nibbles[lane][1]),
            .Q3     (lane_nibbles[lane][0])
        );
    end

    link_core #(.CHECK_WORDS(CHECK_WORDS), .TRAIN_TIMEOUT_US(TRAIN_TIMEOUT_US)) core (
        .word_clk       (word_clk),
        .lane_nibbles   (lane_nibbles),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .word_rst       (word_rst),
        .word_rst_req   (word_rst_req),
        .window_rst     (window_rst),
        .ctrl_clk       (ctrl_clk),
        .ctrl_rst_req   (ctrl_rst_req),
        .word_hold      (word_hold),
        .eclk_stop      (eclk_stop),
        .divider_rst    (divider_rst),
        .head_ctrl      (head_ctrl),
        .rb_req         (rb_req),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack),
        .rb_rdata       (rb_rdata),
        .rb_err         (rb_err),
        .ctrl_rb_req    (ctrl_rb_req),
        .ctrl_rb_we     (ctrl_rb_we),
        .ctrl_rb_addr   (ctrl_rb_addr),
        .ctrl_rb_wdata  (ctrl_rb_wdata),
        .ctrl_rb_ack    (ctrl_rb_ack),
        .ctrl_rb_rdata  (ctrl_rb_rdata),
        .ctrl_rb_err    (ctrl_rb_err),
        .px_clk         (px_clk),
        .px_rst_req     (px_rst_req),
        .px_pixel_valid (px_pixel_valid),
        .px_pixel_ready (px_pixel_ready),
        .px_pixel_data  (px_pixel_data),
        .px_desc_valid  (px_desc_valid),
        .px_desc_ready  (px_desc_ready),
        .px_desc_data   (px_desc_data),
        .px_link_rst    (px_link_rst)
    );

endmodule
