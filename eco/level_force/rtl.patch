--- a/rtl/scs_pkg.sv
+++ b/rtl/scs_pkg.sv
@@ -32,9 +32,10 @@
   localparam logic [3:0] OP_WEIGHT_READ  = 4'd5;
   localparam logic [3:0] OP_ID_READ      = 4'd6;
   localparam logic [3:0] OP_STATUS_READ  = 4'd7;
+  localparam logic [3:0] OP_LEVEL_FORCE  = 4'd8;
 
   // Device identification
-  localparam logic [31:0] IDCODE = 32'h105C_5001;
+  localparam logic [31:0] IDCODE = 32'h205C_5001;
 
   // Cycles from a BIST start to memory ownership
   localparam int BIST_DRAIN = 24;
--- a/rtl/scs_in.sv
+++ b/rtl/scs_in.sv
@@ -20,7 +20,13 @@
 
   logic        accept;
   logic        sample_accept;
+  logic        packet;
+  logic [3:0]  opcode;
+  logic [15:0] candidate;
+  logic        force_packet;
   logic [2:0]  decode_op;
+  logic        weight_or_force;
+  logic        force_flag;
   logic        sample_gclk;
   logic        arg_gclk;
   logic [33:0] arg_first;
@@ -33,8 +39,25 @@
   assign accept = s_valid && !rst && !bist_busy;
   assign sample_accept = accept && !s_type;
 
-  // Decode packets; codes 8 to 15 are no operation
-  assign decode_op = (accept && s_type && !s_data[63]) ? s_data[62:60] : 3'd0;
+  // Mark the candidate pairs
+  for (genvar pair = 0; pair < 16; pair++) begin : g_candidate
+    assign candidate[pair] = is_candidate(pair);
+  end
+
+  // Decode packets; codes 9 to 15 are no operation
+  // A level force travels as a weight write with field bit 16 set. A force of
+  // a pair outside the candidate set is dropped here, because such a pair has
+  // zero offsets and a constant choice, which would keep the prior pair on it.
+  // A release passes whatever its pair field holds.
+  assign packet = accept && s_type;
+  assign opcode = s_data[63:60];
+  assign force_packet = packet && opcode == OP_LEVEL_FORCE && (!s_data[4] || candidate[s_data[3:0]]);
+  assign decode_op = force_packet ? OP_WEIGHT_WRITE[2:0] : (packet && !opcode[3]) ? opcode[2:0] : 3'd0;
+
+  // Set field bit 16 of a weight write or level force to tell them apart
+  // A weight write ignores s_data[16], so a host may send it set.
+  assign weight_or_force = opcode == OP_WEIGHT_WRITE || opcode == OP_LEVEL_FORCE;
+  assign force_flag = weight_or_force ? opcode == OP_LEVEL_FORCE : s_data[16];
 
   // Shift sample valid bits
   always_ff @(posedge clk) begin
@@ -85,7 +108,7 @@
   );
 
   always_ff @(posedge arg_gclk) begin
-    arg_first <= s_data[33:0];
+    arg_first <= {s_data[33:17], force_flag, s_data[15:0]};
   end
 
   assign arg[0] = arg_first;
--- a/rtl/scs_cfg.sv
+++ b/rtl/scs_cfg.sv
@@ -14,12 +14,15 @@
   input  logic [7:0]   bist_fail,
   output logic [7:0]   w_a,
   output logic [7:0]   w_b,
+  output logic         force_on,
+  output logic [3:0]   force_pair,
   output logic         r_valid,
   output logic [15:0]  r_data
 );
 
   logic         weight_write;
   logic         weight_clk;
+  logic         force_write;
 
   logic         row_read;
   logic         weight_read;
@@ -42,7 +45,9 @@
   logic         response_clk;
 
   // Decode the packet at S15
-  assign weight_write = pk15_op == OP_WEIGHT_WRITE[2:0];
+  // Field bit 16 tells a level force from a weight write, which share a code.
+  assign weight_write = pk15_op == OP_WEIGHT_WRITE[2:0] && !pk15_arg[16];
+  assign force_write  = pk15_op == OP_WEIGHT_WRITE[2:0] && pk15_arg[16];
   assign row_read     = pk15_op == OP_ROW_READ[2:0];
   assign weight_read  = pk15_op == OP_WEIGHT_READ[2:0];
   assign id_read      = pk15_op == OP_ID_READ[2:0];
@@ -68,6 +73,19 @@
     end
   end
 
+  // Write the level force, at the same edge as the weights
+  // It is held clear while BIST is busy, so that a force still in flight at
+  // a start is discarded.
+  always_ff @(posedge clk) begin
+    if (rst || bist_busy) begin
+      force_on   <= 1'b0;
+      force_pair <= 4'd0;
+    end else if (force_write) begin
+      force_on   <= pk15_arg[4];
+      force_pair <= pk15_arg[3:0];
+    end
+  end
+
   // Track maps validity
   // The commit clears it at the response stage, in order with status reads.
   always_ff @(posedge clk) begin
@@ -99,7 +117,8 @@
 
   // Assemble the status word
   // MAPS_INVALID also follows BIST_BUSY directly, so that both rise together.
-  assign status = {4'b0000,
+  assign status = {3'b000,
+                   force_on,
                    read_dropped,
                    maps_invalid | bist_busy,
                    bist_fail & {8{bist_done}},
--- a/rtl/scs_select.sv
+++ b/rtl/scs_select.sv
@@ -8,6 +8,8 @@
   input  logic             tst_scan_en,
   input  logic             en,
   input  logic             hold_reset,
+  input  logic             force_on,
+  input  logic [3:0]       force_pair,
   input  logic [16*4-1:0]  best0,
   input  logic [16*4-1:0]  best1,
   input  logic [16*24-1:0] offs0_in,
@@ -23,6 +25,10 @@
   logic [3:0] c0_next;
   logic [3:0] c1_next;
   logic [3:0] c0_q;
+  logic       force17_on;
+  logic [3:0] force17_pair;
+  logic       force18_on;
+  logic [3:0] force18_pair;
 
   // Gate the stage clock. It also opens while memory BIST is busy, so
   // that the prior pair clears without traffic.
@@ -33,13 +39,34 @@
     .gclk (gclk)
   );
 
-  // Close the loop, two 16:1 selects and nothing else
+  // Carry the level force beside the samples, S16 to S18
+  // A force accepted at edge 0 is in the S18 copy from edge 18, so the sample
+  // accepted at edge -1 is chosen at edge 18 without it and the one accepted
+  // at edge 1 is chosen at edge 20 with it. The copies run on the free clock
+  // because the stage gate opens only for a sample at S18.
+  always_ff @(posedge clk) begin
+    if (rst || hold_reset) begin
+      force17_on   <= 1'b0;
+      force17_pair <= 4'd0;
+      force18_on   <= 1'b0;
+      force18_pair <= 4'd0;
+    end else begin
+      force17_on   <= force_on;
+      force17_pair <= force_pair;
+      force18_on   <= force17_on;
+      force18_pair <= force17_pair;
+    end
+  end
+
+  // Close the loop, two 16:1 selects and the force
+  // Lane 1 looks up the unforced lane 0 choice, so that the force adds one
+  // select to the loop, after the other two.
   assign c0_next = best0[4*c_prev +: 4];
   assign c1_next = best1[4*c0_next +: 4];
 
   // Register lane 0 choice
   always_ff @(posedge gclk) begin
-    c0_q <= c0_next;
+    c0_q <= force18_on ? force18_pair : c0_next;
   end
 
   // Register the prior pair, which is also lane 1 choice. The gate opens
@@ -48,7 +75,7 @@
     if (rst || hold_reset) begin
       c_prev <= 4'd0;
     end else begin
-      c_prev <= c1_next;
+      c_prev <= force18_on ? force18_pair : c1_next;
     end
   end
 
--- a/rtl/scs.sv
+++ b/rtl/scs.sv
@@ -58,6 +58,8 @@
 
   logic [7:0]   w_a;
   logic [7:0]   w_b;
+  logic         force_on;
+  logic [3:0]   force_pair;
 
   logic         bist_req;
   logic         bist_req_sync;
@@ -182,6 +184,8 @@
     .tst_scan_en (tst_scan_en),
     .en          (vs[18]),
     .hold_reset  (bist_busy),
+    .force_on    (force_on),
+    .force_pair  (force_pair),
     .best0       (best[0]),
     .best1       (best[1]),
     .offs0_in    (offs18[0]),
@@ -225,6 +229,8 @@
     .bist_fail   (bist_fail),
     .w_a         (w_a),
     .w_b         (w_b),
+    .force_on    (force_on),
+    .force_pair  (force_pair),
     .r_valid     (r_valid),
     .r_data      (r_data)
   );
