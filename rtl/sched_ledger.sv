module sched_ledger #(
  parameter int DESTS_PER_BANK = 64,
  parameter int BANK           = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                clear,
  output logic                                clear_busy,

  input  logic [7:0]                          update_valid,
  input  logic [3*8-1:0]                      update_bank,
  input  logic [$clog2(DESTS_PER_BANK)*8-1:0] update_local,
  input  logic [7:0]                          update_error,
  output logic [7:0]                          update_grant,

  input  logic                                rd_req,
  input  logic [$clog2(DESTS_PER_BANK)-1:0]   rd_local,
  output logic                                rd_done,
  output logic [27:0]                         rd_word
);

  localparam int LW = $clog2(DESTS_PER_BANK);

  logic          gclk;
  logic          gate_enable;

  logic [7:0]    request;
  logic [7:0]    after_last_q;
  logic [7:0]    request_after;
  logic [7:0]    candidates;
  logic [7:0]    lower_any;
  logic [7:0]    winner;
  logic [7:0]    passed;
  logic          slot_free;
  logic          grant_any;
  logic [LW-1:0] grant_local;
  logic          grant_error;

  logic          write_q;
  logic [LW-1:0] write_local_q;
  logic          write_error_q;
  logic [19:0]   finished_next;
  logic [7:0]    errors_next;

  logic          clear_q;
  logic          clearing_q;
  logic [5:0]    clear_addr_q;

  logic          read_pending_q;
  logic [LW-1:0] read_local_q;
  logic          read_wanted;
  logic [LW-1:0] read_local;
  logic          read_issue;
  logic          read_capture_q;

  logic          sram_ce;
  logic          sram_we;
  logic [5:0]    sram_addr;
  logic [27:0]   sram_wdata;
  logic [27:0]   sram_rdata;

  // requests for this bank
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      request[r] = update_valid[r] && update_bank[3*r +: 3] == 3'(BANK);
    end
  end

  // ledger clock gate
  assign gate_enable = rst || (clear != clear_q) || clearing_q || write_q || rd_req || read_pending_q
                    || read_capture_q || rd_done || (|request);

  sched_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // a grant reads in its cycle and writes in the next, an AHB read takes one cycle
  assign slot_free   = !write_q && !clear && !clearing_q;
  assign read_wanted = rd_req || read_pending_q;
  assign read_local  = read_pending_q ? read_local_q : rd_local;
  assign read_issue  = slot_free && read_wanted;

  // round robin from the rail after the last served
  assign request_after = request & after_last_q;
  assign candidates    = (|request_after) ? request_after : request;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      lower_any[r] = |(candidates & ((8'd1 << r) - 8'd1));
    end
  end

  assign winner       = candidates & ~lower_any;
  assign update_grant = (slot_free && !read_wanted) ? winner : 8'd0;
  assign grant_any    = |update_grant;

  always_comb begin
    grant_local = '0;
    grant_error = 1'b0;
    for (int r = 0; r < 8; r++) begin
      grant_local = grant_local | (update_grant[r] ? update_local[LW*r +: LW] : '0);
      grant_error = grant_error | (update_grant[r] && update_error[r]);
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      passed[r] = |(update_grant & ((8'd1 << r) - 8'd1));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      after_last_q <= '0;
    end else if (grant_any) begin
      after_last_q <= passed;
    end
  end

  // read-modify-write
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= grant_any;
    end
  end

  always_ff @(posedge gclk) begin
    if (grant_any) begin
      write_local_q <= grant_local;
      write_error_q <= grant_error;
    end
  end

  assign finished_next = sram_rdata[19:0] + 20'd1;
  assign errors_next   = sram_rdata[27:20] + 8'(write_error_q && sram_rdata[27:20] != 8'hff);

  // clear
  always_ff @(posedge gclk) begin
    if (rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      clearing_q   <= 1'b0;
      clear_addr_q <= '0;
    end else if (clear && !clear_q) begin
      clearing_q   <= 1'b1;
      clear_addr_q <= '0;
    end else if (clearing_q) begin
      clearing_q   <= clear_addr_q != 6'd63;
      clear_addr_q <= clear_addr_q + 6'd1;
    end
  end

  assign clear_busy = clearing_q;

  // AHB read
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_wanted && !read_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_req) begin
      read_local_q <= rd_local;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_capture_q <= 1'b0;
      rd_done        <= 1'b0;
    end else begin
      read_capture_q <= read_issue;
      rd_done        <= read_capture_q;
    end
  end

  // register the word, since the register block sits at the west end of the die
  always_ff @(posedge gclk) begin
    if (read_capture_q) begin
      rd_word <= sram_rdata;
    end
  end

  // SRAM port
  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = '0;
    sram_wdata = '0;
    if (write_q) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = 6'(write_local_q);
      sram_wdata = {errors_next, finished_next};
    end else if (clearing_q) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = clear_addr_q;
    end else if (read_issue) begin
      sram_ce   = 1'b1;
      sram_addr = 6'(read_local);
    end else if (grant_any) begin
      sram_ce   = 1'b1;
      sram_addr = 6'(grant_local);
    end
  end

  sched_sram_64x28 u_sram (
    .clk   (gclk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // invariants
  a_one_grant : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(update_grant));

  a_grant_requested : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (update_grant & ~request) == 8'd0);

  a_no_grant_in_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_q |-> update_grant == 8'd0);

  a_no_grant_in_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    clearing_q |-> update_grant == 8'd0 && !read_issue);

endmodule
