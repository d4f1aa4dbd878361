// Four-state reset testbench for the gate-level netlist

`timescale 1ps/1ps

module xsim_tb;

  `include "gate_ports.svh"

  localparam int CORE_HALF_PERIOD = 340;

  int reset_cycles = 16;
  int check_cycles = 400;
  bit checking;
  int cycle;
  int samples;
  string names [$];
  int unknown [string];
  int first_unknown [string];
  int high [string];
  int idle_unknown [string];
  bit strict;
  int rx_credits;

  // core_clk at 680 ps, cfg_clk at 1,360 ps with each rising edge on one of core_clk's
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = ~core_clk;
      if (core_clk) cfg_clk = ~cfg_clk;
    end
  end

  // Count one sample of a signal: unknown, or high
  task automatic sample(string name, bit is_unknown, bit is_high = 1'b0);
    if (!unknown.exists(name)) begin
      names.push_back(name);
      unknown[name] = 0;
      high[name] = 0;
      first_unknown[name] = -1;
    end
    if (is_unknown) begin
      if (unknown[name] == 0) first_unknown[name] = cycle;
      unknown[name]++;
    end
    high[name] += is_high;
  endtask

  // Sample the outputs at each falling edge of core_clk. Handshake and credit
  // outputs must always be known. Response, last and data outputs must be
  // known while their valid is high; AXI lets them float while it is low, and
  // the netlist leaves them X there, which is counted apart. With +strict
  // response and last must always be known as well.
  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      samples++;
      sample("s_axi_awready", $isunknown(s_axi_awready), s_axi_awready === 1'b1);
      sample("s_axi_wready", $isunknown(s_axi_wready), s_axi_wready === 1'b1);
      sample("s_axi_bvalid", $isunknown(s_axi_bvalid), s_axi_bvalid === 1'b1);
      sample("s_axi_arready", $isunknown(s_axi_arready), s_axi_arready === 1'b1);
      sample("s_axi_rvalid", $isunknown(s_axi_rvalid), s_axi_rvalid === 1'b1);
      sample("tx_valid", $isunknown(tx_valid), tx_valid === 1'b1);
      sample("tx_hdr_valid", $isunknown(tx_hdr_valid), tx_hdr_valid === 1'b1);
      sample("tx_data_valid", $isunknown(tx_data_valid), tx_data_valid === 1'b1);
      sample("rx_credit", $isunknown(rx_credit), rx_credit === 1'b1);
      sample("s_axil_awready", $isunknown(s_axil_awready), s_axil_awready === 1'b1);
      sample("s_axil_wready", $isunknown(s_axil_wready), s_axil_wready === 1'b1);
      sample("s_axil_bvalid", $isunknown(s_axil_bvalid), s_axil_bvalid === 1'b1);
      sample("s_axil_arready", $isunknown(s_axil_arready), s_axil_arready === 1'b1);
      sample("s_axil_rvalid", $isunknown(s_axil_rvalid), s_axil_rvalid === 1'b1);
      qualified("s_axi_bresp", s_axi_bvalid, $isunknown(s_axi_bresp));
      qualified("s_axi_rresp", s_axi_rvalid, $isunknown(s_axi_rresp));
      qualified("s_axi_rlast", s_axi_rvalid, $isunknown(s_axi_rlast));
      qualified("tx_data_last", tx_data_valid, $isunknown(tx_data_last));
      qualified("s_axil_bresp", s_axil_bvalid, $isunknown(s_axil_bresp));
      qualified("s_axil_rresp", s_axil_rvalid, $isunknown(s_axil_rresp));
      sample("s_axi_bid while bvalid", s_axi_bvalid === 1'b1 && $isunknown(s_axi_bid));
      sample("s_axi_rid, rdata while rvalid", s_axi_rvalid === 1'b1 && $isunknown({s_axi_rid, s_axi_rdata}));
      sample("tx_hdr fields while tx_hdr_valid", tx_hdr_valid === 1'b1
             && $isunknown({tx_hdr_type, tx_hdr_node, tx_hdr_port, tx_hdr_addr, tx_hdr_beat, tx_hdr_count, tx_hdr_tag}));
      sample("tx_data, tx_strb while tx_data_valid", tx_data_valid === 1'b1 && $isunknown({tx_data, tx_strb}));
      sample("s_axil_rdata while rvalid", s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata));
      rx_credits += rx_credit === 1'b1;
    end
  end

  // Check a response or last output against its valid
  task automatic qualified(string name, logic valid, bit is_unknown);
    if (strict) begin
      sample(name, is_unknown);
    end else begin
      sample({name, " while valid"}, valid !== 1'b0 && is_unknown);
      if (valid === 1'b0 && is_unknown) idle_unknown[name]++;
      else if (!idle_unknown.exists(name)) idle_unknown[name] = 0;
    end
  endtask

  // Hold a reset for its cycles, then release it between edges
  task automatic apply_reset(bit core, bit cfg);
    repeat (reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    if (core) core_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  initial begin
    int failed;
    failed = 0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    strict = $test$plusargs("strict");
    $display("xsim: netlist from X, each reset for %0d core cycles, %0d cycles checked after each release%s",
             reset_cycles, check_cycles, strict ? ", response and last outputs always checked" : "");

    // start from X with both resets asserted
    idle_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (check_cycles) @(negedge core_clk);
    $display("xsim: both resets released, %0d cycles checked, %0d RX credits returned", cycle, rx_credits);
    failed += credits_returned(rx_credits);

    // configuration reset alone, then core reset alone
    apply_reset(1'b0, 1'b1);
    repeat (check_cycles) @(negedge core_clk);
    $display("xsim: configuration reset alone, %0d cycles checked", cycle);
    rx_credits = 0;
    apply_reset(1'b1, 1'b0);
    repeat (check_cycles) @(negedge core_clk);
    $display("xsim: core reset alone, %0d cycles checked, %0d RX credits returned", cycle, rx_credits);
    failed += credits_returned(rx_credits);
    checking = 1'b0;

    // report each output
    foreach (names[i]) begin
      string name;
      name = names[i];
      failed += unknown[name] != 0;
      $display("xsim: %-36s %4d unknown, %4d high of %0d%s", name, unknown[name], high[name], samples,
               unknown[name] ? $sformatf(", first at cycle %0d", first_unknown[name]) : "");
    end
    foreach (idle_unknown[name]) begin
      $display("xsim: %-36s %4d unknown while its valid was low (allowed)", name, idle_unknown[name]);
    end
    if (samples == 0 || names.size() == 0) begin
      $error("xsim: nothing was sampled");
      failed++;
    end
    if (failed) begin
      $error("xsim: %0d checks failed", failed);
      $display("XSIM FAIL");
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

  // A core reset returns the RX queue's 8 credits. Fewer or more shows that
  // the block did not leave reset, so that outputs held low prove nothing.
  function automatic int credits_returned(int credits);
    if (credits != 8) begin
      $display("xsim: ERROR %0d RX credits returned after a core reset, 8 expected", credits);
      return 1;
    end
    return 0;
  endfunction

endmodule
