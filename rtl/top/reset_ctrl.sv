// Power-on and per-domain resets

module reset_ctrl (
    input  logic osc_25m,
    input  logic pll_a_lock,
    input  logic pll_b_lock,
    input  logic pll_c_lock,

    // hold requests from the global registers, ctrl domain
    input  logic hold_px,
    input  logic hold_mem,
    input  logic hold_corr,
    input  logic hold_eth,

    input  logic ctrl_clk,
    input  logic px_clk,
    input  logic mem_clk,
    input  logic corr_clk,
    input  logic eth_tx_clk,

    output logic por,
    output logic ctrl_rst,
    output logic px_rst_local,
    output logic px_keep_local,
    output logic mem_rst,
    output logic corr_rst,
    output logic eth_rst,

    // asynchronous requests for the crossings' reset bridges
    output logic px_rst_req,
    output logic mem_rst_req,
    output logic corr_rst_req,
    output logic eth_rst_req
);

    // count 2^16 oscillator periods after configuration
    logic [15:0] por_count = '0;
    logic        por_done = 1'b0;

    always_ff @(posedge osc_25m) begin
        if (!por_done)
            {por_done, por_count} <= {1'b0, por_count} + 17'd1;
    end

    assign por = !por_done;

    logic ctrl_rst_req;

    assign ctrl_rst_req = por | !pll_a_lock;
    assign px_rst_req   = por | !pll_b_lock | hold_px;
    assign mem_rst_req  = por | !pll_a_lock | hold_mem;
    assign corr_rst_req = por | !pll_c_lock | hold_corr;
    assign eth_rst_req  = por | !pll_a_lock | hold_eth;

    reset_sync ctrl_sync (.clk(ctrl_clk), .rst_in(ctrl_rst_req), .rst_out(ctrl_rst));
    reset_sync px_sync   (.clk(px_clk),   .rst_in(px_rst_req),   .rst_out(px_rst_local));

    // The record log and the merge keep their records through a px hold,
    // so only configuration and PLL B's lock reset them.
    reset_sync px_keep_sync (.clk(px_clk), .rst_in(por | !pll_b_lock), .rst_out(px_keep_local));

    reset_sync mem_sync  (.clk(mem_clk),  .rst_in(mem_rst_req),  .rst_out(mem_rst));
    reset_sync corr_sync (.clk(corr_clk), .rst_in(corr_rst_req), .rst_out(corr_rst));
    reset_sync eth_sync  (.clk(eth_tx_clk), .rst_in(eth_rst_req), .rst_out(eth_rst));

endmodule
