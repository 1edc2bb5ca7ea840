// Directory memory BIST

module rms_mbist (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             pass,
  output logic [7:0]       fail_ways,
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [63:0]      sram_write_data,
  input  logic [7:0][63:0] sram_read_data
);

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       write_phase_q;
  logic       compare_q;
  logic       expect_q;
  logic       finish_q;

  logic       descending;
  logic       next_descending;
  logic       read_value;
  logic       write_value;
  logic       reading;
  logic       writing;
  logic       step;
  logic       last_address;
  logic [7:0] mismatch;

  // Decode the current element
  always_comb begin
    descending = (element_q == 3'd3) | (element_q == 3'd4);
    next_descending = (element_q == 3'd2) | (element_q == 3'd3);
    read_value = (element_q == 3'd2) | (element_q == 3'd4);
    write_value = (element_q == 3'd1) | (element_q == 3'd3);
    reading = (element_q == LAST_ELEMENT) | ((element_q != 3'd0) & ~write_phase_q);
    writing = ~reading;
    step = (element_q == 3'd0) | (element_q == LAST_ELEMENT) | write_phase_q;
    last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  end

  // Drive all eight ways alike
  assign sram_enable = running_q;
  assign sram_write = running_q & writing;
  assign sram_address = address_q;
  assign sram_write_data = {64{write_value}};

  // Compare the word read in the previous cycle with all zeros or all ones
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      mismatch[way] = compare_q & (expect_q ? ~&sram_read_data[way] : |sram_read_data[way]);
    end
  end

  // Step through the elements
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      write_phase_q <= 1'b0;
      compare_q <= 1'b0;
      expect_q <= 1'b0;
      finish_q <= 1'b0;
    end else if (start & ~busy) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      address_q <= 8'd0;
      write_phase_q <= 1'b0;
      compare_q <= 1'b0;
      finish_q <= 1'b0;
    end else if (running_q) begin
      compare_q <= reading;
      expect_q <= read_value;
      if (element_q != 3'd0 && element_q != LAST_ELEMENT) begin
        write_phase_q <= ~write_phase_q;
      end
      if (step) begin
        if (last_address) begin
          if (element_q == LAST_ELEMENT) begin
            running_q <= 1'b0;
            finish_q <= 1'b1;
          end
          element_q <= element_q + 3'd1;
          address_q <= next_descending ? 8'd255 : 8'd0;
        end else begin
          address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
        end
      end
    end else begin
      compare_q <= 1'b0;
      finish_q <= 1'b0;
    end
  end

  // Collect failing ways and report at the end
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_ways <= 8'd0;
      pass <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish_q;
      if (start & ~busy) begin
        fail_ways <= 8'd0;
        pass <= 1'b0;
      end else begin
        fail_ways <= fail_ways | mismatch;
      end
      if (finish_q) begin
        pass <= (fail_ways | mismatch) == 8'd0;
      end
    end
  end

  assign busy = running_q | finish_q | done;

endmodule
