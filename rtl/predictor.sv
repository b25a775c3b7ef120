// Branch direction predictor

module predictor #(
  parameter int TABLES = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         request_valid,
  input  logic [47:0]  request_address,
  input  logic [1:0]   request_kind,
  output logic         response_valid,
  output logic [7:0]   response_taken,
  output logic [7:0]   response_confident,
  output logic [159:0] response_metadata,
  input  logic         resolve_valid,
  input  logic [191:0] resolve_data,
  output logic         resolve_ready,
  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_data,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reject table counts that the metadata layout cannot hold
  if (TABLES < 6 || TABLES > 10) begin : g_tables_out_of_range
    tables_parameter_must_be_six_to_ten u_unsupported_tables ();
  end

  // Leave the chains to the flow, which stitches them after placement
  logic unused_scan;

  assign scan_out = 8'd0;
  assign unused_scan = ^scan_in;

  // Resets
  logic core_reset_n;
  logic core_early_reset_n;
  logic ring_reset_n;
  logic ring_early_reset_n;

  reset_synchronizer u_core_reset (
    .clock         (core_clk),
    .reset_pin_n   (core_rst_n),
    .early_reset_n (core_early_reset_n),
    .reset_n       (core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock         (ring_clk),
    .reset_pin_n   (ring_rst_n),
    .early_reset_n (ring_early_reset_n),
    .reset_n       (ring_reset_n)
  );

  // Resolve queue
  logic         capture_valid;
  logic [191:0] capture_data;
  logic         restore_valid;
  logic         mispredict_event;
  logic         accept_enable;
  logic         head_valid;
  logic [2:0]   head_slot;
  logic         head_taken;
  logic [159:0] head_metadata;
  logic         pop;

  resolve_queue u_queue (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .early_reset_n (core_early_reset_n),
    .scan_enable   (scan_enable),
    .resolve_valid (resolve_valid),
    .resolve_data  (resolve_data),
    .resolve_ready (resolve_ready),
    .accept_enable (accept_enable),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .restore_valid (restore_valid),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_taken    (head_taken),
    .head_metadata (head_metadata),
    .pop           (pop)
  );

  // Count accepted mispredicts, while the restore acts on the first offer
  assign mispredict_event = capture_valid & capture_data[164];

  // Index unit
  logic                index_valid;
  logic [7*TABLES-1:0] weight_index;
  logic [6:0]          local_index;
  logic [7:0]          gshare_index;
  logic [7:0]          chooser_index;
  logic [TABLES-1:0]   history_sign;
  logic [143:0]        index_metadata;

  index_unit #(.TABLES(TABLES)) u_index (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_kind    (request_kind),
    .restore_valid   (restore_valid),
    .restore_data    (capture_data),
    .index_valid     (index_valid),
    .weight_index    (weight_index),
    .local_index     (local_index),
    .gshare_index    (gshare_index),
    .chooser_index   (chooser_index),
    .history_sign    (history_sign),
    .index_metadata  (index_metadata)
  );

  // Register ring and core settings
  logic       core_running;
  logic       training_event;
  logic       perceptron_enable;
  logic       gshare_enable;
  logic       local_enable;
  logic       training_enable;
  logic [9:0] threshold;

  register_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_early_reset_n (ring_early_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_enable        (scan_enable),
    .core_running       (core_running),
    .request_event      (index_valid),
    .resolve_event      (capture_valid),
    .mispredict_event   (mispredict_event),
    .training_event     (training_event),
    .perceptron_enable  (perceptron_enable),
    .gshare_enable      (gshare_enable),
    .local_enable       (local_enable),
    .training_enable    (training_enable),
    .threshold          (threshold)
  );

  // Training control
  logic        train_issue;
  logic        read_train;
  logic        sum_train;
  logic        select_train;
  logic [2:0]  read_slot;
  logic [2:0]  sum_slot;
  logic [2:0]  select_slot;
  logic        read_sum_match;
  logic        read_select_match;
  logic [7:0]  read_weight_slot;
  logic        sum_weight_forward;
  logic        select_weight_forward;
  logic        sum_outcome;
  logic        select_outcome;
  logic        select_chooser_up;
  logic        weight_write;
  logic        table_write;
  logic        chooser_write;
  logic [7:0]  write_slot;
  logic        sweep_write;
  logic [7:0]  sweep_row;
  logic [11:0] select_sum_kept;
  logic [11:0] select_sum_moved;

  training_control u_training (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .early_reset_n         (core_early_reset_n),
    .index_valid           (index_valid),
    .head_valid            (head_valid),
    .head_slot             (head_slot),
    .head_taken            (head_taken),
    .head_directions       (head_metadata[159:144]),
    .training_enable       (training_enable),
    .threshold             (threshold),
    .select_sum_kept       (select_sum_kept),
    .select_sum_moved      (select_sum_moved),
    .pop                   (pop),
    .train_issue           (train_issue),
    .read_train            (read_train),
    .sum_train             (sum_train),
    .select_train          (select_train),
    .read_slot             (read_slot),
    .sum_slot              (sum_slot),
    .select_slot           (select_slot),
    .read_sum_match        (read_sum_match),
    .read_select_match     (read_select_match),
    .read_weight_slot      (read_weight_slot),
    .sum_weight_forward    (sum_weight_forward),
    .select_weight_forward (select_weight_forward),
    .sum_outcome           (sum_outcome),
    .select_outcome        (select_outcome),
    .select_chooser_up     (select_chooser_up),
    .weight_write          (weight_write),
    .table_write           (table_write),
    .chooser_write         (chooser_write),
    .write_slot            (write_slot),
    .training_event        (training_event),
    .sweep_write           (sweep_write),
    .sweep_row             (sweep_row),
    .core_running          (core_running),
    .accept_enable         (accept_enable)
  );

  // Mark the head fields that training does not read
  logic unused_head;

  assign unused_head = ^head_metadata[143:95];

  // Tables
  logic         select_request;
  logic         select_sweep;
  logic [95:0]  select_sum;
  logic [7:0]   select_chooser;
  logic [159:0] select_metadata;

  table_datapath #(.TABLES(TABLES)) u_datapath (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_enable),
    .core_running          (core_running),
    .index_valid           (index_valid),
    .weight_index          (weight_index),
    .local_index           (local_index),
    .gshare_index          (gshare_index),
    .chooser_index         (chooser_index),
    .history_sign          (history_sign),
    .index_metadata        (index_metadata),
    .train_issue           (train_issue),
    .head_metadata         (head_metadata[94:0]),
    .read_train            (read_train),
    .sum_train             (sum_train),
    .select_train          (select_train),
    .read_slot             (read_slot),
    .sum_slot              (sum_slot),
    .select_slot           (select_slot),
    .read_sum_match        (read_sum_match),
    .read_select_match     (read_select_match),
    .read_weight_slot      (read_weight_slot),
    .sum_weight_forward    (sum_weight_forward),
    .select_weight_forward (select_weight_forward),
    .sum_outcome           (sum_outcome),
    .select_outcome        (select_outcome),
    .select_chooser_up     (select_chooser_up),
    .weight_write          (weight_write),
    .table_write           (table_write),
    .chooser_write         (chooser_write),
    .write_slot            (write_slot),
    .sweep_write           (sweep_write),
    .sweep_row             (sweep_row),
    .select_request        (select_request),
    .select_sweep          (select_sweep),
    .select_sum            (select_sum),
    .select_chooser        (select_chooser),
    .select_metadata       (select_metadata),
    .select_sum_kept       (select_sum_kept),
    .select_sum_moved      (select_sum_moved)
  );

  // Select stage and response
  select_stage u_select (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_enable),
    .select_request     (select_request),
    .select_sweep       (select_sweep),
    .select_sum         (select_sum),
    .select_chooser     (select_chooser),
    .select_metadata    (select_metadata),
    .perceptron_enable  (perceptron_enable),
    .gshare_enable      (gshare_enable),
    .local_enable       (local_enable),
    .threshold          (threshold),
    .response_valid     (response_valid),
    .response_taken     (response_taken),
    .response_confident (response_confident),
    .response_metadata  (response_metadata)
  );

endmodule
