// Quantize, dequantize and rate-distortion term lanes, three stages deep.
module quant_lanes
  import lfnst_slice_pkg::*;
#(
  parameter int LANES = 4,
  parameter int TERM_WIDTH = TERM_BITS               // the term and the extra
) (
  input  logic                           clk,

  // REQUEST
  input  logic [5:0]                     qp,
  input  logic [LANES-1:0][15:0]         value,
  input  logic [TERM_WIDTH-1:0]          term_extra,    // added to lane 0 in stage C

  // STAGE A: LEVEL
  output logic [LANES-1:0][14:0]         level_magnitude,
  output logic [LANES-1:0]               level_negative,
  output logic [LANES-1:0][15:0]         level,

  // STAGE B: RECONSTRUCTION
  output logic [LANES-1:0][15:0]         recon,

  // STAGE C: TERM AND SQUARE
  output logic [LANES-1:0][TERM_WIDTH-1:0] term,
  output logic [LANES-1:0][30:0]         square
);

  // STAGE A
  logic [3:0]              per_a;
  logic [6:0]              scale_a;
  logic [19:0]             lambda_a;
  logic [LANES-1:0][14:0]  magnitude_a;
  logic [LANES-1:0]        negative_a;
  logic [LANES-1:0][15:0]  absolute_a;

  logic [3:0]  per_in;
  logic [14:0] scale_in;
  logic [29:0] rounding_in;

  assign per_in = qp_per(qp);
  assign scale_in = quant_scale(qp_rem(qp));
  assign rounding_in = 30'd85 << (6 + per_in);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_a
    logic        negative;
    logic [15:0] ones;
    logic [15:0] absolute;
    logic [29:0] product;
    logic [29:0] shifted;

    assign negative = value[lane][15];
    assign ones = value[lane] ^ {16{negative}};
    assign absolute = ones + 16'(negative);

    // |v|*Q as (~v)*Q + Q for negative v keeps the negation off the multiplier input.
    assign product = 30'(ones) * 30'(scale_in) + (negative ? 30'(scale_in) : 30'd0) + rounding_in;
    assign shifted = product >> (14 + per_in);

    always_ff @(posedge clk) begin
      magnitude_a[lane] <= (shifted[29:15] != '0) ? 15'd32767 : shifted[14:0];
      negative_a[lane] <= negative;
      absolute_a[lane] <= absolute;
    end

    assign level_magnitude[lane] = magnitude_a[lane];
    assign level_negative[lane] = negative_a[lane];
    assign level[lane] = negative_a[lane] ? -{1'b0, magnitude_a[lane]} : {1'b0, magnitude_a[lane]};
  end

  // The QP is decoded beside the quantizer multiply, so stage B starts from
  // per, D[rem] and lambda.
  always_ff @(posedge clk) begin
    per_a <= per_in;
    scale_a <= dequant_scale(qp_rem(qp));
    lambda_a <= lagrange(qp);
  end

  // STAGE B
  // The rate price and the square of |v| are formed here, beside the
  // dequantizer, to leave stage C only the error square and the sum.
  logic [LANES-1:0][14:0]  dequant_b;
  logic [LANES-1:0][24:0]  rate_cost_b;
  logic [LANES-1:0][30:0]  square_b;
  logic [LANES-1:0]        negative_b;
  logic [LANES-1:0][15:0]  absolute_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_b
    logic [4:0]  rate;
    logic [31:0] value_square;

    assign rate = (magnitude_a[lane] == 15'd0) ? 5'd1 : level_rate(magnitude_a[lane]);
    assign value_square = square16(absolute_a[lane]);

    always_ff @(posedge clk) begin
      dequant_b[lane] <= dequant_scaled(magnitude_a[lane], per_a, scale_a);
      rate_cost_b[lane] <= lambda_a * rate;
      square_b[lane] <= value_square[30:0];
      negative_b[lane] <= negative_a[lane];
      absolute_b[lane] <= absolute_a[lane];
    end

    assign recon[lane] = negative_b[lane] ? -{1'b0, dequant_b[lane]} : {1'b0, dequant_b[lane]};
  end

  // STAGE C
  // |v| - dequant(quant(v)) never exceeds 12,289 in magnitude over every QP
  // and 16-bit v (checked by exhaustion), so the error is squared on 14 bits.
  // Both differences are formed side by side to keep the negation off the
  // squarer input.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_c
    logic [14:0] over;
    logic [14:0] under;
    logic [13:0] error;
    logic [31:0] error_square;
    logic [TERM_WIDTH-1:0] extra;

    assign over = 15'(absolute_b[lane] - 16'(dequant_b[lane]));
    assign under = 15'(16'(dequant_b[lane]) - absolute_b[lane]);
    assign error = over[14] ? under[13:0] : over[13:0];
    assign error_square = square16({2'b0, error});
    assign extra = (lane == 0) ? term_extra : '0;

    always_ff @(posedge clk) begin
      term[lane] <= TERM_WIDTH'(error_square[27:0]) + TERM_WIDTH'(rate_cost_b[lane]) + extra;
      square[lane] <= square_b[lane];
    end
  end

  // CHECKS
  // The stages carry no valid bit, so the error bound is checked on every
  // cycle with known contents once the start-up values have left stage B.
`ifndef SYNTHESIS
  logic [1:0] primed = 2'b00;

  always_ff @(posedge clk)
    primed <= {primed[0], 1'b1};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_ff @(posedge clk)
      if (primed[1] && !$isunknown({absolute_b[lane], dequant_b[lane]}))
        assert ($signed(g_stage_c[lane].over) ==
                $signed(17'({1'b0, absolute_b[lane]}) - 17'({2'b0, dequant_b[lane]})));
  end
`endif

endmodule
