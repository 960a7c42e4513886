// ============================================================================
// srf_tile_force.sv    Force products, scaling and sign
// ============================================================================

module srf_tile_force (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [25:22]      live,
  input  logic              value_valid,

  input  logic signed [7:0] fscale,

  input  logic              kernel_zero,
  input  logic              kernel_sign,
  input  logic signed [7:0] kernel_exponent,
  input  logic [14:0]       kernel_significand,

  input  logic [19:0]       difference_x,
  input  logic [19:0]       difference_y,
  input  logic [19:0]       difference_z,

  output logic [39:0]       contribution_x,
  output logic [39:0]       contribution_y,
  output logic [39:0]       contribution_z,
  output logic              carry_x,
  output logic              carry_y,
  output logic              carry_z
);

  logic              magnitude_clock;
  logic              half_clock;
  logic              product_clock;
  logic              value_clock;

  logic [19:0]       magnitude_x;
  logic [19:0]       magnitude_y;
  logic [19:0]       magnitude_z;
  logic              negative_x;
  logic              negative_y;
  logic              negative_z;

  logic signed [9:0] scale;
  logic [9:0]        scale_negated;

  logic [24:0]       high_x;
  logic [24:0]       high_y;
  logic [24:0]       high_z;
  logic [24:0]       low_x;
  logic [24:0]       low_y;
  logic [24:0]       low_z;
  logic              left_24;
  logic [5:0]        left_amount_24;
  logic [5:0]        right_amount_24;
  logic              zero_24;
  logic              flip_x_24;
  logic              flip_y_24;
  logic              flip_z_24;

  logic [34:0]       product_x;
  logic [34:0]       product_y;
  logic [34:0]       product_z;
  logic              left;
  logic [5:0]        left_amount;
  logic [5:0]        right_amount;
  logic              zero;
  logic              flip_x_25;
  logic              flip_y_25;
  logic              flip_z_25;

  logic [38:0]       aligned_x;
  logic [38:0]       aligned_y;
  logic [38:0]       aligned_z;
  logic [39:0]       magnitude_value_x;
  logic [39:0]       magnitude_value_y;
  logic [39:0]       magnitude_value_z;
  logic              value_zero;
  logic              value_live;
  logic              value_load;

  // Magnitudes and signs, stage 22
  srf_icg u_magnitude_gate (
    .clk         (clk),
    .enable      (live[22]),
    .test_enable (scan_en),
    .gclk        (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude_x <= difference_x[19] ? -difference_x : difference_x;
    magnitude_y <= difference_y[19] ? -difference_y : difference_y;
    magnitude_z <= difference_z[19] ? -difference_z : difference_z;
    negative_x <= difference_x[19];
    negative_y <= difference_y[19];
    negative_z <= difference_z[19];
  end

  // Half products and scale, stage 23
  // The significand feeds three products, so each is taken in two halves of
  // the narrowed difference and the halves are added in the next stage.
  assign scale = 10'(kernel_exponent) + 10'(fscale) - 10'sd38;
  assign scale_negated = -scale;

  srf_icg u_half_gate (
    .clk         (clk),
    .enable      (live[23]),
    .test_enable (scan_en),
    .gclk        (half_clock)
  );

  always_ff @(posedge half_clock) begin
    high_x <= 25'(kernel_significand) * 25'(magnitude_x[19:10]);
    high_y <= 25'(kernel_significand) * 25'(magnitude_y[19:10]);
    high_z <= 25'(kernel_significand) * 25'(magnitude_z[19:10]);
    low_x <= 25'(kernel_significand) * 25'(magnitude_x[9:0]);
    low_y <= 25'(kernel_significand) * 25'(magnitude_y[9:0]);
    low_z <= 25'(kernel_significand) * 25'(magnitude_z[9:0]);
    left_24 <= ~scale[9];
    left_amount_24 <= (scale > 10'sd39) ? 6'd39 : scale[5:0];
    right_amount_24 <= (scale_negated > 10'd36) ? 6'd36 : scale_negated[5:0];
    zero_24 <= kernel_zero;
    flip_x_24 <= ~kernel_zero & (kernel_sign ^ negative_x);
    flip_y_24 <= ~kernel_zero & (kernel_sign ^ negative_y);
    flip_z_24 <= ~kernel_zero & (kernel_sign ^ negative_z);
  end

  // Products, stage 24
  srf_icg u_product_gate (
    .clk         (clk),
    .enable      (live[24]),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_x <= {high_x, 10'd0} + 35'(low_x);
    product_y <= {high_y, 10'd0} + 35'(low_y);
    product_z <= {high_z, 10'd0} + 35'(low_z);
    left <= left_24;
    left_amount <= left_amount_24;
    right_amount <= right_amount_24;
    zero <= zero_24;
    flip_x_25 <= flip_x_24;
    flip_y_25 <= flip_y_24;
    flip_z_25 <= flip_z_24;
  end

  // Alignment and sign, stage 25
  // A negative contribution leaves as the complement of its magnitude with a
  // carry, which the accumulators add, so no increment follows the shift.
  srf_tile_align u_align_x (
    .product      (product_x),
    .left         (left),
    .left_amount  (left_amount),
    .right_amount (right_amount),
    .value        (aligned_x)
  );

  srf_tile_align u_align_y (
    .product      (product_y),
    .left         (left),
    .left_amount  (left_amount),
    .right_amount (right_amount),
    .value        (aligned_y)
  );

  srf_tile_align u_align_z (
    .product      (product_z),
    .left         (left),
    .left_amount  (left_amount),
    .right_amount (right_amount),
    .value        (aligned_z)
  );

  // The value registers load every live pair and the first out pair after
  // one, which loads zero, so the accumulators add what they hold.
  assign value_load = value_valid & (live[25] | value_live);
  assign value_zero = zero | ~live[25];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value_live <= 1'b1;
    end
    else if (value_load) begin
      value_live <= live[25];
    end
  end

  srf_icg u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gclk        (value_clock)
  );

  assign magnitude_value_x = value_zero ? 40'd0 : {1'b0, aligned_x};
  assign magnitude_value_y = value_zero ? 40'd0 : {1'b0, aligned_y};
  assign magnitude_value_z = value_zero ? 40'd0 : {1'b0, aligned_z};

  always_ff @(posedge value_clock) begin
    contribution_x <= magnitude_value_x ^ {40{flip_x_25 & live[25]}};
    contribution_y <= magnitude_value_y ^ {40{flip_y_25 & live[25]}};
    contribution_z <= magnitude_value_z ^ {40{flip_z_25 & live[25]}};
    carry_x <= flip_x_25 & live[25];
    carry_y <= flip_y_25 & live[25];
    carry_z <= flip_z_25 & live[25];
  end

endmodule
