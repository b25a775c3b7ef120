// Local counter banks

module local_counters (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        sum_clock,
  input  logic        train_select_clock,
  input  logic        write_clock,
  input  logic [63:0] read_history,
  output logic [7:0]  sum_direction,
  input  logic [2:0]  sum_slot,
  input  logic [7:0]  sum_entry,
  input  logic [2:0]  select_slot,
  input  logic [7:0]  select_entry,
  input  logic        select_outcome,
  input  logic        write_enable,
  input  logic [7:0]  write_slot,
  input  logic        sweep_write,
  input  logic [7:0]  sweep_row
);

  // Move a 2-bit counter one step, saturating
  function automatic logic [1:0] step_counter(input logic [1:0] counter, input logic up);
    if (up) begin
      return (counter == 2'd3) ? 2'd3 : counter + 2'd1;
    end
    return (counter == 2'd0) ? 2'd0 : counter - 2'd1;
  endfunction

  // Training write registers and the copy of the last write
  logic [7:0] write_entry;
  logic [1:0] write_value;
  logic [7:0] landing_slot;
  logic [7:0] landing_entry;
  logic [1:0] landing_value;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      landing_slot <= 8'd0;
    end else begin
      landing_slot <= {8{write_enable}} & write_slot;
    end
    landing_entry <= write_entry;
    landing_value <= write_value;
  end

  // Decode the entry written in every open bank
  logic [7:0]   entry_address;
  logic [1:0]   entry_value;
  logic [255:0] entry_select;

  assign entry_address = sweep_write ? sweep_row : write_entry;
  assign entry_value = sweep_write ? 2'd1 : write_value;
  assign entry_select = 256'd1 << entry_address;

  logic [15:0] sum_counter;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       bank_write;
    logic       bank_clock;
    logic [1:0] counter [256];
    logic [15:0][1:0] read_candidate;
    logic [15:0][1:0] sum_candidate;
    logic [3:0] sum_high;

    // Open the bank only on its own writes, since the counters have no reset
    assign bank_write = sweep_write | (write_enable & write_slot[b]);

    clock_gate u_bank_gate (
      .clock       (clock),
      .enable      (bank_write),
      .test_enable (scan_enable),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      for (int e = 0; e < 256; e++) begin
        if (entry_select[e]) begin
          counter[e] <= entry_value;
        end
      end
    end

    // Select sixteen candidates by the low history bits in the read cycle
    always_comb begin
      for (int g = 0; g < 16; g++) begin
        read_candidate[g] = counter[{4'(g), read_history[8*b +: 4]}];
      end
    end

    always_ff @(posedge sum_clock) begin
      sum_candidate <= read_candidate;
      sum_high      <= read_history[8*b+4 +: 4];
    end

    // Finish the selection by the high history bits in the sum cycle
    assign sum_counter[2*b +: 2] = sum_candidate[sum_high];
    assign sum_direction[b] = sum_counter[2*b+1];
  end

  // Take the counters of the two trainings ahead that wrote after this training's read
  // The write registers hold the training two ahead, the landing copy the one three ahead.
  logic       sum_write_hit;
  logic       sum_landing_hit;
  logic [1:0] sum_value;
  logic [1:0] select_counter;

  assign sum_write_hit = write_enable && write_slot[sum_slot] && write_entry == sum_entry;
  assign sum_landing_hit = landing_slot[sum_slot] && landing_entry == sum_entry;
  assign sum_value = sum_write_hit ? write_value :
                     sum_landing_hit ? landing_value : sum_counter[2*sum_slot +: 2];

  always_ff @(posedge train_select_clock) begin
    select_counter <= sum_value;
  end

  // Take the counter of the training one ahead, then step toward the outcome
  logic       select_write_hit;
  logic [1:0] select_value;

  assign select_write_hit = write_enable && write_slot[select_slot] && write_entry == select_entry;
  assign select_value = step_counter(select_write_hit ? write_value : select_counter, select_outcome);

  always_ff @(posedge write_clock) begin
    write_entry <= select_entry;
    write_value <= select_value;
  end

endmodule
