// Self-checking top-level testbench of the LFNST search engine, driven by the reference model's case files.
`timescale 1ns/1ps

module lfnst_tb;

  // LIMITS
  localparam int MAX_STRIPS = 4096;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_CUS = 1024;
  localparam int MAX_RATE = 32768;
  localparam int MAX_LAUNCHES = 2048;
  localparam int MAX_ACCEPTED = 16384;
  localparam int MAX_LOG = 65536;
  localparam int MAX_ERRORS_SHOWN = 40;
  localparam int STALL_LIMIT = 8000;          // core cycles without any beat before a run is called hung
  localparam int AHB_WAIT_LIMIT = 400;        // fabric wait states before a transfer is called hung

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4C46_4E31;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_STRIPS = 16'h000C;
  localparam logic [15:0] ADDR_DECLOG = 16'h1000;
  localparam logic [15:0] ADDR_KERNEL = 16'h2000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // BOUNDS
  localparam int LATENCY_BOUND = 180;
  localparam int LOADED_LATENCY_BOUND = 324;
  localparam real THROUGHPUT_BOUND = 27.5;   // 4000/144 strips per kcycle, less 1% for the window's edges
  localparam int FIFTH_CU_WAIT = 1500;       // core cycles that a fifth CU is held off
  localparam real RESET_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 0.1;      // bench inputs change this long after a rising edge
  localparam int RESET_FABRIC_CYCLES = 16;

  // BENCH STATES
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam int LAUNCH_ACTIVE = 0;
  localparam int LAUNCH_DONE = 1;
  localparam int LAUNCH_DROPPED = 2;

  localparam int TAG_UNUSED = 0;
  localparam int TAG_ACTIVE = 1;
  localparam int TAG_FREE = 2;
  localparam int TAG_DROPPED = 3;

  // DUT PORTS
  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          rst_fabric_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [lfnst_pkg::TOP_CHAINS-1:0] scan_in = '0;
  logic [lfnst_pkg::TOP_CHAINS-1:0] scan_out;

  logic          coef_valid = 1'b0;
  logic          coef_ready;
  logic [255:0]  coef_data = '0;
  logic          coef_last = 1'b0;
  logic [7:0]    coef_cu = '0;
  logic          coef_split = 1'b0;
  logic [1:0]    coef_strip = '0;
  logic          coef_last_strip = 1'b0;
  logic [2:0]    coef_width = '0;
  logic [2:0]    coef_height = '0;
  logic [6:0]    coef_mode = '0;
  logic [5:0]    coef_qp = '0;

  logic          recon_valid;
  logic          recon_ready = 1'b0;
  logic [255:0]  recon_data;
  logic [7:0]    recon_cu;
  logic          recon_split;
  logic [1:0]    recon_strip;
  logic [3:0]    recon_beat;
  logic          recon_last;

  logic          rate_valid;
  logic          rate_ready = 1'b0;
  logic [191:0]  rate_data;
  logic [7:0]    rate_cu;
  logic          rate_first;
  logic          rate_last;

  logic          ahb_hsel = 1'b0;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = HTRANS_IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  // The bench is the only slave on the bus, so HREADY is its own HREADYOUT unless
  // another slave is made to stretch a data phase.
  logic          other_slave_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  lfnst_top dut (.*);

  // RUN SETTINGS
  string         test_name = "";
  int            seed = 1;
  real           core_period_ns = 1.122;
  real           fabric_period_ns = 2.5;
  real           fabric_phase_ns = 0.37;
  real           watchdog_ns = 150000.0;      // set again by each test

  // RANDOM NUMBERS
  int unsigned   random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    int unsigned span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // CASE DATA
  string         set_name = "";
  logic [63:0]   strip_word [MAX_STRIPS];
  logic [255:0]  coef_word [MAX_BEATS];
  logic [255:0]  recon_word [MAX_BEATS];
  logic [95:0]   cu_word [MAX_CUS];
  logic [191:0]  rate_word [MAX_RATE];
  logic [31:0]   count_word [4];
  logic [127:0]  kernel_word [512];
  int            strip_total = 0;
  int            cu_total = 0;
  int            beat_total = 0;
  int            rate_total = 0;

  int            strip_cu [MAX_STRIPS];
  int            cu_slot_strip [MAX_CUS][8];   // strip by split * 4 + index, -1 where absent
  int            cu_strip_list [MAX_CUS][8];   // strips of the CU in file order
  int            cu_strip_count [MAX_CUS];
  int            cu_beat_count [MAX_CUS];
  int            cu_of_tag [256];

  function automatic int strip_split(int s);
    return int'(strip_word[s][8]);
  endfunction

  function automatic int strip_index(int s);
    return int'(strip_word[s][10:9]);
  endfunction

  function automatic int strip_slot(int s);
    return strip_split(s) * 4 + strip_index(s);
  endfunction

  function automatic int strip_width(int s);
    return 1 << strip_word[s][14:12];
  endfunction

  function automatic int strip_height(int s);
    return 1 << strip_word[s][17:15];
  endfunction

  function automatic int strip_mode(int s);
    return int'(strip_word[s][24:18]);
  endfunction

  function automatic int strip_beats(int s);
    return int'(strip_word[s][35:31]);
  endfunction

  function automatic int strip_first_beat(int s);
    return int'(strip_word[s][47:36]);
  endfunction

  // Output at which kernel 1 (0) or kernel 2 (1) aborts, -1 if it runs to its end.
  function automatic int strip_abort(int s, int kernel);
    logic [4:0] field = strip_word[s][51 + 5 * kernel +: 5];
    return field[4] ? int'(field[3:0]) : -1;
  endfunction

  function automatic int cu_rate_first(int c);
    return int'(cu_word[c][19:8]);
  endfunction

  function automatic int cu_rate_beats(int c);
    return int'(cu_word[c][27:20]);
  endfunction

  function automatic logic [63:0] cu_record(int c);
    return cu_word[c][91:28];
  endfunction

  function automatic int lfnst_set(int mode);
    if (mode <= 1)
      return 0;
    if (mode <= 12)
      return 1;
    if (mode <= 23)
      return 2;
    if (mode <= 44)
      return 3;
    if (mode <= 55)
      return 2;
    return 1;
  endfunction

  function automatic int lf_length(int s);
    int smaller = strip_width(s) < strip_height(s) ? strip_width(s) : strip_height(s);
    if (smaller >= 8)
      return 48;
    if (smaller == 4)
      return 16;
    return 0;
  endfunction

  task automatic load_set(input string name);
    string base = {"tests/cases/", name};
    set_name = name;
    count_word[0] = '0;
    $readmemh({base, "_count.hex"}, count_word);
    strip_total = int'(count_word[0]);
    cu_total = int'(count_word[1]);
    beat_total = int'(count_word[2]);
    rate_total = int'(count_word[3]);
    if (strip_total < 1 || strip_total > MAX_STRIPS || cu_total < 1 || cu_total > MAX_CUS
        || beat_total < 1 || beat_total > MAX_BEATS || rate_total < 1 || rate_total > MAX_RATE) begin
      fail($sformatf("case set %s: counts %0d %0d %0d %0d out of range", name, strip_total, cu_total, beat_total, rate_total));
      strip_total = 0;
      cu_total = 0;
      return;
    end
    $readmemh({base, "_strip.hex"}, strip_word, 0, strip_total - 1);
    $readmemh({base, "_coef.hex"}, coef_word, 0, beat_total - 1);
    $readmemh({base, "_recon.hex"}, recon_word, 0, beat_total - 1);
    $readmemh({base, "_cu.hex"}, cu_word, 0, cu_total - 1);
    $readmemh({base, "_rate.hex"}, rate_word, 0, rate_total - 1);
    $readmemh("tests/cases/kernels.hex", kernel_word);
    decode_set();
    note($sformatf("case set %s: %0d strips, %0d CUs, %0d coefficient beats, %0d rate beats",
                   name, strip_total, cu_total, beat_total, rate_total));
  endtask

  // The case files are checked against the rules of their format before use, so a
  // damaged file fails the run instead of producing a misleading comparison.
  function automatic void decode_set();
    int area [MAX_CUS][2];
    for (int t = 0; t < 256; t++)
      cu_of_tag[t] = -1;
    for (int c = 0; c < cu_total; c++) begin
      int tag = int'(cu_word[c][7:0]);
      if (cu_of_tag[tag] >= 0)
        fail($sformatf("case set %s: CU tag %0d used twice", set_name, tag));
      cu_of_tag[tag] = c;
      cu_strip_count[c] = 0;
      cu_beat_count[c] = 0;
      area[c][0] = 0;
      area[c][1] = 0;
      for (int k = 0; k < 8; k++)
        cu_slot_strip[c][k] = -1;
      if (cu_word[c][95:88] != '0 || cu_word[c][87] != 1'b1)
        fail($sformatf("case set %s: CU %0d record has a slice field or lacks bit 59", set_name, c));
      if (cu_rate_first(c) + cu_rate_beats(c) > rate_total)
        fail($sformatf("case set %s: CU %0d rate beats past the end of the file", set_name, c));
    end

    for (int s = 0; s < strip_total; s++) begin
      int c = cu_of_tag[int'(strip_word[s][7:0])];
      int beats = strip_beats(s);
      int strip_area = strip_width(s) * strip_height(s);
      strip_cu[s] = c;
      if (c < 0) begin
        fail($sformatf("case set %s: strip %0d has a tag with no CU", set_name, s));
        continue;
      end
      if (strip_word[s][14:12] > 5 || strip_word[s][17:15] > 5 || strip_area < 16 || strip_area > 256
          || beats != strip_area / 16 || strip_mode(s) > 66 || strip_word[s][63:61] != '0
          || strip_first_beat(s) + beats > beat_total || strip_word[s][49:48] == 2'd3
          || (lf_length(s) == 0 && strip_word[s][60:48] != '0)) begin
        fail($sformatf("case set %s: strip %0d word %h breaks the format", set_name, s, strip_word[s]));
        continue;
      end
      if (cu_slot_strip[c][strip_slot(s)] >= 0)
        fail($sformatf("case set %s: strip %0d repeats a split and index", set_name, s));
      cu_slot_strip[c][strip_slot(s)] = s;
      if (cu_strip_count[c] < 8)
        cu_strip_list[c][cu_strip_count[c]] = s;
      cu_strip_count[c]++;
      cu_beat_count[c] += beats;
      area[c][strip_word[s][8]] += strip_area;
    end

    for (int c = 0; c < cu_total; c++) begin
      logic [63:0] record = cu_record(c);
      logic [191:0] header = rate_word[cu_rate_first(c)];
      int picked = int'(record[48]);
      int strips = int'(record[50:49]) + 1;
      for (int split = 0; split < 2; split++) begin
        int present = 0;
        for (int k = 0; k < 4; k++) begin
          int s = cu_slot_strip[c][split * 4 + k];
          if (s >= 0) begin
            present++;
            if (strip_word[s][11] != ((k < 3 && cu_slot_strip[c][split * 4 + k + 1] >= 0) ? 1'b0 : 1'b1))
              fail($sformatf("case set %s: strip %0d has a wrong last-strip flag", set_name, s));
            if (split == picked && strip_word[s][49:48] != record[52 + 2 * k -: 2])
              fail($sformatf("case set %s: CU %0d record index %0d differs from its strip", set_name, c, k));
          end
        end
        if (present == 0 || cu_slot_strip[c][split * 4 + present - 1] < 0)
          fail($sformatf("case set %s: CU %0d split %0d strips are not 0 to n-1", set_name, c, split));
        if (split == picked && present != strips)
          fail($sformatf("case set %s: CU %0d record strip count differs from the file", set_name, c));
      end
      if (area[c][0] != area[c][1] || cu_rate_beats(c) != 1 + (area[c][0] + 11) / 12)
        fail($sformatf("case set %s: CU %0d rate beat count %0d does not fit its area", set_name, c, cu_rate_beats(c)));
      if (header[58:0] != record[58:0] || header[191:107] != '0)
        fail($sformatf("case set %s: CU %0d rate header differs from its record", set_name, c));
    end
  endfunction

  // SLICE ALLOCATION
  // A new CU goes to the lowest-numbered slice that has taken both last strips of
  // its previous CU. Strips are tracked as their first beats are taken, so the
  // expected slice of every CU is known before its record is read.
  bit            slice_open [4];
  logic [7:0]    slice_tag [4];
  bit            slice_last_taken [4][2];

  function automatic void clear_allocation();
    for (int i = 0; i < 4; i++) begin
      slice_open[i] = 1'b0;
      slice_last_taken[i][0] = 1'b0;
      slice_last_taken[i][1] = 1'b0;
    end
  endfunction

  function automatic void allocate_strip(int launch, int s);
    int slice = -1;
    int split = strip_split(s);
    logic [7:0] tag = launch_tag[launch];
    for (int i = 0; i < 4; i++)
      if (slice_open[i] && slice_tag[i] == tag)
        slice = i;
    if (slice < 0) begin
      for (int i = 3; i >= 0; i--)
        if (!slice_open[i])
          slice = i;
      if (slice < 0) begin
        fail($sformatf("coef_ took the first beat of CU %0d while four CUs were open", tag));
        return;
      end
      slice_open[slice] = 1'b1;
      slice_tag[slice] = tag;
      slice_last_taken[slice][0] = 1'b0;
      slice_last_taken[slice][1] = 1'b0;
      launch_expected_slice[launch] = slice;
    end
    if (strip_word[s][11])
      slice_last_taken[slice][split] = 1'b1;
    if (slice_last_taken[slice][0] && slice_last_taken[slice][1])
      slice_open[slice] = 1'b0;
  endfunction

  // LAUNCH BOOKKEEPING
  // A launch is one sending of a case-file CU under a tag of the bench's choice. Its
  // expected outputs do not depend on the tag, so CUs can be sent again under new tags.
  int            launch_total = 0;
  int            launch_cu [MAX_LAUNCHES];
  logic [7:0]    launch_tag [MAX_LAUNCHES];
  int            launch_state [MAX_LAUNCHES];
  int            launch_recon_left [MAX_LAUNCHES];
  int            launch_rate_next [MAX_LAUNCHES];
  int            launch_slice [MAX_LAUNCHES];
  bit            launch_record_checked [MAX_LAUNCHES];
  int            launch_first_seq [MAX_LAUNCHES];
  int            launch_expected_slice [MAX_LAUNCHES];
  longint        launch_rate_last [MAX_LAUNCHES];  // cycle of the CU's rate_last beat

  int            sent_next_beat [MAX_LAUNCHES][8];
  longint        sent_accept_first [MAX_LAUNCHES][8];
  longint        sent_accept_last [MAX_LAUNCHES][8];
  longint        sent_recon_valid [MAX_LAUNCHES][8];
  longint        sent_recon_last [MAX_LAUNCHES][8];
  int            sent_seq [MAX_LAUNCHES][8];

  int            accepted_total = 0;            // strips whose first beat was taken, in order
  int            accepted_launch [MAX_ACCEPTED];
  int            accepted_slot [MAX_ACCEPTED];

  int            tag_launch [256];              // launch that owns the tag, -1 if none
  int            tag_last_launch [256];
  int            tag_state [256];
  int            tag_cursor = 0;

  int            active_launches = 0;
  int            strips_done_since_reset = 0;
  int            strips_done_total = 0;
  longint        strip_done_cycle [MAX_ACCEPTED];
  longint        last_progress_cycle = 0;

  int            recon_log_total = 0;
  int            recon_log_launch [MAX_LOG];
  int            recon_log_slot [MAX_LOG];
  bit            recon_log_last [MAX_LOG];
  int            rate_log_total = 0;
  int            rate_log_launch [MAX_LOG];
  bit            rate_log_last [MAX_LOG];

  function automatic void clear_bookkeeping();
    launch_total = 0;
    accepted_total = 0;
    active_launches = 0;
    strips_done_since_reset = 0;
    strips_done_total = 0;
    recon_log_total = 0;
    rate_log_total = 0;
    tag_cursor = 0;
    clear_allocation();
    for (int t = 0; t < 256; t++) begin
      tag_launch[t] = -1;
      tag_last_launch[t] = -1;
      tag_state[t] = TAG_UNUSED;
    end
  endfunction

  function automatic int new_launch(int c, logic [7:0] tag);
    int launch = launch_total;
    if (launch >= MAX_LAUNCHES) begin
      fail("too many launches for the bench's tables");
      return -1;
    end
    if (tag_state[tag] == TAG_ACTIVE || tag_state[tag] == TAG_DROPPED)
      fail($sformatf("bench error: tag %0d reused while it cannot be", tag));
    launch_total++;
    launch_cu[launch] = c;
    launch_tag[launch] = tag;
    launch_state[launch] = LAUNCH_ACTIVE;
    launch_recon_left[launch] = cu_beat_count[c];
    launch_rate_next[launch] = 0;
    launch_slice[launch] = -1;
    launch_record_checked[launch] = 1'b0;
    launch_first_seq[launch] = -1;
    launch_expected_slice[launch] = -1;
    launch_version[launch] = -1;
    launch_rate_last[launch] = -1;
    for (int k = 0; k < 8; k++) begin
      sent_next_beat[launch][k] = 0;
      sent_accept_first[launch][k] = -1;
      sent_accept_last[launch][k] = -1;
      sent_recon_valid[launch][k] = -1;
      sent_recon_last[launch][k] = -1;
      sent_seq[launch][k] = -1;
    end
    tag_launch[tag] = launch;
    tag_last_launch[tag] = launch;
    tag_state[tag] = TAG_ACTIVE;
    active_launches++;
    return launch;
  endfunction

  function automatic void finish_launch_if_done(int launch);
    int c = launch_cu[launch];
    if (launch_state[launch] != LAUNCH_ACTIVE)
      return;
    if (launch_recon_left[launch] != 0 || launch_rate_next[launch] != cu_rate_beats(c))
      return;
    launch_state[launch] = LAUNCH_DONE;
    tag_launch[launch_tag[launch]] = -1;
    tag_state[launch_tag[launch]] = TAG_FREE;
    active_launches--;
  endfunction

  // Called on the fourth core edge of a core reset, after the last beat that may still
  // be taken. Every launch not finished by then is gone, and its tag is never reused.
  function automatic void drop_in_flight();
    for (int launch = 0; launch < launch_total; launch++) begin
      if (launch_state[launch] == LAUNCH_ACTIVE) begin
        launch_state[launch] = LAUNCH_DROPPED;
        tag_launch[launch_tag[launch]] = -1;
        tag_state[launch_tag[launch]] = TAG_DROPPED;
        active_launches--;
      end
    end
    strips_done_since_reset = 0;
    clear_allocation();
  endfunction

  // CLOCK AND RESET EDGES
  longint        cycle = 0;                     // core cycles, counted at the falling edge
  int            edges_low = 0;                 // core rising edges with rst_core_n low
  int            edges_high = 0;                // core rising edges since rst_core_n rose
  real           core_fall_ns = -1.0e9;
  real           core_rise_ns = 1.0e18;
  real           fabric_rise_ns = -1.0e9;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (edges_high > 0)
        edges_low = 0;
      edges_low++;
      edges_high = 0;
    end else begin
      edges_high++;
    end
  end

  // The ports fall on the third or fourth edge of a core reset, depending on whether the
  // synchronizer's first stage takes the fall on the first edge, so only the fourth is held.
  function automatic bit core_outputs_must_be_low();
    if (!rst_core_n)
      return edges_high == 0 && edges_low >= 4;
    return edges_low >= 4 && edges_high <= 2;
  endfunction

  function automatic bit core_reset_near();
    return !rst_core_n || edges_high <= 3;
  endfunction

  // CORE PORT MONITOR
  // Everything is sampled at the falling edge, where the design's outputs and the
  // bench's inputs are both settled for the rising edge that follows.
  bit            checks_on = 1'b0;
  bit            coef_fire = 1'b0;
  bit            coef_mid_strip = 1'b0;
  bit            enable_on = 1'b0;
  bit            enable_pending = 1'b0;
  longint        enable_change_cycle = 0;
  bit            recon_stalled = 1'b0;
  logic [271:0]  recon_held = '0;
  bit            rate_stalled = 1'b0;
  logic [201:0]  rate_held = '0;
  int            coef_wait_cycles = 0;
  int            rate_hold_count = 0;
  int            rate_hold_cycles = 0;
  bit            rate_watch_on = 1'b0;
  int            rate_watch_total = 0;
  logic [7:0]    rate_watch_tag [4];
  bit            rate_watch_first [4];

  int            driver_strip = -1;
  int            driver_launch = -1;
  int            driver_beat = 0;

  always @(negedge clk_core) begin
    cycle++;
    coef_fire = coef_valid && coef_ready;

    if (core_outputs_must_be_low())
      assert (!coef_ready && !recon_valid && !rate_valid)
        rule(2, 1'b1, "");
      else
        rule(2, 1'b0, $sformatf("core reset: coef_ready %b recon_valid %b rate_valid %b not low four edges after the fall",
                                coef_ready, recon_valid, rate_valid));

    if (checks_on) begin
      check_handshake_rules();
      if (coef_valid && !coef_ready && rst_core_n)
        coef_wait_cycles++;
      if (coef_fire)
        note_coef_beat();
      if (recon_valid)
        note_recon_valid();
      if (recon_valid && recon_ready)
        check_recon_beat();
      if (rate_valid && rate_ready)
        check_rate_beat();
      if (rate_hold_count > 0 && rate_hold_cycles == 0 && rate_valid && rate_last) begin
        rate_hold_cycles = random_between(200, 1500);
        rate_hold_count--;
      end
    end

    recon_stalled = recon_valid && !recon_ready;
    recon_held = {recon_data, recon_cu, recon_split, recon_strip, recon_beat, recon_last};
    rate_stalled = rate_valid && !rate_ready;
    rate_held = {rate_data, rate_cu, rate_first, rate_last};
  end

  // Each rule is reported once a violation and again only after it has held.
  bit            rule_broken [4] = '{4{1'b0}};

  function automatic void rule(int index, bit holds, string message);
    if (!holds && !rule_broken[index])
      fail(message);
    rule_broken[index] = !holds;
  endfunction

  function automatic void check_handshake_rules();
    if (core_reset_near())
      return;
    if (recon_stalled)
      assert (recon_valid && {recon_data, recon_cu, recon_split, recon_strip, recon_beat, recon_last} == recon_held)
      else fail("recon_ dropped valid or changed its payload while recon_ready was low");
    if (rate_stalled)
      assert (rate_valid && {rate_data, rate_cu, rate_first, rate_last} == rate_held)
      else fail("rate_ dropped valid or changed its payload while rate_ready was low");
    if (coef_mid_strip)
      assert (coef_ready)
        rule(0, 1'b1, "");
      else
        rule(0, 1'b0, "coef_ready fell inside a strip after its first beat was taken");
    if (!enable_on && !enable_pending && !coef_mid_strip && cycle > enable_change_cycle + 8)
      assert (!coef_ready)
        rule(1, 1'b1, "");
      else
        rule(1, 1'b0, $sformatf("coef_ready high while CTRL.enable is 0 (cleared at cycle %0d)", enable_change_cycle));
  endfunction

  function automatic void note_coef_beat();
    int launch = driver_launch;
    int s = driver_strip;
    int slot;
    if (launch < 0 || s < 0) begin
      fail("coef_ took a beat that the bench was not offering");
      return;
    end
    slot = strip_slot(s);
    last_progress_cycle = cycle;
    if (driver_beat == 0) begin
      sent_accept_first[launch][slot] = cycle;
      if (accepted_total < MAX_ACCEPTED) begin
        accepted_launch[accepted_total] = launch;
        accepted_slot[accepted_total] = slot;
      end
      sent_seq[launch][slot] = accepted_total;
      allocate_strip(launch, s);
      if (launch_first_seq[launch] < 0)
        launch_first_seq[launch] = accepted_total;
      accepted_total++;
    end
    if (driver_beat == strip_beats(s) - 1) begin
      sent_accept_last[launch][slot] = cycle;
      coef_mid_strip = 1'b0;
    end else begin
      coef_mid_strip = 1'b1;
    end
  endfunction

  function automatic void note_recon_valid();
    int launch = tag_launch[recon_cu];
    int slot = int'(recon_split) * 4 + int'(recon_strip);
    if (launch < 0 || recon_beat != 4'd0)
      return;
    if (sent_recon_valid[launch][slot] < 0)
      sent_recon_valid[launch][slot] = cycle;
  endfunction

  // CHANGED KERNEL WORD
  // With a second case set loaded, a launch may match either set, but one of them
  // throughout. Beats on which the two sets agree leave the choice open.
  localparam int CHANGED_MAX_BEATS = 256;
  localparam int CHANGED_MAX_CUS = 16;
  localparam int CHANGED_MAX_RATE = 256;
  bit            changed_allowed = 1'b0;
  logic [255:0]  changed_recon_word [CHANGED_MAX_BEATS];
  logic [191:0]  changed_rate_word [CHANGED_MAX_RATE];
  logic [95:0]   changed_cu_word [CHANGED_MAX_CUS];
  int            launch_version [MAX_LAUNCHES];   // -1 open, 0 case set, 1 changed set

  task automatic load_changed_set(input string name);
    string base = {"tests/cases/", name};
    logic [31:0] counts [4];
    counts[0] = '0;
    $readmemh({base, "_count.hex"}, counts);
    if (counts[0] != strip_total || counts[1] != cu_total || counts[2] != beat_total || counts[3] != rate_total
        || beat_total > CHANGED_MAX_BEATS || cu_total > CHANGED_MAX_CUS || rate_total > CHANGED_MAX_RATE) begin
      fail($sformatf("case set %s does not match the layout of %s", name, set_name));
      return;
    end
    $readmemh({base, "_recon.hex"}, changed_recon_word, 0, beat_total - 1);
    $readmemh({base, "_rate.hex"}, changed_rate_word, 0, rate_total - 1);
    $readmemh({base, "_cu.hex"}, changed_cu_word, 0, cu_total - 1);
    changed_allowed = 1'b1;
  endtask

  function automatic bit version_holds(int launch, bit as_case, bit as_changed);
    if (!changed_allowed || launch_version[launch] == 0)
      return as_case;
    if (launch_version[launch] == 1)
      return as_changed;
    if (as_case != as_changed)
      launch_version[launch] = as_changed ? 1 : 0;
    return as_case || as_changed;
  endfunction

  function automatic void check_recon_beat();
    int launch = tag_launch[recon_cu];
    int slot = int'(recon_split) * 4 + int'(recon_strip);
    int c;
    int s;
    int beats;
    logic [255:0] expected;
    last_progress_cycle = cycle;
    if (launch < 0) begin
      fail($sformatf("recon_ beat for CU %0d split %0d strip %0d beat %0d, which has no strip in flight",
                     recon_cu, recon_split, recon_strip, recon_beat));
      return;
    end
    c = launch_cu[launch];
    s = cu_slot_strip[c][slot];
    if (s < 0 || sent_accept_last[launch][slot] < 0) begin
      fail($sformatf("recon_ beat for CU %0d split %0d strip %0d, which was not sent", recon_cu, recon_split, recon_strip));
      return;
    end
    beats = strip_beats(s);
    if (int'(recon_beat) != sent_next_beat[launch][slot] || int'(recon_beat) >= beats) begin
      fail($sformatf("recon_ CU %0d split %0d strip %0d: beat %0d where beat %0d of %0d was due",
                     recon_cu, recon_split, recon_strip, recon_beat, sent_next_beat[launch][slot], beats));
      return;
    end
    expected = recon_word[strip_first_beat(s) + int'(recon_beat)];
    if (changed_allowed && launch_version[launch] == 1)
      expected = changed_recon_word[strip_first_beat(s) + int'(recon_beat)];
    if (!version_holds(launch, recon_data == recon_word[strip_first_beat(s) + int'(recon_beat)],
                       changed_allowed && recon_data == changed_recon_word[strip_first_beat(s) + int'(recon_beat)]))
      fail($sformatf("recon_ CU %0d split %0d strip %0d beat %0d (%s strip %0d): data %h, expected %h",
                     recon_cu, recon_split, recon_strip, recon_beat, set_name, s, recon_data, expected));
    if (recon_last != (int'(recon_beat) == beats - 1))
      fail($sformatf("recon_ CU %0d split %0d strip %0d beat %0d: recon_last is %b",
                     recon_cu, recon_split, recon_strip, recon_beat, recon_last));
    sent_next_beat[launch][slot]++;
    launch_recon_left[launch]--;
    if (recon_log_total < MAX_LOG) begin
      recon_log_launch[recon_log_total] = launch;
      recon_log_slot[recon_log_total] = slot;
      recon_log_last[recon_log_total] = int'(recon_beat) == beats - 1;
      recon_log_total++;
    end
    if (int'(recon_beat) == beats - 1) begin
      sent_recon_last[launch][slot] = cycle;
      strips_done_since_reset++;
      if (strips_done_total < MAX_ACCEPTED)
        strip_done_cycle[strips_done_total] = cycle;
      strips_done_total++;
    end
    finish_launch_if_done(launch);
  endfunction

  function automatic void check_rate_beat();
    int launch = tag_launch[rate_cu];
    int c;
    int n;
    logic [191:0] expected;
    last_progress_cycle = cycle;
    if (rate_watch_on && rate_watch_total < 4) begin
      rate_watch_tag[rate_watch_total] = rate_cu;
      rate_watch_first[rate_watch_total] = rate_first;
      rate_watch_total++;
    end
    if (launch < 0) begin
      fail($sformatf("rate_ beat for CU %0d, which has no CU in flight", rate_cu));
      return;
    end
    c = launch_cu[launch];
    n = launch_rate_next[launch];
    if (n >= cu_rate_beats(c)) begin
      fail($sformatf("rate_ CU %0d: beat %0d beyond its %0d beats", rate_cu, n, cu_rate_beats(c)));
      return;
    end
    expected = rate_word[cu_rate_first(c) + n];
    if (changed_allowed && launch_version[launch] == 1)
      expected = changed_rate_word[cu_rate_first(c) + n];
    if (!version_holds(launch, rate_data == rate_word[cu_rate_first(c) + n],
                       changed_allowed && rate_data == changed_rate_word[cu_rate_first(c) + n]))
      fail($sformatf("rate_ CU %0d beat %0d (%s CU %0d): data %h, expected %h", rate_cu, n, set_name, c, rate_data, expected));
    if (rate_first != (n == 0) || rate_last != (n == cu_rate_beats(c) - 1))
      fail($sformatf("rate_ CU %0d beat %0d of %0d: rate_first %b rate_last %b", rate_cu, n, cu_rate_beats(c), rate_first, rate_last));
    launch_rate_next[launch]++;
    if (n == cu_rate_beats(c) - 1)
      launch_rate_last[launch] = cycle;
    if (rate_log_total < MAX_LOG) begin
      rate_log_launch[rate_log_total] = launch;
      rate_log_last[rate_log_total] = n == cu_rate_beats(c) - 1;
      rate_log_total++;
    end
    finish_launch_if_done(launch);
  endfunction

  // COEFFICIENT SENDER
  int            queue_strip [$];
  int            queue_launch [$];
  bit            driver_flush = 1'b0;
  bit            sender_through_reset = 1'b0;  // keep offering beats until the fourth edge of a core reset
  int            coef_gap_percent = 0;

  always @(posedge clk_core) begin
    if (driver_flush) begin
      driver_flush = 1'b0;
      queue_strip.delete();
      queue_launch.delete();
      driver_strip = -1;
      driver_launch = -1;
      driver_beat = 0;
      coef_mid_strip = 1'b0;
      coef_valid <= 1'b0;
    end else begin
      if (coef_valid && coef_fire) begin
        driver_beat++;
        if (driver_beat == strip_beats(driver_strip)) begin
          driver_strip = -1;
          driver_launch = -1;
          driver_beat = 0;
        end
      end
      if (!coef_valid || coef_fire) begin
        if (driver_strip < 0 && queue_strip.size() > 0 && (rst_core_n || sender_through_reset)) begin
          driver_strip = queue_strip.pop_front();
          driver_launch = queue_launch.pop_front();
          driver_beat = 0;
        end
        if (driver_strip >= 0 && (rst_core_n || sender_through_reset)
            && !(coef_gap_percent > 0 && random_between(0, 99) < coef_gap_percent))
          offer_beat();
        else
          coef_valid <= 1'b0;
      end
    end
  end

  task automatic offer_beat();
    int s = driver_strip;
    coef_valid <= 1'b1;
    coef_data <= coef_word[strip_first_beat(s) + driver_beat];
    coef_last <= driver_beat == strip_beats(s) - 1;
    coef_cu <= launch_tag[driver_launch];
    coef_split <= strip_word[s][8];
    coef_strip <= strip_word[s][10:9];
    coef_last_strip <= strip_word[s][11];
    coef_width <= strip_word[s][14:12];
    coef_height <= strip_word[s][17:15];
    coef_mode <= strip_word[s][24:18];
    coef_qp <= strip_word[s][30:25];
  endtask

  function automatic bit sender_idle();
    return queue_strip.size() == 0 && driver_strip < 0;
  endfunction

  // SINKS
  int            recon_ready_percent = 100;
  int            rate_ready_percent = 100;
  bit            rate_force_low = 1'b0;

  always @(posedge clk_core) begin
    recon_ready <= random_between(0, 99) < recon_ready_percent;
    if (rate_force_low) begin
      rate_ready <= 1'b0;
    end else if (rate_hold_cycles > 0) begin
      rate_hold_cycles--;
      rate_ready <= 1'b0;
    end else begin
      rate_ready <= random_between(0, 99) < rate_ready_percent;
    end
  end

  // AHB-LITE MASTER
  // Transfers are driven after a rising edge of clk_fabric and the slave's outputs are
  // sampled at the falling edge before the next one. A list of transfers runs pipelined.
  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] rdata;
    int          response;
    int          waits;
    real         start_ns;
    real         end_ns;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [$];
  bit            ahb_locked = 1'b0;
  bit            ahb_data_phase = 1'b0;
  logic          fabric_ready_sample = 1'b1;
  logic          fabric_resp_sample = 1'b0;
  logic [31:0]   fabric_rdata_sample = '0;
  logic          fabric_reset_sample = 1'b1;
  real           last_start_ns = 0.0;
  real           last_end_ns = 0.0;

  always @(negedge clk_fabric) begin
    fabric_ready_sample = ahb_hready;
    fabric_resp_sample = ahb_hresp;
    fabric_rdata_sample = ahb_hrdata;
    fabric_reset_sample = !rst_fabric_n;
  end

  // Non-blocking assignments in initial-block code run as blocking ones in the simulator,
  // so the main process never drives an input in the time step of a clock edge.
  task automatic fabric_edge();
    @(posedge clk_fabric);
    #(DRIVE_DELAY_NS);
  endtask

  function automatic ahb_transfer_t make_transfer(logic [15:0] addr, logic write, logic [31:0] wdata,
                                                  logic [2:0] size, logic [1:0] trans, logic select);
    ahb_transfer_t transfer;
    transfer.addr = addr;
    transfer.write = write;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.trans = trans;
    transfer.select = select;
    transfer.rdata = '0;
    transfer.response = RESP_ABORTED;
    transfer.waits = 0;
    transfer.start_ns = -1.0;
    transfer.end_ns = -1.0;
    return transfer;
  endfunction

  task automatic drive_address(input int index);
    ahb_hsel = ahb_list[index].select;
    ahb_haddr = ahb_list[index].addr;
    ahb_htrans = ahb_list[index].trans;
    ahb_hwrite = ahb_list[index].write;
    ahb_hsize = ahb_list[index].size;
    ahb_hburst = ahb_list.size() > 1 ? 3'b001 : 3'b000;
  endtask

  task automatic drive_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hburst = 3'b000;
  endtask

  function automatic bit is_real_transfer(int index);
    return ahb_list[index].select && ahb_list[index].trans[1];
  endfunction

  // Runs ahb_list. With start_now the first address phase is driven at once, so the
  // caller must be just after a rising edge of clk_fabric.
  task automatic ahb_execute(input bit start_now);
    int total = ahb_list.size();
    int next = 1;
    int address_index = 0;
    int data_index = -1;
    int waits = 0;
    bit error_first = 1'b0;
    bit idle_complaint = 1'b0;
    if (total == 0)
      return;
    if (!start_now)
      fabric_edge();
    drive_address(0);
    while (address_index >= 0 || data_index >= 0) begin
      fabric_edge();
      if (fabric_ready_sample) begin
        if (data_index >= 0) begin
          ahb_list[data_index].waits = waits;
          ahb_list[data_index].end_ns = $realtime;
          ahb_list[data_index].rdata = fabric_rdata_sample;
          if (fabric_resp_sample) begin
            ahb_list[data_index].response = RESP_ERROR;
            if (!error_first)
              fail($sformatf("AHB %h: ERROR response without its first cycle", ahb_list[data_index].addr));
          end else begin
            ahb_list[data_index].response = RESP_OKAY;
            if (error_first)
              fail($sformatf("AHB %h: first ERROR cycle followed by OKAY", ahb_list[data_index].addr));
          end
          if (!is_real_transfer(data_index) && (waits != 0 || fabric_resp_sample))
            fail($sformatf("AHB: %s transfer did not get a zero-wait OKAY",
                           ahb_list[data_index].trans == HTRANS_BUSY ? "BUSY" : "IDLE or unselected"));
        end
        data_index = address_index;
        address_index = -1;
        waits = 0;
        error_first = 1'b0;
        idle_complaint = 1'b0;
        ahb_data_phase = data_index >= 0 && is_real_transfer(data_index);
        if (data_index >= 0) begin
          ahb_list[data_index].start_ns = $realtime;
          ahb_hwdata = ahb_list[data_index].wdata;
        end
        if (next < total) begin
          drive_address(next);
          address_index = next;
          next++;
        end else begin
          drive_bus_idle();
        end
      end else if (!fabric_reset_sample) begin
        if (data_index < 0) begin
          if (!idle_complaint)
            fail($sformatf("AHB: HREADYOUT low with no transfer in its data phase (address %h waiting)",
                           ahb_list[address_index].addr));
          idle_complaint = 1'b1;
        end else begin
          if (error_first)
            fail($sformatf("AHB %h: ERROR response longer than two cycles", ahb_list[data_index].addr));
          error_first = fabric_resp_sample;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB %h: no response after %0d wait states",
                         ahb_list[data_index >= 0 ? data_index : address_index].addr, waits));
          break;
        end
      end

      // HRESETn low at this edge: the master drops what is still pending
      if (fabric_reset_sample)
        break;
    end
    for (int i = 0; i < total; i++)
      if (ahb_list[i].end_ns < 0.0) begin
        ahb_list[i].response = RESP_ABORTED;
        ahb_list[i].end_ns = $realtime;
      end
    if (address_index >= 0 || data_index >= 0)
      drive_bus_idle();
    ahb_data_phase = 1'b0;
  endtask

  // One process runs every list, so its code is built once. A caller posts with
  // ahb_run and is released when the list has finished.
  bit            ahb_request = 1'b0;
  bit            ahb_request_now = 1'b0;
  event          ahb_finished;

  initial begin : ahb_master
    forever begin
      while (!ahb_request)
        @(ahb_request);
      ahb_execute(ahb_request_now);
      ahb_request = 1'b0;
      ->ahb_finished;
    end
  end

  task automatic ahb_run(input bit start_now);
    ahb_request_now = start_now;
    ahb_request = 1'b1;
    @(ahb_finished);
  endtask

  task automatic ahb_acquire();
    while (ahb_locked)
      fabric_edge();
    ahb_locked = 1'b1;
  endtask

  // SERVICES
  // Tasks used from many places run in a process of their own, so that the simulator
  // builds their code once instead of inlining it at every call. A caller hands over
  // its arguments, raises the start event and waits for the done event.
  ahb_transfer_t single_transfer;
  bit            single_now = 1'b0;
  bit            single_busy = 1'b0;
  event          single_start;
  event          single_done;

  initial begin : ahb_single_server
    forever begin
      @(single_start);
      ahb_acquire();
      ahb_list.delete();
      ahb_list.push_back(single_transfer);
      ahb_run(single_now);
      single_transfer = ahb_list[0];
      ahb_locked = 1'b0;
      ->single_done;
    end
  end

  task automatic ahb_single(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, input bit start_now,
                            output logic [31:0] rdata, output int response);
    while (single_busy)
      @(single_done);
    single_busy = 1'b1;
    single_transfer = make_transfer(addr, write, wdata, size, HTRANS_NONSEQ, 1'b1);
    single_now = start_now;
    ->single_start;
    @(single_done);
    rdata = single_transfer.rdata;
    response = single_transfer.response;
    last_start_ns = single_transfer.start_ns;
    last_end_ns = single_transfer.end_ns;
    single_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output int response);
    ahb_single(addr, 1'b0, '0, 3'd2, 1'b0, data, response);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output int response);
    logic [31:0] unused;
    ahb_single(addr, 1'b1, data, 3'd2, 1'b0, unused, response);
  endtask

  function automatic string response_name(int response);
    return response == RESP_OKAY ? "OKAY" : response == RESP_ERROR ? "ERROR" : "no response";
  endfunction

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int response;
    ahb_read(addr, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: read of %h answered %s", what, addr, response_name(response)));
    else if (data != expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input string what);
    int response;
    ahb_write(addr, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: write of %h to %h answered %s", what, data, addr, response_name(response)));
  endtask

  task automatic expect_error(input logic [15:0] addr, input logic write, input logic [2:0] size, input string what);
    logic [31:0] data;
    int response;
    ahb_single(addr, write, 32'hFFFF_FFFF, size, 1'b0, data, response);
    if (response != RESP_ERROR)
      fail($sformatf("%s: %s of %h size %0d answered %s, expected ERROR", what, write ? "write" : "read", addr, size,
                     response_name(response)));
  endtask

  // REGISTERS
  // The core sets enable before the write completes on the bus, so the rule on
  // coef_ready is suspended while a write of 1 is in flight.
  task automatic set_enable(input bit on);
    int response;
    enable_pending = on;
    ahb_write(ADDR_CTRL, {31'b0, on}, response);
    enable_pending = 1'b0;
    if (response != RESP_OKAY) begin
      fail($sformatf("CTRL write of %0d answered %s", on, response_name(response)));
    end else begin
      enable_on = on;
      enable_change_cycle = cycle;
    end
  endtask

  function automatic logic [15:0] kernel_address(int word, int lane);
    return ADDR_KERNEL | 16'((word / 256) << 12) | 16'((word % 256) << 4) | 16'(lane << 2);
  endfunction

  bit            kernel_needed [512];
  bit            kernel_loaded [512];

  function automatic void need_kernels_of_strip(int s);
    int set_index = lfnst_set(strip_mode(s));
    int length = lf_length(s);
    for (int kernel = 0; kernel < 2; kernel++) begin
      if (length == 48)
        for (int i = 0; i < 48; i++)
          kernel_needed[256 * kernel + 48 * set_index + i] = 1'b1;
      if (length == 16)
        for (int i = 0; i < 16; i++)
          kernel_needed[256 * kernel + 192 + 16 * set_index + i] = 1'b1;
    end
  endfunction

  function automatic void need_kernels_of_set();
    for (int s = 0; s < strip_total; s++)
      need_kernels_of_strip(s);
  endfunction

  // Four lane writes a word, eight words a pipelined list: back-to-back transfers
  // are exercised on every load.
  task automatic write_kernel_words_body(input int words [$], input string what);
    for (int start = 0; start < words.size(); start += 8) begin
      ahb_acquire();
      ahb_list.delete();
      for (int i = start; i < start + 8 && i < words.size(); i++)
        for (int lane = 0; lane < 4; lane++)
          ahb_list.push_back(make_transfer(kernel_address(words[i], lane), 1'b1, kernel_word[words[i]][32 * lane +: 32],
                                           3'd2, lane == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1));
      ahb_run(1'b0);
      foreach (ahb_list[i])
        if (ahb_list[i].response != RESP_OKAY)
          fail($sformatf("%s: kernel write to %h answered %s", what, ahb_list[i].addr, response_name(ahb_list[i].response)));
      ahb_locked = 1'b0;
    end
    foreach (words[i])
      kernel_loaded[words[i]] = 1'b1;
  endtask

  task automatic read_back_kernels_body(input int words [$], input string what);
    int mismatches = 0;
    for (int start = 0; start < words.size(); start += 8) begin
      ahb_acquire();
      ahb_list.delete();
      for (int i = start; i < start + 8 && i < words.size(); i++)
        for (int lane = 0; lane < 4; lane++)
          ahb_list.push_back(make_transfer(kernel_address(words[i], lane), 1'b0, '0, 3'd2,
                                           lane == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1));
      ahb_run(1'b0);
      foreach (ahb_list[i]) begin
        int word = words[start + i / 4];
        logic [31:0] expected = kernel_word[word][32 * (i % 4) +: 32];
        if (ahb_list[i].response != RESP_OKAY || ahb_list[i].rdata != expected) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: kernel word %0d lane %0d read %h (%s), expected %h", what, word, i % 4,
                           ahb_list[i].rdata, response_name(ahb_list[i].response), expected));
        end
      end
      ahb_locked = 1'b0;
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d kernel lanes differ in all", what, mismatches));
  endtask

  int            kernel_job_words [$];
  string         kernel_job_what = "";
  bit            kernel_job_read = 1'b0;
  event          kernel_job_start;
  event          kernel_job_done;

  initial begin : kernel_window_server
    forever begin
      @(kernel_job_start);
      if (kernel_job_read)
        read_back_kernels_body(kernel_job_words, kernel_job_what);
      else
        write_kernel_words_body(kernel_job_words, kernel_job_what);
      ->kernel_job_done;
    end
  end

  task automatic write_kernel_words(input int words [$], input string what);
    kernel_job_words = words;
    kernel_job_what = what;
    kernel_job_read = 1'b0;
    ->kernel_job_start;
    @(kernel_job_done);
  endtask

  task automatic read_back_kernels(input int words [$], input string what);
    kernel_job_words = words;
    kernel_job_what = what;
    kernel_job_read = 1'b1;
    ->kernel_job_start;
    @(kernel_job_done);
  endtask

  task automatic load_kernels();
    int words [$];
    for (int w = 0; w < 512; w++)
      if (kernel_needed[w] && !kernel_loaded[w])
        words.push_back(w);
    write_kernel_words(words, "kernel load");
    note($sformatf("loaded %0d kernel words through the kernel window", words.size()));
  endtask

  // A sample of loaded words from every region of both memories.
  task automatic read_back_sample(input string what);
    int words [$];
    int picks [8] = '{0, 47, 48, 143, 191, 192, 207, 255};
    for (int kernel = 0; kernel < 2; kernel++)
      foreach (picks[i])
        if (kernel_loaded[256 * kernel + picks[i]])
          words.push_back(256 * kernel + picks[i]);
    read_back_kernels(words, what);
  endtask

  task automatic read_record(input logic [7:0] tag, output logic [63:0] record, output int response);
    int low_response;
    int high_response;
    ahb_read(ADDR_DECLOG + 16'(8 * tag), record[31:0], low_response);
    ahb_read(ADDR_DECLOG + 16'(8 * tag + 4), record[63:32], high_response);
    response = low_response == RESP_OKAY ? high_response : low_response;
  endtask

  function automatic int one_hot_index(logic [3:0] bits);
    case (bits)
      4'b0001: return 0;
      4'b0010: return 1;
      4'b0100: return 2;
      4'b1000: return 3;
      default: return -1;
    endcase
  endfunction

  int            record_job_launch = 0;
  bit            record_job_busy = 1'b0;
  event          record_job_start;
  event          record_job_done;

  initial begin : record_server
    forever begin
      @(record_job_start);
      check_record_body(record_job_launch);
      ->record_job_done;
    end
  end

  task automatic check_record(input int launch);
    while (record_job_busy)
      @(record_job_done);
    record_job_busy = 1'b1;
    record_job_launch = launch;
    ->record_job_start;
    @(record_job_done);
    record_job_busy = 1'b0;
  endtask

  task automatic check_record_body(input int launch);
    logic [63:0] record;
    logic [63:0] expected;
    int response;
    if (launch < 0)
      return;
    expected = cu_record(launch_cu[launch]);
    if (changed_allowed && launch_version[launch] == 1)
      expected = changed_cu_word[launch_cu[launch]][91:28];
    read_record(launch_tag[launch], record, response);
    launch_record_checked[launch] = 1'b1;
    if (response != RESP_OKAY) begin
      fail($sformatf("decision log of CU %0d answered %s", launch_tag[launch], response_name(response)));
      return;
    end
    if (record[59:0] != expected[59:0])
      fail($sformatf("decision log of CU %0d (%s CU %0d): %h, expected %h in bits 59:0",
                     launch_tag[launch], set_name, launch_cu[launch], record, expected));
    launch_slice[launch] = one_hot_index(record[63:60]);
    if (launch_slice[launch] < 0)
      fail($sformatf("decision log of CU %0d: slice field %b is not one-hot", launch_tag[launch], record[63:60]));
    else if (launch_expected_slice[launch] >= 0 && launch_slice[launch] != launch_expected_slice[launch])
      fail($sformatf("CU %0d went to slice %0d, but slice %0d was the lowest-numbered free one", launch_tag[launch],
                     launch_slice[launch], launch_expected_slice[launch]));
  endtask

  task automatic check_all_records();
    int checked = 0;
    for (int t = 0; t < 256; t++) begin
      int launch = tag_last_launch[t];
      if (launch >= 0 && launch_state[launch] == LAUNCH_DONE && !launch_record_checked[launch]) begin
        check_record(launch);
        checked++;
      end
    end
    note($sformatf("checked %0d decision records", checked));
  endtask

  task automatic check_idle_registers(input string what);
    read_expect(ADDR_STATUS, enable_on ? 32'h100 : 32'h0, {what, ": STATUS when idle"});
    read_expect(ADDR_STRIPS, strips_done_since_reset, {what, ": STRIPS"});
  endtask

  // TRAFFIC
  // Prefers a tag never used in this run, then one whose last CU has finished. Its
  // record is read first, since the new CU will overwrite it.
  task automatic take_tag(input int preferred, input bit may_read, output logic [7:0] tag);
    for (int pass = 0; pass < 2; pass++) begin
      int wanted = pass == 0 ? TAG_UNUSED : TAG_FREE;
      if (preferred >= 0 && tag_state[preferred] == wanted) begin
        tag = 8'(preferred);
        break;
      end
      for (int i = 0; i < 256; i++) begin
        int t = (tag_cursor + i) % 256;
        if (tag_state[t] == wanted) begin
          tag = 8'(t);
          tag_cursor = (t + 1) % 256;
          pass = 2;
          break;
        end
      end
      if (pass == 1) begin
        fail("no CU tag is free");
        tag = 0;
      end
    end
    if (tag_state[tag] == TAG_FREE && may_read && tag_last_launch[tag] >= 0 && !launch_record_checked[tag_last_launch[tag]])
      check_record(tag_last_launch[tag]);
  endtask

  function automatic void queue_launch_strip(int s, int launch);
    queue_strip.push_back(s);
    queue_launch.push_back(launch);
  endfunction

  task automatic send_cu(input int c, input int preferred_tag, input bit may_read, output int launch);
    logic [7:0] tag;
    take_tag(preferred_tag, may_read, tag);
    launch = new_launch(c, tag);
    for (int k = 0; k < cu_strip_count[c]; k++)
      queue_launch_strip(cu_strip_list[c][k], launch);
  endtask

  // Strips of CUs first to last - 1 in file order; with retag the CUs get fresh tags.
  task automatic send_set(input int first, input int last, input bit retag);
    int launch_of_cu [MAX_CUS];
    for (int c = first; c < last; c++)
      launch_of_cu[c] = -1;
    for (int s = 0; s < strip_total; s++) begin
      int c = strip_cu[s];
      if (c < first || c >= last)
        continue;
      if (launch_of_cu[c] < 0) begin
        logic [7:0] tag;
        take_tag(retag ? -1 : int'(cu_word[c][7:0]), 1'b1, tag);
        launch_of_cu[c] = new_launch(c, tag);
      end
      queue_launch_strip(s, launch_of_cu[c]);
    end
  endtask

  task automatic report_outstanding();
    int shown = 0;
    for (int launch = 0; launch < launch_total && shown < 4; launch++) begin
      if (launch_state[launch] == LAUNCH_ACTIVE) begin
        note($sformatf("CU %0d (%s CU %0d) outstanding: %0d recon beats missing, %0d of %0d rate beats seen",
                       launch_tag[launch], set_name, launch_cu[launch], launch_recon_left[launch],
                       launch_rate_next[launch], cu_rate_beats(launch_cu[launch])));
        shown++;
      end
    end
  endtask

  string         idle_job_what = "";
  event          idle_job_start;
  event          idle_job_done;

  initial begin : idle_server
    forever begin
      @(idle_job_start);
      wait_idle_body(idle_job_what);
      ->idle_job_done;
    end
  end

  task automatic wait_idle(input string what);
    idle_job_what = what;
    ->idle_job_start;
    @(idle_job_done);
  endtask

  task automatic wait_idle_body(input string what);
    last_progress_cycle = cycle;
    while (!sender_idle() || active_launches > 0) begin
      @(posedge clk_core);
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("%s: no beat on any port for %0d core cycles, %0d CUs unfinished", what, STALL_LIMIT, active_launches));
        report_outstanding();
        break;
      end
    end
    repeat (64) @(posedge clk_core);
  endtask

  function automatic int smallest_cu();
    int best = 0;
    for (int c = 1; c < cu_total; c++)
      if (cu_beat_count[c] < cu_beat_count[best])
        best = c;
    return best;
  endfunction

  // Enables the engine, sends one small CU, checks its outputs and record, and leaves
  // the engine disabled and idle.
  task automatic clean_cu(input string what);
    int launch;
    set_enable(1'b1);
    send_cu(smallest_cu(), -1, 1'b1, launch);
    wait_idle(what);
    set_enable(1'b0);
    if (launch_state[launch] == LAUNCH_DONE)
      check_record(launch);
    else
      fail($sformatf("%s: the clean CU did not finish", what));
  endtask

  // ORDER, LATENCY AND THROUGHPUT
  // Slices are known from the decision records. One slice never interleaves two strips
  // and puts them out in arrival order; its CUs leave rate_ one after another.
  function automatic void check_slice_order();
    int open_launch [4];
    int open_slot [4];
    int last_seq [4];
    int rate_open [4];
    int rate_seq [4];
    bit strip_reported [4];
    bit rate_reported [4];
    for (int i = 0; i < 4; i++) begin
      open_launch[i] = -1;
      open_slot[i] = -1;
      last_seq[i] = -1;
      rate_open[i] = -1;
      rate_seq[i] = -1;
      strip_reported[i] = 1'b0;
      rate_reported[i] = 1'b0;
    end
    for (int i = 0; i < recon_log_total; i++) begin
      int launch = recon_log_launch[i];
      int slot = recon_log_slot[i];
      int slice = launch_slice[launch];
      if (slice < 0 || launch_state[launch] != LAUNCH_DONE)
        continue;
      if (open_launch[slice] >= 0 && (open_launch[slice] != launch || open_slot[slice] != slot)) begin
        if (!strip_reported[slice])
          fail($sformatf("slice %0d interleaved recon_ beats of CU %0d and CU %0d", slice,
                         launch_tag[open_launch[slice]], launch_tag[launch]));
        strip_reported[slice] = 1'b1;
      end
      if (open_launch[slice] != launch || open_slot[slice] != slot) begin
        if (sent_seq[launch][slot] < last_seq[slice] && !strip_reported[slice]) begin
          fail($sformatf("slice %0d put out a strip of CU %0d before an earlier arrival", slice, launch_tag[launch]));
          strip_reported[slice] = 1'b1;
        end
        last_seq[slice] = sent_seq[launch][slot];
      end
      open_launch[slice] = recon_log_last[i] ? -1 : launch;
      open_slot[slice] = recon_log_last[i] ? -1 : slot;
    end
    for (int i = 0; i < rate_log_total; i++) begin
      int launch = rate_log_launch[i];
      int slice = launch_slice[launch];
      if (slice < 0 || launch_state[launch] != LAUNCH_DONE)
        continue;
      if (rate_open[slice] >= 0 && rate_open[slice] != launch && !rate_reported[slice]) begin
        fail($sformatf("slice %0d interleaved rate_ beats of CU %0d and CU %0d", slice, launch_tag[rate_open[slice]], launch_tag[launch]));
        rate_reported[slice] = 1'b1;
      end
      if (rate_open[slice] != launch) begin
        if (launch_first_seq[launch] < rate_seq[slice] && !rate_reported[slice]) begin
          fail($sformatf("slice %0d sent CU %0d on rate_ ahead of an earlier CU", slice, launch_tag[launch]));
          rate_reported[slice] = 1'b1;
        end
        rate_seq[slice] = launch_first_seq[launch];
      end
      rate_open[slice] = rate_log_last[i] ? -1 : launch;
    end
  endfunction

  int            latency_idle_worst = -1;
  int            latency_idle_count = 0;
  int            abort_checked = 0;
  int            abort_margin = 1000000;
  int            latency_loaded_worst = -1;
  string         latency_worst_text = "";
  string         latency_loaded_text = "";

  // The plan's worst case of 175 cycles is ingress 5, both kernels 96, decision drain
  // 12, inverse 48, inverse drain and output beat 8, and bus back 6. A strip of index 0
  // runs no inverse, and each kernel stops at its aborting output, whose outcome the
  // sequencer sees 12 cycles after the word issued. The decision drain and the 5 cycles
  // between 175 and the 180-cycle bound are kept. Only 48-entry strips are held to it,
  // since an early abort of a 16-entry pass saves too little to tell it from a full one.
  localparam int OUTCOME_CYCLES = 12;

  function automatic int abort_latency_bound(int s);
    int kernels = 3 * (strip_abort(s, 0) + 1) + OUTCOME_CYCLES + 3 * (strip_abort(s, 1) + 1) + OUTCOME_CYCLES;
    return 5 + kernels + 12 + 8 + 6 + (LATENCY_BOUND - 175);
  endfunction

  // Exact latency on an idle engine, from the plan's table, with P words a forward
  // pass: the fixed path (13 cycles for slices 0 and 2, 15 for slices 1 and 3), 2P
  // for both kernels, the decision drain and P for the inverse when kernel 1 wins
  // after kernel 2 ran to its end. The drain is left out when kernel 2 wins, since
  // its inverse runs on speculation and outlasts it. Other outcomes and 4x4 strips
  // get -1.
  function automatic int idle_latency(int s, int slice);
    bit square = strip_width(s) == strip_height(s);
    int outputs = square && (strip_width(s) == 4 || strip_width(s) == 8) ? 8 : 16;
    int passes = lf_length(s) == 48 ? 3 * outputs : outputs;
    int fixed = slice % 2 == 1 ? 15 : 13;
    bit kernel_one = strip_word[s][49:48] == 2'd1 && strip_abort(s, 0) < 0 && strip_abort(s, 1) < 0;
    bit kernel_two = strip_word[s][49:48] == 2'd2 && strip_word[s][50];
    if (lf_length(s) == 0 || (square && strip_width(s) == 4))
      return -1;
    if (kernel_one)
      return fixed + 2 * passes + OUTCOME_CYCLES + passes;
    if (kernel_two)
      return fixed + 3 * passes;
    return -1;
  endfunction

  // A strip counts as arriving at an idle slice when every earlier strip of its slice
  // had put out its last recon_ beat before this strip's first beat was taken.
  function automatic void measure_latency(bit shapes_needed);
    longint busy_until [4];
    bit shape_seen [6][6];
    bit shape_idle [6][6];
    latency_idle_worst = -1;
    latency_idle_count = 0;
    latency_loaded_worst = -1;
    abort_checked = 0;
    abort_margin = 1000000;
    for (int i = 0; i < 4; i++)
      busy_until[i] = -1;
    for (int w = 0; w < 6; w++)
      for (int h = 0; h < 6; h++) begin
        shape_seen[w][h] = 1'b0;
        shape_idle[w][h] = 1'b0;
      end
    for (int i = 0; i < accepted_total && i < MAX_ACCEPTED; i++) begin
      int launch = accepted_launch[i];
      int slot = accepted_slot[i];
      int slice = launch_slice[launch];
      int s = cu_slot_strip[launch_cu[launch]][slot];
      longint latency;
      bit idle;
      if (slice < 0 || launch_state[launch] != LAUNCH_DONE)
        continue;
      latency = sent_recon_valid[launch][slot] - sent_accept_last[launch][slot];
      idle = busy_until[slice] < sent_accept_first[launch][slot];
      shape_seen[strip_word[s][14:12]][strip_word[s][17:15]] = 1'b1;
      if (latency > latency_loaded_worst) begin
        latency_loaded_worst = int'(latency);
        latency_loaded_text = $sformatf("%0dx%0d strip %0d of split %0d of CU %0d on slice %0d", strip_width(s),
                                        strip_height(s), strip_index(s), strip_split(s), launch_tag[launch], slice);
      end
      if (idle && lf_length(s) == 48 && strip_word[s][49:48] == 2'd0 && strip_abort(s, 0) >= 0
          && strip_abort(s, 1) >= 0) begin
        int bound = abort_latency_bound(s);
        abort_checked++;
        if (bound - int'(latency) < abort_margin)
          abort_margin = bound - int'(latency);
        if (latency > bound)
          fail($sformatf("%0dx%0d strip of CU %0d, kernels aborting at outputs %0d and %0d: latency %0d above %0d",
                         strip_width(s), strip_height(s), launch_tag[launch], strip_abort(s, 0), strip_abort(s, 1),
                         latency, bound));
      end
      if (idle) begin
        latency_idle_count++;
        shape_idle[strip_word[s][14:12]][strip_word[s][17:15]] = 1'b1;
        if (latency > latency_idle_worst) begin
          latency_idle_worst = int'(latency);
          latency_worst_text = $sformatf("%0dx%0d strip, mode %0d, LFNST index %0d, %s", strip_width(s), strip_height(s),
                                         strip_mode(s), strip_word[s][49:48],
                                         strip_word[s][50] ? "both kernels to the end" : "with an abort or no search");
        end
      end
      if (sent_recon_last[launch][slot] > busy_until[slice])
        busy_until[slice] = sent_recon_last[launch][slot];
    end
    if (shapes_needed)
      for (int w = 0; w < 6; w++)
        for (int h = 0; h < 6; h++)
          if (shape_seen[w][h] && !shape_idle[w][h])
            fail($sformatf("latency: no %0dx%0d strip arrived at an idle slice", 1 << w, 1 << h));
  endfunction

  // Steady state leaves out the strips that complete while the slices fill and the
  // ones that complete while they drain: two strips a slice at each end.
  task automatic report_throughput();
    int skip = 8;
    int counted;
    longint start_cycle;
    longint end_cycle;
    real per_kcycle;
    if (strips_done_total < 4 * skip || strips_done_total > MAX_ACCEPTED) begin
      fail($sformatf("throughput: %0d strips are too few to measure", strips_done_total));
      return;
    end
    start_cycle = strip_done_cycle[skip - 1];
    end_cycle = strip_done_cycle[strips_done_total - skip - 1];
    counted = strips_done_total - 2 * skip;
    per_kcycle = 1000.0 * counted / real'(end_cycle - start_cycle);
    note($sformatf("steady state: %0d strips in %0d core cycles (cycles %0d to %0d)", counted, end_cycle - start_cycle,
                   start_cycle, end_cycle));
    $display("FIGURE strips_per_kcycle %0.3f", per_kcycle);
    if (per_kcycle < THROUGHPUT_BOUND)
      fail($sformatf("throughput %0.3f strips per 1000 cycles is below %0.2f", per_kcycle, THROUGHPUT_BOUND));
  endtask

  task automatic check_loaded_latency();
    if (latency_loaded_worst < 0)
      fail("latency: no strip with a known slice was measured");
    else if (latency_loaded_worst > LOADED_LATENCY_BOUND)
      fail($sformatf("loaded latency %0d cycles is above the bound of %0d (%s)", latency_loaded_worst,
                     LOADED_LATENCY_BOUND, latency_loaded_text));
    note($sformatf("loaded latency %0d core cycles, bound %0d", latency_loaded_worst, LOADED_LATENCY_BOUND));
  endtask

  // RESETS
  bit            core_drop_done = 1'b0;

  // Until the release, the rise time stands at the far future, so that every access
  // in between counts as overlapping the reset.
  task automatic core_reset_down();
    rst_core_n = 1'b0;
    core_fall_ns = $realtime;
    core_rise_ns = 1.0e18;
    core_drop_done = 1'b0;
    if (!sender_through_reset)
      driver_flush = 1'b1;
    enable_on = 1'b0;
    enable_change_cycle = cycle;
    fork
      begin
        repeat (4) @(posedge clk_core);
        if (sender_through_reset)
          driver_flush = 1'b1;
        drop_in_flight();
        core_drop_done = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset_up();
    rst_core_n = 1'b1;
    core_rise_ns = $realtime;
  endtask

  task automatic pulse_core_reset(input real hold_ns);
    core_reset_down();
    #(hold_ns);
    core_reset_up();
  endtask

  // rst_fabric_n changes just after a rising edge of clk_fabric, as HRESETn does. Called
  // just after a rising edge; returns just after the releasing one.
  task automatic fabric_reset_now(input int cycles);
    rst_fabric_n = 1'b0;
    repeat (cycles) fabric_edge();
    rst_fabric_n = 1'b1;
    fabric_rise_ns = $realtime;
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    fabric_edge();
    fabric_reset_now(cycles);
  endtask

  // Core-domain accesses around a core reset. The fabric side learns of the reset
  // through a synchronizer, three edges, and a registered response adds one more. So an
  // access that completes within four fabric edges of the fall, or starts within three
  // of the rise, may answer either way. Otherwise it answers ERROR if it overlapped the
  // reset and OKAY if it came after.
  function automatic void check_core_access(real start_ns, real end_ns, int response, string what);
    real window = 3.0 * fabric_period_ns;
    if (response == RESP_ABORTED)
      return;
    if (end_ns > core_fall_ns + window + fabric_period_ns && start_ns <= core_rise_ns) begin
      if (response != RESP_ERROR)
        fail($sformatf("%s: access from %0.3f to %0.3f ns overlaps the core reset (%0.3f to %0.3f ns) but answered %s",
                       what, start_ns, end_ns, core_fall_ns, core_rise_ns, response_name(response)));
    end else if (start_ns > core_rise_ns + window) begin
      if (response != RESP_OKAY)
        fail($sformatf("%s: access started %0.3f ns after the core reset ended but answered %s",
                       what, start_ns - core_rise_ns, response_name(response)));
    end
  endfunction

  // Reads a core register until an access started clear of the reset window completes.
  task automatic read_after_core_reset(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ahb_read(addr, data, response);
      check_core_access(last_start_ns, last_end_ns, response, what);
      if (response == RESP_OKAY) begin
        if (data != expected)
          fail($sformatf("%s: read %h, expected %h", what, data, expected));
        return;
      end
    end
    fail($sformatf("%s: no OKAY answer after the core reset", what));
  endtask

  // Both resets from time zero for exactly the minimum length, with the clocks running.
  task automatic power_on();
    core_fall_ns = 0.0;
    fork
      begin
        #(RESET_NS + 0.013);
        core_reset_up();
      end
      begin
        repeat (RESET_FABRIC_CYCLES) fabric_edge();
        rst_fabric_n = 1'b1;
        fabric_rise_ns = $realtime;
      end
    join
    repeat (4) @(posedge clk_core);
    checks_on = 1'b1;
    read_expect(ADDR_ID, ID_VALUE, "ID after power-on");
    read_after_core_reset(ADDR_CTRL, 32'h0, "CTRL after power-on");
  endtask

  // A core-domain access in the first fabric cycle after a reset, then the state that
  // a core reset leaves. With at_edge the caller is just after a rising edge.
  task automatic first_accesses_after_reset(input string what, input bit at_edge);
    logic [31:0] data;
    int response;
    ahb_single(ADDR_CTRL, 1'b0, '0, 3'd2, at_edge, data, response);
    check_core_access(last_start_ns, last_end_ns, response, {what, ": CTRL read in the first cycle"});
    if (response == RESP_OKAY && data != 32'h0)
      fail($sformatf("%s: CTRL reads %h after the core reset", what, data));
    read_expect(ADDR_ID, ID_VALUE, {what, ": ID after the reset"});
    read_after_core_reset(ADDR_CTRL, 32'h0, {what, ": CTRL.enable after the core reset"});
  endtask

  // Called just after the releasing edge of a fabric reset.
  task automatic first_accesses_after_fabric_reset(input string what, input logic [31:0] ctrl);
    logic [31:0] data;
    int response;
    ahb_single(ADDR_ID, 1'b0, '0, 3'd2, 1'b1, data, response);
    if (response != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("%s: ID read in the first cycle gave %h (%s)", what, data, response_name(response)));
    for (int attempt = 0; attempt < 8; attempt++) begin
      ahb_read(ADDR_CTRL, data, response);
      if (response == RESP_OKAY) begin
        if (data != ctrl)
          fail($sformatf("%s: CTRL reads %h, expected %h", what, data, ctrl));
        return;
      end
      if (last_start_ns > fabric_rise_ns + 3.0 * fabric_period_ns) begin
        fail($sformatf("%s: CTRL read %0.3f ns after the fabric reset answered %s", what, last_start_ns - fabric_rise_ns,
                       response_name(response)));
        return;
      end
    end
  endtask

  // A core reset (and with with_fabric a fabric reset up to two cycles later) placed
  // inside a status read while strips are in flight. A small CU is offered on coef_
  // from the first cycle after the release and must wait for CTRL.enable.
  task automatic reset_in_traffic(input string what, input bit with_fabric);
    logic [31:0] data;
    int response;
    int clean_launch;
    int clean_slot;
    int fabric_delay = random_between(0, 2);
    real fall_offset = 0.1 + 0.01 * random_between(0, 230);

    fork
      begin
        ahb_read(ADDR_STATUS, data, response);
        if (!with_fabric && response == RESP_ABORTED)
          fail($sformatf("%s: the status read pending at the fall never completed", what));
        check_core_access(last_start_ns, last_end_ns, response, {what, ": status read pending at the fall"});
      end
      begin
        wait (ahb_data_phase);
        #(fall_offset);
        if (!ahb_data_phase)
          fail($sformatf("%s: the status read finished before the reset could be placed inside it", what));
        fork
          pulse_core_reset(RESET_NS);
          if (with_fabric) begin
            repeat (fabric_delay) fabric_edge();
            pulse_fabric_reset(RESET_FABRIC_CYCLES);
          end
        join_none
      end
    join

    // during the reset
    wait (core_drop_done);
    if (!with_fabric) begin
      #(3.0 * fabric_period_ns);
      ahb_read(ADDR_STATUS, data, response);
      check_core_access(last_start_ns, last_end_ns, response, {what, ": status read during the reset"});
      read_expect(ADDR_ID, ID_VALUE, {what, ": ID during the core reset"});
    end
    send_cu(smallest_cu(), -1, 1'b0, clean_launch);
    clean_slot = strip_slot(cu_strip_list[launch_cu[clean_launch]][0]);

    wait (rst_core_n && rst_fabric_n);
    first_accesses_after_reset(what, with_fabric && fabric_rise_ns >= core_rise_ns);
    if (sent_accept_first[clean_launch][clean_slot] >= 0)
      fail($sformatf("%s: coef_ took a beat before CTRL.enable was set", what));
    read_expect(ADDR_STRIPS, 32'h0, {what, ": STRIPS after the core reset"});
    read_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after the core reset"});
    set_enable(1'b1);
    wait_idle({what, ": clean CU after the reset"});
    set_enable(1'b0);
    check_record(clean_launch);
  endtask

  task automatic wait_strips(input int count);
    last_progress_cycle = cycle;
    while (strips_done_total < count && cycle - last_progress_cycle < STALL_LIMIT)
      @(posedge clk_core);
    if (strips_done_total < count)
      fail($sformatf("only %0d strips came out, %0d were awaited", strips_done_total, count));
  endtask

  task automatic wait_sender(input string what);
    last_progress_cycle = cycle;
    while (!sender_idle() && cycle - last_progress_cycle < STALL_LIMIT)
      @(posedge clk_core);
    if (!sender_idle())
      fail($sformatf("%s: coef_ took no beat for %0d cycles", what, STALL_LIMIT));
  endtask

  function automatic int first_loaded_word();
    for (int w = 0; w < 512; w++)
      if (kernel_loaded[w])
        return w;
    return 0;
  endfunction

  // TESTS
  task automatic start_run(input string name, input bit all_words);
    load_set(name);
    for (int w = 0; w < 512; w++)
      kernel_needed[w] = all_words;
    if (!all_words)
      need_kernels_of_set();
    power_on();
    load_kernels();
  endtask

  // A second case set in the same run, once every CU of the first is out and its
  // record checked. Launch and tag tables start again, and STRIPS keeps counting.
  task automatic switch_set(input string name);
    bit missing = 1'b0;
    if (active_launches != 0 || !sender_idle())
      fail($sformatf("case set %s: loaded while %0d CUs of %s are unfinished", name, active_launches, set_name));
    load_set(name);
    launch_total = 0;
    accepted_total = 0;
    recon_log_total = 0;
    rate_log_total = 0;
    tag_cursor = 0;
    for (int t = 0; t < 256; t++) begin
      tag_launch[t] = -1;
      tag_last_launch[t] = -1;
      tag_state[t] = TAG_UNUSED;
    end

    need_kernels_of_set();
    for (int w = 0; w < 512; w++)
      missing |= kernel_needed[w] && !kernel_loaded[w];
    if (missing) begin
      set_enable(1'b0);
      load_kernels();
      set_enable(1'b1);
    end
  endtask

  string         finish_job_what = "";
  event          finish_job_start;
  event          finish_job_done;

  initial begin : finish_server
    forever begin
      @(finish_job_start);
      wait_idle(finish_job_what);
      check_all_records();
      check_slice_order();
      ->finish_job_done;
    end
  end

  task automatic finish_traffic(input string what);
    finish_job_what = what;
    ->finish_job_start;
    @(finish_job_done);
  endtask

  task automatic test_workload();
    watchdog_ns = 150000.0;
    set_enable(1'b1);
    send_set(0, cu_total, 1'b0);
    finish_traffic("workload");
    check_idle_registers("workload");
    report_throughput();
    measure_latency(1'b0);
    check_loaded_latency();
  endtask

  // Every open CU keeps one strip in flight: its next strip is offered once the previous
  // one has left recon_, and a CU opens only when every strip of the closed CUs is out,
  // so the slice that takes it is idle.
  task automatic pace_strips(input int first, input int last, input string what);
    int open_launch [4];
    int open_next [4];
    int open_count = 0;
    int next_cu = first;
    for (int i = 0; i < 4; i++)
      open_launch[i] = -1;
    last_progress_cycle = cycle;
    while (next_cu < last || open_count > 0) begin
      bit closed_done = 1'b1;
      for (int launch = 0; launch < launch_total; launch++) begin
        bit open = 1'b0;
        for (int i = 0; i < 4; i++)
          open |= open_launch[i] == launch;
        if (!open && launch_state[launch] == LAUNCH_ACTIVE && launch_recon_left[launch] > 0)
          closed_done = 1'b0;
      end
      for (int i = 0; i < 4 && next_cu < last && closed_done; i++) begin
        if (open_launch[i] < 0) begin
          logic [7:0] tag;
          take_tag(int'(cu_word[next_cu][7:0]), 1'b1, tag);
          open_launch[i] = new_launch(next_cu, tag);
          open_next[i] = 0;
          open_count++;
          next_cu++;
        end
      end
      for (int i = 0; i < 4; i++) begin
        int launch = open_launch[i];
        if (launch >= 0 && sender_idle()) begin
          int c = launch_cu[launch];
          bit ready = 1'b1;
          if (open_next[i] > 0)
            ready = sent_recon_last[launch][strip_slot(cu_strip_list[c][open_next[i] - 1])] >= 0;
          if (ready) begin
            queue_launch_strip(cu_strip_list[c][open_next[i]], launch);
            open_next[i]++;
            if (open_next[i] == cu_strip_count[c]) begin
              open_launch[i] = -1;
              open_count--;
            end
          end
        end
      end
      @(posedge clk_core);
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("%s: no progress while pacing strips", what));
        report_outstanding();
        break;
      end
    end
    finish_traffic(what);
  endtask

  task automatic test_latency();
    watchdog_ns = 250000.0;
    set_enable(1'b1);
    pace_strips(0, cu_total, "latency, one strip a slice");
    measure_latency(1'b1);
    if (latency_idle_worst < 0) begin
      fail("latency: no strip arrived at an idle slice");
    end else begin
      note($sformatf("latency measured on %0d strips at idle slices, worst %0d cycles on a %s", latency_idle_count,
                     latency_idle_worst, latency_worst_text));
      $display("FIGURE latency_cycles %0d", latency_idle_worst);
      if (latency_idle_worst > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles is above the bound of %0d", latency_idle_worst, LATENCY_BOUND));
    end

    send_set(0, cu_total / 3, 1'b1);
    finish_traffic("latency, back to back");
    measure_latency(1'b0);
    check_loaded_latency();
    check_idle_registers("latency");
  endtask

  // Strips whose kernels abort early, each at an idle slice, then four CUs whose split
  // totals reach bit 37, one on each slice. Both sinks stall during the four, so that
  // every return buffer fills with their saturated values. The late cost0 strips of
  // the budget test follow on their own case set.
  task automatic test_aborts();
    int copies [4];
    int c = cu_total - 1;
    watchdog_ns = 150000.0;
    set_enable(1'b1);
    pace_strips(0, cu_total - 1, "aborts, one strip a slice");
    measure_latency(1'b0);
    if (abort_checked == 0)
      fail("aborts: no early-abort strip arrived at an idle slice");
    note($sformatf("aborts: %0d strips at idle slices within their bound, least margin %0d cycles", abort_checked,
                   abort_margin));

    for (int copy = 0; copy < 4; copy++) begin
      logic [7:0] tag;
      take_tag(-1, 1'b1, tag);
      copies[copy] = new_launch(c, tag);
    end
    for (int k = 0; k < cu_strip_count[c]; k++)
      for (int copy = 0; copy < 4; copy++)
        queue_launch_strip(cu_strip_list[c][k], copies[copy]);
    recon_ready_percent = 20;
    rate_ready_percent = 30;
    finish_traffic("aborts, largest totals");
    recon_ready_percent = 100;
    rate_ready_percent = 100;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < i; j++)
        if (launch_slice[copies[i]] == launch_slice[copies[j]])
          fail("four CUs sent together did not take four slices");
    check_idle_registers("aborts");

    switch_set("late_cost");
    late_cost_strips();
  endtask

  task automatic test_set(input string name);
    watchdog_ns = 250000.0;
    set_enable(1'b1);
    send_set(0, cu_total, 1'b0);
    finish_traffic(name);
    check_idle_registers(name);
  endtask

  task automatic test_review();
    int launch;
    int c = 0;
    int copies [4];
    bit distinct = 1'b1;
    test_set("review");

    // a strip for a busy slot waits at coef_: strips of one split back to back
    for (int i = 0; i < cu_total; i++)
      if (cu_slot_strip[i][1] >= 0) begin
        c = i;
        break;
      end
    coef_wait_cycles = 0;
    send_cu(c, -1, 1'b1, launch);
    wait_idle("review, busy slot");
    note($sformatf("busy slot: the strips of CU %0d waited %0d cycles at coef_ in all", launch_tag[launch], coef_wait_cycles));

    // four CUs finishing together, rate_ready low across their CU boundaries
    c = smallest_cu();
    rate_force_low = 1'b1;
    for (int copy = 0; copy < 4; copy++) begin
      logic [7:0] tag;
      take_tag(-1, 1'b1, tag);
      copies[copy] = new_launch(c, tag);
    end
    for (int k = 0; k < cu_strip_count[c]; k++)
      for (int copy = 0; copy < 4; copy++)
        queue_launch_strip(cu_strip_list[c][k], copies[copy]);
    last_progress_cycle = cycle;
    while (launch_recon_left[copies[0]] + launch_recon_left[copies[1]] + launch_recon_left[copies[2]]
           + launch_recon_left[copies[3]] > 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(posedge clk_core);
    repeat (300) @(posedge clk_core);
    rate_watch_total = 0;
    rate_watch_on = 1'b1;
    rate_force_low = 1'b0;
    wait_idle("review, four CUs together");
    rate_watch_on = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!rate_watch_first[i])
        distinct = 1'b0;
      for (int j = 0; j < i; j++)
        if (rate_watch_tag[i] == rate_watch_tag[j])
          distinct = 1'b0;
    end
    if (rate_watch_total < 4 || !distinct)
      fail("four CUs finishing together: the first four rate_ beats were not the headers of four CUs");
    for (int copy = 0; copy < 4; copy++)
      check_record(copies[copy]);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < i; j++)
        if (launch_slice[copies[i]] == launch_slice[copies[j]])
          fail("four CUs sent together did not take four slices");
    check_slice_order();

    // deferred discard behind a drain, on its own case set
    switch_set("deferred_discard");
    deferred_discard_rounds();
  endtask

  task automatic test_stalls();
    watchdog_ns = 150000.0;
    set_enable(1'b1);
    coef_gap_percent = 25;
    recon_ready_percent = 70;
    rate_ready_percent = 60;
    rate_hold_count = 3;
    send_set(0, cu_total, 1'b0);
    finish_traffic("stalls");
    if (rate_hold_count != 0)
      fail("stalls: rate_ready was not held low across a CU boundary");
    check_idle_registers("stalls");
  endtask

  // Both CUs take slice 0, and rate_ready stays low until the second CU's first two
  // strips have been in for 400 cycles. Its first level words then wait on the first
  // CU's undrained ones while the column array goes on to the next strip.
  localparam int DRAIN_HOLD = 400;

  task automatic test_drain();
    int taken = cu_strip_count[0] + 2;
    watchdog_ns = 60000.0;
    set_enable(1'b1);
    rate_force_low = 1'b1;
    send_set(0, cu_total, 1'b0);
    last_progress_cycle = cycle;
    while (accepted_total < taken && cycle - last_progress_cycle < STALL_LIMIT)
      @(posedge clk_core);
    repeat (DRAIN_HOLD) @(posedge clk_core);
    rate_force_low = 1'b0;
    finish_traffic("held drain");
    if (launch_slice[0] != 0 || launch_slice[1] != 0)
      fail("held drain: the two CUs did not both take slice 0");
    check_idle_registers("held drain");
  endtask

  // One strip at a time on an otherwise idle engine: the next strip is offered once
  // every strip sent has left recon_ and no finished CU is still draining on rate_.
  localparam int IDLE_GAP = 16;

  function automatic bit engine_quiet();
    if (!sender_idle())
      return 1'b0;
    for (int launch = 0; launch < launch_total; launch++)
      if (launch_state[launch] == LAUNCH_ACTIVE && launch_recon_left[launch] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic send_one_at_a_time();
    int launch_of_cu [MAX_CUS];
    for (int c = 0; c < cu_total; c++)
      launch_of_cu[c] = -1;

    for (int s = 0; s < strip_total; s++) begin
      int c = strip_cu[s];
      int launch;
      if (launch_of_cu[c] < 0) begin
        logic [7:0] tag;
        take_tag(int'(cu_word[c][7:0]), 1'b1, tag);
        launch_of_cu[c] = new_launch(c, tag);
      end
      launch = launch_of_cu[c];
      queue_launch_strip(s, launch);
      last_progress_cycle = cycle;
      while (!(sent_recon_last[launch][strip_slot(s)] >= 0 && engine_quiet()) && cycle - last_progress_cycle < STALL_LIMIT)
        @(posedge clk_core);
      repeat (IDLE_GAP) @(posedge clk_core);
    end
  endtask

  task automatic test_idle();
    int checked = 0;
    int missed = 0;
    int unchecked = 0;
    watchdog_ns = 100000.0;
    set_enable(1'b1);
    send_one_at_a_time();
    finish_traffic("idle");

    for (int i = 0; i < accepted_total && i < MAX_ACCEPTED; i++) begin
      int launch = accepted_launch[i];
      int slot = accepted_slot[i];
      int s = cu_slot_strip[launch_cu[launch]][slot];
      int expected = idle_latency(s, launch_slice[launch]);
      longint latency = sent_recon_valid[launch][slot] - sent_accept_last[launch][slot];
      if (launch_state[launch] != LAUNCH_DONE || expected < 0) begin
        unchecked++;
        continue;
      end
      checked++;
      if (latency != expected) begin
        missed++;
        fail($sformatf("idle latency: %0dx%0d strip of CU %0d on slice %0d, LFNST index %0d: %0d cycles, the plan gives %0d",
                       strip_width(s), strip_height(s), launch_tag[launch], launch_slice[launch], strip_word[s][49:48],
                       latency, expected));
      end
    end
    note($sformatf("idle latency: %0d strips checked, %0d off their figure, %0d without a figure", checked, missed,
                   unchecked));
    if (checked == 0)
      fail("idle latency: no strip had a figure");
    check_idle_registers("idle");
  endtask

  // The tag is reused only if its previous CU has finished.
  task automatic send_under_tag(input int c, input logic [7:0] tag, output int launch);
    launch = -1;
    if (tag_state[tag] == TAG_ACTIVE || tag_state[tag] == TAG_DROPPED) begin
      fail($sformatf("decision log test: CU %0d never finished, so its tag cannot be reused", tag));
      return;
    end
    launch = new_launch(c, tag);
    for (int k = 0; k < cu_strip_count[c]; k++)
      queue_launch_strip(cu_strip_list[c][k], launch);
    wait_idle("ahb, decision log");
  endtask

  task automatic expect_high_word(input logic [7:0] tag, input int c, input string what);
    logic [31:0] high;
    int response;
    ahb_read(ADDR_DECLOG + 16'(8 * tag + 4), high, response);
    if (response != RESP_OKAY || high[27:0] != cu_record(c)[59:32])
      fail($sformatf("%s: DECLOG high word %h (%s), expected %h in bits 27:0", what, high, response_name(response),
                     cu_record(c)[59:32]));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int response;
    int launch;
    int words [$];
    int pick [4];
    int found = 0;
    logic [7:0] tag;
    logic [63:0] record;
    watchdog_ns = 200000.0;

    // register map after reset
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    read_expect(ADDR_STRIPS, 32'h0, "STRIPS after reset");
    enable_pending = 1'b1;
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, "CTRL write of all ones");
    enable_pending = 1'b0;
    enable_on = 1'b1;
    read_expect(ADDR_CTRL, 32'h1, "CTRL other bits read 0");
    repeat (8) @(posedge clk_core);
    read_expect(ADDR_STATUS, 32'h100, "STATUS enabled and idle");
    set_enable(1'b0);
    read_expect(ADDR_CTRL, 32'h0, "CTRL after clear");

    // refused accesses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(ADDR_ID, 1'b0, 3'(size), "wrong size");
        expect_error(ADDR_CTRL, 1'b1, 3'(size), "wrong size");
        expect_error(kernel_address(5, 1), 1'b0, 3'(size), "wrong size");
      end
    expect_error(16'h0002, 1'b0, 3'd2, "unaligned");
    expect_error(16'h0005, 1'b1, 3'd2, "unaligned");
    expect_error(16'h1003, 1'b0, 3'd2, "unaligned");
    expect_error(16'h2001, 1'b1, 3'd2, "unaligned");
    expect_error(16'h0010, 1'b0, 3'd2, "unmapped");
    expect_error(16'h0010, 1'b1, 3'd2, "unmapped");
    expect_error(16'h0FFC, 1'b0, 3'd2, "unmapped");
    expect_error(16'h0800, 1'b0, 3'd2, "unmapped");
    expect_error(16'h1800, 1'b0, 3'd2, "unmapped");
    expect_error(16'h1FFC, 1'b1, 3'd2, "unmapped");
    expect_error(16'h4000, 1'b0, 3'd2, "unmapped");
    expect_error(16'h8000, 1'b1, 3'd2, "unmapped");
    expect_error(16'hFFFC, 1'b0, 3'd2, "unmapped");
    expect_error(ADDR_ID, 1'b1, 3'd2, "write to ID");
    expect_error(ADDR_STATUS, 1'b1, 3'd2, "write to STATUS");
    expect_error(ADDR_STRIPS, 1'b1, 3'd2, "write to STRIPS");
    expect_error(ADDR_DECLOG, 1'b1, 3'd2, "write to DECLOG");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after refused writes");

    // a write with HREADY low (another slave's data phase), one with HSEL low and an IDLE
    ahb_acquire();
    fabric_edge();
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    other_slave_wait = 1'b1;
    fabric_edge();
    ahb_hwdata = 32'h1;
    drive_bus_idle();
    other_slave_wait = 1'b0;
    ahb_list.delete();
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd2, HTRANS_NONSEQ, 1'b0));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd2, HTRANS_IDLE, 1'b1));
    ahb_run(1'b0);
    ahb_locked = 1'b0;
    read_expect(ADDR_CTRL, 32'h0, "CTRL after writes that are not transfers");

    // BUSY and IDLE inside a burst, then back-to-back transfers
    enable_pending = 1'b1;
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(make_transfer(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b0, '0, 3'd2, HTRANS_BUSY, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b0, '0, 3'd2, HTRANS_SEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_STATUS, 1'b0, '0, 3'd2, HTRANS_IDLE, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b1, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_CTRL, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(16'h0010, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_list.push_back(make_transfer(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1));
    ahb_run(1'b0);
    ahb_locked = 1'b0;
    enable_pending = 1'b0;
    enable_on = 1'b0;
    enable_change_cycle = cycle;
    begin
      logic [31:0] expected [11] = '{ID_VALUE, 0, 0, 0, 0, 1, 0, 0, ID_VALUE, 0, ID_VALUE};
      int expected_response [11] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};
      bit is_read [11] = '{1, 0, 1, 0, 0, 1, 0, 1, 1, 0, 1};
      foreach (expected[i])
        if (ahb_list[i].response != expected_response[i] || (is_read[i] && ahb_list[i].rdata != expected[i]))
          fail($sformatf("back-to-back transfer %0d at %h: %s with %h, expected %s with %h", i, ahb_list[i].addr,
                         response_name(ahb_list[i].response), ahb_list[i].rdata,
                         response_name(expected_response[i]), expected[i]));
    end

    // kernel memory through the window, refused while enabled
    for (int w = 0; w < 512; w++)
      words.push_back(w);
    read_back_kernels(words, "kernel readback after load");
    set_enable(1'b1);
    expect_error(kernel_address(300, 3), 1'b1, 3'd2, "kernel write while enabled");
    expect_error(kernel_address(300, 0), 1'b0, 3'd2, "kernel read while enabled");
    set_enable(1'b0);
    read_back_kernels('{300}, "kernel word after a write refused while enabled");

    // refused while busy; clearing enable does not stop strips already taken
    begin
      int big = 0;
      for (int i = 1; i < cu_total; i++)
        if (cu_beat_count[i] > cu_beat_count[big])
          big = i;
      set_enable(1'b1);
      send_cu(big, -1, 1'b1, launch);
      wait_sender("ahb, busy CU");
      set_enable(1'b0);
      ahb_read(ADDR_STATUS, data, response);
      if (response != RESP_OKAY || data[0] != 1'b1 || data[7:4] == 4'b0 || data[8] != 1'b0)
        fail($sformatf("STATUS while a CU runs with enable clear: %h (%s)", data, response_name(response)));
      expect_error(kernel_address(301, 3), 1'b1, 3'd2, "kernel write while busy");
      wait_idle("ahb, busy CU");
      check_idle_registers("ahb after the busy CU");
      read_back_kernels('{301}, "kernel word after a write refused while busy");
    end

    // decision log: a low-word read keeps the high half for the next high-word read
    for (int c = 0; c < cu_total && found < 4; c++)
      if (found == 0 || cu_record(c)[58:48] != cu_record(pick[found - 1])[58:48]) begin
        pick[found] = c;
        found++;
      end
    if (found < 4) begin
      fail("the review set has too few CUs with different records for the decision log test");
    end else begin
      take_tag(-1, 1'b1, tag);
      set_enable(1'b1);
      send_under_tag(pick[0], tag, launch);
      check_record(launch);

      ahb_read(ADDR_DECLOG + 16'(8 * tag), data, response);
      send_under_tag(pick[1], tag, launch);
      expect_high_word(tag, pick[0], "high word after its low word, across a rewrite");
      expect_high_word(tag, pick[1], "high word read twice");
      check_record(launch);

      ahb_read(ADDR_DECLOG + 16'(8 * tag), data, response);
      send_under_tag(pick[2], tag, launch);
      ahb_read(ADDR_DECLOG + 16'(8 * (tag ^ 8'h01)), data, response);
      expect_high_word(tag, pick[2], "high word after another entry's low word");
      check_record(launch);

      ahb_read(ADDR_DECLOG + 16'(8 * tag), data, response);
      send_under_tag(pick[3], tag, launch);
      ahb_read(ADDR_STATUS, data, response);
      expect_high_word(tag, pick[2], "high word with a register read after its low word");
      check_record(launch);

      // every pair read while the record is rewritten is one whole record
      if (tag_state[tag] == TAG_FREE) begin
        launch = new_launch(pick[0], tag);
        for (int k = 0; k < cu_strip_count[pick[0]]; k++)
          queue_launch_strip(cu_strip_list[pick[0]][k], launch);
      end
      last_progress_cycle = cycle;
      while (launch >= 0 && launch_state[launch] == LAUNCH_ACTIVE && cycle - last_progress_cycle < STALL_LIMIT) begin
        read_record(tag, record, response);
        if (response != RESP_OKAY || (record[59:0] != cu_record(pick[3])[59:0] && record[59:0] != cu_record(pick[0])[59:0]))
          fail($sformatf("DECLOG pair read during a rewrite gave %h (%s)", record, response_name(response)));
      end
      wait_idle("ahb, decision log rewrite");
      set_enable(1'b0);
      if (launch >= 0 && launch_state[launch] == LAUNCH_DONE)
        check_record(launch);
    end
    finish_traffic("ahb");
    check_idle_registers("ahb");
  endtask

  task automatic test_reset_core();
    int duration;
    int sweep_word;
    int first_count = random_between(8, 16);
    logic [31:0] data;
    int response;
    watchdog_ns = 150000.0;
    sweep_word = first_loaded_word();

    set_enable(1'b1);
    send_set(0, first_count, 1'b0);
    wait_strips(random_between(6, 14));
    repeat (random_between(0, 40)) @(posedge clk_core);
    reset_in_traffic("core reset in traffic", 1'b0);
    check_all_records();
    read_back_sample("kernels after the core reset");

    // the reset start swept over every cycle of a kernel read through the handshake
    ahb_read(kernel_address(sweep_word, 2), data, response);
    duration = int'((last_end_ns - last_start_ns) / fabric_period_ns + 0.5);
    note($sformatf("a kernel read takes %0d fabric cycles after its address phase", duration));
    for (int offset = 0; offset <= duration + 1; offset++) begin
      string what = $sformatf("core reset %0d cycles into a kernel read", offset);
      real fraction = 0.1 + 0.01 * random_between(0, 230);
      fork
        begin
          ahb_read(kernel_address(sweep_word, 2), data, response);
          check_core_access(last_start_ns, last_end_ns, response, what);
          if (response == RESP_OKAY && data != kernel_word[sweep_word][95:64])
            fail($sformatf("%s: read %h", what, data));
        end
        begin
          fabric_edge();
          repeat (offset) fabric_edge();
          #(fraction);
          pulse_core_reset(RESET_NS);
        end
      join
      first_accesses_after_reset(what, 1'b0);
      read_back_kernels('{sweep_word, 256 + sweep_word}, what);
      clean_cu(what);
    end

    finish_traffic("reset_core");
    check_idle_registers("reset_core");
  endtask

  // Four CUs are opened with their first strips only, so no slice is free for a fifth.
  // Its first strip must wait at coef_ until a core reset clears the port. A sender
  // that keeps the four-CU rule never gets here, so this run is not in the signed-off
  // list.
  task automatic test_fifth_cu();
    int launches [5];
    int waiting = 0;
    watchdog_ns = 60000.0;
    set_enable(1'b1);
    for (int c = 0; c < 5; c++) begin
      logic [7:0] tag;
      take_tag(-1, 1'b1, tag);
      launches[c] = new_launch(c, tag);
      queue_launch_strip(cu_strip_list[c][0], launches[c]);
    end
    last_progress_cycle = cycle;
    while (!(driver_launch == launches[4] && coef_valid) && cycle - last_progress_cycle < STALL_LIMIT)
      @(posedge clk_core);
    repeat (FIFTH_CU_WAIT) begin
      @(posedge clk_core);
      waiting += int'(coef_valid && !coef_ready);
    end
    if (sent_accept_first[launches[4]][strip_slot(cu_strip_list[4][0])] >= 0)
      fail("a fifth CU was taken while four CUs were open");
    else if (waiting < FIFTH_CU_WAIT)
      fail($sformatf("fifth CU: its strip was offered for only %0d of %0d cycles", waiting, FIFTH_CU_WAIT));
    note($sformatf("a fifth CU waited %0d cycles at coef_ with four CUs open", waiting));
    pulse_core_reset(RESET_NS);
    wait (core_drop_done);
    repeat (4) @(posedge clk_core);
    first_accesses_after_reset("fifth CU", 1'b0);
    clean_cu("after the fifth CU");
    finish_traffic("fifth CU");
    check_idle_registers("fifth CU");
  endtask

  task automatic test_reset_fabric();
    int duration;
    int sweep_word;
    int assembly_word;
    int first_count = random_between(10, 20);
    logic [127:0] new_word;
    logic [127:0] read_word;
    int response;
    watchdog_ns = 150000.0;
    sweep_word = first_loaded_word();

    // mid-traffic reset with a CTRL write pending; the engine must not notice
    set_enable(1'b1);
    send_set(0, first_count, 1'b0);
    wait_strips(random_between(6, 14));
    fork
      begin
        ahb_write(ADDR_CTRL, 32'h1, response);
        if (response == RESP_ERROR)
          fail("fabric reset in traffic: the pending CTRL write answered ERROR");
      end
      begin
        wait (ahb_data_phase);
        fabric_reset_now(RESET_FABRIC_CYCLES);
      end
    join
    first_accesses_after_fabric_reset("fabric reset in traffic", 32'h1);
    send_set(first_count, cu_total, 1'b0);
    finish_traffic("fabric reset in traffic");
    check_idle_registers("fabric reset in traffic");
    set_enable(1'b0);

    // the assembly register keeps its lanes across a fabric reset
    assembly_word = 256 + sweep_word;
    new_word = ~kernel_word[assembly_word];
    for (int lane = 0; lane < 3; lane++)
      write_expect(kernel_address(assembly_word, lane), new_word[32 * lane +: 32], "assembly lanes before a fabric reset");
    pulse_fabric_reset(RESET_FABRIC_CYCLES);
    write_expect(kernel_address(assembly_word, 3), new_word[127:96], "lane 3 after the fabric reset");
    for (int lane = 0; lane < 4; lane++)
      read_expect(kernel_address(assembly_word, lane), new_word[32 * lane +: 32], "assembly register across a fabric reset");
    write_kernel_words('{assembly_word}, "restore");

    // the reset start swept over every cycle of a lane-3 kernel write
    new_word = ~kernel_word[sweep_word];
    for (int lane = 0; lane < 3; lane++)
      write_expect(kernel_address(sweep_word, lane), new_word[32 * lane +: 32], "sweep lanes");
    ahb_write(kernel_address(sweep_word, 3), new_word[127:96], response);
    duration = int'((last_end_ns - last_start_ns) / fabric_period_ns + 0.5);
    note($sformatf("a kernel write takes %0d fabric cycles after its address phase", duration));
    write_kernel_words('{sweep_word}, "restore");
    for (int offset = 0; offset <= duration + 1; offset++) begin
      string what = $sformatf("fabric reset %0d cycles into a kernel write", offset);
      for (int lane = 0; lane < 3; lane++)
        write_expect(kernel_address(sweep_word, lane), new_word[32 * lane +: 32], what);
      fork
        ahb_write(kernel_address(sweep_word, 3), new_word[127:96], response);
        begin
          fabric_edge();
          repeat (offset) fabric_edge();
          fabric_reset_now(RESET_FABRIC_CYCLES);
        end
      join
      first_accesses_after_fabric_reset(what, 32'h0);
      for (int lane = 0; lane < 4; lane++) begin
        ahb_read(kernel_address(sweep_word, lane), read_word[32 * lane +: 32], response);
        if (response != RESP_OKAY)
          fail($sformatf("%s: kernel read answered %s", what, response_name(response)));
      end
      if (read_word != new_word && read_word != kernel_word[sweep_word])
        fail($sformatf("%s: kernel word %0d is %h, neither the old nor the new word", what, sweep_word, read_word));
      write_kernel_words('{sweep_word}, "restore");
      read_back_kernels('{sweep_word, sweep_word + 1}, what);
      clean_cu(what);
    end
    finish_traffic("reset_fabric");
    check_idle_registers("reset_fabric");
  endtask

  task automatic test_reset_both();
    int duration;
    int sweep_word;
    logic [31:0] data;
    int response;
    watchdog_ns = 150000.0;
    sweep_word = first_loaded_word();

    set_enable(1'b1);
    send_set(0, random_between(8, 16), 1'b0);
    wait_strips(random_between(6, 14));
    repeat (random_between(0, 40)) @(posedge clk_core);
    reset_in_traffic("both resets in traffic", 1'b1);
    check_all_records();
    read_back_sample("kernels after both resets");

    // both resets swept over every cycle of a kernel read
    ahb_read(kernel_address(sweep_word, 1), data, response);
    duration = int'((last_end_ns - last_start_ns) / fabric_period_ns + 0.5);
    for (int offset = 0; offset <= duration + 1; offset++) begin
      string what = $sformatf("both resets %0d cycles into a kernel read", offset);
      real fraction = 0.1 + 0.01 * random_between(0, 230);
      fork
        begin
          ahb_read(kernel_address(sweep_word, 1), data, response);
          if (response == RESP_OKAY && data != kernel_word[sweep_word][63:32])
            fail($sformatf("%s: read %h", what, data));
        end
        begin
          fabric_edge();
          repeat (offset) fabric_edge();
          #(fraction);
          fork
            pulse_core_reset(RESET_NS);
            pulse_fabric_reset(RESET_FABRIC_CYCLES);
          join
        end
      join
      first_accesses_after_reset(what, fabric_rise_ns >= core_rise_ns);
      read_back_kernels('{sweep_word, 256 + sweep_word}, what);
      clean_cu(what);
    end
    finish_traffic("reset_both");
    check_idle_registers("reset_both");
  endtask

  // CORE PHASE
  real           core_edge_ns = 0.0;

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  // Returns just after a rising edge of clk_fabric that came low_ns to high_ns after a
  // rising edge of clk_core. The two clocks move 0.256 ns apart each fabric cycle, so a
  // window wider than that is met within five fabric cycles.
  task automatic fabric_edge_at_core_phase(input real low_ns, input real high_ns);
    real phase;
    for (int tries = 0; tries < 16; tries++) begin
      fabric_edge();
      phase = $realtime - DRIVE_DELAY_NS - core_edge_ns;
      if (phase < 0.0)
        phase += core_period_ns;
      if (phase >= low_ns && phase < high_ns)
        return;
    end
    fail($sformatf("no fabric edge %0.3f to %0.3f ns after a core edge", low_ns, high_ns));
  endtask

  // KERNEL WRITE MET BY A CORE RESET
  // The swept word is row 0 of set 3's 16-entry kernel 2, which the first strip of the
  // case set needs. Its new value rotates the entries down by one, as the generator does.
  localparam int SWEPT_WORD = 256 + 240;
  localparam real SWEEP_START_NS = 2.0;
  localparam real SWEEP_STEP_NS = 0.75;

  function automatic string version_name(int version);
    return version == 1 ? "new" : version == 0 ? "old" : "unknown";
  endfunction

  task automatic test_kernel_reset();
    logic [127:0] old_word = kernel_word[SWEPT_WORD];
    logic [127:0] new_word = {old_word[7:0], old_word[127:8]};
    logic [127:0] read_word;
    logic [31:0] unused;
    int response;
    real address_ns;
    real access_ns;
    int tries = 0;
    int new_tries = 0;
    int error_tries = 0;
    watchdog_ns = 150000.0;
    load_changed_set("kernel_reset_new");

    // length of an undisturbed lane 3 write
    for (int lane = 0; lane < 3; lane++)
      write_expect(kernel_address(SWEPT_WORD, lane), new_word[32 * lane +: 32], "kernel reset, first word");
    fabric_edge();
    address_ns = $realtime;
    ahb_single(kernel_address(SWEPT_WORD, 3), 1'b1, new_word[127:96], 3'd2, 1'b1, unused, response);
    access_ns = last_end_ns - address_ns;
    if (response != RESP_OKAY)
      fail($sformatf("kernel reset: lane 3 write without a reset answered %s", response_name(response)));
    note($sformatf("a lane 3 kernel write takes %0.1f ns from its address phase", access_ns));

    // The address phase starts in a fixed 0.3 ns part of the core period, so a step of
    // 0.75 ns moves the reset by at most one core edge against the write's own edges.
    for (real offset = SWEEP_START_NS; offset < access_ns; offset += SWEEP_STEP_NS) begin
      string what = $sformatf("core reset %0.2f ns after the lane 3 address phase", offset);
      int launches [4];
      int read_version;
      int versions [4];
      bit agree = 1'b1;

      write_kernel_words('{SWEPT_WORD}, {what, ", restore"});
      for (int lane = 0; lane < 3; lane++)
        write_expect(kernel_address(SWEPT_WORD, lane), new_word[32 * lane +: 32], what);
      fabric_edge_at_core_phase(0.3, 0.6);
      fork
        begin
          ahb_single(kernel_address(SWEPT_WORD, 3), 1'b1, new_word[127:96], 3'd2, 1'b1, unused, response);
          check_core_access(last_start_ns, last_end_ns, response, what);
          error_tries += int'(response == RESP_ERROR);
        end
        begin
          #(offset);
          pulse_core_reset(RESET_NS);
        end
      join
      first_accesses_after_reset(what, 1'b0);

      for (int lane = 0; lane < 4; lane++) begin
        ahb_read(kernel_address(SWEPT_WORD, lane), read_word[32 * lane +: 32], response);
        if (response != RESP_OKAY)
          fail($sformatf("%s: kernel read answered %s", what, response_name(response)));
      end
      read_version = read_word == new_word ? 1 : read_word == old_word ? 0 : -1;
      if (read_version < 0)
        fail($sformatf("%s: kernel word reads %h, neither the old nor the new word", what, read_word));

      // one CU on each slice
      set_enable(1'b1);
      for (int copy = 0; copy < 4; copy++) begin
        logic [7:0] tag;
        take_tag(-1, 1'b1, tag);
        launches[copy] = new_launch(0, tag);
      end
      for (int k = 0; k < cu_strip_count[0]; k++)
        for (int copy = 0; copy < 4; copy++)
          queue_launch_strip(cu_strip_list[0][k], launches[copy]);
      wait_idle(what);
      set_enable(1'b0);

      for (int copy = 0; copy < 4; copy++) begin
        check_record(launches[copy]);
        if (launch_slice[launches[copy]] >= 0)
          versions[launch_slice[launches[copy]]] = launch_version[launches[copy]];
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < i; j++)
          if (launch_slice[launches[i]] == launch_slice[launches[j]])
            agree = 1'b0;
      if (!agree) begin
        fail($sformatf("%s: the four CUs did not take four slices", what));
      end else if (versions[0] != versions[1] || versions[0] != versions[2] || versions[0] != versions[3]
                   || versions[0] != read_version || versions[0] < 0) begin
        fail($sformatf("%s (answered %s): slices 0 to 3 reconstruct with the %s, %s, %s and %s word, the window reads the %s word",
                       what, response_name(response), version_name(versions[0]), version_name(versions[1]),
                       version_name(versions[2]), version_name(versions[3]), version_name(read_version)));
      end
      tries++;
      new_tries += int'(read_version == 1);
    end

    write_kernel_words('{SWEPT_WORD}, "kernel reset, restore");
    read_back_kernels('{SWEPT_WORD}, "kernel reset, restored word");
    note($sformatf("kernel reset: %0d reset starts, %0d writes answered ERROR, %0d left the new word", tries, error_tries,
                   new_tries));
    if (new_tries == 0 || new_tries == tries)
      fail("kernel reset: the sweep did not reach both outcomes of the write");
    check_idle_registers("kernel reset");
  endtask

  // LEVEL HAND-OVER
  // CU A ends with W, whose output runs long. CU B's first horizontal strip X then waits
  // for the output stage, and its first vertical strip Y is sent later and later, so
  // that one try starts Y in the cycle in which X's record is handed over.
  localparam int HANDOVER_BEFORE = 1;          // cycles before the earliest take of Y
  localparam int HANDOVER_AFTER = 1;           // cycles after the first recon_ beat of X

  task automatic send_handover(input int delay, output longint x_last, output longint y_first,
                               output longint y_last, output longint x_recon);
    int first_launch;
    int second_launch;
    logic [7:0] tag;
    int strip_x = cu_strip_list[1][0];
    int strip_y = cu_strip_list[1][1];
    send_cu(0, -1, 1'b1, first_launch);
    take_tag(-1, 1'b1, tag);
    second_launch = new_launch(1, tag);
    queue_launch_strip(strip_x, second_launch);

    last_progress_cycle = cycle;
    while (sent_accept_last[second_launch][strip_slot(strip_x)] < 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    x_last = sent_accept_last[second_launch][strip_slot(strip_x)];
    while (delay >= 0 && cycle < x_last + delay)
      @(negedge clk_core);
    for (int k = 1; k < cu_strip_count[1]; k++)
      queue_launch_strip(cu_strip_list[1][k], second_launch);
    wait_idle("level hand-over");
    y_first = sent_accept_first[second_launch][strip_slot(strip_y)] - x_last;
    y_last = sent_accept_last[second_launch][strip_slot(strip_y)] - x_last;
    x_recon = sent_recon_valid[second_launch][strip_slot(strip_x)] - x_last;
  endtask

  task automatic test_level_handover();
    longint x_last;
    longint y_first;
    longint y_last;
    longint x_recon;
    longint earliest;
    longint first_delay;
    longint last_delay;
    int early = 0;
    int late = 0;
    watchdog_ns = 150000.0;
    set_enable(1'b1);

    // Y offered at once waits for W's slot
    send_handover(-1, x_last, y_first, y_last, x_recon);
    earliest = y_first;
    note($sformatf("level hand-over: Y taken %0d to %0d cycles after X, first recon_ beat of X after %0d", y_first,
                   y_last, x_recon));
    first_delay = earliest - HANDOVER_BEFORE;
    last_delay = x_recon + HANDOVER_AFTER;

    for (longint delay = first_delay; delay <= last_delay; delay++) begin
      send_handover(int'(delay), x_last, y_first, y_last, x_recon);
      if (y_last < x_recon)
        early++;
      else
        late++;
    end
    note($sformatf("level hand-over: Y offered %0d to %0d cycles after X, taken before X's output in %0d tries and after it in %0d",
                   first_delay, last_delay, early, late));
    if (early == 0 || late == 0)
      fail("level hand-over: the sweep of Y did not straddle the start of X's output");
    set_enable(1'b0);
    finish_traffic("level hand-over");
    check_idle_registers("level hand-over");
  endtask

  // LOADED DRAIN
  // Four 32x32 CUs take the four slices and drain together on rate_. On slice 0 an 8x4
  // CU and a 32x32 CU follow, so that their strips meet the shared drains. Then the four
  // are sent again, and the last CU follows once their strips have left recon_, so that
  // its first strip finds slice 0 with nothing to do but drain.
  task automatic test_drain_latency();
    int slice_zero_tags [3] = '{0, 4, 5};
    int copies [4];
    int last_launch;
    int last_strip = strip_slot(cu_strip_list[cu_total - 1][0]);
    longint latency;
    watchdog_ns = 60000.0;
    set_enable(1'b1);
    send_set(0, cu_total, 1'b0);
    finish_traffic("loaded drain");
    foreach (slice_zero_tags[i])
      if (launch_slice[tag_last_launch[slice_zero_tags[i]]] != 0)
        fail($sformatf("loaded drain: CU %0d took slice %0d, not slice 0", slice_zero_tags[i],
                       launch_slice[tag_last_launch[slice_zero_tags[i]]]));

    // a strip behind nothing but a drain
    for (int copy = 0; copy < 4; copy++) begin
      logic [7:0] tag;
      take_tag(-1, 1'b1, tag);
      copies[copy] = new_launch(copy, tag);
    end
    for (int k = 0; k < 8; k++)
      for (int copy = 0; copy < 4; copy++)
        queue_launch_strip(cu_strip_list[copy][k], copies[copy]);
    last_progress_cycle = cycle;
    while (launch_recon_left[copies[0]] + launch_recon_left[copies[1]] + launch_recon_left[copies[2]]
           + launch_recon_left[copies[3]] > 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    send_cu(cu_total - 1, -1, 1'b0, last_launch);
    while (sent_accept_last[last_launch][last_strip] < 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    if (launch_rate_next[copies[0]] >= cu_rate_beats(0))
      fail("drain only: the first CU had finished its drain before the next strip came in");
    finish_traffic("drain only");
    if (launch_slice[last_launch] != 0 || launch_slice[copies[0]] != 0)
      fail("drain only: the last CU did not follow the first one on slice 0");
    latency = sent_recon_valid[last_launch][last_strip] - sent_accept_last[last_launch][last_strip];
    note($sformatf("drain only: first strip of CU %0d, latency %0d cycles, bound %0d", launch_tag[last_launch], latency,
                   LATENCY_BOUND));
    if (sent_recon_valid[last_launch][last_strip] < 0 || latency > LATENCY_BOUND)
      fail($sformatf("drain only: a strip on a slice that only drains took %0d cycles, above the bound of %0d", latency,
                     LATENCY_BOUND));

    measure_latency(1'b0);
    note($sformatf("latency at idle slices, worst %0d cycles on a %s", latency_idle_worst, latency_worst_text));
    if (latency_idle_worst > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles at an idle slice is above the bound of %0d", latency_idle_worst, LATENCY_BOUND));
    check_loaded_latency();
    check_idle_registers("loaded drain");
  endtask

  // DEFERRED DISCARD
  // Two rounds of four groups of four CUs, one CU of each group on each slice. On every
  // slice the 8x4 CU B discards the side that the 32x32 CU A before it still drains, so
  // B's words on that side come back only at the end of that drain. C and D then fill
  // that side's ring, and D's level words follow C's drain word by word. The first round
  // uses the vertical side and the second the horizontal one. With rate_ready low three
  // cycles in four, every drain is slower than the writes behind it.
  task automatic deferred_discard_rounds();
    int launch_of [32];
    rate_ready_percent = 25;
    send_set(0, cu_total, 1'b0);
    finish_traffic("deferred discard");
    rate_ready_percent = 100;

    for (int c = 0; c < 32; c++) begin
      launch_of[c] = tag_last_launch[int'(cu_word[c][7:0])];
      if (launch_slice[launch_of[c]] != c % 4)
        fail($sformatf("deferred discard: CU %0d took slice %0d, not %0d", c, launch_slice[launch_of[c]], c % 4));
    end

    for (int round = 0; round < 2; round++) begin
      int side = 1 - round;
      for (int slice = 0; slice < 4; slice++) begin
        int a = launch_of[16 * round + slice];
        int b = launch_of[16 * round + 4 + slice];
        int c = launch_of[16 * round + 8 + slice];
        int d = launch_of[16 * round + 12 + slice];
        longint b_done = sent_recon_last[b][1] > sent_recon_last[b][5] ? sent_recon_last[b][1] : sent_recon_last[b][5];
        longint d_first = sent_recon_valid[d][4 * side];
        note($sformatf("deferred discard: side %0d, slice %0d, B out %0d cycles and D's first strip %0d cycles before the drain ahead ends",
                       side, slice, launch_rate_last[a] - b_done, launch_rate_last[c] - d_first));
        if (b_done < 0 || b_done >= launch_rate_last[a])
          fail($sformatf("deferred discard: on slice %0d the 8x4 CU was not picked during the drain of side %0d", slice, side));
        if (d_first < 0 || d_first >= launch_rate_last[c])
          fail($sformatf("deferred discard: on slice %0d the last CU wrote no level behind the drain of side %0d", slice, side));
      end
    end
    check_idle_registers("deferred discard");
  endtask

  // REPLAY LATENCY
  // Four 32x32 CUs are opened with their vertical strip 0, one a slice, and wait until
  // all four are out. Slice t then gets horizontal strip 0 (S) and at once vertical
  // strip 1 (X), both won by kernel 1 after a full kernel 2, so X waits for S on the
  // columns. While X waits, the other three slices get their horizontal strip 0 back to
  // back. Every slice takes the part of t, once for each wait and once without the
  // three strips.
  localparam int REPLAY_ROUNDS = 4;
  localparam int REPLAY_WAIT [REPLAY_ROUNDS] = '{83, 89, 95, -1};   // cycles from X to queueing the others, -1 for none

  task automatic wait_strip_out(input int launch, input int slot, input string what);
    last_progress_cycle = cycle;
    while (sent_recon_last[launch][slot] < 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    if (sent_recon_last[launch][slot] < 0)
      fail($sformatf("%s: CU %0d strip %0d of split %0d never left recon_", what, launch_tag[launch], slot % 4,
                     slot / 4));
  endtask

  task automatic test_replay_latency();
    int worst [4] = '{-1, -1, -1, -1};
    int worst_start [4];
    int alone [4];
    int over = 0;
    watchdog_ns = 100000.0;
    set_enable(1'b1);

    for (int round = 0; round < 4 * REPLAY_ROUNDS; round++) begin
      int target = round / REPLAY_ROUNDS;
      int delay = REPLAY_WAIT[round % REPLAY_ROUNDS];
      string what = $sformatf("replay latency, slice %0d", target);
      int launches [4];
      int others [$];
      longint s_latency;
      longint x_latency;
      longint x_last;
      longint x_gap;
      longint other_start;
      longint other_end;
      string other_text = "";
      string setting = "no other strip";

      // one vertical strip out on every slice
      for (int c = 0; c < 4; c++) begin
        logic [7:0] tag;
        take_tag(-1, 1'b1, tag);
        launches[c] = new_launch(c, tag);
        queue_launch_strip(cu_slot_strip[c][4], launches[c]);
      end
      for (int c = 0; c < 4; c++)
        wait_strip_out(launches[c], 4, what);
      repeat (IDLE_GAP) @(negedge clk_core);
      for (int c = 0; c < 4; c++)
        if (launch_expected_slice[launches[c]] != c)
          fail($sformatf("%s: CU %0d of the round took slice %0d, not %0d", what, c, launch_expected_slice[launches[c]], c));

      // S and X on the target slice
      queue_launch_strip(cu_slot_strip[target][0], launches[target]);
      queue_launch_strip(cu_slot_strip[target][5], launches[target]);
      last_progress_cycle = cycle;
      while (sent_accept_last[launches[target]][5] < 0 && cycle - last_progress_cycle < STALL_LIMIT)
        @(negedge clk_core);
      x_last = sent_accept_last[launches[target]][5];

      // the other slices' horizontal strips
      if (delay >= 0) begin
        while (cycle < x_last + delay)
          @(negedge clk_core);
        for (int c = 0; c < 4; c++)
          if (c != target) begin
            others.push_back(c);
            queue_launch_strip(cu_slot_strip[c][0], launches[c]);
          end
      end
      wait_strip_out(launches[target], 5, what);
      foreach (others[i])
        wait_strip_out(launches[others[i]], 0, what);

      // The rest goes in waves of one strip a slice, each after the last one is out.
      // Sent back to back, these early-abort strips meet each other's ingress and can
      // run past their abort bound, which is not what this run measures.
      for (int k = 0; k < 4; k++)
        for (int split = 0; split < 2; split++) begin
          int wave [$];
          for (int c = 0; c < 4; c++)
            if (sent_accept_first[launches[c]][4 * split + k] < 0) begin
              wave.push_back(c);
              queue_launch_strip(cu_slot_strip[c][4 * split + k], launches[c]);
            end
          foreach (wave[i])
            wait_strip_out(launches[wave[i]], 4 * split + k, what);
        end
      wait_idle(what);

      s_latency = sent_recon_valid[launches[target]][0] - sent_accept_last[launches[target]][0];
      x_latency = sent_recon_valid[launches[target]][5] - x_last;
      x_gap = sent_accept_first[launches[target]][5] - sent_accept_last[launches[target]][0];
      if (others.size() > 0) begin
        other_start = sent_accept_first[launches[others[0]]][0] - x_last;
        other_end = sent_accept_last[launches[others[2]]][0] - x_last;
        foreach (others[i]) begin
          longint latency = sent_recon_valid[launches[others[i]]][0] - sent_accept_last[launches[others[i]]][0];
          other_text = {other_text, $sformatf(" %0d", latency)};
          if (latency > LATENCY_BOUND)
            fail($sformatf("%s: horizontal strip 0 on slice %0d took %0d cycles, above the bound of %0d", what,
                           others[i], latency, LATENCY_BOUND));
        end
        setting = $sformatf("other strips taken %0d to %0d cycles after X", other_start, other_end);
        note($sformatf("%s: S %0d, X taken %0d cycles after S, X %0d, %s, latencies%s", what, s_latency, x_gap,
                       x_latency, setting, other_text));
      end else begin
        note($sformatf("%s: S %0d, X taken %0d cycles after S, X %0d, %s", what, s_latency, x_gap, x_latency, setting));
        alone[target] = int'(x_latency);
      end
      if (s_latency > LATENCY_BOUND)
        fail($sformatf("%s: S took %0d cycles at a slice that could start it at once, above the bound of %0d", what,
                       s_latency, LATENCY_BOUND));
      if (sent_recon_valid[launches[target]][5] < 0 || x_latency > LOADED_LATENCY_BOUND) begin
        over++;
        fail($sformatf("%s: X (8x32 strip 1 of CU %0d) took %0d cycles behind S, above the loaded bound of %0d (%s)",
                       what, launch_tag[launches[target]], x_latency, LOADED_LATENCY_BOUND, setting));
      end
      if (delay >= 0 && x_latency > worst[target]) begin
        worst[target] = int'(x_latency);
        worst_start[target] = int'(other_start);
      end
    end
    set_enable(1'b0);
    finish_traffic("replay latency");

    for (int slice = 0; slice < 4; slice++)
      note($sformatf("replay latency: X on slice %0d took at most %0d cycles with the other strips (they came %0d cycles after it), %0d without",
                     slice, worst[slice], worst_start[slice], alone[slice]));
    note($sformatf("replay latency: X above the loaded bound in %0d of %0d rounds", over, 4 * REPLAY_ROUNDS));
    measure_latency(1'b0);
    note($sformatf("latency at idle slices, worst %0d cycles on a %s", latency_idle_worst, latency_worst_text));
    if (latency_idle_worst > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles at an idle slice is above the bound of %0d", latency_idle_worst, LATENCY_BOUND));
    check_loaded_latency();
    check_idle_registers("replay latency");
  endtask

  // RESET EDGES
  // rst_core_n falls between two core edges, at a different point of the period in each
  // try, while a recon_ beat and a rate_ beat wait on their sinks and a strip is half in.
  // In simulation the synchronizer takes the fall on the first edge, so the ports fall on
  // the third.
  localparam int EDGE_TRIES = 8;
  localparam int EDGE_FALL = 3;
  localparam real EDGE_MARGIN_NS = 0.05;       // ports are read this long either side of an edge

  task automatic test_reset_edges();
    string port_name [3] = '{"rate_valid", "recon_valid", "coef_ready"};
    watchdog_ns = 100000.0;
    for (int attempt = 0; attempt < EDGE_TRIES; attempt++) begin
      real offset = (attempt + 0.5) * core_period_ns / EDGE_TRIES;
      string what = $sformatf("core reset %0.3f ns after a core edge", offset);
      int held_launch;
      int stalled_launch;
      int cut_launch;
      int cut_strip = cu_strip_list[1][0];
      int stalled_strip = cu_slot_strip[1][4 * (1 - int'(cu_record(0)[48]))];
      logic [7:0] tag;
      logic [2:0] at_fall;
      logic [2:0] ports [1:4];
      int taken = 0;
      real fall_ns;
      real edge_ns;

      // a rate_ beat and a recon_ beat held, then a strip on another slice
      set_enable(1'b1);
      rate_ready_percent = 0;
      send_cu(0, -1, 1'b1, held_launch);
      last_progress_cycle = cycle;
      while (!(launch_recon_left[held_launch] == 0 && rate_valid) && cycle - last_progress_cycle < STALL_LIMIT)
        @(negedge clk_core);
      recon_ready_percent = 0;
      take_tag(-1, 1'b1, tag);
      stalled_launch = new_launch(1, tag);
      queue_launch_strip(stalled_strip, stalled_launch);
      while (!recon_valid && cycle - last_progress_cycle < STALL_LIMIT)
        @(negedge clk_core);
      take_tag(-1, 1'b1, tag);
      cut_launch = new_launch(1, tag);
      queue_launch_strip(cut_strip, cut_launch);
      while (!(coef_valid && coef_ready && driver_launch == cut_launch && driver_beat == 0)
             && cycle - last_progress_cycle < STALL_LIMIT)
        @(negedge clk_core);

      // the fall after the edge that takes the first beat
      @(posedge clk_core);
      edge_ns = $realtime;
      #(offset);
      at_fall = {coef_ready, recon_valid, rate_valid};
      if (at_fall != 3'b111)
        fail($sformatf("%s: coef_ready %b recon_valid %b rate_valid %b were not all high before the fall", what,
                       at_fall[2], at_fall[1], at_fall[0]));
      sender_through_reset = 1'b1;
      fall_ns = $realtime;
      core_reset_down();
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        #(edge_ns + edge_count * core_period_ns - EDGE_MARGIN_NS - $realtime);
        taken += int'(coef_valid && coef_ready);
        #(2.0 * EDGE_MARGIN_NS);
        ports[edge_count] = {coef_ready, recon_valid, rate_valid};
      end
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        int fell = 0;
        for (int edge_count = 4; edge_count >= 1; edge_count--)
          if (!ports[edge_count][bit_index])
            fell = edge_count;
        if (fell == 0)
          fail($sformatf("%s: %s still high four edges after the fall", what, port_name[bit_index]));
        else if (fell != EDGE_FALL)
          fail($sformatf("%s: %s fell on edge %0d after the fall, it must fall on edge %0d", what, port_name[bit_index],
                         fell, EDGE_FALL));
        for (int edge_count = fell + 1; fell > 0 && edge_count <= 4; edge_count++)
          if (ports[edge_count][bit_index])
            fail($sformatf("%s: %s high again on edge %0d", what, port_name[bit_index], edge_count));
      end
      wait (core_drop_done);
      sender_through_reset = 1'b0;
      #(fall_ns + RESET_NS - $realtime);
      core_reset_up();
      recon_ready_percent = 100;
      rate_ready_percent = 100;
      note($sformatf("%s: coef_ took %0d beats after the fall", what, taken));
      if (taken < EDGE_FALL - 1)
        fail($sformatf("%s: coef_ took only %0d beats on the edges before the ports fell", what, taken));

      // nothing of the cut strip may come out, and the engine must start clean
      first_accesses_after_reset(what, 1'b0);
      read_expect(ADDR_STRIPS, 32'h0, {what, ": STRIPS after the core reset"});
      read_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after the core reset"});
      set_enable(1'b1);
      send_set(0, cu_total, 1'b1);
      wait_idle({what, ": CUs after the reset"});
      set_enable(1'b0);
      check_all_records();
    end
    finish_traffic("reset edges");
    check_idle_registers("reset edges");
  endtask

  // LATE COST0
  // Each strip is won by kernel 1 and its cost0 lies almost all in its last LF
  // entries. At an idle slice the first outputs of kernel 1 are judged while cost0
  // is still being summed, so any abort against a part of cost0 shows as a wrong
  // index in the strip's recon_ and rate_ beats.
  task automatic late_cost_strips();
    send_one_at_a_time();
    finish_traffic("late cost0");
    measure_latency(1'b0);
    if (latency_idle_count != strip_total)
      fail($sformatf("late cost0: %0d of %0d strips arrived at an idle slice", latency_idle_count, strip_total));
    check_idle_registers("late cost0");
  endtask

  // SLOT REUSE
  // C is the last strip of its split in CU P and A the last strip of the other
  // split, sent right behind C, so A waits while C holds the column array. C's
  // slot is free once C has been replayed, which can be before C's inverse ends,
  // so B, a one-beat strip of a new CU for that slot, can be taken in the cycle
  // in which the column array moves from C to A. A first try offers B at once,
  // which gives its earliest take. Later tries offer B later by a cycle each,
  // until B is taken after C's first recon_ beat, and the two splits take turns
  // at each offer, so the strip that last waited behind another is of either
  // split.
  localparam int REUSE_BEFORE = 3;             // cycles before the earliest take of B
  localparam int REUSE_TRIES = 40;             // offers a slice and split at most

  int            reuse_slice [MAX_LAUNCHES];   // slice that a try's CU must take, -1 for others

  task automatic send_reuse(input int slice, input int split, input int delay, output longint b_last,
                            output longint c_recon);
    int p = split == 0 ? 1 : 0;
    int launch;
    int reuse_launch;
    int strip_c = cu_slot_strip[p][split * 4 + 3];
    int strip_a = cu_slot_strip[p][(1 - split) * 4 + 3];
    int strip_b = cu_slot_strip[2][split * 4];
    longint c_last;
    logic [7:0] tag;
    take_tag(-1, 1'b1, tag);
    launch = new_launch(p, tag);
    reuse_slice[launch] = slice;

    // strips ahead of C
    for (int k = 0; k < cu_strip_count[p]; k++)
      if (cu_strip_list[p][k] != strip_c && cu_strip_list[p][k] != strip_a)
        queue_launch_strip(cu_strip_list[p][k], launch);
    last_progress_cycle = cycle;
    while (launch_recon_left[launch] > strip_beats(strip_c) + strip_beats(strip_a) && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    repeat (IDLE_GAP) @(negedge clk_core);

    queue_launch_strip(strip_c, launch);
    queue_launch_strip(strip_a, launch);
    last_progress_cycle = cycle;
    while (sent_accept_last[launch][strip_slot(strip_c)] < 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    c_last = sent_accept_last[launch][strip_slot(strip_c)];
    while (delay >= 0 && cycle < c_last + delay)
      @(negedge clk_core);

    take_tag(-1, 1'b1, tag);
    reuse_launch = new_launch(2, tag);
    reuse_slice[reuse_launch] = slice;
    queue_launch_strip(strip_b, reuse_launch);
    for (int k = 0; k < cu_strip_count[2]; k++)
      if (cu_strip_list[2][k] != strip_b)
        queue_launch_strip(cu_strip_list[2][k], reuse_launch);

    // the next try may start while these two CUs drain on rate_
    last_progress_cycle = cycle;
    while (launch_recon_left[launch] + launch_recon_left[reuse_launch] > 0 && cycle - last_progress_cycle < STALL_LIMIT)
      @(negedge clk_core);
    if (launch_recon_left[launch] + launch_recon_left[reuse_launch] > 0)
      fail("slot reuse: strips did not come out");
    b_last = sent_accept_last[reuse_launch][strip_slot(strip_b)] - c_last;
    c_recon = sent_recon_valid[launch][strip_slot(strip_c)] - c_last;
  endtask

  task automatic test_slot_reuse();
    int holder = -1;
    watchdog_ns = 150000.0;
    set_enable(1'b1);
    for (int launch = 0; launch < MAX_LAUNCHES; launch++)
      reuse_slice[launch] = -1;
    for (int slice = 0; slice < 2; slice++) begin
      longint b_last [2];
      longint c_recon [2];
      longint first_delay;
      longint last_delay;
      int early [2] = '{0, 0};
      int late [2] = '{0, 0};

      // a CU left open on slice 0 sends the others to slice 1
      if (slice == 1) begin
        logic [7:0] tag;
        take_tag(-1, 1'b1, tag);
        holder = new_launch(2, tag);
        queue_launch_strip(cu_strip_list[2][0], holder);
      end

      for (int split = 0; split < 2; split++)
        send_reuse(slice, split, -1, b_last[split], c_recon[split]);
      first_delay = (b_last[0] < b_last[1] ? b_last[0] : b_last[1]) - REUSE_BEFORE;
      last_delay = first_delay;
      for (longint delay = first_delay; (late[0] == 0 || late[1] == 0) && delay < first_delay + REUSE_TRIES; delay++) begin
        last_delay = delay;
        for (int split = 0; split < 2; split++) begin
          send_reuse(slice, split, int'(delay), b_last[split], c_recon[split]);
          if (b_last[split] < c_recon[split])
            early[split]++;
          else
            late[split]++;
        end
      end
      for (int split = 0; split < 2; split++) begin
        note($sformatf("slot reuse, slice %0d, split %0d: B offered %0d to %0d cycles after C, taken before C's output in %0d tries and after it in %0d",
                       slice, split, first_delay, last_delay, early[split], late[split]));
        if (early[split] == 0 || late[split] == 0)
          fail($sformatf("slot reuse, slice %0d, split %0d: the sweep of B did not straddle the start of C's output",
                         slice, split));
      end
      last_progress_cycle = cycle;
      while (active_launches > slice && cycle - last_progress_cycle < STALL_LIMIT)
        @(negedge clk_core);
    end
    for (int k = 1; k < cu_strip_count[2]; k++)
      queue_launch_strip(cu_strip_list[2][k], holder);
    finish_traffic("slot reuse");
    for (int launch = 0; launch < launch_total; launch++)
      if (reuse_slice[launch] >= 0 && launch_slice[launch] != reuse_slice[launch])
        fail($sformatf("slot reuse: CU %0d took slice %0d, not slice %0d", launch_tag[launch], launch_slice[launch],
                       reuse_slice[launch]));
    check_idle_registers("slot reuse");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    fabric_phase_ns = 0.1 + 0.01 * random_between(0, 230);
    clear_bookkeeping();
    for (int w = 0; w < 512; w++) begin
      kernel_needed[w] = 1'b0;
      kernel_loaded[w] = 1'b0;
    end

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(fabric_phase_ns);
        forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
      end
      begin
        while ($realtime < watchdog_ns)
          #(1000.0);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
        report_outstanding();
        finish_run();
      end
    join_none

    // Checks inside the design judge state that is random until the first
    // core edge has taken the synchronized reset, so they start after it.
    $assertoff;
    fork
      begin
        repeat (2) @(posedge clk_core);
        $asserton;
      end
    join_none

    note($sformatf("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period_ns));
    case (test_name)
      "workload": start_run("workload", 1'b0);
      "latency", "shapes": start_run("shapes", 1'b0);
      "review": start_run("review", 1'b0);
      "aborts": start_run("aborts", 1'b0);
      "drain": start_run("drain", 1'b0);
      "idle": start_run("idle", 1'b0);
      "ahb": start_run("review", 1'b1);
      "kernel_reset": start_run("kernel_reset", 1'b0);
      "level_handover": start_run("handover", 1'b0);
      "drain_latency": start_run("drain_latency", 1'b0);
      "reset_edges": start_run("reset_edges", 1'b0);
      "replay_latency": start_run("replay_latency", 1'b0);
      "slot_reuse": start_run("slot_reuse", 1'b0);
      default: start_run("mixed", 1'b0);
    endcase
    case (test_name)
      "workload", "latency", "shapes", "review", "aborts", "stalls", "ahb", "reset_core", "reset_fabric",
      "reset_both", "fifth_cu", "drain", "idle", "kernel_reset", "level_handover", "drain_latency", "reset_edges",
      "replay_latency", "slot_reuse": begin
        ->test_start;
        @(test_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // One process a test keeps each one a separate function for the C++ compiler.
  event          test_start;
  event          test_done;

  initial begin : workload_run
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      ->test_done;
    end
  end

  initial begin : latency_run
    @(test_start);
    if (test_name == "latency") begin
      test_latency();
      ->test_done;
    end
  end

  initial begin : set_run
    @(test_start);
    if (test_name == "shapes") begin
      test_set("shapes");
      ->test_done;
    end
  end

  initial begin : review_run
    @(test_start);
    if (test_name == "review") begin
      test_review();
      ->test_done;
    end
  end

  initial begin : aborts_run
    @(test_start);
    if (test_name == "aborts") begin
      test_aborts();
      ->test_done;
    end
  end

  initial begin : fifth_cu_run
    @(test_start);
    if (test_name == "fifth_cu") begin
      test_fifth_cu();
      ->test_done;
    end
  end

  initial begin : drain_run
    @(test_start);
    if (test_name == "drain") begin
      test_drain();
      ->test_done;
    end
  end

  initial begin : idle_run
    @(test_start);
    if (test_name == "idle") begin
      test_idle();
      ->test_done;
    end
  end

  initial begin : stalls_run
    @(test_start);
    if (test_name == "stalls") begin
      test_stalls();
      ->test_done;
    end
  end

  initial begin : ahb_run_test
    @(test_start);
    if (test_name == "ahb") begin
      test_ahb();
      ->test_done;
    end
  end

  initial begin : reset_core_run
    @(test_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      ->test_done;
    end
  end

  initial begin : reset_fabric_run
    @(test_start);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      ->test_done;
    end
  end

  initial begin : reset_both_run
    @(test_start);
    if (test_name == "reset_both") begin
      test_reset_both();
      ->test_done;
    end
  end

  initial begin : kernel_reset_run
    @(test_start);
    if (test_name == "kernel_reset") begin
      test_kernel_reset();
      ->test_done;
    end
  end

  initial begin : level_handover_run
    @(test_start);
    if (test_name == "level_handover") begin
      test_level_handover();
      ->test_done;
    end
  end

  initial begin : drain_latency_run
    @(test_start);
    if (test_name == "drain_latency") begin
      test_drain_latency();
      ->test_done;
    end
  end

  initial begin : reset_edges_run
    @(test_start);
    if (test_name == "reset_edges") begin
      test_reset_edges();
      ->test_done;
    end
  end

  initial begin : replay_latency_run
    @(test_start);
    if (test_name == "replay_latency") begin
      test_replay_latency();
      ->test_done;
    end
  end

  initial begin : slot_reuse_run
    @(test_start);
    if (test_name == "slot_reuse") begin
      test_slot_reuse();
      ->test_done;
    end
  end

  task automatic finish_run();
    note($sformatf("%0d core cycles, %0d strips out, %0d CUs sent", cycle, strips_done_total, launch_total));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

endmodule
