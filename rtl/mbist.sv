// March C- controller for the nine SRAM macros
//
// One operation a cycle is broadcast to every wrapper: address, read or write, and the
// data pattern as two bits (value of the even and of the odd data bits), which covers
// the solid and checkerboard backgrounds and their inverses. Each wrapper compares its
// own read data and keeps a sticky fail bit. We show the nine bits as they stand from
// the first operation on (the wrappers clear theirs on entering BIST) and take them
// once more at the end. The BIST enable is raised and dropped with idle cycles around
// it, so the wrappers can hold their memory enables low on each side of the change.
module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic [8:0] macro_fail,

  output logic       running,
  output logic       done,
  output logic [8:0] fail,
  output logic [15:0] cycles,
  output logic       finished,

  output logic       bist_en,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       bist_data_even,
  output logic       bist_data_odd
);

  // enable guard and result drain, longer than the wrappers' guard and compare pipeline
  localparam logic [2:0] WAIT_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISH
  } mbist_state_t;

  mbist_state_t state_q;
  logic [2:0]   wait_q;
  logic         background_q;
  logic [2:0]   element_q;
  logic [8:0]   addr_q;
  logic         second_op_q;

  // current operation
  logic two_ops;
  logic descending;
  logic op_write;
  logic op_invert;
  logic last_addr;
  logic element_end;
  logic march_end;

  assign two_ops     = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending  = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write    = (element_q == 3'd0) | second_op_q;
  assign op_invert   = ((element_q == 3'd2) | (element_q == 3'd4)) ^ second_op_q;
  assign last_addr   = descending ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign element_end = last_addr & (second_op_q | ~two_ops);
  assign march_end   = element_end & (element_q == 3'd5) & background_q;

  // controller gate
  // Every register here holds in IDLE without a start, except finished, which falls
  // on the edge after FINISH. The gate therefore opens on the start request, stays
  // open from ENTER to FINISH and gives finished that one edge.
  logic control_enable;
  logic control_clk;

  assign control_enable = start | (state_q != IDLE) | finished;

  clk_gate u_cg_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // sequencing
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      wait_q       <= '0;
      background_q <= 1'b0;
      element_q    <= '0;
      addr_q       <= '0;
      second_op_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q      <= ENTER;
            wait_q       <= WAIT_CYCLES;
            background_q <= 1'b0;
            element_q    <= 3'd0;
            addr_q       <= 9'd0;
            second_op_q  <= 1'b0;
          end
        end

        ENTER: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= MARCH;
          end
        end

        MARCH: begin
          if (two_ops && !second_op_q) begin
            second_op_q <= 1'b1;
          end else begin
            second_op_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= descending ? addr_q - 9'd1 : addr_q + 9'd1;
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
            end else begin
              element_q    <= 3'd0;
              addr_q       <= 9'd0;
              background_q <= 1'b1;
            end
          end
          if (march_end) begin
            state_q <= DRAIN;
            wait_q  <= WAIT_CYCLES;
          end
        end

        DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= LEAVE;
            wait_q  <= WAIT_CYCLES;
          end
        end

        LEAVE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= FINISH;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // broadcast bus
  logic checker_phase;

  assign checker_phase = background_q & ~addr_q[0];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en        <= 1'b0;
      bist_wen       <= 1'b0;
      bist_ren       <= 1'b0;
      bist_addr      <= '0;
      bist_data_even <= 1'b0;
      bist_data_odd  <= 1'b0;
    end else begin
      bist_en        <= (state_q == ENTER) | (state_q == MARCH) | (state_q == DRAIN);
      bist_wen       <= (state_q == MARCH) & op_write;
      bist_ren       <= (state_q == MARCH) & ~op_write;
      bist_addr      <= addr_q;
      bist_data_even <= checker_phase ^ op_invert;
      bist_data_odd  <= (background_q & addr_q[0]) ^ op_invert;
    end
  end

  // status, result and cycle count
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      done      <= 1'b0;
      fail      <= '0;
      cycles    <= '0;
      finished  <= 1'b0;
    end else begin
      finished  <= (state_q == FINISH);
      if (state_q == IDLE && start) begin
        running <= 1'b1;
        done    <= 1'b0;
        fail    <= '0;
        cycles  <= 16'd1;
      end else if (state_q == FINISH) begin
        running <= 1'b0;
        done    <= 1'b1;
        fail    <= macro_fail;
        cycles  <= cycles + 16'd1;
      end else if (running) begin
        cycles <= cycles + 16'd1;
        if (state_q != ENTER) begin
          fail <= macro_fail;
        end
      end
    end
  end

endmodule
