`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_MIN = 8;
  localparam int CTL_RESET_MIN  = 16;
  localparam int RUN_CYCLES     = 1200;

  // CLOCK
  reg     clk;
  integer cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      clk = 1'b1;
      cycle = cycle + 1;
      #0.5;
      clk = 1'b0;
    end
  end

  // DUT PORTS
  reg          rst_n;
  reg          ctl_rst_n;
  reg  [31:0]  tgt_data;
  reg          tgt_valid;
  wire         tgt_ready;
  reg  [255:0] fill_tdata;
  reg          fill_tlast;
  reg          fill_tvalid;
  wire         fill_tready;
  reg  [11:0]  s_axil_awaddr;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  reg  [11:0]  s_axil_araddr;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  wire [351:0] win_data [0:7];
  wire [7:0]   win_tag [0:7];
  wire [7:0]   win_last;
  wire [7:0]   win_valid;
  reg  [7:0]   win_ready;
  wire         ctl_phase;
  wire [15:0]  scan_out;

  sgw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .tgt_data       (tgt_data),
    .tgt_valid      (tgt_valid),
    .tgt_ready      (tgt_ready),
    .fill_tdata     (fill_tdata),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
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
    .win0_data      (win_data[0]),
    .win0_tag       (win_tag[0]),
    .win0_last      (win_last[0]),
    .win0_valid     (win_valid[0]),
    .win0_ready     (win_ready[0]),
    .win1_data      (win_data[1]),
    .win1_tag       (win_tag[1]),
    .win1_last      (win_last[1]),
    .win1_valid     (win_valid[1]),
    .win1_ready     (win_ready[1]),
    .win2_data      (win_data[2]),
    .win2_tag       (win_tag[2]),
    .win2_last      (win_last[2]),
    .win2_valid     (win_valid[2]),
    .win2_ready     (win_ready[2]),
    .win3_data      (win_data[3]),
    .win3_tag       (win_tag[3]),
    .win3_last      (win_last[3]),
    .win3_valid     (win_valid[3]),
    .win3_ready     (win_ready[3]),
    .win4_data      (win_data[4]),
    .win4_tag       (win_tag[4]),
    .win4_last      (win_last[4]),
    .win4_valid     (win_valid[4]),
    .win4_ready     (win_ready[4]),
    .win5_data      (win_data[5]),
    .win5_tag       (win_tag[5]),
    .win5_last      (win_last[5]),
    .win5_valid     (win_valid[5]),
    .win5_ready     (win_ready[5]),
    .win6_data      (win_data[6]),
    .win6_tag       (win_tag[6]),
    .win6_last      (win_last[6]),
    .win6_valid     (win_valid[6]),
    .win6_ready     (win_ready[6]),
    .win7_data      (win_data[7]),
    .win7_tag       (win_tag[7]),
    .win7_last      (win_last[7]),
    .win7_valid     (win_valid[7]),
    .win7_ready     (win_ready[7]),
    .ctl_phase      (ctl_phase),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [23:0] control = {tgt_ready, fill_tready, win_valid, win_last, s_axil_awready, s_axil_wready,
                         s_axil_arready, s_axil_bvalid, s_axil_rvalid, ctl_phase};

  function automatic [8*16-1:0] control_name(input integer index);
    begin
      if (index == 23)
        control_name = "tgt_ready";
      else if (index == 22)
        control_name = "fill_tready";
      else if (index >= 14)
        control_name = {"win", 8'h30 + 8'(index - 14), "_valid"};
      else if (index >= 6)
        control_name = {"win", 8'h30 + 8'(index - 6), "_last"};
      else
        case (index)
          5: control_name = "s_axil_awready";
          4: control_name = "s_axil_wready";
          3: control_name = "s_axil_arready";
          2: control_name = "s_axil_bvalid";
          1: control_name = "s_axil_rvalid";
          default: control_name = "ctl_phase";
        endcase
    end
  endfunction

  // TRANSFER COUNTS
  integer fill_beats;
  integer targets;
  integer window_beats;
  integer responses;

  always @(posedge clk) begin
    if (fill_tvalid && fill_tready === 1'b1)
      fill_beats = fill_beats + 1;
    if (tgt_valid && tgt_ready === 1'b1)
      targets = targets + 1;
    for (integer s = 0; s < 8; s = s + 1)
      if (win_valid[s] === 1'b1 && win_ready[s])
        window_beats = window_beats + 1;
    if (ctl_phase === 1'b1 && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1))
      responses = responses + 1;
  end

  reg     checking;
  integer checked;
  integer unknown;
  integer first_unknown;

  // Sample in the middle of each cycle, where every output has settled.
  always @(negedge clk)
    if (checking) begin
      checked = checked + 1;
      for (integer i = 23; i >= 0; i = i - 1)
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown = unknown + 1;
          if (unknown <= 10)
            $display("cycle %0d: %0s is %b", cycle, control_name(i), control[i]);
          if (first_unknown < 0)
            first_unknown = cycle;
        end
    end

  // AXI4-LITE ON CTL_PHASE
  // A negedge with ctl_phase high comes just before a clk_ctl rising edge.
  task automatic wait_ctl_capture(output reg ok);
    integer waited;
    begin
      waited = 0;
      @(negedge clk);
      while (ctl_phase !== 1'b1 && waited < 64) begin
        @(negedge clk);
        waited = waited + 1;
      end
      ok = ctl_phase === 1'b1;
    end
  endtask

  task automatic axil_write(input [11:0] addr, input [31:0] data);
    reg     ok;
    reg     address_done;
    reg     data_done;
    integer waited;
    begin
      wait_ctl_capture(ok);
      @(posedge clk);
      #0.1;
      s_axil_awaddr = addr;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (waited < 32 && ok) begin
        wait_ctl_capture(ok);
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          data_done = 1'b1;
        if (s_axil_bvalid === 1'b1)
          waited = 32;
        @(posedge clk);
        #0.1;
        if (address_done)
          s_axil_awvalid = 1'b0;
        if (data_done)
          s_axil_wvalid = 1'b0;
        waited = waited + 1;
      end
    end
  endtask

  task automatic axil_read(input [11:0] addr);
    reg     ok;
    integer waited;
    begin
      wait_ctl_capture(ok);
      @(posedge clk);
      #0.1;
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      waited = 0;
      while (waited < 32 && ok) begin
        wait_ctl_capture(ok);
        if (s_axil_arready === 1'b1) begin
          @(posedge clk);
          #0.1;
          s_axil_arvalid = 1'b0;
        end
        if (s_axil_rvalid === 1'b1)
          waited = 32;
        waited = waited + 1;
      end
      s_axil_arvalid = 1'b0;
    end
  endtask

  // FILL AND TARGET
  task automatic send_beat(input [255:0] data, input last);
    integer waited;
    begin
      @(negedge clk);
      fill_tdata = data;
      fill_tlast = last;
      fill_tvalid = 1'b1;
      waited = 0;
      #0.1;
      while (fill_tready !== 1'b1 && waited < 600) begin
        @(negedge clk);
        #0.1;
        waited = waited + 1;
      end
      @(posedge clk);
      #0.1;
      fill_tvalid = 1'b0;
    end
  endtask

  task automatic send_block(input [23:0] coord);
    reg [255:0] data;
    begin
      data = 256'h0;
      data[23:0] = coord;
      data[29:28] = 2'b01;
      send_beat(data, 1'b0);
      send_beat({8{32'h5A5A_F00F}}, 1'b0);
      send_beat({8{32'hFFFF_0000}}, 1'b0);
      for (integer k = 0; k < 32; k = k + 1)
        send_beat({8{k[15:0], 16'h1357}}, k == 31);
    end
  endtask

  // SEQUENCE
  initial begin
    checking = 1'b0;
    fill_beats = 0;
    targets = 0;
    window_beats = 0;
    responses = 0;
    checked = 0;
    unknown = 0;
    first_unknown = -1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    tgt_data = 32'h0;
    tgt_valid = 1'b0;
    fill_tdata = 256'h0;
    fill_tlast = 1'b0;
    fill_tvalid = 1'b0;
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    win_ready = 8'hFF;

    // both resets at their minimum lengths, from power-up
`ifndef SKIP_CORE_RESET
    rst_n = 1'b0;
`endif
`ifndef SKIP_CONTROL_RESET
    ctl_rst_n = 1'b0;
`endif
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n = 1'b1;
    repeat (CTL_RESET_MIN - CORE_RESET_MIN) @(negedge clk);
    ctl_rst_n = 1'b1;
    checking = 1'b1;
    $display("cycle %0d: resets released", cycle);

    // a few transfers through the table clear and after it
    axil_write(12'h008, 32'h0000_2468);
    axil_write(12'h004, 32'h0000_0001);
    axil_read(12'h00C);
    send_block(24'h00_00_01);
    @(negedge clk);
    tgt_data = {8'h11, 24'h00_00_00};
    tgt_valid = 1'b1;
    #0.1;
    while (tgt_ready !== 1'b1 && cycle < 800) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
    #0.1;
    tgt_valid = 1'b0;
    axil_read(12'h010);
    while (cycle < RUN_CYCLES)
      @(negedge clk);

    $display("xcheck: %0d fill beats, %0d targets, %0d window beats, %0d AXI4-Lite responses",
             fill_beats, targets, window_beats, responses);
    $display("xcheck: %0d cycles checked, %0d unknown control output samples", checked, unknown);
    if (unknown == 0 && checked > 0 && fill_beats == 35 && targets == 1 && window_beats == 128) begin
      $display("XCHECK PASS");
    end else begin
      $display("first unknown output at cycle %0d", first_unknown);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
