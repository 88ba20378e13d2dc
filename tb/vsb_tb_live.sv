`timescale 1ns/1ps

module vsb_tb_live
  import vsb_tb_pkg::*;
(
  input  logic         vid_clk,
  output logic         vid_valid,
  output logic         vid_sof,
  output logic         vid_sol,
  output logic         vid_eol,
  output logic [239:0] vid_data
);

  // CONTROLS
  bit  running = 1'b0;                // start frames; a frame in progress always finishes
  int  words_per_line = 8;
  int  lines_per_frame = 16;
  int  line_gap = 2;                  // idle cycles after each line
  int  frame_gap = 4;                 // idle cycles after each frame
  int  dropout_line = -1;             // cut the next frame in the middle of this line
  int  short_line = -1;               // this line of every frame ends early
  int  short_words = 0;               // after this many words
  bit  short_idle = 1'b1;             // the cycles of its missing words stay idle
  int  open_line = -1;                // this line of every frame is sent whole without vid_eol
  real dropout_ns = 0.0;
  bit  restart_request = 1'b0;        // abandon the frame and start a new one in this cycle

  // FRAME RECORD
  int  frame = 0;                     // last frame started
  real sof_ns [0:MAX_FRAMES-1];
  real done_ns [0:MAX_FRAMES-1];
  bit  whole [0:MAX_FRAMES-1];
  int  lines_sent [0:MAX_FRAMES-1];   // live lines sent in full
  int  frame_words [0:MAX_FRAMES-1];
  int  frame_lines [0:MAX_FRAMES-1];
  int  frame_short_line [0:MAX_FRAMES-1];
  int  frame_short_words [0:MAX_FRAMES-1];
  real line_start_ns [0:2047];        // (frame mod 8, line)
  longint valid_cycles = 0;
  real period_ns = 0.0;

  bit  in_frame = 1'b0;
  int  line = 0;
  int  word = 0;
  int  gap = 0;
  int  current_words = 0;
  int  current_lines = 0;
  real pause_until_ns = 0.0;
  real last_edge_ns = 0.0;

  initial begin
    for (int index = 0; index < MAX_FRAMES; index++) begin
      sof_ns[index] = 0.0;
      done_ns[index] = 0.0;
      whole[index] = 1'b0;
      lines_sent[index] = 0;
      frame_words[index] = 0;
      frame_lines[index] = 0;
      frame_short_line[index] = -1;
      frame_short_words[index] = 0;
    end
    for (int index = 0; index < 2048; index++)
      line_start_ns[index] = 0.0;
    drive_idle();
  end

  task automatic drive_idle();
    vid_valid = 1'b0;
    vid_sof = 1'b0;
    vid_sol = 1'b0;
    vid_eol = 1'b0;
    vid_data = '0;
  endtask

  // Live pixels sent in a line of a frame
  function automatic int line_pixels(int number, int live_line);
    if (number > 0 && number < MAX_FRAMES && frame_short_line[number] == live_line)
      return 8 * frame_short_words[number];
    return 1 << 30;
  endfunction

  function automatic int words_in_line(int live_line);
    return live_line == frame_short_line[frame] ? frame_short_words[frame] : current_words;
  endfunction

  function automatic logic [239:0] live_data(int number, int live_line, int live_word_index);
    logic [239:0] value;
    for (int slot = 0; slot < 8; slot++)
      value[30 * slot +: 30] = pattern_pixel(number, live_line, 8 * live_word_index + slot);
    return value;
  endfunction

  task automatic start_frame();
    frame++;
    in_frame = 1'b1;
    line = 0;
    word = 0;
    current_words = words_per_line;
    current_lines = lines_per_frame;
    sof_ns[frame] = $realtime;
    frame_words[frame] = current_words;
    frame_lines[frame] = current_lines;
    frame_short_line[frame] = short_line;
    frame_short_words[frame] = short_words;
  endtask

  task automatic end_frame(bit complete);
    in_frame = 1'b0;
    whole[frame] = complete;
    if (complete)
      done_ns[frame] = $realtime;
  endtask

  // A short line leaves the cycles of its missing words idle, for the ingest's padding, unless
  // the next line is to start inside that padding.
  task automatic send_word();
    int pad;
    vid_valid = 1'b1;
    vid_sof = line == 0 && word == 0;
    vid_sol = word == 0;
    vid_eol = word == words_in_line(line) - 1 && line != open_line;
    vid_data = live_data(frame, line, word);
    valid_cycles++;
    if (word == 0)
      line_start_ns[(frame % 8) * 256 + line] = $realtime;
    word++;
    if (word == words_in_line(line)) begin
      pad = short_idle ? current_words - words_in_line(line) : 0;
      word = 0;
      line++;
      lines_sent[frame] = line;
      gap = line_gap + pad;
      if (line == current_lines) begin
        end_frame(1'b1);
        gap = frame_gap + pad;
      end
    end
  endtask

  always @(negedge vid_clk) begin
    if (last_edge_ns > 0.0)
      period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;

    if (restart_request) begin
      restart_request = 1'b0;
      if (in_frame)
        end_frame(1'b0);
      gap = 0;
      start_frame();
      send_word();
    end else if (gap > 0) begin
      gap--;
      drive_idle();
    end else if (in_frame && dropout_line == line && word == current_words / 2) begin
      end_frame(1'b0);
      dropout_line = -1;
      pause_until_ns = $realtime + dropout_ns;
      drive_idle();
    end else if (in_frame) begin
      send_word();
    end else if (running && $realtime >= pause_until_ns) begin
      start_frame();
      send_word();
    end else begin
      drive_idle();
    end
  end

endmodule
