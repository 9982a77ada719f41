// -----------------------------------------------------------------------------
// ant_twiddle.sv    Octant-folded twiddle table
// -----------------------------------------------------------------------------

module ant_twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  exponent,
  output logic [15:0] twiddle_real,
  output logic [15:0] twiddle_imag
);

  // ---------------------------------------------------------------------------
  // Table index
  // ---------------------------------------------------------------------------
  logic [2:0] octant;
  logic [6:0] offset;
  logic [7:0] index;

  assign octant = exponent[9:7];
  assign offset = exponent[6:0];
  assign index = octant[0] ? (8'd128 - {1'b0, offset}) : {1'b0, offset};

  // ---------------------------------------------------------------------------
  // Cosine and sine table
  // ---------------------------------------------------------------------------
  logic [29:0] table_value;

  // Entries are round(32767 cos(2 pi k / 1024)) and the same for sine. The
  // default item holds k = 128, the only index above 127.
  always_comb begin
    case (index)
      8'd0  : table_value = {15'd32767, 15'd0    };
      8'd1  : table_value = {15'd32766, 15'd201  };
      8'd2  : table_value = {15'd32765, 15'd402  };
      8'd3  : table_value = {15'd32761, 15'd603  };
      8'd4  : table_value = {15'd32757, 15'd804  };
      8'd5  : table_value = {15'd32752, 15'd1005 };
      8'd6  : table_value = {15'd32745, 15'd1206 };
      8'd7  : table_value = {15'd32737, 15'd1407 };
      8'd8  : table_value = {15'd32728, 15'd1608 };
      8'd9  : table_value = {15'd32717, 15'd1809 };
      8'd10 : table_value = {15'd32705, 15'd2009 };
      8'd11 : table_value = {15'd32692, 15'd2210 };
      8'd12 : table_value = {15'd32678, 15'd2410 };
      8'd13 : table_value = {15'd32663, 15'd2611 };
      8'd14 : table_value = {15'd32646, 15'd2811 };
      8'd15 : table_value = {15'd32628, 15'd3012 };
      8'd16 : table_value = {15'd32609, 15'd3212 };
      8'd17 : table_value = {15'd32589, 15'd3412 };
      8'd18 : table_value = {15'd32567, 15'd3612 };
      8'd19 : table_value = {15'd32545, 15'd3811 };
      8'd20 : table_value = {15'd32521, 15'd4011 };
      8'd21 : table_value = {15'd32495, 15'd4210 };
      8'd22 : table_value = {15'd32469, 15'd4410 };
      8'd23 : table_value = {15'd32441, 15'd4609 };
      8'd24 : table_value = {15'd32412, 15'd4808 };
      8'd25 : table_value = {15'd32382, 15'd5007 };
      8'd26 : table_value = {15'd32351, 15'd5205 };
      8'd27 : table_value = {15'd32318, 15'd5404 };
      8'd28 : table_value = {15'd32285, 15'd5602 };
      8'd29 : table_value = {15'd32250, 15'd5800 };
      8'd30 : table_value = {15'd32213, 15'd5998 };
      8'd31 : table_value = {15'd32176, 15'd6195 };
      8'd32 : table_value = {15'd32137, 15'd6393 };
      8'd33 : table_value = {15'd32098, 15'd6590 };
      8'd34 : table_value = {15'd32057, 15'd6786 };
      8'd35 : table_value = {15'd32014, 15'd6983 };
      8'd36 : table_value = {15'd31971, 15'd7179 };
      8'd37 : table_value = {15'd31926, 15'd7375 };
      8'd38 : table_value = {15'd31880, 15'd7571 };
      8'd39 : table_value = {15'd31833, 15'd7767 };
      8'd40 : table_value = {15'd31785, 15'd7962 };
      8'd41 : table_value = {15'd31736, 15'd8157 };
      8'd42 : table_value = {15'd31685, 15'd8351 };
      8'd43 : table_value = {15'd31633, 15'd8545 };
      8'd44 : table_value = {15'd31580, 15'd8739 };
      8'd45 : table_value = {15'd31526, 15'd8933 };
      8'd46 : table_value = {15'd31470, 15'd9126 };
      8'd47 : table_value = {15'd31414, 15'd9319 };
      8'd48 : table_value = {15'd31356, 15'd9512 };
      8'd49 : table_value = {15'd31297, 15'd9704 };
      8'd50 : table_value = {15'd31237, 15'd9896 };
      8'd51 : table_value = {15'd31176, 15'd10087};
      8'd52 : table_value = {15'd31113, 15'd10278};
      8'd53 : table_value = {15'd31050, 15'd10469};
      8'd54 : table_value = {15'd30985, 15'd10659};
      8'd55 : table_value = {15'd30919, 15'd10849};
      8'd56 : table_value = {15'd30852, 15'd11039};
      8'd57 : table_value = {15'd30783, 15'd11228};
      8'd58 : table_value = {15'd30714, 15'd11417};
      8'd59 : table_value = {15'd30643, 15'd11605};
      8'd60 : table_value = {15'd30571, 15'd11793};
      8'd61 : table_value = {15'd30498, 15'd11980};
      8'd62 : table_value = {15'd30424, 15'd12167};
      8'd63 : table_value = {15'd30349, 15'd12353};
      8'd64 : table_value = {15'd30273, 15'd12539};
      8'd65 : table_value = {15'd30195, 15'd12725};
      8'd66 : table_value = {15'd30117, 15'd12910};
      8'd67 : table_value = {15'd30037, 15'd13094};
      8'd68 : table_value = {15'd29956, 15'd13279};
      8'd69 : table_value = {15'd29874, 15'd13462};
      8'd70 : table_value = {15'd29791, 15'd13645};
      8'd71 : table_value = {15'd29706, 15'd13828};
      8'd72 : table_value = {15'd29621, 15'd14010};
      8'd73 : table_value = {15'd29534, 15'd14191};
      8'd74 : table_value = {15'd29447, 15'd14372};
      8'd75 : table_value = {15'd29358, 15'd14553};
      8'd76 : table_value = {15'd29268, 15'd14732};
      8'd77 : table_value = {15'd29177, 15'd14912};
      8'd78 : table_value = {15'd29085, 15'd15090};
      8'd79 : table_value = {15'd28992, 15'd15269};
      8'd80 : table_value = {15'd28898, 15'd15446};
      8'd81 : table_value = {15'd28803, 15'd15623};
      8'd82 : table_value = {15'd28706, 15'd15800};
      8'd83 : table_value = {15'd28609, 15'd15976};
      8'd84 : table_value = {15'd28510, 15'd16151};
      8'd85 : table_value = {15'd28411, 15'd16325};
      8'd86 : table_value = {15'd28310, 15'd16499};
      8'd87 : table_value = {15'd28208, 15'd16673};
      8'd88 : table_value = {15'd28105, 15'd16846};
      8'd89 : table_value = {15'd28001, 15'd17018};
      8'd90 : table_value = {15'd27896, 15'd17189};
      8'd91 : table_value = {15'd27790, 15'd17360};
      8'd92 : table_value = {15'd27683, 15'd17530};
      8'd93 : table_value = {15'd27575, 15'd17700};
      8'd94 : table_value = {15'd27466, 15'd17869};
      8'd95 : table_value = {15'd27356, 15'd18037};
      8'd96 : table_value = {15'd27245, 15'd18204};
      8'd97 : table_value = {15'd27133, 15'd18371};
      8'd98 : table_value = {15'd27019, 15'd18537};
      8'd99 : table_value = {15'd26905, 15'd18703};
      8'd100: table_value = {15'd26790, 15'd18868};
      8'd101: table_value = {15'd26674, 15'd19032};
      8'd102: table_value = {15'd26556, 15'd19195};
      8'd103: table_value = {15'd26438, 15'd19357};
      8'd104: table_value = {15'd26319, 15'd19519};
      8'd105: table_value = {15'd26198, 15'd19680};
      8'd106: table_value = {15'd26077, 15'd19841};
      8'd107: table_value = {15'd25955, 15'd20000};
      8'd108: table_value = {15'd25832, 15'd20159};
      8'd109: table_value = {15'd25708, 15'd20317};
      8'd110: table_value = {15'd25582, 15'd20475};
      8'd111: table_value = {15'd25456, 15'd20631};
      8'd112: table_value = {15'd25329, 15'd20787};
      8'd113: table_value = {15'd25201, 15'd20942};
      8'd114: table_value = {15'd25072, 15'd21096};
      8'd115: table_value = {15'd24942, 15'd21250};
      8'd116: table_value = {15'd24811, 15'd21403};
      8'd117: table_value = {15'd24680, 15'd21554};
      8'd118: table_value = {15'd24547, 15'd21705};
      8'd119: table_value = {15'd24413, 15'd21856};
      8'd120: table_value = {15'd24279, 15'd22005};
      8'd121: table_value = {15'd24143, 15'd22154};
      8'd122: table_value = {15'd24007, 15'd22301};
      8'd123: table_value = {15'd23870, 15'd22448};
      8'd124: table_value = {15'd23731, 15'd22594};
      8'd125: table_value = {15'd23592, 15'd22739};
      8'd126: table_value = {15'd23452, 15'd22884};
      8'd127: table_value = {15'd23311, 15'd23027};
      default: table_value = {15'd23170, 15'd23170};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Table register
  // ---------------------------------------------------------------------------
  logic [2:0]  octant_held;
  logic [14:0] cosine_part;
  logic [14:0] sine_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octant_held <= '0;
      cosine_part <= '0;
      sine_part <= '0;
    end else begin
      octant_held <= octant;
      cosine_part <= table_value[29:15];
      sine_part <= table_value[14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Octant unfold, W = cos - j sin
  // ---------------------------------------------------------------------------
  logic        swap;
  logic        cosine_negative;
  logic [15:0] cosine_magnitude;
  logic [15:0] sine_magnitude;

  assign swap = octant_held[0] ^ octant_held[1];
  assign cosine_negative = octant_held[1] ^ octant_held[2];
  assign cosine_magnitude = {1'b0, swap ? sine_part : cosine_part};
  assign sine_magnitude = {1'b0, swap ? cosine_part : sine_part};
  assign twiddle_real = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  assign twiddle_imag = octant_held[2] ? sine_magnitude : -sine_magnitude;

endmodule
