// APB3 slave in pclk with a four-phase handshake into clk_smp.
module tpi_apb_bridge (
  input  logic         pclk,
  input  logic         presetn,        // pclk domain reset, synchronized
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         clk_smp,
  input  logic         rst_smp_n,      // clk_smp domain reset, synchronized
  input  logic         test_mode,
  output logic         access,
  output logic         access_write,
  output logic [9:0]   access_addr,
  output logic [31:0]  access_wdata,
  input  logic         access_done,
  input  logic [31:0]  access_rdata,
  input  logic         access_error
);

  // PCLK HALF
  logic        request;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        smp_busy;
  logic        smp_busy_seen;
  logic        smp_running_seen;
  logic        smp_idle;
  logic [31:0] answer_rdata;
  logic        answer_error;

  tpi_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Busy leaves reset high, so after presetn no request starts before the
  // clk_smp half has been seen idle.
  tpi_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (smp_busy),
    .q     (smp_busy_seen)
  );

  // The reset flag of the other domain takes no local reset, so that it is
  // valid as soon as presetn is released.
  tpi_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_smp_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_smp_n || test_mode),
    .q     (smp_running_seen)
  );

  assign smp_idle = smp_running_seen && !smp_busy_seen && !acknowledge_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (!smp_running_seen) begin
        request <= 1'b0;
        if (psel && penable && !pready) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= answer_error;
        prdata  <= answer_rdata;
      end else if (psel && !request && !pready && smp_idle) begin
        request <= 1'b1;
      end
    end
  end

  // Held request fields take no reset, so that a request already executing
  // in clk_smp completes with what software wrote.
  always_ff @(posedge pclk) begin
    if (psel && !request && !pready && smp_idle) begin
      held_addr  <= paddr[11:2];
      held_write <= pwrite;
      held_wdata <= pwdata;
    end
  end

  // CLK_SMP HALF
  logic request_seen;

  tpi_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      access      <= 1'b0;
      acknowledge <= 1'b0;
      smp_busy    <= 1'b0;
    end else begin
      smp_busy <= request_seen || acknowledge || access;
      if (access) begin
        if (access_done) begin
          access      <= 1'b0;
          acknowledge <= 1'b1;
        end else if (!request_seen) begin
          access      <= 1'b0;
        end
      end else if (acknowledge) begin
        acknowledge <= request_seen;
      end else if (request_seen) begin
        access      <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!access && !acknowledge && request_seen) begin
      access_addr  <= held_addr;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

  // Answer fields take no reset: pclk reads them only on the acknowledge,
  // which can still reach it after rst_smp_n has cleared the clk_smp half,
  // so they keep the executed access's answer until the next access ends.
  always_ff @(posedge clk_smp) begin
    if (access && access_done) begin
      answer_rdata <= access_rdata;
      answer_error <= access_error;
    end
  end

endmodule
