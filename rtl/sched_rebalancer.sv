module sched_rebalancer (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            enable,
  input  logic [15:0]     threshold,
  input  logic [7:0]      held_up,
  input  logic [7:0]      one_bank,
  input  logic            evaluate,
  input  logic [2:0]      rank,
  output logic            move,
  output logic [2:0]      move_from,
  output logic [2:0]      move_bank,
  output logic [2:0]      move_to,
  output logic [2:0]      moves,
  output logic [16*8-1:0] holdup_status
);

  // one bit for each pair of rails i < j
  function automatic int pair(int i, int j);
    return i * (15 - i) / 2 + j - i - 1;
  endfunction

  logic [15:0] holdup_q [8];
  logic [2:0]  moves_q;
  logic        evaluate_q;

  logic [27:0] greater_q;
  logic [27:0] less_q;

  logic [7:0]  is_max;
  logic [7:0]  is_min;
  logic [15:0] max_count;
  logic [15:0] min_count;
  logic [2:0]  max_rail;
  logic [2:0]  min_rail;

  logic [15:0] spread_q;
  logic [2:0]  from_q;
  logic [2:0]  to_q;
  logic [2:0]  bank_q;
  logic        moved_q;

  // hold-up counts
  // the counts clear a cycle after the move, while no advance is due, so the move drives only the owner map
  always_ff @(posedge clk) begin
    if (rst) begin
      moved_q <= 1'b0;
    end else begin
      moved_q <= move;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (rst || start || moved_q) begin
        holdup_q[r] <= '0;
      end else if (held_up[r] && holdup_q[r] != 16'hffff) begin
        holdup_q[r] <= holdup_q[r] + 16'd1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      holdup_status[16*r +: 16] = holdup_q[r];
    end
  end

  // pairwise compares
  // the counts hold still from the advance until the next window opens, so the three stages below see one set of counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        greater_q[pair(i, j)] <= holdup_q[i] > holdup_q[j];
        less_q[pair(i, j)]    <= holdup_q[i] < holdup_q[j];
      end
    end
  end

  // highest and lowest one-bank rail, lowest index on a tie
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      is_max[i] = one_bank[i];
      is_min[i] = one_bank[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i && one_bank[j]) begin
          is_max[i] = is_max[i] && less_q[pair(j, i)];
          is_min[i] = is_min[i] && greater_q[pair(j, i)];
        end
        if (j > i && one_bank[j]) begin
          is_max[i] = is_max[i] && !less_q[pair(i, j)];
          is_min[i] = is_min[i] && !greater_q[pair(i, j)];
        end
      end
    end
  end

  always_comb begin
    max_count = '0;
    min_count = '0;
    max_rail  = '0;
    min_rail  = '0;
    for (int r = 0; r < 8; r++) begin
      max_count = max_count | ({16{is_max[r]}} & holdup_q[r]);
      min_count = min_count | ({16{is_min[r]}} & holdup_q[r]);
      max_rail  = max_rail | ({3{is_max[r]}} & 3'(r));
      min_rail  = min_rail | ({3{is_min[r]}} & 3'(r));
    end
  end

  always_ff @(posedge clk) begin
    spread_q <= max_count - min_count;
    from_q   <= max_rail;
    to_q     <= min_rail;
    bank_q   <= rank + max_rail;
  end

  // move decision
  always_ff @(posedge clk) begin
    if (rst) begin
      evaluate_q <= 1'b0;
    end else begin
      evaluate_q <= evaluate;
    end
  end

  assign move      = evaluate_q && enable && moves_q < 3'd4 && spread_q > threshold;
  assign move_from = from_q;
  assign move_bank = bank_q;
  assign move_to   = to_q;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      moves_q <= '0;
    end else if (move) begin
      moves_q <= moves_q + 3'd1;
    end
  end

  assign moves = moves_q;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(is_max) && $onehot0(is_min));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) move |-> one_bank[move_from] && one_bank[move_to] && move_from != move_to);

endmodule
