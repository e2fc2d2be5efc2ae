// Freeze combine: global causes to hold_out, all causes to the sequencer.
module tmx_freeze (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold_in,
  input  logic            run,
  input  logic [3:0]      port_enable,
  input  logic [3:0]      link_up,
  input  logic [3:0][1:0] frz_req,      // [p][0] global, [p][1] local
  output logic            hold_out,
  output logic            hold_in_q,
  output logic            freeze,
  output logic            aborted
);

  logic [3:0] link_up_q;
  logic [3:0] link_up_last;
  logic [3:0] link_lost;
  logic       global_hold;
  logic       local_hold;

  // HOLD PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_in_q <= 1'b1;
    end else begin
      hold_in_q <= hold_in;
    end
  end

  // CAUSES
  // hold_in_q stays out of hold_out: the chip network echoes hold_out back
  // on hold_in, and folding it in would hold every block for good.
  assign global_hold = frz_req[0][0] | frz_req[1][0] | frz_req[2][0] | frz_req[3][0] | ~run | aborted;
  assign local_hold = frz_req[0][1] | frz_req[1][1] | frz_req[2][1] | frz_req[3][1] | hold_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_out <= 1'b1;
      freeze <= 1'b1;
    end else begin
      hold_out <= global_hold;
      freeze <= global_hold | local_hold;
    end
  end

  // Any cause at an edge sets the freeze register at the next.
  a_cause_freezes : assert property (@(posedge clk) disable iff (!rst_n) !$past(rst_n && ((|frz_req) || hold_in_q || !run || aborted)) || freeze);

  // RUN ABORT
  // The link status crosses the partition row, so it is registered twice
  // before the fall is decoded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 4'd0;
      link_up_last <= 4'd0;
    end else begin
      link_up_q <= link_up;
      link_up_last <= link_up_q;
    end
  end

  assign link_lost = port_enable & link_up_last & ~link_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (!run) begin
      aborted <= 1'b0;
    end else if (|link_lost) begin
      aborted <= 1'b1;
    end
  end

endmodule
