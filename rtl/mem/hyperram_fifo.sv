// HyperRAM port FIFO

module hyperram_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 9,
    parameter int INPUT_STAGES = 0
) (
    input  logic             wr_clk,
    input  logic             wr_rst_req,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_rst_req,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data,
    output logic [DEPTH_LOG2:0] rd_level,

    output logic             wr_in_reset,
    output logic             rd_in_reset
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int AW = DEPTH_LOG2;

    logic wr_rst, rd_rst;

    reset_bridge bridge (
        .a_clk(wr_clk), .a_rst_req(wr_rst_req),
        .b_clk(rd_clk), .b_rst_req(rd_rst_req),
        .a_rst(wr_rst), .b_rst(rd_rst)
    );

    assign wr_in_reset = wr_rst;
    assign rd_in_reset = rd_rst;

    // Release the read side a clock after the bridge, from a flip-flop that
    // synthesis keeps apart from the same one in every other FIFO, so no
    // single flip-flop releases the read sides of a whole bus
    logic rd_hold;

    (* keep *)
    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst)
            rd_hold <= 1'b1;
        else
            rd_hold <= 1'b0;
    end

    logic [AW:0] wr_bin, rd_bin, rd_bin_w, wr_bin_r;

    // Write side
    logic wr_fire, full;

    assign full = (wr_bin[AW] != rd_bin_w[AW]) && (wr_bin[AW-1:0] == rd_bin_w[AW-1:0]);
    assign wr_fire = wr_valid && !wr_rst && !full;

    // With INPUT_STAGES plain registers in front, ready falls while fewer
    // than INPUT_STAGES + 1 entries are free, so the words already in the
    // stages still fit
    if (INPUT_STAGES == 0) begin : g_ready
        assign wr_ready = !wr_rst && !full;
    end else begin : g_early_ready
        logic [AW:0] used;

        assign used = wr_bin - rd_bin_w;
        assign wr_ready = !wr_rst && (used < (AW + 1)'(DEPTH - INPUT_STAGES));

`ifndef SYNTHESIS
        always @(posedge wr_clk) begin
            assert (!(wr_valid && full))
                else $error("hyperram_fifo: a staged write found the FIFO full and was lost");
        end
`endif
    end

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst)
            wr_bin <= '0;
        else if (wr_fire)
            wr_bin <= wr_bin + 1'b1;
    end

    // Pointer crossings
    hyperram_pointer_sync #(.WIDTH(AW + 1)) write_pointer (
        .source_clk  (wr_clk),
        .source_rst  (wr_rst),
        .source_value(wr_bin),
        .target_clk  (rd_clk),
        .target_rst  (rd_hold),
        .target_value(wr_bin_r)
    );

    hyperram_pointer_sync #(.WIDTH(AW + 1)) read_pointer (
        .source_clk  (rd_clk),
        .source_rst  (rd_hold),
        .source_value(rd_bin),
        .target_clk  (wr_clk),
        .target_rst  (wr_rst),
        .target_value(rd_bin_w)
    );

    // Read side
    logic             ram_q_valid, out_valid, ram_rd, q_take, out_take;
    logic [WIDTH-1:0] out_data;

    // The level is one clock late. Only the controller pops, and never in
    // the clock before it looks at the level. It counts from the words the
    // output has handed over, which equal the words read less those held in
    // the latch and the output register, so one subtraction gives it.
    logic [AW:0] taken_bin;

    always_ff @(posedge rd_clk or posedge rd_hold) begin
        if (rd_hold) begin
            taken_bin <= '0;
            rd_level <= '0;
        end else begin
            if (out_take)
                taken_bin <= taken_bin + 1'b1;
            rd_level <= wr_bin_r - taken_bin;
        end
    end

    assign out_take = out_valid && rd_ready;

    // A block of 512 words uses the block RAM's own latch and output
    // register for two stages. A small FIFO reads its LUT RAM straight into
    // the output register, whose enable then needs no pointer compare.
    logic out_fill;

    if (DEPTH_LOG2 == 9 && WIDTH <= 36) begin : g_block
        // Judge the unread words from the pointers of the clock before, so
        // the read enable starts from flip-flops. The written pointer never
        // falls, so a word then and no read since leave a word now. Reading
        // at most every other clock keeps up, because the sequencer takes a
        // beat every other clock.
        logic unread_one, ram_rd_last;

        always_ff @(posedge rd_clk or posedge rd_hold) begin
            if (rd_hold) begin
                unread_one <= 1'b0;
                ram_rd_last <= 1'b0;
            end else begin
                unread_one <= (wr_bin_r != rd_bin);
                ram_rd_last <= ram_rd;
            end
        end

        assign q_take = ram_q_valid && (!out_valid || out_take);
        assign ram_rd = unread_one && !ram_rd_last && (!ram_q_valid || q_take);
        assign out_fill = q_take;

`ifndef SYNTHESIS
        always @(posedge rd_clk or posedge rd_hold) begin
            if (!rd_hold)
                assert (!ram_rd || wr_bin_r != rd_bin)
                    else $error("hyperram_fifo: read of an empty block");
            if (!rd_hold)
                assert (!rd_ready || out_valid)
                    else $error("hyperram_fifo: a pop found the output empty");
        end
`endif

        hyperram_ram #(.WIDTH(WIDTH)) ram (
            .write_clk    (wr_clk),
            .write_enable (wr_fire),
            .write_address(wr_bin[AW-1:0]),
            .write_data   (wr_data),
            .read_clk     (rd_clk),
            .read_enable  (ram_rd),
            .read_address (rd_bin[AW-1:0]),
            .output_enable(q_take),
            .read_data    (out_data)
        );

        always_ff @(posedge rd_clk or posedge rd_hold) begin
            if (rd_hold)
                ram_q_valid <= 1'b0;
            else if (ram_rd)
                ram_q_valid <= 1'b1;
            else if (q_take)
                ram_q_valid <= 1'b0;
        end
    end else begin : g_distributed
        logic [WIDTH-1:0] mem [DEPTH];
        logic             out_load;

        assign out_load = !out_valid || out_take;
        assign ram_rd = (wr_bin_r != rd_bin) && out_load;
        assign q_take = ram_rd;
        assign out_fill = ram_rd;
        assign ram_q_valid = 1'b0;

        always_ff @(posedge wr_clk) begin
            if (wr_fire)
                mem[wr_bin[AW-1:0]] <= wr_data;
        end

        always_ff @(posedge rd_clk) begin
            if (out_load)
                out_data <= mem[rd_bin[AW-1:0]];
        end
    end

    always_ff @(posedge rd_clk or posedge rd_hold) begin
        if (rd_hold) begin
            rd_bin <= '0;
            out_valid <= 1'b0;
        end else begin
            if (ram_rd)
                rd_bin <= rd_bin + 1'b1;
            if (out_fill)
                out_valid <= 1'b1;
            else if (out_take)
                out_valid <= 1'b0;
        end
    end

    assign rd_valid = out_valid;
    assign rd_data = out_data;

`ifndef SYNTHESIS
    always @(posedge rd_clk or posedge rd_hold) begin
        if (!rd_hold)
            assert (taken_bin == rd_bin - (AW + 1)'(ram_q_valid) - (AW + 1)'(out_valid))
                else $error("hyperram_fifo: handed-over count out of step with the read pointer");
    end
`endif

endmodule
