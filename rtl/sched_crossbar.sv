module sched_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0]       rd_valid,
  input  logic [3*8-1:0]   rd_target,
  input  logic [128*8-1:0] rd_data,
  output logic [7:0]       xb_valid,
  output logic [128*8-1:0] xb_data
);

  logic            gated_clk;
  logic            gate_enable;

  logic [7:0][7:0] select_q;
  logic [127:0]    bank_data_q [8];
  logic [7:0][7:0] column;
  logic [127:0]    rail_data [8];

  // clock gate
  assign gate_enable = rst | (|rd_valid) | (|select_q) | (|xb_valid);

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // first stage, one register per bank
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        select_q[b] <= '0;
      end else begin
        select_q[b] <= rd_valid[b] ? 8'b1 << rd_target[3*b +: 3] : 8'd0;
      end
      if (rd_valid[b]) begin
        bank_data_q[b] <= rd_data[128*b +: 128];
      end
    end
  end

  // second stage, one register per rail
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rail_data[r] = '0;
      for (int b = 0; b < 8; b++) begin
        column[r][b] = select_q[b][r];
        rail_data[r] = rail_data[r] | ({128{select_q[b][r]}} & bank_data_q[b]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (rst) begin
        xb_valid[r] <= 1'b0;
      end else begin
        xb_valid[r] <= |column[r];
      end
      if (|column[r]) begin
        xb_data[128*r +: 128] <= rail_data[r];
      end
    end
  end

  // one bank per rail, and two cycles through
  for (genvar r = 0; r < 8; r++) begin : g_check
    logic [7:0] claims;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign claims[b] = rd_valid[b] && rd_target[3*b +: 3] == 3'(r);

      assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(rd_valid[b] && rd_target[3*b +: 3] == 3'(r), 2) |-> xb_valid[r]);
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(claims));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(column[r]));
  end

endmodule
