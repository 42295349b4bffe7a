// RGMII PHY model
`timescale 1ps/1ps

module rgmii_phy_model #(
  parameter integer PHY = 0
) (
  input            txc,
  input      [3:0] txd,
  input            tx_ctl,
  output reg       rxc,
  output reg [3:0] rxd,
  output reg       rx_ctl,
  input            phy_reset_n
);
  `include "rgmii_errors.svh"

  localparam integer FRAMES = 16;
  localparam integer FRAME_BYTES = 1536;

  // knobs
  longint tx_sample_delay_ps;
  longint tx_setup_ps;
  longint tx_hold_ps;
  longint tx_period_ps;
  longint tx_period_tolerance_ps;
  longint rx_clock_delay_ps;
  real    rx_ppm;
  integer rx_gap_bytes;
  bit     trace;

  // results
  integer error_count;
  integer errors [0:RGMII_ERROR_KINDS-1];
  integer frames_from_engine;
  integer frames_to_engine;

  integer kind;
  initial begin
    tx_sample_delay_ps = 2000;
    tx_setup_ps = 1000;
    tx_hold_ps = 800;
    tx_period_ps = 8000;
    tx_period_tolerance_ps = 8;
    rx_clock_delay_ps = 2000;
    rx_ppm = 0.0;
    rx_gap_bytes = 12;
    trace = 1'b0;
    error_count = 0;
    for (kind = 0; kind < RGMII_ERROR_KINDS; kind = kind + 1)
      errors[kind] = 0;
    frames_from_engine = 0;
    frames_to_engine = 0;
  end

  function automatic longint now;
    now = longint'($time);
  endfunction

  function automatic void report(input integer error_kind, input string text);
    errors[error_kind] = errors[error_kind] + 1;
    error_count = error_count + 1;
    if (errors[error_kind] <= 4)
      $display("%0t rgmii %0d: ERROR %s", $time, PHY, text);
    if (errors[error_kind] == 4)
      $display("%0t rgmii %0d: further errors of this kind are counted, not printed", $time, PHY);
  endfunction

  function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] value);
    integer b;
    reg [31:0] c;
    begin
      c = crc ^ {24'd0, value};
      for (b = 0; b < 8; b = b + 1)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
      crc_byte = c;
    end
  endfunction

  // frames from the engine, preamble and FCS removed, in a ring
  reg  [7:0] engine_bytes [0:FRAMES*FRAME_BYTES-1];
  integer    engine_length [0:FRAMES-1];
  bit        engine_good [0:FRAMES-1];
  integer    engine_head;
  integer    engine_count;

  initial begin
    engine_head = 0;
    engine_count = 0;
  end

  function automatic integer frames_waiting;
    frames_waiting = engine_count;
  endfunction

  function automatic integer frame_length;
    frame_length = engine_length[engine_head];
  endfunction

  function automatic bit frame_good;
    frame_good = engine_good[engine_head];
  endfunction

  function automatic [7:0] frame_byte(input integer index);
    frame_byte = engine_bytes[engine_head * FRAME_BYTES + index];
  endfunction

  function automatic void frame_pop;
    begin
      engine_head = (engine_head + 1) % FRAMES;
      engine_count = engine_count - 1;
    end
  endfunction

  // transmit path: sample TXD and TX_CTL after the clock delay on both edges
  localparam integer SAMPLES = 8;
  longint sample_time [0:SAMPLES-1];
  bit     sample_rising [0:SAMPLES-1];
  integer sample_head;
  integer sample_count;
  longint input_change_time;
  longint last_sample_time;
  longint last_rise_time;
  bit     period_reported;
  bit     reset_seen;

  initial begin
    sample_head = 0;
    sample_count = 0;
    input_change_time = 0;
    last_sample_time = -1000000;
    last_rise_time = 0;
    period_reported = 1'b0;
    reset_seen = 1'b0;
  end

  always @(txd or tx_ctl) begin
    if (now() - last_sample_time < tx_hold_ps)
      report(RGMII_ERROR_SETUP_HOLD, $sformatf("TXD or TX_CTL changed %0d ps after the sampling point, hold is %0d ps",
                                                now() - last_sample_time, tx_hold_ps));
    input_change_time = now();
  end

  always @(txc) begin
    if (phy_reset_n === 1'b1 && (txc === 1'b0 || txc === 1'b1)) begin
      if (txc === 1'b1) begin
        // a pause of the clock is not a period error
        if (last_rise_time != 0 && !period_reported && now() - last_rise_time < 2 * tx_period_ps &&
            (now() - last_rise_time > tx_period_ps + tx_period_tolerance_ps ||
             now() - last_rise_time < tx_period_ps - tx_period_tolerance_ps)) begin
          period_reported = 1'b1;
          report(RGMII_ERROR_CLOCK, $sformatf("TXC period of %0d ps", now() - last_rise_time));
        end
        last_rise_time = now();
      end
      if (sample_count < SAMPLES) begin
        sample_time[(sample_head + sample_count) % SAMPLES] = now() + tx_sample_delay_ps;
        sample_rising[(sample_head + sample_count) % SAMPLES] = (txc === 1'b1);
        sample_count = sample_count + 1;
      end
    end else if (phy_reset_n !== 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // decode the byte stream
  reg [3:0] low_nibble;
  bit       enable;
  bit       in_frame;
  integer   idle_bytes;
  integer   length;
  integer   write_slot;
  bit       frame_error;
  longint   due;
  bit       rising;
  reg [7:0] value;

  initial begin
    low_nibble = 4'd0;
    enable = 1'b0;
    in_frame = 1'b0;
    idle_bytes = 100;
    length = 0;
    write_slot = 0;
    frame_error = 1'b0;
  end

  always begin
    wait (sample_count > 0);
    due = sample_time[sample_head];
    rising = sample_rising[sample_head];
    sample_head = (sample_head + 1) % SAMPLES;
    sample_count = sample_count - 1;
    if (due > now())
      #(due - now());
    if (now() - input_change_time < tx_setup_ps)
      report(RGMII_ERROR_SETUP_HOLD, $sformatf("TXD or TX_CTL changed %0d ps before the sampling point, setup is %0d ps",
                                                now() - input_change_time, tx_setup_ps));
    last_sample_time = now();

    // a frame that a reset cut off is lost, and the reset counts as a gap
    if (reset_seen) begin
      reset_seen = 1'b0;
      in_frame = 1'b0;
      enable = 1'b0;
      idle_bytes = 100;
    end

    if (phy_reset_n !== 1'b1) begin
      in_frame = 1'b0;
      enable = 1'b0;
    end else if (rising) begin
      low_nibble = txd;
      enable = tx_ctl;
      if (!enable && in_frame)
        end_frame();
      if (!enable)
        idle_bytes = idle_bytes + 1;
    end else if (enable) begin
      if (tx_ctl !== 1'b1)
        frame_error = 1'b1;
      value = {txd, low_nibble};
      if (!in_frame)
        start_frame();
      if (length < FRAME_BYTES + 8)
        store(value);
      length = length + 1;
    end else if (tx_ctl === 1'b1) begin
      report(RGMII_ERROR_TX_ER, "TX_ER signalled outside a frame");
    end
  end

  reg [7:0] raw [0:FRAME_BYTES+7];

  function automatic void start_frame;
    begin
      in_frame = 1'b1;
      length = 0;
      frame_error = 1'b0;
      if (idle_bytes < 12)
        report(RGMII_ERROR_GAP, $sformatf("inter-frame gap of %0d bytes, below 12", idle_bytes));
    end
  endfunction

  function automatic void store(input [7:0] data);
    raw[length] = data;
  endfunction

  function automatic void end_frame;
    integer i;
    integer payload;
    reg [31:0] crc;
    bit good;
    begin
      in_frame = 1'b0;
      idle_bytes = 0;
      good = 1'b1;
      if (frame_error) begin
        good = 1'b0;
        report(RGMII_ERROR_TX_ER, "TX_ER signalled inside a frame");
      end
      if (length < 8 || raw[7] != 8'hD5 || raw[0] != 8'h55 || raw[1] != 8'h55 || raw[2] != 8'h55 ||
          raw[3] != 8'h55 || raw[4] != 8'h55 || raw[5] != 8'h55 || raw[6] != 8'h55) begin
        good = 1'b0;
        report(RGMII_ERROR_PREAMBLE, "frame does not start with seven 0x55 and 0xD5");
      end
      payload = length - 12;
      if (payload + 4 < 64 || payload + 4 > 1522) begin
        good = 1'b0;
        report(RGMII_ERROR_LENGTH, $sformatf("frame of %0d bytes with FCS, outside 64 to 1522", payload + 4));
      end
      if (payload > 0 && length <= FRAME_BYTES + 8) begin
        crc = 32'hFFFFFFFF;
        for (i = 8; i < 8 + payload; i = i + 1)
          crc = crc_byte(crc, raw[i]);
        crc = ~crc;
        if ({raw[8 + payload + 3], raw[8 + payload + 2], raw[8 + payload + 1], raw[8 + payload]} != crc) begin
          good = 1'b0;
          report(RGMII_ERROR_FCS, "frame check sequence is wrong");
        end
      end
      if (engine_count == FRAMES) begin
        report(RGMII_ERROR_OVERFLOW, "frames from the engine were not collected");
      end else if (payload > 0 && payload <= FRAME_BYTES) begin
        write_slot = (engine_head + engine_count) % FRAMES;
        for (i = 0; i < payload; i = i + 1)
          engine_bytes[write_slot * FRAME_BYTES + i] = raw[8 + i];
        engine_length[write_slot] = payload;
        engine_good[write_slot] = good;
        engine_count = engine_count + 1;
      end
      frames_from_engine = frames_from_engine + 1;
      if (trace)
        $display("%0t rgmii %0d: frame of %0d bytes from the engine%s", $time, PHY, payload, good ? "" : ", bad");
    end
  endfunction

  // frames to the engine, queued by the host without preamble or FCS
  reg  [7:0] host_bytes [0:FRAMES*FRAME_BYTES-1];
  integer    host_length [0:FRAMES-1];
  bit        host_corrupt [0:FRAMES-1];
  integer    host_head;
  integer    host_count;
  integer    host_fill;

  initial begin
    host_head = 0;
    host_count = 0;
    host_fill = 0;
  end

  function automatic void push_byte(input [7:0] data);
    integer slot;
    begin
      slot = (host_head + host_count) % FRAMES;
      if (host_count < FRAMES && host_fill < FRAME_BYTES) begin
        host_bytes[slot * FRAME_BYTES + host_fill] = data;
        host_fill = host_fill + 1;
      end
    end
  endfunction

  function automatic void push_end(input bit corrupt_fcs);
    integer slot;
    begin
      slot = (host_head + host_count) % FRAMES;
      if (host_count < FRAMES) begin
        while (host_fill < 60) begin
          host_bytes[slot * FRAME_BYTES + host_fill] = 8'd0;
          host_fill = host_fill + 1;
        end
        host_length[slot] = host_fill;
        host_corrupt[slot] = corrupt_fcs;
        host_count = host_count + 1;
      end
      host_fill = 0;
    end
  endfunction

  // receive clock, drifting by rx_ppm, with data launched on its edges and
  // RXC delayed by rx_clock_delay_ps as an RGMII-ID PHY does
  real    exact;
  longint edge_at;
  integer half;
  reg [7:0] line [0:FRAME_BYTES+11];
  integer   line_length;
  integer   line_index;
  integer   gap_left;
  reg [31:0] fcs;

  initial begin
    rxc = 1'b0;
    rxd = 4'b1101;
    rx_ctl = 1'b0;
    exact = 20000.0;
    half = 0;
    line_length = 0;
    line_index = 0;
    gap_left = 0;
  end

  function automatic void next_line;
    integer i;
    integer slot;
    begin
      slot = host_head;
      for (i = 0; i < 7; i = i + 1)
        line[i] = 8'h55;
      line[7] = 8'hD5;
      fcs = 32'hFFFFFFFF;
      for (i = 0; i < host_length[slot]; i = i + 1) begin
        line[8 + i] = host_bytes[slot * FRAME_BYTES + i];
        fcs = crc_byte(fcs, line[8 + i]);
      end
      fcs = ~fcs ^ (host_corrupt[slot] ? 32'h00000001 : 32'h0);
      {line[8 + host_length[slot] + 3], line[8 + host_length[slot] + 2],
       line[8 + host_length[slot] + 1], line[8 + host_length[slot]]} = fcs;
      line_length = host_length[slot] + 12;
      line_index = 0;
      host_head = (host_head + 1) % FRAMES;
      host_count = host_count - 1;
      frames_to_engine = frames_to_engine + 1;
    end
  endfunction

  always begin
    edge_at = longint'(exact);
    if (edge_at > now())
      #(edge_at - now());
    if (phy_reset_n !== 1'b1) begin
      rx_ctl = 1'b0;
      rxd = 4'b0000;
      line_length = 0;
      line_index = 0;
      gap_left = 0;
    end else if (half % 2 == 0) begin
      if (line_index == line_length && gap_left == 0 && host_count > 0)
        next_line();
      if (line_index < line_length) begin
        rxd = line[line_index][3:0];
        rx_ctl = 1'b1;
      end else begin
        rxd = 4'b1101;
        rx_ctl = 1'b0;
        if (gap_left > 0)
          gap_left = gap_left - 1;
      end
    end else begin
      if (line_index < line_length) begin
        rxd = line[line_index][7:4];
        line_index = line_index + 1;
        if (line_index == line_length)
          gap_left = rx_gap_bytes;
      end
    end
    half = half + 1;
    exact = exact + 4000.0 / (1.0 + rx_ppm * 1.0e-6);
  end

  // RXC runs only while the PHY is out of reset. It follows the count of
  // half periods, not its own last level, so that it rises after the low
  // nibble again when the reset ends.
  real    clock_exact;
  longint clock_at;
  integer clock_half;

  initial begin
    clock_exact = 20000.0;
    clock_half = 0;
  end

  always begin
    clock_at = longint'(clock_exact) + rx_clock_delay_ps;
    if (clock_at > now())
      #(clock_at - now());
    rxc = (phy_reset_n === 1'b1) ? (clock_half % 2 == 0) : 1'b0;
    clock_half = clock_half + 1;
    clock_exact = clock_exact + 4000.0 / (1.0 + rx_ppm * 1.0e-6);
  end

`ifdef TBM_HOST_DPI
  // hand frames to the host model in C++ and take its frames back
  import "DPI-C" function void tbm_host_engine_byte(input int phy, input int data);
  import "DPI-C" function void tbm_host_engine_end(input int phy, input int good, input longint time_ps);
  import "DPI-C" function int tbm_host_next_byte(input int phy, input longint time_ps);

  function automatic void exchange_with_host;
    integer index;
    integer next;
    begin
      while (frames_waiting() > 0) begin
        for (index = 0; index < frame_length(); index = index + 1)
          tbm_host_engine_byte(PHY, {24'd0, frame_byte(index)});
        tbm_host_engine_end(PHY, {31'd0, frame_good()}, now());
        frame_pop();
      end
      if (host_count < FRAMES && host_fill == 0) begin
        next = tbm_host_next_byte(PHY, now());
        while (next >= 0) begin
          push_byte(next[7:0]);
          next = tbm_host_next_byte(PHY, now());
        end
        if (next == -2 || next == -3)
          push_end(next == -3);
      end
    end
  endfunction

  always @(posedge rxc)
    exchange_with_host();
`endif
endmodule
