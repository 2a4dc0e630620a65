// IEEE 1149.1 test access port

module scs_tap
  import scs_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       bist_req,
  input  logic       bist_done,
  input  logic [7:0] bist_fail
);

  // Controller states
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_START  = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;

  logic [3:0]  state;
  logic [3:0]  state_next;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;

  logic        idcode_select;
  logic        status_select;
  logic        bypass_select;

  logic        bypass_shift;
  logic [31:0] idcode_shift;
  logic [8:0]  status_shift;
  logic        done_sync;
  logic        dr_out;

  // Compute the next controller state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Advance the controller
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  // Every path to Shift-IR and Update-IR passes Capture-IR, so no reset is needed.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= INSTR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction and the BIST start level
  // The start level is a flip-flop of its own because it crosses to clk.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
      bist_req    <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
      bist_req    <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      bist_req    <= ir_shift == INSTR_MBIST_START;
    end
  end

  // Select the data register
  assign idcode_select = instruction == INSTR_IDCODE;
  assign status_select = instruction == INSTR_MBIST_STATUS;
  assign bypass_select = !idcode_select && !status_select;

  // Synchronize BIST done
  scs_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // Capture and shift the bypass register
  // Every path to Shift-DR passes Capture-DR, so the data registers need no reset.
  always_ff @(posedge tck) begin
    if (bypass_select && state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
    end else if (bypass_select && state == SHIFT_DR) begin
      bypass_shift <= tdi;
    end
  end

  // Capture and shift the identification register
  always_ff @(posedge tck) begin
    if (idcode_select && state == CAPTURE_DR) begin
      idcode_shift <= IDCODE;
    end else if (idcode_select && state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // Capture and shift the BIST status register
  // The fail flags are stable while done is high, so masking them by the
  // synchronized done makes them safe to capture.
  always_ff @(posedge tck) begin
    if (status_select && state == CAPTURE_DR) begin
      status_shift <= {bist_fail & {8{done_sync}}, done_sync};
    end else if (status_select && state == SHIFT_DR) begin
      status_shift <= {tdi, status_shift[8:1]};
    end
  end

  // Pick the data register output
  always_comb begin
    if (idcode_select) begin
      dr_out = idcode_shift[0];
    end else if (status_select) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  // Launch TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo    <= ir_shift[0];
      tdo_en <= 1'b1;
    end else if (state == SHIFT_DR) begin
      tdo    <= dr_out;
      tdo_en <= 1'b1;
    end else begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end
  end

endmodule
