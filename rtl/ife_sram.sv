// SRAM wrapper

module ife_sram #(
  parameter int TAG_BITS = 4,
  parameter bit TAGGED   = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                req_valid,
  input  logic                req_write,
  input  logic [10:0]         req_addr,
  input  logic [63:0]         req_wdata,
  input  logic [TAG_BITS-1:0] req_tag,
  output logic [63:0]         rd_data,
  output logic                rd_valid,
  output logic [TAG_BITS-1:0] rd_tag
);

  logic                pack_valid;
  logic                pack_write;
  logic [10:0]         pack_addr;
  logic [63:0]         pack_wdata;
  logic                read_pending;
  logic                memory_enable;
  logic [63:0]         macro_dout;

  // Pack flags
  // Reset synchronously so that the memory enable only moves on a clock edge,
  // because an asynchronous drop in mid-cycle can break the macro's timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_write <= 1'b0;
    end else begin
      pack_valid <= req_valid;
      pack_write <= req_write;
    end
  end

  // Pending read flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= memory_enable & ~pack_write;
      rd_valid     <= read_pending;
    end
  end

  // Pack and capture registers
  always_ff @(posedge clk) begin
    pack_addr  <= req_addr;
    pack_wdata <= req_wdata;
    rd_data    <= macro_dout;
  end

  // Tag pipeline
  // A port with one reader sends tag 0 only, so its macros return a constant.
  if (TAGGED) begin : g_tag
    logic [TAG_BITS-1:0] pack_tag;
    logic [TAG_BITS-1:0] pending_tag;

    always_ff @(posedge clk) begin
      pack_tag    <= req_tag;
      pending_tag <= pack_tag;
      rd_tag      <= pending_tag;
    end
  end else begin : g_untagged
    assign rd_tag = '0;
  end

  // Hold the macro off while scan shifts
  assign memory_enable = pack_valid & ~test_mode;

  // Macro
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (pack_write),
    .A_REN       (~pack_write),
    .A_ADDR      (pack_addr),
    .A_DIN       (pack_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
