// Strip feeder that keeps the slot flags, replays slot beats on request and drives each slice's strip bus.
module strip_feeder
  import lfnst_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // SLOT CLAIM
  input  logic                        claim_valid,
  input  logic [1:0]                  claim_slice,
  input  logic                        claim_split,
  input  logic [29:0]                 claim_header,
  output logic [SLICES*2-1:0]         slot_busy,

  // LOAD BEATS
  input  logic                        load_valid,
  input  logic [1:0]                  load_slice,
  input  logic                        load_split,
  input  logic                        load_last,
  input  logic [29:0]                 load_header,
  input  logic [255:0]                load_data,
  input  logic [SLICES-1:0]           streaming,

  // CU BUFFER READ
  output logic [1:0]                  read_valid,
  output logic [1:0][5:0]             read_addr,
  input  logic [1:0][255:0]           read_data,

  // SLICE PORTS
  input  logic [SLICES-1:0]           fetch_valid,
  input  logic [SLICES-1:0]           fetch_split,
  output logic [SLICES-1:0]           strip_valid,
  output logic [SLICES-1:0]           strip_replay,
  output logic [SLICES-1:0][255:0]    strip_data,
  output logic [SLICES-1:0]           strip_last,
  output logic [SLICES-1:0]           strip_split,
  output logic [SLICES-1:0][29:0]     strip_header
);

  localparam int BUS = 288;

  // SLOTS
  logic [SLICES*2-1:0] busy;
  logic [29:0]         slot_header [SLICES*2];
  logic [3:0]          slot_last_beat [SLICES*2];
  logic [3:0]          claim_size;
  logic [3:0]          claim_last_beat;

  // REPLAY REQUESTS
  logic [SLICES-1:0]      fetch_seen;
  logic [SLICES-1:0]      fetch_seen_split;
  logic [2:0]             owed [SLICES][2];        // beats asked for and not yet read
  logic [3:0]             next_beat [SLICES][2];
  logic [1:0]             asked [SLICES];          // owed beats or a request this cycle

  // READ ISSUE
  logic [SLICES-1:0]      candidate [2];
  logic [1:0][1:0]        pointer;
  logic [1:0][1:0]        issue_slice;
  logic [1:0]             issue_last;
  logic [1:0]             read_done;             // memory output holds a replay beat
  logic [1:0][1:0]        read_slice;
  logic [1:0]             read_last;

  // SLICE BUS
  logic [SLICES-1:0]          load_here;
  logic [SLICES-1:0]          horizontal_here;
  logic [SLICES-1:0]          vertical_here;
  logic [SLICES-1:0][1:0]     bus_flags;
  logic [SLICES-1:0][BUS-1:0] bus_data;
  logic [SLICES-1:0][1:0]     port_flags;
  logic [SLICES-1:0][BUS-1:0] port_data;

  assign slot_busy = busy;

  // SLOT CLAIM AND RELEASE
  assign claim_size = {1'b0, claim_header[13:11]} + {1'b0, claim_header[16:14]};

  always_comb begin
    case (claim_size)
      4'd5: claim_last_beat = 4'd1;
      4'd6: claim_last_beat = 4'd3;
      4'd7: claim_last_beat = 4'd7;
      4'd8: claim_last_beat = 4'd15;
      default: claim_last_beat = 4'd0;
    endcase
  end

  // A slot is released when its last replay beat reaches the bus mux, so the
  // slot header stays valid for every replay beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (read_done[x] & read_last[x])
          busy[{read_slice[x], x[0]}] <= 1'b0;
      end
      if (claim_valid)
        busy[{claim_slice, claim_split}] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      slot_header[{claim_slice, claim_split}] <= claim_header;
      slot_last_beat[{claim_slice, claim_split}] <= claim_last_beat;
    end
  end

  // FETCH REQUESTS
  // Each fetch pulse asks for the next beat of the slot. The slice keeps at
  // most two beats asked for and not yet received, so the request is served
  // in the cycle after its capture to keep that loop short.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_seen <= '0;
    else
      fetch_seen <= fetch_valid;
    fetch_seen_split <= fetch_split;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int x = 0; x < 2; x++) begin
        if (!rst_n) begin
          owed[s][x] <= 3'd0;
          next_beat[s][x] <= 4'd0;
        end else begin
          owed[s][x] <= owed[s][x] + 3'(fetch_seen[s] & (fetch_seen_split[s] == x[0])) - 3'(read_valid[x] & (issue_slice[x] == 2'(s)));
          if (read_valid[x] & (issue_slice[x] == 2'(s)))
            next_beat[s][x] <= issue_last[x] ? 4'd0 : next_beat[s][x] + 4'd1;
        end
      end
    end
  end

  // READ ISSUE
  // A read waits while the ingress writes the same memory or holds the
  // slice's bus, so a replay beat never meets a load beat at the bus mux.
  // The vertical memory serves a slice only when it owes no horizontal
  // beat, so one slice never gets two replay beats in one cycle.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int x = 0; x < 2; x++)
        asked[s][x] = (owed[s][x] != 3'd0) | (fetch_seen[s] & (fetch_seen_split[s] == x[0]));
      candidate[0][s] = asked[s][0] & ~streaming[s] & ~(load_valid & ~load_split);
      candidate[1][s] = asked[s][1] & ~asked[s][0] & ~streaming[s] & ~(load_valid & load_split);
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      read_valid[x] = 1'b0;
      issue_slice[x] = 2'd0;
      for (int i = SLICES; i >= 1; i--) begin
        if (candidate[x][2'(pointer[x] + 2'(i))]) begin
          read_valid[x] = 1'b1;
          issue_slice[x] = 2'(pointer[x] + 2'(i));
        end
      end
      read_addr[x] = {issue_slice[x], next_beat[issue_slice[x]][x]};
      issue_last[x] = next_beat[issue_slice[x]][x] == slot_last_beat[{issue_slice[x], x[0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (read_valid[x])
          pointer[x] <= issue_slice[x];
      end
    end
  end

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 2'b00;
    else
      read_done <= read_valid;
    read_slice <= issue_slice;
    read_last <= issue_last;
  end

  // BUS MUX
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load_here[s] = load_valid & (load_slice == 2'(s));
      horizontal_here[s] = read_done[0] & (read_slice[0] == 2'(s));
      vertical_here[s] = read_done[1] & (read_slice[1] == 2'(s));
      bus_flags[s] = {horizontal_here[s] | vertical_here[s], load_here[s]};
      if (load_here[s])
        bus_data[s] = {load_header, load_split, load_last, load_data};
      else if (vertical_here[s])
        bus_data[s] = {slot_header[2*s+1], 1'b1, read_last[1], read_data[1]};
      else
        bus_data[s] = {slot_header[2*s], 1'b0, read_last[0], read_data[0]};
    end
  end

  // BUS STAGES
  // Slices 1 and 3 sit beyond slices 0 and 2, so their bus takes one more
  // register stage in the band.
  for (genvar s = 0; s < SLICES; s++) begin : g_bus
    logic [1:0]     stage_flags;
    logic [BUS-1:0] stage_data;

    if (s % 2 == 1) begin : g_far
      pipeline_stage #(.FLAGS(2), .WIDTH(BUS)) u_band (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_flags  (bus_flags[s]),
        .in_data   (bus_data[s]),
        .out_flags (stage_flags),
        .out_data  (stage_data)
      );
    end else begin : g_near
      assign stage_flags = bus_flags[s];
      assign stage_data = bus_data[s];
    end

    pipeline_stage #(.FLAGS(2), .WIDTH(BUS)) u_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_flags  (stage_flags),
      .in_data   (stage_data),
      .out_flags (port_flags[s]),
      .out_data  (port_data[s])
    );

    assign strip_valid[s] = port_flags[s][0];
    assign strip_replay[s] = port_flags[s][1];
    assign strip_data[s] = port_data[s][255:0];
    assign strip_last[s] = port_data[s][256];
    assign strip_split[s] = port_data[s][257];
    assign strip_header[s] = port_data[s][287:258];
  end

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      for (int s = 0; s < SLICES; s++)
        assert (bus_flags[s] != 2'b11);
    end
  end

endmodule
