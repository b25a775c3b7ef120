// Reset synchronizer

module reset_synchronizer (
  input  logic clock,
  input  logic reset_pin_n,
  output logic early_reset_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // Clear the first two stages asynchronously, release them in step
  always_ff @(posedge clock or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Delay by two plain flops so that assertion also reaches the logic on an edge
  always_ff @(posedge clock) begin
    third_stage <= second_stage;
    reset_n     <= third_stage;
  end

  // Gate the handshake outputs one edge ahead of the logic behind them
  assign early_reset_n = third_stage;

endmodule
