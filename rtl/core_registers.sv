// Core-side ring registers

module core_registers (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_enable,
  input  logic         core_running,
  input  logic         settings_request_seen,
  input  logic [14:0]  settings_held,
  output logic         settings_ack,
  input  logic         snapshot_request_seen,
  output logic         snapshot_ack,
  output logic [127:0] snapshot_held,
  input  logic         request_event,
  input  logic         resolve_event,
  input  logic         mispredict_event,
  input  logic         training_event,
  output logic         perceptron_enable,
  output logic         gshare_enable,
  output logic         local_enable,
  output logic         training_enable,
  output logic [9:0]   threshold
);

  logic        counting_enable;
  logic        settings_take;
  logic        snapshot_take;
  logic [3:0]  count_enable;
  logic [31:0] counter [4];
  logic [31:0] training_count;
  logic [2:0]  counter_clock;
  logic        snapshot_clock;

  assign settings_take = core_reset_n && core_running && settings_request_seen && !settings_ack;
  assign snapshot_take = core_reset_n && core_running && snapshot_request_seen && !snapshot_ack;

  // Take the settings from the ring
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      {counting_enable, training_enable, local_enable, gshare_enable, perceptron_enable} <= 5'h1F;
      threshold <= 10'd20;
    end else if (settings_take) begin
      {threshold, counting_enable, training_enable, local_enable, gshare_enable, perceptron_enable} <= settings_held;
    end
  end

  // Acknowledge both requests
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settings_ack <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      if (settings_take) begin
        settings_ack <= 1'b1;
      end else if (settings_ack && !settings_request_seen) begin
        settings_ack <= 1'b0;
      end
      if (snapshot_take) begin
        snapshot_ack <= 1'b1;
      end else if (snapshot_ack && !snapshot_request_seen) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  // Count events: requests, resolves, mispredicts, trainings
  assign count_enable = {training_event, mispredict_event, resolve_event, request_event} & {4{counting_enable}};

  for (genvar i = 0; i < 3; i++) begin : g_gated_counter
    clock_gate u_counter_gate (
      .clock       (core_clk),
      .enable      (count_enable[i] || !core_reset_n),
      .test_enable (scan_enable),
      .gated_clock (counter_clock[i])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clock[i]) begin
      if (!core_reset_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

  // Enable the training counter in its data path, not through a clock gate,
  // because the perceptron update condition settles late in its cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      training_count <= 32'd0;
    end else if (count_enable[3]) begin
      training_count <= training_count + 32'd1;
    end
  end

  assign counter[3] = training_count;

  // Hold the snapshot for the ring while the acknowledge is up
  clock_gate u_snapshot_gate (
    .clock       (core_clk),
    .enable      (snapshot_take),
    .test_enable (scan_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_held <= {counter[3], counter[2], counter[1], counter[0]};
  end

endmodule
