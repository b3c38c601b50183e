// Station registers

module merger_station_regs
  import merger_pkg::*;
#(
  parameter int STATION = 0,
  parameter int LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           cfg_we,
  input  logic [11:2]                    cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    cfg_wdata,
  output logic [31:0]                    cfg_rdata,
  input  logic                           drop_valid,
  input  logic [4:0]                     drop_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STATION_LINKS-1:0][12:0] phi_offset,
  output logic [STATION_LINKS-1:0][7:0]  phi_slope,
  output logic [STATION_LINKS-1:0]       phi_dir,
  output logic [STATION_LINKS-1:0][6:0]  theta_offset,
  output logic [STATION_LINKS-1:0][5:0]  theta_slope,
  output logic [2:0][6:0]                zone_low,
  output logic [2:0][6:0]                zone_high
);

  // word addresses of this station
  localparam logic [11:2] PHI_WORD = ADDR_PHI_CONST[11:2] + 10'(2 * STATION_LINKS * STATION);
  localparam logic [11:2] THETA_WORD = ADDR_THETA_CONST[11:2] + 10'(2 * STATION_LINKS * STATION);
  localparam logic [11:2] ZONE_WORD = ADDR_ZONE[11:2] + 10'(4 * STATION);
  localparam logic [11:2] DROP_WORD = ADDR_STATION_DROP[11:2] + 10'(STATION);

  // decode
  logic [STATION_LINKS-1:0] phi_selected;
  logic [STATION_LINKS-1:0] theta_selected;
  logic [2:0]               zone_selected;
  logic                     drop_selected;

  always_comb begin
    for (int c = 0; c < STATION_LINKS; c++) begin
      phi_selected[c] = (cfg_addr == PHI_WORD + 10'(2 * c));
      theta_selected[c] = (cfg_addr == THETA_WORD + 10'(2 * c));
    end
    for (int z = 0; z < 3; z++) begin
      zone_selected[z] = (cfg_addr == ZONE_WORD + 10'(z));
    end
    drop_selected = (cfg_addr == DROP_WORD);
  end

  // chamber constants, one clock gate for each word
  // Every gate is also open in reset, so that a reset that is low from the
  // start still meets a clock edge in simulation. Out of reset a gate opens
  // only for its word's write, so the register needs no hold of its own: in
  // reset it takes its reset value, whatever its data pin holds.
  for (genvar c = 0; c < STATION_LINKS; c++) begin : g_chamber
    logic phi_clk;
    logic theta_clk;

    merger_clock_gate u_phi_gate (
      .clk         (clk),
      .enable      (!rst_n || (cfg_we && phi_selected[c])),
      .test_enable (scan_en),
      .gated_clk   (phi_clk)
    );

    merger_clock_gate u_theta_gate (
      .clk         (clk),
      .enable      (!rst_n || (cfg_we && theta_selected[c])),
      .test_enable (scan_en),
      .gated_clk   (theta_clk)
    );

    always_ff @(posedge phi_clk or negedge rst_n) begin
      if (!rst_n) begin
        phi_offset[c] <= '0;
        phi_slope[c] <= '0;
        phi_dir[c] <= 1'b0;
      end else begin
        phi_offset[c] <= cfg_wdata[12:0];
        phi_slope[c] <= cfg_wdata[23:16];
        phi_dir[c] <= cfg_wdata[31];
      end
    end

    always_ff @(posedge theta_clk or negedge rst_n) begin
      if (!rst_n) begin
        theta_offset[c] <= '0;
        theta_slope[c] <= '0;
      end else begin
        theta_offset[c] <= cfg_wdata[6:0];
        theta_slope[c] <= cfg_wdata[13:8];
      end
    end
  end

  // zone bounds, one clock gate for each zone
  for (genvar z = 0; z < 3; z++) begin : g_zone
    logic zone_clk;

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (cfg_we && zone_selected[z])),
      .test_enable (scan_en),
      .gated_clk   (zone_clk)
    );

    always_ff @(posedge zone_clk or negedge rst_n) begin
      if (!rst_n) begin
        zone_low[z] <= '0;
        zone_high[z] <= '0;
      end else begin
        zone_low[z] <= cfg_wdata[6:0];
        zone_high[z] <= cfg_wdata[14:8];
      end
    end
  end

  // drop counter, only built when ranks can pass the last issue slot
  logic [15:0] drop_total;

  if (3 * LANES < 2 * STATION_LINKS) begin : g_drop
    logic [16:0] drop_sum;
    logic        drop_clk;

    always_comb begin
      drop_sum = 17'(drop_total) + 17'(drop_count);
    end

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (cfg_we && drop_selected) || drop_valid),
      .test_enable (scan_en),
      .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_total <= '0;
      end else if (cfg_we && drop_selected) begin
        drop_total <= '0;
      end else begin
        drop_total <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      end
    end
  end else begin : g_no_drop
    assign drop_total = '0;
  end

  // read back
  always_comb begin
    cfg_rdata = '0;
    for (int c = 0; c < STATION_LINKS; c++) begin
      if (phi_selected[c]) begin
        cfg_rdata = cfg_rdata | {phi_dir[c], 7'd0, phi_slope[c], 3'd0, phi_offset[c]};
      end
      if (theta_selected[c]) begin
        cfg_rdata = cfg_rdata | {18'd0, theta_slope[c], 1'b0, theta_offset[c]};
      end
    end
    for (int z = 0; z < 3; z++) begin
      if (zone_selected[z]) begin
        cfg_rdata = cfg_rdata | {17'd0, zone_high[z], 1'b0, zone_low[z]};
      end
    end
    if (drop_selected) begin
      cfg_rdata = cfg_rdata | {16'd0, drop_total};
    end
  end

endmodule
