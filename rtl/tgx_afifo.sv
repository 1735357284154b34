// Asynchronous FIFO with Gray-coded pointers.
module tgx_afifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 8
) (
  // WRITE SIDE
  input  logic                     write_clk,
  input  logic                     write_reset,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_full,
  output logic [$clog2(DEPTH):0]   write_level,   // entries as seen by the writer
  // READ SIDE
  input  logic                     read_clk,
  input  logic                     read_reset,
  input  logic                     read_enable,
  output logic [WIDTH-1:0]         read_data,
  output logic                     read_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_binary_next;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_next;
  logic [ADDR:0] write_gray_synced;
  logic          write_accept;

  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_binary_next;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_next;
  logic [ADDR:0] read_gray_synced;
  logic [ADDR:0] read_binary_synced;
  logic          read_accept;

  // WRITE SIDE
  assign write_accept = write_enable & ~write_full & ~write_reset;
  assign write_binary_next = write_binary + {{ADDR{1'b0}}, write_accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  tgx_sync #(.WIDTH(ADDR + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .clear (write_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    read_binary_synced[ADDR] = read_gray_synced[ADDR];
    for (int i = ADDR - 1; i >= 0; i--)
      read_binary_synced[i] = read_binary_synced[i + 1] ^ read_gray_synced[i];
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      write_full <= 1'b0;
      write_level <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full <= write_gray_next == {~read_gray_synced[ADDR:ADDR-1], read_gray_synced[ADDR-2:0]};
      write_level <= write_binary_next - read_binary_synced;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept)
      memory[write_binary[ADDR-1:0]] <= write_data;
  end

  // READ SIDE
  assign read_accept = read_enable & ~read_empty & ~read_reset;
  assign read_binary_next = read_binary + {{ADDR{1'b0}}, read_accept};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  tgx_sync #(.WIDTH(ADDR + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .clear (read_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      read_empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_empty <= read_gray_next == write_gray_synced;
    end
  end

  assign read_data = memory[read_binary[ADDR-1:0]];

endmodule
