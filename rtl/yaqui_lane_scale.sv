// ----------------------------------------------------------------------------
// yaqui_lane_scale.sv  Round, shift and saturate one accumulator
// ----------------------------------------------------------------------------

module yaqui_lane_scale (
  input  logic [39:0] acc,
  input  logic [3:0]  shift,
  input  logic        round,
  output logic [15:0] value
);

  logic [40:0]        bias;
  logic signed [40:0] rounded;
  logic signed [40:0] shifted;
  logic               fits;

  // Rounding
  // One guard bit keeps the sum exact, so a positive accumulator near the top
  // of the range still saturates high.
  assign bias    = (round && shift != 4'd0) ? 41'd1 << (shift - 4'd1) : 41'd0;
  assign rounded = $signed({acc[39], acc} + bias);

  // Shift
  assign shifted = rounded >>> shift;

  // Saturation
  assign fits  = &shifted[40:15] | ~|shifted[40:15];
  assign value = fits ? shifted[15:0] : {shifted[40], {15{~shifted[40]}}};

endmodule
