// Emulator command channel: packet parser, configuration registers and readback queue.
module vsb_cmd #(
  parameter STAGE_BANKS = 10
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         emu_cmd_valid,
  input  wire [15:0]  emu_cmd_data,

  output wire [202:0] held_cfg,
  output reg          held_update,
  input  wire         held_idle,

  input  wire [223:0] core_status,
  input  wire [19:0]  vid_status,
  input  wire [15:0]  underruns,

  output wire         rb_valid,
  output wire [7:0]   rb_addr,
  output wire [15:0]  rb_data,
  input  wire         rb_pop
);

  localparam [3:0] OP_WRITE  = 4'd1;
  localparam [3:0] OP_COMMIT = 4'd2;
  localparam [3:0] OP_READ   = 4'd3;

  // PIN REGISTERS
  reg        pin_valid;
  reg [15:0] pin_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data  <= 16'd0;
    end else begin
      pin_valid <= emu_cmd_valid;
      pin_data  <= emu_cmd_data;
    end
  end

  // PACKET PARSER
  reg        want_data;
  reg [7:0]  write_addr;

  wire [3:0] opcode     = pin_data[15:12];
  wire [7:0] addr       = pin_data[7:0];
  wire       header     = pin_valid & ~want_data;
  wire       do_write   = pin_valid & want_data;
  wire       do_commit  = header & (opcode == OP_COMMIT);
  wire       do_read    = header & (opcode == OP_READ);
  wire       bad_opcode = header & (opcode != OP_WRITE) & (opcode != OP_COMMIT) & (opcode != OP_READ);

  always @(posedge clk) begin
    if (!rst_n) begin
      want_data  <= 1'b0;
      write_addr <= 8'd0;
    end else if (header) begin
      want_data  <= (opcode == OP_WRITE);
      write_addr <= addr;
    end else if (do_write) begin
      want_data  <= 1'b0;
    end
  end

  // STAGED CONFIGURATION
  reg        ctrl_enable;
  reg [1:0]  ctrl_hsub;
  reg [1:0]  ctrl_vsub;
  reg [12:0] live_width;
  reg [12:0] live_height;
  reg [11:0] stride;
  reg [15:0] base0_lo;
  reg [11:0] base0_hi;
  reg [15:0] base1_lo;
  reg [11:0] base1_hi;
  reg [15:0] base2_lo;
  reg [11:0] base2_hi;
  reg [11:0] h_front;
  reg [11:0] h_sync;
  reg [11:0] h_back;
  reg [11:0] v_front;
  reg [11:0] v_sync;
  reg [11:0] v_back;

  wire [15:0] value = pin_data;

  // Subsample code 3 is stored as 2, and sizes above the largest live frame are clamped.
  wire [1:0]  value_hsub   = value[2] ? 2'd2 : {1'b0, value[1]};
  wire [1:0]  value_vsub   = value[4] ? 2'd2 : {1'b0, value[3]};
  wire [12:0] value_width  = (value > 16'd7680) ? 13'd7680 : value[12:0];
  wire [12:0] value_height = (value > 16'd4320) ? 13'd4320 : value[12:0];

  wire writable = (write_addr <= 8'h09) | ((write_addr >= 8'h10) & (write_addr <= 8'h15));
  wire bad_write = do_write & ~writable;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_hsub   <= 2'd0;
      ctrl_vsub   <= 2'd0;
      live_width  <= 13'd640;
      live_height <= 13'd480;
      stride      <= 12'd5;
      base0_lo    <= 16'h0000;
      base0_hi    <= 12'h000;
      base1_lo    <= 16'h0200;
      base1_hi    <= 12'h000;
      base2_lo    <= 16'h0400;
      base2_hi    <= 12'h000;
      h_front     <= 12'd16;
      h_sync      <= 12'd8;
      h_back      <= 12'd16;
      v_front     <= 12'd2;
      v_sync      <= 12'd2;
      v_back      <= 12'd2;
    end else if (do_write) begin
      case (write_addr)
        8'h00: begin
          ctrl_enable <= value[0];
          ctrl_hsub   <= value_hsub;
          ctrl_vsub   <= value_vsub;
        end
        8'h01: live_width  <= value_width;
        8'h02: live_height <= value_height;
        8'h03: stride      <= value[11:0];
        8'h04: base0_lo    <= value;
        8'h05: base0_hi    <= value[11:0];
        8'h06: base1_lo    <= value;
        8'h07: base1_hi    <= value[11:0];
        8'h08: base2_lo    <= value;
        8'h09: base2_hi    <= value[11:0];
        8'h10: h_front     <= value[11:0];
        8'h11: h_sync      <= value[11:0];
        8'h12: h_back      <= value[11:0];
        8'h13: v_front     <= value[11:0];
        8'h14: v_sync      <= value[11:0];
        8'h15: v_back      <= value[11:0];
        default: ;
      endcase
    end
  end

  wire [198:0] staged = {
    v_back, v_sync, v_front, h_back, h_sync, h_front,
    base2_hi, base2_lo, base1_hi, base1_lo, base0_hi, base0_lo,
    stride, live_height, live_width, ctrl_vsub, ctrl_hsub, ctrl_enable
  };

  // PENDING AND HELD SETS
  // A commit copies the staged set whole, so later writes never reach a
  // set that waits for the held set's transfer.
  reg          pending_valid;
  reg  [3:0]   held_gen;
  wire         move = pending_valid & held_idle & ~held_update;
  wire         pending_clk;
  wire         held_clk;
  reg  [198:0] pending_q;
  reg  [198:0] held_q;

  vsb_clk_gate u_pending_gate (
    .clk     (clk),
    .en      (do_commit),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  vsb_clk_gate u_held_gate (
    .clk     (clk),
    .en      (move | ~rst_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge pending_clk) begin
    pending_q <= staged;
  end

  // The held set loads its reset values directly, not from the staged set,
  // because a clock that restarts after a reset gets only two edges in reset.
  localparam [198:0] RESET_SET = {
    12'd2, 12'd2, 12'd2, 12'd16, 12'd8, 12'd16,
    12'h000, 16'h0400, 12'h000, 16'h0200, 12'h000, 16'h0000,
    12'd5, 13'd480, 13'd640, 2'd0, 2'd0, 1'b0
  };

  always @(posedge held_clk) begin
    if (!rst_n)
      held_q <= RESET_SET;
    else
      held_q <= pending_q;
  end

  always @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (do_commit)
      pending_valid <= 1'b1;
    else if (move)
      pending_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_gen    <= 4'd0;
      held_update <= 1'b0;
    end else begin
      held_gen    <= held_gen + {3'd0, move};
      held_update <= move;
    end
  end

  assign held_cfg = {held_gen, held_q};

  // EMU-DOMAIN COUNTERS
  reg [15:0] bad_packets;
  reg [15:0] rb_dropped;
  wire       rb_overflow;

  always @(posedge clk) begin
    if (!rst_n)
      bad_packets <= 16'd0;
    else if ((bad_opcode | bad_write) & (bad_packets != 16'hFFFF))
      bad_packets <= bad_packets + 16'd1;
  end

  // A drop counts at its own edge, after the dropping READ has taken its value.
  always @(posedge clk) begin
    if (!rst_n)
      rb_dropped <= 16'd0;
    else if (rb_overflow & (rb_dropped != 16'hFFFF))
      rb_dropped <= rb_dropped + 16'd1;
  end

  // READ DATA
  reg [15:0] read_value;

  always @(*) begin
    case (addr)
      8'h00:   read_value = {11'd0, ctrl_vsub, ctrl_hsub, ctrl_enable};
      8'h01:   read_value = {3'd0, live_width};
      8'h02:   read_value = {3'd0, live_height};
      8'h03:   read_value = {4'd0, stride};
      8'h04:   read_value = base0_lo;
      8'h05:   read_value = {4'd0, base0_hi};
      8'h06:   read_value = base1_lo;
      8'h07:   read_value = {4'd0, base1_hi};
      8'h08:   read_value = base2_lo;
      8'h09:   read_value = {4'd0, base2_hi};
      8'h10:   read_value = {4'd0, h_front};
      8'h11:   read_value = {4'd0, h_sync};
      8'h12:   read_value = {4'd0, h_back};
      8'h13:   read_value = {4'd0, v_front};
      8'h14:   read_value = {4'd0, v_sync};
      8'h15:   read_value = {4'd0, v_back};
      8'h20:   read_value = {7'd0, pending_valid, vid_status[3:0], held_gen};
      8'h21:   read_value = core_status[15:0];
      8'h22:   read_value = core_status[31:16];
      8'h23:   read_value = core_status[47:32];
      8'h24:   read_value = core_status[63:48];
      8'h25:   read_value = core_status[79:64];
      8'h26:   read_value = vid_status[19:4];
      8'h27:   read_value = underruns;
      8'h28:   read_value = bad_packets;
      8'h29:   read_value = core_status[95:80];
      8'h2A:   read_value = core_status[111:96];
      8'h2B:   read_value = core_status[127:112];
      8'h2C:   read_value = core_status[143:128];
      8'h2D:   read_value = core_status[159:144];
      8'h2E:   read_value = core_status[175:160];
      8'h2F:   read_value = core_status[191:176];
      8'h30:   read_value = rb_dropped;
      8'h31:   read_value = core_status[207:192];
      8'h32:   read_value = core_status[223:208];
      8'h3F:   read_value = {8'd2, 4'd0, STAGE_BANKS[3:0]};
      default: read_value = 16'd0;
    endcase
  end

  // READBACK QUEUE
  // Four words, the oldest dropped when a READ finds the queue full.
  reg  [2:0]  rb_count;
  wire [95:0] rb_entries;

  wire        rb_full  = (rb_count == 3'd4);
  wire        rb_take  = rb_pop & (rb_count != 3'd0);
  wire        rb_shift = rb_take | (do_read & rb_full);
  wire [2:0]  rb_base  = rb_count - {2'd0, rb_shift};

  always @(posedge clk) begin
    if (!rst_n)
      rb_count <= 3'd0;
    else
      rb_count <= rb_base + {2'd0, do_read};
  end

  assign rb_overflow = do_read & rb_full & ~rb_take;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_rb
      wire       load_new   = do_read & (rb_base == entry);
      localparam NEXT = (entry < 3) ? entry + 1 : 3;

      reg [23:0] entry_q;

      always @(posedge clk) begin
        if (load_new)
          entry_q <= {addr, read_value};
        else if (rb_shift)
          entry_q <= rb_entries[24*NEXT +: 24];
      end

      assign rb_entries[24*entry +: 24] = entry_q;
    end
  endgenerate

  assign rb_valid = (rb_count != 3'd0);
  assign rb_addr  = rb_entries[23:16];
  assign rb_data  = rb_entries[15:0];

endmodule
