// Elastic buffer: eight-flit asynchronous FIFO from rx_clk into core_clk.
module tmx_elastic (
  // WRITE SIDE
  input  logic         rx_clk,
  input  logic         rx_rst_n,      // synchronized rx reset
  input  logic [127:0] write_flit,
  // READ SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,    // synchronized core reset
  output logic [127:0] read_flit,
  output logic         read_valid,
  // TEST
  input  logic         scan_en
);

  localparam int DEPTH = 8;

  // POINTERS
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray_rx;
  logic       full;
  logic       write_en;
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray_ahead;   // Gray code of read_bin + 1
  logic [3:0] read_bin_after;
  logic [3:0] write_gray_core;
  logic       started;
  logic       read_en;

  // WRITE SIDE RESET
  // write_ready falls one cycle before the write pointer is cleared, so the read
  // side always sees the reset no later than the cleared pointer.
  logic core_rst_rx_n;
  logic write_rst_n;
  logic write_ready;

  tmx_sync u_core_rst_sync (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_rst_rx_n)
  );

  assign write_rst_n = rx_rst_n && core_rst_rx_n;

  always_ff @(posedge rx_clk)
    write_ready <= write_rst_n;

  // READ SIDE RESET
  // After a core reset the read side waits for the write side to go through its
  // own reset, so a short core reset cannot release it onto an old write pointer.
  // Release also waits one cycle more than the pointer synchronizer takes.
  logic write_ready_core;
  logic write_ready_core_q;
  logic write_cycled;
  logic read_rst_n;

  tmx_sync u_write_ready_sync (
    .clk (core_clk),
    .d   (write_ready),
    .q   (write_ready_core)
  );

  always_ff @(posedge core_clk)
    write_ready_core_q <= write_ready_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      write_cycled <= 1'b0;
    else if (!write_ready_core)
      write_cycled <= 1'b1;
  end

  assign read_rst_n = core_rst_n && write_ready_core && write_ready_core_q && write_cycled;

  // WRITE POINTER
  tmx_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  assign full = (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});
  assign write_en = write_rst_n && write_ready && !full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!write_ready) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // STORAGE
  // Each entry has its own clock gate, so an entry only toggles when it is written.
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][127:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmx_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_en && (write_bin[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[i])
      data <= write_flit;

    assign entry[i] = data;
  end

  // READ POINTER
  tmx_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // Reading starts once the read side sees two entries. The write pointer's
  // synchronizer hides two more, so the buffer is then half full. Both tests
  // compare Gray codes directly to keep read_en short ahead of its 128 enables.
  assign read_en = (write_gray_core != read_gray) && (started || write_gray_core != read_gray_ahead);
  assign read_bin_next = read_bin + 4'd1;
  assign read_bin_after = read_bin + 4'd2;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_gray_ahead <= 4'b0001;
      started <= 1'b0;
    end else if (read_en) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_gray_ahead <= read_bin_after ^ (read_bin_after >> 1);
      started <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!read_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_en;
  end

  always_ff @(posedge core_clk) begin
    if (read_en)
      read_flit <= entry[read_bin[2:0]];
  end

endmodule
