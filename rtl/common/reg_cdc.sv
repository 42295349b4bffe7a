// Register request crossing with time-out

module reg_cdc #(
    parameter int TIMEOUT = 1024,
    parameter int SEND_MARGIN = 128
) (
    // ctrl side
    input  logic        ctrl_clk,
    input  logic        ctrl_rst,
    input  logic        req_valid,
    input  logic        req_we,
    input  logic [11:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        rsp_valid,
    output logic [1:0]  rsp_status,
    output logic [31:0] rsp_rdata,
    output logic        busy,

    // domain side
    input  logic        dom_clk,
    input  logic        dom_rst,
    output logic        rb_req,
    output logic        rb_we,
    output logic [11:0] rb_addr,
    output logic [31:0] rb_wdata,
    input  logic        rb_ack,
    input  logic [31:0] rb_rdata,
    input  logic        rb_err
);

    localparam logic [1:0] STATUS_DONE = 2'd0;
    localparam logic [1:0] STATUS_TIMEOUT = 2'd1;
    localparam logic [1:0] STATUS_NO_REG = 2'd2;

    // Requests carry a two-bit Gray-coded number, so one bit changes per
    // step. At most one request is outstanding: the number steps only once
    // the domain has answered the last one, so it is never one that the
    // domain has already answered, however many accesses timed out.
    function automatic logic [1:0] next_gray(input logic [1:0] g);
        case (g)
            2'b00: return 2'b01;
            2'b01: return 2'b11;
            2'b11: return 2'b10;
            default: return 2'b00;
        endcase
    endfunction

    /* verilator lint_off PROCASSINIT */
    logic [1:0]  req_id = 2'b00;
    logic [1:0]  ack_id = 2'b00;
    /* verilator lint_on PROCASSINIT */
    logic [1:0]  ack_id_c;
    logic        we_hold;
    logic [11:0] addr_hold;
    logic [31:0] wdata_hold;
    logic [31:0] dom_rdata_hold;
    logic        dom_err_hold;
    logic        dom_lost_hold;
    logic [$clog2(TIMEOUT+1)-1:0] wait_count;

    // ctrl side
    // The caller holds the request fields until the response, because the
    // send waits for the domain's answer to the last request. The answer is
    // coded and a timeout zeroes the read data after the registers, so that
    // the domain's held data and flags reach them with no logic on the way.
    logic        idle, sent, answered, send_open;
    logic [31:0] rdata_taken;
    logic        err_taken, lost_taken, timed_out;

    assign idle = ack_id_c == req_id;

    // Send a waiting access only while its answer can still come back before its
    // time-out, because the domain performs a request a few clocks after the send,
    // and an access answered with status 1 must never be performed.
    assign send_open = wait_count <= $bits(wait_count)'(TIMEOUT - SEND_MARGIN);
    assign rsp_rdata = timed_out ? '0 : rdata_taken;
    assign rsp_status = timed_out ? STATUS_TIMEOUT : err_taken ? STATUS_NO_REG : STATUS_DONE;

    always_ff @(posedge ctrl_clk) begin
        rsp_valid <= 1'b0;
        if (ctrl_rst) begin
            busy <= 1'b0;
            wait_count <= '0;
        end else if (!busy) begin
            if (req_valid) begin
                busy <= 1'b1;
                sent <= 1'b0;
                answered <= 1'b0;
                wait_count <= '0;
            end
        end else begin
            wait_count <= wait_count + 1'b1;

            // send
            if (!sent && idle && send_open) begin
                we_hold <= req_we;
                addr_hold <= req_addr;
                wdata_hold <= req_wdata;
                req_id <= next_gray(req_id);
                sent <= 1'b1;
            end

            // take the answer
            if (sent && idle && !answered) begin
                answered <= 1'b1;
                err_taken <= dom_err_hold;
                rdata_taken <= dom_rdata_hold;
                lost_taken <= dom_lost_hold;
            end

            // A request lost in a domain reset waits out the time-out.
            if (answered && !lost_taken) begin
                busy <= 1'b0;
                rsp_valid <= 1'b1;
                timed_out <= 1'b0;
            end else if (wait_count == TIMEOUT[$bits(wait_count)-1:0]) begin
                busy <= 1'b0;
                rsp_valid <= 1'b1;
                timed_out <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // flag a request that the domain performs after its access ended with status 1
    /* verilator lint_off PROCASSINIT */
    logic orphan = 1'b0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            orphan <= 1'b0;
        end else if (busy && !(answered && !lost_taken) && wait_count == $bits(wait_count)'(TIMEOUT)) begin
            if (sent && idle && !answered && !dom_lost_hold)
                $error("register request performed in the clock its access timed out");
            orphan <= sent && !answered && !idle;
        end else if (orphan && idle) begin
            orphan <= 1'b0;
            if (!dom_lost_hold)
                $error("register request performed after its access ended with status 1");
        end
    end
`endif

    // domain side
    // A request that arrives while the domain is in reset is answered as
    // lost on the first clock after the release, never performed late.
    logic [1:0] req_id_d;
    logic       absorb;
    logic       pending;

    sync_bit req_sync0 (.clk(dom_clk), .rst(1'b0), .d(req_id[0]), .q(req_id_d[0]));
    sync_bit req_sync1 (.clk(dom_clk), .rst(1'b0), .d(req_id[1]), .q(req_id_d[1]));

    always_ff @(posedge dom_clk or posedge dom_rst) begin
        if (dom_rst) begin
            rb_req <= 1'b0;
            absorb <= 1'b1;
            pending <= 1'b0;
        end else begin
            rb_req <= 1'b0;
            if (absorb) begin
                absorb <= 1'b0;
                if (req_id_d != ack_id) begin
                    dom_lost_hold <= 1'b1;
                    ack_id <= req_id_d;
                end
            end else if (!pending && req_id_d != ack_id) begin
                rb_req <= 1'b1;
                rb_we <= we_hold;
                rb_addr <= addr_hold;
                rb_wdata <= wdata_hold;
                pending <= 1'b1;
            end else if (pending && rb_ack) begin
                dom_rdata_hold <= rb_rdata;
                dom_err_hold <= rb_err;
                dom_lost_hold <= 1'b0;
                ack_id <= req_id_d;
                pending <= 1'b0;
            end
        end
    end

    sync_bit ack_sync0 (.clk(ctrl_clk), .rst(1'b0), .d(ack_id[0]), .q(ack_id_c[0]));
    sync_bit ack_sync1 (.clk(ctrl_clk), .rst(1'b0), .d(ack_id[1]), .q(ack_id_c[1]));

endmodule
