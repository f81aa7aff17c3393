// Crossing pipe with its correction, its bisection over two phase tables and its output queue.
module tpi_pipe #(
  parameter int PIPE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [79:0]  in_window,
  input  logic [2:0]   in_lane,
  input  logic         in_slope,
  input  logic [9:0]   in_level,
  input  logic [47:0]  in_index,
  input  logic [5:0]   in_setting,
  input  logic [159:0] in_coeff,
  output logic         out_valid,
  output logic [63:0]  out_record,
  input  logic         out_ready,
  output logic         busy,
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_table,
  input  logic [7:0]   mem_addr,
  input  logic [47:0]  mem_wdata,
  output logic         mem_done,
  output logic [47:0]  mem_rdata
);

  logic gclk;
  logic gate_enable;

  // CORRECTION TO BISECTION
  logic         correct_ready;
  logic         correct_busy;
  logic         staged_valid;
  logic         staged_take;
  logic [127:0] staged_samples;
  logic         staged_slope;
  logic [9:0]   staged_level;
  logic         staged_no_bracket;
  logic [47:0]  staged_index;
  logic [5:0]   staged_setting;

  // PHASE TABLES
  logic        table_read;
  logic [7:0]  table_addr;
  logic [95:0] table_data;
  logic [95:0] taps;
  logic        table_hold;
  logic [1:0]  table_enable;
  logic        table_write;
  logic [7:0]  table_port_addr;

  // OUTPUT QUEUE
  logic             running;     // a crossing is held
  logic             bisect_busy;
  logic             record_valid;
  logic [63:0]      record;
  logic             record_ready;
  logic [3:0][63:0] queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_pop;

  // MEMORY ACCESS
  logic        access_issue;
  logic        access_fetch;
  logic        access_write;
  logic        access_table;
  logic [7:0]  access_addr;
  logic [47:0] access_wdata;

  // CLOCK GATE
  assign gate_enable = enable || running || busy || mem_req || access_issue || access_fetch || mem_done;

  tpi_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // CORRECTION
  tpi_correct u_correct (
    .clk               (gclk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (correct_ready),
    .in_window         (in_window),
    .in_phase          (in_lane[1:0]),
    .in_slope          (in_slope),
    .in_level          (in_level),
    .in_index          (in_index),
    .in_setting        (in_setting),
    .in_coeff          (in_coeff),
    .staged_valid      (staged_valid),
    .staged_take       (staged_take),
    .staged_samples    (staged_samples),
    .staged_slope      (staged_slope),
    .staged_level      (staged_level),
    .staged_no_bracket (staged_no_bracket),
    .staged_index      (staged_index),
    .staged_setting    (staged_setting),
    .busy              (correct_busy)
  );

  assign in_ready = enable && correct_ready;

  // BISECTION
  tpi_bisect u_bisect (
    .clk               (gclk),
    .rst_n             (rst_n),
    .staged_valid      (staged_valid),
    .staged_take       (staged_take),
    .staged_samples    (staged_samples),
    .staged_slope      (staged_slope),
    .staged_level      (staged_level),
    .staged_no_bracket (staged_no_bracket),
    .staged_index      (staged_index),
    .staged_setting    (staged_setting),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .taps              (taps),
    .record_ready      (record_ready),
    .record_valid      (record_valid),
    .record            (record),
    .busy              (bisect_busy)
  );

  // PHASE TABLE PORTS
  // The tables run on the clock ahead of the gate so that they load while the pipe is disabled.
  assign table_hold      = test_mode || stop;
  assign table_enable[0] = table_read || (access_issue && !access_table);
  assign table_enable[1] = table_read || (access_issue && access_table);
  assign table_write     = access_issue && access_write;
  assign table_port_addr = access_issue ? access_addr : table_addr;

  tpi_sram_1p256x48 u_phase_0 (
    .clk    (clk),
    .hold   (table_hold),
    .enable (table_enable[0]),
    .write  (table_write),
    .addr   (table_port_addr),
    .wdata  (access_wdata),
    .rdata  (table_data[47:0])
  );

  tpi_sram_1p256x48 u_phase_1 (
    .clk    (clk),
    .hold   (table_hold),
    .enable (table_enable[1]),
    .write  (table_write),
    .addr   (table_port_addr),
    .wdata  (access_wdata),
    .rdata  (table_data[95:48])
  );

  // MEMORY ACCESS
  // The request is registered and drives the table for one clock. A read word returns through the read data
  // register, so mem_done follows mem_req by three clocks.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_issue <= 1'b0;
      access_fetch <= 1'b0;
      mem_done     <= 1'b0;
    end else begin
      access_issue <= mem_req;
      access_fetch <= access_issue;
      mem_done     <= access_fetch;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_table <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (mem_req) begin
      access_write <= mem_write;
      access_table <= mem_table;
      access_addr  <= mem_addr;
      access_wdata <= mem_wdata;
    end
  end

  // The word is taken from the table beside the tap register, so that the answer to the register window leaves
  // from flops and keeps its latency.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else if (access_fetch) begin
      mem_rdata <= access_table ? table_data[95:48] : table_data[47:0];
    end
  end

  // OUTPUT QUEUE
  assign record_ready = !queue_count[2];
  assign queue_pop    = out_valid && out_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(record_valid);
      queue_read  <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(record_valid) - 3'(queue_pop);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (record_valid) begin
      queue[queue_write] <= record;
    end
  end

  assign out_valid  = queue_count != 3'd0;
  assign out_record = queue[queue_read];

  // BUSY
  // Registered, since the register window reads it across the block. A pipe turns busy only while enabled, so
  // the clock of lag never lets a table access meet a running pipe.
  assign running = correct_busy || bisect_busy || out_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= running;
    end
  end

endmodule
