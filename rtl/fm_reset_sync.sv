// Reset synchronizer. Both edges of the pin pass through the flops, so every
// register of the domain enters and leaves reset on one clock edge. rst_next
// is the value that rst takes at the next edge: port registers load it, so a
// valid or ready port is low in exactly the cycles in which its state is in
// reset, and no reset path runs combinationally to a pin. In test mode the
// pin drives both directly.
module fm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_next = test_mode ? ~rst_n_pin : stage2;
  assign rst = test_mode ? ~rst_n_pin : stage3;

endmodule
