// Port partition: one link end with its deskew, elastic buffer, checker, gather, scatter and framer.
module tmx_port #(
  parameter int DESKEW_DEPTH = 12
) (
  // SOUTH EDGE
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] lane_rx,
  output logic [127:0] lane_tx,
  // NORTH EDGE
  input  logic         core_clk,
  input  logic         core_rst_n,       // synchronized at the top
  input  logic [255:0] net_bus,
  output logic [95:0]  net_out,
  output logic         net_out_valid,
  input  logic [119:0] sched_word,
  input  logic         sched_valid,
  output logic [7:0]   hist_addr,
  output logic         hist_ce,
  output logic         hist_we,
  output logic [127:0] hist_wdata,
  input  logic [127:0] hist_rdata,
  output logic [1:0]   frz_req,          // bit 0 global, bit 1 local
  input  logic         cfg_enable,
  input  logic         cfg_soft_reset,
  input  logic [5:0]   cfg_queue_limit,
  output logic         sts_link_up,
  output logic         sts_link_failed,
  output logic         sts_replay_wait,
  output logic         sts_resend,
  output logic [15:0]  sts_crc_errors,
  output logic [15:0]  sts_replays,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,          // chains 0 to 3 core_clk, 4 and 5 rx_clk
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  // RX CLOCK AND RESET
  logic rx_clock;
  logic rx_reset_n;

  tmx_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  tmx_reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  // CORE RESET
  // Each unit takes its own registered copy of the top's reset, to split the
  // fan-out of about a thousand synchronous resets among registers placed
  // beside their units.
  logic core_reset_n;
  logic checker_reset_n;
  logic framer_reset_n;
  logic scatter_reset_n;
  logic gather_reset_n;
  logic rx_ready;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    checker_reset_n <= core_rst_n;
    framer_reset_n <= core_rst_n;
    scatter_reset_n <= core_rst_n;
    gather_reset_n <= core_rst_n;
  end

  tmx_sync u_rx_ready_sync (
    .clk (core_clk),
    .d   (rx_reset_n),
    .q   (rx_ready)
  );

  // RECEIVE PATH
  logic [127:0] deskewed;
  logic         relock_req;
  logic [127:0] flit;
  logic         flit_valid;

  // Lock is only a measurement state of the rx side; the checker judges the flits by their CRC.
  /* verilator lint_off PINCONNECTEMPTY */
  tmx_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk        (rx_clock),
    .rst_n      (rx_reset_n),
    .lane_rx    (lane_rx),
    .relock_req (relock_req),
    .flit       (deskewed),
    .locked     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tmx_elastic u_elastic (
    .rx_clk     (rx_clock),
    .rx_rst_n   (rx_reset_n),
    .write_flit (deskewed),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .read_flit  (flit),
    .read_valid (flit_valid),
    .scan_en    (scan_en)
  );

  // CHECKER
  logic         link_data;
  logic         aligned;
  logic         hold_next;
  logic         replay_request;
  logic [7:0]   expected;
  logic         replay_sent;
  logic         replay_seen;
  logic         replay_decode;
  logic [7:0]   replay_seq;
  logic         accept_valid;
  logic [95:0]  accept_payload;
  logic         gather_overflow;
  logic         scatter_overflow;

  tmx_checker u_checker (
    .clk            (core_clk),
    .rst_n          (checker_reset_n),
    .scan_en        (scan_en),
    .flit           (flit),
    .flit_valid     (flit_valid),
    .rx_ready       (rx_ready),
    .cfg_enable     (cfg_enable),
    .cfg_soft_reset (cfg_soft_reset),
    .overflow       (gather_overflow || scatter_overflow),
    .link_data      (link_data),
    .link_up        (sts_link_up),
    .aligned        (aligned),
    .relock_req     (relock_req),
    .hold_next      (hold_next),
    .replay_request (replay_request),
    .expected       (expected),
    .replay_sent    (replay_sent),
    .replay_seen    (replay_seen),
    .replay_decode  (replay_decode),
    .replay_seq     (replay_seq),
    .accept_valid   (accept_valid),
    .accept_payload (accept_payload),
    .replay_wait    (sts_replay_wait),
    .link_failed    (sts_link_failed),
    .crc_errors     (sts_crc_errors),
    .replays        (sts_replays)
  );

  // GATHER
  logic [59:0] scatter_fields;
  logic        scatter_push;
  logic        payload_valid;
  logic [95:0] payload;
  logic        payload_pop;
  logic        payload_empty;

  tmx_gather u_gather (
    .clk            (core_clk),
    .rst_n          (gather_reset_n),
    .scan_en        (scan_en),
    .sched_word     (sched_word),
    .sched_valid    (sched_valid),
    .net_bus        (net_bus),
    .link_data      (link_data),
    .flush          (!link_data),
    .scatter_fields (scatter_fields),
    .scatter_push   (scatter_push),
    .payload_valid  (payload_valid),
    .payload        (payload),
    .payload_pop    (payload_pop),
    .empty          (payload_empty),
    .overflow       (gather_overflow)
  );

  // Registers start at random in simulation, the registered reset copy too,
  // so the checks wait until the reset has been seen asserted once.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      reset_seen <= 1'b1;

  // A gather is pushed only for a schedule word registered at the edge before, so a missing token
  // is a missing gather.
  a_gather_on_token : assert property (@(posedge core_clk) disable iff (!gather_reset_n || !reset_seen) !scatter_push || $past(sched_valid));

  // SCATTER
  logic [5:0] queue_count;

  tmx_scatter u_scatter (
    .clk           (core_clk),
    .rst_n         (scatter_reset_n),
    .scan_en       (scan_en),
    .flush         (!link_data),
    .fields        (scatter_fields),
    .fields_push   (scatter_push),
    .queue_count   (queue_count),
    .payload       (accept_payload),
    .payload_push  (accept_valid),
    .net_out       (net_out),
    .net_out_valid (net_out_valid),
    .overflow      (scatter_overflow)
  );

  // FRAMER
  logic resend_next;

  tmx_framer u_framer (
    .clk            (core_clk),
    .rst_n          (framer_reset_n),
    .scan_en        (scan_en),
    .link_data      (link_data),
    .aligned        (aligned),
    .payload_valid  (payload_valid),
    .payload        (payload),
    .payload_empty  (payload_empty),
    .payload_pop    (payload_pop),
    .replay_request (replay_request),
    .expected       (expected),
    .replay_sent    (replay_sent),
    .replay_seen    (replay_seen),
    .replay_decode  (replay_decode),
    .replay_seq     (replay_seq),
    .hist_addr      (hist_addr),
    .hist_ce        (hist_ce),
    .hist_we        (hist_we),
    .hist_wdata     (hist_wdata),
    .hist_rdata     (hist_rdata),
    .lane_tx        (lane_tx),
    .resend         (sts_resend),
    .resend_next    (resend_next)
  );

  // FREEZE CAUSES
  // The global cause takes the checker's and framer's next state, so an error in
  // the elastic output register shows on frz_req one edge later.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      frz_req <= '0;
    else begin
      frz_req[0] <= cfg_enable && (hold_next || resend_next);
      frz_req[1] <= cfg_enable && (queue_count >= cfg_queue_limit);
    end
  end

  // frz_req[0] is loaded at the same edge as the WAIT, training and resend states that it reports.
  a_global_request : assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen) !$past(core_reset_n) || frz_req[0] == ($past(cfg_enable) && (sts_replay_wait || !link_data || sts_resend)));

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
