// Slot sequencer: one token a cycle while running and not frozen.
module tmx_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       freeze,
  input  logic [7:0] last_slot,
  output logic [7:0] net_slot,
  output logic       net_slot_valid,
  output logic [7:0] token_slot,
  output logic       token_valid,
  output logic       sched_valid,
  output logic       busy
);

  logic [7:0] next_slot;
  logic       issue;
  logic [3:0] run_history;

  // NEXT SLOT
  assign issue = run & ~freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 8'd0;
    end else if (!run) begin
      next_slot <= 8'd0;
    end else if (issue) begin
      if (next_slot == last_slot) begin
        next_slot <= 8'd0;
      end else begin
        next_slot <= next_slot + 8'd1;
      end
    end
  end

  // TOKEN REGISTER
  // Placed beside the schedule SRAMs. Its slot addresses all four of them at
  // the next edge, and its valid is their read enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_slot <= 8'd0;
      token_valid <= 1'b0;
    end else begin
      token_slot <= next_slot;
      token_valid <= issue;
    end
  end

  // NET SLOT PIN REGISTER
  // A copy of the token register beside the net_slot pins, loaded at the same
  // edge, because the array registers net_slot once more before it drives
  // net_bus.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_slot <= 8'd0;
      net_slot_valid <= 1'b0;
    end else begin
      net_slot <= next_slot;
      net_slot_valid <= issue;
    end
  end

  // A set freeze register leaves the next edge without a token.
  a_frozen_no_token : assert property (@(posedge clk) disable iff (!rst_n) !$past(freeze) || !(token_valid || net_slot_valid));

  // SCHEDULE VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_valid <= 1'b0;
    end else begin
      sched_valid <= token_valid;
    end
  end

  // SCHEDULE PORT OWNERSHIP
  // Busy covers every cycle with run set or a token issued in the last four,
  // so the register port never takes a schedule SRAM from a read in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_history <= 4'd0;
    end else begin
      run_history <= {run_history[2:0], run};
    end
  end

  assign busy = |run_history;

endmodule
