// ============================================================================
// srf_core.sv    Core-clock logic of the force engine top
// ============================================================================

module srf_core
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Configuration
  input  logic [9:0]         cfg_nx_m1,
  input  logic [9:0]         cfg_ny_m1,
  input  logic [9:0]         cfg_nz_m1,
  input  logic [9:0]         cfg_x0,
  input  logic [9:0]         cfg_y0,
  input  logic [9:0]         cfg_z0,
  input  logic [29:0]        cfg_icount,
  input  logic [3:0]         cfg_shift,
  input  logic [5:0]         cfg_ushift,
  input  logic [5:0]         cfg_pexp,
  input  logic [7:0]         cfg_fscale,
  input  logic [39:0]        cfg_rc2,
  input  logic [39:0]        cfg_eps2,
  input  logic [143:0]       cfg_coef,

  // Run control
  input  logic               run_start,
  output logic               run_busy,
  output logic               run_done,
  output logic [31:0]        run_cycles,
  output logic [31:0]        run_records,
  output logic               proto_err,

  // Particle memory
  output logic               creq_valid,
  input  logic               creq_ready,
  output logic [63:0]        creq_data,
  input  logic               part_valid,
  output logic               part_ready,
  input  logic [127:0]       part_data,
  input  logic               part_last,

  // Integrator
  output logic               force_valid,
  input  logic               force_ready,
  output logic [127:0]       force_data,
  output logic               force_last,

  // Tiles
  output logic [7:0][2:0]    tile_bc_kind,
  output logic [7:0]         tile_bc_sel,
  output logic [7:0][3:0]    tile_bc_slot,
  output logic [7:0]         tile_bc_first,
  output logic [7:0]         tile_bc_last,
  output logic [7:0]         tile_bc_noreact,
  output logic [7:0][127:0]  tile_bc_data,
  input  logic [7:0][1:0]    tile_res_kind,
  input  logic [7:0][119:0]  tile_res_data
);

  // Run
  logic                           run_begin;
  logic                           walk_done;
  logic                           protocol_error;

  // Requests and answers
  logic                           request_issue;
  logic [1:0]                     request_kind;
  logic [15:0]                    request_expect;
  logic [LENGTH_BITS-1:0]         request_planned;
  logic [ENTRY_BITS-1:0]          request_base;
  logic                           request_select;
  logic                           answer_done;
  logic                           answer_group;
  logic [15:0]                    answer_count;

  // Groups
  logic                           shadow_free;
  logic [1:0]                     parity_free;
  logic                           group_issue;
  logic                           group_parity;
  logic [SIZE_BITS-1:0]           group_size;
  logic                           group_final;

  // Lists and bank pairs
  logic                           list_open;
  logic                           list_close;
  logic                           list_pair;
  logic [LENGTH_BITS-1:0]         list_length;
  logic [LENGTH_BITS-1:0]         list_own;
  logic                           list_first;
  logic                           list_last;
  logic                           list_resident;
  logic [1:0][2:0]                pair_state;
  logic [1:0][LENGTH_BITS-1:0]    pair_length;
  logic [1:0][LENGTH_BITS-1:0]    pair_own;
  logic [1:0]                     pair_first;
  logic [1:0]                     pair_last;
  logic [1:0]                     pair_resident;
  logic [1:0]                     pair_first_pass;
  logic [1:0]                     pair_settled;
  logic [1:0][LENGTH_BITS-1:0]    pair_written;
  logic [1:0]                     pair_free;

  // Passes
  logic                           pass_start;
  logic                           pass_end;
  logic                           pass_release;
  logic                           pass_pair;
  logic                           react_issue;
  logic                           pass_idle;
  logic                           jread;
  logic [ENTRY_BITS-1:0]          jread_address;

  // i queue and index queue
  logic                           load_valid;
  logic [95:0]                    load_data;
  logic [POSITION_BITS-1:0]       load_position;
  logic                           load_empty;
  logic                           load_pop;
  logic                           index_write;
  logic                           index_parity;
  logic [POSITION_BITS-1:0]       index_position;
  logic [31:0]                    index_value;

  // Banks
  logic                           fill_write;
  logic                           fill_pair;
  logic [ENTRY_BITS-1:0]          fill_address;
  logic [127:0]                   fill_data;
  logic [1:0][127:0]              jdata;
  logic [1:0][127:0]              react_rdata;

  // Broadcast beat
  logic [2:0]                     beat_kind;
  logic [2:0]                     beat_tile;
  logic [SLOT_BITS-1:0]           beat_slot;
  logic                           beat_first;
  logic                           beat_last;
  logic                           beat_noreact;
  logic [127:0]                   beat_data;

  // Results and write-back
  logic                           writeback_valid;
  writeback_t                     writeback_entry;
  logic [RESULT_DELAY-1:0]        stage_valid;
  writeback_t [RESULT_DELAY-1:0]  stage;
  logic [119:0]                   north_sum;
  logic [119:0]                   south_sum;
  logic [119:0]                   sum;
  logic                           rmw_read;
  logic                           rmw_read_pair;
  logic [ENTRY_BITS-1:0]          rmw_read_address;
  logic                           rmw_write;
  logic                           rmw_write_pair;
  logic [ENTRY_BITS-1:0]          rmw_write_address;
  logic [1:0][119:0]              rmw_write_data;
  logic                           react_retire;
  logic                           retire_last;
  logic                           retire_pair;
  logic                           drain_lookup;

  // West views of the write-back line
  logic                           bank_read;
  logic                           bank_read_pair;
  logic                           bank_write;
  logic                           bank_write_pair;
  logic                           drain_ahead;
  logic [RETURN_DELAY:0]          return_react;
  logic [RETURN_DELAY:0]          return_last;
  logic [RETURN_DELAY:0]          return_pair;
  logic [RETURN_DELAY:0]          return_drain;
  logic [RETURN_DELAY:0]          return_parity;

  // Readout and output
  logic                           readout_end;
  logic                           readout_pair;
  logic                           readout_read;
  logic [ENTRY_BITS-1:0]          readout_address;
  logic                           readout_valid;
  logic [31:0]                    readout_index;
  logic [119:0]                   readout_force;
  logic                           drain_allowed;
  logic                           readout_allowed;
  logic                           drain_issue;
  logic                           output_empty;

  assign run_begin = run_start && !run_busy;

  // ---------------------------------------------------------------------------
  // Scheduling
  // ---------------------------------------------------------------------------

  srf_run u_run (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run_start      (run_begin),
    .walk_done      (walk_done),
    .pass_idle      (pass_idle),
    .pair_free      (pair_free),
    .output_empty   (output_empty),
    .protocol_error (protocol_error),
    .run_busy       (run_busy),
    .run_done       (run_done),
    .run_cycles     (run_cycles),
    .proto_err      (proto_err)
  );

  srf_plan u_plan (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run_start       (run_begin),
    .cfg_nx_m1       (cfg_nx_m1),
    .cfg_ny_m1       (cfg_ny_m1),
    .cfg_nz_m1       (cfg_nz_m1),
    .cfg_x0          (cfg_x0),
    .cfg_y0          (cfg_y0),
    .cfg_z0          (cfg_z0),
    .cfg_icount      (cfg_icount),
    .walk_done       (walk_done),
    .creq_valid      (creq_valid),
    .creq_ready      (creq_ready),
    .creq_data       (creq_data),
    .request_issue   (request_issue),
    .request_kind    (request_kind),
    .request_expect  (request_expect),
    .request_planned (request_planned),
    .request_base    (request_base),
    .request_select  (request_select),
    .answer_done     (answer_done),
    .answer_count    (answer_count),
    .shadow_free     (shadow_free),
    .parity_free     (parity_free),
    .group_issue     (group_issue),
    .group_parity    (group_parity),
    .group_size      (group_size),
    .group_final     (group_final),
    .pair_free       (pair_free),
    .list_open       (list_open),
    .list_close      (list_close),
    .list_pair       (list_pair),
    .list_length     (list_length),
    .list_own        (list_own),
    .list_first      (list_first),
    .list_last       (list_last),
    .list_resident   (list_resident)
  );

  srf_pairs u_pairs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .list_open       (list_open),
    .list_close      (list_close),
    .list_pair       (list_pair),
    .list_length     (list_length),
    .list_own        (list_own),
    .list_first      (list_first),
    .list_last       (list_last),
    .list_resident   (list_resident),
    .pass_start      (pass_start),
    .pass_end        (pass_end),
    .pass_release    (pass_release),
    .pass_pair       (pass_pair),
    .react_issue     (react_issue),
    .react_retire    (return_react[RETURN_DELAY]),
    .retire_last     (return_last[RETURN_DELAY]),
    .retire_pair     (return_pair[RETURN_DELAY]),
    .readout_end     (readout_end),
    .readout_pair    (readout_pair),
    .pair_state      (pair_state),
    .pair_length     (pair_length),
    .pair_own        (pair_own),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_resident   (pair_resident),
    .pair_first_pass (pair_first_pass),
    .pair_settled    (pair_settled),
    .pair_written    (pair_written),
    .pair_free       (pair_free)
  );

  srf_pass u_pass (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .run_start           (run_begin),
    .cfg_rc2             (cfg_rc2),
    .cfg_eps2            (cfg_eps2),
    .cfg_shift           (cfg_shift),
    .cfg_ushift          (cfg_ushift),
    .cfg_pexp            (cfg_pexp),
    .cfg_fscale          (cfg_fscale),
    .cfg_coef            (cfg_coef),
    .group_issue         (group_issue),
    .group_parity        (group_parity),
    .group_size          (group_size),
    .group_final         (group_final),
    .group_answered      (answer_group),
    .shadow_free         (shadow_free),
    .parity_free         (parity_free),
    .drain_retire        (return_drain[RETURN_DELAY]),
    .drain_retire_parity (return_parity[RETURN_DELAY]),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .load_position       (load_position),
    .load_empty          (load_empty),
    .load_pop            (load_pop),
    .pair_state          (pair_state),
    .pair_length         (pair_length),
    .pair_own            (pair_own),
    .pair_first          (pair_first),
    .pair_last           (pair_last),
    .pair_resident       (pair_resident),
    .pair_first_pass     (pair_first_pass),
    .pass_start          (pass_start),
    .pass_end            (pass_end),
    .pass_release        (pass_release),
    .pass_pair           (pass_pair),
    .react_issue         (react_issue),
    .jread               (jread),
    .jread_address       (jread_address),
    .jdata               (jdata),
    .drain_allowed       (drain_allowed),
    .drain_issue         (drain_issue),
    .bc_kind             (beat_kind),
    .bc_tile             (beat_tile),
    .bc_slot             (beat_slot),
    .bc_first            (beat_first),
    .bc_last             (beat_last),
    .bc_noreact          (beat_noreact),
    .bc_data             (beat_data),
    .writeback_valid     (writeback_valid),
    .writeback_entry     (writeback_entry),
    .idle                (pass_idle)
  );

  // ---------------------------------------------------------------------------
  // Particle intake and banks
  // ---------------------------------------------------------------------------

  srf_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .creq_taken      (creq_valid && creq_ready),
    .part_valid      (part_valid),
    .part_ready      (part_ready),
    .part_data       (part_data),
    .part_last       (part_last),
    .request_issue   (request_issue),
    .request_kind    (request_kind),
    .request_expect  (request_expect),
    .request_planned (request_planned),
    .request_base    (request_base),
    .request_select  (request_select),
    .answer_done     (answer_done),
    .answer_group    (answer_group),
    .answer_count    (answer_count),
    .protocol_error  (protocol_error),
    .fill_write      (fill_write),
    .fill_pair       (fill_pair),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_position   (load_position),
    .load_empty      (load_empty),
    .load_pop        (load_pop),
    .index_write     (index_write),
    .index_parity    (index_parity),
    .index_position  (index_position),
    .index_value     (index_value)
  );

  srf_banks u_banks (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_write        (fill_write),
    .fill_pair         (fill_pair),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .jread             (jread),
    .jread_pair        (pass_pair),
    .jread_address     (jread_address),
    .rmw_read          (rmw_read),
    .rmw_read_pair     (rmw_read_pair),
    .rmw_read_address  (rmw_read_address),
    .rmw_write         (rmw_write),
    .rmw_write_pair    (rmw_write_pair),
    .rmw_write_address (rmw_write_address),
    .rmw_write_data    (rmw_write_data),
    .readout_read      (readout_read),
    .readout_pair      (readout_pair),
    .readout_address   (readout_address),
    .jdata             (jdata),
    .react_rdata       (react_rdata)
  );

  // ---------------------------------------------------------------------------
  // Broadcast trunks, north row tiles 0 to 3 and south row tiles 4 to 7
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < 2; row++) begin : gen_row
    localparam int FIRST = row * COLUMNS;

    srf_trunk #(
      .ROW (row)
    ) u_trunk (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .beat_kind    (beat_kind),
      .beat_tile    (beat_tile),
      .beat_slot    (beat_slot),
      .beat_first   (beat_first),
      .beat_last    (beat_last),
      .beat_noreact (beat_noreact),
      .beat_data    (beat_data),
      .bc_kind      (tile_bc_kind[FIRST +: COLUMNS]),
      .bc_sel       (tile_bc_sel[FIRST +: COLUMNS]),
      .bc_slot      (tile_bc_slot[FIRST +: COLUMNS]),
      .bc_first     (tile_bc_first[FIRST +: COLUMNS]),
      .bc_last      (tile_bc_last[FIRST +: COLUMNS]),
      .bc_noreact   (tile_bc_noreact[FIRST +: COLUMNS]),
      .bc_data      (tile_bc_data[FIRST +: COLUMNS])
    );
  end

  // ---------------------------------------------------------------------------
  // Reduction and write-back
  // ---------------------------------------------------------------------------

  srf_reduce u_reduce_north (
    .clk      (clk),
    .res_data (tile_res_data[0 +: COLUMNS]),
    .sum      (north_sum)
  );

  srf_reduce u_reduce_south (
    .clk      (clk),
    .res_data (tile_res_data[COLUMNS +: COLUMNS]),
    .sum      (south_sum)
  );

  srf_reduce_join u_join (
    .clk   (clk),
    .north (north_sum),
    .south (south_sum),
    .sum   (sum)
  );

  srf_wbline u_wbline (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_valid (writeback_valid),
    .entry       (writeback_entry),
    .stage_valid (stage_valid),
    .stage       (stage)
  );

  srf_rmw u_rmw (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahead_valid      (stage_valid[READ_TAP-1]),
    .ahead_drain      (stage[READ_TAP-1].drain),
    .ahead_first_pass (stage[READ_TAP-1].first_pass),
    .ahead_pair       (stage[READ_TAP-1].select),
    .ahead_address    (stage[READ_TAP-1].address),
    .done_valid       (stage_valid[RESULT_DELAY-1]),
    .done_drain       (stage[RESULT_DELAY-1].drain),
    .done_first_pass  (stage[RESULT_DELAY-1].first_pass),
    .done_last_pass   (stage[RESULT_DELAY-1].last_pass),
    .done_pair        (stage[RESULT_DELAY-1].select),
    .done_address     (stage[RESULT_DELAY-1].address),
    .sum              (sum),
    .react_rdata      (react_rdata),
    .read             (rmw_read),
    .read_pair        (rmw_read_pair),
    .read_address     (rmw_read_address),
    .write            (rmw_write),
    .write_pair       (rmw_write_pair),
    .write_address    (rmw_write_address),
    .write_data       (rmw_write_data),
    .retire           (react_retire),
    .retire_last      (retire_last),
    .retire_pair      (retire_pair)
  );

  assign drain_lookup = stage_valid[RESULT_DELAY-2] && stage[RESULT_DELAY-2].drain;

  // ---------------------------------------------------------------------------
  // Write-back views for the west
  // ---------------------------------------------------------------------------

  // The line ends in the east with the read-modify-write and the force
  // output. The readout needs the bank cycles of the read-modify-write and
  // the drains at the read tap in the same cycle, so it gets registered
  // copies loaded from the stage before, which stand beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read   <= 1'b0;
      bank_write  <= 1'b0;
      drain_ahead <= 1'b0;
    end
    else begin
      bank_read   <= stage_valid[READ_TAP-1] && !stage[READ_TAP-1].drain && !stage[READ_TAP-1].first_pass;
      bank_write  <= stage_valid[RESULT_DELAY-1] && !stage[RESULT_DELAY-1].drain;
      drain_ahead <= stage_valid[READ_TAP-1] && stage[READ_TAP-1].drain;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_pair  <= stage[READ_TAP-1].select;
    bank_write_pair <= stage[RESULT_DELAY-1].select;
  end

  // Retired updates and drains go back to the scheduler through
  // RETURN_DELAY registers. They only free a bank pair or an index half
  // later than they could.
  assign return_react[0] = react_retire;
  assign return_last[0]  = retire_last;
  assign return_pair[0]  = retire_pair;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_drain[0] <= 1'b0;
    else
      return_drain[0] <= stage_valid[RESULT_DELAY-1] && stage[RESULT_DELAY-1].drain && stage[RESULT_DELAY-1].last;
  end

  always_ff @(posedge clk) begin
    return_parity[0] <= stage[RESULT_DELAY-1].select;
  end

  for (genvar step = 1; step <= RETURN_DELAY; step++) begin : gen_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_react[step] <= 1'b0;
        return_last[step]  <= 1'b0;
        return_drain[step] <= 1'b0;
      end
      else begin
        return_react[step] <= return_react[step-1];
        return_last[step]  <= return_last[step-1];
        return_drain[step] <= return_drain[step-1];
      end
    end

    always_ff @(posedge clk) begin
      return_pair[step]   <= return_pair[step-1];
      return_parity[step] <= return_parity[step-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Readout and force output
  // ---------------------------------------------------------------------------

  srf_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run_start       (run_begin),
    .pair_state      (pair_state),
    .pair_length     (pair_length),
    .pair_own        (pair_own),
    .pair_written    (pair_written),
    .pair_settled    (pair_settled),
    .readout_end     (readout_end),
    .readout_pair    (readout_pair),
    .jread           (jread),
    .jread_pair      (pass_pair),
    .rmw_read        (bank_read),
    .rmw_read_pair   (bank_read_pair),
    .rmw_write       (bank_write),
    .rmw_write_pair  (bank_write_pair),
    .read            (readout_read),
    .read_address    (readout_address),
    .jdata           (jdata),
    .react_rdata     (react_rdata),
    .readout_allowed (readout_allowed),
    .drain_ahead     (drain_ahead),
    .record_valid    (readout_valid),
    .record_index    (readout_index),
    .record_force    (readout_force)
  );

  srf_force_out u_force_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run_start       (run_begin),
    .index_write     (index_write),
    .index_parity    (index_parity),
    .index_position  (index_position),
    .index_value     (index_value),
    .lookup_valid    (drain_lookup),
    .lookup_parity   (stage[RESULT_DELAY-2].select),
    .lookup_position (stage[RESULT_DELAY-2].address[POSITION_BITS-1:0]),
    .sum             (sum),
    .readout_valid   (readout_valid),
    .readout_index   (readout_index),
    .readout_force   (readout_force),
    .drain_reserve   (drain_issue),
    .readout_reserve (readout_read),
    .drain_allowed   (drain_allowed),
    .readout_allowed (readout_allowed),
    .force_valid     (force_valid),
    .force_ready     (force_ready),
    .force_data      (force_data),
    .force_last      (force_last),
    .records         (run_records),
    .empty           (output_empty)
  );

  // ---------------------------------------------------------------------------
  // Tile latency check
  // ---------------------------------------------------------------------------

  // Every expected result must come from all eight tiles in the same cycle:
  // REACT from each tile for a j beat, IFORCE from the addressed tile for a
  // drain, NONE everywhere else. Column c sees the beat 1 + c cycles after it
  // leaves the scheduler.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_latency
    localparam int TAP = 1 + (tile % COLUMNS) + TILE_LATENCY;

    property tile_result_on_time;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        tile_res_kind[tile] == (!stage_valid[TAP]                     ? RES_NONE
                              : !stage[TAP].drain                     ? RES_REACT
                              : (stage[TAP].address[2:0] == 3'(tile)) ? RES_IFORCE
                              :                                         RES_NONE);
    endproperty

    assert property (tile_result_on_time)
      else $error("tile %0d gave result kind %0d out of step with the write-back line", tile, tile_res_kind[tile]);
  end

endmodule
