`timescale 1ns/1ps

module vsb_tb_cmd
  import vsb_tb_pkg::*;
(
  input  logic        emu_clk,
  input  logic        emu_rst_n,
  output logic        emu_cmd_valid,
  output logic [15:0] emu_cmd_data
);


  int         gap_percent = 0;         // idle cycles between words, at random
  logic [15:0] words [$];
  logic [32:0] word_reads [$];         // {is read, value, mask} of each queued word
  longint     sent = 0;

  // Readback words expected, oldest first
  logic [7:0]  expect_address [$];
  logic [15:0] expect_value [$];
  logic [15:0] expect_mask [$];
  int          expect_low [$];         // range of an error count, set at the edge that takes the READ
  int          expect_high [$];
  bit          bounds_due = 1'b0;

  initial begin
    emu_cmd_valid = 1'b0;
    emu_cmd_data = '0;
  end

  task automatic send(logic [15:0] word);
    words.push_back(word);
    word_reads.push_back('0);
  endtask

  // A READ expects its word back when it goes out, so a reset before that drops nothing it expects.
  task automatic send_read(int address, int value, int mask);
    words.push_back({OPCODE_READ, 4'h0, address[7:0]});
    word_reads.push_back({1'b1, value[15:0], mask[15:0]});
  endtask

  // A reset of the emu side drops every readback word still queued.
  always @(negedge emu_rst_n) begin
    expect_address.delete();
    expect_value.delete();
    expect_mask.delete();
    expect_low.delete();
    expect_high.delete();
    bounds_due = 1'b0;
  end

  function automatic bit idle();
    return words.size() == 0 && !emu_cmd_valid;
  endfunction

  always @(negedge emu_clk) begin
    logic [32:0] read;
    if (words.size() > 0 && (gap_percent == 0 || ($urandom % 100) >= gap_percent)) begin
      emu_cmd_valid = 1'b1;
      emu_cmd_data = words.pop_front();
      read = word_reads.pop_front();
      if (read[32]) begin
        expect_address.push_back(emu_cmd_data[7:0]);
        expect_value.push_back(read[31:16]);
        expect_mask.push_back(read[15:0]);
        expect_low.push_back(0);
        expect_high.push_back('hFFFF);
        bounds_due = is_error_register(emu_cmd_data[7:0]);
      end
      sent++;
    end else begin
      emu_cmd_valid = 1'b0;
      emu_cmd_data = $urandom;
    end
  end

endmodule
