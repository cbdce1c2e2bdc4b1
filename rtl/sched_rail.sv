module sched_rail (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xb_valid,
  input  logic [127:0] xb_data,

  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         link_up,

  input  logic         credit_valid,
  input  logic [3:0]   credit_count,
  input  logic         cpl_valid,
  input  logic [23:0]  cpl_data,
  output logic         credit_valid_q,
  output logic [3:0]   credit_count_q,
  output logic         cpl_valid_q,
  output logic [23:0]  cpl_data_q,
  output logic         desc_accepted_q,

  input  logic [1:0]   tag_free_valid,
  input  logic [13:0]  tag_free_tag,
  output logic [127:0] tag_outstanding,

  output logic         table_wen,
  output logic [6:0]   table_waddr,
  output logic [63:0]  table_wdata
);

  logic         gclk;
  logic         gate_enable;

  logic [127:0] free_q;
  logic [127:0] free_next;
  logic [6:0]   alloc_tag_q;
  logic [6:0]   next_tag;

  logic [127:0] entry_q [4];
  logic [127:0] entry_next [4];
  logic [127:0] shift_data [4];
  logic [3:0]   entry_load;
  logic [3:0]   occupied_q;
  logic [3:0]   occupied_next;
  logic [3:0]   hold_valid;
  logic [3:0]   hold_load;
  logic [3:0]   shift_valid;
  logic [4:0]   above;
  logic [4:0]   below;
  logic [127:0] arriving;
  logic         accept;

  // pin side, never gated
  always_ff @(posedge clk) begin
    link_up <= !rst;
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      credit_valid_q <= 1'b0;
      credit_count_q <= '0;
      cpl_valid_q    <= 1'b0;
      cpl_data_q     <= '0;
    end else begin
      credit_valid_q <= credit_valid;
      credit_count_q <= credit_valid ? credit_count : 4'd0;
      cpl_valid_q    <= cpl_valid;
      if (cpl_valid) begin
        cpl_data_q <= cpl_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_accepted_q <= 1'b0;
    end else begin
      desc_accepted_q <= desc_valid && desc_ready;
    end
  end

  // rail clock gate
  // frees come from the tracker while the rail may be idle, so they open the gate in their own cycle
  assign gate_enable = rst || occupied_q[0] || xb_valid || (|tag_free_valid);

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // free tags
  always_comb begin
    free_next = free_q;
    if (xb_valid) begin
      free_next[alloc_tag_q] = 1'b0;
    end
    if (tag_free_valid[0]) begin
      free_next[tag_free_tag[6:0]] = 1'b1;
    end
    if (tag_free_valid[1]) begin
      free_next[tag_free_tag[13:7]] = 1'b1;
    end
  end

  // the lowest free tag is found a cycle ahead, from the next free vector
  sched_lowest_set #(
    .WIDTH (128)
  ) u_next_tag (
    .bits  (free_next),
    .any   (),
    .index (next_tag)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      free_q      <= '1;
      alloc_tag_q <= '0;
    end else begin
      free_q      <= free_next;
      alloc_tag_q <= next_tag;
    end
  end

  assign tag_outstanding = ~free_q;

  // tag insert and table write
  assign arriving    = {xb_data[127:16], alloc_tag_q, xb_data[8:0]};
  assign table_wen   = xb_valid;
  assign table_waddr = alloc_tag_q;
  assign table_wdata = arriving[63:0];

  // output buffer
  // both next states are formed before desc_ready, which arrives late and only selects between them
  assign accept = occupied_q[0] && desc_ready;
  assign above  = {1'b0, occupied_q};
  assign below  = {occupied_q, 1'b1};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift_data[i] = occupied_q[i + 1] ? entry_q[i + 1] : arriving;
    end
    shift_data[3] = arriving;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hold_valid[i]    = occupied_q[i] || (xb_valid && below[i]);
      hold_load[i]     = !occupied_q[i] && xb_valid && below[i];
      shift_valid[i]   = above[i + 1] || (xb_valid && occupied_q[i]);
      occupied_next[i] = accept ? shift_valid[i] : hold_valid[i];
      entry_load[i]    = accept ? shift_valid[i] : hold_load[i];
      entry_next[i]    = accept ? shift_data[i] : arriving;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= occupied_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (entry_load[i]) begin
        entry_q[i] <= entry_next[i];
      end
    end
  end

  assign desc_data  = entry_q[0];
  assign desc_valid = occupied_q[0];

  // invariants
  a_alloc_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xb_valid |-> free_q[alloc_tag_q]);

  a_freed_outstanding : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tag_free_valid[0] |-> !free_q[tag_free_tag[6:0]]);

  a_free_pair_distinct : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tag_free_valid[1] |-> !free_q[tag_free_tag[13:7]] && !(tag_free_valid[0] && tag_free_tag[13:7] == tag_free_tag[6:0]));

  a_buffer_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xb_valid |-> !occupied_q[3] || accept);

  a_valid_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    desc_valid && !desc_ready |=> desc_valid && $stable(desc_data));

endmodule
