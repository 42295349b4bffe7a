// Block RAM of 32-bit words with its output register

module block_ram #(
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                  write_clk,
    input  logic                  write_enable,
    input  logic [DEPTH_LOG2-1:0] write_address,
    input  logic [31:0]           write_data,

    input  logic                  read_clk,
    input  logic                  read_enable,
    input  logic [DEPTH_LOG2-1:0] read_address,
    output logic [31:0]           read_data
);

    // Yosys never uses the output register of an inferred block RAM, and
    // without it the clock-to-output of 4.26 ns decides the clock rate, so
    // the cells are instantiated. Data leaves two cycles after read_enable,
    // through the selection of the word's byte lanes.
    if (DEPTH_LOG2 < 9 || DEPTH_LOG2 > 11) begin : size_check
        $error("block_ram: 512, 1,024 or 2,048 words");
    end

    // Every block holds its own slice of every word, 16 bits in each of two
    // blocks or 8 bits in each of four, packed two or four words to a
    // 36-bit entry and written through the byte enables. Blocks that held
    // whole words by depth would have the same nets, and the static placer
    // never pulls such blocks apart.
    localparam int BLOCKS = 1 << (DEPTH_LOG2 - 9);
    localparam int SLICE = 32 / BLOCKS;
    localparam int LANES = 4 / BLOCKS;
    localparam int GROUP_BITS = DEPTH_LOG2 > 9 ? DEPTH_LOG2 - 9 : 1;

    logic [8:0]            write_entry;
    logic [8:0]            read_entry;
    logic [GROUP_BITS-1:0] write_group;
    logic [GROUP_BITS-1:0] read_group;
    logic [GROUP_BITS-1:0] latched_group;
    logic [GROUP_BITS-1:0] out_group;
    logic [3:0]            enables;

    assign write_entry = write_address[DEPTH_LOG2-1 -: 9];
    assign read_entry = read_address[DEPTH_LOG2-1 -: 9];
    assign write_group = DEPTH_LOG2 > 9 ? GROUP_BITS'(write_address) : '0;
    assign read_group = DEPTH_LOG2 > 9 ? GROUP_BITS'(read_address) : '0;

    always_comb begin
        for (int lane = 0; lane < 4; lane++)
            enables[lane] = 32'(write_group) == lane / LANES;
    end

    // follow the entry's group to the output register
    always_ff @(posedge read_clk) begin
        latched_group <= read_group;
        out_group <= latched_group;
    end

    for (genvar k = 0; k < BLOCKS; k++) begin : block
        logic [35:0] in_bits;
        logic [35:0] out_bits;

        // every group of lanes gets the slice, the byte enables pick one
        always_comb begin
            for (int lane = 0; lane < 4; lane++)
                in_bits[9*lane +: 9] = {1'b0, write_data[k*SLICE + 8*(lane % LANES) +: 8]};
        end

        always_comb begin
            for (int part = 0; part < LANES; part++)
                read_data[k*SLICE + 8*part +: 8] = out_bits[9*(32'(out_group)*LANES + part) +: 8];
        end

        PDPW16KD #(
            .DATA_WIDTH_W(36),
            .DATA_WIDTH_R(36),
            .REGMODE     ("OUTREG"),
            .RESETMODE   ("SYNC"),
            .CSDECODE_W  ("0b000"),
            .CSDECODE_R  ("0b000"),
            .GSR         ("DISABLED")
        ) ram (
            .DI35(in_bits[35]), .DI34(in_bits[34]), .DI33(in_bits[33]), .DI32(in_bits[32]),
            .DI31(in_bits[31]), .DI30(in_bits[30]), .DI29(in_bits[29]), .DI28(in_bits[28]),
            .DI27(in_bits[27]), .DI26(in_bits[26]), .DI25(in_bits[25]), .DI24(in_bits[24]),
            .DI23(in_bits[23]), .DI22(in_bits[22]), .DI21(in_bits[21]), .DI20(in_bits[20]),
            .DI19(in_bits[19]), .DI18(in_bits[18]), .DI17(in_bits[17]), .DI16(in_bits[16]),
            .DI15(in_bits[15]), .DI14(in_bits[14]), .DI13(in_bits[13]), .DI12(in_bits[12]),
            .DI11(in_bits[11]), .DI10(in_bits[10]), .DI9(in_bits[9]), .DI8(in_bits[8]),
            .DI7 (in_bits[7]), .DI6(in_bits[6]), .DI5(in_bits[5]), .DI4(in_bits[4]),
            .DI3 (in_bits[3]), .DI2(in_bits[2]), .DI1(in_bits[1]), .DI0(in_bits[0]),
            .ADW8(write_entry[8]), .ADW7(write_entry[7]), .ADW6(write_entry[6]), .ADW5(write_entry[5]), .ADW4(write_entry[4]),
            .ADW3(write_entry[3]), .ADW2(write_entry[2]), .ADW1(write_entry[1]), .ADW0(write_entry[0]),
            .BE3 (enables[3]), .BE2(enables[2]), .BE1(enables[1]), .BE0(enables[0]),
            .CEW (write_enable), .CLKW(write_clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
            .ADR13(read_entry[8]), .ADR12(read_entry[7]), .ADR11(read_entry[6]), .ADR10(read_entry[5]), .ADR9(read_entry[4]),
            .ADR8(read_entry[3]), .ADR7(read_entry[2]), .ADR6(read_entry[1]), .ADR5(read_entry[0]),
            .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
            .DO35(out_bits[35]), .DO34(out_bits[34]), .DO33(out_bits[33]), .DO32(out_bits[32]),
            .DO31(out_bits[31]), .DO30(out_bits[30]), .DO29(out_bits[29]), .DO28(out_bits[28]),
            .DO27(out_bits[27]), .DO26(out_bits[26]), .DO25(out_bits[25]), .DO24(out_bits[24]),
            .DO23(out_bits[23]), .DO22(out_bits[22]), .DO21(out_bits[21]), .DO20(out_bits[20]),
            .DO19(out_bits[19]), .DO18(out_bits[18]), .DO17(out_bits[17]), .DO16(out_bits[16]),
            .DO15(out_bits[15]), .DO14(out_bits[14]), .DO13(out_bits[13]), .DO12(out_bits[12]),
            .DO11(out_bits[11]), .DO10(out_bits[10]), .DO9(out_bits[9]), .DO8(out_bits[8]),
            .DO7 (out_bits[7]), .DO6(out_bits[6]), .DO5(out_bits[5]), .DO4(out_bits[4]),
            .DO3 (out_bits[3]), .DO2(out_bits[2]), .DO1(out_bits[1]), .DO0(out_bits[0]),
            .CER (read_enable), .OCER(1'b1), .CLKR(read_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
            .RST (1'b0)
        );

        // the four parity bits are not used
        logic unused_parity;

        assign unused_parity = ^{out_bits[35], out_bits[26], out_bits[17], out_bits[8]};
    end

endmodule
