// Predictor testbench

`timescale 1ns/1ps

module predictor_tb;

  typedef enum int {FETCH_IDLE, FETCH_PATTERN, FETCH_RANDOM} fetch_mode_t;
  typedef enum int {WALK_PROGRAM, WALK_SAME, WALK_PAIR, WALK_LOOP, WALK_RANDOM} walk_mode_t;
  typedef enum int {RESOLVE_OFF, RESOLVE_PERIODIC, RESOLVE_EVERY, RESOLVE_RANDOM, RESOLVE_FOLLOW} resolve_mode_t;
  typedef enum int {ORACLE_PROGRAM, ORACLE_LOOP} oracle_mode_t;
  typedef enum int {RING_QUIET, RING_READS, RING_RANDOM} ring_mode_t;

  typedef struct packed {
    logic        set_reset;
    logic        reset_value;
    logic        valid;
    logic [47:0] address;
    logic [1:0]  kind;
  } core_item_t;

  typedef struct packed {
    logic        set_reset;
    logic        reset_value;
    logic        valid;
    logic [43:0] data;
    logic [31:0] tag;
  } ring_item_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] tag;
    logic [43:0] data;
  } ring_flight_t;

  // A directed resolve offered after some cycles with no offer
  typedef struct packed {
    logic [7:0]   idle;
    logic [191:0] data;
  } paced_resolve_t;

  localparam logic [42:0] PROGRAM_BASE = 43'h000_0469_d2c0;
  localparam int PROGRAM_BLOCKS = 48;
  localparam int KEPT = 256;
  localparam int RING_TAGS = 1024;
  localparam logic [31:0] NO_TAG = 32'hffff_ffff;

  // Ports of the design under test
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         request_valid = 1'b0;
  logic [47:0]  request_address = '0;
  logic [1:0]   request_kind = '0;
  logic         response_valid;
  logic [7:0]   response_taken;
  logic [7:0]   response_confident;
  logic [159:0] response_metadata;
  logic         resolve_valid = 1'b0;
  logic [191:0] resolve_data = '0;
  logic         resolve_ready;
  logic         ring_in_valid = 1'b0;
  logic [43:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Expected values from the reference model
  logic         expected_response_valid;
  logic [7:0]   expected_response_taken;
  logic [7:0]   expected_response_confident;
  logic [159:0] expected_response_metadata;
  logic         expected_resolve_ready;
  logic         expected_ring_out_valid;
  logic [43:0]  expected_ring_out_data;
  logic         core_known;
  logic         ring_known;
  logic [47:0]  expected_response_address;
  logic [1:0]   expected_response_kind;

  predictor dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .request_valid      (request_valid),
    .request_address    (request_address),
    .request_kind       (request_kind),
    .response_valid     (response_valid),
    .response_taken     (response_taken),
    .response_confident (response_confident),
    .response_metadata  (response_metadata),
    .resolve_valid      (resolve_valid),
    .resolve_data       (resolve_data),
    .resolve_ready      (resolve_ready),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  predictor_model model (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .request_valid      (request_valid),
    .request_address    (request_address),
    .request_kind       (request_kind),
    .response_valid     (expected_response_valid),
    .response_taken     (expected_response_taken),
    .response_confident (expected_response_confident),
    .response_metadata  (expected_response_metadata),
    .resolve_valid      (resolve_valid),
    .resolve_data       (resolve_data),
    .resolve_ready      (expected_resolve_ready),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (expected_ring_out_valid),
    .ring_out_data      (expected_ring_out_data),
    .scan_out           (),
    .core_known         (core_known),
    .ring_known         (ring_known),
    .response_address   (expected_response_address),
    .response_kind      (expected_response_kind)
  );

  // Run settings
  string  test_name = "";
  int     seed = 1;
  real    period_ns = 1.071;
  longint core_ps;
  longint ring_thirds;
  longint ring_first_ps;
  real    core_compare_ns;
  real    core_drive_ns;
  real    ring_compare_ns;
  real    ring_drive_ns;
  real    watchdog_ns;

  // Cycle counts and edge times
  int     core_cycle = 0;
  int     ring_cycle = 0;
  longint last_core_edge_ps = -1000000;
  longint last_ring_edge_ps = -1000000;
  longint closest_edges_ps = 1000000;

  event core_tick;
  event ring_tick;

  // Stimulus state
  core_item_t    core_items [$];
  logic [191:0]  directed_resolves [$];
  paced_resolve_t paced_resolves [$];
  ring_item_t    ring_items [$];
  ring_flight_t  ring_flight [$];
  fetch_mode_t   fetch_mode = FETCH_IDLE;
  walk_mode_t    walk_mode = WALK_PROGRAM;
  resolve_mode_t resolve_mode = RESOLVE_OFF;
  oracle_mode_t  oracle_mode = ORACLE_PROGRAM;
  ring_mode_t    ring_mode = RING_QUIET;
  logic [31:0]   fetch_pattern = 32'h1;
  int            fetch_pattern_length = 1;
  int            fetch_phase = 0;
  int            fetch_percent = 50;
  int            resolve_period = 5;
  int            resolve_percent = 20;
  int            resolve_window = 8;
  int            follow_delay = 6;
  int            ring_percent = 20;
  logic [42:0]   walk_block = PROGRAM_BASE;
  logic [42:0]   walk_anchor = PROGRAM_BASE;
  int            walk_count = 0;
  int            iteration [1024];
  int            follow_queue [$];
  int            follow_due [$];
  int            ring_next_tag = 0;
  logic          ring_done [RING_TAGS];
  logic          ring_dropped [RING_TAGS];
  logic [43:0]   ring_result [RING_TAGS];
  logic          ring_taken [8];
  logic          withdraw_resolve = 1'b0;

  // Responses kept by fetch
  logic [159:0]  kept_metadata [KEPT];
  logic [7:0]    kept_taken [KEPT];
  logic [7:0]    kept_confident [KEPT];
  logic [47:0]   kept_address [KEPT];
  logic [1:0]    kept_kind [KEPT];
  int            kept_total = 0;

  // Observed counts
  logic          ready_last = 1'b0;
  logic          transfer_now = 1'b0;
  int            transfers = 0;
  int            transfers_mispredicted = 0;
  int            requests_taken = 0;
  int            offered_cycles [$];
  int            latency_max = 0;
  logic          measure_ready = 1'b0;
  int            ready_low_cycles = 0;
  int            ready_low_at [$];
  int            workload_requests = 0;
  int            workload_responses = 0;
  logic          measure_workload = 1'b0;
  int            burst_first = -1;
  int            burst_last = -1;
  int            burst_responses = 0;
  int            last_release_cycle = -1;
  int            last_ring_release_cycle = -1;
  int            checks = 0;

  // Progress and failure
  task automatic note(input string message);
    $display("[%0.1f ns] core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
  endtask

  task automatic fail(input string message);
    $display("[%0.1f ns] core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic expect_true(input logic condition, input string message);
    checks++;
    if (!condition) fail({"check failed: ", message});
  endtask

  // Clocks
  // Read the time through a variable, because Verilator truncates $realtime inside an expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  task automatic run_core_clock();
    longint edge_ps;
    edge_ps = core_ps;
    forever begin
      #(real'(edge_ps - now_ps()) / 1000.0);
      core_clk = 1'b1;
      #(real'(edge_ps + core_ps / 2 - now_ps()) / 1000.0);
      core_clk = 1'b0;
      edge_ps = edge_ps + core_ps;
    end
  endtask

  // Place the ring edges on a grid of thirds of the core period, offset by a twelfth, so that
  // every ring edge stays at least a twelfth of a core period from every core edge in every run.
  task automatic run_ring_clock();
    longint count;
    longint rise_ps;
    longint fall_ps;
    count = 0;
    forever begin
      rise_ps = ring_first_ps + (count * ring_thirds * core_ps + 1) / 3;
      fall_ps = ring_first_ps + (2 * count * ring_thirds * core_ps + ring_thirds * core_ps + 3) / 6;
      #(real'(rise_ps - now_ps()) / 1000.0);
      ring_clk = 1'b1;
      #(real'(fall_ps - now_ps()) / 1000.0);
      ring_clk = 1'b0;
      count++;
    end
  endtask

  // Check the distance between the two clocks
  always @(core_clk) begin : core_edge_check
    longint now;
    now = now_ps();
    if (now == 0) disable core_edge_check;
    if (now - last_ring_edge_ps < closest_edges_ps) closest_edges_ps = now - last_ring_edge_ps;
    if (now - last_ring_edge_ps < 50) fail($sformatf("ring edge at %0d ps is within 50 ps of the core edge at %0d ps", last_ring_edge_ps, now));
    last_core_edge_ps = now;
  end

  always @(ring_clk) begin : ring_edge_check
    longint now;
    now = now_ps();
    if (now == 0) disable ring_edge_check;
    if (now - last_core_edge_ps < closest_edges_ps) closest_edges_ps = now - last_core_edge_ps;
    if (now - last_core_edge_ps < 50) fail($sformatf("core edge at %0d ps is within 50 ps of the ring edge at %0d ps", last_core_edge_ps, now));
    last_ring_edge_ps = now;
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Compare with the model
  task automatic mismatch(input string domain, input string signal, input logic [191:0] expected, input logic [191:0] seen);
    $display("mismatch in %s: core cycle %0d (cycle %0d after the core reset release), ring cycle %0d (cycle %0d after the ring reset release)",
             domain, core_cycle, model.release_cycle, ring_cycle, ring_cycle - last_ring_release_cycle);
    $display("  signal %s expected %h seen %h", signal, expected, seen);
    fail({"mismatch on ", signal});
  endtask

  task automatic check_core();
    if (!core_known) return;
    // Leave scan_out unchecked, because on a stitched netlist each output
    // follows the last flop of its chain in functional mode.
    if (resolve_ready !== expected_resolve_ready)
      mismatch("core", "resolve_ready", 192'(expected_resolve_ready), 192'(resolve_ready));
    if (response_valid !== expected_response_valid)
      mismatch("core", "response_valid", 192'(expected_response_valid), 192'(response_valid));
    if (expected_response_valid) begin
      if (response_taken !== expected_response_taken)
        mismatch("core", "response_taken", 192'(expected_response_taken), 192'(response_taken));
      if (response_confident !== expected_response_confident)
        mismatch("core", "response_confident", 192'(expected_response_confident), 192'(response_confident));
      if (response_metadata !== expected_response_metadata)
        mismatch("core", "response_metadata", 192'(expected_response_metadata), 192'(response_metadata));
    end
  endtask

  task automatic check_ring();
    if (!ring_known) return;
    if (ring_out_valid !== expected_ring_out_valid)
      mismatch("ring", "ring_out_valid", 192'(expected_ring_out_valid), 192'(ring_out_valid));
    if (expected_ring_out_valid && ring_out_data !== expected_ring_out_data)
      mismatch("ring", "ring_out_data", 192'(expected_ring_out_data), 192'(ring_out_data));
  endtask

  // Fetch program and branch outcomes
  function automatic logic [1:0] block_kind(input logic [42:0] block);
    case (block[3:0])
      4'd3, 4'd12: return 2'b01;
      4'd9, 4'd14: return 2'b10;
      4'd6: return block[4] ? 2'b11 : 2'b00;
      default: return 2'b00;
    endcase
  endfunction

  function automatic int branch_slot(input logic [42:0] block);
    return int'(block[2:0] ^ block[5:3] ^ block[8:6]);
  endfunction

  task automatic branch_outcome(input logic [42:0] block, input int slot, output logic outcome);
    int count;
    count = iteration[block[9:0]];
    iteration[block[9:0]] = count + 1;
    if (oracle_mode == ORACLE_LOOP) begin
      if (block == walk_anchor) outcome = (count % 5) != 4;
      else outcome = 1'b1;
      return;
    end
    case ((int'(block[9:0]) * 7 + slot) % 6)
      0: outcome = 1'b1;
      1: outcome = 1'b0;
      2: outcome = (count % 4) != 3;
      3: outcome = count[0];
      4: outcome = $urandom_range(99) < 80;
      default: outcome = (count % 8) < 2;
    endcase
  endtask

  task automatic next_walk_block();
    int choice;
    case (walk_mode)
      WALK_PROGRAM: begin
        choice = $urandom_range(99);
        if (choice < 60) walk_block = PROGRAM_BASE + 43'((int'(walk_block - PROGRAM_BASE) + 1) % PROGRAM_BLOCKS);
        else if (choice < 96) walk_block = PROGRAM_BASE + 43'($urandom_range(PROGRAM_BLOCKS - 1));
        else walk_block = random_block();
      end
      WALK_SAME: walk_block = walk_anchor;
      WALK_PAIR: walk_block = (walk_block == walk_anchor) ? walk_anchor + 43'd1 : walk_anchor;
      WALK_LOOP: begin
        walk_count = (walk_count + 1) % 6;
        walk_block = (walk_count == 5) ? walk_anchor + 43'd1 : walk_anchor;
      end
      default: walk_block = random_block();
    endcase
  endtask

  function automatic logic [42:0] random_block();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[42:0];
  endfunction

  function automatic logic [47:0] block_address(input logic [42:0] block);
    return {block, 5'($urandom)};
  endfunction

  // Fill the reserved bits with noise, since the predictor must ignore them
  function automatic logic [191:0] make_resolve(input logic [159:0] metadata, input int slot, input logic outcome,
                                                input logic mispredict, input logic [1:0] kind);
    return {25'($urandom), kind, mispredict, outcome, 3'(slot), metadata};
  endfunction

  // Build a resolve for one kept response from the branch outcomes
  task automatic resolve_from_kept(input int index, output logic [191:0] data);
    int          slot;
    logic        outcome;
    logic        mispredict;
    logic [1:0]  kind;
    logic [42:0] block;
    index = index % KEPT;
    block = kept_address[index][47:5];
    slot = branch_slot(block);
    if (oracle_mode == ORACLE_LOOP) slot = (block == walk_anchor) ? 3 : 6;
    branch_outcome(block, slot, outcome);
    mispredict = (kept_taken[index][slot] != outcome) || ($urandom_range(15) == 0);
    kind = 2'b00;
    if (kept_kind[index] != 2'b00 && $urandom_range(1) == 1) kind = kept_kind[index];
    if ($urandom_range(31) == 0) kind = 2'(3);
    data = make_resolve(kept_metadata[index], slot, outcome, mispredict, kind);
  endtask

  function automatic int recent_kept();
    int depth;
    depth = (kept_total < resolve_window) ? kept_total : resolve_window;
    return kept_total - 1 - $urandom_range(depth - 1);
  endfunction

  // Observe one core cycle at the drive point
  task automatic observe_core();
    int index;
    transfer_now = resolve_valid && ready_last;
    if (transfer_now && !model.core_reset && model.control_in_force[4]) begin
      transfers++;
      if (resolve_data[164]) transfers_mispredicted++;
    end
    ready_last = expected_resolve_ready;

    if (model.core_reset) begin
      transfers = 0;
      transfers_mispredicted = 0;
      requests_taken = 0;
      offered_cycles.delete();
    end else if (request_valid) begin
      if (model.control_in_force[4]) requests_taken++;
      offered_cycles.push_back(core_cycle - 1);
      if (measure_workload) workload_requests++;
    end

    if (expected_response_valid) begin
      index = kept_total % KEPT;
      kept_metadata[index] = expected_response_metadata;
      kept_taken[index] = expected_response_taken;
      kept_confident[index] = expected_response_confident;
      kept_address[index] = expected_response_address;
      kept_kind[index] = expected_response_kind;
      if (resolve_mode == RESOLVE_FOLLOW) begin
        follow_queue.push_back(kept_total);
        follow_due.push_back(core_cycle + follow_delay);
      end
      kept_total++;
    end

    if (response_valid === 1'b1) begin
      if (measure_workload) workload_responses++;
      if (offered_cycles.size() > 0) begin
        if (core_cycle - offered_cycles[0] > latency_max) latency_max = core_cycle - offered_cycles[0];
        void'(offered_cycles.pop_front());
      end
      if (core_cycle >= burst_first && core_cycle <= burst_last) burst_responses++;
    end
    if (measure_ready && model.running_q && resolve_ready !== 1'b1) begin
      ready_low_cycles++;
      if (ready_low_at.size() < 16) ready_low_at.push_back(model.release_cycle);
    end
  endtask

  // Drive the core inputs for the next edge
  task automatic drive_core();
    core_item_t item;
    logic [191:0] data;
    logic offer;

    if (withdraw_resolve) begin
      resolve_valid = 1'b0;
      withdraw_resolve = 1'b0;
    end else if (!(resolve_valid && !transfer_now)) begin
      resolve_valid = 1'b0;
      offer = 1'b0;
      if (directed_resolves.size() > 0) begin
        data = directed_resolves.pop_front();
        offer = 1'b1;
      end else if (paced_resolves.size() > 0) begin
        if (paced_resolves[0].idle != 0) begin
          paced_resolves[0].idle = paced_resolves[0].idle - 8'd1;
        end else begin
          data = paced_resolves[0].data;
          void'(paced_resolves.pop_front());
          offer = 1'b1;
        end
      end else if (kept_total > 0) begin
        case (resolve_mode)
          RESOLVE_PERIODIC: offer = (core_cycle % resolve_period) == 0;
          RESOLVE_EVERY: offer = 1'b1;
          RESOLVE_RANDOM: offer = $urandom_range(99) < resolve_percent;
          default: offer = 1'b0;
        endcase
        if (offer) resolve_from_kept(recent_kept(), data);
        if (resolve_mode == RESOLVE_FOLLOW && follow_queue.size() > 0 && follow_due[0] <= core_cycle) begin
          resolve_from_kept(follow_queue.pop_front(), data);
          void'(follow_due.pop_front());
          offer = 1'b1;
        end
      end
      if (offer) begin
        resolve_valid = 1'b1;
        resolve_data = data;
      end
    end

    if (core_items.size() > 0) begin
      item = core_items.pop_front();
      if (item.set_reset) begin
        core_rst_n = item.reset_value;
        if (item.reset_value) last_release_cycle = core_cycle;
      end
      request_valid = item.valid;
      request_address = item.address;
      request_kind = item.kind;
    end else begin
      case (fetch_mode)
        FETCH_PATTERN: begin
          request_valid = fetch_pattern[fetch_phase];
          fetch_phase = (fetch_phase + 1) % fetch_pattern_length;
        end
        FETCH_RANDOM: request_valid = $urandom_range(99) < fetch_percent;
        default: request_valid = 1'b0;
      endcase
      if (request_valid) begin
        next_walk_block();
        request_address = block_address(walk_block);
        request_kind = block_kind(walk_block);
      end
    end
  endtask

  always @(posedge core_clk) begin : core_driver
    #(core_compare_ns);
    check_core();
    #(core_drive_ns - core_compare_ns);
    observe_core();
    drive_core();
    -> core_tick;
  end

  // Ring side: the rest of the ring
  function automatic logic [43:0] background_packet();
    int          choice;
    logic [3:0]  node;
    logic [5:0]  address;
    choice = $urandom_range(99);
    node = 4'($urandom_range(15));
    if (node == 4'd5) node = 4'd6;
    address = 6'($urandom_range(63));
    if (address <= 6'h01 || address == 6'h03) address = 6'h02;
    if (choice < 35) return {4'd5, 1'b0, 1'b0, 6'($urandom_range(7)), $urandom};
    if (choice < 45) return {4'd5, 1'b0, 1'b0, 6'($urandom_range(63)), $urandom};
    if (choice < 60) return {node, 1'($urandom), 1'($urandom), 6'($urandom), $urandom};
    if (choice < 70) return {4'd5, 1'($urandom), 1'b1, 6'($urandom), $urandom};
    if (choice < 80) return {4'd5, 1'b1, 1'b0, address, $urandom};
    if (ring_mode == RING_RANDOM && choice < 86)
      return {4'd5, 1'b1, 1'b0, 6'h00, 27'($urandom), ($urandom_range(9) == 0) ? 5'($urandom) : (5'h18 | 5'($urandom_range(7)))};
    if (ring_mode == RING_RANDOM && choice < 92)
      return {4'd5, 1'b1, 1'b0, 6'h01, 22'($urandom), ($urandom_range(3) == 0) ? 10'($urandom) : 10'($urandom_range(60))};
    if (ring_mode == RING_RANDOM && choice < 96)
      return {4'd5, 1'b1, 1'b0, 6'h03, 31'($urandom), 1'($urandom)};
    return {4'd5, 1'b0, 1'b0, 6'h02, $urandom};
  endfunction

  task automatic observe_ring();
    ring_flight_t flight;
    int index;
    ring_taken[ring_cycle % 8] = !model.ring_reset;
    if (ring_flight.size() > 0 && ring_flight[0].cycle < 32'(ring_cycle - 2)) fail("ring bookkeeping lost a packet");
    if (ring_flight.size() > 0 && ring_flight[0].cycle == 32'(ring_cycle - 2)) begin
      flight = ring_flight.pop_front();
      expect_true(expected_ring_out_valid == (ring_taken[(ring_cycle - 1) % 8] && !model.ring_reset && !model.ring_reset_stage),
                  "a ring packet sampled at R(k) leaves in cycle k+1 unless the ring is in reset");
      if (expected_ring_out_valid && !(flight.data[43:40] == 4'd5 && !flight.data[38]))
        expect_true(expected_ring_out_data == flight.data, "a packet not for node 5 or already served leaves unchanged");
      if (expected_ring_out_valid && flight.data[43:40] == 4'd5 && !flight.data[38]) begin
        expect_true(expected_ring_out_data[43:38] == {flight.data[43:39], 1'b1}, "a served packet keeps its header and sets bit 38");
        expect_true(expected_ring_out_data[37:32] == flight.data[37:32], "a served packet keeps its address");
        if (flight.data[39]) expect_true(expected_ring_out_data[31:0] == flight.data[31:0], "a served write leaves its data");
      end
      if (flight.tag != NO_TAG) begin
        index = int'(flight.tag) % RING_TAGS;
        ring_result[index] = expected_ring_out_data;
        ring_dropped[index] = !expected_ring_out_valid;
        ring_done[index] = 1'b1;
      end
    end
  endtask

  task automatic drive_ring();
    ring_item_t item;
    logic [43:0] data;
    logic [31:0] tag;
    logic valid;
    valid = 1'b0;
    tag = NO_TAG;
    data = ring_in_data;
    if (ring_items.size() > 0) begin
      item = ring_items.pop_front();
      if (item.set_reset) begin
        ring_rst_n = item.reset_value;
        if (item.reset_value) last_ring_release_cycle = ring_cycle;
      end
      valid = item.valid;
      if (valid) begin
        data = item.data;
        tag = item.tag;
      end
    end else if (ring_mode != RING_QUIET && $urandom_range(99) < ring_percent) begin
      valid = 1'b1;
      data = background_packet();
    end
    ring_in_valid = valid;
    ring_in_data = data;
    if (valid) ring_flight.push_back('{cycle: 32'(ring_cycle), tag: tag, data: data});
  endtask

  always @(posedge ring_clk) begin : ring_driver
    #(ring_compare_ns);
    check_ring();
    #(ring_drive_ns - ring_compare_ns);
    observe_ring();
    drive_ring();
    -> ring_tick;
  end

  // Waits and ring accesses for the tests
  task automatic core_wait(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic core_items_drain();
    int guard;
    guard = 0;
    while (core_items.size() > 0 || directed_resolves.size() > 0) begin
      @(core_tick);
      guard++;
      if (guard > 20000) fail("directed core stimulus did not drain");
    end
  endtask

  function automatic logic [31:0] ring_send(input logic [43:0] data);
    logic [31:0] tag;
    tag = 32'(ring_next_tag);
    ring_next_tag = (ring_next_tag + 1) % 1000000;
    ring_done[int'(tag) % RING_TAGS] = 1'b0;
    ring_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b1, data: data, tag: tag});
    return tag;
  endfunction

  task automatic ring_wait_tag(input logic [31:0] tag);
    int guard;
    guard = 0;
    while (!ring_done[int'(tag) % RING_TAGS]) begin
      @(core_tick);
      guard++;
      if (guard > 2000) fail("ring packet never came back");
    end
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] tag;
    tag = ring_send({4'd5, 1'b1, 1'b0, address, data});
    ring_wait_tag(tag);
    expect_true(!ring_dropped[int'(tag) % RING_TAGS], "ring write was dropped");
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] data);
    logic [31:0] tag;
    tag = ring_send({4'd5, 1'b0, 1'b0, address, 32'hdead_beef});
    ring_wait_tag(tag);
    expect_true(!ring_dropped[int'(tag) % RING_TAGS], "ring read was dropped");
    expect_true(ring_result[int'(tag) % RING_TAGS][38], "ring read was not served");
    data = ring_result[int'(tag) % RING_TAGS][31:0];
  endtask

  task automatic ring_expect(input logic [5:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    ring_read(address, data);
    expect_true(data == value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic ring_reset_item(input logic value, input logic valid, input logic [43:0] data, input logic [31:0] tag);
    ring_items.push_back('{set_reset: 1'b1, reset_value: value, valid: valid, data: data, tag: tag});
  endtask

  task automatic ring_items_drain();
    int guard;
    guard = 0;
    while (ring_items.size() > 0) begin
      @(core_tick);
      guard++;
      if (guard > 20000) fail("directed ring stimulus did not drain");
    end
  endtask

  task automatic wait_settings(input logic [4:0] control, input logic [9:0] threshold);
    int guard;
    guard = 0;
    while (!(model.core_control == control && model.core_threshold == threshold && model.ring_status[0] == 1'b0)) begin
      @(core_tick);
      guard++;
      if (guard > 3000) fail("settings never reached the core");
    end
  endtask

  // Send both writes in consecutive ring cycles, so the second lands while the first update is raised
  task automatic set_settings(input logic [4:0] control, input logic [9:0] threshold);
    logic [31:0] tag;
    void'(ring_send({4'd5, 1'b1, 1'b0, 6'h00, 27'b0, control}));
    tag = ring_send({4'd5, 1'b1, 1'b0, 6'h01, 22'b0, threshold});
    ring_wait_tag(tag);
    wait_settings(control, threshold);
    note($sformatf("settings in force: CONTROL %h, THRESHOLD %0d", control, threshold));
  endtask

  task automatic wait_snapshot();
    int guard;
    guard = 0;
    while (model.ring_status[1]) begin
      @(core_tick);
      guard++;
      if (guard > 3000) fail("snapshot never completed");
    end
  endtask

  task automatic take_snapshot();
    ring_write(6'h03, 32'h1);
    wait_snapshot();
  endtask

  task automatic read_counters(output logic [31:0] requests, output logic [31:0] resolves,
                               output logic [31:0] mispredicts, output logic [31:0] trainings);
    ring_read(6'h04, requests);
    ring_read(6'h05, resolves);
    ring_read(6'h06, mispredicts);
    ring_read(6'h07, trainings);
    note($sformatf("counters: REQUESTS %0d, RESOLVES %0d, MISPREDICTS %0d, TRAININGS %0d",
                   requests, resolves, mispredicts, trainings));
  endtask

  // Stop fetch and resolves, then let the queue drain
  task automatic quiesce();
    int guard;
    fetch_mode = FETCH_IDLE;
    resolve_mode = RESOLVE_OFF;
    follow_queue.delete();
    follow_due.delete();
    core_items_drain();
    guard = 0;
    while (resolve_valid || model.queue_count != 0 || model.flight_valid) begin
      @(core_tick);
      guard++;
      if (guard > 2000) fail("resolve queue did not drain");
    end
    core_wait(8);
  endtask

  // Check the counters against the traffic the bench sent since the core reset
  task automatic check_counters_against_traffic();
    logic [31:0] requests;
    logic [31:0] resolves;
    logic [31:0] mispredicts;
    logic [31:0] trainings;
    take_snapshot();
    read_counters(requests, resolves, mispredicts, trainings);
    expect_true(requests == 32'(requests_taken), $sformatf("REQUESTS %0d against %0d requests taken", requests, requests_taken));
    expect_true(resolves == 32'(transfers), $sformatf("RESOLVES %0d against %0d transfers", resolves, transfers));
    expect_true(mispredicts == 32'(transfers_mispredicted),
                $sformatf("MISPREDICTS %0d against %0d mispredicted transfers", mispredicts, transfers_mispredicted));
  endtask

  task automatic request_item(input logic [42:0] block, input logic [1:0] kind);
    core_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b1, address: block_address(block), kind: kind});
  endtask

  task automatic idle_items(input int cycles);
    repeat (cycles) core_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b0, address: '0, kind: 2'b00});
  endtask

  task automatic wait_core_running();
    int guard;
    guard = 0;
    while (!(model.running_q && model.running_seen && model.running_seen_before && model.ring_status == 32'h4)) begin
      @(core_tick);
      guard++;
      if (guard > 5000) fail("core never came back with its settings");
    end
  endtask

  // Find the newest kept response of a block
  function automatic int find_kept(input logic [42:0] block);
    for (int i = kept_total - 1; i >= 0 && i >= kept_total - KEPT; i--)
      if (kept_address[i % KEPT][47:5] == block) return i % KEPT;
    return -1;
  endfunction

  task automatic kept_of(input logic [42:0] block, output int index);
    index = find_kept(block);
    if (index < 0) fail($sformatf("no response kept for block %h", block));
  endtask

  // Bring both domains out of reset
  task automatic start_up();
    note("both resets asserted");
    ring_wait(4);
    ring_reset_item(1'b1, 1'b0, '0, NO_TAG);
    ring_items_drain();
    ring_wait(1);
    core_wait(4);
    core_items.push_back('{set_reset: 1'b1, reset_value: 1'b1, valid: 1'b0, address: '0, kind: 2'b00});
    core_items_drain();
    note("core reset released, table sweep running");
    wait_core_running();
    note("sweep done, ring settings delivered to the core");
    expect_true(model.release_cycle > 260, "core running after the sweep");
  endtask

  // Runs
  task automatic test_workload();
    int    requests_before;
    int    transfers_before;
    int    issued_before;
    string low_cycles;
    start_up();
    ring_mode = RING_READS;
    ring_percent = 15;
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'b0111;
    fetch_pattern_length = 4;
    fetch_phase = 0;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 5;
    resolve_window = 4;
    measure_ready = 1'b1;
    measure_workload = 1'b1;
    offered_cycles.delete();
    latency_max = 0;
    note("workload: requests three cycles in four, a resolve every five cycles");
    for (int i = 1; i <= 5; i++) begin
      core_wait(1000);
      note($sformatf("workload: %0d cycles, %0d requests, %0d resolves, %0d trainings issued, resolve_ready low in %0d cycles",
                     i * 1000, requests_taken, transfers, model.trainings_issued, ready_low_cycles));
    end
    fetch_mode = FETCH_IDLE;
    resolve_mode = RESOLVE_OFF;
    core_wait(12);
    measure_workload = 1'b0;
    quiesce();
    measure_ready = 1'b0;
    ring_mode = RING_QUIET;
    ring_wait(3);
    check_counters_against_traffic();
    $display("FIGURE resolve_ready_low_cycles %0d", ready_low_cycles);
    $display("FIGURE responses_per_request %0.4f", real'(workload_responses) / real'(workload_requests));
    $display("FIGURE response_latency_cycles %0d", latency_max);

    // Repeat with the idle cycles in pairs, six requests and then two idle cycles in every eight
    ready_low_cycles = 0;
    ready_low_at.delete();
    requests_before = requests_taken;
    transfers_before = transfers;
    issued_before = model.trainings_issued;
    ring_mode = RING_READS;
    fetch_pattern = 32'b0011_1111;
    fetch_pattern_length = 8;
    fetch_phase = 0;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 5;
    measure_ready = 1'b1;
    note("workload: six requests then two idle cycles in every eight, a resolve every five cycles");
    for (int i = 1; i <= 5; i++) begin
      core_wait(1000);
      note($sformatf("workload, paired idle cycles: %0d cycles, %0d requests, %0d resolves, %0d trainings issued, resolve_ready low in %0d cycles",
                     i * 1000, requests_taken - requests_before, transfers - transfers_before,
                     model.trainings_issued - issued_before, ready_low_cycles));
    end
    expect_true(requests_taken - requests_before == 3750, "the paired pattern requests in three cycles of four");
    fetch_mode = FETCH_IDLE;
    resolve_mode = RESOLVE_OFF;
    quiesce();
    measure_ready = 1'b0;
    ring_mode = RING_QUIET;
    ring_wait(3);
    check_counters_against_traffic();
    if (ready_low_cycles > 0) begin
      low_cycles = "";
      foreach (ready_low_at[i]) low_cycles = $sformatf("%s %0d", low_cycles, ready_low_at[i]);
      note($sformatf("workload: resolve_ready low with paired idle cycles, first in cycles after the release:%s", low_cycles));
    end
    $display("FIGURE resolve_ready_low_cycles_paired %0d", ready_low_cycles);
  endtask

  task automatic test_burst();
    int length;
    start_up();
    ring_mode = RING_READS;
    ring_percent = 10;
    walk_mode = WALK_PROGRAM;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 5;
    fetch_pattern = 32'h1;
    fetch_pattern_length = 1;
    length = 2000;
    burst_first = core_cycle + 1 + 5;
    burst_last = core_cycle + length + 5;
    burst_responses = 0;
    fetch_mode = FETCH_PATTERN;
    note($sformatf("burst: a request in every cycle for %0d cycles", length));
    core_wait(length);
    fetch_mode = FETCH_IDLE;
    core_wait(10);
    note($sformatf("burst: %0d responses in %0d cycles, resolve queue peak %0d", burst_responses, length, model.queue_peak));
    quiesce();
    ring_mode = RING_QUIET;
    ring_wait(3);
    check_counters_against_traffic();
    $display("FIGURE burst_responses_per_cycle %0.4f", real'(burst_responses) / real'(length));
  endtask

  task automatic test_core_reset();
    int release_at;
    int step;
    int index;
    logic [42:0] probe_ignored;
    logic [42:0] probe_taken;
    logic [191:0] data;
    logic seen_probe;
    start_up();
    set_settings(5'h1f, 10'd7);
    ring_mode = RING_READS;
    ring_percent = 40;
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'b0111;
    fetch_pattern_length = 4;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 4;
    core_wait(300);

    // Assert the reset while a resolve is offered and the ready flop stays high into E'(1)
    step = 0;
    while (!(resolve_valid && expected_resolve_ready && model.ready_next && request_valid)) begin
      @(core_tick);
      step++;
      if (step > 1000) fail("no resolve transfer to put the reset against");
    end
    core_rst_n = 1'b0;
    note("core reset asserted in mid-traffic, with a resolve transfer at the next edge");
    for (int i = 1; i <= 16; i++) begin
      @(core_tick);
      expect_true(!expected_resolve_ready, "resolve_ready low from E'(1)");
      if (i >= 3) expect_true(!expected_response_valid, "response_valid low from E'(3)");
    end
    expect_true(model.queue_count == 0, "the resolve accepted at E'(1) is dropped by the reset");

    // Release with requests sampled at E(3) and E(4)
    fetch_mode = FETCH_IDLE;
    resolve_mode = RESOLVE_OFF;
    probe_ignored = PROGRAM_BASE + 43'h100;
    probe_taken = PROGRAM_BASE + 43'h200;
    core_items.push_back('{set_reset: 1'b1, reset_value: 1'b1, valid: 1'b0, address: '0, kind: 2'b00});
    idle_items(1);
    request_item(probe_ignored, 2'b01);
    request_item(probe_taken, 2'b00);
    core_items_drain();
    release_at = last_release_cycle;
    note("core reset released; requests sampled at E(3) and E(4)");
    fetch_mode = FETCH_PATTERN;
    seen_probe = 1'b0;
    while (core_cycle - release_at <= 270) begin
      step = core_cycle - release_at;
      if (step >= 4) expect_true(model.release_cycle == step, "model cycle count after the release");
      if (step <= 259) expect_true(!expected_resolve_ready, "resolve_ready low until E(260)");
      if (step == 260) expect_true(expected_resolve_ready, "resolve_ready high in cycle 260");
      if (step <= 7) expect_true(!expected_response_valid, "no response before cycle 8");
      if (step == 8) begin
        expect_true(expected_response_valid && expected_response_address[47:5] == probe_taken,
                    "the request sampled at E(4) is answered in cycle 8");
        seen_probe = 1'b1;
      end
      if (expected_response_valid) begin
        expect_true(expected_response_address[47:5] != probe_ignored, "the request sampled at E(3) gets no response");
        if (step <= 263)
          expect_true(expected_response_taken == 8'h00 && expected_response_confident == 8'h00 &&
                      expected_response_metadata[159:144] == 16'h0000, "sweep responses are not taken, not confident, no directions");
      end
      if (step == 250) begin
        index = kept_total - 1;
        resolve_from_kept(index, data);
        directed_resolves.push_back(data);
      end
      if (step == 260) expect_true(model.queue_count == 0 && resolve_valid, "resolve offered before E(260) is still waiting");
      if (step == 261) expect_true(model.queue_count == 1 && transfer_now, "first resolve accepted at E(261)");
      @(core_tick);
    end
    expect_true(seen_probe, "probe response seen");
    expect_true(model.core_threshold == 10'd20 || model.core_threshold == 10'd7, "core threshold after reset");
    note("sweep done; full traffic resumes");
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 5;
    core_wait(600);
    quiesce();
    expect_true(model.core_threshold == 10'd7, "settings sent again after the core came back");
    ring_mode = RING_QUIET;
    ring_wait(3);
    check_counters_against_traffic();
  endtask

  task automatic test_ring_reset();
    logic [31:0] tag_dropped;
    logic [31:0] tag_taken;
    logic [31:0] value;
    int guard;
    start_up();
    set_settings(5'h1d, 10'd9);
    ring_mode = RING_READS;
    ring_percent = 50;
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'b0111;
    fetch_pattern_length = 4;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 5;
    core_wait(400);
    take_snapshot();
    ring_read(6'h04, value);
    expect_true(value != 0, "counter copies loaded before the ring reset");

    // Assert the ring reset with packets arriving every cycle
    @(ring_tick);
    ring_reset_item(1'b0, 1'b1, {4'd5, 1'b0, 1'b0, 6'h02, 32'h0}, NO_TAG);
    repeat (2) ring_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b1, data: {4'd5, 1'b0, 1'b0, 6'h00, 32'h0}, tag: NO_TAG});
    ring_reset_item(1'b1, 1'b1, {4'd3, 1'b0, 1'b0, 6'h00, 32'h1234}, NO_TAG);
    ring_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b1, data: {4'd5, 1'b1, 1'b0, 6'h01, 32'd99}, tag: NO_TAG});
    tag_dropped = ring_send({4'd5, 1'b1, 1'b0, 6'h00, 32'h3});
    tag_taken = ring_send({4'd5, 1'b0, 1'b0, 6'h01, 32'h0});
    @(ring_tick);
    note("ring reset asserted in mid-traffic");
    for (int i = 1; i <= 8; i++) begin
      @(ring_tick);
      if (i <= 7) expect_true(!expected_ring_out_valid, "ring_out_valid low from R'(1) until the first packet leaves");
      if (i == 8) expect_true(expected_ring_out_valid && expected_ring_out_data[31:0] == 32'd20,
                              "the packet sampled at R(4) leaves in cycle 5 and reads the reset THRESHOLD");
    end
    expect_true(ring_done[int'(tag_dropped) % RING_TAGS] && ring_dropped[int'(tag_dropped) % RING_TAGS],
                "the packet sampled at R(3) is dropped");
    expect_true(ring_done[int'(tag_taken) % RING_TAGS] && !ring_dropped[int'(tag_taken) % RING_TAGS],
                "the packet sampled at R(4) is taken");
    ring_expect(6'h00, 32'h1f, "CONTROL after the ring reset");
    ring_expect(6'h01, 32'd20, "THRESHOLD after the ring reset");
    for (int address = 4; address <= 7; address++) ring_expect(6'(address), 32'h0, "counter copy after the ring reset");
    wait_settings(5'h1f, 10'd20);
    note("core took the reset settings as one update");

    // Ring reset in the cycle after a THRESHOLD write
    @(ring_tick);
    tag_taken = ring_send({4'd5, 1'b1, 1'b0, 6'h01, 32'd40});
    ring_reset_item(1'b0, 1'b0, '0, NO_TAG);
    idle_ring_items(3);
    ring_reset_item(1'b1, 1'b0, '0, NO_TAG);
    ring_items_drain();
    note("ring reset right after a THRESHOLD write");
    wait_settings(5'h1f, 10'd20);
    ring_expect(6'h01, 32'd20, "THRESHOLD after the reset during the update");

    // Ring reset after the core acknowledged and before the ring saw it
    ring_write(6'h01, 32'd50);
    guard = 0;
    while (!model.settings_ack_q) begin
      @(core_tick);
      guard++;
      if (guard > 2000) fail("settings acknowledge never raised");
    end
    @(ring_tick);
    ring_reset_item(1'b0, 1'b0, '0, NO_TAG);
    idle_ring_items(3);
    ring_reset_item(1'b1, 1'b0, '0, NO_TAG);
    ring_items_drain();
    note("ring reset during a settings acknowledge");
    wait_settings(5'h1f, 10'd20);

    // Ring reset during a snapshot
    ring_write(6'h03, 32'h1);
    guard = 0;
    while (!model.snapshot_request_q) begin
      @(ring_tick);
      guard++;
      if (guard > 50) fail("snapshot request never raised");
    end
    ring_reset_item(1'b0, 1'b0, '0, NO_TAG);
    idle_ring_items(3);
    ring_reset_item(1'b1, 1'b0, '0, NO_TAG);
    ring_items_drain();
    note("ring reset during a snapshot");
    wait_settings(5'h1f, 10'd20);
    wait_snapshot();
    ring_expect(6'h04, 32'h0, "REQUESTS copy after a ring reset during a snapshot");
    core_wait(300);
    quiesce();
    ring_mode = RING_QUIET;
    ring_wait(3);
    check_counters_against_traffic();
  endtask

  task automatic idle_ring_items(input int cycles);
    repeat (cycles) ring_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b0, data: '0, tag: NO_TAG});
  endtask

  task automatic traffic(input int cycles);
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'b0111;
    fetch_pattern_length = 4;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 5;
    core_wait(cycles);
  endtask

  task automatic test_ring_registers();
    logic [31:0] value;
    logic [31:0] tag;
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    logic [31:0] captured;
    logic [31:0] tags [4];
    logic [31:0] status_tags [14];
    int falls;
    logic [5:0]  unmapped [4];
    logic [9:0]  thresholds [4];
    int guard;
    unmapped = '{6'h08, 6'h15, 6'h2a, 6'h3f};
    thresholds = '{10'd0, 10'd1023, 10'd3, 10'd45};
    start_up();

    // Reset values
    ring_expect(6'h00, 32'h1f, "CONTROL reset value");
    ring_expect(6'h01, 32'd20, "THRESHOLD reset value");
    ring_expect(6'h02, 32'h4, "STATUS with the core running");
    ring_expect(6'h03, 32'h0, "SNAPSHOT reads zero");
    for (int address = 4; address <= 7; address++) ring_expect(6'(address), 32'h0, "counter copy before a snapshot");

    // Masks, read-only and unmapped registers
    ring_write(6'h00, 32'hffff_ffe5);
    ring_expect(6'h00, 32'h05, "CONTROL keeps bits 4 to 0");
    ring_write(6'h01, 32'hffff_fc2a);
    ring_expect(6'h01, 32'h02a, "THRESHOLD keeps bits 9 to 0");
    ring_write(6'h02, 32'hffff_ffff);
    for (int address = 4; address <= 7; address++) ring_write(6'(address), $urandom);
    for (int address = 4; address <= 7; address++) ring_expect(6'(address), 32'h0, "counter copies ignore writes");
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 32'hffff_ffff);
      ring_expect(unmapped[i], 32'h0, "unmapped address reads zero");
    end
    tag = ring_send({4'd3, 1'b0, 1'b0, 6'h00, 32'h1111_2222});
    ring_wait_tag(tag);
    expect_true(ring_result[int'(tag) % RING_TAGS] == {4'd3, 1'b0, 1'b0, 6'h00, 32'h1111_2222}, "packet for node 3 passes unchanged");
    tag = ring_send({4'd5, 1'b0, 1'b1, 6'h00, 32'h3333_4444});
    ring_wait_tag(tag);
    expect_true(ring_result[int'(tag) % RING_TAGS] == {4'd5, 1'b0, 1'b1, 6'h00, 32'h3333_4444}, "served packet passes unchanged");
    tag = ring_send({4'd5, 1'b1, 1'b1, 6'h01, 32'h0000_0001});
    ring_wait_tag(tag);
    expect_true(ring_result[int'(tag) % RING_TAGS] == {4'd5, 1'b1, 1'b1, 6'h01, 32'h0000_0001}, "served write passes unchanged");
    ring_expect(6'h01, 32'h02a, "a served write does not change THRESHOLD");
    wait_settings(5'h05, 10'h02a);
    note("register masks, read-only and unmapped addresses checked");

    // STATUS during a settings update
    tags[0] = ring_send({4'd5, 1'b1, 1'b0, 6'h00, 32'h1f});
    tags[1] = ring_send({4'd5, 1'b0, 1'b0, 6'h02, 32'h0});
    ring_wait_tag(tags[1]);
    value = ring_result[int'(tags[1]) % RING_TAGS][31:0];
    expect_true(value[0] && value[2], "STATUS shows the settings update in progress");
    ring_write(6'h01, 32'd20);
    wait_settings(5'h1f, 10'd20);
    ring_expect(6'h02, 32'h4, "STATUS after the update");

    // Read STATUS in every ring cycle through a settings update and a snapshot
    for (int round = 0; round < 2; round++) begin
      void'(ring_send({4'd5, 1'b1, 1'b0, round ? 6'h03 : 6'h01, round ? 32'h1 : 32'd20}));
      for (int i = 0; i < 14; i++) status_tags[i] = ring_send({4'd5, 1'b0, 1'b0, 6'h02, 32'h0});
      ring_wait_tag(status_tags[13]);
      falls = 0;
      for (int i = 0; i < 14; i++) begin
        value = ring_result[int'(status_tags[i]) % RING_TAGS][31:0];
        if (i > 0 && !value[round] && ring_result[int'(status_tags[i - 1]) % RING_TAGS][round]) falls++;
        if (i == 0) expect_true(value[round], "STATUS bit set in the cycle after the write");
      end
      expect_true(falls == 1 && !value[round], "STATUS bit falls once when the handshake completes");
    end
    note("STATUS followed in every ring cycle through a settings update and a snapshot");

    // Settings take effect in predictions
    traffic(800);
    for (int control = 0; control < 8; control++) begin
      set_settings(5'h18 | 5'(control), 10'd20);
      traffic(150);
    end
    foreach (thresholds[i]) begin
      set_settings(5'h1f, thresholds[i]);
      traffic(150);
    end

    // Training disabled
    set_settings(5'h17, 10'd20);
    traffic(200);
    set_settings(5'h1f, 10'd20);
    note("trainings removed without writes while CONTROL.training was 0");

    // Counting disabled
    set_settings(5'h0f, 10'd20);
    take_snapshot();
    read_counters(counts_before[0], counts_before[1], counts_before[2], counts_before[3]);
    traffic(200);
    take_snapshot();
    read_counters(counts_after[0], counts_after[1], counts_after[2], counts_after[3]);
    for (int i = 0; i < 4; i++) expect_true(counts_before[i] == counts_after[i], "counters hold while CONTROL.counting is 0");
    set_settings(5'h1f, 10'd20);

    // Snapshots and STATUS during one
    ring_write(6'h03, 32'h0);
    ring_expect(6'h02, 32'h4, "a SNAPSHOT write with bit 0 clear starts nothing");
    traffic(100);
    tags[0] = ring_send({4'd5, 1'b1, 1'b0, 6'h03, 32'h1});
    tags[1] = ring_send({4'd5, 1'b0, 1'b0, 6'h04, 32'h0});
    tags[2] = ring_send({4'd5, 1'b0, 1'b0, 6'h02, 32'h0});
    tags[3] = ring_send({4'd5, 1'b0, 1'b0, 6'h04, 32'h0});
    void'(ring_send({4'd5, 1'b1, 1'b0, 6'h03, 32'h1}));
    void'(ring_send({4'd5, 1'b1, 1'b0, 6'h03, 32'h1}));
    ring_wait_tag(tags[3]);
    expect_true(ring_result[int'(tags[2]) % RING_TAGS][1], "STATUS shows the snapshot in progress");
    expect_true(ring_result[int'(tags[1]) % RING_TAGS][31:0] == counts_after[0] && ring_result[int'(tags[3]) % RING_TAGS][31:0] == counts_after[0],
                "a counter read during a snapshot returns the last completed snapshot");
    ring_items_drain();
    ring_wait(2);
    guard = 0;
    while (!model.snapshot_request_q && guard < 20) begin
      @(ring_tick);
      guard++;
    end
    expect_true(model.snapshot_request_q, "two snapshot writes during a snapshot start one more");
    wait_snapshot();
    note("two snapshot requests during a snapshot give one more snapshot");
    quiesce();
    check_counters_against_traffic();

    // Core reset during a counter read, after the ring sampled the acknowledge
    traffic(200);
    ring_write(6'h03, 32'h1);
    guard = 0;
    while (!model.snapshot_ack_sync) begin
      @(core_tick);
      guard++;
      if (guard > 2000) fail("snapshot acknowledge never reached the ring");
    end
    captured = model.snapshot_held_q[31:0];
    core_rst_n = 1'b0;
    note("core reset asserted while the ring captures the snapshot");
    fetch_mode = FETCH_IDLE;
    resolve_mode = RESOLVE_OFF;
    withdraw_resolve = 1'b1;
    wait_snapshot();
    ring_expect(6'h04, captured, "snapshot captured across the core reset keeps its counters");
    expect_true(captured != 0, "captured snapshot holds traffic");
    ring_read(6'h02, value);
    expect_true(!value[2], "STATUS shows the core not running");

    // Snapshot requested while the core is in reset
    ring_write(6'h03, 32'h1);
    core_wait(5);
    core_items.push_back('{set_reset: 1'b1, reset_value: 1'b1, valid: 1'b0, address: '0, kind: 2'b00});
    core_items_drain();
    note("core reset released with a snapshot request waiting");
    wait_core_running();
    wait_snapshot();
    for (int address = 4; address <= 7; address++) ring_expect(6'(address), 32'h0, "snapshot served after the sweep holds counters since the reset");

    // Core reset after the core acknowledged and before the ring sampled it
    traffic(300);
    ring_write(6'h03, 32'h1);
    guard = 0;
    while (!model.snapshot_ack_q) begin
      @(core_tick);
      guard++;
      if (guard > 2000) fail("snapshot acknowledge never raised");
    end
    core_rst_n = 1'b0;
    fetch_mode = FETCH_IDLE;
    resolve_mode = RESOLVE_OFF;
    withdraw_resolve = 1'b1;
    note("core reset asserted right after the snapshot acknowledge");
    core_wait(20);
    core_items.push_back('{set_reset: 1'b1, reset_value: 1'b1, valid: 1'b0, address: '0, kind: 2'b00});
    core_items_drain();
    wait_core_running();
    wait_snapshot();
    traffic(200);
    quiesce();
    check_counters_against_traffic();
  endtask

  // Trainings two cycles apart on one row
  //
  // An older training of one slot issues in cycle c. Each of the cycles c+1 to c+3 is empty, or
  // holds a request of the same block, a training of another block that shares no row, or the
  // younger training of the same metadata and slot. The block is read in c+4 to c+7 and again
  // after a third training. Every case starts from rows untrained in its slot, so the ten weights
  // move together and the sums move in steps of ten. The sums sit on THRESHOLD, so the read in
  // c+4 and the decision of a younger training in c+2 change when one table's step of the older
  // training is left out, and every case checks that its planned reads show it.
  localparam logic [42:0] PAIR_BASE = 43'h000_046a_4300;
  localparam int PAIR_EMPTY = 0;
  localparam int PAIR_REQUEST = 1;
  localparam int PAIR_OTHER = 2;
  localparam int PAIR_YOUNGER = 3;

  logic         watching = 1'b0;
  int           watch_issues [$];
  logic [191:0] watch_issued [$];
  int           watch_indexes [$];
  int           pair_cases = 0;

  // Record training issues and request indexes from the model
  always @(core_tick) if (watching) begin
    if (model.flight_valid[1]) begin
      watch_issues.push_back(core_cycle);
      watch_issued.push_back(model.flight_data[1]);
    end
    if (model.stage_one.valid) watch_indexes.push_back(core_cycle);
  end

  function automatic logic pair_updates(input int sum, input logic outcome, input int threshold);
    return ((sum >= 0) != outcome) || (((sum < 0) ? -sum : sum) <= threshold);
  endfunction

  // Confidence of one slot read, and its direction when confident
  function automatic logic [1:0] pair_read(input int sum, input int threshold);
    logic confident;
    confident = ((sum < 0) ? -sum : sum) > threshold;
    return {confident, confident && sum >= 0};
  endfunction

  // Plan the slot reads in c+1 to c+7 and after the third training, at bits 2j+1 and 2j for
  // c+j (j = 8 for the last). The younger training in c+2, or the read in c+4, leaves out one
  // table's step of the older training when asked. A step moves every weight of the slot once,
  // signs holds the history bits of the trainings, and the reads have all of them set.
  function automatic logic [17:0] pair_plan(input int threshold, input int start, input logic [2:0] outcome,
                                           input logic [9:0] signs, input int younger, input int table_number,
                                           input logic leave_training, input logic leave_read);
    int steps [4];
    int factor;
    int seen;
    int sum;
    logic [17:0] reads;
    factor = 0;
    for (int t = 0; t < 10; t++) factor = factor + (signs[t] ? 1 : -1);
    steps[0] = start;
    steps[1] = start + (outcome[0] ? 1 : -1);
    steps[2] = steps[1];
    if (younger != 0) begin
      seen = 10 * steps[1] - ((leave_training && younger == 2) ? (outcome[0] ? 1 : -1) : 0);
      if (pair_updates(seen, outcome[1], threshold)) steps[2] = steps[1] + (outcome[1] ? 1 : -1);
    end
    steps[3] = steps[2] + (pair_updates(10 * steps[2], outcome[2], threshold) ? (outcome[2] ? 1 : -1) : 0);
    reads = '0;
    for (int j = 1; j <= 7; j++) begin
      sum = factor * ((younger != 0 && j >= younger + 4) ? steps[2] : (j >= 4) ? steps[1] : steps[0]);
      if (j == 4 && leave_read) sum = sum - ((signs[table_number] == outcome[0]) ? 1 : -1);
      reads[2 * j +: 2] = pair_read(sum, threshold);
    end
    reads[17:16] = pair_read(factor * steps[3], threshold);
    return reads;
  endfunction

  task automatic pair_drain();
    int guard;
    guard = 0;
    while (paced_resolves.size() > 0 || resolve_valid || model.queue_count != 0 || model.flight_valid != 0) begin
      @(core_tick);
      guard++;
      if (guard > 200) fail("paired trainings did not drain");
    end
  endtask

  // Settle the history on a block and take its metadata
  task automatic pair_settle(input logic [42:0] block, output logic [159:0] metadata);
    int index;
    repeat (10) request_item(block, 2'b00);
    idle_items(6);
    core_items_drain();
    kept_of(block, index);
    metadata = kept_metadata[index];
    expect_true(metadata[94:85] == 10'h3ff, "a repeated block is indexed with history bits 9 to 0 set");
  endtask

  // One case, on its own slot and block, with the contents of c+1 to c+3. Toward cases step the
  // older training toward zero onto THRESHOLD, the others away from zero to THRESHOLD+1. Even
  // slots sit on the positive side.
  task automatic pair_case(input int threshold, input logic toward, input logic [9:0] signs,
                           input int between [3], input logic [159:0] other);
    logic [42:0]  block;
    int           slot;
    logic [159:0] metadata;
    logic [159:0] trained;
    logic         side;
    int           start;
    logic [2:0]   outcome;
    int           younger;
    logic [17:0]  plan;
    logic [191:0] resolves [4];
    int           issues [$];
    int           offsets [$];
    int           drive;
    int           last_drive;
    int           index;
    int           first_response;
    logic [1:0]   read;

    block = PAIR_BASE + 43'(4 * (pair_cases / 8));
    slot = pair_cases % 8;
    pair_settle(block, metadata);
    for (int t = 0; t < 10; t++) begin
      expect_true(slot_weight(metadata, t, slot) == 0, $sformatf("paired rows untrained in table %0d, slot %0d", t, slot));
      expect_true(metadata[7 * t +: 7] != other[7 * t +: 7], $sformatf("the other block has another row in table %0d", t));
    end

    // Plan the case and check that it shows a left-out step
    side = (slot % 2) == 0;
    start = toward ? threshold / 10 + 1 : (threshold + 1) / 10 - 1;
    if (!side) start = -start;
    outcome = {!side, side, toward ? !side : side};
    younger = 0;
    for (int i = 0; i < 3; i++) if (between[i] == PAIR_YOUNGER) younger = i + 1;
    if (!pair_updates(10 * start, outcome[0], threshold)) fail("paired plan: the older training would not update");
    plan = pair_plan(threshold, start, outcome, signs, younger, 0, 1'b0, 1'b0);
    for (int t = 0; t < 10; t++) begin
      if (younger == 2 && pair_plan(threshold, start, outcome, signs, younger, t, 1'b1, 1'b0) == plan)
        fail($sformatf("paired plan: the younger training without table %0d's older step reads the same", t));
      if (signs == 10'h3ff && pair_plan(threshold, start, outcome, signs, younger, t, 1'b0, 1'b1) == plan)
        fail($sformatf("paired plan: the read in c+4 without table %0d's older step reads the same", t));
    end

    // Bring the slot to its start
    trained = metadata;
    trained[94:85] = signs;
    for (int i = 0; i < ((start < 0) ? -start : start); i++) begin
      if (!pair_updates(side ? 10 * i : -10 * i, side, threshold)) fail("paired plan: a start training would not update");
      paced_resolves.push_back('{idle: 8'd0, data: make_resolve(trained, slot, side, 1'b0, 2'b00)});
    end
    pair_drain();
    expect_true(slot_sum(trained, slot) == 10 * start, "paired slot at its start");
    core_wait(8);

    // Offer each resolve one cycle before its training issues, or two behind a request. The
    // older training issues in cycle c, one cycle after the first drive.
    resolves[0] = make_resolve(trained, slot, outcome[0], 1'b0, 2'b00);
    resolves[1] = make_resolve(trained, slot, outcome[1], 1'b0, 2'b00);
    resolves[2] = make_resolve(other, slot, 1'($urandom), 1'b0, 2'b00);
    resolves[3] = make_resolve(trained, slot, outcome[2], 1'b0, 2'b00);
    watch_issues.delete();
    watch_issued.delete();
    watch_indexes.delete();
    watching = 1'b1;
    first_response = kept_total;
    paced_resolves.push_back('{idle: 8'd0, data: resolves[0]});
    issues.push_back(0);
    last_drive = 0;
    idle_items(2);
    for (int i = 1; i <= 3; i++) begin
      if (between[i - 1] == PAIR_OTHER || between[i - 1] == PAIR_YOUNGER) begin
        drive = (i > 1 && between[i - 2] == PAIR_REQUEST) ? i - 1 : i;
        paced_resolves.push_back('{idle: 8'(drive - last_drive - 1), data: resolves[(between[i - 1] == PAIR_OTHER) ? 2 : 1]});
        issues.push_back(i);
        last_drive = drive;
      end
      if (between[i - 1] == PAIR_REQUEST) begin
        request_item(block, 2'b00);
        offsets.push_back(i);
      end else begin
        idle_items(1);
      end
    end
    for (int i = 4; i <= 7; i++) begin
      request_item(block, 2'b00);
      offsets.push_back(i);
    end
    idle_items(6);
    core_items_drain();
    pair_drain();
    watching = 1'b0;

    // Check the schedule against the model
    expect_true(watch_issues.size() == issues.size() && watch_issued[0] == resolves[0], "paired trainings issued");
    foreach (issues[i]) begin
      expect_true(watch_issues[i] == watch_issues[0] + issues[i], $sformatf("paired training issued in c+%0d", issues[i]));
      if (issues[i] != 0)
        expect_true(watch_issued[i] == resolves[(between[issues[i] - 1] == PAIR_OTHER) ? 2 : 1], "paired trainings issued in order");
    end
    expect_true(watch_indexes.size() == offsets.size(), "paired reads indexed");
    foreach (offsets[i])
      expect_true(watch_indexes[i] == watch_issues[0] + offsets[i], $sformatf("paired read indexed in c+%0d", offsets[i]));

    // Train a third time, then read once more
    paced_resolves.push_back('{idle: 8'd0, data: resolves[3]});
    pair_drain();
    core_wait(8);
    request_item(block, 2'b00);
    offsets.push_back(8);
    idle_items(6);
    core_items_drain();

    // Compare the model's reads with the plan
    expect_true(kept_total - first_response == offsets.size(), "one response for every paired read");
    foreach (offsets[i]) begin
      index = (first_response + i) % KEPT;
      read = {kept_confident[index][slot], kept_confident[index][slot] && kept_taken[index][slot]};
      expect_true(kept_metadata[index][143:0] == metadata[143:0], "paired reads index the trained rows");
      expect_true(read == plan[2 * offsets[i] +: 2], $sformatf("paired read in c+%0d of slot %0d reads %b, planned %b",
                                                              offsets[i], slot, read, plan[2 * offsets[i] +: 2]));
    end
    pair_cases++;
  endtask

  // Younger trainings in c+2 on every slot, behind an empty cycle, a request or another
  // block's training, in three groups: toward zero onto THRESHOLD 20, the same with table 9's
  // history bit clear in the trainings, and away from zero to THRESHOLD 29. Then reads with no
  // younger training and every mix of empty cycles, requests and other trainings in c+1 to c+3,
  // under both THRESHOLDs.
  task automatic same_row_pairs();
    logic [159:0] other;
    int           between [3];
    string        detail;
    fetch_mode = FETCH_IDLE;
    pair_drain();
    core_wait(8);
    pair_settle(PAIR_BASE + 43'd124, other);
    for (int group = 0; group < 3; group++) begin
      set_settings(5'h1f, (group == 2) ? 10'd29 : 10'd20);
      for (int first = PAIR_EMPTY; first <= PAIR_OTHER; first++)
        for (int slot = 0; slot < 8; slot++) begin
          between = '{first, PAIR_YOUNGER, PAIR_REQUEST};
          pair_case((group == 2) ? 29 : 20, group != 2, (group == 1) ? 10'h1ff : 10'h3ff, between, other);
        end
      detail = (group == 1) ? ", table 9's history bit clear" : "";
      note({$sformatf("same_row: %0d cases of trainings two cycles apart on one row, THRESHOLD %0d", pair_cases,
                      model.core_threshold), detail});
    end
    for (int group = 0; group < 2; group++) begin
      set_settings(5'h1f, group ? 10'd29 : 10'd20);
      for (int mix = 0; mix < 27; mix++) begin
        between = '{mix % 3, (mix / 3) % 3, mix / 9};
        pair_case(group ? 29 : 20, !group, 10'h3ff, between, other);
      end
      note($sformatf("same_row: %0d cases, reads in c+4 with every mix of c+1 to c+3 at THRESHOLD %0d", pair_cases, model.core_threshold));
    end
  endtask

  task automatic test_same_row();
    int index;
    logic [159:0] metadata;
    logic [191:0] data;
    int guard;
    start_up();
    walk_anchor = PROGRAM_BASE + 43'h35;
    walk_mode = WALK_SAME;
    fetch_pattern = 32'h1;
    fetch_pattern_length = 1;
    fetch_mode = FETCH_PATTERN;
    core_wait(48);
    kept_of(walk_anchor, index);
    metadata = kept_metadata[index];
    expect_true(kept_metadata[(index + KEPT - 1) % KEPT][143:0] == metadata[143:0], "repeated block indexes the same rows");
    note("same_row: one block requested every cycle, metadata steady");

    for (int burst = 0; burst < 6; burst++) begin
      // Queue resolves of one row behind a busy fetch
      fetch_pattern = 32'h1;
      fetch_pattern_length = 1;
      for (int i = 0; i < 9; i++) begin
        case (burst)
          0: data = make_resolve(metadata, 2, 1'b1, 1'b0, 2'b00);
          1: data = make_resolve(metadata, (i % 2) ? 5 : 2, 1'(i / 2), 1'b0, 2'b00);
          2: data = make_resolve(metadata, $urandom_range(7), 1'($urandom), 1'b0, 2'b00);
          3: data = make_resolve(metadata, 6, 1'b0, 1'b0, 2'b00);
          4: data = make_resolve(metadata, 6, 1'(i % 2), 1'b0, 2'b00);
          default: data = make_resolve(metadata, 2, 1'b0, 1'b0, 2'b00);
        endcase
        directed_resolves.push_back(data);
      end
      guard = 0;
      while (directed_resolves.size() > 0 || resolve_valid) begin
        @(core_tick);
        guard++;
        if (guard > 200) fail("same-row resolves not accepted");
      end
      expect_true(model.queue_count == 9 && !expected_resolve_ready, "nine resolves held and resolve_ready low behind a busy fetch");

      // Drain with requests on the same row around each training
      case (burst % 3)
        0: begin fetch_pattern = 32'b11110; fetch_pattern_length = 5; end
        1: begin fetch_pattern = 32'b1110; fetch_pattern_length = 4; end
        default: begin fetch_pattern = 32'b0; fetch_pattern_length = 1; end
      endcase
      fetch_phase = 0;
      if (burst == 3) set_settings(5'h1f, 10'd60);
      guard = 0;
      while (model.queue_count != 0 || model.flight_valid) begin
        @(core_tick);
        guard++;
        if (guard > 400) fail("same-row queue did not drain");
      end
      fetch_pattern = 32'h1;
      fetch_pattern_length = 1;
      core_wait(8);
      note($sformatf("same_row: burst %0d trained, %0d trainings so far", burst, model.trainings_issued));
    end
    same_row_pairs();
    quiesce();
    check_counters_against_traffic();
  endtask

  task automatic test_history();
    int pointer;
    int index;
    logic [42:0] block;
    logic [42:0] calls [24];
    start_up();
    resolve_mode = RESOLVE_OFF;

    // Sequential blocks every cycle
    block = PROGRAM_BASE + 43'h400;
    for (int i = 0; i < 40; i++) request_item(block + 43'(i), 2'b00);
    idle_items(6);
    core_items_drain();
    for (int i = 1; i < 40; i++) begin
      kept_of(block + 43'(i), index);
      expect_true(kept_metadata[index][85] == 1'b0, "a sequential successor shifts in a 0");
      expect_true(kept_metadata[index][118:117] == kept_address[index][6:5], "path history takes address bits 6 and 5");
    end
    note("history: back-to-back sequential requests checked");

    // Non-sequential blocks every cycle
    for (int i = 0; i < 40; i++) request_item(PROGRAM_BASE + 43'h800 + 43'(i * 3), 2'b00);
    idle_items(6);
    core_items_drain();
    for (int i = 1; i < 40; i++) begin
      kept_of(PROGRAM_BASE + 43'h800 + 43'(i * 3), index);
      expect_true(kept_metadata[index][85] == 1'b1, "a non-sequential block shifts in a 1");
    end

    // Calls past the stack depth, then returns past empty
    index = find_kept(PROGRAM_BASE + 43'h800 + 43'(39 * 3));
    pointer = int'(model.stack_pointer);
    for (int i = 0; i < 20; i++) begin
      calls[i] = PROGRAM_BASE + 43'h1000 + 43'(i * 37);
      request_item(calls[i], 2'b01);
    end
    for (int i = 0; i < 24; i++) request_item(PROGRAM_BASE + 43'h2000 + 43'(i * 5), 2'b10);
    idle_items(6);
    core_items_drain();
    for (int i = 0; i < 20; i++) begin
      kept_of(calls[i], index);
      expect_true(int'(kept_metadata[index][136:133]) == (pointer + i) % 16, "a call is indexed before its own push");
      if (i > 0) expect_true(kept_metadata[index][143:137] == (calls[i - 1][6:0] ^ calls[i - 1][13:7] ^ calls[i - 1][20:14]),
                             "the top signature is the previous call's");
    end
    for (int i = 0; i < 24; i++) begin
      kept_of(PROGRAM_BASE + 43'h2000 + 43'(i * 5), index);
      expect_true(int'(kept_metadata[index][136:133]) == (pointer + 20 - i + 32) % 16, "a return pops one entry");
    end
    note("history: calls and returns across the stack depth checked");

    // Mixed kinds, repeats, successors and far blocks every cycle, with restores
    resolve_mode = RESOLVE_RANDOM;
    resolve_percent = 15;
    resolve_window = 12;
    walk_mode = WALK_RANDOM;
    for (int i = 0; i < 400; i++) begin
      case ($urandom_range(5))
        0: block = PROGRAM_BASE + 43'($urandom_range(PROGRAM_BLOCKS - 1));
        1: block = walk_block;
        2: block = walk_block + 43'd1;
        3: block = walk_block + 43'd2;
        4: block = random_block();
        default: block = walk_block - 43'd1;
      endcase
      walk_block = block;
      request_item(block, 2'($urandom));
      if ($urandom_range(7) == 0) idle_items(1);
    end
    core_items_drain();
    resolve_mode = RESOLVE_OFF;
    while (resolve_valid) @(core_tick);
    core_wait(2);

    // Block numbers that wrap at 43 bits
    request_item(43'h7ff_ffff_fffe, 2'b00);
    request_item(43'h7ff_ffff_ffff, 2'b00);
    request_item(43'h000_0000_0000, 2'b00);
    request_item(43'h000_0000_0001, 2'b01);
    idle_items(8);
    core_items_drain();
    kept_of(43'h000_0000_0000, index);
    expect_true(kept_metadata[index][85] == 1'b0, "block 0 is the sequential successor of the last block number");
    kept_of(43'h000_0000_0001, index);
    expect_true(kept_metadata[index][85] == 1'b0, "block 1 follows block 0");
    note("history: block number wrap checked");

    // Blocks that fetch would discard after a taken prediction
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'b0111;
    fetch_pattern_length = 4;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_PERIODIC;
    resolve_period = 4;
    core_wait(1200);
    fetch_mode = FETCH_IDLE;
    for (int i = 0; i < 6; i++) begin
      request_item(PROGRAM_BASE + 43'(i), block_kind(PROGRAM_BASE + 43'(i)));
      request_item(PROGRAM_BASE + 43'(i) + 43'd1, 2'b01);
      request_item(PROGRAM_BASE + 43'(i) + 43'd2, 2'b00);
      request_item(PROGRAM_BASE + 43'(i) + 43'd3, 2'b10);
      idle_items(2);
    end
    core_items_drain();
    note("history: requests after taken predictions indexed in stream order");
    quiesce();
    check_counters_against_traffic();
  endtask

  function automatic logic [6:0] signature(input logic [42:0] block);
    return block[6:0] ^ block[13:7] ^ block[20:14];
  endfunction

  task automatic test_restore();
    int index;
    int pointer;
    logic [159:0] metadata;
    logic [191:0] data;
    logic [42:0] base;
    start_up();
    resolve_mode = RESOLVE_OFF;
    fetch_mode = FETCH_IDLE;
    base = PROGRAM_BASE + 43'h3000;

    // Wrong-path return and call between a mispredicted block and its resolve
    request_item(base + 43'h00, 2'b01);
    request_item(base + 43'h10, 2'b01);
    request_item(base + 43'h20, 2'b00);
    request_item(base + 43'h30, 2'b10);
    request_item(base + 43'h40, 2'b01);
    idle_items(7);
    core_items_drain();
    kept_of(base + 43'h20, index);
    metadata = kept_metadata[index];
    expect_true(metadata[143:137] == signature(base + 43'h10), "mispredicted block indexed under the call's signature");
    data = make_resolve(metadata, 1, 1'b1, 1'b1, 2'b00);
    directed_resolves.push_back(data);
    request_item(base + 43'h50, 2'b01);
    request_item(base + 43'h60, 2'b10);
    request_item(base + 43'h70, 2'b00);
    idle_items(7);
    core_items_drain();
    kept_of(base + 43'h50, index);
    expect_true(kept_metadata[index][136:133] == metadata[136:133] && kept_metadata[index][143:137] == metadata[143:137],
                "restore in the same cycle as a request restores SP and TOP first");
    expect_true(kept_metadata[index][116:85] == {metadata[115:85], 1'b1}, "the restored direction is shifted in");
    kept_of(base + 43'h70, index);
    expect_true(kept_metadata[index][143:137] == signature(base + 43'h10), "the restore rewrote the overwritten stack entry");
    note("restore: wrong-path return and call repaired");

    // Mispredicted call and return replay their own push and pop
    for (int kind = 0; kind < 4; kind++) begin
      request_item(base + 43'h100 + 43'(kind * 16), 2'b01);
      request_item(base + 43'h101 + 43'(kind * 16), 2'b00);
      idle_items(7);
      core_items_drain();
      kept_of(base + 43'h101 + 43'(kind * 16), index);
      metadata = kept_metadata[index];
      data = make_resolve(metadata, 7, 1'b0, 1'b1, 2'(kind));
      directed_resolves.push_back(data);
      idle_items(2);
      request_item(base + 43'h108 + 43'(kind * 16), 2'b00);
      request_item(base + 43'h10c + 43'(kind * 16), 2'b10);
      request_item(base + 43'h10d + 43'(kind * 16), 2'b00);
      idle_items(7);
      core_items_drain();
      kept_of(base + 43'h108 + 43'(kind * 16), index);
      expect_true(kept_metadata[index][85] == 1'b0, "the held direction is used by the next request");
      case (kind)
        1: expect_true(kept_metadata[index][136:133] == metadata[136:133] + 4'd1 && kept_metadata[index][143:137] == metadata[76:70],
                       "a mispredicted call pushes its block's signature after the restore");
        2: expect_true(kept_metadata[index][136:133] == metadata[136:133] - 4'd1, "a mispredicted return pops after the restore");
        default: expect_true(kept_metadata[index][136:133] == metadata[136:133] && kept_metadata[index][143:137] == metadata[143:137],
                             "a resolve of kind 00 or 11 only restores");
      endcase
      kept_of(base + 43'h10c + 43'(kind * 16), index);
      expect_true(kept_metadata[index][85] == 1'b1, "the held direction is used once");
      if (kind == 1) begin
        kept_of(base + 43'h10d + 43'(kind * 16), index);
        expect_true(kept_metadata[index][143:137] == metadata[143:137], "the pop after a replayed push returns the restored entry");
      end
    end
    note("restore: mispredicted calls and returns replayed");

    // Two restores in a row, the second in the same cycle as a request
    request_item(base + 43'h200, 2'b00);
    request_item(base + 43'h210, 2'b01);
    idle_items(7);
    core_items_drain();
    kept_of(base + 43'h200, index);
    directed_resolves.push_back(make_resolve(kept_metadata[index], 0, 1'b1, 1'b1, 2'b01));
    kept_of(base + 43'h210, index);
    metadata = kept_metadata[index];
    directed_resolves.push_back(make_resolve(metadata, 3, 1'b0, 1'b1, 2'b00));
    idle_items(1);
    request_item(base + 43'h220, 2'b10);
    idle_items(7);
    core_items_drain();
    kept_of(base + 43'h220, index);
    expect_true(kept_metadata[index][116:85] == {metadata[115:85], 1'b0} && kept_metadata[index][136:133] == metadata[136:133],
                "the later of two restores wins");

    // Stack pointer wrap on a replayed push
    while (model.stack_pointer != 4'd15) begin
      request_item(base + 43'h300 + 43'(model.stack_pointer), 2'b01);
      idle_items(1);
      core_items_drain();
      core_wait(1);
    end
    request_item(base + 43'h400, 2'b00);
    idle_items(7);
    core_items_drain();
    kept_of(base + 43'h400, index);
    metadata = kept_metadata[index];
    expect_true(metadata[136:133] == 4'd15, "block indexed at SP 15");
    directed_resolves.push_back(make_resolve(metadata, 2, 1'b1, 1'b1, 2'b01));
    request_item(base + 43'h410, 2'b00);
    idle_items(7);
    core_items_drain();
    kept_of(base + 43'h410, index);
    expect_true(kept_metadata[index][136:133] == 4'd0 && kept_metadata[index][143:137] == signature(base + 43'h400),
                "a replayed push wraps SP from 15 to 0");
    note("restore: back-to-back restores and pointer wrap checked");

    // Mispredicted resolve offered while resolve_ready is low
    kept_of(base + 43'h410, index);
    metadata = kept_metadata[index];
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'h1;
    fetch_pattern_length = 1;
    fetch_mode = FETCH_PATTERN;
    core_wait(6);
    for (int i = 0; i < 9; i++) begin
      kept_of(kept_address[(kept_total - 1 - i) % KEPT][47:5], index);
      directed_resolves.push_back(make_resolve(kept_metadata[index], i % 8, 1'b1, 1'b0, 2'b00));
    end
    pointer = model.restores;
    directed_resolves.push_back(make_resolve(metadata, 4, 1'b0, 1'b1, 2'b10));
    while (directed_resolves.size() > 0) @(core_tick);
    core_wait(20);
    expect_true(resolve_valid && !expected_resolve_ready && model.restores == pointer + 1,
                "a mispredicted resolve held behind a full queue restores once at its first offer");
    fetch_mode = FETCH_IDLE;
    while (resolve_valid) @(core_tick);
    fetch_mode = FETCH_PATTERN;
    core_wait(20);
    expect_true(model.restores == pointer + 1, "no second restore when the held resolve is accepted");
    note("restore: resolve held while resolve_ready is low restored once");

    // Random restores against requests
    walk_mode = WALK_PROGRAM;
    fetch_mode = FETCH_RANDOM;
    fetch_percent = 70;
    resolve_mode = RESOLVE_RANDOM;
    resolve_percent = 30;
    resolve_window = 16;
    core_wait(1000);
    quiesce();
    check_counters_against_traffic();
  endtask

  // Request a prefix of 24 blocks, two lead-in blocks, then a fixed suffix ending in the probed
  // block. Bit i of the stride pattern makes prefix block i a jump of three blocks, and the lead
  // sets the lead-in: bit 1 continues the prefix instead of starting at the suffix, bit 0 jumps
  // three blocks into the second. They set G[31:8] and leave G[7:0], P and TOP, and with them the
  // rows of tables 0 and 1, as the suffix gives them.
  task automatic stride_sequence(input logic [23:0] strides, input logic [1:0] lead, input logic [42:0] suffix, output int index);
    logic [42:0] offsets [8];
    logic [42:0] block;
    offsets = '{43'd5, 43'd6, 43'd9, 43'd10, 43'd20, 43'd21, 43'd22, 43'd40};
    block = PROGRAM_BASE + 43'h1000;
    for (int i = 0; i < 24; i++) begin
      if (i > 0) block = block + (strides[i] ? 43'd3 : 43'd1);
      request_item(block, 2'b00);
    end
    block = lead[1] ? block + 43'd1 : suffix;
    request_item(block, 2'b00);
    request_item(block + (lead[0] ? 43'd3 : 43'd1), 2'b00);
    foreach (offsets[i]) request_item(suffix + offsets[i], 2'b00);
    idle_items(7);
    core_items_drain();
    kept_of(suffix + 43'd40, index);
  endtask

  // Sequential or stride-three prefix
  task automatic history_sequence(input logic sequential, input logic [42:0] suffix, output int index);
    stride_sequence(sequential ? 24'h00_0000 : 24'hff_ffff, 2'b00, suffix, index);
  endtask

  function automatic int slot_sum(input logic [159:0] metadata, input int slot);
    int sum;
    logic signed [7:0] weight;
    sum = 0;
    for (int t = 0; t < model.TABLES; t++) begin
      weight = model.weight_rows[t][metadata[7 * t +: 7]][8 * slot +: 8];
      sum = metadata[85 + t] ? sum + int'(weight) : sum - int'(weight);
    end
    return sum;
  endfunction

  function automatic int slot_weight(input logic [159:0] metadata, input int table_number, input int slot);
    logic signed [7:0] weight;
    weight = model.weight_rows[table_number][metadata[7 * table_number +: 7]][8 * slot +: 8];
    return int'(weight);
  endfunction

  // Probe both slots at the threshold just below and at their sum
  task automatic probe_sums(input logic [42:0] suffix, input logic [159:0] metadata);
    int index;
    int sums [2];
    int magnitude;
    for (int slot = 0; slot < 2; slot++) sums[slot] = slot_sum(metadata, slot);
    for (int slot = 0; slot < 2; slot++) begin
      magnitude = (sums[slot] < 0) ? -sums[slot] : sums[slot];
      for (int below = 1; below >= 0; below--) begin
        set_settings(5'h1f, 10'(magnitude - below));
        history_sequence(1'b1, suffix, index);
        expect_true(kept_metadata[index][143:0] == metadata[143:0], "probe indexes the trained rows");
        expect_true(kept_confident[index][slot] == below[0], $sformatf("slot %0d confident only below its sum %0d", slot, sums[slot]));
        if (below) expect_true(kept_taken[index][slot] == (sums[slot] >= 0), "confident slot follows the sign of its sum");
      end
    end
    note($sformatf("saturation: probed sums %0d and %0d", sums[0], sums[1]));
  endtask

  // Train two histories that share the rows of tables 0 and 1
  task automatic train_pairs(input logic [159:0] first, input logic [159:0] second, input int pairs,
                             input logic both_slots, input logic outcome);
    int guard;
    for (int i = 0; i < pairs; i++) begin
      directed_resolves.push_back(make_resolve(first, 0, outcome, 1'b0, 2'b00));
      directed_resolves.push_back(make_resolve(second, 0, outcome, 1'b0, 2'b00));
      if (both_slots) begin
        directed_resolves.push_back(make_resolve(first, 1, !outcome, 1'b0, 2'b00));
        directed_resolves.push_back(make_resolve(second, 1, !outcome, 1'b0, 2'b00));
      end
    end
    guard = 0;
    while (directed_resolves.size() > 0 || resolve_valid || model.queue_count != 0 || model.flight_valid != 0) begin
      @(core_tick);
      guard++;
      if (guard % 250 == 0) note($sformatf("saturation: %0d trainings issued", model.trainings_issued));
      if (guard > 8 * pairs + 200) fail("saturation trainings did not drain");
    end
  endtask

  // Trainings in flight at the weight limits
  //
  // One block is indexed under nine prefixes: the trainer (0) and eight companions, which share
  // only the rows of tables 0 and 1 with it. In slots 0 to 3 the trainer's terms of tables 2 to 9
  // are held at or next to +127 and those of tables 0 and 1 next to -127, so the weights sit at
  // both limits by the sign of x(t); slots 4 to 7 are the mirror. Each batch sets every slot to a
  // start, puts one burst of two to four trainer trainings in flight on it, then moves the shared
  // rows with the companions until every slot sums to +-LIMIT_SUM, and reads the sums at THRESHOLD
  // LIMIT_SUM-1 and LIMIT_SUM. THRESHOLD changes once a batch, so the bursts alternate between
  // the two. Limit bursts start with tables 0 and 1 at or next to their limit and never lift a
  // sum past LIMIT_SUM-2, so all their trainings update. Edge bursts start the shared rows where
  // the last training, raising, sees exactly LIMIT_SUM: it updates at THRESHOLD LIMIT_SUM and not
  // at LIMIT_SUM-1, so its decision shows whether it summed the older trainings' saturated or
  // moved weights. The plan is worked out on a copy of the weights with the interface training
  // rule, and all of it goes through one ordered resolve stream.
  localparam int LIMIT_TABLES = 10;
  localparam int LIMIT_COMPANIONS = 8;
  localparam int LIMIT_SUM = 774;

  logic [42:0]  limit_suffix;
  logic [23:0]  limit_strides [LIMIT_COMPANIONS + 1];
  logic [1:0]   limit_leads [LIMIT_COMPANIONS + 1];
  logic [159:0] limit_meta [LIMIT_COMPANIONS + 1];
  logic [63:0]  plan_rows [LIMIT_TABLES][128];
  int           plan_threshold;
  int           plan_trainings;
  int           plan_held;
  int           spec_high [$];
  int           spec_low [$];
  int           spec_length [$];
  int           spec_pattern [$];
  int           spec_gap [$];
  logic         spec_edge [$];

  // Slots 0 to 3 sit on the positive side, 4 to 7 on the negative side
  function automatic int limit_side(input int slot);
    return (slot < 4) ? 1 : -1;
  endfunction

  // Outcome that moves every term of a metadata one step toward (raise) or away from the slot's side
  function automatic logic limit_outcome(input int slot, input logic raise);
    return raise == (slot < 4);
  endfunction

  function automatic int plan_term(input logic [159:0] metadata, input int table_number, input int slot);
    logic signed [7:0] weight;
    weight = plan_rows[table_number][metadata[7 * table_number +: 7]][8 * slot +: 8];
    return metadata[85 + table_number] ? int'(weight) : -int'(weight);
  endfunction

  function automatic int plan_sum(input logic [159:0] metadata, input int slot);
    int sum;
    sum = 0;
    for (int t = 0; t < LIMIT_TABLES; t++) sum = sum + plan_term(metadata, t, slot);
    return sum;
  endfunction

  function automatic logic plan_updates(input logic [159:0] metadata, input int slot, input logic outcome);
    int sum;
    sum = plan_sum(metadata, slot);
    return ((sum >= 0) != outcome) || (((sum < 0) ? -sum : sum) <= plan_threshold);
  endfunction

  // Trainer term of one table, signed by the slot's side
  function automatic int limit_level(input int slot, input int table_number);
    return limit_side(slot) * plan_term(limit_meta[0], table_number, slot);
  endfunction

  // Train the copy as the interface does, and queue the resolve behind the ones planned before it
  task automatic plan_train(input int meta, input int slot, input logic outcome, input int idle, input logic must_update);
    logic [63:0] word;
    logic [6:0]  row;
    int          weight;
    if (plan_updates(limit_meta[meta], slot, outcome)) begin
      for (int t = 0; t < LIMIT_TABLES; t++) begin
        row = limit_meta[meta][7 * t +: 7];
        word = plan_rows[t][row];
        weight = int'($signed(word[8 * slot +: 8]));
        weight = (limit_meta[meta][85 + t] == outcome) ? weight + 1 : weight - 1;
        if (weight > 127) weight = 127;
        if (weight < -127) weight = -127;
        word[8 * slot +: 8] = 8'(weight);
        plan_rows[t][row] = word;
      end
    end else begin
      if (must_update) fail($sformatf("limit plan: training of slot %0d would not update", slot));
      plan_held++;
    end
    paced_resolves.push_back('{idle: 8'(idle), data: make_resolve(limit_meta[meta], slot, outcome, 1'b0, 2'b00)});
    plan_trainings++;
  endtask

  // Move the shared rows one step with the companion that has the most room that way
  task automatic limit_companion(input int slot, input logic raise);
    logic outcome;
    int   best;
    int   score;
    int   best_score;
    outcome = limit_outcome(slot, raise);
    best = 0;
    best_score = 0;
    for (int h = 1; h <= LIMIT_COMPANIONS; h++) begin
      if (!plan_updates(limit_meta[h], slot, outcome)) continue;
      score = limit_side(slot) * plan_sum(limit_meta[h], slot);
      if (raise) score = -score;
      if (best == 0 || score > best_score) begin
        best = h;
        best_score = score;
      end
    end
    if (best == 0) fail($sformatf("limit plan: no companion can move the shared rows of slot %0d", slot));
    plan_train(best, slot, outcome, 0, 1'b1);
  endtask

  // Bring a slot to trainer terms high (tables 2 to 9) and low (tables 0 and 1)
  task automatic limit_setup(input int slot, input int high, input int low);
    int guard;
    guard = 0;
    while (limit_level(slot, 2) != high || limit_level(slot, 0) != low) begin
      if (limit_level(slot, 2) < high && plan_updates(limit_meta[0], slot, limit_outcome(slot, 1'b1)))
        plan_train(0, slot, limit_outcome(slot, 1'b1), 0, 1'b1);
      else if (limit_level(slot, 2) > high && limit_level(slot, 0) > -127)
        plan_train(0, slot, limit_outcome(slot, 1'b0), 0, 1'b1);
      else if (limit_level(slot, 0) > low || limit_level(slot, 2) < high)
        limit_companion(slot, 1'b0);
      else
        limit_companion(slot, 1'b1);
      guard++;
      if (guard > 2000) fail($sformatf("limit plan: slot %0d never reached its start", slot));
    end
    for (int t = 0; t < LIMIT_TABLES; t++)
      if (limit_level(slot, t) != ((t < 2) ? low : high)) fail($sformatf("limit plan: table %0d of slot %0d left its group", t, slot));
  endtask

  // Move the shared rows until the slot sums to LIMIT_SUM on its side
  task automatic limit_settle(input int slot);
    while (limit_side(slot) * plan_sum(limit_meta[0], slot) < LIMIT_SUM) limit_companion(slot, 1'b1);
    while (limit_side(slot) * plan_sum(limit_meta[0], slot) > LIMIT_SUM) begin
      if (limit_level(slot, 0) == -127) fail($sformatf("limit plan: slot %0d cannot come down to its probe sum", slot));
      limit_companion(slot, 1'b0);
    end
  endtask

  // Sum before the last training of a burst, on the slot's side, from terms high and low
  function automatic int limit_last_sum(input int high, input int low, input int length, input int pattern);
    int sum;
    for (int i = 0; i < length - 1; i++) begin
      sum = 8 * high + 2 * low;
      if (!pattern[i]) begin
        high = (high > -127) ? high - 1 : high;
        low = (low > -127) ? low - 1 : low;
      end else if (sum <= plan_threshold) begin
        high = (high < 127) ? high + 1 : high;
        low = (low < 127) ? low + 1 : low;
      end
    end
    return 8 * high + 2 * low;
  endfunction

  // Start of the shared rows that puts an edge burst's last training at LIMIT_SUM
  function automatic int limit_edge_low(input int high, input int length, input int pattern);
    for (int low = -127; low < -80; low++)
      if (limit_last_sum(high, low, length, pattern) == LIMIT_SUM) return low;
    return 0;
  endfunction

  task automatic limit_drain();
    int guard;
    guard = 0;
    while (paced_resolves.size() > 0 || resolve_valid || model.queue_count != 0 || model.flight_valid != 0) begin
      @(core_tick);
      guard++;
      if (guard > 20000) fail("limit trainings did not drain");
    end
  endtask

  // The plan and the model must agree on every row the run trains
  task automatic limit_check_plan();
    logic [6:0] row;
    for (int m = 0; m <= LIMIT_COMPANIONS; m++)
      for (int t = 0; t < LIMIT_TABLES; t++) begin
        row = limit_meta[m][7 * t +: 7];
        expect_true(plan_rows[t][row] == model.weight_rows[t][row], $sformatf("limit plan matches the model in table %0d row %0d", t, row));
      end
  endtask

  // Read the sums of all eight slots through one request of the trainer's block
  task automatic limit_probe(input logic confident);
    int index;
    stride_sequence(limit_strides[0], limit_leads[0], limit_suffix, index);
    expect_true(kept_metadata[index][143:0] == limit_meta[0][143:0], "limit probe indexes the trainer's rows");
    expect_true(kept_confident[index] == (confident ? 8'hff : 8'h00),
                $sformatf("limit probe at THRESHOLD %0d: confident %b", plan_threshold, kept_confident[index]));
    if (confident) expect_true(kept_taken[index] == 8'h0f, "confident slots follow the side of their sums");
  endtask

  // Write THRESHOLD alone and wait only until the core uses it
  task automatic limit_threshold(input int threshold);
    int guard;
    ring_write(6'h01, 32'(threshold));
    guard = 0;
    while (model.core_threshold != 10'(threshold)) begin
      @(core_tick);
      guard++;
      if (guard > 3000) fail("THRESHOLD never reached the core");
    end
    plan_threshold = threshold;
  endtask

  // Limit bursts of 2, 3 and 4 trainings, one, two or three cycles apart (two trainings also
  // four), every outcome pattern, from the high terms at 127 with the low ones at -126 and from
  // 126 with -127. Edge bursts take the patterns that end raising, in groups of four run in two
  // batches in a row, so under both THRESHOLDs.
  task automatic limit_specs();
    int edge_high [$];
    int edge_length [$];
    int edge_pattern [$];
    int edge_gap [$];
    for (int length = 2; length <= 4; length++)
      for (int gap = 0; gap <= ((length == 2) ? 3 : 2); gap++)
        for (int pattern = 0; pattern < (1 << length); pattern++)
          for (int start = 0; start < 2; start++) begin
            spec_high.push_back(start ? 126 : 127);
            spec_low.push_back(start ? -127 : -126);
            spec_length.push_back(length);
            spec_pattern.push_back(pattern);
            spec_gap.push_back(gap);
            spec_edge.push_back(1'b0);
          end
    for (int length = 2; length <= 4; length++)
      for (int gap = 0; gap < ((length == 2) ? 4 : (length == 3) ? 3 : 1); gap++)
        for (int pattern = 1 << (length - 1); pattern < (1 << length); pattern++)
          for (int start = 0; start < 2; start++) begin
            edge_high.push_back(start ? 126 : 127);
            edge_length.push_back(length);
            edge_pattern.push_back(pattern);
            edge_gap.push_back(gap);
          end
    for (int group = 0; group < edge_high.size(); group += 4)
      for (int pass = 0; pass < 2; pass++)
        for (int i = group; i < group + 4; i++) begin
          spec_high.push_back(edge_high[i]);
          spec_low.push_back(0);
          spec_length.push_back(edge_length[i]);
          spec_pattern.push_back(edge_pattern[i]);
          spec_gap.push_back(edge_gap[i]);
          spec_edge.push_back(1'b1);
        end
  endtask

  task automatic saturation_in_flight();
    int index;
    int spec;
    int low;
    int batches;
    logic [6:0] row;
    logic confident;
    limit_suffix = PROGRAM_BASE + 43'h6000;
    // Companion prefixes that meet no trainer row in tables 2 to 9, no row of another companion and no
    // row trained above. Table 2 folds only G[11:8], which the lead-in and the last strides set.
    limit_strides = '{24'h00_0000, 24'h80_0000, 24'h01_0000, 24'h40_0000, 24'h00_0000, 24'h40_0000, 24'h80_0000, 24'h00_0000, 24'h40_0000};
    limit_leads = '{2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd3, 2'd3};
    expect_true(model.TABLES == LIMIT_TABLES, "limit plan covers every table");
    for (int m = 0; m <= LIMIT_COMPANIONS; m++) begin
      stride_sequence(limit_strides[m], limit_leads[m], limit_suffix, index);
      limit_meta[m] = kept_metadata[index];
    end
    for (int m = 1; m <= LIMIT_COMPANIONS; m++) begin
      expect_true(limit_meta[m][13:0] == limit_meta[0][13:0] && limit_meta[m][86:85] == limit_meta[0][86:85],
                  "companions share the rows and signs of tables 0 and 1 with the trainer");
      for (int n = 0; n < m; n++)
        for (int t = 2; t < LIMIT_TABLES; t++)
          expect_true(limit_meta[m][7 * t +: 7] != limit_meta[n][7 * t +: 7], $sformatf("companion %0d keeps its own row in table %0d", m, t));
    end
    for (int m = 0; m <= LIMIT_COMPANIONS; m++)
      for (int t = 0; t < LIMIT_TABLES; t++) begin
        row = limit_meta[m][7 * t +: 7];
        expect_true(model.weight_rows[t][row] == 64'h0, "limit rows not trained before");
      end
    for (int t = 0; t < LIMIT_TABLES; t++)
      for (int r = 0; r < 128; r++) plan_rows[t][r] = model.weight_rows[t][r];
    limit_specs();
    batches = spec_high.size() / 4;
    plan_trainings = 0;
    plan_held = 0;

    // Walk every slot to its first start at THRESHOLD 1023
    limit_threshold(1023);
    for (int slot = 0; slot < 8; slot++) limit_setup(slot, spec_high[slot % 4], spec_low[slot % 4]);
    limit_drain();
    limit_check_plan();
    note($sformatf("saturation: %0d trainings put the trainer's terms at the limits in all eight slots", plan_trainings));
    limit_threshold(LIMIT_SUM - 1);

    for (int batch = 0; batch < batches; batch++) begin
      // Slot k and slot 4+k run the same burst on opposite sides
      for (int slot = 0; slot < 8; slot++) begin
        spec = 4 * batch + slot % 4;
        low = spec_low[spec];
        if (spec_edge[spec]) begin
          low = limit_edge_low(spec_high[spec], spec_length[spec], spec_pattern[spec]);
          if (low == 0) fail($sformatf("limit plan: no start puts burst %0d on the edge", spec));
        end
        if (batch > 0 || spec_edge[spec]) limit_setup(slot, spec_high[spec], low);
      end
      for (int slot = 0; slot < 8; slot++) begin
        spec = 4 * batch + slot % 4;
        for (int i = 0; i < spec_length[spec]; i++) begin
          if (spec_edge[spec] && i == spec_length[spec] - 1 && limit_side(slot) * plan_sum(limit_meta[0], slot) != LIMIT_SUM)
            fail($sformatf("limit plan: burst %0d of slot %0d missed the edge", spec, slot));
          plan_train(0, slot, limit_outcome(slot, spec_pattern[spec][i]), (i == 0) ? 4 : spec_gap[spec], !spec_edge[spec]);
        end
      end
      for (int slot = 0; slot < 8; slot++) limit_settle(slot);
      limit_drain();
      limit_check_plan();

      // One THRESHOLD change a batch: below the sums, then at them, or the other way round
      confident = (plan_threshold == LIMIT_SUM - 1);
      limit_probe(confident);
      limit_threshold(confident ? LIMIT_SUM : LIMIT_SUM - 1);
      limit_probe(!confident);
      if (batch % 12 == 11) note($sformatf("saturation: %0d of %0d batches of in-flight bursts probed, %0d planned trainings, %0d held",
                                           batch + 1, batches, plan_trainings, plan_held));
    end
  endtask

  task automatic test_saturation();
    int index;
    logic [159:0] first;
    logic [159:0] second;
    logic [42:0] suffix;
    logic [31:0] requests;
    logic [31:0] resolves;
    logic [31:0] mispredicts;
    logic [31:0] trainings;
    start_up();
    set_settings(5'h1f, 10'd1023);
    suffix = PROGRAM_BASE + 43'h5000;
    history_sequence(1'b1, suffix, index);
    first = kept_metadata[index];
    history_sequence(1'b0, suffix, index);
    second = kept_metadata[index];
    expect_true(first[13:0] == second[13:0] && first[20:14] != second[20:14], "two histories share the rows of tables 0 and 1 only");
    expect_true(first[86:85] == 2'b01, "tables 0 and 1 take opposite signs");
    note("saturation: two histories sharing the rows of tables 0 and 1, THRESHOLD 1023");

    // Pin slot 0 at +127 and -127 in the common rows, and slot 1 the other way
    train_pairs(first, second, 80, 1'b1, 1'b1);
    expect_true(slot_weight(first, 0, 0) == 127 && slot_weight(first, 1, 0) == -127 &&
                slot_weight(first, 0, 1) == -127 && slot_weight(first, 1, 1) == 127, "common weights held at +127 and -127");
    probe_sums(suffix, first);

    // Drive slot 0 across to the other limits
    set_settings(5'h1f, 10'd1023);
    train_pairs(first, second, 140, 1'b0, 1'b0);
    expect_true(slot_weight(first, 0, 0) == -127 && slot_weight(first, 1, 0) == 127, "slot 0 driven across to the other limits");
    probe_sums(suffix, first);
    note("saturation: weights driven to both limits and held");

    saturation_in_flight();

    set_settings(5'h1f, 10'd1023);
    quiesce();
    take_snapshot();
    read_counters(requests, resolves, mispredicts, trainings);
    expect_true(resolves == 32'(transfers), "RESOLVES counts every transfer");
    expect_true(trainings == resolves - 32'(plan_held),
                $sformatf("every training counts, saturated or not, but the %0d edge trainings held above THRESHOLD", plan_held));
  endtask

  task automatic test_loop_chooser();
    start_up();
    walk_anchor = PROGRAM_BASE + 43'h30;
    walk_block = walk_anchor + 43'd1;
    walk_count = 5;
    walk_mode = WALK_LOOP;
    oracle_mode = ORACLE_LOOP;
    follow_delay = 6;
    resolve_mode = RESOLVE_FOLLOW;
    fetch_pattern = 32'b0001;
    fetch_pattern_length = 4;
    fetch_mode = FETCH_PATTERN;
    note("loop_chooser: five-iteration loop, one iteration every four cycles, resolves eleven cycles after the request");
    core_wait(1500);
    note($sformatf("loop_chooser: %0d chooser updates with all predictors on", model.chooser_updates));
    set_settings(5'h1e, 10'd20);
    core_wait(1500);
    note($sformatf("loop_chooser: %0d chooser updates, perceptron off", model.chooser_updates));
    set_settings(5'h1f, 10'd20);
    expect_true(model.chooser_updates > 0, "the chooser trained on the recorded directions");
    quiesce();
    check_counters_against_traffic();
  endtask

  task automatic test_queue_full();
    int ready_falls;
    logic ready_before;
    logic [31:0] requests;
    logic [31:0] resolves;
    logic [31:0] mispredicts;
    logic [31:0] trainings;
    start_up();
    set_settings(5'h1f, 10'd1023);
    walk_mode = WALK_PROGRAM;
    fetch_pattern = 32'h1;
    fetch_pattern_length = 1;
    fetch_mode = FETCH_PATTERN;
    resolve_mode = RESOLVE_EVERY;
    resolve_window = 16;
    note("queue_full: requests and resolves in every cycle");
    core_wait(200);
    expect_true(model.queue_count == 9 && !expected_resolve_ready, "queue full with nine held and resolve_ready low");

    // Let trainings through one gap at a time
    ready_falls = 0;
    ready_before = expected_resolve_ready;
    for (int gap = 0; gap < 12; gap++) begin
      core_items.push_back('{set_reset: 1'b0, reset_value: 1'b0, valid: 1'b0, address: '0, kind: 2'b00});
      repeat (3 + gap % 5) request_item(PROGRAM_BASE + 43'($urandom_range(PROGRAM_BLOCKS - 1)), 2'b00);
      while (core_items.size() > 0) begin
        @(core_tick);
        if (ready_before && !expected_resolve_ready) ready_falls++;
        ready_before = expected_resolve_ready;
      end
    end
    note($sformatf("queue_full: resolve_ready fell %0d times at the full boundary", ready_falls));
    expect_true(ready_falls > 0, "resolve_ready toggled at the full boundary");

    // Three in four, then drain
    fetch_pattern = 32'b0111;
    fetch_pattern_length = 4;
    core_wait(300);
    fetch_mode = FETCH_IDLE;
    core_wait(100);
    fetch_mode = FETCH_PATTERN;
    fetch_pattern = 32'h1;
    fetch_pattern_length = 1;
    core_wait(100);
    quiesce();
    expect_true(model.trainings_issued == transfers, "every accepted resolve was issued to training");
    take_snapshot();
    read_counters(requests, resolves, mispredicts, trainings);
    expect_true(resolves == 32'(transfers), "RESOLVES counts every transfer");
    expect_true(trainings == 32'(transfers), "TRAININGS counts every accepted resolve at THRESHOLD 1023");
    expect_true(requests == 32'(requests_taken), "REQUESTS counts every request");
    note($sformatf("queue_full: %0d resolves accepted and trained, queue peak %0d", transfers, model.queue_peak));
  endtask

  task automatic test_random();
    int length;
    int hold;
    start_up();
    ring_mode = RING_RANDOM;
    ring_percent = 30;
    for (int phase = 0; phase < 16; phase++) begin
      case ($urandom_range(2))
        0: begin
          fetch_mode = FETCH_PATTERN;
          fetch_pattern = $urandom;
          fetch_pattern_length = 1 + $urandom_range(7);
        end
        1: begin
          fetch_mode = FETCH_RANDOM;
          fetch_percent = $urandom_range(100);
        end
        default: fetch_mode = FETCH_IDLE;
      endcase
      case ($urandom_range(3))
        0: walk_mode = WALK_PROGRAM;
        1: walk_mode = WALK_RANDOM;
        2: walk_mode = WALK_SAME;
        default: walk_mode = WALK_PAIR;
      endcase
      walk_anchor = PROGRAM_BASE + 43'($urandom_range(PROGRAM_BLOCKS - 1));
      case ($urandom_range(3))
        0: begin
          resolve_mode = RESOLVE_PERIODIC;
          resolve_period = 2 + $urandom_range(8);
        end
        1: resolve_mode = RESOLVE_EVERY;
        default: begin
          resolve_mode = RESOLVE_RANDOM;
          resolve_percent = $urandom_range(60);
        end
      endcase
      resolve_window = 1 + $urandom_range(15);
      length = 300 + $urandom_range(400);
      note($sformatf("random: phase %0d, fetch %s, walk %s, resolves %s, %0d cycles",
                     phase, fetch_mode.name(), walk_mode.name(), resolve_mode.name(), length));
      core_wait(length);
      if (phase == 3) begin
        hold = 3 + $urandom_range(20);
        core_rst_n = 1'b0;
        note($sformatf("random: core reset for %0d cycles", hold));
        core_wait(hold);
        core_items.push_back('{set_reset: 1'b1, reset_value: 1'b1, valid: request_valid, address: request_address, kind: request_kind});
        core_wait(300);
      end
      if (phase == 9) begin
        hold = 1 + $urandom_range(4);
        note($sformatf("random: ring reset for %0d ring cycles", hold));
        ring_reset_item(1'b0, 1'b0, '0, NO_TAG);
        idle_ring_items(hold);
        ring_reset_item(1'b1, 1'b0, '0, NO_TAG);
        ring_items_drain();
      end
    end
    ring_mode = RING_QUIET;
    quiesce();
    ring_wait(3);
    set_settings(5'h1f, 10'd20);
    note("random: traffic done");
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.071;
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++) iteration[i] = 0;
    for (int i = 0; i < 8; i++) ring_taken[i] = 1'b0;
    for (int i = 0; i < RING_TAGS; i++) begin
      ring_done[i] = 1'b0;
      ring_dropped[i] = 1'b0;
      ring_result[i] = '0;
    end

    core_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    ring_thirds = longint'($rtoi(3.0 * 20000.0 / real'(core_ps) + 0.5));
    ring_first_ps = core_ps + (core_ps + 6) / 12;
    core_compare_ns = real'(core_ps / 5) / 1000.0;
    core_drive_ns = real'(core_ps / 4) / 1000.0;
    ring_compare_ns = real'(ring_thirds * core_ps / 15) / 1000.0;
    ring_drive_ns = real'(ring_thirds * core_ps / 12) / 1000.0;
    watchdog_ns = 60000.0;
    $display("predictor_tb: test %s, seed %0d, core period %0d ps, ring period %0.3f ns", test_name, seed, core_ps,
             real'(ring_thirds * core_ps) / 3000.0);

    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_registers": test_ring_registers();
      "same_row": test_same_row();
      "history": test_history();
      "restore": test_restore();
      "saturation": test_saturation();
      "loop_chooser": test_loop_chooser();
      "queue_full": test_queue_full();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    core_wait(20);
    note($sformatf("run %s done: %0d bench checks, %0d trainings issued, closest ring and core edges %0d ps apart",
                   test_name, checks, model.trainings_issued, closest_edges_ps));
    $display("BENCH PASS");
    $finish;
  end

endmodule
