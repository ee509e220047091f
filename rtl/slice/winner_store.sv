// Winner level memories of both splits, the drain to the rate stage and the write interlock.
module winner_store (
  input  logic          clk,
  input  logic          rst_n,

  // LEVEL WORDS
  input  logic          write_valid,
  input  logic          write_split,
  input  logic [7:0]    write_address,
  input  logic [63:0]   write_data,
  input  logic          check_split,
  input  logic [7:0]    check_address,
  output logic          check_free,

  // COMPLETE CUS
  input  logic          complete_valid,
  input  logic          complete_split,
  input  logic [7:0]    complete_cu,
  input  logic [8:0]    complete_words,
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
  // Each memory holds the last complete CU of its split until the pick drains
  // or discards it, while the next CU of that split is written behind it.
  logic [1:0]       held_valid;
  logic [1:0]       held_draining;
  logic [1:0][7:0]  held_cu;
  logic [1:0][8:0]  held_words;
  logic [8:0]       beat_word;

  assign held_free = ~held_valid;
  assign check_free = !held_valid[check_split] || {1'b0, check_address} >= held_words[check_split] ||
                      (held_draining[check_split] && {1'b0, check_address} < beat_word);

  // DRAIN
  // A beat is three words, read one a cycle into the port register. A word
  // that lands while the port still holds an untaken beat is dropped and read
  // again, so the reads run ahead without waiting for lvl_ready.
  logic        drain_active;
  logic        drain_split;
  logic [8:0]  drain_words;      // registered at the pick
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
  logic [8:0]  issue_word;
  logic        issue_exists;
  logic        read_issue;
  logic        drain_end;

  // Whether each word of the current beat and the first of the next one is
  // inside the CU is registered, so the memory enable sees only a part
  // select. The flags after a step are formed from registers, and lvl_ready
  // only chooses between holding and stepping.
  logic [3:0]      word_exists;
  logic [8:0]      pick_words;

  assign pick_words = held_words[pick_split];

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_words <= 9'd0;
    else if (pick_valid)
      drain_words <= pick_words;
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      beat_final <= 10'd3 >= 10'(pick_words);
      for (int k = 0; k < 4; k++)
        word_exists[k] <= 9'(k) < pick_words;
    end else if (complete) begin
      beat_final <= 10'(beat_word) + 10'd6 >= 10'(drain_words);
      for (int k = 0; k < 4; k++)
        word_exists[k] <= 10'(beat_word) + 10'(k + 3) < 10'(drain_words);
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
      issue_word = beat_word + 9'd3;
      issue_exists = word_exists[3];
    end else begin
      issue_word = beat_word + 9'(issue_part);
      issue_exists = word_exists[issue_part];
    end
  end
  assign read_issue = issue && issue_exists;
  assign drain_end = lvl_valid && lvl_ready && lvl_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_split <= 1'b0;
      beat_word <= 9'd0;
      have <= 3'b000;
      landing <= 1'b0;
      lvl_valid <= 1'b0;
      lvl_last <= 1'b0;
    end else begin
      landing <= issue;

      if (pick_valid) begin
        drain_active <= 1'b1;
        drain_split <= pick_split;
        beat_word <= 9'd0;
        have <= 3'b000;
      end else if (complete) begin
        beat_word <= beat_word + 9'd3;
        have <= 3'b000;
      end else
        have <= have | landed;

      if (complete) begin
        lvl_valid <= 1'b1;
        lvl_last <= beat_final;
      end else if (lvl_valid && lvl_ready)
        lvl_valid <= 1'b0;

      if (drain_end)
        drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    landing_part <= issue_ahead ? 2'd0 : issue_part;
    landing_zero <= !issue_exists;
    lvl_cu <= held_cu[drain_split];
  end

  // MEMORIES
  logic [1:0][63:0] read_data;

  for (genvar split = 0; split < 2; split++) begin : g_memory
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign write = write_valid && write_split == split;
    assign enable = write || (read_issue && drain_split == split);
    assign address = write ? write_address : issue_word[7:0];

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
  for (genvar split = 0; split < 2; split++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[split] <= 1'b0;
        held_draining[split] <= 1'b0;
      end else begin
        if (complete_valid && complete_split == split) begin
          held_valid[split] <= 1'b1;
          held_draining[split] <= 1'b0;
        end else if (pick_valid && pick_split == split)
          held_draining[split] <= 1'b1;
        else if (pick_valid)
          held_valid[split] <= 1'b0;
        else if (drain_end && drain_split == split) begin
          held_valid[split] <= 1'b0;
          held_draining[split] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk)
      if (complete_valid && complete_split == split) begin
        held_cu[split] <= complete_cu;
        held_words[split] <= complete_words;
      end
  end

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  // A level write never lands on a held word that the drain has not yet taken.
  always_ff @(posedge clk) begin
    if (checking && rst_n && write_valid)
      assert (!held_valid[write_split] || {1'b0, write_address} >= held_words[write_split] ||
              (held_draining[write_split] && {1'b0, write_address} < beat_word));
    if (checking && rst_n && pick_valid)
      assert (held_valid == 2'b11 && !drain_active);
    if (checking && rst_n && complete_valid)
      assert (!held_valid[complete_split]);
  end

endmodule
