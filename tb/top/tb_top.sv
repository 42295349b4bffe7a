// Top-level testbench
`timescale 1ps/1ps

module tb_top #(
  parameter integer HYPERRAM_ADDRESS_BITS = 24
);
  import "DPI-C" context function void tb_head_word(input longint now, input bit training,
    output int pixels, output byte frame, output bit start, output bit valid, output bit stopped);
  import "DPI-C" context function void tb_link_descriptor(input longint now, input bit [95:0] data);
  import "DPI-C" context function void tb_line_descriptor(input longint now, input bit [237:0] data);
  export "DPI-C" function tb_knob;
  export "DPI-C" function tb_probe;

  // board oscillator, 25 MHz
  reg osc_25m;
  initial osc_25m = 1'b0;
  always #20000 osc_25m = ~osc_25m;

  // pins of the engine
  wire        link_clk;
  wire [7:0]  link_data;
  wire        link_frame;
  wire        head_ctrl;
  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        eth_mdc;
  wire        eth_mdio;
  wire        eth_reset_n;
  wire        fpga_reload_n;
  wire [1:0]  led;
  wire [3:0]  hr_ck;
  wire [3:0]  hr_ck_n;
  wire [3:0]  hr_cs_n;
  wire [3:0]  hr_rwds;
  wire [31:0] hr_dq;
  wire        hr_reset_top_n;
  wire        hr_reset_bot_n;
  wire        hb_ck;
  wire        hb_ck_n;
  wire [3:0]  hb_cs_n;
  wire [1:0]  hb_rwds;
  wire [15:0] hb_dq;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        flash_wp_n;
  wire        flash_hold_n;

  d2d_top dut (
    .link_clk      (link_clk),
    .link_data     (link_data),
    .link_frame    (link_frame),
    .head_ctrl     (head_ctrl),
    .osc_25m       (osc_25m),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .eth_mdc       (eth_mdc),
    .eth_mdio      (eth_mdio),
    .eth_reset_n   (eth_reset_n),
    .fpga_reload_n (fpga_reload_n),
    .led           (led),
    .hr_ck         (hr_ck),
    .hr_ck_n       (hr_ck_n),
    .hr_cs_n       (hr_cs_n),
    .hr_rwds       (hr_rwds),
    .hr_dq         (hr_dq),
    .hr_reset_top_n(hr_reset_top_n),
    .hr_reset_bot_n(hr_reset_bot_n),
    .hb_ck         (hb_ck),
    .hb_ck_n       (hb_ck_n),
    .hb_cs_n       (hb_cs_n),
    .hb_rwds       (hb_rwds),
    .hb_dq         (hb_dq),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (1'b1),
    .flash_wp_n    (flash_wp_n),
    .flash_hold_n  (flash_hold_n)
  );

  // Start the power-on count near its end to save 2.6 ms of idle
  // simulation. Everything after it runs at its real length.
  initial begin
    #1;
    dut.resets.por_count = 16'hFF00;
  end

  // knobs set from the harness
  integer knob_serial = 0;
  integer head_ppm = 0;
  integer head_skew_taps [0:8];
  integer head_skew_bits [0:8];
  integer head_eye_taps [0:8];
  bit     head_hold_clock = 1'b0;
  bit     phy_follows_reset = 1'b0;
  integer phy_reset_clocks = 0;
  integer memory_delay [0:7];
  integer memory_eye [0:7];
  integer memory_collision [0:7];

  initial begin
    for (int pin = 0; pin < 9; pin++) begin
      head_skew_taps[pin] = 0;
      head_skew_bits[pin] = 0;
      head_eye_taps[pin] = 0;
    end
    for (int device = 0; device < 8; device++) begin
      memory_delay[device] = 40;
      memory_eye[device] = 0;
      memory_collision[device] = 0;
    end
  end

  function void tb_knob(input int kind, input int index, input int value);
    case (kind)
      0: head_ppm = value;
      1: head_skew_taps[index] = value;
      2: head_skew_bits[index] = value;
      3: head_eye_taps[index] = value;
      4: head_hold_clock = value != 0;
      5: memory_delay[index] = value;
      6: memory_eye[index] = value;
      7: memory_collision[index] = value;
      8: phy_follows_reset = value != 0;
      9: phy_reset_clocks = value;
      default: $display("tb_top: ERROR unknown knob %0d", kind);
    endcase
    knob_serial = knob_serial + 1;
  endfunction

  // sensor head
  wire        head_word_clock;
  reg  [31:0] head_pixels;
  reg  [3:0]  head_frame;
  reg         head_start;
  reg         head_valid;
  bit         word_stopped;

  initial begin
    head_pixels = 32'd0;
    head_frame = 4'd0;
    head_start = 1'b0;
    head_valid = 1'b0;
    word_stopped = 1'b0;
  end

  wire        unused_clock_n, unused_frame_n;
  wire [7:0]  unused_lane_n;

  head_model head (
    .clock_p    (link_clk),
    .clock_n    (unused_clock_n),
    .lane_p     (link_data),
    .lane_n     (unused_lane_n),
    .frame_p    (link_frame),
    .frame_n    (unused_frame_n),
    .head_ctrl  (head_ctrl),
    .word_clock (head_word_clock),
    .word_pixels(head_pixels),
    .word_frame (head_frame),
    .word_start (head_start),
    .word_valid (head_valid)
  );

  always @(knob_serial) begin
    head.ppm = real'(head_ppm);
    for (int pin = 0; pin < 9; pin++) begin
      head.skew_taps[pin] = head_skew_taps[pin];
      head.skew_bits[pin] = head_skew_bits[pin];
      head.eye_taps[pin] = head_eye_taps[pin];
    end
    head.stopped = word_stopped | head_hold_clock;
  end

  // fetch the word that the head takes at its next word edge
  int  next_pixels;
  byte next_frame;
  bit  next_start, next_valid, next_stopped;

  always @(posedge head_word_clock) begin
    tb_head_word($time, head.training, next_pixels, next_frame, next_start, next_valid, next_stopped);
    head_pixels = next_pixels;
    head_frame = next_frame[3:0];
    head_start = next_start;
    head_valid = next_valid;
    word_stopped = next_stopped;
    head.stopped = word_stopped | head_hold_clock;
  end

  // The ODDRX1F model lets a stopping CK through as a pulse of zero width,
  // which the devices would take as two edges. Each clock pin reaches the
  // devices 1 ps late, after it has settled, to drop such pulses.
  wire [4:0] ck_pins = {hb_ck, hr_ck};
  wire [4:0] ck_n_pins = {hb_ck_n, hr_ck_n};
  reg  [4:0] device_ck;
  reg  [4:0] device_ck_n;

  for (genvar pin = 0; pin < 5; pin++) begin : g_clock_pin
    initial begin
      device_ck[pin] = 1'b0;
      device_ck_n[pin] = 1'b1;
    end

    always @(ck_pins[pin]) begin
      #1;
      device_ck[pin] = ck_pins[pin];
    end

    always @(ck_n_pins[pin]) begin
      #1;
      device_ck_n[pin] = ck_n_pins[pin];
    end
  end

  // HyperRAM devices 0 to 3 on the top buses, 4 to 7 on the two bottom buses
  for (genvar device = 0; device < 8; device++) begin : g_memory
    if (device < 4) begin : g_bus
      hyperram_model #(.DEVICE(device), .ADDRESS_BITS(HYPERRAM_ADDRESS_BITS)) model (
        .ck     (device_ck[device]),
        .ck_n   (device_ck_n[device]),
        .cs_n   (hr_cs_n[device]),
        .reset_n(hr_reset_top_n),
        .dq     (hr_dq[8 * device +: 8]),
        .rwds   (hr_rwds[device])
      );
    end else begin : g_bus
      hyperram_model #(.DEVICE(device), .ADDRESS_BITS(HYPERRAM_ADDRESS_BITS)) model (
        .ck     (device_ck[4]),
        .ck_n   (device_ck_n[4]),
        .cs_n   (hb_cs_n[device - 4]),
        .reset_n(hr_reset_bot_n),
        .dq     (hb_dq[8 * ((device - 4) / 2) +: 8]),
        .rwds   (hb_rwds[(device - 4) / 2])
      );
    end

    always @(knob_serial) begin
      g_bus.model.read_delay_taps = memory_delay[device];
      g_bus.model.eye_taps = memory_eye[device];
      g_bus.model.collision_period = memory_collision[device];
    end
  end

  // Cut the PHY's reset count to phy_reset_clocks when a scenario asks,
  // because its power-on 10 ms would cost more simulated time than a
  // scenario has.
  always @(posedge dut.ctrl_clk)
    if (phy_reset_clocks > 0 && dut.control.globals.phy_hold_left > phy_reset_clocks)
      dut.control.globals.phy_hold_left = phy_reset_clocks;

  // RGMII PHY with the host behind it. The PHY stays out of reset unless a
  // scenario lets it follow eth_reset_n, and it passes no frame while it is
  // in reset.
  wire phy_reset_n = phy_follows_reset ? eth_reset_n : 1'b1;

  rgmii_phy_model #(.PHY(0)) phy (
    .txc        (rgmii_txc),
    .txd        (rgmii_txd),
    .tx_ctl     (rgmii_tx_ctl),
    .rxc        (rgmii_rxc),
    .rxd        (rgmii_rxd),
    .rx_ctl     (rgmii_rx_ctl),
    .phy_reset_n(phy_reset_n)
  );

  // watch the line descriptors into px and the descriptors of the registration
  always @(posedge dut.px_clk) begin
    if (dut.link_desc_valid && dut.link_desc_ready)
      tb_link_descriptor($time, dut.link_desc_data);
    if (dut.line_valid && dut.line_ready)
      tb_line_descriptor($time, dut.line_data);
  end

  // count the resets of each domain and the cycle of its first register
  // request after a reset, cycle 0 being the first with the reset low
  wire [4:0] domain_clock = {dut.eth_tx_clk, dut.corr_clk, dut.mem_clk, dut.px_clk, dut.word_clk};
  wire [4:0] domain_reset = {dut.eth_rst, dut.corr_rst, dut.mem_rst, dut.px_rst, dut.word_rst};
  wire [4:0] domain_request = {dut.eth_rb_req, dut.corr_rb_req, dut.mem_rb_req, dut.sched_rb_req | dut.pipe_rb_req | dut.merge_rb_req, dut.word_rb_req};
  integer domain_resets [0:4];
  integer cycles_out [0:4];
  integer first_request [0:4];

  for (genvar domain = 0; domain < 5; domain++) begin : g_domain
    initial begin
      domain_resets[domain] = 0;
      cycles_out[domain] = 0;
      first_request[domain] = -1;
    end

    always @(posedge domain_clock[domain]) begin
      if (domain_reset[domain]) begin
        cycles_out[domain] = 0;
        first_request[domain] = -1;
      end else begin
        if (domain_request[domain] && first_request[domain] < 0)
          first_request[domain] = cycles_out[domain];
        cycles_out[domain] = cycles_out[domain] + 1;
      end
    end

    always @(posedge domain_reset[domain])
      domain_resets[domain] = domain_resets[domain] + 1;
  end

  // Count transfers at the px ends of each domain's crossings while that
  // domain is in reset, and the px cycle of the first transfer after it.
  // Crops and log answers towards eth_tx are left out, because the px end
  // drops them whole during an eth reset by design. The descriptor crossing
  // is watched at its FIFO, because the lost descriptor that the px side
  // makes at a word reset passes the same port without crossing.
  wire word_ports = (dut.pixel_valid & dut.pixel_ready) | dut.link.core.close.fifo_take;
  wire mem_ports = |(dut.mem_cmd_valid & dut.mem_cmd_ready) | |(dut.mem_wr_valid & dut.mem_wr_ready) |
                   |(dut.mem_test_valid & dut.mem_test_ready) | |(dut.mem_earlier_valid & dut.mem_earlier_ready) |
                   |(dut.mem_other_valid & dut.mem_other_ready);
  wire corr_ports = (dut.corr_desc_valid & dut.corr_desc_ready) | (dut.corr_live_valid & dut.corr_live_ready) |
                    (dut.corr_test_valid & dut.corr_test_ready) | (dut.corr_strip_valid & dut.corr_strip_ready) |
                    (dut.corr_result_valid & dut.corr_result_ready);
  wire eth_ports = dut.log_read_valid & dut.log_read_ready;
  wire px_ports = word_ports | mem_ports | corr_ports | eth_ports | (dut.log_data_valid & dut.log_data_ready) |
                  (dut.crop_valid & dut.crop_ready);
  wire [4:0] port_transfer = {eth_ports, corr_ports, mem_ports, px_ports, word_ports};
  for (genvar domain = 0; domain < 5; domain++) begin : g_port
    crossing_watch watch (
      .clk     (dut.px_clk),
      .reset   (domain_reset[domain]),
      .transfer(port_transfer[domain])
    );
  end

  function int crossing_count(input int domain, input bit first);
    case (domain)
      0: crossing_count = first ? g_port[0].watch.first_transfer : g_port[0].watch.taken_in_reset;
      1: crossing_count = first ? g_port[1].watch.first_transfer : g_port[1].watch.taken_in_reset;
      2: crossing_count = first ? g_port[2].watch.first_transfer : g_port[2].watch.taken_in_reset;
      3: crossing_count = first ? g_port[3].watch.first_transfer : g_port[3].watch.taken_in_reset;
      default: crossing_count = first ? g_port[4].watch.first_transfer : g_port[4].watch.taken_in_reset;
    endcase
  endfunction

  // Follow the word window's register requests: sends from the ctrl side,
  // requests taken by the window's registers, and the word clocks after each
  integer word_sends = 0;
  integer word_taken = 0;
  integer word_clocks_after_send = 0;
  integer word_clocks_after_taken = 0;
  integer word_taken_after_send = 0;
  longint word_edge_time = 0;

  always @(dut.control.window[0].crossing.req_id) begin
    word_sends = word_sends + 1;
    word_clocks_after_send = 0;
  end

  always @(posedge dut.word_clk) begin
    word_edge_time = $time;
    word_clocks_after_send = word_clocks_after_send + 1;
    if (dut.word_rb_req) begin
      word_taken = word_taken + 1;
      word_taken_after_send = word_clocks_after_send;
      word_clocks_after_taken = 0;
    end else begin
      word_clocks_after_taken = word_clocks_after_taken + 1;
    end
  end

  // Count the answers that the word crossing records, and the word clocks
  // from the last taking to each. The crossing also steps ack_id on its
  // first clock after a window reset when it drops a lost request, so the
  // harness reads these while the clock is stopped or the window is held.
  integer word_answers = 0;
  integer word_answer_after_taken = 0;

  always @(dut.control.window[0].crossing.ack_id) begin
    word_answers = word_answers + 1;
    word_answer_after_taken = word_clocks_after_taken;
  end

  // where the last word window reset landed against them
  integer word_taken_at_reset = 0;
  integer word_reset_after_taken = 0;
  integer word_reset_after_send = 0;

  always @(posedge dut.word_window_rst) begin
    word_taken_at_reset = word_taken;
    word_reset_after_taken = word_clocks_after_taken;
    word_reset_after_send = word_clocks_after_send;
  end

  // status read by the harness
  function int tb_probe(input int kind, input int index);
    case (kind)
      0: tb_probe = head.training_requests;
      1: tb_probe = head.normal_requests;
      2: tb_probe = head.reset_requests;
      3: tb_probe = head.uart_errors + head.unknown_commands;
      4: tb_probe = int'(head.training);
      5: tb_probe = int'(dut.px_rst);
      6: tb_probe = int'(dut.mem_rst);
      7: tb_probe = int'(dut.word_rst);
      8: tb_probe = int'(dut.eth_rst);
      9: tb_probe = int'(dut.corr_rst);
      10: tb_probe = int'(dut.ctrl_rst);
      11: tb_probe = memory_errors(index);
      12: tb_probe = int'(eth_reset_n);
      13: tb_probe = domain_resets[index];
      14: tb_probe = first_request[index];
      15: tb_probe = phy.error_count;
      16: tb_probe = phy.frames_to_engine;
      17: tb_probe = phy.frames_from_engine;
      18: tb_probe = memory_error_kind(index / 32, index % 32);
      19: tb_probe = crossing_count(index, 1'b0);
      20: tb_probe = crossing_count(index, 1'b1);
      21: tb_probe = int'(rgmii_tx_ctl);
      22: tb_probe = int'(dut.mem_waking_px);
      23: tb_probe = word_sends;
      24: tb_probe = word_taken;
      25: tb_probe = word_clocks_after_send;
      26: tb_probe = word_clocks_after_taken;
      27: tb_probe = int'(dut.word_window_rst);
      28: tb_probe = word_taken_at_reset;
      29: tb_probe = word_reset_after_taken;
      30: tb_probe = word_reset_after_send;
      31: tb_probe = word_taken_after_send;
      32: tb_probe = word_answers;
      33: tb_probe = word_answer_after_taken;
      34: tb_probe = int'($time - word_edge_time);
      default: tb_probe = -1;
    endcase
  endfunction

  function int memory_error_kind(input int device, input int kind);
    case (device)
      0: memory_error_kind = g_memory[0].g_bus.model.errors[kind];
      1: memory_error_kind = g_memory[1].g_bus.model.errors[kind];
      2: memory_error_kind = g_memory[2].g_bus.model.errors[kind];
      3: memory_error_kind = g_memory[3].g_bus.model.errors[kind];
      4: memory_error_kind = g_memory[4].g_bus.model.errors[kind];
      5: memory_error_kind = g_memory[5].g_bus.model.errors[kind];
      6: memory_error_kind = g_memory[6].g_bus.model.errors[kind];
      default: memory_error_kind = g_memory[7].g_bus.model.errors[kind];
    endcase
  endfunction

  function int memory_errors(input int device);
    case (device)
      0: memory_errors = g_memory[0].g_bus.model.error_count;
      1: memory_errors = g_memory[1].g_bus.model.error_count;
      2: memory_errors = g_memory[2].g_bus.model.error_count;
      3: memory_errors = g_memory[3].g_bus.model.error_count;
      4: memory_errors = g_memory[4].g_bus.model.error_count;
      5: memory_errors = g_memory[5].g_bus.model.error_count;
      6: memory_errors = g_memory[6].g_bus.model.error_count;
      default: memory_errors = g_memory[7].g_bus.model.error_count;
    endcase
  endfunction
endmodule
