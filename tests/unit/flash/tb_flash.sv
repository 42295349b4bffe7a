// Field update over the register bus
`timescale 1ps/1ps

module tb_flash;
  `include "check.svh"

  localparam integer FLASH_BYTES = 1 << 24;
  localparam integer PRIMARY_SIZE = 'h400000;
  localparam integer GOLDEN = 'h400000;
  localparam integer GOLDEN_BYTES = 'h1D6A29;
  localparam integer JUMP = 'hFFFF00;
  localparam [23:0] JEDEC_ID = 24'h5A6018;

  // register addresses of the global window
  localparam [15:0] IDENT = 16'h0000;
  localparam [15:0] FLASH_CONTROL = 16'h0020;
  localparam [15:0] FLASH_DATA = 16'h0024;
  localparam [15:0] FLASH_DATA4 = 16'h0028;
  localparam [15:0] FLASH_PRIMARY_SIZE = 16'h002C;
  localparam [15:0] FLASH_REFUSED = 16'h0040;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         request_valid = 1'b0;
  wire        request_ready;
  reg  [87:0] request_data = '0;
  wire        response_valid;
  wire [95:0] response_data;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        flash_miso;
  wire        flash_wp_n;
  wire        flash_hold_n;

  always #10000 clk = ~clk;

  // the other windows stay in reset and unanswered
  ctrl_unit #(.PHY_RESET_CLOCKS(16), .RELOAD_DELAY(16), .RELOAD_PULSE(16)) dut (
    .ctrl_clk(clk), .ctrl_rst(rst),
    .request_valid(request_valid), .request_ready(request_ready), .request_data(request_data),
    .response_valid(response_valid), .response_ready(1'b1), .response_data(response_data),
    .word_clk(clk), .word_rst(1'b1), .word_window_rst(1'b1), .word_rb_req(), .word_rb_we(), .word_rb_addr(), .word_rb_wdata(),
    .word_rb_ack(1'b0), .word_rb_rdata(32'd0), .word_rb_err(1'b0),
    .px_clk(clk), .px_rst(1'b1), .px_rb_req(), .px_rb_we(), .px_rb_addr(), .px_rb_wdata(),
    .px_rb_ack(1'b0), .px_rb_rdata(32'd0), .px_rb_err(1'b0),
    .mem_clk(clk), .mem_rst(1'b1), .mem_rb_req(), .mem_rb_we(), .mem_rb_addr(), .mem_rb_wdata(),
    .mem_rb_ack(1'b0), .mem_rb_rdata(32'd0), .mem_rb_err(1'b0),
    .corr_clk(clk), .corr_rst(1'b1), .corr_rb_req(), .corr_rb_we(), .corr_rb_addr(), .corr_rb_wdata(),
    .corr_rb_ack(1'b0), .corr_rb_rdata(32'd0), .corr_rb_err(1'b0),
    .eth_clk(clk), .eth_rst(1'b1), .eth_rb_req(), .eth_rb_we(), .eth_rb_addr(), .eth_rb_wdata(),
    .eth_rb_ack(1'b0), .eth_rb_rdata(32'd0), .eth_rb_err(1'b0),
    .link_rb_req(), .link_rb_we(), .link_rb_addr(), .link_rb_wdata(),
    .link_rb_ack(1'b0), .link_rb_rdata(32'd0), .link_rb_err(1'b0),
    .eth_rx_clk(clk), .eth_rx_rst(1'b1),
    .word_hold(), .px_hold(), .mem_hold(), .corr_hold(), .eth_hold(), .pll_locked(3'd0),
    .eth_reset_n(), .led(), .fpga_reload_n(),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
  );

  // SCK has no port, the model takes it from the USRMCLK model
  spi_flash_model #(.SIZE_BYTES(FLASH_BYTES), .JEDEC_ID(JEDEC_ID)) flash (
    .cs_n(flash_cs_n), .sck(dut.globals.flash.clock_pin.mclk), .mosi(flash_mosi),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n), .miso(flash_miso)
  );

  // contents the flash must hold
  reg [7:0] expected [0:FLASH_BYTES-1];

  function automatic [7:0] old_primary(input integer location);
    old_primary = location[7:0] ^ location[15:8] ^ 8'hA5;
  endfunction

  function automatic [7:0] new_primary(input integer location);
    new_primary = location[7:0] ^ {location[11:8], location[15:12]} ^ 8'h3C;
  endfunction

  function automatic [7:0] golden_byte(input integer location);
    golden_byte = location[7:0] ^ location[15:8] ^ location[23:16] ^ 8'h5A;
  endfunction

  function automatic integer differences(input integer first, input integer bytes);
    integer k;
    differences = 0;
    for (k = first; k < first + bytes; k = k + 1)
      if (flash.peek(k) !== expected[k])
        differences = differences + 1;
  endfunction

  // register access as the host makes it
  reg [15:0] sequence_number = 16'd1;
  reg [31:0] read_value;
  reg [1:0]  access_status;
  reg        access_cut;

  task automatic access(input bit write, input [15:0] location, input [31:0] value);
    @(negedge clk);
    request_data = {sequence_number, write ? 8'h02 : 8'h01, 16'd0, location, value};
    request_valid = 1'b1;
    while (!request_ready)
      @(negedge clk);
    @(negedge clk);
    request_valid = 1'b0;
    sequence_number = sequence_number + 16'd1;
    access_cut = 1'b0;
    while (!response_valid && !rst)
      @(negedge clk);
    if (rst) begin
      access_cut = 1'b1;
    end else begin
      if (!write)
        read_value = response_data[31:0];
      access_status = response_data[65:64];
    end
  endtask

  task automatic write_register(input [15:0] location, input [31:0] value);
    access(1'b1, location, value);
  endtask

  task automatic read_register(input [15:0] location);
    access(1'b0, location, 32'd0);
  endtask

  // one flash command in its own transaction
  task automatic command(input [7:0] opcode);
    write_register(FLASH_CONTROL, 32'd1);
    write_register(FLASH_DATA, {24'd0, opcode});
    write_register(FLASH_CONTROL, 32'd0);
  endtask

  task automatic open_with_address(input [7:0] opcode, input integer location);
    write_register(FLASH_CONTROL, 32'd1);
    write_register(FLASH_DATA4, {location[7:0], location[15:8], location[23:16], opcode});
  endtask

  integer polls;

  task automatic wait_ready;
    polls = 0;
    do begin
      write_register(FLASH_CONTROL, 32'd1);
      write_register(FLASH_DATA4, 32'h0000_0005);
      read_register(FLASH_DATA4);
      write_register(FLASH_CONTROL, 32'd0);
      polls = polls + 1;
    end while (read_value[8] && polls < 1000);
  endtask

  task automatic erase(input [7:0] opcode, input integer location);
    integer block;
    integer k;
    block = opcode == 8'h20 ? 4096 : opcode == 8'h52 ? 32768 : 65536;
    command(8'h06);
    open_with_address(opcode, location);
    write_register(FLASH_CONTROL, 32'd0);
    wait_ready();
    for (k = location - location % block; k < location - location % block + block; k = k + 1)
      expected[k] = 8'hFF;
  endtask

  // program bytes from the start of a page, four to a register write
  task automatic program_bytes(input integer location, input integer bytes);
    integer k;
    command(8'h06);
    open_with_address(8'h02, location);
    for (k = 0; k < bytes; k = k + 4)
      write_register(FLASH_DATA4, {new_primary(location + k + 3), new_primary(location + k + 2),
                                   new_primary(location + k + 1), new_primary(location + k)});
    write_register(FLASH_CONTROL, 32'd0);
    wait_ready();
    for (k = 0; k < bytes; k = k + 1)
      expected[location + k] = new_primary(location + k);
  endtask

  integer read_errors;

  task automatic read_back(input integer location, input integer bytes);
    integer k;
    read_errors = 0;
    open_with_address(8'h03, location);
    for (k = 0; k < bytes; k = k + 4) begin
      write_register(FLASH_DATA4, 32'd0);
      read_register(FLASH_DATA4);
      if (read_value !== {expected[location + k + 3], expected[location + k + 2],
                          expected[location + k + 1], expected[location + k]})
        read_errors = read_errors + 1;
    end
    write_register(FLASH_CONTROL, 32'd0);
  endtask

  task automatic read_id;
    write_register(FLASH_CONTROL, 32'd1);
    write_register(FLASH_DATA4, 32'h0000_009F);
    read_register(FLASH_DATA4);
    write_register(FLASH_CONTROL, 32'd0);
  endtask

  // a command that flash_spi must refuse, with write enable sent first
  integer refused_before;
  integer transactions_before;
  reg     control_refused;

  task automatic refused(input [7:0] opcode, input integer location, input string name);
    command(8'h06);
    transactions_before = flash.transactions;
    write_register(FLASH_CONTROL, 32'd1);
    write_register(FLASH_DATA4, {location[7:0], location[15:8], location[23:16], opcode});
    write_register(FLASH_DATA4, 32'h0000_0000);
    read_register(FLASH_CONTROL);
    control_refused = read_value[2];
    write_register(FLASH_CONTROL, 32'd0);
    check(control_refused && flash.transactions == transactions_before,
          $sformatf("%s is refused with FLASH_CONTROL bit 2 and CS# never low", name));
  endtask

  integer k;
  integer refused_count;
  integer cut_before;
  integer flash_errors;

  initial begin
    $display("tb_flash: presetting the flash with an old primary, the golden image and the jump page");
    for (k = 0; k < FLASH_BYTES; k = k + 1)
      expected[k] = 8'hFF;
    for (k = 0; k < 'h30000; k = k + 1)
      expected[k] = old_primary(k);
    for (k = GOLDEN; k < GOLDEN + GOLDEN_BYTES; k = k + 1)
      expected[k] = golden_byte(k);
    for (k = JUMP; k < JUMP + 58; k = k + 1)
      expected[k] = golden_byte(k);
    for (k = 0; k < FLASH_BYTES; k = k + 1)
      if (expected[k] != 8'hFF)
        flash.poke(k, expected[k]);

    repeat (20) @(posedge clk);
    rst = 1'b0;

    $display("tb_flash: identification");
    read_register(IDENT);
    check(read_value == 32'h4344_3244, "IDENT reads 0x43443244 in the first access after the ctrl reset");
    read_register(FLASH_PRIMARY_SIZE);
    check(read_value == PRIMARY_SIZE, $sformatf("FLASH_PRIMARY_SIZE reads 0x%06X", read_value));
    read_id();
    check(read_value[31:8] == {JEDEC_ID[7:0], JEDEC_ID[15:8], JEDEC_ID[23:16]},
          $sformatf("JEDEC ID bytes 0x%06X", read_value[31:8]));

    $display("tb_flash: update of the primary region");
    erase(8'hD8, 'h010000);
    check(polls > 1, $sformatf("the 64 KiB erase shows busy, %0d status reads", polls));
    check(differences('h010000, 'h10000) == 0, "sector 0x010000 is erased");
    program_bytes('h010000, 256);
    program_bytes('h010100, 256);
    check(flash.programs == 2, "two page programs reach the flash");
    read_back('h00FF00, 768);
    check(read_errors == 0, $sformatf("read back of 0x00FF00 to 0x0101FF, %0d words differ", read_errors));
    erase(8'h20, 'h3FF000);
    check(flash.erases == 2, "a 4 KiB erase of the last primary sector, 0x3FF000, is carried out");

    $display("tb_flash: write protection");
    read_register(FLASH_REFUSED);
    refused_before = read_value;
    refused(8'hD8, GOLDEN, "a 64 KiB erase of the golden image at 0x400000");
    refused(8'h52, 'h7F8000, "a 32 KiB erase inside the golden region");
    refused(8'h02, JUMP, "a page program of the jump page");
    refused(8'h20, 'hFFF000, "a 4 KiB erase of the last sector");
    refused(8'h01, 0, "a status register write");
    refused(8'hC7, 0, "a chip erase");
    read_register(FLASH_REFUSED);
    refused_count = read_value - refused_before;
    check(refused_count == 6, $sformatf("FLASH_REFUSED counts %0d refusals", refused_count));
    check(differences(0, FLASH_BYTES) == 0, "the flash is unchanged by the refused commands");

    $display("tb_flash: model check on a bad command, page program without write enable");
    command(8'h04);
    open_with_address(8'h02, 'h011000);
    write_register(FLASH_DATA4, 32'h0000_0000);
    write_register(FLASH_CONTROL, 32'd0);
    check(flash.errors[flash.SPI_FLASH_ERROR_WRITE_ENABLE] == 1, "the model flags the page program without write enable");
    check(differences('h011000, 256) == 0, "the page without write enable is not programmed");

    $display("tb_flash: update abandoned by the host after 16 bytes of a page");
    erase(8'hD8, 'h020000);
    program_bytes('h020000, 16);
    check(differences(0, FLASH_BYTES) == 0, "only the 16 bytes sent are programmed, the rest of the page stays erased");

    $display("tb_flash: update cut by a ctrl reset inside a byte");
    command(8'h06);
    open_with_address(8'h02, 'h020100);
    write_register(FLASH_DATA4, 32'h1122_3344);
    cut_before = flash.cut_commands;
    fork
      write_register(FLASH_DATA4, 32'h5566_7788);
      begin
        wait (dut.globals.flash.shifting);
        #300000;
        rst = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    check(access_cut, "the register write in flight ends with the reset");
    check(flash.cut_commands == cut_before + 1, "the model sees the page program cut inside a byte");
    rst = 1'b0;
    read_id();
    check(read_value[31:8] == {JEDEC_ID[7:0], JEDEC_ID[15:8], JEDEC_ID[23:16]},
          "JEDEC ID in the first flash transaction after the reset");
    read_register(FLASH_CONTROL);
    check(read_value == 32'd0, "FLASH_CONTROL reads 0 after the reset");
    check(differences('h020100, 256) == 0, "the cut page is not programmed");

    $display("tb_flash: update in the specified order, first block erased, cut before the first page");
    command(8'h04);
    erase(8'hD8, 'h000000);
    program_bytes('h000100, 256);
    command(8'h06);
    open_with_address(8'h02, 'h000200);
    fork
      write_register(FLASH_DATA4, 32'h5566_7788);
      begin
        wait (dut.globals.flash.shifting);
        #300000;
        rst = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    rst = 1'b0;
    command(8'h04);
    check(differences(0, 256) == 0 && flash.peek(0) == 8'hFF,
          "the first page stays erased after the cut, so the primary region holds no bitstream header");

    $display("tb_flash: golden image and jump page");
    check(differences(GOLDEN, FLASH_BYTES - GOLDEN) == 0, "the golden region, the erased region and the jump page are unchanged");
    check(differences(0, FLASH_BYTES) == 0, "the whole flash holds exactly the expected contents");

    flash_errors = flash.error_count - flash.errors[flash.SPI_FLASH_ERROR_WRITE_ENABLE];
    check(flash_errors == 0, $sformatf("no other SPI flash model error (%0d)", flash_errors));

    $display("tb_flash: model checks on bad pin sequences, forced on the idle bus");
    read_register(FLASH_CONTROL);
    command(8'h90);
    check(flash.errors[flash.SPI_FLASH_ERROR_OPCODE] == 1, "the model flags opcode 0x90, which it does not model");
    #1000000;
    force dut.globals.flash.sck = 1'b1;
    #100000;
    force flash_cs_n = 1'b0;
    #100000;
    release dut.globals.flash.sck;
    #100000;
    force flash_cs_n = 1'b1;
    check(flash.errors[flash.SPI_FLASH_ERROR_CLOCK_STATE] == 1, "the model flags SCK high when CS# falls");
    #20000;
    force flash_cs_n = 1'b0;
    #1000;
    check(flash.errors[flash.SPI_FLASH_ERROR_CS_TIMING] == 1, "the model flags CS# high for 20 ns");
    #100000;
    force flash_mosi = 1'b1;
    #1000;
    force dut.globals.flash.sck = 1'b1;
    #40000;
    check(flash.errors[flash.SPI_FLASH_ERROR_SETUP_HOLD] == 1, "the model flags MOSI changed 1 ns before SCK rose");
    force dut.globals.flash.sck = 1'b0;
    #100000;
    force flash_cs_n = 1'b1;
    #100000;
    release dut.globals.flash.sck;
    release flash_mosi;
    release flash_cs_n;
    finish_checks("tb_flash");
  end

  initial begin
    #50ms;
    $display("tb_flash: FAIL time limit of 50 ms");
    $fatal(1, "tb_flash time limit");
  end
endmodule
