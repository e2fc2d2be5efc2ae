// Babusar-TMX top: four port partitions, eight SRAMs and the shared control.
module tmx_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic [127:0] lane_rx0,
  input  logic [127:0] lane_rx1,
  input  logic [127:0] lane_rx2,
  input  logic [127:0] lane_rx3,
  output logic [127:0] lane_tx0,
  output logic [127:0] lane_tx1,
  output logic [127:0] lane_tx2,
  output logic [127:0] lane_tx3,
  input  logic [255:0] net_bus,
  output logic [7:0]   net_slot,
  output logic         net_slot_valid,
  output logic [383:0] net_out,         // port p at [96p+95:96p]
  output logic [3:0]   net_out_valid,
  input  logic         hold_in,
  output logic         hold_out,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [26:0]  scan_in,         // 6p+k partition p chain k, 24 and 25 top core_clk, 26 hclk
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [26:0]  scan_out
);

  logic              core_clock;
  logic              ahb_clock;
  logic              core_reset_n;

  logic [255:0]      net_bus_q;
  logic [3:0][95:0]  port_net_out;
  logic [3:0]        port_net_out_valid;

  logic [7:0]        token_slot;
  logic              token_valid;
  logic              sched_valid;
  logic              busy;
  logic              run;
  logic [7:0]        last_slot;
  logic              freeze;
  logic              hold_in_q;
  logic              aborted;

  logic [3:0]        sched_ce;
  logic [3:0]        sched_we;
  logic [7:0]        sched_addr;
  logic [127:0]      sched_wdata;
  logic [3:0][127:0] sched_rdata;

  logic [3:0][7:0]   hist_addr;
  logic [3:0]        hist_ce;
  logic [3:0]        hist_we;
  logic [3:0][127:0] hist_wdata;
  logic [3:0][127:0] hist_rdata;

  logic [3:0][1:0]   frz_req;
  logic [3:0]        cfg_enable;
  logic [3:0]        cfg_soft_reset;
  logic [3:0][5:0]   cfg_queue_limit;
  logic [3:0]        sts_link_up;
  logic [3:0]        sts_link_failed;
  logic [3:0]        sts_replay_wait;
  logic [3:0]        sts_resend;
  logic [3:0][15:0]  sts_crc_errors;
  logic [3:0][15:0]  sts_replays;

  logic              req;
  logic [15:2]       req_addr;
  logic              req_write;
  logic [31:0]       req_wdata;
  logic              ack;
  logic [31:0]       ack_rdata;
  logic              ack_error;

  // CLOCK ROOTS
  tmx_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  tmx_clock_mux u_ahb_clock_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clock)
  );

  // CORE RESET
  tmx_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // NET BUS PIN REGISTER
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      net_bus_q <= 256'd0;
    end else begin
      net_bus_q <= net_bus;
    end
  end

  // NET OUT PIN REGISTERS
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      net_out <= 384'd0;
      net_out_valid <= 4'd0;
    end else begin
      net_out <= port_net_out;
      net_out_valid <= port_net_out_valid;
    end
  end

  // SEQUENCER
  tmx_sequencer u_sequencer (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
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

  // FREEZE
  tmx_freeze u_freeze (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .hold_in     (hold_in),
    .run         (run),
    .port_enable (cfg_enable),
    .link_up     (sts_link_up),
    .frz_req     (frz_req),
    .hold_out    (hold_out),
    .hold_in_q   (hold_in_q),
    .freeze      (freeze),
    .aborted     (aborted)
  );

  // FREEZE LATENCY
  // After a frz_req registered at edge 1 the token of edge 2 is the last. No token loads at
  // edge 3 and no schedule read is registered at edge 4, so no partition captures nets or
  // gathers for a later token.
  a_freeze_no_token : assert property (@(posedge core_clock) disable iff (!core_reset_n) !($past(|frz_req, 2) && (token_valid || net_slot_valid)));
  a_freeze_no_read : assert property (@(posedge core_clock) disable iff (!core_reset_n) !($past(|frz_req, 3) && sched_valid));

  // REGISTER PORT
  // ahb_hresetn is released by the fabric in step with hclk and is used as it
  // arrives, so the first access after it is taken.
  tmx_ahb u_ahb (
    .hclk      (ahb_clock),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error)
  );

  tmx_regs u_regs (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .run             (run),
    .last_slot       (last_slot),
    .busy            (busy),
    .token_slot      (token_slot),
    .token_valid     (token_valid),
    .hold_out        (hold_out),
    .hold_in_q       (hold_in_q),
    .aborted         (aborted),
    .freeze          (freeze),
    .sched_ce        (sched_ce),
    .sched_we        (sched_we),
    .sched_addr      (sched_addr),
    .sched_wdata     (sched_wdata),
    .sched_rdata     (sched_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_soft_reset  (cfg_soft_reset),
    .cfg_queue_limit (cfg_queue_limit),
    .sts_link_up     (sts_link_up),
    .sts_link_failed (sts_link_failed),
    .sts_replay_wait (sts_replay_wait),
    .sts_resend      (sts_resend),
    .sts_crc_errors  (sts_crc_errors),
    .sts_replays     (sts_replays)
  );

  // SCHEDULE SRAMS
  // Read data goes straight to the partition pins, where it is registered.
  tmx_sram_256x128 u_sched0 (
    .clk   (core_clock),
    .ce    (sched_ce[0]),
    .we    (sched_we[0]),
    .addr  (sched_addr),
    .wdata (sched_wdata),
    .rdata (sched_rdata[0])
  );

  tmx_sram_256x128 u_sched1 (
    .clk   (core_clock),
    .ce    (sched_ce[1]),
    .we    (sched_we[1]),
    .addr  (sched_addr),
    .wdata (sched_wdata),
    .rdata (sched_rdata[1])
  );

  tmx_sram_256x128 u_sched2 (
    .clk   (core_clock),
    .ce    (sched_ce[2]),
    .we    (sched_we[2]),
    .addr  (sched_addr),
    .wdata (sched_wdata),
    .rdata (sched_rdata[2])
  );

  tmx_sram_256x128 u_sched3 (
    .clk   (core_clock),
    .ce    (sched_ce[3]),
    .we    (sched_we[3]),
    .addr  (sched_addr),
    .wdata (sched_wdata),
    .rdata (sched_rdata[3])
  );

  // HISTORY SRAMS
  tmx_sram_256x128 u_hist0 (
    .clk   (core_clock),
    .ce    (hist_ce[0]),
    .we    (hist_we[0]),
    .addr  (hist_addr[0]),
    .wdata (hist_wdata[0]),
    .rdata (hist_rdata[0])
  );

  tmx_sram_256x128 u_hist1 (
    .clk   (core_clock),
    .ce    (hist_ce[1]),
    .we    (hist_we[1]),
    .addr  (hist_addr[1]),
    .wdata (hist_wdata[1]),
    .rdata (hist_rdata[1])
  );

  tmx_sram_256x128 u_hist2 (
    .clk   (core_clock),
    .ce    (hist_ce[2]),
    .we    (hist_we[2]),
    .addr  (hist_addr[2]),
    .wdata (hist_wdata[2]),
    .rdata (hist_rdata[2])
  );

  tmx_sram_256x128 u_hist3 (
    .clk   (core_clock),
    .ce    (hist_ce[3]),
    .we    (hist_we[3]),
    .addr  (hist_addr[3]),
    .wdata (hist_wdata[3]),
    .rdata (hist_rdata[3])
  );

  // PORT PARTITIONS
  tmx_port u_port0 (
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst_n0),
    .lane_rx         (lane_rx0),
    .lane_tx         (lane_tx0),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .net_bus         (net_bus_q),
    .net_out         (port_net_out[0]),
    .net_out_valid   (port_net_out_valid[0]),
    .sched_word      (sched_rdata[0][119:0]),
    .sched_valid     (sched_valid),
    .hist_addr       (hist_addr[0]),
    .hist_ce         (hist_ce[0]),
    .hist_we         (hist_we[0]),
    .hist_wdata      (hist_wdata[0]),
    .hist_rdata      (hist_rdata[0]),
    .frz_req         (frz_req[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_soft_reset  (cfg_soft_reset[0]),
    .cfg_queue_limit (cfg_queue_limit[0]),
    .sts_link_up     (sts_link_up[0]),
    .sts_link_failed (sts_link_failed[0]),
    .sts_replay_wait (sts_replay_wait[0]),
    .sts_resend      (sts_resend[0]),
    .sts_crc_errors  (sts_crc_errors[0]),
    .sts_replays     (sts_replays[0]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0])
  );

  tmx_port u_port1 (
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst_n1),
    .lane_rx         (lane_rx1),
    .lane_tx         (lane_tx1),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .net_bus         (net_bus_q),
    .net_out         (port_net_out[1]),
    .net_out_valid   (port_net_out_valid[1]),
    .sched_word      (sched_rdata[1][119:0]),
    .sched_valid     (sched_valid),
    .hist_addr       (hist_addr[1]),
    .hist_ce         (hist_ce[1]),
    .hist_we         (hist_we[1]),
    .hist_wdata      (hist_wdata[1]),
    .hist_rdata      (hist_rdata[1]),
    .frz_req         (frz_req[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_soft_reset  (cfg_soft_reset[1]),
    .cfg_queue_limit (cfg_queue_limit[1]),
    .sts_link_up     (sts_link_up[1]),
    .sts_link_failed (sts_link_failed[1]),
    .sts_replay_wait (sts_replay_wait[1]),
    .sts_resend      (sts_resend[1]),
    .sts_crc_errors  (sts_crc_errors[1]),
    .sts_replays     (sts_replays[1]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6])
  );

  tmx_port u_port2 (
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst_n2),
    .lane_rx         (lane_rx2),
    .lane_tx         (lane_tx2),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .net_bus         (net_bus_q),
    .net_out         (port_net_out[2]),
    .net_out_valid   (port_net_out_valid[2]),
    .sched_word      (sched_rdata[2][119:0]),
    .sched_valid     (sched_valid),
    .hist_addr       (hist_addr[2]),
    .hist_ce         (hist_ce[2]),
    .hist_we         (hist_we[2]),
    .hist_wdata      (hist_wdata[2]),
    .hist_rdata      (hist_rdata[2]),
    .frz_req         (frz_req[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_soft_reset  (cfg_soft_reset[2]),
    .cfg_queue_limit (cfg_queue_limit[2]),
    .sts_link_up     (sts_link_up[2]),
    .sts_link_failed (sts_link_failed[2]),
    .sts_replay_wait (sts_replay_wait[2]),
    .sts_resend      (sts_resend[2]),
    .sts_crc_errors  (sts_crc_errors[2]),
    .sts_replays     (sts_replays[2]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12])
  );

  tmx_port u_port3 (
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst_n3),
    .lane_rx         (lane_rx3),
    .lane_tx         (lane_tx3),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .net_bus         (net_bus_q),
    .net_out         (port_net_out[3]),
    .net_out_valid   (port_net_out_valid[3]),
    .sched_word      (sched_rdata[3][119:0]),
    .sched_valid     (sched_valid),
    .hist_addr       (hist_addr[3]),
    .hist_ce         (hist_ce[3]),
    .hist_we         (hist_we[3]),
    .hist_wdata      (hist_wdata[3]),
    .hist_rdata      (hist_rdata[3]),
    .frz_req         (frz_req[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_soft_reset  (cfg_soft_reset[3]),
    .cfg_queue_limit (cfg_queue_limit[3]),
    .sts_link_up     (sts_link_up[3]),
    .sts_link_failed (sts_link_failed[3]),
    .sts_replay_wait (sts_replay_wait[3]),
    .sts_resend      (sts_resend[3]),
    .sts_crc_errors  (sts_crc_errors[3]),
    .sts_replays     (sts_replays[3]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18])
  );

  // TOP SCAN CHAINS
  // Chains 24 to 26 are stitched after placement.
  assign scan_out[26:24] = 3'd0;

endmodule
