// Round-robin arbiter: grants the first request after the last grant
module zs_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;

  // positions above the last grant
  always_comb begin
    after_last = '0;
    for (int i = 1; i < WIDTH; i++) begin
      after_last[i] = after_last[i-1] | last[i-1];
    end
  end

  assign upper = request & after_last;

  zs_first_one #(.WIDTH(WIDTH)) u_upper (.vector(upper), .first(upper_first));
  zs_first_one #(.WIDTH(WIDTH)) u_lower (.vector(request), .first(lower_first));

  assign grant = (|upper) ? upper_first : lower_first;

endmodule
