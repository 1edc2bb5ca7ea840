// Pequin-RMS top-level testbench

module pequin_rms_tb;
  import rms_tb_pkg::*;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic axi_aresetn;
  real  period_ns;

  // Agent ports, indexed by stop
  logic  agent_rx_valid [STOPS];
  flit_t agent_rx_flit [STOPS];
  logic  agent_rx_credit [STOPS];
  logic  agent_tx_valid [STOPS];
  flit_t agent_tx_flit [STOPS];
  logic  agent_tx_credit [STOPS];

  // Mesh port
  logic       mesh_rx_valid;
  flit_t      mesh_rx_flit;
  logic [1:0] mesh_rx_credit;
  logic       mesh_tx_valid;
  flit_t      mesh_tx_flit;
  logic [1:0] mesh_tx_credit;

  // Register port
  logic        axi_aclk;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic [7:0]  scan_out;

  // Design
  pequin_rms dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .agent0_rx_valid  (agent_rx_valid[0]),
    .agent0_rx_flit   (agent_rx_flit[0]),
    .agent0_rx_credit (agent_rx_credit[0]),
    .agent0_tx_valid  (agent_tx_valid[0]),
    .agent0_tx_flit   (agent_tx_flit[0]),
    .agent0_tx_credit (agent_tx_credit[0]),
    .agent1_rx_valid  (agent_rx_valid[1]),
    .agent1_rx_flit   (agent_rx_flit[1]),
    .agent1_rx_credit (agent_rx_credit[1]),
    .agent1_tx_valid  (agent_tx_valid[1]),
    .agent1_tx_flit   (agent_tx_flit[1]),
    .agent1_tx_credit (agent_tx_credit[1]),
    .agent2_rx_valid  (agent_rx_valid[2]),
    .agent2_rx_flit   (agent_rx_flit[2]),
    .agent2_rx_credit (agent_rx_credit[2]),
    .agent2_tx_valid  (agent_tx_valid[2]),
    .agent2_tx_flit   (agent_tx_flit[2]),
    .agent2_tx_credit (agent_tx_credit[2]),
    .agent3_rx_valid  (agent_rx_valid[3]),
    .agent3_rx_flit   (agent_rx_flit[3]),
    .agent3_rx_credit (agent_rx_credit[3]),
    .agent3_tx_valid  (agent_tx_valid[3]),
    .agent3_tx_flit   (agent_tx_flit[3]),
    .agent3_tx_credit (agent_tx_credit[3]),
    .agent4_rx_valid  (agent_rx_valid[4]),
    .agent4_rx_flit   (agent_rx_flit[4]),
    .agent4_rx_credit (agent_rx_credit[4]),
    .agent4_tx_valid  (agent_tx_valid[4]),
    .agent4_tx_flit   (agent_tx_flit[4]),
    .agent4_tx_credit (agent_tx_credit[4]),
    .agent5_rx_valid  (agent_rx_valid[5]),
    .agent5_rx_flit   (agent_rx_flit[5]),
    .agent5_rx_credit (agent_rx_credit[5]),
    .agent5_tx_valid  (agent_tx_valid[5]),
    .agent5_tx_flit   (agent_tx_flit[5]),
    .agent5_tx_credit (agent_tx_credit[5]),
    .agent6_rx_valid  (agent_rx_valid[6]),
    .agent6_rx_flit   (agent_rx_flit[6]),
    .agent6_rx_credit (agent_rx_credit[6]),
    .agent6_tx_valid  (agent_tx_valid[6]),
    .agent6_tx_flit   (agent_tx_flit[6]),
    .agent6_tx_credit (agent_tx_credit[6]),
    .agent7_rx_valid  (agent_rx_valid[7]),
    .agent7_rx_flit   (agent_rx_flit[7]),
    .agent7_rx_credit (agent_rx_credit[7]),
    .agent7_tx_valid  (agent_tx_valid[7]),
    .agent7_tx_flit   (agent_tx_flit[7]),
    .agent7_tx_credit (agent_tx_credit[7]),
    .mesh_rx_valid    (mesh_rx_valid),
    .mesh_rx_flit     (mesh_rx_flit),
    .mesh_rx_credit   (mesh_rx_credit),
    .mesh_tx_valid    (mesh_tx_valid),
    .mesh_tx_flit     (mesh_tx_flit),
    .mesh_tx_credit   (mesh_tx_credit),
    .axi_aclk         (axi_aclk),
    .axi_aresetn      (axi_aresetn),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Cluster agents, mesh adapter and register master
  rms_tb_agents u_agents (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (agent_rx_valid),
    .rx_flit   (agent_rx_flit),
    .rx_credit (agent_rx_credit),
    .tx_valid  (agent_tx_valid),
    .tx_flit   (agent_tx_flit),
    .tx_credit (agent_tx_credit)
  );

  rms_tb_mesh u_mesh (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (mesh_rx_valid),
    .rx_flit   (mesh_rx_flit),
    .rx_credit (mesh_rx_credit),
    .tx_valid  (mesh_tx_valid),
    .tx_flit   (mesh_tx_flit),
    .tx_credit (mesh_tx_credit)
  );

  rms_tb_axi u_axi (
    .axi_aclk (axi_aclk),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .awaddr   (axi_awaddr),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .bresp    (axi_bresp),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .araddr   (axi_araddr),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp)
  );

  // Scoreboard
  rms_ref_model u_ref (
    .clk             (clk),
    .rst_n           (rst_n),
    .agent_rx_valid  (agent_rx_valid),
    .agent_rx_flit   (agent_rx_flit),
    .agent_rx_credit (agent_rx_credit),
    .agent_tx_valid  (agent_tx_valid),
    .agent_tx_flit   (agent_tx_flit),
    .agent_tx_credit (agent_tx_credit),
    .mesh_rx_valid   (mesh_rx_valid),
    .mesh_rx_flit    (mesh_rx_flit),
    .mesh_rx_credit  (mesh_rx_credit),
    .mesh_tx_valid   (mesh_tx_valid),
    .mesh_tx_flit    (mesh_tx_flit),
    .mesh_tx_credit  (mesh_tx_credit)
  );

  // Bench state
  string  test;
  int     errors;
  longint cycle;
  longint watchdog_limit;
  longint axi_edges;
  longint ring_reset_cycle;
  longint ring_release_cycle;
  longint axi_reset_cycle;
  bit     axi_in_reset;
  bit     stray_sent;
  bit     ecc_expected;
  bit     started;
  bit     measuring;

  // Mesh receive credits: pulses, flits sent with and without a credit,
  // flits without a credit sampled on the edge of a pulse of their class, and
  // what the port made of flits that it must have ignored
  typedef struct {
    longint pulses [2];
    longint credited [2];
    longint uncredited [2];
    longint on_pulse [2];
    longint answered;
    longint delivered;
  } credit_count;

  // One agent's flit followed from its send to the credit of its leaving the
  // inject queue, in rising edges
  int     head_stop;
  longint head_edges;
  longint head_sent;
  longint head_left;

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    errors = 0;
    cycle = 0;
    axi_edges = 0;
    watchdog_limit = 40000;
    ring_reset_cycle = 0;
    ring_release_cycle = 1 << 40;
    axi_reset_cycle = 0;
    axi_in_reset = 1'b1;
    stray_sent = 1'b0;
    ecc_expected = 1'b0;
    head_stop = -1;
    head_edges = 0;
    head_sent = -1;
    head_left = -1;
    measuring = 1'b0;
  end

  // Drive the ring clock from the period given to the run
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns - period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge axi_aclk) begin
    axi_edges++;
  end

  always @(posedge clk) begin
    head_edges++;
    if (head_stop >= 0) begin
      if (head_sent < 0 && agent_rx_valid[head_stop] === 1'b1) begin
        head_sent = head_edges;
      end else if (head_sent >= 0 && head_left < 0 && agent_rx_credit[head_stop] === 1'b1) begin
        head_left = head_edges;
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Count cycles, stop a hung run, and hold the register port to its resets
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_limit));
      report_all();
      $display("BENCH FAIL");
      $finish;
    end
    if (u_ref.model.errors >= 20) begin
      report_all();
      $display("BENCH FAIL after %0d scoreboard errors", u_ref.model.errors);
      $finish;
    end
    if (cycle > 8 && ((rst_n === 1'b0 && cycle > ring_reset_cycle + 4) ||
                      (rst_n === 1'b1 && cycle > 8 && cycle < ring_release_cycle + INIT_CYCLES - 4) ||
                      (axi_in_reset && cycle > axi_reset_cycle + 6))) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail("AXI4-Lite ready high while a reset or the initialisation holds the register port");
      end
    end
  end

  function automatic void report_all();
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.report(s);
    end
    u_mesh.model.report();
    u_ref.model.report();
  endfunction

  // End a run that cannot go on
  function automatic void abort(string message);
    fail(message);
    report_all();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Register accesses go through the master's queue, so that the sequence
  // only waits here
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    longint id;
    id = u_axi.post(1'b1, address, data, strobe);
    while (u_axi.completed < id) begin
      @(negedge clk);
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    longint id;
    id = u_axi.post(1'b0, address, 32'h0, 4'h0);
    while (u_axi.completed < id) begin
      @(negedge clk);
    end
    data = u_axi.last_data;
  endtask

  function automatic void check_register(logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                                         logic [31:0] value, string what);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %03h (%s) read %08h, expected %08h under mask %08h", address, what, data, value,
                     mask));
    end else begin
      $display("[%0d] register %03h (%s) = %08h", cycle, address, what, data);
    end
  endfunction

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    check_register(address, data, mask, value, what);
  endtask

  // Conditions that the sequence waits for
  localparam int UNTIL_QUIET = 0;
  localparam int UNTIL_AGENTS_DONE = 1;
  localparam int UNTIL_CREDITS = 2;
  localparam int UNTIL_HELD = 3;

  int until_argument;

  function automatic bit reached(int condition);
    bit all;
    case (condition)
      UNTIL_QUIET: return u_agents.model.all_idle() && u_mesh.model.idle() && u_ref.model.open_items() == 0;
      UNTIL_AGENTS_DONE: return u_agents.model.all_idle() && u_ref.model.open_items() == 0;
      UNTIL_CREDITS: begin
        all = u_mesh.model.snoop_credits == MESH_CREDITS && u_mesh.model.rsp_credits == MESH_CREDITS;
        for (int s = 0; s < STOPS; s++) begin
          all &= u_agents.model.credits[s] == AGENT_CREDITS;
        end
        return all;
      end
      default: return u_mesh.model.held_count() >= until_argument;
    endcase
  endfunction

  task automatic wait_until(int condition, int stable, int limit, string label);
    int waited;
    int held;
    waited = 0;
    held = 0;
    while (held < stable) begin
      @(negedge clk);
      waited++;
      held = reached(condition) ? held + 1 : 0;
      if (waited > limit) begin
        abort($sformatf("%s: not reached within %0d cycles", label, limit));
      end
    end
  endtask

  // Addresses used by the runs: pool tags keep address bits 51:50 at 00, so
  // that the mesh's miss addresses (10) and uncached traffic (11) never meet them
  function automatic region_t pool_region(int set, int index);
    return make_region({2'b00, 8'h5A, 16'hC3E1, 8'(index)}, 8'(set));
  endfunction

  function automatic logic [51:0] line_of(region_t region, int line);
    return {region, 5'(line), 5'd0};
  endfunction

  // Issue a REQ from the sequence, waiting until the agent's region is free
  task automatic agent_request(int s, int opcode, logic [51:0] address);
    int tries;
    tries = 0;
    while (!u_agents.model.request(s, opcode, address)) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) begin
        abort($sformatf("agent %0d could not issue opcode %0d to %013h", s, opcode, address));
      end
    end
  endtask

  task automatic mesh_snoop(int opcode, logic [51:0] address);
    int tries;
    tries = 0;
    while (!u_mesh.model.snoop(opcode, address)) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) begin
        abort($sformatf("mesh could not issue a snoop to %013h", address));
      end
    end
  endtask

  task automatic wait_quiet(string label, int limit);
    wait_until(UNTIL_QUIET, 16, limit, label);
  endtask

  task automatic wait_agents_done(string label, int limit);
    wait_until(UNTIL_AGENTS_DONE, 1, limit, label);
  endtask

  task automatic wait_held(int count, string label);
    until_argument = count;
    wait_until(UNTIL_HELD, 1, 3000, label);
  endtask

  function automatic void check_credits(string label);
    for (int s = 0; s < STOPS; s++) begin
      if (u_ref.model.agent_credits[s] != AGENT_CREDITS || u_ref.model.agent_tx_open[s] != 0) begin
        fail($sformatf("%s: agent %0d holds %0d credits with %0d deliveries unreturned after draining", label, s,
                       u_ref.model.agent_credits[s], u_ref.model.agent_tx_open[s]));
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (u_ref.model.mesh_rx_credits[k] != MESH_CREDITS || u_ref.model.mesh_tx_open[k] != 0) begin
        fail($sformatf("%s: mesh holds %0d credits of class %0d after draining", label,
                       u_ref.model.mesh_rx_credits[k], k));
      end
    end
  endfunction

  function automatic void stop_traffic();
    u_agents.model.stop_all();
    u_mesh.model.snoop_on = 1'b0;
    u_mesh.model.unsolicited_on = 1'b0;
    u_mesh.model.release_holds();
  endfunction

  // Stop new traffic, let everything finish and check that every credit came back
  task automatic drain(string label);
    $display("[%0d] %s: draining", cycle, label);
    stop_traffic();
    wait_quiet(label, 20000);
    check_credits(label);
    $display("[%0d] %s: drained", cycle, label);
  endtask

  // Reset both domains together, as at power-up
  task automatic reset_both();
    @(negedge clk);
    rst_n <= 1'b0;
    axi_aresetn <= 1'b0;
    axi_in_reset = 1'b1;
    ring_reset_cycle = cycle;
    axi_reset_cycle = cycle;
    wait_cycles(16);
    @(negedge clk);
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    ring_release_cycle = cycle;
    axi_in_reset = 1'b0;
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS after reset");
    wait_until(UNTIL_CREDITS, 1, 2000, "credits after reset");
    $display("[%0d] reset done, credits granted", cycle);
  endtask

  // Random traffic on every agent
  function automatic void agents_random(int rate, int read, int read_nc, int write, int evict, int peer,
                                        int outstanding);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.generate_on[s] = 1'b1;
      u_agents.model.rate[s] = rate;
      u_agents.model.weight[s][0] = read;
      u_agents.model.weight[s][1] = read_nc;
      u_agents.model.weight[s][2] = write;
      u_agents.model.weight[s][3] = evict;
      u_agents.model.weight[s][4] = peer;
      u_agents.model.queue_target[s] = 2;
      u_agents.model.max_outstanding[s] = outstanding;
      u_agents.model.credit_delay_min[s] = 1;
      u_agents.model.credit_delay_max[s] = 2;
      u_agents.model.peer_destination[s][0] = -1;
      u_agents.model.peer_destination[s][1] = -1;
    end
  endfunction

  function automatic void set_pool(int first_set, int sets, int per_set);
    u_agents.model.pool.delete();
    for (int set = first_set; set < first_set + sets; set++) begin
      for (int k = 0; k < per_set; k++) begin
        u_agents.model.pool.push_back(pool_region(set, k));
      end
    end
    u_mesh.model.snoop_pool = u_agents.model.pool;
  endfunction

  function automatic void mesh_random(int snoop_rate, int invalidate, int miss);
    u_mesh.model.snoop_on = snoop_rate > 0;
    u_mesh.model.snoop_rate = snoop_rate;
    u_mesh.model.invalidate_percent = invalidate;
    u_mesh.model.miss_percent = miss;
    u_mesh.model.workload_snoops = 1'b0;
    u_mesh.model.round_robin = 1'b0;
  endfunction

  // Read every region of a list with a cross-die snoop, so that the scoreboard
  // checks each against the presence it expects
  task automatic probe(region_t regions [$], int opcode);
    foreach (regions[i]) begin
      mesh_snoop(opcode, line_of(regions[i], i % 32));
    end
    wait_quiet("probe", 5000);
  endtask

  function automatic longint lookup_count();
    return u_mesh.model.not_present_count + u_mesh.model.complete_count;
  endfunction

  // Final checks common to every run
  task automatic finish_run();
    logic [31:0] value;
    int total;
    if (rst_n === 1'b1 && axi_aresetn === 1'b1) begin
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b1) begin
        fail($sformatf("STATUS %08h: tracker not empty at the end", value));
      end
      reg_read(REG_IRQ_STATUS, value);
      if (value[3] !== 1'b0 && !stray_sent) begin
        fail($sformatf("IRQ_STATUS %08h: a stop saw an SRSP that matched no snoop", value));
      end
      if (value[1:0] !== 2'b00 && !ecc_expected) begin
        fail($sformatf("IRQ_STATUS %08h: ECC error without injection", value));
      end
    end
    $display("statistics: lookups %0d hits %0d retries %0d back-invalidations %0d dirty forwards %0d flits %0d",
             u_ref.model.lookups, u_ref.model.hits, u_ref.model.retries, u_ref.model.back_invalidations,
             u_ref.model.dirty_forwards, u_ref.model.delivered_count);
    for (int s = 0; s < STOPS; s++) begin
      $display("  agent %0d: sent %0d received %0d retried %0d snoops answered %0d", s, u_agents.model.sent[s],
               u_agents.model.received[s], u_agents.model.retried[s], u_agents.model.answered[s]);
    end
    $display("mesh rule 1: %0d SRSPs delivered, %0d edges with a credit owed late, %0d of them allowed",
             u_mesh.srsp_count, u_mesh.late_srsp_edges, u_mesh.late_srsp_edges - longint'(u_mesh.rule_errors));
    $display("FIGURE cycles %0d", cycle);
    total = errors + u_ref.model.errors + u_axi.errors + u_mesh.rule_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // Reset, then start the test named on the command line
  initial begin
    int seed;
    started = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "mixed";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("[0] run %s, clock period %0.3f ns", test, period_ns);
    if (!(test inside {"mixed", "reserve", "same_set", "rsp_flood", "evict_race", "tracker_full", "eject_full",
                       "ecc", "bist", "counters", "resets", "workload", "ring_reset", "axi_reset"})) begin
      abort($sformatf("unknown test %s", test));
    end
    reset_both();
    started = 1'b1;
  end

  // Each test runs in a process of its own, which keeps the compiled bench small
  initial begin
    wait (started);
    if (test == "mixed") begin
      run_mixed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "reserve") begin
      run_reserve();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "same_set") begin
      run_same_set();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "rsp_flood") begin
      run_rsp_flood();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "evict_race") begin
      run_evict_race();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "tracker_full") begin
      run_tracker_full();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "eject_full") begin
      run_eject_full();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "ecc") begin
      run_ecc();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "counters") begin
      run_counters();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "ring_reset") begin
      run_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "axi_reset") begin
      run_axi_reset();
      finish_run();
    end
  end

  // Send one flit at a time on the idle ring. From agent_rx_valid to
  // agent_tx_valid a flit takes 3 cycles onto the ring, one per slot position
  // passed and 2 off the ring, so 4 + |i - j| cycles from tile i to tile j on
  // the shorter lane. A mesh RSP spends 3 cycles to the departure slot, and a
  // REQ leaves the arrival position for the mesh in 2.
  task automatic latency_sweep();
    $display("[%0d] mixed: latency of every path on an idle ring", cycle);
    for (int s = 0; s < STOPS; s++) begin
      string line;
      line = "";
      for (int d = 0; d < STOPS; d++) begin
        if (d != s) begin
          u_agents.model.peer(s, d);
          wait_until(UNTIL_QUIET, 2, 300, "latency");
          line = {line, $sformatf(" %0d:%0d", d, u_ref.model.last_latency)};
          if (u_ref.model.last_latency != 4 + (s > d ? s - d : d - s)) begin
            fail($sformatf("mixed: tile %0d to tile %0d took %0d cycles on an idle ring", s, d,
                           u_ref.model.last_latency));
          end
        end
      end
      u_mesh.model.push_rsp(s);
      wait_until(UNTIL_QUIET, 2, 300, "latency");
      line = {line, $sformatf(" mesh:%0d", u_ref.model.last_latency)};
      if (u_ref.model.last_latency != 5 + s) begin
        fail($sformatf("mixed: mesh RSP to tile %0d took %0d cycles on an idle ring", s, u_ref.model.last_latency));
      end
      agent_request(s, OP_WRITE, line_of(pool_region(200, s), s));
      wait_until(UNTIL_QUIET, 2, 300, "latency");
      line = {line, $sformatf(" write:%0d", u_ref.model.last_mesh_latency)};
      if (u_ref.model.last_mesh_latency != 5 + s) begin
        fail($sformatf("mixed: WRITE from tile %0d took %0d cycles to the mesh", s, u_ref.model.last_mesh_latency));
      end
      $display("  from %0d:%s", s, line);
    end
  endtask

  // Fill a tile's inject queue with flits for a lane that a stream from its
  // neighbour keeps busy, then send one flit on the other lane. That flit sits
  // in the last queue entry, and must still be inserted at once.
  task automatic blocked_lane_sweep();
    $display("[%0d] mixed: one lane blocked, a flit for the other behind three waiting ones", cycle);
    for (int k = 1; k < STOPS - 1; k++) begin
      for (int north = 0; north < 2; north++) begin
        int blocker;
        int free_destination;
        blocker = north ? k + 1 : k - 1;
        free_destination = north ? k + 1 : k - 1;
        u_agents.model.generate_on[blocker] = 1'b1;
        u_agents.model.rate[blocker] = 100;
        for (int j = 0; j < 4; j++) begin
          u_agents.model.weight[blocker][j] = 0;
        end
        u_agents.model.weight[blocker][4] = 1;
        u_agents.model.queue_target[blocker] = 4;
        u_agents.model.peer_destination[blocker][0] = north ? k - 1 : k + 1;
        u_agents.model.peer_destination[blocker][1] = north ? k - 1 : k + 1;
        wait_cycles(20);
        if (u_agents.model.peer_destination[blocker][0] != (north ? 0 : 7)) begin
          u_ref.model.order_watch[k] = north ? 0 : 7;
        end
        for (int j = 0; j < 3; j++) begin
          u_agents.model.peer(k, north ? 0 : 7);
        end
        u_agents.model.peer(k, free_destination);
        u_ref.model.latency_to[free_destination] = -1;
        wait_cycles(20);
        if (u_ref.model.latency_to[free_destination] != 5) begin
          fail($sformatf("mixed: tile %0d took %0d cycles to tile %0d while its other lane was blocked", k,
                         u_ref.model.latency_to[free_destination], free_destination));
        end

        // queue two more for the blocked lane, into the entries that came free,
        // and check that the lane still leaves oldest first
        for (int j = 0; j < 2; j++) begin
          u_agents.model.peer(k, north ? 0 : 7);
        end
        wait_cycles(60);
        u_agents.model.generate_on[blocker] = 1'b0;
        wait_until(UNTIL_QUIET, 2, 2000, "blocked lane");
        u_ref.model.order_watch[k] = -1;
        u_ref.model.order_queue[k].delete();
      end
    end
  endtask

  // Log every delivery from now on
  function automatic void start_arrival_log();
    for (int s = 0; s < STOPS; s++) begin
      u_ref.model.source_log[s].delete();
      u_ref.model.arrival_cycle[s].delete();
      u_ref.model.arrival_flit[s].delete();
    end
    u_ref.model.source_log_on = 1'b1;
  endfunction

  // Queue four flits at a tile, alternating between its lanes, while its
  // neighbours keep both lanes full through it, and let both streams end in
  // the same cycle. Each lane then inserts one flit in each of the next two
  // cycles, so the two flits of a lane arrive one cycle apart, and both lanes
  // arrive together.
  task automatic two_lane_release_phase();
    $display("[%0d] mixed: both lanes of a tile released in one cycle", cycle);
    for (int k = 2; k < STOPS - 2; k++) begin
      for (int north_first = 0; north_first < 2; north_first++) begin
        string line;
        start_arrival_log();

        // send six flits each way through tile k from agents that start together
        for (int j = 0; j < 6; j++) begin
          u_agents.model.peer(k - 1, k + 1);
          u_agents.model.peer(k + 1, k - 1);
        end
        wait_cycles(2);
        for (int j = 0; j < 4; j++) begin
          u_agents.model.peer(k, (j % 2 == north_first) ? k + 2 : k - 2);
        end
        wait_until(UNTIL_QUIET, 2, 300, "two-lane release");
        u_ref.model.source_log_on = 1'b0;
        line = $sformatf("tile %0d: southbound at", k);
        foreach (u_ref.model.arrival_cycle[k + 2][i]) begin
          line = {line, $sformatf(" %0d", u_ref.model.arrival_cycle[k + 2][i])};
        end
        line = {line, ", northbound at"};
        foreach (u_ref.model.arrival_cycle[k - 2][i]) begin
          line = {line, $sformatf(" %0d", u_ref.model.arrival_cycle[k - 2][i])};
        end
        $display("  %s", line);

        // check that both pairs arrived together, each one cycle apart
        if (u_ref.model.arrival_cycle[k + 2].size() != 2 || u_ref.model.arrival_cycle[k - 2].size() != 2) begin
          fail($sformatf("mixed: tile %0d released flits that did not all arrive, %s", k, line));
        end else if (u_ref.model.arrival_cycle[k + 2][1] != u_ref.model.arrival_cycle[k + 2][0] + 1 ||
                     u_ref.model.arrival_cycle[k - 2][1] != u_ref.model.arrival_cycle[k - 2][0] + 1 ||
                     u_ref.model.arrival_cycle[k + 2][0] != u_ref.model.arrival_cycle[k - 2][0]) begin
          fail($sformatf("mixed: tile %0d did not insert on both lanes in each free cycle, %s", k, line));
        end
      end
    end
  endtask

  // Hold a snoop unanswered at every agent, with the filter off so that it
  // goes to all stops. A second snoop, and peer flits that carry the held tag
  // on either lane, must still be taken on their first pass.
  task automatic busy_table_phase();
    int     tags [2];
    int     tag;
    longint start;
    int     latency [2][STOPS];
    $display("[%0d] mixed: snoop table entries held busy", cycle);
    reg_write(REG_CTRL, 32'h1);
    u_ref.model.filter_enable = 1'b0;
    wait_cycles(8);
    u_agents.model.answer_delay_min = 400;
    u_agents.model.answer_delay_max = 400;
    for (int k = 0; k < 2; k++) begin
      start = cycle;
      mesh_snoop(OP_SNOOP_SHARED, line_of(pool_region(210, k), k));
      wait_cycles(40);
      tags[k] = -1;
      if (u_ref.model.owner[0].first(tag)) begin
        do begin
          if (k == 0 || tag != tags[0]) begin
            tags[k] = tag;
          end
        end while (u_ref.model.owner[0].next(tag));
      end
      if (tags[k] < 0) begin
        abort("mixed: snoop with the filter off never reached agent 0");
      end
      for (int s = 0; s < STOPS; s++) begin
        latency[k][s] = int'(u_ref.model.last_snoop_cycle[s] - start);
        if (u_ref.model.last_snoop_cycle[s] < start || latency[k][s] != latency[0][s]) begin
          fail($sformatf("mixed: snoop %0d reached agent %0d after %0d cycles, the first after %0d", k, s,
                         latency[k][s], latency[0][s]));
        end

        // each tile takes its copy on the first pass, one hop after the one before
        if (latency[k][s] != latency[k][0] + s) begin
          fail($sformatf("mixed: snoop %0d reached agent %0d after %0d cycles and agent 0 after %0d", k, s,
                         latency[k][s], latency[k][0]));
        end
      end
    end

    // one round per lane and held tag, each tile to its neighbour
    for (int k = 0; k < 2; k++) begin
      for (int north = 0; north < 2; north++) begin
        for (int s = 0; s < STOPS; s++) begin
          u_ref.model.latency_to[s] = -1;
        end
        for (int s = north; s < STOPS - 1 + north; s++) begin
          u_agents.model.peer_tagged(s, north ? s - 1 : s + 1, tags[k]);
        end
        wait_cycles(12);
        for (int d = 1 - north; d < STOPS - north; d++) begin
          if (u_ref.model.latency_to[d] != 5) begin
            fail($sformatf("mixed: flit with held tag %0d took %0d cycles to tile %0d on the %s lane", tags[k],
                           u_ref.model.latency_to[d], d, north ? "northbound" : "southbound"));
          end
        end
      end
    end
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 0;
    wait_until(UNTIL_QUIET, 2, 1500, "busy table");
    reg_write(REG_CTRL, 32'h3);
    u_ref.model.filter_enable = 1'b1;
  endtask

  // Both lanes of tiles 1 to 6 at full rate, with room on the ring
  task automatic two_lane_phase();
    longint sent [STOPS];
    longint received [STOPS];
    longint start;
    real    lowest;
    $display("[%0d] mixed: both lanes at full rate", cycle);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.generate_on[s] = 1'b1;
      u_agents.model.rate[s] = (s == 0 || s == 7) ? 50 : 100;
      for (int k = 0; k < 4; k++) begin
        u_agents.model.weight[s][k] = 0;
      end
      u_agents.model.weight[s][4] = 1;
      u_agents.model.queue_target[s] = 4;
      u_agents.model.credit_delay_min[s] = 1;
      u_agents.model.credit_delay_max[s] = 2;
      u_agents.model.peer_destination[s][0] = s == 7 ? 6 : s + 1;
      u_agents.model.peer_destination[s][1] = s == 0 ? 1 : s - 1;
    end
    wait_cycles(200);
    start = cycle;
    for (int s = 0; s < STOPS; s++) begin
      sent[s] = u_agents.model.sent[s];
      received[s] = u_agents.model.received[s];
    end
    wait_cycles(1000);
    // tiles 1 and 6 receive half their flits from the end tiles, which send at
    // random, so only tiles 2 to 5 are held to full rate on delivery
    lowest = 1.0e9;
    for (int s = 1; s < STOPS - 1; s++) begin
      real in_rate;
      real out_rate;
      in_rate = real'(u_agents.model.sent[s] - sent[s]) / real'(cycle - start);
      out_rate = real'(u_agents.model.received[s] - received[s]) / real'(cycle - start);
      $display("  agent %0d: %0.3f flits per cycle in, %0.3f out", s, in_rate, out_rate);
      lowest = in_rate < lowest ? in_rate : lowest;
      if (s > 1 && s < STOPS - 2) begin
        lowest = out_rate < lowest ? out_rate : lowest;
      end
    end
    $display("FIGURE two_lane_flits_per_cycle %0.3f", lowest);
    if (lowest < 0.95) begin
      fail($sformatf("mixed: a tile using both lanes carried %0.3f flits per cycle, below 0.95", lowest));
    end
    drain("mixed both lanes");
  endtask

  // Fill both eject queues of a tile at once, four mesh RSPs on the
  // southbound lane and four flits from the tile south of it on the
  // northbound lane, timed to arrive together. The port must alternate, and
  // since the last flit before them came southbound, start northbound.
  task automatic alternation_phase();
    $display("[%0d] mixed: both eject queues of a tile filled at once", cycle);
    for (int s = 0; s < STOPS - 1; s++) begin
      int    changes;
      string line;
      u_mesh.model.push_rsp(s);
      wait_until(UNTIL_QUIET, 2, 300, "alternation");
      u_ref.model.source_log[s].delete();
      u_ref.model.source_log_on = 1'b1;
      for (int k = 0; k < 4; k++) begin
        u_mesh.model.push_rsp(s);
      end

      // a mesh RSP takes 5 + s cycles to tile s, the neighbour's flit 5
      wait_cycles(s);
      for (int k = 0; k < 4; k++) begin
        u_agents.model.peer(s + 1, s);
      end
      wait_until(UNTIL_QUIET, 2, 300, "alternation");
      u_ref.model.source_log_on = 1'b0;
      changes = 0;
      line = "";
      foreach (u_ref.model.source_log[s][i]) begin
        line = {line, $sformatf(" %0d", u_ref.model.source_log[s][i])};
        if (i > 0 && (u_ref.model.source_log[s][i] == BRIDGE) != (u_ref.model.source_log[s][i - 1] == BRIDGE)) begin
          changes++;
        end
      end
      $display("  tile %0d took flits from%s", s, line);
      if (u_ref.model.source_log[s].size() != 8 || changes < 5 || u_ref.model.source_log[s][0] == BRIDGE) begin
        fail($sformatf("mixed: tile %0d did not alternate between its full eject queues from the northbound one, sources%s",
                       s, line));
      end
    end
  endtask

  // Mixed traffic on all nine ports
  task automatic run_mixed();
    watchdog_limit = 40000;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL reset value");
    expect_reg(REG_RESERVE, 32'hFF, 32'h20, "RESERVE reset value");
    latency_sweep();
    alternation_phase();
    busy_table_phase();
    blocked_lane_sweep();
    two_lane_release_phase();
    two_lane_phase();
    set_pool(16, 3, 11);
    agents_random(12, 40, 10, 15, 10, 25, 6);
    u_agents.model.answer_delay_max = 6;
    u_mesh.model.answer_delay_min = 2;
    u_mesh.model.answer_delay_max = 30;
    mesh_random(15, 40, 25);
    for (int phase = 0; phase < 10; phase++) begin
      wait_cycles(500);
      expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS during traffic");
    end
    drain("mixed");
    if (u_ref.model.back_invalidations == 0 || u_ref.model.hits == 0 || u_ref.model.dirty_forwards == 0) begin
      fail("mixed traffic saw no back-invalidation, snoop hit or forwarded DIRTY");
    end
  endtask

  // Every stop starving toward one slow destination
  task automatic reserve_phase(int count, int destination);
    longint received;
    longint southbound;
    longint northbound;
    $display("[%0d] reserve: count %0d toward stop %0d", cycle, count, destination);
    u_ref.model.reserve_count = count;
    u_ref.model.reserve_sources = 9'h1FF;
    u_ref.model.reserve_worst = 0;
    u_ref.model.reserve_check_on = count >= 18;
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.credit_delay_min[s] = 2;
      u_agents.model.credit_delay_max[s] = 2;
      if (s != destination) begin
        u_agents.model.generate_on[s] = 1'b1;
        u_agents.model.rate[s] = 100;
        for (int k = 0; k < 4; k++) begin
          u_agents.model.weight[s][k] = 0;
        end
        u_agents.model.weight[s][4] = 1;
        u_agents.model.queue_target[s] = 4;
        u_agents.model.peer_destination[s][0] = destination;
        u_agents.model.peer_destination[s][1] = destination;
      end
    end
    u_mesh.model.unsolicited_destination = destination;
    u_mesh.model.unsolicited_on = 1'b1;
    u_mesh.model.rsp_percent = 100;
    wait_cycles(200);
    received = u_agents.model.received[destination];
    southbound = lane_count(destination, 1'b0);
    northbound = lane_count(destination, 1'b1);
    wait_cycles(1400);
    $display("FIGURE reserve_destination_flits_per_cycle_%0d %0.3f", count,
             real'(u_agents.model.received[destination] - received) / 1400.0);
    southbound = lane_count(destination, 1'b0) - southbound;
    northbound = lane_count(destination, 1'b1) - northbound;
    $display("[%0d] reserve: %0d flits arrived southbound and %0d northbound", cycle, southbound, northbound);

    // only tile 2 has several senders on each lane, so only there both lanes stay busy
    if (destination == 2 &&
        (southbound * 10 < (southbound + northbound) * 4 || northbound * 10 < (southbound + northbound) * 4)) begin
      fail("reserve: the agent port did not alternate between two busy lanes");
    end
    drain("reserve");
    u_ref.model.reserve_check_on = 1'b0;
    $display("[%0d] reserve: worst measured head wait %0d cycles at stop %0d, bound %0d + 36 + %0d", cycle,
             u_ref.model.reserve_worst, u_ref.model.reserve_worst_stop, count, u_ref.model.reserve_allowance);
    $display("FIGURE reserve_wait_max_%0d %0d", count, u_ref.model.reserve_worst);
  endtask

  // Fill the bridge REQ queue while the mesh keeps its REQ credits, so that
  // every later REQ turns into a RETRY in its own slot and keeps it full
  task automatic hold_req_queue(int holder, int hold_cycles);
    u_mesh.model.credit_delay_min[0] = hold_cycles;
    u_mesh.model.credit_delay_max[0] = hold_cycles;
    for (int k = 0; k < MESH_CREDITS + 2; k++) begin
      agent_request(holder, OP_WRITE, line_of(pool_region(220, k), k));
    end
    for (int waited = 0; u_agents.model.outstanding[holder].num() > 2; waited++) begin
      if (waited > 500) begin
        abort("reserve: the mesh did not answer the WRITEs that fill the REQ queue");
      end
      @(negedge clk);
    end
  endtask

  // WRITEs at full rate from one agent
  function automatic void stream_writes(int s, bit on);
    u_agents.model.generate_on[s] = on;
    u_agents.model.rate[s] = 100;
    for (int k = 0; k < 5; k++) begin
      u_agents.model.weight[s][k] = k == 2;
    end
    u_agents.model.queue_target[s] = 4;
    u_agents.model.max_outstanding[s] = 40;
    u_agents.model.credit_delay_min[s] = 1;
    u_agents.model.credit_delay_max[s] = 1;
  endfunction

  // Send one flit from a tile into a lane whose every slot is full, and return
  // how long its head waited, from the send to its credit
  task automatic measure_head(int s, bit north, output longint waited);
    head_sent = -1;
    head_left = -1;
    head_stop = s;
    if (north) begin
      agent_request(s, OP_WRITE, line_of(pool_region(221, s), s));
    end else begin
      u_agents.model.peer(s, s + 3);
    end
    for (int k = 0; head_left < 0; k++) begin
      if (k > 1000) begin
        abort($sformatf("reserve: the head of tile %0d never left", s));
      end
      @(negedge clk);
    end
    head_stop = -1;
    waited = head_left - head_sent;
  endtask

  // The head of a lane whose slots are all full leaves only through its own
  // claim. The token goes on the slot passing when the wait counter reaches
  // the count, and the slot comes back one round trip later, so the wait from
  // send to credit is exactly the count plus 18 plus the receive register,
  // the queue write and the credit register.
  task automatic reserve_exact_phase(int count);
    longint waited;
    longint start;
    $display("[%0d] reserve: count %0d, tile 0 behind a lane of RETRYs", cycle, count);
    reg_write(REG_RESERVE, 32'(count));
    expect_reg(REG_RESERVE, 32'hFF, 32'(count), "RESERVE");
    bound_on(count, 1'b1);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.credit_delay_min[s] = 1;
      u_agents.model.credit_delay_max[s] = 1;
    end

    // tile 1's WRITEs fill the northbound slots into tile 0, and as RETRYs the
    // southbound ones out of the bridge
    hold_req_queue(4, 3 * count + 200);
    stream_writes(1, 1'b1);
    wait_cycles(40);
    for (int north = 0; north < 2; north++) begin
      measure_head(0, north, waited);
      $display("[%0d] reserve: tile 0 %s head waited %0d cycles", cycle, north ? "northbound" : "southbound",
               waited);
      if (waited < count + 21 || waited > count + 36 + 3) begin
        fail($sformatf("reserve: tile 0 %s head waited %0d cycles in a full lane, expected %0d to %0d",
                       north ? "northbound" : "southbound", waited, count + 21, count + 36 + 3));
      end
      wait_cycles(20);
    end
    stream_writes(1, 1'b0);
    u_mesh.model.credit_delay_min[0] = 1;
    u_mesh.model.credit_delay_max[0] = 2;
    drain("reserve exact");

    // tile 0's own WRITEs come back as RETRYs in every slot out of the bridge,
    // so a mesh RSP leaves only through the bridge's claim. Its token rides a
    // RETRY to tile 0, which must go into the kept entry on its first pass.
    hold_req_queue(4, 3 * count + 200);
    stream_writes(0, 1'b1);
    wait_cycles(40);
    u_ref.model.retry_latency_worst[0] = 0;
    u_ref.model.latency_to[3] = -1;
    u_mesh.model.push_rsp(3);
    start = cycle;
    wait_cycles(count + 80);
    $display("[%0d] reserve: mesh RSP behind RETRYs took %0d cycles, worst RETRY to tile 0 %0d", cycle,
             u_ref.model.latency_to[3], u_ref.model.retry_latency_worst[0]);
    if (u_ref.model.latency_to[3] < count + 18 + 8 || u_ref.model.latency_to[3] > count + 36 + 8) begin
      fail($sformatf("reserve: mesh RSP to tile 3 took %0d cycles behind a full lane, expected %0d to %0d",
                     u_ref.model.latency_to[3], count + 18 + 8, count + 36 + 8));
    end

    // a RETRY takes 8 cycles from tile 0 back to tile 0 when it is ejected on
    // its first pass, as the scoreboard counts a REQ's time
    if (u_ref.model.retry_latency_worst[0] != 8) begin
      fail($sformatf("reserve: a RETRY took %0d cycles back to tile 0, so it was not ejected on its first pass",
                     u_ref.model.retry_latency_worst[0]));
    end
    stream_writes(0, 1'b0);
    u_mesh.model.credit_delay_min[0] = 1;
    u_mesh.model.credit_delay_max[0] = 2;
    drain("reserve exact bridge");
    bound_off(count);
  endtask

  // Every other tile sends to one destination whose agent holds its credits.
  // The ring then fills with flits for it, and only a flit in a token slot
  // can still enter the destination, into the kept entry, which is free.
  // While the agent holds its credits, exactly as many flits leave the
  // inject queues as the destination holds, its agent's four and both eject
  // queues with the kept entry, plus one in each of the 18 ring slots.
  task automatic stalled_destination_phase(int destination);
    longint left;
    longint expected;
    longint delivered;
    $display("[%0d] reserve: agent %0d holds its credits, count 48", cycle, destination);
    reg_write(REG_RESERVE, 32'd48);
    u_ref.model.reserve_sources = '0;
    u_agents.model.credit_delay_min[destination] = 300;
    u_agents.model.credit_delay_max[destination] = 300;
    left = 0;
    delivered = u_agents.model.received[destination];
    for (int s = 0; s < STOPS; s++) begin
      left -= u_ref.model.leave_count[s];
      if (s != destination) begin
        u_agents.model.generate_on[s] = 1'b1;
        u_agents.model.rate[s] = 100;
        for (int k = 0; k < 4; k++) begin
          u_agents.model.weight[s][k] = 0;
        end
        u_agents.model.weight[s][4] = 1;
        u_agents.model.queue_target[s] = 4;
        u_agents.model.credit_delay_min[s] = 1;
        u_agents.model.credit_delay_max[s] = 2;
        u_agents.model.peer_destination[s][0] = destination;
        u_agents.model.peer_destination[s][1] = destination;
      end
    end

    // count the flits that left while the agent still holds its credits
    wait_cycles(260);
    for (int s = 0; s < STOPS; s++) begin
      left += u_ref.model.leave_count[s];
    end
    expected = AGENT_CREDITS + 2 * EJECT_DEPTH + 18;
    $display("[%0d] reserve: %0d flits left the inject queues toward stalled agent %0d, %0d delivered", cycle, left,
             destination, u_agents.model.received[destination] - delivered);
    if (left != expected) begin
      fail($sformatf("reserve: %0d flits left toward agent %0d holding its credits, expected %0d", left, destination,
                     expected));
    end
    u_agents.model.credit_delay_min[destination] = 2;
    u_agents.model.credit_delay_max[destination] = 2;
    drain("reserve stalled destination");
  endtask

  // Tile 0 alone sends to tile 7, whose agent holds every credit, until the
  // ring is full and tile 0's one token flit waits for the kept entry of
  // tile 7. Each single credit then lets the port send the kept entry, and a
  // token flit that arrives in that cycle or later takes its place, so the
  // token flit enters on its next pass, 0 to 17 cycles after the send, and
  // its claim reaches tile 0 ten hops after that. The head of tile 0 therefore
  // leaves 10 to 27 cycles after the delivery, which comes a cycle after the
  // send. The credits come one cycle later in each round, so that they meet
  // the token flit at every point of its round trip.
  task automatic single_credit_phase();
    longint previous;
    longint waited;
    int     waits;
    string  line;
    $display("[%0d] reserve: agent 7 holds its credits and returns them one at a time, count 4", cycle);
    reg_write(REG_RESERVE, 32'd4);
    u_ref.model.reserve_sources = '0;
    u_agents.model.credit_delay_min[7] = 100000;
    u_agents.model.credit_delay_max[7] = 100000;
    u_agents.model.generate_on[0] = 1'b1;
    u_agents.model.rate[0] = 100;
    for (int k = 0; k < 4; k++) begin
      u_agents.model.weight[0][k] = 0;
    end
    u_agents.model.weight[0][4] = 1;
    u_agents.model.queue_target[0] = 4;
    u_agents.model.peer_destination[0][0] = 7;
    u_agents.model.peer_destination[0][1] = 7;
    wait_cycles(200);

    // release one credit in each round, each a cycle later behind tile 0's last credit
    start_arrival_log();
    line = "";
    for (int round = 0; round < 19; round++) begin
      previous = u_ref.model.leave_cycle[0];
      while (u_ref.model.cycle < previous + 12 + round) begin
        @(negedge clk);
      end
      u_agents.model.credit_due[7][0] = u_agents.model.cycle + 1;
      waits = 0;
      while (u_ref.model.arrival_cycle[7].size() <= round || u_ref.model.leave_cycle[0] <= previous) begin
        @(negedge clk);
        waits++;
        if (waits > 200) begin
          abort($sformatf("reserve: round %0d of single credits to agent 7 did not end", round));
        end
      end
      waited = u_ref.model.leave_cycle[0] - u_ref.model.arrival_cycle[7][round];
      line = {line, $sformatf(" %0d", waited)};
      if (waited < 10 || waited > 27) begin
        fail($sformatf("reserve: head of tile 0 left %0d cycles after a single delivery at tile 7, expected 10 to 27",
                       waited));
      end
    end
    u_ref.model.source_log_on = 1'b0;
    $display("[%0d] reserve: tile 0's head left after%s cycles", cycle, line);

    // return the held credits
    u_agents.model.generate_on[0] = 1'b0;
    foreach (u_agents.model.credit_due[7][i]) begin
      u_agents.model.credit_due[7][i] = u_agents.model.cycle + 2 + i;
    end
    u_agents.model.last_credit_due[7] = u_agents.model.cycle + 2 + u_agents.model.credit_due[7].size();
    u_agents.model.credit_delay_min[7] = 2;
    u_agents.model.credit_delay_max[7] = 2;
    drain("reserve single credits");
  endtask

  // Tiles 4 to 7 answer snoops DIRTY and stream RSPs northbound to tile 0,
  // so that tiles 2 and 3 starve and put their tokens on answers bound for
  // the bridge. With the SRSP credits back in the cycle after each answer,
  // the bound is asserted on every head. With longer credit delays the bound
  // is only measured.
  task automatic bridge_answers_phase(int set, int credit_delay);
    region_t regions [$];
    longint  forwarded;
    $display("[%0d] reserve: DIRTY answers to the bridge while tiles 2 and 3 starve, SRSP credits after %0d, count 18",
             cycle, credit_delay);
    for (int k = 0; k < 8; k++) begin
      regions.push_back(pool_region(set, k));
      agent_request(4 + k % 4, OP_READ, line_of(regions[k], k));
    end
    wait_agents_done("reserve answers fill", 3000);
    for (int k = 0; k < 8; k++) begin
      u_agents.model.make_dirty(4 + k % 4, regions[k]);
    end
    reg_write(REG_RESERVE, 32'd18);
    bound_on(18, credit_delay <= 1);

    // stream toward tile 0 with the SRSP credits as given
    u_mesh.model.credit_delay_min[1] = credit_delay;
    u_mesh.model.credit_delay_max[1] = credit_delay;
    for (int s = 2; s < STOPS; s++) begin
      u_agents.model.generate_on[s] = 1'b1;
      u_agents.model.rate[s] = 100;
      for (int k = 0; k < 4; k++) begin
        u_agents.model.weight[s][k] = 0;
      end
      u_agents.model.weight[s][4] = 1;
      u_agents.model.queue_target[s] = 4;
      u_agents.model.credit_delay_min[s] = 1;
      u_agents.model.credit_delay_max[s] = 2;
      u_agents.model.peer_destination[s][0] = 0;
      u_agents.model.peer_destination[s][1] = 0;
    end
    u_agents.model.credit_delay_min[0] = 2;
    u_agents.model.credit_delay_max[0] = 2;
    wait_cycles(40);

    // snoop every dirty region
    forwarded = u_ref.model.dirty_forwards;
    foreach (regions[k]) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(regions[k], k));
    end
    wait_cycles(300);
    u_mesh.model.credit_delay_min[1] = 1;
    u_mesh.model.credit_delay_max[1] = 1;

    // a lost answer leaves its snoop open for ever, so fail early
    stop_traffic();
    wait_quiet("reserve answers", 2000);
    drain("reserve answers");
    if (u_ref.model.dirty_forwards - forwarded != 8) begin
      fail($sformatf("reserve: %0d of 8 DIRTY answers reached the mesh", u_ref.model.dirty_forwards - forwarded));
    end
    bound_off(18);
  endtask

  // Hold the SRSP credits for 150 cycles, which mesh rule 1 forbids, to show
  // what late credits do (Pequin-RMS design review, T1). The answers stall in
  // the bridge's SRSP queue, so the waits are only measured, and once the
  // credits are home every answer must have reached the mesh. The port check
  // counts the late edges here instead of failing, and the phase fails if it
  // saw none.
  task automatic late_srsp_credit_phase(int set);
    longint late_before;
    $display("[%0d] reserve: SRSP credits held for 150 cycles, outside mesh rule 1 on purpose", cycle);
    late_before = u_mesh.late_srsp_edges;
    u_mesh.late_srsp_allowed = 1'b1;
    bridge_answers_phase(set, 150);
    u_mesh.late_srsp_allowed = 1'b0;
    $display("[%0d] reserve: %0d edges with an SRSP credit owed past mesh rule 1", cycle,
             u_mesh.late_srsp_edges - late_before);
    if (u_mesh.late_srsp_edges == late_before) begin
      fail("reserve: the held SRSP credits never came back late, so the phase kept mesh rule 1");
    end
  endtask

  // Measure the head of every stop, asserting the bound when asked
  function automatic void bound_on(int count, bit check);
    u_ref.model.reserve_count = count;
    u_ref.model.reserve_sources = 9'h1FF;
    u_ref.model.reserve_worst = 0;
    u_ref.model.reserve_check_on = check;
  endfunction

  function automatic void bound_off(int count);
    string note;
    note = "";
    if (!u_ref.model.reserve_check_on) begin
      note = ", not asserted";
    end
    $display("[%0d] reserve: worst measured head wait %0d cycles at stop %0d, bound %0d + 36 + %0d%s", cycle,
             u_ref.model.reserve_worst, u_ref.model.reserve_worst_stop, count, u_ref.model.reserve_allowance, note);
    u_ref.model.reserve_check_on = 1'b0;
    u_ref.model.reserve_sources = '0;
  endfunction

  // Deliveries to a tile so far that came along one lane
  function automatic longint lane_count(int destination, bit northbound);
    longint total;
    total = 0;
    for (int k = 0; k < 9; k++) begin
      if ((k > destination && k < BRIDGE) == northbound) begin
        total += u_agents.model.received_from[destination][k];
      end
    end
    return total;
  endfunction

  // Tile 2 takes flits on both lanes, tile 0 on the northbound lane only and
  // tile 7 on the southbound one, so that every lane of every stop starves once
  // The mesh returns each SRSP credit in the cycle after the answer, the
  // latest that its rules allow. The phases that stall an agent or hold the
  // mesh's credits break the interface rules on purpose, and count 2 is below
  // the counts that the bound is claimed for, so those check their own
  // figures instead of the bound.
  task automatic run_reserve();
    watchdog_limit = 20000;
    reserve_phase(32, 2);
    reg_write(REG_RESERVE, 32'd24);
    expect_reg(REG_RESERVE, 32'hFF, 32'd24, "RESERVE");
    reserve_phase(24, 0);
    reg_write(REG_RESERVE, 32'd18);
    expect_reg(REG_RESERVE, 32'hFF, 32'd18, "RESERVE");
    reserve_phase(18, 7);

    // below 18 the bound is not derived, so only delivery is checked, with
    // tokens on nearly every slot that reaches the destination
    reg_write(REG_RESERVE, 32'd2);
    expect_reg(REG_RESERVE, 32'hFF, 32'd2, "RESERVE");
    reserve_phase(2, 7);

    // 67 has a bit above the low six, and 255 keeps the counter saturated
    // while the claim comes round
    reserve_exact_phase(67);
    reserve_exact_phase(255);

    // stall a destination fed on both lanes, then the one at the fold
    stalled_destination_phase(5);
    stalled_destination_phase(7);
    single_credit_phase();
    bridge_answers_phase(232, 1);
    late_srsp_credit_phase(233);
  endtask

  // Snoops and REQs of the replay phases, followed by address. An input
  // counts in the cycle that drove it, an output in the cycle that shows it.
  longint port_cycle;
  int     watch_snoop_tag [logic [51:0]];
  longint watch_arrival [int];
  longint watch_delivery [int];
  longint watch_end [int];
  int     watch_end_opcode [int];
  int     watch_request_stop [logic [51:0]];
  longint watch_request_sent [logic [51:0]];
  longint watch_request_done [logic [51:0]];
  bit     watch_request_retried [logic [51:0]];
  int     mesh_call_delay;
  int     agent_call_delay;

  int     stream_round;

  initial begin
    port_cycle = 0;
    mesh_call_delay = 1;
    agent_call_delay = 1;
    stream_round = 0;
  end

  always @(negedge clk) begin
    port_cycle++;
    if (rst_n === 1'b1) begin
      logic [51:0] address;
      int          tag;

      // snoops from the adapter
      address = flit_address(mesh_rx_flit);
      if (mesh_rx_valid === 1'b1 && flit_class(mesh_rx_flit) == CLASS_SNP && watch_snoop_tag.exists(address)) begin
        tag = watch_snoop_tag[address];
        if (flit_tag(mesh_rx_flit) == tag && !watch_arrival.exists(tag)) begin
          watch_arrival[tag] = port_cycle - 1;
        end
      end

      // REQs from the agents, and the SNPs and RETRYs delivered to them
      for (int s = 0; s < STOPS; s++) begin
        address = flit_address(agent_rx_flit[s]);
        if (agent_rx_valid[s] === 1'b1 && flit_class(agent_rx_flit[s]) == CLASS_REQ &&
            watch_request_stop.exists(address)) begin
          if (watch_request_stop[address] == s && !watch_request_sent.exists(address)) begin
            watch_request_sent[address] = port_cycle - 1;
          end
        end
        address = flit_address(agent_tx_flit[s]);
        if (agent_tx_valid[s] === 1'b1 && flit_class(agent_tx_flit[s]) == CLASS_SNP &&
            flit_opcode(agent_tx_flit[s]) != OP_BACK_INVALIDATE && watch_snoop_tag.exists(address)) begin
          tag = watch_snoop_tag[address];
          if (!watch_delivery.exists(tag)) begin
            watch_delivery[tag] = port_cycle;
          end
        end
        if (agent_tx_valid[s] === 1'b1 && flit_class(agent_tx_flit[s]) == CLASS_RSP &&
            flit_opcode(agent_tx_flit[s]) == OP_RETRY && watch_request_stop.exists(address)) begin
          if (watch_request_stop[address] == s && !watch_request_done.exists(address)) begin
            watch_request_done[address] = port_cycle;
            watch_request_retried[address] = 1'b1;
          end
        end
      end

      // REQs and snoop answers to the mesh
      address = flit_address(mesh_tx_flit);
      tag = flit_tag(mesh_tx_flit);
      if (mesh_tx_valid === 1'b1 && flit_class(mesh_tx_flit) == CLASS_REQ && watch_request_stop.exists(address)) begin
        if (watch_request_stop[address] == flit_source(mesh_tx_flit) && !watch_request_done.exists(address)) begin
          watch_request_done[address] = port_cycle;
          watch_request_retried[address] = 1'b0;
        end
      end
      if (mesh_tx_valid === 1'b1 && flit_class(mesh_tx_flit) == CLASS_SRSP &&
          (flit_opcode(mesh_tx_flit) == OP_COMPLETE || flit_opcode(mesh_tx_flit) == OP_NOT_PRESENT) &&
          watch_arrival.exists(tag) && !watch_end.exists(tag)) begin
        watch_end[tag] = port_cycle;
        watch_end_opcode[tag] = flit_opcode(mesh_tx_flit);
      end
    end
  end

  function automatic void watch_clear();
    watch_snoop_tag.delete();
    watch_arrival.delete();
    watch_delivery.delete();
    watch_end.delete();
    watch_end_opcode.delete();
    watch_request_stop.delete();
    watch_request_sent.delete();
    watch_request_done.delete();
    watch_request_retried.delete();
  endfunction

  // Queue a snoop at the adapter beside others of its region, and follow it
  function automatic int watch_snoop(int opcode, logic [51:0] address);
    int tag;
    u_mesh.model.repeat_region = 1'b1;
    if (!u_mesh.model.snoop(opcode, address)) begin
      u_mesh.model.repeat_region = 1'b0;
      return -1;
    end
    u_mesh.model.repeat_region = 1'b0;
    tag = (u_mesh.model.next_snoop_tag + 63) % 64;
    watch_snoop_tag[address] = tag;
    return tag;
  endfunction

  function automatic bit watch_request(int s, int opcode, logic [51:0] address);
    watch_request_stop[address] = s;
    if (opcode == OP_WRITE) begin
      return u_agents.model.write_back(s, region_of(address));
    end
    return u_agents.model.request(s, opcode, address);
  endfunction

  function automatic bit watch_settled(int tags [$], logic [51:0] requests [$]);
    foreach (tags[i]) begin
      if (!watch_end.exists(tags[i])) begin
        return 1'b0;
      end
    end
    foreach (requests[i]) begin
      if (!watch_request_done.exists(requests[i])) begin
        return 1'b0;
      end
    end
    return u_mesh.model.snoop_credits == MESH_CREDITS;
  endfunction

  // Wait for every followed answer and the SNP credits
  task automatic watch_wait(string label, int tags [$], logic [51:0] requests [$], int limit, output bit settled);
    int waited;
    waited = 0;
    settled = 1'b0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (watch_settled(tags, requests)) begin
        settled = 1'b1;
        return;
      end
    end
    watch_report(label, tags, requests, limit);
  endtask

  // Say which followed snoops and REQs are still open
  function automatic void watch_report(string label, int tags [$], logic [51:0] requests [$], int limit);
    foreach (tags[i]) begin
      if (!watch_end.exists(tags[i])) begin
        string delivery;
        delivery = "its SNP never delivered";
        if (watch_delivery.exists(tags[i])) begin
          delivery = "its SNP delivered";
        end
        fail($sformatf("%s: snoop mesh tag %0d not answered %0d cycles after the first snoop, %s", label,
                       tags[i], limit, delivery));
      end
    end
    foreach (requests[i]) begin
      if (!watch_request_done.exists(requests[i])) begin
        fail($sformatf("%s: REQ of tile %0d to %013h neither sent to the mesh nor retried within %0d cycles",
                       label, watch_request_stop[requests[i]], requests[i], limit));
      end
    end
    if (u_mesh.model.snoop_credits != MESH_CREDITS) begin
      fail($sformatf("%s: adapter holds %0d of %0d SNP credits, the rest never returned", label,
                     u_mesh.model.snoop_credits, MESH_CREDITS));
    end
  endfunction

  // Bring a stopped fabric back with rst_n, the one way out of a hang
  task automatic recover(string label);
    $display("[%0d] %s: stopped, ring reset to go on with the run", cycle, label);
    u_mesh.model.report();
    stop_traffic();
    reset_both();
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 0;
  endtask

  // Name a cycle from s, or none
  function automatic string at(longint start, int table_kind, int key);
    longint value;
    case (table_kind)
      0: begin
        if (!watch_arrival.exists(key)) begin
          return "none";
        end
        value = watch_arrival[key];
      end
      1: begin
        if (!watch_delivery.exists(key)) begin
          return "none";
        end
        value = watch_delivery[key];
      end
      default: begin
        if (!watch_end.exists(key)) begin
          return "none";
        end
        value = watch_end[key];
      end
    endcase
    return $sformatf("s+%0d", value - start);
  endfunction

  function automatic longint since(longint start, longint value);
    return value - start;
  endfunction

  // Check the order of snoops of one region, each a hit. With SRSP credits
  // back in the next cycle and no other answers, a COMPLETE that has left the
  // directory is on mesh_tx_flit before the next lookup's SNP reaches a tile.
  function automatic void check_snoop_order(string label, int tags [$], longint start);
    foreach (tags[i]) begin
      string answer;
      answer = "COMPLETE";
      if (watch_end_opcode.exists(tags[i]) && watch_end_opcode[tags[i]] == OP_NOT_PRESENT) begin
        answer = "NOT_PRESENT";
      end
      $display("  %s: mesh tag %0d arrived %s, SNP %s, %s %s", label, tags[i], at(start, 0, tags[i]),
               at(start, 1, tags[i]), answer, at(start, 2, tags[i]));
    end
    foreach (tags[i]) begin
      if (watch_end.exists(tags[i]) && watch_end_opcode[tags[i]] != OP_COMPLETE) begin
        fail($sformatf("%s: snoop mesh tag %0d of a held region was answered NOT_PRESENT", label, tags[i]));
      end else if (i > 0 && watch_delivery.exists(tags[i]) && watch_end.exists(tags[i]) &&
                   watch_delivery.exists(tags[i - 1]) && watch_end.exists(tags[i - 1])) begin
        if (watch_delivery[tags[i]] <= watch_end[tags[i - 1]]) begin
          fail($sformatf("%s: SNP of mesh tag %0d reached its tile in s+%0d, before the COMPLETE of mesh tag %0d (s+%0d), which arrived first on mesh_rx_flit",
                         label, tags[i], since(start, watch_delivery[tags[i]]), tags[i - 1],
                         since(start, watch_end[tags[i - 1]])));
        end
        if (watch_end[tags[i]] <= watch_end[tags[i - 1]]) begin
          fail($sformatf("%s: COMPLETE of mesh tag %0d left in s+%0d, before that of mesh tag %0d (s+%0d), which arrived first",
                         label, tags[i], since(start, watch_end[tags[i]]), tags[i - 1],
                         since(start, watch_end[tags[i - 1]])));
        end
      end
    end
  endfunction

  // Check a READ's wait from its send to the mesh
  function automatic void check_request_bound(string label, logic [51:0] address, int bound, longint start);
    longint waited;
    string  outcome;
    if (!watch_request_sent.exists(address) || !watch_request_done.exists(address)) begin
      return;
    end
    waited = watch_request_done[address] - watch_request_sent[address];
    outcome = "at the mesh";
    if (watch_request_retried[address]) begin
      outcome = "RETRY";
    end
    $display("  %s: READ of tile %0d sent s+%0d, %s s+%0d, %0d cycles, bound %0d", label,
             watch_request_stop[address], since(start, watch_request_sent[address]), outcome,
             since(start, watch_request_done[address]), waited, bound);
    if (waited > bound) begin
      fail($sformatf("%s: READ of another set from tile %0d waited %0d cycles for the mesh, bound %0d",
                     label, watch_request_stop[address], waited, bound));
    end
    if (watch_request_retried[address]) begin
      fail($sformatf("%s: READ of another set from tile %0d answered RETRY instead of going to the mesh",
                     label, watch_request_stop[address]));
    end
  endfunction

  // Measure the partners' delay from a call to the port, and the quiet
  // latency of a READ miss from tiles 0 and 1 to the mesh
  task automatic calibrate_ports(int set, output int read_idle [2]);
    int          tag;
    bit          settled;
    longint      start;
    int          tags [$];
    logic [51:0] requests [$];
    logic [51:0] miss;
    watch_clear();
    miss = line_of(make_region({2'b10, 24'h5EED01, 8'd1}, 8'd141), 0);
    start = port_cycle;
    tag = watch_snoop(OP_SNOOP_SHARED, miss);
    tags.push_back(tag);
    watch_wait("calibration snoop", tags, requests, 200, settled);
    if (settled) begin
      mesh_call_delay = int'(watch_arrival[tag] - start);
    end
    tags.delete();
    for (int s = 0; s < 2; s++) begin
      requests.delete();
      requests.push_back(line_of(pool_region(set, s), 0));
      start = port_cycle;
      if (!watch_request(s, OP_READ, requests[0])) begin
        abort($sformatf("calibration: tile %0d could not issue its READ", s));
      end
      watch_wait("calibration READ", tags, requests, 200, settled);
      read_idle[s] = 1000;
      if (settled) begin
        agent_call_delay = int'(watch_request_sent[requests[0]] - start);
        read_idle[s] = int'(watch_request_done[requests[0]] - watch_request_sent[requests[0]]);
      end
      wait_quiet("calibration", 1000);
    end
    $display("[%0d] calibration: adapter sends %0d cycles after a call, agents %0d, READ miss at the mesh after %0d cycles from tile 0 and %0d from tile 1",
             cycle, mesh_call_delay, agent_call_delay, read_idle[0], read_idle[1]);
  endtask

  // Wait for the cycle in which a call makes a transfer at s + offset
  task automatic wait_for_send(longint start, int offset, int call_delay);
    while (port_cycle < start + offset - call_delay) begin
      @(negedge clk);
    end
  endtask

  // Change the agents' answer delay a cycle after a snoop's SNP, so that the
  // change misses that SNP whatever the order of the processes on the edge
  task automatic answer_after_delivery(int tag, int delay, int limit);
    int waited;
    waited = 0;
    while (!watch_delivery.exists(tag) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    u_agents.model.answer_delay_min = delay;
    u_agents.model.answer_delay_max = delay;
  endtask

  // Check the READs of a stream against their bound
  function automatic void check_stream(string label, int s, logic [51:0] stream [$], int bound);
    longint worst;
    int     over;
    int     open;
    int     retried;
    worst = 0;
    over = 0;
    open = 0;
    retried = 0;
    foreach (stream[i]) begin
      if (!watch_request_sent.exists(stream[i]) || !watch_request_done.exists(stream[i])) begin
        open++;
      end else begin
        longint waited;
        waited = watch_request_done[stream[i]] - watch_request_sent[stream[i]];
        worst = waited > worst ? waited : worst;
        over += waited > bound ? 1 : 0;
        retried += watch_request_retried[stream[i]] ? 1 : 0;
      end
    end
    $display("  %s: %0d READs of other sets from tile %0d, %0d retried, longest wait %0d cycles, bound %0d", label,
             stream.size(), s, retried, worst, bound);
    if (over != 0) begin
      fail($sformatf("%s: %0d of %0d READs of other sets from tile %0d waited longer than %0d cycles for the mesh, the longest %0d",
                     label, over, stream.size(), s, bound, worst));
    end
    if (retried != 0) begin
      fail($sformatf("%s: %0d of %0d READs of other sets from tile %0d answered RETRY instead of going to the mesh",
                     label, retried, stream.size(), s));
    end
    if (open != 0) begin
      fail($sformatf("%s: %0d of %0d READs of other sets from tile %0d neither sent to the mesh nor retried",
                     label, open, stream.size(), s));
    end
  endfunction

  // Five snoops of a region that tile 7 holds, one a cycle from cycle s, the
  // first answered after first_delay. Tile 0 reads another set in s +
  // read_at, tile 7 writes a line of the region in s + write_at unless that
  // is negative, and with stream_bound set tile 1 reads other sets every 5
  // cycles until 160 cycles after the first answer. A hang is reported and
  // ended with rst_n.
  task automatic replay_phase(string label, region_t region, int first_delay, int read_at, int write_at,
                              region_t read_region, int read_bound, int stream_bound);
    int          tags [$];
    logic [51:0] requests [$];
    logic [51:0] stream [$];
    int          no_tags [$];
    logic [51:0] read_address;
    logic [51:0] write_address;
    longint      start;
    longint      call;
    longint      next_stream;
    longint      stream_end;
    bit          settled;
    bit          read_sent;
    bit          write_sent;
    bit          delivery_seen;
    bit          delay_changed;
    int          waited;
    int          limit;
    $display("[%0d] %s: five snoops of one region, the first answered after %0d cycles", cycle, label,
             first_delay);
    watch_clear();
    if (!u_agents.model.holds(7, region)) begin
      agent_request(7, OP_READ, line_of(region, 0));
      wait_agents_done({label, " fill"}, 2000);
    end
    if (write_at >= 0) begin
      u_agents.model.make_dirty(7, region);
      write_address = u_agents.model.held[7][region].line;
      requests.push_back(write_address);
    end
    read_address = line_of(read_region, 3);
    requests.push_back(read_address);
    u_agents.model.answer_delay_min = first_delay;
    u_agents.model.answer_delay_max = first_delay;
    stream_round++;

    // five snoops, one a cycle, lines 1 to 5
    call = port_cycle;
    for (int k = 1; k <= 5; k++) begin
      int tag;
      tag = watch_snoop(OP_SNOOP_SHARED, line_of(region, k));
      if (tag < 0) begin
        abort($sformatf("%s: the adapter has no free tag for snoop %0d", label, k));
      end
      tags.push_back(tag);
    end
    start = call + mesh_call_delay;

    // send the WRITE, the READ and the stream on their cycles, and answer at
    // once from the cycle after the first SNP
    read_sent = 1'b0;
    write_sent = write_at < 0;
    delivery_seen = 1'b0;
    delay_changed = first_delay == 0;
    next_stream = start + 1 - agent_call_delay;
    stream_end = stream_bound > 0 ? start + first_delay + 160 - agent_call_delay : 0;
    limit = first_delay + 600;
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < limit) begin
      if (!write_sent && port_cycle >= start + write_at - agent_call_delay) begin
        if (!watch_request(7, OP_WRITE, write_address)) begin
          abort($sformatf("%s: tile 7 could not write back its line of the region", label));
        end
        write_sent = 1'b1;
      end
      if (!read_sent && port_cycle >= start + read_at - agent_call_delay) begin
        if (!watch_request(0, OP_READ, read_address)) begin
          abort($sformatf("%s: tile 0 could not issue its READ", label));
        end
        read_sent = 1'b1;
      end
      if (port_cycle >= next_stream && port_cycle < stream_end) begin
        logic [51:0] address;
        address = line_of(pool_region(150 + stream.size() % 100, stream_round), 7);
        if (!watch_request(1, OP_READ, address)) begin
          abort($sformatf("%s: tile 1 could not issue a READ", label));
        end
        stream.push_back(address);
        next_stream = port_cycle + 5;
      end
      if (!delay_changed) begin
        if (delivery_seen) begin
          u_agents.model.answer_delay_min = 0;
          u_agents.model.answer_delay_max = 0;
          delay_changed = 1'b1;
        end
        delivery_seen = watch_delivery.exists(tags[0]);
      end
      @(negedge clk);
      waited++;
      settled = read_sent && write_sent && port_cycle >= stream_end && watch_settled(tags, requests) &&
                watch_settled(no_tags, stream);
    end

    // report what is open, the order of the snoops and the READs' waits
    if (!settled) begin
      watch_report(label, tags, requests, limit);
    end
    start = watch_arrival.exists(tags[0]) ? watch_arrival[tags[0]] : start;
    if (write_at >= 0 && watch_request_sent.exists(write_address)) begin
      $display("  %s: WRITE of tile 7 sent s+%0d", label, since(start, watch_request_sent[write_address]));
    end
    check_snoop_order(label, tags, start);
    check_request_bound(label, read_address, read_bound, start);
    if (stream_bound > 0) begin
      check_stream(label, 1, stream, stream_bound);
    end
    if (!settled) begin
      recover(label);
      return;
    end
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 0;
    wait_quiet(label, 2000);
  endtask

  // Snoops X, A and B (mesh tags 42 to 44) of a region that tile 4 holds. X
  // is answered 60 cycles after its SNP, A arrives 10 cycles after X, and B
  // arrives b_offset cycles from X's COMPLETE as the calibration trial found it.
  task automatic snoop_order_trial(region_t region, bit with_b, int b_offset, ref int complete_after);
    int     tags [$];
    logic [51:0] requests [$];
    string  label;
    longint start;
    bit     settled;
    label = "same_set order, calibration";
    if (with_b) begin
      label = $sformatf("same_set order, B at C%s%0d", b_offset < 0 ? "-" : "+", b_offset < 0 ? -b_offset : b_offset);
    end
    watch_clear();
    u_mesh.model.next_snoop_tag = 42;
    u_agents.model.answer_delay_min = 60;
    u_agents.model.answer_delay_max = 60;
    start = port_cycle + mesh_call_delay;
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(region, 1)));
    wait_for_send(start, 10, mesh_call_delay);
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(region, 2)));
    answer_after_delivery(tags[0], 0, 100);
    if (with_b && watch_delivery.exists(tags[0])) begin
      wait_for_send(watch_delivery[tags[0]], complete_after + b_offset, mesh_call_delay);
      tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(region, 3)));
    end
    watch_wait(label, tags, requests, 1000, settled);
    start = watch_arrival.exists(tags[0]) ? watch_arrival[tags[0]] : start;
    if (!with_b && settled) begin
      complete_after = int'(watch_end[tags[0]] - watch_delivery[tags[0]]);
    end
    if (with_b && settled) begin
      longint lead;
      lead = watch_end[tags[0]] - watch_arrival[tags[2]];
      $display("  %s: B arrived in C%s%0d, C being the cycle of X's COMPLETE", label, lead > 0 ? "-" : "+",
               lead > 0 ? lead : -lead);
    end
    check_snoop_order(label, tags, start);
    if (!settled) begin
      recover(label);
      return;
    end
    wait_quiet(label, 2000);
  endtask

  // Snoops of two regions wait together. X1 of R1 (tile 4) and X2 of R2
  // (tile 5) are answered late, P of R2 and A of R1 wait behind them, and B
  // of R1 arrives once P has ended, so that A and B wake together with X1.
  task automatic snoop_pick_trial(region_t first, region_t second);
    int          tags [$];
    int          other [$];
    int          every [$];
    logic [51:0] requests [$];
    longint      start;
    bit          settled;
    watch_clear();
    u_agents.model.answer_delay_min = 150;
    u_agents.model.answer_delay_max = 150;
    start = port_cycle + mesh_call_delay;
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 4)));
    answer_after_delivery(tags[0], 60, 100);
    other.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(second, 4)));
    answer_after_delivery(other[0], 0, 100);
    other.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(second, 5)));
    wait_cycles(2);
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 5)));
    while (!watch_end.exists(other[1]) && port_cycle < start + 400) begin
      @(negedge clk);
    end
    wait_cycles(4);
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 6)));
    every = tags;
    every.push_back(other[0]);
    every.push_back(other[1]);
    watch_wait("same_set pick", every, requests, 1000, settled);
    start = watch_arrival.exists(tags[0]) ? watch_arrival[tags[0]] : start;
    if (settled) begin
      $display("  same_set pick: B arrived %0d cycles before X1's COMPLETE", watch_end[tags[0]] - watch_arrival[tags[2]]);
    end
    check_snoop_order("same_set pick, first region", tags, start);
    check_snoop_order("same_set pick, second region", other, start);
    if (!settled) begin
      recover("same_set pick");
      return;
    end
    wait_quiet("same_set pick", 2000);
  endtask

  // Snoops of two regions wait in every entry up to older_entry. X1 of R1
  // (tile 4) is answered 250 cycles after its SNP and X2 of R2 (tile 5) after
  // 60. Snoops of R1 wait below newer_entry, snoops of R2 from there up, and
  // B of R1 in older_entry. Once the R2 snoops have ended, C of R1 takes the
  // lowest free entry, newer_entry, below the older B, and B must still go
  // first.
  task automatic snoop_entry_trial(region_t first, region_t second, int newer_entry, int older_entry);
    int          tags [$];
    int          other [$];
    int          every [$];
    logic [51:0] requests [$];
    string       label;
    longint      start;
    longint      waited;
    bit          settled;
    label = $sformatf("same_set entries, C in %0d below B in %0d", newer_entry, older_entry);
    watch_clear();
    u_agents.model.answer_delay_min = 250;
    u_agents.model.answer_delay_max = 250;
    start = port_cycle + mesh_call_delay;
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 8)));
    answer_after_delivery(tags[0], 60, 100);
    other.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(second, 8)));
    answer_after_delivery(other[0], 0, 100);

    // fill the entries in order, then B
    for (int entry = 0; entry < older_entry; entry++) begin
      if (entry < newer_entry) begin
        tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 9 + entry)));
      end else begin
        other.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(second, 9 + entry)));
      end
    end
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 12)));

    // send C once every snoop of R2 has ended
    waited = 0;
    while (!watch_end.exists(other[other.size() - 1]) && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(first, 13)));
    every = tags;
    foreach (other[i]) begin
      every.push_back(other[i]);
    end
    foreach (every[i]) begin
      if (every[i] < 0) begin
        abort($sformatf("%s: the adapter had no free tag for a snoop", label));
      end
    end
    watch_wait(label, every, requests, 1000, settled);
    start = watch_arrival.exists(tags[0]) ? watch_arrival[tags[0]] : start;
    if (settled) begin
      $display("  %s: C arrived %0d cycles before X1's COMPLETE", label,
               watch_end[tags[0]] - watch_arrival[tags[tags.size() - 1]]);
    end
    check_snoop_order({label, ", first region"}, tags, start);
    check_snoop_order({label, ", second region"}, other, start);
    if (!settled) begin
      recover(label);
      return;
    end
    wait_quiet(label, 2000);
  endtask

  // Snoops of one region in their order on mesh_rx_flit
  task automatic snoop_order_phase();
    region_t first;
    region_t second;
    int      complete_after;
    int      read_idle [2];
    $display("[%0d] same_set: three snoops of one region, the third near the first's COMPLETE", cycle);
    first = pool_region(39, 0);
    second = pool_region(39, 1);
    calibrate_ports(139, read_idle);
    agent_request(4, OP_READ, line_of(first, 0));
    agent_request(5, OP_READ, line_of(second, 0));
    wait_agents_done("same_set order fill", 2000);
    complete_after = 70;
    snoop_order_trial(first, 1'b0, 0, complete_after);
    for (int offset = -8; offset <= 4; offset++) begin
      if (!u_agents.model.holds(4, first)) begin
        agent_request(4, OP_READ, line_of(first, 0));
        wait_agents_done("same_set order fill", 2000);
      end
      snoop_order_trial(first, 1'b1, offset, complete_after);
    end
    $display("[%0d] same_set: snoops of two regions waiting together", cycle);
    if (!u_agents.model.holds(4, first) || !u_agents.model.holds(5, second)) begin
      agent_request(4, OP_READ, line_of(first, 0));
      agent_request(5, OP_READ, line_of(second, 0));
      wait_agents_done("same_set order fill", 2000);
    end
    snoop_pick_trial(first, second);
    $display("[%0d] same_set: a later snoop of a region in a lower replay entry than an earlier one", cycle);
    for (int older = 1; older < 4; older++) begin
      for (int newer = 0; newer < older; newer++) begin
        if (!u_agents.model.holds(4, first) || !u_agents.model.holds(5, second)) begin
          agent_request(4, OP_READ, line_of(first, 0));
          agent_request(5, OP_READ, line_of(second, 0));
          wait_agents_done("same_set order fill", 2000);
        end
        snoop_entry_trial(first, second, newer, older);
      end
    end
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 3;
  endtask

  // Five snoops of one region in the replay queue from power-up. A READ of
  // another set gets its quiet latency plus 8 cycles, for the four replays of
  // the region, the tracker write of the snoop that ends, one new snoop and
  // one SRSP that may go ahead of it at M1 and on mesh_tx.
  task automatic replay_loop_phase();
    int read_idle [2];
    calibrate_ports(120, read_idle);
    replay_phase("tracker_full replay, first answered at once", pool_region(100, 0), 0, 30, -1,
                 pool_region(121, 0), read_idle[0] + 8, 0);
    replay_phase("tracker_full replay, first answered after 60", pool_region(101, 0), 60, 80, -1,
                 pool_region(122, 0), read_idle[0] + 8, 0);
    replay_phase("tracker_full replay, first answered after 300", pool_region(102, 0), 300, 80, -1,
                 pool_region(123, 0), read_idle[0] + 8, 0);
    replay_phase("tracker_full replay, READs from tile 1", pool_region(103, 0), 100, 80, -1,
                 pool_region(124, 0), read_idle[0] + 8, read_idle[1] + 8);
    replay_burst_phase();
  endtask

  // Snoop X of a region that tile 7 holds, answered 60 cycles after its SNP,
  // and three more of the region one a cycle, arriving offset cycles from
  // X's COMPLETE as the calibration trial found it
  task automatic replay_burst_trial(region_t region, bit with_burst, int offset, ref int complete_after);
    int          tags [$];
    logic [51:0] requests [$];
    string       label;
    longint      start;
    bit          settled;
    label = "tracker_full burst, calibration";
    if (with_burst) begin
      label = $sformatf("tracker_full burst at C%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    end
    watch_clear();
    if (!u_agents.model.holds(7, region)) begin
      agent_request(7, OP_READ, line_of(region, 0));
      wait_agents_done({label, " fill"}, 2000);
    end
    u_agents.model.answer_delay_min = 60;
    u_agents.model.answer_delay_max = 60;
    start = port_cycle + mesh_call_delay;
    tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(region, 1)));
    answer_after_delivery(tags[0], 0, 100);
    if (with_burst && watch_delivery.exists(tags[0])) begin
      wait_for_send(watch_delivery[tags[0]], complete_after + offset, mesh_call_delay);
      for (int k = 2; k <= 4; k++) begin
        tags.push_back(watch_snoop(OP_SNOOP_SHARED, line_of(region, k)));
      end
    end
    watch_wait(label, tags, requests, 800, settled);
    start = watch_arrival.exists(tags[0]) ? watch_arrival[tags[0]] : start;
    if (!with_burst && settled) begin
      complete_after = int'(watch_end[tags[0]] - watch_delivery[tags[0]]);
    end
    check_snoop_order(label, tags, start);
    if (!settled) begin
      recover(label);
      return;
    end
    wait_quiet(label, 2000);
  endtask

  // Three snoops of a region arriving one a cycle around the COMPLETE of a
  // first snoop of it
  task automatic replay_burst_phase();
    int complete_after;
    $display("[%0d] tracker_full: three snoops of a region around the first one's COMPLETE", cycle);
    complete_after = 70;
    replay_burst_trial(pool_region(104, 0), 1'b0, 0, complete_after);
    for (int offset = -6; offset <= 2; offset++) begin
      replay_burst_trial(pool_region(104, 0), 1'b1, offset, complete_after);
    end
  endtask

  // Five waiting snoops while agent rule 5 holds tile 7's first answer until
  // its WRITE of the region is done, and tile 0's READ of another set reaches
  // the bridge REQ queue ahead of that WRITE
  task automatic replay_write_phase();
    int read_idle [2];
    int index;
    calibrate_ports(120, read_idle);
    index = 0;
    for (int write_at = 0; write_at <= 8; write_at += 4) begin
      for (int read_at = 2; read_at <= 10; read_at += 4) begin
        replay_phase($sformatf("evict_race replay, WRITE s+%0d, READ s+%0d", write_at, read_at),
                     pool_region(104 + index, 0), 0, read_at, write_at, pool_region(121 + index, 0),
                     read_idle[0] + 8, 0);
        index++;
      end
    end
  endtask

  // Back-to-back REQs and snoops to one set
  task automatic run_same_set();
    region_t regions [$];
    region_t misses [$];
    longint  answered;
    longint  retried;
    int      first_tag [2];
    int      second_tag [2];
    real     rate;
    watchdog_limit = 30000;
    for (int k = 0; k < 12; k++) begin
      regions.push_back(pool_region(33, k));
    end
    u_agents.model.answer_delay_max = 3;

    // fill the eight ways in one burst, then read again from other agents
    $display("[%0d] same_set: eight allocations in one cycle", cycle);
    for (int s = 0; s < STOPS; s++) begin
      void'(u_agents.model.request(s, OP_READ, line_of(regions[s], s)));
    end
    wait_agents_done("same_set fill", 3000);
    for (int round = 1; round < 4; round++) begin
      $display("[%0d] same_set: hit round %0d", cycle, round);
      for (int s = 0; s < STOPS; s++) begin
        void'(u_agents.model.request(s, OP_READ, line_of(regions[(s + round) % 8], round)));
      end
      wait_agents_done("same_set hits", 3000);
    end

    // every agent reads or evicts one region in the same cycle, so that REQs
    // of one region follow each other through the directory
    $display("[%0d] same_set: READ and EVICT bursts to one region", cycle);
    for (int round = 0; round < 12; round++) begin
      region_t burst [$];
      burst.push_back(regions[round % 8]);
      for (int s = 0; s < STOPS; s++) begin
        if (u_agents.model.holds(s, burst[0]) && (s + round) % 3 != 0) begin
          void'(u_agents.model.request(s, OP_EVICT, region_base(burst[0])));
        end else begin
          void'(u_agents.model.request(s, OP_READ, line_of(burst[0], 16 + s)));
        end
      end
      wait_agents_done("same_set bursts", 3000);
      probe(burst, OP_SNOOP_SHARED);
    end

    // every agent reads one new region at once, which evicts a way
    $display("[%0d] same_set: eight READs of one new region", cycle);
    for (int s = 0; s < STOPS; s++) begin
      void'(u_agents.model.request(s, OP_READ, line_of(regions[8], s)));
    end
    wait_agents_done("same_set one region", 4000);
    probe(regions, OP_SNOOP_SHARED);

    // snoops of one set, one per cycle, all missing
    $display("[%0d] same_set: 400 snoops to one set", cycle);
    for (int k = 0; k < 64; k++) begin
      misses.push_back(make_region({2'b10, 24'h3C3C3C, 8'(k)}, 8'd34));
    end
    u_mesh.model.snoop_pool = misses;
    u_mesh.model.round_robin = 1'b1;
    u_mesh.model.invalidate_percent = 0;
    u_mesh.model.miss_percent = 0;
    u_mesh.model.snoop_rate = 100;
    u_mesh.model.snoop_limit = 400;
    u_mesh.model.first_send_cycle = -1;
    answered = u_mesh.model.not_present_count;
    u_mesh.model.snoop_on = 1'b1;
    wait_quiet("same_set misses", 5000);
    rate = real'(u_mesh.model.not_present_count - answered) /
           real'(u_mesh.model.last_answer_cycle - u_mesh.model.first_send_cycle);
    $display("FIGURE same_set_snoops_per_cycle %0.3f", rate);
    if (u_mesh.model.not_present_count - answered != 400) begin
      fail($sformatf("same_set: %0d of 400 snoops answered", u_mesh.model.not_present_count - answered));
    end
    if (rate < 0.95) begin
      fail($sformatf("same_set: snoops to one set filtered at %0.3f per cycle, below one per cycle", rate));
    end
    u_mesh.model.snoop_on = 1'b0;
    u_mesh.model.round_robin = 1'b0;
    u_mesh.model.snoop_limit = -1;

    // hit snoops to one set back to back
    $display("[%0d] same_set: hit snoops to one set back to back", cycle);
    for (int k = 0; k < 9; k++) begin
      mesh_snoop(k % 3 == 0 ? OP_SNOOP_INVALIDATE : OP_SNOOP_SHARED, line_of(regions[k], k));
    end
    wait_quiet("same_set hit snoops", 5000);

    // a snoop and a READ of one region meeting at every offset
    $display("[%0d] same_set: snoop against READ of one region", cycle);
    for (int i = 0; i < 28; i++) begin
      region_t     region;
      int          s;
      int          offset;
      int          opcode;
      region = regions[i % 9];
      s = i % 8;
      offset = i % 7 - 3;
      opcode = i % 2 == 0 ? OP_SNOOP_INVALIDATE : OP_SNOOP_SHARED;
      if (offset < 0) begin
        mesh_snoop(opcode, line_of(region, 3));
        wait_cycles(-offset);
        agent_request(s, OP_READ, line_of(region, i));
      end else begin
        agent_request(s, OP_READ, line_of(region, i));
        wait_cycles(offset);
        mesh_snoop(opcode, line_of(region, 3));
      end
      wait_quiet("same_set collision", 3000);
    end
    probe(regions, OP_SNOOP_SHARED);

    // snoop two cached regions again while their first snoops wait for
    // answers, so that both second snoops wait in the replay queue together
    $display("[%0d] same_set: a second snoop of each of two regions while the first waits", cycle);
    for (int k = 0; k < 2; k++) begin
      agent_request(k + 1, OP_READ, line_of(pool_region(36, k), k));
    end
    wait_agents_done("same_set repeated fill", 3000);
    u_agents.model.answer_delay_min = 100;
    u_agents.model.answer_delay_max = 100;
    for (int k = 0; k < 2; k++) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(pool_region(36, k), 1));
      first_tag[k] = (u_mesh.model.next_snoop_tag + 63) % 64;
      answer_first.delete(first_tag[k]);
      answer_last.delete(first_tag[k]);
    end
    wait_cycles(30);
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 3;
    u_mesh.model.repeat_region = 1'b1;
    for (int k = 0; k < 2; k++) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(pool_region(36, k), 2));
      second_tag[k] = (u_mesh.model.next_snoop_tag + 63) % 64;
      answer_first.delete(second_tag[k]);
      answer_last.delete(second_tag[k]);
    end
    u_mesh.model.repeat_region = 1'b0;
    wait_quiet("same_set repeated snoops", 1000);

    // check that the answers of a second snoop of a region follow the
    // COMPLETE of a first that hit
    for (int k = 0; k < 2; k++) begin
      if (!answer_first.exists(second_tag[k]) || !answer_last.exists(first_tag[k]) ||
          answer_first[second_tag[k]] <= answer_last[first_tag[k]]) begin
        fail($sformatf("same_set: second snoop of region %0d (tag %0d) answered before the first (tag %0d) ended", k,
                       second_tag[k], first_tag[k]));
      end
    end

    // a READ that misses in a set whose allocation waits for its
    // back-invalidation is answered RETRY, not held behind it
    $display("[%0d] same_set: a second allocation while the first waits", cycle);
    for (int k = 0; k < STOPS; k++) begin
      agent_request(k, OP_READ, line_of(pool_region(38, k), k));
    end
    wait_agents_done("same_set full set", 3000);
    u_agents.model.answer_delay_min = 150;
    u_agents.model.answer_delay_max = 150;
    agent_request(0, OP_READ, line_of(pool_region(38, 8), 0));
    wait_cycles(40);
    retried = u_agents.model.retried[1];
    agent_request(1, OP_READ, line_of(pool_region(38, 9), 0));
    wait_cycles(40);
    if (u_agents.model.retried[1] == retried) begin
      fail("same_set: a READ that missed in a set with an allocation in flight was not answered RETRY");
    end
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 3;
    wait_agents_done("same_set second allocation", 3000);
    snoop_order_phase();
    drain("same_set");
    hot_set_phase();
  endtask

  // REQs, back-invalidations and cross-die misses followed at the ports
  // during the hot-set load, each from its send to its answer
  bit         hot_watch;
  logic [7:0] hot_set;
  longint     hot_sent [STOPS][int];
  bit         hot_read [STOPS][int];
  longint     back_sent [STOPS][int];
  longint     miss_sent [int];
  longint     hot_answers;
  longint     hot_retries;
  longint     hot_reads_done;
  longint     hot_reads_sent;
  longint     hot_worst;
  longint     back_worst;
  longint     miss_worst;

  always @(negedge clk) begin
    if (hot_watch) begin
      for (int s = 0; s < STOPS; s++) begin
        flit_t sent;
        flit_t delivered;
        sent = agent_rx_flit[s];
        delivered = agent_tx_flit[s];
        if (agent_rx_valid[s] === 1'b1 && flit_class(sent) == CLASS_REQ) begin
          hot_sent[s][flit_tag(sent)] = cycle;
          hot_read[s][flit_tag(sent)] = flit_opcode(sent) == OP_READ && set_of(region_of(flit_address(sent))) == hot_set;
          hot_reads_sent += hot_read[s][flit_tag(sent)];
        end
        if (agent_rx_valid[s] === 1'b1 && flit_class(sent) == CLASS_SRSP && back_sent[s].exists(flit_tag(sent))) begin
          back_worst = cycle - back_sent[s][flit_tag(sent)] > back_worst ? cycle - back_sent[s][flit_tag(sent)] :
                                                                           back_worst;
          back_sent[s].delete(flit_tag(sent));
        end
        if (agent_tx_valid[s] === 1'b1 && flit_class(delivered) == CLASS_RSP && flit_source(delivered) == BRIDGE &&
            hot_sent[s].exists(flit_tag(delivered))) begin
          int tag;
          tag = flit_tag(delivered);
          hot_worst = cycle - hot_sent[s][tag] > hot_worst ? cycle - hot_sent[s][tag] : hot_worst;
          hot_answers++;
          if (flit_opcode(delivered) == OP_RETRY) begin
            hot_retries++;
          end else if (hot_read[s][tag]) begin
            hot_reads_done++;
          end
          hot_sent[s].delete(tag);
          hot_read[s].delete(tag);
        end
        if (agent_tx_valid[s] === 1'b1 && flit_class(delivered) == CLASS_SNP &&
            flit_opcode(delivered) == OP_BACK_INVALIDATE) begin
          back_sent[s][flit_tag(delivered)] = cycle;
        end
      end
      if (mesh_rx_valid === 1'b1 && flit_class(mesh_rx_flit) == CLASS_SNP) begin
        miss_sent[flit_tag(mesh_rx_flit)] = cycle;
      end
      if (mesh_tx_valid === 1'b1 && flit_class(mesh_tx_flit) == CLASS_SRSP &&
          flit_opcode(mesh_tx_flit) == OP_NOT_PRESENT && miss_sent.exists(flit_tag(mesh_tx_flit))) begin
        miss_worst = cycle - miss_sent[flit_tag(mesh_tx_flit)] > miss_worst ? cycle - miss_sent[flit_tag(mesh_tx_flit)] :
                                                                              miss_worst;
        miss_sent.delete(flit_tag(mesh_tx_flit));
      end
    end
  end

  // Longest wait of a REQ or a back-invalidation, answered or still open
  function automatic longint oldest_wait(longint sent [STOPS][int], longint answered);
    longint oldest;
    int     key;
    oldest = answered;
    for (int s = 0; s < STOPS; s++) begin
      if (sent[s].first(key)) begin
        do begin
          oldest = cycle - sent[s][key] > oldest ? cycle - sent[s][key] : oldest;
        end while (sent[s].next(key));
      end
    end
    return oldest;
  endfunction

  // Twenty regions of one set, read and written by every agent while the
  // mesh snoops another set every 200 cycles. Retried REQs come back 1 to
  // 1,000 cycles later, and an agent may send a new REQ for a region whose
  // retried one still waits, so that the RETRYs pile up once the set is full.
  // With the agents keeping the rules, every allocation must complete and
  // the READs of the set must go on being answered with DATA, within the
  // bounds derived in Pequin-RMS verification, section Hot set.
  localparam int HOT_ANSWER_BOUND = 2600;
  localparam int HOT_BACK_BOUND = 1300;
  // Fewest READs of the set answered DATA in 1,000 cycles. A bridge whose
  // token waits the count while its directory share is full falls below it.
  localparam int HOT_READS_PER_WINDOW = 45;

  task automatic hot_set_phase();
    longint reads;
    longint sent;
    longint answers;
    longint retries;
    longint fewest;
    $display("[%0d] same_set: hot set, 20 regions of set 44 from every agent", cycle);
    set_pool(44, 1, 20);
    agents_random(10, 45, 10, 15, 10, 20, 6);
    u_agents.model.dirty_percent = 100;
    u_agents.model.retry_delay_min = 1;
    u_agents.model.retry_delay_max = 1000;
    u_agents.model.retry_holds_region = 1'b0;
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 3;
    u_mesh.model.answer_delay_min = 1;
    u_mesh.model.answer_delay_max = 30;
    u_mesh.model.credit_delay_min[0] = 1;
    u_mesh.model.credit_delay_max[0] = 3;
    hot_set = 8'd44;
    for (int s = 0; s < STOPS; s++) begin
      hot_sent[s].delete();
      hot_read[s].delete();
      back_sent[s].delete();
    end
    miss_sent.delete();
    hot_answers = 0;
    hot_retries = 0;
    hot_reads_done = 0;
    hot_reads_sent = 0;
    hot_worst = 0;
    back_worst = 0;
    miss_worst = 0;
    fewest = 1 << 30;
    hot_watch = 1'b1;

    // run six windows of 1,000 cycles, each with five misses of set 45
    for (int window = 0; window < 6; window++) begin
      reads = hot_reads_done;
      sent = hot_reads_sent;
      answers = hot_answers;
      retries = hot_retries;
      for (int k = 0; k < 5; k++) begin
        wait_cycles(200);
        mesh_snoop(OP_SNOOP_SHARED, {make_region({2'b10, 24'h5C5C5C, 8'(window * 5 + k)}, 8'd45), 10'd0});
      end
      reads = hot_reads_done - reads;
      fewest = reads < fewest ? reads : fewest;
      $display("[%0d] same_set: hot set, cycles %0d to %0d: %0d answers, %0d RETRY, %0d of %0d READs of the set with DATA, longest wait %0d",
               cycle, window * 1000, window * 1000 + 999, hot_answers - answers, hot_retries - retries, reads,
               hot_reads_sent - sent, oldest_wait(hot_sent, hot_worst));
      if (reads < HOT_READS_PER_WINDOW) begin
        fail($sformatf("same_set: hot set, %0d READs of set 44 answered DATA in cycles %0d to %0d, fewer than %0d",
                       reads, window * 1000, window * 1000 + 999, HOT_READS_PER_WINDOW));
      end
    end
    hot_worst = oldest_wait(hot_sent, hot_worst);
    back_worst = oldest_wait(back_sent, back_worst);
    hot_watch = 1'b0;
    $display("FIGURE hot_set_read_data_min %0d", fewest);
    $display("FIGURE hot_set_answer_max %0d", hot_worst);
    $display("FIGURE hot_set_back_invalidation_max %0d", back_worst);
    $display("FIGURE hot_set_miss_max %0d", miss_worst);
    if (hot_worst > HOT_ANSWER_BOUND) begin
      fail($sformatf("same_set: hot set, a REQ waited %0d cycles for its answer, bound %0d", hot_worst,
                     HOT_ANSWER_BOUND));
    end
    if (back_worst > HOT_BACK_BOUND) begin
      fail($sformatf("same_set: hot set, a BACK_INVALIDATE waited %0d cycles for its answer, bound %0d", back_worst,
                     HOT_BACK_BOUND));
    end

    // give up the REQs that wait to be sent again, which the agent rules allow
    stop_traffic();
    u_agents.model.drop_retries();
    drain("same_set hot set");
    u_agents.model.dirty_percent = 30;
    u_agents.model.retry_delay_min = 6;
    u_agents.model.retry_delay_max = 30;
    u_agents.model.retry_holds_region = 1'b1;
  endtask

  // RSPs from the mesh every cycle while snoops wait at M1
  task automatic run_rsp_flood();
    watchdog_limit = 12000;
    flood_round(48, 1'b0);
    dropped_rsp_phase();
    flood_round(56, 1'b1);
    blocked_departure_phase();
  endtask

  // Eight snoop hits held unanswered fill the tracker and misses wait at M1,
  // while the mesh sends RSPs as fast as its credits allow. When asked, one
  // RSP in four of the flood names no tile, the adapter also sends an RSP in
  // every cycle in which it holds no RSP credit during the flood, and a SNP
  // in every cycle in which it holds no SNP credit from then until the
  // tracker has drained, with the held answers let go one at a time.
  task automatic flood_round(int first_set, bit uncredited);
    region_t     held [$];
    region_t     others [$];
    longint      start;
    longint      rsps;
    longint      answered;
    credit_count counts;
    for (int s = 0; s < STOPS; s++) begin
      held.push_back(pool_region(first_set + s, 1));
      others.push_back(pool_region(first_set + s, 2));
      agent_request(s, OP_READ, line_of(held[s], 0));
    end
    wait_agents_done("rsp_flood fill", 3000);

    // keep the second READ of each region unanswered, so that its snoop waits
    u_mesh.model.hold_on = 1'b1;
    foreach (held[i]) begin
      u_mesh.model.hold_region[held[i]] = 1'b1;
    end
    for (int s = 0; s < STOPS; s++) begin
      agent_request(s, OP_READ, line_of(held[s], 7));
    end
    wait_held(STOPS, "rsp_flood held answers");
    $display("[%0d] rsp_flood: eight snoop hits that cannot be answered yet", cycle);
    for (int s = 0; s < STOPS; s++) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(held[s], 3));
    end
    wait_cycles(60);
    for (int s = 0; s < STOPS; s++) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(others[s], 3));
    end
    wait_cycles(40);

    // flood the RSP class while the tracker is full and the misses wait at M1
    $display("[%0d] rsp_flood: RSPs every cycle%s", cycle, uncredited ? ", and RSPs without a credit" : "");
    counts = credit_counts();
    if (uncredited) begin
      uncredited_on(1);
      u_mesh.model.dropped_percent = 25;
    end
    answered = u_mesh.model.not_present_count + u_mesh.model.complete_count;
    u_mesh.model.unsolicited_destination = -1;
    u_mesh.model.rsp_percent = 100;
    u_mesh.model.unsolicited_on = 1'b1;
    start = cycle;
    rsps = u_mesh.model.rsp_sent;
    wait_cycles(400);
    u_mesh.model.unsolicited_on = 1'b0;
    u_mesh.model.dropped_percent = 0;
    if (!uncredited) begin
      $display("FIGURE flood_rsp_per_cycle %0.3f", real'(u_mesh.model.rsp_sent - rsps) / real'(cycle - start));
    end
    if (u_mesh.model.not_present_count + u_mesh.model.complete_count != answered) begin
      fail("rsp_flood: a snoop was answered while every tracker entry was held");
    end
    // let the held answers go one at a time, so that each frees one tracker
    // entry and one SNP credit comes back on its own
    if (uncredited) begin
      $display("[%0d] rsp_flood: SNPs without a credit while the tracker drains", cycle);
      uncredited_on(0);
      while (u_mesh.model.held_count() != 0) begin
        u_mesh.model.release_one();
        wait_cycles(30);
      end
    end
    u_mesh.model.release_holds();
    if (uncredited) begin
      wait_until(UNTIL_AGENTS_DONE, 1, 3000, "rsp_flood release");
      uncredited_off();
    end
    drain("rsp_flood");
    if (uncredited) begin
      check_credit_counts("rsp_flood", counts, 2'b01);
    end
    probe(held, OP_SNOOP_SHARED);
  endtask

  // Tile 0's WRITEs, turned into RETRYs while the REQ queue is held full,
  // fill every slot that reaches the bridge's departure position, so that
  // mesh RSPs leave one at a time through the bridge's claims. The adapter
  // sends an RSP in every cycle in which it holds no RSP credit, and so
  // also on the edges that raise the single credits.
  task automatic blocked_departure_phase();
    credit_count counts;
    $display("[%0d] rsp_flood: RSPs without a credit while RETRYs fill the bridge's departure slots", cycle);
    hold_req_queue(4, 700);
    stream_writes(0, 1'b1);
    wait_cycles(40);
    counts = credit_counts();
    uncredited_on(1);
    for (int k = 0; k < 2 * MESH_CREDITS; k++) begin
      u_mesh.model.push_rsp(k);
    end
    wait_cycles(400);
    uncredited_off();
    stream_writes(0, 1'b0);
    u_mesh.model.credit_delay_min[0] = 1;
    u_mesh.model.credit_delay_max[0] = 2;
    drain("rsp_flood blocked departure");
    check_credit_counts("rsp_flood blocked departure", counts, 2'b10);
  endtask

  // A DATA to tile 3 followed one or two cycles later by an RSP to a stop
  // number from 8 to 15, which names no tile and is dropped at the port.
  // Each must give its credit back.
  task automatic dropped_rsp_phase();
    int          destinations [4] = '{8, 9, 12, 15};
    credit_count counts;
    $display("[%0d] rsp_flood: a DATA to tile 3 and an RSP that names no tile one or two cycles later", cycle);
    counts = credit_counts();
    for (int pair = 0; pair < 8; pair++) begin
      int gap;
      int sent;
      rsp_send_cycles.delete();
      u_mesh.model.push_rsp_pair(3, destinations[pair / 2], 1 + pair % 2);
      wait_quiet("rsp_flood dropped RSP", 500);
      sent = rsp_send_cycles.size() == 2 ? int'(rsp_send_cycles[1] - rsp_send_cycles[0]) : -1;
      $display("[%0d] rsp_flood: RSP to stop %0d sent %0d cycles after the DATA to tile 3, adapter holds %0d RSP credits",
               cycle, destinations[pair / 2], sent, u_mesh.model.rsp_credits);
      if (u_mesh.model.rsp_credits != MESH_CREDITS) begin
        fail($sformatf("rsp_flood: the adapter holds %0d RSP credits after an RSP to stop %0d sent %0d cycles after a DATA to tile 3, not %0d",
                       u_mesh.model.rsp_credits, destinations[pair / 2], sent, MESH_CREDITS));
      end
    end
    check_credit_counts("rsp_flood dropped RSPs", counts, 2'b00);
  endtask

  // A back-invalidation racing a READ that hit, and a snoop racing a write-back
  task automatic run_evict_race();
    region_t regions [$];
    region_t extra [$];
    region_t written;
    watchdog_limit = 40000;
    replay_write_phase();
    u_agents.model.dirty_percent = 0;
    for (int k = 0; k < 8; k++) begin
      regions.push_back(pool_region(64, k));
    end
    for (int k = 0; k < 4; k++) begin
      extra.push_back(pool_region(64, 8 + k));
    end
    for (int round = 0; round < 3; round++) begin
      region_t current [$];

      // fill the set, one holder per region, half of them dirty
      for (int k = 0; k < 8; k++) begin
        current.push_back(round == 0 ? regions[k] : (k < round ? extra[k - 1] : regions[k]));
      end
      for (int k = 0; k < 8; k++) begin
        if (!u_agents.model.holds(k, current[k])) begin
          agent_request(k, OP_READ, line_of(current[k], 1));
        end
      end
      wait_agents_done("evict_race fill", 4000);
      for (int k = 0; k < 8; k += 2) begin
        u_agents.model.make_dirty(k, current[k]);
      end

      // a second stop reads each region, and its data is held back
      u_mesh.model.hold_on = 1'b1;
      foreach (current[k]) begin
        u_mesh.model.hold_region[current[k]] = 1'b1;
        agent_request((k + 2) % 8, OP_READ, line_of(current[k], 9));
      end
      wait_held(8, "evict_race held answers");

      // a miss in the full set evicts one of them
      $display("[%0d] evict_race: round %0d, miss in a full set", cycle, round);
      agent_request(5, OP_READ, line_of(extra[round], 4));
      wait_cycles(200);
      if (u_agents.model.request_done(5, extra[round])) begin
        fail("evict_race: the allocating READ finished before a reader of the evicted region answered");
      end
      u_mesh.model.release_holds();
      wait_agents_done("evict_race release", 4000);
      probe(current, OP_SNOOP_SHARED);
      probe(extra, OP_SNOOP_SHARED);
    end

    // a snoop that hits while the stop's write-back waits for its DONE
    $display("[%0d] evict_race: snoop against a waiting write-back", cycle);
    written = pool_region(65, 0);
    agent_request(3, OP_READ, line_of(written, 2));
    wait_agents_done("evict_race write fill", 3000);
    u_agents.model.make_dirty(3, written);
    u_mesh.model.hold_on = 1'b1;
    u_mesh.model.hold_writes = 1'b1;
    u_mesh.model.hold_region[written] = 1'b1;
    if (!u_agents.model.write_back(3, written)) begin
      fail("evict_race: agent 3 had no dirty line to write back");
    end
    wait_held(1, "evict_race held write");
    mesh_snoop(OP_SNOOP_INVALIDATE, line_of(written, 2));
    wait_cycles(150);
    if (!u_mesh.model.snoop_outstanding(written)) begin
      fail("evict_race: the snoop completed before the write-back had its DONE");
    end
    u_mesh.model.hold_writes = 1'b0;
    u_mesh.model.release_holds();
    drain("evict_race");
    $display("FIGURE evict_race_writebacks %0d", u_agents.model.total_writebacks());
    if (u_agents.model.total_writebacks() == 0) begin
      fail("evict_race: no BACK_INVALIDATE found a dirty region to write back");
    end
  endtask

  // The tracker full of snoop hits while REQ misses arrive
  task automatic run_tracker_full();
    region_t full [$];
    region_t hits [$];
    region_t misses [$];
    longint  retries;
    watchdog_limit = 40000;
    replay_loop_phase();
    for (int k = 0; k < 8; k++) begin
      full.push_back(pool_region(80, k));
      hits.push_back(pool_region(88 + k, 0));
      misses.push_back(pool_region(80, 8 + k));
    end
    for (int k = 0; k < 8; k++) begin
      agent_request(k, OP_READ, line_of(full[k], 0));
      agent_request(k, OP_READ, line_of(hits[k], 0));
    end
    wait_agents_done("tracker_full fill", 4000);

    // hold the data of a second READ of each hit region
    u_mesh.model.hold_on = 1'b1;
    foreach (hits[k]) begin
      u_mesh.model.hold_region[hits[k]] = 1'b1;
      agent_request((k + 1) % 8, OP_READ, line_of(hits[k], 5));
    end
    wait_held(8, "tracker_full held answers");

    // eight snoop hits fill the tracker, then misses and more snoops arrive
    $display("[%0d] tracker_full: filling the tracker", cycle);
    foreach (hits[k]) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(hits[k], 1));
    end
    wait_cycles(80);
    retries = u_ref.model.retries;
    $display("[%0d] tracker_full: misses and snoops against a full tracker", cycle);
    for (int k = 0; k < 8; k++) begin
      void'(u_agents.model.request(k, OP_READ, line_of(misses[k], 2)));
    end
    for (int k = 0; k < 4; k++) begin
      mesh_snoop(OP_SNOOP_INVALIDATE, line_of(full[k], 1));
    end
    wait_cycles(300);
    $display("FIGURE tracker_full_retries %0d", u_ref.model.retries - retries);
    if (u_ref.model.retries == retries) begin
      fail("tracker_full: no READ was retried while every tracker entry was busy");
    end
    u_mesh.model.release_holds();
    wait_agents_done("tracker_full release", 8000);
    wait_quiet("tracker_full", 8000);
    probe(full, OP_SNOOP_SHARED);
    probe(misses, OP_SNOOP_SHARED);
    probe(hits, OP_SNOOP_SHARED);
    drain("tracker_full");
  endtask

  // Tile 0 takes flits on both lanes faster than its port delivers them, while
  // snoops go to every stop, so that snoops pass tile 0 on the southbound lane
  // and are taken on the northbound one
  task automatic hot_tile_phase();
    $display("[%0d] eject_full: tile 0 flooded on both lanes, snoops to every stop", cycle);
    reg_write(REG_CTRL, 32'h1);
    u_ref.model.filter_enable = 1'b0;
    wait_cycles(8);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.generate_on[s] = s == 1;
      u_agents.model.rate[s] = 50;
      for (int k = 0; k < 4; k++) begin
        u_agents.model.weight[s][k] = 0;
      end
      u_agents.model.weight[s][4] = 1;
      u_agents.model.queue_target[s] = 4;
      u_agents.model.credit_delay_min[s] = s == 0 ? 2 : 1;
      u_agents.model.credit_delay_max[s] = 2;
      u_agents.model.peer_destination[s][0] = 0;
      u_agents.model.peer_destination[s][1] = 0;
    end
    u_mesh.model.unsolicited_destination = 0;
    u_mesh.model.unsolicited_on = 1'b1;
    u_mesh.model.rsp_percent = 50;
    mesh_random(30, 30, 0);
    wait_cycles(1500);

    // a snoop whose answer a stop dropped never completes, so fail early
    stop_traffic();
    wait_quiet("eject_full tile 0", 3000);
    drain("eject_full tile 0");
    reg_write(REG_CTRL, 32'h3);
    u_ref.model.filter_enable = 1'b1;
  endtask

  // With every southbound eject queue full and every agent holding its
  // credits, a snoop to all stops passes each tile southbound and is taken on
  // its first pass northbound, while two earlier snoops still hold entries of
  // every snoop table. The port then sends it first, because the flits
  // before it came southbound.
  task automatic north_snoop_phase();
    int    held;
    flit_t first;
    $display("[%0d] eject_full: a snoop taken northbound at every tile while two others are held", cycle);
    reg_write(REG_CTRL, 32'h1);
    u_ref.model.filter_enable = 1'b0;
    wait_cycles(8);

    // hold two snoops at every agent past the end of the stall
    u_agents.model.answer_delay_min = 250;
    u_agents.model.answer_delay_max = 250;
    for (int k = 0; k < 2; k++) begin
      mesh_snoop(OP_SNOOP_SHARED, line_of(pool_region(230, k), k));
      wait_cycles(30);
    end
    for (int s = 0; s < STOPS; s++) begin
      held = u_ref.model.owner[s].num();
      if (held != 2) begin
        abort($sformatf("eject_full: agent %0d holds %0d snoops instead of 2", s, held));
      end
    end
    u_agents.model.answer_delay_min = 0;
    u_agents.model.answer_delay_max = 0;

    // stall every agent after four deliveries and fill every southbound queue
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.credit_delay_min[s] = 120;
      u_agents.model.credit_delay_max[s] = 120;
    end
    for (int j = 0; j < AGENT_CREDITS + EJECT_DEPTH; j++) begin
      u_mesh.model.push_rsp(0);
      for (int s = 1; s < STOPS; s++) begin
        u_agents.model.peer(s - 1, s);
      end
    end
    wait_cycles(40);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.credit_delay_min[s] = 1;
      u_agents.model.credit_delay_max[s] = 2;
    end

    // send the third snoop and log what each port sends after the stall
    start_arrival_log();
    mesh_snoop(OP_SNOOP_SHARED, line_of(pool_region(230, 2), 2));
    wait_quiet("north snoop", 3000);
    u_ref.model.source_log_on = 1'b0;
    for (int s = 0; s < STOPS; s++) begin
      first = u_ref.model.arrival_flit[s].size() != 0 ? u_ref.model.arrival_flit[s][0] : '0;
      if (flit_class(first) != CLASS_SNP || flit_address(first) != line_of(pool_region(230, 2), 2)) begin
        fail($sformatf("eject_full: agent %0d got %s first after the stall, not the snoop taken northbound", s,
                       describe(first)));
      end
    end
    reg_write(REG_CTRL, 32'h3);
    u_ref.model.filter_enable = 1'b1;
    drain("eject_full north snoop");
  endtask

  // Eject queues kept full by two slow hot spots
  task automatic run_eject_full();
    watchdog_limit = 24000;
    set_pool(96, 4, 10);
    agents_random(80, 25, 20, 15, 5, 35, 4);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.peer_destination[s][0] = s == 2 ? 5 : 2;
      u_agents.model.peer_destination[s][1] = s == 5 ? 2 : 5;
    end
    for (int s = 0; s < STOPS; s++) begin
      if (s == 2 || s == 5) begin
        u_agents.model.credit_delay_min[s] = 2;
        u_agents.model.credit_delay_max[s] = 2;
        u_agents.model.max_outstanding[s] = 16;
        u_agents.model.weight[s][4] = 5;
      end
    end
    u_mesh.model.answer_delay_min = 1;
    u_mesh.model.answer_delay_max = 6;
    u_mesh.model.credit_delay_min[0] = 1;
    u_mesh.model.credit_delay_max[0] = 12;
    mesh_random(25, 30, 20);
    wait_cycles(3000);
    drain("eject_full");
    $display("FIGURE eject_full_reordered %0d", u_agents.model.reordered[2] + u_agents.model.reordered[5]);
    hot_tile_phase();
    north_snoop_phase();
  endtask

  // Single-bit errors during allocations to one set, then a double-bit error
  task automatic run_ecc();
    region_t     regions [$];
    region_t     second [$];
    logic [31:0] value;
    int          injections;
    watchdog_limit = 30000;
    ecc_expected = 1'b1;
    for (int k = 0; k < 12; k++) begin
      regions.push_back(pool_region(96, k));
      second.push_back(pool_region(97, k));
    end
    reg_write(REG_IRQ_ENABLE, 32'h3);
    for (int k = 0; k < 4; k++) begin
      agent_request(k, OP_READ, line_of(regions[k], 0));
    end
    wait_agents_done("ecc fill", 3000);

    // arm a single-bit error, then allocate and look up the set together
    injections = 0;
    for (int round = 0; round < 6; round++) begin
      $display("[%0d] ecc: single-bit injection %0d", cycle, round);
      reg_write(REG_ECC_INJECT, 32'h1);
      agent_request(4 + round % 4, OP_READ, line_of(regions[4 + round], 1));
      for (int k = 0; k < 4; k++) begin
        mesh_snoop(OP_SNOOP_SHARED, line_of(regions[k], round));
      end
      agent_request((5 + round) % 8, OP_READ, line_of(regions[(round + 7) % 12], 2));
      value = 32'h1;
      for (int poll = 0; poll < 50 && value[0]; poll++) begin
        reg_read(REG_ECC_INJECT, value);
      end
      if (value[0]) begin
        fail("ecc: ECC_INJECT[0] did not clear");
      end
      injections++;
      wait_quiet("ecc single", 5000);
      probe(regions, OP_SNOOP_SHARED);
    end
    reg_read(REG_ERR_COUNT, value);
    $display("[%0d] ecc: ERR_COUNT %08h after %0d injections", cycle, value, injections);
    if (int'(value[15:0]) < injections || value[31:16] != 0) begin
      fail($sformatf("ecc: ERR_COUNT %08h after %0d single-bit injections", value, injections));
    end
    expect_reg(REG_ERR_WHERE, 32'hFF, 32'd96, "ERR_WHERE set");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS corrected");
    if (irq !== 1'b1) begin
      fail("ecc: irq low with a corrected error enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS cleared");
    wait_cycles(4);
    if (irq !== 1'b0) begin
      fail("ecc: irq high after its status was cleared");
    end
    reg_write(REG_COUNT_CLEAR, 32'h2);
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, "ERR_COUNT cleared");

    // a double-bit error in one way must not lose the regions of the others
    $display("[%0d] ecc: double-bit injection", cycle);
    agent_request(1, OP_READ, line_of(second[0], 0));
    agent_request(2, OP_READ, line_of(second[1], 0));
    wait_agents_done("ecc double fill", 3000);
    reg_write(REG_ECC_INJECT, 32'h2);
    agent_request(3, OP_READ, line_of(second[2], 0));
    value = 32'h2;
    for (int poll = 0; poll < 50 && value[1]; poll++) begin
      reg_read(REG_ECC_INJECT, value);
    end
    if (value[1]) begin
      fail("ecc: ECC_INJECT[1] did not clear");
    end
    u_ref.model.relaxed_set[97] = 1'b1;
    wait_agents_done("ecc double", 3000);
    begin
      region_t first_three [$];
      for (int k = 0; k < 3; k++) begin
        first_three.push_back(second[k]);
      end
      probe(first_three, OP_SNOOP_SHARED);
    end
    for (int k = 3; k < 10; k++) begin
      agent_request(k % 8, OP_READ, line_of(second[k], 1));
    end
    wait_agents_done("ecc double allocations", 6000);
    probe(second, OP_SNOOP_SHARED);
    probe(second, OP_SNOOP_INVALIDATE);
    reg_read(REG_ERR_COUNT, value);
    $display("[%0d] ecc: ERR_COUNT %08h after the double-bit injection", cycle, value);
    if (value[31:16] == 0) begin
      fail($sformatf("ecc: ERR_COUNT %08h counts no uncorrectable error", value));
    end
    expect_reg(REG_ERR_WHERE, 32'hFF, 32'd97, "ERR_WHERE set");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS uncorrectable");
    if (irq !== 1'b1) begin
      fail("ecc: irq low with an uncorrectable error enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h3);
    drain("ecc");
  endtask

  // BIST refused during traffic, then run with ring and filter disabled
  task automatic run_bist();
    logic [31:0] value;
    bit          busy_seen;
    int          polls;
    longint      hits;
    watchdog_limit = 20000;
    set_pool(112, 2, 10);
    agents_random(30, 40, 10, 15, 10, 25, 4);
    mesh_random(10, 30, 30);
    wait_cycles(600);
    $display("[%0d] bist: start during traffic", cycle);
    reg_write(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_BIST_CTRL, 32'h12, 32'h10, "BIST_CTRL refused");
    expect_reg(REG_STATUS, 32'h4, 32'h0, "STATUS not busy");
    wait_cycles(200);
    drain("bist traffic");

    // drop every region before BIST
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.evict_all[s] = 1'b1;
    end
    wait_cycles(50);
    wait_quiet("bist eviction", 5000);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.evict_all[s] = 1'b0;
      if (u_agents.model.holdings(s) != 0) begin
        fail($sformatf("bist: agent %0d still holds %0d regions", s, u_agents.model.holdings(s)));
      end
    end
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_BIST_CTRL, 32'h12, 32'h10, "BIST_CTRL refused with the filter on");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_BIST_CTRL, 32'h12, 32'h10, "BIST_CTRL refused with the ring on");

    // run it
    $display("[%0d] bist: start with ring and filter disabled", cycle);
    reg_write(REG_CTRL, 32'h0);
    u_ref.model.filter_enable = 1'b0;
    expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS tracker empty");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    u_ref.model.clear_directory();
    reg_write(REG_BIST_CTRL, 32'h1);
    busy_seen = 1'b0;
    value = '0;
    polls = 0;
    while (!value[2]) begin
      reg_read(REG_BIST_CTRL, value);
      busy_seen |= value[1];
      polls++;
      if (polls > 4000) begin
        abort("bist: BIST_CTRL never showed done");
      end
    end
    $display("[%0d] bist: done, BIST_CTRL %08h", cycle, value);
    if (!busy_seen) begin
      fail("bist: BIST_CTRL never showed busy");
    end
    if (!value[3] || value[4]) begin
      fail($sformatf("bist: BIST_CTRL %08h, expected pass and not refused", value));
    end
    expect_reg(REG_BIST_RESULT, 32'hFF, 32'h0, "BIST_RESULT");
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS BIST done");
    if (irq !== 1'b1) begin
      fail("bist: irq low with BIST done enabled");
    end
    value = '0;
    polls = 0;
    while (!value[0]) begin
      reg_read(REG_STATUS, value);
      polls++;
      if (polls > 1000) begin
        abort("bist: the directory was not initialised again");
      end
    end
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_CTRL, 32'h3);
    u_ref.model.filter_enable = 1'b1;

    // every region that was cached before must now miss
    $display("[%0d] bist: traffic after BIST", cycle);
    hits = u_ref.model.hits;
    probe(u_agents.model.pool, OP_SNOOP_SHARED);
    if (u_ref.model.hits != hits) begin
      fail("bist: a region cached before BIST still hit after it");
    end
    agents_random(30, 40, 10, 15, 10, 25, 4);
    mesh_random(10, 30, 30);
    wait_cycles(800);
    drain("bist");
  endtask

  // Snoop counters at one lookup per cycle, and register behaviour
  task automatic run_counters();
    region_t     held [$];
    region_t     burst [$];
    longint      lookups;
    longint      hits;
    longint      answered;
    watchdog_limit = 12000;

    // register file
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(REG_RESERVE, 32'h0000_0055, 4'h1);
    reg_write(REG_RESERVE, 32'h0000_AB00, 4'h2);
    expect_reg(REG_RESERVE, 32'hFF, 32'h55, "RESERVE under byte strobes");
    reg_write(REG_RESERVE, 32'h0000_0077, 4'h0);
    expect_reg(REG_RESERVE, 32'hFF, 32'h55, "RESERVE without strobes");
    reg_write(REG_RESERVE, 32'h20);
    reg_write(12'h100, 32'hFFFF_FFFF);
    expect_reg(12'h100, 32'hFFFF_FFFF, 32'h0, "unmapped");
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, "ERR_COUNT");
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE");

    // regions held by one agent each, in sets of their own
    for (int s = 0; s < STOPS; s++) begin
      held.push_back(pool_region(120 + s, 0));
      agent_request(s, OP_READ, line_of(held[s], 0));
    end
    wait_agents_done("counters fill", 3000);
    reg_write(REG_COUNT_CLEAR, 32'h1);
    expect_reg(REG_SNOOP_LOOKUPS, 32'hFFFF_FFFF, 32'h0, "SNOOP_LOOKUPS cleared");
    expect_reg(REG_SNOOP_HITS, 32'hFFFF_FFFF, 32'h0, "SNOOP_HITS cleared");
    lookups = u_ref.model.lookups;
    hits = u_ref.model.hits;

    // one snoop per cycle, every eighth one a hit
    for (int k = 0; k < 64; k++) begin
      if (k % 8 == 0) begin
        burst.push_back(held[k / 8]);
      end else begin
        burst.push_back(make_region({2'b10, 24'h0F0F0F, 8'(k)}, 8'(k)));
      end
    end
    u_mesh.model.snoop_pool = burst;
    u_mesh.model.round_robin = 1'b1;
    u_mesh.model.invalidate_percent = 0;
    u_mesh.model.miss_percent = 0;
    u_mesh.model.snoop_rate = 100;
    u_mesh.model.snoop_limit = 480;
    u_mesh.model.first_send_cycle = -1;
    answered = lookup_count();
    u_mesh.model.snoop_on = 1'b1;
    wait_quiet("counters burst", 6000);
    $display("FIGURE counter_snoops_per_cycle %0.3f",
             real'(lookup_count() - answered) / real'(u_mesh.model.last_answer_cycle - u_mesh.model.first_send_cycle));
    u_mesh.model.snoop_on = 1'b0;
    u_mesh.model.round_robin = 1'b0;
    u_mesh.model.snoop_limit = -1;
    expect_reg(REG_SNOOP_LOOKUPS, 32'hFFFF_FFFF, 32'(u_ref.model.lookups - lookups), "SNOOP_LOOKUPS");
    expect_reg(REG_SNOOP_HITS, 32'hFFFF_FFFF, 32'(u_ref.model.hits - hits), "SNOOP_HITS");
    reg_write(REG_COUNT_CLEAR, 32'h1);
    expect_reg(REG_SNOOP_LOOKUPS, 32'hFFFF_FFFF, 32'h0, "SNOOP_LOOKUPS cleared again");

    // an SRSP that answers nothing raises IRQ_STATUS[3]
    stray_sent = 1'b1;
    u_ref.model.stray_expected[3]++;
    u_agents.model.stray_answer(3);
    wait_cycles(60);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS unmatched SRSP");
    if (irq !== 1'b1) begin
      fail("counters: irq low with an unmatched SRSP enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h8);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS cleared");
    wait_cycles(4);
    if (irq !== 1'b0) begin
      fail("counters: irq high after its status was cleared");
    end
    drain("counters");
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] value;
    longint      edges;
    longint      lookups_before;
    logic [31:0] hits_before;
    logic [31:0] err_count_before;
    logic [31:0] err_where_before;
    logic [31:0] irq_status_before;
    longint      write_done;
    longint      first_read;
    watchdog_limit = 20000;
    set_pool(40, 3, 10);
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    wait_cycles(600);

    // the register reset alone, while the ring carries traffic
    u_mesh.model.snoop_on = 1'b0;
    wait_cycles(200);
    reg_write(REG_RESERVE, 32'h40);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    reg_read(REG_SNOOP_LOOKUPS, value);
    $display("[%0d] resets: axi_aresetn alone, SNOOP_LOOKUPS %0d", cycle, value);
    @(negedge axi_aclk);
    axi_aresetn <= 1'b0;
    axi_in_reset = 1'b1;
    axi_reset_cycle = cycle;
    edges = axi_edges;
    wait_cycles(46);
    if (axi_edges - edges < 22) begin
      fail($sformatf("resets: axi_aclk gave %0d edges in 46 ring cycles during axi_aresetn", axi_edges - edges));
    end

    // post a read so that the master raises arvalid on the edge that ends the reset
    @(posedge axi_aclk);
    first_read = u_axi.post(1'b0, REG_RESERVE, 32'h0, 4'h0);
    @(negedge axi_aclk);
    axi_aresetn <= 1'b1;
    axi_in_reset = 1'b0;
    while (u_axi.completed < first_read) begin
      @(negedge clk);
    end
    check_register(REG_RESERVE, u_axi.last_data, 32'hFF, 32'h20, "RESERVE read from the first cycle after axi_aresetn");
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after axi_aresetn");
    expect_reg(REG_SNOOP_LOOKUPS, 32'hFFFF_FFFF, 32'h0, "SNOOP_LOOKUPS after axi_aresetn");
    mesh_random(15, 30, 30);
    wait_cycles(400);

    // the ring reset alone, with agents and mesh reset by it, while every
    // stop grants a credit nearly every cycle
    u_mesh.model.snoop_on = 1'b0;
    wait_cycles(200);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_read(REG_SNOOP_LOOKUPS, value);
    lookups_before = value;
    reg_read(REG_SNOOP_HITS, hits_before);
    reg_read(REG_ERR_COUNT, err_count_before);
    reg_read(REG_ERR_WHERE, err_where_before);
    reg_read(REG_IRQ_STATUS, irq_status_before);
    agents_stream(1, 3);
    wait_cycles(30);
    u_agents.model.noise_in_reset = 1'b1;
    u_mesh.model.noise_in_reset = 1'b1;
    $display("[%0d] resets: rst_n alone in mid-traffic", cycle);
    @(negedge clk);
    rst_n <= 1'b0;
    ring_reset_cycle = cycle;
    edges = axi_edges;
    stop_traffic();
    fork
      begin
        wait_cycles(40);
        if (axi_edges - edges < 18) begin
          fail($sformatf("resets: axi_aclk gave %0d edges in 40 ring cycles during rst_n", axi_edges - edges));
        end
        rst_n <= 1'b1;
        ring_release_cycle = cycle;

        // queue a flit at every port, to go in the first cycle it holds a credit
        wait_cycles(2);
        for (int s = 0; s < STOPS; s++) begin
          u_agents.model.peer(s, (s + 3) % 8);
        end
        u_mesh.model.push_rsp(6);
      end
      begin

        // an access during the ring reset completes only after initialisation
        wait_cycles(10);
        reg_write(REG_RESERVE, 32'h33);
        write_done = cycle;
      end
    join
    expect_reg(REG_RESERVE, 32'hFF, 32'h33, "RESERVE written during rst_n");
    if (write_done < ring_release_cycle + INIT_CYCLES) begin
      fail($sformatf("resets: AXI write taken at cycle %0d, before initialisation ended", write_done));
    end
    expect_reg(REG_SNOOP_LOOKUPS, 32'hFFFF_FFFF, 32'(lookups_before), "SNOOP_LOOKUPS kept over rst_n");
    expect_reg(REG_SNOOP_HITS, 32'hFFFF_FFFF, hits_before, "SNOOP_HITS kept over rst_n");
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, err_count_before, "ERR_COUNT kept over rst_n");
    expect_reg(REG_ERR_WHERE, 32'h7FF, err_where_before, "ERR_WHERE kept over rst_n");
    expect_reg(REG_IRQ_STATUS, 32'h7, irq_status_before, "IRQ_STATUS[2:0] kept over rst_n");
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE kept over rst_n");

    // the noise that agents drove during rst_n must have been ignored
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS[3] after noise on agent_rx during rst_n");
    reg_write(REG_IRQ_STATUS, 32'h8);
    u_agents.model.noise_in_reset = 1'b0;
    u_mesh.model.noise_in_reset = 1'b0;
    wait_until(UNTIL_CREDITS, 1, 2000, "credits after rst_n");
    for (int s = 0; s < STOPS; s++) begin
      if (u_agents.model.first_send[s] != u_agents.model.first_credit[s] + 1) begin
        fail($sformatf("resets: agent %0d sent in cycle %0d after its first credit in cycle %0d", s,
                       u_agents.model.first_send[s], u_agents.model.first_credit[s]));
      end
    end
    if (u_mesh.model.first_rsp_send_cycle != u_mesh.model.first_rsp_credit_cycle + 1) begin
      fail($sformatf("resets: mesh sent an RSP in cycle %0d after its first RSP credit in cycle %0d",
                     u_mesh.model.first_rsp_send_cycle, u_mesh.model.first_rsp_credit_cycle));
    end
    $display("[%0d] resets: first transfers one cycle after the first credits, agent 0 in cycle %0d", cycle,
             u_agents.model.first_send[0]);
    $display("[%0d] resets: traffic after rst_n", cycle);
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    wait_cycles(400);

    // a second ring reset while slow agents at both ends and a short
    // reservation count keep the end tiles' eject queues full and their kept
    // entries taken by token slots
    u_mesh.model.snoop_on = 1'b0;
    wait_cycles(100);
    reg_write(REG_RESERVE, 32'h2);
    agents_to_ends();
    wait_cycles(250);
    drain("resets ends");
    agents_to_ends();
    wait_cycles(250);
    $display("[%0d] resets: rst_n alone with the eject queues full", cycle);
    @(negedge clk);
    rst_n <= 1'b0;
    ring_reset_cycle = cycle;
    stop_traffic();
    wait_cycles(12);
    rst_n <= 1'b1;
    ring_release_cycle = cycle;
    wait_until(UNTIL_CREDITS, 1, 2000, "credits after the second rst_n");
    reg_write(REG_RESERVE, 32'h20);
    agents_random(35, 40, 10, 15, 10, 25, 4);
    wait_cycles(200);
    drain("resets");
    first_credit_phase();
  endtask

  // Flits that the port must have ignored, seen where they would come out
  longint uncredited_delivered;
  longint rsp_send_cycles [$];

  initial begin
    uncredited_delivered = 0;
  end

  always @(negedge clk) begin
    for (int s = 0; s < STOPS; s++) begin
      if (agent_tx_valid[s] === 1'b1 && agent_tx_flit[s][255:0] === UNCREDITED_DATA) begin
        uncredited_delivered++;
      end
    end
    if (mesh_rx_valid === 1'b1 && flit_class(mesh_rx_flit) == CLASS_RSP && mesh_rx_flit[255:0] !== UNCREDITED_DATA) begin
      rsp_send_cycles.push_back(cycle);
    end
  end

  function automatic credit_count credit_counts();
    credit_count counts;
    for (int k = 0; k < 2; k++) begin
      counts.pulses[k] = u_mesh.model.pulses[k];
      counts.credited[k] = u_mesh.model.credited_sent[k];
      counts.uncredited[k] = u_mesh.model.uncredited_sent[k];
      counts.on_pulse[k] = u_mesh.model.uncredited_on_pulse[k];
    end
    counts.answered = u_mesh.model.unmatched_answers;
    counts.delivered = uncredited_delivered;
    return counts;
  endfunction

  // Let the adapter send flits of one kind (0 SNP, 1 RSP) without a credit
  function automatic void uncredited_on(int kind);
    if (kind == 0 && u_mesh.model.snoop_tag_region.exists(UNCREDITED_TAG)) begin
      abort($sformatf("bench: mesh tag %0d is still in use by a snoop", UNCREDITED_TAG));
    end
    u_mesh.model.uncredited_kind = kind;
    u_ref.model.uncredited_allowed = 1'b1;
  endfunction

  // The last such flit is checked on the falling edge after it was sampled
  task automatic uncredited_off();
    u_mesh.model.uncredited_kind = -1;
    wait_cycles(2);
    u_ref.model.uncredited_allowed = 1'b0;
  endtask

  // The port must have ignored every flit without a credit, and with the
  // fabric quiet the adapter must hold exactly its 4 credits of each class,
  // so the pulses since the first count must match the flits taken with a
  // credit. Each kind in the mask must have had a flit without a credit
  // sampled on the edge that raised a pulse of its class.
  function automatic void check_credit_counts(string label, credit_count start, bit [1:0] probed);
    credit_count current;
    int          held [2];
    string       names [2] = '{"SNP", "RSP"};
    current = credit_counts();
    held[0] = u_mesh.model.snoop_credits;
    held[1] = u_mesh.model.rsp_credits;
    for (int k = 0; k < 2; k++) begin
      $display("[%0d] %s: %s credits: %0d pulses, %0d flits with a credit, %0d without (%0d on the edge of a pulse), %0d held",
               cycle, label, names[k], current.pulses[k] - start.pulses[k], current.credited[k] - start.credited[k],
               current.uncredited[k] - start.uncredited[k], current.on_pulse[k] - start.on_pulse[k], held[k]);
      if (held[k] != MESH_CREDITS) begin
        fail($sformatf("%s: the port returned %0d %s credit pulses for %0d flits taken with a credit, so the adapter holds %0d, not %0d",
                       label, current.pulses[k] - start.pulses[k], names[k], current.credited[k] - start.credited[k], held[k],
                       MESH_CREDITS));
      end
      if (probed[k] && current.on_pulse[k] == start.on_pulse[k]) begin
        fail($sformatf("%s: no %s without a credit was sampled on the edge that raised a %s credit", label, names[k],
                       names[k]));
      end
    end
    if (current.delivered != start.delivered) begin
      fail($sformatf("%s: %0d RSPs sent without a credit were delivered to tile 3", label,
                     current.delivered - start.delivered));
    end
    if (current.answered != start.answered) begin
      fail($sformatf("%s: %0d SRSPs on mesh_tx answered no snoop of the adapter, a SNP sent without a credit was looked up",
                     label, current.answered - start.answered));
    end
  endfunction

  // Ring resets while the adapter sends a SNP, then an RSP, in every cycle
  // from the release until it holds a credit of that class. The flit sampled
  // on edge 0' + 258, which raises the first credit, must be ignored like
  // those before it.
  task automatic first_credit_phase();
    string       names [2] = '{"SNP", "RSP"};
    credit_count counts;
    int          errors_before;
    errors_before = errors;
    for (int kind = 0; kind < 2; kind++) begin
      int waited;
      $display("[%0d] resets: rst_n alone, the adapter sending a %s in every cycle until its first %s credit", cycle,
               names[kind], names[kind]);
      uncredited_on(kind);
      @(negedge clk);
      rst_n <= 1'b0;
      ring_reset_cycle = cycle;
      stop_traffic();
      wait_cycles(12);
      counts = credit_counts();
      rst_n <= 1'b1;
      ring_release_cycle = cycle;
      waited = 0;
      while (u_mesh.model.snoop_credits < MESH_CREDITS || u_mesh.model.rsp_credits < MESH_CREDITS) begin
        @(negedge clk);
        waited++;
        if (waited > INIT_CYCLES + 100) begin
          abort($sformatf("resets: the adapter holds %0d SNP and %0d RSP credits %0d cycles after rst_n",
                          u_mesh.model.snoop_credits, u_mesh.model.rsp_credits, waited));
        end
      end
      uncredited_off();
      wait_cycles(40);
      check_credit_counts($sformatf("resets, %s before the first credit", names[kind]), counts, kind == 0 ? 2'b01 : 2'b10);
    end

    // An adapter that holds a credit more than the port counts has its later
    // flits ignored, so traffic cannot drain after a miss here
    if (errors != errors_before) begin
      abort("resets: mesh receive credits wrong after flits before the first credit");
    end
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    wait_cycles(200);
    drain("resets first credit");
  endtask

  // Peer traffic at full rate toward the two end tiles, whose agents are slow
  function automatic void agents_to_ends();
    agents_stream(1, 4);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.peer_destination[s][0] = s == STOPS - 1 ? 0 : STOPS - 1;
      u_agents.model.peer_destination[s][1] = s == 0 ? STOPS - 1 : 0;
    end
    for (int s = 0; s < STOPS; s += STOPS - 1) begin
      u_agents.model.credit_delay_min[s] = 12;
      u_agents.model.credit_delay_max[s] = 12;
    end
  endfunction

  // Peer traffic at full rate from every agent, each sending a distance away
  // on both lanes and returning credits after the given delay
  function automatic void agents_stream(int credit_delay, int distance);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.generate_on[s] = 1'b1;
      u_agents.model.rate[s] = 100;
      for (int k = 0; k < 4; k++) begin
        u_agents.model.weight[s][k] = 0;
      end
      u_agents.model.weight[s][4] = 1;
      u_agents.model.queue_target[s] = 4;
      u_agents.model.credit_delay_min[s] = credit_delay;
      u_agents.model.credit_delay_max[s] = credit_delay;
      u_agents.model.peer_destination[s][0] = (s + distance) % STOPS;
      u_agents.model.peer_destination[s][1] = (s + STOPS - distance) % STOPS;
    end
  endfunction

  // Power virus: every tile slot busy, a lookup every cycle
  task automatic run_workload();
    int     destinations [STOPS][2];
    longint sent [STOPS];
    longint received [STOPS];
    longint answered;
    longint start;
    real    lowest;
    real    lookups;
    longint counted;
    watchdog_limit = 8000;

    // Send two stops away, or one and two from the end tiles, so that every
    // slot between tiles is full and tiles 1 to 6 use both lanes. An agent
    // gives its first destination 5555 data and its second AAAA, and each
    // lane's slots alternate between the two, so the data toggles every cycle.
    destinations = '{'{2, 1}, '{0, 3}, '{4, 0}, '{1, 5}, '{6, 2}, '{3, 7}, '{7, 4}, '{5, 6}};
    reg_write(REG_COUNT_CLEAR, 32'h1);
    counted = u_ref.model.lookups;
    u_agents.model.alternating_data = 1'b1;
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.generate_on[s] = s != STOPS - 1;
      u_agents.model.rate[s] = 100;
      for (int k = 0; k < 4; k++) begin
        u_agents.model.weight[s][k] = 0;
      end
      u_agents.model.weight[s][4] = 1;
      u_agents.model.queue_target[s] = 4;
      u_agents.model.credit_delay_min[s] = 1;
      u_agents.model.credit_delay_max[s] = 1;
      u_agents.model.peer_destination[s][0] = destinations[s][0];
      u_agents.model.peer_destination[s][1] = destinations[s][1];
    end
    u_mesh.model.workload_snoops = 1'b1;
    u_mesh.model.snoop_rate = 100;
    u_mesh.model.snoop_on = 1'b1;

    // Start tile 7 a cycle late, so that the two lanes free a slot at each
    // tile in alternate cycles. Started together, they free one in the same
    // cycle, flits wait in the inject queue, and the four agent credits carry
    // only 0.83 flits per cycle.
    wait_cycles(1);
    u_agents.model.generate_on[STOPS - 1] = 1'b1;
    wait_cycles(300);

    // measure over 2000 cycles
    start = cycle;
    for (int s = 0; s < STOPS; s++) begin
      sent[s] = u_agents.model.sent[s];
      received[s] = u_agents.model.received[s];
    end
    answered = u_mesh.model.not_present_count;
    measuring = 1'b1;
    wait_cycles(2000);
    measuring = 1'b0;
    lowest = 1.0e9;
    for (int s = 0; s < STOPS; s++) begin
      real in_rate;
      real out_rate;
      in_rate = real'(u_agents.model.sent[s] - sent[s]) / real'(cycle - start);
      out_rate = real'(u_agents.model.received[s] - received[s]) / real'(cycle - start);
      $display("  agent %0d: %0.3f flits per cycle in, %0.3f out", s, in_rate, out_rate);
      lowest = in_rate < lowest ? in_rate : lowest;
      lowest = out_rate < lowest ? out_rate : lowest;
    end
    lookups = real'(u_mesh.model.not_present_count - answered) / real'(cycle - start);
    $display("FIGURE agent_flits_per_cycle %0.3f", lowest);
    $display("FIGURE snoop_lookups_per_cycle %0.3f", lookups);
    if (lowest < 0.95) begin
      fail($sformatf("workload: slowest agent port carried %0.3f flits per cycle, below 0.95", lowest));
    end
    if (lookups < 0.95) begin
      fail($sformatf("workload: %0.3f snoop lookups per cycle, below 0.95", lookups));
    end
    drain("workload");
    expect_reg(REG_SNOOP_LOOKUPS, 32'hFFFF_FFFF, 32'(u_ref.model.lookups - counted), "SNOOP_LOOKUPS");
  endtask

  // Cycles of the first and the last answer to each mesh tag on mesh_tx
  longint answer_first [int];
  longint answer_last [int];

  always @(negedge clk) begin
    if (mesh_tx_valid === 1'b1 && flit_class(mesh_tx_flit) == CLASS_SRSP) begin
      if (!answer_first.exists(flit_tag(mesh_tx_flit))) begin
        answer_first[flit_tag(mesh_tx_flit)] = cycle;
      end
      answer_last[flit_tag(mesh_tx_flit)] = cycle;
    end
  end

  // Rising edges of clk on which the register port took an address or data.
  // The handshake is read a little after each falling edge, when every
  // process of that edge has run, and kept if the next rising edge was one of
  // axi_aclk. Reading it on the rising edges would depend on the order in
  // which the simulator runs the processes of clk and axi_aclk.
  bit     axi_take_armed;
  longint axi_edges_seen;
  longint axi_take_edges [$];

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (axi_take_armed && axi_edges != axi_edges_seen) begin
      axi_take_edges.push_back(head_edges);
    end
    axi_edges_seen = axi_edges;
    axi_take_armed = (axi_awvalid === 1'b1 && axi_awready === 1'b1) || (axi_wvalid === 1'b1 && axi_wready === 1'b1) ||
                     (axi_arvalid === 1'b1 && axi_arready === 1'b1);
  end

  // Register traffic beside the ring traffic of the reset runs. Each read is
  // checked against the values written, unless a register reset came between.
  bit          register_traffic_on;
  bit          register_traffic_pause;
  int          register_epoch;
  int          register_checks;
  logic [31:0] shadow_reserve;
  logic [31:0] shadow_irq_enable;
  logic [31:0] last_lookups;

  function automatic void register_traffic_start();
    register_traffic_on = 1'b1;
    register_traffic_pause = 1'b0;
    register_epoch = 0;
    register_checks = 0;
    axi_take_edges.delete();
  endfunction

  function automatic void registers_to_reset_values();
    register_epoch++;
    shadow_reserve = 32'h20;
    shadow_irq_enable = 32'h0;
    last_lookups = 32'h0;
  endfunction

  task automatic register_traffic(string label);
    logic [31:0] value;
    logic [31:0] written;
    int          epoch;
    int          choice;
    while (register_traffic_on) begin
      while (register_traffic_pause) begin
        @(negedge clk);
      end
      epoch = register_epoch;
      choice = $urandom_range(5);
      written = choice == 0 ? 32'h20 + $urandom_range(31) : 32'($urandom_range(15));
      case (choice)
        0: reg_write(REG_RESERVE, written);
        1: reg_read(REG_RESERVE, value);
        2: reg_write(REG_IRQ_ENABLE, written);
        3: reg_read(REG_IRQ_ENABLE, value);
        4: reg_read(REG_SNOOP_LOOKUPS, value);
        default: reg_read(REG_ID, value);
      endcase
      if (epoch != register_epoch) begin
        continue;
      end
      register_checks++;
      case (choice)
        0: shadow_reserve = written;
        1: check_register(REG_RESERVE, value, 32'hFF, shadow_reserve, $sformatf("%s traffic", label));
        2: shadow_irq_enable = written;
        3: check_register(REG_IRQ_ENABLE, value, 32'hF, shadow_irq_enable, $sformatf("%s traffic", label));
        4: begin
          if (value < last_lookups) begin
            fail($sformatf("%s: SNOOP_LOOKUPS went back from %0d to %0d", label, last_lookups, value));
          end
          last_lookups = value;
        end
        default: check_register(REG_ID, value, 32'hFFFF_FFFF, ID_VALUE, $sformatf("%s traffic", label));
      endcase
    end
  endtask

  // Count the register port's handshakes between two rising edges of clk
  function automatic int takes_between(longint first, longint last);
    int count;
    count = 0;
    foreach (axi_take_edges[i]) begin
      if (axi_take_edges[i] >= first && axi_take_edges[i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint first_take_after(longint edge_number);
    foreach (axi_take_edges[i]) begin
      if (axi_take_edges[i] > edge_number) begin
        return axi_take_edges[i];
      end
    end
    return -1;
  endfunction

  // Ring reset alone while ring traffic and register traffic run, then the
  // first transfers after it
  task automatic run_ring_reset();
    logic [31:0] value;
    longint      edges;
    longint      reset_edge;
    longint      release_edge;
    longint      first_write;
    longint      held_write;
    watchdog_limit = 9000;
    set_pool(40, 3, 10);
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    registers_to_reset_values();
    shadow_irq_enable = 32'h5;
    register_traffic_start();
    fork
      register_traffic("ring_reset");
    join_none
    wait_cycles(500);

    // assert rst_n with every port busy. Agents and adapter are reset with it
    // and drive noise that the fabric must ignore.
    u_agents.model.noise_in_reset = 1'b1;
    u_mesh.model.noise_in_reset = 1'b1;
    $display("[%0d] ring_reset: rst_n alone in mid-traffic, %0d register accesses checked so far", cycle,
             register_checks);

    // time the reset so that a write is offered on the divided edge after the
    // clk edge that samples rst_n low, the last edge on which the port takes one
    register_traffic_pause = 1'b1;
    while (u_axi.busy()) begin
      @(negedge clk);
    end
    wait_cycles(4);
    edges = axi_edges;
    @(negedge clk);
    if (axi_edges != edges) begin
      @(negedge clk);
    end
    held_write = u_axi.post(1'b1, REG_RESERVE, 32'h3B, 4'hF);
    shadow_reserve = 32'h3B;
    @(negedge clk);
    rst_n <= 1'b0;
    ring_reset_cycle = cycle;
    reset_edge = head_edges + 1;
    edges = axi_edges;
    stop_traffic();
    register_traffic_pause = 1'b0;

    // the ready signals fall on the first divided edge after the reset is sampled
    for (int k = 0; k < 20; k++) begin
      @(negedge clk);
      if (head_edges >= reset_edge + 2 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        fail($sformatf("ring_reset: AXI4-Lite ready high %0d clk edges after rst_n was sampled low",
                       head_edges - reset_edge));
      end
      if (head_edges >= reset_edge + 3 && axi_bvalid !== 1'b0) begin
        fail($sformatf("ring_reset: write answered %0d clk edges after rst_n was sampled low", head_edges - reset_edge));
      end
    end
    if (axi_edges - edges < 9) begin
      fail($sformatf("ring_reset: axi_aclk gave %0d edges in 20 ring cycles during rst_n", axi_edges - edges));
    end
    rst_n <= 1'b1;
    ring_release_cycle = cycle;
    release_edge = head_edges + 1;
    fork
      first_credit_edges(release_edge);
    join_none

    // queue a flit at every port for the first cycle in which it holds a credit
    @(negedge clk);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.peer(s, (s + 5) % 8);
    end
    u_mesh.model.push_rsp(2);

    // the write taken while the ring domain was in reset is answered only
    // after the initialisation, and acts then
    if (takes_between(reset_edge + 1, reset_edge + 1) != 1) begin
      fail($sformatf("ring_reset: the write offered at the reset was not taken on edge %0d", reset_edge + 1));
    end
    while (u_axi.completed < held_write) begin
      @(negedge clk);
    end
    if (held_response_edge != ready_edge) begin
      fail($sformatf("ring_reset: write taken during rst_n answered %0d edges after the release, ready rose after %0d",
                     held_response_edge - release_edge, ready_edge - release_edge));
    end

    // queue a write behind the accesses held over the reset, which are
    // offered from the first cycle after it
    register_traffic_pause = 1'b1;
    first_write = u_axi.post(1'b1, REG_RESERVE, 32'h3C, 4'hF);
    while (u_axi.completed < first_write) begin
      @(negedge clk);
    end
    shadow_reserve = 32'h3C;

    // the port takes an access at most on the first divided edge after the
    // reset is sampled, then nothing until the initialisation has ended
    if (takes_between(reset_edge + 3, release_edge + INIT_CYCLES) != 0) begin
      fail($sformatf("ring_reset: register port took %0d accesses between edge %0d and edge %0d",
                     takes_between(reset_edge + 3, release_edge + INIT_CYCLES), reset_edge + 3,
                     release_edge + INIT_CYCLES));
    end
    $display("FIGURE ring_reset_ready_edges %0d", ready_edge - release_edge);
    if (ready_edge < release_edge + INIT_CYCLES + 2 || ready_edge > release_edge + INIT_CYCLES + 3) begin
      fail($sformatf("ring_reset: AXI4-Lite ready rose %0d edges after the release, expected %0d or %0d",
                     ready_edge - release_edge, INIT_CYCLES + 2, INIT_CYCLES + 3));
    end
    expect_reg(REG_RESERVE, 32'hFF, 32'h3C, "RESERVE written after rst_n");
    expect_reg(REG_IRQ_ENABLE, 32'hF, shadow_irq_enable, "IRQ_ENABLE kept over rst_n");
    expect_reg(REG_STATUS, 32'h7, 32'h3, "STATUS after rst_n");
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS[3] after noise on agent_rx during rst_n");

    // the first flits go in the cycle after each port's first credit
    wait_until(UNTIL_CREDITS, 1, 2000, "credits after rst_n");
    for (int s = 0; s < STOPS; s++) begin
      if (u_agents.model.first_send[s] != u_agents.model.first_credit[s] + 1) begin
        fail($sformatf("ring_reset: agent %0d sent in cycle %0d after its first credit in cycle %0d", s,
                       u_agents.model.first_send[s], u_agents.model.first_credit[s]));
      end
    end
    if (u_mesh.model.first_rsp_send_cycle != u_mesh.model.first_rsp_credit_cycle + 1) begin
      fail($sformatf("ring_reset: mesh sent an RSP in cycle %0d after its first RSP credit in cycle %0d",
                     u_mesh.model.first_rsp_send_cycle, u_mesh.model.first_rsp_credit_cycle));
    end
    u_agents.model.noise_in_reset = 1'b0;
    u_mesh.model.noise_in_reset = 1'b0;
    $display("[%0d] ring_reset: ready rose %0d edges after the release, agent 0 sent in cycle %0d", cycle,
             ready_edge - release_edge, u_agents.model.first_send[0]);

    // traffic on both sides again, then drain
    register_traffic_pause = 1'b0;
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    wait_cycles(400);
    register_traffic_on = 1'b0;
    $display("[%0d] ring_reset: %0d register accesses checked", cycle, register_checks);
    drain("ring_reset");
  endtask

  // Note the clk edges of the first credits at the mesh port and each agent
  // port after the ring reset, counted from the edge that samples its end,
  // and those of the register port's ready and first write response
  longint ready_edge;
  longint held_response_edge;

  task automatic first_credit_edges(longint release_edge);
    longint mesh_edge;
    longint agent_edge [STOPS];
    mesh_edge = -1;
    agent_edge = '{default: -1};
    ready_edge = -1;
    held_response_edge = -1;
    repeat (INIT_CYCLES + 40) begin
      @(negedge clk);
      if (ready_edge < 0 && axi_arready === 1'b1) begin
        ready_edge = head_edges;
      end
      if (held_response_edge < 0 && axi_bvalid === 1'b1) begin
        held_response_edge = head_edges;
      end
      if (mesh_edge < 0 && mesh_rx_credit !== 2'b00) begin
        mesh_edge = head_edges - release_edge;
      end
      for (int s = 0; s < STOPS; s++) begin
        if (agent_edge[s] < 0 && agent_rx_credit[s] === 1'b1) begin
          agent_edge[s] = head_edges - release_edge;
        end
      end
    end
    $display("FIGURE ring_reset_mesh_credit_edges %0d", mesh_edge);
    if (mesh_edge != INIT_CYCLES + 2) begin
      fail($sformatf("ring_reset: first mesh credit %0d edges after the release, expected %0d", mesh_edge,
                     INIT_CYCLES + 2));
    end
    for (int s = 0; s < STOPS; s++) begin
      if (agent_edge[s] != INIT_CYCLES + 4 + s) begin
        fail($sformatf("ring_reset: first credit of agent %0d %0d edges after the release, expected %0d", s,
                       agent_edge[s], INIT_CYCLES + 4 + s));
      end
    end
    $display("FIGURE ring_reset_agent_credit_edges %0d to %0d", agent_edge[0], agent_edge[STOPS - 1]);
  endtask

  // Register reset alone while ring traffic and register traffic run, then
  // the first access after it on both channels at once
  task automatic run_axi_reset();
    logic [31:0] value;
    longint      edges;
    longint      reset_edge;
    longint      release_edge;
    longint      both;
    longint      lookups_at_release;
    int          pending_at_release;
    int          abandoned;
    region_t     region;
    watchdog_limit = 16000;
    set_pool(40, 3, 10);
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    reg_write(REG_RESERVE, 32'h40);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    registers_to_reset_values();
    shadow_reserve = 32'h40;
    shadow_irq_enable = 32'h5;
    register_traffic_start();
    fork
      register_traffic("axi_reset");
    join_none
    wait_cycles(400);

    // offer a write and a read of one register on both channels at once. The
    // read returns the value from before the write, on the edge of the write's
    // response.
    register_traffic_pause = 1'b1;
    both = u_axi.post_both(REG_RESERVE, 32'h41);
    while (u_axi.completed < both) begin
      @(negedge clk);
    end
    check_both("axi_reset in traffic", shadow_reserve);
    shadow_reserve = 32'h41;
    register_traffic_pause = 1'b0;
    wait_cycles(100);

    // assert axi_aresetn with accesses in flight, resetting the master with it
    $display("[%0d] axi_reset: axi_aresetn alone in mid-traffic, %0d register accesses checked so far", cycle,
             register_checks);
    abandoned = u_axi.abandoned;
    @(negedge axi_aclk);
    axi_aresetn <= 1'b0;
    u_axi.reset_enter();
    registers_to_reset_values();
    register_traffic_pause = 1'b1;
    axi_in_reset = 1'b1;
    axi_reset_cycle = cycle;

    // the divided edge that samples the reset is the second clk edge from here
    reset_edge = head_edges + 2;
    edges = axi_edges;
    for (int k = 0; k < 50; k++) begin
      @(negedge clk);
      if (k == 30) begin
        u_mesh.model.snoop_on = 1'b0;
      end
      if (head_edges >= reset_edge + 2 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                                           axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
        fail($sformatf("axi_reset: ready or response high %0d clk edges after axi_aresetn was sampled low",
                       head_edges - reset_edge));
      end
    end
    if (axi_edges - edges < 24) begin
      fail($sformatf("axi_reset: axi_aclk gave %0d edges in 50 ring cycles during axi_aresetn",
                     axi_edges - edges));
    end

    // release, and offer a write and a read of one register in the first
    // cycle after the edge that samples the release
    @(negedge axi_aclk);
    axi_aresetn <= 1'b1;
    axi_in_reset = 1'b0;
    release_edge = head_edges + 2;
    lookups_at_release = u_ref.model.lookups;
    pending_at_release = u_mesh.model.snoop_tag_region.num();
    both = u_axi.post_both(REG_RESERVE, 32'h2A);
    @(posedge axi_aclk);
    #(0.1);
    u_axi.reset_leave();
    while (u_axi.completed < both) begin
      @(negedge clk);
    end
    check_both("axi_reset first access", 32'h20);
    $display("FIGURE axi_reset_first_take_edges %0d", first_take_after(release_edge) - release_edge);
    if (first_take_after(release_edge) != release_edge + 4) begin
      fail($sformatf("axi_reset: first access after axi_aresetn taken %0d clk edges after the release, expected 4",
                     first_take_after(release_edge) - release_edge));
    end
    $display("[%0d] axi_reset: %0d accesses abandoned by the reset", cycle, u_axi.abandoned - abandoned);
    if (takes_between(reset_edge, release_edge + 3) != 0) begin
      fail($sformatf("axi_reset: register port took %0d accesses during axi_aresetn",
                     takes_between(reset_edge, release_edge + 3)));
    end
    shadow_reserve = 32'h2A;

    // check every register at its reset value, with the ring still running
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL after axi_aresetn");
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after axi_aresetn");
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after axi_aresetn");
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, "ERR_COUNT after axi_aresetn");
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS after axi_aresetn");
    register_traffic_pause = 1'b0;
    u_mesh.model.snoop_on = 1'b1;
    wait_cycles(400);
    register_traffic_on = 1'b0;
    drain("axi_reset traffic");
    reg_read(REG_SNOOP_LOOKUPS, value);
    $display("[%0d] axi_reset: SNOOP_LOOKUPS %0d, snoops sent since the release %0d, %0d pending then", cycle,
             value, u_ref.model.lookups - lookups_at_release, pending_at_release);
    if (value < u_ref.model.lookups - lookups_at_release ||
        value > u_ref.model.lookups - lookups_at_release + pending_at_release) begin
      fail($sformatf("axi_reset: SNOOP_LOOKUPS %0d after axi_aresetn, snoops since the release %0d (+%0d)",
                     value, u_ref.model.lookups - lookups_at_release, pending_at_release));
    end

    // arm an injection before axi_aresetn. It stays armed in the directory and
    // acts on the next directory write. Ring traffic meanwhile writes nothing
    // in the directory, with peer flits, uncached reads, writes and missing
    // snoops only.
    ecc_expected = 1'b1;
    agents_random(35, 0, 20, 20, 0, 60, 4);
    mesh_random(15, 0, 100);
    reg_write(REG_ECC_INJECT, 32'h1);
    expect_reg(REG_ECC_INJECT, 32'h3, 32'h1, "ECC_INJECT armed");
    wait_cycles(100);
    @(negedge axi_aclk);
    axi_aresetn <= 1'b0;
    axi_in_reset = 1'b1;
    axi_reset_cycle = cycle;
    wait_cycles(20);
    @(negedge axi_aclk);
    axi_aresetn <= 1'b1;
    axi_in_reset = 1'b0;
    expect_reg(REG_ECC_INJECT, 32'h3, 32'h1, "ECC_INJECT after axi_aresetn");
    drain("axi_reset injection");
    region = pool_region(77, 0);
    agent_request(3, OP_READ, line_of(region, 0));
    wait_agents_done("axi_reset injected write", 2000);
    expect_reg(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after the directory write");
    probe('{region}, OP_SNOOP_SHARED);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after the injected error");
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, 32'h1, "ERR_COUNT after the injected error");

    // run BIST through axi_aresetn. Busy stays, done and refused clear, and
    // CTRL returns to 0x3, which enables the ring again once the directory
    // has been initialised after BIST.
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.evict_all[s] = 1'b1;
    end
    wait_cycles(50);
    wait_quiet("axi_reset eviction", 5000);
    for (int s = 0; s < STOPS; s++) begin
      u_agents.model.evict_all[s] = 1'b0;
    end
    reg_write(REG_CTRL, 32'h0);
    u_ref.model.filter_enable = 1'b0;
    u_ref.model.clear_directory();
    reg_write(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_BIST_CTRL, 32'h1E, 32'h02, "BIST_CTRL busy before axi_aresetn");
    @(negedge axi_aclk);
    axi_aresetn <= 1'b0;
    axi_in_reset = 1'b1;
    axi_reset_cycle = cycle;
    wait_cycles(20);
    @(negedge axi_aclk);
    axi_aresetn <= 1'b1;
    axi_in_reset = 1'b0;
    u_ref.model.filter_enable = 1'b1;
    expect_reg(REG_BIST_CTRL, 32'h1E, 32'h02, "BIST_CTRL busy after axi_aresetn");
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL during BIST after axi_aresetn");
    value = '0;
    while (!value[2]) begin
      reg_read(REG_BIST_CTRL, value);
      if (cycle > watchdog_limit - 1000) begin
        abort("axi_reset: BIST_CTRL never showed done after axi_aresetn");
      end
    end
    check_register(REG_BIST_CTRL, value, 32'h1E, 32'h0C, "BIST_CTRL done after axi_aresetn");
    wait_until(UNTIL_CREDITS, 1, 2000, "credits after BIST");
    agents_random(35, 40, 10, 15, 10, 25, 4);
    mesh_random(15, 30, 30);
    wait_cycles(300);
    drain("axi_reset");
  endtask

  // Check a write and a read of one register offered together: all three
  // taken on one edge, the read answered with the old value on the write's edge
  function automatic void check_both(string label, logic [31:0] old_value);
    if (u_axi.both_taken_edge[0] != u_axi.both_taken_edge[2] || u_axi.both_taken_edge[1] != u_axi.both_taken_edge[2]) begin
      fail($sformatf("%s: address, data and read address taken on edges %0d, %0d and %0d", label,
                     u_axi.both_taken_edge[0], u_axi.both_taken_edge[1], u_axi.both_taken_edge[2]));
    end
    if (u_axi.both_write_edge != u_axi.both_read_edge) begin
      fail($sformatf("%s: write answered on edge %0d, read on edge %0d", label, u_axi.both_write_edge,
                     u_axi.both_read_edge));
    end
    check_register(REG_RESERVE, u_axi.last_data, 32'hFF, old_value, $sformatf("%s, read beside a write", label));
  endfunction

endmodule
