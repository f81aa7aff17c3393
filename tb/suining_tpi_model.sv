package suining_tpi_model;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_LEVEL        = 12'h008;
  localparam logic [11:0] REG_HYST         = 12'h00C;
  localparam logic [11:0] REG_CAL_SEL      = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_LEVEL_SLOT   = 12'h018;
  localparam logic [11:0] REG_CAL_SLOT     = 12'h01C;
  localparam logic [11:0] REG_QDROP_FULL   = 12'h020;
  localparam logic [11:0] REG_QDROP_STALE  = 12'h024;
  localparam logic [11:0] REG_REC_COUNT    = 12'h028;
  localparam logic [11:0] REG_REC_DISCARDS = 12'h02C;
  localparam logic [11:0] REG_MEM_ADDR     = 12'h030;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h034;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h038;
  localparam logic [11:0] REG_MEM_CMD      = 12'h03C;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h040;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h044;

  // IDENTITY
  localparam int          PIPES          = 2;
  localparam int          REVISION       = 2;
  localparam logic [31:0] ID_VALUE       = 32'h5450_4900 + 32'(16 * REVISION) + 32'(PIPES);

  // STATUS BITS
  localparam int STATUS_CAL_PENDING  = 0;
  localparam int STATUS_LEVEL_RECENT = 1;
  localparam int STATUS_CAL_RECENT   = 2;
  localparam int STATUS_PIPE_BUSY    = 4;
  localparam int STATUS_QUEUE_EMPTY  = 8;

  // MEMORY TARGETS
  localparam int TARGET_CAL = 0;

  localparam logic [15:0] UNITY_GAIN = 16'h4000;
  localparam logic [63:0] IDENTITY_WORD = {48'd0, UNITY_GAIN};

  // PHASE TABLE
  // Taps of the table loaded into both pipes, indexed by phase and tap.
  int phase_tap [256][8];

  function automatic int tap_field(input logic [47:0] word, input int position);
    return int'($signed(word[12 * position +: 12]));
  endfunction

  function automatic void set_phase(input int phase, input logic [47:0] low_word, input logic [47:0] high_word);
    for (int j = 0; j < 4; j++) begin
      phase_tap[phase][j]     = tap_field(low_word, j);
      phase_tap[phase][j + 4] = tap_field(high_word, j);
    end
  endfunction

  function automatic logic [47:0] table_word(input int phase, input int half);
    logic [47:0] word;
    for (int j = 0; j < 4; j++)
      word[12 * j +: 12] = 12'(phase_tap[phase][4 * half + j]);
    return word;
  endfunction

  // CALIBRATION WORDS
  function automatic int word_gain(input logic [63:0] word);
    return int'(word[15:0]);
  endfunction

  function automatic int word_offset(input logic [63:0] word);
    return int'($signed(word[27:16]));
  endfunction

  function automatic int word_skew(input logic [63:0] word);
    return int'($signed(word[39:28]));
  endfunction

  function automatic logic [63:0] cal_word(input int gain, input int offset, input int skew, input logic [23:0] spare);
    return {spare, 12'(skew), 12'(offset), 16'(gain)};
  endfunction

  function automatic bit fits_signed(input longint value, input int width);
    longint limit;
    limit = longint'(1) <<< (width - 1);
    return value >= -limit && value < limit;
  endfunction

  // RECORD ARITHMETIC
  typedef struct {
    int  y [8];
    bit  bracket;
    int  fraction;
    bit  overflow;
  } timing_t;

  function automatic timing_t time_window(input int x [8], input int lane, input bit falling, input int level,
                                          input logic [63:0] words [4]);
    timing_t result;
    int      slope_raw;
    int      level4;
    longint  threshold;
    int      lo;

    result.overflow = 0;
    slope_raw = x[4] - x[3];
    if (!fits_signed(slope_raw, 11))
      result.overflow = 1;

    // Correction
    for (int j = 0; j < 8; j++) begin
      logic [63:0] word;
      longint      difference;
      longint      gained;
      longint      skewed;
      word = words[(lane % 4 + j) % 4];
      difference = 4 * longint'(x[j]) - word_offset(word);
      gained = (difference * word_gain(word)) >>> 14;
      skewed = (longint'(word_skew(word)) * slope_raw) >>> 8;
      if (!fits_signed(difference, 14) || !fits_signed(gained, 16) || !fits_signed(gained - skewed, 16))
        result.overflow = 1;
      result.y[j] = int'(gained - skewed);
    end

    level4 = 4 * level;
    if (!falling)
      result.bracket = result.y[3] < level4 && result.y[4] >= level4;
    else
      result.bracket = result.y[3] >= level4 && result.y[4] < level4;

    // Bisection over the phase table
    threshold = longint'(level) * 4096;
    lo = 0;
    for (int step = 0; step < 8; step++) begin
      int     phase;
      longint sum;
      bit     crossed;
      phase = lo + (128 >> step);
      sum = 0;
      for (int j = 0; j < 8; j++)
        sum += longint'(phase_tap[phase][j]) * result.y[j];
      if (!fits_signed(sum, 31))
        result.overflow = 1;
      crossed = falling ? (sum < threshold) : (sum >= threshold);
      if (!crossed)
        lo = phase;
    end
    result.fraction = lo;
    return result;
  endfunction

  function automatic logic [63:0] make_record(input bit falling, input timing_t timing, input int setting,
                                              input longint slot, input int lane);
    logic [47:0] index;
    index = 48'(8 * slot + lane - 1);
    return {falling, !timing.bracket, 6'(setting), index, 8'(timing.fraction)};
  endfunction

  // CROSSING DETECTION
  typedef struct {
    bit arm_rise;
    bit arm_fall;
  } arming_t;

  typedef struct {
    bit [7:0] rise;
    bit [7:0] fall;
  } crossings_t;

  function automatic crossings_t detect_word(input logic [79:0] word, input int level, input int hyst,
                                             input bit rise_en, input bit fall_en, inout arming_t arming);
    crossings_t found;
    for (int k = 0; k < 8; k++) begin
      int sample;
      sample = int'(word[10 * k +: 10]);
      found.rise[k] = arming.arm_rise && sample >= level;
      found.fall[k] = arming.arm_fall && sample < level;
      arming.arm_rise = rise_en && ((arming.arm_rise && !found.rise[k]) || sample < level - hyst);
      arming.arm_fall = fall_en && ((arming.arm_fall && !found.fall[k]) || sample > level + hyst);
    end
    return found;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the stimulus identical whatever seeds the simulator is given.
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
