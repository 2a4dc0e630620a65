// Weights, status and response port

module scs_cfg
  import scs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tst_scan_en,
  input  logic [2:0]   pk15_op,
  input  logic [16:0]  pk15_arg,
  input  logic [127:0] row_data,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [7:0]   bist_fail,
  output logic [7:0]   w_a,
  output logic [7:0]   w_b,
  output logic         r_valid,
  output logic [15:0]  r_data
);

  logic         weight_write;
  logic         weight_clk;

  logic         row_read;
  logic         weight_read;
  logic         id_read;
  logic         status_read;
  logic         read;

  logic         maps_invalid;
  logic         read_dropped;
  logic [15:0]  status;

  logic [2:0]   left;
  logic         launch_first;
  logic         launch;
  logic         drop;
  logic [15:0]  first_beat;
  logic [2:0]   first_left;
  logic [111:0] rest;
  logic [111:0] buffer;
  logic         response_clk;

  // Decode the packet at S15
  assign weight_write = pk15_op == OP_WEIGHT_WRITE[2:0];
  assign row_read     = pk15_op == OP_ROW_READ[2:0];
  assign weight_read  = pk15_op == OP_WEIGHT_READ[2:0];
  assign id_read      = pk15_op == OP_ID_READ[2:0];
  assign status_read  = pk15_op == OP_STATUS_READ[2:0];
  assign read         = row_read | weight_read | id_read | status_read;

  // Gate the weights
  scs_cg u_weight_cg (
    .clk  (clk),
    .en   (weight_write | rst),
    .se   (tst_scan_en),
    .gclk (weight_clk)
  );

  // Write the weights
  always_ff @(posedge weight_clk) begin
    if (rst) begin
      w_a <= '0;
      w_b <= '0;
    end else begin
      w_a <= pk15_arg[7:0];
      w_b <= pk15_arg[15:8];
    end
  end

  // Track maps validity
  // The commit clears it at the response stage, in order with status reads.
  always_ff @(posedge clk) begin
    if (rst) begin
      maps_invalid <= 1'b1;
    end else if (bist_busy) begin
      maps_invalid <= 1'b1;
    end else if (pk15_op == OP_COMMIT[2:0]) begin
      maps_invalid <= 1'b0;
    end
  end

  // Decide launch or drop
  assign launch_first = read && left == 3'd0;
  assign launch       = read || left != 3'd0;
  assign drop         = read && left != 3'd0;

  // Track dropped reads
  // A STATUS_READ answered at this edge still reports the old value.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_dropped <= 1'b0;
    end else if (drop) begin
      read_dropped <= 1'b1;
    end else if (launch_first && status_read) begin
      read_dropped <= 1'b0;
    end
  end

  // Assemble the status word
  // MAPS_INVALID also follows BIST_BUSY directly, so that both rise together.
  assign status = {4'b0000,
                   read_dropped,
                   maps_invalid | bist_busy,
                   bist_fail & {8{bist_done}},
                   bist_done,
                   bist_busy};

  // Select the first beat and the beat count
  always_comb begin
    first_beat = row_data[15:0];
    first_left = 3'd0;
    if (row_read) begin
      first_left = 3'd7;
    end
    if (weight_read) begin
      first_beat = {w_b, w_a};
    end
    if (id_read) begin
      first_beat = IDCODE[15:0];
      first_left = 3'd1;
    end
    if (status_read) begin
      first_beat = status;
    end
  end

  // Build the remaining beats
  // Beats beyond the count are never launched, so every read loads the row.
  assign rest = {row_data[127:32], id_read ? IDCODE[31:16] : row_data[31:16]};

  // Count beats and drive the valid
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      left    <= 3'd0;
    end else if (launch_first) begin
      r_valid <= 1'b1;
      left    <= first_left;
    end else if (left != 3'd0) begin
      r_valid <= 1'b1;
      left    <= left - 3'd1;
    end else begin
      r_valid <= 1'b0;
    end
  end

  // Gate the beat registers
  scs_cg u_response_cg (
    .clk  (clk),
    .en   (launch | rst),
    .se   (tst_scan_en),
    .gclk (response_clk)
  );

  // Launch a beat
  always_ff @(posedge response_clk) begin
    if (rst) begin
      r_data <= '0;
    end else if (launch_first) begin
      r_data <= first_beat;
    end else begin
      r_data <= buffer[15:0];
    end
  end

  // Load or shift the beat buffer
  always_ff @(posedge response_clk) begin
    if (launch_first) begin
      buffer <= rest;
    end else begin
      buffer <= {16'h0000, buffer[111:16]};
    end
  end

endmodule
