// Dual-clock FIFO in block RAM with Gray pointers

module async_fifo_bram #(
    parameter int WIDTH = 36,
    parameter int DEPTH_LOG2 = 9,
    // the writer pushes only when its own registered level leaves room
    parameter bit PUSH_CHECKED = 1'b0
) (
    input  logic             wr_clk,
    input  logic             wr_rst_req,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    output logic [DEPTH_LOG2:0] wr_level,

    input  logic             rd_clk,
    input  logic             rd_rst_req,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data,

    output logic             wr_in_reset,
    output logic             rd_in_reset
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int AW = DEPTH_LOG2;

    logic wr_rst;
    logic rd_rst;

    reset_bridge bridge (
        .a_clk(wr_clk), .a_rst_req(wr_rst_req),
        .b_clk(rd_clk), .b_rst_req(rd_rst_req),
        .a_rst(wr_rst), .b_rst(rd_rst)
    );

    assign wr_in_reset = wr_rst;
    assign rd_in_reset = rd_rst;

    logic [WIDTH-1:0] mem [DEPTH];

    function automatic logic [AW:0] bin2gray(input logic [AW:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [AW:0] gray2bin(input logic [AW:0] g);
        logic [AW:0] b;
        b[AW] = g[AW];
        for (int i = AW - 1; i >= 0; i--)
            b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

    logic [AW:0] rd_bin, rd_gray;

    // write side
    logic [AW:0] wr_bin, wr_gray;
    logic [AW:0] rd_gray_w1, rd_gray_w2;
    logic [AW:0] rd_bin_w;
    logic        wr_fire;

    // The decoded read pointer is registered to keep the Gray decode out of
    // the write enable path. It is one clock older, which only delays
    // "not full" by a clock.
    assign wr_level = wr_bin - rd_bin_w;
    assign wr_ready = !wr_rst && (wr_level != DEPTH[AW:0]);
    // A checked push skips the ready decode, which keeps the level subtract
    // and the reset off the write enable. A push that meets the reset only
    // writes the RAM word that the first push after it writes again.
    assign wr_fire  = PUSH_CHECKED ? wr_valid : wr_valid && wr_ready;

`ifndef SYNTHESIS
    always @(posedge wr_clk)
        if (PUSH_CHECKED && wr_valid && !wr_rst && !wr_ready)
            $error("%m: a checked push found the FIFO full");
`endif

    always_ff @(posedge wr_clk) begin
        if (wr_fire)
            mem[wr_bin[AW-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_bin <= '0;
            wr_gray <= '0;
            rd_gray_w1 <= '0;
            rd_gray_w2 <= '0;
            rd_bin_w <= '0;
        end else begin
            if (wr_fire) begin
                wr_bin <= wr_bin + 1'b1;
                wr_gray <= bin2gray(wr_bin + 1'b1);
            end
            rd_gray_w1 <= rd_gray;
            rd_gray_w2 <= rd_gray_w1;
            rd_bin_w <= gray2bin(rd_gray_w2);
        end
    end

    // read side with a registered RAM output and one output register
    logic [AW:0] wr_gray_r1, wr_gray_r2;
    logic        ram_has_data;
    logic        ram_rd;
    logic        ram_q_valid;
    logic [WIDTH-1:0] ram_q;
    logic        out_valid;
    logic [WIDTH-1:0] out_data;
    logic        out_take;
    logic        q_take;

    // Compare the Gray pointers, which are equal exactly when the binary
    // ones are, to keep the pointer decode out of the RAM read enable.
    assign ram_has_data = wr_gray_r2 != rd_gray;
    assign out_take = out_valid && rd_ready;
    assign q_take = ram_q_valid && (!out_valid || out_take);
    assign ram_rd = ram_has_data && (!ram_q_valid || q_take);

    always_ff @(posedge rd_clk) begin
        if (ram_rd)
            ram_q <= mem[rd_bin[AW-1:0]];
    end

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_bin <= '0;
            rd_gray <= '0;
            wr_gray_r1 <= '0;
            wr_gray_r2 <= '0;
            ram_q_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            wr_gray_r1 <= wr_gray;
            wr_gray_r2 <= wr_gray_r1;

            if (ram_rd) begin
                rd_bin <= rd_bin + 1'b1;
                rd_gray <= bin2gray(rd_bin + 1'b1);
            end

            if (ram_rd)
                ram_q_valid <= 1'b1;
            else if (q_take)
                ram_q_valid <= 1'b0;

            if (q_take)
                out_valid <= 1'b1;
            else if (out_take)
                out_valid <= 1'b0;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (q_take)
            out_data <= ram_q;
    end

    assign rd_valid = out_valid && !rd_rst;
    assign rd_data = out_data;

endmodule
