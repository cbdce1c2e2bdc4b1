`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_NS = 0.8;
  localparam real FABRIC_NS = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int FABRIC_CHECK_CYCLES = 160;

  logic          core_clk = 0;
  logic          fabric_clk = 0;
  logic          core_rst_n = 0;
  logic          fabric_rst_n = 0;
  logic [511:0]  host_tdata = '0;
  logic [63:0]   host_tkeep = '0;
  logic          host_tlast = 0;
  logic          host_tvalid = 0;
  logic          host_tready;
  logic [1023:0] rail_desc_data;
  logic [7:0]    rail_desc_valid;
  logic [7:0]    rail_desc_ready = '0;
  logic [7:0]    rail_link_up;
  logic [7:0]    rail_credit_valid = '0;
  logic [31:0]   rail_credit_count = '0;
  logic [7:0]    rail_cpl_valid = '0;
  logic [191:0]  rail_cpl_data = '0;
  logic          ahb_hsel = 0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en = 0;
  logic          scan_mode = 0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  kahala_sched dut (.*);

  string label;
  int core_checked = 0;
  int core_unknown = 0;
  int fabric_checked = 0;
  int fabric_unknown = 0;

  always #(CORE_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_NS / 2) fabric_clk = ~fabric_clk;
  end

  // resets at their minimum lengths, from an unknown state
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #0.1 fabric_rst_n = 1;
  end

  // checks from each release on, at mid-cycle
  initial begin
    wait (core_rst_n);
    repeat (CORE_CHECK_CYCLES) begin
      @(negedge core_clk);
      core_checked++;
      if ($isunknown({host_tready, rail_desc_valid, rail_link_up})) begin
        if (core_unknown == 0)
          $display("four-state: at %0.1f ns host_tready %b rail_desc_valid %b rail_link_up %b", $realtime, host_tready,
                   rail_desc_valid, rail_link_up);
        core_unknown++;
      end
    end
  end

  initial begin
    wait (fabric_rst_n);
    repeat (FABRIC_CHECK_CYCLES) begin
      @(negedge fabric_clk);
      fabric_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (fabric_unknown == 0)
          $display("four-state: at %0.1f ns ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        fabric_unknown++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("label=%s", label)) label = "design";
    fork
      wait (core_checked == CORE_CHECK_CYCLES && fabric_checked == FABRIC_CHECK_CYCLES);
      #(2 * (CORE_RESET_CYCLES + CORE_CHECK_CYCLES) * CORE_NS + 2 * (FABRIC_RESET_CYCLES + FABRIC_CHECK_CYCLES) * FABRIC_NS);
    join_any
    $display("four-state %s: control outputs unknown at %0d of %0d core edges and %0d of %0d fabric edges after reset",
             label, core_unknown, core_checked, fabric_unknown, fabric_checked);
    if (core_checked != CORE_CHECK_CYCLES || fabric_checked != FABRIC_CHECK_CYCLES)
      $fatal(1, "four-state %s: the checks did not all run", label);
    if (core_unknown + fabric_unknown > 0) $fatal(1, "four-state %s: a control output is unknown after reset", label);
    $finish;
  end

endmodule
