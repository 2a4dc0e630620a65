// Core reset synchronizer

module scs_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic tst_scan_mode,
  output logic rst
);

  logic [1:0] stage;
  logic       scan_mode_n;
  logic       rst_n_core;

  // Assert and release on clk, two stages
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Bypass the synchronizer in scan mode
  // The multiplexer is built from kit cells so that synthesis adds no
  // consensus term through which the raw reset would still reach the core
  // outside scan mode.
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (tst_scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (tst_scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (stage[1]),
    .Y  (rst_n_core)
  );

  assign rst = !rst_n_core;

endmodule
