module sched_tracker #(
  parameter int DESTS_PER_BANK = 64
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [7:0]                          cpl_valid_q,
  input  logic [24*8-1:0]                     cpl_data_q,
  input  logic [128*8-1:0]                    tag_outstanding,

  input  logic [7:0]                          table_wen,
  input  logic [7*8-1:0]                      table_waddr,
  input  logic [64*8-1:0]                     table_wdata,

  output logic [7:0]                          update_valid,
  output logic [3*8-1:0]                      update_bank,
  output logic [$clog2(DESTS_PER_BANK)*8-1:0] update_local,
  output logic [7:0]                          update_error,
  input  logic [8*8-1:0]                      update_grant,

  output logic [2*8-1:0]                      tag_free_valid,
  output logic [14*8-1:0]                     tag_free_tag,
  output logic [3:0]                          completed_count,
  output logic [3:0]                          dropped_cpl_count
);

  localparam int LW = $clog2(DESTS_PER_BANK);

  typedef struct packed {
    logic [6:0]    tag;
    logic          error;
    logic [LW-1:0] index;
    logic [2:0]    bank;
  } request_t;

  logic       gclk;
  logic       gate_enable;
  logic       work_q;
  logic [7:0] done_any;
  logic [7:0] read_valid;
  logic [7:0] head_valid;
  logic [7:0] freeing;
  logic [7:0] dropped_q;

  // tracker clock gate
  // work_q runs on the free clock and holds the gate open in the cycle after a completion or a done bit,
  // so a new done bit is picked at once rather than after a wake-up
  always_ff @(posedge clk) begin
    if (rst) begin
      work_q <= 1'b0;
    end else begin
      work_q <= (|cpl_valid_q) || (|done_any);
    end
  end

  assign gate_enable = rst || work_q || (|cpl_valid_q) || (|read_valid) || (|head_valid) || (|freeing) || (|table_wen);

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  for (genvar r = 0; r < 8; r++) begin : g_rail
    logic [6:0]   cpl_tag;
    logic         cpl_error;
    logic [127:0] claimable;
    logic         in_flight;
    logic         take;
    logic [127:0] take_mask;
    logic [127:0] done_q;
    logic [127:0] error_q;

    logic         pick_any;
    logic [6:0]   pick_tag;
    logic         drain_room;
    logic         pick;
    logic [127:0] pick_mask;
    logic         read_valid_q;
    logic [6:0]   read_tag_q;
    logic [63:0]  table_rdata;
    request_t     arrival;

    logic         granted;
    logic         head_valid_q;
    logic         second_valid_q;
    request_t     head_q;
    request_t     second_q;
    logic         head_valid_next;
    logic         second_valid_next;
    request_t     head_next;
    request_t     second_next;
    logic         free_valid_q;
    logic [6:0]   free_tag_q;

    // completion check
    // a tag between its pick and its free has no done bit, so the drain stages are compared instead
    assign cpl_tag   = cpl_data_q[24*r +: 7];
    assign cpl_error = cpl_data_q[24*r + 7];
    assign claimable = tag_outstanding[128*r +: 128] & ~done_q;

    assign in_flight = (read_valid_q && read_tag_q == cpl_tag)
                    || (head_valid_q && head_q.tag == cpl_tag)
                    || (second_valid_q && second_q.tag == cpl_tag)
                    || (free_valid_q && free_tag_q == cpl_tag);

    assign take      = cpl_valid_q[r] && claimable[cpl_tag] && !in_flight;
    assign take_mask = take ? 128'd1 << cpl_tag : 128'd0;

    always_ff @(posedge gclk) begin
      if (rst) begin
        dropped_q[r] <= 1'b0;
      end else begin
        dropped_q[r] <= cpl_valid_q[r] && !take;
      end
    end

    // done and error vectors
    always_ff @(posedge gclk) begin
      if (rst) begin
        done_q <= '0;
      end else begin
        done_q <= (done_q & ~pick_mask) | take_mask;
      end
    end

    always_ff @(posedge gclk) begin
      for (int i = 0; i < 128; i++) begin
        if (take_mask[i]) begin
          error_q[i] <= cpl_error;
        end
      end
    end

    // drain pick, lowest done tag
    // a read is started only when the request stages can take its data without a grant, because
    // the grant comes too late in the cycle to steer the table read
    sched_lowest_set #(
      .WIDTH (128)
    ) u_pick (
      .bits  (done_q),
      .any   (pick_any),
      .index (pick_tag)
    );

    assign drain_room = 2'(read_valid_q) + 2'(head_valid_q) + 2'(second_valid_q) <= 2'd1;
    assign pick       = pick_any && drain_room;
    assign pick_mask  = pick ? 128'd1 << pick_tag : 128'd0;
    assign done_any[r] = pick_any;

    always_ff @(posedge gclk) begin
      if (rst) begin
        read_valid_q <= 1'b0;
      end else begin
        read_valid_q <= pick;
      end
    end

    always_ff @(posedge gclk) begin
      if (pick) begin
        read_tag_q <= pick_tag;
      end
    end

    assign read_valid[r] = read_valid_q;

    // outstanding table
    sched_regfile_128x64 u_table (
      .wclk  (gclk),
      .wen   (table_wen[r]),
      .waddr (table_waddr[7*r +: 7]),
      .wdata (table_wdata[64*r +: 64]),
      .rclk  (gclk),
      .ren   (pick),
      .raddr (pick_tag),
      .rdata (table_rdata)
    );

    assign arrival.tag   = read_tag_q;
    assign arrival.error = error_q[read_tag_q];
    assign arrival.index = table_rdata[3 +: LW];
    assign arrival.bank  = table_rdata[2:0];

    // ledger requests, head and second
    assign granted = |update_grant[8*r +: 8];

    always_comb begin
      head_valid_next   = head_valid_q;
      head_next         = head_q;
      second_valid_next = second_valid_q;
      second_next       = second_q;

      if (granted) begin
        head_valid_next   = second_valid_q;
        head_next         = second_q;
        second_valid_next = 1'b0;
      end

      if (read_valid_q) begin
        if (head_valid_next) begin
          second_valid_next = 1'b1;
          second_next       = arrival;
        end else begin
          head_valid_next = 1'b1;
          head_next       = arrival;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        head_valid_q   <= 1'b0;
        second_valid_q <= 1'b0;
      end else begin
        head_valid_q   <= head_valid_next;
        second_valid_q <= second_valid_next;
      end
    end

    always_ff @(posedge gclk) begin
      head_q   <= head_next;
      second_q <= second_next;
    end

    assign head_valid[r]             = head_valid_q;
    assign update_valid[r]           = head_valid_q;
    assign update_bank[3*r +: 3]     = head_q.bank;
    assign update_local[LW*r +: LW]  = head_q.index;
    assign update_error[r]           = head_q.error;

    // tag free, in the cycle of the ledger write
    always_ff @(posedge gclk) begin
      if (rst) begin
        free_valid_q <= 1'b0;
      end else begin
        free_valid_q <= granted;
      end
    end

    always_ff @(posedge gclk) begin
      if (granted) begin
        free_tag_q <= head_q.tag;
      end
    end

    assign freeing[r]                = free_valid_q;
    assign tag_free_valid[2*r +: 2]  = {1'b0, free_valid_q};
    assign tag_free_tag[14*r +: 14]  = {7'd0, free_tag_q};

    // invariants
    a_freed_outstanding : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      free_valid_q |-> tag_outstanding[128*r + 32'(free_tag_q)]);

    a_picked_outstanding : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pick |-> tag_outstanding[128*r + 32'(pick_tag)]);

    a_one_bank_grants : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0(update_grant[8*r +: 8]));

    a_grant_requested : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      granted |-> head_valid_q && update_grant[8*r + 32'(head_q.bank)]);

    a_second_behind_head : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      second_valid_q |-> head_valid_q);
  end

  // counts per cycle
  always_comb begin
    completed_count   = '0;
    dropped_cpl_count = '0;
    for (int r = 0; r < 8; r++) begin
      completed_count   = completed_count + 4'(freeing[r]);
      dropped_cpl_count = dropped_cpl_count + 4'(dropped_q[r]);
    end
  end

endmodule
