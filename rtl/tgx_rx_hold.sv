// Receive hold buffer between the RX FIFO and the checker.
module tgx_rx_hold
  import tgx_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       clear,

  input  logic       write,
  input  rx_entry_t  write_entry,
  output logic       full,

  input  logic       read,
  output rx_entry_t  read_entry,
  output logic       empty,

  output logic       beat_stored
);

  // The oldest entry sits in its own register, so the checker decides on
  // flop outputs rather than on the storage read multiplexer.
  localparam int STORE = DEPTH - 1;
  localparam int ADDR = $clog2(STORE);

  rx_entry_t       memory [STORE];
  logic [ADDR-1:0] write_pointer;
  logic [ADDR-1:0] read_pointer;
  logic [ADDR:0]   stored;
  logic            stored_empty;
  logic [ADDR:0]   occupancy;
  rx_entry_t       head;
  logic            head_valid;

  logic            load_head;
  logic            from_memory;
  logic            bypass;
  logic            store;

  assign load_head = ~head_valid | read;
  assign from_memory = load_head & ~stored_empty;
  assign bypass = load_head & stored_empty & write;
  assign store = write & ~bypass;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (clear)
      head_valid <= 1'b0;
    else if (load_head)
      head_valid <= ~stored_empty | write;
  end

  always_ff @(posedge clk) begin
    if (from_memory)
      head <= memory[read_pointer];
    else if (bypass)
      head <= write_entry;
  end

  assign read_entry = head;
  assign empty = ~head_valid;

  // STORAGE
  always_ff @(posedge clk) begin
    if (store)
      memory[write_pointer] <= write_entry;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == ADDR'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      if (from_memory)
        read_pointer <= (read_pointer == ADDR'(STORE - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stored <= '0;
      stored_empty <= 1'b1;
    end else if (store & ~from_memory) begin
      stored <= stored + 1'b1;
      stored_empty <= 1'b0;
    end else if (from_memory & ~store) begin
      stored <= stored - 1'b1;
      stored_empty <= stored == (ADDR + 1)'(1);
    end
  end

  // FULL FLAG
  always_ff @(posedge clk) begin
    if (clear) begin
      occupancy <= '0;
      full <= 1'b0;
    end else if (write & ~read) begin
      occupancy <= occupancy + 1'b1;
      full <= occupancy == (ADDR + 1)'(DEPTH - 1);
    end else if (read & ~write) begin
      occupancy <= occupancy - 1'b1;
      full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      beat_stored <= 1'b0;
    else
      beat_stored <= write;
  end

endmodule
