// Face request crossbar between the slices, registered once at the spine center.
module sgw_req_xbar
  import sgw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // REQUESTING SLICES
  input  logic [SLICES-1:0]               src_valid,
  output logic [SLICES-1:0]               src_ready,
  input  logic [SLICES-1:0][2:0]          src_dest,
  input  logic [SLICES-1:0][REQ_BITS-1:0] src_data,

  // OWNER SLICES
  output logic [SLICES-1:0]               dst_valid,
  input  logic [SLICES-1:0]               dst_ready,
  output logic [SLICES-1:0][REQ_BITS-1:0] dst_data
);

  logic [SLICES-1:0][SLICES-1:0]   src_select;     // [source][destination]
  logic [SLICES-1:0][SLICES-1:0]   held_valid;     // [source][destination]
  logic [SLICES-1:0][SLICES-1:0]   held_ready;     // [source][destination]
  logic [SLICES-1:0][REQ_BITS-1:0] held_data;
  logic [SLICES-1:0][SLICES-1:0]   request;        // [destination][source]
  logic [SLICES-1:0][SLICES-1:0]   grant;          // [destination][source]

  // CENTER REGISTERS
  for (genvar s = 0; s < SLICES; s++) begin : g_source
    assign src_select[s] = SLICES'(1) << src_dest[s];

    sgw_top_skid #(
      .WIDTH   (REQ_BITS),
      .OUTPUTS (SLICES)
    ) u_center (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .accept_enable (1'b1),
      .in_valid      (src_valid[s]),
      .in_ready      (src_ready[s]),
      .in_dest       (src_select[s]),
      .in_data       (src_data[s]),
      .out_valid     (held_valid[s]),
      .out_ready     (held_ready[s]),
      .out_data      (held_data[s])
    );

    for (genvar d = 0; d < SLICES; d++) begin : g_pop
      assign held_ready[s][d] = grant[d][s] & dst_ready[d];
    end
  end

  // DESTINATION ARBITERS
  // A grant that finds its destination not ready is held, so the offered request
  // stays the same until it is taken.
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
      .transfer      (dst_ready[d]),
      .transfer_last (1'b1),
      .grant         (grant[d]),
      .grant_valid   (dst_valid[d])
    );

    logic [SLICES-1:0]   selected_source;
    logic [REQ_BITS-1:0] selected_data;

    assign selected_source = grant[d];

    always_comb begin
      selected_data = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected_data = selected_data | ({REQ_BITS{selected_source[s]}} & held_data[s]);
      end
    end

    assign dst_data[d] = selected_data;
  end

endmodule
