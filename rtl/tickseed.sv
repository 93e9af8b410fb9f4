// Tickseed-MPF top level: multipath failover and command replay engine
module tickseed #(
    parameter int LOG_DEPTH = 768
) (
    input  logic         clk,
    input  logic         reg_clk,
    input  logic         rst_n,
    input  logic         reg_rst_n,

    // host command in
    input  logic         hc_valid,
    output logic         hc_ready,
    input  logic [255:0] hc_data,
    input  logic         hc_last,
    input  logic [8:0]   hc_nexus,
    input  logic [15:0]  hc_tag,

    // host status out
    output logic         hs_valid,
    input  logic         hs_ready,
    output logic [127:0] hs_data,

    // submission A and B
    output logic         sqa_valid,
    output logic [255:0] sqa_data,
    output logic         sqa_last,
    output logic [4:0]   sqa_drive,
    input  logic         sqa_credit,
    output logic         sqa_init,
    output logic         sqb_valid,
    output logic [255:0] sqb_data,
    output logic         sqb_last,
    output logic [4:0]   sqb_drive,
    input  logic         sqb_credit,
    output logic         sqb_init,

    // completion A and B
    input  logic         cqa_valid,
    output logic         cqa_ready,
    input  logic [127:0] cqa_data,
    input  logic         cqb_valid,
    output logic         cqb_ready,
    input  logic [127:0] cqb_data,

    // path status
    input  logic [47:0]  path_up,

    // data mover pass-through
    input  logic [591:0] dm_in,
    output logic [591:0] dm_out,

    // register bus
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [12:0]  axi_awaddr,
    input  logic [2:0]   axi_awprot,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [12:0]  axi_araddr,
    input  logic [2:0]   axi_arprot,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    // test
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         mbist_mode,
    input  logic         mbist_start,
    output logic         mbist_done,
    output logic         mbist_fail
);

    // The chains are stitched after placement; until then the outputs are held low.
    assign scan_out = '0;

    // resets
    logic reset;
    logic reg_reset;
    logic ready_reset;
    logic reg_ready_reset;

    tks_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .reset       (reset),
        .reset_early (ready_reset)
    );

    tks_reset_sync u_reg_reset (
        .clk         (reg_clk),
        .rst_n       (reg_rst_n),
        .test_mode   (test_mode),
        .reset       (reg_reset),
        .reset_early (reg_ready_reset)
    );

    // configuration and status
    logic         cfg_ingress_enable;
    logic [1:0]   cfg_path_enable;
    logic [15:0]  cfg_timeout;
    logic [15:0]  cfg_drain;
    logic [15:0]  cfg_prescale;
    logic [1:0]   cfg_max_retry;
    logic         drop_a;
    logic         drop_b;
    logic [10:0]  busy_count;
    logic [21:0]  mbist_map;
    logic         nt_axi_req;
    logic         nt_axi_we;
    logic [8:0]   nt_axi_index;
    logic [46:0]  nt_axi_wdata;
    logic         nt_axi_ack;
    logic [46:0]  nt_axi_rdata;

    tks_regs u_regs (
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .reg_ready_reset    (reg_ready_reset),
        .clk                (clk),
        .reset              (reset),
        .ready_reset        (ready_reset),
        .mbist_mode         (mbist_mode),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awaddr         (axi_awaddr),
        .axi_awprot         (axi_awprot),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_bresp          (axi_bresp),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_arprot         (axi_arprot),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .cfg_ingress_enable (cfg_ingress_enable),
        .cfg_path_enable    (cfg_path_enable),
        .cfg_timeout        (cfg_timeout),
        .cfg_drain          (cfg_drain),
        .cfg_prescale       (cfg_prescale),
        .cfg_max_retry      (cfg_max_retry),
        .drop_a             (drop_a),
        .drop_b             (drop_b),
        .busy_count         (busy_count),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .mbist_map          (mbist_map),
        .nt_req             (nt_axi_req),
        .nt_we              (nt_axi_we),
        .nt_index           (nt_axi_index),
        .nt_wdata           (nt_axi_wdata),
        .nt_ack             (nt_axi_ack),
        .nt_rdata           (nt_axi_rdata)
    );

    // time base
    logic [15:0] now;

    tks_timebase u_timebase (
        .clk      (clk),
        .reset    (reset),
        .prescale (cfg_prescale),
        .now      (now)
    );

    // MBIST broadcast
    logic        mb_en;
    logic        mb_ce;
    logic        mb_we;
    logic [7:0]  mb_addr;
    logic        mb_value;
    logic        mb_checker;
    logic        mb_check;
    logic [15:0] mb_fail_data;
    logic [3:0]  mb_fail_meta;
    logic [1:0]  mb_fail_nexus;

    tks_mbist_ctrl u_mbist (
        .clk         (clk),
        .reset       (reset),
        .mbist_mode  (mbist_mode),
        .mbist_start (mbist_start),
        .mb_en       (mb_en),
        .mb_ce       (mb_ce),
        .mb_we       (mb_we),
        .mb_addr     (mb_addr),
        .mb_value    (mb_value),
        .mb_checker  (mb_checker),
        .mb_check    (mb_check),
        .fail_in     ({mb_fail_nexus, mb_fail_meta, mb_fail_data}),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .fail_map    (mbist_map)
    );

    // nexus table
    logic        nexus_phase;
    logic        nt_ing_req;
    logic [8:0]  nt_ing_index;
    logic [46:0] nt_ing_rdata;
    logic        nt_seq_req;
    logic [8:0]  nt_seq_index;
    logic [46:0] nt_seq_rdata;

    tks_nexus_table u_nexus (
        .clk        (clk),
        .reset      (reset),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_mode (mbist_mode),
        .mb_en      (mb_en),
        .mb_ce      (mb_ce),
        .mb_we      (mb_we),
        .mb_addr    (mb_addr),
        .mb_value   (mb_value),
        .mb_checker (mb_checker),
        .mb_check   (mb_check),
        .mb_fail    (mb_fail_nexus),
        .phase      (nexus_phase),
        .ing_req    (nt_ing_req),
        .ing_index  (nt_ing_index),
        .ing_rdata  (nt_ing_rdata),
        .seq_req    (nt_seq_req),
        .seq_index  (nt_seq_index),
        .seq_rdata  (nt_seq_rdata),
        .axi_req    (nt_axi_req),
        .axi_we     (nt_axi_we),
        .axi_index  (nt_axi_index),
        .axi_wdata  (nt_axi_wdata),
        .axi_ack    (nt_axi_ack),
        .axi_rdata  (nt_axi_rdata)
    );

    // slot allocator and busy bitmap
    logic [1023:0]      busy;
    logic [1:0]         cand_valid;
    logic [1:0][9:0]    cand_slot;
    logic [1:0]         cand_take;
    logic [3:0]         upd_valid;
    logic [3:0]         upd_value;
    logic [3:0][9:0]    upd_slot;

    tks_slot_alloc #(
        .LOG_DEPTH (LOG_DEPTH)
    ) u_alloc (
        .clk        (clk),
        .reset      (reset),
        .busy       (busy),
        .busy_count (busy_count),
        .cand_valid (cand_valid),
        .cand_slot  (cand_slot),
        .cand_take  (cand_take),
        .upd_valid  (upd_valid),
        .upd_value  (upd_value),
        .upd_slot   (upd_slot)
    );

    // metadata store: requester 0 matcher A, 1 matcher B, 2 allocation, 3 sequencer
    logic [3:0]         meta_req;
    logic [3:0][9:0]    meta_slot;
    logic [3:0]         meta_grant;
    logic [3:0]         meta_rd_valid;
    logic [3:0][63:0]   meta_rd_word;
    logic [3:0]         meta_rd_busy;
    logic [3:0]         meta_dec_write;
    logic [3:0][63:0]   meta_dec_word;
    logic [3:0][1:0]    meta_dec_busy;
    logic [3:0]         meta_w_done;

    tks_replay_meta u_meta (
        .clk        (clk),
        .reset      (reset),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_mode (mbist_mode),
        .mb_en      (mb_en),
        .mb_ce      (mb_ce),
        .mb_we      (mb_we),
        .mb_addr    (mb_addr),
        .mb_value   (mb_value),
        .mb_checker (mb_checker),
        .mb_check   (mb_check),
        .mb_fail    (mb_fail_meta),
        .phase      (nexus_phase),
        .busy       (busy),
        .req        (meta_req),
        .req_slot   (meta_slot),
        .grant      (meta_grant),
        .rd_valid   (meta_rd_valid),
        .rd_word    (meta_rd_word),
        .rd_busy    (meta_rd_busy),
        .dec_write  (meta_dec_write),
        .dec_word   (meta_dec_word),
        .dec_busy   (meta_dec_busy),
        .w_done     (meta_w_done),
        .upd_valid  (upd_valid),
        .upd_value  (upd_value),
        .upd_slot   (upd_slot)
    );

    // data store
    logic               dw_valid;
    logic [1:0]         dw_bank;
    logic               dw_pair;
    logic [7:0]         dw_row;
    logic [255:0]       dw_data;
    logic [1:0]         dr_req;
    logic [1:0][1:0]    dr_bank;
    logic [1:0]         dr_pair;
    logic [1:0][7:0]    dr_row;
    logic [1:0]         dr_grant;
    logic [1:0]         dr_valid;
    logic [1:0][255:0]  dr_data;

    tks_replay_data u_data (
        .clk        (clk),
        .reset      (reset),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_mode (mbist_mode),
        .mb_en      (mb_en),
        .mb_ce      (mb_ce),
        .mb_we      (mb_we),
        .mb_addr    (mb_addr),
        .mb_value   (mb_value),
        .mb_checker (mb_checker),
        .mb_check   (mb_check),
        .mb_fail    (mb_fail_data),
        .wr_valid   (dw_valid),
        .wr_bank    (dw_bank),
        .wr_pair    (dw_pair),
        .wr_row     (dw_row),
        .wr_data    (dw_data),
        .rd_req     (dr_req),
        .rd_bank    (dr_bank),
        .rd_pair    (dr_pair),
        .rd_row     (dr_row),
        .rd_grant   (dr_grant),
        .rd_valid   (dr_valid),
        .rd_data    (dr_data)
    );

    // issue queues: entry {slot, gen, nsid, drive}
    logic [1:0]         q_space_ing;
    logic [1:0]         q_space_seq;
    logic [1:0]         ing_q_reserve;
    logic [1:0]         ing_q_push;
    logic [9:0]         ing_q_slot;
    logic [5:0]         ing_q_gen;
    logic [31:0]        ing_q_nsid;
    logic [4:0]         ing_q_drive;
    logic [1:0]         seq_q_reserve;
    logic [1:0]         seq_q_push;
    logic [9:0]         seq_q_slot;
    logic [5:0]         seq_q_gen;
    logic [31:0]        seq_q_nsid;
    logic [4:0]         seq_q_drive;
    logic               seq_q_cancel;
    logic [9:0]         seq_q_cancel_slot;
    logic [5:0]         seq_q_cancel_gen;

    tks_issue u_issue (
        .clk              (clk),
        .reset            (reset),
        .q_space_ing      (q_space_ing),
        .q_space_seq      (q_space_seq),
        .ing_reserve      (ing_q_reserve),
        .ing_push         (ing_q_push),
        .ing_slot         (ing_q_slot),
        .ing_gen          (ing_q_gen),
        .ing_nsid         (ing_q_nsid),
        .ing_drive        (ing_q_drive),
        .seq_reserve      (seq_q_reserve),
        .seq_push         (seq_q_push),
        .seq_slot         (seq_q_slot),
        .seq_gen          (seq_q_gen),
        .seq_nsid         (seq_q_nsid),
        .seq_drive        (seq_q_drive),
        .cancel           (seq_q_cancel),
        .cancel_slot      (seq_q_cancel_slot),
        .cancel_gen       (seq_q_cancel_gen),
        .rd_req           (dr_req),
        .rd_bank          (dr_bank),
        .rd_pair          (dr_pair),
        .rd_row           (dr_row),
        .rd_grant         (dr_grant),
        .rd_valid         (dr_valid),
        .rd_data          (dr_data),
        .sqa_valid        (sqa_valid),
        .sqa_data         (sqa_data),
        .sqa_last         (sqa_last),
        .sqa_drive        (sqa_drive),
        .sqa_credit       (sqa_credit),
        .sqa_init         (sqa_init),
        .sqb_valid        (sqb_valid),
        .sqb_data         (sqb_data),
        .sqb_last         (sqb_last),
        .sqb_drive        (sqb_drive),
        .sqb_credit       (sqb_credit),
        .sqb_init         (sqb_init)
    );

    // failover sequencer (owns the path_up input register)
    logic [47:0]  path_q;
    logic [2:0]   credit_want;
    logic [2:0]   credit_give;
    logic [2:0]   credit_return;
    logic [2:0]   st_valid;
    logic [2:0][127:0] st_data;

    tks_failover #(
        .LOG_DEPTH (LOG_DEPTH)
    ) u_failover (
        .clk             (clk),
        .reset           (reset),
        .mbist_mode      (mbist_mode),
        .path_up         (path_up),
        .path_q          (path_q),
        .cfg_path_enable (cfg_path_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_drain       (cfg_drain),
        .cfg_max_retry   (cfg_max_retry),
        .now             (now),
        .busy            (busy),
        .meta_req        (meta_req[3]),
        .meta_slot       (meta_slot[3]),
        .meta_grant      (meta_grant[3]),
        .meta_rd_valid   (meta_rd_valid[3]),
        .meta_rd_word    (meta_rd_word[3]),
        .meta_rd_busy    (meta_rd_busy[3]),
        .meta_dec_write  (meta_dec_write[3]),
        .meta_dec_word   (meta_dec_word[3]),
        .meta_dec_busy   (meta_dec_busy[3]),
        .meta_w_done     (meta_w_done[3]),
        .nt_req          (nt_seq_req),
        .nt_index        (nt_seq_index),
        .nt_rdata        (nt_seq_rdata),
        .credit_want     (credit_want[2]),
        .credit_give     (credit_give[2]),
        .credit_return   (credit_return[2]),
        .st_valid        (st_valid[2]),
        .st_data         (st_data[2]),
        .q_space         (q_space_seq),
        .q_reserve       (seq_q_reserve),
        .q_push          (seq_q_push),
        .q_slot          (seq_q_slot),
        .q_gen           (seq_q_gen),
        .q_nsid          (seq_q_nsid),
        .q_drive         (seq_q_drive),
        .q_cancel        (seq_q_cancel),
        .q_cancel_slot   (seq_q_cancel_slot),
        .q_cancel_gen    (seq_q_cancel_gen)
    );

    // command ingress
    tks_ingress u_ingress (
        .clk                (clk),
        .reset              (reset),
        .ready_reset        (ready_reset),
        .mbist_mode         (mbist_mode),
        .cfg_ingress_enable (cfg_ingress_enable),
        .cfg_path_enable    (cfg_path_enable),
        .path_q             (path_q),
        .now                (now),
        .hc_valid           (hc_valid),
        .hc_ready           (hc_ready),
        .hc_data            (hc_data),
        .hc_last            (hc_last),
        .hc_nexus           (hc_nexus),
        .hc_tag             (hc_tag),
        .nt_phase           (nexus_phase),
        .nt_req             (nt_ing_req),
        .nt_index           (nt_ing_index),
        .nt_rdata           (nt_ing_rdata),
        .cand_valid         (cand_valid),
        .cand_slot          (cand_slot),
        .cand_take          (cand_take),
        .meta_req           (meta_req[2]),
        .meta_slot          (meta_slot[2]),
        .meta_grant         (meta_grant[2]),
        .meta_rd_valid      (meta_rd_valid[2]),
        .meta_rd_word       (meta_rd_word[2]),
        .meta_dec_write     (meta_dec_write[2]),
        .meta_dec_word      (meta_dec_word[2]),
        .meta_dec_busy      (meta_dec_busy[2]),
        .meta_w_done        (meta_w_done[2]),
        .q_space            (q_space_ing),
        .q_reserve          (ing_q_reserve),
        .q_push             (ing_q_push),
        .q_slot             (ing_q_slot),
        .q_gen              (ing_q_gen),
        .q_nsid             (ing_q_nsid),
        .q_drive            (ing_q_drive),
        .dw_valid           (dw_valid),
        .dw_bank            (dw_bank),
        .dw_pair            (dw_pair),
        .dw_row             (dw_row),
        .dw_data            (dw_data),
        .sender_read        (dr_req),
        .sender_pair        (dr_pair)
    );

    // completion matchers
    tks_cpl_match #(
        .SIDE      (0),
        .LOG_DEPTH (LOG_DEPTH)
    ) u_match_a (
        .clk            (clk),
        .reset          (reset),
        .ready_reset    (ready_reset),
        .mbist_mode     (mbist_mode),
        .now            (now),
        .cq_valid       (cqa_valid),
        .cq_ready       (cqa_ready),
        .cq_data        (cqa_data),
        .meta_req       (meta_req[0]),
        .meta_slot      (meta_slot[0]),
        .meta_grant     (meta_grant[0]),
        .meta_rd_valid  (meta_rd_valid[0]),
        .meta_rd_word   (meta_rd_word[0]),
        .meta_rd_busy   (meta_rd_busy[0]),
        .meta_dec_write (meta_dec_write[0]),
        .meta_dec_word  (meta_dec_word[0]),
        .meta_dec_busy  (meta_dec_busy[0]),
        .credit_want    (credit_want[0]),
        .credit_give    (credit_give[0]),
        .credit_return  (credit_return[0]),
        .st_valid       (st_valid[0]),
        .st_data        (st_data[0]),
        .drop           (drop_a)
    );

    tks_cpl_match #(
        .SIDE      (1),
        .LOG_DEPTH (LOG_DEPTH)
    ) u_match_b (
        .clk            (clk),
        .reset          (reset),
        .ready_reset    (ready_reset),
        .mbist_mode     (mbist_mode),
        .now            (now),
        .cq_valid       (cqb_valid),
        .cq_ready       (cqb_ready),
        .cq_data        (cqb_data),
        .meta_req       (meta_req[1]),
        .meta_slot      (meta_slot[1]),
        .meta_grant     (meta_grant[1]),
        .meta_rd_valid  (meta_rd_valid[1]),
        .meta_rd_word   (meta_rd_word[1]),
        .meta_rd_busy   (meta_rd_busy[1]),
        .meta_dec_write (meta_dec_write[1]),
        .meta_dec_word  (meta_dec_word[1]),
        .meta_dec_busy  (meta_dec_busy[1]),
        .credit_want    (credit_want[1]),
        .credit_give    (credit_give[1]),
        .credit_return  (credit_return[1]),
        .st_valid       (st_valid[1]),
        .st_data        (st_data[1]),
        .drop           (drop_b)
    );

    // status path to the host
    tks_status_out u_status (
        .clk           (clk),
        .reset         (reset),
        .st_valid      (st_valid),
        .st_data       (st_data),
        .credit_want   (credit_want),
        .credit_give   (credit_give),
        .credit_return (credit_return),
        .hs_valid      (hs_valid),
        .hs_ready      (hs_ready),
        .hs_data       (hs_data)
    );

    // Allocation knows its slot is free and the matchers finish in stage C, so these go unread.
    // The scan inputs are read only once the chains are stitched.
    logic unused_signals;

    assign unused_signals = ^{scan_in, meta_rd_busy[2], meta_w_done[1:0]};

    // data mover stations
    logic [591:0] dm_mid;

    tks_dm_station u_dm_north (
        .clk (clk),
        .d   (dm_in),
        .q   (dm_mid)
    );

    tks_dm_station u_dm_south (
        .clk (clk),
        .d   (dm_mid),
        .q   (dm_out)
    );

endmodule
