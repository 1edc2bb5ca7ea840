// Fabric and directory reference model

module rms_ref_model
  import rms_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       agent_rx_valid [STOPS],
  input  flit_t      agent_rx_flit [STOPS],
  input  logic       agent_rx_credit [STOPS],
  input  logic       agent_tx_valid [STOPS],
  input  flit_t      agent_tx_flit [STOPS],
  input  logic       agent_tx_credit [STOPS],
  input  logic       mesh_rx_valid,
  input  flit_t      mesh_rx_flit,
  input  logic [1:0] mesh_rx_credit,
  input  logic       mesh_tx_valid,
  input  flit_t      mesh_tx_flit,
  input  logic [1:0] mesh_tx_credit
);

  class scoreboard;

    // Presence of one region at every stop, as far as the ports tell. A bit of
    // the pending vectors marks a change that the directory may or may not have
    // made yet, so a lookup may see either value.
    typedef struct packed {
      logic [7:0] present;
      logic [7:0] read_pending;
      logic [7:0] evict_pending;
      logic [7:0] clear_pending;
    } presence_t;

    typedef struct packed {
      flit_t       flit;
      logic [63:0] sent;
    } request_t;

    // Cross-die snoop from the mesh, by mesh tag
    typedef struct packed {
      region_t     region;
      logic [51:0] address;
      logic [3:0]  opcode;
      logic        window_open;
      logic [7:0]  must;
      logic [7:0]  may;
      logic [7:0]  delivered;
      logic [7:0]  answered;
      logic        filter;
      logic [15:0] dirty_expected;
      logic [63:0] received;
      logic [5:0]  ring_tag;
      logic        overtaken;
      logic [5:0]  overtaken_by;
    } mesh_snoop_t;

    // BACK_INVALIDATE of one region
    typedef struct packed {
      logic [7:0] delivered;
      logic [7:0] answered;
    } back_t;

    // Owner of a SNP that a stop holds, by ring tag
    typedef struct packed {
      logic        back;
      logic [5:0]  mesh_tag;
      region_t     region;
    } owner_t;

    // Controls set by the test sequence
    bit  trace;
    bit  filter_enable;
    bit  relaxed_set [256];
    bit  reserve_check_on;
    int  reserve_count;
    int  reserve_allowance;
    bit [8:0] reserve_sources;
    int  stray_expected [STOPS];
    bit  uncredited_allowed;

    // Results read by the test sequence
    int     errors;
    longint cycle;
    longint lookups;
    longint hits;
    longint retries;
    longint back_invalidations;
    longint dirty_forwards;
    longint delivered_count;
    int     last_latency;
    int     latency_to [STOPS];
    longint last_snoop_cycle [STOPS];
    int     order_watch [STOPS];
    flit_t  order_queue [STOPS][$];
    int     last_mesh_latency;
    int     reserve_worst;
    int     reserve_worst_stop;
    int     agent_credits [STOPS];
    int     agent_tx_open [STOPS];
    int     retry_latency_worst [STOPS];
    bit     source_log_on;
    int     source_log [STOPS][$];
    longint arrival_cycle [STOPS][$];
    flit_t  arrival_flit [STOPS][$];
    int     mesh_rx_credits [2];
    int     mesh_tx_open [2];

    // Model state
    int        expect_agent [STOPS][flit_t];
    longint    sent_at [flit_t];
    int        expect_mesh [flit_t];
    request_t  pending [STOPS][int];
    presence_t presence [region_t];
    mesh_snoop_t    mesh_snoops [int];
    int        snoop_order [region_t][$];
    back_t     back [region_t];
    owner_t    owner [STOPS][int];
    longint    queued_sends [9][$];
    int        initial_grants [9];
    longint    leave_count [9];
    longint    leave_cycle [9];
    longint    last_leave [9];

    // Reset tracking
    bit     seen_reset;
    longint reset_low_cycle;
    longint reset_rise_cycle;
    bit     in_reset;

    // Rising edges, with the first that samples rst_n low and the first that
    // samples it high again
    longint edge_count;
    longint reset_edge;
    longint release_edge;
    bit     edge_in_reset;

    function new();
      trace = $test$plusargs("trace");
      filter_enable = 1'b1;
      reserve_check_on = 1'b0;
      reserve_count = 32;
      reserve_allowance = 3;
      reserve_sources = '0;
      uncredited_allowed = 1'b0;
      source_log_on = 1'b0;
      errors = 0;
      cycle = 0;
      seen_reset = 1'b0;
      in_reset = 1'b0;
      reset_low_cycle = 0;
      reset_rise_cycle = 0;
      edge_count = 0;
      reset_edge = 0;
      release_edge = 0;
      edge_in_reset = 1'b0;
      lookups = 0;
      hits = 0;
      retries = 0;
      back_invalidations = 0;
      dirty_forwards = 0;
      delivered_count = 0;
      reserve_worst = 0;
      reserve_worst_stop = -1;
      for (int s = 0; s < STOPS; s++) begin
        stray_expected[s] = 0;
        retry_latency_worst[s] = 0;
        last_snoop_cycle[s] = -1;
        order_watch[s] = -1;
      end
      clear_all();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL t=%0t cycle %0d: %s", $realtime, cycle, message);
      end
    endfunction

    // Forget everything, as a ring reset does
    function void clear_all();
      for (int s = 0; s < STOPS; s++) begin
        expect_agent[s].delete();
        pending[s].delete();
        sent_at.delete();
        owner[s].delete();
        agent_credits[s] = 0;
        agent_tx_open[s] = 0;
      end
      for (int k = 0; k < 2; k++) begin
        mesh_rx_credits[k] = 0;
        mesh_tx_open[k] = 0;
      end
      expect_mesh.delete();
      presence.delete();
      mesh_snoops.delete();
      snoop_order.delete();
      back.delete();
      for (int k = 0; k < 9; k++) begin
        queued_sends[k].delete();
        initial_grants[k] = 0;
        leave_count[k] = 0;
        leave_cycle[k] = -1;
        last_leave[k] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        relaxed_set[i] = 1'b0;
      end
    endfunction

    // Forget the directory, as BIST and its initialisation do
    function void clear_directory();
      presence.delete();
      for (int i = 0; i < 256; i++) begin
        relaxed_set[i] = 1'b0;
      end
    endfunction

    function presence_t presence_of(region_t region);
      if (presence.exists(region)) begin
        return presence[region];
      end
      return '0;
    endfunction

    function logic [7:0] may_be_present(region_t region);
      presence_t p;
      p = presence_of(region);
      return p.present | p.read_pending;
    endfunction

    function logic [7:0] may_be_absent(region_t region);
      presence_t p;
      p = presence_of(region);
      return ~p.present | p.evict_pending | p.clear_pending;
    endfunction

    // Widen the lookup window of every open snoop of a region by its present state
    function void touch(region_t region);
      if (!snoop_order.exists(region)) begin
        return;
      end
      for (int i = 0; i < snoop_order[region].size(); i++) begin
        int tag;
        tag = snoop_order[region][i];
        if (mesh_snoops[tag].window_open) begin
          mesh_snoops[tag].must = mesh_snoops[tag].must & ~may_be_absent(region);
          mesh_snoops[tag].may = mesh_snoops[tag].may | may_be_present(region);
        end
      end
    endfunction

    function void set_presence(region_t region, presence_t p);
      presence[region] = p;
      touch(region);
    endfunction

    function bit read_in_flight(logic [7:0] set, region_t except);
      for (int s = 0; s < STOPS; s++) begin
        int tag;
        if (pending[s].first(tag)) begin
          do begin
            flit_t flit;
            flit = pending[s][tag].flit;
            if (flit_opcode(flit) == OP_READ && set_of(region_of(flit_address(flit))) == set &&
                region_of(flit_address(flit)) != except) begin
              return 1'b1;
            end
          end while (pending[s].next(tag));
        end
      end
      return 1'b0;
    endfunction

    // Read the tables only where an entry exists, because Verilator's read of a missing key inserts one
    function int agent_count(int s, flit_t flit);
      if (!expect_agent[s].exists(flit)) begin
        return 0;
      end
      return expect_agent[s][flit];
    endfunction

    function int mesh_count(flit_t flit);
      if (!expect_mesh.exists(flit)) begin
        return 0;
      end
      return expect_mesh[flit];
    endfunction

    function bit back_settled(region_t region);
      if (!back.exists(region)) begin
        return 1'b0;
      end
      return back[region].answered == back[region].delivered;
    endfunction

    function bit back_delivered(region_t region, int s);
      if (!back.exists(region)) begin
        return 1'b0;
      end
      return back[region].delivered[s];
    endfunction

    function bit expected_at_agent(int s, flit_t flit);
      if (agent_count(s, flit) > 0) begin
        if (sent_at.exists(flit)) begin
          last_latency = int'(cycle - sent_at[flit]);
          latency_to[s] = last_latency;
          sent_at.delete(flit);
        end
        expect_agent[s][flit]--;
        if (expect_agent[s][flit] == 0) begin
          expect_agent[s].delete(flit);
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Flits of one lane from a watched stop, to a destination that never
    // refuses them, leave the inject queue oldest first and so arrive in order
    function void check_order(int d, flit_t flit);
      int source;
      source = flit_source(flit);
      if (source >= STOPS || order_watch[source] != d || order_queue[source].size() == 0) begin
        return;
      end
      if (flit != order_queue[source][0]) begin
        fail($sformatf("tile %0d to tile %0d out of order: %s arrived before %s", source, d, describe(flit),
                       describe(order_queue[source][0])));
        foreach (order_queue[source][i]) begin
          if (order_queue[source][i] == flit) begin
            order_queue[source].delete(i);
            break;
          end
        end
        return;
      end
      order_queue[source].delete(0);
    endfunction

    function void expect_at_agent(int s, flit_t flit);
      sent_at[flit] = cycle - 1;
      if (expect_agent[s].exists(flit)) begin
        expect_agent[s][flit]++;
      end else begin
        expect_agent[s][flit] = 1;
      end
    endfunction


    // Inputs from an agent
    function void agent_sent(int s, flit_t flit);
      flit_t delivered;
      int    tag;
      delivered = as_delivered(flit, s);
      tag = flit_tag(flit);
      case (flit_class(flit))
        CLASS_REQ: begin
          region_t   region;
          presence_t p;
          request_t  request;
          region = region_of(flit_address(flit));
          if (pending[s].exists(tag)) begin
            fail($sformatf("agent %0d reused REQ tag %0d while outstanding", s, tag));
          end
          request.flit = delivered;
          if (flit_opcode(flit) == OP_READ || flit_opcode(flit) == OP_EVICT) begin
            request.flit[255:52] = '0;
          end
          request.sent = 64'(cycle - 1);
          pending[s][tag] = request;
          if (filter_enable) begin
            p = presence_of(region);
            if (flit_opcode(flit) == OP_READ) begin
              p.read_pending[s] = 1'b1;
            end
            if (flit_opcode(flit) == OP_EVICT) begin
              p.evict_pending[s] = 1'b1;
            end
            set_presence(region, p);
          end
        end
        CLASS_RSP: begin
          expect_at_agent(flit_destination(flit), delivered);
          if (order_watch[s] == flit_destination(flit)) begin
            order_queue[s].push_back(delivered);
          end
        end
        CLASS_SRSP: begin
          agent_answered(s, flit);
        end
        default: begin
          fail($sformatf("agent %0d sent a SNP", s));
        end
      endcase
    endfunction

    // SRSP from an agent
    function void agent_answered(int s, flit_t flit);
      int        tag;
      owner_t    entry;
      presence_t p;
      tag = flit_tag(flit);
      if (!owner[s].exists(tag)) begin
        if (stray_expected[s] > 0) begin
          stray_expected[s]--;
        end else begin
          fail($sformatf("agent %0d answered ring tag %0d, which it holds no SNP for", s, tag));
        end
        return;
      end
      entry = owner[s][tag];
      owner[s].delete(tag);
      if (entry.back) begin
        int other;
        if (flit_opcode(flit) != OP_CLEAN) begin
          fail($sformatf("agent %0d answered BACK_INVALIDATE with opcode %0d", s, flit_opcode(flit)));
        end
        if (pending[s].first(other)) begin
          do begin
            if (region_of(flit_address(pending[s][other].flit)) == entry.region) begin
              fail($sformatf("agent %0d answered BACK_INVALIDATE of %011h with a REQ of it outstanding", s,
                             entry.region));
            end
          end while (pending[s].next(other));
        end
        if (back.exists(entry.region)) begin
          back[entry.region].answered[s] = 1'b1;
        end
        p = presence_of(entry.region);
        p.clear_pending[s] = 1'b1;
        set_presence(entry.region, p);
        return;
      end
      if (!mesh_snoops.exists(int'(entry.mesh_tag))) begin
        fail($sformatf("agent %0d answered a snoop of mesh tag %0d that has ended", s, entry.mesh_tag));
        return;
      end
      mesh_snoops[int'(entry.mesh_tag)].answered[s] = 1'b1;
      if (flit_opcode(flit) == OP_DIRTY) begin
        flit_t key;
        key = make_flit(CLASS_SRSP, s, BRIDGE, int'(entry.mesh_tag), OP_DIRTY, flit[255:0]);
        if (expect_mesh.exists(key)) begin
          expect_mesh[key]++;
        end else begin
          expect_mesh[key] = 1;
        end
        mesh_snoops[int'(entry.mesh_tag)].dirty_expected++;
      end
      if (int'(mesh_snoops[int'(entry.mesh_tag)].opcode) == OP_SNOOP_INVALIDATE) begin
        p = presence_of(entry.region);
        p.clear_pending[s] = 1'b1;
        set_presence(entry.region, p);
      end
    endfunction

    // Inputs from the mesh
    function void mesh_sent(flit_t flit);
      int tag;
      tag = flit_tag(flit);
      case (flit_class(flit))
        CLASS_RSP: begin
          if (flit_destination(flit) < STOPS) begin
            expect_at_agent(flit_destination(flit), as_delivered(flit, BRIDGE));
          end
        end
        CLASS_SNP: begin
          mesh_snoop_t  entry;
          region_t region;
          if (mesh_snoops.exists(tag)) begin
            fail($sformatf("mesh reused snoop tag %0d", tag));
          end
          region = region_of(flit_address(flit));
          entry = '0;
          entry.region = region;
          entry.address = flit_address(flit);
          entry.opcode = 4'(flit_opcode(flit));
          entry.window_open = 1'b1;
          entry.must = ~may_be_absent(region);
          entry.may = may_be_present(region);
          entry.filter = filter_enable;
          entry.received = 64'(cycle - 1);
          mesh_snoops[tag] = entry;
          snoop_order[region].push_back(tag);
          if (filter_enable) begin
            lookups++;
          end
        end
        default: begin
          fail("mesh sent a REQ or SRSP");
        end
      endcase
    endfunction

    function void end_mesh_snoop(int tag);
      region_t region;
      region = mesh_snoops[tag].region;
      for (int i = 0; i < snoop_order[region].size(); i++) begin
        if (snoop_order[region][i] == tag) begin
          snoop_order[region].delete(i);
          break;
        end
      end
      if (snoop_order[region].size() == 0) begin
        snoop_order.delete(region);
      end
      mesh_snoops.delete(tag);
    endfunction

    // Outputs to the mesh
    function void mesh_received(flit_t flit);
      int tag;
      int source;
      tag = flit_tag(flit);
      source = flit_source(flit);
      if (flit[287] !== 1'b1 || flit_reservation(flit) != 0) begin
        fail($sformatf("mesh port flit with valid bit or reservation wrong: %s", describe(flit)));
      end
      case (flit_class(flit))
        CLASS_REQ: begin
          region_t   region;
          presence_t p;
          if (source >= STOPS || !pending[source].exists(tag)) begin
            fail($sformatf("REQ at the mesh that no agent has outstanding: %s", describe(flit)));
            return;
          end
          last_mesh_latency = int'(cycle - pending[source][tag].sent);
        if (pending[source][tag].flit !== flit) begin
            fail($sformatf("REQ at the mesh differs: seen %s, expected %s", describe(flit),
                           describe(pending[source][tag].flit)));
          end
          pending[source].delete(tag);
          region = region_of(flit_address(flit));
          p = presence_of(region);
          if (flit_opcode(flit) == OP_READ) begin
            p.read_pending[source] = 1'b0;
            if (filter_enable) begin
              p.present[source] = 1'b1;
              p.clear_pending[source] = 1'b0;
            end
          end
          if (flit_opcode(flit) == OP_EVICT) begin
            p.evict_pending[source] = 1'b0;
            if (filter_enable) begin
              p.present[source] = 1'b0;
            end
          end
          set_presence(region, p);
        end
        CLASS_SRSP: begin
          if (!mesh_snoops.exists(tag)) begin
            fail($sformatf("SRSP at the mesh for no snoop: %s", describe(flit)));
            return;
          end
          case (flit_opcode(flit))
            OP_DIRTY: begin
              if (mesh_count(flit) > 0) begin
                expect_mesh[flit]--;
                if (expect_mesh[flit] == 0) begin
                  expect_mesh.delete(flit);
                end
                mesh_snoops[tag].dirty_expected--;
                dirty_forwards++;
              end else begin
                fail($sformatf("DIRTY at the mesh that no stop answered: %s", describe(flit)));
              end
            end
            OP_NOT_PRESENT: begin
              if (flit !== make_flit(CLASS_SRSP, BRIDGE, BRIDGE, tag, OP_NOT_PRESENT, '0)) begin
                fail($sformatf("NOT_PRESENT not as specified: %s", describe(flit)));
              end
              if (mesh_snoops[tag].delivered != 0) begin
                fail($sformatf("NOT_PRESENT for mesh tag %0d after its SNP reached stops %08b", tag,
                               mesh_snoops[tag].delivered));
              end
              if (!mesh_snoops[tag].filter) begin
                fail($sformatf("NOT_PRESENT for mesh tag %0d with the filter disabled", tag));
              end
              if (mesh_snoops[tag].must != 0) begin
                fail($sformatf("NOT_PRESENT for region %011h (mesh tag %0d) while stops %08b hold it",
                               mesh_snoops[tag].region, tag, mesh_snoops[tag].must));
              end
              end_mesh_snoop(tag);
            end
            OP_COMPLETE: begin
              mesh_snoop_t entry;
              entry = mesh_snoops[tag];
              if (flit !== make_flit(CLASS_SRSP, BRIDGE, BRIDGE, tag, OP_COMPLETE, '0)) begin
                fail($sformatf("COMPLETE not as specified: %s", describe(flit)));
              end
              if (entry.delivered == 0) begin
                fail($sformatf("COMPLETE for mesh tag %0d whose SNP reached no stop", tag));
              end
              if (entry.answered != entry.delivered) begin
                fail($sformatf("COMPLETE for mesh tag %0d before stops %08b answered", tag,
                               entry.delivered & ~entry.answered));
              end
              if (entry.dirty_expected != 0) begin
                fail($sformatf("COMPLETE for mesh tag %0d before %0d DIRTY answers were forwarded", tag,
                               entry.dirty_expected));
              end
              if ((entry.must & ~entry.delivered) != 0) begin
                fail($sformatf("snoop of region %011h (mesh tag %0d) missed stops %08b that hold it",
                               entry.region, tag, entry.must & ~entry.delivered));
              end
              if (!entry.filter && entry.delivered != 8'hFF) begin
                fail($sformatf("snoop with the filter disabled reached only stops %08b", entry.delivered));
              end
              if (int'(entry.opcode) == OP_SNOOP_INVALIDATE && entry.filter) begin
                presence_t cleared;
                cleared = presence_of(entry.region);
                cleared.present = cleared.present & ~(entry.answered & cleared.clear_pending);
                cleared.clear_pending = cleared.clear_pending & ~entry.answered;
                presence[entry.region] = cleared;
              end
              if (entry.filter) begin
                hits++;
              end
              end_mesh_snoop(tag);
              touch(entry.region);
            end
            default: begin
              fail($sformatf("CLEAN at the mesh: %s", describe(flit)));
            end
          endcase
        end
        default: begin
          fail($sformatf("RSP or SNP at the mesh: %s", describe(flit)));
        end
      endcase
    endfunction

    // Outputs to an agent
    function void agent_received(int s, flit_t flit);
      int tag;
      tag = flit_tag(flit);
      delivered_count++;
      if (source_log_on) begin
        source_log[s].push_back(flit_source(flit));
        arrival_cycle[s].push_back(cycle);
        arrival_flit[s].push_back(flit);
      end
      if (flit[287] !== 1'b1 || flit_reservation(flit) != 0) begin
        fail($sformatf("agent %0d flit with valid bit or reservation wrong: %s", s, describe(flit)));
      end
      case (flit_class(flit))
        CLASS_RSP: begin
          if (flit_opcode(flit) == OP_RETRY) begin
            presence_t p;
            region_t   region;
            if (!pending[s].exists(tag)) begin
              fail($sformatf("RETRY at agent %0d for tag %0d, which has no REQ outstanding", s, tag));
              return;
            end
            if (int'(cycle - pending[s][tag].sent) > retry_latency_worst[s]) begin
              retry_latency_worst[s] = int'(cycle - pending[s][tag].sent);
            end
            if (flit_source(flit) != BRIDGE || flit[280:273] != 8'(s) ||
                flit_address(flit) != flit_address(pending[s][tag].flit)) begin
              fail($sformatf("RETRY at agent %0d with wrong source, destination or address: %s", s, describe(flit)));
            end
            region = region_of(flit_address(pending[s][tag].flit));
            p = presence_of(region);
            if (flit_opcode(pending[s][tag].flit) == OP_READ) begin
              p.read_pending[s] = 1'b0;
            end
            if (flit_opcode(pending[s][tag].flit) == OP_EVICT) begin
              p.evict_pending[s] = 1'b0;
            end
            pending[s].delete(tag);
            retries++;
            set_presence(region, p);
            return;
          end
          if (!expected_at_agent(s, flit)) begin
            fail($sformatf("agent %0d received a flit that nobody sent: %s", s, describe(flit)));
          end
          check_order(s, flit);
        end
        CLASS_SNP: begin
          if (flit_source(flit) != BRIDGE || flit_mask(flit) != 8'(1 << s)) begin
            fail($sformatf("agent %0d SNP with source or mask wrong: %s", s, describe(flit)));
          end
          if (owner[s].exists(tag)) begin
            fail($sformatf("agent %0d got SNP ring tag %0d while the last one of that tag is unanswered", s, tag));
          end
          last_snoop_cycle[s] = cycle;
          if (flit_opcode(flit) == OP_BACK_INVALIDATE) begin
            back_received(s, flit);
          end else begin
            mesh_snoop_received(s, flit);
          end
        end
        default: begin
          fail($sformatf("agent %0d received a REQ or SRSP: %s", s, describe(flit)));
        end
      endcase
    endfunction

    function void back_received(int s, flit_t flit);
      region_t region;
      owner_t  entry;
      region = region_of(flit_address(flit));
      back_invalidations++;
      if (flit_address(flit) % 1024 != 0) begin
        fail($sformatf("BACK_INVALIDATE at agent %0d with address %013h, not a region base", s, flit_address(flit)));
      end
      if (!filter_enable) begin
        fail($sformatf("BACK_INVALIDATE at agent %0d with the filter disabled", s));
      end
      if (!relaxed_set[set_of(region)]) begin
        if (!may_be_present(region)[s]) begin
          fail($sformatf("BACK_INVALIDATE of region %011h at agent %0d, whose presence is clear", region, s));
        end
        if (!read_in_flight(set_of(region), region)) begin
          fail($sformatf("BACK_INVALIDATE of region %011h at agent %0d with no READ of its set in flight",
                         region, s));
        end
      end
      // a region whose last BACK_INVALIDATE was answered everywhere starts afresh
      if (back_settled(region)) begin
        back.delete(region);
      end
      if (back_delivered(region, s)) begin
        fail($sformatf("second BACK_INVALIDATE of region %011h at agent %0d before the first was answered",
                       region, s));
      end
      if (!back.exists(region)) begin
        back[region] = '0;
      end
      back[region].delivered[s] = 1'b1;
      entry.back = 1'b1;
      entry.mesh_tag = '0;
      entry.region = region;
      owner[s][flit_tag(flit)] = entry;
    endfunction

    function bit same_snoop(int tag, flit_t flit);
      return mesh_snoops[tag].address == flit_address(flit) && int'(mesh_snoops[tag].opcode) == flit_opcode(flit);
    endfunction

    // Find the mesh snoop that a SNP at stop s belongs to. The SNPs of one
    // lookup share a ring tag, and a first SNP belongs to the oldest snoop of
    // the region that has reached no stop yet and carries its address and
    // opcode. A ring tag can come back for a later snoop of the region once
    // the earlier one has its answers, so the address decides between them.
    function int snoop_of_delivery(region_t region, flit_t flit, int s);
      for (int i = 0; i < snoop_order[region].size(); i++) begin
        int tag;
        tag = snoop_order[region][i];
        if (mesh_snoops[tag].delivered != 0 && !mesh_snoops[tag].delivered[s] &&
            int'(mesh_snoops[tag].ring_tag) == flit_tag(flit) && same_snoop(tag, flit)) begin
          return tag;
        end
      end
      for (int i = 0; i < snoop_order[region].size(); i++) begin
        int tag;
        tag = snoop_order[region][i];
        if (mesh_snoops[tag].delivered == 0 && same_snoop(tag, flit)) begin
          return tag;
        end
      end
      return -1;
    endfunction

    // Hold a first SNP to the order of its region's snoops on mesh_rx_flit.
    // An earlier snoop that has reached stops must have every answer in,
    // because its COMPLETE leaves the directory before the later lookup. An
    // earlier one that has reached none must be a miss, so it is marked and
    // fails if a SNP of it comes later.
    function void check_snoop_order(region_t region, int tag, int s);
      for (int i = 0; i < snoop_order[region].size(); i++) begin
        int older;
        older = snoop_order[region][i];
        if (older == tag) begin
          break;
        end
        if (mesh_snoops[older].delivered == 0) begin
          if (!mesh_snoops[older].overtaken) begin
            mesh_snoops[older].overtaken = 1'b1;
            mesh_snoops[older].overtaken_by = 6'(tag);
          end
        end else if (mesh_snoops[older].answered != mesh_snoops[older].delivered) begin
          fail($sformatf("SNP of mesh tag %0d reached agent %0d while stops %08b had not answered mesh tag %0d, an earlier snoop of region %011h",
                         tag, s, mesh_snoops[older].delivered & ~mesh_snoops[older].answered, older, region));
        end
      end
    endfunction

    function void mesh_snoop_received(int s, flit_t flit);
      region_t region;
      int      mesh_tag;
      owner_t  entry;
      region = region_of(flit_address(flit));
      if (!snoop_order.exists(region)) begin
        fail($sformatf("SNP at agent %0d for region %011h that the mesh is not snooping", s, region));
        return;
      end
      mesh_tag = snoop_of_delivery(region, flit, s);
      if (mesh_tag < 0) begin
        mesh_tag = snoop_order[region][0];
        fail($sformatf("SNP at agent %0d differs from every mesh snoop of its region: %s", s, describe(flit)));
      end
      if (mesh_snoops[mesh_tag].delivered[s]) begin
        fail($sformatf("SNP of mesh tag %0d reached agent %0d twice", mesh_tag, s));
      end
      if (mesh_snoops[mesh_tag].overtaken) begin
        fail($sformatf("SNP of mesh tag %0d of region %011h reached agent %0d after the later mesh tag %0d had been looked up",
                       mesh_tag, region, s, mesh_snoops[mesh_tag].overtaken_by));
      end
      if (mesh_snoops[mesh_tag].delivered == 0) begin
        check_snoop_order(region, mesh_tag, s);
        mesh_snoops[mesh_tag].ring_tag = 6'(flit_tag(flit));
      end
      mesh_snoops[mesh_tag].window_open = 1'b0;
      if (mesh_snoops[mesh_tag].filter && !relaxed_set[set_of(region)] && !mesh_snoops[mesh_tag].may[s]) begin
        fail($sformatf("SNP of region %011h reached agent %0d, which never held it", region, s));
      end
      mesh_snoops[mesh_tag].delivered[s] = 1'b1;
      entry.back = 1'b0;
      entry.mesh_tag = 6'(mesh_tag);
      entry.region = region;
      owner[s][flit_tag(flit)] = entry;
    endfunction

    // Track one inject queue for the reservation bound
    function void reserve_send(int source);
      queued_sends[source].push_back(cycle - 1);
    endfunction

    function void reserve_leave(int source);
      longint sent;
      longint start;
      int     measured;
      if (initial_grants[source] < AGENT_CREDITS) begin
        initial_grants[source]++;
        return;
      end
      leave_count[source]++;
      leave_cycle[source] = cycle;
      if (queued_sends[source].size() == 0) begin
        return;
      end
      sent = queued_sends[source][0];
      queued_sends[source].delete(0);
      start = sent > last_leave[source] ? sent : last_leave[source];
      last_leave[source] = cycle;
      measured = int'(cycle - start);
      if (!reserve_sources[source]) begin
        return;
      end
      if (measured > reserve_worst) begin
        reserve_worst = measured;
        reserve_worst_stop = source;
      end
      if (reserve_check_on && measured > reserve_count + 36 + reserve_allowance) begin
        fail($sformatf("stop %0d inject head waited %0d cycles, bound %0d + 36 + %0d", source, measured,
                       reserve_count, reserve_allowance));
      end
    endfunction

    function bit noise_allowed();
      return in_reset || cycle - reset_rise_cycle < INIT_CYCLES + 8;
    endfunction

    // Everything still owed by the fabric
    function int open_items();
      int count;
      region_t region;
      count = expect_mesh.num() + mesh_snoops.num();
      for (int s = 0; s < STOPS; s++) begin
        count += expect_agent[s].num() + pending[s].num() + owner[s].num();
      end
      return count;
    endfunction

    function void report();
      int tag;
      flit_t key;
      for (int s = 0; s < STOPS; s++) begin
        if (expect_agent[s].first(key)) begin
          do begin
            $display("  owed to agent %0d (%0d times): %s", s, expect_agent[s][key], describe(key));
          end while (expect_agent[s].next(key));
        end
        if (pending[s].first(tag)) begin
          do begin
            $display("  REQ of agent %0d unanswered since cycle %0d: %s", s, pending[s][tag].sent,
                     describe(pending[s][tag].flit));
          end while (pending[s].next(tag));
        end
        if (owner[s].first(tag)) begin
          do begin
            $display("  SNP ring tag %0d at agent %0d unanswered", tag, s);
          end while (owner[s].next(tag));
        end
      end
      if (expect_mesh.first(key)) begin
        do begin
          $display("  owed to the mesh: %s", describe(key));
        end while (expect_mesh.next(key));
      end
      if (mesh_snoops.first(tag)) begin
        do begin
          $display("  snoop mesh tag %0d region %011h since cycle %0d: delivered %08b answered %08b must %08b",
                   tag, mesh_snoops[tag].region, mesh_snoops[tag].received, mesh_snoops[tag].delivered,
                   mesh_snoops[tag].answered, mesh_snoops[tag].must);
        end while (mesh_snoops.next(tag));
      end
    endfunction

    // Follow the ring reset on the rising edge
    function void follow_edge(logic reset_port);
      edge_count++;
      if (reset_port !== 1'b1 && !edge_in_reset) begin
        reset_edge = edge_count;
      end
      if (reset_port === 1'b1 && edge_in_reset) begin
        release_edge = edge_count;
      end
      edge_in_reset = reset_port !== 1'b1;
    endfunction

    // Say where a stop stands at the last rising edge. The bridge enters reset
    // one edge after rst_n is sampled low and tile i after i + 3 edges. Until
    // then the stop still runs while its agent is in reset, so its outputs are
    // not judged. From then until the directory is initialised it must be
    // silent.
    function int stop_phase(int s);
      longint start;
      if (!seen_reset) begin
        return PHASE_RUN;
      end
      if (!edge_in_reset && edge_count >= release_edge + 1 + INIT_CYCLES) begin
        return PHASE_RUN;
      end
      start = reset_edge + (s == BRIDGE ? 1 : s + 3);
      return edge_count < start ? PHASE_DRAIN : PHASE_QUIET;
    endfunction

    // Follow the ring reset as the last rising edge sampled it, and say
    // whether the ports are judged this cycle
    function bit follow_reset();
      cycle++;
      if (edge_in_reset) begin
        if (!in_reset) begin
          clear_all();
          reset_low_cycle = cycle - 1;
        end
        in_reset = 1'b1;
        seen_reset = 1'b1;
      end else if (in_reset) begin
        in_reset = 1'b0;
        reset_rise_cycle = cycle - 1;
      end
      return seen_reset;
    endfunction


    // Inputs of one agent port, of the cycle before
    function void agent_inputs(int s, logic credit, logic valid, flit_t flit);
      if (in_reset) begin
        if (valid === 1'b1 && edge_count > reset_edge && stop_phase(s) == PHASE_DRAIN) begin
          fail($sformatf("bench: agent %0d sent in reset before its stop's reset started", s));
        end
        return;
      end
      if (credit === 1'b1) begin
        agent_tx_open[s]--;
        if (agent_tx_open[s] < 0) begin
          fail($sformatf("agent %0d returned a credit it did not owe", s));
          agent_tx_open[s] = 0;
        end
      end
      if (valid === 1'b1) begin
        if (agent_credits[s] == 0) begin
          if (!noise_allowed()) begin
            fail($sformatf("agent %0d sent without a credit", s));
          end
        end else if (!in_reset) begin
          agent_credits[s]--;
          reserve_send(s);
          if (trace) begin
            $display("[%0d] agent %0d sends    %s", cycle - 1, s, describe(flit));
          end
          agent_sent(s, flit);
        end
      end
    endfunction

    // Inputs of the mesh port, of the cycle before
    function void mesh_inputs(logic [1:0] credit, logic valid, flit_t flit);
      if (in_reset) begin
        return;
      end
      for (int k = 0; k < 2; k++) begin
        if (credit[k] === 1'b1) begin
          mesh_tx_open[k]--;
          if (mesh_tx_open[k] < 0) begin
            fail($sformatf("mesh returned a credit of class %0d it did not owe", k));
            mesh_tx_open[k] = 0;
          end
        end
      end
      if (valid === 1'b1) begin
        int kind;
        kind = flit_class(flit) == CLASS_SNP ? 0 : 1;
        if (flit_class(flit) != CLASS_SNP && flit_class(flit) != CLASS_RSP) begin
          if (!noise_allowed()) begin
            fail("mesh sent a flit of a class it may not send");
          end
        end else if (mesh_rx_credits[kind] == 0) begin
          if (!noise_allowed() && !uncredited_allowed) begin
            fail($sformatf("mesh sent class %0d without a credit", kind));
          end
        end else if (!in_reset) begin
          mesh_rx_credits[kind]--;
          if (kind == 1) begin
            reserve_send(BRIDGE);
          end
          if (trace) begin
            $display("[%0d] mesh sends      %s", cycle - 1, describe(flit));
          end
          mesh_sent(flit);
        end
      end
    endfunction

    // Outputs of one agent port, of this cycle
    function void agent_outputs(int s, logic credit, logic valid, flit_t flit);
      int phase;
      phase = stop_phase(s);
      if (phase == PHASE_DRAIN) begin
        return;
      end
      if (credit !== 1'b0) begin
        if (phase == PHASE_QUIET) begin
          fail($sformatf("stop %0d granted a credit %0d edges after rst_n fell or %0d after it rose, in its reset or the initialisation",
                         s, edge_count - reset_edge, edge_count - release_edge));
        end else begin
          agent_credits[s]++;
          if (trace) begin
            $display("[%0d] agent %0d gets a credit", cycle, s);
          end
          if (agent_credits[s] > AGENT_CREDITS) begin
            fail($sformatf("stop %0d granted more than %0d credits", s, AGENT_CREDITS));
          end
          reserve_leave(s);
        end
      end
      if (valid !== 1'b0) begin
        if (phase == PHASE_QUIET) begin
          fail($sformatf("stop %0d delivered a flit %0d edges after rst_n fell or %0d after it rose, in its reset or the initialisation",
                         s, edge_count - reset_edge, edge_count - release_edge));
        end else begin
          agent_tx_open[s]++;
          if (agent_tx_open[s] > AGENT_CREDITS) begin
            fail($sformatf("stop %0d delivered a flit without a credit", s));
          end
          if (trace) begin
            $display("[%0d] agent %0d receives %s", cycle, s, describe(flit));
          end
          agent_received(s, flit);
        end
      end
    endfunction

    // Outputs of the mesh port, of this cycle
    function void mesh_outputs(logic [1:0] credit, logic valid, flit_t flit);
      int phase;
      phase = stop_phase(BRIDGE);
      if (phase == PHASE_DRAIN) begin
        return;
      end
      for (int k = 0; k < 2; k++) begin
        if (credit[k] !== 1'b0) begin
          if (phase == PHASE_QUIET) begin
            fail($sformatf("bridge granted a mesh credit of class %0d during reset or initialisation", k));
          end else begin
            mesh_rx_credits[k]++;
            if (trace) begin
              $display("[%0d] mesh gets a credit of class %0d", cycle, k);
            end
            if (mesh_rx_credits[k] > MESH_CREDITS) begin
              fail($sformatf("bridge granted more than %0d mesh credits of class %0d", MESH_CREDITS, k));
            end
            if (k == 1) begin
              reserve_leave(BRIDGE);
            end
          end
        end
      end
      if (valid !== 1'b0) begin
        if (phase == PHASE_QUIET) begin
          fail("bridge sent to the mesh during reset or initialisation");
        end else begin
          int kind;
          kind = flit_class(flit) == CLASS_SRSP ? 1 : 0;
          mesh_tx_open[kind]++;
          if (mesh_tx_open[kind] > MESH_CREDITS) begin
            fail($sformatf("bridge sent class %0d to the mesh without a credit", kind));
          end
          if (trace) begin
            $display("[%0d] mesh receives   %s", cycle, describe(flit));
          end
          mesh_received(flit);
        end
      end
    endfunction

  endclass

  scoreboard model;

  initial begin
    model = new();
  end

  // Check the ports once per cycle, on the falling edge. Inputs read here are
  // those of the cycle before, because the drivers update them on this edge.
  always @(posedge clk) begin
    model.follow_edge(rst_n);
  end

  always @(negedge clk) begin
    if (model.follow_reset()) begin
      for (int s = 0; s < STOPS; s++) begin
        model.agent_inputs(s, agent_tx_credit[s], agent_rx_valid[s], agent_rx_flit[s]);
      end
      model.mesh_inputs(mesh_tx_credit, mesh_rx_valid, mesh_rx_flit);
      for (int s = 0; s < STOPS; s++) begin
        model.agent_outputs(s, agent_rx_credit[s], agent_tx_valid[s], agent_tx_flit[s]);
      end
      model.mesh_outputs(mesh_rx_credit, mesh_tx_valid, mesh_tx_flit);
    end
  end

endmodule
