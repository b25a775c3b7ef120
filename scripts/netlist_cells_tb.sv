// Sequential cell model testbench

`timescale 1ns/1ps

module netlist_cells_tb;

  localparam realtime SETTLE = 50ps;

  logic clock = 1'b0;
  logic data = 1'b0;
  logic scan_enable = 1'b0;
  logic scan_input = 1'b0;
  logic enable = 1'b0;
  logic reset_n = 1'b1;
  logic set_n = 1'b1;
  wire  [3:0] scan_output;
  wire  gated_clock;
  wire  sync_output;
  string models;
  int errors = 0;
  int cases = 0;

  SDFHx1_ASAP7_75t_R u_scan_1 (.QN(scan_output[0]), .D(data), .SE(scan_enable), .SI(scan_input), .CLK(clock));
  SDFHx2_ASAP7_75t_R u_scan_2 (.QN(scan_output[1]), .D(data), .SE(scan_enable), .SI(scan_input), .CLK(clock));
  SDFHx3_ASAP7_75t_R u_scan_3 (.QN(scan_output[2]), .D(data), .SE(scan_enable), .SI(scan_input), .CLK(clock));
  SDFHx4_ASAP7_75t_R u_scan_4 (.QN(scan_output[3]), .D(data), .SE(scan_enable), .SI(scan_input), .CLK(clock));
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clock), .ENA(enable), .SE(scan_enable), .CLK(clock));
  DFFASRHQNx1_ASAP7_75t_R u_sync (.QN(sync_output), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clock));

  // Liberty functions, defined by the script from the kit's Liberty file
  function automatic logic scan_next(input logic D, input logic SE, input logic SI);
    return `SCAN_NEXT;
  endfunction

  function automatic logic scan_output_of(input logic IQN);
    return `SCAN_OUTPUT;
  endfunction

  function automatic logic sync_next(input logic D);
    return `SYNC_NEXT;
  endfunction

  function automatic logic sync_clear(input logic SETN);
    return `SYNC_CLEAR;
  endfunction

  function automatic logic sync_preset(input logic RESETN);
    return `SYNC_PRESET;
  endfunction

  function automatic logic gate_open(input logic ENA, input logic SE);
    return `GATE_OPEN;
  endfunction

  function automatic logic gate_output(input logic CLK, input logic IQ);
    return `GATE_OUTPUT;
  endfunction

  task automatic expect_value(input string what, input logic actual, input logic expected);
    cases++;
    if (actual !== expected) begin
      errors++;
      $display("netlist_cells: %s %s gives %b, expected %b", models, what, actual, expected);
    end
  endtask

  initial begin
    logic [2:0] inputs;
    logic [1:0] gate_inputs;
    logic latched;
    if (!$value$plusargs("models=%s", models)) begin
      models = "unnamed";
    end

    // Check that the Liberty functions are an inverting scan flop and a
    // latched OR of both enables
    for (int value = 0; value < 8; value++) begin
      inputs = value;
      expect_value($sformatf("Liberty SDFH QN for D SE SI %b", inputs),
                   scan_output_of(scan_next(inputs[2], inputs[1], inputs[0])),
                   ~(inputs[1] ? inputs[0] : inputs[2]));
    end
    for (int value = 0; value < 4; value++) begin
      gate_inputs = value;
      expect_value($sformatf("Liberty ICG for ENA SE %b", gate_inputs),
                   gate_output(1'b1, gate_open(gate_inputs[1], gate_inputs[0])),
                   gate_inputs[1] | gate_inputs[0]);
    end

    // Clock the scan flops for every input, then change the inputs while
    // the clock is high and after it falls
    for (int value = 0; value < 8; value++) begin
      inputs = value;
      {data, scan_enable, scan_input} = inputs;
      #(SETTLE);
      clock = 1'b1;
      #(SETTLE);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        expect_value($sformatf("SDFHx%0d QN after D SE SI %b", bit_index + 1, inputs), scan_output[bit_index],
                     scan_output_of(scan_next(inputs[2], inputs[1], inputs[0])));
      end
      {data, scan_enable, scan_input} = ~inputs;
      #(SETTLE);
      clock = 1'b0;
      #(SETTLE);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        expect_value($sformatf("SDFHx%0d QN held after D SE SI %b", bit_index + 1, inputs), scan_output[bit_index],
                     scan_output_of(scan_next(inputs[2], inputs[1], inputs[0])));
      end
    end

    // Latch the enables while the clock is low, then change them while it is high
    for (int value = 0; value < 4; value++) begin
      gate_inputs = value;
      {enable, scan_enable} = gate_inputs;
      #(SETTLE);
      expect_value($sformatf("ICGx1 GCLK with the clock low, ENA SE %b", gate_inputs), gated_clock, 1'b0);
      latched = gate_open(gate_inputs[1], gate_inputs[0]);
      clock = 1'b1;
      #(SETTLE);
      expect_value($sformatf("ICGx1 GCLK after ENA SE %b", gate_inputs), gated_clock, gate_output(1'b1, latched));
      for (int other = 0; other < 4; other++) begin
        {enable, scan_enable} = other;
        #(SETTLE);
        expect_value($sformatf("ICGx1 GCLK held from ENA SE %b at %b", gate_inputs, other[1:0]), gated_clock,
                     gate_output(1'b1, latched));
      end
      {enable, scan_enable} = gate_inputs;
      #(SETTLE);
      clock = 1'b0;
      #(SETTLE);
    end

    // Clock the synchronizer flop, then preset and clear it
    for (int value = 0; value < 2; value++) begin
      data = value;
      #(SETTLE);
      clock = 1'b1;
      #(SETTLE);
      expect_value($sformatf("DFFASRHQNx1 QN after D %0d", value), sync_output, sync_next(data));
      clock = 1'b0;
      #(SETTLE);
    end
    reset_n = 1'b0;
    #(SETTLE);
    expect_value("DFFASRHQNx1 QN with RESETN low", sync_output, sync_preset(1'b0) ? 1'b1 : 1'bx);
    data = 1'b1;
    clock = 1'b1;
    #(SETTLE);
    expect_value("DFFASRHQNx1 QN with RESETN low and a clock", sync_output, 1'b1);
    clock = 1'b0;
    reset_n = 1'b1;
    #(SETTLE);
    expect_value("DFFASRHQNx1 QN held after RESETN rises", sync_output, 1'b1);
    set_n = 1'b0;
    #(SETTLE);
    expect_value("DFFASRHQNx1 QN with SETN low", sync_output, sync_clear(1'b0) ? 1'b0 : 1'bx);
    reset_n = 1'b0;
    #(SETTLE);
    expect_value("DFFASRHQNx1 QN with both low", sync_output, `SYNC_BOTH);
    reset_n = 1'b1;
    set_n = 1'b1;
    data = 1'b0;
    #(SETTLE);
    clock = 1'b1;
    #(SETTLE);
    expect_value("DFFASRHQNx1 QN clocked after release", sync_output, sync_next(1'b0));

    if (errors == 0) begin
      $display("netlist_cells: %s models follow the Liberty functions in %0d cases", models, cases);
      $display("netlist_cells: %s models PASS", models);
    end else begin
      $display("netlist_cells: %s models FAIL, %0d of %0d cases", models, errors, cases);
    end
    $finish(0);
  end

endmodule
