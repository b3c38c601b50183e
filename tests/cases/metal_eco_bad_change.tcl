# Metal-only change that must fail

# No spare group holds a three-input NAND, so the stage must stop before it
# edits the database, with a message that names the gate.
new_gate bad_nand3 sg13g2_nand3_1 \
  -inputs {A u_aligner.u_vote.best_key[1] B u_aligner.u_vote.best_key[2] C u_aligner.u_vote.best_key[3]} \
  -output bad_nand3_out

new_flop bad_flop clk_core \
  -data bad_nand3_out \
  -enable u_aligner.crossing_valid \
  -output bad_flop_out
