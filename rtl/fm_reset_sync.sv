// Reset synchronizer. Both edges of the pin pass through the two flops, so
// every register and port gate of the domain enters and leaves reset on one
// clock edge. In test mode the pin drives the reset directly.
module fm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~rst_n_pin : stage2;

endmodule
