// One search slice: load, forward passes, speculative inverse, output and winner store.
module lfnst_slice
  import lfnst_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  // SCAN
  input  logic                     scan_en,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // STRIP BEATS IN
  input  logic                     strip_valid,
  input  logic                     strip_replay,
  input  logic [255:0]             strip_data,
  input  logic                     strip_last,
  input  logic                     strip_split,
  input  logic [7:0]               strip_cu,
  input  logic [1:0]               strip_index,
  input  logic                     strip_last_strip,
  input  logic [2:0]               strip_width,
  input  logic [2:0]               strip_height,
  input  logic [6:0]               strip_mode,
  input  logic [5:0]               strip_qp,

  // REPLAY REQUEST
  output logic                     fetch_valid,
  output logic                     fetch_split,

  // RECON BEATS OUT
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [255:0]             rec_data,
  output logic [7:0]               rec_cu,
  output logic                     rec_split,
  output logic [1:0]               rec_strip,
  output logic [3:0]               rec_beat,
  output logic                     rec_last,

  // SPLIT TOTALS AND PICK
  output logic                     dec_valid,
  output logic                     dec_split,
  output logic [7:0]               dec_cu,
  output logic [COST_BITS-1:0]     dec_total,
  output logic [1:0]               dec_strips,
  output logic [7:0]               dec_index,
  input  logic                     dec_pick_valid,
  input  logic                     dec_pick_split,

  // LEVEL DRAIN
  output logic                     lvl_valid,
  input  logic                     lvl_ready,
  output logic [191:0]             lvl_data,
  output logic [7:0]               lvl_cu,
  output logic                     lvl_last,

  // KERNEL MEMORY ACCESS
  input  logic                     kw_valid,
  input  logic                     kw_write,
  input  logic                     kw_kernel,
  input  logic [7:0]               kw_addr,
  input  logic [127:0]             kw_data,
  output logic                     kw_rvalid,
  output logic [127:0]             kw_rdata
);

  import lfnst_slice_pkg::*;

  assign scan_out = '0;

  // PORT REGISTERS
  logic         beat_load;
  logic         beat_replay;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_split;
  logic [7:0]   beat_cu;
  logic [1:0]   beat_strip;
  logic         beat_last_strip;
  logic [2:0]   beat_width;
  logic [2:0]   beat_height;
  logic         beat_transposed;
  logic [1:0]   beat_set;
  logic [5:0]   beat_qp;
  logic         access_valid;
  logic         access_write;
  logic         access_kernel;
  logic [7:0]   access_address;
  logic         pick_valid;
  logic         pick_split;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_load <= 1'b0;
      beat_replay <= 1'b0;
      access_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      beat_load <= strip_valid && !strip_replay;
      beat_replay <= strip_replay;
      access_valid <= kw_valid;
      pick_valid <= dec_pick_valid;
    end
  end

  // Kernel words share the beat register, since the top only accesses the
  // kernel memories while no strip is in the slice.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk_core),
    .enable    (strip_valid || strip_replay || kw_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= (strip_valid || strip_replay) ? strip_data : {128'd0, kw_data};

  always_ff @(posedge clk_core) begin
    beat_last <= strip_last;
    beat_split <= strip_split;
    beat_cu <= strip_cu;
    beat_strip <= strip_index;
    beat_last_strip <= strip_last_strip;
    beat_width <= strip_width;
    beat_height <= strip_height;
    beat_transposed <= mode_transposed(strip_mode);
    beat_set <= lfnst_set(strip_mode);
    beat_qp <= strip_qp;
    access_write <= kw_write;
    access_kernel <= kw_kernel;
    access_address <= kw_addr;
    pick_split <= dec_pick_split;
  end

  // The mode is decoded on its way into the port register, to keep the
  // compare off the loader's LF capture enables.
  strip_info_t beat_info;

  assign beat_info = decode_header(beat_cu, beat_strip, beat_last_strip, beat_width, beat_height,
                                   beat_transposed, beat_set, beat_qp);

  // SHARED QUANTIZER LANES
  // The loader's cost0 job has priority; the output stage waits for a free cycle.
  logic [3:0][15:0] output_value;
  logic [5:0]       output_qp;
  logic [3:0][15:0] lanes_level;
  logic [3:0][15:0] lanes_recon;
  logic [3:0][SUM_BITS-1:0] lanes_sum;
  logic [3:0][SUM_BITS-1:0] lanes_carry;
  logic [ENERGY_BITS-1:0] lanes_square_sum;
  logic [ENERGY_BITS-1:0] lanes_square_carry;

  // LOAD
  logic [95:0][15:0]      context_x;
  strip_info_t [1:0]      context_info;
  logic [1:0]             context_allowed;
  logic [1:0]             context_cost_done;
  logic [1:0][SUM_BITS-1:0]    context_best;
  logic [1:0][ENERGY_BITS-1:0] context_energy;
  logic                   ready_valid;
  logic                   ready_split;
  logic                   ready_pop;
  logic                   loader_select;
  logic                   loader_lanes;
  logic [5:0]             loader_qp;
  logic [3:0][15:0]       loader_value;

  strip_loader u_loader (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .beat_valid        (beat_load),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_split        (beat_split),
    .beat_info         (beat_info),
    .context_x         (context_x),
    .context_info      (context_info),
    .context_allowed   (context_allowed),
    .context_cost_done (context_cost_done),
    .context_best      (context_best),
    .context_energy    (context_energy),
    .ready_valid       (ready_valid),
    .ready_split       (ready_split),
    .ready_pop         (ready_pop),
    .lanes_select      (loader_select),
    .lanes_request     (loader_lanes),
    .lanes_qp          (loader_qp),
    .lanes_value       (loader_value),
    .lanes_sum         (lanes_sum),
    .lanes_carry       (lanes_carry),
    .lanes_square_sum  (lanes_square_sum),
    .lanes_square_carry (lanes_square_carry)
  );

  // LANE INPUTS
  // The loader or the output stage is chosen ahead of the lane register, so
  // the select stays off the quantizer rows. A procedural loop, because the
  // top's synthesis reads this module as a black box and takes a generate
  // variable here for a parameter.
  logic [5:0]       lanes_qp;
  logic [3:0][15:0] lanes_value;

  always_ff @(posedge clk_core) begin
    lanes_qp <= loader_select ? loader_qp : output_qp;
    for (int lane = 0; lane < 4; lane++)
      lanes_value[lane] <= loader_select ? loader_value[lane] : output_value[lane];
  end

  quant_lanes #(
    .LANES      (4),
    .TERM_WIDTH (SUM_BITS)
  ) u_lanes (
    .clk             (clk_core),
    .qp              (lanes_qp),
    .value           (lanes_value),
    .level_magnitude (),
    .level_negative  (),
    .level           (lanes_level),
    .square_sum      (lanes_square_sum),
    .square_carry    (lanes_square_carry),
    .recon           (lanes_recon),
    .term_sum        (lanes_sum),
    .term_carry      (lanes_carry)
  );

  // COLUMN SEQUENCER
  column_tag_t      issue_tag;
  logic [1:0]       issue_set;
  logic             strip_start;
  logic             active_split;
  logic             cost_split;
  logic             active_parity;
  logic [1:0]       pass_abort;
  logic [1:0]       pass_final;
  logic [1:0]       pass_win;
  logic [SUM_BITS-1:0] best;
  logic [1:0][15:0] level_valid;
  logic [31:0][15:0]      levels;
  logic             inverse_done;
  logic             inverse_done_kernel;
  logic             z_complete;
  logic             z_kernel;
  logic             z_owner;
  logic             z_release;
  logic             record_ready;
  logic             record_valid;
  logic             record_split;
  logic [1:0]       record_index;
  logic [SUM_BITS-1:0] record_best;
  logic             record_parity;
  strip_info_t      record_info;

  column_seq u_seq (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .ready_valid         (ready_valid),
    .ready_split         (ready_split),
    .ready_pop           (ready_pop),
    .context_info        (context_info),
    .context_allowed     (context_allowed),
    .context_cost_done   (context_cost_done),
    .issue_tag           (issue_tag),
    .issue_set           (issue_set),
    .strip_start         (strip_start),
    .active_split        (active_split),
    .cost_split          (cost_split),
    .active_parity       (active_parity),
    .pass_abort          (pass_abort),
    .pass_final          (pass_final),
    .pass_win            (pass_win),
    .best                (best),
    .level_valid         (level_valid),
    .inverse_done        (inverse_done),
    .inverse_done_kernel (inverse_done_kernel),
    .z_complete          (z_complete),
    .z_kernel            (z_kernel),
    .z_owner             (z_owner),
    .z_release           (z_release),
    .record_ready        (record_ready),
    .record_valid        (record_valid),
    .record_split        (record_split),
    .record_index        (record_index),
    .record_best         (record_best),
    .record_parity     (record_parity),
    .record_info         (record_info)
  );

  // COLUMN PIPELINE
  logic [COLUMNS-1:0][7:0]  entries;
  column_tag_t              word_tag;
  logic [COLUMNS-1:0][23:0] product;
  column_tag_t       product_tag;
  logic [COLUMNS-1:0][48/COLUMNS:0] product_route;
  logic signed [15:0] output_y;
  column_tag_t       output_tag;
  logic [47:0][15:0] z;

  kernel_fetch u_fetch (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .issue_tag      (issue_tag),
    .issue_set      (issue_set),
    .entries        (entries),
    .word_tag       (word_tag),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_kernel  (access_kernel),
    .access_address (access_address),
    .access_data    (beat_data[127:0]),
    .read_valid     (kw_rvalid),
    .read_data      (kw_rdata)
  );

  column_array u_columns (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .entries       (entries),
    .word_tag      (word_tag),
    .context_x     (context_x),
    .issue_tag     (issue_tag),
    .levels        (levels),
    .product       (product),
    .product_tag   (product_tag),
    .product_route (product_route)
  );

  adder_tree u_tree (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .product      (product),
    .product_tag  (product_tag),
    .output_value (output_y),
    .output_tag   (output_tag)
  );

  inverse_acc u_inverse (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .product       (product),
    .product_tag   (product_tag),
    .product_route (product_route),
    .z             (z),
    .done          (inverse_done),
    .done_kernel   (inverse_done_kernel)
  );

  cost_unit u_cost (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .output_value      (output_y),
    .output_tag        (output_tag),
    .strip_start       (strip_start),
    .active_split      (active_split),
    .cost_split        (cost_split),
    .active_parity     (active_parity),
    .context_cost_done (context_cost_done),
    .context_best      (context_best),
    .context_energy    (context_energy),
    .levels            (levels),
    .level_valid       (level_valid),
    .pass_abort        (pass_abort),
    .pass_final        (pass_final),
    .pass_win          (pass_win),
    .best              (best)
  );

  // OUTPUT
  logic        write_valid;
  logic        write_split;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        check_split;
  logic [6:0]  check_offset;
  logic        check_free;
  logic        claim_valid;
  logic        claim_split;
  logic [6:0]  claim_words;
  logic        complete_valid;
  logic        complete_split;
  logic [7:0]  complete_cu;
  logic [8:0]  complete_words;
  logic [7:0]  complete_base;
  logic [1:0]  held_free;

  output_stage u_output (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_split    (record_split),
    .record_index    (record_index),
    .record_best     (record_best),
    .record_parity (record_parity),
    .record_info     (record_info),
    .levels          (levels),
    .z               (z),
    .z_complete      (z_complete),
    .z_kernel        (z_kernel),
    .z_owner         (z_owner),
    .z_release       (z_release),
    .lanes_busy      (loader_lanes),
    .lanes_qp        (output_qp),
    .lanes_value     (output_value),
    .lanes_level     (lanes_level),
    .lanes_recon     (lanes_recon),
    .lanes_sum       (lanes_sum),
    .lanes_carry     (lanes_carry),
    .replay_valid    (beat_replay),
    .replay_data     (beat_data),
    .fetch_valid     (fetch_valid),
    .fetch_split     (fetch_split),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_cu          (rec_cu),
    .rec_split       (rec_split),
    .rec_strip       (rec_strip),
    .rec_beat        (rec_beat),
    .rec_last        (rec_last),
    .write_valid     (write_valid),
    .write_split     (write_split),
    .write_address   (write_address),
    .write_data      (write_data),
    .check_split     (check_split),
    .check_offset    (check_offset),
    .check_free      (check_free),
    .claim_valid     (claim_valid),
    .claim_split     (claim_split),
    .claim_words     (claim_words),
    .complete_valid  (complete_valid),
    .complete_split  (complete_split),
    .complete_cu     (complete_cu),
    .complete_words  (complete_words),
    .complete_base   (complete_base),
    .held_free       (held_free),
    .dec_valid       (dec_valid),
    .dec_split       (dec_split),
    .dec_cu          (dec_cu),
    .dec_total       (dec_total),
    .dec_strips      (dec_strips),
    .dec_index       (dec_index)
  );

  winner_store u_winners (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .write_valid    (write_valid),
    .write_split    (write_split),
    .write_address  (write_address),
    .write_data     (write_data),
    .check_split    (check_split),
    .check_offset   (check_offset),
    .check_free     (check_free),
    .claim_valid    (claim_valid),
    .claim_split    (claim_split),
    .claim_words    (claim_words),
    .complete_valid (complete_valid),
    .complete_split (complete_split),
    .complete_cu    (complete_cu),
    .complete_words (complete_words),
    .complete_base  (complete_base),
    .held_free      (held_free),
    .pick_valid     (pick_valid),
    .pick_split     (pick_split),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .lvl_cu         (lvl_cu),
    .lvl_last       (lvl_last)
  );

endmodule
