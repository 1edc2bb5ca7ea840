// Cluster agent models

module rms_tb_agents
  import rms_tb_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  output logic  rx_valid [STOPS],
  output flit_t rx_flit [STOPS],
  input  logic  rx_credit [STOPS],
  input  logic  tx_valid [STOPS],
  input  flit_t tx_flit [STOPS],
  output logic  tx_credit [STOPS]
);

  // Tags 48 to 63 are left to responses that the mesh sends unasked
  localparam int REQUEST_TAGS = 48;

  localparam int KIND_READ = 0;
  localparam int KIND_READ_NC = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_EVICT = 3;
  localparam int KIND_PEER = 4;

  class cluster_model;

    typedef struct packed {
      flit_t   flit;
      region_t region;
      logic    writeback;
    } request_t;

    typedef struct packed {
      logic        dirty;
      logic [51:0] line;
      logic [255:0] data;
    } holding_t;

    typedef struct packed {
      logic [5:0]  tag;
      logic [3:0]  opcode;
      region_t     region;
      logic [51:0] address;
      logic [63:0] ready;
    } snoop_t;

    typedef struct packed {
      flit_t       flit;
      logic [63:0] ready;
    } retry_t;

    // Knobs set by the test sequence
    bit      generate_on [STOPS];
    int      rate [STOPS];
    int      weight [STOPS][5];
    int      queue_target [STOPS];
    int      max_outstanding [STOPS];
    int      credit_delay_min [STOPS];
    int      credit_delay_max [STOPS];
    int      peer_destination [STOPS][2];
    bit      evict_all [STOPS];
    int      answer_delay_min;
    int      answer_delay_max;
    int      retry_delay_min;
    int      retry_delay_max;
    bit      retry_holds_region;
    int      dirty_percent;
    bit      alternating_data;
    bit      noise_in_reset;
    region_t pool [$];

    // Agent state
    longint   cycle;
    longint   edge_count;
    longint   reset_edge;
    longint   reset_rise_cycle;
    bit       was_in_reset;
    int       credits [STOPS];
    flit_t    answer_queue [STOPS][$];
    flit_t    send_queue [STOPS][$];
    logic     next_valid [STOPS];
    flit_t    next_flit [STOPS];
    logic     next_credit [STOPS];
    longint   credit_due [STOPS][$];
    longint   last_credit_due [STOPS];
    request_t outstanding [STOPS][int];
    int       busy [STOPS][region_t];
    holding_t held [STOPS][region_t];
    snoop_t   snoops [STOPS][$];
    retry_t   retries [STOPS][$];
    int       retry_regions [STOPS][region_t];
    int       next_tag [STOPS];
    int       peer_count [STOPS];

    // Statistics read by the test sequence
    longint sent [STOPS];
    longint received [STOPS];
    longint received_from [STOPS][9];
    longint retried [STOPS];
    longint answered [STOPS];
    longint reordered [STOPS];
    longint issue_order [STOPS][int];
    longint issue_count [STOPS];
    longint writebacks [STOPS];
    longint first_credit [STOPS];
    longint first_send [STOPS];

    function new();
      cycle = 0;
      edge_count = 0;
      reset_edge = 0;
      reset_rise_cycle = 0;
      was_in_reset = 1'b1;
      answer_delay_min = 0;
      answer_delay_max = 0;
      retry_delay_min = 6;
      retry_delay_max = 30;
      retry_holds_region = 1'b1;
      dirty_percent = 30;
      alternating_data = 1'b0;
      noise_in_reset = 1'b0;
      for (int s = 0; s < STOPS; s++) begin
        generate_on[s] = 1'b0;
        rate[s] = 0;
        for (int k = 0; k < 5; k++) begin
          weight[s][k] = 0;
        end
        queue_target[s] = 2;
        max_outstanding[s] = 8;
        credit_delay_min[s] = 1;
        credit_delay_max[s] = 2;
        peer_destination[s][0] = -1;
        peer_destination[s][1] = -1;
        evict_all[s] = 1'b0;
        sent[s] = 0;
        received[s] = 0;
        for (int k = 0; k < 9; k++) begin
          received_from[s][k] = 0;
        end
        retried[s] = 0;
        answered[s] = 0;
        reordered[s] = 0;
        issue_count[s] = 0;
        writebacks[s] = 0;
        clear_stop(s);
      end
    endfunction

    // Clear one agent as its reset does
    function void clear_stop(int s);
      credits[s] = 0;
      answer_queue[s].delete();
      send_queue[s].delete();
      next_valid[s] = 1'b0;
      next_flit[s] = '0;
      next_credit[s] = 1'b0;
      credit_due[s].delete();
      last_credit_due[s] = 0;
      outstanding[s].delete();
      busy[s].delete();
      held[s].delete();
      snoops[s].delete();
      retries[s].delete();
      retry_regions[s].delete();
      issue_order[s].delete();
      next_tag[s] = 0;
      peer_count[s] = 0;
      evict_all[s] = 1'b0;
      first_credit[s] = -1;
      first_send[s] = -1;
    endfunction

    function int random_between(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'($urandom_range(high - low));
    endfunction

    function bit snoop_waiting(int s, region_t region);
      for (int i = 0; i < snoops[s].size(); i++) begin
        if (snoops[s][i].region == region) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit region_free(int s, region_t region);
      return !busy[s].exists(region) && !snoop_waiting(s, region) &&
             (!retry_regions[s].exists(region) || !retry_holds_region);
    endfunction

    function int allocate_tag(int s);
      for (int k = 0; k < REQUEST_TAGS; k++) begin
        int tag;
        tag = (next_tag[s] + k) % REQUEST_TAGS;
        if (!outstanding[s].exists(tag)) begin
          next_tag[s] = (tag + 1) % REQUEST_TAGS;
          return tag;
        end
      end
      return -1;
    endfunction

    // Queue a REQ and hold its region until the response
    function bit issue_request(int s, int opcode, logic [51:0] address, logic [255:0] data,
                                         bit writeback);
      int       tag;
      region_t  region;
      request_t request;
      region = region_of(address);
      if (busy[s].exists(region)) begin
        return 1'b0;
      end
      tag = allocate_tag(s);
      if (tag < 0) begin
        return 1'b0;
      end
      request.flit = make_flit(CLASS_REQ, s, BRIDGE, tag, opcode, {data[255:52], address});
      request.region = region;
      request.writeback = writeback;
      outstanding[s][tag] = request;
      busy[s][region] = tag;
      issue_order[s][tag] = issue_count[s];
      issue_count[s]++;
      if (writeback) begin
        answer_queue[s].push_back(request.flit);
      end else begin
        send_queue[s].push_back(request.flit);
      end
      return 1'b1;
    endfunction

    // Take a response that matches an outstanding REQ
    function void complete_request(int s, int tag);
      request_t request;
      int       opcode;
      int       other;
      logic [51:0] address;
      request = outstanding[s][tag];
      opcode = flit_opcode(request.flit);
      address = flit_address(request.flit);

      // count completions that overtook an older request
      if (issue_order[s].first(other)) begin
        do begin
          if (other != tag && issue_order[s][other] < issue_order[s][tag]) begin
            reordered[s]++;
            break;
          end
        end while (issue_order[s].next(other));
      end
      issue_order[s].delete(tag);
      outstanding[s].delete(tag);
      busy[s].delete(request.region);

      case (opcode)
        OP_READ: begin
          holding_t holding;
          if (held[s].exists(request.region)) begin
            holding = held[s][request.region];
          end else begin
            holding = '0;
          end
          if (int'($urandom_range(99)) < dirty_percent && !holding.dirty) begin
            holding.dirty = 1'b1;
            holding.line = address;
            holding.data = random_data();
          end
          held[s][request.region] = holding;
        end
        OP_WRITE: begin
          if (held_dirty(s, request.region)) begin
            if (held[s][request.region].line == address) begin
              held[s][request.region].dirty = 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Drop a retried REQ and plan its next attempt
    function void retry_request(int s, int tag);
      request_t request;
      retry_t   entry;
      request = outstanding[s][tag];
      issue_order[s].delete(tag);
      outstanding[s].delete(tag);
      busy[s].delete(request.region);
      retried[s]++;

      // A write-back for a BACK_INVALIDATE is sent again by the snoop answer logic
      if (request.writeback) begin
        return;
      end
      entry.flit = request.flit;
      entry.ready = 64'(cycle + random_between(retry_delay_min, retry_delay_max));
      retries[s].push_back(entry);
      if (retry_regions[s].exists(request.region)) begin
        retry_regions[s][request.region]++;
      end else begin
        retry_regions[s][request.region] = 1;
      end
    endfunction

    // Send retried REQs again once their region is quiet
    function void progress_retries(int s);
      int index;
      index = 0;
      while (index < retries[s].size()) begin
        retry_t      entry;
        region_t     region;
        int          opcode;
        logic [51:0] address;
        bit          again;
        entry = retries[s][index];
        region = region_of(flit_address(entry.flit));
        opcode = flit_opcode(entry.flit);
        address = flit_address(entry.flit);
        if (entry.ready > 64'(cycle)) begin
          index++;
          continue;
        end
        if (busy[s].exists(region) || snoop_waiting(s, region)) begin
          retries[s][index].ready = 64'(cycle + 4);
          index++;
          continue;
        end
        again = 1'b1;
        if (opcode == OP_WRITE) begin
          again = 1'b0;
          if (held_dirty(s, region)) begin
            again = held[s][region].line == address;
          end
        end
        if (opcode == OP_EVICT) begin
          again = !held[s].exists(region);
        end
        if (again && allocate_tag(s) < 0) begin
          retries[s][index].ready = 64'(cycle + 4);
          index++;
          continue;
        end
        retries[s].delete(index);
        retry_regions[s][region]--;
        if (retry_regions[s][region] == 0) begin
          retry_regions[s].delete(region);
        end
        if (again) begin
          void'(issue_request(s, opcode, address, entry.flit[255:0], 1'b0));
        end
      end
    endfunction

    // Answer snoops in arrival order per region, after the region's REQs returned
    function void progress_snoops(int s);
      int index;
      index = 0;
      while (index < snoops[s].size()) begin
        snoop_t   snoop;
        bit       earlier;
        flit_t    answer;
        int       opcode;
        logic [255:0] data;
        snoop = snoops[s][index];
        earlier = 1'b0;
        for (int k = 0; k < index; k++) begin
          if (snoops[s][k].region == snoop.region) begin
            earlier = 1'b1;
          end
        end
        if (earlier || snoop.ready > 64'(cycle) || busy[s].exists(snoop.region)) begin
          index++;
          continue;
        end
        opcode = OP_CLEAN;
        data = random_data();
        case (int'(snoop.opcode))
          OP_SNOOP_SHARED: begin
            if (held_dirty(s, snoop.region)) begin
              opcode = OP_DIRTY;
              data = held[s][snoop.region].data;
              held[s][snoop.region].dirty = 1'b0;
            end
          end
          OP_SNOOP_INVALIDATE: begin
            if (held_dirty(s, snoop.region)) begin
              opcode = OP_DIRTY;
              data = held[s][snoop.region].data;
            end
            held[s].delete(snoop.region);
          end
          default: begin

            // write the dirty line back and wait for its DONE before the answer
            if (held_dirty(s, snoop.region)) begin
              if (allocate_tag(s) >= 0 &&
                  issue_request(s, OP_WRITE, held[s][snoop.region].line, held[s][snoop.region].data, 1'b1)) begin
                writebacks[s]++;
              end
              index++;
              continue;
            end
            held[s].delete(snoop.region);
          end
        endcase
        answer = make_flit(CLASS_SRSP, s, BRIDGE, int'(snoop.tag), opcode, data);
        answer_queue[s].push_back(answer);
        answered[s]++;
        snoops[s].delete(index);
      end
    endfunction

    // Write back and evict every held region
    function void progress_evict_all(int s);
      region_t region;
      if (!evict_all[s] || send_queue[s].size() >= 2) begin
        return;
      end
      if (held[s].first(region)) begin
        do begin
          if (region_free(s, region)) begin
            if (held[s][region].dirty) begin
              void'(issue_request(s, OP_WRITE, held[s][region].line, held[s][region].data, 1'b0));
            end else begin
              held[s].delete(region);
              void'(issue_request(s, OP_EVICT, region_base(region), random_data(), 1'b0));
            end
            return;
          end
        end while (held[s].next(region));
      end
    endfunction

    function logic [255:0] peer_data(int s);
      if (alternating_data) begin
        return peer_count[s][0] ? {8{32'hAAAA_AAAA}} : {8{32'h5555_5555}};
      end
      return random_data();
    endfunction

    function int choose_peer(int s);
      int destination;
      if (peer_destination[s][0] >= 0) begin
        destination = peer_destination[s][peer_count[s] % 2];
        if (destination < 0) begin
          destination = peer_destination[s][0];
        end
        return destination;
      end
      destination = int'($urandom_range(STOPS - 2));
      if (destination >= s) begin
        destination++;
      end
      return destination;
    endfunction

    // Send an RSP to another tile
    function void send_peer(int s, int destination);
      flit_t flit;
      int    tag;
      tag = alternating_data ? peer_count[s] % 64 : int'($urandom_range(63));
      flit = make_flit(CLASS_RSP, s, destination, tag, OP_DATA, peer_data(s));
      peer_count[s]++;
      send_queue[s].push_back(flit);
    endfunction

    function logic [51:0] random_line(region_t region);
      return {region, 5'($urandom_range(31)), 5'd0};
    endfunction

    // Make up new requests from the region pool
    function void generate_traffic(int s);
      int total;
      int pick;
      int kind;
      region_t region;
      region_t candidates [$];
      if (send_queue[s].size() >= queue_target[s] || int'($urandom_range(99)) >= rate[s]) begin
        return;
      end
      total = 0;
      for (int k = 0; k < 5; k++) begin
        total += weight[s][k];
      end
      if (total == 0) begin
        return;
      end
      pick = int'($urandom_range(total - 1));
      kind = 0;
      while (pick >= weight[s][kind]) begin
        pick -= weight[s][kind];
        kind++;
      end
      if (kind != KIND_PEER && outstanding[s].num() >= max_outstanding[s]) begin
        return;
      end

      case (kind)
        KIND_READ: begin
          if (pool.size() == 0) begin
            return;
          end
          region = pool[$urandom_range(pool.size() - 1)];
          if (region_free(s, region)) begin
            void'(issue_request(s, OP_READ, random_line(region), random_data(), 1'b0));
          end
        end
        KIND_READ_NC: begin
          if (pool.size() != 0 && $urandom_range(1) == 0) begin
            region = pool[$urandom_range(pool.size() - 1)];
          end else begin
            region = make_region({2'b11, 32'($urandom())}, 8'($urandom()));
          end
          if (region_free(s, region)) begin
            void'(issue_request(s, OP_READ_NC, random_line(region), random_data(), 1'b0));
          end
        end
        KIND_WRITE: begin
          if (held[s].first(region)) begin
            do begin
              if (held[s][region].dirty && region_free(s, region)) begin
                candidates.push_back(region);
              end
            end while (held[s].next(region));
          end
          if (candidates.size() != 0) begin
            region = candidates[$urandom_range(candidates.size() - 1)];
            void'(issue_request(s, OP_WRITE, held[s][region].line, held[s][region].data, 1'b0));
          end else begin
            region = make_region({2'b11, 32'($urandom())}, 8'($urandom()));
            void'(issue_request(s, OP_WRITE, random_line(region), random_data(), 1'b0));
          end
        end
        KIND_EVICT: begin
          if (held[s].first(region)) begin
            do begin
              if (!held[s][region].dirty && region_free(s, region)) begin
                candidates.push_back(region);
              end
            end while (held[s].next(region));
          end
          if (candidates.size() != 0) begin
            region = candidates[$urandom_range(candidates.size() - 1)];
            held[s].delete(region);
            void'(issue_request(s, OP_EVICT, random_line(region), random_data(), 1'b0));
          end
        end
        default: begin
          send_peer(s, choose_peer(s));
        end
      endcase
    endfunction

    // Requests from the test sequence
    function bit request(int s, int opcode, logic [51:0] address);
      if (opcode == OP_EVICT) begin
        held[s].delete(region_of(address));
      end
      return issue_request(s, opcode, address, random_data(), 1'b0);
    endfunction

    function bit write_back(int s, region_t region);
      if (!held_dirty(s, region)) begin
        return 1'b0;
      end
      return issue_request(s, OP_WRITE, held[s][region].line, held[s][region].data, 1'b0);
    endfunction

    function void peer(int s, int destination);
      send_peer(s, destination);
    endfunction

    // Send a peer flit with a chosen tag
    function void peer_tagged(int s, int destination, int tag);
      send_queue[s].push_back(make_flit(CLASS_RSP, s, destination, tag, OP_DATA, peer_data(s)));
      peer_count[s]++;
    endfunction

    // Send an SRSP that answers no snoop
    function void stray_answer(int s);
      answer_queue[s].push_back(make_flit(CLASS_SRSP, s, BRIDGE, 5, OP_CLEAN, random_data()));
    endfunction

    function longint total_writebacks();
      longint total;
      total = 0;
      for (int s = 0; s < STOPS; s++) begin
        total += writebacks[s];
      end
      return total;
    endfunction

    function bit held_dirty(int s, region_t region);
      if (!held[s].exists(region)) begin
        return 1'b0;
      end
      return held[s][region].dirty;
    endfunction

    function bit holds(int s, region_t region);
      return held[s].exists(region);
    endfunction


    function void make_dirty(int s, region_t region);
      if (held[s].exists(region)) begin
        held[s][region].dirty = 1'b1;
        held[s][region].line = random_line(region);
        held[s][region].data = random_data();
      end
    endfunction

    function bit request_done(int s, region_t region);
      return !busy[s].exists(region) && !retry_regions[s].exists(region);
    endfunction

    function int holdings(int s);
      return held[s].num();
    endfunction


    function bit idle(int s);
      return outstanding[s].num() == 0 && snoops[s].size() == 0 && retries[s].size() == 0 &&
             answer_queue[s].size() == 0 && send_queue[s].size() == 0 && credit_due[s].size() == 0 &&
             !next_valid[s];
    endfunction

    function bit all_idle();
      for (int s = 0; s < STOPS; s++) begin
        if (!idle(s)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Forget the retried REQs that wait to be sent again
    function void drop_retries();
      for (int s = 0; s < STOPS; s++) begin
        retries[s].delete();
        retry_regions[s].delete();
      end
    endfunction

    function void stop_all();
      for (int s = 0; s < STOPS; s++) begin
        generate_on[s] = 1'b0;
      end
    endfunction

    function void report(int s);
      int tag;
      $display("  agent %0d: credits %0d queued %0d+%0d outstanding %0d snoops %0d retries %0d held %0d",
               s, credits[s], answer_queue[s].size(), send_queue[s].size(), outstanding[s].num(),
               snoops[s].size(), retries[s].size(), held[s].num());
      if (outstanding[s].first(tag)) begin
        do begin
          $display("    outstanding tag %0d: %s", tag, describe(outstanding[s][tag].flit));
        end while (outstanding[s].next(tag));
      end
      for (int i = 0; i < snoops[s].size(); i++) begin
        $display("    snoop tag %0d op %0d region %011h", snoops[s][i].tag, snoops[s][i].opcode,
                 snoops[s][i].region);
      end
    endfunction

    // Fill the ignored receive port with noise while the fabric may not accept it
    function void drive_noise(int s);
      next_valid[s] = noise_in_reset && $urandom_range(1) == 1;
      next_flit[s] = {32'($urandom()), random_data()};
    endfunction

    // Drive noise in reset only from the first edge at which the stop's own
    // reset has started, because the stop still takes transfers before it
    function void drive_reset_noise(int s);
      drive_noise(s);
      if (edge_count + 1 < reset_edge + s + 3) begin
        next_valid[s] = 1'b0;
      end
    endfunction

    // Take the next flit to send, answers first. A wide element popped inside
    // nested branches reads as zero in Verilator 5.046, so it is taken here.
    function flit_t next_to_send(int s);
      flit_t outgoing;
      if (answer_queue[s].size() != 0) begin
        outgoing = answer_queue[s][0];
        answer_queue[s].delete(0);
      end else begin
        outgoing = send_queue[s][0];
        send_queue[s].delete(0);
      end
      return outgoing;
    endfunction

    // Hold every agent in reset
    function void hold_in_reset();
      was_in_reset = 1'b1;
      for (int s = 0; s < STOPS; s++) begin
        clear_stop(s);
        drive_reset_noise(s);
      end
    endfunction

    function void leave_reset();
      if (was_in_reset) begin
        reset_rise_cycle = cycle;
        was_in_reset = 1'b0;
      end
    endfunction

    function void step(int s, logic credit_in, logic valid_in, flit_t flit_in);

      // take credits and flits
      if (credit_in === 1'b1) begin
        credits[s]++;
        if (first_credit[s] < 0) begin
          first_credit[s] = cycle;
        end
      end
      if (valid_in === 1'b1) begin
        flit_t  flit;
        longint due;
        flit = flit_in;
        received[s]++;
        received_from[s][flit_source(flit) % 9]++;
        due = cycle + random_between(credit_delay_min[s], credit_delay_max[s]);
        if (due <= last_credit_due[s]) begin
          due = last_credit_due[s] + 1;
        end
        credit_due[s].push_back(due);
        last_credit_due[s] = due;
        case (flit_class(flit))
          CLASS_RSP: begin
            int tag;
            tag = flit_tag(flit);
            if (outstanding[s].exists(tag) && flit_source(flit) == BRIDGE) begin
              if (flit_opcode(flit) == OP_RETRY) begin
                retry_request(s, tag);
              end else begin
                complete_request(s, tag);
              end
            end
          end
          CLASS_SNP: begin
            snoop_t snoop;
            snoop.tag = flit[272:267];
            snoop.opcode = flit[266:263];
            snoop.address = flit_address(flit);
            snoop.region = region_of(snoop.address);
            snoop.ready = 64'(cycle + random_between(answer_delay_min, answer_delay_max));
            snoops[s].push_back(snoop);
          end
          default: begin
          end
        endcase
      end

      // answer, retry and make up requests
      progress_snoops(s);
      progress_retries(s);
      progress_evict_all(s);
      if (generate_on[s]) begin
        generate_traffic(s);
      end

      // send while holding a credit, answers first
      next_valid[s] = 1'b0;
      if (cycle - reset_rise_cycle < 200) begin
        drive_noise(s);
      end else if (credits[s] > 0 && (answer_queue[s].size() != 0 || send_queue[s].size() != 0)) begin
        flit_t outgoing;
        outgoing = next_to_send(s);
        outgoing[284:281] = 4'($urandom());
        next_valid[s] = 1'b1;
        next_flit[s] = with_noise(outgoing, $urandom());
        credits[s]--;
        sent[s]++;
        if (first_send[s] < 0) begin
          first_send[s] = cycle + 1;
        end
      end

      // return one credit per cycle as scheduled
      next_credit[s] = 1'b0;
      if (credit_due[s].size() != 0 && credit_due[s][0] <= cycle + 1) begin
        next_credit[s] = 1'b1;
        credit_due[s].delete(0);
      end
    endfunction

  endclass

  cluster_model model;

  initial begin
    model = new();
    for (int s = 0; s < STOPS; s++) begin
      rx_valid[s] = 1'b0;
      rx_flit[s] = '0;
      tx_credit[s] = 1'b0;
    end
  end

  // Note the first rising edge that samples rst_n low
  bit edge_in_reset = 1'b1;
  always @(posedge clk) begin
    model.edge_count++;
    if (rst_n !== 1'b1 && !edge_in_reset) begin
      model.reset_edge = model.edge_count;
    end
    edge_in_reset = rst_n !== 1'b1;
  end

  // Run every agent once per cycle, on the falling edge, in reset from the
  // edge that samples rst_n low. In reset an agent drives its ports at once,
  // so nothing it queued before reaches the stop.
  always @(negedge clk) begin
    model.cycle++;
    if (edge_in_reset) begin
      model.hold_in_reset();
    end
    for (int s = 0; s < STOPS; s++) begin
      rx_valid[s] <= model.next_valid[s];
      rx_flit[s] <= model.next_flit[s];
      tx_credit[s] <= model.next_credit[s];
    end
    if (!edge_in_reset) begin
      model.leave_reset();
      for (int s = 0; s < STOPS; s++) begin
        model.step(s, rx_credit[s], tx_valid[s], tx_flit[s]);
      end
    end
  end

endmodule
