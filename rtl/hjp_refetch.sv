// Refetch of dropped probes. A pointer visits the contexts 32 at a time, in rotation, and takes the
// next one marked for refetch while fewer than 16 lines are parked. A probe dropped at hop index 15 then books
// a long-chain reservation, or is left for a later visit. Its context word is read at the lowest
// priority of the bank port, the head line is formed from the bucket, and the request waits for the
// arbiter; taking it sets the context waiting again. One refetch is in progress at a time.
module hjp_refetch
  import hjp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [CONTEXTS-1:0]   marks,
  input  logic [CONTEXTS-1:0]   long_marks,
  input  logic [CONTEXTS-1:0]   epochs,
  input  logic                  out_epoch,
  input  logic                  enable,
  input  logic [LINE_W-1:0]     cfg_base,
  input  logic                  reservation_open,
  input  logic                  reservation_open_next,

  // Context word
  output logic                  read_valid,
  output logic [CTX_W-1:0]      read_context,
  input  logic                  read_grant,
  input  logic [BUCKET_W-1:0]   read_bucket,

  // Request
  output logic                  request_valid,
  output logic [63:0]           request_word,
  input  logic                  request_taken,

  output logic                  book,
  output logic [CTX_W-1:0]      book_context,
  output logic                  idle
);

  localparam int GROUP = 32;
  localparam int GROUPS = CONTEXTS / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int MEMBER_W = $clog2(GROUP);

  localparam logic [2:0] LOAD = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] BOOK = 3'd2;
  localparam logic [2:0] READ = 3'd3;
  localparam logic [2:0] FORM = 3'd4;
  localparam logic [2:0] REQUEST = 3'd5;

  logic [2:0]             phase;
  logic                   picked_long;
  logic [GROUP_W-1:0]     group;
  logic [MEMBER_W-1:0]    first;
  logic [GROUP-1:0]       group_marks;
  logic [GROUP-1:0]       group_long;
  logic [GROUP-1:0]       group_epoch;
  logic                   picked_epoch;
  logic                   may_book;
  logic [GROUP-1:0]       candidates;
  logic                   found;
  logic [MEMBER_W-1:0]    member;
  logic [BUCKET_W-1:0]    bucket;

  // Scan in strict rotation: a group is searched from the member after the last one taken, so a
  // probe that keeps being dropped cannot starve the others of its group. A group's marks are
  // registered in one cycle and searched in the next; they are loaded after a refetch is issued, so
  // they never show the issued context still marked.
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      group_marks <= marks[group*GROUP +: GROUP];
      group_long <= long_marks[group*GROUP +: GROUP];
      group_epoch <= epochs[group*GROUP +: GROUP];
    end
  end

  assign candidates = group_marks & ({GROUP{1'b1}} << first);

  hjp_find_first #(
    .WIDTH(GROUP)
  ) search (
    .bits(candidates),
    .found(found),
    .index(member)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= LOAD;
      group <= '0;
      first <= '0;
    end else begin
      case (phase)
        LOAD: begin
          phase <= SCAN;
        end
        SCAN: begin
          if (found & enable) begin
            phase <= BOOK;
            {group, first} <= {group, member} + 1'b1;
          end else begin
            phase <= LOAD;
            group <= group + 1'b1;
            first <= '0;
          end
        end
        BOOK: begin
          if (~picked_long | may_book) begin
            phase <= READ;
          end else begin
            phase <= LOAD;
          end
        end
        READ: begin
          if (read_grant) begin
            phase <= FORM;
          end
        end
        FORM: begin
          phase <= REQUEST;
        end
        REQUEST: begin
          if (request_taken) begin
            phase <= LOAD;
          end
        end
        default: begin
          phase <= LOAD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SCAN) begin
      read_context <= {group, member};
      picked_long <= group_long[member];
      picked_epoch <= group_epoch[member];
    end
  end

  // Head line from the bucket, hop index 0. The bucket is registered, so the add sits on the way
  // into the arbiter rather than behind the bank read.
  always_ff @(posedge clk) begin
    if (phase == FORM) begin
      bucket <= read_bucket;
    end
  end

  assign request_word = {4'd0, read_context, cfg_base + LINE_W'(bucket)};

  // A probe dropped at hop index 15 books its long-chain reservation before the walk, or is passed
  // over until one is free. A probe of the next batch books only while three more stay free for the
  // batch at the output, whose close the next batch's long chains may be waiting for.
  assign may_book = (picked_epoch == out_epoch) ? reservation_open : reservation_open_next;
  assign book = (phase == BOOK) & picked_long & may_book;
  assign book_context = read_context;

  assign read_valid = phase == READ;
  assign request_valid = (phase == REQUEST) & enable;
  assign idle = (phase == LOAD) | (phase == SCAN);

endmodule
