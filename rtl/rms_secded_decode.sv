// SECDED (64,57) decoder

module rms_secded_decode (
  input  logic [56:0] data,
  input  logic [6:0]  syndrome,
  output logic [56:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of each data bit
  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 6'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [56:0][5:0] POSITION = data_positions();

  // Odd overall parity means one flipped bit. Even parity with a nonzero
  // Hamming syndrome means two.
  assign single_error = syndrome[6];
  assign double_error = ~syndrome[6] & (syndrome[5:0] != 6'd0);

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      corrected[i] = data[i] ^ (single_error & (syndrome[5:0] == POSITION[i]));
    end
  end

endmodule
