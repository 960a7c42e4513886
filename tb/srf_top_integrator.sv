// ============================================================================
// srf_top_integrator.sv    Integrator model for the top testbench
// ============================================================================

`timescale 1ns/1ps

module srf_top_integrator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         force_valid,
  output logic         force_ready,
  input  logic [127:0] force_data,
  input  logic         force_last
);

  localparam int IMAGE_WORDS   = 16384;
  localparam int MAX_PARTICLES = 16384;

  // Settings from the testbench
  real         skew_ns          = 0.1;
  int unsigned ready_percent    = 100;
  bit          hold             = 1'b0;
  bit          freeze_half      = 1'b0;
  bit          records_allowed  = 1'b0;
  int unsigned errors           = 0;

  // Expected sums
  logic [151:0] image [IMAGE_WORDS];
  int unsigned  particles        = 0;
  int unsigned  expected_records = 0;
  int           slot_of [int unsigned];
  logic [31:0]  index_of    [MAX_PARTICLES];
  logic [39:0]  expected_x  [MAX_PARTICLES];
  logic [39:0]  expected_y  [MAX_PARTICLES];
  logic [39:0]  expected_z  [MAX_PARTICLES];

  // Received sums
  logic [39:0]     sum_x       [MAX_PARTICLES];
  logic [39:0]     sum_y       [MAX_PARTICLES];
  logic [39:0]     sum_z       [MAX_PARTICLES];
  longint          first_iforce [MAX_PARTICLES];
  int unsigned     records      = 0;
  int unsigned     iforce_records = 0;
  int unsigned     react_records  = 0;
  longint unsigned last_record  = 0;
  real             last_record_time = 0.0;
  longint unsigned cycle        = 0;
  int unsigned     dropped_half = 0;
  event            all_received;

  // Record assembly
  logic [127:0] first_beat;
  bit           have_first = 1'b0;

  logic force_ready_drive = 1'b0;

  // The integrator drops a half record and takes nothing while rst_n is low
  assign force_ready = force_ready_drive & rst_n;

  // Random numbers
  logic [31:0] random_state = 32'h0BAD_F00D;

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
      $display("BENCH ERROR %0t integrator: %s", $realtime, text);
  endtask

  // --------------------------------------------------------------------------
  // Case loading and comparison
  // --------------------------------------------------------------------------

  task automatic load(input string path);
    for (int i = 0; i < IMAGE_WORDS; i++)
      image[i] = '0;
    $readmemh(path, image);
    particles        = image[1][31:0];
    expected_records = image[2][31:0];
    if (particles > MAX_PARTICLES || image[0][31:0] != particles + 2)
      fail($sformatf("%s: %0d lines for %0d particles", path, image[0][31:0], particles));
    slot_of.delete();
    for (int p = 0; p < int'(particles); p++) begin
      index_of[p]   = image[3 + p][31:0];
      expected_x[p] = image[3 + p][71:32];
      expected_y[p] = image[3 + p][111:72];
      expected_z[p] = image[3 + p][151:112];
      if (slot_of.exists(index_of[p]))
        fail($sformatf("%s lists index %0d twice", path, index_of[p]));
      slot_of[index_of[p]] = p;
    end
    clear();
  endtask

  // Clears the sums of a run
  task automatic clear();
    for (int p = 0; p < int'(particles); p++) begin
      sum_x[p]        = '0;
      sum_y[p]        = '0;
      sum_z[p]        = '0;
      first_iforce[p] = -1;
    end
    records        = 0;
    iforce_records = 0;
    react_records  = 0;
    last_record    = 0;
  endtask

  // Compares every sum and the record count
  task automatic compare(input string name);
    int unsigned wrong;
    wrong = 0;
    if (records != expected_records)
      fail($sformatf("%s: %0d records, expected %0d", name, records, expected_records));
    for (int p = 0; p < int'(particles); p++) begin
      if (sum_x[p] !== expected_x[p] || sum_y[p] !== expected_y[p] || sum_z[p] !== expected_z[p]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("%s: index %0d sums (%010h %010h %010h), expected (%010h %010h %010h)",
                         name, index_of[p], sum_x[p], sum_y[p], sum_z[p],
                         expected_x[p], expected_y[p], expected_z[p]));
      end
    end
    if (wrong > 5)
      fail($sformatf("%s: %0d of %0d indices have wrong sums", name, wrong, particles));
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  logic         held_valid = 1'b0;
  logic [128:0] held_beat  = '0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      if (have_first)
        dropped_half++;
      have_first = 1'b0;
      held_valid = 1'b0;
      #(skew_ns);
      force_ready_drive = 1'b0;
    end
    else begin
      // Beat stability
      if (held_valid && (force_valid !== 1'b1 || {force_last, force_data} !== held_beat))
        fail("force_valid, force_data or force_last changed before force_ready");
      held_valid = force_valid === 1'b1 && force_ready !== 1'b1;
      held_beat  = {force_last, force_data};

      if ($isunknown(force_valid))
        fail("force_valid is unknown");

      if (force_valid === 1'b1 && force_ready) begin
        if (!records_allowed)
          fail($sformatf("force beat 0x%032h outside a run", force_data));
        if (!have_first) begin
          if (force_last !== 1'b0)
            fail("force_last set on the first beat of a record");
          first_beat = force_data;
          have_first = 1'b1;
          if (freeze_half)
            hold = 1'b1;
        end
        else begin
          logic [31:0] index;
          logic [7:0]  kind;
          have_first = 1'b0;
          index = first_beat[31:0];
          kind  = first_beat[39:32];
          if (force_last !== 1'b1)
            fail("force_last clear on the second beat of a record");
          if (force_data[127:40] !== '0)
            fail($sformatf("second beat 0x%032h has bits set above Fz", force_data));
          if (first_beat[127:120] !== '0)
            fail($sformatf("first beat 0x%032h has bits set above Fy", first_beat));
          if (kind != 8'd1 && kind != 8'd2)
            fail($sformatf("record for index %0d has kind %0d", index, kind));
          else if (!slot_of.exists(index))
            fail($sformatf("record for index %0d, which is not in the memory", index));
          else begin
            int p;
            p = slot_of[index];
            sum_x[p] = sum_x[p] + first_beat[79:40];
            sum_y[p] = sum_y[p] + first_beat[119:80];
            sum_z[p] = sum_z[p] + force_data[39:0];
            if (kind == 8'd1 && first_iforce[p] < 0)
              first_iforce[p] = cycle;
          end
          records++;
          if (kind == 8'd1)
            iforce_records++;
          else
            react_records++;
          last_record = cycle;
          last_record_time = $realtime;
          if (records == expected_records)
            -> all_received;
          if (records > expected_records && records_allowed)
            fail($sformatf("record %0d, more than the %0d expected", records, expected_records));
        end
      end

      #(skew_ns);
      force_ready_drive = !hold && chance(ready_percent);
    end
  end

endmodule
