// Checks that victims are taken in turn round the cache and that a stream just fetched waits for its host.
`timescale 1ns/1ps

module eco2_victim_order_tb #(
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
  localparam int LAP_MISSES = 80;         // fewer than the IN entries of the full cache
  localparam int RETURN_ROUNDS = 12;
  localparam int MISS_SPACING = 10;
  localparam int HOST_RETURN = 150;       // cycles from an ERDY to the host's next DPH
  localparam int PAYLOAD_BYTES = 16;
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
  bit           random_latency = 0;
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

  always @(negedge clk) if (random_latency) memory_latency <= 8'(1 + $urandom % 32);

  // ERRORS
  string test;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic string stream_name(int index);
    return $sformatf("%s stream %0d", index >= 1024 ? "IN" : "OUT", index % 1024);
  endfunction

  // LINK RECEIVE DRIVER
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         header;
  } beat_t;

  beat_t rx_queue [$];
  bit    rx_shown = 0;
  int    requests = 0;
  int    request_cycle [2048];      // last request for each context index

  function automatic void push_header(logic [95:0] header);
    beat_t beat;
    beat.data = {32'h0, header};
    beat.keep = 16'hFFFF;
    beat.last = 1'b1;
    beat.header = 1'b1;
    rx_queue.push_back(beat);
  endfunction

  // A DPH and its DPP, whose payload bytes come from the stream number
  function automatic void push_out_packet(int stream, logic [4:0] number, int length);
    beat_t       beat;
    logic [31:0] crc;
    int          total;
    push_header(dp_header(ADDRESS, 1'b0, OUT_EP, number, 16'(length), 16'(stream)));
    crc = packet_crc(stream, length);
    total = length + 4;
    for (int first = 0; first < total; first += 16) begin
      beat.data = '0;
      for (int i = 0; i < 16; i++) begin
        if (first + i < length) beat.data[8*i +: 8] = pattern_byte(stream, first + i);
        else if (first + i < total) beat.data[8*i +: 8] = crc[8*(first + i - length) +: 8];
      end
      beat.last = first + 16 >= total;
      beat.keep = beat.last ? lanes(0, (total - 1) % 16) : 16'hFFFF;
      beat.header = 1'b0;
      rx_queue.push_back(beat);
    end
  endfunction

  function automatic void push_in_request(int stream);
    push_header(tp_header(ADDRESS, 1'b1, IN_EP, SUB_ACK, 1'b0, 5'd1, 5'd0, 16'(stream)));
  endfunction

  function automatic void push_prime(int pipe);
    push_header(tp_header(ADDRESS, 1'(pipe), pipe ? IN_EP : OUT_EP, SUB_ACK, 1'b0, 5'd0, 5'd0, STREAM_PRIME));
  endfunction

  // MONITORS
  int         nrdy_count [2048];
  int         erdy_count [2048];
  int         erdy_cycle [2048];
  int         ack_count [2048];
  logic [4:0] ack_number [2048];
  logic       ack_retry [2048];
  int         forwarded_bytes [1024];
  int         answers = 0;
  int         erdys = 0;
  int         fetch_count [2048];
  int         fetch_rank [2048];    // order of the fetches after reset
  int         fill_cycle [2048];    // second beat of the last answer
  logic [4:0] fetched_number [2048];
  int         writeback_cycle [2048];
  int         writeback_log [$];
  int         writeback_log_cycle [$];
  int         fetches = 0;
  int         fills = 0;
  int         writebacks = 0;
  int         writeback_first = -1;
  int         last_port_cycle = 0;
  int         ready_low_since = 0;

  initial begin
    for (int i = 0; i < 2048; i++) begin
      fetch_rank[i] = -1;
      fill_cycle[i] = -1;
      writeback_cycle[i] = -1;
    end
  end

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
    if (!rx_shown && rx_queue.size() > 0) begin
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
      else if (link_tx_data[79:64] == STREAM_NONE) begin
      end
      else if (link_tx_data[35:32] == SUB_NRDY) begin
        nrdy_count[index]++;
        answers++;
      end
      else if (link_tx_data[35:32] == SUB_ERDY) begin
        erdy_count[index]++;
        erdy_cycle[index] = cycle;
        erdys++;
      end
      else if (link_tx_data[35:32] == SUB_ACK && !link_tx_data[39]) begin
        ack_count[index]++;
        ack_number[index] = link_tx_data[57:53];
        ack_retry[index] = link_tx_data[38];
        answers++;
      end
      else fail($sformatf("response subtype %0d for %s", link_tx_data[35:32], stream_name(index)));
    end
    if (rst_n && link_tx_valid && !link_tx_header) fail("payload beat on link_tx");
    if (rst_n && m_axis_tvalid) forwarded_bytes[m_axis_tid] += $countones(m_axis_tkeep);

    // context port
    if (rst_n && ctx_req_valid && ctx_req_ready) begin
      last_port_cycle = cycle;
      if (!ctx_req_write) begin
        if (fetch_rank[ctx_req_index] < 0) fetch_rank[ctx_req_index] = fetches;
        fetch_count[ctx_req_index]++;
        fetches++;
      end
      else if (writeback_first < 0) begin
        writeback_first = ctx_req_index;
      end
      else begin
        writeback_cycle[ctx_req_index] = cycle;
        writeback_log.push_back(int'(ctx_req_index));
        writeback_log_cycle.push_back(cycle);
        writebacks++;
        writeback_first = -1;
      end
    end
    if (rst_n && ctx_rsp_valid && ctx_rsp_ready && ctx_rsp_last) begin
      fill_cycle[ctx_rsp_index] = cycle;
      fetched_number[ctx_rsp_index] = ctx_rsp_data[20:16];
      fills++;
    end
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
    while (!(rx_queue.size() == 0 && !link_rx_valid && answers == requests && fills == fetches &&
             cycle - last_port_cycle > QUIET_CYCLES)) begin
      @(negedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: not settled after 8000 cycles (%0d of %0d requests answered, %0d of %0d fetches filled, link_rx_ready low for %0d cycles)",
                       what, answers, requests, fills, fetches, cycle - ready_low_since));
        return;
      end
    end
  endtask

  // The first misses fill every entry, never used until then, in the order of their fetches. Each OUT stream
  // gets its ERDY from the primed pipe and is not asked for again.
  task automatic fill_cache(input bit in_thirds);
    push_prime(0);
    for (int s = 0; s < CACHE_ENTRIES; s++) begin
      if (in_thirds && s % 3 == 0) push_in_request(s);
      else push_out_packet(s, 5'd0, 0);
    end
    wait_quiet("cache fill");
    for (int waited = 0; waited < 2000 && erdys < CACHE_ENTRIES - (in_thirds ? (CACHE_ENTRIES + 2) / 3 : 0); waited++)
      @(negedge clk);
    if (fetches != CACHE_ENTRIES || writebacks != 0)
      fail($sformatf("cache fill gave %0d fetches and %0d write-backs, expected %0d and 0", fetches, writebacks,
                     CACHE_ENTRIES));
    for (int s = 0; s < CACHE_ENTRIES; s++) begin
      if (!(in_thirds && s % 3 == 0) && erdy_count[s] != 1)
        fail($sformatf("%0d ERDY for %s after its fill, expected 1", erdy_count[s], stream_name(s)));
    end
    $display("cache filled by cycle %0d", cycle);
  endtask

  // VICTIMS ROUND THE CACHE
  // Nothing takes a slot, so no entry changes its group while the misses run, and each new IN stream joins the
  // group that gives the victims, behind the search. Each victim must lie further round the cache than every
  // victim taken four or more write-backs before it, since up to four swaps can send their write-backs out of
  // turn, and no entry filled by these misses may be taken before a lap.
  task automatic run_lap();
    int    first;
    int    index;
    int    rank;
    string taken;
    bit    out_of_turn;
    fill_cache(1);
    first = writeback_log.size();
    for (int k = 0; k < LAP_MISSES; k++) push_in_request(400 + k);
    wait_quiet("misses of new IN streams");

    taken = "";
    out_of_turn = 0;
    for (int j = first; j < writeback_log.size() && j < first + 24; j++) begin
      index = writeback_log[j];
      taken = {taken, fetch_rank[index] < CACHE_ENTRIES ? $sformatf(" %0d", fetch_rank[index]) : " new"};
    end
    $display("victims by fill order:%s", taken);
    if (writeback_log.size() - first != LAP_MISSES)
      fail($sformatf("%0d write-backs for %0d misses", writeback_log.size() - first, LAP_MISSES));

    for (int j = first; j < writeback_log.size() && !out_of_turn; j++) begin
      index = writeback_log[j];
      rank = fetch_rank[index];
      if (rank >= CACHE_ENTRIES) begin
        fail($sformatf("victim %0d: %s, filled at cycle %0d by these misses, written back at cycle %0d before a lap of the cache; expected victims round the cache (fill order%s)",
                       j - first, stream_name(index), fill_cycle[index], writeback_log_cycle[j], taken));
        out_of_turn = 1;
      end
      for (int i = first; i <= j - 4 && !out_of_turn; i++) begin
        if (fetch_rank[writeback_log[i]] >= rank) begin
          fail($sformatf("victim %0d: %s, fill order %0d, after victim %0d of fill order %0d: the search went back round the cache",
                         j - first, stream_name(index), rank, i - first, fetch_rank[writeback_log[i]]));
          out_of_turn = 1;
        end
      end
    end
  endtask

  // A JUST-FETCHED STREAM WAITS FOR ITS HOST
  // New OUT streams miss every 10 cycles and are never asked for again. Stream T misses among them, and its
  // host sends the DPH again 150 cycles after ERDY(T). T must still be cached then, far less than a lap of the
  // cache later, so the DPH is forwarded and acknowledged.
  bit background = 0;
  int background_stream = CACHE_ENTRIES;

  initial begin
    wait (background);
    while (background) begin
      if (background_stream < 700) push_out_packet(background_stream++, 5'd0, 0);
      repeat (MISS_SPACING) @(negedge clk);
    end
  end

  task automatic run_return();
    int          t;
    int          waited;
    int          host_cycle;
    logic [4:0]  number;
    fill_cache(0);
    random_latency = 1;
    background = 1;
    for (int round = 0; round < RETURN_ROUNDS; round++) begin
      t = 700 + round;
      push_out_packet(t, 5'd0, PAYLOAD_BYTES);
      for (waited = 0; waited < 1000 && erdy_count[t] == 0; waited++) @(negedge clk);
      if (erdy_count[t] == 0) begin
        fail($sformatf("round %0d: no ERDY for %s within 1000 cycles of its DPH at cycle %0d (%0d NRDY, fill at cycle %0d)",
                       round, stream_name(t), request_cycle[t], nrdy_count[t], fill_cycle[t]));
        continue;
      end
      while (cycle < erdy_cycle[t] + HOST_RETURN) @(negedge clk);
      number = fetched_number[t];
      push_out_packet(t, number, PAYLOAD_BYTES);
      for (waited = 0; waited < 1000 && nrdy_count[t] + ack_count[t] < 2; waited++) @(negedge clk);
      host_cycle = request_cycle[t];
      $display("round %0d: %s filled at cycle %0d, ERDY at cycle %0d, DPH again at cycle %0d, %0d NRDY, %0d ACK, written back at cycle %0d",
               round, stream_name(t), fill_cycle[t], erdy_cycle[t], host_cycle, nrdy_count[t], ack_count[t],
               writeback_cycle[t]);
      if (writeback_cycle[t] >= 0 && writeback_cycle[t] < host_cycle)
        fail($sformatf("round %0d: %s written back at cycle %0d, %0d cycles after its fill at cycle %0d and before its host came back at cycle %0d; expected it cached for a lap of the cache",
                       round, stream_name(t), writeback_cycle[t], writeback_cycle[t] - fill_cycle[t], fill_cycle[t],
                       host_cycle));
      if (ack_count[t] != 1)
        fail($sformatf("round %0d: DPH of %s at cycle %0d, %0d cycles after its ERDY, answered with %0d NRDY; expected ACK(seq %0d)",
                       round, stream_name(t), host_cycle, host_cycle - erdy_cycle[t], nrdy_count[t] - 1, 5'(number + 1)));
      else if (ack_number[t] != 5'(number + 1) || ack_retry[t])
        fail($sformatf("round %0d: ACK of %s with sequence %0d and Rty %b, expected %0d and 0", round, stream_name(t),
                       ack_number[t], ack_retry[t], 5'(number + 1)));
    end
    background = 0;
    wait_quiet("misses after the rounds");
    for (int round = 0; round < RETURN_ROUNDS; round++) begin
      if (ack_count[700 + round] == 1 && forwarded_bytes[700 + round] != PAYLOAD_BYTES)
        fail($sformatf("%0d bytes of %s forwarded on m_axis, expected %0d", forwarded_bytes[700 + round],
                       stream_name(700 + round), PAYLOAD_BYTES));
    end
  endtask

  // WATCHDOG
  initial begin
    #(period_ns * LIMIT_CYCLES);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d requests answered, link_rx_ready low for %0d cycles",
                   LIMIT_CYCLES, answers, requests, cycle - ready_low_since));
    $display("BENCH FAIL");
    $error("victim order bench did not finish");
    $finish;
  end

  // RUN AND VERDICT
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "lap";
    start_up();
    case (test)
      "lap": run_lap();
      "return": run_return();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("victim order (%s): %0d requests, %0d fetches, %0d write-backs by cycle %0d", test, requests, fetches,
             writebacks, cycle);
    if (memory_errors != 0) fail($sformatf("%0d errors of the memory model", memory_errors));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("victim order bench failed");
    end
    $finish;
  end

endmodule
