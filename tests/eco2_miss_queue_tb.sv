// Checks that a stream waiting in the miss queue is fetched once, whatever the queue's position.
`timescale 1ns/1ps

module eco2_miss_queue_tb #(
`ifdef ECO2_BENCH_SLOTS
  parameter int SLOTS_PER_PIPE = `ECO2_BENCH_SLOTS
`else
  parameter int SLOTS_PER_PIPE = 4
`endif
);
  import upe_tb_pkg::*;

  // SETTINGS
  localparam logic [6:0] ADDRESS = 7'h2A;
  localparam logic [3:0] OUT_EP = 4'd1;
  localparam logic [3:0] IN_EP = 4'd2;
  localparam int CACHE_ENTRIES = 256;
  localparam int ROUNDS = 8;
  localparam int LATE_MISSES = 300;       // more than a lap of the cache after the rounds
  localparam int QUIET_CYCLES = 64;
  localparam int LIMIT_CYCLES = 30000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  real  period_ns;
  int   cycle = 0;

  // DUT PORTS
  logic         axil_clk;
  logic [7:0]   scan_out;
  logic         link_rx_valid = 1'b0;
  logic         link_rx_ready;
  logic [127:0] link_rx_data = '0;
  logic [15:0]  link_rx_keep = '0;
  logic         link_rx_last = 1'b0;
  logic         link_rx_header = 1'b0;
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
  logic         ctx_req_ready;
  logic [10:0]  ctx_req_index;
  logic         ctx_req_write;
  logic [63:0]  ctx_req_data;
  logic         ctx_req_last;
  logic         ctx_rsp_valid;
  logic         ctx_rsp_ready;
  logic [10:0]  ctx_rsp_index;
  logic [63:0]  ctx_rsp_data;
  logic         ctx_rsp_last;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // The design's own parameter is named only where a run asks for another slot count, because the
  // sign-off command's mutant builds take the design with its parameters set.
`ifdef ECO2_BENCH_SLOTS
  upe #(.SLOTS_PER_PIPE(SLOTS_PER_PIPE)) dut (
`else
  upe dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .axil_clk       (axil_clk),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .link_rx_valid  (link_rx_valid),
    .link_rx_ready  (link_rx_ready),
    .link_rx_data   (link_rx_data),
    .link_rx_keep   (link_rx_keep),
    .link_rx_last   (link_rx_last),
    .link_rx_header (link_rx_header),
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
    .ctx_req_ready  (ctx_req_ready),
    .ctx_req_index  (ctx_req_index),
    .ctx_req_write  (ctx_req_write),
    .ctx_req_data   (ctx_req_data),
    .ctx_req_last   (ctx_req_last),
    .ctx_rsp_valid  (ctx_rsp_valid),
    .ctx_rsp_ready  (ctx_rsp_ready),
    .ctx_rsp_index  (ctx_rsp_index),
    .ctx_rsp_data   (ctx_rsp_data),
    .ctx_rsp_last   (ctx_rsp_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // DESCRIPTOR MEMORY
  logic [7:0]   memory_latency = 8'd32;
  logic         fetch_seen;
  logic         writeback_seen;
  logic [10:0]  memory_event_index;
  logic [127:0] writeback_data;
  logic         answer_done;
  logic [10:0]  answer_index;
  int           memory_outstanding;
  int           memory_errors;

  upe_tb_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .latency        (memory_latency),
    .stall_mode     (2'd0),
    .restore        (1'b0),
    .hold_writeback (1'b0),
    .ctx_req_valid  (ctx_req_valid),
    .ctx_req_ready  (ctx_req_ready),
    .ctx_req_index  (ctx_req_index),
    .ctx_req_write  (ctx_req_write),
    .ctx_req_data   (ctx_req_data),
    .ctx_req_last   (ctx_req_last),
    .ctx_rsp_valid  (ctx_rsp_valid),
    .ctx_rsp_ready  (ctx_rsp_ready),
    .ctx_rsp_index  (ctx_rsp_index),
    .ctx_rsp_data   (ctx_rsp_data),
    .ctx_rsp_last   (ctx_rsp_last),
    .fetch_seen     (fetch_seen),
    .writeback_seen (writeback_seen),
    .event_index    (memory_event_index),
    .writeback_data (writeback_data),
    .answer_done    (answer_done),
    .answer_index   (answer_index),
    .outstanding    (memory_outstanding),
    .errors         (memory_errors)
  );

  // CLOCK
  initial begin
    period_ns = 12.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic string stream_name(int index);
    return $sformatf("%s stream %0d", index >= 1024 ? "IN" : "OUT", index % 1024);
  endfunction

  // LINK RECEIVE DRIVER
  // A beat is not offered before its cycle, so that the test can place a request exactly.
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         header;
    int           not_before;
  } beat_t;

  beat_t rx_queue [$];
  bit    rx_shown = 0;
  int    requests = 0;
  int    request_cycle [2048];      // last request for each context index

  function automatic void push_header(logic [95:0] header, int not_before = 0);
    beat_t beat;
    beat.data = {32'h0, header};
    beat.keep = 16'hFFFF;
    beat.last = 1'b1;
    beat.header = 1'b1;
    beat.not_before = not_before;
    rx_queue.push_back(beat);
  endfunction

  // A DPH with no payload, whose DPP is the four CRC bytes of zero
  function automatic void push_out_request(int stream, int not_before = 0);
    beat_t beat;
    push_header(dp_header(ADDRESS, 1'b0, OUT_EP, 5'd0, 16'd0, 16'(stream)), not_before);
    beat.data = '0;
    beat.keep = lanes(0, 3);
    beat.last = 1'b1;
    beat.header = 1'b0;
    beat.not_before = 0;
    rx_queue.push_back(beat);
  endfunction

  function automatic void push_in_request(int stream, int not_before = 0);
    push_header(tp_header(ADDRESS, 1'b1, IN_EP, SUB_ACK, 1'b0, 5'd1, 5'd0, 16'(stream)), not_before);
  endfunction

  function automatic void push_prime(int pipe);
    push_header(tp_header(ADDRESS, 1'(pipe), pipe ? IN_EP : OUT_EP, SUB_ACK, 1'b0, 5'd0, 5'd0, STREAM_PRIME));
  endfunction

  // MONITORS
  int nrdy_count [2048];
  int erdy_count [2048];
  int nrdy_total = 0;
  int nostream_total = 0;
  int fetch_count [2048];
  int fetch_cycle [2048];
  bit held [2048];                 // fetched and not yet written back
  int fetches = 0;
  int fills = 0;
  int writebacks = 0;
  int writeback_first = -1;
  int last_port_cycle = 0;
  int ready_low_since = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // link receive
    if (link_rx_valid && link_rx_ready) begin
      if (link_rx_header && link_rx_data[79:64] < 16'h0400) begin
        request_cycle[{link_rx_data[39], link_rx_data[73:64]}] = cycle;
        requests++;
      end
      void'(rx_queue.pop_front());
      rx_shown = 0;
    end
    if (!rx_shown && rx_queue.size() > 0 && cycle + 1 >= rx_queue[0].not_before) begin
      link_rx_data <= rx_queue[0].data;
      link_rx_keep <= rx_queue[0].keep;
      link_rx_last <= rx_queue[0].last;
      link_rx_header <= rx_queue[0].header;
      link_rx_valid <= 1'b1;
      rx_shown = 1;
    end
    else if (!rx_shown) begin
      link_rx_valid <= 1'b0;
    end
    if (!(link_rx_valid && !link_rx_ready)) ready_low_since = cycle;

    // link transmit
    if (rst_n && link_tx_valid && link_tx_header) begin
      logic [10:0] index;
      index = {link_tx_data[39], link_tx_data[73:64]};
      if (link_tx_data[4:0] != TYPE_TP) fail($sformatf("header type %h on link_tx", link_tx_data[4:0]));
      else if (link_tx_data[79:64] == STREAM_NONE) nostream_total++;
      else if (link_tx_data[35:32] == SUB_NRDY) begin
        nrdy_count[index]++;
        nrdy_total++;
      end
      else if (link_tx_data[35:32] == SUB_ERDY) erdy_count[index]++;
      else fail($sformatf("response subtype %0d for %s", link_tx_data[35:32], stream_name(index)));
    end
    if (rst_n && link_tx_valid && !link_tx_header) fail("payload beat on link_tx");
    if (rst_n && m_axis_tvalid) fail("beat on m_axis");

    // context port
    if (rst_n && ctx_req_valid && ctx_req_ready) begin
      last_port_cycle = cycle;
      if (!ctx_req_write) begin
        if (held[ctx_req_index])
          fail($sformatf("%s fetched again, its fetch at cycle %0d not yet written back (a second copy in the engine)",
                         stream_name(ctx_req_index), fetch_cycle[ctx_req_index]));
        held[ctx_req_index] = 1;
        fetch_count[ctx_req_index]++;
        fetch_cycle[ctx_req_index] = cycle;
        fetches++;
      end
      else if (writeback_first < 0) begin
        writeback_first = ctx_req_index;
      end
      else begin
        if (!held[ctx_req_index])
          fail($sformatf("%s written back, and the engine holds no fetch of it (a second copy)",
                         stream_name(ctx_req_index)));
        held[ctx_req_index] = 0;
        writebacks++;
        writeback_first = -1;
      end
    end
    if (rst_n && ctx_rsp_valid && ctx_rsp_ready && ctx_rsp_last) fills++;
  end

  // CONTROL PORT
  task automatic axil_edge();
    @(negedge axil_clk);
    #1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit take_address;
    bit take_data;
    axil_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    for (int waited = 0; !(address_done && data_done); waited++) begin
      #1;
      take_address = s_axil_awvalid && s_axil_awready;
      take_data = s_axil_wvalid && s_axil_wready;
      axil_edge();
      if (take_address) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (take_data) begin
        data_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (waited > 100) begin
        fail($sformatf("register write of %h not taken", address));
        return;
      end
    end
    while (!s_axil_bvalid) axil_edge();
    axil_edge();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    axil_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    #1;
    while (!s_axil_arready) axil_edge();
    axil_edge();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) axil_edge();
    data = s_axil_rdata;
    axil_edge();
    s_axil_rready = 1'b0;
  endtask

  // BENCH STEPS
  task automatic start_up();
    logic [31:0] status;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (12) @(negedge clk);
    axil_write(8'h08, {16'h0, IN_EP, OUT_EP, 1'b0, ADDRESS});
    axil_write(8'h04, 32'h3);
    axil_write(8'h0C, 32'h1);
    axil_read(8'h10, status);
    if (!status[0]) fail("RUNNING not set after START");
    if (int'(status[19:16]) != SLOTS_PER_PIPE)
      fail($sformatf("STATUS gives %0d slots per pipe, the bench %0d", status[19:16], SLOTS_PER_PIPE));
  endtask

  // Every request answered, every fetch filled and the context port idle for a while
  task automatic wait_quiet(input string what);
    int start;
    start = cycle;
    while (!(rx_queue.size() == 0 && !link_rx_valid && nrdy_total == requests && fills == fetches &&
             cycle - last_port_cycle > QUIET_CYCLES)) begin
      @(negedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: not settled after 8000 cycles (%0d of %0d requests answered, %0d of %0d fetches filled, link_rx_ready low for %0d cycles, last context port beat at cycle %0d)",
                       what, nrdy_total, requests, fills, fetches, cycle - ready_low_since, last_port_cycle));
        return;
      end
    end
  endtask

  // THE TEST
  // Four misses take every swap, two wait in the miss queue and stream S waits behind them. A second request
  // for S comes while its miss still waits. Seven misses a round move the queue's head by three positions,
  // so the rounds put S in every position of the queue, wrapped and not.
  int round_streams [7];
  int round_delay [ROUNDS] = '{7, 9, 11, 13, 15, 17, 19, 20};

  task automatic run_rounds();
    int start;
    int base;
    int s;
    int first_cycle;
    for (int round = 0; round < ROUNDS; round++) begin
      base = 1024 + 8 * round;
      start = cycle + 2;
      for (int k = 0; k < 7; k++) begin
        round_streams[k] = base + k;
        push_in_request(base % 1024 + k, start);
      end
      s = base + 6;
      while (request_cycle[s] < start) @(negedge clk);
      first_cycle = request_cycle[s];
      push_in_request(s % 1024, first_cycle + round_delay[round]);
      wait_quiet($sformatf("round %0d", round));
      $display("round %0d: headers from cycle %0d, %s at cycle %0d and again at cycle %0d, fetched %0d times",
               round, request_cycle[base], stream_name(s), first_cycle, request_cycle[s], fetch_count[s]);
      if (fetch_count[s] != 1)
        fail($sformatf("round %0d: %s fetched %0d times, last at cycle %0d; first request at cycle %0d, second at cycle %0d (%0d cycles later) while its miss waited; expected one fetch",
                       round, stream_name(s), fetch_count[s], fetch_cycle[s], first_cycle, request_cycle[s],
                       request_cycle[s] - first_cycle));
      if (nrdy_count[s] != 2) fail($sformatf("round %0d: %0d NRDY for %s, expected 2", round, nrdy_count[s], stream_name(s)));
      for (int k = 0; k < 6; k++) begin
        if (fetch_count[round_streams[k]] != 1)
          fail($sformatf("round %0d: %s fetched %0d times, expected once", round, stream_name(round_streams[k]),
                         fetch_count[round_streams[k]]));
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(period_ns * LIMIT_CYCLES);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d requests answered, link_rx_ready low for %0d cycles",
                   LIMIT_CYCLES, nrdy_total, requests, cycle - ready_low_since));
    $display("BENCH FAIL");
    $error("miss queue bench did not finish");
    $finish;
  end

  // RUN AND VERDICT
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "rounds";
    if (test != "rounds") begin
      $display("unknown test %s", test);
      $display("BENCH FAIL");
      $error("miss queue bench failed");
      $finish;
    end
    start_up();

    // every entry filled and outside the slots
    push_prime(0);
    for (int s = 0; s < CACHE_ENTRIES; s++) push_out_request(s);
    wait_quiet("cache fill");
    if (fetches != CACHE_ENTRIES || writebacks != 0)
      fail($sformatf("cache fill gave %0d fetches and %0d write-backs, expected %0d and 0", fetches, writebacks,
                     CACHE_ENTRIES));
    $display("cache filled by cycle %0d", cycle);

    run_rounds();
    $display("rounds done by cycle %0d: %0d fetches, %0d write-backs", cycle, fetches, writebacks);

    // a lap of misses reaches any second copy that a round left
    for (int s = CACHE_ENTRIES; s < CACHE_ENTRIES + LATE_MISSES; s++) push_out_request(s);
    wait_quiet("misses after the rounds");
    $display("miss queue: %0d requests, %0d NRDY, %0d fetches, %0d write-backs by cycle %0d",
             requests, nrdy_total, fetches, writebacks, cycle);

    if (memory_errors != 0) fail($sformatf("%0d errors of the memory model", memory_errors));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("miss queue bench failed");
    end
    $finish;
  end

endmodule
