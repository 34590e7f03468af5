// Checks that every ERDY names a stream that is owed one and that no primed stream is left without its ERDY.
`timescale 1ns/1ps

module eco2_erdy_owner_tb #(
`ifdef ECO2_BENCH_SLOTS
  parameter int SLOTS = `ECO2_BENCH_SLOTS
`else
  parameter int SLOTS = 4
`endif
);
  import upe_tb_pkg::*;

  // SETTINGS
  localparam logic [6:0] ADDRESS = 7'h2A;
  localparam logic [3:0] OUT_EP = 4'd1;
  localparam logic [3:0] IN_EP = 4'd2;
  localparam int MISSES = 1790;
  localparam int GAP_MIN = 8;             // cycles between misses
  localparam int GAP_MAX = 20;
  localparam int LATENCY_MAX = 32;        // descriptor memory, request to first answer beat
  localparam int DRAIN_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int SHOWN = 100;             // error lines printed

  string test;
  real   period_ns;
  int    seed;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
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
  logic [10:0]  ctx_req_index;
  logic         ctx_req_write;
  logic [63:0]  ctx_req_data;
  logic         ctx_req_last;
  logic         ctx_rsp_valid = 1'b0;
  logic         ctx_rsp_ready;
  logic [10:0]  ctx_rsp_index = '0;
  logic [63:0]  ctx_rsp_data = '0;
  logic         ctx_rsp_last = 1'b0;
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
  upe #(.SLOTS_PER_PIPE(SLOTS)) dut (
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
    .ctx_req_ready  (1'b1),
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

  // CLOCK AND CYCLE COUNT
  int cycle = 0;

  initial begin
    period_ns = 12.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // RANDOM NUMBERS
  // A generator of the bench's own, so that a seed gives the same traffic in every simulator.
  int unsigned random_state;

  function automatic int draw(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN) $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic string pipe_name(int pipe);
    if (pipe != 0) return "IN";
    return "OUT";
  endfunction

  function automatic string stream_name(int pipe, int stream);
    return $sformatf("%s stream 0x%03h", pipe_name(pipe), stream);
  endfunction

  // DESCRIPTOR MEMORY
  // Each fetch is answered 1 to 32 cycles after its request, in order, with the context as it stood then.
  logic [127:0] memory [2048];
  bit           held [2048];             // fetched and not yet written back
  int           fill_cycle [2048];
  int           writeback_cycle [2048];
  int           answer_due [$];
  logic [10:0]  answer_index [$];
  logic [127:0] answer_data [$];
  bit           answering = 1'b0;
  logic [63:0]  writeback_low;
  bit           writeback_open = 1'b0;
  int           fetches = 0;
  int           writebacks = 0;

  function automatic logic [127:0] first_context(int index);
    logic [127:0] word;
    word = '0;
    word[47:0] = {36'(index), 12'h000};
    word[79:48] = 32'h0010_0000;
    word[95:85] = 11'(index);
    return word;
  endfunction

  initial begin
    for (int i = 0; i < 2048; i++) begin
      memory[i] = first_context(i);
      held[i] = 1'b0;
      fill_cycle[i] = -1;
      writeback_cycle[i] = -1;
    end
  end

  always @(posedge clk) begin
    if (ctx_req_valid) begin
      if (!ctx_req_write) begin
        if (held[ctx_req_index])
          fail($sformatf("%s fetched while the engine holds it", stream_name(ctx_req_index[10], ctx_req_index[9:0])));
        held[ctx_req_index] = 1'b1;
        answer_due.push_back(cycle + draw(1, LATENCY_MAX));
        answer_index.push_back(ctx_req_index);
        answer_data.push_back(memory[ctx_req_index]);
        fetches++;
      end else if (!writeback_open) begin
        writeback_low = ctx_req_data;
        writeback_open = 1'b1;
      end else begin
        if (!held[ctx_req_index])
          fail($sformatf("write-back of %s, which the engine does not hold",
                         stream_name(ctx_req_index[10], ctx_req_index[9:0])));
        memory[ctx_req_index] = {ctx_req_data, writeback_low};
        held[ctx_req_index] = 1'b0;
        writeback_cycle[ctx_req_index] = cycle;
        writeback_open = 1'b0;
        writebacks++;
      end
    end

    if (ctx_rsp_valid && ctx_rsp_ready) begin
      if (!ctx_rsp_last) begin
        ctx_rsp_data <= answer_data[0][127:64];
        ctx_rsp_last <= 1'b1;
      end else begin
        fill_cycle[answer_index[0]] = cycle;
        void'(answer_due.pop_front());
        void'(answer_index.pop_front());
        void'(answer_data.pop_front());
        answering = 1'b0;
        ctx_rsp_valid <= 1'b0;
        ctx_rsp_last <= 1'b0;
      end
    end
    if (!answering && answer_due.size() > 0 && answer_due[0] <= cycle + 1) begin
      answering = 1'b1;
      ctx_rsp_valid <= 1'b1;
      ctx_rsp_index <= answer_index[0];
      ctx_rsp_data <= answer_data[0][63:0];
      ctx_rsp_last <= 1'b0;
    end
  end

  // LINK RECEIVE
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         header;
  } beat_t;

  beat_t rx_queue [$];

  always @(posedge clk) begin
    if (link_rx_valid && link_rx_ready) begin
      void'(rx_queue.pop_front());
    end
    if (rx_queue.size() > 0) begin
      link_rx_valid <= 1'b1;
      link_rx_data <= rx_queue[0].data;
      link_rx_keep <= rx_queue[0].keep;
      link_rx_last <= rx_queue[0].last;
      link_rx_header <= rx_queue[0].header;
    end else begin
      link_rx_valid <= 1'b0;
    end
  end

  function automatic void send_header(logic [95:0] header);
    rx_queue.push_back('{data: {32'h0, header}, keep: 16'hFFFF, last: 1'b1, header: 1'b1});
  endfunction

  // A request for a stream that is not cached: an empty OUT data packet or an IN request for one packet
  function automatic void send_request(int pipe, int stream);
    if (pipe == 0) begin
      send_header(dp_header(ADDRESS, 1'b0, OUT_EP, 5'd0, 16'd0, 16'(stream)));
      rx_queue.push_back('{data: 128'h0, keep: lanes(0, 3), last: 1'b1, header: 1'b0});
    end else begin
      send_header(tp_header(ADDRESS, 1'b1, IN_EP, SUB_ACK, 1'b0, 5'd1, 5'd0, 16'(stream)));
    end
  endfunction

  // LINK TRANSMIT
  // A stream is owed an ERDY from the transfer of its NRDY until the transfer of an ERDY for it.
  bit owed [2][1024];
  bit asked [2][1024];                   // requested and not yet answered
  int nrdy_cycle [2][1024];
  int erdy_cycle [2][1024];
  int nrdys = 0;
  int erdys = 0;
  int no_stream_nrdys [2] = '{0, 0};
  int unowed_erdys = 0;

  initial begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int s = 0; s < 1024; s++) begin
        owed[pipe][s] = 1'b0;
        asked[pipe][s] = 1'b0;
        nrdy_cycle[pipe][s] = -1;
        erdy_cycle[pipe][s] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (link_tx_valid && rst_n) begin
      logic [4:0]  kind;
      logic [3:0]  subtype;
      logic        pipe;
      logic [15:0] stream;
      kind = link_tx_data[4:0];
      subtype = link_tx_data[35:32];
      pipe = link_tx_data[39];
      stream = link_tx_data[79:64];
      if (!link_tx_header || kind != TYPE_TP || !(subtype == SUB_NRDY || subtype == SUB_ERDY)) begin
        fail($sformatf("link_tx sent beat %h with header %b, where only NRDY and ERDY are due",
                       link_tx_data[95:0], link_tx_header));
      end else if (stream == STREAM_NONE && subtype == SUB_NRDY) begin
        no_stream_nrdys[pipe]++;
      end else if (stream > 16'h03FF) begin
        fail($sformatf("link_tx sent %s for stream ID %h", subtype == SUB_NRDY ? "NRDY" : "ERDY", stream));
      end else if (subtype == SUB_NRDY) begin
        nrdys++;
        if (!asked[pipe][stream]) fail($sformatf("NRDY(%s), which no request asked for", stream_name(pipe, stream)));
        asked[pipe][stream] = 1'b0;
        owed[pipe][stream] = 1'b1;
        nrdy_cycle[pipe][stream] = cycle;
      end else begin
        erdys++;
        if (!owed[pipe][stream]) begin
          unowed_erdys++;
          if (nrdy_cycle[pipe][stream] < 0)
            fail($sformatf("ERDY(%s) answers no NRDY: none was sent for it", stream_name(pipe, stream)));
          else
            fail($sformatf("ERDY(%s) answers no NRDY: its last NRDY, at cycle %0d, had its ERDY at cycle %0d",
                           stream_name(pipe, stream), nrdy_cycle[pipe][stream], erdy_cycle[pipe][stream]));
        end
        owed[pipe][stream] = 1'b0;
        erdy_cycle[pipe][stream] = cycle;
      end
    end
  end

  // CONTROL PORT
  task automatic axil_edge();
    @(negedge axil_clk);
    #1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    axil_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid || !s_axil_bvalid) begin
      bit take_address;
      bit take_data;
      take_address = s_axil_awvalid && s_axil_awready;
      take_data = s_axil_wvalid && s_axil_wready;
      axil_edge();
      if (take_address) s_axil_awvalid = 1'b0;
      if (take_data) s_axil_wvalid = 1'b0;
      if (++waited > 100) begin
        fail($sformatf("AXI4-Lite write of %h not completed", address));
        break;
      end
    end
    axil_edge();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    axil_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    waited = 0;
    while (!s_axil_arready) begin
      axil_edge();
      if (++waited > 100) break;
    end
    axil_edge();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      axil_edge();
      if (++waited > 100) break;
    end
    data = s_axil_rvalid ? s_axil_rdata : 32'hDEAD_BEEF;
    if (!s_axil_rvalid) fail($sformatf("AXI4-Lite read of %h not answered", address));
    axil_edge();
    s_axil_rready = 1'b0;
  endtask

  // BENCH STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_up();
    logic [31:0] status;
    wait_cycles(20);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(16);
    axil_write(8'h08, {16'h0, IN_EP, OUT_EP, 1'b0, ADDRESS});
    axil_write(8'h04, 32'h3);
    axil_write(8'h0C, 32'h1);
    axil_read(8'h10, status);
    if (!status[0] || status[19:16] != 4'(SLOTS))
      fail($sformatf("STATUS reads %h after START, with %0d slots per pipe built", status, SLOTS));
  endtask

  task automatic prime_pipe(input int pipe);
    int answered;
    answered = no_stream_nrdys[pipe];
    @(negedge clk);
    send_header(tp_header(ADDRESS, 1'(pipe), pipe ? IN_EP : OUT_EP, SUB_ACK, 1'b0, 5'd0, 5'd0, STREAM_PRIME));
    for (int waited = 0; waited < 100 && no_stream_nrdys[pipe] == answered; waited++) @(negedge clk);
    if (no_stream_nrdys[pipe] == answered)
      fail($sformatf("Prime Pipe of the %s pipe not answered", pipe_name(pipe)));
  endtask

  // The next stream of the pipe that is out of the engine, not asked for and owed nothing
  int next_stream [2] = '{0, 0};

  function automatic int free_stream(int pipe);
    for (int tries = 0; tries < 1024; tries++) begin
      int s;
      s = next_stream[pipe];
      next_stream[pipe] = (s + 1) % 1024;
      if (!held[{pipe[0], 10'(s)}] && !asked[pipe][s] && !owed[pipe][s]) return s;
    end
    return -1;
  endfunction

  // Misses of uncached streams, one every 8 to 20 cycles. In the mixed test every third is an IN stream, which
  // stays primed because the IN pipe is not primed, so it gets its ERDY only when it is written back.
  task automatic run_misses(input bit mixed);
    int sent [2] = '{0, 0};
    for (int miss = 0; miss < MISSES; miss++) begin
      int pipe;
      int stream;
      pipe = (mixed && miss % 3 == 2) ? 1 : 0;
      stream = free_stream(pipe);
      if (stream < 0) begin
        fail($sformatf("no %s stream left to miss", pipe_name(pipe)));
        break;
      end
      asked[pipe][stream] = 1'b1;
      send_request(pipe, stream);
      sent[pipe]++;
      wait_cycles(draw(GAP_MIN, GAP_MAX));
    end
    $display("misses: %0d OUT and %0d IN requests for uncached streams", sent[0], sent[1]);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(negedge clk);
      if (rx_queue.size() > 0 || answer_due.size() > 0 || link_tx_valid || ctx_req_valid) quiet = 0;
      else quiet++;
    end
  endtask

  // A stream still owed an ERDY after the drain: the OUT pipe is primed and has every slot empty, so an OUT
  // stream is owed one whether cached or written back. An IN stream may wait in the cache while the IN pipe is
  // not primed, but not once it has been written back.
  task automatic check_owed();
    int left [2] = '{0, 0};
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int s = 0; s < 1024; s++) begin
        int index;
        index = pipe * 1024 + s;
        if (asked[pipe][s]) fail($sformatf("%s was asked for and never answered", stream_name(pipe, s)));
        if (owed[pipe][s] && (pipe == 0 || !held[index])) begin
          left[pipe]++;
          fail($sformatf("%s still owed an ERDY: NRDY at cycle %0d, filled at cycle %0d, %s", stream_name(pipe, s),
                         nrdy_cycle[pipe][s], fill_cycle[index],
                         held[index] ? "still cached"
                                     : $sformatf("written back at cycle %0d", writeback_cycle[index])));
        end
      end
    end
    $display("after the drain: %0d OUT and %0d IN streams owed an ERDY that should have had it", left[0], left[1]);
  endtask

  // WATCHDOG
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("ERDY owner bench did not finish");
    $finish;
  end

  // TESTS
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "out";
    if (!$value$plusargs("seed=%d", seed)) seed = 5;
    random_state = 32'h9E37_79B9 * (seed + 1);
    $display("test %s, %0d slots per pipe, seed %0d", test, SLOTS, seed);
    start_up();
    prime_pipe(0);

    if (test == "out") run_misses(1'b0);
    else if (test == "mixed") run_misses(1'b1);
    else fail($sformatf("unknown test %s", test));

    drain();
    check_owed();
    $display("erdy owner: %0d fetches, %0d write-backs, %0d NRDY, %0d ERDY, %0d ERDYs that answer no NRDY",
             fetches, writebacks, nrdys, erdys, unowed_erdys);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("ERDY owner bench failed");
    end
    $finish;
  end

endmodule
