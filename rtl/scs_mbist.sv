// Memory BIST controller

module scs_mbist
  import scs_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       tst_scan_en,
  input  logic       start_req,
  input  logic [7:0] mismatch,
  output logic       busy,
  output logic       done,
  output logic [7:0] fail,
  output logic       own,
  output logic       ce,
  output logic       we,
  output logic [7:0] addr,
  output logic [2:0] bg,
  output logic       pol
);

  // The last read passes the channel's control register, the channel register,
  // the macro, the capture and the mismatch register before the fail flags can
  // take it: five cycles of flush.
  localparam int TAIL = 5;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FLUSH
  } phase_t;

  logic       history;
  logic       start;
  logic       state_en;
  logic       gclk;

  phase_t     phase;
  logic [4:0] count;
  logic [2:0] element;
  logic       second;

  logic       pair;
  logic       down;
  logic       last_addr;
  logic       last_op;
  logic       last_run;
  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] addr_next;
  logic [2:0] bg_next;

  // Detect the rising start level
  // No reset here, so that a core reset never makes an edge of a level that is still high.
  always_ff @(posedge clk) begin
    history <= start_req;
  end

  assign start = start_req && !history && !rst;

  // Gate the controller while it is idle
  assign state_en = busy || start || rst;

  scs_cg u_cg (
    .clk  (clk),
    .en   (state_en),
    .se   (tst_scan_en),
    .gclk (gclk)
  );

  // Find the last operation of an element and of the run
  // M1 to M4 do a read and a write at each address, M0 and M5 one operation.
  assign pair      = (element != 3'd0) && (element != 3'd5);
  assign down      = (element == 3'd3) || (element == 3'd4);
  assign last_addr = down ? (addr == 8'd0) : (addr == 8'd255);
  assign last_op   = last_addr && (!pair || second);
  assign last_run  = last_op && (element == 3'd5) && (bg == 3'd7);

  // Step to the next operation
  always_comb begin
    element_next = element;
    second_next  = 1'b0;
    addr_next    = addr;
    bg_next      = bg;
    if (pair && !second) begin
      second_next = 1'b1;
    end else if (!last_addr) begin
      addr_next = down ? addr - 8'd1 : addr + 8'd1;
    end else if (element == 3'd5) begin
      element_next = 3'd0;
      addr_next    = 8'd0;
      bg_next      = bg + 3'd1;
    end else begin
      element_next = element + 3'd1;
      addr_next    = (element_next == 3'd3 || element_next == 3'd4) ? 8'd255 : 8'd0;
    end
  end

  // Run the sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= IDLE;
      busy  <= 1'b0;
      done  <= 1'b0;
      own   <= 1'b0;
      ce    <= 1'b0;
      we    <= 1'b0;
    end else if (start && !busy) begin
      phase <= DRAIN;
      busy  <= 1'b1;
      done  <= 1'b0;
      count <= 5'd0;
    end else begin
      case (phase)
        DRAIN: begin
          count <= count + 5'd1;
          if (count == 5'(BIST_DRAIN - 1)) begin
            phase   <= RUN;
            own     <= 1'b1;
            ce      <= 1'b1;
            we      <= 1'b1;
            pol     <= 1'b0;
            addr    <= 8'd0;
            bg      <= 3'd0;
            element <= 3'd0;
            second  <= 1'b0;
          end
        end
        RUN: begin
          if (last_run) begin
            phase <= FLUSH;
            count <= 5'd0;
            ce    <= 1'b0;
            we    <= 1'b0;
          end else begin
            element <= element_next;
            second  <= second_next;
            addr    <= addr_next;
            bg      <= bg_next;

            // M1 and M3 read 0 and write 1, M2 and M4 the reverse
            we      <= (element_next == 3'd0) || second_next;
            pol     <= (element_next == 3'd2 || element_next == 3'd4) ? !second_next : second_next;
          end
        end
        FLUSH: begin
          count <= count + 5'd1;
          if (count == 5'(TAIL - 1)) begin
            phase <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
            own   <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the fail flags until the next start
  // They have no reset, because a core reset must not erase the result of a run.
  always_ff @(posedge gclk) begin
    if (start && !busy) begin
      fail <= 8'd0;
    end else if (busy && !rst) begin
      fail <= fail | mismatch;
    end
  end

endmodule
