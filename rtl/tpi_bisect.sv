// Bisection of four interleaved crossings against the phase tables, one step every four clocks each.
module tpi_bisect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         staged_valid,
  output logic         staged_take,
  input  logic [127:0] staged_samples,
  input  logic         staged_slope,
  input  logic [9:0]   staged_level,
  input  logic         staged_no_bracket,
  input  logic [47:0]  staged_index,
  input  logic [5:0]   staged_setting,
  output logic         table_read,
  output logic [7:0]   table_addr,
  input  logic [95:0]  table_data,  // taps 4-7 above taps 0-3
  output logic [95:0]  taps,
  input  logic         record_ready,
  output logic         record_valid,
  output logic [63:0]  record,
  output logic         busy
);

  typedef struct packed {
    logic             busy;
    logic [7:0]       mask;   // bit under test, 0 once the fraction is final
    logic [7:0]       probe;  // phase of the current read, later the fraction
    logic [1:0]       order;
    logic             slope;
    logic [9:0]       level;
    logic             no_bracket;
    logic [5:0]       setting;
    logic [47:0]      index;
    logic [7:0][15:0] samples;
  } slot_t;

  // SLOT RING
  slot_t decide_slot;
  slot_t tap_slot;
  slot_t product_slot;
  slot_t sum_slot;
  slot_t next_slot;

  // DATA PATH
  logic [7:0][1:0][27:0] product;  // carry-save pairs
  logic [17:0][31:0]     sum_rows;
  logic [1:0][31:0]      partial;  // carry-save sum less the threshold

  // DECISION
  logic       at_or_above;
  logic       decision;
  logic       turn_bisecting;   // a bit is under test
  logic       turn_continuing;  // a further read follows this decision
  logic       turn_finishing;   // the fraction is final after this decision, or already was
  logic       turn_in_order;    // the record is next in order
  logic [7:0] probe_next;
  logic       push;
  logic       free;
  logic [1:0] take_order;
  logic [1:0] push_order;

  // TAP REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= table_data;
    end
  end

  // CARRY-SAVE REDUCTION
  function automatic logic [1:0][31:0] compress(input logic [17:0][31:0] rows_in, input int count_in);
    logic [17:0][31:0] rows;
    logic [17:0][31:0] next;
    int count;
    int filled;
    rows  = rows_in;
    count = count_in;
    while (count > 2) begin
      next   = '0;
      filled = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        next[filled]     = rows[g] ^ rows[g + 1] ^ rows[g + 2];
        next[filled + 1] = ((rows[g] & rows[g + 1]) | (rows[g] & rows[g + 2]) | (rows[g + 1] & rows[g + 2])) << 1;
        filled += 2;
      end
      for (int g = count - count % 3; g < count; g++) begin
        next[filled] = rows[g];
        filled += 1;
      end
      rows  = next;
      count = filled;
    end
    return {rows[1], rows[0]};
  endfunction

  // SIGN OF A SUM
  // A parallel-prefix carry into the top bit keeps the decision short whatever adder the synthesis picks.
  function automatic logic sum_sign(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 31; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return a[31] ^ b[31] ^ generate_bits[30];
  endfunction

  // BOOTH PRODUCT ROWS
  // Each inverted row carries its sign bit complemented, which leaves a constant of -65536 * 1365 per product for
  // the sum stage. The +1 of a negative digit sits in the free low bits of the next row.
  function automatic logic [1:0][27:0] booth_product(input logic [11:0] tap, input logic [15:0] sample);
    logic [17:0][31:0] rows;
    logic [12:0]       digits;
    logic [5:0]        negative;
    logic              one;
    logic              two;
    logic [16:0]       chosen;
    logic [16:0]       term;
    logic [1:0][31:0]  pair;
    rows   = '0;
    digits = {tap, 1'b0};
    for (int k = 0; k < 6; k++) begin
      negative[k] = digits[2 * k + 2];
      one         = digits[2 * k + 1] ^ digits[2 * k];
      two         = digits[2 * k + 2] ? !digits[2 * k + 1] && !digits[2 * k] : digits[2 * k + 1] && digits[2 * k];
      chosen      = one ? {sample[15], sample} : (two ? {sample, 1'b0} : 17'd0);
      term        = chosen ^ {17{negative[k]}};
      rows[k]     = 32'({!term[16], term[15:0]}) << (2 * k);
    end
    for (int k = 0; k < 6; k++) begin
      rows[k + 1][2 * k] = negative[k];
    end
    pair = compress(rows, 7);
    return {pair[1][27:0], pair[0][27:0]};
  endfunction

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        product[j] <= booth_product(taps[12 * j +: 12], product_slot.samples[j]);
      end
    end
  end

  // SUM LESS THRESHOLD
  // The two threshold rows add 8 * -89456640 - level * 4096 modulo 2^32, so the sign of the total is the decision.
  always_comb begin
    sum_rows = '0;
    for (int j = 0; j < 8; j++) begin
      sum_rows[2 * j]     = 32'(product[j][0]);
      sum_rows[2 * j + 1] = 32'(product[j][1]);
    end
    sum_rows[16] = 32'hD518_1000;
    sum_rows[17] = {10'd0, ~sum_slot.level, 12'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= compress(sum_rows, 18);
    end
  end

  // TURN FLAGS
  // Decoded a clock ahead from the slot about to decide, so that the take and the table enable stay short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_bisecting  <= 1'b0;
      turn_continuing <= 1'b0;
      turn_finishing  <= 1'b0;
      turn_in_order   <= 1'b0;
    end else begin
      turn_bisecting  <= sum_slot.busy && (|sum_slot.mask);
      turn_continuing <= sum_slot.busy && (|sum_slot.mask[7:1]);
      turn_finishing  <= sum_slot.busy && (sum_slot.mask[0] || !(|sum_slot.mask));
      turn_in_order   <= sum_slot.order == push_order + 2'(push);
    end
  end

  // DECISION
  assign at_or_above = !sum_sign(partial[0], partial[1]);
  assign decision    = at_or_above == decide_slot.slope;
  assign probe_next  = (decide_slot.probe & ~decide_slot.mask) | (decision ? decide_slot.mask : 8'h00) | (decide_slot.mask >> 1);

  // RECORD HAND-OFF
  // A finished slot waits for its turn in order, so a stalled record port cannot reorder records.
  assign push  = turn_finishing && turn_in_order && record_ready;
  assign free  = !decide_slot.busy || push;

  assign staged_take  = free && staged_valid;
  assign record_valid = push;
  assign record       = {decide_slot.slope, decide_slot.no_bracket, decide_slot.setting, decide_slot.index, probe_next};

  // NEXT READ
  assign table_read = staged_take || turn_continuing;
  assign table_addr = staged_take ? 8'h80 : probe_next;

  always_comb begin
    next_slot = decide_slot;
    if (staged_take) begin
      next_slot.busy       = 1'b1;
      next_slot.mask       = 8'h80;
      next_slot.probe      = 8'h80;
      next_slot.order      = take_order;
      next_slot.slope      = staged_slope;
      next_slot.level      = staged_level;
      next_slot.no_bracket = staged_no_bracket;
      next_slot.setting    = staged_setting;
      next_slot.index      = staged_index;
      next_slot.samples    = staged_samples;
    end else if (push) begin
      next_slot.busy = 1'b0;
    end else if (turn_bisecting) begin
      next_slot.mask  = decide_slot.mask >> 1;
      next_slot.probe = probe_next;
    end
  end

  // RING AND ORDER COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_slot     <= '0;
      product_slot <= '0;
      sum_slot     <= '0;
      decide_slot  <= '0;
      take_order   <= '0;
      push_order   <= '0;
    end else begin
      tap_slot     <= next_slot;
      product_slot <= tap_slot;
      sum_slot     <= product_slot;
      decide_slot  <= sum_slot;
      take_order   <= take_order + 2'(staged_take);
      push_order   <= push_order + 2'(push);
    end
  end

  assign busy = tap_slot.busy || product_slot.busy || sum_slot.busy || decide_slot.busy;

endmodule
