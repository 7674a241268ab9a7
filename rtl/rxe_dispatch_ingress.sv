// West-edge ingress register and in_ready, on the free-running clock
module rxe_dispatch_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic stop,
  input  logic quiesce,
  input  logic [3:0] queue_used,
  input  logic [3:0] chunks_used,
  input  logic few_open,
  input  logic first_hold,
  output logic first_waiting,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_first,
  input  logic in_last,
  input  logic [2:0] in_bytes,
  input  logic [10:0] in_flow,
  input  logic [23:0] in_seq,

  output logic beat_valid,
  output logic [63:0] beat_data,
  output logic beat_first,
  output logic beat_last,
  output logic [2:0] beat_bytes,
  output logic [10:0] beat_flow,
  output logic [23:0] beat_seq
);

  localparam int DEPTH = 40;
  localparam int CHUNKS = 8;
  localparam int CHUNK_BEATS = 32;

  logic take;
  logic between;
  logic between_next;
  logic cut;
  logic cut_next;
  logic keep;
  logic no_room;
  logic no_entry;

  assign take = in_valid & in_ready;
  assign between_next = take ? in_last : between;

  // A first beat is taken only while the beat queue has room for its whole chunk and the chunk queue has an
  // entry, counting the beat taken now. The chunk then never waits inside, however long its decision takes,
  // and its later beats need no check of their own.
  assign no_room = {2'b0, queue_used} + {5'd0, take} + 6'(CHUNK_BEATS) > 6'(DEPTH);
  assign no_entry = {1'b0, chunks_used} + {4'd0, take & in_first} + 5'd1 > 5'(CHUNKS);

  // Rest of a chunk cut by a core reset
  // A source that is not reset with us sends the rest of its chunk once the sweep ends. Those beats have no
  // first beat ahead of them, so they are taken and dropped up to the chunk's last beat.
  assign keep = in_first | (~between & ~cut);
  assign cut_next = take ? ~keep & ~in_last : cut;

  // A quiesce stops the ingress only between chunks, so no partial chunk is left behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between <= 1'b1;
      cut <= 1'b0;
    end else begin
      between <= between_next;
      cut <= cut_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      beat_valid <= 1'b0;
      first_waiting <= 1'b0;
    end else begin
      first_waiting <= between & in_valid & ~in_ready;
      in_ready <= ~stop & ~(between_next & (quiesce | first_hold | no_room | no_entry | (few_open & take & in_first)));
      beat_valid <= take & keep;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= in_data;
      beat_first <= in_first;
      beat_last <= in_last;
      beat_bytes <= in_bytes;
      beat_flow <= in_flow;
      beat_seq <= in_seq;
    end
  end

endmodule
