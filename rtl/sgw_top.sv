// Top level of the stencil window: eight slices and the spine between them.
module sgw_top
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctl_rst_n,

  // TARGET STREAM
  input  logic [31:0]           tgt_data,
  input  logic                  tgt_valid,
  output logic                  tgt_ready,

  // FILL STREAM
  input  logic [FILL_BITS-1:0]  fill_tdata,
  input  logic                  fill_tlast,
  input  logic                  fill_tvalid,
  output logic                  fill_tready,

  // AXI4-LITE
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // WINDOW 0
  output logic [WIN_BITS-1:0]   win0_data,
  output logic [7:0]            win0_tag,
  output logic                  win0_last,
  output logic                  win0_valid,
  input  logic                  win0_ready,

  // WINDOW 1
  output logic [WIN_BITS-1:0]   win1_data,
  output logic [7:0]            win1_tag,
  output logic                  win1_last,
  output logic                  win1_valid,
  input  logic                  win1_ready,

  // WINDOW 2
  output logic [WIN_BITS-1:0]   win2_data,
  output logic [7:0]            win2_tag,
  output logic                  win2_last,
  output logic                  win2_valid,
  input  logic                  win2_ready,

  // WINDOW 3
  output logic [WIN_BITS-1:0]   win3_data,
  output logic [7:0]            win3_tag,
  output logic                  win3_last,
  output logic                  win3_valid,
  input  logic                  win3_ready,

  // WINDOW 4
  output logic [WIN_BITS-1:0]   win4_data,
  output logic [7:0]            win4_tag,
  output logic                  win4_last,
  output logic                  win4_valid,
  input  logic                  win4_ready,

  // WINDOW 5
  output logic [WIN_BITS-1:0]   win5_data,
  output logic [7:0]            win5_tag,
  output logic                  win5_last,
  output logic                  win5_valid,
  input  logic                  win5_ready,

  // WINDOW 6
  output logic [WIN_BITS-1:0]   win6_data,
  output logic [7:0]            win6_tag,
  output logic                  win6_last,
  output logic                  win6_valid,
  input  logic                  win6_ready,

  // WINDOW 7
  output logic [WIN_BITS-1:0]   win7_data,
  output logic [7:0]            win7_tag,
  output logic                  win7_last,
  output logic                  win7_valid,
  input  logic                  win7_ready,

  // CONTROL PHASE
  output logic                  ctl_phase,

  // TEST
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // CORE RESET
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              dispatch_rst_n;
  logic              fill_rst_n;
  logic              req_xbar_rst_n;
  logic              rsp_xbar_rst_n;
  logic              counters_rst_n;

  sgw_reset_sync u_core_reset_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  // One register per branch of the core reset, placed near the logic it resets. Synthesis
  // must keep them apart, because a single merged register would drive a net across the die.
  always_ff @(posedge clk) begin
    slice_rst_n    <= {SLICES{core_rst_n}};
    dispatch_rst_n <= core_rst_n;
    fill_rst_n     <= core_rst_n;
    req_xbar_rst_n <= core_rst_n;
    rsp_xbar_rst_n <= core_rst_n;
    counters_rst_n <= core_rst_n;
  end

  // CONTROL CLOCK AND RESET
  logic clk_ctl;
  logic control_sync_rst_n;
  logic control_rst_n;         // clk_ctl domain
  logic control_active;

  sgw_reset_sync u_control_reset_sync (
    .clk        (clk),
    .raw_rst_n  (ctl_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (control_sync_rst_n)
  );

  sgw_clk_div u_clk_div (
    .clk            (clk),
    .ctl_sync_rst_n (control_sync_rst_n),
    .scan_mode      (scan_mode),
    .clk_ctl        (clk_ctl),
    .ctl_phase      (ctl_phase),
    .ctl_rst_n      (control_rst_n),
    .ctl_active     (control_active)
  );

  // CONTROL REGISTERS
  logic        reg_write;
  logic [9:0]  reg_write_addr;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strb;
  logic [9:0]  reg_read_addr;
  logic [31:0] reg_read_data;
  logic        cfg_enable;
  logic [15:0] cfg_background;
  logic        table_clear_done;
  logic        target_accepted;
  logic        targets_in_flight;
  logic [31:0] targets_done;
  logic [31:0] face_misses;
  logic [31:0] bucket_overflows;
  logic [31:0] fill_drops;
  logic [31:0] fills_done;

  sgw_axil u_axil (
    .clk_ctl        (clk_ctl),
    .ctl_rst_n      (control_rst_n),
    .ctl_active     (control_active),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .reg_write      (reg_write),
    .reg_write_addr (reg_write_addr),
    .reg_write_data (reg_write_data),
    .reg_write_strb (reg_write_strb),
    .reg_read_addr  (reg_read_addr),
    .reg_read_data  (reg_read_data)
  );

  sgw_regs u_regs (
    .clk_ctl           (clk_ctl),
    .ctl_rst_n         (control_rst_n),
    .ctl_active        (control_active),
    .reg_write         (reg_write),
    .reg_write_addr    (reg_write_addr),
    .reg_write_data    (reg_write_data),
    .reg_write_strb    (reg_write_strb),
    .reg_read_addr     (reg_read_addr),
    .reg_read_data     (reg_read_data),
    .table_clear_done  (table_clear_done),
    .targets_in_flight (targets_in_flight),
    .targets_done      (targets_done),
    .face_misses       (face_misses),
    .bucket_overflows  (bucket_overflows),
    .fill_drops        (fill_drops),
    .fills_done        (fills_done),
    .cfg_enable        (cfg_enable),
    .cfg_background    (cfg_background)
  );

  // SLICE-SIDE NETS
  logic [SLICES-1:0]                 slice_tgt_valid;
  logic [SLICES-1:0]                 slice_tgt_ready;
  logic [23:0]                       slice_tgt_coord;
  logic [7:0]                        slice_tgt_tag;
  logic [15:0]                       slice_tgt_background;
  logic [SLICES-1:0]                 slice_fill_valid;
  logic [SLICES-1:0]                 slice_fill_ready;
  logic [SLICES-1:0][FILL_BITS-1:0]  slice_fill_data;
  logic [SLICES-1:0]                 slice_fill_last;
  logic [SLICES-1:0]                 req_out_valid;
  logic [SLICES-1:0]                 req_out_ready;
  logic [SLICES-1:0][2:0]            req_out_dest;
  logic [SLICES-1:0][REQ_BITS-1:0]   req_out_data;
  logic [SLICES-1:0]                 req_in_valid;
  logic [SLICES-1:0]                 req_in_ready;
  logic [SLICES-1:0][REQ_BITS-1:0]   req_in_data;
  logic [SLICES-1:0]                 rsp_out_valid;
  logic [SLICES-1:0]                 rsp_out_ready;
  logic [SLICES-1:0][2:0]            rsp_out_dest;
  logic [SLICES-1:0][META_BITS-1:0]  rsp_out_meta;
  logic [SLICES-1:0][FACE_WIDTH-1:0] rsp_out_data;
  logic [SLICES-1:0]                 rsp_in_valid;
  logic [SLICES-1:0][META_BITS-1:0]  rsp_in_meta;
  logic [SLICES-1:0][FACE_WIDTH-1:0] rsp_in_data;
  logic [SLICES-1:0]                 stat_target_done;
  logic [SLICES-1:0]                 stat_face_miss;
  logic [SLICES-1:0]                 stat_bucket_overflow;
  logic [SLICES-1:0]                 stat_fill_drop;
  logic [SLICES-1:0]                 stat_fill_done;
  logic [SLICES-1:0][7:0]            slice_scan_in;
  logic [SLICES-1:0][7:0]            slice_scan_out;

  // SPINE
  sgw_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (dispatch_rst_n),
    .scan_en              (scan_en),
    .cfg_enable           (cfg_enable),
    .cfg_background       (cfg_background),
    .table_clear_done     (table_clear_done),
    .target_accepted      (target_accepted),
    .tgt_data             (tgt_data),
    .tgt_valid            (tgt_valid),
    .tgt_ready            (tgt_ready),
    .slice_tgt_valid      (slice_tgt_valid),
    .slice_tgt_ready      (slice_tgt_ready),
    .slice_tgt_coord      (slice_tgt_coord),
    .slice_tgt_tag        (slice_tgt_tag),
    .slice_tgt_background (slice_tgt_background)
  );

  sgw_fill_dist u_fill_dist (
    .clk              (clk),
    .rst_n            (fill_rst_n),
    .scan_en          (scan_en),
    .table_clear_done (table_clear_done),
    .fill_tdata       (fill_tdata),
    .fill_tlast       (fill_tlast),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_ready (slice_fill_ready),
    .slice_fill_data  (slice_fill_data),
    .slice_fill_last  (slice_fill_last)
  );

  sgw_req_xbar u_req_xbar (
    .clk       (clk),
    .rst_n     (req_xbar_rst_n),
    .scan_en   (scan_en),
    .src_valid (req_out_valid),
    .src_ready (req_out_ready),
    .src_dest  (req_out_dest),
    .src_data  (req_out_data),
    .dst_valid (req_in_valid),
    .dst_ready (req_in_ready),
    .dst_data  (req_in_data)
  );

  sgw_rsp_xbar u_rsp_xbar (
    .clk       (clk),
    .rst_n     (rsp_xbar_rst_n),
    .scan_en   (scan_en),
    .src_valid (rsp_out_valid),
    .src_ready (rsp_out_ready),
    .src_dest  (rsp_out_dest),
    .src_meta  (rsp_out_meta),
    .src_data  (rsp_out_data),
    .dst_valid (rsp_in_valid),
    .dst_meta  (rsp_in_meta),
    .dst_data  (rsp_in_data)
  );

  sgw_event_counters u_event_counters (
    .clk                  (clk),
    .rst_n                (counters_rst_n),
    .stat_target_done     (stat_target_done),
    .stat_face_miss       (stat_face_miss),
    .stat_bucket_overflow (stat_bucket_overflow),
    .stat_fill_drop       (stat_fill_drop),
    .stat_fill_done       (stat_fill_done),
    .target_accepted      (target_accepted),
    .targets_done         (targets_done),
    .face_misses          (face_misses),
    .bucket_overflows     (bucket_overflows),
    .fill_drops           (fill_drops),
    .fills_done           (fills_done),
    .targets_in_flight    (targets_in_flight)
  );

  // SCAN CHAINS
  // Chains 0-7 run through slices 0 to 3 and chains 8-15 through slices 4 to 7, west to
  // east. The top's own segment of each chain is stitched in ahead of the first slice later.
  assign slice_scan_in[0] = scan_in[7:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[4] = scan_in[15:8];
  assign slice_scan_in[5] = slice_scan_out[4];
  assign slice_scan_in[6] = slice_scan_out[5];
  assign slice_scan_in[7] = slice_scan_out[6];
  assign scan_out         = {slice_scan_out[7], slice_scan_out[3]};

  // SLICES
  sgw_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[0]),
    .cfg_slice            (3'd0),
    .tgt_valid            (slice_tgt_valid[0]),
    .tgt_ready            (slice_tgt_ready[0]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[0]),
    .fill_ready           (slice_fill_ready[0]),
    .fill_data            (slice_fill_data[0]),
    .fill_last            (slice_fill_last[0]),
    .req_out_valid        (req_out_valid[0]),
    .req_out_ready        (req_out_ready[0]),
    .req_out_dest         (req_out_dest[0]),
    .req_out_data         (req_out_data[0]),
    .req_in_valid         (req_in_valid[0]),
    .req_in_ready         (req_in_ready[0]),
    .req_in_data          (req_in_data[0]),
    .rsp_out_valid        (rsp_out_valid[0]),
    .rsp_out_ready        (rsp_out_ready[0]),
    .rsp_out_dest         (rsp_out_dest[0]),
    .rsp_out_meta         (rsp_out_meta[0]),
    .rsp_out_data         (rsp_out_data[0]),
    .rsp_in_valid         (rsp_in_valid[0]),
    .rsp_in_meta          (rsp_in_meta[0]),
    .rsp_in_data          (rsp_in_data[0]),
    .win_valid            (win0_valid),
    .win_ready            (win0_ready),
    .win_data             (win0_data),
    .win_tag              (win0_tag),
    .win_last             (win0_last),
    .stat_target_done     (stat_target_done[0]),
    .stat_face_miss       (stat_face_miss[0]),
    .stat_bucket_overflow (stat_bucket_overflow[0]),
    .stat_fill_drop       (stat_fill_drop[0]),
    .stat_fill_done       (stat_fill_done[0]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[0]),
    .scan_out             (slice_scan_out[0])
  );

  sgw_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[1]),
    .cfg_slice            (3'd1),
    .tgt_valid            (slice_tgt_valid[1]),
    .tgt_ready            (slice_tgt_ready[1]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[1]),
    .fill_ready           (slice_fill_ready[1]),
    .fill_data            (slice_fill_data[1]),
    .fill_last            (slice_fill_last[1]),
    .req_out_valid        (req_out_valid[1]),
    .req_out_ready        (req_out_ready[1]),
    .req_out_dest         (req_out_dest[1]),
    .req_out_data         (req_out_data[1]),
    .req_in_valid         (req_in_valid[1]),
    .req_in_ready         (req_in_ready[1]),
    .req_in_data          (req_in_data[1]),
    .rsp_out_valid        (rsp_out_valid[1]),
    .rsp_out_ready        (rsp_out_ready[1]),
    .rsp_out_dest         (rsp_out_dest[1]),
    .rsp_out_meta         (rsp_out_meta[1]),
    .rsp_out_data         (rsp_out_data[1]),
    .rsp_in_valid         (rsp_in_valid[1]),
    .rsp_in_meta          (rsp_in_meta[1]),
    .rsp_in_data          (rsp_in_data[1]),
    .win_valid            (win1_valid),
    .win_ready            (win1_ready),
    .win_data             (win1_data),
    .win_tag              (win1_tag),
    .win_last             (win1_last),
    .stat_target_done     (stat_target_done[1]),
    .stat_face_miss       (stat_face_miss[1]),
    .stat_bucket_overflow (stat_bucket_overflow[1]),
    .stat_fill_drop       (stat_fill_drop[1]),
    .stat_fill_done       (stat_fill_done[1]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[1]),
    .scan_out             (slice_scan_out[1])
  );

  sgw_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[2]),
    .cfg_slice            (3'd2),
    .tgt_valid            (slice_tgt_valid[2]),
    .tgt_ready            (slice_tgt_ready[2]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[2]),
    .fill_ready           (slice_fill_ready[2]),
    .fill_data            (slice_fill_data[2]),
    .fill_last            (slice_fill_last[2]),
    .req_out_valid        (req_out_valid[2]),
    .req_out_ready        (req_out_ready[2]),
    .req_out_dest         (req_out_dest[2]),
    .req_out_data         (req_out_data[2]),
    .req_in_valid         (req_in_valid[2]),
    .req_in_ready         (req_in_ready[2]),
    .req_in_data          (req_in_data[2]),
    .rsp_out_valid        (rsp_out_valid[2]),
    .rsp_out_ready        (rsp_out_ready[2]),
    .rsp_out_dest         (rsp_out_dest[2]),
    .rsp_out_meta         (rsp_out_meta[2]),
    .rsp_out_data         (rsp_out_data[2]),
    .rsp_in_valid         (rsp_in_valid[2]),
    .rsp_in_meta          (rsp_in_meta[2]),
    .rsp_in_data          (rsp_in_data[2]),
    .win_valid            (win2_valid),
    .win_ready            (win2_ready),
    .win_data             (win2_data),
    .win_tag              (win2_tag),
    .win_last             (win2_last),
    .stat_target_done     (stat_target_done[2]),
    .stat_face_miss       (stat_face_miss[2]),
    .stat_bucket_overflow (stat_bucket_overflow[2]),
    .stat_fill_drop       (stat_fill_drop[2]),
    .stat_fill_done       (stat_fill_done[2]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[2]),
    .scan_out             (slice_scan_out[2])
  );

  sgw_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[3]),
    .cfg_slice            (3'd3),
    .tgt_valid            (slice_tgt_valid[3]),
    .tgt_ready            (slice_tgt_ready[3]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[3]),
    .fill_ready           (slice_fill_ready[3]),
    .fill_data            (slice_fill_data[3]),
    .fill_last            (slice_fill_last[3]),
    .req_out_valid        (req_out_valid[3]),
    .req_out_ready        (req_out_ready[3]),
    .req_out_dest         (req_out_dest[3]),
    .req_out_data         (req_out_data[3]),
    .req_in_valid         (req_in_valid[3]),
    .req_in_ready         (req_in_ready[3]),
    .req_in_data          (req_in_data[3]),
    .rsp_out_valid        (rsp_out_valid[3]),
    .rsp_out_ready        (rsp_out_ready[3]),
    .rsp_out_dest         (rsp_out_dest[3]),
    .rsp_out_meta         (rsp_out_meta[3]),
    .rsp_out_data         (rsp_out_data[3]),
    .rsp_in_valid         (rsp_in_valid[3]),
    .rsp_in_meta          (rsp_in_meta[3]),
    .rsp_in_data          (rsp_in_data[3]),
    .win_valid            (win3_valid),
    .win_ready            (win3_ready),
    .win_data             (win3_data),
    .win_tag              (win3_tag),
    .win_last             (win3_last),
    .stat_target_done     (stat_target_done[3]),
    .stat_face_miss       (stat_face_miss[3]),
    .stat_bucket_overflow (stat_bucket_overflow[3]),
    .stat_fill_drop       (stat_fill_drop[3]),
    .stat_fill_done       (stat_fill_done[3]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[3]),
    .scan_out             (slice_scan_out[3])
  );

  sgw_slice u_slice4 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[4]),
    .cfg_slice            (3'd4),
    .tgt_valid            (slice_tgt_valid[4]),
    .tgt_ready            (slice_tgt_ready[4]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[4]),
    .fill_ready           (slice_fill_ready[4]),
    .fill_data            (slice_fill_data[4]),
    .fill_last            (slice_fill_last[4]),
    .req_out_valid        (req_out_valid[4]),
    .req_out_ready        (req_out_ready[4]),
    .req_out_dest         (req_out_dest[4]),
    .req_out_data         (req_out_data[4]),
    .req_in_valid         (req_in_valid[4]),
    .req_in_ready         (req_in_ready[4]),
    .req_in_data          (req_in_data[4]),
    .rsp_out_valid        (rsp_out_valid[4]),
    .rsp_out_ready        (rsp_out_ready[4]),
    .rsp_out_dest         (rsp_out_dest[4]),
    .rsp_out_meta         (rsp_out_meta[4]),
    .rsp_out_data         (rsp_out_data[4]),
    .rsp_in_valid         (rsp_in_valid[4]),
    .rsp_in_meta          (rsp_in_meta[4]),
    .rsp_in_data          (rsp_in_data[4]),
    .win_valid            (win4_valid),
    .win_ready            (win4_ready),
    .win_data             (win4_data),
    .win_tag              (win4_tag),
    .win_last             (win4_last),
    .stat_target_done     (stat_target_done[4]),
    .stat_face_miss       (stat_face_miss[4]),
    .stat_bucket_overflow (stat_bucket_overflow[4]),
    .stat_fill_drop       (stat_fill_drop[4]),
    .stat_fill_done       (stat_fill_done[4]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[4]),
    .scan_out             (slice_scan_out[4])
  );

  sgw_slice u_slice5 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[5]),
    .cfg_slice            (3'd5),
    .tgt_valid            (slice_tgt_valid[5]),
    .tgt_ready            (slice_tgt_ready[5]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[5]),
    .fill_ready           (slice_fill_ready[5]),
    .fill_data            (slice_fill_data[5]),
    .fill_last            (slice_fill_last[5]),
    .req_out_valid        (req_out_valid[5]),
    .req_out_ready        (req_out_ready[5]),
    .req_out_dest         (req_out_dest[5]),
    .req_out_data         (req_out_data[5]),
    .req_in_valid         (req_in_valid[5]),
    .req_in_ready         (req_in_ready[5]),
    .req_in_data          (req_in_data[5]),
    .rsp_out_valid        (rsp_out_valid[5]),
    .rsp_out_ready        (rsp_out_ready[5]),
    .rsp_out_dest         (rsp_out_dest[5]),
    .rsp_out_meta         (rsp_out_meta[5]),
    .rsp_out_data         (rsp_out_data[5]),
    .rsp_in_valid         (rsp_in_valid[5]),
    .rsp_in_meta          (rsp_in_meta[5]),
    .rsp_in_data          (rsp_in_data[5]),
    .win_valid            (win5_valid),
    .win_ready            (win5_ready),
    .win_data             (win5_data),
    .win_tag              (win5_tag),
    .win_last             (win5_last),
    .stat_target_done     (stat_target_done[5]),
    .stat_face_miss       (stat_face_miss[5]),
    .stat_bucket_overflow (stat_bucket_overflow[5]),
    .stat_fill_drop       (stat_fill_drop[5]),
    .stat_fill_done       (stat_fill_done[5]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[5]),
    .scan_out             (slice_scan_out[5])
  );

  sgw_slice u_slice6 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[6]),
    .cfg_slice            (3'd6),
    .tgt_valid            (slice_tgt_valid[6]),
    .tgt_ready            (slice_tgt_ready[6]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[6]),
    .fill_ready           (slice_fill_ready[6]),
    .fill_data            (slice_fill_data[6]),
    .fill_last            (slice_fill_last[6]),
    .req_out_valid        (req_out_valid[6]),
    .req_out_ready        (req_out_ready[6]),
    .req_out_dest         (req_out_dest[6]),
    .req_out_data         (req_out_data[6]),
    .req_in_valid         (req_in_valid[6]),
    .req_in_ready         (req_in_ready[6]),
    .req_in_data          (req_in_data[6]),
    .rsp_out_valid        (rsp_out_valid[6]),
    .rsp_out_ready        (rsp_out_ready[6]),
    .rsp_out_dest         (rsp_out_dest[6]),
    .rsp_out_meta         (rsp_out_meta[6]),
    .rsp_out_data         (rsp_out_data[6]),
    .rsp_in_valid         (rsp_in_valid[6]),
    .rsp_in_meta          (rsp_in_meta[6]),
    .rsp_in_data          (rsp_in_data[6]),
    .win_valid            (win6_valid),
    .win_ready            (win6_ready),
    .win_data             (win6_data),
    .win_tag              (win6_tag),
    .win_last             (win6_last),
    .stat_target_done     (stat_target_done[6]),
    .stat_face_miss       (stat_face_miss[6]),
    .stat_bucket_overflow (stat_bucket_overflow[6]),
    .stat_fill_drop       (stat_fill_drop[6]),
    .stat_fill_done       (stat_fill_done[6]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[6]),
    .scan_out             (slice_scan_out[6])
  );

  sgw_slice u_slice7 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[7]),
    .cfg_slice            (3'd7),
    .tgt_valid            (slice_tgt_valid[7]),
    .tgt_ready            (slice_tgt_ready[7]),
    .tgt_coord            (slice_tgt_coord),
    .tgt_tag              (slice_tgt_tag),
    .tgt_background       (slice_tgt_background),
    .fill_valid           (slice_fill_valid[7]),
    .fill_ready           (slice_fill_ready[7]),
    .fill_data            (slice_fill_data[7]),
    .fill_last            (slice_fill_last[7]),
    .req_out_valid        (req_out_valid[7]),
    .req_out_ready        (req_out_ready[7]),
    .req_out_dest         (req_out_dest[7]),
    .req_out_data         (req_out_data[7]),
    .req_in_valid         (req_in_valid[7]),
    .req_in_ready         (req_in_ready[7]),
    .req_in_data          (req_in_data[7]),
    .rsp_out_valid        (rsp_out_valid[7]),
    .rsp_out_ready        (rsp_out_ready[7]),
    .rsp_out_dest         (rsp_out_dest[7]),
    .rsp_out_meta         (rsp_out_meta[7]),
    .rsp_out_data         (rsp_out_data[7]),
    .rsp_in_valid         (rsp_in_valid[7]),
    .rsp_in_meta          (rsp_in_meta[7]),
    .rsp_in_data          (rsp_in_data[7]),
    .win_valid            (win7_valid),
    .win_ready            (win7_ready),
    .win_data             (win7_data),
    .win_tag              (win7_tag),
    .win_last             (win7_last),
    .stat_target_done     (stat_target_done[7]),
    .stat_face_miss       (stat_face_miss[7]),
    .stat_bucket_overflow (stat_bucket_overflow[7]),
    .stat_fill_drop       (stat_fill_drop[7]),
    .stat_fill_done       (stat_fill_done[7]),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[7]),
    .scan_out             (slice_scan_out[7])
  );

endmodule
