// CRC-16 check of a GFP length or type field against its HEC.
module gfp_hec_check (
  input  logic [15:0] field,
  input  logic [15:0] hec,
  output logic        match
);

  assign match = (remainder(field) == hec);

  // x^16 + x^12 + x^5 + 1, preset to zero, most significant bit first
  function automatic logic [15:0] remainder(input logic [15:0] data);
    remainder = '0;
    for (int i = 15; i >= 0; i--) begin
      remainder = {remainder[14:0], 1'b0} ^ ({16{remainder[15] ^ data[i]}} & 16'h1021);
    end
  endfunction

endmodule
