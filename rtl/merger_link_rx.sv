// Link receiver

module merger_link_rx
  import merger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_reset,
  input  logic [WORD_BITS-1:0]   lnk_word,
  input  logic                   lnk_sof,
  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record_data,
  output logic                   tag_error
);

  // input register
  logic [WORD_BITS-1:0] in_word;
  logic                 in_sof;
  logic                 in_taken;
  logic                 in_tag_match;
  logic [WORD_BITS-1:0] word1;

  // Compare the tag of word 3 with that of word 1 as it enters, to take the
  // comparison off the path from the record to the FIFO pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
      in_sof <= 1'b0;
      in_taken <= 1'b0;
      in_tag_match <= 1'b0;
    end else begin
      in_word <= lnk_word;
      in_sof <= lnk_sof;
      in_taken <= !core_reset;
      in_tag_match <= (lnk_word[TAG_HIGH:TAG_LOW] == word1[TAG_HIGH:TAG_LOW]);
    end
  end

  // framing
  logic                 open;
  logic [1:0]           position;
  logic                 record_taken;
  logic [WORD_BITS-1:0] word0;
  logic [WORD_BITS-1:0] word2;
  logic                 complete;
  logic                 abandon;

  assign complete = open && !in_sof && (position == 2'd3);
  assign abandon = open && in_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      position <= 2'd0;
      record_taken <= 1'b0;
    end else if (in_sof) begin
      open <= 1'b1;
      position <= 2'd1;
      record_taken <= in_taken;
    end else if (open) begin
      open <= (position != 2'd3);
      position <= position + 2'd1;
    end
  end

  // record slices, each clocked only in the cycle that loads it
  logic [2:0] word_load;
  logic [2:0] word_clk;

  assign word_load[0] = in_sof;
  assign word_load[1] = open && !in_sof && (position == 2'd1);
  assign word_load[2] = open && !in_sof && (position == 2'd2);

  for (genvar w = 0; w < 3; w++) begin : g_word
    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    word0 <= in_word;
  end

  always_ff @(posedge word_clk[1]) begin
    word1 <= in_word;
  end

  always_ff @(posedge word_clk[2]) begin
    word2 <= in_word;
  end

  // tag check
  logic [TAG_BITS-1:0] tag_a;
  logic [TAG_BITS-1:0] expected;
  logic                expected_set;
  logic [TAG_BITS-1:0] candidate;
  logic                candidate_set;
  logic                tag_known;
  logic                tags_differ;
  logic                accept;

  assign tag_a = word1[TAG_HIGH:TAG_LOW];
  assign tags_differ = !in_tag_match;
  assign accept = !tags_differ && tag_known;

  // Check primitive 0's tag while word 2 arrives, since the tag state only
  // changes when a record completes. A tag one ahead of the expected one is
  // a lost record and is taken, so that the loss costs that record alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_known <= 1'b0;
    end else if (open && !in_sof && (position == 2'd2)) begin
      tag_known <= !expected_set || (tag_a == expected) || (tag_a == expected + 4'd1) || (candidate_set && (tag_a == candidate));
    end
  end

  // update the tag state in reset and once a record completes
  logic tag_clk;

  merger_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (!rst_n || complete),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      expected_set <= 1'b0;
      candidate <= '0;
      candidate_set <= 1'b0;
    end else begin
      if (tags_differ) begin
        if (expected_set) begin
          expected <= expected + 4'd1;
        end
      end else if (accept) begin
        expected <= tag_a + 4'd1;
        expected_set <= 1'b1;
        candidate_set <= 1'b0;
      end else begin
        expected <= expected + 4'd1;
        candidate <= tag_a + 4'd1;
        candidate_set <= 1'b1;
      end
    end
  end

  // record to the deskew FIFO
  assign record_valid = complete && accept && record_taken && !core_reset;
  assign record_data = {word0, word1, word2, in_word};
  assign tag_error = abandon || (complete && !accept);

endmodule
