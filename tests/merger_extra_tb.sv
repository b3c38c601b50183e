// Merger acquisition, readout and reset testbench
`timescale 1ns/1ps

module merger_extra_tb;
  import merger_model_pkg::*;

  localparam real LINK_HIGH = 3.119;
  localparam real LINK_LOW = 3.118;
  localparam real AHB_PERIOD = 20.0;
  localparam int MAX_CROSSINGS = 8192;
  localparam bit [35:0] ALL_LINKS = '1;

  // clocks and resets
  real core_period = 6.666;
  logic clk_link = 0;
  logic clk_core = 0;
  logic clk_ahb = 0;
  logic rst_link_n = 0;
  logic rst_core_n = 0;
  logic rst_ahb_n = 0;

  // ports
  logic [575:0] lnk_data = '0;
  logic [35:0] lnk_sof = '0;
  wire [127:0] fwd_data;
  wire [7:0] fwd_sof;
  wire ro_valid;
  wire [1:0] ro_hit;
  wire [3:0] ro_tag;
  wire [383:0] ro_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  // the bridge is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  merger dut (
    .clk_link(clk_link), .rst_link_n(rst_link_n), .lnk_data(lnk_data), .lnk_sof(lnk_sof),
    .fwd_data(fwd_data), .fwd_sof(fwd_sof),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .ro_valid(ro_valid), .ro_hit(ro_hit), .ro_tag(ro_tag), .ro_data(ro_data),
    .clk_ahb(clk_ahb), .rst_ahb_n(rst_ahb_n),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #4.0;
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1.5;
    forever begin
      clk_link = 1;
      #(LINK_HIGH);
      clk_link = 0;
      #(LINK_LOW);
    end
  end

  initial begin
    #6.5;
    forever begin
      clk_ahb = 1;
      #(AHB_PERIOD / 2.0);
      clk_ahb = 0;
      #(AHB_PERIOD / 2.0);
    end
  end

  // checks and progress
  string test_name = "acquire_each";
  bit debug = 0;
  int seed = 1;
  int checks = 0;
  int failures = 0;
  int max_prints = 40;

  function automatic void check(bit ok, string what);
    checks++;
    if (ok) return;
    failures++;
    if (failures <= max_prints) $display("CHECK FAIL [%0.1f ns] %s", $realtime, what);
  endfunction

  function automatic string choose(bit first, string if_set, string if_clear);
    return first ? if_set : if_clear;
  endfunction

  function automatic void progress(string what);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, what);
  endfunction

  // seeded hash
  function automatic int unsigned scramble(int unsigned x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic int unsigned pick(int unsigned a, int unsigned b);
    return scramble(a * 32'h9E3779B9 + scramble(b + 32'(seed) * 32'h85EBCA6B));
  endfunction

  // register and hit models
  merger_regs regs = new();
  merger_hit_model hit_model = new();

  // Link traffic. Every sending link carries the same crossing in the same
  // link cycles, and crossing c has tag (tag_base + c) mod 16.
  int tag_base = 0;
  bit sending = 0;
  bit [35:0] links_sending = ALL_LINKS;
  bit [35:0] participants = ALL_LINKS;
  bit [35:0] bad_tag_links = 0;
  bit one_hit_per_link = 1;
  int record_gap = 0;
  int gap_left = 0;
  int next_crossing = 0;
  int record_word = -1;
  int record_crossing = 0;
  int link_edges = 0;
  bit last_word_on_links = 0;
  event last_word_sampled;
  bit [35:0] crossing_links[MAX_CROSSINGS];

  function automatic bit [3:0] tag_of(int c);
    return 4'(tag_base + c);
  endfunction

  function automatic bit [31:0] sent_primitive(int c, int i, int p);
    int unsigned h = pick(c * 72 + i * 2 + p, 11);
    bit [31:0] w = 0;
    w[31] = one_hit_per_link ? p == ((c + i) & 1) : h[31:30] != 0;
    w[30:27] = h[3:0];
    w[26:19] = h[11:4];
    w[18:12] = h[18:12];
    w[11:8] = tag_of(c);
    w[7:0] = h[29:22];
    return w;
  endfunction

  always @(negedge clk_link) begin
    if (record_word < 0 && gap_left > 0) begin
      gap_left--;
    end else if (record_word < 0 && sending) begin
      record_word = 0;
      record_crossing = next_crossing;
      crossing_links[next_crossing % MAX_CROSSINGS] = participants & links_sending & ~bad_tag_links;
      next_crossing++;
    end
    for (int i = 0; i < LINKS; i++) begin
      bit [15:0] word;
      bit [31:0] p;
      bit sof;
      word = 16'(scramble(link_edges * 64 + i));
      sof = 0;
      if (record_word >= 0 && links_sending[i]) begin
        p = sent_primitive(record_crossing, i, record_word >> 1);
        if (bad_tag_links[i] && record_word >= 2) p[11:8] = p[11:8] + 4'd3;
        word = record_word[0] ? p[15:0] : p[31:16];
        sof = record_word == 0;
      end
      lnk_data[16*i +: 16] = word;
      lnk_sof[i] = sof;
    end
    last_word_on_links = record_word == 3;
    if (record_word == 3) gap_left = record_gap;
    if (record_word >= 0) record_word = record_word == 3 ? -1 : record_word + 1;
  end

  // mark the link edge that samples the last word of a record
  always @(posedge clk_link) begin
    link_edges++;
    if (last_word_on_links) -> last_word_sampled;
  end

  // stop after the record on the links, and wait for it to end
  task automatic traffic_pause();
    sending = 0;
    while (record_word >= 0) @(negedge clk_link);
  endtask

  task automatic wait_records(int count);
    repeat (4 * count) @(posedge clk_link);
  endtask

  task automatic wait_last_word();
    @(last_word_sampled);
  endtask

  // Readout scoreboard. Every crossing is streamed once and in order, so the
  // stream must follow the crossings sent, each with its own tag and hits.
  int first_crossing = 0;
  int stream_next = -1;
  int streamed = 0;
  int stream_word = 0;
  bit [3:0] stream_tag;
  bit [31:0] stream_words[BANKS * 3];

  function automatic void expected_words(int c, output bit [31:0] words[BANKS * 3]);
    bit [31:0] prim[LINKS * 2];
    bit [35:0] links = crossing_links[c % MAX_CROSSINGS];
    for (int i = 0; i < LINKS; i++)
      for (int p = 0; p < 2; p++) prim[2 * i + p] = links[i] ? sent_primitive(c, i, p) : 32'd0;
    hit_model.compute(regs, prim);
    words = hit_model.word;
  endfunction

  function automatic bit crossing_matches(int c, bit [3:0] tag);
    bit [31:0] words[BANKS * 3];
    if (c < 0 || c >= next_crossing) return 0;
    expected_words(c, words);
    return tag == tag_of(c) && words == stream_words;
  endfunction

  function automatic void score_crossing();
    bit [31:0] words[BANKS * 3];
    int c = stream_next;
    int wrong = 0;
    int first_wrong = -1;
    int found = -1;
    if (c < 0 || c >= next_crossing) begin
      check(0, $sformatf("crossing with tag %0d streamed where none is due (next %0d, %0d sent)", stream_tag, c, next_crossing));
      return;
    end
    expected_words(c, words);
    foreach (words[k]) if (words[k] != stream_words[k]) begin
      wrong++;
      if (first_wrong < 0) first_wrong = k;
    end
    if (stream_tag != tag_of(c) || wrong > 0) begin
      for (int d = -40; d <= 40 && found < 0; d++) if (d != 0 && crossing_matches(c + d, stream_tag)) found = c + d;
      check(0, $sformatf("streamed crossing %0d: tag %0d, expected %0d; %0d of 36 words differ%s%s",
                         c, stream_tag, tag_of(c), wrong,
                         first_wrong < 0 ? "" : $sformatf(", bank %0d hit %0d is %08h, expected %08h", first_wrong / 3, first_wrong % 3,
                                                          stream_words[first_wrong], words[first_wrong]),
                         found < 0 ? "" : $sformatf("; it is crossing %0d", found)));
    end else begin
      checks++;
    end
    stream_next++;
    streamed++;
  endfunction

  bit monitors_on = 0;

  always @(posedge clk_core) begin
    if (!monitors_on) begin
      stream_word = 0;
    end else if (!rst_core_n) begin
      check(!ro_valid && ro_hit == 0 && ro_tag == 0 && ro_data == 0, "readout outputs low in a core reset");
      stream_word = 0;
    end else if (ro_valid) begin
      if (ro_hit != 2'(stream_word)) check(0, $sformatf("readout hit %0d where hit %0d is due", ro_hit, stream_word));
      if (stream_word == 0) stream_tag = ro_tag;
      else if (ro_tag != stream_tag) check(0, $sformatf("readout tag changes from %0d to %0d within a crossing", stream_tag, ro_tag));
      for (int b = 0; b < BANKS; b++) stream_words[3 * b + ro_hit] = ro_data[32 * b +: 32];
      if (ro_hit == 2) begin
        score_crossing();
        stream_word = 0;
      end else begin
        stream_word = ro_hit + 1;
      end
    end else begin
      if (stream_word != 0) check(0, $sformatf("readout stops after hit %0d", stream_word - 1));
      if (ro_hit != 0 || ro_tag != 0 || ro_data != 0) check(0, "readout outputs not zero while ro_valid is low");
      stream_word = 0;
    end
  end

  // AHB outputs of the bridge in its own reset
  always @(posedge clk_ahb) if (monitors_on && !rst_ahb_n) begin
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == 0, $sformatf("AHB outputs in rst_ahb_n: hreadyout %0b, hresp %0b, hrdata %08h",
                                                                  ahb_hreadyout, ahb_hresp, ahb_hrdata));
  end

  // AHB-Lite master, one transfer at a time
  real address_time = 0.0;
  int access_cycles = 0;
  bit access_abandoned = 0;

  task automatic ahb_access_now(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                                input bit [2:0] size = 3'd2);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'(addr);
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    @(posedge clk_ahb);
    address_time = $realtime;
    access_cycles = 0;
    access_abandoned = 0;
    @(negedge clk_ahb);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(posedge clk_ahb);
      access_cycles++;
      if (!rst_ahb_n) begin
        access_abandoned = 1;
        break;
      end
      if (ahb_hreadyout) break;
      if (access_cycles > 400) begin
        check(0, $sformatf("AHB access to %03h hangs", addr));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (debug) $display("[%0.1f ns] AHB %s %03h %08h -> %08h%s, %0d cycles", address_time, choose(write, "write", "read"), addr, wdata, rdata,
                        choose(error, " ERROR", ""), access_cycles);
    if (write && !error && !access_abandoned && size == 3'd2) regs.write(addr, wdata);
  endtask

  task automatic ahb_access(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                            input bit [2:0] size = 3'd2);
    @(negedge clk_ahb);
    ahb_access_now(write, addr, wdata, rdata, error, size);
  endtask

  task automatic ahb_write(int addr, bit [31:0] data);
    bit [31:0] r;
    bit e;
    ahb_access(1, addr, data, r, e);
    check(!e, $sformatf("write of %08h to %03h answered ERROR", data, addr));
  endtask

  task automatic ahb_read(int addr, output bit [31:0] data);
    bit e;
    ahb_access(0, addr, 0, data, e);
    check(!e, $sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic ahb_expect(int addr, bit [31:0] expected, string what);
    bit [31:0] r;
    ahb_read(addr, r);
    check(r == expected, $sformatf("%s: %03h reads %08h, expected %08h", what, addr, r, expected));
  endtask

  // resets, each at its minimum length or longer
  task automatic reset_all();
    traffic_pause();
    rst_link_n = 0;
    rst_core_n = 0;
    rst_ahb_n = 0;
    regs.reset();
    stream_next = -1;
    #40.0;
    monitors_on = 1;
    #60.0;
    rst_link_n = 1;
    rst_core_n = 1;
    rst_ahb_n = 1;
    repeat (6) @(posedge clk_ahb);
  endtask

  task automatic link_reset_pulse();
    @(negedge clk_link);
    rst_link_n = 0;
    #32.0;
    rst_link_n = 1;
    repeat (4) @(posedge clk_link);
  endtask

  // constants: one theta band of ten for every three local links, in zones 0 to 2
  task automatic program_constants(bit with_phi);
    for (int s = 0; s < STATIONS; s++)
      for (int z = 0; z < 3; z++) ahb_write(ADDR_ZONE + 16 * s + 4 * z, {17'd0, 7'(10 * z + 9), 1'b0, 7'(10 * z)});
    for (int i = 0; i < LINKS; i++) begin
      int local_link = i % 9;
      ahb_write(ADDR_THETA_CONST + 8 * i, {18'd0, 6'd0, 1'b0, 7'(10 * (local_link / 3) + local_link % 3 * 3)});
      if (with_phi) ahb_write(ADDR_PHI_CONST + 8 * i, {1'(i & 1), 7'd0, 8'(16 + i), 3'd0, 13'(pick(i, 5))});
    end
  endtask

  // wait for the aligner to lock, by STATUS.acquiring
  task automatic wait_tracking(string what, output bit ok);
    bit [31:0] r;
    ok = 0;
    for (int k = 0; k < 40 && !ok; k++) begin
      ahb_read(ADDR_STATUS, r);
      ok = r[0] == 0;
    end
    check(ok, $sformatf("%s: STATUS.acquiring still set", what));
  endtask

  task automatic wait_streamed(int count, string what);
    int target = streamed + count;
    int k = 0;
    while (streamed < target && k < 4000) begin
      @(posedge clk_core);
      k++;
    end
    check(streamed >= target, $sformatf("%s: %0d of %0d crossings streamed", what, count - (target - streamed), count));
  endtask

  task automatic expect_lock(bit [35:0] expected, string what);
    bit [31:0] lo;
    bit [31:0] hi;
    ahb_read(ADDR_LOCK_LO, lo);
    ahb_read(ADDR_LOCK_HI, hi);
    check(lo == expected[31:0] && hi == {28'd0, expected[35:32]},
          $sformatf("%s: LOCK reads %01h_%08h, expected %09h", what, hi[3:0], lo, expected));
  endtask

  // Change the enabled links with the links idle. The links enabled now are
  // masked first, so that a new link never joins a locked one and every
  // change starts a vote.
  task automatic write_mask(bit [35:0] to_enabled);
    bit [35:0] target = ~to_enabled;
    bit single = $onehot(to_enabled);
    if (~regs.mask[31:0] != 0) ahb_write(ADDR_MASK_LO, single && to_enabled[31:0] != 0 ? target[31:0] : 32'hFFFF_FFFF);
    if (~regs.mask[35:32] != 0) ahb_write(ADDR_MASK_HI, single && to_enabled[35:32] != 0 ? {28'd0, target[35:32]} : 32'hF);
    if (regs.mask[31:0] != target[31:0]) ahb_write(ADDR_MASK_LO, target[31:0]);
    if (regs.mask[35:32] != target[35:32]) ahb_write(ADDR_MASK_HI, {28'd0, target[35:32]});
  endtask

  // start the bench from reset with the links idle
  task automatic bench_start(int delay, bit with_phi);
    reset_all();
    ahb_expect(ADDR_ID, ID_VALUE, "identifier");
    ahb_write(ADDR_DELAY, delay);
    program_constants(with_phi);
    stream_next = next_crossing;
    streamed = 0;
    progress($sformatf("constants written, DELAY %0d, first crossing %0d", delay, next_crossing));
  endtask

  // stop the traffic and let the readout stream all but the last DELAY crossings
  task automatic finish_stream(string what);
    bit [31:0] r;
    int sent;
    traffic_pause();
    repeat (200) @(posedge clk_core);
    ahb_write(ADDR_DELAY, 1);
    repeat (400) @(posedge clk_core);
    sent = next_crossing - first_crossing;
    check(streamed == sent - 1, $sformatf("%s: %0d of %0d crossings streamed, expected all but the last", what, streamed, sent));
    ahb_read(ADDR_CROSSINGS, r);
    check(r == sent, $sformatf("%s: CROSSINGS reads %0d, %0d sent", what, r, sent));
  endtask

  // Acquisition, link by link. With one link enabled the vote must lock it,
  // LOCK must show it alone, and its records must stream without a gap.
  task automatic single_link_acquisitions();
    int order[LINKS];
    bit [35:0] enabled = 0;
    bit ok;
    foreach (order[i]) order[i] = i;
    for (int i = LINKS - 1; i > 0; i--) begin
      int j = pick(i, 21) % (i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int n = 0; n < LINKS; n++) begin
      bit [35:0] next_enabled = 36'd1 << order[n];
      traffic_pause();
      repeat (24) @(posedge clk_core);
      write_mask(next_enabled);
      enabled = next_enabled;
      participants = enabled;
      sending = 1;
      wait_tracking($sformatf("link %0d alone", order[n]), ok);
      expect_lock(enabled, $sformatf("link %0d alone, once tracking", order[n]));
      wait_streamed(2, $sformatf("link %0d alone", order[n]));
      if (n % 6 == 5) progress($sformatf("%0d single-link acquisitions", n + 1));
    end
    traffic_pause();
    repeat (24) @(posedge clk_core);
    write_mask(ALL_LINKS);
    participants = ALL_LINKS;
    sending = 1;
    wait_tracking("all links", ok);
    expect_lock(ALL_LINKS, "all links, once tracking");
  endtask

  // One acquisition of all links after a link reset, with a read of LOCK_LO
  // (or LOCK_HI) whose address phase follows the restart of the links by
  // lead_ns. A read that lands between the vote and the next decision sees the
  // vote's own result, so it must show every link or none.
  task automatic lock_probe(real lead_ns, bit high, output int seen);
    bit [31:0] r;
    bit error;
    bit [31:0] full;
    bit ok;
    traffic_pause();
    repeat (20) @(posedge clk_core);
    link_reset_pulse();
    @(posedge clk_ahb);
    #(AHB_PERIOD * 12 - lead_ns);
    sending = 1;
    #(lead_ns - AHB_PERIOD / 2.0);
    ahb_access_now(0, high ? ADDR_LOCK_HI : ADDR_LOCK_LO, 0, r, error);
    check(!error, "LOCK read answered ERROR");
    full = high ? 32'hF : 32'hFFFF_FFFF;
    seen = r == 0 ? 0 : r == full ? 1 : 2;
    check(r == 0 || r == full, $sformatf("LOCK_%s reads %08h %0.1f ns after the links restart: a vote locks every link at once",
                                         choose(high, "HI", "LO"), r, lead_ns));
    wait_tracking("after the link reset", ok);
    expect_lock(ALL_LINKS, "after the link reset, once tracking");
  endtask

  // Sweep the read across the vote's end: a coarse pass finds where LOCK
  // turns from none to all, and a fine pass steps across that edge.
  task automatic lock_sweeps();
    int seen;
    real edge_ns = -1.0;
    real lead;
    for (lead = 20.0; lead <= 300.0 && edge_ns < 0; lead += 20.0) begin
      lock_probe(lead, 0, seen);
      if (seen != 0) edge_ns = lead;
    end
    check(edge_ns > 0, "LOCK_LO never shows the vote in the coarse sweep");
    if (edge_ns < 0) return;
    progress($sformatf("coarse sweep: LOCK_LO first shows the vote with the read %0.1f ns after the restart", edge_ns));
    for (int high = 0; high < 2; high++) begin
      int first_hit = -1;
      int hits = 0;
      for (int k = 0; k < 16; k++) begin
        lead = edge_ns - 26.0 + 3.0 * k;
        lock_probe(lead, high[0], seen);
        if (seen != 0) begin
          hits++;
          if (first_hit < 0) first_hit = k;
        end
      end
      progress($sformatf("fine sweep of LOCK_%s: %0d of 16 reads after the vote, the first at step %0d", choose(high, "HI", "LO"), hits, first_hit));
      check(first_hit > 0, $sformatf("fine sweep of LOCK_%s does not straddle the vote", choose(high, "HI", "LO")));
    end
  endtask

  task automatic run_acquire_each();
    bench_start(1, 0);
    first_crossing = next_crossing;
    single_link_acquisitions();
    progress("every link acquired alone; sweeping LOCK reads across the vote of all links");
    lock_sweeps();
    wait_streamed(4, "after the sweeps");
    finish_stream("after the acquisitions");
  endtask

  // send exactly count records on the links, then stop them
  task automatic send_records(int count);
    int target = next_crossing + count;
    sending = 1;
    while (next_crossing < target) @(posedge clk_link);
    traffic_pause();
  endtask

  // Bursts at the issue rate: stop the links, hold the decisions, send a few
  // records into the held FIFOs and clear the hold. The FIFOs stay below the
  // drain level of 6, so the hold loses nothing.
  task automatic hold_burst(int records);
    bit [31:0] r;
    traffic_pause();
    ahb_write(ADDR_CTRL, 1);
    send_records(records);
    ahb_read(ADDR_STATUS, r);
    check(r[1] == 0, $sformatf("a hold with %0d records sent stays below the drain level: STATUS %08h", records, r));
    ahb_write(ADDR_CTRL, 0);
    sending = 1;
  endtask

  // restart the aligner with a link reset between two records
  task automatic reacquire();
    traffic_pause();
    repeat (20) @(posedge clk_core);
    link_reset_pulse();
    sending = 1;
  endtask

  // send count records, gap link cycles apart
  task automatic send_sparse(int count, int gap);
    int target = next_crossing + count;
    record_gap = gap;
    sending = 1;
    while (next_crossing < target) @(posedge clk_link);
    record_gap = 0;
  endtask

  // Readout with crossings in flight. After every vote the aligner issues its
  // backlog at one crossing a decision, so a link reset every 20 or so
  // crossings moves these bursts through all eight groups of the 64
  // crossings that the readout keeps. At DELAY 62 the records then come
  // 100 ns apart, so that each crossing is written before the next is issued
  // and the oldest crossings are streamed while the group after them is
  // being written.
  task automatic run_readout_delay();
    int delay;
    bit [31:0] r;
    int station_total[STATIONS];
    if (!$value$plusargs("delay=%d", delay)) delay = 4 + pick(1, 31) % 12;
    one_hit_per_link = 0;
    bench_start(delay, 1);
    first_crossing = next_crossing;
    participants = ALL_LINKS;
    sending = 1;
    wait_records(30);
    progress($sformatf("%0d crossings streamed at DELAY %0d", streamed, delay));
    for (int k = 0; k < 8; k++) begin
      wait_records(20 + k % 3);
      reacquire();
    end
    wait_records(20);
    hold_burst(3);
    wait_records(20);
    progress($sformatf("%0d crossings streamed after eight link resets and a hold", streamed));
    ahb_write(ADDR_DELAY, 62);
    wait_records(70);
    send_sparse(72, 12);
    progress($sformatf("%0d crossings streamed at DELAY 62, the last 72 sent 100 ns apart", streamed));
    ahb_write(ADDR_DELAY, delay);
    wait_records(30);
    progress($sformatf("%0d crossings streamed after DELAY went back to %0d", streamed, delay));
    finish_stream("readout");
    ahb_read(ADDR_LATENCY_MAX, r);
    check(r >= 14 && r <= 16, $sformatf("LATENCY_MAX reads %0d, expected 14 to 16", r));
    foreach (station_total[s]) station_total[s] = 0;
    for (int c = first_crossing; c < next_crossing; c++) begin
      bit [31:0] words[BANKS * 3];
      expected_words(c, words);
      foreach (station_total[s]) station_total[s] += hit_model.station_drop[s];
    end
    foreach (station_total[s]) ahb_expect(ADDR_STATION_DROP + 4 * s, saturate(station_total[s], 16'hFFFF), $sformatf("STATION_DROP[%0d]", s));
  endtask

  // AHB reset in each cycle of an access. The abandoned access may or may not
  // have been performed; the accesses after the reset must each be served once.
  localparam int PROBE_LINK = 5;

  task automatic abandoned_access(bit write, int cycle, real within_ns, int new_delay, int next_delay);
    bit [31:0] r;
    bit e;
    int old_delay = regs.delay;
    bit [31:0] phi = regs.read(ADDR_PHI_CONST + 8 * PROBE_LINK, e);
    fork
      begin
        bit [31:0] unused;
        bit error;
        if (write) ahb_access(1, ADDR_DELAY, new_delay, unused, error);
        else ahb_access(0, ADDR_PHI_CONST + 8 * PROBE_LINK, 0, unused, error);
      end
      begin
        @(posedge clk_ahb);
        repeat (cycle) @(posedge clk_ahb);
        #(within_ns);
        rst_ahb_n = 0;
      end
    join_any
    wait (!rst_ahb_n);
    disable fork;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    #85.0;
    @(negedge clk_ahb);
    rst_ahb_n = 1;

    // The first two address phases after the reset are not accepted and get
    // a zero-wait OKAY; the third is served.
    ahb_haddr = ADDR_DELAY;
    ahb_hwrite = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    @(posedge clk_ahb);
    @(negedge clk_ahb);
    ahb_hwdata = 62;
    ahb_haddr = ADDR_ID;
    ahb_hwrite = 0;
    @(posedge clk_ahb);
    check(ahb_hreadyout && !ahb_hresp, "a write in the first cycle after rst_ahb_n gets a zero-wait OKAY");
    @(negedge clk_ahb);
    ahb_hwdata = 0;
    ahb_haddr = ADDR_DELAY;
    @(posedge clk_ahb);
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == 0, $sformatf("a read in the second cycle after rst_ahb_n gets a zero-wait OKAY with data 0, not %08h",
                                                                  ahb_hrdata));
    @(negedge clk_ahb);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    access_cycles = 0;
    do begin
      @(posedge clk_ahb);
      access_cycles++;
    end while (!ahb_hreadyout && access_cycles < 400);
    r = ahb_hrdata;
    check(!ahb_hresp && access_cycles > 1, $sformatf("a read in the third cycle after rst_ahb_n is served: %0d cycles, hresp %0b",
                                                     access_cycles, ahb_hresp));
    if (write && cycle == 0 && within_ns < core_period)
      check(r == old_delay, $sformatf("DELAY reads %0d in the third cycle after an AHB reset %0.1f ns after the address phase of a write of %0d: %s",
                                      r, within_ns, new_delay, "the core cannot have seen the request through its synchronizer, so it is abandoned"));
    else
      check(r == old_delay || write && r == new_delay,
            $sformatf("DELAY reads %0d in the third cycle after an AHB reset in cycle %0d of a %s, expected %0d%s", r, cycle,
                      choose(write, "write", "read"), old_delay, write ? $sformatf(" or %0d", new_delay) : ""));
    regs.delay = r;

    // then every access is served once, with its own data
    ahb_expect(ADDR_MASK_LO, 0, $sformatf("MASK_LO after an AHB reset in cycle %0d", cycle));
    ahb_expect(ADDR_PHI_CONST + 8 * PROBE_LINK, phi, $sformatf("PHI_CONST[%0d] after an AHB reset in cycle %0d", PROBE_LINK, cycle));
    ahb_expect(ADDR_ID, ID_VALUE, $sformatf("ID after an AHB reset in cycle %0d", cycle));
    ahb_write(ADDR_DELAY, next_delay);
    ahb_expect(ADDR_DELAY, next_delay, $sformatf("DELAY written after an AHB reset in cycle %0d", cycle));
  endtask

  task automatic ahb_reset_sweep();
    int cycles;
    bit [31:0] r;
    ahb_read(ADDR_DELAY, r);
    cycles = access_cycles;
    progress($sformatf("an access takes %0d clk_ahb cycles after its address phase", cycles));
    for (int write = 0; write < 2; write++)
      for (int cycle = 0; cycle <= cycles + 1; cycle++)
        for (int part = 0; part < 2; part++)
          abandoned_access(write[0], cycle, part ? 13.0 : 6.0, 9 + cycle % 5, 3 + cycle % 4);
  endtask

  // Drop and tag error reports against a core reset. Fewer than half of the
  // links send, so no vote starts and their FIFOs fill and drop, while every
  // other link sends records whose two tags differ. The links keep sending
  // through the reset and stop one link cycle after it ends. No count may
  // remain from events before the reset, in it, or from records that start
  // in it or in the two link cycles after it.
  task automatic report_reset(bit [35:0] group, bit flip, real assert_ns, real release_ns, bit sanity);
    bit [31:0] r;
    bit [35:0] bad = 0;
    reset_core_only();
    links_sending = group;
    participants = 0;
    foreach (bad[i]) bad[i] = group[i] && i % 2 == flip;
    sending = 1;
    wait_records(11);
    bad_tag_links = bad;
    wait_records(2);

    // see that both kinds of event are counted
    if (sanity) begin
      bit [1:0] seen = 0;
      repeat (8) @(posedge clk_core);
      for (int i = 0; i < LINKS; i++) if (group[i] && !seen[bad[i]]) begin
        seen[bad[i]] = 1;
        ahb_read(ADDR_LINK_STAT + 4 * i, r);
        check(bad[i] ? r[27:24] != 0 : r[23:16] != 0, $sformatf("link %0d counts %s before the core reset: LINK_STAT %08h",
                                                            i, choose(bad[i], "tag errors", "drops"), r));
      end
    end

    // Assert and release at the given times after a record's last word.
    // Records from the assertion on carry matching tags: a record that starts
    // in the reset and ends after it is never written to its FIFO, but the
    // specification does not settle whether its tag error counts.
    wait_last_word();
    #(assert_ns);
    rst_core_n = 0;
    bad_tag_links = 0;
    #85.0;
    wait_last_word();
    #(release_ns);
    rst_core_n = 1;
    #6.0;
    sending = 0;
    traffic_pause();
    repeat (6) @(posedge clk_ahb);
    for (int i = 0; i < LINKS; i++) if (group[i]) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r == 0, $sformatf("link %0d: LINK_STAT %08h after a core reset from %0.1f to %0.1f ns after the last words of %s",
                              i, r, assert_ns, release_ns, choose(bad[i], "records with tag errors", "records dropped at a full FIFO")));
    end
    links_sending = ALL_LINKS;
  endtask

  task automatic reset_core_only();
    traffic_pause();
    rst_core_n = 0;
    regs.reset();
    stream_next = -1;
    #85.0;
    rst_core_n = 1;
    repeat (6) @(posedge clk_ahb);
  endtask

  task automatic report_reset_sweep();
    bit [35:0] group[3];
    for (int g = 0; g < 3; g++) begin
      group[g] = 0;
      for (int i = 0; i < LINKS; i++) if (i % 3 == g) group[g][i] = 1;
    end
    for (int flip = 0; flip < 2; flip++)
      for (int k = 0; k < 5; k++) begin
        real assert_ns = 0.5 + 5.0 * k;
        real release_ns = 0.5 + 5.0 * ((3 * k + 2 * flip) % 5);
        for (int g = 0; g < 3; g++) report_reset(group[g], flip[0], assert_ns, release_ns, k == 0);
        progress($sformatf("core reset from %0.1f to %0.1f ns after the last words, %s on odd links", assert_ns, release_ns,
                           choose(flip[0], "drops", "tag errors")));
      end
  endtask

  // core reset: accesses in the first cycles after it answer ERROR
  task automatic access_after_core_reset();
    bit [31:0] r;
    bit e;
    @(negedge clk_ahb);
    rst_core_n = 0;
    regs.reset();
    stream_next = -1;
    #85.0;
    @(negedge clk_ahb);
    rst_core_n = 1;
    ahb_access(1, ADDR_DELAY, 33, r, e);
    check(e, "a write that starts in the first cycle after rst_core_n answers ERROR");
    regs.delay = 8;
    repeat (6) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 8, "DELAY after a write answered ERROR");
  endtask

  // Unmapped words read as 0 and ignore writes, also where they differ from a
  // mapped register only in address bits above its block or in its zone slot.
  task automatic unmapped_accesses();
    int mapped[$];
    int holes[$];
    bit known;
    bit [31:0] value;
    for (int i = 0; i < 36; i += 7) begin
      mapped.push_back(ADDR_PHI_CONST + 8 * i);
      mapped.push_back(ADDR_THETA_CONST + 8 * i);
    end
    for (int s = 0; s < STATIONS; s++) begin
      mapped.push_back(ADDR_ZONE + 16 * s + 4 * (s % 3));
      mapped.push_back(ADDR_STATION_DROP + 4 * s);
    end
    mapped.push_back(ADDR_LINK_STAT + 4 * 9);
    mapped.push_back(ADDR_DELAY);
    mapped.push_back(ADDR_ID);
    foreach (mapped[k]) for (int high = 1; high < 4; high++) holes.push_back(mapped[k] | high << 10);
    for (int s = 0; s < STATIONS; s++) holes.push_back(ADDR_ZONE + 16 * s + 12);
    holes.push_back(ADDR_THETA_CONST + 8 * 36);
    holes.push_back(ADDR_ZONE + 16 * STATIONS);
    holes.push_back(ADDR_STATION_DROP + 4 * STATIONS);
    holes.push_back(ADDR_LINK_STAT + 4 * 36);
    holes.push_back(ADDR_CROSSINGS + 4);
    foreach (holes[k]) begin
      ahb_read(mapped[k % mapped.size()], value);
      ahb_expect(holes[k], 0, "unmapped word after a mapped one");
    end
    for (int k = 0; k < holes.size(); k += 5) ahb_write(holes[k], 32'hFFFF_FFFF);
    foreach (mapped[k]) begin
      bit [31:0] expected = regs.read(mapped[k], known);
      if (known) ahb_expect(mapped[k], expected, "mapped word after writes to unmapped ones");
    end
  endtask

  task automatic run_ahb_resets();
    bench_start(3, 1);
    first_crossing = next_crossing;
    ahb_write(ADDR_PHI_CONST + 8 * PROBE_LINK, 32'h8035_1234);
    participants = ALL_LINKS;
    sending = 1;
    wait_records(20);
    progress("unmapped and aliased addresses");
    unmapped_accesses();
    progress("rst_ahb_n in each cycle of an access, with the links running");
    ahb_reset_sweep();
    wait_records(10);
    traffic_pause();
    repeat (200) @(posedge clk_core);
    check(stream_next == next_crossing - regs.delay, $sformatf("%0d of %0d crossings streamed through the AHB resets at DELAY %0d",
                                                               stream_next - first_crossing, next_crossing - first_crossing, regs.delay));
    access_after_core_reset();
  endtask

  task automatic run_report_resets();
    reset_all();
    progress("drop and tag error reports against a core reset");
    report_reset_sweep();
  endtask

  // watchdog and run selection
  initial begin
    int limit_us = 200;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("max_prints=%d", max_prints));
    tag_base = pick(3, 7) % 16;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0d us", test_name, limit_us);
        $finish;
      end
    join_none
    progress($sformatf("seed %0d", seed));
    case (test_name)
      "acquire_each": run_acquire_each();
      "readout_delay": run_readout_delay();
      "ahb_resets": run_ahb_resets();
      "report_resets": run_report_resets();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase
    progress($sformatf("%0d checks, %0d failed", checks, failures));
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
