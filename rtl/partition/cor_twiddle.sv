// ============================================================================
// cor_twiddle.sv : Doppler twiddle from a quarter-wave sine table
// ============================================================================

module cor_twiddle (
  input  logic               clk,
  input  logic [7:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // --------------------------------------------------------------------------
  // Quarter-wave table, T[k] = round(16384 sin(pi k / 128))
  // --------------------------------------------------------------------------

  function automatic logic [14:0] quarter_wave(input logic [6:0] k);
    case (k)
      7'd0  : quarter_wave = 15'd0;
      7'd1  : quarter_wave = 15'd402;
      7'd2  : quarter_wave = 15'd804;
      7'd3  : quarter_wave = 15'd1205;
      7'd4  : quarter_wave = 15'd1606;
      7'd5  : quarter_wave = 15'd2006;
      7'd6  : quarter_wave = 15'd2404;
      7'd7  : quarter_wave = 15'd2801;
      7'd8  : quarter_wave = 15'd3196;
      7'd9  : quarter_wave = 15'd3590;
      7'd10 : quarter_wave = 15'd3981;
      7'd11 : quarter_wave = 15'd4370;
      7'd12 : quarter_wave = 15'd4756;
      7'd13 : quarter_wave = 15'd5139;
      7'd14 : quarter_wave = 15'd5520;
      7'd15 : quarter_wave = 15'd5897;
      7'd16 : quarter_wave = 15'd6270;
      7'd17 : quarter_wave = 15'd6639;
      7'd18 : quarter_wave = 15'd7005;
      7'd19 : quarter_wave = 15'd7366;
      7'd20 : quarter_wave = 15'd7723;
      7'd21 : quarter_wave = 15'd8076;
      7'd22 : quarter_wave = 15'd8423;
      7'd23 : quarter_wave = 15'd8765;
      7'd24 : quarter_wave = 15'd9102;
      7'd25 : quarter_wave = 15'd9434;
      7'd26 : quarter_wave = 15'd9760;
      7'd27 : quarter_wave = 15'd10080;
      7'd28 : quarter_wave = 15'd10394;
      7'd29 : quarter_wave = 15'd10702;
      7'd30 : quarter_wave = 15'd11003;
      7'd31 : quarter_wave = 15'd11297;
      7'd32 : quarter_wave = 15'd11585;
      7'd33 : quarter_wave = 15'd11866;
      7'd34 : quarter_wave = 15'd12140;
      7'd35 : quarter_wave = 15'd12406;
      7'd36 : quarter_wave = 15'd12665;
      7'd37 : quarter_wave = 15'd12916;
      7'd38 : quarter_wave = 15'd13160;
      7'd39 : quarter_wave = 15'd13395;
      7'd40 : quarter_wave = 15'd13623;
      7'd41 : quarter_wave = 15'd13842;
      7'd42 : quarter_wave = 15'd14053;
      7'd43 : quarter_wave = 15'd14256;
      7'd44 : quarter_wave = 15'd14449;
      7'd45 : quarter_wave = 15'd14635;
      7'd46 : quarter_wave = 15'd14811;
      7'd47 : quarter_wave = 15'd14978;
      7'd48 : quarter_wave = 15'd15137;
      7'd49 : quarter_wave = 15'd15286;
      7'd50 : quarter_wave = 15'd15426;
      7'd51 : quarter_wave = 15'd15557;
      7'd52 : quarter_wave = 15'd15679;
      7'd53 : quarter_wave = 15'd15791;
      7'd54 : quarter_wave = 15'd15893;
      7'd55 : quarter_wave = 15'd15986;
      7'd56 : quarter_wave = 15'd16069;
      7'd57 : quarter_wave = 15'd16143;
      7'd58 : quarter_wave = 15'd16207;
      7'd59 : quarter_wave = 15'd16261;
      7'd60 : quarter_wave = 15'd16305;
      7'd61 : quarter_wave = 15'd16340;
      7'd62 : quarter_wave = 15'd16364;
      7'd63 : quarter_wave = 15'd16379;
      default: quarter_wave = 15'd16384;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  logic [1:0]  quadrant;
  logic [14:0] near;
  logic [14:0] far;

  always_ff @(posedge clk) begin
    quadrant <= index[7:6];
    near     <= quarter_wave({1'b0, index[5:0]});
    far      <= quarter_wave(7'd64 - {1'b0, index[5:0]});
  end

  // --------------------------------------------------------------------------
  // Quadrant
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= {1'b0, far};
        sine   <= {1'b0, near};
      end
      2'd1: begin
        cosine <= -{1'b0, near};
        sine   <= {1'b0, far};
      end
      2'd2: begin
        cosine <= -{1'b0, far};
        sine   <= -{1'b0, near};
      end
      default: begin
        cosine <= {1'b0, near};
        sine   <= -{1'b0, far};
      end
    endcase
  end

endmodule
