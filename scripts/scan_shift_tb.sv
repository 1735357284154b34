`timescale 1ps / 1ps

module scan_shift_tb;

  parameter int ROOTS = 1;
  parameter int CHAINS = 1;

  localparam int PERIOD = 10000;   // 100 MHz on every root
  localparam int SAMPLE = 500;

  logic [ROOTS-1:0]  clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // CLOCKS
  // Each root rises at its own offset inside the period, so a chain that
  // passes from an earlier root to a later one loses a stage and shows a
  // wrong length. Inputs change and outputs are sampled before the first
  // edge of each period.
  for (genvar root = 0; root < ROOTS; root++) begin : g_clock
    initial begin
      #(1000 + 250 * root);
      forever begin
        clocks[root] = 1'b1;
        #(PERIOD / 2);
        clocks[root] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  `include "scan_shift_dut.svh"

  // SHIFT
  initial begin
    int    cycles;
    int    log;
    string path;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", path))
      $fatal(1, "cycles and log plusargs are required");
    log = $fopen(path, "w");
    if (log == 0)
      $fatal(1, "cannot open %s", path);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'({$urandom, $urandom});
      #SAMPLE;
      $fdisplay(log, "%b %b", scan_in, scan_out);
      #(PERIOD - SAMPLE);
    end

    $fclose(log);
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
