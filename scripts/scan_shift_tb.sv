`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_NS = 5.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED_BITS = 64;

  logic          core_clk = 0;
  logic          fabric_clk = 0;
  logic          core_rst_n = 1;
  logic          fabric_rst_n = 1;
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
  logic          scan_en = 1;
  logic          scan_mode = 1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  kahala_sched dut (.*);

  int length [CHAINS];
  string clock_name [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + COMPARED_BITS + 1];
  int compared [CHAINS];
  int wrong [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // chain lengths from the stitch report
  task automatic read_chains(string path);
    int file;
    int line_number = 0;
    string line;
    int chain;
    string clock;
    int flops;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) length[c] = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line == "\n") continue;
      if ($sscanf(line, "chain %d %s %d flops", chain, clock, flops) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "scan shift: %s:%0d is not a chain line", path, line_number);
      if (length[chain] != 0) $fatal(1, "scan shift: chain %0d is listed twice", chain);
      if (flops < 1 || flops > MAX_LENGTH) $fatal(1, "scan shift: chain %0d has %0d flops", chain, flops);
      length[chain] = flops;
      clock_name[chain] = clock;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (length[c] == 0) $fatal(1, "scan shift: chain %0d is missing from %s", c, path);
  endtask

  initial begin
    string path;
    int longest = 0;
    int total = 0;
    int passed = 0;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=REPORT");
    read_chains(path);
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      total += length[c];
      lfsr[c] = 32'h1357_9BDF ^ (c * 32'h0101_0101 + 1);
      compared[c] = 0;
      wrong[c] = 0;
    end

    // both clocks in step at the shift period
    fork
      forever begin
        #(SHIFT_NS / 2);
        core_clk = ~core_clk;
        fabric_clk = ~fabric_clk;
      end
    join_none

    // bit m enters at rising edge m and reaches scan_out after edge m + length - 1, inverted once a stage
    for (int c = 0; c < CHAINS; c++) begin
      sent[c][1] = next_bit(c);
      scan_in[c] = sent[c][1];
    end
    for (int m = 1; m <= longest + COMPARED_BITS - 1; m++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= length[c] && compared[c] < COMPARED_BITS) begin
          logic expected;
          expected = sent[c][m - length[c] + 1] ^ length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (wrong[c] == 0)
              $display("scan shift: chain %0d after %0d shifts gives %b for %b", c, m, scan_out[c], expected);
            wrong[c]++;
          end
        end
        sent[c][m + 1] = next_bit(c);
        scan_in[c] = sent[c][m + 1];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %2d %-10s %5d flops  %0d of %0d bits wrong", c, clock_name[c], length[c], wrong[c],
               compared[c]);
      if (wrong[c] == 0 && compared[c] == COMPARED_BITS) passed++;
    end
    $display("scan shift: %0d of %0d chains pass, %0d flops, longest %0d", passed, CHAINS, total, longest);
    if (passed != CHAINS) $fatal(1, "scan shift: %0d chains fail", CHAINS - passed);
    $finish;
  end

endmodule
