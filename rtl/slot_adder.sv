// Slot adder tree

module slot_adder #(
  parameter int TABLES = 10
) (
  input  logic                sum_clock,
  input  logic                select_clock,
  input  logic [8*TABLES-1:0] read_term,
  input  logic [3:0]          sum_correction,
  output logic [11:0]         select_sum
);

  localparam int PAIRS = (TABLES + 1) / 2;

  logic [PAIRS-1:0][8:0] read_pair;
  logic [PAIRS-1:0][8:0] sum_pair;

  // Add the facing tables of each pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [8:0] even_term;

    assign even_term = {read_term[16*p+7], read_term[16*p +: 8]};

    if (2 * p + 1 < TABLES) begin : g_both
      logic [8:0] odd_term;

      assign odd_term = {read_term[16*p+15], read_term[16*p+8 +: 8]};
      assign read_pair[p] = even_term + odd_term;
    end else begin : g_even
      assign read_pair[p] = even_term;
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_pair <= read_pair;
  end

  // Add the pair sums and one for each inverted table
  logic [PAIRS-1:0][11:0] sum_wide;
  logic [11:0]            sum_total;

  for (genvar p = 0; p < PAIRS; p++) begin : g_extend
    assign sum_wide[p] = {{3{sum_pair[p][8]}}, sum_pair[p]};
  end

  always_comb begin
    sum_total = {8'd0, sum_correction};
    for (int p = 0; p < PAIRS; p++) begin
      sum_total = sum_total + sum_wide[p];
    end
  end

  always_ff @(posedge select_clock) begin
    select_sum <= sum_total;
  end

endmodule
