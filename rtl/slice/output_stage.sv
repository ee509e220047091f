// Output of a decided strip: replay, recon beats, level words, HF cost and split totals.
module output_stage
  import lfnst_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // DECIDED STRIP
  input  logic                       record_valid,
  output logic                       record_ready,
  input  logic                       record_split,
  input  logic [1:0]                 record_index,
  input  logic [SUM_BITS-1:0]        record_best,
  input  logic                       record_parity,
  input  strip_info_t                record_info,

  // LEVELS AND INVERSE RESULTS
  input  logic [31:0][15:0]          levels,
  input  logic [47:0][15:0]          z,
  input  logic                       z_complete,
  input  logic                       z_kernel,
  input  logic                       z_owner,
  output logic                       z_release,

  // SHARED QUANTIZER LANES
  input  logic                       lanes_busy,
  output logic [5:0]                 lanes_qp,       // values for the next cycle
  output logic [3:0][15:0]           lanes_value,
  input  logic [3:0][15:0]           lanes_level,
  input  logic [3:0][15:0]           lanes_recon,
  input  logic [3:0][SUM_BITS-1:0]   lanes_sum,      // terms in carry-save form
  input  logic [3:0][SUM_BITS-1:0]   lanes_carry,

  // REPLAY
  input  logic                       replay_valid,
  input  logic [255:0]               replay_data,
  output logic                       fetch_valid,
  output logic                       fetch_split,

  // RECON BEATS
  output logic                       rec_valid,
  input  logic                       rec_ready,
  output logic [255:0]               rec_data,
  output logic [7:0]                 rec_cu,
  output logic                       rec_split,
  output logic [1:0]                 rec_strip,
  output logic [3:0]                 rec_beat,
  output logic                       rec_last,

  // LEVEL WORDS
  output logic                       write_valid,
  output logic                       write_split,
  output logic [7:0]                 write_address,
  output logic [63:0]                write_data,
  output logic                       check_split,
  output logic [6:0]                 check_offset,   // word within the strip
  input  logic                       check_free,
  output logic                       claim_valid,
  output logic                       claim_split,
  output logic [6:0]                 claim_words,
  output logic                       complete_valid,
  output logic                       complete_split,
  output logic [7:0]                 complete_cu,
  output logic [8:0]                 complete_words,
  output logic [7:0]                 complete_base,
  input  logic [1:0]                 held_free,

  // SPLIT TOTALS
  output logic                       dec_valid,
  output logic                       dec_split,
  output logic [7:0]                 dec_cu,
  output logic [47:0]                dec_total,
  output logic [1:0]                 dec_strips,
  output logic [7:0]                 dec_index
);

  localparam logic [767:0] REACH = lf_reach();
  localparam logic [63:0] OUTPUT_REACH = output_reach();

  localparam logic [1:0] HOLD_EMPTY = 2'd0;
  localparam logic [1:0] HOLD_FULL = 2'd1;
  localparam logic [1:0] HOLD_WAIT = 2'd2;
  localparam logic [1:0] HOLD_DONE = 2'd3;

  // SLOT
  logic        slot_valid;
  logic        slot_split;
  logic [1:0]  slot_index;
  logic        slot_parity;
  strip_info_t slot_info;
  logic [19:0] slot_lambda;      // lambda of slot_info.qp
  logic        slot_recon;       // index 0, for the beat loads
  logic        slot_kernel;      // index 2
  logic        strip_end;
  logic [1:0]  split_done;

  assign record_ready = !slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else if (record_valid)
      slot_valid <= 1'b1;
    else if (strip_end)
      slot_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      slot_split <= record_split;
      slot_index <= record_index;
      slot_parity <= record_parity;
      slot_info <= record_info;
      slot_lambda <= lagrange(record_info.qp);
      slot_recon <= record_index == 2'd0;
      slot_kernel <= record_index == 2'd2;
    end
  end

  // STRIP COST START
  // The HF sum starts at best, and 1 + (L - N) * lambda joins it as two extra
  // rows two cycles after the record, so it ends as the strip total. The
  // rows are formed from the slot's own copy of the strip description.
  logic [1:0][SUM_BITS-1:0] offset_rows;
  logic [1:0]               offset_pending;

  assign offset_rows[0] = slot_info.lf48 ? ((SUM_BITS'(slot_lambda) << 5) | SUM_BITS'(1)) : SUM_BITS'(1);
  assign offset_rows[1] = ((slot_info.lf48 || slot_info.lf16) && !slot_info.out16) ? (SUM_BITS'(slot_lambda) << 3) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      offset_pending <= 2'b00;
    else
      offset_pending <= {offset_pending[0], record_valid};
  end

  // REPLAY REQUESTS
  // One pulse asks for one beat. At most two beats are held or on their way.
  logic [1:0][255:0] hold;
  logic [1:0][1:0]   hold_state;
  logic              hold_write;
  logic              hold_process;
  logic              hold_out;
  logic [4:0]        requested;
  logic [4:0]        arrived;
  logic [1:0]        occupied;
  logic              request;

  assign occupied = 2'(hold_state[0] != HOLD_EMPTY) + 2'(hold_state[1] != HOLD_EMPTY);
  assign request = slot_valid && requested != slot_info.beats &&
                   (3'(requested - arrived) + 3'(occupied)) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_split <= 1'b0;
    end else begin
      fetch_valid <= request;
      fetch_split <= slot_split;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_valid) begin
      requested <= 5'd0;
      arrived <= 5'd0;
    end else begin
      if (request)
        requested <= requested + 5'd1;
      if (replay_valid)
        arrived <= arrived + 5'd1;
    end
  end

  // LANE LOOP
  logic [4:0]  process_beat;
  logic [1:0]  quarter;
  logic        quarter_issue;
  logic [7:0]  quarter_address;
  logic [3:0]  quarter_hf;
  logic [1:0][8:0] split_offset;
  logic [1:0][7:0] split_pointer;    // next free word of the ring

  assign quarter_address = split_pointer[slot_split] + 8'({process_beat, quarter});
  assign check_split = slot_split;
  assign check_offset = {process_beat, quarter};
  assign quarter_issue = slot_valid && hold_state[hold_process] == HOLD_FULL && !lanes_busy && check_free &&
                         !split_done[slot_split];
  assign lanes_qp = record_valid ? record_info.qp : slot_info.qp;

  for (genvar lane = 0; lane < 4; lane++) begin : g_quarter
    logic [6:0] slot;
    assign slot = lf_slot(slot_info.width, slot_info.height, slot_info.transposed,
                          {process_beat[3:0], quarter, 2'(lane)});
    assign quarter_hf[lane] = !slot[6];
  end

  // Flight stage k is k + 1 cycles after the issue. Levels come back in
  // stage 1, recon values in stage 2 and terms in stage 3.
  localparam int FLIGHT = 4;

  logic [FLIGHT-1:0]      flight_valid;
  logic [2:0][1:0]        flight_quarter;
  logic [2:0]             flight_hold;
  logic [1:0][4:0]        flight_beat;
  logic [1:0][7:0]        flight_address;
  logic [FLIGHT-1:0][3:0] flight_hf;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[FLIGHT-2:0], quarter_issue};
  end

  always_ff @(posedge clk) begin
    flight_quarter <= {flight_quarter[1:0], quarter};
    flight_hold <= {flight_hold[1:0], hold_process};
    flight_beat <= {flight_beat[0], process_beat};
    flight_address <= {flight_address[0], quarter_address};
    flight_hf <= {flight_hf[FLIGHT-2:0], quarter_hf};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_valid) begin
      process_beat <= 5'd0;
      quarter <= 2'd0;
      hold_process <= 1'b0;
    end else if (quarter_issue) begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        process_beat <= process_beat + 5'd1;
        hold_process <= !hold_process;
      end
    end
  end

  // QUARTER VALUES
  // The lane values are chosen a cycle ahead, for the quarter that can issue
  // next, and registered in the slice to keep the hold select off the
  // quantizer rows. A replay beat landing in the same cycle is taken from the
  // port register. A recon write needs no bypass, because it lands three
  // cycles after its own issue and never in the quarter that issues next.
  logic         step_process;
  logic [1:0]   step_quarter;
  logic [255:0] stay_data;
  logic [255:0] step_data;

  assign step_quarter = quarter + 2'd1;
  assign step_process = (quarter == 2'd3) ? !hold_process : hold_process;
  assign stay_data = (replay_valid && hold_write == hold_process) ? replay_data : hold[hold_process];
  assign step_data = (replay_valid && hold_write == step_process) ? replay_data : hold[step_process];

  assign lanes_value = quarter_issue ? step_data[64 * step_quarter +: 64] : stay_data[64 * quarter +: 64];

  logic lane_done;

  assign lane_done = slot_valid && process_beat == slot_info.beats && flight_valid == '0 &&
                     offset_pending == 2'b00;

  // HOLDS
  logic recon_landing;
  logic out_take;

  assign recon_landing = flight_valid[2] && slot_recon;

  always_ff @(posedge clk) begin
    if (!rst_n || record_valid) begin
      hold_write <= 1'b0;
      hold_out <= 1'b0;
      hold_state <= {HOLD_EMPTY, HOLD_EMPTY};
    end else begin
      if (replay_valid) begin
        hold_state[hold_write] <= HOLD_FULL;
        hold_write <= !hold_write;
      end
      if (quarter_issue && quarter == 2'd3)
        hold_state[hold_process] <= (slot_index == 2'd0) ? HOLD_WAIT : HOLD_EMPTY;
      if (recon_landing && flight_quarter[2] == 2'd3)
        hold_state[flight_hold[2]] <= HOLD_DONE;
      if (out_take) begin
        hold_state[hold_out] <= HOLD_EMPTY;
        hold_out <= !hold_out;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_hold
    for (genvar part = 0; part < 4; part++) begin : g_part
      logic replay_write;
      logic recon_write;
      logic part_clk;

      assign replay_write = replay_valid && hold_write == index;
      assign recon_write = recon_landing && flight_hold[2] == index && flight_quarter[2] == part;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (replay_write || recon_write),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
      );

      always_ff @(posedge part_clk)
        hold[index][64 * part +: 64] <= replay_write ? replay_data[64 * part +: 64] : lanes_recon;
    end
  end

  // LEVEL WORDS
  // The winning kernel's levels are copied out of the level store when the
  // record is taken, so the next strip's passes can overwrite the store at
  // once instead of waiting until this strip's output has read it.
  logic [63:0]       level_word;
  logic [15:0][15:0] kernel_levels;

  for (genvar output_index = 0; output_index < 16; output_index++) begin : g_kernel_level
    always_ff @(posedge clk)
      if (record_valid)
        kernel_levels[output_index] <= levels[{record_index == 2'd2, 4'(output_index)}];
  end

  // The output position of each lane is found a stage before its level.
  for (genvar lane = 0; lane < 4; lane++) begin : g_level
    logic [4:0]  slot;
    logic [15:0] stored;

    always_ff @(posedge clk)
      slot <= output_slot(slot_info.width, slot_info.transposed, slot_info.out16,
                          {flight_beat[0][3:0], flight_quarter[0], 2'(lane)});

    always_comb begin
      stored = '0;
      for (int output_index = 0; output_index < 16; output_index++)
        if (OUTPUT_REACH[16 * lane + output_index] && slot[3:0] == 4'(output_index))
          stored = kernel_levels[output_index];
    end
    always_comb begin
      if (slot_index == 2'd0)
        level_word[16 * lane +: 16] = lanes_level[lane];
      else if (slot[4])
        level_word[16 * lane +: 16] = stored[15] ? -{1'b0, stored[14:0]} : {1'b0, stored[14:0]};
      else
        level_word[16 * lane +: 16] = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= flight_valid[1];
  end

  always_ff @(posedge clk) begin
    write_split <= slot_split;
    write_address <= flight_address[1];
    write_data <= level_word;
  end

  // HF COST
  // The strip total is kept as a carry-save pair, and the four masked term
  // pairs and the start offset are reduced into it. It is only read at the
  // strip end, a cycle after its last term at the earliest, where the split
  // total takes both rows in its own add.
  logic [11:0][SUM_BITS-1:0] hf_rows;
  logic [SUM_BITS-1:0]      hf_sum;
  logic [SUM_BITS-1:0]      hf_carry;
  logic [SUM_BITS-1:0]      strip_sum;
  logic [SUM_BITS-1:0]      strip_carry;

  for (genvar lane = 0; lane < 4; lane++) begin : g_hf_row
    logic taken;
    assign taken = flight_valid[3] && flight_hf[3][lane];
    assign hf_rows[2 * lane] = taken ? lanes_sum[lane] : '0;
    assign hf_rows[2 * lane + 1] = taken ? lanes_carry[lane] : '0;
  end
  assign hf_rows[8] = offset_pending[1] ? offset_rows[0] : '0;
  assign hf_rows[9] = offset_pending[1] ? offset_rows[1] : '0;
  assign hf_rows[10] = strip_sum;
  assign hf_rows[11] = strip_carry;

  carry_save #(.WIDTH(SUM_BITS), .ROWS(12)) u_hf (
    .rows  (hf_rows),
    .sum   (hf_sum),
    .carry (hf_carry)
  );

  always_ff @(posedge clk) begin
    if (record_valid) begin
      strip_sum <= record_best;
      strip_carry <= '0;
    end else if (flight_valid[3] || offset_pending[1]) begin
      strip_sum <= hf_sum;
      strip_carry <= hf_carry;
    end
  end

  // RECON BEATS
  // A beat is loaded whenever the skid entry is empty, so rec_ready reaches
  // only the port and skid registers and never the beat select or the holds.
  logic [4:0]   rec_count;
  logic         rec_done;          // rec_count has reached the strip's beats
  logic         rec_final;         // rec_count is on the strip's last beat
  logic         load_free;
  logic         z_ready;
  logic         z_take;
  logic         load;
  logic [255:0] z_beat;

  assign z_ready = z_complete && z_owner == slot_parity && z_kernel == slot_kernel;
  assign z_take = slot_valid && !slot_recon && z_ready && !rec_done && load_free;
  // A beat can go out in the cycle its last quarter lands, with that
  // quarter taken from the lanes.
  logic last_landing;

  assign last_landing = recon_landing && flight_quarter[2] == 2'd3 && flight_hold[2] == hold_out;
  logic [255:0] held_beat;
  logic [255:0] out_beat;

  assign held_beat = hold[hold_out];
  assign out_beat = last_landing ? {lanes_recon, held_beat[191:0]} : held_beat;
  assign out_take = slot_valid && slot_recon && load_free &&
                    (hold_state[hold_out] == HOLD_DONE || (hold_state[hold_out] == HOLD_WAIT && last_landing));
  assign load = z_take || out_take;
  assign z_release = z_take && rec_final;

  // BEAT LOOKAHEAD
  // The count compares and each lane's LF slot follow rec_count one beat
  // ahead, so the beat select starts at flops. They have no reset, because
  // the slot is empty after a reset and the next record sets them.
  logic [4:0] count_step;

  assign count_step = rec_count + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || record_valid)
      rec_count <= 5'd0;
    else if (load)
      rec_count <= count_step;
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      rec_done <= record_info.beats == 5'd0;
      rec_final <= record_info.beats == 5'd1;
    end else if (load) begin
      rec_done <= count_step == slot_info.beats;
      rec_final <= count_step == slot_info.beats - 5'd1;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_z_lane
    logic [6:0] slot;

    always_ff @(posedge clk) begin
      if (record_valid)
        slot <= lf_slot(record_info.width, record_info.height, record_info.transposed, {4'd0, 4'(lane)});
      else if (load)
        slot <= lf_slot(slot_info.width, slot_info.height, slot_info.transposed, {count_step[3:0], 4'(lane)});
    end

    always_comb begin
      z_beat[16 * lane +: 16] = 16'd0;
      for (int entry = 0; entry < 48; entry++)
        if (REACH[48 * lane + entry] && slot == {1'b1, 6'(entry)})
          z_beat[16 * lane +: 16] = z[entry];
    end
  end

  // Beat fields from the top: last, beat, strip, split, CU, data.
  localparam int BEAT = 272;

  logic [BEAT-1:0] load_beat;
  logic [BEAT-1:0] skid_beat;
  logic [BEAT-1:0] port_beat;

  assign load_beat = {rec_final, rec_count[3:0], slot_info.strip, slot_split,
                      slot_info.cu, z_take ? z_beat : out_beat};

  // SKID AND PORT REGISTERS
  logic port_free;
  logic port_load;
  logic skid_valid;
  logic skid_load;
  logic skid_clk;
  logic port_clk;

  assign load_free = !skid_valid;
  assign port_free = !rec_valid || rec_ready;
  assign port_load = port_free && (skid_valid || load);
  assign skid_load = load && !port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free)
        rec_valid <= skid_valid || load;
      if (port_free)
        skid_valid <= 1'b0;
      else if (load)
        skid_valid <= 1'b1;
    end
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_beat <= load_beat;

  clock_gate u_rec_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk)
    port_beat <= skid_valid ? skid_beat : load_beat;

  assign rec_data = port_beat[255:0];
  assign rec_cu = port_beat[263:256];
  assign rec_split = port_beat[264];
  assign rec_strip = port_beat[266:265];
  assign rec_beat = port_beat[270:267];
  assign rec_last = port_beat[271];

  // STRIP END AND SPLIT TOTALS
  logic [1:0][SUM_BITS-1:0] split_total;
  logic [1:0][7:0]          split_index;
  logic [1:0][7:0]          split_base;
  logic [1:0][7:0]          split_cu;
  logic [1:0][1:0]          split_strips;
  logic [SUM_BITS-1:0]      total_next;
  logic [7:0]       index_next;
  logic [8:0]       words_next;
  logic [7:0]       pointer_next;

  assign total_next = split_total[slot_split] + strip_sum + strip_carry;
  assign strip_end = lane_done && rec_done && !write_valid;
  assign index_next = split_index[slot_split] | (8'(slot_index) << (2 * slot_info.strip));
  assign words_next = split_offset[slot_split] + {2'b0, slot_info.beats, 2'b0};
  assign pointer_next = split_pointer[slot_split] + {1'b0, slot_info.beats, 2'b0};

  // Every strip claims its level words in the ring at its end, so the
  // winner store's free count always starts at the split's pointer.
  assign claim_valid = strip_end;
  assign claim_split = slot_split;
  assign claim_words = {slot_info.beats, 2'b0};

  // FINISHED SPLITS
  // A finished split goes straight into its side's finish register, where it
  // waits for the winner store to take the report. If that register is still
  // full, the split stays in the split registers and moves up once it
  // empties, and the next CU of that side issues no quarter until then.
  logic [1:0]                finish_valid;
  logic [1:0]                finish_load;
  logic [1:0]                move;
  logic [1:0][SUM_BITS-1:0]  finish_total;
  logic [1:0][7:0]           finish_index;
  logic [1:0][7:0]           finish_cu;
  logic [1:0][1:0]           finish_strips;
  logic [1:0][8:0]           finish_words;
  logic [1:0][7:0]           finish_base;
  logic [1:0]                finish_ready;

  assign move = split_done & ~finish_valid;

  for (genvar split = 0; split < 2; split++) begin : g_finish_load
    assign finish_load[split] = strip_end && slot_split == split && slot_info.last_strip && !finish_valid[split];
  end
  assign finish_ready = finish_valid & held_free;
  assign complete_valid = |finish_ready;
  assign complete_split = !finish_ready[0];
  assign complete_cu = finish_cu[complete_split];
  assign complete_words = finish_words[complete_split];
  assign complete_base = finish_base[complete_split];

  for (genvar split = 0; split < 2; split++) begin : g_split
    // A side's strips never end while its split is done, so a strip end and
    // a move never meet.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        split_done[split] <= 1'b0;
        split_offset[split] <= 9'd0;
        split_total[split] <= '0;
        split_index[split] <= 8'd0;
        split_pointer[split] <= 8'd0;
        split_base[split] <= 8'd0;
      end else if (finish_load[split]) begin
        split_offset[split] <= 9'd0;
        split_total[split] <= '0;
        split_index[split] <= 8'd0;
        split_pointer[split] <= pointer_next;
        split_base[split] <= pointer_next;
      end else if (strip_end && slot_split == split) begin
        split_done[split] <= slot_info.last_strip;
        split_offset[split] <= words_next;
        split_total[split] <= total_next;
        split_index[split] <= index_next;
        split_pointer[split] <= pointer_next;
      end else if (move[split]) begin
        split_done[split] <= 1'b0;
        split_offset[split] <= 9'd0;
        split_total[split] <= '0;
        split_index[split] <= 8'd0;
        split_base[split] <= split_pointer[split];
      end
    end

    always_ff @(posedge clk)
      if (strip_end && slot_split == split && slot_info.last_strip) begin
        split_cu[split] <= slot_info.cu;
        split_strips[split] <= slot_info.strip;
      end

    // A load or a move needs an empty register and a report a full one, so
    // they never meet.
    always_ff @(posedge clk) begin
      if (!rst_n)
        finish_valid[split] <= 1'b0;
      else if (finish_load[split] || move[split])
        finish_valid[split] <= 1'b1;
      else if (complete_valid && complete_split == split)
        finish_valid[split] <= 1'b0;
    end

    always_ff @(posedge clk)
      if (finish_load[split]) begin
        finish_total[split] <= total_next;
        finish_index[split] <= index_next;
        finish_cu[split] <= slot_info.cu;
        finish_strips[split] <= slot_info.strip;
        finish_words[split] <= words_next;
        finish_base[split] <= split_base[split];
      end else if (move[split]) begin
        finish_total[split] <= split_total[split];
        finish_index[split] <= split_index[split];
        finish_cu[split] <= split_cu[split];
        finish_strips[split] <= split_strips[split];
        finish_words[split] <= split_offset[split];
        finish_base[split] <= split_base[split];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= complete_valid;
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      dec_split <= complete_split;
      dec_cu <= finish_cu[complete_split];
      dec_total <= 48'(finish_total[complete_split]);
      dec_strips <= finish_strips[complete_split];
      dec_index <= finish_index[complete_split];
    end
  end

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  // Replay beats come only for pulses sent, and always find a free hold.
  always_ff @(posedge clk) begin
    if (checking && rst_n && replay_valid) begin
      assert (arrived != requested);
      assert (hold_state[hold_write] == HOLD_EMPTY);
    end
  end

  // The lanes take the registered values of the issuing quarter. A full hold
  // takes no replay beat, so stay_data is that hold here. The loader never
  // holds the lanes in an issue cycle, so the slice's register took these.
`ifndef SYNTHESIS
  logic [3:0][15:0] issued_value;

  always_ff @(posedge clk)
    issued_value <= lanes_value;

  always_ff @(posedge clk) begin
    if (checking && rst_n && quarter_issue)
      assert (issued_value == stay_data[64 * quarter +: 64]);
  end
`endif

  // Quarters of a side wait while its split is done, so none of its strips
  // can end then.
  always_ff @(posedge clk) begin
    if (checking && rst_n && strip_end)
      assert (!split_done[slot_split]);
  end

endmodule
