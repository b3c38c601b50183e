// Acquisition vote

module merger_vote
  import merger_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           abort,
  input  logic                           launch,
  input  logic                           accept,
  input  logic [LINKS-1:0]               head_valid,
  input  logic [LINKS-1:0][TAG_BITS-1:0] head_tag,
  input  logic [LINKS-1:0][1:0]          head_span,
  input  logic [5:0]                     enabled_total,
  output logic [LINKS-1:0]               counted,
  output logic                           busy,
  output logic                           done,
  output logic [TAG_BITS-1:0]            vote_tag
);

  // Count four tags a cycle, by station first, so that the whole vote takes
  // seven cycles and little logic. Acquisition is rare, and the aligner keeps
  // the counted heads until the vote ends unless a hold delays its end. A
  // link holds its head's tag, the next one for each record behind it, and
  // one more for the record that it sends next, since a late quorum's first
  // links can see that record a cycle after the link that completes it.
  // Tags that half the enabled links hold come first, so that a late quorum
  // takes the newest tag of its time line and early links do not pull the
  // vote past the crossing that the others start with.
  localparam int GROUPS = 4;
  localparam int GROUP_TAGS = 4;
  localparam int LOCAL_BITS = 4;
  localparam int KEY_BITS = 13;
  localparam int LAST_STEP = 6;

  // heads taken at launch
  logic [LINKS-1:0]               valid;
  logic [LINKS-1:0][TAG_BITS-1:0] tag;
  logic [LINKS-1:0][1:0]          span;
  logic [5:0]                     enabled_links;
  logic [2:0]                     step;

  // Clock the heads only at a launch, and in reset
  logic heads_clk;

  merger_clock_gate u_heads_gate (
    .clk         (clk),
    .enable      (!rst_n || launch),
    .test_enable (scan_en),
    .gated_clk   (heads_clk)
  );

  always_ff @(posedge heads_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      tag <= '0;
      span <= '0;
      enabled_links <= '0;
    end else begin
      valid <= head_valid;
      tag <= head_tag;
      span <= head_span;
      enabled_links <= enabled_total;
    end
  end

  assign counted = valid;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (launch) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 3'(LAST_STEP));
      done <= (step == 3'(LAST_STEP));
      step <= step + 3'd1;
    end else if (accept) begin
      done <= 1'b0;
    end
  end

  // Count the links holding each tag of the group in every station, and the
  // heads showing it, and find the first link there whose head shows it
  logic [1:0]                                            group;
  logic [GROUP_TAGS-1:0][STATIONS-1:0][3:0]             station_count;
  logic [GROUP_TAGS-1:0][STATIONS-1:0][3:0]             station_heads;
  logic [GROUP_TAGS-1:0][STATIONS-1:0][LOCAL_BITS-1:0]  station_first;
  logic [GROUP_TAGS-1:0][STATIONS-1:0]                  station_found;

  assign group = step[1:0];

  for (genvar t = 0; t < GROUP_TAGS; t++) begin : g_tag
    for (genvar s = 0; s < STATIONS; s++) begin : g_station

      logic [STATION_LINKS-1:0] match;
      logic [STATION_LINKS-1:0] head_match;

      for (genvar l = 0; l < STATION_LINKS; l++) begin : g_local
        logic [TAG_BITS-1:0] ahead;
        assign ahead = {group, 2'(t)} - tag[STATION_LINKS*s + l];
        assign match[l] = valid[STATION_LINKS*s + l] && (ahead <= TAG_BITS'(span[STATION_LINKS*s + l]) + TAG_BITS'(1));
        assign head_match[l] = valid[STATION_LINKS*s + l] && (ahead == '0);
      end

      assign station_count[t][s] = count9(match);
      assign station_heads[t][s] = count9(head_match);
      assign station_found[t][s] = |head_match;

      always_comb begin
        station_first[t][s] = '0;
        for (int l = STATION_LINKS - 1; l >= 0; l--) begin
          if (head_match[l]) begin
            station_first[t][s] = LOCAL_BITS'(l);
          end
        end
      end

    end
  end

  logic                                                 count_valid;
  logic [1:0]                                           count_group;
  logic [GROUP_TAGS-1:0][STATIONS-1:0][3:0]            count_station;
  logic [GROUP_TAGS-1:0][STATIONS-1:0][3:0]            count_heads;
  logic [GROUP_TAGS-1:0][STATIONS-1:0][LOCAL_BITS-1:0] count_first;
  logic [GROUP_TAGS-1:0][STATIONS-1:0]                 count_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_group <= '0;
      count_station <= '0;
      count_heads <= '0;
      count_first <= '0;
      count_found <= '0;
    end else begin
      count_valid <= busy && !abort && (step < 3'(GROUPS));
      count_group <= group;
      count_station <= station_count;
      count_heads <= station_heads;
      count_first <= station_first;
      count_found <= station_found;
    end
  end

  // Rank a tag by whether half the enabled links hold it, then by the heads
  // showing it, then by its lowest link, which is the first station where a
  // head shows it and the first local link there.
  logic [GROUP_TAGS-1:0][KEY_BITS-1:0] tag_key;

  for (genvar t = 0; t < GROUP_TAGS; t++) begin : g_key

    logic [5:0]            total;
    logic [5:0]            heads;
    logic                  quorate;
    logic [1:0]            first_station;
    logic [LOCAL_BITS-1:0] first_local;

    assign total = ({2'b00, count_station[t][0]} + {2'b00, count_station[t][1]}) + ({2'b00, count_station[t][2]} + {2'b00, count_station[t][3]});
    assign heads = ({2'b00, count_heads[t][0]} + {2'b00, count_heads[t][1]}) + ({2'b00, count_heads[t][2]} + {2'b00, count_heads[t][3]});

    always_comb begin
      first_station = '0;
      first_local = '0;
      for (int s = STATIONS - 1; s >= 0; s--) begin
        if (count_found[t][s]) begin
          first_station = 2'(s);
          first_local = count_first[t][s];
        end
      end
    end

    assign quorate = ({total, 1'b0} >= {1'b0, enabled_links});
    assign tag_key[t] = (heads == '0) ? '0 : {quorate, heads, ~first_station, ~first_local};

  end

  logic                                keyed_valid;
  logic [1:0]                          keyed_group;
  logic [GROUP_TAGS-1:0][KEY_BITS-1:0] keyed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keyed_valid <= 1'b0;
      keyed_group <= '0;
      keyed <= '0;
    end else begin
      keyed_valid <= count_valid && !abort;
      keyed_group <= count_group;
      keyed <= tag_key;
    end
  end

  // Compare every pair of the group at once, so that the best is found in
  // one comparator delay. The lower tag wins a tie, which only keys of 0 can reach.
  logic [GROUP_TAGS-1:0][GROUP_TAGS-1:0] beats;
  logic [GROUP_TAGS-1:0]                 best_of_group;
  logic [KEY_BITS-1:0]                   group_key;
  logic [1:0]                            group_index;

  for (genvar t = 0; t < GROUP_TAGS; t++) begin : g_compare
    for (genvar u = 0; u < GROUP_TAGS; u++) begin : g_against
      if (u < t) begin : g_lower
        assign beats[t][u] = (keyed[t] > keyed[u]);
      end else if (u > t) begin : g_higher
        assign beats[t][u] = !(keyed[u] > keyed[t]);
      end else begin : g_self
        assign beats[t][u] = 1'b1;
      end
    end
    assign best_of_group[t] = &beats[t];
  end

  always_comb begin
    group_key = '0;
    group_index = '0;
    for (int t = 0; t < GROUP_TAGS; t++) begin
      if (best_of_group[t]) begin
        group_key = group_key | keyed[t];
        group_index = group_index | 2'(t);
      end
    end
  end

  logic                winner_valid;
  logic [KEY_BITS-1:0] winner_key;
  logic [TAG_BITS-1:0] winner_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_key <= '0;
      winner_tag <= '0;
    end else begin
      winner_valid <= keyed_valid && !abort;
      winner_key <= group_key;
      winner_tag <= {keyed_group, group_index};
    end
  end

  // best tag over the groups
  logic [KEY_BITS-1:0] best_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= '0;
      vote_tag <= '0;
    end else if (launch) begin
      best_key <= '0;
      vote_tag <= '0;
    end else if (winner_valid && (winner_key > best_key)) begin
      best_key <= winner_key;
      vote_tag <= winner_tag;
    end
  end

endmodule
