// ============================================================================
// solver_reciprocal_table.sv : reciprocal seed table of the solver
// ============================================================================

module solver_reciprocal_table (
  input  logic [5:0]  index,
  output logic [14:0] seed
);

  // 2^29 / mantissa at the bucket centre
  always_comb begin
    case (index)
      6'd0    : seed = 15'd32513;
      6'd1    : seed = 15'd32017;
      6'd2    : seed = 15'd31536;
      6'd3    : seed = 15'd31068;
      6'd4    : seed = 15'd30615;
      6'd5    : seed = 15'd30174;
      6'd6    : seed = 15'd29746;
      6'd7    : seed = 15'd29330;
      6'd8    : seed = 15'd28926;
      6'd9    : seed = 15'd28532;
      6'd10   : seed = 15'd28149;
      6'd11   : seed = 15'd27776;
      6'd12   : seed = 15'd27413;
      6'd13   : seed = 15'd27060;
      6'd14   : seed = 15'd26715;
      6'd15   : seed = 15'd26379;
      6'd16   : seed = 15'd26051;
      6'd17   : seed = 15'd25731;
      6'd18   : seed = 15'd25420;
      6'd19   : seed = 15'd25115;
      6'd20   : seed = 15'd24818;
      6'd21   : seed = 15'd24528;
      6'd22   : seed = 15'd24244;
      6'd23   : seed = 15'd23967;
      6'd24   : seed = 15'd23696;
      6'd25   : seed = 15'd23431;
      6'd26   : seed = 15'd23172;
      6'd27   : seed = 15'd22919;
      6'd28   : seed = 15'd22671;
      6'd29   : seed = 15'd22429;
      6'd30   : seed = 15'd22192;
      6'd31   : seed = 15'd21959;
      6'd32   : seed = 15'd21732;
      6'd33   : seed = 15'd21509;
      6'd34   : seed = 15'd21290;
      6'd35   : seed = 15'd21076;
      6'd36   : seed = 15'd20867;
      6'd37   : seed = 15'd20661;
      6'd38   : seed = 15'd20460;
      6'd39   : seed = 15'd20262;
      6'd40   : seed = 15'd20068;
      6'd41   : seed = 15'd19878;
      6'd42   : seed = 15'd19691;
      6'd43   : seed = 15'd19508;
      6'd44   : seed = 15'd19328;
      6'd45   : seed = 15'd19152;
      6'd46   : seed = 15'd18978;
      6'd47   : seed = 15'd18808;
      6'd48   : seed = 15'd18641;
      6'd49   : seed = 15'd18477;
      6'd50   : seed = 15'd18315;
      6'd51   : seed = 15'd18157;
      6'd52   : seed = 15'd18001;
      6'd53   : seed = 15'd17848;
      6'd54   : seed = 15'd17697;
      6'd55   : seed = 15'd17549;
      6'd56   : seed = 15'd17403;
      6'd57   : seed = 15'd17260;
      6'd58   : seed = 15'd17119;
      6'd59   : seed = 15'd16980;
      6'd60   : seed = 15'd16844;
      6'd61   : seed = 15'd16710;
      6'd62   : seed = 15'd16578;
      default : seed = 15'd16448;
    endcase
  end

endmodule
