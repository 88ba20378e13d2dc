// Stage writer from the line FIFO into the staging ring.
module vsb_stage_writer #(
  parameter STAGE_BANKS = 10
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // LINE FIFO
  input  wire         rd_valid,
  input  wire [255:0] rd_data,
  output wire         rd_ready,
  input  wire         rd_open,

  // INGEST HEADER REGISTER
  input  wire [212:0] header_hold,
  output reg          header_taken,

  // FRAME MANAGER
  output reg          fm_sof_req,
  output wire [255:0] fm_sof_hdr,
  input  wire         fm_sof_grant,
  input  wire [1:0]   fm_sof_buf,
  input  wire         fm_sof_drop,

  // CROSSBAR
  output reg  [STAGE_BANKS-1:0] sw_req,
  output reg  [7:0]   sw_row,
  output reg  [127:0] sw_wdata,
  input  wire         sw_gnt,

  // RING COUNTS
  output reg          ring_put,
  output reg          ring_record,
  input  wire         ring_free
);

  localparam [11:0] RING_WORDS = 252 * STAGE_BANKS;

  localparam [1:0] MODE_IDLE  = 2'd0;
  localparam [1:0] MODE_WAIT  = 2'd1;
  localparam [1:0] MODE_FRAME = 2'd2;

  localparam [1:0] TYPE_HEADER = 2'b10;
  localparam [1:0] TYPE_START  = 2'b10;
  localparam [1:0] TYPE_END    = 2'b11;

  reg  [1:0] mode;
  reg        upper_half;   // next write is the second word of an entry
  reg        entry_record; // entry in progress is a record
  reg        frame_open;   // a start record stands in the ring without its end
  reg        start_pending;
  reg        close_pending;
  reg        abort_frame;  // crossing reset while waiting for a buffer
  reg        frame_taken;  // frame tag of the head word already acted on
  reg  [1:0] start_buf;
  reg  [11:0] used;
  reg        room;

  // HEAD OF THE LINE FIFO
  // The first word of a frame is tagged in slot 1. With its upper bit set the
  // frame brings a new header in the ingest's register, and otherwise it
  // uses the header held from before.
  wire head_break  = rd_valid & rd_data[31];
  wire head_frame  = rd_valid & ~rd_data[31] & rd_data[62] & ~frame_taken;
  wire head_new    = rd_data[63];
  wire head_pixel  = rd_valid & ~rd_data[31] & ~head_frame;

  // ENTRY SEQUENCER
  // An entry is two ring words, always written back to back.
  wire advance      = ~(|sw_req) | sw_gnt;
  wire free_slot    = advance & ~upper_half;
  wire write_start  = free_slot & room & start_pending;
  wire write_end    = free_slot & room & ~start_pending & close_pending;
  wire write_pixel  = free_slot & room & ~start_pending & ~close_pending & (mode == MODE_FRAME) & head_pixel;
  wire begin_entry  = write_start | write_end | write_pixel;
  wire finish_entry = advance & upper_half;

  wire head_free    = free_slot & ~start_pending & ~close_pending & (mode != MODE_WAIT);
  wire take_header  = head_free & head_frame;
  wire take_new     = take_header & head_new;
  wire take_break   = head_free & head_break;
  wire drop_pixel   = (mode == MODE_IDLE) & head_pixel;

  assign rd_ready = (finish_entry & ~entry_record) | take_break | drop_pixel;

  // MODE AND RECORDS
  always @(posedge clk) begin
    if (!rst_n) begin
      mode          <= MODE_IDLE;
      fm_sof_req    <= 1'b0;
      frame_open    <= 1'b0;
      start_pending <= 1'b0;
      close_pending <= 1'b0;
      abort_frame   <= 1'b0;
      start_buf     <= 2'd0;
      frame_taken   <= 1'b0;
    end else begin
      if (rd_ready | ~rd_open)
        frame_taken <= 1'b0;
      else if (take_header)
        frame_taken <= 1'b1;

      if (take_header) begin
        mode       <= MODE_WAIT;
        fm_sof_req <= 1'b1;
      end

      if (fm_sof_req & fm_sof_grant) begin
        fm_sof_req  <= 1'b0;
        abort_frame <= 1'b0;
        start_buf   <= fm_sof_buf;
        if (fm_sof_drop) begin
          mode          <= MODE_IDLE;
          close_pending <= frame_open;
        end else begin
          mode          <= (abort_frame | ~rd_open) ? MODE_IDLE : MODE_FRAME;
          start_pending <= 1'b1;
          close_pending <= abort_frame | ~rd_open;
        end
      end else if (!rd_open) begin
        if (mode == MODE_WAIT)
          abort_frame <= 1'b1;
        if (mode == MODE_FRAME) begin
          mode          <= MODE_IDLE;
          close_pending <= 1'b1;
        end
      end else if (take_break & (mode == MODE_FRAME)) begin
        mode          <= MODE_IDLE;
        close_pending <= 1'b1;
      end

      if (write_start) begin
        start_pending <= 1'b0;
        frame_open    <= 1'b1;
      end

      if (write_end) begin
        close_pending <= 1'b0;
        frame_open    <= 1'b0;
      end
    end
  end

  // HEADER FOR THE FRAME MANAGER
  reg [21:0]  header_low;
  reg [66:32] header_mid;
  reg [251:96] header_high;
  wire        header_clk;

  // The ingest holds header_hold from before the tagged word enters the
  // line FIFO until header_taken has toggled back, so the FIFO's write
  // pointer orders this load after the data.
  vsb_clk_gate u_header_gate (
    .clk     (clk),
    .en      (take_new),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always @(posedge header_clk) begin
    header_low  <= header_hold[21:0];
    header_mid  <= header_hold[56:22];
    header_high <= header_hold[212:57];
  end

  always @(posedge clk) begin
    if (!rst_n)
      header_taken <= 1'b0;
    else if (take_new)
      header_taken <= ~header_taken;
  end

  assign fm_sof_hdr = {4'd0, header_high, 29'd0, header_mid, TYPE_HEADER, 8'd0, header_low};

  // RECORD WORDS
  reg [27:0] start_base;

  always @* begin
    case (start_buf)
      2'd0:    start_base = header_high[123:96];
      2'd1:    start_base = header_high[151:124];
      default: start_base = header_high[179:152];
    endcase
  end

  wire [127:0] start_word = {61'd0, header_mid[54:42], header_mid[41:32], header_mid[66:55], TYPE_START, start_base, start_buf};
  wire [127:0] end_word   = {96'd0, TYPE_END, 30'd0};

  // WRITE PORT
  wire data_clk;
  wire load_data = begin_entry | finish_entry;

  vsb_clk_gate u_data_gate (
    .clk     (clk),
    .en      (load_data),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    if (upper_half)
      sw_wdata <= entry_record ? 128'd0 : rd_data[255:128];
    else if (write_start)
      sw_wdata <= start_word;
    else if (write_end)
      sw_wdata <= end_word;
    else
      sw_wdata <= {rd_data[127:64], 2'b00, rd_data[61:0]};
  end

  // The bank pointer is one-hot, so each request leaves a flop per bank.
  reg  [STAGE_BANKS-1:0] bank_at;

  wire                   put_now   = sw_gnt;
  wire [STAGE_BANKS-1:0] bank_next = put_now ? {bank_at[STAGE_BANKS-2:0], bank_at[STAGE_BANKS-1]} : bank_at;

  always @(posedge clk) begin
    if (!rst_n) begin
      sw_req       <= {STAGE_BANKS{1'b0}};
      bank_at      <= {{(STAGE_BANKS-1){1'b0}}, 1'b1};
      sw_row       <= 8'd0;
      upper_half   <= 1'b0;
      entry_record <= 1'b0;
      ring_put     <= 1'b0;
      ring_record  <= 1'b0;
    end else begin
      ring_put    <= put_now;
      ring_record <= finish_entry & entry_record;

      if (advance)
        sw_req <= (begin_entry | finish_entry) ? bank_next : {STAGE_BANKS{1'b0}};

      if (begin_entry) begin
        upper_half   <= 1'b1;
        entry_record <= ~write_pixel;
      end else if (finish_entry) begin
        upper_half <= 1'b0;
      end

      bank_at <= bank_next;
      if (put_now & bank_at[STAGE_BANKS-1])
        sw_row <= (sw_row == 8'd251) ? 8'd0 : sw_row + 8'd1;
    end
  end

  // RING SPACE
  // room allows an entry to start while the previous entry's second word
  // may still be in flight, so it keeps three words in hand.
  wire [11:0] used_next = used + {11'd0, put_now} - {11'd0, ring_free};

  always @(posedge clk) begin
    if (!rst_n) begin
      used <= 12'd0;
      room <= 1'b0;
    end else begin
      used <= used_next;
      room <= (used_next <= RING_WORDS - 12'd3);
    end
  end

endmodule
