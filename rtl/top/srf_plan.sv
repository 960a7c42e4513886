// ============================================================================
// srf_plan.sv    Cell walk, probes, group and list requests
// ============================================================================

module srf_plan
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Run
  input  logic                   run_start,
  input  logic [9:0]             cfg_nx_m1,
  input  logic [9:0]             cfg_ny_m1,
  input  logic [9:0]             cfg_nz_m1,
  input  logic [9:0]             cfg_x0,
  input  logic [9:0]             cfg_y0,
  input  logic [9:0]             cfg_z0,
  input  logic [29:0]            cfg_icount,
  output logic                   walk_done,

  // Cell requests
  output logic                   creq_valid,
  input  logic                   creq_ready,
  output logic [63:0]            creq_data,

  // Request descriptor for the intake
  output logic                   request_issue,
  output logic [1:0]             request_kind,
  output logic [15:0]            request_expect,
  output logic [LENGTH_BITS-1:0] request_planned,
  output logic [ENTRY_BITS-1:0]  request_base,
  output logic                   request_select,

  // Answers
  input  logic                   answer_done,
  input  logic [15:0]            answer_count,

  // Groups
  input  logic                   shadow_free,
  input  logic [1:0]             parity_free,
  output logic                   group_issue,
  output logic                   group_parity,
  output logic [SIZE_BITS-1:0]   group_size,
  output logic                   group_final,

  // Lists
  input  logic [1:0]             pair_free,
  output logic                   list_open,
  output logic                   list_close,
  output logic                   list_pair,
  output logic [LENGTH_BITS-1:0] list_length,
  output logic [LENGTH_BITS-1:0] list_own,
  output logic                   list_first,
  output logic                   list_last,
  output logic                   list_resident
);

  typedef enum logic [3:0] {
    PLAN_IDLE,
    PLAN_CELL,
    PLAN_PROBE,
    PLAN_PROBE_WAIT,
    PLAN_SPLIT,
    PLAN_GROUP,
    PLAN_GROUP_WAIT,
    PLAN_OPEN,
    PLAN_LIST,
    PLAN_LIST_WAIT,
    PLAN_NEXT_GROUP,
    PLAN_NEXT_CELL,
    PLAN_DONE
  } plan_state_t;

  localparam logic [1:0] STAY = 2'd0;
  localparam logic [1:0] UP   = 2'd1;
  localparam logic [1:0] DOWN = 2'd2;

  plan_state_t            state;

  // Walk
  logic [9:0]             cell_x;
  logic [9:0]             cell_y;
  logic [9:0]             cell_z;
  logic [29:0]            cells_left;

  // Neighbourhood
  logic [3:0]             neighbour;
  logic [15:0]            counts [NEIGHBOURS];
  logic [19:0]            total;
  logic                   resident;

  // Groups
  logic [15:0]            group_first;
  logic                   group_last;

  // Lists
  logic [15:0]            cell_offset;
  logic [19:0]            remaining;
  logic [LENGTH_BITS-1:0] length;
  logic [LENGTH_BITS-1:0] own;
  logic                   first_list;
  logic [LENGTH_BITS-1:0] take;
  logic                   pair;

  // Request fields
  logic [1:0]             step_x;
  logic [1:0]             step_y;
  logic [1:0]             step_z;
  logic [9:0]             request_x;
  logic [9:0]             request_y;
  logic [9:0]             request_z;
  logic [15:0]            cell_count;
  logic [15:0]            cell_rest;
  logic [LENGTH_BITS-1:0] room;
  logic [LENGTH_BITS-1:0] list_take;
  logic [15:0]            group_rest;
  logic                   group_fits;
  logic [SIZE_BITS-1:0]   group_take;

  // Steps
  logic                   walk_start;
  logic                   lists_begin;
  logic                   send_probe;
  logic                   send_group;
  logic                   send_list;
  logic                   skip_cell;
  logic                   probe_answer;
  logic                   list_answer;
  logic [15:0]            offset_sum;
  logic                   cell_finished;
  logic                   list_full;
  logic                   list_end;

  // Neighbour offsets, the i-cell first and then the half shell
  localparam logic [1:0] STEP_X [NEIGHBOURS] = '{STAY, UP,   DOWN, STAY, UP,   DOWN, STAY, UP,   DOWN, STAY, UP,   DOWN, STAY, UP};
  localparam logic [1:0] STEP_Y [NEIGHBOURS] = '{STAY, STAY, UP,   UP,   UP,   DOWN, DOWN, DOWN, STAY, STAY, STAY, UP,   UP,   UP};
  localparam logic [1:0] STEP_Z [NEIGHBOURS] = '{STAY, STAY, STAY, STAY, STAY, UP,   UP,   UP,   UP,   UP,   UP,   UP,   UP,   UP};

  assign step_x = (neighbour < 4'(NEIGHBOURS)) ? STEP_X[neighbour] : STAY;
  assign step_y = (neighbour < 4'(NEIGHBOURS)) ? STEP_Y[neighbour] : STAY;
  assign step_z = (neighbour < 4'(NEIGHBOURS)) ? STEP_Z[neighbour] : STAY;

  function automatic logic [9:0] wrap_step(input logic [9:0] coordinate, input logic [9:0] last, input logic [1:0] step);
    logic [9:0] result;
    result = coordinate;
    if (step == UP)
      result = (coordinate == last) ? 10'd0 : coordinate + 10'd1;
    if (step == DOWN)
      result = (coordinate == 10'd0) ? last : coordinate - 10'd1;
    return result;
  endfunction

  assign request_x = wrap_step(cell_x, cfg_nx_m1, step_x);
  assign request_y = wrap_step(cell_y, cfg_ny_m1, step_y);
  assign request_z = wrap_step(cell_z, cfg_nz_m1, step_z);

  // List request size
  assign cell_count = (neighbour < 4'(NEIGHBOURS)) ? counts[neighbour] : 16'd0;
  assign cell_rest  = cell_count - cell_offset;
  assign room       = LENGTH_BITS'(LIST) - length;
  assign list_take  = (cell_rest < 16'(room)) ? LENGTH_BITS'(cell_rest) : room;

  // Group request size
  assign group_rest = counts[0] - group_first;
  assign group_fits = (group_rest <= 16'(GROUP));
  assign group_take = group_fits ? SIZE_BITS'(group_rest) : SIZE_BITS'(GROUP);

  // Steps taken this cycle
  assign send_probe    = (state == PLAN_PROBE) && !creq_valid;
  assign send_group    = (state == PLAN_GROUP) && !creq_valid && shadow_free && parity_free[group_parity];
  assign skip_cell     = (state == PLAN_LIST) && (cell_rest == 16'd0);
  assign send_list     = (state == PLAN_LIST) && !creq_valid && (cell_rest != 16'd0);
  assign probe_answer  = (state == PLAN_PROBE_WAIT) && answer_done;
  assign lists_begin    = (state == PLAN_GROUP_WAIT) && answer_done;
  assign list_answer   = (state == PLAN_LIST_WAIT) && answer_done;
  assign offset_sum    = cell_offset + 16'(take);
  assign cell_finished = (offset_sum == cell_count);
  assign list_full     = (length + take == LENGTH_BITS'(LIST));
  assign list_end      = (remaining == 20'(take));

  // Plan state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PLAN_IDLE;
    end
    else begin
      case (state)
        PLAN_IDLE, PLAN_DONE: begin
          if (run_start)
            state <= PLAN_CELL;
        end
        PLAN_CELL: begin
          if (cells_left == 30'd0)
            state <= PLAN_DONE;
          else
            state <= PLAN_PROBE;
        end
        PLAN_PROBE: begin
          if (send_probe)
            state <= PLAN_PROBE_WAIT;
        end
        PLAN_PROBE_WAIT: begin
          if (probe_answer)
            state <= (neighbour == 4'(NEIGHBOURS - 1)) ? PLAN_SPLIT : PLAN_PROBE;
        end
        PLAN_SPLIT: begin
          if (counts[0] == 16'd0)
            state <= PLAN_NEXT_CELL;
          else
            state <= PLAN_GROUP;
        end
        PLAN_GROUP: begin
          if (send_group)
            state <= PLAN_GROUP_WAIT;
        end
        PLAN_GROUP_WAIT: begin
          if (answer_done)
            state <= (resident && group_first != 16'd0) ? PLAN_NEXT_GROUP : PLAN_OPEN;
        end
        PLAN_OPEN: begin
          if (pair_free[pair])
            state <= PLAN_LIST;
        end
        PLAN_LIST: begin
          if (send_list)
            state <= PLAN_LIST_WAIT;
        end
        PLAN_LIST_WAIT: begin
          if (list_answer) begin
            if (list_end)
              state <= PLAN_NEXT_GROUP;
            else if (list_full)
              state <= PLAN_OPEN;
            else
              state <= PLAN_LIST;
          end
        end
        PLAN_NEXT_GROUP: begin
          state <= group_last ? PLAN_NEXT_CELL : PLAN_GROUP;
        end
        PLAN_NEXT_CELL: begin
          state <= PLAN_CELL;
        end
        default: begin
          state <= PLAN_IDLE;
        end
      endcase
    end
  end

  assign walk_done = (state == PLAN_DONE);

  // Cell walk, x fastest
  logic walk_clock;

  assign walk_start = run_start && (state == PLAN_IDLE || state == PLAN_DONE);

  srf_icg u_walk_gate (
    .clk         (clk),
    .enable      (walk_start || state == PLAN_NEXT_CELL),
    .test_enable (scan_en),
    .gclk        (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (walk_start) begin
      cell_x     <= cfg_x0;
      cell_y     <= cfg_y0;
      cell_z     <= cfg_z0;
      cells_left <= cfg_icount;
    end
    else begin
      cells_left <= cells_left - 30'd1;
      cell_x     <= wrap_step(cell_x, cfg_nx_m1, UP);
      if (cell_x == cfg_nx_m1) begin
        cell_y <= wrap_step(cell_y, cfg_ny_m1, UP);
        if (cell_y == cfg_ny_m1)
          cell_z <= wrap_step(cell_z, cfg_nz_m1, UP);
      end
    end
  end

  // Neighbour index, shared by probes and the list walk
  always_ff @(posedge clk) begin
    if (!rst_n)
      neighbour <= 4'd0;
    else if (state == PLAN_CELL || state == PLAN_SPLIT || state == PLAN_NEXT_GROUP)
      neighbour <= 4'd0;
    else if (lists_begin)
      neighbour <= 4'd0;
    else if (probe_answer && neighbour != 4'(NEIGHBOURS - 1))
      neighbour <= neighbour + 4'd1;
    else if (skip_cell || (list_answer && cell_finished))
      neighbour <= neighbour + 4'd1;
  end

  // Probed counts
  for (genvar index = 0; index < NEIGHBOURS; index++) begin : gen_count
    logic        count_clock;
    logic [15:0] count;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (probe_answer && neighbour == 4'(index)),
      .test_enable (scan_en),
      .gclk        (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count <= answer_count;
    end

    assign counts[index] = count;
  end

  // Neighbourhood total
  logic total_clock;

  srf_icg u_total_gate (
    .clk         (clk),
    .enable      (state == PLAN_CELL || probe_answer),
    .test_enable (scan_en),
    .gclk        (total_clock)
  );

  always_ff @(posedge total_clock) begin
    if (state == PLAN_CELL)
      total <= 20'd0;
    else
      total <= total + 20'(answer_count);
  end

  // Residency and group position
  logic group_clock;

  srf_icg u_group_gate (
    .clk         (clk),
    .enable      (state == PLAN_SPLIT || send_group || state == PLAN_NEXT_GROUP),
    .test_enable (scan_en),
    .gclk        (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (state == PLAN_SPLIT) begin
      resident    <= (total <= 20'(LIST));
      group_first <= 16'd0;
    end
    else if (send_group) begin
      group_last <= group_fits;
    end
    else begin
      group_first <= group_first + 16'(GROUP);
    end
  end

  // Group parity
  always_ff @(posedge clk) begin
    if (!rst_n)
      group_parity <= 1'b0;
    else if (walk_start)
      group_parity <= 1'b0;
    else if (send_group)
      group_parity <= ~group_parity;
  end

  // List walk
  logic list_clock;

  srf_icg u_list_gate (
    .clk         (clk),
    .enable      (lists_begin || list_open || skip_cell || send_list || list_answer),
    .test_enable (scan_en),
    .gclk        (list_clock)
  );

  always_ff @(posedge list_clock) begin
    if (lists_begin) begin
      cell_offset <= 16'd0;
      remaining   <= total;
      first_list  <= 1'b1;
    end
    else if (list_open) begin
      length <= '0;
      own    <= '0;
    end
    else if (skip_cell) begin
      cell_offset <= 16'd0;
    end
    else if (send_list) begin
      take <= list_take;
    end
    else begin
      cell_offset <= cell_finished ? 16'd0 : offset_sum;
      remaining   <= remaining - 20'(take);
      length      <= length + take;
      if (neighbour == 4'd0)
        own <= own + take;
      if (list_full || list_end)
        first_list <= 1'b0;
    end
  end

  // Bank pair pointer
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair <= 1'b0;
    else if (walk_start)
      pair <= 1'b0;
    else if (list_close)
      pair <= ~pair;
  end

  assign list_open     = (state == PLAN_OPEN) && pair_free[pair];
  assign list_close    = list_answer && (list_full || list_end);
  assign list_pair     = pair;
  assign list_length   = length + take;
  assign list_own      = (neighbour == 4'd0) ? own + take : own;
  assign list_first    = first_list;
  assign list_last     = list_end;
  assign list_resident = resident;

  assign group_issue = send_group;
  assign group_size  = group_take;
  assign group_final = group_fits;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n)
      creq_valid <= 1'b0;
    else if (send_probe || send_group || send_list)
      creq_valid <= 1'b1;
    else if (creq_ready)
      creq_valid <= 1'b0;
  end

  logic        request_clock;
  logic [15:0] request_first;
  logic [15:0] request_count;

  srf_icg u_request_gate (
    .clk         (clk),
    .enable      (send_probe || send_group || send_list),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_comb begin
    request_first = 16'd0;
    request_count = 16'd0;
    if (send_group) begin
      request_first = group_first;
      request_count = 16'(GROUP);
    end
    if (send_list) begin
      request_first = cell_offset;
      request_count = 16'(list_take);
    end
  end

  always_ff @(posedge request_clock) begin
    creq_data <= {2'b00, request_count, request_first, request_z, request_y, request_x};
  end

  // Descriptor for the intake
  assign request_issue = send_probe || send_group || send_list;

  always_comb begin
    request_kind    = REQUEST_PROBE;
    request_expect  = cell_count;
    request_planned = '0;
    request_base    = length[ENTRY_BITS-1:0];
    request_select  = pair;
    if (send_group) begin
      request_kind    = REQUEST_GROUP;
      request_expect  = counts[0];
      request_planned = LENGTH_BITS'(group_take);
      request_select  = group_parity;
    end
    if (send_list) begin
      request_kind    = REQUEST_LIST;
      request_planned = list_take;
    end
  end

endmodule
