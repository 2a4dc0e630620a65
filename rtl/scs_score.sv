// Candidate scores, one lane

module scs_score
  import scs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               tst_scan_en,
  input  logic               en,
  input  logic [511:0]       cap,
  input  logic [7:0]         w_a,
  input  logic [7:0]         w_b,
  output logic [16*4*11-1:0] score,
  output logic [16*24-1:0]   offs
);

  logic       gclk;
  logic [8:0] w_both;

  // Gate the stage clock
  scs_cg u_cg (
    .clk  (clk),
    .en   (en | rst),
    .se   (tst_scan_en),
    .gclk (gclk)
  );

  // Add both penalties once for all pairs
  assign w_both = {1'b0, w_a} + {1'b0, w_b};

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    if (is_candidate(pair)) begin : g_candidate
      logic [7:0]  err;
      logic        inf;
      logic [9:0]  sum [4];
      logic [10:0] score_q [4];
      logic [23:0] offs_q;

      // Split the entry
      assign err = cap[32*pair+24 +: 8];
      assign inf = (err == 8'd255);

      // Form the variants, v = {B changes, A changes}
      assign sum[0] = {2'b00, err};
      assign sum[1] = {2'b00, err} + {2'b00, w_a};
      assign sum[2] = {2'b00, err} + {2'b00, w_b};
      assign sum[3] = {2'b00, err} + {1'b0, w_both};

      // Register the stage
      always_ff @(posedge gclk) begin
        for (int variant = 0; variant < 4; variant++) begin
          score_q[variant] <= {inf, sum[variant]};
        end
        offs_q <= cap[32*pair +: 24];
      end

      for (genvar variant = 0; variant < 4; variant++) begin : g_variant
        assign score[(4*pair+variant)*11 +: 11] = score_q[variant];
      end
      assign offs[24*pair +: 24] = offs_q;
    end else begin : g_unused
      // Tie off a pair outside the candidate set. It never wins, and its
      // offsets are never picked.
      assign score[44*pair +: 44] = {4{11'd2047}};
      assign offs[24*pair +: 24] = 24'd0;
    end
  end

endmodule
