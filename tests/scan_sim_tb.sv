`timescale 1ns/1ps

module scan_sim_tb;

  localparam int CHAINS = 8;
  localparam int HEADER = 10;
  localparam int EXTRA = 128;
  localparam int MATCH_MINIMUM = 32;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 50.0;

  logic             shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  basecaller dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .cfg_clk       (shift_clock),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (),
    .reg_rdata     (),
    .reg_err       (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   length [CHAINS];
  int   cycles;
  logic pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // 1100101, the chain number in three bits, then a 16-bit lfsr seeded per chain
  function automatic void make_pattern(input int chain);
    logic [15:0] lfsr;
    logic [6:0]  header;

    header = 7'b1100101;
    lfsr = 16'hace1 ^ (16'h1f35 * 16'(chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < 7) begin
        pattern[chain][cycle] = header[6 - cycle];
      end else if (cycle < HEADER) begin
        pattern[chain][cycle] = chain[9 - cycle];
      end else begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0);
      end
    end
  endfunction

  function automatic int mismatches(input int chain, input int source, input int delay);
    int count = 0;

    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== pattern[source][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string diagnosis(input int chain);
    for (int delay = 1; delay <= cycles - MATCH_MINIMUM; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        if (mismatches(chain, source, delay) == 0) begin
          return $sformatf("scan_out[%0d] shows the pattern of scan_in[%0d] after %0d cycles", chain,
                           source, delay);
        end
      end
    end
    return $sformatf("scan_out[%0d] shows no pattern from any scan input", chain);
  endfunction

  initial begin
    int longest = 0;
    int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_sim: FAIL, no +length%0d given", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_sim: FAIL, a chain of %0d flops is longer than the bench allows", longest);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end

    // shift
    // scan_out is read before each rising edge, so after edge n - 1 it holds what
    // scan_in carried length cycles earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
        seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD * 0.4);
      shift_clock = 1'b1;
      #(PERIOD * 0.5);
      shift_clock = 1'b0;
      #(PERIOD * 0.1);
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("scan_sim: chain %0d FAIL, length unknown, %s", chain, diagnosis(chain));
        failures++;
      end else if (mismatches(chain, chain, length[chain]) != 0) begin
        $display("scan_sim: chain %0d FAIL, %0d of %0d bits differ after %0d cycles, %s", chain,
                 mismatches(chain, chain, length[chain]), cycles - length[chain], length[chain],
                 diagnosis(chain));
        failures++;
      end else begin
        $display("scan_sim: chain %0d pass, %0d bits after %0d cycles", chain, cycles - length[chain],
                 length[chain]);
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan_sim: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan_sim: PASS, %0d chains shifted %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
