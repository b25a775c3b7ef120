// Predictor index unit

module index_unit #(parameter int TABLES = 10) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                request_valid,
  input  logic [47:0]         request_address,
  input  logic [1:0]          request_kind,
  input  logic                restore_valid,
  input  logic [191:0]        restore_data,
  output logic                index_valid,
  output logic [7*TABLES-1:0] weight_index,
  output logic [6:0]          local_index,
  output logic [7:0]          gshare_index,
  output logic [7:0]          chooser_index,
  output logic [TABLES-1:0]   history_sign,
  output logic [143:0]        index_metadata
);

  // Reject table counts the metadata layout cannot hold
  if (TABLES < 6 || TABLES > 10) begin : tables_out_of_range
    tables_parameter_must_be_six_to_ten unsupported_tables ();
  end

  localparam logic [1:0] KIND_CALL = 2'b01;
  localparam logic [1:0] KIND_RETURN = 2'b10;

  // Request capture
  logic        captured_valid;
  logic [42:0] captured_block;
  logic [1:0]  captured_kind;

  always_ff @(posedge clock) begin
    captured_valid <= request_valid;
    captured_block <= request_address[47:5];
    captured_kind <= request_kind;
  end

  assign index_valid = captured_valid & reset_n;

  // Mark the inputs the index does not use
  logic unused_inputs;

  assign unused_inputs = ^{request_address[4:0], restore_data[191:167], restore_data[164], restore_data[162:144],
                          restore_data[84:77], restore_data[69:0]};

  // Index state
  logic [31:0] global_history;
  logic [15:0] path_history;
  logic [42:0] next_block;
  logic [3:0]  stack_pointer;
  logic [6:0]  stack_top;
  logic [15:0][6:0] stack_entry;
  logic        pending_direction;
  logic        pending_valid;

  // Address folds
  logic [6:0] address_fold7;
  logic [7:0] address_fold8;

  assign address_fold7 = captured_block[6:0] ^ captured_block[13:7] ^ captured_block[20:14];
  assign address_fold8 = captured_block[7:0] ^ captured_block[15:8] ^ captured_block[23:16];

  // Restore fields
  logic [31:0] restore_global;
  logic [15:0] restore_path;
  logic [3:0]  restore_pointer;
  logic [6:0]  restore_top;
  logic        restore_outcome;
  logic        restore_call;
  logic        restore_return;
  logic [6:0]  restore_signature;

  assign restore_global = restore_data[116:85];
  assign restore_path = restore_data[132:117];
  assign restore_pointer = restore_data[136:133];
  assign restore_top = restore_data[143:137];
  assign restore_outcome = restore_data[163];
  assign restore_call = restore_data[166:165] == KIND_CALL;
  assign restore_return = restore_data[166:165] == KIND_RETURN;
  assign restore_signature = restore_data[76:70];

  // Read the entry below the restored pointer
  // The array is rotated by one so that the restore pointer selects it directly, without a decrement in
  // front of the mux. This read lies on the index path when a restored return meets a request.
  logic [15:0][6:0] entry_below;
  logic [6:0] restore_below;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_below[i] = stack_entry[(i + 15) % 16];
    end
  end

  assign restore_below = entry_below[restore_pointer];

  // Apply the restore and the resolved call or return
  logic [31:0] restored_global;
  logic [15:0] restored_path;
  logic [3:0]  restored_pointer;
  logic [6:0]  restored_top;
  logic [15:0][6:0] restored_entry;

  assign restored_global = restore_valid ? restore_global : global_history;
  assign restored_path = restore_valid ? restore_path : path_history;

  always_comb begin
    restored_pointer = stack_pointer;
    restored_top = stack_top;
    if (restore_valid) begin
      restored_pointer = restore_pointer;
      restored_top = restore_top;
      if (restore_call) begin
        restored_pointer = restore_pointer + 4'd1;
        restored_top = restore_signature;
      end else if (restore_return) begin
        restored_pointer = restore_pointer - 4'd1;
        restored_top = restore_below;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      restored_entry[i] = stack_entry[i];
      if (restore_valid && restore_call && 4'(i) == restore_pointer + 4'd1) begin
        restored_entry[i] = restore_signature;
      end else if (restore_valid && 4'(i) == restore_pointer) begin
        restored_entry[i] = restore_top;
      end
    end
  end

  // Choose the direction bit of the previous block
  logic direction_known;
  logic known_direction;
  logic nonsequential;
  logic direction;

  assign direction_known = restore_valid | pending_valid;
  assign known_direction = restore_valid ? restore_outcome : pending_direction;
  assign nonsequential = captured_block != next_block;
  assign direction = direction_known ? known_direction : nonsequential;

  // Shift the histories
  logic [31:0] new_global;
  logic [15:0] new_path;

  assign new_global = {restored_global[30:0], direction};
  assign new_path = {restored_path[13:0], captured_block[1:0]};

  // Fold the path history
  logic [6:0] path_fold;

  assign path_fold = new_path[6:0] ^ new_path[13:7] ^ {5'b0, new_path[15:14]};

  // Fold the global history of each table
  // The direction bit is left out of the fold and joins last, because its compare is the latest input.
  // Tables 8 and 9 fold the whole history rotated left by 4 and 8 bits.
  logic [31:0] shifted_global;
  logic [6:0]  history_fold [TABLES];
  logic [6:0]  direction_term [TABLES];

  assign shifted_global = {restored_global[30:0], 1'b0};

  for (genvar t = 0; t < TABLES; t++) begin : table_fold
    localparam int LENGTH = (t < 8) ? 4 * t + 4 : 32;
    localparam int ROTATE = (t < 8) ? 0 : 4 * (t - 7);
    localparam int FIELDS = (LENGTH + 6) / 7;
    localparam int WIDTH = 7 * FIELDS;

    logic [WIDTH-1:0] history_bits;

    if (t < 8) begin : segment
      assign history_bits = WIDTH'(shifted_global[LENGTH-1:0]);
    end else begin : rotated
      assign history_bits = WIDTH'({shifted_global[31-ROTATE:0], shifted_global[31:32-ROTATE]});
    end

    assign direction_term[t] = 7'(direction) << (ROTATE % 7);

    for (genvar j = 0; j < 7; j++) begin : fold_bit
      logic [FIELDS-1:0] column;

      for (genvar field = 0; field < FIELDS; field++) begin : gather
        assign column[field] = history_bits[7*field+j];
      end

      assign history_fold[t][j] = ^column;
    end
  end

  // Form the indexes
  logic [6:0] common_fold;

  assign common_fold = address_fold7 ^ path_fold;

  for (genvar t = 0; t < TABLES; t++) begin : weight
    assign weight_index[7*t+6:7*t] = (common_fold ^ history_fold[t]) ^ (restored_top ^ direction_term[t]);
  end

  assign local_index = address_fold7;
  assign gshare_index = address_fold8 ^ new_global[7:0];
  assign chooser_index = address_fold8;
  assign history_sign = new_global[TABLES-1:0];

  // Record the metadata
  always_comb begin
    index_metadata = '0;
    index_metadata[7*TABLES-1:0] = weight_index;
    index_metadata[76:70] = local_index;
    index_metadata[84:77] = gshare_index;
    index_metadata[116:85] = new_global;
    index_metadata[132:117] = new_path;
    index_metadata[136:133] = restored_pointer;
    index_metadata[143:137] = restored_top;
  end

  // Apply the request's own call or return
  logic       request_push;
  logic       request_pop;
  logic [3:0] pushed_pointer;
  logic [3:0] popped_pointer;

  assign request_push = index_valid && captured_kind == KIND_CALL;
  assign request_pop = index_valid && captured_kind == KIND_RETURN;
  assign pushed_pointer = restored_pointer + 4'd1;
  assign popped_pointer = restored_pointer - 4'd1;

  // Update the state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      global_history <= '0;
      path_history <= '0;
      next_block <= 43'd1;
      stack_pointer <= '0;
      stack_top <= '0;
      for (int i = 0; i < 16; i++) begin
        stack_entry[i] <= '0;
      end
      pending_direction <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (index_valid) begin
        global_history <= new_global;
        path_history <= new_path;
        next_block <= captured_block + 43'd1;
      end else begin
        global_history <= restored_global;
        path_history <= restored_path;
      end

      if (request_push) begin
        stack_pointer <= pushed_pointer;
        stack_top <= address_fold7;
      end else if (request_pop) begin
        stack_pointer <= popped_pointer;
        stack_top <= restored_entry[popped_pointer];
      end else begin
        stack_pointer <= restored_pointer;
        stack_top <= restored_top;
      end

      for (int i = 0; i < 16; i++) begin
        if (request_push && 4'(i) == pushed_pointer) begin
          stack_entry[i] <= address_fold7;
        end else begin
          stack_entry[i] <= restored_entry[i];
        end
      end

      if (restore_valid) begin
        pending_direction <= restore_outcome;
      end

      if (index_valid) begin
        pending_valid <= 1'b0;
      end else if (restore_valid) begin
        pending_valid <= 1'b1;
      end
    end
  end

endmodule
