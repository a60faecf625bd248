// ==============================================================================
// orw_proj_axis.sv : image coordinate, phase and window on one axis
// ==============================================================================

module orw_proj_axis #(
  parameter int PHASE_BITS = 6
) (
  input  logic signed [32+PHASE_BITS:0] product,
  input  logic        [4:0]             shift,
  input  logic        [11:0]            size,
  output logic                          in_range,
  output logic signed [12:0]            position,
  output logic        [PHASE_BITS-1:0]  phase,
  output logic        [11:0]            origin,
  output logic        [7:0]             select
);

  // ----------------------------------------------------------------------------
  // Integer and phase
  // ----------------------------------------------------------------------------

  logic signed [32+PHASE_BITS:0] scaled;
  logic signed [32:0]            pixel;

  assign scaled   = product >>> shift;
  assign pixel    = scaled[32+PHASE_BITS:PHASE_BITS];
  assign phase    = scaled[PHASE_BITS-1:0];
  assign position = pixel[12:0];

  // ----------------------------------------------------------------------------
  // Range and origin
  // ----------------------------------------------------------------------------

  logic signed [13:0] range_top;
  logic signed [13:0] clamp_top;
  logic               below;
  logic               above;

  assign range_top = 14'(size) + 14'sd1;
  assign clamp_top = 14'(size) - 14'sd3;

  assign in_range = (pixel >= -33'sd2) && (pixel <= 33'(range_top));
  assign below    = (pixel < 33'sd1);
  assign above    = (pixel > 33'(clamp_top));

  always_comb begin
    if (below)
      origin = 12'd0;
    else if (above)
      origin = size - 12'd4;
    else
      origin = 12'(pixel - 33'sd1);
  end

  // ----------------------------------------------------------------------------
  // Tap selects
  // ----------------------------------------------------------------------------

  // Only the low bits take part. For an in-range pixel the sums below stay
  // within -3 to 7, where 3-bit and 4-bit arithmetic is exact.
  logic signed [2:0] low_tap;
  logic        [3:0] high_tap;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      low_tap  = pixel[2:0] - 3'sd1 + 3'(tap);
      high_tap = pixel[3:0] - clamp_top[3:0] + 4'(tap);
      if (below)
        select[2*tap +: 2] = low_tap[2] ? 2'd0 : low_tap[1:0];
      else if (above)
        select[2*tap +: 2] = (high_tap > 4'd3) ? 2'd3 : high_tap[1:0];
      else
        select[2*tap +: 2] = 2'(tap);
    end
  end

endmodule
