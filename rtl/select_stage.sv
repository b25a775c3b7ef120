// Select stage and response registers

module select_stage (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         select_request,
  input  logic         select_sweep,
  input  logic [95:0]  select_sum,
  input  logic [7:0]   select_chooser,
  input  logic [159:0] select_metadata,
  input  logic         perceptron_enable,
  input  logic         gshare_enable,
  input  logic         local_enable,
  input  logic [9:0]   threshold,
  output logic         response_valid,
  output logic [7:0]   response_taken,
  output logic [7:0]   response_confident,
  output logic [159:0] response_metadata
);

  // Compare each slot sum with the threshold on both sides of zero
  // A negative sum y is below -THRESHOLD exactly when its complement -y-1 is at least THRESHOLD, so
  // both sides are unsigned compares, picked by the sign.
  logic [7:0] above_threshold;
  logic [7:0] perceptron_taken;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [10:0] magnitude;

    assign magnitude = select_sum[12*s+11] ? ~select_sum[12*s +: 11] : select_sum[12*s +: 11];
    assign above_threshold[s] = select_sum[12*s+11] ? magnitude >= {1'b0, threshold} : magnitude > {1'b0, threshold};
    assign perceptron_taken[s] = ~select_sum[12*s+11];
  end

  // Fall back to the component that the chooser picks, or to the other one when it is disabled
  logic [7:0] local_direction;
  logic [7:0] gshare_direction;
  logic [7:0] pick_gshare;
  logic [7:0] pick_local;
  logic [7:0] fallback_taken;
  logic [7:0] confident;
  logic [7:0] taken;

  assign local_direction = select_metadata[151:144];
  assign gshare_direction = select_metadata[159:152];
  assign pick_gshare = {8{gshare_enable}} & (select_chooser | {8{~local_enable}});
  assign pick_local = {8{local_enable}} & (~select_chooser | {8{~gshare_enable}});
  assign fallback_taken = (pick_gshare & gshare_direction) | (pick_local & local_direction);

  // Take the perceptron sign where it is confident
  // Sweep responses need no forcing of taken, because their direction fields are already zero.
  assign confident = {8{perceptron_enable & ~select_sweep}} & above_threshold;
  assign taken = (confident & perceptron_taken) | (~confident & fallback_taken);

  // Response registers
  logic response_clock;
  logic response_load;

  assign response_load = select_request | ~reset_n;

  clock_gate u_response_gate (
    .clock       (clock),
    .enable      (response_load),
    .test_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= select_request;
    end
  end

  always_ff @(posedge response_clock) begin
    if (!reset_n) begin
      response_taken     <= 8'd0;
      response_confident <= 8'd0;
      response_metadata  <= 160'd0;
    end else begin
      response_taken     <= taken;
      response_confident <= confident;
      response_metadata  <= select_metadata;
    end
  end

endmodule
