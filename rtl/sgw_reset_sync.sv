// Two-flop synchronizer that asserts and releases a reset on the clock edge.
module sgw_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,     // pin, asynchronous to clk
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_rst_n;
  logic second_rst_n;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    first_rst_n  <= raw_rst_n;
    second_rst_n <= first_rst_n;
  end

  // SCAN OVERRIDE
  assign sync_rst_n = second_rst_n | scan_mode;

endmodule
