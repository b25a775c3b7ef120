// Training control

module training_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        early_reset_n,
  input  logic        index_valid,
  input  logic        head_valid,
  input  logic [2:0]  head_slot,
  input  logic        head_taken,
  input  logic [15:0] head_directions,
  input  logic        training_enable,
  input  logic [9:0]  threshold,
  input  logic [11:0] select_sum_kept,
  input  logic [11:0] select_sum_moved,
  output logic        pop,
  output logic        train_issue,
  output logic        read_train,
  output logic        sum_train,
  output logic        select_train,
  output logic [2:0]  read_slot,
  output logic [2:0]  sum_slot,
  output logic [2:0]  select_slot,
  output logic        read_sum_match,
  output logic        read_select_match,
  output logic [7:0]  read_weight_slot,
  output logic        sum_weight_forward,
  output logic        select_weight_forward,
  output logic        sum_outcome,
  output logic        select_outcome,
  output logic        select_chooser_up,
  output logic        weight_write,
  output logic        table_write,
  output logic        chooser_write,
  output logic [7:0]  write_slot,
  output logic        training_event,
  output logic        sweep_write,
  output logic [7:0]  sweep_row,
  output logic        core_running,
  output logic        accept_enable
);

  // Sweep every row and counter after reset, then run
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_row    <= 8'd0;
      core_running <= 1'b0;
    end else if (!core_running) begin
      sweep_row    <= sweep_row + 8'd1;
      core_running <= sweep_row == 8'd255;
    end
  end

  // Register the sweep enable for the next cycle
  // The early reset is the internal reset one cycle ahead, so this flop equals reset_n & ~core_running
  // without putting the heavily loaded reset net in front of the counter and row write decode.
  always_ff @(posedge clock) begin
    sweep_write <= early_reset_n & ~(reset_n & (core_running | sweep_row == 8'd255));
  end

  // Open the queue in the last sweep cycle, so that its ready flop rises with core_running
  assign accept_enable = core_running | (sweep_row == 8'd255);

  // Issue the head in every cycle that indexes no request
  assign pop = head_valid & ~index_valid & core_running;
  assign train_issue = pop & training_enable;

  // Track trainings through the stages
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_train   <= 1'b0;
      sum_train    <= 1'b0;
      select_train <= 1'b0;
    end else begin
      read_train   <= train_issue;
      sum_train    <= read_train;
      select_train <= sum_train;
    end
  end

  // Carry the slot, the outcome and the chooser decision from the recorded directions
  logic head_gshare;
  logic head_local;
  logic read_outcome;
  logic read_chooser_move;
  logic read_chooser_up;
  logic sum_chooser_move;
  logic sum_chooser_up;
  logic select_chooser_move;

  assign head_local = head_directions[{1'b0, head_slot}];
  assign head_gshare = head_directions[{1'b1, head_slot}];

  always_ff @(posedge clock) begin
    read_slot           <= head_slot;
    read_outcome        <= head_taken;
    read_chooser_move   <= head_gshare != head_local;
    read_chooser_up     <= head_gshare == head_taken;
    sum_slot            <= read_slot;
    sum_outcome         <= read_outcome;
    sum_chooser_move    <= read_chooser_move;
    sum_chooser_up      <= read_chooser_up;
    select_slot         <= sum_slot;
    select_outcome      <= sum_outcome;
    select_chooser_move <= sum_chooser_move;
    select_chooser_up   <= sum_chooser_up;
  end

  // Decide the perceptron update from the corrected sums
  // The two sums differ by the steps of the training one ahead, whose update is select_weight_forward
  // in this cycle. Both are compared with the threshold and the decision is picked last, so the
  // correction adds one mux level to this stage.
  // A negative sum is compared by its complement, as in the select stage
  function automatic logic update_needed(input logic [11:0] sum, input logic outcome, input logic [9:0] limit);
    logic [10:0] magnitude;
    logic        above;

    magnitude = sum[11] ? ~sum[10:0] : sum[10:0];
    above = sum[11] ? magnitude >= {1'b0, limit} : magnitude > {1'b0, limit};
    return (sum[11] == outcome) || !above;
  endfunction

  logic update_kept;
  logic update_moved;
  logic update;

  assign update_kept = update_needed(select_sum_kept, select_outcome, threshold);
  assign update_moved = update_needed(select_sum_moved, select_outcome, threshold);
  assign update = select_weight_forward ? update_moved : update_kept;
  assign training_event = select_train & update;

  // Match an issuing training's slot with the two trainings ahead of it, for its read stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_sum_match    <= 1'b0;
      read_select_match <= 1'b0;
    end else begin
      read_sum_match    <= train_issue & read_train & (head_slot == read_slot);
      read_select_match <= train_issue & sum_train & (head_slot == sum_slot);
    end
  end

  // Copy the weight write enable for the forwards into the read, sum and select stages
  // Each copy is qualified by a training in the stage it serves, so that the copies stay separate
  // registers and keep those selects off the heavily loaded weight_write and write_slot nets.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_weight_slot      <= 8'd0;
      sum_weight_forward    <= 1'b0;
      select_weight_forward <= 1'b0;
    end else begin
      read_weight_slot      <= {8{train_issue & select_train & update}} & (8'd1 << select_slot);
      sum_weight_forward    <= read_train & select_train & update;
      select_weight_forward <= sum_train & select_train & update;
    end
  end

  // Enable the table writes for the cycle after the decision
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      weight_write  <= 1'b0;
      table_write   <= 1'b0;
      chooser_write <= 1'b0;
    end else begin
      weight_write  <= select_train & update;
      table_write   <= select_train;
      chooser_write <= select_train & select_chooser_move;
    end
  end

  // Decode the slot for the byte masks
  always_ff @(posedge clock) begin
    write_slot <= 8'd1 << select_slot;
  end

  // Check that no training starts before the sweep ends or from an empty queue
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(pop && !head_valid));
      assert (!(pop && !core_running));
      assert (!(train_issue && index_valid));
      assert (sweep_write == !core_running);
    end
  end

endmodule
