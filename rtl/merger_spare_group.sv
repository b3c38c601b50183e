// Spare cells for metal-only changes
//
// One group of kit cells that serves no function in this release: the
// block's provision for a later functional change made in the metal layers
// alone (doc/plan.rst, Spare cells). The mix follows the kinds of cells that
// release 1.1's drain change added: two-input gates, inverters, a
// multiplexer, and-or-invert cells and a buffer. Every input is tied by a tie
// cell of the group, no tie cell drives more than eight pins, and no output
// is connected.
//
// With FLOPS set the group also holds spare flops, clocked through a spare
// clock gate that is shut in operation and whose test enable is scan_en. Scan
// insertion swaps them for scan flops and stitches them into their domain's
// chains like any other flop, so they shift in scan mode and hold in
// functional mode, and every register clock pin has a clock. A metal-only
// change rewires a flop's data and output and the gate's enable; the flop
// stays on its chain.

module merger_spare_group #(
  parameter bit FLOPS = 1'b0,
  parameter int FLOP_COUNT = 4
) (
  input  logic clk,
  input  logic scan_en
);

  // Tie cells: 24 gate inputs over three tie-low cells
  logic [2:0] low;

  for (genvar t = 0; t < 3; t++) begin : g_tie
    sg13g2_tielo u_tie_lo (.L_LO (low[t]));
  end

  // Two-input gates
  sg13g2_nand2_2 u_nand2_0 (.A (low[0]), .B (low[0]), .Y ());
  sg13g2_nand2_2 u_nand2_1 (.A (low[0]), .B (low[0]), .Y ());
  sg13g2_nor2_2  u_nor2_0  (.A (low[0]), .B (low[0]), .Y ());
  sg13g2_and2_2  u_and2_0  (.A (low[0]), .B (low[0]), .X ());
  sg13g2_or2_2   u_or2_0   (.A (low[1]), .B (low[1]), .X ());
  sg13g2_xor2_1  u_xor2_0  (.A (low[1]), .B (low[1]), .X ());

  // Inverter
  sg13g2_inv_2 u_inv_0 (.A (low[1]), .Y ());

  // Multiplexer
  sg13g2_mux2_2 u_mux2_0 (.A0 (low[1]), .A1 (low[1]), .S (low[1]), .X ());

  // And-or-invert cells
  sg13g2_a21oi_2 u_a21oi_0 (.A1 (low[2]), .A2 (low[2]), .B1 (low[2]), .Y ());
  sg13g2_a22oi_1 u_a22oi_0 (.A1 (low[2]), .A2 (low[2]), .B1 (low[2]), .B2 (low[2]), .Y ());

  // Buffer
  sg13g2_buf_4 u_buf_0 (.A (low[2]), .X ());

  // Spare flops behind a spare clock gate
  // The gate's enable comes from the group's first flop, whose data is tied
  // low, so the gate stays shut after the first edge, where it had opened
  // from a start state of one. A tied enable would leave the gate's enable
  // and the flops that it clocks untimed.
  if (FLOPS) begin : g_flops
    logic                  flop_low;
    logic                  flop_high;
    logic                  flop_clk;
    logic [FLOP_COUNT-1:0] flop_state;

    sg13g2_tielo u_tie_lo (.L_LO (flop_low));
    sg13g2_tiehi u_tie_hi (.L_HI (flop_high));

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (flop_state[0]),
      .test_enable (scan_en),
      .gated_clk   (flop_clk)
    );

    for (genvar f = 0; f < FLOP_COUNT; f++) begin : g_flop
      sg13g2_dfrbp_1 u_flop (
        .CLK     (flop_clk),
        .D       (flop_low),
        .RESET_B (flop_high),
        .Q       (flop_state[f]),
        .Q_N     ()
      );
    end
  end

endmodule
