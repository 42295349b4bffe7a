// Eight HyperRAM controllers on six buses

module hyperram_top #(
    parameter int RESET_CLOCKS = 150,
    parameter int WAIT_CLOCKS = 22_500,
    parameter int INPUT_STAGES = 0
) (
    input  logic         mem_clk,
    input  logic         mem90_clk,
    input  logic         mem_rst,
    input  logic         mem_rst_req,
    input  logic         px_clk,
    input  logic         px_rst_req,

    // px side of controllers 0 to 7
    input  logic [7:0]   cmd_valid,
    output logic [7:0]   cmd_ready,
    input  logic [7:0]   cmd_write,
    input  logic [7:0]   cmd_reverse,
    input  logic [191:0] cmd_address,
    input  logic [63:0]  cmd_beats,
    input  logic [47:0]  cmd_row_beats,
    input  logic [63:0]  cmd_tag,

    input  logic [7:0]   wr_valid,
    output logic [7:0]   wr_ready,
    input  logic [255:0] wr_data,

    output logic [7:0]   test_valid,
    input  logic [7:0]   test_ready,
    output logic [255:0] test_data,
    output logic [63:0]  test_tag,
    output logic [7:0]   test_last,

    output logic [7:0]   earlier_valid,
    input  logic [7:0]   earlier_ready,
    output logic [255:0] earlier_data,
    output logic [63:0]  earlier_tag,
    output logic [7:0]   earlier_last,

    output logic [7:0]   other_valid,
    input  logic [7:0]   other_ready,
    output logic [255:0] other_data,
    output logic [63:0]  other_tag,
    output logic [7:0]   other_last,
    output logic [7:0]   other_write,

    // every controller trained and serving, mem domain
    output logic         serving,

    // register port, mem domain
    input  logic         rb_req,
    input  logic         rb_we,
    input  logic [11:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,
    output logic         rb_err,

    // top buses 0 to 3
    output logic [3:0]   hr_ck,
    output logic [3:0]   hr_ck_n,
    output logic [3:0]   hr_cs_n,
    inout  wire  [3:0]   hr_rwds,
    inout  wire  [31:0]  hr_dq,
    output logic         hr_reset_top_n,
    output logic         hr_reset_bot_n,

    // bottom buses 4 and 5
    output logic         hb_ck,
    output logic         hb_ck_n,
    output logic [3:0]   hb_cs_n,
    inout  wire  [1:0]   hb_rwds,
    inout  wire  [15:0]  hb_dq
);

    localparam int BUSES = 6;

    // Pin reset sequence. A mem reset first drains every bus: transactions
    // end at their next beat boundary, CS# rises and stays high, CK stops.
    // Only then do the sequencers, PHYs and RESET# see the reset. mem_rst
    // asserts asynchronously, so it is synchronized again here. If the mem
    // clock stops, the pins hold until it runs again.
    typedef enum logic [1:0] {
        PINS_RUN,
        PINS_DRAIN,
        PINS_RESET
    } pins_t;

    /* verilator lint_off PROCASSINIT */
    logic [1:0] stop_sync = '1;
    pins_t      pins_state = PINS_RESET;
    logic       pins_rst = 1'b1;
    logic [2:0] quiet_count = '0;
    /* verilator lint_on PROCASSINIT */
    logic [BUSES-1:0] quiet;
    logic stop, drain, pins_enter, pins_leave;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge mem_clk)
        stop_sync <= {stop_sync[0], mem_rst};
    /* verilator lint_on SYNCASYNCNET */

    assign stop = stop_sync[1];
    assign drain = (pins_state == PINS_DRAIN);
    assign pins_enter = drain && quiet_count == 3'd7;
    assign pins_leave = pins_state != PINS_RUN && !drain && !stop;

    // Hold CS# high for eight clocks before RESET# falls
    always_ff @(posedge mem_clk) begin
        case (pins_state)
            PINS_RUN: begin
                quiet_count <= '0;
                if (stop)
                    pins_state <= PINS_DRAIN;
            end
            PINS_DRAIN: begin
                quiet_count <= (&quiet) ? quiet_count + 1'b1 : '0;
                if (quiet_count == 3'd7)
                    pins_state <= PINS_RESET;
            end
            default: begin
                if (!stop)
                    pins_state <= PINS_RUN;
            end
        endcase

        if (pins_enter)
            pins_rst <= 1'b1;
        else if (pins_leave)
            pins_rst <= 1'b0;
    end

    // RESET# of all eight devices
    logic reset_n, powered;

    hyperram_power #(
        .RESET_CLOCKS(RESET_CLOCKS),
        .WAIT_CLOCKS (WAIT_CLOCKS)
    ) power (
        .clk    (mem_clk),
        .rst    (pins_rst),
        .reset_n(reset_n),
        .powered(powered)
    );

    assign hr_reset_top_n = reset_n;
    assign hr_reset_bot_n = reset_n;

    // Configuration and status, per controller
    logic [127:0] cr0;
    logic [31:0]  recovery;
    logic [23:0]  read_base;
    logic [63:0]  max_beats;
    logic [79:0]  cs_low_limit;
    logic [63:0]  eye_min, edge_min;
    logic [7:0]   train_request, cs_low_max_clear;
    logic [7:0]   ready, training, failed, port_in_reset;
    logic [55:0]  delay, shared_start, eye_start;
    logic [63:0]  shared_width, eye_width;
    logic [23:0]  capture_offset, eye_offset;
    logic [79:0]  cs_low_max;
    logic [7:0]   read_started, write_started, limit_hit, strobe_error, protocol_error;

    hyperram_regs #(.CONTROLLERS(8)) registers (
        .clk             (mem_clk),
        .rst             (mem_rst),
        .rb_req          (rb_req),
        .rb_we           (rb_we),
        .rb_addr         (rb_addr),
        .rb_wdata        (rb_wdata),
        .rb_ack          (rb_ack),
        .rb_rdata        (rb_rdata),
        .rb_err          (rb_err),
        .cr0             (cr0),
        .recovery        (recovery),
        .read_base       (read_base),
        .max_beats       (max_beats),
        .cs_low_limit    (cs_low_limit),
        .eye_min         (eye_min),
        .edge_min        (edge_min),
        .train_request   (train_request),
        .cs_low_max_clear(cs_low_max_clear),
        .powered         ({8{powered}}),
        .ready           (ready),
        .training        (training),
        .failed          (failed),
        .port_in_reset   (port_in_reset),
        .delay           (delay),
        .capture_offset  (capture_offset),
        .shared_start    (shared_start),
        .shared_width    (shared_width),
        .eye_start       (eye_start),
        .eye_offset      (eye_offset),
        .eye_width       (eye_width),
        .cs_low_max      (cs_low_max),
        .read_started    (read_started),
        .write_started   (write_started),
        .limit_hit       (limit_hit),
        .strobe_error    (strobe_error),
        .protocol_error  (protocol_error)
    );

    // Buses and their CK enables
    logic [BUSES-1:0] ck_on;

    for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
        // Controllers of this bus and the one whose bus settings apply
        localparam int DEVICES = (bus < 4) ? 1 : 2;
        localparam int FIRST = (bus < 4) ? bus : 4 + 2*(bus - 4);
        localparam logic [23:0] PATTERN = (bus < 4) ? 24'd174 : 24'd164;

        logic       bus_ready, bus_training, bus_failed;
        logic [6:0] bus_delay, bus_shared_start;
        logic [7:0] bus_shared_width;
        logic [9:0] bus_cs_low_max;
        logic [DEVICES-1:0] cs_n;

        // Give each bus its own copies of the pin and unit resets, because
        // one register for all six buses spans the die from edge to edge
        /* verilator lint_off PROCASSINIT */
        logic bus_pins_rst = 1'b1;
        /* verilator lint_on PROCASSINIT */
        logic bus_unit_rst;

        (* keep *) always_ff @(posedge mem_clk) begin
            if (pins_enter)
                bus_pins_rst <= 1'b1;
            else if (pins_leave)
                bus_pins_rst <= 1'b0;
        end

        reset_sync bus_unit_sync (.clk(mem_clk), .rst_in(mem_rst || pins_state != PINS_RUN), .rst_out(bus_unit_rst));

        // The pads differ, so each side has its own instance
        if (bus < 4) begin : g_top_unit
            hyperram_unit #(
                .DEVICES        (DEVICES),
                .PATTERN_ADDRESS(PATTERN),
                .INPUT_STAGES   (INPUT_STAGES)
            ) unit (
                .px_clk          (px_clk),
                .px_rst_req      (px_rst_req),
                .cmd_valid       (cmd_valid[FIRST +: DEVICES]),
                .cmd_ready       (cmd_ready[FIRST +: DEVICES]),
                .cmd_write       (cmd_write[FIRST +: DEVICES]),
                .cmd_reverse     (cmd_reverse[FIRST +: DEVICES]),
                .cmd_address     (cmd_address[24*FIRST +: 24*DEVICES]),
                .cmd_beats       (cmd_beats[8*FIRST +: 8*DEVICES]),
                .cmd_row_beats   (cmd_row_beats[6*FIRST +: 6*DEVICES]),
                .cmd_tag         (cmd_tag[8*FIRST +: 8*DEVICES]),
                .wr_valid        (wr_valid[FIRST +: DEVICES]),
                .wr_ready        (wr_ready[FIRST +: DEVICES]),
                .wr_data         (wr_data[32*FIRST +: 32*DEVICES]),
                .test_valid      (test_valid[FIRST +: DEVICES]),
                .test_ready      (test_ready[FIRST +: DEVICES]),
                .test_data       (test_data[32*FIRST +: 32*DEVICES]),
                .test_tag        (test_tag[8*FIRST +: 8*DEVICES]),
                .test_last       (test_last[FIRST +: DEVICES]),
                .earlier_valid   (earlier_valid[FIRST +: DEVICES]),
                .earlier_ready   (earlier_ready[FIRST +: DEVICES]),
                .earlier_data    (earlier_data[32*FIRST +: 32*DEVICES]),
                .earlier_tag     (earlier_tag[8*FIRST +: 8*DEVICES]),
                .earlier_last    (earlier_last[FIRST +: DEVICES]),
                .other_valid     (other_valid[FIRST +: DEVICES]),
                .other_ready     (other_ready[FIRST +: DEVICES]),
                .other_data      (other_data[32*FIRST +: 32*DEVICES]),
                .other_tag       (other_tag[8*FIRST +: 8*DEVICES]),
                .other_last      (other_last[FIRST +: DEVICES]),
                .other_write     (other_write[FIRST +: DEVICES]),
                .mem_clk         (mem_clk),
                .mem_rst_req     (mem_rst_req),
                .mem_rst         (bus_unit_rst),
                .powered         (powered),
                .cr0             (cr0[16*FIRST +: 16*DEVICES]),
                .max_beats       (max_beats[8*FIRST +: 8*DEVICES]),
                .recovery        (recovery[4*FIRST +: 4]),
                .read_base       (read_base[3*FIRST +: 3]),
                .cs_low_limit    (cs_low_limit[10*FIRST +: 10]),
                .eye_min         (eye_min[8*FIRST +: 8]),
                .edge_min        (edge_min[8*FIRST +: 8]),
                .train_request   (|train_request[FIRST +: DEVICES]),
                .ready           (bus_ready),
                .training        (bus_training),
                .failed          (bus_failed),
                .delay           (bus_delay),
                .capture_offset  (capture_offset[3*FIRST +: 3*DEVICES]),
                .shared_start    (bus_shared_start),
                .shared_width    (bus_shared_width),
                .eye_start       (eye_start[7*FIRST +: 7*DEVICES]),
                .eye_width       (eye_width[8*FIRST +: 8*DEVICES]),
                .eye_offset      (eye_offset[3*FIRST +: 3*DEVICES]),
                .cs_low_max      (bus_cs_low_max),
                .cs_low_max_clear(|cs_low_max_clear[FIRST +: DEVICES]),
                .port_in_reset   (port_in_reset[FIRST +: DEVICES]),
                .read_started    (read_started[FIRST +: DEVICES]),
                .write_started   (write_started[FIRST +: DEVICES]),
                .protocol_error  (protocol_error[FIRST +: DEVICES]),
                .limit_hit       (limit_hit[FIRST +: DEVICES]),
                .strobe_error    (strobe_error[FIRST +: DEVICES]),
                .pins_rst        (bus_pins_rst),
                .drain           (drain),
                .quiet           (quiet[bus]),
                .ck_on           (ck_on[bus]),
                .pad_cs_n        (cs_n),
                .pad_dq          (hr_dq[8*bus +: 8]),
                .pad_rwds        (hr_rwds[bus])
            );
        end else begin : g_bottom_unit
            hyperram_unit #(
                .DEVICES        (DEVICES),
                .PATTERN_ADDRESS(PATTERN),
                .INPUT_STAGES   (INPUT_STAGES)
            ) unit (
                .px_clk          (px_clk),
                .px_rst_req      (px_rst_req),
                .cmd_valid       (cmd_valid[FIRST +: DEVICES]),
                .cmd_ready       (cmd_ready[FIRST +: DEVICES]),
                .cmd_write       (cmd_write[FIRST +: DEVICES]),
                .cmd_reverse     (cmd_reverse[FIRST +: DEVICES]),
                .cmd_address     (cmd_address[24*FIRST +: 24*DEVICES]),
                .cmd_beats       (cmd_beats[8*FIRST +: 8*DEVICES]),
                .cmd_row_beats   (cmd_row_beats[6*FIRST +: 6*DEVICES]),
                .cmd_tag         (cmd_tag[8*FIRST +: 8*DEVICES]),
                .wr_valid        (wr_valid[FIRST +: DEVICES]),
                .wr_ready        (wr_ready[FIRST +: DEVICES]),
                .wr_data         (wr_data[32*FIRST +: 32*DEVICES]),
                .test_valid      (test_valid[FIRST +: DEVICES]),
                .test_ready      (test_ready[FIRST +: DEVICES]),
                .test_data       (test_data[32*FIRST +: 32*DEVICES]),
                .test_tag        (test_tag[8*FIRST +: 8*DEVICES]),
                .test_last       (test_last[FIRST +: DEVICES]),
                .earlier_valid   (earlier_valid[FIRST +: DEVICES]),
                .earlier_ready   (earlier_ready[FIRST +: DEVICES]),
                .earlier_data    (earlier_data[32*FIRST +: 32*DEVICES]),
                .earlier_tag     (earlier_tag[8*FIRST +: 8*DEVICES]),
                .earlier_last    (earlier_last[FIRST +: DEVICES]),
                .other_valid     (other_valid[FIRST +: DEVICES]),
                .other_ready     (other_ready[FIRST +: DEVICES]),
                .other_data      (other_data[32*FIRST +: 32*DEVICES]),
                .other_tag       (other_tag[8*FIRST +: 8*DEVICES]),
                .other_last      (other_last[FIRST +: DEVICES]),
                .other_write     (other_write[FIRST +: DEVICES]),
                .mem_clk         (mem_clk),
                .mem_rst_req     (mem_rst_req),
                .mem_rst         (bus_unit_rst),
                .powered         (powered),
                .cr0             (cr0[16*FIRST +: 16*DEVICES]),
                .max_beats       (max_beats[8*FIRST +: 8*DEVICES]),
                .recovery        (recovery[4*FIRST +: 4]),
                .read_base       (read_base[3*FIRST +: 3]),
                .cs_low_limit    (cs_low_limit[10*FIRST +: 10]),
                .eye_min         (eye_min[8*FIRST +: 8]),
                .edge_min        (edge_min[8*FIRST +: 8]),
                .train_request   (|train_request[FIRST +: DEVICES]),
                .ready           (bus_ready),
                .training        (bus_training),
                .failed          (bus_failed),
                .delay           (bus_delay),
                .capture_offset  (capture_offset[3*FIRST +: 3*DEVICES]),
                .shared_start    (bus_shared_start),
                .shared_width    (bus_shared_width),
                .eye_start       (eye_start[7*FIRST +: 7*DEVICES]),
                .eye_width       (eye_width[8*FIRST +: 8*DEVICES]),
                .eye_offset      (eye_offset[3*FIRST +: 3*DEVICES]),
                .cs_low_max      (bus_cs_low_max),
                .cs_low_max_clear(|cs_low_max_clear[FIRST +: DEVICES]),
                .port_in_reset   (port_in_reset[FIRST +: DEVICES]),
                .read_started    (read_started[FIRST +: DEVICES]),
                .write_started   (write_started[FIRST +: DEVICES]),
                .protocol_error  (protocol_error[FIRST +: DEVICES]),
                .limit_hit       (limit_hit[FIRST +: DEVICES]),
                .strobe_error    (strobe_error[FIRST +: DEVICES]),
                .pins_rst        (bus_pins_rst),
                .drain           (drain),
                .quiet           (quiet[bus]),
                .ck_on           (ck_on[bus]),
                .pad_cs_n        (cs_n),
                .pad_dq          (hb_dq[8*(bus - 4) +: 8]),
                .pad_rwds        (hb_rwds[bus - 4])
            );
        end

        // Report the bus figures in every controller of the bus
        for (genvar d = 0; d < DEVICES; d++) begin : g_status
            assign ready[FIRST + d] = bus_ready;
            assign training[FIRST + d] = bus_training;
            assign failed[FIRST + d] = bus_failed;
            assign delay[7*(FIRST + d) +: 7] = bus_delay;
            assign shared_start[7*(FIRST + d) +: 7] = bus_shared_start;
            assign shared_width[8*(FIRST + d) +: 8] = bus_shared_width;
            assign cs_low_max[10*(FIRST + d) +: 10] = bus_cs_low_max;
        end

        if (bus < 4) begin : g_top
            assign hr_cs_n[bus] = cs_n[0];

            hyperram_clock_out clock_out (
                .mem90_clk(mem90_clk),
                .rst      (bus_pins_rst),
                .ck_on    (ck_on[bus]),
                .pad_ck   (hr_ck[bus]),
                .pad_ck_n (hr_ck_n[bus])
            );
        end else begin : g_bottom
            assign hb_cs_n[2*(bus - 4) +: 2] = cs_n;
        end
    end

    // The bottom buses share CK. Each keeps its own CS# edges clear of the
    // other's pulses, so the pulses of both simply add.
    hyperram_clock_out bottom_clock_out (
        .mem90_clk(mem90_clk),
        .rst      (pins_rst),
        .ck_on    (ck_on[4] | ck_on[5]),
        .pad_ck   (hb_ck),
        .pad_ck_n (hb_ck_n)
    );

    // flag every bus serving, from a flip-flop for the px crossing
    always_ff @(posedge mem_clk) begin
        if (mem_rst)
            serving <= 1'b0;
        else
            serving <= &(ready & ~training);
    end

    // Bus settings of controllers 5 and 7 are not used, the first controller
    // of a shared bus holds them
    logic unused_settings;
    assign unused_settings = ^{recovery[31:28], recovery[23:20], read_base[23:21], read_base[17:15],
                               cs_low_limit[79:70], cs_low_limit[59:50], eye_min[63:56], eye_min[47:40],
                               edge_min[63:56], edge_min[47:40]};

endmodule
