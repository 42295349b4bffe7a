// Registers of the eth window

module eth_regs #(
    parameter int COUNTERS = 16
) (
    input  logic                     clk,
    input  logic                     rst,

    // register port
    input  logic                     rb_req,
    input  logic                     rb_we,
    input  logic [11:0]              rb_addr,
    input  logic [31:0]              rb_wdata,
    output logic                     rb_ack,
    output logic [31:0]              rb_rdata,
    output logic                     rb_err,

    // settings
    output logic [47:0]              engine_mac,
    output logic [31:0]              engine_ip,
    output logic                     address_write,
    output logic [15:0]              timeout_us,

    // status
    input  logic                     host_valid,
    input  logic [47:0]              host_mac,
    input  logic [31:0]              host_ip,
    input  logic                     log_valid,
    input  logic [31:0]              log_start,
    input  logic [31:0]              log_end,
    input  logic [31:0]              log_next,
    input  logic [31:0]              acked,
    input  logic [31:0]              send_next,
    input  logic [31:0]              sent_top,
    input  logic [COUNTERS-1:0]      events,
    input  logic                     refused_event,

    // receive data delay
    output logic                     delay_load_n,
    output logic                     delay_move,
    output logic                     delay_direction,

    // MDIO
    output logic                     mdc,
    output logic                     mdio_out,
    output logic                     mdio_enable,
    input  logic                     mdio_in
);

    // Take each request into registers beside the window first, because the
    // port stage and the window's counter bank lie apart. The ack follows a
    // clock later.
    logic        req, we;
    logic [11:0] addr;
    logic [31:0] wdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            req <= 1'b0;
        else
            req <= rb_req;
    end

    localparam logic [47:0] DEFAULT_MAC = 48'h02_00_00_00_00_01;
    localparam logic [31:0] DEFAULT_IP = {8'd192, 8'd168, 8'd10, 8'd2};
    localparam logic [11:0] COUNTER_BASE = 12'h040;

    // Decode the counter access with the address, so that the counter bank's
    // visit decision starts from a register.
    logic        is_counter;
    logic [3:0]  counter_index;

    always_ff @(posedge clk) begin
        we <= rb_we;
        addr <= rb_addr;
        wdata <= rb_wdata;
        is_counter <= rb_addr >= COUNTER_BASE && rb_addr < COUNTER_BASE + 12'(4 * COUNTERS) && rb_addr[1:0] == '0;
        counter_index <= 4'(rb_addr[11:2] - COUNTER_BASE[11:2]);
    end

    // counters, cleared or set by a write
    logic [31:0] counter_value;

    counter_bank #(.COUNTERS(COUNTERS)) bank (
        .clk       (clk),
        .rst       (rst),
        .events    (events),
        .access    (req && is_counter),
        .write     (we),
        .index     (counter_index),
        .write_data(wdata),
        .read_data (counter_value)
    );

    // MDIO commands
    logic        mdio_busy;
    logic [15:0] mdio_read_data;
    logic        mdio_start;

    assign mdio_start = req && we && addr == 12'h010 && !mdio_busy;

    // Give the MDIO master a reset copy of its own, a clock late, because the
    // window's reset reaches its shift register across the host link. A
    // request reaches the master at least two clocks after the reset ends.
    (* keep *) logic mdio_rst;

    (* keep *) always_ff @(posedge clk)
        mdio_rst <= rst;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (mdio_start && mdio_rst)
            $error("MDIO command while the MDIO master is in reset");
`endif

    mdio_master mdio (
        .clk         (clk),
        .rst         (mdio_rst),
        .start       (mdio_start),
        .read        (wdata[10]),
        .phy         (wdata[9:5]),
        .phy_register(wdata[4:0]),
        .write_data  (wdata[31:16]),
        .busy        (mdio_busy),
        .read_data   (mdio_read_data),
        .mdc         (mdc),
        .mdio_out    (mdio_out),
        .mdio_enable (mdio_enable),
        .mdio_in     (mdio_in)
    );

    // Step the receive delay one tap at a time towards the target. MOVE
    // stays high and low for eight clocks each, slow enough for the delay
    // cell, which takes its controls without a clock.
    logic [6:0] delay_target;
    logic [6:0] delay_taps;
    logic [3:0] delay_phase;
    logic       delay_loaded;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_taps <= '0;
            delay_phase <= '0;
            delay_loaded <= 1'b0;
            delay_load_n <= 1'b0;
            delay_move <= 1'b0;
            delay_direction <= 1'b0;
        end else if (!delay_loaded) begin
            delay_phase <= delay_phase + 1'b1;
            if (delay_phase == 4'd15) begin
                delay_loaded <= 1'b1;
                delay_load_n <= 1'b1;
            end
        end else if (delay_phase != '0 || delay_taps != delay_target) begin
            delay_phase <= delay_phase + 1'b1;
            if (delay_phase == '0)
                delay_direction <= delay_target < delay_taps;
            delay_move <= delay_phase >= 4'd4 && delay_phase < 4'd12;
            if (delay_phase == 4'd15)
                delay_taps <= delay_direction ? delay_taps - 1'b1 : delay_taps + 1'b1;
        end
    end

    // Registers 0x000 to 0x038 form one table, so a read is a single
    // multiplexer on address bits 5:2.
    logic [31:0] table_value [16];
    logic        in_table;

    assign table_value[0] = {16'd0, engine_mac[47:32]};
    assign table_value[1] = engine_mac[31:0];
    assign table_value[2] = engine_ip;
    assign table_value[3] = {16'd0, timeout_us};
    assign table_value[4] = {mdio_busy, 15'd0, mdio_read_data};
    assign table_value[5] = {16'd0, host_mac[47:32]};
    assign table_value[6] = host_mac[31:0];
    assign table_value[7] = host_ip;
    assign table_value[8] = {30'd0, log_valid, host_valid};
    assign table_value[9] = log_end;
    assign table_value[10] = log_start;
    assign table_value[11] = acked;
    assign table_value[12] = send_next;
    assign table_value[13] = sent_top;
    assign table_value[14] = {17'd0, delay_taps, 1'b0, delay_target};
    assign table_value[15] = '0;
    assign in_table = addr[11:6] == '0 && addr[5:2] != 4'd15 && addr[1:0] == '0;

    // LOG_NEXT and the refusal count sit above the counter bank
    logic [31:0] refusals;
    logic        in_upper;
    logic        refusal_write;

    assign in_upper = addr[11:3] == 9'h010 && addr[1:0] == '0;
    assign refusal_write = req && we && addr == 12'h084;

    always_ff @(posedge clk) begin
        if (rst)
            refusals <= '0;
        else if (refusal_write)
            refusals <= wdata;
        else if (refused_event)
            refusals <= refusals + 1'b1;
    end

    // Decode in the request cycle, answer one cycle later. The table is
    // read as two halves of eight in the request cycle, the upper pair
    // taking the place of the upper half, and the half or the counter is
    // chosen in the answer cycle.
    logic        pending;
    logic [31:0] read_low;
    logic [31:0] read_high;
    logic        read_from_high;
    logic        read_error;
    logic        read_counter;

    always_ff @(posedge clk) begin
        rb_ack <= 1'b0;
        address_write <= 1'b0;

        if (rst) begin
            engine_mac <= DEFAULT_MAC;
            engine_ip <= DEFAULT_IP;
            timeout_us <= 16'd1000;
            delay_target <= '0;
            pending <= 1'b0;
        end else begin
            pending <= req;
            read_error <= 1'b0;
            read_counter <= is_counter;

            if (req) begin
                read_low <= table_value[{1'b0, addr[4:2]}];
                read_high <= in_upper ? (addr[2] ? refusals : log_next) : table_value[{1'b1, addr[4:2]}];
                read_from_high <= addr[5] || in_upper;
                read_error <= !in_table && !is_counter && !in_upper;

                if (we) begin
                    case (addr)
                        12'h000: engine_mac[47:32] <= wdata[15:0];
                        12'h004: engine_mac[31:0] <= wdata;
                        12'h008: engine_ip <= wdata;
                        12'h00C: timeout_us <= wdata[15:0] == '0 ? 16'd1 : wdata[15:0];
                        12'h038: delay_target <= wdata[6:0];
                        default: ;
                    endcase
                    if (addr <= 12'h008)
                        address_write <= 1'b1;
                end
            end

            if (pending) begin
                rb_ack <= 1'b1;
                rb_err <= read_error;
                rb_rdata <= read_counter ? counter_value : read_from_high ? read_high : read_low;
            end
        end
    end

endmodule
