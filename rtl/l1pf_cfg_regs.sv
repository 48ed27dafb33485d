// Configuration registers and the core side of the bus handshake.
module l1pf_cfg_regs
  import l1pf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BUS HANDSHAKE
  input  logic        req,
  input  logic [11:2] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,
  output logic        core_ready,               // out of reset and not clearing

  // STATUS
  input  logic        init_active,
  input  logic [3:0]  epoch_number,

  // CONFIGURATION
  output cfg_t        cfg,

  // PERFORMANCE COUNTERS
  output logic [4:0]  counter_select,
  input  logic [31:0] counter_value,
  output logic        counter_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4C31_5046;

  // WORD OFFSETS
  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_CTRL      = 10'h001;
  localparam logic [9:0] WORD_DEGREE    = 10'h002;
  localparam logic [9:0] WORD_THRESHOLD = 10'h003;
  localparam logic [9:0] WORD_EPOCH     = 10'h004;
  localparam logic [9:0] WORD_DEAD      = 10'h005;
  localparam logic [9:0] WORD_STATUS    = 10'h008;
  localparam logic [9:0] WORD_CLEAR     = 10'h01F;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    RESPOND,
    HOLD
  } state_t;

  state_t      state;
  logic        req_sync;
  logic [9:0]  word;                            // transfer address, captured once
  logic        word_write;
  logic [15:0] word_data;                       // no register field above bit 15
  logic        unused_wdata;
  logic        is_counter;
  logic        is_register;
  logic        access_error;
  logic        counter_read;
  logic [31:0] register_value;
  logic [3:0]  degree_write;
  logic [10:0] epoch_write;
  logic [3:0]  blocked_write;

  // REQUEST SYNCHRONIZER
  l1pf_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // HANDSHAKE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= HOLD;
          ack <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !init_active;
    end
  end

  // TRANSFER CAPTURE
  // The fabric holds address, direction and write data steady while the
  // request is high, so one capture here moves them into the core domain.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      word <= addr;
      word_write <= write;
      word_data <= wdata[15:0];
    end
  end

  assign unused_wdata = ^wdata[31:16];

  // DECODE
  assign is_counter = (word >= 10'h010) & (word <= 10'h01B);
  assign is_register = (word <= WORD_STATUS) | (word == WORD_CLEAR);

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      access_error <= init_active | !(is_counter | is_register);
      counter_read <= is_counter;
      counter_select <= {1'b0, word[3:0]};
    end
  end

  // WRITE CLAMPS
  always_comb begin
    degree_write = word_data[3:0];
    if (word_data[3:0] < 4'd1) begin
      degree_write = 4'd1;
    end else if (word_data[3:0] > 4'd10) begin
      degree_write = 4'd10;
    end
  end

  always_comb begin
    epoch_write = word_data[10:0];
    if (word_data[10:0] < 11'd64) begin
      epoch_write = 11'd64;
    end else if (word_data[10:0] > 11'd1024) begin
      epoch_write = 11'd1024;
    end
  end

  always_comb begin
    blocked_write = word_data[11:8];
    if (word_data[11:8] < 4'd1) begin
      blocked_write = 4'd1;
    end else if (word_data[11:8] > 4'd8) begin
      blocked_write = 4'd8;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg.engine_enable <= 3'b111;
      cfg.degree <= 4'd3;
      cfg.promote_threshold <= 8'd192;
      cfg.block_threshold <= 8'd13;
      cfg.epoch_length <= 11'd256;
      cfg.dead_threshold <= 8'd150;
      cfg.blocked_epochs <= 4'd8;
    end else if (state == DECODE && word_write && !init_active) begin
      case (word)
        WORD_CTRL: begin
          cfg.engine_enable <= word_data[2:0];
        end
        WORD_DEGREE: begin
          cfg.degree <= degree_write;
        end
        WORD_THRESHOLD: begin
          cfg.promote_threshold <= word_data[7:0];
          cfg.block_threshold <= word_data[15:8];
        end
        WORD_EPOCH: begin
          cfg.epoch_length <= epoch_write;
        end
        WORD_DEAD: begin
          cfg.dead_threshold <= word_data[7:0];
          cfg.blocked_epochs <= blocked_write;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= state == DECODE && word_write && !init_active && word == WORD_CLEAR;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      case (word)
        WORD_ID: begin
          register_value <= ID_VALUE;
        end
        WORD_CTRL: begin
          register_value <= {29'd0, cfg.engine_enable};
        end
        WORD_DEGREE: begin
          register_value <= {28'd0, cfg.degree};
        end
        WORD_THRESHOLD: begin
          register_value <= {16'd0, cfg.block_threshold, cfg.promote_threshold};
        end
        WORD_EPOCH: begin
          register_value <= {21'd0, cfg.epoch_length};
        end
        WORD_DEAD: begin
          register_value <= {20'd0, cfg.blocked_epochs, cfg.dead_threshold};
        end
        WORD_STATUS: begin
          register_value <= {27'd0, epoch_number, init_active};
        end
        default: begin
          register_value <= 32'd0;
        end
      endcase
    end
  end

  // Read data and error have no reset. They change only in the cycle that
  // raises the acknowledge and hold until the next transfer.
  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      rdata <= counter_read ? counter_value : register_value;
      err <= access_error;
    end
  end

endmodule
