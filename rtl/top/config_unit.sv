// ============================================================================
// config_unit.sv : configuration commands, registers and status
// ============================================================================
module config_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_accept,
  input  logic [73:0] beat_fields,
  input  logic [4:0]  beat_bytes,
  input  logic [7:0]  beat_conn,
  output logic        accept_hold,
  output logic [3:0]  parse_enable,
  input  logic [3:0]  evt_desc,
  input  logic [3:0]  evt_hit,
  input  logic [3:0]  evt_miss,
  input  logic [3:0]  evt_error,
  input  logic [3:0]  evt_reserved,
  output logic [3:0]  clr_valid,
  output logic [7:0]  clr_conn,
  input  logic [3:0]  clr_done,
  input  logic        clear_hold,
  output logic        clear_busy,
  output logic        status_load,
  output logic [91:0] status_next,
  input  logic        status_pending,
  input  logic        status_left
);

  localparam logic [7:0]  CONFIG_CONN  = 8'hFF;
  localparam logic [31:0] DESIGN_ID    = 32'h5352_5001;
  localparam logic [3:0]  CTRL_RESET   = 4'hF;
  localparam int          QUEUE_DEPTH  = 4;

  // Opcodes and results
  localparam logic [7:0]  OP_WRITE     = 8'd1;
  localparam logic [7:0]  OP_READ      = 8'd2;
  localparam logic [7:0]  OP_CLEAR     = 8'd3;
  localparam logic [3:0]  RESULT_DONE  = 4'd0;
  localparam logic [3:0]  RESULT_OP    = 4'd1;
  localparam logic [3:0]  RESULT_ADDR  = 4'd2;
  localparam logic [3:0]  RESULT_SHORT = 4'd3;

  // Register addresses
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0004;

  // ==========================================================================
  // Command snoop
  // ==========================================================================
  // The beat is registered before its fields are decoded. Only the connection
  // compare is made at the pins, because the accept hold must count the
  // command in the cycle after its handshake.
  logic        beat_command;
  logic        snoop_valid;
  logic [4:0]  snoop_bytes;
  logic [73:0] snoop_fields;

  assign beat_command = beat_accept && (beat_conn == CONFIG_CONN);

  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= beat_command;
  end

  always_ff @(posedge clk) begin
    snoop_bytes  <= beat_bytes;
    snoop_fields <= beat_fields;
  end

  // ==========================================================================
  // Command decode and queue
  // ==========================================================================
  // The address is decoded before the queue, so the register read at the
  // head is a plain select. The queue shifts, so its head is always entry 0.
  logic [15:0] snoop_addr;
  logic        snoop_is_id;
  logic        snoop_is_ctrl;
  logic        snoop_is_counter;
  logic [4:0]  snoop_counter;
  logic [82:0] snoop_entry;

  assign snoop_addr       = snoop_fields[41:26];
  assign snoop_is_id      = snoop_addr == ADDR_ID;
  assign snoop_is_ctrl    = snoop_addr == ADDR_CTRL;
  assign snoop_is_counter = (snoop_addr[15:7] == 9'b0000_0001_0) && (snoop_addr[1:0] == 2'b00) && (snoop_addr[4:2] <= 3'd4);
  assign snoop_counter    = {snoop_addr[6:5], 2'b00} + {3'd0, snoop_addr[6:5]} + {2'd0, snoop_addr[4:2]};
  assign snoop_entry      = {snoop_counter, snoop_is_counter, snoop_is_ctrl, snoop_is_id, snoop_bytes < 5'd16, snoop_fields};

  logic [QUEUE_DEPTH-1:0][82:0] queue_entry;
  logic [2:0]                   queue_count;
  logic                         queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'd0, snoop_valid} - {2'd0, queue_pop};
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_pop) begin
        if (snoop_valid && queue_count == 3'(index + 1))
          queue_entry[index] <= snoop_entry;
        else if (index < QUEUE_DEPTH - 1)
          queue_entry[index] <= queue_entry[(index + 1) % QUEUE_DEPTH];
      end else if (snoop_valid && queue_count == 3'(index)) begin
        queue_entry[index] <= snoop_entry;
      end
    end
  end

  // Accept hold
  // Counts every command from the cycle after its handshake until its status
  // has left port 0's descriptor pins, so that the statuses waiting in the
  // egress slice count too. The command taken in the cycle before is added by
  // the hold term itself, so that ing0's pins reach no register through the
  // count.
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding + {2'd0, snoop_valid} - {2'd0, status_left};
  end

  assign accept_hold = (outstanding == 3'(QUEUE_DEPTH)) || (snoop_valid && (outstanding == 3'(QUEUE_DEPTH - 1)));

  // ==========================================================================
  // Head command fields
  // ==========================================================================
  logic        head_valid;
  logic [82:0] head_entry;
  logic [4:0]  head_counter;
  logic        head_is_counter;
  logic        head_is_ctrl;
  logic        head_is_id;
  logic        head_short;
  logic [7:0]  head_op;
  logic [7:0]  head_seq;
  logic [1:0]  head_port;
  logic [7:0]  head_conn;
  logic [15:0] head_addr;
  logic [31:0] head_value;

  assign head_valid      = queue_count != 3'd0;
  assign head_entry      = queue_entry[0];
  assign head_counter    = head_entry[82:78];
  assign head_is_counter = head_entry[77];
  assign head_is_ctrl    = head_entry[76];
  assign head_is_id      = head_entry[75];
  assign head_short      = head_entry[74];
  assign head_value      = head_entry[73:42];
  assign head_addr       = head_entry[41:26];
  assign head_conn       = head_entry[25:18];
  assign head_port       = head_entry[17:16];
  assign head_seq        = head_entry[15:8];
  assign head_op         = head_entry[7:0];

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  logic [3:0]        ctrl_q;
  logic [19:0]       event_q;
  logic [19:0][31:0] counter;
  logic              addr_readable;
  logic              addr_writable;
  logic [31:0]       read_value;
  logic              ctrl_write;

  // Counter 5p + k sits at 0x100 + 0x20p + 4k
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= '0;
    else
      event_q <= {evt_reserved[3], evt_error[3], evt_miss[3], evt_hit[3], evt_desc[3],
                  evt_reserved[2], evt_error[2], evt_miss[2], evt_hit[2], evt_desc[2],
                  evt_reserved[1], evt_error[1], evt_miss[1], evt_hit[1], evt_desc[1],
                  evt_reserved[0], evt_error[0], evt_miss[0], evt_hit[0], evt_desc[0]};
  end

  for (genvar index = 0; index < 20; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[index] <= 32'd0;
      else if (event_q[index])
        counter[index] <= counter[index] + 32'd1;
    end
  end

  assign addr_readable = head_is_id || head_is_ctrl || head_is_counter;
  assign addr_writable = head_is_ctrl;

  always_comb begin
    if (head_is_id)
      read_value = DESIGN_ID;
    else if (head_is_ctrl)
      read_value = {28'd0, ctrl_q};
    else if (head_is_counter)
      read_value = counter[head_counter];
    else
      read_value = 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl_q <= CTRL_RESET;
    else if (ctrl_write)
      ctrl_q <= head_value[3:0];
  end

  assign parse_enable = ctrl_q;

  // ==========================================================================
  // Command execution
  // ==========================================================================
  logic        execute;
  logic        head_clear;
  logic        clear_issued;
  logic        clear_start;
  logic        clear_finished;
  logic [3:0]  clear_select;
  logic [3:0]  clr_valid_q;
  logic [7:0]  clr_conn_q;

  assign head_clear     = head_valid && !head_short && (head_op == OP_CLEAR);
  assign clear_select   = 4'b0001 << head_port;
  assign clear_start    = head_clear && !status_pending && !clear_issued && !clear_hold;
  assign clear_finished = clear_issued && ((clr_done & clear_select) != 4'd0);
  assign execute        = head_valid && !status_pending && (head_clear ? clear_finished : 1'b1);
  assign queue_pop      = execute;
  assign ctrl_write     = execute && !head_short && (head_op == OP_WRITE) && addr_writable;

  // Clear request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_issued <= 1'b0;
      clr_valid_q  <= 4'd0;
    end else begin
      clr_valid_q <= clear_start ? clear_select : 4'd0;
      if (clear_start)
        clear_issued <= 1'b1;
      else if (clear_finished)
        clear_issued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start)
      clr_conn_q <= head_conn;
  end

  assign clr_valid  = clr_valid_q;
  assign clr_conn   = clr_conn_q;
  assign clear_busy = clear_issued;

  // Status descriptor
  always_comb begin
    status_next = '0;
    if (head_short) begin
      status_next[75:72] = RESULT_SHORT;
    end else begin
      status_next[91:84] = head_seq;
      status_next[83:76] = head_op;
      case (head_op)
        OP_WRITE: begin
          status_next[75:72] = addr_writable ? RESULT_DONE : RESULT_ADDR;
          status_next[47:32] = head_addr;
          status_next[31:0]  = addr_writable ? head_value : 32'd0;
        end
        OP_READ: begin
          status_next[75:72] = addr_readable ? RESULT_DONE : RESULT_ADDR;
          status_next[47:32] = head_addr;
          status_next[31:0]  = read_value;
        end
        OP_CLEAR: begin
          status_next[75:72] = RESULT_DONE;
          status_next[71:64] = head_conn;
          status_next[63:62] = head_port;
        end
        default: begin
          status_next[75:72] = RESULT_OP;
        end
      endcase
    end
  end

  assign status_load = execute;

endmodule
