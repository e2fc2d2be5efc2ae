// The scatter against a copy with one change in its queue entries, fed the same inputs.
module scatter_miter #(
  parameter int QUEUE_MAX = 39
) (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic [59:0] fields,
  input logic        fields_push,
  input logic [95:0] payload,
  input logic        payload_push
);

  logic [5:0]  count_orig;
  logic [5:0]  count_mut;
  logic [95:0] out_orig;
  logic [95:0] out_mut;
  logic        valid_orig;
  logic        valid_mut;
  logic        overflow_orig;
  logic        overflow_mut;

  tmx_scatter_orig u_orig (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (flush),
    .fields        (fields),
    .fields_push   (fields_push),
    .queue_count   (count_orig),
    .payload       (payload),
    .payload_push  (payload_push),
    .net_out       (out_orig),
    .net_out_valid (valid_orig),
    .overflow      (overflow_orig)
  );

  tmx_scatter_mut u_mut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (flush),
    .fields        (fields),
    .fields_push   (fields_push),
    .queue_count   (count_mut),
    .payload       (payload),
    .payload_push  (payload_push),
    .net_out       (out_mut),
    .net_out_valid (valid_mut),
    .overflow      (overflow_mut)
  );

  // ENVIRONMENT
  // queue_bound shows that the queue never holds more than 34 in the partition.
  always_comb
    assume (count_orig <= 6'(QUEUE_MAX));

  // RING POSITIONS
  function automatic int position(input logic [39:0] ring);
    int result;
    result = 0;
    for (int i = 0; i < 40; i++)
      if (ring[i])
        result = i;
    return result;
  endfunction

  function automatic bit onehot(input logic [39:0] ring);
    return ring != '0 && (ring & (ring - 40'd1)) == '0;
  endfunction

  int head_at;
  int tail_at;
  int buffer_head_at;
  int buffer_tail_at;

  assign head_at = position(u_orig.queue_head);
  assign tail_at = position(u_orig.queue_tail);
  assign buffer_head_at = position(40'(u_orig.buffer_head));
  assign buffer_tail_at = position(40'(u_orig.buffer_tail));

  // EQUAL OUTPUTS
  // The entries carry no reset, so the copies agree only on the live ones. The rest of the
  // assertions make the claim inductive.
  logic started = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b1;

  always_ff @(posedge clk) begin
    if (started) begin
      a_net_out : assert (out_orig == out_mut);
      a_net_out_valid : assert (valid_orig == valid_mut);
      a_queue_count : assert (count_orig == count_mut);
      a_overflow : assert (overflow_orig == overflow_mut);

      a_queue_head : assert (u_orig.queue_head == u_mut.queue_head && onehot(u_orig.queue_head));
      a_queue_tail : assert (u_orig.queue_tail == u_mut.queue_tail && onehot(u_orig.queue_tail));
      a_queue_ring : assert (tail_at == (head_at + int'(count_orig)) % 40);
      a_buffer : assert (u_orig.buffer_head == u_mut.buffer_head && u_orig.buffer_tail == u_mut.buffer_tail &&
                         u_orig.buffer_count == u_mut.buffer_count && u_orig.buffer_count <= 6'd34 &&
                         onehot(40'(u_orig.buffer_head)) && onehot(40'(u_orig.buffer_tail)) &&
                         buffer_tail_at == (buffer_head_at + int'(u_orig.buffer_count)) % 34);
      a_head_fields : assert (count_orig == '0 || u_orig.head_fields == u_mut.head_fields);
      for (int i = 0; i < 40; i++)
        if (((i - head_at + 40) % 40) < int'(count_orig))
          assert (u_orig.queue_entry[i] == u_mut.queue_entry[i]);
      for (int i = 0; i < 34; i++)
        if (((i - buffer_head_at + 34) % 34) < int'(u_orig.buffer_count))
          assert (u_orig.buffer_entry[i] == u_mut.buffer_entry[i]);
    end
  end

endmodule
