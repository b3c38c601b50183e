// Link deskew FIFO

module merger_deskew_fifo
  import merger_pkg::*;
(
  // write side, clk_link
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic                   link_clear,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic [RECORD_BITS-1:0] write_data,
  input  logic [AGE_BITS-1:0]    write_step,
  input  logic                   tag_error,

  // read side, clk_core
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_clear,
  input  logic                   pop,
  input  logic [AGE_BITS-1:0]    read_step,
  output logic [RECORD_BITS-1:0] head_data,
  output logic [TAG_BITS-1:0]    head_tag,
  output logic                   head_present,
  output logic                   head_near_full,
  output logic                   head_backlog,
  output logic                   head_aged,
  output logic                   head_two,
  output logic                   head_three,
  output logic                   head_five,
  output logic                   drop_event,
  output logic [1:0]             tag_error_count
);

  localparam int PB = FIFO_POINTER_BITS;

  // pointers cross as Gray code
  function automatic logic [PB-1:0] to_gray(input logic [PB-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PB-1:0] from_gray(input logic [PB-1:0] value);
    logic [PB-1:0] result;
    result[PB-1] = value[PB-1];
    for (int b = PB - 2; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

  // write pointer and full check
  logic [PB-1:0] write_pointer;
  logic [PB-1:0] write_pointer_gray;
  logic [PB-1:0] write_pointer_gray_next;
  logic [PB-1:0] read_pointer_gray;
  logic [PB-1:0] read_pointer_gray_link;
  logic [PB-1:0] write_pointer_next;
  logic          full;
  logic          write_enable;
  logic          drop;

  merger_sync #(
    .WIDTH (PB)
  ) u_read_pointer_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_link)
  );

  // compare in Gray code, where a full FIFO differs in the two upper bits only
  assign full = (write_pointer_gray == (read_pointer_gray_link ^ {2'b11, {(PB-2){1'b0}}}));
  assign write_enable = write_valid && !full && !link_clear;
  assign drop = write_valid && full && !link_clear;
  assign write_pointer = from_gray(write_pointer_gray);
  assign write_pointer_next = write_pointer + 1'b1;
  assign write_pointer_gray_next = to_gray(write_pointer_next);

  // Count tag errors in a two-bit Gray counter, because an abandoned record can
  // raise one in every link cycle. Drops come at most once a record, so a toggle does.
  logic       drop_toggle;
  logic [1:0] tag_error_gray;

  // advance the write pointer, clocked only on a clear or on a write
  logic pointer_clk;

  merger_clock_gate u_pointer_gate (
    .clk         (link_clk),
    .enable      (link_clear || write_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // The link reset leaves the pointer alone, since the read side empties the
  // FIFO up to it. The write enable comes from registers that the link reset
  // clears at any moment, so the pointer is kept in Gray code alone: a write
  // changes one bit, and an edge that meets the reset leaves the old or the
  // new value. Only the core reset clears it, while the read side is in reset.
  always_ff @(posedge pointer_clk) begin
    if (link_clear) begin
      write_pointer_gray <= '0;
    end else begin
      write_pointer_gray <= write_pointer_gray_next;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      drop_toggle <= 1'b0;
      tag_error_gray <= '0;
    end else if (link_clear) begin
      drop_toggle <= 1'b0;
      tag_error_gray <= '0;
    end else begin
      if (drop) begin
        drop_toggle <= !drop_toggle;
      end
      if (tag_error) begin
        tag_error_gray <= {tag_error_gray[0], !tag_error_gray[1]};
      end
    end
  end

  // storage, one gated clock per entry, each record with its age step
  logic [FIFO_DEPTH-1:0][RECORD_BITS-1:0] entry;
  logic [FIFO_DEPTH-1:0][AGE_BITS-1:0]    entry_step;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry

    logic                   entry_write;
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] stored;
    logic [AGE_BITS-1:0]    stored_step;

    assign entry_write = write_enable && (write_pointer[PB-2:0] == FIFO_INDEX_BITS'(e));

    merger_clock_gate u_gate (
      .clk         (link_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
      stored_step <= write_step;
    end

    assign entry[e] = stored;
    assign entry_step[e] = stored_step;

  end

  // read pointer
  logic [PB-1:0] read_pointer;
  logic [PB-1:0] write_pointer_gray_core;
  logic [PB-1:0] write_pointer_core;
  logic [PB-1:0] occupancy;
  logic [PB-1:0] read_pointer_next;

  merger_sync #(
    .WIDTH (PB)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_core)
  );

  assign write_pointer_core = from_gray(write_pointer_gray_core);
  assign occupancy = write_pointer_core - read_pointer;
  assign head_present = (write_pointer_gray_core != read_pointer_gray);
  assign head_near_full = (occupancy >= PB'(FIFO_UNLOCK_LEVEL));
  assign head_backlog = (occupancy >= PB'(FIFO_BACKLOG_LEVEL));
  assign head_two = (occupancy >= PB'(2));
  assign head_three = (occupancy >= PB'(3));
  assign head_five = (occupancy >= PB'(5));
  assign read_pointer_next = read_pointer + 1'b1;

  // While the link reset is seen here, take every record written before it as
  // read. The write pointer keeps its value through the reset, so the levels
  // never count a record that is not there.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (core_clear) begin
      read_pointer <= write_pointer_core;
      read_pointer_gray <= write_pointer_gray_core;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= to_gray(read_pointer_next);
    end
  end

  // Entries up to the synchronized write pointer are complete, so the head is
  // stable whenever it is present.
  assign head_data = entry[read_pointer[PB-2:0]];

  // age of the head, in steps modulo 8
  logic [AGE_BITS-1:0] head_age;

  assign head_age = read_step - entry_step[read_pointer[PB-2:0]];
  assign head_aged = head_present && (head_age >= AGE_BITS'(AGE_LIMIT));

  // Register the tag of the head that follows this cycle's pop, so that the
  // aligner can discard one stale head in every cycle. A record that has just
  // become present was written a cycle before its pointer reached the core,
  // so the tag taken with it is already valid.
  logic [TAG_BITS-1:0] next_tag;

  assign next_tag = entry[read_pointer_next[PB-2:0]][RECORD_TAG0_LOW +: TAG_BITS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_tag <= '0;
    end else if (pop) begin
      head_tag <= next_tag;
    end else begin
      head_tag <= head_data[RECORD_TAG0_LOW +: TAG_BITS];
    end
  end

  // events to the core counters
  logic [2:0] event_sync;
  logic [2:0] event_last;
  logic       drop_pending;
  logic [1:0] tag_error_pending;
  logic [1:0] tag_error_now;
  logic [1:0] tag_error_before;

  merger_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({tag_error_gray, drop_toggle}),
    .q     (event_sync)
  );

  assign tag_error_now = {event_sync[2], event_sync[2] ^ event_sync[1]};
  assign tag_error_before = {event_last[2], event_last[2] ^ event_last[1]};

  // Hold each event one cycle before it is counted. A link reset turns the
  // counters over out of Gray order, and its clear reaches the core no later than
  // one cycle after the scrambled value, so the extra stage lets the clear drop it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_last <= '0;
      drop_pending <= 1'b0;
      tag_error_pending <= '0;
      drop_event <= 1'b0;
      tag_error_count <= '0;
    end else begin
      event_last <= event_sync;
      drop_pending <= event_sync[0] ^ event_last[0];
      tag_error_pending <= tag_error_now - tag_error_before;
      drop_event <= drop_pending && !core_clear;
      tag_error_count <= core_clear ? 2'd0 : tag_error_pending;
    end
  end

endmodule
