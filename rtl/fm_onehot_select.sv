// One-hot select of a register array entry, 0 when no select bit is set
module fm_onehot_select #(
  parameter int COUNT = 32,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0] select,
  input  logic [COUNT*WIDTH-1:0] entries,
  output logic [WIDTH-1:0] value
);

  always_comb begin
    value = '0;
    for (int i = 0; i < COUNT; i++) begin
      value = value | (entries[i*WIDTH +: WIDTH] & {WIDTH{select[i]}});
    end
  end

endmodule
