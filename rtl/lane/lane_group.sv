// Four lanes of one side, the frame path and the frame store they share. Each
// lane core gives its symbol windows to the frame path, which takes the lanes in
// turn and puts the words of their frames into the store, and the store hands
// the corner turn one word a core cycle, of the lane in the corner turn's turn.
module lane_group #(
  parameter int GROUP = 0
) (
  input  logic [3:0]  pad,
  input  logic        clk_eclk,
  input  logic        clk_lane,
  input  logic        rst_gear,
  input  logic [2:0]  rst_lane_n,
  input  logic        rst_lane_voted_n,
  input  logic [3:0]  enable,
  output logic [3:0]  locked,
  output logic [15:0] crc_gray [4],
  output logic [7:0]  number_gray [4],
  output logic [7:0]  relock_gray [4],

  input  logic        clk_core,
  input  logic [2:0]  rst_core_n,
  output logic [63:0] word,
  output logic [7:0]  word_check,
  output logic [7:0]  word_syndrome,
  output logic        word_first,
  output logic        word_valid,
  output logic        word_corrected,
  output logic        word_uncorrectable
);

  // Tap 64 is the centre of the 128 taps. The tap step, taken as 25 ps from the
  // ECP5 high-speed I/O documentation, is an assumed figure: the lane control
  // needs only that the range covers more than one sample spacing (1.67 ns).
  localparam int CENTRE = 64;

  // lanes
  logic [3:0]  strobe;
  logic [10:0] window [4];
  logic [3:0]  odd;
  logic [3:0]  settling;
  logic [3:0]  symbol_valid;
  logic [3:0]  symbol_error;
  logic [3:0]  symbol_comma;
  logic [3:0]  in_frame;
  logic [3:0]  gap_open;
  logic [3:0]  put_valid;
  logic [63:0] put_data [4];
  logic [4:0]  put_index [4];
  logic [3:0]  put_commit;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic       delayed;
    logic       delay_loadn;
    logic       delay_move;
    logic       delay_direction;
    logic       delay_limit;
    logic [3:0] samples;

`ifdef XCORR_FAULT_HARNESS
    // The fault harness feeds the samples behind the capture, never in synthesis.
    lane_sampler #(.LANE(4 * GROUP + p), .CENTRE(CENTRE)) u_sampler (
      .clk_lane,
      .rst_gear,
      .loadn(delay_loadn),
      .move(delay_move),
      .direction(delay_direction),
      .samples,
      .limit(delay_limit)
    );

    assign delayed = pad[p];
`else
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CENTRE)) u_delay (
      .A(pad[p]),
      .LOADN(delay_loadn),
      .MOVE(delay_move),
      .DIRECTION(delay_direction),
      .Z(delayed),
      .CFLAG(delay_limit)
    );

    IDDRX2F u_gearbox (
      .D(delayed),
      .SCLK(clk_lane),
      .ECLK(clk_eclk),
      .RST(rst_gear),
      .ALIGNWD(1'b0),
      .Q3(samples[3]),
      .Q2(samples[2]),
      .Q1(samples[1]),
      .Q0(samples[0])
    );
`endif

    lane_core u_core (
      .clk_lane,
      .rst_lane_n,
      .rst_voted_n(rst_lane_voted_n),
      .samples,
      .delay_loadn,
      .delay_move,
      .delay_direction,
      .enable(enable[p]),
      .locked(locked[p]),
      .settling(settling[p]),
      .relock_gray(relock_gray[p]),
      .strobe(strobe[p]),
      .window(window[p]),
      .odd(odd[p]),
      .symbol_valid(symbol_valid[p]),
      .symbol_error(symbol_error[p]),
      .symbol_comma(symbol_comma[p]),
      .in_frame(in_frame[p]),
      .gap_open(gap_open[p])
    );

    // the tap mirror in the lane control stays inside the range, so the limit
    // flag carries nothing new
    logic unused;
    assign unused = delay_limit;
  end

  lane_frame #(.GROUP(GROUP)) u_frame (
    .clk(clk_lane),
    .rst_voted_n(rst_lane_voted_n),
    .strobe,
    .window,
    .odd,
    .locked,
    .settling,
    .enable,
    .symbol_valid,
    .symbol_error,
    .symbol_comma,
    .in_frame,
    .gap_open,
    .put_valid,
    .put_data,
    .put_index,
    .put_commit,
    .crc_gray,
    .number_gray
  );

  lane_store u_store (
    .clk_lane,
    .rst_lane_n,
    .put_valid,
    .put_data,
    .put_index,
    .put_commit,
    .clk_core,
    .rst_core_n,
    .word,
    .word_check,
    .word_syndrome,
    .word_first,
    .word_valid,
    .word_corrected,
    .word_uncorrectable
  );

endmodule
