// History write and read control with the record of written entries.
module tpi_history (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          stop,
  input  logic          run_rise,
  input  logic          write_enable,
  input  logic [8:0]    write_addr,
  input  logic [159:0]  write_data,
  input  logic          read_enable,
  input  logic [8:0]    read_addr,
  output logic [159:0]  read_data,
  output logic          written_none,       // nothing written since reset or run rise
  output logic [8:0]    written_newest,     // age of the newest written entry
  output logic [8:0]    written_oldest,     // age of the oldest written entry
  output logic          macro_write_enable,
  output logic [8:0]    macro_write_addr,
  output logic [159:0]  macro_write_data,
  output logic          macro_read_enable,
  output logic [8:0]    macro_read_addr,
  input  logic [159:0]  macro_read_data
);

  // MACRO PORTS
  assign macro_write_enable = write_enable;
  assign macro_write_addr   = write_addr;
  assign macro_write_data   = write_data;
  assign macro_read_enable  = read_enable;
  assign macro_read_addr    = read_addr;

  // READ DATA REGISTER
  // Placed at the macros and loaded every clock, since the access time
  // leaves no room for an enable in front of it.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // WRITTEN INTERVAL
  // Ages count from the entry written on the last edge. Entries written
  // since the last clear form one run of consecutive slots, so a first and
  // a last age describe them all.
  logic written;

  assign written = write_enable && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_none   <= 1'b1;
      written_newest <= '1;
      written_oldest <= '1;
    end else if (run_rise) begin
      written_none   <= 1'b1;
      written_newest <= '1;
      written_oldest <= '1;
    end else if (written) begin
      written_none   <= 1'b0;
      written_newest <= '0;
      written_oldest <= written_none ? 9'd0 : saturate(written_oldest);
    end else begin
      written_newest <= saturate(written_newest);
      written_oldest <= saturate(written_oldest);
    end
  end

  function automatic logic [8:0] saturate(input logic [8:0] age);
    return (age == 9'h1FF) ? age : age + 9'd1;
  endfunction

endmodule
