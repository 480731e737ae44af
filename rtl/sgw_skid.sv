// Two-entry skid buffer with registered outputs and a registered ready toward the source.
module sgw_skid
  import sgw_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             out_stalled;
  logic             out_load;
  logic             hold_load;

  assign in_ready    = !hold_valid;
  assign out_stalled = out_valid && !out_ready;
  assign hold_load   = out_stalled && in_valid && !hold_valid;
  assign out_load    = !out_stalled && (hold_valid || in_valid);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (!out_stalled) begin
        out_valid  <= hold_valid || in_valid;
        hold_valid <= 1'b0;
      end else if (hold_load) begin
        hold_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= in_data;
    end
    if (out_load) begin
      out_data <= hold_valid ? hold_data : in_data;
    end
  end

endmodule
