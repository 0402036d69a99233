// Context words in two 256x128 banks, bank = tag[8]. Each single-port bank serves, in this order, the
// read of an arriving line's context, an allocation write and a refetch read. Read data is taken the
// cycle after the read edge; the macro holds it until its next read.
module hjp_ctx_store
  import hjp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Arriving line, addressed straight from the port register; its bank also as one flop per bank
  input  logic [1:0]               response_banks,
  input  logic [CTX_W-1:0]         response_context,
  output logic [1:0]               bank_busy,
  output logic [95:0]              response_word,

  // Allocation
  input  logic [1:0]               write_valid,
  input  logic [1:0][CTX_W-2:0]    write_address,
  input  logic [1:0][127:0]        write_data,

  // Refetch
  input  logic                     refetch_read,
  input  logic [CTX_W-1:0]         refetch_context,
  output logic                     refetch_grant,
  output logic [BUCKET_W-1:0]      refetch_bucket,

  input  mbist_bus_t               mbist,
  output logic [1:0]               mbist_fail
);

  logic [1:0]          refetch_bank;
  logic [1:0]          write;
  logic [1:0]          read;
  logic [1:0][127:0]   read_data;
  logic                response_bank;
  logic                refetch_bank_read;

  // Port priority per bank
  for (genvar b = 0; b < 2; b++) begin : bank
    logic [CTX_W-2:0] read_address;

    assign bank_busy[b] = response_banks[b];
    assign refetch_bank[b] = refetch_read & (refetch_context[CTX_W-1] == 1'(b));
    assign write[b] = write_valid[b] & ~bank_busy[b];
    assign read[b] = bank_busy[b] | (refetch_bank[b] & ~write_valid[b]);
    assign read_address = bank_busy[b] ? response_context[CTX_W-2:0] : refetch_context[CTX_W-2:0];

    hjp_sram_256x128 #(
      .MACRO(MACRO_C0 + b)
    ) memory (
      .clk(clk),
      .reset(reset),
      .ce(read[b] | write[b]),
      .we(write[b]),
      .addr(write[b] ? write_address[b] : read_address),
      .wdata(write_data[b]),
      .rdata(read_data[b]),
      .mbist(mbist),
      .mbist_fail(mbist_fail[b])
    );
  end

  assign refetch_grant = |(refetch_bank & ~bank_busy & ~write_valid);

  // Read data select
  always_ff @(posedge clk) begin
    response_bank <= response_context[CTX_W-1];
    if (refetch_grant) begin
      refetch_bank_read <= refetch_context[CTX_W-1];
    end
  end

  assign response_word = response_bank ? read_data[1][95:0] : read_data[0][95:0];
  assign refetch_bucket = refetch_bank_read ? read_data[1][127:96] : read_data[0][127:96];

endmodule
