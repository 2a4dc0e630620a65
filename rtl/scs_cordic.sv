// CORDIC, one lane

module scs_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        tst_scan_en,
  input  logic [11:0] stage_en,
  input  logic [15:0] i_in,
  input  logic [15:0] q_in,
  output logic [16:0] mag,
  output logic [15:0] ang
);

  // Rotation angles, one turn = 65536
  localparam logic [15:0] ANGLE [0:11] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  logic        i_negative;
  logic        q_negative;
  logic        q_zero;
  logic        first_positive;
  logic        i_flip;
  logic [17:0] i_wide;
  logic [17:0] q_wide;
  logic [17:0] x_first;
  logic [17:0] y_first;
  logic [1:0]  z_first;
  logic        first_gclk;

  logic [17:0] x_quarter;
  logic [17:0] y_quarter;
  logic [1:0]  z_quadrant;

  logic signed [19:0] x [1:12];
  logic signed [19:0] y [1:11];
  logic        [15:0] z [1:12];

  // Extend the inputs to the quarter-scale width
  assign i_negative = i_in[15];
  assign q_negative = q_in[15];
  assign i_wide = {{2{i_in[15]}}, i_in};
  assign q_wide = {{2{q_in[15]}}, q_in};

  // Find the direction of iteration 0
  // After the fold Y is -4Q for negative I, so Q = 0 counts as Y >= 0 in both halves.
  assign q_zero = (q_in == 16'd0);
  assign first_positive = q_zero | (i_negative == q_negative);
  assign i_flip = first_positive ^ i_negative;

  // Fold and iterate once, one three-operand add per output
  // X1/4 = |I| + |Q| and Y1/4 = +-Q +-I, each negation as an inversion plus a carry.
  assign x_first = (i_wide ^ {18{i_negative}}) + (q_wide ^ {18{q_negative}})
                 + 18'(i_negative) + 18'(q_negative);
  assign y_first = (q_wide ^ {18{i_negative}}) + (i_wide ^ {18{i_flip}})
                 + 18'(i_negative) + 18'(i_flip);

  // Z1 is 32768 for negative I, plus or minus 8192. Only bits 15:14 vary,
  // so only they are stored and bits 13:0 are the constant 8192.
  assign z_first = {i_negative, 1'b0} - 2'(!first_positive);

  // Load S1
  scs_cg u_cg_first (
    .clk  (clk),
    .en   (stage_en[0] | rst),
    .se   (tst_scan_en),
    .gclk (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    x_quarter <= x_first;
    y_quarter <= y_first;
    z_quadrant <= z_first;
  end

  assign x[1] = {x_quarter, 2'b00};
  assign y[1] = {y_quarter, 2'b00};
  assign z[1] = {z_quadrant, ANGLE[0][13:0]};

  // Iterate 1 to 11, one a stage
  for (genvar i = 1; i <= 11; i++) begin : g_iter
    logic               y_negative;
    logic signed [19:0] y_shift;
    logic        [19:0] x_next;
    logic        [15:0] z_next;
    logic               gclk;
    logic signed [19:0] x_stage;
    logic        [15:0] z_stage;

    // Rotate towards Y = 0
    assign y_negative = y[i][19];
    assign y_shift = y[i] >>> i;
    assign x_next = x[i] + (y_shift ^ {20{y_negative}}) + 20'(y_negative);
    assign z_next = z[i] + (y_negative ? -ANGLE[i] : ANGLE[i]);

    // Load the stage
    scs_cg u_cg (
      .clk  (clk),
      .en   (stage_en[i] | rst),
      .se   (tst_scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      x_stage <= x_next;
      z_stage <= z_next;
    end

    assign x[i+1] = x_stage;
    assign z[i+1] = z_stage;

    // Update Y except after the last iteration, where it is not needed
    if (i < 11) begin : g_y
      logic signed [19:0] x_shift;
      logic        [19:0] y_next;
      logic signed [19:0] y_stage;

      assign x_shift = x[i] >>> i;
      assign y_next = y[i] + (x_shift ^ {20{!y_negative}}) + 20'(!y_negative);

      always_ff @(posedge gclk) begin
        y_stage <= y_next;
      end

      assign y[i+1] = y_stage;
    end
  end

  // Drive magnitude and angle from S12
  assign mag = x[12][18:2];
  assign ang = z[12];

endmodule
