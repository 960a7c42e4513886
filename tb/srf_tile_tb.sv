// ============================================================================
// srf_tile_tb.sv    Self-checking testbench of the pair-force tile
// ============================================================================

`timescale 1ns/1ps

module srf_tile_tb;

  import srf_pkg::*;

  // Sizes
  localparam int PROGRAM_MAX   = 65536;
  localparam int RING          = 64;
  localparam int TAGS          = 512;
  localparam int TAIL_CYCLES   = TILE_LATENCY + SLOTS + 8;
  localparam int LATENCY_LIMIT = 32;

  // Reset
  // res_ is judged from the third cycle in which rst_n is low at the pin,
  // since the tile takes rst_n through one register.
  localparam int RESET_CYCLES  = 16;
  localparam int RESET_SETTLE  = 1;

  // Expectation modes
  localparam int EXACT   = 0;
  localparam int CAPTURE = 1;

  // ==========================================================================
  // Clock, reset and tile
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  logic [2:0]   bc_kind    = BC_IDLE;
  logic         bc_sel     = 1'b0;
  logic [3:0]   bc_slot    = '0;
  logic         bc_first   = 1'b0;
  logic         bc_last    = 1'b0;
  logic         bc_noreact = 1'b0;
  logic [127:0] bc_data    = '0;
  logic [1:0]   res_kind;
  logic [119:0] res_data;
  logic         scan_out;

  srf_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_kind    (bc_kind),
    .bc_sel     (bc_sel),
    .bc_slot    (bc_slot),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .bc_noreact (bc_noreact),
    .bc_data    (bc_data),
    .res_kind   (res_kind),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  real period_ns   = 0.943;
  int  period_ps   = 943;
  int  cycle       = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    forever begin
      #((period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    #(period_ns * 4.0 * PROGRAM_MAX);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  // ==========================================================================
  // Program: one beat, reset level and expectation a cycle
  // ==========================================================================

  logic [143:0] prog_beat [0:PROGRAM_MAX-1];
  logic         prog_rst  [0:PROGRAM_MAX-1];
  logic [1:0]   prog_kind [0:PROGRAM_MAX-1];
  logic [119:0] prog_data [0:PROGRAM_MAX-1];
  int           prog_mode [0:PROGRAM_MAX-1];
  int           prog_tag  [0:PROGRAM_MAX-1];
  int           prog_len  = 0;

  int errors     = 0;
  int report_max = 10;

  function automatic void fail(input string text);
    errors++;
    if (errors <= report_max) begin
      $display("mismatch: %s", text);
    end
  endfunction

  task automatic put(input logic [143:0] beat, input logic [1:0] kind,
                     input logic [119:0] data, input int mode, input int tag);
    if (prog_len >= PROGRAM_MAX) begin
      fail($sformatf("program longer than %0d cycles", PROGRAM_MAX));
      return;
    end
    prog_beat[prog_len] = beat;
    prog_rst[prog_len]  = 1'b0;
    prog_kind[prog_len] = kind;
    prog_data[prog_len] = data;
    prog_mode[prog_len] = mode;
    prog_tag[prog_len]  = tag;
    prog_len++;
  endtask

  // Beat fields
  function automatic logic [143:0] beat(input logic [2:0] kind, input logic sel,
                                        input logic [3:0] slot, input logic first,
                                        input logic last, input logic noreact,
                                        input logic [127:0] data);
    logic [143:0] word;
    word          = '0;
    word[127:0]   = data;
    word[130:128] = kind;
    word[131]     = sel;
    word[135:132] = slot;
    word[136]     = first;
    word[137]     = last;
    word[138]     = noreact;
    return word;
  endfunction

  task automatic put_idle(input int count);
    for (int n = 0; n < count; n++) begin
      put(beat(BC_IDLE, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, '0), RES_NONE, '0, EXACT, 0);
    end
  endtask

  // Reset cycles, optionally with beats the tile must ignore
  task automatic put_reset(input int count, input bit with_beats);
    logic [143:0] word;
    for (int n = 0; n < count; n++) begin
      word = beat(BC_IDLE, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, '0);
      if (with_beats) begin
        case (n % 4)
          0: word = beat(BC_ILOAD, 1'b1, 4'(n % SLOTS), 1'b0, 1'b0, 1'b0, {4{32'h0000_0100}});
          1: word = beat(BC_JPART, 1'b0, 4'd0, 1'b1, 1'b1, 1'b0, {4{32'h0000_0104}});
          2: word = beat(BC_IDRAIN, 1'b1, 4'd0, 1'b0, 1'b0, 1'b0, '0);
          default: word = beat(BC_CONFIG, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, '1);
        endcase
      end
      put(word, RES_NONE, '0, EXACT, 0);
      prog_rst[prog_len-1] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Player and checker
  // ==========================================================================

  logic [1:0]   ring_kind [0:RING-1];
  logic [119:0] ring_data [0:RING-1];
  int           ring_mode [0:RING-1];
  int           ring_tag  [0:RING-1];
  int           ring_beat [0:RING-1];

  logic [119:0] seen_data [0:TAGS-1];
  bit           seen      [0:TAGS-1];

  int  judge_from     = 1 + RESET_SETTLE;
  bit  in_reset       = 1'b1;
  int  jpart_cycles [$];
  int  first_latency  = -1;

  task automatic ring_clear();
    for (int n = 0; n < RING; n++) begin
      ring_kind[n] = RES_NONE;
      ring_data[n] = '0;
      ring_mode[n] = EXACT;
      ring_tag[n]  = 0;
      ring_beat[n] = -1;
    end
  endtask

  // Compare res_ of the current cycle, every cycle
  task automatic check_cycle();
    int index;
    int latency;
    index = cycle % RING;
    if (cycle >= judge_from) begin
      if (ring_mode[index] == CAPTURE) begin
        if (res_kind !== ring_kind[index] || $isunknown(res_data)) begin
          fail($sformatf("cycle %0d beat %0d expected kind %0d seen kind %0d data %h",
                         cycle, ring_beat[index], ring_kind[index], res_kind, res_data));
        end
        seen_data[ring_tag[index]] = res_data;
        seen[ring_tag[index]]      = 1'b1;
      end else if (res_kind !== ring_kind[index] || res_data !== ring_data[index]) begin
        fail($sformatf("cycle %0d beat %0d expected %0d %h seen %0d %h",
                       cycle, ring_beat[index], ring_kind[index], ring_data[index],
                       res_kind, res_data));
      end

      // Latency from bc_ to res_, measured apart from TILE_LATENCY
      if (res_kind === RES_REACT) begin
        if (jpart_cycles.size() == 0) begin
          fail($sformatf("cycle %0d REACT without a j beat in flight", cycle));
        end else begin
          latency = cycle - jpart_cycles.pop_front();
          if (first_latency < 0) begin
            first_latency = latency;
          end else if (latency != first_latency) begin
              fail($sformatf("cycle %0d REACT after %0d cycles, first after %0d",
                           cycle, latency, first_latency));
          end
        end
      end
    end
    ring_kind[index] = RES_NONE;
    ring_data[index] = '0;
    ring_mode[index] = EXACT;
    ring_beat[index] = -1;
  endtask

  // Present one program step in the current cycle
  task automatic drive(input int step);
    logic [143:0] word;
    int           index;
    word       = prog_beat[step];
    rst_n      = !prog_rst[step];
    bc_data    = word[127:0];
    bc_kind    = word[130:128];
    bc_sel     = word[131];
    bc_slot    = word[135:132];
    bc_first   = word[136];
    bc_last    = word[137];
    bc_noreact = word[138];
    if (prog_rst[step]) begin
      if (!in_reset) begin
        ring_clear();
        jpart_cycles.delete();
        judge_from = cycle + 1 + RESET_SETTLE;
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      index = (cycle + TILE_LATENCY) % RING;
      ring_kind[index] = prog_kind[step];
      ring_data[index] = prog_data[step];
      ring_mode[index] = prog_mode[step];
      ring_tag[index]  = prog_tag[step];
      ring_beat[index] = step;
      if (word[130:128] == BC_JPART && prog_kind[step] == RES_REACT) begin
        jpart_cycles.push_back(cycle);
      end
    end
  endtask

  task automatic play();
    ring_clear();
    for (int step = 0; step < prog_len; step++) begin
      @(negedge clk);
      check_cycle();
      drive(step);
    end
    for (int n = 0; n < TAIL_CYCLES; n++) begin
      @(negedge clk);
      check_cycle();
      rst_n      = 1'b1;
      bc_kind    = BC_IDLE;
      bc_sel     = 1'b0;
      bc_slot    = '0;
      bc_first   = 1'b0;
      bc_last    = 1'b0;
      bc_noreact = 1'b0;
      bc_data    = '0;
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [143:0] file_beats   [0:PROGRAM_MAX];
  logic [127:0] file_results [0:PROGRAM_MAX];

  // Load tile_NAME into the program, restarting it after a reset at reset_at
  task automatic load_case(input string directory, input string name, input int reset_at);
    int count;
    int stop;
    for (int n = 0; n <= PROGRAM_MAX; n++) begin
      file_beats[n]   = '1;
      file_results[n] = '1;
    end
    $readmemh({directory, "/tile_", name, ".beats"}, file_beats);
    $readmemh({directory, "/tile_", name, ".results"}, file_results);

    // Format checks
    count = int'(file_beats[0]);
    if ($isunknown(file_beats[0]) || $isunknown(file_results[0])
        || file_beats[0] == '1 || file_results[0] == '1) begin
      fail($sformatf("cannot read %s/tile_%s", directory, name));
      count = 0;
    end else if (count == 0 || count >= PROGRAM_MAX / 2 || file_results[0] != 128'(count)) begin
      fail($sformatf("tile_%s has %0d beats and %0d results", name, file_beats[0],
                     file_results[0]));
      count = 0;
    end
    for (int n = 1; n <= count; n++) begin
      if (file_beats[n][143:139] != 0 || file_results[n][127:122] != 0
          || $isunknown(file_beats[n]) || $isunknown(file_results[n])) begin
        fail($sformatf("tile_%s line %0d malformed", name, n));
      end
    end
    if (count == 0 || errors > 0) begin
      return;
    end
    $display("case tile_%s: %0d beats", name, count);

    put_reset(RESET_CYCLES, 1'b0);
    put_idle(2);
    stop = (reset_at > 0 && reset_at < count) ? reset_at : count;
    for (int n = 1; n <= stop; n++) begin
      put(file_beats[n], file_results[n][121:120], file_results[n][119:0], EXACT, 0);
    end
    if (stop < count) begin
      $display("reset after beat %0d, then the case again", stop);
      put_reset(RESET_CYCLES, 1'b1);
      for (int n = 1; n <= count; n++) begin
        put(file_beats[n], file_results[n][121:120], file_results[n][119:0], EXACT, 0);
      end
    end
  endtask

  // ==========================================================================
  // Directed run from the specification
  // ==========================================================================

  // Configuration
  logic [39:0] rc2;
  logic [39:0] eps2;
  int          shift;
  int          ushift;
  int          pexp;
  int          fscale;
  int          coef [0:5];

  task automatic set_config(input logic [39:0] new_rc2, input logic [39:0] new_eps2,
                            input int new_shift, input int new_ushift,
                            input int new_pexp, input int new_fscale);
    rc2    = new_rc2;
    eps2   = new_eps2;
    shift  = new_shift;
    ushift = new_ushift;
    pexp   = new_pexp;
    fscale = new_fscale;
    for (int n = 0; n < 6; n++) begin
      coef[n] = 0;
    end
  endtask

  task automatic put_config();
    logic [127:0] word;
    word          = '0;
    word[39:0]    = rc2;
    word[79:40]   = eps2;
    word[83:80]   = 4'(shift);
    word[89:84]   = 6'(ushift);
    word[95:90]   = 6'(pexp);
    word[103:96]  = 8'(fscale);
    put(beat(BC_CONFIG, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, word), RES_NONE, '0, EXACT, 0);
    word = '0;
    for (int n = 0; n < 5; n++) begin
      word[24*n +: 24] = 24'(coef[n]);
    end
    put(beat(BC_CONFIG, 1'b0, 4'd1, 1'b0, 1'b0, 1'b0, word), RES_NONE, '0, EXACT, 0);
    word        = '0;
    word[23:0]  = 24'(coef[5]);
    put(beat(BC_CONFIG, 1'b0, 4'd2, 1'b0, 1'b0, 1'b0, word), RES_NONE, '0, EXACT, 0);
  endtask

  // Particles
  function automatic logic [127:0] particle(input logic [31:0] x, input logic [31:0] y,
                                            input logic [31:0] z, input logic [31:0] index);
    return {index, z, y, x};
  endfunction

  function automatic logic [127:0] moved(input logic [127:0] base, input int dx,
                                         input int dy, input int dz);
    logic [127:0] result;
    result         = base;
    result[31:0]   = base[31:0] + 32'(dx);
    result[63:32]  = base[63:32] + 32'(dy);
    result[95:64]  = base[95:64] + 32'(dz);
    result[127:96] = base[127:96] + 32'd1;
    return result;
  endfunction

  // Beats that wait for a free broadcast cycle between j beats
  logic [143:0] fill_beat [$];
  logic [1:0]   fill_kind [$];
  logic [119:0] fill_data [$];
  int           fill_mode [$];
  int           fill_tag  [$];

  task automatic queue_beat(input logic [143:0] word, input logic [1:0] kind,
                            input logic [119:0] data, input int mode, input int tag);
    fill_beat.push_back(word);
    fill_kind.push_back(kind);
    fill_data.push_back(data);
    fill_mode.push_back(mode);
    fill_tag.push_back(tag);
  endtask

  task automatic gap(input int count);
    for (int n = 0; n < count; n++) begin
      if (fill_beat.size() > 0) begin
        put(fill_beat.pop_front(), fill_kind.pop_front(), fill_data.pop_front(),
            fill_mode.pop_front(), fill_tag.pop_front());
      end else begin
        put_idle(1);
      end
    end
  endtask

  task automatic flush();
    while (fill_beat.size() > 0) begin
      gap(1);
    end
  endtask

  task automatic queue_load(input int slot, input logic [127:0] data);
    queue_beat(beat(BC_ILOAD, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0, data), RES_NONE, '0, EXACT, 0);
  endtask

  typedef int slot_tags_t [0:SLOTS-1];

  function automatic slot_tags_t no_tags();
    slot_tags_t tags;
    tags = '{default: 0};
    return tags;
  endfunction

  // Drains of every slot: captured where tag > 0, zero elsewhere
  task automatic queue_drains(input slot_tags_t tags);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (tags[slot] > 0) begin
        queue_beat(beat(BC_IDRAIN, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0, '0),
                   RES_IFORCE, '0, CAPTURE, tags[slot]);
      end else begin
        queue_beat(beat(BC_IDRAIN, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0, '0),
                   RES_IFORCE, '0, EXACT, 0);
      end
      if (slot == 0) begin
        queue_beat(beat(BC_IDRAIN, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, '0), RES_NONE, '0, EXACT, 0);
      end
    end
  endtask

  // j beat: tag > 0 captures the reaction, tag 0 expects zero, noreact expects NONE
  task automatic put_j(input logic [127:0] data, input bit first, input bit last,
                       input bit noreact, input int tag, input int spacing);
    logic [143:0] word;
    word = beat(BC_JPART, 1'b0, 4'd0, first, last, noreact, data);
    if (noreact) begin
      put(word, RES_NONE, '0, EXACT, 0);
    end else if (tag > 0) begin
      put(word, RES_REACT, '0, CAPTURE, tag);
    end else begin
      put(word, RES_REACT, '0, EXACT, 0);
    end
    gap(spacing - 1);
  endtask

  // j beat with a known reaction
  task automatic put_react(input logic [127:0] data, input bit first, input bit last,
                           input logic [119:0] reaction);
    put(beat(BC_JPART, 1'b0, 4'd0, first, last, 1'b0, data), RES_REACT, reaction, EXACT, 0);
    gap(SLOTS - 1);
  endtask

  // --------------------------------------------------------------------------
  // Checks on captured results
  // --------------------------------------------------------------------------

  function automatic logic [39:0] part(input int tag, input int axis);
    return seen_data[tag][40*axis +: 40];
  endfunction

  function automatic real signed_real(input logic [39:0] value);
    logic [39:0] magnitude;
    magnitude = value[39] ? -value : value;
    if (value[39]) begin
      return -real'(64'(magnitude));
    end
    return real'(64'(magnitude));
  endfunction

  function automatic bit captured(input int tag);
    if (!seen[tag]) begin
      fail($sformatf("result %0d never captured", tag));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sum of weight * result over tags is zero on every axis
  task automatic expect_sum(input string name, input int tags [], input int weights []);
    logic [39:0] total;
    for (int axis = 0; axis < 3; axis++) begin
      total = '0;
      for (int n = 0; n < tags.size(); n++) begin
        if (!captured(tags[n])) begin
          return;
        end
        total = total + 40'(weights[n]) * part(tags[n], axis);
      end
      if (total != 0) begin
        fail($sformatf("%s: axis %0d sums to %h", name, axis, total));
      end
    end
  endtask

  task automatic expect_pair(input string name, input int tag_a, input int weight_a,
                             input int tag_b, input int weight_b);
    expect_sum(name, '{tag_a, tag_b}, '{weight_a, weight_b});
  endtask

  task automatic expect_axes(input string name, input int tag, input int axis_a,
                             input int weight_a, input int axis_b, input int weight_b);
    logic [39:0] total;
    if (!captured(tag)) begin
      return;
    end
    total = 40'(weight_a) * part(tag, axis_a) + 40'(weight_b) * part(tag, axis_b);
    if (total != 0) begin
      fail($sformatf("%s: %h and %h", name, part(tag, axis_a), part(tag, axis_b)));
    end
  endtask

  task automatic expect_swap(input string name, input int tag_a, input int tag_b);
    if (!captured(tag_a) || !captured(tag_b)) begin
      return;
    end
    if (part(tag_a, 0) != part(tag_b, 1) || part(tag_a, 1) != part(tag_b, 0)
        || part(tag_a, 2) != part(tag_b, 2)) begin
      fail($sformatf("%s: %h against %h", name, seen_data[tag_a], seen_data[tag_b]));
    end
  endtask

  // Kernel in real numbers, sections 2.3 to 2.7 without rounding
  function automatic real kernel(input longint r2);
    real    s;
    real    u;
    real    poly;
    longint scaled;
    if (r2 >= longint'(rc2) || r2 + longint'(eps2) == 0) begin
      return 0.0;
    end
    s      = real'(r2 + longint'(eps2));
    scaled = r2 >> ushift;
    if (scaled > 65535) begin
      scaled = 65535;
    end
    u    = real'(scaled) / 65536.0;
    poly = 0.0;
    for (int n = 5; n >= 0; n--) begin
      poly = poly * u + real'(coef[n]) / 1048576.0;
    end
    return s ** -1.5 - poly * 2.0 ** (-pexp);
  endfunction

  function automatic real kernel_bound(input longint r2);
    real s;
    real poly;
    s    = real'(r2 + longint'(eps2));
    poly = 0.0;
    for (int n = 0; n < 6; n++) begin
      poly = poly + ((coef[n] < 0) ? -real'(coef[n]) : real'(coef[n])) / 1048576.0;
    end
    return s ** -1.5 + poly * 2.0 ** (-pexp);
  endfunction

  // Reaction of a j beat against slots at one position, in real numbers
  int  approx_tag    [$];
  real approx_value  [$];
  real approx_margin [$];

  task automatic approx_react(input int tag, input int nx, input int ny, input int nz,
                              input int slots);
    longint r2;
    real    k;
    real    bound;
    int     n [0:2];
    r2   = longint'(nx) * nx + longint'(ny) * ny + longint'(nz) * nz;
    k    = kernel(r2);
    bound = kernel_bound(r2);
    n[0] = nx;
    n[1] = ny;
    n[2] = nz;
    for (int axis = 0; axis < 3; axis++) begin
      approx_tag.push_back(tag * 4 + axis);
      approx_value.push_back(-slots * k * real'(n[axis]) * 2.0 ** fscale);
      approx_margin.push_back(slots * bound * ((n[axis] < 0) ? -n[axis] : n[axis])
                              * 2.0 ** (fscale - 10) + 2.0 * slots);
    end
  endtask

  task automatic check_approx();
    int  tag;
    int  axis;
    real value;
    for (int n = 0; n < approx_tag.size(); n++) begin
      tag  = approx_tag[n] / 4;
      axis = approx_tag[n] % 4;
      if (captured(tag)) begin
        value = signed_real(part(tag, axis));
        if (value > approx_value[n] + approx_margin[n]
            || value < approx_value[n] - approx_margin[n]) begin
          fail($sformatf("result %0d axis %0d is %0.6e, near %0.6e expected", tag, axis,
                         value, approx_value[n]));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------

  localparam int          FAR       = 1 << 20;
  localparam logic [39:0] SATURATED = 40'h7F_FFFF_FFFF;

  // Group of two equal i at base, a far one and an overflowing one, eight j beats.
  // Tags tag+0 to tag+7 are reactions, tag+8 and tag+9 the drains of slots 0 and 1.
  task automatic group_pair(input logic [127:0] base, input int tag,
                            input logic [127:0] next_load, input int stretch);
    slot_tags_t tags;

    queue_load(0, base);
    queue_load(1, base);
    queue_load(2, moved(base, 0, FAR, 0));
    queue_load(3, moved(base, -(1 << 30), 0, 0));
    flush();
    gap(2);

    put_j(moved(base, 3, 4, 0), 1, 0, 0, tag + 0, SLOTS + stretch);
    if (next_load != '0) begin
      queue_load(SLOTS - 1, next_load);
      queue_load(0, moved(base, 0, FAR, 0));
    end
    put_j(moved(base, 4, 3, 0), 0, 0, 0, tag + 1, SLOTS + 1 + stretch);
    put_j(moved(base, -3, -4, 0), 0, 0, 0, tag + 2, 2 * SLOTS + 3 + stretch);
    put_j(base, 0, 0, 0, 0, SLOTS + stretch);
    put_j(moved(base, 3, 4, 0), 0, 0, 1, 0, SLOTS + stretch);
    put_j(moved(base, 4, 4, 0), 0, 0, 0, tag + 5, 3 * SLOTS + stretch);
    put_j(moved(base, 2, 4, 0), 0, 0, 0, tag + 6, SLOTS + stretch);
    put_j(moved(base, 0, 0, 5), 0, 1, 0, tag + 7, 1);

    tags = '{default: 0};
    tags[0] = tag + 8;
    tags[1] = tag + 9;
    queue_drains(tags);
    flush();
    gap(SLOTS + 1);
  endtask

  // Cutoff at the r2 of one pair: that pair is out, pairs a unit nearer are in.
  // Tags tag+0 and tag+1 are reactions, tag+2 the drain of slot 0.
  task automatic cutoff_probe(input logic [127:0] base, input int nx, input int ny,
                              input int nz, input int tag);
    longint r2;
    slot_tags_t tags;
    r2 = longint'(nx) * nx + longint'(ny) * ny + longint'(nz) * nz;
    set_config(40'(r2), 40'd0, 0, 0, 63, $clog2(r2) + 28);
    put_config();
    queue_load(0, base);
    flush();
    put_j(moved(base, nx, ny, nz), 1, 0, 0, 0, SLOTS);
    put_j(moved(base, nx, ny, nz - 1), 0, 0, 0, tag, SLOTS);
    put_j(moved(base, -nx, -ny, -nz), 0, 0, 0, 0, SLOTS);
    put_j(moved(base, nx - 1, ny, nz), 0, 1, 0, tag + 1, 1);
    approx_react(tag, nx, ny, nz - 1, 1);
    approx_react(tag + 1, nx - 1, ny, nz, 1);
    tags = '{default: 0};
    tags[0] = tag + 2;
    queue_drains(tags);
    flush();
    gap(TILE_LATENCY + 2);
  endtask

  task automatic check_group_pair(input string name, input int tag);
    approx_react(tag + 0, 3, 4, 0, 2);
    approx_react(tag + 5, 4, 4, 0, 2);
    approx_react(tag + 6, 2, 4, 0, 2);
    approx_react(tag + 7, 0, 0, 5, 2);
  endtask

  task automatic relate_group_pair(input string name, input int tag);
    expect_axes({name, " 4 Fx = 3 Fy"}, tag + 0, 0, 4, 1, -3);
    expect_axes({name, " Fz zero"}, tag + 0, 2, 1, 2, 0);
    expect_swap({name, " x and y swapped"}, tag + 0, tag + 1);
    expect_pair({name, " opposite j"}, tag + 0, 1, tag + 2, 1);
    expect_axes({name, " Fx = Fy"}, tag + 5, 0, 1, 1, -1);
    expect_axes({name, " 2 Fx = Fy"}, tag + 6, 0, 2, 1, -1);
    expect_pair({name, " equal slots"}, tag + 8, 1, tag + 9, -1);
    expect_sum({name, " momentum"},
               '{tag + 0, tag + 1, tag + 2, tag + 5, tag + 6, tag + 7, tag + 8, tag + 9},
               '{2, 1, 1, 1, 1, 1, 1, 1});
  endtask

  task automatic build_directed();
    logic [127:0] base_a;
    logic [127:0] base_b;
    logic [127:0] base_c;
    logic [127:0] base_d;
    slot_tags_t   tags;

    base_a = particle(32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0000, 32'd100);
    base_b = particle(32'h1234_5678, 32'hFFFF_FFF0, 32'h7FFF_FFFF, 32'd200);
    base_c = particle(32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_1000, 32'd300);
    base_d = particle(32'h0000_0000, 32'h4000_0000, 32'hFFFF_FFFF, 32'd400);

    // Reset with beats that must be ignored, configuration in the first cycle after
    put_reset(RESET_CYCLES, 1'b1);
    set_config(40'd1 << 30, 40'd0, 0, 0, 63, 34);
    put_config();

    // Empty group
    put_j(moved(base_a, 3, 4, 0), 1, 1, 0, 0, 1);
    tags = '{default: 0};
    queue_drains(tags);
    flush();

    // Group 1 with relations, loads of group 2 between its j beats
    group_pair(base_a, 10, moved(base_a, 3, 4, 0), 0);
    check_group_pair("group 1", 10);

    // Group 2: roles of i and j swapped
    put_j(base_a, 1, 1, 0, 30, 1);
    tags = '{default: 0};
    tags[SLOTS-1] = 31;
    queue_drains(tags);
    flush();
    gap(SLOTS + 1);

    // Group 3 without loads: every slot empty again
    put_j(moved(base_a, 3, 4, 0), 1, 0, 0, 0, SLOTS);
    put_j(moved(base_a, -3, 4, 1), 0, 1, 0, 0, 1);
    tags = '{default: 0};
    queue_drains(tags);
    flush();
    gap(TILE_LATENCY + 2);

    // Narrowing shift 4 with ties, at another base
    set_config(40'd1 << 30, 40'd0, 4, 0, 63, 34);
    put_config();
    queue_load(0, base_b);
    queue_load(1, base_b);
    flush();
    put_j(moved(base_b, 55, 64, 0), 1, 0, 0, 40, SLOTS);
    put_j(moved(base_b, 56, 64, 0), 0, 0, 0, 41, SLOTS);
    put_j(moved(base_b, 40, 64, 0), 0, 0, 0, 42, SLOTS);
    put_j(moved(base_b, -56, -64, 0), 0, 0, 0, 43, SLOTS);
    put_j(moved(base_b, -40, -64, 0), 0, 0, 0, 44, SLOTS);
    put_j(moved(base_b, 39, 64, 0), 0, 0, 0, 45, SLOTS);
    put_j(moved(base_b, 57, 64, 0), 0, 1, 0, 46, 1);
    tags = '{default: 0};
    tags[0] = 47;
    tags[1] = 48;
    queue_drains(tags);
    flush();
    gap(TILE_LATENCY + 2);

    // Correction polynomial, positive and negative kernels
    set_config(40'hFF_FFFF_FFFF, 40'd1000, 0, 2, 30, 47);
    coef[0] = 1 << 22;
    coef[1] = -(1 << 21);
    coef[2] = 3 << 18;
    coef[3] = -(1 << 19);
    coef[4] = 1 << 17;
    coef[5] = -(1 << 16);
    put_config();
    queue_load(2, base_c);
    flush();
    put_j(moved(base_c, 300, 400, 0), 1, 0, 0, 50, SLOTS);
    put_j(moved(base_c, 0, 0, -500), 0, 0, 0, 51, SLOTS);
    put_j(moved(base_c, 600, 800, 0), 0, 0, 0, 52, SLOTS);
    put_j(moved(base_c, -600, -800, 0), 0, 0, 0, 53, SLOTS);
    put_j(moved(base_c, 250, -100, 35), 0, 1, 0, 54, 1);
    approx_react(50, 300, 400, 0, 1);
    approx_react(51, 0, 0, -500, 1);
    approx_react(52, 600, 800, 0, 1);
    approx_react(53, -600, -800, 0, 1);
    approx_react(54, 250, -100, 35, 1);
    tags = '{default: 0};
    tags[2] = 55;
    queue_drains(tags);
    flush();
    gap(TILE_LATENCY + 2);

    // Cutoff boundary
    set_config(40'd26, 40'd0, 0, 0, 63, 34);
    put_config();
    queue_load(0, base_a);
    flush();
    put_j(moved(base_a, 3, 4, 0), 1, 0, 0, 60, SLOTS);
    put_j(moved(base_a, 1, 5, 0), 0, 0, 0, 0, SLOTS);
    put_j(moved(base_a, 0, -5, -1), 0, 0, 0, 0, SLOTS);
    put_j(moved(base_a, -5, 0, 0), 0, 1, 0, 61, 1);
    tags = '{default: 0};
    tags[0] = 62;
    queue_drains(tags);
    flush();
    gap(TILE_LATENCY + 2);

    // Narrowing range, symmetric about zero, and saturation
    set_config(40'hFF_FFFF_FFFF, 40'd0, 0, 0, 63, 100);
    put_config();
    queue_load(SLOTS - 1, base_d);
    flush();
    put_j(moved(base_d, 1 << 19, 0, 0), 1, 0, 0, 0, SLOTS);
    put_j(moved(base_d, -(1 << 19), 0, 0), 0, 0, 0, 0, SLOTS);
    put_react(moved(base_d, -(1 << 19) + 1, 0, 0), 0, 0, {80'd0, SATURATED});
    put_react(moved(base_d, (1 << 19) - 1, 0, 0), 0, 0, {80'd0, -SATURATED});
    put_j(moved(base_d, 0, 0, -(1 << 19) - 1), 0, 0, 0, 0, SLOTS);
    put_react(moved(base_d, 0, -(1 << 19) + 1, 0), 0, 0, {40'd0, SATURATED, 40'd0});
    put_j(moved(base_d, 0, 1 << 19, 0), 0, 1, 0, 0, 1);
    queue_beat(beat(BC_IDRAIN, 1'b1, 4'(SLOTS - 1), 1'b0, 1'b0, 1'b0, '0),
               RES_IFORCE, {40'd0, -SATURATED, 40'd0}, EXACT, 0);
    flush();
    gap(TILE_LATENCY + 2);

    // Cutoff compare across the range of r2
    // Pairs picked so that every bit of r2 is seen set at the cutoff and,
    // above bit 3, clear just inside it.
    cutoff_probe(base_c, 3, 2, 1, 90);
    cutoff_probe(base_d, 521941, 443096, 462898, 93);
    cutoff_probe(base_a, 33990, 351675, 269512, 96);
    cutoff_probe(base_b, 465045, 151230, 268882, 99);

    // Words, slots and spacing that the tile must ignore or recover from
    set_config(40'd1 << 30, 40'd0, 0, 0, 63, 34);
    put_config();
    for (int word = 3; word < 16; word++) begin
      put(beat(BC_CONFIG, 1'b0, 4'(word), 1'b0, 1'b0, 1'b0, '1), RES_NONE, '0, EXACT, 0);
    end

    // Every shadow position set, so a load that lands in the wrong slot is seen
    for (int slot = 0; slot < SLOTS; slot++) begin
      queue_load(slot, base_b);
    end
    flush();
    put_j(moved(base_b, 3, 4, 0), 1, 1, 0, 112, SLOTS);
    queue_load(0, base_b);
    queue_load(1, base_b);
    queue_beat(beat(BC_ILOAD, 1'b1, 4'(SLOTS + 2), 1'b0, 1'b0, 1'b0, base_b), RES_NONE, '0,
               EXACT, 0);
    queue_beat(beat(BC_ILOAD, 1'b1, 4'd15, 1'b0, 1'b0, 1'b0, base_b), RES_NONE, '0, EXACT, 0);
    flush();

    // A j beat two cycles after the first one cuts the first short
    put(beat(BC_JPART, 1'b0, 4'd0, 1'b1, 1'b0, 1'b0, moved(base_b, 4, 3, 0)), RES_NONE, '0,
        EXACT, 0);
    gap(1);
    put_j(moved(base_b, 3, 4, 0), 0, 0, 0, 110, SLOTS);
    put_j(moved(base_b, 4, 4, 0), 0, 1, 0, 111, 1);
    put(beat(BC_IDRAIN, 1'b1, 4'(SLOTS), 1'b0, 1'b0, 1'b0, '0), RES_NONE, '0, EXACT, 0);
    put(beat(BC_IDRAIN, 1'b1, 4'd15, 1'b0, 1'b0, 1'b0, '0), RES_NONE, '0, EXACT, 0);
    gap(TILE_LATENCY + 2);

    // Half the box apart at the widest narrowing shift, left shifts past 39
    set_config(40'hFF_FFFF_FFFF, 40'd0, 13, 0, 63, 127);
    put_config();
    queue_load(SLOTS - 1, base_d);
    flush();
    put_j(moved(base_d, 32'h8000_0000, 0, 0), 1, 0, 0, 0, SLOTS);
    put_react(moved(base_d, 32'h7FFF_FFFF, 0, 0), 0, 0, {80'd0, -SATURATED});
    put_react(moved(base_d, 0, 0, 32'h8000_0001), 0, 0, {SATURATED, 80'd0});
    put_j(moved(base_d, 0, 32'h8000_0000, 0), 0, 1, 0, 0, 1);
    queue_beat(beat(BC_IDRAIN, 1'b1, 4'(SLOTS - 1), 1'b0, 1'b0, 1'b0, '0),
               RES_IFORCE, {-SATURATED, 40'd0, SATURATED}, EXACT, 0);
    flush();
    gap(TILE_LATENCY + 2);

    // Reset while drain results leave, one each cycle
    put_j(base_a, 1, 1, 0, 0, 1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      put(beat(BC_IDRAIN, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0, '0), RES_IFORCE, '0, EXACT, 0);
    end
    put_idle(TILE_LATENCY - SLOTS + 2);
    put_reset(RESET_CYCLES, 1'b0);
    put_config();
    put_idle(TILE_LATENCY + SLOTS);

    // Reset just after drains enter, so their results would leave after it
    put_j(base_a, 1, 1, 0, 0, 1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      put(beat(BC_IDRAIN, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0, '0), RES_NONE, '0, EXACT, 0);
    end
    put_reset(RESET_CYCLES, 1'b0);
    put_config();
    put_idle(TILE_LATENCY + SLOTS);

    // Reset in mid-stream, with a load of the next group pending
    set_config(40'd1 << 30, 40'd0, 0, 0, 63, 34);
    put_config();
    queue_load(0, base_a);
    queue_load(1, base_a);
    flush();
    queue_load(SLOTS - 2, base_a);
    put_j(moved(base_a, 3, 4, 0), 1, 0, 0, 70, TILE_LATENCY + 1);
    put_j(moved(base_a, 4, 3, 0), 0, 0, 0, 0, 3);

    // Its reaction falls inside the reset
    prog_kind[prog_len - 3] = RES_NONE;
    put_reset(RESET_CYCLES, 1'b1);

    // First cycle after reset: a j beat meets empty slots
    put_j(moved(base_a, 3, 4, 0), 1, 1, 0, 0, 1);
    tags = '{default: 0};
    queue_drains(tags);
    flush();
    put_idle(TILE_LATENCY + SLOTS);

    // Group 1 again at another base, beats spaced wider
    put_config();
    group_pair(base_b, 80, '0, SLOTS + 3);
    put_idle(TILE_LATENCY + SLOTS);
  endtask

  task automatic check_directed();
    relate_group_pair("group 1", 10);
    relate_group_pair("group 1 after reset", 80);
    for (int n = 0; n < 10; n++) begin
      if (n != 3 && n != 4) begin
        expect_pair($sformatf("group 1 result %0d moved", n), 10 + n, 1, 80 + n, -1);
      end
    end

    expect_pair("swapped group reaction", 30, 2, 10, 1);
    expect_pair("swapped group drain", 31, 1, 30, 1);

    expect_pair("shift 4 at 55, 64", 40, 1, 10, -1);
    expect_pair("shift 4 tie at 56, 64", 41, 1, 15, -1);
    expect_pair("shift 4 tie at 40, 64", 42, 1, 16, -1);
    expect_pair("shift 4 tie at -56, -64", 43, 1, 15, 1);
    expect_pair("shift 4 tie at -40, -64", 44, 1, 16, 1);
    expect_pair("shift 4 at 39, 64", 45, 1, 16, -1);
    expect_pair("shift 4 at 57, 64", 46, 1, 15, -1);
    expect_pair("shift 4 equal slots", 47, 1, 48, -1);
    expect_sum("shift 4 momentum", '{40, 41, 42, 43, 44, 45, 46, 47, 48},
               '{1, 1, 1, 1, 1, 1, 1, 1, 1});

    expect_pair("correction opposite j", 52, 1, 53, 1);
    expect_sum("correction momentum", '{50, 51, 52, 53, 54, 55}, '{1, 1, 1, 1, 1, 1});

    expect_pair("cutoff single slot", 60, 2, 10, -1);
    expect_axes("cutoff same r2", 61, 1, 1, 1, 0);
    expect_sum("cutoff momentum", '{62, 60, 61}, '{1, 1, 1});
    if (captured(60) && captured(61)) begin
      if (40'd3 * part(61, 0) + 40'd5 * part(60, 0) != 0) begin
        fail("cutoff: kernel differs at equal r2");
      end
    end
    expect_pair("reset group", 70, 1, 10, -1);
    expect_pair("every slot loaded", 112, 2, 10, -SLOTS);
    expect_pair("j beat after a short one", 110, 1, 10, -1);
    expect_pair("j beat after a short one, ignored words and slots", 111, 1, 15, -1);
    for (int tag = 90; tag < 102; tag += 3) begin
      expect_sum($sformatf("cutoff probe %0d momentum", tag), '{tag, tag + 1, tag + 2},
                 '{1, 1, 1});
    end

    check_approx();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    string test;
    string directory;
    int    reset_at;

    for (int n = 0; n < TAGS; n++) begin
      seen[n]      = 1'b0;
      seen_data[n] = '0;
    end
    ring_clear();
    for (int n = 0; n < 6; n++) begin
      coef[n] = 0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("report=%d", report_max)) begin
      report_max = 10;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    $display("test %s, SLOTS %0d, TILE_LATENCY %0d, period %0d ps", test, SLOTS,
             TILE_LATENCY, period_ps);

    case (test)
      "random", "edges", "latency": begin
        load_case(directory, test, reset_at);
      end
      "directed": build_directed();
      default: begin
        errors++;
        $display("BENCH FAIL unknown test '%s'", test);
        $finish;
      end
    endcase

    if (errors == 0) begin
      play();
    end

    if (test == "directed") begin
      check_directed();
    end

    if (test == "latency" && prog_len > 0) begin
      if (first_latency < 0) begin
        fail("no REACT result seen");
      end else begin
        $display("FIGURE pair_latency_cycles %0d", first_latency);
        if (first_latency > LATENCY_LIMIT || first_latency != TILE_LATENCY) begin
          fail($sformatf("pair latency %0d, TILE_LATENCY %0d, limit %0d", first_latency,
                         TILE_LATENCY, LATENCY_LIMIT));
        end
      end
    end

    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
