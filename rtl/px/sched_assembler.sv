// Row stream assembler from the controllers' response channels

module sched_assembler (
    input  logic         clk,
    input  logic         rst,

    // a mem reset dropped the reads in flight
    input  logic         cut,

    // parity of every row read, in issue order
    input  logic         row_push,
    input  logic         row_parity,
    input  logic         row_dead,
    output logic         row_room,

    // one response channel of each controller
    input  logic [7:0]   in_valid,
    output logic [7:0]   in_ready,
    input  logic [255:0] in_data,
    output logic [7:0]   taken,

    // rows in column order
    output logic         out_valid,
    input  logic         out_ready,
    output logic [31:0]  out_data,
    output logic         out_lost
);

    // Rows waiting for their data. Whether one waits is a register, worked
    // out from the push and the end of a row.
    logic       rows [8];
    logic [3:0] row_wr, row_rd;
    logic       row_avail, row_odd, row_end;
    assign row_room = (row_wr - row_rd) != 4'd8;
    assign row_odd = rows[row_rd[2:0]];

    always_ff @(posedge clk) begin
        if (row_push)
            rows[row_wr[2:0]] <= row_parity;
    end

    // Rows pushed while the controllers cannot serve were never read. Each
    // row keeps that in a flip-flop, and the head row's flag is registered
    // as the head moves.
    logic [7:0] dead;
    logic [2:0] rd_next;
    logic       head_dead;
    assign rd_next = row_rd[2:0] + 3'(row_end);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            dead <= '0;
            head_dead <= 1'b0;
        end else begin
            if (row_push)
                dead[row_wr[2:0]] <= row_dead;
            head_dead <= row_push && row_wr[2:0] == rd_next ? row_dead : dead[rd_next];
        end
    end

    // Take each row as six chunks: the top controllers 0 to 3, then the
    // bottom device of the row's parity on buses 4 and 5. The source of the
    // next chunk is prepared in a register.
    logic [2:0] chunk, source;
    logic [7:0] source_hot;
    logic [6:0] left;
    logic       move;

    // Rows issued before a cut lost their data with the response FIFOs.
    // They are handed on as zeros, so the registration still gets every
    // row that it was promised.
    logic       lost, lost_last, zeros;
    logic [3:0] lost_end;
    assign zeros = lost || head_dead;

    assign out_valid = row_avail && (zeros || (in_valid & source_hot) != 8'd0);
    // Select the chunk by AND-OR with a one-hot copy of the source, which
    // maps to fewer LUTs than an 8:1 multiplexer, and gives zeros while
    // lost rows are handed on.
    always_comb begin
        out_data = '0;
        for (int k = 0; k < 8; k++)
            out_data = out_data | (in_data[32*k +: 32] & {32{source_hot[k] && !zeros}});
    end
    assign in_ready = (row_avail && out_ready && !zeros) ? 8'd1 << source : 8'd0;
    assign out_lost = zeros;
    assign move = out_valid && out_ready;
    assign taken = (move && !zeros) ? 8'd1 << source : 8'd0;
    assign row_end = move && left == 7'd0 && chunk == 3'd5;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            row_wr <= '0;
            row_rd <= '0;
            row_avail <= 1'b0;
            lost_last <= 1'b0;
            chunk <= '0;
            source <= '0;
            source_hot <= 8'd1;
            left <= 7'd86;
            lost <= 1'b0;
            lost_end <= '0;
        end else begin
            if (row_push)
                row_wr <= row_wr + 1'b1;
            row_avail <= row_wr + 4'(row_push) != row_rd + 4'(row_end);

            // whether the next row read is the last one lost
            lost_last <= row_rd + 4'(row_end) + 1'b1 == (cut ? row_wr + 4'(row_push) : lost_end);

            // mark the rows issued so far as lost
            if (cut) begin
                lost <= row_wr != row_rd || row_push;
                lost_end <= row_wr + 4'(row_push);
            end else if (lost && row_end && lost_last) begin
                lost <= 1'b0;
            end
            if (move) begin
                if (left != 7'd0) begin
                    left <= left - 1'b1;
                end else begin
                    case (chunk)
                        3'd3: begin
                            source <= {2'b10, row_odd};
                            source_hot <= row_odd ? 8'b0010_0000 : 8'b0001_0000;
                            left <= 7'd81;
                        end
                        3'd4: begin
                            source <= {2'b11, row_odd};
                            source_hot <= row_odd ? 8'b1000_0000 : 8'b0100_0000;
                            left <= 7'd81;
                        end
                        3'd5: begin
                            source <= 3'd0;
                            source_hot <= 8'd1;
                            left <= 7'd86;
                            row_rd <= row_rd + 1'b1;
                        end
                        default: begin
                            source <= chunk + 1'b1;
                            source_hot <= source_hot << 1;
                            left <= 7'd86;
                        end
                    endcase
                    chunk <= (chunk == 3'd5) ? 3'd0 : chunk + 1'b1;
                end
            end
        end
    end

endmodule
