// Checks that no SRAM is selected or written from power-up until the core leaves reset.
`timescale 1ns/1ps

// WATCH STATE
package eco2_select_watch_pkg;
  bit window = 1'b0;
  int macros = 0;
  int pins = 0;
  int macros_sampled = 0;
  int samples = 0;
  int faults = 0;
endpackage

module eco2_select_check #(
  parameter bit WRITE_PIN = 1'b1    // 0 where web0 is tied low
) (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);
  import eco2_select_watch_pkg::*;

  bit    sampled = 1'b0;
  string where;

  initial begin
    where = $sformatf("%m");
    macros++;
    pins += WRITE_PIN ? 3 : 2;
  end

  function automatic void fault(string pin, logic value);
    faults++;
    if (faults <= 12) $display("SRAM %s: %s %b at %0.1f ns", where, pin, value, $realtime);
  endfunction

  function automatic void mark_sampled();
    if (!sampled) macros_sampled++;
    sampled = 1'b1;
  endfunction

  // PORT 0
  always @(posedge clk0) begin
    if (window) begin
      mark_sampled();
      samples++;
      if (csb0 !== 1'b1) fault("csb0", csb0);
      if (WRITE_PIN) begin
        samples++;
        if (web0 !== 1'b1) fault("web0", web0);
      end
    end
  end

  // PORT 1
  always @(posedge clk1) begin
    if (window) begin
      mark_sampled();
      samples++;
      if (csb1 !== 1'b1) fault("csb1", csb1);
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_8x1024_8 eco2_select_check u_select_check (
  .clk0 (clk0), .csb0 (csb0), .web0 (web0), .clk1 (clk1), .csb1 (csb1));
bind sky130_sram_1kbyte_1rw1r_32x256_8 eco2_select_check u_select_check (
  .clk0 (clk0), .csb0 (csb0), .web0 (web0), .clk1 (clk1), .csb1 (csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 eco2_select_check #(.WRITE_PIN(1'b0)) u_select_check (
  .clk0 (clk0), .csb0 (csb0), .web0 (web0), .clk1 (clk1), .csb1 (csb1));

module eco2_select_watch_tb;
  import eco2_select_watch_pkg::*;

  // SETTINGS
  localparam int MACROS = 10;
  localparam int PINS = 26;
  localparam int RESET_CYCLES = 12;
  localparam int RELEASE_EDGES = 3;     // the core leaves reset on this edge
  localparam int TAIL_CYCLES = 40;
  localparam realtime WATCHDOG_NS = 5000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  real  period_ns;

  // DUT PORTS
  logic         axil_clk;
  logic [7:0]   scan_out;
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
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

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
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'h00),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'h00),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // CLOCK
  initial begin
    period_ns = 12.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int window_edges = 0;

  always @(posedge clk) if (window) window_edges++;

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $error("select watch did not finish");
    $finish;
  end

  // RESET AND VERDICT
  // The resets fall 1 ns after the start, because the hold chain's asynchronous set needs an edge. The window
  // changes only away from the rising edges of clk, which the checkers sample.
  int errors = 0;

  initial begin
    #1;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    window = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge clk);
    @(negedge clk);
    window = 1'b0;
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("select watch: %0d macros, %0d pins, %0d edges, %0d samples, %0d active or unknown",
             macros, pins, window_edges, samples, faults);
    if (macros != MACROS || pins != PINS) begin
      $display("ERROR: checkers bound to %0d macros with %0d pins, not %0d with %0d", macros, pins, MACROS, PINS);
      errors++;
    end
    if (macros_sampled != macros || samples != pins * window_edges || samples == 0) begin
      $display("ERROR: %0d macros sampled and %0d samples, for %0d edges", macros_sampled, samples, window_edges);
      errors++;
    end
    if (faults > 0) begin
      $display("ERROR: %0d samples of an SRAM select or write enable active or unknown in reset", faults);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("select watch failed");
    end
    $finish;
  end

endmodule
