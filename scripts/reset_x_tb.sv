`timescale 1ps / 1ps

`define DRIVE_PORT(N) \
  .p``N``_link_clk   (link_clk[N]), \
  .p``N``_link_rst_n (link_rst_n[N]), \
  .p``N``_tx_valid   (tx_valid[N]), \
  .p``N``_tx_ready   (tx_ready[N]), \
  .p``N``_tx_data    (tx_data[N]), \
  .p``N``_tx_sof     (tx_sof[N]), \
  .p``N``_tx_eof     (tx_eof[N]), \
  .p``N``_rx_valid   (1'b0), \
  .p``N``_rx_ready   (rx_ready[N]), \
  .p``N``_rx_data    (64'd0), \
  .p``N``_rx_sof     (1'b0), \
  .p``N``_rx_eof     (1'b0),

module reset_x_tb;

  // CLOCKS
  localparam int CORE_PERIOD = 1250;
  localparam int LINK_PERIOD = 4000;
  localparam int APB_PERIOD = 10000;

  // MINIMUM RESET LENGTHS
  parameter int CORE_RESET = 0;
  parameter int LINK_RESET = 0;
  parameter int APB_RESET = 0;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic [7:0]  link_clk = '0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic [7:0]  link_rst_n = '1;

  logic [7:0]  tx_valid;
  logic [7:0]  tx_ready = '0;       // held low, so nothing flushes a transmit register
  logic [63:0] tx_data [8];
  logic [7:0]  tx_sof;
  logic [7:0]  tx_eof;
  logic [7:0]  rx_ready;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [16:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [17:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(APB_PERIOD / 2) clk_apb = !clk_apb;

  // Each link clock starts with its own phase, so no two links share an edge with each other
  // or with the core clock.
  for (genvar port = 0; port < 8; port++) begin : g_link_clock
    initial begin
      #(137 + 411 * port);
      forever #(LINK_PERIOD / 2) link_clk[port] = !link_clk[port];
    end
  end

  weta_tgx u_dut (
    `DRIVE_PORT(0)
    `DRIVE_PORT(1)
    `DRIVE_PORT(2)
    `DRIVE_PORT(3)
    `DRIVE_PORT(4)
    `DRIVE_PORT(5)
    `DRIVE_PORT(6)
    `DRIVE_PORT(7)
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // OUTPUT MONITOR
  // Control outputs are sampled on the falling edge of their own clock once checking is on.
  // Transmit data and markers are sampled only with tx_valid, read data only in the
  // response cycle of an access.
  localparam int OUTPUTS = 44;
  localparam int APB_OUTPUT = 40;

  bit     checking = 1'b0;
  string  output_name [OUTPUTS];
  int     sample_count [OUTPUTS];
  int     unknown_count [OUTPUTS];
  longint first_unknown [OUTPUTS];

  initial begin
    for (int port = 0; port < 8; port++) begin
      output_name[5 * port] = $sformatf("p%0d_tx_valid", port);
      output_name[5 * port + 1] = $sformatf("p%0d_rx_ready", port);
      output_name[5 * port + 2] = $sformatf("p%0d_tx_data", port);
      output_name[5 * port + 3] = $sformatf("p%0d_tx_sof", port);
      output_name[5 * port + 4] = $sformatf("p%0d_tx_eof", port);
    end
    output_name[APB_OUTPUT] = "apb_pready";
    output_name[APB_OUTPUT + 1] = "apb_pslverr";
    output_name[APB_OUTPUT + 2] = "irq";
    output_name[APB_OUTPUT + 3] = "apb_prdata";
  end

  function automatic void sample(int index, logic [63:0] value);
    sample_count[index]++;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = $time;
      unknown_count[index]++;
    end
  endfunction

  for (genvar port = 0; port < 8; port++) begin : g_link_monitor
    always @(negedge link_clk[port]) begin
      if (checking) begin
        sample(5 * port, {63'd0, tx_valid[port]});
        sample(5 * port + 1, {63'd0, rx_ready[port]});
        if (tx_valid[port] === 1'b1) begin
          sample(5 * port + 2, tx_data[port]);
          sample(5 * port + 3, {63'd0, tx_sof[port]});
          sample(5 * port + 4, {63'd0, tx_eof[port]});
        end
      end
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      sample(APB_OUTPUT, {63'd0, apb_pready});
      sample(APB_OUTPUT + 1, {63'd0, apb_pslverr});
      sample(APB_OUTPUT + 2, {63'd0, irq});
    end
  end

  // APB READ
  int reads = 0;
  int timeouts = 0;

  task automatic apb_read(input logic [16:0] address);
    int cycles;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_apb);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 200);
    if (apb_pready === 1'b1)
      sample(APB_OUTPUT + 3, {32'd0, apb_prdata});
    else
      timeouts++;
    reads++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESET SEQUENCE
  // Each reset is one pulse of its minimum length, core first, then the eight links
  // together, then apb. The domains that are not in reset run from unknown state.
  initial begin
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    link_rst_n = '0;
    #(LINK_RESET);
    link_rst_n = '1;
    rst_apb_n = 1'b0;
    #(APB_RESET);
    rst_apb_n = 1'b1;

    // Synchronizers and the apb side's wait for an idle core side.
    repeat (8) @(posedge clk_apb);
    checking = 1'b1;

    // Global registers, then each port's control and status registers at the top and in the partition.
    for (logic [16:0] offset = 17'h000; offset <= 17'h018; offset += 17'h004)
      apb_read(offset);
    for (logic [16:0] base = 17'h01000; base < 17'h01800; base += 17'h00100) begin
      for (logic [16:0] offset = 17'h00; offset <= 17'h0C; offset += 17'h04)
        apb_read(base + offset);
      apb_read(base + 17'h40);
      apb_read(base + 17'h44);
    end
    repeat (20) @(posedge clk_apb);

    for (int index = 0; index < OUTPUTS; index++)
      $display("ROW %s %0d %0d %0d", output_name[index], sample_count[index], unknown_count[index],
               unknown_count[index] ? first_unknown[index] : -1);
    $display("RESULT reads %0d timeouts %0d", reads, timeouts);
    $finish;
  end

endmodule
