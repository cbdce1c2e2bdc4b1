module kahala_sched #(
  parameter int DESTS_PER_BANK = 16
) (
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,

  input  logic [511:0]   host_tdata,
  input  logic [63:0]    host_tkeep,
  input  logic           host_tlast,
  input  logic           host_tvalid,
  output logic           host_tready,

  output logic [1023:0]  rail_desc_data,
  output logic [7:0]     rail_desc_valid,
  input  logic [7:0]     rail_desc_ready,
  output logic [7:0]     rail_link_up,
  input  logic [7:0]     rail_credit_valid,
  input  logic [31:0]    rail_credit_count,
  input  logic [7:0]     rail_cpl_valid,
  input  logic [191:0]   rail_cpl_data,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  localparam int LW = $clog2(DESTS_PER_BANK);

  logic core_rst;
  logic fabric_rst;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  sched_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  sched_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst       (fabric_rst)
  );

  // settings and commands from the register block
  logic            start;
  logic [8:0]      set_rank;
  logic [7:0]      set_cost;
  logic [15:0]     set_threshold;
  logic            set_rebalance;

  // exchange state and status
  logic [2:0]      xchg_state;
  logic            stream_open;
  logic            ledger_clear;
  logic [15:0]     outstanding;
  logic [15:0]     dropped_cpl;
  logic [15:0]     dropped_desc;
  logic [31:0]     owner_status;
  logic [LW-1:0]   phase;
  logic [2:0]      moves;
  logic [16*8-1:0] credit_status;
  logic [16*8-1:0] holdup_status;

  // ingress to banks
  logic [7:0]        wq_valid;
  logic [7:0]        wq_valid2;
  logic [128*8-1:0]  wq_desc;
  logic [128*8-1:0]  wq_desc2;
  logic [2*8-1:0]    wq_pop;
  logic [2:0]        accepted_count;
  logic              last_accepted;
  logic [2:0]        dropped_count;

  // sequencer to banks
  logic              adv;
  logic              adv_q;
  logic [7:0]        adv_window;
  logic [7:0]        rd_go;
  logic [7:0]        rd_go_late;
  logic [3*8-1:0]    rd_rail;
  logic [7:0]        bank_ready;
  logic [7:0]        bank_present;

  // banks to crossbar
  logic [7:0]        rd_valid;
  logic [3*8-1:0]    rd_target;
  logic [128*8-1:0]  rd_data;

  // crossbar to rails
  logic [7:0]        xb_valid;
  logic [128*8-1:0]  xb_data;

  // rails to sequencer and tracker
  logic [7:0]        credit_valid_q;
  logic [4*8-1:0]    credit_count_q;
  logic [7:0]        cpl_valid_q;
  logic [24*8-1:0]   cpl_data_q;
  logic [7:0]        desc_accepted_q;
  logic [128*8-1:0]  tag_outstanding;
  logic [7:0]        table_wen;
  logic [7*8-1:0]    table_waddr;
  logic [64*8-1:0]   table_wdata;

  // tracker to rails, sequencer and ledgers
  logic [2*8-1:0]    tag_free_valid;
  logic [14*8-1:0]   tag_free_tag;
  logic [7:0]        update_valid;
  logic [3*8-1:0]    update_bank;
  logic [LW*8-1:0]   update_local;
  logic [7:0]        update_error;
  logic [8*8-1:0]    update_grant;
  logic [3:0]        completed_count;
  logic [3:0]        dropped_cpl_count;

  // ledger read window
  logic              ledger_rd_req;
  logic [8:0]        ledger_rd_dest;
  logic              ledger_rd_ack;
  logic [27:0]       ledger_rd_data;
  logic [8*8-1:0]    ledger_grant_by_bank;
  logic [7:0]        ledger_rd_done;
  logic [28*8-1:0]   ledger_rd_word;
  logic [7:0]        ledger_clear_busy;

  sched_ingress #(
    .DESTS_PER_BANK (DESTS_PER_BANK)
  ) u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .host_tdata     (host_tdata),
    .host_tkeep     (host_tkeep),
    .host_tlast     (host_tlast),
    .host_tvalid    (host_tvalid),
    .host_tready    (host_tready),
    .stream_open    (stream_open),
    .wq_valid       (wq_valid),
    .wq_valid2      (wq_valid2),
    .wq_desc        (wq_desc),
    .wq_desc2       (wq_desc2),
    .wq_pop         (wq_pop),
    .accepted_count (accepted_count),
    .last_accepted  (last_accepted),
    .dropped_count  (dropped_count)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sched_bank #(
      .DESTS_PER_BANK (DESTS_PER_BANK),
      .BANK           (b)
    ) u_bank (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .start        (start),
      .rank         (set_rank),
      .wq_valid     (wq_valid[b]),
      .wq_valid2    (wq_valid2[b]),
      .wq_desc      (wq_desc[128*b +: 128]),
      .wq_desc2     (wq_desc2[128*b +: 128]),
      .wq_pop       (wq_pop[2*b +: 2]),
      .adv_q        (adv_q),
      .adv_window   (adv_window[b]),
      .rd_go        (rd_go[b]),
      .rd_go_late   (rd_go_late[b]),
      .rd_rail      (rd_rail[3*b +: 3]),
      .next_ready   (bank_ready[b]),
      .any_present  (bank_present[b]),
      .rd_valid     (rd_valid[b]),
      .rd_target    (rd_target[3*b +: 3]),
      .rd_data      (rd_data[128*b +: 128])
    );
  end

  sched_sequencer #(
    .DESTS_PER_BANK (DESTS_PER_BANK)
  ) u_sequencer (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .start            (start),
    .set_rank         (set_rank),
    .set_cost         (set_cost),
    .set_threshold    (set_threshold),
    .set_rebalance    (set_rebalance),
    .accepted_count   (accepted_count),
    .last_accepted    (last_accepted),
    .dropped_count    (dropped_count),
    .completed_count  (completed_count),
    .dropped_cpl_count(dropped_cpl_count),
    .ledger_clear_busy(ledger_clear_busy),
    .bank_ready       (bank_ready),
    .bank_present     (bank_present),
    .credit_valid_q   (credit_valid_q),
    .credit_count_q   (credit_count_q),
    .desc_accepted_q  (desc_accepted_q),
    .tag_free_valid   (tag_free_valid),
    .adv              (adv),
    .adv_q            (adv_q),
    .adv_window       (adv_window),
    .rd_go            (rd_go),
    .rd_go_late       (rd_go_late),
    .rd_rail          (rd_rail),
    .xchg_state       (xchg_state),
    .stream_open      (stream_open),
    .ledger_clear     (ledger_clear),
    .outstanding      (outstanding),
    .dropped_cpl      (dropped_cpl),
    .dropped_desc     (dropped_desc),
    .owner_status     (owner_status),
    .phase            (phase),
    .moves            (moves),
    .credit_status    (credit_status),
    .holdup_status    (holdup_status)
  );

  sched_crossbar u_crossbar (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_target (rd_target),
    .rd_data   (rd_data),
    .xb_valid  (xb_valid),
    .xb_data   (xb_data)
  );

  for (genvar r = 0; r < 8; r++) begin : g_rail
    sched_rail u_rail (
      .clk               (core_clk),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .xb_valid          (xb_valid[r]),
      .xb_data           (xb_data[128*r +: 128]),
      .desc_data         (rail_desc_data[128*r +: 128]),
      .desc_valid        (rail_desc_valid[r]),
      .desc_ready        (rail_desc_ready[r]),
      .link_up           (rail_link_up[r]),
      .credit_valid      (rail_credit_valid[r]),
      .credit_count      (rail_credit_count[4*r +: 4]),
      .cpl_valid         (rail_cpl_valid[r]),
      .cpl_data          (rail_cpl_data[24*r +: 24]),
      .credit_valid_q    (credit_valid_q[r]),
      .credit_count_q    (credit_count_q[4*r +: 4]),
      .cpl_valid_q       (cpl_valid_q[r]),
      .cpl_data_q        (cpl_data_q[24*r +: 24]),
      .desc_accepted_q   (desc_accepted_q[r]),
      .tag_free_valid    (tag_free_valid[2*r +: 2]),
      .tag_free_tag      (tag_free_tag[14*r +: 14]),
      .tag_outstanding   (tag_outstanding[128*r +: 128]),
      .table_wen         (table_wen[r]),
      .table_waddr       (table_waddr[7*r +: 7]),
      .table_wdata       (table_wdata[64*r +: 64])
    );
  end

  sched_tracker #(
    .DESTS_PER_BANK (DESTS_PER_BANK)
  ) u_tracker (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cpl_valid_q       (cpl_valid_q),
    .cpl_data_q        (cpl_data_q),
    .tag_outstanding   (tag_outstanding),
    .table_wen         (table_wen),
    .table_waddr       (table_waddr),
    .table_wdata       (table_wdata),
    .update_valid      (update_valid),
    .update_bank       (update_bank),
    .update_local      (update_local),
    .update_error      (update_error),
    .update_grant      (update_grant),
    .tag_free_valid    (tag_free_valid),
    .tag_free_tag      (tag_free_tag),
    .completed_count   (completed_count),
    .dropped_cpl_count (dropped_cpl_count)
  );

  for (genvar b = 0; b < 8; b++) begin : g_ledger
    sched_ledger #(
      .DESTS_PER_BANK (DESTS_PER_BANK),
      .BANK           (b)
    ) u_ledger (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .clear        (ledger_clear),
      .clear_busy   (ledger_clear_busy[b]),
      .update_valid (update_valid),
      .update_bank  (update_bank),
      .update_local (update_local),
      .update_error (update_error),
      .update_grant (ledger_grant_by_bank[8*b +: 8]),
      .rd_req       (ledger_rd_req && ledger_rd_dest[2:0] == 3'(b)),
      .rd_local     (ledger_rd_dest[3 +: LW]),
      .rd_done      (ledger_rd_done[b]),
      .rd_word      (ledger_rd_word[28*b +: 28])
    );
  end

  // grants regrouped by rail
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      update_grant[8*r +: 8] = '0;
      for (int b = 0; b < 8; b++) begin
        update_grant[8*r + b] = ledger_grant_by_bank[8*b + r];
      end
    end
  end

  always_comb begin
    ledger_rd_ack  = |ledger_rd_done;
    ledger_rd_data = '0;
    for (int b = 0; b < 8; b++) begin
      if (ledger_rd_done[b]) begin
        ledger_rd_data = ledger_rd_word[28*b +: 28];
      end
    end
  end

  sched_regs #(
    .DESTS_PER_BANK (DESTS_PER_BANK)
  ) u_regs (
    .fabric_clk     (fabric_clk),
    .fabric_rst     (fabric_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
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

endmodule
