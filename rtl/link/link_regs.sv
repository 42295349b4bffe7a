// Link window registers

module link_regs #(
    parameter int LANES = 9
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  window_rst,
    input  logic                  receiver_in_reset,

    input  logic                  rb_req,
    input  logic                  rb_we,
    input  logic [11:0]           rb_addr,
    input  logic [31:0]           rb_wdata,
    output logic                  rb_ack,
    output logic [31:0]           rb_rdata,
    output logic                  rb_err,

    // control
    output logic                  enable,
    output logic                  retrain,
    output logic [6:0]            crc_limit,

    // receiver status
    input  logic                  aligned,
    input  logic                  locked,
    input  logic                  train_failed,
    input  logic [3:0]            train_state,
    input  logic                  swath_open,
    input  logic [6:0]            crc_window,
    input  logic [31:0]           last_line,
    input  logic [LANES-1:0][1:0] lane_slip,
    input  logic [LANES-1:0][2:0] lane_delay,
    input  logic [LANES-1:0][3:0] lane_skew,

    // eye width and tap of one lane, kept by the training
    output logic [3:0]            lane_read,
    input  logic [14:0]           lane_result,

    // counter events
    input  logic                  event_line,
    input  logic                  event_crc_fail,
    input  logic                  event_dropped,
    input  logic                  event_swath,
    input  logic [7:0]            event_missing
);

    localparam logic [9:0] CONTROL   = 10'h000;
    localparam logic [9:0] STATUS    = 10'h001;
    localparam logic [9:0] LAST_LINE = 10'h002;
    localparam logic [9:0] LANE_BASE = 10'h004;
    localparam logic [9:0] LINES     = 10'h010;
    localparam logic [15:0] LANE_INDEXES = 16'(((1 << LANES) - 1) << LANE_BASE);

    // counters by their place in the counter RAM
    localparam int COUNT_LINES = 0;
    localparam int COUNT_CRC_FAILS = 1;
    localparam int COUNT_MISSING = 2;
    localparam int COUNT_DROPPED = 3;
    localparam int COUNT_SWATHS = 4;

    logic [9:0] index;
    logic       in_reset;

    assign index = rb_addr[11:2];

    // see the receiver reset as a plain level
    sync_bit #(.RESET_VALUE(1'b1)) reset_seen (
        .clk(clk), .rst(rst), .d(receiver_in_reset), .q(in_reset)
    );

    // A write takes effect in the clock of its answer, so that the register
    // crossing records the answer at the same edge and no later stop or
    // reset can separate them.
    logic       write;
    logic       pending;
    logic       pending_we;
    logic [9:0] pending_index;
    logic [31:0] pending_wdata;

    assign write = rb_ack && pending_we && !rb_err;

    // control register
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            enable <= 1'b1;
            retrain <= 1'b0;
            crc_limit <= 7'd4;
        end else begin
            if (write && pending_index == CONTROL) begin
                enable <= pending_wdata[0];
                crc_limit <= pending_wdata[14:8];
            end
            if (write && pending_index == CONTROL && pending_wdata[1])
                retrain <= 1'b1;
            else if (in_reset)
                retrain <= 1'b0;
        end
    end

    // The five counters live in LUT RAM. An event waits as a flag, and one
    // adder serves the flags a counter at a time while no bus access uses
    // the RAM, reading it in one clock and writing it back in the next, so
    // a counter is up to date at most ten clocks after its line. A bus
    // write to a counter drops its waiting update, the one of that clock
    // included, and takes the write port from an update of another counter,
    // which then runs again.
    logic [31:0] counter_ram [8];
    logic [4:0]  waiting;
    logic [7:0]  missing_amount;
    logic [2:0]  update_slot, held_slot, ram_read, ram_write, clear_slot;
    logic        clearing, update_read, update_write, count_write, ram_we;
    logic [31:0] ram_data, ram_q, held_count;

    always_comb begin
        update_slot = 3'(COUNT_SWATHS);
        for (int k = COUNT_SWATHS; k >= 0; k--)
            if (waiting[k])
                update_slot = 3'(k);
    end

    assign count_write = write && pending_index[9:3] == LINES[9:3] && pending_index[2:0] <= 3'(COUNT_SWATHS);
    assign update_read = waiting != '0 && !rb_req && !pending && !rb_ack && !clearing && !update_write;
    assign ram_read = pending ? pending_index[2:0] : update_slot;
    assign ram_q = counter_ram[ram_read];
    assign ram_we = clearing || count_write || update_write;
    assign ram_write = clearing ? clear_slot : count_write ? pending_index[2:0] : held_slot;

    always_comb begin
        if (clearing)
            ram_data = '0;
        else if (count_write)
            ram_data = pending_wdata;
        else
            ram_data = held_count + (held_slot == 3'(COUNT_MISSING) ? 32'(missing_amount) : 32'd1);
    end

    always_ff @(posedge clk) begin
        if (ram_we)
            counter_ram[ram_write] <= ram_data;
        held_slot <= update_slot;
        held_count <= ram_q;
    end

    // The RAM has no reset, so the counters are cleared one a clock after
    // a ctrl reset, before the register crossing can bring an access.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            waiting <= '0;
            missing_amount <= '0;
            clear_slot <= '0;
            clearing <= 1'b1;
            update_write <= 1'b0;
        end else begin
            update_write <= update_read;
            if (update_write && !count_write)
                waiting[held_slot] <= 1'b0;
            if (event_line)
                waiting[COUNT_LINES] <= 1'b1;
            if (event_crc_fail)
                waiting[COUNT_CRC_FAILS] <= 1'b1;
            if (event_missing != '0) begin
                waiting[COUNT_MISSING] <= 1'b1;
                missing_amount <= event_missing;
            end
            if (event_dropped)
                waiting[COUNT_DROPPED] <= 1'b1;
            if (event_swath)
                waiting[COUNT_SWATHS] <= 1'b1;
            for (int k = 0; k <= COUNT_SWATHS; k++)
                if (count_write && pending_index[2:0] == 3'(k))
                    waiting[k] <= 1'b0;
            if (clearing) begin
                clear_slot <= clear_slot + 1'b1;
                if (clear_slot == 3'(COUNT_SWATHS))
                    clearing <= 1'b0;
            end
        end
    end

    // read back over two clocks
    logic        pending_misaligned;
    logic [31:0] main_data, lane_data, count_data;
    logic        main_known, lane_known, count_known;
    logic [3:0]  lane_select;

    assign lane_select = pending_index[3:0] - LANE_BASE[3:0];
    assign lane_read = lane_select;

    // Pick a lane's slip, delay and skew in the request's clock, by the low
    // bits of the register index, to keep this mux apart from the last one.
    logic [8:0] lane_fields [16];
    logic [8:0] lane_bits;

    always_comb begin
        for (int k = 0; k < 16; k++)
            lane_fields[k] = '0;
        for (int lane = 0; lane < LANES; lane++)
            lane_fields[lane + int'(LANE_BASE)] = {lane_skew[lane], lane_delay[lane], lane_slip[lane]};
    end

    always_ff @(posedge clk) begin
        lane_bits <= lane_fields[index[3:0]];
    end

    always_comb begin
        main_data = '0;
        main_known = 1'b1;
        case (pending_index)
            CONTROL:   main_data = {17'd0, crc_limit, 6'd0, retrain, enable};
            STATUS:    main_data = {15'd0, in_reset, 1'b0, crc_window, train_state,
                                    swath_open, train_failed, locked, aligned};
            LAST_LINE: main_data = last_line;
            default:   main_known = 1'b0;
        endcase
    end

    always_comb begin
        lane_known = pending_index[9:4] == '0 && LANE_INDEXES[pending_index[3:0]];
        lane_data = {lane_result[14:7], 4'd0, 4'd0, 1'b0, 3'd0, 2'd0, 2'd0, 1'b0, lane_result[6:0]};
        {lane_data[19:16], lane_data[14:12], lane_data[9:8]} = lane_bits;
    end

    // 16-bit counters read bits 15:0
    assign count_known = pending_index[9:3] == LINES[9:3] && pending_index[2:0] <= 3'(COUNT_SWATHS);
    assign count_data = {pending_index[2:0] == 3'(COUNT_LINES) ? ram_q[31:16] : 16'd0, ram_q[15:0]};

    // The port's registers clear with the word window, as the crossing does.
    always_ff @(posedge clk or posedge window_rst) begin
        if (window_rst) begin
            pending <= 1'b0;
            pending_we <= 1'b0;
            pending_index <= '0;
            pending_misaligned <= 1'b0;
            pending_wdata <= '0;
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
        end else begin
            pending <= rb_req;
            if (rb_req) begin
                pending_we <= rb_we;
                pending_index <= index;
                pending_misaligned <= (rb_addr[1:0] != 2'd0);
                pending_wdata <= rb_wdata;
            end
            rb_ack <= pending;
            if (pending) begin
                rb_rdata <= pending_we ? pending_wdata
                          : lane_known ? lane_data
                          : count_known ? count_data
                          : main_data;
                rb_err <= !(main_known || lane_known || count_known) || pending_misaligned;
            end
        end
    end

`ifndef SYNTHESIS
    // hold the request fields until the write has taken effect
    always @(posedge clk)
        if (rb_req && (pending || rb_ack))
            $error("link_regs: request while the last one is unanswered");
`endif

endmodule
