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

  // skid entry behind it
  logic         hold_valid;
  logic [511:0] hold_data;
  logic [3:0]   hold_present;

  logic         head_valid;
  logic [511:0] head_data;
  logic [3:0]   head_present;
  logic         move;
  logic         in_moved;
  logic         hold_moved;
  logic         hold_load;
  logic         hold_valid_next;
  logic         in_valid_next;
  logic         ready_next;

  // write queues
  logic [127:0] entry  [8][4];
  logic [1:0]   wr_ptr [8];
  logic [1:0]   rd_ptr [8];
  logic [2:0]   occ    [8];

  logic [7:0]   lane_bank [4];
  logic [1:0]   lane_rank [4][8];
  logic [2:0]   need      [8];
  logic [7:0]   room;
  logic [3:0]   lane_hit  [8][4];
  logic [1:0]   pop       [8];

  // unit clock gate
  always_comb begin
    work = valid_seen || host_tready || in_valid || hold_valid;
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
  assign closed_next = stream_open && (closed || (host_tvalid && host_tready && host_tlast));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_seen <= 1'b0;
      closed     <= 1'b0;
    end else begin
      valid_seen <= host_tvalid;
      closed     <= closed_next;
    end
  end

  // lane decode
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_present[i] = &in_keep[16*i +: 16];
      in_drop[i]    = in_present[i] && {1'b0, in_data[128*i +: 9]} >= 10'(N);
    end
  end

  assign head_valid   = hold_valid || in_valid;
  assign head_data    = hold_valid ? hold_data : in_data;
  assign head_present = hold_valid ? hold_present : in_present;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 8; b++) begin
        lane_bank[i][b] = head_present[i]
                       && {1'b0, head_data[128*i +: 9]} < 10'(N)
                       && head_data[128*i +: 3] == 3'(b);
      end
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
      room[b] = need[b] + occ[b] <= 3'd4;
    end
  end

  assign move       = head_valid && &room;
  assign in_moved   = move && !hold_valid;
  assign hold_moved = move && hold_valid;

  // skid buffer
  assign hold_load       = host_tready && in_valid && !in_moved;
  assign hold_valid_next = hold_load || (hold_valid && !hold_moved);
  assign in_valid_next   = host_tready ? host_tvalid : in_valid && !in_moved;

  // ready is raised only while the host shows a beat, so the unit can sleep
  // between bursts, and only when the skid entry can take the beat in flight
  assign ready_next = stream_open
                   && !closed_next
                   && host_tvalid
                   && (host_tready ? !hold_valid_next : !(hold_valid_next && in_valid_next));

  always_ff @(posedge gclk) begin
    if (rst) begin
      host_tready <= 1'b0;
      in_valid    <= 1'b0;
      in_new      <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      host_tready <= ready_next;
      in_valid    <= in_valid_next;
      in_new      <= host_tready && host_tvalid;
      hold_valid  <= hold_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (host_tready) begin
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

  // write queues, lanes to one bank in lane order
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pop[b] = wq_pop[2*b +: 2];
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          lane_hit[b][k][i] = move
                           && lane_bank[i][b]
                           && wr_ptr[b] + lane_rank[i][b] == 2'(k);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          if (lane_hit[b][k][i]) begin
            entry[b][k] <= head_data[128*i +: 128];
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        wr_ptr[b] <= '0;
        rd_ptr[b] <= '0;
        occ[b]    <= '0;
      end else begin
        wr_ptr[b] <= wr_ptr[b] + (move ? need[b][1:0] : 2'd0);
        rd_ptr[b] <= rd_ptr[b] + pop[b];
        occ[b]    <= occ[b] + (move ? need[b] : 3'd0) - {1'b0, pop[b]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wq_valid[b]            = occ[b] != 3'd0;
      wq_valid2[b]           = occ[b] > 3'd1;
      wq_desc[128*b +: 128]  = entry[b][rd_ptr[b]];
      wq_desc2[128*b +: 128] = entry[b][rd_ptr[b] + 2'd1];
    end
  end

  // invariants
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) occ[b] <= 3'd4);
    assert property (@(posedge clk) disable iff (rst) {1'b0, wq_pop[2*b +: 2]} <= occ[b]);
  end

  assert property (@(posedge clk) disable iff (rst) hold_load |-> !hold_valid || hold_moved);

endmodule
