// Divide-by-two control clock, its phase marker and the control-domain reset pipeline.
module sgw_clk_div (
  input  logic clk,
  input  logic ctl_sync_rst_n,    // control reset, already synchronized to clk
  input  logic scan_mode,
  output logic clk_ctl,
  output logic ctl_phase,
  output logic ctl_rst_n,         // reset of the clk_ctl registers
  output logic ctl_active         // low from the first clk_ctl edge that sees the reset
);

  logic [3:0] hold_delay_n;
  logic       divider_run;
  logic       divider_enable;
  logic       first_ctl_rst_n;
  logic       second_ctl_rst_n;

  // DIVIDER HOLD
  always_ff @(posedge clk) begin
    hold_delay_n <= {hold_delay_n[2:0], ctl_sync_rst_n};
  end

  // The divider also keeps running until both pipeline stages hold the reset. From a
  // random power-up state the delay line could otherwise stop clk_ctl before the
  // pipeline has seen the reset, and the control registers would never be cleared.
  assign divider_run = hold_delay_n[3] | first_ctl_rst_n | second_ctl_rst_n;

  // DIVIDER
  always_ff @(posedge clk) begin
    if (!divider_run) begin
      divider_enable <= 1'b0;
    end else begin
      divider_enable <= !divider_enable;
    end
  end

  assign ctl_phase = divider_enable;

  sgw_clock_gate u_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_ctl)
  );

  // CONTROL RESET PIPELINE
  always_ff @(posedge clk_ctl) begin
    first_ctl_rst_n  <= ctl_sync_rst_n;
    second_ctl_rst_n <= first_ctl_rst_n;
  end

  assign ctl_rst_n  = second_ctl_rst_n;
  assign ctl_active = first_ctl_rst_n & second_ctl_rst_n;

endmodule
