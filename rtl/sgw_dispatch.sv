// Target dispatcher from the target port to the owner slice of each block.
module sgw_dispatch
  import sgw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CONFIGURATION
  input  logic                 cfg_enable,
  input  logic [15:0]          cfg_background,
  output logic                 table_clear_done,
  output logic                 target_accepted,     // pulse, one cycle after the port handshake

  // TARGET PORT
  input  logic [31:0]          tgt_data,
  input  logic                 tgt_valid,
  output logic                 tgt_ready,

  // SLICE TARGET PORTS
  output logic [SLICES-1:0]    slice_tgt_valid,
  input  logic [SLICES-1:0]    slice_tgt_ready,
  output logic [23:0]          slice_tgt_coord,
  output logic [7:0]           slice_tgt_tag,
  output logic [15:0]          slice_tgt_background
);

  // The slice registers its reset once more before its 256-cycle table clear and then
  // registers its ready, so the port waits two cycles longer than the clear itself.
  localparam int CLEAR_CYCLES = 258;

  logic [8:0]          clear_count;
  logic                port_valid;
  logic                port_ready;
  logic [47:0]         port_data;
  logic [2:0]          owner;
  logic [SLICES-1:0]   owner_select;
  logic [47:0]         spine_data;

  // TABLE CLEAR WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count      <= '0;
      table_clear_done <= 1'b0;
    end else if (!table_clear_done) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'(CLEAR_CYCLES - 1)) begin
        table_clear_done <= 1'b1;
      end
    end
  end

  // PORT STAGE
  // The background is taken with the target in the cycle of the handshake.
  sgw_top_skid #(
    .WIDTH   (48),
    .OUTPUTS (1)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (cfg_enable & table_clear_done),
    .in_valid      (tgt_valid),
    .in_ready      (tgt_ready),
    .in_dest       (1'b1),
    .in_data       ({cfg_background, tgt_data}),
    .out_valid     (port_valid),
    .out_ready     (port_ready),
    .out_data      (port_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_accepted <= 1'b0;
    end else begin
      target_accepted <= tgt_valid & tgt_ready;
    end
  end

  // OWNER
  assign owner = sgw_owner(port_data[23:0]);

  assign owner_select = SLICES'(1) << owner;

  // SPINE STAGE
  sgw_top_skid #(
    .WIDTH   (48),
    .OUTPUTS (SLICES)
  ) u_spine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (1'b1),
    .in_valid      (port_valid),
    .in_ready      (port_ready),
    .in_dest       (owner_select),
    .in_data       (port_data),
    .out_valid     (slice_tgt_valid),
    .out_ready     (slice_tgt_ready),
    .out_data      (spine_data)
  );

  assign slice_tgt_coord      = spine_data[23:0];
  assign slice_tgt_tag        = spine_data[31:24];
  assign slice_tgt_background = spine_data[47:32];

endmodule
