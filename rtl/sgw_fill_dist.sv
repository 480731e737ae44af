// Fill packet distribution along the spine to the owner slice of each packet's header.
module sgw_fill_dist
  import sgw_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             table_clear_done,

  // FILL PORT
  input  logic [FILL_BITS-1:0]             fill_tdata,
  input  logic                             fill_tlast,
  input  logic                             fill_tvalid,
  output logic                             fill_tready,

  // SLICE FILL PORTS
  output logic [SLICES-1:0]                slice_fill_valid,
  input  logic [SLICES-1:0]                slice_fill_ready,
  output logic [SLICES-1:0][FILL_BITS-1:0] slice_fill_data,
  output logic [SLICES-1:0]                slice_fill_last
);

  localparam int STAGES      = SLICES / 2;
  localparam int PORT_BITS   = FILL_BITS + 1;
  localparam int STAGE_BITS  = PORT_BITS + 3;

  logic                  port_valid;
  logic                  port_ready;
  logic [PORT_BITS-1:0]  port_data;
  logic                  port_pop;
  logic                  in_packet;
  logic [2:0]            packet_owner;
  logic [2:0]            beat_owner;

  logic [STAGES-1:0]                 stage_in_valid;
  logic [STAGES-1:0]                 stage_in_ready;
  logic [STAGES-1:0][STAGE_BITS-1:0] stage_in_data;
  logic [STAGES-1:0][STAGE_BITS-1:0] stage_out_data;
  logic [STAGES-2:0]                 east_valid;
  logic [STAGES-2:0]                 east_ready;

  // PORT STAGE
  sgw_top_skid #(
    .WIDTH   (PORT_BITS),
    .OUTPUTS (1)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (table_clear_done),
    .in_valid      (fill_tvalid),
    .in_ready      (fill_tready),
    .in_dest       (1'b1),
    .in_data       ({fill_tlast, fill_tdata}),
    .out_valid     (port_valid),
    .out_ready     (port_ready),
    .out_data      (port_data)
  );

  // PACKET OWNER
  // Every beat up to the one with the last flag goes where the header went.
  assign beat_owner = in_packet ? packet_owner : sgw_owner(port_data[23:0]);
  assign port_pop   = port_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (port_pop) begin
      in_packet <= !port_data[FILL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (port_pop) begin
      packet_owner <= beat_owner;
    end
  end

  // SPINE STAGES
  // Stage k feeds north slice k and south slice k + 4 and passes the rest east.
  assign stage_in_valid[0] = port_valid;
  assign port_ready        = stage_in_ready[0];
  assign stage_in_data[0]  = {beat_owner, port_data};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    if (k < STAGES - 1) begin : g_pass
      logic [2:0] stage_owner;
      logic       local_pair;

      assign stage_owner = stage_in_data[k][STAGE_BITS-1 -: 3];
      assign local_pair  = stage_owner[1:0] == 2'(k);

      sgw_top_skid #(
        .WIDTH   (STAGE_BITS),
        .OUTPUTS (3)
      ) u_stage (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .accept_enable (1'b1),
        .in_valid      (stage_in_valid[k]),
        .in_ready      (stage_in_ready[k]),
        .in_dest       ({!local_pair, local_pair & stage_owner[2], local_pair & !stage_owner[2]}),
        .in_data       (stage_in_data[k]),
        .out_valid     ({east_valid[k], slice_fill_valid[k+STAGES], slice_fill_valid[k]}),
        .out_ready     ({east_ready[k], slice_fill_ready[k+STAGES], slice_fill_ready[k]}),
        .out_data      (stage_out_data[k])
      );

      assign stage_in_valid[k+1] = east_valid[k];
      assign east_ready[k]       = stage_in_ready[k+1];
      assign stage_in_data[k+1]  = stage_out_data[k];
    end else begin : g_end
      logic south;

      assign south = stage_in_data[k][STAGE_BITS-1];

      sgw_top_skid #(
        .WIDTH   (STAGE_BITS),
        .OUTPUTS (2)
      ) u_stage (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .accept_enable (1'b1),
        .in_valid      (stage_in_valid[k]),
        .in_ready      (stage_in_ready[k]),
        .in_dest       ({south, !south}),
        .in_data       (stage_in_data[k]),
        .out_valid     ({slice_fill_valid[k+STAGES], slice_fill_valid[k]}),
        .out_ready     ({slice_fill_ready[k+STAGES], slice_fill_ready[k]}),
        .out_data      (stage_out_data[k])
      );
    end

    assign slice_fill_data[k]        = stage_out_data[k][FILL_BITS-1:0];
    assign slice_fill_data[k+STAGES] = stage_out_data[k][FILL_BITS-1:0];
    assign slice_fill_last[k]        = stage_out_data[k][FILL_BITS];
    assign slice_fill_last[k+STAGES] = stage_out_data[k][FILL_BITS];
  end

endmodule
