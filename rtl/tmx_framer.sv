// Framer: TX lane register, sequence numbers, history writes and the resend walk.
module tmx_framer
  import tmx_pkg::*;
(
  input  logic         clk,              // core_clk
  input  logic         rst_n,            // core reset, registered in the partition
  input  logic         scan_en,
  // LINK STATE
  input  logic         link_data,
  input  logic         aligned,
  // TX PAYLOAD FIFO
  input  logic         payload_valid,
  input  logic [95:0]  payload,
  input  logic         payload_empty,
  output logic         payload_pop,
  // OWN REPLAY REQUEST
  input  logic         replay_request,
  input  logic [7:0]   expected,
  output logic         replay_sent,
  // PARTNER REPLAY
  input  logic         replay_seen,
  input  logic         replay_decode,
  input  logic [7:0]   replay_seq,
  // HISTORY SRAM
  output logic [7:0]   hist_addr,
  output logic         hist_ce,
  output logic         hist_we,
  output logic [127:0] hist_wdata,
  input  logic [127:0] hist_rdata,
  // LANES
  output logic [127:0] lane_tx,
  // RESEND
  output logic         resend,
  output logic         resend_next
);

  localparam logic [127:0] TRAIN_FLIT_0 = {TYPE_TRAIN, 8'h00, TRAIN_MARKER,
                                           crc16({TYPE_TRAIN, 8'h00, TRAIN_MARKER})};
  localparam logic [127:0] TRAIN_FLIT_1 = {TYPE_TRAIN, 8'h01, TRAIN_MARKER,
                                           crc16({TYPE_TRAIN, 8'h01, TRAIN_MARKER})};

  // TRAINING SLOT
  // The slot counter runs freely through restarts, only a core reset clears it.
  localparam int TRAIN_COUNT_WIDTH = $clog2(TRAIN_PERIOD);

  logic [TRAIN_COUNT_WIDTH-1:0] train_count;
  logic                         train_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      train_count <= '0;
    else
      train_count <= train_count + 1'b1;
  end

  assign train_slot = (train_count == TRAIN_COUNT_WIDTH'(TRAIN_PERIOD - 1));

  // RESEND STATE
  logic       walking;
  logic [7:0] walk;
  logic       issue_valid;
  logic       sram_valid;
  logic [7:0] sram_seq;
  logic       read_valid;
  logic [7:0] read_seq;
  logic [127:0] read_flit;
  logic [7:0] next;
  logic       request_waiting;
  logic       replay_send;

  // STAGED PAYLOAD
  // The FIFO head settles late through its 8:1 mux, so it is registered here
  // before the CRC. The register has a plain enable rather than a clock gate,
  // because a gated clock would start the CRC path later.
  logic        staged;
  logic [95:0] staged_payload;
  logic        take;

  assign take = link_data && staged && !walking && !replay_request && !read_valid && !replay_seen;
  assign payload_pop = link_data && payload_valid && (!staged || take);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_data)
      staged <= 1'b0;
    else if (payload_pop)
      staged <= 1'b1;
    else if (take)
      staged <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (payload_pop)
      staged_payload <= payload;
  end

  // NEXT SEQUENCE NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n || !link_data)
      next <= '0;
    else if (take)
      next <= next + 8'd1;
  end

  // FLITS
  logic [111:0] data_header;
  logic [127:0] data_flit;
  logic [111:0] idle_header;
  logic [127:0] idle_flit;
  logic [111:0] replay_header;
  logic [127:0] replay_flit;

  assign data_header = {TYPE_DATA, next, staged_payload};
  assign data_flit = {data_header, crc16(data_header)};
  assign idle_header = {TYPE_IDLE, next, 96'd0};
  assign idle_flit = {idle_header, crc16(idle_header)};
  assign replay_header = {TYPE_REPLAY, expected, 96'd0};
  assign replay_flit = {replay_header, crc16(replay_header)};

  // OWN REPLAY REQUEST
  // A request that meets the first flit of a rewound walk waits one cycle, and its REPLAY
  // then rewinds the walk to the flit behind. Sent at once, it would rewind the same flit
  // a second time and hold it back to edge 10, past the 9-cycle bound.
  logic rewound_read;
  logic replay_yield;

  assign replay_yield = replay_request && rewound_read;
  assign replay_send = (replay_request && !replay_yield) || request_waiting;
  assign replay_sent = link_data && replay_send;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_data)
      request_waiting <= 1'b0;
    else
      request_waiting <= replay_yield;
  end

  // TX LANE REGISTER
  // Priority: TRAIN slot, own REPLAY request, resend flit, new DATA, IDLE.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_tx <= '0;
    else if (!link_data)
      lane_tx <= !train_slot ? '0 : (aligned ? TRAIN_FLIT_1 : TRAIN_FLIT_0);
    else if (replay_send)
      lane_tx <= replay_flit;
    else if (read_valid)
      lane_tx <= read_flit;
    else if (take)
      lane_tx <= data_flit;
    else
      lane_tx <= idle_flit;
  end

  // PARTNER REPLAY
  // Against next, an older s starts a walk, s = next ends one and a newer s is ignored.
  logic [7:0] replay_distance;
  logic       replay_equal;
  logic       replay_newer;
  logic       decode;
  logic       rewind;
  logic       restart_walk;
  logic       walking_after;
  logic [7:0] walk_after;
  logic [7:0] walk_step;
  logic       walk_open;
  logic       reading;
  logic       walking_next;

  assign replay_distance = replay_seq - next;
  assign replay_equal = (replay_distance == 8'd0);
  assign replay_newer = !replay_equal && !replay_distance[7];
  assign decode = replay_decode && link_data && !replay_newer;

  // An own REPLAY flit that takes the lane from a resend flit sends the walk
  // back to that flit, and the reads behind it are dropped.
  assign rewind = link_data && replay_send && read_valid;
  assign restart_walk = decode || rewind;

  // The increments and compares are made ahead of the select, which arrives late from the CRC.
  always_comb begin
    if (decode) begin
      walking_after = !replay_equal;
      walk_after = replay_seq;
      walk_step = replay_seq + 8'd1;
      walk_open = !replay_equal;
    end else if (rewind) begin
      walking_after = 1'b1;
      walk_after = read_seq;
      walk_step = read_seq + 8'd1;
      walk_open = (read_seq != next);
    end else begin
      walking_after = walking;
      walk_after = walk;
      walk_step = walk + 8'd1;
      walk_open = (walk != next);
    end
  end

  assign reading = walking_after && walk_open;

  // The walk goes on until its last read has left the SRAM pipeline. A yielding REPLAY
  // request keeps it open one cycle more, so no new DATA takes the waiting REPLAY's slot.
  assign walking_next = (walking_after && (reading || (issue_valid && !restart_walk)
                                           || (sram_valid && !restart_walk))) || replay_yield;

  // HISTORY READ PIPELINE
  // Address registered at the decode edge, SRAM read one edge later, its data
  // registered one edge after that and sent at the next.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_data) begin
      walking <= 1'b0;
      walk <= '0;
      issue_valid <= 1'b0;
      sram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      walking <= walking_next;
      walk <= reading ? walk_step : walk_after;
      issue_valid <= reading;
      sram_valid <= issue_valid && !restart_walk;
      read_valid <= sram_valid && !restart_walk;
    end
  end

  always_ff @(posedge clk) begin
    sram_seq <= hist_addr;
    read_seq <= sram_seq;
  end

  // First read after a rewind
  logic rewound_issue;
  logic rewound_sram;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_data) begin
      rewound_issue <= 1'b0;
      rewound_sram <= 1'b0;
      rewound_read <= 1'b0;
    end else begin
      rewound_issue <= rewind && !decode;
      rewound_sram <= rewound_issue && !restart_walk;
      rewound_read <= rewound_sram && !restart_walk;
    end
  end

  logic read_clk;

  tmx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_flit <= hist_rdata;

  // HISTORY PORT
  // New DATA is written with its flit and a replay read is issued at the decode
  // edge, where take is held off, so the single port never sees both.
  logic wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
      hist_addr <= '0;
    end else begin
      hist_ce <= reading || take;
      hist_we <= take;
      hist_addr <= reading ? walk_after : next;
    end
  end

  tmx_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    hist_wdata <= data_flit;

  // RESEND IN PROGRESS
  // Held from the decode until the walk has ended and the TX payload FIFO is
  // empty, so the tokens stay stopped while the FIFO drains.
  logic resend_after;

  assign resend_after = resend || (decode && !replay_equal);

  always_comb begin
    if (!link_data)
      resend_next = 1'b0;
    else if (resend_after && !walking_next && !decode && payload_empty && !staged)
      resend_next = 1'b0;
    else
      resend_next = resend_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      resend <= 1'b0;
    else
      resend <= resend_next;
  end

  // Registers start at random in simulation, the registered reset copy too,
  // so the checks wait until the reset has been seen asserted once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // A REPLAY that starts a walk raises the resend cause at the next edge.
  a_decode_resends : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(rst_n && decode && !replay_equal) || resend);

  // ASSERTIONS
  // Replay latency: counted from the REPLAY in the elastic output register (age 1
  // at the decode edge) to its first resent flit in the lane register. Every decode
  // starts the count again, and a REPLAY(next), which ends the walk, clears it.
  logic [3:0] replay_age;
  logic       resend_to_lane;

  assign resend_to_lane = link_data && !replay_send && read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_data)
      replay_age <= '0;
    else if (decode)
      replay_age <= replay_equal ? 4'd0 : 4'd1;
    else if (resend_to_lane)
      replay_age <= '0;
    else if (replay_age != '0)
      replay_age <= replay_age + 4'd1;
  end

  a_replay_latency : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(replay_age >= 4'd8 && !resend_to_lane));
  a_history_port : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(reading && take));

  // The checker spaces its requests two cycles or more apart, so a waiting request always
  // goes out in the next cycle.
  a_request_waits_once : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(request_waiting && replay_request));

endmodule
