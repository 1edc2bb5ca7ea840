// Ring slot check

module rms_slot
  import rms_pkg::*;
#(
  parameter logic LANE = LANE_SOUTH,
  parameter bit   RETRY = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            stop,
  input  logic [FLIT_WIDTH-1:0] ring_in,
  output logic [FLIT_WIDTH-1:0] ring_out,
  input  logic [3:0]            room_normal,
  input  logic [3:0]            room_token,
  input  logic                  room_allocate,
  input  logic [7:0]            snoop_free,
  input  logic                  head_valid,
  input  logic [FLIT_WIDTH-1:0] head_flit,
  input  logic                  want_token,
  output logic                  eject,
  output logic                  eject_token,
  output logic                  insert,
  output logic                  token_placed,
  output logic                  claim_taken
);

  flit_t                 arriving;
  flit_t                 head;
  header_t               header;
  logic [7:0]            own_mask;
  logic [7:0]            remaining;
  logic                  is_snoop;
  logic                  is_request;
  logic                  addressed;
  logic                  needs_allocation;
  logic                  has_room;
  logic                  snoop_ok;
  logic                  frees;
  logic                  keep;
  logic                  own_reservation;
  logic                  retry;
  header_t               passing;
  header_t               emptied;
  header_t               header_next;
  logic [DATA_WIDTH-1:0] data_next;
  header_t               slot_header;
  logic [DATA_WIDTH-1:0] slot_data;

  assign arriving = flit_t'(ring_in);
  assign head = flit_t'(head_flit);
  assign header = arriving.header;

  // Own mask bit, none at the bridge
  assign own_mask = stop[3] ? 8'd0 : 8'd1 << stop[2:0];

  // Decode the arriving header
  assign is_snoop = header.message_class == CLASS_SNP;
  assign is_request = header.message_class == CLASS_REQ;
  assign addressed = is_snoop ? |(header.destination & own_mask) : header.destination[3:0] == stop;
  assign needs_allocation = is_request && (header.opcode == OP_READ || header.opcode == OP_EVICT);
  assign has_room = header.reservation.present ? room_token[header.message_class] : room_normal[header.message_class];
  assign snoop_ok = !is_snoop || snoop_free[header.tag[2:0]];
  assign remaining = header.destination & ~own_mask;
  assign own_reservation = header.reservation.present && header.reservation.owner == stop && header.reservation.lane == LANE;

  // Decide eject, pass and insert
  assign eject = header.valid && addressed && has_room && snoop_ok && (room_allocate || !needs_allocation);
  assign eject_token = header.reservation.present;
  assign frees = eject && (!is_snoop || remaining == 8'd0);
  assign keep = header.valid && !frees;
  assign insert = !keep && head_valid && (!header.reservation.present || own_reservation);
  assign claim_taken = !keep && own_reservation;
  assign token_placed = keep && head_valid && want_token && !header.reservation.present;
  assign retry = RETRY && header.valid && is_request && addressed && !eject;

  // Modify a header that stays on the ring
  always_comb begin
    passing = header;
    if (eject && is_snoop) begin
      passing.destination = remaining;
    end
    if (token_placed) begin
      passing.reservation.present = 1'b1;
      passing.reservation.owner = stop;
      passing.reservation.lane = LANE;
      passing.reservation.spare = 1'b0;
    end
    if (retry) begin
      passing.message_class = CLASS_RSP;
      passing.opcode = OP_RETRY;
      passing.destination = {4'd0, header.source};
      passing.source = stop;
    end
  end

  // Fill an empty slot or leave the claim in it
  always_comb begin
    emptied = header;
    emptied.valid = 1'b0;
    if (own_reservation || !header.reservation.present) begin
      emptied.reservation = '0;
    end
    if (insert) begin
      emptied = head.header;
      emptied.valid = 1'b1;
      emptied.reservation = '0;
    end
  end

  // Steer the slot
  // The data bits follow keep alone, so their 256-bit select fans out as soon as the eject decision is known.
  assign header_next = keep ? passing : emptied;
  assign data_next = keep ? arriving.data : head.data;

  // Slot register
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_header <= '0;
    end else begin
      slot_header <= header_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= data_next;
  end

  assign ring_out = {slot_header, slot_data};

endmodule
