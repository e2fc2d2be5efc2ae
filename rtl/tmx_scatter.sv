// Scatter: pairs each token's scatter fields with a received payload onto net_out.
module tmx_scatter
  import tmx_pkg::*;
(
  input  logic        clk,               // core_clk
  input  logic        rst_n,             // core reset, registered in the partition
  input  logic        scan_en,
  input  logic        flush,             // link not in DATA
  // SCATTER QUEUE
  input  logic [59:0] fields,            // {en[11:0], ssel[47:0]}
  input  logic        fields_push,
  output logic [5:0]  queue_count,
  // RECEIVE PAYLOAD BUFFER
  input  logic [95:0] payload,
  input  logic        payload_push,
  // NET OUT
  output logic [95:0] net_out,
  output logic        net_out_valid,
  output logic        overflow
);

  localparam int QUEUE_DEPTH  = 40;
  localparam int BUFFER_DEPTH = 34;

  logic pop;
  logic queue_push;
  logic queue_write;
  logic buffer_push;
  logic buffer_write;

  // QUEUE POINTERS
  // Head and tail are one-hot rings, so the head mux and the entry enables need no decode.
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [QUEUE_DEPTH-1:0] queue_tail;
  logic [QUEUE_DEPTH-1:0] queue_head_next;
  logic [5:0]             queue_count_up;
  logic [5:0]             queue_count_down;
  logic                   queue_full;

  assign queue_full = (queue_count == 6'(QUEUE_DEPTH));
  assign queue_push = fields_push && !flush;
  assign queue_write = queue_push && (!queue_full || pop);
  assign queue_head_next = pop ? {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]} : queue_head;
  assign queue_count_up = queue_count + 6'd1;
  assign queue_count_down = queue_count - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      queue_head <= queue_head_next;
      if (queue_write)
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      if (queue_write && !pop)
        queue_count <= queue_count_up;
      else if (pop && !queue_write)
        queue_count <= queue_count_down;
    end
  end

  // QUEUE ENTRIES
  logic [QUEUE_DEPTH-1:0]       queue_clk;
  logic [QUEUE_DEPTH-1:0][59:0] queue_entry;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    tmx_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write && queue_tail[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [59:0] data;

    always_ff @(posedge queue_clk[i])
      data <= fields;

    assign queue_entry[i] = data;
  end

  // QUEUE HEAD REGISTER
  // The head's fields are registered from the entry that will be first after
  // this edge, so the 40:1 mux stays off the crossbar's select path. A push into
  // that place at the same edge is taken straight from the input.
  logic [59:0] head_fields;
  logic [59:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      head_entry = head_entry | ({60{queue_head_next[i]}} & queue_entry[i]);
  end

  always_ff @(posedge clk) begin
    if (queue_write && (queue_tail & queue_head_next) != '0)
      head_fields <= fields;
    else
      head_fields <= head_entry;
  end

  // RECEIVE PAYLOAD BUFFER
  logic [BUFFER_DEPTH-1:0]       buffer_head;   // one-hot, like the queue's
  logic [BUFFER_DEPTH-1:0]       buffer_tail;
  logic [5:0]                    buffer_count;
  logic [5:0]                    buffer_count_up;
  logic [5:0]                    buffer_count_down;
  logic                          buffer_full;
  logic [BUFFER_DEPTH-1:0]       buffer_clk;
  logic [BUFFER_DEPTH-1:0][95:0] buffer_entry;

  assign buffer_full = (buffer_count == 6'(BUFFER_DEPTH));
  assign buffer_push = payload_push && !flush;
  assign buffer_write = buffer_push && (!buffer_full || pop);
  assign buffer_count_up = buffer_count + 6'd1;
  assign buffer_count_down = buffer_count - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_head <= BUFFER_DEPTH'(1);
      buffer_tail <= BUFFER_DEPTH'(1);
      buffer_count <= '0;
    end else begin
      if (buffer_write)
        buffer_tail <= {buffer_tail[BUFFER_DEPTH-2:0], buffer_tail[BUFFER_DEPTH-1]};
      if (pop)
        buffer_head <= {buffer_head[BUFFER_DEPTH-2:0], buffer_head[BUFFER_DEPTH-1]};
      if (buffer_write && !pop)
        buffer_count <= buffer_count_up;
      else if (pop && !buffer_write)
        buffer_count <= buffer_count_down;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    tmx_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write && buffer_tail[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    logic [95:0] data;

    always_ff @(posedge buffer_clk[i])
      data <= payload;

    assign buffer_entry[i] = data;
  end

  // PAIRING
  assign pop = (queue_count != '0) && (buffer_count != '0) && !flush;

  // CROSSBAR
  // Selects 12 to 15 read the zero bytes above the payload.
  logic [95:0]      head_payload;
  logic [15:0][7:0] head_bytes;
  logic [95:0]      scattered;

  always_comb begin
    head_payload = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++)
      head_payload = head_payload | ({96{buffer_head[i]}} & buffer_entry[i]);
  end

  assign head_bytes = {32'd0, head_payload};

  always_comb begin
    for (int j = 0; j < PAYLOAD_BYTES; j++)
      scattered[8*j +: 8] = head_fields[48 + j] ? head_bytes[head_fields[4*j +: 4]] : 8'd0;
  end

  // NET OUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_out <= '0;
      net_out_valid <= 1'b0;
    end else begin
      net_out_valid <= pop;
      if (pop)
        net_out <= scattered;
    end
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n)
      overflow <= 1'b0;
    else
      overflow <= (queue_push && !queue_write) || (buffer_push && !buffer_write);
  end

  // Registers start at random in simulation, the registered reset copy too,
  // so the checks wait until the reset has been seen asserted once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // The freeze stops the tokens with room for those in flight, and the partner's
  // queue limit bounds its lead, so neither store is ever pushed while full.
  a_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !queue_push || queue_write);
  a_buffer_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !buffer_push || buffer_write);

endmodule
