module sched_bank #(
  parameter int DESTS_PER_BANK = 64,
  parameter int BANK           = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [8:0]   rank,

  input  logic         wq_valid,
  input  logic         wq_valid2,
  input  logic [127:0] wq_desc,
  input  logic [127:0] wq_desc2,
  output logic [1:0]   wq_pop,

  input  logic         adv_q,
  input  logic         adv_window,
  input  logic         rd_go,
  input  logic         rd_go_late,
  input  logic [2:0]   rd_rail,

  output logic         next_ready,
  output logic         any_present,

  output logic         rd_valid,
  output logic [2:0]   rd_target,
  output logic [127:0] rd_data
);

  localparam int LW = $clog2(DESTS_PER_BANK);

  // per-destination queue state
  logic [3:0]    count [DESTS_PER_BANK];
  logic [2:0]    wptr  [DESTS_PER_BANK];
  logic [2:0]    rptr  [DESTS_PER_BANK];
  logic [LW-1:0] local_index;

  // precomputed read of the current phase
  logic [LW+1:0] next_addr_q;
  logic          next_hi_q;

  logic          rd_go_q;
  logic          rd_go_late_q;
  logic          read_hi_q;
  logic [2:0]    read_rail_q;
  logic          state_changed_q;

  logic          gclk;
  logic          work;

  logic [LW-1:0] head_local;
  logic [2:0]    head_wptr;
  logic          head_hi;
  logic          head_lo;
  logic          head_same;
  logic          hold_lo;
  logic          hold_hi;
  logic          head_write;
  logic          second_write;
  logic          write_lo;
  logic          write_hi;
  logic [1:0]    write_slot_lo;
  logic          read_commit;
  logic          read_lo;
  logic          read_hi;

  logic          sram_lo_ce;
  logic [7:0]    sram_lo_addr;
  logic [127:0]  sram_lo_wdata;
  logic [127:0]  sram_lo_rdata;
  logic          sram_hi_ce;
  logic [7:0]    sram_hi_addr;
  logic [127:0]  sram_hi_wdata;
  logic [127:0]  sram_hi_rdata;

  logic [LW-1:0] start_group;
  logic [LW-1:0] start_local;
  logic [DESTS_PER_BANK-1:0] nonempty;
  logic [DESTS_PER_BANK-1:0] take;

  // write decision per destination
  logic [DESTS_PER_BANK-1:0] head_sel;
  logic [DESTS_PER_BANK-1:0] free_hi;
  logic [DESTS_PER_BANK-1:0] accept_one;
  logic [DESTS_PER_BANK-1:0] accept_two;
  logic [DESTS_PER_BANK-1:0] write_one;
  logic [DESTS_PER_BANK-1:0] write_two;

  // count after the read, and after one or two writes
  logic [3:0]    count_base  [DESTS_PER_BANK];
  logic [3:0]    count_plus1 [DESTS_PER_BANK];
  logic [3:0]    count_plus2 [DESTS_PER_BANK];

  // unit clock gate
  assign work = start
             || wq_valid
             || (adv_window && next_ready)
             || adv_q
             || rd_go_late
             || rd_go_q
             || rd_go_late_q
             || rd_valid
             || state_changed_q;

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rst || work),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // write decision
  assign head_local = wq_desc[3 +: LW];
  assign head_same  = wq_desc2[3 +: LW] == head_local;
  assign head_wptr  = wptr[head_local];
  assign head_hi    = head_wptr[0];

  // formed apart from head_hi, so that each sram's data select has its own driver
  assign head_lo = |(head_sel & ~free_hi);

  // an sram that may be read this cycle takes no write, so the late rd_go
  // only has to steer the address select and chip enable
  assign hold_lo = ((adv_window && next_ready) || rd_go_late) && !next_hi_q;
  assign hold_hi = ((adv_window && next_ready) || rd_go_late) && next_hi_q;

  // decided per destination, so that the pop, the counts and the sram
  // enables need not wait for the head's lookup or the data select
  always_comb begin
    for (int i = 0; i < DESTS_PER_BANK; i++) begin
      head_sel[i]   = head_local == LW'(i);
      free_hi[i]    = wptr[i][0];
      accept_one[i] = !count[i][3] && !(free_hi[i] ? hold_hi : hold_lo);
      accept_two[i] = count[i][2:0] != 3'd7 && !(free_hi[i] ? hold_lo : hold_hi);
      write_one[i]  = wq_valid && head_sel[i] && accept_one[i];
      write_two[i]  = write_one[i] && wq_valid2 && head_same && accept_two[i];
    end
  end

  assign head_write   = |write_one;
  assign second_write = |write_two;

  assign wq_pop = {second_write, head_write && !second_write};

  assign write_lo = |(write_one & ~free_hi) || |(write_two & free_hi);
  assign write_hi = |(write_one & free_hi) || |(write_two & ~free_hi);

  assign write_slot_lo = head_wptr[2:1] + {1'b0, head_wptr[0]};

  // read steering
  assign read_lo = (rd_go || rd_go_late) && !next_hi_q;
  assign read_hi = (rd_go || rd_go_late) && next_hi_q;

  assign sram_lo_ce    = write_lo || read_lo;
  assign sram_lo_addr  = read_lo ? 8'(next_addr_q) : 8'({head_local, write_slot_lo});
  assign sram_lo_wdata = head_hi ? wq_desc2 : wq_desc;

  assign sram_hi_ce    = write_hi || read_hi;
  assign sram_hi_addr  = read_hi ? 8'(next_addr_q) : 8'({head_local, head_wptr[2:1]});
  assign sram_hi_wdata = head_lo ? wq_desc2 : wq_desc;

  sched_sram_256x128 u_sram_lo (
    .clk   (gclk),
    .ce    (sram_lo_ce),
    .we    (write_lo),
    .addr  (sram_lo_addr),
    .wdata (sram_lo_wdata),
    .rdata (sram_lo_rdata)
  );

  sched_sram_256x128 u_sram_hi (
    .clk   (gclk),
    .ce    (sram_hi_ce),
    .we    (write_hi),
    .addr  (sram_hi_addr),
    .wdata (sram_hi_wdata),
    .rdata (sram_hi_rdata)
  );

  // queue pointers and counts
  assign read_commit = rd_go_q || rd_go_late;

  always_comb begin
    for (int i = 0; i < DESTS_PER_BANK; i++) begin
      take[i]        = read_commit && local_index == LW'(i);
      count_base[i]  = count[i] - {3'b0, take[i]};
      count_plus1[i] = count_base[i] + 4'd1;
      count_plus2[i] = count_base[i] + 4'd2;
    end
  end

  // the write decision of each destination only selects among counts formed before it
  always_ff @(posedge gclk) begin
    for (int i = 0; i < DESTS_PER_BANK; i++) begin
      if (rst) begin
        count[i] <= '0;
        wptr[i]  <= '0;
        rptr[i]  <= '0;
      end else begin
        if (write_two[i]) begin
          count[i] <= count_plus2[i];
          wptr[i]  <= wptr[i] + 3'd2;
        end else if (write_one[i]) begin
          count[i] <= count_plus1[i];
          wptr[i]  <= wptr[i] + 3'd1;
        end else begin
          count[i] <= count_base[i];
        end
        if (take[i]) begin
          rptr[i] <= rptr[i] + 3'd1;
        end
      end
    end
  end

  // local index of the current phase
  assign start_group = LW'(rank[8:3] % DESTS_PER_BANK);
  assign start_local = int'(rank[2:0]) <= BANK                   ? start_group :
                       start_group == LW'(DESTS_PER_BANK - 1) ? '0 :
                                                                start_group + 1'b1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      local_index <= '0;
    end else if (start) begin
      local_index <= start_local;
    end else if (adv_q) begin
      local_index <= local_index == LW'(DESTS_PER_BANK - 1) ? '0 : local_index + 1'b1;
    end
  end

  // ready and read address, one cycle behind the state
  always_comb begin
    for (int i = 0; i < DESTS_PER_BANK; i++) begin
      nonempty[i] = count[i] != 4'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_ready      <= 1'b0;
      any_present     <= 1'b0;
      next_hi_q       <= 1'b0;
      state_changed_q <= 1'b0;
    end else begin
      next_ready      <= nonempty[local_index];
      any_present     <= |nonempty;
      next_hi_q       <= rptr[local_index][0];
      state_changed_q <= start || adv_q || head_write || read_commit;
    end
  end

  always_ff @(posedge gclk) begin
    next_addr_q <= {local_index, rptr[local_index][2:1]};
  end

  // read register
  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_go_q      <= 1'b0;
      rd_go_late_q <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      rd_go_q      <= rd_go;
      rd_go_late_q <= rd_go_late;
      rd_valid     <= rd_go_q || rd_go_late_q;
    end
  end

  // sram and owner rail as they were in the read cycle
  always_ff @(posedge gclk) begin
    read_hi_q   <= next_hi_q;
    read_rail_q <= rd_rail;
  end

  always_ff @(posedge gclk) begin
    if (rd_go_q || rd_go_late_q) begin
      rd_data   <= read_hi_q ? sram_hi_rdata : sram_lo_rdata;
      rd_target <= read_rail_q;
    end
  end

  // invariants
  for (genvar i = 0; i < DESTS_PER_BANK; i++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) count[i] <= 4'd8);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_go |-> adv_window && next_ready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rd_go_q && rd_go_late));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_commit |-> nonempty[local_index]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) wq_valid2 |-> wq_valid);

endmodule
