// Pass sequencer of the column array: kernel 1, kernel 2, speculative inverse and squash.
module column_seq
  import lfnst_pkg::*;
  import lfnst_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // LOADED STRIPS
  input  logic                     ready_valid,
  input  logic                     ready_split,
  output logic                     ready_pop,
  input  strip_info_t [1:0]        context_info,
  input  logic [1:0]               context_allowed,
  input  logic [1:0]               context_cost_done,

  // ISSUE
  output column_tag_t              issue_tag,
  output logic [1:0]               issue_set,

  // COST UNIT
  output logic                     strip_start,
  output logic                     active_split,
  output logic                     cost_split,       // copy of active_split for the cost unit
  output logic                     active_parity,
  input  logic [1:0]               pass_abort,
  input  logic [1:0]               pass_final,
  input  logic [1:0]               pass_win,
  input  logic [SUM_BITS-1:0]      best,
  input  logic [1:0][15:0]         level_valid,

  // INVERSE ACCUMULATORS
  input  logic                     inverse_done,
  input  logic                     inverse_done_kernel,
  output logic                     z_complete,       // from the cycle the last row lands
  output logic                     z_kernel,
  output logic                     z_owner,
  input  logic                     z_release,

  // DECIDED STRIP TO THE OUTPUT STAGE
  input  logic                     record_ready,
  output logic                     record_valid,
  output logic                     record_split,
  output logic [1:0]               record_index,
  output logic [SUM_BITS-1:0]      record_best,
  output logic                     record_parity,
  output strip_info_t              record_info
);

  typedef enum logic [2:0] {
    IDLE,
    FORWARD_ONE,
    FORWARD_TWO,
    INVERSE_TWO,
    WAIT_TWO,
    INVERSE_ONE,
    FINISH
  } phase_t;

  phase_t     phase;
  logic [3:0] row;
  logic [1:0] chunk;
  logic       strip_parity;
  logic       pushed;

  // ACTIVE STRIP
  logic [1:0] set;
  logic       lf48;
  logic       out16;
  logic [5:0] qp;
  logic       allowed;

  logic [3:0] last_row;
  logic [1:0] last_chunk;
  logic       word_last;
  logic       pass_last;
  logic       switch_two;
  logic [3:0] word_row;
  logic [1:0] word_chunk;

  // Kernel 2 issues its first word in the cycle that kernel 1's abort is seen.
  assign switch_two = (phase == FORWARD_ONE) && pass_abort[0];
  assign word_row = switch_two ? 4'd0 : row;
  assign word_chunk = switch_two ? 2'd0 : chunk;

  assign last_row = out16 ? 4'd15 : 4'd7;
  // A row of 48 entries takes 48 / COLUMNS chunks; a row of 16 takes one
  // chunk at 16 columns and two at 12.
  assign last_chunk = lf48 ? 2'(48 / COLUMNS - 1) : 2'((16 + COLUMNS - 1) / COLUMNS - 1);
  assign word_last = (word_chunk == last_chunk);
  assign pass_last = word_last && (word_row == last_row);

  // OUTCOME
  logic       decided;
  logic [1:0] index;
  logic       squash;

  assign decided = !allowed || pass_final[1];
  assign index = !allowed ? 2'd0 : (pass_win[1] ? 2'd2 : (pass_win[0] ? 2'd1 : 2'd0));
  assign squash = pass_final[1] && !pass_win[1];

  // INVERSE OWNERSHIP
  logic accumulators_busy;
  logic accumulators_mine;
  logic z_running;
  logic z_held;
  logic z_landing;

  assign accumulators_mine = accumulators_busy && (z_owner == strip_parity);

  // ISSUE
  logic issue;
  logic issue_kernel;
  logic issue_inverse;
  logic inverse_start;

  always_comb begin
    issue = 1'b0;
    issue_kernel = 1'b0;
    issue_inverse = 1'b0;
    case (phase)
      FORWARD_ONE: begin
        // The last output waits for cost0 and Ex, so the budget and the
        // energy term are known by the time its term is formed.
        if (pass_abort[0]) begin
          issue = 1'b1;
          issue_kernel = 1'b1;
        end else
          issue = row != last_row || context_cost_done[active_split];
      end
      FORWARD_TWO: begin
        issue = !pass_abort[1];
        issue_kernel = 1'b1;
      end
      INVERSE_TWO: begin
        issue = !squash && (!accumulators_busy || accumulators_mine) && level_valid[1][row];
        issue_kernel = 1'b1;
        issue_inverse = 1'b1;
      end
      INVERSE_ONE: begin
        issue = (!accumulators_busy || accumulators_mine);
        issue_inverse = 1'b1;
      end
      default: ;
    endcase
  end

  assign inverse_start = issue && issue_inverse && word_row == 4'd0 && word_chunk == 2'd0;

  // A strip that starts on an idle column array issues its first word at once.
  strip_info_t next_info;
  logic        start_issue;

  assign next_info = context_info[ready_split];

  always_comb begin
    issue_tag = '0;
    if (start_issue) begin
      issue_tag.valid = 1'b1;
      issue_tag.parity = !strip_parity;
      issue_tag.split = ready_split;
      issue_tag.first = 1'b1;
      issue_tag.last = !next_info.lf48 && COLUMNS == 16;
      issue_tag.lf48 = next_info.lf48;
      issue_tag.qp = next_info.qp;
    end else if (issue) begin
      issue_tag.valid = 1'b1;
      issue_tag.parity = strip_parity;
      issue_tag.inverse = issue_inverse;
      issue_tag.kernel = issue_kernel;
      issue_tag.split = active_split;
      issue_tag.row = word_row;
      issue_tag.chunk = word_chunk;
      issue_tag.first = issue_inverse ? (word_row == 4'd0) : (word_chunk == 2'd0);
      issue_tag.last = word_last;
      issue_tag.final_word = pass_last;
      issue_tag.lf48 = lf48;
      issue_tag.qp = qp;
    end
  end

  assign issue_set = start_issue ? next_info.set : set;
  assign active_parity = strip_parity;

  // RECORD
  assign record_valid = (phase != IDLE) && decided && !pushed && record_ready &&
                        (allowed || context_cost_done[active_split]);
  assign record_split = active_split;
  assign record_index = index;
  assign record_best = best;
  assign record_parity = strip_parity;
  assign record_info = context_info[active_split];

  // STRIP END
  // The next strip starts in the cycle that the current one issues its last
  // word, so the columns see no bubble between strips.
  logic pushed_now;
  logic finishing;
  logic start;

  assign pushed_now = pushed || record_valid;

  always_comb begin
    case (phase)
      IDLE: finishing = 1'b1;
      INVERSE_TWO: finishing = pushed_now && ((squash && !pass_win[0]) ||
                                              (issue && pass_last && pass_final[1]));
      WAIT_TWO: finishing = pushed_now && pass_final[1] && (pass_win[1] || !pass_win[0]);
      INVERSE_ONE: finishing = pushed_now && issue && pass_last;
      FINISH: finishing = pushed_now;
      default: finishing = 1'b0;
    endcase
  end

  assign start = finishing && ready_valid;
  assign start_issue = start && !issue && context_allowed[ready_split];
  assign ready_pop = start;
  assign strip_start = start;

  // The cost unit selects the context's cost0 with its own copy of the
  // split, kept apart in synthesis, because that select starts the budget test.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)
      cost_split <= 1'b0;
    else if (start)
      cost_split <= ready_split;
  end

  // PHASES
  logic [3:0] row_next;
  logic [1:0] chunk_next;

  assign chunk_next = word_last ? 2'd0 : word_chunk + 2'd1;
  assign row_next = word_last ? word_row + 4'd1 : word_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      row <= 4'd0;
      chunk <= 2'd0;
      strip_parity <= 1'b0;
      pushed <= 1'b0;
      active_split <= 1'b0;
      allowed <= 1'b0;
      set <= 2'd0;
      lf48 <= 1'b0;
      out16 <= 1'b0;
      qp <= 6'd0;
    end else if (start) begin
      active_split <= ready_split;
      allowed <= context_allowed[ready_split];
      set <= context_info[ready_split].set;
      lf48 <= context_info[ready_split].lf48;
      out16 <= context_info[ready_split].out16;
      qp <= context_info[ready_split].qp;
      strip_parity <= !strip_parity;
      pushed <= 1'b0;
      row <= (start_issue && !next_info.lf48 && COLUMNS == 16) ? 4'd1 : 4'd0;
      chunk <= (start_issue && (next_info.lf48 || COLUMNS != 16)) ? 2'd1 : 2'd0;
      if (context_allowed[ready_split])
        phase <= FORWARD_ONE;
      else
        phase <= FINISH;
    end else if (finishing) begin
      phase <= IDLE;
      if (record_valid)
        pushed <= 1'b1;
    end else begin
      if (record_valid)
        pushed <= 1'b1;

      case (phase)
        FORWARD_ONE: begin
          if (pass_abort[0]) begin
            row <= issue ? row_next : 4'd0;
            chunk <= issue ? chunk_next : 2'd0;
            phase <= FORWARD_TWO;
          end else if (issue) begin
            row <= pass_last ? 4'd0 : row_next;
            chunk <= chunk_next;
            if (pass_last)
              phase <= FORWARD_TWO;
          end
        end

        FORWARD_TWO: begin
          if (pass_abort[1]) begin
            row <= 4'd0;
            chunk <= 2'd0;
            phase <= WAIT_TWO;
          end else if (issue) begin
            row <= pass_last ? 4'd0 : row_next;
            chunk <= chunk_next;
            if (pass_last)
              phase <= INVERSE_TWO;
          end
        end

        INVERSE_TWO: begin
          if (squash) begin
            row <= 4'd0;
            chunk <= 2'd0;
            if (pass_win[0])
              phase <= INVERSE_ONE;
            else
              phase <= FINISH;
          end else if (issue) begin
            row <= pass_last ? 4'd0 : row_next;
            chunk <= chunk_next;
            if (pass_last && pass_final[1])
              phase <= FINISH;
            else if (pass_last)
              phase <= WAIT_TWO;
          end
        end

        WAIT_TWO: begin
          if (pass_final[1]) begin
            row <= 4'd0;
            chunk <= 2'd0;
            if (pass_win[1] || !pass_win[0])
              phase <= FINISH;
            else
              phase <= INVERSE_ONE;
          end
        end

        INVERSE_ONE: begin
          if (issue) begin
            row <= pass_last ? 4'd0 : row_next;
            chunk <= chunk_next;
            if (pass_last)
              phase <= FINISH;
          end
        end

        default: ;
      endcase
    end
  end

  // INVERSE STATE
  // A strip may run the accumulators once its predecessor's recon beats have
  // been built from them. A late completion of a squashed run is ignored.
  logic drop_accumulators;

  assign drop_accumulators = accumulators_mine && decided && index == 2'd0;
  assign z_landing = inverse_done && z_running && inverse_done_kernel == z_kernel;
  assign z_complete = z_held || z_landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulators_busy <= 1'b0;
      z_running <= 1'b0;
      z_held <= 1'b0;
      z_kernel <= 1'b0;
      z_owner <= 1'b0;
    end else begin
      if (inverse_start) begin
        accumulators_busy <= 1'b1;
        z_running <= 1'b1;
        z_held <= 1'b0;
        z_kernel <= issue_kernel;
        z_owner <= strip_parity;
      end else if (z_landing) begin
        z_running <= 1'b0;
        z_held <= 1'b1;
      end

      if (accumulators_mine && squash && (phase == INVERSE_TWO || phase == WAIT_TWO)) begin
        z_running <= 1'b0;
        z_held <= 1'b0;
      end

      if (z_release || drop_accumulators) begin
        accumulators_busy <= 1'b0;
        z_held <= 1'b0;
      end
    end
  end

endmodule
