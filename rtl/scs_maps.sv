// Level-pair maps

module scs_maps
  import scs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             tst_scan_mode,
  input  logic             tst_scan_en,
  input  logic             smp_en,
  input  logic [7:0]       bin0,
  input  logic [7:0]       bin1,
  input  logic [2:0]       pk12_op,
  input  logic [33:0]      pk12_arg,
  input  logic [2:0]       pk15_sel,
  input  logic             bist_own,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [2:0]       bist_bg,
  input  logic             bist_pol,
  output logic [7:0]       bist_mismatch,
  output logic [8*128-1:0] cap,
  output logic [127:0]     row_data
);

  // Build a background word
  // Bit j of P_k is bit k-1 of j. For background 0 the shift amount wraps to 7, so P_0 is zero.
  function automatic logic [127:0] background(input logic [2:0] bg, input logic pol);
    logic [6:0]   select;
    logic [127:0] word;
    select = 7'b1 << (bg - 3'd1);
    for (int j = 0; j < 128; j++) begin
      logic [6:0] index;
      index = j[6:0];
      word[j] = pol ^ (|(select & index));
    end
    return word;
  endfunction

  // Decode the S12 packet
  logic stage_packet;
  logic commit_packet;
  logic read_packet;

  assign stage_packet  = (pk12_op == OP_STAGE[2:0]);
  assign commit_packet = (pk12_op == OP_COMMIT[2:0]);
  assign read_packet   = (pk12_op == OP_ROW_READ[2:0]);

  for (genvar m = 0; m < MACROS; m++) begin : g_chan
    localparam int LANE = m / BANKS;
    localparam int BANK = m % BANKS;

    logic         commit_hit;
    logic         read_hit;
    logic [7:0]   bin;
    logic         ce_d;
    logic         we_d;
    logic [7:0]   addr_d;
    logic [127:0] pattern;

    logic         ce_s13;
    logic         we_s13;
    logic [7:0]   addr_s13;
    logic [127:0] wd_s13;

    logic         ce_relaunch;
    logic         we_relaunch;
    logic [7:0]   addr_relaunch;
    logic [127:0] wd_relaunch;
    logic         ce_mem;
    logic [127:0] rd;

    logic         read_flag;
    logic         cap_gclk;
    logic [127:0] observe;
    logic [127:0] cap_q;

    logic         own_ch;
    logic         ce_ch;
    logic         we_ch;
    logic [7:0]   addr_ch;
    logic [2:0]   bg_ch;
    logic         pol_ch;

    logic         compare_s13;
    logic         compare_s14;
    logic         compare_s15;
    logic [2:0]   bg_s13;
    logic [2:0]   bg_s14;
    logic [2:0]   bg_s15;
    logic         pol_s13;
    logic         pol_s14;
    logic         pol_s15;

    // Match the packet to this macro
    assign commit_hit = commit_packet && pk12_arg[16 + LANE] && (pk12_arg[9:8] == BANK[1:0]);
    assign read_hit   = read_packet && (pk12_arg[16] == LANE[0]) && (pk12_arg[9:8] == BANK[1:0]);

    // Pick this lane's bin
    assign bin = (LANE == 0) ? bin0 : bin1;

    // Register the BIST controls beside the channel
    // One controller drives all eight channels across the macro row, so its
    // controls take a cycle of their own to get here.
    always_ff @(posedge clk) begin
      if (rst) begin
        own_ch <= 1'b0;
        ce_ch  <= 1'b0;
        we_ch  <= 1'b0;
      end else begin
        own_ch <= bist_own;
        ce_ch  <= bist_ce;
        we_ch  <= bist_we;
      end
      addr_ch <= bist_addr;
      bg_ch   <= bist_bg;
      pol_ch  <= bist_pol;
    end

    // Select by priority: BIST, packet, sample
    always_comb begin
      if (own_ch) begin
        ce_d   = ce_ch;
        we_d   = we_ch;
        addr_d = addr_ch;
      end else if (commit_hit || read_hit) begin
        ce_d   = 1'b1;
        we_d   = commit_hit;
        addr_d = pk12_arg[7:0];
      end else begin
        ce_d   = smp_en;
        we_d   = 1'b0;
        addr_d = bin;
      end
    end

    // Build the BIST write word here
    // Each channel builds its own word from four control bits, to avoid routing 128-bit patterns.
    assign pattern = background(bg_ch, pol_ch);

    // Load the S13 channel register
    always_ff @(posedge clk) begin
      if (rst) begin
        ce_s13 <= 1'b0;
        we_s13 <= 1'b0;
      end else begin
        ce_s13 <= ce_d;
        we_s13 <= we_d;
      end
      addr_s13 <= addr_d;
    end

    // Write the staging row, one clock gate per 32-bit word
    // A core reset must leave the staging row alone, so the reset is kept out of the enable.
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        wd_en;
      logic        wd_gclk;
      logic [31:0] wd_word;

      assign wd_en = !rst && (own_ch || (stage_packet && (pk12_arg[33:32] == w)));

      scs_cg u_cg (
        .clk  (clk),
        .en   (wd_en),
        .se   (tst_scan_en),
        .gclk (wd_gclk)
      );

      always_ff @(posedge wd_gclk) begin
        wd_word <= own_ch ? pattern[32*w +: 32] : pk12_arg[31:0];
      end

      assign wd_s13[32*w +: 32] = wd_word;
    end

    // Relaunch the macro inputs on the falling edge
    // These flip-flops are not clock-gated, because a latch-based gate would serve the enable of the beat before.
    always_ff @(negedge clk) begin
      ce_relaunch   <= ce_s13;
      we_relaunch   <= we_s13;
      addr_relaunch <= addr_s13;
      wd_relaunch   <= wd_s13;
    end

    // Keep the macro idle during scan shift
    assign ce_mem = ce_relaunch && !tst_scan_en;

    // Place the macro
    scs_ram u_ram (
      .clk  (clk),
      .ce   (ce_mem),
      .we   (we_relaunch),
      .addr (addr_relaunch),
      .wd   (wd_relaunch),
      .rd   (rd)
    );

    // Flag a macro access for the capture gate
    always_ff @(posedge clk) begin
      if (rst) begin
        read_flag <= 1'b0;
      end else begin
        read_flag <= ce_s13;
      end
    end

    scs_cg u_cg_cap (
      .clk  (clk),
      .en   (read_flag || tst_scan_mode),
      .se   (tst_scan_en),
      .gclk (cap_gclk)
    );

    // Observe the macro inputs in scan mode
    assign observe = wd_relaunch ^ {118'b0, we_relaunch, ce_relaunch, addr_relaunch};

    // Capture the read data
    always_ff @(posedge cap_gclk) begin
      cap_q <= tst_scan_mode ? observe : rd;
    end

    assign cap[128*m +: 128] = cap_q;

    // Carry the BIST compare beside the read
    always_ff @(posedge clk) begin
      if (rst) begin
        compare_s13 <= 1'b0;
        compare_s14 <= 1'b0;
        compare_s15 <= 1'b0;
      end else begin
        compare_s13 <= own_ch && ce_ch && !we_ch;
        compare_s14 <= compare_s13;
        compare_s15 <= compare_s14;
      end
      bg_s13  <= bg_ch;
      bg_s14  <= bg_s13;
      bg_s15  <= bg_s14;
      pol_s13 <= pol_ch;
      pol_s14 <= pol_s13;
      pol_s15 <= pol_s14;
    end

    // Compare the capture register with the expected word
    always_ff @(posedge clk) begin
      if (rst) begin
        bist_mismatch[m] <= 1'b0;
      end else begin
        bist_mismatch[m] <= compare_s15 && (cap_q != background(bg_s15, pol_s15));
      end
    end
  end

  // Select the row read macro
  assign row_data = cap[128*pk15_sel +: 128];

endmodule
