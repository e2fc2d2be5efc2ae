// Reset synchronizer with asynchronous assertion and synchronous release.
module tmx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // TEST MODE BYPASS
  // Test mode hands the reset to the tester, since shift runs on scan_clk. The
  // select is one named AND-OR cell, so that with test_mode held at 0 the raw
  // reset reaches nothing past the synchronizer; synthesis built the plain
  // mux with a redundant term that kept that path open.
  logic func_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (stage[1]),
    .A2 (func_select),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
