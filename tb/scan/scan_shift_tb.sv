`timescale 1ns/1ps

module scan_shift_tb;
  import scan_setup_pkg::*;

  localparam int WALK_CYCLES = LONGEST + MARGIN;
  localparam int CYCLES = 2 * WALK_CYCLES;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_input = '0;
  wire [CHAINS-1:0] scan_output;

  logic [CHAINS-1:0] pattern [CYCLES + 1];
  int measured [CHAINS];
  int unknown [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  scan_design dut (
    .clock(clock),
    .scan_enable(scan_enable),
    .scan_input(scan_input),
    .scan_output(scan_output)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // pattern[k] is on scan_input at clock edge k; after edge k a chain of length L shows pattern[k - L + 1]
  task automatic observe(input int chain, input int edge_number);
    logic observed;
    logic expected;
    observed = scan_output[chain];
    if (observed === 1'b0 || observed === 1'b1) begin
      if (measured[chain] < 0) begin
        measured[chain] = edge_number;
      end
    end
    if (LENGTH[chain] > 0 && edge_number >= LENGTH[chain]) begin
      checked[chain]++;
      expected = pattern[edge_number - LENGTH[chain] + 1][chain] ^ INVERTS[chain];
      if (observed !== 1'b0 && observed !== 1'b1) begin
        unknown[chain]++;
      end else if (observed !== expected) begin
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    // walking one, then random data
    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number <= WALK_CYCLES) begin
          pattern[edge_number][chain] = (edge_number == 1);
        end else begin
          pattern[edge_number][chain] = 1'($urandom_range(1));
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      unknown[chain] = 0;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    scan_input = pattern[1];
    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, edge_number);
      end
      if (edge_number < CYCLES) begin
        scan_input = pattern[edge_number + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d measured %0d checked %0d unknown %0d mismatches %0d", chain, LENGTH[chain],
               measured[chain], checked[chain], unknown[chain], mismatches[chain]);
      if (LENGTH[chain] == 0 || measured[chain] != LENGTH[chain] || unknown[chain] != 0 || mismatches[chain] != 0) begin
        failures++;
        $error("chain %0d does not shift as its %0d flops", chain, LENGTH[chain]);
      end
    end
    $display("SCAN %s: %0d of %0d chains fail, %0d shift cycles", failures ? "FAIL" : "PASS", failures, CHAINS, CYCLES);
    $finish;
  end

endmodule
