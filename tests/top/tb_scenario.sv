// Scenario file reader and the lane frames it asks for
package tb_scenario;

  import tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam longint SPECTRUM_MASK = (64'd1 << 48) - 1;
  localparam int RELOCK_IDLE_SPECTRA = 64;

  typedef enum int {LOST, CRC, HEADER, ANTENNA, INVALID, CLAMP, DOWN, RENUMBER} event_kind_t;

  typedef struct {
    longint      spectrum;
    event_kind_t kind;
    longint      first;
    longint      second;
  } lane_event_t;

  typedef struct {
    longint spectrum;
    bit     reload;
    int     address;
    longint value;
    int     line;
  } action_t;

  typedef struct {
    int     address;
    longint value;
  } register_t;

  logic [31:0] seed = 32'd1;
  longint      start = 0;
  int          dumps = 1;
  int          skew_ns [LANES];
  int          drift_ps [LANES];
  int          drift_us [LANES];
  bit          pattern_on [LANES];
  logic [7:0]  pattern_x [LANES];
  logic [7:0]  pattern_y [LANES];
  register_t   registers [$];
  action_t     actions [$];
  lane_event_t events [LANES][$];
  bit          loaded = 0;

  // Line held high over the lane's own symbols [hold_first, hold_last), set by the lane benches
  longint      hold_first [LANES];
  longint      hold_last [LANES];
  // when the first symbol of each frame near the end of a hold was sent
  real         frame_sent_ps [LANES][longint];

  // run control shared by the testbench modules
  real         origin_ps = 0.0;
  bit          go = 0;
  logic [15:0] lane_mask = 16'hFFFF;
  bit          ending = 0;
  int          faults = 0;

  function automatic void fail(string where, string message);
    $fatal(1, "scenario %s: %s", where, message);
  endfunction

  function automatic void split(string text, ref string tokens [$]);
    string token = "";
    tokens.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte character = text[i];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic longint number(string where, string token);
    longint value;
    for (int i = 0; i < token.len(); i++)
      if (!(token[i] >= "0" && token[i] <= "9") && !(i == 0 && token[i] == "-"))
        fail(where, {"'", token, "' is not a decimal integer"});
    void'($sscanf(token, "%d", value));
    return value;
  endfunction

  function automatic void load(string path);
    int file;
    string text;
    string tokens [$];
    int line = 0;
    longint values [5];

    foreach (skew_ns[lane]) begin
      skew_ns[lane] = 0;
      drift_ps[lane] = 0;
      drift_us[lane] = 0;
      pattern_on[lane] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) fail(path, "cannot be opened");
    while ($fgets(text, file) > 0) begin
      string where;
      string keyword;
      line++;
      where = $sformatf("%s:%0d", path, line);
      split(text, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;
      keyword = tokens[0];
      if (keyword == "event") begin
        if (tokens.size() < 4) fail(where, "event needs lane, spectrum and kind");
        values[0] = number(where, tokens[1]);
        values[1] = number(where, tokens[2]);
        values[2] = tokens.size() > 4 ? number(where, tokens[4]) : 0;
        values[3] = tokens.size() > 5 ? number(where, tokens[5]) : 0;
        if (values[0] < 0 || values[0] >= LANES) fail(where, "lane out of range");
        add_event(where, int'(values[0]), values[1], tokens[3], tokens.size() - 4, values[2], values[3]);
        continue;
      end
      for (int i = 1; i < tokens.size() && i < 5; i++) values[i - 1] = number(where, tokens[i]);
      case (keyword)
        "seed", "start", "dumps": if (tokens.size() != 2) fail(where, {keyword, " takes 1 argument"});
        "skew", "reg", "reload": if (tokens.size() != 3) fail(where, {keyword, " takes 2 arguments"});
        "drift", "pattern", "write": if (tokens.size() != 4) fail(where, {keyword, " takes 3 arguments"});
        default: fail(where, {"unknown statement ", keyword});
      endcase
      if (keyword inside {"skew", "drift", "pattern"} && (values[0] < 0 || values[0] >= LANES))
        fail(where, "lane out of range");
      case (keyword)
        "seed": seed = values[0][31:0];
        "start": start = values[0];
        "dumps": dumps = int'(values[0]);
        "skew": skew_ns[values[0]] = int'(values[1]);
        "drift": begin
          drift_ps[values[0]] = int'(values[1]);
          drift_us[values[0]] = int'(values[2]);
        end
        "pattern": begin
          pattern_on[values[0]] = 1;
          pattern_x[values[0]] = values[1][7:0];
          pattern_y[values[0]] = values[2][7:0];
        end
        "reg": registers.push_back('{int'(values[0]), values[1]});
        "write": actions.push_back('{values[0], 1'b0, int'(values[1]), values[2], line});
        "reload": actions.push_back('{values[0], 1'b1, 0, values[1], line});
        default: ;
      endcase
    end
    $fclose(file);
    actions.sort(action) with ({action.spectrum, 32'(action.line)});
    foreach (events[lane]) events[lane].sort(item) with (item.spectrum);
    loaded = 1;
  endfunction

  function automatic void add_event(string where, int lane, longint spectrum, string kind, int arguments,
                                    longint first, longint second);
    lane_event_t item;
    int wanted;
    item.spectrum = spectrum;
    item.first = first;
    item.second = second;
    case (kind)
      "lost": begin item.kind = LOST; wanted = 0; end
      "crc": begin item.kind = CRC; wanted = 0; end
      "header": begin item.kind = HEADER; wanted = 1; end
      "antenna": begin item.kind = ANTENNA; wanted = 1; end
      "invalid": begin item.kind = INVALID; wanted = 0; end
      "clamp": begin item.kind = CLAMP; wanted = 2; end
      "down": begin item.kind = DOWN; wanted = 1; end
      "renumber": begin item.kind = RENUMBER; wanted = 1; end
      default: begin fail(where, {"unknown event kind ", kind}); wanted = 0; end
    endcase
    if (arguments != wanted) fail(where, $sformatf("%s takes %0d arguments", kind, wanted));
    events[lane].push_back(item);
  endfunction

  // Number a lane sends for true spectrum n
  function automatic longint number_sent(int lane, longint spectrum);
    longint offset = 0;
    foreach (events[lane][i])
      if (events[lane][i].kind == RENUMBER && spectrum >= events[lane][i].spectrum)
        offset = events[lane][i].first - events[lane][i].spectrum;
    return (spectrum + offset) & SPECTRUM_MASK;
  endfunction

  // First symbol of the period of spectrum n: five spectra are 768 symbols
  function automatic longint symbol_start(longint spectrum);
    return spectrum / 5 * 768 + spectrum % 5 * 768 / 5;
  endfunction

  function automatic bit held(int lane, longint symbol);
    return symbol >= hold_first[lane] && symbol < hold_last[lane];
  endfunction

  // 0 sends a frame, 1 idles only, 2 holds the line low, 3 sends a frame that a hold of the line spoils
  function automatic int line_state(int lane, longint spectrum);
    int state = spectrum < start ? 1 : 0;
    foreach (events[lane][i]) begin
      lane_event_t item = events[lane][i];
      if (item.kind == DOWN && spectrum >= item.spectrum && spectrum < item.first)
        return spectrum < item.first - RELOCK_IDLE_SPECTRA ? 2 : 1;
      if (item.kind == LOST && spectrum == item.spectrum) state = 1;
    end
    if (state == 0 && symbol_start(spectrum) < hold_last[lane] && symbol_start(spectrum) + 141 > hold_first[lane])
      state = 3;
    return state;
  endfunction

  // Frame bytes 0 to 139 of a lane at true spectrum n. Returns 0 when none is sent.
  function automatic bit frame(int lane, longint spectrum, ref logic [7:0] bytes [140]);
    if (line_state(lane, spectrum) != 0) return 0;
    frame_bytes(lane, spectrum, bytes);
    return 1;
  endfunction

  // Frame bytes as the transmitter forms them, whether or not the line carries them
  function automatic void frame_bytes(int lane, longint spectrum, ref logic [7:0] bytes [140]);
    logic [31:0] state;
    logic [31:0] crc;
    longint number;

    number = number_sent(lane, spectrum);
    bytes[0] = 8'(lane);
    for (int i = 0; i < 6; i++) bytes[1 + i] = number[8 * (5 - i) +: 8];
    bytes[7] = 8'h00;
    if (pattern_on[lane]) begin
      for (int c = 0; c < 64; c++) begin
        bytes[8 + 2 * c] = pattern_x[lane];
        bytes[9 + 2 * c] = pattern_y[lane];
      end
    end else begin
      state = frame_state(seed, lane, spectrum[31:0]);
      for (int w = 0; w < 32; w++) begin
        state = xorshift32(state);
        for (int b = 0; b < 4; b++) bytes[8 + 4 * w + b] = state[8 * b +: 8];
      end
    end

    // events before the CRC
    foreach (events[lane][i]) begin
      lane_event_t item = events[lane][i];
      if (item.spectrum != spectrum) continue;
      case (item.kind)
        ANTENNA: bytes[0] = item.first[7:0];
        INVALID: bytes[7] = 8'h01;
        CLAMP: begin
          if (item.second != 0) bytes[8 + item.first] = {4'h8, bytes[8 + item.first][3:0]};
          else bytes[8 + item.first] = {bytes[8 + item.first][7:4], 4'h8};
        end
        default: ;
      endcase
    end

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 136; i++) crc = crc_step(crc, bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) bytes[136 + i] = crc[8 * i +: 8];

    // events after the CRC
    foreach (events[lane][i]) begin
      lane_event_t item = events[lane][i];
      if (item.spectrum != spectrum) continue;
      if (item.kind == CRC) bytes[136][0] = !bytes[136][0];
      if (item.kind == HEADER) bytes[item.first / 8][item.first % 8] = !bytes[item.first / 8][item.first % 8];
    end
  endfunction

  // Registers as the scenario leaves them before the timebase starts
  function automatic void initial_registers(output logic [31:0] control, output logic [15:0] dump_length,
                                            output logic [15:0] lane_enable);
    control = 32'h23;
    dump_length = 16'd77;
    lane_enable = 16'hFFFF;
    foreach (registers[i]) begin
      case (registers[i].address)
        2: control = registers[i].value[31:0];
        3: dump_length = registers[i].value[15:0];
        4: lane_enable = registers[i].value[15:0];
        default: ;
      endcase
    end
  endfunction

endpackage
