// Per-bin rotation constants exp(2*pi*i*k/512) and exp(2*pi*i*k/128)/4 of the solver, bins 2 to 63.
module solver_twiddle (
  input  wire [5:0]  bin,
  output reg  [71:0] constants  // {quarter_im, quarter_re, mu_im, mu_re}, 18 bits each, 16 fraction bits
);

  always @* begin
    case (bin)
      6'd2: constants = {18'sd1606, 18'sd16305, 18'sd1608, 18'sd65516};
      6'd3: constants = {18'sd2404, 18'sd16207, 18'sd2412, 18'sd65492};
      6'd4: constants = {18'sd3196, 18'sd16069, 18'sd3216, 18'sd65457};
      6'd5: constants = {18'sd3981, 18'sd15893, 18'sd4019, 18'sd65413};
      6'd6: constants = {18'sd4756, 18'sd15679, 18'sd4821, 18'sd65358};
      6'd7: constants = {18'sd5520, 18'sd15426, 18'sd5623, 18'sd65294};
      6'd8: constants = {18'sd6270, 18'sd15137, 18'sd6424, 18'sd65220};
      6'd9: constants = {18'sd7005, 18'sd14811, 18'sd7224, 18'sd65137};
      6'd10: constants = {18'sd7723, 18'sd14449, 18'sd8022, 18'sd65043};
      6'd11: constants = {18'sd8423, 18'sd14053, 18'sd8820, 18'sd64940};
      6'd12: constants = {18'sd9102, 18'sd13623, 18'sd9616, 18'sd64827};
      6'd13: constants = {18'sd9760, 18'sd13160, 18'sd10411, 18'sd64704};
      6'd14: constants = {18'sd10394, 18'sd12665, 18'sd11204, 18'sd64571};
      6'd15: constants = {18'sd11003, 18'sd12140, 18'sd11996, 18'sd64429};
      6'd16: constants = {18'sd11585, 18'sd11585, 18'sd12785, 18'sd64277};
      6'd17: constants = {18'sd12140, 18'sd11003, 18'sd13573, 18'sd64115};
      6'd18: constants = {18'sd12665, 18'sd10394, 18'sd14359, 18'sd63944};
      6'd19: constants = {18'sd13160, 18'sd9760, 18'sd15143, 18'sd63763};
      6'd20: constants = {18'sd13623, 18'sd9102, 18'sd15924, 18'sd63572};
      6'd21: constants = {18'sd14053, 18'sd8423, 18'sd16703, 18'sd63372};
      6'd22: constants = {18'sd14449, 18'sd7723, 18'sd17479, 18'sd63162};
      6'd23: constants = {18'sd14811, 18'sd7005, 18'sd18253, 18'sd62943};
      6'd24: constants = {18'sd15137, 18'sd6270, 18'sd19024, 18'sd62714};
      6'd25: constants = {18'sd15426, 18'sd5520, 18'sd19792, 18'sd62476};
      6'd26: constants = {18'sd15679, 18'sd4756, 18'sd20557, 18'sd62228};
      6'd27: constants = {18'sd15893, 18'sd3981, 18'sd21320, 18'sd61971};
      6'd28: constants = {18'sd16069, 18'sd3196, 18'sd22078, 18'sd61705};
      6'd29: constants = {18'sd16207, 18'sd2404, 18'sd22834, 18'sd61429};
      6'd30: constants = {18'sd16305, 18'sd1606, 18'sd23586, 18'sd61145};
      6'd31: constants = {18'sd16364, 18'sd804, 18'sd24335, 18'sd60851};
      6'd32: constants = {18'sd16384, 18'sd0, 18'sd25080, 18'sd60547};
      6'd33: constants = {18'sd16364, -18'sd804, 18'sd25821, 18'sd60235};
      6'd34: constants = {18'sd16305, -18'sd1606, 18'sd26558, 18'sd59914};
      6'd35: constants = {18'sd16207, -18'sd2404, 18'sd27291, 18'sd59583};
      6'd36: constants = {18'sd16069, -18'sd3196, 18'sd28020, 18'sd59244};
      6'd37: constants = {18'sd15893, -18'sd3981, 18'sd28745, 18'sd58896};
      6'd38: constants = {18'sd15679, -18'sd4756, 18'sd29466, 18'sd58538};
      6'd39: constants = {18'sd15426, -18'sd5520, 18'sd30182, 18'sd58172};
      6'd40: constants = {18'sd15137, -18'sd6270, 18'sd30893, 18'sd57798};
      6'd41: constants = {18'sd14811, -18'sd7005, 18'sd31600, 18'sd57414};
      6'd42: constants = {18'sd14449, -18'sd7723, 18'sd32303, 18'sd57022};
      6'd43: constants = {18'sd14053, -18'sd8423, 18'sd33000, 18'sd56621};
      6'd44: constants = {18'sd13623, -18'sd9102, 18'sd33692, 18'sd56212};
      6'd45: constants = {18'sd13160, -18'sd9760, 18'sd34380, 18'sd55794};
      6'd46: constants = {18'sd12665, -18'sd10394, 18'sd35062, 18'sd55368};
      6'd47: constants = {18'sd12140, -18'sd11003, 18'sd35738, 18'sd54934};
      6'd48: constants = {18'sd11585, -18'sd11585, 18'sd36410, 18'sd54491};
      6'd49: constants = {18'sd11003, -18'sd12140, 18'sd37076, 18'sd54040};
      6'd50: constants = {18'sd10394, -18'sd12665, 18'sd37736, 18'sd53581};
      6'd51: constants = {18'sd9760, -18'sd13160, 18'sd38391, 18'sd53114};
      6'd52: constants = {18'sd9102, -18'sd13623, 18'sd39040, 18'sd52639};
      6'd53: constants = {18'sd8423, -18'sd14053, 18'sd39683, 18'sd52156};
      6'd54: constants = {18'sd7723, -18'sd14449, 18'sd40320, 18'sd51665};
      6'd55: constants = {18'sd7005, -18'sd14811, 18'sd40951, 18'sd51166};
      6'd56: constants = {18'sd6270, -18'sd15137, 18'sd41576, 18'sd50660};
      6'd57: constants = {18'sd5520, -18'sd15426, 18'sd42194, 18'sd50146};
      6'd58: constants = {18'sd4756, -18'sd15679, 18'sd42806, 18'sd49624};
      6'd59: constants = {18'sd3981, -18'sd15893, 18'sd43412, 18'sd49095};
      6'd60: constants = {18'sd3196, -18'sd16069, 18'sd44011, 18'sd48559};
      6'd61: constants = {18'sd2404, -18'sd16207, 18'sd44604, 18'sd48015};
      6'd62: constants = {18'sd1606, -18'sd16305, 18'sd45190, 18'sd47464};
      6'd63: constants = {18'sd804, -18'sd16364, 18'sd45769, 18'sd46906};
      default: constants = 72'd0;
    endcase
  end

endmodule
