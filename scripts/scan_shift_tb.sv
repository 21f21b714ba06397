`timescale 1ns / 1ps

// Shift through every scan chain of the stitched netlist
module fm_scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 17;
  localparam real PERIOD = 10.0;
  localparam int TAIL = 160;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // Shift mode: resets inactive, test inputs high, every other input low
  fulmar_mudl dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dma_tvalid(1'b0),
    .dma_tready(),
    .dma_tdata('0),
    .dma_tkeep('0),
    .dma_tlast(1'b0),
    .dma_tuser_group('0),
    .dma_tuser_ac('0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .phy_plan_req(1'b0),
    .phy_plan_valid(),
    .phy_plan_last(),
    .phy_plan_symbols(),
    .phy_plan_user_valid(),
    .phy_plan_user(),
    .phy_plan_sta(),
    .phy_plan_ru(),
    .phy_plan_mcs(),
    .phy_plan_length(),
    .phy_req_valid(1'b0),
    .phy_req_user('0),
    .phy_rsp_valid(),
    .phy_rsp_user(),
    .phy_rsp_data(),
    .phy_rsp_last(),
    .phy_rsp_underrun(),
    .cpl_valid(),
    .cpl_ready(1'b0),
    .cpl_data()
  );

  // 0011 repeated, with one bit flipped at a place of its own on each chain,
  // so a chain that is longer, shorter or swapped with another fails
  function automatic logic stream(int chain, int cycle);
    logic bit_value;
    bit_value = cycle[1];
    if (cycle == 21 + 6 * chain) begin
      bit_value = ~bit_value;
    end
    return bit_value;
  endfunction

  function automatic int chain_length(int chain);
    return int'(CHAIN_LENGTHS[16*chain +: 16]);
  endfunction

  int longest;
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Before edge n, scan_out shows what entered scan_in before edge n - length
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = stream(chain, cycle - chain_length(chain)) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("SCAN SHIFT FAIL chain %0d (%0d flops): %0d of %0d compared bits wrong, the first at cycle %0d",
                 chain, chain_length(chain), errors[chain], longest + TAIL - chain_length(chain), first_error[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, longest + TAIL);
    $finish;
  end

endmodule
