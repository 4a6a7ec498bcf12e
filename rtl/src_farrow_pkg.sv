// Farrow interpolator constants and widths
package src_farrow_pkg;

  localparam int TAPS = 6;
  localparam int BRANCHES = 4;
  localparam int SAMPLE_W = 16;
  localparam int CENTRE = 2;

  // Branch filters
  localparam int DIGITS = 17;
  localparam int SUM_W = 33;
  localparam int COEFF_FRAC = 14;
  localparam int BRANCH_SHIFT = 11;
  localparam int CENTRE_SHIFT = COEFF_FRAC - BRANCH_SHIFT;
  localparam int V_W = 22;

  // Horner steps
  // Every Horner value stays below 1,672,291 in magnitude (the worst case of
  // v[2] + mu * v[3] is at mu = 0), so H_W equals V_W and no step can overflow.
  localparam int MU_W = 16;
  localparam int MU_PARTS = 2;
  localparam int MU_PART_W = MU_W / MU_PARTS;
  localparam int H_W = 22;
  localparam int PARTIAL_W = H_W + MU_PART_W;
  localparam int HORNER_PRODUCT_W = H_W + MU_W;

  // Output rounding
  localparam int ROUND_SHIFT = 3;
  localparam int OUT_W = 16;

  // Coefficients C[k][n], scaled by 2^14
  localparam int BRANCH0 [TAPS] = '{0, 0, 16384, 0, 0, 0};
  localparam int BRANCH1 [TAPS] = '{3668, -14221, 612, 12934, -3245, 252};
  localparam int BRANCH2 [TAPS] = '{-7085, 25199, -37441, 23895, -7733, 3165};
  localparam int BRANCH3 [TAPS] = '{3417, -10978, 20445, -20445, 10978, -3417};

  function automatic int coefficient(int branch, int tap);
    case (branch)
      0: return BRANCH0[tap];
      1: return BRANCH1[tap];
      2: return BRANCH2[tap];
      default: return BRANCH3[tap];
    endcase
  endfunction

  // Canonical signed digit of a constant at one bit position: -1, 0 or +1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      if (rest[0] == 1'b0) begin
        digit = 0;
      end else if (rest[1] == 1'b0) begin
        digit = 1;
      end else begin
        digit = -1;
      end
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

endpackage
