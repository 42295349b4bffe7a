// Register crossing testbench

`timescale 1ns / 1ps

module tb_reg_cdc;

    localparam int TIMEOUT = 1024;
    // The time-out is counted from the clock that takes the request, and the
    // answer needs a few clocks of its own on top.
    localparam int TIMEOUT_SLACK = 32;
    localparam int ANSWER_LIMIT = 64;
    localparam int REGISTERS = 16;
    localparam logic [11:0] SWEEP_ADDR = 12'h018;
    localparam int SWEEP_FIRST = TIMEOUT - 200;
    localparam int SWEEP_LAST = TIMEOUT + 20;
    localparam int WATCH_CLOCKS = 200;

    int errors = 0;
    int checks = 0;
    real dom_half_period = 4.545;

    // clocks and resets
    logic ctrl_clk = 1'b0;
    logic dom_clk = 1'b0;
    logic dom_running = 1'b1;
    logic ctrl_rst_req = 1'b1;
    logic dom_hold = 1'b1;
    logic ctrl_rst, dom_rst;

    always #10.0 ctrl_clk = !ctrl_clk;

    initial begin
        void'($value$plusargs("dom_half_period=%f", dom_half_period));
        forever begin
            #(dom_half_period);
            if (dom_running)
                dom_clk = !dom_clk;
        end
    end

    reset_sync ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_req), .rst_out(ctrl_rst));
    reset_sync dom_reset (.clk(dom_clk), .rst_in(dom_hold), .rst_out(dom_rst));

    // crossing
    logic        req_valid = 1'b0, req_we = 1'b0;
    logic [11:0] req_addr = '0;
    logic [31:0] req_wdata = '0;
    logic        rsp_valid, busy;
    logic [1:0]  rsp_status;
    logic [31:0] rsp_rdata;
    logic        rb_req, rb_we, rb_ack, rb_err;
    logic [11:0] rb_addr;
    logic [31:0] rb_wdata, rb_rdata;

    reg_cdc #(.TIMEOUT(TIMEOUT)) dut (
        .ctrl_clk  (ctrl_clk),
        .ctrl_rst  (ctrl_rst),
        .req_valid (req_valid),
        .req_we    (req_we),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .rsp_valid (rsp_valid),
        .rsp_status(rsp_status),
        .rsp_rdata (rsp_rdata),
        .busy      (busy),
        .dom_clk   (dom_clk),
        .dom_rst   (dom_rst),
        .rb_req    (rb_req),
        .rb_we     (rb_we),
        .rb_addr   (rb_addr),
        .rb_wdata  (rb_wdata),
        .rb_ack    (rb_ack),
        .rb_rdata  (rb_rdata),
        .rb_err    (rb_err)
    );

    // Domain register file, answering two clocks after the request. Its
    // contents stay through a domain reset, as the register files of the
    // link and px windows do.
    logic [31:0] registers [REGISTERS];
    int          performed = 0;
    logic        last_we;
    logic [11:0] last_addr;
    logic [31:0] last_wdata;
    logic [1:0]  answer_due = '0;
    logic        answer_err;
    logic [31:0] answer_data;

    initial
        for (int i = 0; i < REGISTERS; i++)
            registers[i] = 32'h0;

    always @(posedge dom_clk) begin
        rb_ack <= 1'b0;
        if (answer_due == 2'd1) begin
            rb_ack <= 1'b1;
            rb_rdata <= answer_data;
            rb_err <= answer_err;
        end
        if (answer_due != 2'd0)
            answer_due <= answer_due - 2'd1;
        if (rb_req) begin
            performed++;
            last_we = rb_we;
            last_addr = rb_addr;
            last_wdata = rb_wdata;
            $display("%0t dom: %s of 0x%03h performed", $time, rb_we ? "write" : "read", rb_addr);
            answer_err = rb_addr[1:0] != 2'd0 || rb_addr >= 12'(4 * REGISTERS);
            answer_data = answer_err ? 32'h0 : registers[rb_addr[5:2]];
            if (rb_we && !answer_err) begin
                registers[rb_addr[5:2]] = rb_wdata;
                answer_data = rb_wdata;
            end
            answer_due <= 2'd2;
        end
    end

    // checks
    task automatic fail(input string message);
        errors++;
        $display("%0t ERROR: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input longint got, input longint want);
        checks++;
        if (got != want)
            fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
    endtask

    // one access, sent in the next ctrl clock
    logic [31:0] got_data;
    logic [1:0]  got_status;
    int          got_clocks;

    logic hold_with_request = 1'b0;

    task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
        @(posedge ctrl_clk);
        while (busy) @(posedge ctrl_clk);
        #1;
        if (hold_with_request)
            dom_hold = 1'b1;
        req_valid = 1'b1;
        req_we = we;
        req_addr = addr;
        req_wdata = wdata;
        got_clocks = 0;
        @(posedge ctrl_clk);
        #1;
        req_valid = 1'b0;
        while (!rsp_valid && got_clocks < 4 * TIMEOUT) begin
            @(posedge ctrl_clk);
            got_clocks++;
        end
        if (!rsp_valid)
            fail($sformatf("no answer to the access of 0x%03h within %0d ctrl clocks", addr, 4 * TIMEOUT));
        got_data = rsp_rdata;
        got_status = rsp_status;
    endtask

    // an access that the domain must perform once, with its own fields
    task automatic answered(input string what, input logic we, input logic [11:0] addr,
                            input logic [31:0] wdata, input logic [31:0] want);
        int earlier;
        earlier = performed;
        access(we, addr, wdata);
        #100;
        $display("%0t tb: %s answered with status %0d and 0x%08h after %0d ctrl clocks", $time, what,
                 got_status, got_data, got_clocks);
        expect_equal($sformatf("status of %s", what), got_status, 0);
        expect_equal($sformatf("data of %s", what), got_data, want);
        expect_equal($sformatf("times %s was performed", what), performed - earlier, 1);
        if (performed - earlier == 1) begin
            expect_equal($sformatf("direction of %s in the domain", what), last_we, we);
            expect_equal($sformatf("address of %s in the domain", what), last_addr, addr);
            if (we)
                expect_equal($sformatf("write data of %s in the domain", what), last_wdata, wdata);
        end
        checks++;
        if (got_clocks > ANSWER_LIMIT)
            fail($sformatf("%s took %0d ctrl clocks", what, got_clocks));
    endtask

    // an access that must time out and never reach the domain
    task automatic refused(input string what, input logic we, input logic [11:0] addr,
                           input logic [31:0] wdata);
        int earlier;
        earlier = performed;
        access(we, addr, wdata);
        $display("%0t tb: %s answered with status %0d and 0x%08h after %0d ctrl clocks", $time, what,
                 got_status, got_data, got_clocks);
        expect_equal($sformatf("status of %s", what), got_status, 1);
        checks++;
        if (got_clocks < TIMEOUT || got_clocks > TIMEOUT + TIMEOUT_SLACK)
            fail($sformatf("%s ended after %0d ctrl clocks, expected %0d to %0d", what, got_clocks,
                           TIMEOUT, TIMEOUT + TIMEOUT_SLACK));
        expect_equal($sformatf("accesses performed during %s", what), performed - earlier, 0);
    endtask

    // Send reads and writes in turn, each after the answer to the one before.
    task automatic refuse_in_a_row(input string why, input int base, input int count);
        logic [11:0] addr;
        for (int n = 0; n < count; n++) begin
            addr = 12'(4 * ((base + n) % REGISTERS));
            if (n % 2 == 0)
                refused($sformatf("read %0d of 0x%03h %s", n + 1, addr, why), 1'b0, addr, 32'h0);
            else
                refused($sformatf("write %0d of 0x%03h %s", n + 1, addr, why), 1'b1, addr,
                        32'hDEAD_0000 | 32'(n));
        end
    endtask

    // No register may have changed while the domain could not answer.
    logic [31:0] contents [REGISTERS];

    task automatic check_contents(input string when);
        for (int i = 0; i < REGISTERS; i++)
            answered($sformatf("read of 0x%03h %s", 4 * i, when), 1'b0, 12'(4 * i), 32'h0, contents[i]);
    endtask

    task automatic release_domain();
        dom_hold = 1'b0;
        @(negedge dom_rst);
        $display("%0t tb: domain reset ended", $time);
    endtask

    // the domain in reset
    task automatic test_reset(input int count);
        $display("%0t tb: domain in reset for %0d accesses", $time, count);
        answered("read of 0x000 before the reset", 1'b0, 12'h000, 32'h0, contents[0]);

        // The reset starts in the clock that sends a write, which is still
        // in the synchronizer, so it must be absorbed and never performed.
        hold_with_request = 1'b1;
        refused("write of 0x03C sent as the reset starts", 1'b1, 12'h03C, 32'hBAD0_003C);
        hold_with_request = 1'b0;
        refuse_in_a_row("in reset", 1, count);
        release_domain();

        // use the port in the first ctrl clock after the reset ends
        answered("write of 0x014 in the first clock after the reset", 1'b1, 12'h014, 32'h1234_0005,
                 32'h1234_0005);
        contents[5] = 32'h1234_0005;
        check_contents("after the reset");
    endtask

    // the domain clock stopped, then the domain held while it comes back
    task automatic test_stopped_clock();
        $display("%0t tb: domain clock stopped", $time);
        answered("read of 0x004 before the stop", 1'b0, 12'h004, 32'h0, contents[1]);
        @(posedge dom_clk);
        dom_running = 1'b0;
        refuse_in_a_row("with the clock stopped", 3, 12);
        dom_hold = 1'b1;
        #1000;
        dom_running = 1'b1;
        #1000;
        release_domain();
        answered("read of 0x008 after the clock came back", 1'b0, 12'h008, 32'h0, contents[2]);
        answered("write of 0x020 after the clock came back", 1'b1, 12'h020, 32'h0000_8F1F, 32'h0000_8F1F);
        contents[8] = 32'h0000_8F1F;
        check_contents("after the clock came back");
    endtask

    int sweep_performed = 0;
    int sweep_timed_out = 0;

    // A write times out in reset, and the write after it waits for the domain
    // to absorb that request. The domain reset ends in the given ctrl clock
    // of the second write, counted from the clock that took it.
    task automatic release_in_wait(input int release_clock);
        string       what;
        int          index;
        int          earlier;
        logic [31:0] second_value;
        logic [31:0] want;

        index = int'(SWEEP_ADDR[5:2]);
        second_value = 32'hA200_0000 | 32'(release_clock);
        what = $sformatf("second write of 0x%03h with the release in clock %0d", SWEEP_ADDR, release_clock);

        // time out a first write in reset
        dom_hold = 1'b1;
        wait (dom_rst);
        refused($sformatf("first write of 0x%03h before the release in clock %0d", SWEEP_ADDR, release_clock),
                1'b1, SWEEP_ADDR, 32'hA100_0000 | 32'(release_clock));

        // write again and end the reset during its wait
        earlier = performed;
        fork
            access(1'b1, SWEEP_ADDR, second_value);
            begin
                @(posedge busy);
                repeat (release_clock) @(posedge ctrl_clk);
                #1;
                dom_hold = 1'b0;
            end
        join
        wait (!dom_rst);

        // A late send is performed some clocks after the time-out, so the
        // request strobe is watched well past the answer.
        repeat (WATCH_CLOCKS) @(posedge ctrl_clk);
        $display("%0t tb: %s answered with status %0d after %0d ctrl clocks, performed %0d times", $time,
                 what, got_status, got_clocks, performed - earlier);

        // check the answer time
        checks++;
        if (got_clocks > TIMEOUT + TIMEOUT_SLACK)
            fail($sformatf("%s ended after %0d ctrl clocks, expected at most %0d", what, got_clocks,
                           TIMEOUT + TIMEOUT_SLACK));

        // check the outcome against what the domain saw
        want = contents[index];
        if (got_status == 2'd0) begin
            sweep_performed++;
            want = second_value;
            expect_equal($sformatf("times the %s was performed", what), performed - earlier, 1);
            if (performed - earlier == 1) begin
                expect_equal($sformatf("direction of the %s in the domain", what), last_we, 1);
                expect_equal($sformatf("address of the %s in the domain", what), last_addr, SWEEP_ADDR);
                expect_equal($sformatf("write data of the %s in the domain", what), last_wdata, second_value);
            end
        end else if (got_status == 2'd1) begin
            sweep_timed_out++;
            checks++;
            if (got_clocks < TIMEOUT)
                fail($sformatf("%s ended with status 1 after %0d ctrl clocks, expected at least %0d", what,
                               got_clocks, TIMEOUT));
            expect_equal($sformatf("times the %s was performed after status 1", what), performed - earlier, 0);
        end else begin
            checks++;
            fail($sformatf("%s ended with status %0d", what, got_status));
        end
        expect_equal($sformatf("register 0x%03h after the %s", SWEEP_ADDR, what), registers[index], want);

        // read the register back
        answered($sformatf("read of 0x%03h after the release in clock %0d", SWEEP_ADDR, release_clock), 1'b0,
                 SWEEP_ADDR, 32'h0, want);

        // Take the register as it is, so that a fault is reported once and
        // the next release clock starts from a known value.
        contents[index] = registers[index];
    endtask

    task automatic test_release_sweep();
        $display("%0t tb: domain reset ended in each ctrl clock %0d to %0d of a waiting write", $time,
                 SWEEP_FIRST, SWEEP_LAST);
        sweep_performed = 0;
        sweep_timed_out = 0;
        for (int release_clock = SWEEP_FIRST; release_clock <= SWEEP_LAST; release_clock++)
            release_in_wait(release_clock);
        $display("%0t tb: release sweep done, %0d writes performed, %0d timed out", $time, sweep_performed,
                 sweep_timed_out);
        check_contents("after the release sweep");
    endtask

    // an address without a register answers with status 2 and is performed
    task automatic test_no_register();
        int earlier;
        earlier = performed;
        access(1'b0, 12'h0F0, 32'h0);
        #100;
        $display("%0t tb: read of 0x0F0 answered with status %0d", $time, got_status);
        expect_equal("status of a read without a register", got_status, 2);
        expect_equal("times that read was performed", performed - earlier, 1);
    endtask

    // run
    initial begin
        $display("tb_reg_cdc: domain clock half period %0.3f ns, ctrl 10 ns", dom_half_period);
        #200;
        ctrl_rst_req = 1'b0;
        #200;
        release_domain();

        // bring-up, every register written once
        for (int i = 0; i < REGISTERS; i++) begin
            contents[i] = (i == 0) ? 32'h0000_8000 : 32'h0100_0000 * 32'(i) + 32'(3 * i + 1);
            answered($sformatf("write of 0x%03h at bring-up", 4 * i), 1'b1, 12'(4 * i), contents[i], contents[i]);
        end
        check_contents("at bring-up");
        test_no_register();

        // A wider request number would only move the fault further out, so
        // the longest run exceeds what six bits can count.
        test_reset(12);
        test_stopped_clock();
        test_reset(66);
        test_release_sweep();

        $display("tb_reg_cdc: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("tb_reg_cdc: PASS");
        else
            $display("tb_reg_cdc: FAIL with %0d errors", errors);
        $finish;
    end

    // give up on a hung run
    initial begin
        #40ms;
        fail("time-out");
        $display("tb_reg_cdc: FAIL with %0d errors", errors);
        $finish;
    end

endmodule
