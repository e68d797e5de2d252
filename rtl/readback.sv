// Readback frame sender on the 4-bit port
//
// A frame is eight nibbles (sync, type, address, data) held in a shift register that
// moves up one nibble on every rb_tick, the core cycle that ends with an rb_gclk edge.
// The output register on rb_gclk always takes the top nibble, and zeros shift in
// behind the frame, so the port idles at 0 and at least one idle nibble separates
// frames. One reply can wait while a frame is sent (two while none is), and a further
// request is refused. The MBIST status frame waits for the frame in progress and for
// the replies that were already waiting when the MBIST run ended. The register value
// is taken on the tick that sends the sync nibble; the read address is held steady
// for three cycles before that, which covers the sector table's read port as well.
module readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rb_gclk,
  input  logic        rb_tick,

  input  logic        rb_req_en,
  input  logic [7:0]  rb_req_addr,
  input  logic        mbist_frame_req,
  output logic        ev_readback_refused,

  output logic [7:0]  rd_addr,
  input  logic [15:0] rd_data,

  output logic [3:0]  rb_data
);

  localparam logic [3:0] NIBBLE_SYNC       = 4'hA;
  localparam logic [3:0] TYPE_REPLY        = 4'h1;
  localparam logic [3:0] TYPE_MBIST        = 4'h2;
  localparam logic [7:0] ADDR_MBIST_RESULT = 8'h09;

  // frame in progress
  logic [31:0] frame_q;
  logic [3:0]  nibbles_left_q;
  logic        gap_q;
  logic        capture_q;
  logic        frame_busy;
  logic        port_free;

  assign frame_busy = (nibbles_left_q != 4'd0);
  assign port_free  = ~frame_busy & ~gap_q & ~rb_tick;

  // waiting requests: up to two replies when no frame is being sent
  logic [1:0] replies_q;
  logic [7:0] reply_addr_q [2];
  logic       mbist_waiting_q;
  logic [1:0] mbist_behind_q;
  logic       pick_mbist;
  logic       candidate;
  logic [7:0] candidate_addr;
  logic [1:0] settle_q;
  logic       launch;
  logic       launch_reply;
  logic       accept;
  logic [1:0] replies_left;

  assign pick_mbist     = mbist_waiting_q & (mbist_behind_q == 2'd0);
  assign candidate      = (replies_q != 2'd0) | mbist_waiting_q;
  assign candidate_addr = pick_mbist ? ADDR_MBIST_RESULT : reply_addr_q[0];
  assign launch         = port_free & candidate & (settle_q == 2'd3);
  assign launch_reply   = launch & ~pick_mbist;
  assign accept         = rb_req_en & ((replies_q + {1'b0, frame_busy}) < 2'd2);
  assign replies_left   = replies_q - {1'b0, launch_reply};

  // request clock
  logic request_enable;
  logic request_clk;

  // Every gate here also opens during reset, so its registers see clock edges with
  // the reset low even where a simulator misses the reset's falling edge. The queue
  // only moves on a request or a launch, and the read address and its settle count
  // stand still once the count is at 3 and the address matches the next candidate.
  assign request_enable = rb_req_en
                        | mbist_frame_req
                        | launch
                        | capture_q
                        | (candidate_addr != rd_addr)
                        | (settle_q != 2'd3)
                        | ~rst_n;

  clk_gate u_cg_request (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // refused requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_readback_refused <= 1'b0;
    end else begin
      ev_readback_refused <= rb_req_en & ~accept;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      replies_q       <= '0;
      reply_addr_q[0] <= '0;
      reply_addr_q[1] <= '0;
      mbist_waiting_q <= 1'b0;
      mbist_behind_q  <= '0;
    end else begin
      replies_q <= replies_left + {1'b0, accept};

      if (launch_reply) begin
        reply_addr_q[0] <= reply_addr_q[1];
      end
      if (accept && replies_left == 2'd0) begin
        reply_addr_q[0] <= rb_req_addr;
      end
      if (accept && replies_left == 2'd1) begin
        reply_addr_q[1] <= rb_req_addr;
      end

      if (mbist_frame_req) begin
        mbist_waiting_q <= 1'b1;
        mbist_behind_q  <= replies_left;
      end else if (launch && pick_mbist) begin
        mbist_waiting_q <= 1'b0;
      end else if (launch_reply && mbist_behind_q != 2'd0) begin
        mbist_behind_q <= mbist_behind_q - 2'd1;
      end
    end
  end

  // read address, held steady before a frame starts and until its data is taken
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr  <= ADDR_MBIST_RESULT;
      settle_q <= '0;
    end else begin
      if (!capture_q) begin
        rd_addr <= candidate_addr;
      end
      if (launch || capture_q || rb_req_en || mbist_frame_req || candidate_addr != rd_addr) begin
        settle_q <= 2'd0;
      end else if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  // frame clock
  logic frame_enable;
  logic frame_clk;

  // Once the last nibble has gone, frame_q is all zeros and capture_q is low, so a
  // tick outside a frame and its gap nibble would reload the same values.
  assign frame_enable = launch | (rb_tick & (frame_busy | gap_q)) | ~rst_n;

  clk_gate u_cg_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // frame shift register; the data goes in on the tick that sends the sync nibble
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q        <= '0;
      nibbles_left_q <= '0;
      gap_q          <= 1'b0;
      capture_q      <= 1'b0;
    end else if (launch) begin
      frame_q        <= {NIBBLE_SYNC, pick_mbist ? TYPE_MBIST : TYPE_REPLY, rd_addr, 16'h0000};
      nibbles_left_q <= 4'd8;
      capture_q      <= 1'b1;
    end else if (rb_tick) begin
      frame_q   <= {frame_q[27:16], capture_q ? rd_data : frame_q[15:0], 4'h0};
      capture_q <= 1'b0;
      if (nibbles_left_q != 4'd0) begin
        nibbles_left_q <= nibbles_left_q - 4'd1;
      end
      gap_q <= (nibbles_left_q == 4'd1);
    end
  end

`ifndef SYNTHESIS
  // judged only once a reset has been seen, since a run can start from random flop values
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  idle_frame_is_empty : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !frame_busy |-> frame_q == 32'd0 && !capture_q
  );
`endif

  // output register
  always_ff @(posedge rb_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rb_data <= 4'h0;
    end else begin
      rb_data <= frame_q[31:28];
    end
  end

endmodule
