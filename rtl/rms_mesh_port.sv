// Mesh port

module rms_mesh_port
  import rms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  credit_enable,

  input  logic                  mesh_rx_valid,
  input  logic [FLIT_WIDTH-1:0] mesh_rx_flit,
  output logic [1:0]            mesh_rx_credit,
  output logic                  mesh_tx_valid,
  output logic [FLIT_WIDTH-1:0] mesh_tx_flit,
  input  logic [1:0]            mesh_tx_credit,

  output logic                  snp_valid,
  output logic [FLIT_WIDTH-1:0] snp_flit,
  input  logic                  snp_ready,

  output logic                  rsp_valid,
  output logic [FLIT_WIDTH-1:0] rsp_flit,
  input  logic                  rsp_free,

  input  logic                  req_valid,
  input  logic [FLIT_WIDTH-1:0] req_flit,
  output logic                  req_ready,
  input  logic                  srsp_valid,
  input  logic [FLIT_WIDTH-1:0] srsp_flit,
  output logic                  srsp_ready
);

  localparam int CREDITS = 4;

  logic                  rx_valid_q;
  logic                  rx_clk;
  logic [FLIT_WIDTH-1:0] rx_flit_q;
  flit_t                 rx_flit;
  logic                  rx_tile;
  logic                  rx_snp;
  logic                  rx_rsp;
  logic                  rx_rsp_bad;

  logic [2:0]            snp_held_q;
  logic [2:0]            snp_out_q;
  logic [2:0]            rsp_held_q;
  logic [2:0]            rsp_out_q;
  logic                  snp_grant;
  logic                  rsp_grant;
  logic                  snp_freed;
  logic [1:0]            rsp_freed;
  logic [1:0]            rx_credit_q;

  logic [FLIT_WIDTH-1:0] fifo_entry [CREDITS];
  logic [CREDITS-1:0]    fifo_clk;
  logic [CREDITS-1:0]    fifo_write_entry;
  logic [1:0]            fifo_head_q;
  logic [1:0]            fifo_tail_q;
  logic [2:0]            fifo_count_q;
  logic                  fifo_empty;
  logic                  fifo_push;
  logic                  fifo_pop;

  logic [1:0]            tx_credit_q;
  logic [2:0]            req_credits_q;
  logic [2:0]            srsp_credits_q;
  logic                  req_can;
  logic                  srsp_can;
  logic                  srsp_last_q;
  logic                  send_req;
  logic                  send_srsp;
  logic                  tx_clk;
  logic                  tx_valid_q;
  logic [FLIT_WIDTH-1:0] tx_flit_q;
  flit_t                 tx_out;
  flit_t                 tx_next;

  // Land the receive side in registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q <= 1'b0;
      tx_credit_q <= 2'b00;
    end else begin
      rx_valid_q <= mesh_rx_valid;
      tx_credit_q <= mesh_tx_credit;
    end
  end

  rms_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (mesh_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_flit_q <= mesh_rx_flit;
  end

  // Normalise the header of a received flit
  always_comb begin
    rx_flit = flit_t'(rx_flit_q);
    rx_flit.header.valid = 1'b1;
    rx_flit.header.source = BRIDGE_STOP;
    rx_flit.header.reservation = '0;
  end

  // Classify it. A flit that arrives without a credit is ignored, and an RSP
  // that names no tile is dropped with its credit returned, because it would
  // circle the ring for ever.
  assign rx_tile = (rx_flit.header.destination[7:3] == 5'd0);
  assign rx_snp = rx_valid_q & (rx_flit.header.message_class == CLASS_SNP) & (snp_held_q != 3'd0);
  assign rx_rsp_bad = rx_valid_q & (rx_flit.header.message_class == CLASS_RSP) & (rsp_held_q != 3'd0) & ~rx_tile;
  assign rx_rsp = rx_valid_q & (rx_flit.header.message_class == CLASS_RSP) & (rsp_held_q != 3'd0) & rx_tile;

  // Pass RSPs to the bridge inject queue
  assign rsp_valid = rx_rsp;
  assign rsp_flit = rx_flit;

  // Offer snoops to the directory, bypassing the FIFO when it is empty
  assign fifo_empty = (fifo_count_q == 3'd0);
  assign snp_valid = ~fifo_empty | rx_snp;
  assign snp_flit = fifo_empty ? rx_flit : fifo_entry[fifo_head_q];
  assign fifo_pop = ~fifo_empty & snp_ready;
  assign fifo_push = rx_snp & ~(fifo_empty & snp_ready);

  // Gate the clock of each FIFO entry
  for (genvar i = 0; i < CREDITS; i++) begin : g_fifo
    logic [FLIT_WIDTH-1:0] entry_q;

    assign fifo_write_entry[i] = fifo_push & (fifo_tail_q == i[1:0]);

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      entry_q <= rx_flit;
    end

    assign fifo_entry[i] = entry_q;
  end

  // Move the FIFO pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head_q <= 2'd0;
      fifo_tail_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_tail_q <= fifo_tail_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q + 2'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count_q <= fifo_count_q + 3'd1;
      end else if (fifo_pop & ~fifo_push) begin
        fifo_count_q <= fifo_count_q - 3'd1;
      end
    end
  end

  // Count receive credits. Held credits are those the adapter may still
  // spend, and outstanding ones also cover flits in the buffers. A credit is
  // held from its pulse, not its grant, because the flit sampled on the
  // pulse's edge was sent without it. An RSP leaving the inject queue and a
  // dropped RSP can free two buffers in one cycle.
  assign snp_freed = snp_valid & snp_ready;
  assign rsp_freed = 2'(rsp_free) + 2'(rx_rsp_bad);
  assign snp_grant = credit_enable & (snp_out_q != 3'(CREDITS));
  assign rsp_grant = credit_enable & (rsp_out_q != 3'(CREDITS));

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_held_q <= 3'd0;
      snp_out_q <= 3'd0;
      rsp_held_q <= 3'd0;
      rsp_out_q <= 3'd0;
      rx_credit_q <= 2'b00;
    end else begin
      snp_held_q <= snp_held_q + 3'(rx_credit_q[0]) - 3'(rx_snp);
      snp_out_q <= snp_out_q + 3'(snp_grant) - 3'(snp_freed);
      rsp_held_q <= rsp_held_q + 3'(rx_credit_q[1]) - 3'(rx_rsp | rx_rsp_bad);
      rsp_out_q <= rsp_out_q + 3'(rsp_grant) - 3'(rsp_freed);
      rx_credit_q <= {rsp_grant, snp_grant};
    end
  end

  assign mesh_rx_credit = rx_credit_q;

  // Choose the class to send, alternating when both can go
  assign req_can = req_valid & (req_credits_q != 3'd0);
  assign srsp_can = srsp_valid & (srsp_credits_q != 3'd0);
  assign send_srsp = srsp_can & (~req_can | ~srsp_last_q);
  assign send_req = req_can & ~send_srsp;
  assign req_ready = send_req;
  assign srsp_ready = send_srsp;

  // Count send credits
  always_ff @(posedge clk) begin
    if (rst) begin
      req_credits_q <= 3'(CREDITS);
      srsp_credits_q <= 3'(CREDITS);
      srsp_last_q <= 1'b0;
    end else begin
      req_credits_q <= req_credits_q + 3'(tx_credit_q[0]) - 3'(send_req);
      srsp_credits_q <= srsp_credits_q + 3'(tx_credit_q[1]) - 3'(send_srsp);
      if (send_req | send_srsp) begin
        srsp_last_q <= send_srsp;
      end
    end
  end

  // Drive the transmit register
  always_comb begin
    tx_next = flit_t'(send_srsp ? srsp_flit : req_flit);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= send_req | send_srsp;
    end
  end

  rms_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (send_req | send_srsp),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_flit_q <= tx_next;
  end

  // Set the constant header fields after the register
  // Kept in the register, they would be flops that only ever load a constant, which synthesis removes and the
  // RTL comparison finds unpaired.
  assign mesh_tx_valid = tx_valid_q;
  always_comb begin
    tx_out = flit_t'(tx_flit_q);
    tx_out.header.valid = 1'b1;
    tx_out.header.reservation = '0;
  end
  assign mesh_tx_flit = tx_out;

endmodule
