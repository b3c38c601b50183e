// Merger testbench
`timescale 1ns/1ps

module merger_tb;
  import merger_model_pkg::*;

  localparam int SLOTS = 4096;
  localparam int TAG0 = 10;
  localparam int FULL = 0;
  localparam int VISIBLE = 1;
  localparam int BANDS = 2;
  localparam int NO_LINK = 99;

  // clocks and resets
  logic clk_link = 0;
  logic clk_core = 0;
  logic clk_ahb = 0;
  logic rst_link_n = 1;
  logic rst_core_n = 1;
  logic rst_ahb_n = 1;
  real core_period = 6.666;
  localparam real LINK_PERIOD = 6.237;
  localparam real AHB_PERIOD = 20.0;
  localparam real LINK_FIRST_EDGE = 3.0;
  localparam real CORE_FIRST_EDGE = 5.001;
  localparam real AHB_FIRST_EDGE = 7.5;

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

  // a single slave drives the bus ready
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

  logic props_enable = 0;
  int property_failures;

  merger_props props (
    .enable(props_enable),
    .clk_core(clk_core), .clk_link(clk_link), .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n), .rst_link_n(rst_link_n), .rst_ahb_n(rst_ahb_n),
    .lnk_data(lnk_data), .lnk_sof(lnk_sof), .fwd_data(fwd_data), .fwd_sof(fwd_sof),
    .ro_valid(ro_valid), .ro_hit(ro_hit), .ro_tag(ro_tag), .ro_data(ro_data),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .failures(property_failures)
  );

  // generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(CORE_FIRST_EDGE);
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(LINK_FIRST_EDGE);
    forever begin
      clk_link = 1;
      #3.118;
      clk_link = 0;
      #3.119;
    end
  end

  initial begin
    #(AHB_FIRST_EDGE);
    forever begin
      clk_ahb = 1;
      #10.0;
      clk_ahb = 0;
      #10.0;
    end
  end

  // check bookkeeping
  int checks_passed = 0;
  int checks_failed = 0;
  int fail_prints = 0;
  int max_fail_prints = 60;
  bit debug = 0;
  string test_name = "workload";

  function automatic void check(bit ok, string what);
    if (ok) begin
      checks_passed++;
      return;
    end
    checks_failed++;
    if (fail_prints < max_fail_prints) $display("CHECK FAIL %0.1f ns: %s", $realtime, what);
    fail_prints++;
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  // seeded hash for traffic and constants
  int seed = 1;

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ d * 32'h27D4EB2F ^ seed;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    h *= 32'h297A2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // models
  merger_regs regs = new();
  merger_rx_model rx = new();
  merger_hit_model hits = new();
  merger_aligner_model members[$];

  // record store, by link and slot
  bit [31:0] sent_prim[LINKS][SLOTS][2];
  bit sent[LINKS][SLOTS];

  // link schedule: slot n of link i starts at link edge base + 4n + offset
  int traffic_base = 1 << 30;
  int link_offset[LINKS];
  int link_first[LINKS];
  int link_last[LINKS];
  int link_pause_from[LINKS];
  int link_pause_to[LINKS];
  bit link_skip[LINKS][SLOTS];
  int link_corrupt[LINKS][SLOTS];
  bit link_extra_sof[LINKS][SLOTS];
  int traffic_mode = FULL;
  int quality_set = 0;

  function automatic void schedule_clear();
    foreach (link_offset[i]) begin
      link_offset[i] = 0;
      link_first[i] = 0;
      link_last[i] = 0;
      link_pause_from[i] = SLOTS;
      link_pause_to[i] = SLOTS;
    end
  endfunction

  function automatic int slot_tag(int n);
    return (TAG0 + n) & 15;
  endfunction

  function automatic bit [31:0] make_prim(int i, int n, int p);
    int unsigned h = mix(i, n, p, 77);
    bit [31:0] w = 0;
    int q;
    if (quality_set == 2) q = p == 1 ? h % 8 : (i % 9 == 0 || i % 9 == 8) ? 15 : 8 + h % 7;
    else if (traffic_mode == VISIBLE) q = p == 0 ? 8 + h % 8 : h % 8;
    else if (quality_set == 1) q = p == 0 ? 14 + h % 2 : 6 + h % 2;
    else q = h % 16;
    w[31] = 1'b1;
    w[30:27] = q;
    w[26:19] = h >> 8;
    w[18:12] = h >> 16;
    w[11:8] = slot_tag(n);
    w[7:0] = p == 0 ? n[7:0] : n[15:8];
    return w;
  endfunction

  // drive the links at the falling edge for the next rising edge
  int link_edge = 0;

  always @(negedge clk_link) begin
    for (int i = 0; i < LINKS; i++) begin
      int rel;
      int n;
      int w;
      bit active;
      bit [15:0] word;
      bit sof;
      rel = link_edge - traffic_base - link_offset[i];
      n = rel >>> 2;
      w = rel & 3;
      active = rel >= 0 && n >= link_first[i] && n < link_last[i] && n < SLOTS &&
               !(n >= link_pause_from[i] && n < link_pause_to[i]) && !link_skip[i][n];
      sof = 0;
      if (active) begin
        if (w == 0) begin
          sent_prim[i][n][0] = make_prim(i, n, 0);
          sent_prim[i][n][1] = make_prim(i, n, 1);
          if (link_corrupt[i][n] == 1) begin
            sent_prim[i][n][0][11:8] = slot_tag(n) + 5;
            sent_prim[i][n][1][11:8] = slot_tag(n) + 5;
          end else if (link_corrupt[i][n] == 2) begin
            sent_prim[i][n][1][11:8] = slot_tag(n) + 3;
          end
          sent[i][n] = 1;
        end
        word = w[1] ? (w[0] ? sent_prim[i][n][1][15:0] : sent_prim[i][n][1][31:16])
                    : (w[0] ? sent_prim[i][n][0][15:0] : sent_prim[i][n][0][31:16]);
        sof = w == 0 || (w == 2 && link_extra_sof[i][n]);
      end else begin
        word = mix(i, link_edge, 5, 9);
      end
      lnk_data[16*i +: 16] = word;
      lnk_sof[i] = sof;
    end
  end

  // link receivers of the model, sampling what the design samples
  int link_quiet_edges = 0;
  bit core_in_reset = 1;
  int accepted_records = 0;

  // The receivers frame and check tags through rst_core_n, and only the FIFO write of a
  // record whose start falls in the core reset window is skipped. +core_reset_stops_framing
  // takes the other reading, in which such records never reach the tag check.
  bit core_reset_keeps_framing = 1;
  int core_quiet_edges = 0;
  bit sof_core_ok[LINKS];

  always @(posedge clk_link) begin
    bit taken;
    bit link_ok;
    bit core_ok;
    bit counting;
    link_ok = rst_link_n && link_quiet_edges >= 2;
    core_ok = rst_core_n && core_quiet_edges >= 2;
    link_quiet_edges = rst_link_n ? link_quiet_edges + 1 : 0;
    core_quiet_edges = rst_core_n ? core_quiet_edges + 1 : 0;
    taken = core_reset_keeps_framing ? link_ok : link_ok && core_ok;
    counting = rst_core_n;
    rx.now_ns = $realtime;
    for (int i = 0; i < LINKS; i++) begin
      int result;
      if (!rst_link_n) begin
        rx.clear_link(i);
        continue;
      end
      if (lnk_sof[i] && taken) sof_core_ok[i] = core_ok;
      result = rx.step(i, lnk_sof[i], lnk_data[16*i +: 16], taken, counting);
      if (result == 1 && sof_core_ok[i]) begin
        int slot;
        slot = {rx.prim1[7:0], rx.prim0[7:0]};
        accepted_records++;
        foreach (members[m]) members[m].write_record(i, slot, rx.prim0[11:8], $realtime);
      end
    end
    link_edge++;
  end

  // aligner ensemble over the timing that the ports leave open
  // The set stops at the FIFO loop: a record popped at the first decision that sees it
  // is freed to the write side at most 59.1 ns after it was written. A member takes its
  // visibility, up to 2 cycles to that decision and a pop lag of 3 * k link cycles.
  // Slower members drop records inside the 4-crossing window and before a drain pops.
  localparam real FIFO_LOOP_NS = 59.1;

  function automatic void build_members();
    real after[6] = '{0.0, 0.0, 0.0, 0.0, LINK_PERIOD, LINK_PERIOD};
    int edges[6] = '{1, 2, 3, 4, 2, 3};
    for (int v = 0; v < 6; v++)
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < 4; k++) begin
          real loop_ns = after[v] + (edges[v] + 2) * core_period + 3 * k * LINK_PERIOD;
          merger_aligner_model m;
          if (loop_ns > FIFO_LOOP_NS) continue;
          m = new(after[v], edges[v], p, k, CORE_FIRST_EDGE, core_period, LINK_PERIOD);
          members.push_back(m);
        end
  endfunction

  // crossings issued by the ensemble, by slot
  int generation = 0;
  int slot_members[SLOTS];
  int slot_generation[SLOTS];
  bit [35:0] slot_all[SLOTS];
  bit [35:0] slot_any[SLOTS];
  int slot_record[SLOTS][LINKS];
  int slot_tag_seen[SLOTS];
  int slot_first_edge[SLOTS];
  int slot_last_edge[SLOTS];

  function automatic void collect_issues();
    foreach (members[m]) begin
      while (members[m].issued.size() > 0) begin
        merger_issue x = members[m].issued.pop_front();
        int n = x.slot;
        bit [35:0] part = 0;
        if (n < 0 || n >= SLOTS) continue;
        foreach (x.record[i]) part[i] = x.record[i] >= 0;
        if (slot_members[n] == 0 || slot_generation[n] != generation) begin
          slot_members[n] = 0;
          slot_generation[n] = generation;
          slot_all[n] = part;
          slot_any[n] = part;
          slot_tag_seen[n] = x.tag;
          slot_first_edge[n] = x.issue_edge;
          slot_last_edge[n] = x.issue_edge;
          foreach (x.record[i]) slot_record[n][i] = x.record[i];
        end
        if (x.issue_edge < slot_first_edge[n]) slot_first_edge[n] = x.issue_edge;
        if (x.issue_edge > slot_last_edge[n]) slot_last_edge[n] = x.issue_edge;
        slot_members[n]++;
        slot_all[n] &= part;
        slot_any[n] |= part;
        foreach (x.record[i]) if (slot_record[n][i] < 0) slot_record[n][i] = x.record[i];
      end
    end
  endfunction

  // core edge count and ensemble
  int core_edge = 0;

  always @(posedge clk_core) begin
    int k;
    k = core_edge;
    core_edge++;
    foreach (members[m]) members[m].tick(k, $realtime);
    collect_issues();
    readout_monitor(k);
  end

  function automatic int edge_after(real t);
    if (t < CORE_FIRST_EDGE) return 0;
    return $rtoi((t - CORE_FIRST_EDGE) / core_period) + 1;
  endfunction

  // readout scoreboard
  int stream_count = 0;
  int stream_total = 0;
  int last_slot = -1;
  int first_slot_of_generation = -1;
  bit streamed[SLOTS];
  bit [35:0] seen_links[SLOTS];
  int stream_slot[$];
  int stream_start[$];
  bit [31:0] stream_words[BANKS * 3];
  int stream_phase = 0;
  int stream_first_edge = 0;
  int delay_now = 8;
  int delay_low = 8;
  int delay_low_until = 0;
  int mismatches = 0;
  int full_crossings = 0;
  int station_drops[STATIONS];
  int station_drops_top[STATIONS];

  function automatic bit [31:0] observed_word(int bank, int hit);
    return stream_words[bank * 3 + hit];
  endfunction

  // does link i's record show in the observed crossing
  function automatic bit record_seen(int i, int n);
    int s = i / 9;
    for (int p = 0; p < 2; p++) begin
      bit [31:0] prim = sent_prim[i][n][p];
      int theta;
      int first_zone = -1;
      if (!prim[31]) continue;
      theta = merger_hit_model::theta_of(regs, i, prim);
      for (int z = 0; z < 3; z++) begin
        bit [31:0] w;
        if (theta < regs.zone_low[s][z] || theta > regs.zone_high[s][z]) continue;
        w = merger_hit_model::hit_word(regs, i, p, prim, first_zone >= 0);
        if (first_zone < 0) first_zone = z;
        for (int h = 0; h < 3; h++) if (observed_word(3 * s + z, h) == w) return 1;
      end
    end
    return 0;
  endfunction

  // name the sent record that a hit word came from
  function automatic string explain_word(int bank, bit [31:0] w);
    int s = bank / 3;
    int i = 9 * s + w[5:2];
    if (!w[30]) return "empty";
    if (w[5:2] > 8) return "bad link";
    for (int n = SLOTS - 1; n >= 0; n--) begin
      bit [31:0] prim;
      bit [31:0] x;
      if (!sent[i][n]) continue;
      prim = sent_prim[i][n][w[1]];
      x = merger_hit_model::hit_word(regs, i, w[1], prim, w[0]);
      if (x == w) return $sformatf("link %0d slot %0d", i, n);
    end
    return $sformatf("link %0d, no sent record", i);
  endfunction

  // the slot whose records, all links present, give exactly the observed words
  function automatic int matching_slot(int around);
    bit [31:0] prim[LINKS * 2];
    merger_hit_model probe = new();
    for (int n = around - 40; n <= around + 40; n++) begin
      bit same = 1;
      if (n < 0 || n >= SLOTS) continue;
      for (int i = 0; i < LINKS; i++) begin
        prim[2 * i] = sent[i][n] ? sent_prim[i][n][0] : 0;
        prim[2 * i + 1] = sent[i][n] ? sent_prim[i][n][1] : 0;
      end
      probe.compute(regs, prim);
      foreach (stream_words[k]) if (stream_words[k] != probe.word[k]) same = 0;
      if (same) return n;
    end
    return -1;
  endfunction

  // the slot issued d crossings after slot n, as far as the models issued it
  function automatic int slot_after(int n, int d);
    int count = 0;
    for (int m = n + 1; m < SLOTS && m <= n + 200; m++) begin
      if (slot_members[m] == 0 || slot_generation[m] != generation) continue;
      count++;
      if (count == d) return m;
    end
    return -1;
  endfunction

  // hits of one crossing only, checked in the hold tests
  bit one_crossing = 0;

  function automatic bit word_of_slot(int bank, bit [31:0] w, int n);
    int i = 9 * (bank / 3) + w[5:2];
    if (w[5:2] > 8 || n < 0 || n >= SLOTS || !sent[i][n]) return 0;
    return merger_hit_model::hit_word(regs, i, w[1], sent_prim[i][n][w[1]], w[0]) == w;
  endfunction

  function automatic int words_wrong();
    int wrong = 0;
    foreach (stream_words[k]) if (stream_words[k] != hits.word[k]) wrong++;
    return wrong;
  endfunction

  function automatic bit words_match();
    return words_wrong() == 0;
  endfunction

  function automatic bit all_issued(int from, int to);
    for (int m = from; m <= to; m++) if (slot_members[m] != members.size() || slot_generation[m] != generation) return 0;
    return 1;
  endfunction

  bit [35:0] free_links = 0;

  function automatic void score_crossing(int tag, int start);
    int n = -1;
    bit [35:0] must;
    bit [35:0] may;
    bit [35:0] part = 0;
    bit [31:0] prim[LINKS * 2];
    int j = stream_count;
    int d = delay_low < delay_now ? delay_low : delay_now;
    int earliest = 1 << 30;
    int later;

    // find the crossing among those the ensemble issued
    for (int c = last_slot + 1; c < SLOTS && c <= last_slot + 600; c++) begin
      if (slot_members[c] > 0 && slot_generation[c] == generation && slot_tag_seen[c] == tag) begin
        n = c;
        break;
      end
    end
    stream_count++;
    stream_total++;
    if (n < 0) begin
      check(0, $sformatf("crossing %0d with tag %0d matches no crossing of the model after slot %0d; all links of slot %0d give the observed words",
                         j, tag, last_slot, matching_slot(last_slot)));
      return;
    end
    last_slot = n;
    if (first_slot_of_generation < 0) first_slot_of_generation = n;
    streamed[n] = 1;

    // check that no hit comes from another crossing
    if (one_crossing)
      foreach (stream_words[k])
        if (stream_words[k][30])
          check(word_of_slot(k / 3, stream_words[k], n), $sformatf("crossing %0d slot %0d tag %0d: bank %0d hit %0d %08h is from %s",
                                                                j, n, tag, k / 3, k % 3, stream_words[k], explain_word(k / 3, stream_words[k])));
    stream_slot.push_back(n);
    stream_start.push_back(start);

    // take every link that must be in, and the optional ones that show
    must = slot_all[n] & ~free_links;
    may = slot_any[n] & ~must;
    foreach (prim[k]) prim[k] = 0;
    for (int i = 0; i < LINKS; i++) begin
      int r = slot_record[n][i];
      bit show;
      if (r < 0) continue;
      show = record_seen(i, r);
      if (show) seen_links[n][i] = 1;
      if (must[i] || (may[i] && show)) begin
        part[i] = 1;
        prim[2 * i] = sent_prim[i][r][0];
        prim[2 * i + 1] = sent_prim[i][r][1];
      end
    end
    hits.compute(regs, prim);
    if (!words_match()) begin
      // a hidden optional link can still change which primitives reach the lanes
      int best = words_wrong();
      for (int i = 0; i < LINKS && best > 0; i++) begin
        int r = slot_record[n][i];
        if (part[i] || !may[i] || r < 0) continue;
        prim[2 * i] = sent_prim[i][r][0];
        prim[2 * i + 1] = sent_prim[i][r][1];
        hits.compute(regs, prim);
        if (words_wrong() < best) begin
          best = words_wrong();
          part[i] = 1;
        end else begin
          prim[2 * i] = 0;
          prim[2 * i + 1] = 0;
        end
      end
      hits.compute(regs, prim);
      if (!words_match()) begin
        bit [31:0] keep[LINKS * 2] = prim;
        for (int i = 0; i < LINKS; i++) begin
          int r = slot_record[n][i];
          if (!may[i] || r < 0) continue;
          prim[2 * i] = sent_prim[i][r][0];
          prim[2 * i + 1] = sent_prim[i][r][1];
        end
        hits.compute(regs, prim);
        if (!words_match()) begin
          prim = keep;
          hits.compute(regs, prim);
        end
      end
    end
    foreach (station_drops[s]) station_drops[s] += hits.station_drop[s];
    foreach (station_drops_top[s]) begin
      int valid = 0;
      for (int i = 9 * s; i < 9 * s + 9; i++) begin
        int r = slot_record[n][i];
        if (r < 0 || !(must[i] || may[i])) continue;
        valid += sent_prim[i][r][0][31] + sent_prim[i][r][1][31];
      end
      station_drops_top[s] += valid > 3 * LANES ? valid - 3 * LANES : 0;
    end

    // from an idle readout, hit 0 follows the write of crossing j+D by five cycles
    later = slot_after(n, d);
    if (stream_start.size() > 1 && start > stream_start[stream_start.size() - 2] + 4 && delay_low == delay_now && later >= 0 &&
        all_issued(n, later))
      check(start - 6 >= slot_first_edge[later] + 13 && start - 6 <= slot_last_edge[later] + 17,
            $sformatf("crossing %0d starts at edge %0d from an idle readout; slot %0d was popped at %0d to %0d",
                      j, start, later, slot_first_edge[later], slot_last_edge[later]));
    begin
      bit full = 1;
      foreach (stream_words[k]) if (!stream_words[k][30]) full = 0;
      if (full) full_crossings++;
    end
    begin
      int wrong = 0;
      string detail = "";
      foreach (stream_words[k]) begin
        if (stream_words[k] != hits.word[k]) begin
          if (wrong < 3) detail = {detail, $sformatf(" bank %0d hit %0d got %08h (%s) expected %08h (%s);", k / 3, k % 3,
                                                  stream_words[k], explain_word(k / 3, stream_words[k]), hits.word[k], explain_word(k / 3, hits.word[k]))};
          wrong++;
        end
      end
      if (wrong != 0) detail = {detail, $sformatf(" all links of slot %0d give the observed words;", matching_slot(n))};
      check(wrong == 0, $sformatf("crossing %0d slot %0d tag %0d: %0d words differ:%s links in %09h optional %09h",
                                  j, n, tag, wrong, detail, must, may));
      if (wrong != 0) mismatches++;
    end

    if (debug) note($sformatf("stream %0d slot %0d tag %0d at edge %0d; model 0 has issued %0d crossings, crossing %0d at edge %0d",
                            j, n, tag, start, members[0].crossings, j + d, members[0].issue_edges.size() > j + d ? members[0].issue_edges[j + d] : -1));

    // the delay rule: crossing j streams only once crossing j+D has been written
    if (later >= 0) earliest = slot_first_edge[later];
    check(later >= 0, $sformatf("crossing %0d (slot %0d) streamed before %0d more crossings were issued", j, n, d));
    check(start - 1 >= earliest + 14, $sformatf("crossing %0d streamed at edge %0d, before slot %0d was readable (popped at %0d)", j, start, later, earliest));
  endfunction

  function automatic void readout_monitor(int k);
    if (props_enable && rst_core_n && rst_link_n && rst_ahb_n)
      check(!$isunknown(scan_out), $sformatf("scan_out %08h unknown in functional operation after reset", scan_out));
    if (!rst_core_n || !props_enable) begin
      stream_phase = 0;
      return;
    end
    if (!ro_valid) begin
      check(stream_phase == 0, $sformatf("readout stopped after hit %0d", stream_phase - 1));
      stream_phase = 0;
      return;
    end
    check(ro_hit == stream_phase, $sformatf("readout hit %0d where %0d was due", ro_hit, stream_phase));
    if (ro_hit == 0) stream_first_edge = k;
    for (int b = 0; b < BANKS; b++) stream_words[b * 3 + ro_hit] = ro_data[32*b +: 32];
    if (ro_hit == 2) begin
      score_crossing(ro_tag, stream_first_edge);
      stream_phase = 0;
    end else begin
      stream_phase = ro_hit + 1;
    end
    if (k > delay_low_until) delay_low = delay_now;
  endfunction

  // crossings that every model issued but the design never streamed
  function automatic void check_skipped();
    int skipped = 0;
    if (first_slot_of_generation < 0) return;
    for (int n = first_slot_of_generation; n < last_slot; n++) begin
      if (streamed[n] || slot_members[n] != members.size() || slot_generation[n] != generation) continue;
      if (skipped < 3) check(0, $sformatf("slot %0d issued by every model but never streamed", n));
      skipped++;
    end
    check(skipped == 0, $sformatf("%0d crossings skipped", skipped));
  endfunction

  // resets
  real ahb_rise_time = -1.0e9;

  always @(posedge rst_ahb_n) ahb_rise_time = $realtime;

  // A write that starts within 2 clk_ahb cycles after rst_core_n rises gets
  // ERROR, so it is not passed to the aligner models.
  real core_rise_time = -1.0e9;

  always @(posedge rst_core_n) core_rise_time = $realtime;

  // AHB edges since rst_ahb_n rose, counting the edge at time t
  function automatic int ahb_edges_since_rise(real t);
    if (!rst_ahb_n) return 0;
    return $rtoi((t - ahb_rise_time) / AHB_PERIOD) + 1;
  endfunction

  task automatic core_reset_assert();
    rst_core_n = 0;
    core_in_reset = 1;
    check_skipped();
    generation++;
    stream_count = 0;
    first_slot_of_generation = -1;
    foreach (members[m]) begin
      members[m].core_reset_assert();
    end
    regs.reset();
    rx.clear_counters();
    foreach (station_drops[s]) station_drops[s] = 0;
    foreach (station_drops_top[s]) station_drops_top[s] = 0;
    delay_now = 8;
    delay_low = 8;
  endtask

  task automatic core_reset_release();
    int e = edge_after($realtime);
    rst_core_n = 1;
    core_in_reset = 0;
    foreach (members[m]) members[m].core_reset_release(e);
  endtask

  task automatic link_reset_assert();
    rst_link_n = 0;
    foreach (members[m]) members[m].link_reset_assert(core_edge);
    for (int i = 0; i < LINKS; i++) rx.clear_link(i);
    foreach (members[m]) members[m].link_reset_reports($realtime);
    rx.link_reset_reports($realtime, core_period, LINK_PERIOD);
  endtask

  task automatic link_reset_release();
    rst_link_n = 1;
    foreach (members[m]) members[m].link_reset_release();
  endtask

  // pulse resets; lengths in ns, 0 leaves that reset alone
  task automatic pulse_resets(real link_ns, real core_ns, real ahb_ns);
    real longest = link_ns > core_ns ? link_ns : core_ns;
    real t = 0.0;
    if (ahb_ns > longest) longest = ahb_ns;
    if (link_ns > 0) link_reset_assert();
    if (core_ns > 0) core_reset_assert();
    if (ahb_ns > 0) rst_ahb_n = 0;
    while (t < longest) begin
      real step = 1.0;
      #(step);
      t += step;
      if (link_ns > 0 && !rst_link_n && t >= link_ns) link_reset_release();
      if (core_ns > 0 && !rst_core_n && t >= core_ns) core_reset_release();
      if (ahb_ns > 0 && !rst_ahb_n && t >= ahb_ns) rst_ahb_n = 1;
    end
  endtask

  // AHB-Lite master
  int write_id = 0;
  int last_access_cycles = 0;

  task automatic ahb_drive_address(bit write, int addr, bit [2:0] size, bit [1:0] trans);
    ahb_hsel = 1;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
  endtask

  // one transfer from the current time; the address phase is sampled at the next edge
  task automatic ahb_transfer_now(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata,
                                  output bit error, input bit [2:0] size = 3'd2, output bit abandoned);
    int cycles = 0;
    real t_address;
    int id = 0;
    bit notify;
    bit accepted;
    abandoned = 0;
    error = 0;
    rdata = 0;
    ahb_drive_address(write, addr, size, 2'b10);
    do @(posedge clk_ahb); while (!ahb_hready && rst_ahb_n);
    t_address = $realtime;
    accepted = ahb_edges_since_rise(t_address) >= 3;
    notify = write && size == 2 && rst_core_n && accepted && $rtoi((t_address - core_rise_time) / AHB_PERIOD) >= 2 &&
             ((addr & 'hFFC) == ADDR_CTRL || (addr & 'hFFC) == ADDR_MASK_LO || (addr & 'hFFC) == ADDR_MASK_HI);
    if (notify) begin
      int kind = (addr & 'hFFC) == ADDR_MASK_LO ? 0 : (addr & 'hFFC) == ADDR_MASK_HI ? 1 : 2;
      id = ++write_id;
      foreach (members[m]) members[m].register_write(kind, {4'd0, wdata}, edge_after(t_address) + 1, id);
    end
    if (write && size == 2 && (addr & 'hFFC) == ADDR_DELAY) begin
      int d = merger_regs::clamp_delay(wdata);
      if (d < delay_low) delay_low = d;
      delay_low_until = 1 << 30;
    end
    @(negedge clk_ahb);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(posedge clk_ahb);
      cycles++;
      if (!rst_ahb_n) begin
        abandoned = 1;
        break;
      end
      if (ahb_hreadyout) break;
      if (cycles > 500) begin
        check(0, $sformatf("AHB access to %03h hangs", addr));
        break;
      end
    end
    last_access_cycles = cycles;
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (notify) foreach (members[m]) members[m].register_done(id);
    if (write && size == 2 && (addr & 'hFFC) == ADDR_DELAY) delay_low_until = core_edge + 6;
    if (write && size == 2 && !error && !abandoned && accepted) begin
      regs.write(addr, wdata);
      if ((addr & 'hFFC) == ADDR_DELAY) delay_now = regs.delay;
    end
  endtask

  task automatic ahb_transfer(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, input bit [2:0] size = 3'd2);
    bit abandoned;
    @(negedge clk_ahb);
    ahb_transfer_now(write, addr, wdata, rdata, error, size, abandoned);
  endtask

  task automatic ahb_write(int addr, bit [31:0] data);
    bit [31:0] r;
    bit e;
    ahb_transfer(1, addr, data, r, e);
    check(!e, $sformatf("write to %03h answered ERROR", addr));
  endtask

  task automatic ahb_read(int addr, output bit [31:0] data);
    bit e;
    ahb_transfer(0, addr, 0, data, e);
    check(!e, $sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic ahb_expect(int addr, bit [31:0] expected, string what);
    bit [31:0] r;
    ahb_read(addr, r);
    check(r == expected, $sformatf("%s: %03h read %08h, expected %08h", what, addr, r, expected));
  endtask

  // waits
  task automatic wait_slots(int k);
    repeat (4 * k) @(posedge clk_link);
  endtask

  task automatic wait_core(int k);
    repeat (k) @(posedge clk_core);
  endtask

  // constants and zones
  task automatic program_constants(int kind);
    bit [6:0] band_offset[9] = '{7'd0, 7'd10, 7'd20, 7'd45, 7'd50, 7'd55, 7'd88, 7'd95, 7'd100};
    for (int i = 0; i < LINKS; i++) begin
      int unsigned h = mix(i, kind, 3, 1);
      bit [31:0] phi;
      bit [31:0] theta;
      phi = {h[31], 7'd0, h[23:16], 3'd0, h[12:0]};
      if (kind == VISIBLE) theta = {18'd0, 6'd3, 1'b0, 7'(10 + 40 * ((i % 9) / 3) + 5 * (i % 3))};
      else if (kind == BANDS) theta = {18'd0, 6'(h[10:8]), 1'b0, band_offset[i % 9]};
      else theta = {18'd0, 6'(h[13:8]), 1'b0, 7'(h[6:0] % 100)};
      ahb_write(ADDR_PHI_CONST + 8 * i, phi);
      ahb_write(ADDR_THETA_CONST + 8 * i, theta);
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (kind == VISIBLE) begin
        ahb_write(ADDR_ZONE + 16 * s + 0, {17'd0, 7'd39, 1'b0, 7'd0});
        ahb_write(ADDR_ZONE + 16 * s + 4, {17'd0, 7'd79, 1'b0, 7'd40});
        ahb_write(ADDR_ZONE + 16 * s + 8, {17'd0, 7'd127, 1'b0, 7'd80});
      end else begin
        ahb_write(ADDR_ZONE + 16 * s + 0, {17'd0, 7'd55, 1'b0, 7'(s)});
        ahb_write(ADDR_ZONE + 16 * s + 4, {17'd0, 7'd95, 1'b0, 7'(40 + s)});
        ahb_write(ADDR_ZONE + 16 * s + 8, {17'd0, 7'd127, 1'b0, 7'(85 - s)});
      end
    end
    note($sformatf("constants and zones programmed (%s)", kind == VISIBLE ? "one zone per three links" : "overlapping zones"));
    if (kind == BANDS) traffic_mode = FULL;
  endtask

  // traffic on all links from slot first, starting a few link cycles from now
  task automatic traffic_start(int first, int lead = 6);
    traffic_base = link_edge + lead - 4 * first;
    foreach (link_first[i]) begin
      link_first[i] = first;
      link_last[i] = SLOTS;
    end
  endtask

  function automatic int current_slot();
    return (link_edge - traffic_base) >>> 2;
  endfunction

  task automatic traffic_stop();
    int n = current_slot() + 1;
    foreach (link_last[i]) if (link_last[i] > n) link_last[i] = n;
  endtask

  // let the pipeline and readout drain
  task automatic drain();
    wait_slots(4);
    wait_core(60);
  endtask

  // counters and state against the ensemble, with the links quiet
  task automatic check_status(string when);
    bit [31:0] r;
    int quiet_members = 0;
    bit [35:0] lock_all = '1;
    bit [35:0] lock_any = '0;
    bit acq_all = 1;
    bit acq_any = 0;
    bit drain_all = 1;
    bit drain_any = 0;
    bit [35:0] lock;
    foreach (members[m]) begin
      bit [35:0] l = 0;
      foreach (l[i]) l[i] = members[m].locked(i);
      lock_all &= l;
      lock_any |= l;
      acq_all &= members[m].acquiring;
      acq_any |= members[m].acquiring;
      drain_all &= members[m].drain;
      drain_any |= members[m].drain;
    end
    ahb_read(ADDR_LOCK_LO, r);
    lock[31:0] = r;
    ahb_read(ADDR_LOCK_HI, r);
    lock[35:32] = r[3:0];
    check(r[31:4] == 0, "LOCK_HI unused bits");
    check((lock & lock_all) == lock_all && (lock & ~lock_any) == 0,
          $sformatf("%s: LOCK %09h, the model allows %09h to %09h", when, lock, lock_all, lock_any));
    ahb_read(ADDR_STATUS, r);
    check(r[31:2] == 0 && (r[0] == acq_all || acq_all != acq_any) && (r[1] == drain_all || drain_all != drain_any),
          $sformatf("%s: STATUS %08h, the model gives acquiring %0d..%0d, drain %0d..%0d", when, r, acq_all, acq_any, drain_all, drain_any));
    for (int i = 0; i < LINKS; i++) begin
      int lo[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
      int hi[4] = '{-1, -1, -1, -1};
      int got[4];
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      got = '{r[7:0], r[15:8], r[23:16], r[31:28]};
      foreach (members[m]) begin
        int v[4] = '{members[m].missing[i], members[m].discarded[i], members[m].dropped[i], members[m].unlocks[i]};
        foreach (v[k]) begin
          if (v[k] < lo[k]) lo[k] = v[k];
          if (v[k] > hi[k]) hi[k] = v[k];
        end

        // drop reports still on their way, or met by a link reset
        if (members[m].dropped_low(i, $realtime) < lo[2]) lo[2] = members[m].dropped_low(i, $realtime);
        if (members[m].dropped_high(i) > hi[2]) hi[2] = members[m].dropped_high(i);
      end
      check(got[0] >= lo[0] && got[0] <= hi[0], $sformatf("%s: link %0d missing %0d, model %0d..%0d", when, i, got[0], lo[0], hi[0]));
      check(got[1] >= lo[1] && got[1] <= hi[1], $sformatf("%s: link %0d discarded %0d, model %0d..%0d", when, i, got[1], lo[1], hi[1]));
      check(got[2] >= lo[2] && got[2] <= hi[2], $sformatf("%s: link %0d dropped %0d, model %0d..%0d", when, i, got[2], lo[2], hi[2]));
      check(got[3] >= lo[3] && got[3] <= hi[3], $sformatf("%s: link %0d unlocks %0d, model %0d..%0d", when, i, got[3], lo[3], hi[3]));
      check(r[27:24] >= rx.tag_errors_low(i, $realtime, core_period, LINK_PERIOD) && r[27:24] <= rx.tag_errors_high(i),
            $sformatf("%s: link %0d tag errors %0d, model %0d..%0d", when, i, r[27:24], rx.tag_errors_low(i, $realtime, core_period, LINK_PERIOD), rx.tag_errors_high(i)));
    end
    for (int s = 0; s < STATIONS; s++) begin
      int pending = 0;
      int top;
      for (int n = last_slot + 1; n < SLOTS; n++) if (slot_members[n] > 0 && slot_generation[n] == generation) pending++;
      top = station_drops_top[s] + (18 - 3 * LANES) * (pending + regs.delay + 2);
      ahb_read(ADDR_STATION_DROP + 4 * s, r);
      if (top > 65535) top = 65535;
      check(r <= 65535 && r >= (station_drops[s] > 65535 ? 65535 : station_drops[s]) && r <= top,
            $sformatf("%s: STATION_DROP[%0d] %0d, streamed crossings dropped %0d", when, s, r, station_drops[s]));
    end
  endtask

  function automatic void dump_member(int m);
    string line = "";
    for (int i = 0; i < LINKS; i++)
      line = {line, $sformatf(" %0d:%0d/%0d", i, members[m].state[i], members[m].fifo_count[i])};
    note($sformatf("model %0d: acquiring %0d T %0d crossings %0d last slot %0d mask %09h hold %0d drain %0d states%s", m, members[m].acquiring,
                   members[m].expected_tag, members[m].crossings, members[m].last_slot, members[m].mask, members[m].hold, members[m].drain, line));
  endfunction

  // crossings streamed against the CROSSINGS counter, after a drain
  task automatic check_crossings(string when);
    bit [31:0] r;
    int lo = 1 << 30;
    int hi = -1;
    if (debug) foreach (members[m]) if (m % 12 == 0) dump_member(m);
    ahb_read(ADDR_CROSSINGS, r);
    lo = 0;
    hi = 0;
    for (int n = 0; n < SLOTS; n++) begin
      if (slot_generation[n] != generation || slot_members[n] == 0) continue;
      hi++;
      if (slot_members[n] == members.size()) lo++;
    end
    check(r >= lo && r <= hi, $sformatf("%s: CROSSINGS %0d, model %0d..%0d", when, r, lo, hi));
    if (r > regs.delay)
      check(stream_count + regs.delay == r, $sformatf("%s: %0d crossings streamed, %0d issued with delay %0d", when, stream_count, r, regs.delay));
    else
      check(stream_count == 0, $sformatf("%s: %0d crossings streamed before %0d were written", when, stream_count, regs.delay + 1));
    note($sformatf("%s: %0d crossings issued, %0d streamed", when, r, stream_count));
  endtask

  task automatic check_latency(output int latency);
    bit [31:0] r;
    ahb_read(ADDR_LATENCY_MAX, r);
    latency = r[7:0];
    check(r[31:8] == 0, "LATENCY_MAX unused bits");
    check(latency > 0 && latency <= 16, $sformatf("LATENCY_MAX %0d, limit 16", latency));
  endtask

  // link participation seen on the readout
  function automatic int first_seen(int i, int from, int to);
    for (int n = from; n <= to; n++) if (streamed[n] && seen_links[n][i]) return n;
    return -1;
  endfunction

  function automatic int count_missing(int i, int from, int to);
    int count = 0;
    for (int n = from; n <= to; n++) if (streamed[n] && !seen_links[n][i]) count++;
    return count;
  endfunction

  function automatic string unstreamed(int from, int to);
    string list = "";
    for (int n = from; n <= to; n++) if (!streamed[n]) list = {list, $sformatf(" %0d", n)};
    return list;
  endfunction

  function automatic int count_streamed(int from, int to);
    int count = 0;
    for (int n = from; n <= to; n++) if (streamed[n]) count++;
    return count;
  endfunction

  // smallest mean spacing of count consecutive crossings on the readout, in core cycles
  function automatic real spacing(int from_index, int count);
    real best = -1.0;
    for (int k = from_index; k + count < stream_start.size(); k++) begin
      real mean = real'(stream_start[k + count] - stream_start[k]) / count;
      if (best < 0.0 || mean < best) best = mean;
    end
    return best;
  endfunction

  // common start: resets, ensemble, optional constants
  task automatic bench_start(int mode, bit with_constants);
    traffic_mode = mode;
    schedule_clear();
    #1.0;
    rst_link_n = 0;
    rst_ahb_n = 0;
    core_reset_assert();
    #60;
    props_enable = 1;
    #40;
    rst_ahb_n = 1;
    link_reset_release();
    #10;
    core_reset_release();
    repeat (6) @(posedge clk_ahb);
    if (with_constants) program_constants(mode);
  endtask

  // runs
  int latency_figure = 0;

  task automatic run_workload();
    int release_index;
    real cycles;
    bench_start(FULL, 1);
    traffic_start(0);
    note("traffic on all 36 links, two valid primitives each");
    wait_slots(40);
    check_status("in traffic");
    ahb_write(ADDR_CTRL, 1);
    note("aligner held");
    release_index = stream_start.size();
    ahb_write(ADDR_CTRL, 0);
    note("aligner released");
    wait_slots(16);
    cycles = spacing(release_index, 12);
    check(cycles > 0.0 && cycles <= 3.0, $sformatf("crossing spacing while the FIFOs drain: %0.2f core cycles", cycles));
    $display("FIGURE crossing_cycles %0.2f", cycles);
    wait_slots(60);
    traffic_stop();
    drain();
    check_crossings("after the workload");
    check_status("after the workload");
    check_latency(latency_figure);
    $display("FIGURE latency_cycles %0d", latency_figure);
  endtask

  task automatic run_backtoback();
    int from;
    quality_set = 1;
    bench_start(FULL, 0);
    program_constants(BANDS);
    ahb_write(ADDR_DELAY, 1);
    traffic_start(0);
    wait_slots(20);
    for (int round = 0; round < 3; round++) begin
      from = stream_start.size();
      ahb_write(ADDR_CTRL, 1);
      ahb_write(ADDR_CTRL, 0);
      wait_slots(14);
      check(spacing(from, 8) == 3.0, $sformatf("back-to-back round %0d: spacing %0.2f", round, spacing(from, 8)));
      note($sformatf("back-to-back round %0d done, %0d crossings streamed", round, stream_count));
    end
    traffic_stop();
    drain();
    check(4 * full_crossings >= 3 * stream_total, $sformatf("%0d of %0d crossings with hits in all three words of every bank", full_crossings, stream_total));
    check_crossings("after back-to-back crossings");
    check_status("after back-to-back crossings");
    check(mismatches == 0, "every hit of every back-to-back crossing matches the model");
    quality_set = 0;
  endtask

  // one LINK_STAT against exact values, read twice since a read must not clear it
  task automatic expect_link_stat(int i, int missing, int discarded, int dropped, int tag_errors, int unlocks, string when, bit twice = 1);
    bit [31:0] expected;
    bit [31:0] r;
    bit [31:0] again;
    expected = {4'(unlocks), 4'(tag_errors), 8'(dropped), 8'(discarded), 8'(missing)};
    ahb_read(ADDR_LINK_STAT + 4 * i, r);
    again = r;
    if (twice) ahb_read(ADDR_LINK_STAT + 4 * i, again);
    check(r == expected, $sformatf("%s: LINK_STAT[%0d] %08h, expected %08h (unlocks %0d, tag errors %0d, dropped %0d, discarded %0d, missing %0d)",
                                   when, i, r, expected, unlocks, tag_errors, dropped, discarded, missing));
    check(again == r, $sformatf("%s: LINK_STAT[%0d] read %08h, then %08h", when, i, r, again));
  endtask

  // the model ensemble must agree on every link counter before exact values are taken from it
  function automatic bit model_counts_agree(int i);
    foreach (members[m]) begin
      if (members[m].missing[i] != members[0].missing[i]) return 0;
      if (members[m].discarded[i] != members[0].discarded[i]) return 0;
      if (members[m].dropped[i] != members[0].dropped[i]) return 0;
      if (members[m].unlocks[i] != members[0].unlocks[i]) return 0;
    end
    return 1;
  endfunction

  function automatic bit model_unlocks_agree(int i);
    foreach (members[m]) if (members[m].unlocks[i] != members[0].unlocks[i]) return 0;
    return 1;
  endfunction

  // discarded counts over the models
  function automatic int discarded_low(int i);
    int low = 1 << 30;
    foreach (members[m]) if (members[m].discarded[i] < low) low = members[m].discarded[i];
    return low;
  endfunction

  function automatic int discarded_high(int i);
    int high = -1;
    foreach (members[m]) if (members[m].discarded[i] > high) high = members[m].discarded[i];
    return high;
  endfunction

  // clear the counters of the model after a write to LINK_STAT[i]
  function automatic void clear_model_link_stat(int i);
    rx.tag_errors[i] = 0;
    rx.tag_errors_open[i] = 0;
    foreach (members[m]) begin
      merger_aligner_model a = members[m];
      a.missing[i] = 0;
      a.discarded[i] = 0;
      a.dropped[i] = 0;
      a.unlocks[i] = 0;
      a.dropped_open[i] = 0;
    end
  endfunction

  // every link stops for a number of slots, long enough that the aligner unlocks all
  task automatic silence_all(int slots);
    int from = current_slot() + 1;
    foreach (link_pause_from[i]) begin
      link_pause_from[i] = from;
      link_pause_to[i] = from + slots;
    end
    note($sformatf("all links silent for slots %0d to %0d", from, from + slots - 1));
    wait_slots(slots + 14);
  endtask

  task automatic run_linkfaults();
    bit [31:0] stat_after_faults[LINKS];
    bit [35:0] held_back;
    int unlocks_before[][LINKS];
    int reset_slot;
    int streamed_before;
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 10);

    // Each row of the tag check on every link, staggered by link so that most
    // links are present in every crossing.
    for (int i = 0; i < LINKS; i++) begin
      int g = i % 4;
      link_corrupt[i][12 + g] = 1;
      link_corrupt[i][18 + g] = 2;
      link_skip[i][24 + g] = 1;
      link_extra_sof[i][30 + g] = 1;
      link_corrupt[i][36 + 2 * g] = 2;
      link_corrupt[i][37 + 2 * g] = 2;
      link_skip[i][48 + 8 * (i % 2)] = 1;
      link_skip[i][49 + 8 * (i % 2)] = 1;
    end

    // Three records five tags ahead, the middle one abandoned. The first sets
    // the candidate, which the abandoned record must leave as it was, so the
    // third is dropped too and the link is taken again on its own sequence.
    for (int i = 0; i < LINKS; i++) begin
      int g = i % 4;
      link_corrupt[i][62 + g] = 1;
      link_corrupt[i][63 + g] = 1;
      link_extra_sof[i][63 + g] = 1;
      link_corrupt[i][64 + g] = 1;
    end
    traffic_start(0);
    wait_slots(96);
    for (int i = 0; i < LINKS; i++) begin
      int g = i % 4;
      int lost[$];
      int seen_total = 0;
      lost = '{12 + g, 18 + g, 24 + g, 30 + g, 36 + 2 * g, 37 + 2 * g, 48 + 8 * (i % 2), 49 + 8 * (i % 2), 50 + 8 * (i % 2),
               62 + g, 63 + g, 64 + g};
      foreach (lost[k]) check(streamed[lost[k]] && !seen_links[lost[k]][i],
                              $sformatf("link %0d: the record of slot %0d is dropped by the tag check", i, lost[k]));
      check(count_missing(i, 8, 72) == lost.size(),
            $sformatf("link %0d misses %0d crossings in slots 8 to 72, expected %0d", i, count_missing(i, 8, 72), lost.size()));
      check(rx.tag_errors[i] == 11, $sformatf("link %0d: the receiver model counts %0d tag errors, expected 11", i, rx.tag_errors[i]));
    end
    check(count_streamed(8, 60) == 53, $sformatf("%0d of 53 crossings streamed around the faults, missing%s", count_streamed(8, 60), unstreamed(8, 60)));

    // Seven gaps of twelve lost records in all. Each lost record is counted as
    // missing, or its gap unlocks the link once, as the timing of the decisions has it.
    for (int i = 0; i < LINKS; i++) begin
      bit [31:0] r;
      int low[2] = '{1 << 30, 1 << 30};
      int high[2] = '{-1, -1};
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      stat_after_faults[i] = r;
      foreach (members[m]) begin
        int v[2] = '{members[m].missing[i], members[m].unlocks[i]};
        foreach (v[k]) begin
          if (v[k] < low[k]) low[k] = v[k];
          if (v[k] > high[k]) high[k] = v[k];
        end
      end
      check(r[27:24] == 11 && r[23:16] == 0 && r[15:8] == 0 && r[7:0] + r[31:28] >= 7 && r[7:0] + r[31:28] <= 12,
            $sformatf("after the tag faults: LINK_STAT[%0d] %08h, expected 11 tag errors, nothing dropped or discarded, 7 to 12 missing and unlocks", i, r));
      check(r[7:0] >= low[0] && r[7:0] <= high[0] && r[31:28] >= low[1] && r[31:28] <= high[1],
            $sformatf("after the tag faults: link %0d missing %0d and unlocked %0d times, the models give %0d to %0d and %0d to %0d",
                      i, r[7:0], r[31:28], low[0], high[0], low[1], high[1]));
    end
    note("tag check rows seen on every link");

    // Hold back a quarter of the links by two crossings. They are the fewer
    // when silent, so they are unlocked, and each then discards the heads
    // that T has passed and locks again as a late link.
    foreach (held_back[i]) held_back[i] = i % 4 == 3;
    delay_links(held_back, 2, 0);
    wait_slots(8);
    note("links 3, 7, 11 and every fourth on held back by two crossings");

    // Two silences unlock every link once each. Both outlast the memory of the
    // last issued tag, so no head after them is discarded.
    unlocks_before = new[members.size()];
    foreach (members[m]) foreach (unlocks_before[m][j]) unlocks_before[m][j] = members[m].unlocks[j];
    silence_all(12);
    silence_all(10);
    for (int i = 0; i < LINKS; i++) begin
      bit [31:0] r;
      bit [31:0] again;
      int low[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
      int high[4] = '{-1, -1, -1, -1};
      foreach (members[m]) begin
        int v[4] = '{members[m].missing[i], members[m].discarded[i], members[m].unlocks[i], members[m].unlocks[i] - unlocks_before[m][i]};
        foreach (v[k]) begin
          if (v[k] < low[k]) low[k] = v[k];
          if (v[k] > high[k]) high[k] = v[k];
        end
      end
      check(low[3] == 2 && high[3] == 2, $sformatf("link %0d: the models give %0d to %0d unlocks over two silences", i, low[3], high[3]));
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      ahb_read(ADDR_LINK_STAT + 4 * i, again);
      check(again == r, $sformatf("after two silences: LINK_STAT[%0d] read %08h, then %08h", i, r, again));
      check(r[27:24] == 13 && r[23:16] == 0 && (held_back[i] ? r[15:8] >= 1 && r[31:28] >= stat_after_faults[i][31:28] + 3 : 1) &&
            r[7:0] >= low[0] && r[7:0] <= high[0] && r[15:8] >= low[1] && r[15:8] <= high[1] && r[31:28] >= low[2] && r[31:28] <= high[2],
            $sformatf("after two silences: LINK_STAT[%0d] %08h, the models give missing %0d to %0d, discarded %0d to %0d, unlocks %0d to %0d",
                      i, r, low[0], high[0], low[1], high[1], low[2], high[2]));
      stat_after_faults[i] = r;
    end
    for (int i = 0; i < LINKS; i++)
      check(count_missing(i, last_slot - 8, last_slot) == 0, $sformatf("link %0d aligned again after the silences", i));

    // clear every LINK_STAT by a write, each with its own data
    for (int i = 0; i < LINKS; i++) begin
      ahb_write(ADDR_LINK_STAT + 4 * i, mix(i, 2, 4, 8));
      clear_model_link_stat(i);
      for (int j = 0; j < LINKS; j++) begin
        bit [31:0] r;
        if (j != i && j != i + 1) continue;
        ahb_read(ADDR_LINK_STAT + 4 * j, r);
        if (j == i) check(r == 0, $sformatf("LINK_STAT[%0d] %08h after its write", i, r));
        else check(r == stat_after_faults[j], $sformatf("LINK_STAT[%0d] %08h after the write to LINK_STAT[%0d], expected %08h", j, r, i, stat_after_faults[j]));
      end
    end
    note("every LINK_STAT cleared by its own write");

    // rst_link_n alone in traffic
    wait_slots(4);
    reset_slot = current_slot();
    streamed_before = stream_count;
    note($sformatf("rst_link_n alone at slot %0d", reset_slot));
    pulse_resets(40.0, 0, 0);
    wait_slots(40);
    check(last_slot > reset_slot + 20, "crossings resume after rst_link_n");
    check(count_streamed(reset_slot - 25, reset_slot - 12) == 14, "crossings issued before rst_link_n are streamed");
    for (int i = 0; i < LINKS; i++)
      check(count_missing(i, last_slot - 12, last_slot) == 0, $sformatf("link %0d back in every crossing after rst_link_n", i));
    traffic_stop();
    drain();
    check_crossings("after the link faults");
    check_status("after the link faults");
  endtask

  // stop the links, reset them and restart all on time a few slots after the last one sent
  task automatic relaunch_links(output int first);
    // Restart two slots after the last record, so that the new heads are fresh
    // against the last issued tag. Wait out the records of delayed links and
    // well past ten silent decisions, so that every link is unlocked once.
    traffic_stop();
    first = current_slot() + 2;
    wait_slots(16);
    pulse_resets(30.0, 0, 0);
    wait_slots(2);
    schedule_clear();
    traffic_start(first);
  endtask

  function automatic bit [35:0] lock_model();
    bit [35:0] l = '1;
    foreach (members[m]) begin
      bit [35:0] x = 0;
      foreach (x[i]) x[i] = members[m].locked(i);
      l &= x;
    end
    return l;
  endfunction

  task automatic expect_lock(bit [35:0] expected, string when);
    bit [31:0] lo;
    bit [31:0] hi;
    ahb_read(ADDR_LOCK_LO, lo);
    ahb_read(ADDR_LOCK_HI, hi);
    check({hi[3:0], lo} == expected && hi[31:4] == 0, $sformatf("%s: LOCK %01h%08h, expected %09h", when, hi[3:0], lo, expected));
  endtask

  // links whose heads show in a streamed crossing
  function automatic bit [35:0] links_seen(int n);
    return streamed[n] ? seen_links[n] : '0;
  endfunction

  // the first record of the links in early arrives two crossings before the rest
  task automatic half_rule_case(bit [35:0] early, string name);
    int first;
    int n;
    int discarded_before[LINKS];
    foreach (discarded_before[i]) discarded_before[i] = members[0].discarded[i];
    relaunch_links(first);
    foreach (link_first[i]) if (!early[i]) link_first[i] = first + 2;
    note($sformatf("%s: links %09h start two crossings before the other %0d", name, early, LINKS - $countones(early)));
    wait_slots(24);
    n = first + 2;
    check(!streamed[first] && !streamed[first + 1],
          $sformatf("%s: 17 of 36 heads start no vote, yet slots %0d or %0d are streamed", name, first, first + 1));
    check(streamed[n] && links_seen(n) == '1, $sformatf("%s: crossing %0d streamed %0d with links %09h", name, n, streamed[n], links_seen(n)));
    for (int i = 0; i < LINKS; i++) begin
      int expected = early[i] ? 2 : 0;
      int low = 1 << 30;
      int high = -1;
      foreach (members[m]) begin
        int d = members[m].discarded[i];
        if (d < low) low = d;
        if (d > high) high = d;
      end
      check(low == high && low - discarded_before[i] == expected,
            $sformatf("%s: the models discard %0d to %0d on link %0d, expected %0d", name, low - discarded_before[i], high - discarded_before[i], i, expected));
    end
    expect_lock('1, {name, ", after the vote"});
    ahb_expect(ADDR_STATUS, 0, {name, ", after the vote"});
  endtask

  // move the links in late back by slots crossings, from the record boundary of slot p on
  task automatic delay_links(bit [35:0] late, int slots, int extra);
    int p = current_slot() + 2;
    forever begin
      @(posedge clk_link);
      #0.5;
      if (link_edge - traffic_base == 4 * p) break;
    end
    foreach (late[i]) begin
      if (!late[i]) continue;
      link_pause_from[i] = p - slots - extra;
      link_pause_to[i] = p - extra;
      link_offset[i] = 4 * (slots + extra);
    end
  endtask

  // Twelve links deliver while the other 24 stay silent, so no vote starts and
  // nothing is popped. Each FIFO of the twelve fills to 8 records and drops the
  // rest. Link i sends 9 + i % 5 records, so the counts differ between neighbours.
  task automatic full_fifo_case();
    int first;
    int extra[LINKS];

    // one group of twelve links at a time, flushed by a link reset after it
    foreach (extra[i]) extra[i] = 1 + i % 5;
    for (int g = 0; g < 3; g++) begin
      schedule_clear();
      first = g == 0 ? 0 : current_slot() + 2;
      traffic_start(first);
      foreach (link_last[i]) link_last[i] = i % 3 == g ? first + 8 + extra[i] : 0;
      note($sformatf("full FIFOs: links %0d, %0d, %0d and every third on send 9 to 13 records alone", g, g + 3, g + 6));
      wait_slots(8 + 5 + 4);
      if (g == 2) begin
        expect_lock('0, "full FIFOs: twelve links with heads");
        ahb_expect(ADDR_STATUS, 1, "full FIFOs: twelve links with heads");
      end
      pulse_resets(30.0, 0, 0);
      wait_slots(2);
    end

    // dropped counts against the link schedule and the models
    check(stream_count == 0, $sformatf("full FIFOs: %0d crossings streamed without a vote", stream_count));
    for (int i = 0; i < LINKS; i++) begin
      int low = 1 << 30;
      int high = -1;
      foreach (members[m]) begin
        if (members[m].dropped[i] < low) low = members[m].dropped[i];
        if (members[m].dropped[i] > high) high = members[m].dropped[i];
      end
      check(low == extra[i] && high == extra[i],
            $sformatf("full FIFOs: the models drop %0d to %0d records on link %0d, expected %0d", low, high, i, extra[i]));
      expect_link_stat(i, 0, 0, extra[i], 0, 0, "full FIFOs", 0);
    end
    note("full FIFOs: records dropped and counted on every link");

    // clear every LINK_STAT for the cases that follow
    for (int i = 0; i < LINKS; i++) begin
      ahb_write(ADDR_LINK_STAT + 4 * i, 0);
      clear_model_link_stat(i);
    end
  endtask

  task automatic run_acquire();
    int first;
    bit [35:0] tie_group = 0;
    bit [35:0] early = 0;
    bit [35:0] split_group = 0;
    bit [35:0] enabled = '1;
    bit [31:0] r;
    int unlocks_before[LINKS];
    int tie_list[18] = '{0, 2, 4, 6, 8, 9, 11, 13, 15, 18, 20, 22, 24, 27, 29, 31, 33, 35};
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 4);
    full_fifo_case();

    // a tie at start-up goes to the tag of link 0
    foreach (tie_list[k]) tie_group[tie_list[k]] = 1;
    traffic_start(1);
    foreach (link_first[i]) if (tie_group[i]) begin
      link_first[i] = 0;
      link_offset[i] = 4;
    end
    note("18 links one crossing late, with link 0, against 18 on time");
    wait_slots(24);
    check(first_slot_of_generation == 0, $sformatf("tie: first streamed slot %0d, expected slot 0 of the late group", first_slot_of_generation));
    check(links_seen(0) == tie_group, $sformatf("tie: slot 0 carries links %09h, expected %09h", links_seen(0), tie_group));
    check(links_seen(1) == '1 && links_seen(2) == '1, $sformatf("tie: slots 1 and 2 carry links %09h and %09h", links_seen(1), links_seen(2)));
    expect_lock('1, "tie: after the vote");
    for (int i = 0; i < LINKS; i++) expect_link_stat(i, 0, 0, 0, 0, 0, "tie: after the vote", 0);

    // fewer than half of the links with a head start no vote
    for (int i = 0; i < 17; i++) early[i] = 1;
    half_rule_case(early, "half rule, links 0 to 16");
    early = 0;
    foreach (early[i]) early[i] = (i < 15 && i % 3 != 2) || i == 15 || i == 16 || i == 17 || (i >= 18 && i < 24 && i % 3 != 2);
    half_rule_case(early, "half rule, two links of most triples");

    // a link reset in the middle of a vote abandons it
    traffic_stop();
    first = current_slot() + 3;
    wait_slots(3);
    pulse_resets(30.0, 0, 0);
    wait_slots(2);
    schedule_clear();
    traffic_start(first);
    repeat (14) @(posedge clk_link);
    #(4 * core_period);
    note("rst_link_n during the vote");
    pulse_resets(30.0, 0, 0);
    wait_slots(20);
    expect_lock('1, "after a link reset in a vote");
    for (int i = 0; i < LINKS; i++) check(count_missing(i, last_slot - 6, last_slot) == 0, $sformatf("link %0d aligned after a link reset in a vote", i));

    // split: with link 29 masked, four links run five crossings early and stay locked
    ahb_write(ADDR_MASK_LO, 32'h2000_0000);
    enabled[29] = 0;
    relaunch_links(first);
    wait_slots(12);
    expect_lock(enabled, "split: before the skew");
    foreach (split_group[i]) split_group[i] = i == 3 || i == 12 || i == 21 || i == 34;
    foreach (unlocks_before[i]) unlocks_before[i] = members[0].unlocks[i];
    delay_links(enabled & ~split_group, 5, 0);
    note("all enabled links but 3, 12, 21 and 34 five crossings late");
    wait_slots(14);
    expect_lock(enabled, "split: four links five crossings early");
    check(lock_model() == enabled, $sformatf("split: the model locks %09h with four links five crossings early", lock_model()));
    for (int i = 0; i < LINKS; i++) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(model_unlocks_agree(i) && members[0].unlocks[i] == unlocks_before[i] && r[31:28] == members[0].unlocks[i],
            $sformatf("split: link %0d unlocked %0d times with four links five crossings early, the model gives %0d, before %0d",
                      i, r[31:28], members[0].unlocks[i], unlocks_before[i]));
    end

    // One more crossing of skew unlocks the smaller, backlogged group. The four
    // links then stop, so they rejoin once with their held records and are
    // unlocked a second time as the empty group.
    delay_links(enabled & ~split_group, 1, 5);
    note("the same links six crossings late, then the four early links stop");
    foreach (split_group[i]) if (split_group[i]) link_last[i] = current_slot() + 3;

    // Read the unlock counts as soon as every model has unlocked the backlogged
    // group, well before the four links drain and could be unlocked as empty.
    begin
      int order[4] = '{34, 3, 12, 21};
      bit all_split = 0;
      for (int k = 0; k < 600 && !all_split; k++) begin
        @(posedge clk_core);
        all_split = 1;
        foreach (members[m]) foreach (order[j]) if (members[m].unlocks[order[j]] <= unlocks_before[order[j]]) all_split = 0;
      end
      check(all_split, "split: every model unlocks the backlogged group");
      foreach (order[j]) begin
        ahb_read(ADDR_LINK_STAT + 4 * order[j], r);
        check(r[31:28] > unlocks_before[order[j]], $sformatf("split: link %0d unlocked %0d times right after the split, %0d before",
                                                          order[j], r[31:28], unlocks_before[order[j]]));
      end
    end
    wait_slots(40);
    expect_lock(enabled & ~split_group, "split: four links six crossings early, then stopped");
    check(lock_model() == (enabled & ~split_group), $sformatf("split: the model locks %09h after the early links stopped", lock_model()));
    for (int i = 0; i < LINKS; i++) begin
      int low = 1 << 30;
      int high = -1;
      foreach (members[m]) begin
        if (members[m].unlocks[i] < low) low = members[m].unlocks[i];
        if (members[m].unlocks[i] > high) high = members[m].unlocks[i];
      end
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r[31:28] >= low && r[31:28] <= high && (split_group[i] ? low > unlocks_before[i] : high == unlocks_before[i]),
            $sformatf("split: link %0d unlocked %0d times, the models give %0d to %0d, %0d before the split cases",
                      i, r[31:28], low, high, unlocks_before[i]));
    end
    ahb_expect(ADDR_STATUS, 0, "split: the larger group stays locked");

    ahb_write(ADDR_MASK_LO, 0);
    relaunch_links(first);
    wait_slots(16);
    expect_lock('1, "after the split cases");
    traffic_stop();
    drain();
    check_crossings("after the acquisition cases");
    check_status("after the acquisition cases");
  endtask

  task automatic run_stop();
    int first;
    int stop_slot;
    int unlocks_before[LINKS];
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 4);
    link_pause_from[13] = 30;
    link_pause_to[13] = 70;
    traffic_start(0);
    wait_slots(100);
    for (int i = 0; i < LINKS; i++) begin
      bit [31:0] r;
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      if (i != 13) check(r[23:16] == 0 && r[31:28] == 0, $sformatf("healthy link %0d: dropped %0d, unlocks %0d", i, r[23:16], r[31:28]));
      else check(r[31:28] == 1, $sformatf("stopped link unlocked %0d times, expected once", r[31:28]));
    end
    traffic_stop();
    drain();
    for (int i = 0; i < LINKS; i++) begin
      if (i == 13) continue;
      check(count_missing(i, 5, last_slot) == 0, $sformatf("link %0d lost %0d records while link 13 stopped", i, count_missing(i, 5, last_slot)));
    end
    check(count_missing(13, 5, 29) == 0, "link 13 complete before it stopped");
    check(first_seen(13, 70, last_slot) >= 0 && first_seen(13, 70, last_slot) <= 74,
          $sformatf("link 13 rejoins at slot %0d after its restart at 70", first_seen(13, 70, last_slot)));
    check(count_missing(13, 75, last_slot) == 0, "link 13 complete after it rejoined");
    check(count_streamed(5, last_slot) == last_slot - 4, "no crossing skipped while link 13 stopped");
    check_crossings("after the stopped link");

    // With every link locked, links 5 and 28 move three and four crossings
    // ahead of the others, inside the window, and then link 31 stops. Restart
    // on a slot whose tag is fresh against the last issued crossing.
    first = link_last[0] + 2;
    while (first <= current_slot() + 8) first += 16;
    foreach (unlocks_before[i]) begin
      unlocks_before[i] = 0;
      foreach (members[m]) if (members[m].unlocks[i] > unlocks_before[i]) unlocks_before[i] = members[m].unlocks[i];
    end
    restart_links(first);
    wait_slots(10);
    delay_links(~(36'd1 << 5 | 36'd1 << 28), 4, 0);
    delay_links(36'd1 << 5, 1, 0);
    stop_slot = current_slot() + 8;
    link_last[31] = stop_slot;
    note($sformatf("links 5 and 28 three and four crossings ahead from slot %0d, link 31 stops after slot %0d", current_slot(), stop_slot - 1));
    wait_slots(20);

    // Restart link 31 one to three link cycles later than the others, so that
    // it is the latest link and its stop falls in each cycle of a crossing.
    for (int step = 1; step <= 3; step++) begin
      link_offset[31] = step;
      link_last[31] = SLOTS;
      wait_slots(10);
      link_last[31] = current_slot() + 2;
      wait_slots(10);
    end

    expect_lock(~(36'd1 << 31), "links early inside the window beside a stopped link");
    ahb_expect(ADDR_STATUS, 0, "aligned beside a stopped link");
    for (int i = 0; i < LINKS; i++) begin
      bit [31:0] r;
      int expected = unlocks_before[i] + (i == 31 ? 4 : 0);
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(model_unlocks_agree(i) && members[0].unlocks[i] == expected,
            $sformatf("link %0d beside early links: the models count %0d unlocks, expected %0d", i, members[0].unlocks[i], expected));
      check(r[23:16] == 0 && r[31:28] == expected,
            $sformatf("link %0d beside early links: dropped %0d, unlocks %0d, expected 0 and %0d", i, r[23:16], r[31:28], expected));
    end
    traffic_stop();
    drain();
    for (int i = 0; i < LINKS; i++) begin
      if (i == 31) continue;
      check(count_missing(i, first + 2, last_slot) == 0, $sformatf("link %0d lost %0d records beside early links and a stopped link", i, count_missing(i, first + 2, last_slot)));
    end
    check(count_missing(31, first + 2, stop_slot - 1) == 0, "link 31 complete before it stopped");
    check(count_streamed(first + 2, last_slot) == last_slot - first - 1, $sformatf("no crossing skipped beside early links, missing%s", unstreamed(first + 2, last_slot)));
    check_crossings("after the early links");
    check_status("after the early links");
    older_heads_beside_stop();
    stop_beside_split();

    // skewed links across long holds
    skewed_holds();
    stop_links();
    drain();
    check_crossings("after the skewed holds");
    check_status("after the skewed holds");
  endtask

  // wait for the link edge that starts slot n of the schedule
  task automatic wait_slot_start(int n);
    forever begin
      @(posedge clk_link);
      #0.5;
      if (link_edge - traffic_base == 4 * n) break;
    end
  endtask

  // Link 35 stops after slot p-1, and link 20, three crossings early, sends
  // p-3, p-2 and p-1 again. The receiver drops the first repeat and takes the
  // other two, which are older than T at the two decisions after crossing
  // p-1 and are popped as discarded there. The second of these decisions
  // also releases link 35 as silent, and issues nothing because link 20
  // popped an older head. Crossing p then carries link 20.
  task automatic older_heads_beside_stop();
    localparam int SILENT = 35;
    localparam int REPEAT = 20;
    int first;
    int p;
    int discarded_before[];
    bit [31:0] r;
    bit [35:0] expected;

    // restart with link 20 three crossings early
    first = link_last[0] + 2;
    restart_links(first, 6);
    link_offset[REPEAT] = -12;
    link_first[REPEAT] = first + 3;
    note($sformatf("links restart at slot %0d, link %0d three crossings early", first, REPEAT));
    wait_slots(16);
    expect_lock('1, "before the older heads beside a stop");
    discarded_before = new[members.size()];
    foreach (members[m]) discarded_before[m] = members[m].discarded[REPEAT];

    // link 35 stops, and link 20 repeats three slots
    p = current_slot() + 6;
    link_last[SILENT] = p;
    wait_slot_start(p - 3);
    link_offset[REPEAT] = 0;
    note($sformatf("link %0d sends slots %0d to %0d again, link %0d stops after slot %0d", REPEAT, p - 3, p - 1, SILENT, p - 1));
    wait_slots(12);

    foreach (members[m])
      check(members[m].discarded[REPEAT] - discarded_before[m] == 2,
            $sformatf("older heads beside a stop: model %0d discards %0d records on link %0d, expected 2", m, members[m].discarded[REPEAT] - discarded_before[m], REPEAT));
    ahb_read(ADDR_LINK_STAT + 4 * REPEAT, r);
    check(discarded_low(REPEAT) == discarded_high(REPEAT) && r[15:8] == discarded_low(REPEAT),
          $sformatf("older heads beside a stop: link %0d discarded %0d records, the models give %0d to %0d",
                    REPEAT, r[15:8], discarded_low(REPEAT), discarded_high(REPEAT)));
    ahb_read(ADDR_LINK_STAT + 4 * SILENT, r);
    check(model_unlocks_agree(SILENT) && r[31:28] == members[0].unlocks[SILENT],
          $sformatf("older heads beside a stop: link %0d unlocked %0d times, the models give %0d", SILENT, r[31:28], members[0].unlocks[SILENT]));
    expected = '1;
    expected[SILENT] = 0;
    check(links_seen(p - 1) == '1, $sformatf("older heads beside a stop: crossing %0d carries links %09h, expected all", p - 1, links_seen(p - 1)));
    check(links_seen(p) == expected, $sformatf("older heads beside a stop: crossing %0d carries links %09h, expected %09h", p, links_seen(p), expected));
    for (int i = 0; i < LINKS; i++)
      if (i != SILENT) check(count_missing(i, first + 4, last_slot) == 0, $sformatf("link %0d complete beside older heads and a stop", i));
    traffic_stop();
    drain();
    check_crossings("after the older heads beside a stop");
    check_status("after the older heads beside a stop");
  endtask

  // Link 35 stops after slot p-1, and link 20, two crossings early, sends
  // p-2 and p-1 again and then skips p and p+1, so it pops an older head at
  // the next decision and is empty at the one after. Seventeen links are
  // unlocked before and resume five crossings early with head p, so they
  // lock without a pop at the first decision and hold 6 records at the
  // second. There rule 1 releases link 35 and rule 3 weighs the 17 early
  // links against the 17 on time and link 20. The early links are the
  // smaller group and are unlocked, and nothing is issued while link 20 is
  // empty.
  task automatic stop_beside_split();
    localparam int SILENT = 35;
    localparam int REPEAT = 20;
    bit [35:0] early = 0;
    bit [35:0] on_time;
    int first;
    int c;
    int p;
    int unlocks_before[][LINKS];
    int discarded_before[][LINKS];
    int missing_before[][LINKS];
    int tag_errors_before;
    foreach (early[i]) early[i] = (i >= 4 && i <= 19) || i == 21;
    on_time = ~early;
    on_time[SILENT] = 0;
    on_time[REPEAT] = 0;

    // restart with link 20 two crossings early
    first = link_last[0] + 2;
    restart_links(first, 6);
    link_offset[REPEAT] = -8;
    link_first[REPEAT] = first + 2;
    note($sformatf("links restart at slot %0d, link %0d two crossings early", first, REPEAT));
    wait_slots(16);
    expect_lock('1, "before the stop beside a split");
    unlocks_before = new[members.size()];
    discarded_before = new[members.size()];
    missing_before = new[members.size()];
    foreach (members[m]) foreach (unlocks_before[m][i]) begin
      unlocks_before[m][i] = members[m].unlocks[i];
      discarded_before[m][i] = members[m].discarded[i];
      missing_before[m][i] = members[m].missing[i];
    end
    tag_errors_before = rx.tag_errors[REPEAT];

    // stop the early group, and let it resume five crossings early with head p
    c = current_slot() + 2;
    p = c + 12;
    wait_slot_start(c);
    foreach (early[i]) begin
      if (!early[i]) continue;
      link_offset[i] = -20;
      link_pause_from[i] = c;
      link_pause_to[i] = p - 1;
    end
    link_last[SILENT] = p;
    link_skip[REPEAT][p] = 1;
    link_skip[REPEAT][p + 1] = 1;
    note($sformatf("17 links stop after slot %0d and resume five crossings early at slot %0d, link %0d stops after slot %0d", c - 1, p, SILENT, p - 1));
    wait_slot_start(p - 2);
    link_offset[REPEAT] = 0;
    note($sformatf("link %0d sends slots %0d and %0d again", REPEAT, p - 2, p - 1));

    // Move the early group back into the deskew window once it has locked
    // again, skipping the record that it would send twice.
    wait_slot_start(p + 3);
    foreach (early[i]) begin
      if (!early[i]) continue;
      link_offset[i] = -16;
      link_skip[i][p + 7] = 1;
    end
    wait_slots(12);

    // The models must agree on the unlocks and discards that the case sets.
    // The early group can drop records at full FIFOs before it moves back,
    // so its missing count is left to the range of the models.
    for (int i = 0; i < LINKS; i++) begin
      int unlocks = early[i] ? 2 : (i == SILENT || i == REPEAT) ? 1 : 0;
      int discarded = i == REPEAT ? 1 : 0;
      foreach (members[m]) begin
        check(members[m].unlocks[i] - unlocks_before[m][i] == unlocks && members[m].discarded[i] - discarded_before[m][i] == discarded &&
              (early[i] || members[m].missing[i] == missing_before[m][i]),
              $sformatf("stop beside a split: model %0d counts %0d unlocks, %0d discarded and %0d missing on link %0d, expected %0d, %0d and 0",
                        m, members[m].unlocks[i] - unlocks_before[m][i], members[m].discarded[i] - discarded_before[m][i],
                        members[m].missing[i] - missing_before[m][i], i, unlocks, discarded));
      end
    end
    check(rx.tag_errors[REPEAT] - tag_errors_before == 2,
          $sformatf("stop beside a split: the receiver model counts %0d tag errors on link %0d, expected 2", rx.tag_errors[REPEAT] - tag_errors_before, REPEAT));

    // the design against the models, and the crossings around the split
    for (int i = 0; i < LINKS; i++) begin
      bit [31:0] r;
      int low[2] = '{1 << 30, 1 << 30};
      int high[2] = '{-1, -1};
      foreach (members[m]) begin
        int v[2] = '{members[m].missing[i], members[m].dropped[i]};
        foreach (v[k]) begin
          if (v[k] < low[k]) low[k] = v[k];
          if (v[k] > high[k]) high[k] = v[k];
        end
      end
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(model_unlocks_agree(i) && r[31:28] == members[0].unlocks[i] && r[15:8] == members[0].discarded[i] && r[27:24] == rx.tag_errors[i] &&
            r[7:0] >= low[0] && r[7:0] <= high[0] && r[23:16] >= low[1] && r[23:16] <= high[1],
            $sformatf("stop beside a split: LINK_STAT[%0d] %08h, the models give unlocks %0d, discarded %0d, tag errors %0d, missing %0d to %0d, dropped %0d to %0d",
                      i, r, members[0].unlocks[i], members[0].discarded[i], rx.tag_errors[i], low[0], high[0], low[1], high[1]));
    end
    check(links_seen(p - 1) == ~early, $sformatf("stop beside a split: crossing %0d carries links %09h, expected %09h", p - 1, links_seen(p - 1), ~early));
    check(links_seen(p) == (early | on_time), $sformatf("stop beside a split: crossing %0d carries links %09h, expected %09h", p, links_seen(p), early | on_time));
    check(count_streamed(first + 4, last_slot) == last_slot - first - 3, $sformatf("stop beside a split: crossings%s not streamed", unstreamed(first + 4, last_slot)));
    for (int i = 0; i < LINKS; i++)
      if (i != SILENT) check(count_missing(i, p + 4, last_slot) == 0, $sformatf("link %0d aligned again after the stop beside a split", i));
    traffic_stop();
    drain();
    check_crossings("after the stop beside a split");
    check_status("after the stop beside a split");
  endtask

  task automatic run_mask();
    int mask_start;
    int mask_done;
    int unmask_start;
    int unmask_done;
    int first;
    bit [31:0] r0;
    bit [31:0] r1;
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 4);
    traffic_start(0);
    wait_slots(20);
    mask_start = current_slot();
    ahb_write(ADDR_MASK_LO, 32'h8);
    mask_done = current_slot();
    note("link 3 masked");
    wait_slots(24);
    unmask_start = current_slot();
    ahb_write(ADDR_MASK_LO, 0);
    unmask_done = current_slot();
    note("link 3 unmasked");
    wait_slots(20);
    first = first_seen(3, unmask_start, last_slot);
    check(count_missing(3, 5, mask_start - 3) == 0, "link 3 complete before the mask");
    check(count_missing(3, mask_done + 1, unmask_start - 1) == unmask_start - mask_done - 1,
          $sformatf("link 3 absent while masked, seen in %0d crossings", unmask_start - mask_done - 1 - count_missing(3, mask_done + 1, unmask_start - 1)));
    check(first >= 0 && first <= unmask_done + 3, $sformatf("link 3 rejoins at slot %0d after the unmask in slots %0d to %0d", first, unmask_start, unmask_done));
    check(first >= 0 && count_missing(3, first, last_slot) == 0, "link 3 complete after it rejoined");
    for (int i = 0; i < LINKS; i++)
      if (i != 3) check(count_missing(i, 5, last_slot) == 0, $sformatf("link %0d lost a crossing around the mask of link 3", i));

    // mask every link, then unmask
    ahb_write(ADDR_MASK_HI, 32'hF);
    ahb_write(ADDR_MASK_LO, 32'hFFFF_FFFF);
    note("all links masked");
    wait_slots(3);
    ahb_read(ADDR_CROSSINGS, r0);
    ahb_expect(ADDR_STATUS, 1, "acquiring while every link is masked");
    ahb_expect(ADDR_LOCK_LO, 0, "no link locked while every link is masked");
    wait_slots(20);
    ahb_read(ADDR_CROSSINGS, r1);
    check(r0 == r1, $sformatf("crossings issued while every link is masked: %0d", r1 - r0));
    unmask_start = current_slot();
    ahb_write(ADDR_MASK_LO, 0);
    ahb_write(ADDR_MASK_HI, 0);
    note("all links unmasked");
    wait_slots(24);
    check(last_slot > unmask_start + 10, "alignment resumes after the unmask");
    for (int i = 0; i < LINKS; i++)
      check(count_missing(i, last_slot - 8, last_slot) == 0, $sformatf("link %0d aligned again after the unmask", i));
    ahb_expect(ADDR_STATUS, 0, "locked again after the unmask");

    // station 0 masked and unmasked across holds that turn into drains
    one_crossing = 1;
    masked_station_hold(1);
    masked_station_hold(0);
    one_crossing = 0;

    // link 32 acquires alone while the last issued tag is known
    ahb_write(ADDR_MASK_LO, 32'hFFFF_FFFF);
    begin
      bit done = 0;
      for (int attempt = 0; attempt < 4 && !done; attempt++) unmask_beside_last_tag(attempt, done);
      check(done, "link 32 acquired once on a head with tag bit 1 set");
    end
    ahb_write(ADDR_MASK_LO, 0);
    ahb_write(ADDR_MASK_HI, 0);
    note("all links unmasked after the acquisitions of link 32");
    wait_slots(24);
    for (int i = 0; i < LINKS; i++)
      check(count_missing(i, last_slot - 8, last_slot) == 0, $sformatf("link %0d aligned again after the acquisitions of link 32", i));
    traffic_stop();
    drain();
    check_crossings("after the masks");
    check_status("after the masks");
  endtask

  // Link 33 tracks alone, and one write unmasks link 32 and masks link 33, so
  // the aligner acquires on link 32 with the last issued tag L known. Its
  // first heads are 1 or 2 crossings past L, fresh, so link 32 must discard
  // none of them. done is set once that first head had tag bit 1 set, the
  // case that needs every bit of the distance to L.
  task automatic unmask_beside_last_tag(int attempt, output bit done);
    int before_low;
    int before_high;
    int from;
    int first;
    int head;
    bit [31:0] r;
    string name = $sformatf("link 32 unmasked as link 33 is masked, attempt %0d", attempt);
    ahb_write(ADDR_MASK_HI, 4'b1100);
    wait_slots(4);
    ahb_write(ADDR_MASK_HI, 4'b1101);
    wait_slots(4);

    // shift the write by one crossing at each attempt
    while (current_slot() % 4 != attempt % 4) wait_slots(1);
    before_low = discarded_low(32);
    before_high = discarded_high(32);
    ahb_read(ADDR_LINK_STAT + 4 * 32, r);
    from = last_slot + 1;
    ahb_write(ADDR_MASK_HI, 4'b1110);
    wait_slots(12);

    first = first_seen(32, from, last_slot);
    head = first >= 0 ? slot_tag(first) : -1;
    note($sformatf("%s: first crossing of link 32 is slot %0d, tag %0d", name, first, head));
    check(first >= 0 && count_missing(32, first, last_slot) == 0,
          $sformatf("%s: link 32 streamed from slot %0d to %0d with %0d missing", name, first, last_slot, count_missing(32, first, last_slot)));
    check(before_low == before_high && discarded_low(32) == before_low && discarded_high(32) == before_low,
          $sformatf("%s: the models discard %0d to %0d on link 32, %0d to %0d before", name,
                    discarded_low(32), discarded_high(32), before_low, before_high));
    begin
      bit [31:0] now;
      ahb_read(ADDR_LINK_STAT + 4 * 32, now);
      check(now[15:8] == r[15:8], $sformatf("%s: link 32 discarded %0d fresh heads, LINK_STAT[32] %08h then %08h", name, now[15:8] - r[15:8], r, now));
    end
    expect_lock(36'h1_0000_0000, name);
    ahb_expect(ADDR_STATUS, 0, name);
    done = head >= 0 && head[1];
  endtask

  task automatic restart_links(int first, int lead = 6);
    traffic_stop();
    wait_slots(3);
    pulse_resets(30.0, 0, 0);
    wait_slots(2);
    schedule_clear();
    traffic_start(first, lead);
  endtask

  task automatic run_skew();
    int first;
    int x;
    bit [31:0] r;
    int unlocks_before[LINKS];
    int early_pair[2] = '{17, 34};
    int neighbors[8] = '{0, 8, 9, 17, 18, 26, 27, 35};
    int event_edge;
    int early_before[3] = '{8, 17, 34};
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 4);

    // link 35 two crossings late
    traffic_start(0);
    link_offset[35] = 8;
    wait_slots(30);
    first = first_seen(35, 0, last_slot);
    check(first >= 0 && first <= 2, $sformatf("late link 35 first streamed in slot %0d", first));
    check(first >= 0 && count_missing(35, first, last_slot) == 0, "late link 35 loses nothing after its first crossing");
    for (int i = 0; i < 35; i++) check(count_missing(i, 0, last_slot) == 0, $sformatf("link %0d complete beside a late link", i));
    note("late link done");

    // links 17 and 34 join 6.5 crossings early, beyond the window
    foreach (unlocks_before[i]) begin
      unlocks_before[i] = 0;
      foreach (members[m]) if (members[m].unlocks[i] > unlocks_before[i]) unlocks_before[i] = members[m].unlocks[i];
    end
    restart_links(48);
    foreach (early_pair[k]) begin
      link_first[early_pair[k]] = 48 + 26;
      link_offset[early_pair[k]] = -26;
    end
    wait_slots(36);
    ahb_read(ADDR_LOCK_LO, r);
    check((r | 32'h0002_0000) == 32'hFFFF_FFFF, $sformatf("the 34 stay locked beside two early links, LOCK_LO %08h", r));
    ahb_read(ADDR_LOCK_HI, r);
    check((r[3:0] | 4'b0100) == 4'hF, $sformatf("links 32, 33 and 35 stay locked beside two early links, LOCK_HI %01h", r[3:0]));
    for (int i = 0; i < LINKS; i++)
      if (i != 17 && i != 34) check(count_missing(i, 50, last_slot) == 0, $sformatf("link %0d complete beside two early links", i));

    // Each early link locks when T reaches its held records and is then
    // unlocked as the smaller backlogged group, so every model counts it.
    foreach (early_pair[k]) begin
      int i = early_pair[k];
      int low = 1 << 30;
      int high = -1;
      bit counted = 1;
      foreach (members[m]) begin
        if (members[m].unlocks[i] < low) low = members[m].unlocks[i];
        if (members[m].unlocks[i] > high) high = members[m].unlocks[i];
        if (members[m].unlocks[i] <= unlocks_before[i]) counted = 0;
      end
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(counted && r[31:28] >= low && r[31:28] <= high,
            $sformatf("early link %0d unlocked %0d times, the models give %0d to %0d, at most %0d before", i, r[31:28], low, high, unlocks_before[i]));
    end
    note("early joining links done");

    // Link 8 seven crossings early and link 0 one crossing early at start-up.
    // T is even here, so link 0's head differs from T in bit 0 alone.
    first = current_slot() + 2;
    first += first % 2;
    restart_links(first, 34);
    link_offset[8] = -28;
    link_offset[0] = -4;

    // Link 8 waits beyond the window and may drop records at its full FIFO,
    // so its records are optional in these crossings.
    free_links[8] = 1;
    link_first[0] = first + 1;
    wait_slots(36);
    for (int i = 0; i < LINKS; i++) if (i != 8) check(count_missing(i, first + 2, last_slot) == 0, $sformatf("link %0d complete beside a link 7 crossings early", i));
    ahb_read(ADDR_LOCK_LO, r);
    check((r | 32'h100) == 32'hFFFF_FFFF, $sformatf("the 35 stay locked beside a link 7 crossings early, LOCK_LO %08h", r));
    ahb_expect(ADDR_STATUS, 0, "aligned beside a link 7 crossings early");

    // link 0 is seeking after the vote, so it is never counted missing
    ahb_read(ADDR_LINK_STAT, r);
    check(model_counts_agree(0) && r[7:0] == members[0].missing[0] && r[15:8] == members[0].discarded[0],
          $sformatf("link 0 one crossing early at the vote: missing %0d, discarded %0d, the models give %0d and %0d",
                    r[7:0], r[15:8], members[0].missing[0], members[0].discarded[0]));
    for (int i = 0; i < LINKS; i++) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      if (i != 8 && i != 17 && i != 34) check(r[31:28] == 0, $sformatf("link %0d unlocked %0d times", i, r[31:28]));
    end

    // The eight neighbor copies run four crossings behind the 28 own links.
    // Their primitive 0 is the best of the station, so that their hits stay
    // visible in every zone once a core reset has cleared the constants.
    free_links = 0;
    quality_set = 2;
    first = current_slot() + 2;
    event_edge = core_edge;
    restart_links(first, 6);
    foreach (neighbors[k]) link_offset[neighbors[k]] = 16;
    note($sformatf("neighbor copies four crossings late from slot %0d", first));

    // clear the counters of the links that ran early before
    foreach (early_before[k]) begin
      ahb_write(ADDR_LINK_STAT + 4 * early_before[k], 0);
      clear_model_link_stat(early_before[k]);
    end
    late_neighbors_lock("after a link reset with the links stopped", event_edge, first);
    pulse_resets(30.0, 0, 0);
    late_neighbors_lock("after rst_link_n alone for 30 ns", core_edge);
    pulse_resets(1000.0, 0, 0);
    late_neighbors_lock("after rst_link_n alone for 1 us", core_edge);
    ahb_write(ADDR_MASK_LO, 32'hFFFF_FFFF);
    ahb_write(ADDR_MASK_HI, 32'hF);
    wait_slots(6);
    ahb_write(ADDR_MASK_LO, 0);
    ahb_write(ADDR_MASK_HI, 0);
    // links 32 to 35 are unmasked by the second write, after the vote has started
    late_neighbors_lock("after every link was masked and unmasked", core_edge, 0, 0, 2);
    for (int i = 0; i < LINKS; i++) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r[23:16] == 0, $sformatf("link %0d dropped %0d records beside late neighbor copies", i, r[23:16]));
    end
    pulse_resets(0, 80.0, 0);
    late_neighbors_lock("after rst_core_n alone", core_edge, 0, 1, 0);
    traffic_stop();
    drain();
    for (int i = 0; i < LINKS; i++) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r[23:16] == 0, $sformatf("link %0d dropped %0d records after rst_core_n beside late neighbor copies", i, r[23:16]));
    end
    quality_set = 0;
    check_crossings("after the skew cases");
    check_status("after the skew cases");
  endtask

  // the first crossing that the models issued at or after a core edge
  function automatic int first_issued_after(int edge_number, int from_slot);
    for (int n = from_slot; n < SLOTS; n++)
      if (slot_members[n] > 0 && slot_generation[n] == generation && slot_first_edge[n] >= edge_number) return n;
    return -1;
  endfunction

  // After an event, all 36 links lock, and every crossing from the vote on
  // carries the own links and, from the first that they deliver, the copies.
  // Once a core reset has cleared the zones, only the copies are sure to show.
  task automatic late_neighbors_lock(string when, int from_edge, int from_slot = 0, bit copies_only = 0, int own_slack = 0);
    int n;
    wait_slots(24);
    n = first_issued_after(from_edge, from_slot);
    expect_lock('1, {"late neighbor copies, ", when});
    check(n >= 0 && last_slot > n + 8, $sformatf("late neighbor copies, %s: streaming resumes, first crossing %0d, last %0d", when, n, last_slot));
    if (n < 0) return;
    check(count_streamed(n, last_slot) == last_slot - n + 1, $sformatf("late neighbor copies, %s: crossings%s not streamed", when, unstreamed(n, last_slot)));
    for (int i = 0; i < LINKS; i++) begin
      int from = n;
      if (i % 9 == 0 || i % 9 == 8) begin
        from = first_seen(i, n, last_slot);
        check(from >= n && from <= n + 6, $sformatf("late neighbor copies, %s: link %0d first seen in crossing %0d, the vote issued %0d", when, i, from, n));
        if (from < 0) continue;
      end else if (copies_only) begin
        continue;
      end else if (own_slack > 0 && i >= 32) begin
        from = first_seen(i, n, last_slot);
        check(from >= n && from <= n + own_slack, $sformatf("late neighbor copies, %s: link %0d first seen in crossing %0d, the vote issued %0d", when, i, from, n));
        if (from < 0) continue;
      end
      check(count_missing(i, from, last_slot) == 0,
            $sformatf("late neighbor copies, %s: link %0d missing from %0d crossings from %0d on", when, i, count_missing(i, from, last_slot), from));
    end
    note($sformatf("late neighbor copies lock %s, crossings from %0d on", when, n));
  endtask

  task automatic run_delay();
    int raised_at;
    int lowered_at;
    int from;
    real cycles;
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 1);
    traffic_start(0);
    wait_slots(30);
    ahb_write(ADDR_DELAY, 40);
    raised_at = stream_count;
    note("DELAY raised to 40");
    wait_slots(30);
    check(stream_count <= raised_at + 1, $sformatf("streaming pauses after the raise: %0d crossings streamed", stream_count - raised_at));
    wait_slots(30);
    from = stream_start.size();
    lowered_at = stream_count;
    ahb_write(ADDR_DELAY, 1);
    note("DELAY lowered to 1");
    wait_slots(30);
    cycles = spacing(from, 25);
    check(stream_count - lowered_at >= 34, $sformatf("%0d crossings follow the lowering", stream_count - lowered_at));
    check(cycles == 3.0, $sformatf("crossings back to back after the lowering: %0.2f cycles apart", cycles));
    traffic_stop();
    drain();
    wait_core(700);
    check(count_streamed(0, last_slot) == last_slot + 1, "every crossing streamed once and in order through the delay changes");
    check_crossings("after the delay changes");
  endtask

  task automatic release_first_cycle_record();
    // place a record start on the first link edge after the reset ends
    traffic_base = link_edge + 1 - 4 * current_slot() - 4;
  endtask

  // wait for a falling link edge from which the next record start lies ahead edges later
  task automatic align_to_record_start(int ahead);
    forever begin
      @(negedge clk_link);
      if (((link_edge + ahead - 1 - traffic_base) & 3) == 0) break;
    end
  endtask

  function automatic bit all_locked(bit [31:0] lo, bit [31:0] hi);
    return lo == 32'hFFFF_FFFF && hi == 32'hF;
  endfunction

  // rst_link_n and then rst_core_n alone inside a long hold in traffic, each
  // followed by an access in the first clk_ahb cycle after it ends
  task automatic hold_resets();
    bit [31:0] r;
    bit e;
    bit abandoned;
    int release_edge;
    int from;

    // clear the crossings that the readout still holds back, then program
    pulse_resets(0, 80.0, 0);
    repeat (6) @(posedge clk_ahb);
    program_constants(VISIBLE);
    ahb_write(ADDR_DELAY, 3);
    restart_links(members[0].last_slot + 20);
    wait_slots(20);
    expect_lock('1, "before the long holds");

    // rst_link_n at its minimum length, ending 5 ns after a clk_ahb edge
    ahb_write(ADDR_CTRL, 1);
    wait_slots(12);
    expect_status(2'b10, "a long hold before rst_link_n");
    note("rst_link_n alone inside a long hold, then a read of STATUS in the first clk_ahb cycle after it");
    @(negedge clk_ahb);
    #5.0;
    link_reset_assert();
    #30.0;
    link_reset_release();
    ahb_transfer_now(0, ADDR_STATUS, 0, r, e, 3'd2, abandoned);
    check(!e && !abandoned, "a read in the first cycle after rst_link_n inside a hold answers OKAY");

    // Records after the reset need about 100 ns to end a vote, so the read sees the aligner acquiring.
    check(r == 32'h3, $sformatf("STATUS %08h in the first cycle after rst_link_n in a drain, expected drain and acquiring", r));
    wait_slots(3);
    ahb_write(ADDR_CTRL, 0);
    release_edge = core_edge;

    // Records dropped in the hold leave crossings with missing links, as the
    // models give, so only the scoreboard and the counters judge them.
    wait_slots(40);
    from = first_issued_after(release_edge, 0);
    check(from >= 0 && last_slot > from + 8, $sformatf("streaming resumes after rst_link_n inside a hold, first crossing %0d, last %0d", from, last_slot));
    expect_lock('1, "after rst_link_n inside a hold");
    expect_complete(from, "after rst_link_n in a drain");
    check_status("after rst_link_n inside a hold");

    // rst_core_n at its minimum length, and a write of the hold that must have no effect
    ahb_write(ADDR_CTRL, 1);
    wait_slots(12);
    expect_status(2'b10, "a long hold before rst_core_n");
    note("rst_core_n alone inside a long hold, then a write of CTRL.hold in the first clk_ahb cycle after it");
    @(negedge clk_ahb);
    core_reset_assert();
    #80.0;
    core_reset_release();
    ahb_transfer_now(1, ADDR_CTRL, 1, r, e, 3'd2, abandoned);
    check(e, "a write of CTRL.hold in the first cycle after rst_core_n inside a hold answers ERROR");
    repeat (5) @(posedge clk_ahb);
    ahb_expect(ADDR_CTRL, 0, "CTRL after the ERROR write that followed rst_core_n");
    wait_slots(30);
    check(stream_count > 10, $sformatf("streaming resumes after rst_core_n inside a hold, %0d crossings", stream_count));
    expect_lock('1, "after rst_core_n inside a hold");
    expect_status(2'b00, "after rst_core_n in a drain and an ERROR write of CTRL.hold");

    // no drop or tag error from before the core reset is counted after it
    for (int i = 0; i < LINKS; i++) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r == 0, $sformatf("LINK_STAT[%0d] %08h after rst_core_n inside a hold, expected 0", i, r));
    end
    traffic_stop();
    drain();
    check_crossings("after the resets inside holds");
    check_status("after the resets inside holds");
  endtask

  // Records dropped at a full FIFO and tag errors at chosen distances before a
  // reset. Sixteen links deliver, too few for a vote, so nothing is popped and
  // their FIFOs fill. Links 10 to 17 drop the record of slot first + 8 at the
  // full FIFO, and links 18 to 25 send it with a tag error. The four links of
  // each kind end that record 0 to 3 link cycles before a reference edge, and
  // the reset comes a fraction of a link cycle after that edge.
  localparam int PROBE_LINK = 10;

  task automatic probe_reports(int first, bit core_reset, real phase, output real age[16]);
    int reference;
    real t_reset;
    schedule_clear();
    traffic_start(first);
    foreach (link_last[i]) link_last[i] = 0;
    for (int k = 0; k < 16; k++) begin
      int i = PROBE_LINK + k;
      link_last[i] = first + (core_reset ? 12 : 10);
      link_offset[i] = -(k % 4);
      if (k >= 8) for (int n = first + 8; n < first + 12; n++) link_corrupt[i][n] = 2;
    end

    // assert the reset phase ns after the last word of the probe records of offset 0
    reference = traffic_base + 4 * (first + 8) + 3;
    t_reset = LINK_FIRST_EDGE + reference * LINK_PERIOD + phase;
    #(t_reset - $realtime);
    for (int k = 0; k < 16; k++) age[k] = t_reset - (LINK_FIRST_EDGE + (reference + link_offset[PROBE_LINK + k]) * LINK_PERIOD);
    if (core_reset) begin
      core_reset_assert();
      #80.0;
      core_reset_release();
    end else begin
      link_reset_assert();
      #30.0;
      link_reset_release();
    end
    wait_core(20);
    for (int k = 8; k < 16; k++)
      for (int n = first + 8; n < first + 12; n++) link_corrupt[PROBE_LINK + k][n] = 0;
  endtask

  task automatic report_reset_sweep();
    real phases[8] = '{0.2, 1.0, 1.8, 2.6, 3.4, 4.2, 5.0, 5.8};
    int seen[2][3];
    string kinds[2] = '{"drop", "tag error"};
    string outcomes[3] = '{"lost", "either", "counted"};
    real age[16];
    bit [31:0] r;
    string line;
    int first = members[0].last_slot + 20;
    foreach (seen[kind, c]) seen[kind][c] = 0;
    traffic_stop();
    wait_slots(4);
    pulse_resets(30.0, 0, 0);
    wait_slots(8);
    for (int k = 0; k < 16; k++) begin
      ahb_write(ADDR_LINK_STAT + 4 * (PROBE_LINK + k), 0);
      clear_model_link_stat(PROBE_LINK + k);
    end

    // against rst_link_n
    foreach (phases[p]) begin
      probe_reports(first, 0, phases[p], age);
      first += 16;
      line = "";
      for (int k = 0; k < 16; k++) begin
        int i = PROBE_LINK + k;
        int kind = k >= 8;
        int outcome = age[k] >= 2.0 * core_period + LINK_PERIOD ? 2 : age[k] < core_period + LINK_PERIOD ? 0 : 1;
        int low = outcome == 2;
        int high = outcome > 0;
        int model_low = 1 << 30;
        int model_high = -1;
        int got;
        if (kind == 1) begin
          model_low = rx.tag_errors_low(i, $realtime, core_period, LINK_PERIOD);
          model_high = rx.tag_errors_high(i);
        end else begin
          foreach (members[m]) begin
            if (members[m].dropped_low(i, $realtime) < model_low) model_low = members[m].dropped_low(i, $realtime);
            if (members[m].dropped_high(i) > model_high) model_high = members[m].dropped_high(i);
          end
        end
        ahb_read(ADDR_LINK_STAT + 4 * i, r);
        got = kind == 1 ? r[27:24] : r[23:16];
        line = {line, $sformatf(" %0.2f:%0d", age[k], got)};
        seen[kind][outcome]++;
        check(got >= low && got <= high, $sformatf("%s %0.2f ns before rst_link_n on link %0d: counted %0d, expected %0d to %0d",
                                                   kinds[kind], age[k], i, got, low, high));
        check(model_low == low && model_high == high, $sformatf("%s %0.2f ns before rst_link_n on link %0d: the models give %0d to %0d, expected %0d to %0d",
                                                                kinds[kind], age[k], i, model_low, model_high, low, high));
        check(r[7:0] == 0 && r[15:8] == 0 && r[31:28] == 0 && (kind == 1 ? r[23:16] : r[27:24]) == 0,
              $sformatf("%s %0.2f ns before rst_link_n: LINK_STAT[%0d] %08h counts more than the probe", kinds[kind], age[k], i, r));
      end
      for (int k = 0; k < 16; k++) begin
        ahb_write(ADDR_LINK_STAT + 4 * (PROBE_LINK + k), 0);
        clear_model_link_stat(PROBE_LINK + k);
      end
      note($sformatf("reports against rst_link_n %0.1f ns after the reference edge, as ns before the reset and count:%s", phases[p], line));
    end
    foreach (seen[kind, c])
      check(seen[kind][c] > 0, $sformatf("no %s report %s by rst_link_n in the sweep", kinds[kind], outcomes[c]));

    // against rst_core_n, where no report from before it is counted
    probe_reports(first, 1, 3.0, age);
    repeat (3) @(posedge clk_ahb);
    for (int i = 0; i < LINKS; i++) begin
      int model_high = rx.tag_errors_high(i);
      foreach (members[m]) if (members[m].dropped_high(i) > model_high) model_high = members[m].dropped_high(i);
      check(model_high == 0, $sformatf("link %0d: the models count a report from before rst_core_n", i));
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r == 0, $sformatf("LINK_STAT[%0d] %08h after drops and tag errors up to rst_core_n, expected 0", i, r));
    end
    note("reports against rst_core_n done");
    pulse_resets(30.0, 0, 0);
  endtask

  task automatic run_resets();
    bit [31:0] r;
    bit [31:0] r2;
    bit e;
    bit abandoned;
    int n;
    bench_start(VISIBLE, 1);
    ahb_write(ADDR_DELAY, 3);
    traffic_start(0);
    wait_slots(30);

    // rst_link_n alone at its minimum length, a record start in the first cycle after
    note("rst_link_n alone, 30 ns, a record start in the first cycle after");
    align_to_record_start(6);
    #(3.119 + 5 * LINK_PERIOD - 31.0);
    link_reset_assert();
    #30.0;
    link_reset_release();
    n = current_slot();
    wait_slots(30);
    check(!streamed[n], $sformatf("the record started in the first cycle after rst_link_n (slot %0d) is not taken", n));
    for (int i = 0; i < LINKS; i++) check(count_missing(i, last_slot - 10, last_slot) == 0, $sformatf("link %0d aligned after rst_link_n", i));

    // rst_ahb_n alone, an access in the first cycle after
    note("rst_ahb_n alone, 80 ns");
    @(negedge clk_ahb);
    rst_ahb_n = 0;
    #80.0;
    rst_ahb_n = 1;
    ahb_transfer_now(1, ADDR_DELAY, 7, r, e, 3'd2, abandoned);
    check(!e && r == 0 && last_access_cycles == 1, "an access in the first cycle after rst_ahb_n is not accepted");
    ahb_expect(ADDR_DELAY, 3, "no effect of an access right after rst_ahb_n");
    wait_slots(10);

    // rst_core_n alone, an access and a record start in the first cycle after
    note("rst_core_n alone, 80 ns, an access and a record start in the first cycle after");
    @(negedge clk_ahb);
    n = current_slot();
    core_reset_assert();
    #80.0;
    core_reset_release();
    note($sformatf("rst_core_n low from the start of slot %0d to the start of slot %0d", n, current_slot()));
    ahb_transfer_now(1, ADDR_DELAY, 5, r, e, 3'd2, abandoned);
    check(e, "an access in the first cycle after rst_core_n answers ERROR");
    repeat (5) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 8, "an ERROR access has no effect");
    ahb_expect(ADDR_ID, ID_VALUE, "served five cycles after rst_core_n");
    wait_slots(40);
    check(stream_count > 10, "streaming resumes after rst_core_n");
    ahb_read(ADDR_LOCK_LO, r);
    ahb_read(ADDR_LOCK_HI, r2);
    check(all_locked(r, r2), $sformatf("every link locked after rst_core_n: %01h%08h", r2[3:0], r));

    // all three together at their minimum lengths, a record start in the third link cycle after
    note("all resets together at their minimum lengths");
    align_to_record_start(16);
    #(3.119 + 13 * LINK_PERIOD - 81.0);
    fork
      pulse_resets(30.0, 80.0, 80.0);
    join_none
    #80.5;
    n = current_slot() + 1;
    repeat (5) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 8, "DELAY after the resets");
    wait_slots(40);
    check(stream_count > 10, "streaming after all resets");
    check(first_slot_of_generation == n, $sformatf("the record started in the third cycle after the resets (slot %0d) is taken, first streamed %0d", n, first_slot_of_generation));
    ahb_read(ADDR_LOCK_LO, r);
    ahb_read(ADDR_LOCK_HI, r2);
    check(all_locked(r, r2), $sformatf("every link locked after all resets: %01h%08h", r2[3:0], r));
    traffic_stop();
    drain();
    check_crossings("after the resets");
    check_status("after the resets");

    // resets inside long holds, and reports that meet a reset
    hold_resets();
    report_reset_sweep();
    check_status("after the reports against resets");
  endtask

  // a write to DELAY with a reset asserted a given time after its address phase
  task automatic swept_write(int which, real offset, int value, int old_value);
    bit [31:0] r;
    bit e;
    bit abandoned;
    real t0;
    @(negedge clk_ahb);
    t0 = $realtime;
    fork
      ahb_transfer_now(1, ADDR_DELAY, value, r, e, 3'd2, abandoned);
      begin
        #(offset);
        if (which == 0) begin
          rst_ahb_n = 0;
          #80.0;
          rst_ahb_n = 1;
        end else begin
          core_reset_assert();
          #80.0;
          core_reset_release();
        end
      end
    join
    if (which == 1 && !e && offset < 20.0 + core_period)
      check(0, $sformatf("write answered OKAY though rst_core_n came %0.1f ns after its address phase", offset));
    repeat (6) @(posedge clk_ahb);
    ahb_read(ADDR_DELAY, r);
    if (which == 0) check(r == value || r == old_value, $sformatf("rst_ahb_n %0.1f ns into a write: DELAY %0d, expected %0d or %0d", offset, r, value, old_value));
    else check(r == 8, $sformatf("rst_core_n %0.1f ns into a write: DELAY %0d after the reset", offset, r));
    ahb_write(ADDR_DELAY, 30 - value);
    repeat (8) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 30 - value, "no replay after a reset");
  endtask

  // an access whose address phase is sampled in a given clk_ahb cycle after rst_ahb_n rises
  task automatic access_after_ahb_reset(int cycle, bit write, bit [31:0] value);
    bit [31:0] r;
    bit e;
    bit abandoned;
    bit [31:0] previous;
    bit served;
    string kind;
    kind = write ? "write" : "read";
    served = cycle >= 3;
    ahb_read(ADDR_DELAY, previous);
    @(negedge clk_ahb);
    rst_ahb_n = 0;
    #80.0;
    rst_ahb_n = 1;
    repeat (cycle - 1) @(posedge clk_ahb);
    if (cycle > 1) @(negedge clk_ahb);
    check(ahb_hreadyout && !ahb_hresp, $sformatf("ahb_hreadyout high and OKAY before the %s in cycle %0d after rst_ahb_n", kind, cycle));
    ahb_transfer_now(write, write ? ADDR_DELAY : ADDR_ID, value, r, e, 3'd2, abandoned);
    check(!abandoned && !e, $sformatf("the %s in cycle %0d after rst_ahb_n answers OKAY", kind, cycle));
    if (served) begin
      check(last_access_cycles > 1, $sformatf("the %s in cycle %0d after rst_ahb_n waits for the core, %0d cycles", kind, cycle, last_access_cycles));
      if (!write) check(r == ID_VALUE, $sformatf("the read in cycle %0d after rst_ahb_n returns %08h, expected ID", cycle, r));
    end else begin
      check(last_access_cycles == 1, $sformatf("the %s in cycle %0d after rst_ahb_n is not accepted, yet took %0d cycles", kind, cycle, last_access_cycles));
      check(r == 0, $sformatf("the %s in cycle %0d after rst_ahb_n returns %08h, expected 0", kind, cycle, r));
    end
    repeat (2) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, write && served ? merger_regs::clamp_delay(value) : previous,
               $sformatf("DELAY after a %s in cycle %0d after rst_ahb_n", kind, cycle));
  endtask

  task automatic run_ahb_resets();
    bit [31:0] r;
    int length;
    bench_start(FULL, 0);

    // accesses in the first three cycles after rst_ahb_n alone
    for (int cycle = 1; cycle <= 3; cycle++) begin
      access_after_ahb_reset(cycle, 0, 0);
      access_after_ahb_reset(cycle, 1, 10 + cycle);
    end
    note("accesses in the first three cycles after rst_ahb_n done");

    // R5: one write, then rst_core_n alone; the held write must not come back
    ahb_write(ADDR_DELAY, 21);
    pulse_resets(0, 80.0, 0);
    repeat (6) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 8, "rst_core_n after an odd number of accesses");
    ahb_write(ADDR_DELAY, 22);
    ahb_write(ADDR_DELAY, 23);
    ahb_write(ADDR_DELAY, 24);
    pulse_resets(0, 80.0, 0);
    repeat (6) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 8, "rst_core_n after three accesses");

    // R5: rst_ahb_n alone must not write anything
    ahb_write(ADDR_DELAY, 17);
    ahb_write(ADDR_MASK_LO, 32'h0000_0100);
    ahb_write(ADDR_PHI_CONST, 32'h8012_0345);
    pulse_resets(0, 0, 80.0);
    repeat (3) @(posedge clk_ahb);
    ahb_expect(ADDR_DELAY, 17, "rst_ahb_n alone");
    ahb_expect(ADDR_MASK_LO, 32'h0000_0100, "rst_ahb_n alone");
    ahb_expect(ADDR_PHI_CONST, 32'h8012_0345, "rst_ahb_n alone");
    ahb_expect(ADDR_CTRL, 0, "rst_ahb_n alone");
    ahb_write(ADDR_MASK_LO, 0);

    // length of one undisturbed write
    ahb_write(ADDR_DELAY, 12);
    length = last_access_cycles + 1;
    note($sformatf("a write takes %0d AHB cycles", length));

    // sweep each reset over every core cycle of one write
    for (int which = 0; which < 2; which++) begin
      int points = $rtoi((length + 1) * AHB_PERIOD / core_period) + 1;
      for (int k = 0; k < points; k++) begin
        int old_value;
        ahb_read(ADDR_DELAY, r);
        old_value = r;
        swept_write(which, 2.0 + k * core_period, 2 + k % 20, old_value);
      end
      note($sformatf("%s swept over %0d points of a write", which == 0 ? "rst_ahb_n" : "rst_core_n", points));
    end
  endtask

  logic [31:0] start_probe;

  task automatic run_random_start();
    bit [31:0] r;
    // variables left uninitialised are random under +verilator+rand+reset+2
    note($sformatf("start probe %08h", start_probe));
    check(start_probe !== 0, "the start state is random (run with +verilator+rand+reset+2)");
    traffic_mode = VISIBLE;
    schedule_clear();
    #2.0;
    link_reset_assert();
    core_reset_assert();
    rst_ahb_n = 0;
    #30.0;
    link_reset_release();
    #25.0;
    props_enable = 1;
    #25.0;
    core_reset_release();
    rst_ahb_n = 1;
    repeat (5) @(posedge clk_ahb);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after resets from a random state");
    ahb_expect(ADDR_CTRL, 0, "CTRL after resets from a random state");
    ahb_expect(ADDR_DELAY, 8, "DELAY after resets from a random state");
    ahb_expect(ADDR_STATUS, 1, "STATUS after resets from a random state");
    ahb_expect(ADDR_CROSSINGS, 0, "CROSSINGS after resets from a random state");
    ahb_expect(ADDR_LATENCY_MAX, 0, "LATENCY_MAX after resets from a random state");
    ahb_expect(ADDR_MASK_LO, 0, "MASK_LO after resets from a random state");
    for (int i = 0; i < LINKS; i++) ahb_expect(ADDR_LINK_STAT + 4 * i, 0, "LINK_STAT after resets from a random state");
    program_constants(VISIBLE);
    ahb_write(ADDR_DELAY, 2);
    traffic_start(0);
    wait_slots(30);
    check(stream_count > 15, "streaming after resets from a random state");
    for (int i = 0; i < LINKS; i++) check(count_missing(i, 0, last_slot) == 0, $sformatf("link %0d complete after resets from a random state", i));
    traffic_stop();
    drain();
    check_crossings("after resets from a random state");
    check_status("after resets from a random state");
  endtask

  // the slot that link i sends next
  function automatic int next_slot(int i);
    return (link_edge - traffic_base - link_offset[i]) >>> 2;
  endfunction

  task automatic wait_for_slot(int n);
    while (link_edge - traffic_base < 4 * n) @(posedge clk_link);
    #0.5;
  endtask

  // stall the links in which for some slots from the boundary of slot at, losing no record
  task automatic stall_links(bit [35:0] which, int slots, int at);
    forever begin
      @(posedge clk_link);
      #0.5;
      if (link_edge - traffic_base >= 4 * at) break;
    end
    check(link_edge - traffic_base == 4 * at, $sformatf("links stalled %0d link cycles after the boundary of slot %0d", link_edge - traffic_base - 4 * at, at));
    foreach (which[i]) begin
      int n;
      if (!which[i]) continue;
      n = next_slot(i);
      link_offset[i] += 4 * slots;
      link_pause_from[i] = n - slots;
      link_pause_to[i] = n;
    end
  endtask

  // stop every link after its own next slot, since stalls leave the links at different offsets
  task automatic stop_links();
    foreach (link_last[i]) if (link_last[i] > next_slot(i) + 1) link_last[i] = next_slot(i) + 1;
  endtask

  // read STATUS against a value that every model must agree on
  task automatic expect_status(bit [1:0] expected, string when);
    bit [31:0] r;
    bit [1:0] all = '1;
    bit [1:0] any = '0;
    ahb_read(ADDR_STATUS, r);
    foreach (members[m]) begin
      all &= members[m].status();
      any |= members[m].status();
    end
    check(all == expected && any == expected, $sformatf("%s: the models give STATUS %0d to %0d, expected %0d", when, all, any, expected));
    check(r == {30'd0, expected}, $sformatf("%s: STATUS %08h, expected drain %0d and acquiring %0d", when, r, expected[1], expected[0]));
  endtask

  // clear LINK_STAT of the links in which, in the design and the models
  task automatic clear_link_stats(bit [35:0] which);
    foreach (which[i]) begin
      if (!which[i]) continue;
      ahb_write(ADDR_LINK_STAT + 4 * i, 0);
      clear_model_link_stat(i);
    end
  endtask

  // expect nothing counted on the links in which, as at least one model gives
  // With discards set, only the models bound the discarded count.
  task automatic expect_clean_counts(bit [35:0] which, string when, bit discards = 0);
    foreach (which[i]) begin
      bit [31:0] r;
      int low[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
      int high[4] = '{-1, -1, -1, -1};
      if (!which[i]) continue;
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      foreach (members[m]) begin
        int v[4] = '{members[m].missing[i], members[m].discarded[i], members[m].dropped[i], members[m].unlocks[i]};
        foreach (v[k]) begin
          if (v[k] < low[k]) low[k] = v[k];
          if (v[k] > high[k]) high[k] = v[k];
        end
      end
      if (discards) check(r[15:8] >= low[1] && r[15:8] <= high[1], $sformatf("%s: link %0d discarded %0d, the models give %0d to %0d", when, i, r[15:8], low[1], high[1]));
      if (discards) begin
        low[1] = 0;
        high[1] = 0;
        r[15:8] = 0;
      end
      check(low[0] == 0 && low[1] == 0 && low[2] == 0 && low[3] == 0, $sformatf("%s: every model counts on link %0d, missing %0d, discarded %0d, dropped %0d, unlocked %0d at least",
                                            when, i, low[0], low[1], low[2], low[3]));
      if (high[0] + high[1] + high[2] + high[3] > 0)
        note($sformatf("%s: the slowest models count link %0d missing %0d, discarded %0d, dropped %0d, unlocked %0d",
                       when, i, high[0], high[1], high[2], high[3]));
      check(r[7:0] == 0 && r[15:8] == 0 && r[23:16] == 0 && r[31:28] == 0,
            $sformatf("%s: LINK_STAT[%0d] %08h, expected no missing, discarded, dropped record or unlock", when, i, r));
    end
  endtask

  // expect every link in the crossings from n to the last streamed one
  task automatic expect_complete(int n, string when);
    check(n >= 0 && last_slot > n + 4, $sformatf("%s: streaming resumes, first crossing %0d, last %0d", when, n, last_slot));
    if (n < 0) return;
    check(count_streamed(n, last_slot) == last_slot - n + 1, $sformatf("%s: crossings%s not streamed", when, unstreamed(n, last_slot)));
    for (int i = 0; i < LINKS; i++)
      check(count_missing(i, n, last_slot) == 0, $sformatf("%s: link %0d missing from %0d crossings from %0d on", when, i, count_missing(i, n, last_slot), n));
  endtask

  // A hold that starts on the level of the pilots' FIFOs and is cleared with
  // one record below the drain level or at it. Every link is stopped while
  // each CTRL write can reach the aligner, so that the level does not depend
  // on the cycle in which it does.
  task automatic level_hold(int level, bit reach, bit [35:0] pilots);
    int stagger = level == 5 ? 1 : 0;
    int more = (reach ? 6 : 5) - level;
    int stop_slots = level > 0 ? 17 : 10;
    int p;
    int q;
    int first;
    int lost;
    string name;
    name = $sformatf("hold from level %0d to %0d", level, reach ? 6 : 5);

    // stop the links, for level 5 the pilots one slot later
    p = current_slot() + 2;
    first = p - link_offset[0] / 4;
    stall_links(stagger ? ~pilots : '1, 10, p);
    if (stagger) stall_links(pilots, 10, p + 1);

    // hold once the last records of the rest have been taken
    wait_for_slot(p + 2);
    ahb_write(ADDR_CTRL, 1);

    // let the links run up to the level, then stop them for the release
    q = p + stagger + 10 + more;
    stall_links('1, stop_slots, q);
    note($sformatf("%s: links stopped from slot %0d with the pilots at %0d records", name, first, level + more));
    wait_slots(2);
    if (level > 0) expect_status(reach ? 2'b10 : 2'b00, {name, ", before the release"});
    ahb_write(ADDR_CTRL, 0);
    expect_status(2'b00, {name, ", after the release"});
    wait_slots(stop_slots + 8);

    // The drain drops what the rest hold, or part of it where the release
    // can come before the drain has taken all of it.
    lost = stagger + more;
    if (!reach) check(count_streamed(first, first + 5) == 6, $sformatf("%s: crossings%s not streamed", name, unstreamed(first, first + 5)));
    else if (level > 0) check(count_streamed(first, first + lost - 1) == 0 && count_streamed(first + lost, first + lost + 5) == 6,
                              $sformatf("%s: crossings %0d to %0d are dropped and the next six streamed, yet%s are not and %0d of them are",
                                        name, first, first + lost - 1, unstreamed(first + lost, first + lost + 5), count_streamed(first, first + lost - 1)));
    expect_complete(reach ? first + lost : first, name);
    expect_clean_counts(36'd1 << 0 | 36'd1 << 17 | pilots & (36'd1 << 4 | 36'd1 << 22), name);
  endtask

  // holds from every level below the drain level, each ended just below and at it
  task automatic level_holds();
    bit [35:0] pilots = 36'd1 << 4 | 36'd1 << 13 | 36'd1 << 22 | 36'd1 << 31;
    one_crossing = 1;
    clear_link_stats(36'd1 << 0 | 36'd1 << 17 | 36'd1 << 4 | 36'd1 << 22);
    for (int level = 0; level <= 5; level++) begin
      // move the pilots one more crossing ahead of the rest, up to four
      if (level >= 1 && level <= 4) begin
        stall_links(~pilots, 1, current_slot() + 2);
        wait_slots(6);
      end
      level_hold(level, 0, pilots);
      level_hold(level, 1, pilots);
    end
    one_crossing = 0;
    note("holds from levels 0 to 5 done");
  endtask

  // One hold whose release is placed offset ns after the last word of the
  // record that brings every FIFO to the drain level. The links stall on the
  // boundary of slot p, the hold is set while their FIFOs empty, and they
  // resume so that slot p + 5, whose last word comes 23 link cycles after the
  // restart, ends offset ns before the clk_ahb edge at which the write that
  // clears the hold is sampled.
  task automatic release_step(real offset, output real placed, output int dropped, output int cases[72]);
    int p = next_slot(0) + 2;
    int best_edge = -1;
    real best_error = 1.0e9;
    real best_release = 0.0;
    real earliest_restart;
    bit [31:0] r;
    bit e;
    bit abandoned;
    int drained_before[72];

    // stall every link from slot p on, with no slot lost
    while (link_edge - traffic_base - link_offset[0] < 4 * p) begin
      @(posedge clk_link);
      #0.5;
    end
    foreach (link_offset[i]) begin
      link_offset[i] += 400;
      link_pause_from[i] = p - 110;
      link_pause_to[i] = p;
    end
    ahb_write(ADDR_CTRL, 1);

    // choose the clk_ahb edge and the restart edge that come nearest the offset
    earliest_restart = $realtime + 40.0;
    for (int k = 0; k < 16; k++) begin
      real release_time = AHB_FIRST_EDGE + AHB_PERIOD * ($rtoi(($realtime - AHB_FIRST_EDGE) / AHB_PERIOD) + 10 + k);
      int last_word = $rtoi((release_time - offset - LINK_FIRST_EDGE) / LINK_PERIOD + 0.5);
      real error = release_time - (LINK_FIRST_EDGE + last_word * LINK_PERIOD) - offset;
      if (error < 0.0) error = -error;
      if (LINK_FIRST_EDGE + (last_word - 23) * LINK_PERIOD < earliest_restart || error >= best_error) continue;
      best_error = error;
      best_edge = last_word;
      best_release = release_time;
    end
    placed = best_release - (LINK_FIRST_EDGE + best_edge * LINK_PERIOD);
    foreach (link_offset[i]) link_offset[i] = best_edge - 23 - traffic_base - 4 * p;

    // release the hold at the chosen edge
    foreach (members[m]) begin
      members[m].hold_cleared_edge = -1;
      drained_before[m] = members[m].drained.size();
    end
    #(best_release - AHB_PERIOD / 2.0 - $realtime);
    ahb_transfer_now(1, ADDR_CTRL, 0, r, e, 3'd2, abandoned);
    check(!e && !abandoned, $sformatf("release %0.2f ns after the level record: the write answers OKAY", placed));
    wait_slots(12);

    // crossings dropped from slot p on, as the design and each model give
    dropped = 0;
    while (dropped < 6 && !streamed[p + dropped]) dropped++;
    check(count_streamed(p + dropped, p + 8) == 9 - dropped, $sformatf("release %0.2f ns after the level record: crossings%s of %0d to %0d not streamed",
                                                                       placed, unstreamed(p + dropped, p + 8), p + dropped, p + 8));
    foreach (members[m]) begin
      cases[m] = members[m].hold_cleared_edge - members[m].level_edge;
      if (members[m].drained.size() - drained_before[m] != dropped) cases[m] = 99;
      if (members[m].level_edge < 0 || members[m].hold_cleared_edge < 0) cases[m] = 98;
    end
    expect_status(2'b00, $sformatf("release %0.2f ns after the level record", placed));
  endtask

  // Sweep the release of a hold over the cycle in which the FIFOs reach the
  // drain level. A model agrees with a step when it drops as many crossings
  // as the design, and the models that agree at every step classify each
  // step by the core cycle of the release against that of the level record.
  // For each of them the sweep must meet the cycle before, the same cycle
  // and the cycle after.
  task automatic release_sweep();
    int cases[40][72];
    bit agree[72];
    int agreeing = 0;
    string names[3] = '{"one cycle before", "in the same cycle as", "one cycle after"};
    restart_links(members[0].last_slot + 20);
    wait_slots(16);
    expect_lock('1, "before the release sweep");
    clear_link_stats('1);
    foreach (agree[m]) agree[m] = m < members.size();
    foreach (cases[step]) begin
      real placed;
      int dropped;
      int low = 1 << 30;
      int high = -1;
      release_step(-30.0 + step * 1.0, placed, dropped, cases[step]);
      foreach (agree[m]) begin
        if (m >= members.size()) continue;
        if (cases[step][m] >= 98) begin
          agree[m] = 0;
          continue;
        end
        if (cases[step][m] < low) low = cases[step][m];
        if (cases[step][m] > high) high = cases[step][m];
      end
      check(low <= high, $sformatf("release %0.2f ns after the level record: %0d crossings dropped, which no model gives", placed, dropped));
      note($sformatf("release %0.2f ns after the level record: %0d crossings dropped, release minus level %0d to %0d core cycles in the models that agree",
                     placed, dropped, low, high));
    end

    // every case for every model that agrees throughout
    foreach (agree[m]) begin
      int met[3] = '{0, 0, 0};
      if (!agree[m]) continue;
      agreeing++;
      foreach (cases[step]) if (cases[step][m] >= -1 && cases[step][m] <= 1) met[cases[step][m] + 1]++;
      foreach (met[c]) check(met[c] > 0, $sformatf("model %0d: the release sweep never meets the drain level %s the release", m, names[c]));
      note($sformatf("model %0d agrees at every step, with %0d, %0d and %0d steps one cycle before, in and one cycle after the level", m, met[0], met[1], met[2]));
    end
    check(agreeing > 0, "no model agrees with the crossings dropped at every step of the release sweep");
    expect_clean_counts('1, "after the release sweep");
  endtask

  // The scoreboard finds a streamed crossing by its tag. After a drain of 16k
  // crossings the first crossing streamed has the tag of the first one dropped,
  // and is taken for it wherever some model still issues that one. The dropped
  // run must stay clear of a multiple of 16 by the spread of its start.
  function automatic void expect_drain_apart(string when);
    int start_low = 1 << 30;
    int start_high = -1;
    int end_low = 1 << 30;
    int end_high = -1;
    bit apart = 1;
    foreach (members[m]) begin
      int size = members[m].drained.size();
      if (size == 0) continue;
      if (members[m].drained[0] < start_low) start_low = members[m].drained[0];
      if (members[m].drained[0] > start_high) start_high = members[m].drained[0];
      if (members[m].drained[size - 1] < end_low) end_low = members[m].drained[size - 1];
      if (members[m].drained[size - 1] > end_high) end_high = members[m].drained[size - 1];
    end
    check(start_high >= 0, $sformatf("%s: no model drops a crossing", when));
    if (start_high < 0) return;
    for (int length = end_low - start_high + 1; length <= end_high - start_low + 1; length++)
      if (length % 16 < start_high - start_low) apart = 0;
    check(apart, $sformatf("%s: the models drop crossings %0d..%0d to %0d..%0d, a run that can end 16k crossings after a crossing that a model issues",
                           when, start_low, start_high, end_low, end_high));
    note($sformatf("%s: the models drop crossings %0d..%0d to %0d..%0d", when, start_low, start_high, end_low, end_high));
  endfunction

  // Station 0 masked through a hold that turns into a drain, and unmasked in
  // the drain, either after many register writes or early in the drain.
  task automatic masked_station_hold(bit long_hold);
    int release_edge;
    string name = long_hold ? "station 0 unmasked after a long hold" : "station 0 unmasked early in a drain";
    foreach (members[m]) members[m].drained.delete();
    ahb_write(ADDR_MASK_LO, 32'h1FF);
    wait_slots(8);
    ahb_write(ADDR_CTRL, 1);
    note($sformatf("%s: links 0 to 8 masked, hold set at slot %0d", name, current_slot()));

    // rewrite the phi constants of stations 1 and 2 with the values they hold
    if (long_hold) begin
      for (int i = 9; i < 27; i++) begin
        bit known;
        ahb_write(ADDR_PHI_CONST + 8 * i, regs.read(ADDR_PHI_CONST + 8 * i, known));
      end
    end

    // Extend the drain to about 153 or 57 crossings, 9 past a multiple of 16,
    // so that expect_drain_apart holds at any phase of the writes.
    wait_slots(long_hold ? 12 : 17);
    expect_status(2'b10, {name, ", masked"});

    // unmask in the drain, where the links lock again
    ahb_write(ADDR_MASK_LO, 0);
    wait_slots(6);
    expect_lock('1, {name, ", in the drain"});
    check(lock_model() == '1, $sformatf("%s: the models lock %09h in the drain", name, lock_model()));
    expect_status(2'b10, {name, ", unmasked"});
    ahb_write(ADDR_CTRL, 0);
    release_edge = core_edge;
    expect_status(2'b00, {name, ", released"});
    expect_drain_apart(name);
    wait_slots(20);
    expect_complete(first_issued_after(release_edge, 0), name);
  endtask

  // LINK_STAT of the links in which against the models, which must agree and
  // count no missing or dropped record and no unlock, and no discard unless allowed
  task automatic expect_model_counts(bit [35:0] which, string when, bit discards = 0);
    foreach (which[i]) begin
      int low[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
      int high[4] = '{-1, -1, -1, -1};
      if (!which[i]) continue;
      foreach (members[m]) begin
        int v[4] = '{members[m].missing[i], members[m].discarded[i], members[m].dropped[i], members[m].unlocks[i]};
        foreach (v[k]) begin
          if (v[k] < low[k]) low[k] = v[k];
          if (v[k] > high[k]) high[k] = v[k];
        end
      end
      check(model_counts_agree(i), $sformatf("%s: the models count link %0d missing %0d to %0d, discarded %0d to %0d, dropped %0d to %0d, unlocked %0d to %0d",
                                           when, i, low[0], high[0], low[1], high[1], low[2], high[2], low[3], high[3]));
      check(high[0] == 0 && high[2] == 0 && high[3] == 0 && (discards || high[1] == 0),
            $sformatf("%s: the models count link %0d missing %0d, discarded %0d, dropped %0d, unlocked %0d", when, i, high[0], high[1], high[2], high[3]));
      expect_link_stat(i, members[0].missing[i], members[0].discarded[i], members[0].dropped[i], rx.tag_errors[i], members[0].unlocks[i], when, 0);
    end
  endtask

  // From slot from to the last one streamed, the models must agree on the links of
  // every crossing that they issue, and the drain must drop one run of crossings. Each
  // model drops one run as well, and they differ only in its first and last crossing,
  // which follow the arrival of the two CTRL writes at the aligner. The ports leave
  // that open for each write, so the run must start as one model's does and end as
  // one model's does.
  task automatic expect_model_crossings(int from, string when);
    int first = -1;
    int last = -1;
    int gaps = 0;
    int starts = 0;
    int ends = 0;
    int first_low = 1 << 30;
    int first_high = -1;
    int last_low = 1 << 30;
    int last_high = -1;
    for (int n = from; n <= last_slot; n++) begin
      int issued = slot_generation[n] == generation ? slot_members[n] : 0;
      check(issued == 0 || slot_all[n] == slot_any[n], $sformatf("%s: the models disagree on the links of crossing %0d, %09h to %09h", when, n, slot_all[n], slot_any[n]));
      if (streamed[n]) continue;
      if (first < 0 || n != last + 1) gaps++;
      if (first < 0) first = n;
      last = n;
    end
    check(gaps == 1, $sformatf("%s: %0d runs of crossings are not streamed from %0d to %0d:%s", when, gaps, from, last_slot, unstreamed(from, last_slot)));
    foreach (members[m]) begin
      int size = members[m].drained.size();
      bit run = size > 0;
      for (int k = 1; k < size; k++) if (members[m].drained[k] != members[m].drained[k - 1] + 1) run = 0;
      check(run, $sformatf("%s: model %0d drops %0d crossings, not one run", when, m, size));
      if (size == 0) continue;
      if (members[m].drained[0] == first) starts++;
      if (members[m].drained[size - 1] == last) ends++;
      if (members[m].drained[0] < first_low) first_low = members[m].drained[0];
      if (members[m].drained[0] > first_high) first_high = members[m].drained[0];
      if (members[m].drained[size - 1] < last_low) last_low = members[m].drained[size - 1];
      if (members[m].drained[size - 1] > last_high) last_high = members[m].drained[size - 1];
    end
    check(starts > 0 && ends > 0, $sformatf("%s: crossings %0d to %0d dropped, the models drop from %0d..%0d to %0d..%0d",
                                            when, first, last, first_low, first_high, last_low, last_high));
    note($sformatf("%s: crossings %0d to %0d dropped, as %0d models start and %0d end", when, first, last, starts, ends));
  endtask

  // A long hold with links 2 and 4 crossings early or late: every link stays
  // locked through the drain, and every crossing after the release is complete.
  task automatic skewed_hold(string name, bit late);
    int release_edge;
    int from = last_slot + 1;
    foreach (members[m]) members[m].drained.delete();
    ahb_write(ADDR_CTRL, 1);
    wait_slots(24);
    expect_status(2'b10, {name, ", in the drain"});
    expect_lock('1, {name, ", in the drain"});
    ahb_write(ADDR_CTRL, 0);
    release_edge = core_edge;
    wait_slots(20);
    expect_complete(first_issued_after(release_edge, 0), name);
    expect_lock('1, {name, ", after the release"});
    expect_model_crossings(from, name);
    expect_model_counts('1, name, late);
  endtask

  task automatic skewed_holds();
    bit [35:0] two = 0;
    bit [35:0] four = 0;
    int first;
    int two_list[9] = '{1, 6, 10, 15, 19, 24, 28, 33, 35};
    int four_list[4] = '{3, 12, 21, 30};
    foreach (two_list[k]) two[two_list[k]] = 1;
    foreach (four_list[k]) four[four_list[k]] = 1;
    one_crossing = 1;

    // early links: hold the others back, which unlocks nobody
    first = members[0].last_slot + 20;
    restart_links(first);
    wait_slots(12);
    stall_links(~(two | four), 2, current_slot() + 2);
    wait_slots(4);
    stall_links(~four, 2, current_slot() + 2);
    wait_slots(8);
    note("nine links two crossings early and four links four crossings early");
    clear_link_stats('1);
    skewed_hold("links 2 and 4 crossings early through a drain", 0);

    // late links, taken by the vote after a link reset, discard as they catch up
    first = next_slot(0) + 8;
    restart_links(first);
    foreach (two[i]) if (two[i]) link_offset[i] = 8;
    foreach (four[i]) if (four[i]) link_offset[i] = 16;
    wait_slots(20);
    expect_lock('1, "links 2 and 4 crossings late, before the hold");
    note("nine links two crossings late and four links four crossings late");
    skewed_hold("links 2 and 4 crossings late through a drain", 1);
    one_crossing = 0;
  endtask

  // value of any address with the links quiet since reset and the counters still 0
  function automatic bit [31:0] quiet_read(int addr);
    bit known;
    bit [31:0] value;
    int a = addr & 'hFFC;
    value = regs.read(a, known);
    if (known) return value;
    if (a == ADDR_STATUS) return 1;
    return 0;
  endfunction

  // back-end register written before the read of sweep step k
  function automatic int sweep_target(int k);
    case (k % 4)
      0: return ADDR_DELAY;
      1: return ADDR_PHI_CONST + 8 * ((7 * k) % LINKS);
      2: return ADDR_THETA_CONST + 8 * ((5 * k) % LINKS);
      default: return ADDR_ZONE + 16 * ((k / 4) % STATIONS) + 4 * ((k / 16) % 3);
    endcase
  endfunction

  // read every address below 0x400 and a few above, each right after a write to a back-end register
  task automatic register_sweep();
    int addresses[$];
    int aliases[10] = '{'h400, 'h408, 'h440, 'h500, 'h600, 'h604, 'h780, 'h808, 'hA00, 'hF80};
    int wrong = 0;
    for (int a = 0; a < 'h400; a += 4) addresses.push_back(a);
    foreach (aliases[k]) addresses.push_back(aliases[k]);
    foreach (addresses[k]) begin
      int target = sweep_target(k);
      bit [31:0] data = mix(k, target, 11, 12);
      bit [31:0] r;
      if (target == ADDR_DELAY) data[5:0] = 6'(1 + k % 62);
      ahb_write(target, data);
      ahb_read(addresses[k], r);
      if (r != quiet_read(addresses[k])) wrong++;
      check(r == quiet_read(addresses[k]), $sformatf("sweep: %03h read %08h after a write of %08h to %03h, expected %08h",
                                                    addresses[k], r, data, target, quiet_read(addresses[k])));
    end
    note($sformatf("%0d addresses read after back-end writes, %0d wrong", addresses.size(), wrong));
  endtask

  task automatic run_registers();
    bit [31:0] r;
    bit e;
    bit abandoned;
    int unmapped[8] = '{'h028, 'h03C, 'h050, 'h0FC, 'h190, 'h38C, 'h3C0, 'hFFC};
    bench_start(FULL, 0);

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    ahb_expect(ADDR_CTRL, 0, "CTRL reset");
    ahb_expect(ADDR_DELAY, 8, "DELAY reset");
    ahb_expect(ADDR_MASK_LO, 0, "MASK_LO reset");
    ahb_expect(ADDR_MASK_HI, 0, "MASK_HI reset");
    ahb_expect(ADDR_STATUS, 1, "STATUS reset");
    ahb_expect(ADDR_LOCK_LO, 0, "LOCK_LO reset");
    ahb_expect(ADDR_LOCK_HI, 0, "LOCK_HI reset");
    ahb_expect(ADDR_LATENCY_MAX, 0, "LATENCY_MAX reset");
    ahb_expect(ADDR_CROSSINGS, 0, "CROSSINGS reset");
    for (int i = 0; i < LINKS; i++) begin
      ahb_expect(ADDR_PHI_CONST + 8 * i, 0, "PHI_CONST reset");
      ahb_expect(ADDR_THETA_CONST + 8 * i, 0, "THETA_CONST reset");
    end

    // read and write every RW register, unused bits read 0
    ahb_write(ADDR_MASK_LO, 32'hA5A5_5A5A);
    ahb_write(ADDR_MASK_HI, 32'hFFFF_FFF6);
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    ahb_expect(ADDR_MASK_LO, 32'hA5A5_5A5A, "MASK_LO");
    ahb_expect(ADDR_MASK_HI, 32'h6, "MASK_HI");
    ahb_expect(ADDR_CTRL, 0, "CTRL unused bits");
    ahb_write(ADDR_MASK_LO, 0);
    ahb_write(ADDR_MASK_HI, 0);
    for (int i = 0; i < LINKS; i++) begin
      ahb_write(ADDR_PHI_CONST + 8 * i, mix(i, 1, 2, 3));
      ahb_write(ADDR_THETA_CONST + 8 * i, mix(i, 4, 5, 6));
    end
    for (int s = 0; s < STATIONS; s++)
      for (int z = 0; z < 4; z++) ahb_write(ADDR_ZONE + 16 * s + 4 * z, mix(s, z, 7, 8));
    for (int i = 0; i < LINKS; i++) begin
      bit known;
      ahb_expect(ADDR_PHI_CONST + 8 * i, regs.read(ADDR_PHI_CONST + 8 * i, known), "PHI_CONST");
      ahb_expect(ADDR_THETA_CONST + 8 * i, regs.read(ADDR_THETA_CONST + 8 * i, known), "THETA_CONST");
    end
    for (int s = 0; s < STATIONS; s++)
      for (int z = 0; z < 4; z++) begin
        bit known;
        ahb_expect(ADDR_ZONE + 16 * s + 4 * z, regs.read(ADDR_ZONE + 16 * s + 4 * z, known), "ZONE");
      end

    // every address after a write to a back-end register
    register_sweep();

    // DELAY limits
    ahb_write(ADDR_DELAY, 0);
    ahb_expect(ADDR_DELAY, 1, "DELAY written 0");
    ahb_write(ADDR_DELAY, 63);
    ahb_expect(ADDR_DELAY, 62, "DELAY written 63");
    ahb_write(ADDR_DELAY, 62);
    ahb_expect(ADDR_DELAY, 62, "DELAY written 62");
    ahb_write(ADDR_DELAY, 32'hFFFF_FFC5);
    ahb_expect(ADDR_DELAY, 5, "DELAY written 5 with high bits");

    // unmapped and read-only addresses
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], 32'hFFFF_FFFF);
      ahb_expect(unmapped[k], 0, "unmapped address");
    end
    ahb_write(ADDR_ID, 0);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_write(ADDR_STATUS, 0);
    ahb_expect(ADDR_STATUS, 1, "STATUS after a write");
    ahb_write(ADDR_LOCK_LO, 32'hFFFF_FFFF);
    ahb_expect(ADDR_LOCK_LO, 0, "LOCK_LO after a write");

    // address bits 1:0 are ignored
    ahb_write(ADDR_DELAY + 3, 9);
    ahb_expect(ADDR_DELAY + 1, 9, "DELAY through unaligned addresses");

    // sizes other than a word answer ERROR with no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, ADDR_DELAY, 20, r, e, 3'(size));
      check(e, $sformatf("write of size %0d answers ERROR", size));
      ahb_transfer(0, ADDR_ID, 0, r, e, 3'(size));
      check(e, $sformatf("read of size %0d answers ERROR", size));
    end
    ahb_expect(ADDR_DELAY, 9, "DELAY after ERROR writes");

    // IDLE and BUSY transfers get a zero-wait OKAY
    for (int trans = 0; trans < 2; trans++) begin
      @(negedge clk_ahb);
      ahb_drive_address(1, ADDR_DELAY, 3'd2, 2'(trans));
      @(posedge clk_ahb);
      @(negedge clk_ahb);
      ahb_hsel = 0;
      ahb_htrans = 0;
      ahb_hwdata = 44;
      @(posedge clk_ahb);
      check(ahb_hreadyout && !ahb_hresp, $sformatf("%s transfer gets a zero-wait OKAY", trans == 0 ? "IDLE" : "BUSY"));
    end
    ahb_expect(ADDR_DELAY, 9, "DELAY after IDLE and BUSY transfers");

    // an INCR4 burst is served beat by beat
    @(negedge clk_ahb);
    for (int beat = 0; beat < 4; beat++) begin
      ahb_drive_address(1, ADDR_PHI_CONST + 4 * beat, 3'd2, beat == 0 ? 2'b10 : 2'b11);
      ahb_hburst = 3'b011;
      if (beat > 0) ahb_hwdata = mix(beat - 1, 9, 9, 9);
      do @(posedge clk_ahb); while (!ahb_hready);
      if (beat > 0) regs.write(ADDR_PHI_CONST + 4 * (beat - 1), mix(beat - 1, 9, 9, 9));
      @(negedge clk_ahb);
    end
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwdata = mix(3, 9, 9, 9);
    do @(posedge clk_ahb); while (!ahb_hreadyout);
    regs.write(ADDR_PHI_CONST + 12, mix(3, 9, 9, 9));
    for (int beat = 0; beat < 4; beat++) begin
      bit known;
      ahb_expect(ADDR_PHI_CONST + 4 * beat, regs.read(ADDR_PHI_CONST + 4 * beat, known), "burst beat");
    end

    // counters in traffic: tag errors saturate, a write clears
    traffic_mode = VISIBLE;
    program_constants(VISIBLE);
    ahb_write(ADDR_DELAY, 2);
    for (int n = 10; n < 30; n++) link_corrupt[7][n] = 2;
    traffic_start(0);
    wait_slots(36);
    ahb_read(ADDR_LINK_STAT + 4 * 7, r);
    check(r[27:24] == 15, $sformatf("tag errors saturate at 15, read %0d", r[27:24]));
    ahb_write(ADDR_LINK_STAT + 4 * 7, 0);
    rx.tag_errors[7] = 0;
    foreach (members[m]) begin
      members[m].missing[7] = 0;
      members[m].discarded[7] = 0;
      members[m].dropped[7] = 0;
      members[m].unlocks[7] = 0;
    end
    ahb_expect(ADDR_LINK_STAT + 4 * 7, 0, "LINK_STAT cleared by a write");
    ahb_write(ADDR_LATENCY_MAX, 0);
    ahb_read(ADDR_LATENCY_MAX, r);
    check(r <= 16, "LATENCY_MAX after a clear");

    // hold until the hold turns into a drain, then release
    ahb_write(ADDR_CTRL, 1);
    ahb_expect(ADDR_CTRL, 1, "CTRL.hold");
    expect_status(2'b10, "a long hold");
    expect_lock('1, "in a drain");
    ahb_write(ADDR_CTRL, 0);
    expect_status(2'b00, "after a drain");
    wait_slots(30);
    for (int i = 0; i < LINKS; i++) check(count_missing(i, last_slot - 5, last_slot) == 0, $sformatf("link %0d aligned after a drain", i));

    level_holds();
    release_sweep();
    stop_links();
    drain();
    for (int i = 0; i < LINKS; i++) begin
      ahb_read(ADDR_LINK_STAT + 4 * i, r);
      check(r[23:16] == 0, $sformatf("link %0d dropped %0d records at a full FIFO through the holds", i, r[23:16]));
    end
    check_crossings("after the register checks");
    check_status("after the register checks");
    ahb_write(ADDR_CROSSINGS, 0);
    ahb_expect(ADDR_CROSSINGS, 0, "CROSSINGS cleared by a write");
  endtask

  // clear every table, since the start state may be random
  function automatic void init_bench();
    for (int i = 0; i < LINKS; i++)
      for (int n = 0; n < SLOTS; n++) begin
        sent[i][n] = 0;
        sent_prim[i][n][0] = 0;
        sent_prim[i][n][1] = 0;
        link_skip[i][n] = 0;
        link_corrupt[i][n] = 0;
        link_extra_sof[i][n] = 0;
      end
    for (int n = 0; n < SLOTS; n++) begin
      slot_members[n] = 0;
      slot_generation[n] = -1;
      slot_all[n] = 0;
      slot_any[n] = 0;
      slot_tag_seen[n] = -1;
      slot_first_edge[n] = 0;
      slot_last_edge[n] = 0;
      streamed[n] = 0;
      seen_links[n] = 0;
      for (int i = 0; i < LINKS; i++) slot_record[n][i] = -1;
    end
    foreach (stream_words[k]) stream_words[k] = 0;
    foreach (station_drops[s]) station_drops[s] = 0;
    foreach (station_drops_top[s]) station_drops_top[s] = 0;
    foreach (sof_core_ok[i]) sof_core_ok[i] = 0;
    schedule_clear();
  endfunction

  // progress report
  initial begin
    if ($test$plusargs("debug")) begin
      forever begin
        #1000.0;
        note($sformatf("records accepted %0d, model crossings %0d, streamed %0d, ro_valid %0b, model acquiring %0d",
                       accepted_records, members[0].crossings, stream_total, ro_valid, members[0].acquiring));
      end
    end
  end

  // watchdog and run selection
  initial begin
    int limit_us;
    limit_us = 300;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failprints=%d", max_fail_prints));
    debug = $test$plusargs("debug");
    core_reset_keeps_framing = !$test$plusargs("core_reset_stops_framing");
    init_bench();
    build_members();
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0d us", test_name, limit_us);
        $finish;
      end
    join_none
    note($sformatf("test %s, seed %0d, %0d aligner models", test_name, seed, members.size()));
    case (test_name)
      "workload": run_workload();
      "backtoback": run_backtoback();
      "linkfaults": run_linkfaults();
      "stop": run_stop();
      "acquire": run_acquire();
      "mask": run_mask();
      "skew": run_skew();
      "delay": run_delay();
      "resets": run_resets();
      "ahbresets": run_ahb_resets();
      "randomstart": run_random_start();
      "registers": run_registers();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase
    check_skipped();
    check(property_failures == 0, $sformatf("%0d property failures", property_failures));
    $display("checks: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
