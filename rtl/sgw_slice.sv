// One slice of the stencil window: banks, table, halo, face path and fill.
module sgw_slice
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            cfg_slice,

  // TARGET PORT
  input  logic                  tgt_valid,
  output logic                  tgt_ready,
  input  logic [23:0]           tgt_coord,
  input  logic [7:0]            tgt_tag,
  input  logic [15:0]           tgt_background,

  // FILL PORT
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [FILL_BITS-1:0]  fill_data,
  input  logic                  fill_last,

  // FACE REQUESTS
  output logic                  req_out_valid,
  input  logic                  req_out_ready,
  output logic [2:0]            req_out_dest,
  output logic [REQ_BITS-1:0]   req_out_data,
  input  logic                  req_in_valid,
  output logic                  req_in_ready,
  input  logic [REQ_BITS-1:0]   req_in_data,

  // FACE RESPONSES
  output logic                  rsp_out_valid,
  input  logic                  rsp_out_ready,
  output logic [2:0]            rsp_out_dest,
  output logic [META_BITS-1:0]  rsp_out_meta,
  output logic [FACE_WIDTH-1:0] rsp_out_data,
  input  logic                  rsp_in_valid,
  input  logic [META_BITS-1:0]  rsp_in_meta,
  input  logic [FACE_WIDTH-1:0] rsp_in_data,

  // WINDOW OUTPUT
  output logic                  win_valid,
  input  logic                  win_ready,
  output logic [WIN_BITS-1:0]   win_data,
  output logic [7:0]            win_tag,
  output logic                  win_last,

  // EVENTS
  output logic                  stat_target_done,
  output logic                  stat_face_miss,
  output logic                  stat_bucket_overflow,
  output logic                  stat_fill_drop,
  output logic                  stat_fill_done,

  // TEST
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // SLICE RESET
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // TABLE
  logic        clear_active;
  logic        face_lookup_valid;
  logic [7:0]  face_lookup_bucket;
  logic [23:0] face_lookup_coord;
  logic        face_result_valid;
  logic        face_result_hit;
  logic [3:0]  face_result_slot;
  logic        target_lookup_valid;
  logic        target_lookup_ready;
  logic [7:0]  target_lookup_bucket;
  logic [23:0] target_lookup_coord;
  logic        target_result_valid;
  logic        target_result_hit;
  logic [3:0]  target_result_slot;
  logic        fill_access_valid;
  logic        fill_access_ready;
  logic        fill_access_write;
  logic [7:0]  fill_access_bucket;
  logic [23:0] fill_access_coord;
  logic [63:0] fill_access_word;
  logic        fill_result_valid;
  logic [63:0] fill_result_word;
  logic [1:0]  fill_result_match;
  logic        table_read_en;
  logic        table_write_en;
  logic [7:0]  table_addr;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;

  sgw_table u_table (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .clear_active         (clear_active),
    .face_lookup_valid    (face_lookup_valid),
    .face_lookup_bucket   (face_lookup_bucket),
    .face_lookup_coord    (face_lookup_coord),
    .face_result_valid    (face_result_valid),
    .face_result_hit      (face_result_hit),
    .face_result_slot     (face_result_slot),
    .target_lookup_valid  (target_lookup_valid),
    .target_lookup_ready  (target_lookup_ready),
    .target_lookup_bucket (target_lookup_bucket),
    .target_lookup_coord  (target_lookup_coord),
    .target_result_valid  (target_result_valid),
    .target_result_hit    (target_result_hit),
    .target_result_slot   (target_result_slot),
    .fill_access_valid    (fill_access_valid),
    .fill_access_ready    (fill_access_ready),
    .fill_access_write    (fill_access_write),
    .fill_access_bucket   (fill_access_bucket),
    .fill_access_coord    (fill_access_coord),
    .fill_access_word     (fill_access_word),
    .fill_result_valid    (fill_result_valid),
    .fill_result_word     (fill_result_word),
    .fill_result_match    (fill_result_match),
    .ram_read_en          (table_read_en),
    .ram_write_en         (table_write_en),
    .ram_addr             (table_addr),
    .ram_write_data       (table_write_data),
    .ram_read_data        (table_read_data)
  );

  sgw_table_ram u_table_ram (
    .clk        (clk),
    .read_en    (table_read_en),
    .write_en   (table_write_en),
    .addr       (table_addr),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // BANKS
  logic [3:0]        win_rd_req;
  logic [3:0][7:0]   win_rd_addr;
  logic [3:0]        win_rd_gnt;
  logic              face_rd_valid;
  logic              face_rd_first;
  logic [1:0]        face_rd_bank;
  logic [7:0]        face_rd_addr;
  logic              face_rd_gnt;
  logic              bitmap_rd_valid;
  logic [1:0]        bitmap_rd_bank;
  logic [7:0]        bitmap_rd_addr;
  logic              bitmap_rd_gnt;
  logic              fill_wr_valid;
  logic [1:0]        fill_wr_bank;
  logic [7:0]        fill_wr_addr;
  logic [127:0]      fill_wr_data;
  logic              fill_wr_gnt;
  logic [3:0]        bank_read_en;
  logic [3:0]        bank_write_en;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_rd_data;

  sgw_bank_arb u_bank_arb (
    .win_rd_req      (win_rd_req),
    .win_rd_addr     (win_rd_addr),
    .win_rd_gnt      (win_rd_gnt),
    .face_rd_valid   (face_rd_valid),
    .face_rd_first   (face_rd_first),
    .face_rd_bank    (face_rd_bank),
    .face_rd_addr    (face_rd_addr),
    .face_rd_gnt     (face_rd_gnt),
    .bitmap_rd_valid (bitmap_rd_valid),
    .bitmap_rd_bank  (bitmap_rd_bank),
    .bitmap_rd_addr  (bitmap_rd_addr),
    .bitmap_rd_gnt   (bitmap_rd_gnt),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_bank    (fill_wr_bank),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .fill_wr_gnt     (fill_wr_gnt),
    .bank_read_en    (bank_read_en),
    .bank_write_en   (bank_write_en),
    .bank_addr       (bank_addr),
    .bank_write_data (bank_write_data)
  );

  sgw_bank_ram u_bank0 (
    .clk        (clk),
    .read_en    (bank_read_en[0]),
    .write_en   (bank_write_en[0]),
    .addr       (bank_addr[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_rd_data[0])
  );

  sgw_bank_ram u_bank1 (
    .clk        (clk),
    .read_en    (bank_read_en[1]),
    .write_en   (bank_write_en[1]),
    .addr       (bank_addr[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_rd_data[1])
  );

  sgw_bank_ram u_bank2 (
    .clk        (clk),
    .read_en    (bank_read_en[2]),
    .write_en   (bank_write_en[2]),
    .addr       (bank_addr[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_rd_data[2])
  );

  sgw_bank_ram u_bank3 (
    .clk        (clk),
    .read_en    (bank_read_en[3]),
    .write_en   (bank_write_en[3]),
    .addr       (bank_addr[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_rd_data[3])
  );

  // FACE SERVER
  logic [SLOTS-1:0] face_slot_busy;
  logic             face_miss_sent;

  sgw_face_server u_face_server (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .req_in_valid       (req_in_valid),
    .req_in_ready       (req_in_ready),
    .req_in_data        (req_in_data),
    .face_lookup_valid  (face_lookup_valid),
    .face_lookup_bucket (face_lookup_bucket),
    .face_lookup_coord  (face_lookup_coord),
    .face_result_valid  (face_result_valid),
    .face_result_hit    (face_result_hit),
    .face_result_slot   (face_result_slot),
    .face_rd_valid      (face_rd_valid),
    .face_rd_first      (face_rd_first),
    .face_rd_bank       (face_rd_bank),
    .face_rd_addr       (face_rd_addr),
    .face_rd_gnt        (face_rd_gnt),
    .bitmap_rd_valid    (bitmap_rd_valid),
    .bitmap_rd_bank     (bitmap_rd_bank),
    .bitmap_rd_addr     (bitmap_rd_addr),
    .bitmap_rd_gnt      (bitmap_rd_gnt),
    .bank_rd_data       (bank_rd_data),
    .rsp_out_valid      (rsp_out_valid),
    .rsp_out_ready      (rsp_out_ready),
    .rsp_out_dest       (rsp_out_dest),
    .rsp_out_meta       (rsp_out_meta),
    .rsp_out_data       (rsp_out_data),
    .face_slot_busy     (face_slot_busy),
    .face_miss_sent     (face_miss_sent)
  );

  // REQUESTER AND HALO
  logic             halo_end_valid;
  logic             halo_end_half;
  logic [2:0]       halo_end_face;
  logic             halo_end_miss;
  logic             tq_valid;
  logic             tq_ready;
  logic             tq_hit;
  logic [3:0]       tq_slot;
  logic [7:0]       tq_tag;
  logic [15:0]      tq_background;
  logic             tq_half;
  logic [5:0]       tq_face_miss;
  logic             win_done;
  logic             win_half_free;
  logic [SLOTS-1:0] target_slot_busy;
  logic             halo_rd_en;
  logic [6:0]       halo_rd_addr;
  logic [127:0]     halo_rd_data;

  sgw_requester u_requester (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .cfg_slice            (cfg_slice),
    .clear_active         (clear_active),
    .tgt_valid            (tgt_valid),
    .tgt_ready            (tgt_ready),
    .tgt_coord            (tgt_coord),
    .tgt_tag              (tgt_tag),
    .tgt_background       (tgt_background),
    .target_lookup_valid  (target_lookup_valid),
    .target_lookup_ready  (target_lookup_ready),
    .target_lookup_bucket (target_lookup_bucket),
    .target_lookup_coord  (target_lookup_coord),
    .target_result_valid  (target_result_valid),
    .target_result_hit    (target_result_hit),
    .target_result_slot   (target_result_slot),
    .req_out_valid        (req_out_valid),
    .req_out_ready        (req_out_ready),
    .req_out_dest         (req_out_dest),
    .req_out_data         (req_out_data),
    .halo_end_valid       (halo_end_valid),
    .halo_end_half        (halo_end_half),
    .halo_end_face        (halo_end_face),
    .halo_end_miss        (halo_end_miss),
    .tq_valid             (tq_valid),
    .tq_ready             (tq_ready),
    .tq_hit               (tq_hit),
    .tq_slot              (tq_slot),
    .tq_tag               (tq_tag),
    .tq_background        (tq_background),
    .tq_half              (tq_half),
    .tq_face_miss         (tq_face_miss),
    .win_done             (win_done),
    .win_half_free        (win_half_free),
    .target_slot_busy     (target_slot_busy)
  );

  sgw_halo u_halo (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_meta    (rsp_in_meta),
    .rsp_in_data    (rsp_in_data),
    .halo_end_valid (halo_end_valid),
    .halo_end_half  (halo_end_half),
    .halo_end_face  (halo_end_face),
    .halo_end_miss  (halo_end_miss),
    .halo_rd_en     (halo_rd_en),
    .halo_rd_addr   (halo_rd_addr),
    .halo_rd_data   (halo_rd_data)
  );

  // WINDOW
  logic [SLOTS-1:0] win_slot_busy;

  sgw_window u_window (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .tq_valid      (tq_valid),
    .tq_ready      (tq_ready),
    .tq_hit        (tq_hit),
    .tq_slot       (tq_slot),
    .tq_tag        (tq_tag),
    .tq_background (tq_background),
    .tq_half       (tq_half),
    .tq_face_miss  (tq_face_miss),
    .win_done      (win_done),
    .win_half_free (win_half_free),
    .win_slot_busy (win_slot_busy),
    .win_rd_req    (win_rd_req),
    .win_rd_addr   (win_rd_addr),
    .win_rd_gnt    (win_rd_gnt),
    .bank_rd_data  (bank_rd_data),
    .halo_rd_en    (halo_rd_en),
    .halo_rd_addr  (halo_rd_addr),
    .halo_rd_data  (halo_rd_data),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_data      (win_data),
    .win_tag       (win_tag),
    .win_last      (win_last)
  );

  // FILL
  logic fill_drop;
  logic fill_done;
  logic fill_overflow;

  sgw_fill u_fill (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .clear_active       (clear_active),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_access_valid  (fill_access_valid),
    .fill_access_ready  (fill_access_ready),
    .fill_access_write  (fill_access_write),
    .fill_access_bucket (fill_access_bucket),
    .fill_access_coord  (fill_access_coord),
    .fill_access_word   (fill_access_word),
    .fill_result_valid  (fill_result_valid),
    .fill_result_word   (fill_result_word),
    .fill_result_match  (fill_result_match),
    .fill_wr_valid      (fill_wr_valid),
    .fill_wr_bank       (fill_wr_bank),
    .fill_wr_addr       (fill_wr_addr),
    .fill_wr_data       (fill_wr_data),
    .fill_wr_gnt        (fill_wr_gnt),
    .slot_busy          (win_slot_busy | face_slot_busy | target_slot_busy),
    .fill_drop          (fill_drop),
    .fill_done          (fill_done),
    .fill_overflow      (fill_overflow)
  );

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      stat_target_done     <= 1'b0;
      stat_face_miss       <= 1'b0;
      stat_bucket_overflow <= 1'b0;
      stat_fill_drop       <= 1'b0;
      stat_fill_done       <= 1'b0;
    end else begin
      stat_target_done     <= win_done;
      stat_face_miss       <= face_miss_sent;
      stat_bucket_overflow <= fill_overflow;
      stat_fill_drop       <= fill_drop;
      stat_fill_done       <= fill_done;
    end
  end

  // SCAN
  // The chains are stitched after synthesis, so the outputs are only tied here.
  assign scan_out = 8'd0;

endmodule
