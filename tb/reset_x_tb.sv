// Four-state reset check of lfnst_top: every control output is known once the resets have acted.
`timescale 1ns/1ps

module reset_x_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 1.122;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_PHASE_NS = 0.37;     // keeps the fabric edges off the core edges
  localparam real RESET_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CORE_RESET_EDGES = 3;        // core valids and ready must be low from this edge of the reset on
  localparam int IDLE_CYCLES = 400;

  // CHECKED OUTPUTS
  localparam int OUTPUTS = 8;
  localparam int COEF_READY = 0;
  localparam int RECON_VALID = 1;
  localparam int RATE_VALID = 2;
  localparam int HREADYOUT = 3;
  localparam int HRESP = 4;
  localparam int RECON_LAST = 5;
  localparam int RATE_FIRST = 6;
  localparam int RATE_LAST = 7;

  // DUT PORTS
  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          rst_fabric_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [lfnst_pkg::TOP_CHAINS-1:0] scan_in = '0;
  wire  [lfnst_pkg::TOP_CHAINS-1:0] scan_out;

  logic          coef_valid = 1'b0;
  wire           coef_ready;
  logic [255:0]  coef_data = '0;
  logic          coef_last = 1'b0;
  logic [7:0]    coef_cu = '0;
  logic          coef_split = 1'b0;
  logic [1:0]    coef_strip = '0;
  logic          coef_last_strip = 1'b0;
  logic [2:0]    coef_width = 3'd2;
  logic [2:0]    coef_height = 3'd2;
  logic [6:0]    coef_mode = '0;
  logic [5:0]    coef_qp = '0;

  wire           recon_valid;
  logic          recon_ready = 1'b0;
  wire  [255:0]  recon_data;
  wire  [7:0]    recon_cu;
  wire           recon_split;
  wire  [1:0]    recon_strip;
  wire  [3:0]    recon_beat;
  wire           recon_last;

  wire           rate_valid;
  logic          rate_ready = 1'b0;
  wire  [191:0]  rate_data;
  wire  [7:0]    rate_cu;
  wire           rate_first;
  wire           rate_last;

  logic          ahb_hsel = 1'b0;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;

  lfnst_top dut (.*);

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // OUTPUT MONITOR
  string names [OUTPUTS] = '{"coef_ready", "recon_valid", "rate_valid", "ahb_hreadyout", "ahb_hresp",
                             "recon_last", "rate_first", "rate_last"};
  int    unknown_samples [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  logic  first_value [OUTPUTS];
  bit    flag_unknown_idle [OUTPUTS];
  bit    core_armed = 1'b0;
  bit    fabric_armed = 1'b0;
  real   release_ns [OUTPUTS];
  int    core_samples = 0;
  int    fabric_samples = 0;

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  function automatic void sample(int index, logic value);
    if (!unknown(value))
      return;
    if (unknown_samples[index] == 0) begin
      first_unknown_ns[index] = $realtime;
      first_value[index] = value;
    end
    unknown_samples[index]++;
  endfunction

  // A first or last flag matters only with its valid, so an unknown flag beside
  // a low valid is recorded as a note and not as a miss.
  function automatic void sample_flag(int index, logic valid, logic value);
    if (valid === 1'b0) begin
      if (unknown(value))
        flag_unknown_idle[index] = 1'b1;
    end else begin
      sample(index, value);
    end
  endfunction

  function automatic void sample_core();
    core_samples++;
    sample(COEF_READY, coef_ready);
    sample(RECON_VALID, recon_valid);
    sample(RATE_VALID, rate_valid);
    sample_flag(RECON_LAST, recon_valid, recon_last);
    sample_flag(RATE_FIRST, rate_valid, rate_first);
    sample_flag(RATE_LAST, rate_valid, rate_last);
  endfunction

  function automatic void sample_fabric();
    fabric_samples++;
    sample(HREADYOUT, ahb_hreadyout);
    sample(HRESP, ahb_hresp);
  endfunction

  // Both edges are sampled, the rising one for what a receiver captures and
  // the falling one for the settled value after the flops update.
  always @(posedge clk_core or negedge clk_core)
    if (core_armed)
      sample_core();

  always @(posedge clk_fabric or negedge clk_fabric)
    if (fabric_armed)
      sample_fabric();

  // RESET SEQUENCE
  initial begin : core_reset
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    core_armed = 1'b1;
  end

  initial begin : core_release
    #(RESET_NS);
    rst_core_n = 1'b1;
    foreach (release_ns[i])
      if (i != HREADYOUT && i != HRESP)
        release_ns[i] = $realtime;
  end

  initial begin : fabric_release
    while ($realtime < RESET_NS)
      @(posedge clk_fabric);
    #(DRIVE_DELAY_NS);
    rst_fabric_n = 1'b1;
    release_ns[HREADYOUT] = $realtime;
    release_ns[HRESP] = $realtime;
    fabric_armed = 1'b1;
  end

  // IDLE RUN AND VERDICT
  initial begin : main
    int misses;
    string phase;

    wait (rst_core_n && rst_fabric_n);
    repeat (IDLE_CYCLES / 2) @(posedge clk_core);

    // Sinks turn ready halfway, so an unknown valid is seen both held and offered.
    #(DRIVE_DELAY_NS);
    recon_ready = 1'b1;
    rate_ready = 1'b1;
    repeat (IDLE_CYCLES - IDLE_CYCLES / 2) @(posedge clk_core);
    #(DRIVE_DELAY_NS);

    misses = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        misses++;
        phase = first_unknown_ns[i] < release_ns[i] ? "in reset" : "after release";
        $display("RESET-X FAIL %s unknown in %0d samples, first %b at %0.3f ns (%s)",
                 names[i], unknown_samples[i], first_value[i], first_unknown_ns[i], phase);
      end else if (flag_unknown_idle[i]) begin
        $display("RESET-X note %s unknown while its valid is low", names[i]);
      end
    end

    $display("RESET-X %0d core and %0d fabric samples, %0d idle core cycles after reset",
             core_samples, fabric_samples, IDLE_CYCLES);
    if (misses != 0)
      $fatal(1, "RESET-X FAIL %0d of %0d control outputs unknown", misses, OUTPUTS);
    $display("RESET-X PASS all %0d control outputs known after reset", OUTPUTS);
    $finish;
  end

endmodule
