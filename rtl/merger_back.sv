// Back end: stations, banks and readout

module merger_back
  import merger_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic          crossing_valid,
  input  logic [3:0]    crossing_tag,
  input  logic [2303:0] crossing_data,
  input  logic          cfg_we,
  input  logic          cfg_re,
  input  logic [11:2]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,
  output logic          ro_valid,
  output logic [1:0]    ro_hit,
  output logic [3:0]    ro_tag,
  output logic [383:0]  ro_data
);

  localparam int BANKS = 3 * STATIONS;
  localparam int STATION_BITS = STATION_LINKS * RECORD_BITS;

  // stations, hand-off of zone z of station s to bank 3s + z
  logic [STATIONS-1:0][31:0]          station_rdata;
  logic [BANKS-1:0]                   handoff_valid;
  logic [BANKS-1:0][2:0][30:0]        handoff_hit;

  merger_station #(
    .STATION (0),
    .LANES   (LANES)
  ) u_station_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .crossing_valid (crossing_valid),
    .station_data   (crossing_data[0 * STATION_BITS +: STATION_BITS]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (station_rdata[0]),
    .handoff_valid  (handoff_valid[0 +: 3]),
    .handoff_hit    (handoff_hit[0 +: 3])
  );

  merger_station #(
    .STATION (1),
    .LANES   (LANES)
  ) u_station_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .crossing_valid (crossing_valid),
    .station_data   (crossing_data[1 * STATION_BITS +: STATION_BITS]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (station_rdata[1]),
    .handoff_valid  (handoff_valid[3 +: 3]),
    .handoff_hit    (handoff_hit[3 +: 3])
  );

  merger_station #(
    .STATION (2),
    .LANES   (LANES)
  ) u_station_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .crossing_valid (crossing_valid),
    .station_data   (crossing_data[2 * STATION_BITS +: STATION_BITS]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (station_rdata[2]),
    .handoff_valid  (handoff_valid[6 +: 3]),
    .handoff_hit    (handoff_hit[6 +: 3])
  );

  merger_station #(
    .STATION (3),
    .LANES   (LANES)
  ) u_station_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .crossing_valid (crossing_valid),
    .station_data   (crossing_data[3 * STATION_BITS +: STATION_BITS]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (station_rdata[3]),
    .handoff_valid  (handoff_valid[9 +: 3]),
    .handoff_hit    (handoff_hit[9 +: 3])
  );

  // banks
  logic                   read_enable;
  logic [7:0]             read_address;
  logic [BANKS-1:0][31:0] bank_read_data;
  logic [BANKS-1:0]       bank_write_last;

  merger_bank u_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[0]),
    .handoff_hit   (handoff_hit[0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[0]),
    .write_last    (bank_write_last[0])
  );

  merger_bank u_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[1]),
    .handoff_hit   (handoff_hit[1]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[1]),
    .write_last    (bank_write_last[1])
  );

  merger_bank u_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[2]),
    .handoff_hit   (handoff_hit[2]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[2]),
    .write_last    (bank_write_last[2])
  );

  merger_bank u_bank_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[3]),
    .handoff_hit   (handoff_hit[3]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[3]),
    .write_last    (bank_write_last[3])
  );

  merger_bank u_bank_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[4]),
    .handoff_hit   (handoff_hit[4]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[4]),
    .write_last    (bank_write_last[4])
  );

  merger_bank u_bank_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[5]),
    .handoff_hit   (handoff_hit[5]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[5]),
    .write_last    (bank_write_last[5])
  );

  merger_bank u_bank_6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[6]),
    .handoff_hit   (handoff_hit[6]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[6]),
    .write_last    (bank_write_last[6])
  );

  merger_bank u_bank_7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[7]),
    .handoff_hit   (handoff_hit[7]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[7]),
    .write_last    (bank_write_last[7])
  );

  merger_bank u_bank_8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[8]),
    .handoff_hit   (handoff_hit[8]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[8]),
    .write_last    (bank_write_last[8])
  );

  merger_bank u_bank_9 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[9]),
    .handoff_hit   (handoff_hit[9]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[9]),
    .write_last    (bank_write_last[9])
  );

  merger_bank u_bank_10 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[10]),
    .handoff_hit   (handoff_hit[10]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[10]),
    .write_last    (bank_write_last[10])
  );

  merger_bank u_bank_11 (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid[11]),
    .handoff_hit   (handoff_hit[11]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[11]),
    .write_last    (bank_write_last[11])
  );

  // readout
  logic [31:0] readout_rdata;

  merger_readout #(
    .BANKS (BANKS)
  ) u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .crossing_valid  (crossing_valid),
    .crossing_tag    (crossing_tag),
    .bank_write_last (bank_write_last),
    .bank_read_data  (bank_read_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (readout_rdata),
    .ro_valid        (ro_valid),
    .ro_hit          (ro_hit),
    .ro_tag          (ro_tag),
    .ro_data         (ro_data)
  );

  // register read data, zero outside a read
  logic [31:0] read_data;

  always_comb begin
    read_data = readout_rdata;
    for (int s = 0; s < STATIONS; s++) begin
      read_data = read_data | station_rdata[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= cfg_re ? read_data : 32'd0;
    end
  end

endmodule
