// Frame buffer ownership and replay choice for the three DRAM frame buffers.
module vsb_frame_mgr (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // STAGE WRITER
  input  wire         fm_sof_req,
  input  wire [255:0] fm_sof_hdr,
  output reg          fm_sof_grant,
  output reg  [1:0]   fm_sof_buf,
  output reg          fm_sof_drop,

  // DRAIN
  input  wire         fm_commit,
  input  wire [1:0]   fm_commit_buf,
  input  wire         fm_frame_end,
  input  wire [1:0]   fm_end_buf,

  // EMULATED SIDE
  input  wire         emu_boundary,
  input  wire [3:0]   emu_boundary_tag, // count of the newest boundary seen
  input  wire         replay_xrst,

  // REFILL
  output reg          fm_play,
  output reg          fm_play_fill,
  output reg  [1:0]   fm_play_buf,
  output reg  [3:0]   fm_play_tag,
  output wire [255:0] fm_play_hdr,
  input  wire         fm_play_done,

  // STATUS
  output reg          st_frame_stored,
  output reg          st_frame_replayed,
  output reg          st_repeat,
  output reg          st_fill_frame,
  output reg          st_frame_broken,

  // RATE TRACKER
  output reg  [12:0]  fill_lines,
  output reg  [12:0]  fill_height
);

  // HEADER RECORD LAYOUT
  localparam COMMON_W = 124;
  localparam RECORD_W = 152;

  // BUFFER TABLE
  reg  [2:0]          writing;          // granted, frame end not yet seen
  reg  [2:0]          complete;         // every line committed
  reg  [2:0]          reading;          // played, done not yet seen
  reg                 refill_busy;      // a play, fill included, not yet answered by done
  reg  [12:0]         lines_left_0;
  reg  [12:0]         lines_left_1;
  reg  [12:0]         lines_left_2;
  reg  [RECORD_W-1:0] record_0;
  reg  [RECORD_W-1:0] record_1;
  reg  [RECORD_W-1:0] record_2;
  reg  [2:0]          replay;           // one-hot, zero when nothing is held
  reg  [2:0]          newest;           // one-hot newest complete buffer
  reg                 boundary_pending;
  reg  [2:0]          write_select;     // buffer of the frame being written

  // EVENT DECODE
  wire [2:0] commit_hit;
  wire [2:0] end_hit;
  wire [2:0] counting;
  wire [2:0] last_line;
  wire [2:0] completing;
  wire [2:0] ending_short;

  assign commit_hit[0] = fm_commit & (fm_commit_buf == 2'd0);
  assign commit_hit[1] = fm_commit & (fm_commit_buf == 2'd1);
  assign commit_hit[2] = fm_commit & (fm_commit_buf == 2'd2);
  assign end_hit[0] = fm_frame_end & (fm_end_buf == 2'd0);
  assign end_hit[1] = fm_frame_end & (fm_end_buf == 2'd1);
  assign end_hit[2] = fm_frame_end & (fm_end_buf == 2'd2);

  assign last_line[0] = (lines_left_0 == 13'd1);
  assign last_line[1] = (lines_left_1 == 13'd1);
  assign last_line[2] = (lines_left_2 == 13'd1);

  // A commit counts only against a filling buffer, so a stray one changes nothing.
  assign counting = commit_hit & writing & ~complete;
  assign completing = counting & last_line;
  assign ending_short = end_hit & writing & ~complete & ~completing;

  // REPLAY CHOICE
  // Boundaries that arrive while one is held share its choice, which carries
  // the newest boundary's count.
  wire       boundary_seen;
  wire       choose;
  wire       newer;
  wire [2:0] pick;
  wire       pick_fill;

  assign boundary_seen = emu_boundary | boundary_pending;
  assign choose = boundary_seen & ~refill_busy & ~replay_xrst;
  assign newer = (|newest) & (newest != replay);
  assign pick = newer ? newest : replay;
  assign pick_fill = ~(|pick);

  // GRANT
  // A choice takes priority and the request waits a cycle, because both may take the newest
  // complete buffer.
  wire       try_grant;
  wire [2:0] free;
  wire [2:0] preferred;
  wire [2:0] candidates;
  wire [2:0] grant_pick;
  wire       granting;
  wire       dropping;
  wire [2:0] grant_hit;

  assign try_grant = fm_sof_req & ~fm_sof_grant & ~choose;
  assign free = ~writing & ~reading & ~replay;
  assign preferred = free & ~newest;
  assign candidates = (|preferred) ? preferred : free;
  assign grant_pick[0] = candidates[0];
  assign grant_pick[1] = candidates[1] & ~candidates[0];
  assign grant_pick[2] = candidates[2] & ~candidates[1] & ~candidates[0];
  assign granting = try_grant & (|free);
  assign dropping = try_grant & ~(|free);
  assign grant_hit = granting ? grant_pick : 3'b000;

  // TABLE UPDATE
  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 3'b000;
      complete <= 3'b000;
      reading <= 3'b000;
      refill_busy <= 1'b0;
      replay <= 3'b000;
      newest <= 3'b000;
      boundary_pending <= 1'b0;
    end else begin
      writing <= (writing & ~end_hit) | grant_hit;
      complete <= (complete & ~grant_hit) | completing;

      if (choose)
        reading <= pick;
      else if (fm_play_done)
        reading <= 3'b000;

      refill_busy <= choose | (refill_busy & ~fm_play_done);

      if (replay_xrst)
        replay <= 3'b000;
      else if (choose)
        replay <= pick;

      if (|completing)
        newest <= completing;
      else if (|(grant_hit & newest))
        newest <= 3'b000;

      boundary_pending <= boundary_seen & ~choose & ~replay_xrst;
    end
  end

  // LINE COUNTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      lines_left_0 <= 13'd0;
      lines_left_1 <= 13'd0;
      lines_left_2 <= 13'd0;
    end else begin
      if (grant_hit[0])
        lines_left_0 <= fm_sof_hdr[54:42];
      else if (counting[0])
        lines_left_0 <= lines_left_0 - 13'd1;

      if (grant_hit[1])
        lines_left_1 <= fm_sof_hdr[54:42];
      else if (counting[1])
        lines_left_1 <= lines_left_1 - 13'd1;

      if (grant_hit[2])
        lines_left_2 <= fm_sof_hdr[54:42];
      else if (counting[2])
        lines_left_2 <= lines_left_2 - 13'd1;
    end
  end

  // HEADER RECORDS
  // A record keeps only what the refill and the replay stream use, with its own buffer's base.
  wire [COMMON_W-1:0] record_common;
  wire                unused_header;
  wire                record_clk_0;
  wire                record_clk_1;
  wire                record_clk_2;

  assign record_common[3:0] = fm_sof_hdr[3:0];
  assign record_common[16:4] = fm_sof_hdr[21:9];
  assign record_common[26:17] = fm_sof_hdr[41:32];
  assign record_common[39:27] = fm_sof_hdr[54:42];
  assign record_common[51:40] = fm_sof_hdr[66:55];
  assign record_common[123:52] = fm_sof_hdr[251:180];
  assign unused_header = &{fm_sof_hdr[255:252], fm_sof_hdr[95:67],
                           fm_sof_hdr[31:22], fm_sof_hdr[6:4]};

  vsb_clk_gate u_record_gate_0 (
    .clk     (clk),
    .en      (grant_hit[0]),
    .scan_en (scan_en),
    .gclk    (record_clk_0)
  );

  vsb_clk_gate u_record_gate_1 (
    .clk     (clk),
    .en      (grant_hit[1]),
    .scan_en (scan_en),
    .gclk    (record_clk_1)
  );

  vsb_clk_gate u_record_gate_2 (
    .clk     (clk),
    .en      (grant_hit[2]),
    .scan_en (scan_en),
    .gclk    (record_clk_2)
  );

  always @(posedge record_clk_0) begin
    record_0 <= {fm_sof_hdr[123:96], record_common};
  end

  always @(posedge record_clk_1) begin
    record_1 <= {fm_sof_hdr[151:124], record_common};
  end

  always @(posedge record_clk_2) begin
    record_2 <= {fm_sof_hdr[179:152], record_common};
  end

  // PLAYED HEADER
  // The select is the reading mask, so the header is valid with fm_play and held until
  // fm_play_done.
  wire [RECORD_W-1:0] played;

  assign played = ({RECORD_W{reading[0]}} & record_0)
                | ({RECORD_W{reading[1]}} & record_1)
                | ({RECORD_W{reading[2]}} & record_2);

  assign fm_play_hdr[3:0] = played[3:0];
  assign fm_play_hdr[8:4] = 5'd0;
  assign fm_play_hdr[21:9] = played[16:4];
  assign fm_play_hdr[29:22] = 8'd0;
  assign fm_play_hdr[31:30] = 2'b10;
  assign fm_play_hdr[41:32] = played[26:17];
  assign fm_play_hdr[54:42] = played[39:27];
  assign fm_play_hdr[66:55] = played[51:40];
  assign fm_play_hdr[95:67] = 29'd0;
  assign fm_play_hdr[123:96] = reading[0] ? played[151:124] : 28'd0;
  assign fm_play_hdr[151:124] = reading[1] ? played[151:124] : 28'd0;
  assign fm_play_hdr[179:152] = reading[2] ? played[151:124] : 28'd0;
  assign fm_play_hdr[251:180] = played[123:52];
  assign fm_play_hdr[255:252] = 4'd0;

  // HANDSHAKE OUTPUTS
  always @(posedge clk) begin
    if (!rst_n) begin
      fm_sof_grant <= 1'b0;
      fm_sof_drop <= 1'b0;
      fm_sof_buf <= 2'd0;
      fm_play <= 1'b0;
      fm_play_fill <= 1'b0;
      fm_play_buf <= 2'd0;
      fm_play_tag <= 4'd0;
    end else begin
      fm_sof_grant <= try_grant;
      fm_sof_drop <= dropping;
      if (granting)
        fm_sof_buf <= {grant_pick[2], grant_pick[1]};
      fm_play <= choose;
      fm_play_fill <= choose & pick_fill;
      if (choose) begin
        fm_play_buf <= {pick[2], pick[1]};
        fm_play_tag <= emu_boundary_tag;
      end
    end
  end

  // STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      st_frame_stored <= 1'b0;
      st_frame_replayed <= 1'b0;
      st_repeat <= 1'b0;
      st_fill_frame <= 1'b0;
      st_frame_broken <= 1'b0;
    end else begin
      st_frame_stored <= |completing;
      st_frame_replayed <= choose & newer;
      st_repeat <= choose & ~newer & ~pick_fill;
      st_fill_frame <= choose & pick_fill;
      st_frame_broken <= |ending_short;
    end
  end

  // FRAME BEING WRITTEN
  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 3'b000;
      fill_lines <= 13'd0;
      fill_height <= 13'd0;
    end else if (granting) begin
      write_select <= grant_pick;
      fill_lines <= 13'd0;
      fill_height <= fm_sof_hdr[54:42];
    end else if (|(counting & write_select)) begin
      fill_lines <= fill_lines + 13'd1;
    end
  end

endmodule
