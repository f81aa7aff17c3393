// Sample port, trigger detection and history write of each slot.
module tpi_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          stop,
  input  logic          smp_valid,
  input  logic [79:0]   smp_data,
  input  logic          run,
  input  logic          rise_en,
  input  logic          fall_en,
  input  logic [9:0]    level,
  input  logic [9:0]    hysteresis,
  output logic          cand_valid,
  output logic [8:0]    cand_tag,
  output logic [2:0]    cand_lane,
  output logic          cand_slope,
  output logic [44:0]   slot,               // slot of the word in the port register
  output logic          history_write,
  output logic [8:0]    history_write_addr,
  output logic [159:0]  history_write_data
);

  // PORT REGISTER AND SLOT COUNTER
  logic [79:0] word;
  logic        word_valid;
  logic [79:0] prior_word;
  logic        prior_valid;

  logic slot_carry;   // the low 16 bits wrap on the next edge

  // The counter leaves reset at all ones so that the first word captured
  // after reset is slot 0. The high part steps on a carry registered a clock
  // ahead, which keeps the 45-bit carry chain out of one clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '1;
      slot_carry  <= 1'b1;
      word_valid  <= 1'b0;
      prior_valid <= 1'b0;
    end else begin
      slot[15:0]  <= slot[15:0] + 16'd1;
      slot[44:16] <= slot[44:16] + 29'(slot_carry);
      slot_carry  <= slot[15:0] == 16'hFFFE;
      word_valid  <= smp_valid && !stop;
      prior_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word       <= smp_data;
    prior_word <= word;
  end

  // HISTORY WRITE
  assign history_write      = run;
  assign history_write_addr = slot[8:0];
  assign history_write_data = {word, prior_word};

  // THRESHOLDS
  // Level and hysteresis are registered beside the port register, so a
  // change reaches the comparators with the word captured one edge after it.
  logic [9:0]         threshold;
  logic signed [11:0] lower;           // level minus hysteresis, may be negative
  logic [10:0]        upper;           // level plus hysteresis

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 10'd512;
      lower     <= 12'sd504;
      upper     <= 11'd520;
    end else begin
      threshold <= level;
      lower     <= $signed({2'b00, level}) - $signed({2'b00, hysteresis});
      upper     <= {1'b0, level} + {1'b0, hysteresis};
    end
  end

  // COMPARE
  logic [7:0] at_or_above;
  logic [7:0] below_lower;
  logic [7:0] above_upper;
  logic [7:0] compare_at_or_above;
  logic [7:0] compare_below_lower;
  logic [7:0] compare_above_upper;
  logic       compare_valid;
  logic       compare_written;
  logic       compare_prior_valid;
  logic [8:0] compare_tag;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      at_or_above[k] = word[10*k +: 10] >= threshold;
      below_lower[k] = $signed({2'b00, word[10*k +: 10]}) < lower;
      above_upper[k] = {1'b0, word[10*k +: 10]} > upper;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_at_or_above <= '0;
      compare_below_lower <= '0;
      compare_above_upper <= '0;
      compare_valid       <= 1'b0;
      compare_written     <= 1'b0;
      compare_prior_valid <= 1'b0;
      compare_tag         <= '0;
    end else begin
      compare_at_or_above <= at_or_above;
      compare_below_lower <= below_lower;
      compare_above_upper <= above_upper;
      compare_valid       <= word_valid && run;
      compare_written     <= run;
      compare_prior_valid <= prior_valid;
      compare_tag         <= slot[8:0];
    end
  end

  // ARMING CHAIN
  logic       arm_rise;
  logic       arm_fall;
  logic       next_arm_rise;
  logic       next_arm_fall;
  logic [7:0] rise;
  logic [7:0] fall;

  always_comb begin
    logic chain_rise;
    logic chain_fall;
    chain_rise = arm_rise;
    chain_fall = arm_fall;
    for (int k = 0; k < 8; k++) begin
      rise[k]    = chain_rise && compare_at_or_above[k];
      fall[k]    = chain_fall && !compare_at_or_above[k];
      chain_rise = rise_en && ((chain_rise && !compare_at_or_above[k]) || compare_below_lower[k]);
      chain_fall = fall_en && ((chain_fall && compare_at_or_above[k]) || compare_above_upper[k]);
    end
    next_arm_rise = chain_rise;
    next_arm_fall = chain_fall;
  end

  logic [7:0] crossing;
  logic [7:0] crossing_fall;
  logic       crossing_prior_valid;
  logic [8:0] crossing_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_rise             <= 1'b0;
      arm_fall             <= 1'b0;
      crossing             <= '0;
      crossing_fall        <= '0;
      crossing_prior_valid <= 1'b0;
      crossing_tag         <= '0;
    end else begin
      arm_rise             <= compare_valid && next_arm_rise;
      arm_fall             <= compare_valid && next_arm_fall;
      crossing             <= compare_valid ? (rise | fall) : 8'd0;
      crossing_fall        <= fall;
      crossing_prior_valid <= compare_prior_valid;
      crossing_tag         <= compare_tag;
    end
  end

  // ELIGIBILITY
  // The compare stage now holds the next slot. A following slot captured
  // while run is 0 is never written, so it counts as a gap here, and lane 4
  // needs it written because its entry is the next one.
  logic [7:0] window_valid;
  logic [7:0] eligible;
  logic [7:0] eligible_fall;
  logic [8:0] eligible_tag;

  assign window_valid = {{3{compare_valid}}, compare_written, {4{crossing_prior_valid}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible      <= '0;
      eligible_fall <= '0;
      eligible_tag  <= '0;
    end else begin
      eligible      <= crossing & window_valid;
      eligible_fall <= crossing_fall;
      eligible_tag  <= crossing_tag;
    end
  end

  // FIRST CROSSING
  logic [2:0] first_lane;

  always_comb begin
    first_lane = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (eligible[k]) begin
        first_lane = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_tag   <= '0;
      cand_lane  <= '0;
      cand_slope <= 1'b0;
    end else begin
      cand_valid <= (eligible != 8'd0) && run && !stop;
      cand_tag   <= eligible_tag;
      cand_lane  <= first_lane;
      cand_slope <= eligible_fall[first_lane];
    end
  end

endmodule
