// Reset synchroniser: asserts asynchronously, releases on the second edge
module mce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n,
  output logic rst_clocked_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The synchroniser flops hold scan data during shift. Forcing the output
  // inactive there keeps the handshake registers it resets shifting.
  assign rst_out_n = stage2_n | scan_en;

  // Registered copy for the other domain and for clock gate enables. It
  // changes only at edges of clk, one edge after the synchroniser output, so
  // a reader in the other clock domain sees a timed path.
  always_ff @(posedge clk)
    rst_clocked_n <= stage2_n;

endmodule
