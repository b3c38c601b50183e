// Station

module merger_station
  import merger_pkg::*;
#(
  parameter int STATION = 0,
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  crossing_valid,
  input  logic [575:0]          station_data,
  input  logic                  cfg_we,
  input  logic [11:2]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic [2:0]            handoff_valid,
  output logic [2:0][2:0][30:0] handoff_hit
);

  // The third issue slot reaches the selectors after the three lane stages
  // and the transport register.
  localparam int LAST_DELAY = 4;

  // allocator
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][3:0] issue_quality;
  logic [LANES-1:0][7:0] issue_half_strip;
  logic [LANES-1:0][6:0] issue_wire_group;
  logic [LANES-1:0][3:0] issue_link;
  logic [LANES-1:0]      issue_primitive;
  logic                  select_last;
  logic                  drop_valid;
  logic [4:0]            drop_count;

  merger_allocator #(
    .LANES      (LANES),
    .LAST_DELAY (LAST_DELAY)
  ) u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .crossing_valid   (crossing_valid),
    .station_data     (station_data),
    .issue_valid      (issue_valid),
    .issue_quality    (issue_quality),
    .issue_half_strip (issue_half_strip),
    .issue_wire_group (issue_wire_group),
    .issue_link       (issue_link),
    .issue_primitive  (issue_primitive),
    .select_last      (select_last),
    .drop_valid       (drop_valid),
    .drop_count       (drop_count)
  );

  // chamber constants and zone bounds
  logic [STATION_LINKS-1:0][12:0] phi_offset;
  logic [STATION_LINKS-1:0][7:0]  phi_slope;
  logic [STATION_LINKS-1:0]       phi_dir;
  logic [STATION_LINKS-1:0][6:0]  theta_offset;
  logic [STATION_LINKS-1:0][5:0]  theta_slope;
  logic [2:0][6:0]                zone_low;
  logic [2:0][6:0]                zone_high;

  merger_station_regs #(
    .STATION (STATION),
    .LANES   (LANES)
  ) u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .drop_valid   (drop_valid),
    .drop_count   (drop_count),
    .phi_offset   (phi_offset),
    .phi_slope    (phi_slope),
    .phi_dir      (phi_dir),
    .theta_offset (theta_offset),
    .theta_slope  (theta_slope),
    .zone_low     (zone_low),
    .zone_high    (zone_high)
  );

  // lanes
  logic [LANES-1:0][2:0]  lane_member;
  logic [LANES-1:0][2:0]  lane_duplicate;
  logic [LANES-1:0][28:0] lane_body;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    merger_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .issue_valid      (issue_valid[l]),
      .issue_quality    (issue_quality[l]),
      .issue_half_strip (issue_half_strip[l]),
      .issue_wire_group (issue_wire_group[l]),
      .issue_link       (issue_link[l]),
      .issue_primitive  (issue_primitive[l]),
      .phi_offset       (phi_offset),
      .phi_slope        (phi_slope),
      .phi_dir          (phi_dir),
      .theta_offset     (theta_offset),
      .theta_slope      (theta_slope),
      .zone_low         (zone_low),
      .zone_high        (zone_high),
      .select_member    (lane_member[l]),
      .select_duplicate (lane_duplicate[l]),
      .select_body      (lane_body[l])
    );
  end

  // zone selectors
  logic [2:0][LANES-1:0] zone_member;
  logic [2:0][LANES-1:0] zone_duplicate;

  always_comb begin
    for (int z = 0; z < 3; z++) begin
      for (int l = 0; l < LANES; l++) begin
        zone_member[z][l] = lane_member[l][z];
        zone_duplicate[z][l] = lane_duplicate[l][z];
      end
    end
  end

  merger_zone_select #(
    .LANES (LANES)
  ) u_select_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .last           (select_last),
    .lane_member    (zone_member[0]),
    .lane_duplicate (zone_duplicate[0]),
    .lane_body      (lane_body),
    .handoff_valid  (handoff_valid[0]),
    .handoff_hit    (handoff_hit[0])
  );

  merger_zone_select #(
    .LANES (LANES)
  ) u_select_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .last           (select_last),
    .lane_member    (zone_member[1]),
    .lane_duplicate (zone_duplicate[1]),
    .lane_body      (lane_body),
    .handoff_valid  (handoff_valid[1]),
    .handoff_hit    (handoff_hit[1])
  );

  merger_zone_select #(
    .LANES (LANES)
  ) u_select_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .last           (select_last),
    .lane_member    (zone_member[2]),
    .lane_duplicate (zone_duplicate[2]),
    .lane_body      (lane_body),
    .handoff_valid  (handoff_valid[2]),
    .handoff_hit    (handoff_hit[2])
  );

endmodule
