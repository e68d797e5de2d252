// Packet framing, CRC check and dispatch
//
// The header byte at the start of a run gives the packet type and so its length.
// Every byte from the header to the second CRC byte runs through a byte-wide
// CRC-16/CCITT-FALSE, which leaves zero on a good packet. Payload bytes are kept in
// a buffer indexed by position, and one cycle after the last byte the packet is
// either dispatched as a set of output pulses or counted as a CRC error. A WAVE
// packet is written out as four one-word pulses from its own copy of select and
// address, so the next packet can arrive meanwhile. Those word registers are
// cleared only by write_clear, so a reset after the check cycle lets the four
// writes finish. rst_n is the packet path's reset, which asserts and releases just
// after a clock edge, so the registers that start the words never see the check
// registers change between edges. The unit never stalls.
module pkt_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_clear,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [7:0]  rx_byte,

  output logic        reg_wr_en,
  output logic [7:0]  reg_wr_addr,
  output logic [15:0] reg_wr_data,

  output logic        sector_wr_en,
  output logic [2:0]  sector_wr_idx,
  output logic [15:0] sector_wr_fire,
  output logic [15:0] sector_wr_angle,
  output logic [15:0] sector_wr_step,
  output logic [15:0] sector_wr_length,

  output logic        mem_wr_start,
  output logic [3:0]  mem_wr_start_sel,
  output logic        mem_wr_en,
  output logic [3:0]  mem_wr_sel,
  output logic [8:0]  mem_wr_addr,
  output logic [47:0] mem_wr_data,

  output logic        att_wr_en,
  output logic [15:0] att_roll,
  output logic [15:0] att_pitch,
  output logic [15:0] att_roll_rate,
  output logic [15:0] att_pitch_rate,

  output logic        rb_req_en,
  output logic [7:0]  rb_req_addr,

  output logic        ev_crc_error,
  output logic        ev_truncated,
  output logic        ev_bad_header,
  output logic        ev_overlong
);

  localparam logic [3:0] TYPE_REG_WRITE = 4'h1;
  localparam logic [3:0] TYPE_SECTOR    = 4'h2;
  localparam logic [3:0] TYPE_WAVE      = 4'h3;
  localparam logic [3:0] TYPE_ATTITUDE  = 4'h4;
  localparam logic [3:0] TYPE_READBACK  = 4'h5;

  localparam int PAYLOAD_MAX = 26;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    COMPLETE,
    DISCARD
  } frame_state_t;

  // byte-wide CRC-16/CCITT-FALSE step
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  // header decode
  logic [3:0] header_type;
  logic [3:0] header_select;
  logic       header_good;
  logic [4:0] header_last;

  assign header_type   = rx_byte[7:4];
  assign header_select = rx_byte[3:0];

  always_comb begin
    header_good = 1'b0;
    header_last = 5'd0;
    case (header_type)
      TYPE_REG_WRITE: begin
        header_good = (header_select == 4'd0);
        header_last = 5'd5;
      end
      TYPE_SECTOR: begin
        header_good = (header_select <= 4'd7);
        header_last = 5'd10;
      end
      TYPE_WAVE: begin
        header_good = (header_select <= 4'd8);
        header_last = header_select[3] ? 5'd28 : 5'd20;
      end
      TYPE_ATTITUDE: begin
        header_good = (header_select == 4'd0);
        header_last = 5'd10;
      end
      TYPE_READBACK: begin
        header_good = (header_select == 4'd0);
        header_last = 5'd3;
      end
      default: begin
        header_good = 1'b0;
        header_last = 5'd0;
      end
    endcase
  end

  // framing
  frame_state_t state_q;
  logic [4:0]   count_q;
  logic [4:0]   last_q;
  logic [3:0]   type_q;
  logic [3:0]   select_q;
  logic [15:0]  crc_q;
  logic [7:0]   payload_q [PAYLOAD_MAX];
  logic         check_q;
  logic [3:0]   check_type_q;
  logic [3:0]   check_select_q;
  logic         framing_enable;
  logic         framing_clk;

  // Every gate here also opens during reset, so its registers see clock edges with
  // the reset low even where a simulator misses the reset's falling edge.
  assign framing_enable = rx_valid | ~rst_n;

  clk_gate u_cg_framing (
    .clk         (clk),
    .enable      (framing_enable),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      count_q        <= '0;
      last_q         <= '0;
      type_q         <= '0;
      select_q       <= '0;
      crc_q          <= '0;
      check_type_q   <= '0;
      check_select_q <= '0;
    end else begin
      if (rx_valid && rx_start) begin
        state_q  <= header_good ? RECEIVE : DISCARD;
        count_q  <= 5'd1;
        last_q   <= header_last;
        type_q   <= header_type;
        select_q <= header_select;
        crc_q    <= crc_step(16'hFFFF, rx_byte);
      end else if (rx_valid) begin
        case (state_q)
          RECEIVE: begin
            crc_q   <= crc_step(crc_q, rx_byte);
            count_q <= count_q + 5'd1;
            if (count_q == last_q) begin
              state_q        <= COMPLETE;
              check_type_q   <= type_q;
              check_select_q <= select_q;
            end
          end
          COMPLETE: begin
            state_q <= DISCARD;
          end
          default: begin
            state_q <= state_q;
          end
        endcase
      end
    end
  end

  // framing pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q       <= 1'b0;
      ev_truncated  <= 1'b0;
      ev_bad_header <= 1'b0;
      ev_overlong   <= 1'b0;
    end else begin
      check_q       <= 1'b0;
      ev_truncated  <= 1'b0;
      ev_bad_header <= 1'b0;
      ev_overlong   <= 1'b0;

      if (rx_valid && rx_start) begin
        ev_truncated  <= (state_q == RECEIVE);
        ev_bad_header <= ~header_good;
      end else if (rx_valid) begin
        check_q     <= (state_q == RECEIVE) && (count_q == last_q);
        ev_overlong <= (state_q == COMPLETE);
      end
    end
  end

  // payload buffer, byte i of the payload at index i
  logic payload_enable;
  logic payload_clk;

  assign payload_enable = (rx_valid & ~rx_start & (state_q == RECEIVE)) | ~rst_n;

  clk_gate u_cg_payload (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    for (int index = 0; index < PAYLOAD_MAX; index++) begin
      if (rx_valid && !rx_start && state_q == RECEIVE && count_q == 5'(index + 1)) begin
        payload_q[index] <= rx_byte;
      end
    end
  end

  // check and dispatch
  logic crc_good;
  logic wave_go;

  assign crc_good = (crc_q == 16'h0000);
  assign wave_go  = check_q & crc_good & (check_type_q == TYPE_WAVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_crc_error <= 1'b0;
      reg_wr_en    <= 1'b0;
      sector_wr_en <= 1'b0;
      att_wr_en    <= 1'b0;
      rb_req_en    <= 1'b0;
    end else begin
      ev_crc_error <= check_q & ~crc_good;
      reg_wr_en    <= check_q & crc_good & (check_type_q == TYPE_REG_WRITE);
      sector_wr_en <= check_q & crc_good & (check_type_q == TYPE_SECTOR);
      att_wr_en    <= check_q & crc_good & (check_type_q == TYPE_ATTITUDE);
      rb_req_en    <= check_q & crc_good & (check_type_q == TYPE_READBACK);
    end
  end

  // dispatched fields are read from the buffer while their pulse is high
  assign sector_wr_idx    = check_select_q[2:0];
  assign reg_wr_addr      = payload_q[0];
  assign reg_wr_data      = {payload_q[1], payload_q[2]};
  assign sector_wr_fire   = {payload_q[0], payload_q[1]};
  assign sector_wr_angle  = {payload_q[2], payload_q[3]};
  assign sector_wr_step   = {payload_q[4], payload_q[5]};
  assign sector_wr_length = {payload_q[6], payload_q[7]};
  assign att_roll         = {payload_q[0], payload_q[1]};
  assign att_pitch        = {payload_q[2], payload_q[3]};
  assign att_roll_rate    = {payload_q[4], payload_q[5]};
  assign att_pitch_rate   = {payload_q[6], payload_q[7]};
  assign rb_req_addr      = payload_q[0];

  // WAVE word writes
  logic       wave_busy_q;
  logic [1:0] wave_word_q;
  logic       wave_table_q;
  logic [3:0] wave_select_q;
  logic [8:0] wave_addr_q;
  logic [47:0] wave_word_data;

  always_comb begin
    wave_word_data = '0;
    for (int word = 0; word < 4; word++) begin
      if (wave_word_q == 2'(word)) begin
        if (wave_table_q) begin
          wave_word_data = {payload_q[2 + 6*word], payload_q[3 + 6*word], payload_q[4 + 6*word],
                            payload_q[5 + 6*word], payload_q[6 + 6*word], payload_q[7 + 6*word]};
        end else begin
          wave_word_data = {16'h0000, payload_q[2 + 4*word], payload_q[3 + 4*word],
                            payload_q[4 + 4*word], payload_q[5 + 4*word]};
        end
      end
    end
  end

  // The check cycle starts the burst and takes the write permission at the same edge.
  assign mem_wr_start     = wave_go;
  assign mem_wr_start_sel = check_select_q;

  always_ff @(posedge clk) begin
    if (write_clear) begin
      wave_busy_q <= 1'b0;
      mem_wr_en   <= 1'b0;
    end else begin
      mem_wr_en <= wave_busy_q;
      if (wave_go) begin
        wave_busy_q <= 1'b1;
      end else if (wave_busy_q) begin
        if (wave_word_q == 2'd3) begin
          wave_busy_q <= 1'b0;
        end
      end
    end
  end

  // WAVE word clock
  logic wave_enable;
  logic wave_clk;

  // A WAVE dispatch is a check cycle of a WAVE packet, and the words follow it
  // while busy.
  assign wave_enable = (check_q & (check_type_q == TYPE_WAVE)) | wave_busy_q | ~rst_n;

  clk_gate u_cg_wave (
    .clk         (clk),
    .enable      (wave_enable),
    .test_enable (scan_en),
    .gated_clk   (wave_clk)
  );

  always_ff @(posedge wave_clk) begin
    if (write_clear) begin
      wave_word_q   <= '0;
      wave_table_q  <= 1'b0;
      wave_select_q <= '0;
      wave_addr_q   <= '0;
    end else begin
      if (wave_go) begin
        wave_word_q   <= 2'd0;
        wave_table_q  <= check_select_q[3];
        wave_select_q <= check_select_q;
        wave_addr_q   <= check_select_q[3] ? {1'b0, payload_q[1]} : {payload_q[0][0], payload_q[1]};
      end else if (wave_busy_q) begin
        wave_word_q <= wave_word_q + 2'd1;
        wave_addr_q <= wave_table_q ? {1'b0, wave_addr_q[7:0] + 8'd1} : wave_addr_q + 9'd1;
      end
    end
  end

  always_ff @(posedge wave_clk) begin
    if (wave_busy_q) begin
      mem_wr_sel  <= wave_select_q;
      mem_wr_addr <= wave_addr_q;
      mem_wr_data <= wave_word_data;
    end
  end

endmodule
