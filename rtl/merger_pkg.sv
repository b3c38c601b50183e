// Merger shared constants

package merger_pkg;

  // link band
  localparam int LINKS = 36;
  localparam int STATIONS = 4;
  localparam int STATION_LINKS = 9;
  localparam int FORWARDS = 8;

  // link words and records
  localparam int WORD_BITS = 16;
  localparam int PRIMITIVE_BITS = 32;
  localparam int RECORD_BITS = 64;
  localparam int CROSSING_BITS = LINKS * RECORD_BITS;
  localparam int TAG_BITS = 4;

  // primitive fields
  localparam int PRIMITIVE_VALID = 31;
  localparam int QUALITY_HIGH = 30;
  localparam int QUALITY_LOW = 27;
  localparam int HALF_STRIP_HIGH = 26;
  localparam int HALF_STRIP_LOW = 19;
  localparam int WIRE_GROUP_HIGH = 18;
  localparam int WIRE_GROUP_LOW = 12;
  localparam int TAG_HIGH = 11;
  localparam int TAG_LOW = 8;

  // tag of primitive 0, in the upper half of a record
  localparam int RECORD_TAG0_LOW = PRIMITIVE_BITS + TAG_LOW;

  // deskew FIFO
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_INDEX_BITS = 3;
  localparam int FIFO_POINTER_BITS = 4;
  localparam int FIFO_UNLOCK_LEVEL = 6;
  localparam int FIFO_BACKLOG_LEVEL = 4;

  // record age, in steps of 8 clk_link cycles
  localparam int AGE_BITS = 3;
  localparam int AGE_STEP_BITS = 3;
  localparam int AGE_LIMIT = 5;

  // spare cell groups for metal-only changes (doc/plan.rst, Spare cells):
  // plain groups, and groups that also hold spare flops of clk_core or of
  // clk_link, one group in four in all
  localparam int SPARE_PLAIN_GROUPS = 156;
  localparam int SPARE_CORE_FLOP_GROUPS = 32;
  localparam int SPARE_LINK_FLOP_GROUPS = 20;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DELAY = 12'h008;
  localparam logic [11:0] ADDR_MASK_LO = 12'h00C;
  localparam logic [11:0] ADDR_MASK_HI = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_LOCK_LO = 12'h018;
  localparam logic [11:0] ADDR_LOCK_HI = 12'h01C;
  localparam logic [11:0] ADDR_LATENCY_MAX = 12'h020;
  localparam logic [11:0] ADDR_CROSSINGS = 12'h024;
  localparam logic [11:0] ADDR_REVISION = 12'h028;
  localparam logic [11:0] ADDR_STATION_DROP = 12'h040;
  localparam logic [11:0] ADDR_LINK_STAT = 12'h100;
  localparam logic [11:0] ADDR_PHI_CONST = 12'h200;
  localparam logic [11:0] ADDR_THETA_CONST = 12'h204;
  localparam logic [11:0] ADDR_ZONE = 12'h380;

  // register values
  localparam logic [31:0] ID_VALUE = 32'h4D52_4731;
  // release 1.4.2: major 1, minor 4, revision 2
  localparam logic [31:0] REVISION_VALUE = 32'h0001_0402;
  localparam logic [5:0] DELAY_RESET = 6'd8;
  localparam logic [5:0] DELAY_MIN = 6'd1;
  localparam logic [5:0] DELAY_MAX = 6'd62;

  // link counter fields of LINK_STAT
  localparam int MISSING_BITS = 8;
  localparam int DISCARD_BITS = 8;
  localparam int DROP_BITS = 8;
  localparam int TAG_ERROR_BITS = 4;
  localparam int UNLOCK_BITS = 4;

  // forwarded edge link of pipe j: local links 1 and 7 of each station
  function automatic int forward_link(input int index);
    return STATION_LINKS * (index / 2) + (((index % 2) == 0) ? 1 : 7);
  endfunction

  // population counts, balanced for depth
  function automatic logic [1:0] count3(input logic [2:0] bits);
    return {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
  endfunction

  function automatic logic [3:0] count9(input logic [8:0] bits);
    return {2'b00, count3(bits[2:0])} + {2'b00, count3(bits[5:3])} + {2'b00, count3(bits[8:6])};
  endfunction

endpackage
