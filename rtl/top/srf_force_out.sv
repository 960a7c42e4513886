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

  // Drain results from the write-back line
  input  logic                     drain_valid,
  input  logic                     drain_parity,
  input  logic [POSITION_BITS-1:0] drain_position,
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
  logic [31:0]            index_table [2][GROUP];

  // Output queue
  logic [RECORD_BITS-1:0] queue [QUEUE_PLACES];
  logic [QUEUE_BITS-1:0]  head;
  logic [QUEUE_BITS-1:0]  tail;
  logic [PLACE_BITS-1:0]  stored;
  logic [PLACE_BITS-1:0]  free;
  logic                   push;
  logic                   pop;
  logic [RECORD_BITS-1:0] record;
  logic [RECORD_BITS-1:0] head_record;

  // Output beats
  logic                   second_beat;
  logic [39:0]            held_z;
  logic                   advance;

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

  // ---------------------------------------------------------------------------
  // Records: {force, kind, index}, kind 1 for a reaction
  // ---------------------------------------------------------------------------

  assign push = drain_valid || readout_valid;

  always_comb begin
    if (drain_valid)
      record = {sum, 1'b0, index_table[drain_parity][drain_position]};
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      stored <= '0;
      free   <= PLACE_BITS'(QUEUE_PLACES);
    end
    else begin
      if (push)
        tail <= tail + QUEUE_BITS'(1);
      if (pop)
        head <= head + QUEUE_BITS'(1);
      stored <= stored + PLACE_BITS'(push) - PLACE_BITS'(pop);
      free   <= free - PLACE_BITS'(drain_reserve) - PLACE_BITS'(readout_reserve) + PLACE_BITS'(pop);
    end
  end

  // A readout takes a place only when two are free, so a drain always finds one
  assign drain_allowed   = (free != '0);
  assign readout_allowed = (free >= PLACE_BITS'(2));

  // ---------------------------------------------------------------------------
  // Force stream, two beats a record
  // ---------------------------------------------------------------------------

  assign advance = !force_valid || force_ready;
  assign pop     = advance && !second_beat && (stored != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_last  <= 1'b0;
      second_beat <= 1'b0;
    end
    else if (advance) begin
      force_valid <= second_beat || (stored != '0);
      force_last  <= second_beat;
      second_beat <= pop;
    end
  end

  logic beat_clock;

  srf_icg u_beat_gate (
    .clk         (clk),
    .enable      (advance && (second_beat || stored != '0)),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (second_beat)
      force_data <= {88'd0, held_z};
    else
      force_data <= {8'd0, head_record[112:33], head_record[32] ? REC_REACT : REC_IFORCE, head_record[31:0]};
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

  // Records of the run
  srf_gated_reg #(
    .WIDTH (32)
  ) u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (run_start || (force_valid && force_ready && force_last)),
    .test_enable (scan_en),
    .d           (run_start ? 32'd0 : records + 32'd1),
    .q           (records)
  );

  assign empty = (free == PLACE_BITS'(QUEUE_PLACES)) && !force_valid;

  property one_record;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !(drain_valid && readout_valid);
  endproperty

  assert property (one_record)
    else $error("drain and readout records arrive together");

endmodule
