`timescale 1ns/1ps

module tmx_tb;
  import tmx_tb_pkg::*;

  localparam int MAX_TOKENS = 16384;
  localparam int STREAM_DEPTH = 256;
  localparam int AHB_MAX = 1200;
  localparam int VECTOR_WORDS = 2048;
  localparam int LATENESS_MARGIN = 9;   // limit + 5 queued, 3 edges to the push, 1 to the pin
  localparam int REPLAY_BOUND = 9;
  localparam int AHB_WAIT_LIMIT = 16;

  // CLOCKS AND RESETS
  real period_ns = 0.888;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_clk [4];
  logic core_rst_n = 1'b1;
  logic rx_rst_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic ahb_hresetn = 1'b1;

  // Even picosecond phases keep every rx edge off the core edges and the odd hclk edges.
  real rx_phase [4] = '{0.060, 0.170, 0.250, 0.330};
  real rx_step [4] = '{0.0, 0.0, 0.0, 0.0};

  // TEST MODE
  // With clocks_joined, scan_clk and hclk take core_clk's edges, so that the bench's own
  // processes stay on the edges that clock the design in test mode. With rx_parked, the
  // rx_clk pins stay high, while the channel model keeps its own rx_clk edges.
  localparam real SCAN_PERIOD_NS = 10.0;
  bit clocks_joined = 1'b0;
  bit rx_parked = 1'b0;
  wire rx_pin [4];
  for (genvar p = 0; p < 4; p++) begin : g_rx_pin
    assign rx_pin[p] = rx_clk[p] | rx_parked;
  end

  // PINS
  logic [127:0] lane_rx [4];
  wire  [127:0] lane_tx [4];
  logic [255:0] net_bus = '0;
  wire  [7:0]   net_slot;
  wire          net_slot_valid;
  wire  [383:0] net_out;
  wire  [3:0]   net_out_valid;
  logic         hold_in = 1'b1;
  wire          hold_out;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [26:0]  scan_in = '0;
  wire  [26:0]  scan_out;

  tmx_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_pin[0]),
    .rx_clk1       (rx_pin[1]),
    .rx_clk2       (rx_pin[2]),
    .rx_clk3       (rx_pin[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .lane_rx0      (lane_rx[0]),
    .lane_rx1      (lane_rx[1]),
    .lane_rx2      (lane_rx[2]),
    .lane_rx3      (lane_rx[3]),
    .lane_tx0      (lane_tx[0]),
    .lane_tx1      (lane_tx[1]),
    .lane_tx2      (lane_tx[2]),
    .lane_tx3      (lane_tx[3]),
    .net_bus       (net_bus),
    .net_slot      (net_slot),
    .net_slot_valid(net_slot_valid),
    .net_out       (net_out),
    .net_out_valid (net_out_valid),
    .hold_in       (hold_in),
    .hold_out      (hold_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURE AND WATCHDOG
  string test_name = "workload";
  real watchdog_ns = 20000.0;
  bit finished = 1'b0;

  // A failure is reported by one process, so that the report is not repeated at every check.
  int fail_count = 0;
  string fail_message = "";

  task automatic fail(input string message);
    if (fail_count == 0)
      fail_message = message;
    fail_count++;
  endtask

  initial begin
    wait (fail_count > 0);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, fail_message, $realtime);
    $error("BENCH FAIL %s", fail_message);
    $finish;
  end

  initial begin
    real waited;
    waited = 0.0;
    while (waited < watchdog_ns || watchdog_ns <= 0.0) begin
      #100.0;
      waited = waited + 100.0;
    end
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (clocks_joined) begin
        scan_clk = core_clk;
        hclk = core_clk;
      end
    end
  end

  // rx_clk follows the core period because the SerDes clock is frequency-locked to the partner.
  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    initial begin
      rx_clk[p] = 1'b0;
      #(rx_phase[p]);
      forever begin
        rx_clk[p] = 1'b1;
        #(period_ns / 2.0);
        rx_clk[p] = 1'b0;
        #(period_ns / 2.0 + rx_step[p]);
        rx_step[p] = 0.0;
      end
    end
  end

  initial begin
    #0.301;
    forever begin
      if (!clocks_joined)
        hclk = 1'b1;
      #1.25;
      if (!clocks_joined)
        hclk = 1'b0;
      #1.25;
    end
  end

  // MODELS OF THE SOFTWARE VIEW
  int slots = 256;
  bit run_model = 1'b0;
  logic [127:0] sched_model [4][256];
  logic [95:0] staging_model = '0;
  logic [31:0] cfg_model [4];
  bit port_enabled [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit checking = 1'b0;
  bit core_in_reset = 1'b1;

  // TOKENS, ARRAY AND SCOREBOARD STATE
  int unsigned cycle = 0;
  int token_count = 0;
  logic [7:0] token_slot [MAX_TOKENS];
  int token_cycle [MAX_TOKENS];
  int delivered [4] = '{0, 0, 0, 0};
  int tx_new [4] = '{0, 0, 0, 0};
  int max_lateness = 0;
  logic [95:0] last_net_out [4];
  int reset_edges = 0;
  bit use_vectors = 1'b0;
  int vector_checks [4] = '{0, 0, 0, 0};
  logic [95:0] vectors0 [VECTOR_WORDS];
  logic [95:0] vectors1 [VECTOR_WORDS];
  logic [95:0] vectors2 [VECTOR_WORDS];
  logic [95:0] vectors3 [VECTOR_WORDS];
  bit arr_valid = 1'b0;
  int arr_index = 0;
  logic [255:0] arr_noise = 256'h3C5A_96E1_0FF0_C3A5_7E81_1EE1_0123_4567_89AB_CDEF_FEDC_BA98_7654_3210_A5A5_5A5A;

  // HOLD NETWORK
  int echo_delay = 3;
  logic [15:0] echo_line = '1;
  bit hold_force = 1'b0;
  bit hold_x = 1'b0;
  logic [3:0] hold_in_seen = '1;
  logic [1:0] hold_out_seen = '1;
  int local_gaps = 0;
  int token_gaps = 0;
  int hold_rises = 0;
  int quiet_cycles = 0;
  bit token_seen_in_run = 1'b0;

  // CHANNEL MODEL, INDEXED BY THE SOURCE PORT OF EACH LINK DIRECTION
  logic [127:0] stream [4][STREAM_DEPTH];
  int write_ptr [4] = '{0, 0, 0, 0};
  int read_ptr [4] = '{0, 0, 0, 0};
  int link_latency [4] = '{4, 4, 5, 4};
  int skew [4][4] = '{'{0, 3, 7, 1}, '{5, 0, 2, 7}, '{2, 6, 0, 4}, '{7, 7, 0, 0}};  // set by run
  logic [127:0] last_pushed [4];
  int hold_back [4] = '{0, 0, 0, 0};
  int shrink [4] = '{0, 0, 0, 0};
  // Training gaps carry lane words one bit off the marker. The first eleven words after a TRAIN
  // flit, where a false marker would upset the taps, carry eleven different bits that stay for
  // a whole training, and the set moves on at each link up from a start that differs by run.
  int near_bit [4] = '{0, 5, 10, 15};
  int gap_position [4] = '{0, 0, 0, 0};
  // With off_lane set, lane off_lane of every TRAIN flit has one compared bit inverted, and the
  // gap carries the TRAIN lane words with the same bit off, placed against the lane skew so that
  // they arrive on the raw lanes in one rx cycle. No lane word then matches its marker on that
  // lane, so no tap is measured, and the other three lanes never come within the measurement
  // window of that lane's next true marker once the lanes are clean again.
  int off_lane [4] = '{-1, -1, -1, -1};
  int off_bit [4] = '{19, 3, 10, 3};           // a compared bit of each lane
  bit train_bad [4] = '{0, 0, 0, 0};           // every TRAIN flit gets a bad CRC
  bit corrupt_all [4] = '{0, 0, 0, 0};
  bit train_one_bad [4] = '{0, 0, 0, 0};       // the next TRAIN(1) sent beside the partner's TRAIN(1)

  // error injection: flip inject_mask in the inject_nth flit of inject_type, or drop it
  bit inject_armed [4] = '{0, 0, 0, 0};
  logic [7:0] inject_type [4];
  int inject_nth [4] = '{0, 0, 0, 0};
  logic [127:0] inject_mask [4];
  bit inject_drop [4] = '{0, 0, 0, 0};
  int injected [4] = '{0, 0, 0, 0};

  // arrival of an errored flit and the freeze that follows, for the rx path latency
  int error_pos [4] = '{-1, -1, -1, -1};
  int error_arrival [4] = '{-1, -1, -1, -1};
  int rx_path [4] = '{-1, -1, -1, -1};

  // REPLAY flits and the resend that answers them
  int replay_pos [4] = '{-1, -1, -1, -1};    // by the port that sent the REPLAY
  int replay_seq [4] = '{0, 0, 0, 0};         // the rest by the port that resends
  int replay_arrival [4] = '{-1, -1, -1, -1};
  int replay_next [4] = '{0, 0, 0, 0};
  int replay_latency [4] = '{-1, -1, -1, -1};
  int resend_start [4] = '{-1, -1, -1, -1};
  int resend_flits [4] = '{0, 0, 0, 0};
  int last_replay_seq [4] = '{-1, -1, -1, -1};
  int last_replay_cycle [4] = '{-1, -1, -1, -1};
  int replay_interval [4] = '{-1, -1, -1, -1};
  int replay_streak [4] = '{0, 0, 0, 0};
  int replay_odd_intervals [4] = '{0, 0, 0, 0};
  int streak_at_restart [4] = '{0, 0, 0, 0};
  int tx_restarts [4] = '{0, 0, 0, 0};
  int train_entry_cycle [4] = '{0, 0, 0, 0};
  int data_entry_cycle [4] = '{0, 0, 0, 0};
  int first_train_entry [4] = '{-1, -1, -1, -1};   // the first since the test cleared them
  int first_data_entry [4] = '{-1, -1, -1, -1};
  int forge_seq [4] = '{-1, -1, -1, -1};      // a REPLAY(seq) added to the channel from this port
  int forge_after [4] = '{-1, -1, -1, -1};    // a second REPLAY(seq), one flit behind that one
  int forge_type [4] = '{-1, -1, -1, -1};     // a flit of an unknown type with a good CRC
  int echo_first [4] = '{-1, -1, -1, -1};     // corrupt this flit and the third after it behind a REPLAY
  int since_replay [4] = '{-1, -1, -1, -1};
  int since_resend [4] = '{0, 0, 0, 0};
  int walk_breaks [4] = '{0, 0, 0, 0};        // other flits between two resend flits

  // TX MONITOR STATE
  bit tx_in_data [4] = '{0, 0, 0, 0};
  int tx_next [4] = '{0, 0, 0, 0};
  int tx_last_train [4] = '{-1, -1, -1, -1};
  int cadence_hold [4] = '{0, 0, 0, 0};     // TRAIN spacing unchecked until this cycle
  logic [127:0] tx_history [4][256];
  bit tx_history_valid [4][256];
  int tx_latency [4] = '{-1, -1, -1, -1};
  bit tx_was_resend [4] = '{0, 0, 0, 0};
  int tx_new_seq [4] = '{-1, -1, -1, -1};   // seq of a new DATA flit at this edge

  // the bench's own CRC against known flits
  initial begin
    logic [127:0] known [5];
    known = '{128'hC300_5A3C_96E1_0FF0_C3A5_7E81_1EE1_A2F2, 128'hC301_5A3C_96E1_0FF0_C3A5_7E81_1EE1_E791,
              128'h0F00_0000_0000_0000_0000_0000_0000_3207, 128'h5A05_0000_0000_0000_0000_0000_0000_1945,
              128'h3C01_0B0A_0908_0706_0504_0302_0100_DBB3};
    for (int i = 0; i < 5; i++)
      if (!flit_good(known[i]))
        fail($sformatf("bench CRC disagrees on %h", known[i]));
  end

  // Resets fall at time 0, so that their asynchronous assertion acts before any clock edge.
  initial begin
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1'b0;
      lane_rx[p] = '0;
      cfg_model[p] = 32'h0000_2201;
      last_pushed[p] = '0;
      inject_type[p] = TYPE_DATA;
      inject_mask[p] = '0;
      for (int w = 0; w < 256; w++) begin
        sched_model[p][w] = '0;
        tx_history[p][w] = '0;
        tx_history_valid[p][w] = 1'b0;
      end
      for (int e = 0; e < STREAM_DEPTH; e++)
        stream[p][e] = '0;
    end
    for (int t = 0; t < MAX_TOKENS; t++) begin
      token_slot[t] = '0;
      token_cycle[t] = 0;
    end
  end

  // Each lane gets its marker with one compared bit inverted, a different bit each time.
  function automatic logic [127:0] near_marker_flit(input int count);
    logic [127:0] flit;
    int lane0_bit;
    int lane3_bit;
    flit = {8'hC3, 8'h00, 16'h5A3C, 32'h96E1_0FF0, 32'hC3A5_7E81, 16'h1EE1, 16'h0000};
    lane0_bit = 16 + count % 16;
    lane3_bit = count % 24 < 16 ? count % 24 : count % 24 + 8;
    flit[lane0_bit] = ~flit[lane0_bit];
    flit[32 + count % 32] = ~flit[32 + count % 32];
    flit[64 + (count + 7) % 32] = ~flit[64 + (count + 7) % 32];
    flit[96 + lane3_bit] = ~flit[96 + lane3_bit];
    flit[15:0] = ~crc16(flit[127:16]);
    return flit;
  endfunction

  function automatic logic [127:0] off_lane_flit(input int source, input logic [127:0] flit, input bit gap);
    logic [127:0] off;
    int lane;
    int offset;
    lane = off_lane[source];
    off = {TYPE_TRAIN, 8'h00, TRAIN_MARKER, 16'h0000};
    off[32*lane + off_bit[lane]] = ~off[32*lane + off_bit[lane]];
    offset = max_skew(source) + 4;
    if (!gap)
      flit[32*lane + off_bit[lane]] = ~flit[32*lane + off_bit[lane]];
    else
      for (int k = 0; k < 4; k++)
        if (gap_position[source] == offset - skew[source][k])
          flit[32*k +: 32] = off[32*k +: 32];
    return flit;
  endfunction

  function automatic int max_skew(input int source);
    int result;
    result = 0;
    for (int k = 0; k < 4; k++)
      if (skew[source][k] > result)
        result = skew[source][k];
    return result;
  endfunction

  function automatic logic [95:0] vector_word(input int port, input int index);
    case (port)
      0: return vectors0[index];
      1: return vectors1[index];
      2: return vectors2[index];
      default: return vectors3[index];
    endcase
  endfunction

  function automatic logic [95:0] expected_out(input int port, input int index);
    logic [7:0] slot;
    logic [95:0] payload;
    slot = token_slot[index];
    payload = gather(sched_model[partner(port)][slot], array_nets(index, slots));
    return scatter(sched_model[port][slot], payload);
  endfunction

  function automatic logic [95:0] expected_payload(input int port, input int index);
    return gather(sched_model[port][token_slot[index]], array_nets(index, slots));
  endfunction

  // CORE_CLK MONITOR
  // Every pin is sampled at the rising edge and so shows what the edge before loaded.
  always @(posedge core_clk) begin
    logic [127:0] flit;
    logic [7:0] kind;
    int seq;
    bit push_twice;
    bit partner_train_one;
    bit skip;

    cycle = cycle + 1;

    if (checking && !core_in_reset) begin
      if ($isunknown({net_slot_valid, net_out_valid, hold_out, scan_out}) ||
          $isunknown({lane_tx[0], lane_tx[1], lane_tx[2], lane_tx[3]}) ||
          (net_slot_valid && $isunknown(net_slot)))
        fail($sformatf("unknown control output: net_slot_valid %b net_out_valid %b hold_out %b scan_out %b lane_tx %b%b%b%b",
                       net_slot_valid, net_out_valid, hold_out, scan_out, $isunknown(lane_tx[3]),
                       $isunknown(lane_tx[2]), $isunknown(lane_tx[1]), $isunknown(lane_tx[0])));
    end

    hold_in_seen = {hold_in_seen[2:0], hold_in};
    hold_out_seen = {hold_out_seen[0], hold_out};
    if (checking && hold_out_seen == 2'b01)
      hold_rises++;

    // TOKENS AND FREEZE RULES
    if (checking && !core_in_reset) begin
      if (!run_model)
        quiet_cycles++;
      else
        quiet_cycles = 0;

      if (net_slot_valid) begin
        if (quiet_cycles > 12)
          fail("token issued while run is clear");
        if (hold_out_seen[1])
          fail("token issued one edge after hold_out was set");
        if (hold_in_seen[3])
          fail("token issued two edges after hold_in was set");
        if (token_count >= MAX_TOKENS)
          fail("token record is full");
        if (int'(net_slot) != token_count % slots)
          fail($sformatf("token %0d has slot %0d, expected %0d", token_count, net_slot, token_count % slots));
        token_slot[token_count] = net_slot;
        token_cycle[token_count] = cycle;
        token_count++;
        token_seen_in_run = 1'b1;
      end else if (run_model && token_seen_in_run) begin
        token_gaps++;
        if (!hold_out_seen[1] && !hold_in_seen[3])
          local_gaps++;
      end

      if (quiet_cycles > 12 && !hold_out)
        fail("hold_out is clear while run is clear");
    end

    // ARRAY MODEL
    arr_valid = net_slot_valid && checking;
    arr_index = token_count - 1;

    // DELIVERIES
    if (checking && !core_in_reset) begin
      for (int q = 0; q < 4; q++) begin
        if (!net_out_valid[q] && net_out[96*q +: 96] !== last_net_out[q])
          fail($sformatf("net_out of port %0d changed without net_out_valid", q));
        if (net_out_valid[q]) begin
          logic [95:0] got;
          logic [95:0] want;
          int index;
          index = delivered[q];
          got = net_out[96*q +: 96];
          if (!port_enabled[q])
            fail($sformatf("net_out_valid[%0d] on a disabled port", q));
          if (index >= token_count)
            fail($sformatf("port %0d delivered word %0d with only %0d tokens issued", q, index, token_count));
          want = expected_out(q, index);
          if (got !== want)
            fail($sformatf("port %0d word %0d (slot %0d): got %h, expected %h", q, index, token_slot[index], got, want));
          if (use_vectors && index < VECTOR_WORDS) begin
            if (got !== vector_word(q, index))
              fail($sformatf("port %0d word %0d: got %h, reference model gives %h", q, index, got, vector_word(q, index)));
            vector_checks[q]++;
          end
          if (token_count - (index + 1) > int'(cfg_model[q][13:8]) + LATENESS_MARGIN)
            fail($sformatf("port %0d word %0d came %0d tokens after its token with a queue limit of %0d",
                           q, index, token_count - (index + 1), cfg_model[q][13:8]));
          if (token_count - (index + 1) > max_lateness)
            max_lateness = token_count - (index + 1);
          delivered[q]++;
        end
      end
    end

    for (int q = 0; q < 4; q++)
      last_net_out[q] = net_out[96*q +: 96];

    // CORE RESET AT THE PINS
    // The top's pin registers reset at the first edge of the synchronized reset and the
    // partitions one edge later; one more edge is allowed for each.
    if (core_rst_n)
      reset_edges = 0;
    else
      reset_edges++;
    if (checking && reset_edges >= 3 &&
        (net_slot_valid !== 1'b0 || net_out_valid !== 4'h0 || hold_out !== 1'b1 || net_out !== '0))
      fail("net_slot_valid, net_out_valid, net_out or hold_out not at its reset value in core reset");
    if (checking && reset_edges >= 4)
      for (int p = 0; p < 4; p++)
        if (lane_tx[p] !== '0)
          fail($sformatf("lane_tx%0d not all zero in core reset", p));

    // TX MONITOR AND CHANNEL INPUT
    for (int p = 0; p < 4; p++) begin
      flit = lane_tx[p];
      if ($isunknown(flit))
        for (int b = 0; b < 128; b++)
          if ($isunknown(flit[b]))
            flit[b] = 1'b0;
      kind = flit[127:120];
      seq = int'(flit[119:112]);
      tx_was_resend[p] = 1'b0;
      tx_new_seq[p] = -1;

      if (checking && !core_in_reset) begin
        if (flit == '0) begin
          if (tx_in_data[p]) begin
            streak_at_restart[p] = replay_streak[p];
            last_replay_seq[p] = -1;
            tx_restarts[p]++;
            train_entry_cycle[p] = cycle;
            if (first_train_entry[p] < 0)
              first_train_entry[p] = cycle;
          end
          tx_in_data[p] = 1'b0;
        end else begin
          if (!flit_good(flit) || !type_known(kind))
            fail($sformatf("lane_tx%0d sent a bad flit %h", p, flit));
          if (kind == TYPE_TRAIN) begin
            if (flit[111:16] != TRAIN_MARKER || flit[119:113] != '0)
              fail($sformatf("lane_tx%0d sent a malformed TRAIN flit %h", p, flit));
            if (!tx_in_data[p] && tx_last_train[p] >= 0 && int'(cycle) > cadence_hold[p] &&
                int'(cycle) - tx_last_train[p] != TRAIN_PERIOD)
              fail($sformatf("lane_tx%0d TRAIN flits %0d cycles apart", p, int'(cycle) - tx_last_train[p]));
            tx_last_train[p] = cycle;
            if (tx_in_data[p]) begin
              streak_at_restart[p] = replay_streak[p];
              last_replay_seq[p] = -1;
              tx_restarts[p]++;
              train_entry_cycle[p] = cycle;
              if (first_train_entry[p] < 0)
                first_train_entry[p] = cycle;
            end
            tx_in_data[p] = 1'b0;
          end else begin
            if (!tx_in_data[p]) begin
              tx_in_data[p] = 1'b1;
              near_bit[p] = near_bit[p] + 7;
              data_entry_cycle[p] = cycle;
              if (first_data_entry[p] < 0)
                first_data_entry[p] = cycle;
              tx_next[p] = 0;
              for (int w = 0; w < 256; w++)
                tx_history_valid[p][w] = 1'b0;
            end
            tx_last_train[p] = -1;
            if (kind == TYPE_IDLE) begin
              if (seq != tx_next[p])
                fail($sformatf("lane_tx%0d IDLE carries seq %0d, next is %0d", p, seq, tx_next[p]));
              if (flit[111:16] != '0)
                fail($sformatf("lane_tx%0d IDLE with a payload", p));
            end else if (kind == TYPE_REPLAY) begin
              if (flit[111:16] != '0)
                fail($sformatf("lane_tx%0d REPLAY with a payload", p));
              if (seq == last_replay_seq[p]) begin
                replay_interval[p] = int'(cycle) - last_replay_cycle[p];
                replay_streak[p]++;
                if (replay_interval[p] < 127 || replay_interval[p] > 129)
                  replay_odd_intervals[p]++;
              end else begin
                replay_streak[p] = 1;
              end
              last_replay_seq[p] = seq;
              last_replay_cycle[p] = cycle;
            end else if (seq == tx_next[p]) begin
              if (tx_new[p] >= token_count)
                fail($sformatf("lane_tx%0d sent new DATA %0d with only %0d tokens", p, tx_new[p], token_count));
              if (flit[111:16] !== expected_payload(p, tx_new[p]))
                fail($sformatf("lane_tx%0d DATA for token %0d (slot %0d) has payload %h, expected %h",
                               p, tx_new[p], token_slot[tx_new[p]], flit[111:16], expected_payload(p, tx_new[p])));
              if (tx_latency[p] < 0)
                tx_latency[p] = int'(cycle) - token_cycle[tx_new[p]];
              tx_history[p][seq] = flit;
              tx_new_seq[p] = seq;
              tx_history_valid[p][seq] = 1'b1;
              tx_next[p] = (tx_next[p] + 1) % 256;
              tx_new[p]++;
            end else begin
              if (!tx_history_valid[p][seq] || tx_history[p][seq] != flit)
                fail($sformatf("lane_tx%0d resent seq %0d unlike its first send", p, seq));
              tx_was_resend[p] = 1'b1;
              resend_flits[p]++;
              if (since_resend[p] > 0 && since_resend[p] < 6)
                walk_breaks[p]++;
              since_resend[p] = 0;
              if (replay_arrival[p] >= 0 && replay_latency[p] < 0 && seq == replay_seq[p]) begin
                replay_latency[p] = int'(cycle) - replay_arrival[p];
                resend_start[p] = cycle;
              end
              if (net_slot_valid && resend_start[p] >= 0 && int'(cycle) > resend_start[p] + 2)
                fail($sformatf("token issued while port %0d resends", p));
            end
          end
        end
      end

      if (!tx_was_resend[p] && since_resend[p] < 1000)
        since_resend[p]++;

      // corruption and drops
      skip = 1'b0;
      push_twice = 1'b0;
      gap_position[p] = kind == TYPE_TRAIN ? 0 : gap_position[p] + 1;
      partner_train_one = lane_tx[partner(p)][127:112] === {TYPE_TRAIN, 8'h01};
      if (kind == TYPE_TRAIN && (train_bad[p] || (train_one_bad[p] && flit[112] && partner_train_one))) begin
        flit[0] = ~flit[0];
        train_one_bad[p] = train_bad[p] && train_one_bad[p];
      end
      if (corrupt_all[p] && flit != '0)
        flit[0] = ~flit[0];
      if (echo_first[p] >= 0) begin
        if (kind == TYPE_REPLAY && since_replay[p] < 0)
          since_replay[p] = 0;
        else if (since_replay[p] >= 0)
          since_replay[p]++;
        if (since_replay[p] == echo_first[p] || since_replay[p] == echo_first[p] + 3)
          flit[40] = ~flit[40];
        if (since_replay[p] == echo_first[p] + 3) begin
          echo_first[p] = -1;
          since_replay[p] = -1;
        end
      end
      if (off_lane[p] >= 0 && kind == TYPE_TRAIN)
        flit = off_lane_flit(p, flit, 1'b0);
      if (flit == '0) begin
        flit = near_marker_flit(near_bit[p] + gap_position[p]);
        if (off_lane[p] >= 0)
          flit = off_lane_flit(p, flit, 1'b1);
      end
      if (inject_armed[p] && kind == inject_type[p] && flit != '0) begin
        if (inject_nth[p] <= 1) begin
          if (inject_drop[p]) begin
            if (last_pushed[p][127:120] == TYPE_DATA || last_pushed[p][127:120] == TYPE_IDLE) begin
              flit = last_pushed[p];
              inject_armed[p] = 1'b0;
              injected[p]++;
            end
          end else begin
            flit = flit ^ inject_mask[p];
            inject_armed[p] = 1'b0;
            injected[p]++;
            error_pos[p] = write_ptr[p];
            error_arrival[p] = -1;
          end
        end else begin
          inject_nth[p]--;
        end
      end
      if (kind == TYPE_REPLAY && flit == lane_tx[p]) begin
        replay_pos[p] = write_ptr[p];
        replay_seq[partner(p)] = seq;
      end
      if (shrink[p] > 0 && kind == TYPE_IDLE) begin
        skip = 1'b1;
        shrink[p]--;
      end else if (hold_back[p] > 0 && (kind == TYPE_IDLE || kind == TYPE_DATA)) begin
        push_twice = 1'b1;
        hold_back[p]--;
      end
      if (!skip) begin
        stream[p][write_ptr[p] % STREAM_DEPTH] = flit;
        write_ptr[p]++;
        if (push_twice) begin
          stream[p][write_ptr[p] % STREAM_DEPTH] = flit;
          write_ptr[p]++;
        end
        last_pushed[p] = flit;
      end

      // a REPLAY that no error asked for, added behind a DATA or IDLE flit
      if (forge_seq[p] >= 0 && (kind == TYPE_DATA || kind == TYPE_IDLE)) begin
        logic [127:0] forged;
        forged = {TYPE_REPLAY, 8'(forge_seq[p]), 96'h0, 16'h0};
        forged[15:0] = crc16(forged[127:16]);
        replay_pos[p] = write_ptr[p];
        replay_seq[partner(p)] = forge_seq[p];
        stream[p][write_ptr[p] % STREAM_DEPTH] = forged;
        write_ptr[p]++;
        forge_seq[p] = forge_after[p];
        forge_after[p] = -1;
      end
      if (forge_type[p] >= 0 && kind == TYPE_DATA) begin
        logic [127:0] forged;
        forged = {8'(forge_type[p]), flit[119:16], 16'h0};
        forged[15:0] = crc16(forged[127:16]);
        stream[p][write_ptr[p] % STREAM_DEPTH] = forged;
        write_ptr[p]++;
        forge_type[p] = -1;
      end
      if (write_ptr[p] - read_ptr[p] > STREAM_DEPTH - 16 || write_ptr[p] - read_ptr[p] < 2)
        fail($sformatf("channel from port %0d holds %0d flits", p, write_ptr[p] - read_ptr[p]));
    end

    // RX PATH LATENCY FROM THE FREEZE OF AN ERRORED FLIT
    for (int d = 0; d < 4; d++) begin
      int source;
      source = partner(d);
      if (error_arrival[source] >= 0 && rx_path[d] < 0) begin
        if (int'(cycle) - error_arrival[source] > 30)
          error_arrival[source] = -1;
        else if (!net_slot_valid && run_model && token_seen_in_run)
          rx_path[d] = int'(cycle) - error_arrival[source] - 3;
      end
    end

    // HOLD ECHO
    echo_line = {echo_line[14:0], hold_out !== 1'b0};
  end

  // HISTORY SRAM ENABLES
  // Sampled at the falling edge, after the SRAM model and the TX monitor have both taken the
  // rising one, so both show what the edge before loaded. A read must lie within a resend, so
  // one with no resend flit from 4 cycles before it to 8 after it fails, unless the link
  // restarts first and drops it. A REPLAY(next) that ends the walk drops it too, and reaches
  // the lanes at most REPLAY_BOUND cycles before the read, since it is decoded no more than
  // two edges after the decode that issued the read.
  localparam int READ_BEFORE = 4;
  localparam int READ_AFTER = 8;
  int hist_writes [4] = '{0, 0, 0, 0};
  int hist_reads [4] = '{0, 0, 0, 0};
  int last_resend_cycle [4] = '{-1000, -1000, -1000, -1000};
  int hist_pending [4] = '{-1, -1, -1, -1};
  int walk_end_cycle [4] = '{-1000, -1000, -1000, -1000};   // last good REPLAY(next) on the lanes

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      bit ce;
      bit we;
      if (!checking || core_in_reset || !tmx_hist_pins::seen[p]) begin
        hist_pending[p] = -1;
        continue;
      end
      ce = tmx_hist_pins::ce[p];
      we = tmx_hist_pins::we[p];
      if ($isunknown({tmx_hist_pins::ce[p], tmx_hist_pins::we[p]}))
        fail($sformatf("hist_ce or hist_we of port %0d is unknown", p));
      if (tx_was_resend[p]) begin
        last_resend_cycle[p] = cycle;
        hist_pending[p] = -1;
      end
      if (!tx_in_data[p])
        hist_pending[p] = -1;

      if (ce && we) begin
        hist_writes[p]++;
        if (tx_new_seq[p] < 0)
          fail($sformatf("history write on port %0d with no new DATA flit on lane_tx%0d", p, p));
        else if (int'(tmx_hist_pins::addr[p]) != tx_new_seq[p] ||
                 tmx_hist_pins::wdata[p] !== tx_history[p][tx_new_seq[p]])
          fail($sformatf("history write on port %0d at %0d of %h, lane_tx%0d sent seq %0d",
                         p, tmx_hist_pins::addr[p], tmx_hist_pins::wdata[p], p, tx_new_seq[p]));
      end else if (tx_new_seq[p] >= 0) begin
        fail($sformatf("new DATA flit seq %0d on lane_tx%0d with no history write", tx_new_seq[p], p));
      end

      if (ce && !we) begin
        hist_reads[p]++;
        if (int'(cycle) - last_resend_cycle[p] > READ_BEFORE && hist_pending[p] < 0 &&
            int'(cycle) - walk_end_cycle[p] > REPLAY_BOUND)
          hist_pending[p] = cycle;
      end
      if (hist_pending[p] >= 0 && int'(cycle) - hist_pending[p] > READ_AFTER)
        fail($sformatf("history read on port %0d at cycle %0d with no resend flit near it", p, hist_pending[p]));
    end
  end

  // the array and the hold network drive at the falling edge
  always @(negedge core_clk) begin
    arr_noise = {arr_noise[254:0], arr_noise[255] ^ arr_noise[253] ^ arr_noise[250] ^ arr_noise[245]};
    if (arr_valid)
      net_bus = array_nets(arr_index, slots);
    else
      net_bus = arr_noise;
    if (hold_x)
      hold_in = 1'bx;
    else
      hold_in = echo_line[echo_delay - 1] | hold_force;
  end

  // CHANNEL OUTPUT ON EACH rx_clk
  for (genvar d = 0; d < 4; d++) begin : g_channel
    localparam int SOURCE = d ^ 1;

    always @(posedge rx_clk[d]) begin
      logic [127:0] arriving;
      arriving = stream[SOURCE][((read_ptr[SOURCE] - max_skew(SOURCE)) % STREAM_DEPTH + STREAM_DEPTH) % STREAM_DEPTH];
      if (arriving[127:120] == TYPE_REPLAY && int'(arriving[119:112]) == tx_next[d] && flit_good(arriving))
        walk_end_cycle[d] = cycle;
      if (error_pos[SOURCE] >= 0 && error_arrival[SOURCE] < 0 &&
          read_ptr[SOURCE] - max_skew(SOURCE) == error_pos[SOURCE]) begin
        error_arrival[SOURCE] = cycle;
        rx_path[d] = -1;
      end
      if (replay_pos[SOURCE] >= 0 && read_ptr[SOURCE] - max_skew(SOURCE) == replay_pos[SOURCE]) begin
        replay_arrival[d] = cycle;
        replay_next[d] = tx_next[d];
        replay_latency[d] = -1;
        resend_start[d] = -1;
        replay_pos[SOURCE] = -1;
      end
      read_ptr[SOURCE]++;
    end

    always @(negedge rx_clk[d]) begin
      logic [127:0] word;
      for (int k = 0; k < 4; k++) begin
        int position;
        position = read_ptr[SOURCE] - skew[SOURCE][k];
        word = stream[SOURCE][((position % STREAM_DEPTH) + STREAM_DEPTH) % STREAM_DEPTH];
        lane_rx[d][32*k +: 32] = word[32*k +: 32];
      end
    end
  end

  // AHB-LITE MASTER
  logic [15:0] request_addr [AHB_MAX];
  bit request_write [AHB_MAX];
  logic [2:0] request_size [AHB_MAX];
  logic [31:0] request_wdata [AHB_MAX];
  int request_expect [AHB_MAX];     // 0 OKAY, 1 ERROR, 2 either
  logic [31:0] response_rdata [AHB_MAX];
  bit response_error [AHB_MAX];
  bit response_done [AHB_MAX];
  int request_count = 0;
  bit ahb_aborted = 1'b0;
  bit reads_load_models = 1'b0;     // after a transfer of undecided effect
  int ahb_first_wait = 0;
  int ahb_errors = 0;

  function automatic bit is_sched(input logic [15:0] addr);
    return addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4;
  endfunction

  function automatic int register_kind(input logic [15:0] addr);
    // 0 unmapped, 1 read-write, 2 read-only, 3 schedule
    if (addr[1:0] != 2'b00)
      return 0;
    if (is_sched(addr))
      return 3;
    if (addr == ADDR_CTRL || addr == ADDR_SLOTS)
      return 1;
    if (addr == ADDR_STATUS)
      return 2;
    if (addr >= 16'h0100 && addr < 16'h0140) begin
      if (addr[3:0] == 4'h0)
        return 1;
      if (addr[3:0] == 4'h4 || addr[3:0] == 4'h8)
        return 2;
    end
    return 0;
  endfunction

  function automatic int expected_response(input logic [15:0] addr, input bit write, input logic [2:0] size);
    int kind;
    kind = register_kind(addr);
    if (size != 3'd2 || kind == 0)
      return 1;
    if (write && kind == 2)
      return 1;
    if (kind == 3 && run_model)
      return 1;
    if (write && addr == ADDR_SLOTS && run_model)
      return 1;
    return 0;
  endfunction

  task automatic ahb_push(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size = 3'd2, input int expect_code = -1);
    if (request_count >= AHB_MAX)
      fail("AHB request list is full");
    request_addr[request_count] = addr;
    request_write[request_count] = write;
    request_size[request_count] = size;
    request_wdata[request_count] = wdata;
    request_expect[request_count] = expect_code;
    response_done[request_count] = 1'b0;
    request_count++;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_drive_address(input int index);
    if (request_expect[index] < 0)
      request_expect[index] = expected_response(request_addr[index], request_write[index], request_size[index]);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    // a run of consecutive words goes out as an incrementing burst
    if (index > 0 && request_addr[index] == request_addr[index - 1] + 16'd4 &&
        request_write[index] == request_write[index - 1] && request_size[index] == 3'd2)
      ahb_htrans = 2'b11;
    ahb_hwrite = request_write[index];
    ahb_haddr = request_addr[index];
    ahb_hsize = request_size[index];
  endtask

  // The training slot counter runs freely except through a core reset.
  task automatic hold_cadence(input int port, input bit released);
    cadence_hold[port] = released ? int'(cycle) + 64 : 32'h3FFF_FFFF;
  endtask

  // Applies a completed transfer to the register models and checks read data.
  task automatic ahb_complete(input int index);
    logic [15:0] addr;
    logic [31:0] data;
    int part;
    int port;
    int word;
    addr = request_addr[index];
    data = response_rdata[index];
    if (request_expect[index] == 0 && response_error[index])
      fail($sformatf("AHB %s of %h got ERROR", request_write[index] ? "write" : "read", addr));
    if (request_expect[index] == 1 && !response_error[index])
      fail($sformatf("AHB %s of %h (size %0d) got OKAY, expected ERROR",
                     request_write[index] ? "write" : "read", addr, request_size[index]));
    if (response_error[index])
      return;
    part = int'(addr[3:2]);
    port = int'(addr[15:12]) - 1;
    word = int'(addr[11:4]);
    if (request_write[index]) begin
      if (addr == ADDR_CTRL)
        run_model = request_wdata[index][0];
      else if (addr == ADDR_SLOTS)
        slots = int'(request_wdata[index][7:0]) + 1;
      else if (addr >= 16'h0100 && addr < 16'h0140 && addr[3:0] == 4'h0) begin
        cfg_model[addr[5:4]] = request_wdata[index] & 32'h0000_3F03;
        port_enabled[addr[5:4]] = request_wdata[index][0];
      end else if (is_sched(addr)) begin
        if (part < 3)
          staging_model[32*part +: 32] = request_wdata[index];
        else
          sched_model[port][word] = {request_wdata[index], staging_model};
      end
    end else if (reads_load_models) begin
      if (addr == ADDR_SLOTS)
        slots = int'(data[7:0]) + 1;
      else if (addr >= 16'h0100 && addr < 16'h0140 && addr[3:0] == 4'h0)
        cfg_model[addr[5:4]] = data & 32'h0000_3F03;
      else if (is_sched(addr))
        sched_model[port][word][32*part +: 32] = data;
    end else begin
      if (addr == ADDR_CTRL && data[0] !== run_model)
        fail($sformatf("CTRL reads %h, run is %0d", data, run_model));
      if (addr == ADDR_SLOTS && int'(data[7:0]) != slots - 1)
        fail($sformatf("SLOTS reads %h, expected %0d", data, slots - 1));
      if (addr >= 16'h0100 && addr < 16'h0140 && addr[3:0] == 4'h0 &&
          (data & 32'h0000_3F03) !== cfg_model[addr[5:4]])
        fail($sformatf("PORT%0d_CFG reads %h, expected %h", addr[5:4], data, cfg_model[addr[5:4]]));
      if (is_sched(addr) && data !== sched_model[port][word][32*part +: 32])
        fail($sformatf("SCHED%0d word %0d part %0d reads %h, expected %h",
                       port, word, part, data, sched_model[port][word][32*part +: 32]));
    end
  endtask

  // The transfer engine is one process, so that its code is not repeated at every call.
  // With now set the caller is already at a falling edge of hclk, and the first address
  // phase is sampled by the next rising edge.
  bit ahb_busy = 1'b0;
  bit ahb_now = 1'b0;
  int hclk_since_reset = 0;     // the first transfer after a reset can wait longer

  task automatic ahb_start(input bit now = 1'b0);
    ahb_now = now;
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_go(input bit now = 1'b0);
    ahb_start(now);
    wait (!ahb_busy);
  endtask

  initial begin
    int next_index;
    int address_index;
    int data_index;
    int edges;
    int data_wait;
    bit reset_seen;
    forever begin
      wait (ahb_busy);
      data_wait = 0;
      reset_seen = core_in_reset;
      next_index = 0;
      address_index = -1;
      data_index = -1;
      edges = 0;
      ahb_aborted = 1'b0;
      ahb_first_wait = -1;
      while (next_index < request_count || address_index >= 0 || data_index >= 0) begin
        if (!ahb_now || edges > 0)
          @(negedge hclk);
        if (core_in_reset)
          reset_seen = 1'b1;
        if (address_index < 0 && next_index < request_count) begin
          address_index = next_index;
          next_index++;
          ahb_drive_address(address_index);
        end else if (address_index < 0) begin
          ahb_drive_idle();
        end
        ahb_hwdata = (data_index >= 0 && request_write[data_index]) ? request_wdata[data_index] : 32'h0;
        @(posedge hclk);
        edges++;
        if (!ahb_hresetn) begin
          ahb_aborted = 1'b1;
          break;
        end
        if (data_index >= 0)
          data_wait++;
        if (data_index >= 0 && data_wait > AHB_WAIT_LIMIT && !reset_seen && hclk_since_reset > 40)
          fail($sformatf("AHB transfer to %h still waiting after %0d hclk cycles", request_addr[data_index], data_wait));
        if (ahb_hreadyout) begin
          if (data_index >= 0) begin
            response_rdata[data_index] = ahb_hrdata;
            response_error[data_index] = ahb_hresp;
            response_done[data_index] = 1'b1;
            if (ahb_hresp && ahb_hrdata !== 32'h0)
              fail($sformatf("ERROR response to %h with data %h", request_addr[data_index], ahb_hrdata));
          end
          data_wait = 0;
          reset_seen = core_in_reset;
          if (address_index == 0 && ahb_first_wait < 0)
            ahb_first_wait = edges - 1;
          data_index = address_index;
          address_index = -1;
        end
      end
      @(negedge hclk);
      ahb_drive_idle();
      ahb_hwdata = 32'h0;
      for (int i = 0; i < request_count; i++)
        if (response_done[i])
          ahb_complete(i);
      request_count = 0;
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input int expect_code = -1);
    ahb_push(addr, 1'b1, data, 3'd2, expect_code);
    ahb_go();
    if (!response_done[0])
      fail($sformatf("AHB write of %h never completed", addr));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, input int expect_code = -1);
    ahb_push(addr, 1'b0, 32'h0, 3'd2, expect_code);
    ahb_go();
    if (!response_done[0])
      fail($sformatf("AHB read of %h never completed", addr));
    data = response_rdata[0];
  endtask

  // two-cycle ERROR response and known outputs
  bit error_first_cycle = 1'b0;
  bit ahb_reset_edge = 1'b0;
  always @(posedge hclk) begin
    if (!ahb_hresetn || !core_rst_n)
      hclk_since_reset = 0;
    else
      hclk_since_reset++;
    if (checking && ahb_hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("ahb_hreadyout or ahb_hresp is unknown");
      if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not held for its second cycle");
      if (ahb_hresp && ahb_hreadyout && !error_first_cycle)
        fail("ERROR response without its first cycle");
      error_first_cycle = ahb_hresp && !ahb_hreadyout;
      if (ahb_hresp && ahb_hreadyout)
        ahb_errors++;
    end else begin
      if (checking && ahb_reset_edge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("bridge not idle during AHB reset");
      error_first_cycle = 1'b0;
    end
    ahb_reset_edge = !ahb_hresetn;
  end

  // IDLE and BUSY with hsel set get a zero-wait OKAY and do nothing
  task automatic ahb_idle_and_busy();
    for (int i = 0; i < 4; i++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = i[0] ? 2'b01 : 2'b00;
      ahb_hwrite = 1'b1;
      ahb_haddr = ADDR_CTRL;
      ahb_hwdata = 32'h1;
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || (i > 0 && ahb_hresp !== 1'b0))
        fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
    end
    @(negedge hclk);
    ahb_drive_idle();
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
  endtask

  // TEST STEPS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic hclk_fall();
    @(negedge hclk);
  endtask

  task automatic reset_channels();
    for (int p = 0; p < 4; p++) begin
      read_ptr[p] = 0;
      write_ptr[p] = link_latency[p];
      for (int e = 0; e < STREAM_DEPTH; e++)
        stream[p][e] = '0;
      hold_back[p] = 0;
      shrink[p] = 0;
    end
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b0;
    ahb_hresetn = 1'b0;
    reset_channels();
    repeat (12) @(posedge hclk);
    hclk_fall();
    ahb_hresetn = 1'b1;
    cycles(2);
    core_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b1;
    cycles(4);
    core_in_reset = 1'b0;
    run_model = 1'b0;
    slots = 256;
    for (int p = 0; p < 4; p++)
      hold_cadence(p, 1'b1);
    checking = 1'b1;
    cycles(2);
    if (hold_out !== 1'b1)
      fail("hold_out is not set after reset");
  endtask

  task automatic scoreboard_restart();
    token_count = 0;
    token_seen_in_run = 1'b0;
    for (int q = 0; q < 4; q++) begin
      delivered[q] = 0;
      tx_new[q] = 0;
      vector_checks[q] = 0;
    end
    max_lateness = 0;
  endtask

  task automatic program_schedule(input int count, input bit workload = 1'b1, input int seed = 0);
    logic [127:0] word;
    ahb_push(ADDR_SLOTS, 1'b1, 32'(count - 1));
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < count; s++) begin
        if (workload) begin
          word = workload_word(p, s);
        end else begin
          for (int k = 0; k < 4; k++)
            word[32*k +: 32] = 32'(seed * 32'h9E37_79B1 + (p * 64 + s * 4 + k) * 32'h85EB_CA77) ^ 32'h5BD1_E995;
          word[63:60] = 4'(12 + (s % 4));
        end
        for (int k = 0; k < 4; k++)
          ahb_push(addr_sched(p, s, k), 1'b1, word[32*k +: 32]);
      end
    end
    ahb_go();
    if (slots != count)
      fail("SLOTS write did not complete");
  endtask

  task automatic wait_links(input logic [3:0] mask, input int limit = 4000);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      ahb_read(ADDR_STATUS, status);
      if (int'(cycle) - start > limit)
        fail($sformatf("links %b not up after %0d cycles (STATUS %h)", mask, limit, status));
    end while ((status[11:8] & mask) != mask);
  endtask

  task automatic read_counts(output int crc_errors [4], output int replays [4]);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      ahb_read(addr_port_counts(p), value);
      crc_errors[p] = int'(value[15:0]);
      replays[p] = int'(value[31:16]);
    end
  endtask

  task automatic check_port_status(input int port, input logic [3:0] expected);
    logic [31:0] value;
    ahb_read(addr_port_status(port), value);
    if (value[3:0] !== expected)
      fail($sformatf("PORT%0d_STATUS reads %h, expected %h", port, value[3:0], expected));
  endtask

  task automatic check_status(input logic [4:0] expected, input logic [3:0] links);
    logic [31:0] value;
    ahb_read(ADDR_STATUS, value);
    if (value[4:0] !== expected || value[11:8] !== links)
      fail($sformatf("STATUS reads %h, expected fields %b and links %b", value, expected, links));
  endtask

  // soft_reset set and cleared on every enabled port, as software starts a run
  task automatic restart_links();
    for (int p = 0; p < 4; p++)
      if (port_enabled[p])
        ahb_push(addr_port_cfg(p), 1'b1, cfg_model[p] | 32'h2);
    for (int p = 0; p < 4; p++)
      if (port_enabled[p])
        ahb_push(addr_port_cfg(p), 1'b1, cfg_model[p] & ~32'h2);
    ahb_go();
    wait_links(4'hF);
    cycles(150);
  endtask

  task automatic start_run();
    scoreboard_restart();
    run_model = 1'b1;
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic stop_run();
    ahb_write(ADDR_CTRL, 32'h0);
  endtask

  // Every enabled port must deliver one word per token once the tokens stop.
  task automatic drain(input int limit = 600);
    int start;
    bit done;
    start = cycle;
    do begin
      cycles(8);
      done = 1'b1;
      for (int q = 0; q < 4; q++)
        if (port_enabled[q] && (delivered[q] != token_count || tx_new[q] != token_count))
          done = 1'b0;
      if (int'(cycle) - start > limit)
        fail($sformatf("not drained after %0d cycles: tokens %0d, delivered %0d %0d %0d %0d",
                       limit, token_count, delivered[0], delivered[1], delivered[2], delivered[3]));
    end while (!done);
    $display("%0d tokens delivered on every enabled port, latest %0d tokens after its token",
             token_count, max_lateness);
  endtask

  task automatic inject(input int source, input logic [7:0] kind, input int nth,
                        input logic [127:0] mask, input bit drop = 1'b0);
    inject_type[source] = kind;
    inject_nth[source] = nth;
    inject_mask[source] = mask;
    inject_drop[source] = drop;
    inject_armed[source] = 1'b1;
  endtask

  task automatic wait_injected(input int limit = 2000);
    int start;
    start = cycle;
    while (inject_armed[0] || inject_armed[1] || inject_armed[2] || inject_armed[3]) begin
      cycles(1);
      if (int'(cycle) - start > limit)
        fail("an armed error was never injected");
    end
  endtask

  task automatic expect_tokens_flowing(input string where);
    int previous;
    previous = token_count;
    cycles(64);
    if (token_count == previous)
      fail($sformatf("no tokens %s", where));
  endtask

  task automatic wait_hold_clear(input string where, input int limit = 600);
    int start;
    start = cycle;
    while (hold_out !== 1'b0 || hold_in !== 1'b0) begin
      cycles(1);
      if (int'(cycle) - start > limit)
        fail($sformatf("hold still set %0d cycles %s", limit, where));
    end
  endtask

  task automatic bring_up(input int count, input bit workload = 1'b1);
    reset_all();
    program_schedule(count, workload);
    wait_links(4'hF);
    cycles(200);
  endtask

  // TESTS
  task automatic test_workload();
    int window_start [4];
    int window_end [4];
    real start_ns;
    real end_ns;
    real gbps;
    real lowest;
    int fd;
    for (int q = 0; q < 4; q++) begin
      fd = $fopen($sformatf("tb/vectors/workload_q%0d.hex", q), "r");
      if (fd == 0)
        fail($sformatf("tb/vectors/workload_q%0d.hex is missing", q));
      $fclose(fd);
    end
    $readmemh("tb/vectors/workload_q0.hex", vectors0);
    $readmemh("tb/vectors/workload_q1.hex", vectors1);
    $readmemh("tb/vectors/workload_q2.hex", vectors2);
    $readmemh("tb/vectors/workload_q3.hex", vectors3);

    bring_up(64);
    use_vectors = 1'b1;
    start_run();
    while (delivered[0] < 256 || delivered[1] < 256 || delivered[2] < 256 || delivered[3] < 256)
      cycles(1);

    // throughput window of 1024 cycles
    window_start = delivered;
    start_ns = $realtime;
    cycles(1024);
    window_end = delivered;
    end_ns = $realtime;
    lowest = 1.0e9;
    for (int q = 0; q < 4; q++) begin
      gbps = real'(window_end[q] - window_start[q]) * 96.0 / (end_ns - start_ns);
      $display("port %0d: %0d words in %0.1f ns, %0.2f Gb/s", q, window_end[q] - window_start[q],
               end_ns - start_ns, gbps);
      if (gbps < lowest)
        lowest = gbps;
    end

    while (token_count < VECTOR_WORDS + 64)
      cycles(1);
    stop_run();
    drain();
    for (int q = 0; q < 4; q++) begin
      if (vector_checks[q] != VECTOR_WORDS)
        fail($sformatf("port %0d compared %0d words with the reference model", q, vector_checks[q]));
      $display("port %0d: token to lane_tx %0d cycles", q, tx_latency[q]);
    end
    $display("FIGURE net_gbps %0.2f", lowest);
  endtask

  task automatic test_errors_one();
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    int rises;
    bring_up(5);
    read_counts(crc_before, replay_before);
    start_run();
    cycles(150);

    rises = hold_rises;
    inject(0, TYPE_DATA, 3, 128'h1 << 40);
    wait_injected();
    cycles(250);
    expect_tokens_flowing("after a CRC error");
    inject(0, TYPE_DATA, 5, '0, 1'b1);
    wait_injected();
    cycles(250);
    expect_tokens_flowing("after a lost flit");
    inject(0, TYPE_DATA, 2, (128'h1 << 16) | (128'h1 << 100));
    wait_injected();
    cycles(250);
    if (hold_rises - rises < 3)
      fail($sformatf("hold_out rose %0d times for 3 errors", hold_rises - rises));
    $display("rx path latency of port 1: %0d cycles", rx_path[1]);

    stop_run();
    drain();
    read_counts(crc_after, replay_after);
    if (crc_after[1] - crc_before[1] != 2)
      fail($sformatf("port 1 counted %0d CRC errors for 2", crc_after[1] - crc_before[1]));
    if (replay_after[1] - replay_before[1] != 3)
      fail($sformatf("port 1 sent %0d REPLAY flits for 3 errors", replay_after[1] - replay_before[1]));
    for (int p = 0; p < 4; p++)
      if (p != 1 && crc_after[p] != crc_before[p])
        fail($sformatf("port %0d counted CRC errors with none injected", p));
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
  endtask

  // RESEND DRAIN AGAINST hold_out
  // Sampled at the falling edge, where lane_tx and hold_out show what the rising edge loaded
  // and tx_next already counts every flit before it. A new DATA flit that follows a resend
  // flit with only DATA flits between them leaves the staging register, so the resend is
  // still in progress in the cycle before its edge and hold_out must be 1 one edge later.
  bit drain_chain [4] = '{0, 0, 0, 0};
  bit drain_pending [4] = '{0, 0, 0, 0};
  int drain_flits = 0;
  int drain_tight = 0;      // hold_out fell two edges after such a flit

  task automatic watch_resend_drain();
    logic [127:0] flit;
    bit checked;
    bit checked_before;
    checked = 1'b0;
    forever begin
      @(negedge core_clk);
      checked_before = checked;
      checked = 1'b0;
      for (int p = 0; p < 4; p++) begin
        flit = lane_tx[p];
        if (drain_pending[p]) begin
          if (hold_out !== 1'b1)
            fail($sformatf("hold_out fell one edge after lane_tx%0d sent a new DATA flit behind its resend", p));
          drain_flits++;
          checked = 1'b1;
        end
        drain_pending[p] = 1'b0;
        if (!checking || core_in_reset || flit[127:120] !== TYPE_DATA)
          drain_chain[p] = 1'b0;
        else if (int'(flit[119:112]) != tx_next[p])
          drain_chain[p] = 1'b1;
        else if (drain_chain[p])
          drain_pending[p] = 1'b1;
      end
      if (checked_before && hold_out === 1'b0 && hold_out_seen[0] === 1'b1)
        drain_tight++;
    end
  endtask

  task automatic test_errors_all();
    int near_types [4] = '{8'h3D, 8'h0E, 8'h5B, 8'hC2};
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    bring_up(6);
    fork
      watch_resend_drain();
    join_none
    read_counts(crc_before, replay_before);
    start_run();
    cycles(150);

    // both directions of one link inside one round trip
    inject(0, TYPE_DATA, 4, 128'h1 << 77);
    inject(1, TYPE_DATA, 4, 128'h3 << 20);
    wait_injected();
    cycles(300);
    expect_tokens_flowing("after errors in both directions");

    // error on 3 -> 2 whose REPLAY flit is corrupted on 2 -> 3
    inject(2, TYPE_REPLAY, 1, 128'h1 << 5);
    inject(3, TYPE_DATA, 3, 128'h1 << 111);
    replay_interval[2] = -1;
    wait_injected();
    cycles(500);
    expect_tokens_flowing("after a corrupted REPLAY");
    if (replay_interval[2] < 127 || replay_interval[2] > 129)
      fail($sformatf("port 2 repeated its REPLAY after %0d cycles, expected 128", replay_interval[2]));

    // type codes one bit off the four known ones, with good CRCs, into every port
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        forge_type[p] = near_types[(p + round) % 4];
      cycles(150);
    end
    expect_tokens_flowing("after flits of unknown types");

    // a lost flit on 1 -> 0 and a CRC error on 2 -> 3 together
    inject(1, TYPE_DATA, 6, '0, 1'b1);
    inject(2, TYPE_DATA, 5, 128'h1 << 126);
    wait_injected();
    cycles(300);
    expect_tokens_flowing("after the last errors");

    stop_run();
    drain();
    read_counts(crc_after, replay_after);
    if (crc_after[0] - crc_before[0] != 5 || crc_after[1] - crc_before[1] != 5 ||
        crc_after[2] - crc_before[2] != 5 || crc_after[3] - crc_before[3] != 6)
      fail($sformatf("CRC errors counted %0d %0d %0d %0d, expected 5 5 5 6",
                     crc_after[0] - crc_before[0], crc_after[1] - crc_before[1],
                     crc_after[2] - crc_before[2], crc_after[3] - crc_before[3]));
    if (replay_after[0] - replay_before[0] < 6 || replay_after[1] - replay_before[1] < 5 ||
        replay_after[2] - replay_before[2] < 6 || replay_after[3] - replay_before[3] < 6)
      fail($sformatf("REPLAY flits sent %0d %0d %0d %0d, expected at least 6 5 6 6",
                     replay_after[0] - replay_before[0], replay_after[1] - replay_before[1],
                     replay_after[2] - replay_before[2], replay_after[3] - replay_before[3]));
    $display("resend drain: %0d new DATA flits checked against hold_out, hold_out fell right behind %0d of them",
             drain_flits, drain_tight);
    if (drain_tight == 0)
      fail("no resend drain ended with hold_out falling right behind its last DATA flit");
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
  endtask

  task automatic test_idle_error();
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    bring_up(5);
    read_counts(crc_before, replay_before);

    // stopped sequencer
    inject(1, TYPE_IDLE, 10, 128'h1 << 50);
    wait_injected();
    cycles(300);
    check_port_status(0, 4'b0001);
    check_port_status(1, 4'b0001);
    check_status(5'b10110, 4'hF);
    read_counts(crc_after, replay_after);
    if (crc_after[0] - crc_before[0] != 1 || replay_after[0] - replay_before[0] != 1)
      fail($sformatf("port 0 counted %0d CRC errors and sent %0d REPLAY flits, expected 1 and 1",
                     crc_after[0] - crc_before[0], replay_after[0] - replay_before[0]));
    crc_before = crc_after;
    replay_before = replay_after;

    // frozen by hold_in with the TX payload FIFOs empty
    start_run();
    cycles(200);
    hold_force = 1'b1;
    cycles(80);
    inject(2, TYPE_IDLE, 3, 128'h1 << 30);
    inject(3, TYPE_IDLE, 5, 128'h1 << 121);
    wait_injected();
    cycles(300);
    check_port_status(2, 4'b0001);
    check_port_status(3, 4'b0001);
    read_counts(crc_after, replay_after);
    for (int p = 2; p < 4; p++)
      if (crc_after[p] - crc_before[p] != 1 || replay_after[p] - replay_before[p] != 1)
        fail($sformatf("port %0d counted %0d CRC errors and sent %0d REPLAY flits, expected 1 and 1",
                       p, crc_after[p] - crc_before[p], replay_after[p] - replay_before[p]));
    hold_force = 1'b0;
    wait_hold_clear("after the IDLE errors");
    cycles(200);
    stop_run();
    drain();
  endtask

  task automatic test_long_freeze();
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    bring_up(7);
    read_counts(crc_before, replay_before);
    start_run();
    cycles(300);

    hold_force = 1'b1;
    cycles(60);
    if (hold_out !== 1'b0)
      fail("hold_in reached hold_out");
    // one rx_clk edge of port 1 is lost, and port 2 gains one in three steps
    rx_step[1] = period_ns + 0.222;
    cycles(3);
    for (int i = 0; i < 3; i++) begin
      rx_step[2] = -period_ns / 3.0;
      cycles(2);
    end
    cycles(100);
    inject(0, TYPE_IDLE, 4, 128'h1 << 64);
    wait_injected();
    cycles(300);
    read_counts(crc_after, replay_after);
    if (crc_after[1] - crc_before[1] != 1)
      fail($sformatf("port 1 counted %0d CRC errors for 1", crc_after[1] - crc_before[1]));

    // Ten bursts of 840 bad flits on every link direction. Each wait ends on the first good
    // IDLE after 7 REPLAY flits, so every bad flit is counted and the counters pass 8192.
    read_counts(crc_before, replay_before);
    for (int burst = 0; burst < 10; burst++) begin
      corrupt_all = '{1'b1, 1'b1, 1'b1, 1'b1};
      cycles(840);
      corrupt_all = '{1'b0, 1'b0, 1'b0, 1'b0};
      cycles(70);
    end
    read_counts(crc_after, replay_after);
    for (int p = 0; p < 4; p++)
      if (crc_after[p] - crc_before[p] != 8400 || replay_after[p] - replay_before[p] != 70)
        fail($sformatf("port %0d counted %0d CRC errors and %0d REPLAY flits for 8400 bad flits in 10 waits",
                       p, crc_after[p] - crc_before[p], replay_after[p] - replay_before[p]));
    hold_force = 1'b0;
    wait_hold_clear("after the long freeze");
    cycles(400);
    expect_tokens_flowing("after the long freeze");
    stop_run();
    drain();
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
  endtask

  // software estimate of the one-way latency of the link into port d
  function automatic int one_way(input int d);
    int source;
    int path;
    source = partner(d);
    path = rx_path[d] >= 0 ? rx_path[d] : 6;
    return tx_latency[source] + (write_ptr[source] - read_ptr[source]) + max_skew(source) + path;
  endfunction

  // OFF-BY-ONE-BIT TRAIN AFTER AN RX RESET
  // Every rx side restarts with its taps reset while one lane of every TRAIN flit is one bit
  // off its marker, and a gap word set that misses the marker by that bit alone lines up on the
  // raw lanes. Neither may lock a deskew. Once the lanes are clean, the next TRAIN flit locks
  // each rx side and the handshake needs two more TRAIN slots and two one-way trips, so every
  // port must be in DATA well before its 256-cycle request for a new measurement.
  localparam int CLEAN_TO_DATA = 180;

  task automatic rx_reset_off_lane();
    int clean;
    int waited;
    off_lane = '{0, 1, 2, 3};
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b0;
    cycles(12);
    first_data_entry = '{-1, -1, -1, -1};
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b1;
    cycles(80);
    off_lane = '{-1, -1, -1, -1};
    clean = cycle;

    waited = 0;
    while (first_data_entry[0] < 0 || first_data_entry[1] < 0 || first_data_entry[2] < 0 ||
           first_data_entry[3] < 0) begin
      cycles(1);
      waited++;
      if (waited > 4 * CLEAN_TO_DATA)
        fail("links not back in DATA after an rx reset with one lane off its TRAIN marker");
    end
    for (int p = 0; p < 4; p++) begin
      $display("port %0d back in DATA %0d cycles after its lanes were clean", p, first_data_entry[p] - clean);
      if (first_data_entry[p] - clean > CLEAN_TO_DATA)
        fail($sformatf("port %0d back in DATA %0d cycles after its lanes were clean, over %0d",
                       p, first_data_entry[p] - clean, CLEAN_TO_DATA));
    end
    wait_links(4'hF);
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
  endtask

  task automatic test_partner_lag();
    int extra;
    int limit;
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    int restarts [4];
    link_latency[0] = 6;
    bring_up(6);
    start_run();
    cycles(200);

    // hold 0 -> 1 back until the local queue cause of port 1 fires
    local_gaps = 0;
    extra = 0;
    while (local_gaps == 0) begin
      if (extra >= 40)
        fail("the local queue cause never fired");
      hold_back[0] = hold_back[0] + 2;
      extra = extra + 2;
      cycles(48);
    end
    $display("local queue cause fired with %0d cycles held back, one-way latency about %0d cycles",
             extra, one_way(1));
    cycles(300);
    expect_tokens_flowing("with the link held back");
    stop_run();
    drain();

    // queue limit at the one-way latency plus 5, then partner skew and errors
    shrink[0] = extra;
    cycles(200);
    if (shrink[0] != 0)
      fail("link 0 -> 1 could not be brought back");
    start_run();
    cycles(200);
    inject(0, TYPE_DATA, 3, 128'h1 << 33);
    wait_injected();
    cycles(200);
    inject(1, TYPE_DATA, 5, 128'h1 << 90);
    wait_injected();
    cycles(200);
    for (int p = 0; p < 4; p++) begin
      limit = one_way(p) + 5;
      if (limit > 34)
        limit = 34;
      ahb_write(addr_port_cfg(p), 32'(limit << 8) | 32'h1);
      $display("port %0d: rx path %0d cycles, one-way latency about %0d cycles, queue limit %0d",
               p, rx_path[p], one_way(p), limit);
    end
    cycles(100);
    local_gaps = 0;
    extra = 0;
    while (local_gaps == 0) begin
      if (extra >= 12)
        fail("the local queue cause did not fire with the lowered limit");
      hold_back[1] = hold_back[1] + 2;
      extra = extra + 2;
      cycles(48);
    end
    $display("local queue cause of port 0 fired with link 1 -> 0 held back by %0d cycles", extra);
    inject(1, TYPE_DATA, 4, '0, 1'b1);
    inject(3, TYPE_DATA, 7, 128'h1 << 18);
    wait_injected();
    cycles(300);
    inject(0, TYPE_DATA, 9, 128'h1 << 61);
    wait_injected();
    cycles(300);
    expect_tokens_flowing("after errors with the lowered limit");

    // REPEATED ERRORS ON ONE SIDE
    // Eight errors on 0 -> 1 alone, 24 to 52 cycles apart, so that the freezes raised by port 1
    // follow each other faster than a round trip while link 1 -> 0 is still held back. The
    // receive payload buffers must not overflow, which would fail a link.
    read_counts(crc_before, replay_before);
    restarts = tx_restarts;
    for (int error = 0; error < 8; error++) begin
      inject(0, TYPE_DATA, 1 + error % 3, 128'h1 << (20 + 9 * error));
      wait_injected();
      cycles(24 + 4 * error);
    end
    cycles(300);
    expect_tokens_flowing("after repeated errors on 0 -> 1");
    read_counts(crc_after, replay_after);
    $display("repeated errors on 0 -> 1: port 1 counted %0d CRC errors and sent %0d REPLAY flits, latest word %0d tokens after its token",
             crc_after[1] - crc_before[1], replay_after[1] - replay_before[1], max_lateness);
    for (int p = 0; p < 4; p++) begin
      if (tx_restarts[p] != restarts[p])
        fail($sformatf("port %0d restarted its link during repeated errors on 0 -> 1", p));
      if (crc_after[p] - crc_before[p] != (p == 1 ? 8 : 0))
        fail($sformatf("port %0d counted %0d CRC errors for %0d", p, crc_after[p] - crc_before[p], p == 1 ? 8 : 0));
    end
    check_status(5'b00001, 4'hF);
    stop_run();
    drain();
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
    rx_reset_off_lane();
  endtask

  task automatic test_long_link();
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    int resent [4];
    int path;
    int breaks;
    int latency;
    int base;
    int start;
    int lost_edge_latency [4];
    int crc_pair [4];
    int replay_pair [4];
    int pair_next [4];
    int source;
    link_latency[0] = 4;
    link_latency[1] = 5;
    bring_up(5);
    read_counts(crc_before, replay_before);
    start_run();
    cycles(300);
    $display("one-way latency 0 -> 1 about %0d cycles, 1 -> 0 about %0d cycles", one_way(1), one_way(0));

    // error into port 0: its rx path, and the resend at port 1
    inject(1, TYPE_DATA, 6, 128'h1 << 70);
    wait_injected();
    cycles(400);
    expect_tokens_flowing("after the first error");
    // error into port 1: its rx path, and the resend at port 0
    inject(0, TYPE_DATA, 6, 128'h1 << 45);
    wait_injected();
    cycles(400);
    expect_tokens_flowing("after the second error");

    for (int p = 0; p < 2; p++) begin
      $display("port %0d: rx path %0d cycles, REPLAY on the lanes to first replayed flit %0d cycles, %0d flits resent",
               p, rx_path[p], replay_latency[p], resend_flits[p]);
      if (rx_path[p] < 0 || replay_latency[p] < 0)
        fail($sformatf("port %0d replay latency not measured", p));
      if (replay_latency[p] > rx_path[p] + REPLAY_BOUND)
        fail($sformatf("port %0d replayed %0d cycles after the REPLAY arrived, bound %0d + %0d",
                       p, replay_latency[p], rx_path[p], REPLAY_BOUND));
    end

    base = replay_latency[0];

    // REPLAY flits that no error asked for, into every port. Only the resend cause holds the
    // tokens here, because the receivers drop the old flits in NORMAL.
    resent = resend_flits;
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = (tx_next[p] + 256 - 24) % 256;
    cycles(300);
    for (int p = 0; p < 4; p++)
      if (resend_flits[p] - resent[p] < 24)
        fail($sformatf("port %0d resent %0d flits for a REPLAY 24 flits back", p, resend_flits[p] - resent[p]));
    expect_tokens_flowing("after the old REPLAY flits");

    // with the tokens held: a second REPLAY in the middle of a resend restarts the walk
    hold_force = 1'b1;
    cycles(60);
    resent = resend_flits;
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = (tx_next[p] + 256 - 30) % 256;
    cycles(10);
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = (tx_next[p] + 256 - 40) % 256;
    cycles(150);
    for (int p = 0; p < 4; p++)
      if (resend_flits[p] - resent[p] < 41)
        fail($sformatf("port %0d resent %0d flits for REPLAY flits 30 and then 40 back", p, resend_flits[p] - resent[p]));

    // REPLAY(next) in the middle of a resend ends the walk
    resent = resend_flits;
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = (tx_next[p] + 256 - 60) % 256;
    cycles(20);
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = tx_next[p];
    cycles(150);
    for (int p = 0; p < 4; p++)
      if (resend_flits[p] - resent[p] < 10 || resend_flits[p] - resent[p] > 20 + REPLAY_BOUND)
        fail($sformatf("port %0d resent %0d flits of a 60-flit walk ended by REPLAY(next) 20 cycles later",
                       p, resend_flits[p] - resent[p]));

    // REPLAY(next) and a REPLAY newer than next resend nothing
    resent = resend_flits;
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = tx_next[p];
    cycles(40);
    for (int p = 0; p < 4; p++)
      forge_seq[partner(p)] = (tx_next[p] + 9) % 256;
    cycles(40);
    hold_force = 1'b0;
    for (int p = 0; p < 4; p++)
      if (resend_flits[p] != resent[p])
        fail($sformatf("port %0d resent flits for REPLAY(next) or a newer REPLAY", p));
    expect_tokens_flowing("after REPLAY(next)");

    // REPLAY(next - 1) and then REPLAY(next) two flits behind it, with the tokens held. The
    // second decodes while the walk's only read is still in the history pipeline and ends
    // the walk, so flit next - 1 is resent at most once and the resend cause clears.
    hold_force = 1'b1;
    cycles(60);
    read_counts(crc_pair, replay_pair);
    resent = resend_flits;
    for (int p = 0; p < 4; p++) begin
      pair_next[p] = tx_next[p];
      forge_seq[partner(p)] = (tx_next[p] + 255) % 256;
      forge_after[partner(p)] = tx_next[p];
    end
    cycles(2);

    // both REPLAY flits on the channel, one flit between them
    for (int p = 0; p < 4; p++) begin
      source = partner(p);
      if (stream[source][(write_ptr[source] - 3) % STREAM_DEPTH][127:112] !== {TYPE_REPLAY, 8'(pair_next[p] + 255)} ||
          stream[source][(write_ptr[source] - 1) % STREAM_DEPTH][127:112] !== {TYPE_REPLAY, 8'(pair_next[p])})
        fail($sformatf("REPLAY flits into port %0d not two flits apart on the channel", p));
    end

    // at most flit next - 1 resent, no errors, resend ended
    cycles(60);
    read_counts(crc_after, replay_after);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: REPLAY(%0d) and REPLAY(%0d) two flits behind it, %0d flits resent",
               p, (pair_next[p] + 255) % 256, pair_next[p], resend_flits[p] - resent[p]);
      if (resend_flits[p] - resent[p] > 1)
        fail($sformatf("port %0d resent %0d flits for REPLAY(next - 1) ended by REPLAY(next) two flits later",
                       p, resend_flits[p] - resent[p]));
      if (tx_next[p] != pair_next[p])
        fail($sformatf("port %0d sent new DATA with the tokens held", p));
      if (crc_after[p] != crc_pair[p] || replay_after[p] != replay_pair[p])
        fail($sformatf("port %0d counted %0d CRC errors and sent %0d REPLAY flits for two good REPLAY flits",
                       p, crc_after[p] - crc_pair[p], replay_after[p] - replay_pair[p]));
      check_port_status(p, 4'b0001);
    end
    hold_force = 1'b0;
    expect_tokens_flowing("after REPLAY(next - 1) and REPLAY(next) two flits apart");

    stop_run();
    drain();
    read_counts(crc_after, replay_after);
    if (crc_after[0] - crc_before[0] != 1 || crc_after[1] - crc_before[1] != 1 ||
        replay_after[0] - replay_before[0] != 1 || replay_after[1] - replay_before[1] != 1)
      fail("ports 0 and 1 did not count exactly one CRC error and one REPLAY each");
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);

    // OWN REPLAY REQUESTS DURING A RESEND
    // With the tokens held, the next DATA flit on 0 -> 1 is corrupted, so port 0 resends its
    // last few flits. Two IDLE flits that port 1 sends behind its REPLAY, three places apart,
    // are corrupted too, so port 0 asks for REPLAY twice, three cycles apart, while it resends.
    // The first place moves on by one in each round, which lets the first request meet the
    // first resent flit and the second meet the rewound one.
    path = rx_path[0];
    start_run();
    cycles(150);
    for (int first = 1; first <= 6; first++) begin
      read_counts(crc_before, replay_before);
      breaks = walk_breaks[0];
      hold_force = 1'b1;
      cycles(4);
      inject(0, TYPE_DATA, 1, 128'h1 << (30 + first));
      echo_first[1] = first;
      wait_injected();
      replay_arrival[0] = -1;
      start = cycle;
      while (replay_arrival[0] < 0 || replay_latency[0] < 0) begin
        cycles(1);
        if (int'(cycle) - start > 150)
          fail("port 0 did not resend after the error on 0 -> 1");
      end
      latency = replay_latency[0];
      cycles(150);
      if (echo_first[1] >= 0)
        fail("port 1 sent no REPLAY for the error on 0 -> 1");
      read_counts(crc_after, replay_after);
      $display("own REPLAY requests %0d and %0d flits behind the partner's REPLAY: %0d cycles to the first replayed flit, %0d breaks in the walk, port 0 sent %0d REPLAY flits and port 1 %0d",
               first, first + 3, latency, walk_breaks[0] - breaks,
               replay_after[0] - replay_before[0], replay_after[1] - replay_before[1]);
      // 4 cycles, or 7 when its own REPLAY flit displaced the first resent flit
      if (latency > path + REPLAY_BOUND || (latency != base && latency != base + 3))
        fail($sformatf("port 0 replayed %0d cycles after the REPLAY arrived, %0d or %0d expected, bound %0d + %0d",
                       latency, base, base + 3, path, REPLAY_BOUND));
      if (crc_after[0] - crc_before[0] != 2 || crc_after[1] - crc_before[1] != 1)
        fail($sformatf("ports 0 and 1 counted %0d and %0d CRC errors, expected 2 and 1",
                       crc_after[0] - crc_before[0], crc_after[1] - crc_before[1]));
      if (replay_after[0] - replay_before[0] != 2 || replay_after[1] - replay_before[1] < 1)
        fail($sformatf("ports 0 and 1 sent %0d and %0d REPLAY flits, expected 2 and at least 1",
                       replay_after[0] - replay_before[0], replay_after[1] - replay_before[1]));
      hold_force = 1'b0;
      wait_hold_clear("after own REPLAY requests during a resend");
      cycles(40);
    end
    stop_run();
    drain();
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);

    // LOST rx_clk EDGE
    // The elastic buffer passes a flit on in the first cycle that it can, so after a lost
    // rx_clk edge the flit left waiting in it goes out at once, and a REPLAY from the lanes
    // reaches the framer one cycle sooner. A whole period is lost to keep each rx phase.
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        forge_seq[partner(p)] = (tx_next[p] + 256 - 8) % 256;
      cycles(100);
      for (int p = 0; p < 4; p++) begin
        if (replay_latency[p] < 0)
          fail($sformatf("port %0d did not resend for a REPLAY 8 flits back", p));
        if (round == 0)
          lost_edge_latency[p] = replay_latency[p];
      end
      // the clock process takes the step at its next low phase and clears it at the end of that
      for (int p = 0; p < 4; p++) begin
        wait (rx_clk[p] == 1'b1);
        rx_step[p] = period_ns;
      end
      cycles(40);
    end
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: REPLAY on the lanes to first replayed flit %0d cycles, %0d after a lost rx_clk edge",
               p, lost_edge_latency[p], replay_latency[p]);
      if (replay_latency[p] != lost_edge_latency[p] - 1)
        fail($sformatf("port %0d replayed %0d cycles after the REPLAY arrived once an rx_clk edge was lost, %0d before it",
                       p, replay_latency[p], lost_edge_latency[p]));
    end
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
  endtask

  // an aborted run: software clears run, waits for the links and starts again from slot 0
  task automatic restart_after_abort(input logic [3:0] kept, input bit failures_allowed = 1'b0);
    logic [31:0] value;
    cycles(20);
    ahb_read(ADDR_STATUS, value);
    if (value[4:0] !== 5'b11111)
      fail($sformatf("STATUS reads %h after a link restart, expected run, holds, aborted and freeze", value));
    stop_run();
    ahb_read(ADDR_STATUS, value);
    if (value[3] !== 1'b0)
      fail("aborted not cleared by run = 0");
    wait_links(4'hF);
    for (int q = 0; q < 4; q++)
      if (kept[q] && (delivered[q] != token_count || tx_new[q] != token_count))
        fail($sformatf("port %0d lost words in an abort that did not touch its link", q));
    if (!failures_allowed)
      for (int q = 0; q < 4; q++)
        check_port_status(q, 4'b0001);
    restart_links();
    start_run();
    cycles(250);
    expect_tokens_flowing("after the restart");
  endtask

  // RX RESET ACROSS A BAD FLIT
  // The core side learns of the fall of rx_rst_n only through its synchronizer, so the elastic
  // buffer still passes flits on up to the second core edge after the first rx_clk edge that
  // follows the fall, and the checker takes them as in DATA. A bad DATA flit loads the elastic
  // output register FLIT_TO_OUTPUT core edges after the first core edge that follows its last
  // lane word on lane_rx. The fall is placed so that the flit loads that register at the last
  // edge of the window (inside) or at the first one after it, and it comes 0.1 ns after a core
  // edge, ahead of the port's rx_clk edge, or 0.8 ns after it, behind that edge (late), which
  // moves the window one core edge on. Edges are counted from the first after the fall.
  localparam int FLIT_TO_OUTPUT = 5;
  localparam int RX_RESET_DOWN = 4;     // link_up falls, the link is in TRAIN
  localparam int RX_RESET_TX = 5;       // lane_tx and hold_out follow
  localparam int RX_RESET_OUT = 5;      // the last net_out_valid from before the reset

  int rx_reset_crc [4];
  int rx_reset_replays [4];

  task automatic rx_reset_across_error(input int port, input bit in_window, input bit late);
    int source;
    int crc_before [4];
    int replay_before [4];
    int window_end;
    int crc_delta;
    int replay_delta;
    logic [127:0] flit;
    source = partner(port);
    window_end = late ? 3 : 2;
    read_counts(crc_before, replay_before);

    inject(source, TYPE_DATA, 2, 128'h1 << (40 + port));
    wait_injected();
    wait (error_arrival[source] >= 0);
    @(posedge core_clk);
    repeat (FLIT_TO_OUTPUT - window_end - (in_window ? 0 : 1)) @(posedge core_clk);
    #(late ? 0.8 : 0.1);
    rx_rst_n[port] = 1'b0;

    // pins after the fall, sampled where each edge has settled
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      flit = lane_tx[port];
      if (edge_count >= RX_RESET_TX && flit != '0 && flit[127:112] != {TYPE_TRAIN, 8'h00})
        fail($sformatf("lane_tx%0d sent %h at edge %0d after rx reset %0d fell", port, flit, edge_count, port));
      if (edge_count >= RX_RESET_TX && hold_out !== 1'b1)
        fail($sformatf("hold_out clear at edge %0d after rx reset %0d fell", edge_count, port));
      if (edge_count > RX_RESET_OUT && net_out_valid[port] !== 1'b0)
        fail($sformatf("net_out_valid[%0d] set at edge %0d after rx reset %0d fell", port, edge_count, port));
    end
    cycles(1);

    // an access in the first hclk cycle after the pin rises
    hclk_fall();
    rx_rst_n[port] = 1'b1;
    ahb_push(ADDR_STATUS, 1'b0, 32'h0);
    ahb_push(addr_port_counts(port), 1'b0, 32'h0);
    ahb_push(addr_port_status(port), 1'b0, 32'h0);
    ahb_go(1'b1);
    if (ahb_first_wait != 0)
      fail($sformatf("access after rx reset %0d not taken in the first cycle", port));
    if (response_rdata[0][3] !== 1'b1 || response_rdata[0][8 + port] !== 1'b0)
      fail($sformatf("STATUS reads %h just after rx reset %0d", response_rdata[0], port));
    if (response_rdata[2][3:0] !== 4'b0000)
      fail($sformatf("PORT%0d_STATUS reads %h just after its rx reset", port, response_rdata[2]));
    crc_delta = int'(response_rdata[1][15:0]) - crc_before[port];
    replay_delta = int'(response_rdata[1][31:16]) - replay_before[port];
    $display("rx reset %0d with a bad flit %s the window%s: %0d CRC errors and %0d REPLAY flits counted",
             port, in_window ? "at the end of" : "just after", late ? ", fall behind the rx_clk edge" : "",
             crc_delta, replay_delta);
    if (crc_delta != (in_window ? 1 : 0) || replay_delta < 0 || replay_delta > (in_window ? 1 : 0))
      fail($sformatf("PORT%0d_COUNTS went from %0d and %0d to %h over an rx reset with a bad flit %s its window",
                     port, crc_before[port], replay_before[port], response_rdata[1], in_window ? "inside" : "outside"));
    rx_reset_crc = crc_before;
    rx_reset_replays = replay_before;
  endtask

  task automatic test_rx_reset();
    logic [31:0] value;
    int start;
    int restarts [4];
    int crc_before [4];
    int replay_before [4];
    int crc_after [4];
    int replay_after [4];
    skew = '{'{0, 3, 7, 1}, '{5, 0, 2, 7}, '{2, 6, 0, 4}, '{7, 7, 0, 0}};
    bring_up(5);

    // hold_in low at a single edge lets exactly one token through, so every port's next
    // sequence number and its IDLE flits become odd
    hold_force = 1'b1;
    start_run();
    cycles(30);
    hold_force = 1'b0;
    cycles(1);
    hold_force = 1'b1;
    cycles(30);
    stop_run();
    drain();
    if (token_count != 1)
      fail($sformatf("hold_in low at one edge let %0d tokens through", token_count));
    hold_force = 1'b0;

    // A soft reset of ports 0 and 2, then of 1 and 3, with their TRAIN flits lost. Their
    // partners stay in DATA, sending IDLE, until 8 tries run out, and the reset ports must
    // not take those IDLE flits for a TRAIN flit.
    for (int first = 0; first < 2; first++) begin
      restarts = tx_restarts;
      start = cycle;
      first_train_entry = '{-1, -1, -1, -1};
      first_data_entry = '{-1, -1, -1, -1};
      for (int p = first; p < 4; p += 2) begin
        train_bad[p] = 1'b1;
        ahb_push(addr_port_cfg(p), 1'b1, 32'h0000_2203);
      end
      for (int p = first; p < 4; p += 2)
        ahb_push(addr_port_cfg(p), 1'b1, 32'h0000_2201);
      ahb_go();
      while (tx_restarts[first ^ 1] == restarts[first ^ 1] || tx_restarts[first ^ 3] == restarts[first ^ 3]) begin
        cycles(8);
        if (int'(cycle) - start > 2000)
          fail("the partners of a lone soft reset did not restart");
      end
      train_bad = '{1'b0, 1'b0, 1'b0, 1'b0};
      wait_links(4'hF);
      for (int p = first; p < 4; p += 2)
        if (first_data_entry[p] <= first_train_entry[partner(p)])
          fail($sformatf("port %0d came back to DATA at %0d, its partner began training at %0d",
                         p, first_data_entry[p], first_train_entry[partner(p)]));
    end
    restart_links();

    start_run();
    cycles(200);
    for (int p = 0; p < 4; p++) begin
      // Both ends send TRAIN(1) in the same slot and the one from p is lost. p enters DATA on
      // its partner's TRAIN(1), and the partner, already aligned, on the IDLE flits that follow.
      train_one_bad[p] = 1'b1;
      rx_reset_across_error(p, p % 2 == 0, p >= 2);
      restart_after_abort(p < 2 ? 4'b1100 : 4'b0011);
      read_counts(crc_after, replay_after);
      $display("rx reset %0d: partner counted %0d CRC errors and %0d REPLAY flits up to link-up",
               p, crc_after[partner(p)] - rx_reset_crc[partner(p)],
               replay_after[partner(p)] - rx_reset_replays[partner(p)]);
    end

    // A lane slips by two words on every link direction. Each port sends 8 REPLAY flits
    // 128 cycles apart and fails its link. The TRAIN flits then carry bad CRCs, so the taps
    // measured again 256 cycles into TRAIN lock without a good TRAIN flit. A second slip
    // 380 cycles in, on the links into ports 0 and 2 only, needs their second measurement,
    // 264 cycles after the first, while their partners see clean lanes, and the CRCs are
    // repaired 40 cycles after that slip.
    read_counts(crc_before, replay_before);
    for (int p = 0; p < 4; p++) begin
      replay_streak[p] = 0;
      replay_odd_intervals[p] = 0;
      streak_at_restart[p] = 0;
      last_replay_seq[p] = -1;
    end
    restarts = tx_restarts;
    train_bad = '{1'b1, 1'b1, 1'b1, 1'b1};
    skew[0][1] = skew[0][1] + 2;
    skew[1][1] = skew[1][1] + 2;
    skew[2][2] = skew[2][2] + 2;
    skew[3][2] = skew[3][2] + 2;
    start = cycle;
    while (tx_restarts[0] == restarts[0] || tx_restarts[1] == restarts[1] ||
           tx_restarts[2] == restarts[2] || tx_restarts[3] == restarts[3]) begin
      cycles(8);
      if (int'(cycle) - start > 2500)
        fail("the links did not fail after a lane slip");
    end
    cycles(380);
    skew[1][2] = skew[1][2] + 1;
    skew[3][2] = skew[3][2] + 1;
    cycles(40);
    train_bad = '{1'b0, 1'b0, 1'b0, 1'b0};
    wait_links(4'hF);
    for (int p = 0; p < 4; p++) begin
      // the taps are held from the first request, 256 cycles into TRAIN, to the second, 264 later
      if (data_entry_cycle[p] - train_entry_cycle[p] < 516)
        fail($sformatf("port %0d came back to DATA %0d cycles into TRAIN, before its second tap measurement",
                       p, data_entry_cycle[p] - train_entry_cycle[p]));
      check_port_status(p, 4'b0011);
      if (streak_at_restart[p] != 8 || replay_odd_intervals[p] != 0)
        fail($sformatf("port %0d sent %0d REPLAY flits in the wait that failed, %0d not 128 cycles apart",
                       p, streak_at_restart[p], replay_odd_intervals[p]));
    end
    read_counts(crc_after, replay_after);
    for (int p = 0; p < 4; p++)
      if (replay_after[p] - replay_before[p] < 8 || replay_after[p] - replay_before[p] > 9)
        fail($sformatf("port %0d counted %0d REPLAY flits for a failed wait", p, replay_after[p] - replay_before[p]));
    restart_after_abort(4'b0000, 1'b1);
    for (int p = 0; p < 4; p++)
      check_port_status(p, 4'b0001);
    stop_run();
    drain();
    test_mode_capture();
  endtask

  // In test mode with scan_en low, every clock root takes scan_clk and every reset
  // synchronizer passes its reset straight through, so the design works as in functional
  // mode on scan_clk alone. scan_clk runs at the shift period, the rx_clk pins stay high,
  // which the rx clock muxes must ignore, and the resets are applied and released with
  // no rx_clk edge. All four links must train and carry tokens.
  task automatic test_mode_capture();
    core_reset_models();
    ahb_hresetn = 1'b0;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b0;
    cycles(2);
    period_ns = SCAN_PERIOD_NS;
    cycles(2);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b1;
    #0.1;
    rx_parked = 1'b1;
    clocks_joined = 1'b1;
    $display("test mode with scan_clk at %0.1f ns from %0.3f ns", SCAN_PERIOD_NS, $realtime);
    bring_up(2);
    start_run();
    cycles(150);
    stop_run();
    drain();
    if (token_count == 0)
      fail("no token crossed the array in test mode");
  endtask

  task automatic core_reset_models();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    run_model = 1'b0;
    slots = 256;
    staging_model = '0;
    for (int p = 0; p < 4; p++) begin
      cfg_model[p] = 32'h0000_2201;
      port_enabled[p] = 1'b1;
      hold_cadence(p, 1'b0);
      tx_last_train[p] = -1;
    end
  endtask

  // SLOTS ANSWER ACROSS A CORE RESET
  // The bridge copies the answer up to two hclk edges after its first acknowledge flop has
  // taken ack, so a core reset that falls in that window must not touch the answer. The
  // reset falls 0 to 12 ns after the address phase in steps of 0.5 ns, which puts several
  // falls in the window, and lasts 6 core cycles. A read answers the value from before the
  // reset or the reset value. A write refused while run = 1 answers ERROR, or OKAY when it
  // is taken after the reset, with run = 0, and SLOTS then holds it.
  localparam int CUT_POINTS = 25;
  localparam real CUT_STEP_NS = 0.5;
  localparam logic [31:0] SLOTS_SET = 32'd124;
  localparam logic [31:0] SLOTS_REFUSED = 32'd77;

  task automatic slots_answer_cut_by_core_reset(input bit refused, output int wrong);
    string access;
    logic [31:0] answer;
    logic [31:0] value;
    bit error;
    int taken_before;
    int taken_after;
    access = refused ? "write refused while running" : "read";
    taken_before = 0;
    taken_after = 0;
    wrong = 0;
    // hold_in keeps the run from issuing tokens on links that train between the resets
    hold_force = refused;
    for (int point = 0; point < CUT_POINTS; point++) begin
      // known value, and run for the refused write
      ahb_write(ADDR_SLOTS, SLOTS_SET);
      ahb_read(ADDR_SLOTS, value);
      if (refused)
        start_run();
      cycles(8);

      // transfer cut by the reset
      hclk_fall();
      ahb_push(ADDR_SLOTS, refused, refused ? SLOTS_REFUSED : 32'h0, 3'd2, 2);
      reads_load_models = 1'b1;
      ahb_start(1'b1);
      @(posedge hclk);
      if (point > 0)
        #(CUT_STEP_NS * point);
      core_reset_models();
      cycles(6);
      core_rst_n = 1'b1;
      for (int p = 0; p < 4; p++)
        hold_cadence(p, 1'b1);
      wait (!ahb_busy);
      if (!response_done[0])
        fail($sformatf("SLOTS %s across a core reset never completed", access));
      answer = response_rdata[0];
      error = response_error[0];
      cycles(4);
      core_in_reset = 1'b0;

      // The read-back loads the models, which then follow whichever outcome happened.
      ahb_read(ADDR_SLOTS, value);
      reads_load_models = 1'b0;
      if (!refused && !error && answer === SLOTS_SET && value === 32'd255)
        taken_before++;
      else if (!refused && !error && answer === 32'd255 && value === 32'd255)
        taken_after++;
      else if (refused && error && value === 32'd255)
        taken_before++;
      else if (refused && !error && value === SLOTS_REFUSED)
        taken_after++;
      else begin
        wrong++;
        $display("SLOTS %s with a core reset %0.1f ns after the address phase: %s %h, SLOTS then reads %h",
                 access, CUT_STEP_NS * point, error ? "ERROR" : "OKAY", answer, value);
      end
    end
    hold_force = 1'b0;

    $display("SLOTS %s across a core reset at %0d points: %0d answered from before the reset, %0d from after it, %0d otherwise",
             access, CUT_POINTS, taken_before, taken_after, wrong);
    if (wrong == 0 && (taken_before == 0 || taken_after == 0))
      fail($sformatf("SLOTS %s across a core reset: %0d answers from before it and %0d from after it, the sweep missed the acknowledge",
                     access, taken_before, taken_after));
  endtask

  task automatic test_core_reset();
    int read_wrong;
    int write_wrong;
    bring_up(4);
    start_run();
    cycles(250);

    // an access during the reset waits for its end
    hclk_fall();
    core_reset_models();
    ahb_push(ADDR_SLOTS, 1'b0, 32'h0);
    ahb_start(1'b1);
    cycles(24);
    if (response_done[0])
      fail("AHB access completed during core reset");
    core_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      hold_cadence(p, 1'b1);
    wait (!ahb_busy);
    if (response_done[0] !== 1'b1 || response_error[0])
      fail("AHB access across core reset failed");
    if (response_rdata[0][7:0] !== 8'hFF)
      fail($sformatf("SLOTS reads %h after core reset", response_rdata[0]));
    cycles(4);
    core_in_reset = 1'b0;
    cycles(40);

    // an access in the first cycle after the reset
    hclk_fall();
    core_reset_models();
    cycles(6);
    ahb_push(16'h0010, 1'b0, 32'h0);
    ahb_push(ADDR_STATUS, 1'b1, 32'h0);
    ahb_go();
    cycles(14);
    hclk_fall();
    core_rst_n = 1'b1;
    ahb_push(ADDR_SLOTS, 1'b1, 32'd3);
    ahb_push(ADDR_SLOTS, 1'b0, 32'h0);
    ahb_push(addr_port_cfg(3), 1'b0, 32'h0);
    ahb_push(addr_port_counts(2), 1'b0, 32'h0);
    ahb_push(addr_port_status(2), 1'b0, 32'h0);
    ahb_go(1'b1);
    if (ahb_first_wait != 0)
      fail("access after core reset not taken in the first cycle");
    if (response_rdata[3] !== 32'h0 || response_rdata[4] !== 32'h0)
      fail($sformatf("PORT2_COUNTS reads %h and PORT2_STATUS %h just after core reset",
                     response_rdata[3], response_rdata[4]));
    for (int p = 0; p < 4; p++)
      hold_cadence(p, 1'b1);
    cycles(4);
    core_in_reset = 1'b0;

    wait_links(4'hF);
    program_schedule(4);
    cycles(150);
    start_run();
    cycles(300);
    stop_run();
    drain();

    // A core reset that meets a write in the core side leaves its effect from before the
    // reset, which the reset then clears, from after it, or both. The reset falls 2 to 12
    // core cycles after the address phase.
    for (int cut = 0; cut < 6; cut++)
      write_cut_by_core_reset(cut % 3, 2 + 2 * cut);
    ahb_write(addr_port_cfg(1), 32'h0000_2201);
    wait_links(4'hF);
    program_schedule(4);
    cycles(150);
    start_run();
    cycles(150);
    stop_run();
    drain();

    // SLOTS read and refused SLOTS write whose answer meets a core reset
    slots_answer_cut_by_core_reset(1'b0, read_wrong);
    slots_answer_cut_by_core_reset(1'b1, write_wrong);
    if (read_wrong > 0 || write_wrong > 0)
      fail($sformatf("SLOTS answers across a core reset outside the allowed outcomes at %0d of %0d read points and %0d of %0d refused write points",
                     read_wrong, CUT_POINTS, write_wrong, CUT_POINTS));
    wait_links(4'hF);
    program_schedule(4);
    cycles(150);
    start_run();
    cycles(150);
    stop_run();
    drain();
  endtask

  // target 0 SLOTS, 1 PORT1_CFG, 2 part 3 of word 9 of SCHED2
  task automatic write_cut_by_core_reset(input int target, input int delay);
    logic [127:0] old_word;
    logic [95:0] staged;
    logic [127:0] word;
    logic [31:0] value;
    logic [15:0] addr;
    logic [31:0] data;
    staged = {32'h2222_0000, 32'h1111_0000, 32'h0000_0000} | 96'(delay);
    old_word = sched_model[2][9];
    if (target == 2) begin
      for (int k = 0; k < 3; k++)
        ahb_push(addr_sched(2, 9, k), 1'b1, staged[32*k +: 32]);
      ahb_go();
    end
    case (target)
      0: begin addr = ADDR_SLOTS; data = 32'(16 + delay); end
      1: begin addr = addr_port_cfg(1); data = 32'h0000_1E01; end
      default: begin addr = addr_sched(2, 9, 3); data = 32'h3333_0000 | 32'(delay); end
    endcase

    hclk_fall();
    ahb_push(addr, 1'b1, data, 3'd2, 0);
    ahb_start(1'b1);
    @(posedge hclk);
    cycles(delay);
    core_reset_models();
    cycles(8);
    core_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      hold_cadence(p, 1'b1);
    wait (!ahb_busy);
    if (!response_done[0] || response_error[0])
      fail($sformatf("write of %h cut by a core reset %0d cycles in did not complete with OKAY", addr, delay));
    cycles(4);
    core_in_reset = 1'b0;

    reads_load_models = 1'b1;
    if (target == 2) begin
      for (int k = 0; k < 4; k++)
        ahb_push(addr_sched(2, 9, k), 1'b0, 32'h0);
      ahb_go();
      word = sched_model[2][9];
      if (word !== old_word && word !== {data, staged} && word !== {data, 96'h0})
        fail($sformatf("SCHED2 word 9 reads %h after its part-3 write met a core reset %0d cycles in", word, delay));
    end else begin
      ahb_read(addr, value);
      if (target == 0 && value[7:0] !== 8'hFF && value[7:0] !== data[7:0])
        fail($sformatf("SLOTS reads %h after a write of %h met a core reset %0d cycles in", value, data, delay));
      if (target == 1 && value[13:0] !== 14'h2201 && value[13:0] !== data[13:0])
        fail($sformatf("PORT1_CFG reads %h after a write of %h met a core reset %0d cycles in", value, data, delay));
    end
    reads_load_models = 1'b0;
    $display("write of %h cut by a core reset %0d cycles in: reads back %h", addr, delay,
             target == 2 ? sched_model[2][9][127:96] : value);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] value;
    int gaps;
    bring_up(5);
    start_run();
    cycles(200);
    gaps = token_gaps;

    // reset in the middle of a write
    ahb_push(ADDR_CTRL, 1'b1, 32'h1);
    ahb_start();
    repeat (3) @(posedge hclk);
    hclk_fall();
    ahb_hresetn = 1'b0;
    wait (!ahb_busy);
    repeat (5) @(posedge hclk);
    hclk_fall();
    ahb_hresetn = 1'b1;
    ahb_push(ADDR_SLOTS, 1'b0, 32'h0);
    ahb_push(ADDR_STATUS, 1'b0, 32'h0);
    ahb_go(1'b1);
    if (ahb_first_wait != 0)
      fail("access after AHB reset not taken in the first cycle");
    if (response_rdata[1][4:0] !== 5'b00001 || response_rdata[1][11:8] !== 4'hF)
      fail($sformatf("STATUS reads %h after AHB reset", response_rdata[1]));
    ahb_write(addr_port_cfg(0), 32'h0000_1E01);
    ahb_read(addr_port_cfg(0), value);
    ahb_write(addr_port_cfg(0), 32'h0000_2201);

    // reset in the middle of a read
    ahb_push(addr_port_counts(1), 1'b0, 32'h0);
    ahb_start();
    repeat (2) @(posedge hclk);
    hclk_fall();
    ahb_hresetn = 1'b0;
    wait (!ahb_busy);
    repeat (5) @(posedge hclk);
    hclk_fall();
    ahb_hresetn = 1'b1;
    ahb_push(ADDR_CTRL, 1'b0, 32'h0);
    ahb_push(addr_port_cfg(0), 1'b0, 32'h0);
    ahb_go(1'b1);
    if (ahb_first_wait != 0)
      fail("access after the second AHB reset not taken in the first cycle");
    cycles(100);
    if (token_gaps != gaps)
      fail($sformatf("%0d cycles without a token around the AHB resets", token_gaps - gaps));
    stop_run();
    drain();
  endtask

  task automatic test_sched_access();
    logic [31:0] value;
    logic [127:0] word;
    int status_index;
    reset_all();
    program_schedule(4);

    // read back while stopped
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s += 3)
        for (int k = 0; k < 4; k++)
          ahb_push(addr_sched(p, s, k), 1'b0, 32'h0);
    ahb_go();
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(1, 200, k), 1'b1, 32'hA5A5_0000 + 32'(k));
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(1, 200, k), 1'b0, 32'h0);
    ahb_go();
    for (int p = 0; p < 4; p++)
      ahb_push(addr_port_cfg(p), 1'b0, 32'h0);
    ahb_push(ADDR_CTRL, 1'b0, 32'h0);
    ahb_push(ADDR_SLOTS, 1'b0, 32'h0);
    ahb_go();
    ahb_idle_and_busy();
    ahb_read(ADDR_CTRL, value);

    // refused accesses: every size but a word, alignment, unmapped, read-only
    ahb_push(ADDR_CTRL, 1'b1, 32'h1, 3'd0);
    ahb_push(ADDR_SLOTS, 1'b1, 32'h7, 3'd1);
    ahb_push(addr_sched(0, 1, 0), 1'b1, 32'hFFFF_FFFF, 3'd0);
    ahb_push(addr_sched(0, 1, 3), 1'b0, 32'h0, 3'd1);
    ahb_push(ADDR_SLOTS, 1'b1, 32'h5, 3'd3);
    ahb_push(ADDR_CTRL, 1'b0, 32'h0, 3'd3);
    ahb_push(addr_sched(0, 1, 3), 1'b1, 32'hFFFF_FFFF, 3'd3);
    ahb_push(addr_port_cfg(1), 1'b1, 32'h0000_1E00, 3'd7);
    ahb_push(addr_port_cfg(2), 1'b0, 32'h0, 3'd6);
    ahb_push(ADDR_SLOTS, 1'b1, 32'h9, 3'd4);
    ahb_push(ADDR_STATUS, 1'b0, 32'h0, 3'd5);
    ahb_push(16'h000C, 1'b0, 32'h0);
    ahb_push(16'h0140, 1'b1, 32'h0);
    ahb_push(16'h010C, 1'b0, 32'h0);
    ahb_push(16'h0800, 1'b1, 32'h1);
    ahb_push(16'h5000, 1'b0, 32'h0);
    ahb_push(16'hF010, 1'b1, 32'h0);
    ahb_push(16'h0006, 1'b0, 32'h0);
    ahb_push(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF);
    ahb_push(addr_port_status(2), 1'b1, 32'hFFFF_FFFF);
    ahb_push(addr_port_counts(3), 1'b1, 32'hFFFF_FFFF);
    ahb_push(ADDR_CTRL, 1'b0, 32'h0);
    ahb_push(ADDR_SLOTS, 1'b0, 32'h0);
    ahb_push(addr_port_cfg(1), 1'b0, 32'h0);
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(0, 1, k), 1'b0, 32'h0);
    ahb_go();

    // parts 0 to 2 staged while stopped, and a known word for the write behind run = 0
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(3, 250, k), 1'b1, 32'h3250_0000 + 32'(k));
    word = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    for (int k = 0; k < 3; k++)
      ahb_push(addr_sched(2, 100, k), 1'b1, word[32*k +: 32]);
    ahb_go();

    wait_links(4'hF);
    cycles(100);
    start_run();
    cycles(100);

    // while running: schedule and SLOTS writes refused, other registers served
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(0, 1, k), 1'b1, 32'hDEAD_BEEF);
    ahb_push(addr_sched(3, 2, 1), 1'b0, 32'h0);
    for (int k = 0; k < 3; k++)
      ahb_push(addr_sched(2, 101, k), 1'b1, 32'h0BAD_0000 + 32'(k));
    ahb_push(ADDR_SLOTS, 1'b1, 32'd7);
    ahb_push(ADDR_SLOTS, 1'b0, 32'h0);
    ahb_push(ADDR_CTRL, 1'b0, 32'h0);
    status_index = request_count;
    ahb_push(ADDR_STATUS, 1'b0, 32'h0);
    ahb_go();
    if (response_rdata[status_index][4:0] !== 5'b00001 || response_rdata[status_index][11:8] !== 4'hF)
      fail($sformatf("STATUS reads %h while running", response_rdata[status_index]));
    cycles(200);

    // run cleared and a schedule write right behind it: refused or taken, never half done
    ahb_push(ADDR_CTRL, 1'b1, 32'h0);
    ahb_push(addr_sched(3, 250, 3), 1'b1, 32'h1111_2222, 3'd2, 2);
    ahb_go();
    drain();
    cycles(8);
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(3, 250, k), 1'b0, 32'h0);
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(0, 1, k), 1'b0, 32'h0);
    ahb_go();

    // the refused writes left the staged parts alone
    ahb_push(addr_sched(2, 102, 3), 1'b1, 32'h7777_8888);
    for (int k = 0; k < 4; k++)
      ahb_push(addr_sched(2, 102, k), 1'b0, 32'h0);
    ahb_go();

    // scatter selects past byte 11 and cleared enables
    program_schedule(3, 1'b0, 7);
    start_run();
    cycles(200);
    stop_run();
    drain();

    // ports 2 and 3 disabled
    ahb_write(addr_port_cfg(2), 32'h0000_2200);
    ahb_write(addr_port_cfg(3), 32'h0000_2200);
    cycles(40);
    check_status(5'b10110, 4'b0011);
    start_run();
    cycles(200);
    if (delivered[2] != 0 || delivered[3] != 0)
      fail("disabled ports delivered words");
    stop_run();
    drain();
    ahb_write(addr_port_cfg(2), 32'h0000_2201);
    ahb_write(addr_port_cfg(3), 32'h0000_2201);
    wait_links(4'hF);
    cycles(150);
    start_run();
    cycles(150);
    stop_run();
    drain();
  endtask

  task automatic test_hold_echo();
    logic [31:0] value;
    echo_delay = 7;
    bring_up(6);
    check_status(5'b10110, 4'hF);
    start_run();
    cycles(200);
    wait_hold_clear("after the start");
    check_status(5'b00001, 4'hF);

    inject(0, TYPE_DATA, 4, 128'h1 << 99);
    wait_injected();
    cycles(20);
    wait_hold_clear("after an error on 0 -> 1");
    expect_tokens_flowing("after an error on 0 -> 1");
    inject(3, TYPE_DATA, 9, 128'h1 << 17);
    inject(2, TYPE_IDLE, 1, 128'h1 << 60);
    cycles(300);
    wait_hold_clear("after errors on link 2 and 3");
    expect_tokens_flowing("after errors on link 2 and 3");
    stop_run();
    drain();

    // software stops and starts the run again
    cycles(50);
    check_status(5'b10110, 4'hF);
    inject_armed[2] = 1'b0;
    restart_links();
    start_run();
    cycles(150);
    inject(1, TYPE_DATA, 2, 128'h1 << 88);
    wait_injected();
    cycles(20);
    wait_hold_clear("after an error on 1 -> 0");
    cycles(200);
    stop_run();
    drain();
  endtask

  // short run for the four-state check
  task automatic test_reset_check();
    bring_up(2);
    if ($test$plusargs("x_hold_in"))
      hold_x = 1'b1;
    start_run();
    cycles(150);
    stop_run();
    drain();
  endtask

  // RUN SELECTION
  // Each test runs in a process of its own, which keeps the compiled bench small.
  string test_names [13] = '{"workload", "errors_one", "errors_all", "idle_error", "long_freeze",
                             "partner_lag", "long_link", "rx_reset", "core_reset", "ahb_reset",
                             "sched_access", "hold_echo", "reset_check"};
  int test_id = -1;
  bit test_done = 1'b0;

  initial begin wait (test_id == 0);  test_workload();     test_done = 1'b1; end
  initial begin wait (test_id == 1);  test_errors_one();   test_done = 1'b1; end
  initial begin wait (test_id == 2);  test_errors_all();   test_done = 1'b1; end
  initial begin wait (test_id == 3);  test_idle_error();   test_done = 1'b1; end
  initial begin wait (test_id == 4);  test_long_freeze();  test_done = 1'b1; end
  initial begin wait (test_id == 5);  test_partner_lag();  test_done = 1'b1; end
  initial begin wait (test_id == 6);  test_long_link();    test_done = 1'b1; end
  initial begin wait (test_id == 7);  test_rx_reset();     test_done = 1'b1; end
  initial begin wait (test_id == 8);  test_core_reset();   test_done = 1'b1; end
  initial begin wait (test_id == 9);  test_ahb_reset();    test_done = 1'b1; end
  initial begin wait (test_id == 10); test_sched_access(); test_done = 1'b1; end
  initial begin wait (test_id == 11); test_hold_echo();    test_done = 1'b1; end
  initial begin wait (test_id == 12); test_reset_check();  test_done = 1'b1; end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":      watchdog_ns = 50000.0;
      "rx_reset":      watchdog_ns = 90000.0;
      "long_freeze":   watchdog_ns = 25000.0;
      "core_reset":    watchdog_ns = 20000.0;
      "sched_access":  watchdog_ns = 20000.0;
      default:         watchdog_ns = 16000.0;
    endcase
    $display("test %s", test_name);
    for (int t = 0; t < 13; t++)
      if (test_names[t] == test_name) begin
        // Skews of 0 to 11 words, so that over the runs every lane gets every tap from 0 to 11.
        for (int p = 0; p < 4; p++) begin
          near_bit[p] = 7 * t + 5 * p;
          for (int k = 0; k < 4; k++)
            skew[p][k] = (p * (5 * t + 11) + (t + 1) * k) % 12;
        end
        test_id = t;
      end
    if (test_id < 0)
      fail($sformatf("unknown test %s", test_name));
    wait (test_done);
    #1.0;
    for (int p = 0; p < 4; p++) begin
      $display("history SRAM of port %0d: %0d writes, %0d reads", p, hist_writes[p], hist_reads[p]);
      if (hist_writes[p] == 0)
        fail($sformatf("the history SRAM of port %0d reported no write", p));
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
