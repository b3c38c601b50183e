// Crossing aligner

module merger_aligner
  import merger_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     link_reset,
  input  logic                     scan_en,

  // control
  input  logic                     hold,
  input  logic [LINKS-1:0]         mask,

  // FIFO heads
  input  logic [CROSSING_BITS-1:0] head_data,
  input  logic [LINKS*TAG_BITS-1:0] head_tag,
  input  logic [LINKS-1:0]         head_present,
  input  logic [LINKS-1:0]         head_near_full,
  input  logic [LINKS-1:0]         head_backlog,
  input  logic [LINKS-1:0]         head_aged,
  input  logic [LINKS-1:0]         head_two,
  input  logic [LINKS-1:0]         head_three,
  input  logic [LINKS-1:0]         head_five,
  output logic [LINKS-1:0]         pop,

  // state and events
  output logic                     acquiring,
  output logic                     draining,
  output logic [LINKS-1:0]         locked,
  output logic [LINKS-1:0]         missing_event,
  output logic [LINKS-1:0]         discard_event,
  output logic [LINKS-1:0]         unlock_event,

  // aligned crossing
  output logic                     crossing_valid,
  output logic [TAG_BITS-1:0]      crossing_tag,
  output logic [CROSSING_BITS-1:0] crossing_data
);

  localparam logic [1:0] LOCKED = 2'd0;
  localparam logic [1:0] SEEKING = 2'd1;
  localparam logic [1:0] BEHIND = 2'd2;
  localparam logic [1:0] IDLE = 2'd3;

  // A decision takes two of the three cycles: phase 0 classifies the heads and
  // reduces over the links, and phase 1 pops and loads the aligned register.
  // Phase 2 discards aged heads. The next phase 0 then sees the FIFOs after
  // the pops.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Sample the control registers beside the aligner, since they come from the
  // register file across the block. A write then acts one cycle later.
  // A hold turns into a drain once any FIFO, masked or not, holds the drain
  // level, and stays one until it is cleared. A drain releases the hold, so
  // the aligner decides as without it, and only the issue is suppressed.
  logic             hold_sampled;
  logic [LINKS-1:0] mask_sampled;
  logic             drain_next;

  assign drain_next = hold && (draining || (|head_near_full));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_sampled <= 1'b0;
      draining <= 1'b0;
      mask_sampled <= '0;
    end else begin
      hold_sampled <= hold && !drain_next;
      draining <= drain_next;
      mask_sampled <= mask;
    end
  end

  // aligner state
  logic [TAG_BITS-1:0]   expected;
  logic [LINKS-1:0]      enabled;
  logic [LINKS-1:0][1:0] state;
  logic [LINKS-1:0]      is_locked;

  for (genvar i = 0; i < LINKS; i++) begin : g_locked
    assign is_locked[i] = enabled[i] && (state[i] == LOCKED);
  end

  assign locked = is_locked;
  assign acquiring = !(|is_locked);

  // classify the heads, with a mask change applied first
  logic                           decide;
  logic [LINKS-1:0]               head_older;
  logic [LINKS-1:0]               head_newer;
  logic [LINKS-1:0]               head_equal;
  logic [LINKS-1:0]               mask_change;
  logic [LINKS-1:0]               new_locked;
  logic [LINKS-1:0]               new_present;
  logic [LINKS-1:0]               head_fresh;
  logic [TAG_BITS-1:0]            last_tag;
  logic                           last_valid;
  logic [LINKS-1:0]               new_behind;
  logic [LINKS-1:0]               new_silent;
  logic [LINKS-1:0]               held_locked;
  logic [LINKS-1:0]               discarded;
  logic [LINKS-1:0]               snap_present;
  logic [LINKS-1:0]               trim;
  logic                           trim_check;

  assign decide = (phase == 2'd0) && !hold_sampled && !link_reset;

  for (genvar i = 0; i < LINKS; i++) begin : g_classify

    logic [TAG_BITS-1:0] distance;
    logic [TAG_BITS-1:0] distance_last;
    logic [1:0]          new_state;

    assign distance = head_tag[TAG_BITS*i +: TAG_BITS] - expected;
    assign head_older[i] = head_present[i] && distance[TAG_BITS-1];
    assign head_newer[i] = head_present[i] && !distance[TAG_BITS-1] && (distance != '0);
    assign head_equal[i] = head_present[i] && (distance == '0);
    // A head is fresh 1 to 11 crossings past the last issued tag, and a late
    // copy of an issued crossing is at most 4 behind it.
    assign distance_last = head_tag[TAG_BITS*i +: TAG_BITS] - last_tag;
    assign head_fresh[i] = head_present[i] && (!last_valid || (!(distance_last[TAG_BITS-1] && distance_last[TAG_BITS-2]) && (distance_last != '0)));
    assign mask_change[i] = (enabled[i] == mask_sampled[i]);
    assign new_state = mask_change[i] ? SEEKING : state[i];
    assign new_locked[i] = !mask_sampled[i] && (new_state == LOCKED);
    assign new_silent[i] = new_locked[i] && !head_present[i] && !snap_present[i];
    assign held_locked[i] = new_locked[i] && !new_silent[i];
    assign new_present[i] = !mask_sampled[i] && head_fresh[i] && !trim[i];
    assign new_behind[i] = !mask_sampled[i] && ((new_state == BEHIND) || ((new_state == SEEKING) && (head_older[i] || (discarded[i] && !mask_change[i]))));

  end

  // Conditions of rules 3 and 4 over all links, and also over the kept links,
  // those left when rule 1 releases the silent ones. Phase 1 chooses once it
  // has compared the silent links with the kept ones.
  logic tracking_now;
  logic full_now;
  logic split_now;
  logic split_kept_now;
  logic locked_ready_now;
  logic kept_ready_now;
  logic holding_ready_now;
  logic behind_ready_now;

  assign tracking_now = |new_locked;
  assign full_now = |(new_locked & head_present & head_near_full);
  assign split_now = full_now && (|(new_locked & ~head_present));
  assign split_kept_now = full_now && (|(held_locked & ~head_present));
  assign locked_ready_now = &(~new_locked | (head_present & ~head_older));
  assign kept_ready_now = &(~held_locked | (head_present & ~head_older));
  assign holding_ready_now = &(~(new_locked & head_present) | ~head_older);
  assign behind_ready_now = &(~new_behind | head_equal);

  // snapshot at the end of phase 0
  logic                           active;
  logic                           tracking;
  logic                           full_trigger;
  logic                           split;
  logic                           split_kept;
  logic                           issue_whole;
  logic                           issue_split;
  logic                           kept_whole;
  logic                           kept_split;
  logic                           locked_empty;
  logic                           trimmed;
  logic [LINKS-1:0]               snap_locked;
  logic [LINKS-1:0]               snap_silent;
  logic [LINKS-1:0]               snap_fresh;
  logic [LINKS-1:0]               snap_backlog;
  logic [LINKS-1:0]               snap_older;
  logic [LINKS-1:0]               snap_newer;
  logic [LINKS-1:0]               snap_equal;
  logic [LINKS-1:0][TAG_BITS-1:0] snap_tag;
  logic [STATIONS-1:0][4:0]       station_balance;
  logic [STATIONS-1:0][4:0]       station_balance_kept;
  logic [STATIONS-1:0][4:0]       station_margin;
  logic [STATIONS-1:0]            station_silent;
  logic [STATIONS-1:0][3:0]       station_enabled;
  logic [STATIONS-1:0][3:0]       station_heads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (link_reset) begin
      active <= 1'b0;
    end else if (phase == 2'd0) begin
      active <= decide;
    end
  end

  // Clock the snapshot only where a decision loads it, and in reset
  logic snapshot_clk;

  merger_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || decide),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      full_trigger <= 1'b0;
      split <= 1'b0;
      split_kept <= 1'b0;
      issue_whole <= 1'b0;
      issue_split <= 1'b0;
      kept_whole <= 1'b0;
      kept_split <= 1'b0;
      locked_empty <= 1'b0;
      trimmed <= 1'b0;
      snap_locked <= '0;
      snap_silent <= '0;
      snap_present <= '0;
      snap_fresh <= '0;
      snap_backlog <= '0;
      snap_older <= '0;
      snap_newer <= '0;
      snap_equal <= '0;
      snap_tag <= '0;
      station_balance <= '0;
      station_balance_kept <= '0;
      station_margin <= '0;
      station_silent <= '0;
      station_enabled <= '0;
      station_heads <= '0;
    end else begin
      tracking <= tracking_now;
      full_trigger <= full_now;
      split <= split_now;
      split_kept <= split_kept_now;
      issue_whole <= tracking_now && !split_now && locked_ready_now && (full_now || behind_ready_now);
      issue_split <= tracking_now && split_now && holding_ready_now;
      kept_whole <= (|held_locked) && !split_kept_now && kept_ready_now && (full_now || behind_ready_now);
      kept_split <= (|held_locked) && split_kept_now && holding_ready_now;
      locked_empty <= |(new_locked & ~head_present);
      trimmed <= trim_check;
      snap_locked <= new_locked;
      snap_silent <= new_silent;
      snap_present <= head_present;
      snap_fresh <= head_fresh & ~trim;
      snap_backlog <= head_backlog;
      snap_older <= head_older;
      snap_newer <= head_newer;
      snap_equal <= head_equal;
      snap_tag <= head_tag;
      for (int s = 0; s < STATIONS; s++) begin
        station_balance[s] <= {1'b0, count9(new_locked[STATION_LINKS*s +: STATION_LINKS] & head_backlog[STATION_LINKS*s +: STATION_LINKS])} - {1'b0, count9(new_locked[STATION_LINKS*s +: STATION_LINKS] & ~head_backlog[STATION_LINKS*s +: STATION_LINKS])};
        station_balance_kept[s] <= {1'b0, count9(held_locked[STATION_LINKS*s +: STATION_LINKS] & head_backlog[STATION_LINKS*s +: STATION_LINKS])} - {1'b0, count9(held_locked[STATION_LINKS*s +: STATION_LINKS] & ~head_backlog[STATION_LINKS*s +: STATION_LINKS])};
        station_margin[s] <= {1'b0, count9(held_locked[STATION_LINKS*s +: STATION_LINKS])} - {1'b0, count9(new_silent[STATION_LINKS*s +: STATION_LINKS])};
        station_silent[s] <= |new_silent[STATION_LINKS*s +: STATION_LINKS];
        station_enabled[s] <= count9(~mask_sampled[STATION_LINKS*s +: STATION_LINKS]);
        station_heads[s] <= count9(new_present[STATION_LINKS*s +: STATION_LINKS]);
      end
    end
  end

  // Compare the groups in phase 1 by the sign of the backlogged locked links
  // less the other locked links, summed over the stations. Links on time hold
  // fewer records than the backlog level, so a link that is early beyond the
  // window is outvoted by them. The silent links are weighed against the kept
  // ones the same way, so that every sum of phase 1 has the same depth.
  logic signed [6:0] balance;
  logic signed [6:0] balance_kept;
  logic signed [6:0] margin;
  logic [5:0] enabled_total;
  logic [5:0] head_total;
  logic       unlock_empty;
  logic       unlock_empty_kept;
  logic       release_silent;
  logic       enough_heads;

  assign balance = ({{2{station_balance[0][4]}}, station_balance[0]} + {{2{station_balance[1][4]}}, station_balance[1]}) + ({{2{station_balance[2][4]}}, station_balance[2]} + {{2{station_balance[3][4]}}, station_balance[3]});
  assign balance_kept = ({{2{station_balance_kept[0][4]}}, station_balance_kept[0]} + {{2{station_balance_kept[1][4]}}, station_balance_kept[1]}) + ({{2{station_balance_kept[2][4]}}, station_balance_kept[2]} + {{2{station_balance_kept[3][4]}}, station_balance_kept[3]});
  assign margin = ({{2{station_margin[0][4]}}, station_margin[0]} + {{2{station_margin[1][4]}}, station_margin[1]}) + ({{2{station_margin[2][4]}}, station_margin[2]} + {{2{station_margin[3][4]}}, station_margin[3]});
  assign enabled_total = ({2'b00, station_enabled[0]} + {2'b00, station_enabled[1]}) + ({2'b00, station_enabled[2]} + {2'b00, station_enabled[3]});
  assign head_total = ({2'b00, station_heads[0]} + {2'b00, station_heads[1]}) + ({2'b00, station_heads[2]} + {2'b00, station_heads[3]});
  assign unlock_empty = (balance >= 7'sd0);
  assign unlock_empty_kept = (balance_kept >= 7'sd0);
  assign release_silent = (|station_silent) && (margin > 7'sd0);
  assign enough_heads = (head_total != '0) && ({head_total, 1'b0} >= {1'b0, enabled_total});

  // rules 3 and 4 for the whole crossing
  logic acting;
  logic issue;
  logic issue_all;
  logic issue_kept;

  assign acting = (phase == 2'd1) && active && !link_reset;
  assign issue_all = issue_whole || (issue_split && unlock_empty);
  assign issue_kept = kept_whole || (kept_split && unlock_empty_kept);
  assign issue = acting && (release_silent ? issue_kept : issue_all);

  // Count the stalled decisions, which track, find a locked link empty and
  // issue nothing. At the tenth in a row the aligner gives up crossing T:
  // the locked heads equal to T are discarded, every locked link is released
  // and the aligner acquires, so that no record waits at a head until the
  // crossing 16 later shares its tag. A wait for a behind link finds every
  // locked link holding a head and is left to rule 3. A drain's dropped
  // crossing is an issue here too.
  logic [3:0] stall_count;
  logic       stall_limit;
  logic       release_stall;

  assign stall_limit = acting && tracking && locked_empty && (stall_count == 4'd9);
  assign release_stall = stall_limit && !issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (link_reset) begin
      stall_count <= '0;
    end else if (acting) begin
      stall_count <= (tracking && locked_empty && !issue && !stall_limit) ? stall_count + 4'd1 : '0;
    end
  end

  // acquisition vote
  logic                vote_launch;
  logic                vote_accept;
  logic                vote_abort;
  logic                vote_busy;
  logic                vote_done;
  logic [TAG_BITS-1:0] vote_tag;
  logic [LINKS-1:0]    vote_counted;
  logic [LINKS-1:0]    enabled_present;
  logic [LINKS-1:0][1:0] head_span;
  logic                launch_pending;

  // Start the vote in phase 2, from the snapshot that phase 1 found enough
  // heads in. The snapshot stays in place until the next phase 0 ends. A
  // decision whose phase 0 was not trimmed, after a mask write that ends
  // tracking or abandons a vote, starts none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_pending <= 1'b0;
    end else begin
      launch_pending <= acting && !tracking && trimmed && !vote_busy && !vote_done && enough_heads;
    end
  end

  assign enabled_present = enabled & snap_fresh;

  // records behind each head, up to 3, as the vote takes them at its start
  for (genvar i = 0; i < LINKS; i++) begin : g_span
    assign head_span[i] = {head_three[i], (head_two[i] && !head_three[i]) || head_backlog[i]};
  end
  assign vote_launch = launch_pending && !link_reset;
  assign vote_accept = acting && !tracking && vote_done;
  assign vote_abort = link_reset || (decide && (|mask_change));

  merger_vote u_vote (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .abort         (vote_abort),
    .launch        (vote_launch),
    .accept        (vote_accept),
    .head_valid    (enabled_present),
    .head_tag      (snap_tag),
    .head_span     (head_span),
    .enabled_total (enabled_total),
    .counted       (vote_counted),
    .busy          (vote_busy),
    .done          (vote_done),
    .vote_tag      (vote_tag)
  );

  // per-link outcome of the decision
  logic [LINKS-1:0][1:0] state_next;
  logic [LINKS-1:0]      take;
  logic [LINKS-1:0]      give_up;
  logic [LINKS-1:0]      discard;
  logic [LINKS-1:0]      missing;
  logic [LINKS-1:0]      unlock;
  logic [LINKS-1:0]      flush;
  logic [LINKS-1:0]      vote_lock;

  // Stale heads of unlocked links are discarded in every cycle, outside the
  // decisions: older than T while the aligner tracks, not fresh while it
  // acquires. A seeking link that discards is behind from then on.
  logic             tracking_state;
  logic [LINKS-1:0] stale;

  // Keep whether any link is locked in a register of its own, so that the
  // discard path starts at a flop and not at an OR over every link. Only a
  // decision changes it: a mask change in phase 0, and in phase 1 the end of
  // a vote that locks a link or the release of every locked link after ten
  // stalled decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_state <= 1'b0;
    end else if (link_reset) begin
      tracking_state <= 1'b0;
    end else if (decide) begin
      tracking_state <= tracking_now;
    end else if (acting) begin
      tracking_state <= (vote_accept && (|vote_lock)) || (tracking && !release_stall);
    end
  end

  for (genvar i = 0; i < LINKS; i++) begin : g_stale
    assign stale[i] = !link_reset && !hold_sampled && enabled[i] && !is_locked[i] && (tracking_state ? head_older[i] : (head_present[i] && !head_fresh[i]));
  end

  // While acquiring, trim each FIFO to its newest 3 records, so that a vote's
  // heads outlast it and the FIFOs do not fill before its first crossing,
  // while a link on time or up to 2 crossings early keeps the crossing that
  // the vote will take. A running vote keeps the heads that it counted and
  // lets the others be trimmed. Phase 1 is left out because a launch is
  // only known at its end, and phase 0 keeps one record more, which only a
  // FIFO that a hold has filled reaches. The backlog level is the 4 records
  // of the check before phase 0.
  logic             trim_open;
  logic [LINKS-1:0] vote_heads;

  assign trim_open = !link_reset && !hold_sampled && !tracking_state && (phase != 2'd1);
  assign trim_check = trim_open && !launch_pending && !vote_busy && !vote_done;
  assign vote_heads = launch_pending ? enabled_present : ((vote_busy || vote_done) ? vote_counted : '0);

  for (genvar i = 0; i < LINKS; i++) begin : g_trim

    logic kept;
    logic crowded;

    assign kept = enabled[i] && !is_locked[i] && !vote_heads[i] && !((phase == 2'd0) && mask_sampled[i]);
    assign crowded = (phase == 2'd2) ? head_backlog[i] : head_five[i];
    assign trim[i] = trim_open && kept && crowded;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= '0;
    end else if (link_reset) begin
      discarded <= '0;
    end else begin
      discarded <= (tracking_state ? stale : '0) | (acting ? '0 : (decide ? (discarded & ~mask_change) : discarded));
    end
  end

  for (genvar i = 0; i < LINKS; i++) begin : g_decide

    logic       silent_unlock;
    logic       locked_older;
    logic [1:0] after_discard;
    logic [1:0] after_full;
    logic       unlocked_all;
    logic       unlocked_kept;
    logic       unlocked;
    logic       joins;
    logic       stays_masked;

    // rules 1 and 2
    assign silent_unlock = release_silent && snap_silent[i];
    assign locked_older = snap_locked[i] && snap_older[i];
    assign after_discard = ((state[i] == SEEKING) && enabled[i] && (snap_older[i] || discarded[i])) ? BEHIND : state[i];

    // rule 3
    assign unlocked_all = split && snap_locked[i] && (unlock_empty ? !snap_present[i] : snap_backlog[i]);
    assign unlocked_kept = split_kept && snap_locked[i] && !snap_silent[i] && (unlock_empty_kept ? !snap_present[i] : snap_backlog[i]);
    assign unlocked = release_silent ? unlocked_kept : unlocked_all;
    assign after_full = (full_trigger && (after_discard == BEHIND)) ? IDLE : after_discard;

    // rules 4 and 5
    assign joins = enabled[i] && !unlocked && snap_equal[i];
    assign vote_lock[i] = enabled_present[i] && (snap_tag[i] == vote_tag);

    always_comb begin
      state_next[i] = state[i];
      if (!tracking) begin
        if (vote_accept) begin
          state_next[i] = vote_lock[i] ? LOCKED : SEEKING;
        end
      end else if (release_stall) begin
        state_next[i] = (state[i] == LOCKED) ? SEEKING : state[i];
      end else if (silent_unlock || unlocked) begin
        state_next[i] = SEEKING;
      end else if (joins) begin
        state_next[i] = LOCKED;
      end else if (!issue && (after_full == BEHIND) && snap_newer[i]) begin
        state_next[i] = SEEKING;
      end else begin
        state_next[i] = after_full;
      end
    end

    // An unlocked link is either empty or belongs to a decision without issue,
    // so it needs no term here, which keeps the pop path short.
    assign take[i] = issue && enabled[i] && snap_equal[i];
    assign give_up[i] = release_stall && snap_locked[i] && snap_equal[i];

    // A locked head older than T rules out an issue, so at the stall limit
    // the release always stands and rule 2 is left out without waiting for
    // the issue and its sums.
    assign discard[i] = acting && tracking && !(locked_empty && (stall_count == 4'd9)) && locked_older;
    assign missing[i] = issue && snap_locked[i] && !unlocked && snap_newer[i];
    assign unlock[i] = acting && tracking && (unlocked || silent_unlock || (release_stall && snap_locked[i]));

    // Keep a masked FIFO flushed with a pop in every cycle. A link whose mask
    // is cleared for the next decision is left alone from phase 2 on, so that
    // its head tag is settled when phase 0 samples it.
    always_comb begin
      case (phase)
        2'd0: stays_masked = mask_sampled[i];
        2'd1: stays_masked = 1'b1;
        default: stays_masked = mask[i];
      endcase
    end

    assign flush[i] = !link_reset && !hold_sampled && !enabled[i] && stays_masked && head_present[i];

  end

  // Discard aged heads in phase 2 only, where no decision pops, so that a
  // decision never loses the head that its phase 0 saw. This goes on in a
  // hold and whatever the link's state.
  logic [LINKS-1:0] aged;

  assign aged = (phase == 2'd2) && !link_reset ? head_aged : '0;

  assign pop = take | give_up | discard | flush | stale | trim | aged;

  // Forget the last issued tag 6 decision phases after the last issue, also
  // through a hold or a link reset. A record inside the window comes at most
  // 4 crossings after its crossing was issued, and a link that comes back
  // later may run more than 11 crossings past the old tag.
  logic [2:0] quiet_count;
  logic       expire;

  assign expire = (phase == 2'd1) && !issue && last_valid && (quiet_count == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (issue || expire) begin
      quiet_count <= '0;
    end else if ((phase == 2'd1) && last_valid) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // last issued tag, kept through link resets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tag <= '0;
      last_valid <= 1'b0;
    end else if (issue) begin
      last_tag <= expected;
      last_valid <= 1'b1;
    end else if (expire) begin
      last_valid <= 1'b0;
    end
  end

  // state updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      enabled <= '1;
      state <= {LINKS{SEEKING}};
    end else if (link_reset) begin
      expected <= '0;
      state <= {LINKS{SEEKING}};
    end else if (decide) begin
      enabled <= ~mask_sampled;
      for (int i = 0; i < LINKS; i++) begin
        if (mask_change[i]) begin
          state[i] <= SEEKING;
        end
      end
    end else if (acting) begin
      state <= state_next;
      if (vote_accept) begin
        expected <= vote_tag;
      end else if (issue) begin
        expected <= expected + 4'd1;
      end
    end
  end

  // events to the link counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_event <= '0;
      discard_event <= '0;
      unlock_event <= '0;
    end else begin
      missing_event <= missing;
      discard_event <= give_up | discard | stale | trim | (aged & enabled);
      unlock_event <= unlock;
    end
  end

  // Load the aligned register at an issue. A link reset clears it in phase 1,
  // where it never cuts short the two cycles that a crossing stays stable.
  logic load_crossing;
  logic clear_crossing;

  assign clear_crossing = link_reset && (phase == 2'd1);
  assign load_crossing = issue || clear_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
      crossing_tag <= '0;
    end else begin
      crossing_valid <= issue && !draining;
      if (load_crossing) begin
        crossing_tag <= clear_crossing ? '0 : expected;
      end
    end
  end

  for (genvar i = 0; i < LINKS; i++) begin : g_crossing

    logic                   link_clk;
    logic [RECORD_BITS-1:0] record;

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_crossing),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= take[i] ? head_data[RECORD_BITS*i +: RECORD_BITS] : '0;
      end
    end

    assign crossing_data[RECORD_BITS*i +: RECORD_BITS] = record;

  end

endmodule
