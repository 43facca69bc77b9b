// ============================================================================
// solver_rsqrt_table.sv : inverse square root seed and its square
// ============================================================================

module solver_rsqrt_table (
  input  logic [5:0]  index,
  output logic [14:0] seed,
  output logic [14:0] square_seed
);

  // Normalized mantissas index buckets 16 to 63 only.
  always_comb begin
    case (index)
      6'd16   : seed = 15'd32268;
      6'd17   : seed = 15'd31332;
      6'd18   : seed = 15'd30474;
      6'd19   : seed = 15'd29682;
      6'd20   : seed = 15'd28949;
      6'd21   : seed = 15'd28268;
      6'd22   : seed = 15'd27632;
      6'd23   : seed = 15'd27038;
      6'd24   : seed = 15'd26481;
      6'd25   : seed = 15'd25956;
      6'd26   : seed = 15'd25462;
      6'd27   : seed = 15'd24994;
      6'd28   : seed = 15'd24552;
      6'd29   : seed = 15'd24132;
      6'd30   : seed = 15'd23733;
      6'd31   : seed = 15'd23354;
      6'd32   : seed = 15'd22992;
      6'd33   : seed = 15'd22646;
      6'd34   : seed = 15'd22315;
      6'd35   : seed = 15'd21999;
      6'd36   : seed = 15'd21695;
      6'd37   : seed = 15'd21404;
      6'd38   : seed = 15'd21124;
      6'd39   : seed = 15'd20855;
      6'd40   : seed = 15'd20596;
      6'd41   : seed = 15'd20346;
      6'd42   : seed = 15'd20106;
      6'd43   : seed = 15'd19873;
      6'd44   : seed = 15'd19649;
      6'd45   : seed = 15'd19431;
      6'd46   : seed = 15'd19221;
      6'd47   : seed = 15'd19018;
      6'd48   : seed = 15'd18821;
      6'd49   : seed = 15'd18630;
      6'd50   : seed = 15'd18444;
      6'd51   : seed = 15'd18264;
      6'd52   : seed = 15'd18090;
      6'd53   : seed = 15'd17920;
      6'd54   : seed = 15'd17755;
      6'd55   : seed = 15'd17594;
      6'd56   : seed = 15'd17438;
      6'd57   : seed = 15'd17285;
      6'd58   : seed = 15'd17137;
      6'd59   : seed = 15'd16992;
      6'd60   : seed = 15'd16851;
      6'd61   : seed = 15'd16714;
      6'd62   : seed = 15'd16579;
      6'd63   : seed = 15'd16448;
      default : seed = 15'd0;
    endcase
  end

  always_comb begin
    case (index)
      6'd16   : square_seed = 15'd31775;
      6'd17   : square_seed = 15'd29959;
      6'd18   : square_seed = 15'd28339;
      6'd19   : square_seed = 15'd26886;
      6'd20   : square_seed = 15'd25575;
      6'd21   : square_seed = 15'd24385;
      6'd22   : square_seed = 15'd23301;
      6'd23   : square_seed = 15'd22310;
      6'd24   : square_seed = 15'd21399;
      6'd25   : square_seed = 15'd20560;
      6'd26   : square_seed = 15'd19784;
      6'd27   : square_seed = 15'd19065;
      6'd28   : square_seed = 15'd18396;
      6'd29   : square_seed = 15'd17772;
      6'd30   : square_seed = 15'd17189;
      6'd31   : square_seed = 15'd16644;
      6'd32   : square_seed = 15'd16131;
      6'd33   : square_seed = 15'd15650;
      6'd34   : square_seed = 15'd15196;
      6'd35   : square_seed = 15'd14768;
      6'd36   : square_seed = 15'd14364;
      6'd37   : square_seed = 15'd13981;
      6'd38   : square_seed = 15'd13617;
      6'd39   : square_seed = 15'd13273;
      6'd40   : square_seed = 15'd12945;
      6'd41   : square_seed = 15'd12633;
      6'd42   : square_seed = 15'd12336;
      6'd43   : square_seed = 15'd12052;
      6'd44   : square_seed = 15'd11781;
      6'd45   : square_seed = 15'd11522;
      6'd46   : square_seed = 15'd11275;
      6'd47   : square_seed = 15'd11037;
      6'd48   : square_seed = 15'd10810;
      6'd49   : square_seed = 15'd10591;
      6'd50   : square_seed = 15'd10381;
      6'd51   : square_seed = 15'd10180;
      6'd52   : square_seed = 15'd9986;
      6'd53   : square_seed = 15'd9799;
      6'd54   : square_seed = 15'd9619;
      6'd55   : square_seed = 15'd9446;
      6'd56   : square_seed = 15'd9279;
      6'd57   : square_seed = 15'd9118;
      6'd58   : square_seed = 15'd8962;
      6'd59   : square_seed = 15'd8811;
      6'd60   : square_seed = 15'd8665;
      6'd61   : square_seed = 15'd8525;
      6'd62   : square_seed = 15'd8388;
      6'd63   : square_seed = 15'd8256;
      default : square_seed = 15'd0;
    endcase
  end

endmodule
