// ===========================================================================
// twiddle_rom.sv : 10-bit twiddles, three a cycle
// ===========================================================================

module twiddle_rom (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            valid,
  input  logic            inverse,
  input  logic [7:0]      exponent,

  output logic [2:0][19:0] twiddles,
  output logic            bypass
);

  // ---------------------------------------------------------------------------
  // Quarter-wave table
  // ---------------------------------------------------------------------------

  // round(512 * sin(2 * pi * index / 1024)) for index 0 to 256
  function automatic logic [9:0] quarter_sine(input logic [8:0] index);
    case (index)
      9'd0   : quarter_sine = 10'd0;
      9'd1   : quarter_sine = 10'd3;
      9'd2   : quarter_sine = 10'd6;
      9'd3   : quarter_sine = 10'd9;
      9'd4   : quarter_sine = 10'd13;
      9'd5   : quarter_sine = 10'd16;
      9'd6   : quarter_sine = 10'd19;
      9'd7   : quarter_sine = 10'd22;
      9'd8   : quarter_sine = 10'd25;
      9'd9   : quarter_sine = 10'd28;
      9'd10  : quarter_sine = 10'd31;
      9'd11  : quarter_sine = 10'd35;
      9'd12  : quarter_sine = 10'd38;
      9'd13  : quarter_sine = 10'd41;
      9'd14  : quarter_sine = 10'd44;
      9'd15  : quarter_sine = 10'd47;
      9'd16  : quarter_sine = 10'd50;
      9'd17  : quarter_sine = 10'd53;
      9'd18  : quarter_sine = 10'd56;
      9'd19  : quarter_sine = 10'd60;
      9'd20  : quarter_sine = 10'd63;
      9'd21  : quarter_sine = 10'd66;
      9'd22  : quarter_sine = 10'd69;
      9'd23  : quarter_sine = 10'd72;
      9'd24  : quarter_sine = 10'd75;
      9'd25  : quarter_sine = 10'd78;
      9'd26  : quarter_sine = 10'd81;
      9'd27  : quarter_sine = 10'd84;
      9'd28  : quarter_sine = 10'd88;
      9'd29  : quarter_sine = 10'd91;
      9'd30  : quarter_sine = 10'd94;
      9'd31  : quarter_sine = 10'd97;
      9'd32  : quarter_sine = 10'd100;
      9'd33  : quarter_sine = 10'd103;
      9'd34  : quarter_sine = 10'd106;
      9'd35  : quarter_sine = 10'd109;
      9'd36  : quarter_sine = 10'd112;
      9'd37  : quarter_sine = 10'd115;
      9'd38  : quarter_sine = 10'd118;
      9'd39  : quarter_sine = 10'd121;
      9'd40  : quarter_sine = 10'd124;
      9'd41  : quarter_sine = 10'd127;
      9'd42  : quarter_sine = 10'd130;
      9'd43  : quarter_sine = 10'd134;
      9'd44  : quarter_sine = 10'd137;
      9'd45  : quarter_sine = 10'd140;
      9'd46  : quarter_sine = 10'd143;
      9'd47  : quarter_sine = 10'd146;
      9'd48  : quarter_sine = 10'd149;
      9'd49  : quarter_sine = 10'd152;
      9'd50  : quarter_sine = 10'd155;
      9'd51  : quarter_sine = 10'd158;
      9'd52  : quarter_sine = 10'd161;
      9'd53  : quarter_sine = 10'd164;
      9'd54  : quarter_sine = 10'd167;
      9'd55  : quarter_sine = 10'd170;
      9'd56  : quarter_sine = 10'd172;
      9'd57  : quarter_sine = 10'd175;
      9'd58  : quarter_sine = 10'd178;
      9'd59  : quarter_sine = 10'd181;
      9'd60  : quarter_sine = 10'd184;
      9'd61  : quarter_sine = 10'd187;
      9'd62  : quarter_sine = 10'd190;
      9'd63  : quarter_sine = 10'd193;
      9'd64  : quarter_sine = 10'd196;
      9'd65  : quarter_sine = 10'd199;
      9'd66  : quarter_sine = 10'd202;
      9'd67  : quarter_sine = 10'd205;
      9'd68  : quarter_sine = 10'd207;
      9'd69  : quarter_sine = 10'd210;
      9'd70  : quarter_sine = 10'd213;
      9'd71  : quarter_sine = 10'd216;
      9'd72  : quarter_sine = 10'd219;
      9'd73  : quarter_sine = 10'd222;
      9'd74  : quarter_sine = 10'd225;
      9'd75  : quarter_sine = 10'd227;
      9'd76  : quarter_sine = 10'd230;
      9'd77  : quarter_sine = 10'd233;
      9'd78  : quarter_sine = 10'd236;
      9'd79  : quarter_sine = 10'd239;
      9'd80  : quarter_sine = 10'd241;
      9'd81  : quarter_sine = 10'd244;
      9'd82  : quarter_sine = 10'd247;
      9'd83  : quarter_sine = 10'd250;
      9'd84  : quarter_sine = 10'd252;
      9'd85  : quarter_sine = 10'd255;
      9'd86  : quarter_sine = 10'd258;
      9'd87  : quarter_sine = 10'd261;
      9'd88  : quarter_sine = 10'd263;
      9'd89  : quarter_sine = 10'd266;
      9'd90  : quarter_sine = 10'd269;
      9'd91  : quarter_sine = 10'd271;
      9'd92  : quarter_sine = 10'd274;
      9'd93  : quarter_sine = 10'd277;
      9'd94  : quarter_sine = 10'd279;
      9'd95  : quarter_sine = 10'd282;
      9'd96  : quarter_sine = 10'd284;
      9'd97  : quarter_sine = 10'd287;
      9'd98  : quarter_sine = 10'd290;
      9'd99  : quarter_sine = 10'd292;
      9'd100 : quarter_sine = 10'd295;
      9'd101 : quarter_sine = 10'd297;
      9'd102 : quarter_sine = 10'd300;
      9'd103 : quarter_sine = 10'd302;
      9'd104 : quarter_sine = 10'd305;
      9'd105 : quarter_sine = 10'd308;
      9'd106 : quarter_sine = 10'd310;
      9'd107 : quarter_sine = 10'd313;
      9'd108 : quarter_sine = 10'd315;
      9'd109 : quarter_sine = 10'd317;
      9'd110 : quarter_sine = 10'd320;
      9'd111 : quarter_sine = 10'd322;
      9'd112 : quarter_sine = 10'd325;
      9'd113 : quarter_sine = 10'd327;
      9'd114 : quarter_sine = 10'd330;
      9'd115 : quarter_sine = 10'd332;
      9'd116 : quarter_sine = 10'd334;
      9'd117 : quarter_sine = 10'd337;
      9'd118 : quarter_sine = 10'd339;
      9'd119 : quarter_sine = 10'd342;
      9'd120 : quarter_sine = 10'd344;
      9'd121 : quarter_sine = 10'd346;
      9'd122 : quarter_sine = 10'd348;
      9'd123 : quarter_sine = 10'd351;
      9'd124 : quarter_sine = 10'd353;
      9'd125 : quarter_sine = 10'd355;
      9'd126 : quarter_sine = 10'd358;
      9'd127 : quarter_sine = 10'd360;
      9'd128 : quarter_sine = 10'd362;
      9'd129 : quarter_sine = 10'd364;
      9'd130 : quarter_sine = 10'd366;
      9'd131 : quarter_sine = 10'd369;
      9'd132 : quarter_sine = 10'd371;
      9'd133 : quarter_sine = 10'd373;
      9'd134 : quarter_sine = 10'd375;
      9'd135 : quarter_sine = 10'd377;
      9'd136 : quarter_sine = 10'd379;
      9'd137 : quarter_sine = 10'd381;
      9'd138 : quarter_sine = 10'd384;
      9'd139 : quarter_sine = 10'd386;
      9'd140 : quarter_sine = 10'd388;
      9'd141 : quarter_sine = 10'd390;
      9'd142 : quarter_sine = 10'd392;
      9'd143 : quarter_sine = 10'd394;
      9'd144 : quarter_sine = 10'd396;
      9'd145 : quarter_sine = 10'd398;
      9'd146 : quarter_sine = 10'd400;
      9'd147 : quarter_sine = 10'd402;
      9'd148 : quarter_sine = 10'd404;
      9'd149 : quarter_sine = 10'd406;
      9'd150 : quarter_sine = 10'd407;
      9'd151 : quarter_sine = 10'd409;
      9'd152 : quarter_sine = 10'd411;
      9'd153 : quarter_sine = 10'd413;
      9'd154 : quarter_sine = 10'd415;
      9'd155 : quarter_sine = 10'd417;
      9'd156 : quarter_sine = 10'd419;
      9'd157 : quarter_sine = 10'd420;
      9'd158 : quarter_sine = 10'd422;
      9'd159 : quarter_sine = 10'd424;
      9'd160 : quarter_sine = 10'd426;
      9'd161 : quarter_sine = 10'd427;
      9'd162 : quarter_sine = 10'd429;
      9'd163 : quarter_sine = 10'd431;
      9'd164 : quarter_sine = 10'd433;
      9'd165 : quarter_sine = 10'd434;
      9'd166 : quarter_sine = 10'd436;
      9'd167 : quarter_sine = 10'd438;
      9'd168 : quarter_sine = 10'd439;
      9'd169 : quarter_sine = 10'd441;
      9'd170 : quarter_sine = 10'd442;
      9'd171 : quarter_sine = 10'd444;
      9'd172 : quarter_sine = 10'd445;
      9'd173 : quarter_sine = 10'd447;
      9'd174 : quarter_sine = 10'd449;
      9'd175 : quarter_sine = 10'd450;
      9'd176 : quarter_sine = 10'd452;
      9'd177 : quarter_sine = 10'd453;
      9'd178 : quarter_sine = 10'd454;
      9'd179 : quarter_sine = 10'd456;
      9'd180 : quarter_sine = 10'd457;
      9'd181 : quarter_sine = 10'd459;
      9'd182 : quarter_sine = 10'd460;
      9'd183 : quarter_sine = 10'd461;
      9'd184 : quarter_sine = 10'd463;
      9'd185 : quarter_sine = 10'd464;
      9'd186 : quarter_sine = 10'd465;
      9'd187 : quarter_sine = 10'd467;
      9'd188 : quarter_sine = 10'd468;
      9'd189 : quarter_sine = 10'd469;
      9'd190 : quarter_sine = 10'd471;
      9'd191 : quarter_sine = 10'd472;
      9'd192 : quarter_sine = 10'd473;
      9'd193 : quarter_sine = 10'd474;
      9'd194 : quarter_sine = 10'd475;
      9'd195 : quarter_sine = 10'd477;
      9'd196 : quarter_sine = 10'd478;
      9'd197 : quarter_sine = 10'd479;
      9'd198 : quarter_sine = 10'd480;
      9'd199 : quarter_sine = 10'd481;
      9'd200 : quarter_sine = 10'd482;
      9'd201 : quarter_sine = 10'd483;
      9'd202 : quarter_sine = 10'd484;
      9'd203 : quarter_sine = 10'd485;
      9'd204 : quarter_sine = 10'd486;
      9'd205 : quarter_sine = 10'd487;
      9'd206 : quarter_sine = 10'd488;
      9'd207 : quarter_sine = 10'd489;
      9'd208 : quarter_sine = 10'd490;
      9'd209 : quarter_sine = 10'd491;
      9'd210 : quarter_sine = 10'd492;
      9'd211 : quarter_sine = 10'd493;
      9'd212 : quarter_sine = 10'd493;
      9'd213 : quarter_sine = 10'd494;
      9'd214 : quarter_sine = 10'd495;
      9'd215 : quarter_sine = 10'd496;
      9'd216 : quarter_sine = 10'd497;
      9'd217 : quarter_sine = 10'd497;
      9'd218 : quarter_sine = 10'd498;
      9'd219 : quarter_sine = 10'd499;
      9'd220 : quarter_sine = 10'd500;
      9'd221 : quarter_sine = 10'd500;
      9'd222 : quarter_sine = 10'd501;
      9'd223 : quarter_sine = 10'd502;
      9'd224 : quarter_sine = 10'd502;
      9'd225 : quarter_sine = 10'd503;
      9'd226 : quarter_sine = 10'd503;
      9'd227 : quarter_sine = 10'd504;
      9'd228 : quarter_sine = 10'd504;
      9'd229 : quarter_sine = 10'd505;
      9'd230 : quarter_sine = 10'd505;
      9'd231 : quarter_sine = 10'd506;
      9'd232 : quarter_sine = 10'd506;
      9'd233 : quarter_sine = 10'd507;
      9'd234 : quarter_sine = 10'd507;
      9'd235 : quarter_sine = 10'd508;
      9'd236 : quarter_sine = 10'd508;
      9'd237 : quarter_sine = 10'd509;
      9'd238 : quarter_sine = 10'd509;
      9'd239 : quarter_sine = 10'd509;
      9'd240 : quarter_sine = 10'd510;
      9'd241 : quarter_sine = 10'd510;
      9'd242 : quarter_sine = 10'd510;
      9'd243 : quarter_sine = 10'd510;
      9'd244 : quarter_sine = 10'd511;
      9'd245 : quarter_sine = 10'd511;
      9'd246 : quarter_sine = 10'd511;
      9'd247 : quarter_sine = 10'd511;
      9'd248 : quarter_sine = 10'd511;
      9'd249 : quarter_sine = 10'd512;
      9'd250 : quarter_sine = 10'd512;
      9'd251 : quarter_sine = 10'd512;
      9'd252 : quarter_sine = 10'd512;
      9'd253 : quarter_sine = 10'd512;
      9'd254 : quarter_sine = 10'd512;
      9'd255 : quarter_sine = 10'd512;
      9'd256 : quarter_sine = 10'd512;
      default : quarter_sine = 10'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valids and gate
  // ---------------------------------------------------------------------------

  logic valid_fold;
  logic valid_table;
  logic table_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_fold  <= 1'b0;
      valid_table <= 1'b0;
    end else begin
      valid_fold  <= valid;
      valid_table <= valid_fold;
    end
  end

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (valid | valid_fold | valid_table),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  // ---------------------------------------------------------------------------
  // Fold into the first quadrant
  // ---------------------------------------------------------------------------

  // Exponent e = 256 * quadrant + offset. The cosine and sine magnitudes are
  // table entries at offset and 256 - offset, with signs by quadrant.
  logic [2:0][9:0] leg_exponent;
  logic [2:0][8:0] cosine_index;
  logic [2:0][8:0] sine_index;
  logic [2:0]      cosine_negative;
  logic [2:0]      sine_negative;

  assign leg_exponent[0] = {2'b00, exponent};
  assign leg_exponent[1] = {1'b0, exponent, 1'b0};
  assign leg_exponent[2] = leg_exponent[0] + leg_exponent[1];

  always_comb begin
    for (int leg = 0; leg < 3; leg++) begin
      if (leg_exponent[leg][8]) begin
        cosine_index[leg] = {1'b0, leg_exponent[leg][7:0]};
        sine_index[leg]   = 9'd256 - {1'b0, leg_exponent[leg][7:0]};
      end else begin
        cosine_index[leg] = 9'd256 - {1'b0, leg_exponent[leg][7:0]};
        sine_index[leg]   = {1'b0, leg_exponent[leg][7:0]};
      end
      cosine_negative[leg] = leg_exponent[leg][9:8] != 2'd0;
      sine_negative[leg]   = leg_exponent[leg][9];
    end
  end

  // The forward twiddle carries -sin and the inverse +sin.
  logic [2:0][8:0] fold_cosine_index;
  logic [2:0][8:0] fold_sine_index;
  logic [2:0]      fold_real_negative;
  logic [2:0]      fold_imag_negative;
  logic            fold_bypass;

  always_ff @(posedge table_clk) begin
    fold_cosine_index  <= cosine_index;
    fold_sine_index    <= sine_index;
    fold_real_negative <= cosine_negative;
    fold_imag_negative <= inverse ? sine_negative : ~sine_negative;
    fold_bypass        <= exponent == 8'd0;
  end

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  logic [2:0][9:0] table_real;
  logic [2:0][9:0] table_imag;
  logic [2:0]      table_real_negative;
  logic [2:0]      table_imag_negative;
  logic            table_bypass;

  always_ff @(posedge table_clk) begin
    for (int leg = 0; leg < 3; leg++) begin
      table_real[leg] <= quarter_sine(fold_cosine_index[leg]);
      table_imag[leg] <= quarter_sine(fold_sine_index[leg]);
    end
    table_real_negative <= fold_real_negative;
    table_imag_negative <= fold_imag_negative;
    table_bypass        <= fold_bypass;
  end

  // ---------------------------------------------------------------------------
  // Sign and limit
  // ---------------------------------------------------------------------------

  // A positive magnitude of 512 is limited to 511, and -512 stays.
  function automatic logic [9:0] signed_twiddle(input logic [9:0] magnitude, input logic negative);
    if (negative) begin
      return 10'd0 - magnitude;
    end else if (magnitude[9]) begin
      return 10'd511;
    end else begin
      return magnitude;
    end
  endfunction

  always_ff @(posedge table_clk) begin
    for (int leg = 0; leg < 3; leg++) begin
      twiddles[leg] <= {signed_twiddle(table_imag[leg], table_imag_negative[leg]),
                        signed_twiddle(table_real[leg], table_real_negative[leg])};
    end
    bypass <= table_bypass;
  end

endmodule
