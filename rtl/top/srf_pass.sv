// ============================================================================
// srf_pass.sv    Passes, drains, loads and the broadcast beat
// ============================================================================

module srf_pass
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Run
  input  logic                        run_start,
  input  logic [39:0]                 cfg_rc2,
  input  logic [39:0]                 cfg_eps2,
  input  logic [3:0]                  cfg_shift,
  input  logic [5:0]                  cfg_ushift,
  input  logic [5:0]                  cfg_pexp,
  input  logic [7:0]                  cfg_fscale,
  input  logic [143:0]                cfg_coef,

  // Groups
  input  logic                        group_issue,
  input  logic                        group_parity,
  input  logic [SIZE_BITS-1:0]        group_size,
  input  logic                        group_final,
  input  logic                        group_answered,
  output logic                        shadow_free,
  output logic [1:0]                  parity_free,
  input  logic                        drain_retire,
  input  logic                        drain_retire_parity,

  // i queue
  input  logic                        load_valid,
  input  logic [95:0]                 load_data,
  input  logic [POSITION_BITS-1:0]    load_position,
  input  logic                        load_empty,
  output logic                        load_pop,

  // Bank pairs
  input  logic [1:0][2:0]             pair_state,
  input  logic [1:0][LENGTH_BITS-1:0] pair_length,
  input  logic [1:0][LENGTH_BITS-1:0] pair_own,
  input  logic [1:0]                  pair_first,
  input  logic [1:0]                  pair_last,
  input  logic [1:0]                  pair_resident,
  input  logic [1:0]                  pair_first_pass,
  output logic                        pass_start,
  output logic                        pass_end,
  output logic                        pass_release,
  output logic                        pass_pair,
  output logic                        react_issue,

  // j bank reads
  output logic                        jread,
  output logic [ENTRY_BITS-1:0]       jread_address,
  input  logic [1:0][127:0]           jdata,

  // Output queue places
  input  logic                        drain_allowed,
  output logic                        drain_issue,

  // Broadcast beat
  output logic [2:0]                  bc_kind,
  output logic [2:0]                  bc_tile,
  output logic [SLOT_BITS-1:0]        bc_slot,
  output logic                        bc_first,
  output logic                        bc_last,
  output logic                        bc_noreact,
  output logic [127:0]                bc_data,

  // Write-back entry, entering with the beat
  output logic                        writeback_valid,
  output writeback_t                  writeback_entry,

  output logic                        idle
);

  // Pass
  logic                   pass_active;
  logic                   pointer;
  logic                   pass_parity;
  logic [LENGTH_BITS-1:0] read_entry;
  logic [LENGTH_BITS-1:0] current_entry;
  logic                   pair_ready;
  logic                   read_now;
  logic                   read_stage1;
  logic                   read_stage2;
  logic                   held;
  logic                   fresh;
  logic [127:0]           held_data;
  logic [127:0]           jpart_data;
  logic                   read_busy;
  logic [GAP_BITS-1:0]    gap;

  // Entry in flight from the j bank
  logic [ENTRY_BITS-1:0]  entry_address;
  logic                   entry_noreact;
  logic                   entry_first;
  logic                   entry_last;
  logic                   entry_final;
  logic                   entry_first_pass;

  // Groups
  logic                   shadow_busy;
  logic                   group_loaded;
  logic                   shadow_ready;
  logic [1:0]             parity_live;
  logic [SIZE_BITS-1:0]   group_sizes [2];
  logic [1:0]             group_finals;

  // Drains
  logic                   drain_active;
  logic                   drain_parity;
  logic [SIZE_BITS-1:0]   drain_position;
  logic [SIZE_BITS-1:0]   drain_count;
  logic                   drain_last;
  logic [GAP_BITS-1:0]    holdback;
  logic                   drains_clear;

  // Configuration words
  logic [1:0]             config_left;
  logic [127:0]           config_word;

  // Beat choice
  logic                   jpart;
  logic                   drain_now;
  logic                   load_now;
  logic                   config_now;
  logic [2:0]             kind_next;
  logic [2:0]             tile_next;
  logic [SLOT_BITS-1:0]   slot_next;
  logic [127:0]           data_next;

  // ---------------------------------------------------------------------------
  // j reads, three cycles ahead of the beat
  // ---------------------------------------------------------------------------

  assign pair_ready    = (pair_state[pointer] == PAIR_READY);
  assign current_entry = pass_active ? read_entry : '0;
  assign read_busy     = read_stage1 || read_stage2 || held;
  assign read_now      = (pass_active || pair_ready) && !read_busy && (gap <= GAP_BITS'(READ_LATENCY)) && (current_entry < pair_length[pointer]);
  assign pass_start    = read_now && !pass_active;
  assign jread         = read_now;
  assign jread_address = current_entry[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      fresh       <= 1'b0;
      held        <= 1'b0;
    end
    else begin
      read_stage1 <= read_now;
      read_stage2 <= read_stage1;
      fresh       <= read_stage2;
      held        <= read_stage2 || (held && !jpart);
    end
  end

  // The readout may read this bank while a j entry waits, so the entry is
  // copied when it returns and the wrapper's held data is used only then.
  logic held_clock;

  srf_icg u_held_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= jdata[pointer];
  end

  assign jpart_data = fresh ? jdata[pointer] : held_data;

  logic entry_clock;

  srf_icg u_entry_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_address    <= current_entry[ENTRY_BITS-1:0];
    entry_noreact    <= (current_entry < pair_own[pointer]);
    entry_first      <= pair_first[pointer] && (current_entry == '0);
    entry_last       <= pair_last[pointer] && (current_entry == pair_length[pointer] - LENGTH_BITS'(1));
    entry_final      <= (current_entry == pair_length[pointer] - LENGTH_BITS'(1));
    entry_first_pass <= pair_first_pass[pointer];
    read_entry       <= current_entry + LENGTH_BITS'(1);
  end

  // Pass position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pointer     <= 1'b0;
      pass_parity <= 1'b0;
    end
    else if (run_start) begin
      pointer     <= 1'b0;
      pass_parity <= 1'b0;
    end
    else begin
      if (read_now)
        pass_active <= 1'b1;
      if (jpart && entry_final) begin
        pass_active <= 1'b0;
        if (pass_release)
          pointer <= ~pointer;
      end
      if (jpart && entry_last)
        pass_parity <= ~pass_parity;
    end
  end

  assign pass_pair    = pointer;
  assign pass_end     = jpart && entry_final;
  assign pass_release = !pair_resident[pointer] || group_finals[pass_parity];
  assign react_issue  = jpart && !entry_noreact;

  // Spacing of j beats
  always_ff @(posedge clk) begin
    if (!rst_n)
      gap <= '0;
    else if (jpart)
      gap <= GAP_BITS'(SLOTS - 1);
    else if (gap != '0)
      gap <= gap - GAP_BITS'(1);
  end

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_busy  <= 1'b0;
      group_loaded <= 1'b0;
      parity_live  <= 2'b00;
    end
    else begin
      if (group_issue) begin
        shadow_busy               <= 1'b1;
        parity_live[group_parity] <= 1'b1;
      end
      if (group_answered)
        group_loaded <= 1'b1;
      if (jpart && entry_first) begin
        shadow_busy  <= 1'b0;
        group_loaded <= 1'b0;
      end
      if (drain_retire)
        parity_live[drain_retire_parity] <= 1'b0;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : gen_group
    logic                 group_clock;
    logic [SIZE_BITS-1:0] size;
    logic                 final_group;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (group_issue && group_parity == 1'(parity)),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      size        <= group_size;
      final_group <= group_final;
    end

    assign group_sizes[parity]  = size;
    assign group_finals[parity] = final_group;
  end

  // A group's first j beat waits until every load of it has been issued.
  assign shadow_ready = group_loaded && load_empty;
  assign shadow_free  = !shadow_busy;
  assign parity_free  = ~parity_live;

  // ---------------------------------------------------------------------------
  // Drains
  // ---------------------------------------------------------------------------

  assign drain_last   = (drain_position == drain_count - SIZE_BITS'(1));
  assign drains_clear = !drain_active && (holdback == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_parity <= 1'b0;
      holdback     <= '0;
    end
    else begin
      if (jpart && entry_last) begin
        drain_active <= 1'b1;
        drain_parity <= pass_parity;
      end
      if (drain_now && drain_last)
        drain_active <= 1'b0;
      if (drain_now && drain_last)
        holdback <= GAP_BITS'(SLOTS);
      else if (holdback != '0)
        holdback <= holdback - GAP_BITS'(1);
    end
  end

  logic drain_clock;

  srf_icg u_drain_gate (
    .clk         (clk),
    .enable      ((jpart && entry_last) || drain_now),
    .test_enable (scan_en),
    .gclk        (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (jpart && entry_last) begin
      drain_position <= '0;
      drain_count    <= group_sizes[pass_parity];
    end
    else begin
      drain_position <= drain_position + SIZE_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration words at run start
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_left <= 2'd0;
    else if (run_start)
      config_left <= 2'd3;
    else if (config_now)
      config_left <= config_left - 2'd1;
  end

  always_comb begin
    case (config_left)
      2'd3:    config_word = {24'd0, cfg_fscale, cfg_pexp, cfg_ushift, cfg_shift, cfg_eps2, cfg_rc2};
      2'd2:    config_word = {8'd0, cfg_coef[119:0]};
      default: config_word = {104'd0, cfg_coef[143:120]};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Beat choice: JPART, IDRAIN, ILOAD, CONFIG, IDLE
  // ---------------------------------------------------------------------------

  // The last j beat of a group waits until every drain of the group before it
  // has entered and SLOTS + 1 cycles have passed, so the tiles' drain
  // registers are read before they are overwritten.
  assign jpart      = held && (gap == '0) && (!entry_first || shadow_ready) && (!entry_last || drains_clear);
  assign drain_now  = !jpart && drain_active && drain_allowed;
  assign load_now   = !jpart && !drain_now && load_valid && (config_left == 2'd0);
  assign config_now = !jpart && !drain_now && !load_now && (config_left != 2'd0);

  assign load_pop    = load_now;
  assign drain_issue = drain_now;

  always_comb begin
    kind_next = BC_IDLE;
    tile_next = 3'd0;
    slot_next = '0;
    data_next = config_word;
    if (config_now) begin
      kind_next = BC_CONFIG;
      slot_next = SLOT_BITS'(2'd3 - config_left);
    end
    if (load_now) begin
      kind_next = BC_ILOAD;
      tile_next = load_position[2:0];
      slot_next = SLOT_BITS'(load_position >> 3);
      data_next = {32'd0, load_data};
    end
    if (drain_now) begin
      kind_next = BC_IDRAIN;
      tile_next = drain_position[2:0];
      slot_next = SLOT_BITS'(drain_position >> 3);
    end
    if (jpart) begin
      kind_next = BC_JPART;
      data_next = jpart_data;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_kind    <= BC_IDLE;
      bc_tile    <= 3'd0;
      bc_slot    <= '0;
      bc_first   <= 1'b0;
      bc_last    <= 1'b0;
      bc_noreact <= 1'b0;
    end
    else begin
      bc_kind    <= kind_next;
      bc_tile    <= tile_next;
      bc_slot    <= slot_next;
      bc_first   <= jpart && entry_first;
      bc_last    <= jpart && entry_last;
      bc_noreact <= jpart && entry_noreact;
    end
  end

  logic data_clock;

  srf_icg u_data_gate (
    .clk         (clk),
    .enable      (kind_next != BC_IDLE),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    bc_data <= data_next;
  end

  // Write-back entry
  assign writeback_valid = react_issue || drain_now;

  always_comb begin
    writeback_entry            = '0;
    writeback_entry.drain      = drain_now;
    writeback_entry.select     = drain_now ? drain_parity : pointer;
    writeback_entry.address    = drain_now ? ENTRY_BITS'(drain_position) : entry_address;
    writeback_entry.first_pass = !drain_now && entry_first_pass;
    writeback_entry.last_pass  = !drain_now && pass_release;
    writeback_entry.last       = drain_now && drain_last;
  end

  assign idle = !pass_active && !read_busy && !drain_active && !shadow_busy && (parity_live == 2'b00) && (config_left == 2'd0);

  // ---------------------------------------------------------------------------
  // Drain rule checks
  // ---------------------------------------------------------------------------

  // A group's last j beat never enters while drains of the group before are
  // left, nor within SLOTS cycles of the last of them, so no tile's drain
  // register is overwritten before its drain result has left.
  property last_jpart_after_drains;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (jpart && entry_last) |-> !drain_active;
  endproperty

  assert property (last_jpart_after_drains)
    else $error("last j beat of a group while drains of the group before are left");

  for (genvar distance = 1; distance <= SLOTS; distance++) begin : gen_drain_distance
    property last_jpart_clear_of_drain;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        (jpart && entry_last) |-> !$past(drain_now, distance);
    endproperty

    assert property (last_jpart_clear_of_drain)
      else $error("last j beat of a group %0d cycles after a drain", distance);
  end

endmodule
