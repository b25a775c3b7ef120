// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN_BITS = 32;
  localparam int PAIR_BITS = 64;
  localparam int WALK_BITS = 64;
  localparam time PERIOD = 10ns;

  // Longest chain the history arrays can hold, set by the script
  parameter int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + MARGIN_BITS + PAIR_BITS + WALK_BITS;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire          response_valid;
  wire  [7:0]   response_taken;
  wire  [7:0]   response_confident;
  wire  [159:0] response_metadata;
  wire          resolve_ready;
  wire          ring_out_valid;
  wire  [43:0]  ring_out_data;

  predictor dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .request_valid      (1'b0),
    .request_address    (48'd0),
    .request_kind       (2'd0),
    .response_valid     (response_valid),
    .response_taken     (response_taken),
    .response_confident (response_confident),
    .response_metadata  (response_metadata),
    .resolve_valid      (1'b0),
    .resolve_data       (192'd0),
    .resolve_ready      (resolve_ready),
    .ring_in_valid      (1'b0),
    .ring_in_data       (44'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int length [CHAINS];
  int stream_bits [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int total_cycles;
  int seed;
  int failed;

  // Fill a chain's stream: random bits through the whole chain and beyond,
  // then 0011 repeated, then a single one walking through zeros
  task automatic fill_stream(input int chain);
    int cycle;
    int random_bits;
    random_bits = length[chain] + MARGIN_BITS;
    stream_bits[chain] = random_bits + PAIR_BITS + WALK_BITS;
    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      if (cycle < random_bits) begin
        sent[chain][cycle] = $random(seed) & 1;
      end else if (cycle < random_bits + PAIR_BITS) begin
        sent[chain][cycle] = ((cycle - random_bits) % 4) >= 2;
      end else if (cycle < stream_bits[chain]) begin
        sent[chain][cycle] = (cycle - random_bits - PAIR_BITS) == WALK_BITS / 2;
      end else begin
        sent[chain][cycle] = 1'b0;
      end
    end
  endtask

  function automatic string pattern_name(input int chain, input int cycle);
    if (cycle < length[chain] + MARGIN_BITS) begin
      return "random";
    end else if (cycle < length[chain] + MARGIN_BITS + PAIR_BITS) begin
      return "0011";
    end
    return "walking one";
  endfunction

  // Read the chain lengths
  initial begin
    string name;
    int value;
    failed = 0;
    total_cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("scan_shift: chain %0d has no length", chain);
        $display("scan_shift: bench FAIL");
        $finish(0);
      end
      length[chain] = value;
      if (length[chain] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d is longer than the bench allows (%0d)", chain, MAX_LENGTH);
        $display("scan_shift: bench FAIL");
        $finish(0);
      end
      fill_stream(chain);
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] + stream_bits[chain] > total_cycles) begin
        total_cycles = length[chain] + stream_bits[chain];
      end
    end
  end

  // Run both clocks at the shift period and in phase
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // Shift and compare
  // The output is sampled and the next input driven at the falling edge, so
  // bit N of a chain's stream must come out in the cycle N + LENGTH, inverted
  // once for each flop because the scan flops pass QN on.
  initial begin
    logic expected;
    #1;
    $display("scan_shift: shifting %0d cycles at %0d ns", total_cycles, PERIOD / 1ns);
    $fflush();
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == length[chain]) begin
          $display("scan_shift: chain %0d full after %0d cycles, checking scan_out[%0d]", chain, cycle, chain);
          $fflush();
        end
        if (cycle >= length[chain] && cycle < length[chain] + stream_bits[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_shift: chain %0d cycle %0d (%s bit %0d): scan_out %b, expected %b",
                       chain, cycle, pattern_name(chain, cycle - length[chain]),
                       cycle - length[chain], scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
          if (cycle == length[chain] + stream_bits[chain] - 1) begin
            $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d mismatches, %s",
                     chain, length[chain], checked[chain], mismatches[chain],
                     mismatches[chain] == 0 ? "pass" : "FAIL");
            $fflush();
            if (mismatches[chain] != 0) begin
              failed++;
            end
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end
    @(negedge core_clk);
    if (failed == 0) begin
      $display("scan_shift: bench PASS");
    end else begin
      $display("scan_shift: bench FAIL, %0d chains", failed);
    end
    $finish(0);
  end

endmodule
