// Register file and link counters

module merger_regfile
  import merger_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // configuration bus
  input  logic                 cfg_we,
  input  logic                 cfg_re,
  input  logic [11:2]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic [31:0]          back_rdata,
  output logic [31:0]          cfg_rdata,

  // aligner control and state
  output logic                 hold,
  output logic [LINKS-1:0]     mask,
  input  logic                 acquiring,
  input  logic                 draining,
  input  logic [LINKS-1:0]     locked,

  // link events
  input  logic [LINKS-1:0]     missing_event,
  input  logic [LINKS-1:0]     discard_event,
  input  logic [LINKS-1:0]     unlock_event,
  input  logic [LINKS-1:0]     drop_event,
  input  logic [2*LINKS-1:0]   tag_error_count
);

  // decode
  logic       write_ctrl;
  logic       write_mask_lo;
  logic       write_mask_hi;
  logic       stat_block;
  logic [5:0] stat_index;

  assign write_ctrl = cfg_we && (cfg_addr == ADDR_CTRL[11:2]);
  assign write_mask_lo = cfg_we && (cfg_addr == ADDR_MASK_LO[11:2]);
  assign write_mask_hi = cfg_we && (cfg_addr == ADDR_MASK_HI[11:2]);
  assign stat_block = (cfg_addr[11:8] == ADDR_LINK_STAT[11:8]);
  assign stat_index = cfg_addr[7:2];

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (write_ctrl) begin
      hold <= cfg_wdata[0];
    end
  end

  // Record a drain until the next hold write. The drain sets it and wins over
  // a hold write in the same cycle.
  logic hold_write;
  logic drained;

  assign hold_write = write_ctrl && cfg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else if (draining) begin
      drained <= 1'b1;
    end else if (hold_write) begin
      drained <= 1'b0;
    end
  end

  // mask words, each clocked only in reset or when written
  logic mask_lo_clk;
  logic mask_hi_clk;

  merger_clock_gate u_mask_lo_gate (
    .clk         (clk),
    .enable      (!rst_n || write_mask_lo),
    .test_enable (scan_en),
    .gated_clk   (mask_lo_clk)
  );

  merger_clock_gate u_mask_hi_gate (
    .clk         (clk),
    .enable      (!rst_n || write_mask_hi),
    .test_enable (scan_en),
    .gated_clk   (mask_hi_clk)
  );

  always_ff @(posedge mask_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask[31:0] <= '0;
    end else begin
      mask[31:0] <= cfg_wdata;
    end
  end

  always_ff @(posedge mask_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask[LINKS-1:32] <= '0;
    end else begin
      mask[LINKS-1:32] <= cfg_wdata[LINKS-33:0];
    end
  end

  // link counters, saturating, cleared by any write
  logic [31:0] link_stat [LINKS];

  for (genvar i = 0; i < LINKS; i++) begin : g_stat

    logic                      clear;
    logic [MISSING_BITS-1:0]   missing;
    logic [DISCARD_BITS-1:0]   discarded;
    logic [DROP_BITS-1:0]      dropped;
    logic [TAG_ERROR_BITS-1:0] tag_errors;
    logic [UNLOCK_BITS-1:0]    unlocks;
    logic [TAG_ERROR_BITS:0]   tag_error_sum;
    logic                      counter_event;
    logic                      counter_clk;

    assign clear = cfg_we && stat_block && (stat_index == 6'(i));
    assign tag_error_sum = {1'b0, tag_errors} + {3'b000, tag_error_count[2*i +: 2]};

    // Clock the counters only in reset, on a clear or on an event. Without
    // these, every counter keeps its value, tag_errors included.
    assign counter_event = !rst_n || clear || missing_event[i] || discard_event[i] || drop_event[i] || unlock_event[i]
                           || (tag_error_count[2*i +: 2] != 2'b00);

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        missing <= '0;
        discarded <= '0;
        dropped <= '0;
        tag_errors <= '0;
        unlocks <= '0;
      end else if (clear) begin
        missing <= '0;
        discarded <= '0;
        dropped <= '0;
        tag_errors <= '0;
        unlocks <= '0;
      end else begin
        if (missing_event[i] && (missing != '1)) begin
          missing <= missing + 1'b1;
        end
        if (discard_event[i] && (discarded != '1)) begin
          discarded <= discarded + 1'b1;
        end
        if (drop_event[i] && (dropped != '1)) begin
          dropped <= dropped + 1'b1;
        end
        if (unlock_event[i] && (unlocks != '1)) begin
          unlocks <= unlocks + 1'b1;
        end
        tag_errors <= tag_error_sum[TAG_ERROR_BITS] ? '1 : tag_error_sum[TAG_ERROR_BITS-1:0];
      end
    end

    assign link_stat[i] = {unlocks, tag_errors, dropped, discarded, missing};

  end

  // read data, registered one cycle after the strobe
  logic [31:0] read_value;
  logic [31:0] own_rdata;

  always_comb begin
    read_value = '0;
    if (stat_block) begin
      if (stat_index < 6'(LINKS)) begin
        read_value = link_stat[stat_index];
      end
    end else begin
      case ({cfg_addr, 2'b00})
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value = {31'd0, hold};
        ADDR_MASK_LO: read_value = mask[31:0];
        ADDR_MASK_HI: read_value = {{(64-LINKS){1'b0}}, mask[LINKS-1:32]};
        ADDR_STATUS: read_value = {29'd0, drained || draining, draining, acquiring};
        ADDR_LOCK_LO: read_value = locked[31:0];
        ADDR_LOCK_HI: read_value = {{(64-LINKS){1'b0}}, locked[LINKS-1:32]};
        ADDR_REVISION: read_value = REVISION_VALUE;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_rdata <= '0;
    end else begin
      own_rdata <= cfg_re ? read_value : '0;
    end
  end

  assign cfg_rdata = own_rdata | back_rdata;

endmodule
