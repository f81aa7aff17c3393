`timescale 1ns/1ps

module suining_tpi_tb;

  import suining_tpi_model::*;

  // PORTS
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [79:0] smp_data = '0;
  logic        cand_valid;
  logic [8:0]  cand_tag;
  logic [2:0]  cand_lane;
  logic        cand_slope;
  logic        qual_valid = 1'b0;
  logic [8:0]  qual_tag = '0;
  logic [2:0]  qual_lane = '0;
  logic        qual_slope = 1'b0;
  logic        clk_sys = 1'b0;
  logic        rst_sys_n = 1'b0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  suining_tpi dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .cand_valid (cand_valid),
    .cand_tag   (cand_tag),
    .cand_lane  (cand_lane),
    .cand_slope (cand_slope),
    .qual_valid (qual_valid),
    .qual_tag   (qual_tag),
    .qual_lane  (qual_lane),
    .qual_slope (qual_slope),
    .clk_sys    (clk_sys),
    .rst_sys_n  (rst_sys_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN CONTROL
  string       test_name = "workload";
  int unsigned seed = 1;
  int          errors = 0;
  real         smp_period = 8.333;
  int unsigned test_state = 32'h2545_F491;
  int unsigned wave_state = 32'h9E37_79B9;
  int unsigned sys_state = 32'h7F4A_7C15;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors > 25)
      return;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors == 25) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%s  %s", now_text(), message);
  endfunction

  function automatic int test_range(input int low, input int high);
    return low + int'(next_random(test_state) % (high - low + 1));
  endfunction

  function automatic int wave_range(input int low, input int high);
    return low + int'(next_random(wave_state) % (high - low + 1));
  endfunction

  function automatic bit wave_chance(input int percent);
    return int'(next_random(wave_state) % 100) < percent;
  endfunction

  function automatic int modulo(input longint value, input longint base);
    longint result;
    result = value % base;
    if (result < 0)
      result += base;
    return int'(result);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 8.333;
    forever begin
      #(smp_period / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    #1.3;
    forever #5.0 clk_sys = ~clk_sys;
  end

  initial begin
    #2.9;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #5.1;
    forever #20.0 scan_clk = ~scan_clk;
  end

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // SLOT STORE
  localparam int DEPTH = 8192;
  localparam int CHECK_LAG = 24;     // slots left unchecked for a LEVEL write in flight
  localparam int LOSS_WINDOW = 128;  // clk_smp cycles in which a qualify may still be in flight

  int          epoch = 0;
  longint      smp_edge = 0;
  longint      fall_edges = 0;
  bit          smp_released = 0;
  realtime     smp_fall_at = -1.0e9;
  realtime     smp_rise_at = -1.0e9;
  logic [79:0] word_data [DEPTH];
  bit          word_valid [DEPTH];
  longint      word_key [DEPTH];
  logic [12:0] seen_port [DEPTH];
  longint      seen_key [DEPTH];

  function automatic longint slot_key(input longint slot);
    return (longint'(epoch) <<< 40) + slot;
  endfunction

  function automatic longint current_slot();
    return smp_edge - 5;
  endfunction

  function automatic bit slot_known(input longint slot);
    return slot >= 0 && word_key[modulo(slot, DEPTH)] == slot_key(slot);
  endfunction

  function automatic bit slot_valid(input longint slot);
    return slot_known(slot) && word_valid[modulo(slot, DEPTH)];
  endfunction

  function automatic int sample_at(input longint index);
    longint slot;
    slot = index >>> 3;
    return int'(word_data[modulo(slot, DEPTH)][10 * (index & 7) +: 10]);
  endfunction

  // CONFIGURATION TIMELINES
  typedef struct {
    longint slot;
    int     level;
  } level_change_t;

  typedef struct {
    longint slot;
    int     hyst;
    bit     run;
    bit     rise_en;
    bit     fall_en;
  } mode_change_t;

  typedef struct {
    longint           slot;
    int               setting;
    logic [3:0][63:0] words;
  } cal_change_t;

  level_change_t level_changes [$];
  mode_change_t  mode_changes [$];
  cal_change_t   cal_changes [$];
  bit            level_busy = 0;
  longint        level_lock = 0;
  bit            cal_busy = 0;
  longint        last_level_change = -100000;
  longint        last_cal_commit = -100000;
  bit            run_on = 0;
  bit            run_seen = 0;
  longint        written_low = 0;   // history entries below are stale since CTRL.run rose
  longint        written_high = 0;  // entries from here on are written
  longint        unwritten_low = 0;   // entries below were written before CTRL.run fell
  longint        unwritten_high = 0;  // entries from here on are not written
  bit            qual_block = 1;
  mode_change_t  mode_now;
  int            level_now = 512;
  logic [63:0]   cal_mem [256];
  bit            cal_mem_known [256];

  function automatic int level_at(input longint slot);
    for (int i = level_changes.size() - 1; i >= 0; i--)
      if (level_changes[i].slot <= slot)
        return level_changes[i].level;
    return 512;
  endfunction

  function automatic mode_change_t mode_at(input longint slot);
    for (int i = mode_changes.size() - 1; i >= 0; i--)
      if (mode_changes[i].slot <= slot)
        return mode_changes[i];
    return mode_changes[0];
  endfunction

  function automatic cal_change_t cal_at(input longint slot);
    for (int i = cal_changes.size() - 1; i >= 0; i--)
      if (cal_changes[i].slot <= slot)
        return cal_changes[i];
    return cal_changes[0];
  endfunction

  function automatic longint unwrap16(input logic [15:0] value, input longint near);
    int difference;
    difference = modulo(longint'(value) - near, 65536);
    if (difference >= 32768)
      difference -= 65536;
    return near + difference;
  endfunction

  // QUALIFIES AND RECORDS
  localparam int FATE_DELIVER     = 0;
  localparam int FATE_MAY_LOSE    = 1;
  localparam int FATE_LOST        = 2;
  localparam int FATE_DROPPED     = 3;
  localparam int FATE_MAY_DROP    = 4;
  localparam int FATE_DISCARDED   = 5;
  localparam int FATE_MAY_DISCARD = 6;
  localparam int FATE_REPORTED    = 7;
  localparam int FATE_MAY_VANISH  = 8;  // dropped or discarded around rst_sys_n

  typedef struct {
    int          epoch;
    longint      m;
    longint      slot;
    int          tag;
    int          lane;
    bit          slope;
    logic [79:0] window;
    bit          stale;
    bit          resolved;
    logic [63:0] expected;
    int          fate;
    int          record;
    realtime     at;
    int          episode;
    longint      entry;
    bit          unsure;  // entry written or not depends on the exact slot of a CTRL.run fall
  } qualify_t;

  typedef struct {
    logic [63:0] data;
    realtime     at;
    int          qualify;
  } record_t;

  typedef struct {
    int     epoch;
    longint slot;
    int     tag;
    int     lane;
    bit     slope;
    int     uses;
  } seen_t;

  typedef struct {
    longint at_edge;
    int     tag;
    int     lane;
    bit     slope;
  } directed_t;

  qualify_t  qualifies [$];
  record_t   records [$];
  seen_t     seen [$];
  directed_t directed [$];
  int        fate_now = FATE_DELIVER;
  int        stale_mark = 0;
  int        full_mark = 0;
  int        count_mark = 0;
  int        discard_episode = 0;
  int        order_chains [$];
  int        order_pipes = 2;
  int        vanished_as_drops = 0;

  // Counts that show a run reached its cases
  int count_candidates = 0;
  int count_ineligible = 0;
  int count_later_lane = 0;
  int count_no_bracket = 0;
  int count_bracket = 0;
  int count_level_waits = 0;
  int count_cal_waits = 0;

  // SAMPLE GENERATOR
  localparam int WAVE_SINE   = 0;
  localparam int WAVE_RANDOM = 1;
  localparam int WAVE_EDGES  = 2;

  int     wave_kind = WAVE_SINE;
  real    wave_center = 512.0;
  real    wave_amplitude = 300.0;
  real    wave_period = 21.37;
  int     wave_noise = 3;
  int     valid_percent = 100;
  bit     wave_quiet = 1;
  int     gap_run = 0;
  longint wave_index = 0;

  function automatic logic [80:0] next_word();
    logic [79:0] data;
    bit          valid;
    for (int k = 0; k < 8; k++) begin
      int sample;
      if (wave_kind == WAVE_RANDOM) begin
        sample = wave_range(0, 1023);
      end else if (wave_kind == WAVE_EDGES) begin
        case (wave_range(0, 7))
          0:       sample = level_now - mode_now.hyst - 1;
          1:       sample = level_now - mode_now.hyst;
          2:       sample = level_now - mode_now.hyst + 1;
          3:       sample = level_now - 1;
          4:       sample = level_now;
          5:       sample = level_now + mode_now.hyst - 1;
          6:       sample = level_now + mode_now.hyst;
          default: sample = level_now + mode_now.hyst + 1;
        endcase
      end else begin
        real value;
        value = wave_center + wave_amplitude * $sin(6.283185307 * real'(wave_index + k) / wave_period);
        sample = int'(value) + wave_range(-wave_noise, wave_noise);
      end
      if (sample < 0)
        sample = 0;
      if (sample > 1023)
        sample = 1023;
      data[10 * k +: 10] = 10'(sample);
    end
    wave_index += 8;
    valid = !wave_quiet && wave_chance(valid_percent);
    if (!valid && wave_kind == WAVE_SINE && valid_percent == 100)
      data = {8{10'(wave_range(0, 1023))}};
    gap_run = valid ? 0 : gap_run + 1;
    return {valid, data};
  endfunction

  // QUALIFY SEQUENCER
  localparam int PICK_LATEST = 0;
  localparam int PICK_RANDOM = 1;
  localparam int PICK_BEFORE = 2;

  bit     trigger_on = 0;
  int     trigger_period = 4;
  int     trigger_jitter = 0;
  int     trigger_burst = 1;
  int     trigger_burst_left = 0;
  int     trigger_pick = PICK_LATEST;
  int     trigger_max_age = 470;
  longint trigger_before = 0;
  longint trigger_next = 0;
  bit     reset_qualify_armed = 0;
  int     reset_qualify_tag = 0;

  function automatic bit pick_candidate(input longint m, output int tag, output int lane, output bit slope);
    int choices [$];
    int fallback;
    fallback = -1;
    for (int i = seen.size() - 1; i >= 0; i--) begin
      longint age;
      if (seen[i].epoch != epoch)
        break;
      age = m - 1 - (seen[i].slot + (seen[i].lane >= 4 ? 1 : 0));
      if (age < 0)
        continue;
      if (age > trigger_max_age)
        break;
      if (seen[i].slot - 1 < written_high)
        break;
      if (trigger_pick == PICK_BEFORE && seen[i].slot >= trigger_before)
        continue;
      if (trigger_pick == PICK_RANDOM) begin
        choices.push_back(i);
      end else if (seen[i].uses == 0) begin
        choices.push_back(i);
        break;
      end else if (fallback < 0) begin
        fallback = i;
      end
    end
    if (choices.size() > 0)
      fallback = choices[wave_range(0, choices.size() - 1)];
    if (fallback < 0)
      return 0;
    seen[fallback].uses++;
    tag = seen[fallback].tag;
    lane = seen[fallback].lane;
    slope = seen[fallback].slope;
    return 1;
  endfunction

  // QUALIFY CAPTURE
  function automatic void capture_qualify(input longint m, input int tag, input int lane, input bit slope);
    qualify_t q;
    int       entry_tag;
    int       age;
    longint   entry;
    q.epoch = epoch;
    q.m = m;
    q.tag = tag;
    q.lane = lane;
    q.slope = slope;
    q.slot = m - 1 - modulo(m - 1 - tag, 512);
    q.window = '0;
    q.resolved = 0;
    q.expected = '0;
    q.fate = fate_now;
    q.record = -1;
    q.at = $realtime;
    q.episode = discard_episode;
    q.unsure = 0;
    entry_tag = lane < 4 ? tag : (tag + 1) % 512;
    age = modulo(m - 1 - entry_tag, 512);
    entry = m - 1 - age;
    q.entry = entry;
    if (age > 500 || !run_seen) begin
      q.stale = 1;
    end else if (entry < written_low) begin
      q.stale = 1;
    end else if (entry < written_high) begin
      q.stale = 1;
      fail($sformatf("bench: qualify at slot %0d needs entry %0d written while CTRL.run rose", m, entry));
    end else if (run_on || entry < unwritten_low) begin
      q.stale = 0;
    end else if (entry >= unwritten_high) begin
      q.stale = 1;
    end else begin
      q.stale = 0;
      q.unsure = 1;
    end
    if (!q.stale) begin
      for (int j = 0; j < 8; j++) begin
        longint index;
        index = 8 * q.slot + lane - 4 + j;
        if (index < 0 || !slot_valid(index >>> 3))
          fail($sformatf("bench: qualify of slot %0d lane %0d reads slot %0d, not a valid word", q.slot, lane, index >>> 3));
        else
          q.window[10 * j +: 10] = 10'(sample_at(index));
      end
    end
    qualifies.push_back(q);
  endfunction

  // CANDIDATE CHECK
  longint  cand_next = 0;
  arming_t arming;

  function automatic void check_slot(input longint slot);
    mode_change_t mode;
    crossings_t   found;
    bit           expected;
    int           lane;
    bit           slope;
    bit           observed;
    logic [12:0]  port;
    bit           skipped;
    expected = 0;
    lane = 0;
    slope = 0;
    skipped = 0;
    mode = mode_at(slot);
    if (!slot_valid(slot) || !mode.run) begin
      arming.arm_rise = 0;
      arming.arm_fall = 0;
    end else begin
      found = detect_word(word_data[modulo(slot, DEPTH)], level_at(slot), mode.hyst, mode.rise_en, mode.fall_en, arming);
      for (int k = 0; k < 8; k++) begin
        if (!expected && (found.rise[k] || found.fall[k])) begin
          bit eligible;
          eligible = k < 4 ? slot_valid(slot - 1) : (k == 4 ? 1'b1 : slot_valid(slot + 1));
          if (eligible) begin
            expected = 1;
            lane = k;
            slope = found.fall[k];
            if (skipped)
              count_later_lane++;
          end else begin
            skipped = 1;
            count_ineligible++;
          end
        end
      end
    end
    observed = seen_key[modulo(slot, DEPTH)] == slot_key(slot);
    port = seen_port[modulo(slot, DEPTH)];
    if (expected)
      count_candidates++;
    if (expected && !observed)
      fail($sformatf("slot %0d: candidate lane %0d slope %0d missing at edge %0d", slot, lane, slope, slot + 9));
    else if (!expected && observed)
      fail($sformatf("slot %0d: unexpected candidate tag %0d lane %0d slope %0d", slot, port[12:4], port[3:1], port[0]));
    else if (expected && port != {9'(slot), 3'(lane), slope})
      fail($sformatf("slot %0d: candidate tag %0d lane %0d slope %0d, expected tag %0d lane %0d slope %0d",
                     slot, port[12:4], port[3:1], port[0], slot % 512, lane, slope));
  endfunction

  function automatic void check_candidates(input longint last, input bit ignore_lock);
    while (cand_next <= last) begin
      if (level_busy && !ignore_lock && cand_next >= level_lock)
        break;
      check_slot(cand_next);
      cand_next++;
    end
  endfunction

  // RECORD RESOLUTION
  function automatic void resolve_qualify(input int index);
    int          x [8];
    logic [63:0] words [4];
    cal_change_t cal;
    timing_t     timing;
    for (int j = 0; j < 8; j++)
      x[j] = int'(qualifies[index].window[10 * j +: 10]);
    cal = cal_at(qualifies[index].slot);
    for (int c = 0; c < 4; c++)
      words[c] = cal.words[c];
    timing = time_window(x, qualifies[index].lane, qualifies[index].slope, level_at(qualifies[index].slot), words);
    if (timing.overflow)
      fail($sformatf("model: an intermediate value leaves its stated width for the qualify of slot %0d", qualifies[index].slot));
    if (timing.bracket)
      count_bracket++;
    else
      count_no_bracket++;
    qualifies[index].expected = make_record(qualifies[index].slope, timing, cal.setting, qualifies[index].slot, qualifies[index].lane);
    qualifies[index].resolved = 1;
  endfunction

  // Qualifies of entries around a CTRL.run fall are timed or stale by the slot in which run fell, which the bench
  // learns from the records. Every qualify of one entry must agree, and the written entries must end at one slot.
  function automatic void resolve_unsure(input string where);
    bit     verdicts [longint][$];
    longint last_timed;
    longint first_stale;
    last_timed = -1;
    first_stale = -1;
    foreach (qualifies[i]) begin
      bit found;
      if (!qualifies[i].unsure)
        continue;
      resolve_qualify(i);
      found = 0;
      foreach (records[r])
        if (records[r].qualify == -1 && records[r].data == qualifies[i].expected)
          found = 1;
      qualifies[i].unsure = 0;
      qualifies[i].stale = !found;
      verdicts[qualifies[i].entry].push_back(found);
    end
    foreach (verdicts[entry]) begin
      foreach (verdicts[entry][v])
        if (verdicts[entry][v] != verdicts[entry][0])
          fail($sformatf("%s: entry %0d timed for one qualify and stale for another", where, entry));
      if (verdicts[entry][0] && entry > last_timed)
        last_timed = entry;
      if (!verdicts[entry][0] && (first_stale < 0 || entry < first_stale))
        first_stale = entry;
    end
    if (first_stale >= 0 && last_timed > first_stale)
      fail($sformatf("%s: entry %0d timed although entry %0d before it was stale", where, last_timed, first_stale));
    note($sformatf("%s: entries written up to %0d, CTRL write from slot %0d to %0d", where, last_timed, unwritten_low, unwritten_high - 2));
  endfunction

  function automatic void resolve_epoch();
    foreach (qualifies[i])
      if (qualifies[i].epoch == epoch && !qualifies[i].stale && !qualifies[i].resolved)
        resolve_qualify(i);
  endfunction

  // EPOCHS
  function automatic void start_epoch();
    epoch++;
    smp_edge = 0;
    level_changes.delete();
    level_changes.push_back('{0, 512});
    mode_now = '{0, 8, 0, 0, 0};
    mode_changes.delete();
    mode_changes.push_back(mode_now);
    cal_changes.delete();
    cal_changes.push_back('{0, 0, {4{IDENTITY_WORD}}});
    level_busy = 0;
    cal_busy = 0;
    level_now = 512;
    last_level_change = -100000;
    last_cal_commit = -100000;
    run_on = 0;
    run_seen = 0;
    written_low = 0;
    written_high = 0;
    unwritten_low = 0;
    unwritten_high = 0;
    qual_block = 1;
    cand_next = 0;
    arming = '{0, 0};
    stale_mark = qualifies.size();
    full_mark = qualifies.size();
    count_mark = qualifies.size();
    trigger_on = 0;
    directed.delete();
    if (reset_qualify_armed) begin
      directed.push_back('{5, reset_qualify_tag, 1, 1'b0});
      reset_qualify_armed = 0;
    end
  endfunction

  function automatic void end_epoch();
    check_candidates(smp_edge - 9, 1);
    foreach (qualifies[i])
      if (qualifies[i].epoch == epoch && qualifies[i].at > $realtime - LOSS_WINDOW * smp_period && qualifies[i].fate == FATE_DELIVER)
        qualifies[i].fate = FATE_MAY_LOSE;
    resolve_epoch();
  endfunction

  // CLK_SMP SIDE
  int   smp_reset_request = 0;
  int   smp_reset_left = 48;

  function automatic void observe_candidate(input bit was_high);
    if (!was_high) begin
      if (smp_released && fall_edges >= 3 && cand_valid !== 1'b0)
        fail($sformatf("cand_valid is %b %0d edges into rst_smp_n", cand_valid, fall_edges));
      return;
    end
    if (cand_valid) begin
      longint slot;
      slot = smp_edge - 9;
      if (slot < 0) begin
        fail($sformatf("candidate on edge %0d after reset, before slot 0 can have one", smp_edge));
        return;
      end
      seen_port[modulo(slot, DEPTH)] = {cand_tag, cand_lane, cand_slope};
      seen_key[modulo(slot, DEPTH)] = slot_key(slot);
      seen.push_back('{epoch, slot, int'(cand_tag), int'(cand_lane), cand_slope, 0});
      if (seen.size() > 1200)
        void'(seen.pop_front());
    end
  endfunction

  function automatic void drive_qualify();
    longint next_edge;
    int     tag;
    int     lane;
    bit     slope;
    bit     drive;
    qual_valid = 1'b0;
    qual_tag = 9'(wave_range(0, 511));
    qual_lane = 3'(wave_range(0, 7));
    qual_slope = 1'(wave_range(0, 1));
    if (!rst_smp_n)
      return;
    next_edge = smp_edge + 1;
    drive = 0;
    if (directed.size() > 0 && directed[0].at_edge <= next_edge) begin
      if (directed[0].at_edge < next_edge)
        fail($sformatf("bench: directed qualify for edge %0d came late", directed[0].at_edge));
      tag = directed[0].tag;
      lane = directed[0].lane;
      slope = directed[0].slope;
      void'(directed.pop_front());
      drive = 1;
    end else if (trigger_on && !qual_block && next_edge >= trigger_next && next_edge >= 5) begin
      drive = pick_candidate(next_edge - 5, tag, lane, slope);
      if (drive) begin
        if (trigger_burst_left > 1) begin
          trigger_burst_left--;
          trigger_next = next_edge + 1;
        end else begin
          trigger_burst_left = trigger_burst;
          trigger_next = next_edge + trigger_period + (trigger_jitter > 0 ? wave_range(0, trigger_jitter) : 0);
        end
      end
    end
    if (!drive)
      return;
    qual_valid = 1'b1;
    qual_tag = 9'(tag);
    qual_lane = 3'(lane);
    qual_slope = slope;
    if (next_edge >= 5)
      capture_qualify(next_edge - 5, tag, lane, slope);
  endfunction

  function automatic void smp_step();
    bit          was_high;
    logic [80:0] word;
    was_high = rst_smp_n;
    if (was_high)
      smp_edge++;
    else
      fall_edges++;
    observe_candidate(was_high);
    if (was_high)
      check_candidates(current_slot() - CHECK_LAG, 0);

    // Reset requests
    if (rst_smp_n && smp_reset_request > 0) begin
      end_epoch();
      rst_smp_n = 1'b0;
      fall_edges = 0;
      smp_reset_left = smp_reset_request;
      smp_reset_request = 0;
      smp_fall_at = $realtime;
    end else if (!rst_smp_n && smp_reset_left > 0) begin
      smp_reset_left--;
      if (smp_reset_left == 0) begin
        rst_smp_n = 1'b1;
        smp_released = 1;
        smp_rise_at = $realtime;
        start_epoch();
      end
    end

    // Next word and qualify
    word = next_word();
    smp_valid = word[80];
    smp_data = word[79:0];
    if (rst_smp_n && smp_edge + 1 >= 5) begin
      longint slot;
      slot = smp_edge - 4;
      word_data[modulo(slot, DEPTH)] = word[79:0];
      word_valid[modulo(slot, DEPTH)] = word[80];
      word_key[modulo(slot, DEPTH)] = slot_key(slot);
    end
    drive_qualify();
  endfunction

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      word_key[i] = -1;
      seen_key[i] = -1;
      word_data[i] = '0;
      word_valid[i] = 0;
      seen_port[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      cal_mem[i] = '0;
      cal_mem_known[i] = 0;
    end
    mode_now = '{0, 8, 0, 0, 0};
    mode_changes.push_back(mode_now);
    level_changes.push_back('{0, 512});
    cal_changes.push_back('{0, 0, {4{IDENTITY_WORD}}});
    arming = '{0, 0};
    forever begin
      @(negedge clk_smp);
      smp_step();
    end
  end

  // CLK_SYS SIDE
  localparam int READY_ON     = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF    = 2;

  int          ready_mode = READY_ON;
  int          ready_percent = 100;
  int          sys_reset_request = 0;
  int          sys_reset_left = 44;
  longint      sys_fall_edges = 0;
  bit          rec_rules_on = 0;
  bit          sys_counting_low = 0;
  int          sys_low_count = 0;
  int          release_low_cycles = -1;

  function automatic void sys_step();
    bit was_high;
    was_high = rst_sys_n;

    // Reset rules of the record port
    if (!was_high) begin
      sys_fall_edges++;
      if (sys_fall_edges >= 2 && rec_valid !== 1'b0)
        fail($sformatf("rec_valid is %b %0d clk_sys edges into rst_sys_n", rec_valid, sys_fall_edges));
    end else if (sys_counting_low) begin
      if (rec_valid === 1'b1) begin
        sys_counting_low = 0;
        release_low_cycles = sys_low_count;
      end else begin
        sys_low_count++;
      end
    end

    // Reset requests and the consumer
    if (rst_sys_n && sys_reset_request > 0) begin
      if (rec_rules_on || rec_ready) begin
        rec_rules_on = 0;
        rec_ready = 1'b0;
      end else begin
        rst_sys_n = 1'b0;
        sys_fall_edges = 0;
        sys_reset_left = sys_reset_request;
        sys_reset_request = 0;
      end
    end else if (!rst_sys_n && sys_reset_left > 0) begin
      sys_reset_left--;
      if (sys_reset_left == 0) begin
        rst_sys_n = 1'b1;
        rec_rules_on = 1;
        sys_counting_low = 1;
        sys_low_count = 0;
        release_low_cycles = -1;
      end
    end
    if (rst_sys_n && sys_reset_request == 0) begin
      case (ready_mode)
        READY_ON:     rec_ready = 1'b1;
        READY_RANDOM: rec_ready = int'(next_random(sys_state) % 100) < ready_percent;
        default:      rec_ready = 1'b0;
      endcase
    end else begin
      rec_ready = 1'b0;
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk_sys);
      sys_step();
    end
  end

  // Handshakes are taken on the edge itself, where rec_valid has whatever value the DUT presents to it.
  always @(posedge clk_sys) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (!rst_sys_n)
        fail("a record passed while rst_sys_n was low");
      else
        records.push_back('{rec_data, $realtime, -1});
    end
  end

  // PORT RULES
  property record_held;
    @(posedge clk_sys) disable iff (!rec_rules_on)
      rec_valid && !rec_ready |=> rec_valid && $stable(rec_data);
  endproperty

  property candidate_single;
    @(posedge clk_smp) disable iff (!rst_smp_n)
      cand_valid && $past(cand_valid) |-> cand_tag == 9'($past(cand_tag) + 9'd1);
  endproperty

  property candidate_known;
    @(posedge clk_smp) disable iff (!smp_released)
      !$isunknown(cand_valid);
  endproperty

  property record_known;
    @(posedge clk_sys) disable iff (!rec_rules_on)
      !$isunknown(rec_valid) && (!rec_valid || !$isunknown(rec_data));
  endproperty

  property response_known;
    @(posedge pclk) disable iff (!presetn)
      !$isunknown(pready) && (!(psel && penable && pready) || !$isunknown(pslverr));
  endproperty

  assert property (record_held)
    else fail("rec_data changed or rec_valid fell before the record passed");
  assert property (candidate_single)
    else fail("cand_valid held for a second cycle on the same candidate");
  assert property (candidate_known)
    else fail("cand_valid unknown after reset");
  assert property (record_known)
    else fail("rec_valid or rec_data unknown after reset");
  assert property (response_known)
    else fail("pready or pslverr unknown after reset");

  // APB MASTER
  typedef struct {
    bit          done;
    bit          error;
    bit          abandoned;
    logic [31:0] data;
    int          waits;
    realtime     start;
    realtime     finish;
  } apb_result_t;

  bit apb_active = 0;

  initial begin
    forever begin
      @(negedge pclk);
      if (!apb_active) begin
        psel = 1'b0;
        penable = 1'b0;
      end
    end
  end

  function automatic bit smp_reset_near(input realtime start);
    return !rst_smp_n || smp_fall_at >= start - 1.0 || $realtime - smp_rise_at < 600.0;
  endfunction

  task automatic apb_execute(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output apb_result_t result, input int limit, input realtime at, input longint first_edge);
    result = '{0, 0, 0, 32'd0, 0, 0.0, 0.0};
    if (at > 0.0) begin
      if (at < $realtime + 1.0)
        fail($sformatf("bench: locked transfer to %03x planned for %0.3f ns, too late", address, at));
      else
        #(at - $realtime - 1.0);
    end
    apb_active = 1;
    @(negedge pclk);
    if (at > 0.0 && ($realtime - at > 0.01 || at - $realtime > 0.01 || smp_rise_edge != first_edge))
      fail($sformatf("bench: locked transfer to %03x began at %0.3f ns after clk_smp edge %0d, planned for %0.3f ns after edge %0d",
                     address, $realtime, smp_rise_edge, at, first_edge));
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : next_random(test_state);
    result.start = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #5.0;
      if (!presetn) begin
        result.abandoned = 1;
        psel = 1'b0;
        penable = 1'b0;
        break;
      end
      result.waits++;
      if (pready === 1'b1) begin
        result.done = 1;
        result.error = pslverr === 1'b1;
        result.data = prdata;
        if (!write && !result.error && $isunknown(prdata))
          fail($sformatf("prdata unknown on a read of %03x", address));
        break;
      end
      if (result.waits >= limit) begin
        fail($sformatf("APB %s of %03x still waiting after %0d cycles", write ? "write" : "read", address, limit));
        psel = 1'b0;
        penable = 1'b0;
        break;
      end
      @(negedge pclk);
    end
    if (result.done) begin
      @(posedge pclk);
      result.finish = $realtime;
      if (result.waits < 2 && !smp_reset_near(result.start))
        fail($sformatf("APB transfer to %03x ended after %0d access cycle", address, result.waits));
    end
    apb_active = 0;
  endtask

  // Transfers run in one process so that each caller holds only a short request.
  bit          apb_pending = 0;
  bit          apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int          apb_request_limit = 3000;
  realtime     apb_request_at = 0.0;
  longint      apb_request_edge = 0;
  apb_result_t apb_reply;

  initial begin
    forever begin
      wait (apb_pending);
      apb_execute(apb_request_write, apb_request_address, apb_request_data, apb_reply, apb_request_limit,
                  apb_request_at, apb_request_edge);
      apb_pending = 0;
    end
  end

  // LOCKED TRANSFERS
  // A locked transfer starts on a pclk falling edge 0.2 to 1.45 ns after a clk_smp rising edge, so that none of its
  // pclk edges comes near a clk_smp rising edge. The bridge then reaches the registers a fixed number of clk_smp
  // edges after the start, which a LEVEL write measures through LEVEL_SLOT.
  localparam real LOCK_EARLIEST = 0.2;
  localparam real LOCK_LATEST   = 1.45;

  realtime smp_rise_time = 0.0;
  realtime smp_rise_step = 0.0;
  longint  smp_rise_edge = 0;
  realtime pclk_fall_time = 0.0;
  realtime pclk_fall_step = 0.0;
  realtime apb_lock_at = 0.0;
  longint  apb_lock_edge = 0;
  int      access_lag = -1;  // clk_smp edges from the start of a locked transfer to its register access

  always @(posedge clk_smp) begin
    smp_rise_step = $realtime - smp_rise_time;
    smp_rise_time = $realtime;
    smp_rise_edge = smp_edge + 1;
  end

  always @(negedge pclk) begin
    pclk_fall_step = $realtime - pclk_fall_time;
    pclk_fall_time = $realtime;
  end

  function automatic void plan_transfer(input int lead, output realtime start, output longint first_edge);
    start = 0.0;
    first_edge = 0;
    for (int k = 1; k <= 4000; k++) begin
      realtime fall;
      longint  rises;
      realtime since;
      fall = pclk_fall_time + k * pclk_fall_step;
      rises = longint'($floor((fall - smp_rise_time) / smp_rise_step));
      since = fall - smp_rise_time - rises * smp_rise_step;
      if (rises >= lead && since >= LOCK_EARLIEST && since <= LOCK_LATEST) begin
        start = fall;
        first_edge = smp_rise_edge + rises;
        return;
      end
    end
    fail("bench: no pclk edge of the next 4000 has the phase of a locked transfer");
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output apb_result_t result, input int limit = 3000);
    if (apb_pending)
      fail("bench: two APB transfers at once");
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_limit = limit;
    apb_request_at = apb_lock_at;
    apb_request_edge = apb_lock_edge;
    apb_lock_at = 0.0;
    apb_pending = 1;
    wait (!apb_pending);
    result = apb_reply;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_transfer(1, address, data, result);
    if (!result.done || result.error)
      fail($sformatf("write of %08x to %03x: done %0d PSLVERR %0d", data, address, result.done, result.error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(0, address, 32'd0, result);
    if (!result.done || result.error)
      fail($sformatf("read of %03x: done %0d PSLVERR %0d", address, result.done, result.error));
    data = result.data;
  endtask

  task automatic reg_expect_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08x, expected %08x under mask %08x", name, data, value, mask));
  endtask

  task automatic reg_refused_body(input bit write, input logic [11:0] address, input logic [31:0] data, input string why);
    apb_result_t result;
    apb_transfer(write, address, data, result);
    if (!result.done || !result.error)
      fail($sformatf("%s: %s of %03x ended without PSLVERR", why, write ? "write" : "read", address));
    else if (!write && result.data !== 32'd0)
      fail($sformatf("%s: refused read of %03x returned %08x", why, address, result.data));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // MEMORY ACCESS
  logic [31:0] wdata_low = '0;
  logic [31:0] wdata_high = '0;
  bit          wdata_known = 0;

  task automatic mem_point(input int target, input int address);
    reg_write(REG_MEM_ADDR, {21'd0, 3'(target), 8'(address)});
  endtask

  task automatic mem_put(input logic [31:0] low, input logic [31:0] high);
    if (!wdata_known || low != wdata_low)
      reg_write(REG_MEM_WDATA_LO, low);
    if (!wdata_known || high != wdata_high)
      reg_write(REG_MEM_WDATA_HI, high);
    wdata_low = low;
    wdata_high = high;
    wdata_known = 1;
    reg_write(REG_MEM_CMD, 32'd1);
  endtask

  task automatic mem_get(output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_MEM_CMD, 32'd0);
    reg_read(REG_MEM_RDATA_LO, low);
    reg_read(REG_MEM_RDATA_HI, high);
    word = {high, low};
  endtask

  function automatic logic [31:0] table_high(input int target, input logic [47:0] word);
    return {16'hA5C0 | 16'(target), word[47:32]};
  endfunction

  int mem_last_phase = 0;

  task automatic check_table_word_body(input int target, input int phase);
    logic [63:0] word;
    logic [47:0] expected;
    expected = table_word(phase, (target - 1) % 2);
    mem_last_phase = phase;
    mem_point(target, phase);
    mem_get(word);
    if (word !== {16'd0, expected})
      fail($sformatf("table %0d phase %0d reads %016x, expected %016x", target, phase, word, {16'd0, expected}));
  endtask

  task automatic load_tables();
    for (int target = 1; target <= 4; target++) begin
      mem_point(target, 0);
      for (int phase = 0; phase < 256; phase++) begin
        logic [47:0] word;
        word = table_word(phase, (target - 1) % 2);
        mem_put(word[31:0], table_high(target, word));
      end
    end
    reg_expect_body(REG_MEM_ADDR, 32'h7FF, 32'h400, "MEM_ADDR after loading");
    reg_expect_body(REG_MEM_WDATA_LO, 32'hFFFF_FFFF, wdata_low, "MEM_WDATA_LO");
    reg_expect_body(REG_MEM_WDATA_HI, 32'hFFFF_FFFF, wdata_high, "MEM_WDATA_HI");
    for (int target = 1; target <= 4; target++) begin
      check_table_word_body(target, 0);
      check_table_word_body(target, 255);
      for (int i = 0; i < 4; i++)
        check_table_word_body(target, test_range(1, 254));
    end
    reg_expect_body(REG_MEM_ADDR, 32'h7FF, {21'd0, 3'd4, 8'(mem_last_phase + 1)}, "MEM_ADDR after a read");
  endtask

  task automatic load_setting_body(input int setting, input logic [63:0] words [4]);
    mem_point(TARGET_CAL, 4 * setting);
    for (int c = 0; c < 4; c++) begin
      mem_put(words[c][31:0], words[c][63:32]);
      cal_mem[4 * setting + c] = words[c];
      cal_mem_known[4 * setting + c] = 1;
    end
  endtask

  task automatic check_cal_word_body(input int address);
    logic [63:0] word;
    mem_point(TARGET_CAL, address);
    mem_get(word);
    if (word !== cal_mem[address])
      fail($sformatf("calibration word %0d reads %016x, expected %016x", address, word, cal_mem[address]));
  endtask

  function automatic void mild_setting(output logic [63:0] words [4]);
    for (int c = 0; c < 4; c++)
      words[c] = cal_word(test_range(16'h3F60, 16'h40A0), test_range(-24, 24), test_range(-40, 40), 24'(next_random(test_state)));
  endfunction

  // REGISTER WRITES WITH SLOT EFFECTS
  // CTRL and HYST have no slot register, so their detection fields change only inside a run of gap words,
  // where the slot they take effect in makes no difference.
  bit quiet_ready = 0;

  task automatic quiet_begin();
    wave_quiet = 1;
    wait (gap_run >= 12);
    wait_smp(2);
    quiet_ready = 1;
  endtask

  task automatic quiet_end();
    quiet_ready = 0;
    wait_smp(3);
    wave_quiet = 0;
  endtask

  task automatic ctrl_write_body(input bit run, input bit rise_en, input bit fall_en, input bit [1:0] pipes);
    bit     mode_change;
    longint start_slot;
    longint end_slot;
    int     write_epoch;
    mode_change = run != mode_now.run || rise_en != mode_now.rise_en || fall_en != mode_now.fall_en;
    if (mode_change && !quiet_ready)
      fail("bench: CTRL detection fields changed outside a gap");
    if (mode_change)
      qual_block = 1;
    write_epoch = epoch;
    start_slot = current_slot();
    reg_write(REG_CTRL, {26'd0, pipes, 1'b0, fall_en, rise_en, run});
    end_slot = current_slot();
    if (epoch != write_epoch)
      return;
    if (mode_change) begin
      mode_now.slot = end_slot + 1;
      mode_now.run = run;
      mode_now.rise_en = rise_en;
      mode_now.fall_en = fall_en;
      mode_changes.push_back(mode_now);
    end
    if (run && !run_on) begin
      written_low = start_slot;
      written_high = end_slot + 2;
      run_seen = 1;
    end
    if (!run && run_on) begin
      unwritten_low = start_slot;
      unwritten_high = end_slot + 2;
    end
    run_on = run;
    qual_block = !run;
  endtask

  task automatic hyst_write_body(input int value);
    longint end_slot;
    if (!quiet_ready)
      fail("bench: HYST changed outside a gap");
    reg_write(REG_HYST, 32'(value));
    end_slot = current_slot();
    mode_now.slot = end_slot + 1;
    mode_now.hyst = value;
    mode_changes.push_back(mode_now);
  endtask

  task automatic level_write_body(input int value, output apb_result_t result);
    longint      start_slot;
    logic [31:0] data;
    longint      slot;
    int          write_epoch;
    write_epoch = epoch;
    start_slot = current_slot();
    level_busy = 1;
    level_lock = start_slot - 16;
    apb_transfer(1, REG_LEVEL, 32'(value), result);
    if (!result.done || result.error || epoch != write_epoch) begin
      level_busy = 0;
      return;
    end
    reg_read(REG_LEVEL_SLOT, data);
    slot = unwrap16(data[15:0], current_slot());
    if (slot < start_slot - 16 || slot > current_slot() + 16)
      fail($sformatf("LEVEL_SLOT %0d outside the write, issued at slot %0d and read at slot %0d", slot, start_slot, current_slot()));
    if (slot - last_level_change < 510)
      fail($sformatf("LEVEL change at slot %0d only %0d slots after the last", slot, slot - last_level_change));
    if (start_slot < last_level_change + 500) begin
      count_level_waits++;
      if (slot < last_level_change + 510)
        fail("a LEVEL write within 512 cycles of a change did not wait");
    end else if (result.waits > 40) begin
      fail($sformatf("LEVEL write outside the 512 cycles waited %0d pclk cycles", result.waits));
    end
    if (result.finish - result.start > 512 * smp_period + 1000.0)
      fail($sformatf("LEVEL write waited %0.1f ns", result.finish - result.start));
    if (slot < cand_next)
      fail($sformatf("LEVEL_SLOT %0d is older than slots already compared", slot));
    level_changes.push_back('{slot, value});
    last_level_change = slot;
    level_now = value;
    level_busy = 0;
  endtask

  task automatic level_set_body(input int value);
    apb_result_t result;
    level_write_body(value, result);
    if (!result.done || result.error)
      fail($sformatf("LEVEL write of %0d: done %0d PSLVERR %0d", value, result.done, result.error));
  endtask

  localparam int CAL_LATENCY = 24;  // clk_smp cycles from the end of the wait to the commit

  logic [3:0][63:0] cal_loading;
  int               cal_loading_setting = 0;
  longint           cal_issue_slot = 0;

  task automatic cal_write_body(input int setting, output apb_result_t result);
    cal_busy = 1;
    cal_issue_slot = current_slot();
    apb_transfer(1, REG_CAL_SEL, 32'(setting), result);
    if (result.done && !result.error) begin
      for (int c = 0; c < 4; c++) begin
        if (!cal_mem_known[4 * setting + c])
          fail($sformatf("bench: setting %0d selected before it was loaded", setting));
        cal_loading[c] = cal_mem[4 * setting + c];
      end
      cal_loading_setting = setting;
      if (cal_issue_slot < last_cal_commit + 500) begin
        count_cal_waits++;
        if (current_slot() < last_cal_commit + 512)
          fail("a CAL_SEL write within 512 cycles of a commit did not wait");
      end
    end
  endtask

  task automatic cal_commit_wait_body(input int limit);
    logic [31:0] status;
    logic [31:0] data;
    longint      slot;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_CAL_PENDING] && polls < limit);
    if (status[STATUS_CAL_PENDING])
      fail($sformatf("calibration load of setting %0d still pending after %0d polls", cal_loading_setting, polls));
    reg_read(REG_CAL_SLOT, data);
    slot = unwrap16(data[15:0], current_slot());
    if (slot < cal_issue_slot - 16 || slot > current_slot() + 16)
      fail($sformatf("CAL_SLOT %0d outside the load, issued at slot %0d and read at slot %0d", slot, cal_issue_slot, current_slot()));
    if (slot - last_cal_commit < 512)
      fail($sformatf("calibration commit at slot %0d only %0d slots after the last", slot, slot - last_cal_commit));
    if (cal_issue_slot < last_cal_commit + 512 && slot > last_cal_commit + 512 + CAL_LATENCY)
      fail($sformatf("calibration commit at slot %0d, %0d slots after the last, for a write that waited", slot, slot - last_cal_commit));
    reg_expect_body(REG_CAL_SEL, 32'h3F, 32'(cal_loading_setting), "CAL_SEL after its commit");
    cal_changes.push_back('{slot, cal_loading_setting, cal_loading});
    last_cal_commit = slot;
    cal_busy = 0;
  endtask

  task automatic cal_switch_body(input int setting);
    apb_result_t result;
    cal_write_body(setting, result);
    if (!result.done || result.error) begin
      fail($sformatf("CAL_SEL write of %0d: done %0d PSLVERR %0d", setting, result.done, result.error));
      cal_busy = 0;
      return;
    end
    cal_commit_wait_body(200);
  endtask

  // TRAFFIC CONTROL
  task automatic trigger_start(input int period, input int pick);
    trigger_period = period;
    trigger_pick = pick;
    trigger_burst_left = trigger_burst;
    trigger_next = smp_edge + 2;
    trigger_on = 1;
  endtask

  task automatic trigger_stop();
    trigger_on = 0;
    wait (directed.size() == 0);
    wait_smp(2);
  endtask

  task automatic smp_reset(input int cycles);
    smp_reset_request = cycles;
    wait (!rst_smp_n);
    wait (rst_smp_n);
    @(negedge clk_smp);
  endtask

  // Drops rst_smp_n at the caller's time rather than on a clk_smp falling edge. The release still comes on a
  // falling edge, the given number of them later.
  function automatic void smp_reset_now(input int cycles);
    if (!rst_smp_n || smp_reset_request > 0) begin
      fail("bench: rst_smp_n dropped while another reset is under way");
      return;
    end
    end_epoch();
    rst_smp_n = 1'b0;
    fall_edges = clk_smp ? -1 : 0;  // rising edges that sampled it low, by the next falling edge
    smp_reset_left = cycles;
    smp_fall_at = $realtime;
  endfunction

  task automatic sys_reset(input int cycles);
    sys_reset_request = cycles;
    wait (!rst_sys_n);
    wait (rst_sys_n);
    @(negedge clk_sys);
  endtask

  task automatic traffic_on_body(input int pipes);
    quiet_begin();
    ctrl_write_body(1, 1, 1, 2'(pipes));
    quiet_end();
  endtask

  // CHECKPOINTS
  function automatic string describe(input logic [63:0] data);
    return $sformatf("%016x (slope %0d no_bracket %0d setting %0d index %0d fraction %0d)",
                     data, data[63], data[62], data[61:56], data[55:8], data[7:0]);
  endfunction

  function automatic void order_place(input int index);
    int best;
    best = -1;
    foreach (order_chains[c])
      if (order_chains[c] < index && (best < 0 || order_chains[c] > order_chains[best]))
        best = c;
    if (best < 0)
      order_chains.push_back(index);
    else
      order_chains[best] = index;
    if (order_chains.size() > order_pipes)
      fail($sformatf("records leave in an order that %0d pipes cannot give (qualify %0d)", order_pipes, index));
  endfunction

  // Qualifies of one crossing give equal records, and some of them may be dropped or discarded. A record goes to the
  // oldest unmatched qualify of its value that the order of the pipes allows, and while fewer records than qualifies
  // are left, to one whose record must arrive.
  function automatic int order_pick(input int candidates [$], input int left);
    int fitting [$];
    foreach (candidates[k]) begin
      bit fits;
      fits = order_chains.size() < order_pipes;
      foreach (order_chains[c])
        if (order_chains[c] < candidates[k])
          fits = 1;
      if (fits)
        fitting.push_back(k);
    end
    if (fitting.size() == 0)
      return 0;
    if (left < candidates.size())
      foreach (fitting[f])
        if (qualifies[candidates[fitting[f]]].fate == FATE_DELIVER)
          return fitting[f];
    return fitting[0];
  endfunction

  function automatic bit fate_forbids(input int fate);
    return fate == FATE_LOST || fate == FATE_DROPPED || fate == FATE_DISCARDED;
  endfunction

  function automatic void match_records(input string where);
    int by_value [logic [63:0]][$];
    int left_by_value [logic [63:0]];
    if (level_busy || cal_busy)
      fail("bench: records matched while a slot register is unread");
    foreach (qualifies[i])
      if (qualifies[i].unsure)
        fail($sformatf("bench: records matched before the qualify of entry %0d was sorted", qualifies[i].entry));
    foreach (qualifies[i])
      if (!qualifies[i].stale && !qualifies[i].resolved && qualifies[i].epoch == epoch)
        resolve_qualify(i);
    foreach (qualifies[i])
      if (!qualifies[i].stale && qualifies[i].record < 0)
        by_value[qualifies[i].expected].push_back(i);
    foreach (records[r])
      if (records[r].qualify == -1)
        left_by_value[records[r].data]++;
    foreach (records[r]) begin
      if (records[r].qualify != -1)
        continue;
      if (by_value.exists(records[r].data) && by_value[records[r].data].size() > 0) begin
        int i;
        int k;
        k = order_pick(by_value[records[r].data], left_by_value[records[r].data]);
        left_by_value[records[r].data]--;
        i = by_value[records[r].data][k];
        by_value[records[r].data].delete(k);
        records[r].qualify = i;
        qualifies[i].record = r;
        order_place(i);
        if (fate_forbids(qualifies[i].fate))
          fail($sformatf("%s: record %s at %0.1f ns delivered although its crossing was %s", where, describe(records[r].data),
                         records[r].at, qualifies[i].fate == FATE_DROPPED ? "dropped" : qualifies[i].fate == FATE_LOST ? "lost to rst_smp_n" : "discarded"));
      end else begin
        bit twin;
        twin = 0;
        foreach (qualifies[i])
          if (!qualifies[i].stale && qualifies[i].expected == records[r].data)
            twin = 1;
        records[r].qualify = -2;
        fail($sformatf("%s: record %s at %0.1f ns %s", where, describe(records[r].data), records[r].at,
                       twin ? "repeats a record already delivered" : "matches no accepted qualify"));
        foreach (qualifies[i])
          if (!qualifies[i].stale && qualifies[i].record < 0 && qualifies[i].expected[55:8] == records[r].data[55:8])
            $display("        expected for that sample index: %s", describe(qualifies[i].expected));
      end
    end
    foreach (qualifies[i]) begin
      if (!qualifies[i].stale && qualifies[i].record < 0 && qualifies[i].fate == FATE_DELIVER) begin
        fail($sformatf("%s: no record for the qualify at %0.1f ns (slot %0d tag %0d lane %0d slope %0d), expected %s", where,
                       qualifies[i].at, qualifies[i].m, qualifies[i].tag, qualifies[i].lane, qualifies[i].slope, describe(qualifies[i].expected)));
        qualifies[i].fate = FATE_REPORTED;
      end
    end
  endfunction

  task automatic check_counters_body(input string where);
    int          stale;
    int          dropped;
    int          written;
    int          vanished;
    logic [31:0] drops;
    logic [31:0] count;
    stale = 0;
    dropped = 0;
    written = 0;
    vanished = 0;
    for (int i = 0; i < qualifies.size(); i++) begin
      bit gone;
      if (qualifies[i].epoch != epoch || qualifies[i].stale)
        continue;
      gone = qualifies[i].record < 0;
      if (i >= full_mark && (qualifies[i].fate == FATE_DROPPED || (qualifies[i].fate == FATE_MAY_DROP && gone)))
        dropped++;
      else if (i >= full_mark && qualifies[i].fate == FATE_MAY_VANISH && gone)
        vanished++;
      else if (i >= count_mark)
        written++;
    end
    for (int i = stale_mark; i < qualifies.size(); i++)
      if (qualifies[i].epoch == epoch && qualifies[i].stale)
        stale++;
    reg_expect_body(REG_QDROP_STALE, 32'hFFFF, 32'(stale), $sformatf("%s: QDROP_STALE", where));
    reg_read(REG_QDROP_FULL, drops);
    reg_read(REG_REC_COUNT, count);
    if (int'(drops[15:0]) < dropped || int'(drops[15:0]) > dropped + vanished)
      fail($sformatf("%s: QDROP_FULL reads %0d, expected %0d plus at most %0d around rst_sys_n", where, drops[15:0], dropped, vanished));
    if (16'(drops[15:0] + count[15:0]) != 16'(dropped + written + vanished))
      fail($sformatf("%s: QDROP_FULL %0d and REC_COUNT %0d, expected %0d qualifies accepted", where, drops[15:0], count[15:0],
                     dropped + written + vanished));
    vanished_as_drops = int'(drops[15:0]) - dropped;
  endtask

  task automatic drain_body(input string where);
    logic [31:0] status;
    int          polls;
    int          quiet_cycles;
    trigger_stop();
    ready_mode = READY_ON;
    polls = 0;
    do begin
      wait_smp(8);
      read_status(status);
      polls++;
    end while ((!status[STATUS_QUEUE_EMPTY] || status[5:4] != 2'b00) && polls < 200);
    if (!status[STATUS_QUEUE_EMPTY] || status[5:4] != 2'b00)
      fail($sformatf("%s: STATUS %08x, the queue and pipes do not empty", where, status));
    quiet_cycles = 0;
    for (int i = 0; i < 3000 && quiet_cycles < 40; i++) begin
      @(negedge clk_sys);
      quiet_cycles = rec_valid ? 0 : quiet_cycles + 1;
    end
    if (quiet_cycles < 40)
      fail($sformatf("%s: the record FIFO does not empty", where));
  endtask

  task automatic checkpoint_body(input string where);
    drain_body(where);
    check_candidates(smp_edge - 9, 0);
    match_records(where);
    check_counters_body(where);
  endtask

  task automatic clear_counters_body();
    reg_write(REG_QDROP_FULL, 32'd0);
    reg_write(REG_QDROP_STALE, 32'd0);
    reg_write(REG_REC_COUNT, 32'd0);
    stale_mark = qualifies.size();
    full_mark = qualifies.size();
    count_mark = qualifies.size();
  endtask

  function automatic void order_reset(input int pipes);
    order_chains.delete();
    order_pipes = pipes;
  endfunction

  // ARITHMETIC VECTORS
  task automatic check_vectors();
    int           file;
    int           count;
    int           wrong;
    logic [295:0] vector;
    file = $fopen("tests/cases/record_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/record_vectors.hex cannot be read");
      return;
    end
    count = 0;
    wrong = 0;
    while ($fscanf(file, "%h", vector) == 1) begin
      int          x [8];
      logic [63:0] words [4];
      timing_t     timing;
      for (int j = 0; j < 8; j++)
        x[j] = int'(vector[215 + 10 * j +: 10]);
      for (int c = 0; c < 4; c++)
        words[c] = {24'd0, vector[41 + 40 * c +: 40]};
      timing = time_window(x, int'(vector[214:212]), vector[211], int'(vector[210:201]), words);
      if (timing.y[3] != int'($signed(vector[40:25])) || timing.y[4] != int'($signed(vector[24:9]))
          || timing.bracket != vector[8] || timing.fraction != int'(vector[7:0]) || timing.overflow) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("vector %0d: model gives y3 %0d y4 %0d bracket %0d fraction %0d, file %0d %0d %0d %0d", count + 1,
                         timing.y[3], timing.y[4], timing.bracket, timing.fraction,
                         $signed(vector[40:25]), $signed(vector[24:9]), vector[8], vector[7:0]));
      end
      count++;
    end
    $fclose(file);
    if (count < 100)
      fail($sformatf("record_vectors.hex holds only %0d vectors", count));
    if (wrong > 0)
      fail($sformatf("%0d of %0d arithmetic vectors differ from the model", wrong, count));
    else
      note($sformatf("model agrees with %0d arithmetic vectors", count));
  endtask

  task automatic read_phase_table();
    int           file;
    int           count;
    logic [95:0]  line;
    file = $fopen("tests/cases/phase_table.hex", "r");
    if (file == 0) begin
      fail("tests/cases/phase_table.hex cannot be read");
      return;
    end
    count = 0;
    while (count < 256 && $fscanf(file, "%h", line) == 1) begin
      set_phase(count, line[47:0], line[95:48]);
      count++;
    end
    $fclose(file);
    if (count != 256)
      fail($sformatf("phase_table.hex holds %0d phases", count));
  endtask

  // BRING-UP
  task automatic bring_up_body(input int settings [$]);
    logic [63:0] words [4];
    wait_pclk(30);
    @(negedge pclk);
    presetn = 1'b1;
    wait (smp_released && rst_sys_n);
    wait_smp(8);
    reg_expect_body(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect_body(REG_ID | 12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");
    reg_expect_body(REG_CTRL, 32'h37, 32'h0, "CTRL after reset");
    reg_expect_body(REG_LEVEL, 32'h3FF, 32'd512, "LEVEL after reset");
    reg_expect_body(REG_HYST, 32'h3FF, 32'd8, "HYST after reset");
    reg_expect_body(REG_CAL_SEL, 32'h3F, 32'd0, "CAL_SEL after reset");
    reg_expect_body(REG_STATUS, 32'h131, 32'h100, "STATUS after reset");
    reg_expect_body(REG_QDROP_FULL, 32'hFFFF, 32'd0, "QDROP_FULL after reset");
    reg_expect_body(REG_QDROP_STALE, 32'hFFFF, 32'd0, "QDROP_STALE after reset");
    reg_expect_body(REG_REC_COUNT, 32'hFFFF, 32'd0, "REC_COUNT after reset");
    reg_expect_body(REG_REC_DISCARDS, 32'hFF, 32'd0, "REC_DISCARDS after reset");
    load_tables();
    foreach (settings[i]) begin
      mild_setting(words);
      load_setting_body(settings[i], words);
    end
    foreach (settings[i])
      check_cal_word_body(4 * settings[i] + test_range(0, 3));
    rec_rules_on = 1;
  endtask

  task automatic finish_run();
    checkpoint_body("end of run");
    if (rec_valid !== 1'b0)
      fail("rec_valid high with nothing left to deliver");
    note($sformatf("%0d qualifies, %0d records, %0d candidates, %0d unbracketed, %0d ineligible crossings, %0d later lanes chosen",
                   qualifies.size(), records.size(), count_candidates, count_no_bracket, count_ineligible, count_later_lane));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // SCENARIO STEPS
  function automatic int count_accepted(input int first);
    int count;
    count = 0;
    for (int i = first; i < qualifies.size(); i++)
      if (!qualifies[i].stale)
        count++;
    return count;
  endfunction

  function automatic void mark_recent(input int fate, input int cycles);
    foreach (qualifies[i])
      if (qualifies[i].at > $realtime - cycles * smp_period && qualifies[i].fate == FATE_DELIVER) begin
        qualifies[i].fate = fate;
        qualifies[i].episode = discard_episode;
      end
  endfunction

  function automatic int delivered_between(input realtime start, input realtime finish);
    int count;
    count = 0;
    foreach (records[r])
      if (records[r].at >= start && records[r].at < finish)
        count++;
    return count;
  endfunction

  task automatic sine_traffic(input real center, input real amplitude, input real wave, input int noise);
    wave_kind = WAVE_SINE;
    wave_center = center;
    wave_amplitude = amplitude;
    wave_period = wave;
    wave_noise = noise;
    valid_percent = 100;
  endtask

  task automatic expect_status_body(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS %08x, bit %0d should be %0d", what, status, bit_index, value));
  endtask

  // Fills the record FIFO and the dispatch queue from an idle block with rec_ready held low
  task automatic fill_and_hold_body(input int extra, input int fifo_fate, input int queue_fate);
    logic [31:0] drops_before;
    logic [31:0] count_before;
    logic [31:0] status;
    int          first;
    int          accepted;
    reg_read(REG_QDROP_FULL, drops_before);
    reg_read(REG_REC_COUNT, count_before);
    ready_mode = READY_OFF;
    first = qualifies.size();
    trigger_start(4, PICK_LATEST);
    while (count_accepted(first) < 20 + extra)
      wait_smp(1);
    trigger_stop();
    wait_smp(300);
    accepted = 0;
    for (int i = first; i < qualifies.size(); i++) begin
      if (qualifies[i].stale)
        continue;
      qualifies[i].fate = accepted < 16 ? fifo_fate : (accepted < 20 ? queue_fate : FATE_DROPPED);
      qualifies[i].episode = discard_episode;
      accepted++;
    end
    reg_expect_body(REG_QDROP_FULL, 32'hFFFF, drops_before + 32'(accepted - 20), "QDROP_FULL with the FIFO and queue full");
    reg_expect_body(REG_REC_COUNT, 32'hFFFF, count_before + 32'd16, "REC_COUNT with the FIFO full");
    read_status(status);
    if (status[STATUS_QUEUE_EMPTY] || status[5:4] != 2'b00)
      fail($sformatf("STATUS %08x with the FIFO and queue full", status));
  endtask

  task automatic check_discards_body(input string where, input int least);
    int          expected;
    logic [31:0] data;
    expected = -vanished_as_drops;
    foreach (qualifies[i])
      if (qualifies[i].episode == discard_episode && !qualifies[i].stale && qualifies[i].record < 0
          && (qualifies[i].fate == FATE_DISCARDED || qualifies[i].fate == FATE_MAY_DISCARD || qualifies[i].fate == FATE_MAY_VANISH))
        expected++;
    reg_read(REG_REC_DISCARDS, data);
    if (expected < 0 || data[7:0] != 8'(expected))
      fail($sformatf("%s: REC_DISCARDS %0d, but %0d records were neither delivered nor dropped", where, data[7:0], expected));
    if (expected < least)
      fail($sformatf("%s: only %0d records discarded, at least %0d were in the FIFO", where, expected, least));
    if (release_low_cycles >= 0 && release_low_cycles < expected)
      fail($sformatf("%s: rec_valid rose %0d cycles after release with %0d records to discard", where, release_low_cycles, expected));
    note($sformatf("%s: %0d records discarded, rec_valid low %0d cycles after release", where, expected, release_low_cycles));
    clear_counters_body();
  endtask

  task automatic presetn_pulse(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(cycles);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  function automatic real clocks_per_record(input realtime start, input realtime finish);
    int count;
    count = delivered_between(start, finish);
    if (count == 0)
      return 1.0e9;
    return (finish - start) / smp_period / real'(count);
  endfunction

  // COMMAND PROCESS
  // The simulator copies a task into each of its callers, so the long steps run in this one process and the scenarios only post requests.
  localparam int COMMAND_CHECKPOINT = 0;
  localparam int COMMAND_BRING_UP = 1;
  localparam int COMMAND_LEVEL_WRITE = 2;
  localparam int COMMAND_LEVEL_SET = 3;
  localparam int COMMAND_CAL_WRITE = 4;
  localparam int COMMAND_CAL_COMMIT_WAIT = 5;
  localparam int COMMAND_CAL_SWITCH = 6;
  localparam int COMMAND_CTRL_WRITE = 7;
  localparam int COMMAND_HYST_WRITE = 8;
  localparam int COMMAND_FILL_AND_HOLD = 9;
  localparam int COMMAND_CHECK_DISCARDS = 10;
  localparam int COMMAND_CHECK_TABLE_WORD = 11;
  localparam int COMMAND_CHECK_CAL_WORD = 12;
  localparam int COMMAND_REG_EXPECT = 13;
  localparam int COMMAND_REG_REFUSED = 14;
  localparam int COMMAND_EXPECT_STATUS = 15;
  localparam int COMMAND_DRAIN = 16;
  localparam int COMMAND_LOAD_SETTING = 17;
  localparam int COMMAND_TRAFFIC_ON = 18;
  localparam int COMMAND_CHECK_COUNTERS = 19;
  localparam int COMMAND_CLEAR_COUNTERS = 20;

  bit               command_pending = 0;
  int               command_code = 0;
  longint           command_a = 0;
  longint           command_b = 0;
  longint           command_c = 0;
  longint           command_d = 0;
  string            command_text = "";
  int               command_settings [$];
  logic [63:0]      command_words [4];
  apb_result_t      command_result;

  initial begin
    forever begin
      wait (command_pending);
      case (command_code)
        COMMAND_CHECKPOINT: checkpoint_body(command_text);
        COMMAND_BRING_UP: bring_up_body(command_settings);
        COMMAND_LEVEL_WRITE: level_write_body(command_a, command_result);
        COMMAND_LEVEL_SET: level_set_body(command_a);
        COMMAND_CAL_WRITE: cal_write_body(command_a, command_result);
        COMMAND_CAL_COMMIT_WAIT: cal_commit_wait_body(command_a);
        COMMAND_CAL_SWITCH: cal_switch_body(command_a);
        COMMAND_CTRL_WRITE: ctrl_write_body(command_a, command_b, command_c, command_d);
        COMMAND_HYST_WRITE: hyst_write_body(command_a);
        COMMAND_FILL_AND_HOLD: fill_and_hold_body(command_a, command_b, command_c);
        COMMAND_CHECK_DISCARDS: check_discards_body(command_text, command_a);
        COMMAND_CHECK_TABLE_WORD: check_table_word_body(command_a, command_b);
        COMMAND_CHECK_CAL_WORD: check_cal_word_body(command_a);
        COMMAND_REG_EXPECT: reg_expect_body(command_a, command_b, command_c, command_text);
        COMMAND_REG_REFUSED: reg_refused_body(command_a, command_b, command_c, command_text);
        COMMAND_EXPECT_STATUS: expect_status_body(command_a, command_b, command_text);
        COMMAND_DRAIN: drain_body(command_text);
        COMMAND_LOAD_SETTING: load_setting_body(command_a, command_words);
        COMMAND_TRAFFIC_ON: traffic_on_body(command_a);
        COMMAND_CHECK_COUNTERS: check_counters_body(command_text);
        COMMAND_CLEAR_COUNTERS: clear_counters_body();
        default: fail("bench: unknown command");
      endcase
      command_pending = 0;
    end
  end

  task automatic post(input int code);
    if (command_pending)
      fail("bench: a command posted while another runs");
    command_code = code;
    command_pending = 1;
    wait (!command_pending);
  endtask

  task automatic checkpoint(input string where);
    command_text = where;
    post(COMMAND_CHECKPOINT);
  endtask

  task automatic bring_up(input int settings [$]);
    command_settings = settings;
    post(COMMAND_BRING_UP);
  endtask

  task automatic level_write(input int value, output apb_result_t result);
    command_a = value;
    post(COMMAND_LEVEL_WRITE);
    result = command_result;
  endtask

  task automatic level_set(input int value);
    command_a = value;
    post(COMMAND_LEVEL_SET);
  endtask

  task automatic cal_write(input int setting, output apb_result_t result);
    command_a = setting;
    post(COMMAND_CAL_WRITE);
    result = command_result;
  endtask

  task automatic cal_commit_wait(input int limit);
    command_a = limit;
    post(COMMAND_CAL_COMMIT_WAIT);
  endtask

  task automatic cal_switch(input int setting);
    command_a = setting;
    post(COMMAND_CAL_SWITCH);
  endtask

  task automatic ctrl_write(input bit run, input bit rise_en, input bit fall_en, input bit [1:0] pipes);
    command_a = run;
    command_b = rise_en;
    command_c = fall_en;
    command_d = pipes;
    post(COMMAND_CTRL_WRITE);
  endtask

  task automatic hyst_write(input int value);
    command_a = value;
    post(COMMAND_HYST_WRITE);
  endtask

  task automatic fill_and_hold(input int extra, input int fifo_fate, input int queue_fate);
    command_a = extra;
    command_b = fifo_fate;
    command_c = queue_fate;
    post(COMMAND_FILL_AND_HOLD);
  endtask

  task automatic check_discards(input string where, input int least);
    command_text = where;
    command_a = least;
    post(COMMAND_CHECK_DISCARDS);
  endtask

  task automatic check_table_word(input int target, input int phase);
    command_a = target;
    command_b = phase;
    post(COMMAND_CHECK_TABLE_WORD);
  endtask

  task automatic check_cal_word(input int address);
    command_a = address;
    post(COMMAND_CHECK_CAL_WORD);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    command_a = address;
    command_b = mask;
    command_c = value;
    command_text = name;
    post(COMMAND_REG_EXPECT);
  endtask

  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string why);
    command_a = write;
    command_b = address;
    command_c = data;
    command_text = why;
    post(COMMAND_REG_REFUSED);
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string what);
    command_a = bit_index;
    command_b = value;
    command_text = what;
    post(COMMAND_EXPECT_STATUS);
  endtask

  task automatic drain(input string where);
    command_text = where;
    post(COMMAND_DRAIN);
  endtask

  task automatic load_setting(input int setting, input logic [63:0] words [4]);
    command_a = setting;
    command_words = words;
    post(COMMAND_LOAD_SETTING);
  endtask

  task automatic traffic_on(input int pipes);
    command_a = pipes;
    post(COMMAND_TRAFFIC_ON);
  endtask

  task automatic check_counters(input string where);
    command_text = where;
    post(COMMAND_CHECK_COUNTERS);
  endtask

  task automatic clear_counters();
    post(COMMAND_CLEAR_COUNTERS);
  endtask

  // WATCHDOG
  initial begin
    realtime limit;
    limit = 2.5e6;
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // TESTS
  // WORKLOAD
  task automatic test_workload();
    int      settings [$];
    realtime start;
    realtime finish;
    real     figure;
    settings = {5};
    bring_up(settings);
    sine_traffic(500.0, 330.0, 21.37, 3);
    quiet_begin();
    level_set(500);
    hyst_write(10);
    ctrl_write(1, 1, 1, 2'b11);
    cal_switch(5);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    quiet_end();
    wait_smp(100);
    $display("FIGURE traffic_start_ns %0.0f", $realtime);
    trigger_start(4, PICK_LATEST);
    wait_smp(400);
    start = $realtime;
    wait_smp(8000);
    finish = $realtime;
    trigger_stop();
    figure = clocks_per_record(start, finish);
    $display("FIGURE clocks_per_record %0.2f", figure);
    if (figure > 4.02)
      fail($sformatf("%0.3f clk_smp clocks per record under one qualify every four clocks", figure));
    checkpoint("workload");
    $display("FIGURE traffic_end_ns %0.0f", $realtime);
  endtask

  // CLK_SMP RESET
  task automatic test_reset_smp();
    int          settings [$];
    apb_result_t result;
    settings = {3};
    bring_up(settings);
    sine_traffic(512.0, 300.0, 23.9, 3);
    traffic_on(3);
    cal_switch(3);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    trigger_start(4, PICK_LATEST);
    wait_smp(1200);

    // In traffic with the FIFO nearly empty
    reset_qualify_armed = 1;
    reset_qualify_tag = modulo(current_slot() - 30, 512);
    fork
      smp_reset(12);
      begin
        wait (!rst_smp_n);
        wait (rst_smp_n);
        apb_transfer(1, REG_MEM_WDATA_LO, 32'h1357_9BDF, result);
        if (!result.done)
          fail("APB write in the first cycle after rst_smp_n never ended");
        else if (!result.error)
          reg_expect(REG_MEM_WDATA_LO, 32'hFFFF_FFFF, 32'h1357_9BDF, "MEM_WDATA_LO written just after rst_smp_n");
        note($sformatf("write in the first pclk cycle after rst_smp_n: PSLVERR %0d after %0d cycles", result.error, result.waits));
        wdata_known = 0;
      end
    join
    if (reset_qualify_armed || directed.size() > 0)
      fail("bench: the qualify for slot 0 was not driven");
    wait_smp(20);
    if (qualifies[qualifies.size() - 1].m != 0 || !qualifies[qualifies.size() - 1].stale)
      fail("bench: the first qualify after rst_smp_n was not the stale one");
    reg_expect(REG_QDROP_STALE, 32'hFFFF, 32'd1, "QDROP_STALE after a qualify in slot 0");
    reg_expect(REG_CTRL, 32'h37, 32'h0, "CTRL after rst_smp_n");
    reg_expect(REG_LEVEL, 32'h3FF, 32'd512, "LEVEL after rst_smp_n");
    reg_expect(REG_HYST, 32'h3FF, 32'd8, "HYST after rst_smp_n");
    reg_expect(REG_CAL_SEL, 32'h3F, 32'd0, "CAL_SEL after rst_smp_n");
    reg_expect(REG_REC_COUNT, 32'hFFFF, 32'd0, "REC_COUNT after rst_smp_n");
    traffic_on(3);
    trigger_start(4, PICK_LATEST);
    wait_smp(1000);
    checkpoint("after rst_smp_n in traffic");

    // With the FIFO full
    cal_switch(3);
    fill_and_hold(6, FATE_DELIVER, FATE_LOST);
    smp_reset(12);
    wait_smp(40);
    ready_mode = READY_ON;
    wait_smp(200);
    reg_expect(REG_QDROP_FULL, 32'hFFFF, 32'd0, "QDROP_FULL after rst_smp_n");
    traffic_on(3);
    trigger_start(4, PICK_LATEST);
    wait_smp(800);
    checkpoint("after rst_smp_n with the FIFO full");

    // Resets at several phases of the pipes' work
    for (int i = 0; i < 5; i++) begin
      traffic_on(3);
      trigger_start(3, PICK_LATEST);
      wait_smp(150 + 7 * i);
      smp_reset(8 + i);
    end
    traffic_on(3);
    trigger_start(4, PICK_LATEST);
    wait_smp(400);
    checkpoint("after resets in saturated traffic");
  endtask

  // CLK_SYS RESET
  task automatic test_reset_sys();
    int settings [$];
    settings = {2};
    bring_up(settings);
    sine_traffic(512.0, 280.0, 18.6, 3);
    traffic_on(3);
    cal_switch(2);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    trigger_start(4, PICK_LATEST);
    wait_smp(1000);

    // In traffic
    discard_episode++;
    mark_recent(FATE_MAY_VANISH, 200);
    fate_now = FATE_MAY_VANISH;
    ready_mode = READY_ON;
    sys_reset(24);
    wait_smp(150);
    fate_now = FATE_DELIVER;
    wait_smp(650);
    checkpoint("rst_sys_n in traffic");
    check_discards("rst_sys_n in traffic", 0);

    // With the FIFO full
    discard_episode++;
    fill_and_hold(4, FATE_DISCARDED, FATE_DELIVER);
    ready_mode = READY_ON;
    sys_reset(24);
    wait_sys(300);
    if (release_low_cycles < 0)
      fail("no record offered after rst_sys_n although four were queued");
    else if (release_low_cycles > 16 + 120)
      fail($sformatf("first record after rst_sys_n offered only after %0d cycles", release_low_cycles));
    checkpoint("rst_sys_n with the FIFO full");
    check_discards("rst_sys_n with the FIFO full", 16);

    // Traffic again
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    trigger_start(4, PICK_LATEST);
    wait_smp(800);
    discard_episode++;
    mark_recent(FATE_MAY_VANISH, 200);
    fate_now = FATE_MAY_VANISH;
    sys_reset(10);
    wait_smp(150);
    fate_now = FATE_DELIVER;
    wait_smp(450);
    checkpoint("second rst_sys_n");
    check_discards("second rst_sys_n", 0);
  endtask

  // TEST MODE
  bit      scan_watch = 0;
  int      scan_mem_words = 0;
  realtime scan_rise_at = 0.0;

  always @(posedge scan_clk)
    scan_rise_at = $realtime;

  // A change on the rising edge itself may be seen before the edge time is taken, a whole period after the last one.
  always @(pready or pslverr or prdata)
    if (scan_watch && $realtime - scan_rise_at > 10.0 && $realtime - scan_rise_at < 39.9)
      fail($sformatf("APB response changed %0.1f ns after a rising edge of scan_clk in test mode", $realtime - scan_rise_at));

  // The master drives 5 ns after a rising edge of scan_clk and samples 5 ns before one.
  task automatic scan_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output apb_result_t result);
    result = '{0, 0, 0, 32'd0, 0, 0.0, 0.0};
    @(posedge scan_clk);
    #5.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    result.start = $realtime;
    @(posedge scan_clk);
    #5.0;
    penable = 1'b1;
    forever begin
      @(negedge scan_clk);
      #15.0;
      if (!presetn) begin
        result.abandoned = 1;
        break;
      end
      result.waits++;
      if (pready === 1'b1) begin
        result.done = 1;
        result.error = pslverr === 1'b1;
        result.data = prdata;
        break;
      end
      if (result.waits >= 200) begin
        fail($sformatf("APB transfer to %03x in test mode still waiting after 200 cycles", address));
        break;
      end
    end
    @(posedge scan_clk);
    #5.0;
    psel = 1'b0;
    penable = 1'b0;
    if (result.done && result.waits < 2)
      fail($sformatf("APB transfer to %03x in test mode ended after %0d access cycle", address, result.waits));
  endtask

  task automatic scan_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    apb_result_t result;
    scan_transfer(0, address, 32'd0, result);
    if (!result.done || result.error || (result.data & mask) !== (value & mask))
      fail($sformatf("%s in test mode: done %0d PSLVERR %0d data %08x, expected %08x", name, result.done, result.error,
                     result.data, value & mask));
  endtask

  task automatic scan_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    scan_transfer(1, address, data, result);
    if (!result.done || result.error)
      fail($sformatf("write of %08x to %03x in test mode: done %0d PSLVERR %0d", data, address, result.done, result.error));
  endtask

  // MEM_CMD CUT IN TEST MODE
  // presetn acts on the bridge at once in test mode, so a cut one to three scan_clk edges after the request rises
  // drops the access while its table access still runs. The SRAM enables are held off, so no table word changes.
  task automatic scan_mem_cuts(input int attempts);
    apb_result_t result;
    apb_result_t reply;
    int          word;
    int          started;
    int          cancelled;
    bit          advanced;
    scan_write(REG_MEM_ADDR, {21'd0, 3'd3, 8'd0});
    word = 0;
    started = 0;
    cancelled = 0;
    for (int delay = 0; delay < attempts; delay++) begin
      repeat (12) @(posedge scan_clk);
      fork
        scan_transfer(1, REG_MEM_CMD, 32'd1, result);
        begin
          wait (psel);
          repeat (delay + 1) @(posedge scan_clk);
          #5.0;
          presetn = 1'b0;
          repeat (8) @(posedge scan_clk);
          #5.0;
          presetn = 1'b1;
        end
      join
      repeat (4) @(posedge scan_clk);

      scan_transfer(0, REG_MEM_ADDR, 32'd0, reply);
      advanced = reply.data[10:0] == {3'd3, 8'(word + 1)};
      if (!reply.done || reply.error || (!advanced && reply.data[10:0] != {3'd3, 8'(word)}))
        fail($sformatf("MEM_ADDR after a MEM_CMD cut %0d scan_clk edges in: done %0d PSLVERR %0d data %03x, expected %03x or %03x",
                       delay + 1, reply.done, reply.error, reply.data[10:0], {3'd3, 8'(word)}, {3'd3, 8'(word + 1)}));
      if (result.done && (result.error || !advanced))
        fail($sformatf("MEM_CMD in test mode that ended before presetn: PSLVERR %0d, MEM_ADDR %03x", result.error, reply.data[10:0]));
      if (advanced) begin
        word++;
        if (result.abandoned)
          started++;
      end else begin
        cancelled++;
      end
    end
    if (started == 0 || cancelled == 0)
      fail($sformatf("MEM_CMD cuts in test mode: %0d after the access started, %0d before, both expected", started, cancelled));
    note($sformatf("MEM_CMD cuts in test mode: %0d after the access started, %0d before", started, cancelled));

    // The memory port answers again after the cuts
    scan_write(REG_MEM_CMD, 32'd1);
    scan_expect(REG_MEM_ADDR, 32'h7FF, {21'd0, 3'd3, 8'(word + 1)}, "MEM_ADDR after a MEM_CMD following the cuts");
    scan_mem_words = word + 1;
  endtask

  // All three resets are asserted together around each change of test_mode, so that no domain sees its clock switch.
  task automatic scan_reset_all(input bit mode);
    apb_active = 1;
    @(negedge pclk);
    presetn = 1'b0;
    smp_reset_request = 400;
    sys_reset_request = 300;
    wait (!rst_smp_n && !rst_sys_n);
    wait_sys(24);
    test_mode = mode;
    wait (rst_smp_n && rst_sys_n);
    wait_pclk(2);
    @(negedge pclk);
    presetn = 1'b1;
    if (!mode)
      apb_active = 0;
    wait_pclk(12);
  endtask

  task automatic scan_session();
    apb_result_t result;
    trigger_stop();
    scan_reset_all(1);
    scan_watch = 1;
    scan_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    scan_write(REG_HYST, 32'h155);
    scan_expect(REG_HYST, 32'h3FF, 32'h155, "HYST");
    scan_write(REG_LEVEL, 32'd600);
    scan_expect(REG_LEVEL, 32'h3FF, 32'd600, "LEVEL");
    scan_transfer(0, 12'h048, 32'd0, result);
    if (!result.done || !result.error)
      fail($sformatf("read of an unmapped address in test mode: done %0d PSLVERR %0d", result.done, result.error));
    scan_watch = 0;
    scan_mem_cuts(5);
    note("register access in test mode checked");
    scan_reset_all(0);
    reg_expect(REG_HYST, 32'h3FF, 32'd8, "HYST after leaving test mode");
    reg_expect(REG_LEVEL, 32'h3FF, 32'd512, "LEVEL after leaving test mode");
    for (int phase = 0; phase < scan_mem_words; phase++)
      check_table_word(3, phase);
  endtask

  // MEM_CMD CUT BY PRESETN
  // Each MEM_CMD follows another transfer at once, so its request rises only when the bridge has turned idle, a few
  // pclk edges into the transfer. The cut moves one pclk cycle per attempt, so early ones cancel the request and
  // later ones find its table write started. Phase 0 of pipe 1 table 0 takes the words, since the bisection never
  // reads it.
  task automatic mem_cmd_cuts(input int attempts);
    apb_result_t result;
    logic [47:0] held;
    logic [47:0] word;
    logic [63:0] read_back;
    logic [31:0] address;
    bit          advanced;
    int          started;
    int          cancelled;
    held = table_word(0, 0);
    started = 0;
    cancelled = 0;
    for (int delay = 0; delay < attempts; delay++) begin
      word = {16'hC000 | 16'(delay), next_random(test_state)};
      mem_point(3, 0);
      reg_write(REG_MEM_WDATA_LO, word[31:0]);
      fork
        begin
          reg_write(REG_MEM_WDATA_HI, {16'd0, word[47:32]});
          apb_transfer(1, REG_MEM_CMD, 32'd1, result);
        end
        begin
          wait (psel && !penable && paddr == REG_MEM_CMD);
          wait_pclk(delay);
          presetn_pulse(8);
        end
      join
      wdata_known = 0;

      reg_read(REG_MEM_ADDR, address);
      advanced = address[10:0] == {3'd3, 8'd1};
      if (!advanced && address[10:0] != {3'd3, 8'd0})
        fail($sformatf("MEM_ADDR %03x after a MEM_CMD cut by presetn, expected 300 or 301", address[10:0]));
      if (result.done && (result.error || !advanced))
        fail($sformatf("MEM_CMD that ended before presetn: PSLVERR %0d, MEM_ADDR %03x", result.error, address[10:0]));
      mem_point(3, 0);
      mem_get(read_back);
      if (read_back !== {16'd0, advanced ? word : held})
        fail($sformatf("table word %012x after a MEM_CMD cut %0d pclk cycles in, expected %012x with MEM_ADDR %03x",
                       read_back, delay, advanced ? word : held, address[10:0]));
      if (advanced)
        held = word;
      if (advanced && result.abandoned)
        started++;
      if (!advanced)
        cancelled++;
    end
    if (started == 0 || cancelled == 0)
      fail($sformatf("MEM_CMD cuts by presetn: %0d after the table write started, %0d before, both expected", started, cancelled));
    note($sformatf("MEM_CMD cuts by presetn: %0d after the table write started, %0d before", started, cancelled));

    word = table_word(0, 0);
    mem_point(3, 0);
    mem_put(word[31:0], table_high(3, word));
    check_table_word(3, 0);
  endtask

  // ID TRANSFERS CUT BY RST_SMP_N
  localparam int  CUT_POINTS = 69;   // falls from the setup edge to 170 ns after it, past the end of the transfer
  localparam real CUT_STEP   = 2.5;
  localparam int  CUT_CYCLES = 10;   // clk_smp cycles with rst_smp_n low
  localparam int  CUT_LIMIT  = 12;   // access cycles

  task automatic id_transfer_cuts();
    apb_result_t result;
    realtime     offset;
    string       kind;
    string       what;
    int          refused;
    realtime     first_refused;
    realtime     last_refused;
    int          longest;
    for (int write = 0; write < 2; write++) begin
      if (write)
        kind = "write";
      else
        kind = "read";
      refused = 0;
      first_refused = -1.0;
      last_refused = -1.0;
      longest = 0;
      for (int point = 0; point < CUT_POINTS; point++) begin
        offset = point * CUT_STEP;
        fork
          apb_transfer(write, REG_ID, next_random(test_state), result, CUT_LIMIT);
          begin
            @(posedge pclk iff (psel === 1'b1 && penable === 1'b0));
            #(offset);
            smp_reset_now(CUT_CYCLES);
          end
        join

        // Outcome
        what = $sformatf("ID %s with rst_smp_n falling %0.1f ns after its setup edge", kind, offset);
        if (!result.done)
          fail($sformatf("%s did not end", what));
        else if (write && !result.error)
          fail($sformatf("%s ended without PSLVERR after %0d access cycles", what, result.waits));
        else if (!write && !result.error && result.data !== ID_VALUE)
          fail($sformatf("%s returned %08x without PSLVERR after %0d access cycles, expected %08x", what, result.data,
                         result.waits, ID_VALUE));
        if (result.done && result.error) begin
          refused++;
          if (first_refused < 0.0)
            first_refused = offset;
          last_refused = offset;
        end
        if (result.waits > longest)
          longest = result.waits;

        // Out of reset and idle
        wait (rst_smp_n);
        wait_smp(8);
        wait_pclk(4);
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("ID after an %s", what));
      end

      note($sformatf("ID %ss cut by rst_smp_n: %0d of %0d ended with PSLVERR, falls %0.1f to %0.1f ns after the setup edge, %0d access cycles at most",
                     kind, refused, CUT_POINTS, first_refused, last_refused, longest));
      if (!write && (refused == 0 || refused == CUT_POINTS))
        fail($sformatf("ID reads cut by rst_smp_n: %0d of %0d ended with PSLVERR, both outcomes expected", refused, CUT_POINTS));
    end
  endtask

  // APB RESET
  task automatic test_reset_apb();
    int          settings [$];
    apb_result_t result;
    apb_result_t waiting;
    logic [31:0] data;
    logic [31:0] slot_before;
    settings = {4};
    bring_up(settings);
    mem_cmd_cuts(6);
    sine_traffic(520.0, 300.0, 20.3, 3);
    traffic_on(3);
    cal_switch(4);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    trigger_start(4, PICK_RANDOM);
    wait_smp(500);

    // Idle bus
    presetn_pulse(8);
    wait_smp(300);
    reg_expect(REG_CTRL, 32'h37, 32'h37, "CTRL after presetn");

    // Executing write
    quiet_begin();
    fork
      apb_transfer(1, REG_HYST, 32'd33, result);
      begin
        wait (psel && penable);
        wait_pclk(1);
        presetn_pulse(8);
      end
    join
    if (!result.abandoned)
      fail("the HYST write was not cut by presetn");
    wait_pclk(4);
    reg_read(REG_HYST, data);
    if (data[9:0] != 10'd8 && data[9:0] != 10'd33)
      fail($sformatf("HYST reads %0d after presetn cut its write of 33", data[9:0]));
    mode_now.slot = current_slot() + 1;
    mode_now.hyst = int'(data[9:0]);
    mode_changes.push_back(mode_now);
    note($sformatf("HYST write cut by presetn left %0d", data[9:0]));
    quiet_end();
    wait_smp(200);

    // Waiting LEVEL write
    level_set(480);
    reg_read(REG_LEVEL_SLOT, slot_before);
    level_busy = 1;
    level_lock = current_slot() - 16;
    fork
      apb_transfer(1, REG_LEVEL, 32'd545, waiting);
      begin
        wait_pclk(20);
        presetn_pulse(8);
      end
    join
    level_busy = 0;
    if (!waiting.abandoned)
      fail("the waiting LEVEL write was not cut by presetn");
    reg_expect(REG_LEVEL, 32'h3FF, 32'd480, "LEVEL after presetn cut a waiting write");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after presetn cut a waiting LEVEL write");
    wait_smp(650);
    reg_expect(REG_LEVEL, 32'h3FF, 32'd480, "LEVEL 512 cycles after presetn cut a waiting write");
    reg_expect(REG_LEVEL_SLOT, 32'hFFFF, slot_before, "LEVEL_SLOT after presetn cut a waiting write");
    level_set(530);
    checkpoint("presetn");

    // Transfers around rst_smp_n
    trigger_start(4, PICK_RANDOM);
    level_set(505);
    fork
      apb_transfer(1, REG_LEVEL, 32'd515, waiting);
      begin
        wait_pclk(12);
        smp_reset_request = 90;
        wait (!rst_smp_n);
        wait_pclk(6);
        apb_transfer(0, REG_ID, 32'd0, result);
        if (!result.done || !result.error)
          fail($sformatf("read during rst_smp_n: done %0d PSLVERR %0d", result.done, result.error));
        else if (result.waits > 3)
          fail($sformatf("read during rst_smp_n took %0d access cycles", result.waits));
      end
    join
    if (!waiting.done || !waiting.error)
      fail($sformatf("LEVEL write waiting at rst_smp_n: done %0d PSLVERR %0d", waiting.done, waiting.error));
    else if (waiting.finish - smp_fall_at > 20 * 20.0)
      fail($sformatf("LEVEL write waiting at rst_smp_n ended %0.1f ns after the reset", waiting.finish - smp_fall_at));
    wait (rst_smp_n);
    apb_transfer(1, REG_HYST, 32'd21, result);
    if (!result.done)
      fail("HYST write in the first cycle after rst_smp_n never ended");
    reg_read(REG_HYST, data);
    if (data[9:0] != (result.error ? 10'd8 : 10'd21))
      fail($sformatf("HYST reads %0d after a write that ended with PSLVERR %0d", data[9:0], result.error));
    note($sformatf("write in the first pclk cycle after rst_smp_n: PSLVERR %0d after %0d cycles", result.error, result.waits));
    mode_now.hyst = int'(data[9:0]);
    mode_now.slot = current_slot() + 1;
    mode_changes.push_back(mode_now);
    reg_expect(REG_LEVEL, 32'h3FF, 32'd512, "LEVEL after rst_smp_n");

    // ID transfers cut by rst_smp_n
    id_transfer_cuts();
    reg_expect(REG_HYST, 32'h3FF, 32'd8, "HYST after the ID transfer cuts");
    traffic_on(3);
    trigger_start(4, PICK_LATEST);
    wait_smp(800);
    checkpoint("after rst_smp_n with transfers");
    scan_session();
  endtask

  // LEVEL
  task automatic test_level();
    int          settings [$];
    apb_result_t result;
    settings = {1};
    bring_up(settings);
    sine_traffic(512.0, 260.0, 19.7, 3);
    traffic_on(3);
    cal_switch(1);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    trigger_max_age = 420;
    trigger_start(4, PICK_RANDOM);
    wait_smp(300);
    for (int i = 0; i < 8; i++) begin
      wait_smp(test_range(40, 700));
      level_set(test_range(440, 590));
      expect_status(STATUS_LEVEL_RECENT, 1, "just after a LEVEL change");
    end

    // Same value, then a write that must wait
    level_set(level_now);
    level_set(level_now == 500 ? 520 : 500);

    // A waiting write while smp_valid is low
    quiet_begin();
    level_set(470);
    level_set(555);
    quiet_end();
    wait_smp(600);
    expect_status(STATUS_LEVEL_RECENT, 0, "600 cycles after a LEVEL change");
    level_set(505);
    trigger_pick = PICK_BEFORE;
    trigger_before = last_level_change;
    wait_smp(300);
    trigger_pick = PICK_RANDOM;
    wait_smp(500);
    if (count_level_waits < 3)
      fail($sformatf("only %0d LEVEL writes waited", count_level_waits));
    checkpoint("level changes");
  endtask

  // CALIBRATION
  task automatic test_cal();
    int          settings [$];
    apb_result_t result;
    logic [31:0] status;
    logic [63:0] words [4];
    longint      commit;
    int          first;
    int          accepted;
    settings = {1, 2, 3, 4, 5, 7};
    bring_up(settings);
    sine_traffic(512.0, 280.0, 22.7, 3);
    traffic_on(3);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    trigger_max_age = 450;
    trigger_start(4, PICK_RANDOM);
    wait_smp(400);
    cal_switch(1);
    expect_status(STATUS_CAL_RECENT, 1, "just after a commit");

    // Crossings sampled under the old setting, qualified after the switch
    trigger_pick = PICK_BEFORE;
    trigger_before = last_cal_commit;
    wait_smp(120);
    trigger_pick = PICK_RANDOM;
    cal_switch(2);
    trigger_pick = PICK_BEFORE;
    trigger_before = last_cal_commit;
    wait_smp(120);
    trigger_pick = PICK_RANDOM;
    wait_smp(600);
    expect_status(STATUS_CAL_RECENT, 0, "600 cycles after a commit");

    // Register access to the memory while the loader reads it
    for (int c = 0; c < 4; c++)
      words[c] = cal_word(test_range(16'h3E00, 16'h4200), test_range(-30, 30), test_range(-40, 40), 24'h5A5A5A);
    mem_point(TARGET_CAL, 4 * 7);
    reg_write(REG_MEM_WDATA_LO, words[0][31:0]);
    reg_write(REG_MEM_WDATA_HI, words[0][63:32]);
    wdata_known = 0;
    cal_write(3, result);
    if (!result.done || result.error)
      fail("CAL_SEL write of 3 refused");
    reg_write(REG_MEM_CMD, 32'd1);
    cal_mem[4 * 7] = words[0];
    mem_point(TARGET_CAL, 4 * 3 + 2);
    reg_write(REG_MEM_CMD, 32'd0);
    cal_commit_wait(200);
    check_cal_word(4 * 7);
    check_cal_word(4 * 3 + 2);
    check_cal_word(4 * 3);

    // A commit held by a queued crossing that needs the setting it replaces
    wait_smp(560);
    trigger_stop();
    drain("before the held commit");
    ready_mode = READY_OFF;
    first = qualifies.size();
    trigger_start(4, PICK_LATEST);
    while (count_accepted(first) < 16)
      wait_smp(1);
    trigger_stop();
    cal_switch(5);
    commit = last_cal_commit;
    trigger_before = commit;
    trigger_start(4, PICK_BEFORE);
    for (int i = 0; i < 400 && count_accepted(first) < 20; i++)
      wait_smp(1);
    trigger_stop();
    accepted = 0;
    for (int i = first; i < qualifies.size(); i++)
      if (!qualifies[i].stale) begin
        if (accepted >= 16 && qualifies[i].slot >= commit)
          fail("bench: a queued crossing is not older than the last commit");
        accepted++;
      end
    if (accepted != 20)
      fail($sformatf("bench: %0d crossings accepted for the held commit", accepted));
    while (current_slot() < commit + 530)
      wait_smp(8);
    cal_write(4, result);
    if (!result.done || result.error)
      fail("CAL_SEL write of 4 refused");
    wait_smp(40);
    expect_status(STATUS_CAL_PENDING, 1, "with a queued crossing of the replaced setting");
    cal_write(1, result);
    if (!result.done || !result.error)
      fail("CAL_SEL write during a pending commit ended without PSLVERR");
    cal_loading_setting = 4;
    for (int c = 0; c < 4; c++)
      cal_loading[c] = cal_mem[16 + c];
    cal_issue_slot = current_slot();
    expect_status(STATUS_CAL_PENDING, 1, "after a refused CAL_SEL");
    ready_mode = READY_ON;
    cal_commit_wait(200);
    trigger_start(4, PICK_RANDOM);
    wait_smp(400);
    if (count_cal_waits < 1)
      fail("no CAL_SEL write waited");
    checkpoint("calibration changes");
  endtask

  // BRACKET
  task automatic test_bracket();
    int          settings [$];
    logic [63:0] words [4];
    settings = {};
    bring_up(settings);
    words[0] = cal_word(16'h4000, 0, 0, 24'd0);
    words[1] = cal_word(16'h4000, 700, 0, 24'd0);
    words[2] = cal_word(16'h4100, -520, 100, 24'd0);
    words[3] = cal_word(16'h3F00, 30, -300, 24'd0);
    load_setting(8, words);
    words[0] = cal_word(16'h4000, 120, 0, 24'd0);
    words[1] = cal_word(16'h4000, -120, 0, 24'd0);
    words[2] = cal_word(16'h4000, 2047, 0, 24'd0);
    words[3] = cal_word(16'h4000, -2048, 2047, 24'd0);
    load_setting(9, words);
    check_cal_word(4 * 8 + 1);
    check_cal_word(4 * 9 + 3);
    sine_traffic(512.0, 200.0, 17.3, 2);
    traffic_on(3);
    cal_switch(8);
    ready_mode = READY_ON;
    trigger_start(4, PICK_LATEST);
    wait_smp(1500);
    cal_switch(9);
    wait_smp(1500);
    checkpoint("bracket");
    if (count_no_bracket < 20 || count_bracket < 20)
      fail($sformatf("bracket cases not reached: %0d without, %0d with", count_no_bracket, count_bracket));
  endtask

  // STALL
  task automatic check_full_rate_drain();
    int first;
    first = records.size();
    @(negedge clk_sys);
    ready_mode = READY_ON;
    for (int i = 0; i < 100 && records.size() < first + 16; i++)
      wait_sys(1);
    if (records.size() < first + 16) begin
      fail($sformatf("only %0d of 16 waiting records passed after rec_ready rose", records.size() - first));
      return;
    end
    for (int r = first + 1; r < first + 16; r++)
      if (records[r].at - records[r - 1].at > 10.5)
        fail($sformatf("record %0d of a full FIFO passed %0.1f ns after the one before with rec_ready high",
                       r - first, records[r].at - records[r - 1].at));
  endtask

  task automatic test_stall();
    int settings [$];
    settings = {6};
    bring_up(settings);
    sine_traffic(512.0, 300.0, 21.1, 3);
    traffic_on(3);
    cal_switch(6);
    ready_mode = READY_ON;
    trigger_start(4, PICK_LATEST);
    wait_smp(400);
    checkpoint("before the stall");
    fill_and_hold(30, FATE_DELIVER, FATE_DELIVER);
    check_full_rate_drain();
    checkpoint("after the stall");

    // Repeated long stalls
    fate_now = FATE_MAY_DROP;
    trigger_start(4, PICK_LATEST);
    for (int i = 0; i < 5; i++) begin
      ready_mode = READY_OFF;
      wait_smp(test_range(60, 300));
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_smp(test_range(60, 200));
    end
    trigger_stop();
    ready_mode = READY_ON;
    checkpoint("repeated stalls");
    fate_now = FATE_DELIVER;
  endtask

  // AGE
  task automatic qualify_at_age(input longint at_edge, input int age, input int lane, input bit slope);
    longint entry;
    int     tag;
    entry = at_edge - 5 - 1 - age;
    tag = modulo(lane < 4 ? entry : entry - 1, 512);
    directed.push_back('{at_edge, tag, lane, slope});
  endtask

  task automatic qualify_entry(input longint at_edge, input longint entry, input int lane, input bit slope);
    directed.push_back('{at_edge, modulo(lane < 4 ? entry : entry - 1, 512), lane, slope});
  endtask

  task automatic test_age();
    int     settings [$];
    int     ages [$];
    longint at_edge;
    longint first;
    settings = {3};
    bring_up(settings);
    sine_traffic(512.0, 250.0, 26.1, 3);
    wave_quiet = 0;
    wait_smp(50);

    // Nothing written since reset
    at_edge = smp_edge + 4;
    for (int i = 0; i < 6; i++)
      qualify_at_age(at_edge + 4 * i, test_range(0, 40), i, i % 2);
    wait_smp(30);
    cal_switch(3);
    traffic_on(3);

    // Entries from before the rise of CTRL.run
    at_edge = smp_edge + 4;
    first = written_low;
    for (int i = 0; i < 8; i++)
      qualify_at_age(at_edge + 4 * i, int'(at_edge + 4 * i - 6 - (first - 1 - i)), i, 0);
    wait_smp(620);

    // Ages around the limits
    ages = {0, 1, 2, 100, 300, 479, 480, 481, 499, 500, 501, 502, 510, 511};
    at_edge = smp_edge + 4;
    foreach (ages[a])
      for (int lane = 0; lane < 8; lane++)
        qualify_at_age(at_edge + 4 * (8 * a + lane), ages[a], lane, lane % 2);
    wait_smp(4 * 8 * ages.size() + 10);

    // Tag 0, lane 0 in a slot that is a multiple of 512, whose sample index borrows twice
    at_edge = 512 * (smp_edge / 512 + 1) + 5;
    if (at_edge - smp_edge < 8)
      at_edge += 512;
    qualify_at_age(at_edge, 511, 0, 0);
    wait_smp(int'(at_edge - smp_edge) + 10);
    checkpoint("ages");

    // Entries around a second rise of CTRL.run
    quiet_begin();
    ctrl_write(0, 1, 1, 2'b11);
    wait_smp(40);
    quiet_end();
    wait_smp(60);
    quiet_begin();
    ctrl_write(1, 1, 1, 2'b11);
    quiet_end();
    wait_smp(60);
    first = written_low;
    at_edge = smp_edge + 4;
    for (int i = 0; i < 8; i++) begin
      qualify_at_age(at_edge + 8 * i, int'(at_edge + 8 * i - 6 - (first - 1 - i)), i, 0);
      qualify_at_age(at_edge + 8 * i + 4, int'(at_edge + 8 * i + 4 - 6 - (written_high + 4 + i)), i, 1);
    end
    wait_smp(40);
    trigger_start(5, PICK_RANDOM);
    wait_smp(600);
    checkpoint("CTRL.run toggled");

    // Entries around a fall of CTRL.run
    sine_traffic(700.0, 0.0, 20.0, 3);
    wait_smp(30);
    // Valid words above the level and hysteresis have no crossings, so the slot in which run falls changes no candidate.
    quiet_ready = 1;
    ctrl_write(0, 1, 1, 2'b11);
    quiet_ready = 0;
    at_edge = smp_edge + 6;
    for (longint entry = unwritten_low - 6; entry < unwritten_high + 4; entry++) begin
      qualify_entry(at_edge, entry, modulo(entry, 4), entry[0]);
      qualify_entry(at_edge + 1, entry, 4 + modulo(entry, 4), entry[0]);
      at_edge += 8;
    end
    at_edge += 60;
    for (int i = 0; i < 8; i++) begin
      qualify_entry(at_edge + 8 * i, unwritten_high + 10 * i, i, i % 2);
      qualify_entry(at_edge + 8 * i + 4, unwritten_low - 1 - 10 * i, i, i % 2);
    end
    wait (directed.size() == 0);
    wait_smp(60);
    drain("CTRL.run fallen");
    resolve_unsure("CTRL.run fallen");
    checkpoint("CTRL.run fallen");
  endtask

  // GAPS
  task automatic test_gaps();
    int settings [$];
    int plan [$];
    settings = {6};
    bring_up(settings);
    sine_traffic(512.0, 250.0, 13.3, 4);
    valid_percent = 70;
    traffic_on(3);
    cal_switch(6);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    trigger_start(6, PICK_LATEST);
    wait_smp(800);

    // Hysteresis and slope enables
    plan = {0, 1, 1,  40, 1, 1,  8, 1, 0,  8, 0, 1,  300, 1, 1,  8, 0, 0,  3, 1, 1};
    for (int i = 0; i < plan.size(); i += 3) begin
      quiet_begin();
      hyst_write(plan[i]);
      ctrl_write(1, plan[i + 1], plan[i + 2], 2'b11);
      quiet_end();
      wait_smp(700);
    end

    // Random samples with short bursts and isolated words
    wave_kind = WAVE_RANDOM;
    valid_percent = 55;
    wait_smp(1000);
    valid_percent = 30;
    wait_smp(1000);

    // Samples on the level and hysteresis thresholds
    wave_kind = WAVE_EDGES;
    valid_percent = 90;
    wait_smp(500);
    for (int hyst = 0; hyst <= 1; hyst++) begin
      quiet_begin();
      hyst_write(hyst);
      quiet_end();
      wait_smp(400);
    end
    wave_kind = WAVE_SINE;
    valid_percent = 85;
    wave_period = 9.1;
    wait_smp(800);
    checkpoint("gaps");
    if (count_ineligible == 0 || count_later_lane == 0)
      fail($sformatf("gap cases not reached: %0d ineligible crossings, %0d later lanes chosen", count_ineligible, count_later_lane));
  endtask

  // COUNTER CLEARS
  // A clear meets an increment only on one clk_smp edge, and the interface gives no time from an event to its count.
  // The base's times are used, which revision 1 keeps: a stale qualify counts three edges after its capture, one
  // dropped by a full queue four, and a qualify to an idle block has its record written fifty edges after.
  localparam int FULL_COUNT_LAG   = 4;
  localparam int STALE_COUNT_LAG  = 3;
  localparam int RECORD_COUNT_LAG = 50;
  localparam int STOP_DROPS       = 65539;  // takes a counter of 4 or less past its stop

  localparam int COUNTER_NONE   = -1;
  localparam int COUNTER_FULL   = 0;
  localparam int COUNTER_STALE  = 1;
  localparam int COUNTER_RECORD = 2;

  function automatic logic [11:0] counter_address(input int counter);
    case (counter)
      COUNTER_FULL:  return REG_QDROP_FULL;
      COUNTER_STALE: return REG_QDROP_STALE;
      default:       return REG_REC_COUNT;
    endcase
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      COUNTER_FULL:  return "QDROP_FULL";
      COUNTER_STALE: return "QDROP_STALE";
      default:       return "REC_COUNT";
    endcase
  endfunction

  function automatic int count_lag(input int counter);
    case (counter)
      COUNTER_FULL:  return FULL_COUNT_LAG;
      COUNTER_STALE: return STALE_COUNT_LAG;
      default:       return RECORD_COUNT_LAG;
    endcase
  endfunction

  function automatic int counter_step(input int counter, input int value);
    if (counter == COUNTER_RECORD)
      return (value + 1) % 65536;
    return value == 16'hFFFF ? value : value + 1;
  endfunction

  // Hits are the edges on which the counter increments, counted from the edge of the clear.
  function automatic int counter_after(input int counter, input int prior, input int hits [$], input bit cleared);
    int value;
    bit on_edge;
    value = prior;
    on_edge = 0;
    foreach (hits[i])
      if (hits[i] < 0 || (hits[i] == 0 && !cleared))
        value = counter_step(counter, value);
      else if (hits[i] == 0)
        on_edge = 1;
    if (cleared)
      value = on_edge && REVISION >= 1 ? 1 : 0;
    foreach (hits[i])
      if (hits[i] > 0)
        value = counter_step(counter, value);
    return value;
  endfunction

  task automatic measure_access_lag(input string where);
    apb_result_t result;
    realtime     start;
    longint      first_edge;
    int          lag;
    while (current_slot() < last_level_change + 530)
      wait_smp(8);
    @(negedge clk_smp);
    plan_transfer(24, start, first_edge);
    apb_lock_at = start;
    apb_lock_edge = first_edge;
    level_write(level_now, result);
    if (!result.done || result.error) begin
      fail($sformatf("%s: LEVEL write done %0d PSLVERR %0d", where, result.done, result.error));
      return;
    end

    // LEVEL_SLOT is captured on the edge after the write, and slot n on edge n + 5
    lag = int'(last_level_change + 4 - first_edge);
    if (access_lag >= 0 && lag != access_lag)
      fail($sformatf("%s: a locked LEVEL write reached the registers %0d clk_smp edges after its start, an earlier one %0d",
                     where, lag, access_lag));
    access_lag = lag;
    note($sformatf("%s: locked transfers reach the registers %0d clk_smp edges after their start", where, lag));
  endtask

  // Drops to count as full need the FIFO and the queue held full, and records need the block idle.
  task automatic clear_trial(input string name, input int target, input int full_at [$], input int stale_at [$],
                             input int record_at [$]);
    int          hits [3][$];
    int          prior [3];
    int          expected;
    logic [31:0] data;
    longint      edges [$];
    int          kinds [$];
    int          lead;
    realtime     start;
    longint      first_edge;
    longint      clear_edge;
    longint      last_edge;
    hits[COUNTER_FULL] = full_at;
    hits[COUNTER_STALE] = stale_at;
    hits[COUNTER_RECORD] = record_at;
    wait (directed.size() == 0);
    for (int c = 0; c < 3; c++) begin
      reg_read(counter_address(c), data);
      prior[c] = int'(data[15:0]);
    end

    // Edge of the clear
    lead = 24;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < hits[c].size(); i++)
        if (count_lag(c) - hits[c][i] - access_lag + 8 > lead)
          lead = count_lag(c) - hits[c][i] - access_lag + 8;
    @(negedge clk_smp);
    plan_transfer(lead, start, first_edge);
    clear_edge = first_edge + access_lag;

    // Qualifies that count around it
    last_edge = clear_edge;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < hits[c].size(); i++) begin
        longint at_edge;
        int     place;
        at_edge = clear_edge + hits[c][i] - count_lag(c);
        if (clear_edge + hits[c][i] > last_edge)
          last_edge = clear_edge + hits[c][i];
        place = 0;
        while (place < edges.size() && edges[place] < at_edge)
          place++;
        if (place < edges.size() && edges[place] == at_edge)
          fail($sformatf("bench: %s puts two qualifies on edge %0d", name, at_edge));
        edges.insert(place, at_edge);
        kinds.insert(place, c);
      end
    foreach (edges[k]) begin
      if (edges[k] <= smp_rise_edge + 2)
        fail($sformatf("bench: %s plans a qualify for edge %0d at edge %0d", name, edges[k], smp_rise_edge));
      qualify_at_age(edges[k], kinds[k] == COUNTER_STALE ? 511 : 100, k % 8, k % 2 == 1);
    end

    // Clear
    if (target != COUNTER_NONE) begin
      apb_lock_at = start;
      apb_lock_edge = first_edge;
      reg_write(counter_address(target), next_random(test_state));
    end
    while (smp_edge < last_edge + 4)
      wait_smp(1);

    // Counts after it
    for (int c = 0; c < 3; c++) begin
      expected = counter_after(c, prior[c], hits[c], c == target);
      reg_read(counter_address(c), data);
      if (int'(data[15:0]) != expected)
        fail($sformatf("%s: %s reads %0d, expected %0d (%0d before)", name, counter_name(c), data[15:0], expected, prior[c]));
    end
  endtask

  task automatic counter_clears();
    longint at_edge;

    // ID and the edge of a register access
    measure_access_lag("first LEVEL mark");
    expect_status(STATUS_LEVEL_RECENT, 1, "after the first LEVEL mark");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the 512 cycles after a LEVEL change");
    level_set(level_now);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a LEVEL write that waited");

    // Drop counters with the FIFO and the queue held full
    fill_and_hold(0, FATE_DELIVER, FATE_DELIVER);
    fate_now = FATE_DROPPED;
    clear_trial("QDROP_FULL cleared on an increment", COUNTER_FULL, '{-12, -6, 0}, '{}, '{});
    clear_trial("QDROP_FULL counting on from 1", COUNTER_NONE, '{0, 5}, '{}, '{});
    clear_trial("QDROP_FULL cleared on an edge without an increment", COUNTER_FULL, '{-8, -1}, '{}, '{});
    clear_trial("QDROP_STALE cleared on an increment", COUNTER_STALE, '{}, '{-12, -6, 0}, '{});
    clear_trial("QDROP_STALE counting on from 1", COUNTER_NONE, '{}, '{0, 5}, '{});
    clear_trial("QDROP_STALE cleared on an edge without an increment", COUNTER_STALE, '{}, '{-8, -1}, '{});
    clear_trial("QDROP_FULL cleared on a QDROP_STALE increment", COUNTER_FULL, '{-6}, '{0}, '{});
    clear_trial("QDROP_STALE cleared on a QDROP_FULL increment", COUNTER_STALE, '{0}, '{-6}, '{});
    clear_trial("QDROP_FULL cleared with both drop counters incrementing", COUNTER_FULL, '{-12, -6, 0}, '{0}, '{});
    clear_trial("QDROP_STALE cleared with both drop counters incrementing", COUNTER_STALE, '{0}, '{-12, -6, 0}, '{});

    // Both drop counters at their stop
    wait (directed.size() == 0);
    at_edge = smp_edge + 8;
    for (int i = 0; i < 2 * STOP_DROPS; i++)
      qualify_at_age(at_edge + i, i % 2 == 0 ? 511 : 100, i % 8, i % 4 >= 2);
    wait (directed.size() == 0);
    wait_smp(8);
    reg_expect(REG_QDROP_FULL, 32'hFFFF, 32'hFFFF, $sformatf("QDROP_FULL after %0d drops", STOP_DROPS));
    reg_expect(REG_QDROP_STALE, 32'hFFFF, 32'hFFFF, $sformatf("QDROP_STALE after %0d drops", STOP_DROPS));
    clear_trial("QDROP_FULL and QDROP_STALE incrementing at the stop", COUNTER_NONE, '{0, 3}, '{1, 4}, '{});
    clear_trial("QDROP_FULL cleared on an increment at the stop", COUNTER_FULL, '{0}, '{0}, '{});
    clear_trial("QDROP_STALE cleared on an increment at the stop", COUNTER_STALE, '{0}, '{0}, '{});
    fate_now = FATE_DELIVER;
    drain("FIFO released after the counter clears");

    // REC_COUNT with the block idle
    clear_trial("REC_COUNT cleared on an increment", COUNTER_RECORD, '{}, '{}, '{-70, 0});
    clear_trial("REC_COUNT counting on from 1", COUNTER_NONE, '{}, '{}, '{0, 70});
    clear_trial("REC_COUNT cleared on an edge without an increment", COUNTER_RECORD, '{}, '{}, '{-70, -1});
    clear_trial("REC_COUNT cleared on a QDROP_STALE increment", COUNTER_RECORD, '{}, '{0}, '{-70});
    clear_trial("QDROP_STALE cleared on a REC_COUNT increment", COUNTER_STALE, '{}, '{-8}, '{0});
    clear_trial("REC_COUNT cleared with REC_COUNT and QDROP_STALE incrementing", COUNTER_RECORD, '{}, '{0}, '{-70, 0});

    // Access edge again
    measure_access_lag("second LEVEL mark");
    drain("counter clears");
    clear_counters();
  endtask

  // COLLISIONS
  task automatic test_collide();
    int          settings [$];
    int          unmapped [$];
    int          readonly [$];
    logic [31:0] data;
    logic [31:0] low_before;
    logic [31:0] high_before;
    logic [31:0] level_slot;
    logic [31:0] cal_slot;
    logic [63:0] word;
    longint      stream_start;
    longint      stream_end;
    longint      write_first_edge;
    longint      write_last_edge;
    realtime     issued;
    realtime     finished;
    int          first;
    int          low;
    int          high;
    realtime     start;
    real         rate;
    settings = {2};
    bring_up(settings);
    sine_traffic(512.0, 300.0, 20.9, 3);
    traffic_on(3);
    cal_switch(2);
    ready_mode = READY_ON;
    trigger_start(4, PICK_LATEST);
    wait_smp(300);

    // Phase tables of running pipes, and targets that do not exist
    reg_read(REG_MEM_RDATA_LO, low_before);
    reg_read(REG_MEM_RDATA_HI, high_before);
    reg_write(REG_MEM_WDATA_LO, 32'hDEAD_BEEF);
    reg_write(REG_MEM_WDATA_HI, 32'h0000_0BAD);
    wdata_known = 0;
    for (int target = 1; target <= 7; target++) begin
      mem_point(target, 17 + target);
      reg_refused(1, REG_MEM_CMD, 32'd1, $sformatf("MEM_CMD write to target %0d", target));
      reg_refused(1, REG_MEM_CMD, 32'd0, $sformatf("MEM_CMD read from target %0d", target));
      reg_expect(REG_MEM_ADDR, 32'h7FF, {21'd0, 3'(target), 8'(17 + target)}, "MEM_ADDR after a refused command");
    end
    reg_expect(REG_MEM_RDATA_LO, 32'hFFFF_FFFF, low_before, "MEM_RDATA_LO after refused reads");
    reg_expect(REG_MEM_RDATA_HI, 32'hFFFF_FFFF, high_before, "MEM_RDATA_HI after refused reads");

    // Addresses outside the map, and writes to read-only registers
    unmapped = {12'h048, 12'h04C, 12'h07C, 12'h084, 12'h104, 12'h208, 12'h40C, 12'h810, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_refused(0, 12'(unmapped[i]), 32'd0, "unmapped address");
      reg_refused(1, 12'(unmapped[i]), unmapped[i][11] ? 32'h3F : (unmapped[i][3:0] == 4'h4 ? 32'h0 : 32'h3FF), "unmapped address");
    end
    reg_read(REG_LEVEL_SLOT, level_slot);
    reg_read(REG_CAL_SLOT, cal_slot);
    reg_read(REG_MEM_RDATA_LO, low_before);
    reg_read(REG_MEM_RDATA_HI, high_before);
    readonly = {REG_ID, REG_STATUS, REG_LEVEL_SLOT, REG_CAL_SLOT, REG_REC_DISCARDS, REG_MEM_RDATA_LO, REG_MEM_RDATA_HI};
    foreach (readonly[i])
      reg_refused(1, 12'(readonly[i]), 32'hFFFF_FFFF, "read-only register");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_LEVEL_SLOT, 32'hFFFF, level_slot, "LEVEL_SLOT after a write");
    reg_expect(REG_CAL_SLOT, 32'hFFFF, cal_slot, "CAL_SLOT after a write");
    reg_expect(REG_REC_DISCARDS, 32'hFF, 32'd0, "REC_DISCARDS after a write");
    reg_expect(REG_MEM_RDATA_LO, 32'hFFFF_FFFF, low_before, "MEM_RDATA_LO after a write");
    reg_expect(REG_MEM_RDATA_HI, 32'hFFFF_FFFF, high_before, "MEM_RDATA_HI after a write");
    reg_expect(REG_CTRL, 32'h37, 32'h37, "CTRL after refused accesses");
    reg_expect(REG_LEVEL, 32'h3FF, 32'(level_now), "LEVEL after refused accesses");
    reg_expect(REG_HYST, 32'h3FF, 32'(mode_now.hyst), "HYST after refused accesses");
    reg_expect(REG_CAL_SEL, 32'h3F, 32'd2, "CAL_SEL after refused accesses");
    reg_expect(REG_LEVEL | 12'h2, 32'h3FF, 32'(level_now), "LEVEL read with paddr[1:0] set");
    reg_write(REG_MEM_WDATA_LO | 12'h3, 32'hCAFE_0123);
    reg_expect(REG_MEM_WDATA_LO, 32'hFFFF_FFFF, 32'hCAFE_0123, "MEM_WDATA_LO written with paddr[1:0] set");
    reg_expect(REG_MEM_CMD, 32'hFFFF_FFFF, 32'd0, "MEM_CMD read");
    checkpoint("refused accesses");

    // Counter writes on increments
    stream_start = smp_edge + 6;
    stream_end = stream_start + 239;
    for (longint e = stream_start; e <= stream_end; e++)
      qualify_at_age(e, 511, 5, 0);
    while (smp_edge < stream_start + 80)
      wait_smp(1);
    write_first_edge = smp_edge;
    reg_write(REG_QDROP_STALE, 32'd0);
    write_last_edge = smp_edge;
    while (smp_edge < stream_end + 4)
      wait_smp(1);
    reg_read(REG_QDROP_STALE, data);
    // The increment of a qualify may trail its capture by a few edges, which the upper bound allows for. Every
    // edge of the stream has an increment, and revision 1 keeps the one on the clear's edge.
    low = int'(stream_end - (write_last_edge + 1)) + 1;
    high = int'(stream_end - (write_first_edge + 1)) + 8 + 1;
    if (int'(data[15:0]) < low || int'(data[15:0]) > high)
      fail($sformatf("QDROP_STALE %0d after a clear among increments, expected %0d to %0d", data[15:0], low, high));
    trigger_start(4, PICK_LATEST);
    wait_smp(300);
    first = qualifies.size();
    issued = $realtime;
    reg_write(REG_REC_COUNT, 32'd0);
    finished = $realtime;
    wait_smp(300);
    trigger_stop();
    drain("REC_COUNT clear");
    low = 0;
    for (int i = first; i < qualifies.size(); i++)
      if (!qualifies[i].stale && qualifies[i].at > finished)
        low++;
    high = delivered_between(issued, $realtime + 1.0);
    reg_read(REG_REC_COUNT, data);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high)
      fail($sformatf("REC_COUNT %0d after a clear among records, expected %0d to %0d", data[15:0], low, high));
    clear_counters();
    check_counters("counters cleared");

    // Qualifies on consecutive edges
    for (int burst = 2; burst <= 4; burst++) begin
      trigger_burst = burst;
      trigger_start(4 * burst + 12, PICK_LATEST);
      wait_smp(700);
    end
    trigger_burst = 1;
    checkpoint("qualify bursts");

    // One pipe at a time
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic [31:0] status;
      ctrl_write(1, 1, 1, pipe == 0 ? 2'b01 : 2'b10);
      order_reset(1);
      do begin
        wait_smp(4);
        read_status(status);
      end while (status[5 - pipe]);
      check_table_word(3 - 2 * pipe, 20 - 2 * pipe);
      check_table_word(4 - 2 * pipe, 21 - 2 * pipe);
      word = {16'd0, table_word(77, 0)};
      mem_point(3 - 2 * pipe, 77);
      mem_put(word[31:0], table_high(3 - 2 * pipe, word[47:0]));
      check_table_word(3 - 2 * pipe, 77);
      trigger_start(8, PICK_LATEST);
      wait_smp(1000);
      checkpoint($sformatf("pipe %0d alone", pipe));
      fate_now = FATE_MAY_DROP;
      trigger_start(2, PICK_LATEST);
      wait_smp(200);
      start = $realtime;
      wait_smp(1600);
      rate = clocks_per_record(start, $realtime);
      trigger_stop();
      fate_now = FATE_DELIVER;
      note($sformatf("pipe %0d alone: %0.2f clocks per record", pipe, rate));
      if (rate < 7.8 || rate > 8.2)
        fail($sformatf("pipe %0d alone gives %0.2f clocks per record", pipe, rate));
      checkpoint($sformatf("pipe %0d alone, saturated", pipe));
    end
    ctrl_write(1, 1, 1, 2'b11);
    order_reset(2);
    fate_now = FATE_MAY_DROP;
    trigger_start(2, PICK_LATEST);
    wait_smp(200);
    start = $realtime;
    wait_smp(1600);
    rate = clocks_per_record(start, $realtime);
    trigger_stop();
    fate_now = FATE_DELIVER;
    note($sformatf("two pipes: %0.2f clocks per record", rate));
    if (rate < 3.9 || rate > 4.1)
      fail($sformatf("two pipes give %0.2f clocks per record", rate));
    checkpoint("two pipes, saturated");
    counter_clears();
  endtask

  // RANDOM MIX
  task automatic test_random();
    int settings [$];
    settings = {1, 2, 3};
    wave_state ^= seed * 32'h85EB_CA6B;
    sys_state ^= seed * 32'hC2B2_AE35;
    bring_up(settings);
    sine_traffic(512.0, 280.0, 21.0, 3);
    traffic_on(3);
    cal_switch(1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    trigger_start(5, PICK_RANDOM);
    for (int step = 0; step < 16; step++) begin
      int action;
      action = test_range(0, 6);
      case (action)
        0: level_set(test_range(430, 600));
        1: cal_switch(test_range(1, 3));
        2: begin
          int rise;
          rise = test_range(0, 2);
          quiet_begin();
          hyst_write(test_range(0, 24));
          ctrl_write(1, rise != 1, rise != 0, 2'b11);
          quiet_end();
        end
        3: begin
          fate_now = FATE_MAY_DROP;
          ready_mode = READY_OFF;
          wait_smp(test_range(50, 300));
          ready_mode = READY_RANDOM;
          wait_smp(150);
          fate_now = FATE_DELIVER;
        end
        4: begin
          wave_kind = test_range(0, 4) == 0 ? WAVE_RANDOM : WAVE_SINE;
          wave_period = real'(test_range(90, 300)) / 10.0;
          valid_percent = test_range(0, 1) == 0 ? 100 : test_range(60, 95);
        end
        5: begin
          trigger_burst = test_range(1, 4);
          trigger_jitter = test_range(0, 6);
          trigger_start(4 * trigger_burst + test_range(0, 6), test_range(0, 1) == 0 ? PICK_LATEST : PICK_RANDOM);
        end
        default: begin
          discard_episode++;
          mark_recent(FATE_MAY_VANISH, 200);
          fate_now = FATE_MAY_VANISH;
          sys_reset(test_range(8, 30));
          wait_smp(150);
          fate_now = FATE_DELIVER;
          checkpoint($sformatf("random step %0d", step));
          check_discards($sformatf("random step %0d", step), 0);
          trigger_start(4 * trigger_burst + 4, PICK_RANDOM);
        end
      endcase
      wait_smp(test_range(150, 700));
    end
    checkpoint("random mix");
  endtask

`ifdef CLAIMS
  // MUTANT CLAIMS
  // The sign-off command takes no bench that reaches inside the design, so these checkers of the claims made for
  // the mutant survivors are built only with CLAIMS defined, by make claims-bad.
  // The torn discard sample (below) reaches inside too and is built the same way.
  claims_pipe #(.PIPE(0)) claims_pipe_0 (
    .clk           (dut.u_pipe_0.clk),
    .gclk          (dut.u_pipe_0.gclk),
    .rst_n         (dut.u_pipe_0.rst_n),
    .gate_enable   (dut.u_pipe_0.gate_enable),
    .scan_en       (dut.u_pipe_0.scan_en),
    .scale_valid   (dut.u_pipe_0.u_correct.scale_valid),
    .advance       (dut.u_pipe_0.u_correct.advance),
    .assembly_full (dut.u_pipe_0.u_correct.assembly_full),
    .staged_valid  (dut.u_pipe_0.u_correct.staged_valid)
  );

  claims_pipe #(.PIPE(1)) claims_pipe_1 (
    .clk           (dut.u_pipe_1.clk),
    .gclk          (dut.u_pipe_1.gclk),
    .rst_n         (dut.u_pipe_1.rst_n),
    .gate_enable   (dut.u_pipe_1.gate_enable),
    .scan_en       (dut.u_pipe_1.scan_en),
    .scale_valid   (dut.u_pipe_1.u_correct.scale_valid),
    .advance       (dut.u_pipe_1.u_correct.advance),
    .assembly_full (dut.u_pipe_1.u_correct.assembly_full),
    .staged_valid  (dut.u_pipe_1.u_correct.staged_valid)
  );

  claims_dispatch claims_dispatch (
    .clk        (dut.u_dispatch.clk),
    .rst_n      (dut.u_dispatch.rst_n),
    .port_valid (dut.u_dispatch.port_valid),
    .port_tag   (dut.u_dispatch.port_tag),
    .port_lane  (dut.u_dispatch.port_lane),
    .slot       (dut.u_dispatch.slot),
    .age_valid  (dut.u_dispatch.age_valid),
    .stale      (dut.u_dispatch.stale)
  );

  // BROKEN CLAIMS
  // test=claims with +bad_claim=N forces the RTL for a few clocks into a state that breaks claim N.
  int bad_claim = 0;

  // The pipes start idle, so the bisection is free again on the first clock of the release.
  task automatic hold_finished_window(input int clocks);
    int waited;
    @(negedge clk_smp iff dut.u_pipe_0.u_correct.staged_valid);
    force dut.u_pipe_0.u_bisect.free = 1'b0;
    waited = 0;
    while (waited < clocks) begin
      @(negedge clk_smp);
      if (dut.u_pipe_0.u_correct.assembly_full)
        waited++;
    end
    release dut.u_pipe_0.u_bisect.free;
  endtask

  task automatic close_gate_and_cut_reset();
    @(negedge clk_smp iff dut.u_pipe_1.u_correct.scale_valid);
    force dut.u_pipe_1.gate_enable = 1'b0;
    wait_smp(3);
    @(negedge clk_smp);
    release dut.u_pipe_1.gate_enable;
    wait_smp(20);
    @(negedge clk_smp);
    force dut.u_pipe_1.rst_n = 1'b0;
    wait_smp(3);
    @(negedge clk_smp);
    release dut.u_pipe_1.rst_n;
  endtask

  task automatic pass_wrapped_qualify();
    longint at_edge;
    at_edge = 512 * (smp_edge / 512 + 1) + 5;
    if (at_edge - smp_edge < 8)
      at_edge += 512;
    directed.push_back('{at_edge, 0, 0, 1'b0});
    @(negedge clk_smp iff dut.u_dispatch.port_valid && dut.u_dispatch.port_tag == 9'd0 && dut.u_dispatch.port_lane == 3'd0
                          && dut.u_dispatch.slot[8:0] == 9'd0);
    @(negedge clk_smp);
    force dut.u_dispatch.stale = 1'b0;
    @(negedge clk_smp);
    release dut.u_dispatch.stale;
  endtask

  // TORN DISCARD SAMPLE
  // rst_sys_n clears the Gray-coded discard count in one clk_sys edge, several bits at once, and a clk_smp sample
  // taken across that edge may hold any mix of the old and the new bits. No zero-delay simulation makes such a sample,
  // so test=torn_discard makes one: the synchronizer's first stage takes, for one clk_smp clock, the count of the last
  // rst_sys_n with one of its set bits cleared. While the watch is on, every value that REC_DISCARDS takes must be one
  // that the clk_sys count held within the last 6 clk_smp periods.
  bit         discard_watch = 0;
  realtime    discard_held_at [$];
  logic [7:0] discard_held [$];
  logic [7:0] discard_shown = '0;
  logic [7:0] discard_torn = '0;
  int         discard_torn_clocks = 0;
  bit         discard_torn_counting = 0;

  // The clk_sys count changes on a rising clk_sys edge or when rst_sys_n falls, and is read at the falling edge after.
  always @(negedge clk_sys)
    if (discard_watch && (discard_held.size() == 0 || discard_held[$] != dut.u_fifo.discard_gray_sys)) begin
      discard_held_at.push_back($realtime);
      discard_held.push_back(dut.u_fifo.discard_gray_sys);
    end

  always @(negedge clk_smp)
    if (discard_watch && dut.u_fifo.discard_gray != discard_shown) begin
      bit      found;
      realtime held_until;
      string   held_text;
      found = 0;
      discard_shown = dut.u_fifo.discard_gray;
      for (int i = 0; i < discard_held.size(); i++) begin
        held_until = i + 1 < discard_held.size() ? discard_held_at[i + 1] : $realtime;
        if (discard_held[i] == discard_shown && held_until >= $realtime - 6.0 * smp_period)
          found = 1;
      end
      if (!found) begin
        held_text = "";
        for (int i = discard_held.size() > 4 ? discard_held.size() - 4 : 0; i < discard_held.size(); i++)
          held_text = {held_text, $sformatf(" %02x from %0.3f ns", discard_held[i], discard_held_at[i])};
        fail($sformatf("discard count: REC_DISCARDS took Gray %02x, which the clk_sys count did not hold in the last 6 clk_smp periods (last held:%s)",
                       discard_shown, held_text));
      end
    end

  always @(negedge clk_smp)
    if (discard_torn_counting && dut.u_fifo.u_discard_sync.q == discard_torn)
      discard_torn_clocks++;

  task automatic test_torn_discard();
    int settings [$];
    logic [7:0] count_before;
    settings = {2};
    bring_up(settings);
    sine_traffic(512.0, 280.0, 18.6, 3);
    traffic_on(3);
    discard_shown = dut.u_fifo.discard_gray;
    discard_watch = 1;

    // Records discarded by a first rst_sys_n with the FIFO full give a count to clear
    discard_episode++;
    fill_and_hold(4, FATE_DISCARDED, FATE_DELIVER);
    ready_mode = READY_ON;
    sys_reset(24);
    wait_sys(300);
    count_before = dut.u_fifo.discard_gray_sys;
    if ($countones(count_before) < 2)
      fail($sformatf("bench: the discard count's Gray code %02x has fewer than two set bits to tear", count_before));
    discard_torn = count_before & (count_before - 8'd1);
    note($sformatf("discard count %02x before the second rst_sys_n, torn sample %02x", count_before, discard_torn));

    // The second rst_sys_n clears it when the clk_sys domain's reset falls, and the first clk_smp sample after the
    // clear is torn. The force ends 1 ns after it starts, and the first stage keeps the value until the next rising
    // clk_smp edge loads the second stage with it.
    fork
      sys_reset(24);
      begin
        wait (!dut.u_fifo.rst_sys_n);
        @(negedge clk_smp);
        discard_torn_counting = 1;
        force dut.u_fifo.u_discard_sync.meta = discard_torn;
        #1.0;
        release dut.u_fifo.u_discard_sync.meta;
      end
    join
    wait_smp(100);
    discard_torn_counting = 0;
    if (discard_torn_clocks != 1)
      fail($sformatf("bench: the synchronized discard count was torn for %0d clk_smp clocks, not 1", discard_torn_clocks));
    if (dut.u_fifo.discard_gray !== 8'd0)
      fail($sformatf("discard count: REC_DISCARDS holds Gray %02x, not 0, after rst_sys_n with the FIFO empty", dut.u_fifo.discard_gray));
    discard_watch = 0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic test_claims();
    if (!$value$plusargs("bad_claim=%d", bad_claim))
      bad_claim = 0;
    wait_pclk(30);
    @(negedge pclk);
    presetn = 1'b1;
    wait (smp_released && rst_sys_n);
    wait_smp(8);
    sine_traffic(512.0, 300.0, 20.9, 3);
    traffic_on(3);
    wait_smp(200);
    trigger_start(4, PICK_LATEST);
    note($sformatf("breaking claim %0d", bad_claim));
    case (bad_claim)
      1: hold_finished_window(1);
      2: hold_finished_window(2);
      3: close_gate_and_cut_reset();
      4: pass_wrapped_qualify();
      default: fail($sformatf("bench: no claim %0d to break", bad_claim));
    endcase
    wait_smp(100);
    trigger_stop();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask
`endif

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      test_state ^= seed * 32'h9E37_79B9;
    note($sformatf("test %s, clk_smp period %0.3f ns", test_name, smp_period));
    read_phase_table();
    check_vectors();
    case (test_name)
      "workload":  test_workload();
      "reset_smp": test_reset_smp();
      "reset_sys": test_reset_sys();
      "reset_apb": test_reset_apb();
      "level":     test_level();
      "cal":       test_cal();
      "bracket":   test_bracket();
      "stall":     test_stall();
      "age":       test_age();
      "gaps":      test_gaps();
      "collide":   test_collide();
      "random":    test_random();
`ifdef CLAIMS
      "claims":    test_claims();
      "torn_discard": test_torn_discard();
`endif
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule

`ifdef CLAIMS
module claims_pipe #(
  parameter int PIPE = 0
) (
  input logic clk,
  input logic gclk,
  input logic rst_n,
  input logic gate_enable,
  input logic scan_en,
  input logic scale_valid,
  input logic advance,
  input logic assembly_full,
  input logic staged_valid
);

  bit reset_seen = 0;
  bit judging = 0;
  int waited = 0;        // clocks the finished window has waited for the staging register
  int reset_clocks = 0;

  // START VALUES
  // A reset that holds from time 0 has no edge, and with the gate shut the pipe's flops keep their start values
  // until the first gated clock after it. The window checks therefore start one gated clock after a reset.
  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n)
      judging <= 1'b0;
    else
      judging <= reset_seen;

  // WINDOW HELD AN EVEN NUMBER OF CLOCKS
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= 0;
    end else if (assembly_full && staged_valid) begin
      waited <= waited + 1;
    end else begin
      if (judging && assembly_full && waited % 2 != 0)
        suining_tpi_tb.fail($sformatf("claim window_held_even: pipe %0d staged a finished window after %0d clocks", PIPE, waited));
      waited <= 0;
    end
  end

  // WINDOW NEVER WAITS
  always @(posedge gclk) begin
    if (judging && rst_n && (!advance || (assembly_full && staged_valid)))
      suining_tpi_tb.fail($sformatf("claim window_never_waits: pipe %0d has advance %0b, a finished window %0b, the staging register full %0b",
                                    PIPE, advance, assembly_full, staged_valid));
  end

  // GATE OPEN FOR SCALE_VALID, RESETS OF 8 CLOCKS
  always @(posedge clk) begin
    if (reset_seen && scale_valid && !gate_enable && !scan_en)
      suining_tpi_tb.fail($sformatf("claim scale_valid_reset: pipe %0d has its clock gate closed while scale_valid is 1", PIPE));
    if (!rst_n) begin
      reset_clocks <= reset_clocks + 1;
    end else begin
      if (reset_clocks > 0 && reset_clocks < 8)
        suining_tpi_tb.fail($sformatf("claim scale_valid_reset: pipe %0d came out of a reset of %0d clocks", PIPE, reset_clocks));
      reset_clocks <= 0;
    end
  end

endmodule

module claims_dispatch (
  input logic        clk,
  input logic        rst_n,
  input logic        port_valid,
  input logic [8:0]  port_tag,
  input logic [2:0]  port_lane,
  input logic [44:0] slot,
  input logic        age_valid,
  input logic        stale
);

  // STALE WRAP-AROUND QUALIFY
  logic wrapped = 1'b0;  // tag 0, lane 0 qualify captured at a slot that is a multiple of 512

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped <= 1'b0;
    end else begin
      if (wrapped && age_valid && !stale)
        suining_tpi_tb.fail("claim minus_two_stale: a tag 0, lane 0 qualify captured at a slot that is a multiple of 512 passed as not stale");
      wrapped <= port_valid && port_tag == 9'd0 && port_lane == 3'd0 && slot[8:0] == 9'd0;
    end
  end

endmodule
`endif
