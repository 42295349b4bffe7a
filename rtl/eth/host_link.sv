// Host link: RGMII, MAC, UDP and result streamer

module host_link #(
    parameter int BUFFER_LOG2 = 10,
    parameter int CROP_DEPTH_LOG2 = 10,
    parameter int CLOCKS_PER_US = 125
) (
    // PHY
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        eth_mdc,
    output logic        eth_mdio_out,
    output logic        eth_mdio_enable,
    input  logic        eth_mdio_in,

    // clocks and resets
    input  logic        eth_rx_rst,
    input  logic        eth_tx_clk,
    input  logic        eth_tx_rst,
    input  logic        ctrl_clk,
    input  logic        ctrl_rst,
    input  logic        px_clk,
    input  logic        px_rst,

    // register requests and responses, ctrl side
    output logic        request_valid,
    input  logic        request_ready,
    output logic [87:0] request_data,
    input  logic        response_valid,
    output logic        response_ready,
    input  logic [95:0] response_data,

    // eth register window, eth_tx side
    input  logic        rb_req,
    input  logic        rb_we,
    input  logic [11:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    // record log streamer port, px side
    output logic        log_read_valid,
    input  logic        log_read_ready,
    output logic [31:0] log_read_first,
    output logic [5:0]  log_read_count,
    input  logic        log_data_valid,
    output logic        log_data_ready,
    input  logic [31:0] log_data,
    input  logic        log_data_last,
    input  logic        log_data_error,
    output logic        log_ack_valid,
    output logic [31:0] log_ack_number,
    input  logic [31:0] log_start,
    input  logic [31:0] log_end,
    input  logic [31:0] log_next,

    // crops, px side
    input  logic        crop_valid,
    output logic        crop_ready,
    input  logic [31:0] crop_data,
    input  logic        crop_granted,
    input  logic        crop_withdrawn,
    output logic        crop_dropped
);

    localparam logic [1:0] EVENT_ARP = 2'd0;
    localparam logic [1:0] EVENT_HOST = 2'd1;
    localparam logic [1:0] EVENT_RESEND = 2'd3;

    // receive path on the PHY clock
    logic [7:0]  rx_data;
    logic        rx_dv;
    logic        rx_er;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic        frame_end;
    logic        frame_good;
    logic        frame_bad_fcs;
    logic        frame_error;
    logic [15:0] frame_length;

    logic delay_load_n;
    logic delay_move;
    logic delay_direction;

    rgmii_rx rgmii_in (
        .rgmii_rxc      (rgmii_rxc),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .delay_load_n   (delay_load_n),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .rx_data        (rx_data),
        .rx_dv          (rx_dv),
        .rx_er          (rx_er)
    );

    mac_rx receive_mac (
        .clk          (rgmii_rxc),
        .rst          (eth_rx_rst),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .byte_valid   (byte_valid),
        .byte_data    (byte_data),
        .frame_end    (frame_end),
        .frame_good   (frame_good),
        .frame_bad_fcs(frame_bad_fcs),
        .frame_error  (frame_error),
        .frame_length (frame_length)
    );

    logic          rx_config_valid;
    logic [79:0]   rx_config;
    logic          rx_request_valid;
    logic          rx_request_ready;
    logic [87:0]   rx_request_data;
    logic          rx_event_valid;
    logic          rx_event_ready;
    logic [113:0]  rx_event_data;
    logic [4:0]    rx_events;

    packet_rx receive_packet (
        .clk           (rgmii_rxc),
        .rst           (eth_rx_rst),
        .config_valid  (rx_config_valid),
        .engine_mac    (rx_config[79:32]),
        .engine_ip     (rx_config[31:0]),
        .byte_valid    (byte_valid),
        .byte_data     (byte_data),
        .frame_end     (frame_end),
        .frame_good    (frame_good),
        .frame_bad_fcs (frame_bad_fcs),
        .frame_error   (frame_error),
        .frame_length  (frame_length),
        .request_valid (rx_request_valid),
        .request_ready (rx_request_ready),
        .request_data  (rx_request_data),
        .event_valid   (rx_event_valid),
        .event_ready   (rx_event_ready),
        .event_data    (rx_event_data),
        .good_event    (rx_events[0]),
        .bad_fcs_event (rx_events[1]),
        .error_event   (rx_events[2]),
        .ignored_event (rx_events[3]),
        .overflow_event(rx_events[4])
    );

    // Register requests to ctrl, responses from ctrl. The receive side
    // pushes requests and events only into room that it has seen, so its
    // write enables skip the ready decode.
    async_fifo #(.WIDTH(88), .DEPTH_LOG2(2), .PUSH_CHECKED(1'b1)) request_fifo (
        .wr_clk     (rgmii_rxc),
        .wr_rst_req (eth_rx_rst),
        .wr_valid   (rx_request_valid),
        .wr_ready   (rx_request_ready),
        .wr_data    (rx_request_data),
        .wr_level   (),
        .rd_clk     (ctrl_clk),
        .rd_rst_req (ctrl_rst),
        .rd_valid   (request_valid),
        .rd_ready   (request_ready),
        .rd_data    (request_data),
        .rd_level   (),
        .wr_in_reset(),
        .rd_in_reset()
    );

    logic        tx_response_valid;
    logic        tx_response_ready;
    logic [95:0] tx_response_data;

    async_fifo #(.WIDTH(96), .DEPTH_LOG2(2)) response_fifo (
        .wr_clk     (ctrl_clk),
        .wr_rst_req (ctrl_rst),
        .wr_valid   (response_valid),
        .wr_ready   (response_ready),
        .wr_data    (response_data),
        .wr_level   (),
        .rd_clk     (eth_tx_clk),
        .rd_rst_req (eth_tx_rst),
        .rd_valid   (tx_response_valid),
        .rd_ready   (tx_response_ready),
        .rd_data    (tx_response_data),
        .rd_level   (),
        .wr_in_reset(),
        .rd_in_reset()
    );

    // ARP requests, host addresses, acknowledges and resends to eth_tx
    logic         tx_event_valid;
    logic         tx_event_ready;
    logic [113:0] tx_event_data;

    async_fifo #(.WIDTH(114), .DEPTH_LOG2(3), .PUSH_CHECKED(1'b1)) event_fifo (
        .wr_clk     (rgmii_rxc),
        .wr_rst_req (eth_rx_rst),
        .wr_valid   (rx_event_valid),
        .wr_ready   (rx_event_ready),
        .wr_data    (rx_event_data),
        .wr_level   (),
        .rd_clk     (eth_tx_clk),
        .rd_rst_req (eth_tx_rst),
        .rd_valid   (tx_event_valid),
        .rd_ready   (tx_event_ready),
        .rd_data    (tx_event_data),
        .rd_level   (),
        .wr_in_reset(),
        .rd_in_reset()
    );

    // engine addresses to eth_rx after every change and every reset
    logic [47:0] engine_mac;
    logic [31:0] engine_ip;
    logic        address_write;
    logic        config_dirty;
    logic        config_push_ready;
    logic        config_tx_in_reset;
    logic        config_pop_valid;
    logic [79:0] config_pop;
    logic        config_rx_in_reset;

    always_ff @(posedge eth_tx_clk) begin
        if (eth_tx_rst || config_tx_in_reset || address_write)
            config_dirty <= 1'b1;
        else if (config_push_ready)
            config_dirty <= 1'b0;
    end

    value_cross #(.WIDTH(80)) config_cross (
        .source_clk     (eth_tx_clk),
        .source_rst_req (eth_tx_rst),
        .source_valid   (config_dirty),
        .source_ready   (config_push_ready),
        .source_value   ({engine_mac, engine_ip}),
        .target_clk     (rgmii_rxc),
        .target_rst_req (eth_rx_rst),
        .target_ready   (1'b1),
        .target_valid   (config_pop_valid),
        .target_value   (config_pop),
        .source_in_reset(config_tx_in_reset),
        .target_in_reset(config_rx_in_reset)
    );

    always_ff @(posedge rgmii_rxc) begin
        if (config_rx_in_reset) begin
            rx_config_valid <= 1'b0;
        end else if (config_pop_valid) begin
            rx_config_valid <= 1'b1;
            rx_config <= config_pop;
        end
    end

    // receive events to eth_tx, at most one per frame each
    logic [4:0] tx_rx_events;

    for (genvar i = 0; i < 5; i++) begin : rx_count
        event_toggle crossing (
            .source_clk  (rgmii_rxc),
            .source_event(rx_events[i]),
            .target_clk  (eth_tx_clk),
            .target_rst  (eth_tx_rst),
            .target_event(tx_rx_events[i])
        );
    end

    // record log port and run buffer
    logic        port_reset;
    logic        request_valid_eth;
    logic        request_ready_eth;
    logic [31:0] request_first;
    logic [5:0]  request_count;
    logic        answer_valid;
    logic        answer_ready;
    logic [31:0] answer_data;
    logic        answer_last;
    logic        answer_error;
    logic        ack_valid;
    logic        ack_ready;
    logic [31:0] ack_number;
    logic        status_valid;
    logic [31:0] status_start;
    logic [31:0] status_end;
    logic [31:0] status_next;

    log_port port (
        .px_clk        (px_clk),
        .px_rst        (px_rst),
        .log_read_valid(log_read_valid),
        .log_read_ready(log_read_ready),
        .log_read_first(log_read_first),
        .log_read_count(log_read_count),
        .log_data_valid(log_data_valid),
        .log_data_ready(log_data_ready),
        .log_data      (log_data),
        .log_data_last (log_data_last),
        .log_data_error(log_data_error),
        .log_ack_valid (log_ack_valid),
        .log_ack_number(log_ack_number),
        .log_start     (log_start),
        .log_end       (log_end),
        .log_next      (log_next),
        .eth_clk       (eth_tx_clk),
        .eth_rst       (eth_tx_rst),
        .port_reset    (port_reset),
        .request_valid (request_valid_eth),
        .request_ready (request_ready_eth),
        .request_first (request_first),
        .request_count (request_count),
        .answer_valid  (answer_valid),
        .answer_ready  (answer_ready),
        .answer_data   (answer_data),
        .answer_last   (answer_last),
        .answer_error  (answer_error),
        .ack_valid     (ack_valid),
        .ack_ready     (ack_ready),
        .ack_number    (ack_number),
        .status_valid  (status_valid),
        .status_start  (status_start),
        .status_end    (status_end),
        .status_next   (status_next)
    );

    logic        send_valid;
    logic [31:0] send_first;
    logic [5:0]  send_count;
    logic        fetch_valid;
    logic        fetch_ready;
    logic [31:0] fetch_first;
    logic [5:0]  fetch_count;
    logic        record_word_valid;
    logic        record_word_ready;
    logic [31:0] record_word;
    logic [5:0]  room;
    logic        queue_room;
    logic        flush;
    logic        hold;
    logic        refused_valid;
    logic        refused_ready;
    logic [31:0] refused_first;
    logic [5:0]  refused_count;
    logic        answered;

    log_reader #(.BUFFER_LOG2(BUFFER_LOG2)) reader (
        .clk          (eth_tx_clk),
        .rst          (eth_tx_rst),
        .cut          (port_reset),
        .request_take (request_valid_eth),
        .request_first(request_first),
        .request_count(request_count),
        .room         (room),
        .queue_room   (queue_room),
        .answer_valid (answer_valid),
        .answer_ready (answer_ready),
        .answer_data  (answer_data),
        .answer_last  (answer_last),
        .answer_error (answer_error),
        .flush        (flush),
        .hold         (hold),
        .refused_valid(refused_valid),
        .refused_ready(refused_ready),
        .refused_first(refused_first),
        .refused_count(refused_count),
        .answered     (answered),
        .send_valid   (send_valid),
        .send_first   (send_first),
        .send_count   (send_count),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_count  (fetch_count),
        .word_valid   (record_word_valid),
        .word_ready   (record_word_ready),
        .word_data    (record_word)
    );

    logic        crop_available;
    logic        crop_take;
    logic        crop_word_valid;
    logic        crop_word_ready;
    logic [31:0] crop_word;
    logic        drop_event;
    logic        kept_event;
    logic        crop_sent;

    crop_queue #(.DEPTH_LOG2(CROP_DEPTH_LOG2)) crops (
        .px_clk         (px_clk),
        .px_rst         (px_rst),
        .crop_valid     (crop_valid),
        .crop_ready     (crop_ready),
        .crop_data      (crop_data),
        .crop_granted   (crop_granted),
        .crop_withdrawn (crop_withdrawn),
        .crop_dropped   (crop_dropped),
        .eth_clk        (eth_tx_clk),
        .eth_rst        (eth_tx_rst),
        .crop_available (crop_available),
        .crop_take      (crop_take),
        .crop_sent      (crop_sent),
        .word_valid     (crop_word_valid),
        .word_ready     (crop_word_ready),
        .word_data      (crop_word),
        .drop_event     (drop_event),
        .kept_event     (kept_event)
    );

    // The host address has no reset, so that after a reset of the eth
    // domain alone the records are sent again without waiting for the host.
    /* verilator lint_off PROCASSINIT */
    logic        host_valid = 1'b0;
    logic [47:0] host_mac = '0;
    logic [31:0] host_ip = '0;
    /* verilator lint_on PROCASSINIT */

    // hold one event at a time, then dispatch it on eth_tx
    logic         held_valid;
    logic         datagram_held;
    logic [113:0] held_event;
    logic         held_taken;

    assign tx_event_ready = !held_valid;

    always_ff @(posedge eth_tx_clk) begin
        datagram_held <= !eth_tx_rst && !held_valid && tx_event_valid && tx_event_data[113:112] != EVENT_ARP;
        if (eth_tx_rst) begin
            held_valid <= 1'b0;
        end else if (!held_valid) begin
            held_valid <= tx_event_valid;
            held_event <= tx_event_data;
        end else if (held_taken) begin
            held_valid <= 1'b0;
        end
    end

    logic [1:0]  event_kind;
    logic [47:0] event_mac;
    logic [31:0] event_ip;
    logic [31:0] event_number;
    logic        arp_valid;
    logic [47:0] arp_mac;
    logic [31:0] arp_ip;
    logic        arp_done;
    logic        delivery_event_valid;
    logic        delivery_event_ready;

    assign {event_kind, event_mac, event_ip, event_number} = held_event;
    assign delivery_event_valid = held_valid && event_kind[1];
    assign held_taken = event_kind == EVENT_ARP ? !arp_valid
                        : event_kind == EVENT_HOST ? 1'b1
                        : delivery_event_ready;

    // The host address follows every datagram as soon as it is held. The
    // kind is judged as the event enters the holding register, so the
    // address flops load from one flop.
    always_ff @(posedge eth_tx_clk) begin
        if (datagram_held) begin
            host_valid <= 1'b1;
            host_mac <= event_mac;
            host_ip <= event_ip;
        end
    end

    always_ff @(posedge eth_tx_clk) begin
        if (eth_tx_rst) begin
            arp_valid <= 1'b0;
        end else if (held_valid && event_kind == EVENT_ARP && !arp_valid) begin
            arp_valid <= 1'b1;
            arp_mac <= event_mac;
            arp_ip <= event_ip;
        end else if (arp_done) begin
            arp_valid <= 1'b0;
        end
    end

    // delivery and frames
    logic [15:0] timeout_us;
    logic [31:0] acked;
    logic [31:0] send_next;
    logic [31:0] sent_top;
    logic        timeout_event;
    logic        resend_event;
    logic        ignored_event;
    logic        refused_event;

    delivery #(.CLOCKS_PER_US(CLOCKS_PER_US)) deliver (
        .clk          (eth_tx_clk),
        .rst          (eth_tx_rst),
        .log_valid    (status_valid),
        .log_start    (status_start),
        .log_end      (status_end),
        .request_valid(request_valid_eth),
        .request_ready(request_ready_eth),
        .request_first(request_first),
        .request_count(request_count),
        .room         (room),
        .queue_room   (queue_room),
        .flush        (flush),
        .hold         (hold),
        .refused_valid(refused_valid),
        .refused_ready(refused_ready),
        .refused_first(refused_first),
        .refused_count(refused_count),
        .answered     (answered),
        .frame_valid  (fetch_valid),
        .frame_first  (fetch_first),
        .frame_count  (fetch_count),
        .ack_valid    (ack_valid),
        .ack_ready    (ack_ready),
        .ack_number   (ack_number),
        .event_valid  (delivery_event_valid),
        .event_ready  (delivery_event_ready),
        .event_resend (event_kind == EVENT_RESEND),
        .event_number (event_number),
        .timeout_us   (timeout_us),
        .acked        (acked),
        .send_next    (send_next),
        .sent_top     (sent_top),
        .timeout_event(timeout_event),
        .resend_event (resend_event),
        .ignored_event(ignored_event),
        .refused_event(refused_event)
    );

    logic        mac_valid;
    logic        mac_ready;
    logic        mac_start;
    logic        mac_data_soon;
    logic [7:0]  mac_data;
    logic        mac_last;
    logic        arp_event;
    logic        response_event;
    logic        record_event;
    logic        crop_event;
    logic        no_host_event;
    logic        underrun_event;

    frame_tx transmit_frame (
        .clk              (eth_tx_clk),
        .rst              (eth_tx_rst),
        .engine_mac       (engine_mac),
        .engine_ip        (engine_ip),
        .host_valid       (host_valid),
        .host_mac         (host_mac),
        .host_ip          (host_ip),
        .arp_valid        (arp_valid),
        .arp_mac          (arp_mac),
        .arp_ip           (arp_ip),
        .arp_done         (arp_done),
        .response_valid   (tx_response_valid),
        .response_ready   (tx_response_ready),
        .response_data    (tx_response_data),
        .send_valid       (send_valid),
        .send_first       (send_first),
        .send_count       (send_count),
        .send_taken       (),
        .send_taken_count (),
        .fetch_valid      (fetch_valid),
        .fetch_ready      (fetch_ready),
        .fetch_first      (fetch_first),
        .fetch_count      (fetch_count),
        .record_word_valid(record_word_valid),
        .record_word_ready(record_word_ready),
        .record_word      (record_word),
        .crop_available   (crop_available),
        .crop_take        (crop_take),
        .crop_word_valid  (crop_word_valid),
        .crop_word_ready  (crop_word_ready),
        .crop_word        (crop_word),
        .out_valid        (mac_valid),
        .out_ready        (mac_ready),
        .mac_start        (mac_start),
        .mac_data_soon    (mac_data_soon),
        .out_data         (mac_data),
        .out_last         (mac_last),
        .arp_event        (arp_event),
        .response_event   (response_event),
        .record_event     (record_event),
        .crop_event       (crop_event),
        .no_host_event    (no_host_event),
        .underrun_event   (underrun_event)
    );

    logic       byte_valid_q;
    logic       byte_ready_q;
    logic [7:0] byte_q;
    logic       byte_last_q;

    skid_buffer #(.WIDTH(9)) transmit_skid (
        .clk      (eth_tx_clk),
        .rst      (eth_tx_rst),
        .in_valid (mac_valid),
        .in_ready (mac_ready),
        .in_data  ({mac_last, mac_data}),
        .out_valid(byte_valid_q),
        .out_ready(byte_ready_q),
        .out_data ({byte_last_q, byte_q})
    );

    logic [7:0] tx_data;
    logic       tx_en;
    logic       frame_sent;

    assign crop_sent = frame_sent;

    mac_tx transmit_mac (
        .clk       (eth_tx_clk),
        .rst       (eth_tx_rst),
        .start     (mac_start),
        .data_soon (mac_data_soon),
        .in_valid  (byte_valid_q),
        .in_ready  (byte_ready_q),
        .in_data   (byte_q),
        .in_last   (byte_last_q),
        .tx_data   (tx_data),
        .tx_en     (tx_en),
        .frame_sent(frame_sent)
    );

    rgmii_tx rgmii_out (
        .clk         (eth_tx_clk),
        .tx_data     (tx_data),
        .tx_en       (tx_en),
        .rgmii_txc   (rgmii_txc),
        .rgmii_txd   (rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl)
    );

    // registers
    eth_regs registers (
        .clk          (eth_tx_clk),
        .rst          (eth_tx_rst),
        .rb_req       (rb_req),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_ack       (rb_ack),
        .rb_rdata     (rb_rdata),
        .rb_err       (rb_err),
        .engine_mac   (engine_mac),
        .engine_ip    (engine_ip),
        .address_write(address_write),
        .timeout_us   (timeout_us),
        .host_valid   (host_valid),
        .host_mac     (host_mac),
        .host_ip      (host_ip),
        .log_valid    (status_valid),
        .log_start    (status_start),
        .log_end      (status_end),
        .log_next     (status_next),
        .acked        (acked),
        .send_next    (send_next),
        .sent_top     (sent_top),
        .delay_load_n (delay_load_n),
        .delay_move   (delay_move),
        .delay_direction(delay_direction),
        .events       ({underrun_event, kept_event, drop_event, crop_event,
                        ignored_event, resend_event, timeout_event, record_event,
                        no_host_event, response_event, arp_event, tx_rx_events}),
        .refused_event(refused_event),
        .mdc          (eth_mdc),
        .mdio_out     (eth_mdio_out),
        .mdio_enable  (eth_mdio_enable),
        .mdio_in      (eth_mdio_in)
    );

endmodule
