// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int FLOPS = 1;
  parameter int WINDOW = 256;
  localparam int LAST = FLOPS + WINDOW;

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

  logic [CHAINS-1:0] history [0:LAST];
  int                length [CHAINS];
  bit                inverted [CHAINS];
  int                checked [CHAINS];
  int                broken_at [CHAINS];
  int                seed;
  int                cycle;
  int                done;
  int                failures;
  int                total;

  // Compare one sample of every chain with its input, once the chain's output is known
  task automatic compare(int sample);
    for (int c = 0; c < CHAINS; c++) begin
      if (broken_at[c] >= 0 || checked[c] >= WINDOW) continue;
      if (length[c] < 0) begin
        if (scan_out[c] === 1'b0 || scan_out[c] === 1'b1) begin
          length[c] = sample;
          inverted[c] = scan_out[c] ^ history[0][c];
        end
      end
      if (length[c] >= 0) begin
        if (scan_out[c] !== (history[sample - length[c]][c] ^ inverted[c])) begin
          broken_at[c] = sample;
          done++;
        end else begin
          checked[c]++;
          if (checked[c] == WINDOW) begin
            done++;
          end
        end
      end
    end
  endtask

  // Shift random bits into every chain until each output has followed its input for the window
  // Each input flips on one cycle in eight, which keeps the logic behind the flops quieter than random bits.
  initial begin
    seed = 1;
    done = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      checked[c] = 0;
      broken_at[c] = -1;
    end
    clk = 1'b0;
    scan_in = $random(seed);
    history[0] = scan_in;
    $display("scan_shift: shifting up to %0d cycles through %0d chains", LAST, CHAINS);
    $fflush();
    for (cycle = 1; cycle <= LAST && done < CHAINS; cycle++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      compare(cycle);
      scan_in = scan_in ^ ($random(seed) & $random(seed) & $random(seed));
      history[cycle] = scan_in;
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
        $display("scan_shift: chain %0d: scan_out[%0d] stayed unknown for %0d cycles", c, c, LAST);
        failures++;
      end else if (broken_at[c] >= 0) begin
        $display("scan_shift: chain %0d: scan_out[%0d] stopped following scan_in[%0d], %0d cycles late, at cycle %0d",
                 c, c, c, length[c], broken_at[c]);
        failures++;
      end else if (checked[c] < WINDOW) begin
        $display("scan_shift: chain %0d: only %0d of %0d bits seen", c, checked[c], WINDOW);
        failures++;
      end else if (inverted[c] != length[c] % 2) begin
        $display("scan_shift: chain %0d: %0d flops, but the output is %0sinverted", c, length[c],
                 inverted[c] ? "" : "not ");
        failures++;
      end else begin
        $display("scan_shift: chain %0d: %0d flops, %0sinverted, %0d bits followed", c, length[c],
                 inverted[c] ? "" : "not ", WINDOW);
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
