// Link checker: flit check, link training and the receiver's side of replay.
module tmx_checker
  import tmx_pkg::*;
(
  input  logic         clk,              // core_clk
  input  logic         rst_n,            // core reset, registered in the partition
  input  logic         scan_en,
  // ELASTIC BUFFER OUTPUT
  input  logic [127:0] flit,
  input  logic         flit_valid,
  // RESTART CAUSES
  input  logic         rx_ready,         // rx reset released, synchronized into core_clk
  input  logic         cfg_enable,
  input  logic         cfg_soft_reset,
  input  logic         overflow,         // scatter queue, receive payload buffer or TX payload FIFO
  // LINK STATE
  output logic         link_data,
  output logic         link_up,          // copy of link_data for the status pin
  output logic         aligned,
  output logic         relock_req,       // to the deskew, held 8 cycles
  output logic         hold_next,        // link not in DATA or replay outstanding after this edge
  // OWN REPLAY REQUEST
  output logic         replay_request,
  output logic [7:0]   expected,
  input  logic         replay_sent,
  // PARTNER REPLAY
  output logic         replay_seen,      // type alone, ahead of the CRC check
  output logic         replay_decode,
  output logic [7:0]   replay_seq,
  // ACCEPTED PAYLOAD
  output logic         accept_valid,
  output logic [95:0]  accept_payload,
  // STATUS
  output logic         replay_wait,
  output logic         link_failed,
  output logic [15:0]  crc_errors,
  output logic [15:0]  replays
);

  // Flits that were in flight when the link restarted can still arrive for one
  // round trip: up to 24 cycles each way plus the deskew, elastic buffer and lane
  // registers of both ends. A port that took them could enter DATA on a handshake
  // that its partner has already left, so every flit is ignored for 64 cycles
  // after each restart.
  localparam int GUARD_CYCLES  = 64;
  localparam int RETRY_CYCLES  = 128;
  localparam int MAX_TRIES     = 8;
  localparam int RELOCK_CYCLES = 8;

  // FLIT DECODE
  logic [7:0] flit_type;
  logic       crc_ok;
  logic       is_idle;
  logic       is_data;
  logic       is_replay;
  logic       is_train;
  logic [7:0] distance;
  logic       in_order;
  logic       newer;
  logic [6:0] guard;
  logic       listening;
  logic       good;
  logic       bad;

  assign flit_type = flit[TYPE_MSB:TYPE_LSB];
  assign replay_seq = flit[SEQ_MSB:SEQ_LSB];

  // The CRC is a flat parity tree a bit, because the checker's decisions must
  // reach frz_req and the history address in the cycle after the flit arrives.
  assign crc_ok = (crc16(flit[TYPE_MSB:PAYLOAD_LSB]) == flit[CRC_MSB:CRC_LSB]);

  assign is_idle = (flit_type == TYPE_IDLE);
  assign is_data = (flit_type == TYPE_DATA);
  assign is_replay = (flit_type == TYPE_REPLAY);
  assign is_train = (flit_type == TYPE_TRAIN);

  assign distance = replay_seq - expected;
  assign in_order = (distance == 8'd0);
  assign newer = !in_order && !distance[7];

  assign listening = flit_valid && (guard == '0);
  assign good = listening && crc_ok && (is_idle || is_data || is_replay || is_train);
  assign bad = listening && !(crc_ok && (is_idle || is_data || is_replay || is_train));

  assign replay_seen = flit_valid && is_replay;
  assign replay_decode = link_data && good && is_replay;

  // LEVEL CAUSES
  // Resets, soft_reset and enable = 0 restart the link in every cycle while they last.
  logic restart_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restart_hold <= 1'b1;
    else
      restart_hold <= !rx_ready || cfg_soft_reset || !cfg_enable;
  end

  // LINK STATE
  logic       waiting;
  logic [6:0] timer;
  logic [3:0] tries;
  logic       data_next;
  logic       aligned_next;
  logic       wait_next;
  logic [7:0] expected_next;
  logic [6:0] timer_next;
  logic [3:0] tries_next;
  logic       request_next;
  logic       accept_next;
  logic       crc_error_next;
  logic       failure;
  logic       restart;

  always_comb begin
    data_next = link_data;
    aligned_next = aligned;
    wait_next = waiting;
    expected_next = expected;
    timer_next = timer;
    tries_next = tries;
    request_next = 1'b0;
    accept_next = 1'b0;
    crc_error_next = 1'b0;
    failure = overflow;
    restart = 1'b0;

    if (!link_data) begin
      // TRAINING
      if (good && is_train) begin
        aligned_next = 1'b1;
        if (aligned && replay_seq[0])
          data_next = 1'b1;
      end else if (good && aligned) begin
        data_next = 1'b1;
      end
    end else begin
      // RECEIVER
      crc_error_next = bad;

      if (good && is_data && in_order) begin
        accept_next = 1'b1;
        expected_next = expected + 8'd1;
      end

      if (good && is_train && !replay_seq[0])
        restart = 1'b1;

      if (!waiting) begin
        if (bad || (good && (is_data || is_idle) && newer)) begin
          wait_next = 1'b1;
          request_next = 1'b1;
          tries_next = 4'd1;
          timer_next = 7'(RETRY_CYCLES - 1);
        end
      end else if (good && (is_data || is_idle) && in_order) begin
        wait_next = 1'b0;
        tries_next = '0;
      end else if (timer == '0) begin
        if (tries == 4'(MAX_TRIES)) begin
          failure = 1'b1;
        end else begin
          tries_next = tries + 4'd1;
          request_next = 1'b1;
          timer_next = 7'(RETRY_CYCLES - 1);
        end
      end else begin
        timer_next = timer - 7'd1;
      end
    end

    if (restart_hold || failure || restart) begin
      data_next = 1'b0;
      aligned_next = 1'b0;
      wait_next = 1'b0;
      expected_next = '0;
      tries_next = '0;
      request_next = 1'b0;
      accept_next = 1'b0;
    end
  end

  assign hold_next = !data_next || wait_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_data <= 1'b0;
      link_up <= 1'b0;
      aligned <= 1'b0;
      waiting <= 1'b0;
      expected <= '0;
      timer <= '0;
      tries <= '0;
      replay_request <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      link_data <= data_next;
      link_up <= data_next;
      aligned <= aligned_next;
      waiting <= wait_next;
      expected <= expected_next;
      timer <= timer_next;
      tries <= tries_next;
      replay_request <= request_next;
      accept_valid <= accept_next;
    end
  end

  assign replay_wait = waiting;

  // Registers start at random in simulation, the registered reset copy too,
  // so the checks wait until the reset has been seen asserted once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // A CRC or sequence error in DATA holds the tokens from the next edge, by WAIT or a restart.
  a_error_holds : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(link_data && (bad || (good && (is_data || is_idle) && newer))) || waiting || !link_data);

  // RESTART GUARD
  always_ff @(posedge clk) begin
    if (!rst_n || restart_hold || failure || restart)
      guard <= 7'(GUARD_CYCLES);
    else if (guard != '0)
      guard <= guard - 7'd1;
  end

  // RELOCK REQUEST
  // After 256 cycles in TRAIN without a good TRAIN flit the deskew measures its
  // taps again. The request is held 8 cycles so the rx side sees it through its
  // synchronizer whatever the clock phase.
  logic [8:0] silence;

  always_ff @(posedge clk) begin
    if (!rst_n || link_data || (flit_valid && crc_ok && is_train))
      silence <= '0;
    else if (silence == 9'(256 + RELOCK_CYCLES - 1))
      silence <= '0;
    else
      silence <= silence + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      relock_req <= 1'b0;
    else
      relock_req <= silence[8];
  end

  // ACCEPTED PAYLOAD
  // The payload register follows every DATA flit, and accept_valid says which to keep.
  logic payload_clk;

  tmx_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (flit_valid && is_data),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk)
    accept_payload <= flit[PAYLOAD_MSB:PAYLOAD_LSB];

  // LINK FAILURE
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_soft_reset)
      link_failed <= 1'b0;
    else if (failure)
      link_failed <= 1'b1;
  end

  // COUNTERS
  logic crc_error;
  logic replay_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error <= 1'b0;
      replay_counted <= 1'b0;
    end else begin
      crc_error <= crc_error_next;
      replay_counted <= replay_sent;
    end
  end

  // Each counter carries out of its low byte through a registered all-ones
  // flag, which keeps the carry chain to one byte.
  logic crc_low_ones;
  logic replay_low_ones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      crc_low_ones <= 1'b0;
    end else if (crc_error && !(crc_low_ones && crc_errors[15:8] == 8'hFF)) begin
      crc_errors[7:0] <= crc_errors[7:0] + 8'd1;
      crc_low_ones <= (crc_errors[7:0] == 8'hFE);
      if (crc_low_ones)
        crc_errors[15:8] <= crc_errors[15:8] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replays <= '0;
      replay_low_ones <= 1'b0;
    end else if (replay_counted && !(replay_low_ones && replays[15:8] == 8'hFF)) begin
      replays[7:0] <= replays[7:0] + 8'd1;
      replay_low_ones <= (replays[7:0] == 8'hFE);
      if (replay_low_ones)
        replays[15:8] <= replays[15:8] + 8'd1;
    end
  end

  // ASSERTIONS
  // Late TRAIN(aligned = 1) copies of the handshake always arrive ahead of the
  // partner's first IDLE, DATA or REPLAY. One after them means that the restart
  // guard was too short for the link.
  logic partner_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_data)
      partner_data <= 1'b0;
    else if (good && (is_idle || is_data || is_replay))
      partner_data <= 1'b1;
  end

  a_no_late_handshake : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(link_data && partner_data && good && is_train && replay_seq[0]));
  a_tries_bound : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tries <= 4'(MAX_TRIES));
  a_request_in_data : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(replay_request && !link_data));

endmodule
