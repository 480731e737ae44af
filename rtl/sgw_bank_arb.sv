// Per-bank access priority between face reads, window reads and fill writes.
module sgw_bank_arb
  import sgw_pkg::*;
(
  // WINDOW READS
  input  logic [3:0]         win_rd_req,
  input  logic [3:0][7:0]    win_rd_addr,
  output logic [3:0]         win_rd_gnt,

  // FACE SERVER READS
  input  logic               face_rd_valid,
  input  logic               face_rd_first,      // first row of a face, above the window
  input  logic [1:0]         face_rd_bank,
  input  logic [7:0]         face_rd_addr,
  output logic               face_rd_gnt,
  input  logic               bitmap_rd_valid,    // face server, never on the bank of face_rd
  input  logic [1:0]         bitmap_rd_bank,
  input  logic [7:0]         bitmap_rd_addr,
  output logic               bitmap_rd_gnt,

  // FILL WRITES
  input  logic               fill_wr_valid,
  input  logic [1:0]         fill_wr_bank,
  input  logic [7:0]         fill_wr_addr,
  input  logic [127:0]       fill_wr_data,
  output logic               fill_wr_gnt,

  // BANK RAMS
  output logic [3:0]         bank_read_en,
  output logic [3:0]         bank_write_en,
  output logic [3:0][7:0]    bank_addr,
  output logic [3:0][127:0]  bank_write_data
);

  logic [3:0] face_first_sel;
  logic [3:0] face_rest_sel;
  logic [3:0] bitmap_sel;
  logic [3:0] fill_sel;
  logic [3:0] face_gnt_bank;
  logic [3:0] bitmap_gnt_bank;
  logic [3:0] fill_gnt_bank;

  // PRIORITY PER BANK
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      face_first_sel[b]  = face_rd_valid && face_rd_first && (face_rd_bank == 2'(b));
      face_rest_sel[b]   = face_rd_valid && !face_rd_first && (face_rd_bank == 2'(b));
      bitmap_sel[b]      = bitmap_rd_valid && (bitmap_rd_bank == 2'(b));
      fill_sel[b]        = fill_wr_valid && (fill_wr_bank == 2'(b));
      win_rd_gnt[b]      = win_rd_req[b] && !face_first_sel[b];
      face_gnt_bank[b]   = face_first_sel[b] || (face_rest_sel[b] && !win_rd_req[b]);
      bitmap_gnt_bank[b] = bitmap_sel[b] && !win_rd_req[b] && !face_first_sel[b] && !face_rest_sel[b];
      fill_gnt_bank[b]   = fill_sel[b] && !win_rd_req[b] && !face_first_sel[b] && !face_rest_sel[b]
                        && !bitmap_sel[b];
    end
  end

  assign face_rd_gnt   = |face_gnt_bank;
  assign bitmap_rd_gnt = |bitmap_gnt_bank;
  assign fill_wr_gnt   = |fill_gnt_bank;

  // BANK CONTROLS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_en[b]    = win_rd_gnt[b] || face_gnt_bank[b] || bitmap_gnt_bank[b];
      bank_write_en[b]   = fill_gnt_bank[b];
      bank_write_data[b] = fill_wr_data;
      if (face_gnt_bank[b]) begin
        bank_addr[b] = face_rd_addr;
      end else if (win_rd_gnt[b]) begin
        bank_addr[b] = win_rd_addr[b];
      end else if (bitmap_gnt_bank[b]) begin
        bank_addr[b] = bitmap_rd_addr;
      end else begin
        bank_addr[b] = fill_wr_addr;
      end
    end
  end

endmodule
