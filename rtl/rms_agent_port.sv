// Agent port

module rms_agent_port
  import rms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  ring_enable,
  input  logic [2:0]            stop,
  input  logic                  agent_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent_rx_flit,
  output logic                  agent_rx_credit,
  output logic                  agent_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent_tx_flit,
  input  logic                  agent_tx_credit,
  output logic                  rx_valid,
  output logic [FLIT_WIDTH-1:0] rx_flit,
  input  logic                  leave_south,
  input  logic                  leave_north,
  input  logic                  drop,
  input  logic                  south_valid,
  input  logic                  south_token,
  input  logic [FLIT_WIDTH-1:0] south_flit,
  output logic                  south_pop,
  input  logic                  north_valid,
  input  logic                  north_token,
  input  logic [FLIT_WIDTH-1:0] north_flit,
  output logic                  north_pop,
  output logic                  send_next
);

  logic                  rx_sampled;
  logic                  rx_clk;
  logic [2:0]            agent_credits;
  logic [2:0]            pending;
  logic [2:0]            pending_next;
  logic [2:0]            returned;
  logic                  grant;
  logic                  tx_credit_sampled;
  logic [2:0]            tx_credits;
  logic [2:0]            tx_credits_next;
  logic                  can_send;
  logic                  pick_north;
  logic                  send;
  logic                  last_south;
  logic                  tx_clk;
  flit_t                 chosen;

  // Receive register
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_sampled <= 1'b0;
    end else begin
      rx_sampled <= agent_rx_valid;
    end
  end

  rms_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (agent_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_flit <= agent_rx_flit;
  end

  // Drop a flit sent without a credit, counting a credit as held from its pulse on
  assign rx_valid = rx_sampled && agent_credits != 3'd0;

  // Grant receive credits while the ring is enabled
  // Entries leave the inject queue late in the cycle, so both outcomes are prepared and the leave signals only select.
  assign returned = pending + 3'(drop);

  always_comb begin
    case ({leave_north, leave_south})
      2'b00: begin
        grant = ring_enable && returned != 3'd0;
        pending_next = returned - 3'(grant);
      end
      2'b11: begin
        grant = ring_enable;
        pending_next = returned + 3'd2 - 3'(ring_enable);
      end
      default: begin
        grant = ring_enable;
        pending_next = returned + 3'd1 - 3'(ring_enable);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd4;
      agent_credits <= 3'd0;
      agent_rx_credit <= 1'b0;
    end else begin
      pending <= pending_next;
      agent_credits <= agent_credits + 3'(agent_rx_credit) - 3'(rx_valid);
      agent_rx_credit <= grant;
    end
  end

  // Count transmit credits, using a returned credit in the cycle after it arrives
  assign can_send = tx_credits != 3'd0 || tx_credit_sampled;

  // Tell the queues whether a flit can leave in the next cycle
  // The credit pulse of this cycle is used unregistered, because an agent that returns each credit at the
  // latest allowed cycle keeps the count at zero while the port still sends in every cycle.
  assign tx_credits_next = tx_credits + 3'(tx_credit_sampled) - 3'(send);
  assign send_next = tx_credits_next != 3'd0 || agent_tx_credit;

  // Send the kept entry first, then alternate between the lanes
  assign pick_north = north_valid && (!south_valid || (north_token && !south_token) || (north_token == south_token && last_south));
  assign send = can_send && (south_valid || north_valid);
  assign south_pop = send && !pick_north;
  assign north_pop = send && pick_north;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_credit_sampled <= 1'b0;
      tx_credits <= 3'd4;
      last_south <= 1'b0;
      agent_tx_valid <= 1'b0;
    end else begin
      tx_credit_sampled <= agent_tx_credit;
      tx_credits <= tx_credits_next;
      if (send) begin
        last_south <= !pick_north;
      end
      agent_tx_valid <= send;
    end
  end

  // Transmit register, with a snoop's mask cut down to this stop
  always_comb begin
    chosen = flit_t'(pick_north ? north_flit : south_flit);
    chosen.header.valid = 1'b1;
    chosen.header.reservation = '0;
    if (chosen.header.message_class == CLASS_SNP) begin
      chosen.header.destination = 8'd1 << stop;
    end
  end

  rms_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    agent_tx_flit <= chosen;
  end

endmodule
