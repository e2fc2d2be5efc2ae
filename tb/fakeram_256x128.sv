`timescale 1ns/1ps

// The history SRAMs report their pins here, so that the testbench can hold each
// partition's hist_* outputs to the specification without reaching into the design.
package tmx_hist_pins;
  bit          seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          ce [4];
  bit          we [4];
  logic [7:0]  addr [4];
  logic [127:0] wdata [4];
endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Writes replace the word. The read port returns the word held before the edge.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // PIN REPORT
  // The instance name gives the port, in the RTL and in a flattened netlist alike.
  int history_port = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_hist" && path[i + 6] >= "0" && path[i + 6] <= "3")
        history_port = path[i + 6] - "0";
  end

  always @(posedge clk) begin
    if (history_port >= 0) begin
      tmx_hist_pins::seen[history_port] = 1'b1;
      tmx_hist_pins::ce[history_port] = ce_in;
      tmx_hist_pins::we[history_port] = we_in;
      tmx_hist_pins::addr[history_port] = addr_in;
      tmx_hist_pins::wdata[history_port] = wd_in;
    end
  end
endmodule
