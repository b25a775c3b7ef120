// Register ring

module register_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_early_reset_n,
  input  logic        ring_in_valid,
  input  logic [43:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [43:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_enable,
  input  logic        core_running,
  input  logic        request_event,
  input  logic        resolve_event,
  input  logic        mispredict_event,
  input  logic        training_event,
  output logic        perceptron_enable,
  output logic        gshare_enable,
  output logic        local_enable,
  output logic        training_enable,
  output logic [9:0]  threshold
);

  logic         settings_request;
  logic         settings_request_seen;
  logic         settings_ack;
  logic         settings_ack_seen;
  logic [14:0]  settings_held;
  logic         snapshot_request;
  logic         snapshot_request_seen;
  logic         snapshot_ack;
  logic         snapshot_ack_seen;
  logic [127:0] snapshot_held;
  logic         running_seen;

  // Ring domain
  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .early_reset_n     (ring_early_reset_n),
    .scan_enable       (scan_enable),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .settings_request  (settings_request),
    .settings_held     (settings_held),
    .settings_ack_seen (settings_ack_seen),
    .snapshot_request  (snapshot_request),
    .snapshot_ack_seen (snapshot_ack_seen),
    .snapshot_held     (snapshot_held),
    .running_seen      (running_seen)
  );

  // Ring to core
  synchronizer u_settings_request_sync (
    .clock    (core_clk),
    .data_in  (settings_request),
    .data_out (settings_request_seen)
  );

  synchronizer u_snapshot_request_sync (
    .clock    (core_clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_seen)
  );

  // Core to ring
  synchronizer u_settings_ack_sync (
    .clock    (ring_clk),
    .data_in  (settings_ack),
    .data_out (settings_ack_seen)
  );

  synchronizer u_snapshot_ack_sync (
    .clock    (ring_clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_seen)
  );

  synchronizer u_running_sync (
    .clock    (ring_clk),
    .data_in  (core_running),
    .data_out (running_seen)
  );

  // Core domain
  core_registers u_core_registers (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_enable           (scan_enable),
    .core_running          (core_running),
    .settings_request_seen (settings_request_seen),
    .settings_held         (settings_held),
    .settings_ack          (settings_ack),
    .snapshot_request_seen (snapshot_request_seen),
    .snapshot_ack          (snapshot_ack),
    .snapshot_held         (snapshot_held),
    .request_event         (request_event),
    .resolve_event         (resolve_event),
    .mispredict_event      (mispredict_event),
    .training_event        (training_event),
    .perceptron_enable     (perceptron_enable),
    .gshare_enable         (gshare_enable),
    .local_enable          (local_enable),
    .training_enable       (training_enable),
    .threshold             (threshold)
  );

endmodule
