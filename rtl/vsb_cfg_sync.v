// Configuration to the vid_clk domain and status to the emu_clk domain.
module vsb_cfg_sync (
  input  wire         scan_en,

  input  wire         emu_clk,
  input  wire         emu_rst_n,
  input  wire         emu_x_vid,
  input  wire         emu_x_sys,
  input  wire [202:0] held_cfg,
  input  wire         held_update,
  output wire         held_idle,
  output wire [223:0] core_status,
  output wire [19:0]  vid_status,

  input  wire         vid_clk,
  input  wire         vid_rst_n,
  input  wire         vid_x_emu,
  output reg          cfg_valid,
  output wire [202:0] cfg_data,
  input  wire [3:0]   cfg_gen_taken,
  input  wire         st_drop_word,

  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         core_x_emu,
  input  wire         st_frame_stored,
  input  wire         st_frame_replayed,
  input  wire         st_repeat,
  input  wire         st_fill_frame,
  input  wire         st_frame_broken,
  input  wire [3:0]   st_conflict,
  input  wire [15:0]  st_live_period,
  input  wire [15:0]  st_emu_period,
  input  wire [15:0]  st_projection,
  input  wire         st_write_error,
  input  wire         st_read_error
);

  // HELD SET, EMU TO VID
  wire [202:0] cfg_incoming;
  wire         cfg_loaded;

  vsb_req_ack #(.WIDTH(203)) u_held (
    .scan_en   (scan_en),
    .src_clk   (emu_clk),
    .src_rst_n (emu_rst_n),
    .src_xrst  (emu_x_vid),
    .src_send  (held_update),
    .src_data  (held_cfg),
    .src_idle  (held_idle),
    .src_open  (),
    .dst_clk   (vid_clk),
    .dst_rst_n (vid_rst_n),
    .dst_xrst  (vid_x_emu),
    .dst_data  (cfg_incoming),
    .dst_load  (cfg_loaded)
  );

  // A word taken just as the emu side enters reset can be torn, and the
  // far reset reaches this side up to three cycles after the capture.
  // The set is handed to the ingest only after that window.
  wire       vid_clear = ~vid_rst_n | vid_x_emu;
  reg  [2:0] cfg_settle;

  always @(posedge vid_clk) begin
    if (vid_clear)
      cfg_settle <= 3'd0;
    else
      cfg_settle <= {cfg_settle[1:0], cfg_loaded};
  end

  always @(posedge vid_clk) begin
    if (vid_clear)
      cfg_valid <= 1'b0;
    else if (cfg_settle[2])
      cfg_valid <= 1'b1;
  end

  wire         cfg_clk;
  reg  [202:0] cfg_q;

  vsb_clk_gate u_cfg_gate (
    .clk     (vid_clk),
    .en      (cfg_settle[2] & ~vid_clear),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_q <= cfg_incoming;
  end

  assign cfg_data = cfg_q;

  // VID STATUS, VID TO EMU
  reg  [15:0] dropped_words;
  reg  [19:0] vid_snapshot;
  reg         vid_send;
  reg         vid_stale;
  wire        vid_idle;
  wire        vid_open;
  wire [19:0] vid_status_q;
  wire        vid_status_loaded;

  always @(posedge vid_clk) begin
    if (!vid_rst_n)
      dropped_words <= 16'd0;
    else if (st_drop_word & (dropped_words != 16'hFFFF))
      dropped_words <= dropped_words + 16'd1;
  end

  always @(posedge vid_clk) begin
    if (!vid_rst_n)
      vid_send <= 1'b0;
    else
      vid_send <= vid_idle & ~vid_send;
  end

  // A reset leaves the snapshot as it is until the pair reopens, because the
  // emu side can be taking it until the far reset arrives there. It is
  // cleared as the pair reopens, so the first word after the reset is 0.
  always @(posedge vid_clk) begin
    if (!vid_rst_n)
      vid_stale <= 1'b1;
    else if (vid_open)
      vid_stale <= 1'b0;
  end

  always @(posedge vid_clk) begin
    if (vid_stale & vid_open)
      vid_snapshot <= 20'd0;
    else if (vid_idle & ~vid_send)
      vid_snapshot <= {dropped_words, cfg_gen_taken};
  end

  vsb_req_ack #(.WIDTH(20)) u_vid_status (
    .scan_en   (scan_en),
    .src_clk   (vid_clk),
    .src_rst_n (vid_rst_n),
    .src_xrst  (vid_x_emu),
    .src_send  (vid_send),
    .src_data  (vid_snapshot),
    .src_idle  (vid_idle),
    .src_open  (vid_open),
    .dst_clk   (emu_clk),
    .dst_rst_n (emu_rst_n),
    .dst_xrst  (emu_x_vid),
    .dst_data  (vid_status_q),
    .dst_load  (vid_status_loaded)
  );

  // CORE STATUS COUNTERS
  wire [10:0] core_events = {
    st_read_error,
    st_write_error,
    st_conflict,
    st_frame_broken,
    st_fill_frame,
    st_repeat,
    st_frame_replayed,
    st_frame_stored
  };

  wire [175:0] core_counts;

  genvar counter;
  generate
    for (counter = 0; counter < 11; counter = counter + 1) begin : g_counter
      reg [15:0] count_q;

      always @(posedge core_clk) begin
        if (!core_rst_n)
          count_q <= 16'd0;
        else if (core_events[counter] & (count_q != 16'hFFFF))
          count_q <= count_q + 16'd1;
      end

      assign core_counts[16*counter +: 16] = count_q;
    end
  endgenerate

  // CORE STATUS, CORE TO EMU
  reg          core_send;
  reg          core_stale;
  wire         core_idle;
  wire         core_open;
  wire         snapshot_clk;
  reg  [223:0] core_snapshot;
  wire [223:0] core_status_q;
  wire         core_status_loaded;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_send <= 1'b0;
    else
      core_send <= core_idle & ~core_send;
  end

  // Counts from before a reset stay in the snapshot until the pair reopens,
  // for the same reason as the vid snapshot.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_stale <= 1'b1;
    else if (core_open)
      core_stale <= 1'b0;
  end

  vsb_clk_gate u_snapshot_gate (
    .clk     (core_clk),
    .en      ((core_idle & ~core_send) | (core_stale & core_open)),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  // The error counts sit above the release 1.1 word.
  always @(posedge snapshot_clk) begin
    if (core_stale)
      core_snapshot <= 224'd0;
    else
      core_snapshot <= {core_counts[175:144], st_projection, st_emu_period, st_live_period, core_counts[143:0]};
  end

  vsb_req_ack #(.WIDTH(224)) u_core_status (
    .scan_en   (scan_en),
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_xrst  (core_x_emu),
    .src_send  (core_send),
    .src_data  (core_snapshot),
    .src_idle  (core_idle),
    .src_open  (core_open),
    .dst_clk   (emu_clk),
    .dst_rst_n (emu_rst_n),
    .dst_xrst  (emu_x_sys),
    .dst_data  (core_status_q),
    .dst_load  (core_status_loaded)
  );

  // EMU COPIES
  // Status reads as zero until the first snapshot arrives after a reset.
  reg emu_vid_seen;
  reg emu_core_seen;

  always @(posedge emu_clk) begin
    if (!emu_rst_n | emu_x_vid)
      emu_vid_seen <= 1'b0;
    else if (vid_status_loaded)
      emu_vid_seen <= 1'b1;
  end

  always @(posedge emu_clk) begin
    if (!emu_rst_n | emu_x_sys)
      emu_core_seen <= 1'b0;
    else if (core_status_loaded)
      emu_core_seen <= 1'b1;
  end

  assign vid_status  = vid_status_q & {20{emu_vid_seen}};
  assign core_status = core_status_q & {224{emu_core_seen}};

endmodule
