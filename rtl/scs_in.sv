// Input register and packet pipeline

module scs_in
  import scs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tst_scan_en,
  input  logic        bist_busy,
  input  logic        s_valid,
  input  logic        s_type,
  input  logic [63:0] s_data,
  output logic [19:0] vs,
  output logic [63:0] smp,
  output logic [2:0]  pk12_op,
  output logic [33:0] pk12_arg,
  output logic [2:0]  pk15_op,
  output logic [16:0] pk15_arg
);

  logic        accept;
  logic        sample_accept;
  logic [2:0]  decode_op;
  logic        sample_gclk;
  logic        arg_gclk;
  logic [33:0] arg_first;

  logic [2:0]  op [0:15];
  logic [33:0] arg [0:12];
  logic [16:0] arg_low [13:15];

  // Accept beats
  assign accept = s_valid && !rst && !bist_busy;
  assign sample_accept = accept && !s_type;

  // Decode packets; codes 8 to 15 are no operation
  assign decode_op = (accept && s_type && !s_data[63]) ? s_data[62:60] : 3'd0;

  // Shift sample valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      vs <= '0;
    end else begin
      vs <= {vs[18:0], sample_accept};
    end
  end

  // Load sample register
  scs_cg u_cg_sample (
    .clk  (clk),
    .en   (sample_accept | rst),
    .se   (tst_scan_en),
    .gclk (sample_gclk)
  );

  always_ff @(posedge sample_gclk) begin
    smp <= s_data;
  end

  // Carry opcodes, S0 to S15
  always_ff @(posedge clk) begin
    if (rst) begin
      op[0] <= 3'd0;
    end else begin
      op[0] <= decode_op;
    end
  end

  for (genvar stage = 1; stage <= 15; stage++) begin : g_op
    always_ff @(posedge clk) begin
      if (rst) begin
        op[stage] <= 3'd0;
      end else begin
        op[stage] <= op[stage-1];
      end
    end
  end

  // Load packet fields, S0
  scs_cg u_cg_arg (
    .clk  (clk),
    .en   ((decode_op != 3'd0) | rst),
    .se   (tst_scan_en),
    .gclk (arg_gclk)
  );

  always_ff @(posedge arg_gclk) begin
    arg_first <= s_data[33:0];
  end

  assign arg[0] = arg_first;

  // Carry packet fields, S1 to S12
  for (genvar stage = 1; stage <= 12; stage++) begin : g_arg
    logic        gclk;
    logic [33:0] arg_stage;

    scs_cg u_cg (
      .clk  (clk),
      .en   ((op[stage-1] != 3'd0) | rst),
      .se   (tst_scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      arg_stage <= arg[stage-1];
    end

    assign arg[stage] = arg_stage;
  end

  // Carry low packet fields, S13 to S15
  for (genvar stage = 13; stage <= 15; stage++) begin : g_arg_low
    logic        gclk;
    logic [16:0] arg_stage;

    scs_cg u_cg (
      .clk  (clk),
      .en   ((op[stage-1] != 3'd0) | rst),
      .se   (tst_scan_en),
      .gclk (gclk)
    );

    if (stage == 13) begin : g_first
      always_ff @(posedge gclk) begin
        arg_stage <= arg[12][16:0];
      end
    end else begin : g_next
      always_ff @(posedge gclk) begin
        arg_stage <= arg_low[stage-1];
      end
    end

    assign arg_low[stage] = arg_stage;
  end

  // Drive packet outputs
  assign pk12_op = op[12];
  assign pk12_arg = arg[12];
  assign pk15_op = op[15];
  assign pk15_arg = arg_low[15];

endmodule
