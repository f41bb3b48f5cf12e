// Scan shift test of the stitched netlist: every chain loads a random pattern and shifts it out
// intact, while the functional inputs change at random
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS           = 32;
  localparam int      GROUPS           = 4;
  localparam int      CHAINS_PER_GROUP = CHAINS / GROUPS;
  localparam realtime PERIOD           = 10.0;
  localparam realtime STAGGER          = PERIOD / GROUPS;
  localparam int      SHOWN_MISMATCHES = 3;

  typedef enum {TEST_MODE_RISE, SCAN_EN_RISE, SHIFT, SCAN_EN_FALL, TEST_MODE_FALL} period_kind;

  logic [GROUPS-1:0] scan_clk  = '0;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional clocks idle and the resets are held. Every other functional input takes a new
  // random value a quarter period after each shift edge while scan_en is high: with scan_en high
  // no flop may capture one, so the chains must shift intact whatever they carry.
  logic         bin0_valid = 1'b0, bin0_last = 1'b0, bin1_valid = 1'b0, bin1_last = 1'b0;
  logic [383:0] bin0_data = '0, bin1_data = '0;
  logic         trk_valid = 1'b0, trk_last = 1'b0, rec_ready = 1'b0;
  logic [63:0]  trk_data = '0;
  logic         reg_req = 1'b0, reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  int unsigned  input_changes;

  tianguan_ccc dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b0),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b0),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bin0_valid (bin0_valid),
    .bin0_data  (bin0_data),
    .bin0_last  (bin0_last),
    .bin0_ready (),
    .bin1_valid (bin1_valid),
    .bin1_data  (bin1_data),
    .bin1_last  (bin1_last),
    .bin1_ready (),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .trk_last   (trk_last),
    .trk_ready  (),
    .rec_valid  (),
    .rec_data   (),
    .rec_last   (),
    .rec_ready  (rec_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  ()
  );

  int          length [CHAINS];
  int          longest;
  int          shortest;
  bit [31:0]   seed;
  bit [31:0]   random_state [CHAINS];
  bit          sent [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  period_kind  plan [$];
  int          gate_faults;

  // Chain lengths from the description's summary lines
  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    group;
    int    chain_length;
    int    found;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain description, give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    length = '{default: 0};
    found  = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d group %d length %d", chain, group, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || group != chain / CHAINS_PER_GROUP || chain_length < 1 || length[chain] != 0) begin
          $fatal(1, "scan shift: bad chain line in %s: %s", path, line);
        end
        length[chain] = chain_length;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan shift: %0d of %0d chains in %s", found, CHAINS, path);
    end
    longest  = length.max()[0];
    shortest = length.min()[0];
  endtask

  // One xorshift stream per chain, so a bit that strays into another chain shows
  function automatic bit next_bit(int chain);
    bit [31:0] state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  task automatic drive_next(int group);
    for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
      bit value = next_bit(chain);
      sent[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  // After shift edge `edge_count` (from 0), scan_out shows the bit sent `length - 1` edges
  // earlier, inverted once per flop, since the scan flops have only QN.
  task automatic check_outputs(int group, int edge_count);
    for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
      int first = edge_count - length[chain] + 1;
      if (first >= 0) begin
        bit expected = sent[chain][first] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN_MISMATCHES) begin
            $display("scan shift: chain %0d after shift edge %0d: scan_out %b, expected %b (bit %0d of scan_in)",
                     chain, edge_count, scan_out[chain], expected, first);
          end
        end
      end
    end
  endtask

  // Each group pulses its own clock, a quarter period after the one before it, and the tester
  // strobes scan_out and drives scan_in at the group's falling edge.
  task automatic shift_group(int group);
    int edge_count = 0;
    bit started    = 0;
    for (int period = 0; period < plan.size(); period++) begin
      realtime rise = period * PERIOD + group * STAGGER;
      if (plan[period] != SHIFT) continue;
      if (!started) begin
        #(rise - PERIOD / 2 - $realtime);
        drive_next(group);
        started = 1;
      end
      #(rise - $realtime);
      scan_clk[group] = 1'b1;
      #(PERIOD / 2);
      scan_clk[group] = 1'b0;
      check_outputs(group, edge_count);
      drive_next(group);
      edge_count++;
    end
  endtask

  // test_mode and scan_en change only at the middle of a period without pulses
  task automatic control();
    for (int period = 0; period < plan.size(); period++) begin
      #(period * PERIOD + PERIOD / 2 - $realtime);
      case (plan[period])
        TEST_MODE_RISE: test_mode = 1'b1;
        SCAN_EN_RISE:   scan_en = 1'b1;
        SCAN_EN_FALL:   scan_en = 1'b0;
        TEST_MODE_FALL: test_mode = 1'b0;
        default:        ;
      endcase
    end
    #(PERIOD / 2);
  endtask

  // Random values on the functional inputs, away from every clock edge
  task automatic scramble_inputs();
    #(STAGGER / 2);
    forever begin
      if (scan_en) begin
        {bin0_valid, bin0_last, bin1_valid, bin1_last, trk_valid, trk_last, rec_ready, reg_req, reg_we} = 9'($urandom);
        for (int word = 0; word < 12; word++) begin
          bin0_data[32 * word +: 32] = $urandom;
          bin1_data[32 * word +: 32] = $urandom;
        end
        trk_data  = {$urandom, $urandom};
        reg_addr  = 12'($urandom);
        reg_wdata = $urandom;
        input_changes++;
      end
      #(STAGGER);
    end
  endtask

  task automatic check_gate(string when);
    if (scan_out !== '0) begin
      gate_faults++;
      $display("scan shift: scan_out %h with test_mode low %s", scan_out, when);
    end
  endtask

  initial begin
    int failed_chains [$];
    int total;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (random_state[chain]) random_state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;

    // Load the chains, let scan_en fall and rise again in two quiet periods as around a
    // capture, then shift the pattern out while the next one goes in.
    plan = {TEST_MODE_RISE, SCAN_EN_RISE};
    repeat (longest) plan.push_back(SHIFT);
    plan.push_back(SCAN_EN_FALL);
    plan.push_back(SCAN_EN_RISE);
    repeat (longest) plan.push_back(SHIFT);
    plan.push_back(TEST_MODE_FALL);

    #1;
    check_gate("from power-up");

    fork
      scramble_inputs();
    join_none
    fork
      control();
      shift_group(0);
      shift_group(1);
      shift_group(2);
      shift_group(3);
    join
    check_gate("at the end");

    total = 0;
    foreach (compared[chain]) begin
      total += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) failed_chains.push_back(chain);
    end
    foreach (failed_chains[index]) begin
      $display("scan shift: chain %0d of %0d flops: %0d of %0d bits wrong", failed_chains[index],
               length[failed_chains[index]], mismatches[failed_chains[index]], compared[failed_chains[index]]);
    end
    if (failed_chains.size() != 0) begin
      $display("scan shift: fail on chains %s", chain_list(failed_chains));
    end
    if (gate_faults != 0) begin
      $display("scan shift: fail, scan_out not held low while test_mode is low");
    end
    if (failed_chains.size() != 0 || gate_faults != 0) begin
      $fatal(1, "scan shift failed");
    end
    if (input_changes < 4 * longest) begin
      $fatal(1, "scan shift: functional inputs changed only %0d times", input_changes);
    end
    $display("scan shift: pass, %0d chains of %0d to %0d flops, %0d bits compared, %0d shift periods, seed %0d, functional inputs changed %0d times",
             CHAINS, shortest, longest, total, 2 * longest, seed, input_changes);
    $finish;
  end

  function automatic string chain_list(int chains [$]);
    string text = "";
    foreach (chains[index]) text = {text, index == 0 ? "" : " ", $sformatf("%0d", chains[index])};
    return text;
  endfunction

endmodule
