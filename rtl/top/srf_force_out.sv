// ============================================================================
// srf_force_out.sv    i index queue, force records and output stream
// ============================================================================

module srf_force_out
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     run_start,

  // Index queue write from the intake
  input  logic                     index_write,
  input  logic                     index_parity,
  input  logic [POSITION_BITS-1:0] index_position,
  input  logic [31:0]              index_value,

  // Drains from the write-back line two cycles before their sums
  input  logic                     lookup_valid,
  input  logic                     lookup_parity,
  input  logic [POSITION_BITS-1:0] lookup_position,
  input  logic [119:0]             sum,

  // Readout records
  input  logic                     readout_valid,
  input  logic [31:0]              readout_index,
  input  logic [119:0]             readout_force,

  // Places
  input  logic                     drain_reserve,
  input  logic                     readout_reserve,
  output logic                     drain_allowed,
  output logic                     readout_allowed,

  // Force stream
  output logic                     force_valid,
  input  logic                     force_ready,
  output logic [127:0]             force_data,
  output logic                     force_last,

  output logic [31:0]              records,
  output logic                     empty
);

  localparam int QUEUE_BITS  = $clog2(QUEUE_PLACES);
  localparam int RECORD_BITS = 32 + 1 + 120;

  // Index queue, one half per group parity
  logic [31:0]               index_table [2][GROUP];
  logic [1:0][GROUP-1:0]     lookup_select;
  logic                      lookup_now;
  logic [31:0]               lookup_index;
  logic [31:0]               drain_index;
  logic                      drain_valid;

  // Output queue
  logic [RECORD_BITS-1:0]    queue [QUEUE_PLACES];
  logic [QUEUE_BITS-1:0]     head;
  logic [QUEUE_BITS-1:0]     tail;
  logic [PLACE_BITS-1:0]     stored;
  logic [PLACE_BITS-1:0]     free;
  logic                      push;
  logic                      pop;
  logic [RETURN_DELAY:1]     released;
  logic [RECORD_BITS-1:0]    record;
  logic [RECORD_BITS-1:0]    head_record;

  // Output beats
  logic                      second_beat;
  logic [39:0]               held_z;
  logic                      offer;
  logic                      take;
  logic [127:0]              beat_data;

  // Port register and skid register
  logic                      port_free;
  logic                      skid_valid;
  logic                      skid_last;
  logic [127:0]              skid_data;
  logic                      record_sent;

  // ---------------------------------------------------------------------------
  // Index queue
  // ---------------------------------------------------------------------------

  for (genvar parity = 0; parity < 2; parity++) begin : gen_parity
    for (genvar position = 0; position < GROUP; position++) begin : gen_position
      logic        index_clock;
      logic [31:0] index;

      srf_icg u_gate (
        .clk         (clk),
        .enable      (index_write && index_parity == 1'(parity) && index_position == POSITION_BITS'(position)),
        .test_enable (scan_en),
        .gclk        (index_clock)
      );

      always_ff @(posedge index_clock) begin
        index <= index_value;
      end

      assign index_table[parity][position] = index;
    end
  end

  // A drain's index is read in the cycle before its sum arrives, through a
  // one-hot select registered the cycle before. Each select bit stands with
  // its entry, so the read is an AND-OR tree over the queue wherever it is
  // placed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_now  <= 1'b0;
      drain_valid <= 1'b0;
    end
    else begin
      lookup_now  <= lookup_valid;
      drain_valid <= lookup_now;
    end
  end

  logic select_clock;

  srf_icg u_select_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gclk        (select_clock)
  );

  for (genvar parity = 0; parity < 2; parity++) begin : gen_select
    for (genvar position = 0; position < GROUP; position++) begin : gen_position
      always_ff @(posedge select_clock) begin
        lookup_select[parity][position] <= (lookup_parity == 1'(parity)) && (lookup_position == POSITION_BITS'(position));
      end
    end
  end

  always_comb begin
    lookup_index = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int position = 0; position < GROUP; position++) begin
        lookup_index = lookup_index | (index_table[parity][position] & {32{lookup_select[parity][position]}});
      end
    end
  end

  logic lookup_clock;

  srf_icg u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_now),
    .test_enable (scan_en),
    .gclk        (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    drain_index <= lookup_index;
  end

  // ---------------------------------------------------------------------------
  // Records: {force, kind, index}, kind 1 for a reaction
  // ---------------------------------------------------------------------------

  assign push = drain_valid || readout_valid;

  always_comb begin
    if (drain_valid)
      record = {sum, 1'b0, drain_index};
    else
      record = {readout_force, 1'b1, readout_index};
  end

  for (genvar place = 0; place < QUEUE_PLACES; place++) begin : gen_place
    logic                   place_clock;
    logic [RECORD_BITS-1:0] entry;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (push && tail == QUEUE_BITS'(place)),
      .test_enable (scan_en),
      .gclk        (place_clock)
    );

    always_ff @(posedge place_clock) begin
      entry <= record;
    end

    assign queue[place] = entry;
  end

  assign head_record = queue[head];

  // Pointers and places. A place is reserved when the beat or read that will
  // make the record is issued, and freed when the record leaves the queue.
  // The count of free places stands with the scheduler and the readout that
  // use it, so a freed place passes back through RETURN_DELAY registers and
  // counts that much later, which only delays later reservations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= '0;
      tail     <= '0;
      stored   <= '0;
      released <= '0;
      free     <= PLACE_BITS'(QUEUE_PLACES);
    end
    else begin
      if (push)
        tail <= tail + QUEUE_BITS'(1);
      if (pop)
        head <= head + QUEUE_BITS'(1);
      stored   <= stored + PLACE_BITS'(push) - PLACE_BITS'(pop);
      released <= RETURN_DELAY'({released, pop});
      free     <= free - PLACE_BITS'(drain_reserve) - PLACE_BITS'(readout_reserve) + PLACE_BITS'(released[RETURN_DELAY]);
    end
  end

  // A readout takes a place only when two are free, so a drain always finds one
  assign drain_allowed   = (free != '0);
  assign readout_allowed = (free >= PLACE_BITS'(2));

  // ---------------------------------------------------------------------------
  // Record beats, two a record
  // ---------------------------------------------------------------------------

  // The next beat is taken whenever the skid register is empty, which
  // depends on registers only, so force_ready reaches no further than the
  // port and skid registers.
  assign offer = second_beat || (stored != '0);
  assign take  = offer && !skid_valid;
  assign pop   = take && !second_beat;

  always_comb begin
    if (second_beat)
      beat_data = {88'd0, held_z};
    else
      beat_data = {8'd0, head_record[112:33], head_record[32] ? REC_REACT : REC_IFORCE, head_record[31:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_beat <= 1'b0;
    else if (take)
      second_beat <= !second_beat;
  end

  logic held_clock;

  srf_icg u_held_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_z <= head_record[152:113];
  end

  // ---------------------------------------------------------------------------
  // Force stream: port register and skid register
  // ---------------------------------------------------------------------------

  // A beat taken while the port register waits for force_ready goes to the
  // skid register, and the port register reloads from the skid register
  // first, so the stream keeps a beat a cycle and its order.
  assign port_free = !force_valid || force_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_last  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_last   <= 1'b0;
      record_sent <= 1'b0;
    end
    else begin
      if (port_free) begin
        force_valid <= skid_valid || take;
        force_last  <= skid_valid ? skid_last : second_beat;
      end
      skid_valid  <= !port_free && (skid_valid || take);
      if (take && !port_free)
        skid_last <= second_beat;
      record_sent <= force_valid && force_ready && force_last;
    end
  end

  logic port_clock;

  srf_icg u_port_gate (
    .clk         (clk),
    .enable      (port_free && (skid_valid || take)),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always_ff @(posedge port_clock) begin
    force_data <= skid_valid ? skid_data : beat_data;
  end

  logic skid_clock;

  srf_icg u_skid_gate (
    .clk         (clk),
    .enable      (take && !port_free),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
  end

  // Records of the run
  srf_gated_reg #(
    .WIDTH (32)
  ) u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (run_start || record_sent),
    .test_enable (scan_en),
    .d           (run_start ? 32'd0 : records + 32'd1),
    .q           (records)
  );

  assign empty = (free == PLACE_BITS'(QUEUE_PLACES)) && !second_beat && !skid_valid && !force_valid && !record_sent;

  property one_record;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !(drain_valid && readout_valid);
  endproperty

  assert property (one_record)
    else $error("drain and readout records arrive together");

endmodule
