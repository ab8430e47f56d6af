// PDCCH DMRS channel estimator and candidate assembler for one downlink carrier.
module pdcch
  import pdcch_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] re_tdata,
  input  logic         re_tvalid,
  output logic         re_tready,
  input  logic         re_tlast,
  input  logic [15:0]  re_tuser,

  output logic [755:0] cce_data,
  output logic [15:0]  cce_tag,
  output logic         cce_last,
  output logic         cce_valid,
  input  logic         cce_ready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // RESETS
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  pdcch_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  pdcch_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  config_t cfg;
  logic    cfg_valid;
  logic    ev_frame_done;
  logic    ev_al_skip;
  logic    frame_drop;
  logic [15:0] eq_cycles;
  logic    eq_cycles_valid;

  // FRONT END
  logic         ingest_tready;
  logic         frame_start;
  frame_ctx_t   frame_ctx;
  logic         est_done;
  logic         eq_active;
  logic         eq_release;

  logic [3:0]   rebuf_we;
  logic [7:0]   rebuf_waddr;
  logic [127:0] rebuf_wdata;
  logic [3:0]   rebuf_re;
  logic [3:0][7:0]   rebuf_raddr;
  logic [3:0][127:0] rebuf_rdata;

  logic         est_ce;
  logic         est_we;
  logic [7:0]   est_addr;
  logic [63:0]  est_wdata;
  logic         eq_est_ce;
  logic [7:0]   eq_est_addr;
  logic [63:0]  estmem_rdata;

  // LLR STORE
  logic         eq_claim;
  logic         eq_claim_half;
  logic         eq_half_done;
  logic [1:0]   llr_half_free;
  logic         llr_wr_announce;
  logic         llr_wr_en;
  logic [1:0]   llr_wr_bank;
  logic [5:0]   llr_wr_addr;
  logic [255:0] llr_wr_data;
  logic [2:0]   llr_rd_en;
  logic [2:0][5:0]   llr_rd_addr;
  logic [2:0][255:0] llr_rd_data;

  logic         xbar_cce_valid;

  // REGISTER RING
  logic [7:0] reg_addr;
  logic       reg_write;
  logic       reg_read;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;
  logic       reg_error;
  logic       commit;
  logic       snapshot_pending;
  logic       commit_waiting;
  status_t    ring_status;
  config_t    ring_cfg;

  // ring_out_valid is gated by the synchronized ring reset inside the node
  pdcch_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  pdcch_config u_config (
    .clk              (ring_clk),
    .rst_n            (ring_rst_sync_n),
    .scan_en          (scan_en),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .commit           (commit),
    .snapshot_pending (snapshot_pending),
    .commit_waiting   (commit_waiting),
    .status           (ring_status),
    .cfg              (ring_cfg)
  );

  pdcch_config_sync u_config_sync (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .commit           (commit),
    .ring_cfg         (ring_cfg),
    .snapshot_pending (snapshot_pending),
    .commit_waiting   (commit_waiting),
    .ring_status      (ring_status),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .ev_frame_done    (ev_frame_done),
    .frame_drop       (frame_drop),
    .ev_al_skip       (ev_al_skip),
    .eq_cycles        (eq_cycles),
    .eq_cycles_valid  (eq_cycles_valid),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid)
  );

  // INGEST AND ESTIMATION
  logic        frame_good;
  logic [7:0]  frame_regs_used;
  logic [6:0]  frame_bundles;
  logic [2:0]  frame_bundle_size;
  logic [5:0]  frame_cces;
  logic        frame_all_contiguous;
  logic [1:0]  frame_symbols;
  logic [9:0]  frame_run_ends;
  logic        gen_start;
  logic [3:0]  gen_symbol;
  logic [5:0]  gen_first_group;
  logic        gen_skip;
  logic [5:0]  gen_skip_groups;
  logic        gen_ready;
  logic        pilot_valid;
  logic [1:0]  pilot_index;
  logic [63:0] pilot_data;
  logic [7:0]  pilot_reg;
  logic [5:0]  pilot_bundle;
  logic        pilot_fresh;
  logic [1:0]  pilot_sign;

  pdcch_ingest u_ingest (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .re_tdata             (re_tdata),
    .re_tvalid            (re_tvalid),
    .re_tready            (ingest_tready),
    .re_tlast             (re_tlast),
    .re_tuser             (re_tuser),
    .cfg                  (cfg),
    .cfg_valid            (cfg_valid),
    .eq_release           (eq_release),
    .frame_start          (frame_start),
    .frame_ctx            (frame_ctx),
    .frame_drop           (frame_drop),
    .frame_good           (frame_good),
    .frame_regs_used      (frame_regs_used),
    .frame_bundles        (frame_bundles),
    .frame_bundle_size    (frame_bundle_size),
    .frame_cces           (frame_cces),
    .frame_all_contiguous (frame_all_contiguous),
    .frame_symbols        (frame_symbols),
    .frame_run_ends       (frame_run_ends),
    .rebuf_we             (rebuf_we),
    .rebuf_waddr          (rebuf_waddr),
    .rebuf_wdata          (rebuf_wdata),
    .gen_start            (gen_start),
    .gen_symbol           (gen_symbol),
    .gen_first_group      (gen_first_group),
    .gen_skip             (gen_skip),
    .gen_skip_groups      (gen_skip_groups),
    .gen_ready            (gen_ready),
    .pilot_valid          (pilot_valid),
    .pilot_index          (pilot_index),
    .pilot_data           (pilot_data),
    .pilot_reg            (pilot_reg),
    .pilot_bundle         (pilot_bundle),
    .pilot_fresh          (pilot_fresh)
  );

  pdcch_dmrs_gen u_dmrs_gen (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .start       (gen_start),
    .slot        (frame_ctx.slot),
    .symbol      (gen_symbol),
    .n_id        (frame_ctx.cs.n_id),
    .crb_start   (frame_ctx.cs.crb_start),
    .first_group (gen_first_group),
    .skip        (gen_skip),
    .skip_groups (gen_skip_groups),
    .ready       (gen_ready),
    .step        (pilot_valid),
    .sign        (pilot_sign)
  );

  pdcch_estimator u_estimator (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_good           (frame_good),
    .frame_regs_used      (frame_regs_used),
    .frame_bundles        (frame_bundles),
    .frame_bundle_size    (frame_bundle_size),
    .frame_cces           (frame_cces),
    .frame_all_contiguous (frame_all_contiguous),
    .frame_symbols        (frame_symbols),
    .frame_run_ends       (frame_run_ends),
    .pilot_valid          (pilot_valid),
    .pilot_index          (pilot_index),
    .pilot_data           (pilot_data),
    .pilot_sign           (pilot_sign),
    .pilot_reg            (pilot_reg),
    .pilot_bundle         (pilot_bundle),
    .pilot_fresh          (pilot_fresh),
    .est_done             (est_done),
    .est_ce               (est_ce),
    .est_we               (est_we),
    .est_addr             (est_addr),
    .est_wdata            (est_wdata),
    .estmem_rdata         (estmem_rdata)
  );

  // EQUALIZATION
  pdcch_equalizer u_equalizer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .est_done        (est_done),
    .frame_ctx       (frame_ctx),
    .llr_half_free   (llr_half_free),
    .rebuf_rdata     (rebuf_rdata),
    .estmem_rdata    (estmem_rdata),
    .eq_active       (eq_active),
    .eq_release      (eq_release),
    .rebuf_re        (rebuf_re),
    .rebuf_raddr     (rebuf_raddr),
    .eq_est_ce       (eq_est_ce),
    .eq_est_addr     (eq_est_addr),
    .eq_claim        (eq_claim),
    .eq_claim_half   (eq_claim_half),
    .eq_half_done    (eq_half_done),
    .llr_wr_announce (llr_wr_announce),
    .llr_wr_en       (llr_wr_en),
    .llr_wr_bank     (llr_wr_bank),
    .llr_wr_addr     (llr_wr_addr),
    .llr_wr_data     (llr_wr_data),
    .eq_cycles       (eq_cycles),
    .eq_cycles_valid (eq_cycles_valid)
  );

  // ASSEMBLY
  logic             issue_valid;
  logic [5:0]       issue_slot_load;
  logic [5:0][2:0]  issue_slot_select;
  logic             issue_beat_done;
  logic [3:0]       issue_seq;
  logic [15:0]      issue_tag;
  logic             issue_last;
  logic             issue_final;
  logic [3:0]       xbar_next_seq;
  logic             xbar_miss;
  logic             xbar_taken;
  logic             xbar_final_taken;

  pdcch_candidates u_candidates (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_ctx         (frame_ctx),
    .frame_drop        (frame_drop),
    .eq_claim          (eq_claim),
    .eq_claim_half     (eq_claim_half),
    .eq_half_done      (eq_half_done),
    .llr_wr_announce   (llr_wr_announce),
    .llr_half_free     (llr_half_free),
    .llr_rd_en         (llr_rd_en),
    .llr_rd_addr       (llr_rd_addr),
    .issue_valid       (issue_valid),
    .issue_slot_load   (issue_slot_load),
    .issue_slot_select (issue_slot_select),
    .issue_beat_done   (issue_beat_done),
    .issue_seq         (issue_seq),
    .issue_tag         (issue_tag),
    .issue_last        (issue_last),
    .issue_final       (issue_final),
    .xbar_next_seq     (xbar_next_seq),
    .xbar_miss         (xbar_miss),
    .xbar_taken        (xbar_taken),
    .xbar_final_taken  (xbar_final_taken),
    .ev_frame_done     (ev_frame_done),
    .ev_al_skip        (ev_al_skip)
  );

  pdcch_crossbar u_crossbar (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .llr_rd_en         (llr_rd_en),
    .llr_rd_data       (llr_rd_data),
    .issue_valid       (issue_valid),
    .issue_slot_load   (issue_slot_load),
    .issue_slot_select (issue_slot_select),
    .issue_beat_done   (issue_beat_done),
    .issue_seq         (issue_seq),
    .issue_tag         (issue_tag),
    .issue_last        (issue_last),
    .issue_final       (issue_final),
    .cce_ready         (cce_ready),
    .cce_data          (cce_data),
    .cce_tag           (cce_tag),
    .cce_last          (cce_last),
    .cce_valid         (xbar_cce_valid),
    .xbar_next_seq     (xbar_next_seq),
    .xbar_miss         (xbar_miss),
    .xbar_taken        (xbar_taken),
    .xbar_final_taken  (xbar_final_taken)
  );

  // PORT GATING
  // Both handshakes fall with the reset pin itself, ahead of any clock edge.
  assign re_tready = ingest_tready & core_rst_sync_n;
  assign cce_valid = xbar_cce_valid & core_rst_sync_n;

  // RE BUFFER
  for (genvar bank = 0; bank < 4; bank++) begin : g_re_buf
    logic         ce;
    logic         we;
    logic [7:0]   addr;

    assign ce   = eq_active ? rebuf_re[bank] : rebuf_we[bank];
    assign we   = !eq_active & rebuf_we[bank];
    assign addr = eq_active ? rebuf_raddr[bank] : rebuf_waddr;
  end

  pdcch_sram_256x128 u_re_buf_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_re_buf[0].ce),
    .we          (g_re_buf[0].we),
    .addr        (g_re_buf[0].addr),
    .wdata       (rebuf_wdata),
    .rdata       (rebuf_rdata[0])
  );

  pdcch_sram_256x128 u_re_buf_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_re_buf[1].ce),
    .we          (g_re_buf[1].we),
    .addr        (g_re_buf[1].addr),
    .wdata       (rebuf_wdata),
    .rdata       (rebuf_rdata[1])
  );

  pdcch_sram_256x128 u_re_buf_2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_re_buf[2].ce),
    .we          (g_re_buf[2].we),
    .addr        (g_re_buf[2].addr),
    .wdata       (rebuf_wdata),
    .rdata       (rebuf_rdata[2])
  );

  pdcch_sram_256x128 u_re_buf_3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_re_buf[3].ce),
    .we          (g_re_buf[3].we),
    .addr        (g_re_buf[3].addr),
    .wdata       (rebuf_wdata),
    .rdata       (rebuf_rdata[3])
  );

  // ESTIMATE MEMORY
  logic        estmem_ce;
  logic        estmem_we;
  logic [7:0]  estmem_addr;

  assign estmem_ce   = eq_active ? eq_est_ce : est_ce;
  assign estmem_we   = !eq_active & est_we;
  assign estmem_addr = eq_active ? eq_est_addr : est_addr;

  pdcch_sram_256x64 u_est_mem (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (estmem_ce),
    .we          (estmem_we),
    .addr        (estmem_addr),
    .wdata       (est_wdata),
    .rdata       (estmem_rdata)
  );

  // LLR BANKS
  // An announced write owns its bank; the candidate unit issues no read then.
  for (genvar bank = 0; bank < 3; bank++) begin : g_llr_bank
    logic       write;
    logic       ce;
    logic [5:0] addr;

    assign write = llr_wr_en & (llr_wr_bank == 2'(bank));
    assign ce    = write | llr_rd_en[bank];
    assign addr  = write ? llr_wr_addr : llr_rd_addr[bank];
  end

  pdcch_sram_64x256 u_llr_bank_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_llr_bank[0].ce),
    .we          (g_llr_bank[0].write),
    .addr        (g_llr_bank[0].addr),
    .wdata       (llr_wr_data),
    .rdata       (llr_rd_data[0])
  );

  pdcch_sram_64x256 u_llr_bank_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_llr_bank[1].ce),
    .we          (g_llr_bank[1].write),
    .addr        (g_llr_bank[1].addr),
    .wdata       (llr_wr_data),
    .rdata       (llr_rd_data[1])
  );

  pdcch_sram_64x256 u_llr_bank_2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (g_llr_bank[2].ce),
    .we          (g_llr_bank[2].write),
    .addr        (g_llr_bank[2].addr),
    .wdata       (llr_wr_data),
    .rdata       (llr_rd_data[2])
  );

endmodule
