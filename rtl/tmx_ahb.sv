// AHB-Lite slave that hands each register access to core_clk by handshake.
module tmx_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,           // SEQ and NONSEQ are taken alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [2:0] {
    IDLE,          // no data phase, hreadyout high
    PENDING,       // address taken, request not yet raised
    WAIT_ACK,      // request raised
    RESPOND,       // response captured
    ERROR_LAST     // second cycle of an ERROR response
  } state_t;

  // Hold-off after an AHB reset, in hclk cycles. The acknowledge to a request
  // that the reset cut short can still rise and fall up to 9 core cycles
  // (8 ns) after the reset and takes up to 3 hclk edges through the
  // synchronizer, so no request is raised before it has settled.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  state_t      state;
  logic [2:0]  settle_count;
  logic        ack_sync;
  logic        take;
  logic        mapped;
  logic        read_only;
  logic        access_ok;
  logic        launch;
  logic [15:2] addr_q;
  logic        write_q;
  logic        error_q;

  // ACKNOWLEDGE SYNCHRONIZER
  tmx_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ADDRESS PHASE
  assign take = (state == IDLE) & hsel & htrans[1] & hready;

  // REFUSED HERE
  // Size, alignment, unmapped addresses and writes to read-only registers
  // get ERROR on hclk alone, so they are answered during a core reset too.
  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    if (haddr[15:4] == 12'h000) begin
      mapped = (haddr[3:2] != 2'd3);
      read_only = (haddr[3:2] == 2'd2);
    end
    if ((haddr[15:6] == 10'b0000_0001_00) & (haddr[3:2] != 2'd3)) begin
      mapped = 1'b1;
      read_only = (haddr[3:2] != 2'd0);
    end
    if ((haddr[15:12] >= 4'd1) & (haddr[15:12] <= 4'd4)) begin
      mapped = 1'b1;
    end
  end

  assign access_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & mapped & ~(hwrite & read_only);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      addr_q <= 14'd0;
      write_q <= 1'b0;
    end else if (take) begin
      addr_q <= haddr[15:2];
      write_q <= hwrite;
    end
  end

  // HANDSHAKE
  // A new request waits for the acknowledge of the last one to fall, which
  // also brings the handshake back in step after an AHB reset alone.
  assign launch = (state == PENDING) & ~req & ~ack_sync & (settle_count == 3'd0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if ((state == WAIT_ACK) & ack_sync) begin
      req <= 1'b0;
    end
  end

  // Request fields have no reset. The core side may still sample them just
  // after an AHB reset, so they change only when a new request is raised.
  always_ff @(posedge hclk) begin
    if (launch) begin
      req_addr <= addr_q;
      req_write <= write_q;
      req_wdata <= hwdata;
    end
  end

  // RESPONSE CAPTURE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
      error_q <= 1'b0;
    end else if (take & ~access_ok) begin
      hrdata <= 32'd0;
    end else if ((state == WAIT_ACK) & ack_sync) begin
      hrdata <= ack_rdata;
      error_q <= ack_error;
    end
  end

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (take & access_ok) begin
            state <= PENDING;
            hreadyout <= 1'b0;
          end else if (take) begin
            state <= ERROR_LAST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
          end
        end
        PENDING: begin
          if (launch) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (error_q) begin
            state <= ERROR_LAST;
            hresp <= 1'b1;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin  // ERROR_LAST
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
