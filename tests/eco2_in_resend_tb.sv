// Checks that every IN packet sent again carries its own payload after the host acknowledges it.
`timescale 1ns/1ps

module eco2_in_resend_tb #(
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
  localparam int ENTRIES = 8;
  localparam int MEMORY_LATENCY = 32;
  localparam int STEP_LIMIT = 2000;     // cycles that any one step may wait
  localparam int MAX_CHUNKS = 16;
  localparam int SWEEP_STEP = 4;
  localparam int SWEEP_LAST = 160;

  // Stream IDs and the sequence numbers that their contexts hold
  localparam int STREAM_S = 10'h101;
  localparam int STREAM_A = 10'h102;
  localparam int STREAM_B = 10'h103;
  localparam int STREAM_T = 10'h1F0;
  localparam int FILLER_FIRST = 10'h110;
  localparam logic [4:0] SEQUENCE_S = 5'd13;
  localparam logic [4:0] SEQUENCE_A = 5'd3;
  localparam logic [4:0] SEQUENCE_B = 5'd22;
  localparam logic [4:0] SEQUENCE_T = 5'd7;

  string test;
  real   period_ns;
  int    cycle = 0;
  int    errors = 0;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         axil_clk;
  logic [7:0]   scan_out;
  logic         link_rx_valid;
  logic         link_rx_ready;
  logic [127:0] link_rx_data;
  logic [15:0]  link_rx_keep;
  logic         link_rx_last;
  logic         link_rx_header;
  logic         link_tx_valid;
  logic         link_tx_ready;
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
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic [9:0]   s_axis_tid;
  logic         s_axis_tlast;
  logic         ctx_req_valid;
  logic [10:0]  ctx_req_index;
  logic         ctx_req_write;
  logic [63:0]  ctx_req_data;
  logic         ctx_req_last;
  logic         ctx_rsp_valid;
  logic         ctx_rsp_ready;
  logic [10:0]  ctx_rsp_index;
  logic [63:0]  ctx_rsp_data;
  logic         ctx_rsp_last;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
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
  initial begin
    period_ns = 12.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // DESCRIPTOR MEMORY
  // Every context starts with a large transfer and the sequence number that the test gives its stream. A
  // write-back is kept, so a context fetched again comes back as it left.
  logic [127:0] contexts [2048];
  int           answered [2048];        // cycle of the last fetch's second response beat, 0 for none
  int           fetch_index [$];
  int           fetch_due [$];
  logic [63:0]  writeback_low;
  bit           writeback_half = 1'b0;
  bit           answering = 1'b0;
  int           answer_beat;

  function automatic logic [127:0] fresh_context(int index, logic [4:0] sequence_number);
    logic [127:0] word;
    word = '0;
    word[47:0] = {20'h0, 11'(index), 17'h0};
    word[79:48] = 32'h0010_0000;
    word[84:80] = sequence_number;
    word[95:85] = 11'(index);
    return word;
  endfunction

  initial begin
    for (int i = 0; i < 2048; i++) begin
      contexts[i] = fresh_context(i, 5'(i));
      answered[i] = 0;
    end
    ctx_rsp_valid = 1'b0;
    ctx_rsp_index = '0;
    ctx_rsp_data = '0;
    ctx_rsp_last = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_index.delete();
      fetch_due.delete();
      writeback_half = 1'b0;
      answering = 1'b0;
      ctx_rsp_valid <= 1'b0;
      ctx_rsp_last <= 1'b0;
    end
    else if (ctx_req_valid && !ctx_req_write) begin
      fetch_index.push_back(int'(ctx_req_index));
      fetch_due.push_back(cycle + MEMORY_LATENCY);
    end
    else if (ctx_req_valid && !writeback_half) begin
      writeback_low = ctx_req_data;
      writeback_half = 1'b1;
    end
    else if (ctx_req_valid) begin
      contexts[ctx_req_index] = {ctx_req_data, writeback_low};
      writeback_half = 1'b0;
    end

    if (answering && ctx_rsp_ready) begin
      if (answer_beat == 0) begin
        ctx_rsp_data <= contexts[fetch_index[0]][127:64];
        ctx_rsp_last <= 1'b1;
        answer_beat = 1;
      end
      else begin
        answered[fetch_index[0]] = cycle;
        void'(fetch_index.pop_front());
        void'(fetch_due.pop_front());
        ctx_rsp_valid <= 1'b0;
        ctx_rsp_last <= 1'b0;
        answering = 1'b0;
      end
    end
    if (!answering && fetch_due.size() > 0 && fetch_due[0] <= cycle + 1) begin
      ctx_rsp_valid <= 1'b1;
      ctx_rsp_index <= 11'(fetch_index[0]);
      ctx_rsp_data <= contexts[fetch_index[0]][63:0];
      ctx_rsp_last <= 1'b0;
      answering = 1'b1;
      answer_beat = 0;
    end
  end

  // CHUNKS ON S_AXIS
  // Each chunk's bytes are a hash of its number and position, so bytes of one chunk are never taken for
  // those of another.
  int chunk_count = 0;
  int chunk_stream [MAX_CHUNKS];
  int chunk_length [MAX_CHUNKS];
  int chunk_lane [MAX_CHUNKS];
  int chunk_taken [MAX_CHUNKS];         // cycle of its last beat on s_axis, 0 until then
  int chunks_taken = 0;
  int dma_queue [$];

  function automatic int add_chunk(int stream, int length, int lane);
    int id;
    id = chunk_count++;
    chunk_stream[id] = stream;
    chunk_length[id] = length;
    chunk_lane[id] = lane;
    chunk_taken[id] = 0;
    dma_queue.push_back(id);
    return id;
  endfunction

  function automatic logic [7:0] chunk_byte(int id, int index);
    return pattern_byte(32'(id + 1) * 32'd977, index);
  endfunction

  function automatic logic [31:0] chunk_crc(int id);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < chunk_length[id]; i++) crc = crc32_byte(crc, chunk_byte(id, i));
    return ~crc;
  endfunction

  // Inputs change 1 ns after the falling edge, where the registered ready for the next edge is settled
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tid = '0;
    s_axis_tlast = 1'b0;
    forever begin
      int id;
      int beats;
      @(negedge clk);
      if (dma_queue.size() == 0) continue;
      id = dma_queue.pop_front();
      beats = (chunk_lane[id] + chunk_length[id] + 15) / 16;
      for (int beat = 0; beat < beats; beat++) begin
        #1;
        for (int lane = 0; lane < 16; lane++) begin
          int index;
          index = beat * 16 + lane - chunk_lane[id];
          s_axis_tkeep[lane] = index >= 0 && index < chunk_length[id];
          s_axis_tdata[8*lane +: 8] = s_axis_tkeep[lane] ? chunk_byte(id, index) : 8'(lane * 17);
        end
        s_axis_tid = 10'(chunk_stream[id]);
        s_axis_tlast = beat == beats - 1;
        s_axis_tvalid = 1'b1;
        while (!s_axis_tready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
      end
      s_axis_tvalid = 1'b0;
    end
  end

  // The beats of a chunk are matched to the oldest chunk of their stream not yet taken
  int chunk_on_port = -1;
  int chunk_beat = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (chunk_beat == 0) begin
        for (int id = 0; id < chunk_count; id++) begin
          if (chunk_taken[id] == 0 && chunk_on_port < 0 && chunk_stream[id] == int'(s_axis_tid)) chunk_on_port = id;
        end
      end
      chunk_beat++;
      if (s_axis_tlast) begin
        if (chunk_on_port >= 0) chunk_taken[chunk_on_port] = cycle;
        chunks_taken++;
        chunk_on_port = -1;
        chunk_beat = 0;
      end
    end
  end

  // LINK RECEIVE
  int rx_cycle;                          // cycle of the last header transfer

  task automatic rx_header(input logic [95:0] header);
    link_rx_data = {32'h0, header};
    link_rx_keep = 16'hFFFF;
    link_rx_last = 1'b1;
    link_rx_header = 1'b1;
    link_rx_valid = 1'b1;
    #1;
    while (!link_rx_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    rx_cycle = cycle;
    link_rx_valid = 1'b0;
  endtask

  task automatic in_ack(input int stream, input logic [4:0] number, input logic retry, input logic [4:0] count);
    rx_header(tp_header(ADDRESS, 1'b1, IN_EP, SUB_ACK, retry, count, number, 16'(stream)));
  endtask

  // LINK TRANSMIT MONITOR
  // Every DPP that follows a DPH(S, seq M) must carry packet M of stream S: the chunk of S that went out first
  // under M, or for a new M the oldest chunk of S not yet sent.
  int          sequence_chunk [1024][32];   // chunk sent under each sequence number, -1 for none
  int          next_unsent [1024];          // chunks of the stream already sent once
  int          dph_count [1024][32];
  int          dph_cycle [1024][32];        // cycle of the last such DPH
  int          dpp_done_count [1024][32];   // DPPs ended after such a DPH
  bit          in_dpp = 1'b0;
  int          dpp_stream;
  logic [4:0]  dpp_sequence;
  int          dpp_length;
  int          dpp_chunk;
  int          dpp_beat;
  logic [7:0]  dpp_bytes [1100];
  int          tx_beats = 0;
  int          last_tx_cycle = 0;

  function automatic int chunk_of(int stream, int rank);
    int seen;
    seen = 0;
    for (int id = 0; id < chunk_count; id++) begin
      if (chunk_stream[id] == stream) begin
        if (seen == rank) return id;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic string describe_dph();
    return $sformatf("DPH(stream %0h, seq %0d, %0d bytes)", dpp_stream, dpp_sequence, dpp_length);
  endfunction

  // Names the fed chunk whose first bytes the DPP carries, for the message
  function automatic string whose_bytes(int total);
    for (int id = 0; id < chunk_count; id++) begin
      bit same;
      int count;
      count = total < chunk_length[id] ? total : chunk_length[id];
      same = count > 0;
      for (int i = 0; i < count; i++) if (dpp_bytes[i] != chunk_byte(id, i)) same = 0;
      if (same) return $sformatf("the bytes of chunk %0d (stream %0h, %0d bytes)", id, chunk_stream[id],
                                 chunk_length[id]);
    end
    return "bytes of no chunk fed on s_axis";
  endfunction

  // The bytes are compared as far as the DPP carries them, and the CRC-32 only when its length is right
  function automatic void check_dpp(int carried);
    int          count;
    logic [31:0] crc;
    logic [31:0] appended;
    if (dpp_chunk < 0) return;
    count = carried < dpp_length ? carried : dpp_length;
    for (int i = 0; i < count; i++) begin
      if (dpp_bytes[i] != chunk_byte(dpp_chunk, i)) begin
        fail($sformatf("DPP after %s differs from packet %0d of stream %0h at byte %0d (%h, expected %h): it carries %s",
                       describe_dph(), dpp_sequence, dpp_stream, i, dpp_bytes[i], chunk_byte(dpp_chunk, i),
                       whose_bytes(count)));
        return;
      end
    end
    if (carried != dpp_length) return;
    crc = chunk_crc(dpp_chunk);
    appended = {dpp_bytes[dpp_length + 3], dpp_bytes[dpp_length + 2], dpp_bytes[dpp_length + 1], dpp_bytes[dpp_length]};
    if (appended != crc) fail($sformatf("DPP after %s ends with CRC-32 %h, expected %h", describe_dph(), appended, crc));
  endfunction

  function automatic void tx_header_beat(logic [127:0] data);
    logic [31:0] dw0;
    logic [31:0] dw1;
    int          stream;
    dw0 = data[31:0];
    dw1 = data[63:32];
    stream = int'(data[73:64]);
    if (dw0[4:0] == TYPE_TP) return;
    if (dw0[4:0] != TYPE_DPH) begin
      fail($sformatf("header of type %h on link_tx", dw0[4:0]));
      return;
    end
    if (dw0[31:25] != ADDRESS || !dw1[7] || dw1[11:8] != IN_EP || data[79:74] != 6'h0)
      fail($sformatf("DPH with address %h, direction %b, endpoint %0d, stream %h", dw0[31:25], dw1[7], dw1[11:8],
                     data[79:64]));
    in_dpp = 1'b1;
    dpp_stream = stream;
    dpp_sequence = dw1[4:0];
    dpp_length = int'(dw1[31:16]);
    dpp_beat = 0;
    dph_count[stream][dpp_sequence]++;
    dph_cycle[stream][dpp_sequence] = cycle;
    dpp_chunk = sequence_chunk[stream][dpp_sequence];
    if (dpp_chunk < 0) begin
      dpp_chunk = chunk_of(stream, next_unsent[stream]);
      if (dpp_chunk < 0) fail($sformatf("%s with no chunk of the stream left to send", describe_dph()));
      else begin
        sequence_chunk[stream][dpp_sequence] = dpp_chunk;
        next_unsent[stream]++;
      end
    end
    if (dpp_chunk >= 0 && chunk_length[dpp_chunk] != dpp_length)
      fail($sformatf("%s for packet %0d, which has %0d bytes", describe_dph(), dpp_sequence, chunk_length[dpp_chunk]));
  endfunction

  function automatic void tx_payload_beat(logic [127:0] data, logic [15:0] keep, logic last);
    int beats;
    int carried;
    beats = (dpp_length + 4 + 15) / 16;
    for (int lane = 0; lane < 16; lane++) begin
      if (dpp_beat * 16 + lane < 1100) dpp_bytes[dpp_beat * 16 + lane] = data[8*lane +: 8];
    end
    dpp_beat++;
    if (!last && keep != 16'hFFFF) fail($sformatf("DPP after %s has enables %h on beat %0d", describe_dph(), keep, dpp_beat - 1));
    if (last) begin
      carried = (dpp_beat - 1) * 16 + $countones(keep) - 4;
      check_dpp(carried);
      if (dpp_beat != beats || keep != lanes(0, (dpp_length + 3) % 16))
        fail($sformatf("DPP after %s holds %0d payload bytes in %0d beats, with enables %h on the last",
                       describe_dph(), carried, dpp_beat, keep));
      dpp_done_count[dpp_stream][dpp_sequence]++;
      in_dpp = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (link_tx_valid && link_tx_ready) begin
      tx_beats++;
      last_tx_cycle = cycle;
      if (link_tx_header) begin
        if (in_dpp) begin
          fail($sformatf("header on link_tx inside the DPP after %s", describe_dph()));
          in_dpp = 1'b0;
        end
        tx_header_beat(link_tx_data);
      end
      else if (in_dpp) tx_payload_beat(link_tx_data, link_tx_keep, link_tx_last);
      else fail("payload beat on link_tx with no DPH before it");
    end
  end

  function automatic void clear_round();
    chunk_count = 0;
    chunks_taken = 0;
    chunk_on_port = -1;
    chunk_beat = 0;
    dma_queue.delete();
    in_dpp = 1'b0;
    for (int s = 0; s < 1024; s++) begin
      next_unsent[s] = 0;
      for (int q = 0; q < 32; q++) begin
        sequence_chunk[s][q] = -1;
        dph_count[s][q] = 0;
        dph_cycle[s][q] = 0;
        dpp_done_count[s][q] = 0;
      end
    end
  endfunction

  // AXI4-LITE MASTER
  // Signals change 1 ns after the falling edge of axil_clk, where the slave's outputs are settled.
  task automatic axil_step();
    @(negedge axil_clk);
    #1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    axil_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < 100) begin
      bit take_address;
      bit take_data;
      take_address = s_axil_awready;
      take_data = s_axil_wready;
      axil_step();
      if (take_address) s_axil_awvalid = 1'b0;
      if (take_data) s_axil_wvalid = 1'b0;
      waited++;
    end
    while (!s_axil_bvalid && waited < 100) begin
      axil_step();
      waited++;
    end
    if (waited >= 100) fail($sformatf("AXI4-Lite write of %h not answered", address));
    axil_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    while (!s_axil_arready && waited < 100) begin
      axil_step();
      waited++;
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && waited < 100) begin
      axil_step();
      waited++;
    end
    if (waited >= 100) fail($sformatf("AXI4-Lite read of %h not answered", address));
    data = s_axil_rdata;
    axil_step();
    s_axil_rready = 1'b0;
  endtask

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_up();
    logic [31:0] value;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(16);
    axil_write(8'h08, {16'h0, IN_EP, OUT_EP, 1'b0, ADDRESS});
    axil_write(8'h04, 32'h3);
    axil_read(8'h10, value);
    if (int'(value[19:16]) != SLOTS_PER_PIPE)
      fail($sformatf("STATUS gives %0d slots per pipe, the bench built %0d", value[19:16], SLOTS_PER_PIPE));
    axil_write(8'h0C, 32'h1);
    axil_read(8'h10, value);
    if (!value[0]) fail("RUNNING not set after START");
    @(negedge clk);
  endtask

  // A request for a stream that is not cached starts its fetch, and the stream is cached once the answer is
  // stored. The interface gives a later request the fill 3 cycles after the second response beat.
  task automatic cache_stream(input int stream, input logic [4:0] sequence_number);
    int start;
    contexts[1024 + stream] = fresh_context(1024 + stream, sequence_number);
    answered[1024 + stream] = 0;
    in_ack(stream, sequence_number, 1'b0, 5'd0);
    start = cycle;
    while (answered[1024 + stream] == 0 && cycle - start < STEP_LIMIT) @(negedge clk);
    if (answered[1024 + stream] == 0) fail($sformatf("IN stream %0h never fetched after a request", stream));
    wait_cycles(8);
  endtask

  task automatic wait_sent(input int stream, input logic [4:0] sequence_number, input int count, input string what);
    int start;
    start = cycle;
    while (dpp_done_count[stream][sequence_number] < count && cycle - start < STEP_LIMIT) @(negedge clk);
    if (dpp_done_count[stream][sequence_number] < count)
      fail($sformatf("%s: DPH(stream %0h, seq %0d) not sent within %0d cycles", what, stream, sequence_number,
                     STEP_LIMIT));
  endtask

  task automatic wait_chunks(input int count, input string what);
    int start;
    start = cycle;
    while (chunks_taken < count && cycle - start < STEP_LIMIT) @(negedge clk);
    if (chunks_taken < count) fail($sformatf("%s: %0d chunks taken on s_axis, expected %0d", what, chunks_taken, count));
  endtask

  task automatic wait_quiet(input int quiet);
    int start;
    start = cycle;
    while (cycle - last_tx_cycle < quiet && cycle - start < STEP_LIMIT) @(negedge clk);
  endtask

  // THE RESEND CASE
  // Stream S's packet M is outstanding and every buffer entry is taken, with a chunk waiting on s_axis. The
  // host asks for M again twice, with two 1,024-byte packets of other streams between the two requests, and
  // acknowledges M a given number of cycles after the first resend has left. The second resend must carry M's
  // payload or not be sent at all.
  task automatic run_resend(input int waiting_stream, input int waiting_length, input int waiting_lane,
                            input int ack_delay);
    int waiting;
    int resends;
    int acknowledged;

    // buffer full, one chunk waiting
    void'(add_chunk(STREAM_S, 200, 0));
    void'(add_chunk(STREAM_A, 1024, 0));
    void'(add_chunk(STREAM_B, 1024, 0));
    for (int i = 0; i < ENTRIES - 3; i++) void'(add_chunk(FILLER_FIRST + i, 64 + 16 * i, i));
    wait_chunks(ENTRIES, "buffer fill");
    waiting = add_chunk(waiting_stream, waiting_length, waiting_lane);

    // streams cached, then M sent
    cache_stream(STREAM_S, SEQUENCE_S);
    cache_stream(STREAM_A, SEQUENCE_A);
    cache_stream(STREAM_B, SEQUENCE_B);
    in_ack(STREAM_S, SEQUENCE_S, 1'b0, 5'd1);
    wait_sent(STREAM_S, SEQUENCE_S, 1, "first send of packet M");

    // two resend requests with two long packets between them
    in_ack(STREAM_S, SEQUENCE_S, 1'b1, 5'd1);
    in_ack(STREAM_A, SEQUENCE_A, 1'b0, 5'd1);
    in_ack(STREAM_B, SEQUENCE_B, 1'b0, 5'd1);
    in_ack(STREAM_S, SEQUENCE_S, 1'b1, 5'd1);

    // M acknowledged after the first resend
    wait_sent(STREAM_S, SEQUENCE_S, 2, "first resend of packet M");
    wait_cycles(ack_delay);
    if (chunk_taken[waiting] != 0) fail("s_axis took a chunk while all 8 entries were held");
    in_ack(STREAM_S, SEQUENCE_S + 5'd1, 1'b0, 5'd1);
    acknowledged = rx_cycle;
    wait_sent(STREAM_A, SEQUENCE_A, 1, "packet of stream A");
    wait_sent(STREAM_B, SEQUENCE_B, 1, "packet of stream B");
    wait_quiet(200);
    resends = dph_count[STREAM_S][SEQUENCE_S] - 1;

    // A and B acknowledged, then the waiting chunk is sent under its own header
    in_ack(STREAM_A, SEQUENCE_A + 5'd1, 1'b0, 5'd0);
    in_ack(STREAM_B, SEQUENCE_B + 5'd1, 1'b0, 5'd0);
    wait_chunks(ENTRIES + 1, "waiting chunk after three acknowledgments");
    wait_cycles(20);
    if (waiting_stream == STREAM_S) begin
      in_ack(STREAM_S, SEQUENCE_S + 5'd1, 1'b0, 5'd1);
      wait_sent(STREAM_S, SEQUENCE_S + 5'd1, 1, "next packet of stream S");
    end
    else begin
      cache_stream(STREAM_T, SEQUENCE_T);
      in_ack(STREAM_T, SEQUENCE_T, 1'b0, 5'd1);
      wait_sent(STREAM_T, SEQUENCE_T, 1, "packet of stream T");
    end
    wait_quiet(50);

    if (resends == 2)
      $display("in resend: M acknowledged at cycle %0d, chunk of stream %0h (%0d bytes) taken at cycle %0d, second resend at cycle %0d",
               acknowledged, waiting_stream, waiting_length, chunk_taken[waiting], dph_cycle[STREAM_S][SEQUENCE_S]);
    else
      $display("in resend: M acknowledged at cycle %0d, chunk of stream %0h (%0d bytes) taken at cycle %0d, %0d resends",
               acknowledged, waiting_stream, waiting_length, chunk_taken[waiting], resends);
    if (resends < 1 || resends > 2) fail($sformatf("%0d resends of packet M for two requests", resends));
    if (in_dpp) fail($sformatf("DPP after %s not finished", describe_dph()));
  endtask

  // The acknowledgment of M moves across the second resend's wait in the queue, its buffer read and its DPP,
  // one round a step, each from a reset.
  task automatic run_sweep();
    int failed_rounds;
    int errors_before;
    failed_rounds = 0;
    for (int delay = 0; delay <= SWEEP_LAST; delay += SWEEP_STEP) begin
      errors_before = errors;
      if (delay > 0) begin
        clear_round();
        start_up();
      end
      run_resend(STREAM_T, 200, 0, delay);
      if (errors > errors_before) begin
        failed_rounds++;
        $display("in resend: round with the acknowledgment %0d cycles after the first resend failed", delay);
      end
    end
    $display("in resend: %0d of %0d rounds failed", failed_rounds, SWEEP_LAST / SWEEP_STEP + 1);
  endtask

  // WATCHDOG
  initial begin
    int limit;
    limit = 60000;
    void'($value$plusargs("limit=%d", limit));
    #1;
    while (cycle < limit) @(posedge clk);
    $display("ERROR: watchdog after %0d cycles", limit);
    $display("BENCH FAIL");
    $error("in resend bench did not finish");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "same_length";
    clear_round();
    link_rx_valid = 1'b0;
    link_rx_data = '0;
    link_rx_keep = '0;
    link_rx_last = 1'b0;
    link_rx_header = 1'b0;
    link_tx_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;

    start_up();
    $display("in resend: test %s, %0d slots per pipe", test, SLOTS_PER_PIPE);
    case (test)
      "same_length": run_resend(STREAM_T, 200, 0, 0);
      "shorter_chunk": run_resend(STREAM_T, 40, 5, 0);
      "own_next": run_resend(STREAM_S, 640, 0, 0);
      "ack_sweep": run_sweep();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("in resend: %0d beats on link_tx, %0d chunks taken, ended at cycle %0d", tx_beats, chunks_taken, cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("in resend bench failed");
    end
    $finish;
  end

endmodule
