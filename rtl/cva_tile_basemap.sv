// Row-buffer location of the base word that holds columns 8w to 8w+7
module cva_tile_basemap (
  input  logic [5:0] word,
  output logic [1:0] macro,
  output logic [7:0] address
);

  // The bases of the columns in macro m's range are kept in macro m+1 (mod 3),
  // so that a prefetch, which runs 12 to 19 columns ahead of the gather, never
  // meets the macro that the gather is reading.
  always_comb begin
    if (word < 6'd14) begin
      macro = 2'd1;
      address = 8'd216 + {2'b00, word};
    end else if (word < 6'd27) begin
      macro = 2'd2;
      address = 8'd216 + {2'b00, word - 6'd14};
    end else begin
      macro = 2'd0;
      address = 8'd216 + {2'b00, word - 6'd27};
    end
  end

endmodule
