// Coefficient ingress that allocates each CU to a slice, claims strip slots and cuts the beats through.
module coef_ingress
  import lfnst_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // COEF PORT
  input  logic                coef_valid,
  output logic                coef_ready,
  input  logic [255:0]        coef_data,
  input  logic                coef_last,
  input  logic [7:0]          coef_cu,
  input  logic                coef_split,
  input  logic [1:0]          coef_strip,
  input  logic                coef_last_strip,
  input  logic [2:0]          coef_width,
  input  logic [2:0]          coef_height,
  input  logic [6:0]          coef_mode,
  input  logic [5:0]          coef_qp,

  // CONTROL
  input  logic                enable,
  input  logic [SLICES*2-1:0] slot_busy,        // index 2*slice + split
  output logic [SLICES-1:0]   streaming,        // slice bus held for load beats
  output logic [SLICES-1:0]   cu_allocated,     // new CU taken by the slice (pulse)

  // SLOT CLAIM
  output logic                claim_valid,
  output logic [1:0]          claim_slice,
  output logic                claim_split,
  output logic [29:0]         claim_header,

  // LOAD BEATS
  output logic                load_valid,
  output logic [1:0]          load_slice,
  output logic                load_split,
  output logic [3:0]          load_beat,
  output logic                load_last,
  output logic [29:0]         load_header,
  output logic [255:0]        load_data
);

  localparam logic IDLE = 1'b0;
  localparam logic STREAM = 1'b1;

  logic         state;
  logic         ready;
  logic         accept;
  logic         waiting;                         // a beat is held at the port with ready low
  logic         first_unchecked;                 // beat register holds a first beat taken before its header was checked
  logic [29:0]  header;
  logic         split;
  logic         last;
  logic [1:0]   target;
  logic [3:0]   beat_count;
  logic [3:0]   beat_index;
  logic         beat_valid;
  logic         accept_any;

  logic [SLICES-1:0] cu_open;
  logic [7:0]        cu_tag [SLICES];
  logic [1:0]        last_seen [SLICES];

  logic [SLICES-1:0] match;
  logic              hit;
  logic [1:0]        hit_slice;
  logic              free_found;
  logic [1:0]        free_slice;
  logic [1:0]        pick_slice;
  logic              slot_free;
  logic              grant_waiting;
  logic              grant;

  assign coef_ready = ready;
  assign accept = coef_valid & ready;

  // PORT REGISTERS
  // The header is sampled every cycle. While ready is low the sender holds
  // its beat, so the sampled header is that of the waiting beat.
  always_ff @(posedge clk) begin
    header <= {coef_qp, coef_mode, coef_height, coef_width, coef_last_strip, coef_strip, coef_cu};
    split <= coef_split;
    last <= coef_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      beat_valid <= 1'b0;
      first_unchecked <= 1'b0;
    end else begin
      waiting <= coef_valid & ~ready;
      beat_valid <= accept;
      first_unchecked <= accept & (state == IDLE);
    end
  end

  // The beat is sampled every cycle like the header and used only with
  // load_valid. Behind a clock gate these registers were clocked 127 ps after
  // the other port registers once routed.
  always_ff @(posedge clk)
    load_data <= coef_data;

  // SLICE LOOKUP
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      match[s] = cu_open[s] & (cu_tag[s] == header[7:0]);
  end

  always_comb begin
    hit = 1'b0;
    hit_slice = 2'd0;
    free_found = 1'b0;
    free_slice = 2'd0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (match[s]) begin
        hit = 1'b1;
        hit_slice = 2'(s);
      end
      if (!cu_open[s]) begin
        free_found = 1'b1;
        free_slice = 2'(s);
      end
    end
  end

  assign pick_slice = hit ? hit_slice : free_slice;
  assign slot_free = ~slot_busy[{pick_slice, split}];

  // GRANT
  // While every slot is free any legal strip can be taken, so ready is held
  // high before a header is seen and the first beat is routed from its own
  // header. Otherwise ready stays low until the waiting beat's header has
  // been checked, and rises with the grant. A waiting beat that meets ready
  // high is taken without a second grant. No grant is made while a claim is
  // on its way to the slot flags, because those flags are one cycle late.
  // Ready is held high ahead of the header only while a slice is free, so a
  // new CU beyond the four open ones waits at the port.
  assign grant_waiting = (state == IDLE) & ~ready & ~first_unchecked & ~claim_valid & waiting & enable & (hit | free_found) & slot_free;
  assign grant = grant_waiting | first_unchecked;
  assign accept_any = enable & (slot_busy == '0) & (cu_open != '1) & ~claim_valid & ~grant;

  // STRIP SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      target <= 2'd0;
      beat_count <= 4'd0;
    end else begin
      if (grant)
        target <= pick_slice;
      if (accept)
        beat_count <= coef_last ? 4'd0 : beat_count + 4'd1;
      case (state)
        IDLE: begin
          if ((accept & !coef_last) | grant_waiting) begin
            state <= STREAM;
            ready <= 1'b1;
          end else begin
            ready <= accept_any & ~accept;
          end
        end
        default: begin
          if (accept & coef_last) begin
            state <= IDLE;
            ready <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      beat_index <= beat_count;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      streaming[s] = (state != IDLE) & (target == 2'(s));
  end

  // CU STATE
  // A slice stays open for its CU until both last strips are granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_open <= '0;
      for (int s = 0; s < SLICES; s++)
        last_seen[s] <= 2'b00;
    end else if (grant) begin
      if (!hit) begin
        cu_open[pick_slice] <= 1'b1;
        last_seen[pick_slice] <= {split & header[10], ~split & header[10]};
      end else begin
        cu_open[pick_slice] <= ~(last_seen[pick_slice][~split] & header[10]);
        last_seen[pick_slice][split] <= last_seen[pick_slice][split] | header[10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant & !hit)
      cu_tag[pick_slice] <= header[7:0];
  end

  // CLAIM AND ALLOCATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      cu_allocated <= '0;
    end else begin
      claim_valid <= grant;
      for (int s = 0; s < SLICES; s++)
        cu_allocated[s] <= grant & ~hit & (pick_slice == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      claim_slice <= pick_slice;
      claim_split <= split;
      claim_header <= header;
    end
  end

  // LOAD BEAT
  assign load_valid = beat_valid;
  assign load_slice = first_unchecked ? pick_slice : target;
  assign load_split = split;
  assign load_beat = beat_index;
  assign load_last = last;
  assign load_header = header;

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && rst_n)
      assert (!first_unchecked || ((hit | free_found) & slot_free));
  end

endmodule
