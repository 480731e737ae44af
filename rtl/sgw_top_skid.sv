// Two-entry pipeline stage with registered ready, one-hot destination valids and gated data registers.
module sgw_top_skid #(
  parameter int WIDTH   = 32,
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               accept_enable,    // takes effect on in_ready one cycle later

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [OUTPUTS-1:0] in_dest,          // one-hot
  input  logic [WIDTH-1:0]   in_data,

  output logic [OUTPUTS-1:0] out_valid,
  input  logic [OUTPUTS-1:0] out_ready,
  output logic [WIDTH-1:0]   out_data
);

  logic               ready;
  logic               skid_valid;
  logic [OUTPUTS-1:0] skid_dest;
  logic [WIDTH-1:0]   skid_data;
  logic               push;
  logic               pop;
  logic               main_free;
  logic               main_load;
  logic               skid_load;
  logic               skid_valid_next;
  logic               main_clk;
  logic               skid_clk;

  // HANDSHAKE
  // The ready also falls with the stage's registered reset, so no transfer is taken at
  // the edge that clears the stage.
  assign in_ready  = ready & rst_n;
  assign push      = in_valid & in_ready;
  assign pop       = |(out_valid & out_ready);
  assign main_free = !(|out_valid) | pop;
  assign main_load = main_free & (skid_valid | push);
  assign skid_load = !main_free & push;

  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | push);

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= '0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          out_valid <= skid_dest;
        end else if (push) begin
          out_valid <= in_dest;
        end else begin
          out_valid <= '0;
        end
      end
      skid_valid <= skid_valid_next;
      ready      <= accept_enable & !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_dest <= in_dest;
    end
  end

  // DATA REGISTERS
  sgw_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  sgw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
