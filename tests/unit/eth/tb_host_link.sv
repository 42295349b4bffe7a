// Host link and register bus testbench

`timescale 1ps/1ps

module tb_host_link #(
    parameter int BUFFER_LOG2 = 10,
    parameter int LOG_CAPACITY = 48
);

    // clocks, the PHY clock 500 ppm fast against eth_tx
    localparam int ETH_HALF = 4000;
    localparam int RX_HALF = 3998;
    localparam int CTRL_HALF = 10000;
    localparam int PX_HALF = 4545;
    localparam int WORD_HALF = 5000;
    localparam int MEM_HALF = 3333;
    localparam int CORR_HALF = 6250;
    localparam int PHY_DELAY = 2000;

    localparam int BUFFER_WORDS = 1 << BUFFER_LOG2;
    localparam logic [23:0] PRIMARY_SIZE = 24'h400000;
    localparam int RELOAD_DELAY = 50;
    localparam int RELOAD_PULSE = 500;

    logic eth_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic px_clk = 1'b0;
    logic word_clk = 1'b0;
    logic mem_clk = 1'b0;
    logic corr_clk = 1'b0;

    always #ETH_HALF eth_clk = !eth_clk;
    always #RX_HALF rx_clk = !rx_clk;
    always #CTRL_HALF ctrl_clk = !ctrl_clk;
    always #PX_HALF px_clk = !px_clk;
    always #WORD_HALF word_clk = !word_clk;
    always #MEM_HALF mem_clk = !mem_clk;
    always #CORR_HALF corr_clk = !corr_clk;

    // resets as the top level makes them
    logic por = 1'b1;
    logic force_eth_reset = 1'b0;
    logic word_hold, px_hold, mem_hold, corr_hold, eth_hold;
    logic ctrl_rst, eth_tx_rst, eth_rx_rst, px_rst, word_rst, mem_rst, corr_rst;

    reset_sync ctrl_sync (.clk(ctrl_clk), .rst_in(por), .rst_out(ctrl_rst));
    reset_sync eth_tx_sync (.clk(eth_clk), .rst_in(por || eth_hold || force_eth_reset), .rst_out(eth_tx_rst));
    reset_sync eth_rx_sync (.clk(rx_clk), .rst_in(por || eth_hold || force_eth_reset), .rst_out(eth_rx_rst));
    reset_sync px_sync (.clk(px_clk), .rst_in(por || px_hold), .rst_out(px_rst));
    reset_sync word_sync (.clk(word_clk), .rst_in(por || word_hold), .rst_out(word_rst));
    reset_sync mem_sync (.clk(mem_clk), .rst_in(por || mem_hold), .rst_out(mem_rst));
    reset_sync corr_sync (.clk(corr_clk), .rst_in(por || corr_hold), .rst_out(corr_rst));

    // device under test
    logic [3:0]  rgmii_rxd = '0;
    logic        rgmii_rx_ctl = 1'b0;
    logic        rgmii_txc;
    logic [3:0]  rgmii_txd;
    logic        rgmii_tx_ctl;
    logic        eth_mdc, eth_mdio_out, eth_mdio_enable;
    logic        mdio_line;
    logic        request_valid, request_ready;
    logic [87:0] request_data;
    logic        response_valid, response_ready;
    logic [95:0] response_data;
    logic        eth_rb_req, eth_rb_we, eth_rb_ack, eth_rb_err;
    logic [11:0] eth_rb_addr;
    logic [31:0] eth_rb_wdata, eth_rb_rdata;
    logic        log_read_valid, log_read_ready;
    logic [31:0] log_read_first;
    logic [5:0]  log_read_count;
    logic        log_data_valid, log_data_ready, log_data_last, log_data_error;
    logic [31:0] log_data;
    logic        log_ack_valid;
    logic [31:0] log_ack_number;
    logic [31:0] log_start, log_end, log_next;
    logic [31:0] records_target = '0;
    logic        unreadable_on = 1'b0;
    logic [31:0] unreadable = '0;
    logic        log_stall = 1'b0;
    logic        crop_valid = 1'b0;
    logic        crop_ready;
    logic [31:0] crop_data = '0;
    logic        crop_first = 1'b1;
    logic        crop_granted;
    logic        crop_dropped;
    int          crop_drop_count = 0;

    host_link #(.BUFFER_LOG2(BUFFER_LOG2)) link (
        .rgmii_rxc      (rx_clk),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .eth_mdc        (eth_mdc),
        .eth_mdio_out   (eth_mdio_out),
        .eth_mdio_enable(eth_mdio_enable),
        .eth_mdio_in    (mdio_line),
        .eth_rx_rst     (eth_rx_rst),
        .eth_tx_clk     (eth_clk),
        .eth_tx_rst     (eth_tx_rst),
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
        .crop_withdrawn (1'b0),
        .crop_dropped   (crop_dropped)
    );

    // the record log behind the streamer port
    tb_log_model #(.CAPACITY(LOG_CAPACITY)) log_model (
        .clk          (px_clk),
        .rst          (px_rst),
        .keep_rst     (por),
        .target       (records_target),
        .unreadable_on(unreadable_on),
        .unreadable   (unreadable),
        .stall        (log_stall),
        .read_valid   (log_read_valid),
        .read_ready   (log_read_ready),
        .read_first   (log_read_first),
        .read_count   (log_read_count),
        .data_valid   (log_data_valid),
        .data_ready   (log_data_ready),
        .data         (log_data),
        .data_last    (log_data_last),
        .data_error   (log_data_error),
        .ack_valid    (log_ack_valid),
        .ack_number   (log_ack_number),
        .log_start    (log_start),
        .log_end      (log_end),
        .log_next     (log_next)
    );

    logic        word_rb_req, word_rb_we, word_rb_ack, word_rb_err;
    logic        px_rb_req, px_rb_we, px_rb_ack, px_rb_err;
    logic        mem_rb_req, mem_rb_we, mem_rb_ack, mem_rb_err;
    logic        corr_rb_req, corr_rb_we, corr_rb_ack, corr_rb_err;
    logic [11:0] word_rb_addr, px_rb_addr, mem_rb_addr, corr_rb_addr;
    logic [31:0] word_rb_wdata, px_rb_wdata, mem_rb_wdata, corr_rb_wdata;
    logic [31:0] word_rb_rdata, px_rb_rdata, mem_rb_rdata, corr_rb_rdata;
    logic [31:0] word_writes, px_writes, mem_writes, corr_writes, link_writes;
    logic        link_rb_req, link_rb_we, link_rb_ack, link_rb_err;
    logic [11:0] link_rb_addr;
    logic [31:0] link_rb_wdata, link_rb_rdata;
    logic        eth_reset_n, fpga_reload_n;
    logic [1:0]  led;
    logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
    logic        flash_miso = 1'b1;

    ctrl_unit #(
        .PRIMARY_SIZE    (PRIMARY_SIZE),
        .PHY_RESET_CLOCKS(64),
        .RELOAD_DELAY    (RELOAD_DELAY),
        .RELOAD_PULSE    (RELOAD_PULSE)
    ) ctrl (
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
        .word_window_rst(word_rst),
        .word_rb_req   (word_rb_req),
        .word_rb_we    (word_rb_we),
        .word_rb_addr  (word_rb_addr),
        .word_rb_wdata (word_rb_wdata),
        .word_rb_ack   (word_rb_ack),
        .word_rb_rdata (word_rb_rdata),
        .word_rb_err   (word_rb_err),
        .px_clk        (px_clk),
        .px_rst        (px_rst),
        .px_rb_req     (px_rb_req),
        .px_rb_we      (px_rb_we),
        .px_rb_addr    (px_rb_addr),
        .px_rb_wdata   (px_rb_wdata),
        .px_rb_ack     (px_rb_ack),
        .px_rb_rdata   (px_rb_rdata),
        .px_rb_err     (px_rb_err),
        .mem_clk       (mem_clk),
        .mem_rst       (mem_rst),
        .mem_rb_req    (mem_rb_req),
        .mem_rb_we     (mem_rb_we),
        .mem_rb_addr   (mem_rb_addr),
        .mem_rb_wdata  (mem_rb_wdata),
        .mem_rb_ack    (mem_rb_ack),
        .mem_rb_rdata  (mem_rb_rdata),
        .mem_rb_err    (mem_rb_err),
        .corr_clk      (corr_clk),
        .corr_rst      (corr_rst),
        .corr_rb_req   (corr_rb_req),
        .corr_rb_we    (corr_rb_we),
        .corr_rb_addr  (corr_rb_addr),
        .corr_rb_wdata (corr_rb_wdata),
        .corr_rb_ack   (corr_rb_ack),
        .corr_rb_rdata (corr_rb_rdata),
        .corr_rb_err   (corr_rb_err),
        .eth_clk       (eth_clk),
        .eth_rst       (eth_tx_rst),
        .eth_rb_req    (eth_rb_req),
        .eth_rb_we     (eth_rb_we),
        .eth_rb_addr   (eth_rb_addr),
        .eth_rb_wdata  (eth_rb_wdata),
        .eth_rb_ack    (eth_rb_ack),
        .eth_rb_rdata  (eth_rb_rdata),
        .eth_rb_err    (eth_rb_err),
        .link_rb_req   (link_rb_req),
        .link_rb_we    (link_rb_we),
        .link_rb_addr  (link_rb_addr),
        .link_rb_wdata (link_rb_wdata),
        .link_rb_ack   (link_rb_ack),
        .link_rb_rdata (link_rb_rdata),
        .link_rb_err   (link_rb_err),
        .eth_rx_clk    (rx_clk),
        .eth_rx_rst    (eth_rx_rst),
        .word_hold     (word_hold),
        .px_hold       (px_hold),
        .mem_hold      (mem_hold),
        .corr_hold     (corr_hold),
        .eth_hold      (eth_hold),
        .pll_locked    (3'b111),
        .eth_reset_n   (eth_reset_n),
        .led           (led),
        .fpga_reload_n (fpga_reload_n),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .flash_wp_n    (flash_wp_n),
        .flash_hold_n  (flash_hold_n)
    );

    tb_window #(.TAG(32'h10000000)) word_window (
        .clk(word_clk), .rst(word_rst), .rb_req(word_rb_req), .rb_we(word_rb_we),
        .rb_addr(word_rb_addr), .rb_wdata(word_rb_wdata), .rb_ack(word_rb_ack),
        .rb_rdata(word_rb_rdata), .rb_err(word_rb_err), .writes(word_writes));
    tb_window #(.TAG(32'h20000000)) px_window (
        .clk(px_clk), .rst(px_rst), .rb_req(px_rb_req), .rb_we(px_rb_we),
        .rb_addr(px_rb_addr), .rb_wdata(px_rb_wdata), .rb_ack(px_rb_ack),
        .rb_rdata(px_rb_rdata), .rb_err(px_rb_err), .writes(px_writes));
    tb_window #(.TAG(32'h30000000)) mem_window (
        .clk(mem_clk), .rst(mem_rst), .rb_req(mem_rb_req), .rb_we(mem_rb_we),
        .rb_addr(mem_rb_addr), .rb_wdata(mem_rb_wdata), .rb_ack(mem_rb_ack),
        .rb_rdata(mem_rb_rdata), .rb_err(mem_rb_err), .writes(mem_writes));
    tb_window #(.TAG(32'h50000000)) link_block (
        .clk(ctrl_clk), .rst(ctrl_rst), .rb_req(link_rb_req), .rb_we(link_rb_we),
        .rb_addr(link_rb_addr), .rb_wdata(link_rb_wdata), .rb_ack(link_rb_ack),
        .rb_rdata(link_rb_rdata), .rb_err(link_rb_err), .writes(link_writes));
    tb_window #(.TAG(32'h40000000)) corr_window (
        .clk(corr_clk), .rst(corr_rst), .rb_req(corr_rb_req), .rb_we(corr_rb_we),
        .rb_addr(corr_rb_addr), .rb_wdata(corr_rb_wdata), .rb_ack(corr_rb_ack),
        .rb_rdata(corr_rb_rdata), .rb_err(corr_rb_err), .writes(corr_writes));

    // checks
    int failures = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            $display("[%0t ns] FAIL %s", $time / 1000, what);
        end
    endtask

    // count ctrl port handshakes offered in reset
    int ctrl_ports_in_reset = 0;

    always @(posedge ctrl_clk)
        if (ctrl_rst && (request_ready || response_valid))
            ctrl_ports_in_reset++;

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++)
            next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
        return next;
    endfunction

    // addresses
    localparam logic [47:0] ENGINE_MAC = 48'h020000000001;
    localparam logic [31:0] ENGINE_IP = 32'hC0A80A02;
    localparam logic [47:0] HOST_MAC = 48'h020000000099;
    localparam logic [31:0] HOST_IP = 32'hC0A80A01;

    // PHY receive side: bytes to the engine, DDR with the 2 ns clock delay
    logic [8:0] wire_queue [$];
    logic [8:0] wire_item = '0;

    always @(negedge rx_clk) begin
        #(RX_HALF - PHY_DELAY);
        wire_item = wire_queue.size() != 0 ? wire_queue.pop_front() : 9'd0;
        rgmii_rxd = wire_item[3:0];
        rgmii_rx_ctl = wire_item[8];
    end

    always @(posedge rx_clk) begin
        #(RX_HALF - PHY_DELAY);
        rgmii_rxd = wire_item[7:4];
        rgmii_rx_ctl = wire_item[8];
    end

    // frame under construction for the engine
    logic [7:0] out_frame [2048];
    int         out_length;
    bit         corrupt_fcs = 1'b0;
    bit         corrupt_ip_sum = 1'b0;

    task automatic send_out_frame();
        logic [31:0] crc;
        int length;
        length = out_length < 60 ? 60 : out_length;
        for (int i = out_length; i < length; i++)
            out_frame[i] = 8'h00;
        for (int i = 0; i < 7; i++)
            wire_queue.push_back(9'h155);
        wire_queue.push_back(9'h1D5);
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < length; i++) begin
            wire_queue.push_back({1'b1, out_frame[i]});
            crc = crc_step(crc, out_frame[i]);
        end
        crc = ~crc;
        if (corrupt_fcs)
            crc = crc ^ 32'h00010000;
        for (int i = 0; i < 4; i++)
            wire_queue.push_back({1'b1, crc[8*i +: 8]});
        for (int i = 0; i < 12; i++)
            wire_queue.push_back(9'h000);
    endtask

    task automatic put16(input int at, input logic [15:0] value);
        out_frame[at] = value[15:8];
        out_frame[at + 1] = value[7:0];
    endtask

    task automatic put32(input int at, input logic [31:0] value);
        put16(at, value[31:16]);
        put16(at + 2, value[15:0]);
    endtask

    task automatic put_le32(input int at, input logic [31:0] value);
        for (int i = 0; i < 4; i++)
            out_frame[at + i] = value[8*i +: 8];
    endtask

    // UDP datagram with payload already in out_frame from byte 42
    task automatic send_udp(input logic [15:0] port, input int payload_length);
        logic [31:0] sum;
        put32(0, ENGINE_MAC[47:16]);
        put16(4, ENGINE_MAC[15:0]);
        put32(6, HOST_MAC[47:16]);
        put16(10, HOST_MAC[15:0]);
        put16(12, 16'h0800);
        put16(14, 16'h4500);
        put16(16, 16'(28 + payload_length));
        put16(18, 16'h1234);
        put16(20, 16'h4000);
        put16(22, 16'h4011);
        put16(24, 16'h0000);
        put32(26, HOST_IP);
        put32(30, ENGINE_IP);
        sum = 0;
        for (int i = 14; i < 34; i += 2)
            sum += {16'd0, out_frame[i], out_frame[i + 1]};
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        put16(24, ~sum[15:0] ^ (corrupt_ip_sum ? 16'h0100 : 16'h0000));
        put16(34, port);
        put16(36, port);
        put16(38, 16'(8 + payload_length));
        put16(40, 16'h0000);
        out_length = 42 + payload_length;
        send_out_frame();
    endtask

    task automatic send_arp_request(input logic [31:0] target_ip);
        put32(0, 32'hFFFFFFFF);
        put16(4, 16'hFFFF);
        put32(6, HOST_MAC[47:16]);
        put16(10, HOST_MAC[15:0]);
        put16(12, 16'h0806);
        put32(14, 32'h00010800);
        put32(18, 32'h06040001);
        put32(22, HOST_MAC[47:16]);
        put16(26, HOST_MAC[15:0]);
        put32(28, HOST_IP);
        put32(32, 32'h0);
        put16(36, 16'h0);
        put32(38, target_ip);
        out_length = 42;
        send_out_frame();
    endtask

    task automatic send_ack(input logic [7:0] kind, input logic [31:0] number);
        out_frame[42] = kind;
        out_frame[43] = 8'h00;
        out_frame[44] = 8'h00;
        out_frame[45] = 8'h00;
        put_le32(46, number);
        send_udp(16'd7001, 8);
    endtask

    // record and crop contents
    function automatic logic [31:0] record_word(input int number, input int beat);
        return beat == 0 ? 32'(number) : 32'(number) * 32'h01000193 + 32'(beat);
    endfunction

    function automatic logic [31:0] crop_word(input int number, input int beat);
        case (beat)
            0: return 32'(number);
            1: return 32'(number) + 32'h1000;
            2: return 32'(number) & 32'h7FF;
            default: return {8'(number), 8'(beat), 8'(number + beat), 8'hA5 ^ 8'(beat)};
        endcase
    endfunction

    // PHY transmit side: frames from the engine
    logic [7:0] in_frame [2048];
    int         in_length;
    logic [3:0] low_nibble;
    logic       tx_enable_rise;
    bit         in_frame_open = 1'b0;
    int         frames_seen = 0;
    int         frames_bad = 0;
    int         frames_cut = 0;

    always @(posedge rgmii_txc) begin
        #PHY_DELAY;
        low_nibble = rgmii_txd;
        tx_enable_rise = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        #PHY_DELAY;
        if (tx_enable_rise) begin
            if (!in_frame_open) begin
                in_frame_open = 1'b1;
                in_length = 0;
            end
            if (in_length < 2048)
                in_frame[in_length] = {rgmii_txd, low_nibble};
            in_length++;
        end else if (in_frame_open) begin
            in_frame_open = 1'b0;
            take_frame();
        end
    end

    function automatic logic [15:0] get16(input int at);
        return {in_frame[at], in_frame[at + 1]};
    endfunction

    function automatic logic [31:0] get32(input int at);
        return {get16(at), get16(at + 2)};
    endfunction

    function automatic logic [31:0] get_le32(input int at);
        return {in_frame[at + 3], in_frame[at + 2], in_frame[at + 1], in_frame[at]};
    endfunction

    // host state
    int          arp_replies = 0;
    logic [47:0] arp_sender_mac;
    logic [31:0] arp_sender_ip;
    int          responses_seen = 0;
    logic [15:0] response_seq;
    logic [7:0]  response_op;
    logic [7:0]  response_status;
    logic [31:0] response_address;
    logic [31:0] response_word;
    int          host_next = 0;
    int          record_frames = 0;
    int          record_errors = 0;
    int          host_resends = 0;
    int          frames_ahead = 0;
    int          duplicates = 0;
    int          drop_record_frames = 0;
    bit          drop_all_records = 1'b0;
    bit          acks_enabled = 1'b1;
    int          crops_seen = 0;
    int          crop_errors = 0;
    int          last_crop = -1;
    int          record_frame_after_crop = 0;
    bit          verbose = 1'b0;

    // preamble, FCS, then the frame by type
    task automatic take_frame();
        logic [31:0] crc;
        int          length;
        frames_seen++;
        crc = 32'hFFFFFFFF;
        for (int i = 8; i < in_length; i++)
            crc = crc_step(crc, in_frame[i]);

        // a frame cut by an eth reset is lost on the cable as well
        if (crc != 32'hDEBB20E3 && eth_tx_rst) begin
            frames_cut++;
            $display("[%0t ns] frame cut by the eth reset", $time / 1000);
            return;
        end
        for (int i = 0; i < 7; i++)
            if (in_frame[i] != 8'h55)
                frames_bad++;
        if (in_frame[7] != 8'hD5 || in_length < 72 || crc != 32'hDEBB20E3) begin
            frames_bad++;
            $display("[%0t ns] malformed frame from the engine, %0d bytes", $time / 1000, in_length);
            return;
        end

        // drop the preamble
        length = in_length - 12;
        for (int i = 0; i < length; i++)
            in_frame[i] = in_frame[i + 8];

        if (get16(12) == 16'h0806 && get16(20) == 16'h0002) begin
            arp_replies++;
            arp_sender_mac = {get32(22), get16(26)};
            arp_sender_ip = get32(28);
            check({get32(32), get16(36)} == HOST_MAC && get32(38) == HOST_IP, "ARP reply target");
        end else if (get16(12) == 16'h0800) begin
            check_ip_header();
            if (get16(36) == 16'd7000) begin
                response_seq = {in_frame[43], in_frame[42]};
                response_op = in_frame[44];
                response_status = in_frame[45];
                response_address = get_le32(46);
                response_word = get_le32(50);
                responses_seen++;
            end else if (get16(36) == 16'd7001 && in_frame[42] == 8'h01) begin
                take_records();
            end else if (get16(36) == 16'd7001 && in_frame[42] == 8'h02) begin
                take_crop();
            end
        end
    endtask

    task automatic check_ip_header();
        logic [31:0] sum;
        sum = 0;
        for (int i = 14; i < 34; i += 2)
            sum += {16'd0, get16(i)};
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        check(sum[15:0] == 16'hFFFF, "IPv4 header checksum from the engine");
        check({get32(0), get16(4)} == HOST_MAC && get32(30) == HOST_IP, "frame addressed to the host");
        check({get32(6), get16(10)} == ENGINE_MAC && get32(26) == ENGINE_IP, "frame from the engine");
        check(get16(38) == get16(16) - 16'd20, "UDP length");
    endtask

    // host side of the delivery protocol
    task automatic take_records();
        int count;
        int first;
        count = int'(in_frame[43]);
        first = get_le32(46);
        record_frames++;
        if (verbose)
            $display("[%0t ns] records %0d to %0d, host expects %0d%s", $time / 1000, first,
                     first + count - 1, host_next, drop_all_records || drop_record_frames > 0 ? ", lost" : "");
        if (last_crop >= 0)
            record_frame_after_crop++;
        check(count >= 1 && count <= 40 && get16(38) == 16'(8 + 4 + 32 * count), "records frame length");
        if (drop_all_records || drop_record_frames > 0) begin
            if (drop_record_frames > 0)
                drop_record_frames--;
            return;
        end
        if (first > host_next) begin
            frames_ahead++;
            host_resends++;
            if (acks_enabled)
                send_ack(8'h82, 32'(host_next));
        end else if (first + count <= host_next) begin
            duplicates++;
            if (acks_enabled)
                send_ack(8'h81, 32'(host_next));
        end else begin
            for (int n = host_next; n < first + count; n++)
                for (int beat = 0; beat < 8; beat++)
                    if (get_le32(46 + 32 * (n - first) + 4 * beat) != record_word(n, beat))
                        record_errors++;
            host_next = first + count;
            if (acks_enabled)
                send_ack(8'h81, 32'(host_next));
        end
    endtask

    task automatic take_crop();
        int number;
        bit good;
        number = get_le32(46);
        good = get16(38) == 16'(8 + 528) && get_le32(50) == crop_word(number, 1)
               && {in_frame[55], in_frame[54]} == 16'(crop_word(number, 2)) && get16(56) == 16'h0;
        for (int beat = 3; beat < 131; beat++)
            if (get_le32(58 + 4 * (beat - 3)) != crop_word(number, beat))
                good = 1'b0;
        if (!good || number <= last_crop)
            crop_errors++;
        last_crop = number;
        crops_seen++;
    endtask

    // px side: crops as numbered beats
    int crops_target = 0;
    int crop_number = 0;
    int crop_beat = 0;

    // each crop is granted as its first beat is taken
    assign crop_granted = crop_valid && crop_ready && crop_first;

    always @(posedge px_clk) begin
        if (crop_valid && crop_ready) begin
            if (crop_beat == 130) begin
                crop_beat = 0;
                crop_number++;
            end else begin
                crop_beat++;
            end
        end
        crop_valid <= crop_number < crops_target;
        if (crop_dropped)
            crop_drop_count++;
        crop_data <= crop_word(crop_number, crop_beat);
        crop_first <= crop_beat == 0;
    end

    // register access from the host, with repeats after 40 us
    logic [15:0] next_seq = 16'd1;
    logic [7:0]  last_status;
    logic [31:0] last_data;

    task automatic send_request(input logic [15:0] seq, input logic [7:0] op,
                                input logic [31:0] address, input logic [31:0] data);
        out_frame[42] = seq[7:0];
        out_frame[43] = seq[15:8];
        out_frame[44] = op;
        out_frame[45] = 8'h00;
        put_le32(46, address);
        put_le32(50, data);
        send_udp(16'd7000, 12);
    endtask

    task automatic await_response(input logic [15:0] seq, input int earlier, input int wait_ns,
                                  output bit answered);
        answered = 1'b0;
        for (int t = 0; t < wait_ns / 8 && !answered; t++) begin
            @(posedge eth_clk);
            if (responses_seen > earlier && response_seq == seq)
                answered = 1'b1;
        end
    endtask

    task automatic access(input logic [7:0] op, input logic [31:0] address, input logic [31:0] data,
                          input int tries);
        bit answered;
        int earlier;
        answered = 1'b0;
        for (int attempt = 0; attempt < tries && !answered; attempt++) begin
            earlier = responses_seen;
            send_request(next_seq, op, address, data);
            await_response(next_seq, earlier, 40_000, answered);
        end
        check(answered, $sformatf("response to seq %0d at 0x%04x", next_seq, address));
        last_status = answered ? response_status : 8'hFF;
        last_data = answered ? response_word : 32'hDEADBEEF;
        if (answered)
            check(response_op == (op | 8'h80) && response_address == address, "response op and address");
        next_seq++;
    endtask

    task automatic read_register(input logic [31:0] address, output logic [31:0] value);
        access(8'h01, address, 32'h0, 3);
        check(last_status == 8'd0, $sformatf("read of 0x%04x done, status %0d", address, last_status));
        value = last_data;
    endtask

    task automatic write_register(input logic [31:0] address, input logic [31:0] value);
        access(8'h02, address, value, 3);
        check(last_status == 8'd0, $sformatf("write of 0x%04x done, status %0d", address, last_status));
    endtask

    /* verilator lint_off ZERODLY */
    task automatic wait_ns(input int ns);
        #(64'(ns) * 1000);
    endtask
    /* verilator lint_on ZERODLY */

    task automatic wait_records(input int target, input int limit_us);
        for (int t = 0; t < limit_us && host_next < target; t++)
            wait_ns(1000);
    endtask

    // configuration flash: answers the ID command, logs every command
    int         flash_commands = 0;
    logic [7:0] flash_opcode [16];
    logic [23:0] flash_address [16];
    int         flash_bit = 0;
    int         flash_byte = 0;
    logic [7:0] flash_in;
    logic [7:0] flash_first;
    logic [23:0] flash_addr_in;
    logic [23:0] flash_id = 24'hEF6018;

    always @(negedge flash_cs_n) begin
        flash_bit = 0;
        flash_byte = 0;
    end

    always @(posedge ctrl.globals.flash.clock_pin.pin) begin
        if (!flash_cs_n) begin
            flash_in = {flash_in[6:0], flash_mosi};
            flash_bit++;
            if (flash_bit == 8) begin
                flash_bit = 0;
                if (flash_byte == 0)
                    flash_first = flash_in;
                else if (flash_byte <= 3)
                    flash_addr_in = {flash_addr_in[15:0], flash_in};
                flash_byte++;
            end
        end
    end

    always @(negedge ctrl.globals.flash.clock_pin.pin) begin
        if (!flash_cs_n && flash_first == 8'h9F && flash_byte >= 1 && flash_byte <= 3)
            flash_miso = flash_id[8 * (3 - flash_byte) + 7 - flash_bit];
        else
            flash_miso = 1'b1;
    end

    always @(posedge flash_cs_n) begin
        if (flash_byte > 0 && flash_commands < 16) begin
            flash_opcode[flash_commands] = flash_first;
            flash_address[flash_commands] = flash_addr_in;
            flash_commands++;
        end
    end

    // PHY management: MDIO frames seen on MDC rising, read data driven on
    // MDC falling, register 2 of PHY 1 reads 0x1234
    localparam logic [15:0] PHY_ID = 16'h1234;
    int          mdio_bits = 0;
    time         mdio_last = 0;
    logic [63:0] mdio_frame = '0;
    bit          mdio_read = 1'b0;
    logic        mdio_phy_enable = 1'b0;
    logic        mdio_phy_out = 1'b1;

    assign mdio_line = eth_mdio_enable ? eth_mdio_out : mdio_phy_enable ? mdio_phy_out : 1'b1;

    always @(posedge eth_mdc) begin
        if (mdio_bits == 64 || $time - mdio_last > 3_000_000)
            mdio_bits = 0;
        mdio_last = $time;
        mdio_frame = {mdio_frame[62:0], mdio_line};
        mdio_bits++;
        if (mdio_bits == 36)
            mdio_read = mdio_frame[1:0] == 2'b10;
    end

    always @(negedge eth_mdc) begin
        mdio_phy_enable = mdio_read && mdio_bits >= 47 && mdio_bits <= 63;
        mdio_phy_out = mdio_bits == 47 ? 1'b0 : PHY_ID[63 - mdio_bits];
    end

    // cases
    task automatic case_arp();
        int earlier;
        $display("[%0t ns] case arp: request for the engine and for another address", $time / 1000);
        earlier = arp_replies;
        send_arp_request(ENGINE_IP);
        send_arp_request(32'hC0A80A63);
        wait_ns(20_000);
        check(arp_replies == earlier + 1, $sformatf("one ARP reply, got %0d", arp_replies - earlier));
        check(arp_sender_mac == ENGINE_MAC && arp_sender_ip == ENGINE_IP, "ARP reply carries the engine address");
    endtask

    task automatic case_register();
        logic [31:0] value;
        $display("[%0t ns] case register: global, eth and px windows", $time / 1000);
        read_register(32'h0000, value);
        check(value == 32'h43443244, $sformatf("identification reads 0x%08x", value));
        write_register(32'h0008, 32'hCAFEF00D);
        read_register(32'h0008, value);
        check(value == 32'hCAFEF00D, "scratch reads back");
        read_register(32'h5004, value);
        check(value == 32'h00000001, $sformatf("engine MAC low reads 0x%08x", value));
        read_register(32'h5008, value);
        check(value == ENGINE_IP, "engine IP reads back");
        write_register(32'h2010, 32'h00ABCDEF);
        read_register(32'h2010, value);
        check(value == (32'h00ABCDEF ^ 32'h20000000), "px window reads back");
        write_register(32'h5038, 32'd5);
        wait_ns(2_000);
        read_register(32'h5038, value);
        check(value == 32'h0505 && link.rgmii_in.data_delay[4].delay.taps == 5,
              $sformatf("receive delay at 5 taps, register 0x%04x", value));
        write_register(32'h5038, 32'd2);
        wait_ns(1_000);
        read_register(32'h5038, value);
        check(value == 32'h0202 && link.rgmii_in.data_delay[0].delay.taps == 2,
              $sformatf("receive delay back at 2 taps, register 0x%04x", value));
        access(8'h01, 32'h6000, 0, 3);
        check(last_status == 8'd2, "window 0x6000 has no register");
        access(8'h01, 32'h001C, 0, 3);
        check(last_status == 8'd2, "global register 0x01C does not exist");
        access(8'h01, 32'h503C, 0, 3);
        check(last_status == 8'd2, "eth register 0x03C does not exist");
        access(8'h01, 32'h0002, 0, 3);
        check(last_status == 8'd2, "unaligned address refused");
        access(8'h01, 32'h2100, 0, 3);
        check(last_status == 8'd2, "px register 0x100 does not exist");
    endtask

    task automatic case_replay();
        bit answered;
        int earlier;
        logic [31:0] writes_before;
        $display("[%0t ns] case replay: a repeated sequence number", $time / 1000);
        writes_before = px_writes;
        earlier = responses_seen;
        send_request(next_seq, 8'h02, 32'h2004, 32'h11112222);
        await_response(next_seq, earlier, 40_000, answered);
        check(answered && response_status == 8'd0, "first write answered");
        check(px_writes == writes_before + 1, "first write performed");
        earlier = responses_seen;
        send_request(next_seq, 8'h02, 32'h2004, 32'h33334444);
        await_response(next_seq, earlier, 40_000, answered);
        check(answered && response_status == 8'd0 && response_word == 32'h11112222,
              "repeat returns the stored response");
        wait_ns(2_000);
        check(px_writes == writes_before + 1, $sformatf("repeat did not write again (%0d writes)",
              px_writes - writes_before));
        next_seq++;
        earlier = responses_seen;
        send_request(next_seq - 16'd2, 8'h02, 32'h2004, 32'h55556666);
        await_response(next_seq - 16'd2, earlier, 20_000, answered);
        check(!answered && px_writes == writes_before + 1, "stale sequence number ignored");
    endtask

    task automatic case_timeout();
        logic [31:0] value;
        time start;
        $display("[%0t ns] case timeout: access to a domain held in reset", $time / 1000);
        write_register(32'h000C, 32'h1);
        wait_ns(1_000);
        for (int i = 0; i < 2; i++) begin
            start = $time;
            access(8'h01, 32'h1000, 0, 1);
            check(last_status == 8'd1, $sformatf("access %0d to the word window gives status %0d", i, last_status));
            check(($time - start) / 1000 >= 1024 * 20, "status 1 only after the time-out");
        end
        read_register(32'h0010, value);
        check(value[0] == 1'b1, "word domain reported in reset");
        write_register(32'h000C, 32'h0);
        wait_ns(1_000);
        write_register(32'h1008, 32'h5A5A);
        read_register(32'h1008, value);
        check(value == (32'h5A5A ^ 32'h10000000), "word window works after the release");
    endtask

    task automatic case_records();
        logic [31:0] value;
        int target;
        $display("[%0t ns] case records: delivery with a lost frame and a resend", $time / 1000);
        target = host_next + 100;
        drop_record_frames = 1;
        records_target = target;
        wait_records(target, 400);
        check(host_next == target, $sformatf("host has %0d of %0d records", host_next, target));
        check(record_errors == 0, "record contents");
        check(host_resends > 0, "host asked for a resend");
        read_register(32'h5068, value);
        check(value > 0, $sformatf("engine counted %0d resend requests", value));

        $display("[%0t ns] case records: every frame lost until the resend time-out", $time / 1000);
        write_register(32'h500C, 32'd20);
        target = host_next + 10;
        drop_all_records = 1'b1;
        records_target = target;
        wait_ns(25_000);
        drop_all_records = 1'b0;
        wait_records(target, 200);
        check(host_next == target, $sformatf("host has %0d of %0d records after the time-out", host_next, target));
        read_register(32'h5064, value);
        check(value > 0, $sformatf("engine counted %0d resend time-outs", value));
        check(record_errors == 0, "record contents");
    endtask

    task automatic case_log_full();
        logic [31:0] value;
        int target;
        int start;
        $display("[%0t ns] case log_full: no acknowledge until the log is full, then acknowledges free it", $time / 1000);
        start = host_next;
        target = host_next + LOG_CAPACITY + 20;
        acks_enabled = 1'b0;
        records_target = 32'(target);
        wait_ns(60_000);
        check(log_next == 32'(target), $sformatf("log took in %0d of %0d records", log_next, target));
        check(int'(log_start) == start && int'(log_end) == start + LOG_CAPACITY,
              $sformatf("readable end %0d stops %0d above the oldest record %0d", log_end, LOG_CAPACITY, log_start));
        check(host_next == start + LOG_CAPACITY, $sformatf("host has %0d records, every readable one", host_next));
        read_register(32'h5028, value);
        check(int'(value) == start, $sformatf("LOG_START %0d held without acknowledges", value));

        acks_enabled = 1'b1;
        send_ack(8'h81, 32'(host_next));
        wait_records(target, 400);
        check(host_next == target, $sformatf("host has %0d of %0d records", host_next, target));
        wait_ns(5_000);
        check(int'(log_start) == host_next, $sformatf("log freed up to %0d, host acknowledged %0d", log_start, host_next));
        read_register(32'h5028, value);
        check(int'(value) == host_next, $sformatf("LOG_START %0d follows the acknowledge %0d", value, host_next));
        read_register(32'h5080, value);
        check(value == log_next, $sformatf("LOG_NEXT reads %0d", value));
        check(record_errors == 0, "record contents");
    endtask

    task automatic case_refused();
        logic [31:0] value;
        int target;
        int ahead;
        $display("[%0t ns] case refused: the log refuses every run over one record for 60 us", $time / 1000);
        target = host_next + 60;
        unreadable = 32'(host_next + 23);
        unreadable_on = 1'b1;
        ahead = frames_ahead;
        records_target = 32'(target);
        wait_ns(60_000);
        check(host_next == int'(unreadable), $sformatf("host has every record below %0d, got up to %0d",
              unreadable, host_next));
        check(frames_ahead == ahead, $sformatf("%0d frames passed the refused record", frames_ahead - ahead));
        check(log_model.refused > 0, $sformatf("log refused %0d requests", log_model.refused));
        unreadable_on = 1'b0;
        wait_records(target, 200);
        check(host_next == target, $sformatf("host has %0d of %0d records", host_next, target));
        read_register(32'h5084, value);
        check(int'(value) == log_model.refused, $sformatf("LOG_REFUSED %0d, the log refused %0d", value,
              log_model.refused));
        check(record_errors == 0, "record contents");
    endtask

    task automatic case_slow_log();
        logic [31:0] value;
        logic [31:0] timeouts;
        int target;
        int frames;
        $display("[%0t ns] case slow_log: frames lost, then the log holds its answers for 200 us", $time / 1000);
        read_register(32'h5064, timeouts);
        target = host_next + 150;
        frames = record_frames;
        drop_all_records = 1'b1;
        records_target = 32'(target);
        for (int t = 0; t < 100 && record_frames == frames; t++)
            wait_ns(1_000);
        check(record_frames > frames, "a records frame lost before the stall");
        log_stall = 1'b1;
        drop_all_records = 1'b0;
        wait_ns(200_000);
        check(host_next < target, "records still outstanding during the stall");
        log_stall = 1'b0;
        wait_records(target, 400);
        check(host_next == target, $sformatf("host has %0d of %0d records after the stall", host_next, target));
        read_register(32'h5064, value);
        check(value > timeouts, $sformatf("%0d resend time-outs during the stall", value - timeouts));
        check(record_errors == 0, "record contents");
    endtask

    task automatic case_crops();
        logic [31:0] value;
        int earlier;
        int target;
        $display("[%0t ns] case crops: more crops than the link carries", $time / 1000);
        earlier = crops_seen;
        target = crop_number + 40;
        last_crop = -1;
        record_frame_after_crop = 0;
        crops_target = target;
        records_target = host_next + 20;
        wait_ns(300_000);
        check(crop_number == target, "px handed over every crop");
        check(crop_drop_count > 0, $sformatf("%0d crops dropped", crop_drop_count));
        check(crops_seen - earlier + crop_drop_count == 40,
              $sformatf("%0d crops sent and %0d dropped", crops_seen - earlier, crop_drop_count));
        check(crop_errors == 0, "crop contents");
        read_register(32'h5074, value);
        check(int'(value) == crop_drop_count, $sformatf("drop count register %0d", value));
        read_register(32'h5078, value);
        check(int'(value) == crops_seen - earlier, $sformatf("queued count register %0d", value));
        check(host_next == records_target, "records delivered beside the crops");
        read_register(32'h507C, value);
        check(value == 0, $sformatf("%0d frames with a missing word", value));
    endtask

    task automatic case_bad_fcs();
        bit answered;
        int earlier;
        logic [31:0] value;
        logic [31:0] writes_before;
        $display("[%0t ns] case bad_fcs: a request with a bad FCS", $time / 1000);
        read_register(32'h5044, value);
        writes_before = px_writes;
        earlier = responses_seen;
        corrupt_fcs = 1'b1;
        send_request(next_seq, 8'h02, 32'h2008, 32'h77);
        corrupt_fcs = 1'b0;
        await_response(next_seq, earlier, 20_000, answered);
        check(!answered && px_writes == writes_before, "bad frame dropped");
        next_seq++;
        read_register(32'h5044, last_data);
        check(last_data == value + 1, $sformatf("bad FCS counter went from %0d to %0d", value, last_data));

        $display("[%0t ns] case bad_fcs: a request with a bad IPv4 header checksum", $time / 1000);
        read_register(32'h504C, value);
        earlier = responses_seen;
        corrupt_ip_sum = 1'b1;
        send_request(next_seq, 8'h02, 32'h2008, 32'h78);
        corrupt_ip_sum = 1'b0;
        await_response(next_seq, earlier, 20_000, answered);
        check(!answered && px_writes == writes_before, "frame with a bad header checksum ignored");
        next_seq++;
        read_register(32'h504C, last_data);
        check(last_data == value + 1, $sformatf("ignored counter went from %0d to %0d", value, last_data));
    endtask

    task automatic case_eth_reset();
        logic [31:0] value;
        int target;
        bit answered;
        int earlier;
        int crops_before;
        int crops_handed;
        int drops_before;
        int drops_at_reset;
        logic [7:0] owed;
        logic [7:0] taken_at_reset;
        $display("[%0t ns] case eth_reset: eth reset in mid-traffic", $time / 1000);
        target = host_next + 300;
        records_target = 32'(target);
        crops_before = crops_seen;
        drops_before = crop_drop_count;
        crops_handed = crop_number;
        crops_target = crop_number + 20;
        wait_ns(30_000);
        check(host_next < target, "records still in flight at the reset");

        // hold the log's answers so that some are still owed at the reset
        log_stall = 1'b1;
        wait_ns(15_000);

        // the write's response is lost with the reset, the repeat is replayed
        earlier = responses_seen;
        send_request(next_seq, 8'h02, 32'h000C, 32'h10);
        @(posedge eth_rx_rst);
        drops_at_reset = crop_drop_count;
        owed = 8'(link.port.requests_taken - link.port.answers_seen);
        $display("[%0t ns] eth in reset with %0d of %0d records delivered, %0d answers owed by the log",
                 $time / 1000, host_next, target, owed);
        check(owed != 0, "answers owed by the log at the reset");
        @(negedge eth_rx_rst);
        earlier = responses_seen;
        send_request(next_seq + 16'd1, 8'h01, 32'h0000, 0);

        // Keep the owed answers back until the eth side has asked for a
        // new run, so that a port which passed them on would hand them to
        // that run.
        taken_at_reset = link.port.requests_taken;
        for (int i = 0; i < 1000 && link.port.requests_taken == taken_at_reset; i++)
            wait_ns(100);
        check(link.port.requests_taken != taken_at_reset, "a new run asked for before the owed answers");
        log_stall = 1'b0;
        await_response(next_seq + 16'd1, earlier, 40_000, answered);
        check(answered && response_status == 8'd0 && response_word == 32'h43443244,
              "read sent in the first cycle after the reset answered");
        earlier = responses_seen;
        send_request(next_seq, 8'h02, 32'h000C, 32'h10);
        await_response(next_seq, earlier, 40_000, answered);
        check(!answered, "old sequence number no longer answered");
        next_seq += 16'd2;
        wait_ns(20_000);
        check(!eth_tx_rst, "no second eth reset");

        wait_records(target, 2000);
        check(host_next == target, $sformatf("host has %0d of %0d records after the reset", host_next, target));
        check(link.port.stale_answers == 0, "answers owed from before the reset dropped at the px end");
        check(record_errors == 0, "record contents after the reset");
        read_register(32'h5024, value);
        check(int'(value) == target, $sformatf("LOG_END %0d after the reset", value));

        // every crop reached the host or was counted as dropped
        wait_ns(100_000);
        crops_handed = crop_number - crops_handed;
        check(crops_handed == 20, $sformatf("px handed over %0d crops", crops_handed));
        check((crops_seen - crops_before) + (crop_drop_count - drops_before) == crops_handed,
              $sformatf("%0d crops sent and %0d dropped of %0d", crops_seen - crops_before,
                        crop_drop_count - drops_before, crops_handed));
        check(crop_drop_count > drops_at_reset, $sformatf("%0d crops counted as lost to the reset",
              crop_drop_count - drops_at_reset));
        read_register(32'h5074, value);
        check(int'(value) == crop_drop_count - drops_at_reset,
              $sformatf("CROPS_DROPPED %0d after the reset, %0d drop pulses since", value,
                        crop_drop_count - drops_at_reset));
    endtask

    task automatic case_px_reset();
        int target;
        int duplicates_before;
        $display("[%0t ns] case px_reset: px reset in mid-traffic, numbering continues", $time / 1000);
        target = host_next + 200;
        records_target = 32'(target);
        wait_ns(20_000);
        check(host_next < target, "records still in flight at the reset");
        duplicates_before = duplicates;
        write_register(32'h000C, 32'h2);
        $display("[%0t ns] px in reset with %0d of %0d records delivered", $time / 1000, host_next, target);
        wait_ns(2_000);
        write_register(32'h000C, 32'h0);
        records_target = 32'(target + 50);
        wait_records(target + 50, 400);
        check(host_next == target + 50, $sformatf("host has %0d of %0d records after the px reset", host_next,
              target + 50));
        check(record_errors == 0, "record contents after the px reset");
        $display("[%0t ns] %0d frames sent again after the px reset", $time / 1000, duplicates - duplicates_before);
    endtask

    task automatic case_flash();
        logic [31:0] value;
        $display("[%0t ns] case flash: identification, allowed and refused erases", $time / 1000);
        write_register(32'h0020, 32'h1);
        write_register(32'h0028, 32'h0000009F);
        read_register(32'h0028, value);
        write_register(32'h0020, 32'h0);
        check(value[31:8] == {flash_id[7:0], flash_id[15:8], flash_id[23:16]},
              $sformatf("flash ID bytes 0x%06x", value[31:8]));

        // erase below the primary image size
        write_register(32'h0020, 32'h1);
        write_register(32'h0024, 32'h06);
        write_register(32'h0020, 32'h0);
        write_register(32'h0020, 32'h1);
        write_register(32'h0028, 32'h00000120);
        write_register(32'h0020, 32'h0);

        // erase of the golden image and program of the last page
        write_register(32'h0020, 32'h1);
        write_register(32'h0028, {8'h00, 8'h00, PRIMARY_SIZE[23:16], 8'hD8});
        write_register(32'h0020, 32'h0);
        read_register(32'h0020, value);
        check(value[2], "golden image erase refused");
        write_register(32'h0020, 32'h1);
        write_register(32'h0028, 32'h00FFFF02);
        write_register(32'h0024, 32'hAA);
        write_register(32'h0020, 32'h0);
        wait_ns(2_000);
        read_register(32'h0040, value);
        check(value == 2, $sformatf("%0d refused commands counted", value));
        check(flash_commands == 3, $sformatf("%0d commands reached the flash", flash_commands));
        check(flash_opcode[0] == 8'h9F, "ID command on the pins");
        check(flash_opcode[1] == 8'h06, "write enable on the pins");
        check(flash_opcode[2] == 8'h20 && flash_address[2] == 24'h010000, "allowed sector erase on the pins");
    endtask

    task automatic case_management();
        logic [31:0] value;
        logic [31:0] writes_before;
        $display("[%0t ns] case management: MDIO, PHY reset, LEDs and the other windows", $time / 1000);
        check(eth_reset_n && flash_wp_n && flash_hold_n, "PHY out of reset, flash WP# and HOLD# high");
        write_register(32'h000C, 32'h20);
        check(!eth_reset_n, "PHY reset held by the register");
        write_register(32'h000C, 32'h00);
        check(eth_reset_n, "PHY reset released");
        write_register(32'h0018, 32'h2);
        check(led == 2'b10, "LEDs follow the register");

        write_register(32'h5010, {16'hBEEF, 5'd0, 1'b0, 5'd1, 5'd4});
        for (int t = 0; t < 100; t++) begin
            read_register(32'h5010, value);
            if (!value[31])
                break;
        end
        check(mdio_frame == {32'hFFFFFFFF, 2'b01, 2'b01, 5'd1, 5'd4, 2'b10, 16'hBEEF},
              $sformatf("MDIO write frame 0x%016x", mdio_frame));
        write_register(32'h5010, {16'h0, 5'd0, 1'b1, 5'd1, 5'd2});
        for (int t = 0; t < 100; t++) begin
            read_register(32'h5010, value);
            if (!value[31])
                break;
        end
        check(value == {16'h0, PHY_ID}, $sformatf("MDIO read gives 0x%04x", value[15:0]));
        check(mdio_frame[63:18] == {32'hFFFFFFFF, 2'b01, 2'b10, 5'd1, 5'd2}, "MDIO read frame");

        writes_before = mem_writes + corr_writes + word_writes;
        write_register(32'h3004, 32'h33);
        write_register(32'h4004, 32'h44);
        read_register(32'h3004, value);
        check(value == (32'h33 ^ 32'h30000000), "mem window reads back");
        read_register(32'h4004, value);
        check(value == (32'h44 ^ 32'h40000000), "corr window reads back");
        write_register(32'h0108, 32'h66);
        read_register(32'h0108, value);
        check(value == (32'h66 ^ 32'h50000000) && link_writes == 1, "link block of the global window reads back");
        access(8'h01, 32'h0140, 0, 3);
        check(last_status == 8'd2, "link block address 0x0140 does not exist");
        check(mem_writes + corr_writes + word_writes == writes_before + 2, "one write each in mem and corr");
    endtask

    task automatic case_reload();
        int low;
        $display("[%0t ns] case reload: a wrong key and the right key", $time / 1000);
        write_register(32'h0030, 32'h12345678);
        wait_ns(15_000);
        check(fpga_reload_n, "wrong key ignored");
        write_register(32'h0030, 32'h52454C44);
        low = 0;
        for (int t = 0; t < 2 * (RELOAD_DELAY + RELOAD_PULSE); t++) begin
            @(posedge ctrl_clk);
            if (!fpga_reload_n)
                low++;
        end
        check(low == RELOAD_PULSE, $sformatf("reload pulse of %0d ctrl clocks", low));
    endtask

    // run
    string selected;

    initial begin
        if (!$value$plusargs("case=%s", selected))
            selected = "all";
        verbose = $test$plusargs("verbose");
        $display("[%0t ns] tb_host_link: running %s with a run buffer of %0d words and a log of %0d records",
                 $time / 1000, selected, BUFFER_WORDS, LOG_CAPACITY);
        wait_ns(300);
        por = 1'b0;
        wait_ns(5_000);

        case_arp();
        if (selected == "all" || selected == "register")
            case_register();
        if (selected == "all") begin
            case_replay();
            case_timeout();
            case_records();
            case_log_full();
            case_refused();
            case_slow_log();
            case_crops();
            case_bad_fcs();
            case_eth_reset();
            case_px_reset();
            case_flash();
            case_management();
            case_reload();
        end
        check(ctrl_ports_in_reset == 0, $sformatf("register ports ready or valid in %0d clocks of ctrl reset",
              ctrl_ports_in_reset));
        check(frames_bad == 0, $sformatf("%0d malformed frames from the engine", frames_bad));
        check(log_model.protocol_errors == 0, $sformatf("%0d streamer port errors", log_model.protocol_errors));
        check(log_model.acks_ignored == 0, $sformatf("%0d acknowledgements the log ignored",
              log_model.acks_ignored));
        $display("[%0t ns] log: %0d requests, %0d refused, %0d records read, %0d acknowledgements used",
                 $time / 1000, log_model.requests, log_model.refused, log_model.records_read, log_model.acks_used);

        $display("[%0t ns] %0d frames from the engine, %0d record frames, %0d crops",
                 $time / 1000, frames_seen, record_frames, crops_seen);
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures != 0)
            $fatal(1, "tb_host_link: %0d checks failed", failures);
        $finish;
    end

    initial begin
        wait_ns(20_000_000);
        $fatal(1, "tb_host_link: time limit");
    end

endmodule
