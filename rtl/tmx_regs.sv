// Core-side register file, schedule SRAM access and partition settings.
module tmx_regs (
  input  logic             clk,
  input  logic             rst_n,

  // REQUEST FROM THE BRIDGE (hclk, held while req is high)
  input  logic             req,
  input  logic [15:2]      req_addr,
  input  logic             req_write,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,

  // SEQUENCER AND FREEZE
  output logic             run,
  output logic [7:0]       last_slot,
  input  logic             busy,
  input  logic [7:0]       token_slot,
  input  logic             token_valid,
  input  logic             hold_out,
  input  logic             hold_in_q,
  input  logic             aborted,
  input  logic             freeze,

  // SCHEDULE SRAMS
  output logic [3:0]       sched_ce,
  output logic [3:0]       sched_we,
  output logic [7:0]       sched_addr,
  output logic [127:0]     sched_wdata,
  input  logic [3:0][127:0] sched_rdata,

  // PARTITIONS
  output logic [3:0]       cfg_enable,
  output logic [3:0]       cfg_soft_reset,
  output logic [3:0][5:0]  cfg_queue_limit,
  input  logic [3:0]       sts_link_up,
  input  logic [3:0]       sts_link_failed,
  input  logic [3:0]       sts_replay_wait,
  input  logic [3:0]       sts_resend,
  input  logic [3:0][15:0] sts_crc_errors,
  input  logic [3:0][15:0] sts_replays
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    SRAM_READ,
    SRAM_DATA,
    HOLD
  } state_t;

  state_t      state;
  logic [3:0]  wake_count;
  logic        awake;
  logic        req_sync;
  logic        accept;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  logic [3:0]  page;
  logic [1:0]  port;
  logic [1:0]  part;
  logic [1:0]  sched_port;
  logic        is_ctrl;
  logic        is_slots;
  logic        is_status;
  logic        is_port_cfg;
  logic        is_port_status;
  logic        is_port_counts;
  logic        is_sched;
  logic        access_error;

  logic        select_ctrl;    // decoded selects, one access at a time
  logic        select_slots;
  logic        select_status;
  logic        select_cfg;
  logic        select_port_status;
  logic        select_port_counts;
  logic        write_ctrl;
  logic        write_slots;
  logic        write_cfg;
  logic [3:0]  write_part;
  logic        sram_write;
  logic        sram_read;
  logic [15:0] read_word;      // one-hot {port, part} of a schedule read
  logic        decode_error;
  logic [31:0] read_data;
  logic [31:0] sched_part;
  logic        respond;

  logic [3:0]  ahb_ce;
  logic [3:0]  ahb_we;
  logic [7:0]  ahb_addr;
  logic        ahb_select;

  // REQUEST SYNCHRONIZER
  tmx_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // HOLD-OFF AFTER CORE RESET
  // A core reset can clear ack after the bridge has seen it and before its
  // request has fallen here. Requests are ignored for 15 cycles after the
  // reset, so such a request is not served again and its ack is never taken
  // for the answer to the bridge's next transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= 4'd0;
      awake <= 1'b0;
    end else if (!awake) begin
      wake_count <= wake_count + 4'd1;
      awake <= (wake_count == 4'd14);
    end
  end

  // REQUEST CAPTURE
  assign accept = (state == IDLE) & awake & req_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_addr <= 14'd0;
      access_write <= 1'b0;
      access_wdata <= 32'd0;
    end else if (accept) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // ADDRESS DECODE
  assign page = access_addr[15:12];
  assign port = access_addr[5:4];
  assign part = access_addr[3:2];
  assign sched_port = page[1:0] - 2'd1;

  assign is_ctrl = (page == 4'd0) & (access_addr[11:2] == 10'd0);
  assign is_slots = (page == 4'd0) & (access_addr[11:2] == 10'd1);
  assign is_status = (page == 4'd0) & (access_addr[11:2] == 10'd2);
  assign is_port_cfg = (page == 4'd0) & (access_addr[11:6] == 6'b000100) & (part == 2'd0);
  assign is_port_status = (page == 4'd0) & (access_addr[11:6] == 6'b000100) & (part == 2'd1);
  assign is_port_counts = (page == 4'd0) & (access_addr[11:6] == 6'b000100) & (part == 2'd2);
  assign is_sched = (page >= 4'd1) & (page <= 4'd4);

  // ERROR RULES
  // The bridge has already refused bad sizes, unmapped addresses and writes
  // to read-only registers. What is left depends on run.
  assign access_error = (access_write & is_slots & run) | (is_sched & (run | busy));

  // DECODED STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_ctrl <= 1'b0;
      select_slots <= 1'b0;
      select_status <= 1'b0;
      select_cfg <= 1'b0;
      select_port_status <= 1'b0;
      select_port_counts <= 1'b0;
      write_ctrl <= 1'b0;
      write_slots <= 1'b0;
      write_cfg <= 1'b0;
      write_part <= 4'd0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      read_word <= 16'd0;
      decode_error <= 1'b0;
    end else if (state == DECODE) begin
      select_ctrl <= ~access_write & is_ctrl;
      select_slots <= ~access_write & is_slots;
      select_status <= ~access_write & is_status;
      select_cfg <= ~access_write & is_port_cfg;
      select_port_status <= ~access_write & is_port_status;
      select_port_counts <= ~access_write & is_port_counts;
      write_ctrl <= access_write & is_ctrl;
      write_slots <= access_write & is_slots & ~access_error;
      write_cfg <= access_write & is_port_cfg;
      write_part <= {4{access_write & is_sched & ~access_error}} & (4'd1 << part);
      sram_write <= access_write & is_sched & ~access_error & (part == 2'd3);
      sram_read <= ~access_write & is_sched & ~access_error;
      read_word <= {16{~access_write & is_sched & ~access_error}} & (16'd1 << {sched_port, part});
      decode_error <= access_error;
    end else begin
      write_ctrl <= 1'b0;
      write_slots <= 1'b0;
      write_cfg <= 1'b0;
      write_part <= 4'd0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end
  end

  // READ DATA
  // Selects are set for reads only, so writes and refused accesses answer 0.
  always_comb begin
    read_data = 32'd0;
    if (select_ctrl) begin
      read_data[0] = run;
    end
    if (select_slots) begin
      read_data[7:0] = last_slot;
    end
    if (select_status) begin
      read_data[0] = run;
      read_data[1] = hold_out;
      read_data[2] = hold_in_q;
      read_data[3] = aborted;
      read_data[4] = freeze;
      read_data[11:8] = sts_link_up;
    end
    if (select_cfg) begin
      read_data[0] = cfg_enable[port];
      read_data[1] = cfg_soft_reset[port];
      read_data[13:8] = cfg_queue_limit[port];
    end
    if (select_port_status) begin
      read_data[0] = sts_link_up[port];
      read_data[1] = sts_link_failed[port];
      read_data[2] = sts_replay_wait[port];
      read_data[3] = sts_resend[port];
    end
    if (select_port_counts) begin
      read_data[15:0] = sts_crc_errors[port];
      read_data[31:16] = sts_replays[port];
    end
  end

  // SCHEDULE READ DATA
  // The SRAM outputs also feed the partitions, so this mux takes registered
  // one-hot selects to keep its own load on them small and its depth short.
  always_comb begin
    sched_part = 32'd0;
    for (int i = 0; i < 16; i++) begin
      sched_part = sched_part | ({32{read_word[i]}} & sched_rdata[i / 4][(i % 4) * 32 +: 32]);
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (sram_read) begin
            state <= SRAM_READ;
          end else begin
            state <= HOLD;
            ack <= 1'b1;
          end
        end
        SRAM_READ: begin
          state <= SRAM_DATA;
        end
        SRAM_DATA: begin
          state <= HOLD;
          ack <= 1'b1;
        end
        default: begin  // HOLD
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // No reset here. The bridge can copy the answer up to two hclk edges after a
  // core reset has cleared ack, and the hold-off keeps the next answer back
  // until then.
  assign respond = ((state == EXECUTE) & ~sram_read) | (state == SRAM_DATA);

  always_ff @(posedge clk) begin
    if (respond) begin
      ack_rdata <= read_data | sched_part;
      ack_error <= decode_error;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_ctrl) begin
      run <= access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 8'd255;
    end else if (write_slots) begin
      last_slot <= access_wdata[7:0];
    end
  end

  // PARTITION SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'b1111;
      cfg_soft_reset <= 4'b0000;
      cfg_queue_limit <= {4{6'd34}};
    end else if (write_cfg) begin
      cfg_enable[port] <= access_wdata[0];
      cfg_soft_reset[port] <= access_wdata[1];
      cfg_queue_limit[port] <= access_wdata[13:8];
    end
  end

  // SCHEDULE WRITE STAGING
  // Parts 0 to 2 fill the low 96 bits of the SRAM write data; part 3 fills the
  // top word and writes the whole word at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_wdata <= 128'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write_part[k]) begin
          sched_wdata[k * 32 +: 32] <= access_wdata;
        end
      end
    end
  end

  // SCHEDULE SRAM REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_ce <= 4'd0;
      ahb_we <= 4'd0;
      ahb_addr <= 8'd0;
      ahb_select <= 1'b0;
    end else if (sram_write | sram_read) begin
      ahb_ce <= 4'd1 << sched_port;
      ahb_we <= {4{sram_write}} & (4'd1 << sched_port);
      ahb_addr <= access_addr[11:4];
      ahb_select <= 1'b1;
    end else begin
      ahb_ce <= 4'd0;
      ahb_we <= 4'd0;
      ahb_select <= 1'b0;
    end
  end

  // SCHEDULE SRAM PORT
  // The register port drives the SRAMs only while run is 0 and the sequencer
  // is not busy, so the two never meet at the same edge.
  assign sched_ce = {4{token_valid}} | ahb_ce;
  assign sched_we = ahb_we;
  assign sched_addr = ahb_select ? ahb_addr : token_slot;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(token_valid & (|ahb_ce)));
    end
  end

endmodule
