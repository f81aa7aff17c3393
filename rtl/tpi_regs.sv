// Control and status registers, counters and the memory access window.
module tpi_regs #(
  parameter int NUM_PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access,
  input  logic         access_write,
  input  logic [9:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_error,
  output logic         run,
  output logic         run_rise,
  output logic         rise_en,
  output logic         fall_en,
  output logic [1:0]   pipe_enable,
  output logic [9:0]   hysteresis,
  output logic         level_write,
  output logic [9:0]   level_wdata,
  input  logic [9:0]   level,
  input  logic [15:0]  level_slot,
  input  logic         level_recent,
  output logic         cal_load_start,
  output logic [5:0]   cal_load_setting,
  input  logic         cal_pending,
  input  logic         cal_recent,
  input  logic         cal_loader_busy,
  input  logic [5:0]   cal_active_setting,
  input  logic [15:0]  cal_slot,
  output logic         cal_mem_req,
  input  logic         cal_mem_done,
  input  logic [63:0]  cal_mem_rdata,
  output logic [1:0]   pipe_mem_req,
  output logic         mem_write,
  output logic         mem_table,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [1:0]   pipe_mem_done,
  input  logic [47:0]  pipe_mem_rdata_0,
  input  logic [47:0]  pipe_mem_rdata_1,
  input  logic [1:0]   pipe_busy,
  input  logic         queue_empty,
  input  logic         drop_full,
  input  logic         drop_stale,
  input  logic         record_written,
  input  logic [7:0]   discard_gray
);

  // ID bits [7:4] carry the design revision (interface specification,
  // section Registers).
  localparam logic [3:0]  REVISION = 4'd2;
  localparam logic [31:0] ID_VALUE = 32'h5450_4900 + {24'd0, REVISION, 4'd0} + 32'(NUM_PIPES);
  localparam logic [1:0]  PIPE_MASK = (NUM_PIPES > 1) ? 2'b11 : 2'b01;

  // REGISTER INDEX
  localparam logic [9:0] ADDR_ID           = 10'd0;
  localparam logic [9:0] ADDR_CTRL         = 10'd1;
  localparam logic [9:0] ADDR_LEVEL        = 10'd2;
  localparam logic [9:0] ADDR_HYST         = 10'd3;
  localparam logic [9:0] ADDR_CAL_SEL      = 10'd4;
  localparam logic [9:0] ADDR_STATUS       = 10'd5;
  localparam logic [9:0] ADDR_LEVEL_SLOT   = 10'd6;
  localparam logic [9:0] ADDR_CAL_SLOT     = 10'd7;
  localparam logic [9:0] ADDR_QDROP_FULL   = 10'd8;
  localparam logic [9:0] ADDR_QDROP_STALE  = 10'd9;
  localparam logic [9:0] ADDR_REC_COUNT    = 10'd10;
  localparam logic [9:0] ADDR_REC_DISCARDS = 10'd11;
  localparam logic [9:0] ADDR_MEM_ADDR     = 10'd12;
  localparam logic [9:0] ADDR_MEM_WDATA_LO = 10'd13;
  localparam logic [9:0] ADDR_MEM_WDATA_HI = 10'd14;
  localparam logic [9:0] ADDR_MEM_CMD      = 10'd15;
  localparam logic [9:0] ADDR_MEM_RDATA_LO = 10'd16;
  localparam logic [9:0] ADDR_MEM_RDATA_HI = 10'd17;

  // STATE
  logic [15:0] qdrop_full;
  logic [15:0] qdrop_stale;
  logic [15:0] rec_count;
  logic [7:0]  mem_word;
  logic [2:0]  mem_target;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;
  logic [63:0] mem_rdata;
  logic        mem_busy;        // a memory access is in flight
  logic        mem_owned;      // the current register access started it

  // MEMORY TARGET
  logic       target_cal;
  logic       target_pipe;
  logic [2:0] target_table;
  logic       target_second_pipe;
  logic       target_present;
  logic       target_running;
  logic       target_bad;
  logic       target_refused;

  assign target_cal         = mem_target == 3'd0;
  assign target_table       = mem_target - 3'd1;
  assign target_pipe        = (mem_target >= 3'd1) && (mem_target <= 3'd4);
  assign target_second_pipe = target_table[1];
  assign target_present     = !target_second_pipe || (NUM_PIPES > 1);
  assign target_running     = target_second_pipe ? (pipe_enable[1] || pipe_busy[1]) : (pipe_enable[0] || pipe_busy[0]);
  assign target_bad         = !target_cal && (!target_pipe || !target_present || target_running);

  // The refusal is decoded a clock ahead, so that the busy flags from the pipes at the ends of the block stay
  // off the access decode. The bridge leaves at least two clocks between accesses, and a pipe turns busy only
  // while enabled, so the flags are settled when a MEM_CMD arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_refused <= 1'b0;
    end else begin
      target_refused <= target_bad;
    end
  end

  // ACCESS DECODE
  logic write_strobe;
  logic read_only;
  logic known;
  logic mem_start;
  logic mem_response;

  assign known     = access_addr <= ADDR_MEM_RDATA_HI;
  assign read_only = (access_addr == ADDR_ID) || (access_addr == ADDR_STATUS) || (access_addr == ADDR_LEVEL_SLOT) ||
                     (access_addr == ADDR_CAL_SLOT) || (access_addr == ADDR_REC_DISCARDS) ||
                     (access_addr == ADDR_MEM_RDATA_LO) || (access_addr == ADDR_MEM_RDATA_HI);

  always_comb begin
    access_done  = 1'b1;
    access_error = 1'b0;
    mem_start    = 1'b0;
    if (!known || (access_write && read_only)) begin
      access_error = 1'b1;
    end else if (mem_busy && !mem_owned) begin
      access_done  = 1'b0;
    end else if (access_write && access_addr == ADDR_LEVEL) begin
      access_done  = !level_recent;
    end else if (access_write && access_addr == ADDR_CAL_SEL) begin
      if (cal_pending) begin
        access_error = 1'b1;
      end else begin
        access_done  = !cal_recent;
      end
    end else if (access_write && access_addr == ADDR_MEM_CMD) begin
      if (mem_owned) begin
        access_done  = !mem_busy;
      end else if (target_refused) begin
        access_error = 1'b1;
      end else begin
        access_done  = 1'b0;
        mem_start    = !(target_cal && cal_loader_busy);
      end
    end
    mem_start = mem_start && access;
  end

  assign write_strobe = access && access_done && access_write && !access_error;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      rise_en     <= 1'b0;
      fall_en     <= 1'b0;
      pipe_enable <= '0;
      hysteresis  <= 10'd8;
    end else if (write_strobe) begin
      if (access_addr == ADDR_CTRL) begin
        run         <= access_wdata[0];
        rise_en     <= access_wdata[1];
        fall_en     <= access_wdata[2];
        pipe_enable <= access_wdata[5:4] & PIPE_MASK;
      end
      if (access_addr == ADDR_HYST) begin
        hysteresis  <= access_wdata[9:0];
      end
    end
  end

  assign run_rise         = write_strobe && access_addr == ADDR_CTRL && access_wdata[0] && !run;
  assign level_write      = write_strobe && access_addr == ADDR_LEVEL;
  assign level_wdata      = access_wdata[9:0];
  assign cal_load_start   = write_strobe && access_addr == ADDR_CAL_SEL;
  assign cal_load_setting = access_wdata[5:0];

  // COUNTERS
  // A clearing write on the edge of an increment leaves 1, so that a read
  // and a clear by software lose no count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qdrop_full  <= '0;
      qdrop_stale <= '0;
      rec_count   <= '0;
    end else begin
      if (write_strobe && access_addr == ADDR_QDROP_FULL) begin
        qdrop_full <= {15'd0, drop_full};
      end else if (drop_full && qdrop_full != 16'hFFFF) begin
        qdrop_full <= qdrop_full + 16'd1;
      end
      if (write_strobe && access_addr == ADDR_QDROP_STALE) begin
        qdrop_stale <= {15'd0, drop_stale};
      end else if (drop_stale && qdrop_stale != 16'hFFFF) begin
        qdrop_stale <= qdrop_stale + 16'd1;
      end
      if (write_strobe && access_addr == ADDR_REC_COUNT) begin
        rec_count <= {15'd0, record_written};
      end else if (record_written) begin
        rec_count <= rec_count + 16'd1;
      end
    end
  end

  logic [7:0] rec_discards;

  assign rec_discards = to_binary(discard_gray);

  function automatic logic [7:0] to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // MEMORY WINDOW
  assign mem_response = cal_mem_done || (|pipe_mem_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_word     <= '0;
      mem_target   <= '0;
      mem_wdata_lo <= '0;
      mem_wdata_hi <= '0;
      mem_rdata    <= '0;
      mem_busy     <= 1'b0;
      mem_owned   <= 1'b0;
      mem_write    <= 1'b0;
    end else begin
      if (write_strobe && access_addr == ADDR_MEM_ADDR) begin
        mem_word   <= access_wdata[7:0];
        mem_target <= access_wdata[10:8];
      end
      if (write_strobe && access_addr == ADDR_MEM_WDATA_LO) begin
        mem_wdata_lo <= access_wdata;
      end
      if (write_strobe && access_addr == ADDR_MEM_WDATA_HI) begin
        mem_wdata_hi <= access_wdata;
      end
      if (mem_start) begin
        mem_busy   <= 1'b1;
        mem_owned <= 1'b1;
        mem_write  <= access_wdata[0];
      end else if (!access || access_done) begin
        mem_owned <= 1'b0;
      end
      if (mem_response) begin
        mem_busy <= 1'b0;
        mem_word <= mem_word + 8'd1;
        if (!mem_write) begin
          mem_rdata <= cal_mem_done      ? cal_mem_rdata :
                       pipe_mem_done[1]  ? {16'd0, pipe_mem_rdata_1} :
                                           {16'd0, pipe_mem_rdata_0};
        end
      end
    end
  end

  // The request pulses leave from flops, one clock after the access starts them.
  logic       start_cal;
  logic [1:0] start_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_cal  <= 1'b0;
      start_pipe <= '0;
    end else begin
      start_cal  <= mem_start && target_cal;
      start_pipe <= {mem_start && target_pipe && target_second_pipe, mem_start && target_pipe && !target_second_pipe};
    end
  end

  assign cal_mem_req  = start_cal;
  assign pipe_mem_req = start_pipe;
  assign mem_table    = target_table[0];
  assign mem_addr     = mem_word;
  assign mem_wdata    = {mem_wdata_hi, mem_wdata_lo};

  // READ DATA
  always_comb begin
    access_rdata = '0;
    if (!access_write && known) begin
      case (access_addr)
        ADDR_ID:           access_rdata = ID_VALUE;
        ADDR_CTRL:         access_rdata = {26'd0, pipe_enable, 1'b0, fall_en, rise_en, run};
        ADDR_LEVEL:        access_rdata = {22'd0, level};
        ADDR_HYST:         access_rdata = {22'd0, hysteresis};
        ADDR_CAL_SEL:      access_rdata = {26'd0, cal_active_setting};
        ADDR_STATUS:       access_rdata = {23'd0, queue_empty, 2'd0, pipe_busy & PIPE_MASK, 1'b0, cal_recent, level_recent, cal_pending};
        ADDR_LEVEL_SLOT:   access_rdata = {16'd0, level_slot};
        ADDR_CAL_SLOT:     access_rdata = {16'd0, cal_slot};
        ADDR_QDROP_FULL:   access_rdata = {16'd0, qdrop_full};
        ADDR_QDROP_STALE:  access_rdata = {16'd0, qdrop_stale};
        ADDR_REC_COUNT:    access_rdata = {16'd0, rec_count};
        ADDR_REC_DISCARDS: access_rdata = {24'd0, rec_discards};
        ADDR_MEM_ADDR:     access_rdata = {21'd0, mem_target, mem_word};
        ADDR_MEM_WDATA_LO: access_rdata = mem_wdata_lo;
        ADDR_MEM_WDATA_HI: access_rdata = mem_wdata_hi;
        ADDR_MEM_RDATA_LO: access_rdata = mem_rdata[31:0];
        ADDR_MEM_RDATA_HI: access_rdata = mem_rdata[63:32];
        default:           access_rdata = '0;
      endcase
    end
  end

endmodule
