// ============================================================================
// srf_intake.sv    Particle answers into j banks and i queue
// ============================================================================

module srf_intake
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Request taken by particle memory
  input  logic                     creq_taken,

  // Particle stream
  input  logic                     part_valid,
  output logic                     part_ready,
  input  logic [127:0]             part_data,
  input  logic                     part_last,

  // Request descriptor
  input  logic                     request_issue,
  input  logic [1:0]               request_kind,
  input  logic [15:0]              request_expect,
  input  logic [LENGTH_BITS-1:0]   request_planned,
  input  logic [ENTRY_BITS-1:0]    request_base,
  input  logic                     request_select,

  // Answer
  output logic                     answer_done,
  output logic                     answer_group,
  output logic [15:0]              answer_count,
  output logic                     protocol_error,

  // j bank fill
  output logic                     fill_write,
  output logic                     fill_pair,
  output logic [ENTRY_BITS-1:0]    fill_address,
  output logic [127:0]             fill_data,

  // i queue
  output logic                     load_valid,
  output logic [95:0]              load_data,
  output logic [POSITION_BITS-1:0] load_position,
  output logic                     load_empty,
  input  logic                     load_pop,

  // Index queue write
  output logic                     index_write,
  output logic                     index_parity,
  output logic [POSITION_BITS-1:0] index_position,
  output logic [31:0]              index_value
);

  localparam int LOAD_BITS = $clog2(LOAD_DEPTH);

  // Descriptor
  logic [1:0]             kind;
  logic [15:0]            expect_count;
  logic [LENGTH_BITS-1:0] planned;
  logic [ENTRY_BITS-1:0]  base;
  logic                   select;
  logic                   request_open;

  // Captured beat
  logic                   beat_valid;
  logic [127:0]           beat_data;
  logic                   beat_last;
  logic [9:0]             beat_number;
  logic                   accept;

  // Beat decode
  logic                   header;
  logic                   deliver;
  logic                   surplus;
  logic                   mismatch;
  logic                   short_answer;
  logic [ENTRY_BITS-1:0]  particle;

  // Load queue
  logic [95:0]            load_entries [LOAD_DEPTH];
  logic [POSITION_BITS-1:0] load_positions [LOAD_DEPTH];
  logic [LOAD_BITS-1:0]   load_head;
  logic [LOAD_BITS-1:0]   load_tail;
  logic [LOAD_BITS:0]     load_count;
  logic                   load_push;
  logic                   group_beat;
  logic                   group_space;
  logic                   request_open_next;

  // Descriptor register
  logic descriptor_clock;

  srf_icg u_descriptor_gate (
    .clk         (clk),
    .enable      (request_issue),
    .test_enable (scan_en),
    .gclk        (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    kind         <= request_kind;
    expect_count <= request_expect;
    planned      <= request_planned;
    base         <= request_base;
    select       <= request_select;
  end

  // Pin capture
  assign accept = part_valid && part_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end
    else begin
      beat_valid <= accept;
      beat_last  <= accept && part_last;
    end
  end

  logic beat_clock;

  srf_icg u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= part_data;
  end

  // Beat decode
  assign particle     = ENTRY_BITS'(beat_number - 10'd1);
  assign header       = (beat_number == 10'd0);
  assign deliver      = beat_valid && !header && (beat_number <= 10'(planned));
  assign surplus      = beat_valid && !header && (beat_number > 10'(planned));
  assign mismatch     = beat_valid && header && (kind != REQUEST_PROBE) && (beat_data[15:0] != expect_count);
  assign short_answer = beat_valid && beat_last && (beat_number < 10'(planned));

  // Beat counter, saturating past any planned count
  logic number_clock;

  srf_icg u_number_gate (
    .clk         (clk),
    .enable      (request_issue || (beat_valid && beat_number != 10'h3ff)),
    .test_enable (scan_en),
    .gclk        (number_clock)
  );

  always_ff @(posedge number_clock) begin
    if (request_issue)
      beat_number <= 10'd0;
    else
      beat_number <= beat_number + 10'd1;
  end

  // Answer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open   <= 1'b0;
      answer_done    <= 1'b0;
      answer_group   <= 1'b0;
      protocol_error <= 1'b0;
    end
    else begin
      request_open   <= request_open_next;
      answer_done    <= beat_valid && beat_last;
      answer_group   <= beat_valid && beat_last && (kind == REQUEST_GROUP);
      protocol_error <= mismatch || surplus || short_answer;
    end
  end

  // A request is outstanding from the cycle after particle memory takes it
  // until its last beat is accepted. The descriptor is loaded when the
  // request is issued, at least one cycle before it can be taken.
  assign request_open_next = creq_taken || (request_open && !(accept && part_last));

  logic count_clock;

  srf_icg u_count_gate (
    .clk         (clk),
    .enable      (beat_valid && header),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    answer_count <= beat_data[15:0];
  end

  // Ready for the next beat. A beat accepted now is processed next cycle and
  // one more can arrive before the registered ready falls, so a group answer
  // keeps two places free in the load queue.
  assign group_space = (load_count + LOAD_BITS'(beat_valid) + LOAD_BITS'(accept)) <= (LOAD_BITS + 1)'(LOAD_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_ready <= 1'b0;
    else
      part_ready <= request_open_next && (kind != REQUEST_GROUP || group_space);
  end

  // j bank fill
  assign fill_write   = deliver && (kind == REQUEST_LIST);
  assign fill_pair    = select;
  assign fill_address = base + particle[ENTRY_BITS-1:0];
  assign fill_data    = beat_data;

  // Index queue write, registered here because the index queue stands in the
  // east region and the particle port on the west edge
  assign group_beat = deliver && (kind == REQUEST_GROUP);

  always_ff @(posedge clk) begin
    if (!rst_n)
      index_write <= 1'b0;
    else
      index_write <= group_beat;
  end

  logic index_clock;

  srf_icg u_index_gate (
    .clk         (clk),
    .enable      (group_beat),
    .test_enable (scan_en),
    .gclk        (index_clock)
  );

  always_ff @(posedge index_clock) begin
    index_parity   <= select;
    index_position <= particle[POSITION_BITS-1:0];
    index_value    <= beat_data[127:96];
  end

  // Load queue
  assign load_push = group_beat;

  for (genvar place = 0; place < LOAD_DEPTH; place++) begin : gen_load
    logic                     load_clock;
    logic [95:0]              entry_data;
    logic [POSITION_BITS-1:0] entry_position;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (load_push && load_tail == LOAD_BITS'(place)),
      .test_enable (scan_en),
      .gclk        (load_clock)
    );

    always_ff @(posedge load_clock) begin
      entry_data     <= beat_data[95:0];
      entry_position <= particle[POSITION_BITS-1:0];
    end

    assign load_entries[place]   = entry_data;
    assign load_positions[place] = entry_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_head  <= '0;
      load_tail  <= '0;
      load_count <= '0;
    end
    else begin
      if (load_push)
        load_tail <= load_tail + LOAD_BITS'(1);
      if (load_pop)
        load_head <= load_head + LOAD_BITS'(1);
      load_count <= load_count + (LOAD_BITS + 1)'(load_push) - (LOAD_BITS + 1)'(load_pop);
    end
  end

  assign load_valid    = (load_count != '0);
  assign load_empty    = (load_count == '0);
  assign load_data     = load_entries[load_head];
  assign load_position = load_positions[load_head];

endmodule
