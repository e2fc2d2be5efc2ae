// One port's token loop with everything else left free, for the scatter queue's bound.
module queue_bound #(
  parameter int LIMIT = 29,
  parameter int BOUND = 34
) (
  input logic            clk,
  input logic            core_rst_n,       // the top's synchronized reset
  input logic            run,
  input logic            hold_in,
  input logic [3:0]      port_enable,
  input logic [3:0]      link_up,
  input logic [2:0][1:0] other_req,        // frz_req of the other three ports
  input logic            global_cause,     // this port's hold_next or resend_next
  input logic            link_data,
  input logic            cfg_enable,
  input logic [5:0]      cfg_queue_limit,
  input logic            payload_push,
  input logic [95:0]     payload,
  input logic [119:0]    sched_word,
  input logic [255:0]    net_bus,
  input logic            payload_pop,
  input logic [7:0]      last_slot
);

  // TOP
  logic [7:0]      net_slot;
  logic [7:0]      token_slot;
  logic            net_slot_valid;
  logic            token_valid;
  logic            sched_valid;
  logic            busy;
  logic            hold_out;
  logic            hold_in_q;
  logic            freeze;
  logic            aborted;
  logic [1:0]      frz_req;

  tmx_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .freeze         (freeze),
    .last_slot      (last_slot),
    .net_slot       (net_slot),
    .net_slot_valid (net_slot_valid),
    .token_slot     (token_slot),
    .token_valid    (token_valid),
    .sched_valid    (sched_valid),
    .busy           (busy)
  );

  tmx_freeze u_freeze (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold_in     (hold_in),
    .run         (run),
    .port_enable (port_enable),
    .link_up     (link_up),
    .frz_req     ({other_req, frz_req}),
    .hold_out    (hold_out),
    .hold_in_q   (hold_in_q),
    .freeze      (freeze),
    .aborted     (aborted)
  );

  // PARTITION
  // Reset copies and freeze causes as tmx_port registers them.
  logic        core_reset_n;
  logic        gather_reset_n;
  logic        scatter_reset_n;
  logic [59:0] scatter_fields;
  logic        scatter_push;
  logic        payload_valid;
  logic        payload_empty;
  logic        gather_overflow;
  logic [95:0] gathered;
  logic [5:0]  queue_count;
  logic [95:0] net_out;
  logic        net_out_valid;
  logic        scatter_overflow;

  always_ff @(posedge clk) begin
    core_reset_n <= core_rst_n;
    gather_reset_n <= core_rst_n;
    scatter_reset_n <= core_rst_n;
  end

  tmx_gather u_gather (
    .clk            (clk),
    .rst_n          (gather_reset_n),
    .scan_en        (1'b0),
    .sched_word     (sched_word),
    .sched_valid    (sched_valid),
    .net_bus        (net_bus),
    .link_data      (link_data),
    .flush          (!link_data),
    .scatter_fields (scatter_fields),
    .scatter_push   (scatter_push),
    .payload_valid  (payload_valid),
    .payload        (gathered),
    .payload_pop    (payload_pop),
    .empty          (payload_empty),
    .overflow       (gather_overflow)
  );

  tmx_scatter u_scatter (
    .clk           (clk),
    .rst_n         (scatter_reset_n),
    .scan_en       (1'b0),
    .flush         (!link_data),
    .fields        (scatter_fields),
    .fields_push   (scatter_push),
    .queue_count   (queue_count),
    .payload       (payload),
    .payload_push  (payload_push),
    .net_out       (net_out),
    .net_out_valid (net_out_valid),
    .overflow      (scatter_overflow)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      frz_req <= '0;
    else begin
      frz_req[0] <= cfg_enable && global_cause;
      frz_req[1] <= cfg_enable && (queue_count >= cfg_queue_limit);
    end
  end

  // ENVIRONMENT
  // The reset is held for the first three edges, and queue_limit is at most LIMIT.
  // The link is otherwise free, but as in the checker enable = 0 restarts it, so link_data is 0
  // from the second edge after enable falls.
  logic restart_hold;
  logic link_allowed;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      restart_hold <= 1'b1;
      link_allowed <= 1'b0;
    end else begin
      restart_hold <= !cfg_enable;
      link_allowed <= !restart_hold;
    end
  end

  always_comb
    assume (link_data == 1'b0 || link_allowed);

  logic [1:0] age = 2'd0;

  always_ff @(posedge clk)
    if (age != 2'd3)
      age <= age + 2'd1;

  always_comb begin
    if (age != 2'd3)
      assume (!core_rst_n);
    assume (cfg_queue_limit <= 6'(LIMIT));
  end

  // BOUND
  logic started = 1'b0;

  always_ff @(posedge clk)
    if (!core_reset_n && !scatter_reset_n)
      started <= 1'b1;

  always_ff @(posedge clk)
    if (started)
      a_queue_bound : assert (queue_count <= 6'(BOUND));

endmodule
