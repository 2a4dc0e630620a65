// Signal phase delay

module scs_phase_dly (
  input  logic        clk,
  input  logic        rst,
  input  logic        tst_scan_en,
  input  logic [6:0]  stage_en,
  input  logic [15:0] ang,
  output logic [11:0] phase
);

  logic [11:0] rounded;
  logic [11:0] delay [0:6];
  logic [6:0]  gclk;

  // Round the angle to 12 bits, half up, modulo one turn
  // Adding 8 below bit 4 only carries into bit 4 when bit 3 is set.
  assign rounded = ang[15:4] + 12'(ang[3]);

  // Load S13, then copy through S14 to S19
  for (genvar stage = 0; stage <= 6; stage++) begin : g_stage
    logic [11:0] phase_stage;

    scs_cg u_cg (
      .clk  (clk),
      .en   (stage_en[stage] | rst),
      .se   (tst_scan_en),
      .gclk (gclk[stage])
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge gclk[stage]) begin
        phase_stage <= rounded;
      end
    end else begin : g_copy
      always_ff @(posedge gclk[stage]) begin
        phase_stage <= delay[stage-1];
      end
    end

    assign delay[stage] = phase_stage;
  end

  // Drive the phase from S19
  assign phase = delay[6];

endmodule
