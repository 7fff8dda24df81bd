// Weight reader invariants

module ife_weight_read_props (
  input logic              advance,
  input logic [10:0]       tick,
  input logic [10:0]       lead_tick,
  input logic [10:0]       width,
  input logic [3:0]        fetching,
  input logic [3:0]        session_valid,
  input logic [3:0]        active,
  input logic [3:0][3:0]   lane,
  input logic [3:0][10:0]  column,
  input logic [3:0][10:0]  word,
  input logic [3:0][11:0]  fetched,
  input logic [3:0][7:0]   requested,
  input logic [3:0][7:0]   used,
  input logic              writer_want,
  input logic [3:0]        writer_lane,
  input logic              writer_active,
  input logic [10:0]       writer_column
);

  logic [3:0][7:0] stock;
  logic [7:0]      lag;
  logic [10:0]     since;
  logic [4:0]      deficit;

  // Count words held and ticks since the row fetch
  // The readers fetch at lead tick 18, which is tick width + 58 of the row before.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      stock[r] = requested[r] - used[r];
    end
    lag   = requested[2] - requested[3];
    since = (tick >= width + 11'd58) ? tick - (width + 11'd58) : tick + 11'd6;

    deficit = '0;
    for (int r = 0; r < 4; r++) begin
      if (session_valid[r] && fetching[r] && !active[r]) begin
        deficit += 5'(8'd3 - stock[r]);
      end
    end
  end

  always_comb begin

    // Stay idle until the sequencer first advances
    if (!advance) begin
      assert (tick == 11'd0 && lead_tick == 11'd24);
      assert (fetching == '0 && session_valid == '0 && active == '0);
      assert (!writer_want && !writer_active);
    end

    // Keep the lead tick 24 ahead within the row
    assert (tick <= width + 11'd63);
    assert (lead_tick == ((tick < width + 11'd40) ? tick + 11'd24 : tick - (width + 11'd40)));

    // Step the readers and the writer together
    for (int r = 1; r < 4; r++) begin
      assert (active[r] == active[0]);
      assert (column[r] == column[0]);
    end
    assert (writer_active == active[0]);
    assert (writer_column == column[0]);
    assert (!writer_want || writer_lane == 4'd0);

    // Count words, columns and lanes of each reader
    for (int r = 0; r < 4; r++) begin
      assert (lane[r] <= 4'd7);
      assert (word[r] <= width >> 3);
      assert (fetched[r] == 12'(word[r]) * 12'd8);
      assert (fetching[r] == (session_valid[r] && fetched[r] < 12'(width)));
      assert (!active[r] || (column[r] < width && column[r] == tick - 11'd18));
      if (session_valid[r] && active[r]) begin
        assert (lane[r] == 4'(column[r][2:0]));
        assert (writer_lane == lane[r]);
        assert (stock[r] == 8'(word[r]) - 8'(column[r] >> 3));
      end
    end

    // Prefetch between the fetch and the start, and rest after the row
    for (int r = 0; r < 4; r++) begin
      if (session_valid[r] && !active[r]) begin
        if (since != 11'd0 && since <= 11'd24) begin
          assert (fetching[r] && word[r] <= 11'd3 && stock[r] == 8'(word[r]));
        end else begin
          assert (!fetching[r] && word[r] == width >> 3 && stock[r] == 8'd0);
        end
      end
      assert (fetching[r] || (session_valid[r] && active[r]) || stock[r] == 8'd0);
    end

    // Fill every prefetch within 13 ticks of the fetch
    assert ((since >= 11'd13) ? deficit == 5'd0 : 11'(deficit) <= 11'd13 - since);

    // Refill each reader within its word, writer first and reader 0 next
    for (int r = 0; r < 4; r++) begin
      if (session_valid[r] && fetching[r] && active[r]) begin
        assert (stock[r] >= 8'd2 && stock[r] <= 8'd3);
        assert (int'(lane[r]) < r + 2 || stock[r] == 8'd3);
      end
      assert (!fetching[r] || stock[r] <= 8'd3);
    end

    // Keep reader 3 in step with reader 2 and at most three words behind
    assert (session_valid[2] == session_valid[3]);
    assert (used[2] == used[3]);
    assert (lane[2] == lane[3]);
    assert (lag <= 8'd3);
    assert (word[2] - word[3] == 11'(lag));
    assert (fetched[2] - fetched[3] == 12'(lag) * 12'd8);
    assert (!fetching[2] || fetching[3]);
    assert (fetching[3] || lag == 8'd0);
  end

endmodule
