// Engine types and constants

package ife_pkg;

  // Row context of one store stream
  typedef struct packed {
    logic       valid;
    logic [3:0] slot;
  } row_t;

  // Row context of one stage
  typedef struct packed {
    logic            valid;
    logic            odd;
    logic            live;
    logic [4:0][2:0] select;
  } stage_t;

  // Everything the engine needs to know about one tick row
  typedef struct packed {
    row_t            win_write;
    row_t            yc_write;
    row_t [4:1]      win_read;
    row_t            w0_write;
    row_t [4:1]      w0_read;
    row_t            w0_read_band;
    row_t            g1_write;
    row_t [4:1]      g1_read;
    row_t            g1_read_band;
    row_t            wg1_write;
    row_t [4:1]      wg1_read;
    row_t            wg1_read_band;
    row_t            g2_write;
    row_t [2:0]      g2_read;
    row_t            g2_read_top;
    row_t            r2_write;
    row_t [2:0]      r2_read;
    row_t            b1_write;
    row_t            b1_read;
    row_t            r1_write;
    row_t [2:0]      r1_read;
    row_t            b0_write;
    row_t            b0_read;
    row_t            yc_read;
    logic            g1_reduce;
    logic            weight;
    stage_t          window;
    stage_t          w0_window;
    stage_t          band0;
    stage_t          g2_reduce;
    stage_t          wg1_window;
    logic            top_blend;
    stage_t          band1;
    stage_t          level1;
    stage_t          output_row;
  } plan_t;

  // Fetch lead of the store readers in ticks
  localparam int LEAD = 24;

  // Stage start ticks, where column 0 reaches each stage
  localparam int WEIGHT_LATENCY = 17;
  localparam int BLEND_LATENCY  = 3;
  localparam int G1_START       = 8;
  localparam int W0_START       = 1 + WEIGHT_LATENCY;
  localparam int EG1_START      = G1_START + 6;
  localparam int L0_START       = EG1_START + 1;
  localparam int B0_START       = L0_START + BLEND_LATENCY;
  localparam int WG1_START      = W0_START + 8;
  localparam int G2_START       = G1_START + 10;
  localparam int WG2_START      = WG1_START + 10;
  localparam int R2_START       = WG2_START + BLEND_LATENCY;
  localparam int EG2_START      = G2_START + 8;
  localparam int L1_START       = EG2_START + 1;
  localparam int B1_START       = L1_START + BLEND_LATENCY;
  localparam int ER2_START      = R2_START + 8;

  function automatic int r1_start(int levels);
    return (levels == 3) ? ER2_START + 1 : WG1_START + BLEND_LATENCY;
  endfunction

  function automatic int f_start(int levels);
    return r1_start(levels) + 7;
  endfunction

endpackage
