// Scan pattern replay bench

`timescale 1ns / 1ps

module atpg_tb;

  localparam int INPUTS = 89;
  localparam int OUTPUTS = 92;
  localparam int CHAINS = 16;

  logic         clk = 1'b0;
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
  logic [OUTPUTS-1:0] outputs;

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

  // Same bit order as the capture vectors, least significant first
  assign outputs = {tst_so, tst_tdo_en, tst_tdo, r_data, r_valid, o_phase_b, o_phase_a, o_level_b, o_level_a, o_valid};

`ifdef FLOP_DUMP
  `include "atpg_flops.svh"
`endif

  // Set the pins of a shift cycle
  task automatic apply_shift(logic [15:0] scan_in);
    rst_n = 1'b1;
    s_valid = 1'b0;
    s_type = 1'b0;
    s_data = '0;
    tst_tck = 1'b0;
    tst_tms = 1'b1;
    tst_tdi = 1'b0;
    tst_trst_n = 1'b0;
    tst_scan_mode = 1'b1;
    tst_scan_en = 1'b1;
    tst_si = scan_in;
  endtask

  initial begin
    string path;
    string record_path;
    string flop_path;
    string kind;
    int vectors;
    int record;
    int flops;
    int count;
    int tester_cycle;
    int captures;
    int mismatches;
    longint compared;
    bit stop_first;
    logic [INPUTS-1:0] drive;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] care;
    logic [OUTPUTS-1:0] observed;
    logic [OUTPUTS-1:0] differ;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "atpg_tb: no +vectors=FILE");
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "atpg_tb: cannot read %s", path);
    end
    record = 0;
    if ($value$plusargs("record=%s", record_path)) begin
      record = $fopen(record_path, "w");
    end
    flops = 0;
    if ($value$plusargs("flops=%s", flop_path)) begin
      flops = $fopen(flop_path, "w");
    end
    stop_first = $test$plusargs("stop_first");

    // Give the test port reset a falling edge before the first cycle
    // The asynchronous flip-flop models reset on an edge of their reset pin
    // only, so a tst_trst_n held low from time zero would leave the test
    // port's registers, among them the BIST request, at random values.
    apply_shift('0);
    tst_trst_n = 1'b1;
    #5 tst_trst_n = 1'b0;
    #5;

    // Run one tester cycle per line
    tester_cycle = 0;
    captures = 0;
    mismatches = 0;
    compared = 0;

    // Leave the loop by its condition, as a break after a delay loses the counts here
    count = $fscanf(vectors, "%s %h %h %h\n", kind, drive, expected, care);
    while (count == 4) begin
      // Apply the inputs at the start of the cycle
      if (kind == "s") begin
        apply_shift(drive[15:0]);
        expected = {{(OUTPUTS - CHAINS){1'b0}}, expected[CHAINS-1:0]};
        care = {{(OUTPUTS - CHAINS){1'b0}}, care[CHAINS-1:0]};
      end else begin
        {tst_si, tst_scan_en, tst_scan_mode, tst_trst_n, tst_tdi, tst_tms, tst_tck,
         s_data, s_type, s_valid, rst_n} = drive;
      end

      // Strobe at 4 ns
      // Inputs change 5 ns ahead of the rising edge, the shift budget of the
      // scan and reset inputs.
      #4;
      observed = kind == "s" ? {{(OUTPUTS - CHAINS){1'b0}}, tst_so} : outputs;
      differ = (observed ^ expected) & care;
      compared += $countones(care);
      if (differ != '0) begin
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
          if (differ[bit_index]) begin
            mismatches++;
            $display("atpg_tb: mismatch %s %0d %0d %b %b", kind, tester_cycle, bit_index,
                     expected[bit_index], observed[bit_index]);
          end
        end
      end
      if (record != 0) begin
        $fdisplay(record, "%h", observed);
      end
`ifdef FLOP_DUMP
      if (flops != 0 && kind == "c") begin
        dump_flops(flops, tester_cycle);
      end
`endif

      // Pulse the clock from 5 ns to 9 ns
      #1 clk = 1'b1;
      #4 clk = 1'b0;
      #1;

      tester_cycle++;
      if (kind == "c") begin
        captures++;
        if (captures % 16 == 0) begin
          $display("atpg_tb: %0d captures", captures);
        end
      end
      count = 0;
      if (!stop_first || mismatches == 0) begin
        count = $fscanf(vectors, "%s %h %h %h\n", kind, drive, expected, care);
      end
    end

    $fclose(vectors);
    if (record != 0) begin
      $fclose(record);
    end
    if (flops != 0) begin
      $fclose(flops);
    end
    $display("atpg_tb: done %0d %0d %0d", tester_cycle, compared, mismatches);
    $finish;
  end

endmodule
