// Clocks and global buffers

module clock_gen (
    input  logic osc_25m,
    input  logic rgmii_rxc,
    input  logic word_divided,
    input  logic px_rst_local,
    input  logic px_keep_local,
    output logic mem_clk,
    output logic mem90_clk,
    output logic eth_tx_clk,
    output logic ctrl_clk,
    output logic px_clk,
    output logic corr_clk,
    output logic osc_global,
    output logic rgmii_clk,
    output logic word_clk,
    output logic px_rst,
    output logic px_keep_rst,
    output logic pll_a_lock,
    output logic pll_b_lock,
    output logic pll_c_lock
);

    logic mem_pll, mem90_pll, eth_tx_pll, ctrl_pll, px_pll, corr_pll;

    // PLL A: VCO 750 MHz, outputs 150, 150 at 90 degrees, 125 and 50 MHz
    // The 90 degree output is 1.25 VCO periods late: one coarse step and two
    // fine steps of an eighth.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "150" *)
    (* FREQUENCY_PIN_CLKOS = "150" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* FREQUENCY_PIN_CLKOS3 = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(6),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(3),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(15),
        .CLKOS3_CPHASE(7),
        .CLKOS3_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll_a (
        .CLKI(osc_25m),
        .CLKFB(mem_pll),
        .CLKOP(mem_pll),
        .CLKOS(mem90_pll),
        .CLKOS2(eth_tx_pll),
        .CLKOS3(ctrl_pll),
        .LOCK(pll_a_lock),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL B: VCO 660 MHz, 110 MHz px
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "110" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(22),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll_b (
        .CLKI(osc_global),
        .CLKFB(px_pll),
        .CLKOP(px_pll),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_b_lock),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL C: VCO 640 MHz, 80 MHz corr
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "80" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(16),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll_c (
        .CLKI(osc_global),
        .CLKFB(corr_pll),
        .CLKOP(corr_pll),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_c_lock),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Global buffers
    // Only globals 0 to 7 reach block RAM clocks, PLL inputs and LSR, and
    // nextpnr hands out the lowest free global to each buffer in the reverse
    // order of the buffers' names. The names below put every net that needs
    // one of those eight ahead of the three that clock only flip-flops, LUT
    // RAM and I/O registers, and nextpnr adds no buffer of its own.
    DCCA global_00_ctrl      (.CLKI(ctrl_pll),      .CE(1'b1), .CLKO(ctrl_clk));
    DCCA global_01_mem90     (.CLKI(mem90_pll),     .CE(1'b1), .CLKO(mem90_clk));
    DCCA global_02_rgmii     (.CLKI(rgmii_rxc),     .CE(1'b1), .CLKO(rgmii_clk));
    DCCA global_03_osc       (.CLKI(osc_25m),       .CE(1'b1), .CLKO(osc_global));
    DCCA global_04_word      (.CLKI(word_divided),  .CE(1'b1), .CLKO(word_clk));
    DCCA global_05_eth_tx    (.CLKI(eth_tx_pll),    .CE(1'b1), .CLKO(eth_tx_clk));
    DCCA global_06_corr      (.CLKI(corr_pll),      .CE(1'b1), .CLKO(corr_clk));
    DCCA global_07_mem       (.CLKI(mem_pll),       .CE(1'b1), .CLKO(mem_clk));
    DCCA global_08_px_keep   (.CLKI(px_keep_local), .CE(1'b1), .CLKO(px_keep_rst));
    DCCA global_09_px_rst    (.CLKI(px_rst_local),  .CE(1'b1), .CLKO(px_rst));
    DCCA global_10_px        (.CLKI(px_pll),        .CE(1'b1), .CLKO(px_clk));

endmodule
