module foe_flow_hash (
  input  logic [87:0] key,
  output logic [7:0]  set0,
  output logic [7:0]  set1
);

  // way 0 folds the eleven key bytes, way 1 rotates byte i left by i mod 8 before folding
  always_comb begin
    set0 = 8'd0;
    set1 = 8'd0;
    for (int i = 0; i < 11; i++) begin
      set0 = set0 ^ key[8*i +: 8];
      set1 = set1 ^ 8'((key[8*i +: 8] << (i % 8)) | (key[8*i +: 8] >> ((8 - i % 8) % 8)));
    end
  end

endmodule
