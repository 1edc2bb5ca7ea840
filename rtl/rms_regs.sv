// Register file and AXI4-Lite slave

module rms_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        ring_rst,
  input  logic        axi_rst,
  input  logic        divided_edge_next,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        cfg_ring_enable,
  output logic        cfg_filter_enable,
  output logic [7:0]  cfg_reserve_count,
  output logic        cfg_inject_single,
  output logic        cfg_inject_double,
  output logic        bist_start,

  input  logic        init_done,
  input  logic        tracker_empty,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [7:0]  bist_fail_ways,
  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic [7:0]  ecc_set,
  input  logic [2:0]  ecc_way,
  input  logic [1:0]  inject_armed,
  input  logic        stop_error
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5301;

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_RESERVE       = 10'h002;
  localparam logic [9:0] ADDR_STATUS        = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h005;
  localparam logic [9:0] ADDR_ERR_COUNT     = 10'h006;
  localparam logic [9:0] ADDR_ERR_WHERE     = 10'h007;
  localparam logic [9:0] ADDR_ECC_INJECT    = 10'h008;
  localparam logic [9:0] ADDR_BIST_CTRL     = 10'h009;
  localparam logic [9:0] ADDR_BIST_RESULT   = 10'h00A;
  localparam logic [9:0] ADDR_SNOOP_LOOKUPS = 10'h00B;
  localparam logic [9:0] ADDR_SNOOP_HITS    = 10'h00C;
  localparam logic [9:0] ADDR_COUNT_CLEAR   = 10'h00D;

  logic        ring_initialised_q;
  logic        ring_ready;
  logic        port_open;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        irq_q;

  logic        aw_full;
  logic [9:0]  aw_index;
  logic        w_full;
  logic [7:0]  w_data;
  logic        ar_full;
  logic [9:0]  ar_index;

  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        ar_take;
  logic        r_done;
  logic        write_go;
  logic        low_byte;

  logic [1:0]  ctrl_q;
  logic [7:0]  reserve_q;
  logic [3:0]  irq_enable_q;

  logic [3:0]  irq_clear_pulse;
  logic [1:0]  inject_pulse;
  logic        bist_pulse;
  logic [1:0]  count_clear_pulse;

  logic        take;
  logic [3:0]  irq_set;
  logic [3:0]  irq_status_q;
  logic [15:0] err_corrected_q;
  logic [15:0] err_uncorrectable_q;
  logic [7:0]  err_set_q;
  logic [2:0]  err_way_q;
  logic [31:0] lookups_q;
  logic [31:0] hits_q;
  logic        bist_done_q;
  logic        bist_refused_q;
  logic        bist_allowed;
  logic        bist_request;
  logic        count_clear;
  logic        err_clear;
  logic        ecc_event;

  logic        ring_enable_q;
  logic        filter_enable_q;
  logic [7:0]  reserve_count_q;
  logic        inject_single_q;
  logic        inject_double_q;
  logic        bist_start_q;

  logic [31:0] read_value;

  // Note when the first initialisation after a ring reset has finished.
  // BIST and the initialisation after it leave the port open, so that you can
  // poll their status.
  always_ff @(posedge clk) begin
    if (ring_rst) begin
      ring_initialised_q <= 1'b0;
    end else if (init_done) begin
      ring_initialised_q <= 1'b1;
    end
  end

  // Open the port only when both domains are out of reset and initialised
  assign ring_ready = ~ring_rst & ring_initialised_q;
  assign port_open = ~axi_rst & ring_ready;

  // Handshakes
  assign aw_take = axi_awvalid & awready_q;
  assign w_take = axi_wvalid & wready_q;
  assign b_done = bvalid_q & axi_bready;
  assign ar_take = axi_arvalid & arready_q;
  assign r_done = rvalid_q & axi_rready;

  // A write waits while the ring domain is in reset, so that its pulses are
  // never dropped there.
  assign write_go = aw_full & w_full & ~bvalid_q & ring_ready;

  // Write channels
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      awready_q <= port_open & ~aw_full & ~aw_take;
      wready_q <= port_open & ~w_full & ~w_take;

      if (b_done) begin
        aw_full <= 1'b0;
      end else if (aw_take) begin
        aw_full <= 1'b1;
      end

      if (b_done) begin
        w_full <= 1'b0;
      end else if (w_take) begin
        w_full <= 1'b1;
      end

      if (b_done) begin
        bvalid_q <= 1'b0;
      end else if (write_go) begin
        bvalid_q <= 1'b1;
      end
    end
  end

  // Capture write address and data
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_index <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata[7:0];
      low_byte <= axi_wstrb[0];
    end
  end

  // Update register-domain fields
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_q <= 2'b11;
      reserve_q <= 8'h20;
      irq_enable_q <= 4'h0;
    end else if (write_go & low_byte) begin
      if (aw_index == ADDR_CTRL) begin
        ctrl_q <= w_data[1:0];
      end
      if (aw_index == ADDR_RESERVE) begin
        reserve_q <= w_data[7:0];
      end
      if (aw_index == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= w_data[3:0];
      end
    end
  end

  // Raise one-cycle pulses for fields that act in the ring domain
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_clear_pulse <= 4'h0;
      inject_pulse <= 2'b00;
      bist_pulse <= 1'b0;
      count_clear_pulse <= 2'b00;
    end else begin
      irq_clear_pulse <= {4{write_go & low_byte & (aw_index == ADDR_IRQ_STATUS)}} & w_data[3:0];
      inject_pulse <= {2{write_go & low_byte & (aw_index == ADDR_ECC_INJECT)}} & w_data[1:0];
      bist_pulse <= write_go & low_byte & (aw_index == ADDR_BIST_CTRL) & w_data[0];
      count_clear_pulse <= {2{write_go & low_byte & (aw_index == ADDR_COUNT_CLEAR)}} & w_data[1:0];
    end
  end

  // Read channel
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      arready_q <= port_open & ~ar_full & ~ar_take;

      if (r_done) begin
        ar_full <= 1'b0;
      end else if (ar_take) begin
        ar_full <= 1'b1;
      end

      if (r_done) begin
        rvalid_q <= 1'b0;
      end else if (ar_full) begin
        rvalid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      ar_index <= axi_araddr[11:2];
    end
    if (ar_full & ~rvalid_q) begin
      rdata_q <= read_value;
    end
  end

  // Select the read value. Ring-domain fields are read directly, because the
  // register clock is divided from the ring clock.
  always_comb begin
    read_value = 32'h0;
    case (ar_index)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value[1:0] = ctrl_q;
      ADDR_RESERVE:       read_value[7:0] = reserve_q;
      ADDR_STATUS:        read_value[2:0] = {bist_busy, tracker_empty, init_done};
      ADDR_IRQ_STATUS:    read_value[3:0] = irq_status_q;
      ADDR_IRQ_ENABLE:    read_value[3:0] = irq_enable_q;
      ADDR_ERR_COUNT:     read_value = {err_uncorrectable_q, err_corrected_q};
      ADDR_ERR_WHERE:     read_value[10:0] = {err_way_q, err_set_q};
      ADDR_ECC_INJECT:    read_value[1:0] = inject_armed;
      ADDR_BIST_CTRL:     read_value[4:1] = {bist_refused_q, bist_pass & bist_done_q, bist_done_q, bist_busy};
      ADDR_BIST_RESULT:   read_value[7:0] = bist_fail_ways & {8{bist_done_q}};
      ADDR_SNOOP_LOOKUPS: read_value = lookups_q;
      ADDR_SNOOP_HITS:    read_value = hits_q;
      default:            read_value = 32'h0;
    endcase
  end

  // Interrupt
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = 2'b00;
  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = 2'b00;
  assign irq = irq_q;

  // Take register pulses on the ring edge between two divided edges. A pulse
  // lasts two ring cycles, so it acts once.
  assign take = ~divided_edge_next;
  assign count_clear = take & count_clear_pulse[0];
  assign err_clear = take & count_clear_pulse[1];
  assign bist_request = take & bist_pulse;
  assign bist_allowed = (ctrl_q == 2'b00) & tracker_empty & ~bist_busy;
  assign ecc_event = ecc_corrected | ecc_uncorrectable;
  assign irq_set = {stop_error, bist_done, ecc_uncorrectable, ecc_corrected};

  // Sticky status and error counts
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      irq_status_q <= 4'h0;
      err_corrected_q <= 16'h0;
      err_uncorrectable_q <= 16'h0;
      err_set_q <= 8'h0;
      err_way_q <= 3'h0;
    end else begin
      irq_status_q <= irq_set | (irq_status_q & ~({4{take}} & irq_clear_pulse));

      if (err_clear) begin
        err_corrected_q <= {15'h0, ecc_corrected};
      end else if (ecc_corrected & (err_corrected_q != 16'hFFFF)) begin
        err_corrected_q <= err_corrected_q + 16'h1;
      end

      if (err_clear) begin
        err_uncorrectable_q <= {15'h0, ecc_uncorrectable};
      end else if (ecc_uncorrectable & (err_uncorrectable_q != 16'hFFFF)) begin
        err_uncorrectable_q <= err_uncorrectable_q + 16'h1;
      end

      if (ecc_event) begin
        err_set_q <= ecc_set;
        err_way_q <= ecc_way;
      end
    end
  end

  // Snoop counters
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      lookups_q <= 32'h0;
      hits_q <= 32'h0;
    end else begin
      if (count_clear) begin
        lookups_q <= {31'h0, count_lookup};
      end else if (count_lookup) begin
        lookups_q <= lookups_q + 32'h1;
      end

      if (count_clear) begin
        hits_q <= {31'h0, count_hit};
      end else if (count_hit) begin
        hits_q <= hits_q + 32'h1;
      end
    end
  end

  // BIST start and its status
  always_ff @(posedge clk) begin
    if (axi_rst | ring_rst) begin
      bist_start_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_refused_q <= 1'b0;
    end else begin
      bist_start_q <= bist_request & bist_allowed;

      if (bist_request & bist_allowed) begin
        bist_done_q <= 1'b0;
      end else if (bist_done) begin
        bist_done_q <= 1'b1;
      end

      if (bist_request) begin
        bist_refused_q <= ~bist_allowed;
      end
    end
  end

  // Drive the ring-domain controls from registers
  always_ff @(posedge clk) begin
    if (ring_rst) begin
      ring_enable_q <= 1'b0;
      inject_single_q <= 1'b0;
      inject_double_q <= 1'b0;
    end else begin
      ring_enable_q <= ctrl_q[0] & init_done;
      inject_single_q <= take & inject_pulse[0];
      inject_double_q <= take & inject_pulse[1];
    end
  end

  always_ff @(posedge clk) begin
    filter_enable_q <= ctrl_q[1];
    reserve_count_q <= reserve_q;
  end

  assign cfg_ring_enable = ring_enable_q;
  assign cfg_filter_enable = filter_enable_q;
  assign cfg_reserve_count = reserve_count_q;
  assign cfg_inject_single = inject_single_q;
  assign cfg_inject_double = inject_double_q;
  assign bist_start = bist_start_q;

endmodule
