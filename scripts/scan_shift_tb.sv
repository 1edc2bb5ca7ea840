// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int FLOPS = 1;
  parameter int KEY = 64;
  parameter int WINDOW = 256;
  localparam int LAST = FLOPS + KEY + WINDOW;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [63:0]       random_state;
  logic [CHAINS-1:0] history [0:LAST];
  logic [KEY-1:0]    in_key [CHAINS];
  logic [KEY-1:0]    out_key [CHAINS];
  int                key_cycle [CHAINS][logic [KEY-1:0]];
  int                length [CHAINS];
  bit                inverted [CHAINS];
  int                checked [CHAINS];
  int                broken_at [CHAINS];
  int                cycle;
  int                done;
  int                failures;
  int                total;

  // Name a chain's polarity
  function automatic string polarity(bit inverted_output);
    if (inverted_output) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // Step the input pattern
  // Each scan_in bit is one bit of a xorshift64 state, so it is a maximal-length sequence of degree 64, and no
  // KEY bits of it repeat within the run. Its first KEY bits at a chain's output then give the chain's length.
  task automatic next_input(int sample);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    scan_in = random_state[CHAINS-1:0];
    history[sample] = scan_in;
    for (int c = 0; c < CHAINS; c++) begin
      in_key[c] = {in_key[c][KEY-2:0], scan_in[c]};
      if (sample >= KEY - 1 && !key_cycle[c].exists(in_key[c])) begin
        key_cycle[c][in_key[c]] = sample;
      end
    end
  endtask

  // Find each chain's length from its last KEY outputs, then compare every further output with its input
  task automatic compare(int sample);
    for (int c = 0; c < CHAINS; c++) begin
      if (broken_at[c] >= 0 || checked[c] >= WINDOW) continue;
      out_key[c] = {out_key[c][KEY-2:0], scan_out[c]};
      if (length[c] < 0) begin
        if (sample < KEY) continue;
        if (key_cycle[c].exists(out_key[c])) begin
          length[c] = sample - key_cycle[c][out_key[c]];
          inverted[c] = 1'b0;
        end else if (key_cycle[c].exists(~out_key[c])) begin
          length[c] = sample - key_cycle[c][~out_key[c]];
          inverted[c] = 1'b1;
        end
      end else if (scan_out[c] !== (history[sample - length[c]][c] ^ inverted[c])) begin
        broken_at[c] = sample;
        done++;
      end else begin
        checked[c]++;
        if (checked[c] == WINDOW) begin
          done++;
        end
      end
    end
  endtask

  // Shift until each output has followed its input for the key and the window
  initial begin
    random_state = 64'h9e37_79b9_7f4a_7c15;
    done = 0;
    for (int c = 0; c < CHAINS; c++) begin
      in_key[c] = '0;
      out_key[c] = '0;
      length[c] = -1;
      checked[c] = 0;
      broken_at[c] = -1;
    end
    clk = 1'b0;
    next_input(0);
    $display("scan_shift: shifting up to %0d cycles through %0d chains", LAST, CHAINS);
    $fflush();
    for (cycle = 1; cycle <= LAST && done < CHAINS; cycle++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      compare(cycle);
      next_input(cycle);
      if (cycle % 1000 == 0) begin
        $display("scan_shift: %0d cycles, %0d chains settled", cycle, done);
        $fflush();
      end
    end

    // Judge each chain
    // Every scan flop has only an inverted output, so a chain inverts exactly when it holds an odd number.
    failures = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("scan_shift: chain %0d: scan_out[%0d] never followed scan_in[%0d] for %0d bits in %0d cycles",
                 c, c, c, KEY, cycle - 1);
        failures++;
      end else if (broken_at[c] >= 0) begin
        $display("scan_shift: chain %0d: scan_out[%0d] stopped following scan_in[%0d], %0d cycles late, at cycle %0d",
                 c, c, c, length[c], broken_at[c]);
        failures++;
      end else if (checked[c] < WINDOW) begin
        $display("scan_shift: chain %0d: only %0d of %0d bits seen", c, checked[c], WINDOW);
        failures++;
      end else if (inverted[c] != length[c] % 2) begin
        $display("scan_shift: chain %0d: %0d flops, but the output is %s", c, length[c],
                 polarity(inverted[c]));
        failures++;
      end else begin
        $display("scan_shift: chain %0d: %0d flops, %s, %0d bits followed", c, length[c],
                 polarity(inverted[c]), KEY + WINDOW);
      end
      if (length[c] > 0) begin
        total += length[c];
      end
    end
    if (failures) begin
      $display("scan_shift: FAIL (%0d of %0d chains wrong)", failures, CHAINS);
    end else if (total != FLOPS) begin
      $display("scan_shift: FAIL (the chains hold %0d flops, the netlist %0d scan flops)", total, FLOPS);
    end else begin
      $display("scan_shift: PASS (%0d chains, %0d flops)", CHAINS, total);
    end
    $finish;
  end

endmodule
