// Halo buffers of one slice, written from the response port and read by the window.
module sgw_halo
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // RESPONSE PORT
  input  logic                  rsp_in_valid,
  input  logic [META_BITS-1:0]  rsp_in_meta,
  input  logic [FACE_WIDTH-1:0] rsp_in_data,

  // FACE END
  output logic                  halo_end_valid,
  output logic                  halo_end_half,
  output logic [2:0]            halo_end_face,
  output logic                  halo_end_miss,

  // WINDOW READ
  input  logic                  halo_rd_en,
  input  logic [6:0]            halo_rd_addr,
  output logic [127:0]          halo_rd_data   // {buffer 1, buffer 0}, the cycle after halo_rd_en
);

  localparam logic [2:0] ACTIVITY_FACE = 3'd6;

  // BOUNDARY REGISTER
  logic                  beat_valid;
  logic [META_BITS-1:0]  beat_meta;
  logic [FACE_WIDTH-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_in_valid) begin
      beat_meta <= rsp_in_meta;
      beat_data <= rsp_in_data;
    end
  end

  // META FIELDS
  logic       beat_half;
  logic [2:0] beat_face;
  logic [1:0] beat_kind;
  logic [3:0] beat_index;
  logic       beat_last;

  assign beat_half  = beat_meta[10];
  assign beat_face  = beat_meta[9:7];
  assign beat_kind  = beat_meta[6:5];
  assign beat_index = beat_meta[4:1];
  assign beat_last  = beat_meta[0];

  logic is_data;
  logic is_activity;
  logic beat_in_face;

  assign is_data     = beat_valid && (beat_kind == RSP_DATA) && beat_in_face;
  assign is_activity = beat_valid && (beat_kind == RSP_ACTIVITY);

  // BUFFER WRITE
  // Activity words are kept in pairs, one word in each buffer, so that the
  // window reads the four words that start a target in two reads.
  logic [1:0]  write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data [2];
  logic [2:0]  activity_row;
  logic        activity_buffer;
  logic [1:0]  activity_en;

  always_comb begin
    case (beat_face)
      3'd0:    {activity_row, activity_buffer} = {3'd0, 1'b0};
      3'd1:    {activity_row, activity_buffer} = {3'd0, 1'b1};
      3'd2:    {activity_row, activity_buffer} = {3'd1, 1'b0};
      3'd4:    {activity_row, activity_buffer} = {3'd1, 1'b1};
      3'd3:    {activity_row, activity_buffer} = {3'd2, 1'b0};
      default: {activity_row, activity_buffer} = {3'd2, 1'b1};
    endcase
  end

  assign activity_en = {is_activity && activity_buffer, is_activity && !activity_buffer};

  if (FACE_WIDTH == 128) begin : g_wide
    // A data beat past row 7 is dropped, so it can never overwrite another row.
    assign beat_in_face  = !beat_index[3];
    assign write_en      = {2{is_data}} | activity_en;
    assign write_addr    = is_activity ? {beat_half, ACTIVITY_FACE, activity_row} : {beat_half, beat_face, beat_index[2:0]};
    assign write_data[0] = beat_data[63:0];
    assign write_data[1] = is_activity ? beat_data[63:0] : beat_data[127:64];
  end else begin : g_narrow
    assign beat_in_face  = 1'b1;
    // Data beat 2r+h carries voxels 4h to 4h+3 of face row r.
    assign write_en[0]   = activity_en[0] || (is_data && !beat_index[0]);
    assign write_en[1]   = activity_en[1] || (is_data && beat_index[0]);
    assign write_addr    = is_activity ? {beat_half, ACTIVITY_FACE, activity_row} : {beat_half, beat_face, beat_index[3:1]};
    assign write_data[0] = beat_data[63:0];
    assign write_data[1] = beat_data[63:0];
  end

  // FACE END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_end_valid <= 1'b0;
    end else begin
      halo_end_valid <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      halo_end_half <= beat_half;
      halo_end_face <= beat_face;
      halo_end_miss <= (beat_kind == RSP_MISS);
    end
  end

  // BUFFERS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    sgw_halo_ram u_ram (
      .clk        (clk),
      .read_en    (halo_rd_en),
      .read_addr  (halo_rd_addr),
      .read_data  (halo_rd_data[64*buffer +: 64]),
      .write_en   (write_en[buffer]),
      .write_addr (write_addr),
      .write_data (write_data[buffer])
    );
  end

endmodule
