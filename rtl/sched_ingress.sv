module sched_ingress #(
  parameter int DESTS_PER_BANK = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [511:0]     host_tdata,
  input  logic [63:0]      host_tkeep,
  input  logic             host_tlast,
  input  logic             host_tvalid,
  output logic             host_tready,
  input  logic             stream_open,

  output logic [7:0]       wq_valid,
  output logic [7:0]       wq_valid2,
  output logic [128*8-1:0] wq_desc,
  output logic [128*8-1:0] wq_desc2,
  input  logic [2*8-1:0]   wq_pop,

  output logic [2:0]       accepted_count,
  output logic             last_accepted,
  output logic [2:0]       dropped_count
);

  localparam int N = 8 * DESTS_PER_BANK;

  logic         gclk;
  logic         work;

  // never-gated host state
  logic         valid_seen;
  logic         closed;
  logic         closed_next;

  // input register, loaded from the pins in every ready cycle
  logic         in_valid;
  logic         in_new;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_last;
  logic [3:0]   in_present;
  logic [3:0]   in_drop;
  logic [7:0]   in_lane_bank [4];

  // skid entry behind it
  logic         hold_valid;
  logic [511:0] hold_data;
  logic [3:0]   hold_present;
  logic [7:0]   hold_lane_bank [4];

  logic         head_valid;
  logic [511:0] head_data;
  logic         move;
  logic         in_moved;
  logic         hold_moved;
  logic         hold_load;
  logic         hold_valid_next;
  logic         in_valid_next;
  logic         ready_q;
  logic         ready_next;

  // write queues, entry 0 at the head
  logic [127:0] entry      [8][4];
  logic [2:0]   occ        [8];

  logic [7:0]   lane_bank  [4];
  logic [1:0]   lane_rank  [4][8];
  logic [2:0]   need       [8];
  logic [7:0]   room;
  logic [3:0]   land       [8][4];
  logic [1:0]   pop        [8];
  logic [2:0]   occ_pushed [8];
  logic [3:0]   shift_one  [8];
  logic [3:0]   shift_two  [8];
  logic [3:0]   load       [8];
  logic [3:0]   take_lane  [8][4];
  logic [127:0] entry_next [8][4];

  // unit clock gate
  always_comb begin
    work = valid_seen || (stream_open && !closed) || ready_q || in_valid || hold_valid;
    for (int b = 0; b < 8; b++) begin
      work = work || occ[b] != 3'd0;
    end
  end

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rst || work),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // the stream stays closed from the last beat until the exchange leaves RUN
  assign closed_next = stream_open && (closed || (host_tvalid && ready_q && host_tlast));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_seen <= 1'b0;
      closed     <= 1'b0;
    end else begin
      valid_seen <= host_tvalid;
      closed     <= closed_next;
    end
  end

  // lane decode, for the input register and the skid entry apart
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_present[i] = &in_keep[16*i +: 16];
      in_drop[i]    = in_present[i] && {1'b0, in_data[128*i +: 9]} >= 10'(N);
      for (int b = 0; b < 8; b++) begin
        in_lane_bank[i][b]   = in_present[i]
                            && {1'b0, in_data[128*i +: 9]} < 10'(N)
                            && in_data[128*i +: 3] == 3'(b);
        hold_lane_bank[i][b] = hold_present[i]
                            && {1'b0, hold_data[128*i +: 9]} < 10'(N)
                            && hold_data[128*i +: 3] == 3'(b);
      end
    end
  end

  assign head_valid = hold_valid || in_valid;
  assign head_data  = hold_valid ? hold_data : in_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_bank[i] = hold_valid ? hold_lane_bank[i] : in_lane_bank[i];
    end
  end

  // a beat moves only when every bank it writes has room for all its lanes,
  // counted before this cycle's pops to keep the bank's late pop off this path
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      need[b] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        lane_rank[i][b] = need[b][1:0];
        need[b]         = need[b] + {2'b0, lane_bank[i][b]};
      end
      room[b] = {1'b0, need[b]} + {1'b0, occ[b]} <= 4'd4;
    end
  end

  assign move       = head_valid && &room;
  assign in_moved   = move && !hold_valid;
  assign hold_moved = move && hold_valid;

  // skid buffer
  assign hold_load       = ready_q && in_valid && !in_moved;
  assign hold_valid_next = hold_load || (hold_valid && !hold_moved);
  assign in_valid_next   = ready_q ? host_tvalid : in_valid && !in_moved;

  // ready only when the skid entry can take the beat in flight
  assign ready_next = stream_open
                   && !closed_next
                   && (ready_q ? !hold_valid_next : !(hold_valid_next && in_valid_next));

  always_ff @(posedge gclk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      in_valid    <= 1'b0;
      in_new      <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      ready_q     <= ready_next;
      in_valid    <= in_valid_next;
      in_new      <= ready_q && host_tvalid;
      hold_valid  <= hold_valid_next;
    end
  end

  // the port closes in the cycle that ends with the first in-reset edge, which the register alone would miss
  assign host_tready = ready_q && !rst;

  always_ff @(posedge gclk) begin
    if (ready_q) begin
      in_data <= host_tdata;
      in_keep <= host_tkeep;
      in_last <= host_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    if (hold_load) begin
      hold_data    <= in_data;
      hold_present <= in_present;
    end
  end

  // accepted beat counts, one cycle after the handshake
  always_comb begin
    accepted_count = 3'd0;
    dropped_count  = 3'd0;
    for (int i = 0; i < 4; i++) begin
      accepted_count = accepted_count + {2'b0, in_new && in_present[i]};
      dropped_count  = dropped_count + {2'b0, in_new && in_drop[i]};
    end
  end

  assign last_accepted = in_new && in_last;

  // queue positions that each lane lands on, counted before the pop
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 4; i++) begin
        for (int m = 0; m < 4; m++) begin
          land[b][i][m] = lane_bank[i][b] && occ[b] + {1'b0, lane_rank[i][b]} == 3'(m);
        end
      end
    end
  end

  // shift by the bank's pop, which arrives late and only reaches the selects
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pop[b]        = wq_pop[2*b +: 2];
      occ_pushed[b] = occ[b] + (move ? need[b] : 3'd0);
      for (int k = 0; k < 4; k++) begin
        shift_one[b][k] = pop[b][0] && occ[b] > 3'(k + 1);
        shift_two[b][k] = pop[b][1] && occ[b] > 3'(k + 2);
        load[b][k]      = pop[b] != 2'd0 || occ[b] <= 3'(k);
        for (int i = 0; i < 4; i++) begin
          take_lane[b][k][i] = !pop[b][0] && !pop[b][1] && land[b][i][k];
          if (k < 3) begin
            take_lane[b][k][i] = take_lane[b][k][i] || pop[b][0] && land[b][i][k + 1];
          end
          if (k < 2) begin
            take_lane[b][k][i] = take_lane[b][k][i] || pop[b][1] && land[b][i][k + 2];
          end
        end
      end
    end
  end

  // an entry left empty takes any value
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        entry_next[b][k] = '0;
        if (k < 3 && shift_one[b][k]) begin
          entry_next[b][k] = entry[b][k + 1];
        end
        if (k < 2 && shift_two[b][k]) begin
          entry_next[b][k] = entry[b][k + 2];
        end
        for (int i = 0; i < 4; i++) begin
          if (take_lane[b][k][i]) begin
            entry_next[b][k] = entry_next[b][k] | head_data[128*i +: 128];
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (load[b][k]) begin
          entry[b][k] <= entry_next[b][k];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        occ[b] <= '0;
      end else if (pop[b][1]) begin
        occ[b] <= occ_pushed[b] - 3'd2;
      end else if (pop[b][0]) begin
        occ[b] <= occ_pushed[b] - 3'd1;
      end else begin
        occ[b] <= occ_pushed[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wq_valid[b]            = occ[b] != 3'd0;
      wq_valid2[b]           = occ[b] > 3'd1;
      wq_desc[128*b +: 128]  = entry[b][0];
      wq_desc2[128*b +: 128] = entry[b][1];
    end
  end

  // invariants
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) occ[b] <= 3'd4);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) {1'b0, wq_pop[2*b +: 2]} <= occ[b]);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) hold_load |-> !hold_valid || hold_moved);

endmodule
