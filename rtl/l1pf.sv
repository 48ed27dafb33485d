// L1 data prefetch unit with per-PC engine selection.
module l1pf
  import l1pf_pkg::*;
#(
  parameter int STREAM_TRACKERS = 16
) (
  // CLOCKS AND RESETS
  input  logic                core_clk,
  input  logic                fabric_clk,
  input  logic                core_rst_n,
  input  logic                fabric_rst_n,

  // LOAD OBSERVATION
  input  logic                ld0_valid,
  input  logic [VA_W-1:0]     ld0_vaddr,
  input  logic [PC_W-1:0]     ld0_pc,
  input  logic [STATUS_W-1:0] ld0_status,
  input  logic                ld1_valid,
  input  logic [VA_W-1:0]     ld1_vaddr,
  input  logic [PC_W-1:0]     ld1_pc,
  input  logic [STATUS_W-1:0] ld1_status,

  // PREFETCH REQUESTS
  output logic                pf_l1_valid,
  output logic [VA_W-1:0]     pf_l1_req,
  input  logic                pf_l1_ready,
  output logic                pf_l2_valid,
  output logic [VA_W-1:0]     pf_l2_req,
  input  logic                pf_l2_ready,

  // AHB-LITE
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic                ahb_hready,
  input  logic [31:0]         ahb_hwdata,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  // SCAN
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;

  l1pf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  l1pf_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_n)
  );

  // ---------------------------------------------------------------------------
  // CONFIGURATION, EPOCH AND TABLE CLEARING
  // ---------------------------------------------------------------------------

  cfg_t       cfg;
  logic       init_active;
  logic [6:0] init_index;
  logic [1:0] load_count;
  logic [3:0] epoch_number;
  logic       epoch_end;
  logic       age_advance;

  l1pf_init u_init (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .init_active (init_active),
    .init_index  (init_index)
  );

  l1pf_epoch u_epoch (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cfg          (cfg),
    .load_count   (load_count),
    .epoch_number (epoch_number),
    .epoch_end    (epoch_end),
    .age_advance  (age_advance)
  );

  // ---------------------------------------------------------------------------
  // OBSERVATION STAGE
  // ---------------------------------------------------------------------------

  load_t   load [2];
  event_t  event_bank [2];
  credit_t credit [2];
  logic    conflict_drop;

  l1pf_obs_stage u_obs_stage (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .ld0_valid     (ld0_valid),
    .ld0_vaddr     (ld0_vaddr),
    .ld0_pc        (ld0_pc),
    .ld0_status    (ld0_status),
    .ld1_valid     (ld1_valid),
    .ld1_vaddr     (ld1_vaddr),
    .ld1_pc        (ld1_pc),
    .ld1_status    (ld1_status),
    .accept        (~init_active),
    .load          (load),
    .event_bank    (event_bank),
    .credit        (credit),
    .load_count    (load_count),
    .conflict_drop (conflict_drop)
  );

  // ---------------------------------------------------------------------------
  // TRAINING AND STRIDE BANKS
  // ---------------------------------------------------------------------------

  increment_t       issued [2];
  increment_t       confirmed [4];
  alloc_t           alloc_s3 [2];
  logic [1:0]       buffer_drop;
  stride_trigger_t  stride_trigger [2];
  logic [1:0]       stride_fired;
  stream_trigger_t  stream_trigger [2];
  logic [1:0]       stream_fired;
  spatial_trigger_t spatial_trigger [2];
  logic [1:0]       spatial_fired;
  logic [1:0]       spatial_drop;
  logic [1:0]       pattern_drop;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    l1pf_train_bank #(
      .BANK (b)
    ) u_train_bank (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .test_enable  (scan_en),
      .cfg          (cfg),
      .init_active  (init_active),
      .init_index   (init_index),
      .event_s1     (event_bank[b]),
      .epoch_number (epoch_number),
      .epoch_end    (epoch_end),
      .age_advance  (age_advance),
      .issued       (issued),
      .confirmed    (confirmed),
      .fired_s3     ({spatial_fired[b], stride_fired[b], stream_fired[b]}),
      .alloc_s3     (alloc_s3[b]),
      .buffer_drop  (buffer_drop[b])
    );

    l1pf_stride_bank #(
      .BANK (b)
    ) u_stride_bank (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .test_enable (scan_en),
      .init_active (init_active),
      .init_index  (init_index),
      .event_s1    (event_bank[b]),
      .alloc_s3    (alloc_s3[b]),
      .trigger_s3  (stride_trigger[b]),
      .fired_s3    (stride_fired[b])
    );
  end

  // ---------------------------------------------------------------------------
  // STREAM AND SPATIAL ENGINES
  // ---------------------------------------------------------------------------

  l1pf_stream #(
    .TRACKERS (STREAM_TRACKERS)
  ) u_stream (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .load          (load),
    .alloc_s3      (alloc_s3),
    .trigger_s3    (stream_trigger),
    .fired_bank_s3 (stream_fired)
  );

  l1pf_spatial u_spatial (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .init_active   (init_active),
    .init_index    (init_index),
    .load          (load),
    .event_s1      (event_bank),
    .alloc_s3      (alloc_s3),
    .trigger_s3    (spatial_trigger),
    .fired_bank_s3 (spatial_fired),
    .trigger_drop  (spatial_drop),
    .pattern_drop  (pattern_drop)
  );

  // ---------------------------------------------------------------------------
  // GENERATORS AND CANDIDATE QUEUES
  // ---------------------------------------------------------------------------

  cand_t      l1_write [3];
  cand_t      l2_write [3];
  logic [5:0] busy_drop;
  cand_t      l1_head;
  cand_t      l2_head;
  logic       pop_l1;
  logic       pop_l2;
  logic [1:0] queue_drop_l1;
  logic [1:0] queue_drop_l2;

  l1pf_addr_gen u_addr_gen (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .cfg             (cfg),
    .stride_trigger  (stride_trigger),
    .stream_trigger  (stream_trigger),
    .spatial_trigger (spatial_trigger),
    .l1_write        (l1_write),
    .l2_write        (l2_write),
    .busy_drop       (busy_drop)
  );

  l1pf_cand_queue u_l1_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .write       (l1_write),
    .head        (l1_head),
    .pop         (pop_l1),
    .overflow    (queue_drop_l1)
  );

  l1pf_cand_queue u_l2_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .write       (l2_write),
    .head        (l2_head),
    .pop         (pop_l2),
    .overflow    (queue_drop_l2)
  );

  // ---------------------------------------------------------------------------
  // FILTER AND REQUEST CHANNELS
  // ---------------------------------------------------------------------------

  logic [1:0] duplicate_drop;
  logic [1:0] credit_drop;

  l1pf_filter u_filter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .init_active    (init_active),
    .init_index     (init_index),
    .credit         (credit),
    .l1_head        (l1_head),
    .l2_head        (l2_head),
    .pop_l1         (pop_l1),
    .pop_l2         (pop_l2),
    .pf_l1_valid    (pf_l1_valid),
    .pf_l1_req      (pf_l1_req),
    .pf_l1_ready    (pf_l1_ready),
    .pf_l2_valid    (pf_l2_valid),
    .pf_l2_req      (pf_l2_req),
    .pf_l2_ready    (pf_l2_ready),
    .issued         (issued),
    .confirmed      (confirmed),
    .duplicate_drop (duplicate_drop),
    .credit_drop    (credit_drop)
  );

  // ---------------------------------------------------------------------------
  // BUS SLAVE, REGISTERS AND COUNTERS
  // ---------------------------------------------------------------------------

  logic        bus_req;
  logic [11:2] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;
  logic        core_ready;
  logic [4:0]  counter_select;
  logic [31:0] counter_value;
  logic        counter_clear;

  l1pf_ahb_slave u_ahb_slave (
    .clk        (fabric_clk),
    .rst_n      (fabric_reset_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hready     (ahb_hready),
    .hwdata     (ahb_hwdata),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .req        (bus_req),
    .addr       (bus_addr),
    .write      (bus_write),
    .wdata      (bus_wdata),
    .ack        (bus_ack),
    .rdata      (bus_rdata),
    .err        (bus_err),
    .core_ready (core_ready)
  );

  l1pf_cfg_regs u_cfg_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .req            (bus_req),
    .addr           (bus_addr),
    .write          (bus_write),
    .wdata          (bus_wdata),
    .ack            (bus_ack),
    .rdata          (bus_rdata),
    .err            (bus_err),
    .core_ready     (core_ready),
    .init_active    (init_active),
    .epoch_number   (epoch_number),
    .cfg            (cfg),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .counter_clear  (counter_clear)
  );

  l1pf_perf_counters u_perf_counters (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .load_count     (load_count),
    .conflict_drop  (conflict_drop),
    .busy_drop      (busy_drop),
    .spatial_drop   (spatial_drop),
    .queue_drop_l1  (queue_drop_l1),
    .queue_drop_l2  (queue_drop_l2),
    .buffer_drop    (buffer_drop),
    .credit_drop    (credit_drop),
    .pattern_drop   (pattern_drop),
    .duplicate_drop (duplicate_drop),
    .issued_l1      (pf_l1_valid & pf_l1_ready),
    .issued_l2      (pf_l2_valid & pf_l2_ready),
    .confirmed      ({confirmed[3].valid, confirmed[2].valid, confirmed[1].valid, confirmed[0].valid}),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .counter_clear  (counter_clear)
  );

  // ---------------------------------------------------------------------------
  // SCAN
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement, which replaces this tie.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 8'd0;

endmodule
