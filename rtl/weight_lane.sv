// Weight table lane

module weight_lane (
  input  logic        clock,
  input  logic        train_sum_clock,
  input  logic        train_select_clock,
  input  logic        write_clock,
  input  logic        landing_clock,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        issue,
  input  logic [6:0]  issue_row,
  input  logic [6:0]  read_row,
  input  logic        read_sign,
  input  logic [2:0]  read_slot,
  input  logic [7:0]  read_landing_slot,
  input  logic [7:0]  read_write_slot,
  input  logic        read_sum_match,
  input  logic        read_select_match,
  output logic [63:0] read_term,
  output logic [7:0]  read_train_term,
  output logic [1:0]  read_kept_step,
  output logic [1:0]  read_moved_kept_step,
  output logic [1:0]  read_moved_forward_step,
  input  logic [6:0]  sum_row,
  input  logic        sum_step_up,
  input  logic [6:0]  select_row,
  input  logic        select_step_up,
  input  logic        sum_forward,
  input  logic        select_forward,
  input  logic        write_enable,
  input  logic [63:0] write_mask,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row
);

  // Write registers and the copy of the last write
  logic [6:0] write_row;
  logic [7:0] write_weight;
  logic [6:0] landing_row;
  logic [7:0] landing_weight;

  always_ff @(posedge landing_clock) begin
    landing_row    <= write_row;
    landing_weight <= write_weight;
  end

  // Drive the write port from the training registers, or clear the row during the sweep
  logic [63:0] read_data;
  logic        macro_write;
  logic [6:0]  macro_row;
  logic [63:0] macro_data;

  assign macro_write = write_enable | sweep_write;
  assign macro_row = sweep_write ? sweep_row : write_row;
  assign macro_data = sweep_write ? 64'd0 : {8{write_weight}};

  sram_128x64 u_sram (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (macro_write),
    .write_address (macro_row),
    .write_data    (macro_data),
    .write_mask    (write_mask)
  );

  // Compare an issuing training's row with the three trainings ahead of it
  // The rows come from registers in the index cycle, so the read stage starts from the match bits. The
  // trainings now in the read, sum and select stages are in the sum stage, the select stage and the
  // write registers during this training's read.
  logic read_sum_row_hit;
  logic read_select_row_hit;
  logic read_write_row_hit;

  always_ff @(posedge clock) begin
    read_sum_row_hit    <= issue && read_row == issue_row;
    read_select_row_hit <= issue && sum_row == issue_row;
    read_write_row_hit  <= issue && select_row == issue_row;
  end

  // Forward the landing write, and for a training also the write registers
  // Both sources are flops and the landing compare runs beside the macro access, so only the final
  // two-input mux follows the macro data.
  logic        landing_hit;
  logic [7:0]  landing_slot;
  logic [7:0]  write_slot;
  logic [63:0] read_weights;

  assign landing_hit = landing_row == read_row;
  assign landing_slot = {8{landing_hit}} & read_landing_slot;
  assign write_slot = {8{read_write_row_hit}} & read_write_slot;

  // Invert the weights of a table whose history bit is 0
  // The slot adders add one for each inverted table, which completes the negation. The forwarded bytes
  // are inverted before the mux, so the late selects pass one mux only.
  logic [7:0] invert;

  assign invert = {8{~read_sign}};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] forward_weight;
      logic       forward;

      forward_weight = write_slot[b] ? write_weight : landing_weight;
      forward = write_slot[b] || landing_slot[b];
      read_weights[8*b +: 8] = forward ? forward_weight : read_data[8*b +: 8];
      read_term[8*b +: 8] = forward ? forward_weight ^ invert : read_data[8*b +: 8] ^ invert;
    end
  end

  // Match the reader with the two trainings ahead on this row and slot
  logic read_select_hit;
  logic read_sum_hit;

  assign read_select_hit = read_select_match && read_select_row_hit;
  assign read_sum_hit = read_sum_match && read_sum_row_hit;

  // Select the trained weight, for the training's own pair sums and the read-modify-write
  logic [7:0] read_weight;

  assign read_weight = read_weights[8*read_slot +: 8];
  assign read_train_term = read_weight ^ invert;

  // Carry the trained weight and the matches
  logic [7:0] sum_weight;
  logic       sum_kept_hit;
  logic       sum_moved_hit;

  always_ff @(posedge train_sum_clock) begin
    sum_weight    <= read_weight;
    sum_kept_hit  <= read_select_hit;
    sum_moved_hit <= read_sum_hit;
  end

  // Take the weight of the training one ahead from the write registers
  logic       select_match;
  logic       select_open_forward;
  logic       select_open_kept;
  logic [7:0] select_weight;
  logic       decide_forward;
  logic [7:0] decide_weight;
  logic       decide_open;

  assign decide_forward = select_match && select_forward;
  assign decide_weight = decide_forward ? write_weight : select_weight;
  assign decide_open = decide_forward ? select_open_forward : select_open_kept;

  // Step the weight, held within -127 and +127
  logic [7:0] stepped_weight;

  assign stepped_weight = !decide_open ? decide_weight :
                          select_step_up ? decide_weight + 8'd1 : decide_weight - 8'd1;

  // Test the limit a stage early, for both sources of the decision weight
  // The decision weight is the new weight of the training one ahead if that one updates on this row,
  // else the carried weight. The new weight is tested by compares on the weight it steps from, so the
  // test needs no incrementer.
  logic [7:0] select_next_weight;
  logic [7:0] sum_limit;
  logic       sum_open_kept;
  logic       sum_open_forward;
  logic       lands_on_limit;

  assign select_next_weight = (sum_kept_hit && sum_forward) ? write_weight : sum_weight;
  assign sum_limit = sum_step_up ? 8'h7f : 8'h81;
  assign lands_on_limit = !decide_open ? decide_weight == sum_limit :
                          select_step_up ? decide_weight == sum_limit - 8'd1 : decide_weight == sum_limit + 8'd1;
  assign sum_open_kept = select_next_weight != sum_limit;
  assign sum_open_forward = !lands_on_limit;

  always_ff @(posedge train_select_clock) begin
    select_weight       <= select_next_weight;
    select_match        <= sum_moved_hit;
    select_open_forward <= sum_open_forward;
    select_open_kept    <= sum_open_kept;
  end

  // Load the write registers
  always_ff @(posedge write_clock) begin
    write_row    <= select_row;
    write_weight <= stepped_weight;
  end

  // Report the steps of the two trainings ahead to the reader
  // Bit 1 is a step that raises the reader's sum, bit 0 one that lowers it. The training two ahead
  // decides now, and its step counts only if it updates. The training one ahead decides next cycle from
  // a weight that depends on that update, so its step is given for both cases, and the sum stage picks.
  logic read_kept;
  logic read_moved_kept;
  logic read_moved_forward;
  logic read_kept_up;
  logic read_moved_up;

  assign read_kept = read_select_hit && decide_open;
  assign read_moved_kept = read_sum_hit && sum_open_kept;
  assign read_moved_forward = read_sum_hit && (sum_moved_hit ? sum_open_forward : sum_open_kept);
  assign read_kept_up = select_step_up == read_sign;
  assign read_moved_up = sum_step_up == read_sign;
  assign read_kept_step = {read_kept && read_kept_up, read_kept && !read_kept_up};
  assign read_moved_kept_step = {read_moved_kept && read_moved_up, read_moved_kept && !read_moved_up};
  assign read_moved_forward_step = {read_moved_forward && read_moved_up, read_moved_forward && !read_moved_up};

endmodule
