// Register file model, 64 x 64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read the row as it was before this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 64; i++) begin
        if (wmask_in[i]) begin
          memory[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

endmodule
