// Face response crossbar between the slices, registered once at the spine center.
module sgw_rsp_xbar
  import sgw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // OWNER SLICES
  input  logic [SLICES-1:0]                 src_valid,
  output logic [SLICES-1:0]                 src_ready,
  input  logic [SLICES-1:0][2:0]            src_dest,
  input  logic [SLICES-1:0][META_BITS-1:0]  src_meta,
  input  logic [SLICES-1:0][FACE_WIDTH-1:0] src_data,

  // REQUESTING SLICES
  output logic [SLICES-1:0]                 dst_valid,
  output logic [SLICES-1:0][META_BITS-1:0]  dst_meta,
  output logic [SLICES-1:0][FACE_WIDTH-1:0] dst_data
);

  localparam int BEAT_WIDTH = META_BITS + FACE_WIDTH;

  logic [SLICES-1:0][SLICES-1:0]     src_select;     // [source][destination]
  logic [SLICES-1:0][SLICES-1:0]     held_valid;     // [source][destination]
  logic [SLICES-1:0][SLICES-1:0]     held_ready;     // [source][destination]
  logic [SLICES-1:0][BEAT_WIDTH-1:0] held_beat;
  logic [SLICES-1:0][SLICES-1:0]     request;        // [destination][source]
  logic [SLICES-1:0][SLICES-1:0]     grant;          // [destination][source]

  // CENTER REGISTERS
  for (genvar s = 0; s < SLICES; s++) begin : g_source
    assign src_select[s] = SLICES'(1) << src_dest[s];

    sgw_top_skid #(
      .WIDTH   (BEAT_WIDTH),
      .OUTPUTS (SLICES)
    ) u_center (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .accept_enable (1'b1),
      .in_valid      (src_valid[s]),
      .in_ready      (src_ready[s]),
      .in_dest       (src_select[s]),
      .in_data       ({src_meta[s], src_data[s]}),
      .out_valid     (held_valid[s]),
      .out_ready     (held_ready[s]),
      .out_data      (held_beat[s])
    );

    for (genvar d = 0; d < SLICES; d++) begin : g_pop
      assign held_ready[s][d] = grant[d][s];
    end
  end

  // DESTINATION ARBITERS
  // The requester's halo takes every beat, so a granted beat always moves. The grant
  // is held from a face's first beat to the beat with the last flag (meta bit 0).
  for (genvar d = 0; d < SLICES; d++) begin : g_destination
    for (genvar s = 0; s < SLICES; s++) begin : g_request
      assign request[d][s] = held_valid[s][d];
    end

    sgw_top_arbiter #(
      .PORTS (SLICES)
    ) u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .request       (request[d]),
      .transfer      (1'b1),
      .transfer_last (dst_meta[d][0]),
      .grant         (grant[d]),
      .grant_valid   (dst_valid[d])
    );

    logic [SLICES-1:0]     selected_source;
    logic [BEAT_WIDTH-1:0] selected_beat;

    assign selected_source = grant[d];

    always_comb begin
      selected_beat = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected_beat = selected_beat | ({BEAT_WIDTH{selected_source[s]}} & held_beat[s]);
      end
    end

    assign dst_meta[d] = selected_beat[BEAT_WIDTH-1:FACE_WIDTH];
    assign dst_data[d] = selected_beat[FACE_WIDTH-1:0];
  end

endmodule
