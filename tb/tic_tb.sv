`timescale 1ns/1ps

module tic_tb;

  localparam int CASES = 12;
  localparam int STREAM_WORDS = 131072;
  localparam int EXPECT_WORDS = 32768;
  localparam int PACKETS = 4096;
  localparam int SEND_WORDS = 262144;
  localparam int BLOCKS = 1024;

  localparam int WORKLOAD = 0;
  localparam int PASSES = 1;
  localparam int SINGLE_CS1 = 2;
  localparam int SINGLE_CS2 = 3;
  localparam int SINGLE_CS3 = 4;
  localparam int NOCONFIG = 5;
  localparam int MALFORMED = 6;
  localparam int CLEAN_SATURATE = 7;
  localparam int APRIORI_SATURATE = 8;
  localparam int STRONG_INTERFERER = 9;
  localparam int IMPULSES = 10;
  localparam int TAIL_IMPULSES = 11;

  localparam int TYPE_BLOCK = 1;
  localparam int TYPE_TRAINING = 2;
  localparam int TYPE_PASSES = 3;
  localparam int TYPE_TABLE = 4;

  localparam int QUEUED = 0;
  localparam int SENT = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  localparam int ENGINE_BIT = 18;
  localparam int ERROR_BIT = 21;
  localparam int LOADED_BIT = 22;
  localparam int BLOCK_WORDS = 1249;
  localparam int TAG_STEP = 40503;
  localparam int PACED_TOLERANCE = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int DISPATCH_MARGIN = 256;
  localparam int LANDING_WORDS = 1000;
  localparam int SLOT_STALL = 20000;

  // ports
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
`ifdef DUT_DUAL
  localparam int DUT_ENGINES = 2;
  localparam int SCAN_CHAINS = 18;
`else
  localparam int DUT_ENGINES = 1;
  localparam int SCAN_CHAINS = 16;
`endif
  wire [SCAN_CHAINS-1:0] scan_out;

`ifdef DUT_DUAL
  clinker_tic_dual dut (
`else
  clinker_tic dut (
`endif
    .clk(clk),
    .fe_clk(fe_clk),
    .rst_n(rst_n),
    .fe_rst_n(fe_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int max_cycles = 600000;
  int sweep_rounds = 16;
  int engines = 1;
  real clk_period = 7.8125;
  real fe_period = 9.615;
  real clk_start = 0.0;
  real fe_start = 0.0;
  int unsigned scenario_random = 32'h1234_5678;
  int unsigned sink_random = 32'h8765_4321;
  int tag_base = 0;

  // results
  int error_count = 0;
  string first_error = "";
  bit checks_live = 1'b0;
  bit released_once = 1'b0;
  bit finishing = 1'b0;
  bit verbose = 1'b0;

  // case data
  logic [32:0] stream_word [STREAM_WORDS];
  logic [31:0] expect_word [EXPECT_WORDS];
  int stream_used = 0;
  int expect_used = 0;
  int packet_first [PACKETS];
  int packet_length [PACKETS];
  int packet_expect [PACKETS];
  int packet_case [PACKETS];
  int packet_count = 0;
  bit case_ready [CASES];
  int case_packet_first [CASES];
  int case_packet_count [CASES];
  int case_block_count [CASES];
  bit case_configured [CASES];

  // send list
  logic [32:0] send_word [SEND_WORDS];
  int send_block [SEND_WORDS];
  int send_gap [SEND_WORDS];
  int send_count = 0;
  int send_next = 0;
  int gap_left = 0;
  int gap_index = -1;
  int gap_random = 0;
  bit source_in_packet = 1'b0;
  int config_cuts = 0;
  int words_in = 0;

  // blocks
  int block_count = 0;
  int open_blocks = 0;
  int block_case [BLOCKS];
  int block_expect [BLOCKS];
  int block_state [BLOCKS];
  int block_taken [BLOCKS];
  bit block_full [BLOCKS];
  bit block_cut [BLOCKS];
  bit block_engine0 [BLOCKS];
  logic [31:0] block_force_mask [BLOCKS];
  logic [31:0] block_force_value [BLOCKS];
  int block_header_cycle [BLOCKS];
  int block_first_cycle [BLOCKS];
  int block_cycles [BLOCKS];
  int block_engine [BLOCKS];
  int block_epoch [BLOCKS];
  int block_stall_mark [BLOCKS];
  int block_first_stalls [BLOCKS];
  realtime block_header_time [BLOCKS];
  realtime block_last_time [BLOCKS];
  int blocks_done = 0;
  int blocks_lost = 0;

  // receiver
  int clk_cycles = 0;
  int clk_edges_in_reset = 0;
  int last_progress = 0;
  bit output_active = 1'b0;
  int output_block = -1;
  int output_count = 0;
  int output_length = 0;
  logic [31:0] output_header = '0;
  int output_mismatches = 0;
  int words_out = 0;
  int engine_last_block [2];
  int engine_first_cycle [2];
  bit hold_pending = 1'b0;
  logic [32:0] hold_word = '0;
  int output_gap = 0;
  bit core_fell = 1'b0;
  realtime core_fall_time = 0.0;
  int core_releases = 0;
  int dispatch_checked [3] = '{0, 0, 0};
  int ready_percent = 100;
  int stall_left = 0;
  int sink_blocked_cycles = 0;

  // front-end monitor
  int fe_edges_fe_reset = 0;
  int fe_edges_core_reset = 0;
  int source_blocked_run = 0;
  int source_blocked_cycles = 0;
  int landing_fills = 0;
  int landing_fill_words = 0;

  // reporting
  task automatic fail(input string message);
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count >= ERROR_LIMIT && !finishing)
      finish_bench();
  endtask

  task automatic finish_bench();
    finishing = 1'b1;
    $display("%0.1f ns %s: %0d blocks, %0d done, %0d lost, %0d words in, %0d words out, %0d clk cycles",
             $realtime, test_name, block_count, blocks_done, blocks_lost, words_in, words_out, clk_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", error_count, first_error);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // random numbers
  function automatic int unsigned next_scenario_random();
    scenario_random ^= scenario_random << 13;
    scenario_random ^= scenario_random >> 17;
    scenario_random ^= scenario_random << 5;
    return scenario_random;
  endfunction

  function automatic int unsigned next_sink_random();
    sink_random ^= sink_random << 13;
    sink_random ^= sink_random >> 17;
    sink_random ^= sink_random << 5;
    return sink_random;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_scenario_random() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(next_scenario_random() % 1000000) / 1000000.0;
  endfunction

  // case files
  function automatic string case_name(input int c);
    case (c)
      WORKLOAD: return "workload";
      PASSES: return "passes";
      SINGLE_CS1: return "single_cs1";
      SINGLE_CS2: return "single_cs2";
      SINGLE_CS3: return "single_cs3";
      NOCONFIG: return "noconfig";
      MALFORMED: return "malformed";
      CLEAN_SATURATE: return "clean_saturate";
      APRIORI_SATURATE: return "apriori_saturate";
      STRONG_INTERFERER: return "strong_interferer";
      IMPULSES: return "impulses";
      default: return "tail_impulses";
    endcase
  endfunction

  function automatic bit data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character == "/")
        return 1'b0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic read_hex(input string path, input bit stream, output int words);
    int fd;
    int status;
    string line;
    logic [35:0] value;
    words = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      if (status > 0 && data_line(line)) begin
        value = '0;
        status = $sscanf(line, "%h", value);
        if (status != 1 || (stream && value[35:33] != 0) || (!stream && value[35:32] != 0)) begin
          fail($sformatf("%s: bad line '%s'", path, line));
        end else if (stream) begin
          if (stream_used >= STREAM_WORDS) begin
            fail("stream store full");
            finish_bench();
          end
          stream_word[stream_used] = value[32:0];
          stream_used++;
          words++;
        end else begin
          if (expect_used >= EXPECT_WORDS) begin
            fail("expect store full");
            finish_bench();
          end
          expect_word[expect_used] = value[31:0];
          expect_used++;
          words++;
        end
      end
    end
    $fclose(fd);
  endtask

  function automatic int packet_type(input int p);
    return int'(stream_word[packet_first[p]][31:28]);
  endfunction

  function automatic int packet_words(input logic [31:0] header);
    return 1 + (int'(header[31:23]) + 3) / 4;
  endfunction

  task automatic load_case(input int c);
    int stream_base;
    int stream_length;
    int expect_base;
    int expect_length;
    int blocks;
    int position;
    int expect_packets;
    int expect_start [$];
    bit seen_training;
    bit seen_passes;
    bit seen_table;
    bit seen_block;
    string name;
    if (case_ready[c])
      return;
    name = case_name(c);
    stream_base = stream_used;
    expect_base = expect_used;
    read_hex({"tests/cases/", name, ".stream.hex"}, 1'b1, stream_length);
    read_hex({"tests/cases/", name, ".expect.hex"}, 1'b0, expect_length);

    // expected packets
    position = expect_base;
    while (position < expect_base + expect_length) begin
      if (!(expect_word[position][31:23] inside {9'd224, 9'd290, 9'd334}))
        fail($sformatf("%s.expect.hex word %0d: header %08h has no valid LLR count", name, position - expect_base, expect_word[position]));
      expect_start.push_back(position);
      position += packet_words(expect_word[position]);
    end
    if (position != expect_base + expect_length)
      fail($sformatf("%s.expect.hex ends inside a packet", name));
    expect_packets = expect_start.size();

    // input packets
    case_packet_first[c] = packet_count;
    blocks = 0;
    seen_training = 1'b0;
    seen_passes = 1'b0;
    seen_table = 1'b0;
    seen_block = 1'b0;
    position = stream_base;
    while (position < stream_base + stream_length) begin
      int start;
      start = position;
      while (position < stream_base + stream_length && !stream_word[position][32])
        position++;
      if (position == stream_base + stream_length) begin
        fail($sformatf("%s.stream.hex ends inside a packet", name));
        break;
      end
      position++;
      if (packet_count >= PACKETS) begin
        fail("packet table full");
        finish_bench();
      end
      packet_first[packet_count] = start;
      packet_length[packet_count] = position - start;
      packet_case[packet_count] = c;
      packet_expect[packet_count] = -1;
      case (packet_type(packet_count))
        TYPE_BLOCK: begin
          if (blocks < expect_packets) begin
            logic [31:0] header;
            logic [31:0] expected;
            header = stream_word[start][31:0];
            expected = expect_word[expect_start[blocks]];
            packet_expect[packet_count] = expect_start[blocks];
            if (expected[15:0] != header[15:0])
              fail($sformatf("%s: block %0d has tag %04h, expected packet has %04h", name, blocks, header[15:0], expected[15:0]));
            if (expected[17:16] != header[17:16] && header[17:16] != 0)
              fail($sformatf("%s: block %0d coding scheme %0d, expected packet has %0d", name, blocks, header[17:16], expected[17:16]));
          end
          blocks++;
          seen_block = 1'b1;
        end
        TYPE_TRAINING: if (!seen_block && packet_length[packet_count] == 9) seen_training = 1'b1;
        TYPE_PASSES: if (!seen_block && packet_length[packet_count] == 2 && stream_word[start + 1][1:0] != 0) seen_passes = 1'b1;
        TYPE_TABLE: if (!seen_block && packet_length[packet_count] == 17) seen_table = 1'b1;
        default: ;
      endcase
      packet_count++;
    end
    if (blocks != expect_packets)
      fail($sformatf("%s: %0d block packets but %0d expected packets", name, blocks, expect_packets));
    case_packet_count[c] = packet_count - case_packet_first[c];
    case_block_count[c] = blocks;
    case_configured[c] = seen_training && seen_passes && seen_table;
    case_ready[c] = 1'b1;
    $display("case %s: %0d input words, %0d packets, %0d blocks, %0d expected words", name, stream_length,
             case_packet_count[c], blocks, expect_length);
    if (!case_configured[c])
      $display("case %s does not set the whole configuration before its first block", name);
  endtask

  function automatic int case_block_packet(input int c, input int k);
    int found;
    found = 0;
    for (int p = case_packet_first[c]; p < case_packet_first[c] + case_packet_count[c]; p++) begin
      if (packet_type(p) == TYPE_BLOCK) begin
        if (found == k)
          return p;
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int case_config_packet(input int c, input int kind);
    for (int p = case_packet_first[c]; p < case_packet_first[c] + case_packet_count[c]; p++) begin
      if (packet_type(p) == TYPE_BLOCK)
        return -1;
      if (packet_type(p) == kind)
        return p;
    end
    return -1;
  endfunction

  function automatic int pass_count_packet(input int c, input int value);
    for (int p = case_packet_first[c]; p < case_packet_first[c] + case_packet_count[c]; p++)
      if (packet_type(p) == TYPE_PASSES && packet_length[p] == 2 && int'(stream_word[packet_first[p] + 1][1:0]) == value)
        return p;
    return -1;
  endfunction

  // tags
  function automatic logic [15:0] tag_of(input int b);
    return 16'(tag_base + b * TAG_STEP);
  endfunction

  function automatic int block_of(input logic [15:0] tag);
    int unsigned inverse;
    int unsigned b;
    inverse = TAG_STEP;
    repeat (5) inverse = inverse * (2 - TAG_STEP * inverse);
    b = ((int'(tag) - tag_base) * inverse) & 32'hffff;
    if (b < block_count)
      return int'(b);
    return -1;
  endfunction

  // appending packets
  function automatic int send_packet(input int p, input int gap_every, input int gap_length);
    int b;
    b = -1;
    if (packet_expect[p] >= 0) begin
      if (block_count >= BLOCKS)
        $fatal(1, "block table full");
      b = block_count;
      block_count++;
      block_case[b] = packet_case[p];
      block_expect[b] = packet_expect[p];
      block_state[b] = QUEUED;
      block_taken[b] = 0;
      block_full[b] = 1'b1;
      block_cut[b] = 1'b0;
      block_engine0[b] = 1'b0;
      block_force_mask[b] = '0;
      block_force_value[b] = '0;
      block_header_cycle[b] = 0;
      block_first_cycle[b] = 0;
      block_cycles[b] = -1;
      block_engine[b] = -1;
      block_epoch[b] = 0;
      block_stall_mark[b] = 0;
      block_first_stalls[b] = 0;
      block_header_time[b] = 0.0;
      block_last_time[b] = 0.0;
    end
    for (int i = 0; i < packet_length[p]; i++) begin
      logic [32:0] word;
      word = stream_word[packet_first[p] + i];
      if (i == 0 && b >= 0)
        word[15:0] = tag_of(b);
      send_word[send_count] = word;
      send_block[send_count] = b;
      send_gap[send_count] = (i > 0 && gap_every > 0 && i % gap_every == 0) ? gap_length : 0;
      if (i > 0 && gap_random > 0)
        send_gap[send_count] = random_range(0, gap_random);
      send_count++;
    end
    return b;
  endfunction

  task automatic send_packets(input int c, input int first, input int last);
    int b;
    for (int p = first; p <= last; p++)
      b = send_packet(p, 0, 0);
  endtask

  task automatic send_case(input int c);
    load_case(c);
    send_packets(c, case_packet_first[c], case_packet_first[c] + case_packet_count[c] - 1);
  endtask

  // block cut short by tlast
  function automatic int send_short(input int p, input int payload_words);
    int b;
    b = send_packet(p, 0, 0);
    send_count -= packet_length[p] - 1 - payload_words;
    send_word[send_count - 1][32] = 1'b1;
    block_full[b] = 1'b0;
    block_force_mask[b] |= 32'(1) << ERROR_BIT;
    block_force_value[b] |= 32'(1) << ERROR_BIT;
    return b;
  endfunction

  // clocks
  task automatic drive_clk();
    longint edges;
    edges = 0;
    forever begin
      #(clk_start + edges * clk_period / 2.0 - $realtime);
      clk = ~clk;
      edges++;
    end
  endtask

  task automatic drive_fe_clk();
    longint edges;
    edges = 0;
    forever begin
      #(fe_start + edges * fe_period / 2.0 - $realtime);
      fe_clk = ~fe_clk;
      edges++;
    end
  endtask

  function automatic real phase_of(input real t, input real start, input real period);
    return t - start - $floor((t - start) / period) * period;
  endfunction

  // earliest release time after t whose phase to fe_clk and clk falls in the given bins
  function automatic real release_time(input real t, input int fe_bin, input int clk_bin, input int slots);
    real candidate;
    longint first;
    first = longint'($floor((t - fe_start) / fe_period));
    candidate = t;
    for (int i = 0; i < 20000; i++) begin
      candidate = fe_start + (real'(first + longint'(i)) + (real'(fe_bin) + 0.5) / real'(slots)) * fe_period;
      if (candidate > t && int'($floor(phase_of(candidate, clk_start, clk_period) / clk_period * slots)) == clk_bin)
        return candidate;
    end
    return candidate;
  endfunction

  // input source
  task automatic source_abandon();
    int b;
    if (!source_in_packet)
      return;
    b = send_block[send_next];
    if (b >= 0 && block_state[b] == SENT) begin
      block_cut[b] = 1'b1;
      block_full[b] = 1'b0;
      block_force_mask[b] |= 32'(1) << ERROR_BIT;
      block_force_value[b] |= 32'(1) << ERROR_BIT;
    end else if (b < 0) begin
      config_cuts++;
    end
    while (send_next < send_count && !send_word[send_next][32])
      send_next++;
    send_next++;
    source_in_packet = 1'b0;
  endtask

  task automatic word_taken(input int i);
    int b;
    b = send_block[i];
    words_in++;
    last_progress = clk_cycles;
    if (b >= 0) begin
      if (block_taken[b] == 0) begin
        block_state[b] = SENT;
        block_header_cycle[b] = clk_cycles;
        block_header_time[b] = $realtime;
        block_engine0[b] = open_blocks == 0;
        block_stall_mark[b] = sink_blocked_cycles;
        block_epoch[b] = core_releases;
        open_blocks++;
        if (verbose)
          $display("%0.1f ns block %0d (%s block %0d, tag %04h) header taken", $realtime, b, case_name(block_case[b]),
                   block_index(b), tag_of(b));
      end
      block_taken[b]++;
      if (send_word[i][32])
        block_last_time[b] = $realtime;
    end
    source_in_packet = !send_word[i][32];
  endtask

  always @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      source_abandon();
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        word_taken(send_next);
        send_next++;
      end
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (send_next < send_count && gap_index != send_next) begin
          gap_index = send_next;
          gap_left = send_gap[send_next];
        end
        if (send_next < send_count && gap_left == 0) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= send_word[send_next][31:0];
          s_axis_tlast <= send_word[send_next][32];
        end else begin
          s_axis_tvalid <= 1'b0;
          if (gap_left > 0)
            gap_left--;
        end
      end
    end
  end

  // front-end checks
  always @(posedge fe_clk) begin
    fe_edges_fe_reset = fe_rst_n ? 0 : fe_edges_fe_reset + 1;
    fe_edges_core_reset = rst_n ? 0 : fe_edges_core_reset + 1;
    if (checks_live && s_axis_tready !== 1'b0) begin
      if (fe_edges_fe_reset >= 4)
        fail($sformatf("s_axis_tready is %b at fe_clk edge %0d of a front-end reset", s_axis_tready, fe_edges_fe_reset));
      else if (fe_edges_core_reset >= 4)
        fail($sformatf("s_axis_tready is %b at fe_clk edge %0d of a core reset", s_axis_tready, fe_edges_core_reset));
    end
    if (released_once && fe_rst_n && $isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");
    if (s_axis_tvalid && !s_axis_tready && fe_rst_n) begin
      source_blocked_run++;
      source_blocked_cycles++;
    end else begin
      source_blocked_run = 0;
    end

    // landing buffer full behind a block in every engine
    if (source_blocked_run == 64 && rst_n && open_blocks > engines && send_block[send_next] >= 0 &&
        block_taken[send_block[send_next]] > 0) begin
      landing_fills++;
      if (landing_fills == 1 || block_taken[send_block[send_next]] < landing_fill_words)
        landing_fill_words = block_taken[send_block[send_next]];
    end
  end

  // output checks
  function automatic logic [31:0] expected_header(input int b);
    logic [31:0] header;
    header = expect_word[block_expect[b]];
    header = (header & ~block_force_mask[b]) | block_force_value[b];
    header[15:0] = tag_of(b);
    return header;
  endfunction

  function automatic string header_text(input logic [31:0] header);
    return $sformatf("tag %04h cs %0d engine %0d passes %0d error %0d loaded %0d llrs %0d", header[15:0], header[17:16],
                     header[18], header[20:19], header[21], header[22], header[31:23]);
  endfunction

  function automatic string state_text(input int state);
    case (state)
      QUEUED: return "not sent";
      SENT: return "open";
      DONE: return "already out";
      default: return "lost by a reset";
    endcase
  endfunction

  task automatic start_packet(input logic [31:0] header);
    int b;
    int engine;
    int start;
    logic [31:0] expected;
    output_active = 1'b1;
    output_count = 0;
    output_header = header;
    output_mismatches = 0;
    b = block_of(header[15:0]);
    output_block = -1;
    output_length = packet_words(header);
    if (b < 0) begin
      fail($sformatf("output packet with unknown tag: %s", header_text(header)));
      return;
    end
    if (block_state[b] != SENT) begin
      fail($sformatf("output packet for block %0d, which is %s: %s", b, state_text(block_state[b]), header_text(header)));
      return;
    end
    output_block = b;
    expected = expected_header(b);
    output_length = packet_words(expected);
    if (((header ^ expected) & ~(32'(1) << ENGINE_BIT)) != 0)
      fail($sformatf("block %0d (%s block %0d) header %08h: %s, expected %s", b, case_name(block_case[b]),
                     block_index(b), header, header_text(header), header_text(expected)));
    engine = int'(header[ENGINE_BIT]);
    block_engine[b] = engine;
    if (engine >= engines)
      fail($sformatf("block %0d ran on engine %0d of %0d", b, engine, engines));
    if (block_engine0[b] && engine != 0)
      fail($sformatf("block %0d arrived with every engine idle but ran on engine %0d", b, engine));
    if (engine_last_block[engine] > b)
      fail($sformatf("engine %0d sent block %0d after block %0d", engine, b, engine_last_block[engine]));
    engine_last_block[engine] = b;
    start = block_header_cycle[b] > engine_first_cycle[engine] ? block_header_cycle[b] : engine_first_cycle[engine];
    block_first_cycle[b] = clk_cycles;
    block_first_stalls[b] = sink_blocked_cycles;
    block_cycles[b] = clk_cycles - start;
    engine_first_cycle[engine] = clk_cycles;
  endtask

  // An engine whose last packet had started before the header was taken is idle when the header is read. One
  // whose packet started more than DISPATCH_MARGIN cycles later, with no output stall, is still busy then,
  // because the transmitter holds a finished packet back by at most one other packet.
  task automatic check_dispatch();
    int last [2];
    bit idle [2];
    bit settled;
    int expected;
    int rule;
    for (int b = 0; b < block_count; b++) begin
      if (block_state[b] != DONE)
        continue;
      settled = 1'b1;
      last[0] = -1;
      last[1] = -1;
      for (int a = 0; a < b; a++) begin
        if (block_epoch[a] != block_epoch[b])
          continue;
        if (block_state[a] != DONE)
          settled = 1'b0;
        else
          last[block_engine[a]] = a;
      end
      if (!settled)
        continue;
      for (int e = 0; e < 2; e++)
        idle[e] = last[e] < 0 || block_first_cycle[last[e]] <= block_header_cycle[b];
      expected = -1;
      rule = 0;
      if (idle[0]) begin
        expected = 0;
        rule = 0;
      end else if (idle[1]) begin
        if (busy_after(last[0], b, block_header_cycle[b])) begin
          expected = 1;
          rule = 1;
        end
      end else begin
        int first;
        int second;
        first = block_first_cycle[last[0]] <= block_first_cycle[last[1]] ? 0 : 1;
        second = 1 - first;
        if (busy_after(last[second], b, block_first_cycle[last[first]])) begin
          expected = first;
          rule = 2;
        end
      end
      if (expected < 0)
        continue;
      dispatch_checked[rule]++;
      if (block_engine[b] != expected)
        fail($sformatf("block %0d ran on engine %0d, expected %0d: header in cycle %0d, engine 0 last had block %0d (first word in cycle %0d), engine 1 block %0d (%0d)",
                       b, block_engine[b], expected, block_header_cycle[b], last[0], last[0] < 0 ? -1 : block_first_cycle[last[0]],
                       last[1], last[1] < 0 ? -1 : block_first_cycle[last[1]]));
    end
    $display("dispatch: %0d blocks to engine 0 with it idle, %0d to engine 1 with engine 0 busy, %0d to the engine that finished first",
             dispatch_checked[0], dispatch_checked[1], dispatch_checked[2]);
  endtask

  // busy past mark, with no output stall since the header of b
  function automatic bit busy_after(input int a, input int b, input int mark);
    return block_first_stalls[a] == block_stall_mark[b] && block_first_cycle[a] - mark > DISPATCH_MARGIN &&
           block_first_cycle[a] - block_header_cycle[b] > DISPATCH_MARGIN;
  endfunction

  function automatic int block_index(input int b);
    int index;
    index = 0;
    for (int p = case_packet_first[block_case[b]]; p < case_packet_first[block_case[b]] + case_packet_count[block_case[b]]; p++) begin
      if (packet_expect[p] == block_expect[b])
        return index;
      if (packet_expect[p] >= 0)
        index++;
    end
    return -1;
  endfunction

  task automatic check_payload(input int index, input logic [31:0] data);
    int b;
    int llrs;
    b = output_block;
    if (index >= output_length)
      return;
    if (block_full[b]) begin
      logic [31:0] expected;
      expected = expect_word[block_expect[b] + index];
      if (data !== expected) begin
        if (output_mismatches < 4)
          fail($sformatf("block %0d (%s block %0d, tag %04h) word %0d is %08h, expected %08h", b, case_name(block_case[b]),
                         block_index(b), tag_of(b), index, data, expected));
        output_mismatches++;
      end
    end else begin
      llrs = int'(expected_header(b) >> 23);
      for (int k = 0; k < 4; k++) begin
        logic [7:0] llr;
        llr = data[8*k +: 8];
        if (4 * (index - 1) + k < llrs ? llr === 8'h80 || $isunknown(llr) : llr !== 8'h00) begin
          if (output_mismatches < 4)
            fail($sformatf("block %0d (tag %04h) word %0d is %08h: byte %0d out of range", b, tag_of(b), index, data, k));
          output_mismatches++;
        end
      end
    end
  endtask

  task automatic receive_word(input logic [31:0] data, input logic last);
    words_out++;
    last_progress = clk_cycles;
    if (!output_active)
      start_packet(data);
    else if (output_block >= 0)
      check_payload(output_count, data);
    output_count++;
    if (last) begin
      if (output_count != output_length)
        fail($sformatf("output packet %s ended after %0d words, expected %0d", header_text(output_header), output_count, output_length));
      if (output_mismatches > 4)
        fail($sformatf("block %0d: %0d words wrong in all", output_block, output_mismatches));
      if (verbose)
        $display("%0.1f ns packet out: %s, %0d words", $realtime, header_text(output_header), output_count);
      if (output_block >= 0) begin
        block_state[output_block] = DONE;
        open_blocks--;
        blocks_done++;
      end
      output_active = 1'b0;
    end else if (output_count == output_length) begin
      fail($sformatf("output packet %s has no tlast on word %0d", header_text(output_header), output_count - 1));
    end
  endtask

  always @(posedge clk) begin
    clk_cycles++;
    clk_edges_in_reset = rst_n ? 0 : clk_edges_in_reset + 1;
    if (checks_live) begin
      // from a random start a flop whose reset input was already low sees no edge and clears on the first clk
      // edge, so that edge is not judged during the power-up reset
      if (!rst_n && m_axis_tvalid !== 1'b0 && $realtime > core_fall_time && (released_once || clk_edges_in_reset > 1))
        fail($sformatf("m_axis_tvalid is %b during a core reset", m_axis_tvalid));
      if (hold_pending && !core_fell && rst_n && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== hold_word))
        fail($sformatf("m_axis changed while stalled: valid %b word %09h, held word %09h", m_axis_tvalid,
                       {m_axis_tlast, m_axis_tdata}, hold_word));
      output_gap = output_active && m_axis_tvalid !== 1'b1 ? output_gap + 1 : 0;
      if (output_gap > 1 && !core_fell && rst_n)
        fail($sformatf("m_axis_tvalid low for %0d cycles inside packet %s after word %0d", output_gap, header_text(output_header),
                       output_count - 1));
      if (released_once && rst_n && ($isunknown(m_axis_tvalid) || (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))))
        fail($sformatf("m_axis unknown: valid %b last %b data %h", m_axis_tvalid, m_axis_tlast, m_axis_tdata));
      hold_pending = rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
      hold_word = {m_axis_tlast, m_axis_tdata};
      if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
        receive_word(m_axis_tdata, m_axis_tlast);
      if (m_axis_tvalid === 1'b1 && !m_axis_tready)
        sink_blocked_cycles++;
      core_fell = 1'b0;
      if (clk_cycles - last_progress > 40000 && (open_blocks > 0 || send_next < send_count) && !finishing) begin
        fail($sformatf("no word in or out for 40000 cycles: %0d blocks open, %0d of %0d words sent", open_blocks, send_next, send_count));
        list_open_blocks();
        finish_bench();
      end
      if (clk_cycles > max_cycles && !finishing) begin
        fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
        list_open_blocks();
        finish_bench();
      end
    end

    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= int'(next_sink_random() % 100) < ready_percent;
    end
  end

  task automatic list_open_blocks();
    for (int b = 0; b < block_count; b++)
      if (block_state[b] == SENT)
        $display("block %0d (%s block %0d, tag %04h) open: %0d words sent, cut %0d", b, case_name(block_case[b]),
                 block_index(b), tag_of(b), block_taken[b], block_cut[b]);
  endtask

  // core reset bookkeeping
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fell = 1'b1;
    hold_pending = 1'b0;
    output_gap = 0;
    output_active = 1'b0;
  end

  always @(posedge rst_n) begin
    if (checks_live) begin
      for (int b = 0; b < block_count; b++) begin
        if (block_state[b] == SENT) begin
          block_state[b] = LOST;
          open_blocks--;
          blocks_lost++;
        end
      end
    end
    engine_last_block[0] = -1;
    engine_last_block[1] = -1;
    engine_first_cycle[0] = 0;
    engine_first_cycle[1] = 0;
    core_releases++;
  end

  // scenario steps
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (send_next < send_count || open_blocks > 0 || output_active)
      @(posedge clk);
    wait_clk(20);
  endtask

  task automatic wait_taken(input int b, input int words);
    while (block_taken[b] < words)
      @(posedge fe_clk);
  endtask

  // An engine finishes a block within 8,000 cycles of its start, so a design quiet for 12,000 with the
  // block still open has lost it. The block is then counted as lost, so that the run ends at once.
  task automatic wait_block_out(input int b, input string what);
    while (block_state[b] != DONE && clk_cycles - last_progress < 12000)
      @(posedge clk);
    if (block_state[b] != DONE) begin
      fail($sformatf("block %0d (%s block %0d, tag %04h), %s, never came out", b, case_name(block_case[b]), block_index(b),
                     tag_of(b), what));
      list_open_blocks();
      block_state[b] = LOST;
      open_blocks--;
      blocks_lost++;
    end
  endtask

  task automatic wait_between_edges();
    #(fe_period * (0.1 + 0.8 * random_fraction()));
  endtask

  task automatic pulse(input bit core, input bit front_end, input real length, input int append_case);
    if (core)
      rst_n = 1'b0;
    if (front_end)
      fe_rst_n = 1'b0;
    #(60.0);
    if (append_case >= 0)
      send_case(append_case);
    #(length - 60.0);
    if (core)
      rst_n = 1'b1;
    if (front_end)
      fe_rst_n = 1'b1;
  endtask

  task automatic pulse_block(input bit core, input bit front_end, input real length, input int p, output int b);
    if (core)
      rst_n = 1'b0;
    if (front_end)
      fe_rst_n = 1'b0;
    #(60.0);
    b = send_packet(p, 0, 0);
    #(length - 60.0);
    if (core)
      rst_n = 1'b1;
    if (front_end)
      fe_rst_n = 1'b1;
  endtask

  task automatic power_up(input real length);
    #(1.0);
    checks_live = 1'b1;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    released_once = 1'b1;
  endtask

  task automatic check_coverage(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  // runs
  task automatic run_workload();
    int worst;
    int engine_worst [2] = '{-1, -1};
    send_case(WORKLOAD);
    wait_idle();
    worst = -1;
    for (int b = 0; b < block_count; b++) begin
      $display("block %0d tag %04h engine %0d: %0d cycles", b, tag_of(b), block_engine[b], block_cycles[b]);
      if (block_cycles[b] > worst)
        worst = block_cycles[b];
      if (block_engine[b] >= 0 && block_cycles[b] > engine_worst[block_engine[b]])
        engine_worst[block_engine[b]] = block_cycles[b];
    end
    check_coverage(source_blocked_cycles > 0, "no block waited in the landing buffer");
    if (engines == 2) begin
      check_coverage(engine_worst[0] >= 0 && engine_worst[1] >= 0, "a block on each engine");
      check_coverage(landing_fills > 0, "landing buffer never full with both engines busy");
      check_coverage(landing_fill_words >= LANDING_WORDS, $sformatf("landing buffer full after %0d words of a block", landing_fill_words));
      $display("landing buffer full %0d times with both engines busy, after %0d words at least", landing_fills, landing_fill_words);
      $display("FIGURE engine0_block_cycles %0d", engine_worst[0]);
      $display("FIGURE engine1_block_cycles %0d", engine_worst[1]);
    end
    $display("FIGURE block_cycles %0d", worst);
  endtask

  task automatic run_schemes();
    int order [7] = '{PASSES, SINGLE_CS1, SINGLE_CS2, SINGLE_CS3, CLEAN_SATURATE, APRIORI_SATURATE, STRONG_INTERFERER};
    int single [2] = '{IMPULSES, TAIL_IMPULSES};
    int rounds;
    int ran_on;
    // With two engines every word after a header waits up to two fe_clk cycles, and the cases are sent twice.
    // The 15 blocks of a round alternate between the engines, so most blocks run on each engine once.
    rounds = engines == 2 ? 2 : 1;
    if (engines == 2)
      gap_random = 2;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 7; i++) begin
        load_case(order[i]);
        if (i > 0 && !case_configured[order[i]]) begin
          wait_idle();
          wait_between_edges();
          pulse(1'b1, 1'b0, 200.0, -1);
        end
        send_case(order[i]);
      end
    end

    // each impulse block once on each engine, the first copy finding every engine idle
    foreach (single[i]) begin
      wait_idle();
      for (int copy = 0; copy < engines; copy++)
        send_case(single[i]);
      wait_idle();
      ran_on = 0;
      for (int b = 0; b < block_count; b++)
        if (block_case[b] == single[i] && block_engine[b] >= 0)
          ran_on |= 1 << block_engine[b];
      check_coverage(ran_on == (1 << engines) - 1, $sformatf("%s block ran on engines %b only", case_name(single[i]), ran_on));
    end

    if (engines == 2)
      for (int b = 0; b < block_count; b++)
        $display("block %0d (%s block %0d) engine %0d", b, case_name(block_case[b]), block_index(b), block_engine[b]);
  endtask

  task automatic run_backpressure();
    int next_stall;
    int waiting [$];
    int waiting_on [2] = '{0, 0};
    ready_percent = 50;
    send_case(PASSES);
    send_case(SINGLE_CS3);
    send_case(SINGLE_CS1);

    // The first packet is held after its header for two and a half block times, so that each
    // engine reaches the last decoder pass of a later block while its output slot is still full.
    while (!output_active)
      @(posedge clk);
    stall_left = SLOT_STALL;
    wait_clk(SLOT_STALL);
    for (int b = 0; b < block_count; b++)
      if (block_state[b] == SENT)
        waiting.push_back(b);

    next_stall = clk_cycles + random_range(1000, 3000);
    while (send_next < send_count || open_blocks > 0 || output_active) begin
      @(posedge clk);
      if (clk_cycles >= next_stall) begin
        stall_left = random_range(2000, 6000);
        next_stall = clk_cycles + stall_left + random_range(2000, 8000);
      end
    end
    wait_idle();
    foreach (waiting[i])
      if (block_engine[waiting[i]] >= 0)
        waiting_on[block_engine[waiting[i]]]++;
    $display("held output: %0d blocks of engine 0 and %0d of engine 1 open at its end", waiting_on[0], waiting_on[1]);
    for (int e = 0; e < engines; e++)
      check_coverage(waiting_on[e] >= 2, $sformatf("engine %0d had %0d blocks open at the end of the held output", e, waiting_on[e]));
    check_coverage(source_blocked_cycles > 500, $sformatf("landing buffer never filled (%0d blocked cycles)", source_blocked_cycles));
    check_coverage(sink_blocked_cycles > 2000, $sformatf("output seldom stalled (%0d cycles)", sink_blocked_cycles));
  endtask

  task automatic run_malformed();
    send_case(MALFORMED);
    wait_idle();
  endtask

  task automatic run_core_reset();
    int third;
    int b;
    int lost;

    // mid-block, with earlier blocks in the engines and the landing buffer
    load_case(WORKLOAD);
    load_case(NOCONFIG);
    third = case_block_packet(WORKLOAD, 2);
    send_packets(WORKLOAD, case_packet_first[WORKLOAD], third);
    b = block_count - 1;
    wait_taken(b, random_range(300, 900));
    wait_between_edges();
    pulse_block(1'b1, 1'b0, 160.0 + 240.0 * random_fraction(), case_block_packet(NOCONFIG, 0), b);
    wait_idle();
    check_coverage(blocks_lost >= 2, $sformatf("only %0d blocks lost by the first core reset", blocks_lost));

    // mid-packet on the output
    lost = send_packet(case_block_packet(NOCONFIG, 0), 0, 0);
    ready_percent = 30;
    while (!(output_active && output_block == lost && output_count >= 10))
      @(posedge clk);
    ready_percent = 100;
    #(clk_period * (0.1 + 0.8 * random_fraction()));
    pulse(1'b1, 1'b0, 200.0, -1);
    wait_idle();
    check_coverage(block_state[lost] == LOST, "the block cut on the output was not lost");

    // idle, then configuration in the first cycle
    wait_clk(random_range(10, 200));
    wait_between_edges();
    pulse(1'b1, 1'b0, 160.0 + 100.0 * random_fraction(), SINGLE_CS2);
    wait_idle();
    send_case(SINGLE_CS1);
    wait_idle();
  endtask

  task automatic run_fe_reset();
    int first;
    int b;
    int next;
    int waited;
    int packet;
    int cut_at;
    int free_cycle;
    int rotation;
    int open_list [$];

    // block waiting in a full landing buffer, one more block behind it
    load_case(WORKLOAD);
    first = case_block_packet(WORKLOAD, 0);
    send_packets(WORKLOAD, case_packet_first[WORKLOAD], first + engines);
    b = block_count - 1;
    send_packets(WORKLOAD, first + engines + 1, first + engines + 1);
    waited = 0;
    while (!(block_taken[b] > 0 && source_blocked_run >= 64) && waited < 40000) begin
      @(posedge fe_clk);
      waited++;
    end
    check_coverage(block_taken[b] > 0 && source_blocked_run >= 64, "landing buffer did not fill with every engine busy");
    $display("landing buffer full after %0d words of block %0d", block_taken[b], b);
    check_coverage(block_taken[b] >= 1000, $sformatf("landing buffer full after %0d words", block_taken[b]));
    wait_between_edges();
    pulse(1'b0, 1'b1, 160.0 + 240.0 * random_fraction(), -1);
    check_coverage(block_cut[b], "the waiting block was not cut");
    wait_idle();

    // block cut in a part-filled landing buffer, every engine busy
    send_packets(WORKLOAD, case_block_packet(WORKLOAD, 4), case_block_packet(WORKLOAD, 6));
    b = block_count - 1;
    next = send_packet(case_block_packet(WORKLOAD, 7), 0, 0);
    cut_at = random_range(300, 800);
    wait_taken(b, cut_at);
    wait_between_edges();
    for (int a = 0; a < b; a++)
      if (block_state[a] == SENT)
        open_list.push_back(a);
    pulse(1'b0, 1'b1, 160.0 + 240.0 * random_fraction(), -1);
    check_coverage(block_cut[b], "the block in the landing buffer was not cut");
    check_coverage(open_list.size() >= engines, $sformatf("%0d blocks in the engines at the cut", open_list.size()));
    wait_idle();

    // the landing buffer can empty only once an engine has finished and taken the cut block
    free_cycle = clk_cycles;
    foreach (open_list[i])
      if (block_first_cycle[open_list[i]] < free_cycle)
        free_cycle = block_first_cycle[open_list[i]];
    if (block_header_cycle[next] < free_cycle - 16)
      fail($sformatf("block %0d taken in cycle %0d, before an engine was free for the cut block in cycle %0d", next,
                     block_header_cycle[next], free_cycle));

    // mid-block with idle engines
    b = send_packet(case_block_packet(WORKLOAD, 0), 0, 0);
    wait_taken(b, random_range(200, 1100));
    wait_between_edges();
    pulse_block(1'b0, 1'b1, 160.0 + 100.0 * random_fraction(), case_block_packet(WORKLOAD, 1), next);
    check_coverage(block_cut[b], "the block in transfer was not cut");
    wait_idle();

    // cut soft-symbol table
    packet = send_packet(case_config_packet(WORKLOAD, TYPE_TABLE), 0, 0);
    while (!(source_in_packet && send_next >= send_count - 8))
      @(posedge fe_clk);
    wait_between_edges();
    pulse_block(1'b0, 1'b1, 200.0, case_block_packet(WORKLOAD, 2), b);
    check_coverage(config_cuts == 1, "the table packet was not cut");
    block_full[b] = 1'b0;
    block_force_mask[b] |= 32'(1) << LOADED_BIT;
    wait_idle();
    send_packets(WORKLOAD, case_packet_first[WORKLOAD], case_block_packet(WORKLOAD, 0) - 1);
    packet = send_packet(case_block_packet(WORKLOAD, 3), 0, 0);
    wait_idle();

    // full landing buffer, each short block length once in both cases
    rotation = random_range(0, 3);
    for (int i = 0; i < 4; i++) begin
      fe_reset_full_case(1030 + (rotation + i) % 4);
      fe_reset_passes_case(1029 + (rotation + i) % 4);
    end
  endtask

  task automatic fe_reset_full_case(input int short_words);
    int waiting;
    int after;
    int waited;
    real release_at;

    // a CS-3 block in every engine, then a short block
    load_case(WORKLOAD);
    send_packets(WORKLOAD, case_packet_first[WORKLOAD], case_block_packet(WORKLOAD, 0) - 1);
    for (int e = 0; e < engines; e++)
      void'(send_packet(case_block_packet(WORKLOAD, 2 + 2 * e), 0, 0));
    void'(send_short(case_block_packet(WORKLOAD, 7), short_words));
    waiting = send_packet(case_block_packet(WORKLOAD, 1), 0, 0);

    // next header taken, landing buffer full
    waited = 0;
    while (!(block_taken[waiting] > 0 && source_blocked_run >= 16) && waited < 20000) begin
      @(posedge fe_clk);
      waited++;
    end
    wait_clk(random_range(150, 250));
    release_at = release_time($realtime + 161.0, random_range(0, 7), random_range(0, 7), 8);
    #(release_at - 160.0 - $realtime);
    $display("%0.1f ns front-end reset: short block of %0d payload words, %0d words of block %0d taken, source held for %0d fe_clk cycles",
             $realtime, short_words, block_taken[waiting], waiting, source_blocked_run);
    $display("release %0.3f ns after fe_clk and %0.3f ns after clk", phase_of(release_at, fe_start, fe_period),
             phase_of(release_at, clk_start, clk_period));
    check_coverage(block_taken[waiting] > 0 && block_taken[waiting] < BLOCK_WORDS && source_blocked_run >= 100,
                   $sformatf("landing buffer not full behind the header of block %0d at the reset (%0d words taken, held %0d cycles)",
                             waiting, block_taken[waiting], source_blocked_run));
    pulse_block(1'b0, 1'b1, 160.0, case_block_packet(WORKLOAD, 3), after);
    check_coverage(block_cut[waiting], $sformatf("block %0d was not cut", waiting));
    wait_block_out(waiting, "cut by the front-end reset with its header taken");
    wait_block_out(after, "sent after the front-end reset");
    wait_idle();
  endtask

  task automatic fe_reset_passes_case(input int short_words);
    int pass_last;
    int after;
    int waited;
    int words_before;
    logic [31:0] expected;
    real release_at;

    // pass count 2, a CS-3 block in every engine, then a short block
    words_before = words_out;
    load_case(PASSES);
    send_packets(PASSES, case_packet_first[PASSES], case_block_packet(PASSES, 0) - 1);
    send_packets(PASSES, pass_count_packet(PASSES, 2), pass_count_packet(PASSES, 2));
    for (int e = 0; e < engines; e++)
      void'(send_packet(case_block_packet(PASSES, 5), 0, 0));
    void'(send_short(case_block_packet(PASSES, 4), short_words));

    // pass count 3, taken whole
    send_packets(PASSES, pass_count_packet(PASSES, 3), pass_count_packet(PASSES, 3));
    pass_last = send_count - 1;
    waited = 0;
    while (send_next <= pass_last && waited < 20000) begin
      @(posedge fe_clk);
      waited++;
    end
    wait_clk(random_range(150, 250));
    release_at = release_time($realtime + 161.0, random_range(0, 7), random_range(0, 7), 8);
    #(release_at - 160.0 - $realtime);
    $display("%0.1f ns front-end reset after %0d payload words of the short block and the pass count packet", $realtime,
             short_words);
    $display("release %0.3f ns after fe_clk and %0.3f ns after clk", phase_of(release_at, fe_start, fe_period),
             phase_of(release_at, clk_start, clk_period));
    check_coverage(send_next > pass_last && !source_in_packet, "pass count packet not taken before the front-end reset");
    check_coverage(words_out == words_before, $sformatf("%0d words out before the front-end reset, so an engine could take the short block",
                                                        words_out - words_before));
    pulse_block(1'b0, 1'b1, 160.0, case_block_packet(PASSES, 8), after);
    expected = expected_header(after);
    if (expected[20:19] != 2'd3 || !expected[LOADED_BIT])
      fail($sformatf("reference for block %0d is not a configured three-pass block: %s", after, header_text(expected)));
    wait_block_out(after, "sent after the front-end reset");
    wait_idle();
  endtask

  task automatic run_fe_reset_full();
    fe_reset_full_case(random_range(1030, 1033));
  endtask

  task automatic run_fe_reset_passes();
    fe_reset_passes_case(random_range(1029, 1032));
  endtask

  task automatic run_sweep();
    int b;
    int kind;
    int good;
    bit core;
    bit front_end;
    real release_at;
    load_case(NOCONFIG);
    for (int round = 0; round < sweep_rounds; round++) begin
      for (kind = 0; kind < 3; kind++) begin
        core = kind != 2;
        front_end = kind != 1;
        b = send_packet(case_block_packet(NOCONFIG, 0), 0, 0);
        if ((round + kind) % 2 == 0) begin
          wait_taken(b, random_range(200, 1100));
        end else begin
          wait_taken(b, BLOCK_WORDS);
          wait_clk(random_range(0, 2000));
        end
        release_at = release_time($realtime + 161.0, round % 8, (3 * round + round / 8 + 5 * kind + int'(seed)) % 8, 8);
        if (verbose)
          $display("%0.1f ns reset kind %0d released at %0.3f ns, %0.3f ns after fe_clk and %0.3f ns after clk", $realtime,
                   kind, release_at, phase_of(release_at, fe_start, fe_period), phase_of(release_at, clk_start, clk_period));
        #(release_at - 160.0 - $realtime);
        pulse_block(core, front_end, 160.0, case_block_packet(NOCONFIG, 0), good);
        wait_idle();
        check_coverage(block_state[good] == DONE, $sformatf("block %0d after reset kind %0d not out", good, kind));
      end
    end
  endtask

  task automatic run_paced();
    int plain;
    int paced;
    int p;
    real delay;
    int growth;
    send_case(SINGLE_CS3);
    plain = block_count - 1;
    wait_idle();
    p = case_block_packet(SINGLE_CS3, 0);
    paced = send_packet(p, 4, 1);
    send_gap[send_count - 400] = 200;
    wait_idle();
    delay = ((block_last_time[paced] - block_header_time[paced]) - (block_last_time[plain] - block_header_time[plain])) / clk_period;
    growth = block_cycles[paced] - block_cycles[plain];
    $display("paced block: %0d cycles, plain %0d, growth %0d, pacing delay %0.1f cycles", block_cycles[paced],
             block_cycles[plain], growth, delay);
    if (real'(growth) > delay + PACED_TOLERANCE)
      fail($sformatf("paced block grew by %0d cycles for a pacing delay of %0.1f", growth, delay));
    $display("FIGURE paced_block_cycles %0d", block_cycles[paced]);
    if (engines == 2)
      run_overlap();
  endtask

  // The second block of each pair has one pass less, and its header is held back by the first pair's finish
  // difference, then by one more fe_clk cycle a pair, so that both engines write the output buffer together.
  task automatic run_overlap();
    int config_first;
    int three;
    int two;
    int long_block;
    int short_block;
    int base_gap;
    int gap;
    int apart;
    int together;
    int header_word;
    load_case(PASSES);
    config_first = case_packet_first[PASSES];
    three = case_block_packet(PASSES, 8);
    two = case_block_packet(PASSES, 5);
    send_packets(PASSES, config_first, case_block_packet(PASSES, 0) - 1);
    base_gap = 0;
    together = 0;
    for (int pair = 0; pair < 6; pair++) begin
      gap = pair == 0 ? 0 : base_gap + pair - 1;
      send_packets(PASSES, pass_count_packet(PASSES, 3), pass_count_packet(PASSES, 3));
      long_block = send_packet(three, 0, 0);
      send_packets(PASSES, pass_count_packet(PASSES, 2), pass_count_packet(PASSES, 2));
      header_word = send_count;
      short_block = send_packet(two, 0, 0);
      send_gap[header_word] = gap;
      wait_idle();
      apart = block_first_cycle[short_block] - block_first_cycle[long_block];
      if (pair == 0)
        base_gap = apart < 0 ? int'(real'(-apart) * clk_period / fe_period) : 0;
      else if (apart >= -int'(packet_words(expected_header(short_block))) - 16 &&
               apart <= int'(packet_words(expected_header(long_block))) + 16)
        together++;
      $display("overlap pair %0d: second header %0d fe_clk cycles late, packets %0d cycles apart", pair, gap, apart);
    end
    check_coverage(together >= 4, $sformatf("only %0d pairs of blocks finished together", together));
  endtask

  // main
  initial begin
    real power_up_length;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", sweep_rounds));
    void'($value$plusargs("engines=%d", engines));
    if (test_name == "sweep")
      max_cycles = 100000 + 20000 * sweep_rounds;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("fe_period_ns=%f", fe_period));
    scenario_random = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    sink_random = 32'h7f4a_7c15 ^ (seed * 32'hc2b2_ae35);
    if (scenario_random == 0)
      scenario_random = 1;
    if (sink_random == 0)
      sink_random = 1;
    tag_base = int'(next_scenario_random() & 32'hffff);
    clk_start = clk_period * random_fraction();
    fe_start = fe_period * random_fraction();
    for (int c = 0; c < CASES; c++)
      case_ready[c] = 1'b0;
    engine_last_block[0] = -1;
    engine_last_block[1] = -1;
    engine_first_cycle[0] = 0;
    engine_first_cycle[1] = 0;
    $display("test %s seed %0d clk %0.4f ns fe_clk %0.4f ns, %0d engines", test_name, seed, clk_period, fe_period, engines);
    if (engines != DUT_ENGINES) begin
      fail($sformatf("+engines=%0d given for a design with %0d engines and %0d scan chains", engines, DUT_ENGINES, SCAN_CHAINS));
      finish_bench();
    end

    fork
      drive_clk();
      drive_fe_clk();
    join_none

    power_up_length = test_name == "sweep" ? 160.0 : 200.0;
    power_up(power_up_length);
    wait_clk(4);
    case (test_name)
      "workload": run_workload();
      "schemes": run_schemes();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "fe_reset": run_fe_reset();
      "fe_reset_full": run_fe_reset_full();
      "fe_reset_passes": run_fe_reset_passes();
      "sweep": run_sweep();
      "paced": run_paced();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    wait_clk(2000);
    if (output_active)
      fail($sformatf("output packet %s unfinished at the end", header_text(output_header)));
    for (int b = 0; b < block_count; b++)
      if (block_state[b] == SENT || block_state[b] == QUEUED)
        fail($sformatf("block %0d (%s block %0d, tag %04h) never came out", b, case_name(block_case[b]), block_index(b), tag_of(b)));
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high with nothing left to send");
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b with the design idle", s_axis_tready));
    if (engines == 2)
      check_dispatch();
    finish_bench();
  end

endmodule
