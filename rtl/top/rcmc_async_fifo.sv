// Stack FIFO from clk to pkt_clk, 16 entries of sop and 64 data bits. The Gray
// pointers cross through three flops, one more than the other domain's reset takes
// through its rcmc_sync, so a side is always cleared before it can see the jump of
// a pointer that the other domain's reset cleared asynchronously. The entries have
// no reset, so a reset of the writer never changes a word that the reader may hold.
module rcmc_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [64:0] write_data,
  output logic [4:0]  write_freed,
  output logic        write_clear,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [64:0] read_data,
  output logic        read_empty,
  output logic        read_clear
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = 5;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic [DEPTH-1:0][64:0] entries;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;

  // Write side
  logic                     read_rst_seen_n;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] read_gray_stage1;
  logic [POINTER_WIDTH-1:0] read_gray_stage2;
  logic [POINTER_WIDTH-1:0] read_gray_stage3;
  logic [POINTER_WIDTH-1:0] read_binary_stage3;
  logic [POINTER_WIDTH-1:0] read_binary_seen;
  logic                     write_full;
  logic                     write_push;
  logic [POINTER_WIDTH-1:0] write_binary_next;

  rcmc_sync u_read_reset_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (read_rst_seen_n)
  );

  assign write_clear = !read_rst_seen_n;
  assign write_full = write_gray == {~read_gray_stage3[4:3], read_gray_stage3[2:0]};
  assign write_push = write_enable && !write_clear;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_push);

  // The first stage takes the other domain's pointer with no gate in front. The
  // later stages hold zero while the reader is in reset.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_stage1 <= '0;
    end else begin
      read_gray_stage1 <= read_gray;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      read_gray_stage2 <= '0;
      read_gray_stage3 <= '0;
      read_binary_seen <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      read_gray_stage2 <= '0;
      read_gray_stage3 <= '0;
      read_binary_seen <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
      read_gray_stage2 <= read_gray_stage1;
      read_gray_stage3 <= read_gray_stage2;
      read_binary_seen <= read_binary_stage3;
    end
  end

  // Entries freed since the last clk edge: as many as the synchronized pointer
  // has moved, which can be two when two steps of the read pointer land in one
  // clk period
  assign read_binary_stage3 = to_binary(read_gray_stage3);
  assign write_freed = read_binary_stage3 - read_binary_seen;

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      entries[write_binary[3:0]] <= write_data;
    end
  end

  // Read side
  logic                     write_rst_seen_n;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] write_gray_stage1;
  logic [POINTER_WIDTH-1:0] write_gray_stage2;
  logic [POINTER_WIDTH-1:0] write_gray_stage3;
  logic                     read_pop;
  logic [POINTER_WIDTH-1:0] read_binary_next;

  rcmc_sync u_write_reset_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (write_rst_seen_n)
  );

  assign read_clear = !write_rst_seen_n;
  assign read_pop = read_enable && !read_empty && !read_clear;
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_stage1 <= '0;
    end else begin
      write_gray_stage1 <= write_gray;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      write_gray_stage2 <= '0;
      write_gray_stage3 <= '0;
      read_empty <= 1'b1;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      write_gray_stage2 <= '0;
      write_gray_stage3 <= '0;
      read_empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
      write_gray_stage2 <= write_gray_stage1;
      write_gray_stage3 <= write_gray_stage2;
      read_empty <= to_gray(read_binary_next) == write_gray_stage3;
    end
  end

  assign read_data = entries[read_binary[3:0]];

  // Crossing checks
  assert property (@(posedge write_clk) disable iff (!write_rst_n) !(write_push && write_full))
    else $error("stack FIFO written while full");
  // A synchronized pointer only moves forward, by at most two entries at an edge
  // of either clock under the interface's ratio of the periods and the
  // constraints' bound on the crossing. A larger step means that a reset of the
  // other domain reached running logic before its clear did.
  assert property (@(posedge write_clk) disable iff (!write_rst_n)
                   !write_clear |=> POINTER_WIDTH'(to_binary(read_gray_stage3) - to_binary($past(read_gray_stage3))) <= 2)
    else $error("read pointer jumped in running clk logic");
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
                   !read_clear |=> POINTER_WIDTH'(to_binary(write_gray_stage3) - to_binary($past(write_gray_stage3))) <= 2)
    else $error("write pointer jumped in running pkt_clk logic");
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
                   !read_empty && !read_enable |=> read_empty || $stable(read_data))
    else $error("stack FIFO word changed under the reader");

endmodule
