module sched_regs_core #(
  parameter int DESTS_PER_BANK = 64
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        req,
  input  logic                        req_start,
  input  logic                        req_ledger,
  input  logic [8:0]                  req_address,
  input  logic [8:0]                  req_rank,
  input  logic [7:0]                  req_cost,
  input  logic [15:0]                 req_threshold,
  input  logic                        req_rebalance,
  output logic                        ack,
  output logic                        response_error,
  output logic [31:0]                 response_data,
  output logic                        core_up,

  output logic                        start,
  output logic [8:0]                  set_rank,
  output logic [7:0]                  set_cost,
  output logic [15:0]                 set_threshold,
  output logic                        set_rebalance,

  input  logic [2:0]                  xchg_state,
  input  logic [15:0]                 outstanding,
  input  logic [15:0]                 dropped_cpl,
  input  logic [15:0]                 dropped_desc,
  input  logic [31:0]                 owner_status,
  input  logic [$clog2(DESTS_PER_BANK)-1:0] phase,
  input  logic [2:0]                  moves,
  input  logic [16*8-1:0]             credit_status,
  input  logic [16*8-1:0]             holdup_status,

  output logic                        ledger_rd_req,
  output logic [8:0]                  ledger_rd_dest,
  input  logic                        ledger_rd_ack,
  input  logic [27:0]                 ledger_rd_data
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] DONE  = 3'd4;

  logic        req_sync;
  logic        req_seen_q;
  logic        req_edge;
  logic        startable;
  logic        clearing;
  logic        accept_start;
  logic        ledger_go;
  logic        quick_answer;

  logic [8:0]  access_address_q;
  logic        status_step_q;
  logic        ledger_wait_q;
  logic        respond_q;
  logic        clear_q;
  logic [2:0]  status_index;
  logic [31:0] status_word;

  // request edge
  // the seen flop resets high, so a request left over from before a core reset is never taken
  sched_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen_q <= 1'b1;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign req_edge = req_sync && !req_seen_q;

  // decisions at the request edge
  // a ledger read in CLEAR answers zero at once, because the ledger serves no read until its 64 entries are cleared
  assign startable    = xchg_state == IDLE || xchg_state == DONE;
  assign clearing     = xchg_state == CLEAR;
  assign accept_start = req_edge && req_start && startable;
  assign ledger_go    = req_edge && req_ledger && !clearing;
  assign quick_answer = req_start || (req_ledger && clearing);

  // start and settings
  always_ff @(posedge clk) begin
    if (rst) begin
      start         <= 1'b0;
      set_rank      <= 9'd0;
      set_cost      <= 8'd4;
      set_threshold <= 16'h0100;
      set_rebalance <= 1'b0;
    end else begin
      start <= accept_start;
      if (accept_start) begin
        set_rank      <= req_rank;
        set_cost      <= req_cost;
        set_threshold <= req_threshold;
        set_rebalance <= req_rebalance;
      end
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      status_step_q <= 1'b0;
      ledger_rd_req <= 1'b0;
      ledger_wait_q <= 1'b0;
      respond_q     <= 1'b0;
      ack           <= 1'b0;
    end else begin
      status_step_q <= req_edge && !req_start && !req_ledger;
      ledger_rd_req <= ledger_go;
      ledger_wait_q <= ledger_go || (ledger_wait_q && !ledger_rd_ack);
      respond_q     <= (req_edge && quick_answer) || status_step_q || (ledger_wait_q && ledger_rd_ack);
      ack           <= respond_q || (ack && req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (req_edge) begin
      access_address_q <= req_address;
    end
  end

  assign ledger_rd_dest = access_address_q;

  // status sample
  assign status_index = access_address_q[2:0];

  always_comb begin
    status_word = 32'd0;
    if (access_address_q[4]) begin
      if (access_address_q[3]) begin
        status_word[15:0] = holdup_status[16*status_index +: 16];
      end else begin
        status_word[15:0] = credit_status[16*status_index +: 16];
      end
    end else begin
      case (access_address_q[3:0])
        4'd6:    status_word = {24'd0, moves, xchg_state == DRAIN || xchg_state == DONE, xchg_state == DONE, xchg_state};
        4'd7:    status_word = {16'd0, outstanding};
        4'd8:    status_word = {dropped_desc, dropped_cpl};
        4'd9:    status_word = owner_status;
        4'd10:   status_word = 32'(phase);
        default: status_word = 32'd0;
      endcase
    end
  end

  // response
  // data is zero for START and for an error, so the fabric side can pass it on unmasked
  // the clear follows the request edge by a cycle, so the edge drives only a few flops
  always_ff @(posedge clk) begin
    clear_q <= req_edge;
  end

  always_ff @(posedge clk) begin
    if (req_edge) begin
      response_error <= req_start && !startable;
    end
  end

  always_ff @(posedge clk) begin
    if (status_step_q) begin
      response_data <= status_word;
    end else if (ledger_wait_q && ledger_rd_ack) begin
      response_data <= {4'd0, ledger_rd_data};
    end else if (clear_q) begin
      response_data <= 32'd0;
    end
  end

  // link state
  always_ff @(posedge clk) begin
    core_up <= !rst;
  end

  // handshake checks
  one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    req_edge |-> !(status_step_q || ledger_wait_q || respond_q || ack));

  ledger_answer : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ledger_rd_ack |-> ledger_wait_q);

endmodule
