// Global registers of window 0x0000

module global_regs #(
    parameter logic [31:0] VERSION = 32'h0000_0100,
    parameter logic [23:0] PRIMARY_SIZE = 24'h400000,
    parameter int LEDS = 2,
    parameter int ETH_HOLD_CLOCKS = 1024,
    parameter int PHY_RESET_CLOCKS = 500_000,
    parameter int RELOAD_DELAY = 5_000,
    parameter int RELOAD_PULSE = 50_000
) (
    input  logic                      clk,
    input  logic                      rst,

    // register port
    input  logic                      rb_req,
    input  logic                      rb_we,
    input  logic [11:0]               rb_addr,
    input  logic [31:0]               rb_wdata,
    output logic                      rb_ack,
    output logic [31:0]               rb_rdata,
    output logic                      rb_err,

    // domain resets: word, px, mem, corr, eth
    output logic [4:0]                hold,
    input  logic [5:0]                in_reset,
    input  logic [5:0]                clock_active,
    input  logic [2:0]                pll_locked,
    input  logic [4:0]                bus_events,

    // board
    output logic                      eth_reset_n,
    output logic [LEDS-1:0]           led,
    output logic                      fpga_reload_n,

    // configuration flash
    output logic                      flash_cs_n,
    output logic                      flash_mosi,
    input  logic                      flash_miso
);

    localparam logic [31:0] IDENT = 32'h43443244;
    localparam logic [31:0] RELOAD_KEY = 32'h52454C44;
    localparam int COUNTERS = 6;
    localparam logic [11:0] COUNTER_BASE = 12'h040;
    localparam int ETH = 4;
    localparam int PHY = 5;

    // flash access
    logic        flash_select;
    logic        flash_write;
    logic [2:0]  flash_bytes;
    logic [31:0] flash_data;
    logic        flash_busy;
    logic [31:0] flash_read;
    logic        flash_refused;
    logic        refused_event;

    flash_spi #(.PRIMARY_SIZE(PRIMARY_SIZE)) flash (
        .clk          (clk),
        .rst          (rst),
        .select       (flash_select),
        .write        (flash_write),
        .write_bytes  (flash_bytes),
        .write_data   (flash_data),
        .busy         (flash_busy),
        .read_data    (flash_read),
        .refused      (flash_refused),
        .refused_event(refused_event),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso)
    );

    // counters, cleared or set by a write
    logic       is_counter;
    logic [3:0] counter_index;
    logic [31:0] counter_value;

    assign is_counter = rb_addr >= COUNTER_BASE && rb_addr < COUNTER_BASE + 12'(4 * COUNTERS) && rb_addr[1:0] == '0;
    assign counter_index = 4'(rb_addr[11:2] - COUNTER_BASE[11:2]);

    counter_bank #(.COUNTERS(COUNTERS)) bank (
        .clk       (clk),
        .rst       (rst),
        .events    ({bus_events, refused_event}),
        .access    (rb_req && is_counter),
        .write     (rb_we),
        .index     (counter_index),
        .write_data(rb_wdata),
        .read_data (counter_value)
    );

    // The eth and PHY holds are timed pulses, because the host that sets
    // them can only reach the engine through the PHY and the eth domain.
    logic [3:0]  hold_bits;
    logic [$clog2(ETH_HOLD_CLOCKS+1)-1:0] eth_hold_left;
    logic [$clog2(PHY_RESET_CLOCKS+1)-1:0] phy_hold_left;
    logic [$clog2(RELOAD_DELAY+RELOAD_PULSE+1)-1:0] reload_left;
    logic [31:0] scratch;

    assign hold = {eth_hold_left != '0, hold_bits};

    always_ff @(posedge clk) begin
        if (rst) begin
            eth_reset_n <= 1'b0;
            fpga_reload_n <= 1'b1;
        end else begin
            eth_reset_n <= phy_hold_left == '0;
            fpga_reload_n <= !(reload_left != '0 && reload_left <= RELOAD_PULSE[$bits(reload_left)-1:0]);
        end
    end

    // Registers 0x000 to 0x030 form one table, read through a single
    // multiplexer on address bits 5:2. Offset 0x01C is not used.
    logic [31:0] table_value [16];
    logic        in_table;

    assign table_value[0] = IDENT;
    assign table_value[1] = VERSION;
    assign table_value[2] = scratch;
    assign table_value[3] = {26'd0, phy_hold_left != '0, eth_hold_left != '0, hold_bits};
    assign table_value[4] = {23'd0, !eth_reset_n, 2'd0, in_reset};
    assign table_value[5] = {21'd0, pll_locked, 2'd0, clock_active};
    assign table_value[6] = 32'(led);
    assign table_value[7] = '0;
    assign table_value[8] = {29'd0, flash_refused, flash_busy, flash_select};
    assign table_value[9] = {24'd0, flash_read[31:24]};
    assign table_value[10] = flash_read;
    assign table_value[11] = {8'd0, PRIMARY_SIZE};
    assign table_value[12] = {31'd0, reload_left != '0};
    assign table_value[13] = '0;
    assign table_value[14] = '0;
    assign table_value[15] = '0;
    assign in_table = rb_addr[11:6] == '0 && rb_addr[5:2] <= 4'd12 && rb_addr[5:2] != 4'd7
                      && rb_addr[1:0] == '0;

    // register access, answered one cycle later or when the flash byte is out
    logic        flash_wait;
    logic        pending;
    logic [31:0] read_value;
    logic        read_error;
    logic        read_counter;

    always_ff @(posedge clk) begin
        rb_ack <= 1'b0;
        flash_write <= 1'b0;

        if (rst) begin
            hold_bits <= '0;
            eth_hold_left <= '0;
            phy_hold_left <= $bits(phy_hold_left)'(PHY_RESET_CLOCKS);
            reload_left <= '0;
            scratch <= '0;
            led <= '0;
            flash_select <= 1'b0;
            flash_wait <= 1'b0;
            pending <= 1'b0;
        end else begin
            if (eth_hold_left != '0)
                eth_hold_left <= eth_hold_left - 1'b1;
            if (phy_hold_left != '0)
                phy_hold_left <= phy_hold_left - 1'b1;
            if (reload_left != '0)
                reload_left <= reload_left - 1'b1;

            pending <= rb_req && !(rb_we && (rb_addr == 12'h024 || rb_addr == 12'h028));
            read_error <= 1'b0;
            read_counter <= is_counter;

            if (rb_req) begin
                read_value <= table_value[rb_addr[5:2]];
                read_error <= !in_table && !is_counter;

                if (rb_we) begin
                    case (rb_addr)
                        12'h008: scratch <= rb_wdata;
                        12'h00C: begin
                            hold_bits <= rb_wdata[3:0];
                            if (rb_wdata[ETH])
                                eth_hold_left <= $bits(eth_hold_left)'(ETH_HOLD_CLOCKS);
                            if (rb_wdata[PHY])
                                phy_hold_left <= $bits(phy_hold_left)'(PHY_RESET_CLOCKS);
                        end
                        12'h018: led <= rb_wdata[LEDS-1:0];
                        12'h020: flash_select <= rb_wdata[0];
                        12'h024, 12'h028: begin
                            flash_write <= 1'b1;
                            flash_bytes <= rb_addr == 12'h024 ? 3'd1 : 3'd4;
                            flash_data <= rb_wdata;
                            flash_wait <= 1'b1;
                        end
                        12'h030: begin
                            if (rb_wdata == RELOAD_KEY && reload_left == '0)
                                reload_left <= $bits(reload_left)'(RELOAD_DELAY + RELOAD_PULSE);
                        end
                        default: ;
                    endcase
                end
            end

            if (pending || (flash_wait && !flash_write && !flash_busy)) begin
                flash_wait <= 1'b0;
                rb_ack <= 1'b1;
                rb_err <= pending && read_error;
                rb_rdata <= read_counter && pending ? counter_value : read_value;
            end
        end
    end

endmodule
