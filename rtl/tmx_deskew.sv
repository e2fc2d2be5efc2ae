// Lane deskew: per-lane delay lines with taps measured from the TRAIN markers.
module tmx_deskew
  import tmx_pkg::*;
#(
  parameter int DESKEW_DEPTH = 12
) (
  input  logic         clk,          // rx_clk
  input  logic         rst_n,        // synchronized rx reset
  input  logic [127:0] lane_rx,
  input  logic         relock_req,   // core_clk level, asks for a new measurement
  output logic [127:0] flit,
  output logic         locked
);

  // A lane skew of half the TRAIN period or more looks the same as a negative
  // one, so the measurement window never reaches that far.
  localparam int SKEW_LIMIT = (DESKEW_DEPTH - 1 < TRAIN_PERIOD / 2 - 1) ? DESKEW_DEPTH - 1 : TRAIN_PERIOD / 2 - 1;
  localparam int TAP_WIDTH  = $clog2(DESKEW_DEPTH);
  localparam int AGE_WIDTH  = $clog2(SKEW_LIMIT + 2);
  localparam logic [AGE_WIDTH-1:0] AGE_LIMIT = AGE_WIDTH'(SKEW_LIMIT);
  localparam logic [AGE_WIDTH-1:0] AGE_STALE = AGE_WIDTH'(SKEW_LIMIT + 1);
  localparam logic [TAP_WIDTH-1:0] FILL_LAST = TAP_WIDTH'(DESKEW_DEPTH - 1);

  logic [LANES-1:0][DESKEW_DEPTH-1:0][31:0] line;
  logic [LANES-1:0][TAP_WIDTH-1:0]          tap;
  logic [LANES-1:0]                         lane_marker;
  logic [LANES-1:0][AGE_WIDTH-1:0]          since;
  logic [LANES-1:0][AGE_WIDTH-1:0]          age;
  logic [LANES-1:0]                         age_in_window;
  logic [LANES-1:0]                         flit_marker;
  logic [TAP_WIDTH-1:0]                     fill;
  logic                                     filled;
  logic                                     relock;
  logic                                     measure;

  // DELAY LINES
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      line[k][0] <= lane_rx[32*k +: 32];
      for (int i = 1; i < DESKEW_DEPTH; i++)
        line[k][i] <= line[k][i-1];
    end
  end

  // The lines carry no reset, so the output stays zero until they have been refilled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      filled <= 1'b0;
    end else if (!filled) begin
      fill <= fill + 1'b1;
      filled <= (fill == FILL_LAST);
    end
  end

  // MARKER DETECTION
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n)
        lane_marker[k] <= 1'b0;
      else
        lane_marker[k] <= ((line[k][0] ^ TRAIN_LANES[32*k +: 32]) & TRAIN_LANE_MASK[32*k +: 32]) == '0;
    end
  end

  // MARKER AGES
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      age[k] = lane_marker[k] ? '0 : since[k];
      age_in_window[k] = (age[k] <= AGE_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n)
        since[k] <= AGE_STALE;
      else if (lane_marker[k])
        since[k] <= AGE_WIDTH'(1);
      else if (since[k] != AGE_STALE)
        since[k] <= since[k] + 1'b1;
    end
  end

  // TAP MEASUREMENT
  // The last lane to show its marker has age 0 and gets tap 0.
  assign measure = !locked && (|lane_marker) && (&age_in_window);

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n)
        tap[k] <= '0;
      else if (measure)
        tap[k] <= TAP_WIDTH'(age[k]);
    end
  end

  // Registers start at random in simulation, so the check waits until the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // The measurement window ends at the line's last word, so no tap passes it.
  for (genvar k = 0; k < LANES; k++) begin : g_tap_check
    a_tap_in_line : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tap[k] <= TAP_WIDTH'(DESKEW_DEPTH - 1));
  end

  // TAP SELECT
  // A tap code past the end of the line is never measured. It selects the last
  // word, so that every code has a defined word and the netlist proof can be exact.
  logic [LANES-1:0][31:0] tapped;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      tapped[k] = line[k][DESKEW_DEPTH-1];
      for (int i = 0; i < DESKEW_DEPTH - 1; i++) begin
        if (tap[k] == TAP_WIDTH'(i))
          tapped[k] = line[k][i];
      end
    end
  end

  // ALIGNED OUTPUT
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n || !filled)
        flit[32*k +: 32] <= '0;
      else
        flit[32*k +: 32] <= tapped[k];
    end
  end

  // LOCK
  always_comb begin
    for (int k = 0; k < LANES; k++)
      flit_marker[k] = ((flit[32*k +: 32] ^ TRAIN_LANES[32*k +: 32]) & TRAIN_LANE_MASK[32*k +: 32]) == '0;
  end

  tmx_sync u_relock_sync (
    .clk (clk),
    .d   (relock_req),
    .q   (relock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || relock)
      locked <= 1'b0;
    else if (&flit_marker)
      locked <= 1'b1;
  end

endmodule
