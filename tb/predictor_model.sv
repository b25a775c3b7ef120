// Predictor reference model

`timescale 1ns/1ps

module predictor_model (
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
  output logic [7:0]   scan_out,
  output logic         core_known,
  output logic         ring_known,
  output logic [47:0]  response_address,
  output logic [1:0]   response_kind
);

  // Weight tables at the default of predictor
  localparam int TABLES = 10;
  localparam int ROW_LOW = 70;
  localparam logic [4:0] CONTROL_RESET = 5'h1f;
  localparam logic [9:0] THRESHOLD_RESET = 10'd20;
  localparam int SWEEP_CYCLES = 256;
  localparam int QUEUE_LIMIT = 9;

  typedef struct packed {
    logic             valid;
    logic             sweep;
    logic [47:0]      address;
    logic [1:0]       kind;
    logic [159:0]     metadata;
    logic [7:0]       choose_gshare;
    logic [7:0][11:0] sum;
  } stage_t;

  assign scan_out = 8'h00;

  // Tables
  logic [63:0] weight_rows [TABLES][128];
  logic [63:0] history_rows [128];
  logic [63:0] gshare_rows [64];
  logic [63:0] chooser_rows [64];
  logic [1:0]  local_counters [8][256];

  // Core reset synchronizer
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic core_reset_stage = 1'b0;
  logic core_reset = 1'b0;
  logic core_reset_before = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_sync_first <= 1'b0;
      core_sync_second <= 1'b0;
    end else begin
      core_sync_first <= 1'b1;
      core_sync_second <= core_sync_first;
    end

  // Ring reset synchronizer
  logic ring_sync_first = 1'b0;
  logic ring_sync_second = 1'b0;
  logic ring_reset_stage = 1'b0;
  logic ring_reset = 1'b0;
  logic ring_reset_before = 1'b0;

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_sync_first <= 1'b0;
      ring_sync_second <= 1'b0;
    end else begin
      ring_sync_first <= 1'b1;
      ring_sync_second <= ring_sync_first;
    end

  // Speculative index state
  logic [31:0] global_history = '0;
  logic [15:0] path_history = '0;
  logic [42:0] last_block = '0;
  logic [6:0]  call_stack [16];
  logic [3:0]  stack_pointer = '0;
  logic [6:0]  stack_top = '0;
  logic        held_direction = 1'b0;
  logic        held_direction_valid = 1'b0;

  // Resolve queue and training
  logic [191:0] queue_data [QUEUE_LIMIT + 1];
  int           queue_count = 0;
  logic         ready_flop = 1'b0;
  logic         ready_next = 1'b0;
  logic         ready_before = 1'b0;
  logic [3:1]   flight_valid = '0;
  logic [3:1]   flight_enable = '0;
  logic [191:0] flight_data [4];
  logic         offer_before = 1'b0;
  logic         accepted_before = 1'b0;
  int           trainings_issued = 0;
  int           chooser_updates = 0;
  int           queue_peak = 0;
  int           restores = 0;
  int           sweep_left = 0;

  // Prediction pipeline
  stage_t stage_one = '0;
  stage_t stage_two = '0;
  stage_t stage_three = '0;
  logic         next_valid = 1'b0;
  logic [7:0]   next_taken = '0;
  logic [7:0]   next_confident = '0;
  logic [159:0] next_metadata = '0;
  logic [47:0]  next_address = '0;
  logic [1:0]   next_kind = '0;

  // Core settings, counters and crossing flops
  logic [4:0]   core_control = CONTROL_RESET;
  logic [9:0]   core_threshold = THRESHOLD_RESET;
  logic [4:0]   control_in_force = CONTROL_RESET;
  logic [31:0]  count_requests = '0;
  logic [31:0]  count_resolves = '0;
  logic [31:0]  count_mispredicts = '0;
  logic [31:0]  count_trainings = '0;
  logic         running_q = 1'b0;
  logic         running_d = 1'b0;
  logic         settings_ack_q = 1'b0;
  logic         settings_ack_d = 1'b0;
  logic         snapshot_ack_q = 1'b0;
  logic         snapshot_ack_d = 1'b0;
  logic [127:0] snapshot_held_q = '0;
  logic [127:0] snapshot_held_d = '0;
  logic         settings_request_sync = 1'b0;
  logic         settings_request_seen = 1'b0;
  logic         snapshot_request_sync = 1'b0;
  logic         snapshot_request_seen = 1'b0;
  int           core_cycle = 0;
  int           release_cycle = 0;

  // Ring registers and crossing flops
  logic [4:0]   control_q = CONTROL_RESET;
  logic [4:0]   control_d = CONTROL_RESET;
  logic [9:0]   threshold_q = THRESHOLD_RESET;
  logic [9:0]   threshold_d = THRESHOLD_RESET;
  logic         settings_pending_q = 1'b0;
  logic         settings_pending_d = 1'b0;
  logic         settings_request_q = 1'b0;
  logic         settings_request_d = 1'b0;
  logic [14:0]  settings_held_q = '0;
  logic [14:0]  settings_held_d = '0;
  logic         snapshot_pending_q = 1'b0;
  logic         snapshot_pending_d = 1'b0;
  logic         snapshot_request_q = 1'b0;
  logic         snapshot_request_d = 1'b0;
  logic [127:0] copies_q = '0;
  logic [127:0] copies_d = '0;
  logic         out_valid_q = 1'b0;
  logic         out_valid_d = 1'b0;
  logic [43:0]  out_data_q = '0;
  logic [43:0]  out_data_d = '0;
  logic         settings_ack_sync = 1'b0;
  logic         settings_ack_seen = 1'b0;
  logic         snapshot_ack_sync = 1'b0;
  logic         snapshot_ack_seen = 1'b0;
  logic         running_sync = 1'b0;
  logic         running_seen = 1'b0;
  logic         running_seen_before = 1'b0;
  logic [31:0]  ring_status = '0;

  initial begin
    core_known = 1'b0;
    ring_known = 1'b0;
    response_valid = 1'b0;
    response_taken = '0;
    response_confident = '0;
    response_metadata = '0;
    response_address = '0;
    response_kind = '0;
    resolve_ready = 1'b0;
    ring_out_valid = 1'b0;
    ring_out_data = '0;
    for (int i = 0; i < 16; i++) call_stack[i] = '0;
    for (int i = 0; i <= QUEUE_LIMIT; i++) queue_data[i] = '0;
    for (int i = 0; i < 4; i++) flight_data[i] = '0;
    initialize_tables();
  end

  // Hash functions
  function automatic logic [6:0] fold7(input logic [47:0] address);
    return address[11:5] ^ address[18:12] ^ address[25:19];
  endfunction

  function automatic logic [7:0] fold8(input logic [47:0] address);
    return address[12:5] ^ address[20:13] ^ address[28:21];
  endfunction

  // Tables beyond the eighth fold the whole history rotated left by four bits per table
  function automatic logic [6:0] history_fold(input logic [31:0] history, input int table_number);
    logic [6:0]  fold;
    logic [31:0] source;
    int          length;
    source = history;
    length = 4 * table_number + 4;
    if (table_number > 7) begin
      source = (history << (4 * (table_number - 7))) | (history >> (32 - 4 * (table_number - 7)));
      length = 32;
    end
    fold = '0;
    for (int i = 0; i < length; i++) fold[i % 7] = fold[i % 7] ^ source[i];
    return fold;
  endfunction

  function automatic logic [6:0] path_fold(input logic [15:0] path);
    return path[6:0] ^ path[13:7] ^ {5'b0, path[15:14]};
  endfunction

  function automatic logic [1:0] counter_step(input logic [1:0] value, input logic up);
    if (up) return (value == 2'd3) ? value : value + 2'd1;
    return (value == 2'd0) ? value : value - 2'd1;
  endfunction

  function automatic logic [1:0] row_counter(input logic [63:0] row, input int slot, input logic [1:0] select);
    return row[8 * slot + 2 * select +: 2];
  endfunction

  // Sum the weights of one slot at the indexes and signs of a metadata word
  function automatic int perceptron_sum(input logic [159:0] metadata, input int slot);
    int sum;
    logic signed [7:0] weight;
    sum = 0;
    for (int t = 0; t < TABLES; t++) begin
      weight = weight_rows[t][metadata[7 * t +: 7]][8 * slot +: 8];
      if (metadata[85 + t]) sum = sum + int'(weight);
      else sum = sum - int'(weight);
    end
    return sum;
  endfunction

  task automatic initialize_tables();
    for (int t = 0; t < TABLES; t++)
      for (int row = 0; row < 128; row++) weight_rows[t][row] = '0;
    for (int row = 0; row < 128; row++) history_rows[row] = '0;
    for (int row = 0; row < 64; row++) begin
      gshare_rows[row] = {32{2'd1}};
      chooser_rows[row] = {32{2'd2}};
    end
    for (int slot = 0; slot < 8; slot++)
      for (int entry = 0; entry < 256; entry++) local_counters[slot][entry] = 2'd1;
  endtask

  // Core domain
  task automatic clear_core();
    global_history = '0;
    path_history = '0;
    last_block = '0;
    for (int i = 0; i < 16; i++) call_stack[i] = '0;
    stack_pointer = '0;
    stack_top = '0;
    held_direction = 1'b0;
    held_direction_valid = 1'b0;
    queue_count = 0;
    ready_flop = 1'b0;
    ready_next = 1'b0;
    flight_valid = '0;
    accepted_before = 1'b0;
    stage_one = '0;
    stage_two = '0;
    stage_three = '0;
    next_valid = 1'b0;
    next_taken = '0;
    next_confident = '0;
    next_metadata = '0;
    next_address = '0;
    next_kind = '0;
    response_valid = 1'b0;
    response_taken = '0;
    response_confident = '0;
    response_metadata = '0;
    response_address = '0;
    response_kind = '0;
    core_control = CONTROL_RESET;
    core_threshold = THRESHOLD_RESET;
    count_requests = '0;
    count_resolves = '0;
    count_mispredicts = '0;
    count_trainings = '0;
    running_q = 1'b0;
    running_d = 1'b0;
    settings_ack_q = 1'b0;
    settings_ack_d = 1'b0;
    snapshot_ack_q = 1'b0;
    snapshot_ack_d = 1'b0;
    sweep_left = SWEEP_CYCLES;
    release_cycle = 3;
    initialize_tables();
  endtask

  task automatic push_signature(input logic [6:0] signature);
    stack_pointer = stack_pointer + 4'd1;
    call_stack[stack_pointer] = signature;
    stack_top = signature;
  endtask

  task automatic pop_signature();
    stack_pointer = stack_pointer - 4'd1;
    stack_top = call_stack[stack_pointer];
  endtask

  task automatic restore(input logic [191:0] resolve);
    global_history = resolve[116:85];
    path_history = resolve[132:117];
    stack_pointer = resolve[136:133];
    call_stack[stack_pointer] = resolve[143:137];
    stack_top = resolve[143:137];
    if (resolve[166:165] == 2'b01) push_signature(resolve[ROW_LOW +: 7]);
    else if (resolve[166:165] == 2'b10) pop_signature();
    held_direction = resolve[163];
    held_direction_valid = 1'b1;
  endtask

  task automatic index_request(input logic [47:0] address, input logic [1:0] kind,
                               input logic sweeping, output stage_t entry);
    logic [42:0] block;
    logic        direction;
    logic [6:0]  f7;
    logic [7:0]  f8;
    logic [6:0]  p7;
    logic [7:0]  gshare_index;
    logic [7:0]  local_history;
    logic [159:0] metadata;
    block = address[47:5];
    direction = held_direction_valid ? held_direction : (block != last_block + 43'd1);
    held_direction_valid = 1'b0;
    global_history = {global_history[30:0], direction};
    path_history = {path_history[13:0], address[6:5]};
    f7 = fold7(address);
    f8 = fold8(address);
    p7 = path_fold(path_history);
    gshare_index = f8 ^ global_history[7:0];
    metadata = '0;
    for (int t = 0; t < TABLES; t++)
      metadata[7 * t +: 7] = f7 ^ history_fold(global_history, t) ^ p7 ^ stack_top;
    metadata[ROW_LOW +: 7] = f7;
    metadata[84:77] = gshare_index;
    metadata[116:85] = global_history;
    metadata[132:117] = path_history;
    metadata[136:133] = stack_pointer;
    metadata[143:137] = stack_top;
    entry = '0;
    entry.valid = 1'b1;
    entry.sweep = sweeping;
    entry.address = address;
    entry.kind = kind;
    if (!sweeping) begin
      for (int slot = 0; slot < 8; slot++) begin
        local_history = history_rows[f7][8 * slot +: 8];
        metadata[144 + slot] = local_counters[slot][local_history] >= 2'd2;
        metadata[152 + slot] = row_counter(gshare_rows[gshare_index[7:2]], slot, gshare_index[1:0]) >= 2'd2;
        entry.choose_gshare[slot] = row_counter(chooser_rows[f8[7:2]], slot, f8[1:0]) >= 2'd2;
        entry.sum[slot] = 12'(perceptron_sum(metadata, slot));
      end
    end
    entry.metadata = metadata;
    last_block = block;
    if (kind == 2'b01) push_signature(f7);
    else if (kind == 2'b10) pop_signature();
  endtask

  // Decide the directions with the settings of the select cycle
  task automatic select_directions(input stage_t entry);
    int  sum;
    int  magnitude;
    logic use_gshare;
    logic use_local;
    next_valid = entry.valid;
    next_metadata = entry.metadata;
    next_address = entry.address;
    next_kind = entry.kind;
    next_taken = '0;
    next_confident = '0;
    if (entry.valid && !entry.sweep) begin
      for (int slot = 0; slot < 8; slot++) begin
        sum = int'($signed(entry.sum[slot]));
        magnitude = (sum < 0) ? -sum : sum;
        if (core_control[0] && magnitude > int'(core_threshold)) begin
          next_confident[slot] = 1'b1;
          next_taken[slot] = sum >= 0;
        end else begin
          use_gshare = core_control[1] && (entry.choose_gshare[slot] || !core_control[2]);
          use_local = core_control[2] && (!entry.choose_gshare[slot] || !core_control[1]);
          if (use_gshare) next_taken[slot] = entry.metadata[152 + slot];
          else if (use_local) next_taken[slot] = entry.metadata[144 + slot];
        end
      end
    end
  endtask

  task automatic train(input logic [191:0] resolve, input logic [9:0] threshold, output logic updated);
    logic [159:0] metadata;
    int           slot;
    logic         outcome;
    int           sum;
    int           magnitude;
    int           weight;
    logic [6:0]   row;
    logic [7:0]   gshare_index;
    logic [7:0]   chooser_index;
    logic [7:0]   local_history;
    logic [63:0]  word;
    metadata = resolve[159:0];
    slot = int'(resolve[162:160]);
    outcome = resolve[163];

    // Perceptron
    sum = perceptron_sum(metadata, slot);
    magnitude = (sum < 0) ? -sum : sum;
    updated = ((sum >= 0) != outcome) || (magnitude <= int'(threshold));
    if (updated) begin
      for (int t = 0; t < TABLES; t++) begin
        row = metadata[7 * t +: 7];
        word = weight_rows[t][row];
        weight = int'($signed(word[8 * slot +: 8]));
        weight = (metadata[85 + t] == outcome) ? weight + 1 : weight - 1;
        if (weight > 127) weight = 127;
        if (weight < -127) weight = -127;
        word[8 * slot +: 8] = 8'(weight);
        weight_rows[t][row] = word;
      end
    end

    // Gshare counter
    gshare_index = metadata[84:77];
    word = gshare_rows[gshare_index[7:2]];
    word[8 * slot + 2 * gshare_index[1:0] +: 2] = counter_step(row_counter(word, slot, gshare_index[1:0]), outcome);
    gshare_rows[gshare_index[7:2]] = word;

    // Local counter and history
    row = metadata[ROW_LOW +: 7];
    word = history_rows[row];
    local_history = word[8 * slot +: 8];
    local_counters[slot][local_history] = counter_step(local_counters[slot][local_history], outcome);
    word[8 * slot +: 8] = {local_history[6:0], outcome};
    history_rows[row] = word;

    // Chooser, where the recorded directions disagree
    if (metadata[144 + slot] != metadata[152 + slot]) begin
      chooser_index = metadata[84:77] ^ metadata[92:85];
      word = chooser_rows[chooser_index[7:2]];
      word[8 * slot + 2 * chooser_index[1:0] +: 2] =
        counter_step(row_counter(word, slot, chooser_index[1:0]), metadata[152 + slot] == outcome);
      chooser_rows[chooser_index[7:2]] = word;
      chooser_updates++;
    end
  endtask

  always @(posedge core_clk) begin : core_edge
    logic         offered;
    logic         first_offer;
    logic         accepted;
    logic         sweeping;
    logic         issue;
    logic         updated;
    logic         apply_settings;
    int           held;
    stage_t       entry;
    logic [3:0]   events;

    // Advance the internal reset
    core_cycle++;
    core_reset_before = core_reset;
    core_reset = core_reset_stage;
    core_reset_stage = !core_sync_second;

    // Load the flops of this cycle
    ready_before = resolve_ready;
    if (core_reset_before) begin
      clear_core();
      core_known = 1'b1;
    end else begin
      response_valid = next_valid;
      response_taken = next_taken;
      response_confident = next_confident;
      response_metadata = next_metadata;
      response_address = next_address;
      response_kind = next_kind;
      ready_flop = ready_next;
      running_q = running_d;
      settings_ack_q = settings_ack_d;
      snapshot_ack_q = snapshot_ack_d;
    end
    snapshot_held_q = snapshot_held_d;

    // The ready gate closes from the first edge after the reset pin falls
    resolve_ready = ready_flop && !core_reset_stage && !core_reset;

    // Synchronize the ring requests
    settings_request_seen = settings_request_sync;
    settings_request_sync = settings_request_q;
    snapshot_request_seen = snapshot_request_sync;
    snapshot_request_sync = snapshot_request_q;

    offered = resolve_valid;
    first_offer = offered && (!offer_before || accepted_before || core_reset_before);
    offer_before = offered;
    accepted = 1'b0;
    if (!core_reset) begin
      release_cycle++;
      control_in_force = core_control;
      events = '0;
      sweeping = sweep_left != 0;

      // Restore on the first offer of a mispredicted resolve
      if (first_offer && resolve_data[164]) begin
        restore(resolve_data);
        restores++;
      end

      // Accept a resolve
      accepted = offered && ready_before;
      if (accepted) begin
        if (queue_count >= QUEUE_LIMIT) begin
          $display("BENCH FAIL model queue overflow in core cycle %0d", core_cycle);
          $finish;
        end
        queue_data[queue_count] = resolve_data;
        queue_count++;
        if (queue_count > queue_peak) queue_peak = queue_count;
        events[1] = 1'b1;
        events[2] = resolve_data[164];
      end

      // Index a request
      entry = '0;
      if (request_valid) begin
        index_request(request_address, request_kind, sweeping, entry);
        events[0] = 1'b1;
      end

      // Apply the training issued three cycles ago, after the index read
      if (flight_valid[3] && flight_enable[3]) begin
        train(flight_data[3], core_threshold, updated);
        events[3] = updated;
      end

      // Issue a training
      held = queue_count;
      issue = !request_valid && !sweeping && (queue_count > 1 || (queue_count == 1 && !accepted));
      flight_valid = {flight_valid[2:1], issue};
      flight_enable = {flight_enable[2:1], core_control[3]};
      flight_data[3] = flight_data[2];
      flight_data[2] = flight_data[1];
      if (issue) begin
        flight_data[1] = queue_data[0];
        for (int i = 0; i < QUEUE_LIMIT; i++) queue_data[i] = queue_data[i + 1];
        queue_count--;
        trainings_issued++;
      end

      // Ready for the next cycle
      ready_next = (held - int'(issue) + int'(resolve_ready) <= 8) && sweep_left <= 1;

      // Select the directions of the request indexed three cycles ago
      select_directions(stage_three);
      stage_three = stage_two;
      stage_two = stage_one;
      stage_one = entry;

      // Settings handshake
      apply_settings = 1'b0;
      if (running_q && settings_request_seen && !settings_ack_q) begin
        apply_settings = 1'b1;
        settings_ack_d = 1'b1;
      end else if (settings_ack_q && !settings_request_seen) begin
        settings_ack_d = 1'b0;
      end

      // Snapshot handshake
      if (running_q && snapshot_request_seen && !snapshot_ack_q) begin
        snapshot_held_d = {count_trainings, count_mispredicts, count_resolves, count_requests};
        snapshot_ack_d = 1'b1;
      end else if (snapshot_ack_q && !snapshot_request_seen) begin
        snapshot_ack_d = 1'b0;
      end

      // Count events
      if (core_control[4]) begin
        count_requests = count_requests + 32'(events[0]);
        count_resolves = count_resolves + 32'(events[1]);
        count_mispredicts = count_mispredicts + 32'(events[2]);
        count_trainings = count_trainings + 32'(events[3]);
      end

      // Sweep and running
      if (sweep_left == 1) running_d = 1'b1;
      if (sweeping) sweep_left--;
      if (apply_settings) begin
        core_control = settings_held_q[4:0];
        core_threshold = settings_held_q[14:5];
      end
    end
    accepted_before = accepted;
  end

  // Ring domain
  function automatic logic [31:0] register_value(input logic [5:0] address);
    case (address)
      6'h00: return {27'b0, control_q};
      6'h01: return {22'b0, threshold_q};
      6'h02: return ring_status;
      6'h04: return copies_q[31:0];
      6'h05: return copies_q[63:32];
      6'h06: return copies_q[95:64];
      6'h07: return copies_q[127:96];
      default: return '0;
    endcase
  endfunction

  task automatic clear_ring();
    control_q = CONTROL_RESET;
    threshold_q = THRESHOLD_RESET;
    settings_pending_q = 1'b1;
    settings_request_q = 1'b0;
    snapshot_pending_q = 1'b0;
    snapshot_request_q = 1'b0;
    copies_q = '0;
    out_valid_q = 1'b0;
    out_data_q = '0;
  endtask

  always @(posedge ring_clk) begin : ring_edge
    logic [43:0] packet;
    logic        settings_set;
    logic        snapshot_set;
    logic        raise;

    // Advance the internal reset
    ring_reset_before = ring_reset;
    ring_reset = ring_reset_stage;
    ring_reset_stage = !ring_sync_second;

    // Load the flops of this cycle
    if (ring_reset_before) begin
      clear_ring();
      ring_known = 1'b1;
    end else begin
      control_q = control_d;
      threshold_q = threshold_d;
      settings_pending_q = settings_pending_d;
      settings_request_q = settings_request_d;
      snapshot_pending_q = snapshot_pending_d;
      snapshot_request_q = snapshot_request_d;
      copies_q = copies_d;
      out_valid_q = out_valid_d;
      out_data_q = out_data_d;
    end
    settings_held_q = settings_held_d;

    // Synchronize the core acknowledges and running
    running_seen_before = running_seen;
    settings_ack_seen = settings_ack_sync;
    settings_ack_sync = settings_ack_q;
    snapshot_ack_seen = snapshot_ack_sync;
    snapshot_ack_sync = snapshot_ack_q;
    running_seen = running_sync;
    running_sync = running_q;
    ring_status = {29'b0, running_seen,
                   snapshot_pending_q || snapshot_request_q || snapshot_ack_seen,
                   settings_pending_q || settings_request_q || settings_ack_seen};

    ring_out_valid = out_valid_q && !ring_reset_stage && !ring_reset;
    ring_out_data = out_data_q;

    control_d = control_q;
    threshold_d = threshold_q;
    settings_pending_d = settings_pending_q;
    settings_request_d = settings_request_q;
    settings_held_d = settings_held_q;
    snapshot_pending_d = snapshot_pending_q;
    snapshot_request_d = snapshot_request_q;
    copies_d = copies_q;
    out_valid_d = out_valid_q;
    out_data_d = out_data_q;

    if (!ring_reset) begin
      settings_set = 1'b0;
      snapshot_set = 1'b0;

      // Serve the packet
      if (ring_in_valid) begin
        packet = ring_in_data;
        if (packet[43:40] == 4'd5 && !packet[38]) begin
          packet[38] = 1'b1;
          if (packet[39]) begin
            case (packet[37:32])
              6'h00: begin
                control_d = packet[4:0];
                settings_set = 1'b1;
              end
              6'h01: begin
                threshold_d = packet[9:0];
                settings_set = 1'b1;
              end
              6'h03: snapshot_set = packet[0];
              default: ;
            endcase
          end else begin
            packet[31:0] = register_value(packet[37:32]);
          end
        end
        out_valid_d = 1'b1;
        out_data_d = packet;
      end else begin
        out_valid_d = 1'b0;
      end

      // Settings handshake
      if (running_seen && !running_seen_before) settings_set = 1'b1;
      raise = settings_pending_q && !settings_request_q && !settings_ack_seen;
      settings_pending_d = settings_set || (settings_pending_q && !raise);
      if (raise) begin
        settings_held_d = {threshold_q, control_q};
        settings_request_d = 1'b1;
      end
      if (settings_request_q && settings_ack_seen) settings_request_d = 1'b0;

      // Snapshot handshake
      raise = snapshot_pending_q && !snapshot_request_q && !snapshot_ack_seen;
      snapshot_pending_d = snapshot_set || (snapshot_pending_q && !raise);
      if (raise) snapshot_request_d = 1'b1;
      if (snapshot_request_q && snapshot_ack_seen) begin
        copies_d = snapshot_held_q;
        snapshot_request_d = 1'b0;
      end
    end
  end

endmodule
