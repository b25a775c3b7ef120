// Table datapath

module table_datapath #(
  parameter int TABLES = 10
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                scan_enable,
  input  logic                core_running,
  input  logic                index_valid,
  input  logic [7*TABLES-1:0] weight_index,
  input  logic [6:0]          local_index,
  input  logic [7:0]          gshare_index,
  input  logic [7:0]          chooser_index,
  input  logic [TABLES-1:0]   history_sign,
  input  logic [143:0]        index_metadata,
  input  logic                train_issue,
  input  logic [94:0]         head_metadata,
  input  logic                read_train,
  input  logic                sum_train,
  input  logic                select_train,
  input  logic [2:0]          read_slot,
  input  logic [2:0]          sum_slot,
  input  logic [2:0]          select_slot,
  input  logic                read_sum_match,
  input  logic                read_select_match,
  input  logic [7:0]          read_weight_slot,
  input  logic                sum_weight_forward,
  input  logic                select_weight_forward,
  input  logic                sum_outcome,
  input  logic                select_outcome,
  input  logic                select_chooser_up,
  input  logic                weight_write,
  input  logic                table_write,
  input  logic                chooser_write,
  input  logic [7:0]          write_slot,
  input  logic                sweep_write,
  input  logic [7:0]          sweep_row,
  output logic                select_request,
  output logic                select_sweep,
  output logic [95:0]         select_sum,
  output logic [7:0]          select_chooser,
  output logic [159:0]        select_metadata,
  output logic [11:0]         select_sum_kept,
  output logic [11:0]         select_sum_moved
);

  // Move a 2-bit counter one step, saturating
  function automatic logic [1:0] step_counter(input logic [1:0] counter, input logic up);
    if (up) begin
      return (counter == 2'd3) ? 2'd3 : counter + 2'd1;
    end
    return (counter == 2'd0) ? 2'd0 : counter - 2'd1;
  endfunction

  // Choose the reader of the index cycle
  // A training reads at the indexes in its metadata. Its chooser index is the gshare index XOR G[7:0].
  logic                index_read;
  logic [7*TABLES-1:0] index_weight_row;
  logic [6:0]          index_local_row;
  logic [5:0]          index_gshare_row;
  logic [5:0]          index_chooser_row;
  logic [143:0]        index_record;

  assign index_read = index_valid | train_issue;
  assign index_weight_row = index_valid ? weight_index : head_metadata[7*TABLES-1:0];
  assign index_local_row = index_valid ? local_index : head_metadata[76:70];
  assign index_gshare_row = index_valid ? gshare_index[7:2] : head_metadata[84:79];
  assign index_chooser_row = index_valid ? chooser_index[7:2] : head_metadata[84:79] ^ head_metadata[92:87];
  assign index_record = {index_metadata[143:95], index_valid ? index_metadata[94:0] : head_metadata};

  // Mark the fields that the read takes from the record instead
  logic unused_fields;

  assign unused_fields = ^{gshare_index[1:0], chooser_index[1:0], history_sign};

  // Track requests through the stages
  logic read_request;
  logic sum_request;
  logic read_valid;
  logic sum_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_request   <= 1'b0;
      sum_request    <= 1'b0;
      select_request <= 1'b0;
    end else begin
      read_request   <= index_valid;
      sum_request    <= read_request;
      select_request <= sum_request;
    end
  end

  assign read_valid = read_request | read_train;
  assign sum_valid = sum_request | sum_train;

  // Gate each stage bank on its valid
  logic read_clock;
  logic sum_clock;
  logic select_clock;
  logic train_sum_clock;
  logic train_select_clock;
  logic write_clock;
  logic landing_clock;

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (index_read),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  clock_gate u_select_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .test_enable (scan_enable),
    .gated_clock (select_clock)
  );

  clock_gate u_train_sum_gate (
    .clock       (clock),
    .enable      (read_train),
    .test_enable (scan_enable),
    .gated_clock (train_sum_clock)
  );

  clock_gate u_train_select_gate (
    .clock       (clock),
    .enable      (sum_train),
    .test_enable (scan_enable),
    .gated_clock (train_select_clock)
  );

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (select_train),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  clock_gate u_landing_gate (
    .clock       (clock),
    .enable      (table_write),
    .test_enable (scan_enable),
    .gated_clock (landing_clock)
  );

  // Register the index record
  logic [143:0] read_metadata;
  logic         read_sweep;

  always_ff @(posedge read_clock) begin
    read_metadata <= index_record;
    read_sweep    <= ~core_running;
  end

  // Register the stages behind the read
  logic [143:0] sum_metadata;
  logic         sum_sweep;

  always_ff @(posedge sum_clock) begin
    sum_metadata <= read_metadata;
    sum_sweep    <= read_sweep;
  end

  // Name the row and counter fields of each stage
  logic [6:0] read_local_row;
  logic [5:0] read_gshare_row;
  logic [5:0] read_chooser_row;
  logic [1:0] read_gshare_select;
  logic [1:0] read_chooser_select;
  logic [6:0] sum_local_row;
  logic [5:0] sum_gshare_row;
  logic [5:0] sum_chooser_row;
  logic [6:0] select_local_row;
  logic [5:0] select_gshare_row;
  logic [5:0] select_chooser_row;
  logic [1:0] select_gshare_select;
  logic [1:0] select_chooser_select;

  assign read_local_row = read_metadata[76:70];
  assign read_gshare_row = read_metadata[84:79];
  assign read_chooser_row = read_metadata[84:79] ^ read_metadata[92:87];
  assign read_gshare_select = read_metadata[78:77];
  assign read_chooser_select = read_metadata[78:77] ^ read_metadata[86:85];
  assign sum_local_row = sum_metadata[76:70];
  assign sum_gshare_row = sum_metadata[84:79];
  assign sum_chooser_row = sum_metadata[84:79] ^ sum_metadata[92:87];
  assign select_local_row = select_metadata[76:70];
  assign select_gshare_row = select_metadata[84:79];
  assign select_chooser_row = select_metadata[84:79] ^ select_metadata[92:87];
  assign select_gshare_select = select_metadata[78:77];
  assign select_chooser_select = select_metadata[78:77] ^ select_metadata[86:85];

  // Copy the last write, for the read latched on the edge where it lands
  logic [7:0] landing_weight_slot;
  logic [7:0] landing_table_slot;
  logic [7:0] landing_chooser_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      landing_weight_slot  <= 8'd0;
      landing_table_slot   <= 8'd0;
      landing_chooser_slot <= 8'd0;
    end else begin
      landing_weight_slot  <= {8{weight_write}} & write_slot;
      landing_table_slot   <= {8{table_write}} & write_slot;
      landing_chooser_slot <= {8{chooser_write}} & write_slot;
    end
  end

  // Expand the slot to a byte mask, or write whole rows during the sweep
  logic [63:0] write_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_mask[8*b +: 8] = {8{sweep_write | write_slot[b]}};
    end
  end

  // Match the trainings ahead of this one on the trained slot
  // A training in the read stage also takes the weights still in the write registers, and is matched
  // against the two trainings in the sum and select stages for the later forwards and sum corrections.
  logic [7:0]        read_write_slot;
  logic [TABLES-1:0] sum_step_up;
  logic [TABLES-1:0] select_step_up;

  assign read_write_slot = read_weight_slot;

  for (genvar t = 0; t < TABLES; t++) begin : g_step
    assign sum_step_up[t] = sum_metadata[85+t] == sum_outcome;
    assign select_step_up[t] = select_metadata[85+t] == select_outcome;
  end

  // Weight lanes
  logic [63:0] lane_term [TABLES];
  logic [7:0]  train_term [TABLES];
  logic [1:0]  kept_step [TABLES];
  logic [1:0]  moved_kept_step [TABLES];
  logic [1:0]  moved_forward_step [TABLES];

  weight_lane u_weight_lane_0 (
    .clock                   (clock),
    .train_sum_clock         (train_sum_clock),
    .train_select_clock      (train_select_clock),
    .write_clock             (write_clock),
    .landing_clock           (landing_clock),
    .read_enable             (index_read),
    .read_address            (index_weight_row[6:0]),
    .issue                   (train_issue),
    .issue_row               (head_metadata[6:0]),
    .read_row                (read_metadata[6:0]),
    .read_sign               (read_metadata[85]),
    .read_slot               (read_slot),
    .read_landing_slot       (landing_weight_slot),
    .read_write_slot         (read_write_slot),
    .read_sum_match          (read_sum_match),
    .read_select_match       (read_select_match),
    .read_term               (lane_term[0]),
    .read_train_term         (train_term[0]),
    .read_kept_step          (kept_step[0]),
    .read_moved_kept_step    (moved_kept_step[0]),
    .read_moved_forward_step (moved_forward_step[0]),
    .sum_row                 (sum_metadata[6:0]),
    .sum_step_up             (sum_step_up[0]),
    .select_row              (select_metadata[6:0]),
    .select_step_up          (select_step_up[0]),
    .sum_forward             (sum_weight_forward),
    .select_forward          (select_weight_forward),
    .write_enable            (weight_write),
    .write_mask              (write_mask),
    .sweep_write             (sweep_write),
    .sweep_row               (sweep_row[6:0])
  );

  weight_lane u_weight_lane_1 (
    .clock                   (clock),
    .train_sum_clock         (train_sum_clock),
    .train_select_clock      (train_select_clock),
    .write_clock             (write_clock),
    .landing_clock           (landing_clock),
    .read_enable             (index_read),
    .read_address            (index_weight_row[13:7]),
    .issue                   (train_issue),
    .issue_row               (head_metadata[13:7]),
    .read_row                (read_metadata[13:7]),
    .read_sign               (read_metadata[86]),
    .read_slot               (read_slot),
    .read_landing_slot       (landing_weight_slot),
    .read_write_slot         (read_write_slot),
    .read_sum_match          (read_sum_match),
    .read_select_match       (read_select_match),
    .read_term               (lane_term[1]),
    .read_train_term         (train_term[1]),
    .read_kept_step          (kept_step[1]),
    .read_moved_kept_step    (moved_kept_step[1]),
    .read_moved_forward_step (moved_forward_step[1]),
    .sum_row                 (sum_metadata[13:7]),
    .sum_step_up             (sum_step_up[1]),
    .select_row              (select_metadata[13:7]),
    .select_step_up          (select_step_up[1]),
    .sum_forward             (sum_weight_forward),
    .select_forward          (select_weight_forward),
    .write_enable            (weight_write),
    .write_mask              (write_mask),
    .sweep_write             (sweep_write),
    .sweep_row               (sweep_row[6:0])
  );

  weight_lane u_weight_lane_2 (
    .clock                   (clock),
    .train_sum_clock         (train_sum_clock),
    .train_select_clock      (train_select_clock),
    .write_clock             (write_clock),
    .landing_clock           (landing_clock),
    .read_enable             (index_read),
    .read_address            (index_weight_row[20:14]),
    .issue                   (train_issue),
    .issue_row               (head_metadata[20:14]),
    .read_row                (read_metadata[20:14]),
    .read_sign               (read_metadata[87]),
    .read_slot               (read_slot),
    .read_landing_slot       (landing_weight_slot),
    .read_write_slot         (read_write_slot),
    .read_sum_match          (read_sum_match),
    .read_select_match       (read_select_match),
    .read_term               (lane_term[2]),
    .read_train_term         (train_term[2]),
    .read_kept_step          (kept_step[2]),
    .read_moved_kept_step    (moved_kept_step[2]),
    .read_moved_forward_step (moved_forward_step[2]),
    .sum_row                 (sum_metadata[20:14]),
    .sum_step_up             (sum_step_up[2]),
    .select_row              (select_metadata[20:14]),
    .select_step_up          (select_step_up[2]),
    .sum_forward             (sum_weight_forward),
    .select_forward          (select_weight_forward),
    .write_enable            (weight_write),
    .write_mask              (write_mask),
    .sweep_write             (sweep_write),
    .sweep_row               (sweep_row[6:0])
  );

  weight_lane u_weight_lane_3 (
    .clock                   (clock),
    .train_sum_clock         (train_sum_clock),
    .train_select_clock      (train_select_clock),
    .write_clock             (write_clock),
    .landing_clock           (landing_clock),
    .read_enable             (index_read),
    .read_address            (index_weight_row[27:21]),
    .issue                   (train_issue),
    .issue_row               (head_metadata[27:21]),
    .read_row                (read_metadata[27:21]),
    .read_sign               (read_metadata[88]),
    .read_slot               (read_slot),
    .read_landing_slot       (landing_weight_slot),
    .read_write_slot         (read_write_slot),
    .read_sum_match          (read_sum_match),
    .read_select_match       (read_select_match),
    .read_term               (lane_term[3]),
    .read_train_term         (train_term[3]),
    .read_kept_step          (kept_step[3]),
    .read_moved_kept_step    (moved_kept_step[3]),
    .read_moved_forward_step (moved_forward_step[3]),
    .sum_row                 (sum_metadata[27:21]),
    .sum_step_up             (sum_step_up[3]),
    .select_row              (select_metadata[27:21]),
    .select_step_up          (select_step_up[3]),
    .sum_forward             (sum_weight_forward),
    .select_forward          (select_weight_forward),
    .write_enable            (weight_write),
    .write_mask              (write_mask),
    .sweep_write             (sweep_write),
    .sweep_row               (sweep_row[6:0])
  );

  weight_lane u_weight_lane_4 (
    .clock                   (clock),
    .train_sum_clock         (train_sum_clock),
    .train_select_clock      (train_select_clock),
    .write_clock             (write_clock),
    .landing_clock           (landing_clock),
    .read_enable             (index_read),
    .read_address            (index_weight_row[34:28]),
    .issue                   (train_issue),
    .issue_row               (head_metadata[34:28]),
    .read_row                (read_metadata[34:28]),
    .read_sign               (read_metadata[89]),
    .read_slot               (read_slot),
    .read_landing_slot       (landing_weight_slot),
    .read_write_slot         (read_write_slot),
    .read_sum_match          (read_sum_match),
    .read_select_match       (read_select_match),
    .read_term               (lane_term[4]),
    .read_train_term         (train_term[4]),
    .read_kept_step          (kept_step[4]),
    .read_moved_kept_step    (moved_kept_step[4]),
    .read_moved_forward_step (moved_forward_step[4]),
    .sum_row                 (sum_metadata[34:28]),
    .sum_step_up             (sum_step_up[4]),
    .select_row              (select_metadata[34:28]),
    .select_step_up          (select_step_up[4]),
    .sum_forward             (sum_weight_forward),
    .select_forward          (select_weight_forward),
    .write_enable            (weight_write),
    .write_mask              (write_mask),
    .sweep_write             (sweep_write),
    .sweep_row               (sweep_row[6:0])
  );

  weight_lane u_weight_lane_5 (
    .clock                   (clock),
    .train_sum_clock         (train_sum_clock),
    .train_select_clock      (train_select_clock),
    .write_clock             (write_clock),
    .landing_clock           (landing_clock),
    .read_enable             (index_read),
    .read_address            (index_weight_row[41:35]),
    .issue                   (train_issue),
    .issue_row               (head_metadata[41:35]),
    .read_row                (read_metadata[41:35]),
    .read_sign               (read_metadata[90]),
    .read_slot               (read_slot),
    .read_landing_slot       (landing_weight_slot),
    .read_write_slot         (read_write_slot),
    .read_sum_match          (read_sum_match),
    .read_select_match       (read_select_match),
    .read_term               (lane_term[5]),
    .read_train_term         (train_term[5]),
    .read_kept_step          (kept_step[5]),
    .read_moved_kept_step    (moved_kept_step[5]),
    .read_moved_forward_step (moved_forward_step[5]),
    .sum_row                 (sum_metadata[41:35]),
    .sum_step_up             (sum_step_up[5]),
    .select_row              (select_metadata[41:35]),
    .select_step_up          (select_step_up[5]),
    .sum_forward             (sum_weight_forward),
    .select_forward          (select_weight_forward),
    .write_enable            (weight_write),
    .write_mask              (write_mask),
    .sweep_write             (sweep_write),
    .sweep_row               (sweep_row[6:0])
  );

  if (TABLES > 6) begin : g_table_6
    weight_lane u_weight_lane_6 (
      .clock                   (clock),
      .train_sum_clock         (train_sum_clock),
      .train_select_clock      (train_select_clock),
      .write_clock             (write_clock),
      .landing_clock           (landing_clock),
      .read_enable             (index_read),
      .read_address            (index_weight_row[48:42]),
      .issue                   (train_issue),
      .issue_row               (head_metadata[48:42]),
      .read_row                (read_metadata[48:42]),
      .read_sign               (read_metadata[91]),
      .read_slot               (read_slot),
      .read_landing_slot       (landing_weight_slot),
      .read_write_slot         (read_write_slot),
      .read_sum_match          (read_sum_match),
      .read_select_match       (read_select_match),
      .read_term               (lane_term[6]),
      .read_train_term         (train_term[6]),
      .read_kept_step          (kept_step[6]),
      .read_moved_kept_step    (moved_kept_step[6]),
      .read_moved_forward_step (moved_forward_step[6]),
      .sum_row                 (sum_metadata[48:42]),
      .sum_step_up             (sum_step_up[6]),
      .select_row              (select_metadata[48:42]),
      .select_step_up          (select_step_up[6]),
      .sum_forward             (sum_weight_forward),
      .select_forward          (select_weight_forward),
      .write_enable            (weight_write),
      .write_mask              (write_mask),
      .sweep_write             (sweep_write),
      .sweep_row               (sweep_row[6:0])
    );
  end

  if (TABLES > 7) begin : g_table_7
    weight_lane u_weight_lane_7 (
      .clock                   (clock),
      .train_sum_clock         (train_sum_clock),
      .train_select_clock      (train_select_clock),
      .write_clock             (write_clock),
      .landing_clock           (landing_clock),
      .read_enable             (index_read),
      .read_address            (index_weight_row[55:49]),
      .issue                   (train_issue),
      .issue_row               (head_metadata[55:49]),
      .read_row                (read_metadata[55:49]),
      .read_sign               (read_metadata[92]),
      .read_slot               (read_slot),
      .read_landing_slot       (landing_weight_slot),
      .read_write_slot         (read_write_slot),
      .read_sum_match          (read_sum_match),
      .read_select_match       (read_select_match),
      .read_term               (lane_term[7]),
      .read_train_term         (train_term[7]),
      .read_kept_step          (kept_step[7]),
      .read_moved_kept_step    (moved_kept_step[7]),
      .read_moved_forward_step (moved_forward_step[7]),
      .sum_row                 (sum_metadata[55:49]),
      .sum_step_up             (sum_step_up[7]),
      .select_row              (select_metadata[55:49]),
      .select_step_up          (select_step_up[7]),
      .sum_forward             (sum_weight_forward),
      .select_forward          (select_weight_forward),
      .write_enable            (weight_write),
      .write_mask              (write_mask),
      .sweep_write             (sweep_write),
      .sweep_row               (sweep_row[6:0])
    );
  end

  if (TABLES > 8) begin : g_table_8
    weight_lane u_weight_lane_8 (
      .clock                   (clock),
      .train_sum_clock         (train_sum_clock),
      .train_select_clock      (train_select_clock),
      .write_clock             (write_clock),
      .landing_clock           (landing_clock),
      .read_enable             (index_read),
      .read_address            (index_weight_row[62:56]),
      .issue                   (train_issue),
      .issue_row               (head_metadata[62:56]),
      .read_row                (read_metadata[62:56]),
      .read_sign               (read_metadata[93]),
      .read_slot               (read_slot),
      .read_landing_slot       (landing_weight_slot),
      .read_write_slot         (read_write_slot),
      .read_sum_match          (read_sum_match),
      .read_select_match       (read_select_match),
      .read_term               (lane_term[8]),
      .read_train_term         (train_term[8]),
      .read_kept_step          (kept_step[8]),
      .read_moved_kept_step    (moved_kept_step[8]),
      .read_moved_forward_step (moved_forward_step[8]),
      .sum_row                 (sum_metadata[62:56]),
      .sum_step_up             (sum_step_up[8]),
      .select_row              (select_metadata[62:56]),
      .select_step_up          (select_step_up[8]),
      .sum_forward             (sum_weight_forward),
      .select_forward          (select_weight_forward),
      .write_enable            (weight_write),
      .write_mask              (write_mask),
      .sweep_write             (sweep_write),
      .sweep_row               (sweep_row[6:0])
    );
  end

  if (TABLES > 9) begin : g_table_9
    weight_lane u_weight_lane_9 (
      .clock                   (clock),
      .train_sum_clock         (train_sum_clock),
      .train_select_clock      (train_select_clock),
      .write_clock             (write_clock),
      .landing_clock           (landing_clock),
      .read_enable             (index_read),
      .read_address            (index_weight_row[69:63]),
      .issue                   (train_issue),
      .issue_row               (head_metadata[69:63]),
      .read_row                (read_metadata[69:63]),
      .read_sign               (read_metadata[94]),
      .read_slot               (read_slot),
      .read_landing_slot       (landing_weight_slot),
      .read_write_slot         (read_write_slot),
      .read_sum_match          (read_sum_match),
      .read_select_match       (read_select_match),
      .read_term               (lane_term[9]),
      .read_train_term         (train_term[9]),
      .read_kept_step          (kept_step[9]),
      .read_moved_kept_step    (moved_kept_step[9]),
      .read_moved_forward_step (moved_forward_step[9]),
      .sum_row                 (sum_metadata[69:63]),
      .sum_step_up             (sum_step_up[9]),
      .select_row              (select_metadata[69:63]),
      .select_step_up          (select_step_up[9]),
      .sum_forward             (sum_weight_forward),
      .select_forward          (select_weight_forward),
      .write_enable            (weight_write),
      .write_mask              (write_mask),
      .sweep_write             (sweep_write),
      .sweep_row               (sweep_row[6:0])
    );
  end

  // Count the inverted tables
  logic [3:0] read_correction;
  logic [3:0] sum_correction;

  always_comb begin
    read_correction = 4'd0;
    for (int t = 0; t < TABLES; t++) begin
      read_correction = read_correction + {3'd0, ~read_metadata[85+t]};
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_correction <= read_correction;
  end

  // Slot adders
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [8*TABLES-1:0] slot_term;

    for (genvar t = 0; t < TABLES; t++) begin : g_gather
      assign slot_term[8*t +: 8] = lane_term[t][8*s +: 8];
    end

    slot_adder #(.TABLES(TABLES)) u_slot_adder (
      .sum_clock      (sum_clock),
      .select_clock   (select_clock),
      .read_term      (slot_term),
      .sum_correction (sum_correction),
      .select_sum     (select_sum[12*s +: 12])
    );
  end

  // Add the facing tables of the trained slot, beside the slot adders
  // Each lane selects the trained byte for its read-modify-write anyway, so the training's pair sums
  // need no slot mux in the sum stage.
  localparam int PAIRS = (TABLES + 1) / 2;

  logic [PAIRS-1:0][8:0] read_train_pair;
  logic [PAIRS-1:0][8:0] sum_train_pair;

  for (genvar p = 0; p < PAIRS; p++) begin : g_train_pair
    if (2 * p + 1 < TABLES) begin : g_both
      assign read_train_pair[p] = {train_term[2*p][7], train_term[2*p]} + {train_term[2*p+1][7], train_term[2*p+1]};
    end else begin : g_even
      assign read_train_pair[p] = {train_term[2*p][7], train_term[2*p]};
    end
  end

  always_ff @(posedge train_sum_clock) begin
    sum_train_pair <= read_train_pair;
  end

  // Count the steps of the trainings ahead while this training reads
  // Each count is kept as separate up and down counts, so that no subtraction precedes the adder tree.
  logic [3:0] kept_up;
  logic [3:0] kept_down;
  logic [3:0] moved_kept_up;
  logic [3:0] moved_kept_down;
  logic [3:0] moved_forward_up;
  logic [3:0] moved_forward_down;

  always_comb begin
    kept_up = 4'd0;
    kept_down = 4'd0;
    moved_kept_up = 4'd0;
    moved_kept_down = 4'd0;
    moved_forward_up = 4'd0;
    moved_forward_down = 4'd0;
    for (int t = 0; t < TABLES; t++) begin
      kept_up = kept_up + {3'd0, kept_step[t][1]};
      kept_down = kept_down + {3'd0, kept_step[t][0]};
      moved_kept_up = moved_kept_up + {3'd0, moved_kept_step[t][1]};
      moved_kept_down = moved_kept_down + {3'd0, moved_kept_step[t][0]};
      moved_forward_up = moved_forward_up + {3'd0, moved_forward_step[t][1]};
      moved_forward_down = moved_forward_down + {3'd0, moved_forward_step[t][0]};
    end
  end

  logic [3:0] sum_kept_up;
  logic [3:0] sum_kept_down;
  logic [3:0] sum_moved_kept_up;
  logic [3:0] sum_moved_kept_down;
  logic [3:0] sum_moved_forward_up;
  logic [3:0] sum_moved_forward_down;

  always_ff @(posedge train_sum_clock) begin
    sum_kept_up            <= kept_up;
    sum_kept_down          <= kept_down;
    sum_moved_kept_up      <= moved_kept_up;
    sum_moved_kept_down    <= moved_kept_down;
    sum_moved_forward_up   <= moved_forward_up;
    sum_moved_forward_down <= moved_forward_down;
  end

  // Pick the counts by the update of the training two ahead
  logic [3:0] step_kept_up;
  logic [3:0] step_kept_down;
  logic [3:0] step_moved_up;
  logic [3:0] step_moved_down;

  assign step_kept_up = sum_weight_forward ? sum_kept_up : 4'd0;
  assign step_kept_down = sum_weight_forward ? sum_kept_down : 4'd0;
  assign step_moved_up = sum_weight_forward ? sum_moved_forward_up : sum_moved_kept_up;
  assign step_moved_down = sum_weight_forward ? sum_moved_forward_down : sum_moved_kept_down;

  // Sum the trained slot and correct it by the steps of the trainings ahead
  // The kept sum holds the steps of the training two ahead, whose update is known. The moved sum also
  // holds those of the training one ahead, for the case that it updates. Each step is one, so the
  // corrections are small operands of the adder tree. The moved counts come first in their chain, so
  // that no common prefix is merged with the kept sum and the two trees stay parallel.
  logic [11:0] train_kept;
  logic [11:0] train_moved;

  always_comb begin
    train_kept = {8'd0, sum_correction} + {8'd0, step_kept_up} - {8'd0, step_kept_down};
    train_moved = {8'd0, step_moved_up} - {8'd0, step_moved_down} + {8'd0, sum_correction} + {8'd0, step_kept_up} -
                  {8'd0, step_kept_down};
    for (int p = 0; p < PAIRS; p++) begin
      train_kept = train_kept + {{3{sum_train_pair[p][8]}}, sum_train_pair[p]};
      train_moved = train_moved + {{3{sum_train_pair[p][8]}}, sum_train_pair[p]};
    end
  end

  always_ff @(posedge train_select_clock) begin
    select_sum_kept  <= train_kept;
    select_sum_moved <= train_moved;
  end

  // Local history, gshare and chooser tables
  logic [63:0] local_data;
  logic [63:0] gshare_data;
  logic [63:0] chooser_data;
  logic [6:0]  local_write_row;
  logic [7:0]  local_write_byte;
  logic [5:0]  gshare_write_row;
  logic [7:0]  gshare_write_byte;
  logic [5:0]  chooser_write_row;
  logic [7:0]  chooser_write_byte;
  logic        local_macro_write;
  logic [6:0]  local_macro_row;
  logic [63:0] local_macro_data;
  logic        gshare_macro_write;
  logic [5:0]  gshare_macro_row;
  logic [63:0] gshare_macro_data;
  logic        chooser_macro_write;
  logic [5:0]  chooser_macro_row;
  logic [63:0] chooser_macro_data;

  // Write the training bytes, or the initial rows during the sweep
  // The sweep writes local histories 0, gshare counters 1 and choosers 2.
  assign local_macro_write = table_write | sweep_write;
  assign local_macro_row = sweep_write ? sweep_row[6:0] : local_write_row;
  assign local_macro_data = sweep_write ? 64'd0 : {8{local_write_byte}};
  assign gshare_macro_write = table_write | sweep_write;
  assign gshare_macro_row = sweep_write ? sweep_row[5:0] : gshare_write_row;
  assign gshare_macro_data = sweep_write ? {32{2'd1}} : {8{gshare_write_byte}};
  assign chooser_macro_write = chooser_write | sweep_write;
  assign chooser_macro_row = sweep_write ? sweep_row[5:0] : chooser_write_row;
  assign chooser_macro_data = sweep_write ? {32{2'd2}} : {8{chooser_write_byte}};

  sram_128x64 u_local_sram (
    .clock         (clock),
    .read_enable   (index_read),
    .read_address  (index_local_row),
    .read_data     (local_data),
    .write_enable  (local_macro_write),
    .write_address (local_macro_row),
    .write_data    (local_macro_data),
    .write_mask    (write_mask)
  );

  sram_64x64 u_gshare_sram (
    .clock         (clock),
    .read_enable   (index_read),
    .read_address  (index_gshare_row),
    .read_data     (gshare_data),
    .write_enable  (gshare_macro_write),
    .write_address (gshare_macro_row),
    .write_data    (gshare_macro_data),
    .write_mask    (write_mask)
  );

  sram_64x64 u_chooser_sram (
    .clock         (clock),
    .read_enable   (index_read),
    .read_address  (index_chooser_row),
    .read_data     (chooser_data),
    .write_enable  (chooser_macro_write),
    .write_address (chooser_macro_row),
    .write_data    (chooser_macro_data),
    .write_mask    (write_mask)
  );

  // Landing copies of the last local history, gshare and chooser write
  logic [7:0] landing_local_byte;
  logic [5:0] landing_gshare_row;
  logic [7:0] landing_gshare_byte;
  logic [5:0] landing_chooser_row;
  logic [7:0] landing_chooser_byte;

  always_ff @(posedge landing_clock) begin
    landing_local_byte   <= local_write_byte;
    landing_gshare_row   <= gshare_write_row;
    landing_gshare_byte  <= gshare_write_byte;
    landing_chooser_row  <= chooser_write_row;
    landing_chooser_byte <= chooser_write_byte;
  end

  // Compare the reader's rows with the trainings ahead of it in the index cycle
  // The trainings now in the read, sum and select stages are in the sum stage, the select stage and the
  // write registers during this training's read, and the write registers land on its read edge. The
  // compares use registered rows, and a request's local-history row is a plain address fold, so the read
  // stage starts from byte masks.
  logic [7:0] history_sum_slot;
  logic [7:0] history_select_slot;
  logic [7:0] history_write_slot;
  logic       history_landing_hit;
  logic [7:0] gshare_write_slot;
  logic       chooser_write_row_hit;
  logic [6:0] issue_local_row;
  logic [5:0] issue_gshare_row;
  logic [5:0] issue_chooser_row;

  assign issue_local_row = head_metadata[76:70];
  assign issue_gshare_row = head_metadata[84:79];
  assign issue_chooser_row = head_metadata[84:79] ^ head_metadata[92:87];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      history_sum_slot      <= 8'd0;
      history_select_slot   <= 8'd0;
      history_write_slot    <= 8'd0;
      history_landing_hit   <= 1'b0;
      gshare_write_slot     <= 8'd0;
      chooser_write_row_hit <= 1'b0;
    end else begin
      history_sum_slot      <= {8{train_issue && read_train && read_local_row == issue_local_row}} &
                               (8'd1 << read_slot);
      history_select_slot   <= {8{train_issue && sum_train && sum_local_row == issue_local_row}} &
                               (8'd1 << sum_slot);
      history_write_slot    <= {8{train_issue && select_train && select_local_row == issue_local_row}} &
                               (8'd1 << select_slot);
      history_landing_hit   <= index_read && table_write && local_write_row == index_local_row;
      gshare_write_slot     <= {8{train_issue && select_train && select_gshare_row == issue_gshare_row}} &
                               (8'd1 << select_slot);
      chooser_write_row_hit <= train_issue && select_train && select_chooser_row == issue_chooser_row;
    end
  end

  // Forward into the read
  // Every reader takes the landing copy. A training also takes the trainings still in flight, youngest
  // first, and for the local history that includes the two in the sum and select stages, whose new
  // bytes are already known. All selects come from flops and settle during the macro access.
  logic [7:0]  sum_history;
  logic [7:0]  select_history;
  logic [7:0]  sum_new_history;
  logic [7:0]  select_new_history;
  logic        gshare_landing_hit;
  logic        chooser_write_hit;
  logic        chooser_landing_hit;
  logic [63:0] read_history;
  logic [63:0] read_gshare_row_data;
  logic [63:0] read_chooser_row_data;

  assign sum_new_history = {sum_history[6:0], sum_outcome};
  assign select_new_history = {select_history[6:0], select_outcome};
  assign gshare_landing_hit = landing_gshare_row == read_gshare_row;
  assign chooser_landing_hit = landing_chooser_row == read_chooser_row;
  assign chooser_write_hit = chooser_write_row_hit && chooser_write;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic       history_hit;
      logic [7:0] history_byte;
      logic       gshare_hit;
      logic [7:0] gshare_byte;
      logic       chooser_hit;
      logic [7:0] chooser_byte;

      history_hit = 1'b1;
      if (history_sum_slot[b]) begin
        history_byte = sum_new_history;
      end else if (history_select_slot[b]) begin
        history_byte = select_new_history;
      end else if (history_write_slot[b]) begin
        history_byte = local_write_byte;
      end else begin
        history_byte = landing_local_byte;
        history_hit = history_landing_hit && landing_table_slot[b];
      end
      read_history[8*b +: 8] = history_hit ? history_byte : local_data[8*b +: 8];

      gshare_hit = 1'b1;
      if (gshare_write_slot[b]) begin
        gshare_byte = gshare_write_byte;
      end else begin
        gshare_byte = landing_gshare_byte;
        gshare_hit = gshare_landing_hit && landing_table_slot[b];
      end
      read_gshare_row_data[8*b +: 8] = gshare_hit ? gshare_byte : gshare_data[8*b +: 8];

      chooser_hit = 1'b1;
      if (chooser_write_hit && write_slot[b]) begin
        chooser_byte = chooser_write_byte;
      end else begin
        chooser_byte = landing_chooser_byte;
        chooser_hit = chooser_landing_hit && landing_chooser_slot[b];
      end
      read_chooser_row_data[8*b +: 8] = chooser_hit ? chooser_byte : chooser_data[8*b +: 8];
    end
  end

  // Pick the upper bit of the selected gshare and chooser counter of each slot
  logic [7:0] read_gshare_direction;
  logic [7:0] read_chooser;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      read_gshare_direction[s] = read_gshare_row_data[8*s + 2*read_gshare_select + 1];
      read_chooser[s] = read_chooser_row_data[8*s + 2*read_chooser_select + 1];
    end
  end

  logic [7:0] sum_gshare_direction;
  logic [7:0] sum_chooser;

  always_ff @(posedge sum_clock) begin
    sum_gshare_direction <= read_gshare_direction;
    sum_chooser          <= read_chooser;
  end

  // Carry the trained slot's bytes for the read-modify-write
  logic [7:0] sum_gshare_byte;
  logic [7:0] sum_chooser_byte;

  always_ff @(posedge train_sum_clock) begin
    sum_history      <= read_history[8*read_slot +: 8];
    sum_gshare_byte  <= read_gshare_row_data[8*read_slot +: 8];
    sum_chooser_byte <= read_chooser_row_data[8*read_slot +: 8];
  end

  // Take the gshare and chooser bytes of the training two ahead
  logic       sum_gshare_hit;
  logic       sum_chooser_hit;
  logic [7:0] select_gshare_byte;
  logic [7:0] select_chooser_byte;

  assign sum_gshare_hit = table_write && write_slot[sum_slot] && gshare_write_row == sum_gshare_row;
  assign sum_chooser_hit = chooser_write && write_slot[sum_slot] && chooser_write_row == sum_chooser_row;

  always_ff @(posedge train_select_clock) begin
    select_history      <= sum_history;
    select_gshare_byte  <= sum_gshare_hit ? gshare_write_byte : sum_gshare_byte;
    select_chooser_byte <= sum_chooser_hit ? chooser_write_byte : sum_chooser_byte;
  end

  // Local counters
  logic [7:0] sum_local_direction;

  local_counters u_local_counters (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .sum_clock          (sum_clock),
    .train_select_clock (train_select_clock),
    .write_clock        (write_clock),
    .read_history       (read_history),
    .sum_direction      (sum_local_direction),
    .sum_slot           (sum_slot),
    .sum_entry          (sum_history),
    .select_slot        (select_slot),
    .select_entry       (select_history),
    .select_outcome     (select_outcome),
    .write_enable       (table_write),
    .write_slot         (write_slot),
    .sweep_write        (sweep_write),
    .sweep_row          (sweep_row)
  );

  // Register the select stage, with the direction fields cleared during the sweep
  always_ff @(posedge select_clock) begin
    select_metadata[143:0]   <= sum_metadata;
    select_metadata[151:144] <= sum_sweep ? 8'd0 : sum_local_direction;
    select_metadata[159:152] <= sum_sweep ? 8'd0 : sum_gshare_direction;
    select_sweep             <= sum_sweep;
    select_chooser           <= sum_chooser;
  end

  // Take the gshare and chooser bytes of the training one ahead, then step the selected counters
  logic       select_gshare_hit;
  logic       select_chooser_hit;
  logic [7:0] decide_gshare_byte;
  logic [7:0] decide_chooser_byte;
  logic [7:0] stepped_gshare_byte;
  logic [7:0] stepped_chooser_byte;

  assign select_gshare_hit = table_write && write_slot[select_slot] && gshare_write_row == select_gshare_row;
  assign select_chooser_hit = chooser_write && write_slot[select_slot] && chooser_write_row == select_chooser_row;
  assign decide_gshare_byte = select_gshare_hit ? gshare_write_byte : select_gshare_byte;
  assign decide_chooser_byte = select_chooser_hit ? chooser_write_byte : select_chooser_byte;

  // The stepped field is placed by a mask and a left shift, not by a part-select write at a variable
  // base, which Yosys lowers to a select at a negative base that Verilator reads wrongly.
  always_comb begin
    stepped_gshare_byte = (decide_gshare_byte & ~(8'h03 << {select_gshare_select, 1'b0})) |
                          (8'(step_counter(decide_gshare_byte[2*select_gshare_select +: 2], select_outcome))
                           << {select_gshare_select, 1'b0});
    stepped_chooser_byte = (decide_chooser_byte & ~(8'h03 << {select_chooser_select, 1'b0})) |
                           (8'(step_counter(decide_chooser_byte[2*select_chooser_select +: 2], select_chooser_up))
                            << {select_chooser_select, 1'b0});
  end

  always_ff @(posedge write_clock) begin
    local_write_row    <= select_local_row;
    local_write_byte   <= select_new_history;
    gshare_write_row   <= select_gshare_row;
    gshare_write_byte  <= stepped_gshare_byte;
    chooser_write_row  <= select_chooser_row;
    chooser_write_byte <= stepped_chooser_byte;
  end

  // Check that a request and a training never share the read ports, and that a write covers one slot
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(index_valid && train_issue));
      assert (!(read_request && read_train));
      assert ((landing_table_slot & (landing_table_slot - 8'd1)) == 8'd0);
      assert ((landing_weight_slot & ~landing_table_slot) == 8'd0);
      assert ((landing_chooser_slot & ~landing_table_slot) == 8'd0);
    end
  end

endmodule
