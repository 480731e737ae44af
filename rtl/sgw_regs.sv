// Control and status registers of the control domain.
module sgw_regs
  import sgw_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  input  logic        ctl_active,

  // REGISTER ACCESS
  input  logic        reg_write,
  input  logic [9:0]  reg_write_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,    // no register uses bits [31:16]
  input  logic [3:0]  reg_write_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  reg_read_addr,
  output logic [31:0] reg_read_data,

  // CORE STATUS
  input  logic        table_clear_done,
  input  logic        targets_in_flight,
  input  logic [31:0] targets_done,
  input  logic [31:0] face_misses,
  input  logic [31:0] bucket_overflows,
  input  logic [31:0] fill_drops,
  input  logic [31:0] fills_done,

  // CORE CONFIGURATION
  output logic        cfg_enable,
  output logic [15:0] cfg_background
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_CTRL             = 10'h001;
  localparam logic [9:0] ADDR_BACKGROUND       = 10'h002;
  localparam logic [9:0] ADDR_STATUS           = 10'h003;
  localparam logic [9:0] ADDR_TARGETS_DONE     = 10'h004;
  localparam logic [9:0] ADDR_FACE_MISSES      = 10'h005;
  localparam logic [9:0] ADDR_BUCKET_OVERFLOWS = 10'h006;
  localparam logic [9:0] ADDR_FILL_DROPS       = 10'h007;
  localparam logic [9:0] ADDR_FILLS_DONE       = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h5347_0100;

  logic        ctrl_enable;
  logic [15:0] background;
  logic [31:0] status;

  // WRITABLE REGISTERS
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ctrl_enable <= 1'b0;
      background  <= '0;
    end else if (reg_write) begin
      if (reg_write_addr == ADDR_CTRL && reg_write_strb[0]) begin
        ctrl_enable <= reg_write_data[0];
      end
      if (reg_write_addr == ADDR_BACKGROUND && reg_write_strb[0]) begin
        background[7:0] <= reg_write_data[7:0];
      end
      if (reg_write_addr == ADDR_BACKGROUND && reg_write_strb[1]) begin
        background[15:8] <= reg_write_data[15:8];
      end
    end
  end

  // CORE CONFIGURATION
  // The core sees the defaults from the first control clock edge of a control reset.
  assign cfg_enable     = ctl_active & ctrl_enable;
  assign cfg_background = {16{ctl_active}} & background;

  // READ MUX
  assign status = {16'd0, 8'(FACE_WIDTH / 8), 6'd0, targets_in_flight, !table_clear_done};

  always_comb begin
    case (reg_read_addr)
      ADDR_ID:               reg_read_data = ID_VALUE;
      ADDR_CTRL:             reg_read_data = {31'd0, ctrl_enable};
      ADDR_BACKGROUND:       reg_read_data = {16'd0, background};
      ADDR_STATUS:           reg_read_data = status;
      ADDR_TARGETS_DONE:     reg_read_data = targets_done;
      ADDR_FACE_MISSES:      reg_read_data = face_misses;
      ADDR_BUCKET_OVERFLOWS: reg_read_data = bucket_overflows;
      ADDR_FILL_DROPS:       reg_read_data = fill_drops;
      ADDR_FILLS_DONE:       reg_read_data = fills_done;
      default:               reg_read_data = '0;
    endcase
  end

endmodule
