// Gather: byte crossbar from the net bus into the TX payload FIFO.
module tmx_gather
  import tmx_pkg::*;
(
  input  logic         clk,              // core_clk
  input  logic         rst_n,            // synchronized core reset
  input  logic         scan_en,
  // SCHEDULE AND NETS
  input  logic [119:0] sched_word,       // flags are not used here
  input  logic         sched_valid,
  input  logic [255:0] net_bus,
  input  logic         link_data,
  input  logic         flush,
  // SCATTER FIELDS
  output logic [59:0]  scatter_fields,   // {en[11:0], ssel[47:0]}
  output logic         scatter_push,
  // PAYLOAD FIFO
  output logic         payload_valid,
  output logic [95:0]  payload,
  input  logic         payload_pop,
  output logic         empty,
  output logic         overflow
);

  localparam int DEPTH = 8;

  // SCHEDULE REGISTER
  // The word is only loaded for a valid token, so it is held behind a clock gate.
  logic         sched_clk;
  logic [119:0] sched_q;
  logic         sched_valid_q;

  tmx_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (sched_valid),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  always_ff @(posedge sched_clk)
    sched_q <= sched_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sched_valid_q <= 1'b0;
    else
      sched_valid_q <= sched_valid;
  end

  // CROSSBAR
  // net_bus arrives late, so each byte is a plain 32:1 mux on the registered select.
  logic [31:0][7:0] net_byte;
  logic [95:0]      gathered;

  assign net_byte = net_bus;

  always_comb begin
    for (int k = 0; k < PAYLOAD_BYTES; k++)
      gathered[8*k +: 8] = net_byte[sched_q[GSEL_LSB + 5*k +: 5]];
  end

  // PUSH
  // A token's payload and its scatter fields are kept or dropped together.
  logic push;
  logic pop;
  logic full;

  assign push = sched_valid_q && link_data && !flush;
  assign pop = payload_pop && payload_valid && !flush;

  assign scatter_fields = sched_q[ENABLE_LSB + 11 : SSEL_LSB];
  assign scatter_push = push;

  // PAYLOAD FIFO
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [3:0]             count;
  logic                   write_en;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0][95:0] entry;

  assign full = (count == 4'(DEPTH));
  assign empty = (count == '0);
  assign write_en = push && (!full || pop);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write_en)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (write_en && !pop)
        count <= count + 1'b1;
      else if (pop && !write_en)
        count <= count - 1'b1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en && (write_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [95:0] data;

    always_ff @(posedge entry_clk[i])
      data <= gathered;

    assign entry[i] = data;
  end

  assign payload_valid = !empty;
  assign payload = entry[read_ptr];

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n)
      overflow <= 1'b0;
    else
      overflow <= push && !write_en;
  end

  // Registers start at random in simulation, the registered reset copy too,
  // so the checks wait until the reset has been seen asserted once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Tokens in flight after the framer stops fit in the FIFO, so a push never meets it full.
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || write_en);

endmodule
