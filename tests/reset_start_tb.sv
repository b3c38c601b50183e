// Reset start testbench

`timescale 1ns/1ps

module reset_start_tb;

  localparam real LINK_PERIOD = 6.237;
  localparam real CORE_PERIOD = 6.666;
  localparam real AHB_PERIOD = 20.0;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_REVISION = 12'h028;

  // Resets low from time zero, so that no falling edge clears a flop
  logic          clk_link = 1'b0;
  logic          clk_core = 1'b0;
  logic          clk_ahb = 1'b0;
  logic          rst_link_n = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ahb_n = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = 12'd0;
  logic [1:0]    ahb_htrans = 2'd0;
  logic          ahb_hwrite = 1'b0;
  wire  [127:0]  fwd_data;
  wire  [7:0]    fwd_sof;
  wire           ro_valid;
  wire  [1:0]    ro_hit;
  wire  [3:0]    ro_tag;
  wire  [383:0]  ro_data;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [31:0]   scan_out;
  int            failures = 0;
  int            passes = 0;
  string         order = "together";

  merger dut (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .lnk_data      (576'd0),
    .lnk_sof       (36'd0),
    .fwd_data      (fwd_data),
    .fwd_sof       (fwd_sof),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ro_valid      (ro_valid),
    .ro_hit        (ro_hit),
    .ro_tag        (ro_tag),
    .ro_data       (ro_data),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // Run the clocks
  initial forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial forever #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;

  // Read one register, as a single AHB-Lite transfer
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge clk_ahb);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge clk_ahb);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(posedge clk_ahb) #1.0;
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    ahb_read(address, data, error);
    if (error !== 1'b0 || data !== expected) begin
      failures++;
      $display("reset-start: FAIL %s: %h reads %h with hresp %b, expected %h", what, address, data, error, expected);
    end else begin
      passes++;
      $display("reset-start: %s: %h reads %h", what, address, data);
    end
  endtask

  // Release one reset, by its domain
  task automatic release_reset(input string name);
    case (name)
      "core": rst_core_n = 1'b1;
      "link": rst_link_n = 1'b1;
      "ahb": rst_ahb_n = 1'b1;
      default: begin
        $display("reset-start: FAIL no reset %s", name);
        $finish;
      end
    endcase
    $display("reset-start: rst_%s_n released alone", name);
  endtask

  // Take the domains in turn: core, link, ahb
  function automatic string next_reset(input string name);
    return name == "core" ? "link" : name == "link" ? "ahb" : "core";
  endfunction

  // Release the resets alone or together, then read
  string name_before;

  initial begin
    void'($value$plusargs("order=%s", order));
    $display("reset-start: resets %s, low from time zero", order);
    #100.0;
    if (order == "together") begin
      rst_link_n = 1'b1;
      rst_core_n = 1'b1;
      rst_ahb_n = 1'b1;
    end else begin
      for (int step = 0; step < 3; step++) begin
        automatic string name = step == 0 ? order : next_reset(name_before);
        release_reset(name);
        name_before = name;
        if (step < 2) #200.0;
      end
    end

    // Read in the first clk_ahb cycles that the bridge serves after the
    // last release, then once more later
    repeat (5) @(posedge clk_ahb);
    expect_read(ADDR_STATUS, 32'h1, "first STATUS read after the resets");
    expect_read(ADDR_REVISION, 32'h0001_0402, "REVISION after the resets");
    repeat (20) @(posedge clk_ahb);
    expect_read(ADDR_STATUS, 32'h1, "STATUS 20 cycles later");
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
