// Ethernet transmit MAC

module mac_tx (
    input  logic       clk,
    input  logic       rst,

    input  logic       start,
    output logic       data_soon,
    input  logic       in_valid,
    output logic       in_ready,
    input  logic [7:0] in_data,
    input  logic       in_last,

    output logic [7:0] tx_data,
    output logic       tx_en,
    output logic       frame_sent
);

    localparam int MIN_DATA = 60;
    localparam int GAP = 12;

    typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT} state_t;

    state_t      state;
    logic [3:0]  count;
    logic [5:0]  data_count;
    logic [31:0] crc;
    logic [31:0] crc_step;
    logic        fold;
    logic [31:0] fcs;

    // A frame starts on the source's request, and the source sends its
    // first byte when told, so that every byte meets a ready MAC. The first
    // byte arrives three cycles after data_soon, through the source's load
    // flop and the skid buffer.
    assign in_ready = !rst && state == DATA;
    assign data_soon = state == PREAMBLE && count == 4'd5;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && state == DATA && !in_valid)
            $error("%m: the frame source missed a byte");
`endif

    // The CRC takes each byte from tx_data one cycle after it is sent, so
    // the first FCS byte comes from the CRC that includes the last byte.
    crc32_next crc_update (.crc(crc), .data(tx_data), .next(crc_step));

    assign fcs = count == 4'd0 ? ~crc_step : ~crc;

    always_ff @(posedge clk) begin
        frame_sent <= 1'b0;

        if (rst) begin
            state <= IDLE;
            tx_en <= 1'b0;
            tx_data <= 8'h00;
            fold <= 1'b0;
        end else begin
            if (fold)
                crc <= crc_step;
            fold <= 1'b0;

            case (state)
                IDLE: begin
                    tx_en <= 1'b0;
                    count <= '0;
                    data_count <= '0;
                    crc <= 32'hFFFFFFFF;
                    if (start)
                        state <= PREAMBLE;
                end

                // seven preamble bytes and the start frame delimiter
                PREAMBLE: begin
                    tx_en <= 1'b1;
                    tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
                    count <= count + 1'b1;
                    if (count == 4'd7)
                        state <= DATA;
                end

                DATA: begin
                    tx_en <= 1'b1;
                    tx_data <= in_data;
                    fold <= 1'b1;
                    if (data_count != 6'(MIN_DATA))
                        data_count <= data_count + 1'b1;
                    if (in_last) begin
                        count <= '0;
                        if (data_count >= 6'(MIN_DATA - 1))
                            state <= FCS;
                        else
                            state <= PAD;
                    end
                end

                PAD: begin
                    tx_data <= 8'h00;
                    fold <= 1'b1;
                    data_count <= data_count + 1'b1;
                    if (data_count == 6'(MIN_DATA - 1))
                        state <= FCS;
                end

                // FCS, least significant byte first
                FCS: begin
                    tx_data <= fcs[8*count[1:0] +: 8];
                    count <= count + 1'b1;
                    if (count == 4'd3) begin
                        count <= '0;
                        state <= GAP_WAIT;
                    end
                end

                default: begin
                    tx_en <= 1'b0;
                    count <= count + 1'b1;
                    if (count == 4'(GAP - 1)) begin
                        frame_sent <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
