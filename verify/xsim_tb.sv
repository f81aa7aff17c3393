`timescale 1ns/1ps

module tpi_xsim_tb;

  localparam int RESET_PCLK_CYCLES = 24;
  localparam int IDLE_SMP_CYCLES   = 600;
  localparam int APB_TIMEOUT       = 64;

  // The ID that the design reads: +id=<hex>, given by verify/xsim.sh
  logic [31:0] expected_id;
  initial begin
    if (!$value$plusargs("id=%h", expected_id)) begin
      $display("xsim: no expected ID given (+id=<hex>)");
      $display("XSIM FAIL");
      $finish;
    end
    $display("xsim: expected ID 0x%08h", expected_id);
  end

  // CLOCKS
  logic clk_smp  = 1'b0;
  logic clk_sys  = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;

  always #4.1665 clk_smp = !clk_smp;
  always #5.0 clk_sys = !clk_sys;
  always #10.0 pclk = !pclk;
  always #20.0 scan_clk = !scan_clk;

  // PORTS
  logic         rst_smp_n  = 1'b0;
  logic         rst_sys_n  = 1'b0;
  logic         presetn    = 1'b0;
  logic         smp_valid  = 1'b0;
  logic [79:0]  smp_data   = '0;
  logic         qual_valid = 1'b0;
  logic [8:0]   qual_tag   = '0;
  logic [2:0]   qual_lane  = '0;
  logic         qual_slope = 1'b0;
  logic         rec_ready  = 1'b1;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [11:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic         cand_valid;
  logic [8:0]   cand_tag;
  logic [2:0]   cand_lane;
  logic         cand_slope;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_out;

  suining_tpi u_dut (.*);

  // UNKNOWN COUNTS
  typedef enum int {
    CAND_VALID, CAND_TAG, CAND_LANE, CAND_SLOPE, REC_VALID, REC_DATA,
    PREADY, PSLVERR, PRDATA, SCAN_OUT, CHECK_COUNT
  } check_t;

  function automatic string name_of(int check);
    case (check)
      CAND_VALID: return "cand_valid";
      CAND_TAG:   return "cand_tag";
      CAND_LANE:  return "cand_lane";
      CAND_SLOPE: return "cand_slope";
      REC_VALID:  return "rec_valid";
      REC_DATA:   return "rec_data";
      PREADY:     return "pready";
      PSLVERR:    return "pslverr";
      PRDATA:     return "prdata";
      default:    return "scan_out";
    endcase
  endfunction

  function automatic string rule_of(int check);
    case (check)
      CAND_TAG, CAND_LANE, CAND_SLOPE: return "when cand_valid";
      REC_DATA:                        return "when rec_valid";
      PRDATA:                          return "when pready in a read";
      default:                         return "always";
    endcase
  endfunction

  int    samples [CHECK_COUNT];
  int    unknown [CHECK_COUNT];
  real   first_unknown [CHECK_COUNT];
  int    idle_unknown [CHECK_COUNT];
  logic  released = 1'b0;
  logic  reading  = 1'b0;
  real   release_time;

  task automatic sample(check_t check, logic known, logic qualified);
    if (!qualified) begin
      if (!known) idle_unknown[check]++;
    end else begin
      samples[check]++;
      if (!known) begin
        if (unknown[check] == 0) first_unknown[check] = $realtime;
        unknown[check]++;
      end
    end
  endtask

  // Outputs are sampled on the falling edge of their clock, half a period
  // after the rising edge that moves them.
  always @(negedge clk_smp) if (released) begin
    sample(CAND_VALID, !$isunknown(cand_valid), 1'b1);
    sample(CAND_TAG, !$isunknown(cand_tag), cand_valid === 1'b1);
    sample(CAND_LANE, !$isunknown(cand_lane), cand_valid === 1'b1);
    sample(CAND_SLOPE, !$isunknown(cand_slope), cand_valid === 1'b1);
    sample(SCAN_OUT, !$isunknown(scan_out), 1'b1);
  end

  always @(negedge clk_sys) if (released) begin
    sample(REC_VALID, !$isunknown(rec_valid), 1'b1);
    sample(REC_DATA, !$isunknown(rec_data), rec_valid === 1'b1);
  end

  always @(negedge pclk) if (released) begin
    sample(PREADY, !$isunknown(pready), 1'b1);
    sample(PSLVERR, !$isunknown(pslverr), 1'b1);
    sample(PRDATA, !$isunknown(prdata), reading && pready === 1'b1);
  end

  // APB
  int reads_wrong = 0;

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic compare,
                         input logic expect_error);
    int waited = 0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    reading = 1'b1;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    if (pready !== 1'b1) begin
      $display("xsim: read of 0x%03h got no pready in %0d pclk cycles", address, APB_TIMEOUT);
      reads_wrong++;
    end else if (pslverr !== expect_error || (compare && prdata !== expected)) begin
      $display("xsim: read of 0x%03h gave 0x%08h with pslverr %b", address, prdata, pslverr);
      reads_wrong++;
    end else begin
      $display("xsim: read of 0x%03h gave 0x%08h with pslverr %b after %0d pclk cycles", address, prdata, pslverr,
               waited);
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    reading = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #3;
    rst_smp_n    = 1'b1;
    rst_sys_n    = 1'b1;
    presetn      = 1'b1;
    released     = 1'b1;
    release_time = $realtime;
    $display("xsim: resets released at %0.1f ns after %0d pclk cycles", release_time, RESET_PCLK_CYCLES);

    repeat (IDLE_SMP_CYCLES) @(posedge clk_smp);
    apb_read(12'h000, expected_id, 1'b1, 1'b0);
    apb_read(12'h008, 32'd512, 1'b1, 1'b0);
    apb_read(12'h00C, 32'd8, 1'b1, 1'b0);
    apb_read(12'h014, 32'd0, 1'b0, 1'b0);
    apb_read(12'h0FC, 32'd0, 1'b1, 1'b1);
    repeat (100) @(posedge clk_smp);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failed = 0;
    int checks = CHECK_COUNT + 2;
    $display("xsim: %0.1f ns after release", $realtime - release_time);
    $display("%-12s %-22s %8s %8s %s", "output", "checked", "samples", "unknown", "result");
    for (int check = 0; check < CHECK_COUNT; check++) begin
      if (unknown[check]) begin
        $display("%-12s %-22s %8d %8d FAIL, first at %0.1f ns", name_of(check), rule_of(check), samples[check],
                 unknown[check], first_unknown[check]);
        failed++;
      end else begin
        $display("%-12s %-22s %8d %8d pass", name_of(check), rule_of(check), samples[check], unknown[check]);
      end
    end
    for (int check = 0; check < CHECK_COUNT; check++) begin
      if (idle_unknown[check]) begin
        $display("xsim: note, %s unknown in %0d samples outside its valid", name_of(check), idle_unknown[check]);
      end
    end
    if (reads_wrong) failed++;
    if (samples[CAND_VALID] == 0 || samples[REC_VALID] == 0 || samples[PREADY] == 0 || samples[PRDATA] == 0) begin
      $display("xsim: an output was never sampled");
      failed++;
    end
    $display("xsim: %0d passed, %0d failed", checks - failed, failed);
    if (failed) $display("XSIM FAIL");
    else $display("XSIM PASS");
  endtask

endmodule
