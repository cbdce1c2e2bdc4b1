module sched_sequencer #(
  parameter  int DESTS_PER_BANK = 64,
  localparam int LW = $clog2(DESTS_PER_BANK)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            start,
  // only the rank modulo 8 matters here, since N is a multiple of 8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]      set_rank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]      set_cost,
  input  logic [15:0]     set_threshold,
  input  logic            set_rebalance,

  input  logic [2:0]      accepted_count,
  input  logic            last_accepted,
  input  logic [2:0]      dropped_count,
  input  logic [3:0]      completed_count,
  input  logic [3:0]      dropped_cpl_count,
  input  logic [7:0]      ledger_clear_busy,

  input  logic [7:0]      bank_ready,
  input  logic [7:0]      bank_present,

  input  logic [7:0]      credit_valid_q,
  input  logic [4*8-1:0]  credit_count_q,
  input  logic [7:0]      desc_accepted_q,
  input  logic [2*8-1:0]  tag_free_valid,

  output logic            adv,
  output logic            adv_q,
  output logic [7:0]      adv_window,
  output logic [7:0]      rd_go,
  output logic [7:0]      rd_go_late,
  output logic [3*8-1:0]  rd_rail,

  output logic [2:0]      xchg_state,
  output logic            stream_open,
  output logic            ledger_clear,
  output logic [15:0]     outstanding,
  output logic [15:0]     dropped_cpl,
  output logic [15:0]     dropped_desc,
  output logic [31:0]     owner_status,
  output logic [LW-1:0]   phase,
  output logic [2:0]      moves,
  output logic [16*8-1:0] credit_status,
  output logic [16*8-1:0] holdup_status
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] RUN   = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] DONE  = 3'd4;

  localparam logic [7:0] TAGS    = 8'd128;
  localparam logic [2:0] ENTRIES = 3'd4;

  // exchange state
  logic [2:0]  state_q;
  logic [2:0]  state_d;
  logic [6:0]  clear_cycles_q;
  logic [15:0] outstanding_q;
  logic [4:0]  outstanding_step_q;
  logic [3:0]  dropped_cpl_step_q;
  logic [2:0]  dropped_desc_step_q;
  logic [15:0] dropped_cpl_q;
  logic [15:0] dropped_desc_q;

  // per-rail resources
  logic [15:0] credit_q [8];
  logic [7:0]  spare_tags_q [8];
  logic [2:0]  spare_entries_q [8];

  // settings
  logic [2:0]  rank_q;
  logic [7:0]  cost_q;
  logic [15:0] threshold_q;
  logic        rebalance_q;

  // owner map
  logic [2:0]  owner_q [8];
  logic        mapped_q;
  logic [7:0]  has_first_q;
  logic [7:0]  has_second_q;
  logic [2:0]  second_bank_q [8];
  logic [7:0]  turn_q;

  // advance decision
  logic          window_q;
  logic          window_d;
  logic [7:0]    bank_window_q;
  logic [1:0]    holdoff_q;
  logic [7:0]    rail_ok_q;
  logic [7:0]    first_slot_q;
  logic [7:0]    late_slot_q;
  logic [1:0]    chunks_q [8];
  logic [7:0]    split_q;
  logic [1:0]    chunks_used_q [8];
  logic [7:0]    split_used_q;
  logic [LW-1:0] phase_q;

  logic          gated_clk;
  logic          gate_enable;

  logic          move;
  logic [2:0]    move_from;
  logic [2:0]    move_to;
  logic [2:0]    moved_bank;
  logic [7:0]    held_up;

  // clock gate
  // credits, tags, entries and the exchange state stay on the free clock because their inputs have no ready
  assign gate_enable = rst | start | (|bank_present) | window_q | (holdoff_q != 2'd0);

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // state machine
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (start) state_d = CLEAR;
      end
      CLEAR: begin
        if (clear_cycles_q[6] && ledger_clear_busy == 8'd0) state_d = RUN;
      end
      RUN: begin
        if (last_accepted) state_d = DRAIN;
      end
      // the ingress may count a beat a cycle after it reports the last one, so wait for that count too
      DRAIN: begin
        if (outstanding_q == 16'd0 && outstanding_step_q == 5'd0 && accepted_count == 3'd0) state_d = DONE;
      end
      DONE: begin
        if (start) state_d = CLEAR;
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= IDLE;
      clear_cycles_q <= '0;
    end else begin
      state_q <= state_d;
      if (state_q != CLEAR) begin
        clear_cycles_q <= '0;
      end else if (!clear_cycles_q[6]) begin
        clear_cycles_q <= clear_cycles_q + 7'd1;
      end
    end
  end

  assign xchg_state   = state_q;
  assign stream_open  = state_q == RUN;
  assign ledger_clear = state_q == CLEAR;

  // outstanding and dropped counts
  // the counts arrive late in the cycle, so they are registered before they are added
  logic [16:0] dropped_cpl_sum;
  logic [16:0] dropped_desc_sum;

  assign dropped_cpl_sum  = {1'b0, dropped_cpl_q} + 17'(dropped_cpl_step_q);
  assign dropped_desc_sum = {1'b0, dropped_desc_q} + 17'(dropped_desc_step_q);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      outstanding_q       <= '0;
      outstanding_step_q  <= '0;
      dropped_cpl_q       <= '0;
      dropped_cpl_step_q  <= '0;
      dropped_desc_q      <= '0;
      dropped_desc_step_q <= '0;
    end else begin
      outstanding_step_q  <= 5'(accepted_count) - 5'(dropped_count) - 5'(completed_count);
      outstanding_q       <= outstanding_q + {{11{outstanding_step_q[4]}}, outstanding_step_q};
      dropped_cpl_step_q  <= dropped_cpl_count;
      dropped_desc_step_q <= dropped_count;
      dropped_cpl_q       <= dropped_cpl_sum[16] ? 16'hffff : dropped_cpl_sum[15:0];
      dropped_desc_q      <= dropped_desc_sum[16] ? 16'hffff : dropped_desc_sum[15:0];
    end
  end

  assign outstanding  = outstanding_q;
  assign dropped_cpl  = dropped_cpl_q;
  assign dropped_desc = dropped_desc_q;

  // credit returns
  // the returns are registered again here, so that the wire from the rail band has a cycle of its own
  logic [7:0]     credit_valid_in_q;
  logic [4*8-1:0] credit_count_in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid_in_q <= '0;
      credit_count_in_q <= '0;
    end else begin
      credit_valid_in_q <= credit_valid_q;
      credit_count_in_q <= credit_count_q;
    end
  end

  // credits, tags and entries
  // the debit and the reservations land a cycle after the advance, which the four-cycle phase hides
  logic [16:0] credit_left [8];
  logic [12:0] credit_left_up [8];
  logic [4:0]  credit_low [8];
  logic [16:0] credit_sum [8];
  logic [8:0]  spare_tags_sum [8];
  logic [3:0]  spare_entries_sum [8];
  logic [8:0]  debit [8];
  logic [1:0]  reserve [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      reserve[r] = adv_q ? chunks_used_q[r] : 2'd0;
      debit[r]   = 9'd0;
      if (reserve[r][0]) debit[r] = {1'b0, cost_q};
      if (reserve[r][1]) debit[r] = {cost_q, 1'b0};
      credit_left[r]       = {1'b0, credit_q[r]} - 17'(debit[r]);
      credit_left_up[r]    = credit_left[r][16:4] + 13'd1;
      credit_low[r]        = {1'b0, credit_left[r][3:0]} + {1'b0, credit_valid_in_q[r] ? credit_count_in_q[4*r +: 4] : 4'd0};
      credit_sum[r]        = credit_low[r][4] ? {credit_left_up[r], credit_low[r][3:0]} : {credit_left[r][16:4], credit_low[r][3:0]};
      spare_tags_sum[r]    = {1'b0, spare_tags_q[r]} + 9'(tag_free_valid[2*r]) + 9'(tag_free_valid[2*r+1]) - 9'(reserve[r]);
      spare_entries_sum[r] = {1'b0, spare_entries_q[r]} + 4'(desc_accepted_q[r]) - 4'(reserve[r]);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (rst) begin
        credit_q[r]        <= '0;
        spare_tags_q[r]    <= TAGS;
        spare_entries_q[r] <= ENTRIES;
      end else begin
        credit_q[r]        <= credit_sum[r][16] ? 16'hffff : credit_sum[r][15:0];
        spare_tags_q[r]    <= spare_tags_sum[r][7:0];
        spare_entries_q[r] <= spare_entries_sum[r][2:0];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      credit_status[16*r +: 16] = credit_q[r];
    end
  end

  // settings and owner map
  // a move lands at the end of the second cycle after its advance, after the banks have tagged that phase's reads
  // and before the next phase's slots are registered
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rank_q       <= '0;
      cost_q       <= '0;
      threshold_q  <= '0;
      rebalance_q  <= 1'b0;
      mapped_q     <= 1'b0;
      has_first_q  <= '0;
      has_second_q <= '0;
      turn_q       <= '0;
      for (int b = 0; b < 8; b++) begin
        owner_q[b]       <= '0;
        second_bank_q[b] <= '0;
      end
    end else if (start) begin
      rank_q       <= set_rank[2:0];
      cost_q       <= set_cost;
      threshold_q  <= set_threshold;
      rebalance_q  <= set_rebalance;
      mapped_q     <= 1'b1;
      has_first_q  <= '1;
      has_second_q <= '0;
      turn_q       <= '0;
      for (int b = 0; b < 8; b++) begin
        owner_q[b]       <= 3'(b) - set_rank[2:0];
        second_bank_q[b] <= '0;
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (adv_q && split_used_q[r]) turn_q[r] <= !turn_q[r];
      end
      if (move) begin
        has_first_q[move_from] <= 1'b0;
        has_second_q[move_to]  <= 1'b1;
        second_bank_q[move_to] <= moved_bank;
        owner_q[moved_bank]    <= move_to;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rd_rail[3*b +: 3]      = owner_q[b];
      owner_status[4*b +: 4] = {mapped_q, owner_q[b]};
    end
  end

  // registered compares and slot choice
  logic [7:0] ready_first;
  logic [7:0] ready_second;
  logic [7:0] cover_one;
  logic [7:0] cover_two;
  logic [7:0] take_first;
  logic [7:0] take_second;
  logic [7:0] rail_ok_d;
  logic [7:0] first_slot_d;
  logic [7:0] late_slot_d;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ready_first[r]  = has_first_q[r] && bank_ready[3'(rank_q + 3'(r))];
      ready_second[r] = has_second_q[r] && bank_ready[second_bank_q[r]];
      cover_one[r]    = credit_q[r] >= {8'd0, cost_q} && spare_tags_q[r] != 8'd0 && spare_entries_q[r] != 3'd0;
      cover_two[r]    = credit_q[r] >= {7'd0, cost_q, 1'b0} && spare_tags_q[r] >= 8'd2 && spare_entries_q[r] >= 3'd2;
      take_first[r]   = ready_first[r] && (!ready_second[r] || cover_two[r] || !turn_q[r]);
      take_second[r]  = ready_second[r] && (!ready_first[r] || cover_two[r] || turn_q[r]);
      rail_ok_d[r]    = !(ready_first[r] || ready_second[r]) || cover_one[r];
    end
    for (int b = 0; b < 8; b++) begin
      first_slot_d[b] = take_first[3'(3'(b) - rank_q)];
      late_slot_d[b]  = 1'b0;
      for (int r = 0; r < 8; r++) begin
        if (take_second[r] && second_bank_q[r] == 3'(b)) late_slot_d[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    rail_ok_q    <= rail_ok_d;
    first_slot_q <= first_slot_d;
    late_slot_q  <= late_slot_d;
    split_q      <= ready_first & ready_second & ~cover_two;
    split_used_q <= split_q;
    for (int r = 0; r < 8; r++) begin
      chunks_q[r]      <= {1'b0, take_first[r]} + {1'b0, take_second[r]};
      chunks_used_q[r] <= chunks_q[r];
    end
  end

  // phase advance
  // kept to an and of registered terms, because it steers every bank's sram address in the same cycle
  assign adv   = window_q && (&rail_ok_q);
  assign rd_go = {8{adv}} & first_slot_q;

  assign window_d = !adv && holdoff_q <= 2'd1 && (state_d == RUN || state_d == DRAIN) && (|bank_present);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      adv_q         <= 1'b0;
      rd_go_late    <= '0;
      window_q      <= 1'b0;
      bank_window_q <= '0;
      holdoff_q  <= '0;
    end else begin
      adv_q         <= adv;
      rd_go_late    <= {8{adv}} & late_slot_q;
      window_q      <= window_d;
      bank_window_q <= {8{window_d}};
      if (adv) begin
        holdoff_q <= 2'd3;
      end else if (holdoff_q != 2'd0) begin
        holdoff_q <= holdoff_q - 2'd1;
      end
    end
  end

  // one copy of the window per bank, because the banks span the die
  assign adv_window = bank_window_q;

  // phase number
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      phase_q <= '0;
    end else if (adv_q) begin
      phase_q <= phase_q == LW'(DESTS_PER_BANK - 1) ? '0 : phase_q + 1'b1;
    end
  end

  assign phase = phase_q;

  // rebalancing
  assign held_up = {8{window_q}} & ~rail_ok_q;

  sched_rebalancer u_rebalancer (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (start),
    .enable        (rebalance_q),
    .threshold     (threshold_q),
    .held_up       (held_up),
    .one_bank      (has_first_q & ~has_second_q),
    .evaluate      (adv_q),
    .rank          (rank_q),
    .move          (move),
    .move_from     (move_from),
    .move_bank     (moved_bank),
    .move_to       (move_to),
    .moves         (moves),
    .holdup_status (holdup_status)
  );

  // invariants
  for (genvar r = 0; r < 8; r++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) spare_tags_q[r] <= TAGS);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) spare_entries_q[r] <= ENTRIES);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !spare_tags_sum[r][8] && !spare_entries_sum[r][3]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !credit_left[r][16]);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) outstanding_step_q[4] |-> outstanding_q >= 16'(5'(-outstanding_step_q)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) adv |-> !$past(adv) && !$past(adv, 2) && !$past(adv, 3));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_go_late != 8'd0 |-> adv_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (first_slot_q & late_slot_q) == 8'd0);

endmodule
