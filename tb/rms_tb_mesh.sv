// Die-to-die mesh adapter model

module rms_tb_mesh
  import rms_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       rx_valid,
  output flit_t      rx_flit,
  input  logic [1:0] rx_credit,
  input  logic       tx_valid,
  input  flit_t      tx_flit,
  output logic [1:0] tx_credit
);

  class adapter_model;

    typedef struct packed {
      flit_t       flit;
      logic [63:0] ready;
    } timed_t;

    // Knobs set by the test sequence
    int      answer_delay_min;
    int      answer_delay_max;
    int      credit_delay_min [2];
    int      credit_delay_max [2];
    bit      snoop_on;
    int      snoop_rate;
    int      invalidate_percent;
    int      miss_percent;
    bit      workload_snoops;
    bit      unsolicited_on;
    int      unsolicited_destination;
    int      rsp_percent;
    int      dropped_percent;
    bit      noise_in_reset;
    bit      hold_on;
    bit      hold_writes;
    bit      hold_region [region_t];
    bit      round_robin;
    bit      repeat_region;
    int      snoop_limit;
    region_t snoop_pool [$];
    int      uncredited_kind;
    int      pair_destination;
    int      pair_gap;

    // Adapter state
    longint  cycle;
    longint  reset_rise_cycle;
    bit      was_in_reset;
    int      snoop_credits;
    int      rsp_credits;
    timed_t  rsp_queue [$];
    timed_t  held_rsps [$];
    flit_t   snoop_queue [$];
    region_t snoop_tag_region [int];
    int      snoop_busy [region_t];
    longint  credit_due [2][$];
    longint  last_credit_due [2];
    logic    next_valid;
    flit_t   next_flit;
    logic [1:0] next_credit;
    int      next_snoop_tag;
    int      round_robin_index;
    int      unsolicited_count;
    longint  workload_count;

    // Statistics read by the test sequence
    longint  snoops_sent;
    longint  not_present_count;
    longint  complete_count;
    longint  dirty_count;
    longint  rsp_sent;
    longint  req_received;
    longint  last_answer_cycle;
    longint  first_send_cycle;
    longint  first_rsp_credit_cycle;
    longint  first_rsp_send_cycle;
    longint  pulses [2];
    longint  credited_sent [2];
    longint  uncredited_sent [2];
    longint  uncredited_on_pulse [2];
    longint  unmatched_answers;
    int      uncredited_last;

    function new();
      cycle = 0;
      reset_rise_cycle = 0;
      was_in_reset = 1'b1;
      answer_delay_min = 2;
      answer_delay_max = 20;
      credit_delay_min[0] = 1;
      credit_delay_max[0] = 2;

      // Return SRSP credits in the next cycle. Mesh rule 1 allows no later
      // one, and a partner with registered ports has no earlier one.
      credit_delay_min[1] = 1;
      credit_delay_max[1] = 1;
      snoop_on = 1'b0;
      snoop_rate = 0;
      invalidate_percent = 50;
      miss_percent = 20;
      workload_snoops = 1'b0;
      unsolicited_on = 1'b0;
      unsolicited_destination = 0;
      rsp_percent = 50;
      dropped_percent = 0;
      noise_in_reset = 1'b0;
      hold_on = 1'b0;
      hold_writes = 1'b0;
      round_robin = 1'b0;
      round_robin_index = 0;
      repeat_region = 1'b0;
      snoop_limit = -1;
      first_send_cycle = -1;
      snoops_sent = 0;
      not_present_count = 0;
      complete_count = 0;
      dirty_count = 0;
      rsp_sent = 0;
      req_received = 0;
      last_answer_cycle = 0;
      workload_count = 0;
      uncredited_kind = -1;
      pair_destination = -1;
      pair_gap = 0;
      uncredited_last = -1;
      unmatched_answers = 0;
      for (int k = 0; k < 2; k++) begin
        pulses[k] = 0;
        credited_sent[k] = 0;
        uncredited_sent[k] = 0;
        uncredited_on_pulse[k] = 0;
      end
      clear();
    endfunction

    // Clear the adapter as its reset does
    function void clear();
      snoop_credits = 0;
      rsp_credits = 0;
      rsp_queue.delete();
      held_rsps.delete();
      snoop_queue.delete();
      snoop_tag_region.delete();
      snoop_busy.delete();
      for (int k = 0; k < 2; k++) begin
        credit_due[k].delete();
        last_credit_due[k] = 0;
      end
      next_valid = 1'b0;
      next_flit = '0;
      next_credit = '0;
      next_snoop_tag = 0;
      unsolicited_count = 0;
      first_send_cycle = -1;
      first_rsp_credit_cycle = -1;
      first_rsp_send_cycle = -1;
    endfunction

    function int random_between(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'($urandom_range(high - low));
    endfunction

    function void schedule_credit(int kind);
      longint due;
      due = cycle + random_between(credit_delay_min[kind], credit_delay_max[kind]);
      if (due <= last_credit_due[kind]) begin
        due = last_credit_due[kind] + 1;
      end
      credit_due[kind].push_back(due);
      last_credit_due[kind] = due;
    endfunction

    function int free_snoop_tag();
      for (int k = 0; k < 64; k++) begin
        int tag;
        tag = (next_snoop_tag + k) % 64;
        if (!snoop_tag_region.exists(tag) && !(uncredited_kind == 0 && tag == UNCREDITED_TAG)) begin
          next_snoop_tag = (tag + 1) % 64;
          return tag;
        end
      end
      return -1;
    endfunction

    // Queue a cross-die snoop, one at a time per region unless repeats are allowed
    function bit snoop(int opcode, logic [51:0] address);
      int      tag;
      region_t region;
      logic [255:0] data;
      region = region_of(address);
      if (snoop_busy.exists(region) && !repeat_region) begin
        return 1'b0;
      end
      tag = free_snoop_tag();
      if (tag < 0) begin
        return 1'b0;
      end
      snoop_tag_region[tag] = region;
      snoop_busy[region] = snoop_busy.exists(region) ? snoop_busy[region] + 1 : 1;
      data = random_data();
      data[51:0] = address;
      snoop_queue.push_back(make_flit(CLASS_SNP, BRIDGE, 0, tag, opcode, data));
      return 1'b1;
    endfunction

    // Queue an RSP that answers no request, with a tag that agents leave alone
    function void push_rsp(int destination);
      timed_t entry;
      entry.flit = make_flit(CLASS_RSP, BRIDGE, destination, 48 + unsolicited_count % 16, OP_DATA, random_data());
      entry.ready = 64'(cycle);
      rsp_queue.push_back(entry);
      unsolicited_count++;
    endfunction

    // Queue an RSP, and a second one to leave the given number of cycles after it
    function void push_rsp_pair(int first_destination, int second_destination, int gap);
      push_rsp(first_destination);
      pair_destination = second_destination;
      pair_gap = gap;
    endfunction

    function bit snoop_outstanding(region_t region);
      return snoop_busy.exists(region);
    endfunction

    // Answer a REQ with DATA or DONE
    function void answer(flit_t request);
      timed_t entry;
      int     opcode;
      opcode = (flit_opcode(request) == OP_WRITE || flit_opcode(request) == OP_EVICT) ? OP_DONE : OP_DATA;
      entry.flit = make_flit(CLASS_RSP, BRIDGE, flit_source(request), flit_tag(request), opcode, random_data());
      entry.ready = 64'(cycle + random_between(answer_delay_min, answer_delay_max));
      if (hold_on && hold_region.exists(region_of(flit_address(request))) &&
          (flit_opcode(request) != OP_WRITE || hold_writes)) begin
        held_rsps.push_back(entry);
      end else begin
        rsp_queue.push_back(entry);
      end
    endfunction

    // Let held answers go
    function void release_holds();
      hold_on = 1'b0;
      hold_region.delete();
      while (held_rsps.size() != 0) begin
        timed_t entry;
        entry = held_rsps[0];
        held_rsps.delete(0);
        entry.ready = 64'(cycle + random_between(1, 8));
        rsp_queue.push_back(entry);
      end
    endfunction

    // Let the oldest held answer go
    function void release_one();
      timed_t entry;
      if (held_rsps.size() != 0) begin
        entry = held_rsps[0];
        held_rsps.delete(0);
        entry.ready = 64'(cycle + 1);
        rsp_queue.push_back(entry);
      end
    endfunction

    function int held_count();
      return held_rsps.size();
    endfunction

    // Make up cross-die snoops
    function void generate_snoops();
      region_t     region;
      logic [51:0] address;
      int          opcode;
      if (!snoop_on || snoop_limit == 0 || snoop_queue.size() >= 2 || int'($urandom_range(99)) >= snoop_rate) begin
        return;
      end
      if (workload_snoops) begin

        // misses on alternating address patterns, a new region each time
        address = workload_count[0] ? 52'hA_AAAA_AAAA_AAAA : 52'h5_5555_5555_5555;
        address[14:10] = 5'(workload_count >> 1);
        if (snoop(OP_SNOOP_SHARED, address)) begin
          workload_count++;
        end
        return;
      end
      if (snoop_pool.size() == 0) begin
        return;
      end

      // a fixed order keeps one snoop per cycle going without waiting on a busy region
      if (round_robin) begin
        region = snoop_pool[round_robin_index % snoop_pool.size()];
        if (snoop(OP_SNOOP_SHARED, {region, 5'(round_robin_index), 5'd0})) begin
          round_robin_index++;
          if (snoop_limit > 0) begin
            snoop_limit--;
          end
        end
        return;
      end
      region = snoop_pool[$urandom_range(snoop_pool.size() - 1)];
      if (int'($urandom_range(99)) < miss_percent) begin
        region[41:40] = 2'b10;
      end
      address = {region, 5'($urandom_range(31)), 5'd0};
      opcode = int'($urandom_range(99)) < invalidate_percent ? OP_SNOOP_INVALIDATE : OP_SNOOP_SHARED;
      void'(snoop(opcode, address));
    endfunction

    function bit idle();
      return rsp_queue.size() == 0 && held_rsps.size() == 0 && snoop_queue.size() == 0 &&
             snoop_tag_region.num() == 0 && credit_due[0].size() == 0 && credit_due[1].size() == 0 &&
             !next_valid;
    endfunction

    function void report();
      int tag;
      $display("  mesh: credits snp %0d rsp %0d queued rsp %0d held %0d snp %0d outstanding snoops %0d",
               snoop_credits, rsp_credits, rsp_queue.size(), held_rsps.size(), snoop_queue.size(),
               snoop_tag_region.num());
      if (snoop_tag_region.first(tag)) begin
        do begin
          $display("    snoop tag %0d region %011h", tag, snoop_tag_region[tag]);
        end while (snoop_tag_region.next(tag));
      end
    endfunction

    // Hold the adapter in reset
    function void hold_in_reset();
      was_in_reset = 1'b1;
      clear();
      next_valid = noise_in_reset && $urandom_range(1) == 1;
      next_flit = {32'($urandom()), random_data()};
    endfunction

    function void leave_reset();
      if (was_in_reset) begin
        reset_rise_cycle = cycle;
        was_in_reset = 1'b0;
      end
    endfunction

    function void step(logic [1:0] credit_in, logic valid_in, flit_t flit_in);
      int  ready_index;
      bit  send_snoop;
      bit  send_rsp;

      // take credits and flits
      if (uncredited_last >= 0 && credit_in[uncredited_last] === 1'b1) begin
        uncredited_on_pulse[uncredited_last]++;
      end
      uncredited_last = -1;
      for (int k = 0; k < 2; k++) begin
        pulses[k] += credit_in[k] === 1'b1;
      end
      if (credit_in[0] === 1'b1) begin
        snoop_credits++;
      end
      if (credit_in[1] === 1'b1) begin
        rsp_credits++;
        if (first_rsp_credit_cycle < 0) begin
          first_rsp_credit_cycle = cycle;
        end
      end
      if (valid_in === 1'b1) begin
        case (flit_class(flit_in))
          CLASS_REQ: begin
            schedule_credit(0);
            req_received++;
            answer(flit_in);
          end
          CLASS_SRSP: begin
            int tag;
            schedule_credit(1);
            tag = flit_tag(flit_in);
            if (flit_opcode(flit_in) == OP_DIRTY) begin
              dirty_count++;
            end
            if (!snoop_tag_region.exists(tag)) begin
              unmatched_answers++;
            end
            if ((flit_opcode(flit_in) == OP_NOT_PRESENT || flit_opcode(flit_in) == OP_COMPLETE) &&
                snoop_tag_region.exists(tag)) begin
              snoop_busy[snoop_tag_region[tag]]--;
              if (snoop_busy[snoop_tag_region[tag]] == 0) begin
                snoop_busy.delete(snoop_tag_region[tag]);
              end
              snoop_tag_region.delete(tag);
              last_answer_cycle = cycle;
              if (flit_opcode(flit_in) == OP_NOT_PRESENT) begin
                not_present_count++;
              end else begin
                complete_count++;
              end
            end
          end
          default: begin
            schedule_credit(0);
          end
        endcase
      end

      // make up snoops and responses
      generate_snoops();
      if (unsolicited_on && rsp_queue.size() < 4) begin
        timed_t entry;
        int     destination;
        destination = unsolicited_destination < 0 ? unsolicited_count % STOPS : unsolicited_destination;
        if (dropped_percent > 0 && int'($urandom_range(99)) < dropped_percent) begin
          destination = STOPS + int'($urandom_range(STOPS - 1));
        end
        entry.flit = make_flit(CLASS_RSP, BRIDGE, destination, 48 + unsolicited_count % 16, OP_DATA, random_data());
        entry.ready = 64'(cycle);
        rsp_queue.push_back(entry);
        unsolicited_count++;
      end

      // pick one flit for the next cycle
      ready_index = -1;
      for (int i = 0; i < rsp_queue.size(); i++) begin
        if (rsp_queue[i].ready <= 64'(cycle)) begin
          ready_index = i;
          break;
        end
      end
      send_snoop = snoop_credits > 0 && snoop_queue.size() != 0 && cycle - reset_rise_cycle >= 200;
      send_rsp = rsp_credits > 0 && ready_index >= 0 && cycle - reset_rise_cycle >= 200;
      if (send_snoop && send_rsp) begin
        if (int'($urandom_range(99)) < rsp_percent) begin
          send_snoop = 1'b0;
        end else begin
          send_rsp = 1'b0;
        end
      end
      next_valid = 1'b0;
      if (cycle - reset_rise_cycle < 200) begin
        next_valid = noise_in_reset && $urandom_range(1) == 1;
        next_flit = {32'($urandom()), random_data()};
      end else if (send_snoop) begin
        next_valid = 1'b1;
        next_flit = with_noise(snoop_queue[0], $urandom());
        snoop_queue.delete(0);
        snoop_credits--;
        credited_sent[0]++;
        snoops_sent++;
        if (first_send_cycle < 0) begin
          first_send_cycle = cycle + 1;
        end
      end else if (send_rsp) begin
        next_valid = 1'b1;
        next_flit = with_noise(rsp_queue[ready_index].flit, $urandom());
        rsp_queue.delete(ready_index);
        rsp_credits--;
        credited_sent[1]++;
        rsp_sent++;
        if (pair_destination >= 0) begin
          push_rsp(pair_destination);
          rsp_queue[rsp_queue.size() - 1].ready = 64'(cycle + pair_gap);
          pair_destination = -1;
        end
        if (first_rsp_send_cycle < 0) begin
          first_rsp_send_cycle = cycle + 1;
        end
      end

      // return one credit per class per cycle as scheduled
      for (int k = 0; k < 2; k++) begin
        next_credit[k] = 1'b0;
        if (credit_due[k].size() != 0 && credit_due[k][0] <= cycle + 1) begin
          next_credit[k] = 1'b1;
          credit_due[k].delete(0);
        end
      end
    endfunction

    // Decide, with this cycle's pulses counted, whether the flit of the kind
    // under test goes now without a credit. It goes only when the port is
    // free in this cycle, no credit of its kind is held and none is being
    // spent on the next cycle's flit, so that the fabric may not take it.
    function bit uncredited_now(logic driving);
      bit next_of_kind;
      if (uncredited_kind < 0 || driving) begin
        return 1'b0;
      end
      next_of_kind = next_valid && (flit_class(next_flit) == CLASS_SNP) == (uncredited_kind == 0);
      if ((uncredited_kind == 0 ? snoop_credits : rsp_credits) != 0 || next_of_kind) begin
        return 1'b0;
      end
      uncredited_sent[uncredited_kind]++;
      uncredited_last = uncredited_kind;
      return 1'b1;
    endfunction

    // A SNP of a region that nothing caches, or an RSP to tile 3 with a tag
    // that no agent uses
    function flit_t uncredited_flit();
      if (uncredited_kind == 0) begin
        return with_noise(make_flit(CLASS_SNP, BRIDGE, 0, UNCREDITED_TAG, OP_SNOOP_SHARED,
                                    {UNCREDITED_DATA[255:52], 2'b01, 40'h0_5A5A_C3C3, 10'd0}), $urandom());
      end
      return with_noise(make_flit(CLASS_RSP, BRIDGE, 3, UNCREDITED_TAG, OP_DATA, UNCREDITED_DATA), $urandom());
    endfunction

  endclass

  adapter_model model;

  initial begin
    model = new();
    rx_valid = 1'b0;
    rx_flit = '0;
    tx_credit = '0;
  end

  // Run the adapter once per cycle, on the falling edge. A flit without a
  // credit is decided after the step and driven at once, in place of an idle
  // cycle.
  always @(negedge clk) begin
    logic driving;
    driving = model.next_valid;
    rx_valid <= model.next_valid;
    rx_flit <= model.next_flit;
    tx_credit <= model.next_credit;
    model.cycle++;
    if (!rst_n) begin
      model.hold_in_reset();
    end else begin
      model.leave_reset();
      model.step(rx_credit, tx_valid, tx_flit);
      if (model.uncredited_now(driving)) begin
        rx_valid <= 1'b1;
        rx_flit <= model.uncredited_flit();
      end
    end
  end

  // Mesh rule 1 on the port
  bit      late_srsp_allowed;
  int      srsp_owed;
  longint  late_srsp_edges;
  longint  srsp_count;
  int      rule_errors;

  initial begin
    late_srsp_allowed = 1'b0;
    srsp_owed = 0;
    late_srsp_edges = 0;
    srsp_count = 0;
    rule_errors = 0;
  end

  // Check on the rising edge, where the bridge samples the credits. A phase
  // that breaks the rule on purpose sets late_srsp_allowed, and its late
  // edges are then only counted.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      srsp_owed = 0;
    end else begin
      if (tx_credit[1] === 1'b1 && srsp_owed > 0) begin
        srsp_owed--;
      end
      if (srsp_owed > 0) begin
        late_srsp_edges++;
        if (!late_srsp_allowed) begin
          rule_errors++;
          if (rule_errors <= 5) begin
            $display("BENCH FAIL t=%0t: mesh rule 1: SRSP credit not back in the cycle after its delivery, %0d owed",
                     $realtime, srsp_owed);
          end
        end
      end
      if (tx_valid === 1'b1 && flit_class(tx_flit) == CLASS_SRSP) begin
        srsp_owed++;
        srsp_count++;
      end
    end
  end

endmodule
