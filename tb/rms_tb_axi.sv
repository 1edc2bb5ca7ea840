// AXI4-Lite register master

module rms_tb_axi (
  input  logic        axi_aclk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  typedef struct packed {
    logic        both;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } access_t;

  // Sample slave outputs this long after the falling edge
  localparam real SETTLE_NS = 0.05;

  access_t     queue [$];
  logic [31:0] last_data;
  int          errors;
  longint      posted;
  longint      completed;
  bit          running;

  // Reset and accesses on both channels at once
  bit          in_reset;
  longint      abandoned;
  longint      edges;
  longint      both_taken_edge [3];
  longint      both_write_edge;
  longint      both_read_edge;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    errors = 0;
    posted = 0;
    completed = 0;
    running = 1'b0;
    last_data = '0;
    in_reset = 1'b0;
    abandoned = 0;
    edges = 0;
  end

  always @(posedge axi_aclk) begin
    edges++;
  end

  // Accesses are queued by the test sequence and carried out in order
  function automatic longint post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    access_t access;
    access.both = 1'b0;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    queue.push_back(access);
    posted++;
    return posted;
  endfunction

  // Queue a write and a read of one register, offered on both channels in one cycle
  function automatic longint post_both(logic [11:0] address, logic [31:0] data);
    access_t access;
    access.both = 1'b1;
    access.write = 1'b1;
    access.address = address;
    access.data = data;
    access.strobe = 4'hF;
    queue.push_back(access);
    posted++;
    return posted;
  endfunction

  // Enter reset with axi_aresetn. Every valid and ready drops at once and the
  // access in flight is abandoned, as in the slave.
  function automatic void reset_enter();
    in_reset = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endfunction

  function automatic void reset_leave();
    in_reset = 1'b0;
  endfunction

  function automatic bit busy();
    return running || queue.size() != 0;
  endfunction

  always @(negedge axi_aclk) begin
    if (!running && !in_reset && queue.size() != 0) begin
      access_t access;
      access = queue[0];
      queue.delete(0);
      running = 1'b1;
      if (access.both) begin
        write_and_read(access.address, access.data);
      end else if (access.write) begin
        write(access.address, access.data, access.strobe);
      end else begin
        read(access.address);
      end
      completed++;
      running = 1'b0;
    end
  end

  // Write one register, with address and data offered together
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done;
    bit data_done;
    bit address_hit;
    bit data_hit;
    bit response_hit;
    logic [1:0] response;
    address_done = 1'b0;
    data_done = 1'b0;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    bready = 1'b1;
    while (!(address_done && data_done)) begin
      #(SETTLE_NS);
      address_hit = awvalid && awready === 1'b1;
      data_hit = wvalid && wready === 1'b1;
      @(negedge axi_aclk);
      if (in_reset) begin
        abandoned++;
        return;
      end
      if (address_hit) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_hit) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
    end

    // wait for the response
    response_hit = 1'b0;
    response = '0;
    while (!response_hit) begin
      #(SETTLE_NS);
      response_hit = bvalid === 1'b1;
      response = bresp;
      @(negedge axi_aclk);
      if (in_reset) begin
        abandoned++;
        return;
      end
    end
    bready = 1'b0;
    if (response !== 2'b00) begin
      $display("BENCH FAIL t=%0t AXI write of %03h answered %b, expected OKAY", $realtime, address, response);
      errors++;
    end
  endtask

  // Read one register into last_data
  task automatic read(logic [11:0] address);
    bit address_hit;
    bit response_hit;
    logic [1:0] response;
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    address_hit = 1'b0;
    while (!address_hit) begin
      #(SETTLE_NS);
      address_hit = arready === 1'b1;
      @(negedge axi_aclk);
      if (in_reset) begin
        abandoned++;
        return;
      end
    end
    arvalid = 1'b0;
    response_hit = 1'b0;
    response = '0;
    while (!response_hit) begin
      #(SETTLE_NS);
      response_hit = rvalid === 1'b1;
      last_data = rdata;
      response = rresp;
      @(negedge axi_aclk);
      if (in_reset) begin
        abandoned++;
        return;
      end
    end
    rready = 1'b0;
    if (response !== 2'b00) begin
      $display("BENCH FAIL t=%0t AXI read of %03h answered %b, expected OKAY", $realtime, address, response);
      errors++;
    end
  endtask

  // Write and read one register with all three requests raised together. The
  // edges of each handshake and of both responses are kept for the test.
  task automatic write_and_read(logic [11:0] address, logic [31:0] data);
    bit hit [3];
    bit write_hit;
    bit read_hit;
    both_taken_edge = '{-1, -1, -1};
    both_write_edge = -1;
    both_read_edge = -1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = address;
    bready = 1'b1;
    rready = 1'b1;
    while (both_write_edge < 0 || both_read_edge < 0) begin
      #(SETTLE_NS);
      hit[0] = awvalid && awready === 1'b1;
      hit[1] = wvalid && wready === 1'b1;
      hit[2] = arvalid && arready === 1'b1;
      write_hit = bready && bvalid === 1'b1;
      read_hit = rready && rvalid === 1'b1;
      if (read_hit) begin
        last_data = rdata;
      end
      @(negedge axi_aclk);
      if (in_reset) begin
        abandoned++;
        return;
      end
      if (hit[0]) begin
        awvalid = 1'b0;
        both_taken_edge[0] = edges;
      end
      if (hit[1]) begin
        wvalid = 1'b0;
        both_taken_edge[1] = edges;
      end
      if (hit[2]) begin
        arvalid = 1'b0;
        both_taken_edge[2] = edges;
      end
      if (write_hit) begin
        bready = 1'b0;
        both_write_edge = edges;
      end
      if (read_hit) begin
        rready = 1'b0;
        both_read_edge = edges;
      end
    end
  endtask

endmodule
