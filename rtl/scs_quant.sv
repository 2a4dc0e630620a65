// Amplitude quantizer

module scs_quant (
  input  logic [16:0] mag,
  output logic [7:0]  bin
);

  // Saturate magnitudes of 65536 and above to bin 255
  assign bin = mag[16] ? 8'd255 : mag[15:8];

endmodule
