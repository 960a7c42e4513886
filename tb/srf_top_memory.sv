// ============================================================================
// srf_top_memory.sv    Particle memory model for the top testbench
// ============================================================================

`timescale 1ns/1ps

module srf_top_memory
  import srf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         creq_valid,
  output logic         creq_ready,
  input  logic [63:0]  creq_data,
  output logic         part_valid,
  input  logic         part_ready,
  output logic [127:0] part_data,
  output logic         part_last
);

  localparam int IMAGE_WORDS = 65536;
  localparam int MAX_CELLS   = 4096;
  localparam int QUEUE       = 16;

  // Settings from the testbench
  real         skew_ns          = 0.1;
  int unsigned latency          = 2;
  int unsigned gap_percent      = 0;
  int unsigned ready_percent    = 100;
  bit          hold_answers     = 1'b0;
  bit          freeze_mid_answer = 1'b0;
  int          bad_header_cell  = -1;
  int unsigned mesh_x           = 1;
  int unsigned mesh_y           = 1;
  int unsigned mesh_z           = 1;
  int unsigned errors           = 0;

  // Particle memory image
  logic [127:0] image [IMAGE_WORDS];
  int unsigned  cells           = 0;
  int unsigned  particles       = 0;
  int unsigned  cell_x     [MAX_CELLS];
  int unsigned  cell_y     [MAX_CELLS];
  int unsigned  cell_z     [MAX_CELLS];
  int unsigned  cell_count [MAX_CELLS];
  int unsigned  cell_base  [MAX_CELLS];
  int           cell_of_key [int unsigned];

  // Statistics
  longint unsigned cycle            = 0;
  int unsigned     requests         = 0;
  int unsigned     probes           = 0;
  int unsigned     beats            = 0;
  longint unsigned first_request    = 0;
  longint unsigned last_request     = 0;
  real             first_request_time = 0.0;
  int unsigned     abandoned        = 0;
  int unsigned     early_ready      = 0;
  bit              proto_injected   = 1'b0;

  // Answer queue
  logic [29:0] queue_cell  [QUEUE];
  int unsigned queue_first [QUEUE];
  int unsigned queue_count [QUEUE];
  longint unsigned queue_due [QUEUE];
  int unsigned queue_head  = 0;
  int unsigned queue_size  = 0;

  // Answer in progress
  int unsigned answer_beat   = 0;
  int unsigned answer_beats  = 0;
  int unsigned answer_header = 0;
  int unsigned answer_base   = 0;
  bit          answer_open   = 1'b0;

  // Drives
  logic         creq_ready_drive = 1'b0;
  logic         part_valid_drive = 1'b0;

  // The memory drops this engine's answers while rst_n is low
  assign creq_ready = creq_ready_drive & rst_n;
  assign part_valid = part_valid_drive & rst_n;

  initial begin
    part_data = '0;
    part_last = 1'b0;
  end

  // Random numbers
  logic [31:0] random_state = 32'h8765_4321;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  task automatic seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t memory: %s", $realtime, text);
  endtask

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  function automatic int unsigned key_of(input int unsigned x, input int unsigned y,
                                         input int unsigned z);
    return (z << 20) | (y << 10) | x;
  endfunction

  task automatic load(input string path);
    int unsigned lines;
    int unsigned next;
    for (int i = 0; i < IMAGE_WORDS; i++)
      image[i] = '0;
    $readmemh(path, image);
    lines = image[0][31:0];
    if (lines == 0 || lines >= IMAGE_WORDS)
      fail($sformatf("%s holds %0d lines", path, lines));
    cells = image[1][31:0];
    if (cells > MAX_CELLS)
      fail($sformatf("%s holds %0d cells, more than the model takes", path, cells));
    cell_of_key.delete();
    next = 2 + cells;
    particles = 0;
    for (int c = 0; c < int'(cells); c++) begin
      cell_x[c]     = image[2 + c][9:0];
      cell_y[c]     = image[2 + c][19:10];
      cell_z[c]     = image[2 + c][29:20];
      cell_count[c] = image[2 + c][47:32];
      cell_base[c]  = next;
      next          = next + cell_count[c];
      particles     = particles + cell_count[c];
      cell_of_key[key_of(cell_x[c], cell_y[c], cell_z[c])] = c;
    end
    if (next != lines + 1)
      fail($sformatf("%s: %0d lines, but the cells need %0d", path, lines, next - 1));
  endtask

  // Particle count of a cell
  function automatic int unsigned count_at(input int unsigned x, input int unsigned y,
                                           input int unsigned z);
    int unsigned key;
    key = key_of(x, y, z);
    if (!cell_of_key.exists(key))
      return 0;
    return cell_count[cell_of_key[key]];
  endfunction

  // Clears the statistics of a run
  task automatic clear();
    requests       = 0;
    probes         = 0;
    beats          = 0;
    first_request  = 0;
    last_request   = 0;
    proto_injected = 1'b0;
  endtask

  // Answered beats still owed
  function automatic bit busy();
    return queue_size != 0;
  endfunction

  // --------------------------------------------------------------------------
  // Requests and answers
  // --------------------------------------------------------------------------

  logic [63:0] held_request      = '0;
  bit          request_held      = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      if (queue_size != 0)
        abandoned++;
      queue_size   = 0;
      answer_open  = 1'b0;
      request_held = 1'b0;
      #(skew_ns);
      creq_ready_drive = 1'b0;
      part_valid_drive = 1'b0;
      part_last        = 1'b0;
    end
    else begin
      bit accepted;
      bit presenting;

      // Request stability
      if (request_held && (creq_valid !== 1'b1 || creq_data !== held_request))
        fail("creq_valid or creq_data changed before creq_ready");
      request_held = creq_valid === 1'b1 && creq_ready !== 1'b1;
      held_request = creq_data;

      // Request acceptance
      if (creq_valid && creq_ready) begin
        logic [9:0]  x;
        logic [9:0]  y;
        logic [9:0]  z;
        int unsigned first;
        int unsigned count;
        int unsigned total;
        x     = creq_data[9:0];
        y     = creq_data[19:10];
        z     = creq_data[29:20];
        first = creq_data[45:30];
        count = creq_data[61:46];
        if (requests == 0) begin
          first_request      = cycle;
          first_request_time = $realtime;
        end
        last_request = cycle;
        requests++;
        if (count == 0)
          probes++;

        // Fields
        if (creq_data[63:62] != 2'b00)
          fail($sformatf("request 0x%016h has reserved bits set", creq_data));
        if (x >= mesh_x || y >= mesh_y || z >= mesh_z)
          fail($sformatf("request for cell (%0d, %0d, %0d) outside the mesh %0dx%0dx%0d",
                         x, y, z, mesh_x, mesh_y, mesh_z));
        total = count_at(x, y, z);
        if (count == 0 && first != 0)
          fail($sformatf("probe of cell (%0d, %0d, %0d) from particle %0d", x, y, z, first));
        if (count > LIST)
          fail($sformatf("request for %0d particles of cell (%0d, %0d, %0d), more than a list",
                         count, x, y, z));
        if (count != 0 && first >= total)
          fail($sformatf("request from particle %0d of cell (%0d, %0d, %0d), which holds %0d",
                         first, x, y, z, total));
        if (count != 0 && first + count > total && (count != GROUP || first % GROUP != 0))
          fail($sformatf("request for particles %0d to %0d of cell (%0d, %0d, %0d), which holds %0d, is no group",
                         first, first + count - 1, x, y, z, total));
      end

      // One request outstanding: a request rises only after the last beat
      // of the previous answer was taken, and part_ready is high only while
      // a request is outstanding
      if (creq_valid === 1'b1 && queue_size != 0)
        fail($sformatf("creq_valid while %0d answers are outstanding", queue_size));
      if (part_ready === 1'b1 && queue_size == 0) begin
        if (early_ready == 0)
          fail($sformatf("part_ready while no request is outstanding (creq_valid %b, creq_ready %b)",
                         creq_valid, creq_ready));
        early_ready++;
      end

      // Answer queue
      if (creq_valid && creq_ready) begin
        if (queue_size < QUEUE) begin
          int unsigned tail;
          tail = (queue_head + queue_size) % QUEUE;
          queue_cell[tail]  = creq_data[29:0];
          queue_first[tail] = creq_data[45:30];
          queue_count[tail] = creq_data[61:46];
          queue_due[tail]   = cycle + latency;
          queue_size++;
        end
      end

      // Beat acceptance
      accepted = part_valid_drive && part_ready;
      if (accepted) begin
        beats++;
        answer_beat++;
        if (answer_beat == answer_beats) begin
          answer_open = 1'b0;
          queue_head  = (queue_head + 1) % QUEUE;
          queue_size--;
        end
      end

      // Next answer
      if (!answer_open && queue_size != 0 && cycle >= queue_due[queue_head]) begin
        int unsigned x;
        int unsigned y;
        int unsigned z;
        int unsigned total;
        int unsigned first;
        int unsigned count;
        int unsigned sent;
        x     = queue_cell[queue_head][9:0];
        y     = queue_cell[queue_head][19:10];
        z     = queue_cell[queue_head][29:20];
        first = queue_first[queue_head];
        count = queue_count[queue_head];
        total = count_at(x, y, z);
        answer_base = cell_of_key.exists(key_of(x, y, z)) ? cell_base[cell_of_key[key_of(x, y, z)]] : 0;

        // A header one above the probed count, once, on a particle answer
        if (count != 0 && bad_header_cell >= 0 && !proto_injected
            && key_of(x, y, z) == unsigned'(bad_header_cell)) begin
          total = total + 1;
          proto_injected = 1'b1;
        end

        sent = (total > first) ? total - first : 0;
        if (sent > count)
          sent = count;
        answer_header = total;
        answer_beat   = 0;
        answer_beats  = sent + 1;
        answer_base   = answer_base + first;
        answer_open   = 1'b1;
      end

      // A presented beat stays until taken
      presenting = part_valid_drive && !accepted;
      if (!presenting && answer_open && !hold_answers)
        presenting = !chance(gap_percent);
      if (presenting && freeze_mid_answer && answer_beat > 0 && !part_valid_drive)
        presenting = 1'b0;

      #(skew_ns);
      creq_ready_drive = chance(ready_percent);
      part_valid_drive = presenting;
      if (presenting) begin
        if (answer_beat == 0)
          part_data = {112'd0, answer_header[15:0]};
        else if (answer_base + answer_beat - 1 < IMAGE_WORDS && answer_beat <= count_limit())
          part_data = image[answer_base + answer_beat - 1];
        else
          part_data = {32'hFFFF_FFFF, 96'd0};
        part_last = answer_beat == answer_beats - 1;
      end
      else begin
        part_data = '0;
        part_last = 1'b0;
      end
    end
  end

  // Beats that exist in the image for the answer in progress; a header
  // raised by an injected fault adds one beat that holds no particle.
  function automatic int unsigned count_limit();
    int unsigned key;
    int unsigned total;
    key = key_of(queue_cell[queue_head][9:0], queue_cell[queue_head][19:10],
                 queue_cell[queue_head][29:20]);
    total = cell_of_key.exists(key) ? cell_count[cell_of_key[key]] : 0;
    return (total > queue_first[queue_head]) ? total - queue_first[queue_head] : 0;
  endfunction

  // True while an answer has started and beats of it are still owed
  function automatic bit mid_answer();
    return answer_open && answer_beat > 0 && answer_beat < answer_beats;
  endfunction

endmodule
