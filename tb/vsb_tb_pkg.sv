`timescale 1ns/1ps

package vsb_tb_pkg;

  // REGISTER MAP
  localparam int REG_CTRL        = 'h00;
  localparam int REG_LIVE_WIDTH  = 'h01;
  localparam int REG_LIVE_HEIGHT = 'h02;
  localparam int REG_STRIDE      = 'h03;
  localparam int REG_H_FRONT     = 'h10;
  localparam int REG_H_SYNC      = 'h11;
  localparam int REG_H_BACK      = 'h12;
  localparam int REG_V_FRONT     = 'h13;
  localparam int REG_V_SYNC      = 'h14;
  localparam int REG_V_BACK      = 'h15;
  localparam int REG_GEN         = 'h20;
  localparam int REG_WRITE_ERRORS = 'h31;
  localparam int REG_READ_ERRORS = 'h32;
  localparam int REG_INFO        = 'h3F;
  localparam int INFO_VERSION    = 2;

  localparam logic [3:0] OPCODE_WRITE  = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] OPCODE_READ   = 4'd3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // SIZES
  localparam int STRIDE_UNIT   = 512;
  localparam int WORD_BYTES    = 32;
  localparam int MAX_FRAMES    = 4096;
  localparam int MAX_CONFIGS   = 32;
  localparam int RESET_WIDTH   = 640;

  // CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic [15:0] live_width;
    logic [15:0] live_height;
    logic [2:0]  hsub;                 // factor 1, 2 or 4
    logic [2:0]  vsub;
    logic [15:0] stride;               // 512 B units
    logic [39:0] base0;
    logic [39:0] base1;
    logic [39:0] base2;
    logic [11:0] h_front;
    logic [11:0] h_sync;
    logic [11:0] h_back;
    logic [11:0] v_front;
    logic [11:0] v_sync;
    logic [11:0] v_back;
  } vsb_config_t;

  function automatic vsb_config_t make_config(int live_width, int live_height, int hsub, int vsub, int stride,
                                              longint base0, longint base1, longint base2,
                                              int h_front, int h_sync, int h_back,
                                              int v_front, int v_sync, int v_back);
    vsb_config_t config_value;
    config_value = '0;
    config_value.enable = 1'b1;
    config_value.live_width = live_width[15:0];
    config_value.live_height = live_height[15:0];
    config_value.hsub = hsub[2:0];
    config_value.vsub = vsub[2:0];
    config_value.stride = stride[15:0];
    config_value.base0 = base0[39:0];
    config_value.base1 = base1[39:0];
    config_value.base2 = base2[39:0];
    config_value.h_front = h_front[11:0];
    config_value.h_sync = h_sync[11:0];
    config_value.h_back = h_back[11:0];
    config_value.v_front = v_front[11:0];
    config_value.v_sync = v_sync[11:0];
    config_value.v_back = v_back[11:0];
    return config_value;
  endfunction

  function automatic vsb_config_t reset_config();
    vsb_config_t config_value;
    config_value = make_config(640, 480, 1, 1, 5, 40'h0, 40'h200000, 40'h400000, 16, 8, 16, 2, 2, 2);
    config_value.enable = 1'b0;
    return config_value;
  endfunction

  function automatic int width_px(vsb_config_t config_value);
    return int'(config_value.live_width) / int'(config_value.hsub);
  endfunction

  function automatic int width_words(vsb_config_t config_value);
    return (width_px(config_value) + 7) / 8;
  endfunction

  function automatic int height(vsb_config_t config_value);
    return int'(config_value.live_height) / int'(config_value.vsub);
  endfunction

  function automatic int line_cycles(vsb_config_t config_value);
    return width_px(config_value) + int'(config_value.h_front) + int'(config_value.h_sync) + int'(config_value.h_back);
  endfunction

  function automatic int frame_lines(vsb_config_t config_value);
    return height(config_value) + int'(config_value.v_front) + int'(config_value.v_sync) + int'(config_value.v_back);
  endfunction

  function automatic bit same_timing(vsb_config_t first, vsb_config_t second);
    return width_px(first) == width_px(second) && height(first) == height(second)
        && first.h_front == second.h_front && first.h_sync == second.h_sync && first.h_back == second.h_back
        && first.v_front == second.v_front && first.v_sync == second.v_sync && first.v_back == second.v_back;
  endfunction

  function automatic longint buffer_base(vsb_config_t config_value, int buffer);
    if (buffer == 0)
      return longint'(config_value.base0);
    if (buffer == 1)
      return longint'(config_value.base1);
    return longint'(config_value.base2);
  endfunction

  function automatic longint line_bytes(vsb_config_t config_value);
    return longint'(config_value.stride) * STRIDE_UNIT;
  endfunction

  function automatic int subsample_code(int factor);
    return factor == 4 ? 2 : factor == 2 ? 1 : 0;
  endfunction

  function automatic int subsample_factor(int code);
    return code == 2 ? 4 : code == 1 ? 2 : 1;
  endfunction

  // Register values
  function automatic int register_value(vsb_config_t config_value, int address);
    case (address)
      REG_CTRL:        return int'(config_value.enable) | subsample_code(config_value.hsub) << 1 | subsample_code(config_value.vsub) << 3;
      REG_LIVE_WIDTH:  return config_value.live_width;
      REG_LIVE_HEIGHT: return config_value.live_height;
      REG_STRIDE:      return config_value.stride;
      'h04:            return config_value.base0[27:12];
      'h05:            return config_value.base0[39:28];
      'h06:            return config_value.base1[27:12];
      'h07:            return config_value.base1[39:28];
      'h08:            return config_value.base2[27:12];
      'h09:            return config_value.base2[39:28];
      REG_H_FRONT:     return config_value.h_front;
      REG_H_SYNC:      return config_value.h_sync;
      REG_H_BACK:      return config_value.h_back;
      REG_V_FRONT:     return config_value.v_front;
      REG_V_SYNC:      return config_value.v_sync;
      REG_V_BACK:      return config_value.v_back;
      default:         return 0;
    endcase
  endfunction

  function automatic bit is_config_register(int address);
    return address <= 'h09 || (address >= REG_H_FRONT && address <= REG_V_BACK);
  endfunction

  function automatic bit is_error_register(int address);
    return address == REG_WRITE_ERRORS || address == REG_READ_ERRORS;
  endfunction

  // ERROR COUNTS
  // A response counts when bit 1 of BRESP or RRESP is set, and a count holds at 0xFFFF, as in the
  // reference model.
  function automatic bit is_error(logic [1:0] response);
    return response[1];
  endfunction

  function automatic int saturated(int count);
    return count > 'hFFFF ? 'hFFFF : count;
  endfunction

  // PIXEL PATTERN
  // A live pixel is {frame[11:0], live line[7:0], live pixel[9:0]}. Frames are numbered from 1, so a
  // pattern pixel is never zero and a zero pixel is always fill or pad.
  function automatic logic [29:0] pattern_pixel(int frame, int line, int column);
    return {frame[11:0], line[7:0], column[9:0]};
  endfunction

  function automatic int pixel_frame(logic [29:0] value);
    return int'(value[29:18]);
  endfunction

  function automatic int pixel_line(logic [29:0] value);
    return int'(value[17:10]);
  endfunction

  function automatic int pixel_column(logic [29:0] value);
    return int'(value[9:0]);
  endfunction

  // Spare bits of every slot are left out of comparisons.
  function automatic logic [255:0] pixel_bits(logic [255:0] value);
    logic [255:0] masked;
    masked = value;
    for (int slot = 0; slot < 8; slot++)
      masked[32 * slot + 30 +: 2] = 2'b00;
    return masked;
  endfunction

  // Stored word, of a live line that sent its first sent_pixels pixels
  function automatic logic [255:0] stored_word(vsb_config_t config_value, int frame, int line, int word, int sent_pixels);
    logic [255:0] value;
    int column;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      column = 8 * word + slot;
      if (column < width_px(config_value) && column * config_value.hsub < sent_pixels)
        value[32 * slot +: 30] = pattern_pixel(frame, line * config_value.vsub, column * config_value.hsub);
    end
    return value;
  endfunction

endpackage
