// AHB-Lite bridge to the core

module merger_ahb_bridge (
  // fabric side, clk_ahb
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core side, clk_core
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_we,
  output logic        cfg_re,
  output logic [11:2] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // handshake lines
  logic        ahb_running;
  logic        request;
  logic        ack;
  logic        core_ready;
  logic        core_ready_ahb;
  logic        ack_ahb;
  logic        request_core;
  logic        ahb_running_core;
  logic [31:0] read_data;

  // The fabric side starts with the core taken as ready, so that an access right
  // after its own reset is not refused. A core still in reset shows within two
  // cycles, and an access raised in between ends with ERROR and no effect.
  merger_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (core_ready),
    .q     (core_ready_ahb)
  );

  merger_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (ack),
    .q     (ack_ahb)
  );

  merger_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  merger_sync #(
    .WIDTH (1)
  ) u_ahb_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ahb_running),
    .q     (ahb_running_core)
  );

  // fabric side state
  state_t      state;
  state_t      state_next;
  logic        transfer;
  logic        size_ok;
  logic        complete;
  logic        raise;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = (ahb_hsize == SIZE_WORD);
  assign complete = (state == WAIT) && core_ready_ahb && request && ack_ahb;
  assign raise = (state == WAIT) && core_ready_ahb && !request && !ack_ahb;

  // decide the core state before the acknowledge
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (!size_ok || !core_ready_ahb) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready_ahb) begin
          state_next = ERROR_FIRST;
        end else if (complete) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_running <= 1'b0;
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      ahb_running <= 1'b1;
      state <= state_next;
      ahb_hreadyout <= (state_next != WAIT) && (state_next != ERROR_FIRST);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
      ahb_hrdata <= (complete && !hold_write) ? read_data : '0;
      if (!core_ready_ahb || complete) begin
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // Address and data are held without reset, so that a fabric reset cannot change
  // them under an access that the core is taking.
  always_ff @(posedge ahb_clk) begin
    if ((state != WAIT) && (state != ERROR_FIRST) && transfer) begin
      hold_addr <= ahb_haddr;
      hold_write <= ahb_hwrite;
    end
    if (raise) begin
      hold_wdata <= ahb_hwdata;
    end
  end

  // core side
  logic request_last;
  logic start;
  logic access_issued;

  assign start = request_core && !request_last && !ack && ahb_running_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      request_last <= 1'b1;
      access_issued <= 1'b0;
      ack <= 1'b0;
      cfg_we <= 1'b0;
      cfg_re <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      core_ready <= 1'b1;
      cfg_we <= start && hold_write;
      cfg_re <= start && !hold_write;
      if (start) begin
        cfg_addr <= hold_addr;
        cfg_wdata <= hold_write ? hold_wdata : '0;
      end
      access_issued <= cfg_we || cfg_re;
      if (!ahb_running_core) begin
        request_last <= 1'b1;
        ack <= 1'b0;
      end else begin
        request_last <= request_core;
        if (access_issued) begin
          ack <= 1'b1;
        end else if (!request_core) begin
          ack <= 1'b0;
        end
      end
    end
  end

  // Read data has no reset. The fabric side samples it under an acknowledge
  // that it sees two of its cycles late, also after a core reset has begun.
  always_ff @(posedge core_clk) begin
    if (access_issued) begin
      read_data <= cfg_rdata;
    end
  end

endmodule
