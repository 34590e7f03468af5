// Checks that the ACK of a forwarded OUT packet passes the responses that wait behind a held link_tx.
`timescale 1ns/1ps

module eco2_ack_order_tb #(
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
  localparam int STREAM_A = 16;           // OUT, its ACK is shown while link_tx is held
  localparam int STREAM_C = 48;           // OUT, its ACK becomes known while link_tx is held
  localparam int STREAM_B = 80;           // IN, a 1,024-byte packet buffered for each request
  localparam int STREAM_D = 112;          // IN, never a packet, so every request is answered NRDY
  localparam int ROUNDS = 8;
  localparam int CHUNK_BYTES = 1024;
  localparam int WATCHDOG_CYCLES = 20000;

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
  logic         link_tx_ready = 1'b1;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [9:0]   m_axis_tid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic [9:0]   s_axis_tid = '0;
  logic         s_axis_tlast = 1'b0;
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
    .link_tx_ready  (link_tx_ready),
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
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tlast   (s_axis_tlast),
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
    if (errors <= 24) $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // DESCRIPTOR MEMORY
  // Each fetch is answered 1 to 32 cycles after its request, in order.
  logic [127:0] memory [2048];
  bit           held [2048];
  int           fill_cycle [2048];
  int           answer_due [$];
  logic [10:0]  answer_index [$];
  logic [127:0] answer_data [$];
  bit           answering = 1'b0;
  logic [63:0]  writeback_low;
  bit           writeback_open = 1'b0;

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
    end
  end

  always @(posedge clk) begin
    if (ctx_req_valid) begin
      if (!ctx_req_write) begin
        if (held[ctx_req_index]) fail($sformatf("context %h fetched while the engine holds it", ctx_req_index));
        held[ctx_req_index] = 1'b1;
        answer_due.push_back(cycle + draw(1, 32));
        answer_index.push_back(ctx_req_index);
        answer_data.push_back(memory[ctx_req_index]);
      end else if (!writeback_open) begin
        writeback_low = ctx_req_data;
        writeback_open = 1'b1;
      end else begin
        memory[ctx_req_index] = {ctx_req_data, writeback_low};
        held[ctx_req_index] = 1'b0;
        writeback_open = 1'b0;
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
  int    rx_last_cycle = 0;               // cycle of the last beat taken

  always @(posedge clk) begin
    if (link_rx_valid && link_rx_ready) begin
      rx_last_cycle = cycle;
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

  function automatic void send_out_packet(int stream, logic [4:0] number, int length, int data_id);
    logic [31:0] crc;
    int total;
    send_header(dp_header(ADDRESS, 1'b0, OUT_EP, number, 16'(length), 16'(stream)));
    crc = packet_crc(data_id, length);
    total = length + 4;
    for (int first = 0; first < total; first += 16) begin
      logic [127:0] data;
      data = '0;
      for (int i = 0; i < 16 && first + i < total; i++) begin
        if (first + i < length) data[8*i +: 8] = pattern_byte(data_id, first + i);
        else data[8*i +: 8] = crc[8*(first + i - length) +: 8];
      end
      rx_queue.push_back('{data: data, keep: (first + 16 >= total) ? lanes(0, (total - 1) % 16) : 16'hFFFF,
                           last: first + 16 >= total, header: 1'b0});
    end
  endfunction

  function automatic void send_in_ack(int stream, logic [4:0] number, logic [4:0] count);
    send_header(tp_header(ADDRESS, 1'b1, IN_EP, SUB_ACK, 1'b0, count, number, 16'(stream)));
  endfunction

  // DMA CHUNKS
  // Every chunk is one 1,024-byte packet of stream B.
  int dma_ids [$];
  int dma_beat = 0;
  int chunks_done = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tlast) begin
        void'(dma_ids.pop_front());
        dma_beat = 0;
        chunks_done++;
      end else begin
        dma_beat++;
      end
    end
    if (dma_ids.size() > 0) begin
      logic [127:0] data;
      for (int i = 0; i < 16; i++) data[8*i +: 8] = pattern_byte(dma_ids[0], 16*dma_beat + i);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= data;
      s_axis_tkeep <= 16'hFFFF;
      s_axis_tid <= 10'(STREAM_B);
      s_axis_tlast <= dma_beat == CHUNK_BYTES / 16 - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // LINK TRANSMIT
  // Every header is logged. The DPP of each DPH is checked against the chunk that it should carry.
  localparam int DPH_KIND = 8;             // TP headers are logged by their subtype

  typedef struct {
    int cycle;
    int kind;
    int pipe;
    int stream;
    int number;
    int retry;
    int count;
    int length;
  } response_t;

  response_t sent [$];
  int        b_packet_ids [$];            // data of stream B's packets, in chunk order
  bit        in_dpp = 1'b0;
  int        dpp_id;
  int        dpp_length;
  int        dpp_offset;
  logic [31:0] dpp_crc;

  function automatic string pipe_name(int pipe);
    if (pipe != 0) return "IN";
    return "OUT";
  endfunction

  function automatic string describe(response_t response);
    string stream;
    stream = $sformatf("%s 0x%03h", pipe_name(response.pipe), response.stream);
    case (response.kind)
      int'(SUB_ACK): return $sformatf("ACK(%s, seq %0d, Rty %0d)", stream, response.number, response.retry);
      int'(SUB_NRDY): return $sformatf("NRDY(%s)", stream);
      int'(SUB_ERDY): return $sformatf("ERDY(%s)", stream);
      DPH_KIND: return $sformatf("DPH(%s, seq %0d, %0d bytes)", stream, response.number, response.length);
      default: return $sformatf("header of kind %0d", response.kind);
    endcase
  endfunction

  function automatic response_t expected(int kind, int pipe, int stream, int number, int length);
    response_t response;
    response = '{cycle: 0, kind: kind, pipe: pipe, stream: stream, number: number, retry: 0,
                 count: kind == int'(SUB_NRDY) ? 0 : 1, length: length};
    return response;
  endfunction

  function automatic bit same(response_t seen, response_t wanted);
    return seen.kind == wanted.kind && seen.pipe == wanted.pipe && seen.stream == wanted.stream &&
           seen.number == wanted.number && seen.retry == wanted.retry && seen.length == wanted.length &&
           (wanted.kind != int'(SUB_ACK) || seen.count == wanted.count);
  endfunction

  always @(posedge clk) begin
    if (link_tx_valid && link_tx_ready && rst_n) begin
      if (link_tx_header) begin
        response_t response;
        if (in_dpp) fail($sformatf("header %h inside the DPP of a DPH", link_tx_data[95:0]));
        in_dpp = 1'b0;
        response.cycle = cycle;
        response.pipe = link_tx_data[39];
        response.stream = link_tx_data[79:64];
        response.retry = 0;
        response.count = 0;
        response.length = 0;
        if (link_tx_data[4:0] == TYPE_DPH) begin
          response.kind = DPH_KIND;
          response.number = link_tx_data[36:32];
          response.length = link_tx_data[63:48];
          if (response.stream == STREAM_B && response.pipe == 1 && b_packet_ids.size() > 0) begin
            in_dpp = 1'b1;
            dpp_id = b_packet_ids.pop_front();
            dpp_length = response.length;
            dpp_offset = 0;
            dpp_crc = packet_crc(dpp_id, CHUNK_BYTES);
            if (dpp_length != CHUNK_BYTES)
              fail($sformatf("%s, for a %0d-byte chunk", describe(response), CHUNK_BYTES));
          end else begin
            fail($sformatf("%s with no buffered packet", describe(response)));
          end
        end else begin
          response.kind = link_tx_data[35:32];
          response.retry = link_tx_data[38];
          response.count = link_tx_data[52:48];
          response.number = link_tx_data[57:53];
        end
        sent.push_back(response);
      end else if (!in_dpp) begin
        fail("DPP beat with no DPH");
      end else begin
        logic [15:0] keep;
        int total;
        total = dpp_length + 4;
        keep = (dpp_offset + 16 >= total) ? lanes(0, (total - 1) % 16) : 16'hFFFF;
        if (link_tx_keep != keep || link_tx_last != (dpp_offset + 16 >= total))
          fail($sformatf("DPP beat at byte %0d with keep %h and last %b", dpp_offset, link_tx_keep, link_tx_last));
        for (int i = 0; i < 16 && dpp_offset + i < total; i++) begin
          logic [7:0] wanted;
          wanted = (dpp_offset + i < dpp_length) ? pattern_byte(dpp_id, dpp_offset + i)
                                                : dpp_crc[8*(dpp_offset + i - dpp_length) +: 8];
          if (link_tx_data[8*i +: 8] != wanted) begin
            fail($sformatf("DPP byte %0d is %h, not %h", dpp_offset + i, link_tx_data[8*i +: 8], wanted));
            break;
          end
        end
        dpp_offset += 16;
        if (link_tx_last) in_dpp = 1'b0;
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

  // Waits for the given number of headers after the mark, ERDYs aside, and for the end of any DPP
  int mark = 0;

  function automatic int answers_since_mark();
    int count;
    count = 0;
    for (int i = mark; i < sent.size(); i++) if (sent[i].kind != int'(SUB_ERDY)) count++;
    return count;
  endfunction

  task automatic wait_answers(input int count, input int timeout, input string what);
    int waited;
    waited = 0;
    while ((answers_since_mark() < count || in_dpp || rx_queue.size() > 0) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (answers_since_mark() < count) fail($sformatf("%s: %0d of %0d answers in %0d cycles", what, answers_since_mark(),
                                                      count, timeout));
  endtask

  // The answers since the mark, ERDYs aside, must be exactly the expected ones
  function automatic void check_answers(string what, response_t wanted [$]);
    response_t seen [$];
    bit        good;
    string     seen_text;
    string     wanted_text;
    for (int i = mark; i < sent.size(); i++) if (sent[i].kind != int'(SUB_ERDY)) seen.push_back(sent[i]);
    good = seen.size() == wanted.size();
    for (int i = 0; i < wanted.size() && good; i++) good = same(seen[i], wanted[i]);
    if (!good) begin
      seen_text = "";
      wanted_text = "";
      foreach (seen[i]) begin
        if (i > 0) seen_text = {seen_text, ", "};
        seen_text = {seen_text, describe(seen[i]), $sformatf(" at %0d", seen[i].cycle)};
      end
      foreach (wanted[i]) begin
        if (i > 0) wanted_text = {wanted_text, ", "};
        wanted_text = {wanted_text, describe(wanted[i])};
      end
      fail($sformatf("%s: link_tx sent %s; expected %s", what, seen_text, wanted_text));
    end
    mark = sent.size();
  endfunction

  // STREAM STATE
  int expected_a = 0;
  int expected_c = 0;
  int next_b = 0;
  int chunks_queued = 0;
  int data_id = 1;

  function automatic void queue_chunk();
    dma_ids.push_back(10000 + chunks_queued);
    b_packet_ids.push_back(10000 + chunks_queued);
    chunks_queued++;
  endfunction

  // Each stream misses once and is fetched. B gets its ERDY once its packet is buffered, and D none.
  task automatic bring_in();
    response_t wanted [$];
    mark = sent.size();
    send_header(tp_header(ADDRESS, 1'b0, OUT_EP, SUB_ACK, 1'b0, 5'd0, 5'd0, STREAM_PRIME));
    send_header(tp_header(ADDRESS, 1'b1, IN_EP, SUB_ACK, 1'b0, 5'd0, 5'd0, STREAM_PRIME));
    send_out_packet(STREAM_A, 5'd0, 0, 0);
    send_out_packet(STREAM_C, 5'd0, 0, 0);
    send_in_ack(STREAM_B, 5'd0, 5'd1);
    send_in_ack(STREAM_D, 5'd0, 5'd1);
    wait_answers(6, 200, "first requests");
    wanted = '{expected(int'(SUB_NRDY), 0, 16'hFFFF, 0, 0), expected(int'(SUB_NRDY), 1, 16'hFFFF, 0, 0),
               expected(int'(SUB_NRDY), 0, STREAM_A, 0, 0), expected(int'(SUB_NRDY), 0, STREAM_C, 0, 0),
               expected(int'(SUB_NRDY), 1, STREAM_B, 0, 0), expected(int'(SUB_NRDY), 1, STREAM_D, 0, 0)};
    check_answers("first requests", wanted);
    wait_cycles(300);
    if (fill_cycle[STREAM_A] < 0 || fill_cycle[STREAM_C] < 0 || fill_cycle[1024 + STREAM_B] < 0 ||
        fill_cycle[1024 + STREAM_D] < 0)
      fail("the four streams were not all fetched");
  endtask

  // With link_tx free every stream takes a slot, one request at a time, so that all four are active when the
  // rounds start
  task automatic take_slot(input string what, input response_t answer);
    response_t wanted [$];
    wait_answers(1, 400, what);
    wanted = '{answer};
    check_answers(what, wanted);
  endtask

  task automatic take_slots();
    mark = sent.size();
    send_out_packet(STREAM_A, 5'(expected_a), 32, data_id++);
    take_slot("first packet of A", expected(int'(SUB_ACK), 0, STREAM_A, (expected_a + 1) % 32, 0));
    send_out_packet(STREAM_C, 5'(expected_c), 32, data_id++);
    take_slot("first packet of C", expected(int'(SUB_ACK), 0, STREAM_C, (expected_c + 1) % 32, 0));
    send_in_ack(STREAM_B, 5'(next_b), 5'd1);
    take_slot("first request of B", expected(DPH_KIND, 1, STREAM_B, next_b, CHUNK_BYTES));
    send_in_ack(STREAM_D, 5'd0, 5'd1);
    take_slot("first request of D", expected(int'(SUB_NRDY), 1, STREAM_D, 0, 0));
    expected_a = (expected_a + 1) % 32;
    expected_c = (expected_c + 1) % 32;
    send_in_ack(STREAM_B, 5'((next_b + 1) % 32), 5'd0);
    next_b = (next_b + 1) % 32;
    wait_cycles(60);
    check_answers("acknowledgment of B's first packet, which asks for nothing", '{});
  endtask

  // One round: ACK(A) is shown on the held link_tx, then D's request, B's request or both, and C's packet arrive.
  // link_tx is released at least 17 cycles after C's last payload beat, when ACK(C) is known.
  int b_requests = 0;

  task automatic held_round(input int round, input bit ask_d, input bit ask_b);
    response_t wanted [$];
    int        hold_start;
    int        release_cycle;
    int        length_a;
    int        length_c;
    bit        shown;
    string     what;

    while (ask_b && chunks_done < b_requests + 2) @(negedge clk);
    wait_cycles(20);
    mark = sent.size();
    length_a = draw(0, 64);
    length_c = draw(0, 40);

    link_tx_ready = 1'b0;
    hold_start = cycle;
    send_out_packet(STREAM_A, 5'(expected_a), length_a, data_id++);
    shown = 0;
    while (rx_queue.size() > 0) @(negedge clk);
    for (int waited = 0; waited < 40 && !shown; waited++) begin
      @(negedge clk);
      shown = link_tx_valid;
    end

    if (ask_d) send_in_ack(STREAM_D, 5'd0, 5'd1);
    if (ask_b) send_in_ack(STREAM_B, 5'(next_b), 5'd1);
    send_out_packet(STREAM_C, 5'(expected_c), length_c, data_id++);
    while (rx_queue.size() > 0) @(negedge clk);
    release_cycle = hold_start + draw(60, 120);
    if (release_cycle < rx_last_cycle + 17) release_cycle = rx_last_cycle + draw(17, 30);
    while (cycle < release_cycle) @(negedge clk);
    link_tx_ready = 1'b1;

    what = $sformatf("round %0d (A %0d bytes, C %0d bytes, held from cycle %0d to %0d, C's last beat at %0d)",
                     round, length_a, length_c, hold_start, release_cycle, rx_last_cycle);
    if (!shown) what = {what, ", ACK(A) not shown while held"};
    wanted = '{expected(int'(SUB_ACK), 0, STREAM_A, (expected_a + 1) % 32, 0),
               expected(int'(SUB_ACK), 0, STREAM_C, (expected_c + 1) % 32, 0)};
    if (ask_d) wanted.push_back(expected(int'(SUB_NRDY), 1, STREAM_D, 0, 0));
    if (ask_b) wanted.push_back(expected(DPH_KIND, 1, STREAM_B, next_b, CHUNK_BYTES));
    wait_answers(wanted.size(), 400, what);
    check_answers(what, wanted);
    expected_a = (expected_a + 1) % 32;
    expected_c = (expected_c + 1) % 32;
    if (ask_b) begin
      send_in_ack(STREAM_B, 5'((next_b + 1) % 32), 5'd0);
      next_b = (next_b + 1) % 32;
      b_requests++;
    end
    wait_cycles(40);
    check_answers($sformatf("after round %0d", round), '{});
  endtask

  // WATCHDOG
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("ACK order bench did not finish");
    $finish;
  end

  // TESTS
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "dph";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 * (seed + 1);
    $display("test %s, %0d slots per pipe, seed %0d", test, SLOTS, seed);
    if (test != "dph" && test != "nrdy" && test != "both") fail($sformatf("unknown test %s", test));

    for (int i = 0; i <= ROUNDS; i++) queue_chunk();
    start_up();
    bring_in();
    take_slots();
    for (int round = 1; round <= ROUNDS; round++) held_round(round, test != "dph", test != "nrdy");

    $display("ack order: %0d rounds, %0d headers sent", ROUNDS, sent.size());
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("ACK order bench failed");
    end
    $finish;
  end

endmodule
