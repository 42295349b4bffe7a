// Control unit: register bus, global registers, flash and reload

module ctrl_unit #(
    parameter logic [31:0] VERSION = 32'h0000_0100,
    parameter logic [23:0] PRIMARY_SIZE = 24'h400000,
    parameter int LEDS = 2,
    parameter int TIMEOUT = 1024,
    parameter int ETH_HOLD_CLOCKS = 1024,
    parameter int PHY_RESET_CLOCKS = 500_000,
    parameter int RELOAD_DELAY = 5_000,
    parameter int RELOAD_PULSE = 50_000
) (
    input  logic            ctrl_clk,
    input  logic            ctrl_rst,

    // requests and responses of the host link, ctrl side
    input  logic            request_valid,
    output logic            request_ready,
    input  logic [87:0]     request_data,
    output logic            response_valid,
    input  logic            response_ready,
    output logic [95:0]     response_data,

    // word window, whose crossing has its own reset
    input  logic            word_clk,
    input  logic            word_rst,
    input  logic            word_window_rst,
    output logic            word_rb_req,
    output logic            word_rb_we,
    output logic [11:0]     word_rb_addr,
    output logic [31:0]     word_rb_wdata,
    input  logic            word_rb_ack,
    input  logic [31:0]     word_rb_rdata,
    input  logic            word_rb_err,

    // px window
    input  logic            px_clk,
    input  logic            px_rst,
    output logic            px_rb_req,
    output logic            px_rb_we,
    output logic [11:0]     px_rb_addr,
    output logic [31:0]     px_rb_wdata,
    input  logic            px_rb_ack,
    input  logic [31:0]     px_rb_rdata,
    input  logic            px_rb_err,

    // mem window
    input  logic            mem_clk,
    input  logic            mem_rst,
    output logic            mem_rb_req,
    output logic            mem_rb_we,
    output logic [11:0]     mem_rb_addr,
    output logic [31:0]     mem_rb_wdata,
    input  logic            mem_rb_ack,
    input  logic [31:0]     mem_rb_rdata,
    input  logic            mem_rb_err,

    // corr window
    input  logic            corr_clk,
    input  logic            corr_rst,
    output logic            corr_rb_req,
    output logic            corr_rb_we,
    output logic [11:0]     corr_rb_addr,
    output logic [31:0]     corr_rb_wdata,
    input  logic            corr_rb_ack,
    input  logic [31:0]     corr_rb_rdata,
    input  logic            corr_rb_err,

    // eth window, on eth_tx
    input  logic            eth_clk,
    input  logic            eth_rst,
    output logic            eth_rb_req,
    output logic            eth_rb_we,
    output logic [11:0]     eth_rb_addr,
    output logic [31:0]     eth_rb_wdata,
    input  logic            eth_rb_ack,
    input  logic [31:0]     eth_rb_rdata,
    input  logic            eth_rb_err,

    // link block of the global window, 0x0100 to 0x01FF, in this domain
    output logic            link_rb_req,
    output logic            link_rb_we,
    output logic [11:0]     link_rb_addr,
    output logic [31:0]     link_rb_wdata,
    input  logic            link_rb_ack,
    input  logic [31:0]     link_rb_rdata,
    input  logic            link_rb_err,

    // receive clock and reset, monitored only
    input  logic            eth_rx_clk,
    input  logic            eth_rx_rst,

    // domain holds (word, px, mem, corr, eth) and PLL lock
    output logic            word_hold,
    output logic            px_hold,
    output logic            mem_hold,
    output logic            corr_hold,
    output logic            eth_hold,
    input  logic [2:0]      pll_locked,

    // board
    output logic            eth_reset_n,
    output logic [LEDS-1:0] led,
    output logic            fpga_reload_n,
    output logic            flash_cs_n,
    output logic            flash_mosi,
    input  logic            flash_miso,
    output logic            flash_wp_n,
    output logic            flash_hold_n
);

    localparam int DOMAINS = 5;
    localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

    // sequence, replay and the access itself
    logic        access_valid;
    logic [3:0]  access_window;
    logic        access_we;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [1:0]  access_status;
    logic [31:0] access_rdata;
    logic [4:0]  bus_events;

    reg_master master (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .request_valid    (request_valid),
        .request_ready    (request_ready),
        .request_data     (request_data),
        .response_valid   (response_valid),
        .response_ready   (response_ready),
        .response_data    (response_data),
        .access_valid     (access_valid),
        .access_window    (access_window),
        .access_we        (access_we),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_status    (access_status),
        .access_rdata     (access_rdata),
        .replay_event     (bus_events[0]),
        .stale_event      (bus_events[1]),
        .dropped_event    (bus_events[2]),
        .timeout_event    (bus_events[3]),
        .no_register_event(bus_events[4])
    );

    // one crossing per domain window, 0x1000 to 0x5000
    logic [DOMAINS-1:0]  domain_clk;
    logic [DOMAINS-1:0]  domain_rst;
    logic [DOMAINS-1:0]  window_rst;
    logic [DOMAINS-1:0]  cdc_req;
    logic [DOMAINS-1:0]  cdc_rsp;
    logic [1:0]          cdc_status [DOMAINS];
    logic [31:0]         cdc_rdata [DOMAINS];
    logic [DOMAINS-1:0]  rb_req;
    logic [DOMAINS-1:0]  rb_we;
    logic [11:0]         rb_addr [DOMAINS];
    logic [31:0]         rb_wdata [DOMAINS];
    logic [DOMAINS-1:0]  rb_ack;
    logic [31:0]         rb_rdata [DOMAINS];
    logic [DOMAINS-1:0]  rb_err;

    assign domain_clk = {eth_clk, corr_clk, mem_clk, px_clk, word_clk};
    assign domain_rst = {eth_rst, corr_rst, mem_rst, px_rst, word_rst};
    assign window_rst = {eth_rst, corr_rst, mem_rst, px_rst, word_window_rst};

    assign {eth_rb_req, corr_rb_req, mem_rb_req, px_rb_req, word_rb_req} = rb_req;
    assign {eth_rb_we, corr_rb_we, mem_rb_we, px_rb_we, word_rb_we} = rb_we;
    assign word_rb_addr = rb_addr[0];
    assign px_rb_addr = rb_addr[1];
    assign mem_rb_addr = rb_addr[2];
    assign corr_rb_addr = rb_addr[3];
    assign eth_rb_addr = rb_addr[4];
    assign word_rb_wdata = rb_wdata[0];
    assign px_rb_wdata = rb_wdata[1];
    assign mem_rb_wdata = rb_wdata[2];
    assign corr_rb_wdata = rb_wdata[3];
    assign eth_rb_wdata = rb_wdata[4];
    assign rb_ack = {eth_rb_ack, corr_rb_ack, mem_rb_ack, px_rb_ack, word_rb_ack};
    assign rb_err = {eth_rb_err, corr_rb_err, mem_rb_err, px_rb_err, word_rb_err};
    assign rb_rdata[0] = word_rb_rdata;
    assign rb_rdata[1] = px_rb_rdata;
    assign rb_rdata[2] = mem_rb_rdata;
    assign rb_rdata[3] = corr_rb_rdata;
    assign rb_rdata[4] = eth_rb_rdata;

    for (genvar i = 0; i < DOMAINS; i++) begin : window
        reg_cdc #(.TIMEOUT(TIMEOUT)) crossing (
            .ctrl_clk  (ctrl_clk),
            .ctrl_rst  (ctrl_rst),
            .req_valid (cdc_req[i]),
            .req_we    (access_we),
            .req_addr  (access_addr),
            .req_wdata (access_wdata),
            .rsp_valid (cdc_rsp[i]),
            .rsp_status(cdc_status[i]),
            .rsp_rdata (cdc_rdata[i]),
            .busy      (),
            .dom_clk   (domain_clk[i]),
            .dom_rst   (window_rst[i]),
            .rb_req    (rb_req[i]),
            .rb_we     (rb_we[i]),
            .rb_addr   (rb_addr[i]),
            .rb_wdata  (rb_wdata[i]),
            .rb_ack    (rb_ack[i]),
            .rb_rdata  (rb_rdata[i]),
            .rb_err    (rb_err[i])
        );
    end

    // global window in this domain
    logic        global_req;
    logic        global_ack;
    logic [31:0] global_rdata;
    logic        global_err;
    wire  [5:0]  in_reset;
    logic [5:0]  clock_active;
    wire  [2:0]  locked;
    logic [4:0]  hold;

    logic [DOMAINS-1:0] window_hit;
    logic               waiting;
    logic [2:0]         domain;

    // The link block answers in this domain. A wait past the crossings'
    // time-out ends with status 1, as for a domain in reset.
    logic               link_access;
    logic               link_waiting;
    logic [$clog2(TIMEOUT+1)-1:0] link_wait;

    assign link_access = access_window == 4'd0 && access_addr[11:8] == 4'd1;

    assign domain = 3'(access_window - 4'd1);
    for (genvar i = 0; i < DOMAINS; i++) begin : hit
        assign window_hit[i] = access_window == 4'(i + 1);
    end

    always_ff @(posedge ctrl_clk) begin
        cdc_req <= '0;
        global_req <= 1'b0;
        link_rb_req <= 1'b0;
        access_done <= 1'b0;

        if (ctrl_rst) begin
            waiting <= 1'b0;
            link_waiting <= 1'b0;
        end else begin
            if (access_valid && link_access) begin
                link_rb_req <= 1'b1;
                link_rb_we <= access_we;
                link_rb_addr <= {4'd0, access_addr[7:0]};
                link_rb_wdata <= access_wdata;
                link_waiting <= 1'b1;
                link_wait <= '0;
            end else if (access_valid) begin
                if (access_window == 4'd0) begin
                    global_req <= 1'b1;
                    waiting <= 1'b1;
                end else if (window_hit != '0) begin
                    waiting <= 1'b1;
                    cdc_req <= window_hit;
                end else begin
                    access_done <= 1'b1;
                    access_status <= STATUS_NO_REGISTER;
                    access_rdata <= '0;
                end
            end

            if (link_waiting) begin
                link_wait <= link_wait + 1'b1;
                if (link_rb_ack || link_wait == $bits(link_wait)'(TIMEOUT)) begin
                    link_waiting <= 1'b0;
                    access_done <= 1'b1;
                    access_status <= !link_rb_ack ? 2'd1 : link_rb_err ? STATUS_NO_REGISTER : 2'd0;
                    access_rdata <= link_rb_ack ? link_rb_rdata : 32'd0;
                end
            end

            if (waiting && global_ack) begin
                waiting <= 1'b0;
                access_done <= 1'b1;
                access_status <= global_err ? STATUS_NO_REGISTER : 2'd0;
                access_rdata <= global_rdata;
            end else if (waiting && (cdc_rsp & window_hit) != '0) begin
                waiting <= 1'b0;
                access_done <= 1'b1;
                access_status <= cdc_status[domain];
                access_rdata <= cdc_rdata[domain];
            end
        end
    end

    // status synchronizers and clock monitor
    logic [5:0] watched_rst;

    assign watched_rst = {eth_rx_rst, domain_rst};

    for (genvar i = 0; i < 6; i++) begin : reset_status
        sync_bit #(.RESET_VALUE(1'b1)) reset_seen (
            .clk(ctrl_clk),
            .rst(ctrl_rst),
            .d  (watched_rst[i]),
            .q  (in_reset[i])
        );
    end

    for (genvar i = 0; i < 3; i++) begin : lock_status
        sync_bit lock_seen (.clk(ctrl_clk), .rst(ctrl_rst), .d(pll_locked[i]), .q(locked[i]));
    end

    clock_monitor #(.CLOCKS(6)) clocks (
        .clk      (ctrl_clk),
        .rst      (ctrl_rst),
        .monitored({eth_rx_clk, domain_clk}),
        .active   (clock_active)
    );

    global_regs #(
        .VERSION         (VERSION),
        .PRIMARY_SIZE    (PRIMARY_SIZE),
        .LEDS            (LEDS),
        .ETH_HOLD_CLOCKS (ETH_HOLD_CLOCKS),
        .PHY_RESET_CLOCKS(PHY_RESET_CLOCKS),
        .RELOAD_DELAY    (RELOAD_DELAY),
        .RELOAD_PULSE    (RELOAD_PULSE)
    ) globals (
        .clk          (ctrl_clk),
        .rst          (ctrl_rst),
        .rb_req       (global_req),
        .rb_we        (access_we),
        .rb_addr      (access_addr),
        .rb_wdata     (access_wdata),
        .rb_ack       (global_ack),
        .rb_rdata     (global_rdata),
        .rb_err       (global_err),
        .hold         (hold),
        .in_reset     (in_reset),
        .clock_active (clock_active),
        .pll_locked   (locked),
        .bus_events   (bus_events),
        .eth_reset_n  (eth_reset_n),
        .led          (led),
        .fpga_reload_n(fpga_reload_n),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso)
    );

    assign {eth_hold, corr_hold, mem_hold, px_hold, word_hold} = hold;
    assign flash_wp_n = 1'b1;
    assign flash_hold_n = 1'b1;

endmodule
