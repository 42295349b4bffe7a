// HyperRAM controller registers

module hyperram_regs #(
    parameter int CONTROLLERS = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        rb_req,
    input  logic        rb_we,
    input  logic [11:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    // configuration, per controller
    output logic [16*CONTROLLERS-1:0] cr0,
    output logic [4*CONTROLLERS-1:0]  recovery,
    output logic [3*CONTROLLERS-1:0]  read_base,
    output logic [8*CONTROLLERS-1:0]  max_beats,
    output logic [10*CONTROLLERS-1:0] cs_low_limit,
    output logic [8*CONTROLLERS-1:0]  eye_min,
    output logic [8*CONTROLLERS-1:0]  edge_min,
    output logic [CONTROLLERS-1:0]    train_request,
    output logic [CONTROLLERS-1:0]    cs_low_max_clear,

    // status, per controller
    input  logic [CONTROLLERS-1:0]    powered,
    input  logic [CONTROLLERS-1:0]    ready,
    input  logic [CONTROLLERS-1:0]    training,
    input  logic [CONTROLLERS-1:0]    failed,
    input  logic [CONTROLLERS-1:0]    port_in_reset,
    input  logic [7*CONTROLLERS-1:0]  delay,
    input  logic [3*CONTROLLERS-1:0]  capture_offset,
    input  logic [7*CONTROLLERS-1:0]  shared_start,
    input  logic [8*CONTROLLERS-1:0]  shared_width,
    input  logic [7*CONTROLLERS-1:0]  eye_start,
    input  logic [3*CONTROLLERS-1:0]  eye_offset,
    input  logic [8*CONTROLLERS-1:0]  eye_width,
    input  logic [10*CONTROLLERS-1:0] cs_low_max,
    input  logic [CONTROLLERS-1:0]    read_started,
    input  logic [CONTROLLERS-1:0]    write_started,
    input  logic [CONTROLLERS-1:0]    limit_hit,
    input  logic [CONTROLLERS-1:0]    strobe_error,
    input  logic [CONTROLLERS-1:0]    protocol_error
);

    // Take each request into registers beside the window first, because the
    // port stage sits in the middle of the die and the window's LUT RAMs and
    // counters beside the controllers' status.
    logic        req, we;
    logic [11:0] addr;
    logic [31:0] wdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            req <= 1'b0;
        else
            req <= rb_req;
    end

    always_ff @(posedge clk) begin
        we <= rb_we;
        addr <= rb_addr;
        wdata <= rb_wdata;
    end

    localparam logic [7:0] STATUS = 8'h00;
    localparam logic [7:0] CONTROL = 8'h04;
    localparam logic [7:0] TRAINING = 8'h08;
    localparam logic [7:0] EYE = 8'h0C;
    localparam logic [7:0] CONFIG = 8'h10;
    localparam logic [7:0] TIMING = 8'h14;
    localparam logic [7:0] LIMITS = 8'h18;
    localparam logic [7:0] CS_LOW_MAX = 8'h1C;
    localparam logic [7:0] TRANSFERS = 8'h20;
    localparam logic [7:0] ERRORS = 8'h24;

    logic [2:0] index;
    logic [7:0] offset;
    logic       in_range;

    assign index = addr[10:8];
    assign offset = addr[7:0];
    assign in_range = !addr[11] && (32'(index) < CONTROLLERS) && (offset[1:0] == 2'b00) &&
                      (offset <= ERRORS);

    // Unpack the status, so that the read selects from arrays
    logic [7:0]  status_bits [CONTROLLERS];
    logic [31:0] training_word [CONTROLLERS];
    logic [31:0] eye_word [CONTROLLERS];
    logic [9:0]  cs_low_max_word [CONTROLLERS];

    always_comb begin
        for (int k = 0; k < CONTROLLERS; k++) begin
            status_bits[k] = {3'd0, powered[k], port_in_reset[k], failed[k], training[k], ready[k]};
            training_word[k] = {shared_width[8*k +: 8], 1'b0, shared_start[7*k +: 7],
                                5'd0, capture_offset[3*k +: 3], 1'b0, delay[7*k +: 7]};
            eye_word[k] = {8'd0, eye_width[8*k +: 8], 5'd0, eye_offset[3*k +: 3], 1'b0, eye_start[7*k +: 7]};
            cs_low_max_word[k] = cs_low_max[10*k +: 10];
        end
    end

    // Settings as stored, with the limits applied
    logic [7:0]  max_beats_in;
    logic [9:0]  cs_low_limit_in;
    logic [14:0] timing_in;
    logic [25:0] limits_in;

    assign max_beats_in = (wdata[23:16] == '0) ? 8'd1 : wdata[23:16];
    assign cs_low_limit_in = (wdata[9:0] < 10'd64) ? 10'd64 : wdata[9:0];
    assign timing_in = {max_beats_in, wdata[10:8], wdata[3:0]};
    assign limits_in = {wdata[31:24], wdata[23:16], cs_low_limit_in};

    // The settings are read back from LUT RAM copies, which are cheaper than
    // a multiplexer over every controller's flip-flops. A copy that has not
    // been written since the reset reads as the reset value.
    logic [15:0] config_copy [8];
    logic [14:0] timing_copy [8];
    logic [25:0] limits_copy [8];
    logic [7:0]  config_written, timing_written, limits_written;
    logic [15:0] config_read;
    logic [14:0] timing_read;
    logic [25:0] limits_read;
    logic        write_config, write_timing, write_limits;

    assign write_config = req && we && in_range && offset == CONFIG;
    assign write_timing = req && we && in_range && offset == TIMING;
    assign write_limits = req && we && in_range && offset == LIMITS;

    always_ff @(posedge clk) begin
        if (write_config)
            config_copy[index] <= wdata[15:0];
        if (write_timing)
            timing_copy[index] <= timing_in;
        if (write_limits)
            limits_copy[index] <= limits_in;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            config_written <= '0;
            timing_written <= '0;
            limits_written <= '0;
        end else begin
            if (write_config)
                config_written[index] <= 1'b1;
            if (write_timing)
                timing_written[index] <= 1'b1;
            if (write_limits)
                limits_written[index] <= 1'b1;
        end
    end

    assign config_read = config_written[index] ? config_copy[index] : 16'h8F1F;
    assign timing_read = timing_written[index] ? timing_copy[index] : {8'd128, 3'd3, 4'd6};
    assign limits_read = limits_written[index] ? limits_copy[index] : {8'd10, 8'd20, 10'd590};

    // Event counters live in LUT RAM, one entry per controller:
    // {protocol[7:0], strobe[7:0], splits[7:0], writes[15:0], reads[15:0]}.
    // Events wait in small pending counts until their controller is visited.
    // The sweep visits one controller a clock, and a register access visits
    // the addressed one instead, so a read sees every event up to the clock
    // before it, as a set of flip-flop counters would. With register accesses
    // at most every other clock a controller is visited within 16 clocks.
    // Starts and splits are at least 22 clocks apart, so one pending bit
    // holds them, while strobe and protocol errors get wider counts. An
    // assertion checks that no pending count overflows.
    localparam int COUNT_BITS = 56;

    logic [COUNT_BITS-1:0] count_ram [8];
    logic [7:0]    count_valid;
    logic [2:0]    sweep, visit;
    logic [COUNT_BITS-1:0] stored, updated, written;

    logic       pend_reads [CONTROLLERS];
    logic       pend_writes [CONTROLLERS];
    logic       pend_splits [CONTROLLERS];
    logic [4:0] pend_strobe [CONTROLLERS];
    logic [3:0] pend_protocol [CONTROLLERS];

    assign visit = req ? index : sweep;
    assign stored = count_valid[visit] ? count_ram[visit] : '0;

    // Add the pending events of the visited controller
    function automatic logic [7:0] saturate(input logic [7:0] value, input logic [4:0] events);
        logic [8:0] sum;
        sum = {1'b0, value} + {4'd0, events};
        return sum[8] ? 8'hFF : sum[7:0];
    endfunction

    logic       visit_reads, visit_writes, visit_splits;
    logic [4:0] visit_strobe;
    logic [3:0] visit_protocol;

    always_comb begin
        visit_reads = '0;
        visit_writes = '0;
        visit_splits = '0;
        visit_strobe = '0;
        visit_protocol = '0;
        for (int k = 0; k < CONTROLLERS; k++) begin
            if (32'(visit) == k) begin
                visit_reads = pend_reads[k];
                visit_writes = pend_writes[k];
                visit_splits = pend_splits[k];
                visit_strobe = pend_strobe[k];
                visit_protocol = pend_protocol[k];
            end
        end
        updated[15:0] = stored[15:0] + {15'd0, visit_reads};
        updated[31:16] = stored[31:16] + {15'd0, visit_writes};
        updated[39:32] = saturate(stored[39:32], {4'd0, visit_splits});
        updated[47:40] = saturate(stored[47:40], visit_strobe);
        updated[55:48] = saturate(stored[55:48], {1'b0, visit_protocol});
    end

    // Take the host value of a written counter register
    logic write_transfers, write_errors;

    assign write_transfers = req && we && in_range && offset == TRANSFERS;
    assign write_errors = req && we && in_range && offset == ERRORS;
    assign written[31:0] = write_transfers ? wdata : updated[31:0];
    assign written[55:32] = write_errors ? wdata[23:0] : updated[55:32];

    always_ff @(posedge clk) begin
        count_ram[visit] <= written;
    end

    // Count events, the visited controller starting again from this clock's
    // events. A host write drops the events of its own clock.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep <= '0;
            count_valid <= '0;
            for (int k = 0; k < CONTROLLERS; k++) begin
                pend_reads[k] <= '0;
                pend_writes[k] <= '0;
                pend_splits[k] <= '0;
                pend_strobe[k] <= '0;
                pend_protocol[k] <= '0;
            end
        end else begin
            if (!req)
                sweep <= sweep + 1'b1;
            count_valid[visit] <= 1'b1;
            for (int k = 0; k < CONTROLLERS; k++) begin
                if (32'(visit) == k) begin
                    pend_reads[k] <= read_started[k] && !write_transfers;
                    pend_writes[k] <= write_started[k] && !write_transfers;
                    pend_splits[k] <= limit_hit[k] && !write_errors;
                    pend_strobe[k] <= {4'd0, strobe_error[k] && !write_errors};
                    pend_protocol[k] <= {3'd0, protocol_error[k] && !write_errors};
                end else begin
                    pend_reads[k] <= pend_reads[k] || read_started[k];
                    pend_writes[k] <= pend_writes[k] || write_started[k];
                    pend_splits[k] <= pend_splits[k] || limit_hit[k];
                    pend_strobe[k] <= pend_strobe[k] + {4'd0, strobe_error[k]};
                    pend_protocol[k] <= pend_protocol[k] + {3'd0, protocol_error[k]};
                end
            end
        end
    end

    // Take the addressed controller's fields into registers beside their
    // sources, one clock before the read data is chosen from them, because
    // the LUT RAM copies, the counters and the status lie far apart
    logic        read_req, read_in_range;
    logic [7:0]  read_offset, read_status;
    logic [31:0] read_training, read_eye;
    logic [15:0] read_config;
    logic [14:0] read_timing;
    logic [25:0] read_limits;
    logic [9:0]  read_cs_low_max;
    logic [COUNT_BITS-1:0] read_counts;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            read_req <= 1'b0;
        else
            read_req <= req;
    end

    always_ff @(posedge clk) begin
        read_in_range <= in_range;
        read_offset <= offset;
        read_status <= status_bits[index];
        read_training <= training_word[index];
        read_eye <= eye_word[index];
        read_config <= config_read;
        read_timing <= timing_read;
        read_limits <= limits_read;
        read_cs_low_max <= cs_low_max_word[index];
        read_counts <= updated;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_ack <= 1'b0;
            rb_err <= 1'b0;
            rb_rdata <= '0;
            train_request <= '0;
            cs_low_max_clear <= '0;
            for (int k = 0; k < CONTROLLERS; k++) begin
                cr0[16*k +: 16] <= 16'h8F1F;
                recovery[4*k +: 4] <= 4'd6;
                read_base[3*k +: 3] <= 3'd3;
                max_beats[8*k +: 8] <= 8'd128;
                cs_low_limit[10*k +: 10] <= 10'd590;
                eye_min[8*k +: 8] <= 8'd20;
                edge_min[8*k +: 8] <= 8'd10;
            end
        end else begin
            rb_ack <= read_req;
            rb_err <= read_req && !read_in_range;
            if (read_req) begin
                rb_rdata <= '0;
                if (read_in_range) begin
                    case (read_offset)
                        STATUS: rb_rdata <= {24'd0, read_status};
                        TRAINING: rb_rdata <= read_training;
                        EYE: rb_rdata <= read_eye;
                        CONFIG: rb_rdata <= {16'd0, read_config};
                        TIMING: rb_rdata <= {8'd0, read_timing[14:7], 5'd0, read_timing[6:4], 4'd0, read_timing[3:0]};
                        LIMITS: rb_rdata <= {read_limits[25:10], 6'd0, read_limits[9:0]};
                        CS_LOW_MAX: rb_rdata <= {22'd0, read_cs_low_max};
                        TRANSFERS: rb_rdata <= read_counts[31:0];
                        ERRORS: rb_rdata <= {8'd0, read_counts[55:32]};
                        default: rb_rdata <= '0;
                    endcase
                end
            end
            train_request <= '0;
            cs_low_max_clear <= '0;

            // Write
            for (int k = 0; k < CONTROLLERS; k++) begin
                if (req && we && in_range && 32'(index) == k) begin
                    case (offset)
                        CONTROL: train_request[k] <= wdata[0];
                        CONFIG: cr0[16*k +: 16] <= wdata[15:0];
                        TIMING: begin
                            recovery[4*k +: 4] <= wdata[3:0];
                            read_base[3*k +: 3] <= wdata[10:8];
                            max_beats[8*k +: 8] <= max_beats_in;
                        end
                        LIMITS: begin
                            cs_low_limit[10*k +: 10] <= cs_low_limit_in;
                            eye_min[8*k +: 8] <= wdata[23:16];
                            edge_min[8*k +: 8] <= wdata[31:24];
                        end
                        CS_LOW_MAX: cs_low_max_clear[k] <= 1'b1;
                        default: ;
                    endcase
                end
            end
        end
    end

`ifndef SYNTHESIS
    // A pending count must never wrap before its controller is visited. The
    // reset is taken as in the flip-flops, so lint sees one use of it, and
    // a four-state run does not check the unknown counts before it.
    always @(posedge clk or posedge rst) begin
        if (!rst) begin
            for (int k = 0; k < CONTROLLERS; k++) begin
                assert (!(read_started[k] && pend_reads[k]) && !(write_started[k] && pend_writes[k]) &&
                        !(limit_hit[k] && pend_splits[k]) && !(strobe_error[k] && &pend_strobe[k]) &&
                        !(protocol_error[k] && &pend_protocol[k]))
                    else $error("hyperram_regs: pending count of controller %0d overflows", k);
            end
        end
    end
`endif

endmodule
