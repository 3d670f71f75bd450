// ============================================================================
// xcheck_streams.svh : ingress records for the four-state benches
// ============================================================================
// The including module declares clk and the ingress pins as arrays indexed
// by port (ing_valid, ing_ready, ing_data, ing_bytes, ing_sos, ing_eos,
// ing_conn, ing_frame) and the parameter STALL_LIMIT.

logic [7:0] stream [4][0:255];
int         stream_length [4];
int         stream_sent [4];
logic       stream_stalled [4];

task automatic put_byte(input int index, input logic [7:0] value);
  stream[index][stream_length[index]] = value;
  stream_length[index]++;
endtask

task automatic put_word_big(input int index, input logic [31:0] value);
  for (int shift = 24; shift >= 0; shift -= 8)
    put_byte(index, value[shift +: 8]);
endtask

task automatic put_word_little(input int index, input logic [31:0] value);
  for (int shift = 0; shift < 32; shift += 8)
    put_byte(index, value[shift +: 8]);
endtask

// ==========================================================================
// Records
// ==========================================================================
// Register read of ID, for the reserved connection
task automatic build_command(input int index);
  put_byte(index, 8'd2);
  put_byte(index, 8'd1);
  for (int position = 2; position < 16; position++)
    put_byte(index, 8'd0);
endtask

// NFSv3 WRITE call with an 8-byte file handle and 16 data bytes
task automatic build_write_call(input int index);
  put_word_big(index, 32'h8000_0058);
  put_word_big(index, 32'h0000_1234);
  put_word_big(index, 32'd0);
  put_word_big(index, 32'd2);
  put_word_big(index, 32'd100003);
  put_word_big(index, 32'd3);
  put_word_big(index, 32'd7);
  for (int word = 0; word < 4; word++)
    put_word_big(index, 32'd0);
  put_word_big(index, 32'd8);
  put_word_big(index, 32'hA1A2_A3A4);
  put_word_big(index, 32'hA5A6_A7A8);
  for (int word = 0; word < 4; word++)
    put_word_big(index, 32'd0);
  put_word_big(index, 32'd16);
  for (int position = 0; position < 16; position++)
    put_byte(index, 8'h40 + position);
endtask

// SMB Direct message carrying an SMB2 WRITE request of 16 bytes
task automatic build_smb_write(input int index);
  put_word_little(index, 32'h0001_0001);
  put_word_little(index, 32'd0);
  put_word_little(index, 32'd0);
  put_word_little(index, 32'd24);
  put_word_little(index, 32'd128);
  put_word_little(index, 32'd0);
  put_word_little(index, 32'h424D_53FE);
  put_word_little(index, 32'd64);
  put_word_little(index, 32'd0);
  put_word_little(index, 32'd9);
  put_word_little(index, 32'd0);
  put_word_little(index, 32'd0);
  put_word_little(index, 32'h0000_0077);
  for (int word = 7; word < 16; word++)
    put_word_little(index, 32'd0);
  put_word_little(index, {16'd112, 16'd49});
  put_word_little(index, 32'd16);
  for (int word = 18; word < 28; word++)
    put_word_little(index, 32'd0);
  for (int position = 0; position < 16; position++)
    put_byte(index, 8'h80 + position);
endtask

// NFSv3 READ reply without attributes, 8 data bytes, ID 0xC03
task automatic build_read_reply(input int index);
  put_word_big(index, 32'h8000_0034);
  put_word_big(index, 32'h0000_0C03);
  put_word_big(index, 32'd1);
  for (int word = 0; word < 6; word++)
    put_word_big(index, 32'd0);
  put_word_big(index, 32'd8);
  put_word_big(index, 32'd1);
  put_word_big(index, 32'd8);
  for (int position = 0; position < 8; position++)
    put_byte(index, 8'hC0 + position);
endtask

// ==========================================================================
// Ingress
// ==========================================================================
// One segment, one beat a cycle while ready. A port whose ready stays other
// than 1 for STALL_LIMIT cycles is marked stalled and left, so that an
// unknown ready ends the run instead of hanging it.
task automatic send_stream(input int port, input int index, input logic [7:0] conn, input logic frame);
  int           offset;
  int           count;
  int           waited;
  logic [127:0] beat;
  offset                = 0;
  waited                = 0;
  stream_stalled[index] = 1'b0;
  while (offset < stream_length[index] && !stream_stalled[index]) begin
    @(negedge clk);
    count = stream_length[index] - offset;
    if (count > 16)
      count = 16;
    beat = '0;
    for (int lane = 0; lane < count; lane++)
      beat[8*lane +: 8] = stream[index][offset + lane];
    ing_data[port]  = beat;
    ing_bytes[port] = count[4:0];
    ing_sos[port]   = offset == 0;
    ing_eos[port]   = offset + count == stream_length[index];
    ing_conn[port]  = conn;
    ing_frame[port] = frame;
    ing_valid[port] = 1'b1;
    #0.4;
    if (ing_ready[port] === 1'b1) begin
      offset += count;
      waited  = 0;
    end else begin
      waited++;
      stream_stalled[index] = waited >= STALL_LIMIT;
    end
  end
  stream_sent[index] = offset;
  @(negedge clk);
  ing_valid[port] = 1'b0;
  ing_sos[port]   = 1'b0;
  ing_eos[port]   = 1'b0;
  ing_data[port]  = '0;
endtask
