// Transform twiddle table
module fft_twiddle (
  input  logic [4:0]        exponent,
  output logic signed [9:0] w_re,
  output logic signed [9:0] w_im
);

  // W[e] = round(256 exp(-j 2 pi e / 32))
  always_comb begin
    case (exponent)
      5'd0:  {w_re, w_im} = {10'sd256, 10'sd0};
      5'd1:  {w_re, w_im} = {10'sd251, -10'sd50};
      5'd2:  {w_re, w_im} = {10'sd237, -10'sd98};
      5'd3:  {w_re, w_im} = {10'sd213, -10'sd142};
      5'd4:  {w_re, w_im} = {10'sd181, -10'sd181};
      5'd5:  {w_re, w_im} = {10'sd142, -10'sd213};
      5'd6:  {w_re, w_im} = {10'sd98, -10'sd237};
      5'd7:  {w_re, w_im} = {10'sd50, -10'sd251};
      5'd8:  {w_re, w_im} = {10'sd0, -10'sd256};
      5'd9:  {w_re, w_im} = {-10'sd50, -10'sd251};
      5'd10: {w_re, w_im} = {-10'sd98, -10'sd237};
      5'd11: {w_re, w_im} = {-10'sd142, -10'sd213};
      5'd12: {w_re, w_im} = {-10'sd181, -10'sd181};
      5'd13: {w_re, w_im} = {-10'sd213, -10'sd142};
      5'd14: {w_re, w_im} = {-10'sd237, -10'sd98};
      5'd15: {w_re, w_im} = {-10'sd251, -10'sd50};
      5'd16: {w_re, w_im} = {-10'sd256, 10'sd0};
      5'd17: {w_re, w_im} = {-10'sd251, 10'sd50};
      5'd18: {w_re, w_im} = {-10'sd237, 10'sd98};
      5'd19: {w_re, w_im} = {-10'sd213, 10'sd142};
      5'd20: {w_re, w_im} = {-10'sd181, 10'sd181};
      5'd21: {w_re, w_im} = {-10'sd142, 10'sd213};
      5'd22: {w_re, w_im} = {-10'sd98, 10'sd237};
      5'd23: {w_re, w_im} = {-10'sd50, 10'sd251};
      5'd24: {w_re, w_im} = {10'sd0, 10'sd256};
      5'd25: {w_re, w_im} = {10'sd50, 10'sd251};
      5'd26: {w_re, w_im} = {10'sd98, 10'sd237};
      5'd27: {w_re, w_im} = {10'sd142, 10'sd213};
      5'd28: {w_re, w_im} = {10'sd181, 10'sd181};
      5'd29: {w_re, w_im} = {10'sd213, 10'sd142};
      5'd30: {w_re, w_im} = {10'sd237, 10'sd98};
      5'd31: {w_re, w_im} = {10'sd251, 10'sd50};
    endcase
  end

endmodule
