// HyperRAM response FIFO

module hyperram_response_fifo #(
    parameter int DEPTH_LOG2 = 9,
    parameter int TAG_DEPTH_LOG2 = 4,
    parameter int TAG_BITS = 9,
    parameter logic [8:0] TAG_FIXED = '0
) (
    input  logic        wr_clk,
    input  logic        wr_rst_req,
    output logic        wr_room,
    output logic        wr_tag_room,
    input  logic        reserve,
    input  logic [8:0]  reserve_beats,
    input  logic [8:0]  reserve_tag,
    input  logic        place,
    input  logic [DEPTH_LOG2-1:0] place_pointer,
    input  logic [32:0] place_data,
    input  logic [DEPTH_LOG2:0] commit_pointer,

    input  logic        rd_clk,
    input  logic        rd_rst_req,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [31:0] rd_data,
    output logic [7:0]  rd_tag,
    output logic        rd_last,
    output logic        rd_write,

    output logic        wr_in_reset,
    output logic        rd_in_reset
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int AW = DEPTH_LOG2;
    localparam int TAW = TAG_DEPTH_LOG2;
    localparam int TAG_DEPTH = 1 << TAW;

    logic wr_rst, rd_rst;

    reset_bridge bridge (
        .a_clk(wr_clk), .a_rst_req(wr_rst_req),
        .b_clk(rd_clk), .b_rst_req(rd_rst_req),
        .a_rst(wr_rst), .b_rst(rd_rst)
    );

    assign wr_in_reset = wr_rst;
    assign rd_in_reset = rd_rst;

    // Release the write side a clock after the bridge, from a flip-flop
    // that synthesis keeps apart from the same one in every other FIFO, so
    // no single flip-flop releases the write sides of a whole bus
    logic wr_hold;

    (* keep *)
    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst)
            wr_hold <= 1'b1;
        else
            wr_hold <= 1'b0;
    end

    // Only the low TAG_BITS of {write, tag} differ between the bursts of a
    // channel, the rest is TAG_FIXED
    logic [TAG_BITS-1:0] tag_mem [TAG_DEPTH];
    logic [8:0]          tag_out;
    logic [AW:0]  rd_bin, rd_bin_w, wr_bin_r;
    logic [TAW:0] tag_wr, tag_rd, tag_rd_w;

    // Write side. A burst reserves its room, writes its beats anywhere inside
    // and commits a prefix, so a reversed read fills its rows out of order
    // without a buffer of its own.
    logic [AW:0] reserved, reserve_end, reserve_end_q, reserve_used;

    assign reserve_end = reserved + {{(AW-8){1'b0}}, reserve_beats};
    assign reserve_used = reserve_end_q - rd_bin_w;
    assign wr_tag_room = !((tag_wr[TAW] != tag_rd_w[TAW]) &&
                           (tag_wr[TAW-1:0] == tag_rd_w[TAW-1:0]));

    always_ff @(posedge wr_clk) begin
        if (reserve)
            tag_mem[tag_wr[TAW-1:0]] <= reserve_tag[TAG_BITS-1:0];
    end

    always_ff @(posedge wr_clk or posedge wr_hold) begin
        if (wr_hold) begin
            reserved <= '0;
            tag_wr <= '0;
            reserve_end_q <= '0;
            wr_room <= 1'b0;
        end else begin
            // Room for reserve_beats is two clocks late, so reservations must
            // be three clocks apart
            reserve_end_q <= reserve_end;
            wr_room <= !reserve_used[AW] || (reserve_used[AW-1:0] == '0);
            if (reserve) begin
                reserved <= reserve_end;
                tag_wr <= tag_wr + 1'b1;
            end
        end
    end

    // Pointer crossings. The committed end may jump by a whole group.
    hyperram_pointer_sync #(.WIDTH(AW + 1)) commit_crossing (
        .source_clk  (wr_clk),
        .source_rst  (wr_hold),
        .source_value(commit_pointer),
        .target_clk  (rd_clk),
        .target_rst  (rd_rst),
        .target_value(wr_bin_r)
    );

    hyperram_pointer_sync #(.WIDTH(AW + TAW + 2)) read_crossing (
        .source_clk  (rd_clk),
        .source_rst  (rd_rst),
        .source_value({tag_rd, rd_bin}),
        .target_clk  (wr_clk),
        .target_rst  (wr_hold),
        .target_value({tag_rd_w, rd_bin_w})
    );

    // Read side
    logic        ram_q_valid, out_valid, ram_rd, q_take, take;
    logic [32:0] out_data;

    // The RAM output feeds only an output register
    assign take = out_valid && rd_ready;
    assign q_take = ram_q_valid && (!out_valid || take);
    assign ram_rd = (wr_bin_r != rd_bin) && (!ram_q_valid || q_take);

    // A block of 512 beats uses the block RAM's own latch and output
    // register for the two stages
    if (DEPTH_LOG2 == 9) begin : g_block
        hyperram_ram #(.WIDTH(33)) ram (
            .write_clk    (wr_clk),
            .write_enable (place),
            .write_address(place_pointer),
            .write_data   (place_data),
            .read_clk     (rd_clk),
            .read_enable  (ram_rd),
            .read_address (rd_bin[AW-1:0]),
            .output_enable(q_take),
            .read_data    (out_data)
        );
    end else begin : g_distributed
        logic [32:0] mem [DEPTH];
        logic [32:0] ram_q;

        always_ff @(posedge wr_clk) begin
            if (place)
                mem[place_pointer] <= place_data;
        end

        always_ff @(posedge rd_clk) begin
            if (ram_rd)
                ram_q <= mem[rd_bin[AW-1:0]];
            if (q_take)
                out_data <= ram_q;
        end
    end

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_bin <= '0;
            ram_q_valid <= 1'b0;
            out_valid <= 1'b0;
            tag_rd <= '0;
        end else begin
            if (ram_rd)
                rd_bin <= rd_bin + 1'b1;
            if (ram_rd)
                ram_q_valid <= 1'b1;
            else if (q_take)
                ram_q_valid <= 1'b0;
            if (q_take)
                out_valid <= 1'b1;
            else if (take)
                out_valid <= 1'b0;
            if (take && out_data[32])
                tag_rd <= tag_rd + 1'b1;
        end
    end

    // The tag entry is written before any beat of its burst is committed
    assign rd_valid = out_valid;
    assign rd_data = out_data[31:0];
    assign rd_last = out_data[32];
    assign tag_out = TAG_FIXED | 9'(tag_mem[tag_rd[TAW-1:0]]);
    assign {rd_write, rd_tag} = tag_out;

endmodule
