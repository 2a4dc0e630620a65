// Best pair for every prior pair, one lane

module scs_argmin
  import scs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               tst_scan_en,
  input  logic               en17,
  input  logic               en18,
  input  logic [16*4*11-1:0] score,
  input  logic [16*24-1:0]   offs_in,
  output logic [16*4-1:0]    best,
  output logic [16*24-1:0]   offs_out
);

  logic gclk17;
  logic gclk18;

  // Group survivors, [group][A changes][prior B level]
  logic [10:0] group_val   [4][2][4];
  logic [1:0]  group_idx   [4][2][4];
  logic [10:0] group_val_q [4][2][4];
  logic [1:0]  group_idx_q [4][2][4];

  // Gate the stage clocks
  scs_cg u_cg17 (
    .clk  (clk),
    .en   (en17 | rst),
    .se   (tst_scan_en),
    .gclk (gclk17)
  );

  scs_cg u_cg18 (
    .clk  (clk),
    .en   (en18 | rst),
    .se   (tst_scan_en),
    .gclk (gclk18)
  );

  // Run levels 1 and 2 once per group of four pairs with equal A level.
  // Within a group the variant depends on the prior pair only through
  // whether A changes and which B level it had, so all prior pairs share
  // eight survivors a group instead of each building its own four.
  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar a_change = 0; a_change < 2; a_change++) begin : g_a_change
      for (genvar prior_b = 0; prior_b < 4; prior_b++) begin : g_prior_b
        logic [10:0] val [4];
        logic        pick_low;
        logic        pick_high;
        logic        pick_top;
        logic [10:0] val_low;
        logic [10:0] val_high;
        logic [1:0]  idx_low;
        logic [1:0]  idx_high;

        // Pick the variant by wiring
        for (genvar level_b = 0; level_b < 4; level_b++) begin : g_entry
          localparam int PAIR = 4 * group + level_b;
          localparam int VARIANT = 2 * (level_b != prior_b) + a_change;

          if (is_candidate(PAIR)) begin : g_candidate
            assign val[level_b] = score[(4*PAIR+VARIANT)*11 +: 11];
          end else begin : g_unused
            assign val[level_b] = 11'd2047;
          end
        end

        // Compare level 1, the lower index wins a tie
        assign pick_low  = (val[1] < val[0]);
        assign val_low   = pick_low ? val[1] : val[0];
        assign idx_low   = {1'b0, pick_low};

        assign pick_high = (val[3] < val[2]);
        assign val_high  = pick_high ? val[3] : val[2];
        assign idx_high  = {1'b1, pick_high};

        // Compare level 2
        assign pick_top = (val_high < val_low);
        assign group_val[group][a_change][prior_b] = pick_top ? val_high : val_low;
        assign group_idx[group][a_change][prior_b] = pick_top ? idx_high : idx_low;
      end
    end
  end

  // Register S17
  always_ff @(posedge gclk17) begin
    for (int group = 0; group < 4; group++) begin
      for (int a_change = 0; a_change < 2; a_change++) begin
        for (int prior_b = 0; prior_b < 4; prior_b++) begin
          group_val_q[group][a_change][prior_b] <= group_val[group][a_change][prior_b];
          group_idx_q[group][a_change][prior_b] <= group_idx[group][a_change][prior_b];
        end
      end
    end
  end

  // Finish the tree for each prior pair
  for (genvar prior = 0; prior < 16; prior++) begin : g_prior
    if (is_candidate(prior)) begin : g_candidate
      localparam int PRIOR_A = prior / 4;
      localparam int PRIOR_B = prior % 4;

      logic [10:0] val [4];
      logic [3:0]  idx [4];
      logic        pick_low;
      logic        pick_high;
      logic        pick_top;
      logic [10:0] val_low;
      logic [10:0] val_high;
      logic        inf_top;
      logic [3:0]  idx_low;
      logic [3:0]  idx_high;
      logic [3:0]  idx_top;
      logic [3:0]  best_q;

      // Select the survivors of this prior pair
      for (genvar group = 0; group < 4; group++) begin : g_pick
        localparam int A_CHANGE = (group != PRIOR_A) ? 1 : 0;

        assign val[group] = group_val_q[group][A_CHANGE][PRIOR_B];
        assign idx[group] = {2'(group), group_idx_q[group][A_CHANGE][PRIOR_B]};
      end

      // Compare level 3
      assign pick_low  = (val[1] < val[0]);
      assign val_low   = pick_low ? val[1] : val[0];
      assign idx_low   = pick_low ? idx[1] : idx[0];

      assign pick_high = (val[3] < val[2]);
      assign val_high  = pick_high ? val[3] : val[2];
      assign idx_high  = pick_high ? idx[3] : idx[2];

      // Compare level 4, only the winner's infeasible bit is needed
      assign pick_top = (val_high < val_low);
      assign inf_top  = pick_top ? val_high[10] : val_low[10];
      assign idx_top  = pick_top ? idx_high : idx_low;

      // Register S18, keep the prior pair when no candidate is feasible
      always_ff @(posedge gclk18) begin
        best_q <= inf_top ? 4'(prior) : idx_top;
      end

      assign best[4*prior +: 4] = best_q;
    end else begin : g_unused
      assign best[4*prior +: 4] = 4'(prior);
    end
  end

  // Delay the offsets beside the tree
  for (genvar pair = 0; pair < 16; pair++) begin : g_offs
    if (is_candidate(pair)) begin : g_candidate
      logic [23:0] offs17_q;
      logic [23:0] offs18_q;

      always_ff @(posedge gclk17) begin
        offs17_q <= offs_in[24*pair +: 24];
      end

      always_ff @(posedge gclk18) begin
        offs18_q <= offs17_q;
      end

      assign offs_out[24*pair +: 24] = offs18_q;
    end else begin : g_unused
      assign offs_out[24*pair +: 24] = 24'd0;
    end
  end

endmodule
