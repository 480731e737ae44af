// Response queue of the face server, ending in the rsp_out boundary register.
module sgw_face_server_queue
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ROW INPUT
  input  logic                  row_valid,        // the writer checks space or room first
  input  logic                  row_early,        // registered superset of row_valid, enables storage
  input  logic [1:0]            row_kind,
  input  logic [127:0]          row_data,
  input  logic [2:0]            row_dest,
  input  logic                  row_half,
  input  logic [2:0]            row_face,
  input  logic [2:0]            row_index,
  input  logic                  row_pending,      // a row entering in this cycle
  output logic                  space,            // space for a row entering in this cycle
  output logic                  room,             // space for one more row after the pending one
  output logic                  shallow,          // fewer than two rows held or entering

  // RESPONSE PORT
  output logic                  rsp_out_valid,
  input  logic                  rsp_out_ready,
  output logic [2:0]            rsp_out_dest,
  output logic [META_BITS-1:0]  rsp_out_meta,
  output logic [FACE_WIDTH-1:0] rsp_out_data
);

  // A data row leaves as one beat at FACE_WIDTH 128 and as two at 64. At 64 a third
  // row lets the next face start before the activity beat of the last one has left.
  localparam int HALVES       = 128 / FACE_WIDTH;
  localparam int ROWS         = (HALVES == 2) ? 3 : 2;
  localparam int POINTER_BITS = (ROWS > 2) ? 2 : 1;

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ROWS - 1);

  logic [127:0]            entry_data  [ROWS];
  logic [1:0]              entry_kind  [ROWS];
  logic [2:0]              entry_dest  [ROWS];
  logic                    entry_half  [ROWS];
  logic [2:0]              entry_face  [ROWS];
  logic [2:0]              entry_index [ROWS];
  logic [1:0]              count;
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic                    head_part;          // next beat of the head row
  logic                    out_free;
  logic                    head_valid;
  logic                    head_last;
  logic                    row_single;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  // BEAT FORMAT
  function automatic logic [FACE_WIDTH-1:0] beat_data(input logic [127:0] data, input logic part);
    return part ? data[127 -: FACE_WIDTH] : data[FACE_WIDTH-1:0];
  endfunction

  function automatic logic [META_BITS-1:0] beat_meta(input logic [1:0] kind, input logic half,
                                                     input logic [2:0] face, input logic [2:0] index,
                                                     input logic part);
    logic [3:0] beat;
    logic       last;
    beat = 4'd0;
    last = 1'b1;
    if (kind == RSP_DATA) begin
      beat = (HALVES == 2) ? {index, part} : {1'b0, index};
      last = 1'b0;
    end
    return {half, face, kind, beat, last};
  endfunction

  // QUEUE CONTROL
  assign space      = count < 2'(ROWS);
  assign room       = ({1'b0, count} + {2'b00, row_pending}) < 3'(ROWS);
  assign shallow    = ({1'b0, count} + {2'b00, row_pending}) < 3'd2;
  assign out_free   = !rsp_out_valid || rsp_out_ready;
  assign head_valid = (count != 2'd0);
  assign head_last  = (entry_kind[read_ptr] != RSP_DATA) || (HALVES == 1) || head_part;
  assign row_single = (row_kind != RSP_DATA) || (HALVES == 1);
  assign bypass     = row_valid && out_free && !head_valid;
  assign push       = row_valid && !(bypass && row_single);
  assign pop        = out_free && head_valid && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      write_ptr <= '0;
      read_ptr  <= '0;
      head_part <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (out_free && head_valid) begin
        head_part <= !head_last;
      end else if (bypass && !row_single) begin
        head_part <= 1'b1;
      end
    end
  end

  // ROW STORAGE
  // A free entry is written whenever a row may arrive, so the wide write enable
  // comes from registered state instead of the late push decision.
  always_ff @(posedge clk) begin
    if (space && row_early) begin
      entry_data[write_ptr]  <= row_data;
      entry_kind[write_ptr]  <= row_kind;
      entry_dest[write_ptr]  <= row_dest;
      entry_half[write_ptr]  <= row_half;
      entry_face[write_ptr]  <= row_face;
      entry_index[write_ptr] <= row_index;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
    end else if (out_free) begin
      rsp_out_valid <= head_valid || row_valid;
    end
  end

  // The row input is loaded even when no row arrives, because rsp_out_valid then
  // falls, and this keeps the late row_valid off the wide load enable.
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (head_valid) begin
        rsp_out_dest <= entry_dest[read_ptr];
        rsp_out_meta <= beat_meta(entry_kind[read_ptr], entry_half[read_ptr], entry_face[read_ptr],
                                  entry_index[read_ptr], head_part);
        rsp_out_data <= beat_data(entry_data[read_ptr], head_part);
      end else begin
        rsp_out_dest <= row_dest;
        rsp_out_meta <= beat_meta(row_kind, row_half, row_face, row_index, 1'b0);
        rsp_out_data <= beat_data(row_data, 1'b0);
      end
    end
  end

endmodule
