// Load of a strip into its split's context: LF capture, HF zero check and cost0.
module strip_loader
  import lfnst_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // LOAD BEATS (REGISTERED PORT)
  input  logic                        beat_valid,
  input  logic [255:0]                beat_data,
  input  logic                        beat_last,
  input  logic                        beat_split,
  input  strip_info_t                 beat_info,

  // CONTEXTS
  output logic [95:0][15:0]           context_x,       // entry j of split s at 48s + j
  output strip_info_t [1:0]           context_info,
  output logic [1:0]                  context_allowed,
  output logic [1:0]                  context_cost_done,
  output logic [1:0][SUM_BITS-1:0]    context_best,    // cost0 - 1 - (L - N) * lambda
  output logic [1:0][ENERGY_BITS-1:0] context_energy,  // sum of x squared

  // ARRIVAL ORDER
  output logic                        ready_valid,
  output logic                        ready_split,
  input  logic                        ready_pop,

  // SHARED QUANTIZER LANES
  output logic                        lanes_select,   // the lane inputs take the job's values next
  output logic                        lanes_request,  // the lanes hold the job's values
  output logic [5:0]                  lanes_qp,       // values for the next cycle
  output logic [3:0][15:0]            lanes_value,
  input  logic [3:0][SUM_BITS-1:0]    lanes_sum,      // terms in carry-save form
  input  logic [3:0][SUM_BITS-1:0]    lanes_carry,
  input  logic [ENERGY_BITS-1:0]      lanes_square_sum,   // sum of the four squares in carry-save form
  input  logic [ENERGY_BITS-1:0]      lanes_square_carry
);

  localparam logic [767:0] REACH = lf_reach();

  // BEAT POSITION
  logic [3:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count <= 4'd0;
    else if (beat_valid)
      beat_count <= beat_last ? 4'd0 : beat_count + 4'd1;
  end

  // LF CAPTURE
  logic [15:0][6:0] lane_slot;
  logic [47:0]      entry_write;
  logic [47:0][15:0] entry_value;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_slot
    assign lane_slot[lane] = lf_slot(beat_info.width, beat_info.height, beat_info.transposed,
                                     {beat_count, 4'(lane)});
  end

  always_comb begin
    entry_write = '0;
    entry_value = '0;
    for (int entry = 0; entry < 48; entry++)
      for (int lane = 0; lane < 16; lane++)
        if (REACH[48 * lane + entry] && lane_slot[lane] == {1'b1, 6'(entry)}) begin
          entry_write[entry] = 1'b1;
          entry_value[entry] = beat_data[16 * lane +: 16];
        end
  end

  for (genvar split = 0; split < 2; split++) begin : g_context
    for (genvar entry = 0; entry < 48; entry++) begin : g_entry
      always_ff @(posedge clk)
        if (beat_valid && beat_split == split && entry_write[entry])
          context_x[48 * split + entry] <= entry_value[entry];
    end

    always_ff @(posedge clk)
      if (beat_valid && beat_split == split)
        context_info[split] <= beat_info;
  end

  // HF ZERO CHECK
  logic [9:0]  limit;
  logic [15:0] lane_nonzero;
  logic        beat_nonzero;
  logic [1:0]  hf_nonzero;

  logic signed [15:0] limit_above;
  logic signed [15:0] limit_below;

  assign limit = zero_limit(beat_info.qp);
  assign limit_above = 16'(limit);
  assign limit_below = -16'(limit);

  // Both bounds are compared side by side, which keeps the negation of the
  // coefficient off the path into context_allowed.
  for (genvar lane = 0; lane < 16; lane++) begin : g_hf
    logic signed [15:0] coefficient;
    assign coefficient = beat_data[16 * lane +: 16];
    assign lane_nonzero[lane] = !lane_slot[lane][6] && (coefficient > limit_above || coefficient < limit_below);
  end

  assign beat_nonzero = |lane_nonzero;

  for (genvar split = 0; split < 2; split++) begin : g_allowed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hf_nonzero[split] <= 1'b0;
        context_allowed[split] <= 1'b0;
      end else if (beat_valid && beat_split == split) begin
        hf_nonzero[split] <= (beat_count == 4'd0) ? beat_nonzero : (hf_nonzero[split] | beat_nonzero);
        if (beat_last)
          context_allowed[split] <= (beat_info.lf48 || beat_info.lf16) && !beat_nonzero &&
                                    !((beat_count != 4'd0) && hf_nonzero[split]);
      end
    end
  end

  // ARRIVAL ORDER
  // Two entries are enough because a split's next strip is only sent after
  // the replay of its previous one.
  logic [1:0] order_split;
  logic [1:0] order_count;

  assign ready_valid = (order_count != 2'd0);
  assign ready_split = order_split[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 2'd0;
      order_split <= 2'd0;
    end else begin
      case ({beat_valid && beat_last, ready_pop})
        2'b10: begin
          order_split[order_count[0]] <= beat_split;
          order_count <= order_count + 2'd1;
        end
        2'b01: begin
          order_split[0] <= order_split[1];
          order_count <= order_count - 2'd1;
        end
        2'b11: begin
          if (order_count == 2'd1)
            order_split[0] <= beat_split;
          else begin
            order_split[0] <= order_split[1];
            order_split[1] <= beat_split;
          end
        end
        default: ;
      endcase
    end
  end

  // COST0 JOBS
  // A job runs the LF vector through the shared lanes four entries a cycle,
  // with priority over the output stage. Jobs run in load order, and at most
  // one waits, because a split's next strip follows its previous one's replay.
  logic        job_active;
  logic        job_split;
  logic [3:0]  job_group;
  logic [3:0]  job_groups;
  logic        job_queued;
  logic        job_queued_split;
  logic [4:0]  flight_valid;
  logic [4:0]  flight_last;
  logic [4:0]  flight_split;

  strip_info_t job_info;

  assign job_info = context_info[job_split];
  assign job_groups = job_info.lf48 ? 4'd11 : 4'd3;

  // The lane inputs are registered in the slice, behind the select between
  // this job and the output stage, so the lanes see a job one cycle after
  // its count.
  assign lanes_select = job_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lanes_request <= 1'b0;
    else
      lanes_request <= job_active;
  end

  assign lanes_qp = job_info.qp;

  // The split is chosen first, on constant indices, then the group.
  for (genvar lane = 0; lane < 4; lane++) begin : g_job_value
    logic [11:0][15:0] by_group;
    for (genvar group = 0; group < 12; group++) begin : g_group
      assign by_group[group] = job_split ? context_x[48 + 4 * group + lane] : context_x[4 * group + lane];
    end

    assign lanes_value[lane] = by_group[job_group];
  end

  logic load_end;
  logic load_has_lf;
  logic job_end;

  assign load_end = beat_valid && beat_last;
  assign load_has_lf = beat_info.lf48 || beat_info.lf16;
  assign job_end = job_active && job_group == job_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_split <= 1'b0;
      job_group <= 4'd0;
      job_queued <= 1'b0;
      job_queued_split <= 1'b0;
    end else begin
      if (job_active)
        job_group <= job_group + 4'd1;

      if (load_end && load_has_lf && (!job_active || job_end) && !job_queued) begin
        job_active <= 1'b1;
        job_split <= beat_split;
        job_group <= 4'd0;
      end else if (job_end && job_queued) begin
        job_split <= job_queued_split;
        job_group <= 4'd0;
        job_queued <= 1'b0;
      end else if (job_end)
        job_active <= 1'b0;

      if (load_end && load_has_lf && ((job_active && !job_end) || job_queued)) begin
        job_queued <= 1'b1;
        job_queued_split <= beat_split;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 5'd0;
      flight_last <= 5'd0;
      flight_split <= 5'd0;
    end else begin
      flight_valid <= {flight_valid[3:0], job_active};
      flight_last <= {flight_last[3:0], job_active && job_group == job_groups};
      flight_split <= {flight_split[3:0], job_split};
    end
  end

  // COST0 AND ENERGY SUMS
  // The squares come back in flight stage 1 and the terms in stage 4, both in
  // carry-save form, and each group is added into a running register. The rows are as wide as the sums, so no pair wraps.
  logic [SUM_BITS-1:0]    cost_start;
  logic [19:0]            job_lambda;
  logic [SUM_BITS-1:0]    cost_next;
  logic [ENERGY_BITS-1:0] energy_next;
  logic                   energy_first;

  strip_info_t result_info;

  // The start value is formed a cycle ahead of the sum that takes it.
  assign result_info = context_info[flight_split[3]];
  assign job_lambda = lagrange(result_info.qp);

  // The sum starts at -(1 + (L - N) * lambda), so it ends as cost0 - 1 - (L - N) * lambda.
  always_comb begin
    case ({result_info.lf48, result_info.out16})
      2'b11: cost_start = -(SUM_BITS'(1) + (SUM_BITS'(job_lambda) << 5));
      2'b10: cost_start = -(SUM_BITS'(1) + (SUM_BITS'(job_lambda) << 5) + (SUM_BITS'(job_lambda) << 3));
      2'b00: cost_start = -(SUM_BITS'(1) + (SUM_BITS'(job_lambda) << 3));
      default: cost_start = -SUM_BITS'(1);
    endcase
  end

  // Energy: square pair of flight stage 1.
  logic [ENERGY_BITS-1:0] energy_sum;
  logic [ENERGY_BITS-1:0] energy_carry;
  logic [ENERGY_BITS-1:0] energy_running;

  carry_save #(.WIDTH(ENERGY_BITS), .ROWS(3)) u_energy (
    .rows  ({energy_first ? '0 : energy_running, lanes_square_sum, lanes_square_carry}),
    .sum   (energy_sum),
    .carry (energy_carry)
  );

  assign energy_next = energy_sum + energy_carry;

  // Cost: term pairs of flight stage 4, added at once to keep cost0 early
  // for the abort test of kernel 1.
  logic [8:0][SUM_BITS-1:0] cost_rows;
  logic [SUM_BITS-1:0]      cost_sum;
  logic [SUM_BITS-1:0]      cost_carry;
  logic [SUM_BITS-1:0]      cost_running;

  for (genvar lane = 0; lane < 4; lane++) begin : g_term_row
    assign cost_rows[2 * lane] = lanes_sum[lane];
    assign cost_rows[2 * lane + 1] = lanes_carry[lane];
  end
  assign cost_rows[8] = cost_running;

  carry_save #(.WIDTH(SUM_BITS), .ROWS(9)) u_cost (
    .rows  (cost_rows),
    .sum   (cost_sum),
    .carry (cost_carry)
  );

  assign cost_next = cost_sum + cost_carry;

  // The sums build up in the running registers and are copied into the
  // split's result registers, which nobody reads before the job is done.
  // Jobs never overlap in flight, so the running registers need no split select.
  always_ff @(posedge clk) begin
    if (!rst_n)
      energy_first <= 1'b1;
    else if (flight_valid[1])
      energy_first <= flight_last[1];
  end

  always_ff @(posedge clk)
    if (flight_valid[1])
      energy_running <= energy_next;

  // Outside a job the cost register holds the start value of the next one,
  // so no start select sits inside the loop. A job's groups are one a cycle,
  // so a group that is not the last is always followed by the next.
  always_ff @(posedge clk)
    cost_running <= (flight_valid[4] && !flight_last[4]) ? cost_next : cost_start;

  for (genvar split = 0; split < 2; split++) begin : g_result
    always_ff @(posedge clk) begin
      if (!rst_n)
        context_cost_done[split] <= 1'b0;
      else if (load_end && beat_split == split)
        context_cost_done[split] <= !load_has_lf;
      else if (flight_valid[4] && flight_last[4] && flight_split[4] == split)
        context_cost_done[split] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (load_end && beat_split == split && !load_has_lf) begin
        context_best[split] <= -SUM_BITS'(1);
        context_energy[split] <= '0;
      end else begin
        if (flight_valid[4] && flight_split[4] == split)
          context_best[split] <= cost_next;
        if (flight_valid[1] && flight_split[1] == split)
          context_energy[split] <= energy_next;
      end
    end
  end

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && rst_n && load_end && load_has_lf)
      assert (!(job_queued && !job_end));
  end

endmodule
