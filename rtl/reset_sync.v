// Reset synchronizer that asserts and releases on edges of its own clock.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  // Both stages sample the pin with no reset of their own, so the output
  // falls and rises only after a clock edge. An asynchronous clear here
  // would reach the clear pins of the core mid-cycle and could land inside
  // the setup window of the registers that drive the SRAM pins.
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
