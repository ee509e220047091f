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
  logic [8:0]       read_count;

  assign held_free = ~held_valid;
  assign check_free = !held_valid[check_split] || {1'b0, check_address} >= held_words[check_split] ||
                      (held_draining[check_split] && {1'b0, check_address} < read_count);

  // DRAIN
  logic        drain_split;
  logic [8:0]  drain_words;
  logic [6:0]  drain_beat;
  logic [1:0]  drain_part;
  logic        drain_active;
  logic        drain_end;
  logic        read_issue;
  logic        read_landing;
  logic [1:0]  read_part;
  logic [8:0]  part_word;
  logic        part_exists;
  logic        assembling;

  assign drain_words = held_words[drain_split];
  assign part_word = 9'(3 * drain_beat + drain_part);
  assign part_exists = part_word < drain_words;
  assign assembling = drain_active && !lvl_valid && drain_part != 2'd3;
  assign read_issue = assembling && part_exists && !(write_valid && write_split == drain_split);
  assign drain_end = lvl_valid && lvl_ready && lvl_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_split <= 1'b0;
      drain_beat <= 7'd0;
      drain_part <= 2'd0;
      read_count <= 9'd0;
      read_landing <= 1'b0;
      read_part <= 2'd0;
      lvl_valid <= 1'b0;
    end else begin
      read_landing <= read_issue;
      read_part <= drain_part;

      if (pick_valid) begin
        drain_active <= 1'b1;
        drain_split <= pick_split;
        drain_beat <= 7'd0;
        drain_part <= 2'd0;
        read_count <= 9'd0;
      end else if (assembling && (read_issue || !part_exists)) begin
        drain_part <= drain_part + 2'd1;
        if (read_issue)
          read_count <= read_count + 9'd1;
      end else if (drain_active && drain_part == 2'd3) begin
        lvl_valid <= 1'b1;
        drain_part <= 2'd0;
      end

      if (lvl_valid && lvl_ready) begin
        lvl_valid <= 1'b0;
        drain_beat <= drain_beat + 7'd1;
        if (lvl_last)
          drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    lvl_cu <= held_cu[drain_split];

  always_ff @(posedge clk) begin
    if (!rst_n)
      lvl_last <= 1'b0;
    else
      lvl_last <= (9'(3 * drain_beat + 3) >= drain_words);
  end

  // MEMORIES
  logic [1:0][63:0] read_data;
  logic [7:0]       read_address;

  assign read_address = part_word[7:0];

  for (genvar split = 0; split < 2; split++) begin : g_memory
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign write = write_valid && write_split == split;
    assign enable = write || (read_issue && drain_split == split);
    assign address = write ? write_address : read_address;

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
  for (genvar part = 0; part < 3; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (drain_active && !lvl_valid && drain_part == 2'd0 && !read_landing)
        lvl_data[64 * part +: 64] <= 64'd0;
      else if (read_landing && read_part == part)
        lvl_data[64 * part +: 64] <= read_data[drain_split];
    end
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
  always_ff @(posedge clk) begin
    if (rst_n && pick_valid)
      assert (held_valid == 2'b11 && !drain_active);
    if (rst_n && complete_valid)
      assert (!held_valid[complete_split]);
  end

endmodule
