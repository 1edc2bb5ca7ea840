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
  end

  // Accesses are queued by the test sequence and carried out in order
  function automatic longint post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    queue.push_back(access);
    posted++;
    return posted;
  endfunction

  function automatic bit busy();
    return running || queue.size() != 0;
  endfunction

  always @(negedge axi_aclk) begin
    if (!running && queue.size() != 0) begin
      access_t access;
      access = queue[0];
      queue.delete(0);
      running = 1'b1;
      if (access.write) begin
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
    end
    rready = 1'b0;
    if (response !== 2'b00) begin
      $display("BENCH FAIL t=%0t AXI read of %03h answered %b, expected OKAY", $realtime, address, response);
      errors++;
    end
  endtask

endmodule
