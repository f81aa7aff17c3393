// Record FIFO from the pipes in clk_smp to the record port in clk_sys.
module tpi_record_fifo (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         stop_smp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   record_valid,
  input  logic [63:0]  record_0,
  input  logic [63:0]  record_1,
  output logic [1:0]   record_ready,
  input  logic         credit_take,
  output logic         credit_ok,
  output logic         record_written,
  output logic [7:0]   discard_gray,      // discard count in clk_smp, Gray coded
  input  logic         clk_sys,
  input  logic         rst_sys_n,
  input  logic         stop_sys,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready
);

  localparam int DEPTH = 16;

  // WRITE PORT
  logic        prefer_second;
  logic        pick_second;
  logic        write;
  logic [63:0] write_data;

  assign pick_second    = record_valid[1] && (!record_valid[0] || prefer_second);
  assign write          = (|record_valid) && !stop_smp;
  assign write_data     = pick_second ? record_1 : record_0;
  assign record_ready   = {write && pick_second, write && !pick_second};
  assign record_written = write;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      prefer_second <= 1'b0;
    end else if (write) begin
      prefer_second <= !pick_second;
    end
  end

  // ROWS
  logic [4:0]  write_ptr;
  logic [63:0] row [DEPTH];

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic        row_clock;
    logic [63:0] row_data;

    tpi_clock_gate u_row_gate (
      .clk     (clk_smp),
      .enable  (write && write_ptr[3:0] == 4'(r)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= write_data;
    end

    assign row[r] = row_data;
  end

  // RESET FLAGS ACROSS DOMAINS
  // These synchronizers take no reset, so each side keeps seeing the other
  // while it is itself in reset.
  logic sys_running;
  logic smp_running;

  tpi_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sys_reset_sync (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (rst_sys_n || test_mode),
    .q     (sys_running)
  );

  tpi_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_smp_reset_sync (
    .clk   (clk_sys),
    .rst_n (1'b1),
    .d     (rst_smp_n || test_mode),
    .q     (smp_running)
  );

  // WRITE POINTER
  // Pointers have no reset of their own. They clear only while both domains
  // are in reset, so records survive a reset of either side alone.
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_ptr_seen;

  always_ff @(posedge clk_smp) begin
    if (stop_smp && !sys_running) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 5'd1;
      write_gray <= to_gray5(write_ptr + 5'd1);
    end
  end

  tpi_sync #(.WIDTH(5)) u_read_ptr_sync (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_ptr_seen = to_binary5(read_gray_seen);

  // CREDITS
  // The dispatch takes a credit per crossing sent and the write of its
  // record gives it back, so rows plus crossings in flight never exceed 16.
  logic [4:0] in_flight;
  logic [4:0] committed;

  assign committed = write_ptr + in_flight - read_ptr_seen;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      in_flight <= '0;
      credit_ok <= 1'b0;
    end else begin
      in_flight <= in_flight + {4'd0, credit_take} - {4'd0, write};
      credit_ok <= credit_take ? (committed < 5'(DEPTH - 1)) : (committed < 5'(DEPTH));
    end
  end

  // READ SIDE
  logic [4:0] write_gray_seen;
  logic [4:0] write_ptr_seen;
  logic [4:0] read_ptr;
  logic [4:0] read_next;
  logic [4:0] target;
  logic       start_pending;
  logic       stepping;
  logic       discarding;
  logic       serving;
  logic       offered;
  logic       passed;
  logic       load;
  logic [7:0] discard_count;
  logic [7:0] discard_gray_sys;

  tpi_sync #(.WIDTH(5)) u_write_ptr_sync (
    .clk   (clk_sys),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign write_ptr_seen = to_binary5(write_gray_seen);

  // The output register holds the row at the read pointer, and the pointer
  // moves only when the record passes. A record caught by rst_sys_n is thus
  // still in the FIFO and is counted when the pointer steps over it.
  assign discarding = stepping && (read_ptr != target);
  assign serving    = !start_pending && !discarding;
  assign passed     = offered && rec_ready && !stop_sys;
  assign read_next  = passed ? read_ptr + 5'd1 : read_ptr;
  assign load       = serving && (!offered || passed) && (read_next != write_ptr_seen);
  assign rec_valid  = offered && !stop_sys;

  always_ff @(posedge clk_sys) begin
    if (stop_sys && !smp_running) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (discarding || passed) begin
      read_ptr  <= read_ptr + 5'd1;
      read_gray <= to_gray5(read_ptr + 5'd1);
    end
  end

  always_ff @(posedge clk_sys) begin
    if (start_pending) begin
      target <= write_ptr_seen;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      start_pending    <= 1'b1;
      stepping         <= 1'b0;
      offered          <= 1'b0;
      rec_data         <= '0;
      discard_count    <= '0;
      discard_gray_sys <= '0;
    end else begin
      start_pending <= 1'b0;
      stepping      <= start_pending || discarding;
      if (load) begin
        offered  <= 1'b1;
        rec_data <= row[read_next[3:0]];
      end else if (passed) begin
        offered  <= 1'b0;
      end
      if (discarding) begin
        discard_count    <= discard_count + 8'd1;
        discard_gray_sys <= to_gray8(discard_count + 8'd1);
      end
    end
  end

  // DISCARD COUNT TO CLK_SMP
  // rst_sys_n clears the count on one edge, which can change several bits of
  // its Gray code at once. clk_smp passes a synchronized value on only when
  // two successive samples agree, so that a sample taken across the clear is
  // never read.
  logic [7:0] discard_gray_sampled;
  logic [7:0] discard_gray_last;

  tpi_sync #(.WIDTH(8)) u_discard_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (discard_gray_sys),
    .q     (discard_gray_sampled)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      discard_gray_last <= '0;
      discard_gray      <= '0;
    end else begin
      discard_gray_last <= discard_gray_sampled;
      if (discard_gray_sampled == discard_gray_last) begin
        discard_gray <= discard_gray_sampled;
      end
    end
  end

  function automatic logic [4:0] to_gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] to_binary5(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [7:0] to_gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

endmodule
