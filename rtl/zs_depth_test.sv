// Depth test of one quad: four IEEE-754 single compares and the masked write pixels
module zs_depth_test
  import zc_pkg::*;
(
  input  logic [DEPTH_W-1:0] new_depth,
  input  logic [DEPTH_W-1:0] old_depth,
  input  logic [COV_W-1:0]   coverage,
  input  logic [2:0]         func,
  input  logic               write_enable,
  output logic [COV_W-1:0]   pass,
  output logic [COV_W-1:0]   write_pixels
);

  logic [COV_W-1:0] compare;

  always_comb begin
    for (int p = 0; p < COV_W; p++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic        a_nan;
      logic        b_nan;
      logic        unordered;
      logic        both_zero;
      logic        magnitude_less;
      logic        magnitude_equal;
      logic        less;
      logic        equal;

      a = new_depth[32*p +: 32];
      b = old_depth[32*p +: 32];

      // classify
      a_nan = (a[30:23] == 8'hff) && (a[22:0] != 23'd0);
      b_nan = (b[30:23] == 8'hff) && (b[22:0] != 23'd0);
      unordered = a_nan || b_nan;
      both_zero = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);

      // sign-magnitude order
      magnitude_less = a[30:0] < b[30:0];
      magnitude_equal = a[30:0] == b[30:0];
      equal = both_zero || ((a[31] == b[31]) && magnitude_equal);
      if (a[31] != b[31]) begin
        less = a[31] && !both_zero;
      end else if (a[31]) begin
        less = !magnitude_less && !magnitude_equal;
      end else begin
        less = magnitude_less;
      end

      case (func)
        FUNC_NEVER:    compare[p] = 1'b0;
        FUNC_LESS:     compare[p] = !unordered && less;
        FUNC_EQUAL:    compare[p] = !unordered && equal;
        FUNC_LEQUAL:   compare[p] = !unordered && (less || equal);
        FUNC_GREATER:  compare[p] = !unordered && !less && !equal;
        FUNC_NOTEQUAL: compare[p] = unordered || !equal;
        FUNC_GEQUAL:   compare[p] = !unordered && !less;
        default:       compare[p] = 1'b1;
      endcase
    end
  end

  assign pass = coverage & compare;
  assign write_pixels = pass & {COV_W{write_enable}};

endmodule
