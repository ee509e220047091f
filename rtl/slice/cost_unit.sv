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
  input  logic                       cost_split,     // copy of active_split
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

  // QUANTIZER
  // The output's level comes out of the lane two cycles after the output
  // and its term, in carry-save form, after four. The pair is one bit wider than the sums, so it stays exact
  // through the budget test.
  localparam int DEPTH = 4;

  column_tag_t [DEPTH:1] tag;
  logic [DEPTH:1]        valid;

  logic [0:0][14:0]         lane_magnitude;
  logic [0:0]               lane_negative;
  logic [0:0][SUM_BITS:0]   lane_sum;
  logic [0:0][SUM_BITS:0]   lane_carry;

  quant_lanes #(
    .LANES      (1),
    .TERM_WIDTH (SUM_BITS + 1)
  ) u_lane (
    .clk             (clk),
    .qp              (output_tag.qp),
    .value           (output_value),
    .level_magnitude (lane_magnitude),
    .level_negative  (lane_negative),
    .level           (),
    .square_sum      (),
    .square_carry    (),
    .recon           (),
    .term_sum        (lane_sum),
    .term_carry      (lane_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag <= '0;
    else
      tag <= {tag[DEPTH-1:1], output_tag};
  end

  // Outputs of an aborted pass may still arrive after the next strip has
  // started, so only those of the current strip are used.
  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_valid
    assign valid[stage] = tag[stage].valid && tag[stage].parity == active_parity;
  end

  // LEVEL STORE
  for (genvar kernel = 0; kernel < 2; kernel++) begin : g_kernel
    for (genvar row = 0; row < 16; row++) begin : g_row
      logic store;

      assign store = valid[2] && tag[2].kernel == kernel && tag[2].row == row;

      always_ff @(posedge clk)
        if (store)
          levels[16 * kernel + row] <= {lane_negative[0], lane_magnitude[0]};

      always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
          level_valid[kernel][row] <= 1'b0;
        else if (store)
          level_valid[kernel][row] <= 1'b1;
      end
    end
  end

  // OUTPUT SQUARE
  // y^2 of a negative y is taken as (~y)^2 + 2(~y) + 1, so the negation
  // adds into the square's rows instead of running ahead of them.
  logic [15:0]       output_ones;
  logic [16:0][31:0] output_rows;
  logic [31:0]       output_sum;
  logic [31:0]       output_carry;
  logic [34:0]       output_square;

  assign output_ones = output_value ^ {16{output_value[15]}};
  assign output_rows[15:0] = square_rows(output_ones);
  assign output_rows[16] = output_value[15] ? {15'd0, output_ones, 1'b1} : 32'd0;

  carry_save #(.WIDTH(32), .ROWS(17)) u_square (
    .rows  (output_rows),
    .sum   (output_sum),
    .carry (output_carry)
  );

  always_ff @(posedge clk)
    output_square <= 35'(output_sum + output_carry);

  // DROPPED ENERGY
  // Ey sums the squares of a pass, and max(0, Ex - Ey) joins the running sum
  // with the pass's last term. It is held from the last output's stage 2 to
  // its stage 4, while the next pass's squares already come in. Ex is known
  // by then, because the sequencer holds kernel 1's last output until cost0
  // and Ex are done.
  logic [34:0]                 output_energy;
  logic signed [ENERGY_BITS:0] dropped;
  logic                        energy_restart;    // tag[1].row is 0

  // The restart is decoded as the tag enters stage 1, so the clear of the
  // sum starts at its own flop.
  always_ff @(posedge clk) begin
    if (!rst_n)
      energy_restart <= 1'b1;
    else
      energy_restart <= output_tag.row == 4'd0;
  end

  always_ff @(posedge clk)
    if (valid[1])
      output_energy <= (energy_restart ? 35'd0 : output_energy) + output_square;

  always_ff @(posedge clk)
    if (valid[2] && tag[2].final_word)
      dropped <= $signed({1'b0, context_energy[active_split]}) - $signed((ENERGY_BITS + 1)'(output_energy));

  logic [SUM_BITS-1:0] energy_extra;

  assign energy_extra = (tag[4].final_word && !dropped[ENERGY_BITS]) ? SUM_BITS'(dropped[ENERGY_BITS-1:0]) : '0;

  // RUNNING COST AND BUDGET TEST
  // running = sum of the pass's terms - 1, the best if the candidate wins.
  // It loses once running >= base, the best so far less 1 + (L - N) lambda,
  // so the test is the sign of base + ~running. Both the new running sum and
  // the test are taken from the term's carry-save pair in the same cycle.
  // Kernel 1's base is read from the context directly, so an early abort
  // waits no longer than cost0. Kernel 2's is known a cycle after kernel 1
  // is decided.
  logic [SUM_BITS-1:0]    running;
  logic [SUM_BITS-1:0]    winner_running;
  logic [SUM_BITS-1:0]    running_start;
  logic [SUM_BITS-1:0]    running_sum;
  logic [SUM_BITS-1:0]    running_carry;
  logic [SUM_BITS-1:0]    running_next;
  logic                   base_two_known;
  logic                   base_known;
  logic [SUM_BITS:0]      base;
  logic [5:0][SUM_BITS:0] margin_rows;
  logic [SUM_BITS:0]      margin_sum;
  logic [SUM_BITS:0]      margin_carry;
  logic [SUM_BITS:0]      margin;
  logic                   over;

  assign running_start = (tag[4].row == 4'd0) ? '1 : running;

  carry_save #(.WIDTH(SUM_BITS), .ROWS(4)) u_running (
    .rows  ({running_start, lane_sum[0][SUM_BITS-1:0], lane_carry[0][SUM_BITS-1:0], energy_extra}),
    .sum   (running_sum),
    .carry (running_carry)
  );

  assign running_next = running_sum + running_carry;

  always_ff @(posedge clk)
    if (valid[4])
      running <= running_next;

  always_ff @(posedge clk) begin
    if (!rst_n || strip_start)
      base_two_known <= 1'b0;
    else
      base_two_known <= pass_final[0];
  end

  // base - (start + sum + carry + extra) - 1 is base plus the four values
  // inverted plus 3, on one more bit. The start and the base are signed,
  // because either can be -1.
  assign base_known = tag[4].kernel ? base_two_known : context_cost_done[cost_split];
  assign base = (SUM_BITS + 1)'($signed((tag[4].kernel && pass_win[0]) ? winner_running : context_best[cost_split]));
  assign margin_rows[0] = base;
  assign margin_rows[1] = ~(SUM_BITS + 1)'($signed(running_start));
  assign margin_rows[2] = ~lane_sum[0];
  assign margin_rows[3] = ~lane_carry[0];
  assign margin_rows[4] = ~{1'b0, energy_extra};
  assign margin_rows[5] = (SUM_BITS + 1)'(3);

  carry_save #(.WIDTH(SUM_BITS + 1), .ROWS(6)) u_margin (
    .rows  (margin_rows),
    .sum   (margin_sum),
    .carry (margin_carry)
  );

  assign margin = margin_sum + margin_carry;
  assign over = base_known && margin[SUM_BITS];

  // OUTCOME
  logic decide;

  assign decide = valid[4] && !pass_final[tag[4].kernel];

  always_ff @(posedge clk) begin
    if (!rst_n || strip_start) begin
      pass_abort <= 2'b00;
      pass_final <= 2'b00;
      pass_win <= 2'b00;
    end else if (decide) begin
      if (over) begin
        pass_abort[tag[4].kernel] <= !tag[4].final_word;
        pass_final[tag[4].kernel] <= 1'b1;
      end else if (tag[4].final_word) begin
        pass_final[tag[4].kernel] <= 1'b1;
        pass_win[tag[4].kernel] <= 1'b1;
      end
    end
  end

  // Only the winner's sum is kept: kernel 2 replaces it only by winning.
  always_ff @(posedge clk)
    if (decide && !over && tag[4].final_word)
      winner_running <= running_next;

  assign best = (pass_win[1] || pass_win[0]) ? winner_running : context_best[cost_split];

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && rst_n && decide && tag[4].final_word)
      assert (base_known && context_cost_done[active_split]);
    if (checking && rst_n && valid[2] && tag[2].final_word)
      assert (context_cost_done[active_split]);
  end

endmodule
