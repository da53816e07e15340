// Cosine and sine of the 64 centre angles of the first octant, scaled by 255.
module octant_table (
  input  logic [5:0] address,
  output logic [7:0] cosine,
  output logic [7:0] sine
);

  always_comb begin
    case (address)
      6'd0: cosine = 8'd255;
      6'd1: cosine = 8'd255;
      6'd2: cosine = 8'd255;
      6'd3: cosine = 8'd255;
      6'd4: cosine = 8'd255;
      6'd5: cosine = 8'd254;
      6'd6: cosine = 8'd254;
      6'd7: cosine = 8'd254;
      6'd8: cosine = 8'd254;
      6'd9: cosine = 8'd253;
      6'd10: cosine = 8'd253;
      6'd11: cosine = 8'd252;
      6'd12: cosine = 8'd252;
      6'd13: cosine = 8'd252;
      6'd14: cosine = 8'd251;
      6'd15: cosine = 8'd250;
      6'd16: cosine = 8'd250;
      6'd17: cosine = 8'd249;
      6'd18: cosine = 8'd248;
      6'd19: cosine = 8'd248;
      6'd20: cosine = 8'd247;
      6'd21: cosine = 8'd246;
      6'd22: cosine = 8'd245;
      6'd23: cosine = 8'd244;
      6'd24: cosine = 8'd244;
      6'd25: cosine = 8'd243;
      6'd26: cosine = 8'd242;
      6'd27: cosine = 8'd241;
      6'd28: cosine = 8'd240;
      6'd29: cosine = 8'd238;
      6'd30: cosine = 8'd237;
      6'd31: cosine = 8'd236;
      6'd32: cosine = 8'd235;
      6'd33: cosine = 8'd234;
      6'd34: cosine = 8'd232;
      6'd35: cosine = 8'd231;
      6'd36: cosine = 8'd230;
      6'd37: cosine = 8'd228;
      6'd38: cosine = 8'd227;
      6'd39: cosine = 8'd226;
      6'd40: cosine = 8'd224;
      6'd41: cosine = 8'd223;
      6'd42: cosine = 8'd221;
      6'd43: cosine = 8'd220;
      6'd44: cosine = 8'd218;
      6'd45: cosine = 8'd216;
      6'd46: cosine = 8'd215;
      6'd47: cosine = 8'd213;
      6'd48: cosine = 8'd211;
      6'd49: cosine = 8'd209;
      6'd50: cosine = 8'd208;
      6'd51: cosine = 8'd206;
      6'd52: cosine = 8'd204;
      6'd53: cosine = 8'd202;
      6'd54: cosine = 8'd200;
      6'd55: cosine = 8'd198;
      6'd56: cosine = 8'd196;
      6'd57: cosine = 8'd194;
      6'd58: cosine = 8'd192;
      6'd59: cosine = 8'd190;
      6'd60: cosine = 8'd188;
      6'd61: cosine = 8'd186;
      6'd62: cosine = 8'd184;
      6'd63: cosine = 8'd181;
      default: cosine = 8'd0;
    endcase
  end

  always_comb begin
    case (address)
      6'd0: sine = 8'd2;
      6'd1: sine = 8'd5;
      6'd2: sine = 8'd8;
      6'd3: sine = 8'd11;
      6'd4: sine = 8'd14;
      6'd5: sine = 8'd17;
      6'd6: sine = 8'd20;
      6'd7: sine = 8'd23;
      6'd8: sine = 8'd27;
      6'd9: sine = 8'd30;
      6'd10: sine = 8'd33;
      6'd11: sine = 8'd36;
      6'd12: sine = 8'd39;
      6'd13: sine = 8'd42;
      6'd14: sine = 8'd45;
      6'd15: sine = 8'd48;
      6'd16: sine = 8'd51;
      6'd17: sine = 8'd54;
      6'd18: sine = 8'd57;
      6'd19: sine = 8'd60;
      6'd20: sine = 8'd63;
      6'd21: sine = 8'd67;
      6'd22: sine = 8'd70;
      6'd23: sine = 8'd73;
      6'd24: sine = 8'd76;
      6'd25: sine = 8'd79;
      6'd26: sine = 8'd81;
      6'd27: sine = 8'd84;
      6'd28: sine = 8'd87;
      6'd29: sine = 8'd90;
      6'd30: sine = 8'd93;
      6'd31: sine = 8'd96;
      6'd32: sine = 8'd99;
      6'd33: sine = 8'd102;
      6'd34: sine = 8'd105;
      6'd35: sine = 8'd108;
      6'd36: sine = 8'd110;
      6'd37: sine = 8'd113;
      6'd38: sine = 8'd116;
      6'd39: sine = 8'd119;
      6'd40: sine = 8'd122;
      6'd41: sine = 8'd124;
      6'd42: sine = 8'd127;
      6'd43: sine = 8'd130;
      6'd44: sine = 8'd132;
      6'd45: sine = 8'd135;
      6'd46: sine = 8'd138;
      6'd47: sine = 8'd140;
      6'd48: sine = 8'd143;
      6'd49: sine = 8'd146;
      6'd50: sine = 8'd148;
      6'd51: sine = 8'd151;
      6'd52: sine = 8'd153;
      6'd53: sine = 8'd156;
      6'd54: sine = 8'd158;
      6'd55: sine = 8'd161;
      6'd56: sine = 8'd163;
      6'd57: sine = 8'd165;
      6'd58: sine = 8'd168;
      6'd59: sine = 8'd170;
      6'd60: sine = 8'd172;
      6'd61: sine = 8'd175;
      6'd62: sine = 8'd177;
      6'd63: sine = 8'd179;
      default: sine = 8'd0;
    endcase
  end

endmodule
