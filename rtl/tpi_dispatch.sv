// Qualify handling, crossing queue and hand-off to the crossing pipes.
module tpi_dispatch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          stop,
  input  logic          qual_valid,
  input  logic [8:0]    qual_tag,
  input  logic [2:0]    qual_lane,
  input  logic          qual_slope,
  input  logic [44:0]   slot,
  output logic          history_read,
  output logic [8:0]    history_read_addr,
  input  logic [159:0]  history_read_data,
  input  logic          written_none,
  input  logic [8:0]    written_newest,
  input  logic [8:0]    written_oldest,
  input  logic          level_write,
  input  logic [9:0]    level_wdata,
  output logic [9:0]    level,
  output logic [15:0]   level_slot,
  output logic          level_recent,
  input  logic [159:0]  bank_coeff_0,
  input  logic [159:0]  bank_coeff_1,
  input  logic [5:0]    bank_setting_0,
  input  logic [5:0]    bank_setting_1,
  input  logic          current_bank,
  input  logic [10:0]   cal_slot,
  input  logic          cal_recent,
  output logic          previous_bank_in_use,
  input  logic [1:0]    pipe_enable,
  input  logic [1:0]    pipe_ready,
  output logic [1:0]    pipe_valid,
  output logic [79:0]   pipe_window,
  output logic [2:0]    pipe_lane,
  output logic          pipe_slope,
  output logic [9:0]    pipe_level,
  output logic [47:0]   pipe_index,
  output logic [5:0]    pipe_setting,
  output logic [159:0]  pipe_coeff,
  input  logic          credit_ok,
  output logic          credit_take,
  output logic          drop_full,
  output logic          drop_stale,
  output logic          queue_empty
);

  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_AGE     = 500;

  // QUALIFY PORT REGISTER
  logic       port_valid;
  logic [8:0] port_tag;
  logic [2:0] port_lane;
  logic       port_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_tag   <= '0;
      port_lane  <= '0;
      port_slope <= 1'b0;
    end else begin
      port_valid <= qual_valid && !stop;
      port_tag   <= qual_tag;
      port_lane  <= qual_lane;
      port_slope <= qual_slope;
    end
  end

  // SLOT HIGH PART
  // slot[44:9] less one and less two, stepped with the counter, so that the
  // crossing slot and its sample index need no wide subtraction. The reset
  // values follow the counter, which leaves reset at all ones.
  logic [35:0] slot_high_minus_one;
  logic [35:0] slot_high_minus_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_high_minus_one <= 36'hF_FFFF_FFFE;
      slot_high_minus_two <= 36'hF_FFFF_FFFD;
    end else if (slot[8:0] == 9'h1FF) begin
      slot_high_minus_one <= slot[44:9];
      slot_high_minus_two <= slot_high_minus_one;
    end
  end

  // ENTRY READ AND AGE
  // The slot counter holds m here, the slot captured with the qualify.
  logic [8:0]  entry;
  logic [8:0]  entry_age;
  logic        slot_borrow;
  logic        index_borrow;
  logic [35:0] crossing_high;
  logic [35:0] index_high;
  logic [10:0] crossing_slot;
  logic [47:0] crossing_index;

  assign entry          = port_tag + {8'd0, port_lane[2]};
  assign entry_age      = slot[8:0] - 9'd1 - entry;
  assign slot_borrow    = port_tag >= slot[8:0];
  assign index_borrow   = {port_tag, port_lane} == 12'd0;
  assign crossing_high  = slot_borrow ? slot_high_minus_one : slot[44:9];
  assign index_high     = index_borrow ? (slot_borrow ? slot_high_minus_two : slot_high_minus_one) : crossing_high;
  assign crossing_slot  = {crossing_high[1:0], port_tag};
  assign crossing_index = {index_high, {port_tag, port_lane} - 12'd1};

  assign history_read      = port_valid;
  assign history_read_addr = entry;

  logic        age_valid;
  logic [8:0]  age;
  logic [10:0] age_slot;         // crossing slot, low bits
  logic [47:0] age_index;        // sample index of window sample 3
  logic [2:0]  age_lane;
  logic        age_slope;
  logic        age_none;
  logic [8:0]  age_newest;
  logic [8:0]  age_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_valid  <= 1'b0;
      age        <= '0;
      age_slot   <= '0;
      age_index  <= '0;
      age_lane   <= '0;
      age_slope  <= 1'b0;
      age_none   <= 1'b1;
      age_newest <= '0;
      age_oldest <= '0;
    end else begin
      age_valid  <= port_valid && !stop;
      age        <= entry_age;
      age_slot   <= crossing_slot;
      age_index  <= crossing_index;
      age_lane   <= port_lane;
      age_slope  <= port_slope;
      age_none   <= written_none;
      age_newest <= written_newest;
      age_oldest <= written_oldest;
    end
  end

  // STALE CHECK, LEVEL AND BANK CHOICE
  logic        stale;
  logic        before_level;
  logic        before_cal;
  logic [10:0] level_distance;
  logic [10:0] cal_distance;
  logic [9:0]  previous_level;

  assign stale = age_none || (age > 9'(MAX_AGE)) || (age < age_newest) || (age > age_oldest);

  // Both changes are at most 512 slots old while they are recent and ages
  // stop at 500, so an 11-bit difference orders the slots.
  assign level_distance = age_slot - level_slot[10:0];
  assign cal_distance   = age_slot - cal_slot;
  assign before_level   = level_recent && level_distance[10];
  assign before_cal     = cal_recent && cal_distance[10];

  logic        chosen_valid;
  logic [2:0]  chosen_lane;
  logic [7:0]  chosen_pick;      // chosen_lane one-hot
  logic        chosen_slope;
  logic [9:0]  chosen_level;
  logic [47:0] chosen_index;
  logic        chosen_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_lane  <= '0;
      chosen_pick  <= 8'd1;
      chosen_slope <= 1'b0;
      chosen_level <= '0;
      chosen_index <= '0;
      chosen_bank  <= 1'b0;
      drop_stale   <= 1'b0;
    end else begin
      chosen_valid <= age_valid && !stale && !stop;
      chosen_lane  <= age_lane;
      chosen_pick  <= 8'd1 << age_lane;
      chosen_slope <= age_slope;
      chosen_level <= before_level ? previous_level : level;
      chosen_index <= age_index;
      chosen_bank  <= before_cal ? !current_bank : current_bank;
      drop_stale   <= age_valid && stale && !stop;
    end
  end

  // WINDOW SELECT
  // An AND-OR over the one-hot lane, so that no select bit reaches the whole
  // 160-bit word through a mux tree. Lanes 4 to 7 read the next entry, whose
  // window starts at sample lane - 4.
  logic [79:0] window;

  always_comb begin
    window = '0;
    for (int lane = 0; lane < 8; lane++) begin
      window = window | (history_read_data[10*((lane+4)%8) +: 80] & {80{chosen_pick[lane]}});
    end
  end

  // QUEUE
  logic [79:0] place_window [QUEUE_DEPTH];
  logic [2:0]  place_lane   [QUEUE_DEPTH];
  logic        place_slope  [QUEUE_DEPTH];
  logic [9:0]  place_level  [QUEUE_DEPTH];
  logic [47:0] place_index  [QUEUE_DEPTH];
  logic        place_bank   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] place_taken;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        queue_full;
  logic        insert;
  logic        send;

  assign queue_full = &place_taken;
  assign insert     = chosen_valid && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_full <= 1'b0;
    end else begin
      drop_full <= chosen_valid && queue_full;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      place_window[tail] <= window;
      place_lane[tail]   <= chosen_lane;
      place_slope[tail]  <= chosen_slope;
      place_level[tail]  <= chosen_level;
      place_index[tail]  <= chosen_index;
      place_bank[tail]   <= chosen_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_taken <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (insert && tail == 2'(i)) begin
          place_taken[i] <= 1'b1;
        end else if (send && head == 2'(i)) begin
          place_taken[i] <= 1'b0;
        end
      end
      if (insert) begin
        tail <= tail + 2'd1;
      end
      if (send) begin
        head <= head + 2'd1;
      end
    end
  end

  // HAND-OFF
  logic second_ready;
  logic first_ready;
  logic pick_second;
  logic prefer_second;

  assign first_ready  = pipe_enable[0] && pipe_ready[0];
  assign second_ready = pipe_enable[1] && pipe_ready[1];
  assign pick_second  = second_ready && (!first_ready || prefer_second);
  assign send         = place_taken[head] && credit_ok && (first_ready || second_ready) && !stop;
  assign pipe_valid   = {send && pick_second, send && !pick_second};
  assign credit_take  = send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_second <= 1'b0;
    end else if (send) begin
      prefer_second <= !pick_second;
    end
  end

  assign pipe_window  = place_window[head];
  assign pipe_lane    = place_lane[head];
  assign pipe_slope   = place_slope[head];
  assign pipe_level   = place_level[head];
  assign pipe_index   = place_index[head];
  assign pipe_coeff   = place_bank[head] ? bank_coeff_1 : bank_coeff_0;
  assign pipe_setting = place_bank[head] ? bank_setting_1 : bank_setting_0;

  // BANK USE
  always_comb begin
    previous_bank_in_use = chosen_valid && (chosen_bank != current_bank);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (place_taken[i] && place_bank[i] != current_bank) begin
        previous_bank_in_use = 1'b1;
      end
    end
  end

  assign queue_empty = !(|place_taken) && !port_valid && !age_valid && !chosen_valid;

  // TRIGGER LEVEL
  // The comparators take a new level with the second word captured after
  // the write, which is the slot recorded here.
  logic [8:0] level_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level          <= 10'd512;
      previous_level <= 10'd512;
      level_slot     <= '0;
      level_recent   <= 1'b0;
      level_age      <= '0;
    end else if (level_write) begin
      level          <= level_wdata;
      previous_level <= level;
      level_slot     <= slot[15:0] + 16'd2;
      level_recent   <= 1'b1;
      level_age      <= '0;
    end else if (level_recent) begin
      level_age      <= level_age + 9'd1;
      level_recent   <= level_age != 9'h1FF;
    end
  end

endmodule
