// Eight SRAM banks with one read and one write port
module ilkn_banks
  import ilkn_pkg::*;
#(
  parameter bit READ_FIRST = 1'b1
)
(
  input  logic         clock,

  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_accept,

  input  logic         read_valid,
  input  logic [2:0]   read_bank,
  input  logic [7:0]   read_address,
  output logic         read_accept,
  output logic [127:0] read_data
);

  // Resolve a same-bank conflict
  logic conflict;

  assign conflict = write_valid & read_valid & (write_bank == read_bank);

  if (READ_FIRST) begin : read_wins
    assign read_accept  = read_valid;
    assign write_accept = write_valid & ~conflict;
  end else begin : write_wins
    assign read_accept  = read_valid & ~conflict;
    assign write_accept = write_valid;
  end

  // Bank macros
  logic [7:0][127:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : bank
    logic read_here;
    logic write_here;

    assign read_here  = read_accept & (read_bank == 3'(b));
    assign write_here = write_accept & (write_bank == 3'(b));

    ilkn_sram_256x128 ram (
      .clock        (clock),
      .enable       (read_here | write_here),
      .write_enable (write_here),
      .address      (read_here ? read_address : write_address),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // Track the bank of each accepted read
  logic       read_taken;
  logic [2:0] read_taken_bank;

  always_ff @(posedge clock) begin
    read_taken      <= read_accept;
    read_taken_bank <= read_bank;
  end

  // Register the selected bank output
  always_ff @(posedge clock) begin
    if (read_taken)
      read_data <= bank_data[read_taken_bank];
  end

endmodule
