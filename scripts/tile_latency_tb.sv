// ============================================================================
// tile_latency_tb.sv    Beat to result cycles of the tile netlist
// ============================================================================

`timescale 1ns/1ps

module tile_latency_tb;
  import srf_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int TAIL_CYCLES  = 48;

  logic         clk;
  logic         rst_n;
  logic [2:0]   bc_kind;
  logic         bc_sel;
  logic [3:0]   bc_slot;
  logic         bc_first;
  logic         bc_last;
  logic         bc_noreact;
  logic [127:0] bc_data;
  logic [1:0]   res_kind;
  logic [119:0] res_data;
  logic         scan_en;
  logic         scan_in;
  logic         scan_out;

  srf_tile dut (.*);

  int cycle;

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  // One beat in the current cycle, then its record line
  task automatic beat(input logic [2:0] kind, input logic sel, input logic [3:0] slot,
                      input logic first, input logic last, input logic noreact,
                      input logic [127:0] data);
    @(negedge clk);
    bc_kind    = kind;
    bc_sel     = sel;
    bc_slot    = slot;
    bc_first   = first;
    bc_last    = last;
    bc_noreact = noreact;
    bc_data    = data;
    if (kind != BC_IDLE) begin
      $display("beat %0d kind %0d sel %0d noreact %0d", cycle, kind, sel, noreact);
    end
  endtask

  task automatic idle(input int count);
    repeat (count) beat(BC_IDLE, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, '0);
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Results in every cycle from the end of reset on
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(res_kind) || (res_kind != RES_NONE && $isunknown(res_data))) begin
        $display("unknown %0d kind %b", cycle, res_kind);
      end else if (res_kind != RES_NONE) begin
        $display("result %0d kind %0d", cycle, res_kind);
      end else if (res_data !== '0) begin
        $display("stray %0d data with kind NONE", cycle);
      end
    end
  end

  // ==========================================================================
  // Program
  // ==========================================================================

  initial begin
    cycle   = 0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    rst_n   = 1'b0;
    idle(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;

    // Cutoff, softening, shifts and polynomial
    beat(BC_CONFIG, 1'b0, 4'd0, 1'b0, 1'b0, 1'b0, {24'd0, 8'd0, 6'd20, 6'd4, 4'd9, 40'h00_0010_0000, 40'h40_0000_0000});
    beat(BC_CONFIG, 1'b0, 4'd1, 1'b0, 1'b0, 1'b0, {8'd0, 24'h00_1000, 24'h00_0800, 24'h00_0400, 24'h00_0200, 24'h40_0000});
    beat(BC_CONFIG, 1'b0, 4'd2, 1'b0, 1'b0, 1'b0, {104'd0, 24'h00_0100});
    idle(2);

    // i positions in every slot
    for (int slot = 0; slot < SLOTS; slot++) begin
      beat(BC_ILOAD, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0,
           {32'(slot), 32'h0100_0000 + 32'(slot) * 32'h0001_0000, 32'h0200_0000, 32'h0300_0000});
    end
    idle(2);

    // Two j beats of one group, SLOTS cycles apart
    beat(BC_JPART, 1'b0, 4'd0, 1'b1, 1'b0, 1'b0, {32'd100, 32'h0108_0000, 32'h0201_0000, 32'h0302_0000});
    idle(SLOTS - 1);
    beat(BC_JPART, 1'b0, 4'd0, 1'b0, 1'b1, 1'b0, {32'd101, 32'h00f8_0000, 32'h0203_0000, 32'h02ff_0000});

    // Drain of every slot, from the cycle after the last j beat
    for (int slot = 0; slot < SLOTS; slot++) begin
      beat(BC_IDRAIN, 1'b1, 4'(slot), 1'b0, 1'b0, 1'b0, '0);
    end

    // A j beat whose reaction is suppressed
    idle(SLOTS + 1);
    beat(BC_JPART, 1'b0, 4'd0, 1'b1, 1'b1, 1'b1, {32'd102, 32'h0100_8000, 32'h0200_8000, 32'h0300_8000});

    idle(TAIL_CYCLES);
    $display("package TILE_LATENCY %0d SLOTS %0d", TILE_LATENCY, SLOTS);
    $display("latency run ended");
    $finish;
  end

endmodule
