// Reticulum-SCS package

package scs_pkg;

  // Candidate level pairs, 13 to 16
  parameter int NPAIRS = 16;

  localparam int LANES = 2;
  localparam int BANKS = 4;
  localparam int MACROS = LANES * BANKS;

  // Pair order: candidates are the first NPAIRS entries
  localparam logic [63:0] PAIR_ORDER = {4'd12, 4'd3, 4'd13, 4'd8, 4'd7, 4'd2, 4'd14, 4'd11,
                                        4'd9, 4'd6, 4'd4, 4'd1, 4'd15, 4'd10, 4'd5, 4'd0};

  function automatic logic is_candidate(input int pair);
    logic found;
    found = 1'b0;
    for (int rank = 0; rank < NPAIRS; rank++) begin
      if (PAIR_ORDER[4*rank +: 4] == pair[3:0]) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Packet opcodes, s_data[63:60]
  localparam logic [3:0] OP_STAGE        = 4'd1;
  localparam logic [3:0] OP_COMMIT       = 4'd2;
  localparam logic [3:0] OP_ROW_READ     = 4'd3;
  localparam logic [3:0] OP_WEIGHT_WRITE = 4'd4;
  localparam logic [3:0] OP_WEIGHT_READ  = 4'd5;
  localparam logic [3:0] OP_ID_READ      = 4'd6;
  localparam logic [3:0] OP_STATUS_READ  = 4'd7;

  // Device identification
  localparam logic [31:0] IDCODE = 32'h105C_5001;

  // Cycles from a BIST start to memory ownership
  localparam int BIST_DRAIN = 24;

endpackage
