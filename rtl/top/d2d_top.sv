// Die-to-die compare engine top level

module d2d_top (
    // sensor head link, bank 6
    input  logic        link_clk,
    input  logic [7:0]  link_data,
    input  logic        link_frame,
    output logic        head_ctrl,

    // oscillator, PHY and board control, banks 2 and 3
    input  logic        osc_25m,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        eth_mdc,
    inout  wire         eth_mdio,
    output logic        eth_reset_n,
    output logic        fpga_reload_n,
    output logic [1:0]  led,

    // HyperRAM buses 0 to 3, banks 0 and 1
    output logic [3:0]  hr_ck,
    output logic [3:0]  hr_ck_n,
    output logic [3:0]  hr_cs_n,
    inout  wire  [3:0]  hr_rwds,
    inout  wire  [31:0] hr_dq,
    output logic        hr_reset_top_n,
    output logic        hr_reset_bot_n,

    // HyperRAM buses 4 and 5, bank 4
    output logic        hb_ck,
    output logic        hb_ck_n,
    output logic [3:0]  hb_cs_n,
    inout  wire  [1:0]  hb_rwds,
    inout  wire  [15:0] hb_dq,

    // configuration flash, bank 8
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n
);

    // clocks and resets
    logic mem_clk, mem90_clk, eth_tx_clk, ctrl_clk, px_clk, corr_clk;
    logic pll_a_lock, pll_b_lock, pll_c_lock;
    logic por;
    logic ctrl_rst, px_rst, px_keep_rst, mem_rst, corr_rst, eth_rst;
    logic px_rst_req, mem_rst_req, corr_rst_req, eth_rst_req;
    logic word_hold, px_hold, mem_hold, corr_hold, eth_hold;
    logic word_clk, word_rst, word_rst_req, word_window_rst;
    logic eth_rx_rst;
    logic osc_global, rgmii_clk, word_divided, px_rst_local, px_keep_local;

    clock_gen clocks (
        .osc_25m      (osc_25m),
        .rgmii_rxc    (rgmii_rxc),
        .word_divided (word_divided),
        .px_rst_local (px_rst_local),
        .px_keep_local(px_keep_local),
        .mem_clk      (mem_clk),
        .mem90_clk    (mem90_clk),
        .eth_tx_clk   (eth_tx_clk),
        .ctrl_clk     (ctrl_clk),
        .px_clk       (px_clk),
        .corr_clk     (corr_clk),
        .osc_global   (osc_global),
        .rgmii_clk    (rgmii_clk),
        .word_clk     (word_clk),
        .px_rst       (px_rst),
        .px_keep_rst  (px_keep_rst),
        .pll_a_lock   (pll_a_lock),
        .pll_b_lock   (pll_b_lock),
        .pll_c_lock   (pll_c_lock)
    );

    reset_ctrl resets (
        .osc_25m     (osc_global),
        .pll_a_lock  (pll_a_lock),
        .pll_b_lock  (pll_b_lock),
        .pll_c_lock  (pll_c_lock),
        .hold_px     (px_hold),
        .hold_mem    (mem_hold),
        .hold_corr   (corr_hold),
        .hold_eth    (eth_hold),
        .ctrl_clk    (ctrl_clk),
        .px_clk      (px_clk),
        .mem_clk     (mem_clk),
        .corr_clk    (corr_clk),
        .eth_tx_clk  (eth_tx_clk),
        .por         (por),
        .ctrl_rst    (ctrl_rst),
        .px_rst_local (px_rst_local),
        .px_keep_local(px_keep_local),
        .mem_rst     (mem_rst),
        .corr_rst    (corr_rst),
        .eth_rst     (eth_rst),
        .px_rst_req  (px_rst_req),
        .mem_rst_req (mem_rst_req),
        .corr_rst_req(corr_rst_req),
        .eth_rst_req (eth_rst_req)
    );

    reset_sync eth_rx_sync (.clk(rgmii_clk), .rst_in(eth_rst_req), .rst_out(eth_rx_rst));

    // The host link takes its eth_tx reset from a synchronizer of its own,
    // because the domain's one reset register sits beside the control unit
    // and synthesis now feeds synchronous resets through the LUTs
    logic eth_host_rst;

    reset_sync eth_host_sync (.clk(eth_tx_clk), .rst_in(eth_rst_req), .rst_out(eth_host_rst));

    // register ports of the domains
    logic        word_rb_req, word_rb_we, word_rb_ack, word_rb_err;
    logic [11:0] word_rb_addr;
    logic [31:0] word_rb_wdata, word_rb_rdata;
    logic        mem_rb_req, mem_rb_we, mem_rb_ack, mem_rb_err;
    logic [11:0] mem_rb_addr;
    logic [31:0] mem_rb_wdata, mem_rb_rdata;
    logic        corr_rb_req, corr_rb_we, corr_rb_ack, corr_rb_err;
    logic [11:0] corr_rb_addr;
    logic [31:0] corr_rb_wdata, corr_rb_rdata;
    logic        eth_rb_req, eth_rb_we, eth_rb_ack, eth_rb_err;
    logic [11:0] eth_rb_addr;
    logic [31:0] eth_rb_wdata, eth_rb_rdata;
    logic        link_rb_req, link_rb_we, link_rb_ack, link_rb_err;
    logic [11:0] link_rb_addr;
    logic [31:0] link_rb_wdata, link_rb_rdata;

    // sensor link receiver
    logic        pixel_valid, pixel_ready;
    logic [32:0] pixel_data;
    logic        link_desc_valid, link_desc_ready;
    logic [95:0] link_desc_data;
    logic        px_link_rst;

    link_rx link (
        .link_clk      (link_clk),
        .link_data     (link_data),
        .link_frame    (link_frame),
        .head_ctrl     (head_ctrl),
        .word_divided  (word_divided),
        .word_clk      (word_clk),
        .word_rst      (word_rst),
        .word_rst_req  (word_rst_req),
        .window_rst    (word_window_rst),
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst_req  (ctrl_rst),
        .word_hold     (word_hold),
        .rb_req        (word_rb_req),
        .rb_we         (word_rb_we),
        .rb_addr       (word_rb_addr),
        .rb_wdata      (word_rb_wdata),
        .rb_ack        (word_rb_ack),
        .rb_rdata      (word_rb_rdata),
        .rb_err        (word_rb_err),
        .ctrl_rb_req   (link_rb_req),
        .ctrl_rb_we    (link_rb_we),
        .ctrl_rb_addr  (link_rb_addr),
        .ctrl_rb_wdata (link_rb_wdata),
        .ctrl_rb_ack   (link_rb_ack),
        .ctrl_rb_rdata (link_rb_rdata),
        .ctrl_rb_err   (link_rb_err),
        .px_clk        (px_clk),
        .px_rst_req    (px_rst_req),
        .px_pixel_valid(pixel_valid),
        .px_pixel_ready(pixel_ready),
        .px_pixel_data (pixel_data),
        .px_desc_valid (link_desc_valid),
        .px_desc_ready (link_desc_ready),
        .px_desc_data  (link_desc_data),
        .px_link_rst   (px_link_rst)
    );

    // line banks, line-valid map and memory scheduler
    logic         line_valid, line_ready;
    logic [237:0] line_data;
    logic         live_valid, live_ready, test_valid, test_ready, early_valid, early_ready;
    logic [31:0]  live_data, test_data, early_data;
    logic         test_lost, early_lost;
    logic [3:0]   offset_index;
    logic [47:0]  offset_entry;

    logic [7:0]   mem_cmd_valid, mem_cmd_ready, mem_cmd_write, mem_cmd_reverse;
    logic [191:0] mem_cmd_address;
    logic [63:0]  mem_cmd_beats, mem_cmd_tag;
    logic [47:0]  mem_cmd_row_beats;
    logic [7:0]   mem_wr_valid, mem_wr_ready;
    logic [255:0] mem_wr_data;
    logic [7:0]   mem_test_valid, mem_test_ready, mem_test_last;
    logic [255:0] mem_test_data;
    logic [63:0]  mem_test_tag;
    logic [7:0]   mem_earlier_valid, mem_earlier_ready, mem_earlier_last;
    logic [255:0] mem_earlier_data;
    logic [63:0]  mem_earlier_tag;
    logic [7:0]   mem_other_valid, mem_other_ready, mem_other_last, mem_other_write;
    logic [255:0] mem_other_data;
    logic [63:0]  mem_other_tag;

    logic        sched_rb_req, sched_rb_we, sched_rb_ack, sched_rb_err;
    logic [11:0] sched_rb_addr;
    logic [31:0] sched_rb_wdata, sched_rb_rdata;
    logic        pipe_rb_req, pipe_rb_we, pipe_rb_ack, pipe_rb_err;
    logic [11:0] pipe_rb_addr;
    logic [31:0] pipe_rb_wdata, pipe_rb_rdata;
    logic        merge_rb_req, merge_rb_we, merge_rb_ack, merge_rb_err;
    logic [11:0] merge_rb_addr;
    logic [31:0] merge_rb_wdata, merge_rb_rdata;

    // The controllers' px-side FIFO ends are held while mem_rst_req is up and
    // released through the same three-flop synchronizer as this copy.
    logic mem_rst_px;

    reset_sync mem_px_sync (.clk(px_clk), .rst_in(mem_rst_req), .rst_out(mem_rst_px));

    // Until every controller serves again after a mem reset, the scheduler
    // drops the memory part of each line.
    logic mem_serving, mem_waking_px;

    reset_sync mem_serve_sync (.clk(px_clk), .rst_in(mem_rst_req || !mem_serving), .rst_out(mem_waking_px));

    // The scheduler drops the correlator's streams while corr is held.
    logic corr_rst_px;

    reset_sync corr_px_sync (.clk(px_clk), .rst_in(corr_rst_req), .rst_out(corr_rst_px));

    // correlator streams and results
    logic         corr_desc_valid, corr_desc_ready;
    logic [118:0] corr_desc_data;
    logic         corr_live_valid, corr_live_ready, corr_test_valid, corr_test_ready;
    logic         corr_strip_valid, corr_strip_ready;
    logic [31:0]  corr_live_data, corr_test_data, corr_strip_data;
    logic         corr_result_valid, corr_result_ready;
    logic [73:0]  corr_result_data;
    logic         seam_valid, seam_ready;
    logic [15:0]  seam_swath;
    logic [31:0]  seam_line;
    logic [10:0]  seam_x;
    logic [12:0]  seam_y;

    // record log between the merge and the host link
    logic        merged_valid, merged_ready, merged_last;
    logic [31:0] merged_data;
    logic        log_overflow;
    logic        log_read_valid, log_read_ready, log_data_valid, log_data_ready;
    logic        log_data_last, log_data_error, log_ack_valid;
    logic [31:0] log_read_first, log_data, log_ack_number, log_start, log_end, log_next;
    logic [5:0]  log_read_count;

    // scheduler side of the pipeline stages
    logic         s_line_valid, s_line_ready;
    logic [237:0] s_line_data;
    logic         s_live_valid, s_live_ready, s_test_valid, s_test_ready, s_early_valid, s_early_ready;
    logic [31:0]  s_live_data, s_test_data, s_early_data;
    logic         s_test_lost, s_early_lost;
    logic [7:0]   s_mem_cmd_valid, s_mem_cmd_ready, s_mem_cmd_write, s_mem_cmd_reverse;
    logic [191:0] s_mem_cmd_address;
    logic [63:0]  s_mem_cmd_beats, s_mem_cmd_tag;
    logic [47:0]  s_mem_cmd_row_beats;
    logic [7:0]   s_mem_wr_valid, s_mem_wr_ready;
    logic [255:0] s_mem_wr_data;
    logic [7:0]   s_mem_test_valid, s_mem_test_ready, s_mem_test_last;
    logic [255:0] s_mem_test_data;
    logic [63:0]  s_mem_test_tag;
    logic [7:0]   s_mem_earlier_valid, s_mem_earlier_ready, s_mem_earlier_last;
    logic [255:0] s_mem_earlier_data;
    logic [63:0]  s_mem_earlier_tag;
    logic [7:0]   s_mem_other_valid, s_mem_other_ready, s_mem_other_last, s_mem_other_write;
    logic [255:0] s_mem_other_data;
    logic [63:0]  s_mem_other_tag;

    px_memory memory (
        .clk                (px_clk),
        .rst                (px_rst),
        .log_rst            (px_keep_rst),
        .link_rst           (px_link_rst),
        .mem_port_rst       ({8{mem_rst_px}}),
        .corr_held          (corr_rst_px),
        .mem_waking         (mem_waking_px),
        .pixel_valid        (pixel_valid),
        .pixel_ready        (pixel_ready),
        .pixel_data         (pixel_data),
        .desc_valid         (link_desc_valid),
        .desc_ready         (link_desc_ready),
        .desc_data          (link_desc_data),
        .line_valid         (s_line_valid),
        .line_ready         (s_line_ready),
        .line_data          (s_line_data),
        .live_valid         (s_live_valid),
        .live_ready         (s_live_ready),
        .live_data          (s_live_data),
        .test_valid         (s_test_valid),
        .test_ready         (s_test_ready),
        .test_data          (s_test_data),
        .test_lost          (s_test_lost),
        .early_valid        (s_early_valid),
        .early_ready        (s_early_ready),
        .early_data         (s_early_data),
        .early_lost         (s_early_lost),
        .offset_index       (offset_index),
        .offset_entry       (offset_entry),
        .corr_result_valid  (corr_result_valid),
        .corr_result_ready  (corr_result_ready),
        .corr_result_data   (corr_result_data),
        .seam_valid         (seam_valid),
        .seam_ready         (seam_ready),
        .seam_swath         (seam_swath),
        .seam_line          (seam_line),
        .seam_x             (seam_x),
        .seam_y             (seam_y),
        .corr_desc_valid    (corr_desc_valid),
        .corr_desc_ready    (corr_desc_ready),
        .corr_desc_data     (corr_desc_data),
        .corr_live_valid    (corr_live_valid),
        .corr_live_ready    (corr_live_ready),
        .corr_live_data     (corr_live_data),
        .corr_test_valid    (corr_test_valid),
        .corr_test_ready    (corr_test_ready),
        .corr_test_data     (corr_test_data),
        .corr_strip_valid   (corr_strip_valid),
        .corr_strip_ready   (corr_strip_ready),
        .corr_strip_data    (corr_strip_data),
        .rec_in_valid       (merged_valid),
        .rec_in_ready       (merged_ready),
        .rec_in_data        (merged_data),
        .rec_in_last        (merged_last),
        .log_overflow       (log_overflow),
        .log_read_valid     (log_read_valid),
        .log_read_ready     (log_read_ready),
        .log_read_first     (log_read_first),
        .log_read_count     (log_read_count),
        .log_data_valid     (log_data_valid),
        .log_data_ready     (log_data_ready),
        .log_data           (log_data),
        .log_data_last      (log_data_last),
        .log_data_error     (log_data_error),
        .log_ack_valid      (log_ack_valid),
        .log_ack_number     (log_ack_number),
        .log_start          (log_start),
        .log_end            (log_end),
        .log_next           (log_next),
        .mem_cmd_valid      (s_mem_cmd_valid),
        .mem_cmd_ready      (s_mem_cmd_ready),
        .mem_cmd_write      (s_mem_cmd_write),
        .mem_cmd_reverse    (s_mem_cmd_reverse),
        .mem_cmd_address    (s_mem_cmd_address),
        .mem_cmd_beats      (s_mem_cmd_beats),
        .mem_cmd_row_beats  (s_mem_cmd_row_beats),
        .mem_cmd_tag        (s_mem_cmd_tag),
        .mem_wr_valid       (s_mem_wr_valid),
        .mem_wr_ready       (s_mem_wr_ready),
        .mem_wr_data        (s_mem_wr_data),
        .mem_test_valid     (s_mem_test_valid),
        .mem_test_ready     (s_mem_test_ready),
        .mem_test_data      (s_mem_test_data),
        .mem_test_tag       (s_mem_test_tag),
        .mem_test_last      (s_mem_test_last),
        .mem_earlier_valid  (s_mem_earlier_valid),
        .mem_earlier_ready  (s_mem_earlier_ready),
        .mem_earlier_data   (s_mem_earlier_data),
        .mem_earlier_tag    (s_mem_earlier_tag),
        .mem_earlier_last   (s_mem_earlier_last),
        .mem_other_valid    (s_mem_other_valid),
        .mem_other_ready    (s_mem_other_ready),
        .mem_other_data     (s_mem_other_data),
        .mem_other_tag      (s_mem_other_tag),
        .mem_other_last     (s_mem_other_last),
        .mem_other_write    (s_mem_other_write),
        .rb_req             (sched_rb_req),
        .rb_we              (sched_rb_we),
        .rb_addr            (sched_rb_addr),
        .rb_wdata           (sched_rb_wdata),
        .rb_ack             (sched_rb_ack),
        .rb_rdata           (sched_rb_rdata),
        .rb_err             (sched_rb_err)
    );

    // Pipeline stages between the central scheduler and the units around it.
    // The controllers sit at the top and bottom edges and the registration in
    // the middle, so every handshake crossing that distance gets a registered
    // stage. Commands and write data go through plain registers, because the
    // controllers' FIFOs lower their ready three entries early (INPUT_STAGES);
    // responses go through two-entry stages. The memory stages also clear on
    // a mem reset, together with the controllers' FIFO ends, so no beat from
    // before the reset survives it.

    pipe_skid #(.WIDTH(238)) line_stage (
        .clk(px_clk), .rst(px_rst),
        .in_valid(s_line_valid), .in_ready(s_line_ready), .in_data(s_line_data),
        .out_valid(line_valid), .out_ready(line_ready), .out_data(line_data)
    );

    pipe_skid #(.WIDTH(32)) live_stage (
        .clk(px_clk), .rst(px_rst),
        .in_valid(s_live_valid), .in_ready(s_live_ready), .in_data(s_live_data),
        .out_valid(live_valid), .out_ready(live_ready), .out_data(live_data)
    );

    pipe_skid #(.WIDTH(33)) test_stage (
        .clk(px_clk), .rst(px_rst),
        .in_valid(s_test_valid), .in_ready(s_test_ready), .in_data({s_test_lost, s_test_data}),
        .out_valid(test_valid), .out_ready(test_ready), .out_data({test_lost, test_data})
    );

    pipe_skid #(.WIDTH(33)) early_stage (
        .clk(px_clk), .rst(px_rst),
        .in_valid(s_early_valid), .in_ready(s_early_ready), .in_data({s_early_lost, s_early_data}),
        .out_valid(early_valid), .out_ready(early_ready), .out_data({early_lost, early_data})
    );

    for (genvar c = 0; c < 8; c++) begin : g_mem_stage
        // Synchronize the mem reset beside each stage, because one
        // synchronizer for all eight stages spans the die
        logic mem_rst_near, mem_stage_rst;

        reset_sync mem_near_sync (.clk(px_clk), .rst_in(mem_rst_req), .rst_out(mem_rst_near));

        assign mem_stage_rst = px_rst | mem_rst_near;

        pipe_credit #(.WIDTH(48)) cmd_stage (
            .clk(px_clk), .rst(mem_stage_rst),
            .in_valid(s_mem_cmd_valid[c]), .in_ready(s_mem_cmd_ready[c]),
            .in_data({s_mem_cmd_write[c], s_mem_cmd_reverse[c], s_mem_cmd_address[24*c +: 24],
                      s_mem_cmd_beats[8*c +: 8], s_mem_cmd_row_beats[6*c +: 6], s_mem_cmd_tag[8*c +: 8]}),
            .out_valid(mem_cmd_valid[c]), .out_ready(mem_cmd_ready[c]),
            .out_data({mem_cmd_write[c], mem_cmd_reverse[c], mem_cmd_address[24*c +: 24],
                       mem_cmd_beats[8*c +: 8], mem_cmd_row_beats[6*c +: 6], mem_cmd_tag[8*c +: 8]})
        );

        pipe_credit #(.WIDTH(32)) write_stage (
            .clk(px_clk), .rst(mem_stage_rst),
            .in_valid(s_mem_wr_valid[c]), .in_ready(s_mem_wr_ready[c]), .in_data(s_mem_wr_data[32*c +: 32]),
            .out_valid(mem_wr_valid[c]), .out_ready(mem_wr_ready[c]), .out_data(mem_wr_data[32*c +: 32])
        );

        pipe_skid #(.WIDTH(41)) test_rsp_stage (
            .clk(px_clk), .rst(mem_stage_rst),
            .in_valid(mem_test_valid[c]), .in_ready(mem_test_ready[c]),
            .in_data({mem_test_last[c], mem_test_tag[8*c +: 8], mem_test_data[32*c +: 32]}),
            .out_valid(s_mem_test_valid[c]), .out_ready(s_mem_test_ready[c]),
            .out_data({s_mem_test_last[c], s_mem_test_tag[8*c +: 8], s_mem_test_data[32*c +: 32]})
        );

        pipe_skid #(.WIDTH(41)) earlier_rsp_stage (
            .clk(px_clk), .rst(mem_stage_rst),
            .in_valid(mem_earlier_valid[c]), .in_ready(mem_earlier_ready[c]),
            .in_data({mem_earlier_last[c], mem_earlier_tag[8*c +: 8], mem_earlier_data[32*c +: 32]}),
            .out_valid(s_mem_earlier_valid[c]), .out_ready(s_mem_earlier_ready[c]),
            .out_data({s_mem_earlier_last[c], s_mem_earlier_tag[8*c +: 8], s_mem_earlier_data[32*c +: 32]})
        );

        pipe_skid #(.WIDTH(42)) other_rsp_stage (
            .clk(px_clk), .rst(mem_stage_rst),
            .in_valid(mem_other_valid[c]), .in_ready(mem_other_ready[c]),
            .in_data({mem_other_write[c], mem_other_last[c], mem_other_tag[8*c +: 8], mem_other_data[32*c +: 32]}),
            .out_valid(s_mem_other_valid[c]), .out_ready(s_mem_other_ready[c]),
            .out_data({s_mem_other_write[c], s_mem_other_last[c], s_mem_other_tag[8*c +: 8],
                       s_mem_other_data[32*c +: 32]})
        );
    end


    // eight HyperRAM controllers on six buses
    hyperram_top #(.INPUT_STAGES(3)) memories (
        .mem_clk       (mem_clk),
        .mem90_clk     (mem90_clk),
        .mem_rst       (mem_rst),
        .mem_rst_req   (mem_rst_req),
        .px_clk        (px_clk),
        .px_rst_req    (px_rst_req),
        .cmd_valid     (mem_cmd_valid),
        .cmd_ready     (mem_cmd_ready),
        .cmd_write     (mem_cmd_write),
        .cmd_reverse   (mem_cmd_reverse),
        .cmd_address   (mem_cmd_address),
        .cmd_beats     (mem_cmd_beats),
        .cmd_row_beats (mem_cmd_row_beats),
        .cmd_tag       (mem_cmd_tag),
        .wr_valid      (mem_wr_valid),
        .wr_ready      (mem_wr_ready),
        .wr_data       (mem_wr_data),
        .test_valid    (mem_test_valid),
        .test_ready    (mem_test_ready),
        .test_data     (mem_test_data),
        .test_tag      (mem_test_tag),
        .test_last     (mem_test_last),
        .earlier_valid (mem_earlier_valid),
        .earlier_ready (mem_earlier_ready),
        .earlier_data  (mem_earlier_data),
        .earlier_tag   (mem_earlier_tag),
        .earlier_last  (mem_earlier_last),
        .other_valid   (mem_other_valid),
        .other_ready   (mem_other_ready),
        .other_data    (mem_other_data),
        .other_tag     (mem_other_tag),
        .other_last    (mem_other_last),
        .other_write   (mem_other_write),
        .serving       (mem_serving),
        .rb_req        (mem_rb_req),
        .rb_we         (mem_rb_we),
        .rb_addr       (mem_rb_addr),
        .rb_wdata      (mem_rb_wdata),
        .rb_ack        (mem_rb_ack),
        .rb_rdata      (mem_rb_rdata),
        .rb_err        (mem_rb_err),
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

    // registration, compare and extraction
    logic        rec_valid, rec_ready, rec_last;
    logic [31:0] rec_data;
    logic        crop_valid, crop_ready, crop_last;
    logic [31:0] crop_data;
    logic        crop_granted, crop_withdrawn, crop_dropped;

    px_pipeline pipeline (
        .clk            (px_clk),
        .rst            (px_rst),
        .desc_valid     (line_valid),
        .desc_ready     (line_ready),
        .desc_data      (line_data),
        .live_valid     (live_valid),
        .live_ready     (live_ready),
        .live_data      (live_data),
        .test_valid     (test_valid),
        .test_ready     (test_ready),
        .test_data      (test_data),
        .test_lost      (test_lost),
        .early_valid    (early_valid),
        .early_ready    (early_ready),
        .early_data     (early_data),
        .early_lost     (early_lost),
        .offset_index   (offset_index),
        .offset_entry   (offset_entry),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .rec_last       (rec_last),
        .crop_valid     (crop_valid),
        .crop_ready     (crop_ready),
        .crop_data      (crop_data),
        .crop_last      (crop_last),
        .crop_granted   (crop_granted),
        .crop_withdrawn (crop_withdrawn),
        .crop_drop_in   (crop_dropped),
        .log_overflow_in(log_overflow),
        .record_base    (log_next),
        .rb_req         (pipe_rb_req),
        .rb_we          (pipe_rb_we),
        .rb_addr        (pipe_rb_addr),
        .rb_wdata       (pipe_rb_wdata),
        .rb_ack         (pipe_rb_ack),
        .rb_rdata       (pipe_rb_rdata),
        .rb_err         (pipe_rb_err)
    );

    // overlap duplicate merge
    merge_unit merge (
        .clk          (px_clk),
        .rst          (px_keep_rst),
        .hold         (px_rst),
        .rec_in_valid (rec_valid),
        .rec_in_ready (rec_ready),
        .rec_in_data  (rec_data),
        .rec_in_last  (rec_last),
        .rec_out_valid(merged_valid),
        .rec_out_ready(merged_ready),
        .rec_out_data (merged_data),
        .rec_out_last (merged_last),
        .seam_valid   (seam_valid),
        .seam_ready   (seam_ready),
        .seam_swath   (seam_swath),
        .seam_line    (seam_line),
        .seam_x       (seam_x),
        .seam_y       (seam_y),
        .rb_req       (merge_rb_req),
        .rb_we        (merge_rb_we),
        .rb_addr      (merge_rb_addr),
        .rb_wdata     (merge_rb_wdata),
        .rb_ack       (merge_rb_ack),
        .rb_rdata     (merge_rb_rdata),
        .rb_err       (merge_rb_err)
    );

    // overlap strip and correlator
    corr_unit correlator (
        .px_clk       (px_clk),
        .px_rst       (px_rst),
        .corr_clk     (corr_clk),
        .corr_rst     (corr_rst),
        .desc_valid   (corr_desc_valid),
        .desc_ready   (corr_desc_ready),
        .desc_data    (corr_desc_data),
        .live_valid   (corr_live_valid),
        .live_ready   (corr_live_ready),
        .live_data    (corr_live_data),
        .test_valid   (corr_test_valid),
        .test_ready   (corr_test_ready),
        .test_data    (corr_test_data),
        .strip_valid  (corr_strip_valid),
        .strip_ready  (corr_strip_ready),
        .strip_data   (corr_strip_data),
        .result_valid (corr_result_valid),
        .result_ready (corr_result_ready),
        .result_data  (corr_result_data),
        .rb_req  (corr_rb_req),
        .rb_we   (corr_rb_we),
        .rb_addr (corr_rb_addr),
        .rb_wdata(corr_rb_wdata),
        .rb_ack  (corr_rb_ack),
        .rb_rdata(corr_rb_rdata),
        .rb_err  (corr_rb_err)
    );

    // host link: MAC, UDP, records and crops
    logic        request_valid, request_ready, response_valid, response_ready;
    logic [87:0] request_data;
    logic [95:0] response_data;
    logic        mdio_out, mdio_enable;

    host_link host (
        .rgmii_rxc      (rgmii_clk),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .eth_mdc        (eth_mdc),
        .eth_mdio_out   (mdio_out),
        .eth_mdio_enable(mdio_enable),
        .eth_mdio_in    (eth_mdio),
        .eth_rx_rst     (eth_rx_rst),
        .eth_tx_clk     (eth_tx_clk),
        .eth_tx_rst     (eth_host_rst),
        .ctrl_clk       (ctrl_clk),
        .ctrl_rst       (ctrl_rst),
        .px_clk         (px_clk),
        .px_rst         (px_rst),
        .request_valid  (request_valid),
        .request_ready  (request_ready),
        .request_data   (request_data),
        .response_valid (response_valid),
        .response_ready (response_ready),
        .response_data  (response_data),
        .rb_req         (eth_rb_req),
        .rb_we          (eth_rb_we),
        .rb_addr        (eth_rb_addr),
        .rb_wdata       (eth_rb_wdata),
        .rb_ack         (eth_rb_ack),
        .rb_rdata       (eth_rb_rdata),
        .rb_err         (eth_rb_err),
        .log_read_valid (log_read_valid),
        .log_read_ready (log_read_ready),
        .log_read_first (log_read_first),
        .log_read_count (log_read_count),
        .log_data_valid (log_data_valid),
        .log_data_ready (log_data_ready),
        .log_data       (log_data),
        .log_data_last  (log_data_last),
        .log_data_error (log_data_error),
        .log_ack_valid  (log_ack_valid),
        .log_ack_number (log_ack_number),
        .log_start      (log_start),
        .log_end        (log_end),
        .log_next       (log_next),
        .crop_valid     (crop_valid),
        .crop_ready     (crop_ready),
        .crop_data      (crop_data),
        .crop_granted   (crop_granted),
        .crop_withdrawn (crop_withdrawn),
        .crop_dropped   (crop_dropped)
    );

    assign eth_mdio = mdio_enable ? mdio_out : 1'bz;

    // register bus, global registers, flash and reload
    // ctrl side of the register port stages
    logic        c_word_rb_req, c_word_rb_we, c_word_rb_ack, c_word_rb_err;
    logic [11:0] c_word_rb_addr;
    logic [31:0] c_word_rb_wdata, c_word_rb_rdata;
    logic        c_px_rb_req, c_px_rb_we, c_px_rb_ack, c_px_rb_err;
    logic [11:0] c_px_rb_addr;
    logic [31:0] c_px_rb_wdata, c_px_rb_rdata;
    logic        c_mem_rb_req, c_mem_rb_we, c_mem_rb_ack, c_mem_rb_err;
    logic [11:0] c_mem_rb_addr;
    logic [31:0] c_mem_rb_wdata, c_mem_rb_rdata;
    logic        c_corr_rb_req, c_corr_rb_we, c_corr_rb_ack, c_corr_rb_err;
    logic [11:0] c_corr_rb_addr;
    logic [31:0] c_corr_rb_wdata, c_corr_rb_rdata;
    logic        c_eth_rb_req, c_eth_rb_we, c_eth_rb_ack, c_eth_rb_err;
    logic [11:0] c_eth_rb_addr;
    logic [31:0] c_eth_rb_wdata, c_eth_rb_rdata;

    ctrl_unit control (
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst      (ctrl_rst),
        .request_valid (request_valid),
        .request_ready (request_ready),
        .request_data  (request_data),
        .response_valid(response_valid),
        .response_ready(response_ready),
        .response_data (response_data),
        .word_clk      (word_clk),
        .word_rst      (word_rst),
        .word_window_rst(word_window_rst),
        .word_rb_req   (c_word_rb_req),
        .word_rb_we    (c_word_rb_we),
        .word_rb_addr  (c_word_rb_addr),
        .word_rb_wdata (c_word_rb_wdata),
        .word_rb_ack   (c_word_rb_ack),
        .word_rb_rdata (c_word_rb_rdata),
        .word_rb_err   (c_word_rb_err),
        .px_clk        (px_clk),
        .px_rst        (px_rst),
        .px_rb_req     (c_px_rb_req),
        .px_rb_we      (c_px_rb_we),
        .px_rb_addr    (c_px_rb_addr),
        .px_rb_wdata   (c_px_rb_wdata),
        .px_rb_ack     (c_px_rb_ack),
        .px_rb_rdata   (c_px_rb_rdata),
        .px_rb_err     (c_px_rb_err),
        .mem_clk       (mem_clk),
        .mem_rst       (mem_rst),
        .mem_rb_req    (c_mem_rb_req),
        .mem_rb_we     (c_mem_rb_we),
        .mem_rb_addr   (c_mem_rb_addr),
        .mem_rb_wdata  (c_mem_rb_wdata),
        .mem_rb_ack    (c_mem_rb_ack),
        .mem_rb_rdata  (c_mem_rb_rdata),
        .mem_rb_err    (c_mem_rb_err),
        .corr_clk      (corr_clk),
        .corr_rst      (corr_rst),
        .corr_rb_req   (c_corr_rb_req),
        .corr_rb_we    (c_corr_rb_we),
        .corr_rb_addr  (c_corr_rb_addr),
        .corr_rb_wdata (c_corr_rb_wdata),
        .corr_rb_ack   (c_corr_rb_ack),
        .corr_rb_rdata (c_corr_rb_rdata),
        .corr_rb_err   (c_corr_rb_err),
        .eth_clk       (eth_tx_clk),
        .eth_rst       (eth_rst),
        .eth_rb_req    (c_eth_rb_req),
        .eth_rb_we     (c_eth_rb_we),
        .eth_rb_addr   (c_eth_rb_addr),
        .eth_rb_wdata  (c_eth_rb_wdata),
        .eth_rb_ack    (c_eth_rb_ack),
        .eth_rb_rdata  (c_eth_rb_rdata),
        .eth_rb_err    (c_eth_rb_err),
        .link_rb_req   (link_rb_req),
        .link_rb_we    (link_rb_we),
        .link_rb_addr  (link_rb_addr),
        .link_rb_wdata (link_rb_wdata),
        .link_rb_ack   (link_rb_ack),
        .link_rb_rdata (link_rb_rdata),
        .link_rb_err   (link_rb_err),
        .eth_rx_clk    (rgmii_clk),
        .eth_rx_rst    (eth_rx_rst),
        .word_hold     (word_hold),
        .px_hold       (px_hold),
        .mem_hold      (mem_hold),
        .corr_hold     (corr_hold),
        .eth_hold      (eth_hold),
        .pll_locked    ({pll_c_lock, pll_b_lock, pll_a_lock}),
        .eth_reset_n   (eth_reset_n),
        .led           (led),
        .fpga_reload_n (fpga_reload_n),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .flash_wp_n    (flash_wp_n),
        .flash_hold_n  (flash_hold_n)
    );

    // A register stage in each domain between the central register bus and
    // the unit's own register block, so the long route and the read mux do
    // not share one clock.
    reg_port_stage #(.ANSWER_STAGE(1'b0)) word_port_stage (
        .clk       (word_clk),
        .rst       (word_window_rst),
        .up_req    (c_word_rb_req),
        .up_we     (c_word_rb_we),
        .up_addr   (c_word_rb_addr),
        .up_wdata  (c_word_rb_wdata),
        .up_ack    (c_word_rb_ack),
        .up_rdata  (c_word_rb_rdata),
        .up_err    (c_word_rb_err),
        .down_req  (word_rb_req),
        .down_we   (word_rb_we),
        .down_addr (word_rb_addr),
        .down_wdata(word_rb_wdata),
        .down_ack  (word_rb_ack),
        .down_rdata(word_rb_rdata),
        .down_err  (word_rb_err)
    );

    // One stage for each px unit, so that no register bus net spans the
    // px datapath. Offsets 0x000 to 0x0FF are the scheduler's, 0x400 to
    // 0x4FF the merge's and the rest the pipeline's.
    logic        sched_up_req, sched_up_ack, sched_up_err;
    logic        pipe_up_req, pipe_up_ack, pipe_up_err;
    logic        merge_up_req, merge_up_ack, merge_up_err;
    logic [31:0] sched_up_rdata, pipe_up_rdata, merge_up_rdata;

    assign sched_up_req = c_px_rb_req && c_px_rb_addr[11:8] == 4'h0;
    assign merge_up_req = c_px_rb_req && c_px_rb_addr[11:8] == 4'h4;
    assign pipe_up_req = c_px_rb_req && c_px_rb_addr[11:8] != 4'h0 && c_px_rb_addr[11:8] != 4'h4;
    assign c_px_rb_ack = sched_up_ack | pipe_up_ack | merge_up_ack;
    assign c_px_rb_err = sched_up_ack ? sched_up_err : merge_up_ack ? merge_up_err : pipe_up_err;
    assign c_px_rb_rdata = sched_up_ack ? sched_up_rdata : merge_up_ack ? merge_up_rdata : pipe_up_rdata;

    reg_port_stage sched_port_stage (
        .clk       (px_clk),
        .rst       (px_rst),
        .up_req    (sched_up_req),
        .up_we     (c_px_rb_we),
        .up_addr   (c_px_rb_addr),
        .up_wdata  (c_px_rb_wdata),
        .up_ack    (sched_up_ack),
        .up_rdata  (sched_up_rdata),
        .up_err    (sched_up_err),
        .down_req  (sched_rb_req),
        .down_we   (sched_rb_we),
        .down_addr (sched_rb_addr),
        .down_wdata(sched_rb_wdata),
        .down_ack  (sched_rb_ack),
        .down_rdata(sched_rb_rdata),
        .down_err  (sched_rb_err)
    );

    reg_port_stage pipe_port_stage (
        .clk       (px_clk),
        .rst       (px_rst),
        .up_req    (pipe_up_req),
        .up_we     (c_px_rb_we),
        .up_addr   (c_px_rb_addr),
        .up_wdata  (c_px_rb_wdata),
        .up_ack    (pipe_up_ack),
        .up_rdata  (pipe_up_rdata),
        .up_err    (pipe_up_err),
        .down_req  (pipe_rb_req),
        .down_we   (pipe_rb_we),
        .down_addr (pipe_rb_addr),
        .down_wdata(pipe_rb_wdata),
        .down_ack  (pipe_rb_ack),
        .down_rdata(pipe_rb_rdata),
        .down_err  (pipe_rb_err)
    );

    reg_port_stage merge_port_stage (
        .clk       (px_clk),
        .rst       (px_rst),
        .up_req    (merge_up_req),
        .up_we     (c_px_rb_we),
        .up_addr   (c_px_rb_addr),
        .up_wdata  (c_px_rb_wdata),
        .up_ack    (merge_up_ack),
        .up_rdata  (merge_up_rdata),
        .up_err    (merge_up_err),
        .down_req  (merge_rb_req),
        .down_we   (merge_rb_we),
        .down_addr (merge_rb_addr),
        .down_wdata(merge_rb_wdata),
        .down_ack  (merge_rb_ack),
        .down_rdata(merge_rb_rdata),
        .down_err  (merge_rb_err)
    );

    reg_port_stage mem_port_stage (
        .clk       (mem_clk),
        .rst       (mem_rst),
        .up_req    (c_mem_rb_req),
        .up_we     (c_mem_rb_we),
        .up_addr   (c_mem_rb_addr),
        .up_wdata  (c_mem_rb_wdata),
        .up_ack    (c_mem_rb_ack),
        .up_rdata  (c_mem_rb_rdata),
        .up_err    (c_mem_rb_err),
        .down_req  (mem_rb_req),
        .down_we   (mem_rb_we),
        .down_addr (mem_rb_addr),
        .down_wdata(mem_rb_wdata),
        .down_ack  (mem_rb_ack),
        .down_rdata(mem_rb_rdata),
        .down_err  (mem_rb_err)
    );

    reg_port_stage corr_port_stage (
        .clk       (corr_clk),
        .rst       (corr_rst),
        .up_req    (c_corr_rb_req),
        .up_we     (c_corr_rb_we),
        .up_addr   (c_corr_rb_addr),
        .up_wdata  (c_corr_rb_wdata),
        .up_ack    (c_corr_rb_ack),
        .up_rdata  (c_corr_rb_rdata),
        .up_err    (c_corr_rb_err),
        .down_req  (corr_rb_req),
        .down_we   (corr_rb_we),
        .down_addr (corr_rb_addr),
        .down_wdata(corr_rb_wdata),
        .down_ack  (corr_rb_ack),
        .down_rdata(corr_rb_rdata),
        .down_err  (corr_rb_err)
    );

    reg_port_stage eth_port_stage (
        .clk       (eth_tx_clk),
        .rst       (eth_rst),
        .up_req    (c_eth_rb_req),
        .up_we     (c_eth_rb_we),
        .up_addr   (c_eth_rb_addr),
        .up_wdata  (c_eth_rb_wdata),
        .up_ack    (c_eth_rb_ack),
        .up_rdata  (c_eth_rb_rdata),
        .up_err    (c_eth_rb_err),
        .down_req  (eth_rb_req),
        .down_we   (eth_rb_we),
        .down_addr (eth_rb_addr),
        .down_wdata(eth_rb_wdata),
        .down_ack  (eth_rb_ack),
        .down_rdata(eth_rb_rdata),
        .down_err  (eth_rb_err)
    );


    logic unused;
    assign unused = ^{por, word_rst_req, crop_last};

endmodule
