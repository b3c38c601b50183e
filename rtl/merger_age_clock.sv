// Record age clock

module merger_age_clock
  import merger_pkg::*;
(
  // clk_link
  input  logic                link_clk,
  input  logic                link_clear,
  output logic [AGE_BITS-1:0] link_step,

  // clk_core
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic [AGE_BITS-1:0] core_step
);

  // step counter and its Gray copy
  localparam logic [AGE_STEP_BITS-1:0] STEP_ADVANCE = AGE_STEP_BITS'((1 << AGE_STEP_BITS) - 2);

  logic [AGE_STEP_BITS-1:0] cycle;
  logic [AGE_BITS-1:0]      step;
  logic [AGE_BITS-1:0]      step_gray;
  logic [AGE_BITS-1:0]      core_step_gray;

  // The counter has no asynchronous reset, so that a link reset leaves it
  // running and its Gray value never jumps. Only the core reset clears it,
  // while the read side is held in reset too. The binary step leads the Gray
  // copy by one cycle, so a record is marked with the step that the Gray
  // copy shows from its write edge on.
  always_ff @(posedge link_clk) begin
    if (link_clear) begin
      cycle <= '0;
      step <= '0;
      step_gray <= '0;
    end else begin
      cycle <= cycle + 1'b1;
      if (cycle == STEP_ADVANCE) begin
        step <= step + 1'b1;
      end
      step_gray <= step ^ (step >> 1);
    end
  end

  assign link_step = step;

  // pass the step to the read sides
  merger_sync #(
    .WIDTH (AGE_BITS)
  ) u_step_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (step_gray),
    .q     (core_step_gray)
  );

  // convert to binary for the age compare
  always_comb begin
    core_step[AGE_BITS-1] = core_step_gray[AGE_BITS-1];
    for (int b = AGE_BITS - 2; b >= 0; b--) begin
      core_step[b] = core_step[b+1] ^ core_step_gray[b];
    end
  end

endmodule
