// Sizes shared by every unit of the correlator
package xcorr_pkg;

  localparam int NUM_ANT = 16;
  localparam int NUM_SIG = 2 * NUM_ANT;
  localparam int NUM_CHAN = 64;
  localparam int NUM_CELL = 96;
  localparam int NUM_ROW = 3;
  localparam int CELLS_PER_ROW = NUM_CELL / NUM_ROW;
  localparam int SLOTS_PER_CELL = 6;
  localparam int SLOTS_PER_ROW = CELLS_PER_ROW * SLOTS_PER_CELL;
  localparam int NUM_SLOT = NUM_CELL * SLOTS_PER_CELL;
  localparam int NUM_PROD = 544;
  localparam int NUM_BASELINE = 136;

  // timing
  localparam int BLOCK_SPECTRA = 16;
  localparam int SI_BLOCKS = 16;
  localparam int SI_SPECTRA = BLOCK_SPECTRA * SI_BLOCKS;
  localparam int VECTOR_CYCLES = 6;
  localparam int FRAME_WORDS = 17;

  // word widths
  localparam int CELL_W = 12;
  localparam int PLANE_W = 16;
  localparam int LONG_W = 32;
  localparam int SPECTRUM_W = 48;
  localparam int BLOCK_W = SPECTRUM_W - 4;

  // dump length limits
  localparam int M_MIN = 77;
  localparam int M_MAX = 7629;
  localparam int M_MIN_TEST_ONE_PASS = 24;
  localparam int M_MIN_TEST_TWO_PASS = 48;
  localparam int M_CHANGE_MIN_SI = 64;
  localparam int M_RESET = 77;

  // SRAM layout
  localparam int SRAM_AW = 17;
  localparam int SRAM_DW = 36;
  localparam int SRAM_SHADOW_BASE = 69632;

  // memory numbers in the status packet
  localparam int MEM_LANE_FIFO = 0;
  localparam int MEM_CORNER_TURN = 1;
  localparam int MEM_PLANE = 2;
  localparam int MEM_SRAM0 = 3;
  localparam int MEM_SRAM1 = 4;
  localparam int MEM_CROSSING = 5;
  localparam int MEM_FRAMER = 6;
  localparam int MEM_ADD_COMPARE = 7;
  localparam int NUM_MEM = 8;

  // error count sources and the memory each is reported as
  localparam int NUM_ERROR_SOURCE = 10;

  function automatic int source_memory(int source);
    case (source)
      1: return MEM_CORNER_TURN;
      2, 9: return MEM_PLANE;
      3: return MEM_SRAM0;
      4: return MEM_SRAM1;
      5, 6: return MEM_CROSSING;
      7: return MEM_FRAMER;
      8: return MEM_ADD_COMPARE;
      default: return MEM_LANE_FIFO;
    endcase
  endfunction

  localparam logic [2:0] HEADER_TAG = 3'b101;

  // LANE_COUNT of one lane from its synchronized Gray counts {relock, reject, number, CRC}
  function automatic logic [31:0] lane_count_value(input logic [39:0] gray);
    logic [15:0] crc;
    logic [7:0]  number, reject, relock;
    crc[15] = gray[15];
    for (int k = 14; k >= 0; k--) crc[k] = crc[k + 1] ^ gray[k];
    number[7] = gray[23];
    reject[7] = gray[31];
    relock[7] = gray[39];
    for (int k = 6; k >= 0; k--) begin
      number[k] = number[k + 1] ^ gray[16 + k];
      reject[k] = reject[k + 1] ^ gray[24 + k];
      relock[k] = relock[k + 1] ^ gray[32 + k];
    end
    return {relock, number + reject, crc};
  endfunction

endpackage
