// Pin plan stub top level

module pin_stub_top (
    // Sensor head link, bank 6
    input  logic        link_clk,
    input  logic [7:0]  link_data,
    input  logic        link_frame,
    output logic        head_ctrl,

    // Oscillator, PHY and board control, banks 2 and 3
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

    // Configuration flash, bank 8
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n
);

    localparam int TopBuses = 4;
    localparam int BottomBuses = 2;
    localparam int Buses = TopBuses + BottomBuses;

    logic mem_clk, mem90_clk, eth_tx_clk, ctrl_clk, px_clk, corr_clk;
    logic osc_global, rgmii_clk, px_rst, px_keep_rst;
    logic pll_a_lock, pll_b_lock, pll_c_lock;
    logic eclk, word_divided, word_clk;

    // Board clocks and global buffers
    clock_gen clocks (
        .osc_25m      (osc_25m),
        .rgmii_rxc    (rgmii_rxc),
        .word_divided (word_divided),
        .px_rst_local (1'b0),
        .px_keep_local(1'b0),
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

    // Link edge and word clocks
    ECLKSYNCB link_eclk_sync (
        .ECLKI(link_clk),
        .STOP (1'b0),
        .ECLKO(eclk)
    );

    CLKDIVF #(.DIV("2.0")) link_divider (
        .CLKI   (eclk),
        .RST    (1'b0),
        .ALIGNWD(1'b0),
        .CDIVX  (word_divided)
    );

    // Link lanes, DELAYF then IDDRX2F
    logic [8:0]  lane_pad;
    logic [8:0]  lane_delayed;
    logic [35:0] lane_nibbles;
    logic [3:0]  word_count;
    logic        word_parity;
    logic [35:0] word_capture;

    assign lane_pad = {link_frame, link_data};

    for (genvar lane = 0; lane < 9; lane++) begin : g_lane
        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
            .A        (lane_pad[lane]),
            .LOADN    (~word_count[3]),
            .MOVE     (word_count[0]),
            .DIRECTION(word_count[1]),
            .Z        (lane_delayed[lane]),
            .CFLAG    ()
        );

        IDDRX2F gearbox (
            .D      (lane_delayed[lane]),
            .SCLK   (word_clk),
            .ECLK   (eclk),
            .RST    (1'b0),
            .ALIGNWD(word_count == 4'd15),
            .Q0     (lane_nibbles[4*lane + 0]),
            .Q1     (lane_nibbles[4*lane + 1]),
            .Q2     (lane_nibbles[4*lane + 2]),
            .Q3     (lane_nibbles[4*lane + 3])
        );
    end

    // Fold link words
    always_ff @(posedge word_clk) begin
        word_count <= word_count + 4'd1;
        word_capture <= lane_nibbles;
        word_parity <= ^word_capture;
    end

    // Head control pair
    logic [9:0] ctrl_count;

    always_ff @(posedge ctrl_clk) begin
        ctrl_count <= ctrl_count + 10'd1;
        head_ctrl <= ctrl_count[9] ^ ctrl_count[3];
    end

    // HyperRAM clocks
    // CK and CK# are two single-ended ODDRX1F outputs with opposite data on
    // mem90, because bank 4 has no differential output standard.
    logic [TopBuses:0] ck_enable;
    logic [TopBuses:0] ck_pad, ck_n_pad;

    for (genvar bus = 0; bus <= TopBuses; bus++) begin : g_ck
        ODDRX1F ck_register (
            .SCLK(mem90_clk),
            .RST (1'b0),
            .D0  (ck_enable[bus]),
            .D1  (1'b0),
            .Q   (ck_pad[bus])
        );

        ODDRX1F ck_n_register (
            .SCLK(mem90_clk),
            .RST (1'b0),
            .D0  (~ck_enable[bus]),
            .D1  (1'b1),
            .Q   (ck_n_pad[bus])
        );
    end

    assign hr_ck = ck_pad[TopBuses-1:0];
    assign hr_ck_n = ck_n_pad[TopBuses-1:0];
    assign hb_ck = ck_pad[TopBuses];
    assign hb_ck_n = ck_n_pad[TopBuses];

    // HyperRAM data and RWDS pins, bus k owns nine pins
    logic [18*Buses-1:0] ddr_in_data;
    logic [5:0]          mem_count;
    logic [18*Buses-1:0] mem_capture;
    logic [Buses-1:0]    mem_parity;
    logic [Buses-1:0][5:0] bus_count;

    for (genvar bus = 0; bus < Buses; bus++) begin : g_bus
        logic delay_load_n, delay_move, delay_direction, bus_turn;

        // Sequence each bus on its own, as each controller does
        always_ff @(posedge mem_clk) begin
            bus_count[bus] <= bus_count[bus] + {5'd0, ~mem_parity[bus]};
        end

        assign delay_load_n = ~bus_count[bus][5];
        assign delay_move = bus_count[bus][0];
        assign delay_direction = bus_count[bus][1];
        assign bus_turn = bus_count[bus][4];

        for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_pin
            localparam int Pin = 9*bus + bit_index;
            logic [1:0] out_data;
            logic out_disable, out_ddr, out_tristate, pad_in, pad_delayed;

            assign out_data = mem_capture[2*Pin +: 2] ^ {delay_direction, delay_move};
            assign out_disable = bus_turn ^ mem_capture[18*bus + 2*bit_index];

            ODDRX1F out_register (
                .SCLK(mem_clk),
                .RST (1'b0),
                .D0  (out_data[0]),
                .D1  (out_data[1]),
                .Q   (out_ddr)
            );

            // Drive T of the BB straight from an OFS1P3DX. nextpnr packs it
            // into the IOLOGIC only then, as the cell carries syn_useioff.
            OFS1P3DX tristate_register (
                .SCLK(mem_clk),
                .CD  (1'b0),
                .SP  (1'b1),
                .D   (out_disable),
                .Q   (out_tristate)
            );

            if (bus < TopBuses && bit_index < 8) begin : g_top_dq
                BB buffer (.I(out_ddr), .T(out_tristate), .O(pad_in), .B(hr_dq[8*bus + bit_index]));
            end else if (bus < TopBuses) begin : g_top_rwds
                BB buffer (.I(out_ddr), .T(out_tristate), .O(pad_in), .B(hr_rwds[bus]));
            end else if (bit_index < 8) begin : g_bottom_dq
                BB buffer (.I(out_ddr), .T(out_tristate), .O(pad_in), .B(hb_dq[8*(bus - TopBuses) + bit_index]));
            end else begin : g_bottom_rwds
                BB buffer (.I(out_ddr), .T(out_tristate), .O(pad_in), .B(hb_rwds[bus - TopBuses]));
            end

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) in_delay (
                .A        (pad_in),
                .LOADN    (delay_load_n),
                .MOVE     (delay_move),
                .DIRECTION(delay_direction),
                .Z        (pad_delayed),
                .CFLAG    ()
            );

            IDDRX1F in_register (
                .D   (pad_delayed),
                .SCLK(mem_clk),
                .RST (1'b0),
                .Q0  (ddr_in_data[2*Pin]),
                .Q1  (ddr_in_data[2*Pin + 1])
            );
        end
    end

    // Fold memory reads and drive chip selects
    logic [TopBuses-1:0] top_select_n;
    logic [3:0]          bottom_select_n;

    always_ff @(posedge mem_clk) begin
        mem_count <= mem_count + 6'd1;
        mem_capture <= ddr_in_data;
        for (int bus = 0; bus < Buses; bus++) begin
            mem_parity[bus] <= ^mem_capture[18*bus +: 18];
        end
        ck_enable <= {TopBuses+1{mem_count[2]}} ^ {^mem_parity[Buses-1:TopBuses], mem_parity[TopBuses-1:0]};
        top_select_n <= ~mem_parity[TopBuses-1:0];
        bottom_select_n <= {mem_count[5] | ~mem_parity[5], ~mem_count[5] | ~mem_parity[5],
                            mem_count[5] | ~mem_parity[4], ~mem_count[5] | ~mem_parity[4]};
    end

    assign hr_cs_n = top_select_n;
    assign hb_cs_n = bottom_select_n;

    // RGMII receive on the PHY clock
    logic [4:0] rx_pad;
    logic [9:0] rx_pairs;
    logic [9:0] rx_capture;
    logic       rx_parity;

    assign rx_pad = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar rx_bit = 0; rx_bit < 5; rx_bit++) begin : g_rx
        IDDRX1F rx_register (
            .D   (rx_pad[rx_bit]),
            .SCLK(rgmii_clk),
            .RST (1'b0),
            .Q0  (rx_pairs[2*rx_bit + 0]),
            .Q1  (rx_pairs[2*rx_bit + 1])
        );
    end

    always_ff @(posedge rgmii_clk) begin
        rx_capture <= rx_pairs;
        rx_parity <= ^rx_capture;
    end

    // RGMII transmit on eth_tx
    logic [7:0] tx_count;
    logic [5:0] tx_rise, tx_fall, tx_pad;

    // TXC is data 1 then 0, edge aligned with TXD as the PHY adds the delay
    assign tx_rise = {1'b1, tx_count[4:0]};
    assign tx_fall = {1'b0, tx_count[7:3]};

    for (genvar tx_bit = 0; tx_bit < 6; tx_bit++) begin : g_tx
        ODDRX1F tx_register (
            .SCLK(eth_tx_clk),
            .RST (1'b0),
            .D0  (tx_rise[tx_bit]),
            .D1  (tx_fall[tx_bit]),
            .Q   (tx_pad[tx_bit])
        );
    end

    assign rgmii_txd = tx_pad[3:0];
    assign rgmii_tx_ctl = tx_pad[4];
    assign rgmii_txc = tx_pad[5];

    always_ff @(posedge eth_tx_clk) begin
        tx_count <= tx_count + 8'd1;
    end

    // Datapath and correlator clocks
    logic [7:0] px_count;
    logic [7:0] corr_count;

    always_ff @(posedge px_clk) begin
        px_count <= px_count + 8'd1;
    end

    always_ff @(posedge corr_clk) begin
        corr_count <= corr_count + 8'd1;
    end

    // Management, reset and reload outputs
    logic mdio_in, mdio_out, mdio_disable;

    BB mdio_buffer (
        .I(mdio_out),
        .T(mdio_disable),
        .O(mdio_in),
        .B(eth_mdio)
    );

    always_ff @(posedge ctrl_clk) begin
        eth_mdc <= ctrl_count[4];
        mdio_out <= ctrl_count[5] ^ mdio_in;
        mdio_disable <= ctrl_count[9];
        eth_reset_n <= pll_a_lock;
        hr_reset_top_n <= pll_a_lock;
        hr_reset_bot_n <= pll_a_lock;
    end

    // Flash through USRMCLK
    // Keep the flash deselected and PROGRAMN released, so that this bitstream
    // can never write the flash or reload the device on a board.
    logic [1:0] flash_capture;

    USRMCLK flash_clock (
        .USRMCLKI (ctrl_count[0]),
        .USRMCLKTS(1'b0)
    );

    always_ff @(posedge ctrl_clk) begin
        fpga_reload_n <= 1'b1;
        flash_cs_n <= 1'b1;
        flash_mosi <= ctrl_count[1] ^ flash_capture[1];
        flash_wp_n <= 1'b1;
        flash_hold_n <= 1'b1;
        flash_capture <= {flash_capture[0], flash_miso};
    end

    // Bring every domain to the LEDs
    logic [7:0] domain_bits;
    logic [7:0] domain_meta;
    logic [7:0] domain_sync;

    assign domain_bits = {pll_c_lock, pll_b_lock, corr_count[7], px_count[7],
                          rx_parity, word_parity, ^mem_parity, tx_count[7]};

    always_ff @(posedge ctrl_clk) begin
        domain_meta <= domain_bits;
        domain_sync <= domain_meta;
        led <= {^domain_sync[7:4], ^domain_sync[3:0]};
    end

endmodule
