// ============================================================================
// snf_mask_gain.sv : mask gain table, 2^(-fr/128) in Q15
// ============================================================================

module snf_mask_gain (
  input  logic [6:0]  fraction,
  output logic [15:0] gain
);

  // gain = floor(32768 x 2^(-fraction/128) + 0.5), read as unsigned
  always_comb begin
    case (fraction)
      7'd0  : gain = 16'd32768;
      7'd1  : gain = 16'd32591;
      7'd2  : gain = 16'd32415;
      7'd3  : gain = 16'd32240;
      7'd4  : gain = 16'd32066;
      7'd5  : gain = 16'd31893;
      7'd6  : gain = 16'd31720;
      7'd7  : gain = 16'd31549;
      7'd8  : gain = 16'd31379;
      7'd9  : gain = 16'd31209;
      7'd10 : gain = 16'd31041;
      7'd11 : gain = 16'd30873;
      7'd12 : gain = 16'd30706;
      7'd13 : gain = 16'd30541;
      7'd14 : gain = 16'd30376;
      7'd15 : gain = 16'd30212;
      7'd16 : gain = 16'd30048;
      7'd17 : gain = 16'd29886;
      7'd18 : gain = 16'd29725;
      7'd19 : gain = 16'd29564;
      7'd20 : gain = 16'd29405;
      7'd21 : gain = 16'd29246;
      7'd22 : gain = 16'd29088;
      7'd23 : gain = 16'd28931;
      7'd24 : gain = 16'd28774;
      7'd25 : gain = 16'd28619;
      7'd26 : gain = 16'd28464;
      7'd27 : gain = 16'd28311;
      7'd28 : gain = 16'd28158;
      7'd29 : gain = 16'd28006;
      7'd30 : gain = 16'd27855;
      7'd31 : gain = 16'd27704;
      7'd32 : gain = 16'd27554;
      7'd33 : gain = 16'd27406;
      7'd34 : gain = 16'd27258;
      7'd35 : gain = 16'd27110;
      7'd36 : gain = 16'd26964;
      7'd37 : gain = 16'd26818;
      7'd38 : gain = 16'd26674;
      7'd39 : gain = 16'd26530;
      7'd40 : gain = 16'd26386;
      7'd41 : gain = 16'd26244;
      7'd42 : gain = 16'd26102;
      7'd43 : gain = 16'd25961;
      7'd44 : gain = 16'd25821;
      7'd45 : gain = 16'd25681;
      7'd46 : gain = 16'd25543;
      7'd47 : gain = 16'd25405;
      7'd48 : gain = 16'd25268;
      7'd49 : gain = 16'd25131;
      7'd50 : gain = 16'd24995;
      7'd51 : gain = 16'd24860;
      7'd52 : gain = 16'd24726;
      7'd53 : gain = 16'd24593;
      7'd54 : gain = 16'd24460;
      7'd55 : gain = 16'd24328;
      7'd56 : gain = 16'd24196;
      7'd57 : gain = 16'd24066;
      7'd58 : gain = 16'd23936;
      7'd59 : gain = 16'd23806;
      7'd60 : gain = 16'd23678;
      7'd61 : gain = 16'd23550;
      7'd62 : gain = 16'd23423;
      7'd63 : gain = 16'd23296;
      7'd64 : gain = 16'd23170;
      7'd65 : gain = 16'd23045;
      7'd66 : gain = 16'd22921;
      7'd67 : gain = 16'd22797;
      7'd68 : gain = 16'd22674;
      7'd69 : gain = 16'd22552;
      7'd70 : gain = 16'd22430;
      7'd71 : gain = 16'd22309;
      7'd72 : gain = 16'd22188;
      7'd73 : gain = 16'd22068;
      7'd74 : gain = 16'd21949;
      7'd75 : gain = 16'd21831;
      7'd76 : gain = 16'd21713;
      7'd77 : gain = 16'd21595;
      7'd78 : gain = 16'd21479;
      7'd79 : gain = 16'd21363;
      7'd80 : gain = 16'd21247;
      7'd81 : gain = 16'd21133;
      7'd82 : gain = 16'd21019;
      7'd83 : gain = 16'd20905;
      7'd84 : gain = 16'd20792;
      7'd85 : gain = 16'd20680;
      7'd86 : gain = 16'd20568;
      7'd87 : gain = 16'd20457;
      7'd88 : gain = 16'd20347;
      7'd89 : gain = 16'd20237;
      7'd90 : gain = 16'd20127;
      7'd91 : gain = 16'd20019;
      7'd92 : gain = 16'd19911;
      7'd93 : gain = 16'd19803;
      7'd94 : gain = 16'd19696;
      7'd95 : gain = 16'd19590;
      7'd96 : gain = 16'd19484;
      7'd97 : gain = 16'd19379;
      7'd98 : gain = 16'd19274;
      7'd99 : gain = 16'd19170;
      7'd100: gain = 16'd19066;
      7'd101: gain = 16'd18963;
      7'd102: gain = 16'd18861;
      7'd103: gain = 16'd18759;
      7'd104: gain = 16'd18658;
      7'd105: gain = 16'd18557;
      7'd106: gain = 16'd18457;
      7'd107: gain = 16'd18357;
      7'd108: gain = 16'd18258;
      7'd109: gain = 16'd18160;
      7'd110: gain = 16'd18061;
      7'd111: gain = 16'd17964;
      7'd112: gain = 16'd17867;
      7'd113: gain = 16'd17770;
      7'd114: gain = 16'd17674;
      7'd115: gain = 16'd17579;
      7'd116: gain = 16'd17484;
      7'd117: gain = 16'd17390;
      7'd118: gain = 16'd17296;
      7'd119: gain = 16'd17202;
      7'd120: gain = 16'd17109;
      7'd121: gain = 16'd17017;
      7'd122: gain = 16'd16925;
      7'd123: gain = 16'd16834;
      7'd124: gain = 16'd16743;
      7'd125: gain = 16'd16652;
      7'd126: gain = 16'd16562;
      7'd127: gain = 16'd16473;
    endcase
  end

endmodule
