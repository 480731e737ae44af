// Two-entry skid buffer with registered outputs and a registered ready toward the source.
module sgw_skid
  import sgw_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int FLAG_BITS = 1  // top bits of the word that are reset, such as a last flag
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

  // FLAGS
  // The flag bits are reset so that a qualifier such as last is never unknown at the port after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_data[WIDTH-1 -: FLAG_BITS] <= '0;
      out_data[WIDTH-1 -: FLAG_BITS]  <= '0;
    end else begin
      if (hold_load) begin
        hold_data[WIDTH-1 -: FLAG_BITS] <= in_data[WIDTH-1 -: FLAG_BITS];
      end
      if (out_load) begin
        out_data[WIDTH-1 -: FLAG_BITS] <= hold_valid ? hold_data[WIDTH-1 -: FLAG_BITS] : in_data[WIDTH-1 -: FLAG_BITS];
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data[WIDTH-FLAG_BITS-1:0] <= in_data[WIDTH-FLAG_BITS-1:0];
    end
    if (out_load) begin
      out_data[WIDTH-FLAG_BITS-1:0] <= hold_valid ? hold_data[WIDTH-FLAG_BITS-1:0] : in_data[WIDTH-FLAG_BITS-1:0];
    end
  end

endmodule
