// Four-state reset testbench

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam realtime CORE_HIGH = 0.535;
  localparam realtime CORE_LOW = 0.536;
  localparam realtime RING_HALF = 10.0;
  localparam realtime RING_START = 3.217;
  localparam realtime RESET_TIME = 100.3;
  localparam int RELEASE_EDGE = 4;
  localparam int RUN_CYCLES = 800;
  localparam int RESOLVE_INTERVAL = 5;
  localparam int RING_CHAIN = 7;
  localparam logic [3:0] NODE = 4'd5;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         request_valid = 1'b0;
  logic [47:0]  request_address = '0;
  logic [1:0]   request_kind = '0;
  wire          response_valid;
  wire  [7:0]   response_taken;
  wire  [7:0]   response_confident;
  wire  [159:0] response_metadata;
  logic         resolve_valid = 1'b0;
  logic [191:0] resolve_data = '0;
  wire          resolve_ready;
  logic         ring_in_valid = 1'b0;
  logic [43:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [43:0]  ring_out_data;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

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

  // Outputs watched for unknown values
  typedef enum int {
    RESPONSE_VALID, RESOLVE_READY, RING_OUT_VALID, SCAN_OUT, RESPONSE_DATA = SCAN_OUT + 8, RING_OUT_DATA, WATCHED
  } watched_t;

  bit      core_checking = 1'b0;
  bit      ring_checking = 1'b0;
  int      unknowns = 0;
  int      unknown_count [WATCHED];
  realtime first_unknown [WATCHED];
  realtime last_unknown [WATCHED];
  int      macro_unknowns = 0;
  int      core_cycle = 0;
  int      requests = 0;
  int      responses = 0;
  int      resolves = 0;
  int      packets_sent = 0;
  int      packets_back = 0;
  int      ready_cycle = -1;
  int      seed = 7;

  function automatic string watched_name(input int index);
    case (index)
      RESPONSE_VALID: return "response_valid";
      RESOLVE_READY:  return "resolve_ready";
      RING_OUT_VALID: return "ring_out_valid";
      RESPONSE_DATA:  return "response_taken, response_confident or response_metadata";
      RING_OUT_DATA:  return "ring_out_data";
      default:        return $sformatf("scan_out[%0d]", index - SCAN_OUT);
    endcase
  endfunction

  function automatic int outputs_unknown;
    int count = 0;
    for (int index = 0; index < WATCHED; index++) begin
      count += unknown_count[index] > 0;
    end
    return count;
  endfunction

  // Run both clocks from the start, out of phase
  always begin
    #(CORE_LOW) core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  initial begin
    #(RING_START);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // Look for an unknown or floating bit
  // The reduction is used because $isunknown gives wrong answers on some
  // wide concatenations in Icarus 13.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // Note an unknown output, and print the first one
  task automatic note_unknown(input int index, input string value);
    if (unknowns == 0) begin
      $display("reset_xprop: first unknown output %s = %s at %.3f ns, core cycle %0d after the release",
               watched_name(index), value, $realtime, core_cycle);
      $fflush();
    end
    if (unknown_count[index] == 0) begin
      first_unknown[index] = $realtime;
    end
    last_unknown[index] = $realtime;
    unknown_count[index]++;
    unknowns++;
  endtask

  // Watch the control outputs of each domain once it is out of reset, at
  // every change and at every falling clock edge
  always @(posedge core_checking or negedge core_clk or response_valid or resolve_ready or scan_out) begin
    if (core_checking) begin
      if (unknown(response_valid)) note_unknown(RESPONSE_VALID, $sformatf("%b", response_valid));
      if (unknown(resolve_ready)) note_unknown(RESOLVE_READY, $sformatf("%b", resolve_ready));
      for (int chain = 0; chain < 8; chain++) begin
        if (chain != RING_CHAIN && unknown(scan_out[chain])) begin
          note_unknown(SCAN_OUT + chain, $sformatf("%b", scan_out[chain]));
        end
      end
    end
  end

  always @(posedge ring_checking or negedge ring_clk or ring_out_valid or scan_out) begin
    if (ring_checking) begin
      if (unknown(ring_out_valid)) note_unknown(RING_OUT_VALID, $sformatf("%b", ring_out_valid));
      if (unknown(scan_out[RING_CHAIN])) begin
        note_unknown(SCAN_OUT + RING_CHAIN, $sformatf("%b", scan_out[RING_CHAIN]));
      end
    end
  end

  // Check the data outputs while their valid is high
  always @(negedge core_clk) begin
    if (core_checking && response_valid === 1'b1 && unknown({response_taken, response_confident, response_metadata})) begin
      note_unknown(RESPONSE_DATA, $sformatf("%h %h %h", response_taken, response_confident, response_metadata));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && ring_out_valid === 1'b1 && unknown(ring_out_data)) begin
      note_unknown(RING_OUT_DATA, $sformatf("%h", ring_out_data));
    end
  end

  // Hold both resets, then release them between clock edges
  initial begin
    $display("reset_xprop: both resets asserted from 0 ns, every flop and SRAM bit unknown");
    #(RESET_TIME);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_xprop: both resets released at %.3f ns", $realtime);
    $fflush();
  end

  // Start checking each domain at its internal reset release, edge 4 after the pin rises
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (RELEASE_EDGE) @(posedge core_clk);
    @(negedge core_clk);
    core_checking = 1'b1;
    $display("reset_xprop: core out of reset at %.3f ns, checking response_valid, resolve_ready, scan_out[6:0]", $realtime);
    $fflush();
  end

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (RELEASE_EDGE) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checking = 1'b1;
    $display("reset_xprop: ring out of reset at %.3f ns, checking ring_out_valid, scan_out[7]", $realtime);
    $fflush();
  end

  // Drive requests three cycles in four and a resolve every five cycles
  // A resolve returns the metadata of a response and stays offered until
  // it is taken.
  initial begin
    logic [159:0] metadata;
    logic         have_metadata;
    logic         accepted;
    int           since_resolve;
    logic [42:0]  block;
    have_metadata = 1'b0;
    since_resolve = 0;
    block = 43'h000_0469_d2c0;
    metadata = '0;
    wait (core_checking);
    forever begin
      @(posedge core_clk);
      accepted = resolve_valid === 1'b1 && resolve_ready === 1'b1;
      if (accepted) resolves++;
      if (response_valid === 1'b1) begin
        responses++;
        if (!unknown(response_metadata)) begin
          metadata = response_metadata;
          have_metadata = 1'b1;
        end
      end
      if (resolve_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycle;
        $display("reset_xprop: resolve_ready high at %.3f ns, core cycle %0d after the release", $realtime, core_cycle);
        $fflush();
      end
      if (request_valid) requests++;

      @(negedge core_clk);
      core_cycle++;
      request_valid = core_cycle % 4 != 3;
      if ($random(seed) % 8 == 0) begin
        block = {$random(seed), $random(seed)};
      end else begin
        block = block + 1;
      end
      request_address = {block, 5'b0};
      request_kind = $random(seed);
      if (accepted) begin
        resolve_valid = 1'b0;
      end
      since_resolve++;
      if (!resolve_valid && have_metadata && since_resolve >= RESOLVE_INTERVAL) begin
        resolve_valid = 1'b1;
        resolve_data = {25'd0, 2'($random(seed)), 1'($random(seed) % 4 == 0), 1'($random(seed)),
                        3'($random(seed)), metadata};
        since_resolve = 0;
      end
    end
  end

  // Send ring packets: settings, status, a snapshot and the counters
  initial begin
    logic [43:0] packets [12];
    packets[0]  = {NODE, 1'b1, 1'b0, 6'h00, 32'h0000_001f};
    packets[1]  = {NODE, 1'b1, 1'b0, 6'h01, 32'd24};
    packets[2]  = {NODE, 1'b0, 1'b0, 6'h02, 32'd0};
    packets[3]  = {4'd3, 1'b0, 1'b0, 6'h00, 32'hdead_beef};
    packets[4]  = {NODE, 1'b1, 1'b0, 6'h03, 32'd1};
    packets[5]  = {NODE, 1'b0, 1'b0, 6'h00, 32'd0};
    packets[6]  = {NODE, 1'b0, 1'b0, 6'h01, 32'd0};
    packets[7]  = {NODE, 1'b0, 1'b0, 6'h02, 32'd0};
    packets[8]  = {NODE, 1'b0, 1'b0, 6'h04, 32'd0};
    packets[9]  = {NODE, 1'b0, 1'b0, 6'h05, 32'd0};
    packets[10] = {NODE, 1'b0, 1'b0, 6'h07, 32'd0};
    packets[11] = {NODE, 1'b0, 1'b0, 6'h2a, 32'd0};
    wait (ring_checking);
    for (int index = 0; ; index++) begin
      @(negedge ring_clk);
      ring_in_valid = index % 2 == 0;
      ring_in_data = packets[(index / 2) % 12];
      if (ring_in_valid) packets_sent++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) packets_back++;
  end

  // End the run and give the result
  initial begin
    wait (core_checking && ring_checking);
    wait (core_cycle >= RUN_CYCLES);
    @(negedge core_clk);
    $display("reset_xprop: %0d core cycles after the release, %0d requests, %0d responses, %0d resolves taken",
             core_cycle, requests, responses, resolves);
    $display("reset_xprop: %0d ring packets sent, %0d out", packets_sent, packets_back);
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        $display("reset_xprop: %s unknown from %.3f to %.3f ns", watched_name(index), first_unknown[index],
                 last_unknown[index]);
      end
    end
    if (unknowns == 0 && macro_unknowns == 0 && responses > 0 && resolves > 0 && packets_back > 0 && ready_cycle >= 0) begin
      $display("reset_xprop: bench PASS");
    end else if (unknowns != 0 || macro_unknowns != 0) begin
      $display("reset_xprop: bench FAIL, unknown values on %0d outputs and %0d SRAM controls", outputs_unknown(), macro_unknowns);
    end else begin
      $display("reset_xprop: bench FAIL, the run did not reach the traffic it should cover");
    end
    $finish(0);
  end

endmodule
