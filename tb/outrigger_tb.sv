// Top-level testbench of Outrigger-MCE
`timescale 1ns/1ps

module outrigger_tb;
  import outrigger_tb_pkg::*;

  localparam int MAX_PAGES = 40;
  localparam int CASE_WORDS = 1 + MAX_PAGES * (PHRASES + 1);
  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 40000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PAGES_IN = 12'h00C;
  localparam logic [11:0] ADDR_PAGES_OUT = 12'h010;
  localparam logic [11:0] ADDR_PAGES_RAW = 12'h014;
  localparam logic [11:0] ADDR_BYTES_OUT = 12'h018;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4531;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_BITS = 32'h0000_FF01;

  localparam int OUT_HIGH = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_RANDOM = 2;

  // Clocks
  real period_ns = 0.943;
  real high_ns;
  real low_ns;
  real settle_ns;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint edge_count = 0;
  longint aclk_edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor((period_ns - high_ns) * 1000.0 + 0.5) / 1000.0;
    settle_ns = low_ns / 4.0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(posedge aclk)
    aclk_edge_count <= aclk_edge_count + 1;

  // Device under test
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [31:0] in_tag = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_desc;
  logic out_last;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  outrigger dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_desc(out_desc),
    .out_last(out_last),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and verdict
  string test_name = "workload";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR [%s] %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    wait (edge_count >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Case vectors
  string case_folder = "tests/cases";
  string case_name;
  logic [63:0] case_words [CASE_WORDS];
  logic [63:0] expect_words [CASE_WORDS];
  int case_pages = 0;
  int expect_beats = 0;
  int expect_start [MAX_PAGES];

  function automatic logic [31:0] case_tag(int page);
    return case_words[1 + page * (PHRASES + 1)][31:0];
  endfunction

  function automatic logic [63:0] case_phrase(int page, int index);
    return case_words[2 + page * (PHRASES + 1) + index];
  endfunction

  task automatic load_case(string name);
    int beat;
    case_name = name;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
      expect_words[i] = '0;
    end
    $readmemh({case_folder, "/", name, ".pages.hex"}, case_words);
    $readmemh({case_folder, "/", name, ".expect.hex"}, expect_words);
    case_pages = int'(case_words[0]);
    expect_beats = int'(expect_words[0]);
    if (case_words[0] == '0 || case_words[0] > 64'(MAX_PAGES)) begin
      fail($sformatf("case %s: page count %0d in %s.pages.hex is not 1 to %0d", name, case_words[0], name, MAX_PAGES));
      finish_run();
    end

    // Index the expected beats by page
    beat = 1;
    for (int page = 0; page < case_pages; page++) begin
      logic [63:0] descriptor;
      descriptor = expect_words[beat];
      expect_start[page] = beat;
      if (beat > expect_beats || descriptor[31:0] != case_tag(page)) begin
        fail($sformatf("case %s: expected beats of page %0d do not start with its descriptor", name, page));
        finish_run();
      end
      beat += 1 + (descriptor[48] ? PHRASES : int'(descriptor[44:32]) / 8);
    end
    if (beat != expect_beats + 1) begin
      fail($sformatf("case %s: %0d expected beats listed, %0d found for %0d pages", name, expect_beats, beat - 1, case_pages));
      finish_run();
    end
    $display("case %s: %0d pages, %0d expected beats", name, case_pages, expect_beats);
  endtask

  // Pages as completed at ingress
  class page_record;
    logic [63:0] phrase [PHRASES];
    logic [31:0] tag;
    int source;
    longint first_edge;
  endclass

  typedef struct {
    logic [63:0] data;
    logic first;
    logic last;
    logic [31:0] tag;
    int source;
    int index;
  } beat_t;

  beat_t ingress_queue [$];

  task automatic push_beat(logic [63:0] data, logic first, logic last, logic [31:0] tag, int source, int index);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.tag = tag;
    beat.source = source;
    beat.index = index;
    ingress_queue.push_back(beat);
  endtask

  // Phrases from..to of a case page, with in_first on phrase 0 and in_last on
  // 511. Only phrase 0 carries the tag, to show that it is sampled there.
  task automatic push_phrases(int page, int from, int to);
    page = page % case_pages;
    for (int i = from; i <= to; i++)
      push_beat(case_phrase(page, i), i == 0, i == PHRASES - 1, i == 0 ? case_tag(page) : $urandom, page, i);
  endtask

  // One phrase of a case page with the markers given
  task automatic push_marked(int page, int index, logic first, logic last);
    page = page % case_pages;
    push_beat(case_phrase(page, index), first, last, case_tag(page), page, index);
  endtask

  task automatic push_page(int page);
    push_phrases(page, 0, PHRASES - 1);
  endtask

  // Generated pages. Quarters come from pools of six values on each of eight
  // sets per 2-byte bank, more than the four ways hold, so the pages are
  // dense in 2-byte references, same-set neighbours and pointer wraps. The
  // pools are shared by all pages, so each page meets its predecessor's
  // pieces at the boundary.
  logic [15:0] quarter_pool [4][48];
  logic [31:0] half_pool [2][16];

  function automatic void make_pools();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 48; i++) begin
        logic [15:0] value;
        logic [5:0] set;
        set = 6'(1 + (i % 8) * 7 + k);
        value = 16'($urandom);
        value[5:0] = set ^ value[11:6] ^ {2'b00, value[15:12]};
        quarter_pool[k][i] = value;
      end
    for (int h = 0; h < 2; h++)
      for (int i = 0; i < 16; i++)
        half_pool[h][i] = {quarter_pool[2 * h + 1][$urandom % 48], quarter_pool[2 * h][$urandom % 48]};
  endfunction

  function automatic logic [15:0] pool_quarter(int k);
    int pick;
    pick = $urandom % 100;
    if (pick < 85)
      return quarter_pool[k][$urandom % 48];
    return pick < 92 ? 16'h0000 : 16'($urandom);
  endfunction

  task automatic push_generated_page(bit incompressible);
    logic [63:0] phrase [PHRASES];
    logic [31:0] tag;
    tag = $urandom;
    for (int t = 0; t < PHRASES; t++) begin
      int pick;
      pick = $urandom % 100;
      if (incompressible)
        phrase[t] = {$urandom, $urandom};
      else if (t >= 4 && pick < 8)
        phrase[t] = phrase[t - 1 - $urandom % 3];
      else
        for (int h = 0; h < 2; h++) begin
          pick = $urandom % 100;
          if (pick < 8)
            phrase[t][32 * h +: 32] = '0;
          else if (pick < 28)
            phrase[t][32 * h +: 32] = half_pool[h][$urandom % 16];
          else
            phrase[t][32 * h +: 32] = {pool_quarter(2 * h + 1), pool_quarter(2 * h)};
        end
      push_beat(phrase[t], t == 0, t == PHRASES - 1, t == 0 ? tag : $urandom, -1, t);
    end
  endtask

  // Core-side reference state
  int position = 0;
  page_record filling;
  page_record completed [$];
  longint page_starts [$];
  longint last_start_edge = 0;
  logic [31:0] pages_in = '0;
  logic [31:0] pages_out = '0;
  logic [31:0] pages_raw = '0;
  logic [31:0] bytes_out = '0;
  logic [31:0] frame_errors = '0;
  int pages_checked = 0;
  int raw_seen = 0;
  int exact_seen = 0;

  bit out_in_page = 1'b0;
  logic [63:0] out_descriptor;
  logic [63:0] out_words [PHRASES];
  int out_count = 0;
  int out_expected = 0;

  page_codec codec = new();

  function automatic void core_model_reset();
    position = 0;
    filling = null;
    completed.delete();
    pages_in = '0;
    pages_out = '0;
    pages_raw = '0;
    bytes_out = '0;
    frame_errors = '0;
    out_in_page = 1'b0;
    out_count = 0;
  endfunction

  // Framing of one accepted beat, as the interface's table gives it
  function automatic void ingress_accept(beat_t beat);
    if (beat.first) begin
      if (position != 0)
        frame_errors++;
      filling = new();
      filling.tag = beat.tag;
      filling.source = beat.index == 0 ? beat.source : -1;
      filling.first_edge = edge_count;
      last_start_edge = edge_count;
      filling.phrase[0] = beat.data;
      position = 1;
    end else if (position == 0) begin
      frame_errors++;
    end else if (beat.last && position < PHRASES - 1) begin
      frame_errors++;
      filling = null;
      position = 0;
    end else begin
      filling.phrase[position] = beat.data;
      if (beat.source != filling.source || beat.index != position)
        filling.source = -1;
      position++;
      if (position == PHRASES) begin
        if (!beat.last)
          frame_errors++;
        pages_in++;
        completed.push_back(filling);
        page_starts.push_back(filling.first_edge);
        filling = null;
        position = 0;
      end
    end
  endfunction

  function automatic string beat_text(logic [63:0] data, logic desc, logic last);
    return $sformatf("%016h desc %0b last %0b", data, desc, last);
  endfunction

  // Checks of one page as it left egress
  function automatic void check_page();
    page_record expected;
    logic [63:0] decoded [PHRASES];
    logic raw;
    int length;
    int number;
    string where;

    number = pages_checked++;
    raw = out_descriptor[48];
    length = int'(out_descriptor[44:32]);
    if (raw)
      raw_seen++;
    if (!raw && length == 4096)
      exact_seen++;
    if (completed.size() == 0) begin
      fail($sformatf("egress page %0d (tag %08h) sent, but no completed page is due", number, out_descriptor[31:0]));
      return;
    end
    expected = completed.pop_front();
    where = $sformatf("case %s, egress page %0d (case page %0d, tag %08h)", case_name, number, expected.source, expected.tag);

    // Descriptor
    if (out_descriptor[31:0] != expected.tag)
      fail($sformatf("%s: descriptor tag %08h", where, out_descriptor[31:0]));
    if (out_count != (raw ? PHRASES : length / 8))
      fail($sformatf("%s: %0d words after a descriptor of length %0d raw %0b", where, out_count, length, raw));

    // Decoded against the page sent
    if (raw) begin
      for (int i = 0; i < PHRASES; i++)
        if (out_words[i] != expected.phrase[i]) begin
          fail($sformatf("%s: raw beat %0d is %016h, phrase sent %016h", where, i + 1, out_words[i], expected.phrase[i]));
          break;
        end
    end else begin
      for (int i = 0; i < STREAM_WORDS; i++)
        codec.stream[i] = i < out_count ? out_words[i] : '0;
      if (!codec.decode(out_count, decoded))
        fail($sformatf("%s: does not decode: %s", where, codec.error));
      else
        for (int i = 0; i < PHRASES; i++)
          if (decoded[i] != expected.phrase[i]) begin
            fail($sformatf("%s: phrase %0d decodes to %016h, sent %016h", where, i, decoded[i], expected.phrase[i]));
            break;
          end
    end

    // Encoded here from the page sent
    codec.encode(expected.phrase);
    if (raw != (codec.bits > PAGE_BITS))
      fail($sformatf("%s: raw flag %0b for a page of %0d bits", where, raw, codec.bits));
    else if (!raw) begin
      if (length != 8 * ((codec.bits + 63) / 64))
        fail($sformatf("%s: length %0d for a page of %0d bits", where, length, codec.bits));
      else
        for (int i = 0; i < out_count; i++)
          if (out_words[i] != codec.stream[i]) begin
            fail($sformatf("%s: beat %0d is %016h, encoder gives %016h", where, i + 1, out_words[i], codec.stream[i]));
            break;
          end
    end

    // Beats against the model's vectors
    if (expected.source >= 0) begin
      int start;
      int count;
      start = expect_start[expected.source];
      count = expect_words[start][48] ? PHRASES : int'(expect_words[start][44:32]) / 8;
      if (out_descriptor != expect_words[start])
        fail($sformatf("%s: beat 0 is %016h, model gives %016h", where, out_descriptor, expect_words[start]));
      else if (count != out_count)
        fail($sformatf("%s: %0d words, model gives %0d", where, out_count, count));
      else
        for (int i = 0; i < count; i++)
          if (out_words[i] != expect_words[start + 1 + i]) begin
            fail($sformatf("%s: beat %0d is %016h, model gives %016h", where, i + 1, out_words[i], expect_words[start + 1 + i]));
            break;
          end
    end
  endfunction

  // One beat taken at egress
  function automatic void egress_take(logic [63:0] data, logic desc, logic last);
    if (!out_in_page) begin
      int length;
      if (!desc) begin
        fail($sformatf("egress beat %s where a descriptor is due", beat_text(data, desc, last)));
        return;
      end
      length = int'(data[44:32]);
      if (data[47:45] != '0 || data[63:49] != '0)
        fail($sformatf("descriptor %016h has reserved bits set", data));
      if (length % 8 != 0 || length < 256 || length > 4096 || (data[48] && length != 4096))
        fail($sformatf("descriptor %016h has length %0d with raw flag %0b", data, length, data[48]));
      if (last)
        fail($sformatf("descriptor %016h carries out_last", data));
      bytes_out += 32'(length);
      out_descriptor = data;
      out_expected = data[48] ? PHRASES : length / 8;
      out_count = 0;
      out_in_page = 1'b1;
    end else begin
      if (desc)
        fail($sformatf("word %0d of a page has out_desc set: %s", out_count, beat_text(data, desc, last)));
      if (out_count < PHRASES)
        out_words[out_count] = data;
      out_count++;
      if (last != (out_count == out_expected))
        fail($sformatf("word %0d of %0d has out_last %0b", out_count, out_expected, last));
      if (last || out_count == PHRASES) begin
        if (last) begin
          pages_out++;
          if (out_descriptor[48])
            pages_raw++;
        end
        check_page();
        out_in_page = 1'b0;
      end
    end
  endfunction

  // Stream drivers and monitors, all on the falling edge of clk
  bit in_random = 1'b0;
  int in_percent = 100;
  int out_mode = OUT_HIGH;
  int out_percent = 100;
  bit core_reset_check = 1'b0;
  longint core_release_edge = 0;

  bit in_fire = 1'b0;
  beat_t in_beat;
  bit out_fire = 1'b0;
  logic [63:0] out_beat_data;
  logic out_beat_desc;
  logic out_beat_last;
  bit in_ready_sampled = 1'b0;
  bit dip_check = 1'b0;
  bit ready_low_before = 1'b0;
  bit out_waiting = 1'b0;
  logic [63:0] out_waiting_data;
  logic out_waiting_desc;
  logic out_waiting_last;

  always @(negedge clk) begin
    // transfers at the rising edge just passed
    if (!rst_n) begin
      in_fire = 1'b0;
      out_fire = 1'b0;
      out_waiting = 1'b0;
      core_model_reset();
    end
    if (in_fire)
      ingress_accept(in_beat);
    if (out_fire)
      egress_take(out_beat_data, out_beat_desc, out_beat_last);
    in_fire = 1'b0;
    out_fire = 1'b0;
    if (core_reset_check && (!rst_n || edge_count < core_release_edge) && (in_ready || out_valid))
      fail($sformatf("in_ready %0b out_valid %0b while the core reset is on", in_ready, out_valid));
    if (!ctrl_model[0] && edge_count >= enable_off_edge && position == 0 && in_ready)
      fail("in_ready high at position 0 while ENABLE is 0");

    // egress
    if (out_waiting && (!out_valid || out_data != out_waiting_data || out_desc != out_waiting_desc || out_last != out_waiting_last))
      fail($sformatf("egress beat %s changed to valid %0b %s before it was taken",
                     beat_text(out_waiting_data, out_waiting_desc, out_waiting_last), out_valid, beat_text(out_data, out_desc, out_last)));
    case (out_mode)
      OUT_HIGH: out_ready = 1'b1;
      OUT_LOW: out_ready = 1'b0;
      default: out_ready = ($urandom % 100) < out_percent;
    endcase
    if (rst_n && out_valid && out_ready) begin
      out_fire = 1'b1;
      out_beat_data = out_data;
      out_beat_desc = out_desc;
      out_beat_last = out_last;
    end
    out_waiting = rst_n && out_valid && !out_ready;
    out_waiting_data = out_data;
    out_waiting_desc = out_desc;
    out_waiting_last = out_last;

    // ingress
    in_ready_sampled = in_ready;
    if (dip_check && rst_n && position != 0 && !in_ready) begin
      if (ready_low_before)
        fail($sformatf("in_ready low for two cycles at position %0d with egress free", position));
      ready_low_before = 1'b1;
    end else
      ready_low_before = 1'b0;
    if (ingress_queue.size() != 0 && (!in_random || ($urandom % 100) < in_percent)) begin
      in_valid = 1'b1;
      in_data = ingress_queue[0].data;
      in_first = ingress_queue[0].first;
      in_last = ingress_queue[0].last;
      in_tag = ingress_queue[0].tag;
      if (in_ready_sampled && rst_n) begin
        in_fire = 1'b1;
        in_beat = ingress_queue.pop_front();
      end
    end else begin
      in_valid = 1'b0;
      if (in_random) begin
        in_data = {$urandom, $urandom};
        in_first = $urandom % 2;
        in_last = $urandom % 2;
        in_tag = $urandom;
      end
    end
  end

  always @(negedge clk) begin
    #(settle_ns / 2.0);
    if (rst_n && in_ready != in_ready_sampled)
      fail("in_ready changed with in_valid inside a cycle");
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Once every queued beat is taken, in_valid stays low for the given cycles
  task automatic pause_ingress(int cycles);
    wait (ingress_queue.size() == 0);
    wait_cycles(cycles);
  endtask

  task automatic wait_drained(int limit);
    int cycles = 0;
    while (ingress_queue.size() != 0 || position != 0 || completed.size() != 0 || out_in_page || in_fire || out_fire) begin
      @(negedge clk);
      if (++cycles > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d beats queued, position %0d, %0d pages due at egress",
                       limit, ingress_queue.size(), position, completed.size()));
        return;
      end
    end
    repeat (16) begin
      @(negedge clk);
      if (out_valid)
        fail("out_valid high with no page due");
    end
  endtask

  // AXI4-Lite master. A step is the falling clk edge before a rising aclk
  // edge; outputs are sampled a little later, so that a ready that follows
  // its valid has settled.
  logic [31:0] ctrl_model = CTRL_RESET;
  longint enable_off_edge = 0;
  bit ctrl_pending = 1'b0;
  logic [31:0] ctrl_next;
  longint read_accept_edge;
  longint write_accept_edge;
  int rready_delay = 0;
  int bready_delay = 0;

  // ENABLE = 0 is given two clk edges to reach in_ready. CTRL returns to its
  // reset value at the second aclk edge after aresetn falls.
  int ctrl_reset_edges = 0;

  always @(posedge aclk)
    if (ctrl_reset_edges != 0) begin
      ctrl_reset_edges--;
      if (ctrl_reset_edges == 0)
        ctrl_model = CTRL_RESET;
    end else if (ctrl_pending) begin
      if (ctrl_model[0] && !ctrl_next[0])
        enable_off_edge = edge_count + 3;
      ctrl_model = ctrl_next;
      ctrl_pending = 1'b0;
    end

  task automatic axi_step();
    @(negedge clk);
    while (aclk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_settle();
    #(settle_ns);
  endtask

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++)
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old[8*i +: 8];
    return merged;
  endfunction

  // Value of a register just before the coming aclk edge; mask marks the bits known here
  function automatic void register_expect(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask,
                                          output logic [1:0] response);
    bit idle;
    value = '0;
    mask = '1;
    response = OKAY;
    idle = position == 0 && completed.size() == 0 && !out_in_page;
    case (address[11:2])
      10'h000: value = ID_VALUE;
      10'h001: value = ctrl_model;
      10'h002: begin
        value[0] = position != 0;
        value[2] = out_in_page || out_valid;
        if (!idle) begin
          mask[1] = 1'b0;
          if (!value[2])
            mask[2] = 1'b0;
        end
      end
      10'h003: value = pages_in;
      10'h004: value = pages_out;
      10'h005: value = pages_raw;
      10'h006: value = bytes_out;
      10'h007: value = frame_errors;
      default: response = SLVERR;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address[11:2])
      10'h000: return "ID";
      10'h001: return "CTRL";
      10'h002: return "STATUS";
      10'h003: return "PAGES_IN";
      10'h004: return "PAGES_OUT";
      10'h005: return "PAGES_RAW";
      10'h006: return "BYTES_OUT";
      10'h007: return "FRAME_ERRORS";
      default: return $sformatf("unmapped %03h", address);
    endcase
  endfunction

  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [1:0] read_expected_response;

  task automatic read_channel(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int steps;
    string name;
    name = name;
    data = '0;
    response = OKAY;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = rready_delay == 0;
    axi_settle();
    steps = 0;
    while (!s_axi_arready) begin
      if (++steps > 32) begin
        fail($sformatf("read of %s not accepted", name));
        s_axi_arvalid = 1'b0;
        return;
      end
      axi_step();
      axi_settle();
    end
    read_accept_edge = edge_count + 1;
    register_expect(address, read_expected, read_mask, read_expected_response);

    // response
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    axi_settle();
    if (!s_axi_rvalid)
      fail($sformatf("rvalid low in the cycle after the read of %s", name));
    steps = 0;
    while (!s_axi_rvalid) begin
      if (++steps > 32) begin
        fail($sformatf("no read response for %s", name));
        return;
      end
      axi_step();
      axi_settle();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    for (int i = 0; i < rready_delay; i++) begin
      axi_step();
      axi_settle();
      if (!s_axi_rvalid || s_axi_rdata != data || s_axi_rresp != response)
        fail($sformatf("read response of %s changed before rready", name));
    end
    if (rready_delay != 0) begin
      axi_step();
      s_axi_rready = 1'b1;
    end
    axi_step();
    s_axi_rready = 1'b0;
    axi_settle();
    if (s_axi_rvalid)
      fail($sformatf("rvalid still high after the read response of %s was taken", name));
  endtask

  task automatic write_channel(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    int steps;
    string name;
    name = name;
    response = OKAY;
    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = bready_delay == 0;
    axi_settle();
    steps = 0;
    while (!(s_axi_awready && s_axi_wready)) begin
      if (s_axi_awready != s_axi_wready)
        fail($sformatf("awready %0b and wready %0b differ on the write of %s", s_axi_awready, s_axi_wready, name));
      if (++steps > 32) begin
        fail($sformatf("write of %s not accepted", name));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      axi_step();
      axi_settle();
    end
    write_accept_edge = edge_count + 1;
    if (address[11:2] == ADDR_CTRL[11:2]) begin
      ctrl_next = strobe_merge(ctrl_model, data, strobe) & CTRL_BITS;
      ctrl_pending = 1'b1;
    end

    // response
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    axi_settle();
    if (s_axi_awready || s_axi_wready)
      fail($sformatf("awready or wready high for more than one cycle on the write of %s", name));
    if (!s_axi_bvalid)
      fail($sformatf("bvalid low in the cycle after the write of %s", name));
    steps = 0;
    while (!s_axi_bvalid) begin
      if (++steps > 32) begin
        fail($sformatf("no write response for %s", name));
        return;
      end
      axi_step();
      axi_settle();
    end
    response = s_axi_bresp;
    for (int i = 0; i < bready_delay; i++) begin
      axi_step();
      axi_settle();
      if (!s_axi_bvalid || s_axi_bresp != response)
        fail($sformatf("write response of %s changed before bready", name));
    end
    if (bready_delay != 0) begin
      axi_step();
      s_axi_bready = 1'b1;
    end
    axi_step();
    s_axi_bready = 1'b0;
    axi_settle();
    if (s_axi_bvalid)
      fail($sformatf("bvalid still high after the write response of %s was taken", name));
  endtask

  // Each channel is served by its own process, so that a read and a write
  // issued together start in the same aclk cycle.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request_t;

  axi_request_t read_requests [$];
  axi_request_t write_requests [$];
  int reads_done = 0;
  int writes_done = 0;
  logic [31:0] read_data;
  logic [1:0] read_response;
  logic [1:0] write_response;

  initial forever begin
    axi_request_t request;
    wait (read_requests.size() != 0);
    request = read_requests.pop_front();
    read_channel(request.address, read_data, read_response);
    reads_done++;
  end

  initial forever begin
    axi_request_t request;
    wait (write_requests.size() != 0);
    request = write_requests.pop_front();
    write_channel(request.address, request.data, request.strobe, write_response);
    writes_done++;
  end

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_request_t request;
    int target;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    target = reads_done + 1;
    read_requests.push_back(request);
    wait (reads_done == target);
    data = read_data;
    response = read_response;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    axi_request_t request;
    int target;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    target = writes_done + 1;
    write_requests.push_back(request);
    wait (writes_done == target);
    response = write_response;
  endtask

  task automatic read_check(logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != read_expected_response || ((data ^ read_expected) & read_mask) != '0)
      fail($sformatf("read of %s returns %08h resp %0d, expected %08h resp %0d (bits %08h)",
                     register_name(address), data, response, read_expected, read_expected_response, read_mask));
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    logic [1:0] expected;
    expected = address[11:2] <= 10'h007 ? OKAY : SLVERR;
    axi_write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("write of %s returns resp %0d, expected %0d", register_name(address), response, expected));
  endtask

  task automatic check_counters();
    read_check(ADDR_PAGES_IN);
    read_check(ADDR_PAGES_OUT);
    read_check(ADDR_PAGES_RAW);
    read_check(ADDR_BYTES_OUT);
    read_check(ADDR_FRAME_ERRORS);
    read_check(ADDR_STATUS);
  endtask

  // Runs of case pages, back to back
  task automatic run_case(string name, int generated);
    load_case(name);
    dip_check = 1'b1;
    for (int page = 0; page < case_pages; page++)
      push_page(page);
    for (int page = 0; page < generated; page++)
      push_generated_page(1'b0);
    wait_drained((case_pages + generated) * 1200 + 2000);
  endtask

  task automatic test_workload();
    real mean;
    int first;
    load_case("workload");
    dip_check = 1'b1;
    for (int page = 0; page < case_pages; page++)
      push_page(page);
    wait_drained(case_pages * 1200 + 2000);

    // Pages 0 and 1 fill both input slots at once; the rate is taken after them.
    first = 2;
    if (page_starts.size() < first + 8)
      fail($sformatf("only %0d pages started, 10 or more are needed for the rate", page_starts.size()));
    else begin
      mean = real'(page_starts[page_starts.size() - 1] - page_starts[first]) / real'(page_starts.size() - 1 - first);
      $display("pages %0d to %0d started every %0.1f cycles", first, page_starts.size() - 1, mean);
      $display("FIGURE page_cycles %0.1f", mean);
    end
    check_counters();
  endtask

  task automatic test_raw_after_zero();
    load_case("raw_after_zero");

    // egress free when the raw page is decided
    dip_check = 1'b1;
    for (int page = 0; page < case_pages; page++)
      push_page(page);
    wait_drained(case_pages * 1200 + 2000);

    // egress held back, then released
    dip_check = 1'b0;
    out_mode = OUT_LOW;
    for (int page = 0; page < case_pages; page++)
      push_page(page);
    wait_cycles(1500);
    out_mode = OUT_HIGH;
    wait_drained(case_pages * 1200 + 2000);
    if (raw_seen == 0)
      fail("no raw page in the case");
    check_counters();
  endtask

  task automatic test_exact512();
    run_case("exact512", 0);
    if (exact_seen == 0)
      fail("no compressed page of length 4096 in the case");
    check_counters();
  endtask

  task automatic test_backpressure();
    int pages;
    load_case("workload");
    pages = case_pages < 8 ? case_pages : 8;
    in_random = 1'b1;
    in_percent = 70;
    out_mode = OUT_RANDOM;

    // raw pages in a row, which drain from both input slots
    for (int page = 0; page < pages; page++) begin
      push_page(page);
      if (page == 2 || page == 3)
        push_generated_page(1'b1);
    end

    // Vary how often egress takes a beat, with stretches of none
    while (ingress_queue.size() != 0 || completed.size() != 0) begin
      case ($urandom % 4)
        0: out_percent = 0;
        1: out_percent = 30;
        2: out_percent = 70;
        default: out_percent = 100;
      endcase
      wait_cycles(100 + $urandom % 300);
      if (edge_count > WATCHDOG_CYCLES - 4000)
        break;
    end
    out_mode = OUT_HIGH;
    in_random = 1'b0;
    wait_drained(4000);
    check_counters();
  endtask

  task automatic test_framing();
    load_case("smoke");
    in_random = 1'b1;
    in_percent = 80;

    // position 0 without in_first
    push_marked(0, 0, 1'b0, 1'b0);
    push_marked(0, 1, 1'b0, 1'b1);

    // in_first at position 100
    push_phrases(0, 0, 99);
    push_page(1);

    // in_last at position 200
    push_phrases(2, 0, 199);
    push_marked(2, 200, 1'b0, 1'b1);

    // position 511 without in_last, after a pause
    push_phrases(3, 0, PHRASES - 2);
    pause_ingress(12);
    push_marked(3, PHRASES - 1, 1'b0, 1'b0);

    // in_first with in_last at position 511, after a pause. The page held at
    // 511 must neither start early nor reach egress once it is discarded.
    push_phrases(4, 0, PHRASES - 2);
    pause_ingress(12);
    push_marked(5, 0, 1'b1, 1'b1);
    push_phrases(5, 1, PHRASES - 1);

    // in_first with in_last at position 301
    push_phrases(6, 0, 300);
    push_marked(7, 0, 1'b1, 1'b1);
    push_phrases(7, 1, PHRASES - 1);

    // a clean page to end
    push_page(8);

    wait_cycles(20);
    read_check(ADDR_FRAME_ERRORS);
    wait_drained(12000);
    in_random = 1'b0;
    if (frame_errors != 32'd7 || pages_in != 32'd5)
      fail($sformatf("framing sequence gave %0d errors and %0d pages in the reference, not 7 and 5", frame_errors, pages_in));
    check_counters();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_ctrl;
    logic [1:0] read_result;
    logic [1:0] write_result;
    int same_edge;
    load_case("workload");

    // reset values
    for (int i = 0; i < 8; i++)
      read_check(12'(4 * i));

    // outside the map, and the low address bits
    read_check(12'h020);
    read_check(12'h7FC);
    read_check(12'hFFC);
    write_check(12'h020, 32'hFFFF_FFFF, 4'hF);
    write_check(12'h804, 32'hFFFF_FFFF, 4'hF);
    read_check(12'h001);
    read_check(12'h006);
    read_check(12'h01F);

    // byte strobes on CTRL
    write_check(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0010);
    read_check(ADDR_CTRL);
    write_check(ADDR_CTRL, 32'h0000_0000, 4'b1100);
    read_check(ADDR_CTRL);
    write_check(ADDR_CTRL, 32'h1234_5678, 4'b0001);
    read_check(ADDR_CTRL);
    write_check(ADDR_CTRL, 32'hFFFF_A5FF, 4'b1111);
    read_check(ADDR_CTRL);
    write_check(ADDR_CTRL + 12'h3, 32'h0000_3C01, 4'b0011);
    read_check(ADDR_CTRL);

    // read-only registers ignore writes
    for (int i = 0; i < 8; i++)
      if (i != 1)
        write_check(12'(4 * i), 32'hFFFF_FFFF, 4'hF);
    for (int i = 0; i < 8; i++)
      read_check(12'(4 * i));

    // read and write of CTRL, the read offered 0 to 3 aclk cycles after the write
    same_edge = 0;
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] written;
      written = {16'h0, 8'(8'h61 + delay), 8'h01};
      old_ctrl = ctrl_model;
      fork
        axi_write(ADDR_CTRL, written, 4'hF, write_result);
        begin
          repeat (delay)
            axi_step();
          axi_read(ADDR_CTRL, data, read_result);
        end
      join
      if (read_accept_edge == write_accept_edge)
        same_edge++;
      if (read_accept_edge <= write_accept_edge && data != old_ctrl)
        fail($sformatf("CTRL read with a write in the same cycle returns %08h, expected %08h", data, old_ctrl));
      if (read_accept_edge > write_accept_edge && data != (written & CTRL_BITS))
        fail($sformatf("CTRL read after a write returns %08h, expected %08h", data, written & CTRL_BITS));
    end
    if (same_edge == 0)
      fail("no read of CTRL was accepted at the edge of a write");

    // responses held until taken, with no new transfer meanwhile
    rready_delay = 3;
    bready_delay = 3;
    read_check(ADDR_ID);
    write_check(ADDR_CTRL, 32'h0000_4201, 4'hF);
    rready_delay = 0;
    bready_delay = 0;
    hold_check();

    // counters against traffic, read while they count
    for (int page = 0; page < 4; page++)
      push_page(page);
    while (ingress_queue.size() != 0 || completed.size() != 0) begin
      read_check(ADDR_BYTES_OUT);
      read_check(ADDR_PAGES_OUT);
      read_check(ADDR_STATUS);
      read_check(ADDR_PAGES_IN);
      if (edge_count > WATCHDOG_CYCLES - 4000)
        break;
    end
    wait_drained(4000);
    check_counters();

    // CORE_BUSY alone while a lone page is compressed
    push_page(3);
    wait (completed.size() == 1);
    wait_cycles(100);
    axi_read(ADDR_STATUS, data, read_result);
    if (data != 32'h0000_0002)
      fail($sformatf("STATUS is %08h 100 cycles after a lone page completed at ingress, expected 00000002", data));
    wait_drained(4000);

    // ENABLE = 0 lets the page in progress finish and holds the next
    push_page(0);
    push_page(1);
    wait (position == 100);
    write_check(ADDR_CTRL, 32'h0000_4200, 4'hF);
    wait (position == 0);
    wait_cycles(600);
    if (ingress_queue.size() != PHRASES)
      fail($sformatf("%0d beats of the held page left, expected %0d", ingress_queue.size(), PHRASES));
    read_check(ADDR_STATUS);
    read_check(ADDR_PAGES_IN);
    write_check(ADDR_CTRL, 32'h0000_4201, 4'hF);
    begin
      int cycles;
      cycles = 0;
      while (ingress_queue.size() == PHRASES) begin
        @(negedge clk);
        if (++cycles > 8) begin
          fail("ingress did not resume within 8 cycles of ENABLE = 1");
          break;
        end
      end
    end
    wait_drained(4000);
    check_counters();
  endtask

  // Check that no read or write is taken while a response waits
  task automatic hold_check();
    logic [31:0] data;
    logic [1:0] response;

    // read response held, second read offered
    axi_step();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    axi_settle();
    while (!s_axi_arready) begin
      axi_step();
      axi_settle();
    end
    axi_step();
    s_axi_araddr = ADDR_CTRL;
    for (int i = 0; i < 4; i++) begin
      axi_settle();
      if (!s_axi_rvalid)
        fail("rvalid fell before rready");
      if (s_axi_arready)
        fail("read accepted while rvalid is high");
      axi_step();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    axi_settle();
    if (s_axi_rdata != ID_VALUE)
      fail($sformatf("held read of ID returns %08h", s_axi_rdata));
    axi_step();
    s_axi_rready = 1'b0;

    // write response held, second write offered
    axi_step();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h0000_4201;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    axi_settle();
    while (!(s_axi_awready && s_axi_wready)) begin
      axi_step();
      axi_settle();
    end
    axi_step();
    s_axi_wdata = 32'h0000_9901;
    for (int i = 0; i < 4; i++) begin
      axi_settle();
      if (!s_axi_bvalid)
        fail("bvalid fell before bready");
      if (s_axi_awready || s_axi_wready)
        fail("write accepted while bvalid is high");
      axi_step();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    axi_step();
    s_axi_bready = 1'b0;
    axi_read(ADDR_CTRL, data, response);
    if (data != 32'h0000_4201)
      fail($sformatf("CTRL is %08h after a write offered while bvalid was high, expected 00004201", data));
  endtask

  // Core reset alone, while ingress refills the input slot that a raw page is leaving
  task automatic test_core_reset();
    int cycles;
    longint release_base;
    load_case("workload");
    write_check(ADDR_CTRL, 32'h0000_3C01, 4'hF);

    for (int page = 0; page < 6; page++)
      push_page(page);
    cycles = 0;
    do begin
      @(negedge clk);
      if (++cycles > 6000) begin
        fail("no cycle found with a page in ingress and a raw page at egress");
        return;
      end
    end while (!(out_in_page && out_descriptor[48] && out_count >= 100 && position > 0 && in_ready && out_valid));

    // assert between edges; the handshakes must fall at once
    #(settle_ns);
    rst_n = 1'b0;
    core_reset_check = 1'b1;
    #0.010;
    if (in_ready || out_valid)
      fail($sformatf("in_ready %0b out_valid %0b just after rst_n fell", in_ready, out_valid));
    ingress_queue.delete();

    // AXI during the core reset
    wait_cycles(2);
    read_check(ADDR_CTRL);
    read_check(ADDR_PAGES_IN);
    read_check(ADDR_BYTES_OUT);
    read_check(ADDR_STATUS);
    write_check(ADDR_CTRL, 32'h0000_C301, 4'hF);
    read_check(ADDR_CTRL);
    read_check(ADDR_ID);

    // release with a page waiting at ingress
    push_page(2);
    push_page(3);
    @(negedge clk);
    #(settle_ns);
    release_base = edge_count;
    last_start_edge = 0;
    core_release_edge = release_base + 2;
    rst_n = 1'b1;
    // The synchroniser releases on the second edge after the pin rises and the
    // handshake registers can first set on the third, so the fourth edge
    // takes the first beat.
    wait (last_start_edge > release_base);
    if (last_start_edge != release_base + 4)
      fail($sformatf("first beat after the core reset taken %0d edges after rst_n rose, expected 4", last_start_edge - release_base));
    core_reset_check = 1'b0;
    wait_drained(4000);
    check_counters();
    read_check(ADDR_CTRL);
  endtask

  // AXI reset alone, with pages streaming
  task automatic axi_reset_pulse(int cycles);
    aresetn = 1'b0;
    ctrl_reset_edges = 2;
    ctrl_pending = 1'b0;
    #0.010;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("just after aresetn fell: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      axi_step();
      s_axi_arvalid = 1'b1;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      axi_settle();
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("an AXI handshake is high while aresetn is low");
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // Release aresetn and offer a read or a write at once; gives the aclk edge of the transfer
  task automatic axi_release(bit write, output longint accepted);
    longint base;
    axi_step();
    axi_settle();
    base = aclk_edge_count;
    aresetn = 1'b1;
    if (write) begin
      s_axi_awaddr = ADDR_CTRL;
      s_axi_wdata = 32'h0000_7701;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = ADDR_CTRL;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    accepted = 0;
    for (int i = 0; i < 8 && accepted == 0; i++) begin
      axi_step();
      axi_settle();
      if (write ? (s_axi_awready && s_axi_wready) : s_axi_arready)
        accepted = aclk_edge_count + 1 - base;
    end
    if (accepted == 0) begin
      fail($sformatf("%s not accepted after aresetn rose", write ? "write" : "read"));
      return;
    end
    // fourth aclk edge, as for the core reset
    if (accepted != 4)
      fail($sformatf("%s after the AXI reset taken at aclk edge %0d after aresetn rose, expected 4", write ? "write" : "read", accepted));
    if (write) begin
      ctrl_next = 32'h0000_7701;
      ctrl_pending = 1'b1;
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_settle();
    if (write ? !s_axi_bvalid : !s_axi_rvalid)
      fail("no response in the cycle after the first transfer after the AXI reset");
    if (!write && (s_axi_rdata != CTRL_RESET || s_axi_rresp != OKAY))
      fail($sformatf("first read of CTRL after the AXI reset returns %08h resp %0d", s_axi_rdata, s_axi_rresp));
    if (write && s_axi_bresp != OKAY)
      fail("first write after the AXI reset returns an error");
    axi_step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic test_axi_reset();
    longint accepted;
    load_case("smoke");
    for (int page = 0; page < 5; page++)
      push_page(page);

    // mid-write, with a read response waiting
    write_check(ADDR_CTRL, 32'h0000_5A01, 4'hF);
    wait (position == 200);
    axi_step();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    axi_settle();
    while (!s_axi_arready) begin
      axi_step();
      axi_settle();
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h0000_A501;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    axi_settle();
    while (!(s_axi_awready && s_axi_wready)) begin
      if (!s_axi_rvalid)
        fail("rvalid fell before rready");
      axi_step();
      axi_settle();
    end
    axi_reset_pulse(6);
    axi_release(1'b0, accepted);
    read_check(ADDR_CTRL);

    // with a write response waiting
    axi_step();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h0000_1101;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    axi_settle();
    while (!(s_axi_awready && s_axi_wready)) begin
      axi_step();
      axi_settle();
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_settle();
    if (!s_axi_bvalid)
      fail("bvalid low in the cycle after a write");
    axi_reset_pulse(5);
    axi_release(1'b1, accepted);
    read_check(ADDR_CTRL);

    // ENABLE returns to 1 with the reset
    write_check(ADDR_CTRL, 32'h0000_0000, 4'hF);
    wait (position == 0);
    wait_cycles(300);
    axi_step();
    axi_settle();
    axi_reset_pulse(3);
    axi_step();
    axi_settle();
    aresetn = 1'b1;
    wait_drained(6000);
    read_check(ADDR_CTRL);
    check_counters();
  endtask

  // Each reset reaches the other clock domain only at edges of its own clock
  task automatic test_reset_crossing();
    logic [31:0] expected;

    // aresetn falls with ENABLE 0 and both input slots free, 300 ps after an
    // aclk edge, so the next clk edge is not an aclk edge
    load_case("smoke");
    write_check(ADDR_CTRL, 32'h0000_0000, 4'hF);
    wait_cycles(8);
    if (in_ready || position != 0)
      fail($sformatf("in_ready %0b at position %0d with ENABLE 0", in_ready, position));
    @(posedge aclk);
    #0.300;
    aresetn = 1'b0;
    ctrl_reset_edges = 2;
    ctrl_pending = 1'b0;
    @(posedge clk);
    #(settle_ns);
    if (aclk || in_ready)
      fail($sformatf("in_ready %0b at the clk edge after aresetn fell, with aclk %0b", in_ready, aclk));

    // ENABLE is 1 from the second aclk edge after the fall, and in_ready
    // follows by the second clk edge after that
    repeat (2) @(posedge aclk);
    repeat (2) @(posedge clk);
    #(settle_ns);
    if (!in_ready)
      fail("in_ready low two clk edges after the second aclk edge after aresetn fell");
    axi_step();
    axi_settle();
    aresetn = 1'b1;
    wait_cycles(8);
    read_check(ADDR_CTRL);

    // rst_n falls 20 ps before the aclk edge that accepts a read of PAGES_IN
    push_page(0);
    push_page(1);
    wait_drained(4000);
    axi_step();
    s_axi_araddr = ADDR_PAGES_IN;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    axi_settle();
    while (!s_axi_arready) begin
      axi_step();
      axi_settle();
    end
    expected = pages_in;
    #(low_ns - settle_ns - 0.020);
    rst_n = 1'b0;
    core_reset_check = 1'b1;
    axi_step();
    s_axi_arvalid = 1'b0;
    axi_settle();
    if (!s_axi_rvalid || s_axi_rdata != expected)
      fail($sformatf("read of PAGES_IN taken as rst_n fell returns valid %0b data %08h, expected %08h",
                     s_axi_rvalid, s_axi_rdata, expected));
    axi_step();
    s_axi_rready = 1'b0;

    // later reads in the reset return 0
    read_check(ADDR_PAGES_IN);
    read_check(ADDR_STATUS);

    @(negedge clk);
    #(settle_ns);
    core_release_edge = edge_count + 2;
    rst_n = 1'b1;
    wait_cycles(4);
    core_reset_check = 1'b0;
    check_counters();
    push_page(2);
    wait_drained(4000);
    check_counters();
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    make_pools();
    #0.1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(8);
    #(settle_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "boundary": begin
        run_case(test_name, 4);
        run_case("sweep", 0);
        check_counters();
      end
      "forwarding", "tail", "smoke": begin
        run_case(test_name, 0);
        check_counters();
      end
      "raw_after_zero": test_raw_after_zero();
      "exact512": test_exact512();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_crossing": test_reset_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d pages checked at egress, %0d raw", pages_checked, raw_seen);
    if (pages_checked == 0)
      fail("no page was checked");
    finish_run();
  end

endmodule
