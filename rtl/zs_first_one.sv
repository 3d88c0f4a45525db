// One-hot of the lowest set bit
module zs_first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] vector,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;

  // OR of all lower bits
  always_comb begin
    below = '0;
    for (int i = 1; i < WIDTH; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
  end

  assign first = vector & ~below;

endmodule
