`timescale 1ns/1ps

module four_state_tb;

  localparam realtime PERIOD = 12.8;
  localparam int CHECK_CYCLES = 300;
  localparam int SRAM_QUIET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic axil_clk;

  // LINK AND STREAM PORTS
  logic         link_rx_ready;
  logic         link_tx_valid;
  logic [127:0] link_tx_data;
  logic [15:0]  link_tx_keep;
  logic         link_tx_last;
  logic         link_tx_header;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [9:0]   m_axis_tid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         s_axis_tready;
  logic         ctx_req_valid;
  logic [10:0]  ctx_req_index;
  logic         ctx_req_write;
  logic [63:0]  ctx_req_data;
  logic         ctx_req_last;
  logic         ctx_rsp_ready;
  logic [7:0]   scan_out;

  // CONTROL PORT
  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = 8'h0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = 32'h0;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  upe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .axil_clk       (axil_clk),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .link_rx_valid  (1'b0),
    .link_rx_ready  (link_rx_ready),
    .link_rx_data   (128'h0),
    .link_rx_keep   (16'h0),
    .link_rx_last   (1'b0),
    .link_rx_header (1'b0),
    .link_tx_valid  (link_tx_valid),
    .link_tx_ready  (1'b1),
    .link_tx_data   (link_tx_data),
    .link_tx_keep   (link_tx_keep),
    .link_tx_last   (link_tx_last),
    .link_tx_header (link_tx_header),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (128'h0),
    .s_axis_tkeep   (16'h0),
    .s_axis_tid     (10'h0),
    .s_axis_tlast   (1'b0),
    .ctx_req_valid  (ctx_req_valid),
    .ctx_req_ready  (1'b1),
    .ctx_req_index  (ctx_req_index),
    .ctx_req_write  (ctx_req_write),
    .ctx_req_data   (ctx_req_data),
    .ctx_req_last   (ctx_req_last),
    .ctx_rsp_valid  (1'b0),
    .ctx_rsp_ready  (ctx_rsp_ready),
    .ctx_rsp_index  (11'h0),
    .ctx_rsp_data   (64'h0),
    .ctx_rsp_last   (1'b0),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_araddr  (8'h0),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUTS
  // Handshake signals are checked in every cycle, and the qualifiers of a beat only while its valid is high.
  logic [10:0] handshakes;
  logic [4:0]  qualifiers;

  assign handshakes = {link_rx_ready, link_tx_valid, m_axis_tvalid, s_axis_tready, ctx_req_valid, ctx_rsp_ready,
                       awready, wready, bvalid, arready, rvalid};
  assign qualifiers = {link_tx_valid & link_tx_last, link_tx_valid & link_tx_header, m_axis_tvalid & m_axis_tlast,
                       m_axis_tvalid & m_axis_tuser, ctx_req_valid & ctx_req_last};

  int unknown_cycles = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && ($isunknown(handshakes) || $isunknown(qualifiers))) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) $display("unknown control output %b %b at %0t", handshakes, qualifiers, $time);
    end
  end

  // SRAM CONTROLS
  // Each macro's input registers are checked at the falling edge, so the
  // check sees exactly what the macro took on the rising edge. No SRAM may
  // be selected, or take an unknown select or write enable, from the first
  // edge until SRAM_QUIET_CYCLES after the reset is released.
  logic sram_window = 1'b1;
  int sram_faults = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      repeat (SRAM_QUIET_CYCLES) @(posedge clk);
      sram_window = 1'b0;
    end
  end

  // The reset is held for 8 cycles unless +no_reset asks for the bad case.
  initial begin
    if (!$test$plusargs("no_reset")) begin
      repeat (8) @(posedge clk);
    end
    rst_n = 1'b1;
    ctl_rst_n = $test$plusargs("no_reset") ? 1'bx : 1'b1;
    rst_n = $test$plusargs("no_reset") ? 1'bx : 1'b1;
    repeat (6) @(posedge clk);
    checking = 1'b1;

    // START, as firmware writes it
    @(negedge axil_clk);
    awaddr = 8'h0c;
    wdata = 32'h1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    repeat (20) begin
      @(posedge axil_clk);
      if (awready) awvalid = 1'b0;
      if (wready) wvalid = 1'b0;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;

    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown_cycles > 0) $error("%0d cycles with an unknown control output after reset", unknown_cycles);
    else $display("no unknown control output in %0d cycles after reset", CHECK_CYCLES);
    if (sram_faults > 0) $error("%0d SRAM port samples selected or unknown in reset", sram_faults);
    else $display("no SRAM selected or unknown from the first edge to %0d cycles after reset", SRAM_QUIET_CYCLES);
    $finish;
  end

endmodule

module four_state_sram_check (
  input logic clk,
  input logic csb0,
  input logic web0,
  input logic csb1
);

  always @(negedge clk) begin
    if (four_state_tb.sram_window && ($isunknown({csb0, web0, csb1}) || !csb0 || !csb1)) begin
      four_state_tb.sram_faults++;
      if (four_state_tb.sram_faults <= 10) begin
        $display("SRAM %m took csb0 %b web0 %b csb1 %b at %0.1f ns", csb0, web0, csb1, $realtime);
      end
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_8x1024_8 four_state_sram_check u_four_state_check (
  .clk (clk0), .csb0 (csb0_reg), .web0 (web0_reg), .csb1 (csb1_reg));
bind sky130_sram_1kbyte_1rw1r_32x256_8 four_state_sram_check u_four_state_check (
  .clk (clk0), .csb0 (csb0_reg), .web0 (web0_reg), .csb1 (csb1_reg));
bind sky130_sram_2kbyte_1rw1r_32x512_8 four_state_sram_check u_four_state_check (
  .clk (clk0), .csb0 (csb0_reg), .web0 (web0_reg), .csb1 (csb1_reg));
