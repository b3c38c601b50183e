// Sector input merger

module merger
  import merger_pkg::*;
#(
  parameter int LANES = 3
) (
  // links
  input  logic           clk_link,
  /* verilator lint_off SYNCASYNCNET */
  input  logic           rst_link_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [575:0]   lnk_data,
  input  logic [35:0]    lnk_sof,
  output logic [127:0]   fwd_data,
  output logic [7:0]     fwd_sof,

  // core and readout
  input  logic           clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic           rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic           ro_valid,
  output logic [1:0]     ro_hit,
  output logic [3:0]     ro_tag,
  output logic [383:0]   ro_data,

  // AHB-Lite slave
  input  logic           clk_ahb,
  input  logic           rst_ahb_n,
  input  logic           ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  // scan
  input  logic           scan_en,
  input  logic           test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]    scan_out
);

  // domain resets
  logic link_rst_n;
  logic core_rst_n;
  logic ahb_rst_n;

  merger_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  merger_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  merger_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // Pass each reset port to the other domain as a synchronous clear. The core's
  // copy of the link reset starts released, so that the core is not held two
  // more cycles after its own reset. The link side's copy of the core reset has
  // no reset, because it is the only clear of the FIFO write pointers and the
  // age clock, and it must reach them also when a core reset falls within a
  // link reset.
  logic core_running_link;
  logic link_running_core;
  logic core_reset_link;
  logic link_reset_core;

  merger_sync #(
    .WIDTH (1)
  ) u_core_reset_link (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_running_link)
  );

  merger_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_link_reset_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_link_n),
    .q     (link_running_core)
  );

  assign core_reset_link = !core_running_link;
  assign link_reset_core = !link_running_core;

  // link band
  logic [LINKS-1:0]               record_valid;
  logic [LINKS-1:0][RECORD_BITS-1:0] record_data;
  logic [LINKS-1:0]               tag_error;
  logic [LINKS-1:0]               pop;
  logic [CROSSING_BITS-1:0]       head_data;
  logic [TAG_BITS*LINKS-1:0]      head_tag;
  logic [LINKS-1:0]               head_present;
  logic [LINKS-1:0]               head_near_full;
  logic [LINKS-1:0]               head_backlog;
  logic [LINKS-1:0]               head_aged;
  logic [LINKS-1:0]               head_two;
  logic [LINKS-1:0]               head_three;
  logic [LINKS-1:0]               head_five;
  logic [LINKS-1:0]               drop_event;
  logic [2*LINKS-1:0]             tag_error_count;
  logic [AGE_BITS-1:0]            link_step;
  logic [AGE_BITS-1:0]            core_step;

  merger_age_clock u_age_clock (
    .link_clk   (clk_link),
    .link_clear (core_reset_link),
    .link_step  (link_step),
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .core_step  (core_step)
  );

  for (genvar i = 0; i < LINKS; i++) begin : g_link

    merger_link_rx u_rx (
      .clk          (clk_link),
      .rst_n        (link_rst_n),
      .scan_en      (scan_en),
      .core_reset   (core_reset_link),
      .lnk_word     (lnk_data[WORD_BITS*i +: WORD_BITS]),
      .lnk_sof      (lnk_sof[i]),
      .record_valid (record_valid[i]),
      .record_data  (record_data[i]),
      .tag_error    (tag_error[i])
    );

    merger_deskew_fifo u_fifo (
      .link_clk        (clk_link),
      .link_rst_n      (link_rst_n),
      .link_clear      (core_reset_link),
      .scan_en         (scan_en),
      .write_valid     (record_valid[i]),
      .write_data      (record_data[i]),
      .write_step      (link_step),
      .tag_error       (tag_error[i]),
      .core_clk        (clk_core),
      .core_rst_n      (core_rst_n),
      .core_clear      (link_reset_core),
      .pop             (pop[i]),
      .read_step       (core_step),
      .head_data       (head_data[RECORD_BITS*i +: RECORD_BITS]),
      .head_tag        (head_tag[TAG_BITS*i +: TAG_BITS]),
      .head_present    (head_present[i]),
      .head_near_full  (head_near_full[i]),
      .head_backlog    (head_backlog[i]),
      .head_aged       (head_aged[i]),
      .head_two        (head_two[i]),
      .head_three      (head_three[i]),
      .head_five       (head_five[i]),
      .drop_event      (drop_event[i]),
      .tag_error_count (tag_error_count[2*i +: 2])
    );

  end

  // forward pipes
  for (genvar j = 0; j < FORWARDS; j++) begin : g_forward

    merger_forward u_pipe (
      .clk      (clk_link),
      .rst_n    (link_rst_n),
      .word_in  (lnk_data[WORD_BITS*forward_link(j) +: WORD_BITS]),
      .sof_in   (lnk_sof[forward_link(j)]),
      .word_out (fwd_data[WORD_BITS*j +: WORD_BITS]),
      .sof_out  (fwd_sof[j])
    );

  end

  // configuration bus
  logic        cfg_we;
  logic        cfg_re;
  logic [11:2] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic [31:0] back_rdata;

  merger_ahb_bridge u_bridge (
    .ahb_clk       (clk_ahb),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (clk_core),
    .core_rst_n    (core_rst_n),
    .cfg_we        (cfg_we),
    .cfg_re        (cfg_re),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  // registers and link counters
  logic             hold;
  logic [LINKS-1:0] mask;
  logic             acquiring;
  logic             draining;
  logic [LINKS-1:0] locked;
  logic [LINKS-1:0] missing_event;
  logic [LINKS-1:0] discard_event;
  logic [LINKS-1:0] unlock_event;

  merger_regfile u_regfile (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_we          (cfg_we),
    .cfg_re          (cfg_re),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .back_rdata      (back_rdata),
    .cfg_rdata       (cfg_rdata),
    .hold            (hold),
    .mask            (mask),
    .acquiring       (acquiring),
    .draining        (draining),
    .locked          (locked),
    .missing_event   (missing_event),
    .discard_event   (discard_event),
    .unlock_event    (unlock_event),
    .drop_event      (drop_event),
    .tag_error_count (tag_error_count)
  );

  // alignment
  logic                     crossing_valid;
  logic [TAG_BITS-1:0]      crossing_tag;
  logic [CROSSING_BITS-1:0] crossing_data;

  merger_aligner u_aligner (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .link_reset     (link_reset_core),
    .scan_en        (scan_en),
    .hold           (hold),
    .mask           (mask),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .head_present   (head_present),
    .head_near_full (head_near_full),
    .head_backlog   (head_backlog),
    .head_aged      (head_aged),
    .head_two       (head_two),
    .head_three     (head_three),
    .head_five      (head_five),
    .pop            (pop),
    .acquiring      (acquiring),
    .draining       (draining),
    .locked         (locked),
    .missing_event  (missing_event),
    .discard_event  (discard_event),
    .unlock_event   (unlock_event),
    .crossing_valid (crossing_valid),
    .crossing_tag   (crossing_tag),
    .crossing_data  (crossing_data)
  );

  // stations, banks and readout
  merger_back #(
    .LANES (LANES)
  ) u_back (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .crossing_valid (crossing_valid),
    .crossing_tag   (crossing_tag),
    .crossing_data  (crossing_data),
    .cfg_we         (cfg_we),
    .cfg_re         (cfg_re),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (back_rdata),
    .ro_valid       (ro_valid),
    .ro_hit         (ro_hit),
    .ro_tag         (ro_tag),
    .ro_data        (ro_data)
  );

  // spare cells for metal-only changes
  // The groups serve no function. The placement script spreads them over the
  // block and fixes them; the flop groups of each clock go where that
  // clock's logic lies.
  for (genvar g = 0; g < SPARE_PLAIN_GROUPS; g++) begin : g_spare
    merger_spare_group #(.FLOPS (1'b0)) u_group (
      .clk     (1'b0),
      .scan_en (scan_en)
    );
  end

  for (genvar g = 0; g < SPARE_CORE_FLOP_GROUPS; g++) begin : g_spare_core
    merger_spare_group #(.FLOPS (1'b1)) u_group (
      .clk     (clk_core),
      .scan_en (scan_en)
    );
  end

  for (genvar g = 0; g < SPARE_LINK_FLOP_GROUPS; g++) begin : g_spare_link
    merger_spare_group #(.FLOPS (1'b1)) u_group (
      .clk     (clk_link),
      .scan_en (scan_en)
    );
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
