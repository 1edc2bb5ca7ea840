// Slot reservation of one lane

module rms_reserve (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] reserve_count,
  input  logic       head_valid,
  input  logic       insert,
  input  logic       token_placed,
  input  logic       claim_taken,
  output logic       want_token
);

  logic [7:0] wait_count;
  logic [7:0] wait_step;
  logic       outstanding;
  logic       outstanding_next;
  logic       due_at_restart;
  logic       due_at_step;
  logic       due_if_kept;

  // Count the cycles the head has waited, saturating
  assign wait_step = &wait_count ? wait_count : wait_count + 8'd1;

  // Compare both outcomes, so the late slot decision only selects
  assign due_at_restart = reserve_count == 8'd0;
  assign due_at_step = wait_step >= reserve_count;
  assign due_if_kept = head_valid ? due_at_step : due_at_restart;

  // Hold one token or claim at a time
  assign outstanding_next = token_placed || (outstanding && !claim_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 8'd0;
      outstanding <= 1'b0;
      want_token <= 1'b0;
    end else begin
      wait_count <= insert || !head_valid ? 8'd0 : wait_step;
      outstanding <= outstanding_next;
      want_token <= (insert ? due_at_restart : due_if_kept) && !token_placed && (claim_taken || !outstanding);
    end
  end

endmodule
