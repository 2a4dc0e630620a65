// Reticulum-SCS top

module scs
  import scs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_valid,
  input  logic        s_type,
  input  logic [63:0] s_data,

  output logic        r_valid,
  output logic [15:0] r_data,

  output logic        o_valid,
  output logic [23:0] o_phase_a,
  output logic [23:0] o_phase_b,
  output logic [3:0]  o_level_a,
  output logic [3:0]  o_level_b,

  input  logic        tst_tck,
  input  logic        tst_tms,
  input  logic        tst_tdi,
  input  logic        tst_trst_n,
  output logic        tst_tdo,
  output logic        tst_tdo_en,
  input  logic        tst_scan_mode,
  input  logic        tst_scan_en,
  input  logic [15:0] tst_si,
  output logic [15:0] tst_so
);

  logic rst;

  logic [19:0]  vs;
  logic [63:0]  smp;
  logic [2:0]   pk12_op;
  logic [33:0]  pk12_arg;
  logic [2:0]   pk15_op;
  logic [16:0]  pk15_arg;

  logic [16:0]  mag [LANES];
  logic [15:0]  ang [LANES];
  logic [7:0]   bin [LANES];
  logic [11:0]  phase [LANES];

  logic [8*128-1:0] cap;
  logic [127:0]     row_data;

  logic [16*4*11-1:0] score [LANES];
  logic [16*24-1:0]   offs16 [LANES];
  logic [16*4-1:0]    best [LANES];
  logic [16*24-1:0]   offs18 [LANES];
  logic [16*24-1:0]   offs19 [LANES];
  logic [3:0]         c0;
  logic [3:0]         c1;

  logic [7:0]   w_a;
  logic [7:0]   w_b;

  logic         bist_req;
  logic         bist_req_sync;
  logic         bist_busy;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         bist_own;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [2:0]   bist_bg;
  logic         bist_pol;
  logic [7:0]   bist_mismatch;

  // Scan outputs are rewired by scan insertion
  assign tst_so = '0;

  // Core reset
  scs_rst_sync u_rst_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .tst_scan_mode (tst_scan_mode),
    .rst           (rst)
  );

  // Input register and packet pipeline
  scs_in u_in (
    .clk         (clk),
    .rst         (rst),
    .tst_scan_en (tst_scan_en),
    .bist_busy   (bist_busy),
    .s_valid     (s_valid),
    .s_type      (s_type),
    .s_data      (s_data),
    .vs          (vs),
    .smp         (smp),
    .pk12_op     (pk12_op),
    .pk12_arg    (pk12_arg),
    .pk15_op     (pk15_op),
    .pk15_arg    (pk15_arg)
  );

  // Per-lane CORDIC, quantizer and phase delay
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    scs_cordic u_cordic (
      .clk         (clk),
      .rst         (rst),
      .tst_scan_en (tst_scan_en),
      .stage_en    (vs[11:0]),
      .i_in        (smp[32*lane +: 16]),
      .q_in        (smp[32*lane+16 +: 16]),
      .mag         (mag[lane]),
      .ang         (ang[lane])
    );

    scs_quant u_quant (
      .mag (mag[lane]),
      .bin (bin[lane])
    );

    scs_phase_dly u_phase_dly (
      .clk         (clk),
      .rst         (rst),
      .tst_scan_en (tst_scan_en),
      .stage_en    (vs[18:12]),
      .ang         (ang[lane]),
      .phase       (phase[lane])
    );

    scs_score u_score (
      .clk         (clk),
      .rst         (rst),
      .tst_scan_en (tst_scan_en),
      .en          (vs[15]),
      .cap         (cap[512*lane +: 512]),
      .w_a         (w_a),
      .w_b         (w_b),
      .score       (score[lane]),
      .offs        (offs16[lane])
    );

    scs_argmin u_argmin (
      .clk         (clk),
      .rst         (rst),
      .tst_scan_en (tst_scan_en),
      .en17        (vs[16]),
      .en18        (vs[17]),
      .score       (score[lane]),
      .offs_in     (offs16[lane]),
      .best        (best[lane]),
      .offs_out    (offs18[lane])
    );
  end

  // Level-pair maps
  scs_maps u_maps (
    .clk           (clk),
    .rst           (rst),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en),
    .smp_en        (vs[12]),
    .bin0          (bin[0]),
    .bin1          (bin[1]),
    .pk12_op       (pk12_op),
    .pk12_arg      (pk12_arg),
    .pk15_sel      ({pk15_arg[16], pk15_arg[9:8]}),
    .bist_own      (bist_own),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_pol      (bist_pol),
    .bist_mismatch (bist_mismatch),
    .cap           (cap),
    .row_data      (row_data)
  );

  // Loop closure
  scs_select u_select (
    .clk         (clk),
    .rst         (rst),
    .tst_scan_en (tst_scan_en),
    .en          (vs[18]),
    .hold_reset  (bist_busy),
    .best0       (best[0]),
    .best1       (best[1]),
    .offs0_in    (offs18[0]),
    .offs1_in    (offs18[1]),
    .c0          (c0),
    .c1          (c1),
    .offs0       (offs19[0]),
    .offs1       (offs19[1])
  );

  // Output stage
  scs_out u_out (
    .clk         (clk),
    .rst         (rst),
    .tst_scan_en (tst_scan_en),
    .en          (vs[19]),
    .suppress    (bist_busy),
    .c0          (c0),
    .c1          (c1),
    .offs0       (offs19[0]),
    .offs1       (offs19[1]),
    .phase0      (phase[0]),
    .phase1      (phase[1]),
    .o_valid     (o_valid),
    .o_phase_a   (o_phase_a),
    .o_phase_b   (o_phase_b),
    .o_level_a   (o_level_a),
    .o_level_b   (o_level_b)
  );

  // Weights, status and response port
  scs_cfg u_cfg (
    .clk         (clk),
    .rst         (rst),
    .tst_scan_en (tst_scan_en),
    .pk15_op     (pk15_op),
    .pk15_arg    (pk15_arg),
    .row_data    (row_data),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .w_a         (w_a),
    .w_b         (w_b),
    .r_valid     (r_valid),
    .r_data      (r_data)
  );

  // Memory BIST
  scs_sync u_bist_req_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (bist_req_sync)
  );

  scs_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .tst_scan_en (tst_scan_en),
    .start_req   (bist_req_sync),
    .mismatch    (bist_mismatch),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .own         (bist_own),
    .ce          (bist_ce),
    .we          (bist_we),
    .addr        (bist_addr),
    .bg          (bist_bg),
    .pol         (bist_pol)
  );

  // Test access port
  scs_tap u_tap (
    .tck       (tst_tck),
    .trst_n    (tst_trst_n),
    .tms       (tst_tms),
    .tdi       (tst_tdi),
    .tdo       (tst_tdo),
    .tdo_en    (tst_tdo_en),
    .bist_req  (bist_req),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

endmodule
