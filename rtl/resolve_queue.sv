// Resolve queue

module resolve_queue (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         early_reset_n,
  input  logic         scan_enable,
  input  logic         resolve_valid,
  input  logic [191:0] resolve_data,
  output logic         resolve_ready,
  input  logic         accept_enable,
  output logic         capture_valid,
  output logic [191:0] capture_data,
  output logic         restore_valid,
  output logic         head_valid,
  output logic [2:0]   head_slot,
  output logic         head_taken,
  output logic [159:0] head_metadata,
  input  logic         pop
);

  localparam int DEPTH      = 9;
  localparam int ENTRY_BITS = 115;

  logic                  captured_valid;
  logic                  ready_sampled;
  logic                  offer_held;
  logic                  ready_flop;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [3:0]            count;
  logic [4:0]            held_next;
  logic [ENTRY_BITS-1:0] capture_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [DEPTH-1:0]      entry_clock;
  logic [ENTRY_BITS-1:0] entry_data [DEPTH];

  // Capture the port
  always_ff @(posedge clock) begin
    captured_valid <= resolve_valid;
    capture_data   <= resolve_data;
    ready_sampled  <= resolve_ready;
  end

  assign resolve_ready = ready_flop & early_reset_n;
  assign capture_valid = captured_valid & ready_sampled;

  // Restore once, on the first edge that offers a mispredicted resolve
  // Fetch is redirected as soon as the branch resolves, so the restore cannot wait for a full queue to drain.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      offer_held <= 1'b0;
    end else begin
      offer_held <= captured_valid & ~capture_valid;
    end
  end

  assign restore_valid = captured_valid & capture_data[164] & reset_n & ~offer_held;

  // Count the resolves held after this cycle, plus one that may still arrive
  assign held_next = 5'(count) + 5'(capture_valid) + 5'(resolve_ready) - 5'(pop);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= accept_enable && held_next <= 5'd8;
    end
  end

  // Advance the one-hot pointers and the count
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 4'd0;
    end else begin
      if (capture_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 4'(capture_valid) - 4'(pop);
    end
  end

  // Store only the fields that training reads
  assign capture_entry = {capture_data[163], capture_data[162:160], capture_data[159:144], capture_data[94:0]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (capture_valid & write_select[i]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= capture_entry;
    end

    assign entry_data[i] = stored;
  end

  // Select the head entry
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry_data[i] & {ENTRY_BITS{read_select[i]}});
    end
  end

  assign head_valid    = count != 4'd0;
  assign head_taken    = head_entry[114];
  assign head_slot     = head_entry[113:111];
  assign head_metadata = {head_entry[110:95], 49'd0, head_entry[94:0]};

  // Check that no capture is lost and no empty queue is popped
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(capture_valid && !pop && count == 4'(DEPTH)));
      assert (!(pop && count == 4'd0));
    end
  end

endmodule
