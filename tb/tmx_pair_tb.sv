`timescale 1ns/1ps

module tmx_pair_tb;
  import tmx_tb_pkg::*;

  localparam int BLOCKS = 2;
  localparam int LINKS = 8;              // link directions, by source: 4 * block + port
  localparam int MAX_TOKENS = 65536;
  localparam int STREAM_DEPTH = 128;
  localparam int HOLD_LINE = 32;
  localparam int SLOT_COUNT = 16;
  localparam int RX_BUFFER_DEPTH = 34;
  localparam int QUEUE_LIMIT_RESET = 34;  // PORTp_CFG[13:8] after core reset
  localparam int DESKEW_DEPTH = 12;
  localparam int AHB_WAIT_LIMIT = 64;

  // Cycles from a token to its flit in the partner's checker with the shortest channel and no
  // lane skew: the TX lane register at T+5, the lane words at the falling rx edge, two deskew
  // stages and the elastic buffer. Each link checks its measured latency against the target.
  localparam int PATH_CYCLES = 10;
  localparam int SHORTEST_CHANNEL = 2;

  // CLOCKS AND RESETS
  real period_ns = 0.888;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_clk [BLOCKS][4];
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  // Even picosecond phases keep every rx edge off the core edges and the odd hclk edges.
  real rx_phase [BLOCKS][4] = '{'{0.060, 0.170, 0.250, 0.330}, '{0.110, 0.210, 0.290, 0.390}};

  // PINS OF BOTH BLOCKS
  logic [127:0] lane_rx [BLOCKS][4];
  wire  [127:0] lane_tx [BLOCKS][4];
  logic [255:0] net_bus [BLOCKS];
  wire  [7:0]   net_slot [BLOCKS];
  wire          net_slot_valid [BLOCKS];
  wire  [383:0] net_out [BLOCKS];
  wire  [3:0]   net_out_valid [BLOCKS];
  logic         hold_in [BLOCKS] = '{1'b1, 1'b1};
  wire          hold_out [BLOCKS];
  logic         ahb_hsel [BLOCKS] = '{1'b0, 1'b0};
  logic [15:0]  ahb_haddr [BLOCKS] = '{16'h0, 16'h0};
  logic [1:0]   ahb_htrans [BLOCKS] = '{2'b00, 2'b00};
  logic         ahb_hwrite [BLOCKS] = '{1'b0, 1'b0};
  logic [31:0]  ahb_hwdata [BLOCKS] = '{32'h0, 32'h0};
  wire  [31:0]  ahb_hrdata [BLOCKS];
  wire          ahb_hreadyout [BLOCKS];
  wire          ahb_hresp [BLOCKS];
  wire  [26:0]  scan_out [BLOCKS];

  // PROBES INTO EACH PORT
  logic [5:0]   rx_count [BLOCKS][4];     // receive payload buffer occupancy
  logic         rx_refused [BLOCKS][4];   // a payload pushed into a full buffer
  logic [5:0]   queue_count [BLOCKS][4];
  logic         replay_wait [BLOCKS][4];
  logic [127:0] checker_flit [BLOCKS][4];
  logic         checker_flit_valid [BLOCKS][4];
  logic [3:0][3:0] measured_tap [BLOCKS][4];
  logic [7:0]   rx_expected [BLOCKS][4];
  logic         rx_link_data [BLOCKS][4];
  logic [3:0]   rx_tries [BLOCKS][4];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    tmx_top dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .rx_clk0       (rx_clk[b][0]),
      .rx_clk1       (rx_clk[b][1]),
      .rx_clk2       (rx_clk[b][2]),
      .rx_clk3       (rx_clk[b][3]),
      .rx_rst_n0     (rx_rst_n),
      .rx_rst_n1     (rx_rst_n),
      .rx_rst_n2     (rx_rst_n),
      .rx_rst_n3     (rx_rst_n),
      .hclk          (hclk),
      .ahb_hresetn   (ahb_hresetn),
      .lane_rx0      (lane_rx[b][0]),
      .lane_rx1      (lane_rx[b][1]),
      .lane_rx2      (lane_rx[b][2]),
      .lane_rx3      (lane_rx[b][3]),
      .lane_tx0      (lane_tx[b][0]),
      .lane_tx1      (lane_tx[b][1]),
      .lane_tx2      (lane_tx[b][2]),
      .lane_tx3      (lane_tx[b][3]),
      .net_bus       (net_bus[b]),
      .net_slot      (net_slot[b]),
      .net_slot_valid(net_slot_valid[b]),
      .net_out       (net_out[b]),
      .net_out_valid (net_out_valid[b]),
      .hold_in       (hold_in[b]),
      .hold_out      (hold_out[b]),
      .ahb_hsel      (ahb_hsel[b]),
      .ahb_haddr     (ahb_haddr[b]),
      .ahb_htrans    (ahb_htrans[b]),
      .ahb_hwrite    (ahb_hwrite[b]),
      .ahb_hsize     (3'd2),
      .ahb_hwdata    (ahb_hwdata[b]),
      .ahb_hready    (ahb_hreadyout[b]),
      .ahb_hrdata    (ahb_hrdata[b]),
      .ahb_hreadyout (ahb_hreadyout[b]),
      .ahb_hresp     (ahb_hresp[b]),
      .scan_clk      (1'b0),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (27'd0),
      .scan_out      (scan_out[b])
    );

    assign rx_count[b][0] = dut.u_port0.u_scatter.buffer_count;
    assign rx_count[b][1] = dut.u_port1.u_scatter.buffer_count;
    assign rx_count[b][2] = dut.u_port2.u_scatter.buffer_count;
    assign rx_count[b][3] = dut.u_port3.u_scatter.buffer_count;
    assign rx_refused[b][0] = dut.u_port0.u_scatter.buffer_push && !dut.u_port0.u_scatter.buffer_write;
    assign rx_refused[b][1] = dut.u_port1.u_scatter.buffer_push && !dut.u_port1.u_scatter.buffer_write;
    assign rx_refused[b][2] = dut.u_port2.u_scatter.buffer_push && !dut.u_port2.u_scatter.buffer_write;
    assign rx_refused[b][3] = dut.u_port3.u_scatter.buffer_push && !dut.u_port3.u_scatter.buffer_write;
    assign queue_count[b][0] = dut.u_port0.queue_count;
    assign queue_count[b][1] = dut.u_port1.queue_count;
    assign queue_count[b][2] = dut.u_port2.queue_count;
    assign queue_count[b][3] = dut.u_port3.queue_count;
    assign replay_wait[b][0] = dut.u_port0.sts_replay_wait;
    assign replay_wait[b][1] = dut.u_port1.sts_replay_wait;
    assign replay_wait[b][2] = dut.u_port2.sts_replay_wait;
    assign replay_wait[b][3] = dut.u_port3.sts_replay_wait;
    assign checker_flit[b][0] = dut.u_port0.flit;
    assign checker_flit[b][1] = dut.u_port1.flit;
    assign checker_flit[b][2] = dut.u_port2.flit;
    assign checker_flit[b][3] = dut.u_port3.flit;
    assign checker_flit_valid[b][0] = dut.u_port0.flit_valid;
    assign checker_flit_valid[b][1] = dut.u_port1.flit_valid;
    assign checker_flit_valid[b][2] = dut.u_port2.flit_valid;
    assign checker_flit_valid[b][3] = dut.u_port3.flit_valid;
    assign measured_tap[b][0] = dut.u_port0.u_deskew.tap;
    assign measured_tap[b][1] = dut.u_port1.u_deskew.tap;
    assign measured_tap[b][2] = dut.u_port2.u_deskew.tap;
    assign measured_tap[b][3] = dut.u_port3.u_deskew.tap;
    assign rx_expected[b][0] = dut.u_port0.expected;
    assign rx_expected[b][1] = dut.u_port1.expected;
    assign rx_expected[b][2] = dut.u_port2.expected;
    assign rx_expected[b][3] = dut.u_port3.expected;
    assign rx_link_data[b][0] = dut.u_port0.link_data;
    assign rx_link_data[b][1] = dut.u_port1.link_data;
    assign rx_link_data[b][2] = dut.u_port2.link_data;
    assign rx_link_data[b][3] = dut.u_port3.link_data;
    assign rx_tries[b][0] = dut.u_port0.u_checker.tries;
    assign rx_tries[b][1] = dut.u_port1.u_checker.tries;
    assign rx_tries[b][2] = dut.u_port2.u_checker.tries;
    assign rx_tries[b][3] = dut.u_port3.u_checker.tries;
  end

  function automatic string block_name(input int b);
    return b == 0 ? "A" : "B";
  endfunction

  function automatic int link_of(input int b, input int p);
    return 4 * b + p;
  endfunction

  // FAILURE AND WATCHDOG
  string run_name = "";
  real watchdog_ns = 400000.0;
  bit checking = 1'b0;
  int fail_count = 0;
  string fail_message = "";

  task automatic fail(input string message);
    if (fail_count == 0)
      fail_message = message;
    fail_count++;
  endtask

  initial begin
    wait (fail_count > 0);
    report_peak();
    $display("BENCH FAIL %s: %s (at %0.3f ns)", run_name, fail_message, $realtime);
    $error("BENCH FAIL %s", fail_message);
    $finish;
  end

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // SETTINGS
  int link_latency = 24;
  int queue_limit = 29;
  bit limit_at_reset = 1'b0;              // PORTp_CFG is read, never written
  int rx_buffer_bound = RX_BUFFER_DEPTH;
  int hold_near = 1;
  int hold_far = 6;
  int hold_delay [BLOCKS][BLOCKS];          // [from][to]
  int errors_per_burst = 8;
  int slots = SLOT_COUNT;

  // lane skews by link, 0 to 11 words
  int skew [LINKS][4] = '{'{0, 3, 7, 1}, '{5, 0, 2, 11}, '{2, 6, 0, 4}, '{9, 7, 0, 0},
                          '{4, 0, 1, 8}, '{0, 11, 3, 2}, '{6, 2, 0, 5}, '{1, 0, 10, 3}};

  function automatic int max_skew(input int link);
    int result;
    result = 0;
    for (int k = 0; k < 4; k++)
      if (skew[link][k] > result)
        result = skew[link][k];
    return result;
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_rx_clock
    for (genvar p = 0; p < 4; p++) begin : g_port
      initial begin
        rx_clk[b][p] = 1'b0;
        #(rx_phase[b][p]);
        forever begin
          rx_clk[b][p] = 1'b1;
          #(period_ns / 2.0);
          rx_clk[b][p] = 1'b0;
          #(period_ns / 2.0);
        end
      end
    end
  end

  initial begin
    #0.301;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // SCHEDULES AND ARRAY NETS
  logic [127:0] sched [BLOCKS][4][SLOT_COUNT];

  function automatic logic [255:0] block_nets(input int b, input int index);
    return b == 0 ? array_nets(index, slots) : ~array_nets(index, slots);
  endfunction

  function automatic logic [95:0] expected_payload(input int b, input int p, input int index);
    return gather(sched[b][p][index % slots], block_nets(b, index));
  endfunction

  function automatic logic [95:0] expected_out(input int b, input int p, input int index);
    return scatter(sched[b][p][index % slots], expected_payload(1 - b, p, index));
  endfunction

  // SCOREBOARD STATE
  int unsigned cycle = 0;
  bit running = 1'b0;
  int token_count [BLOCKS] = '{0, 0};
  int first_token_cycle [BLOCKS] = '{-1, -1};
  int delivered [BLOCKS][4];
  int tx_new [LINKS];
  int tx_next [LINKS];
  bit tx_in_data [LINKS];
  logic [127:0] tx_history [LINKS][256];
  int resend_flits [LINKS];
  int latency [LINKS];
  // checked flits by receiving port, like the counters
  int crc_waits [LINKS];                  // CRC errors that start a wait
  int crc_in_wait [LINKS];                // CRC errors inside a wait, counted only
  int sequence_waits [LINKS];             // good IDLE or DATA newer than expected, outside a wait
  int retries [LINKS];                    // REPLAY flits sent again by the timer
  int wait_start [LINKS];
  bit wait_hit [LINKS];                   // a CRC error inside the wait
  bit was_waiting [LINKS];
  int was_tries [LINKS];
  int wait_longest = 0;
  int lead_peak = 0;                      // tokens of A minus tokens of B
  int lead_low = 0;
  int rx_peak = 0;
  int rx_peak_block = 0;
  int rx_peak_port = 0;
  real rx_peak_ns = 0.0;
  int queue_peak = 0;
  bit arr_valid [BLOCKS] = '{1'b0, 1'b0};
  int arr_index [BLOCKS] = '{0, 0};
  logic [255:0] arr_noise = 256'h3C5A_96E1_0FF0_C3A5_7E81_1EE1_0123_4567_89AB_CDEF_FEDC_BA98_7654_3210_A5A5_5A5A;

  // CHANNEL MODEL
  logic [127:0] stream [LINKS][STREAM_DEPTH];
  int write_ptr [LINKS];
  int read_ptr [LINKS];
  int injected = 0;
  logic [127:0] corrupt_mask [LINKS];
  bit corrupt_data_only [LINKS];

  // HOLD NETWORK
  logic [HOLD_LINE-1:0] hold_line [BLOCKS] = '{'1, '1};

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      tx_new[l] = 0;
      tx_next[l] = 0;
      tx_in_data[l] = 1'b0;
      resend_flits[l] = 0;
      latency[l] = -1;
      crc_waits[l] = 0;
      crc_in_wait[l] = 0;
      sequence_waits[l] = 0;
      retries[l] = 0;
      wait_start[l] = 0;
      wait_hit[l] = 1'b0;
      was_waiting[l] = 1'b0;
      was_tries[l] = 0;
      write_ptr[l] = 0;
      read_ptr[l] = 0;
      corrupt_mask[l] = '0;
      corrupt_data_only[l] = 1'b0;
      for (int e = 0; e < STREAM_DEPTH; e++)
        stream[l][e] = '0;
      for (int s = 0; s < 256; s++)
        tx_history[l][s] = '0;
    end
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        lane_rx[b][p] = '0;
        delivered[b][p] = 0;
      end
    net_bus = '{256'h0, 256'h0};
  end

  // CORE_CLK MONITOR
  // Every pin is sampled at the rising edge and so shows what the edge before loaded.
  always @(posedge core_clk) begin
    logic [127:0] flit;
    logic [7:0] kind;
    int seq;
    int link;
    int source;
    int occupancy;

    cycle = cycle + 1;

    // TOKENS AND ARRAY MODEL
    for (int b = 0; b < BLOCKS; b++) begin
      if (checking && net_slot_valid[b]) begin
        if (!running)
          fail($sformatf("block %s issued a token before run", block_name(b)));
        if (token_count[b] >= MAX_TOKENS)
          fail("token record is full");
        if (int'(net_slot[b]) != token_count[b] % slots)
          fail($sformatf("block %s token %0d has slot %0d, expected %0d", block_name(b), token_count[b],
                         net_slot[b], token_count[b] % slots));
        if (first_token_cycle[b] < 0)
          first_token_cycle[b] = cycle;
        token_count[b]++;
      end
      arr_valid[b] = checking && net_slot_valid[b];
      arr_index[b] = token_count[b] - 1;
    end
    if (token_count[0] - token_count[1] > lead_peak)
      lead_peak = token_count[0] - token_count[1];
    if (token_count[0] - token_count[1] < lead_low)
      lead_low = token_count[0] - token_count[1];

    // DELIVERIES, IN ORDER AND PAIRED WITH THE PARTNER'S WORD OF THE SAME INDEX
    for (int b = 0; b < BLOCKS; b++)
      for (int q = 0; q < 4; q++)
        if (checking && net_out_valid[b][q]) begin
          logic [95:0] got;
          int index;
          index = delivered[b][q];
          got = net_out[b][96*q +: 96];
          if (index >= token_count[b] || index >= token_count[1 - b])
            fail($sformatf("block %s port %0d delivered word %0d with tokens %0d and %0d issued",
                           block_name(b), q, index, token_count[0], token_count[1]));
          else if (got !== expected_out(b, q, index))
            fail($sformatf("block %s port %0d word %0d: got %h, expected %h", block_name(b), q, index,
                           got, expected_out(b, q, index)));
          delivered[b][q]++;
        end

    // RECEIVE PAYLOAD BUFFERS
    // A refused push counts as one entry past the full buffer.
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        occupancy = int'(rx_count[b][p]) + (rx_refused[b][p] === 1'b1 ? 1 : 0);
        if (checking) begin
          if ($isunknown(rx_count[b][p]))
            fail($sformatf("receive payload buffer count of block %s port %0d is unknown", block_name(b), p));
          // Print every port that overflows at this edge, since the run ends on the first failure.
          if (occupancy > rx_buffer_bound) begin
            string overflow;
            overflow = $sformatf("receive payload buffer of block %s port %0d needs %0d entries, bound %0d, with block A %0d tokens ahead after %0d errors",
                                 block_name(b), p, occupancy, rx_buffer_bound, token_count[0] - token_count[1], injected);
            $display("%s", overflow);
            fail(overflow);
          end
          if (occupancy > rx_peak) begin
            rx_peak = occupancy;
            rx_peak_block = b;
            rx_peak_port = p;
            rx_peak_ns = $realtime;
          end
          if (int'(queue_count[b][p]) > queue_peak)
            queue_peak = int'(queue_count[b][p]);
        end
      end

    // WAIT CAUSES
    // Each wait sends one REPLAY, so the REPLAY counter must equal the waits started here. A REPLAY
    // that restarts a walk its partner has already followed past s leaves two IDLE(next) flits,
    // which the partner takes as a sequence error.
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        logic [7:0] distance;
        flit = checker_flit[b][p];
        distance = flit[119:112] - rx_expected[b][p];
        if (checking && rx_link_data[b][p] === 1'b1 && checker_flit_valid[b][p] === 1'b1) begin
          if (!flit_good(flit) || !type_known(flit[127:120])) begin
            if (replay_wait[b][p] === 1'b0)
              crc_waits[link_of(b, p)]++;
            else
              crc_in_wait[link_of(b, p)]++;
          end else if (replay_wait[b][p] === 1'b0 && (flit[127:120] == TYPE_IDLE || flit[127:120] == TYPE_DATA)
                       && distance != 8'd0 && !distance[7])
            sequence_waits[link_of(b, p)]++;
        end
      end

    // WAIT LENGTH AND RETRIES
    // The replayed flit ends a wait within the round trip of 11 + 2L cycles. Only an error inside
    // the wait, which can hit the replayed flit, lets the wait run on to a retry by the timer.
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        int link;
        int length;
        link = link_of(b, p);
        if (checking && running) begin
          if (replay_wait[b][p] === 1'b1 && !was_waiting[link]) begin
            wait_start[link] = cycle;
            wait_hit[link] = 1'b0;
          end
          if (replay_wait[b][p] === 1'b1 && was_waiting[link] && int'(rx_tries[b][p]) > was_tries[link]) begin
            retries[link]++;
            if (!wait_hit[link])
              fail($sformatf("block %s port %0d sent its REPLAY again after %0d cycles of a wait without an error inside it",
                             block_name(b), p, cycle - wait_start[link]));
          end
          if (replay_wait[b][p] === 1'b0 && was_waiting[link]) begin
            length = cycle - wait_start[link];
            if (!wait_hit[link] && length > 11 + 2 * link_latency)
              fail($sformatf("block %s port %0d ended a wait after %0d cycles, past the round trip of %0d",
                             block_name(b), p, length, 11 + 2 * link_latency));
            if (!wait_hit[link] && length > wait_longest)
              wait_longest = length;
          end
          if (replay_wait[b][p] === 1'b1 && checker_flit_valid[b][p] === 1'b1
              && (!flit_good(checker_flit[b][p]) || !type_known(checker_flit[b][p][127:120])))
            wait_hit[link] = 1'b1;
        end
        was_waiting[link] = replay_wait[b][p] === 1'b1;
        was_tries[link] = int'(rx_tries[b][p]);
      end

    // ONE-WAY LATENCY, FROM THE FIRST TOKEN TO ITS DATA FLIT IN THE PARTNER'S CHECKER
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        source = link_of(1 - b, p);
        if (running && latency[source] < 0 && first_token_cycle[1 - b] >= 0 && checker_flit_valid[b][p] &&
            checker_flit[b][p][127:112] == {TYPE_DATA, 8'h00})
          latency[source] = int'(cycle) - first_token_cycle[1 - b];
      end

    // TX MONITOR
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        link = link_of(b, p);
        flit = lane_tx[b][p];
        if ($isunknown(flit))
          flit = '0;
        kind = flit[127:120];
        seq = int'(flit[119:112]);
        if (checking) begin
          if (flit == '0 || kind == TYPE_TRAIN) begin
            if (tx_in_data[link] && running)
              fail($sformatf("block %s port %0d left DATA during the run", block_name(b), p));
            tx_in_data[link] = 1'b0;
          end else begin
            if (!flit_good(flit) || !type_known(kind))
              fail($sformatf("block %s lane_tx%0d sent a bad flit %h", block_name(b), p, flit));
            if (!tx_in_data[link]) begin
              tx_in_data[link] = 1'b1;
              tx_next[link] = 0;
            end
            if (kind == TYPE_DATA) begin
              if (seq == tx_next[link]) begin
                if (tx_new[link] >= token_count[b])
                  fail($sformatf("block %s lane_tx%0d sent new DATA %0d with %0d tokens", block_name(b), p,
                                 tx_new[link], token_count[b]));
                else if (flit[111:16] !== expected_payload(b, p, tx_new[link]))
                  fail($sformatf("block %s lane_tx%0d DATA for token %0d has payload %h, expected %h",
                                 block_name(b), p, tx_new[link], flit[111:16], expected_payload(b, p, tx_new[link])));
                tx_history[link][seq] = flit;
                tx_next[link] = (tx_next[link] + 1) % 256;
                tx_new[link]++;
              end else begin
                if (tx_history[link][seq] != flit)
                  fail($sformatf("block %s lane_tx%0d resent seq %0d unlike its first send", block_name(b), p, seq));
                resend_flits[link]++;
              end
            end
          end
        end
      end

    // HOLD NETWORK INPUT
    for (int b = 0; b < BLOCKS; b++)
      hold_line[b] = {hold_line[b][HOLD_LINE-2:0], hold_out[b] !== 1'b0};
  end

  // The array and the hold network drive at the falling edge, and the channels take the TX
  // lane registers there. Each hold_in is the OR of both blocks' hold_out, each through its
  // own number of network stages.
  always @(negedge core_clk) begin
    logic held;
    logic [127:0] flit;
    for (int l = 0; l < LINKS; l++) begin
      flit = lane_tx[l / 4][l % 4];
      if ($isunknown(flit))
        flit = '0;
      if (corrupt_mask[l] != '0 && may_corrupt(flit, corrupt_data_only[l])) begin
        flit = flit ^ corrupt_mask[l];
        corrupt_mask[l] = '0;
        injected++;
      end
      stream[l][write_ptr[l] % STREAM_DEPTH] = flit;
      write_ptr[l]++;
      if (checking && (write_ptr[l] - read_ptr[l] > STREAM_DEPTH - 8 || write_ptr[l] - read_ptr[l] < 2))
        fail($sformatf("channel from block %s port %0d holds %0d flits", block_name(l / 4), l % 4,
                       write_ptr[l] - read_ptr[l]));
    end
    arr_noise = {arr_noise[254:0], arr_noise[255] ^ arr_noise[253] ^ arr_noise[250] ^ arr_noise[245]};
    for (int b = 0; b < BLOCKS; b++) begin
      net_bus[b] = arr_valid[b] ? block_nets(b, arr_index[b]) : arr_noise;
      held = 1'b0;
      for (int from = 0; from < BLOCKS; from++)
        held = held | hold_line[from][hold_delay[from][b] - 1];
      hold_in[b] = held;
    end
  end

  // CHANNEL OUTPUT ON EACH rx_clk
  // Block A port k receives from block B port k and the other way round.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_channel
    for (genvar p = 0; p < 4; p++) begin : g_port
      localparam int SOURCE = 4 * (1 - b) + p;

      always @(posedge rx_clk[b][p])
        read_ptr[SOURCE]++;

      always @(negedge rx_clk[b][p]) begin
        logic [127:0] word;
        int position;
        for (int k = 0; k < 4; k++) begin
          position = read_ptr[SOURCE] - skew[SOURCE][k];
          word = stream[SOURCE][((position % STREAM_DEPTH) + STREAM_DEPTH) % STREAM_DEPTH];
          lane_rx[b][p][32*k +: 32] = word[32*k +: 32];
        end
      end

      always @(posedge rx_clk[b][p])
        if (checking)
          for (int k = 0; k < 4; k++)
            if (measured_tap[b][p][k] > DESKEW_DEPTH - 1)
              fail($sformatf("deskew tap of block %s port %0d lane %0d is %0d, past the line's last word %0d",
                             block_name(b), p, k, measured_tap[b][p][k], DESKEW_DEPTH - 1));
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time on each block's port, so both blocks can be served together.
  // Both are forked with join_none and waited for by these flags, because Verilator drops the
  // variable of a fork...join from its split functions and its C++ then fails to compile.
  bit block_done [BLOCKS];

  task automatic ahb_transfer(input int b, input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(negedge hclk);
    ahb_hsel[b] = 1'b1;
    ahb_htrans[b] = 2'b10;
    ahb_haddr[b] = addr;
    ahb_hwrite[b] = write;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel[b] = 1'b0;
    ahb_htrans[b] = 2'b00;
    ahb_hwrite[b] = 1'b0;
    ahb_hwdata[b] = write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to %h of block %s still waiting after %0d hclk cycles", addr,
                       block_name(b), waited));
        break;
      end
    end while (ahb_hreadyout[b] !== 1'b1);
    rdata = ahb_hrdata[b];
    if (ahb_hresp[b] !== 1'b0)
      fail($sformatf("AHB %s of %h in block %s got ERROR", write ? "write" : "read", addr, block_name(b)));
    @(negedge hclk);
    ahb_hwdata[b] = 32'h0;
  endtask

  task automatic ahb_write(input int b, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(b, addr, 1'b1, data, ignored);
  endtask

  task automatic ahb_read(input int b, input logic [15:0] addr, output logic [31:0] data);
    ahb_transfer(b, addr, 1'b0, 32'h0, data);
  endtask

  // TEST STEPS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic reset_blocks();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      write_ptr[l] = link_latency - PATH_CYCLES - max_skew(l);
      read_ptr[l] = 0;
      if (write_ptr[l] < SHORTEST_CHANNEL)
        fail($sformatf("one-way latency %0d is shorter than the path of link %0d", link_latency, l));
    end
    repeat (12) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    cycles(2);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    cycles(6);
    checking = 1'b1;
  endtask

  task automatic wait_links(input int limit = 6000);
    logic [31:0] status [BLOCKS];
    int start;
    start = cycle;
    do begin
      block_done = '{1'b0, 1'b0};
      fork
        begin ahb_read(0, ADDR_STATUS, status[0]); block_done[0] = 1'b1; end
        begin ahb_read(1, ADDR_STATUS, status[1]); block_done[1] = 1'b1; end
      join_none
      wait (block_done[0] && block_done[1]);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("links not up after %0d cycles (STATUS %h and %h)", limit, status[0], status[1]));
        break;
      end
    end while (status[0][11:8] != 4'hF || status[1][11:8] != 4'hF);
  endtask

  task automatic read_counts(output int crc_errors [LINKS], output int replays [LINKS]);
    logic [31:0] value;
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        ahb_read(b, addr_port_counts(p), value);
        crc_errors[link_of(b, p)] = int'(value[15:0]);
        replays[link_of(b, p)] = int'(value[31:16]);
      end
  endtask

  task automatic check_port_status(input string where);
    logic [31:0] value;
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        ahb_read(b, addr_port_status(p), value);
        if (value[3:0] !== 4'b0001)
          fail($sformatf("block %s PORT%0d_STATUS reads %h %s", block_name(b), p, value, where));
      end
  endtask

  task automatic program_block(input int b);
    logic [31:0] value;
    ahb_write(b, ADDR_SLOTS, 32'(slots - 1));
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < slots; s++)
        for (int k = 0; k < 4; k++)
          ahb_write(b, addr_sched(p, s, k), sched[b][p][s][32*k +: 32]);

    // queue_limit with enable set and soft_reset clear, as the whole register is written
    for (int p = 0; p < 4; p++) begin
      if (limit_at_reset) begin
        ahb_read(b, addr_port_cfg(p), value);
        if (value !== (32'(QUEUE_LIMIT_RESET) << 8 | 32'h1))
          fail($sformatf("block %s PORT%0d_CFG reads %h at its reset value, expected queue_limit %0d and enable",
                         block_name(b), p, value, QUEUE_LIMIT_RESET));
        continue;
      end
      ahb_write(b, addr_port_cfg(p), 32'(queue_limit << 8) | 32'h1);
      ahb_read(b, addr_port_cfg(p), value);
      if (value[13:8] != 6'(queue_limit) || value[1:0] != 2'b01)
        fail($sformatf("block %s PORT%0d_CFG reads %h after writing queue_limit %0d", block_name(b), p, value,
                       queue_limit));
    end
  endtask

  function automatic bit may_corrupt(input logic [127:0] flit, input bit data_only);
    return flit != '0 && flit[127:120] != TYPE_TRAIN && (!data_only || flit[127:120] == TYPE_DATA);
  endfunction

  // The flit that the receiver will check next is corrupted, in the channel where no lane has
  // taken it yet, or else as it enters the channel.
  task automatic corrupt_next(input int link, input bit data_only, input int bit_index);
    int position;
    int start;
    for (position = read_ptr[link] + 1; position < write_ptr[link]; position++)
      if (may_corrupt(stream[link][position % STREAM_DEPTH], data_only)) begin
        stream[link][position % STREAM_DEPTH] ^= 128'h1 << bit_index;
        injected++;
        return;
      end
    corrupt_mask[link] = 128'h1 << bit_index;
    corrupt_data_only[link] = data_only;
    start = cycle;
    while (corrupt_mask[link] != '0) begin
      cycles(1);
      if (int'(cycle) - start > 400) begin
        fail($sformatf("no flit to corrupt on link %0d", link));
        return;
      end
    end
  endtask

  // Each error is put on the next flit once the receiver has left the wait of the one before,
  // so that every error starts a wait and a freeze of its own.
  task automatic error_burst(input int link, input int count, input int gap, input bit data_only);
    int receiver_block;
    int receiver_port;
    int start;
    receiver_block = 1 - link / 4;
    receiver_port = link % 4;
    for (int e = 0; e < count; e++) begin
      start = cycle;
      #0.2;
      while (replay_wait[receiver_block][receiver_port] !== 1'b0) begin
        cycles(1);
        if (int'(cycle) - start > 1000) begin
          fail($sformatf("block %s port %0d still in its replay wait after 1000 cycles", block_name(receiver_block),
                         receiver_port));
          return;
        end
      end
      if (gap > 0)
        cycles(gap);
      corrupt_next(link, data_only, 20 + (13 * e + 7 * gap) % 100);
      // the flit reaches the checker after the channel's last word, the deskew and the elastic buffer
      start = cycle;
      while (replay_wait[receiver_block][receiver_port] !== 1'b1) begin
        cycles(1);
        if (int'(cycle) - start > 200) begin
          fail($sformatf("block %s port %0d did not enter its replay wait for error %0d", block_name(receiver_block),
                         receiver_port, injected));
          return;
        end
      end
    end
  endtask

  task automatic drain(input int limit = 1000);
    int start;
    bit done;
    int paired;
    start = cycle;
    do begin
      cycles(8);
      paired = token_count[0] < token_count[1] ? token_count[0] : token_count[1];
      done = 1'b1;
      for (int b = 0; b < BLOCKS; b++)
        for (int p = 0; p < 4; p++)
          if (delivered[b][p] != paired || tx_new[link_of(b, p)] != token_count[b])
            done = 1'b0;
      if (int'(cycle) - start > limit) begin
        fail($sformatf("not drained after %0d cycles: tokens %0d and %0d, delivered A %0d %0d %0d %0d, B %0d %0d %0d %0d",
                       limit, token_count[0], token_count[1], delivered[0][0], delivered[0][1], delivered[0][2],
                       delivered[0][3], delivered[1][0], delivered[1][1], delivered[1][2], delivered[1][3]));
        return;
      end
    end while (!done);

    // Words of the block that ran further wait in the partner's buffer and its own queue.
    cycles(40);
    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++) begin
        if (int'(rx_count[b][p]) != token_count[1 - b] - paired)
          fail($sformatf("block %s port %0d holds %0d payloads after the run, its partner ran %0d tokens further",
                         block_name(b), p, rx_count[b][p], token_count[1 - b] - paired));
        if (int'(queue_count[b][p]) != token_count[b] - paired)
          fail($sformatf("block %s port %0d queues %0d scatter fields after the run, it ran %0d tokens further",
                         block_name(b), p, queue_count[b][p], token_count[b] - paired));
      end
  endtask

  task automatic report_peak();
    $display("lead of A over B from %0d to %0d tokens, scatter queue peak %0d", lead_low, lead_peak, queue_peak);
    $display("receive payload buffer peak %0d entries in block %s port %0d at %0.3f ns", rx_peak,
             block_name(rx_peak_block), rx_peak_port, rx_peak_ns);
    $display("FIGURE rx_payload_peak %0d", rx_peak);
    $display("FIGURE rx_payload_peak_L%0d %0d", link_latency, rx_peak);
  endtask

  // RUN
  initial begin
    int crc_before [LINKS];
    int replay_before [LINKS];
    int crc_after [LINKS];
    int replay_after [LINKS];
    int expected_errors;
    static int gaps [6] = '{0, 2, 5, 9, 14, 20};
    int only_gap;
    int widest_skew;
    int burst_count;
    int burst_gap [12];
    bit burst_data [12];
    logic [31:0] value;
    int error_link;
    string limit_setting;

    if (!$value$plusargs("link_latency=%d", link_latency))
      link_latency = 24;
    queue_limit = link_latency + 5;
    if ($value$plusargs("queue_limit=%s", limit_setting)) begin
      limit_at_reset = limit_setting == "reset";
      queue_limit = limit_at_reset ? QUEUE_LIMIT_RESET : limit_setting.atoi();
    end
    void'($value$plusargs("rx_buffer_bound=%d", rx_buffer_bound));
    void'($value$plusargs("hold_near=%d", hold_near));
    void'($value$plusargs("hold_far=%d", hold_far));
    void'($value$plusargs("errors=%d", errors_per_burst));
    run_name = $sformatf("L=%0d", link_latency);
    if (hold_near < 1 || hold_far < 1 || hold_near >= HOLD_LINE || hold_far >= HOLD_LINE)
      fail($sformatf("network delays %0d and %0d out of range", hold_near, hold_far));

    // A link shorter than the path plus its skew gets its skews cut down to what is left.
    widest_skew = 0;
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 4; k++)
        if (skew[l][k] > link_latency - PATH_CYCLES - SHORTEST_CHANNEL)
          skew[l][k] = link_latency - PATH_CYCLES - SHORTEST_CHANNEL;
      if (max_skew(l) > widest_skew)
        widest_skew = max_skew(l);
    end
    $display("lane skews up to %0d words", widest_skew);

    // bursts on any flit, then on DATA flits alone, at each gap after the wait before
    burst_count = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int g = 0; g < 6; g++)
        if ((kind == 1 || !$test$plusargs("data_only")) && (!$value$plusargs("gap=%d", only_gap) || only_gap == gaps[g])) begin
          burst_gap[burst_count] = gaps[g];
          burst_data[burst_count] = kind == 1;
          burst_count++;
        end
    if (burst_count == 0)
      fail("no burst of errors selected");

    // Block A sees its own hold_out soonest and block B's late, and B sees both late, so
    // that A runs on longest through every freeze that B raises and resumes first.
    hold_delay[0][0] = hold_near;
    hold_delay[0][1] = hold_far;
    hold_delay[1][0] = hold_far;
    hold_delay[1][1] = hold_far;
    $display("pair bench %s: queue_limit %0d%s, hold network %0d stages from A to A, %0d to B and from B",
             run_name, queue_limit, limit_at_reset ? " (reset value, not written)" : "", hold_near, hold_far);

    for (int b = 0; b < BLOCKS; b++)
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < SLOT_COUNT; s++)
          sched[b][p][s] = workload_word(4 * b + p, s);

    // START OF A RUN, IN BOTH BLOCKS
    reset_blocks();
    wait_links();
    cycles(100);
    read_counts(crc_before, replay_before);
    block_done = '{1'b0, 1'b0};
    fork
      begin program_block(0); block_done[0] = 1'b1; end
      begin program_block(1); block_done[1] = 1'b1; end
    join_none
    wait (block_done[0] && block_done[1]);
    cycles(50);
    check_port_status("before the run");
    running = 1'b1;
    block_done = '{1'b0, 1'b0};
    fork
      begin ahb_write(0, ADDR_CTRL, 32'h1); block_done[0] = 1'b1; end
      begin ahb_write(1, ADDR_CTRL, 32'h1); block_done[1] = 1'b1; end
    join_none
    wait (block_done[0] && block_done[1]);
    cycles(400);
    for (int l = 0; l < LINKS; l++) begin
      if (latency[l] != link_latency)
        fail($sformatf("one-way latency of link %0d (block %s port %0d) measured %0d cycles, target %0d",
                       l, block_name(l / 4), l % 4, latency[l], link_latency));
    end
    $display("one-way latency measured on all 8 links: %0d %0d %0d %0d %0d %0d %0d %0d cycles", latency[0],
             latency[1], latency[2], latency[3], latency[4], latency[5], latency[6], latency[7]);
    read_counts(crc_after, replay_after);
    for (int l = 0; l < LINKS; l++)
      if (crc_after[l] != crc_before[l] || replay_after[l] != replay_before[l])
        fail($sformatf("link %0d counted CRC errors or REPLAY flits at the start of the run", l));

    // ERRORS ON LINK A0 -> B0 ALONE
    // Bursts on any flit and on DATA flits alone, each error the given number of cycles
    // after the end of the wait before it.
    error_link = link_of(0, 0);
    expected_errors = 0;
    crc_before = crc_after;
    replay_before = replay_after;
    for (int l = 0; l < LINKS; l++) begin
      crc_waits[l] = 0;
      crc_in_wait[l] = 0;
      sequence_waits[l] = 0;
      retries[l] = 0;
    end
    for (int burst = 0; burst < burst_count; burst++) begin
      error_burst(error_link, errors_per_burst, burst_gap[burst], burst_data[burst]);
      expected_errors += errors_per_burst;
      cycles(120);
      $display("burst of %0d errors on %s flits, %0d cycles after each wait: lead of A %0d to %0d tokens, buffer peak %0d",
               errors_per_burst, burst_data[burst] ? "DATA" : "any", burst_gap[burst], lead_low, lead_peak, rx_peak);
    end
    cycles(300);
    if (injected != expected_errors)
      fail($sformatf("%0d errors injected, %0d planned", injected, expected_errors));

    // COUNTS AND STATUS
    read_counts(crc_after, replay_after);
    // The counts are indexed by the port that keeps them, the receiver. One REPLAY for each wait,
    // so a retry by the timer shows as a REPLAY beyond the waits. Only link A0 -> B0 has errors.
    for (int l = 0; l < LINKS; l++) begin
      int want;
      want = l == link_of(1, 0) ? expected_errors : 0;
      if (crc_after[l] - crc_before[l] != want || crc_waits[l] + crc_in_wait[l] != want
          || replay_after[l] - replay_before[l] != crc_waits[l] + sequence_waits[l] + retries[l]
          || (l != link_of(1, 0) && sequence_waits[l] != 0))
        fail($sformatf("block %s port %0d counted %0d CRC errors (%0d seen, %0d of them in a wait) and sent %0d REPLAY flits for %0d waits (%0d by sequence errors) and %0d retries, expected %0d CRC errors",
                       block_name(l / 4), l % 4, crc_after[l] - crc_before[l], crc_waits[l] + crc_in_wait[l],
                       crc_in_wait[l], replay_after[l] - replay_before[l], crc_waits[l] + sequence_waits[l],
                       sequence_waits[l], retries[l], want));
    end
    $display("block B port 0 counted %0d CRC errors for %0d errors, %0d of them in a wait, and sent %0d REPLAY flits for %0d waits, %0d started by sequence errors, and %0d retries; every other port 0 and 0",
             crc_after[4] - crc_before[4], expected_errors, crc_in_wait[4], replay_after[4] - replay_before[4],
             crc_waits[4] + sequence_waits[4], sequence_waits[4], retries[4]);
    $display("FIGURE longest_wait_L%0d %0d", link_latency, wait_longest);
    $display("FIGURE sequence_waits_L%0d %0d", link_latency, sequence_waits[4]);
    $display("FIGURE errors_in_wait_L%0d %0d", link_latency, crc_in_wait[4]);
    check_port_status("after the errors");
    for (int b = 0; b < BLOCKS; b++) begin
      ahb_read(b, ADDR_STATUS, value);
      if (value[3] !== 1'b0 || value[0] !== 1'b1)
        fail($sformatf("block %s STATUS reads %h after the errors", block_name(b), value));
    end

    // STOP AND DRAIN
    block_done = '{1'b0, 1'b0};
    fork
      begin ahb_write(0, ADDR_CTRL, 32'h0); block_done[0] = 1'b1; end
      begin ahb_write(1, ADDR_CTRL, 32'h0); block_done[1] = 1'b1; end
    join_none
    wait (block_done[0] && block_done[1]);
    drain();
    $display("%0d and %0d tokens, every word paired and in order on all 8 ports, %0d flits resent on A0 -> B0",
             token_count[0], token_count[1], resend_flits[link_of(0, 0)]);
    report_peak();

    #1.0;
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
