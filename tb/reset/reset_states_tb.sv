`timescale 1ns/1ps

module reset_states_tb;
  import reset_setup_pkg::*;

  localparam int LAST_CYCLE = SETTLE_CYCLES + HOLD_CYCLES;

  logic [CLOCKS-1:0] clocks;
  logic [RESETS-1:0] resets;
  wire [BITS-1:0] outputs;

  int last_unknown [PORTS];
  int window_unknown [PORTS];
  int failures = 0;

  reset_design dut (
    .clocks(clocks),
    .resets(resets),
    .outputs(outputs)
  );

  for (genvar index = 0; index < CLOCKS; index++) begin : clock_drivers
    initial begin
      clocks[index] = 1'b0;
      forever begin
        #(PERIOD_NS[index] / 2.0);
        clocks[index] = ~clocks[index];
      end
    end
  end

  // each reset is low from the start for RESET_CYCLES edges of its own clock
  for (genvar index = 0; index < RESETS; index++) begin : reset_drivers
    initial begin
      resets[index] = 1'b0;
      repeat (RESET_CYCLES) @(posedge clocks[RESET_CLOCK[index]]);
      @(negedge clocks[RESET_CLOCK[index]]);
      resets[index] = 1'b1;
    end
  end

  // cycle 1 is the first edge of the first clock that samples its reset high
  task automatic sample(input int cycle);
    logic unknown;
    for (int port = 0; port < PORTS; port++) begin
      unknown = 1'b0;
      for (int bit_index = OFFSET[port]; bit_index < OFFSET[port] + WIDTH[port]; bit_index++) begin
        if (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1) begin
          unknown = 1'b1;
        end
      end
      if (unknown) begin
        last_unknown[port] = cycle;
        if (cycle >= SETTLE_CYCLES) begin
          window_unknown[port]++;
        end
      end
    end
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      last_unknown[port] = -RESET_CYCLES;
      window_unknown[port] = 0;
    end

    for (int edge_number = 1; edge_number <= RESET_CYCLES + LAST_CYCLE; edge_number++) begin
      @(posedge clocks[0]);
      @(negedge clocks[0]);
      sample(edge_number - RESET_CYCLES);
    end

    for (int port = 0; port < PORTS; port++) begin
      $display("output %0s %0s width %0d known_from %0d unknown_cycles %0d", NAME[port],
               CONTROL[port] ? "control" : "data", WIDTH[port], last_unknown[port] + 1, window_unknown[port]);
      if (CONTROL[port] && window_unknown[port] != 0) begin
        failures++;
        $error("%0s is unknown in %0d cycles from cycle %0d after reset", NAME[port], window_unknown[port],
               SETTLE_CYCLES);
      end
    end
    for (int index = 0; index < RESETS; index++) begin
      if (resets[index] !== 1'b1) begin
        failures++;
        $error("reset %0d is still asserted at the end", index);
      end
    end
    $display("RESET %s: %0d failures, cycles %0d to %0d after reset", failures ? "FAIL" : "PASS",
             failures, SETTLE_CYCLES, LAST_CYCLE);
    $finish;
  end

endmodule
