// Control and status registers, event flags and counters
//
// Host writes arrive as REG_WRITE pulses from the packet receiver. CTRL bits become
// request pulses (the sequencer decides on ARM and MBIST_START), the three
// configuration registers are refused while a ping is
// armed or playing, and every event pulse sets its sticky flag and bumps its 8-bit
// saturating counter. The read port serves the readback unit with one cycle of
// latency; sector entries are fetched through the sequencer's own read port.
module cfg_regs
  import txbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_wr_en,
  input  logic [7:0]  reg_wr_addr,
  input  logic [15:0] reg_wr_data,

  output logic        arm_req,
  output logic        abort_req,
  output logic        mbist_start_req,
  output logic [3:0]  ping_sectors,
  output logic [15:0] delay_offset,
  output logic [15:0] max_delay,

  input  logic        armed,
  input  logic        ready,
  input  logic        playing,
  input  logic        ping_locked,
  input  logic [2:0]  playing_sector,
  input  logic [8:0]  loaded,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [8:0]  mbist_fail,
  input  logic [15:0] mbist_cycles,
  input  logic [15:0] delay_set_cycles,

  input  logic        ev_crc_error,
  input  logic        ev_truncated,
  input  logic        ev_bad_header,
  input  logic        ev_overlong,
  input  logic        ev_fifo_overflow,
  input  logic        ev_write_refused,
  input  logic        ev_arm_refused,
  input  logic        ev_trigger_ignored,
  input  logic        ev_delay_clamped,
  input  logic        ev_readback_refused,
  input  logic        ev_mbist_refused,

  output logic [4:0]  sector_rd_addr,
  input  logic [15:0] sector_rd_data,

  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data
);

  localparam logic [7:0] ADDR_CTRL             = 8'h00;
  localparam logic [7:0] ADDR_PING_CFG         = 8'h01;
  localparam logic [7:0] ADDR_DELAY_OFFSET     = 8'h02;
  localparam logic [7:0] ADDR_MAX_DELAY        = 8'h03;
  localparam logic [7:0] ADDR_STATUS           = 8'h08;
  localparam logic [7:0] ADDR_MBIST_RESULT     = 8'h09;
  localparam logic [7:0] ADDR_LOADED           = 8'h0A;
  localparam logic [7:0] ADDR_FLAGS            = 8'h0B;
  localparam logic [7:0] ADDR_COUNT_LINK       = 8'h0C;
  localparam logic [7:0] ADDR_COUNT_REFUSED    = 8'h0D;
  localparam logic [7:0] ADDR_COUNT_ARM        = 8'h0E;
  localparam logic [7:0] ADDR_COUNT_READBACK   = 8'h0F;
  localparam logic [7:0] ADDR_ID               = 8'h10;
  localparam logic [7:0] ADDR_DELAY_SET_CYCLES = 8'h11;
  localparam logic [7:0] ADDR_MBIST_CYCLES     = 8'h12;
  localparam logic [7:0] ADDR_DELAY_OFFSET_RB  = 8'h13;
  localparam logic [7:0] ADDR_MAX_DELAY_RB     = 8'h14;
  localparam logic [7:0] ADDR_PING_CFG_RB      = 8'h15;
  localparam logic [7:0] ADDR_REVISION         = 8'h16;

  localparam logic [15:0] CHIP_ID = 16'h5A00 + 16'(NUM_ELEM);

  // decode of host writes
  logic ctrl_write;
  logic config_write;
  logic config_locked;
  logic config_accept;
  logic write_refused;
  logic clear;

  assign ctrl_write    = reg_wr_en & (reg_wr_addr == ADDR_CTRL);
  assign config_write  = reg_wr_en & ((reg_wr_addr == ADDR_PING_CFG)
                                    | (reg_wr_addr == ADDR_DELAY_OFFSET)
                                    | (reg_wr_addr == ADDR_MAX_DELAY));
  assign config_locked = armed | playing | ping_locked;
  assign config_accept = config_write & ~config_locked;
  assign write_refused = config_write & config_locked;
  assign clear         = ctrl_write & reg_wr_data[3];

  // request strobes: ABORT drops ARM and MBIST_START, and ARM wins over MBIST_START
  logic ctrl_arm;
  logic ctrl_abort;
  logic ctrl_mbist;
  logic mbist_refused;

  assign ctrl_arm      = ctrl_write & reg_wr_data[0];
  assign ctrl_abort    = ctrl_write & reg_wr_data[1];
  assign ctrl_mbist    = ctrl_write & reg_wr_data[2];
  assign mbist_refused = ctrl_mbist & ctrl_arm & ~ctrl_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_req         <= 1'b0;
      abort_req       <= 1'b0;
      mbist_start_req <= 1'b0;
    end else begin
      arm_req         <= ctrl_arm & ~ctrl_abort;
      abort_req       <= ctrl_abort;
      mbist_start_req <= ctrl_mbist & ~ctrl_abort & ~ctrl_arm;
    end
  end

  // configuration registers
  logic config_enable;
  logic config_clk;

  // Every gate here also opens during reset, so its registers see clock edges with
  // the reset low even where a simulator misses the reset's falling edge.
  assign config_enable = reg_wr_en | ~rst_n;

  clk_gate u_cg_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_sectors <= '0;
      delay_offset <= '0;
      max_delay    <= '0;
    end else if (config_accept) begin
      if (reg_wr_addr == ADDR_PING_CFG) begin
        ping_sectors <= reg_wr_data[3:0];
      end
      if (reg_wr_addr == ADDR_DELAY_OFFSET) begin
        delay_offset <= reg_wr_data;
      end
      if (reg_wr_addr == ADDR_MAX_DELAY) begin
        max_delay <= reg_wr_data;
      end
    end
  end

  // event clock
  logic events_enable;
  logic events_clk;

  // Flags and counters change only on an event pulse or on a CLEAR, which comes
  // with a register write. Every event input is a register output in its own unit.
  assign events_enable = reg_wr_en
                       | ev_crc_error
                       | ev_truncated
                       | ev_bad_header
                       | ev_overlong
                       | ev_fifo_overflow
                       | ev_write_refused
                       | ev_arm_refused
                       | ev_trigger_ignored
                       | ev_delay_clamped
                       | ev_readback_refused
                       | ev_mbist_refused
                       | ~rst_n;

  clk_gate u_cg_events (
    .clk         (clk),
    .enable      (events_enable),
    .test_enable (scan_en),
    .gated_clk   (events_clk)
  );

  // sticky flags
  logic [10:0] flag_events;
  logic [10:0] flags_q;

  assign flag_events = {ev_fifo_overflow,
                        ev_readback_refused,
                        ev_delay_clamped,
                        ev_mbist_refused | mbist_refused,
                        ev_trigger_ignored,
                        ev_arm_refused,
                        write_refused | ev_write_refused,
                        ev_overlong,
                        ev_bad_header,
                        ev_truncated,
                        ev_crc_error};

  // an event in the cycle of a CLEAR is kept
  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= (clear ? 11'd0 : flags_q) | flag_events;
    end
  end

  // event counters
  localparam int NUM_COUNTERS = 8;

  logic [1:0] count_events [NUM_COUNTERS];
  logic [7:0] counts_q     [NUM_COUNTERS];

  assign count_events[0] = {1'b0, ev_crc_error};
  assign count_events[1] = {1'b0, ev_truncated};
  assign count_events[2] = {1'b0, write_refused} + {1'b0, ev_write_refused};
  assign count_events[3] = {1'b0, ev_trigger_ignored};
  assign count_events[4] = {1'b0, ev_arm_refused};
  assign count_events[5] = {1'b0, ev_delay_clamped};
  assign count_events[6] = {1'b0, ev_readback_refused};
  assign count_events[7] = {1'b0, ev_bad_header} + {1'b0, ev_overlong};

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : gen_counter
    logic [8:0] sum;
    logic [7:0] base;

    assign base = clear ? 8'd0 : counts_q[counter];
    assign sum  = {1'b0, base} + {7'd0, count_events[counter]};

    always_ff @(posedge events_clk or negedge rst_n) begin
      if (!rst_n) begin
        counts_q[counter] <= '0;
      end else begin
        counts_q[counter] <= sum[8] ? 8'hFF : sum[7:0];
      end
    end
  end

  // revision cell pairs
  // Each metal revision bit is the output of one cell of a tie-high and tie-low
  // pair, so that a change of the metal masks alone can move it to the other.
  // Both cells and the bit net are kept, and the bits stay inputs of the read logic.
  (* keep *) logic [3:0] metal_revision;

  rev_pair #(.VALUE(METAL_REVISION[0])) u_rev0 (.rev_bit(metal_revision[0]));
  rev_pair #(.VALUE(METAL_REVISION[1])) u_rev1 (.rev_bit(metal_revision[1]));
  rev_pair #(.VALUE(METAL_REVISION[2])) u_rev2 (.rev_bit(metal_revision[2]));
  rev_pair #(.VALUE(METAL_REVISION[3])) u_rev3 (.rev_bit(metal_revision[3]));

  // sector entry fetch
  assign sector_rd_addr = rd_addr[4:0];

  // read port
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    if (rd_addr[7:5] == 3'b001) begin
      read_value = sector_rd_data;
    end else begin
      case (rd_addr)
        ADDR_STATUS:           read_value = {8'h00, playing_sector, mbist_done, mbist_running,
                                             playing, ready, armed};
        ADDR_MBIST_RESULT:     read_value = {mbist_done, 6'd0, mbist_fail};
        ADDR_LOADED:           read_value = {7'd0, loaded};
        ADDR_FLAGS:            read_value = {5'd0, flags_q};
        ADDR_COUNT_LINK:       read_value = {counts_q[1], counts_q[0]};
        ADDR_COUNT_REFUSED:    read_value = {counts_q[3], counts_q[2]};
        ADDR_COUNT_ARM:        read_value = {counts_q[5], counts_q[4]};
        ADDR_COUNT_READBACK:   read_value = {counts_q[7], counts_q[6]};
        ADDR_ID:               read_value = CHIP_ID;
        ADDR_DELAY_SET_CYCLES: read_value = delay_set_cycles;
        ADDR_MBIST_CYCLES:     read_value = mbist_cycles;
        ADDR_DELAY_OFFSET_RB:  read_value = delay_offset;
        ADDR_MAX_DELAY_RB:     read_value = max_delay;
        ADDR_PING_CFG_RB:      read_value = {12'd0, ping_sectors};
        ADDR_REVISION:         read_value = {LAYOUT_CODE, BASE_REVISION, metal_revision};
        default:               read_value = 16'h0000;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_value;
    end
  end

endmodule
