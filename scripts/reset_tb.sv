// Reset testbench of the top level

`timescale 1ps/1ps

module reset_tb;

  localparam int FLIT = 288;
  localparam int WATCHED = 26;
  localparam int SETTLE = 16;
  localparam int HALF_LOW = 471;
  localparam int HALF_HIGH = 472;

  logic            clk;
  logic            rst_n;
  logic            axi_aresetn;
  logic [7:0]      agent_rx_valid;
  logic [FLIT-1:0] agent_rx_flit;
  logic [7:0]      agent_rx_credit;
  logic [7:0]      agent_tx_valid;
  logic [FLIT-1:0] agent_tx_flit [8];
  logic [7:0]      agent_tx_credit;
  logic            mesh_rx_valid;
  logic [FLIT-1:0] mesh_rx_flit;
  logic [1:0]      mesh_rx_credit;
  logic            mesh_tx_valid;
  logic [FLIT-1:0] mesh_tx_flit;
  logic [1:0]      mesh_tx_credit;
  logic            axi_aclk;
  logic            axi_awvalid;
  logic            axi_awready;
  logic [11:0]     axi_awaddr;
  logic            axi_wvalid;
  logic            axi_wready;
  logic [31:0]     axi_wdata;
  logic [3:0]      axi_wstrb;
  logic            axi_bvalid;
  logic            axi_bready;
  logic [1:0]      axi_bresp;
  logic            axi_arvalid;
  logic            axi_arready;
  logic [11:0]     axi_araddr;
  logic            axi_rvalid;
  logic            axi_rready;
  logic [31:0]     axi_rdata;
  logic [1:0]      axi_rresp;
  logic            irq;
  logic            scan_en;
  logic            test_mode;
  logic [7:0]      scan_in;
  logic [7:0]      scan_out;

  pequin_rms dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .agent0_rx_valid  (agent_rx_valid[0]),
    .agent0_rx_flit   (agent_rx_flit),
    .agent0_rx_credit (agent_rx_credit[0]),
    .agent0_tx_valid  (agent_tx_valid[0]),
    .agent0_tx_flit   (agent_tx_flit[0]),
    .agent0_tx_credit (agent_tx_credit[0]),
    .agent1_rx_valid  (agent_rx_valid[1]),
    .agent1_rx_flit   (agent_rx_flit),
    .agent1_rx_credit (agent_rx_credit[1]),
    .agent1_tx_valid  (agent_tx_valid[1]),
    .agent1_tx_flit   (agent_tx_flit[1]),
    .agent1_tx_credit (agent_tx_credit[1]),
    .agent2_rx_valid  (agent_rx_valid[2]),
    .agent2_rx_flit   (agent_rx_flit),
    .agent2_rx_credit (agent_rx_credit[2]),
    .agent2_tx_valid  (agent_tx_valid[2]),
    .agent2_tx_flit   (agent_tx_flit[2]),
    .agent2_tx_credit (agent_tx_credit[2]),
    .agent3_rx_valid  (agent_rx_valid[3]),
    .agent3_rx_flit   (agent_rx_flit),
    .agent3_rx_credit (agent_rx_credit[3]),
    .agent3_tx_valid  (agent_tx_valid[3]),
    .agent3_tx_flit   (agent_tx_flit[3]),
    .agent3_tx_credit (agent_tx_credit[3]),
    .agent4_rx_valid  (agent_rx_valid[4]),
    .agent4_rx_flit   (agent_rx_flit),
    .agent4_rx_credit (agent_rx_credit[4]),
    .agent4_tx_valid  (agent_tx_valid[4]),
    .agent4_tx_flit   (agent_tx_flit[4]),
    .agent4_tx_credit (agent_tx_credit[4]),
    .agent5_rx_valid  (agent_rx_valid[5]),
    .agent5_rx_flit   (agent_rx_flit),
    .agent5_rx_credit (agent_rx_credit[5]),
    .agent5_tx_valid  (agent_tx_valid[5]),
    .agent5_tx_flit   (agent_tx_flit[5]),
    .agent5_tx_credit (agent_tx_credit[5]),
    .agent6_rx_valid  (agent_rx_valid[6]),
    .agent6_rx_flit   (agent_rx_flit),
    .agent6_rx_credit (agent_rx_credit[6]),
    .agent6_tx_valid  (agent_tx_valid[6]),
    .agent6_tx_flit   (agent_tx_flit[6]),
    .agent6_tx_credit (agent_tx_credit[6]),
    .agent7_rx_valid  (agent_rx_valid[7]),
    .agent7_rx_flit   (agent_rx_flit),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Gather the control outputs
  logic [WATCHED-1:0] control;
  assign control = {agent_rx_credit, agent_tx_valid, mesh_rx_credit, mesh_tx_valid, axi_awready, axi_wready,
                    axi_bvalid, axi_arready, axi_rvalid, irq, axi_aclk};

  function automatic string control_name(int index);
    if (index >= 18) begin
      return $sformatf("agent%0d_rx_credit", index - 18);
    end else if (index >= 10) begin
      return $sformatf("agent%0d_tx_valid", index - 10);
    end
    case (index)
      9: return "mesh_rx_credit[1]";
      8: return "mesh_rx_credit[0]";
      7: return "mesh_tx_valid";
      6: return "axi_awready";
      5: return "axi_wready";
      4: return "axi_bvalid";
      3: return "axi_arready";
      2: return "axi_rvalid";
      1: return "irq";
      default: return "axi_aclk";
    endcase
  endfunction

  // Run the ring clock
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_LOW clk = 1'b1;
      #HALF_HIGH clk = 1'b0;
    end
  end

  // Sample the outputs while the clock is high, when a gated clock shows its enable
  string phase;
  string unknown_names;
  bit checking;
  bit [WATCHED-1:0] reported;
  int unknown_count;
  int samples;
  int credits;
  int divided_edges;

  always @(posedge clk) begin
    #(HALF_HIGH / 2);
    if (checking) begin
      samples++;
      for (int i = 0; i < WATCHED; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown_count++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            unknown_names = {unknown_names, unknown_names == "" ? "" : ", ", control_name(i)};
            $display("reset_sim: %s is %b at %0t ps (%s)", control_name(i), control[i], $time, phase);
          end
        end
      end
      if (agent_rx_credit[0] === 1'b1) begin
        credits++;
      end
    end
  end

  always @(posedge axi_aclk) begin
    divided_edges++;
  end

  // Hold the inputs idle
  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    agent_rx_valid = '0;
    agent_rx_flit = '0;
    agent_tx_credit = '0;
    mesh_rx_valid = 1'b0;
    mesh_rx_flit = '0;
    mesh_tx_credit = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Wait a number of ring cycles, to the falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Start a phase
  task automatic begin_phase(string name);
    phase = name;
    samples = 0;
    unknown_count = 0;
    credits = 0;
    divided_edges = 0;
    $display("reset_sim: %s", name);
    $fflush();
  endtask

  // Report a phase
  task automatic end_phase();
    $display("reset_sim: %s: %0d samples, %0d unknown, %0d agent0 credits, %0d divided clock edges",
             phase, samples, unknown_count, credits, divided_edges);
  endtask

  int credits_after_both;
  int credits_after_ring;

  // Apply both resets from power-up, then each alone
  initial begin
    checking = 1'b0;
    reported = '0;
    unknown_names = "";
    begin_phase("both resets from power-up");

    // Start checking once the ring reset has passed down the strip, because tile 7 clears its outputs only
    // eleven ring cycles after rst_n falls.
    cycles(SETTLE);
    checking = 1'b1;
    cycles(32);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    cycles(400);
    credits_after_both = credits;
    end_phase();

    begin_phase("ring reset alone");
    rst_n = 1'b0;
    cycles(32);
    rst_n = 1'b1;
    cycles(400);
    credits_after_ring = credits;
    end_phase();

    begin_phase("register reset alone");
    @(negedge axi_aclk);
    axi_aresetn = 1'b0;
    cycles(32);
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    cycles(64);
    end_phase();

    // Give the verdict
    // A design held in reset would show no unknown output either, so each ring reset must end in agent credits.
    if (reported != '0) begin
      $display("reset_sim: FAIL (unknown after reset: %s)", unknown_names);
    end else if (credits_after_both == 0 || credits_after_ring == 0) begin
      $display("reset_sim: FAIL (no agent credit granted after %s)",
               credits_after_both == 0 ? "both resets" : "the ring reset");
    end else begin
      $display("reset_sim: PASS (%0d control outputs known in every sample after reset)", WATCHED);
    end
    $finish;
  end

endmodule
