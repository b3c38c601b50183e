// Readout

module merger_readout
  import merger_pkg::*;
#(
  parameter int BANKS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    crossing_valid,
  input  logic [TAG_BITS-1:0]     crossing_tag,
  input  logic [BANKS-1:0]        bank_write_last,
  input  logic [BANKS-1:0][31:0]  bank_read_data,
  output logic                    read_enable,
  output logic [7:0]              read_address,
  input  logic                    cfg_we,
  input  logic [11:2]             cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             cfg_rdata,
  output logic                    ro_valid,
  output logic [1:0]              ro_hit,
  output logic [TAG_BITS-1:0]     ro_tag,
  output logic [BANKS-1:0][31:0]  ro_data
);

  // decode
  logic delay_selected;
  logic latency_selected;
  logic crossings_selected;

  always_comb begin
    delay_selected = (cfg_addr == ADDR_DELAY[11:2]);
    latency_selected = (cfg_addr == ADDR_LATENCY_MAX[11:2]);
    crossings_selected = (cfg_addr == ADDR_CROSSINGS[11:2]);
  end

  // DELAY, held to 1..62
  logic [5:0] delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
    end else if (cfg_we && delay_selected) begin
      if (cfg_wdata[5:0] < DELAY_MIN) begin
        delay <= DELAY_MIN;
      end else if (cfg_wdata[5:0] > DELAY_MAX) begin
        delay <= DELAY_MAX;
      end else begin
        delay <= cfg_wdata[5:0];
      end
    end
  end

  // CROSSINGS, wraps, clocked only in reset, on a clear or on a crossing
  logic [31:0] crossings;
  logic        crossings_clk;

  merger_clock_gate u_crossings_gate (
    .clk         (clk),
    .enable      (!rst_n || (cfg_we && crossings_selected) || crossing_valid),
    .test_enable (scan_en),
    .gated_clk   (crossings_clk)
  );

  always_ff @(posedge crossings_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossings <= '0;
    end else if (cfg_we && crossings_selected) begin
      crossings <= '0;
    end else begin
      crossings <= crossings + 32'd1;
    end
  end

  // time stamp and tag of each crossing in flight, at most five
  logic [7:0]                     cycle;
  logic [2:0]                     issued;
  logic [7:0][7:0]                pending_stamp;
  logic [7:0][TAG_BITS-1:0]       pending_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      issued <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      if (crossing_valid) begin
        issued <= issued + 3'd1;
      end
    end
  end

  // one clock gate for each entry
  for (genvar e = 0; e < 8; e++) begin : g_pending
    logic entry_clk;

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (crossing_valid && (issued == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pending_stamp[e] <= cycle;
      pending_tag[e] <= crossing_tag;
    end
  end

  // count the crossings written to every bank
  logic       written_all;
  logic [6:0] written;

  assign written_all = &bank_write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (written_all) begin
      written <= written + 7'd1;
    end
  end

  // Measure LATENCY_MAX. The pop lies one cycle before crossing_valid, and the
  // hits are readable one cycle after the last bank write.
  logic [7:0] latency;
  logic [7:0] latency_max;

  always_comb begin
    latency = cycle - pending_stamp[written[2:0]] + 8'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (cfg_we && latency_selected) begin
      latency_max <= '0;
    end else if (written_all && (latency > latency_max)) begin
      latency_max <= latency;
    end
  end

  // Tag table. A tag is entered when its crossing is written, not when it is
  // issued, because up to five more crossings are in flight and the table
  // must still hold crossing W - 63.
  logic [63:0][TAG_BITS-1:0] tag_table;

  // one clock gate for each group of eight entries
  for (genvar g = 0; g < 8; g++) begin : g_tag_group
    logic group_clk;

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (written_all && (written[5:3] == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < 8; k++) begin
        if (written[2:0] == 3'(k)) begin
          tag_table[8 * g + k] <= pending_tag[k];
        end
      end
    end
  end

  // stream crossing R once W >= R + D + 1, three hits back to back
  logic [6:0] streamed;
  logic [6:0] backlog;
  logic       between;
  logic       start;
  logic [1:0] read_hit;
  logic [5:0] read_crossing;

  always_comb begin
    backlog = written - streamed;
    between = !read_enable || (read_hit == 2'd2);
    start = between && (backlog > 7'(delay));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streamed <= '0;
      read_enable <= 1'b0;
      read_hit <= '0;
      read_crossing <= '0;
    end else if (start) begin
      streamed <= streamed + 7'd1;
      read_enable <= 1'b1;
      read_hit <= 2'd0;
      read_crossing <= streamed[5:0];
    end else if (between) begin
      read_enable <= 1'b0;
      read_hit <= 2'd0;
    end else begin
      read_hit <= read_hit + 2'd1;
    end
  end

  assign read_address = {read_crossing, read_hit};

  // follow the read through the bank request and capture registers
  logic [2:0]                     stage_valid;
  logic [2:0][1:0]                stage_hit;
  logic [2:0][TAG_BITS-1:0]       stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_hit <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_enable};
      stage_hit <= {stage_hit[1:0], read_hit};
      stage_tag <= {stage_tag[1:0], tag_table[read_crossing]};
    end
  end

  // output registers, zero while not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_hit <= '0;
      ro_tag <= '0;
      ro_data <= '0;
    end else begin
      ro_valid <= stage_valid[2];
      ro_hit <= stage_valid[2] ? stage_hit[2] : 2'd0;
      ro_tag <= stage_valid[2] ? stage_tag[2] : '0;
      ro_data <= stage_valid[2] ? bank_read_data : '0;
    end
  end

  // read back
  always_comb begin
    cfg_rdata = '0;
    if (delay_selected) begin
      cfg_rdata = cfg_rdata | {26'd0, delay};
    end
    if (latency_selected) begin
      cfg_rdata = cfg_rdata | {24'd0, latency_max};
    end
    if (crossings_selected) begin
      cfg_rdata = cfg_rdata | crossings;
    end
  end

endmodule
