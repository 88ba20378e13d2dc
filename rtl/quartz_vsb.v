// Video speed bridge between a live link, DRAM frame buffers and an emulator.
module quartz_vsb #(
  parameter STAGE_BANKS = 10
) (
  // CLOCKS AND RESETS
  input  wire         core_clk,
  input  wire         fab_clk,
  input  wire         vid_clk,
  input  wire         emu_clk,
  input  wire         scan_clk,
  input  wire         sys_rst_n,
  input  wire         vid_rst_n,
  input  wire         emu_rst_n,

  // TEST
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // AXI4 WRITE
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  // AXI4 READ
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output wire [3:0]   axi_arcache,
  output wire [2:0]   axi_arprot,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  // LIVE VIDEO
  input  wire         vid_valid,
  input  wire         vid_sof,
  input  wire         vid_sol,
  input  wire         vid_eol,
  input  wire [239:0] vid_data,

  // EMULATOR
  output wire [29:0]  emu_pix_data,
  output wire         emu_pix_de,
  output wire         emu_pix_hsync,
  output wire         emu_pix_vsync,
  output wire         emu_rb_valid,
  input  wire         emu_cmd_valid,
  input  wire [15:0]  emu_cmd_data
);

  // CLOCK ROOTS
  wire core_clk_root;
  wire fab_clk_root;
  wire vid_clk_root;
  wire emu_clk_root;

  vsb_clk_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  vsb_clk_mux u_fab_clk_mux (
    .clk       (fab_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clk_root)
  );

  vsb_clk_mux u_vid_clk_mux (
    .clk       (vid_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (vid_clk_root)
  );

  vsb_clk_mux u_emu_clk_mux (
    .clk       (emu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (emu_clk_root)
  );

  // DOMAIN RESETS
  wire core_rst_n;
  wire fab_rst_n;
  wire vid_domain_rst_n;
  wire emu_domain_rst_n;

  vsb_rst_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vsb_rst_sync u_fab_rst_sync (
    .clk       (fab_clk_root),
    .rst_n     (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n)
  );

  vsb_rst_sync u_vid_rst_sync (
    .clk       (vid_clk_root),
    .rst_n     (vid_rst_n),
    .test_mode (test_mode),
    .rst_n_out (vid_domain_rst_n)
  );

  vsb_rst_sync u_emu_rst_sync (
    .clk       (emu_clk_root),
    .rst_n     (emu_rst_n),
    .test_mode (test_mode),
    .rst_n_out (emu_domain_rst_n)
  );

  // FAR RESETS SEEN IN EACH DOMAIN
  wire core_x_vid;
  wire core_x_emu;
  wire vid_x_sys;
  wire vid_x_emu;
  wire emu_x_sys;
  wire emu_x_vid;

  vsb_xreset u_core_x_vid (
    .clk       (core_clk_root),
    .far_rst_n (vid_rst_n),
    .test_mode (test_mode),
    .xrst      (core_x_vid)
  );

  vsb_xreset u_core_x_emu (
    .clk       (core_clk_root),
    .far_rst_n (emu_rst_n),
    .test_mode (test_mode),
    .xrst      (core_x_emu)
  );

  vsb_xreset u_vid_x_sys (
    .clk       (vid_clk_root),
    .far_rst_n (sys_rst_n),
    .test_mode (test_mode),
    .xrst      (vid_x_sys)
  );

  vsb_xreset u_vid_x_emu (
    .clk       (vid_clk_root),
    .far_rst_n (emu_rst_n),
    .test_mode (test_mode),
    .xrst      (vid_x_emu)
  );

  vsb_xreset u_emu_x_sys (
    .clk       (emu_clk_root),
    .far_rst_n (sys_rst_n),
    .test_mode (test_mode),
    .xrst      (emu_x_sys)
  );

  vsb_xreset u_emu_x_vid (
    .clk       (emu_clk_root),
    .far_rst_n (vid_rst_n),
    .test_mode (test_mode),
    .xrst      (emu_x_vid)
  );

  // SCAN
  // Chains are stitched after placement and drive these outputs then.
  assign scan_out = 16'h0000;

  // CONFIGURATION AND STATUS
  wire [202:0] held_cfg;
  wire         held_update;
  wire         held_idle;
  wire [223:0] core_status;
  wire [19:0]  vid_status;
  wire         cfg_valid;
  wire [202:0] cfg_data;
  wire [3:0]   cfg_gen_taken;
  wire         st_drop_word;
  wire         st_frame_stored;
  wire         st_frame_replayed;
  wire         st_repeat;
  wire         st_fill_frame;
  wire         st_frame_broken;
  wire [3:0]   st_conflict;
  wire [15:0]  st_live_period;
  wire [15:0]  st_emu_period;
  wire [15:0]  st_projection;
  wire         st_write_error;
  wire         st_read_error;
  wire [15:0]  underruns;
  wire         rb_valid;
  wire [7:0]   rb_addr;
  wire [15:0]  rb_data;
  wire         rb_pop;

  vsb_cmd #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_cmd (
    .clk           (emu_clk_root),
    .rst_n         (emu_domain_rst_n),
    .scan_en       (scan_en),
    .emu_cmd_valid (emu_cmd_valid),
    .emu_cmd_data  (emu_cmd_data),
    .held_cfg      (held_cfg),
    .held_update   (held_update),
    .held_idle     (held_idle),
    .core_status   (core_status),
    .vid_status    (vid_status),
    .underruns     (underruns),
    .rb_valid      (rb_valid),
    .rb_addr       (rb_addr),
    .rb_data       (rb_data),
    .rb_pop        (rb_pop)
  );

  vsb_cfg_sync u_cfg_sync (
    .scan_en           (scan_en),
    .emu_clk           (emu_clk_root),
    .emu_rst_n         (emu_domain_rst_n),
    .emu_x_vid         (emu_x_vid),
    .emu_x_sys         (emu_x_sys),
    .held_cfg          (held_cfg),
    .held_update       (held_update),
    .held_idle         (held_idle),
    .core_status       (core_status),
    .vid_status        (vid_status),
    .vid_clk           (vid_clk_root),
    .vid_rst_n         (vid_domain_rst_n),
    .vid_x_emu         (vid_x_emu),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_gen_taken     (cfg_gen_taken),
    .st_drop_word      (st_drop_word),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .core_x_emu        (core_x_emu),
    .st_frame_stored   (st_frame_stored),
    .st_frame_replayed (st_frame_replayed),
    .st_repeat         (st_repeat),
    .st_fill_frame     (st_fill_frame),
    .st_frame_broken   (st_frame_broken),
    .st_conflict       (st_conflict),
    .st_live_period    (st_live_period),
    .st_emu_period     (st_emu_period),
    .st_projection     (st_projection),
    .st_write_error    (st_write_error),
    .st_read_error     (st_read_error)
  );

  // INGEST AND LINE FIFO
  wire         line_wr_en;
  wire [255:0] line_wr_data;
  wire         line_wr_full;
  wire         line_wr_open;
  wire         line_rd_valid;
  wire [255:0] line_rd_data;
  wire         line_rd_ready;
  wire         line_rd_open;
  wire         live_line;
  wire [212:0] header_hold;
  wire         header_taken;

  vsb_ingest u_ingest (
    .clk           (vid_clk_root),
    .rst_n         (vid_domain_rst_n),
    .scan_en       (scan_en),
    .vid_valid     (vid_valid),
    .vid_sof       (vid_sof),
    .vid_sol       (vid_sol),
    .vid_eol       (vid_eol),
    .vid_data      (vid_data),
    .fifo_wr_en    (line_wr_en),
    .fifo_wr_data  (line_wr_data),
    .fifo_wr_full  (line_wr_full),
    .fifo_wr_open  (line_wr_open),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_gen_taken (cfg_gen_taken),
    .header_hold   (header_hold),
    .header_taken  (header_taken),
    .st_drop_word  (st_drop_word),
    .live_line     (live_line)
  );

  vsb_line_fifo u_line_fifo (
    .scan_en  (scan_en),
    .wr_clk   (vid_clk_root),
    .wr_rst_n (vid_domain_rst_n),
    .wr_xrst  (vid_x_sys),
    .wr_en    (line_wr_en),
    .wr_data  (line_wr_data),
    .wr_full  (line_wr_full),
    .wr_open  (line_wr_open),
    .rd_clk   (core_clk_root),
    .rd_rst_n (core_rst_n),
    .rd_xrst  (core_x_vid),
    .rd_valid (line_rd_valid),
    .rd_data  (line_rd_data),
    .rd_ready (line_rd_ready),
    .rd_open  (line_rd_open)
  );

  // EVENTS INTO THE CORE DOMAIN
  // Each toggle and count reopens with the core side of the FIFO from its domain.
  wire        live_line_event;
  wire [3:0]  emu_boundary_gray;
  wire        emu_line_toggle;
  wire [12:0] emu_lines_gray;
  wire        emu_boundary_event;
  wire [3:0]  emu_boundary_tag;
  wire        emu_line_event;
  wire [12:0] emu_lines_count;
  wire        replay_wr_open;

  vsb_toggle_sync u_live_line_sync (
    .clk       (core_clk_root),
    .clear     (~core_rst_n | core_x_vid),
    .far_reset (core_x_vid),
    .open      (line_rd_open),
    .toggle    (live_line),
    .event_out (live_line_event)
  );

  vsb_count_sync #(
    .WIDTH (4)
  ) u_emu_boundary_sync (
    .clk       (core_clk_root),
    .clear     (~core_rst_n | core_x_emu),
    .far_reset (core_x_emu),
    .open      (replay_wr_open),
    .count     (emu_boundary_gray),
    .event_out (emu_boundary_event),
    .value     (emu_boundary_tag)
  );

  vsb_toggle_sync u_emu_line_sync (
    .clk       (core_clk_root),
    .clear     (~core_rst_n | core_x_emu),
    .far_reset (core_x_emu),
    .open      (replay_wr_open),
    .toggle    (emu_line_toggle),
    .event_out (emu_line_event)
  );

  vsb_sync #(
    .WIDTH (13)
  ) u_emu_lines_sync (
    .clk (core_clk_root),
    .d   (emu_lines_gray),
    .q   (emu_lines_count)
  );

  // STAGING RING AND FRAME MANAGER
  wire         fm_sof_req;
  wire [255:0] fm_sof_hdr;
  wire         fm_sof_grant;
  wire [1:0]   fm_sof_buf;
  wire         fm_sof_drop;
  wire         fm_commit;
  wire [1:0]   fm_commit_buf;
  wire         fm_frame_end;
  wire [1:0]   fm_end_buf;
  wire         fm_play;
  wire         fm_play_fill;
  wire [1:0]   fm_play_buf;
  wire [3:0]   fm_play_tag;
  wire [255:0] fm_play_hdr;
  wire         fm_play_done;

  wire [STAGE_BANKS-1:0] sw_req;
  wire [7:0]   sw_row;
  wire [127:0] sw_wdata;
  wire         sw_gnt;
  wire [STAGE_BANKS-1:0] dr_req;
  wire [7:0]   dr_row;
  wire         dr_gnt;
  wire         dr_rvalid;
  wire [127:0] dr_rdata;
  wire [STAGE_BANKS-1:0] rf_req;
  wire [7:0]   rf_row;
  wire [127:0] rf_wdata;
  wire         rf_gnt;
  wire [STAGE_BANKS-1:0] rr_req;
  wire [7:0]   rr_row;
  wire         rr_gnt;
  wire         rr_rvalid;
  wire [127:0] rr_rdata;
  wire         ring_put;
  wire         ring_free;
  wire         ring_record;
  wire         replay_put;
  wire         replay_free;

  vsb_stage_writer #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_stage_writer (
    .clk          (core_clk_root),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rd_valid     (line_rd_valid),
    .rd_data      (line_rd_data),
    .rd_ready     (line_rd_ready),
    .rd_open      (line_rd_open),
    .header_hold  (header_hold),
    .header_taken (header_taken),
    .fm_sof_req   (fm_sof_req),
    .fm_sof_hdr   (fm_sof_hdr),
    .fm_sof_grant (fm_sof_grant),
    .fm_sof_buf   (fm_sof_buf),
    .fm_sof_drop  (fm_sof_drop),
    .sw_req       (sw_req),
    .sw_row       (sw_row),
    .sw_wdata     (sw_wdata),
    .sw_gnt       (sw_gnt),
    .ring_put     (ring_put),
    .ring_record  (ring_record),
    .ring_free    (ring_free)
  );

  vsb_bank_xbar #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_xbar (
    .clk         (core_clk_root),
    .rst_n       (core_rst_n),
    .sw_req      (sw_req),
    .sw_row      (sw_row),
    .sw_wdata    (sw_wdata),
    .sw_gnt      (sw_gnt),
    .dr_req      (dr_req),
    .dr_row      (dr_row),
    .dr_gnt      (dr_gnt),
    .dr_rvalid   (dr_rvalid),
    .dr_rdata    (dr_rdata),
    .rf_req      (rf_req),
    .rf_row      (rf_row),
    .rf_wdata    (rf_wdata),
    .rf_gnt      (rf_gnt),
    .rr_req      (rr_req),
    .rr_row      (rr_row),
    .rr_gnt      (rr_gnt),
    .rr_rvalid   (rr_rvalid),
    .rr_rdata    (rr_rdata),
    .dr_conflict (st_conflict[1]),
    .rf_conflict (st_conflict[2]),
    .rr_conflict (st_conflict[3])
  );

  // The stage writer has the highest priority at every bank and is never refused.
  assign st_conflict[0] = 1'b0;

  // DRAIN, REFILL AND AXI MANAGER
  wire         aw_valid;
  wire         aw_ready;
  wire [39:9]  aw_addr;
  wire [3:0]   aw_len;
  wire         w_valid;
  wire         w_ready;
  wire [255:0] w_data;
  wire         w_pad;
  wire         w_last;
  wire         b_done;
  wire         ar_valid;
  wire         ar_ready;
  wire [39:9]  ar_addr;
  wire [3:0]   ar_len;
  wire         r_valid;
  wire         r_ready;
  wire [255:0] r_data;
  wire         r_last;

  vsb_drain #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_drain (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dr_req        (dr_req),
    .dr_row        (dr_row),
    .dr_gnt        (dr_gnt),
    .dr_rvalid     (dr_rvalid),
    .dr_rdata      (dr_rdata),
    .ring_put      (ring_put),
    .ring_record   (ring_record),
    .ring_free     (ring_free),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_pad         (w_pad),
    .w_last        (w_last),
    .b_done        (b_done),
    .fm_commit     (fm_commit),
    .fm_commit_buf (fm_commit_buf),
    .fm_frame_end  (fm_frame_end),
    .fm_end_buf    (fm_end_buf)
  );

  wire replay_wr_en;
  wire [127:0] replay_wr_data;
  wire [6:0]   replay_wr_free;
  wire         replay_rd_valid;
  wire [127:0] replay_rd_data;
  wire         replay_rd_ready;
  wire         replay_rd_open;

  vsb_refill #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_refill (
    .clk          (core_clk_root),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fm_play      (fm_play),
    .fm_play_fill (fm_play_fill),
    .fm_play_buf  (fm_play_buf),
    .fm_play_hdr  (fm_play_hdr),
    .fm_play_done (fm_play_done),
    .wr_open      (replay_wr_open),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_addr      (ar_addr),
    .ar_len       (ar_len),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .r_last       (r_last),
    .rf_req       (rf_req),
    .rf_row       (rf_row),
    .rf_wdata     (rf_wdata),
    .rf_gnt       (rf_gnt),
    .replay_put   (replay_put),
    .replay_free  (replay_free)
  );

  vsb_axi_mgr u_axi_mgr (
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk_root),
    .fab_rst_n   (fab_rst_n),
    .sys_rst_n   (sys_rst_n),
    .scan_en     (scan_en),
    .aw_valid    (aw_valid),
    .aw_ready    (aw_ready),
    .aw_addr     (aw_addr),
    .aw_len      (aw_len),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .w_pad       (w_pad),
    .w_last      (w_last),
    .b_done      (b_done),
    .b_error     (st_write_error),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_addr     (ar_addr),
    .ar_len      (ar_len),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_data      (r_data),
    .r_last      (r_last),
    .r_error     (st_read_error),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // REPLAY PATH
  vsb_replay_reader #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_replay_reader (
    .clk          (core_clk_root),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fm_play      (fm_play),
    .fm_play_fill (fm_play_fill),
    .fm_play_tag  (fm_play_tag),
    .fm_play_hdr  (fm_play_hdr),
    .emu_boundary (emu_boundary_event),
    .emu_lines    (emu_lines_count),
    .wr_en        (replay_wr_en),
    .wr_data      (replay_wr_data),
    .wr_free      (replay_wr_free),
    .wr_open      (replay_wr_open),
    .rr_req       (rr_req),
    .rr_row       (rr_row),
    .rr_gnt       (rr_gnt),
    .rr_rvalid    (rr_rvalid),
    .rr_rdata     (rr_rdata),
    .replay_put   (replay_put),
    .replay_free  (replay_free)
  );

  vsb_replay_fifo u_replay_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk_root),
    .wr_rst_n (core_rst_n),
    .wr_xrst  (core_x_emu),
    .wr_en    (replay_wr_en),
    .wr_data  (replay_wr_data),
    .wr_free  (replay_wr_free),
    .wr_open  (replay_wr_open),
    .rd_clk   (emu_clk_root),
    .rd_rst_n (emu_domain_rst_n),
    .rd_xrst  (emu_x_sys),
    .rd_valid (replay_rd_valid),
    .rd_data  (replay_rd_data),
    .rd_ready (replay_rd_ready),
    .rd_open  (replay_rd_open)
  );

  vsb_pixel_out u_pixel_out (
    .clk              (emu_clk_root),
    .rst_n            (emu_domain_rst_n),
    .scan_en          (scan_en),
    .fifo_rd_valid    (replay_rd_valid),
    .fifo_rd_data     (replay_rd_data),
    .fifo_rd_ready    (replay_rd_ready),
    .fifo_rd_open     (replay_rd_open),
    .held_hsub        (held_cfg[2:1]),
    .held_vsub        (held_cfg[4:3]),
    .held_live_width  (held_cfg[17:5]),
    .held_live_height (held_cfg[30:18]),
    .held_blanking    (held_cfg[198:127]),
    .rb_valid         (rb_valid),
    .rb_addr          (rb_addr),
    .rb_data          (rb_data),
    .rb_pop           (rb_pop),
    .emu_pix_data     (emu_pix_data),
    .emu_pix_de       (emu_pix_de),
    .emu_pix_hsync    (emu_pix_hsync),
    .emu_pix_vsync    (emu_pix_vsync),
    .emu_rb_valid     (emu_rb_valid),
    .emu_boundary     (emu_boundary_gray),
    .emu_line         (emu_line_toggle),
    .emu_lines        (emu_lines_gray),
    .underruns        (underruns)
  );

  // FRAME MANAGER AND RATE TRACKER
  wire [12:0] fill_lines;
  wire [12:0] fill_height;

  vsb_frame_mgr u_frame_mgr (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fm_sof_req        (fm_sof_req),
    .fm_sof_hdr        (fm_sof_hdr),
    .fm_sof_grant      (fm_sof_grant),
    .fm_sof_buf        (fm_sof_buf),
    .fm_sof_drop       (fm_sof_drop),
    .fm_commit         (fm_commit),
    .fm_commit_buf     (fm_commit_buf),
    .fm_frame_end      (fm_frame_end),
    .fm_end_buf        (fm_end_buf),
    .emu_boundary      (emu_boundary_event),
    .emu_boundary_tag  (emu_boundary_tag),
    .fm_play           (fm_play),
    .fm_play_fill      (fm_play_fill),
    .fm_play_buf       (fm_play_buf),
    .fm_play_tag       (fm_play_tag),
    .fm_play_hdr       (fm_play_hdr),
    .fm_play_done      (fm_play_done),
    .replay_xrst       (core_x_emu),
    .st_frame_stored   (st_frame_stored),
    .st_frame_replayed (st_frame_replayed),
    .st_repeat         (st_repeat),
    .st_fill_frame     (st_fill_frame),
    .st_frame_broken   (st_frame_broken),
    .fill_lines        (fill_lines),
    .fill_height       (fill_height)
  );

  vsb_rate_tracker u_rate_tracker (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n),
    .live_line      (live_line_event),
    .emu_line       (emu_line_event),
    .emu_boundary   (emu_boundary_event),
    .line_commit    (fm_commit),
    .fill_lines     (fill_lines),
    .fill_height    (fill_height),
    .st_live_period (st_live_period),
    .st_emu_period  (st_emu_period),
    .st_projection  (st_projection)
  );

endmodule
