// Register ring node

module ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         early_reset_n,
  input  logic         scan_enable,
  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_data,
  output logic         settings_request,
  output logic [14:0]  settings_held,
  input  logic         settings_ack_seen,
  output logic         snapshot_request,
  input  logic         snapshot_ack_seen,
  input  logic [127:0] snapshot_held,
  input  logic         running_seen
);

  localparam logic [3:0] NODE_NUMBER       = 4'd5;
  localparam logic [5:0] ADDRESS_CONTROL   = 6'h00;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS    = 6'h02;
  localparam logic [5:0] ADDRESS_SNAPSHOT  = 6'h03;

  logic         packet_valid;
  logic [43:0]  packet;
  logic         out_valid_flop;
  logic [4:0]   control;
  logic [9:0]   threshold;
  logic         settings_pending;
  logic         snapshot_pending;
  logic         running_seen_last;
  logic [31:0]  counter_copy [4];
  logic         copy_clock;

  // Capture the port
  always_ff @(posedge ring_clk) begin
    packet_valid <= ring_in_valid;
    packet       <= ring_in_data;
  end

  // Decode the packet
  logic [3:0]  packet_node;
  logic        packet_write;
  logic        packet_served;
  logic [5:0]  packet_address;
  logic [31:0] packet_data;

  assign packet_node    = packet[43:40];
  assign packet_write   = packet[39];
  assign packet_served  = packet[38];
  assign packet_address = packet[37:32];
  assign packet_data    = packet[31:0];

  logic serve;
  logic write_strobe;
  logic control_write;
  logic threshold_write;
  logic snapshot_write;

  assign serve           = packet_valid && packet_node == NODE_NUMBER && !packet_served;
  assign write_strobe    = serve && packet_write;
  assign control_write   = write_strobe && packet_address == ADDRESS_CONTROL;
  assign threshold_write = write_strobe && packet_address == ADDRESS_THRESHOLD;
  assign snapshot_write  = write_strobe && packet_address == ADDRESS_SNAPSHOT && packet_data[0];

  // Read the addressed register
  logic        settings_busy;
  logic        snapshot_busy;
  logic [31:0] copy_word;
  logic [31:0] read_value;

  assign settings_busy = settings_pending || settings_request || settings_ack_seen;
  assign snapshot_busy = snapshot_pending || snapshot_request || snapshot_ack_seen;
  assign copy_word     = counter_copy[packet_address[1:0]];

  always_comb begin
    case (packet_address)
      ADDRESS_CONTROL:            read_value = {27'd0, control};
      ADDRESS_THRESHOLD:          read_value = {22'd0, threshold};
      ADDRESS_STATUS:             read_value = {29'd0, running_seen, snapshot_busy, settings_busy};
      6'h04, 6'h05, 6'h06, 6'h07: read_value = copy_word;
      default:                    read_value = 32'd0;
    endcase
  end

  // Forward or serve the packet
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid_flop <= 1'b0;
      ring_out_data  <= 44'd0;
    end else begin
      out_valid_flop <= packet_valid;
      if (serve) begin
        ring_out_data <= {packet[43:39], 1'b1, packet_address, packet_write ? packet_data : read_value};
      end else if (packet_valid) begin
        ring_out_data <= packet;
      end
    end
  end

  assign ring_out_valid = out_valid_flop & early_reset_n;

  // Update CONTROL and THRESHOLD
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      control   <= 5'h1F;
      threshold <= 10'd20;
    end else begin
      if (control_write) begin
        control <= packet_data[4:0];
      end
      if (threshold_write) begin
        threshold <= packet_data[9:0];
      end
    end
  end

  // Detect the core coming back from reset
  always_ff @(posedge ring_clk) begin
    running_seen_last <= running_seen;
  end

  // Run the settings handshake
  logic settings_mark;
  logic settings_raise;

  assign settings_mark  = control_write || threshold_write || (running_seen && !running_seen_last);
  assign settings_raise = settings_pending && !settings_request && !settings_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      settings_pending <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      settings_pending <= settings_mark || (settings_pending && !settings_raise);
      if (settings_raise) begin
        settings_request <= 1'b1;
      end else if (settings_request && settings_ack_seen) begin
        settings_request <= 1'b0;
      end
    end
  end

  // Hold the settings for the core while the request is up
  always_ff @(posedge ring_clk) begin
    if (ring_reset_n && settings_raise) begin
      settings_held <= {threshold, control};
    end
  end

  // Run the snapshot handshake
  logic snapshot_raise;
  logic copy_load;

  assign snapshot_raise = snapshot_pending && !snapshot_request && !snapshot_ack_seen;
  assign copy_load      = snapshot_request && snapshot_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_write || (snapshot_pending && !snapshot_raise);
      if (snapshot_raise) begin
        snapshot_request <= 1'b1;
      end else if (copy_load) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  // Copy the core snapshot into registers 0x04 to 0x07
  clock_gate u_copy_gate (
    .clock       (ring_clk),
    .enable      (copy_load || !ring_reset_n),
    .test_enable (scan_enable),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (!ring_reset_n) begin
        counter_copy[i] <= 32'd0;
      end else begin
        counter_copy[i] <= snapshot_held[32*i +: 32];
      end
    end
  end

endmodule
