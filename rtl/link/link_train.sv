// Lane training: eye search, bit slip and word skew

module link_train #(
    parameter int LANES = 9,
    parameter int SETTLE_WORDS = 20,
    parameter int CHECK_WORDS = 16,
    parameter int SLIP_WORDS = 16,
    parameter int MIN_EYE = 28,
    parameter int MAX_SKEW = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    // lane checks and outputs
    output logic                   window_start,
    output logic                   window_active,
    input  logic [LANES-1:0]       period_pass,
    input  logic [LANES-1:0]       step_pass,
    input  logic [LANES-1:0][3:0]  slipped,
    input  logic [LANES-1:0][3:0]  aligned,
    output logic                   sweep,
    output logic [LANES-1:0][1:0]  slip,
    output logic [LANES-1:0][2:0]  word_delay,

    // DELAYF control
    output logic [LANES-1:0]       delay_loadn,
    output logic [LANES-1:0]       delay_move,
    output logic                   delay_direction,

    // result
    output logic                   done,
    output logic                   failed,
    output logic [3:0]             state_code,
    output logic [LANES-1:0][3:0]  lane_skew,

    // eye width and tap of one lane for the registers
    input  logic [3:0]             result_lane,
    output logic [14:0]            result
);

    localparam int FRAME = LANES - 1;

    // skews that a 3-bit word delay can take up, by their 4-bit code
    function automatic logic [15:0] skew_table();
        logic [15:0] fits;
        for (int v = 0; v < 16; v++)
            fits[v] = (v < 8 ? v : v - 16) >= -MAX_SKEW && (v < 8 ? v : v - 16) <= MAX_SKEW;
        return fits;
    endfunction

    localparam logic [15:0] SKEW_FITS = skew_table();

    // position of every nibble in the training cycle
    function automatic logic [3:0] pattern_index(input logic [3:0] value);
        case (value)
            4'h1: return 4'd0;
            4'h2: return 4'd1;
            4'h4: return 4'd2;
            4'h8: return 4'd3;
            4'h3: return 4'd4;
            4'h6: return 4'd5;
            4'hC: return 4'd6;
            4'h9: return 4'd7;
            4'h5: return 4'd8;
            4'hA: return 4'd9;
            4'h7: return 4'd10;
            4'hE: return 4'd11;
            4'hD: return 4'd12;
            4'hB: return 4'd13;
            4'h0: return 4'd14;
            default: return 4'd15;
        endcase
    endfunction

    typedef enum logic [3:0] {
        LOAD        = 4'd0,
        SETTLE      = 4'd1,
        CHECK       = 4'd2,
        EVALUATE    = 4'd3,
        MOVE_UP     = 4'd4,
        SCAN        = 4'd5,
        MOVE_DOWN   = 4'd6,
        SLIP_SETTLE = 4'd7,
        SLIP_CHECK  = 4'd8,
        SLIP_PICK   = 4'd9,
        PHASE       = 4'd10,
        SKEW        = 4'd11,
        VERIFY      = 4'd12,
        DONE        = 4'd13,
        FAILED      = 4'd14
    } state_t;

    state_t state;
    logic [7:0] count;
    logic [6:0] tap;
    logic [1:0] slip_try;
    logic       verify_bad;
    logic       narrow;

    logic [3:0]            scan_lane;
    logic                  scan_bit;
    logic [7:0]            run_length, best_length;
    logic [6:0]            run_start, best_start;
    logic [7:0]            length_next;
    logic                  run_best;
    logic                  leading;
    logic                  verify_window;
    logic                  verify_mismatch;
    logic [LANES-1:0]      moving;
    logic [3:0]            slip_found [LANES];
    logic [LANES-1:0][1:0] slip_choice;
    logic [LANES-1:0]      slip_unique;
    logic signed [3:0]     skew_min;
    logic signed [3:0]     skew_low;

    assign state_code = state;
    assign sweep = state < SCAN;

    // Register the results, because the ctrl domain synchronizes them and a
    // decode of the state could glitch.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            done <= 1'b0;
            failed <= 1'b0;
        end else begin
            done <= (state == DONE);
            failed <= (state == FAILED);
        end
    end

    // compare the lanes a clock ahead of the verification
    always_ff @(posedge clk) begin
        verify_window <= state == VERIFY && count[7:4] == 4'd1;
        verify_mismatch <= 1'b0;
        for (int i = 0; i < LANES; i++)
            if (aligned[i] != aligned[FRAME])
                verify_mismatch <= 1'b1;
    end

    // pick the one slip that followed the sequence
    for (genvar i = 0; i < LANES; i++) begin : g_slip
        assign slip_unique[i] = (slip_found[i] != '0)
                              && ((slip_found[i] & (slip_found[i] - 1'b1)) == '0);

        always_comb begin
            slip_choice[i] = 2'd0;
            for (int s = 1; s < 4; s++)
                if (slip_found[i][s])
                    slip_choice[i] = 2'(s);
        end
    end

    // Keep every lane's verdict of every tap in block RAM. One tracker
    // walks the map after the sweep, lane by lane, and keeps the widest run
    // of clean taps. The map is read two clocks ahead through a second
    // register, because the block RAM's own output is too slow for the
    // tracker. The check before the last evaluation reads one tap ahead, so
    // the scan starts at tap 0.
    (* ram_style = "block" *) logic [LANES-1:0] eye_map [128];
    logic [LANES-1:0] eye_row, eye_row_q;
    logic [6:0]       read_tap;

    assign read_tap = tap + ((state == EVALUATE || state == SCAN) ? 7'd2 : 7'd1);

    always_ff @(posedge clk) begin
        if (state == EVALUATE)
            eye_map[tap] <= period_pass;
        eye_row <= eye_map[read_tap];
        eye_row_q <= eye_row;
    end

    assign scan_bit = eye_row_q[scan_lane];

    // the widest run and its middle tap at the end of a lane's scan
    logic [7:0] eye_width;
    logic [6:0] eye_start;

    assign eye_width = run_best ? length_next : best_length;
    assign eye_start = run_best ? ((run_length == '0) ? tap : run_start) : best_start;

    // Keep every lane's eye width and tap in LUT RAM for the registers, and
    // clear it while the delays return to tap 0, so a lane reads 0 until
    // its scan ends. A second copy of the taps serves the move down. The
    // RAMs are written two clocks after the scan of a lane ends, the middle
    // tap taken in the clock between, to keep the tracker's compare, the
    // addition and the write setup in separate clocks.
    logic [14:0] results [16];
    logic [6:0]  targets [16];
    logic [6:0]  target;
    logic        result_seen, result_write;
    logic [3:0]  result_lane_q, result_lane_q2;
    logic [7:0]  width_q;
    logic [6:0]  start_q;
    logic [14:0] result_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            result_seen <= 1'b0;
            result_write <= 1'b0;
            narrow <= 1'b0;
        end else begin
            result_seen <= state == SCAN && tap == 7'd127;
            result_write <= result_seen;
            if (result_seen && width_q < 8'(MIN_EYE))
                narrow <= 1'b1;
            if (state == LOAD)
                narrow <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        result_lane_q <= scan_lane;
        result_lane_q2 <= result_lane_q;
        width_q <= eye_width;
        start_q <= eye_start;
        result_word <= {width_q, start_q + width_q[7:1]};
        if (state == LOAD)
            results[count[3:0]] <= '0;
        else if (result_write)
            results[result_lane_q2] <= result_word;
        if (result_write)
            targets[result_lane_q2] <= result_word[6:0];
    end

    assign target = targets[count[3:0]];

    // compare a lane's target a clock ahead of the move down
    logic       arrived;
    logic [3:0] arrived_lane;

    always_ff @(posedge clk) begin
        arrived <= state == MOVE_DOWN && tap == ~target;
        arrived_lane <= count[3:0];
    end

    assign result = results[result_lane];

    assign length_next = run_length + 1'b1;
    assign run_best = scan_bit && leading;

    // Find the most delayed lane. The skews lie within the limit by now, so
    // the minimum is the most negative value that any lane shows.
    logic [MAX_SKEW:1] skew_seen;

    always_comb begin
        skew_seen = '0;
        for (int v = 1; v <= MAX_SKEW; v++)
            for (int i = 0; i < LANES; i++)
                if ($signed(lane_skew[i]) == -4'(v))
                    skew_seen[v] = 1'b1;
    end

    always_comb begin
        skew_low = '0;
        for (int v = 1; v <= MAX_SKEW; v++)
            if (skew_seen[v])
                skew_low = -4'(v);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= LOAD;
            count <= '0;
            tap <= '0;
            slip_try <= '0;
            verify_bad <= 1'b0;
            window_start <= 1'b0;
            window_active <= 1'b0;
            delay_loadn <= '0;
            delay_move <= '0;
            delay_direction <= 1'b0;
            slip <= '0;
            word_delay <= '0;
            scan_lane <= '0;
            run_length <= '0;
            best_length <= '0;
            leading <= 1'b1;
            run_start <= '0;
            best_start <= '0;
            moving <= '0;
            for (int i = 0; i < LANES; i++)
                slip_found[i] <= '0;
            skew_min <= '0;
            lane_skew <= '0;
        end else begin
            window_start <= 1'b0;
            count <= count + 1'b1;

            case (state)
                // return every delay to tap 0
                LOAD: begin
                    delay_loadn <= '0;
                    if (count == 8'd15) begin
                        delay_loadn <= '1;
                        state <= SETTLE;
                        count <= '0;
                    end
                end

                // let the new delay reach the checks
                SETTLE: begin
                    if (count == 8'(SETTLE_WORDS - 1)) begin
                        state <= CHECK;
                        window_start <= 1'b1;
                        window_active <= 1'b1;
                        count <= '0;
                    end
                end

                CHECK: begin
                    if (count == 8'(CHECK_WORDS - 1)) begin
                        window_active <= 1'b0;
                        state <= EVALUATE;
                    end
                end

                // the map takes every lane's verdict for this tap
                EVALUATE: begin
                    count <= '0;
                    tap <= tap + 1'b1;
                    scan_lane <= '0;
                    if (tap == 7'd127)
                        state <= SCAN;
                    else
                        state <= MOVE_UP;
                end

                // step every delay up by one tap
                MOVE_UP: begin
                    delay_direction <= 1'b0;
                    delay_move <= (count < 8'd2) ? '1 : '0;
                    if (count == 8'd3) begin
                        state <= SETTLE;
                        count <= '0;
                    end
                end

                // aim every lane at the middle of its widest eye
                // The run leads while it is at least as long as the best,
                // a flag kept a clock ahead to keep the length compare out of
                // the tracker.
                SCAN: begin
                    run_length <= scan_bit ? length_next : '0;
                    leading <= scan_bit ? leading || length_next == best_length : best_length == '0;
                    if (scan_bit && run_length == '0)
                        run_start <= tap;
                    if (run_best) begin
                        best_length <= length_next;
                        best_start <= (run_length == '0) ? tap : run_start;
                    end
                    tap <= tap + 1'b1;
                    if (tap == 7'd127) begin
                        run_length <= '0;
                        best_length <= '0;
                        leading <= 1'b1;
                        scan_lane <= scan_lane + 1'b1;
                        if (scan_lane == 4'(LANES - 1)) begin
                            moving <= '1;
                            count <= '0;
                            state <= MOVE_DOWN;
                        end
                    end
                end

                // From tap 127 a lane needs 127 - target steps down, which is
                // the target inverted. Each step checks one lane a clock,
                // from a compare registered a clock earlier, then moves the
                // lanes still short of their targets. Every eye must be wide
                // enough.
                MOVE_DOWN: begin
                    delay_direction <= 1'b1;
                    for (int i = 0; i < LANES; i++)
                        if (arrived && arrived_lane == 4'(i))
                            moving[i] <= 1'b0;
                    delay_move <= (count == 8'(LANES + 1) || count == 8'(LANES + 2)) ? moving : '0;
                    if (count == 8'(LANES + 3)) begin
                        tap <= tap + 1'b1;
                        count <= '0;
                    end
                    if (count == 8'(LANES + 1) && moving == '0) begin
                        slip_try <= '0;
                        count <= '0;
                        state <= SLIP_SETTLE;
                    end
                    if (narrow)
                        state <= FAILED;
                end

                // try the four slips one after the other on every lane
                SLIP_SETTLE: begin
                    delay_direction <= 1'b0;
                    for (int i = 0; i < LANES; i++)
                        slip[i] <= slip_try;
                    if (count == 8'(SETTLE_WORDS - 1)) begin
                        state <= SLIP_CHECK;
                        window_start <= 1'b1;
                        window_active <= 1'b1;
                        count <= '0;
                    end
                end

                SLIP_CHECK: begin
                    if (count == 8'(SLIP_WORDS - 1))
                        window_active <= 1'b0;
                    if (count == 8'(SLIP_WORDS)) begin
                        for (int i = 0; i < LANES; i++)
                            slip_found[i][slip_try] <= step_pass[i];
                        slip_try <= slip_try + 1'b1;
                        count <= '0;
                        if (slip_try == 2'd3)
                            state <= SLIP_PICK;
                        else
                            state <= SLIP_SETTLE;
                    end
                end

                // exactly one slip must match on every lane
                SLIP_PICK: begin
                    for (int i = 0; i < LANES; i++)
                        slip[i] <= slip_choice[i];
                    count <= '0;
                    if (slip_unique == '1)
                        state <= PHASE;
                    else
                        state <= FAILED;
                end

                // read every lane's place in the cycle in one word
                PHASE: begin
                    if (count == 8'd3) begin
                        for (int i = 0; i < LANES; i++)
                            lane_skew[i] <= pattern_index(slipped[i]) - pattern_index(slipped[FRAME]);
                    end
                    if (count == 8'd4) begin
                        skew_min <= skew_low;
                        state <= SKEW;
                        for (int i = 0; i < LANES; i++)
                            if (!SKEW_FITS[lane_skew[i]])
                                state <= FAILED;
                    end
                end

                // delay every lane to the most delayed one
                SKEW: begin
                    for (int i = 0; i < LANES; i++)
                        word_delay[i] <= 3'($signed(lane_skew[i]) - skew_min);
                    verify_bad <= 1'b0;
                    count <= '0;
                    state <= VERIFY;
                end

                // All lanes must now carry the same nibble, in words 16 to
                // 31. The compare is registered, so it is judged a clock late.
                VERIFY: begin
                    if (verify_window && verify_mismatch)
                        verify_bad <= 1'b1;
                    if (count == 8'd33) begin
                        if (verify_bad)
                            state <= FAILED;
                        else
                            state <= DONE;
                    end
                end

                default: count <= count;
            endcase
        end
    end

endmodule
