// Zone selector

module merger_zone_select #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   last,
  input  logic [LANES-1:0]       lane_member,
  input  logic [LANES-1:0]       lane_duplicate,
  input  logic [LANES-1:0][28:0] lane_body,
  output logic                   handoff_valid,
  output logic [2:0][30:0]       handoff_hit
);

  localparam int PLACE_BITS = $clog2(LANES + 4);

  logic [2:0]                       keep;
  logic [2:0][30:0]                 hit;
  logic [1:0]                       filled;
  logic [LANES-1:0][PLACE_BITS-1:0] place;
  logic [2:0][LANES-1:0]            pick;
  logic [2:0][30:0]                 incoming;
  logic [2:0]                       keep_next;

  // The allocator issues a crossing in rank order and the lanes keep that
  // order, so the members of this zone arrive best first. The three best hits
  // are therefore the first three members, and the update needs no compare.

  // count the slots already taken
  always_comb begin
    filled = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);
  end

  // place each member behind those ahead of it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      place[lane] = PLACE_BITS'(filled);
      for (int ahead = 0; ahead < lane; ahead++) begin
        place[lane] = place[lane] + PLACE_BITS'(lane_member[ahead]);
      end
    end
  end

  // pick one member for each free slot
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pick[slot][lane] = lane_member[lane] && (place[lane] == PLACE_BITS'(slot));
      end
    end
  end

  // gather the picked hits, valid bit set
  always_comb begin
    incoming = '0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pick[slot][lane]) begin
          incoming[slot] = incoming[slot] | {1'b1, lane_body[lane], lane_duplicate[lane]};
        end
      end
    end
  end

  // keep taken slots
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      keep_next[slot] = !last && (keep[slot] || (|pick[slot]));
    end
  end

  // update once a cycle, release the slots after the third issue slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep <= '0;
      handoff_valid <= 1'b0;
    end else begin
      keep <= keep_next;
      handoff_valid <= last;
    end
  end

  // Fill each free slot. A free slot loads every cycle, so that it reloads
  // zero after the last cycle of a crossing, in reset too, and only a kept
  // slot stops its clock.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic slot_clk;

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (!keep[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      hit[slot] <= incoming[slot];
    end
  end

  assign handoff_hit = hit;

endmodule
