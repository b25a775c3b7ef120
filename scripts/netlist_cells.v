// Sequential cells for netlist simulation

`timescale 1ns/1ps

// Scan flop state IQN on a rising clock
// The kit's models change QN in the same time step as the clock edge, so in
// a zero-delay simulation a flop two buffers further down the clock tree
// than the flop before it in the chain takes that flop's new value, and the
// chain loses a bit. The kit's timing-check gates also more than double the
// run time of a shift. This primitive holds the Liberty next state
// (!D * !SE) + (!D * !SI) + (SE * !SI) alone, and the cells below give QN a
// 10 ps delay. An edge from or to an unknown clock keeps the state only
// where it equals the next state.
primitive netlist_scan_state (IQN, CLK, D, SE, SI);
  output IQN;
  reg IQN;
  input CLK, D, SE, SI;
  table
  // CLK   D SE SI : IQN : next
    (01)   0  0  ?  :  ?  :  1;
    (01)   1  0  ?  :  ?  :  0;
    (01)   ?  1  0  :  ?  :  1;
    (01)   ?  1  1  :  ?  :  0;
    (01)   0  x  0  :  ?  :  1;
    (01)   1  x  1  :  ?  :  0;
    (0x)   0  0  ?  :  1  :  1;
    (0x)   1  0  ?  :  0  :  0;
    (0x)   ?  1  0  :  1  :  1;
    (0x)   ?  1  1  :  0  :  0;
    (0x)   0  x  0  :  1  :  1;
    (0x)   1  x  1  :  0  :  0;
    (x1)   0  0  ?  :  1  :  1;
    (x1)   1  0  ?  :  0  :  0;
    (x1)   ?  1  0  :  1  :  1;
    (x1)   ?  1  1  :  0  :  0;
    (x1)   0  x  0  :  1  :  1;
    (x1)   1  x  1  :  0  :  0;
     n     ?  ?  ?  :  ?  :  -;
     ?     *  ?  ?  :  ?  :  -;
     ?     ?  *  ?  :  ?  :  -;
     ?     ?  ?  *  :  ?  :  -;
  endtable
endprimitive

// Flop with asynchronous preset and clear of the inverted state IQN
// The kit's model has no delay either, and would race the delayed scan flop
// that follows a synchronizer. Preset (RESETN low) sets IQN and clear (SETN
// low) clears it, and clear wins when both are low, as clear_preset_var1
// says.
module netlist_reset_flop (
  output QN,
  input  next_state,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg state;
  reg last_clock;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) begin
      state = 1'b0;
    end else if (RESETN === 1'b0) begin
      state = 1'b1;
    end else if (!known(SETN) && !(RESETN === 1'b1 && state === 1'b0)) begin
      state = 1'bx;
    end else if (!known(RESETN) && !(SETN === 1'b1 && state === 1'b1)) begin
      state = 1'bx;
    end else if (last_clock === 1'b0 && CLK === 1'b1) begin
      state = next_state;
    end else if ((last_clock === 1'b0 && !known(CLK)) || (!known(last_clock) && CLK === 1'b1)) begin
      if (state !== next_state) begin
        state = 1'bx;
      end
    end
    last_clock = CLK;
  end

  assign #0.010 QN = state;

endmodule

// Scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  netlist_scan_state #0.010 u_state (QN, CLK, D, SE, SI);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  netlist_scan_state #0.010 u_state (QN, CLK, D, SE, SI);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  netlist_scan_state #0.010 u_state (QN, CLK, D, SE, SI);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  netlist_scan_state #0.010 u_state (QN, CLK, D, SE, SI);
endmodule

// Reset synchronizer flop, next IQN = !D
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  netlist_reset_flop u_flop (QN, ~D, RESETN, SETN, CLK);
endmodule
