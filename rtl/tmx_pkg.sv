// Flit layout, type codes and CRC-16 shared by the port units.
package tmx_pkg;

  // FLIT FIELDS
  localparam int FLIT_WIDTH    = 128;
  localparam int TYPE_MSB      = 127;
  localparam int TYPE_LSB      = 120;
  localparam int SEQ_MSB       = 119;
  localparam int SEQ_LSB       = 112;
  localparam int PAYLOAD_MSB   = 111;
  localparam int PAYLOAD_LSB   = 16;
  localparam int CRC_MSB       = 15;
  localparam int CRC_LSB       = 0;
  localparam int PAYLOAD_BYTES = 12;
  localparam int PAYLOAD_WIDTH = 96;
  localparam int HEADER_WIDTH  = 112;   // type, seq and payload, covered by the CRC
  localparam int LANES         = 4;
  localparam int LANE_WIDTH    = 32;

  // TYPE CODES
  localparam logic [7:0] TYPE_IDLE   = 8'h0F;
  localparam logic [7:0] TYPE_DATA   = 8'h3C;
  localparam logic [7:0] TYPE_REPLAY = 8'h5A;
  localparam logic [7:0] TYPE_TRAIN  = 8'hC3;

  // TRAIN MARKER
  // TRAIN goes out once every TRAIN_PERIOD cycles. The period must exceed twice
  // the largest lane skew, or a skewed marker aliases with the next one.
  localparam logic [95:0] TRAIN_MARKER = 96'h5A3C_96E1_0FF0_C3A5_7E81_1EE1;
  localparam int          TRAIN_PERIOD = 32;

  // Lane k of a TRAIN flit matches TRAIN_LANES[32k+31:32k] where TRAIN_LANE_MASK is set.
  // The seq byte (aligned bit) and the CRC are masked because they differ between TRAIN flits.
  localparam logic [127:0] TRAIN_LANES     = {TYPE_TRAIN, 8'h00, TRAIN_MARKER, 16'h0000};
  localparam logic [127:0] TRAIN_LANE_MASK = {8'hFF, 8'h00, {96{1'b1}}, 16'h0000};

  // SCHEDULE WORD FIELDS
  localparam int GSEL_LSB   = 0;
  localparam int SSEL_LSB   = 60;
  localparam int ENABLE_LSB = 108;
  localparam int FLAGS_LSB  = 120;

  // CRC-16/CCITT
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  typedef logic [15:0][HEADER_WIDTH-1:0] crc_matrix_t;

  function automatic logic [15:0] crc16_serial(logic [HEADER_WIDTH-1:0] header);
    logic [15:0] crc;
    logic        feedback;
    crc = CRC_INIT;
    for (int i = HEADER_WIDTH - 1; i >= 0; i--) begin
      feedback = crc[15] ^ header[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // Row b holds the header bits whose parity forms CRC bit b, apart from CRC_OFFSET.
  function automatic crc_matrix_t crc16_matrix();
    crc_matrix_t              matrix;
    logic [15:0]              offset;
    logic [15:0]              column;
    logic [HEADER_WIDTH-1:0]  unit;
    offset = crc16_serial('0);
    for (int j = 0; j < HEADER_WIDTH; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = crc16_serial(unit) ^ offset;
      for (int b = 0; b < 16; b++)
        matrix[b][j] = column[b];
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc16_matrix();
  localparam logic [15:0] CRC_OFFSET = crc16_serial('0);

  // The CRC is linear in the header, so each bit is one parity tree over a constant mask.
  function automatic logic [15:0] crc16(logic [HEADER_WIDTH-1:0] header);
    logic [15:0] crc;
    for (int b = 0; b < 16; b++)
      crc[b] = CRC_OFFSET[b] ^ (^(header & CRC_MATRIX[b]));
    return crc;
  endfunction

endpackage
