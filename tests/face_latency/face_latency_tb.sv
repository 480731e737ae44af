`timescale 1ns/1ps

module face_latency_tb;

  import sgw_pkg::*;

  localparam int OWNER         = 5;
  localparam int LATENCY_LIMIT = 10;
  localparam int ROW_BEATS     = 128 / FACE_WIDTH;
  localparam int BLOCKS        = 4;
  localparam int OFFSETS       = 128;
  localparam int REMOTE_DELAY  = 3;  // request crossbar, remote owner and response crossbar, folded

  // CLOCK
  logic   clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      cycle = cycle + 1;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic                  rst_n;
  logic                  tgt_valid;
  logic                  tgt_ready;
  logic [23:0]           tgt_coord;
  logic [7:0]            tgt_tag;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [255:0]          fill_data;
  logic                  fill_last;
  logic                  req_out_valid;
  logic [2:0]            req_out_dest;
  logic [REQ_BITS-1:0]   req_out_data;
  logic                  req_in_valid;
  logic                  req_in_ready;
  logic [REQ_BITS-1:0]   req_in_data;
  logic                  rsp_out_valid;
  logic [2:0]            rsp_out_dest;
  logic [META_BITS-1:0]  rsp_out_meta;
  logic [FACE_WIDTH-1:0] rsp_out_data;
  logic                  rsp_in_valid;
  logic [META_BITS-1:0]  rsp_in_meta;
  logic                  win_valid;
  logic [WIN_BITS-1:0]   win_data;
  logic [7:0]            win_tag;
  logic                  win_last;
  logic                  stat_target_done;
  logic                  stat_face_miss;
  logic                  stat_bucket_overflow;
  logic                  stat_fill_drop;
  logic                  stat_fill_done;
  logic [7:0]            scan_out;

  sgw_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_slice            (3'(OWNER)),
    .tgt_valid            (tgt_valid),
    .tgt_ready            (tgt_ready),
    .tgt_coord            (tgt_coord),
    .tgt_tag              (tgt_tag),
    .tgt_background       (16'hB00B),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_data            (fill_data),
    .fill_last            (fill_last),
    .req_out_valid        (req_out_valid),
    .req_out_ready        (1'b1),
    .req_out_dest         (req_out_dest),
    .req_out_data         (req_out_data),
    .req_in_valid         (req_in_valid),
    .req_in_ready         (req_in_ready),
    .req_in_data          (req_in_data),
    .rsp_out_valid        (rsp_out_valid),
    .rsp_out_ready        (1'b1),
    .rsp_out_dest         (rsp_out_dest),
    .rsp_out_meta         (rsp_out_meta),
    .rsp_out_data         (rsp_out_data),
    .rsp_in_valid         (rsp_in_valid),
    .rsp_in_meta          (rsp_in_meta),
    .rsp_in_data          ('0),
    .win_valid            (win_valid),
    .win_ready            (1'b1),
    .win_data             (win_data),
    .win_tag              (win_tag),
    .win_last             (win_last),
    .stat_target_done     (stat_target_done),
    .stat_face_miss       (stat_face_miss),
    .stat_bucket_overflow (stat_bucket_overflow),
    .stat_fill_drop       (stat_fill_drop),
    .stat_fill_done       (stat_fill_done),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out)
  );

  int passed;
  int failed;
  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("cycle %0d: ERROR %s", cycle, message);
  endfunction

  always @(posedge clk)
    if (cycle > 200000) begin
      $display("cycle %0d: ERROR watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // BLOCK ADDRESSING
  function automatic int owner_of(input logic [23:0] coord);
    return (int'(coord[7:0]) + 2 * int'(coord[15:8]) + 3 * int'(coord[23:16])) % 8;
  endfunction

  function automatic logic [7:0] bucket_of(input logic [23:0] coord);
    logic [14:0] upper;
    logic [7:0]  fold;
    upper = {coord[23:19], coord[15:11], coord[7:3]};
    fold = upper[7:0] ^ {1'b0, upper[14:8]};
    return {2'b00, coord[2:0], coord[10:8]} ^ fold;
  endfunction

  // BLOCK CONTENT
  logic [23:0]  block_coord  [BLOCKS];
  logic [15:0]  block_voxel  [BLOCKS][512];
  logic [511:0] block_bitmap [BLOCKS];

  // Voxel i of row r of the face that a requester's face code asks for.
  function automatic int face_voxel(input int face, input int row, input int i);
    case (face)
      0: return 64 * row + 8 * i + 7;
      1: return 64 * row + 8 * i;
      2: return 64 * row + 56 + i;
      3: return 64 * row + i;
      4: return 448 + 8 * row + i;
      default: return 8 * row + i;
    endcase
  endfunction

  // FILL DRIVER
  typedef struct packed {
    logic         last;
    logic [255:0] data;
  } fill_beat_t;

  fill_beat_t fill_queue [$];
  int         fills_done;

  always @(posedge clk) begin
    fill_beat_t beat;
    if (stat_fill_done)
      fills_done++;
    if (!fill_valid || fill_ready) begin
      if (fill_queue.size() > 0) begin
        beat = fill_queue.pop_front();
        fill_data <= beat.data;
        fill_last <= beat.last;
        fill_valid <= 1'b1;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  function automatic void queue_block(input int index, input int slot);
    logic [255:0] data;
    data = '0;
    data[23:0] = block_coord[index];
    data[27:24] = slot[3:0];
    data[29:28] = OP_WRITE;
    fill_queue.push_back({1'b0, data});
    fill_queue.push_back({1'b0, block_bitmap[index][255:0]});
    fill_queue.push_back({1'b0, block_bitmap[index][511:256]});
    for (int k = 0; k < 32; k++) begin
      for (int i = 0; i < 16; i++)
        data[16 * i +: 16] = block_voxel[index][16 * k + i];
      fill_queue.push_back({k == 31, data});
    end
  endfunction

  // TARGET STREAM
  logic streaming;
  int   next_block;

  always @(posedge clk) begin
    if (!tgt_valid || tgt_ready) begin
      if (streaming) begin
        tgt_coord <= block_coord[next_block];
        tgt_tag <= tgt_tag + 8'd1;
        tgt_valid <= 1'b1;
        next_block = (next_block + 1) % BLOCKS;
      end else begin
        tgt_valid <= 1'b0;
      end
    end
  end

  // REMOTE SLICES
  // Every face request of the slice's own targets is answered with a miss, so the
  // window stream never waits on faces.
  typedef struct packed {
    logic [63:0]          due;
    logic [META_BITS-1:0] meta;
  } remote_reply_t;

  remote_reply_t replies [$];

  always @(posedge clk) begin
    remote_reply_t reply;
    if (req_out_valid) begin
      reply.due = cycle + REMOTE_DELAY;
      reply.meta = {req_out_data[35], req_out_data[34:32], 2'd2, 4'd0, 1'b1};
      replies.push_back(reply);
    end
    if (replies.size() > 0 && replies[0].due <= cycle) begin
      reply = replies.pop_front();
      rsp_in_valid <= 1'b1;
      rsp_in_meta <= reply.meta;
    end else begin
      rsp_in_valid <= 1'b0;
    end
  end

  // WINDOW SCHEDULE
  int     beat_index;
  longint window_start;
  longint previous_start;
  int     windows;
  int     longest_period;

  // PROBE
  // A probe leaves the requester's boundary register at edge E0 = window start + offset.
  // The request crossbar stage is edge E0+1, so req_in is driven for edge E0+2.
  // The response crossbar stage takes the beat that completes row 0, the requester's
  // rsp_in register follows one edge later and the halo write one edge after that.
  localparam int PROBE_IDLE     = 0;
  localparam int PROBE_ARMED    = 1;
  localparam int PROBE_REQUEST  = 2;
  localparam int PROBE_RESPONSE = 3;

  int          probe_state;
  int          probe_offset;
  logic        probe_miss;
  longint      probe_leave;
  longint      probe_row_edge;
  longint      probe_done_edge;
  int          probe_face;
  int          probe_block;
  int          probe_source;
  logic        probe_half;
  int          probe_beat;
  logic [63:0] probe_activity;
  int          worst_latency;
  int          latency_count [32];
  int          probe_errors_at_start;
  longint      probe_started;

  function automatic logic [REQ_BITS-1:0] probe_request();
    logic [23:0] coord;
    coord = probe_miss ? 24'h7F_7F_7F : block_coord[probe_block];
    return {3'(probe_source), probe_half, 3'(probe_face), bucket_of(coord), coord};
  endfunction

  function automatic void check_response_beat();
    logic [1:0]            kind;
    logic [3:0]            beat;
    logic                  last;
    logic [FACE_WIDTH-1:0] expected;
    int                    row;
    int                    first_voxel;
    kind = rsp_out_meta[6:5];
    beat = rsp_out_meta[4:1];
    last = rsp_out_meta[0];
    if (rsp_out_dest != 3'(probe_source) || rsp_out_meta[10] != probe_half || rsp_out_meta[9:7] != 3'(probe_face))
      fail($sformatf("offset %0d: response routed to slice %0d half %0d face %0d", probe_offset,
                     rsp_out_dest, rsp_out_meta[10], rsp_out_meta[9:7]));
    if (probe_miss) begin
      if (kind != 2'd2 || !last)
        fail($sformatf("absent block answered with kind %0d last %0d", kind, last));
      return;
    end
    if (probe_beat < FACE_BEATS) begin
      row = probe_beat / ROW_BEATS;
      first_voxel = (probe_beat % ROW_BEATS) * (FACE_WIDTH / 16);
      for (int i = 0; i < FACE_WIDTH / 16; i++)
        expected[16 * i +: 16] = block_voxel[probe_block][face_voxel(probe_face, row, first_voxel + i)];
      if (kind != 2'd0 || int'(beat) != probe_beat || last || rsp_out_data != expected)
        fail($sformatf("offset %0d face %0d data beat %0d: kind %0d beat %0d last %0d data %h, expected %h",
                       probe_offset, probe_face, probe_beat, kind, beat, last, rsp_out_data, expected));
      if (probe_beat == ROW_BEATS - 1)
        probe_row_edge = cycle;
    end else begin
      for (int row = 0; row < 8; row++)
        for (int i = 0; i < 8; i++)
          probe_activity[8 * row + i] = block_bitmap[probe_block][face_voxel(probe_face, row, i)];
      if (kind != 2'd1 || !last || rsp_out_data[63:0] != probe_activity)
        fail($sformatf("offset %0d face %0d activity beat: kind %0d last %0d word %h, expected %h",
                       probe_offset, probe_face, kind, last, rsp_out_data[63:0], probe_activity));
    end
  endfunction

  always @(posedge clk) begin
    int latency;

    // window schedule
    if (win_valid) begin
      if (beat_index == 0) begin
        previous_start = window_start;
        window_start = cycle;
        windows++;
        if (windows > 4 && window_start - previous_start > longest_period)
          longest_period = int'(window_start - previous_start);
      end
      beat_index = win_last ? 0 : beat_index + 1;
    end

    // response of the outstanding probe
    if (rsp_out_valid) begin
      if (probe_state != PROBE_RESPONSE && probe_state != PROBE_REQUEST) begin
        fail("response beat with no probe outstanding");
      end else begin
        check_response_beat();
        probe_beat++;
        if (rsp_out_meta[0]) begin
          probe_done_edge = cycle;
          probe_state = PROBE_IDLE;
          if (!probe_miss) begin
            latency = int'(probe_row_edge + 2 - probe_leave);
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency >= 0 && latency < 32)
              latency_count[latency]++;
            if (latency > LATENCY_LIMIT || errors != probe_errors_at_start) begin
              failed++;
              $display("offset %3d face %0d: first row in the halo buffer after %0d cycles (limit %0d)%s",
                       probe_offset, probe_face, latency, LATENCY_LIMIT,
                       errors != probe_errors_at_start ? ", response wrong" : "");
            end else begin
              passed++;
            end
            probe_offset++;
          end
        end
      end
    end

    // probe launch
    case (probe_state)
      PROBE_ARMED:
        if (window_start > probe_done_edge + 1 && window_start == cycle) begin
          probe_leave = cycle + probe_offset;
          probe_state = PROBE_REQUEST;
        end
      PROBE_REQUEST: begin
        if (req_in_valid && req_in_ready) begin
          req_in_valid <= 1'b0;
          probe_state = PROBE_RESPONSE;
        end else if (!req_in_valid && cycle == probe_leave + 1) begin
          req_in_valid <= 1'b1;
          req_in_data <= probe_request();
        end
      end
      default: ;
    endcase
  end

  task automatic probe(input int offset, input logic miss);
    probe_miss = miss;
    probe_face = offset % 6;
    probe_block = offset % BLOCKS;
    probe_half = 1'(offset % 2);
    probe_source = (OWNER + 1 + offset % 7) % 8;
    probe_beat = 0;
    probe_row_edge = 0;
    probe_errors_at_start = errors;
    probe_started = cycle;
    probe_state = PROBE_ARMED;
    while (probe_state != PROBE_IDLE) begin
      @(negedge clk);
      if (cycle > probe_started + 2000) begin
        fail($sformatf("offset %0d: no response in 2000 cycles", offset));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    rst_n = 1'b0;
    tgt_valid = 1'b0;
    tgt_coord = 24'h0;
    tgt_tag = 8'h0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_last = 1'b0;
    req_in_valid = 1'b0;
    req_in_data = '0;
    rsp_in_valid = 1'b0;
    rsp_in_meta = '0;
    fills_done = 0;
    streaming = 1'b0;
    next_block = 0;
    beat_index = 0;
    window_start = 0;
    previous_start = 0;
    windows = 0;
    longest_period = 0;
    probe_state = PROBE_IDLE;
    probe_offset = 0;
    probe_done_edge = 0;
    worst_latency = 0;
    foreach (latency_count[i])
      latency_count[i] = 0;

    block_coord[0] = {8'd0, 8'd0, 8'd5};
    block_coord[1] = {8'd0, 8'd0, 8'd13};
    block_coord[2] = {8'd0, 8'd2, 8'd1};
    block_coord[3] = {8'd1, 8'd1, 8'd0};
    for (int b = 0; b < BLOCKS; b++) begin
      if (owner_of(block_coord[b]) != OWNER)
        fail($sformatf("block %0d is not owned by slice %0d", b, OWNER));
      for (int v = 0; v < 512; v++)
        block_voxel[b][v] = 16'($urandom);
      for (int v = 0; v < 512; v++)
        block_bitmap[b][v] = $urandom_range(99) < 70;
    end

    repeat (12) @(negedge clk);
    rst_n = 1'b1;

    for (int b = 0; b < BLOCKS; b++)
      queue_block(b, b);
    while (fills_done < BLOCKS) begin
      @(negedge clk);
      if (cycle > 20000) begin
        fail($sformatf("only %0d of %0d blocks committed", fills_done, BLOCKS));
        $display("BENCH FAIL");
        $finish;
      end
    end

    streaming = 1'b1;
    while (windows < 4)
      @(negedge clk);

    while (probe_offset < OFFSETS)
      probe(probe_offset, 1'b0);
    probe(0, 1'b1);
    streaming = 1'b0;

    $display("latency histogram (cycles: probes)");
    for (int i = 0; i < 32; i++)
      if (latency_count[i] > 0)
        $display("  %2d: %0d", i, latency_count[i]);
    if (longest_period > 128) begin
      failed++;
      $display("window period reached %0d cycles while probes ran (limit 128)", longest_period);
    end else begin
      passed++;
      $display("window period at most %0d cycles while probes ran", longest_period);
    end
    $display("FACE_WIDTH %0d: worst first-row latency %0d cycles, %0d passed, %0d failed, %0d errors",
             FACE_WIDTH, worst_latency, passed, failed, errors);
    if (failed == 0 && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
