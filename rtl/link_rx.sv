// Link capture and asynchronous FIFO into the core domain
//
// Bytes go from the link pads straight into a 16-entry FIFO on the link_clk edge
// that carries them, so the last byte of a packet reaches the core even if the link
// clock stops right after it. A byte is written only as part of a run whose first
// byte was seen while the core was out of reset, and a run already in progress when
// the link domain leaves reset is dropped. Gray pointers cross in both directions;
// the core side pops one entry a cycle whenever the FIFO is not empty.
module link_rx (
  input  logic       link_clk,
  input  logic       link_rst_n,
  input  logic [7:0] link_data,
  input  logic       link_valid,

  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       rx_valid,
  output logic       rx_start,
  output logic [7:0] rx_byte,
  output logic       fifo_overflow
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  // core reset state seen from the link side
  // The synchronizer has no reset of its own, so it follows the core reset while the
  // link domain is still held. It reads 1 by the third link edge after rst_n rises,
  // and a packet after three idle cycles is taken on the fourth.
  logic core_ready;

  sync_2ff u_core_ready_sync (
    .clk      (link_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  // link side: run detection
  // valid_prev_q leaves reset high, so a run already under way is never taken for a start
  logic valid_prev_q;
  logic run_accept_q;
  logic run_start;
  logic push;

  assign run_start = link_valid & ~valid_prev_q;
  assign push      = link_valid & (run_start ? core_ready : run_accept_q);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      valid_prev_q <= 1'b1;
      run_accept_q <= 1'b0;
    end else begin
      valid_prev_q <= link_valid;
      if (run_start) begin
        run_accept_q <= core_ready;
      end else if (!link_valid) begin
        run_accept_q <= 1'b0;
      end
    end
  end

  // link side: write pointer and storage
  logic [PTR_W-1:0] wr_bin_q;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_gray_link;
  logic             full;
  logic             overflow_toggle_q;
  logic [8:0]       storage_q [DEPTH];

  assign wr_bin_next = wr_bin_q + 1'b1;
  assign full        = (wr_gray_q == {~rd_gray_link[PTR_W-1:PTR_W-2], rd_gray_link[PTR_W-3:0]});

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      wr_bin_q          <= '0;
      wr_gray_q         <= '0;
      overflow_toggle_q <= 1'b0;
    end else if (push) begin
      if (full) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end else begin
        wr_bin_q  <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (push && !full) begin
      storage_q[wr_bin_q[PTR_W-2:0]] <= {run_start, link_data};
    end
  end

  // pointer crossings
  logic [PTR_W-1:0] rd_gray_q;
  logic [PTR_W-1:0] wr_gray_core;

  sync_2ff #(.WIDTH(PTR_W)) u_rd_ptr_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_link)
  );

  sync_2ff #(.WIDTH(PTR_W)) u_wr_ptr_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_core)
  );

  // core side: pop
  logic [PTR_W-1:0] rd_bin_q;
  logic [PTR_W-1:0] rd_bin_next;
  logic             empty;
  logic [8:0]       head;

  assign rd_bin_next = rd_bin_q + 1'b1;
  assign empty       = (rd_gray_q == wr_gray_core);
  assign head        = storage_q[rd_bin_q[PTR_W-2:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
      rx_valid  <= 1'b0;
      rx_start  <= 1'b0;
      rx_byte   <= '0;
    end else begin
      rx_valid <= ~empty;
      if (!empty) begin
        rd_bin_q  <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        rx_start  <= head[8];
        rx_byte   <= head[7:0];
      end
    end
  end

  // overflow event into the core domain
  logic overflow_toggle_core;
  logic overflow_seen_q;

  sync_2ff u_overflow_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (overflow_toggle_q),
    .sync_out (overflow_toggle_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen_q <= 1'b0;
      fifo_overflow   <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_toggle_core;
      fifo_overflow   <= overflow_toggle_core ^ overflow_seen_q;
    end
  end

endmodule
