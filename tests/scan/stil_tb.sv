// Tester cycle bench for scan patterns

`timescale 1ns / 1ps

module stil_tb;

  localparam int INPUTS = 89;
  localparam int OUTPUTS = 92;
  localparam int PROGRESS = 16384;

  logic               clk = 1'b0;
  logic [INPUTS-1:0]  inputs;
  logic [OUTPUTS-1:0] outputs;

  logic         rst_n;
  logic         s_valid;
  logic         s_type;
  logic [63:0]  s_data;
  logic         tst_tck;
  logic         tst_tms;
  logic         tst_tdi;
  logic         tst_trst_n;
  logic         tst_scan_mode;
  logic         tst_scan_en;
  logic [15:0]  tst_si;
  logic         o_valid;
  logic [3:0]   o_level_a;
  logic [3:0]   o_level_b;
  logic [23:0]  o_phase_a;
  logic [23:0]  o_phase_b;
  logic         r_valid;
  logic [15:0]  r_data;
  logic         tst_tdo;
  logic         tst_tdo_en;
  logic [15:0]  tst_so;

  scs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_valid       (s_valid),
    .s_type        (s_type),
    .s_data        (s_data),
    .o_valid       (o_valid),
    .o_level_a     (o_level_a),
    .o_level_b     (o_level_b),
    .o_phase_a     (o_phase_a),
    .o_phase_b     (o_phase_b),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .tst_tck       (tst_tck),
    .tst_tms       (tst_tms),
    .tst_tdi       (tst_tdi),
    .tst_trst_n    (tst_trst_n),
    .tst_tdo       (tst_tdo),
    .tst_tdo_en    (tst_tdo_en),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en),
    .tst_si        (tst_si),
    .tst_so        (tst_so)
  );

  // Vector bit order, least significant first
  assign {tst_si, tst_scan_en, tst_scan_mode, tst_trst_n, tst_tdi, tst_tms, tst_tck,
          s_data, s_type, s_valid, rst_n} = inputs;
  assign outputs = {tst_so, tst_tdo_en, tst_tdo, r_data, r_valid, o_phase_b, o_phase_a,
                    o_level_b, o_level_a, o_valid};

  initial begin
    string path;
    string kind;
    int vectors;
    int count;
    int pulse;
    int tester_cycle;
    int mismatches;
    longint compared;
    bit stop_first;
    logic [INPUTS-1:0] drive;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] care;
    logic [OUTPUTS-1:0] differ;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "stil_tb: no +vectors=FILE");
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "stil_tb: cannot read %s", path);
    end
    stop_first = $test$plusargs("stop_first");
    tester_cycle = 0;
    mismatches = 0;
    compared = 0;

    // Leave the loop by its condition, as a break after a delay loses the counts here
    count = $fscanf(vectors, "%s %d %h %h %h\n", kind, pulse, drive, expected, care);
    while (count == 5) begin
      inputs = drive;

      // Hold a set-up line for one period, with no strobe and no clock
      if (kind == "p") begin
        #10;
      end else begin
        // Strobe at 4 ns
        #4;
        differ = (outputs ^ expected) & care;
        compared += $countones(care);
        if (differ != '0) begin
          for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
            if (differ[bit_index]) begin
              mismatches++;
              $display("stil_tb: mismatch %0d %0d %b %b", tester_cycle, bit_index,
                       expected[bit_index], outputs[bit_index]);
            end
          end
        end

        // Pulse the clock from 5 ns to 9 ns
        #1 clk = pulse[0];
        #4 clk = 1'b0;
        #1;
        tester_cycle++;
        if (tester_cycle % PROGRESS == 0) begin
          $display("stil_tb: cycle %0d", tester_cycle);
          $fflush();
        end
      end

      count = 0;
      if (!stop_first || mismatches == 0) begin
        count = $fscanf(vectors, "%s %d %h %h %h\n", kind, pulse, drive, expected, care);
      end
    end

    $fclose(vectors);
    $display("stil_tb: done %0d %0d %0d", tester_cycle, compared, mismatches);
    $finish;
  end

endmodule
