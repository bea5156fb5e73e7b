// Bridge constants and link format
package ilkn_pkg;

  // Sizing
  localparam int CHANNELS      = 48;
  localparam int CHANNEL_BITS  = $clog2(CHANNELS);
  localparam int CONFIG_CHANNEL = CHANNELS - 1;
  localparam int PAGES         = (CHANNELS + 15) / 16;
  localparam int PAGE_BITS     = 3;
  localparam int BLOCKS        = 128;
  localparam int BLOCK_BITS    = 7;
  localparam int BLOCK_BEATS   = 16;
  localparam int LANES         = 8;
  localparam int LANE_WIDTH    = 16;

  // Link RAM entry: next block and the next block's descriptor
  localparam int META_BITS     = 11;
  localparam int LINK_BITS     = 64;

  // Block descriptor
  typedef struct packed {
    logic [4:0] beats;        // 1 to 16
    logic       sop;
    logic       eop;
    logic [3:0] last_bytes;   // valid bytes of the last beat, 0 means 16
  } block_meta_t;

  // Word headers (bits 65:64 of a 67-bit block)
  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  // Framing words
  localparam logic [63:0] SYNC_WORD    = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD    = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [7:0]  DIAG_TAG     = 8'h64;

  // Burst and idle control word fields
  localparam int CW_CONTROL    = 63;
  localparam int CW_BURST      = 62;
  localparam int CW_SOP        = 61;
  localparam int CW_EOP        = 60;
  localparam int CW_BYTES_LSB  = 56;
  localparam int CW_STOP       = 54;
  localparam int CW_PAGE_LSB   = 51;
  localparam int CW_XON_LSB    = 35;
  localparam int CW_CHANNEL_LSB = 24;
  localparam int CW_CRC_LSB    = 0;

  // CRC24 of one word (polynomial 0x328B63, MSB first) as a parity per bit, so synthesis builds balanced XOR trees
  function automatic logic [23:0] crc24_word(input logic [23:0] crc, input logic [63:0] data);
    logic [23:0] result;
    for (int j = 0; j < 24; j++)
      result[j] = ^({crc, data} & ilkn_crc_pkg::CRC24_MATRIX[j]);
    return result;
  endfunction

  // CRC32 of one word (polynomial 0x1EDC6F41, MSB first) as a parity per bit
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] result;
    for (int j = 0; j < 32; j++)
      result[j] = ^({crc, data} & ilkn_crc_pkg::CRC32_MATRIX[j]);
    return result;
  endfunction

endpackage
