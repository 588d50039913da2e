// ==========================================================================
// hdc_sincos.sv  Cosine and sine from a quarter-wave table
// ==========================================================================

module hdc_sincos (
  // The low four phase bits are below the table's resolution
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [11:0] phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [11:0] cos_v,
  output logic signed [11:0] sin_v
);

  // ---- Quarter table --------------------------------------------------------

  function automatic logic [10:0] quarter(input logic [6:0] index);
    case (index)
      7'd0:    quarter = 11'd1024;
      7'd1:    quarter = 11'd1024;
      7'd2:    quarter = 11'd1023;
      7'd3:    quarter = 11'd1021;
      7'd4:    quarter = 11'd1019;
      7'd5:    quarter = 11'd1016;
      7'd6:    quarter = 11'd1013;
      7'd7:    quarter = 11'd1009;
      7'd8:    quarter = 11'd1004;
      7'd9:    quarter = 11'd999;
      7'd10:   quarter = 11'd993;
      7'd11:   quarter = 11'd987;
      7'd12:   quarter = 11'd980;
      7'd13:   quarter = 11'd972;
      7'd14:   quarter = 11'd964;
      7'd15:   quarter = 11'd955;
      7'd16:   quarter = 11'd946;
      7'd17:   quarter = 11'd936;
      7'd18:   quarter = 11'd926;
      7'd19:   quarter = 11'd915;
      7'd20:   quarter = 11'd903;
      7'd21:   quarter = 11'd891;
      7'd22:   quarter = 11'd878;
      7'd23:   quarter = 11'd865;
      7'd24:   quarter = 11'd851;
      7'd25:   quarter = 11'd837;
      7'd26:   quarter = 11'd822;
      7'd27:   quarter = 11'd807;
      7'd28:   quarter = 11'd792;
      7'd29:   quarter = 11'd775;
      7'd30:   quarter = 11'd759;
      7'd31:   quarter = 11'd742;
      7'd32:   quarter = 11'd724;
      7'd33:   quarter = 11'd706;
      7'd34:   quarter = 11'd688;
      7'd35:   quarter = 11'd669;
      7'd36:   quarter = 11'd650;
      7'd37:   quarter = 11'd630;
      7'd38:   quarter = 11'd610;
      7'd39:   quarter = 11'd590;
      7'd40:   quarter = 11'd569;
      7'd41:   quarter = 11'd548;
      7'd42:   quarter = 11'd526;
      7'd43:   quarter = 11'd505;
      7'd44:   quarter = 11'd483;
      7'd45:   quarter = 11'd460;
      7'd46:   quarter = 11'd438;
      7'd47:   quarter = 11'd415;
      7'd48:   quarter = 11'd392;
      7'd49:   quarter = 11'd369;
      7'd50:   quarter = 11'd345;
      7'd51:   quarter = 11'd321;
      7'd52:   quarter = 11'd297;
      7'd53:   quarter = 11'd273;
      7'd54:   quarter = 11'd249;
      7'd55:   quarter = 11'd224;
      7'd56:   quarter = 11'd200;
      7'd57:   quarter = 11'd175;
      7'd58:   quarter = 11'd150;
      7'd59:   quarter = 11'd125;
      7'd60:   quarter = 11'd100;
      7'd61:   quarter = 11'd75;
      7'd62:   quarter = 11'd50;
      7'd63:   quarter = 11'd25;
      default: quarter = 11'd0;
    endcase
  endfunction

  // ---- Quadrant folding -----------------------------------------------------

  logic        [1:0]  quadrant;
  logic        [6:0]  index;
  logic signed [11:0] near;
  logic signed [11:0] far;

  assign quadrant = phase[11:10];
  assign index    = {1'b0, phase[9:4]};
  assign near     = 12'(quarter(index));
  assign far      = 12'(quarter(7'd64 - index));

  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_v = near;
        sin_v = far;
      end
      2'd1: begin
        cos_v = -far;
        sin_v = near;
      end
      2'd2: begin
        cos_v = -near;
        sin_v = -far;
      end
      default: begin
        cos_v = far;
        sin_v = -near;
      end
    endcase
  end

endmodule
