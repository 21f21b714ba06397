// Multi-user OFDMA downlink replication and grouping engine
module fulmar_mudl
  import fm_pkg::*;
(
  // Clocks, resets and test
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  // DMA stream
  input  logic dma_tvalid,
  output logic dma_tready,
  input  logic [255:0] dma_tdata,
  input  logic [31:0] dma_tkeep,
  input  logic dma_tlast,
  input  logic [GROUP_W-1:0] dma_tuser_group,
  input  logic [AC_W-1:0] dma_tuser_ac,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // PHY plan
  input  logic phy_plan_req,
  output logic phy_plan_valid,
  output logic phy_plan_last,
  output logic [SYMBOLS_W-1:0] phy_plan_symbols,
  output logic [1:0] phy_plan_user_valid,
  output logic [2*USER_W-1:0] phy_plan_user,
  output logic [2*STA_W-1:0] phy_plan_sta,
  output logic [2*RU_W-1:0] phy_plan_ru,
  output logic [2*MCS_W-1:0] phy_plan_mcs,
  output logic [2*LENGTH_W-1:0] phy_plan_length,

  // PHY data
  input  logic phy_req_valid,
  input  logic [USER_W-1:0] phy_req_user,
  output logic phy_rsp_valid,
  output logic [USER_W-1:0] phy_rsp_user,
  output logic [63:0] phy_rsp_data,
  output logic phy_rsp_last,
  output logic phy_rsp_underrun,

  // Completions
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic core_rst_next;
  logic reg_rst;
  logic reg_rst_next;

  fm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst),
    .rst_next(core_rst_next)
  );

  fm_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_pin(reg_rst_n),
    .test_mode(test_mode),
    .rst(reg_rst),
    .rst_next(reg_rst_next)
  );

  // Register bus inside core_clk
  logic cfg_valid;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic ingress_cfg_ack;
  logic [31:0] ingress_cfg_rdata;
  logic replicator_cfg_ack;
  logic [31:0] replicator_cfg_rdata;
  logic completion_cfg_ack;
  logic [31:0] completion_cfg_rdata;

  // Payload buffer
  logic buf_wr_valid;
  logic buf_wr_ready;
  logic [LINE_W-1:0] buf_wr_line;
  logic [255:0] buf_wr_data;
  logic [BANKS-1:0] buf_rd_valid;
  logic [BANKS*ROW_W-1:0] buf_rd_row;
  logic [BANKS*128-1:0] buf_rd_data;

  // Ingress to replicator
  logic rep_msdu_valid;
  logic rep_msdu_ready;
  logic [SLOT_W-1:0] rep_msdu_slot;
  logic [GROUP_W-1:0] rep_msdu_group;
  logic [AC_W-1:0] rep_msdu_ac;
  logic [LENGTH_W-1:0] rep_msdu_length;
  logic [PAGE_W-1:0] rep_msdu_page;

  // Reference events
  logic copy_admit_valid;
  logic [SLOT_W-1:0] copy_admit_slot;
  logic walk_end_valid;
  logic [SLOT_W-1:0] walk_end_slot;
  logic [COUNT_W-1:0] walk_end_sent;
  logic [COUNT_W-1:0] walk_end_deferred;

  // Queue writes
  logic queue_write_valid;
  logic [USER_W-1:0] queue_write_user;
  logic [63:0] queue_write_data;

  // Queue heads for the allocator
  logic [USERS-1:0] head_valid;
  logic [USERS*LENGTH_W-1:0] head_length;
  logic [USERS*MCS_W-1:0] head_mcs;
  logic [USERS*STA_W-1:0] head_sta;
  logic [USERS-1:0] plan_take;

  // Queue reads and releases for the assembler
  logic [USERS-1:0] copy_planned;
  logic asm_read_valid;
  logic asm_read_ready;
  logic [USER_W-1:0] asm_read_user;
  logic asm_read_word;
  logic asm_data_valid;
  logic [USER_W-1:0] asm_data_user;
  logic asm_data_word;
  logic [63:0] asm_data;
  logic release_valid;
  logic [USER_W-1:0] release_user;
  logic [SLOT_W-1:0] release_slot;

  // Page chain lookup
  logic [PAGE_W-1:0] chain_page;
  logic [PAGE_W-1:0] chain_next;

  // MSDU table and completions
  logic [SLOT_W-1:0] retire_slot;
  logic retire_done;
  logic [NUMBER_W-1:0] retire_number;
  logic [COUNT_W-1:0] retire_sent;
  logic [COUNT_W-1:0] retire_deferred;
  logic retire_error;
  logic retire_free;

  // Units
  fm_reg_port u_reg_port (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_rst_next(core_rst_next),
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_rst_next(reg_rst_next),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(ingress_cfg_ack | replicator_cfg_ack | completion_cfg_ack),
    .cfg_rdata(ingress_cfg_rdata | replicator_cfg_rdata | completion_cfg_rdata)
  );

  fm_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tuser_group(dma_tuser_group),
    .dma_tuser_ac(dma_tuser_ac),
    .buf_wr_valid(buf_wr_valid),
    .buf_wr_ready(buf_wr_ready),
    .buf_wr_line(buf_wr_line),
    .buf_wr_data(buf_wr_data),
    .rep_msdu_valid(rep_msdu_valid),
    .rep_msdu_ready(rep_msdu_ready),
    .rep_msdu_slot(rep_msdu_slot),
    .rep_msdu_group(rep_msdu_group),
    .rep_msdu_ac(rep_msdu_ac),
    .rep_msdu_length(rep_msdu_length),
    .rep_msdu_page(rep_msdu_page),
    .copy_admit_valid(copy_admit_valid),
    .copy_admit_slot(copy_admit_slot),
    .walk_end_valid(walk_end_valid),
    .walk_end_slot(walk_end_slot),
    .walk_end_sent(walk_end_sent),
    .walk_end_deferred(walk_end_deferred),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .chain_page(chain_page),
    .chain_next(chain_next),
    .retire_slot(retire_slot),
    .retire_done(retire_done),
    .retire_number(retire_number),
    .retire_sent(retire_sent),
    .retire_deferred(retire_deferred),
    .retire_error(retire_error),
    .retire_free(retire_free),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(ingress_cfg_ack),
    .cfg_rdata(ingress_cfg_rdata)
  );

  fm_payload_buffer u_payload_buffer (
    .clk(core_clk),
    .wr_valid(buf_wr_valid),
    .wr_ready(buf_wr_ready),
    .wr_line(buf_wr_line),
    .wr_data(buf_wr_data),
    .rd_valid(buf_rd_valid),
    .rd_row(buf_rd_row),
    .rd_data(buf_rd_data)
  );

  fm_replicator u_replicator (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .msdu_valid(rep_msdu_valid),
    .msdu_ready(rep_msdu_ready),
    .msdu_slot(rep_msdu_slot),
    .msdu_group(rep_msdu_group),
    .msdu_ac(rep_msdu_ac),
    .msdu_length(rep_msdu_length),
    .msdu_page(rep_msdu_page),
    .copy_admit_valid(copy_admit_valid),
    .copy_admit_slot(copy_admit_slot),
    .walk_end_valid(walk_end_valid),
    .walk_end_slot(walk_end_slot),
    .walk_end_sent(walk_end_sent),
    .walk_end_deferred(walk_end_deferred),
    .queue_write_valid(queue_write_valid),
    .queue_write_user(queue_write_user),
    .queue_write_data(queue_write_data),
    .release_valid(release_valid),
    .release_user(release_user),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(replicator_cfg_ack),
    .cfg_rdata(replicator_cfg_rdata)
  );

  fm_user_queues u_user_queues (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .write_valid(queue_write_valid),
    .write_user(queue_write_user),
    .write_data(queue_write_data),
    .head_valid(head_valid),
    .head_length(head_length),
    .head_mcs(head_mcs),
    .head_sta(head_sta),
    .plan_take(plan_take),
    .copy_planned(copy_planned),
    .read_valid(asm_read_valid),
    .read_ready(asm_read_ready),
    .read_user(asm_read_user),
    .read_word(asm_read_word),
    .data_valid(asm_data_valid),
    .data_user(asm_data_user),
    .data_word(asm_data_word),
    .data(asm_data),
    .release_valid(release_valid),
    .release_user(release_user)
  );

  fm_ru_allocator u_ru_allocator (
    .clk(core_clk),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_length(head_length),
    .head_mcs(head_mcs),
    .head_sta(head_sta),
    .plan_take(plan_take),
    .phy_plan_req(phy_plan_req),
    .phy_plan_valid(phy_plan_valid),
    .phy_plan_last(phy_plan_last),
    .phy_plan_symbols(phy_plan_symbols),
    .phy_plan_user_valid(phy_plan_user_valid),
    .phy_plan_user(phy_plan_user),
    .phy_plan_sta(phy_plan_sta),
    .phy_plan_ru(phy_plan_ru),
    .phy_plan_mcs(phy_plan_mcs),
    .phy_plan_length(phy_plan_length)
  );

  fm_assembler u_assembler (
    .clk(core_clk),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .copy_planned(copy_planned),
    .read_valid(asm_read_valid),
    .read_ready(asm_read_ready),
    .read_user(asm_read_user),
    .read_word(asm_read_word),
    .data_valid(asm_data_valid),
    .data_user(asm_data_user),
    .data_word(asm_data_word),
    .data(asm_data),
    .release_valid(release_valid),
    .release_user(release_user),
    .release_slot(release_slot),
    .buf_rd_valid(buf_rd_valid),
    .buf_rd_row(buf_rd_row),
    .buf_rd_data(buf_rd_data),
    .chain_page(chain_page),
    .chain_next(chain_next),
    .phy_req_valid(phy_req_valid),
    .phy_req_user(phy_req_user),
    .phy_rsp_valid(phy_rsp_valid),
    .phy_rsp_user(phy_rsp_user),
    .phy_rsp_data(phy_rsp_data),
    .phy_rsp_last(phy_rsp_last),
    .phy_rsp_underrun(phy_rsp_underrun)
  );

  fm_completion u_completion (
    .clk(core_clk),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .retire_slot(retire_slot),
    .retire_done(retire_done),
    .retire_number(retire_number),
    .retire_sent(retire_sent),
    .retire_deferred(retire_deferred),
    .retire_error(retire_error),
    .retire_free(retire_free),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(completion_cfg_ack),
    .cfg_rdata(completion_cfg_rdata)
  );

endmodule
