// Macro port controller

module ife_port #(
  parameter int WRITERS   = 1,
  parameter int READERS   = 4,
  parameter int WORD_BITS = 128,
  parameter int TAG_BITS  = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                advance,
  input  logic [WRITERS-1:0]                  write_want,
  input  logic [WRITERS-1:0][10:0]            write_address,
  input  logic [WRITERS-1:0][WORD_BITS-1:0]   write_data,
  output logic [WRITERS-1:0]                  write_grant,
  input  logic [READERS-1:0]                  read_want,
  input  logic [READERS-1:0][10:0]            read_address,
  output logic [READERS-1:0]                  read_grant,
  output logic                                request_valid,
  output logic                                request_write,
  output logic [10:0]                         request_address,
  output logic [WORD_BITS-1:0]                request_data,
  output logic [TAG_BITS-1:0]                 request_tag,
  input  logic                                response_valid,
  input  logic [TAG_BITS-1:0]                 response_tag,
  output logic [READERS-1:0]                  returned
);

  // Grant writers first, then readers, lowest index first
  // A writer holds only one spare word, so it cannot wait behind a reader.
  always_comb begin
    write_grant     = '0;
    read_grant      = '0;
    request_valid   = 1'b0;
    request_write   = 1'b0;
    request_address = '0;
    request_data    = write_data[0];
    request_tag     = '0;
    for (int i = READERS - 1; i >= 0; i--) begin
      if (read_want[i]) begin
        read_grant      = READERS'(1) << i;
        request_valid   = 1'b1;
        request_address = read_address[i];
        request_tag     = TAG_BITS'(i);
      end
    end
    for (int i = WRITERS - 1; i >= 0; i--) begin
      if (write_want[i]) begin
        read_grant      = '0;
        write_grant     = WRITERS'(1) << i;
        request_valid   = 1'b1;
        request_write   = 1'b1;
        request_address = write_address[i];
        request_data    = write_data[i];
      end
    end
    request_valid = request_valid & advance;
  end

  // Steer each returned word to its reader
  always_comb begin
    returned = '0;
    if (response_valid) begin
      returned[response_tag] = 1'b1;
    end
  end

  // synopsys translate_off
  always_ff @(posedge clk) begin
    if (rst_n && response_valid && (int'(response_tag) >= READERS)) begin
      $error("%m: read returned to unknown tag %0d", response_tag);
    end
  end
  // synopsys translate_on

endmodule
