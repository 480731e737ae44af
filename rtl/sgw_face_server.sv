// Face server that answers other slices' face requests from the banks.
module sgw_face_server
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUEST PORT
  input  logic                  req_in_valid,
  output logic                  req_in_ready,
  input  logic [REQ_BITS-1:0]   req_in_data,

  // TABLE LOOKUP
  output logic                  face_lookup_valid,
  output logic [7:0]            face_lookup_bucket,
  output logic [23:0]           face_lookup_coord,
  input  logic                  face_result_valid,
  input  logic                  face_result_hit,
  input  logic [3:0]            face_result_slot,

  // BANK READS
  output logic                  face_rd_valid,
  output logic                  face_rd_first,
  output logic [1:0]            face_rd_bank,
  output logic [7:0]            face_rd_addr,
  input  logic                  face_rd_gnt,
  output logic                  bitmap_rd_valid,
  output logic [1:0]            bitmap_rd_bank,
  output logic [7:0]            bitmap_rd_addr,
  input  logic                  bitmap_rd_gnt,
  input  logic [3:0][127:0]     bank_rd_data,

  // RESPONSE PORT
  output logic                  rsp_out_valid,
  input  logic                  rsp_out_ready,
  output logic [2:0]            rsp_out_dest,
  output logic [META_BITS-1:0]  rsp_out_meta,
  output logic [FACE_WIDTH-1:0] rsp_out_data,

  // HAZARD AND EVENTS
  output logic [SLOTS-1:0]      face_slot_busy,  // slots with a lookup hit or a read not yet issued
  output logic                  face_miss_sent
);

  typedef enum logic [1:0] {
    LOOKUP_EMPTY,
    LOOKUP_WAIT,
    LOOKUP_RESULT
  } lookup_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ROWS,
    READ_MISS
  } read_state_t;

  logic [REQ_BITS-1:0] request_data [4];
  logic [2:0]          request_count;
  logic [2:0]          request_next;
  logic [1:0]          request_write;
  logic [1:0]          request_read;
  logic                request_accept;
  logic                in_valid;               // queue not empty
  logic [REQ_BITS-1:0] in_data;
  logic                lookup_issue;
  lookup_state_t       lookup_state;
  logic [2:0]          lookup_src;
  logic                lookup_half;
  logic [2:0]          lookup_face;
  logic                lookup_hit;
  logic [3:0]          lookup_slot;
  logic                offer_valid;
  logic                offer_hit;
  logic [3:0]          offer_slot;
  logic                start;
  logic                read_allowed;
  logic                activity_pending;
  logic [2:0]          activity_dest;
  logic                activity_half;
  logic [2:0]          activity_face;
  read_state_t         read_state;
  read_state_t         current_state;
  logic [3:0]          read_slot;
  logic [2:0]          read_face;
  logic                read_half;
  logic [2:0]          read_dest;
  logic [2:0]          read_row;
  logic                rows_done;
  logic [1:0]          bitmap_bank;
  logic                bitmaps_done;
  logic [3:0]          current_slot;
  logic [2:0]          current_face;
  logic                current_half;
  logic [2:0]          current_dest;
  logic [2:0]          current_row;
  logic                current_rows_done;
  logic [1:0]          current_bitmap;
  logic                current_bitmaps_done;
  logic                data_turn;
  logic                bitmap_turn;
  logic                rows_next;
  logic                bitmaps_next;
  logic                queue_space;
  logic                queue_room;
  logic                queue_shallow;
  logic                landing_data;
  logic                landing_bitmap;
  logic [1:0]          landing_bank;
  logic [1:0]          landing_bitmap_bank;
  logic [2:0]          landing_row;
  logic                bitmap_last;
  logic                push_activity;
  logic                push_miss;
  logic [63:0]         activity;
  logic [127:0]        bitmap_row;
  logic [63:0]         plane_low;
  logic [63:0]         plane_high;
  logic [7:0]          bits_low;
  logic [7:0]          bits_high;
  logic                row_valid;
  logic [1:0]          row_kind;
  logic [127:0]        row_data;
  logic [2:0]          row_dest;
  logic                row_half;
  logic [2:0]          row_face;

  // REQUEST QUEUE
  // Four entries take requests from several requesters while this server is busy,
  // so a requester's request to a busy owner rarely holds back its other requests.
  assign request_accept = req_in_valid && req_in_ready;
  assign in_data        = request_data[request_read];
  assign lookup_issue   = in_valid && (lookup_state == LOOKUP_EMPTY);
  assign request_next   = request_count + {2'b00, request_accept} - {2'b00, lookup_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 3'd0;
      in_valid      <= 1'b0;
      request_write <= 2'd0;
      request_read  <= 2'd0;
      req_in_ready  <= 1'b0;
    end else begin
      request_count <= request_next;
      in_valid      <= (request_next != 3'd0);
      request_write <= request_write + {1'b0, request_accept};
      request_read  <= request_read + {1'b0, lookup_issue};
      req_in_ready  <= (request_next < 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_data[request_write] <= req_in_data;
    end
  end

  // TABLE LOOKUP
  // The bucket travels in the request, so the table sees it straight from the queue head.
  assign face_lookup_valid  = lookup_issue;
  assign face_lookup_bucket = in_data[31:24];
  assign face_lookup_coord  = in_data[23:0];

  assign offer_valid = ((lookup_state == LOOKUP_WAIT) && face_result_valid) || (lookup_state == LOOKUP_RESULT);
  assign offer_hit   = (lookup_state == LOOKUP_RESULT) ? lookup_hit : face_result_hit;
  assign offer_slot  = (lookup_state == LOOKUP_RESULT) ? lookup_slot : face_result_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_EMPTY;
    end else begin
      case (lookup_state)
        LOOKUP_EMPTY: begin
          if (lookup_issue) begin
            lookup_state <= LOOKUP_WAIT;
          end
        end
        LOOKUP_WAIT: begin
          if (face_result_valid && start) begin
            lookup_state <= LOOKUP_EMPTY;
          end else if (face_result_valid) begin
            lookup_state <= LOOKUP_RESULT;
          end
        end
        default: begin
          if (start) begin
            lookup_state <= LOOKUP_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      lookup_src  <= in_data[38:36];
      lookup_half <= in_data[35];
      lookup_face <= in_data[34:32];
    end
    if ((lookup_state == LOOKUP_WAIT) && face_result_valid) begin
      lookup_hit  <= face_result_hit;
      lookup_slot <= face_result_slot;
    end
  end

  // READ SEQUENCER
  // An idle sequencer starts on the table result in the same cycle, so the first
  // row address reaches the bank on the edge after the tag compare.
  assign start = (read_state == READ_IDLE) && offer_valid;

  always_comb begin
    current_state = read_state;
    if (start && offer_hit) begin
      current_state = READ_ROWS;
    end else if (start) begin
      current_state = READ_MISS;
    end
  end

  assign current_slot         = (read_state == READ_IDLE) ? offer_slot : read_slot;
  assign current_face         = (read_state == READ_IDLE) ? lookup_face : read_face;
  assign current_half         = (read_state == READ_IDLE) ? lookup_half : read_half;
  assign current_dest         = (read_state == READ_IDLE) ? lookup_src : read_dest;
  assign current_row          = (read_state == READ_IDLE) ? 3'd0 : read_row;
  assign current_rows_done    = (read_state == READ_IDLE) ? 1'b0 : rows_done;
  assign current_bitmap       = (read_state == READ_IDLE) ? ((lookup_face == 3'd4) ? 2'd3 : 2'd0) : bitmap_bank;
  assign current_bitmaps_done = (read_state == READ_IDLE) ? 1'b0 : bitmaps_done;

  // The sequencer goes idle once the last read of a face is granted and leaves the
  // activity beat pending. The next face may not read until that beat is pushed,
  // because its rows and bitmap would otherwise overtake or overwrite it.
  assign push_activity = activity_pending && !landing_bitmap && !landing_data && queue_space;
  assign read_allowed  = !activity_pending || push_activity;

  // Data rows keep at most two rows queued while bitmap rows remain. Bitmap rows
  // use their own port to a bank other than the data row's, so the activity word is
  // ready when the last data row leaves. A z face reads its one bitmap row last.
  assign bitmap_last   = (current_face >= 3'd4) || (current_bitmap == 2'd3);
  assign data_turn     = (current_state == READ_ROWS) && read_allowed && !current_rows_done
                      && (queue_shallow || (queue_room && (current_bitmaps_done || (current_row == 3'd0))));
  assign bitmap_turn   = (current_state == READ_ROWS) && read_allowed && !current_bitmaps_done
                      && (current_rows_done || (face_rd_bank != current_bitmap));
  assign rows_next     = current_rows_done || (data_turn && face_rd_gnt && (current_row == 3'd7));
  assign bitmaps_next  = current_bitmaps_done || (bitmap_turn && bitmap_rd_gnt && bitmap_last);
  assign push_miss     = (current_state == READ_MISS) && queue_space && !activity_pending;

  // Faces 0 to 3 read one row from each bank in turn. The z faces read all eight
  // rows of bank 3 or bank 0.
  always_comb begin
    face_rd_valid = data_turn;
    face_rd_first = data_turn && (current_row == 3'd0);
    face_rd_bank  = current_row[1:0];
    case (current_face)
      3'd0:    face_rd_addr = EDGE_ROW_BASE + {2'b00, current_slot, current_row[2], 1'b1};
      3'd1:    face_rd_addr = EDGE_ROW_BASE + {2'b00, current_slot, current_row[2], 1'b0};
      3'd2:    face_rd_addr = {current_slot, current_row[2], 3'd7};
      3'd3:    face_rd_addr = {current_slot, current_row[2], 3'd0};
      3'd4: begin
        face_rd_bank = 2'd3;
        face_rd_addr = {current_slot, 1'b1, current_row};
      end
      default: begin
        face_rd_bank = 2'd0;
        face_rd_addr = {current_slot, 1'b0, current_row};
      end
    endcase
  end

  assign bitmap_rd_valid = bitmap_turn;
  assign bitmap_rd_bank  = current_bitmap;
  assign bitmap_rd_addr  = BITMAP_ROW_BASE + {4'd0, current_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (current_state)
        READ_ROWS: begin
          if (rows_next && bitmaps_next) begin
            read_state <= READ_IDLE;
          end else begin
            read_state <= READ_ROWS;
          end
        end
        READ_MISS: begin
          if (push_miss) begin
            read_state <= READ_IDLE;
          end else begin
            read_state <= READ_MISS;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity_pending <= 1'b0;
    end else if ((current_state == READ_ROWS) && rows_next && bitmaps_next) begin
      activity_pending <= 1'b1;
    end else if (push_activity) begin
      activity_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((read_state == READ_ROWS) && !activity_pending) begin
      activity_dest <= read_dest;
      activity_half <= read_half;
      activity_face <= read_face;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= offer_slot;
      read_face <= lookup_face;
      read_half <= lookup_half;
      read_dest <= lookup_src;
    end
    if (current_state == READ_ROWS) begin
      read_row     <= current_row + {2'b00, data_turn && face_rd_gnt};
      rows_done    <= rows_next;
      bitmap_bank  <= current_bitmap + {1'b0, bitmap_turn && bitmap_rd_gnt};
      bitmaps_done <= bitmaps_next;
    end
  end

  // BANK DATA RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_data   <= 1'b0;
      landing_bitmap <= 1'b0;
    end else begin
      landing_data   <= data_turn && face_rd_gnt;
      landing_bitmap <= bitmap_turn && bitmap_rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (face_rd_gnt) begin
      landing_bank <= face_rd_bank;
      landing_row  <= current_row;
    end
    if (bitmap_rd_gnt) begin
      landing_bitmap_bank <= bitmap_rd_bank;
    end
  end

  // ACTIVITY WORD
  // Each bitmap row holds planes b and b+4, so the x and y faces collect eight bits
  // of two planes per row.
  assign bitmap_row = bank_rd_data[landing_bitmap_bank];
  assign plane_low  = bitmap_row[63:0];
  assign plane_high = bitmap_row[127:64];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (read_face)
        3'd0: begin
          bits_low[i]  = plane_low[8*i+7];
          bits_high[i] = plane_high[8*i+7];
        end
        3'd1: begin
          bits_low[i]  = plane_low[8*i];
          bits_high[i] = plane_high[8*i];
        end
        3'd2: begin
          bits_low[i]  = plane_low[56+i];
          bits_high[i] = plane_high[56+i];
        end
        default: begin
          bits_low[i]  = plane_low[i];
          bits_high[i] = plane_high[i];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (landing_bitmap) begin
      case (read_face)
        3'd4:    activity <= plane_high;
        3'd5:    activity <= plane_low;
        default: begin
          for (int bank = 0; bank < 4; bank++) begin
            if (landing_bitmap_bank == 2'(bank)) begin
              activity[8*bank +: 8]      <= bits_low;
              activity[8*bank + 32 +: 8] <= bits_high;
            end
          end
        end
      endcase
    end
  end

  // RESPONSE QUEUE
  // A landing row, a pending activity beat and a miss never coincide, so the row
  // fields are selected by registered flags alone.
  assign row_valid = landing_data || push_activity || push_miss;

  always_comb begin
    row_kind = RSP_MISS;
    row_data = 128'd0;
    row_dest = current_dest;
    row_half = current_half;
    row_face = current_face;
    if (landing_data) begin
      row_kind = RSP_DATA;
      row_data = bank_rd_data[landing_bank];
      row_dest = read_dest;
      row_half = read_half;
      row_face = read_face;
    end else if (activity_pending) begin
      row_kind = RSP_ACTIVITY;
      row_data = {64'd0, activity};
      row_dest = activity_dest;
      row_half = activity_half;
      row_face = activity_face;
    end
  end

  sgw_face_server_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_early     (landing_data || activity_pending || (read_state != READ_ROWS)),
    .row_kind      (row_kind),
    .row_data      (row_data),
    .row_dest      (row_dest),
    .row_half      (row_half),
    .row_face      (row_face),
    .row_index     (landing_row),
    .row_pending   (landing_data || push_activity),
    .space         (queue_space),
    .room          (queue_room),
    .shallow       (queue_shallow),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_ready (rsp_out_ready),
    .rsp_out_dest  (rsp_out_dest),
    .rsp_out_meta  (rsp_out_meta),
    .rsp_out_data  (rsp_out_data)
  );

  assign face_miss_sent = rsp_out_valid && rsp_out_ready && (rsp_out_meta[6:5] == RSP_MISS);

  // SLOT HAZARD
  always_comb begin
    face_slot_busy = '0;
    if ((lookup_state == LOOKUP_WAIT) && face_result_valid && face_result_hit) begin
      face_slot_busy[face_result_slot] = 1'b1;
    end
    if ((lookup_state == LOOKUP_RESULT) && lookup_hit) begin
      face_slot_busy[lookup_slot] = 1'b1;
    end
    if (read_state == READ_ROWS) begin
      face_slot_busy[read_slot] = 1'b1;
    end
  end

endmodule
