// Winner level rings of both splits, the drain to the rate stage and the write interlock.
module winner_store (
  input  logic          clk,
  input  logic          rst_n,

  // LEVEL WORDS
  input  logic          write_valid,
  input  logic          write_split,
  input  logic [7:0]    write_address,
  input  logic [63:0]   write_data,
  input  logic          check_split,
  input  logic [6:0]    check_offset,
  output logic          check_free,
  input  logic          claim_valid,
  input  logic          claim_split,
  input  logic [6:0]    claim_words,

  // COMPLETE CUS
  input  logic          complete_valid,
  input  logic          complete_split,
  input  logic [7:0]    complete_cu,
  input  logic [8:0]    complete_words,
  input  logic [7:0]    complete_base,
  output logic [1:0]    held_free,

  // PICK AND DRAIN
  input  logic          pick_valid,
  input  logic          pick_split,
  output logic          lvl_valid,
  input  logic          lvl_ready,
  output logic [191:0]  lvl_data,
  output logic [7:0]    lvl_cu,
  output logic          lvl_last
);

  // HELD CUS
  // Each side holds the CU last reported to the top until the pick, which
  // frees both sides at once.
  logic [1:0]       held_valid;
  logic [1:0][7:0]  held_cu;
  logic [1:0][8:0]  held_words;
  logic [1:0][7:0]  held_base;

  assign held_free = ~held_valid;

  // FREE WORDS
  // Each memory is a ring. room counts the words from the split's pointer up
  // to the oldest word not yet drained or discarded, so a level write needs
  // only its offset within the strip.
  logic [1:0][8:0]  room;
  logic [1:0][8:0]  freed;           // words given back in the previous cycle

  assign check_free = {2'b0, check_offset} < room[check_split];

  // DRAIN
  // A beat is three words, read one a cycle into the port register. A word
  // that lands while the port still holds an untaken beat is dropped and read
  // again, so the reads run ahead without waiting for lvl_ready.
  logic        drain_active;
  logic        drain_split;
  logic [7:0]  beat_word;        // ring address of the beat's first word
  logic [8:0]  drain_left;       // words from beat_word to the CU's end
  logic [2:0]  have;             // parts of the beat at beat_word already in lvl_data
  logic        beat_final;
  logic        landing;
  logic [1:0]  landing_part;
  logic        landing_zero;
  logic        accept;
  logic [2:0]  landed;
  logic        complete;
  logic [2:0]  missing;
  logic        issue;
  logic        issue_ahead;      // part 0 of the following beat
  logic [1:0]  issue_part;
  logic [7:0]  issue_word;
  logic        issue_exists;
  logic        read_issue;
  logic        drain_end;

  // QUEUED PICK AND DEFERRED DISCARD
  // A pick that arrives while a drain runs waits here and starts at the
  // drain's end. The top sends the next pick only after this one's header,
  // so one entry is enough.
  logic        queued_valid;
  logic        queued_split;
  logic [7:0]  queued_cu;
  logic [8:0]  queued_words;
  logic [7:0]  queued_base;
  logic        deferred_valid;
  logic [8:0]  deferred_words;

  logic        discard_split;
  logic        defer;
  logic        queue_pick;
  logic        start_pick;
  logic        start_queued;
  logic        start;
  logic        start_split;
  logic [7:0]  start_cu;
  logic [8:0]  start_words;
  logic [7:0]  start_base;

  // A discarded CU lies behind the running drain's CU when both are on the
  // same side. Its words are given back only at the drain's end, because
  // the ring cannot use them before the drain has passed.
  assign discard_split = !pick_split;
  assign defer = pick_valid && drain_active && !drain_end && drain_split == discard_split;

  // A pick in the cycle of the drain's end starts at once. The queued pick
  // comes first, since the top never sends a pick while one is queued.
  assign start_queued = drain_end && queued_valid;
  assign start_pick = pick_valid && (!drain_active || drain_end) && !start_queued;
  assign queue_pick = pick_valid && drain_active && !drain_end;
  assign start = start_queued || start_pick;

  always_comb begin
    if (start_queued) begin
      start_split = queued_split;
      start_cu = queued_cu;
      start_words = queued_words;
      start_base = queued_base;
    end else begin
      start_split = pick_split;
      start_cu = held_cu[pick_split];
      start_words = held_words[pick_split];
      start_base = held_base[pick_split];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      if (queue_pick)
        queued_valid <= 1'b1;
      else if (start_queued)
        queued_valid <= 1'b0;

      if (defer)
        deferred_valid <= 1'b1;
      else if (drain_end)
        deferred_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pick) begin
      queued_split <= pick_split;
      queued_cu <= held_cu[pick_split];
      queued_words <= held_words[pick_split];
      queued_base <= held_base[pick_split];
    end
    if (defer)
      deferred_words <= held_words[discard_split];
  end

  // Whether each word of the current beat and the first of the next one is
  // inside the CU is registered, so the memory enable sees only a part
  // select. The flags after a step are formed from registers, and lvl_ready
  // only chooses between holding and stepping. The smallest CU (4x8) has
  // eight words, so the first beat of a drain is whole and never the last.
  logic [3:0]      word_exists;

  always_ff @(posedge clk) begin
    if (start) begin
      drain_left <= start_words;
      beat_final <= 1'b0;
      word_exists <= 4'b1111;
    end else if (complete) begin
      drain_left <= drain_left - 9'd3;
      beat_final <= drain_left <= 9'd6;
      for (int k = 0; k < 4; k++)
        word_exists[k] <= drain_left > 9'(k + 3);
    end
  end

  assign accept = landing && (!lvl_valid || lvl_ready);
  assign landed = accept ? 3'(1 << landing_part) : 3'b000;
  assign complete = (have | landed) == 3'b111;
  assign missing = ~have & ~(landing ? 3'(1 << landing_part) : 3'b000);

  always_comb begin
    issue_part = 2'd0;
    if (!missing[0])
      issue_part = missing[1] ? 2'd1 : 2'd2;
  end

  assign issue_ahead = missing == 3'b000 && !lvl_valid && !beat_final;
  assign issue = drain_active && !(lvl_valid && lvl_last) && (missing != 3'b000 || issue_ahead) &&
                 !(write_valid && write_split == drain_split);
  always_comb begin
    if (issue_ahead) begin
      issue_word = beat_word + 8'd3;
      issue_exists = word_exists[3];
    end else begin
      issue_word = beat_word + 8'(issue_part);
      issue_exists = word_exists[issue_part];
    end
  end
  assign read_issue = issue && issue_exists;
  assign drain_end = lvl_valid && lvl_ready && lvl_last;

  // A new drain starting in the cycle of the old one's end keeps the drain
  // active.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_split <= 1'b0;
      beat_word <= 8'd0;
      have <= 3'b000;
      landing <= 1'b0;
      lvl_valid <= 1'b0;
      lvl_last <= 1'b0;
    end else begin
      landing <= issue;

      if (start) begin
        drain_active <= 1'b1;
        drain_split <= start_split;
        beat_word <= start_base;
        have <= 3'b000;
      end else begin
        if (drain_end)
          drain_active <= 1'b0;
        if (complete) begin
          beat_word <= beat_word + 8'd3;
          have <= 3'b000;
        end else
          have <= have | landed;
      end

      if (complete) begin
        lvl_valid <= 1'b1;
        lvl_last <= beat_final;
      end else if (lvl_valid && lvl_ready)
        lvl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    landing_part <= issue_ahead ? 2'd0 : issue_part;
    landing_zero <= !issue_exists;
    if (start)
      lvl_cu <= start_cu;
  end

  // MEMORIES
  logic [1:0][63:0] read_data;

  for (genvar split = 0; split < 2; split++) begin : g_memory
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign write = write_valid && write_split == split;
    assign enable = write || (read_issue && drain_split == split);
    assign address = write ? write_address : issue_word;

    if (split == 0) begin : g_h
      sram_256x64 u_win_h (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .addr       (address),
        .write_data (write_data),
        .read_data  (read_data[split])
      );
    end else begin : g_v
      sram_256x64 u_win_v (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .addr       (address),
        .write_data (write_data),
        .read_data  (read_data[split])
      );
    end
  end

  // The drain register sits beside the two memories and captures their output.
  // Parts past the CU's last word land as zeros.
  for (genvar part = 0; part < 3; part++) begin : g_part
    always_ff @(posedge clk)
      if (landed[part])
        lvl_data[64 * part +: 64] <= landing_zero ? 64'd0 : read_data[drain_split];
  end

  // HELD STATE
  // A report needs a free side and a pick needs both sides held, so the two
  // never meet.
  for (genvar split = 0; split < 2; split++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n)
        held_valid[split] <= 1'b0;
      else if (complete_valid && complete_split == split)
        held_valid[split] <= 1'b1;
      else if (pick_valid)
        held_valid[split] <= 1'b0;
    end

    always_ff @(posedge clk)
      if (complete_valid && complete_split == split) begin
        held_cu[split] <= complete_cu;
        held_words[split] <= complete_words;
        held_base[split] <= complete_base;
      end
  end

  // RING ACCOUNTING
  // A drained beat's words are free from the next cycle, as the drain's own
  // address has moved on by then. Both sums are formed from registers and
  // the beat's completion only selects one, to keep lvl_ready off the adders.
  // Discarded words come back a cycle late through freed, which is never
  // set in a cycle that completes a beat on the same side.
  logic [1:0] taken;

  assign taken = beat_final ? drain_left[1:0] : 2'd3;

  for (genvar split = 0; split < 2; split++) begin : g_ring
    logic [8:0] claimed;
    logic [8:0] room_hold;
    logic [8:0] room_take;

    assign claimed = (claim_valid && claim_split == split) ? {2'b0, claim_words} : 9'd0;
    assign room_hold = room[split] + freed[split] - claimed;
    assign room_take = room[split] + {7'd0, taken} - claimed;

    always_ff @(posedge clk) begin
      if (!rst_n)
        freed[split] <= 9'd0;
      else if (drain_end && deferred_valid && drain_split == split)
        freed[split] <= deferred_words;
      else if (pick_valid && !defer && discard_split == split)
        freed[split] <= held_words[split];
      else
        freed[split] <= 9'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        room[split] <= 9'd256;
      else
        room[split] <= (complete && drain_split == split) ? room_take : room_hold;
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
    if (checking && rst_n && pick_valid)
      assert (held_valid == 2'b11 && !queued_valid && !deferred_valid);
    if (checking && rst_n && complete_valid)
      assert (!held_valid[complete_split]);
    if (checking && rst_n && queued_valid)
      assert (drain_active);
    if (checking && rst_n && start)
      assert (start_words >= 9'd8);
    if (checking && rst_n && complete)
      assert (drain_active && !drain_end && freed[drain_split] == 9'd0);
    for (int split = 0; split < 2; split++)
      if (checking && rst_n)
        assert (room[split] <= 9'd256 && (claim_valid && claim_split == split ? 9'(claim_words) <= room[split] : 1'b1));
  end

`ifndef SYNTHESIS
  // Every word of the ring is marked from its level write until the drain
  // takes it or its CU is discarded. A write never lands on a marked word,
  // and the drain reads only marked words.
  logic [7:0] landing_word;
  logic [7:0] deferred_base;
  logic [7:0] discard_base;
  logic [8:0] discard_words;
  logic       discard_now;
  logic       discard_side;

  always_ff @(posedge clk) begin
    if (issue)
      landing_word <= issue_word;
    if (defer)
      deferred_base <= held_base[discard_split];
  end

  always_comb begin
    discard_now = 1'b0;
    discard_side = discard_split;
    discard_base = held_base[discard_split];
    discard_words = held_words[discard_split];
    if (drain_end && deferred_valid) begin
      discard_now = 1'b1;
      discard_side = drain_split;
      discard_base = deferred_base;
      discard_words = deferred_words;
    end else if (pick_valid && !defer) begin
      discard_now = 1'b1;
    end
  end

  for (genvar split = 0; split < 2; split++) begin : g_undrained
    logic [255:0] undrained;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        undrained <= '0;
      end else begin
        if (discard_now && discard_side == split)
          for (int k = 0; k < 256; k++)
            if (9'(k) < discard_words)
              undrained[8'(discard_base + 8'(k))] <= 1'b0;
        if (accept && !landing_zero && drain_split == split)
          undrained[landing_word] <= 1'b0;
        if (write_valid && write_split == split)
          undrained[write_address] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checking && rst_n && write_valid && write_split == split)
        assert (!undrained[write_address]);
      if (checking && rst_n && accept && !landing_zero && drain_split == split)
        assert (undrained[landing_word]);
    end
  end
`endif

endmodule
