// Reset synchronizer giving a domain reset and an early stop.
module tpi_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n,
  output logic stop
);

  logic [3:0] stage;

  // The chain has no asynchronous clear, so both assertion and release of
  // the pin reach the domain on clock edges. stop rises two edges ahead of
  // the domain reset so that memories and pointers freeze before flops clear.
  always_ff @(posedge clk) begin
    stage[0] <= rst_n_pin;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    stage[3] <= stage[2];
  end

  // TEST MODE BYPASS
  assign rst_n = test_mode ? rst_n_pin : stage[3];
  assign stop  = test_mode ? !rst_n_pin : !(stage[1] && stage[3]);

endmodule
