// Workload activity probes

// Count one slot register's use while the workload measures
module workload_slot_probe
  import rms_pkg::*;
(
  input logic                  clk,
  input logic [3:0]            stop,
  input logic                  lane,
  input logic                  valid,
  input logic                  insert,
  input logic                  eject,
  input logic [DATA_WIDTH-1:0] data
);

  longint                cycles;
  longint                occupied;
  longint                inserts;
  longint                ejects;
  longint                toggles;
  logic [DATA_WIDTH-1:0] last_data;
  bit                    was_measuring;

  initial begin
    cycles = 0;
    occupied = 0;
    inserts = 0;
    ejects = 0;
    toggles = 0;
    was_measuring = 1'b0;
  end

  // Sample the register and the decision of each cycle in the window
  always @(posedge clk) begin
    if (pequin_rms_tb.measuring) begin
      cycles++;
      occupied += longint'(valid === 1'b1);
      inserts += longint'(insert === 1'b1);
      ejects += longint'(eject === 1'b1);
      toggles += longint'($countones(data ^ last_data));
    end
    if (was_measuring && !pequin_rms_tb.measuring) begin
      $display("workload_probe: slot %m stop %0d lane %0d cycles %0d occupied %0d inserts %0d ejects %0d toggles %0d bits %0d",
               stop, lane, cycles, occupied, inserts, ejects, toggles, DATA_WIDTH);
    end
    was_measuring = pequin_rms_tb.measuring;
    last_data = data;
  end

endmodule

// Count the directory's reads and writes while the workload measures
module workload_directory_probe (
  input logic       clk,
  input logic [7:0] enable,
  input logic [7:0] write
);

  longint cycles;
  longint lookups;
  longint writes;
  bit     was_measuring;

  initial begin
    cycles = 0;
    lookups = 0;
    writes = 0;
    was_measuring = 1'b0;
  end

  // Count a cycle that reads all eight ways as one lookup
  always @(posedge clk) begin
    if (pequin_rms_tb.measuring) begin
      cycles++;
      lookups += longint'((enable & ~write) === 8'hFF);
      writes += longint'(|(enable & write));
    end
    if (was_measuring && !pequin_rms_tb.measuring) begin
      $display("workload_probe: directory %m cycles %0d lookups %0d writes %0d", cycles, lookups, writes);
    end
    was_measuring = pequin_rms_tb.measuring;
  end

endmodule

bind rms_slot workload_slot_probe u_workload_probe (
  .clk    (clk),
  .stop   (stop),
  .lane   (LANE),
  .valid  (slot_header.valid),
  .insert (insert),
  .eject  (eject),
  .data   (slot_data)
);

bind rms_directory workload_directory_probe u_workload_probe (
  .clk    (clk),
  .enable (sram_enable),
  .write  (sram_write)
);
