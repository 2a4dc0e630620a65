// Output stage

module scs_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             tst_scan_en,
  input  logic             en,
  input  logic             suppress,
  input  logic [3:0]       c0,
  input  logic [3:0]       c1,
  input  logic [16*24-1:0] offs0,
  input  logic [16*24-1:0] offs1,
  input  logic [11:0]      phase0,
  input  logic [11:0]      phase1,
  output logic             o_valid,
  output logic [23:0]      o_phase_a,
  output logic [23:0]      o_phase_b,
  output logic [3:0]       o_level_a,
  output logic [3:0]       o_level_b
);

  logic        gclk;
  logic        load;
  logic [3:0]  choice [2];
  logic [11:0] phase [2];
  logic [23:0] offs [2];
  logic [11:0] phase_a [2];
  logic [11:0] phase_b [2];

  assign load = en & ~suppress;

  // Gate the stage clock
  scs_cg u_cg (
    .clk  (clk),
    .en   (load | rst),
    .se   (tst_scan_en),
    .gclk (gclk)
  );

  // Pick each lane's offsets
  assign choice[0] = c0;
  assign choice[1] = c1;
  assign phase[0]  = phase0;
  assign phase[1]  = phase1;
  assign offs[0]   = offs0[24*c0 +: 24];
  assign offs[1]   = offs1[24*c1 +: 24];

  // Add the offsets, mod 4096 by the 12-bit width
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign phase_a[lane] = phase[lane] + offs[lane][11:0];
    assign phase_b[lane] = phase[lane] + offs[lane][23:12];

    always_ff @(posedge gclk) begin
      if (rst) begin
        o_phase_a[12*lane +: 12] <= 12'd0;
        o_phase_b[12*lane +: 12] <= 12'd0;
        o_level_a[2*lane +: 2]   <= 2'd0;
        o_level_b[2*lane +: 2]   <= 2'd0;
      end else begin
        o_phase_a[12*lane +: 12] <= phase_a[lane];
        o_phase_b[12*lane +: 12] <= phase_b[lane];
        o_level_a[2*lane +: 2]   <= choice[lane][3:2];
        o_level_b[2*lane +: 2]   <= choice[lane][1:0];
      end
    end
  end

  // Register the valid on the free-running clock, so that it falls
  // after a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= load;
    end
  end

endmodule
