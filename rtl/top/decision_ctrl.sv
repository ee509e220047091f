// Decision control that collects split totals, picks the split, logs the decision and starts the drain.
module decision_ctrl
  import lfnst_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // SLICE PORTS
  input  logic [SLICES-1:0]             dec_valid,
  input  logic [SLICES-1:0]             dec_split,
  input  logic [SLICES-1:0][7:0]        dec_cu,
  input  logic [SLICES-1:0][COST_BITS-1:0] dec_total,
  input  logic [SLICES-1:0][1:0]        dec_strips,
  input  logic [SLICES-1:0][7:0]        dec_index,
  output logic [SLICES-1:0]             dec_pick_valid,
  output logic [SLICES-1:0]             dec_pick_split,

  // HEADER TO RATE EGRESS
  input  logic [SLICES-1:0]             header_free,
  output logic                          header_valid,
  output logic [1:0]                    header_slice,
  output logic [7:0]                    header_cu,
  output logic [106:0]                  header_data,

  // DECISION LOG READ
  input  logic                          log_read,
  input  logic [7:0]                    log_read_tag,
  output logic [63:0]                   log_read_data  // the cycle after log_read
);

  localparam int REPORT = 66;              // {index, strips, total, cu}
  localparam int ARRIVAL = 67;             // {split, report}

  logic [SLICES-1:0]               arrive_valid;
  logic [ARRIVAL-1:0]              arrive_data [SLICES];

  logic [1:0]                      report_valid [SLICES];
  logic [REPORT-1:0]               report [SLICES][2];
  logic [SLICES-1:0]               compared;
  logic [SLICES-1:0]               horizontal_wins;

  logic                            blocked;
  logic                            pick;
  logic [1:0]                      pick_slice;
  logic [REPORT-1:0]               chosen;
  logic [COST_BITS-1:0]            other_total;
  logic                            chosen_split;

  logic                            log_pending;
  logic [7:0]                      log_tag;
  logic [63:0]                     log_record;
  logic                            log_clk;
  logic [SLICES-1:0]               pick_out;
  logic                            pick_split_out;

  // SLICE CHANNELS
  // Slices 0 and 2 are far from the east strip and get a band stage.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                capture_valid;
    logic [ARRIVAL-1:0]  capture_data;

    // The slice drives the total's bits above TOTAL_BITS as zero, with no
    // timing arc, so they are not captured.
    pipeline_stage #(.FLAGS(1), .WIDTH(ARRIVAL)) u_capture (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_flags  (dec_valid[s]),
      .in_data   ({dec_split[s], dec_index[s], dec_strips[s], COST_BITS'(dec_total[s][TOTAL_BITS-1:0]), dec_cu[s]}),
      .out_flags (capture_valid),
      .out_data  (capture_data)
    );

    if (s % 2 == 0) begin : g_far
      pipeline_stage #(.FLAGS(1), .WIDTH(ARRIVAL)) u_band (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_flags  (capture_valid),
        .in_data   (capture_data),
        .out_flags (arrive_valid[s]),
        .out_data  (arrive_data[s])
      );
    end else begin : g_near
      assign arrive_valid[s] = capture_valid;
      assign arrive_data[s] = capture_data;
    end

    // REPORTS
    for (genvar x = 0; x < 2; x++) begin : g_split
      logic              report_clk;
      logic [REPORT-1:0] held;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (arrive_valid[s] & (arrive_data[s][ARRIVAL-1] == x[0])),
        .scan_en   (scan_en),
        .gated_clk (report_clk)
      );

      always_ff @(posedge report_clk) begin
        held <= arrive_data[s][REPORT-1:0];
      end

      assign report[s][x] = held;
    end

    // PICK PORT
    always_ff @(posedge clk) begin
      if (!rst_n)
        dec_pick_valid[s] <= 1'b0;
      else
        dec_pick_valid[s] <= pick_out[s];
      dec_pick_split[s] <= pick_split_out;
    end
  end

  // REPORT STATE
  // The compare result is registered, so a slice can be picked from the
  // cycle after its second report.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++)
        report_valid[s] <= 2'b00;
      compared <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (pick & (pick_slice == 2'(s))) begin
          report_valid[s] <= 2'b00;
          compared[s] <= 1'b0;
        end else begin
          compared[s] <= report_valid[s] == 2'b11;
        end
        if (arrive_valid[s])
          report_valid[s][arrive_data[s][ARRIVAL-1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      horizontal_wins[s] <= report[s][0][55:8] <= report[s][1][55:8];
  end

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  // A slice reports a split of its next CU only after the pick of the
  // previous one, because its winner store holds one reported CU a split.
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      for (int s = 0; s < SLICES; s++)
        assert (!arrive_valid[s] || !report_valid[s][arrive_data[s][ARRIVAL-1]]);
    end
  end

  // PICK
  // One pick a cycle, lowest slice first. A pick waits while the slice's
  // previous header is still queued or while the log write is held by a read.
  assign blocked = log_pending & log_read;

  always_comb begin
    pick = 1'b0;
    pick_slice = 2'd0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (compared[s] & header_free[s]) begin
        pick = ~blocked;
        pick_slice = 2'(s);
      end
    end
  end

  assign chosen_split = ~horizontal_wins[pick_slice];
  assign chosen = report[pick_slice][chosen_split];
  assign other_total = report[pick_slice][~chosen_split][55:8];

  // LOG WRITE AND HEADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
      header_valid <= 1'b0;
      pick_out <= '0;
    end else begin
      log_pending <= blocked | pick;
      header_valid <= pick;
      for (int s = 0; s < SLICES; s++)
        pick_out[s] <= pick & (pick_slice == 2'(s));
    end
  end

  clock_gate u_log_gate (
    .clk       (clk),
    .enable    (pick),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_tag <= chosen[7:0];
    log_record <= {4'(1 << pick_slice), 1'b1, chosen[65:56], chosen_split, chosen[55:8]};
    header_slice <= pick_slice;
    header_cu <= chosen[7:0];
    header_data <= {other_total, chosen[65:56], chosen_split, chosen[55:8]};
    pick_split_out <= chosen_split;
  end

  // DECISION LOG
  // A read takes the port first, so a read in the write's cycle sees the old
  // record and the write follows one cycle later.
  sram_256x64 u_declog (
    .clk        (clk),
    .enable     (log_read | log_pending),
    .write      (~log_read & log_pending),
    .addr       (log_read ? log_read_tag : log_tag),
    .write_data (log_record),
    .read_data  (log_read_data)
  );

endmodule
