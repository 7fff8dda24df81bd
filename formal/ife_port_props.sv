// Weight port properties

module ife_port_props #(
  parameter int WRITERS = 1,
  parameter int READERS = 5
) (
  input logic               advance,
  input logic [WRITERS-1:0] write_want,
  input logic [READERS-1:0] read_want,
  input logic [READERS-1:0] read_grant,
  input logic               request_valid
);

  logic alone;

  // Find reader 2 asking with nobody else
  assign alone = read_want == READERS'(1 << 2) && write_want == '0;

  // Never leave reader 2 alone in an advancing cycle
  // The second assertion holds by construction here. It fails once request_valid
  // ignores reader 2, and then exactly where the first one fails.
  always_comb begin
    assert (!(advance && alone));
    assert (!(advance && (read_want != '0 || write_want != '0)) || request_valid);
  end

  // Reach reader 2's requests
  always_comb begin
    cover (advance && read_grant[2]);
    cover (advance && read_grant[2] && read_want == READERS'(3 << 2));
  end

endmodule
