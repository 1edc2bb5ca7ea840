// SECDED (64,57) encoder

module rms_secded_encode (
  input  logic [56:0] data,
  output logic [6:0]  check
);

  // Place data bits on the Hamming positions that are not powers of two
  function automatic logic [5:0][56:0] cover_masks();
    logic [5:0][56:0] masks;
    int index;
    masks = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j++) begin
          masks[j][index] = position[j];
        end
        index++;
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][56:0] COVER = cover_masks();

  // Hamming bits, then overall parity of the whole word
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = ^(data & COVER[j]);
    end
    check[6] = ^{data, check[5:0]};
  end

endmodule
