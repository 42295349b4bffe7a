// Simulation models of the ECP5 cells used by the host link and ctrl
/* verilator lint_off DECLFILENAME */

module IDDRX1F (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    logic rise;
    logic fall;

    always_ff @(posedge SCLK) rise <= D;
    always_ff @(negedge SCLK) fall <= D;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
        end
    end

endmodule

module ODDRX1F (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    logic first;
    logic second;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule

/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
    parameter string DEL_MODE = "USER_DEFINED",
    parameter int DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    // no delay in the model, the testbench reads the tap count
    int taps;

    always_ff @(posedge MOVE or negedge LOADN) begin
        if (!LOADN)
            taps <= DEL_VALUE;
        else if (!DIRECTION && taps < 127)
            taps <= taps + 1;
        else if (DIRECTION && taps > 0)
            taps <= taps - 1;
    end

    assign Z = A;
    assign CFLAG = 1'b0;

endmodule
/* verilator lint_on UNUSEDPARAM */

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module PDPW16KD #(
    parameter DATA_WIDTH_W = 36,
    parameter DATA_WIDTH_R = 36,
    parameter REGMODE = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter CSDECODE_W = "0b000",
    parameter CSDECODE_R = "0b000",
    parameter GSR = "ENABLED"
) (
    input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input  logic BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
    input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
    input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
    output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

    // Both ports 36 bits wide, 512 words, the read word address on
    // ADR13..ADR5. Chip selects and reset are not modelled.
    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
            $error("PDPW16KD model: only 36-bit ports");
    end

    logic [35:0] words [512];
    logic [35:0] latched;
    logic [35:0] registered;
    logic [35:0] data_in;
    logic [8:0]  write_word;
    logic [8:0]  read_word;

    assign data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    assign write_word = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    assign read_word = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};

    always @(posedge CLKW) begin
        if (CEW) begin
            if (BE0) words[write_word][8:0] <= data_in[8:0];
            if (BE1) words[write_word][17:9] <= data_in[17:9];
            if (BE2) words[write_word][26:18] <= data_in[26:18];
            if (BE3) words[write_word][35:27] <= data_in[35:27];
        end
    end

    always @(posedge CLKR) begin
        if (CER)
            latched <= words[read_word];
        if (OCER)
            registered <= latched;
    end

    // the mode strings differ in length
    /* verilator lint_off WIDTHEXPAND */
    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = REGMODE == "OUTREG" ? registered : latched;
    /* verilator lint_on WIDTHEXPAND */

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

module USRMCLK (
    input  logic USRMCLKI,
    input  logic USRMCLKTS
);

    // the testbench's flash model follows this pin
    /* verilator lint_off UNUSEDSIGNAL */
    logic pin;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pin = USRMCLKTS ? 1'b0 : USRMCLKI;

endmodule
