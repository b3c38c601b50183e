// Merger reference model
`timescale 1ns/1ps

package merger_model_pkg;

  localparam int LINKS = 36;
  localparam int STATIONS = 4;
  localparam int BANKS = 12;
  localparam int LANES = 3;
  localparam int FIFO_DEPTH = 8;

  // link states of the aligner
  localparam int OFF = 0;
  localparam int LOCKED = 1;
  localparam int SEEKING = 2;
  localparam int BEHIND = 3;
  localparam int IDLE = 4;

  // register addresses
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h004;
  localparam int ADDR_DELAY = 'h008;
  localparam int ADDR_MASK_LO = 'h00C;
  localparam int ADDR_MASK_HI = 'h010;
  localparam int ADDR_STATUS = 'h014;
  localparam int ADDR_LOCK_LO = 'h018;
  localparam int ADDR_LOCK_HI = 'h01C;
  localparam int ADDR_LATENCY_MAX = 'h020;
  localparam int ADDR_CROSSINGS = 'h024;
  localparam int ADDR_STATION_DROP = 'h040;
  localparam int ADDR_LINK_STAT = 'h100;
  localparam int ADDR_PHI_CONST = 'h200;
  localparam int ADDR_THETA_CONST = 'h204;
  localparam int ADDR_ZONE = 'h380;
  localparam bit [31:0] ID_VALUE = 32'h4D524731;

  // tags compare modulo 16
  function automatic bit tag_older(int head, int expected);
    return ((head - expected) & 15) >= 8;
  endfunction

  function automatic bit tag_newer(int head, int expected);
    int d = (head - expected) & 15;
    return d >= 1 && d <= 7;
  endfunction

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  // register file contents that the bench can predict
  class merger_regs;
    bit [12:0] phi_offset[LINKS];
    bit [7:0] phi_slope[LINKS];
    bit phi_dir[LINKS];
    bit [6:0] theta_offset[LINKS];
    bit [5:0] theta_slope[LINKS];
    bit [6:0] zone_low[STATIONS][3];
    bit [6:0] zone_high[STATIONS][3];
    bit hold;
    int delay;
    bit [35:0] mask;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (phi_offset[i]) begin
        phi_offset[i] = 0;
        phi_slope[i] = 0;
        phi_dir[i] = 0;
        theta_offset[i] = 0;
        theta_slope[i] = 0;
      end
      foreach (zone_low[s, z]) begin
        zone_low[s][z] = 0;
        zone_high[s][z] = 0;
      end
      hold = 0;
      delay = 8;
      mask = 0;
    endfunction

    // apply a write that the core has accepted
    function void write(int addr, bit [31:0] data);
      int a = addr & 'hFFC;
      if (a == ADDR_CTRL) hold = data[0];
      else if (a == ADDR_DELAY) delay = clamp_delay(data);
      else if (a == ADDR_MASK_LO) mask[31:0] = data;
      else if (a == ADDR_MASK_HI) mask[35:32] = data[3:0];
      else if (a >= ADDR_PHI_CONST && a < ADDR_PHI_CONST + 8 * LINKS) begin
        int i = (a - ADDR_PHI_CONST) / 8;
        if (a[2] == 0) begin
          phi_offset[i] = data[12:0];
          phi_slope[i] = data[23:16];
          phi_dir[i] = data[31];
        end else begin
          theta_offset[i] = data[6:0];
          theta_slope[i] = data[13:8];
        end
      end else if (a >= ADDR_ZONE && a < ADDR_ZONE + 16 * STATIONS) begin
        int s = (a - ADDR_ZONE) / 16;
        int z = ((a - ADDR_ZONE) % 16) / 4;
        if (z < 3) begin
          zone_low[s][z] = data[6:0];
          zone_high[s][z] = data[14:8];
        end
      end
    endfunction

    static function int clamp_delay(bit [31:0] data);
      int d = data[5:0];
      if (d < 1) d = 1;
      if (d > 62) d = 62;
      return d;
    endfunction

    // expected read value of a plain RW or constant register; known = 0 for others
    function bit [31:0] read(int addr, output bit known);
      int a = addr & 'hFFC;
      known = 1;
      if (a == ADDR_ID) return ID_VALUE;
      if (a == ADDR_CTRL) return {31'd0, hold};
      if (a == ADDR_DELAY) return delay;
      if (a == ADDR_MASK_LO) return mask[31:0];
      if (a == ADDR_MASK_HI) return {28'd0, mask[35:32]};
      if (a >= ADDR_PHI_CONST && a < ADDR_PHI_CONST + 8 * LINKS) begin
        int i = (a - ADDR_PHI_CONST) / 8;
        if (a[2] == 0) return {phi_dir[i], 7'd0, phi_slope[i], 3'd0, phi_offset[i]};
        return {18'd0, theta_slope[i], 1'b0, theta_offset[i]};
      end
      if (a >= ADDR_ZONE && a < ADDR_ZONE + 16 * STATIONS) begin
        int s = (a - ADDR_ZONE) / 16;
        int z = ((a - ADDR_ZONE) % 16) / 4;
        if (z < 3) return {17'd0, zone_high[s][z], 1'b0, zone_low[s][z]};
        return 0;
      end
      known = 0;
      return 0;
    endfunction
  endclass

  // conversion, zones, keep-three selection and hit words
  class merger_hit_model;
    bit [31:0] word[BANKS * 3];
    int station_drop[STATIONS];

    static function int theta_of(merger_regs r, int link, bit [31:0] prim);
      int product = prim[18:12] * r.theta_slope[link];
      int theta = r.theta_offset[link] + ((product & 'h1FFF) >> 5);
      return theta > 127 ? 127 : theta;
    endfunction

    static function int phi_of(merger_regs r, int link, bit [31:0] prim);
      int product = (prim[26:19] * r.phi_slope[link]) & 'hFFFF;
      int step = product >> 4;
      if (r.phi_dir[link]) return (r.phi_offset[link] - step) & 'h1FFF;
      return (r.phi_offset[link] + step) & 'h1FFF;
    endfunction

    static function bit [31:0] hit_word(merger_regs r, int link, int index, bit [31:0] prim, bit duplicate);
      bit [31:0] w = 0;
      w[30] = 1'b1;
      w[29:17] = phi_of(r, link, prim);
      w[16:10] = theta_of(r, link, prim);
      w[9:6] = prim[30:27];
      w[5:2] = link % 9;
      w[1] = index[0];
      w[0] = duplicate;
      return w;
    endfunction

    // prim[2*link + index]; a missing link has both primitives invalid
    function void compute(merger_regs r, bit [31:0] prim[LINKS * 2]);
      foreach (word[k]) word[k] = 0;
      for (int s = 0; s < STATIONS; s++) begin
        int kept[3];
        int ranked = 0;
        kept = '{0, 0, 0};
        station_drop[s] = 0;
        for (int q = 15; q >= 0; q--) begin
          for (int k = 0; k < 18; k++) begin
            int link = 9 * s + k / 2;
            bit [31:0] p = prim[2 * link + k % 2];
            int theta;
            int first_zone;
            if (!p[31] || p[30:27] != q) continue;
            if (ranked >= 3 * LANES) begin
              station_drop[s]++;
              continue;
            end
            ranked++;
            theta = theta_of(r, link, p);
            first_zone = -1;
            for (int z = 0; z < 3; z++) begin
              if (theta < r.zone_low[s][z] || theta > r.zone_high[s][z]) continue;
              if (kept[z] < 3) word[(3 * s + z) * 3 + kept[z]] = hit_word(r, link, k % 2, p, first_zone >= 0);
              kept[z]++;
              if (first_zone < 0) first_zone = z;
            end
          end
        end
      end
    endfunction
  endclass

  // link receiver framing and tag check
  class merger_rx_model;
    int words_held[LINKS];
    bit [15:0] words[LINKS][4];
    bit expected_set[LINKS];
    bit [3:0] expected[LINKS];
    bit candidate_set[LINKS];
    bit [3:0] candidate[LINKS];
    int tag_errors[LINKS];
    bit [31:0] prim0, prim1;

    // tag error reports on their way to the core, and those a link reset may have lost
    real now_ns;
    int tag_errors_open[LINKS];
    int report_link[$];
    real report_time[$];

    function new();
      foreach (words_held[i]) begin
        clear_link(i);
        tag_errors[i] = 0;
      end
    endfunction

    function void clear_link(int i);
      words_held[i] = 0;
      expected_set[i] = 0;
      expected[i] = 0;
      candidate_set[i] = 0;
      candidate[i] = 0;
    endfunction

    function void clear_counters();
      foreach (tag_errors[i]) begin
        tag_errors[i] = 0;
        tag_errors_open[i] = 0;
      end
      report_link.delete();
      report_time.delete();
    endfunction

    function void count_error(int i, bit counting);
      if (!counting || tag_errors[i] >= 15) return;
      tag_errors[i]++;
      while (report_time.size() > 0 && now_ns - report_time[0] > 100.0) begin
        void'(report_link.pop_front());
        void'(report_time.pop_front());
      end
      report_link.push_back(i);
      report_time.push_back(now_ns);
    endfunction

    // Report times are those of the edge that samples the record's last word,
    // one link cycle before the event. A link reset loses the reports of the
    // last core cycle after the event, and may lose those of the next.
    function void link_reset_reports(real t_ns, real core_period, real link_period);
      int k = 0;
      while (k < report_link.size()) begin
        real age = t_ns - report_time[k];
        int i = report_link[k];
        if (age < 2.0 * core_period + link_period) begin
          if (tag_errors[i] > 0) tag_errors[i]--;
          if (age >= core_period + link_period) tag_errors_open[i]++;
          report_link.delete(k);
          report_time.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    // the tag error count that a read at t_ns can show: reports arrive 4 to 5 core cycles after the event
    function int tag_errors_low(int i, real t_ns, real core_period, real link_period);
      int low = tag_errors[i];
      foreach (report_link[k]) if (report_link[k] == i && t_ns - report_time[k] < 5.0 * core_period + link_period) low--;
      return low < 0 ? 0 : low;
    endfunction

    function int tag_errors_high(int i);
      return saturate(tag_errors[i] + tag_errors_open[i], 15);
    endfunction

    // one sampled word; returns 1 for an accepted record (prim0, prim1), 2 for a dropped one
    function int step(int i, bit sof, bit [15:0] data, bit taken, bit counting);
      if (sof && taken) begin
        if (words_held[i] > 0) count_error(i, counting);
        words[i][0] = data;
        words_held[i] = 1;
        return 0;
      end
      if (words_held[i] == 0) return 0;
      words[i][words_held[i]] = data;
      words_held[i]++;
      if (words_held[i] < 4) return 0;
      words_held[i] = 0;
      prim0 = {words[i][0], words[i][1]};
      prim1 = {words[i][2], words[i][3]};
      return tag_check(i, counting);
    endfunction

    function int tag_check(int i, bit counting);
      bit [3:0] a = prim0[11:8];
      bit [3:0] b = prim1[11:8];
      if (a != b) begin
        count_error(i, counting);
        if (expected_set[i]) expected[i] = expected[i] + 1;
        return 2;
      end
      if (!expected_set[i]) begin
        expected[i] = a + 1;
        expected_set[i] = 1;
        return 1;
      end
      if (a == expected[i] || a == 4'(expected[i] + 1) || (candidate_set[i] && a == candidate[i])) begin
        expected[i] = a + 1;
        candidate_set[i] = 0;
        return 1;
      end
      count_error(i, counting);
      candidate[i] = a + 1;
      candidate_set[i] = 1;
      expected[i] = expected[i] + 1;
      return 2;
    endfunction
  endclass

  // one issued crossing: record slot of every link, -1 where it took no part
  class merger_issue;
    int number;
    int tag;
    int slot;
    int issue_edge;
    int record[LINKS];
  endclass

  // Aligner with deskew FIFOs, for one choice of the timing that the ports leave open:
  // when a record becomes visible to the read side, the decision phase, which decision
  // a register write reaches, how many link cycles the write side takes to see a pop,
  // and how soon a link reset reaches the read side.
  class merger_aligner_model;
    real visible_after_ns;
    int visible_edges;
    int phase;
    int write_lag;
    int pop_lag;
    bit vote_at_start;
    int vote_left;
    int vote_tally[16];
    int last_issued_tag;
    bit last_known;
    int quiet_phases;
    int silent_decisions;
    int forget_after;
    bit empty_before[LINKS];
    int link_reset_edges;

    real core_first_edge;
    real core_period;
    real link_period;

    int fifo_record[LINKS][FIFO_DEPTH];
    int fifo_visible[LINKS][FIFO_DEPTH];
    int fifo_tag[LINKS][FIFO_DEPTH];
    int fifo_read[LINKS];
    int fifo_count[LINKS];
    real last_pops[LINKS][4];
    int state[LINKS];
    bit [35:0] mask;
    bit hold;
    bit drain;
    bit drain_next;
    int drained[$];
    bit acquiring;
    int expected_tag;
    int missing[LINKS];
    int discarded[LINKS];
    int dropped[LINKS];
    int unlocks[LINKS];
    int dropped_open[LINKS];
    int drop_link[$];
    real drop_time[$];
    bit in_reset;
    int release_edge;
    int crossings;
    int last_slot;
    int link_reset_at;
    bit write_blocked;

    // register writes on their way to the core
    int pending_kind[$];
    bit [35:0] pending_value[$];
    int pending_early[$];
    int pending_seen[$];
    bit pending_done[$];
    int pending_id[$];

    merger_issue issued[$];
    int issue_edges[$];

    function new(real after_ns, int edges, int decision_phase, int lag, real first_edge, real period, real link);
      visible_after_ns = after_ns;
      visible_edges = edges;
      phase = decision_phase;
      write_lag = lag;
      pop_lag = 3 * lag;
      vote_at_start = edges[0];
      link_reset_edges = lag[1] ? 3 : 0;
      forget_after = 6 + decision_phase[0];
      core_first_edge = first_edge;
      core_period = period;
      link_period = link;
      in_reset = 1;
      release_edge = 0;
      last_slot = -1;
      core_reset();
    endfunction

    function void core_reset();
      foreach (state[i]) begin
        fifo_read[i] = 0;
        fifo_count[i] = 0;
        state[i] = OFF;
        missing[i] = 0;
        discarded[i] = 0;
        dropped[i] = 0;
        unlocks[i] = 0;
        dropped_open[i] = 0;
        for (int k = 0; k < 4; k++) last_pops[i][k] = -1.0e9;
      end
      mask = 0;
      hold = 0;
      drain = 0;
      drain_next = 0;
      acquiring = 1;
      vote_left = -1;
      expected_tag = 0;
      last_issued_tag = 0;
      last_known = 0;
      quiet_phases = 0;
      silent_decisions = 0;
      foreach (empty_before[i]) empty_before[i] = 0;
      crossings = 0;
      link_reset_at = -1;
      write_blocked = 0;
      pending_kind.delete();
      pending_value.delete();
      pending_early.delete();
      pending_seen.delete();
      pending_done.delete();
      pending_id.delete();
      issued.delete();
      issue_edges.delete();
      drop_link.delete();
      drop_time.delete();
    endfunction

    function void core_reset_assert();
      in_reset = 1;
      core_reset();
    endfunction

    function void core_reset_release(int first_edge);
      in_reset = 0;
      release_edge = first_edge;
    endfunction

    function int edge_after(real t);
      int k;
      if (t < core_first_edge) return 0;
      k = $rtoi((t - core_first_edge) / core_period) + 1;
      return k;
    endfunction

    function void clear_fifos();
      foreach (fifo_count[i]) begin
        fifo_count[i] = 0;
        fifo_read[i] = 0;
      end
    endfunction

    function void aligner_restart();
      acquiring = 1;
      vote_left = -1;
      silent_decisions = 0;
      foreach (state[i]) state[i] = mask[i] ? OFF : SEEKING;
    endfunction

    // rst_link_n asserted at core edge count now_edge
    function void link_reset_assert(int now_edge);
      if (in_reset) return;
      write_blocked = 1;
      if (link_reset_edges == 0) begin
        clear_fifos();
        aligner_restart();
      end else begin
        link_reset_at = now_edge + link_reset_edges;
      end
    endfunction

    function void link_reset_release();
      write_blocked = 0;
    endfunction

    // drop reports against a link reset at t_ns, as for the tag errors of the receivers
    function void link_reset_reports(real t_ns);
      int k = 0;
      while (k < drop_link.size()) begin
        real age = t_ns - drop_time[k];
        int i = drop_link[k];
        if (age < 2.0 * core_period + link_period) begin
          if (dropped[i] > 0) dropped[i]--;
          if (age >= core_period + link_period) dropped_open[i]++;
          drop_link.delete(k);
          drop_time.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    function int dropped_low(int i, real t_ns);
      int low = dropped[i];
      foreach (drop_link[k]) if (drop_link[k] == i && t_ns - drop_time[k] < 5.0 * core_period + link_period) low--;
      return low < 0 ? 0 : low;
    endfunction

    function int dropped_high(int i);
      return saturate(dropped[i] + dropped_open[i], 255);
    endfunction

    // accepted record at time t_ns on link i
    function void write_record(int i, int slot, int tag, real t_ns);
      int count;
      int w;
      if (in_reset || write_blocked) return;
      count = fifo_count[i];
      for (int k = 0; k < 4; k++)
        if (last_pops[i][k] > t_ns - pop_lag * link_period) count++;
      if (count >= FIFO_DEPTH) begin
        if (dropped[i] < 255) begin
          dropped[i]++;
          while (drop_time.size() > 0 && t_ns - drop_time[0] > 5.0 * core_period) begin
            void'(drop_link.pop_front());
            void'(drop_time.pop_front());
          end
          drop_link.push_back(i);
          drop_time.push_back(t_ns);
        end
        return;
      end
      w = (fifo_read[i] + fifo_count[i]) % FIFO_DEPTH;
      fifo_record[i][w] = slot;
      fifo_tag[i][w] = tag;
      fifo_visible[i][w] = edge_after(t_ns + visible_after_ns) + visible_edges - 1;
      level_count[i]++;
      if (level_count[i] == 6 && (level_edge < 0 || fifo_visible[i][w] < level_edge)) level_edge = fifo_visible[i][w];
      fifo_count[i]++;
    endfunction

    function int visible_count(int i, int now_edge);
      int n = 0;
      for (int k = 0; k < fifo_count[i]; k++)
        if (fifo_visible[i][(fifo_read[i] + k) % FIFO_DEPTH] <= now_edge) n++;
      return n;
    endfunction

    function int pop(int i, real t_ns);
      int slot = fifo_record[i][fifo_read[i]];
      fifo_read[i] = (fifo_read[i] + 1) % FIFO_DEPTH;
      fifo_count[i]--;
      for (int k = 3; k > 0; k--) last_pops[i][k] = last_pops[i][k - 1];
      last_pops[i][0] = t_ns;
      return slot;
    endfunction

    // register write seen in the address phase; id ties it to its completion
    function void register_write(int kind, bit [35:0] value, int early_edge, int id);
      pending_kind.push_back(kind);
      pending_value.push_back(value);
      pending_early.push_back(early_edge);
      pending_seen.push_back(0);
      pending_done.push_back(0);
      pending_id.push_back(id);
    endfunction

    function void register_done(int id);
      foreach (pending_id[k]) if (pending_id[k] == id) pending_done[k] = 1;
    endfunction

    function void apply_mask(bit [35:0] new_mask);
      bit any_locked = 0;
      foreach (state[i]) begin
        if (new_mask[i] && !mask[i]) state[i] = OFF;
        if (!new_mask[i] && mask[i]) state[i] = SEEKING;
      end
      if (new_mask != mask) vote_left = -1;
      mask = new_mask;
      foreach (state[i]) if (!mask[i] && state[i] == LOCKED) any_locked = 1;
      if (!any_locked && !acquiring) aligner_restart();
    endfunction

    // count decision slots for the writes on their way; kind 0: MASK_LO, 1: MASK_HI, 2: CTRL
    function void age_pending(int now_edge);
      foreach (pending_kind[k]) begin
        if (now_edge < pending_early[k] || pending_done[k] || pending_seen[k] >= write_lag) continue;
        pending_seen[k]++;
      end
    endfunction

    function void apply_pending(int now_edge, bit masks);
      int k = 0;
      while (k < pending_kind.size()) begin
        bit due = now_edge >= pending_early[k] && (pending_done[k] || pending_seen[k] >= write_lag);
        if (due && ((pending_kind[k] == 2) != masks)) begin
          if (pending_kind[k] == 2 && hold && !pending_value[k][0]) hold_cleared_edge = now_edge;
          if (pending_kind[k] == 2 && !hold && pending_value[k][0]) begin
            foreach (level_count[i]) level_count[i] = fifo_count[i];
            level_edge = -1;
          end
          if (pending_kind[k] == 2) hold = pending_value[k][0];
          else if (pending_kind[k] == 0) apply_mask({mask[35:32], pending_value[k][31:0]});
          else apply_mask({pending_value[k][3:0], mask[31:0]});
          pending_kind.delete(k);
          pending_value.delete(k);
          pending_early.delete(k);
          pending_seen.delete(k);
          pending_done.delete(k);
          pending_id.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    // a head is fresh 1 to 11 crossings past the last issued tag, or always once that is forgotten
    function bit fresh(int tag);
      int d = (tag - last_issued_tag) & 15;
      return !last_known || (d >= 1 && d <= 11);
    endfunction

    // one clk_core edge
    function void tick(int now_edge, real t_ns);
      bit decision;
      bit has_head[LINKS];
      int head_tag[LINKS];
      int held[LINKS];
      bit active;
      bit dropping;

      if (in_reset || now_edge < release_edge) return;
      if (link_reset_at >= 0 && now_edge >= link_reset_at) begin
        link_reset_at = -1;
        clear_fifos();
        aligner_restart();
      end

      // turn the hold into a drain a cycle after a FIFO reached the level
      if (drain_next && hold) drain = 1;
      drain_next = 0;
      active = !hold || drain;

      // flush masked FIFOs
      foreach (state[i]) begin
        if (!mask[i] || !active) continue;
        if (fifo_count[i] > 0 && fifo_visible[i][fifo_read[i]] <= now_edge) void'(pop(i, t_ns));
      end

      // heads as a decision in this cycle sees them
      foreach (state[i]) begin
        held[i] = visible_count(i, now_edge);
        has_head[i] = held[i] > 0;
        head_tag[i] = has_head[i] ? fifo_tag[i][fifo_read[i]] : 0;
      end

      // Discard one stale head a cycle: heads that are not fresh while
      // acquiring, and heads older than T on unlocked links while tracking.
      if (active) begin
        foreach (state[i]) begin
          if (mask[i] || !has_head[i]) continue;
          if (acquiring) begin
            if (fresh(head_tag[i])) continue;
          end else begin
            if (state[i] == LOCKED || !tag_older(head_tag[i], expected_tag)) continue;
            if (state[i] == SEEKING) state[i] = BEHIND;
          end
          void'(pop(i, t_ns));
          discarded[i] = saturate(discarded[i] + 1, 255);
        end
      end

      // watch the drain level in every FIFO, masked ones included
      if (hold && !drain) foreach (held[i]) if (held[i] >= 6) drain_next = 1;

      if ((now_edge - release_edge) % 3 != phase) return;

      // forget the last issued tag after quiet decision phases, held ones included
      quiet_phases++;
      if (quiet_phases >= forget_after) last_known = 0;
      apply_pending(now_edge, 0);

      // A hold cleared in a drain ends it after this decision, which still drops.
      dropping = drain;
      if (!hold) drain = 0;
      if (!hold || dropping) apply_pending(now_edge, 1);
      age_pending(now_edge);
      if (!hold || dropping) decide(now_edge, t_ns, has_head, head_tag, held, dropping);
    endfunction

    function void decide(int now_edge, real t_ns, bit has_head[LINKS], int head_tag[LINKS], int held[LINKS], bit dropping);
      int start_state[LINKS];
      bit was_empty[LINKS];
      int enabled = 0;
      int heads = 0;
      bit popped_locked = 0;
      bit popped_now[LINKS];
      bit unlocked_now[LINKS];
      bit full_locked = 0;
      bit any_empty_locked = 0;
      bit all_locked_ready = 1;

      foreach (state[i]) begin
        popped_now[i] = 0;
        unlocked_now[i] = 0;
        start_state[i] = state[i];
        was_empty[i] = empty_before[i];
        empty_before[i] = !has_head[i];
        if (!mask[i]) begin
          enabled++;
          if (has_head[i]) heads++;
        end
      end

      // acquisition: a vote over the fresh heads that ends at the third decision after it starts
      if (acquiring) begin
        int best = 0;
        int best_tag = -1;
        int fresh_heads = 0;
        bit is_fresh[LINKS];
        foreach (state[i]) begin
          is_fresh[i] = !mask[i] && has_head[i] && fresh(head_tag[i]);
          if (is_fresh[i]) fresh_heads++;
        end
        if (vote_left < 0) begin
          if (enabled == 0 || fresh_heads == 0 || fresh_heads < (enabled + 1) / 2) return;
          vote_left = 3;
          foreach (vote_tally[t]) vote_tally[t] = 0;
          if (vote_at_start) foreach (state[i]) if (is_fresh[i]) vote_tally[head_tag[i]]++;
          return;
        end
        if (vote_left > 1) begin
          vote_left--;
          return;
        end
        vote_left = -1;
        if (!vote_at_start) foreach (state[i]) if (is_fresh[i]) vote_tally[head_tag[i]]++;
        foreach (vote_tally[t]) if (vote_tally[t] > best) best = vote_tally[t];
        if (best == 0) return;
        foreach (state[i]) begin
          if (best_tag < 0 && is_fresh[i] && vote_tally[head_tag[i]] == best) best_tag = head_tag[i];
        end
        if (best_tag < 0) foreach (vote_tally[t]) if (best_tag < 0 && vote_tally[t] == best) best_tag = t;
        expected_tag = best_tag;
        foreach (state[i]) begin
          if (mask[i]) state[i] = OFF;
          else state[i] = (is_fresh[i] && head_tag[i] == expected_tag) ? LOCKED : SEEKING;
        end
        acquiring = 0;
        silent_decisions = 0;
        return;
      end

      // Rule 1: all locked links empty at ten decisions in a row are released
      // together. Otherwise links empty at this decision and the one before are
      // silent, and are released while they are fewer than the other locked links.
      begin
        bit all_empty = 1;
        int silent = 0;
        int others = 0;
        foreach (state[i]) begin
          if (mask[i] || state[i] != LOCKED) continue;
          if (has_head[i]) all_empty = 0;
          if (!has_head[i] && was_empty[i]) silent++;
          else others++;
        end
        silent_decisions = all_empty ? silent_decisions + 1 : 0;
        if (silent_decisions >= 10) begin
          foreach (state[i]) begin
            if (mask[i] || state[i] != LOCKED) continue;
            unlocks[i] = saturate(unlocks[i] + 1, 15);
          end
          aligner_restart();
          return;
        end
        if (silent < others) begin
          foreach (state[i]) begin
            if (mask[i] || state[i] != LOCKED || has_head[i] || !was_empty[i]) continue;
            state[i] = SEEKING;
            start_state[i] = SEEKING;
            unlocked_now[i] = 1;
            unlocks[i] = saturate(unlocks[i] + 1, 15);
          end
        end
      end

      // rule 2: locked links discard older heads, seeking ones fall behind
      foreach (state[i]) begin
        if (mask[i] || !has_head[i] || !tag_older(head_tag[i], expected_tag)) continue;
        if (state[i] == LOCKED) begin
          void'(pop(i, t_ns));
          discarded[i] = saturate(discarded[i] + 1, 255);
          popped_now[i] = 1;
          popped_locked = 1;
        end else if (state[i] == SEEKING) begin
          state[i] = BEHIND;
        end
      end

      // rule 3: a locked FIFO near full ends a wait
      foreach (state[i]) begin
        if (mask[i] || start_state[i] != LOCKED) continue;
        if (held[i] >= 6) full_locked = 1;
        if (held[i] == 0) any_empty_locked = 1;
      end
      if (full_locked) begin
        foreach (state[i]) if (!mask[i] && state[i] == BEHIND) state[i] = IDLE;
        if (any_empty_locked) begin
          int backlogged = 0;
          int rest = 0;
          foreach (state[i]) begin
            if (mask[i] || start_state[i] != LOCKED) continue;
            if (held[i] >= 4) backlogged++;
            else rest++;
          end
          foreach (state[i]) begin
            bit unlock;
            if (mask[i] || start_state[i] != LOCKED) continue;
            unlock = backlogged < rest ? held[i] >= 4 : held[i] == 0;
            if (unlock) begin
              state[i] = SEEKING;
              unlocked_now[i] = 1;
              unlocks[i] = saturate(unlocks[i] + 1, 15);
            end
          end
        end
      end

      // rule 4: issue crossing T
      foreach (state[i]) begin
        if (mask[i] || unlocked_now[i]) continue;
        if (state[i] == LOCKED && (!has_head[i] || tag_older(head_tag[i], expected_tag))) all_locked_ready = 0;
        if (state[i] == BEHIND && !(has_head[i] && head_tag[i] == expected_tag)) all_locked_ready = 0;
      end
      if (all_locked_ready && !popped_locked) begin
        merger_issue x = new();
        int slot_votes = 0;
        x.number = crossings;
        x.tag = expected_tag;
        x.issue_edge = now_edge;
        x.slot = -1;
        foreach (state[i]) begin
          x.record[i] = -1;
          if (mask[i] || unlocked_now[i]) continue;
          if (state[i] == LOCKED) begin
            if (head_tag[i] == expected_tag) x.record[i] = pop(i, t_ns);
            else missing[i] = saturate(missing[i] + 1, 255);
          end else if (has_head[i] && head_tag[i] == expected_tag && !popped_now[i]) begin
            state[i] = LOCKED;
            x.record[i] = pop(i, t_ns);
          end
        end
        foreach (x.record[i]) begin
          int votes = 0;
          if (x.record[i] < 0) continue;
          foreach (x.record[j]) if (x.record[j] == x.record[i]) votes++;
          if (votes > slot_votes) begin
            slot_votes = votes;
            x.slot = x.record[i];
          end
        end
        if (x.slot < 0) x.slot = last_slot + 1;
        last_slot = x.slot;
        last_issued_tag = expected_tag;
        last_known = 1;
        quiet_phases = 0;
        expected_tag = (expected_tag + 1) & 15;

        // drop a crossing popped in a drain, with no crossing number
        if (dropping) begin
          drained.push_back(x.slot);
          return;
        end
        issued.push_back(x);
        issue_edges.push_back(now_edge);
        crossings++;
        return;
      end

      // rule 5: join or step back without a pop
      foreach (state[i]) begin
        if (mask[i] || !has_head[i] || unlocked_now[i]) continue;
        if (start_state[i] == LOCKED || start_state[i] == OFF) continue;
        if (head_tag[i] == expected_tag) state[i] = LOCKED;
        else if (state[i] == BEHIND && tag_newer(head_tag[i], expected_tag)) state[i] = SEEKING;
      end
    endfunction

    // The cycle in which the record that brings a FIFO to 6 records since the
    // hold was set becomes visible, whether or not the hold still stands, and
    // the cycle in which the hold is cleared.
    int level_count[LINKS];
    int level_edge = -1;
    int hold_cleared_edge = -1;

    function bit [1:0] status();
      return {drain, acquiring};
    endfunction

    function bit locked(int i);
      return !mask[i] && !acquiring && state[i] == LOCKED;
    endfunction
  endclass

endpackage
