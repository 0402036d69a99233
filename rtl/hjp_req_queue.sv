// The two oldest words sit in flops (the output register and a spare). A new word goes straight
// there while nothing older waits in the macro, and otherwise passes through a two-word write buffer
// into the macro, which alternates reads and writes when the queue is backed up. With two macros the
// entries are interleaved by parity, so a read and a write go together when they fall on different
// macros.
module hjp_req_queue
  import hjp_pkg::*;
#(
  parameter int BANKS = 1,
  parameter int FIRST_MACRO = MACRO_Q0
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              push_valid,
  output logic              push_ready,
  input  logic [63:0]       push_data,

  output logic              pop_valid,
  input  logic              pop_ready,
  output logic [63:0]       pop_data,

  output logic              empty,

  input  mbist_bus_t        mbist,
  output logic [BANKS-1:0]  mbist_fail
);

  localparam int CAPACITY = QUEUE_DEPTH * BANKS;
  localparam int POINTER_W = $clog2(CAPACITY);
  localparam int COUNT_W = POINTER_W + 1;
  localparam int ADDR_W = $clog2(QUEUE_DEPTH);

  logic                  push;
  logic                  pop;

  // Output register and spare
  logic                  spare_valid;
  logic [63:0]           spare_data;
  logic [1:0]            flop_count;
  logic [1:0]            flop_count_next;
  logic                  shift_out;
  logic                  flop_room;
  logic                  macro_clear;
  logic                  land_valid;
  logic [63:0]           land_data;

  // Write buffer
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_count_next;
  logic [1:0][63:0]      buffer_data;
  logic                  buffer_to_flops;
  logic                  push_to_flops;
  logic                  push_to_buffer;
  logic                  buffer_pop;

  // Macro ring
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  read_pointer;
  logic [COUNT_W-1:0]    stored;
  logic [COUNT_W-1:0]    total;
  logic [COUNT_W-1:0]    total_next;
  logic                  total_room;
  logic                  read_pending;
  logic [BANKS-1:0]      read_pending_bank;
  logic                  read_want;
  logic                  write_want;
  logic                  same_bank;
  logic                  prefer_read;
  logic                  read_grant;
  logic                  write_grant;
  logic [BANKS-1:0]      write_bank;
  logic [BANKS-1:0]      read_bank;
  logic [ADDR_W-1:0]     write_address;
  logic [ADDR_W-1:0]     read_address;
  logic [63:0]           read_data [BANKS];

  assign push = push_valid & push_ready;
  assign pop = pop_valid & pop_ready;

  // Bank and row of each pointer
  if (BANKS == 2) begin : interleaved
    assign write_bank = write_pointer[0] ? 2'b10 : 2'b01;
    assign read_bank = read_pointer[0] ? 2'b10 : 2'b01;
    assign write_address = write_pointer[POINTER_W-1:1];
    assign read_address = read_pointer[POINTER_W-1:1];
  end else begin : single
    assign write_bank = 1'b1;
    assign read_bank = 1'b1;
    assign write_address = write_pointer;
    assign read_address = read_pointer;
  end

  // Landing in the flops, oldest source first
  assign flop_room = (flop_count - {1'b0, pop}) < 2'd2;
  assign macro_clear = ~read_pending & (stored == '0);
  assign buffer_to_flops = macro_clear & (buffer_count != 2'd0) & flop_room;
  assign push_to_flops = push & macro_clear & (buffer_count == 2'd0) & flop_room;
  assign push_to_buffer = push & ~push_to_flops;

  always_comb begin
    land_valid = 1'b1;
    land_data = push_data;
    if (read_pending) begin
      land_data = read_data[0];
      for (int b = 1; b < BANKS; b++) begin
        if (read_pending_bank[b]) begin
          land_data = read_data[b];
        end
      end
    end else if (buffer_to_flops) begin
      land_data = buffer_data[0];
    end else if (~push_to_flops) begin
      land_valid = 1'b0;
    end
  end

  assign flop_count_next = flop_count + {1'b0, land_valid} - {1'b0, pop};
  assign shift_out = pop | ~pop_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_valid <= 1'b0;
      spare_valid <= 1'b0;
      flop_count <= 2'd0;
    end else begin
      flop_count <= flop_count_next;
      if (shift_out) begin
        pop_valid <= spare_valid | land_valid;
        spare_valid <= spare_valid & land_valid;
      end else if (land_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_out) begin
      pop_data <= spare_valid ? spare_data : land_data;
      spare_data <= land_data;
    end else if (land_valid) begin
      spare_data <= land_data;
    end
  end

  // Port arbitration, alternating when a read and a write need one macro
  assign read_want = (stored != '0) & (flop_count_next < 2'd2);
  assign write_want = (buffer_count != 2'd0) & ~buffer_to_flops;
  assign same_bank = (read_bank & write_bank) != '0;
  assign read_grant = read_want & (~write_want | ~same_bank | prefer_read);
  assign write_grant = write_want & (~read_want | ~same_bank | ~prefer_read);
  assign buffer_pop = buffer_to_flops | write_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_read <= 1'b0;
    end else if (read_want & write_want & same_bank) begin
      prefer_read <= ~prefer_read;
    end
  end

  // Write buffer
  assign buffer_count_next = buffer_count + {1'b0, push_to_buffer} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      buffer_data[0] <= (buffer_count == 2'd2) ? buffer_data[1] : push_data;
      buffer_data[1] <= push_data;
    end else if (push_to_buffer & (buffer_count == 2'd0)) begin
      buffer_data[0] <= push_data;
    end else if (push_to_buffer) begin
      buffer_data[1] <= push_data;
    end
  end

  // Ring pointers and occupancy
  assign total_next = total + COUNT_W'(push) - COUNT_W'(pop);

  // Room after this cycle, compared on the registered total with push and pop applied last,
  // because pop comes late from the arbiter
  always_comb begin
    if (push & ~pop) begin
      total_room = total < COUNT_W'(CAPACITY - 1);
    end else if (pop & ~push) begin
      total_room = (total != '0) & (total <= COUNT_W'(CAPACITY));
    end else begin
      total_room = total < COUNT_W'(CAPACITY);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      total <= '0;
      read_pending <= 1'b0;
      read_pending_bank <= '0;
      push_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(write_grant);
      read_pointer <= read_pointer + POINTER_W'(read_grant);
      stored <= stored + COUNT_W'(write_grant) - COUNT_W'(read_grant);
      total <= total_next;
      read_pending <= read_grant;
      read_pending_bank <= read_bank;
      push_ready <= total_room & (buffer_count_next < 2'd2);
    end
  end

  assign empty = total == '0;

  // Macros
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic selected_read;
    logic selected_write;

    assign selected_read = read_grant & read_bank[b];
    assign selected_write = write_grant & write_bank[b];

    hjp_sram_128x64 #(
      .MACRO(FIRST_MACRO + b)
    ) memory (
      .clk(clk),
      .reset(reset),
      .ce(selected_read | selected_write),
      .we(selected_write),
      .addr(selected_write ? write_address : read_address),
      .wdata(buffer_data[0]),
      .rdata(read_data[b]),
      .mbist(mbist),
      .mbist_fail(mbist_fail[b])
    );
  end

endmodule
