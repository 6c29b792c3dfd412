module trs_chol_address (
  input  logic [3:0] row,
  input  logic [3:0] col,
  output logic [5:0] word
);

  logic [5:0] base;

  // first word of each column in its register file
  always_comb begin
    case (col)
      4'd0: base = 6'd0;
      4'd1: base = 6'd0;
      4'd2: base = 6'd10;
      4'd3: base = 6'd9;
      4'd4: base = 6'd18;
      4'd5: base = 6'd16;
      4'd6: base = 6'd24;
      4'd7: base = 6'd21;
      4'd8: base = 6'd28;
      4'd9: base = 6'd24;
      // columns above 9 land past the files, where the address assertions catch them
      default: base = 6'd32;
    endcase
  end

  assign word = base + {2'b00, row} - {2'b00, col};

endmodule
