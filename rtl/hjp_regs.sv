// Register file and event counters in the core domain. Every access takes one cycle and
// acc_done follows acc_valid with the read data. A counter's low-word read captures its high
// word in a shadow of that counter, which the high-word read returns. Counters can be written a
// word at a time to preset or clear them.
module hjp_regs
  import hjp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         acc_valid,
  input  logic         acc_we,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  output logic         cfg_enable,
  output logic [50:0]  cfg_base,
  output logic [31:0]  cfg_mask,
  output logic [5:0]   cfg_shift,
  output logic [63:0]  cfg_mult,

  input  logic         status_idle,
  input  logic         set_needs_reset,
  output logic         needs_reset,

  input  logic [1:0]   ev_tuples,
  input  logic         ev_lines,
  input  logic [2:0]   ev_pairs,
  input  logic         ev_hops,
  input  logic         ev_refetches,
  input  logic         ev_long_chains,
  input  logic         ev_stale,
  input  logic         ev_protocol,
  input  logic         ev_drops
);

  localparam int COUNTERS = 9;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_BASE_LOW = 16'h0008;
  localparam logic [15:0] ADDR_BASE_HIGH = 16'h000C;
  localparam logic [15:0] ADDR_MASK = 16'h0010;
  localparam logic [15:0] ADDR_MULT_LOW = 16'h0014;
  localparam logic [15:0] ADDR_MULT_HIGH = 16'h0018;
  localparam logic [15:0] ADDR_PARAMS = 16'h001C;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0040;

  logic                           write;
  logic                           read;
  logic                           protocol_error;
  logic                           stale_seen;
  logic [5:0]                     mask_ones;
  logic [COUNTERS-1:0][2:0]       increment;
  logic [COUNTERS-1:0][15:0]      count_low;
  logic [COUNTERS-1:0][15:0]      count_middle;
  logic [COUNTERS-1:0][15:0]      count_high;
  logic [COUNTERS-1:0]            carry_middle;
  logic [COUNTERS-1:0]            carry_high;
  logic [COUNTERS-1:0][15:0]      shadow;
  logic [COUNTERS-1:0][31:0]      counter_word;
  logic [15:0]                    counter_offset;
  logic                           counter_hit;
  logic [3:0]                     counter_index;
  logic                           counter_high;
  logic [31:0]                    read_value;

  assign write = acc_valid & acc_we;
  assign read = acc_valid & ~acc_we;

  // Counter decode, 0x40 + 8i low word and 0x44 + 8i high word
  assign counter_offset = acc_addr - ADDR_COUNTERS;
  assign counter_hit = (acc_addr >= ADDR_COUNTERS) & (counter_offset < 16'(8 * COUNTERS)) & (acc_addr[1:0] == 2'b00);
  assign counter_index = counter_offset[6:3];
  assign counter_high = counter_offset[2];

  // Ones in the written mask
  always_comb begin
    mask_ones = 6'd0;
    for (int i = 0; i < 32; i++) begin
      mask_ones = mask_ones + 6'(acc_wdata[i]);
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_base <= '0;
      cfg_mask <= '0;
      cfg_shift <= 6'd32;
      cfg_mult <= 64'd1;
    end else if (write) begin
      case (acc_addr)
        ADDR_CTRL: cfg_enable <= acc_wdata[0];
        ADDR_BASE_LOW: cfg_base[31:0] <= acc_wdata;
        ADDR_BASE_HIGH: cfg_base[50:32] <= acc_wdata[18:0];
        ADDR_MASK: begin
          cfg_mask <= acc_wdata;
          cfg_shift <= 6'd32 - mask_ones;
        end
        ADDR_MULT_LOW: cfg_mult[31:0] <= {acc_wdata[31:1], 1'b1};
        ADDR_MULT_HIGH: cfg_mult[63:32] <= acc_wdata;
        default: ;
      endcase
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      needs_reset <= 1'b0;
      protocol_error <= 1'b0;
      stale_seen <= 1'b0;
    end else begin
      needs_reset <= needs_reset | set_needs_reset;
      if (ev_protocol) begin
        protocol_error <= 1'b1;
      end else if (write & (acc_addr == ADDR_STATUS) & acc_wdata[2]) begin
        protocol_error <= 1'b0;
      end
      if (ev_stale) begin
        stale_seen <= 1'b1;
      end else if (write & (acc_addr == ADDR_STATUS) & acc_wdata[3]) begin
        stale_seen <= 1'b0;
      end
    end
  end

  // Events are counted a cycle late, so that port timing stays out of the counters' adders
  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, ev_tuples};
      increment[1] <= {2'b00, ev_lines};
      increment[2] <= ev_pairs;
      increment[3] <= {2'b00, ev_hops};
      increment[4] <= {2'b00, ev_refetches};
      increment[5] <= {2'b00, ev_long_chains};
      increment[6] <= {2'b00, ev_stale};
      increment[7] <= {2'b00, ev_protocol};
      increment[8] <= {2'b00, ev_drops};
    end
  end

  // A counter write wins over an event in the same cycle. Each counter is three 16-bit segments, and
  // a segment's carry reaches the next one a cycle later, which keeps the adders short. The count is
  // the segments plus the carries on their way. The low-word read and the shadow add those back, so
  // every read returns the exact count.

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic        selected;
    logic        write_low;
    logic        write_high;
    logic [16:0] low_sum;
    logic [16:0] middle_sum;
    logic [15:0] high_word;

    assign selected = counter_hit & (counter_index == 4'(i));
    assign write_low = write & selected & ~counter_high;
    assign write_high = write & selected & counter_high;
    assign low_sum = {1'b0, count_low[i]} + 17'(increment[i]);
    assign middle_sum = {1'b0, count_middle[i]} + 17'(carry_middle[i]);
    assign high_word = count_high[i] + 16'(carry_high[i]) + 16'(middle_sum[16]);

    // Bits 15:0
    always_ff @(posedge clk) begin
      if (reset) begin
        count_low[i] <= '0;
        carry_middle[i] <= 1'b0;
      end else if (write_low) begin
        count_low[i] <= acc_wdata[15:0];
        carry_middle[i] <= 1'b0;
      end else if (write_high) begin
        carry_middle[i] <= 1'b0;
      end else begin
        count_low[i] <= low_sum[15:0];
        carry_middle[i] <= low_sum[16];
      end
    end

    // Bits 31:16
    always_ff @(posedge clk) begin
      if (reset) begin
        count_middle[i] <= '0;
        carry_high[i] <= 1'b0;
      end else if (write_low) begin
        count_middle[i] <= acc_wdata[31:16];
        carry_high[i] <= middle_sum[16];
      end else if (write_high) begin
        count_middle[i] <= middle_sum[15:0];
        carry_high[i] <= 1'b0;
      end else begin
        count_middle[i] <= middle_sum[15:0];
        carry_high[i] <= middle_sum[16];
      end
    end

    // Bits 47:32
    always_ff @(posedge clk) begin
      if (reset) begin
        count_high[i] <= '0;
      end else if (write_high) begin
        count_high[i] <= acc_wdata[15:0];
      end else begin
        count_high[i] <= count_high[i] + 16'(carry_high[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        shadow[i] <= '0;
      end else if (read & selected & ~counter_high) begin
        shadow[i] <= high_word;
      end
    end

    assign counter_word[i] = counter_high ? {16'd0, shadow[i]} : {middle_sum[15:0], count_low[i]};
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (acc_addr)
      ADDR_CTRL: read_value = {31'd0, cfg_enable};
      ADDR_STATUS: read_value = {28'd0, stale_seen, protocol_error, needs_reset, status_idle};
      ADDR_BASE_LOW: read_value = cfg_base[31:0];
      ADDR_BASE_HIGH: read_value = {13'd0, cfg_base[50:32]};
      ADDR_MASK: read_value = cfg_mask;
      ADDR_MULT_LOW: read_value = cfg_mult[31:0];
      ADDR_MULT_HIGH: read_value = cfg_mult[63:32];
      ADDR_PARAMS: read_value = 32'(LANES);
      default: begin
        if (counter_hit) begin
          read_value = counter_word[counter_index];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      acc_rdata <= read_value;
    end
  end

endmodule
