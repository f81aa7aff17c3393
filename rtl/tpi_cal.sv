// Calibration loader, shadow bank and the two active banks.
module tpi_cal (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   slot,
  input  logic          load_start,
  input  logic [5:0]    load_setting,
  input  logic          previous_bank_in_use,
  input  logic          mem_req,
  input  logic          mem_write,
  input  logic [7:0]    mem_addr,
  input  logic [63:0]   mem_wdata,
  output logic          mem_done,
  output logic [63:0]   mem_rdata,
  output logic          loader_busy,
  output logic          pending,
  output logic [5:0]    active_setting,
  output logic [159:0]  bank_coeff_0,
  output logic [159:0]  bank_coeff_1,
  output logic [5:0]    bank_setting_0,
  output logic [5:0]    bank_setting_1,
  output logic          current_bank,
  output logic [15:0]   cal_slot,
  output logic          cal_recent,
  output logic          macro_enable,
  output logic          macro_write,
  output logic [7:0]    macro_addr,
  output logic [63:0]   macro_wdata,
  input  logic [63:0]   macro_rdata
);

  localparam logic [39:0] UNITY = 40'h00_0000_4000;   // gain 1.0, no offset or skew

  // LOADER
  logic       loading;             // reads of the setting still to send
  logic [1:0] load_word;
  logic [5:0] load_target;
  logic       commit_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      load_word   <= '0;
      load_target <= '0;
    end else if (load_start) begin
      loading     <= 1'b1;
      load_word   <= '0;
      load_target <= load_setting;
    end else if (loading) begin
      load_word   <= load_word + 2'd1;
      loading     <= load_word != 2'd3;
    end
  end

  // MACRO PORT
  // The loader goes first; register access is only requested while the
  // loader is idle.
  assign macro_enable = loading || mem_req;
  assign macro_write  = !loading && mem_write;
  assign macro_addr   = loading ? {load_target, load_word} : mem_addr;
  assign macro_wdata  = mem_wdata;

  // READ RETURN
  logic [63:0] memory_data;
  logic        sent_load;
  logic [1:0]  sent_word;
  logic        sent_access;
  logic        returned_load;
  logic [1:0]  returned_word;
  logic        returned_access;

  always_ff @(posedge clk) begin
    memory_data <= macro_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_load     <= 1'b0;
      sent_word     <= '0;
      sent_access   <= 1'b0;
      returned_load   <= 1'b0;
      returned_word   <= '0;
      returned_access <= 1'b0;
    end else begin
      sent_load     <= loading;
      sent_word     <= load_word;
      sent_access   <= !loading && mem_req;
      returned_load   <= sent_load;
      returned_word   <= sent_word;
      returned_access <= sent_access;
    end
  end

  assign mem_done  = returned_access;
  assign mem_rdata = memory_data;

  // SHADOW BANK
  logic [39:0] shadow [4];

  always_ff @(posedge clk) begin
    if (returned_load) begin
      shadow[returned_word] <= memory_data[39:0];
    end
  end

  // COMMIT
  logic       commit;
  logic [8:0] commit_age;

  assign commit = commit_wait && !previous_bank_in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      commit_wait <= 1'b0;
    end else if (load_start) begin
      pending     <= 1'b1;
    end else if (returned_load && returned_word == 2'd3) begin
      commit_wait <= 1'b1;
    end else if (commit) begin
      pending     <= 1'b0;
      commit_wait <= 1'b0;
    end
  end

  assign loader_busy = pending && !commit_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_coeff_0   <= {4{UNITY}};
      bank_coeff_1   <= {4{UNITY}};
      bank_setting_0 <= '0;
      bank_setting_1 <= '0;
      current_bank   <= 1'b0;
      cal_slot       <= '0;
      cal_recent     <= 1'b0;
      commit_age     <= '0;
    end else if (commit) begin
      if (current_bank) begin
        bank_coeff_0   <= {shadow[3], shadow[2], shadow[1], shadow[0]};
        bank_setting_0 <= load_target;
      end else begin
        bank_coeff_1   <= {shadow[3], shadow[2], shadow[1], shadow[0]};
        bank_setting_1 <= load_target;
      end
      current_bank <= !current_bank;
      cal_slot     <= slot + 16'd1;
      cal_recent   <= 1'b1;
      commit_age   <= '0;
    end else if (cal_recent) begin
      commit_age   <= commit_age + 9'd1;
      cal_recent   <= commit_age != 9'h1FF;
    end
  end

  assign active_setting = current_bank ? bank_setting_1 : bank_setting_0;

endmodule
