// Configuration registers
module cfg_regs
  import ilkn_pkg::*;
(
  input  logic              clock,
  input  logic              reset,

  // Commands from the ingress stream and their credits
  input  logic              command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      command_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              credit_return,

  // Responses to the egress stream
  output logic              response_valid,
  output logic [127:0]      response_data,
  input  logic              response_taken,

  // Status and events
  input  logic              link_up,
  input  logic [LANES-1:0]  word_locked,
  input  logic [LANES-1:0]  frame_locked,
  input  logic              crc24_error,
  input  logic [LANES-1:0]  crc32_error,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              align_lost,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              rx_overflow,
  input  logic              rx_discard,
  input  logic [7:0]        rx_free_count,
  input  logic [7:0]        tx_free_count,

  // Settings
  output logic [11:0]       metaframe_length,
  output logic              lane_restart,
  output logic [6:0]        rx_reserve,
  output logic [4:0]        xoff_threshold,
  output logic              link_error
);

  localparam logic [31:0] ID_VALUE = 32'h494C_4B01;

  localparam logic [7:0] OPCODE_READ  = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h01;
  localparam logic [7:0] ADDRESS_RX_RESERVE     = 8'h02;
  localparam logic [7:0] ADDRESS_XOFF_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h04;
  localparam logic [7:0] ADDRESS_ERROR          = 8'h05;
  localparam logic [7:0] ADDRESS_CRC24_COUNT    = 8'h06;
  localparam logic [7:0] ADDRESS_CRC32_COUNT    = 8'h07;
  localparam logic [7:0] ADDRESS_DISCARD_COUNT  = 8'h08;
  localparam logic [7:0] ADDRESS_FREE           = 8'h09;

  // Keep the command fields that a register uses
  logic [43:0] command_fields;

  assign command_fields = command_data[43:0];

  // Queue the arriving commands
  logic [3:0][43:0] command_entries;
  logic [1:0]       command_write_index;
  logic [1:0]       command_read_index;
  logic [2:0]       command_count;
  logic             command_push;
  logic             execute;

  assign command_push = command_valid & (command_count != 3'd4);

  always_ff @(posedge clock) begin
    if (command_push)
      command_entries[command_write_index] <= command_fields;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      command_write_index <= 2'd0;
      command_read_index <= 2'd0;
      command_count <= 3'd0;
    end else begin
      if (command_push)
        command_write_index <= command_write_index + 2'd1;
      if (execute)
        command_read_index <= command_read_index + 2'd1;
      command_count <= command_count + {2'b00, command_push} - {2'b00, execute};
    end
  end

  // Execute the head command while the response buffer has room
  logic [2:0]  response_count;
  logic [43:0] head;
  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [15:0] tag;
  logic [11:0] write_data;
  logic        address_known;
  logic        opcode_known;
  logic        write;

  assign execute = (command_count != 3'd0) & (response_count != 3'd4);
  assign head = command_entries[command_read_index];
  assign opcode = head[7:0];
  assign address = head[15:8];
  assign tag = head[31:16];
  assign write_data = head[43:32];
  assign address_known = address <= ADDRESS_FREE;
  assign opcode_known = (opcode == OPCODE_READ) | (opcode == OPCODE_WRITE);
  assign write = execute & address_known & (opcode == OPCODE_WRITE);

  // Register the status inputs near the registers
  logic             status_link_up;
  logic [LANES-1:0] status_word_locked;
  logic [LANES-1:0] status_frame_locked;
  logic [7:0]       status_rx_free;
  logic [7:0]       status_tx_free;

  always_ff @(posedge clock) begin
    status_word_locked <= word_locked;
    status_frame_locked <= frame_locked;
    status_rx_free <= rx_free_count;
    status_tx_free <= tx_free_count;
  end

  always_ff @(posedge clock) begin
    if (reset)
      status_link_up <= 1'b0;
    else
      status_link_up <= link_up;
  end

  // Register the error events
  logic             event_crc24;
  logic [LANES-1:0] event_crc32;
  logic             event_overflow;
  logic             event_discard;
  logic             event_align_lost;

  always_ff @(posedge clock) begin
    if (reset) begin
      event_crc24 <= 1'b0;
      event_crc32 <= '0;
      event_overflow <= 1'b0;
      event_discard <= 1'b0;
    end else begin
      event_crc24 <= crc24_error;
      event_crc32 <= crc32_error;
      event_overflow <= rx_overflow;
      event_discard <= rx_discard;
    end
  end

  // Flag alignment loss on every fall of link_up, not at the first alignment
  assign event_align_lost = status_link_up & ~link_up;

  // Count the CRC32 errors of all lanes in one cycle
  logic [3:0] crc32_events;

  always_comb begin
    crc32_events = 4'd0;
    for (int lane = 0; lane < LANES; lane++)
      crc32_events = crc32_events + {3'b000, event_crc32[lane]};
  end

  // Registers
  logic [11:0] control_value;
  logic [6:0]  reserve_value;
  logic [4:0]  threshold_value;
  logic [4:0]  error_flags;
  logic [15:0] crc24_count;
  logic [15:0] crc32_count;
  logic [15:0] discard_count;

  // Read the addressed register
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:             read_value = ID_VALUE;
      ADDRESS_CONTROL:        read_value = {20'h0, control_value};
      ADDRESS_RX_RESERVE:     read_value = {25'h0, reserve_value};
      ADDRESS_XOFF_THRESHOLD: read_value = {27'h0, threshold_value};
      ADDRESS_STATUS:         read_value = {8'h0, status_frame_locked, status_word_locked, 7'h0, status_link_up};
      ADDRESS_ERROR:          read_value = {27'h0, error_flags};
      ADDRESS_CRC24_COUNT:    read_value = {16'h0, crc24_count};
      ADDRESS_CRC32_COUNT:    read_value = {16'h0, crc32_count};
      ADDRESS_DISCARD_COUNT:  read_value = {16'h0, discard_count};
      ADDRESS_FREE:           read_value = {16'h0, status_tx_free, status_rx_free};
      default:                read_value = 32'h0;
    endcase
  end

  // Form the value that a write leaves
  logic [11:0] control_written;
  logic [4:0]  threshold_written;
  logic [4:0]  error_written;
  logic [31:0] written_value;

  assign control_written = (write_data[11:0] < 12'd64) ? 12'd64 : write_data[11:0];
  assign threshold_written = (write_data[4:0] == 5'd0) ? 5'd1 : write_data[4:0];
  assign error_written = error_flags & ~write_data[4:0];

  always_comb begin
    case (address)
      ADDRESS_CONTROL:        written_value = {20'h0, control_written};
      ADDRESS_RX_RESERVE:     written_value = {25'h0, write_data[6:0]};
      ADDRESS_XOFF_THRESHOLD: written_value = {27'h0, threshold_written};
      ADDRESS_ERROR:          written_value = {27'h0, error_written};
      ADDRESS_CRC24_COUNT:    written_value = 32'h0;
      ADDRESS_CRC32_COUNT:    written_value = 32'h0;
      ADDRESS_DISCARD_COUNT:  written_value = 32'h0;
      default:                written_value = read_value;
    endcase
  end

  // Decode the register writes
  logic write_control;
  logic write_reserve;
  logic write_threshold;
  logic write_error;
  logic clear_crc24;
  logic clear_crc32;
  logic clear_discard;

  assign write_control = write & (address == ADDRESS_CONTROL);
  assign write_reserve = write & (address == ADDRESS_RX_RESERVE);
  assign write_threshold = write & (address == ADDRESS_XOFF_THRESHOLD);
  assign write_error = write & (address == ADDRESS_ERROR);
  assign clear_crc24 = write & (address == ADDRESS_CRC24_COUNT);
  assign clear_crc32 = write & (address == ADDRESS_CRC32_COUNT);
  assign clear_discard = write & (address == ADDRESS_DISCARD_COUNT);

  // Update the settings
  always_ff @(posedge clock) begin
    if (reset) begin
      control_value <= 12'h800;
      reserve_value <= 7'd73;
      threshold_value <= 5'd4;
      lane_restart <= 1'b0;
    end else begin
      if (write_control)
        control_value <= control_written;
      if (write_reserve)
        reserve_value <= write_data[6:0];
      if (write_threshold)
        threshold_value <= threshold_written;
      lane_restart <= write_control;
    end
  end

  // Set error flags, an event wins over a clear in the same cycle
  logic [4:0] error_events;

  assign error_events = {event_discard, event_overflow, event_align_lost, |event_crc32, event_crc24};

  always_ff @(posedge clock) begin
    if (reset)
      error_flags <= 5'h0;
    else if (write_error)
      error_flags <= error_written | error_events;
    else
      error_flags <= error_flags | error_events;
  end

  // Count events, an event in the cycle of a clear counts after it
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'h0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Select the clear last, so that the command decode runs beside the adders
  always_ff @(posedge clock) begin
    if (reset) begin
      crc24_count <= 16'h0;
      crc32_count <= 16'h0;
      discard_count <= 16'h0;
    end else begin
      crc24_count <= clear_crc24 ? {15'h0, event_crc24} : saturating_add(crc24_count, {3'b000, event_crc24});
      crc32_count <= clear_crc32 ? {12'h0, crc32_events} : saturating_add(crc32_count, crc32_events);
      discard_count <= clear_discard ? {15'h0, event_discard} : saturating_add(discard_count, {3'b000, event_discard});
    end
  end

  // Buffer the responses
  logic [3:0][64:0] response_entries;
  logic [1:0]       response_write_index;
  logic [1:0]       response_read_index;
  logic [31:0]      response_value;
  logic             response_pop;

  assign response_value = ~(opcode_known & address_known) ? 32'h0 : (write ? written_value : read_value);
  assign response_pop = response_taken & (response_count != 3'd0);

  always_ff @(posedge clock) begin
    if (execute)
      response_entries[response_write_index] <= {~(opcode_known & address_known), response_value, tag, address, opcode};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      response_write_index <= 2'd0;
      response_read_index <= 2'd0;
      response_count <= 3'd0;
      credit_return <= 1'b0;
    end else begin
      if (execute)
        response_write_index <= response_write_index + 2'd1;
      if (response_pop)
        response_read_index <= response_read_index + 2'd1;
      response_count <= response_count + {2'b00, execute} - {2'b00, response_pop};
      credit_return <= execute;
    end
  end

  assign response_valid = response_count != 3'd0;
  assign response_data = {63'h0, response_entries[response_read_index]};

  // Outputs
  assign metaframe_length = control_value;
  assign rx_reserve = reserve_value;
  assign xoff_threshold = threshold_value;
  assign link_error = |error_flags;

endmodule
