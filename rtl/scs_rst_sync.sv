// Core reset synchronizer

module scs_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic tst_scan_mode,
  output logic rst
);

  logic [1:0] stage;

  // Assert and release on clk, two stages
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Scan mode drives the reset from the pin
  assign rst = tst_scan_mode ? !rst_n : !stage[1];

endmodule
