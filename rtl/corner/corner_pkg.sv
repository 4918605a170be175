// Timebase figures of the corner turn, times in fifths of a core cycle
package corner_pkg;

  localparam int SPECTRUM_FIFTHS = 2304;
  localparam int BLOCK_FIFTHS = 36864;
  localparam int VECTORS = 1024;
  localparam int LAST_CHANNEL = 63;
  localparam int ACQUIRE_BLOCKS = 16;

  // An arrival offset of zero is the centre of the acceptance window, which
  // puts spectrum 15 of a block 855.6 cycles before the block's read starts.
  // The window reaches 4647 either way, so every frame whose arrival x (as the
  // specification counts it) is a whole cycle is judged exactly.
  localparam int LEAD_FIFTHS = 4278;
  localparam int WINDOW_FIFTHS = 4647;

  // a group spans one window, with 10 cycles for the jitter of one lane
  localparam int GROUP_FIFTHS = 9293;
  localparam int JITTER_FIFTHS = 50;

  // seven cycles from the header's arrival sample to the loaded timebase
  localparam int LOAD_FIFTHS = 35;

  // The store hands a header to its write group two cycles after its arrival,
  // and stage B takes the count a cycle later.
  localparam int TAKEN_FIFTHS = 15;

  // The tables below are written as loops over constants so that synthesis
  // makes small ROMs of them and never a multiplier.

  // nominal arrival of spectrum spec before the read start of its block, less
  // the cycles from the arrival to the count in stage B
  function automatic logic [15:0] taken_fifths(input logic [3:0] spec);
    logic [15:0] lead;
    lead = '0;
    for (int k = 0; k < 16; k++)
      if (spec == 4'(k)) lead = 16'(LEAD_FIFTHS + (15 - k) * SPECTRUM_FIFTHS - TAKEN_FIFTHS);
    return lead;
  endfunction

  // timebase phase that puts a header at offset zero, seen at the load
  function automatic logic [15:0] load_fifths(input logic [3:0] spec);
    logic [15:0] phase;
    int          lead;
    phase = '0;
    for (int k = 0; k < 16; k++) begin
      lead = LEAD_FIFTHS + (15 - k) * SPECTRUM_FIFTHS;
      if (spec == 4'(k))
        phase = 16'((lead > BLOCK_FIFTHS ? 2 * BLOCK_FIFTHS : BLOCK_FIFTHS) - lead + LOAD_FIFTHS + TAKEN_FIFTHS);
    end
    return phase;
  endfunction

  // blocks between the header's block and the loaded timebase block
  function automatic logic [1:0] load_blocks(input logic [3:0] spec);
    logic [1:0] blocks;
    blocks = '0;
    for (int k = 0; k < 16; k++)
      if (spec == 4'(k))
        blocks = (LEAD_FIFTHS + (15 - k) * SPECTRUM_FIFTHS > BLOCK_FIFTHS) ? 2'd2 : 2'd1;
    return blocks;
  endfunction

endpackage
