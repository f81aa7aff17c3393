// Trigger-time interpolator of one oscilloscope channel.
module suining_tpi #(
  parameter int NUM_PIPES = 2
) (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         smp_valid,
  input  logic [79:0]  smp_data,
  output logic         cand_valid,
  output logic [8:0]   cand_tag,
  output logic [2:0]   cand_lane,
  output logic         cand_slope,
  input  logic         qual_valid,
  input  logic [8:0]   qual_tag,
  input  logic [2:0]   qual_lane,
  input  logic         qual_slope,
  input  logic         clk_sys,
  input  logic         rst_sys_n,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam logic [1:0] PIPE_MASK = (NUM_PIPES > 1) ? 2'b11 : 2'b01;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCKS
  logic smp_clock;
  logic sys_clock;
  logic apb_clock;

  tpi_clock_mux u_clk_mux_smp (
    .clk_func  (clk_smp),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clock)
  );

  tpi_clock_mux u_clk_mux_sys (
    .clk_func  (clk_sys),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (sys_clock)
  );

  tpi_clock_mux u_clk_mux_p (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // RESETS
  logic smp_rst_n;
  logic smp_stop;
  logic sys_rst_n;
  logic sys_stop;
  logic apb_rst_n;
  logic memory_hold;

  tpi_reset_sync u_rst_smp (
    .clk       (smp_clock),
    .rst_n_pin (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n),
    .stop      (smp_stop)
  );

  tpi_reset_sync u_rst_sys (
    .clk       (sys_clock),
    .rst_n_pin (rst_sys_n),
    .test_mode (test_mode),
    .rst_n     (sys_rst_n),
    .stop      (sys_stop)
  );

  tpi_reset_sync u_rst_p (
    .clk       (apb_clock),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n),
    .stop      ()
  );

  assign memory_hold = test_mode || smp_stop;

  // REGISTER PORT
  logic        access;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  tpi_apb_bridge u_bridge (
    .pclk         (apb_clock),
    .presetn      (apb_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .clk_smp      (smp_clock),
    .rst_smp_n    (smp_rst_n),
    .test_mode    (test_mode),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  logic        run;
  logic        run_rise;
  logic        rise_en;
  logic        fall_en;
  logic [1:0]  pipe_enable;
  logic [9:0]  hysteresis;
  logic        level_write;
  logic [9:0]  level_wdata;
  logic [9:0]  level;
  logic [15:0] level_slot;
  logic        level_recent;
  logic        cal_load_start;
  logic [5:0]  cal_load_setting;
  logic        cal_pending;
  logic        cal_recent;
  logic        cal_loader_busy;
  logic [5:0]  cal_active_setting;
  logic [15:0] cal_slot;
  logic        cal_mem_req;
  logic        cal_mem_done;
  logic [63:0] cal_mem_rdata;
  logic [1:0]  pipe_mem_req;
  logic        mem_write;
  logic        mem_table;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [1:0]  pipe_mem_done;
  logic [47:0] pipe_mem_rdata_0;
  logic [47:0] pipe_mem_rdata_1;
  logic [1:0]  pipe_busy;
  logic        queue_empty;
  logic        drop_full;
  logic        drop_stale;
  logic        record_written;
  logic [7:0]  discard_gray;

  tpi_regs #(.NUM_PIPES(NUM_PIPES)) u_regs (
    .clk                (smp_clock),
    .rst_n              (smp_rst_n),
    .access             (access),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .run                (run),
    .run_rise           (run_rise),
    .rise_en            (rise_en),
    .fall_en            (fall_en),
    .pipe_enable        (pipe_enable),
    .hysteresis         (hysteresis),
    .level_write        (level_write),
    .level_wdata        (level_wdata),
    .level              (level),
    .level_slot         (level_slot),
    .level_recent       (level_recent),
    .cal_load_start     (cal_load_start),
    .cal_load_setting   (cal_load_setting),
    .cal_pending        (cal_pending),
    .cal_recent         (cal_recent),
    .cal_loader_busy    (cal_loader_busy),
    .cal_active_setting (cal_active_setting),
    .cal_slot           (cal_slot),
    .cal_mem_req        (cal_mem_req),
    .cal_mem_done       (cal_mem_done),
    .cal_mem_rdata      (cal_mem_rdata),
    .pipe_mem_req       (pipe_mem_req),
    .mem_write          (mem_write),
    .mem_table          (mem_table),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .pipe_mem_done      (pipe_mem_done),
    .pipe_mem_rdata_0   (pipe_mem_rdata_0),
    .pipe_mem_rdata_1   (pipe_mem_rdata_1),
    .pipe_busy          (pipe_busy),
    .queue_empty        (queue_empty),
    .drop_full          (drop_full),
    .drop_stale         (drop_stale),
    .record_written     (record_written),
    .discard_gray       (discard_gray)
  );

  // INGRESS AND HISTORY
  logic [44:0]  slot;
  logic         history_write;
  logic [8:0]   history_write_addr;
  logic [159:0] history_write_data;
  logic         history_read;
  logic [8:0]   history_read_addr;
  logic [159:0] history_read_data;
  logic         written_none;
  logic [8:0]   written_newest;
  logic [8:0]   written_oldest;
  logic         macro_write_enable;
  logic [8:0]   macro_write_addr;
  logic [159:0] macro_write_data;
  logic         macro_read_enable;
  logic [8:0]   macro_read_addr;
  logic [159:0] macro_read_data;

  tpi_ingress u_ingress (
    .clk                (smp_clock),
    .rst_n              (smp_rst_n),
    .stop               (smp_stop),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .run                (run),
    .rise_en            (rise_en),
    .fall_en            (fall_en),
    .level              (level),
    .hysteresis         (hysteresis),
    .cand_valid         (cand_valid),
    .cand_tag           (cand_tag),
    .cand_lane          (cand_lane),
    .cand_slope         (cand_slope),
    .slot               (slot),
    .history_write      (history_write),
    .history_write_addr (history_write_addr),
    .history_write_data (history_write_data)
  );

  tpi_history u_history (
    .clk                (smp_clock),
    .rst_n              (smp_rst_n),
    .stop               (smp_stop),
    .run_rise           (run_rise),
    .write_enable       (history_write),
    .write_addr         (history_write_addr),
    .write_data         (history_write_data),
    .read_enable        (history_read),
    .read_addr          (history_read_addr),
    .read_data          (history_read_data),
    .written_none       (written_none),
    .written_newest     (written_newest),
    .written_oldest     (written_oldest),
    .macro_write_enable (macro_write_enable),
    .macro_write_addr   (macro_write_addr),
    .macro_write_data   (macro_write_data),
    .macro_read_enable  (macro_read_enable),
    .macro_read_addr    (macro_read_addr),
    .macro_read_data    (macro_read_data)
  );

  tpi_sram_2p512x32 u_hist_0 (
    .write_clk    (smp_clock),
    .read_clk     (smp_clock),
    .hold         (memory_hold),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[31:0]),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_read_data[31:0])
  );

  tpi_sram_2p512x32 u_hist_1 (
    .write_clk    (smp_clock),
    .read_clk     (smp_clock),
    .hold         (memory_hold),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[63:32]),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_read_data[63:32])
  );

  tpi_sram_2p512x32 u_hist_2 (
    .write_clk    (smp_clock),
    .read_clk     (smp_clock),
    .hold         (memory_hold),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[95:64]),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_read_data[95:64])
  );

  tpi_sram_2p512x32 u_hist_3 (
    .write_clk    (smp_clock),
    .read_clk     (smp_clock),
    .hold         (memory_hold),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[127:96]),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_read_data[127:96])
  );

  tpi_sram_2p512x32 u_hist_4 (
    .write_clk    (smp_clock),
    .read_clk     (smp_clock),
    .hold         (memory_hold),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[159:128]),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_read_data[159:128])
  );

  // CALIBRATION
  logic [159:0] bank_coeff_0;
  logic [159:0] bank_coeff_1;
  logic [5:0]   bank_setting_0;
  logic [5:0]   bank_setting_1;
  logic         current_bank;
  logic         previous_bank_in_use;
  logic         cal_macro_enable;
  logic         cal_macro_write;
  logic [7:0]   cal_macro_addr;
  logic [63:0]  cal_macro_wdata;
  logic [63:0]  cal_macro_rdata;

  tpi_cal u_cal_ctrl (
    .clk                  (smp_clock),
    .rst_n                (smp_rst_n),
    .slot                 (slot[15:0]),
    .load_start           (cal_load_start),
    .load_setting         (cal_load_setting),
    .previous_bank_in_use (previous_bank_in_use),
    .mem_req              (cal_mem_req),
    .mem_write            (mem_write),
    .mem_addr             (mem_addr),
    .mem_wdata            (mem_wdata),
    .mem_done             (cal_mem_done),
    .mem_rdata            (cal_mem_rdata),
    .loader_busy          (cal_loader_busy),
    .pending              (cal_pending),
    .active_setting       (cal_active_setting),
    .bank_coeff_0         (bank_coeff_0),
    .bank_coeff_1         (bank_coeff_1),
    .bank_setting_0       (bank_setting_0),
    .bank_setting_1       (bank_setting_1),
    .current_bank         (current_bank),
    .cal_slot             (cal_slot),
    .cal_recent           (cal_recent),
    .macro_enable         (cal_macro_enable),
    .macro_write          (cal_macro_write),
    .macro_addr           (cal_macro_addr),
    .macro_wdata          (cal_macro_wdata),
    .macro_rdata          (cal_macro_rdata)
  );

  tpi_sram_1p256x64 u_cal (
    .clk    (smp_clock),
    .hold   (memory_hold),
    .enable (cal_macro_enable),
    .write  (cal_macro_write),
    .addr   (cal_macro_addr),
    .wdata  (cal_macro_wdata),
    .rdata  (cal_macro_rdata)
  );

  // DISPATCH
  logic [1:0]   pipe_ready;
  logic [1:0]   pipe_valid;
  logic [79:0]  pipe_window;
  logic [2:0]   pipe_lane;
  logic         pipe_slope;
  logic [9:0]   pipe_level;
  logic [47:0]  pipe_index;
  logic [5:0]   pipe_setting;
  logic [159:0] pipe_coeff;
  logic         credit_ok;
  logic         credit_take;

  tpi_dispatch u_dispatch (
    .clk                  (smp_clock),
    .rst_n                (smp_rst_n),
    .stop                 (smp_stop),
    .qual_valid           (qual_valid),
    .qual_tag             (qual_tag),
    .qual_lane            (qual_lane),
    .qual_slope           (qual_slope),
    .slot                 (slot),
    .history_read         (history_read),
    .history_read_addr    (history_read_addr),
    .history_read_data    (history_read_data),
    .written_none         (written_none),
    .written_newest       (written_newest),
    .written_oldest       (written_oldest),
    .level_write          (level_write),
    .level_wdata          (level_wdata),
    .level                (level),
    .level_slot           (level_slot),
    .level_recent         (level_recent),
    .bank_coeff_0         (bank_coeff_0),
    .bank_coeff_1         (bank_coeff_1),
    .bank_setting_0       (bank_setting_0),
    .bank_setting_1       (bank_setting_1),
    .current_bank         (current_bank),
    .cal_slot             (cal_slot[10:0]),
    .cal_recent           (cal_recent),
    .previous_bank_in_use (previous_bank_in_use),
    .pipe_enable          (pipe_enable),
    .pipe_ready           (pipe_ready),
    .pipe_valid           (pipe_valid),
    .pipe_window          (pipe_window),
    .pipe_lane            (pipe_lane),
    .pipe_slope           (pipe_slope),
    .pipe_level           (pipe_level),
    .pipe_index           (pipe_index),
    .pipe_setting         (pipe_setting),
    .pipe_coeff           (pipe_coeff),
    .credit_ok            (credit_ok),
    .credit_take          (credit_take),
    .drop_full            (drop_full),
    .drop_stale           (drop_stale),
    .queue_empty          (queue_empty)
  );

  // CROSSING PIPES
  // Both pipes keep their fixed instance names. With one pipe configured
  // the second has its enable, in_valid and mem_req held low and its
  // outputs masked, so synthesis removes it with its tables.
  logic [1:0]  pipe_in_ready;
  logic [1:0]  pipe_out_valid;
  logic [63:0] pipe_out_record_0;
  logic [63:0] pipe_out_record_1;
  logic [1:0]  pipe_out_ready;
  logic [1:0]  pipe_busy_raw;
  logic [1:0]  pipe_mem_done_raw;

  tpi_pipe #(.PIPE(0)) u_pipe_0 (
    .clk        (smp_clock),
    .rst_n      (smp_rst_n),
    .stop       (smp_stop),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (pipe_enable[0]),
    .in_valid   (pipe_valid[0]),
    .in_ready   (pipe_in_ready[0]),
    .in_window  (pipe_window),
    .in_lane    (pipe_lane),
    .in_slope   (pipe_slope),
    .in_level   (pipe_level),
    .in_index   (pipe_index),
    .in_setting (pipe_setting),
    .in_coeff   (pipe_coeff),
    .out_valid  (pipe_out_valid[0]),
    .out_record (pipe_out_record_0),
    .out_ready  (pipe_out_ready[0]),
    .busy       (pipe_busy_raw[0]),
    .mem_req    (pipe_mem_req[0]),
    .mem_write  (mem_write),
    .mem_table  (mem_table),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata[47:0]),
    .mem_done   (pipe_mem_done_raw[0]),
    .mem_rdata  (pipe_mem_rdata_0)
  );

  tpi_pipe #(.PIPE(1)) u_pipe_1 (
    .clk        (smp_clock),
    .rst_n      (smp_rst_n),
    .stop       (smp_stop),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (pipe_enable[1] && PIPE_MASK[1]),
    .in_valid   (pipe_valid[1] && PIPE_MASK[1]),
    .in_ready   (pipe_in_ready[1]),
    .in_window  (pipe_window),
    .in_lane    (pipe_lane),
    .in_slope   (pipe_slope),
    .in_level   (pipe_level),
    .in_index   (pipe_index),
    .in_setting (pipe_setting),
    .in_coeff   (pipe_coeff),
    .out_valid  (pipe_out_valid[1]),
    .out_record (pipe_out_record_1),
    .out_ready  (pipe_out_ready[1]),
    .busy       (pipe_busy_raw[1]),
    .mem_req    (pipe_mem_req[1] && PIPE_MASK[1]),
    .mem_write  (mem_write),
    .mem_table  (mem_table),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata[47:0]),
    .mem_done   (pipe_mem_done_raw[1]),
    .mem_rdata  (pipe_mem_rdata_1)
  );

  assign pipe_ready    = pipe_in_ready & PIPE_MASK;
  assign pipe_busy     = pipe_busy_raw & PIPE_MASK;
  assign pipe_mem_done = pipe_mem_done_raw & PIPE_MASK;

  // RECORD FIFO
  tpi_record_fifo u_fifo (
    .clk_smp        (smp_clock),
    .rst_smp_n      (smp_rst_n),
    .stop_smp       (smp_stop),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .record_valid   (pipe_out_valid & PIPE_MASK),
    .record_0       (pipe_out_record_0),
    .record_1       (pipe_out_record_1),
    .record_ready   (pipe_out_ready),
    .credit_take    (credit_take),
    .credit_ok      (credit_ok),
    .record_written (record_written),
    .discard_gray   (discard_gray),
    .clk_sys        (sys_clock),
    .rst_sys_n      (sys_rst_n),
    .stop_sys       (sys_stop),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready)
  );

endmodule
