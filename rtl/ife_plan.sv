// Row plan

module ife_plan #(
  parameter int LEVELS    = 3,
  parameter int FIRST_ROW = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           step,
  input  logic [10:0]    height,
  output ife_pkg::plan_t plan
);

  import ife_pkg::*;

  localparam int DELAY     = (LEVELS == 3) ? 13 : 5;
  localparam int G1_SLOTS  = (LEVELS == 3) ? 5 : 4;
  localparam int STORES    = 10;

  // Store rows: written row = floor((y - OFFSET) / DIVIDE), SLOTS slots
  localparam int WIN = 0;
  localparam int YC  = 1;
  localparam int W0  = 2;
  localparam int G1  = 3;
  localparam int WG1 = 4;
  localparam int G2  = 5;
  localparam int R2  = 6;
  localparam int B1  = 7;
  localparam int R1  = 8;
  localparam int B0  = 9;

  localparam int OFFSET [STORES] = '{0, 0, 1, 2, 3, 6, 7, 10, DELAY - 2, 4};
  localparam int DIVIDE [STORES] = '{1, 1, 1, 2, 2, 4, 4, 2, 2, 1};
  localparam int SLOTS  [STORES] = '{5, DELAY + 2, 5, G1_SLOTS, 5, 4, 4, 2, 4, DELAY - 2};

  function automatic int first_slot(int store);
    int numerator;
    int row;
    numerator = FIRST_ROW - OFFSET[store];
    row = (numerator >= 0) ? numerator / DIVIDE[store] : -((-numerator + DIVIDE[store] - 1) / DIVIDE[store]);
    return ((row % SLOTS[store]) + SLOTS[store]) % SLOTS[store];
  endfunction

  logic [10:0]              row;
  logic [STORES-1:0][3:0]   slot;

  // Keep only the bits that count SLOTS, because a slot never reaches the others
  function automatic logic [3:0] slot_bits(int store, logic [3:0] value);
    return value & 4'((1 << $clog2(SLOTS[store])) - 1);
  endfunction

  // Count rows and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 11'(FIRST_ROW);
      for (int s = 0; s < STORES; s++) begin
        slot[s] <= 4'(first_slot(s));
      end
    end else if (clear) begin
      row <= 11'(FIRST_ROW);
      for (int s = 0; s < STORES; s++) begin
        slot[s] <= 4'(first_slot(s));
      end
    end else if (step) begin
      row <= row + 11'd1;
      for (int s = 0; s < STORES; s++) begin
        if (((12'(row) + 12'd1 - 12'(OFFSET[s])) & 12'(DIVIDE[s] - 1)) == 12'd0) begin
          slot[s] <= slot_bits(s, (slot[s] == 4'(SLOTS[s] - 1)) ? 4'd0 : slot[s] + 4'd1);
        end
      end
    end
  end

  // Slot of the row k below the written row
  function automatic logic [3:0] below(int store, int k);
    int value;
    value = int'(slot[store]) - k;
    if (value < 0) begin
      value = value + SLOTS[store];
    end
    if (value >= SLOTS[store]) begin
      value = value - SLOTS[store];
    end
    return slot_bits(store, 4'(value));
  endfunction

  // Physical row that holds logical row top - d after mirroring
  function automatic logic [2:0] mirror_select(int top, int d, int size);
    int logical;
    int physical;
    logic [2:0] selected;
    logical = top - d;
    if (logical < 0) begin
      physical = -logical;
    end else if (logical > size - 1) begin
      physical = 2 * (size - 1) - logical;
    end else begin
      physical = logical;
    end

    // Take bit 0 from d, because mirroring keeps the parity of the offset
    selected    = 3'(top - physical);
    selected[0] = 1'(d);
    return selected;
  endfunction

  function automatic row_t make_row(logic valid, logic [3:0] row_slot);
    row_t value;
    value.valid = valid;
    value.slot  = row_slot;
    return value;
  endfunction

  function automatic logic in_range(int value, int size);
    return (value >= 0) && (value < size);
  endfunction

  plan_t next;

  always_comb begin
    int y;
    int h0;
    int h1;
    int h2;
    int g1_top;
    int g1_adjust;
    int wg1_top;
    int g2_top;
    int r2_top;
    int r1_top;
    int band0_base;
    logic window_needed;
    logic w0_stage;
    logic g2_stage;
    logic wg2_stage;
    logic band1_stage;
    logic level1_stage;
    logic output_stage;

    y  = int'(row);
    h0 = int'(height);
    h1 = h0 / 2;
    h2 = h0 / 4;

    next = '0;

    // Level 0 window, weights and delays
    window_needed = (y >= 1) && (y <= h0 + 3);
    // The delay store is written in the window's rows, so it carries only its slot
    next.win_write     = make_row(y < h0, slot[WIN]);
    next.yc_write.slot = slot[YC];
    for (int p = 1; p <= 4; p++) begin
      next.win_read[p] = make_row(window_needed && in_range(y - p, h0), below(WIN, p));
    end
    next.g1_reduce    = (y % 2 == 0) && (y >= 2) && (y <= h0);
    next.weight       = (y >= 1) && (y <= h0);
    next.window.valid = window_needed;
    for (int d = 0; d < 5; d++) begin
      next.window.select[d] = mirror_select(y, d, h0);
    end

    w0_stage = (y % 2 == 1) && (y >= 3) && (y <= h0 + 1);
    next.w0_write = make_row(next.weight, slot[W0]);
    for (int p = 1; p <= 4; p++) begin
      next.w0_read[p] = make_row(w0_stage && in_range(y - 1 - p, h0), below(W0, p));
    end
    next.w0_window.valid = w0_stage;
    for (int d = 0; d < 5; d++) begin
      next.w0_window.select[d] = mirror_select(y - 1, d, h0);
    end

    // Level 0 band from the level 1 Gaussian
    next.band0.valid = (y >= 4) && (y <= h0 + 3);
    next.band0.odd   = (y % 2 == 1);
    // The band reads the same row as reader 3, so only its valid flag is kept
    next.w0_read_band.valid = next.band0.valid;
    next.b0_write     = make_row(next.band0.valid, slot[B0]);
    g1_top     = (y - 1) >>> 1;
    g1_adjust  = y % 2;
    band0_base = y % 2;
    for (int i = 0; i < 3; i++) begin
      next.band0.select[i] = mirror_select(g1_top, band0_base + 2 - i, h1);
    end

    g2_stage = (y % 4 == 2) && (y >= 6) && (y <= h0 + 2);
    next.g1_write = make_row(next.g1_reduce, slot[G1]);
    for (int p = 1; p <= 4; p++) begin
      next.g1_read[p] = make_row(in_range(g1_top - p, h1) && (g2_stage || (next.band0.valid && p <= 3)),
                                 below(G1, p - g1_adjust));
    end
    next.g2_reduce.valid = g2_stage;
    for (int d = 0; d < 5; d++) begin
      next.g2_reduce.select[d] = mirror_select(g1_top, d, h1);
    end

    if (LEVELS == 3) begin
      // Level 1 weights and level 2 top
      wg1_top   = (y - 3) >>> 1;
      wg2_stage = (y % 4 == 3) && (y >= 7) && (y <= h0 + 3);
      next.wg1_write = make_row(w0_stage, slot[WG1]);
      for (int p = 1; p <= 4; p++) begin
        next.wg1_read[p] = make_row(wg2_stage && in_range(wg1_top - p, h1), below(WG1, p));
      end
      next.wg1_window.valid = wg2_stage;
      for (int d = 0; d < 5; d++) begin
        next.wg1_window.select[d] = mirror_select(wg1_top, d, h1);
      end
      next.top_blend   = wg2_stage;
      next.g2_write    = make_row(g2_stage, slot[G2]);
      next.g2_read_top = make_row(wg2_stage, below(G2, 0));
      next.r2_write    = make_row(wg2_stage, slot[R2]);

      // Level 1 band
      g2_top      = (y - 6) >>> 2;
      band1_stage = (y % 2 == 0) && (y >= 10) && (y <= h0 + 8);
      next.band1.valid = band1_stage;
      next.band1.odd   = (y % 4 == 0);
      next.band1.live  = (y % 4 == 2);
      for (int p = 0; p < 3; p++) begin
        next.g2_read[p] = make_row(band1_stage && in_range(g2_top - p, h2) && ((p != 0) || (y % 4 != 2)), below(G2, p));
      end
      for (int i = 0; i < 3; i++) begin
        next.band1.select[i] = mirror_select(g2_top, 2 - i, h2);
      end
      next.g1_read_band  = make_row(band1_stage, below(G1, 4));
      next.wg1_read_band = make_row(band1_stage, below(WG1, 3));
      next.b1_write      = make_row(band1_stage, slot[B1]);

      // Level 1 reconstruction
      r2_top       = (y - 7) >>> 2;
      level1_stage = (y % 2 == 1) && (y >= 11) && (y <= h0 + 9);
      next.level1.valid = level1_stage;
      next.level1.odd   = (y % 4 == 1);
      next.level1.live  = (y % 4 == 3);
      for (int p = 0; p < 3; p++) begin
        next.r2_read[p] = make_row(level1_stage && in_range(r2_top - p, h2) && ((p != 0) || (y % 4 != 3)), below(R2, p));
      end
      for (int i = 0; i < 3; i++) begin
        next.level1.select[i] = mirror_select(r2_top, 2 - i, h2);
      end
      next.b1_read  = make_row(level1_stage, below(B1, 0));
      next.r1_write = make_row(level1_stage, slot[R1]);
    end else begin
      // Level 1 is the top
      next.level1.valid = w0_stage;
      next.g1_read_band = make_row(w0_stage, below(G1, 0));
      next.r1_write     = make_row(w0_stage, slot[R1]);
    end

    // Output rows
    r1_top       = (y - (DELAY - 2)) >>> 1;
    output_stage = (y >= DELAY) && (y <= h0 + DELAY - 1);
    next.output_row.valid = output_stage;
    next.output_row.odd   = ((y - DELAY) % 2 != 0);
    next.output_row.live  = ((y - DELAY) % 2 == 0);
    for (int p = 0; p < 3; p++) begin
      next.r1_read[p] = make_row(output_stage && in_range(r1_top - p, h1) && ((p != 0) || ((y - DELAY) % 2 != 0)), below(R1, p));
    end
    for (int i = 0; i < 3; i++) begin
      next.output_row.select[i] = mirror_select(r1_top, 2 - i, h1);
    end
    next.b0_read = make_row(output_stage, below(B0, DELAY - 4));

    // The delay store is read in the band's rows, so it keeps only its slot
    next.yc_read.slot = below(YC, DELAY);
  end

  always_ff @(posedge clk) begin
    plan <= next;
  end

endmodule
