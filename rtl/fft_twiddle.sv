// Twiddle factor of angle 2*pi*exponent/256 as -32768 times (cos, sin), from an eighth-wave table
module fft_twiddle (
  input  logic [6:0]  exponent,
  output logic [15:0] cos_negated,
  output logic [15:0] sin_negated
);

  logic [5:0]  index;
  logic [5:0]  octant_index;
  logic [15:0] cos_octant;
  logic [15:0] sin_octant;
  logic        swap;
  logic [15:0] cos_magnitude;
  logic [15:0] sin_magnitude;

  assign index = exponent[5:0];

  // cos(2*pi*i/256) times 32768, i = 0 to 32
  function automatic logic [15:0] cos_table(input logic [5:0] i);
    case (i)
      6'd0: cos_table = 16'd32768;
      6'd1: cos_table = 16'd32758;
      6'd2: cos_table = 16'd32729;
      6'd3: cos_table = 16'd32679;
      6'd4: cos_table = 16'd32610;
      6'd5: cos_table = 16'd32522;
      6'd6: cos_table = 16'd32413;
      6'd7: cos_table = 16'd32286;
      6'd8: cos_table = 16'd32138;
      6'd9: cos_table = 16'd31972;
      6'd10: cos_table = 16'd31786;
      6'd11: cos_table = 16'd31581;
      6'd12: cos_table = 16'd31357;
      6'd13: cos_table = 16'd31114;
      6'd14: cos_table = 16'd30853;
      6'd15: cos_table = 16'd30572;
      6'd16: cos_table = 16'd30274;
      6'd17: cos_table = 16'd29957;
      6'd18: cos_table = 16'd29622;
      6'd19: cos_table = 16'd29269;
      6'd20: cos_table = 16'd28899;
      6'd21: cos_table = 16'd28511;
      6'd22: cos_table = 16'd28106;
      6'd23: cos_table = 16'd27684;
      6'd24: cos_table = 16'd27246;
      6'd25: cos_table = 16'd26791;
      6'd26: cos_table = 16'd26320;
      6'd27: cos_table = 16'd25833;
      6'd28: cos_table = 16'd25330;
      6'd29: cos_table = 16'd24812;
      6'd30: cos_table = 16'd24279;
      6'd31: cos_table = 16'd23732;
      6'd32: cos_table = 16'd23170;
      default: cos_table = 16'd0;
    endcase
  endfunction

  // sin(2*pi*i/256) times 32768, i = 0 to 32
  function automatic logic [15:0] sin_table(input logic [5:0] i);
    case (i)
      6'd0: sin_table = 16'd0;
      6'd1: sin_table = 16'd804;
      6'd2: sin_table = 16'd1608;
      6'd3: sin_table = 16'd2411;
      6'd4: sin_table = 16'd3212;
      6'd5: sin_table = 16'd4011;
      6'd6: sin_table = 16'd4808;
      6'd7: sin_table = 16'd5602;
      6'd8: sin_table = 16'd6393;
      6'd9: sin_table = 16'd7180;
      6'd10: sin_table = 16'd7962;
      6'd11: sin_table = 16'd8740;
      6'd12: sin_table = 16'd9512;
      6'd13: sin_table = 16'd10279;
      6'd14: sin_table = 16'd11039;
      6'd15: sin_table = 16'd11793;
      6'd16: sin_table = 16'd12540;
      6'd17: sin_table = 16'd13279;
      6'd18: sin_table = 16'd14010;
      6'd19: sin_table = 16'd14733;
      6'd20: sin_table = 16'd15447;
      6'd21: sin_table = 16'd16151;
      6'd22: sin_table = 16'd16846;
      6'd23: sin_table = 16'd17531;
      6'd24: sin_table = 16'd18205;
      6'd25: sin_table = 16'd18868;
      6'd26: sin_table = 16'd19520;
      6'd27: sin_table = 16'd20160;
      6'd28: sin_table = 16'd20788;
      6'd29: sin_table = 16'd21403;
      6'd30: sin_table = 16'd22006;
      6'd31: sin_table = 16'd22595;
      6'd32: sin_table = 16'd23170;
      default: sin_table = 16'd0;
    endcase
  endfunction

  // The second octant reads the table at 64 - i with cos and sin swapped,
  // and the second quadrant swaps them again, since there cos is minus the
  // first quadrant's sin and sin its cos.
  assign octant_index = (index ^ {6{index[5]}}) + 6'(index[5]);
  assign cos_octant = cos_table(octant_index);
  assign sin_octant = sin_table(octant_index);
  assign swap = exponent[6] ^ index[5];
  assign cos_magnitude = swap ? sin_octant : cos_octant;
  assign sin_magnitude = swap ? cos_octant : sin_octant;

  // Both values are negated so that a twiddle of 1 is exactly -32768. The
  // cosine keeps its sign in the second quadrant.
  assign cos_negated = (cos_magnitude ^ {16{!exponent[6]}}) + 16'(!exponent[6]);
  assign sin_negated = 16'd0 - sin_magnitude;

endmodule
