// Selection loop

module scs_select
  import scs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             tst_scan_en,
  input  logic             en,
  input  logic             hold_reset,
  input  logic [16*4-1:0]  best0,
  input  logic [16*4-1:0]  best1,
  input  logic [16*24-1:0] offs0_in,
  input  logic [16*24-1:0] offs1_in,
  output logic [3:0]       c0,
  output logic [3:0]       c1,
  output logic [16*24-1:0] offs0,
  output logic [16*24-1:0] offs1
);

  logic       gclk;
  logic [3:0] c_prev;
  logic [3:0] c0_next;
  logic [3:0] c1_next;
  logic [3:0] c0_q;

  // Gate the stage clock. It also opens while memory BIST is busy, so
  // that the prior pair clears without traffic.
  scs_cg u_cg (
    .clk  (clk),
    .en   (en | rst | hold_reset),
    .se   (tst_scan_en),
    .gclk (gclk)
  );

  // Close the loop, two 16:1 selects and nothing else
  assign c0_next = best0[4*c_prev +: 4];
  assign c1_next = best1[4*c0_next +: 4];

  // Register lane 0 choice
  always_ff @(posedge gclk) begin
    c0_q <= c0_next;
  end

  // Register the prior pair, which is also lane 1 choice. The gate opens
  // only on en, rst or hold_reset, so no load enable is needed.
  always_ff @(posedge gclk) begin
    if (rst || hold_reset) begin
      c_prev <= 4'd0;
    end else begin
      c_prev <= c1_next;
    end
  end

  assign c0 = c0_q;
  assign c1 = c_prev;

  // Register the offsets
  for (genvar pair = 0; pair < 16; pair++) begin : g_offs
    if (is_candidate(pair)) begin : g_candidate
      logic [23:0] offs0_q;
      logic [23:0] offs1_q;

      always_ff @(posedge gclk) begin
        offs0_q <= offs0_in[24*pair +: 24];
        offs1_q <= offs1_in[24*pair +: 24];
      end

      assign offs0[24*pair +: 24] = offs0_q;
      assign offs1[24*pair +: 24] = offs1_q;
    end else begin : g_unused
      assign offs0[24*pair +: 24] = 24'd0;
      assign offs1[24*pair +: 24] = 24'd0;
    end
  end

endmodule
