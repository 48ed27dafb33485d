// AHB-Lite slave that forwards register accesses to the core domain.
module l1pf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // CORE HANDSHAKE
  output logic        req,
  output logic [11:2] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    START,                                      // data phase, waiting for the core to be idle
    WAIT,                                       // request raised, waiting for acknowledge
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ack_sync;
  logic        ready_sync;
  logic        transfer;
  logic        transfer_bad;
  logic        ready_next;
  logic        resp_next;
  logic        unused_htrans;                   // BUSY is handled like IDLE

  // SYNCHRONIZERS
  // The acknowledge synchronizer comes out of reset high, so after a fabric
  // reset no transfer starts until the core has been seen idle.
  l1pf_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  l1pf_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // ADDRESS PHASE
  assign unused_htrans = htrans[0];
  assign transfer = hsel & htrans[1] & hready;
  assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // TRANSFER DURING RESET
  // The bus can complete an address phase while the reset synchronizer still
  // holds the slave, and a reset can cut a data phase that the master still
  // waits on. This flop has no reset so that it records either, and the first
  // cycle after release answers it with ERROR.
  logic held_transfer;
  logic phase_open;

  assign phase_open = (state == START) | (state == WAIT) | (state == ERROR_FIRST);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      held_transfer <= 1'b0;
    end else if (hready) begin
      held_transfer <= hsel & htrans[1];
    end else begin
      held_transfer <= held_transfer | phase_open;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      addr <= haddr[11:2];
      write <= hwrite;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE, DONE, ERROR_SECOND: begin
        if (held_transfer) begin
          state_next = ERROR_FIRST;
        end else if (transfer && transfer_bad) begin
          state_next = ERROR_FIRST;
        end else if (transfer) begin
          state_next = START;
        end else begin
          state_next = IDLE;
        end
      end
      START: begin
        if (ack_sync) begin
          state_next = START;
        end else if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (ack_sync && err) begin
          state_next = ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = DONE;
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

  assign ready_next = (state_next == IDLE) | (state_next == DONE) | (state_next == ERROR_SECOND);
  assign resp_next = (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);

  // The slave holds HREADYOUT low while in reset, so a transfer issued in
  // the cycles before the reset synchronizer releases waits for its ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= ready_next;
      hresp <= resp_next;
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= state_next == WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START && state_next == WAIT) begin
      wdata <= hwdata;
    end
  end

  // READ DATA
  // Read data and error are held by the core while the acknowledge is high.
  always_ff @(posedge clk) begin
    if (state == WAIT && ack_sync) begin
      hrdata <= rdata;
    end
  end

endmodule
