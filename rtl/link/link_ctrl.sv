// Link monitor, relock sequencer and head control

module link_ctrl #(
    parameter int CLOCKS_PER_US = 50,
    parameter int CLOCK_GOOD_US = 2,
    parameter int HEAD_SETTLE_US = 2,
    parameter int TRAIN_TIMEOUT_US = 120,
    parameter int LOCK_TIMEOUT_US = 16,
    parameter int HEAD_RESET_US = 10
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        word_hold,

    // word domain, unsynchronized
    input  logic        word_activity,
    input  logic        word_in_reset,
    input  logic        rx_enable,
    input  logic        rx_retrain,
    input  logic        rx_aligned,
    input  logic        rx_failed,
    input  logic        rx_locked,
    input  logic        rx_loss,
    input  logic [4:0]  rx_loss_cause,

    // word domain reset and link clocking
    output logic        word_rst_req,
    output logic        window_rst_req,
    output logic        clock_absent,
    output logic        eclk_stop,
    output logic        divider_rst,

    // head control pair
    output logic        head_ctrl,

    // registers readable while the word clock is stopped
    input  logic        ctrl_rb_req,
    input  logic        ctrl_rb_we,
    input  logic [11:0] ctrl_rb_addr,
    input  logic [31:0] ctrl_rb_wdata,
    output logic        ctrl_rb_ack,
    output logic [31:0] ctrl_rb_rdata,
    output logic        ctrl_rb_err
);

    localparam logic [7:0] HEAD_TRAIN = 8'h54;
    localparam logic [7:0] HEAD_NORMAL = 8'h4E;
    localparam logic [7:0] HEAD_RESET = 8'h52;

    // synchronize the word domain levels
    logic activity, in_reset, enable, retrain, aligned, failed, locked, loss;
    logic [4:0] loss_cause;

    sync_bit activity_sync (.clk(clk), .rst(rst), .d(word_activity), .q(activity));
    sync_bit #(.RESET_VALUE(1'b1)) reset_sync_bit (.clk(clk), .rst(rst), .d(word_in_reset), .q(in_reset));
    sync_bit #(.RESET_VALUE(1'b1)) enable_sync (.clk(clk), .rst(rst), .d(rx_enable), .q(enable));
    sync_bit retrain_sync (.clk(clk), .rst(rst), .d(rx_retrain), .q(retrain));
    sync_bit aligned_sync (.clk(clk), .rst(rst), .d(rx_aligned), .q(aligned));
    sync_bit failed_sync (.clk(clk), .rst(rst), .d(rx_failed), .q(failed));
    sync_bit locked_sync (.clk(clk), .rst(rst), .d(rx_locked), .q(locked));
    sync_bit loss_sync (.clk(clk), .rst(rst), .d(rx_loss), .q(loss));

    for (genvar i = 0; i < 5; i++) begin : g_cause
        sync_bit cause_sync (.clk(clk), .rst(rst), .d(rx_loss_cause[i]), .q(loss_cause[i]));
    end

    // count microseconds
    logic [$clog2(CLOCKS_PER_US)-1:0] prescale;
    logic tick;

    assign tick = (prescale == ($bits(prescale))'(CLOCKS_PER_US - 1));

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            prescale <= '0;
        else
            prescale <= tick ? '0 : prescale + 1'b1;
    end

    // The word clock is present while its divided toggle keeps changing.
    // One microsecond without a change is a loss.
    logic activity_seen;
    logic [$clog2(CLOCKS_PER_US+1)-1:0] silence;
    logic clock_present;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            activity_seen <= 1'b0;
            silence <= ($bits(silence))'(CLOCKS_PER_US);
        end else begin
            activity_seen <= activity;
            if (activity != activity_seen)
                silence <= '0;
            else if (silence != ($bits(silence))'(CLOCKS_PER_US))
                silence <= silence + 1'b1;
        end
    end

    assign clock_present = (silence != ($bits(silence))'(CLOCKS_PER_US));

    // Registered, because it asserts the word window's reset asynchronously
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            clock_absent <= 1'b1;
        else
            clock_absent <= !clock_present;
    end

    // head control UART, 1 Mbaud, one bit per microsecond tick
    logic       uart_start;
    logic [7:0] uart_byte;
    logic       uart_busy;
    logic [9:0] uart_shift;
    logic [3:0] uart_bits;

    // The eleventh tick ends the stop bit, so busy covers the whole frame.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            head_ctrl <= 1'b1;
            uart_shift <= '1;
            uart_bits <= '0;
        end else if (!uart_busy && uart_start) begin
            uart_shift <= {1'b1, uart_byte, 1'b0};
            uart_bits <= 4'd11;
        end else if (tick && uart_busy) begin
            head_ctrl <= uart_shift[0];
            uart_shift <= {1'b1, uart_shift[9:1]};
            uart_bits <= uart_bits - 1'b1;
        end
    end

    assign uart_busy = (uart_bits != '0);

    // relock sequencer
    typedef enum logic [3:0] {
        WAIT_CLOCK  = 4'd0,
        DDR_SYNC    = 4'd1,
        ASK_TRAIN   = 4'd2,
        HEAD_SETTLE = 4'd3,
        TRAIN       = 4'd4,
        ASK_NORMAL  = 4'd5,
        WAIT_LOCK   = 4'd6,
        LOCKED      = 4'd7,
        HEAD_RESTART = 4'd8,
        DISABLED    = 4'd9
    } state_t;

    localparam int CAUSE_CLOCK = 0;
    localparam int CAUSE_WORD = 1;
    localparam int CAUSE_RETRAIN = 6;
    localparam int CAUSE_TRAIN = 7;
    localparam int CAUSE_LOCK = 8;

    state_t      state;
    logic [3:0]  step;
    logic [7:0]  state_us;
    logic        uart_sent;
    logic [15:0] relock_us;
    logic [15:0] relock_last, relock_max;
    logic [8:0]  causes;
    logic [8:0]  cause_set;
    logic        count_loss;
    logic        count_relock;
    logic        count_head_reset;
    logic        relock_done;
    state_t      state_next;

    always_comb begin
        state_next = state;
        cause_set = '0;
        count_loss = 1'b0;
        count_relock = 1'b0;
        count_head_reset = 1'b0;
        uart_start = 1'b0;
        uart_byte = HEAD_TRAIN;

        case (state)
            // wait for a steady word clock
            WAIT_CLOCK: begin
                if (!enable)
                    state_next = DISABLED;
                else if (clock_present && state_us == 8'(CLOCK_GOOD_US))
                    state_next = DDR_SYNC;
            end

            // stop the edge clock, reset the divider and start both again
            DDR_SYNC: begin
                if (step == 4'd15)
                    state_next = ASK_TRAIN;
            end

            ASK_TRAIN: begin
                uart_start = !uart_sent;
                uart_byte = HEAD_TRAIN;
                if (uart_sent && !uart_busy)
                    state_next = HEAD_SETTLE;
            end

            HEAD_SETTLE: begin
                if (state_us == 8'(HEAD_SETTLE_US))
                    state_next = TRAIN;
            end

            TRAIN: begin
                if (aligned) begin
                    state_next = ASK_NORMAL;
                end else if (failed || state_us == 8'(TRAIN_TIMEOUT_US)) begin
                    cause_set[CAUSE_TRAIN] = 1'b1;
                    state_next = HEAD_RESTART;
                end
            end

            ASK_NORMAL: begin
                uart_start = !uart_sent;
                uart_byte = HEAD_NORMAL;
                if (uart_sent && !uart_busy)
                    state_next = WAIT_LOCK;
            end

            WAIT_LOCK: begin
                if (locked) begin
                    state_next = LOCKED;
                    count_relock = 1'b1;
                end else if (loss || state_us == 8'(LOCK_TIMEOUT_US)) begin
                    cause_set[CAUSE_LOCK] = 1'b1;
                    state_next = HEAD_RESTART;
                end
            end

            LOCKED: begin
                if (!clock_present) begin
                    cause_set[CAUSE_CLOCK] = 1'b1;
                    count_loss = 1'b1;
                    state_next = WAIT_CLOCK;
                end else if (loss) begin
                    cause_set[CAUSE_WORD +: 5] = loss_cause;
                    count_loss = 1'b1;
                    state_next = WAIT_CLOCK;
                end else if (retrain) begin
                    cause_set[CAUSE_RETRAIN] = 1'b1;
                    state_next = WAIT_CLOCK;
                end else if (!enable) begin
                    state_next = DISABLED;
                end
            end

            // reset the head's link logic before the next attempt
            HEAD_RESTART: begin
                uart_start = !uart_sent;
                uart_byte = HEAD_RESET;
                count_head_reset = uart_start && !uart_busy;
                if (uart_sent && !uart_busy && state_us >= 8'(HEAD_RESET_US + 12))
                    state_next = WAIT_CLOCK;
            end

            DISABLED: begin
                if (enable)
                    state_next = WAIT_CLOCK;
            end

            default: state_next = WAIT_CLOCK;
        endcase

        // a stopped clock ends every attempt
        if (!clock_present && (state == ASK_TRAIN || state == HEAD_SETTLE || state == TRAIN
                               || state == ASK_NORMAL || state == WAIT_LOCK))
            state_next = WAIT_CLOCK;

        // hold the receiver for RESET_HOLD bit 0 without counting a loss
        if (word_hold)
            state_next = WAIT_CLOCK;
    end

    assign relock_done = count_relock;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= WAIT_CLOCK;
            step <= '0;
            state_us <= '0;
            uart_sent <= 1'b0;
            word_rst_req <= 1'b1;
            window_rst_req <= 1'b1;
            eclk_stop <= 1'b0;
            divider_rst <= 1'b0;
            relock_us <= '0;
        end else begin
            state <= state_next;
            step <= step + 1'b1;
            if (tick && state_us != '1)
                state_us <= state_us + 1'b1;
            if (uart_start && !uart_busy)
                uart_sent <= 1'b1;
            if (state_next != state) begin
                step <= '0;
                state_us <= '0;
                uart_sent <= 1'b0;
            end
            if (state == WAIT_CLOCK && (!clock_present || word_hold))
                state_us <= '0;

            // hold the word domain until training starts
            word_rst_req <= !(state_next == TRAIN || state_next == ASK_NORMAL
                              || state_next == WAIT_LOCK || state_next == LOCKED);

            // Release the word window while the link is disabled, so that
            // the write that sets ENABLE again can reach the register file.
            window_rst_req <= !(state_next == TRAIN || state_next == ASK_NORMAL
                                || state_next == WAIT_LOCK || state_next == LOCKED
                                || (state_next == DISABLED && clock_present));

            eclk_stop <= (state == DDR_SYNC) && step >= 4'd1 && step < 4'd13;
            divider_rst <= (state == DDR_SYNC) && step >= 4'd4 && step < 4'd9;

            // time the relock from the loss
            if (state == LOCKED)
                relock_us <= '0;
            else if (tick && relock_us != '1)
                relock_us <= relock_us + 1'b1;
        end
    end

    // counters and cause bits
    logic write;
    logic [9:0] index;

    assign index = ctrl_rb_addr[11:2];
    assign write = ctrl_rb_req && ctrl_rb_we;

    // Keep LOSSES, RELOCKS and HEAD_RESETS in LUT RAM, at the register
    // index less one. An event waits as a flag while a register access uses
    // the RAM, and a write to a counter drops its waiting event. The RAM has
    // no reset, so the counters are cleared one a clock after a ctrl reset.
    logic [15:0] counts [4];
    logic [2:0]  count_wait;
    logic [1:0]  count_slot, count_read, count_index, clear_slot;
    logic        count_update, count_write, clearing;
    logic [15:0] count_q;

    assign count_index = 2'(index - 1'b1);
    assign count_slot = count_wait[0] ? 2'd0 : count_wait[1] ? 2'd1 : 2'd2;
    assign count_update = count_wait != '0 && !ctrl_rb_req && !clearing;
    assign count_write = write && (index == 10'd1 || index == 10'd2 || index == 10'd3);
    assign count_read = ctrl_rb_req ? count_index : count_slot;
    assign count_q = counts[count_read];

    always_ff @(posedge clk) begin
        if (clearing)
            counts[clear_slot] <= '0;
        else if (count_write)
            counts[count_index] <= ctrl_rb_wdata[15:0];
        else if (count_update)
            counts[count_slot] <= count_q + 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count_wait <= '0;
            clear_slot <= '0;
            clearing <= 1'b1;
            relock_last <= '0;
            relock_max <= '0;
            causes <= '0;
        end else begin
            if (clearing) begin
                clear_slot <= clear_slot + 1'b1;
                if (clear_slot == 2'd2)
                    clearing <= 1'b0;
            end
            if (count_update)
                count_wait[count_slot] <= 1'b0;
            if (count_loss)
                count_wait[0] <= 1'b1;
            if (relock_done)
                count_wait[1] <= 1'b1;
            if (count_head_reset)
                count_wait[2] <= 1'b1;
            for (int k = 0; k < 3; k++)
                if (count_write && count_index == 2'(k))
                    count_wait[k] <= 1'b0;

            if (write && index == 10'd4) begin
                relock_last <= ctrl_rb_wdata[15:0];
                relock_max <= ctrl_rb_wdata[31:16];
            end else if (relock_done) begin
                relock_last <= relock_us;
                if (relock_us > relock_max)
                    relock_max <= relock_us;
            end

            if (write && index == 10'd5)
                causes <= (causes & ~ctrl_rb_wdata[8:0]) | cause_set;
            else
                causes <= causes | cause_set;
        end
    end

    // read back
    logic [31:0] read_data;
    logic        known;

    always_comb begin
        known = 1'b1;
        case (index)
            10'd0: read_data = {22'd0, in_reset, enable, word_rst_req, locked, aligned,
                                clock_present, state};
            10'd1, 10'd2, 10'd3: read_data = {16'd0, count_q};
            10'd4: read_data = {relock_max, relock_last};
            10'd5: read_data = {23'd0, causes};
            default: begin
                read_data = '0;
                known = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ctrl_rb_ack <= 1'b0;
            ctrl_rb_rdata <= '0;
            ctrl_rb_err <= 1'b0;
        end else begin
            ctrl_rb_ack <= ctrl_rb_req;
            if (ctrl_rb_req) begin
                ctrl_rb_rdata <= ctrl_rb_we ? ctrl_rb_wdata : read_data;
                ctrl_rb_err <= !known || ctrl_rb_addr[1:0] != 2'd0;
            end
        end
    end

endmodule
