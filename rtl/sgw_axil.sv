// AXI4-Lite slave on the control clock, one transaction at a time per channel.
module sgw_axil (
  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  input  logic        ctl_active,

  // WRITE ADDRESS AND DATA
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,     // bits [1:0] select no register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,

  // WRITE RESPONSE
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // READ
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // REGISTER ACCESS
  output logic        reg_write,
  output logic [9:0]  reg_write_addr,    // word address
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strb,
  output logic [9:0]  reg_read_addr,     // word address
  input  logic [31:0] reg_read_data
);

  logic aw_held;
  logic w_held;
  logic ar_held;
  logic bvalid;
  logic rvalid;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic reg_read;

  // HANDSHAKES
  // Every handshake output is forced low from the first control clock edge of a control
  // reset, because the clock stops before the registers behind them are cleared.
  assign s_axil_awready = ctl_active & !aw_held;
  assign s_axil_wready  = ctl_active & !w_held;
  assign s_axil_arready = ctl_active & !ar_held;
  assign s_axil_bvalid  = ctl_active & bvalid;
  assign s_axil_rvalid  = ctl_active & rvalid;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  assign aw_take   = s_axil_awvalid & s_axil_awready;
  assign w_take    = s_axil_wvalid & s_axil_wready;
  assign ar_take   = s_axil_arvalid & s_axil_arready;
  assign reg_write = ctl_active & aw_held & w_held & !bvalid;
  assign reg_read  = ctl_active & ar_held & !rvalid;

  // WRITE CHANNELS
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (reg_write) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (reg_write) begin
        w_held <= 1'b0;
      end
      if (reg_write) begin
        bvalid <= 1'b1;
      end else if (s_axil_bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (aw_take) begin
      reg_write_addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      reg_write_data <= s_axil_wdata;
      reg_write_strb <= s_axil_wstrb;
    end
  end

  // READ CHANNELS
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ar_held <= 1'b0;
      rvalid  <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (reg_read) begin
        ar_held <= 1'b0;
      end
      if (reg_read) begin
        rvalid <= 1'b1;
      end else if (s_axil_rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ar_take) begin
      reg_read_addr <= s_axil_araddr[11:2];
    end
    if (reg_read) begin
      s_axil_rdata <= reg_read_data;
    end
  end

endmodule
