// ============================================================================
// srf_tile.sv    Pair-force tile
// ============================================================================

module srf_tile
  import srf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   bc_kind,
  input  logic         bc_sel,
  input  logic [3:0]   bc_slot,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic         bc_noreact,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] bc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]   res_kind,
  output logic [119:0] res_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out
);

  // Stage numbers of the pair pipeline
  localparam int STAGES          = 27;
  localparam int STAGE_SQUARE    = 3;
  localparam int STAGE_NORMALIZE = 5;
  localparam int STAGE_CUTOFF    = 5;
  localparam int STAGE_CORRECT   = 10;
  localparam int STAGE_MAGNITUDE = 22;
  localparam int STAGE_VALUE     = STAGES - 1;
  localparam int DRAIN_DELAY     = SLOTS + STAGES - 1;
  localparam int INDEX_BITS      = $clog2(SLOTS);

  if (STAGES != PIPE_DEPTH) begin : gen_depth_check
    $error("srf_tile has %0d stages but PIPE_DEPTH is %0d", STAGES, PIPE_DEPTH);
  end

  logic                 reset_n;

  logic                 beat_clock;
  logic [2:0]           beat_kind;
  logic                 beat_select;
  logic [SLOT_BITS-1:0] beat_slot;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_noreact;
  logic [119:0]         beat_data;

  logic                 pass;
  logic                 load;
  logic                 drain_request;
  logic [2:0]           configure;

  logic [39:0]          rc2;
  logic [39:0]          eps2;
  logic [3:0]           shift;
  logic [5:0]           ushift;
  logic [5:0]           pexp;
  logic signed [7:0]    fscale;
  logic signed [23:0]   coef0;
  logic signed [23:0]   coef1;
  logic signed [23:0]   coef2;
  logic signed [23:0]   coef3;
  logic signed [23:0]   coef4;
  logic signed [23:0]   coef5;

  logic [STAGE_VALUE:1] valid;
  logic [STAGE_VALUE:2] valid_chain;
  logic [STAGE_VALUE:STAGE_CUTOFF] live;
  logic [STAGE_VALUE:STAGE_CUTOFF+1] live_chain;

  logic                 select_valid;
  logic [SLOT_BITS-1:0] select_slot;
  logic                 select_first;
  logic                 select_last;
  logic                 select_noreact;

  logic [31:0]          difference_x;
  logic [31:0]          difference_y;
  logic [31:0]          difference_z;
  logic                 difference_occupied;

  logic [19:0]          narrowed_x;
  logic [19:0]          narrowed_y;
  logic [19:0]          narrowed_z;
  logic [19:0]          product_difference_x;
  logic [19:0]          product_difference_y;
  logic [19:0]          product_difference_z;

  logic [40:0]          softened_sum;
  logic                 pair_in;
  logic [15:0]          fraction_r2;
  logic [15:0]          correction_argument;

  logic [4:0]           half_exponent;
  logic signed [27:0]   softened;
  logic signed [31:0]   correction;

  logic                 kernel_zero;
  logic                 kernel_sign;
  logic signed [7:0]    kernel_exponent;
  logic [14:0]          kernel_significand;

  logic [39:0]          contribution_x;
  logic [39:0]          contribution_y;
  logic [39:0]          contribution_z;
  logic                 carry_x;
  logic                 carry_y;
  logic                 carry_z;

  logic [INDEX_BITS-1:0] pair_slot;
  logic                 pair_slot_first;
  logic                 pair_first;
  logic                 pair_last;
  logic                 pair_noreact;

  logic                  drain_line [1:DRAIN_DELAY];
  logic [INDEX_BITS-1:0] drain_line_slot [1:DRAIN_DELAY];

  logic                 reaction_ready;
  logic [119:0]         reaction;
  logic [119:0]         drained;

  // Reset register
  // The beat kind register takes rst_n itself, so a beat in the first cycle
  // after the reset is accepted while the rest of the tile follows a cycle later.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_kind <= BC_IDLE;
    end
    else begin
      beat_kind <= bc_kind;
    end
  end

  srf_icg u_beat_gate (
    .clk         (clk),
    .enable      (bc_kind != BC_IDLE),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_select <= bc_sel;
    beat_slot <= bc_slot;
    beat_first <= bc_first;
    beat_last <= bc_last;
    beat_noreact <= bc_noreact;
    beat_data <= bc_data[119:0];
  end

  // Beat decode
  assign pass = (beat_kind == BC_JPART);
  assign load = (beat_kind == BC_ILOAD) && beat_select;
  assign drain_request = (beat_kind == BC_IDRAIN) && beat_select && (beat_slot < SLOT_BITS'(SLOTS));

  for (genvar word = 0; word < 3; word++) begin : gen_configure
    assign configure[word] = (beat_kind == BC_CONFIG) && (beat_slot == SLOT_BITS'(word));
  end

  // Configuration words
  for (genvar word = 0; word < 3; word++) begin : gen_configuration
    logic configuration_clock;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (configure[word]),
      .test_enable (scan_en),
      .gclk        (configuration_clock)
    );

    if (word == 0) begin : gen_word0
      always_ff @(posedge configuration_clock) begin
        rc2 <= beat_data[39:0];
        eps2 <= beat_data[79:40];
        shift <= beat_data[83:80];
        ushift <= beat_data[89:84];
        pexp <= beat_data[95:90];
        fscale <= beat_data[103:96];
      end
    end
    else if (word == 1) begin : gen_word1
      always_ff @(posedge configuration_clock) begin
        coef0 <= beat_data[23:0];
        coef1 <= beat_data[47:24];
        coef2 <= beat_data[71:48];
        coef3 <= beat_data[95:72];
        coef4 <= beat_data[119:96];
      end
    end
    else begin : gen_word2
      always_ff @(posedge configuration_clock) begin
        coef5 <= beat_data[23:0];
      end
    end
  end

  // Pair valid chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_chain <= '0;
    end
    else begin
      valid_chain <= valid[STAGE_VALUE-1:1];
    end
  end

  assign valid = {valid_chain, select_valid};

  // Live pair chain, from the cutoff stage
  // A pair that is out leaves every stage register from the cutoff stage on
  // holding its previous value, so these stages load only on live pairs.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live_chain <= '0;
    end
    else begin
      live_chain <= live[STAGE_VALUE-1:STAGE_CUTOFF];
    end
  end

  assign live = {live_chain, valid[STAGE_CUTOFF] & pair_in};

  // Slots and difference, stages 1 and 2
  srf_tile_slots u_slots (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .load                (load),
    .load_slot           (beat_slot),
    .pass                (pass),
    .group_first         (beat_first),
    .group_last          (beat_last),
    .no_reaction         (beat_noreact),
    .position            (beat_data[95:0]),
    .select_valid        (select_valid),
    .select_slot         (select_slot),
    .select_first        (select_first),
    .select_last         (select_last),
    .select_noreact      (select_noreact),
    .difference_x        (difference_x),
    .difference_y        (difference_y),
    .difference_z        (difference_z),
    .difference_occupied (difference_occupied)
  );

  // Pair flags, stage 1 to the accumulators
  srf_tile_delay #(
    .WIDTH (INDEX_BITS + 4),
    .DEPTH (STAGE_VALUE - 1)
  ) u_flag_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[STAGE_VALUE-1:1]),
    .data_in  ({select_slot[INDEX_BITS-1:0], select_slot == '0, select_first, select_last, select_noreact}),
    .data_out ({pair_slot, pair_slot_first, pair_first, pair_last, pair_noreact})
  );

  // Narrowing to the softened sum, stages 2 to 5
  srf_tile_geometry u_geometry (
    .clk                   (clk),
    .scan_en               (scan_en),
    .valid                 (valid[4:2]),
    .shift                 (shift),
    .ushift                (ushift),
    .rc2                   (rc2),
    .eps2                  (eps2),
    .difference_x          (difference_x),
    .difference_y          (difference_y),
    .difference_z          (difference_z),
    .difference_occupied   (difference_occupied),
    .narrowed_difference_x (narrowed_x),
    .narrowed_difference_y (narrowed_y),
    .narrowed_difference_z (narrowed_z),
    .softened_sum          (softened_sum),
    .pair_in               (pair_in),
    .fraction_r2           (fraction_r2)
  );

  // Narrowed differences, held for the force products
  srf_tile_delay #(
    .WIDTH (60),
    .DEPTH (STAGE_MAGNITUDE - STAGE_SQUARE)
  ) u_difference_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   ({live[STAGE_MAGNITUDE-1:STAGE_CUTOFF], valid[STAGE_CUTOFF-1:STAGE_SQUARE]}),
    .data_in  ({narrowed_z, narrowed_y, narrowed_x}),
    .data_out ({product_difference_z, product_difference_y, product_difference_x})
  );

  // Softened term, stages 5 to 19
  srf_tile_soft u_soft (
    .clk             (clk),
    .scan_en         (scan_en),
    .live            (live[19:5]),
    .softened_sum    (softened_sum),
    .half_exponent   (half_exponent),
    .softened        (softened)
  );

  // Correction argument, held until the polynomial starts
  // The polynomial needs ten stages against fifteen for the softened term,
  // and holding its 16-bit argument costs fewer flops than holding its value.
  srf_tile_delay #(
    .WIDTH (16),
    .DEPTH (STAGE_CORRECT - STAGE_NORMALIZE)
  ) u_argument_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (live[STAGE_CORRECT-1:STAGE_NORMALIZE]),
    .data_in  (fraction_r2),
    .data_out (correction_argument)
  );

  // Correction polynomial, stages 10 to 19
  srf_tile_correct u_correct (
    .clk         (clk),
    .scan_en     (scan_en),
    .live        (live[19:10]),
    .coef0       (coef0),
    .coef1       (coef1),
    .coef2       (coef2),
    .coef3       (coef3),
    .coef4       (coef4),
    .coef5       (coef5),
    .fraction_r2 (correction_argument),
    .correction  (correction)
  );

  // Kernel value, stages 19 to 22
  srf_tile_kernel u_kernel (
    .clk                (clk),
    .scan_en            (scan_en),
    .live               (live[22:19]),
    .pexp               (pexp),
    .half_exponent      (half_exponent),
    .softened           (softened),
    .correction         (correction),
    .kernel_zero        (kernel_zero),
    .kernel_sign        (kernel_sign),
    .kernel_exponent    (kernel_exponent),
    .kernel_significand (kernel_significand)
  );

  // Force contribution, stages 22 to 25
  srf_tile_force u_force (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .live               (live[25:22]),
    .value_valid        (valid[25]),
    .fscale             (fscale),
    .kernel_zero        (kernel_zero),
    .kernel_sign        (kernel_sign),
    .kernel_exponent    (kernel_exponent),
    .kernel_significand (kernel_significand),
    .difference_x       (product_difference_x),
    .difference_y       (product_difference_y),
    .difference_z       (product_difference_z),
    .contribution_x     (contribution_x),
    .contribution_y     (contribution_y),
    .contribution_z     (contribution_z),
    .carry_x            (carry_x),
    .carry_y            (carry_y),
    .carry_z            (carry_z)
  );

  // Drain requests, read at the output time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int index = 1; index <= DRAIN_DELAY; index++) begin
        drain_line[index] <= 1'b0;
        drain_line_slot[index] <= '0;
      end
    end
    else begin
      drain_line[1] <= drain_request;
      drain_line_slot[1] <= beat_slot[INDEX_BITS-1:0];
      for (int index = 2; index <= DRAIN_DELAY; index++) begin
        drain_line[index] <= drain_line[index-1];
        drain_line_slot[index] <= drain_line_slot[index-1];
      end
    end
  end

  // Accumulators, stage 26
  srf_tile_accumulate u_accumulate (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .pair_valid      (valid[STAGE_VALUE]),
    .pair_live       (live[STAGE_VALUE]),
    .pair_slot       (pair_slot),
    .pair_slot_first (pair_slot_first),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_noreact    (pair_noreact),
    .contribution_x  (contribution_x),
    .contribution_y  (contribution_y),
    .contribution_z  (contribution_z),
    .carry_x         (carry_x),
    .carry_y         (carry_y),
    .carry_z         (carry_z),
    .drain_slot      (drain_line_slot[DRAIN_DELAY]),
    .reaction_ready  (reaction_ready),
    .reaction        (reaction),
    .drained         (drained)
  );

  // Result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_kind <= RES_NONE;
      res_data <= '0;
    end
    else if (reaction_ready) begin
      res_kind <= RES_REACT;
      res_data <= reaction;
    end
    else if (drain_line[DRAIN_DELAY]) begin
      res_kind <= RES_IFORCE;
      res_data <= drained;
    end
    else begin
      res_kind <= RES_NONE;
      res_data <= '0;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 1'b0;

  // The beat registers load only on an edge that carries a beat: after a
  // cycle with no beat they hold what they held. Outside shift, where the
  // gate's test enable opens it on every edge.
  property beat_registers_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
      bc_kind == BC_IDLE |=> $stable({beat_select, beat_slot, beat_first, beat_last, beat_noreact, beat_data});
  endproperty

  assert property (beat_registers_held)
    else $error("beat registers loaded in a cycle without a beat");

endmodule
