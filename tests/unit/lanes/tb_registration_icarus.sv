// Registration testbench for Icarus

`timescale 1ns / 1ps

module tb_registration_icarus;

    localparam int MAX_LINES = 8;

    logic         clk = 0;
    logic         rst = 1;
    logic         desc_valid, desc_ready;
    logic [237:0] desc_data;
    logic         live_valid, live_ready, test_valid, test_ready, early_valid, early_ready;
    logic [31:0]  live_data, test_data, early_data;
    logic         out_valid, out_first, out_last;
    logic [150:0] out_info;
    logic [31:0]  out_t, out_rl, out_re;
    logic [15:0]  next_index;

    registration dut (
        .clk(clk), .rst(rst),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .live_valid(live_valid), .live_ready(live_ready), .live_data(live_data),
        .test_valid(test_valid), .test_ready(test_ready), .test_data(test_data), .test_lost(1'b0),
        .early_valid(early_valid), .early_ready(early_ready), .early_data(early_data), .early_lost(1'b0),
        .line_gate(1'b1), .hold(1'b0), .next_index(next_index),
        .out_valid(out_valid), .out_first(out_first), .out_last(out_last), .out_info(out_info),
        .out_t(out_t), .out_rl(out_rl), .out_re(out_re)
    );

    always #4.5 clk = !clk;

    // stimulus and expected rows
    logic [237:0] descs [MAX_LINES];
    logic [31:0]  live [MAX_LINES*512];
    logic [31:0]  test [MAX_LINES*512];
    logic [31:0]  early [2*MAX_LINES*512];
    logic [150:0] exp_info [MAX_LINES+2];
    logic [31:0]  exp_t [(MAX_LINES+2)*512];
    logic [31:0]  exp_rl [(MAX_LINES+2)*512];
    logic [31:0]  exp_re [(MAX_LINES+2)*512];
    int n_desc, n_live, n_test, n_early, n_rows;
    int errors = 0;

    task automatic load(input string path_in, input string path_exp);
        int fd, code;
        string tag;
        logic [255:0] wide;
        logic [31:0] w;
        fd = $fopen(path_in, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open %s", path_in);
            $finish(1);
        end
        n_desc = 0; n_live = 0; n_test = 0; n_early = 0;
        while ($fscanf(fd, "%s", tag) == 1) begin
            if (tag == "D") begin
                code = $fscanf(fd, "%h", wide);
                descs[n_desc] = wide[237:0];
                n_desc++;
            end else begin
                for (int i = 0; i < 512; i++) begin
                    code = $fscanf(fd, "%h", w);
                    if (tag == "L") live[n_live++] = w;
                    else if (tag == "T") test[n_test++] = w;
                    else early[n_early++] = w;
                end
            end
        end
        $fclose(fd);
        fd = $fopen(path_exp, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open %s", path_exp);
            $finish(1);
        end
        n_rows = 0;
        while ($fscanf(fd, "%s", tag) == 1) begin
            code = $fscanf(fd, "%h", wide);
            exp_info[n_rows] = wide[150:0];
            for (int i = 0; i < 512; i++) begin code = $fscanf(fd, "%h", w); exp_t[n_rows*512 + i] = w; end
            for (int i = 0; i < 512; i++) begin code = $fscanf(fd, "%h", w); exp_rl[n_rows*512 + i] = w; end
            for (int i = 0; i < 512; i++) begin code = $fscanf(fd, "%h", w); exp_re[n_rows*512 + i] = w; end
            n_rows++;
        end
        $fclose(fd);
        $display("icarus registration: %0d lines, %0d expected rows", n_desc, n_rows);
    endtask

    // drive each stream whenever it has data
    int di = 0, li = 0, ti = 0, ei = 0;
    assign desc_valid = !rst && di < n_desc;
    assign desc_data = descs[di < n_desc ? di : 0];
    assign live_valid = !rst && li < n_live;
    assign live_data = live[li];
    assign test_valid = !rst && ti < n_test;
    assign test_data = test[ti];
    assign early_valid = !rst && ei < n_early;
    assign early_data = early[ei];

    always @(posedge clk) begin
        if (desc_valid && desc_ready) di <= di + 1;
        if (live_valid && live_ready) li <= li + 1;
        if (test_valid && test_ready) ti <= ti + 1;
        if (early_valid && early_ready) ei <= ei + 1;
    end

    // check every output beat
    int row = 0, beat = 0;
    always @(posedge clk) begin
        if (out_valid && !rst) begin
            if ((out_first !== (beat == 0)) || (out_last !== (beat == 511))) begin
                $display("FAIL: row %0d beat %0d markers", row, beat);
                errors++;
            end
            if (beat == 0 && out_info !== exp_info[row]) begin
                $display("FAIL: row %0d info %h want %h", row, out_info, exp_info[row]);
                errors++;
            end
            if (out_t !== exp_t[row*512 + beat] || out_rl !== exp_rl[row*512 + beat]
                || out_re !== exp_re[row*512 + beat]) begin
                if (errors < 10)
                    $display("FAIL: row %0d beat %0d got %h %h %h", row, beat, out_t, out_rl, out_re);
                errors++;
            end
            if (beat == 511) begin
                $display("  row %0d checked at %0t", row, $time);
                beat <= 0;
                row <= row + 1;
            end else begin
                beat <= beat + 1;
            end
        end
    end

    // every control output is known once reset has been applied
    always @(negedge clk)
        if (!rst && ($isunknown(desc_ready) || $isunknown(live_ready) || $isunknown(out_valid))) begin
            $display("FAIL: unknown control output at %0t", $time);
            errors++;
        end

    initial begin
        string path_in, path_exp;
        if (!$value$plusargs("in=%s", path_in) || !$value$plusargs("exp=%s", path_exp)) begin
            $display("FAIL: give +in= and +exp=");
            $finish(1);
        end
        load(path_in, path_exp);
        // Hold reset long enough for the lanes' valid pipeline, which has no
        // reset of its own, to fill with the registration's reset values.
        repeat (8) @(posedge clk);
        #1 rst = 0;
        wait (row == n_rows || $time > 200000);
        if (row != n_rows) begin
            $display("FAIL: %0d of %0d rows seen", row, n_rows);
            errors++;
        end
        if (errors == 0) $display("icarus registration: PASSED");
        else $display("icarus registration: FAILED with %0d errors", errors);
        $finish(errors != 0);
    end

endmodule
