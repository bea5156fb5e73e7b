// Receive lane capture
module rx_capture
  import ilkn_pkg::*;
(
  input  logic         rx_clock,
  input  logic         rx_reset,
  input  logic [15:0]  lane_data,
  input  logic [3:0]   read_pointer,
  input  logic         read_active,
  output logic [3:0]   write_pointer,
  output logic         write_active,
  output logic [255:0] entries
);

  // Capture the lane at the pins
  logic [15:0] capture_q;

  always_ff @(posedge rx_clock) begin
    capture_q <= lane_data;
  end

  // Synchronize the read side
  logic [3:0] read_pointer_seen;
  logic       read_active_seen;

  ilkn_sync #(.WIDTH(4)) read_pointer_sync (
    .clock    (rx_clock),
    .data_in  (read_pointer),
    .data_out (read_pointer_seen)
  );

  ilkn_sync #(.WIDTH(1)) read_active_sync (
    .clock    (rx_clock),
    .data_in  (read_active),
    .data_out (read_active_seen)
  );

  // Clear the write pointer three cycles after write_active falls in a reset of this side, so that
  // the read side has stopped before it can see the pointer jump. A read side in reset reads
  // nothing, and its reset clears the pointer at once.
  logic       write_active_q;
  logic [1:0] idle_q;
  logic       pointer_clear;

  assign pointer_clear = (!write_active_q && idle_q[1]) || !read_active_seen;

  always_ff @(posedge rx_clock) begin
    if (rx_reset)
      write_active_q <= 1'b0;
    else
      write_active_q <= read_active_seen && (write_active_q || idle_q[1]);
  end

  always_ff @(posedge rx_clock) begin
    idle_q <= {idle_q[0] && !write_active_q, !write_active_q};
  end

  // Pack two words into one entry, the first in bits 15:0
  logic        second_word_q;
  logic [15:0] first_word_q;

  always_ff @(posedge rx_clock) begin
    if (!write_active_q)
      second_word_q <= 1'b0;
    else
      second_word_q <= !second_word_q;
  end

  always_ff @(posedge rx_clock) begin
    if (!second_word_q)
      first_word_q <= capture_q;
  end

  // Write the FIFO unless it is full
  logic [3:0]       write_count_q;
  logic [3:0]       write_pointer_q;
  logic [7:0][31:0] entry_q;
  logic             fifo_full;
  logic             entry_write;
  logic [3:0]       write_count_next;

  assign fifo_full        = (write_pointer_q == {~read_pointer_seen[3:2], read_pointer_seen[1:0]});
  assign entry_write      = write_active_q && read_active_seen && second_word_q && !fifo_full;
  assign write_count_next = write_count_q + 4'd1;

  always_ff @(posedge rx_clock) begin
    if (pointer_clear) begin
      write_count_q   <= 4'd0;
      write_pointer_q <= 4'd0;
    end else if (entry_write) begin
      write_count_q   <= write_count_next;
      write_pointer_q <= write_count_next ^ {1'b0, write_count_next[3:1]};
    end
  end

  always_ff @(posedge rx_clock) begin
    if (entry_write)
      entry_q[write_count_q[2:0]] <= {capture_q, first_word_q};
  end

  assign write_pointer = write_pointer_q;
  assign write_active  = write_active_q;
  assign entries       = entry_q;

endmodule
