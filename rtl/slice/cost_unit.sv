// Output quantizer, level store, running budget and abort of the forward passes.
module cost_unit
  import lfnst_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // FORWARD OUTPUTS
  input  logic signed [15:0]         output_value,
  input  column_tag_t                output_tag,

  // STRIP
  input  logic                       strip_start,
  input  logic                       active_split,
  input  logic                       active_parity,
  input  logic [1:0]                 context_cost_done,
  input  logic [1:0][SUM_BITS-1:0]    context_best,
  input  logic [1:0][ENERGY_BITS-1:0] context_energy,

  // LEVELS
  output logic [31:0][15:0]          levels,         // sign and magnitude, kernel 2 from 16
  output logic [1:0][15:0]           level_valid,

  // OUTCOME
  output logic [1:0]                 pass_abort,
  output logic [1:0]                 pass_final,
  output logic [1:0]                 pass_win,
  output logic [SUM_BITS-1:0]        best            // best - 1 - (L - N) * lambda
);

  // SQUARE AND QUANTIZER
  column_tag_t tag_a;
  column_tag_t tag_b;
  column_tag_t tag_c;
  logic [30:0] output_square;
  logic [ENERGY_BITS-1:0] energy_extra;

  logic [0:0][14:0] lane_magnitude;
  logic [0:0]       lane_negative;
  logic [0:0][ENERGY_BITS-1:0] lane_term;

  quant_lanes #(
    .LANES      (1),
    .TERM_WIDTH (ENERGY_BITS)
  ) u_lane (
    .clk             (clk),
    .qp              (output_tag.qp),
    .value           (output_value),
    .term_extra      (energy_extra),
    .level_magnitude (lane_magnitude),
    .level_negative  (lane_negative),
    .level           (),
    .recon           (),
    .term            (lane_term),
    .square          ()
  );

  // y^2 of a negative y is taken as (~y)^2 + 2(~y) + 1, so the negation
  // adds into the square's rows instead of running ahead of them.
  logic [15:0] output_ones;
  logic [31:0] output_product;

  assign output_ones = output_value ^ {16{output_value[15]}};
  assign output_product = square16(output_ones) +
                          (output_value[15] ? {15'd0, output_ones, 1'b1} : 32'd0);

  always_ff @(posedge clk)
    output_square <= output_product[30:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_a <= '0;
      tag_b <= '0;
      tag_c <= '0;
    end else begin
      tag_a <= output_tag;
      tag_b <= tag_a;
      tag_c <= tag_b;
    end
  end

  // Outputs of an aborted pass may still arrive after the next strip has
  // started, so only those of the current strip are used.
  logic valid_a;
  logic valid_b;
  logic valid_c;

  assign valid_a = tag_a.valid && tag_a.parity == active_parity;
  assign valid_b = tag_b.valid && tag_b.parity == active_parity;
  assign valid_c = tag_c.valid && tag_c.parity == active_parity;

  // LEVEL STORE
  for (genvar kernel = 0; kernel < 2; kernel++) begin : g_kernel
    for (genvar row = 0; row < 16; row++) begin : g_row
      always_ff @(posedge clk)
        if (valid_a && tag_a.kernel == kernel && tag_a.row == row)
          levels[16 * kernel + row] <= {lane_negative[0], lane_magnitude[0]};

      always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
          level_valid[kernel][row] <= 1'b0;
        else if (valid_a && tag_a.kernel == kernel && tag_a.row == row)
          level_valid[kernel][row] <= 1'b1;
      end
    end
  end

  // ACTIVE CONTEXT
  // The active split's cost0, Ex and their done flag are copied a cycle late
  // to keep the split select off the energy and budget sums. A stale copy
  // lasts only the cycle after a strip start, and the first term of every
  // pass overwrites whatever it left behind.
  logic                   split_done;
  logic [SUM_BITS-1:0]    split_best;
  logic [ENERGY_BITS-1:0] split_energy;

  always_ff @(posedge clk) begin
    split_done <= context_cost_done[active_split];
    split_best <= context_best[active_split];
    split_energy <= context_energy[active_split];
  end

  // DROPPED ENERGY
  // E = Ex - sum of y squared, so max(0, E) goes into the last output's term.
  // Ex may still be on its way when kernel 1 starts; it is added once known.
  logic signed [ENERGY_BITS:0] energy;
  logic                        energy_known;
  logic                        energy_ready;
  logic signed [ENERGY_BITS:0] energy_base;
  logic signed [ENERGY_BITS:0] energy_next;

  assign energy_ready = split_done;
  assign energy_base = (ENERGY_BITS + 1)'(split_energy);

  always_comb begin
    energy_next = energy;
    if (valid_a && tag_a.row == 4'd0)
      energy_next = (energy_ready ? energy_base : '0) - (ENERGY_BITS + 1)'(output_square);
    else if (valid_a)
      energy_next = energy - (ENERGY_BITS + 1)'(output_square) + ((!energy_known && energy_ready) ? energy_base : '0);
    else if (!energy_known && energy_ready)
      energy_next = energy + energy_base;
  end

  always_ff @(posedge clk)
    energy <= energy_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      energy_known <= 1'b0;
    else if (valid_a && tag_a.row == 4'd0)
      energy_known <= energy_ready;
    else if (energy_ready)
      energy_known <= 1'b1;
  end

  assign energy_extra = (valid_b && tag_b.final_word && !energy[ENERGY_BITS]) ? energy[ENERGY_BITS-1:0] : '0;

  // BUDGET
  // budget = best - 1 - (L - N) * lambda - running, a candidate aborts once it
  // goes negative. The base for kernel 1 can come after its first terms and is
  // then added in the cycle it shows up.
  logic signed [SUM_BITS-1:0] budget;
  logic signed [SUM_BITS-1:0] running;      // sum of terms - 1, the best if the candidate wins
  logic signed [SUM_BITS-1:0] budget_next;
  logic signed [SUM_BITS-1:0] running_next;
  logic               resolved;
  logic               resolved_next;
  logic               dropping;
  logic               term_valid;
  logic               base_known;
  logic signed [SUM_BITS-1:0] base;
  logic [SUM_BITS-1:0]        winner_running;

  assign term_valid = valid_c && !(dropping && tag_c.row != 4'd0);

  always_comb begin
    if (tag_c.kernel) begin
      base_known = pass_final[0];
      base = pass_win[0] ? $signed(winner_running) : $signed(split_best);
    end else begin
      base_known = split_done;
      base = $signed(split_best);
    end
  end

  always_comb begin
    budget_next = budget;
    running_next = running;
    resolved_next = resolved;
    if (term_valid && tag_c.row == 4'd0) begin
      budget_next = (base_known ? base : '0) - SUM_BITS'(lane_term[0]);
      running_next = SUM_BITS'(lane_term[0]) - SUM_BITS'(1);
      resolved_next = base_known;
    end else if (term_valid) begin
      budget_next = budget - SUM_BITS'(lane_term[0]) + ((!resolved && base_known) ? base : '0);
      running_next = running + SUM_BITS'(lane_term[0]);
      resolved_next = resolved || base_known;
    end else if (!resolved && base_known) begin
      budget_next = budget + base;
      resolved_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    budget <= budget_next;
    running <= running_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved <= 1'b0;
      dropping <= 1'b0;
      pass_abort <= 2'b00;
      pass_final <= 2'b00;
      pass_win <= 2'b00;
    end else if (strip_start) begin
      resolved <= 1'b0;
      dropping <= 1'b0;
      pass_abort <= 2'b00;
      pass_final <= 2'b00;
      pass_win <= 2'b00;
    end else begin
      resolved <= resolved_next;
      if (term_valid && tag_c.row == 4'd0)
        dropping <= 1'b0;
      if (term_valid && !pass_final[tag_c.kernel]) begin
        if (resolved_next && budget_next < 0) begin
          pass_abort[tag_c.kernel] <= !tag_c.final_word;
          pass_final[tag_c.kernel] <= 1'b1;
          dropping <= 1'b1;
        end else if (tag_c.final_word) begin
          pass_final[tag_c.kernel] <= 1'b1;
          pass_win[tag_c.kernel] <= 1'b1;
        end
      end
    end
  end

  // Only the winner's sum is kept: kernel 2 replaces it only by winning.
  always_ff @(posedge clk)
    if (term_valid && tag_c.final_word && !(resolved_next && budget_next < 0))
      winner_running <= running_next;

  assign best = (pass_win[1] || pass_win[0]) ? winner_running : context_best[active_split];

  // CHECKS
  // The sequencer holds kernel 1's last output until cost0 and Ex are known.
  always_ff @(posedge clk) begin
    if (rst_n && term_valid && tag_c.final_word)
      assert (resolved_next);
    if (rst_n && valid_b && tag_b.final_word)
      assert (energy_known);
  end

endmodule
