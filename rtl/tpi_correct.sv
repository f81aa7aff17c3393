// Gain, offset and skew correction of a crossing window, one sample a clock, with a staging register.
module tpi_correct (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [79:0]  in_window,
  input  logic [1:0]   in_phase,
  input  logic         in_slope,
  input  logic [9:0]   in_level,
  input  logic [47:0]  in_index,
  input  logic [5:0]   in_setting,
  input  logic [159:0] in_coeff,
  output logic         staged_valid,
  input  logic         staged_take,
  output logic [127:0] staged_samples,  // y[j] in bits 16j+15:16j
  output logic         staged_slope,
  output logic [9:0]   staged_level,
  output logic         staged_no_bracket,
  output logic [47:0]  staged_index,
  output logic [5:0]   staged_setting,
  output logic         busy
);

  typedef struct packed {
    logic        slope;
    logic [9:0]  level;
    logic [47:0] index;
    logic [5:0]  setting;
  } crossing_t;

  // CAPTURE
  logic             capture_valid;
  logic             capture_load;
  logic             capture_last;
  logic [2:0]       capture_position;
  logic [7:0][9:0]  capture_window;
  logic [1:0]       capture_phase;
  logic [3:0][39:0] capture_coeff;
  crossing_t        capture_crossing;
  logic [9:0]       sample;
  logic [39:0]      coeff;

  // OFFSET STAGE
  logic        offset_valid;
  logic [2:0]  offset_position;
  logic [13:0] offset_diff;
  logic [15:0] offset_gain;
  logic [11:0] offset_skew;
  logic [10:0] offset_slope;

  // SCALE STAGE
  logic        scale_valid;
  logic [2:0]  scale_position;
  logic [21:0] scale_gain_low;   // diff times gain bits 7:0
  logic [21:0] scale_gain_high;  // diff times gain bits 15:8
  logic [17:0] scale_skew_low;   // skew times slope bits 5:0
  logic [15:0] scale_skew_high;  // skew times slope bits 10:6, modulo 2^16

  // TERM STAGE
  logic        term_valid;
  logic [2:0]  term_position;
  logic [15:0] term_gained;
  logic [13:0] term_skew;
  logic [29:0] gain_product;
  logic [21:0] skew_product;

  // ASSEMBLY
  logic             advance;
  logic             assembly_full;
  logic             assembly_full_next;
  logic             crossing_load;
  logic [7:0][15:0] assembly;
  crossing_t        assembly_crossing;

  // STAGING
  logic        staged_load;
  logic        staged_valid_next;
  logic [16:0] level_quarter;
  logic        below_3;
  logic        below_4;
  logic        bracket;
  crossing_t   staged_crossing;

  // FLOW CONTROL
  // The sample stages move together and stop while a whole window waits for the staging register. The stop
  // leaves out a take in the same clock. advance and the load of the crossing fields are registered from the
  // next state of the stages, so that staged_valid and the take stay off the wide enables.
  assign staged_load        = assembly_full && !staged_valid;
  assign staged_valid_next  = staged_load || (staged_valid && !staged_take);
  assign assembly_full_next = advance ? term_valid && term_position == 3'd7 : assembly_full;
  assign capture_last       = capture_position == 3'd7;
  assign in_ready           = !capture_valid || (capture_last && advance);
  assign capture_load       = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance       <= 1'b1;
      crossing_load <= 1'b0;
    end else begin
      advance       <= !(assembly_full_next && staged_valid_next);
      crossing_load <= !(assembly_full_next && staged_valid_next) &&
                       (advance ? scale_valid && scale_position == 3'd0 : term_valid && term_position == 3'd0);
    end
  end

  assign busy = capture_valid || offset_valid || scale_valid || term_valid || assembly_full || staged_valid;

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      capture_position <= '0;
    end else if (capture_load) begin
      capture_valid    <= 1'b1;
      capture_position <= '0;
    end else if (advance && capture_valid) begin
      capture_valid    <= !capture_last;
      capture_position <= capture_position + 3'd1;
    end
  end

  // The window registers load whenever the stage is free, valid or not, which keeps in_valid off their wide enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_window   <= '0;
      capture_phase    <= '0;
      capture_coeff    <= '0;
      capture_crossing <= '0;
    end else if (in_ready) begin
      capture_window   <= in_window;
      capture_phase    <= in_phase;
      capture_coeff    <= in_coeff;
      capture_crossing <= '{slope: in_slope, level: in_level, index: in_index, setting: in_setting};
    end
  end

  // ROTATION AND OFFSET
  assign sample = capture_window[capture_position];
  assign coeff  = capture_coeff[2'(capture_phase + capture_position[1:0])];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid    <= 1'b0;
      offset_position <= '0;
      offset_diff     <= '0;
      offset_gain     <= '0;
      offset_skew     <= '0;
      offset_slope    <= '0;
    end else if (advance) begin
      offset_valid    <= capture_valid;
      offset_position <= capture_position;
      offset_diff     <= {2'b00, sample, 2'b00} - {{2{coeff[27]}}, coeff[27:16]};
      offset_gain     <= coeff[15:0];
      offset_skew     <= coeff[39:28];
      offset_slope    <= {1'b0, capture_window[4]} - {1'b0, capture_window[3]};
    end
  end

  // GAIN AND SKEW PRODUCTS
  // Each product is split into two narrower ones, added in the next stage, to keep a multiplier within a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid     <= 1'b0;
      scale_position  <= '0;
      scale_gain_low  <= '0;
      scale_gain_high <= '0;
      scale_skew_low  <= '0;
      scale_skew_high <= '0;
    end else if (advance) begin
      scale_valid     <= offset_valid;
      scale_position  <= offset_position;
      scale_gain_low  <= 22'($signed(offset_diff) * $signed({1'b0, offset_gain[7:0]}));
      scale_gain_high <= 22'($signed(offset_diff) * $signed({1'b0, offset_gain[15:8]}));
      scale_skew_low  <= 18'($signed(offset_skew) * $signed({1'b0, offset_slope[5:0]}));
      scale_skew_high <= 16'($signed(offset_skew) * $signed(offset_slope[10:6]));
    end
  end

  // TERMS
  assign gain_product = {scale_gain_high, 8'd0} + 30'($signed(scale_gain_low));
  assign skew_product = {scale_skew_high, 6'd0} + 22'($signed(scale_skew_low));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid    <= 1'b0;
      term_position <= '0;
      term_gained   <= '0;
      term_skew     <= '0;
    end else if (advance) begin
      term_valid    <= scale_valid;
      term_position <= scale_position;
      term_gained   <= gain_product[29:14];
      term_skew     <= skew_product[21:8];
    end
  end

  // SKEW SUBTRACTION INTO THE ASSEMBLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
    end else begin
      assembly_full <= assembly_full_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (advance && term_valid) begin
      assembly[term_position] <= term_gained - {{2{term_skew[13]}}, term_skew};
    end
  end

  // Sample 0 reaches the assembly while sample 3 of the same window is still in the capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_crossing <= '0;
    end else if (crossing_load) begin
      assembly_crossing <= capture_crossing;
    end
  end

  // BRACKET CHECK AND STAGING
  assign level_quarter = {5'b00000, assembly_crossing.level, 2'b00};
  assign below_3       = $signed({assembly[3][15], assembly[3]}) < $signed(level_quarter);
  assign below_4       = $signed({assembly[4][15], assembly[4]}) < $signed(level_quarter);
  assign bracket       = assembly_crossing.slope ? (!below_3 && below_4) : (below_3 && !below_4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= staged_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_samples    <= '0;
      staged_no_bracket <= 1'b0;
      staged_crossing   <= '0;
    end else if (staged_load) begin
      staged_samples    <= assembly;
      staged_no_bracket <= !bracket;
      staged_crossing   <= assembly_crossing;
    end
  end

  assign staged_slope   = staged_crossing.slope;
  assign staged_level   = staged_crossing.level;
  assign staged_index   = staged_crossing.index;
  assign staged_setting = staged_crossing.setting;

endmodule
