`timescale 1ns/1ps

package tmx_tb_pkg;

  // FLIT FORMAT
  localparam logic [7:0] TYPE_IDLE = 8'h0F;
  localparam logic [7:0] TYPE_DATA = 8'h3C;
  localparam logic [7:0] TYPE_REPLAY = 8'h5A;
  localparam logic [7:0] TYPE_TRAIN = 8'hC3;
  localparam logic [95:0] TRAIN_MARKER = 96'h5A3C_96E1_0FF0_C3A5_7E81_1EE1;
  localparam int TRAIN_PERIOD = 32;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_SLOTS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;

  function automatic logic [15:0] addr_port_cfg(input int port);
    return 16'h0100 + 16'(16 * port);
  endfunction

  function automatic logic [15:0] addr_port_status(input int port);
    return 16'h0104 + 16'(16 * port);
  endfunction

  function automatic logic [15:0] addr_port_counts(input int port);
    return 16'h0108 + 16'(16 * port);
  endfunction

  function automatic logic [15:0] addr_sched(input int port, input int word, input int part);
    return 16'h1000 + 16'(4096 * port) + 16'(16 * word) + 16'(4 * part);
  endfunction

  function automatic int partner(input int port);
    return port ^ 1;
  endfunction

  // CRC-16/CCITT over flit[127:16], MSB first
  function automatic logic [15:0] crc16(input logic [111:0] bits);
    /* verilator no_inline_task */
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int b = 111; b >= 0; b--) begin
      feedback = crc[15] ^ bits[b];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit flit_good(input logic [127:0] flit);
    return crc16(flit[127:16]) == flit[15:0];
  endfunction

  function automatic bit type_known(input logic [7:0] kind);
    return kind == TYPE_IDLE || kind == TYPE_DATA || kind == TYPE_REPLAY || kind == TYPE_TRAIN;
  endfunction

  // WORKLOAD STIMULUS
  function automatic logic [127:0] workload_word(input int port, input int slot);
    /* verilator no_inline_task */
    logic [127:0] word;
    word = '0;
    for (int k = 0; k < 12; k++)
      word[5*k +: 5] = 5'((5 * slot + 3 * port + 7 * k) % 32);
    for (int j = 0; j < 12; j++) begin
      word[60 + 4*j +: 4] = 4'((slot + port + 5 * j) % 12);
      word[108 + j] = ((slot + j + port) % 7) != 0;
    end
    word[127:120] = 8'((slot + 16 * port) % 256);
    return word;
  endfunction

  function automatic logic [255:0] array_nets(input int index, input int slots);
    /* verilator no_inline_task */
    logic [255:0] nets;
    int slot;
    int cycle;
    slot = index % slots;
    cycle = index / slots;
    for (int g = 0; g < 32; g++)
      nets[8*g +: 8] = 8'((13 * g + 29 * slot + 71 * cycle + 5) % 256);
    return nets;
  endfunction

  // GATHER AND SCATTER
  function automatic logic [95:0] gather(input logic [127:0] word, input logic [255:0] nets);
    /* verilator no_inline_task */
    logic [95:0] payload;
    for (int k = 0; k < 12; k++)
      payload[8*k +: 8] = nets[8 * int'(word[5*k +: 5]) +: 8];
    return payload;
  endfunction

  function automatic logic [95:0] scatter(input logic [127:0] word, input logic [95:0] payload);
    /* verilator no_inline_task */
    logic [95:0] out;
    int select;
    for (int j = 0; j < 12; j++) begin
      select = int'(word[60 + 4*j +: 4]);
      if (word[108 + j] && select < 12)
        out[8*j +: 8] = payload[8*select +: 8];
      else
        out[8*j +: 8] = 8'h00;
    end
    return out;
  endfunction

endpackage
