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

  // Test mode hands the reset to the tester, since shift runs on scan_clk.
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
