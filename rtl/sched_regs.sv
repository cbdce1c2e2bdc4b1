module sched_regs #(
  parameter int DESTS_PER_BANK = 64
) (
  input  logic                        fabric_clk,
  input  logic                        fabric_rst,
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  // sequential and nonsequential transfers are alike, and no register is wider than 16 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        ahb_hready,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,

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

  localparam int DESTS = 8 * DESTS_PER_BANK;

  localparam logic [9:0] ID_WORD         = 10'd0;
  localparam logic [9:0] CONTROL_WORD    = 10'd1;
  localparam logic [9:0] RANK_WORD       = 10'd2;
  localparam logic [9:0] CHUNK_COST_WORD = 10'd3;
  localparam logic [9:0] THRESHOLD_WORD  = 10'd4;
  localparam logic [9:0] START_WORD      = 10'd5;
  localparam logic [9:0] STATUS_WORD     = 10'd6;
  localparam logic [9:0] PHASE_WORD      = 10'd10;
  localparam logic [9:0] LINK_WORD       = 10'd11;

  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h01, 8'(DESTS_PER_BANK)};

  logic        fabric_gclk;
  logic        hreadyout_q;
  logic        fabric_active;
  logic        settle_q;

  logic        link_up;
  logic        ack_sync;

  logic        rebalance_q;
  logic [8:0]  rank_q;
  logic [7:0]  cost_q;
  logic [15:0] threshold_q;
  logic        rebalance_next;
  logic [8:0]  rank_next;
  logic [7:0]  cost_next;
  logic [15:0] threshold_next;

  logic        write_control_q;
  logic        write_rank_q;
  logic        write_cost_q;
  logic        write_threshold_q;

  logic [9:0]  word;
  logic        take;
  logic        accept;
  logic        waiting;
  logic        size_ok;
  logic        core_status;
  logic        ledger_word;
  logic        core_word;
  logic        crossing;
  logic        launch;
  logic [31:0] fabric_read;

  logic        arm_q;
  logic        req_q;
  logic        arm_next;
  logic        req_next;
  logic        hreadyout_next;
  logic        hresp_next;
  logic [31:0] hrdata_next;

  logic        held_start;
  logic        held_ledger;
  logic [8:0]  held_address;
  logic [8:0]  held_rank;
  logic [7:0]  held_cost;
  logic [15:0] held_threshold;
  logic        held_rebalance;

  logic        ack;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_up;

  // fabric clock gate
  // the synchronizers stay on the free clock, so link and acknowledge are current when the gate opens
  assign fabric_active = fabric_rst || ahb_hsel || arm_q || req_q || !hreadyout_q || ahb_hresp || settle_q;

  sched_clock_gate u_fabric_gate (
    .clk     (fabric_clk),
    .en      (fabric_active),
    .test_en (scan_en),
    .gclk    (fabric_gclk)
  );

  // core state and acknowledge
  sched_sync u_link_sync (
    .clk (fabric_clk),
    .d   (core_up),
    .q   (link_up)
  );

  sched_sync u_ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // address decode
  // every address phase is sampled, in reset too, because the slave cannot hold off one that another slave's
  // ready lets through; one sampled in reset is answered with ERROR
  assign take        = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign accept      = take && !fabric_rst;
  assign word        = ahb_haddr[11:2];
  assign size_ok     = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign core_status = word[9:5] == 5'd0 && (word[4] || (word[3:0] >= STATUS_WORD[3:0] && word[3:0] <= PHASE_WORD[3:0]));
  assign ledger_word = word[9] && 32'(word[8:0]) < DESTS;
  assign core_word   = core_status || ledger_word || word == START_WORD;
  assign crossing    = ahb_hwrite ? word == START_WORD : core_status || ledger_word;
  assign launch      = accept && size_ok && crossing && link_up && !req_q;

  // settings after a write in its data phase
  assign rebalance_next = write_control_q ? ahb_hwdata[0] : rebalance_q;
  assign rank_next      = write_rank_q ? ahb_hwdata[8:0] : rank_q;
  assign cost_next      = write_cost_q ? ahb_hwdata[7:0] : cost_q;
  assign threshold_next = write_threshold_q ? ahb_hwdata[15:0] : threshold_q;

  // fabric register read
  // reads take the next values, so a read right after a write returns the new data
  always_comb begin
    case (word)
      ID_WORD:         fabric_read = ID_VALUE;
      CONTROL_WORD:    fabric_read = {31'd0, rebalance_next};
      RANK_WORD:       fabric_read = {23'd0, rank_next};
      CHUNK_COST_WORD: fabric_read = {24'd0, cost_next};
      THRESHOLD_WORD:  fabric_read = {16'd0, threshold_next};
      LINK_WORD:       fabric_read = {31'd0, link_up};
      default:         fabric_read = 32'd0;
    endcase
  end

  // transfer control
  // the response state has no reset: a transfer taken before a fabric reset is finished through it, and the
  // bus's ready high while this slave waits means that no master waits any longer, which ends the response
  assign waiting = !hreadyout_q && !ahb_hresp && !ahb_hready;

  always_comb begin
    hreadyout_next = 1'b1;
    hresp_next     = 1'b0;
    hrdata_next    = 32'd0;
    arm_next       = 1'b0;
    req_next       = req_q && !ack_sync && link_up;

    // second cycle of an error
    if (ahb_hresp && !hreadyout_q && !ahb_hready) begin
      hresp_next = 1'b1;
    end

    // core access waiting to raise its request
    // a request still waiting at an in-reset edge is never raised
    if (waiting && arm_q) begin
      hreadyout_next = 1'b0;
      arm_next       = 1'b1;
      if (!link_up) begin
        hresp_next = 1'b1;
        arm_next   = 1'b0;
      end else if (held_start && !ahb_hwdata[0]) begin
        hreadyout_next = 1'b1;
        arm_next       = 1'b0;
      end else if (fabric_rst) begin
        hresp_next = 1'b1;
        arm_next   = 1'b0;
      end else if (!ack_sync) begin
        req_next = 1'b1;
        arm_next = 1'b0;
      end
    end

    // core access waiting for its acknowledge
    if (waiting && !arm_q && req_q) begin
      hreadyout_next = 1'b0;
      if (!link_up) begin
        hresp_next = 1'b1;
      end else if (ack_sync) begin
        hreadyout_next = !response_error;
        hresp_next     = response_error;
        hrdata_next    = response_data;
      end
    end

    // address phase
    // a core access meets a raised request only after the bus gave up on that request's access
    if (take) begin
      if (fabric_rst || !size_ok || (core_word && !link_up) || (crossing && req_q)) begin
        hreadyout_next = 1'b0;
        hresp_next     = 1'b1;
      end else if (crossing) begin
        hreadyout_next = 1'b0;
        arm_next       = 1'b1;
      end else if (!ahb_hwrite) begin
        hrdata_next = fabric_read;
      end
    end
  end

  always_ff @(posedge fabric_gclk) begin
    hreadyout_q <= hreadyout_next;
    ahb_hresp   <= hresp_next;
    ahb_hrdata  <= hrdata_next;
    arm_q       <= arm_next;
    req_q       <= req_next;
  end

  always_ff @(posedge fabric_gclk) begin
    if (fabric_rst) begin
      settle_q          <= 1'b0;
      write_control_q   <= 1'b0;
      write_rank_q      <= 1'b0;
      write_cost_q      <= 1'b0;
      write_threshold_q <= 1'b0;
    end else begin
      settle_q          <= ahb_hsel || arm_q || req_q || !hreadyout_q || ahb_hresp;
      write_control_q   <= accept && size_ok && ahb_hwrite && word == CONTROL_WORD;
      write_rank_q      <= accept && size_ok && ahb_hwrite && word == RANK_WORD;
      write_cost_q      <= accept && size_ok && ahb_hwrite && word == CHUNK_COST_WORD;
      write_threshold_q <= accept && size_ok && ahb_hwrite && word == THRESHOLD_WORD;
    end
  end

  assign ahb_hreadyout = hreadyout_q;

  // fabric registers
  always_ff @(posedge fabric_gclk) begin
    if (fabric_rst) begin
      rebalance_q <= 1'b0;
      rank_q      <= 9'd0;
      cost_q      <= 8'd4;
      threshold_q <= 16'h0100;
    end else begin
      rebalance_q <= rebalance_next;
      rank_q      <= rank_next;
      cost_q      <= cost_next;
      threshold_q <= threshold_next;
    end
  end

  // held request
  // no reset, so a request that goes on through a fabric reset keeps its bundle
  always_ff @(posedge fabric_gclk) begin
    if (launch) begin
      held_start     <= ahb_hwrite;
      held_ledger    <= word[9];
      held_address   <= word[8:0];
      held_rank      <= rank_next;
      held_cost      <= cost_next;
      held_threshold <= threshold_next;
      held_rebalance <= rebalance_next;
    end
  end

  // core side
  sched_regs_core #(
    .DESTS_PER_BANK (DESTS_PER_BANK)
  ) u_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .req            (req_q),
    .req_start      (held_start),
    .req_ledger     (held_ledger),
    .req_address    (held_address),
    .req_rank       (held_rank),
    .req_cost       (held_cost),
    .req_threshold  (held_threshold),
    .req_rebalance  (held_rebalance),
    .ack            (ack),
    .response_error (response_error),
    .response_data  (response_data),
    .core_up        (core_up),
    .start          (start),
    .set_rank       (set_rank),
    .set_cost       (set_cost),
    .set_threshold  (set_threshold),
    .set_rebalance  (set_rebalance),
    .xchg_state     (xchg_state),
    .outstanding    (outstanding),
    .dropped_cpl    (dropped_cpl),
    .dropped_desc   (dropped_desc),
    .owner_status   (owner_status),
    .phase          (phase),
    .moves          (moves),
    .credit_status  (credit_status),
    .holdup_status  (holdup_status),
    .ledger_rd_req  (ledger_rd_req),
    .ledger_rd_dest (ledger_rd_dest),
    .ledger_rd_ack  (ledger_rd_ack),
    .ledger_rd_data (ledger_rd_data)
  );

  // handshake checks
  // a request goes on through a fabric reset, and a core reset can leave a late acknowledge in the synchronizer,
  // so these checks rest only while the link is down
  bundle_stable : assert property (@(posedge fabric_clk) disable iff (link_up !== 1'b1)
    req_q && $past(req_q) |-> $stable({held_start, held_ledger, held_address, held_rank, held_cost, held_threshold, held_rebalance}));

  req_after_ack_low : assert property (@(posedge fabric_clk) disable iff (link_up !== 1'b1)
    $rose(req_q) |-> !ack_sync);

  ack_after_req : assert property (@(posedge fabric_clk) disable iff (link_up !== 1'b1)
    $rose(ack_sync) |-> req_q);

endmodule
